"""Reference model of cpe_top at its ports, exact to the bit.

Host actions are known only as windows of clk cycles, and where an outcome
would depend on where in such a window something falls, the model raises
Ambiguous instead of guessing. The margins it relies on are the constants
below.
"""

import math

from cpe_arith import (TONES, LoopState, ZERO_ROW, correlate, covariance_update,
                       derotate, loop_step, pack_row, partials, prb_of, rotation,
                       vectoring, wrap)


class Ambiguous(Exception):
    pass


# bounds stated at the ports, in clk cycles
PH_MAX = 48            # last PT-RS tone at the first chain to ph_valid
CMB_MAX = 64           # last PT-RS tone at the first chain to the first cmb_valid
WINDOW = 8             # correlation window after the first arrival
WEIGHT_SETUP = 24      # weight load accepted this early is read
COPY_HCLK = 40         # a copy lands within this many hclk cycles of its write
SWEEP = 256            # covariance sweep after rst_n
READY_FALL_MAX = 4     # ready and valid outputs are low from this many cycles after rst_n falls
FIRST_COPY_MIN = 15    # first copy after hresetn starts this many hclk cycles after it rises
FIRST_COPY_MAX = 18    # and this many at the latest

# margins kept by the generator; each is larger than any pipeline we
# expect, and a scenario that breaks one is refused here
LATE_MIN = 12          # skew treated as late; 9 to 11 are avoided
PORT_TO_CHAIN = 5      # a tone at the port reaches the chain's registers
WEIGHT_READ_MAX = 150  # a pair's weight read happens this soon after its first tone
REQ_TRANSIT = 40       # a request reaches its chain within this many cycles
RSP_DONE = 30          # a served request has sent its last beat
PASS_EXTRA = 60        # pass end beyond 4P cycles after ph_valid
LOAD_LAT = 60          # an accepted load is written this soon when allowed
LOAD_SPACING = 4       # channel queue drains at least one word each 4 cycles
EVENT_SPAN = 60        # status events of a symbol happen this soon after its last PT-RS tone
EVENT_SETTLE = 60      # an event is readable over AHB this soon after it happens
DISABLE_IDLE = 150     # a chain is idle this long before it is disabled
DISABLE_ZONE = 70      # a tone this long before a disable lands has surely left the FIFO
RESET_CLEAR = 100      # no symbol's window or events within this distance of a reset
RESET_COPY_EXTRA = 24  # rst_n synchroniser and release ahead of the post-reset copy
SWEEP_DONE = SWEEP + 40


# Late correlations are discarded for nearly a symbol after their window
# closes, so that a late chain never opens a window of its own. The count
# depends on P of the window's symbol.
def discard_span(p):
    return TONES - p - 16


DISCARD_MARGIN = 6     # skews this close to the end of the discard are refused

# registers
CTRL, PTRS, PRBMAP, LOOP, THRESH = 0x000, 0x004, 0x008, 0x00C, 0x010
STATUS, DROPCNT, LATECNT, CFGSTAT, ID = 0x020, 0x024, 0x028, 0x02C, 0x0FC
CONFIG_ADDRS = (CTRL, PTRS, PRBMAP, LOOP, THRESH)
CONFIG_MASK = {CTRL: 0xF, PTRS: 0x7F, PRBMAP: 0x1FFFF, LOOP: 0xF0F, THRESH: 0xFFFFFF}
RESET_REGS = {CTRL: 0, PTRS: 31, PRBMAP: 0x100, LOOP: 0x602, THRESH: 64}
ID_VALUE = 0x43504531


class Config:
    """Fields of one register set as the clk domain uses them."""

    def __init__(self, regs):
        self.regs = dict(regs)
        self.enable = regs[CTRL] & 0xF
        self.p = (regs[PTRS] & 0x7F) + 1
        self.prb_first = regs[PRBMAP] & 0xFF
        self.prb_step = (regs[PRBMAP] >> 8) & 0xFF
        self.prb_pair = (regs[PRBMAP] >> 16) & 1
        self.kp = regs[LOOP] & 0xF
        self.ki = (regs[LOOP] >> 8) & 0xF
        self.thresh = regs[THRESH] & 0xFFFFFF

    def symbol_fields(self):
        return (self.p, self.prb_first, self.prb_step, self.prb_pair)

    def loop_fields(self):
        return (self.kp, self.ki, self.thresh)


class ChainSymbol:
    def __init__(self, chain, tone0):
        self.chain = chain
        self.tone0 = tone0
        self.times = []
        self.tones = []
        self.cut = None
        self.p = None
        self.prb = None
        self.group = None
        self.late = False
        self.dropped = False
        self.unreleased = False
        self.forgotten = None
        self.reacq = False
        self.channel = None
        self.disabled = None

    def last_pt(self):
        if len(self.times) >= self.p:
            return self.times[self.p - 1]
        return None


class Group:
    def __init__(self, first):
        self.first = first
        self.members = []
        self.late = []
        self.index = None
        self.seg = 0


class Interval:
    def __init__(self, lo, hi, kind, **fields):
        self.lo = lo
        self.hi = hi
        self.kind = kind
        self.__dict__.update(fields)


def overlaps(lo_a, hi_a, lo_b, hi_b):
    return lo_a <= hi_b and lo_b <= hi_a


class Model:
    def __init__(self, stim):
        self.stim = stim
        self.ratio = stim.ratio
        self.copy_bound = int(math.ceil(COPY_HCLK * self.ratio)) + 6

    # entry point

    def run(self):
        self.rst_falls = [fall for fall, rise in self.stim.rst_low]
        self.build_register_timeline()
        self.build_enable_timeline()
        self.frame_chains()
        self.assign_symbols()
        self.resolve_channels()
        self.process_groups()
        self.resolve_requests()
        self.resolve_reads()
        return self

    def segment_of(self, time):
        return sum(1 for fall in self.rst_falls if fall <= time)

    def reset_between(self, lo, hi):
        return any(lo <= fall <= hi for fall in self.rst_falls)

    # register writes, copies and landings

    def build_register_timeline(self):
        regs = dict(RESET_REGS)
        versions = []
        self.status_ops = []
        self.hresets = []
        self.writes = []
        reserved = set()
        first_copy = None
        for seq, cmd in enumerate(self.stim.ahb):
            cmd['seq'] = seq
            op = cmd['op']
            if op == 'WRTRAIN':
                lo, hi = cmd['t']
                if cmd['addr'] & 0xFFC == STATUS:
                    self.status_ops.append(Interval(lo, hi, 'clear', bits=cmd['data'] & 0x3FF, seq=seq))
            if op == 'WR':
                addr = cmd['addr'] & 0xFFC
                lo, hi = cmd['t']
                if addr in CONFIG_ADDRS:
                    regs[addr] = cmd['data'] & CONFIG_MASK[addr]
                    # reserved bits read back undefined once written with ones
                    if cmd['data'] & ~CONFIG_MASK[addr] & 0xFFFFFFFF:
                        reserved.add(addr)
                    else:
                        reserved.discard(addr)
                    self.writes.append((lo, hi))
                    rel = cmd.get('hrst_rel')
                    if first_copy is not None and rel is not None and rel <= FIRST_COPY_MIN - 2:
                        # Part of the first copy after hresetn. We keep one cycle of margin
                        # for either reading of the cycle in which hresetn rises.
                        first_copy.regs = dict(regs)
                    elif first_copy is not None and (rel is not None and rel <= FIRST_COPY_MAX
                                                     or rel is None and lo <= first_copy.hi + 4):
                        raise Ambiguous('write at %d-%d may or may not join the first copy after '
                                        'hresetn' % (lo, hi))
                    else:
                        versions.append(Interval(lo, hi, 'write', regs=dict(regs), addr=addr))
                elif addr == STATUS:
                    self.status_ops.append(Interval(lo, hi, 'clear', bits=cmd['data'] & 0x3FF, seq=seq))
            elif op == 'HRST':
                lo, hi = cmd['t']
                regs = dict(RESET_REGS)
                reserved = set()
                copy_hi = hi + int(FIRST_COPY_MAX * self.ratio) + 2
                # with rst_n low as well, the copy after rst_n carries the writes
                both = any(fall <= copy_hi and rise + RESET_COPY_EXTRA >= lo
                           for fall, rise in self.stim.rst_low)
                version = Interval(lo, hi if both else copy_hi, 'hreset', regs=dict(regs),
                                   addr=None)
                first_copy = None if both else version
                versions.append(version)
                self.hresets.append((lo, hi))
                self.status_ops.append(Interval(lo, hi, 'hreset', bits=0x3FF, seq=seq))
            cmd['regs_after'] = dict(regs)
            cmd['reserved_after'] = set(reserved)
        self.versions = versions

        # post-reset copies carry the registers as of the release; a write
        # made while rst_n is low cannot land before the release
        falls = sorted(self.stim.rst_low)
        for fall, rise in falls:
            current = dict(RESET_REGS)
            for version in versions:
                if version.kind != 'rstcopy' and version.lo <= rise:
                    current = version.regs
            for version in versions:
                if fall <= version.lo < rise:
                    version.lo = rise
            versions.append(Interval(rise, rise + RESET_COPY_EXTRA, 'rstcopy',
                                     regs=dict(current), addr=None))
        versions.sort(key=lambda v: (v.lo, 0 if v.kind == 'rstcopy' else 1))

        # bursts of landings; intermediate copies land anywhere inside one,
        # and a reset ends a burst
        def next_fall(time):
            return min([fall for fall, rise in falls if fall > time], default=10 ** 9)

        bursts = []
        for version in versions:
            lo, hi = version.lo, version.hi + self.copy_bound
            if bursts and lo <= bursts[-1].hi and next_fall(bursts[-1].lo) > lo:
                bursts[-1].hi = max(bursts[-1].hi, hi)
                bursts[-1].versions.append(version)
                if version.kind == 'rstcopy':
                    bursts[-1].kind = 'rstcopy'
            else:
                bursts.append(Interval(lo, hi, 'rstcopy' if version.kind == 'rstcopy' else 'copy',
                                       versions=[version]))
        previous_enable = 0
        for burst in bursts:
            burst.hi = min(burst.hi, next_fall(burst.lo) - 1)
            burst.regs = burst.versions[-1].regs
            final_enable = burst.regs[CTRL] & 0xF
            # a disable that may or may not land on its own decides ACQ and adoption
            if burst.kind == 'copy' and previous_enable and final_enable and \
                    any(v.regs[CTRL] & 0xF == 0 for v in burst.versions):
                raise Ambiguous('chains may or may not be disabled inside the copy burst at %d'
                                % burst.lo)
            previous_enable = final_enable
            ctrl_seen = False
            for version in burst.versions:
                if version.addr == CTRL:
                    ctrl_seen = True
                elif ctrl_seen and version.addr is not None:
                    raise Ambiguous('CTRL written before another field inside one copy burst at %d'
                                    % burst.lo)
        self.bursts = bursts

    # enable per chain: a list of (lo, hi, before, after) transitions

    def build_enable_timeline(self):
        events = []
        for burst in self.bursts:
            events.append(Interval(burst.lo, burst.hi, burst.kind, config=Config(burst.regs)))
        for fall, rise in self.stim.rst_low:
            events.append(Interval(fall, fall, 'rst', rise=rise))
        events.sort(key=lambda e: (e.lo, 0 if e.kind == 'rst' else 1))
        self.clk_events = events

        mask = 0
        self.enable_changes = [[] for _ in range(4)]
        self.mask_changes = []
        for event in events:
            new = 0 if event.kind == 'rst' else event.config.enable
            if event.kind == 'rst':
                self.mask_changes.append((event.lo, event.hi, mask, 0, 'rst'))
            elif new != mask:
                self.mask_changes.append((event.lo, event.hi, mask, new, event.kind))
            for chain in range(4):
                before = (mask >> chain) & 1
                after = (new >> chain) & 1
                if before != after or event.kind == 'rst':
                    self.enable_changes[chain].append((event.lo, event.hi, before, after, event.kind))
            mask = new

    def enable_at(self, chain, lo, hi):
        """Returns 0, 1 or None (changing) over [lo, hi]."""
        value = 0
        for c_lo, c_hi, before, after, kind in self.enable_changes[chain]:
            if c_hi < lo:
                value = after
            elif c_lo <= hi:
                if before != after:
                    return None
                value = after
        return value

    # framing

    def frame_chains(self):
        stim = self.stim
        n = stim.ncycles
        reset = bytearray(n)
        for fall, rise in stim.rst_low:
            for t in range(fall, min(rise, n)):
                reset[t] = 1
        self.symbols = [[] for _ in range(4)]
        for chain in range(4):
            valid = stim.valid[chain]
            data = stim.data[chain]
            state = self.enable_states(chain, n)

            mode = 'off'
            count = 0
            current = None
            last_tone = -10 ** 9
            cut_until = -1
            for t in range(n):
                if reset[t] or state[t] == 0:
                    if current is not None and reset[t]:
                        current.cut = t
                        current = None
                        count = 0
                    elif current is not None:
                        raise Ambiguous('chain %d disabled inside a symbol at %d' % (chain, t))
                    mode = 'off'
                    continue
                if state[t] == 1:
                    if valid[t] != valid[t - 1] or (t + 1 < n and valid[t + 1] != valid[t]):
                        raise Ambiguous('chain %d rx_valid changes while its enable lands at %d'
                                        % (chain, t))
                    mode = 'wait'
                    continue
                if state[t] == 2:
                    if current is not None:
                        cut_until = self.disable_cut(chain, current, t, state)
                        current = None
                        count = 0
                    elif t > cut_until and (last_tone > t - DISABLE_IDLE or valid[t]):
                        raise Ambiguous('chain %d not idle while its disable lands at %d'
                                        % (chain, t))
                    mode = 'off'
                    continue
                if mode == 'off':
                    mode = 'wait'
                if mode == 'wait':
                    if not valid[t]:
                        mode = 'on'
                        count = 0
                    continue
                if valid[t]:
                    if count == 0:
                        current = ChainSymbol(chain, t)
                        self.symbols[chain].append(current)
                    current.times.append(t)
                    current.tones.append(data[t])
                    last_tone = t
                    count += 1
                    if count == TONES:
                        count = 0
                        current = None

    def disable_cut(self, chain, x, lo, state):
        """A disable landing inside a symbol's data tones; returns the end of the landing.

        The tones that the chain may or may not have passed on by the time the
        disable reaches it must be zero, so that their partials are 0 either way.
        """
        hi = lo
        while hi + 1 < len(state) and state[hi + 1] == 2:
            hi += 1
        valid = self.stim.valid[chain]
        data = self.stim.data[chain]
        for t in range(max(0, lo - DISABLE_ZONE), min(len(valid), hi + PORT_TO_CHAIN * 2)):
            if valid[t] and data[t]:
                raise Ambiguous('chain %d disabled at %d-%d with a non-zero tone at %d'
                                % (chain, lo, hi, t))
        x.cut = lo
        x.disabled = (lo, hi)
        return hi

    def enable_states(self, chain, n):
        """Per cycle: 0 disabled, 1 enable landing, 2 disable landing, 3 enabled."""
        state = bytearray(n)
        level = 0
        cursor = 0
        for lo, hi, before, after, kind in self.enable_changes[chain]:
            lo = min(lo, n)
            if level:
                state[cursor:lo] = b'\x03' * (lo - cursor)
            if kind == 'rst' or before == after:
                level = after
                cursor = lo
                continue
            top = min(hi + 1, n)
            state[lo:top] = (b'\x01' if after else b'\x02') * (top - lo)
            level = after
            cursor = top
        if level:
            state[cursor:n] = b'\x03' * (n - cursor)
        return state

    # configuration per symbol, grouping, releases

    def assign_symbols(self):
        everything = sorted((x for chain in self.symbols for x in chain),
                            key=lambda x: (x.tone0, x.chain))
        events = list(self.clk_events)
        groups = []
        adopted = Config(RESET_REGS)
        pending = None
        event_index = 0
        windows = []   # group windows waiting to adopt
        self.adoptions = []   # (lo, hi, old, new) for loop-field checks

        def apply_until(time):
            nonlocal adopted, pending, event_index
            while True:
                next_event = events[event_index] if event_index < len(events) else None
                next_window = windows[0] if windows else None
                candidates = []
                if next_event is not None and next_event.lo < time:
                    candidates.append((next_event.lo, 0, next_event))
                # members of a group report before its ph_valid, so a window
                # adopts only for symbols that start after the group's own
                if next_window is not None and next_window[0] < time \
                        and next_window[2].first + WINDOW < time:
                    candidates.append((next_window[0], 1, next_window))
                if not candidates:
                    return
                candidates.sort(key=lambda c: (c[0], c[1]))
                _, kind, item = candidates[0]
                if kind == 0:
                    event_index += 1
                    if item.kind == 'rst':
                        pending = None
                        adopted = Config(RESET_REGS)
                        windows.clear()
                        continue
                    before_mask = self.mask_before(item.lo)
                    config = item.config
                    if before_mask == 0 or config.enable == 0:
                        self.adoptions.append((item.lo, item.hi, adopted, config))
                        adopted = config
                        pending = None
                    else:
                        pending = config
                        self.pending_since = item
                else:
                    windows.pop(0)
                    lo, hi, group = item
                    if pending is not None:
                        if overlaps(self.pending_since.lo, self.pending_since.hi, lo, hi) \
                                and pending.regs != adopted.regs:
                            raise Ambiguous('copy landing %d-%d overlaps ph_valid %d-%d'
                                            % (self.pending_since.lo, self.pending_since.hi, lo, hi))
                        self.adoptions.append((lo, hi, adopted, pending))
                        adopted = pending
                        pending = None

        def check_tone0(x):
            for lo, hi, old, new in self.adoptions[-8:]:
                if lo <= x.tone0 <= hi + PORT_TO_CHAIN \
                        and old.symbol_fields() != new.symbol_fields():
                    raise Ambiguous('chain %d tone 0 at %d inside an adoption at %d-%d'
                                    % (x.chain, x.tone0, lo, hi))

        for x in everything:
            apply_until(x.tone0)
            check_tone0(x)
            x.p, x.prb = adopted.p, (adopted.prb_first, adopted.prb_step, adopted.prb_pair)
            last = x.last_pt()
            if last is None:
                continue
            if x.cut is not None and x.cut <= last + PORT_TO_CHAIN:
                continue
            placed = False
            for group in reversed(groups[-4:]):
                if self.segment_of(group.first) != self.segment_of(last):
                    continue
                skew = last - group.first
                if 0 <= skew <= WINDOW:
                    group.members.append(x)
                    x.group = group
                    placed = True
                    break
                edge = WINDOW + discard_span(group.members[0].p)
                if WINDOW < skew < LATE_MIN or edge - DISCARD_MARGIN < skew <= edge + DISCARD_MARGIN:
                    raise Ambiguous('chain %d symbol at %d has skew %d' % (x.chain, x.tone0, skew))
                if LATE_MIN <= skew <= edge - DISCARD_MARGIN:
                    group.late.append(x)
                    x.group = group
                    x.late = True
                    placed = True
                    break
            if not placed:
                group = Group(last)
                group.members.append(x)
                x.group = group
                groups.append(group)
                windows.append((last + 1, last + PH_MAX, group))
        apply_until(10 ** 9)

        for index, group in enumerate(groups):
            group.index = index
            group.seg = self.segment_of(group.first)
            group.p = group.members[0].p
            for fall in self.rst_falls:
                if group.first - 10 <= fall <= group.first + RESET_CLEAR:
                    raise Ambiguous('rst_n at %d inside the window of the symbol at %d'
                                    % (fall, group.first))
            for x in group.members:
                if x.p != group.p or x.prb != group.members[0].prb:
                    raise Ambiguous('chains of one symbol disagree on P at %d' % group.first)
                # a disable in the data tones must find the pass over
                if x.disabled is not None and x.disabled[0] - DISABLE_ZONE <= \
                        group.first + PH_MAX + 4 * x.p + PASS_EXTRA:
                    raise Ambiguous('chain %d disabled at %d before the pass of its symbol ended'
                                    % (x.chain, x.disabled[0]))
            for x in group.late:
                if x.disabled is not None:
                    raise Ambiguous('late chain %d disabled inside its symbol' % x.chain)
                if x.tone0 + PORT_TO_CHAIN <= group.first + 1:
                    first_data = x.times[x.p] if len(x.times) > x.p else 10 ** 9
                    if first_data > group.first + PH_MAX:
                        x.dropped = True
                    elif first_data + PORT_TO_CHAIN <= group.first + 1:
                        x.dropped = False
                    else:
                        raise Ambiguous('late chain %d may or may not hold its first data tone'
                                        % x.chain)
                elif x.tone0 >= group.first + PH_MAX + 2:
                    x.unreleased = True
                else:
                    raise Ambiguous('late chain %d may or may not have a PT-RS tone at the release'
                                    % x.chain)
        self.groups = groups
        self.forget_unreleased()

        # busy periods per chain: tone 0 to the end of the covariance pass
        self.busy = [[] for _ in range(4)]
        for chain in range(4):
            for x in self.symbols[chain]:
                if x.unreleased:
                    end = end_lo = x.forgotten if x.forgotten is not None else self.stim.ncycles
                elif x.group is not None:
                    end = x.group.first + PH_MAX + 4 * x.p + PASS_EXTRA
                    end_lo = x.group.first + 1 + 2 * x.p
                elif x.cut is not None:
                    end = end_lo = x.cut
                else:
                    end = end_lo = x.times[-1] + PH_MAX
                if x.cut is not None:
                    end = min(end, x.cut)
                    end_lo = min(end_lo, x.cut)
                self.busy[chain].append((x.tone0, end_lo, end, x))

    def forget_unreleased(self):
        """A symbol still unreleased at its chain's next tone 0 is forgotten there."""
        self.forgotten = []
        for group in self.groups:
            for x in group.late:
                if not x.unreleased:
                    continue
                chain = self.symbols[x.chain]
                later = chain[chain.index(x) + 1:]
                tone0 = later[0].tone0 if later else None
                releases = [g.first for g in self.groups if g.first > group.first]
                release = min(releases, default=None)
                if tone0 is None:
                    if release is not None:
                        raise Ambiguous('chain %d symbol at %d is still unreleased at the window of %d'
                                        % (x.chain, x.tone0, release))
                    continue
                if release is not None and release + 1 <= tone0 + PORT_TO_CHAIN:
                    raise Ambiguous('chain %d symbol at %d may be released by the window of %d'
                                    % (x.chain, x.tone0, release))
                if self.reset_between(x.tone0, tone0) or \
                        self.enable_at(x.chain, x.tone0, tone0) != 1:
                    raise Ambiguous('chain %d symbol at %d unreleased across a reset or disable'
                                    % (x.chain, x.tone0))
                x.forgotten = tone0
                self.forgotten.append(x)

    def mask_before(self, time):
        mask = 0
        for lo, hi, before, after, kind in self.mask_changes:
            if lo < time:
                mask = after
        return mask

    # load port

    def resolve_channels(self):
        stim = self.stim
        self.ready_low = []
        channel_entries = [[] for _ in range(4)]
        weight_loads = [{} for _ in range(4)]
        for load in stim.loads:
            target = (load['addr'] >> 8) & 7
            chain = load['chain']
            lo, hi = load['offer'], load['deadline']
            if target == 0 or target == 5:
                channel_entries[chain].append(dict(lo=lo, hi=hi, commit=(target == 5),
                                                   word=load['addr'] & 0x7F, data=load['data']))
            elif 1 <= target <= 4:
                key = (target - 1, load['addr'] & 0xFF)
                weight_loads[chain].setdefault(key, []).append((lo, hi, load['data']))
        self.weight_loads = weight_loads

        for chain in range(4):
            busy = self.busy[chain]
            previous_hi = -10 ** 9
            for entry in channel_entries[chain]:
                w_lo = entry['lo']
                for start, end_lo, end_hi, x in busy:
                    if start <= w_lo <= end_hi:
                        w_lo = max(w_lo, end_lo)
                w_hi = max(entry['hi'] + LOAD_LAT, previous_hi + LOAD_SPACING)
                moved = True
                while moved:
                    moved = False
                    for start, end_lo, end_hi, x in busy:
                        if start <= w_hi <= end_hi:
                            w_hi = end_hi + LOAD_LAT
                            moved = True
                entry['w_lo'], entry['w_hi'] = w_lo, w_hi
                previous_hi = w_hi
                entry['lost'] = False
                entry['maybe'] = False
                for fall in self.rst_falls:
                    if entry['hi'] < fall <= w_hi:
                        if w_lo >= fall:
                            entry['lost'] = True
                        else:
                            raise Ambiguous('channel load to chain %d in flight at rst_n %d'
                                            % (chain, fall))
                    elif fall <= entry['lo'] < fall + READY_FALL_MAX:
                        # taken while wl_ready still falls and lost, or taken after the reset
                        if entry['commit']:
                            raise Ambiguous('commit to chain %d offered as rst_n %d falls'
                                            % (chain, fall))
                        entry['maybe'] = True
                    elif entry['lo'] <= fall <= entry['hi']:
                        raise Ambiguous('channel load to chain %d offered across rst_n %d'
                                        % (chain, fall))

            # nine words accepted before the first of them can leave: the ninth
            # waits in the port register and wl_ready must stay low
            entries = channel_entries[chain]
            for j in range(8, len(entries)):
                first, ninth = entries[j - 8], entries[j]
                lo, hi = ninth['hi'] + 1, first['w_lo'] - 1
                if any(entry['maybe'] for entry in entries[j - 8:j + 1]):
                    continue
                if hi > lo and not any(first['lo'] <= fall <= hi for fall in self.rst_falls):
                    self.ready_low.append((lo, hi))

            ram = [None] * 128
            # a word that may be lost is unknown from its offer until a later load rewrites it
            timeline = [(entry['lo'] if entry['maybe'] else entry['w_hi'], 1, entry)
                        for entry in channel_entries[chain] if not entry['lost']]
            timeline += [(fall, 0, None) for fall in self.rst_falls]
            timeline.sort(key=lambda item: (item[0], item[1]))
            index = 0
            commit_pending = False
            for x in self.symbols[chain]:
                while index < len(timeline) and timeline[index][0] < x.tone0:
                    _, kind, entry = timeline[index]
                    index += 1
                    if kind == 0:
                        commit_pending = False
                    elif entry['commit']:
                        commit_pending = True
                    elif entry['maybe']:
                        ram[entry['word']] = None
                    else:
                        ram[entry['word']] = entry['data']
                for entry in channel_entries[chain]:
                    if entry['lost'] or entry['maybe']:
                        continue
                    if entry['w_lo'] < x.tone0 <= entry['w_hi']:
                        raise Ambiguous('channel load to chain %d may land at tone 0 %d'
                                        % (chain, x.tone0))
                x.channel = list(ram[:x.p])
                if x.group is not None and commit_pending:
                    x.reacq = True
                    commit_pending = False

    def weight_at(self, chain, bank, word, time):
        """Weight word value read for a pair whose first tone enters at time."""
        value = None
        unsure = object()
        for lo, hi, data in self.weight_loads[chain].get((bank, word), []):
            # in flight at a reset, or offered while wl_ready may still be high after it
            in_flight = any(lo - READY_FALL_MAX < fall <= hi + WEIGHT_SETUP + 6 and fall < time
                            for fall in self.rst_falls)
            if hi <= time - WEIGHT_SETUP:
                value = unsure if in_flight and data != value else data
            elif lo > time + WEIGHT_READ_MAX:
                break
            elif data != value:
                raise Ambiguous('weight load to chain %d bank %d word %d at %d-%d near its read at %d'
                                % (chain, bank, word, lo, hi, time))
        if value is None:
            raise Ambiguous('chain %d bank %d word %d read at %d before any load'
                            % (chain, bank, word, time))
        if value is unsure:
            raise Ambiguous('weight load to chain %d bank %d word %d in flight at rst_n'
                            % (chain, bank, word))
        return value

    # phase loop, outputs, status events, covariance passes

    def process_groups(self):
        self.cmb = []
        self.events = []
        self.passes = [[] for _ in range(4)]
        self.trace = []
        state = LoopState()
        acq = True
        marks = []
        for fall in self.rst_falls:
            marks.append((fall, 'rst'))
        for lo, hi, before, after, kind in self.mask_changes:
            if before == 0 and after != 0:
                marks.append((lo, 'acq', hi))
        # the first copy after hresetn sets ACQ when it lands
        for burst in self.bursts:
            if any(version.kind == 'hreset' for version in burst.versions):
                marks.append((burst.lo, 'acq', burst.hi))
        marks.sort(key=lambda m: m[0])
        mark_index = 0
        adopted_loop = Config(RESET_REGS).loop_fields()
        adoption_index = 0

        for group in self.groups:
            while mark_index < len(marks) and marks[mark_index][0] < group.first:
                mark = marks[mark_index]
                mark_index += 1
                if mark[1] == 'rst':
                    state = LoopState()
                    acq = True
                else:
                    if mark[2] >= group.first - 5:
                        raise Ambiguous('enable landing %d-%d near the symbol at %d'
                                        % (mark[0], mark[2], group.first))
                    acq = True
            while adoption_index < len(self.adoptions) and \
                    self.adoptions[adoption_index][0] <= group.first:
                lo, hi, old, new = self.adoptions[adoption_index]
                if hi >= group.first - 5 and old.loop_fields() != new.loop_fields():
                    raise Ambiguous('LOOP or THRESH adopted at %d-%d during the symbol at %d'
                                    % (lo, hi, group.first))
                adopted_loop = new.loop_fields()
                adoption_index += 1
            kp, ki, thresh = adopted_loop

            # window
            enabled = []
            for chain in range(4):
                enabled.append(self.enable_at(chain, group.first - 5, group.first + PH_MAX))
            reported = {x.chain for x in group.members}
            sums = {'A': [0, 0], 'B': [0, 0]}
            included = {'A': 0, 'B': 0}
            reacq = {'A': False, 'B': False}
            for x in group.members:
                c_re, c_im = correlate(x.tones[:x.p], self.channel_words(x))
                panel = 'A' if x.chain < 2 else 'B'
                sums[panel][0] += c_re
                sums[panel][1] += c_im
                included[panel] += 1
                if x.reacq:
                    reacq[panel] = True
            usable = {}
            measured = {}
            for panel in 'AB':
                s_re, s_im = wrap(sums[panel][0], 25), wrap(sums[panel][1], 25)
                usable[panel] = included[panel] > 0 and max(abs(s_re), abs(s_im)) >= thresh
                measured[panel] = vectoring(s_re, s_im) if usable[panel] else 0
            before = (state.pred_a, state.pred_b)
            phase_a, phase_b, trace = loop_step(state, usable['A'], usable['B'], measured['A'],
                                                measured['B'], acq, reacq['A'], reacq['B'], kp, ki)
            trace.update(first=group.first, p=group.p, pred_a=before[0], pred_b=before[1], usable=dict(usable), m=dict(measured),
                         acq=acq, reacq=dict(reacq), phase_a=phase_a, phase_b=phase_b,
                         members=sorted(reported))
            self.trace.append(trace)
            acq = False
            rot = {'A': rotation(phase_a), 'B': rotation(phase_b)}

            # status events of this symbol
            span = (group.first, group.first + PH_MAX + EVENT_SPAN)
            for panel, bit in (('A', 8), ('B', 9)):
                if not usable[panel]:
                    self.events.append(Interval(span[0], span[1], 'event', bit=bit, certain=True))
            for chain in range(4):
                if chain in reported:
                    continue
                if enabled[chain] == 1 or enabled[chain] is None:
                    self.events.append(Interval(span[0], span[1], 'event', bit=4 + chain,
                                                certain=enabled[chain] == 1, counter=('late', chain)))
            for x in group.late:
                if x.dropped:
                    self.events.append(Interval(span[0], span[1], 'event', bit=x.chain,
                                                certain=True, counter=('drop', x.chain)))
                elif x.forgotten is not None:
                    self.events.append(Interval(x.forgotten, x.forgotten + EVENT_SPAN, 'event',
                                                bit=x.chain, certain=True, counter=('drop', x.chain)))

            # outputs
            contributors = [x for x in group.members + group.late if not x.dropped and not x.unreleased]
            if not contributors:
                raise Ambiguous('symbol at %d has no contributing chain' % group.first)
            data_count = TONES - group.p
            last_data = max(x.times[-1] if x.times else group.first for x in contributors)
            must = not self.reset_between(group.first - 10, last_data + WEIGHT_READ_MAX)
            outputs = [[0, 0, 0, 0] for _ in range(data_count)]
            for x in contributors:
                cos, sin = rot['A' if x.chain < 2 else 'B']
                times = x.times[x.p:]
                if x.cut is not None:
                    times = [t for t in times if t < x.cut]
                limit = min(data_count, len(times))
                if limit < data_count and must and x.disabled is None:
                    raise Ambiguous('chain %d symbol at %d has too few data tones'
                                    % (x.chain, x.tone0))
                weight = None
                for d in range(limit):
                    m = d >> 1
                    if d % 2 == 0:
                        weight = self.weight_at(x.chain, m & 3, m >> 2, times[d])
                    y_re, y_im = derotate(x.tones[x.p + d], cos, sin)
                    parts = partials(y_re, y_im, weight)
                    row = outputs[d]
                    for i in range(4):
                        row[i] += parts[i]
            for d, row in enumerate(outputs):
                self.cmb.append(dict(seg=group.seg, must=must,
                                     deadline=(group.first + CMB_MAX) if d == 0 else 0,
                                     values=[wrap(v, 20) for v in row], group=group.index))

            # covariance passes
            release = (group.first + 1, group.first + PH_MAX)
            for x in group.members + group.late:
                if x.unreleased:
                    continue
                cos, sin = rot['A' if x.chain < 2 else 'B']
                end = group.first + PH_MAX + 4 * x.p + PASS_EXTRA
                end_lo = group.first + 1 + 2 * x.p
                if x.dropped:
                    rows = None
                else:
                    rows = []
                    channel = self.channel_words(x)
                    for k in range(x.p):
                        rows.append((prb_of(k, *x.prb), x.tones[k], channel[k], cos, sin))
                prbs = {prb_of(k, *x.prb) for k in range(x.p)}
                self.passes[x.chain].append(dict(release=release, end=end, end_lo=end_lo,
                                                 rows=rows, prbs=prbs, group=group.index))

    def channel_words(self, x):
        if any(word is None for word in x.channel):
            raise Ambiguous('chain %d symbol at %d uses a channel word never loaded'
                            % (x.chain, x.tone0))
        return x.channel

    # readback

    def resolve_requests(self):
        rows = [[ZERO_ROW] * 256 for _ in range(4)]
        pass_index = [0] * 4
        resets = sorted(self.stim.rst_low)
        reset_index = 0
        for request in self.stim.reqs:
            chain = request['chain']
            lo, hi = request['offer'], request['deadline']
            maybe = False

            # a reset before acceptance sweeps every row
            while reset_index < len(resets) and resets[reset_index][0] <= hi:
                fall, rise = resets[reset_index]
                if lo < fall:
                    break
                # taken while cr_req_ready still falls and lost, or served after the sweep
                maybe = lo < fall + READY_FALL_MAX
                reset_index += 1
                for c in range(4):
                    while pass_index[c] < len(self.passes[c]) and \
                            self.passes[c][pass_index[c]]['release'][0] < fall:
                        pass_index[c] += 1
                    rows[c] = [ZERO_ROW] * 256
                if hi < rise + SWEEP:
                    raise Ambiguous('request at %d-%d cannot be accepted before the sweep ends'
                                    % (lo, hi))
                lo = max(lo, rise + SWEEP)

            # passes that finish before the request is served
            passes = self.passes[chain]
            served_hi = hi
            waits_until = None
            while pass_index[chain] < len(passes):
                p = passes[pass_index[chain]]
                if hi + REQ_TRANSIT < p['release'][0]:
                    break
                if lo > p['release'][1]:
                    self.apply_pass(rows[chain], p)
                    pass_index[chain] += 1
                    if hi <= p['end']:
                        served_hi = max(served_hi, p['end'])
                        waits_until = p['end_lo']
                    continue
                raise Ambiguous('request to chain %d at %d-%d near the release at %d-%d'
                                % (chain, lo, hi, p['release'][0], p['release'][1]))

            # a reset while outstanding loses the request
            request['lost'] = False
            for fall, rise in resets:
                if lo <= fall <= served_hi + RSP_DONE:
                    if hi < fall and waits_until is not None and \
                            waits_until > fall + READY_FALL_MAX:
                        request['lost'] = True
                    else:
                        raise Ambiguous('request at %d-%d may complete across rst_n %d'
                                        % (lo, hi, fall))
            row = rows[chain][request['prb']]
            if maybe and row != ZERO_ROW:
                raise Ambiguous('request at %d-%d may be lost with rst_n, and its row is not zero'
                                % (lo, hi))
            if request['lost'] or row is None:
                request['exp'] = (0, 0, 0, 0)
            else:
                packed = pack_row(row)
                mask = (1 << 64) - 1
                request['exp'] = (packed & mask, mask, packed >> 64, mask)
            if not request['lost']:
                rows[chain][request['prb']] = ZERO_ROW

    def apply_pass(self, rows, p):
        if p['rows'] is None:
            for prb in p['prbs']:
                rows[prb] = None
            return
        for prb, tone, channel_word, cos, sin in p['rows']:
            if rows[prb] is not None:
                rows[prb] = covariance_update(rows[prb], tone, channel_word, cos, sin)

    # register reads

    def resolve_reads(self):
        for cmd in self.stim.ahb:
            if cmd['op'] not in ('RD', 'RDCNT'):
                continue
            addr = cmd['addr'] & 0xFFC
            lo, hi = cmd['t']
            regs = cmd['regs_after']
            if addr in CONFIG_ADDRS:
                full = addr not in cmd['reserved_after']
                cmd['exp'], cmd['mask'] = regs[addr], 0xFFFFFFFF if full else CONFIG_MASK[addr]
            elif addr == ID:
                cmd['exp'], cmd['mask'] = ID_VALUE, 0xFFFFFFFF
            elif addr == STATUS:
                cmd['exp'], cmd['mask'] = self.status_at(lo, hi, cmd['seq'])
            elif addr in (DROPCNT, LATECNT):
                kind = 'drop' if addr == DROPCNT else 'late'
                cmd['op'] = 'RDCNT'
                cmd['lo'], cmd['hi'] = self.counter_at(kind, lo, hi)
            elif addr == CFGSTAT:
                cmd['exp'], cmd['mask'] = self.cfgstat_at(lo, hi, cmd)
            else:
                cmd['exp'], cmd['mask'] = 0, 0xFFFFFFFF

    def status_at(self, lo, hi, seq):
        """Bus operations are ordered by the script; events by their time windows."""
        value = 0
        mask = 0xFFFFFFFF
        for bit in range(10):
            ops = []
            for event in self.events:
                if event.bit == bit:
                    ops.append((event.lo, event.hi + EVENT_SETTLE, 1, event.certain, None))
            for op in self.status_ops:
                if op.bits >> bit & 1 and op.seq < seq:
                    ops.append((op.lo, op.hi, 0, True, op.seq))
            ops.sort(key=lambda o: o[0])
            possible = {0}
            last_hi = {0: -10 ** 9, 1: -10 ** 9}
            for op_lo, op_hi, result, certain, op_seq in ops:
                if op_seq is None and op_lo > hi:
                    continue
                straddles = op_seq is None and op_hi >= lo
                racing = last_hi[1 - result] >= op_lo
                if not certain or straddles:
                    possible = possible | {result}
                elif racing:
                    possible = {0, 1}
                else:
                    possible = {result}
                last_hi[result] = max(last_hi[result], op_hi)
            if len(possible) == 1:
                value |= possible.pop() << bit
            else:
                mask &= ~(1 << bit)
        return value, mask

    def counter_at(self, kind, lo, hi):
        low = [0] * 4
        high = [0] * 4
        for event in self.events:
            counter = getattr(event, 'counter', None)
            if counter is None or counter[0] != kind:
                continue
            chain = counter[1]
            if any(event.hi >= h_lo and event.lo <= h_hi for h_lo, h_hi in self.hresets):
                raise Ambiguous('status event near hresetn')
            reset_before = [h_hi for h_lo, h_hi in self.hresets if h_hi < lo and h_hi >= event.lo]
            if reset_before:
                continue
            if event.lo > hi:
                continue
            settled = event.hi + EVENT_SETTLE < lo
            if event.certain and settled:
                low[chain] += 1
            high[chain] += 1
        pack_low = sum((min(v, 255)) << (8 * c) for c, v in enumerate(low))
        pack_high = sum((min(v, 255)) << (8 * c) for c, v in enumerate(high))
        return pack_low, pack_high

    def cfgstat_at(self, lo, hi, cmd):
        if cmd.get('after_write'):
            return 0x1, 0x3 | 0xFFFFFFFC
        for fall, rise in self.stim.rst_low:
            if fall + 20 <= lo and hi < rise:
                return 0x1, 0xFFFFFFFF
            if fall <= hi and lo <= rise + self.copy_bound + RESET_COPY_EXTRA + 10:
                return 0, 0xFFFFFFFC
        for w_lo, w_hi in self.writes + self.hresets:
            if w_lo <= hi and lo <= w_hi + self.copy_bound + 10:
                return 0, 0xFFFFFFFC
        return 0x2, 0xFFFFFFFF
