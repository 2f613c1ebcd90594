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
from model import engine as engine_module  # noqa: E402
from model.engine import (Engine, MessageDriver, WireDriver, REGISTER_INDEX, BREAK_CLOSE, FRAME_CLOSE,  # noqa: E402
                          TABLE_CLOSE, COMPANION_CLOSE, HELD_CLOSE, TIMEOUT, INSTALL, SINGLE, END, SIZE, ERROR,
                          CANDIDATE_TYPES, HELD_CLOSE_DELAY, REASONS, Frame, ModelError, mended_tie, parse_header)
from model.ordering import ReadyTrace, resolve  # noqa: E402
from model.engine import unpack_descriptor  # noqa: E402
from model import scenario  # noqa: E402
from model.scenario import load, run_case, frame_bytes, install_messages, payload_output  # noqa: E402
from model.scenario import visible_descriptors  # noqa: E402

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
                if name in item and not isinstance(item[name], list):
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


# Each entry puts back what an earlier reading of the specification gave, which the case must reject.
OLD_READINGS = [
    ("close_install", "descriptors", 0, {"order_time": 205, "close_cycle": 205}),
    ("install_close_held", "descriptors", 0, {"order_time": 117, "close_cycle": 117}),
    ("install_close_held", "descriptors", 4, {"close_cycle": 610}),
    ("reinstall_across_lookup", "descriptors", 0, {"close_cycle": 110}),
    ("aggregation_off", "descriptors", 0, {"reason": "timeout", "frames": 2, "bytes": 120, "order_time": 257}),
    ("full_table", "descriptors", 2, {"reason": "single"}),
    ("close_choice", "descriptors", 1, {"order_time": 301, "close_cycle": 301}),
    ("close_choice", "descriptors", 1, {"order_time": 302, "close_cycle": 302}),
    ("tie_order", "descriptors", 2, {"order_time": 157, "close_cycle": 157}),
    ("tie_order", "descriptors", 2, {"order_time": 158, "close_cycle": 158}),
    ("reset_idle_link", "descriptors", 0, {"tag": 2, "bytes": 100}),
    ("close_reasons", "registers", None, {"ID": "0x4C524F28"}),
]


@pytest.mark.parametrize("name, group, position, values", OLD_READINGS,
                         ids=["%s-%d" % (item[0], number) for number, item in enumerate(OLD_READINGS)])
def test_case_rejects_old_reading(results, name, group, position, values):
    path = ROOT / "tests" / "cases" / (name + ".json")
    case = load(path)
    spoiled = copy.deepcopy(case["expect"])
    target = spoiled[group] if position is None else spoiled[group][position]
    target.update(values)
    assert compare(case_result(results, path), spoiled)


NVME_CASES = ["nvme_closes", "nvme_both_types", "nvme_types"]


@pytest.mark.parametrize("name", NVME_CASES)
def test_nvme_case_fails_with_release_10_rule(name):
    case = load(ROOT / "tests" / "cases" / (name + ".json"))
    assert case["release"] == "1.1"
    del case["release"]
    assert compare(run_case(case), case["expect"])


def test_release_10_is_default():
    nvme = framing.build_frame(n=60, fc_type=0x28)
    fcp = framing.build_frame(n=60)
    assert not parse_header(nvme).candidate
    assert parse_header(fcp).candidate
    assert parse_header(nvme, types=CANDIDATE_TYPES["1.1"]).candidate
    case = load(ROOT / "tests" / "cases" / "close_reasons.json")
    assert "release" not in case
    case["release"] = "1.1"
    assert not compare(run_case(case), case["expect"])


def test_unknown_release_is_refused():
    with pytest.raises(ModelError):
        Engine(10, {}, WireDriver(()), release="1.2")


def test_case_rejects_model_with_old_install_close(monkeypatch):
    monkeypatch.setattr(engine_module, "INSTALL_CLOSE_DELAY", 2)
    for name in ("aggregation_off", "close_install", "tie_order"):
        case = load(ROOT / "tests" / "cases" / (name + ".json"))
        assert compare(run_case(case), case["expect"]), name


def test_case_rejects_model_with_forty_sessions(monkeypatch):
    monkeypatch.setattr(scenario, "NUM_SESSIONS", 40)
    case = load(ROOT / "tests" / "cases" / "full_table.json")
    assert compare(run_case(case), case["expect"])


def test_held_closes_leave_one_run(results):
    for name, variants in (("close_choice", 1), ("tie_order", 8)):
        result = case_result(results, ROOT / "tests" / "cases" / (name + ".json"))
        assert result["variants"] == variants, name
        assert all(item["status"] == "required" for item in result["descriptors"]), name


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

NVME_SEEDS = [100, 101, 102, 103]
MENDED_SEEDS = list(range(200, 208))
COMPANION_SEEDS = list(range(300, 308))
HELD_SEEDS = list(range(400, 408))


def in_set(key, target):
    s_id, ox_id, rx_id = key
    rx_id &= 0xFF00
    return (s_id, ox_id, rx_id | messages.set_hash(s_id, ox_id, rx_id) ^ target)


class Traffic:
    def __init__(self, seed):
        rng = random.Random(seed)
        self.rng = rng
        self.release = ("1.1" if seed in NVME_SEEDS else "4.1" if seed in MENDED_SEEDS
                        else "4.2" if seed in COMPANION_SEEDS else "4.3" if seed in HELD_SEEDS else "1.0")
        mended = self.release in ("4.1", "4.2", "4.3")
        self.sessions = 8 if mended and seed % 2 else 48
        # Release 4.1 traffic replaces exchanges often among short frames, so that install closes wait.
        install_rate = 0.05 if mended else 0.02
        self.dense = seed % 3 == 0 or mended
        self.frames = []
        self.messages = []
        self.low = []
        self.timeout = rng.choice([0, 40, 120, 400])
        self.size_limit = rng.choice([0x10000, 3000, 6000])
        self.disabled = []
        if mended:
            # short windows, so that sessions opened before them are still open
            for first in range(300, 2500, 300):
                first += rng.randrange(100)
                self.disabled.append((first, first + rng.choice([20, 40, 80])))
        elif seed % 4 == 1:
            first = rng.randrange(400, 2000)
            self.disabled.append((first, first + rng.choice([60, 200, 500])))
        self.keys = [(rng.randrange(1 << 24), rng.randrange(1 << 16), rng.randrange(1 << 16)) for _ in range(7)]
        if mended:
            # Three keys in each of two sets, so that installs replace other exchanges.
            sets = [messages.set_hash(*self.keys[0]), messages.set_hash(*self.keys[3])]
            self.keys = [in_set(key, sets[number // 3]) for number, key in enumerate(self.keys[:6])] + self.keys[6:]
        self.state = {}
        self.ways = {}
        self.table = {}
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
            if mended and rng.random() < 0.1:
                if self.release in ("4.2", "4.3") and rng.random() < 0.5:
                    previous_start, cycle = self.move(max(cycle, previous_start + 2))
                else:
                    previous_start, cycle = self.replace(max(cycle, previous_start + 2))
                continue
            if rng.random() < install_rate:
                key = rng.choice(self.keys[:6])
                if rng.random() < 0.7:
                    self.install(cycle, key, rng.randrange(4), rng.randrange(128))
                else:
                    self.remove(cycle, key, rng.randrange(4))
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

    def replace(self, start):
        # A one-beat frame that closes its session at E, or a one-beat contract violator, hands over
        # in w + 3 for the install offered two cycles after its start. The replaced session's close
        # then still waits at the S1 of the frame placed with that install.
        rng = self.rng
        if rng.random() < 0.5:
            self.frames.append((start, self.frame(rng.choice(self.keys), short=True)))
            start += 1
        self.frames.append((start, self.frame(rng.choice(self.keys[:6]), short=True)))
        replaced = rng.choice(self.keys[:6])
        group = self.keys.index(replaced) // 3 * 3
        key = rng.choice(self.keys[group:group + 3])
        self.install(start + 2, key, self.ways[replaced], rng.randrange(128))
        beats = self.frame(key)
        self.frames.append((start + 2, beats))
        return start + 2, start + 2 + len(beats) + rng.choice([0, 1, 2])

    def move(self, start):
        # K and J of one set are installed afresh at two ways, K at the higher one, and send a
        # frame each. K is then installed at the way of J as well and takes it for its lookups.
        # A contract violator holds J's install close back as in replace, so that K's next frame
        # breaks J's session while K's session at the higher way is still open. That frame has
        # one to five beats, because only a frame of at most three beats leaves a held close.
        rng = self.rng
        group = rng.choice((0, 3))
        key, other = rng.sample(self.keys[group:group + 3], 2)
        old_way = rng.randrange(1, 4)
        new_way = rng.randrange(old_way)
        set_index = messages.set_hash(*key)
        for way in range(4):
            if self.table.get((way, set_index)) in (key, other):
                self.remove(start, key, way)
                start += 4
        self.install(start, key, old_way, rng.randrange(128))
        self.install(start, other, new_way, rng.randrange(128))
        start += 12
        for item in (key, other):
            beats = self.frame(item)
            self.frames.append((start, beats))
            start += len(beats) + 1
        for _ in range(2):
            beats = self.frame(self.keys[6], short=True)
            self.frames.append((start, beats))
            start += len(beats)
        start -= 1
        self.install(start + 2, key, new_way, rng.randrange(128))
        beats = self.frame(key, ending=rng.random() < 0.5, size=rng.choice((None, None, 100, 150, 250)))
        start += 2
        self.frames.append((start, beats))
        if self.release == "4.3" and rng.random() < 0.5:
            # K's next frame follows at once, so that its S1 falls in S2 or S2 + 1 of the frame above
            # while that frame's held close is still fresh.
            start += max(len(beats), rng.choice((1, 2)))
            beats = self.frame(key)
            self.frames.append((start, beats))
        return start, start + len(beats) + rng.choice([0, 1, 2])

    def remove(self, cycle, key, way):
        self.table.pop((way, messages.set_hash(*key)), None)
        self.messages.append((cycle, messages.remove_message(*key, way=way)))

    def install(self, cycle, key, way, generation):
        rng = self.rng
        self.ways[key] = way
        self.table[way, messages.set_hash(*key)] = key
        remaining = rng.choice([1 << 20, 1 << 20, 1 << 20, 20000])
        self.messages.append((cycle, messages.install_message(
            *key, generation, way, rng.randrange(1 << 40) << 6, remaining, rng.randrange(2048))))

    def frame(self, key, short=False, ending=False, size=None):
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
        n = max(1, n if size is None else size)
        end_sequence = rng.random() < 0.08 or ending
        tagged = rng.random() < 0.3
        if short:
            n, fill, end_sequence, tagged = 4, 0, True, False
        crc = "bad" if rng.random() < 0.04 else "good"
        other = rng.random() < 0.03
        frame = framing.build_frame(
            s_id=key[0], ox_id=key[1], rx_id=key[2], seq_id=state["seq_id"], seq_cnt=state["seq_cnt"] & 0xFFFF,
            ro=state["ro"] & 0xFFFFFFFF, n=n, fill=fill, end_sequence=end_sequence, tagged=tagged, crc=crc,
            fc_type=self.frame_type(key, other), seed=rng.randrange(256))
        state["seq_cnt"] += 1
        state["ro"] += n
        return framing.to_beats(frame)

    # Release 1.1 traffic gives every second key FC-NVMe frames, and the first key both types.
    def frame_type(self, key, other):
        if self.release == "1.0":
            return 0x09 if other else 0x08
        base = 0x28 if self.keys.index(key) % 2 else 0x08
        if key == self.keys[0]:
            base = self.rng.choice((0x08, 0x28))
        if other:
            return base ^ (1 << self.rng.choice((0, 1, 2, 3, 4, 6, 7)))
        return base

    def run(self, release=None):
        receive = {}
        tag = 0
        for start, beats in self.frames:
            for offset, (data, keep, last) in enumerate(beats):
                receive[start + offset] = (data, keep, last, tag)
            tag = (tag + 1) & 0xFFFF
        writes = [(1, REGISTER_INDEX["TIMEOUT"], self.timeout), (1, REGISTER_INDEX["SIZE_LIMIT"], self.size_limit)]
        for first, end in self.disabled:
            writes += [(first, REGISTER_INDEX["CONTROL"], 0), (end, REGISTER_INDEX["CONTROL"], 1)]
        ready = ReadyTrace(self.low, self.end)
        engine = Engine(self.end, receive, MessageDriver(self.messages), writes, sessions=self.sessions,
                        release=release or self.release).run()
        resolve(engine.descriptors, [], ready)
        self.receive = receive
        return engine


SEEDS = list(range(24)) + NVME_SEEDS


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


def order_problems(descriptors, engine, timeout, ties=None):
    by_start = {frame.start: frame for frame in engine.frames}
    tie = (lambda descriptor: descriptor.rank) if ties is None else ties
    problems = []
    for earlier, later in zip(descriptors, descriptors[1:]):
        if (earlier.order_time, tie(earlier)) > (later.order_time, tie(later)):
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
                    or not breaks(breaking, last, descriptor, ties is not None)):
                problems.append("break at %d without a breaking frame" % descriptor.order_time)
        elif descriptor.rank == COMPANION_CLOSE:
            closing = by_start.get(descriptor.close_cycle)
            if (closing is None or descriptor.order_time != closing.start + 8 or closing.start <= last.start
                    or closing.header.key != last.header.key or closing.hit["way"] == descriptor.way):
                problems.append("companion close at %d without a frame of its exchange" % descriptor.order_time)
        else:
            if descriptor.order_time != descriptor.close_cycle or descriptor.order_time in table_closes:
                problems.append("table close at %d" % descriptor.order_time)
            table_closes.add(descriptor.order_time)
            if descriptor.rank == HELD_CLOSE and descriptor.close_cycle < last.end_event + 2:
                problems.append("held close at %d for a frame end at %d" % (descriptor.close_cycle, last.end_event))
            # Only a frame whose E is its S2 leaves a held close.
            if descriptor.rank == HELD_CLOSE and last.end_event != last.start + 7:
                problems.append("held close at %d for a frame of %d beats" % (descriptor.close_cycle, len(last.beats)))
            if descriptor.reason == TIMEOUT and descriptor.close_cycle < last.end_event + timeout:
                problems.append("timeout at %d for a frame end at %d" % (descriptor.close_cycle, last.end_event))
            # A frame that still held the session two cycles after the write closes it at its own E.
            if descriptor.reason == INSTALL and not any(
                    way_set == (descriptor.way, descriptor.set) and last.end_event < write + 2 and write + 3 <= descriptor.close_cycle
                    for write, way_set in engine.table_writes):
                problems.append("install close at %d without a write three cycles before" % descriptor.close_cycle)
    return problems


def breaks(breaking, last, descriptor, mended):
    if breaking.header.key == last.header.key:
        return True
    # Release 4.1 also breaks the session of the frame's own way and set once a write has replaced it.
    return mended and breaking.placed and (breaking.hit["way"], breaking.header.set) == (descriptor.way, descriptor.set)


def handover_cycle(descriptor, frame):
    if descriptor.rank == BREAK_CLOSE:
        return descriptor.close_cycle + 7
    if descriptor.reason == SINGLE and len(frame.beats) <= 2:
        return frame.end_event
    return frame.end_event + 1


def hold_back_problems(engine):
    by_last = {frame.last: frame for frame in engine.frames}
    own = {descriptor.frame_ids[0] for descriptor in engine.descriptors if descriptor.reason == SINGLE}
    blocked = set()
    for descriptor in engine.descriptors:
        if descriptor.rank == TABLE_CLOSE:
            continue
        frame = by_last.get(descriptor.close_cycle) if descriptor.rank == FRAME_CLOSE else None
        handover = handover_cycle(descriptor, frame)
        blocked.update(range(min(descriptor.order_time, handover), handover + 1))
    for frame in engine.frames:
        if len(frame.beats) == 1 and (frame.contract or (frame.placed and frame.start not in own)):
            blocked.add(frame.start + 7)
    return ["table close at %d in a cycle taken by a frame's descriptor" % descriptor.close_cycle
            for descriptor in engine.descriptors
            if descriptor.rank == TABLE_CLOSE and descriptor.close_cycle in blocked]


def offset_order_problems(engine, descriptors):
    by_start = {frame.start: frame for frame in engine.frames}
    last = {}
    problems = []
    for descriptor in descriptors:
        for start in descriptor.frame_ids:
            frame = by_start[start]
            if not frame.placed or frame.contract or frame.mode == "bypass":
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


def bypass_problems(engine, disabled):
    # A write in a cycle applies to an S1 in that cycle.
    own = {descriptor.frame_ids: descriptor for descriptor in engine.descriptors if len(descriptor.frame_ids) == 1}
    problems = []
    checked = 0
    for frame in engine.frames:
        s1 = frame.start + 6
        if not frame.placed or frame.contract or not any(first <= s1 < end for first, end in disabled):
            continue
        checked += 1
        descriptor = own.get((frame.start,))
        if descriptor is None or descriptor.reason != SINGLE or descriptor.rank != FRAME_CLOSE:
            problems.append("frame at %d with aggregation off has no single descriptor of its own" % frame.start)
    return problems, checked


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
def test_table_closes_held_back(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not hold_back_problems(engine)


@pytest.mark.parametrize("seed", SEEDS)
def test_offset_order_per_exchange(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not offset_order_problems(engine, engine.descriptors)


@pytest.mark.parametrize("seed", SEEDS)
def test_payload_latency_and_placement(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not payload_problems(stimulus.receive, pay_list(engine), engine)


@pytest.mark.parametrize("seed", [seed for seed in SEEDS if seed % 4 == 1])
def test_frames_bypass_sessions_with_aggregation_off(traffic, seed):
    stimulus, engine = traffic[seed]
    problems, checked = bypass_problems(engine, stimulus.disabled)
    assert checked > 0
    assert not problems


@pytest.mark.parametrize("seed", SEEDS)
def test_lost_flag_follows_loss(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not lost_flag_problems(engine.descriptors)


def frame_type(frame):
    return frame.beats[0][1][frame.header.fc + 8]


def is_fcoe(frame):
    data = frame.beats[0][1]
    ethertype = int.from_bytes(data[12:14], "big")
    if ethertype == framing.ETHERTYPE_VLAN:
        ethertype = int.from_bytes(data[16:18], "big")
    return ethertype == framing.ETHERTYPE_FCOE


def type_problems(engine, types):
    return ["frame at %d placed with TYPE 0x%02x" % (frame.start, frame_type(frame))
            for frame in engine.frames if frame.placed and frame_type(frame) not in types]


@pytest.mark.parametrize("seed", SEEDS)
def test_placed_frames_have_a_candidate_type(traffic, seed):
    stimulus, engine = traffic[seed]
    assert not type_problems(engine, CANDIDATE_TYPES[stimulus.release])


def test_nvme_traffic_mixes_types(traffic):
    placed_nvme = 0
    mixed_sessions = 0
    near_nvme = 0
    for seed in NVME_SEEDS:
        stimulus, engine = traffic[seed]
        by_start = {frame.start: frame for frame in engine.frames}
        placed_nvme += sum(1 for frame in engine.frames if frame.placed and frame_type(frame) == 0x28)
        near_nvme += sum(1 for frame in engine.frames if is_fcoe(frame) and not frame.placed
                         and bin(frame_type(frame) ^ 0x28).count("1") == 1)
        for descriptor in engine.descriptors:
            types = {frame_type(by_start[start]) for start in descriptor.frame_ids}
            mixed_sessions += types == {0x08, 0x28}
    assert placed_nvme > 100
    assert mixed_sessions > 0
    assert near_nvme > 0


def test_traffic_reaches_every_close_reason(traffic):
    reasons = set()
    lost = 0
    holds = 0
    for stimulus, engine in traffic.values():
        reasons.update(descriptor.reason for descriptor in engine.descriptors)
        lost += sum(1 for descriptor in engine.descriptors if descriptor.status == "lost")
        holds += len(engine.holds)
    assert reasons == set(range(8))
    assert lost > 0
    assert holds > 0


# RECEIVE BEATS AFTER A CORE RESET

def reset_stream(seed):
    rng = random.Random(seed)
    beats = {}
    cycle = 0
    while cycle < 400:
        length = rng.choice([1, 1, 2, 3, 6])
        for position in range(length):
            beats[cycle + position] = (bytes(64), (1 << 64) - 1, position == length - 1, 0)
        cycle += length + rng.choice([0, 0, 0, 1, 2, 4])
    resets = []
    act = rng.randrange(20, 60)
    while act < 360:
        release = act + rng.randrange(1, 12)
        resets.append((act, release))
        act = release + rng.randrange(5, 80)
    return beats, resets


def dropped_beats(beats, resets):
    # Written from the rule itself: a beat is dropped in reset, or when every cycle from the last
    # release up to it holds a beat without rx_tlast.
    dropped = set()
    for cycle in beats:
        if any(act <= cycle < release for act, release in resets):
            dropped.add(cycle)
            continue
        releases = [release for act, release in resets if release <= cycle]
        if releases and all(other in beats and not beats[other][2] for other in range(max(releases), cycle)):
            dropped.add(cycle)
    return dropped


def reset_drop_problems(beats, resets, frames):
    kept = {beat[0] for frame in frames for beat in frame.beats}
    expected = set(beats) - dropped_beats(beats, resets)
    problems = ["beat at %d dropped" % cycle for cycle in sorted(expected - kept)]
    problems += ["beat at %d kept" % cycle for cycle in sorted(kept - expected)]

    # on an idle link the next frame is whole
    starts = {frame.start for frame in frames}
    acts = sorted(act for act, release in resets)
    for act, release in resets:
        if release in beats:
            continue
        following = [cycle for cycle in sorted(beats) if cycle > release and (cycle - 1 not in beats or beats[cycle - 1][2])]
        later = [other for other in acts if other > release]
        if following and (not later or following[0] < later[0]) and following[0] not in starts:
            problems.append("frame at %d after the idle release at %d lost" % (following[0], release))
    return problems


RESET_SEEDS = list(range(40))


@pytest.mark.parametrize("seed", RESET_SEEDS)
def test_receive_drop_after_reset(seed):
    beats, resets = reset_stream(seed)
    frames = Engine(420, beats, WireDriver(()), resets=resets).segment()
    assert not reset_drop_problems(beats, resets, frames)


def test_reset_streams_cover_both_ends_of_the_drop():
    idle = busy = 0
    for seed in RESET_SEEDS:
        beats, resets = reset_stream(seed)
        for act, release in resets:
            idle += release not in beats
            busy += release in beats
    assert idle > 5 and busy > 5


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


def test_bypass_check_fails(traffic):
    stimulus, engine = traffic[1]
    spoiled = copy.copy(engine)
    spoiled.descriptors = copy.deepcopy(engine.descriptors)
    first, end = stimulus.disabled[0]
    frame = next(frame for frame in engine.frames
                 if frame.placed and not frame.contract and first <= frame.start + 6 < end)
    descriptor = next(item for item in spoiled.descriptors if item.frame_ids == (frame.start,))
    descriptor.reason = END
    assert bypass_problems(spoiled, stimulus.disabled)[0]


def test_install_close_check_fails(monkeypatch):
    monkeypatch.setattr(engine_module, "INSTALL_CLOSE_DELAY", 2)
    failures = 0
    for seed in (0, 1, 2, 3):
        stimulus = Traffic(seed)
        engine = stimulus.run()
        failures += bool(order_problems(engine.descriptors, engine, stimulus.timeout))
    assert failures > 0


def test_hold_back_check_fails(monkeypatch):
    monkeypatch.setattr(Engine, "held_back", lambda self, cycle: False)
    failures = 0
    for seed in (0, 1, 2, 3):
        failures += bool(hold_back_problems(Traffic(seed).run()))
    assert failures > 0


def test_install_close_at_held_end_check_fails(monkeypatch):
    monkeypatch.setattr(Engine, "install_reaches", lambda self, cycle, frame: False)
    failures = 0
    for seed in SEEDS:
        stimulus = Traffic(seed)
        engine = stimulus.run()
        failures += bool(order_problems(engine.descriptors, engine, stimulus.timeout))
    assert failures > 0


def test_reset_drop_check_fails():
    beats, resets = reset_stream(0)
    frames = Engine(420, beats, WireDriver(()), resets=resets).segment()
    assert reset_drop_problems(beats, resets, frames[:3] + frames[4:])
    failures = 0
    for seed in RESET_SEEDS:
        beats, resets = reset_stream(seed)
        frames = Engine(420, beats, WireDriver(()), resets=resets).segment()
        failures += bool(reset_drop_problems(beats, [(act, release - 1) for act, release in resets], frames))
    assert failures > 0


def test_type_check_fails(traffic):
    stimulus, engine = traffic[NVME_SEEDS[0]]
    assert type_problems(engine, CANDIDATE_TYPES["1.0"])


def test_lost_flag_check_fails(traffic):
    stimulus, engine = traffic[0]
    descriptors = copy.deepcopy(engine.descriptors)
    required = [descriptor for descriptor in descriptors if descriptor.status == "required"]
    required[0].status = "lost"
    assert lost_flag_problems(descriptors)


# RELEASE 4.1 SESSION RULES

def descriptor_tie(descriptor):
    return descriptor.tie


def case_path(name):
    return ROOT / "tests" / "cases" / (name + ".json")


def case_as(name, release, sessions=None):
    case = load(case_path(name))
    case["release"] = release
    if sessions is not None:
        case["sessions"] = sessions
    return case


def case_engine(case):
    writes = []
    for first, last, index, value in scenario.register_writes(case):
        assert first == last
        writes.append((first, index, value))
    engine = Engine(int(case["cycles"]), scenario.receive_beats(case), MessageDriver(install_messages(case)), writes,
                    sessions=case.get("sessions", 48), release=case["release"]).run()
    engine.descriptors.sort(key=lambda item: item.sort_key())
    return engine


def placed_on(descriptors, way, set_index):
    return [item for item in descriptors if item["placed"] and item["way"] == way and item["set"] == set_index]


def install_of(engine, frame):
    way_set = (frame.hit["way"], frame.header.set)
    writes = sum(1 for cycle, written in engine.table_writes if written == way_set and cycle < frame.start + 4)
    return way_set + (writes,)


HELD_REASONS = (ERROR, END, SIZE)


def install_problems(engine, descriptors):
    by_start = {frame.start: frame for frame in engine.frames}
    problems = []
    latest = {}
    for descriptor in descriptors:
        if not descriptor.placed:
            continue
        installs = {install_of(engine, by_start[start]) for start in descriptor.frame_ids}
        if len(installs) > 1:
            problems.append("descriptor at %d covers frames of installs %s" % (descriptor.order_time, sorted(installs)))
        way, set_index, install = max(installs)
        if install < latest.get((way, set_index), 0):
            problems.append("descriptor at %d of install %d after one of install %d"
                            % (descriptor.order_time, install, latest[way, set_index]))
        latest[way, set_index] = max(latest.get((way, set_index), 0), install)
        # A session with a held close keeps the held reason in a break.
        if descriptor.rank == BREAK_CLOSE and descriptor.reason not in HELD_REASONS:
            breaking = by_start[descriptor.close_cycle]
            replaced = breaking.placed and install_of(engine, breaking) != min(installs)
            if replaced != (descriptor.reason == INSTALL):
                problems.append("break at %d has reason %d" % (descriptor.order_time, descriptor.reason))
    return problems


def install_offset_problems(engine, descriptors):
    by_start = {frame.start: frame for frame in engine.frames}
    last = {}
    problems = []
    for descriptor in descriptors:
        for start in descriptor.frame_ids:
            frame = by_start[start]
            if not frame.placed or frame.contract or frame.mode == "bypass":
                continue
            install = (frame.header.key,) + install_of(engine, frame)
            if install in last and last[install] >= frame.header.ro:
                problems.append("install %s: offset %d after %d" % (install, frame.header.ro, last[install]))
            last[install] = frame.header.ro
    return problems


def mended_handovers(engine):
    by_start = {frame.start: frame for frame in engine.frames}
    by_last = {frame.last: frame for frame in engine.frames}
    closed_at_s2 = {descriptor.close_cycle for descriptor in engine.descriptors if descriptor.rank == BREAK_CLOSE
                    and by_start[descriptor.close_cycle].mode == "bypass"}
    cycles = []
    for descriptor in engine.descriptors:
        if descriptor.rank == BREAK_CLOSE:
            cycles.append(descriptor.close_cycle + 7)
        elif descriptor.rank == FRAME_CLOSE:
            frame = by_last[descriptor.close_cycle]
            late = descriptor.reason != SINGLE or frame.contract or len(frame.beats) > 2 or frame.start in closed_at_s2
            cycles.append(frame.end_event + 1 if late else frame.end_event)
        elif descriptor.rank == COMPANION_CLOSE:
            cycles.append(descriptor.close_cycle + 8)
    return cycles


def mended_hold_back_problems(engine):
    handovers = mended_handovers(engine)
    problems = ["table close at %d in a cycle taken by a frame's descriptor" % descriptor.close_cycle
                for descriptor in engine.descriptors
                if descriptor.rank in (TABLE_CLOSE, HELD_CLOSE) and descriptor.close_cycle in handovers]
    seen = set()
    for cycle in handovers:
        if cycle in seen:
            problems.append("two descriptors handed over at %d" % cycle)
        seen.add(cycle)
    return problems


@pytest.fixture(scope="module")
def mended_traffic():
    runs = {}
    for seed in MENDED_SEEDS:
        stimulus = Traffic(seed)
        runs[seed] = (stimulus, stimulus.run())
    return runs


@pytest.mark.parametrize("seed", MENDED_SEEDS)
def test_mended_traffic_properties(mended_traffic, seed):
    stimulus, engine = mended_traffic[seed]
    assert not coverage_problems(engine)
    assert not order_problems(engine.descriptors, engine, stimulus.timeout, descriptor_tie)
    assert not payload_problems(stimulus.receive, pay_list(engine), engine)
    assert not lost_flag_problems(engine.descriptors)
    assert not type_problems(engine, CANDIDATE_TYPES["4.1"])


@pytest.mark.parametrize("seed", MENDED_SEEDS)
def test_mended_installs_in_order(mended_traffic, seed):
    stimulus, engine = mended_traffic[seed]
    assert not install_problems(engine, engine.descriptors)
    assert not install_offset_problems(engine, engine.descriptors)


@pytest.mark.parametrize("seed", MENDED_SEEDS)
def test_mended_closes_held_back_by_handovers_only(mended_traffic, seed):
    stimulus, engine = mended_traffic[seed]
    assert not mended_hold_back_problems(engine)


@pytest.mark.parametrize("seed", MENDED_SEEDS)
def test_mended_install_close_bound(mended_traffic, seed):
    stimulus, engine = mended_traffic[seed]
    assert engine.registrations
    assert not engine.install_close_problems()


@pytest.mark.parametrize("seed", [seed for seed in MENDED_SEEDS if seed % 4 == 1])
def test_mended_frames_bypass_sessions(mended_traffic, seed):
    stimulus, engine = mended_traffic[seed]
    problems, checked = bypass_problems(engine, stimulus.disabled)
    assert checked > 0
    assert not problems


MENDED_CASES = ["install_close_alias", "install_close_order", "install_close_bypass", "install_second_way",
                "install_close_bound"]
FAULT_SIZES = [48, 8]


@pytest.mark.parametrize("name", MENDED_CASES)
def test_mended_case_fails_as_release_40(name):
    case = case_as(name, "4.0")
    assert compare(run_case(case), case["expect"])


@pytest.mark.parametrize("name", NVME_CASES)
@pytest.mark.parametrize("release", ["2.0", "3.0", "4.0"])
def test_later_releases_keep_release_11_rules(name, release):
    case = case_as(name, release)
    assert not compare(run_case(case), case["expect"])


@pytest.mark.parametrize("sessions", FAULT_SIZES)
def test_replaced_session_described_alone(sessions):
    result = run_case(case_as("install_close_alias", "4.1", sessions))
    old, new = placed_on(visible_descriptors(result), 1, 4)
    assert (old["reason"], old["frames"], old["bytes"], old["frame_starts"]) == ("install", 1, 60, [0])
    assert old["address"] == 0x100000
    assert old["close_cycle"] == 67
    assert (new["frames"], new["bytes"], new["frame_starts"]) == (1, 60, [576])
    assert 0x900000 <= new["address"] < 0x910000
    assert result["bound"] == []


@pytest.mark.parametrize("sessions", FAULT_SIZES)
def test_release_40_extends_session_across_installs(sessions):
    case = case_as("install_close_alias", "4.0", sessions)
    result = run_case(case)
    [joined] = placed_on(visible_descriptors(result), 1, 4)
    assert (joined["reason"], joined["frames"], joined["bytes"]) == ("install", 2, 120)
    assert joined["frame_starts"] == [0, 576]
    assert joined["address"] == 0x100000
    [second] = [beat for beat in result["pay"] if beat["cycle"] == 592]
    assert second["user"] == 0x900008
    assert case_engine(case).install_close_problems()


@pytest.mark.parametrize("sessions", FAULT_SIZES)
def test_install_close_ahead_of_next_install(sessions):
    descriptors = visible_descriptors(run_case(case_as("install_close_order", "4.1", sessions)))
    replaced = [number for number, item in enumerate(descriptors) if item["set"] == 4 and item["address"] == 0x100000]
    later = [number for number, item in enumerate(descriptors) if item["set"] == 4 and item["address"] == 0x200000]
    assert replaced == [1] and later == [3]
    assert (descriptors[1]["reason"], descriptors[1]["close_cycle"]) == ("install", 106)
    assert (descriptors[3]["reason"], descriptors[3]["frame_starts"]) == ("end", [101])


@pytest.mark.parametrize("sessions", FAULT_SIZES)
def test_release_40_orders_install_close_after_next_install(sessions):
    case = case_as("install_close_order", "4.0", sessions)
    descriptors = visible_descriptors(run_case(case))
    placed = [(item["address"], item["reason"], item["close_cycle"]) for item in placed_on(descriptors, 0, 4)]
    assert placed == [(0x200000, "end", 101), (0x100000, "install", 112)]
    engine = case_engine(case)
    assert install_problems(engine, engine.descriptors)


def test_bypassing_frame_closes_replaced_session():
    result = run_case(case_as("install_close_bypass", "4.1"))
    descriptors = visible_descriptors(result)
    assert [(item["reason"], item["address"]) for item in descriptors] == [
        ("timeout", 0x300000), ("install", 0x100000), ("single", 0x200000), ("timeout", 0x400000)]
    replaced, own = descriptors[1], descriptors[2]
    assert (replaced["order_time"], replaced["close_cycle"], replaced["frame_starts"]) == (148, 141, [22, 44])
    assert (own["order_time"], own["placed"], own["frame_starts"]) == (148, 1, [141])
    # The own descriptor is handed over at E + 1, which holds the last timeout back by one cycle.
    assert descriptors[3]["close_cycle"] == 150
    assert result["registers"]["SESSIONS"] == 0


def test_release_40_bypassing_frame_leaves_replaced_session_open():
    descriptors = visible_descriptors(run_case(case_as("install_close_bypass", "4.0")))
    assert [(item["reason"], item["address"], item["close_cycle"]) for item in descriptors] == [
        ("timeout", 0x300000, 147), ("single", 0x200000, 141), ("install", 0x100000, 149), ("timeout", 0x400000, 150)]


def test_second_way_breaks_replaced_session():
    descriptors = visible_descriptors(run_case(case_as("install_second_way", "4.1")))
    replaced, extended = placed_on(descriptors, 1, 4)
    [first_way] = placed_on(descriptors, 2, 4)
    assert (replaced["reason"], replaced["address"], replaced["frame_starts"]) == ("install", 0x300000, [22])
    assert (extended["reason"], extended["address"], extended["frame_starts"]) == ("end", 0x200000, [97, 120])
    assert (first_way["reason"], first_way["address"], first_way["frame_starts"]) == ("install", 0x100000, [20])
    assert descriptors.index(first_way) == len(descriptors) - 1
    assert first_way["close_cycle"] == 205


def test_release_40_second_way_breaks_session_of_key():
    descriptors = visible_descriptors(run_case(case_as("install_second_way", "4.0")))
    assert [(item["way"], item["reason"], item["frame_starts"], item["close_cycle"]) for item in descriptors[1:]] == [
        (2, "install", [20], 97), (1, "install", [22], 105), (1, "end", [97, 120], 121)]


def test_install_close_within_bound():
    case = case_as("install_close_bound", "4.1")
    result = run_case(case)
    descriptors = visible_descriptors(result)
    [waiting] = [item for item in descriptors if item["reason"] == "install"]
    assert (waiting["set"], waiting["frame_starts"]) == (0x17, [64, 120])
    # written at 200, due from 203
    assert waiting["close_cycle"] == 216 <= 203 + 4 * 8 + 8
    assert [item["reason"] for item in descriptors[:14]] == ["sequence", "end"] * 7
    assert result["bound"] == []
    engine = case_engine(case)
    [(write, session)] = engine.registrations
    assert (write, session.closed) == (200, 216)


def test_release_40_install_close_past_bound():
    case = case_as("install_close_bound", "4.0")
    descriptors = visible_descriptors(run_case(case))
    [waiting] = [item for item in descriptors if item["reason"] == "install"]
    assert waiting["close_cycle"] == 416
    problems = case_engine(case).install_close_problems()
    assert problems == ["install close of entry 7 for the write at 200 closes at 416, after 243"]


# EACH RELEASE 4.1 CHECK FAILS ON A BAD RESULT

def test_bound_check_fails_in_case(monkeypatch):
    monkeypatch.setattr(Engine, "held_back", lambda self, cycle: True)
    case = load(case_path("install_close_bound"))
    problems = compare(run_case(case), case["expect"])
    assert "install close of entry 7 for the write at 200 still open at 599, after 243" in problems


def test_install_check_fails():
    engine = case_engine(case_as("install_close_alias", "4.0"))
    assert install_problems(engine, engine.descriptors)
    engine = case_engine(case_as("install_close_alias", "4.1"))
    assert not install_problems(engine, engine.descriptors)


def test_install_offset_check_fails(mended_traffic):
    stimulus, engine = mended_traffic[MENDED_SEEDS[0]]
    placed = [descriptor for descriptor in engine.descriptors if descriptor.placed]
    assert install_offset_problems(engine, list(reversed(placed)))


def test_mended_tie_check_fails():
    engine = case_engine(case_as("install_close_order", "4.1"))
    descriptors = sorted(engine.descriptors, key=lambda item: (item.order_time, -item.tie))
    assert not order_problems(engine.descriptors, engine, 0, descriptor_tie)
    assert order_problems(descriptors, engine, 0, descriptor_tie)


def test_mended_hold_back_check_fails(monkeypatch):
    monkeypatch.setattr(Engine, "held_back", lambda self, cycle: False)
    failures = 0
    for seed in MENDED_SEEDS[:4]:
        failures += bool(mended_hold_back_problems(Traffic(seed).run()))
    assert failures > 0


def test_mended_traffic_reaches_the_new_rules(mended_traffic):
    bypass_closes = cross_breaks = holds = 0
    for stimulus, engine in mended_traffic.values():
        by_start = {frame.start: frame for frame in engine.frames}
        for descriptor in engine.descriptors:
            if descriptor.rank != BREAK_CLOSE:
                continue
            breaking = by_start[descriptor.close_cycle]
            bypass_closes += breaking.mode == "bypass"
            cross_breaks += breaking.header.key != by_start[descriptor.frame_ids[-1]].header.key
        holds += len(engine.holds)
    assert bypass_closes > 0
    assert cross_breaks > 0
    assert holds > 0


# RELEASE 4.2 COMPANION AND HELD CLOSES

def exchange_order_problems(engine, descriptors):
    # Frames that bypass the table keep their own descriptors at once and are left out.
    by_start = {frame.start: frame for frame in engine.frames}
    latest = {}
    problems = []
    for descriptor in descriptors:
        frames = [by_start[start] for start in descriptor.frame_ids]
        frames = [frame for frame in frames if frame.placed and frame.mode != "bypass"]
        if not frames:
            continue
        key = frames[0].header.key
        first = min(frame.start for frame in frames)
        if first < latest.get(key, -1):
            problems.append("exchange %06x/%04x/%04x: frame at %d leaves after the frame at %d"
                            % (key + (first, latest[key])))
        latest[key] = max([latest.get(key, -1)] + [frame.start for frame in frames])
    return problems


def held_frames(engine):
    # the frame whose E set each held close
    frames = []
    for due, session in engine.held_closes:
        frames += [frame for frame in engine.frames if frame.session is session and frame.companion is not None
                   and frame.end_event == due - HELD_CLOSE_DELAY]
    return frames


def held_close_problems(engine, descriptors):
    covering = {start: descriptor for descriptor in descriptors for start in descriptor.frame_ids}
    problems = []
    for frame in held_frames(engine):
        descriptor = covering.get(frame.start)
        if descriptor is None:
            continue
        if frame.overrun or not frame.header.crc_good:
            reason = ERROR
        elif frame.header.end_sequence:
            reason = END
        else:
            reason = SIZE
        if descriptor.frame_ids[-1] != frame.start:
            problems.append("held session of the frame at %d continued by the frame at %d"
                            % (frame.start, descriptor.frame_ids[descriptor.frame_ids.index(frame.start) + 1]))
        if (descriptor.reason, descriptor.crc_error, descriptor.overrun) != (
                reason, int(not frame.header.crc_good), int(frame.overrun)):
            problems.append("held close of the frame at %d leaves with reason %s, crc error %d, overrun %d"
                            % (frame.start, REASONS[descriptor.reason], descriptor.crc_error, descriptor.overrun))
    return problems


def companion_counts(engine):
    companions = sum(1 for descriptor in engine.descriptors if descriptor.rank == COMPANION_CLOSE)
    held = sum(1 for descriptor in engine.descriptors if descriptor.rank == HELD_CLOSE)
    return companions, len(engine.held_closes), held


@pytest.fixture(scope="module")
def companion_traffic():
    runs = {}
    for seed in COMPANION_SEEDS:
        stimulus = Traffic(seed)
        runs[seed] = (stimulus, stimulus.run())
    return runs


@pytest.mark.parametrize("seed", COMPANION_SEEDS)
def test_companion_traffic_properties(companion_traffic, seed):
    stimulus, engine = companion_traffic[seed]
    assert not coverage_problems(engine)
    assert not order_problems(engine.descriptors, engine, stimulus.timeout, descriptor_tie)
    assert not payload_problems(stimulus.receive, pay_list(engine), engine)
    assert not lost_flag_problems(engine.descriptors)
    assert not mended_hold_back_problems(engine)
    assert not engine.install_close_problems()


@pytest.mark.parametrize("seed", COMPANION_SEEDS)
def test_companion_descriptors_in_frame_order(companion_traffic, seed):
    stimulus, engine = companion_traffic[seed]
    assert not exchange_order_problems(engine, engine.descriptors)
    assert not offset_order_problems(engine, engine.descriptors)
    assert not install_problems(engine, engine.descriptors)
    assert not install_offset_problems(engine, engine.descriptors)
    assert not held_close_problems(engine, engine.descriptors)


@pytest.mark.parametrize("seed", MENDED_SEEDS)
def test_release_42_keeps_frame_order_on_release_41_traffic(seed):
    stimulus = Traffic(seed)
    engine = stimulus.run(release="4.2")
    assert not coverage_problems(engine)
    assert not order_problems(engine.descriptors, engine, stimulus.timeout, descriptor_tie)
    assert not mended_hold_back_problems(engine)
    assert not engine.install_close_problems()
    assert not exchange_order_problems(engine, engine.descriptors)
    assert not install_problems(engine, engine.descriptors)


@pytest.mark.parametrize("seed", COMPANION_SEEDS)
def test_companion_traffic_reaches_companion_and_held_closes(companion_traffic, seed):
    stimulus, engine = companion_traffic[seed]
    companions, held, acted = companion_counts(engine)
    assert companions > 0
    assert held > 0 and acted > 0


@pytest.mark.parametrize("seed", [seed for seed in COMPANION_SEEDS if seed % 4 == 1])
def test_companion_frames_bypass_sessions(companion_traffic, seed):
    stimulus, engine = companion_traffic[seed]
    problems, checked = bypass_problems(engine, stimulus.disabled)
    assert checked > 0
    assert not problems


def long_companion_frames(engine):
    return [frame for frame in engine.frames if frame.companion is not None and frame.end_event > frame.start + 7]


def test_companion_traffic_has_long_frames(companion_traffic):
    # Frames of four or five beats with a companion close end their own sessions at E.
    frames = closed = 0
    for stimulus, engine in companion_traffic.values():
        frame_closes = {item.close_cycle for item in engine.descriptors if item.rank == FRAME_CLOSE}
        for frame in long_companion_frames(engine):
            frames += 1
            closed += frame.last in frame_closes
    assert frames > 0 and closed > 0


def test_companion_checks_fail(companion_traffic):
    # a companion close at L + 7, and a held close left by a frame of four or more beats
    stimulus, engine, frame, position = next(
        (stimulus, engine, frame, position) for stimulus, engine in companion_traffic.values()
        for frame in long_companion_frames(engine) for position, item in enumerate(engine.descriptors)
        if item.rank == FRAME_CLOSE and item.close_cycle == frame.last)
    descriptors = copy.deepcopy(engine.descriptors)
    companion = next(item for item in descriptors if item.rank == COMPANION_CLOSE and item.close_cycle == frame.start)
    companion.order_time, companion.close_cycle = frame.last + 7, frame.last
    own = descriptors[position]
    own.rank = HELD_CLOSE
    own.order_time = own.close_cycle = frame.end_event + 2
    problems = order_problems(descriptors, engine, stimulus.timeout, descriptor_tie)
    assert "companion close at %d without a frame of its exchange" % (frame.last + 7) in problems
    assert "held close at %d for a frame of %d beats" % (frame.end_event + 2, len(frame.beats)) in problems


def test_frame_order_check_fails_on_release_41_traffic():
    failures = []
    for seed in COMPANION_SEEDS:
        engine = Traffic(seed).run(release="4.1")
        if exchange_order_problems(engine, engine.descriptors):
            failures.append(seed)
    assert failures == COMPANION_SEEDS


COMPANION_CASES = ["key_two_ways", "key_two_ways_8", "moved_exchange", "moved_exchange_8"]
RELEASE_41_CASES = ["key_two_ways_41", "key_two_ways_41_8", "moved_exchange_41", "moved_exchange_41_8"]


def on_set(descriptors):
    return [(item["way"], item["reason"], item["frame_starts"], item["order_time"], item["close_cycle"])
            for item in descriptors if item["placed"] and item["set"] == 4 and item["way"] in (1, 2)]


@pytest.mark.parametrize("name", COMPANION_CASES + RELEASE_41_CASES)
def test_companion_case_fails_under_the_other_release(name):
    case = load(case_path(name))
    case["release"] = "4.1" if case["release"] == "4.2" else "4.2"
    assert compare(run_case(case), case["expect"])


@pytest.mark.parametrize("name", ["key_two_ways", "key_two_ways_8"])
def test_companion_close_ahead_of_later_session(name):
    case = load(case_path(name))
    assert on_set(visible_descriptors(run_case(case))) == [
        (1, "install", [22], 104, 97), (2, "install", [20], 105, 97), (1, "end", [97, 129], 136, 129)]
    engine = case_engine(case)
    # handed over at S2 + 1 of the frame at 97
    assert [(item.made, item.close_cycle) for item in engine.descriptors if item.rank == COMPANION_CLOSE] == [(105, 97)]
    assert not engine.held_closes
    assert not exchange_order_problems(engine, engine.descriptors)


@pytest.mark.parametrize("name", ["key_two_ways_41", "key_two_ways_41_8"])
def test_release_41_leaves_first_way_session_behind(name):
    case = load(case_path(name))
    assert on_set(visible_descriptors(run_case(case))) == [
        (1, "install", [22], 104, 97), (1, "end", [97, 129], 136, 129), (2, "install", [20], 203, 203)]
    engine = case_engine(case)
    assert exchange_order_problems(engine, engine.descriptors) == [
        "exchange 010203/0004/0000: frame at 20 leaves after the frame at 129"]


# K's frame starts at 402 and ends at E = 409. Its held close is due from 411.
MOVED = {"moved_exchange": (48, 285, 494), "moved_exchange_8": (8, 205, 414)}


@pytest.mark.parametrize("name", sorted(MOVED))
def test_held_close_after_break_and_companion(name):
    sessions, j_start, held_at = MOVED[name]
    case = load(case_path(name))
    result = run_case(case)
    assert on_set(visible_descriptors(result)) == [
        (1, "install", [j_start], 409, 402), (2, "install", [j_start + 2], 410, 402), (1, "end", [402], held_at, held_at)]
    assert result["counters"]["TIMEOUTS"] == [sessions - 2, sessions - 2]
    assert result["bound"] == []
    engine = case_engine(case)
    [(due, session)] = engine.held_closes
    assert (due, session.closed) == (411, held_at)
    assert held_at <= due + 4 * sessions + 8
    assert not exchange_order_problems(engine, engine.descriptors)


@pytest.mark.parametrize("name", sorted(MOVED))
def test_release_41_leaves_moved_session_behind(name):
    sessions, j_start, held_at = MOVED[name]
    case = load(case_path(name.replace("exchange", "exchange_41", 1)))
    assert on_set(visible_descriptors(run_case(case))) == [
        (1, "install", [j_start], 409, 402), (1, "end", [402], 409, 402), (2, "install", [j_start + 2], held_at, held_at)]
    engine = case_engine(case)
    assert exchange_order_problems(engine, engine.descriptors) == [
        "exchange 010203/0004/0000: frame at %d leaves after the frame at 402" % (j_start + 2)]


def test_held_close_bound_check_fails(monkeypatch):
    monkeypatch.setattr(Engine, "held_back", lambda self, cycle: True)
    case = load(case_path("moved_exchange_8"))
    problems = compare(run_case(case), case["expect"])
    assert "held close of entry 6 for the frame end at 409 still open at 799, after 451" in problems


def test_reserved_session_waits_for_companion_close():
    # K's frame at 97 has five beats, so its E is 106. K's way-2 session falls due at 105, the
    # frame's S2 + 1, in which the companion close takes it.
    case = load(case_path("key_two_ways"))
    case["writes"][0]["value"] = 78
    case["frames"][3]["n"] = 200
    case["frames"][4]["ro"] = 204
    result = run_case(case)
    assert on_set(visible_descriptors(result)) == [
        (1, "install", [22], 104, 97), (2, "install", [20], 105, 97), (1, "end", [97, 129], 136, 129)]
    assert result["counters"]["TIMEOUTS"] == [0, 0]
    engine = case_engine(case)
    assert [(item.made, item.close_cycle) for item in engine.descriptors if item.rank == COMPANION_CLOSE] == [(105, 97)]


# K's frame at 97 with End_Sequence: payload size, beats, E, and its own close
# (ordering time and closing event). Up to three beats E is S2 = 104, and the held
# close acts at E + 2. A longer frame closes at E and hands over at E + 1.
FRAME_LENGTHS = [(4, 1, 104, 106, 106), (60, 2, 104, 106, 106), (100, 3, 104, 106, 106),
                 (150, 4, 105, 107, 100), (200, 5, 106, 108, 101)]


@pytest.mark.parametrize("size, beats, end_event, order_time, close_cycle", FRAME_LENGTHS)
def test_held_close_only_when_e_is_s2(size, beats, end_event, order_time, close_cycle):
    case = load(case_path("key_two_ways"))
    case["frames"][3].update(n=size, end=True)
    case["frames"][4]["ro"] = 4 + size
    result = run_case(case)
    assert on_set(visible_descriptors(result)) == [
        (1, "install", [22], 104, 97), (2, "install", [20], 105, 97), (1, "end", [97], order_time, close_cycle),
        (1, "end", [129], 136, 129)]
    assert result["bound"] == []
    engine = case_engine(case)
    [frame] = [frame for frame in engine.frames if frame.start == 97]
    assert (len(frame.beats), frame.end_event) == (beats, end_event)
    assert [(item.made, item.close_cycle) for item in engine.descriptors if item.rank == COMPANION_CLOSE] == [(105, 97)]
    ranks = {item.frame_ids: item.rank for item in engine.descriptors}
    if end_event == 104:
        assert [(due, session.closed) for due, session in engine.held_closes] == [(106, 106)]
        assert ranks[(97,)] == HELD_CLOSE
    else:
        assert not engine.held_closes
        assert ranks[(97,)] == FRAME_CLOSE
    assert not mended_hold_back_problems(engine)


def test_five_beat_frame_with_end_closes_at_e():
    # K's frame at 97 has five beats and End_Sequence. The companion close leaves at its
    # S2 + 1 = 105, and the frame's own session closes at E = 106 with no held close.
    case = load(case_path("key_two_ways"))
    case["frames"][3].update(n=200, end=True)
    case["frames"][4]["ro"] = 204
    result = run_case(case)
    assert on_set(visible_descriptors(result)) == [
        (1, "install", [22], 104, 97), (2, "install", [20], 105, 97), (1, "end", [97], 108, 101),
        (1, "end", [129], 136, 129)]
    engine = case_engine(case)
    assert [(item.rank, item.made) for item in engine.descriptors if item.frame_ids == (97,)] == [(FRAME_CLOSE, 106)]
    # C's close, J's break, the companion close, then the frame's own close at E + 1
    assert sorted(cycle for cycle in mended_handovers(engine) if 100 <= cycle < 110) == [103, 104, 105, 107]
    assert not engine.held_closes
    assert not exchange_order_problems(engine, engine.descriptors)


def test_companion_close_ties_as_break():
    one_beat = Frame(0, 0, False, 0)
    one_beat.beats = [None]
    two_beats = Frame(0, 0, False, 0)
    two_beats.beats = [None, None]
    for frame in (one_beat, two_beats):
        assert mended_tie(COMPANION_CLOSE, frame) == mended_tie(BREAK_CLOSE) < mended_tie(FRAME_CLOSE, frame)
    assert mended_tie(HELD_CLOSE) == mended_tie(TABLE_CLOSE)


def test_companion_close_keeps_held_reason():
    # K's frame at 402 fails its CRC and leaves a held close at way 1. K is then installed at way 0
    # in the place of T30, whose session waits for its install close behind the frame at 438.
    case = load(case_path("moved_exchange"))
    case["exchanges"]["T30"] = {"s_id": "0x010203", "ox_id": "0x0002", "rx_id": "0x0006"}
    case["installs"].append({"cycle": 439, "op": "install", "x": "K", "way": 0, "gen": 3, "buffer": "0x500000",
                             "remaining": 65536, "resume": 8})
    frames = {item["start"]: item for item in case["frames"]}
    frames[402]["crc"] = "bad"
    frames[438] = {"start": 438, "x": "T40", "seq_id": 1, "seq_cnt": 5, "ro": 4, "n": 4, "end": True}
    frames[440] = {"start": 440, "x": "K", "seq_id": 1, "seq_cnt": 2, "ro": 8, "n": 4}
    case["frames"] = [frames[start] for start in sorted(frames)]
    result = run_case(case)
    descriptors = [item for item in visible_descriptors(result) if item["placed"] and item["set"] == 4]
    assert [(item["way"], item["reason"], item["frame_starts"], item["order_time"], item["close_cycle"], item["crc_error"])
            for item in descriptors] == [
        (1, "install", [285], 409, 402, 0), (2, "install", [287], 410, 402, 0), (0, "install", [253], 447, 440, 0),
        (1, "error", [402], 448, 440, 1), (0, "timeout", [440], 647, 647, 0)]
    assert result["bound"] == []
    engine = case_engine(case)
    [(due, session)] = engine.held_closes
    assert (due, session.closed) == (411, 448)


def test_install_close_during_companion_frame():
    # K is installed at way 1 once more, written at 104 while K's five-beat frame holds its new
    # session up to E = 106. The frame closes that session at E by install, as in release 4.1,
    # after the companion close at 105.
    case = load(case_path("key_two_ways"))
    case["frames"][3]["n"] = 200
    case["frames"][4]["ro"] = 204
    case["installs"].insert(4, {"cycle": 101, "op": "install", "x": "K", "way": 1, "gen": 3, "buffer": "0x200000",
                                "remaining": 65536, "resume": 4})
    result = run_case(case)
    assert on_set(visible_descriptors(result)) == [
        (1, "install", [22], 104, 97), (2, "install", [20], 105, 97), (1, "install", [97], 108, 101),
        (1, "end", [129], 136, 129)]
    assert result["bound"] == []
    engine = case_engine(case)
    assert [(write, session.closed) for write, session in engine.registrations] == [(100, 104)]
    assert not engine.held_closes and not engine.deferred_installs


@pytest.mark.parametrize("name", sorted(MOVED))
def test_install_close_after_one_beat_companion_frame(name):
    # K's frame at 402 has no End_Sequence, and a remove of K from way 1 is written at 407, so
    # its install close reaches E + 1 = 410. The session stays open with that close registered,
    # which acts from E + 2 behind the timeouts, as the held close does.
    sessions, j_start, held_at = MOVED[name]
    case = load(case_path(name))
    frames = {item["start"]: item for item in case["frames"]}
    frames[402]["end"] = False
    case["installs"].append({"cycle": 405, "op": "remove", "x": "K", "way": 1, "gen": 2})
    result = run_case(case)
    assert on_set(visible_descriptors(result)) == [
        (1, "install", [j_start], 409, 402), (2, "install", [j_start + 2], 410, 402),
        (1, "install", [402], held_at, held_at)]
    assert result["bound"] == []
    engine = case_engine(case)
    assert (407, (1, 4)) in engine.table_writes
    assert not engine.held_closes
    [(due, session)] = engine.deferred_installs
    assert (due, session.registered, session.closed) == (411, 407, held_at)
    assert session not in [item for write, item in engine.registrations]


def test_install_close_bound_from_e_plus_two(monkeypatch):
    monkeypatch.setattr(Engine, "held_back", lambda self, cycle: True)
    case = load(case_path("moved_exchange_8"))
    frames = {item["start"]: item for item in case["frames"]}
    frames[402]["end"] = False
    case["installs"].append({"cycle": 405, "op": "remove", "x": "K", "way": 1, "gen": 2})
    problems = run_case(case)["bound"]
    assert "install close of entry 6 for the frame end at 409 still open at 799, after 451" in problems


# RELEASE 4.3 HELD SESSIONS

HELD_CASES = ["held_break_error", "held_break_end", "held_break_size", "held_break_error_two_beats",
              "held_break_end_two_beats", "held_break_size_two_beats"]
HELD_CASES += [name + "_8" for name in HELD_CASES]
HELD_S1_CASES = ["held_close_at_s1", "held_close_at_s1_8"]


def continue_held_sessions(monkeypatch):
    # A model that loses the held close in the S2 of a frame whose S1 is S2 + 1 of the held
    # frame, so that an in-order frame there continues the session.
    decide = Engine.decide

    def forgetful(self, cycle, frame):
        session = frame.session
        if frame.mode == "match" and session is not None and session.held_due == cycle:
            session.held = session.held_due = None
        return decide(self, cycle, frame)

    monkeypatch.setattr(Engine, "decide", forgetful)


def held_breaks(engine):
    # held frames and the frames that break their sessions with an S1 at S2 + 1
    by_start = {frame.start: frame for frame in engine.frames}
    held = {frame.start for frame in held_frames(engine)}
    return [(descriptor.frame_ids[-1], descriptor.close_cycle) for descriptor in engine.descriptors
            if descriptor.rank == BREAK_CLOSE and descriptor.frame_ids[-1] in held
            and by_start[descriptor.close_cycle].start + 6 == descriptor.frame_ids[-1] + 8]


def descriptor_list(engine):
    return [(item.frame_ids, item.rank, item.order_time, item.close_cycle, sorted(item.fields().items()))
            for item in engine.descriptors]


@pytest.mark.parametrize("name", HELD_CASES)
def test_held_session_broken_at_s2_plus_one(name):
    engine = case_engine(load(case_path(name)))
    [frame] = held_frames(engine)
    assert (frame.start, frame.end_event) == (97, 104)
    assert held_breaks(engine) == [(97, 99)]
    [descriptor] = [item for item in engine.descriptors if item.frame_ids == (97,)]
    assert (descriptor.rank, descriptor.order_time, descriptor.made) == (BREAK_CLOSE, 106, 106)
    assert not held_close_problems(engine, engine.descriptors)
    assert not mended_hold_back_problems(engine)
    assert not exchange_order_problems(engine, engine.descriptors)


@pytest.mark.parametrize("name", HELD_S1_CASES)
def test_held_close_acts_in_next_frame_s1(name):
    # K's next frame starts at 100, so its S1 is 106, the cycle in which the held close acts.
    engine = case_engine(load(case_path(name)))
    [(due, session)] = engine.held_closes
    assert (due, session.closed) == (106, 106)
    [descriptor] = [item for item in engine.descriptors if item.frame_ids == (97,)]
    assert (descriptor.rank, descriptor.reason, descriptor.crc_error) == (HELD_CLOSE, ERROR, 1)
    assert not held_breaks(engine)
    assert not held_close_problems(engine, engine.descriptors)


@pytest.mark.parametrize("name", HELD_CASES + HELD_S1_CASES)
def test_release_42_model_breaks_held_session(name):
    # The model's release 4.2 rule never continues a held session either.
    case = case_as(name, "4.2")
    assert not compare(run_case(case), case["expect"])


@pytest.mark.parametrize("name", HELD_CASES)
def test_held_case_fails_when_held_session_continues(monkeypatch, name):
    continue_held_sessions(monkeypatch)
    case = load(case_path(name))
    assert compare(run_case(case), case["expect"])
    engine = case_engine(case)
    problems = held_close_problems(engine, engine.descriptors)
    assert "held session of the frame at 97 continued by the frame at 99" in problems


@pytest.fixture(scope="module")
def held_traffic():
    runs = {}
    for seed in HELD_SEEDS:
        stimulus = Traffic(seed)
        runs[seed] = (stimulus, stimulus.run())
    return runs


@pytest.mark.parametrize("seed", HELD_SEEDS)
def test_held_traffic_properties(held_traffic, seed):
    stimulus, engine = held_traffic[seed]
    assert not coverage_problems(engine)
    assert not order_problems(engine.descriptors, engine, stimulus.timeout, descriptor_tie)
    assert not payload_problems(stimulus.receive, pay_list(engine), engine)
    assert not lost_flag_problems(engine.descriptors)
    assert not mended_hold_back_problems(engine)
    assert not engine.install_close_problems()
    assert not exchange_order_problems(engine, engine.descriptors)
    assert not offset_order_problems(engine, engine.descriptors)
    assert not install_problems(engine, engine.descriptors)
    assert not held_close_problems(engine, engine.descriptors)


def test_held_traffic_breaks_held_sessions_at_s2_plus_one(held_traffic):
    breaks = {seed: len(held_breaks(engine)) for seed, (stimulus, engine) in held_traffic.items()}
    assert sum(breaks.values()) == 10
    assert [seed for seed in HELD_SEEDS if breaks[seed]] == [402, 403, 404, 406, 407]


@pytest.mark.parametrize("seed", HELD_SEEDS)
def test_release_42_model_matches_release_43_traffic(held_traffic, seed):
    stimulus, engine = held_traffic[seed]
    assert descriptor_list(stimulus.run(release="4.2")) == descriptor_list(engine)


def test_held_check_fails_when_held_session_continues(monkeypatch):
    continue_held_sessions(monkeypatch)
    failures = []
    for seed in HELD_SEEDS:
        engine = Traffic(seed).run()
        if held_close_problems(engine, engine.descriptors):
            failures.append(seed)
    assert failures == [402, 403, 404, 406, 407]


def test_held_check_fails_on_relabeled_descriptor(held_traffic):
    stimulus, engine = held_traffic[HELD_SEEDS[0]]
    frame = held_frames(engine)[0]
    descriptors = copy.deepcopy(engine.descriptors)
    [descriptor] = [item for item in descriptors if frame.start in item.frame_ids]
    descriptor.reason = TIMEOUT
    assert held_close_problems(engine, descriptors)
