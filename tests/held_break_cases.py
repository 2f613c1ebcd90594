#!/usr/bin/env python3
import json
import sys
from pathlib import Path
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from model.scenario import run_case, visible_descriptors

EXCHANGES = {
    "K": {"s_id": "0x010203", "ox_id": "0x0004", "rx_id": "0x0000"},
    "J": {"s_id": "0x010203", "ox_id": "0x0000", "rx_id": "0x0004"},
    "C": {"s_id": "0x010203", "ox_id": "0x0005", "rx_id": "0x0000"},
}
INSTALLS = [
    {"cycle": 0, "op": "install", "x": "K", "way": 2, "gen": 1, "buffer": "0x100000", "remaining": 65536, "resume": 0},
    {"cycle": 0, "op": "install", "x": "J", "way": 1, "gen": 1, "buffer": "0x300000", "remaining": 65536, "resume": 0},
    {"cycle": 0, "op": "install", "x": "C", "way": 0, "gen": 1, "buffer": "0x400000", "remaining": 65536, "resume": 0},
    {"cycle": 97, "op": "install", "x": "K", "way": 1, "gen": 2, "buffer": "0x200000", "remaining": 65536, "resume": 4},
]

TITLES = {
    "error": "K's frame at 97 fails its CRC",
    "end": "K's frame at 97 ends its sequence",
    "size": "SIZE_LIMIT is 2112 from 60 on, so K's frame at 97 reaches the size limit",
}
HELD = {"error": "error", "end": "end", "size": "size"}


def case(kind, n, second, sessions, release="4.3"):
    first = {"start": 97, "x": "K", "seq_id": 1, "seq_cnt": 1, "ro": 4, "n": n}
    if kind == "error":
        first["crc"] = "bad"
    if kind == "end":
        first["end"] = True
    frames = [
        {"start": 20, "x": "K", "seq_id": 1, "seq_cnt": 0, "ro": 0, "n": 4},
        {"start": 22, "x": "J", "seq_id": 1, "seq_cnt": 0, "ro": 0, "n": 4},
        {"start": 95, "x": "C", "seq_id": 1, "seq_cnt": 0, "ro": 0, "n": 4, "end": True},
        first,
        {"start": second, "x": "K", "seq_id": 1, "seq_cnt": 2, "ro": 4 + n, "n": 4},
        {"start": 129, "x": "K", "seq_id": 1, "seq_cnt": 3, "ro": 8 + n, "n": 4, "end": True},
    ]
    writes = [{"at": 1, "reg": "TIMEOUT", "value": 0}]
    if kind == "size":
        writes.append({"at": 60, "reg": "SIZE_LIMIT", "value": 2112})
    result = {"title": None, "release": release}
    if sessions != 48:
        result["sessions"] = sessions
    result.update({"cycles": 400, "exchanges": EXCHANGES, "installs": INSTALLS, "writes": writes, "frames": frames})
    return result


FIELDS = ("reason", "frames", "bytes", "address", "set", "way", "placed", "crc_error", "overrun", "tag",
          "order_time", "close_cycle", "status")
COUNTERS = ("PLACED", "DESCRIPTORS", "OPENED", "CRC_ERRORS", "INSTALLS", "TIMEOUTS")


def expect(data):
    result = run_case(data)
    assert result.get("bound", []) == [], result["bound"]
    descriptors = []
    for item in visible_descriptors(result):
        entry = {}
        for name in FIELDS:
            value = item[name]
            if name == "address":
                value = "0x%X" % value
            entry[name] = value
        descriptors.append(entry)
    counters = {}
    for name in COUNTERS:
        low, high = result["counters"][name]
        assert low == high
        counters[name] = low
    return {"descriptors": descriptors, "counters": counters, "registers": {"SESSIONS": result["registers"]["SESSIONS"]}}, result


def dump(data):
    lines = ["{"]
    items = list(data.items())
    for index, (name, value) in enumerate(items):
        tail = "," if index < len(items) - 1 else ""
        if isinstance(value, dict) and name in ("exchanges", "expect"):
            lines.append(' "%s": {' % name)
            inner = list(value.items())
            for position, (key, item) in enumerate(inner):
                comma = "," if position < len(inner) - 1 else ""
                if isinstance(item, list):
                    lines.append('  "%s": [' % key)
                    for number, element in enumerate(item):
                        lines.append("   " + json.dumps(element) + ("," if number < len(item) - 1 else ""))
                    lines.append("  ]" + comma)
                else:
                    lines.append('  "%s": %s%s' % (key, json.dumps(item), comma))
            lines.append(" }" + tail)
        elif isinstance(value, list) and len(value) > 1:
            lines.append(' "%s": [' % name)
            for number, element in enumerate(value):
                lines.append("  " + json.dumps(element) + ("," if number < len(value) - 1 else ""))
            lines.append(" ]" + tail)
        else:
            lines.append(' "%s": %s%s' % (name, json.dumps(value), tail))
    lines.append("}")
    return "\n".join(lines) + "\n"


def title(kind, n, second, sessions):
    beats = "one-beat" if n == 4 else "two-beat"
    limit = "with SIZE_LIMIT at 2112 from 60 on, " if kind == "size" else ""
    cause = {"error": "fails its CRC", "end": "ends its sequence", "size": "reaches the size limit"}[kind]
    flags = {"error": "reason error and crc error 1", "end": "reason end", "size": "reason size"}[kind]
    own = ("closes its own session at E by size" if kind == "size"
           else "opens a session that the frame at 129 extends")
    if second == 99:
        text = ("Release 4.3: %sK's %s frame at 97 after the move %s and leaves a held close at way 1 behind its "
                "companion close. K's next frame at 99, whose S1 is S2 + 1 of that frame, breaks the held session "
                "with %s and %s" % (limit, beats, cause, flags, own))
    else:
        text = ("Release 4.3: K's %s frame at 97 after the move %s and leaves a held close at way 1. K's next frame "
                "starts at 100, so the held close acts at E + 2 in that frame's S1 cycle and the frame opens a session "
                "of its own" % (beats, cause))
    if sessions != 48:
        text += ", with eight sessions"
    return text


PLAN = [
    ("held_break_error", "error", 4, 99),
    ("held_break_end", "end", 4, 99),
    ("held_break_size", "size", 4, 99),
    ("held_break_error_two_beats", "error", 60, 99),
    ("held_break_end_two_beats", "end", 60, 99),
    ("held_break_size_two_beats", "size", 60, 99),
    ("held_close_at_s1", "error", 4, 100),
]

# The expected outputs are the model's own at release 4.3. tests/test_model.py checks the held
# close's break, reason and flags in them on its own.
if __name__ == "__main__":
    target = sys.argv[1] if len(sys.argv) > 1 else str(Path(__file__).resolve().parent / "cases")
    for name, kind, n, second in PLAN:
        for sessions in (48, 8):
            data = case(kind, n, second, sessions)
            data["title"] = title(kind, n, second, sessions)
            data["expect"], result = expect(data)
            label = name + ("" if sessions == 48 else "_8")
            with open("%s/%s.json" % (target, label), "w") as handle:
                handle.write(dump(data))
            print(label)
            for item in data["expect"]["descriptors"]:
                print("   ", item)
            print("   ", data["expect"]["counters"])
