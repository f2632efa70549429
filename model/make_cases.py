#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases from the reference model."""

import argparse
import copy
import math
import random
import sys
from pathlib import Path

import aldan_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
END_OF_LIST = (1 << 44) - 1

# pairs run after the stream before the reads must change nothing
DRAIN_PAIRS = 2048


class Case:
    def __init__(self, name, pairs_per_turn, turns):
        self.name = name
        self.pairs_per_turn = pairs_per_turn
        self.pairs = pairs_per_turn * turns
        self.samples = [[0] * (2 * self.pairs) for _ in range(model.LANES)]
        self.valid = [[1] * self.pairs for _ in range(model.LANES)]
        self.idle_data = [[0] * self.pairs for _ in range(model.LANES)]
        self.writes = []
        self.reads = []

    @property
    def first_data_sample(self):
        # the first two turns stay zero while the lanes align
        return 4 * self.pairs_per_turn

    def write(self, address, data):
        self.writes.append((address, data))

    def write_words(self, address_register, data_register, start, words):
        self.write(address_register, start)
        for word in words:
            self.write(data_register, word)

    def stream(self):
        words = []
        for pair in range(self.pairs):
            marker = int(pair % self.pairs_per_turn == 0)
            lanes = []
            for lane in range(model.LANES):
                valid = self.valid[lane][pair] or marker
                if valid:
                    earlier = self.samples[lane][2 * pair]
                    later = self.samples[lane][2 * pair + 1]
                    data = (later & 0xFFF) << 12 | (earlier & 0xFFF)
                else:
                    data = self.idle_data[lane][pair]
                lanes.append((marker, int(valid), data))
            words.append(lanes)
        return words


# signals

def clip_sample(value):
    return max(-2048, min(2047, int(round(value))))


def lowpass_taps(cutoff, length=31):
    middle = (length - 1) / 2
    taps = []
    for index in range(length):
        t = index - middle
        ideal = 2 * cutoff if t == 0 else math.sin(2 * math.pi * cutoff * t) / (math.pi * t)
        window = 0.5 - 0.5 * math.cos(2 * math.pi * index / (length - 1))
        taps.append(ideal * window)
    return taps


def band_limited(rng, count, cutoff, rms):
    taps = lowpass_taps(cutoff)
    white = [rng.gauss(0.0, 1.0) for _ in range(count + len(taps))]
    filtered = [sum(t * w for t, w in zip(taps, white[i:i + len(taps)])) for i in range(count)]
    scale = rms / math.sqrt(sum(f * f for f in filtered) / count)
    return [scale * f for f in filtered]


def revolution(rng, count, period, harmonics, peak):
    # one turn of harmonics with random phases, repeated
    phases = [rng.uniform(0, 2 * math.pi) for _ in range(harmonics)]
    amplitudes = [1.0 / (1 + h / 8) for h in range(harmonics)]
    turn = []
    for n in range(period):
        turn.append(sum(
            a * math.cos(2 * math.pi * (h + 1) * n / period + p)
            for h, (a, p) in enumerate(zip(amplitudes, phases))
        ))
    scale = peak / max(abs(t) for t in turn)
    return [scale * turn[n % period] for n in range(count)]


def coefficient_words(taps):
    padded = list(taps) + [0] * (2 * model.WORDS_PER_SET - len(taps))
    return [(padded[2 * i + 1] & 0xFFFF) << 16 | (padded[2 * i] & 0xFFFF) for i in range(model.WORDS_PER_SET)]


def control(lanes=0xF, negate=0, notch=0, lms=0, tracker=0, gain_run=0, dac=1):
    return lanes | negate << 4 | notch << 8 | lms << 9 | tracker << 10 | gain_run << 11 | dac << 12


def load_set(case, index, taps):
    case.write_words(model.COEF_ADDRESS, model.COEF_DATA, model.WORDS_PER_SET * index, coefficient_words(taps))


# cases

def workload(eq_taps):
    case = Case("workload", pairs_per_turn=250, turns=20)
    rng = random.Random(1001)
    period = 2 * case.pairs_per_turn
    count = 2 * case.pairs
    start = case.first_data_sample

    # each tank sees the beam at its own delay, and the trims line them up
    delays = [5, 3, 0, 4]
    trims = [max(delays) - d for d in delays]
    polarity = [1, 1, -1, 1]
    beam = revolution(rng, count + 16, period, 48, 900.0)
    for lane in range(model.LANES):
        noise = band_limited(rng, count, 0.18, 140.0)
        for n in range(start, count):
            value = beam[n - delays[lane] + 8] + noise[n]
            case.samples[lane][n] = clip_sample(polarity[lane] * value)

    for lane, trim in enumerate(trims):
        case.write(model.LANE_TRIM + lane, trim)
    case.write(model.NOTCH_DELAY, period * 64 + 24)
    case.write(model.NOTCH_K, 58982)
    case.write(model.TRACKER_CONTROL, 1 | 2 << 4 | 16 << 8)
    case.write(model.LMS_CONTROL, 5 | 1 << 8 | 0 << 16)
    load_set(case, 2, [9000, 4000, 2000, 1000, 500, 0, 0, 0])
    load_set(case, 3, [15000, 1800, -900, 450, -220, 110, -50, 20])
    load_set(case, 4, [16384, -3000, 0, 0, 0, 0, 0, 0])
    case.write(model.EQ_SET, 3)
    case.write(model.GAIN_CONTROL, 3 | 1 << 16)
    case.write_words(model.GAIN_ADDRESS, model.GAIN_DATA, 0, [40, 52, 64, 76, 200])
    case.write(model.CONTROL, control(negate=0x4, notch=1, lms=1, tracker=1, gain_run=1))
    return case


def notch_max_k(eq_taps):
    case = Case("notch_max_k", pairs_per_turn=200, turns=12)
    rng = random.Random(1002)
    period = 2 * case.pairs_per_turn
    count = 2 * case.pairs
    start = case.first_data_sample

    # a harmonic past full scale on a DC offset clips at both ends of the lane range
    harmonic = [2500.0 * math.sin(2 * math.pi * 3 * n / period) for n in range(count)]
    for lane in range(model.LANES):
        noise = band_limited(rng, count, 0.1, 30.0)
        for n in range(start, count):
            case.samples[lane][n] = clip_sample(-400.0 + harmonic[n] + noise[n])

    case.write(model.NOTCH_DELAY, period * 64)
    case.write(model.NOTCH_K, 65535)
    case.write(model.CONTROL, control(negate=0xF, notch=1))

    # the stream's first turn start takes N from 1000 to 400 and restarts the read
    case.reads = [model.NOTCH_DELAY_APPLIED, model.STATUS]
    return case


HALF_SAMPLE_EVENTS = [
    # turn with the pattern, sample position in the turn, sign
    (3, 41, 1),
    (5, 120, 1),
    (7, 203, -1),
    (9, 250, -1),
    (11, 77, 1),
]


def notch_half_sample(eq_taps):
    case = Case("notch_half_sample", pairs_per_turn=160, turns=14)
    rng = random.Random(1003)
    period = 2 * case.pairs_per_turn
    count = 2 * case.pairs
    start = case.first_data_sample

    for lane in range(model.LANES):
        noise = band_limited(rng, count, 0.15, 250.0)
        for n in range(start, count):
            case.samples[lane][n] = clip_sample(noise[n])

    # the interpolator reads +max, -min, -min, +max in one turn, and +max follows a turn later
    for turn, position, polarity in HALF_SAMPLE_EVENTS:
        high, low = (2047, -2048) if polarity > 0 else (-2048, 2047)
        base = turn * period + position
        for lane in range(model.LANES):
            for offset, value in zip((-2, -1, 0, 1), (high, low, low, high)):
                case.samples[lane][base + offset] = value
            case.samples[lane][base + period] = high

    case.write(model.NOTCH_DELAY, period * 64 + 32)
    case.write(model.NOTCH_K, 0)
    case.write(model.GAIN_FIXED, 16)
    case.write(model.CONTROL, control(notch=1))
    return case


TRIM_SETTINGS = [0, 1, 510, 511]

# output pair windows in which each lane alone, then all lanes, carry a signal
TRIM_WINDOWS = [
    ((0,), 400, 700),
    ((1,), 760, 1060),
    ((2,), 1120, 1420),
    ((3,), 1480, 1780),
    ((0, 1, 2, 3), 1840, 2600),
]


def trims(eq_taps):
    case = Case("trims", pairs_per_turn=200, turns=15)
    rng = random.Random(1004)
    count = 2 * case.pairs

    # signals that tell every sample apart, so a trim one sample off shows
    sources = [
        [rng.randint(-2048, 2047) for _ in range(count)],
        [rng.randint(-1500, 1500) for _ in range(count)],
        [(37 * n) % 4096 - 2048 for n in range(count)],
        [clip_sample(v) for v in band_limited(rng, count, 0.35, 500.0)],
    ]

    active = [[False] * count for _ in range(model.LANES)]
    for lanes, first, last in TRIM_WINDOWS:
        for lane in lanes:
            for n in range(2 * first - TRIM_SETTINGS[lane], 2 * last - TRIM_SETTINGS[lane]):
                active[lane][n] = True

    # words of an idle lane go with lane_valid low and noise on the data
    for lane in range(model.LANES):
        for n in range(count):
            if active[lane][n]:
                if n < case.first_data_sample:
                    raise ValueError("trim window starts before the lanes are released")
                case.samples[lane][n] = sources[lane][n]
        for pair in range(2 * case.pairs_per_turn, case.pairs):
            if not (active[lane][2 * pair] or active[lane][2 * pair + 1]):
                case.valid[lane][pair] = 0
                case.idle_data[lane][pair] = rng.getrandbits(24)

    for lane, trim in enumerate(TRIM_SETTINGS):
        case.write(model.LANE_TRIM + lane, trim)
    case.write(model.CONTROL, control(negate=0xA))
    return case


EQ_LMS_SET = 5
# The set boosts the top of the band, and its last tap sits two steps from the
# negative limit, so the first updates on a low-frequency signal saturate it.
EQ_LMS_TAPS = [8000, 6000, 32767, 6000, 8000, 4000, 2000, -32766]


def eq_lms(eq_taps):
    case = Case("eq_lms", pairs_per_turn=250, turns=16)
    rng = random.Random(1005)
    period = 2 * case.pairs_per_turn
    count = 2 * case.pairs
    start = case.first_data_sample
    quiet = count - period

    beam = revolution(rng, count, period, 24, 700.0)
    for lane in range(model.LANES):
        noise = band_limited(rng, count, 0.06 + 0.04 * lane, 350.0)
        for n in range(start, quiet):
            case.samples[lane][n] = clip_sample(beam[n] + noise[n])

    # a full-scale burst at half the sample rate drives the equalizer into saturation
    burst = start + 3 * period
    for lane in range(model.LANES):
        for n in range(burst, burst + 200):
            case.samples[lane][n] = 2047 if n % 2 else -2048

    case.write(model.LMS_CONTROL, 3 | 4 << 8 | 2 << 16)
    load_set(case, EQ_LMS_SET - 1, [100, 200, 300, 400, 500, 600, 700, 800])
    load_set(case, EQ_LMS_SET, EQ_LMS_TAPS)
    load_set(case, EQ_LMS_SET + 1, [-100, -200, -300, -400, -500, -600, -700, -800])
    case.write(model.EQ_SET, EQ_LMS_SET)
    case.write(model.COEF_ADDRESS, model.WORDS_PER_SET * EQ_LMS_SET)
    case.write(model.GAIN_FIXED, 16)
    case.write(model.CONTROL, control(lms=1))

    case.reads = [model.EQ_SET, model.COEF_ADDRESS] + [model.COEF_DATA] * (eq_taps // 2)
    return case


def gain_tracker(eq_taps):
    case = Case("gain_tracker", pairs_per_turn=130, turns=46)
    rng = random.Random(1006)
    period = 2 * case.pairs_per_turn
    count = 2 * case.pairs
    start = case.first_data_sample

    beam = revolution(rng, count, period, 40, 1200.0)
    for lane in range(model.LANES):
        noise = band_limited(rng, count, 0.2, 20.0)
        for n in range(start, count):
            case.samples[lane][n] = clip_sample(beam[n] + noise[n])

    # written delay short of the turn by three quarters of a sample
    case.write(model.NOTCH_DELAY, period * 64 - 48)
    case.write(model.NOTCH_K, 0x2000)
    case.write(model.TRACKER_CONTROL, 0 | 4 << 4 | 32 << 8)
    case.write(model.GAIN_CONTROL, 3 | 2 << 16)
    case.write_words(model.GAIN_ADDRESS, model.GAIN_DATA, 0, [64, 100, 32, 160, 255])
    case.write(model.CONTROL, control(notch=1, tracker=1, gain_run=1))

    case.reads = [
        model.TRACKER_OFFSET,
        model.NOTCH_DELAY_APPLIED,
        model.GAIN_STATUS,
        model.GAIN_ADDRESS,
        model.TRACKER_CONTROL,
    ]
    return case


BUILDERS = [workload, notch_max_k, notch_half_sample, trims, eq_lms, gain_tracker]


# files

def register_line(address, data):
    return f"{(address & 0x3FF) << 32 | (data & 0xFFFFFFFF):011x}"


def stream_line(lanes):
    value = 0
    for lane, (marker, valid, data) in enumerate(lanes):
        value |= (marker << 25 | valid << 24 | (data & 0xFFFFFF)) << (26 * lane)
    return f"{value:026x}"


def simulate(case, eq_taps):
    block = model.AldanModel(eq_taps)
    for address, data in case.writes:
        block.write(address, data)
    words = case.stream()
    expected = block.run(words)

    reads = []
    if case.reads:
        later = copy.deepcopy(block)
        later.drain(DRAIN_PAIRS)
        for address in case.reads:
            value = block.read(address)
            if later.read(address) != value:
                raise ValueError(f"{case.name}: read of 0x{address:03x} still changes after the stream")
            reads.append((address, value))
    return block, words, expected, reads


def render(case, eq_taps):
    block, words, expected, reads = simulate(case, eq_taps)
    files = {
        "regs.hex": [register_line(a, d) for a, d in case.writes] + [f"{END_OF_LIST:011x}"],
        "stream.hex": [stream_line(lanes) for lanes in words],
        "expect.hex": [f"{value:07x}" for value in expected],
        "count.hex": [f"{case.pairs:08x}"],
    }
    if reads:
        files["reads.hex"] = [register_line(a, d) for a, d in reads] + [f"{END_OF_LIST:011x}"]
    contents = {name: "\n".join(lines) + "\n" for name, lines in files.items()}
    return block, contents


def check_half_sample(block):
    period = 2 * 160
    for turn, position, polarity in HALF_SAMPLE_EVENTS:
        n = (turn + 1) * period + position
        want = 18427 if polarity > 0 else -18428
        if block.y_samples[n] != want:
            raise ValueError(f"notch_half_sample: y[{n}] is {block.y_samples[n]}, not {want}")


def summary(case, block, expected_lines):
    nonzero = sum(1 for line in expected_lines if line != "0000000")
    events = " ".join(f"{k}={v}" for k, v in block.events.items() if v)
    return (f"{case.name:18s} pairs={case.pairs} turns={block.turns} nonzero={nonzero} "
            f"lms_updates={block.lms_updates} offset={block.tracker_offset} {events}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--check", action="store_true", help="compare with the files on disk and write nothing")
    parser.add_argument("--eq-taps", type=int, default=None)
    arguments = parser.parse_args()

    eq_taps = model.package_eq_taps() if arguments.eq_taps is None else arguments.eq_taps
    stale = []
    for builder in BUILDERS:
        case = builder(eq_taps)
        block, contents = render(case, eq_taps)
        if case.name == "notch_half_sample":
            check_half_sample(block)
        print(summary(case, block, contents["expect.hex"].split()))

        folder = arguments.out / case.name
        if arguments.check:
            on_disk = sorted(p.name for p in folder.glob("*.hex")) if folder.is_dir() else []
            if on_disk != sorted(contents):
                stale.append(f"{case.name}: files {on_disk}")
            for name, text in contents.items():
                path = folder / name
                if not path.is_file() or path.read_text() != text:
                    stale.append(f"{case.name}/{name}")
            continue
        folder.mkdir(parents=True, exist_ok=True)
        for old in folder.glob("*.hex"):
            if old.name not in contents:
                old.unlink()
        for name, text in contents.items():
            (folder / name).write_text(text)

    if stale:
        print("stale or missing: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
