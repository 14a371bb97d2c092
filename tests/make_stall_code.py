#!/usr/bin/env python3
# Conflict-heavy LDPC code stream

import argparse
import os
import random
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import codes  # noqa: E402
import ldpc  # noqa: E402
import schedule  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
STREAM_FILE = "stall_code_stream.hex"
CONFIG_FILE = "stall_code_config.hex"
CLEAN_STREAM_FILE = "code_stream.hex"
CLEAN_CONFIG_FILE = "code_config.hex"

SEED = 4242
CANDIDATES = 24
# Share of rows placed to clash with the other lanes; the rest are placed to avoid them,
# so that the conflicts span 2, 3 and 4 lanes instead of all reaching 4
CLASH_SHARE = 0.4
MESSAGE_WEIGHT = 2
SAME_WORD_WEIGHT = 2
# Least ratio of the stall schedule's iteration cycles to the clean schedule's
LEAST_SLOWDOWN = 2.0

# Rows of each lane. Every count is odd, so that every lane of both codes ends on a pair of one row.
LANE_ROWS = {"A": (151, 149, 151, 149), "B": (69, 69, 69, 67)}


class Layout:
    """Rows placed lane by lane, with the bank and message use of every position."""

    def __init__(self, rows, name, lane_rows, rng):
        if sum(lane_rows) != len(rows):
            raise ldpc.ScheduleError(f"code {name}: {len(rows)} rows, but the lanes take {sum(lane_rows)}")
        self.rows = rows
        self.name = name
        self.lane_rows = lane_rows
        self.rng = rng
        self.table = schedule.PositionTable()
        self.last_write = {column: -2 for row in rows for column in row}
        self.states = [schedule.LaneState() for _ in range(ldpc.LANES)]
        self.lanes = [[] for _ in range(ldpc.LANES)]

    def earliest_start(self, state, columns):
        """First position at which a row can start: its columns written and its latency at most 9."""
        start = max(state.position, schedule._ready_start(columns, self.last_write))
        if state.previous_write is not None:
            start = max(start, state.previous_write + state.previous_degree - len(columns) + 1
                        - ldpc.LATENCY_LIMIT)
        return start

    def clash(self, position, write, column):
        """Accesses that a read at a position and its write would share with others."""
        bank = column % ldpc.BANKS
        word = column // 8
        reads = self.table.reads[position][bank]
        writes = self.table.writes[write][bank]
        score = len(reads) + len(writes)
        if word in self.table.writes[position][bank]:
            score += SAME_WORD_WEIGHT
        if word in self.table.reads[write][bank]:
            score += SAME_WORD_WEIGHT
        return score

    def order_edges(self, columns, start, write, clashing):
        """Order a row's edges for the most clashes, or the fewest, each read after the column's last write."""
        remaining = sorted(columns, key=lambda column: self.last_write[column])
        direction = 1 if clashing else -1
        order = []
        score = 0
        for e in range(len(columns)):
            best = None
            for index, column in enumerate(remaining):
                if self.last_write[column] + 1 > start + e:
                    continue
                rest = remaining[:index] + remaining[index + 1:]
                if any(self.last_write[other] + 1 > start + e + 1 + j
                       for j, other in enumerate(sorted(rest, key=lambda c: self.last_write[c]))):
                    continue
                value = direction * self.clash(start + e, write + e, column)
                if best is None or value > best[0]:
                    best = (value, index)
            if best is None:
                return None, 0
            score += best[0]
            order.append(remaining.pop(best[1]))
        return order, score

    def message_score(self, pair_start, start, degree):
        if pair_start:
            return self.table.messages[start]
        return self.table.messages[start + degree - 1 + ldpc.MESSAGE_WRITE_DELAY]

    def place_all(self):
        remaining = list(range(len(self.rows)))
        while remaining:
            open_lanes = [lane for lane in range(ldpc.LANES) if self.states[lane].rows < self.lane_rows[lane]]
            if not open_lanes:
                raise ldpc.ScheduleError(f"code {self.name}: the rows do not fit the message words")
            lane = min(open_lanes, key=lambda lane: (self.states[lane].position, lane))
            state = self.states[lane]
            pair_start = state.rows % 2 == 0

            # Keep the rows that need the fewest idle steps
            starts = {index: self.earliest_start(state, self.rows[index]) for index in remaining}
            least = min(starts.values())
            ready = [index for index in remaining if starts[index] == least]
            self.rng.shuffle(ready)

            # Take the candidate whose reads, writes and message access clash most, or least for a row that avoids
            clashing = self.rng.random() < CLASH_SHARE
            direction = 1 if clashing else -1
            best = None
            for index in ready[:CANDIDATES]:
                columns = self.rows[index]
                write = schedule._write_start(least, len(columns), state)
                order, score = self.order_edges(columns, least, write, clashing)
                if order is None:
                    continue
                score += direction * MESSAGE_WEIGHT * self.message_score(pair_start, least, len(columns))
                if best is None or score > best[0]:
                    best = (score, index, write, order)
            if best is None:
                raise ldpc.ScheduleError(f"code {self.name}: no row can be placed in lane {lane}")
            _, index, write, order = best
            self.place(lane, index, least, write, order, pair_start)
            remaining.remove(index)

        steps = max(len(lane) for lane in self.lanes)
        for lane in self.lanes:
            lane.extend([None] * (steps - len(lane)))
        return schedule.CodeLayout(self.name, self.lanes, sum(len(row) for row in self.rows))

    def place(self, lane, index, start, write, order, pair_start):
        state = self.states[lane]
        degree = len(order)
        self.lanes[lane].extend([None] * (start - state.position))
        for e, column in enumerate(order):
            self.lanes[lane].append((column, e == degree - 1))
            self.table.add_read(start + e, column)
            self.table.add_write(write + e, column)
            self.last_write[column] = write + e
        if pair_start:
            self.table.add_message(start)
        else:
            self.table.add_message(start + degree - 1 + ldpc.MESSAGE_WRITE_DELAY)
        state.position = start + degree
        state.previous_write = write
        state.previous_degree = degree
        state.rows += 1


def build(seed):
    rows_a = codes.code_a().llr_rows()
    rows_b = codes.code_b().llr_rows()
    schedule.check_rows(rows_a, "A")
    schedule.check_rows(rows_b, "B")
    schedule.check_capacity(rows_a, rows_b)
    schedule.check_message_words(rows_a, rows_b)

    rng = random.Random(seed)
    layout_a = Layout(rows_a, "A", LANE_ROWS["A"], rng).place_all()
    layout_b = Layout(rows_b, "B", LANE_ROWS["B"], rng).place_all()
    built = schedule.assemble(layout_a, layout_b)
    schedule.verify(built)
    return built


def conflict_counts(plan):
    """Positions of one code by what meets there, counted over a later iteration."""
    counts = {"reads 2": 0, "reads 3": 0, "reads 4": 0, "writes 2": 0, "writes 3": 0, "writes 4": 0,
              "same word": 0, "messages 2+": 0, "messages over banks": 0}
    for position in range(plan.positions):
        reads = [[] for _ in range(ldpc.BANKS)]
        writes = [[] for _ in range(ldpc.BANKS)]
        for _, row, e in plan.reads_at[position]:
            reads[row.columns[e] % ldpc.BANKS].append(row.columns[e] // 8)
        for _, row, e in plan.writes_at[position]:
            writes[row.columns[e] % ldpc.BANKS].append(row.columns[e] // 8)
        most_reads = max(len(bank) for bank in reads)
        most_writes = max(len(bank) for bank in writes)
        if most_reads >= 2:
            counts[f"reads {most_reads}"] += 1
        if most_writes >= 2:
            counts[f"writes {most_writes}"] += 1
        same_word = [bool(set(reads[bank]) & set(writes[bank])) for bank in range(ldpc.BANKS)]
        if any(same_word):
            counts["same word"] += 1

        # Message accesses that cost more cycles than the banks do
        bank_cost = max(len(reads[bank]) + len(writes[bank]) if same_word[bank]
                        else max(len(reads[bank]), len(writes[bank])) for bank in range(ldpc.BANKS))
        messages = len(plan.message_reads_at[position]) + len(plan.message_writes_at[position])
        if messages >= 2:
            counts["messages 2+"] += 1
        if messages >= 2 and messages > bank_cost:
            counts["messages over banks"] += 1
    return counts


def describe(name, built):
    lines = []
    for plan in ldpc.plan_schedule(built):
        counts = ", ".join(f"{key} {value}" for key, value in conflict_counts(plan).items())
        lines.append(f"{name} code {plan.name}: {plan.steps} steps, {plan.positions} positions, iteration cycles "
                     f"{plan.iteration_cycles(True)} and {plan.iteration_cycles(False)}; positions with {counts}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a legal LDPC code stream full of bank and message "
                                                 "conflicts for the test codes.")
    parser.add_argument("--cases", default=CASES, help="folder of the code files")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    started = time.time()

    print("scheduling the test codes for conflicts", flush=True)
    try:
        built = build(arguments.seed)
    except ldpc.ScheduleError as error:
        print(f"schedule refused: {error}", file=sys.stderr)
        return 1
    print(f"[{time.time() - started:5.1f} s] schedule built and verified", flush=True)

    # Compare with the clean schedule
    clean = ldpc.load_schedule(os.path.join(arguments.cases, CLEAN_STREAM_FILE),
                               os.path.join(arguments.cases, CLEAN_CONFIG_FILE))
    for line in describe("clean", clean) + describe("stall", built):
        print(line)
    clean_cycles = ldpc.decode_cycles(clean, 5, 5)
    stall_cycles = ldpc.decode_cycles(built, 5, 5)
    print(f"decode cycles at 5 iterations of each code: clean {clean_cycles}, stall {stall_cycles} "
          f"({stall_cycles / clean_cycles:.2f} times)")
    if stall_cycles < LEAST_SLOWDOWN * clean_cycles:
        print(f"the stall schedule is under {LEAST_SLOWDOWN} times the clean schedule's cycles", file=sys.stderr)
        return 1

    stream_path = os.path.join(arguments.cases, STREAM_FILE)
    config_path = os.path.join(arguments.cases, CONFIG_FILE)
    schedule.write_files(built, stream_path, config_path)
    if ldpc.load_schedule(stream_path, config_path).stream != built.stream:
        print("the written code stream does not read back", file=sys.stderr)
        return 1
    print(f"[{time.time() - started:5.1f} s] wrote {os.path.relpath(stream_path, ROOT)} and "
          f"{os.path.relpath(config_path, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
