"""Transaction-level reference model of src_top as seen at its ports."""

import os
import re

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "src_pkg.sv")


class ModelError(Exception):
    """A scenario asked for something whose outcome the interface leaves open."""


def package_passes(path=PACKAGE):
    """PASSES as the package src_pkg sets it."""
    with open(path) as handle:
        found = re.search(r"localparam\s+int\s+PASSES\s*=\s*(\d+)\s*;", handle.read())
    if found is None:
        raise ModelError("no PASSES in %s" % path)
    passes = int(found.group(1))
    if not 3 <= passes <= 5:
        raise ModelError("PASSES = %d is outside 3 to 5" % passes)
    return passes


PASSES = package_passes()
ALL_PASSES = (1 << PASSES) - 1
ID_VALUE = (0x5352 << 16) | (0x01 << 8) | PASSES

TRACKS = 32
BEATS = 256
POSITIONS = 2 * BEATS
UNITY = 8

# register addresses
ID = 0x000
CONTROL = 0x001
COMMAND = 0x002
PASS_MASK = 0x003
STATUS = 0x004
ERROR = 0x005
FB_DROP_COUNT = 0x006
SHORT_TRACKS = 0x007
SKEW_LIMIT = 0x008
IDLE_LIMIT = 0x009
THRESHOLD = 0x00A
WEIGHT_TABLE0 = 0x00B
WEIGHT_TABLE1 = 0x00C
REPLAY_COUNT = 0x00D
WEIGHT_BASE = 0x100
COUNT_BASE = 0x200

# COMMAND bits
CAPTURE = 1 << 0
REPLAY = 1 << 1
CLOSE = 1 << 2

# ERROR bits
CAPTURE_REFUSED = 1 << 0
REPLAY_REFUSED = 1 << 1
COMMAND_INVALID = 1 << 2
FB_DROPPED = 1 << 3

# STATUS fields
ST_CAPTURING = 1 << 8
ST_REPLAYING = 1 << 12
ST_FB_WAIT = 1 << 13
ST_WEIGHTS_BUSY = 1 << 14
ST_REPLAY_PENDING = 1 << 15

RESET_VALUES = {
    CONTROL: 0,
    PASS_MASK: ALL_PASSES,
    SKEW_LIMIT: 64,
    IDLE_LIMIT: 1024,
    THRESHOLD: 0x0806,
    WEIGHT_TABLE0: 0x46788888,
    WEIGHT_TABLE1: 0x02582468,
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


def size_class(value):
    if value < 4:
        return 0
    if value < 16:
        return 1
    if value < 64:
        return 2
    return 3


def symbol(amp, llr):
    return ((amp & 3) << 6) | (llr & 0x3F)


class Segment:
    """One read of a segment: symbols[t][n], 32 tracks of 512 positions."""

    def __init__(self, symbols):
        assert len(symbols) == TRACKS
        assert all(len(track) == POSITIONS for track in symbols)
        self.symbols = [list(track) for track in symbols]

    def beat_word(self, beat):
        word = 0
        for t in range(TRACKS):
            low = self.symbols[t][2 * beat]
            high = self.symbols[t][2 * beat + 1]
            word |= (low | (high << 8)) << (16 * t)
        return word


class Profile:
    """Arrival plan of one capture: per track first cycle, beats sent, one pause.

    Beat i of track t reaches the pins in cycle
    start + i + (pause_len if i >= pause_at else 0), counted from the start of
    the stimulus. Beats past 256 carry filler data.
    """

    NO_PAUSE = 0xFFFF

    def __init__(self, start=None, count=None, pause_at=None, pause_len=None):
        self.start = list(start) if start is not None else [0] * TRACKS
        self.count = list(count) if count is not None else [BEATS] * TRACKS
        self.pause_at = list(pause_at) if pause_at is not None else [self.NO_PAUSE] * TRACKS
        self.pause_len = list(pause_len) if pause_len is not None else [0] * TRACKS

    def arrival(self, t, i):
        extra = self.pause_len[t] if i >= self.pause_at[t] else 0
        return self.start[t] + i + extra

    def beats(self):
        """All (cycle, track, beat) of the stimulus in arrival order."""
        events = []
        for t in range(TRACKS):
            for i in range(self.count[t]):
                events.append((self.arrival(t, i), t, i))
        events.sort()
        return events

    def last_cycle(self):
        cycles = [self.arrival(t, self.count[t] - 1) for t in range(TRACKS) if self.count[t]]
        return max(cycles) if cycles else -1

    def words(self):
        out = []
        for t in range(TRACKS):
            out.append((self.start[t] << 16) | self.count[t])
            out.append((self.pause_at[t] << 16) | self.pause_len[t])
        return out


class Replay:
    def __init__(self, passes, frame, counts, automatic):
        self.passes = passes
        self.frame = frame
        self.counts = counts
        self.automatic = automatic


class SrcModel:
    def __init__(self):
        self.store = [[[0] * POSITIONS for _ in range(TRACKS)] for _ in range(PASSES)]
        self.core_reset()

    # core reset
    def core_reset(self):
        self.regs = dict(RESET_VALUES)
        self.error = 0
        self.fb_drop = 0
        self.short_tracks = 0
        self.replay_count = 0
        self.pass_valid = 0
        self.capture_pass = 0
        self.replay_mask = 0
        self.capture = None
        self.replay = None
        self.fb_wait = False
        self.fb_passes = 0
        self.captured_since = 0
        self.counts = [[0] * PASSES for _ in range(TRACKS)]
        self.active = [[UNITY] * PASSES for _ in range(TRACKS)]
        self.pending = [[UNITY] * PASSES for _ in range(TRACKS)]

    def reg_reset(self):
        """The register-port reset leaves the core as it is."""

    # registers
    def status(self):
        value = self.pass_valid
        if self.capture is not None:
            value |= ST_CAPTURING
        value |= self.capture_pass << 9
        if self.replay is not None:
            value |= ST_REPLAYING
        if self.fb_wait:
            value |= ST_FB_WAIT
        value |= self.replay_mask << 16
        return value

    def read(self, addr):
        addr &= 0x3FF
        if addr == ID:
            return ID_VALUE
        if addr in (CONTROL, PASS_MASK, SKEW_LIMIT, IDLE_LIMIT, THRESHOLD,
                    WEIGHT_TABLE0, WEIGHT_TABLE1):
            return self.regs[addr]
        if addr == STATUS:
            return self.status()
        if addr == ERROR:
            return self.error
        if addr == FB_DROP_COUNT:
            value = self.fb_drop
            self.fb_drop = 0
            return value
        if addr == SHORT_TRACKS:
            return self.short_tracks
        if addr == REPLAY_COUNT:
            return self.replay_count
        if WEIGHT_BASE <= addr < WEIGHT_BASE + 8 * TRACKS:
            t, p = divmod(addr - WEIGHT_BASE, 8)
            return self.active[t][p] if p < PASSES else 0
        if COUNT_BASE <= addr < COUNT_BASE + 8 * TRACKS:
            t, p = divmod(addr - COUNT_BASE, 8)
            return self.counts[t][p] if p < PASSES else 0
        return 0

    def write(self, addr, data):
        """Returns the replay that the write started, if any."""
        addr &= 0x3FF
        data &= 0xFFFFFFFF
        if addr == CONTROL:
            self.regs[CONTROL] = data & 1
        elif addr == PASS_MASK:
            self.regs[PASS_MASK] = data & ALL_PASSES
        elif addr == SKEW_LIMIT:
            self.regs[SKEW_LIMIT] = max(data & 0xFFF, 8)
        elif addr == IDLE_LIMIT:
            self.regs[IDLE_LIMIT] = max(data & 0xFFFF, 8)
        elif addr == THRESHOLD:
            self.regs[THRESHOLD] = data & 0x1F1F
        elif addr in (WEIGHT_TABLE0, WEIGHT_TABLE1):
            self.regs[addr] = data
        elif addr == ERROR:
            self.error &= ~data & 0xF
        elif addr == FB_DROP_COUNT:
            self.fb_drop = 0
        elif addr == COMMAND:
            return self.command(data)
        return None

    def command(self, data):
        bits = data & 7
        if bin(bits).count("1") > 1:
            self.error |= COMMAND_INVALID
            return None
        if bits == CAPTURE:
            self.open_capture((data >> 4) & 7)
        elif bits == CLOSE:
            if self.capture is None or self.capture["closed"]:
                self.error |= COMMAND_INVALID
            else:
                self.capture["closed"] = True
                self.capture["by"] = "command"
        elif bits == REPLAY:
            if self.replay is not None:
                self.error |= REPLAY_REFUSED
                return None
            return self.start_replay(automatic=False)
        return None

    # captures
    def open_capture(self, p):
        if p >= PASSES or self.capture is not None:
            self.error |= CAPTURE_REFUSED
            return
        if self.replay is not None and (self.replay.passes >> p) & 1:
            self.error |= CAPTURE_REFUSED
            return
        self.capture = {
            "pass": p,
            "closed": False,
            "by": None,
            "symbols": [[0] * POSITIONS for _ in range(TRACKS)],
            "taken": [0] * TRACKS,
            "stimulated": False,
            "close_cycle": None,
        }
        self.capture_pass = p
        self.pass_valid &= ~(1 << p)
        self.captured_since |= 1 << p
        for t in range(TRACKS):
            self.active[t][p] = UNITY
            self.pending[t][p] = UNITY

    def stimulus(self, segment, profile):
        """Applies one detector stimulus; returns the close cycle or None.

        The close cycle is relative to the stimulus start. When the capture is
        still open after the stimulus, it is the cycle in which the idle limit
        will close it. None means no capture took the beats.
        """
        cap = self.capture
        if cap is None or cap["closed"]:
            return None
        if cap["stimulated"]:
            raise ModelError("one stimulus per capture, since the gap between two is not defined")
        cap["stimulated"] = True
        events = profile.beats()
        if not events:
            return None
        skew = self.regs[SKEW_LIMIT]
        idle = self.regs[IDLE_LIMIT]

        # idle cut: last busy cycle before the first gap of idle cycles
        cycles = sorted({cycle for cycle, _, _ in events})
        idle_cut = None
        for before, after in zip(cycles, cycles[1:]):
            if after - before - 1 >= idle:
                idle_cut = before
                break

        # skew cut from the first 256th beat among the beats still taken
        c0 = None
        for cycle, t, i in events:
            if idle_cut is not None and cycle > idle_cut:
                break
            if i == BEATS - 1:
                c0 = cycle
                break
        cut = None
        by = None
        if c0 is not None:
            cut, by = c0 + skew, "skew"
        if idle_cut is not None and (cut is None or idle_cut < cut):
            cut, by = idle_cut, "idle"

        for cycle, t, i in events:
            if cut is not None and cycle > cut:
                continue
            if i >= BEATS:
                continue
            cap["symbols"][t][2 * i] = segment.symbols[t][2 * i]
            cap["symbols"][t][2 * i + 1] = segment.symbols[t][2 * i + 1]
            cap["taken"][t] += 1

        trailing = cycles[-1] + idle + 1
        if by == "idle":
            cap["closed"] = True
            cap["by"] = "idle"
            cap["close_cycle"] = idle_cut + idle + 1
        elif by == "skew":
            cap["closed"] = True
            cap["by"] = "skew"
            cap["close_cycle"] = min(cut + 1, trailing)
        else:
            # the idle limit runs out after the stimulus unless a command comes first
            cap["close_cycle"] = trailing
        return cap["close_cycle"]

    def idle_close(self):
        """The scenario waited long enough for the idle limit to close the capture."""
        cap = self.capture
        if cap is None or cap["closed"]:
            return
        if not cap["stimulated"]:
            raise ModelError("a capture without beats never closes by itself")
        cap["closed"] = True
        cap["by"] = "idle"

    def capture_done(self):
        cap = self.capture
        if cap is None:
            return
        if not cap["closed"]:
            self.idle_close()
        p = cap["pass"]
        self.store[p] = cap["symbols"]
        self.pass_valid |= 1 << p
        self.short_tracks = sum(1 << t for t in range(TRACKS) if cap["taken"][t] < BEATS)
        self.capture = None

    # replays
    def replay_set(self):
        passes = self.regs[PASS_MASK] & self.pass_valid
        if self.capture is not None:
            passes &= ~(1 << self.capture["pass"])
        return passes

    def start_replay(self, automatic):
        passes = self.replay_set()
        if passes == 0:
            self.error |= REPLAY_REFUSED
            return None
        if self.fb_wait:
            self.fb_wait = False
            self.pending = [row[:] for row in self.active]
        self.captured_since = 0
        threshold = self.regs[THRESHOLD]
        frame, counts = combine(self.store, passes, self.active,
                                threshold & 0x1F, (threshold >> 8) & 0x1F)
        self.replay = Replay(passes, frame, counts, automatic)
        self.replay_mask = passes
        return self.replay

    def replay_done(self):
        replay = self.replay
        if replay is None:
            return
        self.counts = [row[:] for row in replay.counts]
        self.replay_count = (self.replay_count + 1) & 0xFFFF
        self.fb_wait = True
        self.fb_passes = replay.passes
        self.pending = [row[:] for row in self.active]
        self.replay = None

    # feedback
    def table(self, index):
        word = self.regs[WEIGHT_TABLE0] if index < 8 else self.regs[WEIGHT_TABLE1]
        return (word >> (4 * (index % 8))) & 0xF

    def feedback(self, beat):
        """Takes one feedback beat; returns a replay that it started, if any."""
        last = (beat >> 15) & 1
        t = (beat >> 10) & 0x1F
        flips = beat & 0x3FF
        if not self.fb_wait:
            self.fb_drop = min(self.fb_drop + 1, 0xFFFF)
            self.error |= FB_DROPPED
            return None
        for p in range(PASSES):
            if not (self.fb_passes >> p) & 1 or (self.captured_since >> p) & 1:
                continue
            self.pending[t][p] = self.table(4 * size_class(flips) + size_class(self.counts[t][p]))
        if not last:
            return None
        self.fb_wait = False
        self.active = [row[:] for row in self.pending]
        if self.regs[CONTROL] & 1:
            return self.start_replay(automatic=True)
        return None


_combined = {}


def combine(store, passes, weights, disagree_threshold, collapse_threshold):
    """One replay: returns the 256 output words and the counts C[t][p].

    Races replay the same passes with the same weights many times, so
    results are kept by their inputs.
    """
    selected = [p for p in range(PASSES) if (passes >> p) & 1]
    key = (passes, disagree_threshold, collapse_threshold,
           tuple(tuple(weights[t][p] for p in selected) for t in range(TRACKS)),
           tuple(tuple(track) for p in selected for track in store[p]))
    if key not in _combined:
        _combined[key] = combine_once(store, selected, weights, disagree_threshold, collapse_threshold)
    frame, counts = _combined[key]
    return list(frame), [row[:] for row in counts]


def combine_once(store, selected, weights, disagree_threshold, collapse_threshold):
    flags = []
    outputs = []
    counts = [[0] * PASSES for _ in range(TRACKS)]
    for t in range(TRACKS):
        llrs = [[signed(s, 6) for s in store[p][t]] for p in selected]
        amps = [[s >> 6 for s in store[p][t]] for p in selected]
        track_out = []
        disagree = []
        collapse = []
        for n in range(POSITIONS):
            total = 0
            positive = negative = False
            dead = True
            for k, p in enumerate(selected):
                llr = llrs[k][n]
                total += weights[t][p] * llr
                positive |= llr > 0
                negative |= llr < 0
                dead &= amps[k][n] == 0
            combined = max(-63, min(63, total >> 3))
            track_out.append(combined)
            disagree.append(1 if positive and negative else 0)
            collapse.append(1 if dead else 0)
            s = sign(total)
            if s:
                for k, p in enumerate(selected):
                    own = sign(llrs[k][n])
                    if own and own != s:
                        counts[t][p] += 1
        region = [0] * POSITIONS
        for n in range(POSITIONS):
            low, high = max(0, n - 8), min(POSITIONS - 1, n + 7)
            d = sum(disagree[low:high + 1])
            a = sum(collapse[low:high + 1])
            if disagree_threshold and d >= disagree_threshold:
                region[n] = 1
            if collapse_threshold and a >= collapse_threshold:
                region[n] = 1
        widened = [0] * POSITIONS
        for n in range(POSITIONS):
            low, high = max(0, n - 7), min(POSITIONS - 1, n + 8)
            widened[n] = 1 if any(region[low:high + 1]) else 0
        flags.append(widened)
        outputs.append(track_out)

    frame = []
    for b in range(BEATS):
        word = 0
        for t in range(TRACKS):
            for half in range(2):
                n = 2 * b + half
                erase = flags[t][n]
                if t > 0:
                    erase |= flags[t - 1][n]
                if t < TRACKS - 1:
                    erase |= flags[t + 1][n]
                byte = (erase << 7) | (outputs[t][n] & 0x7F)
                word |= byte << (16 * t + 8 * half)
        frame.append(word)
    return frame, counts
