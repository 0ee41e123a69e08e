"""Bit-exact reference model of the Arranmore-ACQ datapath and sequencer."""

import numpy as np

SAMPLE_MODULUS = 16384
SEGMENT = 256
HYPOTHESES = 256
MASK32 = 0xFFFFFFFF
QUALITY_TABLE = (0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15)

REGISTER_OFFSETS = {
    "CONTROL": 0x000, "STATUS": 0x004, "CAL_AZ": 0x008, "CAL_EL": 0x00C,
    "SHIFTS": 0x010, "COUNTS": 0x014, "THRESHOLD": 0x018, "NOISE_FLOOR": 0x01C,
    "DOPPLER_START": 0x020, "DOPPLER_STEP": 0x024, "SETTLE": 0x028, "AGC": 0x02C,
    "CODE_START": 0x030, "LFSR_SEED": 0x034, "CN0_BIAS": 0x038,
    "RESULT_PHASE": 0x040, "RESULT_DOPPLER": 0x044, "RESULT_QUALITY": 0x048,
    "RESULT_ERRORS": 0x04C, "PEAK": 0x050, "PEAK_INDEX": 0x054, "NOISE_MEAN": 0x058,
    "AGC_STATE": 0x05C, "CAPTURE_INFO": 0x060, "SEARCH_INFO": 0x064, "IDENT": 0x068,
    "REVISION": 0x07C,
}

# full-layer steppings in bits 7:4, metal revisions of the stepping in bits 3:0
REVISION = 0x10

# writable settings: reset value and field mask
SETTINGS = {
    "CAL_AZ": (0x00000100, 0x03FF03FF),
    "CAL_EL": (0x00000100, 0x03FF03FF),
    "SHIFTS": (0x00000000, 0x00001F0F),
    "COUNTS": (0x00010101, 0x00FFFFFF),
    "THRESHOLD": (0x00000080, 0x000000FF),
    "NOISE_FLOOR": (0x00000001, 0xFFFFFFFF),
    "DOPPLER_START": (0x00000000, 0x00FFFFFF),
    "DOPPLER_STEP": (0x00000000, 0x00FFFFFF),
    "SETTLE": (0x00000010, 0x0000FFFF),
    "AGC": (0x20100020, 0xFFFF3F3F),
    "CODE_START": (0x00000000, 0x00003FFF),
    "LFSR_SEED": (0x0000ACE1, 0x0000FFFF),
    "CN0_BIAS": (0x00000000, 0x000000FF),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def clip127(value):
    return saturate(value, -127, 127)


# settings decoded from register values

class Settings:
    def __init__(self, registers=None):
        values = {name: reset for name, (reset, _) in SETTINGS.items()}
        for name, value in (registers or {}).items():
            values[name] = value & SETTINGS[name][1]
        self.registers = values
        self.az = (signed(values["CAL_AZ"], 10), signed(values["CAL_AZ"] >> 16, 10))
        self.el = (signed(values["CAL_EL"], 10), signed(values["CAL_EL"] >> 16, 10))
        self.coh_shift = values["SHIFTS"] & 0xF
        self.nc_shift = (values["SHIFTS"] >> 8) & 0x1F
        self.coh_count = max(1, values["COUNTS"] & 0xFF)
        self.nc_count = max(1, (values["COUNTS"] >> 8) & 0xFF)
        self.bin_count = max(1, (values["COUNTS"] >> 16) & 0xFF)
        self.threshold = values["THRESHOLD"] & 0xFF
        self.noise_floor = values["NOISE_FLOOR"]
        self.doppler_start = values["DOPPLER_START"] & 0xFFFFFF
        self.doppler_step = values["DOPPLER_STEP"] & 0xFFFFFF
        self.settle = values["SETTLE"] & 0xFFFF
        self.agc_gain = values["AGC"] & 0x3F
        self.agc_rounds = (values["AGC"] >> 8) & 0x3F
        self.clip_low = (values["AGC"] >> 16) & 0xFF
        self.clip_high = (values["AGC"] >> 24) & 0xFF
        self.code_start = values["CODE_START"] & 0x3FFF
        self.lfsr_seed = values["LFSR_SEED"] & 0xFFFF or 0xACE1
        self.cn0_bias = values["CN0_BIAS"] & 0xFF

    def bin_word(self, bin_number):
        return (self.doppler_start + bin_number * self.doppler_step) & 0xFFFFFF


# calibration

def calibrate_difference(sample_i, sample_q, coefficient):
    real, imaginary = coefficient
    sample_i = clip127(sample_i)
    sample_q = clip127(sample_q)
    out_i = (sample_i * real - sample_q * imaginary) >> 8
    out_q = (sample_i * imaginary + sample_q * real) >> 8
    return clip127(out_i), clip127(out_q)


def calibrate(raw, settings):
    """raw: (sum_i, sum_q, az_i, az_q, el_i, el_q) of one sample."""
    az = calibrate_difference(raw[2], raw[3], settings.az)
    el = calibrate_difference(raw[4], raw[5], settings.el)
    return (clip127(raw[0]), clip127(raw[1])) + az + el


def is_clipped(raw):
    return raw[0] in (-128, 127) or raw[1] in (-128, 127)


# code replica

def code_chip(code_words, chip):
    return (code_words[chip >> 5] >> (chip & 31)) & 1


def replica(code_words, phase):
    return -1 if code_chip(code_words, (phase % SAMPLE_MODULUS) >> 1) else 1


def code_signs(code_words):
    words = np.array(code_words, dtype=np.uint64)[:, None]
    bits = (words >> np.arange(32, dtype=np.uint64)[None, :]) & np.uint64(1)
    return 1 - 2 * bits.reshape(-1).astype(np.int64)


def replica_matrix(code_words, first_sample, code_start):
    """Row h, column n: chip of hypothesis h for sample first_sample + n."""
    chips = code_signs(code_words)
    h = np.arange(HYPOTHESES)[:, None]
    n = np.arange(SEGMENT)[None, :]
    phase = (first_sample + n + code_start + h) % SAMPLE_MODULUS
    return chips[phase >> 1]


def segment_sums(calibrated, first_sample, code_words, code_start):
    """calibrated: 256 x 6 array of one segment. Returns 256 x 6 sums (hypothesis, lane component)."""
    matrix = replica_matrix(code_words, first_sample, code_start)
    sums = matrix @ np.asarray(calibrated, dtype=np.int64)
    assert np.all(np.abs(sums) < 32768)
    return sums


# coherent and noncoherent accumulation

def sat16(value):
    return saturate(value, -32768, 32767)


def coherent_block(segment_list, coh_shift):
    total = np.zeros((HYPOTHESES, 6), dtype=np.int64)
    for sums in segment_list:
        total = np.clip(total + (sums >> coh_shift), -32768, 32767)
    return total


def noncoherent_update(old, coherent, nc_shift):
    power = coherent[:, 0] ** 2 + coherent[:, 1] ** 2
    return np.minimum(old + (power >> nc_shift), MASK32)


# detector

def detector_scan(noncoherent):
    values = [int(v) for v in noncoherent]
    peak = max(values)
    index = values.index(peak)
    return peak, index, sum(values) >> 8


def update_mean(running_mean, dwell_mean, first_dwell):
    if first_dwell:
        return dwell_mean
    return running_mean + ((dwell_mean - running_mean) >> 3)


def dwell_passes(peak, running_mean, settings):
    return 16 * peak > settings.threshold * running_mean and running_mean >= settings.noise_floor


# discriminator, quality and C/N0

def pointing_error(numerator, power):
    if power == 0:
        return 0
    if abs(numerator) >= power:
        return 32767 if numerator >= 0 else -32768
    magnitude = (abs(numerator) << 15) // power
    return -magnitude if numerator < 0 else magnitude


def log_value(value):
    if value <= 0:
        return 0
    e = value.bit_length() - 1
    m = (value >> (e - 4)) & 15 if e >= 4 else (value << (4 - e)) & 15
    return 16 * e + QUALITY_TABLE[m]


def quality(peak, mean):
    return saturate(log_value(peak) - log_value(mean), 0, 255)


def cn0(ratio, bias):
    return min(255, bias + ((3 * ratio) >> 2))


# capture offsets

def lfsr_step(state):
    """One step of x^16 + x^14 + x^13 + x^11 + 1, shifting right (Fibonacci form)."""
    feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
    return (state >> 1) | (feedback << 15)


def lfsr_offsets(seed, count):
    """Capture offsets in cycles, one per capture taken during a search."""
    state = seed or 0xACE1
    offsets = []
    for _ in range(count):
        offsets.append(state & 0x7FF)
        state = lfsr_step(state)
    return offsets


# AGC

def agc_sequence(settings, clip_count_for_gain):
    """Gains sent (the command's first), clip counts per round, settled flag."""
    gain = settings.agc_gain
    gains = [gain]
    counts = []
    settled = False
    for _ in range(settings.agc_rounds):
        count = clip_count_for_gain(gain)
        counts.append(count)
        new_gain = gain
        if count > settings.clip_high:
            new_gain = max(0, gain - 1)
        elif count < settings.clip_low:
            new_gain = min(63, gain + 1)
        if new_gain == gain:
            settled = True
            break
        gain = new_gain
        gains.append(gain)
    return gains, counts, settled


# whole acquisition

class Dwell:
    pass


def run_dwell(settings, bin_number, segment_source):
    """segment_source(bin, search) returns the 256 x 6 segment sums of that search."""
    noncoherent = np.zeros(HYPOTHESES, dtype=np.int64)
    coherent = None
    search = 0
    for _ in range(settings.nc_count):
        block = []
        for _ in range(settings.coh_count):
            block.append(segment_source(bin_number, search))
            search += 1
        coherent = coherent_block(block, settings.coh_shift)
        noncoherent = noncoherent_update(noncoherent, coherent, settings.nc_shift)
    dwell = Dwell()
    dwell.bin = bin_number
    dwell.coherent = coherent
    dwell.noncoherent = noncoherent
    dwell.peak, dwell.index, dwell.mean = detector_scan(noncoherent)
    s = coherent[dwell.index]
    dwell.power = int(s[0] * s[0] + s[1] * s[1])
    dwell.num_az = int(s[2] * s[0] + s[3] * s[1])
    dwell.num_el = int(s[4] * s[0] + s[5] * s[1])
    return dwell


def run_acquisition(settings, segment_source):
    """Sweep, best bin and confirmation. Returns a result dictionary."""
    dwells = []
    running_mean = 0
    best = None
    for bin_number in range(settings.bin_count):
        dwell = run_dwell(settings, bin_number, segment_source)
        running_mean = update_mean(running_mean, dwell.mean, not dwells)
        dwell.running_mean = running_mean
        dwell.passed = dwell_passes(dwell.peak, running_mean, settings)
        dwells.append(dwell)
        if dwell.passed and (best is None or dwell.peak > best.peak):
            best = dwell

    result = {"dwells": dwells, "found": False, "not_found": True}
    if best is not None:
        dwell = run_dwell(settings, best.bin, segment_source)
        running_mean = update_mean(running_mean, dwell.mean, False)
        dwell.running_mean = running_mean
        dwell.passed = dwell_passes(dwell.peak, running_mean, settings)
        dwell.confirmation = True
        dwells.append(dwell)
        if dwell.passed:
            ratio = quality(dwell.peak, running_mean)
            result.update({
                "found": True,
                "not_found": False,
                "bin": dwell.bin,
                "index": dwell.index,
                "phase_base": (settings.code_start + dwell.index) % SAMPLE_MODULUS,
                "doppler": settings.bin_word(dwell.bin),
                "az_error": pointing_error(dwell.num_az, dwell.power),
                "el_error": pointing_error(dwell.num_el, dwell.power),
                "quality": ratio,
                "cn0": cn0(ratio, settings.cn0_bias),
            })
    result["running_mean"] = running_mean
    result["last"] = dwells[-1]
    return result


def coherent_word(i_value, q_value):
    return ((q_value & 0xFFFF) << 16) | (i_value & 0xFFFF)
