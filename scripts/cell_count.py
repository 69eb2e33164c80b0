#!/usr/bin/env python3
# ============================================================================
# cell_count.py    Cell counts of a synthesis report, by kind and flavour
# ============================================================================

import re
import sys

LINE = re.compile(r"^\s+(\d+)\s+\S+\s+(\w+)_ASAP7_75t_(\w+)\s*$")
MACRO = re.compile(r"^\s+(\d+)\s+\S+\s+(fake\w+)\s*$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py synth_stat.txt")
    kinds = {"buffers": 0, "ties": 0, "flops": 0, "clock gates": 0, "logic": 0}
    flavours = {}
    macros = 0
    with open(sys.argv[1]) as handle:
        for line in handle:
            found = LINE.match(line)
            if found:
                count, cell, flavour = int(found.group(1)), found.group(2), found.group(3)
                flavours[flavour] = flavours.get(flavour, 0) + count
                if cell.startswith(("BUF", "HB")):
                    kinds["buffers"] += count
                elif cell.startswith("TIE"):
                    kinds["ties"] += count
                elif cell.startswith(("DFF", "SDF")):
                    kinds["flops"] += count
                elif cell.startswith("ICG"):
                    kinds["clock gates"] += count
                else:
                    kinds["logic"] += count
                continue
            found = MACRO.match(line)
            if found:
                macros += int(found.group(1))
    total = sum(kinds.values())
    if total == 0:
        sys.exit(f"no cells found in {sys.argv[1]}")
    print(f"cells {total} (without buffers and ties {total - kinds['buffers'] - kinds['ties']}), macros {macros}")
    print("  " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
    print("  " + ", ".join(f"{flavour}VT {100 * count / total:.1f}%" for flavour, count in sorted(flavours.items())))


if __name__ == "__main__":
    main()
