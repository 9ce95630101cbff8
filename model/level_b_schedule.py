import argparse
import random
import sys

KEY_LIMIT = 0xFFFFFFFF
BANKS = 8
BANK_WORDS = 256
LATENCY_BOUND = 6
RUNS = 6


class Geometry:
    def __init__(self, lanes, slots=None, release=None, forecast="first", floor=None):
        self.lanes = lanes
        self.beat = lanes
        self.rows_per_lane = 1024 // lanes
        self.period = 1024 // lanes
        self.beats_per_lane = self.rows_per_lane // self.beat
        self.slots = slots or 6 * lanes
        self.release = release or 5 * lanes
        self.queue_depth = 2
        # each tree level takes two cycles, so a head register fits the budget only with two lanes
        self.levels = lanes.bit_length() - 1
        self.registered_head = 3 + 2 * self.levels <= LATENCY_BOUND
        self.forecast = forecast
        # with four lanes a lane holding fewer beats than the floor is read first, the lane holding fewest ahead
        # of the others
        self.floor = (5 if lanes == 4 else 0) if floor is None else floor

    def write_place(self, lane, row):
        column = (lane + row) % self.lanes
        address = lane * self.rows_per_lane // self.lanes + row // self.lanes
        return column + self.lanes * (address // BANK_WORDS), address % BANK_WORDS

    def beat_places(self, lane, beat):
        address = lane * self.rows_per_lane // self.lanes + beat
        places = []
        for row in range(self.beat):
            column = (lane + row) % self.lanes
            places.append((column + self.lanes * (address // BANK_WORDS), address % BANK_WORDS))
        return places


class Row:
    __slots__ = ("key", "run", "address_cycle", "taken", "emitted")

    def __init__(self, key, run):
        self.key = key
        self.run = run
        self.address_cycle = None
        self.taken = []
        self.emitted = []


class Beat:
    __slots__ = ("rows", "parity", "lane", "index")

    def __init__(self, rows, parity, lane=None, index=None):
        self.rows = rows
        self.parity = parity
        self.lane = lane
        self.index = index


# LANE STREAMS

def probe_keys(pattern, run, generator, seed):
    if pattern == "short":
        # a run of a few beats, padded with the reserved key up to 256 beats
        beats = seed
        return [10000 + 4 * index for index in range(4 * beats)] + [KEY_LIMIT] * (1024 - 4 * beats)
    if pattern == "chunks":
        # a sorted run sent in chunks of two beats, in one shuffled order for every run
        order = list(range(128))
        random.Random(seed).shuffle(order)
        keys = [run * 4096 + 4 * index for index in range(1024)]
        return [key for chunk in order for key in keys[8 * chunk: 8 * chunk + 8]]
    if pattern == "ascending":
        return [run * 1024 + index for index in range(1024)]
    if pattern == "descending":
        return [0x7FFFFFFF - run * 1024 - index for index in range(1024)]
    if pattern == "single":
        return [0x1234] * 1024
    if pattern == "duplicates":
        return [generator.randint(0, 3) for _ in range(1024)]
    return [generator.randint(0, KEY_LIMIT - 1) for _ in range(1024)]


def lane_streams(geometry, pattern, runs, seed):
    generator = random.Random(seed)
    lanes = geometry.lanes
    streams = []
    for run in range(runs):
        if pattern == "skew":
            keys = []
            for lane in range(lanes):
                low, high = (0, 0x7FFFFFFF) if lane < lanes // 2 else (0x80000000, KEY_LIMIT - 1)
                keys.append(sorted(generator.randint(low, high) for _ in range(geometry.rows_per_lane)))
        elif pattern == "clustered":
            keys = [[index << 22 for index in range(geometry.rows_per_lane)]]
            for lane in range(1, lanes):
                base = generator.randint(0, 0x3FFFFFFF)
                keys.append(sorted(base + generator.randint(0, 0x3FFF) for _ in range(geometry.rows_per_lane)))
        else:
            probe = probe_keys(pattern, run, generator, seed)
            keys = [[] for _ in range(lanes)]
            for beat in range(256):
                keys[beat % lanes].extend(probe[4 * beat: 4 * beat + 4])
            keys = [sorted(lane_keys) for lane_keys in keys]
        streams.append([[Row(key, run) for key in lane_keys] for lane_keys in keys])
    return streams


# RANDOM WORKLOADS
# Runs of random length with keys drawn from one of several families, padded as the input pads them and dealt to
# the lanes as formation deals them.

def workload_beats(generator, family):
    beats = generator.choice([generator.randint(1, 256), generator.randint(1, 12), 256, generator.randint(200, 256)])
    count = 4 * beats
    if family == "random":
        keys = [generator.randint(0, KEY_LIMIT) for _ in range(count)]
    elif family == "few keys":
        values = [generator.randint(0, KEY_LIMIT) for _ in range(generator.randint(1, 6))] + [KEY_LIMIT]
        keys = [generator.choice(values) for _ in range(count)]
    elif family == "chunks":
        size = 4 * generator.choice([1, 1, 2, 2, 3, 4, 5, 7, 8, 16, 32])
        ordered = sorted(generator.randint(0, KEY_LIMIT - 1) for _ in range(count))
        chunks = [ordered[index: index + size] for index in range(0, count, size)]
        generator.shuffle(chunks)
        keys = [key for chunk in chunks for key in chunk]
    elif family == "bands":
        bands = generator.choice([2, 3, 4, 5, 8])
        widths = [2 ** generator.randint(2, 28) for _ in range(bands)]
        bases = [generator.randint(0, KEY_LIMIT - width) for width in widths]
        keys = []
        for beat in range(beats):
            band = generator.randrange(bands) if generator.random() < 0.3 else beat % bands
            keys += [bases[band] + generator.randrange(widths[band]) for _ in range(4)]
    elif family == "ramp":
        step = generator.choice([0, 1, 3, 4, 16, 1000])
        start = generator.randint(0, 1 << 31)
        keys = [start + step * index for index in range(count)]
        if generator.random() < 0.5:
            keys.reverse()
        if generator.random() < 0.3:
            size = 4 * generator.choice([1, 2, 3])
            chunks = [keys[index: index + size] for index in range(0, count, size)]
            generator.shuffle(chunks)
            keys = [key for chunk in chunks for key in chunk]
    else:
        keys = []
        for beat in range(beats):
            width = 1 << generator.choice([4, 20, 29])
            keys += [((beat % 4) << 30) + generator.randrange(width) for _ in range(4)]
    keys += [KEY_LIMIT] * (1024 - count)
    return [sorted(keys[4 * beat: 4 * beat + 4]) for beat in range(256)]


FAMILIES = ("random", "few keys", "chunks", "bands", "ramp", "lane bands")


def workload_streams(geometry, seed, runs):
    generator = random.Random(seed)
    mixed = generator.random() < 0.5
    family = generator.choice(FAMILIES)
    streams = []
    for run in range(runs):
        beats = workload_beats(generator, generator.choice(FAMILIES) if mixed else family)
        keys = [[] for _ in range(geometry.lanes)]
        for beat, rows in enumerate(beats):
            keys[beat % geometry.lanes].extend(rows)
        streams.append([[Row(key, run) for key in sorted(lane_keys)] for lane_keys in keys])
    return streams


def workloads(geometry, count):
    failed = 0
    worst = {}
    for seed in range(1, count + 1):
        streams = workload_streams(geometry, seed, RUNS)
        trace = simulate(geometry, streams, always, never)
        failures, figures = check(geometry, streams, trace, True)
        for key, value in figures.items():
            worst[key] = max(worst.get(key, value), value)
        if failures:
            failed += 1
            if failed <= 4:
                print("    workload %d: %s" % (seed, failures[0]))
    print("%-24s %5d %5s %5s %7s %7s %7s %6s  %s" % (
        "random workloads", RUNS * count, worst.get("occupancy"), worst.get("used"), worst.get("lead"),
        worst.get("stretch"), worst.get("bubbles"), worst.get("latency"),
        "FAIL, %d of %d workloads" % (failed, count) if failed else "ok"))
    return failed


# BENCH SCENARIOS
# The unit testbench draws the same keys, stalls and gaps, so both print the same trace.

def xorshift(state):
    state ^= (state << 13) & KEY_LIMIT
    state ^= state >> 17
    state ^= (state << 5) & KEY_LIMIT
    return state


def cycle_hash(cycle, salt):
    value = ((cycle + salt) * 0x9E3779B1) & KEY_LIMIT
    return (value ^ (value >> 16)) & 0xFF


SCENARIOS = {
    "random": ("random", 6, None, None),
    "ascending": ("ascending", 6, None, None),
    "duplicates": ("duplicates", 6, None, None),
    "skew_stall": ("skew", 4, "window", None),
    "single_stall": ("single", 4, 128, None),
    "random_gaps": ("random", 4, 180, 64),
}


def bench_streams(geometry, pattern, runs):
    lanes = geometry.lanes
    state = 0x12345678
    streams = []
    for run in range(runs):
        keys = [[] for _ in range(lanes)]
        for index in range(1024):
            state = xorshift(state)
            lane = (index // 4) % lanes
            if pattern == "random":
                key = state
            elif pattern == "ascending":
                key = run * 1024 + index
            elif pattern == "descending":
                key = 0x7FFFFFFF - run * 1024 - index
            elif pattern == "single":
                key = 0x1234
            elif pattern == "duplicates":
                key = state & 3
            else:
                key = state & 0x7FFFFFFF if lane < lanes // 2 else state | 0x80000000
            keys[lane].append(key)
        streams.append([[Row(key, run) for key in sorted(lane_keys)] for lane_keys in keys])
    return streams


def bench(geometry, name):
    pattern, runs, ready_level, gap_level = SCENARIOS[name]
    period = geometry.period
    if ready_level == "window":
        def ready(cycle):
            return not period + period // 2 <= cycle < 4 * period + period // 2
    elif ready_level is None:
        ready = always
    else:
        def ready(cycle):
            return cycle_hash(cycle, 0) < ready_level
    if gap_level is None:
        gap = never
    else:
        def gap(cycle):
            return cycle_hash(cycle, 77) < gap_level
    streams = bench_streams(geometry, pattern, runs)
    trace = simulate(geometry, streams, ready, gap)
    failures, figures = check(geometry, streams, trace, ready_level is None and gap_level is None)
    lines = ["TRACE %s read %d %d" % (name, cycle, lane) for cycle, lane in trace.read_lanes]
    lines += ["TRACE %s beat %d %d %08x" % (name, cycle, parity, key)
              for (cycle, parity), key in zip(trace.beats, trace.beat_keys)]
    return lines, failures, figures


def compare(geometry, log):
    # The read and beat traces of each scenario in the unit bench's log must equal the model's.
    bench_lines = {}
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == "TRACE":
                bench_lines.setdefault(fields[1], []).append(" ".join(fields))
    if not bench_lines:
        print("COMPARE FAIL: no trace in %s" % log)
        return False
    passed = True
    for name, lines in bench_lines.items():
        if name not in SCENARIOS:
            print("COMPARE FAIL %s: not a model scenario" % name)
            passed = False
            continue
        model_lines, failures, figures = bench(geometry, name)
        equal = True
        for kind in ("read", "beat"):
            ours = [line for line in model_lines if line.split()[2] == kind]
            theirs = [line for line in lines if line.split()[2] == kind]
            if ours != theirs:
                first = next((index for index, pair in enumerate(zip(ours, theirs)) if pair[0] != pair[1]),
                             min(len(ours), len(theirs)))
                print("COMPARE FAIL %s: %s trace differs at line %d (model %d lines, bench %d)"
                      % (name, kind, first + 1, len(ours), len(theirs)))
                equal = False
        for failure in failures:
            print("COMPARE FAIL %s: model check: %s" % (name, failure))
            equal = False
        passed &= equal
        if equal:
            print("compare %s: %d lines equal, latency beyond waits %d" % (name, len(lines), figures["latency"]))
    print("COMPARE PASS" if passed else "COMPARE FAIL")
    return passed


# MERGE UNIT

class MergeUnit:
    def __init__(self, geometry, beats_per_input):
        self.geometry = geometry
        self.beats_per_input = beats_per_input
        self.feedback = None
        self.parity = 0
        self.consumed = [0, 0]
        self.action = None
        self.high = None

    def decide(self, heads, advance, cycle):
        valid = [head is not None for head in heads]
        exhausted = [count == self.beats_per_input for count in self.consumed]
        order = [int(valid[i] and heads[i].parity != self.parity) for i in range(2)]
        pick = 0
        if valid[1] and (not valid[0] or (order[1], heads[1].rows[0].key) < (order[0], heads[0].rows[0].key)):
            pick = 1

        self.action = None
        if self.feedback is None:
            if valid[pick]:
                assert not order[pick]
                self.action = ("load", pick)
        elif advance and (valid[0] or exhausted[0]) and (valid[1] or exhausted[1]):
            if not valid[0] and not valid[1]:
                self.action = ("drain", None)
            elif order[pick]:
                self.action = ("boundary", pick)
            else:
                self.action = ("merge", pick)

        pops = [False, False]
        output = None
        if self.action is None:
            return pops, output
        kind, chosen = self.action
        if chosen is not None:
            pops[chosen] = True
            for row in heads[chosen].rows:
                row.taken.append(cycle)
        if kind in ("drain", "boundary"):
            output = Beat(self.feedback, self.parity)
        elif kind == "merge":
            rows = sorted(self.feedback + heads[chosen].rows, key=lambda row: row.key)
            output = Beat(rows[:self.geometry.beat], self.parity)
            self.high = rows[self.geometry.beat:]
        if output is not None:
            for row in output.rows:
                row.emitted.append(cycle)
        return pops, output

    def clock(self, heads):
        if self.action is None:
            return
        kind, chosen = self.action
        if kind == "load":
            self.feedback = list(heads[chosen].rows)
            self.consumed[chosen] += 1
        elif kind == "merge":
            self.feedback = self.high
            self.consumed[chosen] += 1
        elif kind == "boundary":
            self.feedback = list(heads[chosen].rows)
            self.parity ^= 1
            self.consumed = [int(chosen == 0), int(chosen == 1)]
        else:
            self.feedback = None
            self.parity ^= 1
            self.consumed = [0, 0]


class BeatQueue:
    def __init__(self, depth):
        self.depth = depth
        self.entries = []

    def head(self):
        return self.entries[0] if self.entries else None

    def space(self):
        return len(self.entries) < self.depth

    def clock(self, pop, push):
        if pop:
            self.entries.pop(0)
        if push is not None:
            self.entries.append(push)


# LEVEL B

class LevelB:
    def __init__(self, geometry):
        self.geometry = geometry
        lanes = geometry.lanes
        self.memory = [[None] * BANK_WORDS for _ in range(BANKS)]
        self.write_set = 0
        self.write_row = 0
        self.set_loaded = [False, False]
        self.write_stage = []
        self.read_set = 0
        self.read_count = 0
        self.released = [False, False]
        self.fetched = [0] * lanes
        self.key = [0] * lanes
        self.key_parity = [1] * lanes
        self.address_stage = None
        self.macro_stage = None
        self.data_stage = None
        self.lists = [[] for _ in range(lanes)]
        self.head = [None] * lanes
        self.decision = None
        self.pop = False
        self.room = True

    def occupied(self):
        return sum(len(entries) for entries in self.lists)

    def in_flight(self):
        return [stage for stage in (self.address_stage, self.macro_stage, self.data_stage) if stage is not None]

    def busy(self):
        return (self.write_row != 0 or any(self.set_loaded) or self.occupied() > 0 or len(self.in_flight()) > 0
                or any(head is not None for head in self.head))

    def heads(self):
        arrival = self.data_stage
        result = []
        for lane in range(self.geometry.lanes):
            beat = self.head[lane]
            if beat is None and arrival is not None and arrival.lane == lane and not self.geometry.registered_head:
                beat = arrival
            if beat is not None and not self.released[beat.parity]:
                beat = None
            result.append(beat)
        return result

    def decide(self, lane_valid):
        geometry = self.geometry
        lanes = geometry.lanes
        self.pop = lane_valid and not self.set_loaded[self.write_set]

        # reader: a lane with nothing on its way goes first, then forecasting
        readable = self.set_loaded[self.read_set]
        flying = [stage.lane for stage in self.in_flight()]
        room = self.room
        self.decision = None
        best = None
        for lane in range(lanes):
            if not readable or self.fetched[lane] == geometry.beats_per_lane:
                continue
            held = int(self.head[lane] is not None) + len(self.lists[lane]) + flying.count(lane)
            need = held == 0
            if not need and not room:
                continue
            short = held < geometry.floor
            depth = held if short else 0
            rank = (int(not need), int(not short), depth, int(self.key_parity[lane] == self.read_set), self.key[lane],
                    lane)
            if best is None or rank < best:
                best = rank
        if best is not None:
            self.decision = best[-1]

    def requests(self):
        counts = [0] * BANKS
        for bank, _, _ in self.write_stage:
            counts[bank] += 1
        if self.address_stage is not None:
            stage = self.address_stage
            for bank, _ in self.geometry.beat_places(stage.lane, stage.index):
                counts[4 * stage.parity + bank] += 1
        return counts

    def clock(self, lane_rows, head_pops, cycle, trace):
        geometry = self.geometry
        lanes = geometry.lanes

        # SRAM access of this cycle
        for bank, address, row in self.write_stage:
            self.memory[bank][address] = row
        if self.address_stage is not None:
            stage = self.address_stage
            stage.rows = []
            for bank, address in geometry.beat_places(stage.lane, stage.index):
                row = self.memory[4 * stage.parity + bank][address]
                assert row is not None and row.run % 2 == stage.parity
                row.address_cycle = cycle
                stage.rows.append(row)

        # write crossbar
        self.write_stage = []
        if self.pop:
            for lane in range(lanes):
                bank, address = geometry.write_place(lane, self.write_row)
                self.write_stage.append((4 * self.write_set + bank, address, lane_rows[lane]))
            self.write_row += 1
            if self.write_row == geometry.rows_per_lane:
                self.write_row = 0
                self.set_loaded[self.write_set] = True
                trace.write_ends.append(cycle + 1)
                self.write_set ^= 1

        # heads and shared buffer
        arrival = self.data_stage
        free = geometry.slots - self.occupied()
        stored = int(arrival is not None and self.head[arrival.lane] is not None)
        for lane in range(lanes):
            here = arrival if arrival is not None and arrival.lane == lane else None
            if self.head[lane] is not None:
                if head_pops[lane]:
                    if self.lists[lane]:
                        self.head[lane] = self.lists[lane].pop(0)
                        if here is not None:
                            self.lists[lane].append(here)
                    else:
                        self.head[lane] = here
                elif here is not None:
                    self.lists[lane].append(here)
            elif here is not None and not head_pops[lane]:
                self.head[lane] = here
        assert self.occupied() <= geometry.slots
        if arrival is not None:
            self.key[arrival.lane] = arrival.rows[0 if geometry.forecast == "first" else -1].key
            self.key_parity[arrival.lane] = arrival.parity

        # read pipeline
        self.data_stage = self.macro_stage
        self.macro_stage = self.address_stage
        self.address_stage = None
        if self.decision is not None:
            lane = self.decision
            self.address_stage = Beat(None, self.read_set, lane, self.fetched[lane])
            trace.reads.append(cycle + 1)
            trace.read_lanes.append((cycle + 1, lane))
            self.fetched[lane] += 1
            self.read_count += 1
            if self.read_count == geometry.release:
                self.released[self.read_set] = True
            if self.read_count == geometry.period:
                self.read_count = 0
                self.fetched = [0] * lanes
                self.set_loaded[self.read_set] = False
                self.released[self.read_set ^ 1] = False
                self.read_set ^= 1

        # room for the next cycle, from this cycle's free slots less the beat stored now
        self.room = free > len(self.in_flight()) + stored


# SIMULATION

class Trace:
    def __init__(self):
        self.write_ends = []
        self.reads = []
        self.read_lanes = []
        self.beat_keys = []
        self.pops = []
        self.outputs = []
        self.beats = []
        self.occupancy = 0
        self.used = 0
        self.cycles = 0
        self.hang = False
        self.bank_errors = []
        self.idle = False


def simulate(geometry, streams, ready, lane_gap):
    trace = Trace()
    lanes = geometry.lanes
    level_b = LevelB(geometry)
    if lanes == 4:
        leaves = [MergeUnit(geometry, geometry.beats_per_lane) for _ in range(2)]
        queues = [BeatQueue(geometry.queue_depth) for _ in range(2)]
        root = MergeUnit(geometry, 2 * geometry.beats_per_lane)
    else:
        leaves = []
        queues = []
        root = MergeUnit(geometry, geometry.beats_per_lane)
    tree_out = None
    total = 1024 * len(streams)
    run = 0
    position = 0
    limit = 8 * geometry.period * (len(streams) + 2)
    cycle = 0
    while len(trace.outputs) < total:
        if cycle > limit:
            trace.hang = True
            break
        port_ready = ready(cycle)
        lane_valid = run < len(streams) and not lane_gap(cycle)
        lane_rows = [streams[run][lane][position] for lane in range(lanes)] if lane_valid else None

        # combinational
        level_b.decide(lane_valid)
        heads = level_b.heads()
        root_advance = tree_out is None or port_ready
        if lanes == 4:
            root_heads = [queue.head() for queue in queues]
            root_pops, root_output = root.decide(root_heads, root_advance, cycle)
            head_pops = []
            leaf_outputs = []
            for index, leaf in enumerate(leaves):
                pops, output = leaf.decide(heads[2 * index: 2 * index + 2], queues[index].space(), cycle)
                head_pops.extend(pops)
                leaf_outputs.append(output)
        else:
            root_pops, root_output = root.decide(heads, root_advance, cycle)
            head_pops = root_pops
        counts = level_b.requests()
        if max(counts) > 1:
            trace.bank_errors.append((cycle, counts))
        trace.occupancy = max(trace.occupancy, level_b.occupied())
        trace.used = max(trace.used, level_b.occupied() + len(level_b.in_flight()))
        if tree_out is not None:
            if port_ready:
                trace.beats.append((cycle, tree_out.parity))
                trace.beat_keys.append(tree_out.rows[0].key)
                for row in tree_out.rows:
                    trace.outputs.append((cycle, row))

        # clock edge
        if lanes == 4:
            root.clock(root_heads)
            for index, leaf in enumerate(leaves):
                leaf.clock(heads[2 * index: 2 * index + 2])
                queues[index].clock(root_pops[index], leaf_outputs[index])
        else:
            root.clock(heads)
        if tree_out is not None and port_ready:
            tree_out = None
        if root_output is not None:
            tree_out = root_output
            for row in tree_out.rows:
                row.emitted.append(cycle + 1)
        level_b.clock(lane_rows, head_pops, cycle, trace)
        if level_b.pop:
            trace.pops.append(cycle)
            position += 1
            if position == geometry.rows_per_lane:
                position = 0
                run += 1
        cycle += 1
    trace.cycles = cycle
    trace.idle = (not level_b.busy() and tree_out is None and all(queue.head() is None for queue in queues)
                  and all(unit.feedback is None for unit in leaves + [root]))
    return trace


# CHECKS

def row_latency(geometry, row):
    # taken: the cycles in which each unit took the row in; emitted: the cycles in which each unit let it out,
    # and last the first cycle at tree_beat
    waits = row.taken[0] - (row.address_cycle + 2 + int(geometry.registered_head))
    for level in range(len(row.taken)):
        waits += max(0, row.emitted[level] - row.taken[level] - 1)
        if level + 1 < len(row.taken):
            waits += row.taken[level + 1] - (row.emitted[level] + 1)
    return row.emitted[-1] - row.address_cycle, waits


def check(geometry, streams, trace, full_rate):
    failures = []
    period = geometry.period
    runs = len(streams)
    figures = {"occupancy": trace.occupancy, "used": trace.used}
    if trace.hang:
        failures.append("hang: %d of %d rows out after %d cycles" % (len(trace.outputs), 1024 * runs, trace.cycles))
        return failures, figures
    for cycle, counts in trace.bank_errors[:3]:
        failures.append("cycle %d: bank requests %s" % (cycle, counts))
    if not trace.idle:
        failures.append("rows left behind after the last run")

    # rows and order
    seen = set()
    last = (-1, -1)
    for cycle, row in trace.outputs:
        if id(row) in seen:
            failures.append("row out twice at cycle %d" % cycle)
            break
        seen.add(id(row))
        if (row.run, row.key) < last:
            failures.append("order broken at cycle %d (run %d, key %08x)" % (cycle, row.run, row.key))
            break
        last = (row.run, row.key)
    if len(seen) != 1024 * runs:
        failures.append("%d rows out, %d sent" % (len(seen), 1024 * runs))
    parities = [parity for _, parity in trace.beats]
    for run in range(runs):
        if parities[run * period: (run + 1) * period] != [run % 2] * period:
            failures.append("run %d does not come out as %d beats" % (run, period))
            break

    # latency
    excess = 0
    for _, row in trace.outputs:
        latency, waits = row_latency(geometry, row)
        excess = max(excess, latency - waits)
    figures["latency"] = excess
    if excess > LATENCY_BOUND:
        failures.append("a row took %d cycles beyond its waits" % excess)

    # read phases
    phases = [trace.reads[index: index + period] for index in range(0, len(trace.reads), period)]
    if len(phases) != runs or any(len(phase) != period for phase in phases):
        failures.append("read phases of %s beats" % [len(phase) for phase in phases])
        return failures, figures
    stretch = 0
    for run, phase in enumerate(phases):
        stretch = max(stretch, phase[-1] - phase[0] + 1 - period)
        if phase[0] <= trace.write_ends[run]:
            failures.append("run %d read before its write phase ended" % run)
    figures["stretch"] = stretch

    # output period
    cycles = [cycle for cycle, _ in trace.beats]
    figures["bubbles"] = cycles[-1] - cycles[0] + 1 - len(cycles)
    figures["lead"] = cycles[0] - phases[0][0]
    if full_rate:
        if trace.pops != list(range(len(trace.pops))):
            failures.append("lane pop dropped at full rate")
        for run, phase in enumerate(phases):
            if phase[-1] - phase[0] + 1 != period or phase[0] != trace.write_ends[run] + 1:
                failures.append("run %d: read phase is not %d reads straight after its write phase" % (run, period))
                break
        if figures["bubbles"]:
            gaps = [cycles[index] for index in range(1, len(cycles)) if cycles[index] != cycles[index - 1] + 1]
            failures.append("%d output bubbles, the first before cycle %d" % (figures["bubbles"], gaps[0]))
    return failures, figures


# CASES

def always(cycle):
    return True


def never(cycle):
    return False


def random_pattern(seed, probability):
    generator = random.Random(seed)
    values = {}

    def pattern(cycle):
        if cycle not in values:
            values[cycle] = generator.random() < probability
        return values[cycle]
    return pattern


def cases(geometry, seeds):
    period = geometry.period
    result = []
    for pattern in ("ascending", "descending", "single", "duplicates"):
        result.append((pattern, pattern, [1], always, never, "full"))
    result.append(("random", "random", range(1, seeds + 1), always, never, "full"))
    result.append(("skew", "skew", range(1, seeds + 1), always, never, "full"))

    # results held until run 1 fills the other set, with keys of lanes 0 and 1 below those of lanes 2 and 3
    stall_start = period + period // 2
    result.append(("skew, results stalled", "skew", range(1, seeds + 1),
                   lambda cycle: not stall_start <= cycle < stall_start + 3 * period, never, "stalled"))
    result.append(("random, result stalls", "random", range(1, seeds + 1), random_pattern(7, 0.6), never, "stalled"))
    result.append(("single, result stalls", "single", [1], random_pattern(8, 0.5), never, "stalled"))
    result.append(("random, lane gaps", "random", range(1, seeds + 1), always,
                   lambda cycle: period // 2 < cycle % (3 * period) < 2 * period, "stalled"))
    result.append(("clustered", "clustered", range(1, seeds + 1), always, never, "full"))
    result.append(("three-beat runs", "short", [3], always, never, "full"))
    result.append(("short runs", "short", [1, 2, 4, 5, 8, 16, 64, 128, 255], always, never, "full"))
    result.append(("two-beat chunks", "chunks", range(1, seeds + 1), always, never, "full"))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="*", default=[4, 2])
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--slots", type=int)
    parser.add_argument("--release", type=int)
    parser.add_argument("--forecast", choices=("first", "last"), default="first")
    parser.add_argument("--floor", type=int, help="held beats below which a lane is read first")
    parser.add_argument("--workloads", type=int, default=200, help="random workloads of six runs each")
    parser.add_argument("--compare", metavar="LOG", help="compare the traces in a gju_merge_tree_tb log")
    arguments = parser.parse_args()

    if arguments.compare:
        lanes = arguments.lanes[0] if len(arguments.lanes) == 1 else 4
        geometry = Geometry(lanes, arguments.slots, arguments.release, arguments.forecast, arguments.floor)
        sys.exit(0 if compare(geometry, arguments.compare) else 1)

    failed = 0
    for lanes in arguments.lanes:
        geometry = Geometry(lanes, arguments.slots, arguments.release, arguments.forecast, arguments.floor)
        print("LANES %d: %d buffer slots, release after %d reads, forecast by the %s row"
              % (lanes, geometry.slots, geometry.release, geometry.forecast))
        print("%-24s %5s %5s %5s %7s %7s %7s %6s  %s" % (
            "case", "runs", "slots", "used", "lead", "stretch", "bubbles", "late", "result"))
        for name, pattern, seeds, ready, gap, kind in cases(geometry, arguments.seeds):
            worst = {}
            notes = []
            for seed in seeds:
                streams = lane_streams(geometry, pattern, RUNS, seed)
                trace = simulate(geometry, streams, ready, gap)
                failures, figures = check(geometry, streams, trace, kind == "full")
                for key, value in figures.items():
                    worst[key] = max(worst.get(key, value), value)
                notes.extend("seed %d: %s" % (seed, text) for text in failures)
            failed += bool(notes)
            verdict = "FAIL" if notes else "ok"
            print("%-24s %5d %5s %5s %7s %7s %7s %6s  %s" % (
                name, RUNS * len(seeds), worst.get("occupancy"), worst.get("used"), worst.get("lead"),
                worst.get("stretch"), worst.get("bubbles"), worst.get("latency"), verdict))
            for note in notes[:4]:
                print("    " + note)
        failed += bool(workloads(geometry, arguments.workloads))
        print()
    print("MODEL FAIL" if failed else "MODEL PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
