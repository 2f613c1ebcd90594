#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_faults import instance_spans, pin_net, rewire
from scan_shift import Netlist, ReadError, read_record

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def driver(netlist, port):
    """The one cell output that drives a port of the top."""
    found = [(name, pin) for name, (_, pins) in netlist.instances.items()
             for pin, nets in pins.items() if pin in OUTPUT_PINS and port in nets]
    if len(found) != 1:
        raise ReadError(f"{port} has {len(found)} drivers, not one")
    return found[0]


def main():
    parser = argparse.ArgumentParser(description="Write copies of a routed netlist with one scan or output fault each.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", required=True, help="the flow's chain record")
    parser.add_argument("--out", required=True, help="folder for the copies")
    parser.add_argument("--unknown", default="pay_tlast", help="control output whose driver is disconnected")
    parser.add_argument("--stuck", default="pay_tdest", help="control output whose driver reads 0")
    args = parser.parse_args()
    try:
        text = Path(args.netlist).read_text()
        chains = read_record(args.chains)
        netlist = Netlist(args.netlist)
        spans = instance_spans(text)
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)

        def flop(chain, position):
            return chains[chain]["flops"][position]

        # CHAIN 3 CUT AT FLOP 600
        faults = {"chain_cut": [(flop(3, 600), "SI", "")]}

        # CHAIN 7 WITH FLOPS 400 AND 401 SWAPPED, SAME LENGTH
        first, second, third = (flop(7, position) for position in (400, 401, 402))
        faults["chain_swap"] = [(second, "SI", pin_net(text, spans, first, "SI")),
                                (first, "SI", pin_net(text, spans, third, "SI")),
                                (third, "SI", pin_net(text, spans, second, "SI"))]

        # OUTPUTS
        # The unknown output floats, and the stuck one stays known but wrong, so that only the
        # bench can fail it.
        name, pin = driver(netlist, args.unknown)
        faults["output_unknown"] = [(name, pin, "")]
        name, _ = driver(netlist, args.stuck)
        faults["output_stuck"] = [(name, "A", "1'b0")]

        for fault, edits in faults.items():
            (out / f"{fault}.v").write_text(rewire(text, edits))
            print(f"{out / fault}.v: " + ", ".join(f"{instance}/{pin} to '{net}'" for instance, pin, net in edits))
    except (ReadError, OSError, KeyError, IndexError) as error:
        print(f"cannot write the faulty netlists: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
