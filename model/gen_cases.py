#!/usr/bin/env python3
"""Write the test cases under tests/cases/ from a fixed seed.

    python3 model/gen_cases.py              write every case
    python3 model/gen_cases.py --check      regenerate and compare with the files

Every case is rebuilt from the seed, so a rerun gives identical files.
"""

import argparse
import os
import random
import sys
from dataclasses import dataclass, field
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tae_model as tae  # noqa: E402

SEED = 0x7AE5
GENERATOR = "model/gen_cases.py"
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUT = os.path.join(REPO, "tests", "cases")

COUNTS_PER_REV = 64
SPIN_SCALE = tae.PHI_MOD // COUNTS_PER_REV  # full rate is one count per 64 cycles
PHI_PER_COUNT = SPIN_SCALE
MIN_UPDATE_SPACING = 64
PITCH = 0x1000
IDLE_LATENCY = 40
DRAIN_SHORT = 2000
DRAIN_LONG = 40000
TAIL_BINS = 40

THRESHOLD01 = 6000
THRESHOLD23 = 9000

RADIAL_PITCH = 0x0AAAAA  # high bits set in PITCH and in 3 * PITCH / 2
DECISION_MARGIN = 400
BIST_WINDOW = 16000

LEVEL_GAINS = [0x0100, 0x01FF, 0x0155, 0x2AAB]
LEVEL_THRESHOLDS = [(0x1235, 0x0ABC), (0x5AAA, 0x3FFF), (0x7FFE, 0x8001), (0x0001, 0xFFFE), (0x8000, 0x2468),
                    (0xC3A5, 0x0100)]
PLATEAU = 24
PLATEAU_GAP = 28


# SHAPES

def bump(x):
    """Smooth bump of half-width 1, built from exact float arithmetic only."""
    if x <= -1.0 or x >= 1.0:
        return 0.0
    t = 1.0 - x * x
    return t * t


def triangle(t):
    """Period-4 triangle wave, 1 at t = 0 and 0 at t = 2."""
    return abs((t % 4.0) - 2.0) / 2.0


def angle_difference(a, b):
    return ((a - b + 2048.0) % 4096.0) - 2048.0


# COEFFICIENT SETS

def tap_offsets(taps):
    return [(taps - 1) / 2.0 - k for k in range(tae.coefficient_count(taps))]


def coefficient_set(kind, width, taps, dc_gain=1.0):
    weights = []
    for offset in tap_offsets(taps):
        u = (offset / width) * (offset / width)
        if kind == "smooth":
            weights.append(1.0 / ((1.0 + u) * (1.0 + u)))
        else:
            weights.append((1.0 - u) / ((1.0 + u) * (1.0 + u) * (1.0 + u)))
    total = 0.0
    for k, weight in enumerate(weights):
        single = taps % 2 == 1 and k == len(weights) - 1
        total += weight if single else 2.0 * weight
    return [max(-32768, min(32767, int(round(w / total * dc_gain * 32768.0)))) for w in weights]


def impulse_response(coefs, taps):
    response = [0.0] * taps
    for k, coef in enumerate(coefs):
        response[k] += coef / 32768.0
        if taps - 1 - k != k:
            response[taps - 1 - k] += coef / 32768.0
    return response


def centre_shift(taps):
    return (taps // 2) - (taps - 1) / 2.0


def pattern_response(coefs, taps):
    """Filter output at the four phases of the patch pattern, per unit amplitude."""
    response = impulse_response(coefs, taps)
    shift = centre_shift(taps)
    phases = []
    for j in range(4):
        total = 0.0
        for i, h in enumerate(response):
            total += h * triangle(j + taps // 2 - i - shift)
        phases.append(total)
    return phases


# STIMULUS PIECES

class Spindle:
    """Spindle encoder: counts, index pulses and the angle behind them."""

    def __init__(self, knots, start_count, index_at_start):
        self.knots = [(line, Fraction(speed)) for line, speed in knots]
        self.start_count = start_count
        self.index_at_start = index_at_start

    def speed(self, line):
        knots = self.knots
        if line <= knots[0][0]:
            return knots[0][1]
        for (line0, speed0), (line1, speed1) in zip(knots, knots[1:]):
            if line < line1:
                return speed0 + (speed1 - speed0) * (line - line0) / (line1 - line0)
        return knots[-1][1]

    def generate(self, length):
        counts = [0] * length
        indexes = [0] * length
        angles = [Fraction(0)] * length
        index_phase = self.start_count % COUNTS_PER_REV if self.index_at_start else 0
        reported = self.start_count
        counts[1] = reported % tae.COUNT_MOD
        indexes[1] = 1 if self.index_at_start else 0
        last_change = 1
        angle = Fraction(0)
        self.clamped = []
        for line in range(2, length):
            angle += self.speed(line - 1) * tae.FULL_STEP
            angles[line] = angle
            true_count = self.start_count + int(angle // PHI_PER_COUNT)
            if true_count > reported and line - last_change >= MIN_UPDATE_SPACING:
                target = true_count
                next_index = reported + 1 + (index_phase - reported - 1) % COUNTS_PER_REV
                if target >= next_index:
                    if target > next_index:
                        self.clamped.append(line)
                    target = next_index
                    indexes[line] = 1
                reported = target
                last_change = line
            counts[line] = reported % tae.COUNT_MOD
        return counts, indexes, angles


@dataclass
class Defect:
    angle: float
    radius: float
    radial_width: float
    amplitudes: tuple
    widths: tuple


@dataclass
class Patch:
    first_bin: int
    last_bin: int
    inner: float
    outer: float
    amplitudes: dict  # collector -> (amplitude, phase)


@dataclass
class Scene:
    background: tuple
    noise: tuple
    defects: list = field(default_factory=list)
    patches: list = field(default_factory=list)

    def index(self):
        self.buckets = {}
        for defect in self.defects:
            reach = max(defect.widths)
            for b in range(int(defect.angle - reach) - 1, int(defect.angle + reach) + 2):
                self.buckets.setdefault(b % tae.BINS, []).append(defect)

    def sample(self, collector, angle, radius, shift):
        value = float(self.background[collector])
        for defect in self.buckets.get(int(angle) % tae.BINS, ()):
            radial = bump((radius - defect.radius) / defect.radial_width)
            if radial:
                along = bump(angle_difference(angle, defect.angle) / defect.widths[collector])
                value += defect.amplitudes[collector] * along * radial
        for patch in self.patches:
            if collector in patch.amplitudes and patch.inner <= radius < patch.outer:
                if patch.first_bin <= angle < patch.last_bin + 1:
                    amplitude, phase = patch.amplitudes[collector]
                    value += amplitude * triangle(angle - patch.first_bin - shift - phase)
        return value


@dataclass
class Case:
    name: str
    description: str
    rate: str
    config: tae.Config
    lines: list
    idle: list = field(default_factory=list)
    check_drops: bool = True
    notes: dict = field(default_factory=dict)


# CASE CONSTRUCTION

class Builder:
    """Common steps: spindle, angle pre-run, stage, scene and samples."""

    def __init__(self, rng, taps):
        self.rng = rng
        self.taps = taps
        self.config = tae.Config(taps=taps, spin_scale=SPIN_SCALE, pitch=PITCH)
        self.idle = []
        self.dense = []

    def collectors(self, gains, sets):
        self.config.gains = list(gains)
        self.config.coefs = [coefficient_set(kind, width, self.taps, dc) for kind, width, dc in sets]
        self.dc_gain = []
        for coefs in self.config.coefs:
            self.dc_gain.append(sum(impulse_response(coefs, self.taps)))

    def zones(self, zone_shift, count, spread):
        self.config.zone_shift = zone_shift
        self.spread = spread
        for zone in range(count):
            scale = 1.0 + spread * ((zone % 3) - 1)
            low = int(THRESHOLD01 * scale)
            high = int(THRESHOLD23 * scale)
            self.config.zones[zone] = (high << 16) | low

    def threshold(self, collector):
        return THRESHOLD01 if collector < 2 else THRESHOLD23

    def unit(self, collector):
        """Raw sample amplitude that reaches the threshold through the filter and gain."""
        return self.threshold(collector) * 256.0 / (self.config.gains[collector] * self.dc_gain[collector])

    def run_spindle(self, spindle, length):
        self.spindle = spindle
        counts, indexes, angles = spindle.generate(length)
        self.counts = counts
        self.indexes = indexes
        self.angles = angles

        tracker = tae.PitchTracker(self.config)
        self.phi = []
        self.crossing = []
        self.decision_lines = []
        self.fast = []
        self.step_values = set()
        idle = self.idle_schedule(0, 0)
        for line in range(length):
            stamp = tracker.clock(counts[line], indexes[line], 0, line in idle)
            self.phi.append(tracker.phi)
            self.fast.append(tracker.fast)
            self.step_values.add(tracker.step)
            self.crossing.append(stamp.bin if stamp else None)
            if stamp is not None and stamp.bin == 0:
                self.decision_lines.append(line)

    def idle_schedule(self, delay_on, delay_off):
        lines = set()
        for line_on, line_off in self.idle:
            lines.update(range(line_on + delay_on, line_off + delay_off))
        return lines

    def uncertain(self, line):
        for line_on, line_off in self.idle:
            if line_on <= line <= line_on + IDLE_LATENCY or line_off <= line <= line_off + IDLE_LATENCY:
                return True
        return False

    def line_at_bin(self, revolution, target):
        """First line of revolution (counted from decision 0) whose angle reaches bin target."""
        start = self.decision_lines[revolution]
        line = start
        while (self.phi[line] >> 12) < target:
            line += 1
        return line

    def end_after(self, decisions):
        """Stimulus length: TAIL_BINS crossings past decision number decisions."""
        line = self.decision_lines[decisions]
        crossings = 0
        while crossings < TAIL_BINS or line - self.decision_lines[decisions] < 64 or self.indexes[line]:
            line += 1
            if self.crossing[line] is not None:
                crossings += 1
        self.length = line + 1
        return self.length

    def stage(self, segments, jumps=(), start=0):
        """Radial counts: segments of (first line, pitches per revolution), plus jumps."""
        rads = []
        position = Fraction(start)
        segment = 0
        for line in range(self.length):
            while segment + 1 < len(segments) and line >= segments[segment + 1][0]:
                segment += 1
            if line >= 2:
                delta = self.angles[line] - self.angles[line - 1]
                position += delta * PITCH * Fraction(segments[segment][1]) / tae.PHI_MOD
            for first, last, amount in jumps:
                if first <= line < last:
                    position += Fraction(amount, last - first)
            rads.append(int(position) % tae.PHI_MOD if line else 0)
        self.rads = rads

    def stage_targets(self, targets):
        """Radial counts that sit at targets[k] around decision k and move between decisions."""
        decisions = self.decision_lines
        rads = [0] * self.length
        for line in range(1, self.length):
            following = next((k for k, first in enumerate(decisions) if line < first + DECISION_MARGIN), None)
            if following is None or following >= len(targets):
                rads[line] = targets[-1]
                continue
            target = targets[following]
            start = decisions[following] - DECISION_MARGIN
            if following == 0 or line >= start:
                rads[line] = target
                continue
            previous = targets[following - 1]
            first = decisions[following - 1] + DECISION_MARGIN
            step = tae.signed(target - previous, 24)
            rads[line] = (previous + step * (line - first) // (start - first)) % tae.PHI_MOD
        self.rads = rads

    def revolution_radius(self, revolution, target_bin=2048):
        return self.rads[self.line_at_bin(revolution, target_bin)]

    # SCENE CONTENTS

    def random_defects(self, scene, radial_range, count, keep_out=(), amplitude=(0.3, 5.0)):
        signatures = [
            (1.0, 0.6, 0.3, 0.8),
            (0.2, 1.0, 0.9, 0.1),
            (0.5, 0.2, 1.2, 0.4),
            (0.9, 0.9, 0.9, 0.9),
            (0.1, 0.3, 0.2, 1.3),
        ]
        rng = self.rng
        placed = 0
        while placed < count:
            angle = rng.randrange(tae.BINS * 16) / 16.0
            if any(low - 8 <= angle <= high + 8 for low, high in keep_out):
                continue
            signature = signatures[rng.randrange(len(signatures))]
            strength = amplitude[0] + (amplitude[1] - amplitude[0]) * rng.random()
            if rng.randrange(12) == 0:
                strength *= 12.0
            narrow = rng.randrange(4) == 0
            amplitudes = tuple(strength * s * self.unit(c) for c, s in enumerate(signature))
            widths = tuple(1.6 + 0.5 * c + rng.random() for c in range(tae.COLLECTORS))
            scene.defects.append(Defect(
                angle=angle,
                radius=radial_range[0] + (radial_range[1] - radial_range[0]) * rng.random(),
                radial_width=(0.6 if narrow else 1.6) * PITCH,
                amplitudes=amplitudes,
                widths=widths,
            ))
            placed += 1

    def point_defect(self, scene, angle, radius, strength, radial_width=1.6, widths=(2.0, 2.2, 2.4, 2.6)):
        scene.defects.append(Defect(
            angle=angle,
            radius=radius,
            radial_width=radial_width * PITCH,
            amplitudes=tuple(strength * self.unit(c) for c in range(tae.COLLECTORS)),
            widths=widths,
        ))

    def patch(self, scene, first_bin, last_bin, inner, outer, pair):
        """Dense periodic patch: collectors in pair peak on alternate even bins."""
        amplitudes = {}
        for collector, phase in zip(pair, (0, 2)):
            response = pattern_response(self.config.coefs[collector], self.taps)
            peak = response[0]
            other = max(response[1:])
            level = self.threshold(collector) * 256.0 / self.config.gains[collector]
            base = scene.background[collector] * self.dc_gain[collector]
            amplitude = (level - base) / ((peak + other) / 2.0)
            margin = amplitude * (peak - other) / 2.0 / level
            if margin < self.spread + 0.08:
                raise ValueError("collector %d resolves the patch with %.2f margin only" % (collector, margin))
            amplitudes[collector] = (amplitude, phase)
        start = first_bin - first_bin % 4
        scene.patches.append(Patch(start, last_bin, inner, outer, amplitudes))
        self.dense.append((start - 16, last_bin + 16))

    def samples(self, scene, valid_rule):
        scene.index()
        rng = self.rng
        shift = centre_shift(self.taps)
        lines = [tae.Line()]
        for line in range(1, self.length):
            angle = self.phi[line] / 4096.0
            radius = self.rads[line]
            data = []
            valid = []
            for collector in range(tae.COLLECTORS):
                value = scene.sample(collector, angle, radius, shift)
                noise = scene.noise[collector]
                value += rng.randrange(-noise, noise + 1)
                sample = max(0, min(65535, int(value)))
                present = valid_rule(line, collector)
                if not present:
                    sample = rng.randrange(65536)
                data.append(sample)
                valid.append(1 if present else 0)
            lines.append(tae.Line(
                data=tuple(data),
                valid=tuple(valid),
                spin_count=self.counts[line],
                spin_index=self.indexes[line],
                rad_count=self.rads[line],
            ))
        return lines

    def sparse_valid(self, probability):
        """Valid rule: every crossing gets a sample, other cycles only sometimes."""
        rng = self.rng

        def rule(line, collector):
            if line >= self.length - 64 or self.crossing[line] is not None or self.uncertain(line):
                return True
            angle = self.phi[line] >> 12
            if any(low <= angle <= high for low, high in self.dense):
                return True
            return rng.random() < probability
        return rule


# CASES

WORKLOAD_SETS = [
    ("smooth", 1.0, 1.0),
    ("sharp", 1.2, 1.0),
    ("smooth", 2.0, 1.0),
    ("sharp", 1.0, 1.15),
]
WORKLOAD_GAINS = [0x0100, 0x0180, 0x00C0, 0x0240]


def full_rate_spindle(start_count):
    return Spindle([(1, Fraction(1, 2)), (1500, 1)], start_count=start_count, index_at_start=True)


def full_rate_builder(rng, taps, start_count, zone_shift):
    builder = Builder(rng, taps)
    builder.collectors(WORKLOAD_GAINS, WORKLOAD_SETS)
    builder.zones(zone_shift, 16, 0.04)
    return builder, full_rate_spindle(start_count)


def case_workload(rng, taps):
    builder, spindle = full_rate_builder(rng, taps, 0xFFD3, 1)
    builder.run_spindle(spindle, 30000)
    builder.end_after(5)
    builder.stage([(0, 1), (builder.decision_lines[5] + 1, 0)])

    scene = Scene(background=(700, 900, 500, 1200), noise=(60, 80, 40, 90))
    band = (-PITCH, builder.rads[-1] + 2 * PITCH)
    builder.random_defects(scene, band, 1400, keep_out=[(600, 1400), (2600, 3100)])
    builder.patch(scene, 600, 1400, band[0], band[1], (1, 3))
    builder.patch(scene, 2600, 3100, builder.revolution_radius(2), builder.revolution_radius(4), (3, 1))
    for revolution in (1, 3):
        builder.point_defect(scene, 4094.5, builder.revolution_radius(revolution, 4000), 4.0)
    lines = builder.samples(scene, builder.sparse_valid(1.0))
    return Case(
        name="workload",
        description="sustained workload, dense defects at one bin per cycle, advance every revolution",
        rate="1",
        config=builder.config,
        lines=lines,
        notes={"builder": builder},
    )


def case_rate(rng, taps, divider):
    builder = Builder(rng, taps)
    builder.collectors(WORKLOAD_GAINS, WORKLOAD_SETS)
    builder.zones(0, 16, 0.04)
    slow = Fraction(1, divider)
    spindle = Spindle([(1, 1), (3400, 1), (3401, slow)], start_count=0x2A40, index_at_start=False)
    builder.run_spindle(spindle, 40000)
    builder.end_after(1)
    builder.stage([(0, 1), (builder.decision_lines[1] + 1, 0)])

    scene = Scene(background=(500, 700, 600, 900), noise=(40, 50, 40, 60))
    band = (-PITCH, builder.rads[-1] + 2 * PITCH)
    builder.random_defects(scene, band, 220, keep_out=[(1800, 2200)])
    builder.patch(scene, 1800, 2200, band[0], band[1], (1, 3))
    lines = builder.samples(scene, builder.sparse_valid(0.4))
    return Case(
        name="rate%d" % divider,
        description="spindle at 1/%d bin per cycle after deceleration, one emitting revolution" % divider,
        rate="%.4g" % (1.0 / divider),
        config=builder.config,
        lines=lines,
        notes={"builder": builder},
    )


def case_flush(rng, taps):
    builder, spindle = full_rate_builder(rng, taps, 0x0137, 2)
    builder.run_spindle(spindle, 40000)
    builder.end_after(7)
    decisions = builder.decision_lines
    # FLUSH1, FLUSH2, ADVANCE, HOLD, FLUSH1, FLUSH2, ADVANCE, then HOLD to the end
    builder.stage(
        [(0, 1), (decisions[2] + 1, 0), (decisions[4] + 1, 1), (decisions[6] + 1, 0)],
        jumps=[(decisions[3] + 800, decisions[3] + 2800, 5 * PITCH)],
        start=0x300000,
    )

    scene = Scene(background=(600, 800, 500, 1000), noise=(50, 60, 40, 80))
    band = (0x300000 - 2 * PITCH, builder.rads[-1] + 2 * PITCH)
    builder.random_defects(scene, band, 700, keep_out=[(1000, 1600)])
    builder.patch(scene, 1000, 1600, band[0], band[1], (1, 3))
    builder.point_defect(scene, 4095.25, builder.revolution_radius(2, 4000), 3.0)
    lines = builder.samples(scene, builder.sparse_valid(1.0))
    return Case(
        name="flush",
        description="first decision a flush from empty rows, then advance, hold and a radial jump with flush",
        rate="1",
        config=builder.config,
        lines=lines,
        notes={"builder": builder},
    )


def case_overspeed(rng, taps):
    builder, spindle = full_rate_builder(rng, taps, 0x8000, 0)
    builder.run_spindle(spindle, 30000)

    # Overspeed spell from about bin 1000 of revolution 1
    spell_on = builder.line_at_bin(1, 1000)
    spell_off = spell_on + 600
    spindle = Spindle(
        [(1, Fraction(1, 2)), (1500, 1), (spell_on, 1), (spell_on + 1, 2), (spell_off, 2), (spell_off + 1, 1)],
        start_count=0x8000,
        index_at_start=True,
    )
    builder.run_spindle(spindle, 30000)
    idle_on = builder.line_at_bin(2, 1000)
    idle_off = builder.line_at_bin(2, 3000)
    builder.idle = [(idle_on, idle_off)]
    builder.run_spindle(spindle, 30000)
    decisions = builder.decision_lines
    builder.end_after(4)
    builder.stage([(0, 1), (decisions[4] + 1, 0)])

    onset = builder.fast.index(True)
    last_bin = max(b for b in builder.crossing[spell_on:onset + 1] if b is not None)
    resume = onset + builder.fast[onset:].index(False)
    while builder.crossing[resume] is None:
        resume += 1
    scene = Scene(background=(600, 800, 500, 1000), noise=(50, 60, 40, 80))
    band = (-PITCH, builder.rads[-1] + 2 * PITCH)
    keep_out = [(last_bin - 64, builder.crossing[resume] + 64), (900, 1100), (2900, 3100),
                (2280, 2320), (480, 520), (640, 680), (4090, 4095), (0, 8)]
    builder.random_defects(scene, band, 500, keep_out=keep_out)

    # Defects seen in one look only, which stale rows would bring back
    stale = ((0, 2300.5), (2, 500.25), (2, 660.75))
    for revolution, angle in stale:
        radius = builder.revolution_radius(revolution, int(angle))
        builder.point_defect(scene, angle, radius, 6.0, radial_width=0.6)

    # A run open when the stream stops, then a single-bin run at bin 0
    builder.point_defect(scene, last_bin - 7.5, builder.revolution_radius(1, last_bin - 8), 8.0,
                         widths=(6.0, 6.0, 6.0, 6.0))
    builder.point_defect(scene, 0.0, builder.revolution_radius(2, 100), 1.25, radial_width=0.6,
                         widths=(1.2, 1.2, 1.2, 1.2))

    # Collector 2 misses a few crossings, all collectors skip samples elsewhere
    missing = set()
    for revolution in (0, 3):
        first = decisions[revolution] + 100
        for _ in range(12):
            line = first + rng.randrange(3000)
            if builder.crossing[line] is not None and not builder.uncertain(line):
                missing.add(line)
    sparse = builder.sparse_valid(0.5)

    def valid_rule(line, collector):
        if collector == 2 and line in missing:
            return False
        return sparse(line, collector)
    lines = builder.samples(scene, valid_rule)
    return Case(
        name="overspeed",
        description="overspeed spell ending mid-revolution, idle window, missed samples on collector 2",
        rate="1",
        config=builder.config,
        lines=lines,
        idle=builder.idle,
        notes={"builder": builder, "stale": stale},
    )


def case_stalls(rng, taps):
    builder, spindle = full_rate_builder(rng, taps, 0x4321, 0)
    builder.run_spindle(spindle, 20000)
    builder.end_after(2)
    builder.stage([(0, 1), (builder.decision_lines[2] + 1, 0)])

    scene = Scene(background=(600, 800, 500, 1000), noise=(30, 40, 30, 40))
    band = (-2 * PITCH, builder.rads[-1] + 2 * PITCH)
    builder.random_defects(scene, band, 60, keep_out=[(200, 3600)])
    builder.patch(scene, 200, 3600, band[0], band[1], (1, 3))
    lines = builder.samples(scene, builder.sparse_valid(1.0))
    return Case(
        name="stalls",
        description="dense events over most of two revolutions for evt_ready stalls",
        rate="1",
        config=builder.config,
        lines=lines,
        check_drops=False,
        notes={"builder": builder},
    )


def flat_coefficients(taps):
    """Coefficients whose sum over all taps is exactly 1.0, so a plateau passes unchanged."""
    count = tae.coefficient_count(taps)
    if taps % 2 == 0:
        coefs = [16384 // count] * count
        coefs[-1] += 16384 - sum(coefs)
    else:
        coefs = [32768 // taps] * count
        coefs[-1] = 32768 - 2 * sum(coefs[:-1])
    return coefs


def scaled(sample, gain):
    return min(65535, (sample * gain) >> 8)


def reachable(gain):
    """Scaled value of each sample level, and the lowest level for each value."""
    levels = {}
    for sample in range(65536):
        levels.setdefault(scaled(sample, gain), sample)
    return levels


def level_plan(gains, thresholds):
    """Plateaus just below, at and just above every threshold, for every collector, then ties."""
    tables = [reachable(gain) for gain in gains]
    plateaus = []
    for low, high in thresholds:
        for collector, table in enumerate(tables):
            threshold = low if collector < 2 else high
            below = max(value for value in table if value <= threshold)
            above = [value for value in table if value > threshold]
            values = [below - 1 if below - 1 in table else below, below] + ([min(above)] if above else [])
            for value in values:
                plateaus.append({collector: table[value]})

    # Ties between collectors, where the lowest index names the peak
    for group, target in (((0, 1), 0x9000), ((2, 3), 0xA000), ((1, 3), 0xF000), ((0, 1, 2, 3), 0xB000)):
        common = set.intersection(*(set(v for v in tables[c] if v >= target) for c in group))
        value = min(common)
        plateaus.append({c: tables[c][value] for c in group})
    return plateaus


def case_levels(rng, taps):
    builder = Builder(rng, taps)
    builder.config.gains = list(LEVEL_GAINS)
    builder.config.coefs = [flat_coefficients(taps) for _ in range(tae.COLLECTORS)]
    builder.config.zone_shift = 0
    # The last track has only the tail of the stimulus
    for zone, (low, high) in enumerate(LEVEL_THRESHOLDS + LEVEL_THRESHOLDS[:1]):
        builder.config.zones[zone] = (high << 16) | low
    spindle = full_rate_spindle(0x3C3C)
    builder.run_spindle(spindle, 40000)
    builder.end_after(len(LEVEL_THRESHOLDS))
    builder.stage([(0, 1)])

    # Sample plateaus in angle, the same in every revolution
    plateaus = level_plan(LEVEL_GAINS, LEVEL_THRESHOLDS)
    pitch = PLATEAU + PLATEAU_GAP
    if len(plateaus) * pitch > tae.BINS:
        raise ValueError("%d plateaus do not fit in a revolution" % len(plateaus))
    lines = [tae.Line()]
    for line in range(1, builder.length):
        position = (builder.phi[line] >> 12) % pitch
        index = (builder.phi[line] >> 12) // pitch
        data = [0] * tae.COLLECTORS
        if position < PLATEAU and index < len(plateaus):
            for collector, sample in plateaus[index].items():
                data[collector] = sample
        lines.append(tae.Line(
            data=tuple(data),
            valid=(1, 1, 1, 1),
            spin_count=builder.counts[line],
            spin_index=builder.indexes[line],
            rad_count=builder.rads[line],
        ))
    return Case(
        name="levels",
        description="scaled values just below, at and just above each threshold, saturation and ties",
        rate="1",
        config=builder.config,
        lines=lines,
        notes={"builder": builder, "plateaus": plateaus},
    )


def radial_plan(pitch):
    """Radial counts at each decision, at or beside every threshold in both directions."""
    half = pitch // 2
    three_half = 3 * pitch // 2
    steps = [
        ("move", -half), ("move", -(half - 1)), ("move", -(three_half - 1)), ("move", half - 1),
        ("move", half), ("move", three_half - 1), ("move", -pitch), ("move", -three_half),
        ("at", 0x7FFF80), ("move", three_half - 1), ("move", -half), ("move", three_half),
        ("at", 0xFFFFF0), ("move", pitch), ("move", -(1 << 23)), ("at", 0x123456), ("move", half + 1),
    ]
    reference = 0
    targets = []
    for kind, amount in steps:
        count = (reference + amount) % tae.PHI_MOD if kind == "move" else amount
        targets.append(count)
        travel = tae.signed(count - reference, 24)
        if kind == "at":
            reference = count
        elif half <= abs(travel) < three_half:
            reference = (reference + (pitch if travel > 0 else -pitch)) % tae.PHI_MOD
    return targets


def case_bist(rng, taps):
    builder, spindle = full_rate_builder(rng, taps, 0x1C0D, 1)
    builder.run_spindle(spindle, 60000)

    # Idle window long enough for a BIST run and the configuration after it
    idle_on = builder.line_at_bin(2, 1200)
    builder.idle = [(idle_on, idle_on + BIST_WINDOW)]
    builder.run_spindle(spindle, 60000)
    builder.end_after(5)
    builder.stage([(0, 1)])

    scene = Scene(background=(700, 900, 500, 1200), noise=(60, 80, 40, 90))
    band = (-PITCH, builder.rads[-1] + 2 * PITCH)
    builder.random_defects(scene, band, 900, keep_out=[(1500, 2100), (1150, 1300)])
    builder.patch(scene, 1500, 2100, band[0], band[1], (3, 1))
    lines = builder.samples(scene, builder.sparse_valid(0.8))
    return Case(
        name="bist",
        description="function, an idle window that holds a BIST run, then the function again",
        rate="1",
        config=builder.config,
        lines=lines,
        idle=builder.idle,
        notes={"builder": builder},
    )


RADIAL_DECISIONS = ["ADVANCE", "HOLD", "ADVANCE", "HOLD", "ADVANCE", "ADVANCE", "ADVANCE", "FLUSH1", "FLUSH2",
                    "ADVANCE", "ADVANCE", "FLUSH1", "FLUSH2", "ADVANCE", "FLUSH1", "FLUSH2", "ADVANCE"]


def case_radial(rng, taps):
    builder = Builder(rng, taps)
    builder.collectors(WORKLOAD_GAINS, WORKLOAD_SETS)
    builder.zones(1, 16, 0.04)
    builder.config.pitch = RADIAL_PITCH

    # Speeds whose steps have most bits set, with slow drifts between them
    spindle = Spindle(
        [(1, Fraction(1, 2)), (1500, Fraction(3055, 4096)), (30000, Fraction(3055, 4096)),
         (42000, Fraction(3701, 4096)), (70000, Fraction(3701, 4096)), (80000, Fraction(2925, 4096))],
        start_count=0x5A17,
        index_at_start=True,
    )
    targets = radial_plan(RADIAL_PITCH)
    builder.run_spindle(spindle, 110000)
    builder.end_after(len(targets) - 1)
    builder.stage_targets(targets)

    # Defects seen at every radius, so that each revolution has events
    scene = Scene(background=(650, 850, 550, 1100), noise=(50, 60, 40, 80))
    builder.random_defects(scene, (0, 0), 260, keep_out=[(3000, 3400)])
    for defect in scene.defects:
        defect.radial_width = 4.0 * tae.PHI_MOD
    builder.patch(scene, 3000, 3400, -float(tae.PHI_MOD), 2.0 * tae.PHI_MOD, (1, 3))
    lines = builder.samples(scene, builder.sparse_valid(0.7))
    return Case(
        name="radial",
        description="large pitch, inward and outward travel at every decision threshold, radial count wrap",
        rate="0",
        config=builder.config,
        lines=lines,
        notes={"builder": builder},
    )


CASES = [
    ("workload", case_workload),
    ("rate2", lambda rng, taps: case_rate(rng, taps, 2)),
    ("rate3", lambda rng, taps: case_rate(rng, taps, 3)),
    ("rate4", lambda rng, taps: case_rate(rng, taps, 4)),
    ("flush", case_flush),
    ("overspeed", case_overspeed),
    ("stalls", case_stalls),
    ("radial", case_radial),
    ("bist", case_bist),
    ("levels", case_levels),
]


# MODEL RUNS

def run_model(case, delay_on=0, delay_off=0):
    top = tae.MocoaTae(case.config)
    idle = set()
    for line_on, line_off in case.idle:
        idle.update(range(line_on + delay_on, line_off + delay_off))
    for number, line in enumerate(case.lines):
        top.clock(line, number in idle)
    return top


def drain(top, last, cycles):
    for _ in range(cycles):
        top.clock(last)


def expected(case):
    """Events and register reads, checked against the idle write latency and drain time."""
    results = []
    delays = [(0, 0)]
    if case.idle:
        delays += [(IDLE_LATENCY, IDLE_LATENCY), (0, IDLE_LATENCY), (IDLE_LATENCY, 0)]
    for delay_on, delay_off in delays:
        top = run_model(case, delay_on, delay_off)
        events = [event.pack() for event in top.events]
        drain(top, case.lines[-1], DRAIN_SHORT)
        reads = top.registers()
        results.append((events, reads))
        if (events, reads) != results[0]:
            raise AssertionError("%s: result depends on the idle write latency" % case.name)

    top = run_model(case)
    drain(top, case.lines[-1], DRAIN_LONG)
    if top.registers() != reads:
        raise AssertionError("%s: registers still change after %d cycles of drain" % (case.name, DRAIN_SHORT))
    if case.check_drops:
        reads.append((tae.ADDR_EVT_DROPS, 0, 0xFFFFFFFF))
    return run_model(case), events, reads


def densest_run(events):
    """Longest chain of single-bin events two bins apart."""
    best = current = 1
    for first, second in zip(events, events[1:]):
        if second.track == first.track and second.start == first.start + 2 and first.length == 1:
            current += 1
            best = max(best, current)
        else:
            current = 1
    return best


def check_scenario(case, top):
    """Hold each case to the situation it was built for."""
    builder = case.notes["builder"]
    decisions = [tae.OP_NAMES[op] for op, _, _ in top.tracker.decisions]
    labels = [track for _, track, _ in top.tracker.decisions]
    events = top.events
    status = top.status()
    problems = []
    if 0 in top.tracker.suppressed and case.name != "bist":
        problems.append("a suppressed crossing into bin 0")
    if builder.spindle.clamped:
        problems.append("index clamped the encoder count")
    last = case.lines[-1]
    if last.spin_index or not all(last.valid):
        problems.append("last line must hold index low and every valid high")
    if top.align_error:
        problems.append("collectors out of step")

    if case.name in ("workload", "stalls"):
        first = builder.decision_lines[0]
        gaps = [n for n in range(first, len(case.lines)) if builder.crossing[n] is None]
        if gaps:
            problems.append("%d lines without a crossing after line %d" % (len(gaps), first))
        if set(decisions) != {"ADVANCE"}:
            problems.append("decisions %s" % decisions)
        if densest_run(events) < (1500 if case.name == "stalls" else 300):
            problems.append("events not dense enough")
    if case.name.startswith("rate"):
        divider = int(case.name[4:])
        first, second = builder.decision_lines[0], builder.decision_lines[1]
        if abs(second - first - tae.BINS * divider) > 8:
            problems.append("revolution took %d cycles" % (second - first))
    if case.name == "flush":
        wanted = ["FLUSH1", "FLUSH2", "ADVANCE", "HOLD", "FLUSH1", "FLUSH2", "ADVANCE", "HOLD"]
        if decisions != wanted:
            problems.append("decisions %s" % decisions)
        if any(event.track < 2 for event in events):
            problems.append("events from rows that must stream zeros")
    if case.name == "levels":
        if set(decisions) != {"ADVANCE"}:
            problems.append("decisions %s" % decisions)
        for track in range(len(LEVEL_THRESHOLDS)):
            if not any(event.track == track for event in events):
                problems.append("no event in track %d" % track)
    if case.name == "bist":
        if decisions != ["ADVANCE", "ADVANCE", "ADVANCE", "FLUSH1", "FLUSH2", "ADVANCE"]:
            problems.append("decisions %s" % decisions)
    if case.name == "radial":
        if decisions != RADIAL_DECISIONS:
            problems.append("decisions %s" % decisions)
        steps = {step for step in builder.step_values if bin(step).count("1") >= 6}
        if len(steps) < 20:
            problems.append("only %d steps with six bits set or more" % len(steps))
    if case.name == "overspeed":
        if status != tae.STATUS_LOST_TRACK | (1 << (tae.STATUS_SMP_MISS_SHIFT + 2)):
            problems.append("status 0x%03X" % status)
        pairs = zip(events, events[1:])
        if not any(a.cut and a.start + a.length < tae.BINS and b.start == 0 and b.length == 1 for a, b in pairs):
            problems.append("no gap cut followed by a single-bin run at bin 0")
        for revolution, angle in case.notes["stale"]:
            for event in events:
                if event.track != labels[revolution] and abs(event.start - angle) < 12:
                    problems.append("defect at bin %d returns in track %d" % (angle, event.track))
    elif status != 0:
        problems.append("status 0x%03X" % status)
    if problems:
        raise AssertionError("%s: %s" % (case.name, "; ".join(problems)))


# OUTPUT

def header():
    return "# Generated by %s (seed 0x%X), do not edit.\n" % (GENERATOR, SEED)


def render(case, events, reads):
    files = {}
    config = [header(), "# %s: %s\n" % (case.name, case.description)]
    hex_config = []
    for address, data in case.config.writes():
        config.append("W 0x%03X 0x%08X\n" % (address, data))
        hex_config.append("%03X%08X\n" % (address, data))
    hex_config.append("FFFFFFFFFFFF\n")
    files["config.txt"] = "".join(config)
    files["config.hex"] = "".join(hex_config)
    files["stim.hex"] = "".join("%032x\n" % line.pack() for line in case.lines)
    files["events.hex"] = "".join("%016x\n" % event for event in events)
    files["expect.txt"] = header() + "".join("R 0x%03X 0x%08X 0x%08X\n" % read for read in reads)
    meta = [
        header(),
        "generator %s\n" % GENERATOR,
        "description %s\n" % case.description,
        "cycles %d\n" % len(case.lines),
        "events %d\n" % len(events),
        "rate %s\n" % case.rate,
        "taps %d\n" % case.config.taps,
    ]
    for line_on, line_off in case.idle:
        meta.append("idle %d %d\n" % (line_on, line_off))
    files["meta.txt"] = "".join(meta)
    return files


def build_all(taps, names):
    rng = random.Random(SEED)
    results = []
    for name, builder in CASES:
        case_rng = random.Random(rng.getrandbits(64))
        if names and name not in names:
            continue
        case = builder(case_rng, taps)
        top, events, reads = expected(case)
        check_scenario(case, top)
        results.append((case, top, events, render(case, events, reads)))
    return results


def first_difference(name, stored, text):
    for number, (old, new) in enumerate(zip(stored.splitlines(), text.splitlines()), 1):
        if old != new:
            break
    else:
        return ", %d lines against %d" % (len(stored.splitlines()), len(text.splitlines()))
    if name == "events.hex":
        try:
            old = tae.Event.unpack(int(old, 16))
        except ValueError:
            pass
        new = tae.Event.unpack(int(new, 16))
    return " at line %d:\n  file  %s\n  model %s" % (number, old, new)


def summary(case, top, events):
    decisions = " ".join(tae.OP_NAMES[op] for op, _, _ in top.tracker.decisions)
    return "%-10s %6d lines %5d events  status 0x%03X  %s" % (
        case.name, len(case.lines), len(events), top.status(), decisions)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing")
    parser.add_argument("--out", default=DEFAULT_OUT, help="case folder (default tests/cases)")
    parser.add_argument("--taps", type=int, default=tae.DEFAULT_TAPS, help="TAPS of the design")
    parser.add_argument("--only", nargs="*", default=[], help="case names")
    args = parser.parse_args()

    results = build_all(args.taps, args.only)
    failures = 0
    total = 0
    for case, top, events, files in results:
        total += len(case.lines)
        print(summary(case, top, events))
        folder = os.path.join(args.out, case.name)
        for name, text in sorted(files.items()):
            path = os.path.join(folder, name)
            if args.check:
                try:
                    with open(path) as handle:
                        stored = handle.read()
                except OSError as error:
                    print("FAIL %s: %s" % (path, error.strerror))
                    failures += 1
                    continue
                if stored != text:
                    print("FAIL %s differs from the model%s" % (path, first_difference(name, stored, text)))
                    failures += 1
            else:
                os.makedirs(folder, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
        if args.check and os.path.isdir(folder):
            for name in sorted(set(os.listdir(folder)) - set(files)):
                print("FAIL %s is not generated" % os.path.join(folder, name))
                failures += 1
    print("%d stimulus lines in %d cases" % (total, len(results)))
    if args.check:
        print("FAIL: %d mismatches" % failures if failures else "PASS: every case matches the model")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
