#!/usr/bin/env python3
"""Put the routed ECO nets of the scratch session into the frozen design's DEF."""
import argparse
import sys


def entries(lines, section):
    """Yield (name, first, last) line indices of each entry of a DEF section."""
    start = next(i for i, line in enumerate(lines) if line.startswith(section + " "))
    index = start + 1
    while not lines[index].startswith("END " + section):
        if lines[index].strip().startswith("- "):
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            yield lines[first].split()[1], first, index
        index += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frozen", help="DEF of the edited design, changed nets without wire")
    parser.add_argument("routed", help="DEF of the scratch session")
    parser.add_argument("out")
    args = parser.parse_args()
    frozen = open(args.frozen).read().split("\n")
    routed = open(args.routed).read().split("\n")

    # routed nets of the scratch session
    wiring = {}
    for name, first, last in entries(routed, "NETS"):
        block = routed[first:last + 1]
        if any("+ ROUTED" in line for line in block):
            wiring[name] = block

    # vias that the router made
    frozen_vias = {name for name, _, _ in entries(frozen, "VIAS")}
    new_vias = [routed[first:last + 1] for name, first, last in entries(routed, "VIAS") if name not in frozen_vias]

    out = []
    replaced = 0
    missing = []
    spans = {first: (name, last) for name, first, last in entries(frozen, "NETS")}
    index = 0
    while index < len(frozen):
        line = frozen[index]
        if index in spans:
            name, last = spans[index]
            block = frozen[index:last + 1]
            if not any("+ ROUTED" in entry for entry in block) and name not in ("VDD", "VSS"):
                if name in wiring:
                    block = wiring[name]
                    replaced += 1
                else:
                    missing.append(name)
            out.extend(block)
            index = last + 1
            continue
        if line.startswith("VIAS "):
            count = int(line.split()[1]) + len(new_vias)
            out.append(f"VIAS {count} ;")
            index += 1
            continue
        if line.startswith("END VIAS"):
            for block in new_vias:
                out.extend(block)
        out.append(line)
        index += 1

    unrouted = missing
    open(args.out, "w").write("\n".join(out))
    print(f"splice_def: {replaced} nets routed in the scratch session, {len(new_vias)} new vias, {len(unrouted)} nets left without wire")
    for name in unrouted[:20]:
        print(f"  no wire: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
