#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import copy
import glob
import math
import os
import random
import re
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import xru_ref as ref  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
MADE_BY = "// Made by tests/gen_cases.py from model/xru_ref.py. Remake with: python3 tests/gen_cases.py"

CORE_NS = 0.909
LANE_NS = 2.352
CONTEXT_INIT = 256
SERVICE_WINDOW = 300
START_CYCLE = 420
POISON = ref.sof_word("SOFi3")

# Bounds on the block's latencies, used only to keep the stimulus away from timing-dependent
# outcomes. Release follows the frame's end within RELEASE_SLACK core cycles and its record
# leaves within OUTPUT_SLACK more while out_tready is high.
RELEASE_SLACK = 160
OUTPUT_SLACK = 600
# Lane words lost or kept around a reset or a stopped clock, in beats
EDGE_BEATS = 3
PIPELINE_BEATS = 10
# The block's cycle count starts at the core reset's release, and a stamp is about 10 cycles more
# than the estimated cycle of the SOF beat since then. The idle takeover compares stamp bits
# 31:16, so its outcome must hold for any stamp within STAMP_MARGIN of the estimate.
POWER_ON_RELEASE = 32
STAMP_AFTER_RELEASE = 10
STAMP_MARGIN = 1000
# Frames that straddle a unit boundary on purpose are placed this far from it, and their stamps
# must be known within half of that. The estimate is off by the lane clock's phase, under 2 cycles.
BOUNDARY_MARGIN = 20

# Expectation kinds
REQUIRED = 0
DROP_OPTIONAL = 1
SERVICE_OPTIONAL = 2
RESET_OPTIONAL = 3
# A frame that the page model drops has no expectation, and the model counts its drop.
DROP_PREDICTED = 4

# Event codes of the bench
EV_CFG = 0x01
EV_CORE_RESET = 0x02
EV_LANE_RESET = 0x03
EV_CLOCK_STOP = 0x04
EV_CLOCK_START = 0x05
EV_TREADY = 0x06
EV_LANE_RESET_LEVEL = 0x07
EV_DRAIN = 0x08
EV_FINISH = 0x09
EV_PPM = 0x10
EV_WATCHDOG = 0x11
EV_DEADLINE = 0x12
EV_PHASE = 0x13
EV_MIN_DROPS = 0x14
EV_SCRUB_PROBE = 0x0A
EV_STATUS_POLL = 0x0B

# Where the bench places a seed write against the running scrub pass, and checks that it did
AIM_NONE = 0
AIM_SEED_WRITE_CYCLE = 1
AIM_PASS_LAST = 2
AIM_PASS_AFTER = 3
AIM_DURING_PASS = 4

TREADY_HIGH = 0
TREADY_LOW = 1
TREADY_RANDOM = 2

ADJUST_NONE = 0
ADJUST_RECEIVED = 1
ADJUST_DROPPED = 2


class StimulusError(Exception):
    pass


def cycles(ns):
    return ns / CORE_NS


# Lane streams
class LaneStream:
    """Beats of one lane, one file line per beat or per run of idle beats."""

    def __init__(self, case, lane):
        self.case = case
        self.lane = lane
        self.lines = []
        self.partial = []
        self.beats = 0
        self.pauses = []
        self.markers = {}

    @property
    def period(self):
        return LANE_NS * (1 - self.case.ppm[self.lane] * 1e-6)

    def time_of_beat(self, beat):
        # Beat k is sampled on the clock's edge k + 1 after a random phase of up to one period.
        t = (beat + 1.5) * self.period
        for start_beat, duration in self.pauses:
            if beat >= start_beat:
                t += duration
        return t

    def cycle_of_beat(self, beat):
        return cycles(self.time_of_beat(beat))

    def beat_at_cycle(self, cycle):
        # Start below the answer: pauses only delay a beat, so no beat before this one is late.
        paused = sum(duration for _, duration in self.pauses)
        beat = max(int((cycle * CORE_NS - paused) / self.period - 1.5) - 1, 0)
        while self.cycle_of_beat(beat) < cycle:
            beat += 1
        return beat

    def _line(self, entry, count=1):
        self.lines.append((self.beats, entry))
        self.beats += count

    def word(self, ctrl, value):
        self.partial.append((ctrl, value))
        if len(self.partial) == 4:
            ctrl_bits = sum(c << i for i, (c, _) in enumerate(self.partial))
            self._line(("beat", 1, ctrl_bits, [v for _, v in self.partial]))
            self.partial = []

    def fill(self, count, rng=None):
        for _ in range(count):
            value = ref.IDLE
            if rng is not None and rng.random() < 0.1:
                value = rng.choice(ref.FILL_WORDS)
            self.word(1, value)

    def flush(self):
        while self.partial:
            self.word(1, ref.IDLE)

    def pad_to_position(self, position):
        if len(self.partial) > position:
            self.flush()
        while len(self.partial) < position:
            self.word(1, ref.IDLE)

    def idle(self, count, valid=1):
        self.flush()
        if count > 0:
            self._line(("idle", valid, ref.IDLE if valid else POISON, count), count)

    def idle_to_beat(self, beat, valid=1):
        self.flush()
        if beat > self.beats:
            self.idle(beat - self.beats, valid)

    def idle_to_cycle(self, cycle, valid=1):
        self.idle_to_beat(self.beat_at_cycle(cycle), valid)

    def raw_beat(self, valid, ctrl, words):
        self.flush()
        self._line(("beat", valid, ctrl, list(words)))

    def mark(self, name, beat=None, **values):
        """A note to the lane model, taken before the beat (by default the next one)."""
        if beat is None:
            self.flush()
            beat = self.beats
        self.markers.setdefault(beat, []).append((name, values))

    def send(self, words, sof="SOFi3", eof="EOFt", position=None, gap=6, rng=None, disparity=0,
             gaps=None, extra=None):
        """One frame: SOF, data words, EOF and fill words. Returns the SOF's line. gaps holds
        runs of beats without valid before given words, and the frame is then closed by the
        idle timeout. extra holds ordered sets to put before given words, the EOF counting as
        the word after the last."""
        if position is not None:
            self.pad_to_position(position)
        sof_line = len(self.lines)
        self.word(1, ref.sof_word(sof) if isinstance(sof, str) else sof)
        for index, value in enumerate(words):
            if gaps and index in gaps:
                self.flush()
                self.mark("truncate", self.beats, required=True, exact=True)
                self._line(("idle", 0, POISON, gaps[index]), gaps[index])
            for ordered in (extra or {}).get(index, ()):
                self.word(1, ordered)
            self.word(0, value)
        for ordered in (extra or {}).get(len(words), ()):
            self.word(1, ordered)
        if eof is not None:
            self.word(1, ref.eof_word(eof, disparity) if isinstance(eof, str) else eof)
        self.fill(gap, rng)
        return sof_line


# Exchanges
class Exchange:
    def __init__(self, case, type_byte, originator, responder, ox_id):
        self.case = case
        self.type = type_byte
        self.originator = originator
        self.responder = responder
        self.ox_id = ox_id
        self.rx_id = 0xFFFF
        self.next_seq_id = 0
        self.offset = 0

    @property
    def key(self):
        return (self.originator << 40) | (self.responder << 16) | self.ox_id

    def index(self, seed=None):
        return ref.hash_index(ref.key_hash(self.key, self.case.seed if seed is None else seed))

    def seq_id(self):
        value = self.next_seq_id
        self.next_seq_id = (self.next_seq_id + 1) & 0xFF
        return value

    def header(self, r_ctl, from_responder=False, seq_id=0, seq_cnt=0, end_sequence=True, parameter=0,
               f_ctl=0, type_byte=None):
        f_ctl |= ref.F_CTL_END_SEQUENCE if end_sequence else 0
        if from_responder:
            f_ctl |= ref.F_CTL_EXCHANGE_CONTEXT
            s_id, d_id = self.responder, self.originator
        else:
            s_id, d_id = self.originator, self.responder
        return ref.Header(r_ctl=r_ctl, d_id=d_id, s_id=s_id, type=self.type if type_byte is None else type_byte,
                          f_ctl=f_ctl, seq_id=seq_id, seq_cnt=seq_cnt, ox_id=self.ox_id, rx_id=self.rx_id,
                          parameter=parameter)

    def command_payload(self, rng, write=True):
        if self.type == ref.TYPE_NVME:
            payload = bytearray(rng.randbytes(64))
            payload[4] = (payload[4] & 0xFC) | (1 if write else 2)
            return bytes(payload)
        payload = bytearray(rng.randbytes(32))
        payload[11] = (payload[11] & 0xFC) | (1 if write else 2)
        return bytes(payload)

    def command(self, rng, write=True, seq_id=None, seq_cnt=0):
        header = self.header(ref.R_CTL_COMMAND, False, self.seq_id() if seq_id is None else seq_id, seq_cnt,
                             f_ctl=ref.F_CTL_SEQUENCE_INITIATIVE | ref.F_CTL_FIRST_SEQUENCE)
        self.offset = 0
        return header, self.command_payload(rng, write)

    def xfer_rdy(self, rng, length=4096, seq_id=None, seq_cnt=0):
        header = self.header(ref.R_CTL_XFER_RDY, True, self.seq_id() if seq_id is None else seq_id, seq_cnt,
                             f_ctl=ref.F_CTL_SEQUENCE_INITIATIVE)
        payload = self.offset.to_bytes(4, "big") + length.to_bytes(4, "big") + bytes(4)
        return header, payload

    def data(self, rng, size, from_responder, seq_id, seq_cnt, end_sequence, parameter=None):
        header = self.header(ref.R_CTL_DATA, from_responder, seq_id, seq_cnt, end_sequence,
                             self.offset if parameter is None else parameter, f_ctl=ref.F_CTL_RELATIVE_OFFSET)
        self.offset = (header.parameter + size) & 0xFFFFFFFF
        return header, rng.randbytes(size)

    def response(self, rng, seq_id=None, seq_cnt=0):
        header = self.header(ref.R_CTL_RESPONSE, True, self.seq_id() if seq_id is None else seq_id, seq_cnt,
                             f_ctl=ref.F_CTL_LAST_SEQUENCE)
        return header, rng.randbytes(32 if self.type == ref.TYPE_NVME else 24)


def frame_words(header, payload, corrupt=False):
    fill = (-len(payload)) % 4
    header = copy.copy(header)
    header.f_ctl = (header.f_ctl & ~3) | fill
    return ref.frame_data_words(header.to_bytes(), bytes(payload) + bytes(fill), corrupt)


# Cases
class Event:
    def __init__(self, cycle, code, data=0, arg=0, keep=0, info=None, after_drain=False):
        self.cycle = cycle
        self.code = code
        self.data = data
        self.arg = arg
        self.keep = keep
        self.info = info or {}
        self.after_drain = after_drain


class Case:
    def __init__(self, name, seed, ppm=(100, -100, -100, 100), tracker_entries=ref.TRACKER_ENTRIES):
        self.name = name
        self.rng = random.Random(seed)
        self.ppm = ppm
        self.seed = 0
        self.tracker_entries = tracker_entries
        self.lanes = [LaneStream(self, lane) for lane in range(ref.LANES)]
        self.events = []
        self.notes = {}
        self.busy_rows = {}
        self.next_ox = 0x100 + 0x1000 * (seed % 13)
        self.params = {}
        self.offsets = [0] * ref.LANES
        self.drained = False
        self.core_releases = []
        self.sequence_spans = []
        # Checks on the prediction, run before any file is written
        self.checks = []
        for lane in range(ref.LANES):
            self.lanes[lane].idle_to_cycle(START_CYCLE)

    # Exchanges and frames
    def exchange(self, type_byte, originator, responder, avoid=True, bank=None, row=None, exclude=(),
                 seeds=(), at=None):
        """A new exchange whose context row is free of every open exchange of this case. A row
        freed by a response is taken again only well after that response."""
        for _ in range(1 << 20):
            ox_id = self.next_ox & 0xFFFF
            self.next_ox += 1
            if ox_id == 0xFFFF:
                continue
            candidate = Exchange(self, type_byte, originator, responder, ox_id)
            rows = [candidate.index()[:2]] + [candidate.index(seed)[:2] for seed in seeds]
            if bank is not None and rows[0][0] != bank:
                continue
            if row is not None and rows[0][1] != row:
                continue
            if rows[0] in exclude:
                continue
            if avoid and any(self.row_busy(r, at) for r in rows):
                continue
            if avoid:
                for r in rows:
                    self.busy_rows[r] = [candidate, None]
            return candidate
        raise StimulusError("no exchange identifier fits")

    def row_busy(self, row, at):
        if row not in self.busy_rows:
            return False
        free_at = self.busy_rows[row][1]
        return free_at is None or at is None or at < free_at + 4 * SEP

    def close(self, exchange, at=0):
        for entry in self.busy_rows.values():
            if entry[0] is exchange:
                entry[1] = at

    def send(self, lane, header, payload, corrupt=False, note=None, words=None, **options):
        """One frame. Class 3 delimiters follow the header unless given: SOFi3 opens a sequence,
        EOFt ends one."""
        if words is None:
            words = frame_words(header, payload, corrupt)
        if header is not None:
            options.setdefault("sof", "SOFi3" if header.seq_cnt == 0 else "SOFn3")
            options.setdefault("eof", "EOFt" if header.f_ctl & ref.F_CTL_END_SEQUENCE else "EOFn")
        if "keep_words" in options:
            words = words[:options.pop("keep_words")]
        line = self.lanes[lane].send(words, rng=self.rng, disparity=self.rng.randrange(2), **options)
        if note:
            self.note(lane, line, **note)
        return line

    def note(self, lane, line, **values):
        self.notes.setdefault((lane, line), {}).update(values)

    def other_frame(self, lane, size, originator=0x0F0000, **options):
        """A frame of protocol other with a key of its own, so it touches no context."""
        exchange = self.exchange(0x01, originator + lane, 0x0E0000, avoid=False)
        header = exchange.header(0x22, seq_id=self.rng.randrange(256), seq_cnt=self.rng.randrange(4))
        return self.send(lane, header, self.rng.randbytes(size), **options)

    # Events
    def event(self, cycle, code, data=0, arg=0, keep=0, info=None):
        event = Event(int(math.ceil(cycle)), code, data, arg, keep, info, self.drained)
        self.events.append(event)
        return event

    def write(self, cycle, address, data, last=1, after_reset=False, aim=AIM_NONE, model_cycle=None):
        arg = last | (2 if after_reset else 0) | (aim << 2)
        self.event(cycle, EV_CFG, ref.config_command(ref.OP_WRITE, address, data), arg, 0xFF,
                   dict(aim=aim, model_cycle=model_cycle))

    def read(self, cycle, address, mask=None, adjust=ADJUST_NONE, lane=0, last=1, after_reset=False):
        arg = last | (2 if after_reset else 0)
        self.event(cycle, EV_CFG, ref.config_command(ref.OP_READ, address), arg, 0xFF,
                   dict(mask=mask, adjust=adjust, lane=lane))

    def raw_command(self, cycle, tdata, keep=0xFF, last=1):
        self.event(cycle, EV_CFG, tdata, last, keep)

    def drain(self, limit=20000):
        self.event(self.now_cycle() + 100, EV_DRAIN, limit)
        self.drained = True

    def final_reads(self):
        """Every counter and register, read after the output has drained."""
        cycle = 10
        for address in (ref.REG_IDENTITY, ref.REG_SEED, ref.REG_FILTER, ref.REG_STATUS, ref.REG_FREE_PAGES,
                        ref.REG_EPOCH):
            self.read(cycle, address)
            cycle += 3
        for lane in range(ref.LANES):
            self.read(cycle, ref.REG_OFFSET + lane)
            self.read(cycle, ref.REG_RECEIVED + lane, adjust=ADJUST_RECEIVED, lane=lane)
            self.read(cycle, ref.REG_DROPPED + lane, adjust=ADJUST_DROPPED, lane=lane)
            self.read(cycle, ref.REG_CRC_ERRORS + lane)
            self.read(cycle, ref.REG_TRUNCATED + lane)
            cycle += 3
        for address in (ref.REG_COLLISIONS, ref.REG_UNTRACKED, ref.REG_FILTERED, ref.REG_BAD_COMMANDS,
                        ref.REG_IDLE_TAKEOVERS):
            self.read(cycle, address)
        self.event(cycle + 200, EV_FINISH, 4000)

    def now_cycle(self):
        return max(lane.cycle_of_beat(lane.beats) for lane in self.lanes)

    def sync_lanes(self, cycle=None):
        """Idle every lane up to one time, by default the latest lane's."""
        cycle = self.now_cycle() if cycle is None else cycle
        for lane in self.lanes:
            lane.idle_to_cycle(cycle)
        return cycle

    # Resets and clocks
    def lane_reset_ps(self, lane):
        return int(math.ceil(8 * self.lanes[lane].period * 1000)) + 5

    def core_reset_ps(self, running=(0, 1, 2, 3)):
        longest = max([self.lanes[lane].period for lane in running] + [CORE_NS])
        return int(math.ceil(8 * longest * 1000)) + 5

    def lane_reset(self, lane, cycle, length_ps=None, fine_ps=0, mid_frame=True):
        """Pulse rx_rst_nN at its minimum length. Returns the release cycle."""
        length_ps = self.lane_reset_ps(lane) if length_ps is None else length_ps
        self.event(cycle, EV_LANE_RESET, (lane << 32) | length_ps, fine_ps)
        stream = self.lanes[lane]
        at = math.ceil(cycle) + fine_ps / 1000 / CORE_NS
        beat = stream.beat_at_cycle(at)
        if mid_frame:
            stream.mark("truncate", beat, required=True)
        stream.mark("discard", beat + EDGE_BEATS, on=True)
        return at + length_ps / 1000 / CORE_NS

    def lane_reset_level(self, lane, cycle, level):
        self.event(cycle, EV_LANE_RESET_LEVEL, (lane << 32) | level)

    def core_reset(self, cycle, length_ps=None, fine_ps=0, running=(0, 1, 2, 3)):
        """Pulse core_rst_n. Words are taken again from 256 cycles after the release, and frames
        that start in the next SERVICE_WINDOW cycles may still be discarded. Returns the release
        cycle."""
        length_ps = self.core_reset_ps(running) if length_ps is None else length_ps
        self.event(cycle, EV_CORE_RESET, length_ps, fine_ps)
        at = math.ceil(cycle) + fine_ps / 1000 / CORE_NS
        for stream in self.lanes:
            beat = max(stream.beat_at_cycle(at) - EDGE_BEATS, 0)
            # A lane stopped at the reset has taken every word up to its stop
            for start_beat, duration in stream.pauses:
                if stream.cycle_of_beat(start_beat - 1) < at < stream.cycle_of_beat(start_beat):
                    beat = start_beat + EDGE_BEATS + 1
            stream.mark("abandon", beat)
            stream.mark("discard", beat, on=True)
        release = at + length_ps / 1000 / CORE_NS
        self.core_releases.append(release)
        for stream in self.lanes:
            stream.mark("discard", max(stream.beat_at_cycle(release + CONTEXT_INIT), beat + 1), on=False)
        return release

    def service(self, lane, cycle):
        """Words from this time on are taken again."""
        stream = self.lanes[lane]
        stream.idle_to_cycle(cycle)
        stream.mark("discard", on=False)

    def stop_clock(self, lane, beat, duration_ns, mid_frame=True):
        stream = self.lanes[lane]
        cycle = stream.cycle_of_beat(beat)
        self.event(cycle, EV_CLOCK_STOP, lane << 32)
        self.event(cycle + cycles(duration_ns), EV_CLOCK_START, lane << 32)
        if mid_frame:
            stream.mark("truncate", beat, required=True)
        stream.pauses.append((beat, duration_ns))
        return math.ceil(cycle), math.ceil(cycle) + cycles(duration_ns)

    def tready(self, cycle, mode, percent=50):
        self.event(cycle, EV_TREADY, mode | (percent << 8))


# Lane model
def lane_frames(case, lane):
    """Frames of one lane as its receiver delimits them, with the truncations that resets and
    stopped clocks cause."""
    stream = case.lanes[lane]
    receiver = ref.LaneReceiver(lane)
    discarding = False
    pending = None
    exact = False
    history = []
    marker_beats = sorted(stream.markers)
    next_marker = 0

    def apply(beat):
        nonlocal discarding, pending, exact, next_marker
        while next_marker < len(marker_beats) and marker_beats[next_marker] <= beat:
            at = marker_beats[next_marker]
            for name, values in stream.markers[at]:
                if name == "truncate":
                    if receiver.open is None:
                        if values.get("required"):
                            raise StimulusError(f"{case.name}: lane {lane} has no open frame at beat {at}")
                    else:
                        pending = at
                        exact = values.get("exact", False)
                elif name == "abandon":
                    if pending is not None:
                        raise StimulusError(f"{case.name}: lane {lane} core reset lands on a truncation")
                    receiver.abandon()
                elif name == "discard":
                    discarding = values["on"]
            next_marker += 1

    def close_pending(beat):
        nonlocal pending
        if pending is None or beat < pending + EDGE_BEATS:
            return
        if receiver.open is None:
            raise StimulusError(f"{case.name}: lane {lane} frame ends within {EDGE_BEATS} beats of a truncation")
        # A frame cut by the time-out while its lane runs keeps every word received. A reset or a
        # stopped clock may leave the last few words in the lane.
        if exact:
            frame = receiver.truncate(receiver.open.sof_beat)
        else:
            shortest = 0
            for at, count in history:
                if at < pending - EDGE_BEATS - PIPELINE_BEATS:
                    shortest = count
            frame = receiver.truncate(receiver.open.sof_beat, 4 * shortest, 4 * len(receiver.open.words))
            frame.tag["flexible"] = True
        frame.end_beat = line
        pending = None

    line = 0
    for line, (start, entry) in enumerate(stream.lines):
        count = entry[3] if entry[0] == "idle" else 1
        apply(start + count - 1)
        close_pending(start)
        if entry[0] != "beat" or not entry[1]:
            continue
        _, _, ctrl, words = entry
        for index, value in enumerate(words):
            is_ctrl = (ctrl >> index) & 1
            if discarding:
                if not is_ctrl:
                    receiver.data_words += 1
                continue
            before = receiver.open
            receiver.word(line, is_ctrl, value)
            if receiver.open is not before:
                history = []
        if receiver.open is not None:
            history.append((start, len(receiver.open.words)))
    if pending is not None or receiver.open is not None:
        raise StimulusError(f"{case.name}: lane {lane} ends inside a frame")
    return receiver.frames


# Drops at a full buffer
FILL_DRAIN = 3500


def check_stall(case, planned, group):
    """A fill group must lie inside one stall of the output stream and start with every page
    free, so the frames before it must end FILL_DRAIN cycles before the stall, with out_tready
    high."""
    first = min(p.sof_cycle for p in group)
    last = max(p.end_cycle for p in group)
    changes = sorted((e.cycle, TREADY_HIGH if e.code == EV_DRAIN else e.data & 0xFF) for e in case.events
                     if e.code in (EV_TREADY, EV_DRAIN) and not e.after_drain)
    mode, since, before = TREADY_HIGH, 0, TREADY_HIGH
    for cycle, value in changes:
        if cycle <= first:
            mode, since, before = value, cycle, mode
        elif cycle <= last + RELEASE_SLACK:
            raise StimulusError(f"{case.name}: out_tready changes at cycle {cycle} inside a fill group")
    if mode != TREADY_LOW:
        raise StimulusError(f"{case.name}: fill group at cycle {first:.0f} starts with out_tready high")
    members = {id(p) for p in group}
    others = [p for p in planned if id(p) not in members]
    if any(p.sof_cycle <= last and p.end_cycle >= since for p in others):
        raise StimulusError(f"{case.name}: another frame overlaps the fill group at cycle {first:.0f}")
    earlier = [p.end_cycle for p in others if p.end_cycle < since]
    if earlier and (before != TREADY_HIGH or max(earlier) + FILL_DRAIN > since):
        raise StimulusError(f"{case.name}: fill group at cycle {first:.0f} starts before the buffer drained")


def fill_kept(group, jitter=None):
    """Frames of a fill group that get pages, in one order of their first entries. The
    jitter is that of run_model."""
    rng = random.Random(jitter)
    lane_phase = [rng.uniform(0, 3.0) if jitter is not None else 0 for _ in range(ref.LANES)]
    events = []
    for p in group:
        shift = lane_phase[p.lane] + (rng.uniform(0, 2.5) if jitter is not None else 0)
        events.append((p.sof_cycle + shift, 0, p))
        events.append((p.end_cycle + shift, 1, p))
    pages = ref.PageBuffer()
    kept = set()
    for _, end, p in sorted(events, key=lambda event: event[:2]):
        if not end:
            if pages.first_entry():
                kept.add(id(p))
        elif id(p) in kept:
            pages.frame_end(len(p.frame.words))
    return kept


def predict_drops(case, planned, orders=64):
    """Frames sent while the output stream stalls carry a fill note. A frame dropped under
    every order of first entries gets no expectation, and one kept under some orders only may
    be missing. The run must then miss enough of those to leave the number kept."""
    groups = {}
    for p in planned:
        if "fill" in p.note:
            groups.setdefault(p.note["fill"], []).append(p)
    for name, group in groups.items():
        if any(p.kind != REQUIRED for p in group):
            raise StimulusError(f"{case.name}: fill group {name} holds an optional frame")
        check_stall(case, planned, group)
        outcomes = [fill_kept(group)] + [fill_kept(group, jitter) for jitter in range(1, orders + 1)]
        always = set.intersection(*outcomes)
        ever = set.union(*outcomes)
        if len(ever) == len(group):
            raise StimulusError(f"{case.name}: fill group {name} never fills the buffer")
        varying = 0
        for p in group:
            if id(p) not in ever:
                p.kind = DROP_PREDICTED
            elif id(p) not in always:
                p.kind = DROP_OPTIONAL
                varying += 1
        most = max(len(kept) for kept in outcomes)
        case.params["min_drops"] = case.params.get("min_drops", 0) + varying - (most - len(always))


# Prediction
class Planned:
    """A frame as a lane delivers it, with its estimated times in core cycles."""

    def __init__(self, case, frame):
        stream = case.lanes[frame.lane]
        self.frame = frame
        self.lane = frame.lane
        self.sof_line = frame.sof_beat
        self.end_line = frame.end_beat
        self.sof_cycle = stream.cycle_of_beat(stream.lines[frame.sof_beat][0])
        self.end_cycle = stream.cycle_of_beat(stream.lines[frame.end_beat][0])
        self.note = case.notes.get((frame.lane, frame.sof_beat), {})
        self.kind = self.note.get("optional", REQUIRED)
        self.epoch = sum(1 for cycle in core_reset_cycles(case) if cycle <= self.sof_cycle)
        self.offset = offset_at(case, frame.lane, self.sof_cycle)
        self.offset_stamp = self.sof_cycle + self.offset
        releases = [POWER_ON_RELEASE] + sorted(case.core_releases)
        self.stamp = int(round(self.sof_cycle - releases[self.epoch])) + STAMP_AFTER_RELEASE
        self.release = None
        self.meta = None
        self.alternate = None


def core_reset_cycles(case):
    return sorted(event.cycle for event in case.events if event.code == EV_CORE_RESET)


def offset_at(case, lane, cycle):
    offset = 0
    for event in sorted(case.events, key=lambda e: (e.after_drain, e.cycle)):
        if event.after_drain or event.cycle > cycle:
            break
        if event.code == EV_CORE_RESET:
            offset = 0
        elif event.code == EV_CFG and event.keep == 0xFF and event.data >> 56 == ref.OP_WRITE:
            if (event.data >> 32) & 0xFFFF == ref.REG_OFFSET + lane:
                offset = event.data & 0x3F
    return offset


def plan(case):
    planned = []
    for lane in range(ref.LANES):
        planned += [Planned(case, frame) for frame in lane_frames(case, lane)]

    # A frame leaves once every frame of a smaller offset stamp has ended.
    for epoch in sorted({p.epoch for p in planned}):
        latest = 0
        for p in sorted((p for p in planned if p.epoch == epoch), key=lambda p: (p.offset_stamp, p.lane)):
            latest = max(latest, p.end_cycle)
            p.release = latest + 20
    resets = core_reset_cycles(case)
    for p in planned:
        if p.kind == REQUIRED and any(r + CONTEXT_INIT <= p.sof_cycle < r + CONTEXT_INIT + SERVICE_WINDOW
                                      for r in case.core_releases):
            p.kind = SERVICE_OPTIONAL
        later = [r for r in resets if r > p.sof_cycle]
        if later and p.release + OUTPUT_SLACK > later[0] and p.kind == REQUIRED:
            p.kind = RESET_OPTIONAL
    predict_drops(case, planned)
    return planned


DRAIN_BASE = 1 << 40


def timeline(case):
    items = []
    for order, event in enumerate(case.events):
        cycle = DRAIN_BASE + event.cycle if event.after_drain else event.cycle
        if event.code in (EV_CFG, EV_CORE_RESET, EV_LANE_RESET, EV_LANE_RESET_LEVEL, EV_CLOCK_STOP,
                          EV_CLOCK_START):
            items.append((cycle, order, event))
    return sorted(items, key=lambda item: (item[0], item[1]))


def check_margins(case, planned, items):
    """Seed writes may meet frames in flight, which then have two outcomes. Other writes must not."""
    ambiguous = {}
    for index, (cycle, _, event) in enumerate(items):
        if event.code != EV_CFG or event.keep != 0xFF or event.data >> 56 != ref.OP_WRITE:
            continue
        address = (event.data >> 32) & 0xFFFF
        near = [p for p in planned if p.release - 40 <= cycle + 12 and p.release + RELEASE_SLACK >= cycle - 12]
        if address == ref.REG_SEED:
            if near:
                ambiguous[index] = near
        elif (address in (ref.REG_FILTER, ref.REG_IDLE_LIMIT)
              or ref.REG_OFFSET <= address < ref.REG_OFFSET + ref.LANES):
            near += [p for p in planned if abs(p.sof_cycle - cycle) < 200]
            if near:
                raise StimulusError(f"{case.name}: write of {address:#x} at cycle {cycle} meets frame "
                                    f"lane {near[0].lane} line {near[0].sof_line} (SOF {near[0].sof_cycle:.0f}, "
                                    f"released about {near[0].release:.0f})")
    return ambiguous


def quiescent(case, planned, cycle):
    for p in planned:
        if p.sof_cycle <= cycle + 20 and p.release + OUTPUT_SLACK > cycle:
            return False
    return True


def run_model(case, planned, items, ambiguous, jitter=None, omit=(), split=None):
    """Feed the model in one release order. split gives, for each seed write, how many of its
    frames in flight still see the old seed."""
    core = ref.Core(case.tracker_entries, stamp_margin=STAMP_MARGIN)
    prediction = Prediction()
    rng = random.Random(jitter)
    lane_phase = [rng.uniform(0, 3.0) if jitter is not None else 0 for _ in range(ref.LANES)]

    def key(p):
        noise = rng.uniform(0, 2.5) if jitter is not None else 0
        return (p.epoch, p.offset_stamp + lane_phase[p.lane] + noise, p.lane)

    order = sorted((p for p in planned if id(p) not in omit), key=key)
    for lane in range(ref.LANES):
        lines = [p.sof_line for p in order if p.lane == lane]
        if lines != sorted(lines):
            raise StimulusError(f"{case.name}: lane {lane} frames swap under the stamp uncertainty")
    held = {id(p) for group in ambiguous.values() for p in group}
    position = 0
    epoch = 0

    def release(p):
        if p.kind == DROP_PREDICTED:
            core.frame_dropped(p.lane)
            prediction.metas[id(p)] = None
            return
        core.frame_ended(p.frame)
        try:
            meta = core.release(p.frame, now=p.release, stamp=p.stamp,
                                stamp_margin=p.note.get("stamp_margin"))
        except ref.AmbiguousIdle as error:
            raise StimulusError(f"{case.name}: lane {p.lane} line {p.sof_line}: {error}") from None
        prediction.metas[id(p)] = meta
        prediction.order.append(id(p))

    def release_until(cycle):
        nonlocal position
        while position < len(order):
            p = order[position]
            if p.epoch > epoch or p.release >= cycle:
                break
            if id(p) not in held:
                release(p)
            position += 1

    for index, (cycle, _, event) in enumerate(items):
        release_until(cycle)
        if event.code == EV_CORE_RESET:
            while position < len(order) and order[position].epoch == epoch:
                if id(order[position]) not in held:
                    release(order[position])
                position += 1
            core.reset(now=cycle + event.data / 1000 / CORE_NS)
            epoch += 1
            continue
        if event.code != EV_CFG:
            continue
        group = [p for p in order if id(p) in {id(q) for q in ambiguous.get(index, [])}]
        cut = 0 if split is None else min(split.get(index, 0), len(group))
        for p in group[:cut]:
            release(p)
        response = model_command(core, cycle, event)
        for p in group[cut:]:
            release(p)
        if response is not None:
            prediction.reads.append((index, response))
    release_until(float("inf"))
    if position < len(order):
        for p in order[position:]:
            release(p)
    prediction.counters = (core.collisions, core.untracked, core.filtered, core.bad_commands, core.idle_takeovers)
    prediction.core = core
    return prediction


def model_command(core, cycle, event):
    """One configuration beat into the model. A seed write aimed at the end of a pass has the
    outcome of its aim, which the bench confirms with status reads around it."""
    aim = event.info.get("aim", AIM_NONE)
    now = event.info.get("model_cycle") or cycle
    scrub = None
    if aim == AIM_PASS_LAST:
        scrub = True
    elif aim == AIM_PASS_AFTER:
        scrub = False
    elif aim in (AIM_SEED_WRITE_CYCLE, AIM_DURING_PASS) and core.scrub_running(now) is not True:
        raise StimulusError(f"seed write at cycle {cycle} is aimed into a scrub pass that may not run")
    try:
        return core.command(event.data, event.keep, now=now, scrub=scrub)
    except ref.AmbiguousScrub as error:
        raise StimulusError(str(error)) from None


class Prediction:
    def __init__(self):
        self.metas = {}
        self.order = []
        self.reads = []
        self.counters = None
        self.core = None


def predict(case, permutations=16):
    planned = plan(case)
    items = timeline(case)
    ambiguous = check_margins(case, planned, items)
    nominal = run_model(case, planned, items, ambiguous)
    for p in planned:
        p.meta = nominal.metas[id(p)]

    # Frames in flight at a seed write see the old seed or the new one, in release order.
    if ambiguous:
        old = run_model(case, planned, items, ambiguous, split={i: 1 << 30 for i in ambiguous})
        for p in planned:
            if any(p in group for group in ambiguous.values()):
                if (p.meta is None) != (old.metas[id(p)] is None):
                    raise StimulusError(f"{case.name}: lane {p.lane} line {p.sof_line} is filtered under one "
                                        "seed only")
                p.alternate = old.metas[id(p)] if old.metas[id(p)] != p.meta else None
        for index, group in ambiguous.items():
            for cut in range(len(group) + 1):
                mixed = run_model(case, planned, items, ambiguous, split={index: cut})
                for p in planned:
                    if mixed.metas[id(p)] not in (p.meta, p.alternate):
                        raise StimulusError(f"{case.name}: lane {p.lane} line {p.sof_line} depends on when "
                                            "the seed write lands")
                if mixed.counters != nominal.counters:
                    raise StimulusError(f"{case.name}: counters depend on when the seed write lands")

    # The same outcome under every order that the unknown clock phases allow, and without any
    # of the frames that may be dropped.
    rng = random.Random(case.name)
    optional = [p for p in planned if p.kind in (DROP_OPTIONAL, SERVICE_OPTIONAL)]
    for trial in range(permutations):
        omit = {id(p) for p in optional if rng.random() < 0.3} if trial % 2 else set()
        other = run_model(case, planned, items, ambiguous, jitter=trial + 1, omit=omit)
        for p in planned:
            if id(p) not in omit and other.metas[id(p)] != p.meta:
                raise StimulusError(f"{case.name}: lane {p.lane} line {p.sof_line} depends on the order of "
                                    f"frames or on an optional frame (trial {trial})")
        if other.counters != nominal.counters:
            raise StimulusError(f"{case.name}: counters depend on the order of frames (trial {trial})")
    return planned, nominal, items


# Files
OP_COUNT = 0xFF


def hex_line(value, digits):
    return f"{value:0{digits}x}"


def write_file(path, lines, digits):
    with open(path, "w") as handle:
        handle.write(MADE_BY + "\n")
        handle.write(hex_line((OP_COUNT << (4 * digits - 8)) | len(lines), digits) + "\n")
        for value in lines:
            handle.write(hex_line(value, digits) + "\n")


def lane_lines(stream):
    lines = []
    for _, entry in stream.lines:
        if entry[0] == "beat":
            _, valid, ctrl, words = entry
            data = sum(w << (32 * i) for i, w in enumerate(words))
            lines.append((valid << 132) | (ctrl << 128) | data)
        else:
            _, valid, fill, count = entry
            lines.append((0x01 << 136) | (valid << 132) | (0xF << 128) | (fill << 96) | count)
    return lines


def service_bits(case, cycle):
    """Lane service bits that are known at a cycle: (known mask, value)."""
    known = value = 0xF
    events = [e for e in case.events if not e.after_drain]
    for lane in range(ref.LANES):
        bit = 1 << lane
        resets = [e.cycle for e in events if e.code == EV_CORE_RESET
                  or (e.code in (EV_LANE_RESET, EV_LANE_RESET_LEVEL) and (e.data >> 32) & 3 == lane)]
        if any(r <= cycle < r + 900 for r in resets + [0]):
            known &= ~bit
        stops = [e.cycle for e in events if e.code == EV_CLOCK_STOP and (e.data >> 32) & 3 == lane]
        starts = [e.cycle for e in events if e.code == EV_CLOCK_START and (e.data >> 32) & 3 == lane]
        for stop, start in zip(stops, starts):
            if stop <= cycle < start + 900:
                if cycle < start and any(stop < r and r + 900 <= cycle for r in resets):
                    value &= ~bit
                else:
                    known &= ~bit
    return known, value


def read_expectations(case, planned, prediction, items):
    responses = dict(prediction.reads)
    lines = []
    # A refused seed write starts no pass, and a pass of a write in the initialisation starts later
    passes = prediction.core.passes
    # The power-on reset counts as a core reset at cycle 0
    resets = [0] + [cycle for cycle, _, e in items if e.code == EV_CORE_RESET]
    for index, (cycle, _, event) in enumerate(items):
        if event.code != EV_CFG or index not in responses:
            continue
        value = responses[index]
        address = (event.data >> 32) & 0xFFFF
        info = event.info
        mask = (1 << 64) - 1
        settled = event.after_drain or quiescent(case, planned, cycle)
        if event.after_drain:
            # The drain takes at least its quiet time, so the stimulus end is a safe lower bound.
            cycle = max(e.cycle for e in case.events if not e.after_drain)
        epoch_start = max([r for r in resets if r <= cycle], default=0)
        optional_before = {p.lane for p in planned if p.kind in (DROP_OPTIONAL, SERVICE_OPTIONAL)
                           and epoch_start <= p.sof_cycle <= cycle}
        if address == ref.REG_STATUS:
            mask &= ~0xFFFFFFFF
            mask |= 0xFFFFFF0C
            last_reset = max((r for r in resets if r <= cycle), default=None)
            if last_reset is None or cycle > last_reset + 600:
                mask |= ref.STATUS_CONTEXTS_READY
            elif last_reset > 0 and cycle < last_reset + CONTEXT_INIT:
                mask |= ref.STATUS_CONTEXTS_READY
                value &= ~ref.STATUS_CONTEXTS_READY
            # A scrub pass covers one row every second cycle, 4,200 cycles at the most while idle.
            live = [(s, start) for s, start in passes if s >= (last_reset or 0)]
            if not any(s < cycle < start + 4200 for s, start in live):
                mask |= ref.STATUS_SCRUB_RUNNING
            elif any(s < cycle <= start + 100 for s, start in live):
                mask |= ref.STATUS_SCRUB_RUNNING
                value |= ref.STATUS_SCRUB_RUNNING
            if event.after_drain:
                mask |= 0xF0
            else:
                known, service = service_bits(case, cycle)
                mask |= known << 4
                value = (value & ~0xF0) | (service << 4)
        elif (address in (ref.REG_FREE_PAGES, ref.REG_IDLE_TAKEOVERS)
              or ref.REG_RECEIVED <= address <= ref.REG_FILTERED):
            if not settled:
                mask &= ~0xFFFFFFFF
            lane = address & 3
            if (ref.REG_RECEIVED <= address < ref.REG_RECEIVED + 8 and lane in optional_before
                    and info.get("adjust", ADJUST_NONE) == ADJUST_NONE):
                mask &= ~0xFFFFFFFF
        if info.get("mask") is not None:
            mask &= (0xFFFFFFFF << 32) | info["mask"]
        lines.append((mask << 64) | (value & mask))
        lines.append((info.get("lane", 0) << 8) | info.get("adjust", ADJUST_NONE))
    return lines


def record_expectations(case, planned, lane):
    lines = []
    for p in sorted((p for p in planned if p.lane == lane), key=lambda p: p.sof_line):
        if p.meta is None:
            continue
        frame = p.frame
        mask = ((1 << 128) - 1) & ~0xFFFFFFFF
        length_min = length_max = frame.length
        if frame.tag.get("flexible"):
            length_min, length_max = frame.length_min, frame.length_max
            mask &= ~ref.field_mask("length")
            if length_min < 24:
                raise StimulusError(f"{case.name}: lane {lane} line {p.sof_line} may lose its header")
        if frame.length < 24:
            mask &= ~ref.field_mask("bank", "row")
        note = p.note
        meta = p.meta
        if note.get("stamp_unit"):
            mask |= 0xFFFF0000
            meta |= (p.stamp >> ref.IDLE_UNIT_SHIFT) << ref.IDLE_UNIT_SHIFT
        # Lines count from 1 in the bench, after the count line
        control = ((p.sof_line + 1) | (frame.first_word << 32) | ((p.end_line + 1) << 64) | (length_min << 96)
                   | (length_max << 108) | ((p.alternate is not None) << 120) | (p.kind << 121)
                   | (p.epoch << 124))
        extra = (note.get("group", 0) | (int(note.get("rate", False)) << 16)
                 | (int(note.get("deadline", False)) << 17) | (int(len(frame.words) < 4) << 18)
                 | (int(note.get("fixed", False)) << 19)
                 | (int(note.get("behind_cut") == len(frame.words)) << 20))
        lines += [meta, mask, p.alternate or 0, control, extra]
    return lines


def write_case(case, permutations=16):
    planned, prediction, items = predict(case, permutations)
    for check in case.checks:
        check(planned)
    directory = os.path.join(CASES, case.name)
    os.makedirs(directory, exist_ok=True)
    for name in os.listdir(directory):
        os.remove(os.path.join(directory, name))
    for lane in range(ref.LANES):
        write_file(os.path.join(directory, f"lane{lane}.hex"), lane_lines(case.lanes[lane]), 36)
        write_file(os.path.join(directory, f"expect{lane}.hex"), record_expectations(case, planned, lane), 32)

    events = []
    for lane in range(ref.LANES):
        events.append((EV_PPM, 0, 0, 0, (lane << 32) | (case.ppm[lane] & 0xFFFFFFFF)))
    last = max(stream.cycle_of_beat(stream.beats) for stream in case.lanes)
    events.append((EV_WATCHDOG, 0, 0, 0, int(case.params.get("watchdog", last + 60000))))
    events.append((EV_DEADLINE, 0, 0, 0, case.params.get("deadline", OUTPUT_SLACK)))
    events.append((EV_PHASE, 0, 0, 0, case.params.get("phase_ps", 0)))
    events.append((EV_MIN_DROPS, 0, 0, 0, case.params.get("min_drops", 0)))
    ordered = sorted(enumerate(case.events), key=lambda pair: (pair[1].after_drain, pair[1].cycle, pair[0]))
    for _, event in ordered:
        events.append((event.code, event.cycle, event.arg, event.keep, event.data))
    event_lines = [(code << 120) | ((cycle & 0xFFFFFFFF) << 88) | ((arg & 0xFFFF) << 72) | (keep << 64)
                   | (data & ((1 << 64) - 1)) for code, cycle, arg, keep, data in events]
    write_file(os.path.join(directory, "events.hex"), event_lines, 32)
    write_file(os.path.join(directory, "reads.hex"), read_expectations(case, planned, prediction, items), 32)
    records = sum(1 for p in planned if p.meta is not None)
    print(f"{case.name}: {records} records, {len(prediction.reads)} reads, "
          f"{max(s.beats for s in case.lanes)} lane cycles")
    return planned, prediction


# Runs
SWEEP = list(range(65))
LONG_SIZES = (128, 256, 512, 1024, 2048, 2112)
LINK_PORTS = {0: ((0x010100, 0x010200), (0x020100,)), 1: ((0x030100,), (0x040100, 0x040200))}
SEP = 24


class Flow:
    """One exchange of a workload as the frames that it still has to send."""

    def __init__(self, case, link, rng, sizes, at):
        initiators, targets = LINK_PORTS[link]
        type_byte = rng.choice((ref.TYPE_FCP, ref.TYPE_NVME))
        self.exchange = case.exchange(type_byte, rng.choice(initiators), rng.choice(targets), at=at)
        self.write = rng.random() < 0.5
        init_lane, target_lane = 2 * link, 2 * link + 1
        count = rng.randrange(2, 7)
        steps = [("command", init_lane)]
        if self.write:
            steps.append(("xfer_rdy", target_lane))
            steps += [("data", init_lane)] * count
        else:
            steps += [("data", target_lane)] * count
        steps.append(("response", target_lane))
        self.steps = steps
        self.ready = 0
        self.data_seq = None
        self.data_cnt = 0
        self.sizes = sizes
        self.span = None

    def next_lane(self):
        return self.steps[0][1] if self.steps else None

    def opens_sequence(self):
        return bool(self.steps) and self.steps[0][0] == "data" and self.data_seq is None

    def frame(self, rng):
        kind, _ = self.steps.pop(0)
        exchange = self.exchange
        if kind == "command":
            return exchange.command(rng, self.write)
        if kind == "xfer_rdy":
            return exchange.xfer_rdy(rng)
        if kind == "response":
            return exchange.response(rng)
        if self.data_seq is None:
            self.data_seq = exchange.seq_id()
        last = not self.steps or self.steps[0][0] != "data"
        header, payload = exchange.data(rng, next(self.sizes), not self.write, self.data_seq, self.data_cnt, last)
        self.data_cnt += 1
        return header, payload


def sizes(rng, long_every=7):
    count = 0
    while True:
        for size in SWEEP:
            count += 1
            yield rng.choice(LONG_SIZES) if count % long_every == 0 else size


def traffic(case, until_cycle, flows_per_link=10, rate=False, deadline=False, gap=6, sizes_source=None,
            links=(0, 1), background=True):
    """Exchanges on the given links at line rate until a cycle. A lane with no exchange frame
    ready sends a frame of protocol other."""
    rng = case.rng
    size_iter = sizes_source or sizes(rng)
    flows = {link: [] for link in links}
    lanes = [lane for link in links for lane in (2 * link, 2 * link + 1)]
    note = dict(rate=rate, deadline=deadline)
    while True:
        lane = min(lanes, key=lambda n: case.lanes[n].cycle_of_beat(case.lanes[n].beats))
        stream = case.lanes[lane]
        now = stream.cycle_of_beat(stream.beats)
        if now >= until_cycle:
            break
        link = lane // 2
        while len(flows[link]) < flows_per_link:
            flows[link].append(Flow(case, link, rng, size_iter, now))
        stamp = now + case.offsets[lane]
        # A new sequence waits while TRACKER_ENTRIES - 1 may be open, so that every release finds
        # a free or ended entry. With the tracker full, whether a frame is untracked would depend
        # on the order between lanes.
        room = open_sequences(case, stamp) < case.tracker_entries - 1
        ready = [f for f in flows[link] if f.next_lane() == lane and f.ready <= now
                 and (room or not f.opens_sequence())]
        if not ready:
            if background:
                case.other_frame(lane, next(size_iter) % 65, gap=gap, note=note)
            else:
                stream.idle(1)
            continue
        flow = rng.choice(ready)
        opening = flow.opens_sequence()
        header, payload = flow.frame(rng)
        case.send(lane, header, payload, gap=gap, note=note)
        if opening:
            flow.span = [stamp, None]
            case.sequence_spans.append(flow.span)
        elif header.r_ctl == ref.R_CTL_DATA and header.f_ctl & ref.F_CTL_END_SEQUENCE:
            flow.span[1] = stamp
        if flow.next_lane() is None:
            case.close(flow.exchange, stamp)
            flows[link].remove(flow)
        elif flow.next_lane() != lane:
            flow.ready = stamp + SEP - case.offsets[flow.next_lane()] + 8
    return flows


def open_sequences(case, stamp):
    """Sequences that may be open within SEP of a new one that starts at this offset stamp. A
    sequence counts from its first data frame to SEP after its last."""
    return sum(1 for start, end in case.sequence_spans if end is None or end + 2 * SEP > stamp)


def set_offsets(case, offsets, cycle=60):
    case.offsets = list(offsets)
    for lane, offset in enumerate(offsets):
        case.write(cycle, ref.REG_OFFSET + lane, offset)


def finish(case, drain_limit=20000):
    case.sync_lanes()
    case.drain(drain_limit)
    case.final_reads()


def case_workload():
    case = Case("workload", seed=11, ppm=(100, -100, -100, 100))
    set_offsets(case, (0, 6, 13, 21))
    traffic(case, START_CYCLE + 9000, rate=True)
    finish(case)
    return case


HOST_A = 0x010100
TARGET_A = 0x020100
HOST_B = 0x030100
TARGET_B = 0x040100


class Steps:
    """Directed frames, each alone in time unless sent as a burst."""

    def __init__(self, case, gap=60):
        self.case = case
        self.gap = gap

    def frame(self, lane, header, payload, gap=None, **options):
        line = self.case.send(lane, header, payload, **options)
        self.case.sync_lanes(self.case.now_cycle() + (self.gap if gap is None else gap))
        return line

    def wait(self, cycles):
        return self.case.sync_lanes(self.case.now_cycle() + cycles)

    def burst(self, frames, lane=0, holder_lane=3):
        """Frames on one lane that leave back to back: they wait behind a maximum frame of
        another lane with an earlier stamp."""
        case = self.case
        start = case.sync_lanes()
        case.other_frame(holder_lane, 2112, gap=6)
        holder_end = case.lanes[holder_lane].beats
        case.lanes[lane].idle_to_cycle(start + 30)
        for header, payload in frames:
            case.send(lane, header, payload, gap=2)
        case.lanes[lane].flush()
        if case.lanes[lane].beats + EDGE_BEATS + 4 >= holder_end:
            raise StimulusError(f"{case.name}: burst of {len(frames)} frames outlasts its holder")
        self.wait(self.gap)


def case_align():
    """Frames entering all lanes in the same beat, with the SOF in every word position."""
    case = Case("align", seed=3, ppm=(100, -100, 100, -100))
    case.params["phase_ps"] = 1000
    rng = case.rng
    beat = case.lanes[0].beats + 8
    group = 1
    patterns = [[(g + lane) % 4 for lane in range(4)] for g in range(4)]
    patterns += [[position] * 4 for position in range(4)]
    patterns += [[3 - (g + lane) % 4 for lane in range(4)] for g in range(4)]
    for round_index in range(3):
        for positions in patterns:
            for lane in range(ref.LANES):
                case.lanes[lane].idle_to_beat(beat)
                type_byte = (ref.TYPE_FCP, ref.TYPE_NVME, 0x01)[(group + lane) % 3]
                exchange = case.exchange(type_byte, HOST_A + lane, TARGET_A)
                if (group + lane) % 2:
                    header, payload = exchange.command(rng)
                else:
                    header, payload = exchange.data(rng, rng.choice((0, 4, 28, 60, 200)), lane % 2, 1, 0, True)
                sof = ref.SOF_ORDER[(group + lane + round_index) % 8]
                case.send(lane, header, payload, position=positions[lane], sof=sof, note=dict(group=group))
            group += 1
            beat += 37 + (group % 5)
    finish(case)
    return case


def case_exchanges():
    case = Case("exchanges", seed=5)
    rng = case.rng
    steps = Steps(case)

    # Idle takeover, first part. Six exchanges open their rows early in the first unit of the
    # idle field (stamps below 65,536), the fifth is closed, and a command of another exchange
    # on the first row collides under an idle limit of 1.
    case.write(100, ref.REG_IDLE_LIMIT, 1)
    case.read(102, ref.REG_IDLE_LIMIT)
    holders = [case.exchange(ref.TYPE_FCP, HOST_A + 0x10, TARGET_A) for _ in range(6)]
    rivals = []
    for holder in holders:
        bank, row, _ = holder.index()
        rivals.append(case.exchange(ref.TYPE_NVME, HOST_B + 0x10, TARGET_B, avoid=False, bank=bank, row=row))
    case.sync_lanes(POWER_ON_RELEASE + STAMP_MARGIN + 500)
    for holder in holders:
        steps.frame(0, *holder.command(rng, True))
    steps.frame(1, *holders[4].response(rng))
    steps.frame(2, *rivals[0].command(rng, True))

    # Both directions of FCP and FC-NVMe exchanges reach one context
    for type_byte, init_lane, target_lane in ((ref.TYPE_FCP, 0, 1), (ref.TYPE_FCP, 2, 3), (ref.TYPE_NVME, 1, 0),
                                              (ref.TYPE_NVME, 3, 2)):
        for write in (True, False):
            exchange = case.exchange(type_byte, HOST_A + init_lane, TARGET_A + target_lane)
            steps.frame(init_lane, *exchange.command(rng, write))
            if write:
                steps.frame(target_lane, *exchange.xfer_rdy(rng, 3000))
                data_lane, from_responder = init_lane, False
            else:
                data_lane, from_responder = target_lane, True
            seq_id = exchange.seq_id()
            for count, size in enumerate((2048, 900, 52)):
                steps.frame(data_lane, *exchange.data(rng, size, from_responder, seq_id, count, count == 2))
            steps.frame(target_lane, *exchange.response(rng))
            # After the response the context stays closed
            steps.frame(data_lane, *exchange.data(rng, 16, from_responder, seq_id, 3, True))
            # The same identifiers start again
            steps.frame(init_lane, *exchange.command(rng, write))
            steps.frame(target_lane, *exchange.response(rng))
            case.close(exchange)

    # Relative offsets: a gap, a repeat, fill bytes, and a data frame of another information unit
    exchange = case.exchange(ref.TYPE_FCP, HOST_B, TARGET_B)
    steps.frame(2, *exchange.command(rng, True))
    seq_id = exchange.seq_id()
    steps.frame(2, *exchange.data(rng, 64, False, seq_id, 0, False))
    steps.frame(2, *exchange.data(rng, 64, False, seq_id, 1, False, parameter=exchange.offset + 128))
    steps.frame(2, *exchange.data(rng, 13, False, seq_id, 2, False))
    steps.frame(2, *exchange.data(rng, 7, False, seq_id, 3, False))
    steps.frame(2, *exchange.data(rng, 40, False, seq_id, 4, False, parameter=0))
    steps.frame(2, *exchange.data(rng, 40, False, seq_id, 5, True))
    for r_ctl in (0x02, 0x03, 0x04, 0x00):
        header = exchange.header(r_ctl, True, exchange.seq_id(), 0)
        steps.frame(3, header, rng.randbytes(12))
    # A basic link service frame of the exchange is protocol other and still finds the context
    header = exchange.header(0x81, False, exchange.seq_id(), 0, type_byte=0x00)
    steps.frame(2, header, rng.randbytes(12))
    # A command of an open exchange starts it again
    steps.frame(2, *exchange.command(rng, False))
    steps.frame(3, *exchange.data(rng, 100, True, exchange.seq_id(), 0, True))
    steps.frame(3, *exchange.response(rng))
    case.close(exchange)

    # Two open exchanges on one row: the second command collides, and its frames find no context
    first = case.exchange(ref.TYPE_FCP, HOST_A, TARGET_A)
    bank, row, _ = first.index()
    second = case.exchange(ref.TYPE_NVME, HOST_B, TARGET_B, avoid=False, bank=bank, row=row)
    steps.frame(0, *first.command(rng, True))
    steps.frame(2, *second.command(rng, True))
    steps.frame(3, *second.xfer_rdy(rng))
    steps.frame(2, *second.data(rng, 32, False, second.seq_id(), 0, True))
    steps.frame(1, *first.xfer_rdy(rng))
    steps.frame(0, *first.data(rng, 32, False, first.seq_id(), 0, True))
    steps.frame(1, *first.response(rng))
    # The row is closed now, so the second exchange takes it and the first one no longer finds it
    steps.frame(2, *second.command(rng, False))
    steps.frame(0, *first.data(rng, 32, False, first.seq_id(), 0, True))
    steps.frame(3, *second.data(rng, 32, True, second.seq_id(), 0, True))
    steps.frame(3, *second.response(rng))
    case.close(first)

    # Same-exchange headers at distances 1 to 6, back to back, without and with bank conflicts
    for conflict in (False, True):
        pairs = []
        for distance in range(1, 7):
            main = case.exchange(ref.TYPE_FCP, HOST_A, TARGET_A)
            bank = main.index()[0]
            fillers = [case.exchange(ref.TYPE_NVME, HOST_B, TARGET_B, bank=bank if conflict else None,
                                     exclude=() if conflict else tuple((bank, r) for r in range(256)))
                       for _ in range(distance - 1)]
            for exchange in [main] + fillers:
                steps.frame(0, *exchange.command(rng, True), gap=20)
                exchange.data_seq = exchange.seq_id()
                exchange.data_cnt = 0
            pairs.append((main, fillers))
        steps.wait(200)
        frames = []
        for main, fillers in pairs:
            frames.append(main.data(rng, 8, False, main.data_seq, main.data_cnt, False))
            main.data_cnt += 1
            for filler in fillers:
                frames.append(filler.data(rng, 4, False, filler.data_seq, filler.data_cnt, False))
                filler.data_cnt += 1
            frames.append(main.data(rng, 8, False, main.data_seq, main.data_cnt, False))
            main.data_cnt += 1
        steps.burst(frames)
        # Each exchange once more, alone, to show what its context holds
        for main, fillers in pairs:
            for exchange in [main] + fillers:
                steps.frame(1, *exchange.data(rng, 4, True, exchange.data_seq, exchange.data_cnt, True), gap=20)
                steps.frame(1, *exchange.response(rng), gap=20)
                case.close(exchange)

    # A command and its response back to back, then the next command on the same identifiers
    exchange = case.exchange(ref.TYPE_FCP, HOST_A, TARGET_A)
    frames = [exchange.command(rng, True), exchange.response(rng), exchange.command(rng, False),
              exchange.data(rng, 12, True, exchange.seq_id(), 0, True), exchange.response(rng)]
    steps.burst(frames)

    # One unit behind. Lanes 2 and 3 have offset 63, so a command that they stamp just before the
    # first unit boundary leaves after a data frame of its row that lane 0 or 1 stamps just after
    # it. The gap then reads as 65,535 units, which is not idle, and the command collides under
    # limit 1. The long frame on lane 0 holds everything back, so its command leaves straight
    # behind it and meets the row in stage 9. The short frame on lane 1 leaves well ahead of its
    # command, which then reads the row from its bank. The bench checks that each pair's stamps
    # fall on either side of the boundary.
    unit_start = POWER_ON_RELEASE - STAMP_AFTER_RELEASE + (1 << ref.IDLE_UNIT_SHIFT)
    pairs = []
    for command_lane, data_lane, size, ahead in ((2, 0, 256, BOUNDARY_MARGIN + 4),
                                                 (3, 1, 16, BOUNDARY_MARGIN)):
        holder = case.exchange(ref.TYPE_FCP, HOST_A + 0x20 + data_lane, TARGET_A)
        bank, row, _ = holder.index()
        rival = case.exchange(ref.TYPE_NVME, HOST_B + 0x20 + data_lane, TARGET_B, avoid=False, bank=bank,
                              row=row)
        pairs.append((command_lane, data_lane, size, ahead, holder, rival))
    case.sync_lanes(unit_start - 6000)
    for _, data_lane, _, _, holder, _ in pairs:
        steps.frame(data_lane, *holder.command(rng, True))
    case.sync_lanes(unit_start - 3000)
    for command_lane in (2, 3):
        case.write(case.now_cycle(), ref.REG_OFFSET + command_lane, 63)
        case.read(case.now_cycle() + 2, ref.REG_OFFSET + command_lane)
    boundary_lines = []
    for command_lane, data_lane, size, ahead, holder, rival in pairs:
        case.lanes[command_lane].idle_to_cycle(unit_start - BOUNDARY_MARGIN - 2)
        command_line = case.send(command_lane, *rival.command(rng, True),
                                 note=dict(stamp_margin=BOUNDARY_MARGIN // 2, stamp_unit=True))
        case.lanes[data_lane].idle_to_cycle(unit_start + ahead - 2)
        data_line = case.send(data_lane, *holder.data(rng, size, False, holder.seq_id(), 0, True),
                              note=dict(stamp_unit=True))
        boundary_lines.append(((command_lane, command_line), (data_lane, data_line)))
    case.sync_lanes(unit_start + 800)
    for command_lane in (2, 3):
        case.write(case.now_cycle(), ref.REG_OFFSET + command_lane, 0)
        case.read(case.now_cycle() + 2, ref.REG_OFFSET + command_lane)

    def one_unit_behind(planned):
        frames = {(p.lane, p.sof_line): p for p in planned}
        unit = 1 << ref.IDLE_UNIT_SHIFT
        margin = BOUNDARY_MARGIN // 2
        for command_key, data_key in boundary_lines:
            command, data = frames[command_key], frames[data_key]
            if not (command.stamp + margin < unit <= data.stamp - margin
                    and command.offset_stamp > data.offset_stamp + margin):
                raise StimulusError(f"{case.name}: boundary command at stamp {command.stamp}, data frame at "
                                    f"{data.stamp}")
            if ref.unpack_meta(command.meta)["collision"] != 1:
                raise StimulusError(f"{case.name}: boundary command on lane {command.lane} does not collide")
    case.checks.append(one_unit_behind)

    # Idle takeover, second part, in the second unit. A data frame renews the second row, and a
    # frame with a CRC error does not renew the third.
    case.sync_lanes(unit_start + STAMP_MARGIN + 500)
    steps.frame(0, *holders[1].data(rng, 16, False, holders[1].seq_id(), 0, True))
    steps.frame(0, *holders[2].data(rng, 16, False, holders[2].seq_id(), 0, True), corrupt=True)

    def idle_limit(value):
        steps.wait(300)
        case.write(case.now_cycle(), ref.REG_IDLE_LIMIT, value)
        case.read(case.now_cycle() + 2, ref.REG_IDLE_LIMIT)
        steps.wait(300)

    # Limit 0 never takes a row, and limit 2 is not reached after one unit
    idle_limit(0)
    steps.frame(2, *rivals[0].command(rng, True))
    idle_limit(2)
    steps.frame(2, *rivals[3].command(rng, True))
    idle_limit(1)
    # Rows idle for one unit are taken, the renewed one is not. A closed row and an exchange's
    # own row are taken as before, without counting.
    steps.frame(2, *rivals[0].command(rng, True))
    steps.frame(3, *rivals[0].xfer_rdy(rng))
    steps.frame(0, *holders[0].data(rng, 16, False, holders[0].seq_id(), 0, True))
    for index in (1, 2, 3, 4):
        steps.frame(2, *rivals[index].command(rng, True))
    steps.frame(0, *holders[5].command(rng, True))
    steps.wait(800)
    case.read(case.now_cycle(), ref.REG_IDLE_TAKEOVERS)
    case.read(case.now_cycle(), ref.REG_COLLISIONS)
    for exchange in (rivals[0], holders[1], rivals[2], rivals[3], rivals[4], holders[5]):
        steps.frame(1, *exchange.response(rng))
    finish(case)
    return case


def case_tracker():
    case = Case("tracker", seed=7)
    rng = case.rng
    steps = Steps(case)
    exchange = case.exchange(ref.TYPE_FCP, HOST_A, TARGET_A)
    steps.frame(0, *exchange.command(rng, True))

    def data(seq_id, count, end=False, lane=0, **options):
        header, payload = exchange.data(rng, 8, False, seq_id, count, end, parameter=0)
        return steps.frame(lane, header, payload, **options)

    # Both directions of one exchange on SEQ_ID 0: a responder frame with SEQ_CNT 0 after the
    # command is no repeat, even without an SOFi, and interleaved sequences stay apart
    reply = case.exchange(ref.TYPE_FCP, HOST_B, TARGET_B)
    steps.frame(0, *reply.command(rng, False, seq_id=0))
    for count in range(3):
        steps.frame(1, *reply.data(rng, 8, True, 0, count, count == 2), sof="SOFn3")
    pair = case.exchange(ref.TYPE_FCP, HOST_B, TARGET_B)
    steps.frame(0, *pair.command(rng, False, seq_id=0))
    for count in range(3):
        steps.frame(0, *pair.data(rng, 8, False, 0, count, count == 2))
        steps.frame(1, *pair.data(rng, 8, True, 0, count, count == 2))

    # SEQ_ID reuse, with every SOF code. A new first frame restarts the entry unflagged, and a
    # repeated SOFn frame is still retransmitted.
    def reuse(seq_id, count, sof, end=False):
        header, payload = pair.data(rng, 8, False, seq_id, count, end, parameter=0)
        return steps.frame(0, header, payload, sof=sof)

    for count in range(3):
        reuse(20, count, "SOFi3" if count == 0 else "SOFn3", count == 2)
    reuse(20, 0, "SOFi1")
    reuse(20, 1, "SOFn1")
    reuse(20, 1, "SOFn1")
    reuse(20, 2, "SOFn3", True)
    # A first frame that arrives twice reads as a new sequence
    reuse(21, 0, "SOFi2")
    reuse(21, 0, "SOFi2")
    reuse(21, 1, "SOFn2")
    reuse(21, 2, "SOFn2", True)
    # An entry opened by an SOFn frame flags its late first frame, and restarts on the next one
    reuse(22, 5, "SOFn3")
    reuse(22, 0, "SOFc1")
    reuse(22, 0, "SOFc1")
    reuse(22, 1, "SOFf")
    reuse(22, 1, "SOFf")
    reuse(22, 2, "SOFn3", True)
    # An ended entry restarted outside its window by an SOFn frame has not seen a first frame
    reuse(23, 0, "SOFi3")
    reuse(23, 1, "SOFn3", True)
    reuse(23, 300, "SOFn3")
    reuse(23, 0, "SOFi3")
    reuse(23, 0, "SOFi3")
    reuse(23, 1, "SOFn3", True)

    # 0, 1, 2, 3 ended, then 2 again is retransmitted
    for count in range(4):
        data(10, count, count == 3)
    data(10, 2)
    # 0, 1, 3 ended, then the late 2
    for count in (0, 1, 3):
        data(11, count, count == 3)
    data(11, 2)
    data(11, 2)
    # Gaps past the bitmap, and far below the window
    data(12, 0)
    data(12, 100)
    data(12, 37)
    data(12, 99)
    data(12, 101)
    data(12, 40000)
    data(12, 100, True)
    # A new sequence on the same identifier after an ended one
    for count in range(200, 204):
        data(13, count, count == 203)
    data(13, 0)
    data(13, 1)
    data(13, 0, True)
    # The count wraps
    data(14, 0xFFFE)
    data(14, 0xFFFF)
    data(14, 0)
    data(14, 0xFFFF, True)

    # A full tracker: one open sequence an entry, then one more is untracked. Every entry before
    # this is ended, so the open sequences take all of them.
    entries = case.tracker_entries
    if not 8 <= entries <= 64:
        raise StimulusError(f"tracker: {entries} entries is outside the 8 to 64 that the block allows")
    full = [100 + index for index in range(entries)]
    probe, reused = full[-1], full[-2]
    for seq_id in full:
        data(seq_id, 0, gap=12)
    data(200, 0)
    data(200, 1)
    data(probe, 1)
    data(probe, 1)
    # An ended entry is taken again by the next new sequence, and its old sequence is then lost
    data(reused, 1, True)
    data(201, 0)
    data(reused, 1)
    data(202, 0)

    # One sequence at distances 1 to 4 behind an allocation, with a full tracker. Each round
    # ends one entry, which the allocation takes, so the frame after it is untracked.
    # Open entries that no round ends
    fillers = ([full[0]] + full[5:-2] + [probe])[:3]
    for distance in range(1, 5):
        data(full[distance], 1, True)
        steps.wait(100)
        new_seq = 210 + distance
        frames = [exchange.data(rng, 4, False, new_seq, 0, False, parameter=0)]
        frames += [exchange.data(rng, 4, False, fillers[k], 1 + distance, False, parameter=0)
                   for k in range(distance - 1)]
        frames.append(exchange.data(rng, 4, False, 230 + distance, 0, False, parameter=0))
        frames.append(exchange.data(rng, 4, False, new_seq, 1, False, parameter=0))
        frames.append(exchange.data(rng, 4, False, new_seq, 1, False, parameter=0))
        steps.burst(frames)
        data(new_seq, 0)
        data(230 + distance, 1)

    # The same in a tracker with room: every open entry is ended first
    for seq_id in full + [201] + [210 + distance for distance in range(1, 5)]:
        data(seq_id, 9, True, gap=12)
    for distance in range(1, 5):
        seq_id = 240 + distance
        frames = [exchange.data(rng, 4, False, seq_id, 0, False, parameter=0)]
        frames += [exchange.data(rng, 4, False, 170 + distance * 4 + k, 0, True, parameter=0)
                   for k in range(distance - 1)]
        frames.append(exchange.data(rng, 4, False, seq_id, 1, False, parameter=0))
        frames.append(exchange.data(rng, 4, False, seq_id, 0, False, parameter=0))
        steps.burst(frames)
        data(seq_id, 1)

    # Ageing: an entry left alone for 15 ticks is freed, one touched every 8,000 cycles is kept
    data(30, 0)
    data(30, 1)
    data(31, 0)
    data(31, 1)
    for _ in range(2):
        steps.wait(8600)
        data(31, 2 + _)
    data(30, 1)
    data(31, 1)
    finish(case)
    return case


def case_errors():
    case = Case("errors", seed=9)
    rng = case.rng
    steps = Steps(case)
    first = case.exchange(ref.TYPE_FCP, HOST_A, TARGET_A)
    for _ in range(1000):
        second = Exchange(case, ref.TYPE_FCP, HOST_A, TARGET_A, first.ox_id ^ 0x0001)
        if second.index()[:2] != first.index()[:2]:
            break
        first = case.exchange(ref.TYPE_FCP, HOST_A, TARGET_A)
    steps.frame(0, *first.command(rng, True))
    steps.frame(0, *second.command(rng, True))
    seq_a, seq_b = first.seq_id(), second.seq_id()
    count = {"a": 0, "b": 0}

    def both():
        steps.frame(0, *first.data(rng, 32, False, seq_a, count["a"], False))
        count["a"] += 1
        steps.frame(1, *second.data(rng, 32, False, seq_b, count["b"], False))
        count["b"] += 1

    both()
    # CRC error: a bit error turns the OX_ID of the first exchange into the second's
    header, payload = first.data(rng, 32, False, seq_a, count["a"], False)
    first.offset -= 32
    words = frame_words(header, payload)
    words[4] ^= 0x00000100
    steps.frame(0, None, None, words=words, sof="SOFn3", eof="EOFn")
    both()
    # Aborted and invalidated frames
    for eof in ("EOFa", "EOFni"):
        header, payload = first.data(rng, 32, False, seq_a, count["a"], False)
        first.offset -= 32
        steps.frame(0, header, payload, eof=eof)
        both()
    # Cut short by the next SOF, which starts its own frame normally
    header, payload = first.data(rng, 32, False, seq_a, count["a"], False)
    first.offset -= 32
    case.send(0, header, payload, eof=None, gap=0)
    both()
    # Longer than 535 words: cut at 535, the rest up to the EOF is dropped
    header, payload = first.data(rng, 2132, False, seq_a, count["a"], False)
    first.offset -= 2132
    steps.frame(0, header, payload)
    both()
    # The largest legal frame
    steps.frame(0, *first.data(rng, 2112, False, seq_a, count["a"], False))
    count["a"] += 1
    both()
    # A lane with no word for 64 core cycles closes its frame
    header, payload = first.data(rng, 600, False, seq_a, count["a"], False)
    first.offset -= 600
    steps.frame(0, header, payload, gaps={120: 120})
    both()
    # A lane reset in mid-frame
    header, payload = second.data(rng, 1500, False, seq_b, count["b"], False)
    second.offset -= 1500
    line = case.send(1, header, payload)
    stream = case.lanes[1]
    release = case.lane_reset(1, stream.cycle_of_beat(stream.lines[line][0] + 40))
    case.service(1, release + 200)
    steps.wait(100)
    both()
    # Headers shorter than 24 bytes
    for words in (3, 5):
        header, _ = first.data(rng, 0, False, seq_a, count["a"], False)
        body = header.to_bytes()[:4 * words]
        steps.frame(2, None, None, words=ref.bytes_to_words(body + ref.fc_crc(body).to_bytes(4, "little")))
    both()
    # Fill words and broken ordered sets inside a frame, none of which ends it
    broken = [ref.R_RDY, ref.ordered_set(0xB5, 0x56, byte0=0xBD), ref.ordered_set(0xB5, 0x56, byte3=0x57),
              ref.ordered_set(0xB5, 0x12), ref.ordered_set(0x95, 0xD5, byte3=0xD4), ref.ARB_FF]
    steps.frame(0, *first.data(rng, 64, False, seq_a, count["a"], False),
                extra={2: broken[:3], 7: broken[3:], 12: [ref.IDLE]})
    count["a"] += 1
    both()
    # Fill words between the CRC and the EOF. The frame's words fill its last entry at the end
    # of a beat, so the EOF in the next beat settles that entry from any of its four positions.
    for lane in range(ref.LANES):
        for fill in range(5):
            header, payload = first.data(rng, 20, False, seq_a, count["a"], False)
            first.offset -= 20
            words = frame_words(header, payload)
            steps.frame(lane, header, None, words=words, position=3, extra={len(words): [ref.IDLE] * fill})
    both()
    # Frames of one and two data words, and an SOF directly followed by its EOF
    for lane in range(ref.LANES):
        for words in ([], [0x00000000], [rng.getrandbits(32)], [rng.getrandbits(32), 0x0BADF00D]):
            steps.frame(lane, None, None, words=words, sof="SOFi3", eof="EOFt")
    both()
    # Words outside frames, an EOF alone and beats without valid
    stream = case.lanes[0]
    stream.raw_beat(1, 0x0, [0x11111111, 0x22222222, 0x33333333, 0x44444444])
    stream.raw_beat(1, 0xF, [ref.eof_word("EOFt"), ref.IDLE, ref.eof_word("EOFn"), ref.IDLE])
    stream.raw_beat(0, 0xF, [ref.sof_word("SOFi3")] * 4)
    stream.raw_beat(0, 0x0, [0x55555555] * 4)
    stream.raw_beat(1, 0x0, [0x66666666] * 4)
    both()
    # Frames two words apart
    for _ in range(3):
        case.send(0, *first.data(rng, 12, False, seq_a, count["a"], False), gap=2)
        count["a"] += 1
    steps.wait(60)
    both()
    # CRC errors on other lanes and protocols, for the counters
    other = case.exchange(ref.TYPE_NVME, HOST_B, TARGET_B)
    steps.frame(3, *other.command(rng), corrupt=True)
    steps.frame(2, *other.command(rng))
    steps.frame(3, *other.xfer_rdy(rng), corrupt=True)
    steps.frame(3, *other.xfer_rdy(rng))
    both()
    finish(case)
    return case


def background(case, lanes, until_cycle, sizes_list=(0, 12, 28, 60), note=None, gap=6):
    """Frames of protocol other on some lanes up to a cycle. A size of None stands for a frame
    of one zero data word, which is the CRC of no bytes."""
    rng = case.rng
    while True:
        lane = min(lanes, key=lambda n: case.lanes[n].cycle_of_beat(case.lanes[n].beats))
        stream = case.lanes[lane]
        if stream.cycle_of_beat(stream.beats) >= until_cycle:
            break
        size = rng.choice(sizes_list)
        if size is None:
            case.send(lane, None, None, words=[0], sof="SOFi3", eof="EOFt", gap=gap, note=note)
        else:
            case.other_frame(lane, size, gap=gap, note=note)


def long_frame(case, lane, size=1500, note=None):
    """A frame of protocol other long enough to be cut in its middle. Returns its SOF line and the
    beats of its middle."""
    line = case.other_frame(lane, size, note=note)
    stream = case.lanes[lane]
    start = stream.lines[line][0]
    if stream.beats - start < 40:
        raise StimulusError(f"{case.name}: frame of {size} bytes is too short to cut")
    return line, start + 16, stream.beats - 16


def case_resets():
    case = Case("resets", seed=13)
    rng = case.rng

    # An exchange open before a core reset
    exchange = case.exchange(ref.TYPE_FCP, HOST_A, TARGET_A)
    case.send(0, *exchange.command(rng, True))
    case.sync_lanes(case.now_cycle() + 100)
    case.send(1, *exchange.xfer_rdy(rng))
    case.sync_lanes(case.now_cycle() + 100)
    seq_id = exchange.seq_id()
    case.send(0, *exchange.data(rng, 64, False, seq_id, 0, False))
    case.sync_lanes(case.now_cycle() + 100)

    # Each lane reset alone, in mid-frame, with traffic on the other lanes, then a frame in the
    # first lane cycle after the reset
    for lane in range(ref.LANES):
        others = [n for n in range(ref.LANES) if n != lane]
        case.sync_lanes()
        line, middle, _ = long_frame(case, lane)
        stream = case.lanes[lane]
        release = case.lane_reset(lane, stream.cycle_of_beat(middle))
        background(case, others, release + 400)
        stream.idle_to_cycle(release + 0.5)
        stream.mark("discard", on=False)
        case.other_frame(lane, 28, note=dict(optional=SERVICE_OPTIONAL))
        case.service(lane, release + 200)
        case.other_frame(lane, 28)
        background(case, range(ref.LANES), case.now_cycle() + 200)

    # Core reset alone in mid-traffic, then a read in the first cycle after it
    cycle = case.sync_lanes() + 200
    background(case, range(ref.LANES), cycle + 400)
    release = case.core_reset(cycle)
    case.read(cycle + 1, ref.REG_IDENTITY, after_reset=True)
    case.read(cycle + 2, ref.REG_RECEIVED + 0)
    case.read(cycle + 3, ref.REG_STATUS)
    # Frames while the lanes are out of service get no record
    background(case, range(ref.LANES), release + 560)
    case.read(release + 600, ref.REG_STATUS)
    # The exchange opened before the reset is gone: its data finds no context, and its command is new
    case.send(0, *exchange.data(rng, 64, False, seq_id, 1, False))
    case.sync_lanes(case.now_cycle() + 100)
    case.send(0, *exchange.command(rng, True))
    case.sync_lanes(case.now_cycle() + 100)
    case.send(1, *exchange.response(rng))
    background(case, range(ref.LANES), case.now_cycle() + 300)

    # Every reset at once, in mid-traffic
    cycle = case.sync_lanes() + 100
    lines = [long_frame(case, lane) for lane in range(ref.LANES)]
    cycle = max(case.lanes[lane].cycle_of_beat(lines[lane][1]) for lane in range(ref.LANES))
    release = case.core_reset(cycle)
    for lane in range(ref.LANES):
        case.event(cycle, EV_LANE_RESET, (lane << 32) | case.lane_reset_ps(lane), 0)
    case.read(cycle + 1, ref.REG_IDENTITY, after_reset=True)
    background(case, range(ref.LANES), release + 1200)
    finish(case)
    return case


def case_reset_cdc():
    """Lane resets stepped across a pointer transfer, and core resets at several phases, each
    at its minimum length."""
    case = Case("reset_cdc", seed=17, ppm=(-100, 100, -100, 100))
    step_ps = 450
    for round_index in range(12):
        case.sync_lanes()
        releases = []
        for lane in range(ref.LANES):
            line, middle, _ = long_frame(case, lane, size=700)
            stream = case.lanes[lane]
            fine = (round_index * step_ps + lane * 113) % 5400
            releases.append(case.lane_reset(lane, int(stream.cycle_of_beat(middle)), fine_ps=fine,
                                            length_ps=case.lane_reset_ps(lane) + (round_index % 3) * 300))
        for lane in range(ref.LANES):
            case.service(lane, max(releases) + 200)
        background(case, range(ref.LANES), case.now_cycle() + 60)
    for round_index in range(3):
        cycle = case.sync_lanes() + 20
        background(case, range(ref.LANES), cycle + 100)
        release = case.core_reset(cycle, fine_ps=round_index * 227,
                                  length_ps=case.core_reset_ps() + round_index * 311)
        background(case, range(ref.LANES), release + 700)
    finish(case)
    return case


def case_backpressure():
    case = Case("backpressure", seed=19)
    case.params["min_drops"] = 20

    # A maximum frame on lane 0 with minimum frames behind it on the other lanes: nothing dropped
    case.sync_lanes()
    line, _, _ = long_frame(case, 0, size=2112)
    background(case, [1, 2, 3], case.lanes[0].cycle_of_beat(case.lanes[0].beats), sizes_list=(0,))
    background(case, range(ref.LANES), case.now_cycle() + 300)

    # The output stalls for 2 us at full load: frames may be dropped, records never lost.
    # The block only has to keep up with line rate, so the backlog left by the stall need not
    # shrink while the full load goes on, and every frame up to the end of that load may be
    # dropped. The bench checks each drop against the page rule instead. Lane 1 sends frames of
    # one word among its others, and after the stall lanes 0 and 2 send frames of several pages
    # while lanes 1 and 3 send the shortest frames. Pages then come back lowest first while new
    # frames take them, so the allocator hands out the highest free page of a class from deep
    # in the buffer, and a lane may find no first page on offer.
    for _ in range(2):
        stall = case.sync_lanes() + 50
        case.tready(stall, TREADY_LOW)
        case.tready(stall + 2200, TREADY_HIGH)
        background(case, (0, 2, 3), stall + 2600, sizes_list=(0, 8, 28, 60, 64),
                   note=dict(optional=DROP_OPTIONAL))
        background(case, (1,), stall + 2600, sizes_list=(None, 28, 64), note=dict(optional=DROP_OPTIONAL))
        load_end = case.now_cycle() + 2000
        background(case, (0, 2), load_end, sizes_list=(300, 600, 900), note=dict(optional=DROP_OPTIONAL))
        background(case, (1, 3), load_end, sizes_list=(None, 0), note=dict(optional=DROP_OPTIONAL))

        # All pages back once the stream drains: up to 512 pages of four beats each
        case.sync_lanes(case.now_cycle() + 3000)
        case.read(case.now_cycle(), ref.REG_FREE_PAGES)

    # A ragged ready at moderate load
    cycle = case.sync_lanes() + 20
    case.tready(cycle, TREADY_RANDOM, 60)
    background(case, [0, 2], cycle + 2500, sizes_list=(0, 28, 200, 1000))
    case.tready(case.now_cycle(), TREADY_HIGH)
    finish(case)
    return case


def stalled_frames(case, lanes, payload, count, group):
    """FCP data frames of one sequence a lane, SOFn3 and EOFn, back to back with six IDLEs, in a
    fill group. Returns the cycle after the last."""
    case.sync_lanes()
    for lane in lanes:
        exchange = case.exchange(ref.TYPE_FCP, HOST_A + lane, TARGET_A)
        seq_id = exchange.seq_id()
        stream = case.lanes[lane]
        for seq_cnt in range(count):
            header, data = exchange.data(case.rng, payload, False, seq_id, seq_cnt, False)
            line = stream.send(frame_words(header, data), sof="SOFn3", eof="EOFn", gap=6)
            case.note(lane, line, fill=group)
    return case.now_cycle()


def case_fill():
    case = Case("fill", seed=29)
    case.tready(1, TREADY_LOW)
    end = stalled_frames(case, [0], 2112, 40, "lane 0")
    case.tready(end + 300, TREADY_HIGH)
    case.sync_lanes(end + 300 + FILL_DRAIN)
    case.read(case.now_cycle(), ref.REG_FREE_PAGES)

    # Frames of 15 pages up to exactly 17 free pages, then maximum frames. The first of these
    # takes every page in the buffer, so a page lost from the allocator cuts it short.
    cycle = case.sync_lanes() + 50
    case.tready(cycle, TREADY_LOW)
    case.sync_lanes(cycle + 50)
    stalled_frames(case, [0], 128 * 15 - 44, (ref.PAGES - ref.FRAME_PAGES) // 15, "all pages")
    end = stalled_frames(case, [0], 2112, 4, "all pages")
    case.tready(end + 300, TREADY_HIGH)
    case.sync_lanes(end + 400)
    finish(case)
    return case


def case_fill_lanes():
    case = Case("fill_lanes", seed=31)
    case.tready(1, TREADY_LOW)
    end = stalled_frames(case, range(ref.LANES), 2112, 40, "all lanes")
    case.tready(end + 300, TREADY_HIGH)
    case.sync_lanes(end + 400)
    finish(case)
    return case


# Payloads that fill their last page exactly, and four frames more than the buffer takes
FILL_PAGES = range(9, 17)


def case_fill_sizes(pages_list=FILL_PAGES, name="fill_sizes"):
    case = Case(name, seed=37)
    for pages in pages_list:
        payload = min(128 * pages - 44, 2112)
        count = 1 + (ref.PAGES - ref.FRAME_PAGES) // pages + 4
        cycle = case.sync_lanes() + 50
        case.tready(cycle, TREADY_LOW)
        case.sync_lanes(cycle + 50)
        end = stalled_frames(case, [0], payload, count, f"{pages} pages")
        case.tready(end + 300, TREADY_HIGH)
        case.sync_lanes(end + 300 + FILL_DRAIN)
        case.read(case.now_cycle(), ref.REG_FREE_PAGES)
    finish(case)
    return case


def case_rate_sweep():
    """Every payload size on all four lanes at line rate, a train of frames for each size."""
    case = Case("rate_sweep", seed=23)
    rng = case.rng
    exchanges = []
    for link in (0, 1):
        for _ in range(4):
            exchange = case.exchange(ref.TYPE_FCP if link == 0 else ref.TYPE_NVME, LINK_PORTS[link][0][0],
                                     LINK_PORTS[link][1][0])
            exchanges.append(exchange)
    steps = Steps(case, gap=30)
    for exchange in exchanges:
        lane = 0 if exchange.originator == LINK_PORTS[0][0][0] else 2
        steps.frame(lane, *exchange.command(rng, True))
        exchange.data_seq = exchange.seq_id()
        exchange.data_cnt = 0
    case.sync_lanes(case.now_cycle() + 100)
    note = dict(deadline=True, rate=True)
    sizes_list = list(range(0, 65, 4)) + [25, 26, 27, 29, 30, 31]
    for size in sizes_list:
        for repeat in range(10):
            for lane in range(ref.LANES):
                if (repeat + lane) % 2:
                    exchange = exchanges[lane * 2 + repeat % 2]
                    header, payload = exchange.data(rng, size, lane % 2 == 1, exchange.data_seq, exchange.data_cnt,
                                                    False)
                    exchange.data_cnt += 1
                    case.send(lane, header, payload, note=note)
                else:
                    case.other_frame(lane, size, note=note)

    # The scrub stimulus follows, so that the sign-off's twelve runs hold it. Every sweep record
    # must have left before the seed write, because a header release would move the scrub rows
    # away from the bursts that aim at them.
    Steps(case).wait(1000)
    scrub_pass(case)
    finish(case)
    return case


def case_stop_clock():
    case = Case("stop_clock", seed=29)
    note = dict(deadline=True)

    # rx_clk2 stops in mid-frame: the frame is closed by the idle timeout, the other lanes go on
    case.sync_lanes()
    line, middle, _ = long_frame(case, 2, size=1024)
    stop, start = case.stop_clock(2, middle, 1500)
    background(case, [0, 1, 3], start + 100, note=note)
    case.lanes[2].idle_to_cycle(start + 200)
    case.other_frame(2, 28)
    background(case, range(ref.LANES), case.now_cycle() + 300)

    # It stops again and the core resets meanwhile: the lane stays out of service until its
    # clock runs, and replays nothing
    case.sync_lanes()
    line, middle, _ = long_frame(case, 2, size=1024)
    stop, start = case.stop_clock(2, middle, 2500)
    background(case, [0, 1, 3], stop + 900, note=note)
    case.core_reset(stop + 1000, running=(0, 1, 3))
    background(case, [0, 1, 3], start - 50)
    case.read(start - 100, ref.REG_STATUS)
    case.lanes[2].idle_to_cycle(start + 300)
    case.lanes[2].mark("discard", on=False)
    background(case, range(ref.LANES), start + 900)
    case.read(case.now_cycle() + 100, ref.REG_STATUS)

    # A lane reset while its clock is stopped, held until the clock has run 8 cycles
    case.sync_lanes(case.now_cycle() + 200)
    line, middle, _ = long_frame(case, 2, size=1024)
    stop, start = case.stop_clock(2, middle, 1500)
    background(case, [0, 1, 3], start + 100, note=note)
    case.lane_reset_level(2, stop + 400, 0)
    case.lane_reset_level(2, start + 8 * LANE_NS * 1.0002 / CORE_NS + 2, 1)
    case.lanes[2].mark("discard", beat=middle + EDGE_BEATS, on=True)
    case.lanes[2].idle_to_cycle(start + 300)
    case.lanes[2].mark("discard", on=False)
    background(case, range(ref.LANES), case.now_cycle() + 400)
    finish(case)
    return case


def case_config():
    case = Case("config", seed=31)
    rng = case.rng
    cycle = 60

    # Register map after reset, unknown addresses, and writes that must not stick (all but the
    # low 16 bits of the idle limit)
    addresses = [0x0000, 0x0001, 0x0002, 0x0003, 0x0004, 0x0005, 0x0006, 0x000F, 0x0010, 0x0011, 0x0012,
                 0x0013, 0x0014, 0x001F] + list(range(0x0020, 0x0034)) + [0x0034, 0x0100, 0x1234, 0xFFFF]
    for address in addresses:
        case.read(cycle, address, last=rng.randrange(2))
        cycle += 2
    for address in (0x0000, 0x0003, 0x0004, 0x0005, 0x0020, 0x0030, 0x0033, 0x0006, 0x00FF):
        case.write(cycle, address, 0xA5A5A5A5, last=rng.randrange(2))
        cycle += 1
    for address in (0x0000, 0x0003, 0x0004, 0x0005, 0x0020, 0x0030, 0x0006, 0x00FF):
        case.read(cycle, address)
        cycle += 1
    case.write(cycle, ref.REG_FILTER, 0xFFFFFFF8)
    case.read(cycle + 1, ref.REG_FILTER)
    case.write(cycle + 2, ref.REG_FILTER, 0xFFFFFFFF)
    case.read(cycle + 3, ref.REG_FILTER)
    case.write(cycle + 2, ref.REG_IDLE_LIMIT, ref.IDLE_LIMIT_RESET)
    case.read(cycle + 3, ref.REG_IDLE_LIMIT)
    for lane in range(ref.LANES):
        case.write(cycle + 4, ref.REG_OFFSET + lane, 0xFFFFFFC0 | (lane * 21))
        case.read(cycle + 5, ref.REG_OFFSET + lane)
    cycle += 10
    # Bad commands: ignored, counted, no response
    case.raw_command(cycle, ref.config_command(ref.OP_WRITE, ref.REG_FILTER, 0), keep=0x7F)
    case.raw_command(cycle, ref.config_command(ref.OP_READ, ref.REG_IDENTITY), keep=0xFE)
    case.raw_command(cycle, ref.config_command(ref.OP_WRITE, ref.REG_SEED, 5), keep=0x00)
    for opcode in (0x00, 0x03, 0x82, 0xFF):
        case.raw_command(cycle, (opcode << 56) | (ref.REG_SEED << 32) | 0x1234)
    case.read(cycle + 1, ref.REG_BAD_COMMANDS)
    case.read(cycle + 1, ref.REG_FILTER)
    case.read(cycle + 1, ref.REG_SEED)
    case.read(cycle + 1, ref.REG_EPOCH)
    for lane in range(ref.LANES):
        case.write(cycle + 2, ref.REG_OFFSET + lane, 0)
    case.offsets = [0] * ref.LANES

    # Four responses waiting hold the configuration stream
    stall = 330
    case.tready(stall, TREADY_LOW)
    for index in range(12):
        case.read(stall + 2 + index, ref.REG_IDENTITY if index % 2 else ref.REG_FILTER)
    case.tready(stall + 150, TREADY_HIGH)

    # Offsets order frames that enter together
    offsets = (63, 0, 40, 17)
    case.offsets = list(offsets)
    for lane, offset in enumerate(offsets):
        case.write(700, ref.REG_OFFSET + lane, offset)
    steps = Steps(case)
    steps.wait(600)
    for round_index in range(8):
        beat = case.lanes[0].beats + 4
        for lane in range(ref.LANES):
            case.lanes[lane].idle_to_beat(beat + round_index % 3 * lane)
            case.other_frame(lane, 8 * round_index)
        steps.wait(40)
    background(case, range(ref.LANES), case.now_cycle() + 400)
    steps.wait(400)
    case.offsets = [0] * ref.LANES
    for lane in range(ref.LANES):
        case.write(case.now_cycle(), ref.REG_OFFSET + lane, 0)
    steps.wait(400)

    # Reads between records
    exchanges = [case.exchange(ref.TYPE_FCP, HOST_A, TARGET_A) for _ in range(4)]
    for lane, exchange in enumerate(exchanges):
        steps.frame(lane, *exchange.command(rng, True), gap=20)
    start = case.now_cycle()
    for index in range(60):
        case.read(start + 13 * index, (ref.REG_IDENTITY, ref.REG_FILTER, ref.REG_EPOCH)[index % 3])
    background(case, range(ref.LANES), start + 800, sizes_list=(0, 28, 300, 2000))
    # The same with records queued behind a ragged ready, so that responses meet a backlog
    start = case.sync_lanes() + 20
    case.tready(start, TREADY_RANDOM, 40)
    for index in range(40):
        case.read(start + 100 + 23 * index, ref.REG_IDENTITY)
    background(case, range(ref.LANES), start + 1100, sizes_list=(0, 28, 60))
    case.tready(case.now_cycle(), TREADY_HIGH)

    # Filter: each protocol off in turn. Filtered frames change no context.
    steps.wait(300)
    for mask in (0x6, 0x5, 0x3, 0x0, 0x7):
        case.write(case.now_cycle(), ref.REG_FILTER, mask)
        steps.wait(300)
        for lane, exchange in enumerate(exchanges):
            exchange.data_seq = getattr(exchange, "data_seq", exchange.seq_id())
            exchange.data_cnt = getattr(exchange, "data_cnt", 0)
            header, payload = exchange.data(rng, 16, False, exchange.data_seq, exchange.data_cnt, False,
                                            parameter=exchange.offset)
            exchange.data_cnt += 1
            steps.frame(lane, header, payload, gap=20)
            nvme = case.exchange(ref.TYPE_NVME, HOST_B, TARGET_B)
            steps.frame(lane, *nvme.command(rng), gap=20)
            case.other_frame(lane, 20)
            # A filtered record of several pages is walked only to free them
            case.other_frame(lane, 700)
        steps.wait(300)
        case.read(case.now_cycle(), ref.REG_FILTERED)
        steps.wait(300)

    # A seed change with headers in flight: frames near the write take either seed, frames after
    # it the new one. Exchanges opened before it find no context afterwards.
    old_exchanges = exchanges
    new_seed = 0x1EE7C0DE
    seeds = (0, new_seed)
    steps.wait(300)
    flight = [case.exchange(ref.TYPE_FCP, HOST_B + k, TARGET_B, seeds=seeds) for k in range(12)]
    write_cycle = case.now_cycle() + 60
    for index, exchange in enumerate(flight):
        case.send(index % 4, *exchange.command(rng, True))
    for lane, exchange in enumerate(old_exchanges):
        header, payload = exchange.data(rng, 16, False, exchange.data_seq, exchange.data_cnt, False,
                                        parameter=exchange.offset)
        exchange.data_cnt += 1
        case.send(lane, header, payload)
    case.write(write_cycle, ref.REG_SEED, new_seed)
    case.read(write_cycle + 20, ref.REG_STATUS)
    case.seed = new_seed
    steps.wait(400)
    for lane, exchange in enumerate(old_exchanges):
        header, payload = exchange.data(rng, 16, False, exchange.data_seq, exchange.data_cnt, True,
                                        parameter=exchange.offset)
        steps.frame(lane, header, payload, gap=20)
    fresh = [case.exchange(ref.TYPE_FCP, HOST_A + 9, TARGET_A, seeds=seeds) for _ in range(4)]
    for lane, exchange in enumerate(fresh):
        steps.frame(lane, *exchange.command(rng, False), gap=20)
        steps.frame(lane, *exchange.data(rng, 16, True, exchange.seq_id(), 0, True), gap=20)
        steps.frame(lane, *exchange.response(rng), gap=20)
    case.read(case.now_cycle(), ref.REG_SEED)
    case.read(case.now_cycle(), ref.REG_EPOCH)
    # The next seed write waits for the end of the pass, or the block refuses it
    steps.wait(3700)
    case.read(case.now_cycle(), ref.REG_STATUS)
    # Back to seed 0, a new epoch: the first exchanges still find nothing
    case.write(case.now_cycle(), ref.REG_SEED, 0)
    case.seed = 0
    steps.wait(400)
    for lane, exchange in enumerate(old_exchanges):
        steps.frame(lane, *exchange.response(rng), gap=20)
        steps.frame(lane, *exchange.command(rng, True), gap=20)
    steps.wait(3200)
    revision_register(case)
    seed_writes_in_pass(case)
    seed_writes_refused(case)
    seed_writes_in_init(case)
    seed_write_polled_in_init(case)
    finish(case)
    return case


# Seed writes against the scrub pass, with the lanes idle. The bench measures the pass once and
# places the aimed writes at its last cycle and at the cycle after.
PASS_SPACING = 4800
AIM_LEAD = 3900
AIM_MODEL = 4150


def revision_register(case):
    cycle = case.sync_lanes() + 1000
    case.read(cycle, ref.REG_BAD_COMMANDS)
    case.read(cycle, ref.REG_REVISION)
    case.write(cycle + 1, ref.REG_REVISION, 0xA5A5A5A5)
    for address in (ref.REG_REVISION, ref.REG_BAD_COMMANDS, ref.REG_IDENTITY, ref.REG_SEED, ref.REG_FILTER,
                    ref.REG_EPOCH, ref.REG_IDLE_LIMIT):
        case.read(cycle + 2, address)
    # Addresses that share low bits with the revision register
    for address in (0x0017, 0x0107, 0x8007, 0x000F, ref.REG_DROPPED + 3, ref.REG_TRUNCATED + 3):
        case.read(cycle + 3, address)
    case.sync_lanes(cycle + 100)


def seed_reads(case, cycle):
    for address in (ref.REG_SEED, ref.REG_EPOCH, ref.REG_BAD_COMMANDS):
        case.read(cycle, address)


def seed_writes_in_pass(case):
    rng = case.rng

    # Two passes alone, measured by the bench
    start = case.sync_lanes() + 100
    case.write(start, ref.REG_SEED, rng.getrandbits(32))
    case.read(start + 20, ref.REG_STATUS)
    seed_reads(case, start + 20)
    case.event(start + AIM_LEAD, EV_SCRUB_PROBE, 1000)
    start += PASS_SPACING
    case.write(start, ref.REG_SEED, rng.getrandbits(32))
    case.event(start + AIM_LEAD, EV_SCRUB_PROBE, 1000)

    # Back to back, so the second lands in the seed_write cycle, then one in mid-pass. The pass
    # must end as the first one did.
    start += PASS_SPACING
    case.write(start, ref.REG_SEED, rng.getrandbits(32))
    case.write(start, ref.REG_SEED, rng.getrandbits(32), aim=AIM_SEED_WRITE_CYCLE)
    case.read(start + 20, ref.REG_STATUS)
    seed_reads(case, start + 20)
    case.write(start + 1000, ref.REG_SEED, rng.getrandbits(32), aim=AIM_DURING_PASS)
    seed_reads(case, start + 1002)
    case.event(start + AIM_LEAD, EV_SCRUB_PROBE, 1000)

    # Last cycle of a pass
    start += PASS_SPACING
    case.write(start, ref.REG_SEED, rng.getrandbits(32))
    seed_reads(case, start + 20)
    case.write(start + AIM_LEAD, ref.REG_SEED, rng.getrandbits(32), aim=AIM_PASS_LAST, model_cycle=start + AIM_MODEL)
    case.read(start + 4500, ref.REG_STATUS)
    seed_reads(case, start + 4500)

    # First cycle after a pass
    start += PASS_SPACING
    case.write(start, ref.REG_SEED, rng.getrandbits(32))
    seed_reads(case, start + 20)
    case.write(start + AIM_LEAD, ref.REG_SEED, rng.getrandbits(32), aim=AIM_PASS_AFTER, model_cycle=start + AIM_MODEL)
    case.read(start + 4500, ref.REG_STATUS)
    seed_reads(case, start + 4500)
    case.sync_lanes(start + PASS_SPACING)


def seed_writes_refused(case):
    rng = case.rng

    # Refused writes 1,000, 2,000 and 3,000 cycles into a pass, with status polled from the
    # accepted write to the end of its pass. The pass must end as if they had not come. The pass
    # of the last aimed write is still running at the start, so the first write waits for it.
    start = case.sync_lanes() + 3800
    seed_reads(case, start)
    case.write(start + 20, ref.REG_SEED, rng.getrandbits(32))
    case.event(start + 20, EV_STATUS_POLL, ref.SCRUB_MOST)
    for late in (1000, 2000, 3000):
        case.write(start + 20 + late, ref.REG_SEED, rng.getrandbits(32), aim=AIM_DURING_PASS)
    seed_reads(case, start + 4500)

    # The next write after the pass is taken
    case.write(start + 4600, ref.REG_SEED, rng.getrandbits(32))
    seed_reads(case, start + 4620)
    case.sync_lanes(start + 4700)


def seed_write_polled_in_init(case):
    rng = case.rng

    # Status polled from a write in the initialisation through the pending and the running pass,
    # with a second write refused while the pass waits. The pass ends within SCRUB_MOST cycles of
    # the end of the initialisation.
    cycle = case.sync_lanes() + 100
    release = case.core_reset(cycle)
    case.write(release + 20, ref.REG_SEED, rng.getrandbits(32))
    case.event(release + 20, EV_STATUS_POLL, ref.CONTEXT_INIT + ref.SCRUB_MOST - 20)
    case.write(release + 120, ref.REG_SEED, rng.getrandbits(32), aim=AIM_DURING_PASS)
    seed_reads(case, release + 130)
    seed_reads(case, release + 4700)

    # Taken once the pass has ended
    case.write(release + 4800, ref.REG_SEED, rng.getrandbits(32))
    seed_reads(case, release + 4820)
    case.sync_lanes(release + 4900)


def seed_writes_in_init(case):
    rng = case.rng

    # First cycle after a core reset, then one in the initialisation while that pass waits
    cycle = case.sync_lanes() + 100
    release = case.core_reset(cycle)
    case.write(cycle + 1, ref.REG_SEED, rng.getrandbits(32), after_reset=True)
    case.read(release + 60, ref.REG_STATUS)
    case.write(release + 100, ref.REG_SEED, rng.getrandbits(32), aim=AIM_DURING_PASS)
    seed_reads(case, release + 102)
    case.read(release + 200, ref.REG_STATUS)
    case.read(release + 5000, ref.REG_STATUS)
    seed_reads(case, release + 5000)

    # In mid-initialisation, then back to back, then once more before the initialisation ends
    cycle = case.sync_lanes(release + 5400)
    release = case.core_reset(cycle)
    case.write(release + 100, ref.REG_SEED, rng.getrandbits(32))
    case.write(release + 100, ref.REG_SEED, rng.getrandbits(32), aim=AIM_SEED_WRITE_CYCLE)
    case.write(release + 150, ref.REG_SEED, rng.getrandbits(32), aim=AIM_DURING_PASS)
    case.read(release + 160, ref.REG_STATUS)
    seed_reads(case, release + 160)
    # The final reads come after the drain, so the last status read before it shows the pass ended.
    case.read(release + 5000, ref.REG_STATUS)
    seed_reads(case, release + 5000)
    case.sync_lanes(release + 5100)


# Scrub pass under traffic. With no release in the way the scrub takes one row every second cycle,
# bank first, SCRUB_LEAD cycles after the seed write's event. A burst costs the pass about
# BURST_TAKES rows.
SCRUB_LEAD = 3
SCRUB_ROWS = 2048
BURST_TAKES = 2
BURST_LATENCY = 14
BURST_OFFSETS = (0, 1, -1, 2, -2)
HOLDER_BYTES = 400
SCRUB_END_WAIT = 3000
OWNERS_END = 1500
END_BEFORE = 100
END_AFTER = 200


def scrub_cell(position):
    return position % ref.CONTEXT_BANKS, position // ref.CONTEXT_BANKS


def scrub_bursts(case, first_take):
    """Bursts over the second half of the pass. A holder of protocol other on lane 3 keeps one
    command each of lanes 0, 1 and 2 until its EOF, and all four leave in successive cycles. The
    holder is in the bank of the predicted scrub row, so the bank rule holds the scrub one cycle.
    The next scrub row then meets the lane 0 command, three cycles ahead in the row 128 below, and
    the rule must hold the scrub again. The lane 1 command reads an unscrubbed row of the same bank
    in between, whose data a scrub that missed its read would take for the scrub row's. Returns
    the predicted scrub positions, tried at several offsets."""
    rng = case.rng
    steps = Steps(case)
    targets = []
    while True:
        start = case.sync_lanes()
        holder_end = case.lanes[3].beat_at_cycle(start) + (HOLDER_BYTES + 40) // 16 + 2
        release = int(case.lanes[3].cycle_of_beat(holder_end)) + BURST_LATENCY
        position = (release - first_take) // 2 - BURST_TAKES * len(targets)
        position += BURST_OFFSETS[len(targets) % len(BURST_OFFSETS)]
        if position + 8 >= SCRUB_ROWS - 64:
            break
        if position < SCRUB_ROWS // 2:
            steps.wait(100)
            continue
        bank, row = scrub_cell(position)
        later = next(r for r in range(row + 1, ref.CONTEXT_ROWS) if not case.row_busy((bank, r), None))
        holder = case.exchange(0x01, 0x0F0000 + len(targets), 0x0E0000, avoid=False, bank=bank,
                               exclude=[(bank, r) for r in (row, row ^ 0x80, later)])
        case.send(3, holder.header(0x22, seq_id=rng.randrange(256)), rng.randbytes(HOLDER_BYTES), gap=6)
        third_bank, third_row = scrub_cell(position + 3)
        cells = ((bank, row ^ 0x80), (bank, later), (third_bank, third_row ^ 0x80))
        for lane, (cell_bank, cell_row) in enumerate(cells):
            exchange = case.exchange(ref.TYPE_FCP, HOST_A + 0x40 + len(targets), TARGET_A, bank=cell_bank,
                                     row=cell_row)
            case.lanes[lane].idle_to_cycle(start + 25 + 12 * lane)
            case.send(lane, *exchange.command(rng, True), gap=6)
        targets.append(position)
        steps.wait(60)
    return targets


def scrub_pass(case, seed=0x5C2B0B17):
    """Frames that meet the scrub pass: headers three cycles ahead of a scrub row in the same bank,
    in the row that differs in bit 7, and frame headers of bank 7, row 255 as the pass ends."""
    rng = case.rng
    steps = Steps(case)

    # Seed write, and the status bit while the pass is young
    write_cycle = int(case.now_cycle()) + 40
    case.write(write_cycle, ref.REG_SEED, seed)
    case.read(write_cycle + 20, ref.REG_STATUS)
    case.seed = seed
    first_take = write_cycle + SCRUB_LEAD
    steps.wait(400)

    # A live exchange in every scrub row that a burst aims at, opened before the pass gets there.
    # The bursts are planned on a copy first, because the rows follow from their timing.
    plan = copy.deepcopy(case)
    plan.sync_lanes(write_cycle + OWNERS_END)
    targets = scrub_bursts(plan, first_take)
    owners = []
    for index, position in enumerate(targets):
        bank, row = scrub_cell(position)
        owner = case.exchange(ref.TYPE_FCP, HOST_B + index, TARGET_B, bank=bank, row=row)
        steps.frame(index % ref.LANES, *owner.command(rng, False), gap=20)
        owners.append(owner)
    if case.now_cycle() > write_cycle + OWNERS_END:
        raise StimulusError("scrub: the exchanges of the scrub rows take too long")
    case.sync_lanes(write_cycle + OWNERS_END)
    if scrub_bursts(case, first_take) != targets:
        raise StimulusError("scrub: the bursts moved between plan and case")

    # End of the pass: frame headers of bank 7, row 255 on every lane around the predicted last
    # scrub row. Their CRC is wrong, so they update nothing and their order does not matter.
    end = first_take + 2 * (SCRUB_ROWS + BURST_TAKES * len(targets))
    last_row = case.exchange(0x01, 0x0F0100, 0x0E0000, avoid=False, bank=ref.CONTEXT_BANKS - 1,
                             row=ref.CONTEXT_ROWS - 1)
    for lane in range(ref.LANES):
        stream = case.lanes[lane]
        stream.idle_to_cycle(end - END_BEFORE + 3 * lane)
        while stream.cycle_of_beat(stream.beats) < end + END_AFTER:
            case.send(lane, last_row.header(0x22, seq_id=rng.randrange(256)), b"", corrupt=True, gap=6)
    steps.wait(SCRUB_END_WAIT)

    # Every scrub row kept its exchange, so each response finds its context.
    for index, owner in enumerate(owners):
        steps.frame(index % ref.LANES, *owner.response(rng), gap=40)


def case_scrub():
    case = Case("scrub", seed=43)
    Steps(case).wait(600)
    scrub_pass(case)
    finish(case)
    return case


MODEL_TRACES = os.path.join(CASES, "model_*.txt")
MODEL_COLUMNS = ("lane", "gap", "sof", "eof", "crc", "s_id", "d_id", "ox_id", "f_ctl", "seq_id", "seq_cnt", "iu",
                 "parameter", "payload", "flags")
MODEL_SOF = {"f": "SOFf", "i1": "SOFi1", "i2": "SOFi2", "i3": "SOFi3", "n1": "SOFn1", "n2": "SOFn2", "n3": "SOFn3",
             "c1": "SOFc1"}
MODEL_EOF = {"n": "EOFn", "t": "EOFt", "ni": "EOFni", "a": "EOFa"}
MODEL_IU = {"command": ref.R_CTL_COMMAND, "transfer_ready": ref.R_CTL_XFER_RDY, "data": ref.R_CTL_DATA,
            "response": ref.R_CTL_RESPONSE, "other": 0x02}
MODEL_WRITES = {"seed_write": ref.REG_SEED, "idle_limit_write": ref.REG_IDLE_LIMIT}
MODEL_FLAGS = ("new", "hit", "collision", "no_context", "offset_error", "retransmitted", "out_of_order",
               "untracked", "crc_error")

# Trace replay. A gap of more than 14 age ticks is there to let tracker entries age out, so it is
# stretched clear of the band in which the block may free them. A seed write waits for the scrub
# pass of the one before, because the interface forbids a write during a pass.
BURST_GAP = 16
LONG_PAYLOAD = 1024
BURST_LANE = 0
HOLDER_LANE = 3
AGE_GAP = (ref.AGE_LIMIT - 1) * ref.AGE_TICK
AGED_GAP = (ref.AGE_LIMIT + 3) * ref.AGE_TICK
SCRUB_WAIT = 4400
QUIET = 300


class TraceFrame:
    def __init__(self, where, values):
        self.where = where
        self.lane = values["lane"]
        self.gap = values["gap"]
        self.sof = values["sof"]
        self.eof = values["eof"]
        self.corrupt = values["crc"]
        self.header = ref.Header(r_ctl=values["iu"], d_id=values["d_id"], s_id=values["s_id"], type=ref.TYPE_FCP,
                                 f_ctl=values["f_ctl"], seq_id=values["seq_id"], seq_cnt=values["seq_cnt"],
                                 ox_id=values["ox_id"], parameter=values["parameter"])
        self.size = values["payload"]
        self.flags = values["flags"]
        self.payload = None

    @property
    def long(self):
        return self.size >= LONG_PAYLOAD

    def ref_frame(self):
        words = frame_words(self.header, self.payload, self.corrupt)
        return ref.Frame(lane=self.lane, sof_code=ref.SOF_ORDER.index(self.sof), words=words,
                         end_code=ref.EOF_CODES[self.eof][0], crc_error=self.corrupt)


def trace_field(where, name, text):
    """One column of a frame line, or a StimulusError that names the file and line."""
    try:
        if name in ("lane", "gap", "seq_id", "seq_cnt", "payload"):
            value = int(text, 10)
            limit = {"lane": ref.LANES, "gap": 1 << 32, "seq_id": 1 << 8, "seq_cnt": 1 << 16,
                     "payload": 2113}[name]
        elif name in ("s_id", "d_id", "ox_id", "f_ctl"):
            if not text.lower().startswith("0x"):
                raise ValueError
            value = int(text, 16)
            limit = 1 << (16 if name == "ox_id" else 24)
        elif name == "parameter":
            value = int(text, 0)
            limit = 1 << 32
        elif name == "sof":
            return MODEL_SOF[text]
        elif name == "eof":
            return MODEL_EOF[text]
        elif name == "crc":
            return {"good": False, "bad": True}[text]
        elif name == "iu":
            return MODEL_IU[text]
        else:
            flags = set() if text == "-" else set(text.split(","))
            if not flags <= set(MODEL_FLAGS):
                raise ValueError
            return flags
    except (ValueError, KeyError):
        raise StimulusError(f"{where}: cannot read {name} {text!r}") from None
    if not 0 <= value < limit:
        raise StimulusError(f"{where}: {name} {text} is out of range")
    return value


def read_trace(path):
    """The frames, writes and waits of one trace, with the tracker size and hash seed that its
    first line gives."""
    name = os.path.basename(path)
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise StimulusError(f"{name} line 1: the first line must say what the trace shows")
    seed = re.search(r"hash seed (0x[0-9a-fA-F]+)", lines[0])
    if seed is None:
        raise StimulusError(f"{name} line 1: no hash seed")
    size = re.search(r"TRACKER_ENTRIES (\d+)", lines[0])
    entries = []
    for number, text in enumerate(lines[1:], 2):
        where = f"{name} line {number}"
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "wait":
            if len(words) != 2 or not words[1].isdigit():
                raise StimulusError(f"{where}: a wait line is 'wait CYCLES', not {text!r}")
            entries.append(("wait", where, int(words[1])))
        elif words[0] == "cfg":
            if len(words) != len(MODEL_COLUMNS) or any(w != "-" for w in words[2:11]) or words[14] != "-":
                raise StimulusError(f"{where}: cannot read configuration line {text!r}")
            if words[11] not in MODEL_WRITES:
                raise StimulusError(f"{where}: unknown configuration write {words[11]!r}")
            gap = trace_field(where, "gap", words[1])
            value = trace_field(where, "parameter", words[12])
            entries.append(("cfg", where, gap, MODEL_WRITES[words[11]], value))
        else:
            if len(words) != len(MODEL_COLUMNS):
                raise StimulusError(f"{where}: {len(words)} columns, a frame line has {len(MODEL_COLUMNS)}")
            values = {column: trace_field(where, column, word) for column, word in zip(MODEL_COLUMNS, words)}
            entries.append(("frame", where, TraceFrame(where, values)))
    if not any(entry[0] == "frame" for entry in entries):
        raise StimulusError(f"{name}: no frame")
    return entries, int(size.group(1)) if size else None, int(seed.group(1), 16)


def trace_gap(gap):
    return max(gap, AGED_GAP) if gap > AGE_GAP else gap


def predicted_flags(meta):
    if meta is None:
        return {"filtered"}
    fields = ref.unpack_meta(meta)
    return {name for name in MODEL_FLAGS if fields[name]}


def flag_text(flags):
    return ",".join(sorted(flags)) or "-"


def check_trace(entries, tracker_entries, seed):
    """The trace on its own, one frame at a time with its own gaps, as the protocol model ran it."""
    core = ref.Core(tracker_entries)
    core.write(ref.REG_SEED, seed)
    rng = random.Random(0)
    time = 0
    for entry in entries:
        if entry[0] == "wait":
            time += entry[2]
        elif entry[0] == "cfg":
            time += entry[2]
            core.write(entry[3], entry[4])
        else:
            frame = entry[2]
            time += trace_gap(frame.gap)
            frame.payload = rng.randbytes(frame.size)
            lane_frame = frame.ref_frame()
            core.frame_ended(lane_frame)
            flags = predicted_flags(core.release(lane_frame, now=time, stamp=time))
            if flags != frame.flags:
                raise StimulusError(f"{frame.where}: the file expects {flag_text(frame.flags)}, the model "
                                    f"predicts {flag_text(flags)} (trace on its own)")


def send_trace_frame(case, lane, frame, **options):
    case.send(lane, frame.header, frame.payload, sof=frame.sof, eof=frame.eof, corrupt=frame.corrupt,
              note=dict(trace=frame), **options)


def send_group(case, steps, group):
    """Frames closer than BURST_GAP in a trace. One frame goes out alone on its lane. More leave
    back to back behind a holder: a long frame of the group itself, or else a frame of protocol
    other ended by EOFa, which touches neither contexts nor tracker."""
    if len(group) == 1:
        send_trace_frame(case, group[0].lane, group[0])
        steps.wait(steps.gap)
        return
    index = 0
    while index < len(group):
        start = case.sync_lanes()
        if group[index].long:
            send_trace_frame(case, HOLDER_LANE, group[index])
            index += 1
        else:
            case.other_frame(HOLDER_LANE, 2112, eof="EOFa")
        holder_end = case.lanes[HOLDER_LANE].beats
        stream = case.lanes[BURST_LANE]
        stream.idle_to_cycle(start + 30)
        held = index
        while index < len(group) and not group[index].long:
            frame = group[index]
            beats = (len(frame_words(frame.header, frame.payload)) + 4) // 4 + 2
            if stream.beats + beats + EDGE_BEATS + 4 >= holder_end:
                break
            send_trace_frame(case, BURST_LANE, frame, gap=2)
            index += 1
        if index == held and index < len(group) and not group[index].long:
            raise StimulusError(f"{group[index].where}: frame does not fit behind a holder")
        stream.flush()
    steps.wait(steps.gap)


def replay_trace(case, steps, entries, seed, first_trace):
    """One trace from a clean core: a core reset, unless the power-on reset is still fresh, and
    the trace's hash seed."""
    rng = case.rng
    if not first_trace:
        release = case.core_reset(case.now_cycle())
        case.sync_lanes(release + CONTEXT_INIT + SERVICE_WINDOW + 100)
    seed_cycle = case.now_cycle()
    case.write(seed_cycle, ref.REG_SEED, seed)
    steps.wait(QUIET)
    group = []
    for entry in entries:
        if entry[0] == "frame" and group and entry[2].gap <= BURST_GAP:
            group.append(entry[2])
            entry[2].payload = rng.randbytes(entry[2].size)
            continue
        if group:
            send_group(case, steps, group)
            group = []
        if entry[0] == "wait":
            steps.wait(entry[2])
        elif entry[0] == "cfg":
            _, _, gap, address, value = entry
            cycle = case.now_cycle() + max(gap, QUIET)
            if address == ref.REG_SEED:
                cycle = max(cycle, seed_cycle + SCRUB_WAIT)
                seed_cycle = cycle
            case.sync_lanes(cycle)
            case.write(cycle, address, value)
            case.read(cycle + 2, address)
            steps.wait(QUIET)
        else:
            frame = entry[2]
            steps.wait(trace_gap(frame.gap))
            frame.payload = rng.randbytes(frame.size)
            group = [frame]
    if group:
        send_group(case, steps, group)

    # Counters of the trace, once every record is out
    steps.wait(OUTPUT_SLACK + 100)
    cycle = case.now_cycle()
    for address in (ref.REG_COLLISIONS, ref.REG_UNTRACKED, ref.REG_IDLE_TAKEOVERS):
        case.read(cycle, address)
    steps.wait(200)


def check_replay(frames, planned):
    """Every frame of the replayed traces is recorded once, with the flags that its file expects."""
    seen = {}
    for p in planned:
        frame = p.note.get("trace")
        if frame is None:
            continue
        if p.alternate is not None:
            raise StimulusError(f"{frame.where}: the frame may see either side of a seed write")
        if p.kind != REQUIRED:
            raise StimulusError(f"{frame.where}: the frame may go missing in the replay")
        seen[id(frame)] = seen.get(id(frame), 0) + 1
        flags = predicted_flags(p.meta)
        if flags != frame.flags:
            raise StimulusError(f"{frame.where}: the file expects {flag_text(frame.flags)}, the model predicts "
                                f"{flag_text(flags)} (replay, lane {p.lane} line {p.sof_line})")
    for frame in frames:
        if seen.get(id(frame)) != 1:
            raise StimulusError(f"{frame.where}: the replay has {seen.get(id(frame), 0)} records of this frame")


def case_models():
    """Replays of tests/cases/model_*.txt, one trace after another."""
    case = Case("models", seed=37)
    steps = Steps(case)
    frames = []
    paths = sorted(glob.glob(MODEL_TRACES))
    if not paths:
        raise StimulusError("models: no tests/cases/model_*.txt")
    for path in paths:
        entries, tracker_entries, seed = read_trace(path)
        check_trace(entries, tracker_entries or case.tracker_entries, seed)
        if tracker_entries not in (None, case.tracker_entries):
            print(f"models: {os.path.basename(path)} agrees with the model at {tracker_entries} tracker entries, "
                  f"but is not replayed, because the bench builds the tracker with {case.tracker_entries}")
            continue
        replay_trace(case, steps, entries, seed, not frames)
        frames += [entry[2] for entry in entries if entry[0] == "frame"]
    if not frames:
        raise StimulusError("models: no trace can be replayed")
    case.checks.append(lambda planned: check_replay(frames, planned))
    finish(case)
    return case


# Lane pauses and frames cut by an SOF
CUT_PAUSE = 70
HOLD_PAUSE = 400


def other_words(case, lane, payload_bytes):
    """Data words of a whole frame of protocol other with a key of its own."""
    exchange = case.exchange(0x01, 0x0F0000 + lane, 0x0E0000, avoid=False)
    header = exchange.header(0x22, seq_id=case.rng.randrange(256), seq_cnt=case.rng.randrange(4))
    return frame_words(header, case.rng.randbytes(payload_bytes))


def short_words(case, count):
    """A whole frame of fewer than six data words, the last of them its CRC."""
    body = case.rng.randbytes(4 * (count - 1))
    return ref.bytes_to_words(body + ref.fc_crc(body).to_bytes(4, "little"))


def paused_frame(case, lane, words, position, before, pause, valid=1, rest=True, note=None):
    """A frame whose first data words are followed by beats of fill words, or by beats with
    valid low, and then by the rest of the frame. A pause long enough for the time-out cuts the
    frame, and without rest only fill words follow it."""
    # The time-out is 64 core cycles, about 25 lane cycles. A pause of up to 10 beats stays far
    # below it and one of 40 or more far above, whatever the phase of the clocks.
    if 10 < pause < 40:
        raise StimulusError(f"{case.name}: a pause of {pause} beats may or may not cut its frame")
    stream = case.lanes[lane]
    stream.pad_to_position(position)
    line = len(stream.lines)
    stream.word(1, ref.sof_word("SOFn3"))
    for value in words[:before]:
        stream.word(0, value)
    stream.flush()
    if pause >= 40:
        stream.mark("truncate", required=True, exact=True)
        # The frame ends in the lane model at the second run, so its last beat is the pause's start.
        stream.idle(EDGE_BEATS, valid)
        stream.idle(pause - EDGE_BEATS, valid)
    else:
        stream.idle(pause, valid)
    if rest:
        for value in words[before:]:
            stream.word(0, value)
        stream.word(1, ref.eof_word("EOFt", case.rng.randrange(2)))
    stream.fill(6)
    if note:
        case.note(lane, line, **note)
    return line


def case_lane_gaps():
    """Frames whose words pause in the lane after their first entry."""
    case = Case("lane_gaps", seed=43, ppm=(100, -100, 100, -100))
    case.params["phase_ps"] = 1000
    steps = Steps(case)

    # Frames entering all lanes together, one of them paused after its first four data words
    pauses = ((1, 0), (1, 1), (5, 0))
    beat = case.lanes[0].beats + 8
    group = 1
    for pause, valid in pauses:
        for paused in range(ref.LANES):
            for lane in range(ref.LANES):
                case.lanes[lane].idle_to_beat(beat)
                words = other_words(case, lane, 40)
                note = dict(group=group, fixed=True)
                if lane == paused:
                    paused_frame(case, lane, words, 3, 4, pause, valid, note=note)
                else:
                    case.send(lane, None, None, words=words, sof="SOFn3", eof="EOFt",
                              position=(group + lane) % 4, note=note)
            group += 1
            beat += 40

    # Each lane alone: the same frame without a pause, and with fill beats or missing beats
    # after its first entry, from every SOF position
    for lane in range(ref.LANES):
        for position in range(4):
            for pause, valid in ((0, 1), (1, 0), (1, 1), (5, 0), (5, 1)):
                words = other_words(case, lane, 40)
                if pause:
                    paused_frame(case, lane, words, position, 4, pause, valid, note=dict(fixed=True))
                else:
                    case.send(lane, None, None, words=words, sof="SOFn3", eof="EOFt", position=position,
                              note=dict(fixed=True))
                steps.wait(60)

    # A pause past the time-out inside the frame: the record keeps every word received
    for before, position, valid in ((8, 1, 1), (13, 1, 1), (8, 1, 0), (13, 1, 0), (5, 0, 1), (6, 2, 1),
                                    (7, 3, 1), (9, 1, 1), (12, 0, 0), (16, 3, 1), (10, 2, 0), (11, 3, 1)):
        start = case.sync_lanes()
        for lane in range(ref.LANES):
            case.lanes[lane].idle_to_cycle(start + 2 * lane)
            paused_frame(case, lane, other_words(case, lane, 60), position, before, CUT_PAUSE, valid,
                         note=dict(fixed=True))
        steps.wait(60)

    # Nothing after the first entry but fill words, up to the next frame: the time-out cuts the
    # frame with its own stamp, long before the next SOF
    for position in range(4):
        for valid in (1, 0):
            start = case.sync_lanes()
            for lane in range(ref.LANES):
                case.lanes[lane].idle_to_cycle(start + 2 * lane)
                paused_frame(case, lane, other_words(case, lane, 40), position, 4, HOLD_PAUSE, valid, rest=False,
                             note=dict(fixed=True, deadline=True))
                case.send(lane, None, None, words=other_words(case, lane, 28), sof="SOFi3", eof="EOFt",
                          note=dict(fixed=True))
            steps.wait(60)

    # A short pause after an unfinished entry: the lane sends the entry's words once, and the
    # frame goes on whole
    for lane in range(ref.LANES):
        for before in (5, 6, 7, 9):
            for valid in (1, 0):
                paused_frame(case, lane, other_words(case, lane, 40), before % 4, before, 10, valid,
                             note=dict(fixed=True))
                steps.wait(60)
    finish(case)
    return case


def cut_sequence(case, lane, items):
    """Words from one beat boundary on: an ordered set by name, or a list of data words. A frame
    of four data words or more whose SOF follows, in the same sequence, a frame cut by an SOF or
    one without data words is noted as close behind a cut."""
    stream = case.lanes[lane]
    stream.pad_to_position(0)
    after_cut = False
    frame = None

    def close(cut):
        nonlocal after_cut, frame
        line, behind, count = frame
        if behind and count >= 4:
            case.note(lane, line, behind_cut=count)
        after_cut = after_cut or cut or count == 0
        frame = None

    for item in items:
        if isinstance(item, list):
            for value in item:
                stream.word(0, value)
            if frame is not None:
                frame[2] += len(item)
        elif item.startswith("SOF"):
            if frame is not None:
                close(True)
            # The SOF's beat is the next line, as the beat is still filling.
            frame = [len(stream.lines), after_cut, 0]
            stream.word(1, ref.sof_word(item))
        elif item.startswith("EOF"):
            if frame is not None:
                close(False)
            stream.word(1, ref.eof_word(item, case.rng.randrange(2)))
        else:
            stream.word(1, ref.IDLE)
    if frame is not None:
        raise StimulusError(f"{case.name}: lane {lane} cut sequence ends inside a frame")
    stream.fill(6)
    stream.flush()


def behind_cut_found(case, planned):
    """Frames that share an SOF beat share its note, so the note names the data words of the
    frame it is meant for. Exactly one frame of the beat must have them."""
    for (lane, line), note in case.notes.items():
        if "behind_cut" not in note:
            continue
        matches = [p for p in planned if p.lane == lane and p.sof_line == line
                   and len(p.frame.words) == note["behind_cut"]]
        if len(matches) != 1:
            raise StimulusError(f"{case.name}: lane {lane} line {line} has {len(matches)} frames of "
                                f"{note['behind_cut']} data words close behind a cut")
        if note.get("fixed"):
            raise StimulusError(f"{case.name}: lane {lane} line {line} is close behind a cut and also flagged "
                                f"for the fixed latency")


def case_sof_cuts():
    """Frames cut by an SOF, and whole frames close behind them."""
    case = Case("sof_cuts", seed=47)
    case.checks.append(lambda planned: behind_cut_found(case, planned))
    steps = Steps(case, gap=40)

    def whole(lane, count):
        if count < 7:
            return short_words(case, count)
        return other_words(case, lane, 4 * (count - 7))

    def cut(lane, count):
        return other_words(case, lane, 40)[:count]

    # A cut frame, a whole frame of 17 words, an empty frame cut at once, a frame of five words,
    # and after three fill words another whole frame
    for lane in range(ref.LANES):
        cut_sequence(case, lane, ["SOFf", cut(lane, 5), "SOFn3", whole(lane, 17), "EOFt", "IDLE", "SOFf", "SOFn3",
                                  whole(lane, 5), "EOFt", "IDLE", "IDLE", "IDLE", "IDLE", "IDLE", "SOFi3",
                                  whole(lane, 12), "EOFt"])
        steps.wait(40)

    # Other starting words and lengths
    index = 0
    for start in range(4):
        for cut_length in (1, 2, 3, 4, 6, 7):
            lane = index % ref.LANES
            whole_length = 13 + index % 5
            behind = 5 + index % 6
            cut_sequence(case, lane, ["IDLE"] * start + ["SOFn3", cut(lane, cut_length), "SOFi3",
                                                        whole(lane, whole_length), "EOFt", "IDLE", "SOFf", "SOFn3",
                                                        whole(lane, behind), "EOFn", "IDLE", "IDLE", "IDLE",
                                                        "SOFn3", whole(lane, 9 + index % 4), "EOFt"])
            index += 1
            steps.wait(40)

    # Three frames cut within two beats, then a whole frame of 14 words
    for lane in range(ref.LANES):
        for start in range(4):
            cut_sequence(case, lane, ["IDLE"] * start + ["SOFi3", cut(lane, 2), "SOFn3", cut(lane, 1), "SOFn3",
                                                        cut(lane, 1), "SOFn3", whole(lane, 14), "EOFt"])
            steps.wait(40)

    # An SOF followed by an EOFa in the beat where the whole frame behind a cut one ends, as the
    # empty frame above. It gives a record of length 0.
    for lane in range(ref.LANES):
        for cut_length in (3, 5, 7):
            cut_sequence(case, lane, ["SOFf", cut(lane, cut_length), "SOFn3", whole(lane, 22 - cut_length), "EOFt",
                                      "IDLE", "SOFf", "EOFa", "IDLE", "SOFi3", whole(lane, 8), "EOFt"])
            steps.wait(40)

    # Data and three SOFs in one beat
    for lane in range(ref.LANES):
        cut_sequence(case, lane, ["SOFn3", cut(lane, 6), "SOFn3", "SOFn3", "SOFi3", whole(lane, 11), "EOFt"])
        steps.wait(40)
    finish(case)
    return case


# CRC words that begin a page
PAGE_BYTES = 128
# Beats with valid low and fill words between the CRC word and the EOF
CRC_TAILS = ((1, 0), (2, 0), (5, 0), (0, 4), (0, 5), (0, 8), (0, 13))
RANDOM_LOAD = 5000


def page_frame_words(exchange, rng, length):
    """Words of an FCP data frame with a record of length bytes, alone in its sequence."""
    header, payload = exchange.data(rng, length - 24, False, exchange.seq_id(), 1, True)
    return frame_words(header, payload)


def crc_tail_frame(case, lane, words, position, missing=0, fill=0, rng=None):
    """A frame from SOFn3 to EOFt with fill words, then beats with valid low, between its CRC
    word and its EOF."""
    # The time-out is about 25 lane cycles, so a tail of 10 beats or less never cuts the frame.
    if missing + (fill + 3) // 4 > 10:
        raise StimulusError(f"{case.name}: a tail of {missing} beats and {fill} fill words may cut its frame")
    stream = case.lanes[lane]
    stream.pad_to_position(position)
    stream.word(1, ref.sof_word("SOFn3"))
    for value in words:
        stream.word(0, value)
    stream.fill(fill, rng)
    if missing:
        stream.idle(missing, valid=0)
    stream.word(1, ref.eof_word("EOFt", case.rng.randrange(2)))
    stream.fill(6)


def free_pages_settled(case, planned):
    """Every read of the free pages must fall where the stream has drained, so that the bench
    compares its whole value."""
    for event in case.events:
        if (event.code == EV_CFG and (event.data >> 32) & 0xFFFF == ref.REG_FREE_PAGES and not event.after_drain
                and not quiescent(case, planned, event.cycle)):
            raise StimulusError(f"{case.name}: free pages read at cycle {event.cycle} with frames in flight")


def case_crc_pages():
    """Frames whose CRC word alone begins a page, with a gap before their EOF."""
    case = Case("crc_pages", seed=53)
    case.checks.append(lambda planned: free_pages_settled(case, planned))
    rng = case.rng
    steps = Steps(case)
    exchanges = [case.exchange(ref.TYPE_FCP, HOST_A + lane, TARGET_A) for lane in range(ref.LANES)]

    def read_free_pages():
        steps.wait(OUTPUT_SLACK + 100)
        case.read(case.now_cycle(), ref.REG_FREE_PAGES)
        steps.wait(60)

    def block(lengths):
        index = 0
        for length in lengths:
            for missing, fill in CRC_TAILS:
                case.sync_lanes()
                for lane in range(ref.LANES):
                    crc_tail_frame(case, lane, page_frame_words(exchanges[lane], rng, length), (lane + index) % 4,
                                   missing, fill)
                index += 1
                steps.wait(20)
        read_free_pages()

    # A record of 112 bytes, SOF in word 2, CRC in the last word of its beat, two beats with
    # valid low before the EOF. One lane at a time.
    for lane in range(ref.LANES):
        crc_tail_frame(case, lane, page_frame_words(exchanges[lane], rng, 112), 2, missing=2)
        steps.wait(60)
    read_free_pages()

    # Records of 128 n - 16 bytes with every tail from every SOF position, then the lengths one
    # word either side
    for pages in range(1, 5):
        length = PAGE_BYTES * pages - 16
        block([length])
        block([length - 4, length + 4])

    # All lanes at once: random lengths, half of them with the CRC word alone in a page, and
    # random tails of fill words and missing beats
    end = case.sync_lanes() + RANDOM_LOAD
    while True:
        lane = min(range(ref.LANES), key=lambda n: case.lanes[n].cycle_of_beat(case.lanes[n].beats))
        if case.lanes[lane].cycle_of_beat(case.lanes[lane].beats) >= end:
            break
        draw = rng.random()
        if draw < 0.5:
            length = PAGE_BYTES * rng.randrange(1, 5) - 16
        elif draw < 0.7:
            length = PAGE_BYTES * rng.randrange(1, 5) - 16 + rng.choice((-4, 4))
        else:
            length = 4 * rng.randrange(6, 250)
        crc_tail_frame(case, lane, page_frame_words(exchanges[lane], rng, length), rng.randrange(4),
                       rng.choice((0, 0, 1, 2, 3, 5)), rng.choice((0, 1, 3, 4, 5, 8, 12)), rng)
    read_free_pages()
    finish(case)
    return case


BUILDERS = {
    "workload": case_workload,
    "align": case_align,
    "exchanges": case_exchanges,
    "tracker": case_tracker,
    "errors": case_errors,
    "resets": case_resets,
    "reset_cdc": case_reset_cdc,
    "backpressure": case_backpressure,
    "rate_sweep": case_rate_sweep,
    "stop_clock": case_stop_clock,
    "config": case_config,
    "scrub": case_scrub,
    "models": case_models,
    "fill": case_fill,
    "fill_lanes": case_fill_lanes,
    "fill_sizes": case_fill_sizes,
    "lane_gaps": case_lane_gaps,
    "sof_cuts": case_sof_cuts,
    "crc_pages": case_crc_pages,
}


def rtl_tracker_entries():
    """The tracker size that rtl/xru.sv gives by default."""
    with open(os.path.join(ROOT, "rtl", "xru.sv")) as handle:
        match = re.search(r"parameter\s+int\s+TRACKER_ENTRIES\s*=\s*(\d+)", handle.read())
    if match is None:
        raise StimulusError("rtl/xru.sv: no default for TRACKER_ENTRIES")
    return int(match.group(1))


def main(argv):
    ref.self_test()
    # The cases hold tracker outcomes, so they are made for the size the block is built with.
    if rtl_tracker_entries() != ref.TRACKER_ENTRIES:
        raise StimulusError(f"the model has {ref.TRACKER_ENTRIES} tracker entries and rtl/xru.sv "
                            f"{rtl_tracker_entries()}")
    names = argv[1:] or list(BUILDERS)
    for name in names:
        # Without a trace the models run keeps no old case, so that the bench fails it.
        if name == "models" and not glob.glob(MODEL_TRACES):
            shutil.rmtree(os.path.join(CASES, "models"), ignore_errors=True)
            print("models: no tests/cases/model_*.txt, so the run has no case")
            continue
        write_case(BUILDERS[name]())
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
