#!/usr/bin/env python3
"""Write the signal pins of a placed layout as a Tcl list of name, layer and box, so that a later run keeps them."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
from defread import ReadError, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF whose pins are kept")
    parser.add_argument("--source", required=True, help="what the DEF is, for the file's first line")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()
    try:
        design = read_def(args.def_file)
    except (ReadError, OSError) as error:
        print(f"pin file: {error}")
        return 1

    # Boxes in um with three decimals, which the kit's 1000 units to the um hold exactly
    if design.units != 1000:
        print(f"pin file: {args.def_file} has {design.units} units to the um, expected 1000")
        return 1
    lines = [f"# Signal pins of {args.source}, written by rect/pin_file.py", "set kept_pins {"]
    count = 0
    for name in sorted(design.pins):
        pin = design.pins[name]
        if pin.use in ("POWER", "GROUND"):
            continue
        if len(pin.boxes) != 1:
            print(f"pin file: {name} has {len(pin.boxes)} shapes, expected one")
            return 1
        layer, box = pin.boxes[0]
        lines.append(f"  {{{name}}} {layer} " + " ".join(f"{value:.3f}" for value in box))
        count += 1
    lines.append("}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin file: {count} signal pins of {args.def_file} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
