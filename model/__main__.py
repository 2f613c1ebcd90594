import argparse
import json
import os
import sys

from .check import compare
from .scenario import load, run_case, visible_descriptors

OUTPUT_DIRECTORY = os.path.join("build", "model")


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model")
    parser.add_argument("command", choices=("run", "check"))
    parser.add_argument("cases", nargs="+")
    parser.add_argument("-o", "--output", help="output folder (default build/model)")
    arguments = parser.parse_args()

    failures = 0
    for path in arguments.cases:
        case = load(path)
        result = run_case(case)
        name = os.path.splitext(os.path.basename(path))[0]
        directory = arguments.output or OUTPUT_DIRECTORY
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, name + ".out.json"), "w") as handle:
            json.dump(result, handle, indent=1)
        descriptors = visible_descriptors(result)
        line = "%-28s %3d variants %5d pay beats %4d descriptors" % (
            name, result["variants"], len(result["pay"]), len(descriptors))
        if arguments.command == "check":
            problems = compare(result, case.get("expect", {}))
            line += "  %s" % ("pass" if not problems else "FAIL")
            failures += bool(problems)
            print(line)
            for problem in problems:
                print("    " + problem)
        else:
            print(line)
    return 1 if failures else 0


sys.exit(main())
