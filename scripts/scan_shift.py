#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK_ROOT = os.environ.get("PDK_ROOT", "")
CELL_MODELS = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
SRAM_MODEL = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")
CLOCKS = ["clk_core", "clk_dfe", "clk_ring"]
TIMEOUT_S = 600

# Single-input cells that pass a scan bit on, by name
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(s?dlclkp)_\d+$")


class NetlistError(Exception):
    pass


def fail(message):
    print("SCAN SHIFT FAIL: " + message)
    sys.exit(1)


# CELL PIN DIRECTIONS
def output_pins(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for module in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\bendmodule", text, re.S):
            names = outputs.setdefault(module.group(1), set())
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*;", module.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
    return outputs


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(statement):
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(statement)]


# Nets of one connection, most significant first
def net_list(items):
    nets = []
    index = 0
    while index < len(items):
        item = items[index]
        if item in "{},":
            index += 1
            continue
        if index + 3 < len(items) and items[index + 1] == "[" and items[index + 3] == "]":
            nets.append("%s[%s]" % (item, items[index + 2]))
            index += 4
            continue
        nets.append(item)
        index += 1
    return nets


def read_netlist(path, outputs):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(r"\bmodule\s+bsd\b(.*?)\bendmodule", text, re.S)
    if not module:
        raise NetlistError("no module bsd in %s" % path)
    cells = {}
    drivers = {}
    ports = {"input": [], "output": []}
    for statement in module.group(1).split(";")[1:]:
        words = tokens(statement)
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = None
            rest = words[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                bits = [name] if width is None else ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
                ports[words[0]].extend(bits)
                if words[0] == "input":
                    for bit in bits:
                        drivers[bit] = ("port", bit)
            continue
        if words[0] in ("wire", "reg"):
            continue
        if words[0] == "assign":
            equal = words.index("=")
            left = net_list(words[1:equal])
            right = net_list(words[equal + 1:])
            for target, source in zip(left, right):
                drivers[target] = ("assign", source)
            continue
        master, name = words[0], words[1]
        if master not in outputs:
            raise NetlistError("no model of cell %s (%s)" % (master, name))
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == "." and index + 2 < len(words) and words[index + 2] == "(":
                pin = words[index + 1]
                depth = 0
                end = index + 2
                while True:
                    depth += words[end] == "("
                    depth -= words[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                nets = net_list(words[index + 3:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        pins["%s[%d]" % (pin, bit)] = net
                index = end + 1
            else:
                index += 1
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] in outputs[master]:
                drivers[net] = ("cell", name, pin)
    return cells, drivers, ports


# TRACING
# Back from a net through buffers and inverters, and through clock gates on a clock, to a cell output
# or a port: (kind, name, pin, inverted).
def source(net, cells, drivers, clock=False):
    inverted = False
    seen = set()
    while True:
        if net in seen:
            raise NetlistError("loop through %s" % net)
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            raise NetlistError("net %s has no driver" % net)
        if driver[0] == "port":
            return ("port", driver[1], None, inverted)
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, pin = driver[1], driver[2]
        master, pins = cells[name]
        if BUFFER.match(master) or INVERTER.match(master):
            inverted ^= bool(INVERTER.match(master))
            net = pins["A"]
            continue
        if clock and CLOCK_GATE.match(master):
            net = pins["CLK"]
            continue
        return ("cell", name, pin, inverted)


def trace_chain(chain, cells, drivers):
    flops = []
    members = set()
    net = "scan_out[%d]" % chain
    inverted = False
    while True:
        kind, name, pin, flip = source(net, cells, drivers)
        inverted ^= flip
        if kind == "port":
            if name != "scan_in[%d]" % chain:
                raise NetlistError("chain %d starts at %s" % (chain, name))
            break
        master, pins = cells[name]
        if "SCD" not in pins or pin not in ("Q", "Q_N"):
            raise NetlistError("chain %d reaches %s pin %s of %s, not a scan flop output" % (chain, master, pin, name))
        if name in members:
            raise NetlistError("chain %d passes %s twice" % (chain, name))
        members.add(name)
        flops.append(name)
        inverted ^= pin == "Q_N"
        net = pins["SCD"]
    flops.reverse()
    return flops, inverted


def chain_clocks(config_path):
    text = open(config_path).read()
    found = re.search(r"set scan_chains \{([^}]*)\}", text)
    if not found:
        raise NetlistError("no scan_chains in %s" % config_path)
    words = found.group(1).split()
    return {int(words[index]): words[index + 1] for index in range(0, len(words), 2)}


# Every chain flop must shift on its chain's clock with scan_en on SCE.
def check_structure(cells, drivers, chains, clocks):
    problems = []
    for chain, (flops, _) in chains.items():
        for name in flops:
            master, pins = cells[name]
            clock = source(pins.get("CLK", ""), cells, drivers, clock=True) if "CLK" in pins else None
            if clock is None or clock[0] != "port" or clock[1] != clocks[chain] or clock[3]:
                problems.append("chain %d flop %s is clocked from %s, not %s" % (chain, name, clock and clock[1], clocks[chain]))
            enable = source(pins.get("SCE", ""), cells, drivers)
            if enable[0] != "port" or enable[1] != "scan_en" or enable[3]:
                problems.append("chain %d flop %s takes SCE from %s" % (chain, name, enable[1]))
    return problems


def reset_sources(cells, drivers, chains):
    found = {}
    for flops, _ in chains.values():
        for name in flops:
            pins = cells[name][1]
            for pin in ("RESET_B", "SET_B"):
                if pin in pins:
                    kind, name_from, pin_from, inverted = source(pins[pin], cells, drivers)
                    key = name_from if kind == "port" else "%s %s/%s" % (cells[name_from][0], name_from, pin_from)
                    key += " inverted" if inverted else ""
                    found[key] = found.get(key, 0) + 1
    return found


def reported_lengths(path):
    lengths = {}
    for line in open(path):
        found = re.match(r"chain (\d+) (\S+) (\d+) flops", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(3))
    return lengths


# SIMULATION
def sram_copy(folder):
    # The kit model names its memory before declaring it in the access messages, which Icarus
    # rejects, so the messages are removed in the run-time copy.
    text = open(SRAM_MODEL).read()
    text = re.sub(r"^(\s*)\$display\(.*\);\s*$", r"\1;", text, flags=re.M)
    path = os.path.join(folder, "sky130_sram_2kbyte_1rw1r_32x512_8.v")
    open(path, "w").write(text)
    return path


# Exit status, or None on a time-out, and seconds taken
def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as output:
        try:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--report", default=os.path.join(ROOT, "build/bsd/gplace/scan_chains.rpt"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.tcl"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/netsim/scan_shift"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    if not PDK_ROOT:
        fail("PDK_ROOT is not set")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s not found" % tool)
    for path in (arguments.netlist, arguments.config, SRAM_MODEL, os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")):
        if not os.path.isfile(path):
            fail("missing %s" % path)
    os.makedirs(arguments.out, exist_ok=True)

    # CHAINS FROM THE NETLIST
    try:
        sram = sram_copy(arguments.out)
        outputs = output_pins([os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v"), sram])
        cells, drivers, ports = read_netlist(arguments.netlist, outputs)
        clocks = chain_clocks(arguments.config)
        chains = {}
        for chain in sorted(clocks):
            chains[chain] = trace_chain(chain, cells, drivers)
        problems = check_structure(cells, drivers, chains, clocks)
        resets = reset_sources(cells, drivers, chains)
    except NetlistError as error:
        fail(str(error))
    for problem in problems[:20]:
        print(problem)
    if problems:
        fail("%d chain flops on the wrong clock or scan enable" % len(problems))

    chained = set(name for flops, _ in chains.values() for name in flops)
    scan_flops = [name for name, (master, pins) in cells.items() if "SCD" in pins]
    print("cells %d, scan flops %d, in chains %d" % (len(cells), len(scan_flops), len(chained)))
    outside = sorted(set(scan_flops) - chained)
    for name in outside[:20]:
        print("  outside every chain: %s" % name)
    if outside:
        fail("%d scan flops are on no chain" % len(outside))
    print("async resets and sets of chain flops come from:")
    for origin, count in sorted(resets.items()):
        print("  %-40s %d pins" % (origin, count))

    reported = {}
    if os.path.isfile(arguments.report):
        reported = reported_lengths(arguments.report)
        if sorted(reported) != sorted(chains):
            fail("%s lists chains %s" % (arguments.report, sorted(reported)))
    else:
        fail("no %s: the chain lengths cannot be compared with the flow's report" % arguments.report)

    # BENCH
    lengths = os.path.join(arguments.out, "chains.txt")
    with open(lengths, "w") as table:
        for chain, (flops, inverted) in sorted(chains.items()):
            table.write("%d %d %d %d\n" % (chain, len(flops), int(inverted), CLOCKS.index(clocks[chain])))
    cycles = 2 * max(len(flops) for flops, _ in chains.values()) + 8

    # Only the kit's flops carry the unit delay and its gates have none, so the clock tree adds no skew
    # and the shift has no races. Shift timing is left to STA.
    image = os.path.join(arguments.out, "scan_shift.vvp")
    compile_command = [
        "iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", image,
        os.path.join(ROOT, "tb/netlist/scan_shift_tb.sv"),
        os.path.join(CELL_MODELS, "primitives.v"), os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v"),
        sram, arguments.netlist]
    status, compile_time = run(compile_command, os.path.join(arguments.out, "compile.log"), TIMEOUT_S)
    if status is None:
        fail("iverilog timed out after %d s" % TIMEOUT_S)
    if status != 0:
        print(open(os.path.join(arguments.out, "compile.log")).read()[-3000:])
        fail("iverilog exited with %d" % status)

    log = os.path.join(arguments.out, "simulation.log")
    status, run_time = run(["vvp", "-n", image, "+chains=" + lengths, "+cycles=%d" % cycles,
                            "+seed=%d" % arguments.seed], log, TIMEOUT_S)
    print("compile %.0f s, simulation %.0f s (%d shift cycles)" % (compile_time, run_time, cycles))
    if status is None:
        fail("vvp timed out after %d s, see %s" % (TIMEOUT_S, log))
    if status != 0:
        print(open(log).read()[-3000:])
        fail("vvp exited with %d" % status)

    # RESULTS
    results = {}
    text = open(log).read()
    for found in re.finditer(r"^chain (\d+) length (\d+) shifted (\d+) checked (\d+) wrong (\d+)$", text, re.M):
        results[int(found.group(1))] = [int(value) for value in found.groups()[1:]]
    for line in re.findall(r"^mismatch .*$", text, re.M)[:20]:
        print(line)

    reasons = []
    print("%5s %8s %8s %8s %8s %8s %9s" % ("chain", "clock", "length", "report", "shifted", "checked", "wrong"))
    for chain, (flops, inverted) in sorted(chains.items()):
        result = results.get(chain)
        listed = reported.get(chain)
        if result is None:
            reasons.append("chain %d has no result" % chain)
        elif result[0] != len(flops) or result[2] < len(flops):
            reasons.append("chain %d was not shifted through" % chain)
        elif result[3]:
            reasons.append("chain %d has %d wrong bits" % (chain, result[3]))
        if listed is not None and listed != len(flops):
            reasons.append("chain %d has %d flops, the report says %d" % (chain, len(flops), listed))
        print("%5d %8s %8d %8s %8s %8s %9s%s" % (
            chain, clocks[chain], len(flops), listed if listed is not None else "-",
            result[1] if result else "-", result[2] if result else "-", result[3] if result else "-",
            " inverted" if inverted else ""))
    if "SCAN SHIFT BENCH DONE" not in text:
        reasons.append("the bench did not finish, see %s" % log)
    if reasons:
        fail("; ".join(reasons))
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail("%s: %s" % (type(error).__name__, error))
