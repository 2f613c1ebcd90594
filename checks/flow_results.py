#!/usr/bin/env python3
"""Hold a routed result to no router violation and no negative slack, unless listed, and at the respin, fast and rect levels to no global-route overflow."""
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Keys of signoff/pending under which an item of this check stands open, by level. The release 2.0,
# 3.0 and 4.0 levels hold router violations to 0 with no excuse. Global-route overflow above 0 fails it unless it
# is listed, and then it is reported open, never passed.
KEYS = {
    "flow": {"drc": "flow_drc", "setup": "flow_setup", "hold": "flow_hold"},
    "respin": {"setup": "respin_setup", "hold": "respin_hold", "overflow": "respin_overflow"},
    "fast": {"setup": "fast_setup", "hold": "fast_hold", "overflow": "fast_overflow"},
    "rect": {"setup": "rect_setup", "hold": "rect_hold", "overflow": "rect_overflow"},
}


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def router_violations(report, log):
    markers = len(re.findall(r"^\s*violation type:", report.read_text(), re.MULTILINE))
    counts = re.findall(r"Number of violations = (\d+)\.", log.read_text())
    if not counts:
        raise ValueError(f"{log}: no count of violations from detailed routing")
    return max(markers, int(counts[-1]))


def overflow(log):
    """Overflow of the last global route in a log: the total of its final congestion report."""
    text = log.read_text()
    reports = text.split("Final congestion report")
    if len(reports) < 2:
        raise ValueError(f"{log}: no final congestion report of global routing")
    total = re.search(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", reports[-1], re.MULTILINE)
    if not total:
        raise ValueError(f"{log}: the last congestion report has no Total row")
    return int(total.group(3))


def slacks(report):
    text = report.read_text()
    found = {}
    for item, pattern in (("setup", r"^setup WNS (-?[\d.]+) ps$"), ("hold", r"^hold WNS (-?[\d.]+) ps$")):
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise ValueError(f"{report}: no line for {item} WNS")
        found[item] = float(match.group(1))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", default="build/flow/reports/asap7/caprera_lro/base/5_route_drc.rpt",
                        help="router violation report of detailed routing")
    parser.add_argument("--log", default="build/flow/logs/asap7/caprera_lro/base/5_2_route.log",
                        help="log of detailed routing, whose last count of violations is the final one")
    parser.add_argument("--timing", default="build/flow/route_timing.txt", help="timing summary of the routed database")
    parser.add_argument("--grt-log", default="build/flow/logs/asap7/caprera_lro/base/5_1_grt.log",
                        help="log of global routing, read at the respin, fast and rect levels")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    parser.add_argument("--level", choices=sorted(KEYS), default="flow",
                        help="respin, fast and rect also hold global-route overflow to 0, which may only stand open, and excuses no router violation")
    args = parser.parse_args()

    results = []
    opened = []
    keys = KEYS[args.level]
    try:
        listed = pending_keys(Path(args.pending))
        count = router_violations(Path(args.drc), Path(args.log))
        tracks = overflow(Path(args.grt_log)) if args.level in ("respin", "fast", "rect") else None
        slack = slacks(Path(args.timing))
    except (OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("FLOW RESULTS FAIL")
        return 1

    def report(item, passed, words):
        excused = not passed and keys.get(item) in listed
        results.append(passed or excused)
        if excused:
            opened.append(item)
        verdict = "PASS" if passed else ("OPEN" if excused else "FAIL")
        print(f"{verdict} {item}: {words}" + (f" (listed as {keys[item]})" if excused else ""))

    report("drc", count == 0, f"{count} router violations after detailed routing")
    if tracks is not None:
        report("overflow", tracks == 0, f"{tracks} tracks of global-route overflow")
    report("setup", slack["setup"] >= 0, f"setup WNS {slack['setup']:.1f} ps at the slow corner")
    report("hold", slack["hold"] >= 0, f"hold WNS {slack['hold']:.1f} ps at the fast corner")

    verdict = "FAIL" if not all(results) else ("OPEN" if opened else "PASS")
    print(f"FLOW RESULTS {verdict}")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
