import copy
import pathlib
import random
import sys
import zlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import frames as framing  # noqa: E402
from model import install as messages  # noqa: E402
from model.check import compare  # noqa: E402
from model.engine import Engine, MessageDriver, REGISTER_INDEX, BREAK_CLOSE, FRAME_CLOSE, TIMEOUT  # noqa: E402
from model.ordering import ReadyTrace, resolve  # noqa: E402
from model.engine import unpack_descriptor  # noqa: E402
from model.scenario import load, run_case, frame_bytes, install_messages, payload_output  # noqa: E402

PAYLOAD_LATENCY = 16
FIELD_LIMIT = 2112

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


# DIRECTED CASES

@pytest.fixture(scope="module")
def results():
    return {}


def case_result(results, path):
    if path not in results:
        results[path] = run_case(load(path))
    return results[path]


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(results, path):
    case = load(path)
    problems = compare(case_result(results, path), case["expect"])
    assert not problems, "\n".join(problems)


def spoil(expect):
    """Changes one expected value of a case so that its comparison must fail."""
    spoiled = copy.deepcopy(expect)
    for group in ("descriptors", "descriptor_at"):
        for item in spoiled.get(group, []):
            for name in ("order_time", "tag", "bytes"):
                if name in item:
                    item[name] = int(str(item[name]), 0) + 1
                    return spoiled
    for item in spoiled.get("xi_ready", []):
        item["value"] = 0 if item["value"] == 1 else 1
        return spoiled
    raise AssertionError("case has nothing to spoil")


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case_fails_on_wrong_expectation(results, path):
    case = load(path)
    assert compare(case_result(results, path), spoil(case["expect"]))


def test_descriptor_layout(results):
    path = ROOT / "tests" / "cases" / "close_reasons.json"
    first = case_result(results, path)["descriptors"][0]
    assert first["data"] == "00000b0100c000b40000000000100000"
    assert unpack_descriptor(int(first["data"], 16))["reason"] == "end"


def test_install_header_layout():
    assert messages.header_beat(messages.OP_INSTALL, 0x010203, 0x0004, 0x0000, 1, 2) == 0x6040101020300040000
    assert messages.state_beat(0x1122, 0x33, 0x44) == (0x44 << 96) | (0x33 << 64) | 0x1122


def test_wire_inputs_match_frame_inputs(results):
    path = ROOT / "tests" / "cases" / "close_reasons.json"
    case = load(path)
    wires = copy.deepcopy(case)
    wires["rx_beats"] = []
    for index, spec in enumerate(wires.pop("frames")):
        frame = frame_bytes(spec, case["exchanges"], index)
        for offset, (data, keep, last) in enumerate(framing.to_beats(frame)):
            wires["rx_beats"].append({"cycle": spec["start"] + offset, "data": hex(int.from_bytes(data, "little")),
                                      "keep": keep, "last": int(last), "user": index})
    wires["xi_beats"] = []
    for cycle, beats in install_messages(wires):
        for offset, (first, data) in enumerate(beats):
            wires["xi_beats"].append({"cycle": cycle + offset, "first": int(first), "data": hex(data)})
    assert run_case(wires) == case_result(results, path)


def test_crc_check_value():
    assert framing.fc_crc(b"123456789") == 0xCBF43926


def test_fill_is_inside_crc():
    frame = framing.build_frame(n=57, fill=3)
    fc_start = 14 + 14
    covered = frame[fc_start:len(frame) - 8]
    assert zlib.crc32(covered) == int.from_bytes(frame[-8:-4], "little")
    assert covered[-3:] == bytes(3)


# RANDOM TRAFFIC

class Traffic:
    def __init__(self, seed):
        rng = random.Random(seed)
        self.rng = rng
        self.dense = seed % 3 == 0
        self.frames = []
        self.messages = []
        self.low = []
        self.timeout = rng.choice([0, 40, 120, 400])
        self.size_limit = rng.choice([0x10000, 3000, 6000])
        self.keys = [(rng.randrange(1 << 24), rng.randrange(1 << 16), rng.randrange(1 << 16)) for _ in range(7)]
        self.state = {}
        for number, key in enumerate(self.keys[:6]):
            self.install(5, key, number % 4, 1)
            self.state[key] = {"seq_id": 1, "seq_cnt": 0, "ro": 2048 + rng.randrange(4096)}
        self.state[self.keys[6]] = {"seq_id": 1, "seq_cnt": 0, "ro": 0}

        cycle = 200
        previous_start = -10
        while cycle < 2600:
            if rng.random() < 0.02:
                cycle += self.timeout + rng.randrange(10)
            if self.dense and 1940 <= cycle < 2060:
                cycle = 2060
            if rng.random() < 0.02:
                key = rng.choice(self.keys[:6])
                if rng.random() < 0.7:
                    self.install(cycle, key, rng.randrange(4), rng.randrange(128))
                else:
                    self.messages.append((cycle, messages.remove_message(*key, way=rng.randrange(4))))
            start = max(cycle, previous_start + 2)
            if rng.random() < 0.02 and self.frames and len(self.frames[-1][1]) == 1:
                start = previous_start + 1
            beats = self.frame(rng.choice(self.keys))
            self.frames.append((start, beats))
            previous_start = start
            cycle = start + len(beats) + rng.choice([0, 0, 0, 1, 2, 5])
        self.end = cycle + 1600
        for _ in range(rng.randrange(4)):
            first = rng.randrange(200, 2600)
            self.low.append((first, first + rng.choice([5, 30, 100, 400])))
        if self.dense:
            self.low.append((500, 2000))

    def install(self, cycle, key, way, generation):
        rng = self.rng
        remaining = rng.choice([1 << 20, 1 << 20, 1 << 20, 20000])
        self.messages.append((cycle, messages.install_message(
            *key, generation, way, rng.randrange(1 << 40) << 6, remaining, rng.randrange(2048))))

    def frame(self, key):
        rng = self.rng
        state = self.state[key]
        choice = rng.random()
        if choice < 0.03:
            return framing.to_beats(framing.build_other(rng.randrange(40, 400)))
        if choice < 0.06:
            state["seq_cnt"] += 2
        elif choice < 0.09:
            state["ro"] += rng.randrange(1, 300)
        elif choice < 0.11:
            state["seq_id"] = (state["seq_id"] + 1) & 0xFF
        fill = rng.randrange(4)
        if self.dense:
            n = rng.choice([1, 2, 4 - fill, 30, 60])
        else:
            n = rng.choice([1, 4 - fill, 30, 60, 60, 60, 60, 150, 150, 600, 600, 2200])
        n = max(1, n)
        frame = framing.build_frame(
            s_id=key[0], ox_id=key[1], rx_id=key[2], seq_id=state["seq_id"], seq_cnt=state["seq_cnt"] & 0xFFFF,
            ro=state["ro"] & 0xFFFFFFFF, n=n, fill=fill, end_sequence=rng.random() < 0.08,
            tagged=rng.random() < 0.3, crc="bad" if rng.random() < 0.04 else "good",
            fc_type=0x09 if rng.random() < 0.03 else 0x08, seed=rng.randrange(256))
        state["seq_cnt"] += 1
        state["ro"] += n
        return framing.to_beats(frame)

    def run(self):
        receive = {}
        tag = 0
        for start, beats in self.frames:
            for offset, (data, keep, last) in enumerate(beats):
                receive[start + offset] = (data, keep, last, tag)
            tag = (tag + 1) & 0xFFFF
        writes = [(1, REGISTER_INDEX["TIMEOUT"], self.timeout), (1, REGISTER_INDEX["SIZE_LIMIT"], self.size_limit)]
        ready = ReadyTrace(self.low, self.end)
        engine = Engine(self.end, receive, MessageDriver(self.messages), writes).run()
        resolve(engine.descriptors, [], ready)
        self.receive = receive
        return engine


SEEDS = list(range(24))


@pytest.fixture(scope="module")
def traffic():
    runs = {}
    for seed in SEEDS:
        stimulus = Traffic(seed)
        runs[seed] = (stimulus, stimulus.run())
    return runs


def coverage_problems(engine):
    covered = {}
    for descriptor in engine.descriptors:
        for start in descriptor.frame_ids:
            covered[start] = covered.get(start, 0) + 1
    for session in engine.entries:
        if session is not None:
            for start in session.frames:
                covered[start] = covered.get(start, 0) + 1
    problems = []
    for frame in engine.frames:
        if covered.get(frame.start) != 1:
            problems.append("frame at %d is in %s descriptors" % (frame.start, covered.get(frame.start, 0)))
    for descriptor in engine.descriptors:
        if descriptor.frame_count != len(descriptor.frame_ids):
            problems.append("descriptor at %d counts %d frames of %d" % (
                descriptor.order_time, descriptor.frame_count, len(descriptor.frame_ids)))
    return problems


def order_problems(descriptors, engine, timeout):
    by_start = {frame.start: frame for frame in engine.frames}
    problems = []
    for earlier, later in zip(descriptors, descriptors[1:]):
        if (earlier.order_time, earlier.rank) > (later.order_time, later.rank):
            problems.append("descriptor at %d after one at %d" % (later.order_time, earlier.order_time))
        if earlier.status == "required" and later.status == "required":
            if later.take[0] <= earlier.take[0] or later.take[1] <= earlier.take[1]:
                problems.append("descriptor at %d taken before the one ahead" % later.order_time)
    table_closes = set()
    for descriptor in descriptors:
        last = by_start[descriptor.frame_ids[-1]]
        if descriptor.take and descriptor.take[0] <= descriptor.close_cycle:
            problems.append("descriptor taken at %d, before its close at %d" % (descriptor.take[0], descriptor.close_cycle))
        if descriptor.rank == FRAME_CLOSE:
            if descriptor.close_cycle != last.last or descriptor.order_time != last.last + 7:
                problems.append("frame close at %d for a last beat at %d" % (descriptor.order_time, last.last))
        elif descriptor.rank == BREAK_CLOSE:
            breaking = by_start.get(descriptor.close_cycle)
            if (breaking is None or descriptor.order_time != breaking.start + 7 or breaking.start <= last.start
                    or breaking.header.key != last.header.key):
                problems.append("break at %d without a breaking frame" % descriptor.order_time)
        else:
            if descriptor.order_time != descriptor.close_cycle or descriptor.order_time in table_closes:
                problems.append("table close at %d" % descriptor.order_time)
            table_closes.add(descriptor.order_time)
            if descriptor.reason == TIMEOUT and descriptor.close_cycle < last.end_event + timeout:
                problems.append("timeout at %d for a frame end at %d" % (descriptor.close_cycle, last.end_event))
    return problems


def offset_order_problems(engine, descriptors):
    by_start = {frame.start: frame for frame in engine.frames}
    last = {}
    problems = []
    for descriptor in descriptors:
        for start in descriptor.frame_ids:
            frame = by_start[start]
            if not frame.placed or frame.contract:
                continue
            key = frame.header.key
            if key in last and last[key] >= frame.header.ro:
                problems.append("exchange %s: offset %d after %d" % (key, frame.header.ro, last[key]))
            last[key] = frame.header.ro
    return problems


def payload_problems(receive, pay, engine):
    problems = []
    by_start = {}
    for frame in engine.frames:
        for number, beat in enumerate(frame.beats):
            by_start[beat[0]] = (frame, number)
    out = {}
    for cycle, data, keep, last, user, dest in pay:
        out[cycle] = (data, keep, last, user, dest)
    for cycle, (data, keep, last, tag) in receive.items():
        beat = out.get(cycle + PAYLOAD_LATENCY)
        if beat is None or beat[0] != data or beat[2] != last:
            problems.append("beat at %d not on pay_* at %d" % (cycle, cycle + PAYLOAD_LATENCY))
            continue
        frame, number = by_start[cycle]
        if not frame.placed:
            if beat[1] != keep or beat[3] != 0 or beat[4] != 0:
                problems.append("unplaced beat at %d changed" % cycle)
            continue
        hit = frame.hit
        header = frame.header
        expected = 0
        for lane in range(64):
            index = 64 * number + lane - header.payload
            offset = header.ro + index
            if 0 <= index < header.n and index < FIELD_LIMIT and hit["resume"] <= offset < hit["resume"] + hit["remaining"]:
                expected |= 1 << lane
                if (beat[3] + lane) & ((1 << 64) - 1) != (hit["buffer"] + offset - hit["resume"]) & ((1 << 64) - 1):
                    problems.append("beat at %d lane %d has the wrong address" % (cycle, lane))
        if beat[1] != expected or beat[4] != 1:
            problems.append("placed beat at %d keeps %x, expected %x" % (cycle, beat[1], expected))
    if len(out) != len(receive):
        problems.append("%d pay beats for %d receive beats" % (len(out), len(receive)))
    return problems


def lost_flag_problems(descriptors):
    problems = []
    pending = False
    for descriptor in descriptors:
        if descriptor.status == "lost":
            pending = True
            continue
        if descriptor.status != "required":
            # A loss that may or may not happen leaves the next flag open.
            pending = None
            continue
        if pending is not None and descriptor.lost != int(pending):
            problems.append("descriptor at %d has lost %s" % (descriptor.order_time, descriptor.lost))
        pending = False
    return problems


def pay_list(engine):
    return list(payload_output(engine, []))


@pytest.mark.parametrize("seed", SEEDS)
def test_every_frame_in_one_descriptor(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not coverage_problems(engine)


@pytest.mark.parametrize("seed", SEEDS)
def test_descriptors_in_ordering_time_order(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not order_problems(engine.descriptors, engine, stimulus.timeout)


@pytest.mark.parametrize("seed", SEEDS)
def test_offset_order_per_exchange(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not offset_order_problems(engine, engine.descriptors)


@pytest.mark.parametrize("seed", SEEDS)
def test_payload_latency_and_placement(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not payload_problems(stimulus.receive, pay_list(engine), engine)


@pytest.mark.parametrize("seed", SEEDS)
def test_lost_flag_follows_loss(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not lost_flag_problems(engine.descriptors)


def test_traffic_reaches_every_close_reason(traffic):
    reasons = set()
    lost = 0
    for stimulus, engine in traffic.values():
        reasons.update(descriptor.reason for descriptor in engine.descriptors)
        lost += sum(1 for descriptor in engine.descriptors if descriptor.status == "lost")
    assert reasons == set(range(8))
    assert lost > 0


# EACH PROPERTY CHECK FAILS ON A BAD RESULT

def test_coverage_check_fails(traffic):
    stimulus, engine = traffic[0]
    spoiled = copy.copy(engine)
    spoiled.descriptors = engine.descriptors[:-1]
    assert coverage_problems(spoiled)


def test_order_check_fails(traffic):
    stimulus, engine = traffic[0]
    descriptors = list(engine.descriptors)
    descriptors[3], descriptors[4] = descriptors[4], descriptors[3]
    assert order_problems(descriptors, engine, stimulus.timeout)
    descriptors = copy.deepcopy(engine.descriptors)
    descriptors[-1].order_time += 7
    assert order_problems(descriptors, engine, stimulus.timeout)


def test_offset_order_check_fails(traffic):
    stimulus, engine = traffic[0]
    placed = [descriptor for descriptor in engine.descriptors if descriptor.placed]
    assert offset_order_problems(engine, list(reversed(placed)))


def test_payload_check_fails(traffic):
    stimulus, engine = traffic[0]
    pay = pay_list(engine)
    cycle, data, keep, last, user, dest = pay[0]
    assert payload_problems(stimulus.receive, [(cycle + 1, data, keep, last, user, dest)] + pay[1:], engine)
    placed = next(index for index, beat in enumerate(pay) if beat[5] and beat[2])
    cycle, data, keep, last, user, dest = pay[placed]
    spoiled = pay[:placed] + [(cycle, data, keep >> 1, last, user, dest)] + pay[placed + 1:]
    assert payload_problems(stimulus.receive, spoiled, engine)


def test_lost_flag_check_fails(traffic):
    stimulus, engine = traffic[0]
    descriptors = copy.deepcopy(engine.descriptors)
    required = [descriptor for descriptor in descriptors if descriptor.status == "required"]
    required[0].status = "lost"
    assert lost_flag_problems(descriptors)
