#!/usr/bin/env python3
# LDPC model self-test

import os
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MODEL = os.path.join(ROOT, "model")
sys.path.insert(0, MODEL)

import codes  # noqa: E402
import ldpc  # noqa: E402
import make_codes  # noqa: E402
import schedule  # noqa: E402

FRAMES_PER_POINT = int(os.environ.get("LDPC_TEST_FRAMES", "24"))
SEARCH_SEEDS = 80

results = []


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def expect_refusal(action, words):
    try:
        action()
    except ldpc.ScheduleError as error:
        text = str(error)
        check(all(word in text for word in words), f"refusal message lacks {words}: {text}")
        return text
    raise AssertionError("no refusal")


def loaded_schedule():
    return make_codes.load_test_schedule()


# Codes and encoder

def test_codes_and_encoder():
    for code in (codes.code_a(), codes.code_b()):
        weights = {}
        for row in code.rows:
            for column in row:
                weights[column] = weights.get(column, 0) + 1
        check(all(weights[c] == 3 for c in range(code.information)), "systematic weight is not 3")
        for j in range(code.checks - 1):
            check(weights[code.information + j] == 2, "parity column weight is not 2")
        check(weights[code.length - 1] == 1, "last parity column weight is not 1")
        check(not code.girth_pairs(), f"code {code.name} has 4-cycles")
        degrees = [len(row) for row in code.rows]
        check(min(degrees) == 2 and max(degrees) == 17, f"code {code.name} degrees {min(degrees)}..{max(degrees)}")
        for seed in range(5):
            information = [(seed * 7 + i * i) % 2 for i in range(code.information)]
            codeword = code.encode(information)
            check(code.is_codeword(codeword), f"code {code.name}: encoder output fails H")
            check(codeword[:code.information] == information, "encoder is not systematic")
        bad = code.encode([0] * code.information)
        bad[0] ^= 1
        check(not code.is_codeword(bad), "syndrome check accepts a flipped bit")
        print(f"  code {code.name}: ({code.length}, {code.information}), {code.edges} edges, "
              f"degrees 2 to 17, no 4-cycles")
    check(codes.code_a().edges == 2999 and codes.code_b().edges == 1369, "edge counts changed")


# Schedule of the test codes

def test_generated_files_current():
    built = make_codes.test_schedule()
    loaded = loaded_schedule()
    check(built.stream == loaded.stream, "code_stream.hex differs from the generator output")
    check(built.registers == loaded.registers, "code_config.hex differs from the generator output")
    for plan in ldpc.plan_schedule(loaded):
        check(not ldpc.column_hazards(plan), f"code {plan.name} reads a column before its write")
        check(max(row.latency for row in plan.rows) <= ldpc.LATENCY_LIMIT, "latency over 9")
        check(max(pair.address for pair in plan.pairs) < ldpc.MESSAGE_WORDS, "message word over 447")
        check(max(row.degree for row in plan.rows) == 17, f"code {plan.name} has no degree-17 row")
        latencies = sorted({row.latency for row in plan.rows})
        print(f"  code {plan.name}: {plan.steps} steps, latencies {latencies}, message words "
              f"{min(p.address for p in plan.pairs)} to {max(p.address for p in plan.pairs)}")
    for plan, code in zip(ldpc.plan_schedule(loaded), (codes.code_a(), codes.code_b())):
        stream_rows = sorted(sorted(row.columns) for row in plan.rows)
        check(stream_rows == sorted(code.llr_rows()), f"code {plan.name}: stream rows differ from the code")
    print("  the rows in the stream are exactly the rows of both codes")
    for line in schedule.report(loaded):
        print("  " + line)
    figure = ldpc.edges_per_cycle(loaded, [(5, 5)])
    check(figure >= 3.4, f"ldpc_edges_per_cycle at 5 iterations is {figure:.3f}")


def test_falling_runs_in_schedule():
    loaded = loaded_schedule()
    runs = 0
    for plan in ldpc.plan_schedule(loaded):
        for lane_rows in plan.lane_rows:
            for first, second in zip(lane_rows, lane_rows[1:]):
                if second.degree < first.degree and second.latency > ldpc.WRITE_LATENCY:
                    runs += 1
    check(runs > 0, "no falling-degree step with added latency")
    print(f"  {runs} rows follow a longer row and wait for its writes")


# Decoding

def test_noiseless_frame():
    loaded = loaded_schedule()
    information_a, information_b, llrs = codes.noisy_frame(1, 99.0, amplitude=7)
    result = ldpc.decode(llrs, loaded)
    check(result.converged_a and result.converged_b, "noiseless frame did not converge")
    check((result.iterations_a, result.iterations_b) == (1, 1), "noiseless frame took more than one iteration")
    check(result.decoded_bits() == information_a + information_b, "noiseless frame decoded wrong")
    check(result.cycles == ldpc.decode_cycles(loaded, 1, 1), "cycle count differs from the formula")
    print(f"  converged in 1 + 1 iterations, {result.cycles} cycles")


def test_noisy_frames():
    loaded = loaded_schedule()
    rates = []
    for es_n0 in (-1.0, 0.0):
        errors = 0
        undetected = 0
        iterations = 0
        counts = []
        started = time.time()
        for seed in range(FRAMES_PER_POINT):
            information_a, information_b, llrs = codes.noisy_frame(1000 + seed, es_n0)
            result = ldpc.decode(llrs, loaded)
            bits = result.decoded_bits()
            wrong_a = bits[:600] != information_a
            wrong_b = bits[600:] != information_b
            errors += wrong_a or wrong_b
            undetected += (wrong_a and result.converged_a) + (wrong_b and result.converged_b)
            iterations += result.iterations_a + result.iterations_b
            counts.append((result.iterations_a, result.iterations_b))
        rate = errors / FRAMES_PER_POINT
        rates.append(rate)
        print(f"  Es/N0 {es_n0:+.1f} dB, symbol amplitude 5, offset 1: frame error rate {rate:.3f} "
              f"({errors} of {FRAMES_PER_POINT}), mean iterations {iterations / (2 * FRAMES_PER_POINT):.1f}, "
              f"converged but wrong {undetected}, {time.time() - started:.0f} s")
        print(f"  ldpc_edges_per_cycle over these frames: {ldpc.edges_per_cycle(loaded, counts):.3f}")
        check(undetected == 0, "a converged code decoded wrong")
    check(rates[1] <= 0.1, f"frame error rate {rates[1]:.3f} at 0 dB")


def _sequential_decode(llrs, loaded, offset=1, limit=50):
    """Plain layered decoding, one row at a time in order of last read."""
    posteriors = [((value + 128) & 0xFF) - 128 for value in llrs]
    outcome = []
    for plan in ldpc.plan_schedule(loaded):
        rows = sorted(plan.rows, key=lambda row: (row.last, row.lane))
        old = {id(row): [0] * row.degree for row in rows}
        iterations, converged = 0, False
        for iteration in range(1, limit + 1):
            iterations = iteration
            good = True
            for row in rows:
                read = [posteriors[column] for column in row.columns]
                q = [max(-127, min(127, p - r)) for p, r in zip(read, old[id(row)])]
                magnitudes = sorted((abs(value), e) for e, value in enumerate(q))
                first, index = magnitudes[0]
                second = magnitudes[1][0]
                if first == 127:
                    index = 0
                m1 = max(0, min(31, first - offset))
                m2 = max(0, min(31, second - offset))
                product = sum(1 for value in q if value < 0) % 2
                if sum(1 for value in read if value < 0) % 2:
                    good = False
                new = []
                for e, value in enumerate(q):
                    magnitude = m2 if e == index else m1
                    negative = product ^ (value < 0)
                    new.append(-magnitude if negative else magnitude)
                for e, column in enumerate(row.columns):
                    posterior = max(-127, min(127, q[e] + new[e]))
                    if (posterior < 0) != (read[e] < 0):
                        good = False
                    posteriors[column] = posterior
                old[id(row)] = new
            if good:
                converged = True
                break
        outcome.append((iterations, converged))
    return posteriors, outcome


def test_matches_sequential_decode():
    loaded = loaded_schedule()
    frames = [codes.noisy_frame(seed, es_n0) for seed, es_n0 in ((21, -1.0), (22, -0.5), (23, 0.0), (24, 1.0))]
    frames.append(codes.flipped_frame(3, 60, 3))
    for information_a, information_b, llrs in frames:
        result = ldpc.decode(llrs, loaded)
        posteriors, outcome = _sequential_decode(llrs, loaded)
        check(result.posteriors == posteriors, "posteriors differ from the row-sequential decoder")
        check(outcome == [(result.iterations_a, result.converged_a), (result.iterations_b, result.converged_b)],
              "iterations differ from the row-sequential decoder")
        print(f"  frame: {result.iterations_a} + {result.iterations_b} iterations, identical posteriors")


def test_cycle_count_and_trace():
    loaded = loaded_schedule()
    _, _, llrs = codes.noisy_frame(7, 0.5)
    result = ldpc.decode(llrs, loaded, trace=True)
    expected = ldpc.decode_cycles(loaded, result.iterations_a, result.iterations_b)
    check(result.cycles == expected, f"cycles {result.cycles} != formula {expected}")
    last = result.trace[-1]
    check(last["cycle"] + last["cost"] == result.cycles, "trace does not end on the cycle count")
    plans = dict((plan.name, plan) for plan in ldpc.plan_schedule(loaded))
    previous_end = None
    for record in result.trace:

        # Recompute the position cost from the trace
        reads = [[] for _ in range(ldpc.BANKS)]
        writes = [[] for _ in range(ldpc.BANKS)]
        for column in record["reads"]:
            if column is not None:
                reads[column % 4].append(column // 8)
        for _, column, _ in record["writes"]:
            writes[column % 4].append(column // 8)
        cost = max(1, len(record["messages"]))
        for bank in range(ldpc.BANKS):
            if set(reads[bank]) & set(writes[bank]):
                cost = max(cost, len(reads[bank]) + len(writes[bank]))
            else:
                cost = max(cost, len(reads[bank]), len(writes[bank]))
        check(cost == record["cost"], f"position cost mismatch at {record['code']} {record['position']}")
        if record["iteration"] == 1:
            check(all(kind == "write" for kind, _, _, _ in record["messages"]), "message read in iteration 1")

        # Check the gap between iterations
        if record["position"] == 0 and previous_end is not None:
            check(record["cycle"] == previous_end + ldpc.ITERATION_GAP, "iteration gap is not 2 cycles")
        previous_end = record["cycle"] + record["cost"]
        check(record["position"] <= plans[record["code"]].end, "position past the iteration end")
    print(f"  {len(result.trace)} positions traced, {result.cycles} cycles for "
          f"{result.iterations_a} + {result.iterations_b} iterations, every position cost recomputed")
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "trace.txt")
        with open(path, "w") as handle:
            handle.write(ldpc.format_trace(result.trace[:50]))
        check(os.path.getsize(path) > 0, "empty trace text")


def test_iteration_limit():
    loaded = loaded_schedule()
    _, _, llrs = codes.noisy_frame(3, -3.0)
    for setting, limit in ((0, 1), (1, 1), (3, 3), (63, 50)):
        result = ldpc.decode(llrs, loaded, ldpc.Settings(max_iterations=setting))
        check(result.iterations_a == limit and not result.converged_a,
              f"MAX_ITERATIONS {setting} ran {result.iterations_a} iterations")
        check(result.cycles == ldpc.decode_cycles(loaded, result.iterations_a, result.iterations_b),
              "cycle count differs from the formula")
    print("  MAX_ITERATIONS 0, 1, 3 and 63 give 1, 1, 3 and 50 iterations on an undecodable frame")


def test_saturated_rows():
    loaded = loaded_schedule()
    found = None
    for flips, spacing in ((60, 3), (60, 1), (20, 1), (40, 3), (60, 7), (80, 3)):
        information_a, information_b, llrs = codes.flipped_frame(3, flips, spacing)
        result = ldpc.decode(llrs, loaded)
        saturated = sum(entry["saturated_rows"] for entry in result.iteration_log)
        if saturated:
            found = (flips, spacing, saturated, result)
            break
    check(found is not None, "no frame gives a row with every |Q| at least 33")
    flips, spacing, saturated, result = found
    check(result.decoded_bits() == information_a + information_b, "frame decoded wrong")
    print(f"  flipped frame (seed 3, {flips} flips, spacing {spacing}): {saturated} row updates with "
          f"min1 - offset over 31, {result.iterations_a} + {result.iterations_b} iterations")
    plans = ldpc.plan_schedule(loaded)
    heavy = sum(1 for plan in plans for row in plan.rows if row.degree == 17)
    check(heavy >= 2, "fewer than two degree-17 rows")
    print(f"  {heavy} degree-17 rows in the schedule")

    # Saturate posteriors with LLRs that the intake cannot produce
    information_a, information_b, llrs = codes.flipped_frame(3, 0, 1, amplitude=120)
    result = ldpc.decode(llrs, loaded)
    check(result.iterations_a == 1 and result.decoded_bits() == information_a + information_b,
          "strong frame decoded wrong")
    check(all(abs(value) == 127 for value in result.posteriors[:1748]), "posteriors not saturated at 127")
    print("  LLRs of +-120 saturate every posterior at +-127")


# Early stop

def _flip_after_earlier_read(records):
    """A write that flips a value that an earlier row read in the same iteration."""
    reads = {}
    for record in records:
        for lane, column, value in record["writes"]:

            # The writer's own read is the last one of the column, so look before it
            earlier = reads.get(column, [])[:-1]
            for position, read_lane, read_value in earlier:
                if (read_value < 0) != (value < 0):
                    return column, position, read_lane, read_value, record["position"], lane, value
        for lane, column in enumerate(record["reads"]):
            if column is not None:
                reads.setdefault(column, []).append((record["position"], lane, record["read_values"][lane]))
    return None


def _find_sign_change_frame(loaded):
    for seed in range(SEARCH_SEEDS):
        for es_n0 in (-0.5, 0.0):
            information_a, information_b, llrs = codes.noisy_frame(seed, es_n0)
            result = ldpc.decode(llrs, loaded)
            for entry in result.iteration_log:
                if not (entry["rows_satisfied"] and entry["sign_changed"]):
                    continue
                traced = ldpc.decode(llrs, loaded, trace=True)
                records = [r for r in traced.trace
                           if r["code"] == entry["code"] and r["iteration"] == entry["iteration"]]
                example = _flip_after_earlier_read(records)
                if example:
                    return seed, es_n0, llrs, result, entry, example
    return None


def test_early_stop_sign_change():
    loaded = loaded_schedule()
    found = _find_sign_change_frame(loaded)
    check(found is not None, f"no frame in {SEARCH_SEEDS} seeds has a later row flip a value that an "
                             f"earlier, satisfied row read")
    seed, es_n0, llrs, result, entry, example = found
    code = codes.code_a() if entry["code"] == "A" else codes.code_b()
    iteration = entry["iteration"]
    print(f"  frame seed {seed} at {es_n0:+.1f} dB: code {entry['code']} iteration {iteration} has every "
          f"row satisfied as read and a posterior that changed sign")
    column, read_position, read_lane, read_value, write_position, lane, value = example
    print(f"  column {column}: a row in lane {read_lane} read {read_value} at position {read_position}, "
          f"a later row in lane {lane} wrote {value} at position {write_position}")

    # Stop at that iteration, as the rule without the sign test would
    stopped = ldpc.decode(llrs, loaded, ldpc.Settings(max_iterations=iteration))
    hard = [1 if value < 0 else 0 for value in stopped.posteriors]
    bits = hard[code.first_index:code.first_index + code.length]
    failing = sum(code.syndrome(bits))
    check(failing > 0, "the hard decisions at that iteration already satisfy every row")
    print(f"  stopping there would leave unsatisfied rows: {failing}")

    # The decoder must go on past that iteration
    iterations = result.iterations_a if entry["code"] == "A" else result.iterations_b
    converged = result.converged_a if entry["code"] == "A" else result.converged_b
    check(iterations > iteration, "the decoder stopped at the iteration with the sign change")
    if converged:
        final = [1 if value < 0 else 0 for value in result.posteriors]
        check(code.is_codeword(final[code.first_index:code.first_index + code.length]),
              "converged code does not satisfy H")
    print(f"  the decoder went on to iteration {iterations} (converged: {converged})")


# Generator refusals

def test_refuses_too_many_entries():
    rows_a = codes.code_a().llr_rows()
    rows_b = codes.code_b().llr_rows()
    extra = [[1200 + (7 * j + 13 * k) % 548 for k in range(4)] for j in range(190)]
    text = expect_refusal(lambda: schedule.build_schedule(rows_a, rows_b + extra), ["5120"])
    print(f"  refused: {text}")


def test_refuses_degree_18():
    rows_a = codes.code_a().llr_rows()
    rows_b = codes.code_b().llr_rows()
    rows_a = [list(row) for row in rows_a]
    rows_a[5] = list(range(1100, 1118))
    text = expect_refusal(lambda: schedule.build_schedule(rows_a, rows_b), ["degree 18", "17"])
    print(f"  refused: {text}")

    # Refuse it from the command line too
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, rows in (("a", rows_a), ("b", rows_b)):
            path = os.path.join(folder, f"code_{name}.txt")
            with open(path, "w") as handle:
                for row in rows:
                    handle.write(" ".join(str(c) for c in row) + "\n")
            paths.append(path)
        command = [sys.executable, os.path.join(MODEL, "schedule.py"), "--code-a", paths[0], "--code-b", paths[1]]
        completed = subprocess.run(command, capture_output=True, text=True, timeout=120)
        check(completed.returncode != 0, "command line accepted a degree-18 row")
        print(f"  command line exit code {completed.returncode}: {completed.stderr.strip()}")


def test_refuses_message_words():
    rows_b = codes.code_b().llr_rows()
    rows_a = [[j, 600 + j] for j in range(600)] + [[j, 601 + j] for j in range(598)]
    text = expect_refusal(lambda: schedule.build_schedule(rows_a, rows_b), ["message words"])
    print(f"  refused: {text}")


def test_latency_of_falling_run():
    latencies = ldpc.write_latencies([11, 8, 5])
    check(latencies == [6, 9, 12], f"latencies {latencies}")
    print(f"  degrees 11, 8, 5 without idle steps: latencies {latencies}")
    lane_rows = [[list(range(0, 44, 4)), list(range(100, 132, 4)), list(range(200, 220, 4))], [], [], []]
    text = expect_refusal(lambda: schedule.place_lanes("A", lane_rows, insert_idle=False), ["latency 12"])
    print(f"  refused without idle steps: {text}")
    layout = schedule.place_lanes("A", lane_rows, insert_idle=True)
    stream = schedule._stream([(0, layout)])
    plan = ldpc.plan_code(stream, 0, layout.steps, 0, "A")
    fixed = [row.latency for row in plan.lane_rows[0]]
    idle = plan.lane_rows[0][2].first - plan.lane_rows[0][1].last - 1
    check(fixed == [6, 9, 9] and idle == 3, f"latencies {fixed} with {idle} idle steps")
    print(f"  with idle steps: {idle} idle steps before the degree-5 row, latencies {fixed}")


# Model input checks

def test_model_refuses_bad_stream():
    loaded = loaded_schedule()
    stream = list(loaded.stream)
    registers = loaded.registers

    # Replace the second entry of lane 0's first row with an idle step
    entry = ldpc.ENTRIES_PER_WORD * registers.code_a_base + ldpc.LANES
    word = entry // ldpc.ENTRIES_PER_WORD
    shift = ldpc.ENTRY_BITS * (entry % ldpc.ENTRIES_PER_WORD)
    stream[word] = (stream[word] & ~(0xFFF << shift)) | (ldpc.IDLE_COLUMN << shift)
    bad = ldpc.Schedule(stream, registers)
    text = expect_refusal(lambda: ldpc.decode([0] * ldpc.HALF_LLRS, bad), ["idle step inside a row"])
    print(f"  refused: {text}")
    with tempfile.TemporaryDirectory() as folder:
        config = os.path.join(folder, "config.hex")
        with open(make_codes.CONFIG_FILE) as source, open(config, "w") as handle:
            lines = source.read().split()
            lines[5] = f"{int(lines[5], 16) + 1:08X}"
            handle.write("\n".join(lines) + "\n")
        text = expect_refusal(lambda: ldpc.load_schedule(make_codes.STREAM_FILE, config), ["edge counts"])
        print(f"  refused: {text}")


TESTS = [
    test_codes_and_encoder,
    test_generated_files_current,
    test_falling_runs_in_schedule,
    test_noiseless_frame,
    test_matches_sequential_decode,
    test_cycle_count_and_trace,
    test_iteration_limit,
    test_saturated_rows,
    test_early_stop_sign_change,
    test_refuses_too_many_entries,
    test_refuses_degree_18,
    test_refuses_message_words,
    test_latency_of_falling_run,
    test_model_refuses_bad_stream,
    test_noisy_frames,
]


def main():
    selected = sys.argv[1:]
    passed = 0
    failed = []
    for test in TESTS:
        if selected and not any(name in test.__name__ for name in selected):
            continue
        print(f"{test.__name__}")
        started = time.time()
        try:
            test()
        except Exception as error:
            failed.append(test.__name__)
            print(f"  FAIL: {type(error).__name__}: {error}")
            continue
        passed += 1
        print(f"  ok ({time.time() - started:.1f} s)")
    if failed:
        print("failed: " + ", ".join(failed))
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
