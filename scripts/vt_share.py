#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a haddock_obr netlist or database."""

import argparse
import collections
import glob
import os
import re
import subprocess
import sys

LIMIT_PERCENT = 35.0

# LEF classes that count. Fillers and decaps (CORE SPACER), taps (CORE
# WELLTAP), antenna cells and macros (BLOCK) are left out.
COUNTED = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}

FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")

NETLIST_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}

# Each instance with its master's name and LEF class, one a line.
DATABASE_QUERY = """
read_db {path}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  puts "INSTANCE [$master getName] [$master getType]"
}}
puts "INSTANCES [llength [[ord::get_db_block] getInsts]]"
"""


class CheckError(Exception):
    pass


def lef_classes(lef_dir):
    classes = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in files:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "CLASS":
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    macro = None
    return classes


def database_masters(path):
    query = DATABASE_QUERY.format(path=path)
    try:
        run = subprocess.run(["openroad", "-exit", "-no_init", "/dev/stdin"], input=query,
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"openroad did not run: {error}")
    if run.returncode != 0:
        raise CheckError(f"openroad stopped (exit {run.returncode}): {run.stdout[-400:]}{run.stderr[-400:]}")

    masters = collections.Counter()
    expected = None
    for line in run.stdout.splitlines():
        if line.startswith("INSTANCE "):
            _, name, kind = line.split()
            masters[(name, kind.replace("_", " "))] += 1
        elif line.startswith("INSTANCES "):
            expected = int(line.split()[1])
    if expected is None or expected != sum(masters.values()):
        raise CheckError("the instance list from openroad is incomplete")
    return masters


def netlist_masters(path, classes):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)

    # Instances per module, so that a hierarchical netlist counts each copy.
    modules = {}
    current = None
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("`"):
            continue
        first = statement.split()[0]
        if first == "module":
            current = statement.split()[1].split("(")[0]
            modules[current] = collections.Counter()
            continue
        if first == "endmodule" or first in NETLIST_KEYWORDS:
            rest = statement[len(first):].strip()
            if first == "endmodule" and rest.startswith("module"):
                current = rest.split()[1].split("(")[0]
                modules[current] = collections.Counter()
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", statement, re.S)
        if current is None or not match:
            raise CheckError(f"unread statement in {path}: {statement[:80]}")
        modules[current][match.group(1)] += 1

    children = {name for counts in modules.values() for name in counts if name in modules}
    tops = [name for name in modules if name not in children]
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top modules")

    masters = collections.Counter()

    def expand(module, copies):
        for name, count in modules[module].items():
            if name in modules:
                expand(name, copies * count)
            elif name in classes:
                masters[(name, classes[name])] += copies * count
            else:
                raise CheckError(f"no LEF for cell {name}")

    expand(tops[0], 1)
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.design):
            raise CheckError(f"no file {arguments.design}")
        if arguments.design.endswith(".odb"):
            masters = database_masters(arguments.design)
        elif arguments.design.endswith(".v"):
            masters = netlist_masters(arguments.design, lef_classes(arguments.lef_dir))
        else:
            raise CheckError("the design must be a .v netlist or an .odb database")

        flavors = collections.Counter()
        for (name, kind), count in masters.items():
            if kind not in COUNTED:
                continue
            match = FLAVOR.search(name)
            if not match:
                raise CheckError(f"standard cell {name} has no Vt flavor in its name")
            flavors[match.group(1)] += count
        cells = sum(flavors.values())
        if cells == 0:
            raise CheckError("no standard cells")
    except CheckError as error:
        print(f"VT_SHARE FAIL: {error}")
        return 1

    aside = sum(count for (name, kind), count in masters.items() if kind not in COUNTED)
    print(f"{arguments.design}: {cells} standard cells, {aside} fillers, taps and macros aside")
    print(f"{'Flavor':8} {'Cells':>8} {'Share':>7}")
    for flavor in ("L", "R", "SL", "SRAM"):
        if flavors[flavor]:
            print(f"{flavor:8} {flavors[flavor]:8d} {100.0 * flavors[flavor] / cells:6.1f}%")

    share = 100.0 * flavors["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"VT_SHARE {verdict}: SLVT {share:.1f}% of standard cells, limit {LIMIT_PERCENT:.0f}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
