import itertools
import json

from . import frames as framing
from . import install as messages
from .engine import (Engine, MessageDriver, WireDriver, ModelError, REGISTER_INDEX, COUNTERS,
                     COUNTER_LATENCY, PAYLOAD_DELAY, NUM_SESSIONS, DEFAULT_RELEASE)
from .ordering import ReadyTrace, resolve

RESET_ACT_MAX = 3
RESET_RELEASE_MAX = 5
VARIANT_LIMIT = 400


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def load(path):
    with open(path) as handle:
        return json.load(handle)


# STIMULUS

def exchange_key(spec, exchanges):
    source = dict(exchanges.get(spec["x"], {})) if "x" in spec else {}
    source.update({name: spec[name] for name in ("s_id", "ox_id", "rx_id") if name in spec})
    return (number(source.get("s_id", 0x010203)), number(source.get("ox_id", 0x0004)),
            number(source.get("rx_id", 0x0000)))


def frame_bytes(spec, exchanges, index):
    seed = number(spec.get("seed", index))
    if "raw_len" in spec:
        return framing.build_other(number(spec["raw_len"]), seed)
    s_id, ox_id, rx_id = exchange_key(spec, exchanges)
    options = {}
    for name, target in (("r_ctl", "r_ctl"), ("type", "fc_type"), ("df_ctl", "df_ctl"),
                         ("ethertype", "ethertype"), ("f_ctl", "f_ctl")):
        if name in spec:
            options[target] = number(spec[name])
    crc = spec.get("crc", "good")
    return framing.build_frame(
        s_id=s_id, ox_id=ox_id, rx_id=rx_id, seq_id=number(spec.get("seq_id", 0)),
        seq_cnt=number(spec.get("seq_cnt", 0)), ro=number(spec.get("ro", 0)),
        n=number(spec.get("n", 0)), fill=number(spec.get("fill", 0)),
        end_sequence=bool(spec.get("end", False)), tagged=bool(spec.get("tagged", False)),
        relative_offset=bool(spec.get("ro_present", True)),
        crc=crc if crc in ("good", "bad", "nofill") else number(crc), seed=seed, **options)


def receive_beats(case):
    exchanges = case.get("exchanges", {})
    beats = {}
    for index, spec in enumerate(case.get("frames", [])):
        start = number(spec["start"])
        tag = number(spec.get("tag", index)) & 0xFFFF
        for position, (data, keep, last) in enumerate(framing.to_beats(frame_bytes(spec, exchanges, index))):
            cycle = start + position
            if cycle in beats:
                raise ModelError("frame %d overlaps another frame at cycle %d" % (index, cycle))
            beats[cycle] = (data, keep, last, tag)
    for spec in case.get("rx_beats", []):
        cycle = number(spec["cycle"])
        if cycle in beats:
            raise ModelError("receive beat at cycle %d given twice" % cycle)
        data = number(spec["data"]).to_bytes(64, "little")
        beats[cycle] = (data, number(spec["keep"]), bool(spec["last"]), number(spec.get("user", 0)) & 0xFFFF)
    return beats


def install_messages(case):
    exchanges = case.get("exchanges", {})
    result = []
    for spec in case.get("installs", []):
        cycle = number(spec["cycle"])
        operation = spec.get("op", "install")
        if operation == "beats":
            result.append((cycle, [(bool(beat["first"]), number(beat["data"])) for beat in spec["beats"]]))
            continue
        s_id, ox_id, rx_id = exchange_key(spec, exchanges)
        set_index = number(spec["set"]) if "set" in spec else None
        generation = number(spec.get("gen", 0))
        way = number(spec.get("way", 0))
        if operation == "install":
            beats = messages.install_message(
                s_id, ox_id, rx_id, generation, way, number(spec.get("buffer", 0)),
                number(spec.get("remaining", 0)), number(spec.get("resume", 0)), set_index,
                number(spec.get("opcode", messages.OP_INSTALL)))
            if spec.get("header_only"):
                beats = beats[:1]
        elif operation == "remove":
            beats = messages.remove_message(s_id, ox_id, rx_id, way, generation, set_index,
                                            number(spec.get("opcode", messages.OP_REMOVE)))
        else:
            raise ModelError("unknown install operation %r" % operation)
        result.append((cycle, beats))
    return result


def register_writes(case):
    writes = []
    for spec in case.get("writes", []):
        register = spec["reg"]
        index = REGISTER_INDEX[register] if isinstance(register, str) else number(register)
        if "at" in spec:
            earliest = latest = number(spec["at"])
        elif "request" in spec and "ack" in spec:
            # The write acts in the core after the request is seen and before reg_ack rises.
            earliest = number(spec["request"])
            latest = number(spec["ack"]) - 1
        else:
            raise ModelError("write to %s needs either at, or request and ack" % register)
        if latest < earliest:
            raise ModelError("write to %s acknowledged before it is requested" % register)
        writes.append((earliest, latest, index, number(spec["value"])))
    return writes


def core_resets(case):
    resets = []
    for spec in case.get("resets", []):
        cycle = number(spec["cycle"])
        release = number(spec["release"])
        timing = spec.get("timing")
        if timing is not None:
            acts = [cycle + number(timing["act"])]
            releases = [release + number(timing["release"])]
        else:
            acts = list(range(cycle, cycle + RESET_ACT_MAX + 1))
            releases = list(range(release, release + RESET_RELEASE_MAX + 1))
        resets.append((acts, releases))
    return resets


# ONE RUN

def run_once(case, beats, writes, resets, ready):
    cycles = number(case["cycles"])
    if "xi_beats" in case:
        driver = WireDriver((number(beat["cycle"]), (bool(beat["first"]), number(beat["data"]))) for beat in case["xi_beats"])
    else:
        driver = MessageDriver(install_messages(case))
    engine = Engine(cycles, beats, driver, writes, resets,
                    number(case.get("sessions", NUM_SESSIONS)), case.get("release", DEFAULT_RELEASE)).run()
    lost_events, take_events = resolve(engine.descriptors, resets, ready)

    pay = {cycle: (data.hex(), keep, int(last), user, dest)
           for cycle, data, keep, last, user, dest in payload_output(engine, resets)}
    counters = counter_values(engine, lost_events, take_events)
    result = {
        "pay": pay,
        "descriptors": engine.descriptors,
        "xi_ready": engine.xi_ready,
        "xi_taken": [(cycle, int(first), data) for cycle, first, data in engine.xi_taken],
        "counters": counters,
        "registers": register_values(engine, counters),
    }
    if engine.mended:
        result["bound"] = engine.install_close_problems()
    return result


def payload_output(engine, resets):
    acts = [act for act, release in resets]
    for frame in engine.frames:
        stop = None
        for act in acts:
            if act > frame.start:
                stop = act
                break
        for cycle, data, keep, last, user, dest in engine.payload_beats(frame):
            out = cycle + PAYLOAD_DELAY
            # Beats still in flight when the reset acts are not sent.
            if stop is None or out < stop:
                yield out, data, keep, last, user, dest


def counter_values(engine, lost_events, take_events):
    zero = max(engine.zeroed)
    low = {name: 0 for name in COUNTERS}
    high = {name: 0 for name in COUNTERS}

    def add(name, first, last, certain):
        if last < zero - COUNTER_LATENCY:
            return
        if first >= zero and certain:
            low[name] += 1
        high[name] += 1

    for name, cycle in engine.events:
        add(name, cycle, cycle, True)
    for cycle, certain in lost_events:
        add("DESC_LOST", cycle, cycle, certain)
    for (first, last), certain in take_events:
        add("DESCRIPTORS", first, last, certain)
    return {name: (low[name], high[name]) for name in COUNTERS}


def register_values(engine, counters):
    values = {
        "ID": 0x4C524F00 | (engine.session_count & 0xFF),
        "CONTROL": engine.config["CONTROL"],
        "TIMEOUT": engine.config["TIMEOUT"],
        "SIZE_LIMIT": engine.config["SIZE_LIMIT"],
        "STATUS": engine.status_seen | (2 if engine.cycles < engine.clear_end else 0),
        "SESSIONS": engine.open_sessions,
    }
    for name in COUNTERS:
        low, high = counters[name]
        if low == high:
            values[name] = low
    return values


# EVERY TIMING THE SPECIFICATION ALLOWS

def variants(case):
    writes = register_writes(case)
    resets = core_resets(case)
    choices = [list(range(first, last + 1)) for first, last, index, value in writes]
    # A reset acts for one cycle at least, even when its release is seen before its assertion.
    choices += [sorted({(act, max(release, act + 1)) for act, release in itertools.product(acts, releases)})
                for acts, releases in resets]
    total = 1
    for choice in choices:
        total *= len(choice)
    if total > VARIANT_LIMIT:
        raise ModelError("%d timing variants, more than %d" % (total, VARIANT_LIMIT))
    for combination in itertools.product(*choices):
        chosen_writes = [(cycle, write[2], write[3]) for cycle, write in zip(combination, writes)]
        chosen_resets = list(combination[len(writes):])
        yield chosen_writes, chosen_resets


def run_case(case):
    cycles = number(case["cycles"])
    beats = receive_beats(case)
    ready = ReadyTrace([(number(first), number(end)) for first, end in case.get("desc_ready_low", [])], cycles)
    runs = [run_once(case, beats, writes, resets, ready) for writes, resets in variants(case)]
    return merge(runs, cycles)


def span(values):
    low, high = min(values), max(values)
    return low if low == high else [low, high]


def merge(runs, cycles):
    count = len(runs)

    # payload beats
    pay = {}
    for run in runs:
        for cycle, beat in run["pay"].items():
            entry = pay.setdefault(cycle, {})
            entry[beat] = entry.get(beat, 0) + 1
    pay_out = []
    for cycle in sorted(pay):
        for beat, seen in pay[cycle].items():
            data, keep, last, user, dest = beat
            pay_out.append({"cycle": cycle, "data": data, "keep": keep, "last": last, "user": user,
                            "dest": dest, "status": "required" if seen == count and len(pay[cycle]) == 1 else "optional"})

    # descriptors
    # The same frames closed with the same fields are one descriptor, even when its time differs.
    table = {}
    for run in runs:
        for descriptor in run["descriptors"]:
            fields = descriptor.fields()
            identity = (descriptor.epoch, descriptor.rank, descriptor.frame_ids,
                        tuple(sorted(fields.items(), key=lambda item: item[0])))
            entry = table.get(identity)
            if entry is None:
                entry = table[identity] = {"descriptor": descriptor, "statuses": [], "present": [], "take": [],
                                           "order_time": [], "close_cycle": []}
            entry["statuses"].append(descriptor.status)
            entry["order_time"].append(descriptor.order_time)
            entry["close_cycle"].append(descriptor.close_cycle)
            if descriptor.present is not None:
                entry["present"].append(descriptor.present)
                entry["take"].append(descriptor.take)

    def position(identity):
        descriptor = table[identity]["descriptor"]
        return (min(table[identity]["order_time"]), descriptor.tie, descriptor.entry, descriptor.frame_ids)

    descriptors_out = []
    for identity in sorted(table, key=position):
        entry = table[identity]
        descriptor = entry["descriptor"]
        statuses = entry["statuses"]
        visible = [status for status in statuses if status in ("required", "optional")]
        if not visible:
            status = statuses[0]
        elif len(statuses) == count and all(status == "required" for status in statuses):
            status = "required"
        else:
            status = "optional"
        item = descriptor.fields()
        item.update({
            "status": status,
            "order_time": span(entry["order_time"]),
            "close_cycle": span(entry["close_cycle"]),
            "frame_starts": list(descriptor.frame_ids),
            "data": "%032x" % descriptor.pack() if descriptor.lost is not None else None,
        })
        if entry["present"]:
            item["present"] = [min(low for low, high in entry["present"]), max(high for low, high in entry["present"])]
            item["take"] = [min(low for low, high in entry["take"]), max(high for low, high in entry["take"])]
        descriptors_out.append(item)

    # install link
    ready_out = []
    for cycle in range(cycles):
        values = {run["xi_ready"][cycle] for run in runs}
        value = values.pop() if len(values) == 1 else None
        if ready_out and ready_out[-1][2] == value and ready_out[-1][1] == cycle:
            ready_out[-1][1] = cycle + 1
        else:
            ready_out.append([cycle, cycle + 1, value])
    taken = {}
    for run in runs:
        for beat in run["xi_taken"]:
            taken[beat] = taken.get(beat, 0) + 1
    taken_out = [{"cycle": cycle, "first": first, "data": "%032x" % data,
                  "status": "required" if seen == count else "optional"}
                 for (cycle, first, data), seen in sorted(taken.items())]

    counters = {}
    for name in COUNTERS:
        low = min(run["counters"][name][0] for run in runs)
        high = max(run["counters"][name][1] for run in runs)
        counters[name] = [low, high]
    registers = {}
    for name in runs[0]["registers"]:
        values = {run["registers"].get(name) for run in runs}
        if len(values) == 1 and None not in values:
            registers[name] = values.pop()

    merged = {"variants": count, "pay": pay_out, "descriptors": descriptors_out, "xi_ready": ready_out,
              "xi_taken": taken_out, "counters": counters, "registers": registers}
    if any("bound" in run for run in runs):
        merged["bound"] = sorted({problem for run in runs for problem in run.get("bound", ())})
    return merged


def visible_descriptors(result):
    return [item for item in result["descriptors"] if item["status"] in ("required", "optional")]
