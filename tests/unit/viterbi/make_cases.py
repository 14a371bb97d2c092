#!/usr/bin/env python3
# Viterbi core unit bench: case generator

"""Write the cases of the Viterbi core unit bench with the reference model's results."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import viterbi  # noqa: E402

FRAME_SYMBOLS = {1: 664, 2: 664, 3: 240, 4: 488, 5: 984, 6: 564}
TIE_SEARCH_LIMIT = 5000


def noisy_symbols(code_bits, rng, esn0_db, amplitude=4.0):
    signal = amplitude * (1.0 - 2.0 * np.asarray(code_bits, dtype=float))
    if esn0_db is not None:
        sigma = np.sqrt(1.0 / (2.0 * 10.0 ** (esn0_db / 10.0)))
        signal = signal + amplitude * sigma * rng.standard_normal(len(signal))
    return [int(value) for value in np.clip(np.rint(signal), -8, 7)]


def coded_frame(signal_type, rng, esn0_db, encoder_state):
    steps = FRAME_SYMBOLS[signal_type] // 2
    bits = [int(bit) for bit in rng.integers(0, 2, size=steps)]
    if signal_type in viterbi.TERMINATED_TYPES:
        bits[-6:] = [0] * 6
        encoder_state = 0
    code_bits, _ = viterbi.encode_frame(bits, signal_type, encoder_state)
    return noisy_symbols(code_bits, rng, esn0_db)


def make_case(note, signal_type, half, symbols, start_state, start_state_valid, acs_units):
    used_state = start_state if start_state_valid else None
    result = viterbi.decode_frame(symbols, signal_type, start_state=used_state, acs_units=acs_units)
    return {
        "note": note,
        "type": signal_type,
        "half": half,
        "start_state": start_state,
        "start_state_valid": int(start_state_valid),
        "symbols": list(symbols),
        "result": result,
    }


def tied_minimum(result):
    metrics = result.final_metrics
    best = metrics[result.traceback_state]
    return sum(1 for value in metrics if value == best) > 1


def build_cases(acs_units, seed):
    rng = np.random.default_rng(seed)
    cases = []
    half = 0

    def add(note, signal_type, symbols, start_state=0, start_state_valid=False):
        nonlocal half
        cases.append(make_case(note, signal_type, half, symbols, start_state, start_state_valid, acs_units))
        half ^= 1

    # Noiseless and noisy frames of every type
    for signal_type in (1, 2, 3, 4, 5, 6):
        for esn0_db in (None, 3.0, 0.0, -2.0):
            state = int(rng.integers(0, 64))
            valid = signal_type in viterbi.CONTINUOUS_TYPES and esn0_db != 0.0
            symbols = coded_frame(signal_type, rng, esn0_db, state)
            add(f"type {signal_type} Es/N0 {esn0_db}", signal_type, symbols, state, valid)

    # A usable stored state that the encoder did not start from
    for signal_type in viterbi.CONTINUOUS_TYPES:
        symbols = coded_frame(signal_type, rng, 1.0, 5)
        add(f"type {signal_type} wrong stored state", signal_type, symbols, 40, True)

    # Symbols without a code: uniform, extreme, constant
    for signal_type in (1, 3, 5, 6):
        symbols = [int(value) for value in rng.integers(-8, 8, size=FRAME_SYMBOLS[signal_type])]
        add(f"type {signal_type} uniform symbols", signal_type, symbols, int(rng.integers(0, 64)), True)
        symbols = [int(value) for value in rng.choice([-8, 7], size=FRAME_SYMBOLS[signal_type])]
        add(f"type {signal_type} extreme symbols", signal_type, symbols)
    for value in (0, -1, 7, -8):
        add(f"type 2 constant symbols {value}", 2, [value] * FRAME_SYMBOLS[2])
        add(f"type 4 constant symbols {value}", 4, [value] * FRAME_SYMBOLS[4])

    # A continuous frame whose least metric is shared by several states
    for attempt in range(TIE_SEARCH_LIMIT):
        symbols = [int(value) for value in rng.choice([-1, 0], size=FRAME_SYMBOLS[6])]
        case = make_case("type 6 tied least metric", 6, half, symbols, 0, False, acs_units)
        if tied_minimum(case["result"]) and case["result"].traceback_state != 0:
            cases.append(case)
            half ^= 1
            break
    else:
        raise SystemExit("no frame with a tied least metric found")

    return cases


def write_cases(cases, path):
    """Write the case count, then for each case whitespace-separated integers:
    type, half, start state, start state valid, symbol count, own steps, cycles, end state and
    traceback state; the symbols (-8 to 7) in LLR index order; the decoded bits; the 64 final
    path metrics; the decision word of each step, in hexadecimal.
    """
    with open(path, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for case in cases:
            result = case["result"]
            header = [case["type"], case["half"], case["start_state"], case["start_state_valid"],
                      len(case["symbols"]), len(result.bits), result.cycles, result.end_state,
                      result.traceback_state]
            handle.write(" ".join(str(value) for value in header) + "\n")
            handle.write(" ".join(str(value) for value in case["symbols"]) + "\n")
            handle.write(" ".join(str(bit) for bit in result.bits) + "\n")
            handle.write(" ".join(str(value) for value in result.final_metrics) + "\n")
            handle.write(" ".join(f"{word:016x}" for word in result.decision_words) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--acs-units", type=int, choices=(16, 32), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("output")
    arguments = parser.parse_args()

    cases = build_cases(arguments.acs_units, arguments.seed)
    write_cases(cases, arguments.output)
    ties = sum(1 for case in cases if case["type"] in viterbi.CONTINUOUS_TYPES and tied_minimum(case["result"]))
    print(f"make_cases: {len(cases)} cases for {arguments.acs_units} ACS units, "
          f"{ties} continuous with a tied least metric, written to {arguments.output}")


if __name__ == "__main__":
    main()
