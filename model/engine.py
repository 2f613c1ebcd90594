import zlib

from .install import set_hash, decode_header, decode_state, OP_INSTALL, OP_REMOVE

NUM_SESSIONS = 48
PAYLOAD_DELAY = 16
DATA_FIELD_MAX = 2112
FRAME_LIMIT = 255
TABLE_WAYS = 4
CLEAR_CYCLES = 256
INSTALL_CLOSE_DELAY = 3
COUNTER_LATENCY = 24

# TYPE values of candidate frames by release
CANDIDATE_TYPES = {"1.0": (0x08,), "1.1": (0x08, 0x28), "2.0": (0x08, 0x28), "3.0": (0x08, 0x28),
                   "4.0": (0x08, 0x28), "4.1": (0x08, 0x28), "4.2": (0x08, 0x28),
                   "4.3": (0x08, 0x28)}
DEFAULT_RELEASE = "1.0"

# releases with the mended session rules
MENDED_RELEASES = ("4.1", "4.2", "4.3")

# releases with companion and held closes
COMPANION_RELEASES = ("4.2", "4.3")
HELD_CLOSE_DELAY = 2

MASK16 = (1 << 16) - 1
MASK22 = (1 << 22) - 1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

REASONS = ("single", "offset", "sequence", "end", "size", "timeout", "install", "error")
SINGLE, OFFSET, SEQUENCE, END, SIZE, TIMEOUT, INSTALL, ERROR = range(8)

# order at equal ordering time
# Release 4.1 takes ties in the order of hand-over: the descriptors of frames of two or more beats
# reach the ordering unit a cycle before their ordering time, those of one-beat frames a cycle after.
# A companion close ranks as a break, a held close as a table close.
BREAK_CLOSE, FRAME_CLOSE, TABLE_CLOSE, COMPANION_CLOSE, HELD_CLOSE = range(5)
MENDED_TIES = {BREAK_CLOSE: 0, FRAME_CLOSE: 1, TABLE_CLOSE: 2, COMPANION_CLOSE: 0, HELD_CLOSE: 2}
MENDED_ONE_BEAT_TIE = 3


def mended_tie(rank, frame=None):
    if rank == FRAME_CLOSE and frame is not None and len(frame.beats) == 1:
        return MENDED_ONE_BEAT_TIE
    return MENDED_TIES[rank]

REGISTER_INDEX = {
    "ID": 0x00, "CONTROL": 0x01, "TIMEOUT": 0x02, "SIZE_LIMIT": 0x03, "STATUS": 0x04,
    "SESSIONS": 0x05, "CLEAR": 0x06,
    "RX_FRAMES": 0x10, "CANDIDATES": 0x11, "PLACED": 0x12, "DESCRIPTORS": 0x13,
    "OPENED": 0x14, "CRC_ERRORS": 0x15, "CONTRACT_ERRORS": 0x16, "DESC_LOST": 0x17,
    "INSTALLS": 0x18, "REMOVES": 0x19, "INSTALL_DROPS": 0x1A, "TIMEOUTS": 0x1B,
    "OVERRUNS": 0x1C,
}
REGISTER_NAME = {index: name for name, index in REGISTER_INDEX.items()}
COUNTERS = [name for name, index in REGISTER_INDEX.items() if index >= 0x10]
CONFIG_RESET = {"CONTROL": 0x00000001, "TIMEOUT": 0x00000400, "SIZE_LIMIT": 0x00010000}
CONFIG_MASK = {"CONTROL": 0x1, "TIMEOUT": 0xFFF, "SIZE_LIMIT": MASK22}


class ModelError(Exception):
    pass


class Header:
    __slots__ = ("candidate", "fc", "payload", "fill", "n", "key", "set", "seq_id", "seq_cnt",
                 "ro", "end_sequence", "crc_good", "s_id", "ox_id", "rx_id")

    def __init__(self):
        self.candidate = False
        self.n = 0
        self.crc_good = False
        self.end_sequence = False


def parse_header(data, complete=True, types=CANDIDATE_TYPES[DEFAULT_RELEASE]):
    header = Header()
    size = len(data)

    def field(position, width):
        if position + width > size:
            return None
        return int.from_bytes(data[position:position + width], "big")

    ethertype = field(12, 2)
    offset = 14
    if ethertype == 0x8100:
        ethertype = field(16, 2)
        offset = 18
    header.fc = offset + 14
    header.payload = header.fc + 24
    if ethertype != 0x8906 or field(header.fc, 24) is None:
        return header

    fc = header.fc
    r_ctl = data[fc]
    fc_type = data[fc + 8]
    f_ctl = field(fc + 9, 3)
    df_ctl = data[fc + 13]
    header.fill = f_ctl & 3
    if complete:
        header.n = size - header.payload - 8 - header.fill
    else:
        # A frame cut by a reset has no known end, so every byte seen is payload.
        header.n = 1 << 30
    if not (r_ctl == 0x01 and fc_type in types and df_ctl == 0x00 and f_ctl & 0x8 and header.n >= 1):
        return header

    header.candidate = True
    header.s_id = field(fc + 5, 3)
    header.seq_id = data[fc + 12]
    header.seq_cnt = field(fc + 14, 2)
    header.ox_id = field(fc + 16, 2)
    header.rx_id = field(fc + 18, 2)
    header.ro = field(fc + 20, 4)
    header.end_sequence = bool(f_ctl & (1 << 19))
    header.key = (header.s_id, header.ox_id, header.rx_id)
    header.set = set_hash(header.s_id, header.ox_id, header.rx_id)
    if complete:
        crc = zlib.crc32(bytes(data[fc:size - 8])) & MASK32
        header.crc_good = crc == int.from_bytes(data[size - 8:size - 4], "little")
    return header


class Frame:
    def __init__(self, start, tag, contract, epoch):
        self.start = start
        self.tag = tag
        self.contract = contract
        self.epoch = epoch
        self.beats = []
        self.last = None
        self.header = None
        self.length = 0
        self.hit = None
        self.placed = False
        self.overrun = False
        self.window = (0, 0)
        self.base = 0
        self.mode = None
        self.session = None
        self.install_close = False
        self.install_write = None
        self.bypass_close = False
        self.companion = None

    @property
    def end_event(self):
        if self.last is None:
            return None
        return max(self.start + 7, self.last + 5)

    def finish(self, complete, types):
        data = b"".join(beat[1][:bin(beat[2]).count("1")] for beat in self.beats)
        self.length = len(data)
        self.header = parse_header(data, complete, types)


class Session:
    def __init__(self, entry, frame):
        self.entry = entry
        self.key = frame.header.key
        self.set = frame.header.set
        self.way = frame.hit["way"]
        self.generation = frame.hit["generation"]
        self.seq_id = frame.header.seq_id
        self.next_seq_cnt = None
        self.next_ro = None
        self.byte_count = 0
        self.frames = []
        self.address = frame.base
        self.tag = frame.tag
        self.crc_error = False
        self.overrun = False
        self.last_end = None
        self.holder = frame
        self.install_due = None
        self.registered = None
        self.closed = None
        self.held = None          # reason of a held close
        self.held_due = None
        self.reserved = None      # frame that closes it as its companion


class Descriptor:
    def __init__(self, order_time, rank, entry, close_cycle, made, epoch, tie=None):
        self.order_time = order_time
        self.rank = rank
        self.tie = rank if tie is None else tie
        self.entry = entry
        self.close_cycle = close_cycle
        self.made = made
        self.epoch = epoch
        self.address = 0
        self.byte_count = 0
        self.frame_count = 1
        self.set = 0
        self.way = 0
        self.reason = SINGLE
        self.placed = 0
        self.crc_error = 0
        self.overrun = 0
        self.lost = 0
        self.contract = 0
        self.tag = 0
        self.frame_ids = ()
        self.status = None
        self.present = None
        self.take = None

    def sort_key(self):
        return (self.order_time, self.tie, self.entry, self.frame_ids)

    def fields(self):
        return {
            "address": self.address, "bytes": self.byte_count, "frames": self.frame_count,
            "set": self.set, "way": self.way, "reason": REASONS[self.reason],
            "placed": self.placed, "crc_error": self.crc_error, "overrun": self.overrun,
            "lost": self.lost, "contract": self.contract, "tag": self.tag,
        }

    def pack(self):
        value = self.address & MASK64
        value |= (self.byte_count & MASK22) << 64
        value |= (self.frame_count & 0xFF) << 86
        value |= (self.set & 0xFF) << 94
        value |= (self.way & 3) << 102
        value |= (self.reason & 7) << 104
        value |= (self.placed & 1) << 107
        value |= (self.crc_error & 1) << 108
        value |= (self.overrun & 1) << 109
        value |= (self.lost & 1) << 110
        value |= (self.contract & 1) << 111
        value |= (self.tag & MASK16) << 112
        return value


def unpack_descriptor(value):
    return {
        "address": value & MASK64,
        "bytes": (value >> 64) & MASK22,
        "frames": (value >> 86) & 0xFF,
        "set": (value >> 94) & 0xFF,
        "way": (value >> 102) & 3,
        "reason": REASONS[(value >> 104) & 7],
        "placed": (value >> 107) & 1,
        "crc_error": (value >> 108) & 1,
        "overrun": (value >> 109) & 1,
        "lost": (value >> 110) & 1,
        "contract": (value >> 111) & 1,
        "tag": (value >> 112) & MASK16,
    }


class MessageDriver:
    """Offers install messages in order and holds each beat until it is taken."""

    def __init__(self, messages):
        self.beats = []
        for cycle, beats in sorted(messages, key=lambda item: item[0]):
            for position, (first, data) in enumerate(beats):
                self.beats.append((cycle if position == 0 else 0, first, data))
        self.position = 0

    def offer(self, cycle):
        if self.position >= len(self.beats):
            return None
        earliest, first, data = self.beats[self.position]
        if cycle < earliest:
            return None
        return first, data

    def take(self, cycle):
        self.position += 1


class WireDriver:
    """Replays xi_valid, xi_first and xi_data as given per cycle."""

    def __init__(self, beats):
        self.beats = dict(beats)

    def offer(self, cycle):
        return self.beats.get(cycle)

    def take(self, cycle):
        pass


class Engine:
    def __init__(self, cycles, rx, xi, writes=(), resets=(), sessions=NUM_SESSIONS, release=DEFAULT_RELEASE):
        if release not in CANDIDATE_TYPES:
            raise ModelError("unknown release %r" % release)
        self.cycles = cycles
        self.rx = rx
        self.xi = xi
        self.writes = sorted(writes, key=lambda item: item[0])
        self.resets = sorted(resets)
        self.session_count = sessions
        self.candidate_types = CANDIDATE_TYPES[release]
        self.mended = release in MENDED_RELEASES
        self.companions = release in COMPANION_RELEASES

    # RECEIVE FRAMING

    def segment(self):
        frames = []
        current = None
        dropping = False
        previous_start = None
        reset_index = 0
        for cycle in range(self.cycles):
            while reset_index < len(self.resets) and cycle >= self.resets[reset_index][1]:
                reset_index += 1
            epoch = sum(1 for act, release in self.resets if act <= cycle)
            in_reset = reset_index < len(self.resets) and cycle >= self.resets[reset_index][0]
            if in_reset:
                if current is not None:
                    current.finish(False, self.candidate_types)
                    frames.append(current)
                    current = None
                dropping = True
                previous_start = None
                continue
            beat = self.rx.get(cycle)
            if beat is None:
                dropping = False
                continue
            data, keep, last, user = beat
            if dropping:
                if last:
                    dropping = False
                continue
            if current is None:
                contract = previous_start is not None and cycle == previous_start + 1
                current = Frame(cycle, user, contract, epoch)
                previous_start = cycle
            current.beats.append((cycle, data, keep, last))
            if last:
                current.last = cycle
                current.finish(True, self.candidate_types)
                frames.append(current)
                current = None
        if current is not None:
            current.finish(False, self.candidate_types)
            frames.append(current)
        return frames

    # PLACEMENT

    def place(self, frame):
        header = frame.header
        hit = frame.hit
        frame.placed = True
        frame.base = (hit["buffer"] + header.ro - hit["resume"]) & MASK64
        low = max(0, hit["resume"] - header.ro)
        high = min(header.n, DATA_FIELD_MAX, hit["resume"] + hit["remaining"] - header.ro)
        if low >= high:
            low = high = 0
        frame.window = (low, high)
        frame.overrun = not (low == 0 and high == header.n)

    def payload_beats(self, frame):
        header = frame.header
        for number, (cycle, data, keep, last) in enumerate(frame.beats):
            if not frame.placed:
                yield cycle, data, keep, last, 0, 0
                continue
            low, high = frame.window
            first = header.payload + low
            end = header.payload + high
            lane_low = max(first, 64 * number) - 64 * number
            lane_high = min(end, 64 * number + 64) - 64 * number
            mask = 0
            if lane_high > lane_low:
                mask = ((1 << lane_high) - 1) ^ ((1 << lane_low) - 1)
            user = (frame.base + 64 * number - header.payload) & MASK64
            yield cycle, data, mask, last, user, 1

    # MAIN LOOP

    def run(self):
        frames = self.segment()
        self.frames = frames
        lookup_at = {}
        first_at = {}
        second_at = {}
        end_at = {}
        for frame in frames:
            lookup_at[frame.start + 4] = frame
            if frame.end_event is not None:
                end_at.setdefault(frame.end_event, []).append(frame)
            first_at[frame.start + 6] = frame
            second_at[frame.start + 7] = frame

        self.entries = [None] * self.session_count
        self.table = {}
        self.descriptors = []
        self.events = []
        self.zeroed = [-1]
        self.xi_ready = []
        self.xi_taken = []
        self.config = dict(CONFIG_RESET)
        self.status_seen = 1
        self.clear_end = 0
        self.epoch = 0
        self.link_header = None
        self.link_block = -1
        self.writes_pending = {}
        self.arrivals = {}
        self.chosen = None
        self.handovers = []
        self.short_decisions = set()
        self.holds = []
        self.table_writes = []
        self.registrations = []
        self.held_closes = []
        self.deferred_installs = []
        self.companion_due = {}

        write_index = 0
        deferred_writes = []
        reset_index = 0
        for cycle in range(self.cycles):
            # CORE RESET
            while reset_index < len(self.resets) and cycle >= self.resets[reset_index][1]:
                reset_index += 1
            in_reset = False
            if reset_index < len(self.resets):
                act, release = self.resets[reset_index]
                if cycle == act:
                    self.core_reset(cycle, release)
                in_reset = cycle >= act

            # REGISTER WRITES
            while write_index < len(self.writes) and self.writes[write_index][0] <= cycle:
                deferred_writes.append(self.writes[write_index])
                write_index += 1
            if not in_reset:
                for write in deferred_writes:
                    self.register_write(cycle, write[1], write[2])
                deferred_writes = []

            # INSTALL LINK
            ready = not in_reset and cycle >= self.clear_end and cycle > self.link_block
            self.xi_ready.append(1 if ready else 0)
            offered = self.xi.offer(cycle)
            if offered is not None and ready:
                self.xi.take(cycle)
                self.xi_taken.append((cycle, offered[0], offered[1]))
                self.link_beat(cycle, offered[0], offered[1], lookup_at)
            if in_reset:
                continue

            # TABLE LOOKUP AND WRITE
            frame = lookup_at.get(cycle)
            if frame is not None and frame.epoch == self.epoch:
                self.lookup(cycle, frame)
            write = self.writes_pending.pop(cycle, None)
            if write is not None:
                self.table_write(cycle, *write)

            # SESSION DECISION AND FRAME END
            frame = second_at.get(cycle)
            if frame is not None and frame.epoch == self.epoch:
                if len(frame.beats) == 1 and (frame.mode in ("match", "open") or frame.contract):
                    self.short_decisions.add(cycle)
                if frame.mode is not None:
                    self.decide(cycle, frame)
            for frame in end_at.get(cycle, ()):
                if frame.epoch == self.epoch:
                    self.frame_end(cycle, frame)

            # TIMEOUT OR INSTALL CLOSE, THEN S1
            # A close acts before the compare, so its entry is free for a frame whose S1 is this cycle.
            self.act(cycle)
            taken = None
            frame = first_at.get(cycle)
            if frame is not None and frame.epoch == self.epoch and frame.placed and not frame.contract:
                taken = self.compare(cycle, frame)

            # COMPANION CLOSE
            # The session is still reserved at S2 + 1, so a frame whose S1 is this cycle neither
            # matches it nor finds its entry free.
            frame = self.companion_due.pop(cycle, None)
            if frame is not None:
                self.companion_close(cycle, frame)
            self.choose(cycle, taken)

        self.open_sessions = sum(1 for entry in self.entries if entry is not None)
        return self

    # RESET AND REGISTERS

    def core_reset(self, cycle, release):
        self.epoch += 1
        self.entries = [None] * self.session_count
        self.table = {}
        self.config = dict(CONFIG_RESET)
        self.status_seen = 1
        self.clear_end = release + CLEAR_CYCLES
        self.link_header = None
        self.link_block = -1
        self.writes_pending = {}
        self.arrivals = {}
        self.chosen = None
        self.handovers = []
        self.short_decisions = set()
        self.companion_due = {}
        self.zeroed.append(cycle)

        # sessions lost by the reset end their wait here
        for write, session in self.registrations:
            if session.closed is None:
                session.closed = cycle
        for due, session in self.held_closes + self.deferred_installs:
            if session.closed is None:
                session.closed = cycle

    def register_write(self, cycle, index, value):
        name = REGISTER_NAME.get(index)
        if name in CONFIG_MASK:
            self.config[name] = value & CONFIG_MASK[name]
        elif name == "STATUS" and value & 1:
            self.status_seen = 0
        elif name == "CLEAR":
            self.zeroed.append(cycle)

    def count(self, name, cycle):
        self.events.append((name, cycle))

    # INSTALL LINK

    def link_beat(self, cycle, first, data, lookup_at):
        if first:
            if self.link_header is not None:
                self.count("INSTALL_DROPS", cycle)
                self.link_header = None
            header = decode_header(data)
            valid_set = header["set"] == set_hash(header["s_id"], header["ox_id"], header["rx_id"])
            if header["opcode"] == OP_INSTALL:
                self.link_header = (header, valid_set)
            elif header["opcode"] == OP_REMOVE and valid_set:
                self.count("REMOVES", cycle)
                self.schedule_write(cycle, header, None, lookup_at)
            else:
                self.count("INSTALL_DROPS", cycle)
            return
        if self.link_header is None:
            self.count("INSTALL_DROPS", cycle)
            return
        header, valid_set = self.link_header
        self.link_header = None
        if not valid_set:
            self.count("INSTALL_DROPS", cycle)
            return
        self.count("INSTALLS", cycle)
        self.schedule_write(cycle, header, decode_state(data), lookup_at)

    def schedule_write(self, last_beat, header, state, lookup_at):
        write_cycle = last_beat + 2
        if write_cycle in lookup_at:
            write_cycle += 1
        self.writes_pending[write_cycle] = (header, state)
        self.link_block = write_cycle

    def table_write(self, cycle, header, state):
        way_set = (header["way"], header["set"])
        if state is None:
            self.table.pop(way_set, None)
        else:
            self.table[way_set] = {
                "key": (header["s_id"], header["ox_id"], header["rx_id"]),
                "generation": header["generation"], "way": header["way"], **state,
            }
        self.table_writes.append((cycle, way_set))
        self.arrivals.setdefault(cycle + INSTALL_CLOSE_DELAY, set()).add(way_set)

    def lookup(self, cycle, frame):
        header = frame.header
        if frame.contract or not header.candidate or cycle < self.clear_end:
            return
        for way in range(TABLE_WAYS):
            entry = self.table.get((way, header.set))
            if entry is not None and entry["key"] == header.key:
                frame.hit = entry
                self.place(frame)
                return

    # SESSION TABLE

    def due_reason(self, session, cycle, arriving=()):
        if session.held_due is not None and session.held_due <= cycle:
            return session.held
        if session.install_due is not None and session.install_due <= cycle:
            return INSTALL
        if (session.way, session.set) in arriving:
            return INSTALL
        timeout = self.config["TIMEOUT"]
        if timeout and session.last_end is not None and session.last_end + timeout <= cycle:
            return TIMEOUT
        return None

    def choose(self, cycle, taken):
        arriving = self.arrivals.pop(cycle + 1, set())

        # choice for the next cycle
        # The choice ignores this cycle's S1, so an entry that the S1 takes can still be the lowest
        # due entry, and then no close acts in the next cycle at all.
        if self.chosen is not None:
            if self.chosen.entry == taken:
                self.chosen = None
        else:
            for session in self.entries:
                if session is None or (session.holder is not None and session.entry != taken):
                    continue
                if session.reserved is not None:
                    continue
                if self.due_reason(session, cycle + 1, arriving) is not None:
                    if session.entry != taken:
                        self.chosen = session
                    break

        # install closes that reach their cycle
        # A held session follows the way its frame looked up, which the frame may break into at S2.
        for session in self.entries:
            if session is None:
                continue
            holder = session.holder
            if holder is not None:
                if (holder.hit["way"], holder.header.set) in arriving:
                    holder.install_close = True
                    holder.install_write = cycle + 1 - INSTALL_CLOSE_DELAY
            elif (session.way, session.set) in arriving and session.install_due is None:
                session.install_due = cycle + 1
                session.registered = cycle + 1 - INSTALL_CLOSE_DELAY
                self.registrations.append((session.registered, session))

    def act(self, cycle):
        session = self.chosen
        self.chosen = None
        if session is None or self.entries[session.entry] is not session or session.holder is not None:
            return
        if session.reserved is not None:
            return
        reason = self.due_reason(session, cycle)
        if reason is None:
            return
        if self.held_back(cycle):
            self.holds.append(cycle)
            return
        # A timeout or install close of a session with a held close acts as the held close, so
        # it carries the held reason and TIMEOUTS does not count it.
        if session.held is not None:
            self.close(session, session.held, cycle, HELD_CLOSE, cycle, cycle, session.entry)
            return
        self.close(session, reason, cycle, TABLE_CLOSE, cycle, cycle, session.entry)
        if reason == TIMEOUT:
            self.count("TIMEOUTS", cycle)

    def hand_over(self, cycle, order_time):
        self.handovers.append((cycle, order_time))

    def held_back(self, cycle):
        # A one-beat frame's session close is handed over at E + 1 with an ordering time of E,
        # which is why a pending handover blocks as well as one in this very cycle.
        self.handovers = [item for item in self.handovers if item[0] >= cycle]
        if self.mended:
            return any(handover == cycle for handover, order_time in self.handovers)
        if cycle in self.short_decisions:
            return True
        return any(handover == cycle or order_time <= cycle for handover, order_time in self.handovers)

    def compare(self, cycle, frame):
        if not self.config["CONTROL"] & 1:
            frame.mode = "bypass"
            if self.mended:
                session = self.own_session(frame)
                if session is not None and session.install_due is not None:
                    session.holder = frame
                    frame.session = session
                    frame.bypass_close = True
                    return session.entry
            return None
        if self.mended:
            return self.mended_compare(frame)
        for session in self.entries:
            if session is not None and session.key == frame.header.key:
                session.holder = frame
                frame.session = session
                frame.mode = "match"
                return session.entry
        for entry, session in enumerate(self.entries):
            if session is None:
                frame.session = Session(entry, frame)
                self.entries[entry] = frame.session
                frame.mode = "open"
                return None
        frame.mode = "single"
        return None

    def own_session(self, frame):
        way_set = (frame.hit["way"], frame.header.set)
        for session in self.entries:
            if session is not None and session.reserved is None and (session.way, session.set) == way_set:
                return session
        return None

    def other_session(self, frame):
        for session in self.entries:
            if (session is not None and session.reserved is None and session.key == frame.header.key
                    and session.way != frame.hit["way"]):
                return session
        return None

    def mended_compare(self, frame):
        session = self.own_session(frame)
        if session is None or (session.key != frame.header.key and session.install_due is None):
            session = None
            for other in self.entries:
                if other is not None and other.reserved is None and other.key == frame.header.key:
                    session = other
                    break
        elif self.companions:
            companion = self.other_session(frame)
            if companion is not None:
                companion.reserved = frame
                frame.companion = companion
                self.companion_due[frame.start + 8] = frame
                self.hand_over(frame.start + 8, frame.start + 8)
        if session is not None:
            session.holder = frame
            frame.session = session
            frame.mode = "match"
            return session.entry
        for entry, other in enumerate(self.entries):
            if other is None:
                frame.session = Session(entry, frame)
                self.entries[entry] = frame.session
                frame.mode = "open"
                return None
        frame.mode = "single"
        return None

    def decide(self, cycle, frame):
        if frame.mode == "open":
            self.count("OPENED", cycle)
            return
        if frame.bypass_close:
            reason = INSTALL if frame.session.held is None else frame.session.held
            self.close(frame.session, reason, frame.start + 7, BREAK_CLOSE, frame.start, cycle, frame.session.entry)
            frame.session = None
            return
        if frame.mode != "match":
            return
        session = frame.session
        header = frame.header
        # The held close is set at its frame's E, which comes before the S2 of any later frame, so a
        # frame whose S1 is S2 + 1 of the companion frame breaks the session as well.
        registered = self.mended and (session.install_due is not None or session.held is not None)
        same_install = session.way == frame.hit["way"] and session.generation == frame.hit["generation"]
        same_sequence = session.seq_id == header.seq_id and session.next_seq_cnt == header.seq_cnt
        same_offset = session.next_ro == header.ro
        if same_install and same_sequence and same_offset and not registered:
            return
        if session.held is not None:
            reason = session.held
        elif registered or not same_install:
            reason = INSTALL
        elif not same_sequence:
            reason = SEQUENCE
        else:
            reason = OFFSET
        self.close(session, reason, frame.start + 7, BREAK_CLOSE, frame.start, cycle, session.entry)
        frame.session = Session(session.entry, frame)
        self.entries[session.entry] = frame.session
        self.count("OPENED", cycle)

    def frame_end(self, cycle, frame):
        header = frame.header
        self.count("RX_FRAMES", frame.last)
        if frame.contract:
            self.count("CONTRACT_ERRORS", frame.start)
        if header.candidate:
            self.count("CANDIDATES", cycle)
        if frame.placed and not frame.contract:
            self.count("PLACED", cycle)
            if not header.crc_good:
                self.count("CRC_ERRORS", cycle)
            if frame.overrun:
                self.count("OVERRUNS", cycle)

        if frame.mode not in ("match", "open"):
            self.own_descriptor(cycle, frame)
            return

        session = frame.session
        session.frames.append(frame.start)
        session.byte_count += header.n
        session.crc_error = not header.crc_good
        session.overrun = frame.overrun
        session.next_seq_cnt = (header.seq_cnt + 1) & MASK16
        session.next_ro = (header.ro + header.n) & MASK32
        session.last_end = cycle
        session.holder = None

        reason = None
        if session.crc_error or session.overrun:
            reason = ERROR
        elif header.end_sequence:
            reason = END
        elif session.byte_count + DATA_FIELD_MAX > self.config["SIZE_LIMIT"] or len(session.frames) >= FRAME_LIMIT:
            reason = SIZE
        elif session.install_due is not None or frame.install_close or self.install_reaches(cycle, frame):
            reason = INSTALL

        if frame.companion is not None and frame.end_event == frame.start + 7:
            self.hold_for_companion(cycle, frame, session, reason)
        elif reason is not None:
            self.close(session, reason, frame.last + 7, FRAME_CLOSE, frame.last, cycle, 0, frame)

    def hold_for_companion(self, cycle, frame, session, reason):
        # E is S2 here, so the companion close takes the hand-over at E + 1 and the session stays
        # open. An install close of a write during the frame, or of one that reaches E + 1, is
        # registered here and bounded from E + 2 like the held close.
        write = None
        if frame.install_close:
            write = frame.install_write
        elif self.install_reaches(cycle, frame):
            write = cycle + 1 - INSTALL_CLOSE_DELAY
        if write is not None and session.install_due is None:
            session.install_due = write + INSTALL_CLOSE_DELAY
            session.registered = write
        if reason in (ERROR, END, SIZE):
            session.held = reason
            session.held_due = cycle + HELD_CLOSE_DELAY
            self.held_closes.append((session.held_due, session))
        elif session.install_due is not None:
            self.deferred_installs.append((cycle + HELD_CLOSE_DELAY, session))

    def companion_close(self, cycle, frame):
        session = frame.companion
        if frame.epoch != self.epoch or self.entries[session.entry] is not session:
            return
        reason = INSTALL if session.held is None else session.held
        self.close(session, reason, frame.start + 8, COMPANION_CLOSE, frame.start, cycle, session.entry, frame)

    def install_reaches(self, cycle, frame):
        # A frame whose E is w + 2 still held the session in w + 2, so the install close is its own.
        return (frame.hit["way"], frame.header.set) in self.arrivals.get(cycle + 1, ())

    def close(self, session, reason, order_time, rank, close_cycle, made, entry, frame=None):
        descriptor = Descriptor(order_time, rank, entry, close_cycle, made, self.epoch,
                                mended_tie(rank, frame) if self.mended else rank)
        session.closed = made
        if rank == BREAK_CLOSE:
            self.hand_over(made, order_time)
        elif rank == FRAME_CLOSE:
            self.hand_over(made + 1, order_time)
        descriptor.address = session.address
        descriptor.byte_count = session.byte_count & MASK22
        descriptor.frame_count = len(session.frames)
        descriptor.set = session.set
        descriptor.way = session.way
        descriptor.reason = reason
        descriptor.placed = 1
        descriptor.crc_error = int(session.crc_error)
        descriptor.overrun = int(session.overrun)
        descriptor.tag = session.tag
        descriptor.frame_ids = tuple(session.frames)
        self.descriptors.append(descriptor)
        self.entries[session.entry] = None

    def own_descriptor(self, cycle, frame):
        descriptor = Descriptor(frame.last + 7, FRAME_CLOSE, 0, frame.last, cycle, self.epoch,
                                mended_tie(FRAME_CLOSE, frame) if self.mended else FRAME_CLOSE)
        late = frame.contract or len(frame.beats) > 2 or frame.bypass_close
        self.hand_over(cycle + 1 if late else cycle, frame.last + 7)
        descriptor.tag = frame.tag
        descriptor.frame_ids = (frame.start,)
        descriptor.contract = int(frame.contract)
        if frame.placed and not frame.contract:
            descriptor.address = frame.base
            descriptor.byte_count = frame.header.n & MASK22
            descriptor.set = frame.header.set
            descriptor.way = frame.hit["way"]
            descriptor.placed = 1
            descriptor.crc_error = int(not frame.header.crc_good)
            descriptor.overrun = int(frame.overrun)
        else:
            descriptor.byte_count = frame.length & MASK22
        self.descriptors.append(descriptor)

    # INSTALL CLOSE BOUND

    def install_close_problems(self):
        contract_starts = sorted(frame.start for frame in self.frames if frame.contract)
        waits = [("install close", "the write at %d" % write, write + INSTALL_CLOSE_DELAY, session)
                 for write, session in self.registrations]
        waits += [("held close", "the frame end at %d" % (due - HELD_CLOSE_DELAY), due, session)
                  for due, session in self.held_closes]
        waits += [("install close", "the frame end at %d" % (due - HELD_CLOSE_DELAY), due, session)
                  for due, session in self.deferred_installs]
        problems = []
        for kind, cause, first, session in waits:
            end = session.closed if session.closed is not None else self.cycles - 1
            violators = sum(1 for start in contract_starts if first <= start <= end)
            limit = first + 4 * self.session_count + 8 + violators
            if end > limit:
                state = "closes at %d" % end if session.closed is not None else "still open at %d" % end
                problems.append("%s of entry %d for %s %s, after %d" % (kind, session.entry, cause, state, limit))
        return problems
