"""Cycle-based reference model of Mocoa-TAE.

Feed one ``Line`` per clk cycle to ``MocoaTae.clock``. Finished events
collect in ``MocoaTae.events`` and ``MocoaTae.registers()`` gives the
expected register values. The event queue and the APB and JTAG paths are
not modelled, so events come out in order and undelayed.

    from tae_model import Config, MocoaTae
    top = MocoaTae(Config())
    for line in lines:
        top.clock(line)
"""

from dataclasses import dataclass, field

BINS = 4096
PHI_MOD = 1 << 24
COUNT_MOD = 1 << 16
FULL_STEP = 4096
FAST_STEP_MAX = (1 << 20) - 1
DIVIDER_LATENCY = 56
MAX_INTERVAL = 65535
COLLECTORS = 4
DEFAULT_TAPS = 8

ADVANCE = 0
HOLD = 1
FLUSH1 = 2
FLUSH2 = 3
OP_NAMES = ("ADVANCE", "HOLD", "FLUSH1", "FLUSH2")

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_SPIN_SCALE = 0x00C
ADDR_PITCH = 0x010
ADDR_ZONE_SHIFT = 0x014
ADDR_TRACK = 0x018
ADDR_EVT_DROPS = 0x01C
ADDR_GAIN = 0x020
ADDR_STEP = 0x048
ADDR_COEF = 0x100
ADDR_ZONE = 0x800
ID_VALUE = 0x4D544145

STATUS_OVERSPEED = 1 << 0
STATUS_LOST_TRACK = 1 << 1
STATUS_SMP_MISS_SHIFT = 2
STATUS_ALIGN_ERR = 1 << 6


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coefficient_count(taps):
    return (taps + 1) // 2


@dataclass
class Config:
    """Register contents applied after reset, with the TAPS parameter."""

    taps: int = DEFAULT_TAPS
    spin_scale: int = 0x000100
    pitch: int = 0x001000
    zone_shift: int = 0
    gains: list = field(default_factory=lambda: [0x0100] * COLLECTORS)
    coefs: list = None
    zones: dict = field(default_factory=dict)

    def __post_init__(self):
        if self.coefs is None:
            self.coefs = [[0] * coefficient_count(self.taps) for _ in range(COLLECTORS)]

    def writes(self):
        """APB writes in the order they are applied, ending with IDLE cleared."""
        writes = [
            (ADDR_SPIN_SCALE, self.spin_scale),
            (ADDR_PITCH, self.pitch),
            (ADDR_ZONE_SHIFT, self.zone_shift),
        ]
        for collector, gain in enumerate(self.gains):
            writes.append((ADDR_GAIN + 4 * collector, gain))
        for collector, coefs in enumerate(self.coefs):
            for k, coef in enumerate(coefs):
                writes.append((ADDR_COEF + 32 * collector + 4 * k, coef & 0xFFFF))
        for zone in sorted(self.zones):
            writes.append((ADDR_ZONE + 4 * zone, self.zones[zone]))
        writes.append((ADDR_CTRL, 0))
        return writes


@dataclass
class Line:
    """Port values presented in one clk cycle."""

    data: tuple = (0, 0, 0, 0)
    valid: tuple = (0, 0, 0, 0)
    spin_count: int = 0
    spin_index: int = 0
    rad_count: int = 0

    def pack(self):
        value = (self.spin_index << 56) | (self.spin_count << 40) | (self.rad_count << 16)
        for collector in range(COLLECTORS):
            value |= self.data[collector] << (64 + 16 * collector)
            value |= self.valid[collector] << (60 + collector)
        return value


@dataclass
class Stamp:
    """Angle stamp of one emitted crossing."""

    bin: int
    weight: int
    skip: bool
    op: int = None
    track: int = None


@dataclass
class Event:
    track: int
    start: int
    length: int
    peak: int
    mask: int
    peak_col: int
    cut: int

    def pack(self):
        return (
            (self.track << 48)
            | (self.start << 36)
            | (self.length << 23)
            | (self.peak << 7)
            | (self.mask << 3)
            | (self.peak_col << 1)
            | self.cut
        )

    @classmethod
    def unpack(cls, value):
        return cls(
            track=(value >> 48) & 0xFFFF,
            start=(value >> 36) & 0xFFF,
            length=(value >> 23) & 0x1FFF,
            peak=(value >> 7) & 0xFFFF,
            mask=(value >> 3) & 0xF,
            peak_col=(value >> 1) & 0x3,
            cut=value & 1,
        )


class PitchTracker:
    """tae_pitch_tracker: angle, step division, crossings and decisions."""

    def __init__(self, config):
        self.config = config
        self.cycle = 0
        self.phi = 0
        self.step = 0
        self.recip = PHI_MOD - 1
        self.fast = False
        self.lost_track = False

        self.last_count = 0
        self.base = 0
        self.reference = None  # phi_enc, cycle
        self.latest = None  # phi_enc, phi, cycle
        self.update_pending = False
        self.last_start = None
        self.result = None  # landing cycle, step, recip, fast

        self.skip_pending = True
        self.track = 0
        self.rad_ref = 0
        self.flush_pending = False

        self.suppressed = []  # bins crossed while suppressed
        self.decisions = []  # op, track, cycle
        self.pins = (0, 0, 0)  # encoder_pin_* registers: count, index, radial count

    def clock(self, spin_count, spin_index, rad_count, idle=False):
        """Take the encoder ports of one cycle; return the Stamp of that cycle's samples or None."""
        # The pin registers hold the ports back one cycle, so a line's
        # samples are stamped from the encoder values of the line before.
        (spin_count, spin_index, rad_count), self.pins = self.pins, (spin_count, spin_index, rad_count)
        n = self.cycle
        previous_phi = self.phi
        self.phi = (self.phi + self.step) % PHI_MOD

        # ENCODER UPDATE
        if spin_count != self.last_count or spin_index:
            if spin_index:
                self.base = spin_count
                phi_enc = 0
            else:
                phi_enc = ((spin_count - self.base) % COUNT_MOD) * self.config.spin_scale % PHI_MOD
            self.latest = (phi_enc, self.phi, n)
            if self.reference is None:
                # The first update after reset sets the reference and
                # occupies the divider without a result.
                self.reference = (phi_enc, n)
                self.last_start = n
            else:
                self.update_pending = True
        self.last_count = spin_count

        # DIVISION START
        if self.update_pending and (self.last_start is None or n - self.last_start >= DIVIDER_LATENCY):
            self.start_division(n)

        # CROSSING
        if self.fast or idle:
            self.skip_pending = True
        stamp = None
        new_bin = self.phi >> 12
        if new_bin != previous_phi >> 12:
            # Suppression follows the fast flag that came with the step
            # which moved phi into this bin, so s, r and fast of cycle n-1.
            if self.fast or idle:
                self.suppressed.append(new_bin)
            else:
                weight = min(4095, ((self.step - (self.phi & 0xFFF)) * self.recip) >> 12)
                stamp = Stamp(bin=new_bin, weight=weight, skip=self.skip_pending)
                self.skip_pending = False
                # Only emitted crossings into bin 0 take a decision.
                if new_bin == 0:
                    self.decide(stamp, rad_count)

        # DIVISION RESULT
        if self.result is not None and self.result[0] == n:
            _, self.step, self.recip, self.fast = self.result
            self.result = None
        if self.fast:
            self.lost_track = True

        self.cycle += 1
        return stamp

    def start_division(self, n):
        phi_enc, phi_at, cycle = self.latest
        ref_enc, ref_cycle = self.reference
        d_phi = (phi_enc - ref_enc) % PHI_MOD
        d_t = min(MAX_INTERVAL, cycle - ref_cycle)
        err = signed(phi_enc - phi_at, 24)
        fast = d_phi > FULL_STEP * d_t
        limit = FAST_STEP_MAX if fast else FULL_STEP
        step = min(limit, max(0, (d_phi + err) // d_t))
        recip = PHI_MOD // step if step else PHI_MOD - 1
        self.result = (n + DIVIDER_LATENCY, step, recip, fast)
        self.reference = (phi_enc, cycle)
        self.update_pending = False
        self.last_start = n

    def decide(self, stamp, rad_count):
        pitch = self.config.pitch
        travel = signed(rad_count - self.rad_ref, 24)
        if self.flush_pending:
            op = FLUSH2
            self.rad_ref = rad_count
            self.flush_pending = False
        elif abs(travel) < pitch // 2:
            op = HOLD
        elif abs(travel) < 3 * pitch // 2:
            op = ADVANCE
            self.rad_ref = (self.rad_ref + (pitch if travel > 0 else -pitch)) % PHI_MOD
        else:
            op = FLUSH1
            self.flush_pending = True
        stamp.op = op
        stamp.track = self.track  # the track that this bin 0 finishes
        self.decisions.append((op, self.track, self.cycle))
        if op != HOLD:
            self.track = (self.track + 1) % COUNT_MOD


class Resampler:
    """tae_resampler: linear interpolation at the bin boundary."""

    def __init__(self):
        self.x_prev = 0
        self.missed = False

    def clock(self, stamp, valid, sample):
        """Return the bin value of a crossing, or None."""
        value = None
        if stamp is not None:
            if valid:
                difference = sample - self.x_prev
                value = self.x_prev + ((difference * stamp.weight) >> 12)
            else:
                value = self.x_prev
                self.missed = True
        if valid:
            self.x_prev = sample
        return value


@dataclass
class Filtered:
    index: int
    value: int
    fresh: bool
    skip: bool
    op: int
    track: int


class MatchedFilter:
    """tae_matched_filter: symmetric FIR stepping on valid bins."""

    def __init__(self, taps, coefs):
        self.taps = taps
        self.coefs = [signed(c, 16) for c in coefs]
        self.line = [0] * taps
        self.tags = [(None, None)] * taps  # op and track of each tap's stamp
        self.count = 0

    def push(self, value, stamp):
        self.line = [value] + self.line[:-1]
        self.tags = [(stamp.op, stamp.track)] + self.tags[:-1]
        # The skip bin itself is counted as the first bin of the new run.
        if stamp.skip:
            self.count = 0
        self.count = min(self.taps, self.count + 1)

        taps = self.taps
        acc = 0
        for k in range(taps // 2):
            acc += self.coefs[k] * (self.line[k] + self.line[taps - 1 - k])
        if taps % 2:
            acc += self.coefs[(taps - 1) // 2] * self.line[(taps - 1) // 2]
        result = min(65535, max(0, (acc + (1 << 14)) >> 15))

        centre = taps // 2
        op, track = self.tags[centre]
        return Filtered(
            index=(stamp.bin - centre) % BINS,
            value=result,
            fresh=self.count >= taps,
            skip=stamp.skip,
            op=op,
            track=track,
        )


class TrackMerge:
    """tae_track_merge: two track rows, role swap and empty flags."""

    def __init__(self):
        self.rows = [[0] * BINS, [0] * BINS]
        self.empty = [True, True]
        self.written = [0, 0]
        self.finishing = 0
        self.resync = True
        self.op = HOLD
        self.track = 0

    def read(self, row, index):
        return 0 if self.empty[row] else self.rows[row][index]

    def write(self, row, index, value):
        self.rows[row][index] = value
        self.written[row] += 1

    def process(self, bin_in):
        """Merge one filtered bin; return (index, value, track) if a bin finishes."""
        index = bin_in.index
        if bin_in.skip:
            self.resync = True
        if self.resync:
            if not (bin_in.fresh and index == 0):
                return None
            self.resync = False
            self.written = [0, 0]
            self.empty = [True, True]

        # REVOLUTION START
        if index == 0:
            for row in range(2):
                if self.written[row] == BINS:
                    self.empty[row] = False
            self.written = [0, 0]
            self.op = bin_in.op
            self.track = bin_in.track
            if self.op != HOLD:
                self.finishing ^= 1

        # ROW UPDATE
        new = bin_in.value
        finish = self.finishing
        middle = finish ^ 1
        stored_finish = self.read(finish, index)
        stored_middle = self.read(middle, index)
        finished = None
        if self.op == ADVANCE:
            finished = max(stored_finish, new)
            self.write(finish, index, new)
            self.write(middle, index, max(stored_middle, new))
        elif self.op == HOLD:
            self.write(finish, index, max(stored_finish, new))
            self.write(middle, index, max(stored_middle, new))
        elif self.op == FLUSH1:
            finished = stored_finish
            self.write(finish, index, new)
        else:
            finished = stored_finish
            self.write(finish, index, new)
            self.write(middle, index, max(stored_middle, new))
        if finished is None:
            return None
        return index, finished, self.track


class Collector:
    """tae_collector: resampler, matched filter and track merge of one collector."""

    def __init__(self, config, collector):
        self.resampler = Resampler()
        self.filter = MatchedFilter(config.taps, config.coefs[collector])
        self.merge = TrackMerge()

    def clock(self, stamp, valid, sample):
        value = self.resampler.clock(stamp, valid, sample)
        if value is None:
            return None
        return self.merge.process(self.filter.push(value, stamp))


class Combiner:
    """tae_combiner: gain, zone thresholds and runs of above-threshold bins."""

    def __init__(self, config):
        self.config = config
        self.last_index = None
        self.run = None  # track, start, length, peak, mask, peak_col

    def close(self, cut):
        track, start, length, peak, mask, peak_col = self.run
        self.run = None
        return Event(track, start, length, peak, mask, peak_col, cut)

    def push(self, index, track, values):
        """Take one aligned bin of all collectors; return the events it sends."""
        config = self.config
        events = []

        # GAP IN THE STREAM
        # A gap is any break in the bin index sequence. The cut event goes
        # out ahead of whatever the bin after the gap starts or ends.
        if self.run is not None and index != (self.last_index + 1) % BINS:
            events.append(self.close(1))
        self.last_index = index

        # THRESHOLD
        zone = min(255, track >> config.zone_shift)
        word = config.zones[zone]
        thresholds = (word & 0xFFFF, word & 0xFFFF, word >> 16, word >> 16)
        scaled = [min(65535, (values[c] * config.gains[c]) >> 8) for c in range(COLLECTORS)]
        above = [c for c in range(COLLECTORS) if scaled[c] > thresholds[c]]

        # RUNS
        if above:
            mask = sum(1 << c for c in above)
            peak_col = max(above, key=lambda c: (scaled[c], -c))
            peak = scaled[peak_col]
            if self.run is None:
                self.run = (track, index, 1, peak, mask, peak_col)
            else:
                run_track, start, length, run_peak, run_mask, run_col = self.run
                if peak > run_peak:
                    run_peak, run_col = peak, peak_col
                self.run = (run_track, start, length + 1, run_peak, run_mask | mask, run_col)
        elif self.run is not None:
            events.append(self.close(0))
        if index == BINS - 1 and self.run is not None:
            events.append(self.close(1))
        return events


class MocoaTae:
    """mocoa_tae: tracker, four collectors and the combiner."""

    def __init__(self, config):
        self.config = config
        self.tracker = PitchTracker(config)
        self.collectors = [Collector(config, c) for c in range(COLLECTORS)]
        self.combiner = Combiner(config)
        self.events = []
        self.align_error = False

    def clock(self, line, idle=False):
        stamp = self.tracker.clock(line.spin_count, line.spin_index, line.rad_count, idle)
        finished = [
            collector.clock(stamp, line.valid[c], line.data[c])
            for c, collector in enumerate(self.collectors)
        ]
        if finished[0] is None:
            return
        if len({(f[0], f[2]) for f in finished}) != 1:
            self.align_error = True
            return
        index, _, track = finished[0]
        values = [f[1] for f in finished]
        self.events.extend(self.combiner.push(index, track, values))

    def status(self):
        tracker = self.tracker
        value = 0
        if tracker.fast:
            value |= STATUS_OVERSPEED
        if tracker.lost_track:
            value |= STATUS_LOST_TRACK
        for c, collector in enumerate(self.collectors):
            if collector.resampler.missed:
                value |= 1 << (STATUS_SMP_MISS_SHIFT + c)
        if self.align_error:
            value |= STATUS_ALIGN_ERR
        return value

    def registers(self):
        """Expected register reads as (address, value, mask)."""
        config = self.config
        reads = [
            (ADDR_ID, ID_VALUE, 0xFFFFFFFF),
            (ADDR_CTRL, 0, 0xFFFFFFFF),
            (ADDR_STATUS, self.status(), 0x3FF),
            (ADDR_SPIN_SCALE, config.spin_scale, 0xFFFFFFFF),
            (ADDR_PITCH, config.pitch, 0xFFFFFFFF),
            (ADDR_ZONE_SHIFT, config.zone_shift, 0xFFFFFFFF),
            (ADDR_TRACK, self.tracker.track, 0xFFFFFFFF),
        ]
        for collector, gain in enumerate(config.gains):
            reads.append((ADDR_GAIN + 4 * collector, gain, 0xFFFFFFFF))
        reads.append((ADDR_STEP, self.tracker.step, 0xFFFFFFFF))
        for collector, coefs in enumerate(config.coefs):
            for k, coef in enumerate(coefs):
                reads.append((ADDR_COEF + 32 * collector + 4 * k, coef & 0xFFFF, 0xFFFFFFFF))
        return reads
