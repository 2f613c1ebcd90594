#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT_PCT = 35.0
CELL = re.compile(r"^\s*\\?([A-Za-z]\w*_ASAP7_75t_(?:R|L|SL|SRAM))\s+\\?\S+\s*\(", re.M)
COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\w+_ASAP7_75t_(?:R|L|SL|SRAM))\b", re.M)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")  # placed for the layout, not the logic


def count_masters(path):
    text = Path(path).read_text(errors="replace")
    if path.endswith(".def"):
        section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
        if not section or not re.search(r"^\s*END\s+DESIGN\b", text, re.M):
            raise ValueError(f"{path} has no COMPONENTS section or no end")
        return Counter(COMPONENT.findall(section[2]))
    if not re.search(r"^\s*module\s+\w+", text, re.M) or not re.search(r"^\s*endmodule\b", text, re.M):
        raise ValueError(f"{path} holds no whole Verilog module")
    return Counter(CELL.findall(text))


def main():
    parser = argparse.ArgumentParser(description="Hold the share of SLVT cells to the target.")
    parser.add_argument("netlist", help="a netlist (.v) or a placed or routed DEF")
    args = parser.parse_args()
    try:
        masters = count_masters(args.netlist)
    except OSError as error:
        print(f"FAIL read: {args.netlist}: {error.strerror}")
        return 1
    except ValueError as error:
        print(f"FAIL read: {error}")
        return 1
    logic = Counter({name: count for name, count in masters.items() if not PHYSICAL.match(name)})
    total = sum(logic.values())
    if not total:
        print(f"FAIL read: no ASAP7 cells in {args.netlist}")
        return 1
    slvt = sum(count for name, count in logic.items() if name.endswith("_SL"))
    flavours = Counter({flavour: sum(count for name, count in logic.items() if name.rsplit("_", 1)[1] == flavour)
                        for flavour in ("R", "L", "SL", "SRAM")})
    share = 100 * slvt / total
    passed = share <= LIMIT_PCT
    spread = ", ".join(f"{flavour} {count}" for flavour, count in flavours.items() if count)
    print(f"{'PASS' if passed else 'FAIL'} slvt share: {share:.1f}% of {total} cells ({spread}; at most {LIMIT_PCT:g}%)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
