#!/usr/bin/env python3
"""Copy a Yosys JSON netlist with one parameter of one cell changed: by default the
truth table of a LUT4 inverted, or a single bit flipped with --bit."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON netlist from synth_ecp5")
    parser.add_argument("output", help="JSON netlist with the fault")
    parser.add_argument("--top", default="ght_top")
    parser.add_argument("--type", default="LUT4", help="cell type")
    parser.add_argument("--prefix", required=True,
                        help="the first cell in name order whose name starts with this is changed")
    parser.add_argument("--parameter", default="INIT")
    parser.add_argument("--bit", type=int, help="flip only this bit, 0 the least significant")
    args = parser.parse_args()

    with open(args.netlist) as source:
        design = json.load(source)
    cells = design["modules"][args.top]["cells"]

    names = sorted(name for name, cell in cells.items()
                   if cell["type"] == args.type and name.startswith(args.prefix))
    if not names:
        sys.exit(f"plant_fault: no {args.type} named {args.prefix}* in {args.netlist}")
    name = names[0]

    # Yosys writes a bit-vector parameter as binary digits, most significant first
    value = cells[name]["parameters"].get(args.parameter, "")
    if not value or set(value) - {"0", "1"}:
        sys.exit(f"plant_fault: {args.parameter} of {name} is {value!r}, not binary digits")
    bits = list(value)
    flip = range(len(bits)) if args.bit is None else [len(bits) - 1 - args.bit]
    for index in flip:
        bits[index] = "1" if bits[index] == "0" else "0"
    changed = "".join(bits)
    cells[name]["parameters"][args.parameter] = changed

    with open(args.output, "w") as target:
        json.dump(design, target)
    digits = (len(value) + 3) // 4
    print(f"plant_fault: {args.parameter} of {name} {int(value, 2):0{digits}x} -> "
          f"{int(changed, 2):0{digits}x}")


if __name__ == "__main__":
    main()
