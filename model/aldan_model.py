"""Bit-exact reference model of the Aldan-SCP data path."""

import re
from pathlib import Path

# register map
ID = 0x000
CONTROL = 0x001
STATUS = 0x002
STATUS_CLEAR = 0x003
LANE_TRIM = 0x008
NOTCH_DELAY = 0x010
NOTCH_K = 0x011
TRACKER_CONTROL = 0x012
TRACKER_OFFSET = 0x013
NOTCH_DELAY_APPLIED = 0x014
EQ_SET = 0x020
LMS_CONTROL = 0x021
GAIN_CONTROL = 0x030
GAIN_FIXED = 0x031
GAIN_STATUS = 0x032
COEF_ADDRESS = 0x040
COEF_DATA = 0x041
GAIN_ADDRESS = 0x042
GAIN_DATA = 0x043

BLOCK_ID = 0x414C4402
LANES = 4
COEF_WORDS = 512
GAIN_WORDS = 1024
WORDS_PER_SET = 8
LMS_TAP_DELAY = 8
MIN_TURN_PAIRS = 64
TRACKER_SUM_LIMIT = (1 << 40) - 1

# notch delay and line read
DELAY_RESET = 0xFA00
DELAY_MIN = 64 << 6
DELAY_MAX = 1020 << 6 | 63
LEAD_MAX = 5
LEAD_LONG_EXTRA = 1
RESTART_PAIRS = 8

# CONTROL
CONTROL_MASK = 0x3FFF
CONTROL_RESET = 1 << 13

# STATUS bits
STATUS_RELEASED = 0xF
STATUS_NOTCH_FILLED = 1 << 16
STATUS_NOTCH_RESTART = 1 << 18
STATUS_DAC_CLIP = 1 << 19

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "aldan_pkg.sv"


class ModelError(Exception):
    pass


# number formats

def round_bits(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def sign(value):
    return (value > 0) - (value < 0)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def package_eq_taps(path=PACKAGE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+EQ_TAPS\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ModelError(f"EQ_TAPS not found in {path}")
    return int(match.group(1))


# unit formulas

def combine(samples, enable, negate):
    total = 0
    for lane, sample in enumerate(samples):
        if enable >> lane & 1:
            total += -sample if negate >> lane & 1 else sample
    return saturate(total, 14)


def notch_taps(m):
    m2 = m * m
    m3 = m2 * m
    return (
        round_bits(-m3 + 128 * m2 - 4096 * m, 5),
        round_bits(3 * m3 - 320 * m2 + 524288, 5),
        round_bits(-3 * m3 + 256 * m2 + 4096 * m, 5),
        round_bits(m3 - 64 * m2, 5),
    )


def interpolate(taps, line):
    # line holds v[n-N+1], v[n-N], v[n-N-1], v[n-N-2]
    return round_bits(sum(tap * v for tap, v in zip(taps, line)), 14)


def notch_state(vi, y, k):
    return saturate(vi + round_bits((65536 - k) * y, 16), 15)


def equalize(coefficients, history):
    # history[j] is y[n-j]
    return saturate(round_bits(sum(c * y for c, y in zip(coefficients, history)), 14), 16)


def lms_deltas(z, history, step, main_tap):
    return [0 if j == main_tap else step * sign(z) * sign(y) for j, y in enumerate(history)]


def gain_step_index(turn, turns_per_step, last_step):
    return (turn // (turns_per_step + 1)) % (last_step + 1)


def tracker_phase(position, window):
    """Delay direction and sum (A, B or None) for a turn of the tracker's cycle."""
    direction = 1 if position <= window else -1
    if 1 <= position <= window:
        return direction, "A"
    if window + 2 <= position <= 2 * window + 1:
        return direction, "B"
    return direction, None


def tracker_move(offset, sum_a, sum_b, step, limit):
    if sum_a < sum_b:
        offset += step
    elif sum_b < sum_a:
        offset -= step
    return max(-limit, min(limit, offset))


def requested_delay(written, offset):
    """R from NOTCH_DELAY and the tracker's offset with its step, held to what the line holds."""
    return max(DELAY_MIN, min(DELAY_MAX, written + offset))


def word_offset(delay):
    return ((delay >> 6) + 1) // 2


def read_lead(lead, old_delay, new_delay, active):
    """Lead after a turn start, and whether that turn start restarts the read."""
    change = word_offset(new_delay) - word_offset(old_delay)
    if active and -lead <= change <= LEAD_MAX + LEAD_LONG_EXTRA - lead:
        return min(LEAD_MAX, lead + change), False
    return LEAD_MAX, True


def dac_sample(z, gain):
    return saturate(round_bits(z * gain, 6), 14)


def pack_dac(earlier, later, offset_binary=False):
    # offset binary is two's complement with the top bit inverted
    flip = 0x2000 if offset_binary else 0
    return ((later & 0x3FFF) ^ flip) << 14 | ((earlier & 0x3FFF) ^ flip)


# DAC bus during and after a core reset, zero in offset binary
DAC_RESET = pack_dac(0, 0, offset_binary=True)


def unpack_lane(data):
    return to_signed(data, 12), to_signed(data >> 12, 12)


class AldanModel:
    """Register file, memories and the pipeline in pair order, from core reset on."""

    def __init__(self, eq_taps=None):
        self.eq_taps = package_eq_taps() if eq_taps is None else eq_taps
        if not 1 <= self.eq_taps <= 2 * WORDS_PER_SET:
            raise ModelError(f"EQ_TAPS {self.eq_taps} does not fit a set")

        # registers at reset
        self.control = CONTROL_RESET
        self.lane_trim = [0] * LANES
        self.notch_delay = DELAY_RESET
        self.notch_k = 0
        self.tracker_control = 0
        self.eq_set = 0
        self.lms_control = 0x3
        self.gain_control = 0
        self.gain_fixed = 0x40
        self.coef_address = 0
        self.gain_address = 0

        # memories are not reset, so None marks a word that was never written
        self.coef_memory = [None] * COEF_WORDS
        self.gain_memory = [None] * GAIN_WORDS

        self.coefficients = [16384] + [0] * (self.eq_taps - 1)
        self.active_set = 0

        self.tracker_offset = 0
        self.tracker_position = None
        self.sum_a = 0
        self.sum_b = 0
        self.delay_applied = DELAY_RESET
        self.lead = LEAD_MAX
        self.notch_restart = 0
        self.restart_pairs_left = 0

        # every stream starts after the notch line has filled
        self.line_filled = True

        self.gain_turn = None
        self.gain_step = 0
        self.gain_in_use = 0x40

        # DAC register, the clip register beside it, and the sticky flag
        self.dac_data = DAC_RESET
        self.dac_clip_event = 0
        self.dac_clip = 0

        # stream state
        self.turns = 0
        self.pairs = 0
        self.last_turn_pair = 0
        self.lane_samples = [[] for _ in range(LANES)]
        self.x_samples = []
        self.v_samples = []
        self.y_samples = []
        self.z_samples = []
        self.lms_count = 0
        self.pending = {}
        self.lms_updates = 0
        self.events = {
            "combiner_saturated": 0,
            "line_saturated": 0,
            "eq_saturated": 0,
            "lms_saturated": 0,
            "dac_saturated": 0,
            "tracker_moves": 0,
            "tracker_clamped": 0,
            "delay_clamped": 0,
            "notch_restarts": 0,
            "notch_restarts_inactive": 0,
        }

    # control fields

    def _field(self, register, low, width):
        return register >> low & ((1 << width) - 1)

    @property
    def lane_enable(self):
        return self._field(self.control, 0, 4)

    @property
    def lane_negate(self):
        return self._field(self.control, 4, 4)

    @property
    def notch_enable(self):
        return self._field(self.control, 8, 1)

    @property
    def lms_enable(self):
        return self._field(self.control, 9, 1)

    @property
    def tracker_enable(self):
        return self._field(self.control, 10, 1)

    @property
    def gain_run(self):
        return self._field(self.control, 11, 1)

    @property
    def dac_enable(self):
        return self._field(self.control, 12, 1)

    @property
    def dac_offset_binary(self):
        return self._field(self.control, 13, 1)

    @property
    def tracker_window(self):
        return 1 << self._field(self.tracker_control, 0, 3)

    @property
    def tracker_step(self):
        return self._field(self.tracker_control, 4, 4)

    @property
    def tracker_limit(self):
        return self._field(self.tracker_control, 8, 8)

    @property
    def lms_decimation(self):
        return min(10, max(3, self._field(self.lms_control, 0, 4)))

    @property
    def lms_step(self):
        return self._field(self.lms_control, 8, 4)

    @property
    def lms_main_tap(self):
        return self._field(self.lms_control, 16, 4)

    @property
    def gain(self):
        return self.gain_in_use if self.gain_run else self.gain_fixed

    @property
    def gain_last_step(self):
        return self._field(self.gain_control, 0, 10)

    @property
    def gain_turns_per_step(self):
        return self._field(self.gain_control, 16, 10)

    # register port

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONTROL:
            self.control = data & CONTROL_MASK
        elif address == STATUS_CLEAR:
            if data & STATUS_NOTCH_RESTART:
                self.notch_restart = 0
            if data & STATUS_DAC_CLIP:
                self.dac_clip = 0
        elif LANE_TRIM <= address < LANE_TRIM + LANES:
            self.lane_trim[address - LANE_TRIM] = data & 0x1FF
        elif address == NOTCH_DELAY:
            self.notch_delay = data & 0xFFFF
        elif address == NOTCH_K:
            self.notch_k = data & 0xFFFF
        elif address == TRACKER_CONTROL:
            self.tracker_control = data & 0xFFF7
        elif address == EQ_SET:
            self.eq_set = data & 0x3F
            self._load_set(self.eq_set)
        elif address == LMS_CONTROL:
            self.lms_control = data & 0xF0F0F
        elif address == GAIN_CONTROL:
            self.gain_control = data & 0x03FF03FF
        elif address == GAIN_FIXED:
            self.gain_fixed = data & 0xFF
        elif address == COEF_ADDRESS:
            self.coef_address = data & 0x1FF
        elif address == COEF_DATA:
            self.coef_memory[self.coef_address] = data
            self.coef_address = (self.coef_address + 1) % COEF_WORDS
        elif address == GAIN_ADDRESS:
            self.gain_address = data & 0x3FF
        elif address == GAIN_DATA:
            self.gain_memory[self.gain_address] = data & 0xFF
            self.gain_address = (self.gain_address + 1) % GAIN_WORDS
        else:
            raise ModelError(f"write to 0x{address:03x} is not modelled")

    def read(self, address):
        if address == ID:
            return BLOCK_ID
        if address == CONTROL:
            return self.control
        if address == STATUS:
            return self.status
        if LANE_TRIM <= address < LANE_TRIM + LANES:
            return self.lane_trim[address - LANE_TRIM]
        if address == NOTCH_DELAY:
            return self.notch_delay
        if address == NOTCH_K:
            return self.notch_k
        if address == TRACKER_CONTROL:
            return self.tracker_control
        if address == TRACKER_OFFSET:
            return self.tracker_offset & 0xFFFFFFFF
        if address == NOTCH_DELAY_APPLIED:
            return self.lead << 16 | self.delay_applied
        if address == EQ_SET:
            return self.eq_set
        if address == LMS_CONTROL:
            return self.lms_control
        if address == GAIN_CONTROL:
            return self.gain_control
        if address == GAIN_FIXED:
            return self.gain_fixed
        if address == GAIN_STATUS:
            return self.gain << 16 | self.gain_step
        if address == COEF_ADDRESS:
            return self.coef_address
        if address == COEF_DATA:
            word = self._memory_word(self.coef_memory, self.coef_address, "coefficient")
            self.coef_address = (self.coef_address + 1) % COEF_WORDS
            return word
        if address == GAIN_ADDRESS:
            return self.gain_address
        if address == GAIN_DATA:
            word = self._memory_word(self.gain_memory, self.gain_address, "gain")
            self.gain_address = (self.gain_address + 1) % GAIN_WORDS
            return word
        raise ModelError(f"read of 0x{address:03x} is not modelled")

    @property
    def status(self):
        # lanes released at the second turn start, no slip, FIFO error or PRBS lock, no load running
        value = STATUS_RELEASED if self.turns >= 2 else 0
        if self.line_filled:
            value |= STATUS_NOTCH_FILLED
        if self.notch_restart:
            value |= STATUS_NOTCH_RESTART
        if self.dac_clip:
            value |= STATUS_DAC_CLIP
        return value

    def _memory_word(self, memory, address, name):
        word = memory[address]
        if word is None:
            raise ModelError(f"{name} word 0x{address:03x} read before it was written")
        return word

    # equalizer sets

    def _load_set(self, index):
        base = WORDS_PER_SET * index
        loaded = []
        for tap in range(self.eq_taps):
            word = self._memory_word(self.coef_memory, base + tap // 2, "coefficient")
            loaded.append(to_signed(word >> (16 * (tap % 2)), 16))
        self.coefficients = loaded
        self.active_set = index

    def _write_back(self):
        # only words whose both halves are taps, so an odd EQ_TAPS leaves its last word alone
        base = WORDS_PER_SET * self.active_set
        for word in range(self.eq_taps // 2):
            low = self.coefficients[2 * word] & 0xFFFF
            high = self.coefficients[2 * word + 1] & 0xFFFF
            self.coef_memory[base + word] = high << 16 | low

    # turn start

    def _turn_start(self):
        self.turns += 1
        self.lms_count = 0

        step = self.tracker_step
        window = self.tracker_window
        if self.tracker_enable:
            if self.tracker_position is None:
                self.tracker_position = 0
                self.sum_a = 0
                self.sum_b = 0
            elif self.tracker_position == 2 * window + 2:
                self._tracker_decide()
                self.tracker_position = 0
            else:
                self.tracker_position += 1
            direction, _ = tracker_phase(self.tracker_position, window)
            offset = self.tracker_offset + direction * step
        else:
            self.tracker_position = None
            offset = self.tracker_offset
        self._apply_delay(requested_delay(self.notch_delay, offset))
        if self.notch_delay + offset != self.delay_applied:
            self.events["delay_clamped"] += 1

        if self.gain_run:
            if self.gain_turn is None:
                self.gain_turn = 0
            else:
                self.gain_turn += 1
            step_index = gain_step_index(self.gain_turn, self.gain_turns_per_step, self.gain_last_step)
            if self.gain_turn % (self.gain_turns_per_step + 1) == 0:
                self.gain_in_use = self._memory_word(self.gain_memory, step_index, "gain")
            self.gain_step = step_index
        else:
            self.gain_turn = None

    def _apply_delay(self, delay):
        active = bool(self.notch_enable) and self.line_filled
        self.lead, restart = read_lead(self.lead, self.delay_applied, delay, active)
        self.delay_applied = delay
        self.restart_pairs_left = RESTART_PAIRS if restart else 0
        if restart and active:
            self.notch_restart = 1
            self.events["notch_restarts"] += 1
        elif restart:
            self.events["notch_restarts_inactive"] += 1

    def _tracker_decide(self):
        previous = self.tracker_offset
        self.tracker_offset = tracker_move(previous, self.sum_a, self.sum_b, self.tracker_step, self.tracker_limit)
        if self.sum_a != self.sum_b:
            self.events["tracker_moves"] += 1
            if abs(previous - self.tracker_offset) != self.tracker_step:
                self.events["tracker_clamped"] += 1
        self.sum_a = 0
        self.sum_b = 0

    def _tracker_measure(self, y):
        if not self.tracker_enable or self.tracker_position is None:
            return
        _, window_sum = tracker_phase(self.tracker_position, self.tracker_window)
        if window_sum == "A":
            self.sum_a = min(TRACKER_SUM_LIMIT, self.sum_a + abs(y))
        elif window_sum == "B":
            self.sum_b = min(TRACKER_SUM_LIMIT, self.sum_b + abs(y))

    # pipeline

    def _history(self, samples, index):
        return samples[index] if index >= 0 else 0

    def step(self, words):
        """Advance one pair. words holds (marker, valid, data) for each lane."""
        marked = [marker and valid for marker, valid, _ in words]
        if any(marked):
            if not all(marked):
                raise ModelError(f"pair {self.pairs}: marker on some lanes only")
            if self.turns and self.pairs - self.last_turn_pair < MIN_TURN_PAIRS:
                raise ModelError(f"pair {self.pairs}: turn shorter than {MIN_TURN_PAIRS} pairs")
            self.last_turn_pair = self.pairs
            self._turn_start()
        elif self.turns == 0:
            raise ModelError("the stream must start with a marked pair")

        # lanes, released at the second turn start
        released = self.turns >= 2
        for lane, (_, valid, data) in enumerate(words):
            earlier, later = unpack_lane(data) if valid and released else (0, 0)
            self.lane_samples[lane] += [earlier, later]

        # the first pairs after a restart read no line
        reading = self.notch_enable and self.line_filled and not self.restart_pairs_left
        if self.restart_pairs_left:
            self.restart_pairs_left -= 1
        integer_delay = self.delay_applied >> 6
        taps = notch_taps(self.delay_applied & 0x3F)

        for half in range(2):
            n = 2 * self.pairs + half

            # trim and combiner
            trimmed = []
            for lane in range(LANES):
                trimmed.append(self._history(self.lane_samples[lane], n - self.lane_trim[lane]))
            unsaturated = sum(
                (-s if self.lane_negate >> lane & 1 else s)
                for lane, s in enumerate(trimmed) if self.lane_enable >> lane & 1
            )
            x = combine(trimmed, self.lane_enable, self.lane_negate)
            if x != unsaturated:
                self.events["combiner_saturated"] += 1

            # notch
            if reading:
                line = [self._history(self.v_samples, n - integer_delay + offset) for offset in (1, 0, -1, -2)]
                vi = interpolate(taps, line)
            else:
                vi = 0
            y = x - vi
            v = notch_state(vi, y, self.notch_k)
            if v != vi + round_bits((65536 - self.notch_k) * y, 16):
                self.events["line_saturated"] += 1
            self.x_samples.append(x)
            self.v_samples.append(v)
            self.y_samples.append(y)
            self._tracker_measure(y)

        # taps from an LMS update take effect here
        for deltas in self.pending.pop(self.pairs, []):
            self._apply_lms(deltas)

        pair_z = []
        for half in range(2):
            n = 2 * self.pairs + half
            history = [self._history(self.y_samples, n - j) for j in range(self.eq_taps)]
            z = equalize(self.coefficients, history)
            if z != round_bits(sum(c * y for c, y in zip(self.coefficients, history)), 14):
                self.events["eq_saturated"] += 1
            pair_z.append(z)
            self.z_samples.append(z)

        # LMS from the earlier sample
        if self.lms_enable and self.lms_count % (1 << self.lms_decimation) == 0:
            n = 2 * self.pairs
            history = [self._history(self.y_samples, n - j) for j in range(self.eq_taps)]
            deltas = lms_deltas(pair_z[0], history, self.lms_step, self.lms_main_tap)
            self.pending.setdefault(self.pairs + LMS_TAP_DELAY, []).append(deltas)
        self.lms_count += 1

        # gain and DAC
        samples = []
        limited = False
        for z in pair_z:
            d = dac_sample(z, self.gain)
            if d != round_bits(z * self.gain, 6):
                self.events["dac_saturated"] += 1
                limited = True
            samples.append(d)
        self.pairs += 1

        # A step is one core cycle at the DAC register, so the sticky flag takes
        # the clip register one step after the clipped pair. A clear written
        # between those steps falls in the cycle in which the flag sets, and the
        # flag stays set.
        self.dac_clip |= self.dac_clip_event
        self.dac_clip_event = int(bool(self.dac_enable) and limited)

        if not self.dac_enable:
            samples = [0, 0]
        self.dac_data = pack_dac(*samples, offset_binary=self.dac_offset_binary)
        return self.dac_data

    def _apply_lms(self, deltas):
        updated = []
        for c, delta in zip(self.coefficients, deltas):
            new = saturate(c - delta, 16)
            if new != c - delta:
                self.events["lms_saturated"] += 1
            updated.append(new)
        self.coefficients = updated
        self.lms_updates += 1
        self._write_back()

    def core_reset(self):
        """A core reset at any time: registers and pipeline to their reset values, the SRAMs keep their words."""
        memories = self.coef_memory, self.gain_memory
        self.__init__(self.eq_taps)
        self.coef_memory, self.gain_memory = memories

    def run(self, stream):
        return [self.step(words) for words in stream]

    def drain(self, pairs):
        """Zero lane words with no turn start, as after the end of a stream."""
        idle = [(0, 1, 0)] * LANES
        for _ in range(pairs):
            self.step(idle)
