#!/usr/bin/env python3
import argparse
import glob
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 16
PERIOD_NS = 10.0  # 100 MHz on both clocks
EXTRA_BITS = 256  # pattern bits compared behind the longest chain
SHORTEST_FIT = 64  # fewest compared bits that can place a chain at another length
FIXED_INPUTS = {"scan_en": 1, "scan_mode": 1}
VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

results = []


class ReadError(Exception):
    pass


class ToolError(ReadError):
    pass


def report(passed, item, words):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {words}", flush=True)


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


def run(command, log, limit):
    """Run a tool with its output in a log. On a time-out its whole process group is ended."""
    start = time.monotonic()
    name = Path(command[0]).name
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise ToolError(f"cannot start {command[0]}: {error}")
        try:
            status = process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise ToolError(f"{name} did not finish within {limit} s (see {log})")
    if status != 0:
        tail = Path(log).read_text(errors="replace").strip().splitlines()[-5:]
        raise ToolError(f"{name} exited with {status} (see {log}): " + " | ".join(tail))
    return time.monotonic() - start


# NETLIST

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([\w$]+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic", "supply0", "supply1"}


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        top = re.search(r"^\s*module\s+(\w+)", text, re.M)
        if not top or not re.search(r"^\s*endmodule\b", text, re.M):
            raise ReadError(f"{path} holds no whole Verilog module")
        if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
            raise ReadError(f"{path} is not a flat netlist of one module")
        if re.search(r"^\s*assign\s", text, re.M):
            raise ReadError(f"{path} has assign statements, which the trace does not follow")
        self.top = top[1]
        self.ports = {}  # name: (direction, width)
        for direction, bus, msb, lsb, name in DECLARATION.findall(text):
            self.ports[name] = (direction, abs(int(msb) - int(lsb)) + 1 if bus else 0)
        self.instances = {}  # name: (master, {pin: [nets]})
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS:
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [plain(part) for part in re.split(r",\s*", net[1:-1].strip()) if part.strip()]
                elif net:
                    pins[pin] = [plain(net)]
            self.instances[plain(name)] = (master, pins)
        if not self.instances:
            raise ReadError(f"{path} has no cell instances")

    def masters(self):
        return {master for master, _ in self.instances.values()}


# CELL MODELS

MODULE = re.compile(r"^\s*module\s+(\w+)\b.*?^\s*endmodule\b", re.M | re.S)


def directions_of(model):
    directions = {}
    for direction, _, _, _, name in DECLARATION.findall(model):
        directions[name] = direction
    header = re.match(r"\s*module\s+\w+\s*(?:#\s*\(.*?\))?\s*\((.*?)\)\s*;", model, re.S)
    if header:
        for direction, name in re.findall(r"\b(input|output|inout)\b[^,]*?([\w$]+)\s*(?=,|$)", header[1], re.S):
            directions[name] = direction
    return directions


def own_models():
    models = {}
    for path in sorted(glob.glob(str(ROOT / "sim/cells/*.sv"))) + sorted(glob.glob(str(ROOT / "macros/*.v"))):
        for match in MODULE.finditer(Path(path).read_text()):
            models[match[1]] = (path, match[0])
    return models


def liberty_files(masters):
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise ReadError("FLOW_HOME is not set, so the kit's Liberty files cannot be found")
    flavors = {VT_SUFFIXES[match[1]] for master in masters if (match := re.search(r"_ASAP7_75t_(R|L|SL)$", master))}
    files = []
    for flavor in sorted(flavors):
        found = [path for path in glob.glob(f"{home}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{flavor}_TT_nldm_*.lib*")
                 if "FAKE" not in path]
        if not found:
            raise ReadError(f"no {flavor} Liberty files under {home}/platforms/asap7/lib/NLDM")
        files += sorted(found)
    return files


def build_models(masters, work, yosys):
    """Own models where the project has them, the rest from the kit's Liberty functions."""
    own = own_models()
    kit = sorted(master for master in masters if master not in own)
    texts = {master: own[master][1] for master in masters if master in own}
    if kit:
        script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty_files(kit))
        script += f"write_verilog -noattr {work / 'liberty_cells.v'}\n"
        (work / "liberty_cells.ys").write_text(script)
        seconds = run([yosys, "-q", "-s", str(work / "liberty_cells.ys")], work / "liberty_cells.log", 300)
        generated = {match[1]: match[0] for match in MODULE.finditer((work / "liberty_cells.v").read_text())}
        for master in kit:
            if master in generated:
                texts[master] = generated[master]
        print(f"     cell models: {len(masters) - len(kit)} own, {len(generated.keys() & set(kit))} from Liberty in {seconds:.0f} s")
    missing = sorted(masters - texts.keys())
    if missing:
        raise ReadError(f"no simulation model for {', '.join(missing[:5])}" + (f" and {len(missing) - 5} more" if len(missing) > 5 else ""))
    path = work / "cells.sv"
    path.write_text("\n\n".join(texts[master] for master in sorted(texts)) + "\n")
    return path, {master: directions_of(texts[master]) for master in texts}


# CHAIN RECORD

def read_record(path):
    chains, current = {}, None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        head = re.match(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        if head:
            current = int(head[1])
            chains[current] = {"clock": head[2], "length": int(head[3]), "flops": []}
        elif current is not None and line.startswith(" "):
            chains[current]["flops"].append(plain(line))
        else:
            raise ReadError(f"{path}: cannot read '{line.strip()}'")
    if sorted(chains) != list(range(CHAINS)):
        raise ReadError(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise ReadError(f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# STRUCTURAL TRACE

def trace_chains(netlist, directions, record):
    """Follow every chain back from scan_out through buffers, inverters and scan flops to scan_in."""
    drivers = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if directions[master].get(pin) == "output":
                for net in nets:
                    drivers[net] = (name, pin)
    for port, (direction, width) in netlist.ports.items():
        if direction == "input":
            for bit in range(width) if width else [None]:
                net = port if bit is None else f"{port}[{bit}]"
                drivers[net] = ("PORT", net)

    def single_input(master):
        ins = [pin for pin, way in directions[master].items() if way == "input"]
        outs = [pin for pin, way in directions[master].items() if way == "output"]
        return ins[0] if len(ins) == 1 and len(outs) == 1 else None

    traced, seen = {}, {}
    for index in range(CHAINS):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        net, flops, inverting, passing, problem = end, [], 0, 0, None
        visited = set()
        while problem is None:
            if net in visited:
                problem = f"the trace comes back to net {net}"
                break
            visited.add(net)
            driver = drivers.get(net)
            if driver is None:
                problem = f"net {net} has no driver"
                break
            name, pin = driver
            if name == "PORT":
                if pin != start:
                    problem = f"reaches the input {pin}"
                break
            master, pins = netlist.instances[name]
            if "SI" in directions[master] and "SE" in directions[master]:
                if name in seen:
                    problem = f"{name} is on chains {seen[name]} and {index}"
                    break
                seen[name] = index
                flops.append(name)
                inverting += pin == "QN"
                pin = "SI"
            elif single_input(master):
                passing += 1
                inverting += bool(re.match(r"(CK)?INV", master))
                pin = single_input(master)
            else:
                problem = f"{net} is driven by {name} ({master}), which is neither a scan flop nor a buffer"
                break
            net = (pins.get(pin) or [None])[0]
            if net is None:
                problem = f"pin {pin} of {name} is unconnected"
        flops.reverse()
        if problem is None:
            recorded = record[index]["flops"]
            if flops == recorded:
                report(True, f"trace chain {index}", f"{len(flops)} scan flops from {start} to {end} in the recorded order, "
                       f"{passing} buffers and inverters between, {'inverting' if inverting % 2 else 'not inverting'}")
            else:
                first = next((position for position, pair in enumerate(zip(flops, recorded)) if pair[0] != pair[1]),
                             min(len(flops), len(recorded)))
                found = flops[first] if first < len(flops) else "the chain's end"
                report(False, f"trace chain {index}", f"{len(flops)} scan flops where the record lists {len(recorded)}, "
                       f"departing from it at position {first} ({found})")
        else:
            report(False, f"trace chain {index}", f"broken after {len(flops)} flops from {end} back: {problem}")
        traced[index] = {"length": len(flops), "inverting": inverting % 2, "whole": problem is None}
    flops = {name for name, (master, _) in netlist.instances.items() if "SI" in directions[master] and "SE" in directions[master]}
    report(len(seen) == len(flops), "trace coverage", f"{len(seen)} of {len(flops)} scan flops on the {CHAINS} chains")
    return traced


# TESTBENCH

def testbench(netlist, record, cycles):
    clocks = sorted({chain["clock"] for chain in record.values()})
    for clock in clocks:
        if netlist.ports.get(clock, ("", 0)) != ("input", 0):
            raise ReadError(f"the record clocks a chain by {clock}, which is no single-bit input of {netlist.top}")
    for name in ("scan_in", "scan_out"):
        if netlist.ports.get(name, ("", 0))[1] != CHAINS:
            raise ReadError(f"{netlist.top} has no {CHAINS}-bit {name}")
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in clocks or port in ("scan_in", "scan_out"):
            value = port
        elif direction != "input":
            value = ""
        elif port in FIXED_INPUTS:
            value = f"1'b{FIXED_INPUTS[port]}"
        elif port.endswith("rst_n"):
            value = "1'b1"  # resets stay released
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  localparam int CYCLES = {cycles};", ""]
    lines += [f"  logic {clock} = 1'b0;" for clock in clocks]
    lines += [f"  logic [{CHAINS - 1}:0] scan_in = '0;", f"  wire [{CHAINS - 1}:0] scan_out;",
              f"  logic [{CHAINS - 1}:0] pattern [CYCLES];", f"  logic [{CHAINS - 1}:0] sampled [CYCLES];",
              "  string pattern_file, sampled_file;", ""]
    lines += [f"  {netlist.top} dut (", ",\n".join(connections), "  );", ""]
    # Each clock starts a quarter period after the one before, so a flop on the wrong clock shortens its chain.
    for number, clock in enumerate(clocks):
        lines += ["  initial begin", f"    #{number * PERIOD_NS / 4};", f"    forever #{PERIOD_NS / 2} {clock} = ~{clock};", "  end", ""]
    lines += [f"  task automatic shift(int cycle, logic [{CHAINS - 1}:0] chains);",
              "    sampled[cycle] = (sampled[cycle] & ~chains) | (scan_out & chains);",
              "    scan_in = (scan_in & ~chains) | (pattern[cycle] & chains);", "  endtask", "",
              "  initial begin",
              "    if (!$value$plusargs(\"pattern=%s\", pattern_file) || !$value$plusargs(\"sampled=%s\", sampled_file))",
              "      $fatal(1, \"give +pattern=FILE and +sampled=FILE\");",
              "    $readmemh(pattern_file, pattern);",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) sampled[cycle] = '0;", "    fork"]
    for clock in clocks:
        mask = sum(1 << index for index, chain in record.items() if chain["clock"] == clock)
        lines += ["      for (int cycle = 0; cycle < CYCLES; cycle++) begin",
                  f"        if (cycle > 0) @(negedge {clock});",
                  f"        shift(cycle, {CHAINS}'h{mask:0{CHAINS // 4}x});", "      end"]
    lines += ["    join", "    $writememh(sampled_file, sampled);", "    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


# SIMULATION

def simulate(args, netlist, models, record, cycles, work):
    rng = random.Random(args.seed)
    pattern = [rng.getrandbits(CHAINS) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:0{CHAINS // 4}x}\n" for word in pattern))
    (work / "scan_shift_tb.sv").write_text(testbench(netlist, record, cycles))
    objects = work / "obj"
    command = shlex.split(args.verilator) + ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--threads", "1", "-j", str(args.threads),
               "--top-module", "scan_shift_tb", "-Mdir", str(objects), "-o", "scan_shift",
               "-MAKEFLAGS", f"OPT_FAST={args.opt} OPT_SLOW={args.opt} OPT_GLOBAL={args.opt}",
               str(work / "scan_shift_tb.sv"), str(models), str(args.netlist)]
    seconds = run(command, work / "build.log", args.build_limit)
    print(f"     simulation built in {seconds:.0f} s")
    sampled_file = work / "sampled.hex"
    sampled_file.unlink(missing_ok=True)
    seconds = run([str(objects / "scan_shift"), f"+pattern={work / 'pattern.hex'}", f"+sampled={sampled_file}",
                   "+verilator+rand+reset+2", f"+verilator+seed+{args.seed + 1}"], work / "run.log", args.run_limit)
    print(f"     {cycles} cycles shifted in {seconds:.1f} s")
    words = [line.strip() for line in sampled_file.read_text().splitlines() if line.strip() and not line.startswith("//")]
    if len(words) != cycles:
        raise ReadError(f"{sampled_file} holds {len(words)} cycles, not {cycles}")
    try:
        return pattern, [int(word, 16) for word in words]
    except ValueError:
        raise ReadError(f"{sampled_file} holds a value that is not hexadecimal")


def fits(stream_in, stream_out, delay, inverted):
    return all(stream_out[cycle] == stream_in[cycle - delay] ^ inverted for cycle in range(delay, len(stream_out)))


def shifted(delay, polarity):
    return f"{delay} cycles later, {'inverted' if polarity else 'as shifted in'}"


def judge_shift(pattern, sampled, record, traced, cycles):
    for index in range(CHAINS):
        stream_in = [(word >> index) & 1 for word in pattern]
        stream_out = [(word >> index) & 1 for word in sampled]
        length = record[index]["length"]
        inverting = traced[index]["inverting"] if traced[index]["whole"] else None
        words = f"scan_out[{index}] on {record[index]['clock']}"
        polarities = [polarity for polarity in (0, 1) if inverting in (None, polarity)]
        matched = [polarity for polarity in polarities if fits(stream_in, stream_out, length, polarity)]
        if matched:
            report(True, f"shift chain {index}", f"{words} gives scan_in[{index}] back {shifted(length, matched[0])}, "
                   f"over {cycles - length} bits")
            continue
        found = next(((delay, polarity) for delay in range(cycles - SHORTEST_FIT + 1) for polarity in (0, 1)
                      if fits(stream_in, stream_out, delay, polarity)), None)
        settled = set(stream_out[length:])
        if found:
            words += f" gives scan_in[{index}] back {shifted(*found)}"
        elif len(settled) == 1:
            words += f" is stuck at {settled.pop()}"
        else:
            words += f" follows scan_in[{index}] at no delay of up to {cycles - SHORTEST_FIT} cycles"
        expected = "inverting" if inverting else "not inverting" if inverting is not None else "of either polarity"
        report(False, f"shift chain {index}", f"{words}, where the chain has {length} flops, {expected}")


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a routed netlist in simulation.")
    parser.add_argument("netlist", nargs="?", default="build/flow/final.v", help="routed netlist with the chains stitched")
    parser.add_argument("--chains", default="build/flow/results/asap7/caprera_lro/base/scan_chains.txt",
                        help="the flow's chain record (clock, length and order)")
    parser.add_argument("--work", default="build/scan", help="folder for the models, testbench and build")
    parser.add_argument("--threads", type=int, default=2, help="build jobs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilator", default=os.environ.get("VERILATOR", "verilator"), help="Verilator, or a command that takes its options")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--opt", default="-O0", help="C++ optimization of the simulation build")
    parser.add_argument("--build-limit", type=int, default=600, help="seconds allowed for the build")
    parser.add_argument("--run-limit", type=int, default=120, help="seconds allowed for the run")
    args = parser.parse_args()
    start = time.monotonic()
    work = Path(args.work).resolve()
    args.netlist = Path(args.netlist).resolve()
    try:
        work.mkdir(parents=True, exist_ok=True)
        record = read_record(args.chains)
        netlist = Netlist(args.netlist)
        print(f"     {args.netlist}: {len(netlist.instances)} instances of {len(netlist.masters())} cells and macros")
        models, directions = build_models(netlist.masters(), work, args.yosys)
        traced = trace_chains(netlist, directions, record)
        cycles = max(chain["length"] for chain in record.values()) + EXTRA_BITS
        pattern, sampled = simulate(args, netlist, models, record, cycles, work)
        judge_shift(pattern, sampled, record, traced, cycles)
    except ToolError as error:
        print(f"FAIL tool: {error}")
        results.append(False)
    except (ReadError, OSError, ValueError, KeyError) as error:
        print(f"FAIL read: {error}")
        results.append(False)
    failed = results.count(False)
    print(f"{'SCAN SHIFT PASS' if not failed and results else 'SCAN SHIFT FAIL'}: {len(results) - failed} of {len(results)} items passed "
          f"in {time.monotonic() - start:.0f} s")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
