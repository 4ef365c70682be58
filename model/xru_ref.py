"""Reference model of the XRU as seen at its ports: lane words in, records and responses out."""

import zlib
from dataclasses import dataclass, field

LANES = 4
PAGES = 512
CONTEXT_BANKS = 8
CONTEXT_ROWS = 256
TRACKER_ENTRIES = 8
MAX_FRAME_WORDS = 535
AGE_TICK = 1024
AGE_LIMIT = 15
IDENTITY = 0x58525531
CRC_RESIDUE = 0x2144DF1C

# Ordered sets
K28_5 = 0xBC

SOF_CODES = {
    "SOFf": 0x58,
    "SOFi2": 0x55,
    "SOFn2": 0x35,
    "SOFi3": 0x56,
    "SOFn3": 0x36,
    "SOFc1": 0x17,
    "SOFi1": 0x57,
    "SOFn1": 0x37,
}
SOF_ORDER = list(SOF_CODES)

# SOFi1, SOFi2, SOFi3 and SOFc1 open a sequence
FIRST_SOF_CODES = frozenset(SOF_ORDER.index(name) for name in ("SOFi1", "SOFi2", "SOFi3", "SOFc1"))

END_EOFN = 0
END_EOFT = 1
END_EOFNI = 2
END_EOFA = 3
END_TRUNCATED = 4

EOF_CODES = {
    "EOFn": (END_EOFN, (0x95, 0xB5), 0xD5),
    "EOFt": (END_EOFT, (0x95, 0xB5), 0x75),
    "EOFni": (END_EOFNI, (0x8A, 0xAA), 0xD5),
    "EOFa": (END_EOFA, (0x95, 0xB5), 0xF5),
}


def ordered_set(byte1, code, byte0=K28_5, byte3=None):
    if byte3 is None:
        byte3 = code
    return byte0 | (byte1 << 8) | (code << 16) | (byte3 << 24)


def sof_word(name):
    return ordered_set(0xB5, SOF_CODES[name])


def eof_word(name, disparity=0):
    _, byte1, code = EOF_CODES[name]
    return ordered_set(byte1[disparity], code)


IDLE = ordered_set(0x95, 0xB5)
R_RDY = ordered_set(0x95, 0x4A)
ARB_FF = ordered_set(0x94, 0xFF)
NOS = ordered_set(0x55, 0xBF)
FILL_WORDS = (IDLE, R_RDY, ARB_FF, NOS)


def classify_ordered_set(word):
    """Return ('sof', code), ('eof', end code) or ('fill', None) for a word flagged as control."""
    byte0 = word & 0xFF
    byte1 = (word >> 8) & 0xFF
    byte2 = (word >> 16) & 0xFF
    byte3 = (word >> 24) & 0xFF
    if byte0 != K28_5 or byte2 != byte3:
        return ("fill", None)
    if byte1 == 0xB5:
        for index, name in enumerate(SOF_ORDER):
            if SOF_CODES[name] == byte2:
                return ("sof", index)
    for end, byte1_values, code in EOF_CODES.values():
        if byte1 in byte1_values and byte2 == code:
            return ("eof", end)
    return ("fill", None)


# CRC and words
def fc_crc(data):
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def crc_residue_ok(data_with_crc):
    return fc_crc(data_with_crc) == CRC_RESIDUE


def bytes_to_words(data):
    assert len(data) % 4 == 0
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def words_to_bytes(words):
    return b"".join(w.to_bytes(4, "little") for w in words)


def frame_data_words(header, payload, corrupt_crc=False):
    """Header and payload (a multiple of 4 bytes together) followed by the CRC word."""
    body = bytes(header) + bytes(payload)
    crc = fc_crc(body)
    if corrupt_crc:
        crc ^= 0x00010000
    return bytes_to_words(body + crc.to_bytes(4, "little"))


# Header fields
F_CTL_EXCHANGE_CONTEXT = 1 << 23
F_CTL_SEQUENCE_CONTEXT = 1 << 22
F_CTL_FIRST_SEQUENCE = 1 << 21
F_CTL_LAST_SEQUENCE = 1 << 20
F_CTL_END_SEQUENCE = 1 << 19
F_CTL_SEQUENCE_INITIATIVE = 1 << 16
F_CTL_RELATIVE_OFFSET = 1 << 3

TYPE_FCP = 0x08
TYPE_NVME = 0x28

R_CTL_DATA = 0x01
R_CTL_XFER_RDY = 0x05
R_CTL_COMMAND = 0x06
R_CTL_RESPONSE = 0x07

PROTO_FCP = 0
PROTO_NVME = 1
PROTO_OTHER = 2

IU_OTHER = 0
IU_COMMAND = 1
IU_XFER_RDY = 2
IU_DATA = 3
IU_RESPONSE = 4

STATE_EMPTY = 0
STATE_OPEN = 1
STATE_CLOSED = 2


@dataclass
class Header:
    r_ctl: int = R_CTL_DATA
    d_id: int = 0
    cs_ctl: int = 0
    s_id: int = 0
    type: int = TYPE_FCP
    f_ctl: int = 0
    seq_id: int = 0
    df_ctl: int = 0
    seq_cnt: int = 0
    ox_id: int = 0
    rx_id: int = 0xFFFF
    parameter: int = 0

    def to_bytes(self):
        return (bytes([self.r_ctl]) + self.d_id.to_bytes(3, "big") + bytes([self.cs_ctl])
                + self.s_id.to_bytes(3, "big") + bytes([self.type]) + self.f_ctl.to_bytes(3, "big")
                + bytes([self.seq_id, self.df_ctl]) + self.seq_cnt.to_bytes(2, "big")
                + self.ox_id.to_bytes(2, "big") + self.rx_id.to_bytes(2, "big")
                + self.parameter.to_bytes(4, "big"))

    @classmethod
    def from_bytes(cls, data):
        data = bytes(data)
        return cls(r_ctl=data[0], d_id=int.from_bytes(data[1:4], "big"), cs_ctl=data[4],
                   s_id=int.from_bytes(data[5:8], "big"), type=data[8],
                   f_ctl=int.from_bytes(data[9:12], "big"), seq_id=data[12], df_ctl=data[13],
                   seq_cnt=int.from_bytes(data[14:16], "big"), ox_id=int.from_bytes(data[16:18], "big"),
                   rx_id=int.from_bytes(data[18:20], "big"), parameter=int.from_bytes(data[20:24], "big"))


def protocol_of(type_byte):
    if type_byte == TYPE_FCP:
        return PROTO_FCP
    if type_byte == TYPE_NVME:
        return PROTO_NVME
    return PROTO_OTHER


def iu_kind_of(r_ctl, protocol):
    # R_CTL is compared whole, so routing bits other than device data give kind other
    if protocol == PROTO_OTHER:
        return IU_OTHER
    return {R_CTL_COMMAND: IU_COMMAND, R_CTL_XFER_RDY: IU_XFER_RDY,
            R_CTL_DATA: IU_DATA, R_CTL_RESPONSE: IU_RESPONSE}.get(r_ctl, IU_OTHER)


# Exchange key and hash
HASH_POLY = 0x04C11DB7


def exchange_key(header):
    if header.f_ctl & F_CTL_EXCHANGE_CONTEXT:
        originator, responder = header.d_id, header.s_id
    else:
        originator, responder = header.s_id, header.d_id
    return (originator << 40) | (responder << 16) | header.ox_id


def key_hash(key, seed):
    crc = seed & 0xFFFFFFFF
    for bit in range(63, -1, -1):
        feedback = ((crc >> 31) ^ (key >> bit)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= HASH_POLY
    return crc


def hash_index(h):
    return h & 0x7, (h >> 3) & 0xFF, h >> 11


def command_fields(protocol, payload):
    """Command tag and direction, which the context keeps but no port shows."""
    payload = bytes(payload) + bytes(64)
    if protocol == PROTO_FCP:
        return (payload[12] << 8) | payload[8], payload[11] & 3
    return (payload[27] << 8) | payload[26], payload[7] & 3


# Lane frames
@dataclass
class Frame:
    lane: int
    sof_code: int
    words: list = field(default_factory=list)
    end_code: int = END_TRUNCATED
    crc_error: bool = False
    sof_beat: int = 0
    end_beat: int = 0
    first_word: int = 0
    # Set when the words kept by a truncation are only known within a range
    length_min: int = None
    length_max: int = None
    tag: dict = field(default_factory=dict)

    @property
    def length(self):
        if self.end_code == END_TRUNCATED:
            return 4 * len(self.words)
        return 4 * max(len(self.words) - 1, 0)

    @property
    def data(self):
        return words_to_bytes(self.words)[:self.length]


class LaneReceiver:
    """Delimits frames from one lane's words as the lane receiver and reader do."""

    def __init__(self, lane):
        self.lane = lane
        self.open = None
        self.data_words = 0
        self.frames = []

    def close(self, end_code, beat):
        frame = self.open
        frame.end_code = end_code
        frame.end_beat = beat
        if end_code != END_TRUNCATED:
            frame.crc_error = len(frame.words) == 0 or not crc_residue_ok(words_to_bytes(frame.words))
        self.frames.append(frame)
        self.open = None
        return frame

    def word(self, beat, ctrl, value):
        if not ctrl:
            self.data_words += 1
            if self.open is not None:
                # The word after the 535th closes the frame, and the rest up to its EOF falls
                # outside any frame.
                if len(self.open.words) == MAX_FRAME_WORDS:
                    self.close(END_TRUNCATED, beat)
                else:
                    self.open.words.append(value)
            return
        kind, code = classify_ordered_set(value)
        if kind == "sof":
            if self.open is not None:
                self.close(END_TRUNCATED, beat)
            self.open = Frame(lane=self.lane, sof_code=code, sof_beat=beat, first_word=self.data_words)
        elif kind == "eof":
            if self.open is not None:
                self.close(code, beat)

    def truncate(self, beat, length_min=None, length_max=None):
        """Close the open frame from outside (lane reset, stopped clock, idle lane)."""
        if self.open is None:
            return None
        frame = self.close(END_TRUNCATED, beat)
        if length_min is not None:
            frame.length_min = min(length_min, frame.length)
            frame.length_max = max(length_max, frame.length)
        return frame

    def abandon(self):
        """Forget the open frame without a record (core reset, lane out of service)."""
        self.open = None


# Metadata
META_FIELDS = [
    ("stamp", 0, 32), ("length", 32, 12), ("lane", 44, 2), ("end_code", 46, 3), ("sof_code", 49, 3),
    ("iu", 52, 3), ("protocol", 55, 2), ("crc_error", 57, 1), ("no_update", 58, 1), ("hit", 59, 1),
    ("new", 60, 1), ("collision", 61, 1), ("no_context", 62, 1), ("offset_error", 63, 1),
    ("out_of_order", 64, 1), ("retransmitted", 65, 1), ("untracked", 66, 1), ("bank", 67, 3),
    ("row", 70, 8), ("state", 78, 2), ("expected_seq_cnt", 80, 16), ("relative_offset", 96, 32),
]
META_FIELD_MAP = {name: (low, width) for name, low, width in META_FIELDS}


def pack_meta(values):
    meta = 0
    for name, value in values.items():
        low, width = META_FIELD_MAP[name]
        assert 0 <= int(value) < (1 << width), (name, value)
        meta |= int(value) << low
    return meta


def unpack_meta(meta):
    return {name: (meta >> low) & ((1 << width) - 1) for name, low, width in META_FIELDS}


def field_mask(*names):
    mask = 0
    for name in names:
        low, width = META_FIELD_MAP[name]
        mask |= ((1 << width) - 1) << low
    return mask


def error_flag(meta):
    fields = unpack_meta(meta)
    return int(fields["end_code"] in (END_EOFNI, END_EOFA, END_TRUNCATED) or fields["crc_error"] == 1)


def record_beats(meta, frame_bytes):
    """Output beats of one record: (tdata, tkeep, tuser, tlast); bytes past tkeep are zero here."""
    fields = unpack_meta(meta)
    tuser = (error_flag(meta) << 1) | (fields["lane"] << 2)
    record = meta.to_bytes(16, "little") + bytes(frame_bytes)
    count = (len(record) + 31) // 32
    beats = []
    for index in range(count):
        chunk = record[32 * index:32 * index + 32]
        tkeep = (1 << len(chunk)) - 1
        beats.append((int.from_bytes(chunk, "little"), tkeep, tuser, int(index == count - 1)))
    return beats


# Payload pages
FRAME_PAGES = 17
FIRST_PAGE_ENTRIES = 7
PAGE_ENTRIES = 8


def frame_pages(words):
    """Pages that a frame of this many data words, CRC included, holds until its record has
    left. Word 0 of the first page is the metadata, and an entry is four data words."""
    entries = max((words + 3) // 4, 1)
    return 1 + (max(entries - FIRST_PAGE_ENTRIES, 0) + PAGE_ENTRIES - 1) // PAGE_ENTRIES


class PageBuffer:
    """Page reservation while the output stream is stalled, so that no record returns its
    pages. available counts the pages neither in use nor reserved by an open frame."""

    def __init__(self, pages=PAGES):
        self.available = pages

    def first_entry(self):
        """Reserves a frame's pages, or returns False when the frame is dropped."""
        if self.available < FRAME_PAGES:
            return False
        self.available -= FRAME_PAGES
        return True

    def frame_end(self, words):
        self.available += FRAME_PAGES - frame_pages(words)


def response_beat(address, data):
    return ((0x82 << 56) | (address << 32) | (data & 0xFFFFFFFF), 0xFF, 1, 1)


# Configuration
OP_WRITE = 0x01
OP_READ = 0x02

REG_IDENTITY = 0x0000
REG_SEED = 0x0001
REG_FILTER = 0x0002
REG_STATUS = 0x0003
REG_FREE_PAGES = 0x0004
REG_EPOCH = 0x0005
REG_IDLE_LIMIT = 0x0006
REG_REVISION = 0x0007
REG_OFFSET = 0x0010
REG_RECEIVED = 0x0020
REG_DROPPED = 0x0024
REG_CRC_ERRORS = 0x0028
REG_TRUNCATED = 0x002C
REG_COLLISIONS = 0x0030
REG_UNTRACKED = 0x0031
REG_FILTERED = 0x0032
REG_BAD_COMMANDS = 0x0033
REG_IDLE_TAKEOVERS = 0x0034

IDLE_LIMIT_RESET = 0x4000
IDLE_UNIT_SHIFT = 16
REVISION = 1

STATUS_CONTEXTS_READY = 0x1
STATUS_SCRUB_RUNNING = 0x2

# Scrub pass
# A pass starts at its seed write, or once the context initialisation after a core reset has
# finished. It takes one row every second cycle, so it runs for at least SCRUB_LEAST cycles, and
# with no frames arriving it ends within SCRUB_MOST cycles. We allow each frame released during
# the pass to delay it by SCRUB_FRAME_COST cycles, about twice what a burst costs. A seed write
# within SCRUB_SLACK cycles of either bound has no predictable outcome.
CONTEXT_INIT = 256
SCRUB_LEAST = 2 * CONTEXT_BANKS * CONTEXT_ROWS
SCRUB_MOST = 4200
SCRUB_FRAME_COST = 2
SCRUB_SLACK = 16


def config_command(opcode, address, data=0):
    return (opcode << 56) | (address << 32) | (data & 0xFFFFFFFF)


# Contexts and tracker
@dataclass
class Context:
    state: int = STATE_EMPTY
    epoch: int = 0
    tag: int = 0
    expected_seq_cnt: int = 0
    seq_id: int = 0
    relative_offset: int = 0
    command_tag: int = 0
    frame_count: int = 0
    direction: int = 0
    # Stamp bits 31:16 of the last frame that took or updated the context
    last_frame: int = 0
    # The whole stamp behind last_frame, kept only to judge how well it is known
    last_stamp: int = 0


@dataclass
class TrackerEntry:
    key: tuple
    expected: int
    bitmap: int
    ended: bool
    touched: float
    first_seen: bool = False


class AmbiguousAge(Exception):
    pass


class AmbiguousIdle(Exception):
    pass


class AmbiguousScrub(Exception):
    pass


class Tracker:
    """Open-sequence tracker. Times are core cycles; ageing is judged only with a margin, because
    the phase of the age tick is not visible at the ports."""

    def __init__(self, entries=TRACKER_ENTRIES, age_margin=512):
        self.size = entries
        self.entries = [None] * entries
        self.age_margin = age_margin
        self.ghosts = set()

    def _age_state(self, entry, now):
        if now is None:
            return "live"
        idle = now - entry.touched
        # An entry reaches age 15 between 14 and 15 ticks after its last match, and we also allow
        # the free to follow one tick later.
        if idle < (AGE_LIMIT - 1) * AGE_TICK - self.age_margin:
            return "live"
        if idle > (AGE_LIMIT + 1) * AGE_TICK + self.age_margin:
            return "freed"
        return "unsure"

    def _expire(self, now):
        unsure = []
        for index, entry in enumerate(self.entries):
            if entry is None:
                continue
            state = self._age_state(entry, now)
            if state == "freed":
                self.entries[index] = None
            elif state == "unsure":
                unsure.append(index)
        return unsure

    def frame(self, key, s, end_sequence, now=None, first=False):
        """Return (out_of_order, retransmitted, untracked). first is set for a frame whose SOF
        opens a sequence."""
        unsure = self._expire(now)
        match = None
        for index, entry in enumerate(self.entries):
            if entry is not None and entry.key == key:
                match = index
        if match is not None and match in unsure:
            raise AmbiguousAge(f"tracker entry {key} is matched while its age is uncertain")
        if match is not None:
            entry = self.entries[match]
            entry.touched = now if now is not None else entry.touched

            # A second first frame is a new sequence on the same SEQ_ID
            if first and entry.first_seen:
                self.entries[match] = TrackerEntry(key, (s + 1) & 0xFFFF, 1 << (s % 64), end_sequence,
                                                   entry.touched, True)
                return False, False, False

            below = (entry.expected - s) & 0xFFFF
            in_window = 1 <= below <= 64
            if entry.ended and not in_window:
                self.entries[match] = TrackerEntry(key, (s + 1) & 0xFFFF, 1 << (s % 64), end_sequence,
                                                   entry.touched, first)
                return False, False, False
            ahead = (s - entry.expected) & 0xFFFF
            out_of_order = retransmitted = False
            if ahead < 0x8000:
                out_of_order = ahead > 0
                for count in range(entry.expected, entry.expected + min(ahead, 64)):
                    entry.bitmap &= ~(1 << (count % 64))
                entry.bitmap |= 1 << (s % 64)
                entry.expected = (s + 1) & 0xFFFF
            elif in_window:
                if entry.bitmap >> (s % 64) & 1:
                    retransmitted = True
                else:
                    out_of_order = True
                entry.bitmap |= 1 << (s % 64)
            else:
                retransmitted = True
            if end_sequence:
                entry.ended = True
            if first:
                entry.first_seen = True
            return out_of_order, retransmitted, False
        if key in self.ghosts:
            raise AmbiguousAge(f"tracker entry {key} may have been taken by another sequence")
        free = [i for i, e in enumerate(self.entries) if e is None]
        ended = [i for i, e in enumerate(self.entries) if e is not None and e.ended]
        # An entry whose age is uncertain may already be free. With a certainly free entry the
        # choice of slot cannot be seen. Without one, the frame may be untracked, or an ended
        # entry may be kept, so that ended entry's key is remembered and must not come back.
        if unsure and not free:
            if not ended:
                raise AmbiguousAge("whether a frame is untracked depends on an entry whose age is uncertain")
            self.ghosts.add(self.entries[ended[0]].key)
        if free:
            slot = free[0]
        elif ended:
            slot = ended[0]
        else:
            return False, False, True
        self.entries[slot] = TrackerEntry(key, (s + 1) & 0xFFFF, 1 << (s % 64), end_sequence,
                                          now if now is not None else 0, first)
        return False, False, False

    def live(self):
        return sum(1 for e in self.entries if e is not None)


class Core:
    """Core domain: contexts, tracker, counters and registers. Frames enter in release order."""

    def __init__(self, tracker_entries=TRACKER_ENTRIES, stamp_margin=0):
        self.tracker_entries = tracker_entries
        # How far a stamp given to release() may be from the block's own, in core cycles
        self.stamp_margin = stamp_margin
        # Every accepted seed write as (cycle, start of its pass), over all core resets
        self.passes = []
        self.reset()

    def reset(self, now=None):
        """Core reset, released at cycle now if given."""
        self.seed = 0
        self.epoch = 0
        self.filter = 0x7
        self.idle_limit = IDLE_LIMIT_RESET
        self.offsets = [0] * LANES
        self.contexts = {}
        self.tracker = Tracker(self.tracker_entries)
        self.received = [0] * LANES
        self.dropped = [0] * LANES
        self.crc_errors = [0] * LANES
        self.truncated = [0] * LANES
        self.collisions = 0
        self.untracked = 0
        self.filtered = 0
        self.bad_commands = 0
        self.idle_takeovers = 0
        self.in_service = 0xF
        self.ready_at = 0 if now is None else now + CONTEXT_INIT
        self.scrub_start = None
        self.scrub_frames = 0

    # Scrub pass
    def scrub_running(self, now):
        """Whether status bit 1 reads 1 at a cycle, or None where the end of the pass is not known."""
        if self.scrub_start is None:
            return False
        elapsed = now - self.scrub_start
        if elapsed < SCRUB_LEAST - SCRUB_SLACK:
            return True
        if elapsed > SCRUB_MOST + SCRUB_FRAME_COST * self.scrub_frames + SCRUB_SLACK:
            return False
        return None

    # Lane counters, counted when a frame ends with pages
    def frame_ended(self, frame):
        self.received[frame.lane] += 1
        if frame.end_code == END_TRUNCATED:
            self.truncated[frame.lane] += 1
        elif frame.crc_error:
            self.crc_errors[frame.lane] += 1

    def frame_dropped(self, lane):
        self.dropped[lane] += 1

    def index_of(self, header):
        return hash_index(key_hash(exchange_key(header), self.seed))

    def idle_for(self, elapsed):
        """Whether a gap of stamp units reads as idle. Headers leave in offset stamp order, so a
        command's stamp can lie one unit behind the row's last frame, and a gap of 65,535 is
        therefore not idle."""
        elapsed &= 0xFFFF
        return self.idle_limit != 0 and elapsed >= self.idle_limit and elapsed != 0xFFFF

    def idle(self, context, stamp, margin=None):
        """Whether an OPEN context of another exchange has been idle for the idle limit."""
        taken = self.idle_for((stamp >> IDLE_UNIT_SHIFT) - context.last_frame)

        # With stamps known only within a margin, the outcome must be the same at both ends.
        margin = self.stamp_margin if margin is None else margin
        if margin:
            last = context.last_stamp
            # A command released after the row's last frame is at most one unit behind it.
            least = max(((stamp - margin) >> IDLE_UNIT_SHIFT) - ((last + margin) >> IDLE_UNIT_SHIFT), -1)
            most = ((stamp + margin) >> IDLE_UNIT_SHIFT) - ((last - margin) >> IDLE_UNIT_SHIFT)
            if any(self.idle_for(elapsed) != taken for elapsed in range(least, most + 1)):
                raise AmbiguousIdle(f"a command at stamp {stamp} may or may not take a row last used at stamp "
                                    f"{context.last_stamp} (idle limit {self.idle_limit}, stamps within {margin})")
        return taken

    def release(self, frame, now=None, stamp=0, stamp_margin=None):
        """Context and tracker outcome of one released frame. Returns the metadata (stamp 0), or
        None when the filter removes the frame. stamp_margin overrides the core's for this frame."""
        if self.scrub_start is not None and (now is None or self.scrub_running(now) is not False):
            self.scrub_frames += 1
        data = frame.data
        length = frame.length
        complete = length >= 24
        header = Header.from_bytes(data[:24]) if complete else None
        type_byte = data[8] if length > 8 else None
        protocol = protocol_of(type_byte) if type_byte is not None else PROTO_OTHER
        if not (self.filter >> protocol) & 1:
            self.filtered += 1
            return None
        iu = iu_kind_of(header.r_ctl, protocol) if complete else IU_OTHER
        values = dict(length=length, lane=frame.lane, end_code=frame.end_code, sof_code=frame.sof_code,
                      iu=iu, protocol=protocol, crc_error=int(frame.crc_error))
        if complete:
            bank, row, tag = self.index_of(header)
            values.update(bank=bank, row=row)
        good = (complete and not frame.crc_error and frame.end_code in (END_EOFN, END_EOFT))
        if not good:
            values["no_update"] = 1
            return pack_meta(values)

        payload_length = length - 24 - (header.f_ctl & 3)
        context = self.contexts.get((bank, row), Context())
        match = (context.state != STATE_EMPTY and context.epoch == self.epoch and context.tag == tag)
        stamp &= 0xFFFFFFFF
        if iu == IU_COMMAND:
            occupied = not match and context.state == STATE_OPEN and context.epoch == self.epoch
            takeover = occupied and self.idle(context, stamp, stamp_margin)
            if not occupied or takeover:
                command_tag, direction = command_fields(protocol, data[24:])
                context = Context(state=STATE_OPEN, epoch=self.epoch, tag=tag,
                                  expected_seq_cnt=(header.seq_cnt + 1) & 0xFFFF, seq_id=header.seq_id,
                                  relative_offset=0, command_tag=command_tag, frame_count=1,
                                  direction=direction, last_frame=stamp >> IDLE_UNIT_SHIFT, last_stamp=stamp)
                self.contexts[(bank, row)] = context
                values["new"] = 1
                if takeover:
                    self.idle_takeovers += 1
            else:
                values["collision"] = 1
                self.collisions += 1
        elif match:
            values["hit"] = 1
            context.last_frame = stamp >> IDLE_UNIT_SHIFT
            context.last_stamp = stamp
            context.frame_count = min(context.frame_count + 1, 255)
            context.seq_id = header.seq_id
            context.expected_seq_cnt = (header.seq_cnt + 1) & 0xFFFF
            if iu == IU_DATA:
                if header.parameter != context.relative_offset:
                    values["offset_error"] = 1
                context.relative_offset = (header.parameter + payload_length) & 0xFFFFFFFF
            if iu == IU_RESPONSE:
                context.state = STATE_CLOSED
        else:
            values["no_context"] = 1
        if values.get("hit") or values.get("new"):
            values.update(state=context.state, expected_seq_cnt=context.expected_seq_cnt,
                          relative_offset=context.relative_offset)

        # Both directions of an exchange have sequences of their own.
        end_sequence = bool(header.f_ctl & F_CTL_END_SEQUENCE)
        exchange_context = int(bool(header.f_ctl & F_CTL_EXCHANGE_CONTEXT))
        out_of_order, retransmitted, untracked = self.tracker.frame(
            (exchange_context, bank, row, tag, header.seq_id), header.seq_cnt, end_sequence, now,
            frame.sof_code in FIRST_SOF_CODES)
        values.update(out_of_order=int(out_of_order), retransmitted=int(retransmitted),
                      untracked=int(untracked))
        if untracked:
            self.untracked += 1
        return pack_meta(values)

    # Registers
    def read(self, address, free_pages=PAGES, scrub_running=False):
        if address == REG_IDENTITY:
            return IDENTITY
        if address == REG_SEED:
            return self.seed
        if address == REG_FILTER:
            return self.filter
        if address == REG_STATUS:
            return STATUS_CONTEXTS_READY | (STATUS_SCRUB_RUNNING if scrub_running else 0) | (self.in_service << 4)
        if address == REG_FREE_PAGES:
            return free_pages
        if address == REG_EPOCH:
            return self.epoch
        if address == REG_IDLE_LIMIT:
            return self.idle_limit
        if address == REG_REVISION:
            return REVISION
        if REG_OFFSET <= address < REG_OFFSET + LANES:
            return self.offsets[address - REG_OFFSET]
        for base, counters in ((REG_RECEIVED, self.received), (REG_DROPPED, self.dropped),
                               (REG_CRC_ERRORS, self.crc_errors), (REG_TRUNCATED, self.truncated)):
            if base <= address < base + LANES:
                return counters[address - base] & 0xFFFFFFFF
        return {REG_COLLISIONS: self.collisions, REG_UNTRACKED: self.untracked,
                REG_FILTERED: self.filtered, REG_BAD_COMMANDS: self.bad_commands,
                REG_IDLE_TAKEOVERS: self.idle_takeovers}.get(address, 0) & 0xFFFFFFFF

    def write(self, address, data):
        if address == REG_SEED:
            self.seed = data & 0xFFFFFFFF
            self.epoch = (self.epoch + 1) % 16
        elif address == REG_FILTER:
            self.filter = data & 0x7
        elif address == REG_IDLE_LIMIT:
            self.idle_limit = data & 0xFFFF
        elif REG_OFFSET <= address < REG_OFFSET + LANES:
            self.offsets[address - REG_OFFSET] = data & 0x3F

    def command(self, tdata, tkeep=0xFF, now=None, scrub=None, **read_state):
        """One configuration beat, carried out at core cycle now. Returns the response tdata of a
        read, else None. A seed write while status bit 1 reads 1 is refused and counted as a bad
        command. scrub gives that bit where the caller knows it exactly. Without now no pass is
        followed, and every seed write is taken."""
        opcode = tdata >> 56
        address = (tdata >> 32) & 0xFFFF
        data = tdata & 0xFFFFFFFF
        if tkeep != 0xFF or opcode not in (OP_WRITE, OP_READ):
            self.bad_commands += 1
            return None
        if opcode == OP_WRITE:
            if address == REG_SEED and now is not None:
                running = self.scrub_running(now) if scrub is None else scrub
                if running is None:
                    raise AmbiguousScrub(f"a seed write at cycle {now:.0f} may meet the end of the scrub pass "
                                         f"that started at cycle {self.scrub_start:.0f}")
                if running:
                    self.bad_commands += 1
                    return None
                self.scrub_start = max(now, self.ready_at)
                self.scrub_frames = 0
                self.passes.append((now, self.scrub_start))
            self.write(address, data)
            return None
        return response_beat(address, self.read(address, **read_state))[0]


# Worked examples
def self_test():
    """The examples that the interface document works through, checked against this model."""
    header = Header(r_ctl=0x06, d_id=0x123456, s_id=0x654321, type=TYPE_FCP, ox_id=0x1001)
    raw = header.to_bytes()
    assert int.from_bytes(raw[1:4], "big") == 0x123456
    words = frame_data_words(raw, bytes(32))
    assert fc_crc(words_to_bytes(words)) == CRC_RESIDUE

    # Both directions of one exchange give one key
    reply = Header(r_ctl=0x05, d_id=0x654321, s_id=0x123456, type=TYPE_FCP, ox_id=0x1001,
                   f_ctl=F_CTL_EXCHANGE_CONTEXT)
    assert exchange_key(header) == exchange_key(reply)

    # 0, 1, 2, 3 ended, then 2 is retransmitted; 0, 1, 3 ended, then 2 is late
    tracker = Tracker()
    flags = [tracker.frame(("a",), s, s == 3) for s in (0, 1, 2, 3, 2)]
    assert flags[-1] == (False, True, False) and not any(any(f) for f in flags[:-1])
    flags = [tracker.frame(("b",), s, s == 3) for s in (0, 1, 3, 2)]
    assert flags[2] == (True, False, False) and flags[3] == (True, False, False)

    # A record of L frame bytes takes ceil((16 + L) / 32) beats, the last keeping the rest
    beats = record_beats(pack_meta(dict(length=40, lane=2)), bytes(40))
    assert len(beats) == 2 and beats[1][1] == 0xFFFFFF and beats[0][2] == 0b1000

    def frame(header, sof="SOFi3", payload=bytes(32)):
        return Frame(lane=0, sof_code=SOF_ORDER.index(sof), words=frame_data_words(header.to_bytes(), payload),
                     end_code=END_EOFT)

    def flags(meta, *names):
        fields = unpack_meta(meta)
        return tuple(fields[name] for name in names)

    # Both directions on SEQ_ID 0: the responder's SOFn3 frame with SEQ_CNT 0 is not a repeat
    core = Core()
    command = Header(r_ctl=R_CTL_COMMAND, d_id=0x020200, s_id=0x010100, ox_id=0x0001,
                     f_ctl=F_CTL_END_SEQUENCE | F_CTL_SEQUENCE_INITIATIVE)
    ready = Header(r_ctl=R_CTL_XFER_RDY, d_id=0x010100, s_id=0x020200, ox_id=0x0001,
                   f_ctl=F_CTL_EXCHANGE_CONTEXT | F_CTL_END_SEQUENCE)
    assert flags(core.release(frame(command)), "new", "retransmitted") == (1, 0)
    outcome = flags(core.release(frame(ready, "SOFn3", bytes(12))), "hit", "retransmitted", "out_of_order")
    assert outcome == (1, 0, 0)

    # SEQ_ID reuse: a second first frame restarts the entry, a repeated SOFn frame is still flagged
    tracker = Tracker()
    for s, first in ((0, True), (1, False), (2, False)):
        assert tracker.frame(("c",), s, s == 2, first=first) == (False, False, False)
    assert tracker.frame(("c",), 0, False, first=True) == (False, False, False)
    assert tracker.frame(("c",), 1, False) == (False, False, False)
    assert tracker.frame(("c",), 1, False) == (False, True, False)
    # An entry that never saw its first frame flags a late one, and restarts on the next
    assert tracker.frame(("d",), 5, False) == (False, False, False)
    assert tracker.frame(("d",), 0, False, first=True) == (True, False, False)
    assert tracker.frame(("d",), 0, False, first=True) == (False, False, False)
    # An ended entry restarted by a SOFn frame outside its window has not seen its first frame
    for s in (0, 1):
        tracker.frame(("e",), s, s == 1, first=s == 0)
    assert tracker.frame(("e",), 300, False) == (False, False, False)
    assert tracker.frame(("e",), 0, False, first=True) == (False, True, False)

    # Idle takeover: OX_ID 0x0001 and 0x0827 share a row at seed 0
    other = Header(r_ctl=R_CTL_COMMAND, d_id=0x020200, s_id=0x010100, ox_id=0x0827, f_ctl=F_CTL_END_SEQUENCE)
    assert core.index_of(command)[:2] == core.index_of(other)[:2]
    core = Core()
    core.write(REG_IDLE_LIMIT, 0xFFFF0002)
    assert core.read(REG_IDLE_LIMIT) == 2
    unit = 1 << IDLE_UNIT_SHIFT
    start = 7 * unit + 100
    assert flags(core.release(frame(command), stamp=start), "new") == (1,)
    assert flags(core.release(frame(other), stamp=start + 2 * unit - 200), "collision", "new") == (1, 0)
    core.write(REG_IDLE_LIMIT, 0)
    assert flags(core.release(frame(other), stamp=start + 2 * unit), "collision", "new") == (1, 0)
    core.write(REG_IDLE_LIMIT, 2)
    assert flags(core.release(frame(other), stamp=start + 2 * unit), "collision", "new") == (0, 1)
    assert (core.collisions, core.idle_takeovers) == (2, 1)
    assert core.read(REG_IDLE_TAKEOVERS) == 1

    # A command on a lane with a larger offset leaves after a later frame of the row. One unit
    # behind that frame is not idle, and a unit later the row is taken.
    data = Header(r_ctl=R_CTL_DATA, d_id=0x020200, s_id=0x010100, ox_id=0x0001, f_ctl=F_CTL_END_SEQUENCE)
    boundary = 9 * unit
    for margin in (0, 12, 1000):
        core = Core(stamp_margin=margin)
        core.write(REG_IDLE_LIMIT, 1)
        assert flags(core.release(frame(command), stamp=boundary - 5000), "new") == (1,)
        assert flags(core.release(frame(data), stamp=boundary + 20), "hit") == (1,)
        try:
            outcome = flags(core.release(frame(other), stamp=boundary - 20), "collision", "new")
        except AmbiguousIdle:
            assert margin == 1000
            continue
        assert outcome == (1, 0) and margin < 1000
        assert flags(core.release(frame(other), stamp=boundary + unit + 20), "collision", "new") == (0, 1)
        assert (core.collisions, core.idle_takeovers) == (1, 1)
    assert not core.idle_for(0xFFFF) and core.idle_for(0xFFFE)

    # A seed write in the context initialisation is taken, and its pass starts when the
    # initialisation has finished. A second write before that pass ends is refused and counted.
    core = Core()
    core.reset(now=1000)
    core.command(config_command(OP_WRITE, REG_SEED, 5), now=1001)
    core.command(config_command(OP_WRITE, REG_SEED, 6), now=1002)
    core.command(config_command(OP_WRITE, REG_SEED, 7), now=1000 + CONTEXT_INIT + SCRUB_LEAST - 100)
    assert (core.seed, core.epoch, core.bad_commands) == (5, 1, 2)
    assert core.passes == [(1001, 1000 + CONTEXT_INIT)]
    core.command(config_command(OP_WRITE, REG_SEED, 8), now=1000 + CONTEXT_INIT + SCRUB_MOST + 100)
    assert (core.seed, core.epoch, core.bad_commands) == (8, 2, 2)
    core.command(config_command(OP_WRITE, REG_REVISION, 0xA5A5A5A5), now=20000)
    assert core.read(REG_REVISION) == REVISION and core.bad_commands == 2
    return True


if __name__ == "__main__":
    print("model examples:", "pass" if self_test() else "fail")
