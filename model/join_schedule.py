#!/usr/bin/env python3
import argparse
import random
import sys
from collections import deque

FILLER = 0xFFFFFFFF
RUN_ROWS = 1024
COMPARE_SLOTS = 4
WINDOW_SLOTS = 5
QUEUE_DEPTH = 8


# WORKLOADS

def order_check(rows):
    """Rows of one table as the dimension input leaves them: ignored rows become fillers."""
    checked = []
    last_key = None
    for key, payload in rows:
        if key == FILLER:
            checked.append((FILLER, payload))
        elif last_key is None or key > last_key:
            checked.append((key, payload))
            last_key = key
        else:
            checked.append((FILLER, payload))
    if len(checked) % 2:
        checked.append((FILLER, 0))
    if not checked:
        checked = [(FILLER, 0), (FILLER, 0)]
    return checked


def make_beats(probe_rows, lanes):
    rows = sorted(probe_rows, key=lambda row: row[0])
    rows += [(FILLER, 0)] * (RUN_ROWS - len(rows))
    return [rows[index:index + lanes] for index in range(0, RUN_ROWS, lanes)]


def golden_join(probe_rows, table_rows):
    payloads = {key: payload for key, payload in table_rows if key != FILLER}
    groups = {}
    for key, value in probe_rows:
        if key in payloads:
            groups.setdefault(key, []).append(value)
    return [(key, payloads[key], len(values), sum(values), min(values), max(values))
            for key, values in sorted(groups.items())]


# CYCLE MODEL

class Join:
    """Join, reducer and result stage, one call of step() per clock cycle."""

    def __init__(self, lanes, runs, tables, queue_depth=QUEUE_DEPTH, res_ready=None, start=4):
        self.lanes = lanes
        self.start = start
        self.beats_per_run = RUN_ROWS // lanes
        self.queue_depth = queue_depth
        self.res_ready = res_ready or (lambda cycle: True)

        self.tree = [(run, index, beat) for run, beats in enumerate(runs) for index, beat in enumerate(beats)]
        self.tree_position = 0
        self.dim_rows = []
        for table in tables:
            for index, (key, payload) in enumerate(table):
                self.dim_rows.append(dict(key=key, payload=payload, filler=key == FILLER,
                                          last=index == len(table) - 1))
        self.dim_position = 0

        # join
        self.beat = None
        self.resolved = [False] * lanes
        self.matched = [False] * lanes
        self.payload = [0] * lanes
        self.window = []
        self.discard = False

        # reducer
        self.stage8 = None
        self.stage9 = None
        self.carry = None

        # result
        self.hold = False
        self.output = None
        self.queue = deque()
        self.run_number = 0
        self.run_records = 0

        self.cycle = 0
        self.sent = []
        self.first_beat_cycle = {}
        self.stall_cycles = 0
        self.hold_cycles = 0
        self.max_occupancy = 0
        self.latencies = set()

    # dimension window

    def in_table(self):
        flags = []
        seen_last = False
        for row in self.window[:COMPARE_SLOTS]:
            flags.append(not seen_last)
            seen_last = seen_last or row["last"]
        return flags

    def retire_through_end(self, in_table):
        count = 0
        for slot, row in enumerate(self.window[:COMPARE_SLOTS]):
            if not in_table[slot]:
                break
            count += 1
            if row["last"]:
                return count, True
        return count, False

    def retire_prefix(self, in_table, below):
        count = 0
        for slot, row in enumerate(self.window[:COMPARE_SLOTS]):
            if not in_table[slot] or row["last"]:
                break
            if not row["filler"] and not below(row["key"]):
                break
            count += 1
        return count

    def step(self):
        lanes = self.lanes
        tree_valid = self.start <= self.cycle and self.tree_position < len(self.tree)
        next_key = self.tree[self.tree_position][2][0][0] if tree_valid else None

        # JOIN COMPARE AND ADVANCE
        in_table = self.in_table()
        usable = [in_table[slot] and not row["filler"] for slot, row in enumerate(self.window[:COMPARE_SLOTS])]
        end_seen = any(in_table[slot] and row["last"] for slot, row in enumerate(self.window[:COMPARE_SLOTS]))
        window_keys = [row["key"] for slot, row in enumerate(self.window[:COMPARE_SLOTS]) if usable[slot]]

        retire_beat = False
        retire_rows = 0
        discard_next = self.discard
        covered = [False] * lanes
        if self.discard:
            retire_rows, found = self.retire_through_end(in_table)
            discard_next = not found
            self.stall_cycles += 1
        elif self.beat is not None:
            run, index, rows = self.beat
            last_beat = index == self.beats_per_run - 1
            for lane, (key, _) in enumerate(rows):
                covered[lane] = key == FILLER or end_seen or any(w >= key for w in window_keys)
            all_resolved = all(self.resolved[lane] or covered[lane] for lane in range(lanes))
            if not all_resolved:
                retire_rows = self.retire_prefix(in_table, lambda key: True)
            elif last_beat:
                if not self.hold:
                    retire_beat = True
                    retire_rows, found = self.retire_through_end(in_table)
                    discard_next = not found
            elif tree_valid:
                retire_rows = self.retire_prefix(in_table, lambda key: key < next_key)
                retire_beat = not self.hold
            if not retire_beat and not self.hold:
                self.stall_cycles += 1

        occupancy = len(self.window)
        dim_valid = self.dim_position < len(self.dim_rows)
        pop = dim_valid and occupancy - retire_rows <= WINDOW_SLOTS - 2
        tree_ready = self.beat is None or retire_beat

        # join output register
        join_out = None
        if retire_beat:
            run, index, rows = self.beat
            out_rows = []
            for lane, (key, value) in enumerate(rows):
                if self.resolved[lane]:
                    matched, payload = self.matched[lane], self.payload[lane]
                else:
                    matched, payload = self.match_now(key, usable)
                if lane < lanes - 1:
                    end = key != rows[lane + 1][0]
                else:
                    end = index == self.beats_per_run - 1 or key != next_key
                out_rows.append(dict(key=key, value=value, payload=payload, matched=matched, end=end))
            join_out = dict(run=run, last=index == self.beats_per_run - 1, rows=out_rows, cycle=self.cycle)
            if index == 0:
                self.first_beat_cycle[run] = self.cycle
        elif self.beat is not None and not self.discard:
            for lane, (key, _) in enumerate(self.beat[2]):
                if covered[lane] and not self.resolved[lane]:
                    self.resolved[lane] = True
                    self.matched[lane], self.payload[lane] = self.match_now(key, usable)

        # REDUCER CARRY AND RECORDS
        entries = []
        carry_next = self.carry
        if self.stage9 is not None and not self.hold:
            entries, carry_next = self.close_segments(self.stage9)
        stage9_next = self.stage9 if self.hold else self.in_beat(self.stage8)
        stage8_next = self.stage8 if self.hold else join_out

        # RESULT PORT
        ready = self.res_ready(self.cycle)
        transfer = self.output is not None and ready
        if transfer:
            self.sent.append(self.output)
        if self.output is None or transfer:
            self.output = None
            if self.queue:
                self.output = self.label(self.queue.popleft())
            elif entries:
                self.output = self.label(entries.pop(0))
                self.latencies.add(self.cycle + 1 - self.stage9["cycle"])
        self.queue.extend(entries)
        assert len(self.queue) <= self.queue_depth, "record queue overflow"
        occupancy_next = len(self.queue) + (self.output is not None)
        self.max_occupancy = max(self.max_occupancy, occupancy_next)
        count9_next = self.entry_count(stage9_next)
        hold_next = occupancy_next + count9_next > self.queue_depth + 1
        if self.hold:
            self.hold_cycles += 1

        # REGISTERS
        if pop:
            for _ in range(2):
                self.window.append(self.dim_rows[self.dim_position])
                self.dim_position += 1
        self.window = self.window[retire_rows:]
        assert len(self.window) <= WINDOW_SLOTS
        self.discard = discard_next
        if tree_ready:
            if tree_valid:
                self.beat = self.tree[self.tree_position]
                self.tree_position += 1
            else:
                self.beat = None
            self.resolved = [False] * lanes
        self.stage8 = stage8_next
        self.stage9 = stage9_next
        self.carry = carry_next
        self.hold = hold_next
        self.cycle += 1

    def match_now(self, key, usable):
        for slot, row in enumerate(self.window[:COMPARE_SLOTS]):
            if usable[slot] and row["key"] == key:
                return True, row["payload"]
        return False, 0

    def in_beat(self, beat):
        if beat is None:
            return None
        rows = beat["rows"]
        sums = []
        for lane in range(len(rows)):
            start = lane
            while start > 0 and not rows[start - 1]["end"]:
                start -= 1
            values = [rows[index]["value"] for index in range(start, lane + 1)]
            sums.append((len(values), sum(values), min(values), max(values)))
        return dict(run=beat["run"], last=beat["last"], rows=rows, aggregates=sums, cycle=beat["cycle"])

    @staticmethod
    def combine(first, second):
        return (first[0] + second[0], first[1] + second[1], min(first[2], second[2]), max(first[3], second[3]))

    def close_segments(self, beat):
        rows = beat["rows"]
        aggregates = beat["aggregates"]
        ends = [lane for lane, row in enumerate(rows) if row["end"]]
        first_end = ends[0] if ends else len(rows) - 1
        head = aggregates[first_end]
        combined = self.combine(self.carry, head) if self.carry is not None else head
        entries = []
        for lane in ends:
            if rows[lane]["matched"]:
                aggregate = combined if lane == first_end else aggregates[lane]
                entries.append(("record", rows[lane]["key"], rows[lane]["payload"]) + aggregate)
        if not ends:
            carry = combined if rows[-1]["matched"] else None
        elif rows[-1]["end"]:
            carry = None
        else:
            carry = aggregates[-1] if rows[-1]["matched"] else None
        if beat["last"]:
            entries.append(("trailer",))
        return entries, carry

    @staticmethod
    def entry_count(beat):
        if beat is None:
            return 0
        return sum(1 for row in beat["rows"] if row["end"] and row["matched"]) + int(beat["last"])

    def label(self, entry):
        if entry[0] == "trailer":
            labelled = ("trailer", self.run_number, self.run_records)
            self.run_number += 1
            self.run_records = 0
        else:
            labelled = entry + (self.run_number,)
            self.run_records += 1
        return labelled

    def run(self, limit):
        runs = len({run for run, _, _ in self.tree})
        while self.discard or len([entry for entry in self.sent if entry[0] == "trailer"]) < runs:
            self.step()
            if self.cycle > limit:
                raise RuntimeError("model did not finish in %d cycles" % limit)
        return self


# CONDITIONS

def window_schedule(lanes, runs, tables):
    """Beat-level recurrence of the dimension window: the cycles each beat waits in the join."""
    bounds = []
    rows = []
    for table in tables:
        bounds.append((len(rows), len(rows) + len(table)))
        rows.extend(table)

    def floor(run, key, start):
        first, end = bounds[run]
        index = start
        while index < end - 1 and (rows[index][0] == FILLER or rows[index][0] < key):
            index += 1
        return index

    def reach(run, beat, last_beat):
        first, end = bounds[run]
        if last_beat:
            return end
        real = [key for key, _ in beat if key != FILLER]
        if not real:
            return None
        for index in range(first, end):
            if rows[index][0] != FILLER and rows[index][0] >= real[-1]:
                return index + 1
        return end

    def refill(entered, retired):
        if entered + 2 <= retired + WINDOW_SLOTS and entered < len(rows):
            return entered + 2
        return entered

    # the window has filled before the first beat arrives
    retired = 0
    entered = min(COMPARE_SLOTS, len(rows))
    waits = []
    for run, beats in enumerate(runs):
        for index, beat in enumerate(beats):
            last_beat = index == len(beats) - 1
            needed = reach(run, beat, last_beat)
            wait = 0
            while needed is not None and needed > min(entered, retired + COMPARE_SLOTS):
                # stalled cycle: rows below the first uncovered probe key retire
                visible = [rows[slot][0] for slot in range(retired, min(entered, retired + COMPARE_SLOTS))
                           if rows[slot][0] != FILLER]
                if last_beat and all(key == FILLER or (visible and key <= max(visible)) for key, _ in beat):
                    limit = bounds[run][1]
                    retired = min(limit, retired + COMPARE_SLOTS, entered)
                else:
                    uncovered = [key for key, _ in beat
                                 if key != FILLER and not (visible and key <= max(visible))]
                    retired = min(floor(run, uncovered[0], retired), retired + COMPARE_SLOTS, entered)
                entered = refill(entered, retired)
                wait += 1
            waits.append(wait)
            if last_beat:
                retired = bounds[run][1]
            else:
                next_key = beats[index + 1][0][0]
                retired = min(floor(run, next_key, retired), retired + COMPARE_SLOTS, entered)
            entered = refill(entered, retired)
    return waits


def pair_condition(lanes, runs, tables):
    """Sufficient condition on rows: N(b) - A(j) <= 4 + 2 (b - j) for every pair of beats j <= b."""
    bounds = []
    rows = []
    for table in tables:
        bounds.append((len(rows), len(rows) + len(table)))
        rows.extend(table)
    floors = []
    reaches = []
    for run, beats in enumerate(runs):
        first, end = bounds[run]
        for index, beat in enumerate(beats):
            if index == 0:
                floors.append(first)
            else:
                key = beat[0][0]
                row = first
                while row < end - 1 and (rows[row][0] == FILLER or rows[row][0] < key):
                    row += 1
                floors.append(row)
            if index == len(beats) - 1:
                reaches.append(end)
                continue
            real = [key for key, _ in beat if key != FILLER]
            if not real:
                reaches.append(None)
                continue
            reach = end
            for row in range(first, end):
                if rows[row][0] != FILLER and rows[row][0] >= real[-1]:
                    reach = row + 1
                    break
            reaches.append(reach)
    violations = 0
    lowest = None
    for beat, reach in enumerate(reaches):
        # min over j of A(j) + 2 (b - j) - 2 b, kept as a running minimum
        value = floors[beat] - 2 * beat
        lowest = value if lowest is None else min(lowest, value)
        if reach is not None and reach - (lowest + 2 * beat) > COMPARE_SLOTS:
            violations += 1
    return violations


def record_condition(lanes, runs, tables, queue_depth):
    """Records plus trailers in any W consecutive beats must be at most W + queue_depth - 1."""
    counts = []
    for run, beats in enumerate(runs):
        keys = {key for key, _ in tables[run] if key != FILLER}
        flat = [key for beat in beats for key, _ in beat]
        for index in range(len(beats)):
            count = 0
            for lane in range(lanes):
                position = index * lanes + lane
                key = flat[position]
                last_of_key = position == len(flat) - 1 or flat[position + 1] != key
                if last_of_key and key in keys:
                    count += 1
            if index == len(beats) - 1:
                count += 1
            counts.append(count)
    excess = 0
    worst = 0
    for count in counts:
        excess = max(0, excess + count - 1)
        worst = max(worst, excess)
    return worst <= queue_depth - 1, worst, counts


def record_holds(counts, queue_depth):
    """Cycles lost at the result port: a beat enters only when its entries fit beside the occupancy."""
    occupancy = 0
    holds = 0
    for count in counts:
        while occupancy + count > queue_depth + 1:
            occupancy -= 1
            holds += 1
        occupancy += count - (1 if occupancy else 0)
    return holds


# CASES

def interleaved_case(lanes, count):
    runs, tables, probes = [], [], []
    beats = RUN_ROWS // lanes
    for _ in range(count):
        probe = [(2 * index + 1, index) for index in range(RUN_ROWS)]
        step = 2 * lanes
        table = []
        for beat in range(beats):
            table += [(step * beat + 2, beat), (step * beat + lanes + 2, beat + 1)]
        probes.append(probe)
        runs.append(make_beats(probe, lanes))
        tables.append(order_check(table))
    return runs, tables, probes


def dense_fk_case(lanes, count, generator, spread=True):
    runs, tables, probes = [], [], []
    for _ in range(count):
        table = [(key, key ^ 0x5A5A) for key in range(256)]
        if spread:
            probe = [(generator.randrange(256), generator.getrandbits(32)) for _ in range(RUN_ROWS)]
        else:
            keys = [key for key in range(255) for _ in range(RUN_ROWS // 256)]
            keys += [0] * (RUN_ROWS - len(keys))
            probe = [(key, generator.getrandbits(32)) for key in keys]
        probes.append(probe)
        runs.append(make_beats(probe, lanes))
        tables.append(order_check(table))
    return runs, tables, probes


def above_case(lanes, count, above):
    runs, tables, probes = [], [], []
    for _ in range(count):
        probe = [(index, index) for index in range(RUN_ROWS)]
        table = [(2 * index, index) for index in range(0, RUN_ROWS // 2, 8)]
        table += [(5000 + index, index) for index in range(above)]
        probes.append(probe)
        runs.append(make_beats(probe, lanes))
        tables.append(order_check(table))
    return runs, tables, probes


def random_case(lanes, count, generator):
    runs, tables, probes = [], [], []
    for _ in range(count):
        span = generator.choice([64, 512, 4096, 1 << 20])
        rows = generator.choice([1, 16, 256, 1024]) * RUN_ROWS // 1024
        rows = generator.randrange(1, rows + 1)
        probe = [(generator.randrange(span), generator.getrandbits(32)) for _ in range(rows)]
        size = generator.choice([0, 3, 40, 200, 400])
        keys = sorted(generator.sample(range(span + 64), min(size, span + 64)))
        table = [(key, generator.getrandbits(32)) for key in keys]
        if table and generator.random() < 0.3:
            position = generator.randrange(len(table))
            table.insert(position, (table[position][0], 7))
        if generator.random() < 0.3:
            table.insert(generator.randrange(len(table) + 1), (FILLER, 0))
        probes.append(probe)
        runs.append(make_beats(probe, lanes))
        tables.append(order_check(table))
    return runs, tables, probes


def bunched_case(lanes, count, generator, pairs):
    """Two records a beat for the first beats of every run, then one key to the end."""
    runs, tables, probes = [], [], []
    for _ in range(count):
        keys = []
        for key in range(2 * pairs):
            keys += [key] * (lanes // 2)
        keys += [2 * pairs] * (RUN_ROWS - len(keys))
        probe = [(key, generator.getrandbits(32)) for key in keys]
        table = [(key, key) for key in range(2 * pairs + 1)]
        probes.append(probe)
        runs.append(make_beats(probe, lanes))
        tables.append(order_check(table))
    return runs, tables, probes


# CHECKS

def simulate(lanes, case, queue_depth=QUEUE_DEPTH, res_ready=None):
    runs, tables, probes = case
    model = Join(lanes, runs, tables, queue_depth, res_ready)
    model.run(limit=40 * RUN_ROWS * len(runs))
    records = {}
    trailers = {}
    for entry in model.sent:
        if entry[0] == "trailer":
            trailers[entry[1]] = entry[2]
        else:
            records.setdefault(entry[-1], []).append(entry[1:-1])
    for run, probe in enumerate(probes):
        expected = golden_join(probe, [row for row in tables[run]])
        if records.get(run, []) != expected:
            raise AssertionError("run %d: records differ from the golden join" % run)
        if trailers.get(run) != len(expected):
            raise AssertionError("run %d: trailer count %s, expected %d" % (run, trailers.get(run), len(expected)))
    starts = [model.first_beat_cycle[run] for run in range(len(runs))]
    periods = [second - first for first, second in zip(starts, starts[1:])]
    return model, periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, default=4, choices=[2, 4])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-runs", type=int, default=60)
    arguments = parser.parse_args()
    lanes = arguments.lanes
    period = RUN_ROWS // lanes
    generator = random.Random(arguments.seed)
    failures = []

    def check(name, condition, text):
        print("%-44s %s" % (name, text))
        if not condition:
            failures.append(name)

    print("lanes %d, period %d, queue depth %d" % (lanes, period, QUEUE_DEPTH))

    # hard cases at full rate
    for name, case in [("interleaved keys", interleaved_case(lanes, 4)),
                       ("dense foreign key, 255 keys x 4", dense_fk_case(lanes, 4, generator, spread=False)),
                       ("table above the run, 4 rows", above_case(lanes, 4, 4))]:
        model, periods = simulate(lanes, case)
        waits = window_schedule(lanes, case[0], case[1])
        text = "periods %s, join stalls %d, holds %d" % (sorted(set(periods)), model.stall_cycles, model.hold_cycles)
        check(name, set(periods) == {period} and sum(waits) == 0, text)

    # table rows above the run: cost against the recurrence and the closed form
    for above in [5, 6, 9, 16, 40, 100]:
        case = above_case(lanes, 3, above)
        model, periods = simulate(lanes, case)
        waits = window_schedule(lanes, case[0], case[1])
        per_run = sum(waits) // len(case[0])
        formula = max(0, (above - COMPARE_SLOTS + 1) // 2)
        check("table above the run, %d rows" % above,
              periods[-1] == period + per_run and per_run == formula,
              "period %d, recurrence %d, formula %d" % (periods[-1], period + per_run, period + formula))

    # dense foreign key with random counts: window and result conditions
    case = dense_fk_case(lanes, 40, generator)
    for depth in [8, 16, 32]:
        model, periods = simulate(lanes, case, queue_depth=depth)
        waits = window_schedule(lanes, case[0], case[1])
        met = [record_condition(lanes, [beats], [table], depth)[0] for beats, table in zip(case[0], case[1])]
        print("%-44s mean period %.2f, max %d, join stalls %d, holds %d, runs meeting record rule %d/%d"
              % ("dense foreign key, random, depth %d" % depth, sum(periods) / len(periods), max(periods),
                 sum(waits), model.hold_cycles, sum(met), len(met)))

    # random workloads: the recurrence must predict every join stall, the pair rule must be sufficient
    case = random_case(lanes, arguments.random_runs, generator)
    model, periods = simulate(lanes, case, queue_depth=1024)
    waits = window_schedule(lanes, case[0], case[1])
    check("random, join stalls against recurrence", model.stall_cycles == sum(waits),
          "model %d, recurrence %d" % (model.stall_cycles, sum(waits)))
    broken = 0
    quiet_runs = 0
    for run in range(len(case[0])):
        single = ([case[0][run]], [case[1][run]], [case[2][run]])
        if pair_condition(lanes, single[0], single[1]) == 0:
            quiet_runs += 1
            if sum(window_schedule(lanes, single[0], single[1])):
                broken += 1
    check("random, pair rule sufficient", broken == 0 and quiet_runs > 0,
          "%d of %d runs met the rule, %d of them stalled" % (quiet_runs, len(case[0]), broken))
    check("record latency without queueing", model.latencies == {3},
          "join cycle to result register %s" % sorted(model.latencies))

    # result side: queue never overflows, holds match the record rule
    case = bunched_case(lanes, 6, generator, 127 if lanes == 4 else 255)
    for depth in [QUEUE_DEPTH]:
        model, periods = simulate(lanes, case, queue_depth=depth)
        flat_ok, worst, counts = record_condition(lanes, case[0], case[1], depth)
        holds = record_holds(counts, depth)
        check("records bunched, depth %d" % depth, model.hold_cycles == holds and model.stall_cycles == 0,
              "holds %d, record rule predicts %d, occupancy max %d" % (model.hold_cycles, holds, model.max_occupancy))

    # result port back-pressure: every record arrives, order kept
    case = random_case(lanes, 10, generator)
    simulate(lanes, case, res_ready=lambda cycle: (cycle * 7) % 5 < 2)
    check("random, result port ready 2 of 5", True, "records and trailers match")

    if failures:
        print("FAIL: " + ", ".join(failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
