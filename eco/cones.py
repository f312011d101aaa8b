#!/usr/bin/env python3
"""Writes the netlist edits of a functional ECO as Tcl, from the frozen and the patched synthesis."""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys

# Registers, clock gates and macros bound the cones. Their input pins are the
# sinks that the two netlists compare, and their outputs are cone leaves.
BOUNDARY = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG|fakeram)")
CLOCK_PINS = {"CLK"}


class Fault(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        with open(path) as source:
            modules = json.load(source)["modules"]
        if top not in modules:
            raise Fault(f"{path} has no module {top}")
        module = modules[top]
        self.path = path
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if not directions:
                raise Fault(f"{path}: cell {name} ({cell['type']}) has no pin directions")
            for pin, bits in cell["connections"].items():
                if directions[pin] == "output":
                    for index, bit in enumerate(bits):
                        self.driver[bit] = ("cell", name, pin, index)
        self.names = {}
        for name, net in module["netnames"].items():
            if not net.get("hide_name"):
                for index, bit in enumerate(net["bits"]):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append(label)
        self.digests = {}
        self.cuts = {}

    def set_cuts(self, labels):
        """Makes the named nets leaves of every cone that reads them."""
        by_label = {label: bit for bit, labels_of in self.names.items() for label in labels_of}
        self.cuts = {by_label[label]: label for label in labels if label in by_label}
        self.digests = {}

    def boundary(self, name):
        return bool(BOUNDARY.match(self.cells[name]["type"]))

    def inputs(self, name):
        cell = self.cells[name]
        for pin in sorted(cell["connections"]):
            if cell["port_directions"][pin] == "input":
                yield pin, cell["connections"][pin]

    def sinks(self):
        """Every input bit of a boundary cell, and every output port bit, with the bit that drives it."""
        found = {}
        for name in self.cells:
            if self.boundary(name):
                for pin, bits in self.inputs(name):
                    for index, bit in enumerate(bits):
                        found[("cell", name, pin, index)] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", name, index)] = bit
        for bit, label in self.cuts.items():
            source = self.driver.get(bit)
            if source is not None and source[0] == "cell" and not self.boundary(source[1]):
                found[("net", label, 0)] = bit
        return found

    def cut(self, sinks, prefix):
        """Writes the cones of the given sinks as a combinational module, with
        leaves as input ports and sinks as output ports named alike in both netlists."""
        cells = {}
        ports = {}
        stack = []
        for sink, bit in sinks:
            ports["sink_" + "_".join(map(str, sink[1:]))] = {"direction": "output", "bits": [bit]}
            stack.append(bit)
        roots = set(stack)
        seen = set()
        while stack:
            bit = stack.pop()
            if isinstance(bit, str) or bit in seen:
                continue
            seen.add(bit)
            if bit in self.cuts and bit not in roots:
                ports[f"cut_{self.cuts[bit]}"] = {"direction": "input", "bits": [bit]}
                continue
            source = self.driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                ports[f"port_{source[1]}_{source[2]}"] = {"direction": "input", "bits": [bit]}
                continue
            _, name, pin, index = source
            if self.boundary(name):
                ports[f"leaf_{name}_{pin}_{index}"] = {"direction": "input", "bits": [bit]}
                continue
            # Gate names of the two syntheses mean different things, so
            # none may match the other side's.
            if prefix + name not in cells:
                cells[prefix + name] = self.cells[name]
                for _, bits in self.inputs(name):
                    stack.extend(bits)
        return {"ports": ports, "cells": cells, "netnames": {}}

    def sink_digest(self, bit):
        """Digest of a sink's cone, which starts at its driver even on a cut net."""
        if bit not in self.cuts:
            return self.digest(bit)
        _, name, pin, index = self.driver[bit]
        for _, bits in self.inputs(name):
            for input_bit in bits:
                self.digest(input_bit)
        text = [self.cells[name]["type"], pin, str(index)]
        for input_pin, bits in self.inputs(name):
            text.append(input_pin + "=" + ",".join(self.digests[b] for b in bits))
        return hashlib.sha1("|".join(text).encode()).hexdigest()

    def digest(self, bit):
        """Structural digest of the cone that drives a bit, down to leaves."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.digests:
                stack.pop()
                continue
            if top in self.cuts:
                self.digests[top] = f"cut {self.cuts[top]}"
                stack.pop()
                continue
            if isinstance(top, str):
                self.digests[top] = f"const {top}"
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.digests[top] = "undriven"
                stack.pop()
                continue
            if source[0] == "port":
                self.digests[top] = f"port {source[1]} {source[2]}"
                stack.pop()
                continue
            _, name, pin, index = source
            if self.boundary(name):
                self.digests[top] = f"leaf {name} {pin} {index}"
                stack.pop()
                continue
            pending = [b for _, bits in self.inputs(name) for b in bits if b not in self.digests]
            if pending:
                stack.extend(pending)
                continue
            text = [self.cells[name]["type"], pin, str(index)]
            for input_pin, bits in self.inputs(name):
                text.append(input_pin + "=" + ",".join(self.digests[b] for b in bits))
            self.digests[top] = hashlib.sha1("|".join(text).encode()).hexdigest()
            stack.pop()
        return self.digests[bit]


# Random patterns for the signatures that pair a new net with an old one
PATTERN_BITS = 1024
MASK = (1 << PATTERN_BITS) - 1


def read_functions(paths):
    """Output functions of the library cells, as Python expressions over pin names."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n  \}', text, re.S):
            name, body = cell.groups()
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
                pin_name, pin_body = pin.groups()
                found = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if found and re.search(r"direction\s*:\s*output", pin_body):
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(name, pin_name)] = compile(expression, f"{name}.{pin_name}", "eval")
    return functions


def signatures(netlist, functions, bits):
    """Simulates the cones of the given bits on random patterns that depend only on the leaf's name."""
    values = {}
    stack = list(bits)
    while stack:
        bit = stack[-1]
        if bit in values:
            stack.pop()
            continue
        if isinstance(bit, str):
            values[bit] = MASK if bit == "1" else 0
            stack.pop()
            continue
        source = netlist.driver.get(bit)
        if source is None or source[0] == "port" or netlist.boundary(source[1]):
            leaf = "undriven" if source is None else " ".join(map(str, source[1:]))
            values[bit] = random.Random(leaf).getrandbits(PATTERN_BITS)
            stack.pop()
            continue
        _, name, pin, index = source
        pending = [b for _, bits_in in netlist.inputs(name) for b in bits_in if b not in values]
        if pending:
            stack.extend(pending)
            continue
        cell = netlist.cells[name]
        code = functions.get((cell["type"], pin))
        if code is None:
            raise Fault(f"no function for pin {pin} of {cell['type']}")
        scope = {input_pin: values[bits_in[0]] for input_pin, bits_in in netlist.inputs(name)}
        values[bit] = eval(code, {"__builtins__": {}}, scope) & MASK
        stack.pop()
    return values


def prove_pairs(frozen, patched, pairs, args, label):
    """Proves pairs of (frozen bit, patched bit) equal by SAT and returns the proved ones."""
    if not pairs:
        return set()
    sinks_frozen = [(("pair", f"pair_{k}"), f) for k, (f, _) in enumerate(pairs)]
    sinks_patched = [(("pair", f"pair_{k}"), p) for k, (_, p) in enumerate(pairs)]
    unproven = equivalence(frozen, patched, sinks_frozen, sinks_patched, args, label)
    return {pair for k, pair in enumerate(pairs) if f"sink_pair_{k}" not in unproven}


def equivalence(frozen, patched, sinks_frozen, sinks_patched, args, label):
    """Runs yosys on the cones of matching sinks and returns the names of the unproven ones."""
    work = os.path.join(args.work, label)
    os.makedirs(work, exist_ok=True)
    cuts = {"frozen": frozen.cut(sinks_frozen, "frozen_"), "patched": patched.cut(sinks_patched, "patched_")}
    # Both sides need the same inputs, so a leaf that only one side reads is
    # an unread input on the other.
    inputs = {name for cut in cuts.values() for name, port in cut["ports"].items() if port["direction"] == "input"}
    # The proof takes minutes, so it runs again only when a cut changed.
    same = os.path.exists(os.path.join(work, "equiv_unproven.txt"))
    for side, cut in cuts.items():
        spare = 10 ** 9
        for name in sorted(inputs - set(cut["ports"])):
            cut["ports"][name] = {"direction": "input", "bits": [spare]}
            spare += 1
        text = json.dumps({"modules": {"cut": cut}}, sort_keys=True)
        path = os.path.join(work, f"{side}_cut.json")
        if not os.path.exists(path) or open(path).read() != text:
            same = False
            with open(path, "w") as out:
                out.write(text)
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in args.liberty]
    script += [
        "read_json frozen_cut.json", "rename cut gold",
        "read_json patched_cut.json", "rename cut gate",
        "flatten", "opt_clean",
        "equiv_make -blacklist /dev/null gold gate equiv",
        "hierarchy -top equiv",
        "equiv_simple", "equiv_status",
        "tee -o equiv_unproven.txt equiv_status",
    ]
    with open(os.path.join(work, "equiv.ys"), "w") as out:
        out.write("\n".join(script) + "\n")
    log = os.path.join(work, "equiv.log")
    if not same:
        if os.path.exists(os.path.join(work, "equiv_unproven.txt")):
            os.remove(os.path.join(work, "equiv_unproven.txt"))
        with open(log, "w") as out:
            result = subprocess.run(["yosys", "-s", "equiv.ys"], cwd=work, stdout=out, stderr=subprocess.STDOUT)
        if result.returncode:
            raise Fault(f"yosys equivalence run failed, see {log}")
    unproven = set()
    summary = None
    with open(os.path.join(work, "equiv_unproven.txt")) as report:
        for line in report:
            match = re.search(r"Unproven \$equiv .*: (\S+) (\S+)", line)
            if match:
                unproven.add(re.sub(r"_(gold|gate)$", "", match.group(1).lstrip("\\")))
            match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
            if "Equivalence successfully proven" in line:
                summary = (len(sinks_frozen), 0)
    if summary is None:
        raise Fault(f"no equivalence summary in {work}/equiv_unproven.txt")
    if summary[1] != len(unproven):
        raise Fault(f"{work}: {summary[1]} unproven points, {len(unproven)} read")
    print(f"cones: {label}: {summary[0] + summary[1]} points, {summary[0]} proved equal, {summary[1]} not")
    return unproven


def prove(frozen, patched, frozen_sinks, patched_sinks, differing, args):
    if not differing:
        return []
    names = {"sink_" + "_".join(map(str, sink[1:])): sink for sink in differing}
    unproven = equivalence(frozen, patched, [(sink, frozen_sinks[sink]) for sink in differing],
                           [(sink, patched_sinks[sink]) for sink in differing], args, "sinks")
    changed = []
    for name in unproven:
        if name not in names:
            raise Fault(f"unproven point {name} is no sink")
        changed.append(names[name])
    return sorted(set(changed))


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_name(name):
    # The database keeps the netlist's escaped brackets.
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def pin_name(cell, pin, index):
    width = len(cell["connections"][pin])
    return pin if width == 1 else f"{pin}\\[{index}\\]"


def routed_names(frozen, routed_nets):
    """The logic nets of the frozen synthesis that the routed database still has, by name."""
    found = {}
    for bit in frozen.driver:
        if frozen.driver[bit][0] == "cell" and not frozen.boundary(frozen.driver[bit][1]):
            for label in frozen.names.get(bit, []):
                if escaped(label) in routed_nets:
                    found[bit] = escaped(label)
                    break
    return found


def map_cuts(frozen, old, labels, routed_nets, functions, args):
    """Finds, for each cut net of the frozen design's keep synthesis, the net
    or pin of the routed database that carries it."""
    by_label = {label: bit for bit, labels_of in old.names.items() for label in labels_of}
    found = {}
    pairs = []
    for label in labels:
        bit = by_label.get(label)
        source = old.driver.get(bit) if bit is not None else None
        if source is None:
            continue
        if source[0] == "port":
            found[label] = f"{{port {source[1]} {source[2]}}}"
        elif old.boundary(source[1]):
            found[label] = "{pin " + tcl_name(source[1]) + " " + pin_name(old.cells[source[1]], source[2], source[3]) + "}"
        else:
            pairs.append((label, bit))
    named_frozen = routed_names(frozen, routed_nets)
    frozen_values = signatures(frozen, functions, list(named_frozen))
    old_values = signatures(old, functions, [bit for _, bit in pairs])
    by_value = {}
    for bit in sorted(named_frozen):
        by_value.setdefault(frozen_values[bit], bit)
    candidates = [(by_value[old_values[bit]], bit, label) for label, bit in pairs if old_values[bit] in by_value]
    proved = prove_pairs(frozen, old, [(f, o) for f, o, _ in candidates], args, "cuts")
    for frozen_bit, old_bit, label in candidates:
        if (frozen_bit, old_bit) in proved:
            found[label] = "{reuse {" + named_frozen[frozen_bit] + "}}"
    print(f"cones: {len(found)} of {len(labels)} cut nets found in the routed database")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("frozen", help="yosys JSON of the frozen design's synthesis, as routed")
    parser.add_argument("patched", help="yosys JSON of the patched design's synthesis")
    parser.add_argument("--top", default="haddock_obr")
    parser.add_argument("--tcl", required=True, help="edits to write")
    parser.add_argument("--summary", required=True, help="registers and cells, one per line")
    parser.add_argument("--work", required=True, help="folder for the equivalence run")
    parser.add_argument("--nets", required=True, help="net names of the routed database, one per line")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries with functions")
    parser.add_argument("--old", help="yosys JSON of the frozen design's synthesis with the cut nets kept; "
                                      "then the patched synthesis must keep them too")
    parser.add_argument("--cut-nets", nargs="+", default=[], help="names of the nets at the cut, buses by their base name")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    with open(args.nets) as listing:
        routed_nets = set(line.strip() for line in listing)
    functions = read_functions(args.liberty)
    frozen = Netlist(args.frozen, args.top)
    patched_full = Netlist(args.patched, args.top)

    # With kept nets at a module's ports, both syntheses compare cone by cone
    # up to those nets, and each one found in the routed database is a leaf.
    cut_map = {}
    if args.old:
        old_full = Netlist(args.old, args.top)
        bases = set(args.cut_nets)
        labels = sorted(label for labels_of in old_full.names.values() for label in labels_of
                        if re.sub(r"\[\d+\]$", "", label) in bases)
        cut_map = map_cuts(frozen, old_full, labels, routed_nets, functions, args)
        old = Netlist(args.old, args.top)
        patched = Netlist(args.patched, args.top)
        old.set_cuts(list(cut_map))
        patched.set_cuts(list(cut_map))
    else:
        old = frozen
        patched = patched_full

    old_sinks = old.sinks()
    patched_sinks = patched.sinks()

    # sinks whose cone differs, and boundary cells that come or go
    added = sorted(n for n in patched.cells if patched.boundary(n) and n not in old.cells)
    removed = sorted(n for n in old.cells if old.boundary(n) and n not in patched.cells)
    for name in sorted(n for n in patched.cells if patched.boundary(n) and n in old.cells):
        if patched.cells[name]["type"] != old.cells[name]["type"]:
            raise Fault(f"{name} is {old.cells[name]['type']} in the frozen netlist and "
                        f"{patched.cells[name]['type']} in the patched one")
    # Synthesis maps the whole design again, so many cones differ in
    # structure only. Those are proved equal by SAT, and the rest changed.
    differing = []
    for sink, bit in sorted(patched_sinks.items()):
        if sink[0] == "cell" and sink[1] in added:
            continue
        if sink not in old_sinks:
            raise Fault(f"sink {sink} is new on a kept cell")
        if patched.sink_digest(bit) != old.sink_digest(old_sinks[sink]):
            differing.append(sink)
    changed = prove(old, patched, old_sinks, patched_sinks, differing, args)
    for sink in changed:
        if sink[0] == "port":
            raise Fault(f"output port {sink[1]}[{sink[2]}] changes function, which this ECO does not cover")
        if sink[0] == "net" and not cut_map[sink[1]].startswith("{reuse"):
            raise Fault(f"cut net {sink[1]} changes, but the routed database has it only as {cut_map[sink[1]]}")
        if sink[0] == "cell" and sink[2] in CLOCK_PINS:
            raise Fault(f"the clock of {sink[1]} changes, which this ECO does not cover")

    # new cones, from every changed sink and every input of an added register
    roots = [(sink, patched_sinks[sink]) for sink in changed]
    for name in added:
        for pin, bits in patched.inputs(name):
            if pin not in CLOCK_PINS:
                for index, bit in enumerate(bits):
                    roots.append((("cell", name, pin, index), bit))
    # A new cone stops at every net that the routed database has with the
    # same structure behind it, so that only new logic is added.
    frozen_by_digest = {}
    for bit, name in routed_names(frozen, routed_nets).items():
        frozen_by_digest.setdefault(frozen.digest(bit), name)
    # Synthesis maps the patched design afresh, so most old logic that the
    # new cones still need has another structure. Each net of the new cones
    # is simulated on random patterns, paired with an old net of the same
    # signature, and the pair is kept only when SAT proves it.
    root_bits = set(bit for _, bit in roots)
    cone_bits = []
    seen = set()
    stack = list(root_bits)
    while stack:
        bit = stack.pop()
        source = patched.driver.get(bit)
        if bit in seen or source is None or source[0] == "port" or isinstance(bit, str):
            continue
        seen.add(bit)
        if patched.boundary(source[1]) or (bit in patched.cuts and bit not in root_bits):
            continue
        cone_bits.append(bit)
        for _, bits in patched.inputs(source[1]):
            stack.extend(bits)
    named_frozen = routed_names(frozen, routed_nets)
    frozen_values = signatures(frozen, functions, list(named_frozen))
    patched_values = signatures(patched_full, functions, cone_bits)
    by_value = {}
    for bit in sorted(named_frozen):
        by_value.setdefault(frozen_values[bit], bit)
    pairs = []
    for bit in cone_bits:
        if frozen_by_digest.get(patched_full.digest(bit)) is None and patched_values[bit] in by_value:
            pairs.append((by_value[patched_values[bit]], bit))
    proved = prove_pairs(frozen, patched_full, pairs, args, "pairs")
    proved_names = {bit: named_frozen[old] for old, bit in proved}

    reused = {}
    gates = set()
    stack = list(root_bits)
    while stack:
        bit = stack.pop()
        source = patched.driver.get(bit)
        if source is None or source[0] == "port" or isinstance(bit, str):
            continue
        name = source[1]
        if patched.boundary(name) or name in gates or bit in reused:
            continue
        if bit in patched.cuts and bit not in root_bits:
            continue
        match = None if bit in root_bits and bit in patched.cuts else \
            frozen_by_digest.get(patched_full.digest(bit)) or proved_names.get(bit)
        if match is not None:
            reused[bit] = match
            continue
        gates.add(name)
        for _, bits in patched.inputs(name):
            stack.extend(bits)

    gate_names = {name: f"eco_cell_{number}" for number, name in enumerate(sorted(gates))}
    net_names = {}

    def reference(bit, root=False):
        if bit in patched.cuts and not root:
            return cut_map[patched.cuts[bit]]
        if isinstance(bit, str):
            if bit not in ("0", "1"):
                raise Fault(f"constant {bit} in a cone")
            return f"{{tie {bit}}}"
        source = patched.driver.get(bit)
        if source is None:
            raise Fault(f"bit {bit} of {patched.path} has no driver")
        if source[0] == "port":
            return f"{{port {source[1]} {source[2]}}}"
        _, name, pin, index = source
        if bit in reused:
            return "{reuse {" + reused[bit] + "}}"
        if patched.boundary(name):
            if name in removed:
                raise Fault(f"{name} is removed but still read")
            return "{pin " + tcl_name(name) + " " + pin_name(patched.cells[name], pin, index) + "}"
        if bit not in net_names:
            net_names[bit] = f"eco_net_{len(net_names)}"
        return f"{{net {net_names[bit]}}}"

    lines = [f"# Netlist edits written by eco/cones.py from {args.frozen} and {args.patched}"]
    lines.append("")
    lines.append("# registers added by the patch, each with registers of its clock that the frozen design has")
    for name in added:
        cell = patched.cells[name]
        clock_bits = cell["connections"].get("CLK")
        if not clock_bits:
            raise Fault(f"added cell {name} has no CLK pin")
        module = name.rsplit(".", 1)[0] + "." if "." in name else ""
        peers = sorted(n for n in frozen.cells if frozen.boundary(n)
                       and frozen.cells[n]["type"] == cell["type"]
                       and patched.cells.get(n, {}).get("connections", {}).get("CLK") == clock_bits)
        local = [n for n in peers if n.startswith(module)] or peers
        if not local:
            raise Fault(f"no frozen register shares the clock of {name}")
        lines.append(f"eco_register {tcl_name(name)} {cell['type']} {{{' '.join(tcl_name(n) for n in local[:64])}}}")
    lines.append("")
    lines.append("# registers removed by the patch")
    for name in removed:
        lines.append(f"eco_unregister {tcl_name(name)}")
    lines.append("")
    lines.append("# cells of the new cones")
    for name in sorted(gates):
        lines.append(f"eco_cell {gate_names[name]} {patched.cells[name]['type']}")
    for name in sorted(gates):
        cell = patched.cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            for index, bit in enumerate(bits):
                if cell["port_directions"][pin] == "output":
                    if bit not in net_names:
                        net_names[bit] = f"eco_net_{len(net_names)}"
                    lines.append(f"eco_connect {gate_names[name]} {pin_name(cell, pin, index)} {{net {net_names[bit]}}} output")
                else:
                    lines.append(f"eco_connect {gate_names[name]} {pin_name(cell, pin, index)} {reference(bit)} input")
    lines.append("")
    lines.append("# register inputs driven by the new cones")
    for sink, bit in roots:
        if sink[0] == "cell":
            _, name, pin, index = sink
            lines.append(f"eco_drive {tcl_name(name)} {pin_name(patched.cells[name], pin, index)} {reference(bit)}")
    lines.append("")
    lines.append("# nets of the routed database whose loads the new cones take over")
    for sink, bit in roots:
        if sink[0] == "net":
            routed = cut_map[sink[1]][len("{reuse {"):-2]
            lines.append(f"eco_drive_net {{{routed}}} {reference(bit, root=True)}")

    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(args.summary, "w") as out:
        for name in added:
            out.write(f"added {name} {patched.cells[name]['type']}\n")
        for name in removed:
            out.write(f"removed {name} {frozen.cells[name]['type']}\n")
        for sink in changed:
            out.write(f"changed {' '.join(map(str, sink[1:]))}\n")
        out.write(f"cells {len(gates)}\n")
    print(f"cones: {len(added)} registers added, {len(removed)} removed, {len(changed)} register inputs changed, "
          f"{len(gates)} cells in the new cones, {len(set(reused.values()))} nets of the routed database reused")


if __name__ == "__main__":
    try:
        main()
    except Fault as fault:
        print(f"cones: {fault}", file=sys.stderr)
        sys.exit(1)
