#!/usr/bin/env python3
"""Vectors for the transform engine unit bench, taken from the reference model.

Each vector directory holds the model's symbol dumps (derotated.hex, forward_stageTT.hex, forward_scales.hex,
multiply.hex, inverse_stageTT.hex, inverse_scales.hex) and two files that only the bench needs:
reference.hex, the generator's output {zero, angle} for elements -16 to 1519, and offset.hex, the integer offset.
"""
import argparse
import os
import shutil
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import bsd_model as model  # noqa: E402

DUMP_FILES = ["derotated.hex", "forward_scales.hex", "multiply.hex", "inverse_scales.hex"] + \
             ["forward_stage%02d.hex" % t for t in range(11)] + ["inverse_stage%02d.hex" % t for t in range(11)]


def write_reference(directory, root, bits, offset):
    entries = []
    for m in range(-16, 1520):
        if 0 <= m < model.ZC_LENGTH and m != model.HALF:
            u = (root * m * (m + 1)) % (2 * model.ZC_LENGTH)
            entries.append(((u * model.SIZE + model.ZC_LENGTH) // (2 * model.ZC_LENGTH) + 1024 * bits[m]) % model.SIZE)
        else:
            # A zero element carries an arbitrary angle, so the bench sees that the engine ignores it.
            entries.append(0x800 | ((m * 389) % model.SIZE))
    model.write_values(os.path.join(directory, "reference.hex"), entries, 3)
    model.write_values(os.path.join(directory, "offset.hex"), [offset], 8)


def from_dumps(case, dumps, output):
    info = model.read_hex(os.path.join(ROOT, "tests", "cases", case + ".info.hex"))
    root, seed = info[6], info[7]
    made = []
    for candidate in sorted(os.listdir(dumps)):
        base = os.path.join(dumps, candidate)
        if not candidate.startswith("candidate") or not os.path.isdir(base):
            continue
        offset = model.signed(model.read_hex(os.path.join(base, "symbol0", "integer_offset.hex"))[0], 32)
        for symbol in range(4):
            source = os.path.join(base, "symbol%d" % symbol)
            if not os.path.isdir(source):
                continue
            directory = os.path.join(output, "%s_%s_symbol%d" % (case, candidate, symbol))
            os.makedirs(directory, exist_ok=True)
            for name in DUMP_FILES:
                shutil.copy(os.path.join(source, name), directory)
            bits = model.symbol_bits(seed, symbol)
            write_reference(directory, root, bits, offset)
            made.append(directory)
    return made


def stress(name, output, seed):
    # Inputs that the detector's signals do not reach: the derotator's 15-bit range, the full 16-bit range
    # with -32768, a constant, which puts the whole energy into one bin, and the two sides of the scaling
    # threshold (largest magnitude 8191, and one value of -8192).
    generator = np.random.default_rng(seed)
    if name == "stress_random":
        re = generator.integers(-16384, 16384, model.SIZE)
        im = generator.integers(-16384, 16384, model.SIZE)
    elif name == "stress_extreme":
        re = generator.choice([-32768, -32767, 32767, 0, 1, -1], model.SIZE)
        im = generator.choice([-32768, 32767, 16384, -16384, 0], model.SIZE)
    elif name == "stress_quiet":
        re = generator.integers(-8191, 8192, model.SIZE)
        im = generator.integers(-8191, 8192, model.SIZE)
        re[5], im[9] = 8191, -8191
    elif name == "stress_edge":
        re = generator.integers(-8191, 8192, model.SIZE)
        im = generator.integers(-8191, 8192, model.SIZE)
        im[1234] = -8192
    else:
        re = np.full(model.SIZE, 16383)
        im = np.full(model.SIZE, -16384)
    re = re.astype(np.int64)
    im = im.astype(np.int64)
    directory = os.path.join(output, name)
    os.makedirs(directory, exist_ok=True)
    root = int(generator.integers(1, 1499))
    bits = generator.integers(0, 2, model.ZC_LENGTH)
    offset = int(generator.integers(-5, 6))

    forward = []
    f_re, f_im, f_scales = model.forward_transform(re, im, forward)
    m_re, m_im = model.conjugate_multiply(f_re, f_im, root, bits, offset)
    inverse = []
    _, _, i_scales = model.inverse_transform(m_re, m_im, inverse)

    model.write_values(os.path.join(directory, "derotated.hex"), model.packed(re, im), 8)
    for t, (s_re, s_im) in enumerate(forward):
        model.write_values(os.path.join(directory, "forward_stage%02d.hex" % t), model.packed(s_re, s_im), 8)
    model.write_values(os.path.join(directory, "forward_scales.hex"), f_scales, 1)
    model.write_values(os.path.join(directory, "multiply.hex"), model.packed(m_re, m_im), 8)
    for t, (s_re, s_im) in enumerate(inverse):
        model.write_values(os.path.join(directory, "inverse_stage%02d.hex" % t), model.packed(s_re, s_im), 8)
    model.write_values(os.path.join(directory, "inverse_scales.hex"), i_scales, 1)
    write_reference(directory, root, bits, offset)
    return directory


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", default="workload")
    parser.add_argument("--dumps", required=True, help="the model's dump directory of the case")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    made = from_dumps(arguments.case, arguments.dumps, arguments.output)
    for k, name in enumerate(["stress_random", "stress_extreme", "stress_constant", "stress_quiet", "stress_edge"]):
        made.append(stress(name, arguments.output, k + 1))
    for directory in made:
        print(directory)


if __name__ == "__main__":
    main()
