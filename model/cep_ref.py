#!/usr/bin/env python3
"""Reference model of Titlis-CEP: line to packets, packets to line, dispatch and egress."""

import argparse
import sys

MASK32 = 0xFFFFFFFF
ROWS = 9
COLUMNS = 270
TOH_COLUMNS = 9
SEQ_MOD = 65536
NDF_NORMAL = 0b0110
NDF_NEW = 0b1001
SP_NONE = 0xFFF
I_BITS = 0x2AA
D_BITS = 0x155
MAX_POINTER = 782


def spe_length(vc4):
    return 2349 if vc4 else 783


def buffer_bytes(vc4):
    return 12288 if vc4 else 4096


def row_payload(vc4):
    return 261 if vc4 else 87


# Test content
# Every payload stream is a pseudo-random function of a seed and a byte index, so that a
# checker can find its place in the stream from a few bytes. The testbench computes the
# same function in 32-bit arithmetic.
def content(seed, index):
    x = (index * 0x9E3779B1 + seed * 0x85EBCA6B + 0x6A09E667) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x & 0xFF


# Pointer words
def pointer_word(ndf, ss, value):
    return ((ndf & 0xF) << 12) | ((ss & 3) << 10) | (value & 0x3FF)


def split_word(word):
    return (word >> 8) & 0xFF, word & 0xFF


def popcount(x):
    return bin(x).count("1")


def is_increment(value, pointer):
    diff = value ^ pointer
    return popcount(diff & I_BITS) >= 3 and popcount(diff & D_BITS) <= 2


def is_decrement(value, pointer):
    diff = value ^ pointer
    return popcount(diff & D_BITS) >= 3 and popcount(diff & I_BITS) <= 2


# Frame positions
def position_role(row, column, vc4):
    """Return (path, role, payload byte number counted from row 3) for one line position."""
    if column < TOH_COLUMNS:
        if row != 3:
            return None, "toh", None
        if vc4:
            role = {0: "h1", 1: "y", 2: "y", 3: "h2", 4: "ff", 5: "ff"}.get(column, "h3")
            return 0, role, None
        path = column % 3
        role = ("h1", "h2", "h3")[column // 3]
        return path, role, None
    width = row_payload(vc4)
    if vc4:
        path, index = 0, column - TOH_COLUMNS
    else:
        path, index = column % 3, (column - TOH_COLUMNS) // 3
    if row >= 3:
        number = (row - 3) * width + index
    else:
        number = 6 * width + row * width + index
    return path, "payload", number


def frame_positions(vc4):
    for row in range(ROWS):
        for column in range(COLUMNS):
            yield row, column, position_role(row, column, vc4)


# Line input generator
class LineScript:
    """Per frame and path: the H1 and H2 bytes sent and what the payload carries."""

    def __init__(self, vc4, frames):
        self.vc4 = vc4
        self.frames = [[None] * 3 for _ in range(frames)]

    def set(self, frame, path, word, ais=False, stuff=False, h3_data=False):
        h1, h2 = split_word(word)
        self.frames[frame][path] = (h1, h2, ais, stuff, h3_data)

    def entry(self, frame, path):
        return self.frames[frame][path]


def generate_line(script, seeds):
    """Yield (row, column, byte) for every byte of the scripted frames."""
    index = [0, 0, 0]
    stuff_bytes = 3 if script.vc4 else 1
    for frame in range(len(script.frames)):
        for row, column, (path, role, number) in frame_positions(script.vc4):
            if path is None or script.entry(frame, path) is None:
                yield row, column, 0
                continue
            h1, h2, ais, stuff, h3_data = script.entry(frame, path)
            if role == "h1":
                yield row, column, h1
            elif role == "h2":
                yield row, column, h2
            elif role == "y":
                yield row, column, 0xFF if ais else 0x9B
            elif role == "ff":
                yield row, column, 0xFF
            elif role == "h3":
                if h3_data and not ais:
                    yield row, column, content(seeds[path], index[path])
                    index[path] += 1
                else:
                    yield row, column, 0
            elif role == "payload":
                if ais:
                    yield row, column, 0xFF
                elif stuff and number < stuff_bytes:
                    yield row, column, 0x00
                else:
                    yield row, column, content(seeds[path], index[path])
                    index[path] += 1
            else:
                yield row, column, 0


# Pointer interpreter
class PointerInterpreter:
    def __init__(self):
        self.state = "LOP"
        self.pointer = None
        self.invalid_run = 0
        self.ais_run = 0
        self.candidate = None
        self.candidate_run = 0
        self.frames_since_change = 0
        self.alarms = 0

    def _enter(self, state):
        if state != self.state and state in ("LOP", "AIS"):
            self.alarms += 1
        self.state = state
        self.invalid_run = 0
        self.ais_run = 0
        self.candidate = None
        self.candidate_run = 0

    def _candidate(self, value):
        if value == self.candidate:
            self.candidate_run += 1
        else:
            self.candidate = value
            self.candidate_run = 1
        return self.candidate_run >= 3

    def frame(self, h1, h2):
        """Run once per frame on H1 and H2. Return the justification read (+1, -1 or 0)."""
        word = (h1 << 8) | h2
        ndf = word >> 12
        value = word & 0x3FF
        all_ones = word == 0xFFFF
        valid = value <= MAX_POINTER
        normal = ndf == NDF_NORMAL
        self.frames_since_change += 1

        # All-ones H1 and H2 is the AIS indication and never counts as an invalid pointer.
        if all_ones:
            self.ais_run += 1
            self.invalid_run = 0
            self.candidate = None
            self.candidate_run = 0
            if self.ais_run >= 3 and self.state != "AIS":
                self._enter("AIS")
            return 0
        self.ais_run = 0

        if self.state == "NORM":
            if ndf == NDF_NEW and valid:
                self.pointer = value
                self.frames_since_change = 0
                self.invalid_run = 0
                self.candidate = None
                self.candidate_run = 0
                return 0
            if normal and value == self.pointer:
                self.invalid_run = 0
                self.candidate = None
                self.candidate_run = 0
                return 0
            if normal and self.frames_since_change >= 3:
                if is_increment(value, self.pointer):
                    self.pointer = (self.pointer + 1) % (MAX_POINTER + 1)
                    self.frames_since_change = 0
                    self.invalid_run = 0
                    return +1
                if is_decrement(value, self.pointer):
                    self.pointer = (self.pointer - 1) % (MAX_POINTER + 1)
                    self.frames_since_change = 0
                    self.invalid_run = 0
                    return -1
            if normal and valid:
                self.invalid_run = 0
                if self._candidate(value):
                    self.pointer = value
                    self.frames_since_change = 0
                    self.candidate = None
                    self.candidate_run = 0
                return 0
            self.invalid_run += 1
            self.candidate = None
            self.candidate_run = 0
            if self.invalid_run >= 8:
                self._enter("LOP")
            return 0

        # LOP or AIS
        if normal and valid:
            self.invalid_run = 0
            if self._candidate(value):
                self._enter("NORM")
                self.pointer = value
                self.frames_since_change = 0
            return 0
        self.candidate = None
        self.candidate_run = 0
        self.invalid_run += 1
        if self.state == "AIS" and self.invalid_run >= 8:
            self._enter("LOP")
        return 0


# Packetizer
class Packetizer:
    def __init__(self, length, receive_playing=False):
        self.length = length
        self.receive_playing = receive_playing
        self.sequence = 0
        self.packets = []
        self._clear()

    def _clear(self):
        self.payload = bytearray()
        self.j1 = None
        self.flag_l = False
        self.flag_n = False
        self.flag_p = False

    def byte(self, value, j1=False, alarm=False, h3_data=False, after_stuff=False):
        if j1 and self.j1 is None:
            self.j1 = len(self.payload)
        if alarm:
            self.flag_l = True
        if h3_data:
            self.flag_n = True
        # The P flag goes with the payload that holds the byte after the stuff byte. A stuff byte
        # between two payloads is refused, so that the vectors never depend on this choice.
        if after_stuff:
            if len(self.payload) == 0:
                raise ValueError("stuff byte on a payload boundary")
            self.flag_p = True
        self.payload.append(value)
        if len(self.payload) == self.length:
            self.packets.append(self._header() + bytes(self.payload))
            self.sequence = (self.sequence + 1) % SEQ_MOD
            self._clear()

    def _header(self):
        pointer = SP_NONE if self.j1 is None else self.j1
        byte0 = (self.flag_l << 7) | ((not self.receive_playing) << 6) | (self.flag_n << 5)
        byte0 |= (self.flag_p << 4) | (pointer >> 8)
        return bytes([byte0, pointer & 0xFF, self.sequence >> 8, self.sequence & 0xFF])


def transmit_line(script, line_bytes, lengths):
    """Interpret a line and packetize each enabled path. Return (packets, alarms) per path."""
    vc4 = script.vc4
    paths = 1 if vc4 else 3
    unit = 3 if vc4 else 1
    interpreters = [PointerInterpreter() for _ in range(paths)]
    packetizers = [Packetizer(lengths[p]) for p in range(paths)]
    seen_h2 = [False] * paths
    j1_at = [None] * paths
    justification = [0] * paths
    after_stuff = [False] * paths
    h1 = [0] * paths
    for row, column, value in line_bytes:
        path, role, number = position_role(row, column, vc4)
        if path is None or path >= paths:
            continue
        interpreter = interpreters[path]
        packetizer = packetizers[path]
        if role == "h1":
            h1[path] = value
            continue
        if role == "h2":
            justification[path] = interpreter.frame(h1[path], value)
            seen_h2[path] = True
            j1_at[path] = interpreter.pointer * unit if interpreter.state == "NORM" else None
            continue
        if role == "h3":
            if interpreter.state == "NORM" and justification[path] < 0:
                # A decrement from offset 0 moves the J1 into the first H3 byte.
                number = column - TOH_COLUMNS if vc4 else -1
                j1 = number == -unit and interpreter.pointer == MAX_POINTER
                packetizer.byte(value, j1=j1, h3_data=True, after_stuff=after_stuff[path])
                after_stuff[path] = False
            continue
        if role != "payload":
            continue

        # Path AIS before the first H1 and H2 and outside NORM
        if not seen_h2[path] or interpreter.state != "NORM":
            packetizer.byte(0xFF, alarm=True)
            after_stuff[path] = False
            continue
        if justification[path] > 0 and number < unit and row == 3:
            after_stuff[path] = True
            continue
        packetizer.byte(value, j1=(number == j1_at[path]), after_stuff=after_stuff[path])
        after_stuff[path] = False
    return [p.packets for p in packetizers], [i.alarms for i in interpreters]


# Receive side of one path
class ReceivePath:
    """Sequence window, jitter buffer, play-out and justification requests of one path."""

    def __init__(self, vc4, length, centre, window):
        self.vc4 = vc4
        self.length = length
        self.depth = buffer_bytes(vc4)
        self.centre = centre
        self.window = window
        self.events = dict.fromkeys(
            ("rx_packet", "rx_lost", "rx_duplicate", "rx_late", "rx_resync", "underrun",
             "overrun", "justification"), 0)
        self.flush()

    def flush(self):
        self.fresh = True
        self.base_sequence = 0
        self.play = 0
        self.slots = {}
        self.playing = False
        self.run = 0
        self.samples = 0
        self.sample_sum = 0
        self.request = 0
        self.lost_slot = None
        self.j1_next = None
        self.candidate = None
        self.follow = None

    def furthest(self):
        if not self.slots:
            return self.play
        return max(self.play, (max(self.slots) + 1) * self.length)

    def fill(self):
        return self.furthest() - self.play

    def _received_ahead(self):
        return any(good and (slot + 1) * self.length > self.play
                   for slot, (good, _, _) in self.slots.items())

    def arrive(self, sequence, payload, flag_l, pointer):
        """A packet's last word arrives. Return its classification."""
        if self.fresh:
            self.fresh = False
            self.base_sequence = sequence
            self.play = 0
            self.slots = {}
            self.run = 0
            return self._write(0, payload, flag_l, pointer)
        slot_now = self.play // self.length
        offset = self.play % self.length
        played_sequence = (self.base_sequence + slot_now) % SEQ_MOD
        distance = (sequence - played_sequence) % SEQ_MOD
        outside = None
        if distance >= 32768 or (distance == 0 and offset > 0):
            outside = "rx_late"
        elif (distance + 1) * self.length - offset > self.depth:
            outside = "overrun"
        if outside:
            self.run += 1
            if self.run >= 3 and not self._received_ahead():
                self.flush()
                self.events["rx_resync"] += 1
                self.fresh = False
                self.base_sequence = sequence
                return self._write(0, payload, flag_l, pointer, resync=True)
            self.events[outside] += 1
            return outside
        self.run = 0
        slot = slot_now + distance
        if slot in self.slots:
            self.events["rx_duplicate"] += 1
            return "rx_duplicate"
        return self._write(slot, payload, flag_l, pointer)

    def _write(self, slot, payload, flag_l, pointer, resync=False):
        if flag_l:
            data = bytes([0xFF]) * self.length
        else:
            data = bytes(payload[:self.length]) + bytes([0xFF]) * max(0, self.length - len(payload))
        # A play-out point that stands on the first byte has not yet played it.
        good = len(payload) == self.length and self.play <= slot * self.length
        self.slots[slot] = (good, data, None if flag_l else pointer)
        if good:
            self.events["rx_packet"] += 1
        if self.playing and pointer is not None and pointer < self.length:
            self._compare_j1(slot * self.length + pointer)
        return "rx_resync" if resync else ("rx_packet" if good else "written")

    def _compare_j1(self, place):
        """A written packet's J1 against the J1s played. Two in a row at one other place are followed."""
        spe = spe_length(self.vc4)
        if place < self.play:
            return
        # A J1 already chosen counts with the ones played, or a deep buffer would keep moving it on
        if (place - self.j1_next) % spe == 0 or \
                (self.follow is not None and (place - self.follow) % spe == 0):
            self.candidate = None
        elif self.candidate is not None and (place - self.candidate) % spe == 0:
            self.follow = place
            self.candidate = None
        else:
            self.candidate = place

    def _next_j1(self):
        """Return the first J1 byte at or after the play-out point, from received structure pointers."""
        best = None
        for slot, (good, _, pointer) in self.slots.items():
            if not good or pointer is None or pointer == SP_NONE:
                continue
            place = slot * self.length + pointer
            if place >= self.play and (best is None or place < best):
                best = place
        return best

    # Play-out waits for a received J1 rather than skipping a buffer that holds none.
    def ready_to_start(self):
        return not self.playing and not self.fresh and self.fill() >= self.centre \
            and self._next_j1() is not None

    def start(self):
        self.play = self._next_j1()
        self.playing = True
        self.samples = 0
        self.sample_sum = 0
        self.lost_slot = None
        self.j1_next = self.play
        self.candidate = None
        self.follow = None

    def play_byte(self):
        """Play the next SPE byte. Return (value, events of this byte)."""
        slot = self.play // self.length
        entry = self.slots.get(slot)
        if entry is not None and entry[0]:
            value = entry[1][self.play % self.length]
        else:
            value = 0xFF
            if self.lost_slot != slot:
                self.events["rx_lost"] += 1
                self.lost_slot = slot
        self.sample_sum += self.fill()
        self.samples += 1
        self.play += 1
        for old in [s for s in self.slots if (s + 1) * self.length <= self.play]:
            del self.slots[old]
        underrun = self.fill() == 0
        if underrun:
            self.events["underrun"] += 1
            self.playing = False
            self.candidate = None
            self.follow = None
        window_samples = 2 * spe_length(self.vc4)
        if self.playing and self.samples == window_samples:
            average = self.sample_sum / self.samples
            self.samples = 0
            self.sample_sum = 0
            if average > self.depth - self.length:
                self.events["overrun"] += 1
                self.play = self.furthest() - self.centre
                self.playing = False
                self.candidate = None
                self.follow = None
            elif average > self.centre + self.window:
                self.request = -1
            elif average < self.centre - self.window:
                self.request = +1
            else:
                self.request = 0
        return value, underrun


class LineOutput:
    """Pointer generator and line output of one partition, position by position."""

    def __init__(self, vc4, paths, ss=2):
        self.vc4 = vc4
        self.paths = paths
        self.ss = ss
        count = 1 if vc4 else 3
        self.pointer = [0] * count
        self.new_data = [False] * count
        self.frames_since = [4] * count
        self.justify = [0] * count
        self.words = [0] * count
        # Path AIS is decided at each frame's H1 and holds for H1 to H3 and the Y bytes
        self.ais = [True] * count

    def position(self, row, column):
        """Return (byte, spe, j1) for one requested position."""
        path, role, number = position_role(row, column, self.vc4)
        if path is None or path >= len(self.pointer) or self.paths[path] is None:
            return 0, 0, 0
        receive = self.paths[path]
        unit = 3 if self.vc4 else 1
        if role == "h1":
            self.frames_since[path] += 1
            self.justify[path] = 0
            if receive.playing and receive.request and self.frames_since[path] >= 4 \
                    and not self.new_data[path]:
                self.justify[path] = receive.request
                receive.request = 0
                self.frames_since[path] = 0
                receive.events["justification"] += 1
            self.words[path] = self._word(path)
            self.ais[path] = not receive.playing
            return (0xFF if self.ais[path] else self.words[path] >> 8), 0, 0
        if role == "h2":
            if self.ais[path] or not receive.playing:
                return 0xFF, 0, 0
            self.new_data[path] = False
            return self.words[path] & 0xFF, 0, 0
        # In path AIS the Y bytes are all ones like the rest of the pointer, as in AU-AIS.
        if role == "y":
            return (0xFF if self.ais[path] else (0x9 << 4) | (self.ss << 2) | 0x3), 0, 0
        if role == "ff":
            return 0xFF, 0, 0
        if role == "h3":
            if self.ais[path]:
                return 0xFF, 0, 0
            if receive.playing and self.justify[path] < 0 and receive.follow == receive.play:
                return 0, 0, 0
            if receive.playing and self.justify[path] < 0:
                return self._play(path, None)
            return 0, 0, 0
        if role == "payload":
            if receive.playing and self.justify[path] > 0 and number < unit:
                return 0, 0, 0
            # A followed J1 goes out as at a start, with 0xFF outside the SPE up to a VC-4 triple
            if receive.playing and receive.follow == receive.play:
                if number % unit != 0:
                    return 0xFF, 0, 0
                receive.j1_next = receive.follow
                receive.follow = None
                self.new_data[path] = True
                self.pointer[path] = number // unit
            if not receive.playing:
                # A VC-4 J1 must open a triple, so a start waits for the next one.
                if receive.ready_to_start() and number % unit == 0:
                    receive.start()
                    self.new_data[path] = True
                    self.pointer[path] = number // unit
                    self.justify[path] = 0
                    self.frames_since[path] = 0
                    return self._play(path, number)
                return 0xFF, 0, 0
            return self._play(path, number)
        return 0, 0, 0

    def _word(self, path):
        value = self.pointer[path]
        if self.new_data[path]:
            return pointer_word(NDF_NEW, self.ss, value)
        if self.justify[path] > 0:
            word = pointer_word(NDF_NORMAL, self.ss, value ^ I_BITS)
            self.pointer[path] = (value + 1) % (MAX_POINTER + 1)
            return word
        if self.justify[path] < 0:
            word = pointer_word(NDF_NORMAL, self.ss, value ^ D_BITS)
            self.pointer[path] = (value - 1) % (MAX_POINTER + 1)
            return word
        return pointer_word(NDF_NORMAL, self.ss, value)

    def _play(self, path, number):
        receive = self.paths[path]
        j1 = receive.play == receive.j1_next
        if j1:
            receive.j1_next += spe_length(self.vc4)
        value, _ = receive.play_byte()
        return value, 1, int(j1)


# Dispatch and egress
def transport_header(template, length):
    return bytes(template[:length])


def label_of(packet, offset):
    if len(packet) < offset + 3:
        return None
    return (packet[offset] << 12) | (packet[offset + 1] << 4) | (packet[offset + 2] >> 4)


def dispatch(packet, label_offset, paths):
    """paths: list of (enabled, label, header_length). Return (path, CEP packet, None) for a packet that is
    sent on, or (None, None, counter) for a dropped one, where counter is "short" or "unknown"."""
    label = label_of(packet, label_offset)
    if label is None:
        return None, None, "short"
    for number, (enabled, path_label, header_length) in enumerate(paths):
        if enabled and path_label == label:
            if len(packet) < header_length + 4:
                return None, None, "short"
            return number, packet[header_length:], None
    return None, None, "unknown"


def egress_beats(template, header_length, cep_packet):
    data = transport_header(template, header_length) + cep_packet
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        beats.append((int.from_bytes(chunk.ljust(8, b"\0"), "little"), (1 << len(chunk)) - 1,
                      start + 8 >= len(data)))
    return beats


# Vectors for the dispatcher's drop counters
# The dispatcher decides on a packet's first 48 bytes, so the vectors give those and pad longer
# packets with zeros.
DROPS_HEAD = 48
DROPS_VERDICTS = {None: 0, "short": 1, "unknown": 2}
DROPS_UNKNOWN_LABELS = (0x00000, 0x7FFFE)


def drops_configs():
    """Label offset and (enabled, label, header_length) of paths 0 to 11 for each set of drop vectors."""
    spanning = [(False, 0, 0)] * 12
    spanning[0] = (True, 0x2C001, 8)
    spanning[1] = (False, 0x2C011, 8)
    spanning[2] = (True, 0x2C021, 40)
    spanning[3] = (False, 0x2C031, 12)
    spanning[4] = (True, 0x2C021, 12)
    spanning[5] = (True, 0x2C031, 20)
    spanning[6] = (True, 0x2C061, 4)
    spanning[11] = (True, 0xFFFFF, 30)
    deepest = [(False, 0, 0)] * 12
    deepest[0] = (True, 0x5A5A5, 40)
    deepest[1] = (True, 0x0A5A5, 4)
    deepest[2] = (False, 0x5A5A5, 8)
    deepest[3] = (True, 0x12345, 36)
    deepest[9] = (True, 0x80000, 38)
    deepest[10] = (False, 0x80001, 16)
    return [(6, spanning), (37, deepest)]


def drops_packet(label_offset, label, length, seed, low_nibble=0x5):
    head = bytearray(content(seed, k) for k in range(DROPS_HEAD))
    head[label_offset:label_offset + 3] = bytes([label >> 12, (label >> 4) & 0xFF, ((label & 0xF) << 4) | low_nibble])
    return bytes(head[:length]) + bytes(max(0, length - DROPS_HEAD))


def drops_expectation():
    """Return (config, packet, verdict) for every vector packet, verdict as in DROPS_VERDICTS."""
    result = []
    for config, (label_offset, paths) in enumerate(drops_configs()):
        packets = []
        labels = sorted({label for _, label, _ in paths} | set(DROPS_UNKNOWN_LABELS))
        for label in labels:
            headers = [header for enabled, path_label, header in paths if path_label == label] or [8]
            lengths = {1, label_offset + 1, label_offset + 2, label_offset + 3, 47, 48, 49, 64, 300}
            for header in headers:
                lengths |= {header + 3, header + 4, header + 5}
            for length in sorted(lengths):
                packets.append(drops_packet(label_offset, label, length, len(packets)))

        # The label ignores the low nibble of its third byte, and a flipped bit of the high nibble is another label
        first_label = paths[0][1]
        packets.append(drops_packet(label_offset, first_label, 60, len(packets), low_nibble=0xA))
        packets.append(drops_packet(label_offset, first_label ^ 0x1, 60, len(packets)))

        # Mixed lengths and labels in a fixed pseudo-random order
        for k in range(64):
            draw = content(0xD0 + config, k)
            label = labels[draw % len(labels)]
            length = 1 + content(0xE0 + config, k) % 64
            if draw & 0xC0 == 0xC0:
                length += 200
            packets.append(drops_packet(label_offset, label, length, len(packets)))

        for packet in packets:
            _, _, counter = dispatch(packet, label_offset, paths)
            result.append((config, packet, DROPS_VERDICTS[counter]))
    return result


# Vectors for the transmit pointer test
TXPTR_FRAMES = 20


def seed_of(line, path):
    return 0x10 * line + path + 1


def txptr_scripts():
    """One scripted line per partition: pointer events on each path."""
    n = pointer_word
    ss = 2
    frames = TXPTR_FRAMES
    scripts = []

    def steady(script, path, first, value, last=frames):
        for f in range(first, last):
            script.set(f, path, n(NDF_NORMAL, ss, value))

    # line 0: STS-1 with decrement, increment four frames later and new data; LOP and an
    # increment whose word reads above 782; AIS and a three-frame move
    script = LineScript(False, frames)
    steady(script, 0, 0, 100)
    script.set(6, 0, n(NDF_NORMAL, ss, 100 ^ D_BITS), h3_data=True)
    steady(script, 0, 7, 99)
    script.set(10, 0, n(NDF_NORMAL, ss, 99 ^ I_BITS), stuff=True)
    steady(script, 0, 11, 100)
    script.set(16, 0, n(NDF_NEW, ss, 400))
    steady(script, 0, 17, 400)
    steady(script, 1, 0, 600, 4)
    steady(script, 1, 4, 1000, 12)
    steady(script, 1, 12, 300, 18)
    script.set(18, 1, n(NDF_NORMAL, ss, 300 ^ I_BITS), stuff=True)
    steady(script, 1, 19, 301)
    steady(script, 2, 0, 50, 5)
    for f in range(5, 8):
        script.set(f, 2, 0xFFFF, ais=True)
    steady(script, 2, 8, 50, 13)
    steady(script, 2, 13, 60)
    scripts.append((script, [261, 522, 261]))

    # line 1: VC-4 with decrement, increment four frames later, and new data
    script = LineScript(True, frames)
    steady(script, 0, 0, 200)
    script.set(6, 0, n(NDF_NORMAL, ss, 200 ^ D_BITS), h3_data=True)
    steady(script, 0, 7, 199)
    script.set(10, 0, n(NDF_NORMAL, ss, 199 ^ I_BITS), stuff=True)
    steady(script, 0, 11, 200)
    script.set(16, 0, n(NDF_NEW, ss, 700))
    steady(script, 0, 17, 700)
    scripts.append((script, [261]))

    # line 2: STS-1 with 522-byte payloads: increment then decrement, new data to 0 and a
    # decrement from 0, which wraps to 782 with the J1 in H3; AIS, three-frame move
    script = LineScript(False, frames)
    steady(script, 0, 0, 10)
    script.set(6, 0, n(NDF_NORMAL, ss, 10 ^ I_BITS), stuff=True)
    steady(script, 0, 7, 11)
    script.set(11, 0, n(NDF_NORMAL, ss, 11 ^ D_BITS), h3_data=True)
    steady(script, 0, 12, 10, 13)
    script.set(13, 0, n(NDF_NEW, ss, 0))
    steady(script, 0, 14, 0, 17)
    script.set(17, 0, n(NDF_NORMAL, ss, 0 ^ D_BITS), h3_data=True)
    steady(script, 0, 18, 782)
    steady(script, 1, 0, 521, 6)
    for f in range(6, 10):
        script.set(f, 1, 0xFFFF, ais=True)
    steady(script, 1, 10, 521)
    steady(script, 2, 0, 782, 8)
    steady(script, 2, 8, 770)
    scripts.append((script, [522, 522, 522]))

    # line 3: VC-4 with 522-byte payloads: LOP and recovery, then a decrement whose word reads
    # above 782
    script = LineScript(True, frames)
    steady(script, 0, 0, 500, 3)
    steady(script, 0, 3, 900, 11)
    steady(script, 0, 11, 578, 17)
    script.set(17, 0, n(NDF_NORMAL, ss, 578 ^ D_BITS), h3_data=True)
    steady(script, 0, 18, 577)
    scripts.append((script, [522]))
    return scripts


def txptr_expectation():
    result = []
    for line, (script, lengths) in enumerate(txptr_scripts()):
        seeds = [seed_of(line, p) for p in range(3)]
        stream = list(generate_line(script, seeds))
        packets, alarms = transmit_line(script, stream, lengths)
        result.append((script, lengths, packets, alarms))
    return result


# Self-test
def _check(condition, message):
    if not condition:
        raise AssertionError(message)


def _play_stream(receive, line_output, frames, schedule):
    """Run the line output for some frames, delivering scheduled packets by position count."""
    played = []
    step = 0
    schedule = sorted(schedule, key=lambda item: item[0])
    pending = list(schedule)
    words = []
    for _ in range(frames):
        frame_bytes = []
        for row in range(ROWS):
            for column in range(COLUMNS):
                while pending and pending[0][0] <= step:
                    _, packet = pending.pop(0)
                    header = packet[:4]
                    pointer = ((header[0] & 0xF) << 8) | header[1]
                    sequence = (header[2] << 8) | header[3]
                    receive.arrive(sequence, packet[4:], header[0] >> 7, pointer)
                value, spe, j1 = line_output.position(row, column)
                frame_bytes.append((row, column, value, spe, j1))
                if spe:
                    played.append((value, j1))
                step += 1
        words.append(frame_bytes)
    return played, words


def _far_end_packets(seed, vc4, length, count, first_sequence=0, offset=0, phase=0):
    packets = []
    spe = spe_length(vc4)
    for k in range(count):
        start = offset + k * length
        payload = bytes(content(seed, start + j) for j in range(length))
        j1 = next((j for j in range(length) if (start + j - phase) % spe == 0), None)
        pointer = SP_NONE if j1 is None else j1
        sequence = (first_sequence + k) % SEQ_MOD
        packets.append(bytes([pointer >> 8, pointer & 0xFF, sequence >> 8, sequence & 0xFF]) + payload)
    return packets


def _follow_case(vc4, move):
    """A playing path whose far end moves J1 by move bytes from packet 20 on."""
    length = 261
    spe = spe_length(vc4)
    unit = 3 if vc4 else 1
    receive = ReceivePath(vc4, length, centre=1200, window=1000)
    output = LineOutput(vc4, [receive] if vc4 else [receive, None, None])
    far = _far_end_packets(11, vc4, length, 20)
    far += _far_end_packets(11, vc4, length, 50, first_sequence=20, offset=20 * length, phase=move)
    period = length * ROWS * COLUMNS // spe
    schedule = [(k * period, far[k]) for k in range(70 if vc4 else 50)]
    played, frames = _play_stream(receive, output, 8 if vc4 else 18, schedule)
    positions = [entry for frame in frames for entry in frame if position_role(entry[0], entry[1], vc4)[0] == 0]
    first = next(i for i, (_, j1) in enumerate(played) if j1)
    marks = [first + i for i, (_, j1) in enumerate(played[first:]) if j1]
    moved = [i for i in marks if (i - first - move) % spe == 0]
    followed = next(place for place in range(20 * length, 50 * length) if (place - move) % spe == 0) + spe
    return {
        "continuous": all(content(11, j) == v for j, (v, _) in enumerate(played[first:])),
        "marks_before": [i - first for i in marks if i not in moved],
        "marks_after": [i - first for i in moved],
        "followed": followed,
        "spe": spe,
        "unit": unit,
        "positions": positions,
    }


def _follow_check(vc4, move, fill):
    case = _follow_case(vc4, move)
    spe = case["spe"]
    kind = "VC-4" if vc4 else "STS-1"
    _check(case["continuous"], f"{kind} follow: a byte lost or repeated")
    _check(case["marks_after"] and case["marks_after"][0] == case["followed"],
           f"{kind} follow: first J1 on the new cadence at {case['marks_after'][:1]}, expected {case['followed']}")
    _check(all(i < case["followed"] for i in case["marks_before"]) and
           case["marks_before"][-1] > case["followed"] - spe, f"{kind} follow: old J1s {case['marks_before'][-3:]}")

    # The followed J1's position, the 0xFF before it, and the pointer words after it
    positions = case["positions"]
    count = 0
    spot = None
    for index, (row, column, value, spe_flag, j1) in enumerate(positions):
        if j1 and count == case["followed"]:
            spot = index
            break
        count += spe_flag
    _check(spot is not None, f"{kind} follow: J1 not found")
    row, column = positions[spot][:2]
    offset = position_role(row, column, vc4)[2] // case["unit"]
    before = positions[spot - fill - 1:spot]
    _check(before[0][3] == 1 and all(p[2:] == (0xFF, 0, 0) for p in before[1:]),
           f"{kind} follow: {fill} positions of 0xFF outside the SPE before J1, found {before}")
    words = []
    for row, column, value, _, _ in positions[spot:]:
        role = position_role(row, column, vc4)[1]
        if role == "h1":
            words.append(value << 8)
        elif role == "h2":
            words[-1] |= value
    _check(words[0] == pointer_word(NDF_NEW, 2, offset) and words[1] == pointer_word(NDF_NORMAL, 2, offset),
           f"{kind} follow: pointer words {words[0]:04x} {words[1]:04x} after J1 at offset {offset}")


def self_test():
    # pointer word helpers
    _check(is_increment(100 ^ I_BITS, 100) and not is_decrement(100 ^ I_BITS, 100), "increment vote")
    _check(is_decrement(100 ^ D_BITS, 100) and not is_increment(100 ^ D_BITS, 100), "decrement vote")
    _check(position_role(3, 4, False) == (1, "h2", None), "STS-1 H2 of path 1")
    _check(position_role(0, 9, False) == (0, "payload", 522), "row 0 payload offset")
    _check(position_role(3, 11, True) == (0, "payload", 2), "VC-4 payload byte")
    _check(position_role(3, 1, True)[1] == "y", "VC-4 Y byte")

    # interpreter: lock, LOP after 8 invalid, AIS after 3 all-ones
    interpreter = PointerInterpreter()
    for _ in range(3):
        interpreter.frame(*split_word(pointer_word(NDF_NORMAL, 2, 123)))
    _check(interpreter.state == "NORM" and interpreter.pointer == 123, "lock after three frames")
    for _ in range(7):
        interpreter.frame(*split_word(pointer_word(NDF_NORMAL, 2, 1000)))
    _check(interpreter.state == "NORM", "seven invalid pointers keep NORM")
    interpreter.frame(*split_word(pointer_word(NDF_NORMAL, 2, 1000)))
    _check(interpreter.state == "LOP" and interpreter.alarms == 1, "eighth invalid pointer")
    for _ in range(3):
        interpreter.frame(0xFF, 0xFF)
    _check(interpreter.state == "AIS" and interpreter.alarms == 2, "AIS after three all-ones")

    # transmit vectors: sequence numbers, flags and structure pointers
    expectation = txptr_expectation()
    script, lengths, packets, alarms = expectation[0]
    _check(alarms == [0, 1, 1], f"line 0 alarms {alarms}")
    headers = [p[:4] for p in packets[0]]
    _check(all(h[0] & 0x40 for h in headers), "R set while the receive side is idle")
    _check(any(h[0] & 0x20 for h in headers) and any(h[0] & 0x10 for h in headers), "N and P seen")
    sequences = [(h[2] << 8) | h[3] for h in headers]
    _check(sequences == list(range(len(sequences))), "sequence numbers count from 0")
    locked = [p for p in packets[0] if not p[0] & 0x80]
    for packet in locked:
        pointer = ((packet[0] & 0xF) << 8) | packet[1]
        if pointer != SP_NONE:
            _check(pointer < lengths[0], "structure pointer inside the payload")

    # receive: clean stream, then lost, duplicate and late packets
    vc4, length = False, 522
    receive = ReceivePath(vc4, length, centre=1566, window=280)
    output = LineOutput(vc4, [receive, None, None])
    far = _far_end_packets(7, vc4, length, 60)
    period = 522 * 2430 // 783
    schedule = [(k * period, far[k]) for k in range(60)]
    played, _ = _play_stream(receive, output, 28, schedule)
    _check(receive.events["rx_packet"] == 42 and receive.events["justification"] == 0,
           f"clean stream events {receive.events}")
    first = next(i for i, (_, j1) in enumerate(played) if j1)
    stream = [v for v, _ in played[first:]]
    start = None
    for candidate in range(0, 40 * length, 783):
        if all(content(7, candidate + j) == stream[j] for j in range(16)):
            start = candidate
    _check(start is not None, "play-out starts on a far-end J1")
    _check(all(content(7, start + j) == v for j, v in enumerate(stream)), "played bytes match")

    receive = ReceivePath(vc4, length, centre=1566, window=280)
    output = LineOutput(vc4, [receive, None, None])
    schedule = [(k * period, far[k]) for k in range(60) if k != 12]
    schedule.append((13 * period + 5, far[13]))
    schedule.append((30 * period + 9, far[2]))
    played, _ = _play_stream(receive, output, 28, schedule)
    ev = receive.events
    _check(ev["rx_lost"] == 1 and ev["rx_duplicate"] == 1 and ev["rx_late"] == 1, f"events {ev}")

    # resynchronization after a far-end restart
    receive = ReceivePath(vc4, length, centre=1044, window=280)
    output = LineOutput(vc4, [receive, None, None])
    jumped = _far_end_packets(7, vc4, length, 40, first_sequence=45536, offset=20 * length)
    schedule = [(k * period, far[k]) for k in range(20)]
    schedule += [((20 + k) * period, jumped[k]) for k in range(40)]
    played, _ = _play_stream(receive, output, 34, schedule)
    ev = receive.events
    _check(ev["rx_resync"] == 1 and ev["underrun"] == 1 and ev["rx_late"] >= 2, f"resync {ev}")

    # path AIS: H1 to H3 and the Y bytes are all ones, a playing path's H3 is 0
    sts1 = LineOutput(False, [ReceivePath(False, 261, 1044, 64) for _ in range(3)])
    _check([sts1.position(3, c) for c in range(9)] == [(0xFF, 0, 0)] * 9, "STS-1 H1 to H3 in path AIS")
    vc4_output = LineOutput(True, [ReceivePath(True, 261, 2088, 64)])
    _check([vc4_output.position(3, c) for c in range(9)] == [(0xFF, 0, 0)] * 9, "VC-4 H1 to H3 in path AIS")
    receive = ReceivePath(False, 522, centre=1566, window=280)
    output = LineOutput(False, [receive, None, None])
    _, frames = _play_stream(receive, output, 6, [(k * 1620, far[k]) for k in range(12)])
    h3 = [entry[2] for frame in frames for entry in frame if entry[:2] == (3, 6)]
    _check(h3[0] == 0xFF and h3[-1] == 0, f"path 0 H3 over the frames {h3}")

    # a moved J1 is followed once two written packets agree, with NDF and no byte lost
    _follow_check(False, 400, 0)
    _follow_check(True, 400, 2)
    _follow_check(True, 500, 1)

    # dispatch and egress framing
    template = bytes(range(0x40, 0x68))
    header = bytearray(template[:16])
    header[2:5] = bytes([0x12, 0x34, 0x50])
    packet = bytes(header) + far[0]
    number, cep, counter = dispatch(packet, 2, [(True, 0x99999, 16), (True, 0x12345, 16)])
    _check(number == 1 and cep == far[0] and counter is None, "dispatch by label")

    # drop counters: each dropped packet in exactly one
    paths = [(True, 0x12345, 16), (False, 0x99999, 8), (True, 0x12345, 40), (True, 0x55555, 40)]
    _check(dispatch(packet[:4], 2, paths)[2] == "short", "ends before its label, bytes matching")
    _check(dispatch(packet[:5], 2, paths)[2] == "short", "whole label, ends before the CEP header")
    _check(dispatch(packet[:19], 2, paths)[2] == "short", "one byte short of the CEP header")
    _check(dispatch(packet[:20], 2, paths)[0] == 0, "CEP header complete, lower path of a shared label")
    disabled = packet[:2] + bytes([0x99, 0x99, 0x90]) + packet[5:]
    _check(dispatch(disabled, 2, paths)[2] == "unknown", "label of a disabled path")
    _check(dispatch(disabled[:5], 2, paths)[2] == "unknown", "disabled path, whole label only")
    _check(dispatch(disabled[:4], 2, paths)[2] == "short", "disabled path, ends before the label")
    vectors = drops_expectation()
    for config in range(len(drops_configs())):
        verdicts = [verdict for number, _, verdict in vectors if number == config]
        _check(min(verdicts.count(v) for v in DROPS_VERDICTS.values()) >= 10, f"drop vectors {config} lack a kind")
    beats = egress_beats(template, 40, far[0])
    _check(len(beats) == 71 and beats[-1][1] == 0x3F and beats[-1][2], "71 beats for 566 bytes")
    print("cep_ref self-test passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 1
    self_test()
    return 0


if __name__ == "__main__":
    sys.exit(main())
