#!/usr/bin/env python3
"""Write or check the [frozen] except list of the ECO's sign-off configuration."""
import argparse
import re
import sys

BEGIN = "# except list: written by eco/frozen_except.py from the ECO's change list"
END = "# end of except list"


def names(changes):
    """Added registers and removed cells, as the database names them."""
    registers, removed = [], []
    for line in open(changes):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "added" and re.match(r"(SDF|DFF|ASYNC)", fields[2]):
            registers.append(fields[1])
        elif fields[0] in ("removed", "removed_register"):
            removed.append(fields[1])
    return sorted(registers), sorted(removed)


def block(registers, removed):
    quote = lambda name: '"' + name.replace("\\", "\\\\") + '"'
    lines = [BEGIN, "except = ["]
    lines.append(f"  # {len(registers)} added registers")
    lines += [f"  {quote(name)}," for name in registers]
    lines.append(f"  # {len(removed)} removed cells")
    lines += [f"  {quote(name)}," for name in removed]
    lines += ["]", END]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("changes")
    parser.add_argument("config")
    parser.add_argument("--write", action="store_true", help="rewrite the list in the configuration")
    args = parser.parse_args()
    text = open(args.config).read().split("\n")
    if BEGIN not in text or END not in text:
        print(f"frozen_except: {args.config} has no generated except list")
        return 1
    first, last = text.index(BEGIN), text.index(END)
    wanted = block(*names(args.changes))
    if args.write:
        open(args.config, "w").write("\n".join(text[:first] + wanted + text[last + 1:]))
        print(f"frozen_except: {args.config} lists {len(wanted) - 6} names")
        return 0
    if text[first:last + 1] != wanted:
        print(f"frozen_except: the except list of {args.config} does not match {args.changes}")
        return 1
    print(f"frozen_except: the except list matches the ECO's change list ({len(wanted) - 6} names)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
