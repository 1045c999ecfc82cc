#!/usr/bin/env python3
"""Generates the stimulus and expected results of every cpe_top bench run."""

import argparse
import math
import os
import sys
import time

from runlib import Run, config_writes, pack_pair, power_up, rotate_channel, cm, TONES

HERE = os.path.dirname(os.path.abspath(__file__))
ALL = 0xF
# cases named here are left out of their runs (--leave-out)
LEAVE_OUT = set()


def safe_weight(run, chain, bank, word, offer, deadline):
    """A weight load whose acceptance window misses every read of its word."""
    m = 4 * word + bank
    for x in run.model.symbols[chain]:
        if x.p is None:
            continue
        d = 2 * m
        if x.p + d >= len(x.times):
            continue
        read = x.times[x.p + d]
        if deadline > read - cm.WEIGHT_SETUP - 2 and offer <= read + cm.WEIGHT_READ_MAX + 2:
            return False
    return True


def pair_read(x, m):
    return x.times[x.p + 2 * m]


def traffic_weights(run, start, stop, count, chains=range(4), spacing=6):
    """Weight loads spread between start and stop, each clear of its own reads."""
    t = max(start, run.load_free)
    placed = 0
    tries = 0
    while placed < count and t < stop and tries < 20 * count:
        tries += 1
        chain = run.rng.choice(list(chains))
        bank = run.rng.randrange(4)
        word = run.rng.randrange(198)
        if not safe_weight(run, chain, bank, word, t, t + 40):
            t += 1
            continue
        value = run.weight_word()
        run.weights[chain][(bank, word)] = value
        run.load(chain, ((bank + 1) << 8) | word, value, t, t + 40)
        t += spacing
        placed += 1
    return t


def symbol_stream(run, start, count, p, chains=range(4), skew=(0, 0, 0, 0), theta=None):
    """Back-to-back symbols; theta(chain, index) gives the panel phase in degrees."""
    starts = []
    t = start
    for s in range(count):
        for c in chains:
            run.symbol(c, t + skew[c], p, theta(c, s) if theta else 0.0)
        starts.append(t)
        t += TONES
    return starts, t + max(skew)


def drift(base_a=40.0, base_b=-75.0, rate_a=3.0, rate_b=-2.0, offset=0):
    def theta(chain, index):
        s = index + offset
        return base_a + rate_a * s if chain < 2 else base_b + rate_b * s
    return theta


def readback_rows(run, chain, prbs):
    return [(chain, prb) for prb in prbs]


def end_checks(run, at):
    at = run.quiet_bus(at, 60)
    run.block(at, [dict(op='RD', addr=cm.STATUS), dict(op='RD', addr=cm.DROPCNT),
                   dict(op='RD', addr=cm.LATECNT), dict(op='RD', addr=cm.CFGSTAT),
                   dict(op='RD', addr=cm.CTRL), dict(op='RD', addr=cm.PTRS),
                   dict(op='RD', addr=cm.PRBMAP), dict(op='RD', addr=cm.LOOP),
                   dict(op='RD', addr=cm.THRESH), dict(op='RD', addr=cm.ID)])
    return at + 40


def place(run, start, p, theta_a, theta_b, chains=range(4), skew=(0, 0, 0, 0), pilot=(1.0, 1.0),
          gaps=()):
    for c in chains:
        theta = theta_a if c < 2 else theta_b
        run.symbol(c, start + skew[c], p, theta, pilot_scale=pilot[0 if c < 2 else 1], gaps=gaps)
    return start + TONES


def status_reads(run, at):
    at = run.quiet_bus(at, 40)
    run.block(at, [dict(op='RD', addr=cm.STATUS), dict(op='RD', addr=cm.DROPCNT),
                   dict(op='RD', addr=cm.LATECNT)])
    return at + 30


def pass_end(group):
    return group.first + cm.PH_MAX + 4 * group.p + cm.PASS_EXTRA


def rows_of(p, prb):
    return sorted({cm.prb_of(k, *prb) for k in range(p)})


def channel_update(run, chain, words, offer, degrees, commit=True, blocked_until=None,
                   spacing=1):
    """Loads a turned channel; entries past the queue depth wait for the drain window."""
    t = offer
    deadline = offer
    entries = []
    for k in range(words):
        entries.append((k, rotate_channel(run.phys[chain][k], degrees)))
    queued = 0
    for k, word in entries:
        if blocked_until is not None and queued >= 8:
            deadline = max(deadline + cm.LOAD_SPACING, blocked_until + cm.LOAD_LAT)
        else:
            deadline = max(deadline + 1, t + 30)
        run.load(chain, k, pack_pair(*word), t, deadline)
        queued += 1
        t += spacing
    if commit:
        if blocked_until is not None and queued >= 8:
            deadline = max(deadline + cm.LOAD_SPACING, blocked_until + cm.LOAD_LAT)
        else:
            deadline = max(deadline + 1, t + 30)
        run.load(chain, 5 << 8, 0, t, deadline)
        t += spacing
    return t, deadline


# workload: sustained traffic on all chains with drifting panels

def run_workload():
    run = Run('workload', seed=101, ratio=2.0, offset=0.37, figure=True)
    power_up(run)
    prb = (3, 4, 0)
    run.block(30, config_writes(p=32, prb=prb))
    ready = run.preload(20, 32)
    run.wr(ready, cm.CTRL, ALL)
    stream_start = ready + 200
    starts, end = symbol_stream(run, stream_start, 22, 32, skew=(0, 2, 1, 3), theta=drift())
    run.extend(end + 400)
    run.structure()

    # host traffic between symbols
    groups = run.groups()
    for index, group in enumerate(groups):
        chain = index % 4
        prbs = sorted({cm.prb_of(k, *prb) for k in range(32)})
        # one request lands inside each pass, at a different offset each symbol
        offset = (7 * index) % 90
        run.request((chain + 1) % 4, prbs[(index * 5 + offset // 4) % 32],
                    group.first + cm.PH_MAX + 1 + offset)
        run.request_free = pass_end(group) + cm.RSP_DONE + 2
        lo = group.first + cm.PH_MAX + 4 * 32 + cm.PASS_EXTRA + cm.RSP_DONE + 2
        hi = groups[index + 1].first - 60 if index + 1 < len(groups) else lo + 2000
        run.idle_requests(lo, hi, readback_rows(run, chain, prbs[(index // 4) % 4 * 8:][:8]))
        if index % 5 == 2:
            traffic_weights(run, lo, hi, 24)
    end_checks(run, end + 100)
    run.extend(end + 600)
    return run


# loads: load and readback ports during sustained traffic

def run_loads():
    run = Run('loads', seed=202, ratio=2.013, offset=0.61)
    power_up(run)
    prb = (100, 0, 0)
    run.block(30, config_writes(p=16, prb=prb))
    ready = run.preload(20, 64)
    run.wr(ready, cm.CTRL, ALL)
    theta = drift(base_a=10.0, base_b=120.0, rate_a=2.5, rate_b=-1.5)
    t = ready + 200
    starts = []
    for s in range(17):
        p = 16 if s < 12 else 64
        starts.append(t)
        t = place(run, t, p, theta(0, s), theta(2, s), skew=(0, 1, 2, 3))
    # rows 250 to 255 and 0 onwards from symbol 9 on
    run.block(starts[8] + 700, [dict(op='WR', addr=cm.PRBMAP, data=250 | (1 << 8))])
    run.block(starts[10] + 700, [dict(op='WR', addr=cm.PTRS, data=63)])
    # rst_n in the pass of symbol 13 (P = 64), the stream goes on
    fall = starts[13] + 63 + 110
    run.reset(fall, 200)
    rise = fall + 200
    # the stream restarts with a gap well after the sweep
    run.clear(starts[15], starts[16] + TONES + 10)
    t = starts[15] + 4
    post = []
    for s in range(3):
        post.append(t)
        t = place(run, t, 64, theta(0, 17 + s), theta(2, 17 + s), skew=(0, 1, 2, 3))
    run.extend(t + 600)
    run.structure()
    groups = run.groups()

    # requests in every part of a pass: one per symbol at a growing offset
    for index, g in enumerate(groups[:12]):
        offer = g.first + cm.PH_MAX + 1 + 5 * index
        run.request(index % 4, 100, offer)
        run.request_free = pass_end(g) + cm.RSP_DONE + 2
        lo = run.request_free
        nxt = groups[index + 1].first - 60
        others = [(c, 100) for c in range(4) if c != index % 4]
        others += [(run.rng.randrange(4), run.rng.randrange(256)) for _ in range(4)]
        run.idle_requests(lo, nxt, others)

    # a channel update in a drain window after symbol 4: panel A, with its phase
    g4 = groups[4]
    offer = pass_end(g4) + 20
    for c in (0, 1):
        offer, _ = channel_update(run, c, 64, offer, theta(0, 4))
    # a channel update offered while symbol 8 is in its PT-RS tones: panel B
    g8 = groups[8]
    x8 = [x for x in g8.members if x.chain == 2][0]
    offer = x8.tone0 + 2
    last_deadline = offer
    for c in (2, 3):
        offer, last_deadline = channel_update(run, c, 64, offer, theta(2, 8),
                                              blocked_until=pass_end(g8), spacing=1)
    # weight loads waiting behind the blocked channel words
    t = offer
    for k in range(6):
        chain = k % 4
        for _ in range(50):
            bank, word = run.rng.randrange(4), run.rng.randrange(198)
            if safe_weight(run, chain, bank, word, t, last_deadline + 40 + k):
                break
        value = run.weight_word()
        run.load(chain, ((bank + 1) << 8) | word, value, t, last_deadline + 40 + k)
        t += 1

    # eight channel words fill chain 1's queue in symbol 11; a weight load
    # behind them must still reach its bank within 24 cycles
    g11 = groups[11]
    x11 = [x for x in g11.members if x.chain == 1][0]
    offer = x11.tone0 + 4
    offer, _ = channel_update(run, 1, 8, offer, 5.0, commit=False)
    m = 60
    read = pair_read(x11, m)
    run.load(1, ((m % 4 + 1) << 8) | (m // 4), run.weight_word(), read - 28, read - 24)
    # loads accepted exactly 24 cycles before their pair's first tone
    for k, chain in enumerate((0, 2, 3)):
        x = [x for x in g11.members if x.chain == chain][0]
        m = 80 + 40 * k
        read = pair_read(x, m)
        run.load(chain, ((m % 4 + 1) << 8) | (m // 4), run.weight_word(), read - 26, read - 24)

    # weight traffic in other symbols
    for index in (2, 5, 9, 14):
        g = groups[index]
        traffic_weights(run, pass_end(g) + 50, g.first + 1200, 20)

    # readback of the rows filled from symbol 9 on, leaving chain 2 row 255 for after the reset
    g12 = groups[12]
    rows = [(c, r) for c in (0, 1, 3) for r in (250, 253, 255, 1)] + [(2, 250)]
    run.request_free = pass_end(g12) + 10
    run.idle_requests(pass_end(g12) + 10, groups[13].first - 60, rows, spacing=40)

    # a request waiting in the pass of symbol 13 is cut by rst_n
    g13 = groups[13]
    run.request(0, 1, g13.first + cm.PH_MAX + 4)
    # a channel update queued in that pass is lost with the reset
    channel_update(run, 0, 4, g13.first + 10, 30.0, commit=False)
    # in the cycle rst_n falls, a weight load of a word that the cut symbol
    # has not read yet and a load after the reset rewrites, and a request
    # that waits behind the cut one
    run.load(0, (2 << 8) | 40, run.weight_word(), fall, rise + 12)
    run.request(3, 250, fall, rise + cm.SWEEP_DONE)
    # first cycle after the reset: weight loads and requests
    first_post = [x for x in groups if x.first > rise][0]
    x = [x for x in first_post.members if x.chain == 0][0]
    run.load(0, (1 << 8) | 3, run.weight_word(), rise, rise + 12)
    run.load(0, (2 << 8) | 40, run.weight_word(), rise + 1, rise + 13)
    # the request offered at the fall may be served first
    latest = rise + cm.SWEEP_DONE + cm.REQ_TRANSIT + cm.RSP_DONE
    run.request(0, 100, rise, latest)
    run.request(2, 255, latest + 40)
    run.request(1, 253, latest + 80)
    run.request_free = latest + 120
    end_checks(run, post[-1] + 1700)
    return run


# config: P and PRB map changed while symbols stream

def run_config():
    run = Run('config', seed=303, ratio=1.987, offset=1.234)
    power_up(run)
    run.block(30, config_writes(p=32, prb=(0, 1, 0)))
    ready = run.preload(20, 128)
    run.wr(ready, cm.CTRL, ALL)
    theta = drift(base_a=-20.0, base_b=60.0, rate_a=1.0, rate_b=2.0)
    # P of each symbol; a write in the data tones of symbol k reaches symbol k + 2
    changes = {1: (64, (10, 2, 1)), 3: (1, (255, 7, 0)), 5: (128, (4, 1, 1)),
               7: (17, (0, 3, 0))}
    plan = [32] * 13
    for k, (p, prb) in changes.items():
        for s in range(k + 2, 13):
            plan[s] = p
    for s in range(11, 13):
        plan[s] = 0x41
    t = ready + 200
    starts = []
    for s in range(13):
        starts.append(t)
        t = place(run, t, plan[s], theta(0, s), theta(2, s), skew=(1, 0, 2, 0))
    for k, (p, prb) in changes.items():
        at = starts[k] + 700
        run.block(at, [dict(op='WR', addr=cm.PTRS, data=p - 1),
                       dict(op='WR', addr=cm.PRBMAP, data=prb[0] | (prb[1] << 8) | (prb[2] << 16)),
                       dict(op='RD', addr=cm.CFGSTAT, after_write=True),
                       dict(op='RD', addr=cm.PTRS), dict(op='RD', addr=cm.PRBMAP)])
    run.block(starts[7] + 900, [dict(op='WR', addr=cm.LOOP, data=1 | (4 << 8)),
                                dict(op='WR', addr=cm.THRESH, data=1000)])
    # back-to-back writes two hclk cycles apart
    run.block(starts[9] + 700, [dict(op='WR', addr=cm.PTRS, data=0x20), dict(op='IDLE', n=1),
                                dict(op='WR', addr=cm.PTRS, data=0x40),
                                dict(op='RD', addr=cm.CFGSTAT, after_write=True),
                                dict(op='RD', addr=cm.PTRS)])
    run.rd(starts[9] + 1000, cm.PTRS)
    run.rd(starts[9] + 1010, cm.CFGSTAT)
    # between bursts: disable, change, enable
    gap_start = t
    run.wr(gap_start + 200, cm.CTRL, 0)
    # an unchanged LOOP opens the first copy, so the copy that enables the
    # chains is the one that carries the new P
    run.block(gap_start + 400, [dict(op='WR', addr=cm.LOOP, data=1 | (4 << 8))]
              + config_writes(p=24, prb=(40, 1, 0), kp=3, ki=7, thresh=200)
              + [dict(op='WR', addr=cm.CTRL, data=ALL)])
    t = gap_start + 700
    for s in range(3):
        starts.append(t)
        t = place(run, t, 24, theta(0, 13 + s), theta(2, 13 + s), skew=(0, 0, 0, 0))

    # P = 128 with every PT-RS tone in row 77, so that one readback a chain
    # covers all 128 rows of its PT-RS buffer
    full_start = t
    run.wr(full_start + 200, cm.CTRL, 0)
    # chain 0 starts a new channel while disabled; six words leave its queue
    # write pointer on entry 6
    turn = 20.0
    channel = [pack_pair(*rotate_channel(run.phys[0][k], turn)) for k in range(32)]
    for k in range(6):
        run.load(0, k, channel[k], full_start + 300 + k, full_start + 340 + k)
    run.block(full_start + 400, [dict(op='WR', addr=cm.LOOP, data=3 | (7 << 8))]
              + config_writes(p=128, prb=(77, 0, 0), kp=3, ki=7, thresh=200)
              + [dict(op='WR', addr=cm.CTRL, data=ALL)])
    t = full_start + 700
    full = []
    for s in range(3):
        starts.append(t)
        full.append(t)
        t = place(run, t, 128, theta(0, 16 + s), theta(2, 16 + s), skew=(0, 1, 2, 3))
    run.extend(t + 600)
    run.structure()
    groups = run.groups()

    # the rest of chain 0's channel while its second P = 128 symbol is busy:
    # eight words fill the queue, the ninth waits in the port register with
    # the bus idle, then weight loads for chain 1 and the last words queue
    # behind it until the pass ends
    busy = [g for g in groups if g.first > full[1]][0]
    x = [x for x in busy.members if x.chain == 0][0]
    blocked = pass_end(busy) + cm.LOAD_LAT
    offer = x.tone0 + 4
    for k in range(6, 15):
        run.load(0, k, channel[k], offer + k - 6, offer + k - 6 + 30)
    offer += 250
    deadline = blocked
    for k in range(2):
        bank, word = 1 + k, 40 + k
        run.load(1, ((bank + 1) << 8) | word, run.weights[1][(bank, word)], offer, deadline)
        offer += 1
        deadline += 1
    for k in range(15, 32):
        deadline += cm.LOAD_SPACING
        run.load(0, k, channel[k], offer, deadline)
        offer += 1
    run.load(0, 5 << 8, 0, offer, deadline + cm.LOAD_SPACING)

    for index, g in enumerate(groups):
        chain = index % 4
        prbmap = [x for x in g.members if x.chain == chain]
        if not prbmap:
            continue
        x = prbmap[0]
        rows = rows_of(x.p, x.prb)
        # a map of one row is read on every chain
        reads = [(c, rows[0]) for c in range(4)] if len(rows) == 1 else [(chain, r) for r in rows][:12]
        nxt = groups[index + 1].first - 60 if index + 1 < len(groups) else g.first + 1400
        run.idle_requests(pass_end(g) + 10, nxt, reads, spacing=36)
    end_checks(run, t + 100)
    return run


# status: events against clears, and the register interface

def run_status():
    run = Run('status', seed=404, ratio=2.0, offset=0.37)
    power_up(run)
    run.block(30, config_writes(p=32, prb=(0, 1, 0)))
    ready = run.preload(20, 32)
    run.wr(ready, cm.CTRL, 0xC)
    theta = drift(base_a=0.0, base_b=33.0, rate_a=0.0, rate_b=1.0)
    t = ready + 200
    starts = []
    for s in range(13):
        starts.append(t)
        t = place(run, t, 32, theta(0, s), theta(2, s), chains=(2, 3), skew=(0, 0, 0, 1))
    run.extend(t + 600)
    run.structure()
    groups = run.groups()

    def quiet(g):
        return run.quiet_bus(g.first + 200, 60)

    # a clear between two events
    at = quiet(groups[0])
    run.block(at, [dict(op='RD', addr=cm.STATUS), dict(op='WR', addr=cm.STATUS, data=0x100),
                   dict(op='RD', addr=cm.STATUS), dict(op='WR', addr=cm.STATUS, data=0),
                   dict(op='RD', addr=cm.STATUS)])
    run.rd(quiet(groups[1]), cm.STATUS)

    # an event in the same hclk cycle as its clear: a train of clears ends
    # one cycle later in each symbol, and exactly one read must find the bit
    at = quiet(groups[1]) + 40
    train = 6
    period = TONES // 2
    ops = [dict(op='WR', addr=cm.STATUS, data=0x100),
           dict(op='POLL', addr=cm.STATUS, bits=0x100, limit=2 * period)]
    for k, j in enumerate(range(-5, 2), start=1):
        ops += [dict(op='WAITM', offset=period * k + j - train),
                dict(op='WRTRAIN', addr=cm.STATUS, data=0x100, n=train),
                dict(op='RDHIT', addr=cm.STATUS, bits=0x100)]
    ops.append(dict(op='CHKHIT', n=1))
    span = groups[9].first + 150 - at
    run.block(at, ops, span=span)
    at = quiet(groups[9])
    run.block(at, [dict(op='WR', addr=cm.STATUS, data=0x3FF), dict(op='RD', addr=cm.STATUS)])
    run.rd(quiet(groups[10]), cm.STATUS)

    # register interface in the quiet part of the last symbols
    at = quiet(groups[10]) + 60
    word = lambda a: dict(op='RD', addr=a)
    ops = [word(cm.ID), word(0x014), word(0x018), word(0x01C), word(0x030), word(0x0F8),
           word(0x100), word(0x1FC), word(0x800), word(0xFFC),
           dict(op='WR', addr=0x100, data=0), dict(op='WR', addr=0x104, data=5),
           dict(op='WR', addr=0x0F8, data=0xFFFFFFFF), dict(op='WR', addr=0x824, data=0x77),
           dict(op='WR', addr=cm.DROPCNT, data=0x01020304), dict(op='WR', addr=cm.LATECNT, data=0x55),
           dict(op='WR', addr=cm.CFGSTAT, data=3), dict(op='WR', addr=cm.ID, data=0),
           word(0x100), word(0x104), word(0x0F8), word(cm.CTRL), word(cm.PTRS), word(cm.DROPCNT),
           word(cm.LATECNT), word(cm.ID),
           # whole words whatever the size, low address bits ignored
           dict(op='WR', addr=cm.THRESH | 1, data=0x00000101, attr=0 | (3 << 4) | (0xA << 8)),
           word(cm.THRESH),
           dict(op='WR', addr=cm.THRESH | 2, data=0x00000180, attr=1 | (1 << 4) | (0x5 << 8)),
           word(cm.THRESH | 3),
           dict(op='WR', addr=cm.LOOP, data=0xFFFFF602), word(cm.LOOP),
           dict(op='WR', addr=cm.LOOP, data=0x602), word(cm.LOOP),
           # transfers that are not ours or not real
           dict(op='GHOST', addr=cm.PTRS, data=0x11, kind=0),
           dict(op='GHOST', addr=cm.PTRS, data=0x12, kind=1),
           dict(op='GHOST', addr=cm.PTRS, data=0x13, kind=2),
           word(cm.PTRS),
           # a transfer held by another slave's wait states
           dict(op='WR', addr=cm.THRESH, data=0x40, attr=2 | (3 << 12)),
           dict(op='RD', addr=cm.THRESH, attr=2 | (2 << 12)),
           dict(op='RD', addr=cm.PTRS, attr=2 | (1 << 12)),
           dict(op='WR', addr=cm.STATUS, data=0), word(cm.STATUS)]
    run.block(at, ops)
    run.rd(quiet(groups[11]), cm.CFGSTAT)
    run.rd(quiet(groups[11]) + 20, cm.THRESH)
    end_checks(run, t + 100)
    return run


def copy_span(run):
    """A configuration copy lands within this many clk cycles of its write."""
    return int(math.ceil(cm.COPY_HCLK * run.ratio)) + 6


def silence(run, chain, start, stop):
    """Zero tones on one chain, still valid."""
    for t in range(start, stop):
        run.stim.data[chain][t] = 0


def gap_restart(run, at, chains=range(4), gap=4):
    """Ends the stream at a symbol start and leaves a gap; returns the new start."""
    run.clear(at, run.stim.ncycles)
    return at + gap


# resets: each reset alone and together, in traffic and around copies

def run_resets():
    run = Run('resets', seed=505, ratio=2.013, offset=0.83)
    power_up(run)
    p = 64
    run.block(30, config_writes(p=p, prb=(0, 1, 0)))
    ready = run.preload(20, p)
    run.wr(ready, cm.CTRL, ALL)
    theta = drift(base_a=70.0, base_b=-150.0, rate_a=-1.0, rate_b=2.0)
    t = ready + 200
    starts = []
    index = 0

    def symbols(t, count, **kw):
        nonlocal index
        for _ in range(count):
            starts.append(t)
            t = place(run, t, kw.get('p', p), theta(0, index), theta(2, index),
                      skew=kw.get('skew', (0, 1, 0, 2)), pilot=kw.get('pilot', (1.0, 1.0)))
            index += 1
        return t

    # events before any reset: panel B coasts, then chain 3 is late
    t = symbols(t, 1)
    t = symbols(t, 1, pilot=(1.0, 0.0))
    starts.append(t)
    for c in range(3):
        run.symbol(c, t + (0, 1, 0)[c], p, theta(c, index))
    run.symbol(3, t + 56, p, theta(3, index))
    index += 1
    t += TONES + 56
    t = symbols(t, 2)

    # rst_n alone in the pass of the last symbol; the stream runs on
    fall_a = starts[4] + p - 1 + 110
    run.reset(fall_a, 200)
    rise_a = fall_a + 200
    t = symbols(t, 2)
    t = gap_restart(run, starts[6])
    starts = starts[:6]
    t = symbols(t, 2)
    burst_end = t

    # hresetn alone while the ingress rests; loads and readbacks go on
    hrst_at = burst_end + 300
    run.block(hrst_at, [dict(op='WR', addr=cm.THRESH, data=80), dict(op='HRST', n=1),
                        dict(op='RD', addr=cm.CFGSTAT, after_write=True),
                        dict(op='WR', addr=cm.PTRS, data=p - 1), dict(op='RD', addr=cm.PTRS),
                        dict(op='RD', addr=cm.STATUS), dict(op='RD', addr=cm.DROPCNT),
                        dict(op='RD', addr=cm.LATECNT), dict(op='RD', addr=cm.CTRL)])
    run.block(hrst_at + 400, config_writes(p=p, prb=(0, 1, 0))[1:]
              + [dict(op='WR', addr=cm.CTRL, data=ALL)])
    t = symbols(hrst_at + 700, 3)

    # both resets at their minimum length in the data tones of a symbol
    fall_d = starts[-2] + p - 1 + 300
    run.reset(fall_d, 4)
    rise_d = fall_d + 4
    both_at = fall_d + 1
    run.block(both_at, [dict(op='HRST', n=1), dict(op='WR', addr=cm.PTRS, data=p - 1),
                        dict(op='RD', addr=cm.PTRS)] + config_writes(p=p, prb=(0, 1, 0))[1:]
              + [dict(op='WR', addr=cm.CTRL, data=ALL)])
    restart = starts[-1]
    t = gap_restart(run, restart)
    starts = starts[:-1]
    t = symbols(t, 1)

    # events just before a short rst_n leave their toggles set; the reset
    # must not turn them into new events
    t = symbols(t, 1, pilot=(1.0, 0.0))
    starts.append(t)
    for c in range(3):
        run.symbol(c, t + (0, 1, 0)[c], p, theta(c, index))
    run.symbol(3, t + 56, p, theta(3, index))
    late_start = t
    index += 1
    t += TONES + 56
    t = symbols(t, 2)

    # rst_n alone at its minimum length in a symbol's data tones
    fall_e = starts[-2] + p - 1 + 500
    run.reset(fall_e, 4)
    rise_e = fall_e + 4
    t = gap_restart(run, starts[-1])
    starts = starts[:-1]
    t = symbols(t, 2)

    # a reset in each cycle of a configuration copy
    sweep = []
    sweep_falls = []
    for j in range(0, 27, 2):
        at = t + 200
        new_p = 20 + len(sweep) * 2
        run.wr(at, cm.PTRS, new_p - 1)
        run.reset(at + j, 4)
        sweep.append(at)
        sweep_falls.append(at + j)
        run.rd(at + 500, cm.PTRS)
        run.rd(at + 520, cm.CFGSTAT)
        t = symbols(at + 600, 1, p=new_p)
    for j in range(8):
        at = t + 200
        new_p = 40 + len(sweep)
        run.block(at, [dict(op='WR', addr=cm.PTRS, data=7), dict(op='IDLE', n=j),
                       dict(op='HRST', n=1), dict(op='RD', addr=cm.PTRS), dict(op='RD', addr=cm.CTRL),
                       dict(op='RD', addr=cm.CFGSTAT, after_write=True)])
        # the reset values land and disable the chains before software enables them again
        run.block(at + 250, config_writes(p=new_p, prb=(0, 1, 0))
                  + [dict(op='WR', addr=cm.CTRL, data=ALL)])
        sweep.append(at)
        run.rd(at + 500, cm.PTRS)
        run.rd(at + 520, cm.CFGSTAT)
        t = symbols(at + 700, 1, p=new_p)

    # hresetn alone while the chains run, and software writes the whole set
    # again before the first copy starts. CTRL goes last and is taken 12 hclk
    # cycles after the rise, three before the earliest start. ENABLE never
    # falls, so only the reset sets ACQ, and the new P waits for the first
    # symbol's ph_valid.
    old_p = new_p
    rewrite_at = t + 300
    run.block(rewrite_at, [dict(op='HRST', n=1)] + config_writes(p=48, prb=(0, 1, 0))
              + [dict(op='IDLE', n=7), dict(op='WR', addr=cm.CTRL, data=ALL),
                 dict(op='RD', addr=cm.CTRL), dict(op='RD', addr=cm.PTRS)])
    run.rd(rewrite_at + 300, cm.CFGSTAT)
    t = symbols(rewrite_at + 500, 1, p=old_p)
    t = symbols(t, 1, p=48)

    # rst_n alone after an odd and an even number of copies since both
    # resets, with P rewritten while rst_n is low, then with CTRL cleared
    # while it is low. Each write is a copy of its own.
    def copies_then_rst(at, writes, length, writes_in_reset):
        fall = at
        run.reset(fall, 4)
        run.block(fall + 1, [dict(op='HRST', n=1)])
        at += 300
        for addr, data in writes:
            run.wr(at, addr, data)
            at += 300
        run.reset(at, length)
        run.block(at + 10, [dict(op='WR', addr=a, data=d) for a, d in writes_in_reset])
        rise = at + length
        run.rd(rise + 300, cm.CFGSTAT)
        return rise

    parity_reads = []
    p_now = 48
    cases = (('rst-copies-odd', [(cm.PTRS, 31), (cm.CTRL, ALL)], 60),
             ('rst-copies-even', [(cm.PTRS, 31), (cm.LOOP, 0x602), (cm.CTRL, ALL)], 100))
    for name, writes, length in cases:
        if name not in LEAVE_OUT:
            rise = copies_then_rst(t + 300, writes, length, [(cm.PTRS, 63)])
            t = symbols(rise + 400, 1, p=64)
            p_now = 64
            parity_reads.append(t + 200)
            t += 400

    if 'rst-ctrl-cleared' not in LEAVE_OUT:
        # The reset copy keeps every chain disabled. Zero tones with a low
        # cycle between each pair would frame on any enable, and their
        # windows would set both COAST bits.
        rise = copies_then_rst(t + 300, [(cm.PTRS, 0), (cm.CTRL, ALL)], 40, [(cm.CTRL, 0)])
        for c in range(4):
            for k in range(rise + 4, rise + 200, 2):
                run.extend(k + 1)
                run.stim.valid[c][k] = 1
                run.stim.data[c][k] = 0
        run.block(rise + 400, [dict(op='RD', addr=cm.STATUS), dict(op='RD', addr=cm.DROPCNT),
                               dict(op='RD', addr=cm.LATECNT), dict(op='RD', addr=cm.CTRL)])
        run.block(rise + 500, config_writes(p=64, prb=(0, 1, 0))
                  + [dict(op='WR', addr=cm.CTRL, data=ALL)])
        t = symbols(rise + 800, 1, p=64)
        p_now = 64
        parity_reads.append(t + 200)
        t += 400

    # hresetn alone after an odd number of copies since both resets, while
    # the chains run, and the whole set written again before the first copy
    if 'hreset-copies-odd' not in LEAVE_OUT:
        fall = t + 300
        run.reset(fall, 4)
        run.block(fall + 1, [dict(op='HRST', n=1)])
        run.wr(fall + 300, cm.PTRS, 39)
        run.wr(fall + 600, cm.CTRL, ALL)
        t = symbols(fall + 900, 1, p=40)
        rewrite_at = t + 300
        run.block(rewrite_at, [dict(op='HRST', n=1)] + config_writes(p=56, prb=(0, 1, 0))
                  + [dict(op='IDLE', n=7), dict(op='WR', addr=cm.CTRL, data=ALL),
                     dict(op='RD', addr=cm.CTRL), dict(op='RD', addr=cm.PTRS)])
        run.rd(rewrite_at + 300, cm.CFGSTAT)
        t = symbols(rewrite_at + 500, 1, p=40)
        t = symbols(t, 1, p=56)
        p_now = 56

    # rst_n alone with both loop phases far from 0, then a symbol whose panel A
    # PT-RS tones are blank: panel A coasts on pred_A, which the reset cleared,
    # so its data tones leave derotated by phase 0, not by the phase before
    # the reset. The symbol after has both panels again.
    if 'rst-coast-first' not in LEAVE_OUT:
        for _ in range(2):
            starts.append(t)
            t = place(run, t, p_now, 120.0, -100.0, skew=(0, 1, 0, 2))
            index += 1
        fall = t + 300
        run.reset(fall, 4)
        t = symbols(fall + 4 + 400, 1, p=p_now, pilot=(0.0, 1.0))
        t = symbols(t, 1, p=p_now)
        parity_reads.append(t + 200)
        t += 400
    run.extend(t + 600)
    run.structure()
    groups = run.groups()

    # host traffic around the first rst_n
    g4 = [g for g in groups if g.first < fall_a][-1]
    run.request(2, 7, g4.first + cm.PH_MAX + 8)
    run.load(1, (2 << 8) | 9, run.weights[1][(1, 9)], fall_a - 3, fall_a - 1)
    run.rd(fall_a + 40, cm.CFGSTAT)
    first_post = [g for g in groups if g.first > rise_a][0]
    run.load(0, (1 << 8) | 5, run.weight_word(), rise_a, rise_a + 12)
    run.request(1, 5, rise_a, rise_a + cm.SWEEP_DONE)
    run.request_free = rise_a + cm.SWEEP_DONE + 40
    status_reads(run, rise_a + 400)
    run.idle_requests(pass_end(first_post) + 10, first_post.first + 1200,
                      [(c, r) for c in range(4) for r in (0, 31, 63)])

    # traffic in the clk domain while hresetn is low
    t = hrst_at - 40
    for k in range(8):
        chain = k % 4
        run.load(chain, ((k % 4 + 1) << 8) | (100 + k), run.weight_word(), t + 6 * k, t + 6 * k + 40)
    run.request_free = hrst_at - 60
    run.idle_requests(hrst_at - 60, hrst_at + 300, [(c, r) for c in range(4) for r in (1, 2)],
                      spacing=40)

    # accesses in the first cycle after the short resets
    for rise in (rise_d, rise_e):
        post = [g for g in groups if g.first > rise][0]
        x = [x for x in post.members if x.chain == 2][0]
        run.load(2, (4 << 8) | 7, run.weight_word(), rise, rise + 12)
        run.load(3, 17, pack_pair(*run.phys[3][17]), rise + 1, rise + 40)
        # after rst_n alone, the request offered at the fall may be served first
        latest = rise + cm.SWEEP_DONE + (cm.REQ_TRANSIT + cm.RSP_DONE if rise == rise_e else 0)
        run.request(3, 17, rise, latest)
        run.request_free = latest + 40

    # As rst_n alone falls in the data tones of a symbol, chain 3's channel
    # word 17, a weight word of chain 2 and a request for chain 3 row 17 are
    # offered. Whether the port takes them before its ready falls or after the
    # reset, the loads in the first cycles after the reset rewrite both words.
    # The channel update below then finds out whether chain 3's queue credits
    # came through the reset intact.
    run.load(3, 17, run.weight_word(), fall_e, rise_e + 12)
    run.load(2, (4 << 8) | 7, run.weight_word(), fall_e + 1, rise_e + 12)
    run.request(3, 17, fall_e, rise_e + cm.SWEEP_DONE)

    # one load and one request in each of the first cycles after the resets
    # of the copy sweep; the load writes the value that its word already holds
    for k, fall in enumerate(sweep_falls):
        chain, word = k % 4, 150 + k
        run.load(chain, (3 << 8) | word, run.weights[chain][(2, word)], fall + k % 4, fall + 16)
        run.request((k + 1) % 4, 40 + k, fall + (k + 2) % 4, fall + 4 + cm.SWEEP_DONE)
    # the last load before the short rst_n is a south channel word; after the
    # reset a full channel update fills that chain's queue in a busy period
    run.load(3, 20, pack_pair(*run.phys[3][20]), fall_e - 300, fall_e - 300 + 30)
    post_e = [g for g in groups if g.first > rise_e]
    x = [x for x in post_e[0].members if x.chain == 3][0]
    channel_update(run, 3, 64, x.tone0 + 2, 12.0, blocked_until=pass_end(post_e[0]))
    late_group = [g for g in groups if g.first > late_start][0]
    at = run.quiet_bus(late_group.first + 400, 40)
    run.block(at, [dict(op='WR', addr=cm.STATUS, data=0x3FF), dict(op='RD', addr=cm.STATUS),
                   dict(op='RD', addr=cm.DROPCNT), dict(op='RD', addr=cm.LATECNT)])
    status_reads(run, rise_e + 600)

    for at in sweep:
        post = [g for g in groups if g.first > at][0]
        run.idle_requests(pass_end(post) + 10, post.first + 1200, [(0, 3), (3, 19)])
    for at in parity_reads:
        status_reads(run, at)
    end_checks(run, t + 100)
    return run


# chains: skew, a late chain, a stopped chain, errors across a half turn

def run_chains():
    run = Run('chains', seed=606, ratio=1.99, offset=0.52)
    power_up(run)
    p = 64
    run.block(30, config_writes(p=p, prb=(0, 1, 0)))
    ready = run.preload(20, p)
    run.wr(ready, cm.CTRL, ALL)
    skew = (0, 3, 5, 8)
    jumps = {}
    base = dict(a=25.0, b=-40.0)

    def theta(chain, s):
        a = base['a'] + 2.0 * s + sum(v[0] for k, v in jumps.items() if k <= s)
        b = base['b'] - 1.0 * s + sum(v[1] for k, v in jumps.items() if k <= s)
        return a if chain < 2 else b

    def build(stop_at=None):
        run.clear(ready, run.stim.ncycles)
        t = ready + 200
        starts = []
        for s in range(17):
            if stop_at is not None and s >= stop_at:
                break
            starts.append(t)
            chains = [0, 1, 2, 3]
            if s in (5, 6):
                chains.remove(1)
            if s == 8:
                chains = [0, 1]
            if s == 9:
                chains = [0]
            if s in (14, 15):
                chains = [1, 2, 3]
            # chain 3 runs 56 cycles late for four symbols, so that it drops
            # one in each of its four symbol tags
            for c in chains:
                late = c == 3 and 3 <= s <= 6
                run.symbol(c, t + (56 if late else skew[c]), p, theta(c, s))
            t += TONES + (56 if s == 6 else 0)
        return starts, t

    # place the half-turn jumps from the loop's own prediction
    for s, sides in ((10, (178.0, -174.0)), (13, (-174.0, 178.0))):
        starts, t = build(stop_at=s)
        run.extend(t + 600)
        run.structure()
        trace = run.model.trace[-1]
        deg = lambda v: ((v & 0xFFFF) - (65536 if (v & 0xFFFF) >= 32768 else 0)) * 360.0 / 65536
        # the next measurement continues the drift from the last one with both
        # chains of the panel; the prediction comes from the loop
        pairs = dict(A=(0, 1), B=(2, 3))
        last = {panel: max(k for k, entry in enumerate(run.model.trace)
                           if set(pairs[panel]) <= set(entry['members']))
                for panel in 'AB'}
        m_a = deg(run.model.trace[last['A']]['m']['A']) + 2.0 * (s - last['A'])
        m_b = deg(run.model.trace[last['B']]['m']['B']) - 1.0 * (s - last['B'])
        pred_a = deg(trace['phase_a']) + (trace['w_c'] + trace['w_d']) / 256.0 * 360 / 65536
        pred_b = deg(trace['phase_b']) + (trace['w_c'] - trace['w_d']) / 256.0 * 360 / 65536
        wrap = lambda d: (d + 180.0) % 360.0 - 180.0
        jumps[s] = (sides[0] - wrap(m_a - pred_a), sides[1] - wrap(m_b - pred_b))
    starts, t = build()
    run.block(starts[14] + 200, [dict(op='WR', addr=cm.CTRL, data=0xE)])
    run.block(starts[15] + 400, [dict(op='WR', addr=cm.CTRL, data=ALL)])

    # short rst_n pulses, each after the first tones of a symbol on chain 1
    # alone, so that the other chains are late in every window and their
    # LATE counters pass 32. The tones start after the covariance sweep.
    # rst_n falls 180 cycles after the first data tone, when the window's
    # events have happened and reached hclk (108 and 60 cycles in the model).
    stream_end = t
    fall = t + 400
    for k in range(36):
        run.reset(fall, 4)
        tone0 = fall + 4 + 210
        run.symbol(1, tone0, p, theta(1, 17))
        fall = tone0 + p + cm.PH_MAX + cm.EVENT_SPAN + cm.EVENT_SETTLE + 12
        run.clear(fall, tone0 + TONES)
    run.reset(fall, 4)
    t = fall + 400
    pulses_end = t
    t = missed_release(run, t)
    t = late_beyond_discard(run, t)
    for p_rejoin in (1, 7):
        t = rejoin_after_stop(run, t, p_rejoin)

    run.extend(t + 600)
    run.structure()
    groups = run.groups()
    for g in groups:
        if stream_end < g.first < pulses_end:
            continue
        status_reads(run, g.first + 300)
        at = run.quiet_bus(g.first + 500, 40)
        run.block(at, [dict(op='WR', addr=cm.STATUS, data=0x3FF), dict(op='RD', addr=cm.STATUS)])
        nxt = g.first + 1300
        run.request_free = max(run.request_free, pass_end(g) + 10)
        run.idle_requests(pass_end(g) + 10, nxt, [(c, r) for c in range(4) for r in (g.index % 64,)])
    end_checks(run, t + 100)
    return run


def new_p(run, at, p):
    """Disables every chain, sets P and enables them again; returns the first free cycle."""
    run.wr(at, cm.CTRL, 0)
    run.block(at + 200, [dict(op='WR', addr=cm.LOOP, data=2 | (6 << 8))]
              + config_writes(p=p, prb=(0, 1, 0)) + [dict(op='WR', addr=cm.CTRL, data=ALL)])
    return at + 500


def missed_release(run, t):
    """Chain 1 misses the release of symbol 2 by 92 cycles and of symbol 8 by 150."""
    if 'missed-release' in LEAVE_OUT:
        return t
    p = 32
    t = new_p(run, t + 200, p)
    theta = drift(base_a=15.0, base_b=-60.0, rate_a=1.5, rate_b=-1.0)
    lateness = {1: 92, 7: 150}
    for s in range(10):
        late = lateness.get(s, 0)
        for c in range(4):
            run.symbol(c, t + (late if c == 1 else 0), p, theta(c, s))
        t += TONES + 10 + late
    return t + 300


def late_beyond_discard(run, t):
    """Chain 2 starts a symbol 300 cycles after the others and loses it."""
    if 'late-beyond-discard' in LEAVE_OUT:
        return t
    p = 32
    t = new_p(run, t + 200, p)
    theta = drift(base_a=-35.0, base_b=80.0, rate_a=2.0, rate_b=1.0)
    t = place(run, t, p, theta(0, 0), theta(2, 0))
    t += 500
    for c in range(4):
        run.symbol(c, t + (300 if c == 2 else 0), p, theta(c, 1))
    t += TONES + 300 + 10
    t = place(run, t, p, theta(0, 2), theta(2, 2))
    return t + 300


def rejoin_after_stop(run, t, p):
    """Chain 3 sends nothing for one symbol of a back-to-back stream."""
    if 'rejoin-p%d' % p in LEAVE_OUT:
        return t
    t = new_p(run, t + 200, p)
    theta = drift(base_a=120.0, base_b=5.0, rate_a=-2.0, rate_b=3.0)
    for s in range(3):
        chains = (0, 1, 2) if s == 1 else range(4)
        t = place(run, t, p, theta(0, s), theta(2, s), chains=chains)
    return t + 300


# framing: enable in mid-stream, a gap inside a symbol, disable and enable

def run_framing():
    run = Run('framing', seed=707, ratio=2.0, offset=1.43)
    power_up(run)
    p = 32
    run.block(30, config_writes(p=p, prb=(8, 2, 0)))
    ready = run.preload(20, 64)
    theta = drift(base_a=-100.0, base_b=170.0, rate_a=1.5, rate_b=-2.5)
    # the source streams before the chains are enabled
    source = ready - 400
    boundary = ready + 500
    for c in range(4):
        run.junk(c, source, boundary - source)
    run.wr(ready, cm.CTRL, 0x3)
    t = boundary + 1
    starts = []
    for s in range(6):
        starts.append(t)
        gaps = ((700, 5),) if s == 4 else ()
        late = 1 if s >= 3 else 0
        for c in range(4):
            lag = late if c >= 2 else 0
            run.symbol(c, t + lag, p, theta(c, s), gaps=gaps)
        t += TONES + (5 if s == 4 else 0)
    # chains 2 and 3 join in mid-stream and frame after their own gap
    run.wr(starts[1] + 300, cm.CTRL, ALL)
    for c in (2, 3):
        run.stim.valid[c][starts[3]] = 0
    burst_end = t + 1
    # between bursts: disable, change P, enable
    run.wr(burst_end + 200, cm.CTRL, 0)
    run.block(burst_end + 400, [dict(op='WR', addr=cm.THRESH, data=64)]
              + config_writes(p=20, prb=(3, 1, 1), kp=1, ki=5, thresh=100)
              + [dict(op='WR', addr=cm.CTRL, data=ALL)])
    t = burst_end + 700
    for s in range(3):
        starts.append(t)
        t = place(run, t, 20, theta(0, 6 + s), theta(2, 6 + s), skew=(2, 0, 1, 0))
        # a low cycle on every chain before the last symbol, for chain 0 to frame on
        t += 2 if s == 1 else 0
    # chain 0 is disabled in the data tones of the first symbol and enabled
    # again in the second. Its tones around the disable are zero, so that
    # the tones it still holds add 0 whenever the disable reaches it.
    disable_at = starts[6] + 700
    run.wr(disable_at, cm.CTRL, 0xE)
    silence(run, 0, disable_at - 100, disable_at + copy_span(run) + 40)
    run.wr(starts[7] + 400, cm.CTRL, ALL)
    # a bare disable and enable, with no other write between, still acquires
    second_end = t + 1
    run.wr(second_end + 200, cm.CTRL, 0)
    run.wr(second_end + 400, cm.CTRL, ALL)
    t = second_end + 700
    for s in range(2):
        starts.append(t)
        t = place(run, t, 20, theta(0, 12 + s) + 40.0, theta(2, 12 + s) - 30.0, skew=(0, 1, 0, 2))
    run.extend(t + 600)
    run.structure()
    groups = run.groups()
    for g in groups:
        status_reads(run, g.first + 300)
        at = run.quiet_bus(g.first + 500, 40)
        run.block(at, [dict(op='WR', addr=cm.STATUS, data=0x3FF), dict(op='RD', addr=cm.STATUS)])
        x = g.members[0]
        run.request_free = max(run.request_free, pass_end(g) + 10)
        run.idle_requests(pass_end(g) + 10, g.first + 1300,
                          [(x.chain, r) for r in rows_of(x.p, x.prb)][:6])
    end_checks(run, t + 100)
    return run


RUNS = dict(workload=run_workload, loads=run_loads, config=run_config, status=run_status,
            resets=run_resets, chains=run_chains, framing=run_framing)




def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='*')
    parser.add_argument('--out', default=HERE)
    parser.add_argument('--leave-out', action='append', default=[],
                        help='a case to leave out of its run, to see another case on its own')
    args = parser.parse_args()
    LEAVE_OUT.update(args.leave_out)
    names = args.runs or list(RUNS)
    total = 0
    for name in names:
        began = time.time()
        run = RUNS[name]()
        model = run.finish(args.out)
        size = sum(os.path.getsize(os.path.join(args.out, name + ext))
                   for ext in ('.clk', '.ahb', '.load', '.req', '.cmb', '.rdy'))
        total += size
        print('%-9s %6d cycles %3d symbols %6d outputs %4d loads %3d requests %7.1f kB %5.1f s'
              % (name, run.stim.ncycles, len(model.groups), len(model.cmb), len(run.stim.loads),
                 len(run.stim.reqs), size / 1e3, time.time() - began))
    print('total %.1f MB' % (total / 1e6))


if __name__ == '__main__':
    sys.exit(main())
