# LDPC decoder model

from dataclasses import dataclass, field

# Code memory
STREAM_WORDS = 1024
ENTRIES_PER_WORD = 5
ENTRY_CAPACITY = STREAM_WORDS * ENTRIES_PER_WORD
ENTRY_BITS = 12
IDLE_COLUMN = 2047
COLUMN_LIMIT = 1748
LANES = 4
BANKS = 4

# Row and pipeline limits
MIN_DEGREE = 2
MAX_DEGREE = 17
WRITE_LATENCY = 6
LATENCY_LIMIT = 9
MESSAGE_WRITE_DELAY = 5
ITERATION_GAP = 2
MAX_ITERATIONS = 50

# Frame start: code B's first words are read again after the pre-scan, and code A's
# first position begins 10 cycles after the start when no pre-scan runs
SIDE_WORDS = 3
START_CYCLES = 10

# Message memory
MESSAGE_WORDS = 448
MESSAGE_MEMORY_WORDS = 512

# Code placement in the half
CODE_A_FIRST = 0
CODE_A_LENGTH = 1200
CODE_A_INFORMATION = 600
CODE_B_FIRST = 1200
CODE_B_LENGTH = 548
CODE_B_INFORMATION = 274
HALF_LLRS = 2048


class ScheduleError(Exception):
    """A code stream or schedule that the decoder cannot run."""


@dataclass
class Settings:
    max_iterations: int = 50
    offset: int = 1

    def iteration_limit(self):
        return min(max(self.max_iterations, 1), MAX_ITERATIONS)


@dataclass
class Registers:
    code_a_base: int = 0
    code_a_steps: int = 0
    code_b_base: int = 0
    code_b_steps: int = 0
    message_base_a: int = 0
    message_base_b: int = 0

    def message_base_register(self):
        return (self.message_base_b << 16) | self.message_base_a


@dataclass
class Schedule:
    """The contents of both code memories as one stream, and the register values."""
    stream: list
    registers: Registers

    def edge_counts(self):
        return edge_counts(self)


@dataclass
class Row:
    lane: int
    index: int
    first: int
    columns: list
    write: int = 0

    @property
    def degree(self):
        return len(self.columns)

    @property
    def last(self):
        return self.first + len(self.columns) - 1

    @property
    def latency(self):
        return self.write - self.last


@dataclass
class Pair:
    lane: int
    number: int
    address: int
    rows: list
    read_position: int
    write_position: int


@dataclass
class CodePlan:
    """One code's schedule expanded into rows, pairs and per-position events."""
    name: str
    steps: int
    rows: list
    pairs: list
    lane_rows: list
    end: int
    problems: list
    reads_at: list = field(default_factory=list)
    writes_at: list = field(default_factory=list)
    message_reads_at: list = field(default_factory=list)
    message_writes_at: list = field(default_factory=list)
    costs_first: list = field(default_factory=list)
    costs_later: list = field(default_factory=list)

    @property
    def edges(self):
        return sum(row.degree for row in self.rows)

    @property
    def positions(self):
        return self.end + 1

    def iteration_cycles(self, first):
        return sum(self.costs_first if first else self.costs_later)


@dataclass
class DecodeResult:
    posteriors: list
    iterations_a: int
    iterations_b: int
    converged_a: bool
    converged_b: bool
    cycles: int
    trace: list = None
    iteration_log: list = None

    def posterior_bytes(self):
        return bytes(value & 0xFF for value in self.posteriors)

    def decoded_bits(self):
        return decoded_bits(self.posteriors)


# Stream entries

def stream_entry(stream, index):
    if index >= ENTRY_CAPACITY:
        raise ScheduleError(f"entry {index} lies beyond the code memories ({ENTRY_CAPACITY} entries)")
    word = stream[index // ENTRIES_PER_WORD]
    value = (word >> (ENTRY_BITS * (index % ENTRIES_PER_WORD))) & 0xFFF
    return value & 0x7FF, (value >> 11) & 1


def pack_entry(column, row_end):
    return (column & 0x7FF) | ((1 if row_end else 0) << 11)


# Compressed check messages

def pack_row_message(m1, m2, index, sign_bits):
    return m1 | (m2 << 5) | (index << 10) | (sign_bits << 15)


def unpack_row_message(message, degree):
    m1 = message & 0x1F
    m2 = (message >> 5) & 0x1F
    index = (message >> 10) & 0x1F
    values = []
    for e in range(degree):
        magnitude = m2 if e == index else m1
        negative = (message >> (15 + e)) & 1
        values.append(-magnitude if negative else magnitude)
    return values


def write_latencies(degrees, idle_before=None):
    """Latency w(k) - r(k) of each row of one lane for the given degrees and idle steps."""
    latencies = []
    position = 0
    previous_write = None
    previous_degree = 0
    for k, degree in enumerate(degrees):
        if idle_before:
            position += idle_before[k]
        last = position + degree - 1
        write = last + WRITE_LATENCY
        if previous_write is not None:
            write = max(write, previous_write + previous_degree)
        latencies.append(write - last)
        previous_write = write
        previous_degree = degree
        position = last + 1
    return latencies


# Schedule expansion

def plan_code(stream, base, steps, message_base, name="A", strict=True):
    """Expand one code's schedule. With strict, a fault raises ScheduleError."""
    problems = []
    if steps < 1:
        raise ScheduleError(f"code {name}: a code needs at least one step")
    first_entry = ENTRIES_PER_WORD * base
    if first_entry + LANES * steps > ENTRY_CAPACITY:
        raise ScheduleError(f"code {name}: entries {first_entry} to {first_entry + LANES * steps - 1} "
                            f"exceed the {ENTRY_CAPACITY} entries of the code memories")

    # Split each lane into rows
    rows = []
    lane_rows = [[] for _ in range(LANES)]
    for lane in range(LANES):
        current = []
        start = None
        for step in range(steps):
            column, row_end = stream_entry(stream, first_entry + LANES * step + lane)
            if column == IDLE_COLUMN:
                if row_end:
                    raise ScheduleError(f"code {name}: lane {lane} step {step}: row end flag on an idle step")
                if current:
                    raise ScheduleError(f"code {name}: lane {lane} step {step}: idle step inside a row")
                continue
            if column >= COLUMN_LIMIT:
                raise ScheduleError(f"code {name}: lane {lane} step {step}: column {column} outside the half")
            if not current:
                start = step
            current.append(column)
            if row_end:
                if not MIN_DEGREE <= len(current) <= MAX_DEGREE:
                    raise ScheduleError(f"code {name}: lane {lane} step {step}: row of degree {len(current)} "
                                        f"(allowed {MIN_DEGREE} to {MAX_DEGREE})")
                row = Row(lane, len(lane_rows[lane]), start, current)
                lane_rows[lane].append(row)
                current = []
        if current:
            raise ScheduleError(f"code {name}: lane {lane} ends inside a row")

    # Write-back positions
    end = steps - 1
    for lane in range(LANES):
        previous = None
        for row in lane_rows[lane]:
            row.write = row.last + WRITE_LATENCY
            if previous is not None:
                row.write = max(row.write, previous.write + previous.degree)
            if row.latency > LATENCY_LIMIT:
                problems.append(f"code {name}: lane {lane} row {row.index} (degree {row.degree}, last read "
                                f"at position {row.last}) has latency {row.latency}, over {LATENCY_LIMIT}")
            end = max(end, row.write + row.degree - 1)
            previous = row
    for lane in range(LANES):
        rows.extend(lane_rows[lane])
    rows.sort(key=lambda row: (row.first, row.lane))

    # Message pairs
    pairs = []
    for lane in range(LANES):
        lane_list = lane_rows[lane]
        for number in range((len(lane_list) + 1) // 2):
            members = lane_list[2 * number:2 * number + 2]
            address = message_base + LANES * number + lane
            if address >= MESSAGE_WORDS:
                problems.append(f"code {name}: lane {lane} pair {number} needs message word {address}, "
                                f"outside words 0 to {MESSAGE_WORDS - 1}")
            pairs.append(Pair(lane, number, address, members, members[0].first,
                              members[-1].last + MESSAGE_WRITE_DELAY))

    if strict and problems:
        raise ScheduleError("; ".join(problems))

    plan = CodePlan(name, steps, rows, pairs, lane_rows, end, problems)
    _build_events(plan)
    return plan


def _build_events(plan):
    positions = plan.end + 1
    plan.reads_at = [[] for _ in range(positions)]
    plan.writes_at = [[] for _ in range(positions)]
    plan.message_reads_at = [[] for _ in range(positions)]
    plan.message_writes_at = [[] for _ in range(positions)]
    for row in plan.rows:
        for e, column in enumerate(row.columns):
            plan.reads_at[row.first + e].append((row.lane, row, e))
            plan.writes_at[row.write + e].append((row.lane, row, e))
    for pair in plan.pairs:
        plan.message_reads_at[pair.read_position].append(pair)
        plan.message_writes_at[pair.write_position].append(pair)
    for events in plan.reads_at + plan.writes_at:
        events.sort(key=lambda event: event[0])
    plan.costs_first = [position_cost(plan, p, False) for p in range(positions)]
    plan.costs_later = [position_cost(plan, p, True) for p in range(positions)]


def position_cost(plan, position, message_reads):
    """Cycles of one position: max(1, bank costs, message accesses)."""
    reads = [[] for _ in range(BANKS)]
    writes = [[] for _ in range(BANKS)]
    for _, row, e in plan.reads_at[position]:
        column = row.columns[e]
        reads[column % BANKS].append(column // 8)
    for _, row, e in plan.writes_at[position]:
        column = row.columns[e]
        writes[column % BANKS].append(column // 8)
    cost = 1
    for bank in range(BANKS):
        if set(reads[bank]) & set(writes[bank]):
            bank_cost = len(reads[bank]) + len(writes[bank])
        else:
            bank_cost = max(len(reads[bank]), len(writes[bank]))
        cost = max(cost, bank_cost)
    accesses = len(plan.message_writes_at[position])
    if message_reads:
        accesses += len(plan.message_reads_at[position])
    return max(cost, accesses)


def plan_schedule(schedule, strict=True):
    registers = schedule.registers
    plan_a = plan_code(schedule.stream, registers.code_a_base, registers.code_a_steps,
                       registers.message_base_a, "A", strict)
    plan_b = plan_code(schedule.stream, registers.code_b_base, registers.code_b_steps,
                       registers.message_base_b, "B", strict)
    return plan_a, plan_b


_plan_cache = {}


def _plans(schedule):
    key = (tuple(schedule.stream), tuple(vars(schedule.registers).values()))
    if key not in _plan_cache:
        if len(_plan_cache) > 8:
            _plan_cache.clear()
        _plan_cache[key] = plan_schedule(schedule)
    return _plan_cache[key]


# Hazards

def column_hazards(plan):
    """Reads of a column before an earlier row's write of it, within one iteration."""
    accesses = {}
    for row in plan.rows:
        for e, column in enumerate(row.columns):
            accesses.setdefault(column, []).append((row.first + e, row.write + e, row))
    hazards = []
    for column, events in accesses.items():
        events.sort(key=lambda event: (event[0], event[2].lane))
        for (read_a, write_a, row_a), (read_b, _, row_b) in zip(events, events[1:]):
            if read_b < write_a:
                hazards.append((column, row_a, row_b, read_b, write_a))
    return hazards


# Counts and throughput

def edge_counts(schedule):
    plan_a, plan_b = _plans(schedule)
    return plan_a.edges, plan_b.edges


def iteration_cycles(schedule):
    """Cycles of a first and of a later iteration of each code, gaps excluded."""
    plan_a, plan_b = _plans(schedule)
    return {
        "A": (plan_a.iteration_cycles(True), plan_a.iteration_cycles(False)),
        "B": (plan_b.iteration_cycles(True), plan_b.iteration_cycles(False)),
    }


def decode_cycles(schedule, iterations_a, iterations_b):
    """Decode cycle count of a frame; it depends only on the iteration counts."""
    cycles = iteration_cycles(schedule)
    total = 0
    for name, iterations in (("A", iterations_a), ("B", iterations_b)):
        first, later = cycles[name]
        total += first + later * (iterations - 1)
    return total + ITERATION_GAP * (iterations_a + iterations_b - 1)


def stream_words(steps):
    """Stream words of one iteration of a code; a code of 0 or 1 steps still takes one word."""
    return max(1, -(-LANES * steps // ENTRIES_PER_WORD))


def prescan_cycles(schedule):
    """Cycles of the pre-scan: every word of code A, every word of code B, then code B's first words."""
    registers = schedule.registers
    return stream_words(registers.code_a_steps) + stream_words(registers.code_b_steps) + SIDE_WORDS


def start_cycles(schedule, prescan):
    """Cycles from the cycle in which the frame controller starts the decoder to code A's first position."""
    return START_CYCLES + (prescan_cycles(schedule) if prescan else 0)


def edges_per_cycle(schedule, iteration_pairs):
    """ldpc_edges_per_cycle over frames given as (iterations A, iterations B)."""
    edges_a, edges_b = edge_counts(schedule)
    edges = sum(edges_a * a + edges_b * b for a, b in iteration_pairs)
    cycles = sum(decode_cycles(schedule, a, b) for a, b in iteration_pairs)
    return edges / cycles


# Decoding

def _signed(value):
    return ((int(value) + 128) & 0xFF) - 128


def _saturate(value):
    return -127 if value < -127 else (127 if value > 127 else value)


def _clip(value):
    return 0 if value < 0 else (31 if value > 31 else value)


def decoded_bits(posteriors):
    """Hard decisions of the systematic bits: indices 0 to 599, then 1,200 to 1,473."""
    indices = list(range(CODE_A_FIRST, CODE_A_FIRST + CODE_A_INFORMATION))
    indices += list(range(CODE_B_FIRST, CODE_B_FIRST + CODE_B_INFORMATION))
    return [1 if posteriors[i] < 0 else 0 for i in indices]


def decode(llr_half, schedule, settings=None, trace=False):
    """Decode code A and then code B in place on a copy of the half's 2,048 LLR bytes.

    llr_half holds signed values or raw bytes. The result holds the posteriors as
    signed values, the iterations and convergence of each code, the decode cycle
    count and, with trace, one record per position.
    """
    if settings is None:
        settings = Settings()
    if len(llr_half) != HALF_LLRS:
        raise ValueError(f"the half holds {HALF_LLRS} LLRs, got {len(llr_half)}")
    if not 0 <= settings.offset <= 3:
        raise ValueError("offset must be 0 to 3")
    posteriors = [_signed(value) for value in llr_half]
    plans = _plans(schedule)
    messages = {}
    records = [] if trace else None
    log = []
    limit = settings.iteration_limit()
    cycle = 0
    outcome = []
    for plan in plans:
        converged = False
        iterations = 0
        for iteration in range(1, limit + 1):
            if cycle:
                cycle += ITERATION_GAP
            passed, satisfied, changed, cycle, saturated = _run_iteration(
                plan, iteration, posteriors, messages, settings.offset, cycle, records)
            iterations = iteration
            log.append({"code": plan.name, "iteration": iteration, "rows_satisfied": satisfied,
                        "sign_changed": changed, "passed": passed, "saturated_rows": saturated,
                        "end_cycle": cycle})
            if passed:
                converged = True
                break
        outcome.append((iterations, converged))
    return DecodeResult(posteriors, outcome[0][0], outcome[1][0], outcome[0][1], outcome[1][1],
                        cycle, records, log)


def _run_iteration(plan, iteration, posteriors, messages, offset, cycle, records):
    first = iteration == 1
    row_state = {}
    all_satisfied = True
    sign_changed = False
    saturated = 0
    costs = plan.costs_first if first else plan.costs_later
    for position in range(plan.end + 1):
        record = None
        if records is not None:
            record = {"code": plan.name, "iteration": iteration, "position": position, "cycle": cycle,
                      "cost": costs[position], "reads": [None] * LANES, "read_values": [None] * LANES,
                      "writes": [], "messages": []}

        # Apply writes in lane order
        for lane, row, e in plan.writes_at[position]:
            state = row_state[id(row)]
            value = state["new"][e]
            column = row.columns[e]
            if (value < 0) != (state["read"][e] < 0):
                sign_changed = True
            posteriors[column] = value
            if record is not None:
                record["writes"].append((lane, column, value))

        # Message writes and reads
        for pair in plan.message_writes_at[position]:
            word = 0
            for slot, row in enumerate(pair.rows):
                word |= row_state[id(row)]["message"] << (32 * slot)
            messages[pair.address] = word
            if record is not None:
                record["messages"].append(("write", pair.lane, pair.address, word))
        for pair in plan.message_reads_at[position]:
            if first:
                for row in pair.rows:
                    row_state[id(row)] = _new_row_state(row, None)
                continue
            word = messages.get(pair.address, 0)
            for slot, row in enumerate(pair.rows):
                old = unpack_row_message((word >> (32 * slot)) & 0xFFFFFFFF, row.degree)
                row_state[id(row)] = _new_row_state(row, old)
            if record is not None:
                record["messages"].append(("read", pair.lane, pair.address, word))

        # Reads and check-node update
        for lane, row, e in plan.reads_at[position]:
            state = row_state[id(row)]
            column = row.columns[e]
            value = posteriors[column]
            if record is not None:
                record["reads"][lane] = column
                record["read_values"][lane] = value
            _read_edge(state, e, value)
            if e == row.degree - 1:
                if not _finish_row(state, row.degree, offset):
                    all_satisfied = False
                if state["saturated"]:
                    saturated += 1

        if record is not None:
            records.append(record)
        cycle += costs[position]
    passed = all_satisfied and not sign_changed
    return passed, all_satisfied, sign_changed, cycle, saturated


def _new_row_state(row, old):
    degree = row.degree
    return {"old": old if old is not None else [0] * degree, "read": [0] * degree, "q": [0] * degree,
            "min1": 127, "min2": 127, "index": 0, "new": None, "message": 0}


def _read_edge(state, e, value):
    state["read"][e] = value
    q = _saturate(value - state["old"][e])
    state["q"][e] = q
    magnitude = -q if q < 0 else q
    if magnitude < state["min1"]:
        state["min2"] = state["min1"]
        state["min1"] = magnitude
        state["index"] = e
    elif magnitude < state["min2"]:
        state["min2"] = magnitude


def _finish_row(state, degree, offset):
    q_values = state["q"]
    product = 0
    parity = 0
    for e in range(degree):
        if q_values[e] < 0:
            product ^= 1
        if state["read"][e] < 0:
            parity ^= 1
    m1 = _clip(state["min1"] - offset)
    m2 = _clip(state["min2"] - offset)
    index = state["index"]
    new_values = []
    sign_bits = 0
    for e in range(degree):
        negative = product ^ (1 if q_values[e] < 0 else 0)
        magnitude = m2 if e == index else m1
        sign_bits |= negative << e
        new_values.append(_saturate(q_values[e] + (-magnitude if negative else magnitude)))
    state["new"] = new_values
    state["message"] = pack_row_message(m1, m2, index, sign_bits)
    state["saturated"] = state["min1"] - offset > 31
    return parity == 0


# Trace output

def format_trace(records):
    """One text line per position for comparison with a simulation."""
    lines = []
    for record in records:
        reads = " ".join("-" if column is None else str(column) for column in record["reads"])
        writes = " ".join(f"{lane}:{column}={value}" for lane, column, value in record["writes"])
        messages = " ".join(f"{kind[0]}{lane}@{address}" for kind, lane, address, _ in record["messages"])
        lines.append(f"{record['code']} it={record['iteration']} pos={record['position']} "
                     f"cycle={record['cycle']} cost={record['cost']} reads=[{reads}] "
                     f"writes=[{writes}] msg=[{messages}]")
    return "\n".join(lines)


# Hex files

def load_schedule(stream_path, config_path):
    """Read code_stream.hex and code_config.hex back into a Schedule."""
    with open(stream_path) as handle:
        stream = [int(line, 16) for line in handle if line.strip()]
    with open(config_path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    if len(stream) != STREAM_WORDS:
        raise ScheduleError(f"{stream_path}: {len(stream)} words, expected {STREAM_WORDS}")
    if len(values) != 7:
        raise ScheduleError(f"{config_path}: {len(values)} values, expected 7")
    registers = Registers(values[0], values[1], values[2], values[3],
                          values[4] & 0x1FF, (values[4] >> 16) & 0x1FF)
    schedule = Schedule(stream, registers)
    if (values[5], values[6]) != edge_counts(schedule):
        raise ScheduleError(f"{config_path}: edge counts {values[5]}, {values[6]} do not match the stream")
    return schedule
