#!/usr/bin/env python3
import argparse
import os
import shutil
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import bsd_model as model  # noqa: E402

SEARCH_FILES = ["bins.hex", "search_d.hex", "search_ramp.hex", "search_e_re.hex", "search_e_im.hex",
                "accumulators_re.hex", "accumulators_im.hex", "integer_offset.hex"]


def write(path, values, digits):
    model.write_values(path, values, digits)


def reference_angles(root, seed):
    """{zero, angle} of elements m = 0..1498 for symbols 0..3, as the conjugate multiply forms them."""
    words = []
    for symbol in range(4):
        symbol_bits = model.symbol_bits(seed, symbol)
        m = np.arange(model.ZC_LENGTH, dtype=np.int64)
        u = (root * m * (m + 1)) % (2 * model.ZC_LENGTH)
        angle = ((u * model.SIZE + model.ZC_LENGTH) // (2 * model.ZC_LENGTH) + 1024 * symbol_bits[m]) % model.SIZE
        for k in range(model.ZC_LENGTH):
            words.append(0x800 if k == model.HALF else int(angle[k]))
    return words


def write_common(directory, root, seed, first_elements):
    os.makedirs(directory, exist_ok=True)
    write(os.path.join(directory, "config.hex"), [root, seed], 8)
    write(os.path.join(directory, "reference.hex"), reference_angles(root, seed), 3)
    write(os.path.join(directory, "first_elements.hex"), first_elements, 3)


def peak_files(directory, index, re, im):
    mags, peaks, total, mean = model.track_peaks(np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64))
    peaks = peaks + [(-1, 0)] * (2 - len(peaks))
    write(os.path.join(directory, "peak%d_input.hex" % index), model.packed(re, im), 8)
    write(os.path.join(directory, "peak%d_expect.hex" % index),
          [peaks[0][0], peaks[0][1], peaks[1][0], peaks[1][1], total, mean], 8)


def from_dumps(dumps, output, registers):
    """One vector set per sync candidate of a model dump directory."""
    names = []
    root, seed = registers[3], registers[4]
    for candidate in sorted(d for d in os.listdir(dumps) if d.startswith("candidate")):
        sync = os.path.join(dumps, candidate, "symbol0")
        if not os.path.exists(os.path.join(sync, "integer_offset.hex")):
            continue
        directory = os.path.join(output, "%s_%s" % (os.path.basename(dumps.rstrip("/")), candidate))
        offset = model.signed(int(open(os.path.join(sync, "integer_offset.hex")).read().split()[0], 16), 32)
        write_common(directory, root, seed, [-5 - offset, -5 - offset, -5 - offset, -5 - offset])
        for name in SEARCH_FILES:
            shutil.copy(os.path.join(sync, name), os.path.join(directory, name))
        count = 0
        for symbol in range(4):
            path = os.path.join(dumps, candidate, "symbol%d" % symbol)
            if not os.path.exists(os.path.join(path, "inverse_stage10.hex")):
                continue
            words = [int(line, 16) for line in open(os.path.join(path, "inverse_stage10.hex"))]
            re = [model.signed(w & 0xFFFF, 16) for w in words]
            im = [model.signed(w >> 16, 16) for w in words]
            peak_files(directory, count, re, im)
            count += 1
        write(os.path.join(directory, "peak_count.hex"), [count], 8)
        names.append(directory)
    return names


def random_set(output, index, generator):
    """Random bins and transform outputs, with roots and seeds across their ranges."""
    directory = os.path.join(output, "random%d" % index)
    root = int(generator.choice([1, 2, 137, 749, 750, 1497, 1498, int(generator.integers(1, 1499))]))
    seed = int(generator.integers(1, 65536))
    first = [int(generator.integers(-10, 1)) for _ in range(4)]
    write_common(directory, root, seed, first)

    # Search: some bins at full scale so that d saturates.
    scale = int(generator.choice([300, 4000, 32767]))
    re = generator.integers(-scale, scale + 1, model.SIZE)
    im = generator.integers(-scale, scale + 1, model.SIZE)
    corners = generator.integers(0, model.SIZE, 40)
    re[corners] = -32768
    im[corners[:20]] = -32768
    for f in (-100, -99, -98, 300, 301):
        re[model.BITREV11[f % model.SIZE]] = -32768
        im[model.BITREV11[f % model.SIZE]] = -32768
    offset, search = model.offset_search(re, im, root, model.symbol_bits(seed, 0))
    write(os.path.join(directory, "bins.hex"), model.packed(search["bins_re"], search["bins_im"]), 8)
    write(os.path.join(directory, "search_d.hex"), model.packed(search["d_re"], search["d_im"]), 8)
    write(os.path.join(directory, "search_ramp.hex"), search["ramp"], 3)
    write(os.path.join(directory, "search_e_re.hex"), search["e_re"], 8)
    write(os.path.join(directory, "search_e_im.hex"), search["e_im"], 8)
    write(os.path.join(directory, "accumulators_re.hex"), search["acc_re"], 8)
    write(os.path.join(directory, "accumulators_im.hex"), search["acc_im"], 8)
    write(os.path.join(directory, "integer_offset.hex"), [offset], 8)

    # Peaks: narrow value ranges give plateaus and ties, and one set puts the largest lobe across the wrap.
    sets = []
    for span in (1, 3, 50):
        sets.append((generator.integers(-span, span + 1, model.SIZE), generator.integers(-span, span + 1, model.SIZE)))
    wrap_re = generator.integers(-20, 21, model.SIZE)
    wrap_im = np.zeros(model.SIZE, dtype=np.int64)
    wrap_re[2047] = 30000
    wrap_re[0] = 30000
    wrap_re[1023] = -32768
    wrap_re[1024] = -32768
    sets.append((wrap_re, wrap_im))
    sets.append((np.zeros(model.SIZE, dtype=np.int64), np.zeros(model.SIZE, dtype=np.int64)))
    for k, (pre, pim) in enumerate(sets):
        peak_files(directory, k, pre, pim)
    write(os.path.join(directory, "peak_count.hex"), [len(sets)], 8)
    return directory


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dumps", action="append", default=[])
    parser.add_argument("--case", action="append", default=[])
    parser.add_argument("--random", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    names = []
    for dumps, case in zip(arguments.dumps, arguments.case):
        _, _, registers, _ = model.load_case(case)
        names += from_dumps(dumps, arguments.output, registers)
    generator = np.random.default_rng(arguments.seed)
    for index in range(arguments.random):
        names.append(random_set(arguments.output, index, generator))
    for name in names:
        print(name)


if __name__ == "__main__" and (len(sys.argv) < 2 or sys.argv[1] != "control"):
    main()


OUTCOMES = {"record": 0, "sync invalid": 1, "stream ended": 3}


def synthetic_symbols(seed):
    """A stand-in for the model's symbol pipeline with drawn peaks, so that the control meets echoes near the
    ratio, reused choices, single peaks, no peaks and failed ratios far more often than real signals give."""
    generator = np.random.default_rng(seed)

    def run_symbol(window_re, window_im, theta, root, bits, echo_ratio, peak_ratio, offset=None, sync_memory=None):
        kind = int(generator.integers(0, 10))
        first = int(generator.integers(0, model.SIZE))
        spacing = int(generator.choice([3, 5, 200, 1023, 1024, int(generator.integers(1, 2048))]))
        if sync_memory is not None and generator.integers(0, 2):
            spacing = (sync_memory[0] + int(generator.integers(-3, 4))) * int(generator.choice([1, -1]))
        first_magnitude = int(generator.integers(1, 3073)) * 16
        if kind == 0:
            peaks = []
        elif kind == 1:
            peaks = [(first, first_magnitude)]
        else:
            # Ties with the echo rule: the smaller peak times the ratio over 16 equals the larger one.
            if generator.integers(0, 3) == 0:
                second_magnitude = first_magnitude * 16 // max(echo_ratio, 16)
            else:
                second_magnitude = int(first_magnitude * generator.uniform(0.3, 1.0))
            second_magnitude = max(1, min(second_magnitude, first_magnitude))
            second = (first + spacing) % model.SIZE
            peaks = sorted([(first, first_magnitude), (second, second_magnitude)], key=lambda t: (-t[1], t[0]))
        mean = int(first_magnitude * 16 / max(1, peak_ratio) * generator.uniform(0.9, 1.02)) if kind < 9 else 0
        if peaks and generator.integers(0, 3) == 0:
            # Ties with the peak ratio, on whichever peak the rule then picks.
            main = model.choose_main(peaks, echo_ratio, sync_memory)[0]
            main_magnitude = dict(peaks)[main]
            if (main_magnitude * 16) % peak_ratio == 0:
                mean = main_magnitude * 16 // peak_ratio + int(generator.integers(0, 2))
        info = {"offset": 0 if offset is None else offset, "peaks": peaks, "mean": mean}
        if peaks:
            main, spacing, choice, larger_later, reused = model.choose_main(peaks, echo_ratio, sync_memory)
            main_magnitude = dict(peaks)[main]
            valid = main_magnitude * 16 >= peak_ratio * mean
        else:
            main, spacing, choice, larger_later, reused, valid = None, None, None, None, False, False
        info.update(main=main, spacing=spacing, choice=choice, larger_later=larger_later, reused=reused, valid=valid)
        return info

    return run_symbol


def boundary_crossings(correlate, seed):
    """Adds lag-504 crossings 2,575 or 2,576 samples before the first sync crossing of each run."""
    generator = np.random.default_rng(seed + 1000)

    def wrapped(x_re, x_im, threshold_sync, threshold_b):
        corr = correlate(x_re, x_im, threshold_sync, threshold_b)
        sync = np.nonzero(corr["sync_cross"])[0]
        starts = [int(n) for k, n in enumerate(sync) if k == 0 or sync[k - 1] < n - 1]
        for n in starts:
            if generator.integers(0, 2):
                lag = int(generator.choice([model.B_WINDOW - 1, model.B_WINDOW]))
                if n - lag >= 0:
                    corr["b_cross"][n - lag] = True
        return corr

    return wrapped


def control_set(output, case, overrides, synthetic=None):
    """Crossings, configuration and the model's attempts for the detection control bench."""
    x_re, x_im, registers, restarts = model.load_case(case)
    registers = list(registers)
    for index, value in overrides.items():
        registers[index] = value
    if restarts:
        x_re, x_im = x_re[:restarts[0]], x_im[:restarts[0]]
    trace = {}
    original = model.run_symbol
    original_correlate = model.correlate
    if synthetic is not None:
        model.run_symbol = synthetic_symbols(synthetic)
        model.correlate = boundary_crossings(original_correlate, synthetic)
    records, _ = model.run(x_re, x_im, registers, (), trace)
    model.run_symbol = original
    model.correlate = original_correlate
    segment = trace["segments"][0]
    corr = segment["correlator"]
    name = case + "".join("_r%d_%x" % item for item in sorted(overrides.items()))
    name += "" if synthetic is None else "_synthetic%d" % synthetic
    directory = os.path.join(output, "control_" + name)
    os.makedirs(directory, exist_ok=True)
    write(os.path.join(directory, "config.hex"), [value & mask for value, mask in
                                                  zip(registers, model.REGISTER_MASKS)], 8)
    crossing = np.nonzero(corr["sync_cross"] | corr["b_cross"])[0]
    stream = [len(x_re), len(crossing)]
    for n in crossing:
        stream += [int(n), int(corr["sync_cross"][n]) | (int(corr["b_cross"][n]) << 1)]
    write(os.path.join(directory, "stream.hex"), stream, 8)
    attempts = [len(segment["attempts"])]
    for attempt in segment["attempts"]:
        outcome = OUTCOMES.get(attempt["outcome"], 2)
        attempts += [attempt["n_c"], attempt["theta"], attempt["w0"], len(attempt["symbols"]), outcome]
        for symbol in attempt["symbols"]:
            peaks = symbol["peaks"] + [(-1, 0)] * (2 - len(symbol["peaks"]))
            attempts += [peaks[0][0], peaks[0][1], peaks[1][0], peaks[1][1], symbol["mean"],
                         -1 if symbol["main"] is None else symbol["main"], int(symbol["valid"]),
                         int(symbol["metric_check"])]
    write(os.path.join(directory, "attempts.hex"), attempts, 8)
    write(os.path.join(directory, "records.hex"), [len(records)] + [w for r in records for w in r], 8)
    return directory


def control_main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--case", action="append", default=[])
    arguments = parser.parse_args(sys.argv[2:])
    for spec in arguments.case:
        parts = spec.split(",")
        overrides = {}
        synthetic = None
        for item in parts[1:]:
            index, value = item.split("=")
            if index == "synthetic":
                synthetic = int(value)
            else:
                overrides[int(index)] = int(value, 0)
        print(control_set(arguments.output, parts[0], overrides, synthetic))


if __name__ == "__main__" and len(sys.argv) > 1 and sys.argv[1] == "control":
    control_main()
