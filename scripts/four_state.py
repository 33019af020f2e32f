#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

sys.dont_write_bytecode = True
import scan_shift  # noqa: E402

ROOT = scan_shift.ROOT
CELL_MODELS = scan_shift.CELL_MODELS
TIMEOUT_S = 600

# Pure data outputs: the record word, the flit's address and data, and the scan outputs, which show
# the last flop of each chain and carry no meaning in functional use. They are reported, not judged,
# and every other output in the interface counts as a control output.
DATA_PORTS = {"res_data", "ring_out_addr", "ring_out_data", "scan_out"}


def fail(message):
    print("FOUR STATE FAIL: " + message)
    sys.exit(1)


# Output ports in the port table of the interface
def interface_outputs(path):
    text = open(path).read()
    found = re.search(r"\nPorts\n-+\n(.*?)\n\S[^\n]*\n-+\n", text, re.S)
    if not found:
        raise ValueError("no port table in %s" % path)
    outputs = []
    for row in re.split(r"\n\s*\* - ", found.group(1))[1:]:
        cells = [cell.strip() for cell in re.split(r"\n\s*- ", row)]
        names = re.findall(r"``(\w+)``", cells[0])
        directions = [word.strip() for word in cells[1].split(",")] if len(cells) > 1 else []
        if len(directions) == 1:
            directions *= len(names)
        if len(directions) != len(names):
            raise ValueError("cannot read the direction of %s" % ", ".join(names))
        outputs += [name for name, direction in zip(names, directions) if direction == "out"]
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc/interface.rst"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/netsim/four_state"))
    arguments = parser.parse_args()

    if not scan_shift.PDK_ROOT:
        fail("PDK_ROOT is not set")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    for path in (arguments.netlist, arguments.interface, scan_shift.SRAM_MODEL, os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    os.makedirs(arguments.out, exist_ok=True)

    # PORTS
    try:
        listed = interface_outputs(arguments.interface)
    except ValueError as error:
        fail(str(error))
    sram = scan_shift.sram_copy(arguments.out)
    try:
        outputs = scan_shift.output_pins([os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v"), sram])
        cells, drivers, ports = scan_shift.read_netlist(arguments.netlist, outputs)
    except scan_shift.NetlistError as error:
        fail(str(error))
    netlist_outputs = sorted(set(bit.split("[")[0] for bit in ports["output"]))
    if sorted(listed) != netlist_outputs:
        fail("the interface lists outputs %s, the netlist has %s" % (sorted(listed), netlist_outputs))

    # Last flop of each chain, to name an unknown scan output. A netlist without chains has none.
    last_flop = {}
    for bit in ports["output"]:
        if bit.startswith("scan_out["):
            try:
                kind, name, pin, inverted = scan_shift.source(bit, cells, drivers)
                last_flop[bit] = "%s %s/%s" % (cells[name][0], name, pin) if kind == "cell" else name
            except scan_shift.NetlistError:
                pass

    # SIMULATION
    image = os.path.join(arguments.out, "four_state.vvp")
    compile_log = os.path.join(arguments.out, "compile.log")
    status, compile_time = scan_shift.run([
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "four_state_tb", "-o", image,
        os.path.join(ROOT, "tb/netlist/four_state_tb.sv"),
        os.path.join(CELL_MODELS, "primitives.v"), os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v"),
        sram, arguments.netlist], compile_log, TIMEOUT_S)
    if status is None:
        fail("iverilog timed out after %d s" % TIMEOUT_S)
    if status != 0:
        print(open(compile_log).read()[-3000:])
        fail("iverilog exited with %d" % status)
    log = os.path.join(arguments.out, "simulation.log")
    status, run_time = scan_shift.run(["vvp", "-n", image], log, TIMEOUT_S)
    print("compile %.0f s, simulation %.0f s" % (compile_time, run_time))
    if status is None:
        fail("vvp timed out after %d s, see %s" % (TIMEOUT_S, log))
    if status != 0:
        print(open(log).read()[-3000:])
        fail("vvp exited with %d" % status)

    # RESULTS
    text = open(log).read()
    if "FOUR STATE BENCH DONE" not in text:
        fail("the bench did not finish, see %s" % log)
    print(re.search(r"^settle .*$", text, re.M).group(0))
    results = {}
    for found in re.finditer(r"^port (\w+) width (\d+) value ([01xz]+) unknown_in_window (\d+) known_from (\d+)$", text, re.M):
        results[found.group(1)] = (found.group(3), int(found.group(4)), int(found.group(5)))
    missing = [name for name in listed if name not in results]
    if missing:
        fail("the bench does not report %s" % ", ".join(missing))

    failed = []
    print("%-16s %-8s %-34s %8s %11s" % ("port", "kind", "value after reset", "unknown", "known from"))
    for name in listed:
        value, unknown, known_from = results[name]
        kind = "data" if name in DATA_PORTS else "control"
        bad = kind == "control" and (unknown > 0 or re.search("[xz]", value))
        print("%-16s %-8s %-34s %8d %11s%s" % (name, kind, value, unknown,
                                              known_from if unknown == 0 else "-", "  FAIL" if bad else ""))
        if bad:
            failed.append(name)
            for index, digit in enumerate(reversed(value)):
                if digit in "xz" and len(value) > 1:
                    bit = "%s[%d]" % (name, index)
                    print("    %s is %s%s" % (bit, digit, ", from " + last_flop[bit] if bit in last_flop else ""))
    print("unknown: samples at falling clk_core edges in the window with any bit X or Z; "
          "known from: clk_core cycles after the last reset release")
    if failed:
        fail("control outputs unknown after reset: %s" % ", ".join(failed))
    print("FOUR STATE PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail("%s: %s" % (type(error).__name__, error))
