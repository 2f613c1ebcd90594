from .engine import REASONS
from .scenario import number, visible_descriptors

DESCRIPTOR_FIELDS = ("address", "bytes", "frames", "set", "way", "reason", "placed", "crc_error",
                     "overrun", "lost", "contract", "tag", "order_time", "close_cycle", "status")
PAY_FIELDS = ("keep", "user", "dest", "last", "status")


def expected_value(name, value):
    if value is None:
        return None
    if name == "reason":
        return value if value in REASONS else REASONS[number(value)]
    if name == "status":
        return value
    if isinstance(value, list):
        return [number(item) for item in value]
    return number(value)


def compare_descriptor(label, actual, expected):
    problems = []
    for name, value in expected.items():
        if name == "index":
            continue
        if name not in DESCRIPTOR_FIELDS:
            problems.append("%s: unknown field %r" % (label, name))
            continue
        want = expected_value(name, value)
        if actual.get(name) != want:
            problems.append("%s: %s is %r, expected %r" % (label, name, actual.get(name), want))
    return problems


def compare(result, expect):
    """Returns a list of differences between a model result and a case's expected outputs."""
    problems = list(result.get("bound", ()))
    descriptors = visible_descriptors(result)

    if "descriptors" in expect:
        wanted = expect["descriptors"]
        if len(descriptors) != len(wanted):
            problems.append("%d descriptors, expected %d" % (len(descriptors), len(wanted)))
        for position, (actual, item) in enumerate(zip(descriptors, wanted)):
            problems += compare_descriptor("descriptor %d" % position, actual, item)
    if "descriptor_count" in expect and len(descriptors) != number(expect["descriptor_count"]):
        problems.append("%d descriptors, expected %d" % (len(descriptors), number(expect["descriptor_count"])))
    for item in expect.get("descriptor_at", []):
        position = number(item["index"])
        if position >= len(descriptors):
            problems.append("descriptor %d missing" % position)
            continue
        problems += compare_descriptor("descriptor %d" % position, descriptors[position], item)

    pay = {}
    for beat in result["pay"]:
        pay.setdefault(beat["cycle"], []).append(beat)
    for item in expect.get("pay", []):
        cycle = number(item["cycle"])
        beats = pay.get(cycle, [])
        if item.get("absent"):
            if beats:
                problems.append("pay beat at cycle %d, expected none" % cycle)
            continue
        if len(beats) != 1:
            problems.append("%d pay beats at cycle %d, expected 1" % (len(beats), cycle))
            continue
        for name in PAY_FIELDS:
            if name in item and beats[0][name] != expected_value(name, item[name]):
                problems.append("pay beat at cycle %d: %s is %r, expected %r"
                                % (cycle, name, beats[0][name], expected_value(name, item[name])))
    if "pay_count" in expect:
        required = sum(1 for beat in result["pay"] if beat["status"] == "required")
        if required != number(expect["pay_count"]):
            problems.append("%d required pay beats, expected %d" % (required, number(expect["pay_count"])))
    if "pay_optional" in expect:
        optional = sum(1 for beat in result["pay"] if beat["status"] == "optional")
        if optional != number(expect["pay_optional"]):
            problems.append("%d optional pay beats, expected %d" % (optional, number(expect["pay_optional"])))

    ready = {}
    for first, end, value in result["xi_ready"]:
        for cycle in range(first, end):
            ready[cycle] = value
    for item in expect.get("xi_ready", []):
        for cycle in range(number(item["from"]), number(item["to"])):
            if ready.get(cycle, "missing") != item["value"]:
                problems.append("xi_ready at cycle %d is %r, expected %r" % (cycle, ready.get(cycle), item["value"]))
                break
    if "xi_taken" in expect:
        taken = [beat["cycle"] for beat in result["xi_taken"] if beat["status"] == "required"]
        wanted = [number(cycle) for cycle in expect["xi_taken"]]
        if taken != wanted:
            problems.append("install beats taken at %s, expected %s" % (taken, wanted))

    for name, value in expect.get("counters", {}).items():
        want = [number(value), number(value)] if not isinstance(value, list) else [number(item) for item in value]
        if result["counters"].get(name) != want:
            problems.append("counter %s is %r, expected %r" % (name, result["counters"].get(name), want))
    for name, value in expect.get("registers", {}).items():
        if result["registers"].get(name) != number(value):
            problems.append("register %s is %r, expected %r" % (name, result["registers"].get(name), number(value)))
    return problems
