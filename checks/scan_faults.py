#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import INSTANCE, ReadError, plain, read_record


def instance_spans(text):
    return {plain(match[2]): (match.start(3), match.end(3)) for match in INSTANCE.finditer(text)}


def pin_net(text, spans, name, pin):
    start, end = spans[name]
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", text[start:end])
    if not match:
        raise ReadError(f"{name} has no pin {pin}")
    return match[1].strip()


def rewire(text, edits):
    """Apply (name, pin, net) edits, each to its own instance, from the end of the file backwards."""
    spans = instance_spans(text)
    for name, pin, net in sorted(edits, key=lambda edit: spans[edit[0]][0], reverse=True):
        start, end = spans[name]
        body, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", f".{pin}({net})", text[start:end])
        if count != 1:
            raise ReadError(f"{name} has {count} pins named {pin}")
        text = text[:start] + body + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="Write copies of a routed netlist with one scan fault each.")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v")
    parser.add_argument("--chains", default="build/flow/results/asap7/caprera_lro/base/scan_chains.txt")
    parser.add_argument("--out", default="build/scan/faults")
    args = parser.parse_args()
    try:
        return write_faults(args)
    except (ReadError, OSError, KeyError, IndexError) as error:
        print(f"cannot write the faulty netlists: {error}")
        return 1


def write_faults(args):
    text = Path(args.netlist).read_text()
    chains = read_record(args.chains)
    spans = instance_spans(text)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    def flop(chain, position):
        return chains[chain]["flops"][position]

    def net(name, pin):
        return pin_net(text, spans, name, pin)

    # CHAIN 3 CUT
    faults = {"cut": [(flop(3, 600), "SI", "")]}

    # CHAIN 7 WITH TWO NEIGHBOURS SWAPPED
    # Flop 401 reads what fed 400, flop 400 reads what fed 402 (the output of 401), and flop 402 reads
    # what fed 401 (the output of 400). The chain keeps its length.
    first, second, third = (flop(7, position) for position in (400, 401, 402))
    faults["swap"] = [(second, "SI", net(first, "SI")), (first, "SI", net(third, "SI")), (third, "SI", net(second, "SI"))]

    # CHAIN 5 WITH ONE FLOP OUT OF SHIFT
    faults["enable"] = [(flop(5, 800), "SE", "1'b0")]

    # CHAIN 15 WITH ONE FLOP ON THE OTHER CLOCK
    faults["clock"] = [(flop(15, 30), "CLK", net(flop(0, 0), "CLK"))]

    for name, edits in faults.items():
        (out / f"{name}.v").write_text(rewire(text, edits))
        print(f"{out / name}.v: " + ", ".join(f"{flop_name}/{pin} to '{value}'" for flop_name, pin, value in edits))

    # CUT SHORT
    (out / "truncated.v").write_text(text[:len(text) // 2])
    print(f"{out / 'truncated.v'}: the first half of the file")
    return 0


if __name__ == "__main__":
    sys.exit(main())
