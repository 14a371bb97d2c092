# LDPC schedule generator

import argparse
import random
import sys
from dataclasses import dataclass

import ldpc

MAX_POSITIONS = 4096
IDLE_COST = 0.3
RESIDUE_COST = 0.5
ROTATION_COST = 0.4
BALANCE_COST = 0.05
EXTRA_IDLE = 3
CANDIDATES = 12
RESIDUES = (None, 0, 1, 2, 3)


@dataclass
class CodeLayout:
    """One code's lanes as lists of entries: (column, row_end) or None for an idle step."""
    name: str
    lanes: list
    edges: int

    @property
    def steps(self):
        return max(len(lane) for lane in self.lanes)

    @property
    def rows_per_lane(self):
        return [sum(1 for entry in lane if entry and entry[1]) for lane in self.lanes]

    @property
    def pairs(self):
        return max((rows + 1) // 2 for rows in self.rows_per_lane)

    @property
    def idle_steps(self):
        return sum(1 for lane in self.lanes for entry in lane if entry is None)


def check_rows(rows, name):
    """Refuse rows that the decoder cannot hold."""
    for j, row in enumerate(rows):
        if len(row) > ldpc.MAX_DEGREE:
            raise ldpc.ScheduleError(f"code {name}: row {j} has degree {len(row)}, "
                                     f"over the limit of {ldpc.MAX_DEGREE}")
        if len(row) < ldpc.MIN_DEGREE:
            raise ldpc.ScheduleError(f"code {name}: row {j} has degree {len(row)}, "
                                     f"under the minimum of {ldpc.MIN_DEGREE}")
        if len(set(row)) != len(row):
            raise ldpc.ScheduleError(f"code {name}: row {j} repeats a column")
        for column in row:
            if not 0 <= column < ldpc.COLUMN_LIMIT:
                raise ldpc.ScheduleError(f"code {name}: row {j} column {column} lies outside the half")


def check_message_words(rows_a, rows_b):
    """Refuse codes whose row pairs cannot fit the message words, even with even lanes."""
    words = 0
    for rows in (rows_a, rows_b):
        rows_per_lane = -(-len(rows) // ldpc.LANES)
        words += ldpc.LANES * (-(-rows_per_lane // 2))
    if words > ldpc.MESSAGE_WORDS:
        raise ldpc.ScheduleError(f"the codes have {len(rows_a)} and {len(rows_b)} rows, which need at "
                                 f"least {words} message words, over words 0 to {ldpc.MESSAGE_WORDS - 1}")


def check_capacity(rows_a, rows_b):
    entries = sum(len(row) for row in rows_a) + sum(len(row) for row in rows_b)
    if entries > ldpc.ENTRY_CAPACITY:
        raise ldpc.ScheduleError(f"the codes have {entries} edges, over the {ldpc.ENTRY_CAPACITY} "
                                 f"entries of the code memories")


# Position resources

class PositionTable:
    """Bank and message-memory use of every position of one iteration."""

    def __init__(self):
        self.reads = [[[] for _ in range(ldpc.BANKS)] for _ in range(MAX_POSITIONS)]
        self.writes = [[[] for _ in range(ldpc.BANKS)] for _ in range(MAX_POSITIONS)]
        self.messages = [0] * MAX_POSITIONS
        self.costs = [1] * MAX_POSITIONS

    def _bank_cost(self, reads, writes):
        if reads and writes and set(reads) & set(writes):
            return len(reads) + len(writes)
        return max(len(reads), len(writes))

    def read_increase(self, position, column):
        bank = column % ldpc.BANKS
        word = column // 8
        reads = self.reads[position][bank]
        writes = self.writes[position][bank]
        if word in writes:
            cost = len(reads) + 1 + len(writes)
        elif reads and set(reads) & set(writes):
            cost = len(reads) + 1 + len(writes)
        else:
            cost = max(len(reads) + 1, len(writes))
        return max(0, cost - self.costs[position])

    def write_increase(self, position, column):
        bank = column % ldpc.BANKS
        word = column // 8
        reads = self.reads[position][bank]
        writes = self.writes[position][bank]
        if word in reads:
            cost = len(reads) + len(writes) + 1
        elif writes and set(reads) & set(writes):
            cost = len(reads) + len(writes) + 1
        else:
            cost = max(len(reads), len(writes) + 1)
        return max(0, cost - self.costs[position])

    def message_increase(self, position):
        return max(0, self.messages[position] + 1 - self.costs[position])

    def add_read(self, position, column):
        self.reads[position][column % ldpc.BANKS].append(column // 8)
        self._update(position)

    def add_write(self, position, column):
        self.writes[position][column % ldpc.BANKS].append(column // 8)
        self._update(position)

    def add_message(self, position):
        self.messages[position] += 1
        self._update(position)

    def _update(self, position):
        cost = max(1, self.messages[position])
        for bank in range(ldpc.BANKS):
            cost = max(cost, self._bank_cost(self.reads[position][bank], self.writes[position][bank]))
        self.costs[position] = cost


# Greedy list scheduler
#
# Each lane reads bank (position + lane) mod 4 where it can, and keeps its
# write lag (write position minus read position of an edge) at one residue
# mod 4. Reads then never meet on a bank, and neither do writes, because a
# lane's write of an edge repeats the bank pattern of its read, shifted by
# the lag. The exact position costs decide between the candidates.

@dataclass
class LaneState:
    position: int = 0
    previous_write: int = None
    previous_degree: int = 0
    rows: int = 0


def _ready_start(columns, last_write):
    """First start at which the columns, taken by their last writes, can all be read."""
    start = 0
    for j, position in enumerate(sorted(last_write[column] + 1 for column in columns)):
        start = max(start, position - j)
    return start


def _write_start(start, degree, lane_state):
    write = start + degree - 1 + ldpc.WRITE_LATENCY
    if lane_state.previous_write is not None:
        write = max(write, lane_state.previous_write + lane_state.previous_degree)
    return write


def _rotation_counts(degree, first_bank):
    counts = [degree // ldpc.BANKS] * ldpc.BANKS
    for offset in range(degree % ldpc.BANKS):
        counts[(first_bank + offset) % ldpc.BANKS] += 1
    return counts


ROTATION = {(degree, bank): _rotation_counts(degree, bank)
            for degree in range(ldpc.MAX_DEGREE + 1) for bank in range(ldpc.BANKS)}


_misses = {}


def _rotation_misses(counts, first_bank):
    """Edges of a row with these bank counts that miss the rotating bank pattern."""
    key = (counts, first_bank)
    if key not in _misses:
        degree = sum(counts)
        wanted = ROTATION[(degree, first_bank)]
        _misses[key] = degree - sum(min(counts[b], wanted[b]) for b in range(ldpc.BANKS))
    return _misses[key]


def _message_cost(table, pair_start, start, degree):
    """Added cycles of the message accesses that a row fixes.

    The first row of a pair reads the pair word at its start. The second row
    writes it 5 positions after its last read, and its end fixes where the next
    pair is read unless an idle step follows.
    """
    if pair_start:
        return table.message_increase(start)
    end = start + degree
    return table.message_increase(end - 1 + ldpc.MESSAGE_WRITE_DELAY) + table.message_increase(end)


def _order_edges(columns, start, write, lane, last_write, table):
    """Order a row's edges: rotating banks, ready columns, fewest added cycles."""
    remaining = sorted(columns, key=lambda column: last_write[column])
    order = []
    cost = 0.0
    for e in range(len(columns)):
        target = (start + e + lane) % ldpc.BANKS
        best = None
        for index, column in enumerate(remaining):
            if last_write[column] + 1 > start + e:
                break
            rest = remaining[:index] + remaining[index + 1:]
            if any(last_write[other] + 1 > start + e + 1 + j for j, other in enumerate(rest)):
                continue
            increase = table.read_increase(start + e, column) + table.write_increase(write + e, column)
            if column % ldpc.BANKS != target:
                increase += ROTATION_COST
            if best is None or increase < best[0]:
                best = (increase, index)
        if best is None:
            return None, None
        cost += best[0]
        order.append(remaining.pop(best[1]))
    return order, cost


def schedule_rows(rows, name, lane_row_limit, residue=None, seed=0):
    """Assign rows to lanes and positions. Returns a CodeLayout."""
    rng = random.Random(seed)
    table = PositionTable()
    last_write = {}
    for row in rows:
        for column in row:
            last_write[column] = -2
    bank_counts = []
    for row in rows:
        counts = [0] * ldpc.BANKS
        for column in row:
            counts[column % ldpc.BANKS] += 1
        bank_counts.append(counts)
    bank_keys = [tuple(counts) for counts in bank_counts]
    column_rows = {}
    for row_index, row in enumerate(rows):
        for column in row:
            column_rows.setdefault(column, []).append(row_index)
    ready = [0] * len(rows)
    remaining = list(range(len(rows)))
    rng.shuffle(remaining)
    lanes = [[] for _ in range(ldpc.LANES)]
    states = [LaneState() for _ in range(ldpc.LANES)]
    edges = sum(len(row) for row in rows)
    mean_degree = edges / len(rows)
    span = 1.05 * edges / ldpc.LANES

    while remaining:
        open_lanes = [lane for lane in range(ldpc.LANES) if states[lane].rows < lane_row_limit]
        if not open_lanes:
            raise ldpc.ScheduleError(f"code {name}: {len(rows)} rows do not fit the message words")
        lane = min(open_lanes, key=lambda lane: (states[lane].position, lane))
        state = states[lane]
        pair_start = state.rows % 2 == 0

        # Steer the lane's row count towards its share of the rows
        expected_rows = state.position * len(rows) / (ldpc.LANES * span)
        balance = BALANCE_COST * (state.rows - expected_rows)

        # Group rows that score alike: degree, banks and ready position
        groups = {}
        for row_index in remaining:
            key = (len(rows[row_index]), bank_keys[row_index], ready[row_index])
            if key in groups:
                groups[key].append(row_index)
            else:
                groups[key] = [row_index]

        # Rank start options of every group by a quick score
        ranked = []
        message_costs = {}
        for (degree, counts, ready_start), members in groups.items():
            earliest = max(state.position, ready_start)
            if state.previous_write is not None:
                earliest = max(earliest, state.previous_write + state.previous_degree
                               - degree + 1 - ldpc.LATENCY_LIMIT)
            for extra in range(EXTRA_IDLE + 1):
                start = earliest + extra
                write = _write_start(start, degree, state)
                score = IDLE_COST * (start - state.position)
                if residue is not None and (write - start - residue) % ldpc.BANKS:
                    score += RESIDUE_COST * degree
                score += ROTATION_COST * _rotation_misses(counts, (start + lane) % ldpc.BANKS)
                message_key = (start, degree)
                if message_key not in message_costs:
                    message_costs[message_key] = _message_cost(table, pair_start, start, degree)
                score += message_costs[message_key]
                score += balance * (mean_degree - degree)
                ranked.append((score, start, write, members))
        ranked.sort(key=lambda item: item[0])
        options = []
        for score, start, write, members in ranked:
            for row_index in members[:CANDIDATES - len(options)]:
                options.append((score, row_index, start, write))
            if len(options) >= CANDIDATES:
                break

        # Order edges of the best options and take the cheapest
        best = None
        for score, row_index, start, write in options:
            columns = rows[row_index]
            order, cost = _order_edges(columns, start, write, lane, last_write, table)
            if order is None:
                continue
            total = IDLE_COST * (start - state.position) + cost
            if residue is not None and (write - start - residue) % ldpc.BANKS:
                total += RESIDUE_COST * len(columns)
            total += _message_cost(table, pair_start, start, len(columns))
            total += balance * (mean_degree - len(columns))
            if best is None or total < best[0]:
                best = (total, row_index, start, write, order)
        if best is None:
            raise ldpc.ScheduleError(f"code {name}: no row can be placed in lane {lane}")
        _, row_index, start, write, order = best

        # Place the row
        remaining.remove(row_index)
        degree = len(order)
        lanes[lane].extend([None] * (start - state.position))
        for e, column in enumerate(order):
            lanes[lane].append((column, e == degree - 1))
            table.add_read(start + e, column)
            table.add_write(write + e, column)
            last_write[column] = write + e
        for column in order:
            for other in column_rows[column]:
                ready[other] = _ready_start(rows[other], last_write)
        if pair_start:
            table.add_message(start)
        else:
            table.add_message(start + degree - 1 + ldpc.MESSAGE_WRITE_DELAY)
        state.position = start + degree
        state.previous_write = write
        state.previous_degree = degree
        state.rows += 1

    steps = max(len(lane) for lane in lanes)
    for lane in lanes:
        lane.extend([None] * (steps - len(lane)))
    return CodeLayout(name, lanes, sum(len(row) for row in rows))


def place_lanes(name, lane_rows, insert_idle=True):
    """Lay out rows whose lane, order and edge order are given.

    Idle steps go in front of a row when its latency or a column's write needs
    them. Without insert_idle, a row that would need one is refused.
    """
    lanes = [[] for _ in range(ldpc.LANES)]
    last_write = {}
    events = []
    states = [LaneState() for _ in range(ldpc.LANES)]
    cursors = [0] * ldpc.LANES
    for lane_list in lane_rows:
        for row in lane_list:
            check_rows([row], name)
            for column in row:
                last_write[column] = -2
    while True:
        waiting = [lane for lane in range(ldpc.LANES) if cursors[lane] < len(lane_rows[lane])]
        if not waiting:
            break
        lane = min(waiting, key=lambda lane: (states[lane].position, lane))
        state = states[lane]
        columns = lane_rows[lane][cursors[lane]]
        degree = len(columns)
        start = state.position
        write = _write_start(start, degree, state)
        latency = write - (start + degree - 1)
        if latency > ldpc.LATENCY_LIMIT and not insert_idle:
            raise ldpc.ScheduleError(f"code {name}: lane {lane} row {cursors[lane]} (degree {degree}) "
                                     f"would have latency {latency}, over {ldpc.LATENCY_LIMIT}, "
                                     f"without idle steps")
        # Columns in stream order: each read must follow the last write
        for e, column in enumerate(columns):
            start = max(start, last_write[column] + 1 - e)
        if state.previous_write is not None:
            start = max(start, state.previous_write + state.previous_degree - degree + 1 - ldpc.LATENCY_LIMIT)
        if start > state.position and not insert_idle:
            raise ldpc.ScheduleError(f"code {name}: lane {lane} row {cursors[lane]} needs "
                                     f"{start - state.position} idle steps")
        write = _write_start(start, degree, state)
        lanes[lane].extend([None] * (start - state.position))
        for e, column in enumerate(columns):
            lanes[lane].append((column, e == degree - 1))
            last_write[column] = write + e
        state.position = start + degree
        state.previous_write = write
        state.previous_degree = degree
        state.rows += 1
        cursors[lane] += 1
    steps = max(len(lane) for lane in lanes)
    for lane in lanes:
        lane.extend([None] * (steps - len(lane)))
    return CodeLayout(name, lanes, sum(len(row) for lane_list in lane_rows for row in lane_list))


# Stream assembly

def assemble(layout_a, layout_b):
    """Pack both layouts into the code stream and choose the register values."""
    steps_a = layout_a.steps
    steps_b = layout_b.steps
    base_a = 0
    base_b = -(-ldpc.LANES * steps_a // ldpc.ENTRIES_PER_WORD)
    last_entry = ldpc.ENTRIES_PER_WORD * base_b + ldpc.LANES * steps_b
    if last_entry > ldpc.ENTRY_CAPACITY:
        raise ldpc.ScheduleError(f"the schedules need {last_entry} entries with idle steps, over the "
                                 f"{ldpc.ENTRY_CAPACITY} entries of the code memories")
    message_base_a = 0
    message_base_b = ldpc.LANES * layout_a.pairs
    message_end = message_base_b + ldpc.LANES * layout_b.pairs
    if message_end > ldpc.MESSAGE_WORDS:
        raise ldpc.ScheduleError(f"the message words need words 0 to {message_end - 1}, over words 0 to "
                                 f"{ldpc.MESSAGE_WORDS - 1}")
    if steps_a > 2047 or steps_b > 2047:
        raise ldpc.ScheduleError("a code has more than 2,047 steps")

    stream = _stream(((base_a, layout_a), (base_b, layout_b)))
    registers = ldpc.Registers(base_a, steps_a, base_b, steps_b, message_base_a, message_base_b)
    return ldpc.Schedule(stream, registers)


def verify(schedule):
    """Expand the finished schedule and refuse it on any fault."""
    plans = ldpc.plan_schedule(schedule, strict=True)
    for plan in plans:
        hazards = ldpc.column_hazards(plan)
        if hazards:
            column, row_a, row_b, read, write = hazards[0]
            raise ldpc.ScheduleError(f"code {plan.name}: column {column} is read at position {read} "
                                     f"before its write at {write} ({len(hazards)} hazards)")
    return plans


def _stream(placements):
    """Stream words holding layouts at the given base words."""
    idle_entry = ldpc.pack_entry(ldpc.IDLE_COLUMN, False)
    entries = [idle_entry] * ldpc.ENTRY_CAPACITY
    for base, layout in placements:
        for lane, lane_entries in enumerate(layout.lanes):
            for step, entry in enumerate(lane_entries):
                if entry is not None:
                    entries[ldpc.ENTRIES_PER_WORD * base + ldpc.LANES * step + lane] = ldpc.pack_entry(*entry)
    stream = []
    for word in range(ldpc.STREAM_WORDS):
        value = 0
        for slot in range(ldpc.ENTRIES_PER_WORD):
            value |= entries[ldpc.ENTRIES_PER_WORD * word + slot] << (ldpc.ENTRY_BITS * slot)
        stream.append(value)
    return stream


def layout_cycles(layout):
    """Cycles of a later iteration of one code laid out alone."""
    plan = ldpc.plan_code(_stream([(0, layout)]), 0, layout.steps, 0, layout.name, strict=False)
    return plan.iteration_cycles(False)


def _best_layout(rows, name, limit, seed):
    """Try each lag residue and keep the layout with the fewest cycles."""
    best = None
    for residue in RESIDUES:
        layout = schedule_rows(rows, name, limit, residue, seed)
        cycles = layout_cycles(layout)
        if best is None or cycles < best[0]:
            best = (cycles, layout)
    return best[1]


def build_schedule(rows_a, rows_b, seed=0):
    """Schedule code A and code B given as rows of LLR indices."""
    check_rows(rows_a, "A")
    check_rows(rows_b, "B")
    check_capacity(rows_a, rows_b)
    check_message_words(rows_a, rows_b)

    # Share the spare message words between the codes as extra rows a lane
    pairs_a = -(-(-(-len(rows_a) // ldpc.LANES)) // 2)
    pairs_b = -(-(-(-len(rows_b) // ldpc.LANES)) // 2)
    spare = ldpc.MESSAGE_WORDS // ldpc.LANES - pairs_a - pairs_b
    limit_a = 2 * (pairs_a + spare // 2)
    limit_b = 2 * (pairs_b + spare - spare // 2)
    layout_a = _best_layout(rows_a, "A", limit_a, seed)
    layout_b = _best_layout(rows_b, "B", limit_b, seed)
    schedule = assemble(layout_a, layout_b)
    verify(schedule)
    return schedule


def write_files(schedule, stream_path, config_path):
    registers = schedule.registers
    edges_a, edges_b = ldpc.edge_counts(schedule)
    with open(stream_path, "w") as handle:
        for word in schedule.stream:
            handle.write(f"{word:016X}\n")
    values = [registers.code_a_base, registers.code_a_steps, registers.code_b_base, registers.code_b_steps,
              registers.message_base_register(), edges_a, edges_b]
    with open(config_path, "w") as handle:
        for value in values:
            handle.write(f"{value:08X}\n")


def report(schedule):
    """Figures of a schedule as text lines."""
    lines = []
    plans = ldpc.plan_schedule(schedule)
    registers = schedule.registers
    lines.append(f"registers: CODE_A_BASE {registers.code_a_base}, CODE_A_STEPS {registers.code_a_steps}, "
                 f"CODE_B_BASE {registers.code_b_base}, CODE_B_STEPS {registers.code_b_steps}, "
                 f"MESSAGE_BASE 0x{registers.message_base_register():08X}")
    for plan in plans:
        latencies = {}
        for row in plan.rows:
            latencies[row.latency] = latencies.get(row.latency, 0) + 1
        idle = plan.steps * ldpc.LANES - plan.edges
        extra_first = sum(plan.costs_first) - plan.positions
        extra_later = sum(plan.costs_later) - plan.positions
        lines.append(f"code {plan.name}: {plan.edges} edges, {len(plan.rows)} rows, {plan.steps} steps, "
                     f"{idle} idle entries, {plan.positions} positions, stall cycles {extra_first} "
                     f"(first iteration) and {extra_later} (later), iteration cycles "
                     f"{plan.iteration_cycles(True)} and {plan.iteration_cycles(False)}, latencies "
                     f"{dict(sorted(latencies.items()))}")
    for iterations in (1, 5, 20):
        figure = ldpc.edges_per_cycle(schedule, [(iterations, iterations)])
        lines.append(f"ldpc_edges_per_cycle at {iterations} iterations: {figure:.3f}")
    return lines


def _read_code_file(path):
    """A code file holds one row a line, as LLR indices separated by spaces."""
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                rows.append([int(value) for value in line.split()])
    return rows


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Build the LDPC code stream.")
    parser.add_argument("--code-a", help="rows of code A, one row a line, as LLR indices")
    parser.add_argument("--code-b", help="rows of code B, one row a line, as LLR indices")
    parser.add_argument("--stream", help="write the code stream here (1,024 lines of 16 hex digits)")
    parser.add_argument("--config", help="write the register values and edge counts here")
    options = parser.parse_args(arguments)
    try:
        if options.code_a or options.code_b:
            if not (options.code_a and options.code_b):
                raise ldpc.ScheduleError("give both --code-a and --code-b")
            rows_a = _read_code_file(options.code_a)
            rows_b = _read_code_file(options.code_b)
        else:
            import codes
            rows_a = codes.code_a().llr_rows()
            rows_b = codes.code_b().llr_rows()
        schedule = build_schedule(rows_a, rows_b)
    except ldpc.ScheduleError as error:
        print(f"schedule refused: {error}", file=sys.stderr)
        return 1
    for line in report(schedule):
        print(line)
    if options.stream and options.config:
        write_files(schedule, options.stream, options.config)
        print(f"wrote {options.stream} and {options.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
