"""Hand-worked checks of the reference model and of the generated cases."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import aldan_model as model
import make_cases

TURN = 64


def idle_turns(turns, pairs_per_turn=TURN):
    words = []
    for pair in range(turns * pairs_per_turn):
        marker = int(pair % pairs_per_turn == 0)
        words.append([(marker, 1, 0)] * model.LANES)
    return words


def lane_word(earlier, later):
    return (later & 0xFFF) << 12 | (earlier & 0xFFF)


def put_sample(words, lane, n, value):
    marker, valid, data = words[n // 2][lane]
    earlier, later = model.unpack_lane(data)
    if n % 2:
        later = value
    else:
        earlier = value
    words[n // 2][lane] = (marker, valid, lane_word(earlier, later))


def dac_pair(value):
    return model.to_signed(value, 14), model.to_signed(value >> 14, 14)


def block(writes, eq_taps=8):
    aldan = model.AldanModel(eq_taps)
    for address, data in writes:
        aldan.write(address, data)
    return aldan


# number formats

def test_rounding_is_half_up_with_floor_shift():
    assert model.round_bits(16, 5) == 1
    assert model.round_bits(15, 5) == 0
    assert model.round_bits(-16, 5) == 0
    assert model.round_bits(-17, 5) == -1
    assert model.round_bits(-32768, 5) == -1024


def test_saturation_limits():
    assert model.saturate(8192, 14) == 8191
    assert model.saturate(-8193, 14) == -8192
    assert model.saturate(-8192, 14) == -8192
    assert model.saturate(20470, 15) == 16383


# combiner

def test_combiner_saturates_four_negated_minimum_samples():
    assert model.combine([-2048] * 4, 0xF, 0xF) == 8191
    assert model.combine([-2048] * 4, 0xF, 0x0) == -8192


def test_combiner_three_negated_minimum_samples_fit():
    assert model.combine([-2048, -2048, -2048, 2047], 0xF, 0x7) == 8191
    assert model.combine([-2048, -2048, -2048, 2046], 0xF, 0x7) == 8190


def test_combiner_enable_and_negate():
    assert model.combine([100, 200, 300, 400], 0b0101, 0b0100) == 100 - 300


# notch

def test_taps_at_integer_delay():
    assert model.notch_taps(0) == (0, 16384, 0, 0)


def test_taps_at_half_sample():
    assert model.notch_taps(32) == (-1024, 9216, 9216, -1024)


def test_taps_at_quarter_sample():
    # Catmull-Rom at t = 1/4 is -0.0703, 0.8672, 0.2266, -0.0234 of 16384
    assert model.notch_taps(16) == (-1152, 14208, 3712, -384)


@pytest.mark.parametrize("m", range(64))
def test_taps_sum_to_unity_within_bound(m):
    taps = model.notch_taps(m)
    assert sum(taps) == 16384
    assert sum(abs(h) for h in taps) <= 20480


def test_half_sample_adversarial_turn():
    taps = model.notch_taps(32)
    vi = model.interpolate(taps, (8188, -8192, -8192, 8188))
    assert vi == -10239
    y = 8188 - vi
    assert y == 18427
    assert model.notch_state(vi, y, 0) == 8188


def test_half_sample_mirror_turn():
    vi = model.interpolate(model.notch_taps(32), (-8192, 8188, 8188, -8192))
    assert vi == 10236
    assert -8192 - vi == -18428


def test_line_state_saturates():
    # (65536 - 58982) * -100 / 65536 is -10.0003, which rounds to -10
    assert model.notch_state(20480, -100, 58982) == 16383
    assert model.notch_state(-20480, 100, 58982) == -16384


def test_line_state_with_notch_off():
    # 6554 * 1000 / 65536 is 100.006
    assert model.notch_state(0, 1000, 58982) == 100
    assert model.notch_state(0, 8191, 0) == 8191


def test_half_sample_case_through_the_model():
    words = idle_turns(4)
    period = 2 * TURN
    position = 2 * period + 21
    for lane in range(model.LANES):
        for offset, value in zip((-2, -1, 0, 1), (2047, -2048, -2048, 2047)):
            put_sample(words, lane, position + offset, value)
        put_sample(words, lane, position + period, 2047)
    aldan = block([
        (model.NOTCH_DELAY, period * 64 + 32),
        (model.NOTCH_K, 0),
        (model.GAIN_FIXED, 16),
        (model.CONTROL, 0x110F),
    ])
    expected = aldan.run(words)
    n = position + period
    assert aldan.y_samples[n] == 18427
    # y / 4 is 4606.75, shown as 4607 on the odd sample's half
    assert dac_pair(expected[n // 2])[n % 2] == 4607


def test_notch_off_passes_x():
    words = idle_turns(3)
    put_sample(words, 0, 300, 1234)
    aldan = block([(model.NOTCH_K, 40000), (model.CONTROL, 0x1001)])
    expected = aldan.run(words)
    assert dac_pair(expected[150]) == (1234, 0)


# notch delay and read lead

def delay(whole, fraction=0):
    return whole << 6 | fraction


def test_requested_delay_held_at_both_ends_without_wrap():
    assert model.requested_delay(delay(1020), 255) == delay(1020, 63)
    assert model.requested_delay(0xFFC0, 255) == delay(1020, 63)
    assert model.requested_delay(0xFFFF, 0) == delay(1020, 63)
    assert model.requested_delay(delay(64), -1) == delay(64)
    assert model.requested_delay(0, -255) == delay(64)
    assert model.requested_delay(delay(500, 7), -15) == delay(499, 56)


def test_word_offset_rounds_up():
    assert model.word_offset(delay(1000)) == 500
    assert model.word_offset(delay(987, 63)) == 494
    assert model.word_offset(delay(64)) == 32


def test_plan_example_lead():
    lead, restart = model.read_lead(5, delay(1000), delay(990), True)
    assert (lead, restart) == (0, False)
    assert model.read_lead(lead, delay(990), delay(987), True) == (5, True)


@pytest.mark.parametrize("lead", range(6))
def test_lead_range_ends(lead):
    start = delay(600)
    c = model.word_offset(start)
    for change in range(-8, 9):
        new = delay(2 * (c + change))
        exact = -lead <= change <= 6 - lead
        after = min(5, lead + change) if exact else 5
        assert model.read_lead(lead, start, new, True) == (after, not exact), change


def test_turn_start_without_notch_restarts():
    assert model.read_lead(3, delay(600), delay(600), False) == (5, True)
    assert model.read_lead(5, delay(600), delay(601), False) == (5, True)


def random_turns(turns, seed, pairs_per_turn=TURN):
    rng = __import__("random").Random(seed)
    words = []
    for pair in range(turns * pairs_per_turn):
        marker = int(pair % pairs_per_turn == 0)
        words.append([(marker, 1, lane_word(rng.randint(-300, 300), rng.randint(-300, 300)))
                      for _ in range(model.LANES)])
    return words


def run_turns(aldan, words, first_turn, turns):
    for pair in range(first_turn * TURN, (first_turn + turns) * TURN):
        aldan.step(words[pair])


def turn_passes_x(aldan, turn, pairs):
    first = 2 * turn * TURN
    return [aldan.y_samples[n] == aldan.x_samples[n] for n in range(first, first + 2 * pairs)]


def test_plan_example_through_the_model():
    words = random_turns(40, 2001)
    aldan = block([(model.NOTCH_K, 32768), (model.CONTROL, 0x110F)])
    assert aldan.read(model.NOTCH_DELAY_APPLIED) == 0x0005FA00
    run_turns(aldan, words, 0, 20)
    assert aldan.read(model.STATUS) == 0x1000F

    # -10 samples is exact and uses up the lead
    aldan.write(model.NOTCH_DELAY, delay(990))
    run_turns(aldan, words, 20, 1)
    assert aldan.read(model.NOTCH_DELAY_APPLIED) == 0x0000F780
    assert aldan.read(model.STATUS) & model.STATUS_NOTCH_RESTART == 0
    assert not any(turn_passes_x(aldan, 20, 8))

    # a further -3 restarts the read, and the turn's first 8 pairs pass x
    aldan.write(model.NOTCH_DELAY, delay(987))
    run_turns(aldan, words, 21, 1)
    assert aldan.read(model.NOTCH_DELAY_APPLIED) == 0x0005F6C0
    assert aldan.read(model.STATUS) == 0x5000F
    assert all(turn_passes_x(aldan, 21, 8))
    assert not any(turn_passes_x(aldan, 21, 9)[16:])

    aldan.write(model.STATUS_CLEAR, 1 << 18)
    assert aldan.read(model.STATUS) == 0x1000F

    # with L = 5 again, -3 more is exact
    aldan.write(model.NOTCH_DELAY, delay(984))
    run_turns(aldan, words, 22, 1)
    assert aldan.read(model.NOTCH_DELAY_APPLIED) == 0x0003F600
    assert aldan.read(model.STATUS) == 0x1000F
    assert aldan.events["notch_restarts"] == 1


def test_status_clear_leaves_other_bits_and_needs_bit_18():
    aldan = model.AldanModel(8)
    aldan.notch_restart = 1
    aldan.write(model.STATUS_CLEAR, 0xFF0)
    assert aldan.read(model.STATUS) & model.STATUS_NOTCH_RESTART
    aldan.write(model.STATUS_CLEAR, 1 << 18)
    assert not aldan.read(model.STATUS) & model.STATUS_NOTCH_RESTART


def test_disabled_turn_start_restarts_without_status():
    words = random_turns(30, 2002)
    aldan = block([(model.NOTCH_K, 16384), (model.CONTROL, 0x110F)])
    run_turns(aldan, words, 0, 20)
    aldan.write(model.NOTCH_DELAY, delay(900))
    aldan.write(model.CONTROL, 0x100F)
    run_turns(aldan, words, 20, 1)
    assert aldan.read(model.NOTCH_DELAY_APPLIED) == 0x0005E100
    assert aldan.notch_restart == 0

    # an enable in the turn's first pairs still reads no line before pair 8
    for pair in range(21 * TURN, 21 * TURN + 3):
        aldan.step(words[pair])
    aldan.write(model.CONTROL, 0x110F)
    for pair in range(21 * TURN + 3, 22 * TURN):
        aldan.step(words[pair])
    assert all(turn_passes_x(aldan, 21, 8))
    assert not any(turn_passes_x(aldan, 21, 9)[16:])
    assert aldan.notch_restart == 0


def test_restart_before_the_line_fills_sets_no_status():
    words = random_turns(3, 2003)
    aldan = block([(model.NOTCH_DELAY, delay(100)), (model.CONTROL, 0x110F)])
    aldan.line_filled = False
    run_turns(aldan, words, 0, 1)
    assert aldan.lead == 5 and aldan.restart_pairs_left == 0
    assert aldan.read(model.STATUS) & model.STATUS_NOTCH_RESTART == 0
    assert all(turn_passes_x(aldan, 0, TURN))


def test_tracker_step_held_at_the_top_of_the_line():
    words = random_turns(12, 2004)
    aldan = block([
        (model.NOTCH_DELAY, delay(1020, 60)),
        (model.TRACKER_CONTROL, 0 | 15 << 4 | 40 << 8),
        (model.CONTROL, 0x150F),
    ])
    run_turns(aldan, words, 0, 1)
    assert aldan.delay_applied == delay(1020, 63)
    run_turns(aldan, words, 1, 2)
    assert aldan.delay_applied == delay(1020, 45)
    assert aldan.events["delay_clamped"] == 2


# trim

def test_trim_of_one_sample_takes_later_half_of_previous_word():
    words = idle_turns(3)
    put_sample(words, 0, 301, 55)
    put_sample(words, 0, 302, 66)
    aldan = block([(model.LANE_TRIM, 1), (model.CONTROL, 0x1001)])
    expected = aldan.run(words)
    assert dac_pair(expected[151]) == (55, 66)


def test_lanes_before_second_turn_start_send_zeros():
    words = idle_turns(3)
    put_sample(words, 0, 100, 999)
    aldan = block([(model.CONTROL, 0x1001)])
    assert not any(aldan.run(words))


# equalizer and LMS

def test_equalizer_resets_to_unity():
    aldan = model.AldanModel(8)
    assert aldan.coefficients == [16384, 0, 0, 0, 0, 0, 0, 0]


def test_equalizer_sum_and_saturation():
    assert model.equalize([16384, -8192], [100, 50]) == 75
    assert model.equalize([32767] * 8, [8188] * 8) == 32767
    assert model.equalize([32767] * 8, [-8192] * 8) == -32768


def test_set_layout_two_taps_a_word():
    taps = [1, -2, 3, -4, 5, -6, 7, -8]
    writes = [(model.COEF_ADDRESS, 8 * 9)]
    writes += [(model.COEF_DATA, word) for word in make_cases.coefficient_words(taps)]
    writes += [(model.EQ_SET, 9)]
    aldan = block(writes)
    assert aldan.coefficients == taps
    assert aldan.coef_memory[8 * 9 + 1] == 0xFFFC0003


def test_lms_deltas_skip_main_tap():
    assert model.lms_deltas(5, [3, -2, 0, 7], 4, 0) == [0, -4, 0, 4]
    assert model.lms_deltas(-5, [3, -2, 0, 7], 4, 3) == [-4, 4, 0, 0]
    assert model.lms_deltas(0, [3, -2, 0, 7], 4, 9) == [0, 0, 0, 0]


def test_lms_update_saturates_tap():
    aldan = model.AldanModel(2)
    aldan.coefficients = [16384, -32766]
    aldan._apply_lms([0, 4])
    assert aldan.coefficients == [16384, -32768]


def test_lms_taps_change_eight_pairs_later():
    # x = 400 from pair 128, a turn start. The update from pair 128 sees no earlier
    # y and changes nothing; the one from pair 136 lowers taps 1 to 7 by 4 from pair 144.
    words = idle_turns(4)
    for pair in range(2 * TURN, 4 * TURN):
        for lane in range(model.LANES):
            marker, valid, _ = words[pair][lane]
            words[pair][lane] = (marker, valid, lane_word(100, 100))
    aldan = block([(model.LMS_CONTROL, 3 | 4 << 8), (model.CONTROL, 0x120F)])
    expected = aldan.run(words)
    assert dac_pair(expected[2 * TURN + 15]) == (400, 400)
    # (16384 - 7 * 4) * 400 / 16384 is 399.3
    assert dac_pair(expected[2 * TURN + 16]) == (399, 399)


# gain, tracker and DAC

def test_gain_schedule_steps_and_wraps():
    steps = [model.gain_step_index(turn, 2, 3) for turn in range(15)]
    assert steps == [0, 0, 0, 1, 1, 1, 2, 2, 2, 3, 3, 3, 0, 0, 0]


def test_tracker_cycle_for_one_turn_window():
    phases = [model.tracker_phase(position, 1) for position in range(5)]
    assert phases == [(1, None), (1, "A"), (-1, None), (-1, "B"), (-1, None)]


def test_tracker_moves_towards_smaller_sum_and_clamps():
    assert model.tracker_move(0, 10, 20, 4, 32) == 4
    assert model.tracker_move(0, 20, 10, 4, 32) == -4
    assert model.tracker_move(8, 15, 15, 4, 32) == 8
    assert model.tracker_move(30, 1, 2, 4, 32) == 32
    assert model.tracker_move(-30, 2, 1, 4, 32) == -32


def test_dac_rounding_and_saturation():
    assert model.dac_sample(1, 32) == 1
    assert model.dac_sample(-1, 32) == 0
    assert model.dac_sample(-3, 32) == -1
    assert model.dac_sample(18427, 16) == 4607
    assert model.dac_sample(32767, 255) == 8191
    assert model.dac_sample(-32768, 255) == -8192


def test_dac_packing_earlier_sample_low():
    assert model.pack_dac(-1, 1) == 0x0007FFF
    assert model.pack_dac(0, -8192) == 0x8000000


# DAC format and clip flag

OFFSET_ZERO = 0x2000 << 14 | 0x2000
DAC_CLIP = 1 << 19
FULL_GAIN = 0xFF


def clipped_stream(pairs):
    # four lanes at +-1100 and a gain of 255/64 give +-17531, past full scale
    words = idle_turns(3)
    for pair, half, value in pairs:
        for lane in range(model.LANES):
            put_sample(words, lane, 2 * pair + half, value)
    return words


def test_id_of_change_1():
    assert model.AldanModel(8).read(model.ID) == 0x414C4402


def test_control_resets_to_offset_binary_and_reads_back():
    aldan = model.AldanModel(8)
    assert aldan.read(model.CONTROL) == 0x2000
    aldan.write(model.CONTROL, 0x1FFF)
    assert aldan.read(model.CONTROL) == 0x1FFF
    aldan.write(model.CONTROL, 0xFFFFFFFF)
    assert aldan.read(model.CONTROL) == 0x3FFF


def test_dac_samples_in_both_formats():
    words = idle_turns(3)
    put_sample(words, 0, 300, 1234)
    put_sample(words, 0, 301, -1234)

    # two's complement, then offset binary (the code plus 8192)
    for control, earlier, later, zero in ((0x1001, 1234, 0x3B2E, 0), (0x3001, 0x24D2, 0x1B2E, OFFSET_ZERO)):
        expected = block([(model.CONTROL, control)]).run(words)
        assert expected[150] == later << 14 | earlier
        assert expected[149] == zero and expected[151] == zero


def test_full_scale_codes_in_offset_binary():
    words = clipped_stream([(150, 0, 1100), (150, 1, -1100)])
    expected = block([(model.GAIN_FIXED, FULL_GAIN), (model.CONTROL, 0x300F)]).run(words)
    assert expected[150] == 0x0000 << 14 | 0x3FFF


def test_disabled_dac_holds_the_format_zero():
    words = idle_turns(3)
    put_sample(words, 0, 300, 1234)
    assert set(block([(model.CONTROL, 0x2001)]).run(words)) == {OFFSET_ZERO}
    assert set(block([(model.CONTROL, 0x0001)]).run(words)) == {0}


def test_dac_bus_after_reset():
    # the DAC is disabled in offset binary, with data on the lanes
    words = idle_turns(3)
    put_sample(words, 0, 300, 1234)
    assert set(model.AldanModel(8).run(words)) == {OFFSET_ZERO}


def test_dac_bus_during_and_after_a_reset_in_traffic():
    aldan = model.AldanModel(8)
    assert aldan.dac_data == OFFSET_ZERO
    words = idle_turns(3)
    put_sample(words, 0, 2 * (2 * TURN + 5), -2000)
    aldan.run(words[:2 * TURN])

    # two's complement traffic, and a reset in mid-turn
    aldan.write(model.GAIN_ADDRESS, 0)
    aldan.write(model.GAIN_DATA, 77)
    aldan.write(model.CONTROL, 0x1001)
    traffic = aldan.run(words[2 * TURN:2 * TURN + 10])
    assert traffic[5] == 0x4000 - 2000
    aldan.core_reset()
    assert aldan.dac_data == OFFSET_ZERO
    assert aldan.read(model.CONTROL) == 0x2000
    assert set(aldan.run(idle_turns(1))) == {OFFSET_ZERO}
    assert aldan.read(model.GAIN_DATA) == 77


def test_format_switch_at_a_pair_boundary():
    words = idle_turns(3)
    for n in range(4 * TURN, 6 * TURN):
        put_sample(words, 0, n, 1000)
    aldan = block([(model.CONTROL, 0x1001)])
    before = aldan.run(words[:140])
    aldan.write(model.CONTROL, 0x3001)
    offset = aldan.run(words[140:160])
    aldan.write(model.CONTROL, 0x1001)
    after = aldan.run(words[160:])
    assert before[-1] == 1000 << 14 | 1000
    assert set(offset) == {9192 << 14 | 9192}
    assert after[0] == 1000 << 14 | 1000


@pytest.mark.parametrize("half", (0, 1))
@pytest.mark.parametrize("value", (1100, -1100))
def test_clip_flag_sets_a_cycle_after_the_clipped_sample(half, value):
    words = clipped_stream([(150, half, value)])
    aldan = block([(model.GAIN_FIXED, FULL_GAIN), (model.CONTROL, 0x300F)])
    expected = aldan.run(words[:151])
    code = 0x3FFF if value > 0 else 0x0000
    assert expected[150] >> (14 * half) & 0x3FFF == code
    assert not aldan.read(model.STATUS) & DAC_CLIP

    aldan.step(words[151])
    assert aldan.read(model.STATUS) & DAC_CLIP
    aldan.run(words[152:])
    assert aldan.read(model.STATUS) & DAC_CLIP


def test_clip_flag_needs_dac_enable():
    words = clipped_stream([(150, 0, 1100), (170, 1, -1100)])
    aldan = block([(model.GAIN_FIXED, FULL_GAIN), (model.CONTROL, 0x200F)])
    aldan.run(words[:160])
    assert aldan.events["dac_saturated"] == 1
    assert not aldan.read(model.STATUS) & DAC_CLIP
    aldan.write(model.CONTROL, 0x300F)
    aldan.run(words[160:])
    assert aldan.read(model.STATUS) & DAC_CLIP


def test_clip_flag_clear_rule():
    words = clipped_stream([(150, 0, 1100), (160, 0, 1100)])
    aldan = block([(model.GAIN_FIXED, FULL_GAIN), (model.CONTROL, 0x300F)])
    aldan.run(words[:152])
    assert aldan.read(model.STATUS) & DAC_CLIP

    # only bit 19 clears it, and it clears nothing else
    aldan.notch_restart = 1
    aldan.write(model.STATUS_CLEAR, 0xFFFFFFFF & ~DAC_CLIP)
    assert aldan.read(model.STATUS) & DAC_CLIP
    aldan.notch_restart = 1
    aldan.write(model.STATUS_CLEAR, DAC_CLIP)
    assert aldan.read(model.STATUS) & (DAC_CLIP | model.STATUS_NOTCH_RESTART) == model.STATUS_NOTCH_RESTART

    # a clear in the cycle in which the clip of pair 160 sets the flag leaves it set
    aldan.run(words[152:161])
    assert not aldan.read(model.STATUS) & DAC_CLIP
    aldan.write(model.STATUS_CLEAR, DAC_CLIP)
    aldan.step(words[161])
    assert aldan.read(model.STATUS) & DAC_CLIP

    # a cycle later it clears
    aldan.write(model.STATUS_CLEAR, DAC_CLIP)
    aldan.run(words[162:])
    assert not aldan.read(model.STATUS) & DAC_CLIP


# generated cases

def test_cases_match_the_model():
    eq_taps = model.package_eq_taps()
    for builder in make_cases.BUILDERS:
        case = builder(eq_taps)
        _, contents = make_cases.render(case, eq_taps)
        folder = make_cases.CASES / case.name
        assert sorted(p.name for p in folder.glob("*.hex")) == sorted(contents), case.name
        for name, text in contents.items():
            assert (folder / name).read_text() == text, f"{case.name}/{name} is stale"


def test_case_file_formats():
    widths = {"regs.hex": 11, "reads.hex": 11, "stream.hex": 26, "expect.hex": 7}
    for folder in sorted(p for p in make_cases.CASES.iterdir() if p.is_dir()):
        pairs = int((folder / "count.hex").read_text(), 16)
        assert len((folder / "stream.hex").read_text().split()) == pairs
        assert len((folder / "expect.hex").read_text().split()) == pairs
        for name, width in widths.items():
            path = folder / name
            if not path.exists():
                continue
            lines = path.read_text().split()
            assert all(len(line) == width for line in lines), path
            if name in ("regs.hex", "reads.hex"):
                assert lines[-1] == "fffffffffff"
