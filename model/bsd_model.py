#!/usr/bin/env python3
import argparse
import math
import os
import sys

import numpy as np

SIZE = 2048
SYMBOL = 3072
ZC_LENGTH = 1499
HALF = 749
B_WINDOW = 2576

RESET_CONFIG = [0x1, 0xE00, 0xE00, 137, 0x0001, 1, 0x80, 0x18]
REGISTER_MASKS = [0x1, 0xFFF, 0xFFF, 0x7FF, 0xFFFF, 0xF, 0xFF, 0xFF]

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# ARITHMETIC HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(values, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(values, low, high)


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


def make_phasors():
    octant = []
    for a in range(257):
        octant.append((round_half_away(32767 * math.cos(2 * math.pi * a / SIZE)),
                       round_half_away(32767 * math.sin(2 * math.pi * a / SIZE))))
    real = np.zeros(SIZE, dtype=np.int64)
    imag = np.zeros(SIZE, dtype=np.int64)
    for a in range(SIZE):
        quadrant, rest = divmod(a, 512)
        if rest <= 256:
            c, s = octant[rest]
        else:
            s, c = octant[512 - rest]
        for _ in range(quadrant):
            c, s = -s, c
        real[a] = c
        imag[a] = s
    return real, imag


PHASOR_RE, PHASOR_IM = make_phasors()


def bit_reverse(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BITREV11 = np.array([bit_reverse(a, 11) for a in range(SIZE)], dtype=np.int64)


def msb(values):
    values = np.asarray(values, dtype=np.int64)
    _, exponent = np.frexp(values.astype(np.float64))
    return np.where(values > 0, exponent - 1, 0).astype(np.int64)


def log_value(values):
    values = np.asarray(values, dtype=np.int64)
    top = msb(values)
    down = np.maximum(top - 8, 0)
    up = np.maximum(8 - top, 0)
    fraction = ((values >> down) << up) & 0xFF
    return 256 * top + fraction


def magnitude(real, imag):
    a = np.abs(np.asarray(real, dtype=np.int64))
    b = np.abs(np.asarray(imag, dtype=np.int64))
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def complex_product(w_re, w_im, b_re, b_im, shift=15):
    t_re = (w_re * b_re - w_im * b_im) >> shift
    t_im = (w_re * b_im + w_im * b_re) >> shift
    return t_re, t_im


def pn_bits(seed, count):
    state = seed & 0xFFFF
    bits = np.zeros(count, dtype=np.int64)
    for k in range(count):
        bits[k] = state & 1
        feedback = (state ^ (state >> 1) ^ (state >> 14) ^ (state >> 15)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def symbol_bits(seed, symbol):
    # Value k of the symbol's 749 scrambles element k and element 1498 - k, element 749 takes none.
    values = pn_bits(seed, HALF * (symbol + 1))[HALF * symbol:]
    bits = np.zeros(ZC_LENGTH, dtype=np.int64)
    bits[:HALF] = values
    bits[HALF + 1:] = values[::-1]
    return bits


CORDIC_TABLE = [round_half_away(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(15)]


def cordic(x, y):
    x = int(x)
    y = int(y)
    theta = 0
    if x < 0:
        x, y = -x, -y
        theta = 32768
    for i in range(15):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            theta += CORDIC_TABLE[i]
        else:
            x, y = x - (y >> i), y + (x >> i)
            theta -= CORDIC_TABLE[i]
    return signed(theta, 16)


# CORRELATOR

def window_sum(terms, length):
    total = np.cumsum(terms)
    shifted = np.zeros_like(total)
    if len(total) > length:
        shifted[length:] = total[:-length]
    return total - shifted


def delayed(values, lag):
    out = np.zeros_like(values)
    if len(values) > lag:
        out[lag:] = values[:-lag]
    return out


def correlate(x_re, x_im, threshold_sync, threshold_b):
    count = len(x_re)
    x_re = x_re.astype(np.int64)
    x_im = x_im.astype(np.int64)
    power = x_re * x_re + x_im * x_im
    ex = window_sum(power, 520)

    ex_before = np.concatenate(([0], ex[:-1]))
    scale = np.clip((msb(ex_before) - 12) // 2, 0, 9)
    old_re = delayed(x_re, SIZE)
    old_im = delayed(x_im, SIZE)
    s_re = saturate(old_re >> scale, 4)
    s_im = saturate(old_im >> scale, 4)
    s_re[:min(SIZE, count)] = 0
    s_im[:min(SIZE, count)] = 0

    p_re = window_sum(x_re * s_re + x_im * s_im, 520)
    p_im = window_sum(x_im * s_re - x_re * s_im, 520)
    es = window_sum(s_re * s_re + s_im * s_im, 520)

    lag_re = delayed(x_re, 504)
    lag_im = delayed(x_im, 504)
    q_re = window_sum(x_re * lag_re + x_im * lag_im, 504)
    q_im = window_sum(x_im * lag_re - x_re * lag_im, 504)
    ea = window_sum(power, 504)
    eb = window_sum(lag_re * lag_re + lag_im * lag_im, 504)

    index = np.arange(count)
    mag_p = magnitude(p_re, p_im)
    mag_q = magnitude(q_re, q_im)
    mu2048 = 2 * log_value(mag_p) - log_value(ex) - log_value(es)
    mu504 = 2 * log_value(mag_q) - log_value(ea) - log_value(eb)
    valid2048 = (index >= 2567) & (mag_p > 0) & (ex > 0) & (es > 0)
    valid504 = (index >= 1007) & (mag_q > 0) & (ea > 0) & (eb > 0)
    mu2048 = np.where(valid2048, mu2048, 0)
    mu504 = np.where(valid504, mu504, 0)
    sync_cross = valid2048 & (mu2048 >= threshold_sync)
    b_cross = valid504 & (mu504 >= threshold_b)

    return {
        "p_re": p_re, "p_im": p_im, "ex": ex, "es": es,
        "q_re": q_re, "q_im": q_im, "ea": ea, "eb": eb,
        "scale": scale, "s_re": s_re, "s_im": s_im,
        "mu2048": mu2048, "mu504": mu504,
        "valid2048": valid2048, "valid504": valid504,
        "sync_cross": sync_cross, "b_cross": b_cross,
    }


# TRANSFORMS

def butterfly_stage(a_re, a_im, b_re, b_im, w_re, w_im, scaled):
    t_re, t_im = complex_product(w_re, w_im, b_re, b_im)
    outputs = [a_re + t_re, a_im + t_im, a_re - t_re, a_im - t_im]
    if scaled:
        outputs = [value >> 1 for value in outputs]
    return [saturate(value, 16) for value in outputs]


def stage_scaled(re, im):
    return int(max(np.max(np.abs(re)), np.max(np.abs(im)))) >= 8192


def forward_transform(re, im, stages=None):
    re = re.copy()
    im = im.copy()
    scales = []
    for t in range(11):
        span = 1024 >> t
        blocks = 1 << t
        angles = np.array([(-bit_reverse(g, t) * span) % SIZE for g in range(blocks)], dtype=np.int64)
        w_re = PHASOR_RE[angles][:, None]
        w_im = PHASOR_IM[angles][:, None]
        scaled = stage_scaled(re, im)
        view_re = re.reshape(blocks, 2, span)
        view_im = im.reshape(blocks, 2, span)
        up_re, up_im, down_re, down_im = butterfly_stage(
            view_re[:, 0], view_im[:, 0], view_re[:, 1], view_im[:, 1], w_re, w_im, scaled)
        re = np.stack([up_re, down_re], axis=1).reshape(SIZE)
        im = np.stack([up_im, down_im], axis=1).reshape(SIZE)
        scales.append(int(scaled))
        if stages is not None:
            stages.append((re.copy(), im.copy()))
    return re, im, scales


def inverse_transform(re, im, stages=None):
    re = re.copy()
    im = im.copy()
    scales = []
    for t in range(11):
        span = 1 << t
        blocks = SIZE // (2 * span)
        angles = np.arange(span, dtype=np.int64) * (1024 >> t)
        w_re = PHASOR_RE[angles][None, :]
        w_im = PHASOR_IM[angles][None, :]
        scaled = stage_scaled(re, im)
        view_re = re.reshape(blocks, 2, span)
        view_im = im.reshape(blocks, 2, span)
        up_re, up_im, down_re, down_im = butterfly_stage(
            view_re[:, 0], view_im[:, 0], view_re[:, 1], view_im[:, 1], w_re, w_im, scaled)
        re = np.stack([up_re, down_re], axis=1).reshape(SIZE)
        im = np.stack([up_im, down_im], axis=1).reshape(SIZE)
        scales.append(int(scaled))
        if stages is not None:
            stages.append((re.copy(), im.copy()))
    return re, im, scales


# SYMBOL PASSES

def derotate(window_re, window_im, theta):
    j = np.arange(SIZE, dtype=np.int64)
    angles = ((-theta * j) % (1 << 27)) >> 16
    p_re = PHASOR_RE[angles]
    p_im = PHASOR_IM[angles]
    y_re = (window_re * p_re - window_im * p_im) >> 12
    y_im = (window_re * p_im + window_im * p_re) >> 12
    return y_re, y_im, angles


def read_bins(re, im, low, high):
    frequencies = np.arange(low, high + 1)
    addresses = BITREV11[frequencies % SIZE]
    return frequencies, re[addresses], im[addresses]


# The ramp gives bin f the phase of element f + ramp_element, 749 by the specification.
def offset_search(re, im, root, bits, ramp_element=HALF):
    frequencies, y_re, y_im = read_bins(re, im, -755, 754)
    cur_re, cur_im = y_re[1:], y_im[1:]
    prev_re, prev_im = y_re[:-1], y_im[:-1]
    d_re = saturate((cur_re * prev_re + cur_im * prev_im) >> 16, 16)
    d_im = saturate((cur_im * prev_re - cur_re * prev_im) >> 16, 16)
    f = frequencies[1:]
    ramp = (((root * (f + ramp_element)) % ZC_LENGTH) * 2 * SIZE + ZC_LENGTH) // (2 * ZC_LENGTH) % SIZE
    e_re, e_im = complex_product(PHASOR_RE[ramp], PHASOR_IM[ramp], d_re, d_im)
    acc_re = []
    acc_im = []
    for v in range(-5, 6):
        m = f + HALF - v
        use = (m >= 1) & (m <= ZC_LENGTH - 1) & (m != HALF) & (m != HALF + 1)
        mm = np.clip(m, 1, ZC_LENGTH - 1)
        sign = np.where(bits[mm] == bits[mm - 1], 1, -1) * use
        acc_re.append(int(np.sum(sign * e_re)))
        acc_im.append(int(np.sum(sign * e_im)))
    mags = magnitude(np.array(acc_re), np.array(acc_im))
    best = int(np.argmax(mags))
    return best - 5, {
        "bins_re": y_re, "bins_im": y_im, "d_re": d_re, "d_im": d_im, "ramp": ramp,
        "e_re": e_re, "e_im": e_im, "acc_re": acc_re, "acc_im": acc_im, "acc_mag": mags,
    }


def conjugate_multiply(re, im, root, bits, offset):
    out_re = np.zeros(SIZE, dtype=np.int64)
    out_im = np.zeros(SIZE, dtype=np.int64)
    m = np.array([k for k in range(ZC_LENGTH) if k != HALF], dtype=np.int64)
    u = (root * m * (m + 1)) % (2 * ZC_LENGTH)
    angle = ((u * SIZE + ZC_LENGTH) // (2 * ZC_LENGTH) + 1024 * bits[m]) % SIZE
    addresses = BITREV11[(m - HALF + offset) % SIZE]
    t_re, t_im = complex_product(PHASOR_RE[angle], PHASOR_IM[angle], re[addresses], im[addresses])
    out_re[addresses] = saturate(t_re, 16)
    out_im[addresses] = saturate(t_im, 16)
    return out_re, out_im


def track_peaks(re, im):
    mags = magnitude(re, im)
    admitted = (mags > np.roll(mags, 1)) & (mags >= np.roll(mags, -1))
    positions = np.nonzero(admitted)[0]
    order = sorted(positions.tolist(), key=lambda t: (-int(mags[t]), t))[:2]
    peaks = [(t, int(mags[t])) for t in order]
    total = int(np.sum(mags))
    return mags, peaks, total, total // SIZE


def order_peaks(peaks):
    (first, first_mag), (second, second_mag) = peaks
    if (second - first) % SIZE < 1024:
        return (first, first_mag), (second, second_mag)
    return (second, second_mag), (first, first_mag)


def choose_main(peaks, echo_ratio, sync_memory):
    if len(peaks) == 1:
        return peaks[0][0], None, None, None, False
    (earlier, earlier_mag), (later, later_mag) = order_peaks(peaks)
    spacing = (later - earlier) % SIZE
    larger_later = int(peaks[0][0] == later)
    reused = (sync_memory is not None and abs(spacing - sync_memory[0]) <= 2
              and larger_later == sync_memory[2])
    if reused:
        choice = sync_memory[1]
    else:
        choice = 1 if later_mag * 16 > echo_ratio * earlier_mag else 0
    return (later if choice else earlier), spacing, choice, larger_later, reused


def run_symbol(window_re, window_im, theta, root, bits, echo_ratio, peak_ratio,
               offset=None, sync_memory=None):
    info = {"window_re": window_re, "window_im": window_im}
    y_re, y_im, angles = derotate(window_re, window_im, theta)
    info.update(derotated_re=y_re, derotated_im=y_im, angles=angles)
    forward_stages = []
    f_re, f_im, info["forward_scales"] = forward_transform(y_re, y_im, forward_stages)
    info["forward_stages"] = forward_stages
    if offset is None:
        offset, info["search"] = offset_search(f_re, f_im, root, bits)
    info["offset"] = offset
    m_re, m_im = conjugate_multiply(f_re, f_im, root, bits, offset)
    info.update(multiply_re=m_re, multiply_im=m_im)
    inverse_stages = []
    c_re, c_im, info["inverse_scales"] = inverse_transform(m_re, m_im, inverse_stages)
    info["inverse_stages"] = inverse_stages
    mags, peaks, total, mean = track_peaks(c_re, c_im)
    info.update(magnitudes=mags, peaks=peaks, total=total, mean=mean)
    if peaks:
        main, spacing, choice, larger_later, reused = choose_main(peaks, echo_ratio, sync_memory)
        main_mag = int(mags[main])
        valid = main_mag * 16 >= peak_ratio * mean
    else:
        main, spacing, choice, larger_later, reused, valid = None, None, None, None, False, False
    info.update(main=main, spacing=spacing, choice=choice, larger_later=larger_later, reused=reused, valid=valid)
    return info


# DETECTION CONTROL

class Config:
    def __init__(self, registers=None):
        values = list(RESET_CONFIG if registers is None else registers)
        values = [value & mask for value, mask in zip(values, REGISTER_MASKS)]
        self.registers = values
        self.enable = values[0] & 1
        self.threshold_sync = signed(values[1], 12)
        self.threshold_b = signed(values[2], 12)
        self.root = values[3]
        self.seed = values[4]
        self.holdoff = values[5]
        self.peak_ratio = values[6]
        self.echo_ratio = values[7]


def detect_segment(x_re, x_im, config, trace=None):
    count = len(x_re)
    corr = correlate(x_re, x_im, config.threshold_sync, config.threshold_b)
    if trace is not None:
        trace["correlator"] = corr
        trace["attempts"] = []
    bits = [symbol_bits(config.seed, i) for i in range(4)]
    b_recent = window_sum(corr["b_cross"].astype(np.int64), B_WINDOW)
    candidates = np.nonzero(corr["sync_cross"] & (b_recent == 0))[0] if config.enable else np.array([], dtype=np.int64)

    results = []
    resume = 0
    while True:
        later = candidates[candidates >= resume]
        if len(later) == 0:
            break
        n_c = int(later[0])
        w0 = n_c - 2043
        if n_c + 4 >= count:
            break
        theta = cordic(corr["p_re"][n_c], corr["p_im"][n_c])
        attempt = {"n_c": n_c, "theta": theta, "w0": w0, "symbols": [], "outcome": None}
        if trace is not None:
            trace["attempts"].append(attempt)

        sync = run_symbol(x_re[w0:w0 + SIZE], x_im[w0:w0 + SIZE], theta, config.root, bits[0],
                          config.echo_ratio, config.peak_ratio)
        sync["metric_check"] = True
        attempt["symbols"].append(sync)
        decisions = [w0 + 3576 + SYMBOL * i for i in range(4)]
        if not sync["valid"]:
            attempt["outcome"] = "sync invalid"
            resume = decisions[0] + config.holdoff * SYMBOL
            continue
        offset = sync["offset"]
        memory = (sync["spacing"], sync["choice"], sync["larger_later"]) if sync["spacing"] is not None else None

        positions = [sync["main"]]
        failed = None
        for i in range(1, 4):
            start = w0 + 3576 + SYMBOL * (i - 1)
            expected = start + 2047
            if expected + 256 >= count:
                failed = "stream ended"
                break
            check = bool(np.any(corr["sync_cross"][expected - 256:expected + 257]))
            symbol = run_symbol(x_re[start:start + SIZE], x_im[start:start + SIZE], theta, config.root,
                                bits[i], config.echo_ratio, config.peak_ratio, offset, memory)
            symbol["metric_check"] = check
            symbol["window_start"] = start
            attempt["symbols"].append(symbol)
            if not check or not symbol["valid"]:
                failed = "symbol %d %s" % (i, "metric" if not check else "invalid")
                resume = decisions[i] + config.holdoff * SYMBOL
                break
            positions.append(symbol["main"])
        if failed == "stream ended":
            attempt["outcome"] = failed
            break
        if failed:
            attempt["outcome"] = failed
            continue

        signaling = [(positions[i] - positions[i - 1]) % SIZE for i in range(1, 4)]
        # The window starts within 1024 samples of A, so p0 is a signed offset from w0.
        timing = w0 + signed(positions[0], 11)
        result = {"timing": timing & 0xFFFFFFFF, "theta": theta, "offset": offset,
                  "signaling": signaling, "p0": positions[0], "n_c": n_c, "w0": w0}
        attempt["outcome"] = "record"
        results.append(result)
        resume = decisions[3]
    return results


def record_words(result, sequence):
    return [
        (0xB5 << 24) | ((sequence & 0xFF) << 16) | 4,
        result["timing"],
        (result["theta"] & 0xFFFF) | ((result["offset"] & 0xFF) << 16),
        result["signaling"][0] | (result["signaling"][1] << 16),
        result["signaling"][2] | (result["p0"] << 16),
        0,
    ]


def run(samples_re, samples_im, registers=None, restarts=(), trace=None):
    config = Config(registers)
    x_re = np.asarray(samples_re, dtype=np.int64)
    x_im = np.asarray(samples_im, dtype=np.int64)
    bounds = [0] + sorted(r for r in restarts if 0 < r < len(x_re)) + [len(x_re)]
    results = []
    for k in range(len(bounds) - 1):
        segment_trace = {} if trace is not None else None
        found = detect_segment(x_re[bounds[k]:bounds[k + 1]], x_im[bounds[k]:bounds[k + 1]], config, segment_trace)
        for result in found:
            result["segment"] = k
            results.append(result)
        if trace is not None:
            trace.setdefault("segments", []).append(segment_trace)
    records = []
    for sequence, result in enumerate(results):
        records.append(record_words(result, sequence))
    return records, results


# CASE FILES

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def load_case(name, directory=None):
    directory = directory or os.path.join(ROOT, "tests", "cases")
    words = read_hex(os.path.join(directory, name + ".samples.hex"))
    info = read_hex(os.path.join(directory, name + ".info.hex"))
    samples = np.array(words, dtype=np.int64)
    x_re = ((samples & 0xFFF) ^ 0x800) - 0x800
    x_im = (((samples >> 12) & 0xFFF) ^ 0x800) - 0x800
    restart = info[2]
    restarts = [] if restart == 0xFFFFFFFF else [restart]
    return x_re, x_im, info[3:11], restarts


def load_records(name, directory=None):
    directory = directory or os.path.join(ROOT, "tests", "cases")
    words = read_hex(os.path.join(directory, name + ".records.hex"))
    return [words[k:k + 6] for k in range(0, len(words), 6)]


# DUMPS

def write_values(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, int(value) & mask))


def packed(re, im):
    return [((int(b) & 0xFFFF) << 16) | (int(a) & 0xFFFF) for a, b in zip(re, im)]


def dump_symbol(directory, symbol, is_sync):
    os.makedirs(directory, exist_ok=True)
    write_values(os.path.join(directory, "window.hex"),
                 [((int(q) & 0xFFF) << 12) | (int(i) & 0xFFF) for i, q in zip(symbol["window_re"], symbol["window_im"])], 6)
    write_values(os.path.join(directory, "angles.hex"), symbol["angles"], 3)
    write_values(os.path.join(directory, "derotated.hex"), packed(symbol["derotated_re"], symbol["derotated_im"]), 8)
    for t, (re, im) in enumerate(symbol["forward_stages"]):
        write_values(os.path.join(directory, "forward_stage%02d.hex" % t), packed(re, im), 8)
    write_values(os.path.join(directory, "forward_scales.hex"), symbol["forward_scales"], 1)
    if is_sync:
        search = symbol["search"]
        write_values(os.path.join(directory, "bins.hex"), packed(search["bins_re"], search["bins_im"]), 8)
        write_values(os.path.join(directory, "search_d.hex"), packed(search["d_re"], search["d_im"]), 8)
        write_values(os.path.join(directory, "search_ramp.hex"), search["ramp"], 3)
        write_values(os.path.join(directory, "search_e_re.hex"), search["e_re"], 8)
        write_values(os.path.join(directory, "search_e_im.hex"), search["e_im"], 8)
        write_values(os.path.join(directory, "accumulators_re.hex"), search["acc_re"], 8)
        write_values(os.path.join(directory, "accumulators_im.hex"), search["acc_im"], 8)
        write_values(os.path.join(directory, "accumulators_mag.hex"), search["acc_mag"], 8)
        write_values(os.path.join(directory, "integer_offset.hex"), [symbol["offset"]], 8)
    write_values(os.path.join(directory, "multiply.hex"), packed(symbol["multiply_re"], symbol["multiply_im"]), 8)
    for t, (re, im) in enumerate(symbol["inverse_stages"]):
        write_values(os.path.join(directory, "inverse_stage%02d.hex" % t), packed(re, im), 8)
    write_values(os.path.join(directory, "inverse_scales.hex"), symbol["inverse_scales"], 1)
    write_values(os.path.join(directory, "magnitudes.hex"), symbol["magnitudes"], 8)
    peaks = symbol["peaks"] + [(-1, 0)] * (2 - len(symbol["peaks"]))
    none = -1
    decision = [
        peaks[0][0], peaks[0][1], peaks[1][0], peaks[1][1],
        symbol["total"], symbol["mean"],
        none if symbol["spacing"] is None else symbol["spacing"],
        none if symbol["choice"] is None else symbol["choice"],
        none if symbol["larger_later"] is None else symbol["larger_later"],
        int(symbol["reused"]),
        none if symbol["main"] is None else symbol["main"],
        int(symbol["valid"]), int(symbol["metric_check"]),
    ]
    write_values(os.path.join(directory, "decision.hex"), decision, 8)


def dump(trace, directory, samples=6000):
    os.makedirs(directory, exist_ok=True)
    segment = trace["segments"][0]
    corr = segment["correlator"]
    count = min(samples, len(corr["ex"]))
    write_values(os.path.join(directory, "corr_n.hex"), range(count), 8)
    for name in ("p_re", "p_im", "ex", "es", "q_re", "q_im", "ea", "eb"):
        write_values(os.path.join(directory, "corr_%s.hex" % name), corr[name][:count], 10)
    write_values(os.path.join(directory, "corr_scale.hex"), corr["scale"][:count], 1)
    write_values(os.path.join(directory, "corr_stored.hex"),
                 [((int(q) & 0xF) << 4) | (int(i) & 0xF) for i, q in zip(corr["s_re"][:count], corr["s_im"][:count])], 2)
    write_values(os.path.join(directory, "corr_mu2048.hex"), corr["mu2048"][:count], 4)
    write_values(os.path.join(directory, "corr_mu504.hex"), corr["mu504"][:count], 4)
    flags = (corr["sync_cross"].astype(int) | (corr["b_cross"].astype(int) << 1)
             | (corr["valid2048"].astype(int) << 2) | (corr["valid504"].astype(int) << 3))
    write_values(os.path.join(directory, "corr_flags.hex"), flags[:count], 1)
    for k, attempt in enumerate(segment["attempts"]):
        base = os.path.join(directory, "candidate%d" % k)
        os.makedirs(base, exist_ok=True)
        write_values(os.path.join(base, "candidate.hex"),
                     [attempt["n_c"], attempt["theta"], attempt["w0"],
                      corr["p_re"][attempt["n_c"]], corr["p_im"][attempt["n_c"]]], 8)
        for i, symbol in enumerate(attempt["symbols"]):
            dump_symbol(os.path.join(base, "symbol%d" % i), symbol, i == 0)
        with open(os.path.join(base, "outcome.txt"), "w") as handle:
            handle.write("%s\n" % attempt["outcome"])


def main():
    parser = argparse.ArgumentParser(description="Bootstrap detector reference model")
    parser.add_argument("--case", required=True)
    parser.add_argument("--cases", default=None, help="case directory (default tests/cases)")
    parser.add_argument("--dump", default=None, help="directory for the unit dumps")
    parser.add_argument("--check", action="store_true", help="compare with the case's records file")
    arguments = parser.parse_args()

    x_re, x_im, registers, restarts = load_case(arguments.case, arguments.cases)
    trace = {} if arguments.dump else None
    records, results = run(x_re, x_im, registers, restarts, trace)
    for record, result in zip(records, results):
        print(" ".join("%08x" % word for word in record),
              "timing %d theta %d offset %d signaling %s n_c %d" % (
                  result["timing"], result["theta"], result["offset"], result["signaling"], result["n_c"]))
    if arguments.dump:
        dump(trace, arguments.dump)
    if arguments.check:
        expected = load_records(arguments.case, arguments.cases)
        if expected != records:
            print("MISMATCH against %s.records.hex" % arguments.case)
            return 1
        print("records match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
