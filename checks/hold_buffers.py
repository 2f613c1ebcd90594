#!/usr/bin/env python3
"""Count the hold buffers of a routed layout and those that stand ahead of scan inputs."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from defread import ReadError, read_def

HOLD = re.compile(r"^hold\d+$")


def count(path):
    design = read_def(path)
    driver, loads = {}, {}
    for name, net in design.nets.items():
        for instance, pin in net.connections:
            if instance == "PIN":
                continue
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L"):
                driver[name] = instance
            else:
                loads.setdefault(name, []).append((instance, pin))
    output = {instance: name for name, instance in driver.items()}
    holds = {name for name in design.components if HOLD.match(name)}
    if not holds:
        raise ReadError(f"{path} has no instance named hold<number>")

    # A hold buffer stands ahead of a scan input when its output, through further hold buffers only,
    # reaches an SI pin and no other pin.
    def scan_only(instance, seen=()):
        net = output.get(instance)
        ends = loads.get(net, []) if net else []
        if not ends:
            return False
        for load, pin in ends:
            if load in holds and load not in seen:
                if not scan_only(load, seen + (instance,)):
                    return False
            elif pin != "SI":
                return False
        return True

    ahead = sum(1 for instance in holds if scan_only(instance))
    return len(holds), ahead


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEF files")
    args = parser.parse_args()
    status = 0
    for path in args.defs:
        try:
            total, ahead = count(path)
        except ReadError as error:
            print(f"FAIL hold buffers: {error}")
            status = 1
            continue
        print(f"hold buffers {path}: {total}, of them {ahead} ahead of scan inputs only ({100 * ahead / total:.0f}%)")
    return status


if __name__ == "__main__":
    sys.exit(main())
