# ------------------------------------------------------------------------------
# tdl_model.py  Bit-exact reference model of Moose-TDL
# ------------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, replace

PATHS = 4
LANES = 4
ROWS = 512
MAX_DELAY = 2039
LATENCY = 14
PATH_LATENCY = 9
UNITY_GAIN = 0x4000
UNITY_SCALE = 0x100

# err_parity is registered with the parity check at edge 6 and the sticky
# flag at the top loads one edge later.
PARITY_EDGE = 6
PARITY_FLAG_EDGE = 7


# ==============================================================================
# Fixed-point helpers
# ==============================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def unpack_lanes(data, lane_bits=24):
    half = lane_bits // 2
    lanes = []
    for k in range(LANES):
        word = data >> (lane_bits * k)
        lanes.append((signed(word, half), signed(word >> half, half)))
    return lanes


def pack_lanes(lanes, lane_bits=24):
    half = lane_bits // 2
    mask = (1 << half) - 1
    data = 0
    for k, (i, q) in enumerate(lanes):
        data |= ((i & mask) | (q & mask) << half) << (lane_bits * k)
    return data


def fir_coefficients(taps, fraction):
    f = fraction
    if taps == 1:
        return (256,)
    if taps == 2:
        return (256 - f, f)
    c0 = ((256 - f) * (512 - f)) >> 9
    c2 = -((f * (256 - f)) >> 9)
    return (c0, 256 - c0 - c2, c2)


# ==============================================================================
# Memory word and parity
# ==============================================================================

def parity(value):
    return bin(value).count("1") & 1


def memory_word(sample, inject):
    i = sample[0] & 0xFFF
    q = sample[1] & 0xFFF
    return i | (parity(i) ^ inject) << 12 | q << 13 | (parity(q) ^ inject) << 25


def check_word(word):
    i = word & 0xFFF
    q = (word >> 13) & 0xFFF
    bad_i = parity(i) != (word >> 12) & 1
    bad_q = parity(q) != (word >> 25) & 1
    sample = (0 if bad_i else signed(i, 12), 0 if bad_q else signed(q, 12))
    return sample, bad_i or bad_q


# ==============================================================================
# Profiles
# ==============================================================================

@dataclass(frozen=True)
class PathProfile:
    delay: int = 0
    fraction: int = 0
    gain_i: int = UNITY_GAIN
    gain_q: int = 0
    ramp: int = 0
    enable: int = 0
    inject: int = 0

    def valid(self):
        return (0 <= self.delay <= MAX_DELAY and 0 <= self.fraction <= 255
                and 0 <= self.ramp <= 15)


# ==============================================================================
# One path partition, per valid vector
# ==============================================================================

class PathModel:

    def __init__(self, taps=1):
        if taps not in (1, 2, 3):
            raise ValueError("TAPS must be 1, 2 or 3")
        self.taps = taps
        self.memory = [[None] * LANES for _ in range(ROWS)]
        self.reset()

    # A core reset leaves the macros as they are. Rows never written since
    # power-up hold None, so a read that misses the fill counter fails loudly.
    def reset(self):
        self.vector_count = 0
        self.history = [(0, 0)] * LANES
        self.last_enable = 0
        self.gain = (UNITY_GAIN, 0)
        self.ramp_start = self.gain
        self.ramp_target = self.gain
        self.ramp_shift = 0
        self.ramp_step = 1
        self.apply_held = False
        self.output_pipe = deque([(0, 0)] * PATH_LATENCY)
        self.error_pipe = deque([0] * (PARITY_EDGE - 1))

    def push(self, lanes, profile, apply=False):
        m = self.vector_count
        self.vector_count += 1

        # write side
        row = self.memory[m % ROWS]
        for bank in range(LANES):
            row[bank] = memory_word(lanes[bank], profile.inject)

        previous_enable = self.last_enable
        self.last_enable = profile.enable
        if not profile.enable:
            return [(0, 0)] * LANES, 0

        # read window and history
        window, errors = self.read_window(m, profile.delay)
        extended = self.history[2:] + window
        self.history = window

        # fractional-delay FIR
        coefficients = fir_coefficients(self.taps, profile.fraction)
        filtered = []
        for k in range(LANES):
            taps = [extended[k + 2 - t] for t in range(self.taps)]
            sum_i = sum(c * z[0] for c, z in zip(coefficients, taps))
            sum_q = sum(c * z[1] for c, z in zip(coefficients, taps))
            filtered.append((round_shift(sum_i, 8), round_shift(sum_q, 8)))

        # complex gain
        gain_i, gain_q = self.advance_gain(profile, apply)
        output = []
        for f_i, f_q in filtered:
            p_i = f_i * gain_i - f_q * gain_q
            p_q = f_i * gain_q + f_q * gain_i
            output.append((saturate(round_shift(p_i, 14), 16),
                           saturate(round_shift(p_q, 14), 16)))

        # The gated stages hold stale data on the apply vector of a re-enabled
        # path, so that vector is masked.
        if not previous_enable:
            output = [(0, 0)] * LANES
        return output, errors

    # Partition pins, one call per clk edge. Latencies count from the partition
    # pins, which the top input register drives at edge 0.
    def step(self, in_valid, in_data, cfg_apply, profile):
        self.apply_held = self.apply_held or bool(cfg_apply)
        errors = 0
        result = (0, 0)
        if in_valid:
            output, errors = self.push(unpack_lanes(in_data), profile, self.apply_held)
            self.apply_held = False
            result = (1, pack_lanes(output, 32))

        self.error_pipe.append(errors)
        self.output_pipe.append(result)
        return self.output_pipe.popleft() + (self.error_pipe.popleft(),)

    def read_window(self, m, delay):
        q, r = divmod(delay, 4)
        window = []
        errors = 0
        for i in range(LANES):
            bank = (i - r) % 4
            vector = m - q if bank <= 3 - r else m - q - 1
            if vector < 0:
                window.append((0, 0))
                continue
            sample, failed = check_word(self.memory[vector % ROWS][bank])
            if failed:
                errors |= 1 << bank
            window.append(sample)
        return window, errors

    def advance_gain(self, profile, apply):
        if apply:
            self.ramp_start = self.gain
            self.ramp_target = (signed(profile.gain_i, 16), signed(profile.gain_q, 16))
            self.ramp_shift = profile.ramp
            self.ramp_step = 0

        length = 1 << self.ramp_shift
        self.ramp_step = min(self.ramp_step + 1, length + 1)
        if self.ramp_step <= length:
            self.gain = tuple(start + (((target - start) * self.ramp_step) >> self.ramp_shift)
                              for start, target in zip(self.ramp_start, self.ramp_target))
        else:
            self.gain = self.ramp_target
        return self.gain


# ==============================================================================
# Whole block
# ==============================================================================

class TdlModel:

    def __init__(self, taps=1):
        self.taps = taps
        self.paths = [PathModel(taps) for _ in range(PATHS)]
        self.pending_paths = [None] * PATHS
        self.pending_scale = None
        self.reset()

    def reset(self):
        for path in self.paths:
            path.reset()
        self.active_paths = [PathProfile()] * PATHS
        self.scale = UNITY_SCALE
        self.apply_tag = False
        self.tick_count = 0
        self.request = None
        self.late = False
        self.parity_flags = 0
        self.apply_ticks = []
        self.path_outputs = [[(0, 0)] * LANES for _ in range(PATHS)]
        self.path_errors = [0] * PATHS
        self.output_pipe = deque([(0, 0)] * LATENCY)
        self.error_pipe = deque([0] * PARITY_FLAG_EDGE)

    # --------------------------------------------------------------------------
    # Pending set and commit
    # --------------------------------------------------------------------------

    @property
    def busy(self):
        return self.request is not None

    def write_scale(self, scale):
        if self.busy:
            return False
        self.pending_scale = scale & 0xFFF
        return True

    def write_path(self, path, profile=None, **fields):
        if self.busy:
            return False
        if profile is None:
            if self.pending_paths[path] is None:
                raise ValueError("pending set of path %d was never written" % path)
            profile = replace(self.pending_paths[path], **fields)
        if not profile.valid():
            return False
        self.pending_paths[path] = profile
        return True

    def commit(self, target, clear_parity=False):
        if self.busy:
            return False
        self.check_pending()
        self.request = (target & 0xFFFF, clear_parity)
        return True

    def apply(self, clear_parity=False):
        self.check_pending()
        self.active_paths = list(self.pending_paths)
        self.scale = self.pending_scale
        self.apply_tag = True
        if clear_parity:
            self.parity_flags = 0

    def check_pending(self):
        if self.pending_scale is None or None in self.pending_paths:
            raise ValueError("pending set is not fully written")

    # --------------------------------------------------------------------------
    # Vector level
    # --------------------------------------------------------------------------

    def push(self, in_data):
        out_data = self.process(in_data)
        self.parity_flags |= self.error_word()
        return out_data

    def process(self, in_data):
        lanes = unpack_lanes(in_data)
        apply = self.apply_tag
        self.apply_tag = False

        for p, path in enumerate(self.paths):
            output, errors = path.push(lanes, self.active_paths[p], apply)
            self.path_outputs[p] = output
            self.path_errors[p] = errors

        # combiner and scale
        result = []
        for k in range(LANES):
            total_i = sum(output[k][0] for output in self.path_outputs)
            total_q = sum(output[k][1] for output in self.path_outputs)
            result.append((saturate(round_shift(total_i * self.scale, 8), 12),
                           saturate(round_shift(total_q * self.scale, 8), 12)))
        return pack_lanes(result)

    # --------------------------------------------------------------------------
    # Cycle level
    # --------------------------------------------------------------------------

    def step(self, in_valid, in_data, tick=0):
        if tick:
            self.tick_count = (self.tick_count + 1) & 0xFFFF
            if self.request is not None:
                target, clear_parity = self.request
                if (self.tick_count - target) & 0xFFFF < 0x8000:
                    self.request = None
                    self.late = self.tick_count != target
                    self.apply_ticks.append(self.tick_count)
                    self.apply(clear_parity)

        # The flag set is ordered after the clear, so an error reported on
        # the edge of a clearing apply is kept.
        if in_valid:
            result = (1, self.process(in_data))
            errors = self.error_word()
        else:
            result = (0, 0)
            errors = 0
        self.error_pipe.append(errors)
        self.parity_flags |= self.error_pipe.popleft()

        self.output_pipe.append(result)
        return self.output_pipe.popleft()

    def error_word(self):
        return sum(errors << (4 * p) for p, errors in enumerate(self.path_errors))
