#!/usr/bin/env python3
"""Set the closing ECO's view of slack beside the path record's and the sign-off's, worst endpoints first."""
import argparse
import re
import sys
from pathlib import Path

SCENES = [("func", "SS", "setup"), ("func", "SS", "hold"), ("func", "FF", "hold"),
          ("shift", "SS", "setup"), ("shift", "SS", "hold"), ("shift", "FF", "hold")]
ECO_CORNER = {"slow": "SS", "fast": "FF"}


class ReadError(Exception):
    pass


def signoff_slacks(path, check):
    """Worst slack in ps of each endpoint of one check, from the sign-off's timing table."""
    if not path.is_file():
        raise ReadError(f"{path} does not exist")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            raise ReadError(f"{path}:{number}: cannot read {line!r}")
        kind = fields[2].split()[-1]
        if kind != check:
            continue
        slack = float(fields[4]) * 1000
        end = fields[5]
        if end not in found or slack < found[end]:
            found[end] = slack
    if not found:
        raise ReadError(f"{path} has no {check} endpoints")
    return found


def record_slacks(path, check):
    if not path.is_file():
        raise ReadError(f"{path} does not exist")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields[:2] == ["endpoint", check]:
            if len(fields) != 11:
                raise ReadError(f"{path}:{number}: cannot read {line!r}")
            found[fields[7]] = float(fields[2])
    if not found:
        raise ReadError(f"{path} has no {check} endpoints")
    return found


def eco_figures(path):
    """Worst setup and hold slack in ps of each mode and corner after the ECO, from its figures."""
    if not path.is_file():
        raise ReadError(f"{path} does not exist")
    found = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 11 and fields[1] == "eco":
            mode, corner = fields[2], ECO_CORNER.get(fields[3])
            if corner is None:
                raise ReadError(f"{path}: corner {fields[3]}")
            found[(mode, corner, "setup")] = float(fields[4])
            found[(mode, corner, "hold")] = float(fields[6])
    if not found:
        raise ReadError(f"{path} has no rows of the finished ECO")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--eco", type=Path, required=True, help="the closing ECO's figures.txt")
    parser.add_argument("--record", type=Path, required=True, help="path record folder of the ECO's layout")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off output folder with timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--worst", type=int, default=20, help="endpoints compared in each scene")
    args = parser.parse_args()
    try:
        eco = eco_figures(args.eco)
        lines = [f"{'mode':<6} {'corner':<6} {'check':<6} {'ECO':>8} {'record':>8} {'sign-off':>9} "
                 f"{'ECO-so':>7} {'rec-so':>7}   worst {args.worst} sign-off endpoints: record - sign-off mean, min, max"]
        for mode, corner, check in SCENES:
            signoff = signoff_slacks(args.signoff / "timing" / mode / corner / "sta.tsv", check)
            record = record_slacks(args.record / f"{mode}_{corner}_endpoints.txt", check)
            worst = sorted(signoff, key=signoff.get)[:args.worst]
            missing = [end for end in worst if end not in record]
            if missing:
                raise ReadError(f"{mode} {corner} {check}: the path record lacks {missing[:3]}")
            differences = [record[end] - signoff[end] for end in worst]
            own, low, so = eco[(mode, corner, check)], min(record.values()), min(signoff.values())
            lines.append(f"{mode:<6} {corner:<6} {check:<6} {own:8.2f} {low:8.2f} {so:9.2f} {own - so:7.2f} {low - so:7.2f}   "
                         f"{sum(differences) / len(differences):+.2f}, {min(differences):+.2f}, {max(differences):+.2f}")
    except (ReadError, ValueError, KeyError) as error:
        print(f"FAIL correlation: {error}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
