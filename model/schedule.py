import argparse
import sys
from collections import defaultdict
from dataclasses import dataclass

# SCHEDULE FIGURES

OFFSET = 384  # D
READ_LEAD = 3  # L
SECOND_READ_LEAD = 6
OUTPUT_OFFSET = 914  # K
LANES = 8
WORDS_PER_SUPER_BLOCK = 64
STREAM_WORDS = 72
SYMBOL_BUFFERS = 6
BUFFER_WORDS = 256
REORDER_WORDS = 32
PERIOD_STEPS = 512
ROTATION = 3072

DECISION_LATENCY = 71  # lane output register to the tile's dec register
RECORD_FINAL = 99
RECORD_HELD = 163
RECORD_TAKE = 100
TABLE_MARGIN = 9
SOLVER_READ_START = 1443
SOLVER_OVERWRITE = 1515
TABLE_WRITE_OPEN = 1784
TABLE_WRITE_CLOSE = 1856

START_UP = 2048

SYMBOL_MACROS = tuple(f"symbol{b}" for b in range(SYMBOL_BUFFERS))
MACROS = SYMBOL_MACROS + ("table_i", "table_q", "autocorr0", "autocorr1",
                          "reorder0", "reorder1")


@dataclass(frozen=True)
class Access:
    step: int
    macro: str
    kind: str  # read or write
    address: int
    source: str
    tag: object  # what is written, or what the read expects


class Schedule:

    def __init__(self, offset=OFFSET, lead=READ_LEAD, second_shift=0,
                 output_offset=OUTPUT_OFFSET, horizon=START_UP + 2 * ROTATION):
        self.offset = offset
        self.lead = lead
        self.second_lead = SECOND_READ_LEAD - second_shift
        self.output_offset = output_offset
        self.horizon = horizon
        self.datapath = []
        self.background = []
        self.errors = []
        self.spacing = {}
        self.super_blocks = horizon // WORDS_PER_SUPER_BLOCK + 24

    def start(self, s):
        return WORDS_PER_SUPER_BLOCK * s + self.offset + s % LANES

    def note(self, name, value):
        if name not in self.spacing or value < self.spacing[name]:
            self.spacing[name] = value

    def fail(self, message):
        self.errors.append(message)

    def add(self, step, macro, kind, address, source, tag):
        self.datapath.append(Access(step, macro, kind, address, source, tag))

    def window_start(self, j):
        s, i = divmod(j, 8)
        return self.start(s) + 64 * i

    def record_write(self, j):
        return self.window_start(j) + RECORD_TAKE + 7 * ((j // 8) % LANES) + 7

    def table_load(self, j):
        return self.window_start(j) - 64 + 7 * ((j // 8) % LANES)

    def check_figure(self, name, found, expected):
        if found != expected:
            self.fail(f"{name} at step {found}, the plan gives {expected}")

    # DATAPATH ACCESSES

    def symbol_writer(self):
        for n in range(self.horizon + 1024):
            buffer = (n // BUFFER_WORDS) % SYMBOL_BUFFERS
            self.add(n + 1, SYMBOL_MACROS[buffer], "write", n % BUFFER_WORDS,
                     "symbol writer", ("word", n))

    def lane_reads(self):
        for s in range(self.super_blocks):
            start = self.start(s)
            lane = s % LANES
            for k in range(STREAM_WORDS):
                word = WORDS_PER_SUPER_BLOCK * s - 4 + k
                if word < 0:
                    continue
                if k < WORDS_PER_SUPER_BLOCK:
                    step = start + 8 * k - self.lead
                    source = f"lane {lane} read s={s} k={k}"
                else:
                    step = start + 8 * k - self.second_lead
                    source = f"lane {lane} second read s={s} k={k}"
                position_step = start + 8 * k
                self.note("symbol read to serializer load", position_step - step)
                if position_step - step < 2:
                    self.fail(f"{source}: read at {step} cannot be captured and loaded "
                              f"for position {8 * k} at step {position_step}")
                buffer = (word // BUFFER_WORDS) % SYMBOL_BUFFERS
                self.add(step, SYMBOL_MACROS[buffer], "read", word % BUFFER_WORDS,
                         source, ("word", word))

    def windows(self):
        for s in range(self.super_blocks):
            lane = s % LANES
            for i in range(8):
                j = 8 * s + i
                period = j // 64
                generation = period
                first = self.window_start(j)

                load = self.table_load(j)
                address = (generation % 2) << 4 | lane << 1 | i % 2
                expected = generation if generation >= 3 else "init"
                source = f"table load lane {lane} sub-block {j}"
                for macro in ("table_i", "table_q"):
                    self.add(load, macro, "read", address, source, ("generation", expected))
                self.note("shadow complete to window start", first - (load + 6))
                if first - (load + 6) < TABLE_MARGIN:
                    self.fail(f"{source}: shadow registers complete at {load + 6}, "
                              f"window starts at {first}")
                previous_copy = first - 128 + 8
                self.note("previous window copy to shadow load", load + 2 - previous_copy)
                if load + 2 <= previous_copy:
                    self.fail(f"{source}: shadow overwritten before the previous "
                              f"window of the pair took its constants")

                write = self.record_write(j)
                take = write - 7
                if take < first + RECORD_FINAL + 1 or take + 5 > first + RECORD_HELD:
                    self.fail(f"record of sub-block {j}: taken at {take}, final after "
                              f"{first + RECORD_FINAL}, held until {first + RECORD_HELD}")
                self.note("record final to take", take - (first + RECORD_FINAL))
                self.note("last beat to record release", first + RECORD_HELD - (take + 5))
                address = (period % 2) << 6 | j % 64
                for macro in ("autocorr0", "autocorr1"):
                    self.add(write, macro, "write", address,
                             f"record write sub-block {j}", ("record", j))

    def reorder(self):
        for s in range(self.super_blocks):
            start = self.start(s)
            macro = f"reorder{s % 2}"
            for k in range(REORDER_WORDS):
                address = REORDER_WORDS * ((s // 2) % 8) + k
                complete = start + 16 * k + 15 + DECISION_LATENCY + 2
                write = start + 16 * k + 89
                if write <= complete:
                    self.fail(f"reorder word {k} of super-block {s} written at {write}, "
                              f"complete after {complete}")
                self.add(write, macro, "write", address,
                         f"reorder write s={s} k={k}", ("decisions", s, k))
                read = WORDS_PER_SUPER_BLOCK * s + self.output_offset + s % 2 + 2 * k
                self.note("reorder write to read", read - write)
                self.add(read, macro, "read", address,
                         f"reorder read s={s} k={k}", ("decisions", s, k))

    # SOLVER AND TABLES

    def place(self, busy, macro, earliest):
        step = earliest
        while (macro, step) in busy:
            step += 1
        busy.add((macro, step))
        return step

    def solver(self, busy):
        for period in range(self.horizon // PERIOD_STEPS):
            base = PERIOD_STEPS * period
            blocks = range(64 * period, 64 * period + 64)
            last_record = max(self.record_write(j) for j in blocks)
            self.check_figure(f"period {period}: last record write", last_record,
                              base + SOLVER_READ_START)
            self.check_figure(f"period {period}: first overwrite by period {period + 2}",
                              min(self.record_write(j + 128) for j in blocks),
                              base + SOLVER_OVERWRITE)
            self.check_figure(f"period {period}: last load of generation {period + 1}",
                              max(self.table_load(j + 64) for j in blocks),
                              base + TABLE_WRITE_OPEN)
            self.check_figure(f"period {period}: first load of generation {period + 3}",
                              min(self.table_load(j + 192) for j in blocks),
                              base + TABLE_WRITE_CLOSE)
            if base + TABLE_WRITE_CLOSE > self.horizon:
                break

            previous = last_record
            for m in range(64):
                step = self.place(busy, "autocorr0", previous + 1)
                busy.add(("autocorr1", step))
                self.note("solver read gap", -(step - previous))
                if step - previous > 8 or step >= base + SOLVER_OVERWRITE + 8 * m:
                    self.fail(f"period {period}: solver read of record {m} at {step}, "
                              f"{step - previous} steps after the previous one")
                address = (period % 2) << 6 | m
                for macro in ("autocorr0", "autocorr1"):
                    self.background.append(Access(step, macro, "read", address,
                                                  f"solver read period {period}",
                                                  ("record", 64 * period + m)))
                previous = step
            self.note("solver reads done to table window", base + TABLE_WRITE_OPEN - previous)
            if previous >= base + TABLE_WRITE_OPEN:
                self.fail(f"period {period}: solver still reading at {previous}")

            table_set = (period + 1) % 2
            step = base + TABLE_WRITE_OPEN
            for lane in range(LANES):
                for pair in range(2):
                    step = self.place(busy, "table_i", step + 1)
                    busy.add(("table_q", step))
                    address = table_set << 4 | lane << 1 | pair
                    for macro in ("table_i", "table_q"):
                        self.background.append(Access(step, macro, "write", address,
                                                      f"solver table write period {period}",
                                                      ("generation", period + 3)))
            self.note("table writes done to first load", base + TABLE_WRITE_CLOSE - step)
            if step >= base + TABLE_WRITE_CLOSE:
                self.fail(f"period {period}: table writes run to {step}, first load "
                          f"of generation {period + 3} at {base + TABLE_WRITE_CLOSE}")

    # CHECKS

    def build(self):
        self.symbol_writer()
        self.lane_reads()
        self.windows()
        self.reorder()
        self.datapath = [a for a in self.datapath if 0 <= a.step < self.horizon]
        busy = set()
        for access in self.datapath:
            busy.add((access.macro, access.step))
        self.solver(busy)

    def check_clashes(self):
        per_step = defaultdict(list)
        for access in self.datapath + self.background:
            per_step[(access.macro, access.step)].append(access)
        for (macro, step), accesses in sorted(per_step.items(), key=lambda x: x[0][1]):
            if len(accesses) > 1:
                names = "; ".join(f"{a.source} ({a.kind} {a.address})" for a in accesses)
                self.fail(f"clash on {macro} at step {step}: {names}")

    def check_contents(self):
        contents = {macro: {} for macro in MACROS}
        for table in ("table_i", "table_q"):
            for address in range(64):
                contents[table][address] = ("generation", "init")
        for access in sorted(self.datapath + self.background,
                             key=lambda a: (a.step, a.kind == "read")):
            memory = contents[access.macro]
            if access.kind == "write":
                memory[access.address] = access.tag
                continue
            found = memory.get(access.address)
            if found != access.tag:
                self.fail(f"{access.source} at step {access.step} on {access.macro}"
                          f"[{access.address}] expects {access.tag}, finds {found}")

    def check_rotation(self):
        signatures = defaultdict(set)
        for access in self.datapath:
            signatures[access.step].add((access.macro, access.kind, access.address))
        first = START_UP
        for step in range(first, first + ROTATION):
            if signatures[step] != signatures[step + ROTATION]:
                self.fail(f"schedule at step {step} differs from step {step + ROTATION}")
                return

    def check_output_order(self):
        reads = sorted((a.step, a.tag) for a in self.datapath
                       if a.macro.startswith("reorder") and a.kind == "read")
        words = [WORDS_PER_SUPER_BLOCK * tag[1] + 2 * tag[2] for _, tag in reads]
        if words != sorted(words):
            self.fail("reorder reads leave the output out of order")

    def run(self):
        self.build()
        self.check_clashes()
        self.check_contents()
        self.check_rotation()
        self.check_output_order()
        return not self.errors

    def summary(self):
        lines = [f"D = {self.offset}, L = {self.lead}, second read lead = {self.second_lead}, "
                 f"K = {self.output_offset}, steps 0 to {self.horizon - 1}"]
        counts = defaultdict(lambda: [0, 0])
        steps = defaultdict(list)
        for access in self.datapath:
            counts[access.macro][0] += 1
            steps[access.macro].append(access.step)
        for access in self.background:
            counts[access.macro][1] += 1
        lines.append(f"{'macro':10} {'datapath':>9} {'solver':>7} {'min gap':>8}")
        for macro in MACROS:
            ordered = sorted(steps[macro])
            gaps = [b - a for a, b in zip(ordered, ordered[1:])]
            gap = min(gaps) if gaps else "-"
            lines.append(f"{macro:10} {counts[macro][0]:9} {counts[macro][1]:7} {gap:>8}")
        for name, value in sorted(self.spacing.items()):
            if name == "solver read gap":
                lines.append(f"  largest solver read gap: {-value}")
            else:
                lines.append(f"  minimum {name}: {value}")
        return "\n".join(lines)


# OUTPUT COUNTS

def output_words_after(inputs, offset=OUTPUT_OFFSET):
    # A reorder read at step n <= inputs - 1 pushes both halves of its word.
    words = 0
    s = 0
    while WORDS_PER_SUPER_BLOCK * s + offset <= inputs - 1:
        for k in range(REORDER_WORDS):
            if WORDS_PER_SUPER_BLOCK * s + offset + s % 2 + 2 * k <= inputs - 1:
                words += 2
        s += 1
    return words


def periods_solved_after(inputs):
    count = 0
    while PERIOD_STEPS * count + SOLVER_READ_START <= inputs - 1:
        count += 1
    return count


def main(argv=None):
    parser = argparse.ArgumentParser(description="Macro access check of the MLSE schedule.")
    parser.add_argument("--offset", type=int, default=OFFSET, help="schedule offset D")
    parser.add_argument("--lead", type=int, default=READ_LEAD, help="read lead L")
    parser.add_argument("--output-offset", type=int, default=OUTPUT_OFFSET,
                        help="reorder read offset K")
    parser.add_argument("--clash", action="store_true",
                        help="move every second read 4 steps later, onto the normal "
                             "read of the next lane, which reads the same macro")
    parser.add_argument("--second-shift", type=int, default=0,
                        help="move every second read by this many steps")
    args = parser.parse_args(argv)

    shift = 4 if args.clash else args.second_shift
    schedule = Schedule(args.offset, args.lead, shift, args.output_offset)
    passed = schedule.run()
    print(schedule.summary())
    if not passed:
        for message in schedule.errors[:20]:
            print("FAIL", message)
        print(f"schedule check failed: {len(schedule.errors)} errors")
        return 1
    print("schedule check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
