#!/usr/bin/env python3
"""Shifts a pattern through every scan chain of a stitched haddock_obr database."""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY_DIR = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]

# hand-written models, found by their module names
MODELS = ["tb/models/ICGx1_ASAP7_75t_L.sv", "tb/models/fakeram_256x128.sv", "rtl/macros/fakeram7_64x28.sv"]
BENCH = "scripts/scan_shift.sv"

# bits checked on every chain once it is full
PATTERN_BITS = 256


class Fault(Exception):
    pass


def run(command, log, timeout, **options):
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, **options)
    except subprocess.TimeoutExpired:
        raise Fault(f"{command[0]} ran past {timeout} s, see {log}")
    except OSError as error:
        raise Fault(f"{command[0]} could not start: {error}")
    if result.returncode:
        with open(log) as out:
            tail = out.read()[-1500:]
        raise Fault(f"{command[0]} failed with status {result.returncode}, see {log}\n{tail}")


def read_chains(path):
    chains = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:3] != ["chain", "domain", "length"]:
            raise Fault(f"{path} is not a chain report")
        for line in report:
            fields = line.split()
            if fields:
                chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]),
                                          "first": fields[4], "last": fields[5]}
    if not chains or sorted(chains) != list(range(len(chains))):
        raise Fault(f"{path} lists chains {sorted(chains)}, not 0 to N-1")
    return chains


def read_netlist(netlist):
    cells = set()
    width = None
    with open(netlist) as text:
        for line in text:
            match = re.match(r"^ (\w+_ASAP7_75t_\w+|fakeram\w+) ", line)
            if match:
                cells.add(match.group(1))
            port = re.match(r"^ output \[(\d+):0\] scan_out;", line)
            if port:
                width = int(port.group(1)) + 1
    if not cells:
        raise Fault(f"{netlist} instantiates no kit cells")
    if width is None:
        raise Fault(f"{netlist} has no scan_out bus")
    return cells, width


# Liberty
def block_at(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise Fault("unbalanced braces in the Liberty")


def groups(block, kind):
    found = []
    for match in re.finditer(rf"\b{kind}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{{", block):
        found.append((match.group(1), block_at(block, match.start())))
    return found


def attribute(block, name):
    match = re.search(rf"\b{name}\s*:\s*\"?([^\";\n]*)\"?\s*;", block)
    return match.group(1).strip() if match else None


def expression(function, pins):
    if not re.fullmatch(r"[\w\s()!*+^]*", function):
        raise Fault(f"function '{function}' uses operators the model does not translate")
    for name in re.findall(r"[A-Za-z_]\w*", function):
        if name not in pins:
            raise Fault(f"function '{function}' reads {name}, which is no pin or state")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return text if text.strip() not in ("0", "1") else f"1'b{text.strip()}"


def edge(condition):
    match = re.fullmatch(r"\(?\s*(!?)\s*(\w+)\s*\)?", condition)
    if not match:
        raise Fault(f"clock or clear '{condition}' is not a single pin")
    return ("negedge" if match.group(1) else "posedge"), match.group(2), (f"!{match.group(2)}" if match.group(1) else match.group(2))


def cell_model(name, block):
    pins = {}
    functions = {}
    for pin, body in groups(block, "pin"):
        direction = attribute(body, "direction")
        if direction in ("input", "output"):
            pins[pin] = direction
            if direction == "output":
                functions[pin] = attribute(body, "function")
    if groups(block, "latch") or groups(block, "statetable"):
        raise Fault(f"{name} is a latch or state table cell and needs a hand-written model")
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"    {'output' if kind == 'output' else 'input '} logic {pin}" for pin, kind in pins.items()))
    lines.append(");")
    flops = groups(block, "ff")
    known = set(pins)
    for state, body in flops:
        names = [word.strip() for word in state.split(",")]
        known.update(names)
        lines.append(f"    logic {', '.join(names)};")
        clock_edge, clock_pin, _ = edge(attribute(body, "clocked_on"))
        sensitivity = [f"{clock_edge} {clock_pin}"]
        branches = []
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            condition = attribute(body, kind)
            if condition:
                reset_edge, reset_pin, test = edge(condition)
                sensitivity.append(f"{reset_edge} {reset_pin}")
                branches.append((test, value))
        if attribute(body, "clear_preset_var1") == "H":
            branches.reverse()
        lines.append(f"    always_ff @({' or '.join(sensitivity)}) begin")
        keyword = "if"
        for test, value in branches:
            lines.append(f"        {keyword} ({test.replace('!', '~')}) {names[0]} <= {value};")
            keyword = "else if"
        next_state = expression(attribute(body, "next_state"), known)
        lines.append(f"        {'else ' if branches else ''}{names[0]} <= {next_state};")
        lines.append("    end")
        if len(names) > 1:
            lines.append(f"    assign {names[1]} = ~{names[0]};")
    for pin, function in functions.items():
        if function is None:
            raise Fault(f"{name} output {pin} has no function")
        lines.append(f"    assign {pin} = {expression(function, known)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, path):
    modelled = set()
    for file in MODELS:
        with open(os.path.join(ROOT, file)) as text:
            modelled.update(re.findall(r"^module\s+(\w+)", text.read(), re.M))
    wanted = {}
    # The clock tree sizes the gates up, and the timing ECO can swap one to
    # another flavor. Liberty gives their latch no function, so every drive
    # strength and flavor takes the written ICGx1 model.
    gates = {}
    for cell in sorted(cells - modelled):
        if re.fullmatch(r"ICGx\d+_ASAP7_75t_(L|R|SL)", cell):
            gates[cell] = (f"module {cell} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);\n"
                           f"    ICGx1_ASAP7_75t_L gate (.CLK, .ENA, .SE, .GCLK);\nendmodule\n")
    for cell in sorted(cells - modelled - set(gates)):
        match = re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", cell)
        if not match:
            raise Fault(f"no model of {cell}")
        wanted.setdefault(VT_OF_SUFFIX[match.group(1)], []).append(cell)
    models = {}
    for vt, names in wanted.items():
        for library in LIBRARIES:
            stem = f"asap7sc7p5t_{library}_{vt}_TT_"
            files = sorted(file for file in os.listdir(LIBERTY_DIR) if file.startswith(stem) and ".lib" in file)
            if not files:
                raise Fault(f"no Liberty {stem}* in {LIBERTY_DIR}")
            path_in = os.path.join(LIBERTY_DIR, files[-1])
            opener = gzip.open if path_in.endswith(".gz") else open
            with opener(path_in, "rt") as liberty:
                text = liberty.read()
            for name in names:
                match = re.search(rf"\bcell\s*\(\s*\"?{name}\"?\s*\)", text)
                if match:
                    models[name] = cell_model(name, block_at(text, match.start()))
    models.update(gates)
    missing = sorted(set(name for names in wanted.values() for name in names) - set(models))
    if missing:
        raise Fault(f"no Liberty cell for {', '.join(missing)}")
    with open(path, "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the kit's Liberty functions\n")
        for name in sorted(models):
            out.write(models[name])
    return len(models)


def compare(chains, pattern, observed):
    # After edge k the last flop of a chain of L holds the bit shifted in at
    # edge k - L + 1, inverted once per flop.
    cycles = len(pattern)
    results = []
    for index, chain in chains.items():
        length = chain["length"]

        def mismatches(delay, inverted):
            return sum(observed[k][index] != pattern[k - delay][index] ^ inverted for k in range(delay, cycles))

        expected = mismatches(length - 1, length % 2)
        found = None
        if expected:
            for delay in range(cycles - PATTERN_BITS):
                for inverted in (0, 1):
                    if mismatches(delay, inverted) == 0:
                        found = (delay + 1, inverted)
                        break
                if found:
                    break
        results.append((index, chain, expected, cycles - length + 1, found))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="stitched database")
    parser.add_argument("--chains", required=True, help="chain report of the stitch (scan_chains.rpt)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/scan_shift"), help="work folder")
    parser.add_argument("--seed", type=int, default=1, help="pattern seed")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    try:
        for file in [args.odb, args.chains, os.path.join(ROOT, BENCH)] + [os.path.join(ROOT, file) for file in MODELS]:
            if not os.path.isfile(file):
                raise Fault(f"missing {file}")
        chains = read_chains(args.chains)

        netlist = os.path.join(args.out, "haddock_obr.v")
        if os.path.exists(netlist):
            os.remove(netlist)
        run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/scan_shift.tcl")],
            os.path.join(args.out, "netlist.log"), 600,
            env=dict(os.environ, SCAN_ODB=os.path.abspath(args.odb), SCAN_NETLIST=netlist))
        if not os.path.exists(netlist):
            raise Fault("openroad wrote no netlist")
        used, ports = read_netlist(netlist)
        if ports != len(chains):
            raise Fault(f"the netlist has {ports} scan_out ports, the chain report {len(chains)} chains")
        cells = os.path.join(args.out, "cells.sv")
        count = write_models(used, cells)

        # pattern
        generator = random.Random(args.seed)
        width = len(chains)
        cycles = max(chain["length"] for chain in chains.values()) + PATTERN_BITS
        pattern = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
        with open(os.path.join(args.out, "pattern.mem"), "w") as out:
            for word in pattern:
                out.write("".join(str(bit) for bit in reversed(word)) + "\n")

        # build and run
        objects = os.path.join(args.out, "obj")
        run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "scan_shift_tb",
             "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-O1", "-CFLAGS", "-O1", "--Mdir", objects, "-o", "scan_shift_tb",
             f"-GCHAINS={width}", f"-GCYCLES={cycles}"]
            + [os.path.join(ROOT, file) for file in MODELS] + [cells, netlist, os.path.join(ROOT, BENCH)],
            os.path.join(args.out, "build.log"), 1200)
        observed_file = os.path.join(args.out, "scan_out.txt")
        if os.path.exists(observed_file):
            os.remove(observed_file)
        run([os.path.join(objects, "scan_shift_tb"), f"+pattern={os.path.join(args.out, 'pattern.mem')}",
             f"+observed={observed_file}"], os.path.join(args.out, "run.log"), 600)
        with open(observed_file) as text:
            rows = [line.strip() for line in text if line.strip()]
        if len(rows) != cycles or any(not re.fullmatch(rf"[01]{{{width}}}", row) for row in rows):
            raise Fault(f"{observed_file} holds {len(rows)} rows, not {cycles} words of {width} bits")
        observed = [[int(bit) for bit in reversed(row)] for row in rows]
    except (Fault, OSError, ValueError) as error:
        print(f"SCAN_SHIFT FAIL: {error}")
        return 1

    failed = 0
    print(f"{'chain':>5} {'domain':<8} {'length':>6} {'checked':>7}  result")
    for index, chain, wrong, checked, found in compare(chains, pattern, observed):
        if not wrong:
            result = "pattern returned"
        elif found:
            polarity = "" if found[1] == found[0] % 2 else " with the wrong polarity"
            result = f"{wrong} bits wrong, the pattern returns after {found[0]} flops{polarity}"
        else:
            result = f"{wrong} bits wrong, the pattern never returns"
        failed += bool(wrong)
        print(f"{index:>5} {chain['domain']:<8} {chain['length']:>6} {checked:>7}  {result}")
    print(f"{len(chains)} chains, {cycles} shift cycles, {count} cell models from the Liberty")
    if failed:
        print(f"SCAN_SHIFT FAIL: {failed} of {len(chains)} chains do not return the pattern")
        return 1
    print("SCAN_SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
