#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# dpc_model.py  Cycle-driven reference model of sarmiento_dpc
# ---------------------------------------------------------------------------

import argparse
import sys
from collections import deque

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

LINE_SAMPLES   = 2048
ROW_SAMPLES    = 1024
ROW_POSITIONS  = 1039
LINE_POSITIONS = 2078
MIN_PERIOD     = 2112
FIFO_DEPTH     = 96

SYNC_EDGES     = 2       # edges R and R+1 are still inside the reset synchronizer
ACCEPT_DELAY   = 2060    # first edge at which a line is accepted and the output is enabled
BAND_A_TAIL    = 17      # band A stays busy this long after a line's last sample or error
WINDOW_TO_FIFO = 13
WINDOW_SPAN    = WINDOW_TO_FIFO + LINE_POSITIONS - 1
REPLY_LIMIT    = 2125
WRITE_VISIBLE  = 4
WRITEBACK_CUT  = 9

# Port-edge latencies. P is the edge of a packet's last word, G the grant edge of a table entry, E(s)
# the edge of line sample s and B the start of a line's output timeline.
TABLE_READY      = 2059    # table accesses and replies may be granted once R + 2059 has passed
REGISTER_SAMPLE  = 4       # a register access writes at P + 4 and reads the state after P + 4
REGISTER_REPLY   = 6       # the first beat of a register reply is loaded at P + 6 at the earliest
TABLE_GRANT      = 3       # the first table entry is granted at P + 3 at the earliest
ENTRY_SPACING    = 4       # table entries are granted 4 edges apart at the least
TABLE_REPLY      = 4       # a table reply is loaded at G + 4 of its last entry at the earliest
LINE_EVENT_DELAY = 1       # DROPPED, FRAMING and OVERFLOWS count at the edge after the event
PACKET_DELAY     = 2       # BAD_PACKETS and BUSY_PACKETS count two edges after the packet's end
SETTLE_DELAY     = 10      # the settling count moves at E(2047) + 10 of an open-belt line
WINDOW_BLOCK     = (2, WINDOW_TO_FIFO + LINE_POSITIONS - 1)    # B + 2 to B + 2090 hold replies back
FETCH_BLOCK      = (3, 2087)                                   # B + 3 to B + 2087 hold table accesses back
FLAG_CAPTURE     = 2       # stored flags are taken after B + 2 of a released line, E(j) + 2 of a misframe

DARK, OPEN, OBJECT, PACKET = 0, 1, 2, 3

REG_WRITE, REG_READ, TABLE_WRITE, TABLE_READ = 0x1, 0x2, 0x3, 0x4
PACKET_WORDS = {REG_WRITE: 3, REG_READ: 2, TABLE_WRITE: 6, TABLE_READ: 3}

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

#           address  name            reset   write mask
REGISTERS = [(0x00, "ID",           0x5D9C, 0x0000),
             (0x01, "CONTROL",      0x0007, 0x0007),
             (0x02, "SHIFTS",       0x0444, 0x0FFF),
             (0x03, "TARGET",       0x8000, 0xFFFF),
             (0x04, "FLAG_ON",      0x0080, 0x00FF),
             (0x05, "FLAG_OFF",     0x0040, 0x00FF),
             (0x06, "FLAG_FLOOR",   0x0040, 0x7FFF),
             (0x07, "MEAN_LIMIT",   0x0200, 0x07FF),
             (0x08, "SETTLE",       0x0040, 0x00FF),
             (0x09, "TIMEOUT",      0x0880, 0xFFFF)]

COUNTERS = [(0x11, "BAD_PACKETS"),
            (0x12, "BUSY_PACKETS"),
            (0x13, "DROPPED"),
            (0x14, "FRAMING"),
            (0x15, "OVERFLOWS")]

STATUS_ADDRESS = 0x10
REGISTER_ADDRESS = {name: address for address, name, _, _ in REGISTERS}
REGISTER_ADDRESS.update({name: address for address, name in COUNTERS})
REGISTER_ADDRESS["STATUS"] = STATUS_ADDRESS
DATAPATH = ("CONTROL", "SHIFTS", "TARGET", "FLAG_ON", "FLAG_OFF", "FLAG_FLOOR", "MEAN_LIMIT",
            "SETTLE", "TIMEOUT")

# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------


def rnd(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def clamp(x, low, high):
    return low if x < low else high if x > high else x


def correct(raw, offset, gain):
    difference = max(16 * raw - offset, 0)
    return min(rnd(difference * gain, 18), 65535)


def offset_update(offset, raw, shift):
    return offset + rnd(16 * raw - offset, shift)


def gain_update(gain, corrected, target, shift):
    error = target - corrected
    product = gain * abs(error)
    if error < 0:
        product = -product
    return clamp(gain + rnd(product, 15 + shift), 0, 65535)


def residual_square(residual):
    return min((abs(residual) * abs(residual)) >> 7, 32767)


def mean_update(mean, residual, shift):
    return mean + rnd(residual - mean, shift)


def msq_update(msq, residual, shift):
    return msq + rnd(residual_square(residual) - msq, shift)


def flag_levels(average, flag_on, flag_off, flag_floor):
    on_level = max((average * flag_on) >> 4, flag_floor)
    off_level = max((average * flag_off) >> 4, flag_floor >> 1)
    return on_level, off_level


def pack_word(gain, offset, mean, msq, flag):
    return (flag << 63) | (msq << 48) | ((mean & 0xFFF) << 36) | (offset << 16) | gain


def unpack_word(word):
    mean = (word >> 36) & 0xFFF
    if mean & 0x800:
        mean -= 0x1000
    return word & 0xFFFF, (word >> 16) & 0xFFFFF, mean, (word >> 48) & 0x7FFF, word >> 63


# ---------------------------------------------------------------------------
# CRC-16/IBM-3740
# ---------------------------------------------------------------------------


def crc16_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            if crc & 0x8000:
                crc = ((crc << 1) ^ 0x1021) & 0xFFFF
            else:
                crc = (crc << 1) & 0xFFFF
    return crc


def crc16_words(words):
    data = []
    for word in words:
        data.append((word >> 8) & 0xFF)
        data.append(word & 0xFF)
    return crc16_bytes(data)


def with_crc(words):
    return list(words) + [crc16_words(words)]


# ---------------------------------------------------------------------------
# Output positions
# ---------------------------------------------------------------------------


def position_column(energy, q):
    module, pixel = divmod(q, 65)
    if pixel == 64:
        return None
    return ROW_SAMPLES * energy + 64 * module + pixel


POSITION_COLUMN = [position_column(o // ROW_POSITIONS, o % ROW_POSITIONS)
                   for o in range(LINE_POSITIONS)]

# ---------------------------------------------------------------------------
# Stimulus and beat words
# ---------------------------------------------------------------------------


def stimulus_word(rst_n=1, tready=1, tvalid=0, tlast=0, tuser=0, tdata=0, end=0):
    return ((rst_n << 23) | (tready << 22) | (tvalid << 21) | (tlast << 20) | ((tuser & 7) << 17)
            | (end << 16) | (tdata & 0xFFFF))


def beat_word(tdata, start=0, repaired=0, reply=0, truncated=0, tlast=0):
    tuser = (truncated << 3) | (reply << 2) | (repaired << 1) | start
    return (tlast << 20) | (tuser << 16) | (tdata & 0xFFFF)


END_OF_BEATS = 0xFFFFFF


class Unspecified(Exception):
    """The stimulus reaches a case whose outcome the specification leaves open."""


# ---------------------------------------------------------------------------
# Line record
# ---------------------------------------------------------------------------


class Line:
    def __init__(self, start, kind, epoch, shadow, timeout, settle, previous):
        self.start = start
        self.kind = kind
        self.epoch = epoch
        self.shadow = shadow
        self.timeout = timeout
        self.settle = settle
        self.previous = previous
        self.raw = []
        self.corrected = []
        self.status = "receiving"
        self.error = None
        self.next = None
        self.base = None
        self.released = False
        self.flags = None
        self.truncated = False
        self.lost = False
        self.output = None

    @property
    def delivered(self):
        return len(self.raw)

    def present_as_previous(self):
        return self.status == "complete"

    def repair(self):
        if self.output is not None:
            return self.output
        flags = self.flags
        y = self.corrected
        previous = self.previous
        if previous is None or not previous.present_as_previous() or previous.kind != self.kind:
            previous = None
        following = self.next
        if following is None or following.kind != self.kind:
            following = None
        reach = following.delivered if following is not None else 0
        values = []
        repaired = []
        for energy in (0, 1):
            last_value = None
            for q in range(ROW_POSITIONS):
                column = position_column(energy, q)
                if column is not None and not flags[column]:
                    value = y[column]
                    values.append(value)
                    repaired.append(0)
                    last_value = value
                    continue
                left = position_column(energy, q - 1) if q > 0 else None
                right = position_column(energy, q + 1) if q < ROW_POSITIONS - 1 else None
                left_ok = left is not None and not flags[left]
                right_ok = right is not None and not flags[right]
                best = None
                if left_ok and right_ok:
                    pairs = [(y[left], y[right])]
                    if previous is not None and following is not None:
                        if right < reach:
                            pairs.append((previous.corrected[left], following.corrected[right]))
                        if left < reach:
                            pairs.append((previous.corrected[right], following.corrected[left]))
                    for a, b in pairs:
                        if best is None or abs(a - b) < best[0]:
                            best = (abs(a - b), a, b)
                if best is not None:
                    value = (best[1] + best[2] + 1) >> 1
                elif left_ok:
                    value = y[left]
                elif right_ok:
                    value = y[right]
                elif last_value is not None:
                    value = last_value
                else:
                    value = y[column]
                values.append(value)
                repaired.append(1)
                last_value = value
        self.output = (values, repaired)
        return self.output


class Pending:
    def __init__(self, opcode, edge, words):
        self.opcode = opcode
        self.edge = edge
        self.words = words
        self.access_from = None
        self.sample_edge = None
        self.entries = None
        self.run_at = None
        self.reply = None
        self.ready = None
        self.started = None
        self.finished = None


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------


class Model:
    def __init__(self, fifo_depth=FIFO_DEPTH, strict=True):
        self.fifo_depth = fifo_depth
        self.strict = strict
        self.edge = 0
        self.epoch = 0
        self.in_reset = False
        self.release_edge = None
        self.reset_low = 0
        self.reset_edges = []
        self.issues = []
        self.departures = []
        self.output_lines = []
        self.replies = []
        self.waiting_history = {}
        self.port_word = 0
        self.release_edges = []
        self.accepted = 0
        self.misframed = 0
        self.lost_lines = 0
        self.counters = {}
        self._clear()

    # -----------------------------------------------------------------------
    # Reset
    # -----------------------------------------------------------------------

    def _clear(self):
        self.registers = {name: value for _, name, value, _ in REGISTERS}
        self.datapath = {name: self.registers[name] for name in DATAPATH}
        self.datapath_queue = deque()
        self.counter_log = {name: [] for _, name in COUNTERS}
        self.counter_clear = {name: None for _, name in COUNTERS}
        self.settle_edges = []
        self.shadow_settle = []
        self.gain = [0x4000] * LINE_SAMPLES
        self.offset = [0] * LINE_SAMPLES
        self.mean = [0] * LINE_SAMPLES
        self.msq = [0] * LINE_SAMPLES
        self.flag = [0] * LINE_SAMPLES
        self.average = [0] * 32
        self.settle_count = 0
        self.synchronized = False
        self.ingress_state = "idle"
        self.receiving = None
        self.packet_words = []
        self.last_accepted = None
        self.waiting = None
        self.band_a_busy_until = -1
        self.fetch_blocks = []
        self.flag_captures = []
        self.timeline = deque()
        self.fifo = deque()
        self.out_valid = False
        self.out_beat = None
        self.reply_queue = deque()
        self.reply_turn = None
        self.port_held = False
        self.pending = None

    def _reset(self, edge):
        self.counters = self.counter_values(edge - 1)
        self.epoch += 1
        self.in_reset = True
        self.reset_low = 0
        self.reset_edges.append(edge)
        if self.receiving is not None:
            self._finish_corrected(self.receiving)
            self.receiving.status = "cut"
        self._clear()

    def _issue(self, edge, text):
        self.issues.append((edge, text))
        if self.strict:
            raise Unspecified("edge %d: %s" % (edge, text))

    # -----------------------------------------------------------------------
    # One edge
    # -----------------------------------------------------------------------

    def step(self, word):
        edge = self.edge
        self.edge += 1
        if (word >> 16) & 1:
            raise ValueError("the end marker is not applied")
        rst_n = (word >> 23) & 1
        tready = (word >> 22) & 1
        if not rst_n:
            if not self.in_reset:
                self._reset(edge)
            self.reset_low += 1
            return
        if self.release_edge is None or self.in_reset:
            if not self.in_reset:
                raise Unspecified("the stimulus must begin with a reset")
            if self.reset_low < 2:
                self._issue(edge, "reset shorter than two edges")
            self.in_reset = False
            self.release_edge = edge
            self.release_edges.append(edge)
        if edge < self.release_edge + SYNC_EDGES:
            return
        self.port_word = word
        self._table_access(edge)
        self._egress(edge, tready)
        self._ingress(edge, (word >> 21) & 1, (word >> 20) & 1, (word >> 17) & 7, word & 0xFFFF)
        self._timeline(edge)
        self._end_of_edge(edge)

    def run(self, words):
        for word in words:
            self.step(word)
        return self

    # -----------------------------------------------------------------------
    # Ingress
    # -----------------------------------------------------------------------

    def _ingress(self, edge, tvalid, tlast, tuser, tdata):
        if self.ingress_state == "line":
            self._line_sample(edge, tvalid, tlast, tuser, tdata)
            return
        if self.ingress_state == "packet":
            self._packet_word(edge, tvalid, tlast, tuser, tdata)
            return
        if not tvalid:
            self.synchronized = True
            return
        if not self.synchronized:
            self.synchronized = bool(tlast)
            return
        kind = tuser >> 1
        if kind == PACKET:
            self.packet_words = []
            self.ingress_state = "packet"
            self._packet_word(edge, tvalid, tlast, tuser, tdata)
            return
        if edge < self.release_edge + ACCEPT_DELAY:
            self._count("DROPPED", edge)
            self.synchronized = bool(tlast)
            return
        if self.last_accepted is not None and edge - self.last_accepted.start < MIN_PERIOD:
            self._count("FRAMING", edge)
            self.synchronized = bool(tlast)
            return
        self._accept(edge, kind)
        self._line_sample(edge, tvalid, tlast, tuser, tdata)

    def _accept(self, edge, kind):
        while self.datapath_queue and self.datapath_queue[0][0] <= edge:
            _, name, value = self.datapath_queue.popleft()
            self.datapath[name] = value
        shadow = dict(self.datapath)
        timeout = max(shadow["TIMEOUT"], MIN_PERIOD)
        line = Line(edge, kind, self.epoch, shadow, timeout, self.settle_count, self.last_accepted)
        self.shadow_settle.append((edge + 1, shadow["SETTLE"], line))
        if self.waiting is not None:
            self._start_output(self.waiting, edge, line)
        self.waiting = line
        self.last_accepted = line
        self.receiving = line
        self.ingress_state = "line"
        self.accepted += 1

    def _line_sample(self, edge, tvalid, tlast, tuser, tdata):
        line = self.receiving
        index = line.delivered
        if not tvalid:
            self._misframe(edge, line, index)
            self.synchronized = True
            return
        broken = ((tuser & 1) != ((index >> 10) & 1) or (tuser >> 1) != line.kind
                  or (tlast and index != LINE_SAMPLES - 1) or (index == LINE_SAMPLES - 1 and not tlast))
        if broken:
            self._misframe(edge, line, index)
            self.synchronized = bool(tlast)
            return
        line.raw.append(tdata)
        if index == LINE_SAMPLES - 1:
            self._complete(edge, line)
            self.synchronized = True

    def _packet_word(self, edge, tvalid, tlast, tuser, tdata):
        if not tvalid:
            self._count("BAD_PACKETS", edge)
            self.ingress_state = "idle"
            self.synchronized = True
            return
        if tuser >> 1 != PACKET:
            self._count("BAD_PACKETS", edge)
            self.ingress_state = "idle"
            self.synchronized = bool(tlast)
            return
        self.packet_words.append(tdata)
        if len(self.packet_words) > 6:
            self._count("BAD_PACKETS", edge)
            self.ingress_state = "idle"
            self.synchronized = bool(tlast)
            return
        if tlast:
            self.ingress_state = "idle"
            self.synchronized = True
            self._packet(edge, self.packet_words)

    # -----------------------------------------------------------------------
    # Line end, write-back and statistics
    # -----------------------------------------------------------------------

    def _finish_corrected(self, line):
        gain = self.gain
        offset = self.offset
        line.corrected = [correct(raw, offset[s], gain[s]) for s, raw in enumerate(line.raw)]

    def _complete(self, edge, line):
        self._finish_corrected(line)
        line.status = "complete"
        self._write_back(line, LINE_SAMPLES)
        if line.kind == OPEN:
            if line.shadow["CONTROL"] & 4:
                self.settle_count = min(self.settle_count + 1, 255)
            else:
                self.settle_count = 0
            self.settle_edges.append((edge + SETTLE_DELAY, self.settle_count))
        self.band_a_busy_until = edge + BAND_A_TAIL
        self.receiving = None
        self.ingress_state = "idle"

    def _misframe(self, edge, line, index):
        self._count("FRAMING", edge)
        self._finish_corrected(line)
        line.status = "misframed"
        line.error = index
        self.misframed += 1
        self._write_back(line, max(0, index - WRITEBACK_CUT))
        self.band_a_busy_until = edge + BAND_A_TAIL
        self.receiving = None
        self.ingress_state = "idle"
        if self.waiting is line:
            self.waiting = None
        if index == 0:
            self.shadow_settle = [entry for entry in self.shadow_settle if entry[2] is not line]
        before = line.previous
        if before is not None and before.next is line:
            self.flag_captures.append((edge + FLAG_CAPTURE, before, index))
            self.fetch_blocks.append((edge + FETCH_BLOCK[0], before.base + FETCH_BLOCK[1]))

    def _write_back(self, line, cut):
        shadow = line.shadow
        control = shadow["CONTROL"]
        shifts = shadow["SHIFTS"]
        y = line.corrected
        if line.kind == DARK and control & 1:
            shift = shifts & 15
            offset = self.offset
            for s in range(cut):
                offset[s] = offset_update(offset[s], line.raw[s], shift)
        if line.kind != OPEN:
            return
        if control & 4:
            judge = line.settle >= shadow["SETTLE"]
            self._statistics(line, cut, judge)
        if control & 2:
            shift = (shifts >> 4) & 15
            target = shadow["TARGET"]
            gain = self.gain
            for s in range(cut):
                gain[s] = gain_update(gain[s], y[s], target, shift)

    def _statistics(self, line, cut, judge):
        shadow = line.shadow
        shift = (shadow["SHIFTS"] >> 8) & 15
        flag_on = shadow["FLAG_ON"]
        flag_off = shadow["FLAG_OFF"]
        flag_floor = shadow["FLAG_FLOOR"]
        mean_limit = shadow["MEAN_LIMIT"]
        y = line.corrected
        flags_read = list(self.flag)
        mean = self.mean
        msq = self.msq
        flag = self.flag
        for row in range(32):
            average = self.average[row]
            on_level, off_level = flag_levels(average, flag_on, flag_off, flag_floor)
            total = 0
            for pixel in range(64):
                s = 64 * row + pixel
                if s >= cut:
                    break
                left = pixel > 0 and not flags_read[s - 1]
                right = pixel < 63 and not flags_read[s + 1]
                if left and right:
                    reference = (y[s - 1] + y[s + 1] + 1) >> 1
                elif left:
                    reference = y[s - 1]
                elif right:
                    reference = y[s + 1]
                else:
                    total += average
                    continue
                residual = clamp(y[s] - reference, -2048, 2047)
                new_mean = mean_update(mean[s], residual, shift)
                new_msq = msq_update(msq[s], residual, shift)
                new_flag = flags_read[s]
                if judge:
                    if not new_flag and (new_msq > on_level or abs(new_mean) > mean_limit):
                        new_flag = 1
                    elif new_flag and new_msq < off_level and abs(new_mean) <= (mean_limit >> 1):
                        new_flag = 0
                mean[s] = new_mean
                msq[s] = new_msq
                flag[s] = new_flag
                total += average if new_flag else new_msq
            if 64 * row + 63 < cut:
                self.average[row] = total >> 6

    # -----------------------------------------------------------------------
    # Output timeline
    # -----------------------------------------------------------------------

    # The flags of line N are those read for line N+1, taken before N+1 writes anything back. Columns
    # that N+1 does not deliver are fetched from the table instead, and the fetch stays ahead of any
    # later line's write-backs, so a snapshot at the capture edge stands for the whole fetch.
    def _start_output(self, line, edge, following):
        line.base = edge
        line.next = following
        line.released = following is None
        line.flags = list(self.flag)
        self.timeline.append(line)
        if line.released:
            self.flag_captures.append((edge + FLAG_CAPTURE, line, 0))
            self.fetch_blocks.append((edge + FETCH_BLOCK[0], edge + FETCH_BLOCK[1]))

    def _timeline(self, edge):
        line = self.waiting
        if line is not None and line.status == "complete" and edge == line.start + line.timeout:
            self._start_output(line, edge, None)
            self.waiting = None

    # -----------------------------------------------------------------------
    # Egress
    # -----------------------------------------------------------------------

    def _egress(self, edge, tready):
        fifo = self.fifo
        held = len(fifo)
        register_held = self.out_valid

        # beat held at the port since the output was last idle
        if not register_held:
            self.port_held = False
        elif not tready:
            self.port_held = True

        if self.out_valid and tready:
            self._depart(edge, self.out_beat)
            self.out_valid = False

        # Reply admission, from the state after the previous edge
        head = self.timeline[0] if self.timeline else None
        self.waiting_history[edge] = self.waiting.start if self.waiting is not None else None
        if not self.out_valid:
            pending = self.pending
            if self.reply_queue:
                self._load_reply(edge)
            elif self.reply_turn is not None:
                if not register_held or self.port_held:
                    self._start_reply(edge, self.reply_turn)
            elif held > 0:
                beat = fifo.popleft()
                self.out_beat = beat
                self.out_valid = True
                if (beat[2] == LINE_POSITIONS - 1 or beat[3]) and self._reply_ready(pending, edge):
                    self.reply_turn = pending
            elif (self._reply_ready(pending, edge) and not register_held
                  and self._reply_clear(edge, head, len(pending.reply))):
                self._start_reply(edge, pending)
        if head is not None and head.base + WINDOW_TO_FIFO <= edge <= head.base + WINDOW_SPAN:
            position = edge - head.base - WINDOW_TO_FIFO
            if position == 0 and held >= self.fifo_depth:
                head.truncated = True
                head.lost = True
                self.lost_lines += 1
                self._count("OVERFLOWS", edge)
            elif not head.truncated:
                if held >= self.fifo_depth:
                    self._issue(edge, "line sample arrives at a full FIFO")
                # The occupancy before this edge's pop decides the closing beat.
                closing = held >= self.fifo_depth - 1 and position != LINE_POSITIONS - 1
                fifo.append(("line", head, position, closing))
                if closing:
                    head.truncated = True
                    self._count("OVERFLOWS", edge)
            if position == LINE_POSITIONS - 1:
                self.timeline.popleft()

    def _reply_ready(self, pending, edge):
        return (pending is not None and pending.reply is not None and pending.started is None
                and edge >= pending.ready)

    # A reply that is ready when a line's last beat is loaded takes its turn: the FIFO is not read
    # from the next edge on. This keeps a receiver that is seldom idle from holding a reply back
    # indefinitely. When the port has held a beat since the output was last idle, the reply's first
    # beat is loaded at the edge that hands over the line's last beat, because an idle cycle there
    # would add to a line that is already late. Otherwise it waits for an edge after which the
    # output register was empty.
    def _start_reply(self, edge, pending):
        pending.started = edge
        self.reply_turn = None
        self.reply_queue.extend(pending.reply)
        self._load_reply(edge)

    # A reply of n words is loaded at edge X only with the output path empty after X - 1, no window
    # or output select stage busy, and the waiting line at most 2125 - n edges old after X - 1.
    def _reply_clear(self, edge, head, words):
        if edge < self.release_edge + TABLE_READY + 1:
            return False
        if head is not None and head.base + WINDOW_BLOCK[0] <= edge <= head.base + WINDOW_BLOCK[1]:
            return False
        waiting_start = self.waiting_history.get(edge - 1)
        return waiting_start is None or edge - 1 - waiting_start <= REPLY_LIMIT - words

    def _load_reply(self, edge):
        pending = self.pending
        index = len(pending.reply) - len(self.reply_queue)
        word = self.reply_queue.popleft()
        self.out_beat = ("reply", pending, index, word)
        self.out_valid = True

    def _depart(self, edge, beat):
        self.departures.append((edge, beat))
        if beat[0] == "line":
            _, line, position, _ = beat
            if position == 0:
                self.output_lines.append(line)
        else:
            _, pending, index, _ = beat
            if index == len(pending.reply) - 1:
                pending.finished = edge
                self.pending = None

    # -----------------------------------------------------------------------
    # Configuration packets
    # -----------------------------------------------------------------------

    def _count(self, name, edge):
        delay = PACKET_DELAY if name in ("BAD_PACKETS", "BUSY_PACKETS") else LINE_EVENT_DELAY
        self.counter_log[name].append(edge + delay)

    def _packet_valid(self, words):
        header = words[0]
        opcode = header >> 12
        if opcode not in PACKET_WORDS or len(words) != PACKET_WORDS[opcode]:
            return False
        if crc16_words(words[:-1]) != words[-1]:
            return False
        if opcode in (REG_WRITE, REG_READ):
            return (header >> 8) & 0xF == 0
        if (header >> 11) & 1:
            return False
        if opcode == TABLE_READ:
            count = words[1]
            first = header & 0x7FF
            return count >> 3 == 0 and 1 <= count <= 7 and first + count - 1 <= LINE_SAMPLES - 1
        return True

    def _packet(self, edge, words):
        if not self._packet_valid(words):
            self._count("BAD_PACKETS", edge)
            return
        if self.pending is not None:
            self._count("BUSY_PACKETS", edge)
            return
        opcode = words[0] >> 12
        pending = Pending(opcode, edge, list(words))
        self.replies.append(pending)
        if opcode in (REG_WRITE, REG_READ):
            address = words[0] & 0xFF
            if opcode == REG_WRITE:
                self._register_write(edge, address, words[1])
            pending.sample_edge = edge + REGISTER_SAMPLE
            pending.ready = edge + REGISTER_REPLY
        else:
            pending.access_from = max(edge + TABLE_GRANT, self.release_edge + TABLE_READY + 1)
            pending.entries = []
        self.pending = pending

    def _register_write(self, edge, address, value):
        for reg_address, name, _, mask in REGISTERS:
            if reg_address == address:
                if mask:
                    self.registers[name] = value & mask
                    if name in DATAPATH:
                        self.datapath_queue.append((edge + WRITE_VISIBLE, name, value & mask))
                return
        for reg_address, name in COUNTERS:
            if reg_address == address:
                self.counter_clear[name] = edge + REGISTER_SAMPLE

    # The value as it stands after edge Y. An event that counts at the clearing edge still counts.
    def counter_value(self, name, after):
        clear = self.counter_clear[name]
        if clear is not None and clear > after:
            clear = None
        count = sum(1 for counted in self.counter_log[name]
                    if counted <= after and (clear is None or counted >= clear))
        return min(count, 0xFFFF)

    def counter_values(self, after):
        return {name: self.counter_value(name, after) for _, name in COUNTERS}

    def _register_read(self, after, address):
        for reg_address, name, _, _ in REGISTERS:
            if reg_address == address:
                return self.registers[name]
        for reg_address, name in COUNTERS:
            if reg_address == address:
                return self.counter_value(name, after)
        if address == STATUS_ADDRESS:
            busy = after < self.release_edge + TABLE_READY
            tvalid = (self.port_word >> 21) & 1
            tlast = (self.port_word >> 20) & 1
            synchronized = int(not tvalid or tlast)
            settle = dict((name, reset) for _, name, reset, _ in REGISTERS)["SETTLE"]
            for loaded, value, _ in self.shadow_settle:
                if loaded <= after:
                    settle = value
            count = 0
            for moved, value in self.settle_edges:
                if moved <= after:
                    count = value
            judged = count >= settle
            return int(busy) | (synchronized << 1) | (int(judged) << 2)
        return 0

    def _end_of_edge(self, edge):
        pending = self.pending
        if pending is not None and pending.sample_edge == edge:
            words = pending.words
            pending.reply = with_crc([words[0], self._register_read(edge, words[0] & 0xFF)])
        for capture, line, first in self.flag_captures:
            if capture == edge:
                line.flags[first:] = self.flag[first:]

    # Each table entry is granted at its own edge, from the state after the edge before, so a
    # TABLE_READ can be split by a line that starts between two of its entries.
    def _table_access(self, edge):
        pending = self.pending
        if pending is None or pending.access_from is None or pending.reply is not None:
            return
        if edge < pending.access_from or self.receiving is not None or edge <= self.band_a_busy_until:
            return
        for low, high in self.fetch_blocks:
            if low <= edge <= high:
                return
        if pending.run_at is None:
            pending.run_at = edge
        pending.access_from = edge + ENTRY_SPACING
        header = pending.words[0]
        first = header & 0x7FF
        if pending.opcode == TABLE_WRITE:
            word = 0
            for part in pending.words[1:5]:
                word = (word << 16) | part
            gain, offset, mean, msq, flag = unpack_word(word)
            self.gain[first] = gain
            self.offset[first] = offset
            self.mean[first] = mean
            self.msq[first] = msq
            self.flag[first] = flag
            pending.reply = with_crc([header])
        else:
            s = first + len(pending.entries)
            pending.entries.append(self.table_word(s))
            if len(pending.entries) < pending.words[1]:
                return
            reply = [header]
            for word in pending.entries:
                reply += [(word >> 48) & 0xFFFF, (word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF,
                          word & 0xFFFF]
            pending.reply = with_crc(reply)
        pending.ready = edge + TABLE_REPLY

    # -----------------------------------------------------------------------
    # Results
    # -----------------------------------------------------------------------

    def finish(self):
        if self.receiving is not None or self.waiting is not None or self.timeline:
            raise Unspecified("the run ends with a line still in flight")
        if self.fifo or self.out_valid or self.pending is not None:
            raise Unspecified("the run ends with output or a reply still pending")
        self.counters = self.counter_values(self.edge)
        line_beats = []
        reply_beats = []
        latency = None
        for edge, beat in self.departures:
            if beat[0] == "reply":
                _, pending, index, word = beat
                last = index == len(pending.reply) - 1
                reply_beats.append(beat_word(word, start=int(index == 0), reply=1, tlast=int(last)))
                continue
            _, line, position, closing = beat
            values, repaired = line.repair()
            last = position == LINE_POSITIONS - 1
            line_beats.append(beat_word(values[position], start=int(position == 0),
                                        repaired=repaired[position], truncated=int(closing),
                                        tlast=int(last or closing)))
            column = POSITION_COLUMN[position]
            if column is not None:
                beyond = edge - (line.start + column) - (line.base - line.start)
                latency = beyond if latency is None else max(latency, beyond)
        self.line_beats = line_beats
        self.reply_beats = reply_beats
        self.latency = latency
        return self

    def meta_entries(self, phases=None):
        entries = []
        for line in self.output_lines:
            phase = 0
            if phases is not None:
                for number, (low, high) in enumerate(phases, start=1):
                    if low <= line.start < high:
                        phase = number
            period = line.base - line.start
            entries.append((phase << 56) | (period << 32) | line.start)
        return entries

    def reply_edges(self):
        return [edge for edge, beat in self.departures if beat[0] == "reply" and beat[2] == 0]

    def summary(self):
        return {
            "edges": self.edge,
            "lines": len(self.output_lines),
            "line_beats": len(self.line_beats),
            "reply_beats": len(self.reply_beats),
            "replies": sum(1 for p in self.replies if p.finished is not None),
            "accepted": self.accepted,
            "misframed": self.misframed,
            "released": sum(1 for line in self.output_lines if line.released),
            "truncated": sum(1 for line in self.output_lines if line.truncated),
            "lost": self.lost_lines,
            "resets": len(self.reset_edges),
            "latency": self.latency,
            "counters": dict(self.counters),
        }

    def table_word(self, s):
        return pack_word(self.gain[s], self.offset[s], self.mean[s], self.msq[s], self.flag[s])


# ---------------------------------------------------------------------------
# Stimulus files
# ---------------------------------------------------------------------------


def read_hex_file(path):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//", 1)[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def run_stimulus(words, strict=True):
    if not words or not (words[-1] >> 16) & 1:
        raise ValueError("stimulus has no end marker")
    return Model(strict=strict).run(words[:-1]).finish()


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------


def self_test():
    checks = [
        ("CRC-16/IBM-3740 check value", hex(crc16_bytes(b"123456789")), hex(0x29B1)),
        ("corrector 10,000 / 100.5 / 2.0", correct(10000, 1608, 32768), 19799),
        ("corrector >>18 half rounds up", correct(1, 0, 8192), 1),
        ("corrector >>18 below half", correct(1, 0, 8191), 0),
        ("corrector saturates", correct(65535, 0, 65535), 65535),
        ("corrector clamps negative", correct(5, 100, 32768), 0),
        ("offset k_o half rounds up", offset_update(14, 1, 2), 15),
        ("offset k_o negative half", offset_update(18, 1, 2), 18),
        ("offset k_o = 0 takes 16 x", offset_update(1608, 400, 0), 6400),
        ("gain 15+k_g half rounds up", gain_update(16384, 32767, 32768, 0), 16385),
        ("gain 15+k_g negative half", gain_update(16384, 32769, 32768, 0), 16384),
        ("gain saturates high", gain_update(65535, 0, 65535, 0), 65535),
        ("gain clamps at zero", gain_update(100, 65535, 0, 0), 0),
        ("gain k_g = 1 half rounds up", gain_update(32768, 32767, 32768, 1), 32769),
        ("mean k_s half rounds up", mean_update(0, 3, 1), 2),
        ("mean k_s negative half", mean_update(0, -3, 1), -1),
        ("msq k_s half rounds up", msq_update(0, 16, 1), 1),
        ("msq of a saturated square", msq_update(0, -2048, 0), 32767),
        ("flag levels", flag_levels(375, 0x80, 0x40, 0x40), (3000, 1500)),
        ("word packing", unpack_word(pack_word(0x4000, 1608, -5, 300, 1)), (0x4000, 1608, -5, 300, 1)),
    ]
    checks += cycle_checks()
    failed = 0
    for name, got, expected in checks:
        status = "ok  " if got == expected else "FAIL"
        if got != expected:
            failed += 1
        print("%s %-34s %s (expected %s)" % (status, name, got, expected))
    print("self-test %s: %d of %d" % ("passed" if not failed else "FAILED", len(checks) - failed,
                                      len(checks)))
    return 1 if failed else 0


def cycle_checks():
    words = [stimulus_word(rst_n=0)] * 2 + [stimulus_word()] * 2100
    request = with_crc([(REG_READ << 12) | REGISTER_ADDRESS["ID"]])
    for index, part in enumerate(request):
        words.append(stimulus_word(tvalid=1, tlast=int(index == len(request) - 1), tuser=6,
                                   tdata=part))
    words += [stimulus_word()] * 40
    for s in range(LINE_SAMPLES):
        words.append(stimulus_word(tvalid=1, tlast=int(s == LINE_SAMPLES - 1),
                                   tuser=(DARK << 1) | (s >> 10), tdata=100))
    words += [stimulus_word()] * 4400
    model = Model().run(words).finish()
    reply = [beat_word(0x2000, start=1, reply=1), beat_word(0x5D9C, reply=1),
             beat_word(crc16_words([0x2000, 0x5D9C]), reply=1, tlast=1)]
    values = sorted(set(beat & 0xFFFF for beat in model.line_beats))
    repaired = sum((beat >> 17) & 1 for beat in model.line_beats)
    return [("REG_READ ID reply after the sweep", [hex(beat) for beat in model.reply_beats],
             [hex(beat) for beat in reply]),
            ("flat dark line released alone", (len(model.line_beats), values, repaired),
             (LINE_POSITIONS, [100], 30)),
            turn_check(),
            release_check()]


def line_words(kind, raw):
    return [stimulus_word(tvalid=1, tlast=int(s == LINE_SAMPLES - 1), tuser=(kind << 1) | (s >> 10),
                          tdata=raw[s]) for s in range(LINE_SAMPLES)]


def packet_words(words):
    return [stimulus_word(tvalid=1, tlast=int(index == len(words) - 1), tuser=PACKET << 1, tdata=word)
            for index, word in enumerate(words)]


# Line 1 starts at E(0) = 4312, so line 0's last beat is loaded at B + 2091. A stall of 40 edges moves
# it to L = B + 2131, past the age test, and the STATUS read ready at 6369 takes its turn. The stall
# held the port after the output was last idle, so the reply's first beat is loaded at L + 1, where
# the line's last beat leaves, and leaves at B + 2133.
def turn_check():
    second = 2200 + MIN_PERIOD
    words = [stimulus_word(rst_n=0)] * 2 + [stimulus_word()] * 2198
    words += line_words(OBJECT, [1000] * LINE_SAMPLES) + [stimulus_word()] * (MIN_PERIOD - LINE_SAMPLES)
    words += line_words(OBJECT, [1000] * LINE_SAMPLES) + [stimulus_word()] * 2
    words += packet_words(with_crc([(REG_READ << 12) | STATUS_ADDRESS]))
    words += [stimulus_word()] * 4400
    for edge in range(second + 1000, second + 1040):
        words[edge] &= ~(1 << 22)
    model = Model().run(words).finish()
    return ("reply turn behind a stalled line end", [edge - second for edge in model.reply_edges()], [2133])


# SETTLE = 1 and lines 2,177 edges apart: line 1 starts at B + 1 of the released line 0 and is judged,
# so the dead pixel and both its neighbours are flagged. Line 0 keeps the flags stored at B + 2.
def release_check():
    raw = [20000] * LINE_SAMPLES
    raw[100] = 0
    words = [stimulus_word(rst_n=0)] * 2 + [stimulus_word()] * 2100
    words += packet_words(with_crc([(REG_WRITE << 12) | REGISTER_ADDRESS["SETTLE"], 1]))
    words += [stimulus_word()] * (2300 - len(words))
    words += line_words(OPEN, raw) + [stimulus_word()] * (2177 - LINE_SAMPLES)
    words += line_words(OPEN, raw) + [stimulus_word()] * 6000
    model = Model().run(words).finish()
    repaired = [sum((beat >> 17) & 1 for beat in model.line_beats[line:line + LINE_POSITIONS])
                for line in (0, LINE_POSITIONS)]
    return ("line judged at B + 1 of a release", repaired, [30, 33])


def main():
    parser = argparse.ArgumentParser(description="sarmiento_dpc reference model")
    parser.add_argument("--self-test", action="store_true", help="run the known-answer checks")
    parser.add_argument("stimulus", nargs="?", help="a RUN.stim file to run")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test()
    if arguments.stimulus is None:
        parser.error("give --self-test or a stimulus file")
    model = run_stimulus(read_hex_file(arguments.stimulus))
    for key, value in model.summary().items():
        print("%-12s %s" % (key, value))
    return 0


if __name__ == "__main__":
    sys.exit(main())
