#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque

RESERVED = 0xFFFFFFFF
BANK_WORDS = 256
SEGMENT_ROWS = 32
READ_WINDOW = 4          # reads issued before the first of them updates the frontier


def key_of(row):
    return row >> 32


class Geometry:
    def __init__(self, lanes):
        self.lanes = lanes
        self.rows_per_lane = 1024 // lanes
        self.segments = self.rows_per_lane // SEGMENT_ROWS
        self.banks_per_parity = self.rows_per_lane // BANK_WORDS
        # a lead of two rows more than the W * S - 1 rows that can lie above the lowest frontier
        self.start_rows = READ_WINDOW * self.segments + 1
        # the lead, the reads in flight, and one slot that is freed a cycle before it can be
        # allocated again
        self.slots = self.start_rows + (READ_WINDOW - 1) + 1


# INPUT: framing, padding, four-row sorter, serializers, alignment delay

class Input:
    SORT_STAGES = 3

    def __init__(self, geometry, beats):
        self.geometry = geometry
        self.beats = beats                  # list of (rows, last) or None for an idle cycle
        self.position = 0
        self.ready = 1
        self.state = "run"
        self.count = 0
        self.main = None
        self.skid = None
        self.stages = [None] * self.SORT_STAGES
        self.next_lane = 0
        lanes = geometry.lanes
        self.serializer = [None] * lanes    # [rows, index]
        self.delay = [[None] * (lanes - 1 - lane) for lane in range(lanes)]

    def lane_valid(self, lane):
        line = self.delay[lane]
        if line:
            return line[-1] is not None
        return self.serializer[lane] is not None

    def lane_row(self, lane):
        line = self.delay[lane]
        if line:
            return line[-1]
        rows, index = self.serializer[lane]
        return rows[index]

    def step(self, lane_ready):
        lanes = self.geometry.lanes

        # LANE SIDE
        advance = []
        for lane in range(lanes):
            advance.append(not self.lane_valid(lane) or lane_ready[lane])
        can_load = []
        for lane in range(lanes):
            held = self.serializer[lane]
            can_load.append(held is None or (held[1] == 3 and advance[lane]))

        # SORTER ADVANCE
        out = self.stages[-1]
        taken = out is not None and can_load[self.next_lane]
        sort_advance = out is None or taken
        main_load = self.main is None or sort_advance

        # PROBE PORT
        offered = self.beats[self.position] if self.position < len(self.beats) else None
        accept = offered is not None and self.ready
        if accept:
            self.position += 1
        elif self.position < len(self.beats) and self.beats[self.position] is None:
            self.position += 1
        into_pipe = accept and self.state == "run"

        # FRAMING
        pad_push = self.state == "pad" and main_load and self.skid is None
        next_state = self.state
        next_count = self.count
        if into_pipe:
            rows, last = offered
            if last:
                next_state = "run" if self.count == 255 else "pad"
                next_count = (self.count + 1) % 256
            elif self.count == 255:
                next_state = "discard"
                next_count = 0
            else:
                next_count = self.count + 1
        elif accept and self.state == "discard":
            if offered[1]:
                next_state = "run"
        elif pad_push:
            next_count = (self.count + 1) % 256
            if self.count == 255:
                next_state = "run"

        # SERIALIZERS AND DELAY LINES
        for lane in range(lanes):
            if not advance[lane]:
                continue
            line = self.delay[lane]
            held = self.serializer[lane]
            emitted = None
            if held is not None:
                emitted = held[0][held[1]]
            if line:
                for stage in range(len(line) - 1, 0, -1):
                    line[stage] = line[stage - 1]
                line[0] = emitted
            if held is not None:
                if held[1] == 3:
                    self.serializer[lane] = None
                else:
                    held[1] += 1
        if taken:
            self.serializer[self.next_lane] = [out, 0]
            self.next_lane = (self.next_lane + 1) % lanes

        # SORTER PIPELINE
        if sort_advance:
            for stage in range(self.SORT_STAGES - 1, 0, -1):
                self.stages[stage] = self.stages[stage - 1]
            self.stages[0] = self.main
            if self.stages[-1] is not None:
                self.stages[-1] = sorted(self.stages[-1], key=key_of)
        if main_load:
            if self.skid is not None:
                self.main = self.skid
                self.skid = None
            elif into_pipe:
                self.main = list(offered[0])
                into_pipe = False
            elif pad_push:
                self.main = [RESERVED << 32] * 4
            else:
                self.main = None
        if into_pipe:
            self.skid = list(offered[0])

        self.state = next_state
        self.count = next_count
        self.ready = int(self.state == "discard" or (self.state == "run" and self.skid is None))


# SERIAL MERGE STAGE

class SerialMerge:
    def __init__(self, block):
        self.block = block
        self.capacity = block + 1
        self.heads = [None, None]
        self.lists = [deque(), deque()]
        self.in_count = 0
        self.in_list = 0
        self.taken = [0, 0]
        self.peak_slots = 0

    def total(self):
        return sum(h is not None for h in self.heads) + len(self.lists[0]) + len(self.lists[1])

    def exhausted(self, which):
        return self.taken[which] == self.block

    def out_valid(self):
        return all(self.heads[w] is not None or self.exhausted(w) for w in (0, 1))

    def select(self):
        if self.exhausted(0):
            return 1
        if self.exhausted(1):
            return 0
        return 1 if key_of(self.heads[1]) < key_of(self.heads[0]) else 0

    def out_row(self):
        return self.heads[self.select()]

    def in_ready(self, fire):
        return self.total() < self.capacity or fire

    def step(self, fire, arrive, row):
        if fire:
            which = self.select()
            self.heads[which] = self.lists[which].popleft() if self.lists[which] else None
            self.taken[which] += 1
            if self.taken[0] == self.block and self.taken[1] == self.block:
                self.taken = [0, 0]
        if arrive:
            which = self.in_list
            if self.heads[which] is None:
                assert not self.lists[which]
                self.heads[which] = row
            else:
                self.lists[which].append(row)
            self.in_count += 1
            if self.in_count == self.block:
                self.in_count = 0
                self.in_list ^= 1
        slots = len(self.lists[0]) + len(self.lists[1])
        self.peak_slots = max(self.peak_slots, slots)
        if slots > self.block:
            raise AssertionError("serial merge %d needs %d slots" % (self.block, slots))


# LANE: formation, level-A banks, S-way merge

class Lane:
    def __init__(self, geometry):
        self.geometry = geometry
        segments = geometry.segments
        self.stages = [SerialMerge(4), SerialMerge(8), SerialMerge(16)]
        banks = 2 * geometry.banks_per_parity
        self.memory = [[None] * BANK_WORDS for _ in range(banks)]
        self.bank_port = [None] * banks        # (is_write, address, data) driven this cycle
        self.macro_out = None                  # (bank, data) macro output register
        self.read_data = None                  # wrapper output register

        # level-A write side
        self.write_count = 0
        self.write_parity = 0
        self.bank_full = [False, False]

        # read side
        self.read_parity = 0
        self.read_count = 0
        self.head_count = 0
        self.pointer = [0] * segments
        self.known = [False] * segments
        self.forecast = [(0, 0)] * segments     # (key of the last row read back, cycle of its landing)
        self.arrived = 0
        self.tags = deque([None, None, None])   # read tags, oldest last

        # row store: every row read stays in the slot allocated for it until it leaves
        self.store = [None] * geometry.slots    # (parity, row, last of segment)
        self.free = [True] * geometry.slots
        self.head = [None] * segments           # slot of the segment's first row
        self.next = [None] * segments           # slot of its second row
        self.lists = [deque() for _ in range(segments)]

        # head array of (parity, key, segment, NEXT rank or None, HEAD slot), sorted by (run order, key)
        self.array = []
        self.done = [False] * segments
        self.left = [False] * segments          # a row of the segment has left in this run, for the check
        self.tied = [False] * segments          # segment's last key read back equals the last key popped
        self.last_key = None
        self.pop_parity = 0
        self.pop_count = 0
        self.queue = deque()

        # observation
        self.read_cycles = {}                   # run -> list of issue cycles
        self.write_cycles = {}
        self.runs_read = 0
        self.runs_written = 0
        self.peak_slots = 0
        self.conflicts = 0
        self.double_inserts = 0

    # registered outputs
    def out_valid(self):
        return len(self.queue) > 0

    def out_row(self):
        return self.queue[0]

    def rank(self, parity, key):
        return (parity ^ self.pop_parity, key)

    def safe(self):
        # An empty segment does not block once its last row read back has left with the key
        # that is also the lowest head now, because its later rows cannot be lower.
        key = self.array[0][1]
        same = key == self.last_key
        for s in range(self.geometry.segments):
            if self.head[s] is None and not self.done[s]:
                relaxed = self.tied[s] and same
                if relaxed != (self.left[s] and self.forecast[s][0] >= key):
                    raise AssertionError("tie rule differs from the key rule")
                if not relaxed:
                    return False
        return True

    def started(self):
        return (self.pop_count != 0 or self.read_parity != self.pop_parity
                or self.arrived >= self.geometry.start_rows)

    def read_choice(self):
        g = self.geometry
        if not self.bank_full[self.read_parity] or not any(self.free):
            return None
        if self.head_count < g.segments:
            return self.head_count
        best = None
        for segment in range(g.segments):
            if self.known[segment] and self.pointer[segment] < SEGMENT_ROWS:
                if best is None or self.forecast[segment] < self.forecast[best]:
                    best = segment
        return best

    def in_ready(self):
        return self.stages[0].in_ready(self.fire[0])

    def prepare(self):
        # ready chain, from the writer back to the lane input
        write_ready = not self.bank_full[self.write_parity]
        self.fire = [False, False, False]
        ready = write_ready
        for stage in (2, 1, 0):
            self.fire[stage] = self.stages[stage].out_valid() and ready
            ready = self.stages[stage].in_ready(self.fire[stage])
        self.pop_decision = len(self.array) > 0 and len(self.queue) < 2 and self.started() and self.safe()
        self.choice = self.read_choice()
        self.slot = self.free.index(True) if self.choice is not None else None

    def insert(self, entries, entry):
        # after every entry of equal rank
        rank = self.rank(entry[0], entry[1])
        position = len(entries)
        for index, other in enumerate(entries):
            if rank < self.rank(other[0], other[1]):
                position = index
                break
        entries.insert(position, entry)

    def step(self, cycle, in_valid, in_row, out_pop):
        g = self.geometry
        arrive = in_valid and self.in_ready()

        # BANKS: the port flops of the previous cycle act now
        landing_data = self.read_data
        self.read_data = self.macro_out
        self.macro_out = None
        for bank, port in enumerate(self.bank_port):
            if port is None:
                continue
            is_write, address, data = port
            if is_write:
                self.memory[bank][address] = data
            else:
                self.macro_out = (bank, self.memory[bank][address])
        self.bank_port = [None] * len(self.bank_port)

        # FORMATION
        rows = [self.stages[s].out_row() if self.fire[s] else None for s in range(3)]
        self.stages[0].step(self.fire[0], arrive, in_row)
        self.stages[1].step(self.fire[1], self.fire[0], rows[0])
        self.stages[2].step(self.fire[2], self.fire[1], rows[1])
        write_request = None
        if self.fire[2]:
            half = self.write_count // BANK_WORDS
            bank = self.write_parity * g.banks_per_parity + half
            write_request = (bank, self.write_count % BANK_WORDS, rows[2])
            run = self.runs_written
            self.write_cycles.setdefault(run, []).append(cycle)
            self.write_count += 1
            if self.write_count == g.rows_per_lane:
                self.write_count = 0
                self.bank_full[self.write_parity] = True
                self.write_parity ^= 1
                self.runs_written += 1

        # OUTPUT QUEUE
        if out_pop:
            self.queue.popleft()
        popped = None
        if self.pop_decision:
            popped = self.array[0][2]
            parity, row, popped_last = self.store[self.array[0][4]]
            if parity != self.pop_parity:
                raise AssertionError("row of the next run leaves first")
            self.queue.append(row)

        # LANDING AND SEGMENT MOVES, all decided on the registers of this cycle
        landing = self.tags.pop()
        listed = [len(chain) for chain in self.lists]
        registered_next = list(self.next)
        head = list(self.head)
        following = list(self.next)
        insert_next = None
        insert_landing = None
        fill = None
        landing_next = None
        if popped is not None:
            self.free[self.array[0][4]] = True
            head[popped] = self.next[popped]
            if self.array[0][3] is not None:
                parity, key = self.array[0][3]
                insert_next = (parity, key)
                if self.lists[popped]:
                    following[popped] = self.lists[popped].popleft()
                    fill = self.store[following[popped]]
                else:
                    following[popped] = None
        if landing is not None:
            segment, last_row, parity, slot = landing
            bank, data = landing_data
            value = (parity, data, last_row)
            self.store[slot] = value
            if popped == segment:
                if self.next[segment] is None:
                    head[segment] = slot
                    insert_landing = value
                elif listed[segment]:
                    self.lists[segment].append(slot)
                else:
                    following[segment] = slot
                    fill = value
            elif self.head[segment] is None:
                head[segment] = slot
                insert_landing = value
            elif self.next[segment] is None:
                following[segment] = slot
                landing_next = value
            else:
                self.lists[segment].append(slot)

            # The last key read back is kept for every landing. Only rows of the run being read
            # make a segment known and count towards the start.
            self.forecast[segment] = (key_of(data), cycle)
            if parity == self.read_parity:
                self.known[segment] = True
                self.arrived += 1
        self.head = head
        self.next = following

        # HEAD ARRAY: remove the minimum, insert the new HEAD keys. Every entry also holds the rank
        # of its segment's NEXT, so that the key moving up is read from entry 0.
        entries = self.array[1:] if popped is not None else list(self.array)
        if landing_next is not None:
            entries = [e[:3] + ((landing_next[0], key_of(landing_next[1])),) + e[4:] if e[2] == landing[0] else e
                       for e in entries]
        if insert_next is not None:
            rank = None if fill is None else (fill[0], key_of(fill[1]))
            self.insert(entries, insert_next + (popped, rank, registered_next[popped]))
        if insert_landing is not None:
            self.insert(entries, (insert_landing[0], key_of(insert_landing[1]), landing[0], None, landing[3]))
        if insert_next is not None and insert_landing is not None:
            self.double_inserts += 1
        self.array = entries
        if sorted(e[2] for e in self.array) != [s for s in range(g.segments) if self.head[s] is not None]:
            raise AssertionError("head array out of step with the HEAD registers")
        for entry in self.array:
            slot = self.next[entry[2]]
            held = None if slot is None else (self.store[slot][0], key_of(self.store[slot][1]))
            if entry[3] != held:
                raise AssertionError("head array NEXT out of step with the NEXT registers")
            if entry[4] != self.head[entry[2]]:
                raise AssertionError("head array HEAD slot out of step with the HEAD registers")

        # POP COUNT AND TIE FLAGS
        if popped is not None:
            key = key_of(row)
            same = key == self.last_key
            self.tied = [t and same for t in self.tied]
            self.left[popped] = True
            if registered_next[popped] is None:
                self.tied[popped] = True
            self.last_key = key
            if popped_last:
                self.done[popped] = True
            self.pop_count += 1
            if self.pop_count == g.rows_per_lane:
                if not all(self.done):
                    raise AssertionError("run ends with a segment not done")
                self.pop_count = 0
                self.pop_parity ^= 1
                self.done = [False] * g.segments
                self.left = [False] * g.segments
                self.tied = [False] * g.segments

        # READ ISSUE
        read_request = None
        tag = None
        if self.choice is not None:
            segment = self.choice
            index = SEGMENT_ROWS * segment + self.pointer[segment]
            bank = self.read_parity * g.banks_per_parity + index // BANK_WORDS
            read_request = (bank, index % BANK_WORDS)
            last_row = self.pointer[segment] == SEGMENT_ROWS - 1
            tag = (segment, last_row, self.read_parity, self.slot)
            self.free[self.slot] = False
            self.read_cycles.setdefault(self.runs_read, []).append(cycle)
            self.pointer[segment] += 1
            if self.head_count < g.segments:
                self.head_count += 1
            self.read_count += 1
            if self.read_count == g.rows_per_lane:
                self.bank_full[self.read_parity] = False
                self.read_parity ^= 1
                self.read_count = 0
                self.head_count = 0
                self.pointer = [0] * g.segments
                self.known = [False] * g.segments
                self.arrived = 0
                self.runs_read += 1
        self.tags.appendleft(tag)

        if write_request and read_request and write_request[0] == read_request[0]:
            self.conflicts += 1
        if write_request:
            bank, address, data = write_request
            self.bank_port[bank] = (True, address, data)
        if read_request:
            bank, address = read_request
            self.bank_port[bank] = (False, address, None)

        self.peak_slots = max(self.peak_slots, self.free.count(False))


# STIMULUS

def lane_keys(pattern, geometry, run, generator):
    lanes = geometry.lanes
    per_lane = geometry.rows_per_lane
    if pattern == "ascending":
        keys = [run * 1024 + i for i in range(1024)]
    elif pattern == "descending":
        keys = [0x7FFFFFFF - run * 1024 - i for i in range(1024)]
    elif pattern == "single":
        keys = [0x1234] * 1024
    elif pattern == "random":
        keys = [generator.randrange(0, RESERVED) for _ in range(1024)]
    elif pattern == "duplicates":
        keys = [generator.randrange(0, 4) for _ in range(1024)]
    elif pattern == "interleaved":
        # every segment of a lane holds every S-th key, so the merge visits the segments in turn
        segments = geometry.segments
        keys = [0] * 1024
        for lane in range(lanes):
            for j in range(per_lane):
                value = (j % SEGMENT_ROWS) * segments + j // SEGMENT_ROWS
                beat = (j // 4) * lanes + lane
                keys[4 * beat + j % 4] = value
    elif pattern == "blocks":
        # each segment a narrow key range, ranges ordered opposite to arrival
        segments = geometry.segments
        keys = [0] * 1024
        for lane in range(lanes):
            for j in range(per_lane):
                value = (segments - 1 - j // SEGMENT_ROWS) * 1000 + generator.randrange(0, 1100)
                beat = (j // 4) * lanes + lane
                keys[4 * beat + j % 4] = value
    else:
        raise ValueError(pattern)
    return keys


def make_beats(keys, generator, length=256):
    rows = [(k << 32) | generator.randrange(0, 1 << 32) for k in keys]
    beats = []
    for t in range(length):
        beats.append((rows[4 * t:4 * t + 4], t == length - 1))
    return beats


# SIMULATION

class Result:
    pass


def simulate(geometry, patterns, pause=0, level_b=None, seed=1, short=None, max_cycles=40000):
    generator = random.Random(seed)
    stream = []
    expected = []
    for run, pattern in enumerate(patterns):
        keys = lane_keys(pattern, geometry, run, generator)
        length = 256
        if short is not None and run == short[0]:
            length = short[1]
        beats = make_beats(keys, generator, length)
        stream.extend(beats)
        padded = [b[0] for b in beats] + [[RESERVED << 32] * 4] * (256 - length)
        per_lane = [[] for _ in range(geometry.lanes)]
        for t, rows in enumerate(padded):
            per_lane[t % geometry.lanes].extend(rows)
        expected.append(per_lane)
        stream.extend([None] * pause)

    source = Input(geometry, stream)
    lanes = [Lane(geometry) for _ in range(geometry.lanes)]
    outputs = [[] for _ in range(geometry.lanes)]
    pop_cycles = []
    total = len(patterns) * 1024
    popped = 0
    cycle = 0
    while popped < total:
        if cycle > max_cycles:
            raise AssertionError("no progress: %d of %d rows after %d cycles" % (popped, total, cycle))
        for lane in lanes:
            lane.prepare()
        level_b_ready = level_b is None or level_b(cycle)
        out_pop = level_b_ready and all(lane.out_valid() for lane in lanes)
        if out_pop:
            for i, lane in enumerate(lanes):
                outputs[i].append(lane.out_row())
            pop_cycles.append(cycle)
            popped += geometry.lanes
        lane_ready = [lane.in_ready() for lane in lanes]
        lane_in = [(source.lane_valid(i), source.lane_row(i) if source.lane_valid(i) else None)
                   for i in range(geometry.lanes)]
        source.step(lane_ready)
        for i, lane in enumerate(lanes):
            valid, row = lane_in[i]
            lane.step(cycle, valid and lane_ready[i], row, out_pop)
        cycle += 1

    result = Result()
    result.lanes = lanes
    result.outputs = outputs
    result.expected = expected
    result.pop_cycles = pop_cycles
    result.cycles = cycle
    return result


# CHECKS

def check(geometry, result, full_rate):
    errors = []
    r = geometry.rows_per_lane
    runs = len(result.expected)
    for i, lane in enumerate(result.lanes):
        if lane.conflicts:
            errors.append("lane %d: %d cycles with a read and a write on one bank" % (i, lane.conflicts))
        for run in range(runs):
            got = result.outputs[i][run * r:(run + 1) * r]
            want = sorted(result.expected[run][i], key=key_of)
            if [key_of(x) for x in got] != [key_of(x) for x in want] or sorted(got) != sorted(want):
                errors.append("lane %d run %d: output is not the sorted input" % (i, run))
            reads = lane.read_cycles.get(run, [])
            writes = lane.write_cycles.get(run, [])
            if len(reads) != r or len(writes) != r:
                errors.append("lane %d run %d: %d writes and %d reads" % (i, run, len(writes), len(reads)))
                continue
            if full_rate and reads[-1] - reads[0] != r - 1:
                errors.append("lane %d run %d: read phase spans %d cycles" % (i, run, reads[-1] - reads[0] + 1))
            if full_rate and writes[-1] - writes[0] != r - 1:
                errors.append("lane %d run %d: write phase spans %d cycles" % (i, run, writes[-1] - writes[0] + 1))
            if full_rate and reads[0] != writes[-1] + 1:
                errors.append("lane %d run %d: read phase starts %d cycles after the writes"
                              % (i, run, reads[0] - writes[-1]))
            if run >= 2 and writes[0] <= lane.read_cycles[run - 2][-1]:
                errors.append("lane %d run %d: written before run %d was read out" % (i, run, run - 2))
    pops = result.pop_cycles
    starts = [pops[run * r] for run in range(runs)]
    periods = [b - a for a, b in zip(starts, starts[1:])]
    if full_rate:
        bubbles = (pops[-1] - pops[0] + 1) - len(pops)
        if bubbles:
            errors.append("%d bubbles in the output stream" % bubbles)
        if any(p != r for p in periods):
            errors.append("run periods %s" % periods)
    return errors, periods


PATTERNS = ["ascending", "descending", "single", "random", "duplicates", "interleaved", "blocks"]


def cases():
    listed = []
    for pattern in PATTERNS:
        listed.append((pattern, "steady", [pattern] * 4, 0, None, None))
    listed.append(("mixed", "steady", PATTERNS, 0, None, None))
    for pattern in ("ascending", "random", "interleaved"):
        listed.append((pattern, "pause", [pattern] * 3, 700, None, None))
    listed.append(("random", "short run", ["random"] * 3, 0, None, (1, 100)))
    for pattern in ("ascending", "single", "random", "interleaved"):
        listed.append((pattern, "pop 60%", [pattern] * 4, 0, "random", None))
    for pattern in ("ascending", "single", "duplicates", "interleaved", "blocks"):
        listed.append((pattern, "pop stops", [pattern] * 4, 0, "stop", None))
    return listed


def smallest(lanes, runs, seed, field):
    # smallest start threshold (store sized by it) or store size (at the built threshold)
    # that still runs the pattern without a bubble
    def passes(value):
        geometry = Geometry(lanes)
        if field == "start":
            geometry.start_rows = value
            geometry.slots = value + READ_WINDOW
        else:
            geometry.slots = value
        try:
            result = simulate(geometry, runs, seed=seed, max_cycles=3000 * lanes)
            errors, _ = check(geometry, result, True)
        except AssertionError as error:
            errors = [str(error)]
        return not errors

    geometry = Geometry(lanes)
    low, high = 1, geometry.start_rows if field == "start" else geometry.slots
    if not passes(high):
        return "> %d" % high
    while low < high:
        middle = (low + high) // 2
        if passes(middle):
            high = middle
        else:
            low = middle + 1
    return str(low)


def level_b_pattern(kind, seed):
    if kind is None:
        return None
    if kind == "stop":
        return lambda cycle: not 500 <= cycle < 1500
    generator = random.Random(seed + 7)
    return lambda cycle: generator.random() < 0.6


def report(seed, start, slots, search):
    failures = 0
    for lanes in (4, 2):
        geometry = Geometry(lanes)
        if start is not None:
            geometry.start_rows = start
        if slots is not None:
            geometry.slots = slots
        print("LANES=%d  R=%d  S=%d  start after %d rows  store %d slots"
              % (lanes, geometry.rows_per_lane, geometry.segments, geometry.start_rows, geometry.slots))
        print("  %-12s %-10s %7s %6s %6s %6s %7s %12s  %s"
              % ("pattern", "case", "period", "start", "slots", "used", "double", "merge slots", "result"))
        for pattern, case, runs, pause, level_b, short in cases():
            try:
                result = simulate(geometry, runs, pause, level_b_pattern(level_b, seed), seed, short)
            except AssertionError as error:
                print("  %-12s %-10s FAIL" % (pattern, case))
                print("      " + str(error))
                failures += 1
                continue
            full_rate = case == "steady"
            errors, periods = check(geometry, result, full_rate)
            if case == "pause":
                r = geometry.rows_per_lane
                for run in range(len(runs) - 1):
                    last_pop = result.pop_cycles[(run + 1) * r - 1]
                    first_write = min(lane.write_cycles[run + 1][0] for lane in result.lanes)
                    if last_pop >= first_write:
                        errors.append("run %d left only behind run %d" % (run, run + 1))
            used = max(lane.peak_slots for lane in result.lanes)
            double = max(lane.double_inserts for lane in result.lanes)
            merge = "/".join(str(max(lane.stages[s].peak_slots for lane in result.lanes)) for s in range(3))
            need_start = need_slots = "-"
            if full_rate and search:
                need_start = smallest(lanes, runs, seed, "start")
                need_slots = smallest(lanes, runs, seed, "slots")
            period = str(max(periods)) if periods else "-"
            print("  %-12s %-10s %7s %6s %6s %6d %7d %12s  %s"
                  % (pattern, case, period, need_start, need_slots, used, double, merge,
                     "ok" if not errors else "FAIL"))
            for error in errors[:6]:
                print("      " + error)
            failures += bool(errors)
        print()
    if failures:
        print("LANE SCHEDULE FAIL (%d cases)" % failures)
        return 1
    print("LANE SCHEDULE PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--start", type=int, help="start threshold in rows, instead of the built one")
    parser.add_argument("--slots", type=int, help="row store slots, instead of the built number")
    parser.add_argument("--no-search", action="store_true", help="skip the threshold and store searches")
    args = parser.parse_args()
    sys.exit(report(args.seed, args.start, args.slots, not args.no_search))


if __name__ == "__main__":
    main()
