#!/usr/bin/env python3
import argparse
import random
import sys
from dataclasses import dataclass, field

RESERVED = 0xFFFF_FFFF
MASK32 = 0xFFFF_FFFF
MASK64 = (1 << 64) - 1
RUN_BEATS = 256
PROBE_ROWS_PER_BEAT = 4
DIM_ROWS_PER_BEAT = 2

# Counter register addresses
REGISTERS = {
    "runs": 0x010,
    "probe_rows": 0x014,
    "dim_rows": 0x018,
    "records": 0x01C,
    "reserved_rows": 0x020,
    "framing_errors": 0x024,
    "order_errors": 0x028,
}

# Case file tags
TAG_PROBE = 0x01
TAG_DIM = 0x02
TAG_RESULT = 0x03
TAG_COUNTER = 0x04
TAG_END = 0xFF


@dataclass
class Counters:
    runs: int = 0
    probe_rows: int = 0
    dim_rows: int = 0
    records: int = 0
    reserved_rows: int = 0
    framing_errors: int = 0
    order_errors: int = 0

    def as_registers(self):
        return {address: getattr(self, name) & MASK32 for name, address in REGISTERS.items()}


@dataclass
class Outcome:
    results: list = field(default_factory=list)  # (data, last)
    counters: Counters = field(default_factory=Counters)
    runs: list = field(default_factory=list)
    tables: list = field(default_factory=list)


def rows_of(data, count):
    rows = []
    for index in range(count):
        row = (data >> (64 * index)) & MASK64
        rows.append((row >> 32, row & MASK32))
    return rows


def beat_of(rows):
    data = 0
    for index, (key, value) in enumerate(rows):
        data |= ((key & MASK32) << 32 | (value & MASK32)) << (64 * index)
    return data


# PROBE FRAMING

def frame_runs(probe_beats, counters):
    """Closed runs as lists of (key, value), padding left out. An unclosed tail is not a run yet."""
    runs = []
    current = []
    beats = 0
    discarding = False
    for data, last in probe_beats:
        if discarding:
            if last:
                discarding = False
            continue
        for key, value in rows_of(data, PROBE_ROWS_PER_BEAT):
            counters.probe_rows += 1
            if key == RESERVED:
                counters.reserved_rows += 1
            else:
                current.append((key, value))
        beats += 1
        if last or beats == RUN_BEATS:
            if not last:
                counters.framing_errors += 1
                discarding = True
            runs.append(current)
            current = []
            beats = 0
    return runs


# DIMENSION FRAMING

def frame_tables(dim_beats, counters):
    """Closed tables as lists of (key, payload) in strictly increasing key order."""
    tables = []
    current = []
    last_key = None
    for data, last in dim_beats:
        for key, payload in rows_of(data, DIM_ROWS_PER_BEAT):
            if key == RESERVED:
                continue
            counters.dim_rows += 1
            if last_key is not None and key <= last_key:
                counters.order_errors += 1
                continue
            current.append((key, payload))
            last_key = key
        if last:
            tables.append(current)
            current = []
            last_key = None
    return tables


# JOIN AND AGGREGATE

def record_beat(key, payload, count, total, minimum, maximum, run):
    return (key
            | payload << 32
            | count << 64
            | (total & MASK64) << 96
            | minimum << 160
            | maximum << 192
            | (run & 0xFFFF) << 224)


def trailer_beat(records, run):
    return records | (run & 0xFFFF) << 224 | 1 << 255


def join_run(run_rows, table_rows, run):
    groups = {}
    for key, value in run_rows:
        count, total, minimum, maximum = groups.get(key, (0, 0, MASK32, 0))
        groups[key] = (count + 1, total + value, min(minimum, value), max(maximum, value))
    beats = []
    for key, payload in table_rows:
        if key in groups:
            beats.append((record_beat(key, payload, *groups[key], run), False))
    beats.append((trailer_beat(len(beats), run), True))
    return beats


def evaluate(probe_beats, dim_beats):
    """Results and counters for streams that start right after a core reset."""
    outcome = Outcome()
    counters = outcome.counters
    outcome.runs = frame_runs(probe_beats, counters)
    outcome.tables = frame_tables(dim_beats, counters)
    for number, (run_rows, table_rows) in enumerate(zip(outcome.runs, outcome.tables)):
        beats = join_run(run_rows, table_rows, number)
        outcome.results.extend(beats)
        counters.runs += 1
        counters.records += len(beats) - 1
    return outcome


# STIMULUS HELPERS

def probe_stream(rows, last_at_end=True):
    """Beats of four rows. A final partial beat is padded with reserved keys."""
    rows = list(rows)
    while len(rows) % PROBE_ROWS_PER_BEAT:
        rows.append((RESERVED, 0))
    beats = [beat_of(rows[i:i + PROBE_ROWS_PER_BEAT]) for i in range(0, len(rows), PROBE_ROWS_PER_BEAT)]
    return [(data, last_at_end and index == len(beats) - 1) for index, data in enumerate(beats)]


def dim_stream(rows):
    """Beats of two rows, ended by dim_last. An odd table gets a filler, an empty one a beat of two fillers."""
    rows = list(rows)
    if len(rows) % DIM_ROWS_PER_BEAT or not rows:
        rows.append((RESERVED, 0))
    if len(rows) % DIM_ROWS_PER_BEAT:
        rows.append((RESERVED, 0))
    beats = [beat_of(rows[i:i + DIM_ROWS_PER_BEAT]) for i in range(0, len(rows), DIM_ROWS_PER_BEAT)]
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


def random_value(rng):
    pick = rng.random()
    if pick < 0.3:
        return MASK32 - rng.randrange(16)
    if pick < 0.5:
        return rng.randrange(16)
    return rng.getrandbits(32)


def random_rows(rng, count, keys):
    return [(rng.choice(keys), random_value(rng)) for _ in range(count)]


def table_for(rng, keys, share, extra):
    """Sorted table holding about share of the given keys and extra keys that the run does not hold."""
    chosen = {key for key in keys if rng.random() < share} | set(extra)
    return [(key, rng.getrandbits(32)) for key in sorted(chosen)]


# CASE FILE

def build_case(seed):
    """Probe and dimension beats that cover framing, padding, fillers, order errors and overlong runs."""
    rng = random.Random(seed)
    probe = []
    dim = []

    # Full run with many duplicates
    keys = list(range(100, 400, 3))
    probe += probe_stream(random_rows(rng, 1024, keys))
    dim += dim_stream(table_for(rng, keys, 0.5, [1, 101, 399, 500]))

    # One beat with a reserved row, odd table
    probe += probe_stream([(7, 1), (RESERVED, 5), (7, 2), (9, 3)])
    dim += dim_stream([(7, 0xAAAA0007), (8, 0xAAAA0008), (9, 0xAAAA0009)])

    # Sums that carry beyond 32 bits
    keys = [2**31 + 5 * step for step in range(8)]
    probe += probe_stream([(rng.choice(keys), MASK32 - rng.randrange(4)) for _ in range(800)])
    dim += dim_stream(table_for(rng, keys, 1.0, []))

    # Short run against an empty table
    probe += probe_stream(random_rows(rng, 12, [3, 4, 5]))
    dim += dim_stream([])

    # Overlong run, closed at 256 beats, 14 beats discarded
    keys = list(range(1000, 1100))
    overlong = random_rows(rng, 270 * 4, keys)
    probe += probe_stream(overlong)
    dim += dim_stream(table_for(rng, keys, 0.3, []))

    # 256 beats without probe_last, then a two-beat run that is discarded whole
    keys = list(range(5000, 5020))
    probe += probe_stream(random_rows(rng, 1024, keys), last_at_end=False)
    probe += probe_stream(random_rows(rng, 8, keys))
    dim += dim_stream(table_for(rng, keys, 0.6, []))

    # Order errors, fillers inside and a filler as row 0
    probe += probe_stream(random_rows(rng, 64, list(range(20, 40))))
    table = [(20, 0x20), (22, 0x22), (22, 0x99), (21, 0x98), (25, 0x25), (RESERVED, 0), (30, 0x30),
             (RESERVED, 0), (RESERVED, 0), (24, 0x97), (31, 0x31), (39, 0x39)]
    dim += [(beat_of(table[i:i + 2]), i + 2 >= len(table)) for i in range(0, len(table), 2)]
    dim += [(beat_of([(RESERVED, 0), (RESERVED, 0)]), False), (beat_of([(RESERVED, 0), (26, 0x26)]), True)]
    probe += probe_stream(random_rows(rng, 8, [26, 27]))

    # Extreme keys
    probe += probe_stream([(0, 10), (0xFFFF_FFFE, 20), (0, 30), (0xFFFF_FFFE, MASK32)] * 6)
    dim += dim_stream([(0, 0x1234), (0xFFFF_FFFE, 0x5678)])

    # Table longer than the staging buffer, first key below the previous table's last
    keys = list(range(0, 4000, 7))
    probe += probe_stream(random_rows(rng, 600, keys))
    dim += dim_stream([(key, key ^ 0x5A5A) for key in range(0, 1300, 2)])

    # Run of reserved keys only
    probe += probe_stream([(RESERVED, rng.getrandbits(32)) for _ in range(40)])
    dim += dim_stream([(1, 1), (2, 2)])

    # Random wide keys
    keys = [rng.getrandbits(32) & 0xFFFF_FFFE for _ in range(300)]
    probe += probe_stream(random_rows(rng, 900, keys))
    dim += dim_stream(table_for(rng, keys, 0.4, []))

    return probe, dim


def case_lines(probe, dim, outcome, command):
    lines = [f"// Generated by {command}. Do not edit."]

    def word(tag, last, data):
        return f"{tag:02x}{int(last):01x}{data:064x}"

    lines += [word(TAG_PROBE, last, data) for data, last in probe]
    lines += [word(TAG_DIM, last, data) for data, last in dim]
    lines += [word(TAG_RESULT, last, data) for data, last in outcome.results]
    lines += [word(TAG_COUNTER, 0, address << 32 | value) for address, value in outcome.counters.as_registers().items()]
    lines.append(word(TAG_END, 0, 0))
    return lines


def parse_case(lines):
    probe, dim, results, counters = [], [], [], {}
    for line in lines:
        line = line.split("//")[0].strip()
        if not line:
            continue
        tag, last, data = int(line[:2], 16), int(line[2], 16) & 1, int(line[3:], 16)
        if tag == TAG_PROBE:
            probe.append((data, bool(last)))
        elif tag == TAG_DIM:
            dim.append((data, bool(last)))
        elif tag == TAG_RESULT:
            results.append((data, bool(last)))
        elif tag == TAG_COUNTER:
            counters[(data >> 32) & 0xFFF] = data & MASK32
    return probe, dim, results, counters


def read_case(path):
    with open(path) as file:
        return parse_case(file)


# SELF-TEST

def self_test():
    failures = []

    def expect(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, expected {want!r}")

    # Join and aggregate
    probe = probe_stream([(5, 1), (3, 7), (5, MASK32), (9, 2), (3, 1), (RESERVED, 4), (4, 0), (5, 3)])
    dim = dim_stream([(3, 0x33), (5, 0x55), (6, 0x66)])
    outcome = evaluate(probe, dim)
    expect("records", outcome.results, [
        (record_beat(3, 0x33, 2, 8, 1, 7, 0), False),
        (record_beat(5, 0x55, 3, MASK32 + 4, 1, MASK32, 0), False),
        (trailer_beat(2, 0), True),
    ])
    expect("reserved", outcome.counters.reserved_rows, 1)
    expect("probe rows", outcome.counters.probe_rows, 8)

    # Fillers and order errors
    dim = [(beat_of([(RESERVED, 0), (4, 1)]), False), (beat_of([(4, 2), (2, 3)]), False),
           (beat_of([(6, 4), (RESERVED, 0)]), True)]
    counters = Counters()
    expect("table", frame_tables(dim, counters), [[(4, 1), (6, 4)]])
    expect("dim rows", counters.dim_rows, 4)
    expect("order errors", counters.order_errors, 2)

    # Overlong run and the discarded run behind it
    probe = probe_stream([(1, 1)] * 1024, last_at_end=False) + probe_stream([(1, 2)] * 8) + probe_stream([(1, 3)] * 4)
    counters = Counters()
    runs = frame_runs(probe, counters)
    expect("overlong runs", [len(run) for run in runs], [1024, 4])
    expect("framing errors", counters.framing_errors, 1)
    expect("counted rows", counters.probe_rows, 1028)

    # Run numbers and trailer
    probe = probe_stream([(2, 9)]) * 3
    dim = dim_stream([(2, 0)]) + dim_stream([]) + dim_stream([(2, 1)])
    outcome = evaluate(probe, dim)
    expect("run numbers", [(data >> 224) & 0xFFFF for data, _ in outcome.results], [0, 0, 1, 2, 2])
    expect("trailer flags", [last for _, last in outcome.results], [False, True, True, False, True])

    # Case file round trip
    probe, dim = build_case(1)
    outcome = evaluate(probe, dim)
    parsed = parse_case(case_lines(probe, dim, outcome, "self-test"))
    expect("case round trip", parsed, (probe, dim, outcome.results, outcome.counters.as_registers()))

    for failure in failures:
        print(f"FAIL {failure}")
    print("model self-test " + ("failed" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of gju: records, trailers and counters.")
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("selftest")
    case = commands.add_parser("case", help="write the bench's cross-check case")
    case.add_argument("path")
    case.add_argument("--seed", type=int, default=1)
    check = commands.add_parser("check", help="recompute a case file and compare")
    check.add_argument("path")
    arguments = parser.parse_args()

    if arguments.command == "selftest":
        return 0 if self_test() else 1

    if arguments.command == "case":
        probe, dim = build_case(arguments.seed)
        outcome = evaluate(probe, dim)
        command = f"python3 model/gju_model.py case {arguments.path}"
        if arguments.seed != 1:
            command += f" --seed {arguments.seed}"
        with open(arguments.path, "w") as file:
            file.write("\n".join(case_lines(probe, dim, outcome, command)) + "\n")
        print(f"{arguments.path}: {len(probe)} probe beats, {len(dim)} dimension beats, "
              f"{outcome.counters.runs} runs, {outcome.counters.records} records")
        return 0

    probe, dim, results, counters = read_case(arguments.path)
    outcome = evaluate(probe, dim)
    if outcome.results != results or outcome.counters.as_registers() != counters:
        print(f"{arguments.path}: results or counters differ from the model")
        return 1
    print(f"{arguments.path}: agrees with the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
