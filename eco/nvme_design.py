#!/usr/bin/env python3
"""Writes the design description of the patched copy, with its source paths from the project's root."""
import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json of the patched copy")
    parser.add_argument("--prefix", required=True, help="the copy's folder, from the project's root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design = json.loads(Path(args.design).read_text())
    root = Path(args.design).parent

    def moved(paths):
        for path in paths:
            if not (root / path).exists():
                sys.exit(f"nvme design: {path} is not in the patched copy")
        return [f"{args.prefix}/{path}" for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design.get("inc") or [])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"].get("inc") or [])
    Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
