# ------------------------------------------------------------------------------
# test_tdl_model.py  Tests of the Moose-TDL reference model
# ------------------------------------------------------------------------------

import random

import pytest

from tdl_model import (LATENCY, MAX_DELAY, PATHS, UNITY_GAIN, UNITY_SCALE,
                       PathModel, PathProfile, TdlModel, check_word, memory_word,
                       pack_lanes, round_shift, saturate, unpack_lanes)

ENABLED = PathProfile(enable=1)
ZERO = (0, 0)


# ==============================================================================
# Expected values from the sample stream
# ==============================================================================

def random_samples(seed, vectors, amplitude=2047):
    rng = random.Random(seed)
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
            for _ in range(4 * vectors)]


def vector_data(samples, m):
    return pack_lanes(samples[4 * m:4 * m + 4])


def sample(samples, n):
    return samples[n] if n >= 0 else ZERO


def coefficients(taps, f):
    if taps == 1:
        return [256]
    if taps == 2:
        return [256 - f, f]
    c0 = ((256 - f) * (512 - f)) >> 9
    c2 = -((f * (256 - f)) >> 9)
    return [c0, 256 - c0 - c2, c2]


def fir(taps, fraction, history):
    c = coefficients(taps, fraction)
    return tuple((sum(c[t] * history[t][part] for t in range(taps)) + 128) >> 8
                 for part in (0, 1))


def interpolate(samples, n, delay, fraction, taps=2):
    return fir(taps, fraction, [sample(samples, n - delay - t) for t in range(taps)])


def complex_gain(value, gain_i, gain_q=0):
    f_i, f_q = value
    return ((f_i * gain_i - f_q * gain_q + 8192) >> 14,
            (f_i * gain_q + f_q * gain_i + 8192) >> 14)


# ==============================================================================
# Model set-up
# ==============================================================================

def write_all(model, paths, scale=UNITY_SCALE):
    for p in range(PATHS):
        assert model.write_path(p, paths.get(p, PathProfile()))
    assert model.write_scale(scale)


def model_with(paths, scale=UNITY_SCALE, taps=2):
    model = TdlModel(taps)
    write_all(model, paths, scale)
    model.apply()
    return model


def run(model, samples, first, last):
    return {m: unpack_lanes(model.push(vector_data(samples, m))) for m in range(first, last)}


def running(paths, scale=UNITY_SCALE, taps=2):
    model = model_with(paths, scale, taps)
    model.push(0)
    return model


def change(model, path, **fields):
    assert model.write_path(path, **fields)
    model.apply()


# ==============================================================================
# Latency and identity
# ==============================================================================

def test_latency_and_valid_alignment():
    samples = random_samples(1, 300)
    model = model_with({0: ENABLED})
    reference = model_with({0: ENABLED})
    rng = random.Random(2)

    inputs = []
    outputs = []
    m = 0
    for cycle in range(400):
        valid = m < 300 and rng.random() < 0.7
        data = vector_data(samples, m) if valid else rng.getrandbits(96)
        inputs.append((valid, reference.push(data) if valid else None))
        outputs.append(model.step(valid, data))
        m += valid

    for cycle, (out_valid, out_data) in enumerate(outputs):
        if cycle < LATENCY:
            assert (out_valid, out_data) == (0, 0)
            continue
        in_valid, expected = inputs[cycle - LATENCY]
        assert out_valid == in_valid
        assert out_data == (expected if in_valid else 0)


def test_single_vector_latency_is_14():
    model = running({0: ENABLED})
    data = pack_lanes([(5, -5), (6, -6), (7, -7), (8, -8)])
    results = [model.step(cycle == 3, data if cycle == 3 else 0) for cycle in range(30)]
    assert [cycle for cycle, (valid, _) in enumerate(results) if valid] == [3 + LATENCY]
    assert results[3 + LATENCY][1] == data


@pytest.mark.parametrize("taps", [1, 2, 3])
def test_zero_delay_identity(taps):
    samples = random_samples(3, 200)
    model = model_with({0: ENABLED}, taps=taps)
    outputs = run(model, samples, 0, 200)
    assert outputs[0] == [ZERO] * 4
    for m in range(1, 200):
        assert outputs[m] == samples[4 * m:4 * m + 4]


def test_partition_latency_and_held_apply():
    path = PathModel()
    echo = PathProfile(delay=3, gain_i=0x2000, enable=1)
    valid_cycles = [0, 4, 9, 10]
    results = []
    for cycle in range(30):
        valid = cycle in valid_cycles
        m = valid_cycles.index(cycle) if valid else 0
        data = pack_lanes([(8 * (4 * m + k), -8 * (4 * m + k)) for k in range(4)])
        profile = echo if cycle >= 2 else PathProfile(enable=1)
        results.append(path.step(valid, data if valid else 0, cycle in (0, 2), profile))

    # the apply of cycle 2 waits for the vector of cycle 4
    assert [cycle for cycle, result in enumerate(results) if result[0]] == [9, 13, 18, 19]
    assert all(result[1] == 0 for result in results if not result[0])
    assert unpack_lanes(results[9][1], 32) == [ZERO] * 4
    for m, cycle in enumerate([13, 18, 19], start=1):
        expected = [(4 * (4 * m + k - 3), -4 * (4 * m + k - 3)) for k in range(4)]
        assert unpack_lanes(results[cycle][1], 32) == expected


def test_partition_error_pulse():
    path = PathModel()
    results = [path.step(cycle == 2, 0, cycle == 0, PathProfile(enable=1, inject=1))
               for cycle in range(12)]
    assert [result[2] for result in results] == [0] * 7 + [0xF] + [0] * 4


# ==============================================================================
# Delay and interpolation
# ==============================================================================

@pytest.mark.parametrize("delay", [1, 2, 3, 4, 5, 6, 7, 11, 400, 1023])
def test_integer_delay(delay):
    count = delay // 4 + 60
    samples = random_samples(delay, count)
    model = model_with({0: PathProfile(delay=delay, enable=1)})
    outputs = run(model, samples, 0, count)
    for m in range(1, count):
        assert outputs[m] == [sample(samples, 4 * m + k - delay) for k in range(4)]


@pytest.mark.parametrize("taps", [1, 2, 3])
@pytest.mark.parametrize("fraction", [1, 64, 128, 200, 255])
@pytest.mark.parametrize("delay", [0, 5])
def test_fraction_interpolation(taps, fraction, delay):
    samples = random_samples(fraction + delay, 80, amplitude=1500)
    model = model_with({0: PathProfile(delay=delay, fraction=fraction, enable=1)}, taps=taps)
    outputs = run(model, samples, 0, 80)
    for m in range(1, 80):
        expected = [interpolate(samples, 4 * m + k, delay, fraction, taps) for k in range(4)]
        assert outputs[m] == expected


def test_taps3_coefficients_at_half():
    assert coefficients(3, 128) == [96, 192, -32]
    assert coefficients(3, 0) == [256, 0, 0]


# ==============================================================================
# Delay change transient of lane 0
# ==============================================================================

@pytest.mark.parametrize("taps", [2, 3])
@pytest.mark.parametrize("old, new", [((11, 20), (10, 230)), ((10, 230), (11, 20)),
                                      ((12, 40), (17, 90)), ((17, 90), (12, 40))])
def test_delay_change_transient(taps, old, new):
    samples = random_samples(4, 120, amplitude=1500)
    change_at = 60
    model = model_with({0: PathProfile(delay=old[0], fraction=old[1], enable=1)}, taps=taps)
    before = run(model, samples, 0, change_at)
    change(model, 0, delay=new[0], fraction=new[1], gain_i=0x3000)
    after = run(model, samples, change_at, 120)

    for m in range(1, change_at):
        assert before[m] == [interpolate(samples, 4 * m + k, *old, taps) for k in range(4)]

    # first vector at the new delay: older taps of the low lanes were read at the old one
    m = change_at
    window = [sample(samples, 4 * m - new[0] + i) for i in range(4)]
    previous = [sample(samples, 4 * (m - 1) - old[0] + i) for i in range(4)]
    extended = previous[2:] + window
    for k in range(4):
        history = [extended[k + 2 - t] for t in range(taps)]
        assert after[m][k] == complex_gain(fir(taps, new[1], history), 0x3000)

    ideal = complex_gain(interpolate(samples, 4 * m, *new, taps), 0x3000)
    assert after[m][0] != ideal

    for m in range(change_at + 1, 120):
        assert after[m] == [complex_gain(interpolate(samples, 4 * m + k, *new, taps), 0x3000)
                            for k in range(4)]


# ==============================================================================
# Gaps in the input stream
# ==============================================================================

def test_gaps_do_not_move_echo():
    delay = 400
    count = 250
    samples = random_samples(5, count)
    model = model_with({0: PathProfile(delay=delay, enable=1)})
    rng = random.Random(6)

    received = []
    m = 0
    for cycle in range(4 * count + LATENCY):
        valid = m < count and rng.random() < 0.4
        out_valid, out_data = model.step(valid, vector_data(samples, m) if valid else 0)
        if out_valid:
            received.append(unpack_lanes(out_data))
        m += valid

    assert len(received) == count
    for m in range(count):
        assert received[m] == [sample(samples, 4 * m + k - delay) for k in range(4)]


# ==============================================================================
# Disable and re-enable
# ==============================================================================

def test_disable_and_reenable():
    samples = random_samples(7, 260, amplitude=900)
    echo = PathProfile(delay=7, fraction=100, gain_i=0x2000, gain_q=-0x1000, enable=1)
    model = model_with({0: ENABLED, 1: echo})

    def expected_echo(m):
        return [complex_gain(interpolate(samples, 4 * m + k, 7, 100), 0x2000, -0x1000)
                for k in range(4)]

    def check(m, echo_lanes):
        out = unpack_lanes(model.push(vector_data(samples, m)))
        assert model.path_outputs[1] == echo_lanes
        direct = samples[4 * m:4 * m + 4]
        assert out == [(a[0] + b[0], a[1] + b[1]) for a, b in zip(direct, echo_lanes)]

    model.push(vector_data(samples, 0))
    for m in range(1, 100):
        check(m, expected_echo(m))

    change(model, 1, enable=0)
    for m in range(100, 150):
        check(m, [ZERO] * 4)

    change(model, 1, enable=1, gain_i=0x2000, gain_q=-0x1000)
    check(150, [ZERO] * 4)
    for m in range(151, 260):
        check(m, expected_echo(m))


def test_first_enable_after_reset_is_masked():
    model = model_with({2: ENABLED})
    data = pack_lanes([(100, 0)] * 4)
    assert model.push(data) == 0
    assert model.push(data) == data


# ==============================================================================
# Gain ramp
# ==============================================================================

def ramp_gains(model, path, count):
    gains = []
    for _ in range(count):
        model.push(pack_lanes([(1024, 0)] * 4))
        gains.append(model.paths[path].gain)
        assert model.path_outputs[path][0] == complex_gain((1024, 0), *gains[-1])
    return gains


def test_ramp_k0_applies_on_apply_vector():
    model = running({0: ENABLED})
    ramp_gains(model, 0, 3)
    change(model, 0, gain_i=0x2000, gain_q=0x0100, ramp=0)
    assert ramp_gains(model, 0, 3) == [(0x2000, 0x0100)] * 3


def test_ramp_k1():
    model = running({0: ENABLED})
    ramp_gains(model, 0, 3)
    change(model, 0, gain_i=0x2000, ramp=1)
    assert ramp_gains(model, 0, 4) == [(0x3000, 0), (0x2000, 0), (0x2000, 0), (0x2000, 0)]


def test_ramp_k3_rounds_toward_minus_infinity():
    model = running({0: PathProfile(gain_i=0x2000, enable=1)})
    ramp_gains(model, 0, 2)
    change(model, 0, gain_i=-0x1001, gain_q=0x0800, ramp=3)
    expected_i = [6655, 5119, 3583, 2047, 511, -1025, -2561, -4097, -4097]
    expected_q = [256, 512, 768, 1024, 1280, 1536, 1792, 2048, 2048]
    assert ramp_gains(model, 0, 9) == list(zip(expected_i, expected_q))


def test_ramp_interrupted_restarts_from_current_gain():
    model = running({0: ENABLED})
    ramp_gains(model, 0, 2)
    change(model, 0, gain_i=0, ramp=3)
    assert ramp_gains(model, 0, 3) == [(14336, 0), (12288, 0), (10240, 0)]
    change(model, 0, gain_i=UNITY_GAIN, ramp=1)
    assert ramp_gains(model, 0, 3) == [(13312, 0), (16384, 0), (16384, 0)]


def test_ramp_holds_while_disabled():
    model = running({0: ENABLED})
    ramp_gains(model, 0, 2)
    change(model, 0, gain_i=0, ramp=3)
    assert ramp_gains(model, 0, 2) == [(14336, 0), (12288, 0)]

    change(model, 0, enable=0)
    for _ in range(5):
        model.push(pack_lanes([(1024, 0)] * 4))
    assert model.paths[0].gain == (12288, 0)

    change(model, 0, enable=1, gain_i=0, ramp=2)
    model.push(pack_lanes([(1024, 0)] * 4))
    assert model.paths[0].gain == (9216, 0)
    assert model.path_outputs[0] == [ZERO] * 4
    assert ramp_gains(model, 0, 4) == [(6144, 0), (3072, 0), (0, 0), (0, 0)]


def test_ramp_from_reset_gain():
    model = model_with({0: PathProfile(gain_i=0, gain_q=0x4000, ramp=1, enable=1)})
    model.push(0)
    assert model.paths[0].gain == (0x2000, 0x2000)
    model.push(0)
    assert model.paths[0].gain == (0, 0x4000)


# ==============================================================================
# Rounding and saturation
# ==============================================================================

def single_lane(model, value):
    model.push(0)
    out = unpack_lanes(model.push(pack_lanes([value] * 4)))
    return out[0]


def test_saturate_helper():
    assert saturate(40000, 16) == 32767
    assert saturate(-40000, 16) == -32768
    assert saturate(32767, 16) == 32767
    assert saturate(2048, 12) == 2047
    assert saturate(-2049, 12) == -2048


def test_saturation_at_12_bits():
    model = model_with({0: ENABLED}, scale=0xFFF)
    assert single_lane(model, (128, -129)) == (2047, -2048)
    assert single_lane(model, (127, -128)) == (2032, -2047)

    four = model_with({p: ENABLED for p in range(PATHS)})
    assert single_lane(four, (1500, -1500)) == (2047, -2048)
    assert single_lane(four, (511, -512)) == (2044, -2048)


def test_path_output_stays_inside_16_bits():
    model = model_with({0: PathProfile(gain_i=-0x8000, gain_q=-0x8000, enable=1)})
    single_lane(model, (-2048, 2047))
    assert model.path_outputs[0][0] == (8190, 2)


def test_rounding_half_up():
    assert [round_shift(v, 8) for v in (128, 127, -128, -129, 384, -384)] == [1, 0, 0, -1, 2, -1]

    # FIR at fraction one half
    model = model_with({0: PathProfile(delay=1, fraction=128, enable=1)})
    model.push(pack_lanes([(0, 0), (0, 0), (0, 0), (1, -1)]))
    out = unpack_lanes(model.push(pack_lanes([(2, -2), (2, -2), (1, -1), (0, 0)])))
    assert out == [(1, 0), (2, -1), (2, -2), (2, -1)]

    # gain of one half
    model = model_with({0: PathProfile(gain_i=0x2000, enable=1)})
    assert single_lane(model, (1, -1)) == (1, 0)
    assert single_lane(model, (3, -3)) == (2, -1)

    # scale of one half
    model = model_with({0: ENABLED}, scale=0x080)
    assert single_lane(model, (1, -1)) == (1, 0)
    assert single_lane(model, (3, -3)) == (2, -1)


# ==============================================================================
# Parity
# ==============================================================================

def test_parity_word_check():
    word = memory_word((-3, 0x5A5), 0)
    assert word >> 26 == 0
    assert check_word(word) == ((-3, 0x5A5), False)
    assert check_word(word ^ 1 << 4) == ((0, 0x5A5), True)
    assert check_word(word ^ 1 << 20) == ((-3, 0), True)
    assert check_word(memory_word((-3, 0x5A5), 1)) == (ZERO, True)
    assert check_word(memory_word(ZERO, 1)) == (ZERO, True)


def test_parity_inject_zeroes_and_flags():
    samples = random_samples(8, 60)
    model = model_with({0: PathProfile(delay=9, enable=1), 3: PathProfile(inject=1)})
    outputs = {}
    errors = {}
    for m in range(60):
        if m in (20, 30):
            change(model, 0, inject=int(m == 20))
        outputs[m] = unpack_lanes(model.push(vector_data(samples, m)))
        errors[m] = model.path_errors[0]
        assert model.path_errors[3] == 0

    # delay 9 reads banks 0 to 2 two rows back and bank 3 three rows back
    assert [errors[m] for m in range(21, 34)] == [0, 0b0111] + [0b1111] * 9 + [0b1000, 0]
    bad = range(4 * 20, 4 * 30)
    for m in range(1, 60):
        expected = []
        for k in range(4):
            n = 4 * m + k - 9
            expected.append(ZERO if n in bad else sample(samples, n))
        assert outputs[m] == expected
    assert model.parity_flags == 0x000F


def test_fill_words_are_never_flagged():
    model = model_with({0: PathProfile(delay=MAX_DELAY, enable=1, inject=1)})
    errors = []
    for m in range(512):
        model.push(pack_lanes([(m, m)] * 4))
        errors.append(model.path_errors[0])
    assert errors[:509] == [0] * 509
    assert errors[509:] == [0b0001, 0b1111, 0b1111]


def test_parity_flags_sticky_and_cleared_by_commit():
    model = model_with({1: PathProfile(enable=1, inject=1)})
    for cycle in range(20):
        model.step(1, pack_lanes([(1, 1)] * 4))
    assert model.parity_flags == 0x00F0

    write_all(model, {1: ENABLED})
    for cycle in range(12):
        model.step(0, 0)
    assert model.parity_flags == 0x00F0
    assert model.commit(model.tick_count + 1, clear_parity=True)
    model.step(1, 0, tick=1)
    assert model.parity_flags == 0
    for cycle in range(20):
        model.step(1, 0)
    assert model.parity_flags == 0


def test_parity_flag_follows_error_by_seven_cycles():
    model = model_with({0: PathProfile(enable=1, inject=1)})
    flags = []
    for cycle in range(10):
        model.step(cycle == 0, 0)
        flags.append(model.parity_flags)
    assert flags == [0] * 7 + [0xF] * 3


def test_error_on_clearing_apply_edge_is_kept():
    model = model_with({0: PathProfile(enable=1, inject=1)})
    for cycle in range(20):
        model.step(1, 0)
    write_all(model, {0: ENABLED})
    assert model.commit(1, clear_parity=True)
    model.step(1, 0, tick=1)
    assert model.parity_flags == 0xF


def test_core_reset_refills_with_zero():
    samples = random_samples(10, 100)
    model = model_with({0: PathProfile(delay=100, enable=1, inject=1)})
    run(model, samples, 0, 100)
    assert model.parity_flags == 0xF

    model.reset()
    assert model.parity_flags == 0
    write_all(model, {0: PathProfile(delay=100, enable=1)})
    model.apply()
    outputs = {}
    for m in range(40):
        outputs[m] = unpack_lanes(model.push(vector_data(samples, m)))
        assert outputs[m] == [sample(samples, 4 * m + k - 100) for k in range(4)]
        assert model.path_errors[0] == 0
    assert outputs[24] == [ZERO] * 4 and outputs[26] != [ZERO] * 4


# ==============================================================================
# Delay bounds
# ==============================================================================

def test_delay_bounds():
    samples = random_samples(9, 560)
    model = model_with({0: PathProfile(delay=MAX_DELAY, enable=1)})
    outputs = run(model, samples, 0, 560)
    for m in range(1, 560):
        assert outputs[m] == [sample(samples, 4 * m + k - MAX_DELAY) for k in range(4)]
    assert any(outputs[m] != [ZERO] * 4 for m in range(510, 560))

    assert not model.write_path(0, PathProfile(delay=MAX_DELAY + 1, enable=1))
    assert model.write_path(0, PathProfile(delay=0, enable=1))


# ==============================================================================
# Tick count and commit
# ==============================================================================

def scaled_model():
    model = model_with({0: ENABLED})
    model.push(0)
    write_all(model, {0: ENABLED}, scale=0x200)
    return model


def steps_until_apply(model, ticks):
    data = pack_lanes([(100, 0)] * 4)
    outputs = []
    for tick in ticks:
        outputs.append(model.step(1, data, tick=tick))
    for _ in range(LATENCY):
        outputs.append(model.step(0, 0))
    return [unpack_lanes(data)[0][0] for valid, data in outputs[LATENCY:]]


def test_target_in_the_future():
    model = scaled_model()
    assert model.commit(3)
    ticks = [0, 1, 0, 1, 0, 0, 1, 0]
    assert steps_until_apply(model, ticks) == [100] * 6 + [200] * 2
    assert model.apply_ticks == [3] and not model.busy
    assert not model.late


@pytest.mark.parametrize("target", [5, 4, 0xFFF0])
def test_target_just_passed_applies_at_next_tick(target):
    model = scaled_model()
    for _ in range(5):
        model.step(0, 0, tick=1)
    assert model.commit(target)
    assert steps_until_apply(model, [0, 0, 1, 0]) == [100, 100, 200, 200]
    assert model.apply_ticks == [6]
    assert model.late


def test_target_across_wrap():
    model = scaled_model()
    for _ in range(65534):
        model.step(0, 0, tick=1)
    assert model.commit(1)
    assert steps_until_apply(model, [1, 0, 1, 0, 1, 0]) == [100] * 4 + [200] * 2
    assert model.apply_ticks == [1]
    assert not model.late


def test_late_follows_each_apply():
    model = scaled_model()
    for _ in range(5):
        model.step(0, 0, tick=1)
    assert model.commit(2)
    model.step(0, 0, tick=1)
    assert model.apply_ticks == [6] and model.late
    assert model.commit(8)
    model.step(0, 0, tick=1)
    assert model.busy and model.late
    model.step(0, 0, tick=1)
    assert model.apply_ticks == [6, 8] and not model.late
    assert model.commit(8)
    model.reset()
    assert not model.late


def test_target_half_range_ahead_waits():
    model = scaled_model()
    assert model.commit(0x8001)
    assert steps_until_apply(model, [1, 1, 1]) == [100] * 3
    assert model.busy


def test_apply_on_tick_without_vector_tags_next_vector():
    model = scaled_model()
    assert model.commit(1)
    data = pack_lanes([(100, 0)] * 4)
    model.step(0, 0, tick=1)
    model.step(0, 0)
    outputs = [model.step(1, data) for _ in range(LATENCY + 1)]
    assert outputs[-1] == (1, pack_lanes([(200, 0)] * 4))


def test_busy_refuses_writes():
    model = scaled_model()
    assert model.commit(10)
    assert not model.commit(11)
    assert not model.write_scale(0x100)
    assert not model.write_path(0, ENABLED)
    assert model.pending_scale == 0x200


def test_core_reset_withdraws_commit_and_keeps_pending_set():
    model = scaled_model()
    assert model.commit(1)
    model.reset()
    assert not model.busy and model.tick_count == 0
    model.step(0, 0, tick=1)
    assert model.apply_ticks == [] and model.scale == UNITY_SCALE
    assert model.pending_scale == 0x200
    assert model.active_paths[0].enable == 0
