"""Building blocks for the cpe_top bench runs: stimulus, host traffic and files."""

import cmath
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, '..', '..', 'model'))

from cpe_arith import TONES, pack_pair, pack_tone, unpack_pair  # noqa: E402
import cpe_model as cm  # noqa: E402

OPCODES = dict(WR=1, RD=2, RDCNT=3, IDLE=4, WAITC=5, HRST=6, POLL=7, WAITM=8,
               WRTRAIN=9, RDHIT=10, CHKHIT=11, GHOST=12, END=15)


class Stimulus:
    def __init__(self, ratio):
        self.ratio = ratio
        self.ncycles = 0
        self.valid = [bytearray() for _ in range(4)]
        self.data = [[] for _ in range(4)]
        self.rst_low = []
        self.ahb = []
        self.loads = []
        self.reqs = []


class Run:
    def __init__(self, name, seed, ratio=2.0, offset=0.37, figure=False):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.ratio = ratio
        self.offset = offset
        self.figure = figure
        self.stim = Stimulus(ratio)
        self.blocks = []
        self.model = None
        self.phys = [[self.random_pair(10000) for _ in range(128)] for _ in range(4)]
        self.gain = [cmath.rect(1.0, self.rng.uniform(-0.3, 0.3)) for _ in range(4)]
        self.noise = 30.0
        self.weights = [dict() for _ in range(4)]
        self.request_free = 0
        self.load_free = 0

    # tones

    def random_pair(self, limit):
        return tuple(self.rng.randint(-limit, limit) for _ in range(4))

    def extend(self, n):
        if n > self.stim.ncycles:
            grow = n - self.stim.ncycles
            for c in range(4):
                self.stim.valid[c].extend(b'\x00' * grow)
                self.stim.data[c].extend([0] * grow)
            self.stim.ncycles = n

    def tone(self, value, rng):
        i = max(-4095, min(4095, int(round(value.real + rng.gauss(0, self.noise)))))
        q = max(-4095, min(4095, int(round(value.imag + rng.gauss(0, self.noise)))))
        return pack_tone(i, q)

    def symbol(self, chain, start, p, theta_deg, pilot_scale=1.0, gaps=()):
        """Writes one symbol of chain from cycle start; gaps are (data tone, length)."""
        # noise seeded by place, so a symbol comes out the same when a run is rebuilt
        rng = random.Random(self.seed * 1000003 + chain * 7919 + start)
        rotor = cmath.rect(1.0, math.radians(theta_deg)) * self.gain[chain]
        t = start
        gap_at = dict(gaps)
        for k in range(TONES):
            if k >= p and (k - p) in gap_at:
                t += gap_at[k - p]
            self.extend(t + 1)
            if k < p:
                h0i, h0q, h1i, h1q = self.phys[chain][k]
                g = complex(h0i + h1i, h0q + h1q)
                value = g * rotor / 8.0 * pilot_scale
            else:
                qpsk = complex(rng.choice((-1, 1)), rng.choice((-1, 1)))
                value = qpsk * 1400.0 * rotor
            self.stim.valid[chain][t] = 1
            if k < p and pilot_scale == 0:
                # a blanked pilot has no noise either, so its panel surely coasts
                self.stim.data[chain][t] = 0
            else:
                self.stim.data[chain][t] = self.tone(value, rng)
            t += 1
        return t

    def junk(self, chain, start, count):
        """Valid tones that no symbol framing is meant to see."""
        self.extend(start + count)
        rng = random.Random(self.seed * 1000003 + chain * 7919 + start)
        for t in range(start, start + count):
            self.stim.valid[chain][t] = 1
            qpsk = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * 1400
            self.stim.data[chain][t] = self.tone(qpsk, rng)

    def clear(self, start, stop):
        self.extend(stop)
        for c in range(4):
            for t in range(start, stop):
                self.stim.valid[c][t] = 0

    def reset(self, fall, length):
        self.extend(fall + length + 1)
        self.stim.rst_low.append((fall, fall + length))

    # host bus: blocks of transfers placed at clk cycles

    def block(self, at, ops, span=None):
        """ops: list of dicts; span: clk cycles reserved when a block has waits."""
        self.blocks.append(dict(at=at, ops=ops, span=span))

    def wr(self, at, addr, data, attr=0):
        self.block(at, [dict(op='WR', addr=addr, data=data, attr=attr)])

    def rd(self, at, addr, **extra):
        self.block(at, [dict(op='RD', addr=addr, **extra)])

    def finish_bus(self):
        ahb = []
        time = None
        end_of_previous = -1
        for block in sorted(self.blocks, key=lambda b: b['at']):
            at = block['at']
            if at <= end_of_previous:
                raise cm.Ambiguous('%s: bus block at %d overlaps the previous one ending %d'
                                   % (self.name, at, end_of_previous))
            ahb.append(dict(op='WAITC', a=at))
            time = float(at)
            # hclk cycles from the block start, exact until a poll or wait
            hcycle = 0
            rise = None
            for op in block['ops']:
                op = dict(op)
                kind = op['op']
                if kind in ('WR', 'RD', 'RDHIT', 'GHOST'):
                    stall = (op.get('attr', 0) >> 12) & 0xF
                    time += stall * self.ratio + (self.ratio if stall else 0)
                    op['t'] = (int(time) - 1, int(time + 2.5 * self.ratio) + 2)
                    time += self.ratio
                    if hcycle is not None:
                        hcycle += stall + 1 if stall else 0
                        if kind == 'WR' and rise is not None:
                            # the register takes the data at the end of the data phase
                            op['hrst_rel'] = hcycle + 1 - rise
                        hcycle += 1
                elif kind == 'WRTRAIN':
                    op['t'] = (at - 1, at + (block['span'] or 0))
                    time += op['n'] * self.ratio
                    if hcycle is not None:
                        hcycle += op['n']
                elif kind == 'IDLE':
                    time += op['n'] * self.ratio
                    if hcycle is not None:
                        hcycle += op['n']
                elif kind == 'HRST':
                    op['t'] = (int(time) - 1, int(time + (op['n'] + 1) * self.ratio) + 2)
                    time += op['n'] * self.ratio
                    if hcycle is not None:
                        hcycle += op['n']
                        rise = hcycle
                else:
                    hcycle = None
                ahb.append(op)
            end = at + block['span'] if block['span'] else int(time) + 2
            end_of_previous = end
        ahb.append(dict(op='END'))
        self.stim.ahb = ahb
        self.bus_end = end_of_previous

    # model passes

    def structure(self):
        """Runs the model on what is placed so far, for its symbols and groups."""
        self.finish_bus()
        self.model = cm.Model(self.stim).run()
        return self.model

    def groups(self):
        return self.model.groups

    def busy(self, chain):
        return self.model.busy[chain]

    def release_window(self, group):
        return (group.first - cm.REQ_TRANSIT - 4, group.first + cm.PH_MAX + 1)

    def event_window(self, group):
        late = max([x.last_pt() for x in group.late] or [group.first])
        return (group.first - 4, max(group.first + cm.PH_MAX, late) + cm.EVENT_SPAN
                + cm.EVENT_SETTLE + 8)

    def clear_of(self, time, span, windows):
        """First time >= time such that [time, time + span] misses every window."""
        moved = True
        while moved:
            moved = False
            for lo, hi in windows:
                if time <= hi and lo <= time + span:
                    time = hi + 1
                    moved = True
        return time

    def quiet_bus(self, time, span=40):
        windows = [self.event_window(g) for g in self.groups()]
        # a forgotten symbol's DROP comes at its chain's next tone 0
        windows += [(x.forgotten - 4, x.forgotten + cm.EVENT_SPAN + cm.EVENT_SETTLE + 8)
                    for x in self.model.forgotten]
        return self.clear_of(time, span, windows)

    # loads and requests

    def load(self, chain, addr, data, offer, deadline):
        self.stim.loads.append(dict(chain=chain, addr=addr, data=data, offer=offer,
                                    deadline=deadline))
        self.load_free = offer + 1

    def weight_word(self, limit=12000):
        return pack_pair(*self.random_pair(limit))

    def preload(self, start, words, chains=range(4), spacing=1):
        """Channel words 0..words-1 and every weight word, one offer a cycle."""
        t = start
        index = 0
        for k in range(words):
            for c in chains:
                h0i, h0q, h1i, h1q = self.phys[c][k]
                self.load(c, k, pack_pair(h0i, h0q, h1i, h1q), t, t + 64 + index // 4)
                t += spacing
                index += 1
        for word in range(198):
            for bank in range(4):
                for c in chains:
                    value = self.weight_word()
                    self.weights[c][(bank, word)] = value
                    self.load(c, ((bank + 1) << 8) | word, value, t, t + 64 + index // 4)
                    t += spacing
                    index += 1
        return t + 64 + index // 4 + 100

    def request(self, chain, prb, offer, deadline=None):
        self.stim.reqs.append(dict(chain=chain, prb=prb, offer=offer,
                                   deadline=deadline if deadline is not None else offer + 2))

    def idle_requests(self, start, stop, rows, spacing=40):
        """Requests for (chain, prb) in rows between start and stop, clear of releases."""
        windows = [self.release_window(g) for g in self.groups()]
        for g in self.groups():
            for x in g.members + g.late:
                windows.append((g.first - cm.REQ_TRANSIT - 4, g.first + cm.PH_MAX + 4 * g.p
                                + cm.PASS_EXTRA))
        t = max(start, self.request_free)
        placed = 0
        for chain, prb in rows:
            t = self.clear_of(t, cm.REQ_TRANSIT + cm.RSP_DONE + 4, windows)
            if t > stop:
                break
            self.request(chain, prb, t)
            t += spacing
            placed += 1
        self.request_free = t
        return placed

    # files

    def write(self, directory):
        stim = self.stim
        head = '// generated by tests/cases/generate.py (run %s); do not edit\n' % self.name
        base = os.path.join(directory, self.name)
        ncycles = stim.ncycles
        reset = bytearray(ncycles)
        for fall, rise in stim.rst_low:
            for t in range(fall, min(rise, ncycles)):
                reset[t] = 1
        with open(base + '.clk', 'w') as f:
            f.write(head)
            f.write('%d %d %d %d\n' % (int(round(self.ratio * 1000)), int(round(self.offset * 1000)),
                                       ncycles, 1 if self.figure else 0))
            previous = None
            count = 0
            lines = []
            for t in range(ncycles):
                ctl = (0 if reset[t] else 16) | sum(stim.valid[c][t] << c for c in range(4))
                line = '%x %x %x %x %x' % (ctl, stim.data[0][t], stim.data[1][t],
                                           stim.data[2][t], stim.data[3][t])
                if line == previous:
                    count += 1
                else:
                    if previous is not None:
                        lines.append('%x %s\n' % (count, previous))
                    previous = line
                    count = 1
            lines.append('%x %s\n' % (count, previous))
            f.writelines(lines)
        with open(base + '.load', 'w') as f:
            f.write(head)
            for load in stim.loads:
                f.write('%x %x %x %x %x\n' % (load['offer'], load['deadline'], load['chain'],
                                              load['addr'], load['data']))
        with open(base + '.req', 'w') as f:
            f.write(head)
            for req in stim.reqs:
                lo, mlo, hi, mhi = req['exp']
                f.write('%x %x %x %x %x %x %x %x %x\n' % (req['offer'], req['deadline'], req['chain'],
                                                         req['prb'], 1 if req['lost'] else 0,
                                                         lo, mlo, hi, mhi))
        with open(base + '.cmb', 'w') as f:
            f.write(head)
            for entry in self.model.cmb:
                v = entry['values']
                packed = 0
                for part in v:
                    packed = (packed << 20) | (part & 0xFFFFF)
                f.write('%x %x %x %x\n' % (entry['seg'], 1 if entry['must'] else 0,
                                           entry['deadline'], packed))
        with open(base + '.ahb', 'w') as f:
            f.write(head)
            for op in stim.ahb:
                f.write(self.ahb_line(op))
        windows = []
        for lo, hi in sorted(self.model.ready_low):
            if windows and lo <= windows[-1][1] + 1:
                windows[-1][1] = max(windows[-1][1], hi)
            else:
                windows.append([lo, hi])
        with open(base + '.rdy', 'w') as f:
            f.write(head)
            for lo, hi in windows:
                f.write('%x %x\n' % (lo, hi))

    def ahb_line(self, op):
        code = OPCODES[op['op']]
        kind = op['op']
        if kind == 'WR':
            fields = (op['addr'], op['data'], op.get('attr', 2), 0)
        elif kind == 'RD':
            fields = (op['addr'], op['exp'], op['mask'], op.get('attr', 2))
        elif kind == 'RDCNT':
            fields = (op['addr'], op['lo'], op['hi'], 0)
        elif kind in ('IDLE', 'HRST'):
            fields = (op['n'], 0, 0, 0)
        elif kind == 'WAITC':
            fields = (op['a'], 0, 0, 0)
        elif kind == 'POLL':
            fields = (op['addr'], op['bits'], op['limit'], 0)
        elif kind == 'WAITM':
            fields = (op['offset'], 0, 0, 0)
        elif kind == 'WRTRAIN':
            fields = (op['addr'], op['data'], op['n'], 0)
        elif kind == 'RDHIT':
            fields = (op['addr'], op['bits'], 0, 0)
        elif kind == 'CHKHIT':
            fields = (op['n'], 0, 0, 0)
        elif kind == 'GHOST':
            fields = (op['addr'], op['data'], op['kind'], 0)
        else:
            fields = (0, 0, 0, 0)
        return '%x %x %x %x %x\n' % ((code,) + tuple(f & 0xFFFFFFFFFFFFFFFF for f in fields))

    def finish(self, directory):
        self.stim.loads.sort(key=lambda load: load['offer'])
        # the port takes loads in order, one a cycle at most
        for previous, load in zip(self.stim.loads, self.stim.loads[1:]):
            load['deadline'] = max(load['deadline'], previous['deadline'] + 1)
        self.stim.reqs.sort(key=lambda req: req['offer'])
        self.finish_bus()
        self.model = cm.Model(self.stim).run()
        self.write(directory)
        return self.model


def rotate_channel(word_tuple, degrees):
    """A channel word turned by a phase, as a new estimate at a DMRS occasion."""
    h0i, h0q, h1i, h1q = word_tuple
    rotor = cmath.rect(1.0, math.radians(degrees))
    h0 = complex(h0i, h0q) * rotor
    h1 = complex(h1i, h1q) * rotor
    clip = lambda v: max(-32768, min(32767, int(round(v))))
    return (clip(h0.real), clip(h0.imag), clip(h1.real), clip(h1.imag))


def config_writes(p=32, prb=(0, 1, 0), kp=2, ki=6, thresh=64):
    return [dict(op='WR', addr=cm.PTRS, data=p - 1),
            dict(op='WR', addr=cm.PRBMAP, data=prb[0] | (prb[1] << 8) | (prb[2] << 16)),
            dict(op='WR', addr=cm.LOOP, data=kp | (ki << 8)),
            dict(op='WR', addr=cm.THRESH, data=thresh)]


def power_up(run, rst_cycles=8, hrst_cycles=3):
    run.reset(0, rst_cycles)
    run.block(0, [dict(op='HRST', n=hrst_cycles)])
