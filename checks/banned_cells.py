#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_check
from defread import ReadError, read_def


def main():
    parser = argparse.ArgumentParser(description="Hold a layout to none of the kit update's banned cells.")
    parser.add_argument("def_file", help="placed or routed DEF")
    parser.add_argument("--banned", required=True, help="the kit update's banned masters, one a line")
    args = parser.parse_args()
    try:
        banned = eco_check.read_banned(args.banned)
        design = read_def(args.def_file, with_nets=False)
        if not design.components:
            raise ReadError(f"{args.def_file} holds no components")
        eco_check.check_banned(design, banned)
    except (ReadError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL read: {error}")
        return 1
    return 0 if all(eco_check.results) else 1


if __name__ == "__main__":
    sys.exit(main())
