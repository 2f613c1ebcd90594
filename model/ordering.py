import bisect

REORDER_SLOTS = 128
DESC_LATENCY = 22


class ReadyTrace:
    def __init__(self, low_ranges, horizon):
        self.horizon = horizon
        self.ready = [1] * (horizon + 1)
        for first, end in low_ranges:
            for cycle in range(max(0, first), min(end, horizon + 1)):
                self.ready[cycle] = 0
        self.next = [0] * (horizon + 2)
        self.next[horizon + 1] = horizon + 1
        for cycle in range(horizon, -1, -1):
            self.next[cycle] = cycle if self.ready[cycle] else self.next[cycle + 1]

    def value(self, cycle):
        return self.ready[cycle] if 0 <= cycle <= self.horizon else 1

    def first_ready(self, cycle):
        # desc_ready is taken as high after the last cycle of the run.
        if cycle > self.horizon:
            return cycle
        return self.next[max(cycle, 0)]


def schedule(descriptors, ready, end, fast):
    """One extreme of the reorder buffer timing.

    The fast schedule takes every descriptor as early as it can exist and writes it as
    late as the latency bound allows, which gives the fewest losses. The slow schedule
    writes at once and takes as late as the bound allows, which gives the most."""
    takes = []
    previous = None
    lost_pending = False
    results = []
    for descriptor in descriptors:
        close = descriptor.close_cycle
        write = close + (DESC_LATENCY if fast else 1)
        if fast:
            taken = bisect.bisect_right(takes, write)
        else:
            taken = bisect.bisect_left(takes, write)
        if len(takes) - taken >= REORDER_SLOTS:
            lost_pending = True
            results.append(("lost",))
            continue
        flag = 1 if lost_pending else 0
        lost_pending = False
        if fast:
            present = close + 1 if previous is None else max(close + 1, previous + 1)
        else:
            # A descriptor that waited behind another leaves the cycle after it, as the drain rate requires.
            present = close + DESC_LATENCY if previous is None else max(close + DESC_LATENCY, previous + 1)
        take = ready.first_ready(present)
        takes.append(take)
        previous = take
        results.append(("kept", flag, present, take))
    return results


def resolve(descriptors, resets, ready):
    """Sets status, lost flag and presentation window of every descriptor in order."""
    descriptors.sort(key=lambda item: item.sort_key())
    acts = [act for act, release in resets]
    groups = {}
    for descriptor in descriptors:
        groups.setdefault(descriptor.epoch, []).append(descriptor)
    lost_events = []
    take_events = []
    for epoch, group in groups.items():
        end = acts[epoch] if epoch < len(acts) else None
        fast = schedule(group, ready, end, True)
        slow = schedule(group, ready, end, False)
        for descriptor, early, late in zip(group, fast, slow):
            if early[0] == "lost" and late[0] == "lost":
                descriptor.status = "lost"
                descriptor.lost = 0
                lost_events.append((descriptor.made, True))
                continue
            if early[0] == "lost" or late[0] == "lost":
                descriptor.status = "optional"
                kept = early if early[0] == "kept" else late
                descriptor.lost = kept[1]
                descriptor.present = (kept[2], kept[2])
                descriptor.take = (kept[3], kept[3])
                lost_events.append((descriptor.made, False))
            else:
                descriptor.lost = early[1] if early[1] == late[1] else None
                descriptor.present = (min(early[2], late[2]), max(early[2], late[2]))
                descriptor.take = (min(early[3], late[3]), max(early[3], late[3]))
                descriptor.status = "required"
            if end is not None:
                if descriptor.take[0] >= end:
                    descriptor.status = "dropped"
                    continue
                if descriptor.take[1] >= end:
                    descriptor.status = "optional"
            take_events.append((descriptor.take, descriptor.status == "required"))
    return lost_events, take_events
