import random
import sys

FAILURES = []


def check(condition, message):
    if not condition:
        FAILURES.append(message)
    return condition


# MARCH C- CONTROLLER

WRITE_ZERO, UP_READ_ZERO, UP_READ_ONE, DOWN_READ_ZERO, DOWN_READ_ONE, READ_ZERO, DRAIN = range(7)
PAIR_ELEMENTS = (UP_READ_ZERO, UP_READ_ONE, DOWN_READ_ZERO, DOWN_READ_ONE)
DRAIN_LAST = 3
CYCLE_LIMIT = 20000


class Controller:
    def __init__(self):
        self.running = 0
        self.done = 0
        self.count = 0
        self.element = WRITE_ZERO
        self.address = 0
        self.second = 0
        self.bus = dict(active=0, write=0, read=0, addr=0, data=0, compare=0, expect=0, clear=0)
        self.compare_pipe = 0
        self.expect_pipe = 0

    def step(self, start):
        element, address, second = self.element, self.address, self.second
        pair = element in PAIR_ELEMENTS
        if element == DRAIN:
            element_end = address == DRAIN_LAST
        else:
            element_end = address == 255 and (second or not pair)
        op_write = element == WRITE_ZERO or (pair and second)
        op_read = element == READ_ZERO or (pair and not second)
        zero_then_one = element in (UP_READ_ZERO, DOWN_READ_ZERO)
        one_then_zero = element in (UP_READ_ONE, DOWN_READ_ONE)
        op_data = (zero_then_one and second) or (one_then_zero and not second)
        op_addr = 255 - address if element in (DOWN_READ_ZERO, DOWN_READ_ONE) else address
        launch = start and not self.running
        bus = self.bus

        new_bus = dict(
            active=self.running,
            write=int(self.running and op_write),
            read=int(self.running and op_read),
            addr=op_addr,
            data=int(op_data),
            compare=self.compare_pipe,
            expect=self.expect_pipe,
            clear=int(launch),
        )
        compare_pipe = bus["read"]
        expect_pipe = bus["data"]

        if launch:
            count = 1
        elif self.running and not self.done:
            count = self.count + 1
        else:
            count = self.count

        running, done = self.running, self.done
        if launch:
            running, element, address, second = 1, WRITE_ZERO, 0, 0
        elif self.running:
            done = int(self.element == DRAIN and element_end)
            if self.done:
                running = 0
            if pair and not second:
                second = 1
            else:
                second = 0
                address = 0 if element_end else address + 1
                if element_end and element != DRAIN:
                    element += 1

        self.running, self.done, self.count = running, done, count
        self.element, self.address, self.second = element, address, second
        self.bus, self.compare_pipe, self.expect_pipe = new_bus, compare_pipe, expect_pipe


class Collar:
    """One wrapper: collar stage, macro, read-data register and sticky fail bit."""

    def __init__(self, words, fault=None, skip_high=True):
        self.words = words
        self.fault = fault            # (address, bit, value, first cycle)
        self.skip_high = skip_high
        self.memory = [random.getrandbits(64) for _ in range(words)]
        self.stage = dict(active=0, write=0, read=0, addr=0, data=0, compare=0, expect=0, clear=0)
        self.macro_out = random.getrandbits(64)
        self.read_data = random.getrandbits(64)
        self.read_pipe = 0
        self.read_done = 0
        self.fail = 0
        self.ops = []

    def step(self, bus, cycle):
        stage = self.stage
        in_range = bus["addr"] < self.words or not self.skip_high
        new_stage = dict(bus)
        new_stage["write"] = int(bus["write"] and in_range)
        new_stage["read"] = int(bus["read"] and in_range)
        new_stage["addr"] = bus["addr"] % self.words

        mismatch = self.read_data != (0xFFFFFFFFFFFFFFFF if stage["expect"] else 0)
        qualified = self.read_done if self.words < 256 else 1
        if stage["clear"]:
            fail = 0
        elif stage["compare"] and qualified and mismatch:
            fail = 1
        else:
            fail = self.fail

        read_data = self.macro_out
        macro_out = self.macro_out
        if stage["active"] and (stage["read"] or stage["write"]):
            address = stage["addr"]
            word = self.memory[address]
            if self.fault and self.fault[0] == address and cycle >= self.fault[3]:
                mask = 1 << self.fault[1]
                word = word | mask if self.fault[2] else word & ~mask
            if stage["read"]:
                macro_out = word
                self.ops.append((address, "r", stage["data"], cycle))
            if stage["write"]:
                self.memory[address] = 0xFFFFFFFFFFFFFFFF if stage["data"] else 0
                self.ops.append((address, "w", stage["data"], cycle))

        self.read_done = self.read_pipe
        self.read_pipe = stage["read"]
        self.stage, self.macro_out, self.read_data, self.fail = new_stage, macro_out, read_data, fail


def run_march(collars, limit=CYCLE_LIMIT):
    controller = Controller()
    start_cycle = 5
    done_cycle = None
    fail_changes = []
    for cycle in range(limit + start_cycle + 10):
        start = cycle == start_cycle
        before = [c.fail for c in collars]
        bus = dict(controller.bus)
        for collar in collars:
            collar.step(bus, cycle)
        controller.step(start)
        after = [c.fail for c in collars]
        if before != after and cycle > start_cycle + 3:
            fail_changes.append(cycle + 1)
        if controller.done and done_cycle is None:
            done_cycle = cycle + 1
        if done_cycle is not None and cycle > done_cycle + 8:
            break
    return controller, start_cycle, done_cycle, fail_changes


def expected_march(words):
    """Per-address sequence of (operation, value) that March C- gives."""
    sequence = {a: [] for a in range(words)}
    elements = [
        (range(256), [("w", 0)]),
        (range(256), [("r", 0), ("w", 1)]),
        (range(256), [("r", 1), ("w", 0)]),
        (range(255, -1, -1), [("r", 0), ("w", 1)]),
        (range(255, -1, -1), [("r", 1), ("w", 0)]),
        (range(256), [("r", 0)]),
    ]
    order = []
    for addresses, operations in elements:
        for address in addresses:
            if address < words:
                for operation in operations:
                    sequence[address].append(operation)
                    order.append((address, operation))
    return sequence, order


def march_checks():
    random.seed(7)
    print("March C-")

    collars = [Collar(256) for _ in range(16)] + [Collar(128) for _ in range(2)]
    controller, start, done, fail_changes = run_march(collars)
    check(done is not None, "BIST never finished")
    cycles = done - start
    print(f"  start to done            {cycles} cycles (limit {CYCLE_LIMIT})")
    print(f"  cycles output            {controller.count}")
    check(cycles == controller.count, "cycles output differs from the start-to-done count")
    check(cycles <= CYCLE_LIMIT, "BIST exceeds its cycle limit")
    check(not any(c.fail for c in collars), "a good macro failed")
    operations = len(collars[0].ops)
    print(f"  operations per 256x64    {operations}")
    print(f"  operations per 128x64    {len(collars[16].ops)}")
    for collar in (collars[0], collars[16]):
        _, order = expected_march(collar.words)
        seen = [(a, (o, v)) for a, o, v, _ in collar.ops]
        check(seen == order, f"{collar.words}-word collar does not follow March C-")
        cycles_used = [c for _, _, _, c in collar.ops]
        check(len(cycles_used) == len(set(cycles_used)), "two operations in one cycle")

    # Fault detection
    detected = 0
    tried = 0
    for words in (256, 128):
        for address in sorted({0, 1, 45, 127, words - 1, 150 % words}):
            for bit in (0, 9, 41, 63):
                for value in (0, 1):
                    faulty = Collar(words, fault=(address, bit, value, 0))
                    good = Collar(words)
                    run_march([good, faulty])
                    tried += 1
                    detected += faulty.fail and not good.fail
    print(f"  stuck-at faults detected {detected} of {tried}")
    check(detected == tried, "a stuck-at fault escaped")

    # A fault seen only by the last read sets its fail bit in the done cycle
    last_read = start + cycles - 3
    faulty = Collar(256, fault=(255, 5, 1, last_read))
    _, _, done, fail_changes = run_march([faulty])
    check(fail_changes == [done], f"last fail update at {fail_changes}, done at {done}")
    print(f"  last read at the macro   cycle {last_read - start}, fail bit set in cycle {fail_changes[0] - start}")

    # The staging collar needs its skip
    aliased = Collar(128, skip_high=False)
    run_march([aliased])
    check(aliased.fail == 1, "a good 128-word macro passes without the skip, so the skip is not shown to matter")
    print(f"  128-word collar without skip flags a good macro: {bool(aliased.fail)}")
    return cycles


# REGISTER HANDSHAKE

CLOCK_TO_Q = 0.03
WINDOW = 0.05


class Signal:
    def __init__(self, value):
        self.value = value
        self.old = value
        self.changed = -1e9

    def set(self, value, time):
        if value != self.value:
            self.old = self.value
            self.value = value
            self.changed = time + CLOCK_TO_Q

    def sample(self, time, rng):
        if self.changed > time:
            return self.old
        if self.changed > time - WINDOW:
            return rng.getrandbits(1)
        return self.value

    def stable(self, time):
        return self.changed <= time - WINDOW


class Handshake:
    """gju_apb_slave, gju_regfile and an APB master on two free-running clocks."""

    def __init__(self, rng, clk_period, pclk_period, gaps):
        self.rng = rng
        self.gaps = gaps
        self.clk_period = clk_period
        self.pclk_period = pclk_period
        # pins
        self.rst_n = Signal(0)
        self.presetn = Signal(0)
        # clk domain
        self.core_sync = [1, 1]
        self.request_sync = [0, 0]
        self.pending = 0
        self.command = None
        self.acknowledge = Signal(0)
        self.answer = Signal((0, 0))          # (error, read data)
        self.performed = {}
        # pclk domain
        self.apb_sync = [1, 1]
        self.request = Signal(0)
        self.held = Signal(None)              # (id, listed)
        self.acknowledge_sync = [0, 0]
        self.ready = 0
        self.error = 0
        self.prdata = 0
        # master
        self.master = "idle"
        self.access = None
        self.gap = 0
        self.next_id = 1
        self.accesses = []
        self.violations = []

    @property
    def core_reset(self):
        return self.core_sync[1]

    @property
    def apb_reset(self):
        return self.apb_sync[1]

    def clk_edge(self, time):
        rng = self.rng
        rst = self.core_reset
        request_synchronized = self.request_sync[1]
        acknowledge = self.acknowledge.value
        capture = request_synchronized and not acknowledge and not self.pending

        core_sync = [1 - self.rst_n.sample(time, rng), self.core_sync[0]]
        request_sync = [self.request.sample(time, rng), self.request_sync[0]]
        pending = 0 if rst else int(capture)
        command = self.command
        if capture:
            if not self.held.stable(time):
                self.violations.append(f"held request bus sampled while changing at {time:.2f}")
            command = self.held.value
        answer = self.answer.value
        if rst:
            if request_synchronized and not acknowledge:
                acknowledge = 1
                answer = (1, answer[1])
            elif not request_synchronized:
                acknowledge = 0
        elif self.pending:
            acknowledge = 1
            access_id, listed = self.command
            answer = (0 if listed else 1, access_id)
            self.performed[access_id] = self.performed.get(access_id, 0) + 1
        elif not request_synchronized:
            acknowledge = 0

        self.core_sync, self.request_sync, self.pending, self.command = core_sync, request_sync, pending, command
        self.acknowledge.set(acknowledge, time)
        self.answer.set(answer, time)

    def pclk_edge(self, time, index):
        rng = self.rng
        prst = self.apb_reset
        acknowledge_synchronized = self.acknowledge_sync[1]
        psel = self.master in ("setup", "access")
        raise_request = psel and not self.ready and not self.request.value and not acknowledge_synchronized
        finish = self.request.value and acknowledge_synchronized

        apb_sync = [1 - self.presetn.sample(time, rng), self.apb_sync[0]]
        acknowledge_sync = [self.acknowledge.sample(time, rng), self.acknowledge_sync[0]]
        if prst:
            request = 0
        elif raise_request:
            request = 1
        elif finish:
            request = 0
        else:
            request = self.request.value
        held = self.held.value
        if raise_request:
            held = (self.access["id"], self.access["listed"])
        ready = 0 if prst else int(finish)
        prdata = self.prdata
        error = 0
        if finish:
            if not self.answer.stable(time):
                self.violations.append(f"held answer sampled while changing at {time:.2f}")
            answer_error, answer_data = self.answer.value
            error = 0 if prst else answer_error
            prdata = 0 if answer_error else answer_data

        # APB master, reset together with the slave
        if prst:
            if self.access and self.master != "idle":
                self.access["end"] = "abandoned"
            self.master = "idle"
            self.gap = 0
        elif self.master == "setup":
            self.master = "access"
        elif self.master == "access" and self.ready:
            self.access["end"] = "error" if self.error else "okay"
            self.access["data"] = self.prdata
            self.access["done"] = index
            self.master = "idle"
            self.gap = self.rng.choice(self.gaps)
        if self.master == "idle" and not prst:
            if self.gap == 0 and self.want_access:
                self.access = dict(id=self.next_id, listed=rng.random() > 0.1, start=index,
                                   start_time=time, end=None, core_reset_seen=set())
                self.next_id += 1
                self.accesses.append(self.access)
                self.master = "setup"
            else:
                self.gap = max(0, self.gap - 1)

        self.apb_sync, self.acknowledge_sync = apb_sync, acknowledge_sync
        self.request.set(request, time)
        self.held.set(held, time)
        self.ready, self.error, self.prdata = ready, error, prdata

    def run(self, duration, core_pulses, apb_pulses):
        """Both clocks run free; pins follow the pulse lists (start, length)."""
        clk_time = self.rng.uniform(0, self.clk_period)
        pclk_time = self.rng.uniform(0, self.pclk_period)
        pclk_index = 0
        pin_events = [(0.0, "rst_n", 0), (0.0, "presetn", 0), (30.0, "rst_n", 1), (30.0 + self.rng.uniform(0, 25), "presetn", 1)]
        for start, length in core_pulses:
            pin_events += [(start, "rst_n", 0), (start + length, "rst_n", 1)]
        for start, length in apb_pulses:
            pin_events += [(start, "presetn", 0), (start + length, "presetn", 1)]
        pin_events.sort()
        self.want_access = False
        self.core_windows = []
        core_since = 0.0
        while min(clk_time, pclk_time) < duration:
            while pin_events and pin_events[0][0] <= min(clk_time, pclk_time):
                when, pin, value = pin_events.pop(0)
                getattr(self, pin).set(value, when - CLOCK_TO_Q)
            self.want_access = pclk_time > 60.0
            if clk_time <= pclk_time:
                was = self.core_reset
                self.clk_edge(clk_time)
                if was != self.core_reset:
                    if self.core_reset:
                        core_since = clk_time
                    else:
                        self.core_windows.append((core_since, clk_time))
                clk_time += self.clk_period
            else:
                if self.core_reset and self.access:
                    self.access["core_reset_seen"].add("during")
                self.pclk_edge(pclk_time, pclk_index)
                pclk_index += 1
                pclk_time += self.pclk_period
        if self.core_reset:
            self.core_windows.append((core_since, duration))


def core_reset_overlaps(windows, start, end):
    return any(a < end and b > start for a, b in windows)


def handshake_trial(rng, clk_period, pclk_period, with_resets, gaps=(0, 0, 1, 3)):
    duration = 6000.0
    core_pulses = []
    apb_pulses = []
    if with_resets:
        for _ in range(rng.randint(1, 4)):
            core_pulses.append((rng.uniform(100, 5000), rng.choice((0.4, 1.5, 3.0, rng.uniform(5, 200)))))
        for _ in range(rng.randint(1, 4)):
            apb_pulses.append((rng.uniform(100, 5000), rng.choice((2.0, 12.0, rng.uniform(15, 200)))))
    model = Handshake(rng, clk_period, pclk_period, gaps)
    model.run(duration, core_pulses, apb_pulses)
    problems = list(model.violations)
    latencies = []
    for access in model.accesses:
        count = model.performed.get(access["id"], 0)
        end = access["end"]
        if count > 1:
            problems.append(f"access {access['id']} carried out {count} times")
        if end == "okay":
            if count != 1 or access["data"] != access["id"]:
                problems.append(f"access {access['id']} completed normally with count {count}, data {access['data']}")
            if not access["listed"]:
                problems.append(f"unlisted access {access['id']} completed normally")
        elif end == "error":
            if access["data"] != 0:
                problems.append(f"error completion of {access['id']} with data {access['data']}")
            done_time = access["start_time"] + (access["done"] - access["start"]) * pclk_period
            touched = core_reset_overlaps(model.core_windows, access["start_time"], done_time + pclk_period)
            if access["listed"] and not touched:
                problems.append(f"access {access['id']} failed without a core reset")
        if end in ("okay", "error"):
            latencies.append(access["done"] - access["start"])
    last = model.accesses[-1] if model.accesses else None
    unfinished = [a for a in model.accesses[:-1] if a["end"] is None]
    if unfinished:
        problems.append(f"{len(unfinished)} accesses never completed")
    if last is None or (last["end"] is None and last["start"] < (duration - 200) / pclk_period):
        problems.append("the last access hangs")
    return problems, latencies, model


def handshake_checks():
    print("Register handshake")
    rng = random.Random(11)

    # Single and back-to-back accesses without resets
    for name, gaps in (("single access", (6,)), ("back to back", (0,))):
        latencies = []
        for _ in range(20):
            problems, trial, _ = handshake_trial(rng, 1.0, rng.uniform(9.6, 10.4), False, gaps)
            check(not problems, "handshake without resets: " + "; ".join(problems[:3]))
            latencies += trial
        print(f"  {name:15s}          {min(latencies)} to {max(latencies)} pclk cycles, setup to ready")

    # Ordinary accesses need no clock ratio
    for ratio in (3.0, 1.0, 0.5):
        for _ in range(10):
            problems, _, _ = handshake_trial(rng, 1.0, ratio * rng.uniform(0.97, 1.03), False, (0, 1))
            check(not problems, f"handshake at ratio {ratio}: " + "; ".join(problems[:3]))
    print("  ordinary accesses pass at pclk/clk ratios 3, 1 and 0.5")

    # Core and APB resets at random points
    failed = 0
    trials = 300
    for _ in range(trials):
        problems, _, _ = handshake_trial(rng, 1.0, rng.uniform(9.6, 10.4), with_resets=True)
        if problems:
            failed += 1
            check(False, "handshake with resets: " + "; ".join(problems[:3]))
    print(f"  trials with resets       {trials}, failed {failed}")

    # Smallest clock ratio at which an abandoned request stays harmless
    smallest = None
    for ratio in (8.0, 6.0, 4.0, 3.0, 2.5, 2.0, 1.5):
        bad = 0
        for _ in range(100):
            problems, _, _ = handshake_trial(rng, 1.0, ratio * rng.uniform(0.97, 1.03), with_resets=True)
            bad += bool(problems)
        if bad:
            break
        smallest = ratio
    print(f"  smallest pclk/clk ratio without a fault: {smallest}")
    check(smallest is not None and smallest <= 4.0, "the handshake needs more than a 4:1 clock ratio")


def main():
    march_checks()
    handshake_checks()
    if FAILURES:
        for message in FAILURES[:20]:
            print("FAIL", message)
        print(f"{len(FAILURES)} checks failed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
