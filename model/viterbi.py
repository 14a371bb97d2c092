# K=7 convolutional code

import os
import re
from dataclasses import dataclass

import numpy as np

STATES = 64
G1 = 0o171
G2 = 0o133
METRIC_MODULUS = 1024
START_PENALTY = 256
LOOKAHEAD_SYMBOLS = 64


def package_acs_units():
    """ACS_UNITS as the RTL package sets it"""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "nav_decoder_pkg.sv")
    with open(path) as package:
        match = re.search(r"localparam\s+int\s+ACS_UNITS\s*=\s*(\d+)\s*;", package.read())
    if match is None:
        raise RuntimeError(f"ACS_UNITS not found in {path}")
    return int(match.group(1))


DEFAULT_ACS_UNITS = package_acs_units()

# Signal types by code
CONTINUOUS_TYPES = (1, 2, 6)
TERMINATED_TYPES = (3, 4, 5)

# Decoded bits of a frame's own trellis steps
OWN_STEPS = {1: 300, 2: 300, 3: 120, 4: 244, 5: 492, 6: 250}


def parity(value):
    return bin(value).count("1") & 1


def inverts_g2(signal_type):
    return signal_type in TERMINATED_TYPES


def branch_outputs(register, invert_g2):
    """Return (c1, c2) for the 7-bit register 64 b + p."""
    return parity(register & G1), parity(register & G2) ^ int(invert_g2)


def encode(bits, invert_g2=False, state=0):
    """Return (symbols as 0/1, end state) for bits from the given start state."""
    symbols = []
    for bit in bits:
        register = 64 * (int(bit) & 1) + state
        c1, c2 = branch_outputs(register, invert_g2)
        symbols.append(c1)
        symbols.append(c2)
        state = register >> 1
    return symbols, state


def encode_frame(bits, signal_type, state=0):
    return encode(bits, inverts_g2(signal_type), state)


def metric_less(a, b):
    """Modular compare: a is less than b when bit 9 of (a - b) mod 1024 is 1."""
    return (((a - b) % METRIC_MODULUS) >> 9) & 1 == 1


# Trellis tables, indexed by new state
_NEW_STATE = np.arange(STATES)
_PREDECESSOR0 = 2 * (_NEW_STATE % 32)
_PREDECESSOR1 = _PREDECESSOR0 + 1
_INPUT_BIT = _NEW_STATE // 32


def _expected_tables(invert_g2):
    tables = []
    for predecessors in (_PREDECESSOR0, _PREDECESSOR1):
        registers = 64 * _INPUT_BIT + predecessors
        c1 = np.array([parity(int(r) & G1) for r in registers], dtype=np.int64)
        c2 = np.array([parity(int(r) & G2) ^ int(invert_g2) for r in registers], dtype=np.int64)
        tables.append((c1, c2))
    return tables


_EXPECTED = {False: _expected_tables(False), True: _expected_tables(True)}


def symbol_cost(expected_bit, symbol):
    """Cost of a 4-bit symbol against an expected bit: 7 - y for 0, y + 8 for 1."""
    return np.where(expected_bit == 0, 7 - symbol, symbol + 8)


@dataclass
class ViterbiResult:
    bits: list
    end_state: int
    cycles: int
    steps: int
    final_metrics: list
    traceback_state: int
    decision_words: list

    def decision(self, step, state):
        return (self.decision_words[step] >> state) & 1


def start_metrics(terminated, start_state):
    if terminated:
        start_state = 0
    if start_state is None:
        return np.zeros(STATES, dtype=np.int64)
    metrics = np.full(STATES, START_PENALTY, dtype=np.int64)
    metrics[start_state] = 0
    return metrics


def least_metric_state(metrics):
    """Return the state of least metric, the lowest state number on a tie."""
    best = 0
    for state in range(1, STATES):
        if metric_less(int(metrics[state]), int(metrics[best])):
            best = state
    return best


def decode(symbols, terminated, invert_g2, start_state=None, own_steps=None,
           acs_units=DEFAULT_ACS_UNITS):
    """Decode 4-bit symbols in trellis order (symbol 2t is c1 of step t).

    terminated: start from state 0 and trace back from state 0.
    Otherwise start from start_state (None: every state 0) and trace back from the least metric.
    own_steps: the number of leading steps whose bits are returned (default all).
    """
    if len(symbols) % 2:
        raise ValueError("odd symbol count")
    if acs_units not in (16, 32):
        raise ValueError("ACS_UNITS must be 16 or 32")
    steps = len(symbols) // 2
    if own_steps is None:
        own_steps = steps
    y = np.asarray(symbols, dtype=np.int64)
    if y.min(initial=0) < -8 or y.max(initial=0) > 7:
        raise ValueError("symbols must lie in -8..7")
    (c1_upper, c2_upper), (c1_lower, c2_lower) = _EXPECTED[bool(invert_g2)]

    # Forward pass
    metrics = start_metrics(terminated, start_state)
    decisions = np.zeros((steps, STATES), dtype=np.int64)
    for step in range(steps):
        y1 = y[2 * step]
        y2 = y[2 * step + 1]
        upper = (metrics[_PREDECESSOR0] + symbol_cost(c1_upper, y1) + symbol_cost(c2_upper, y2)) % METRIC_MODULUS
        lower = (metrics[_PREDECESSOR1] + symbol_cost(c1_lower, y1) + symbol_cost(c2_lower, y2)) % METRIC_MODULUS
        decision = (((lower - upper) % METRIC_MODULUS) >> 9) & 1
        decisions[step] = decision
        metrics = np.where(decision == 1, lower, upper)

    # Traceback
    state = 0 if terminated else least_metric_state(metrics)
    traceback_state = state
    bits = [0] * steps
    end_state = 0
    for step in range(steps - 1, -1, -1):
        if step == own_steps - 1:
            end_state = state
        bits[step] = state >> 5
        state = 2 * (state % 32) + int(decisions[step, state])

    # Decision words, bit n for state n
    weights = [1 << state for state in range(STATES)]
    decision_words = [sum(weight for weight, bit in zip(weights, row) if bit) for row in decisions.tolist()]

    cycles = steps * STATES // acs_units
    return ViterbiResult(bits=bits[:own_steps], end_state=end_state, cycles=cycles, steps=steps,
                         final_metrics=[int(m) for m in metrics], traceback_state=traceback_state,
                         decision_words=decision_words)


def decode_frame(symbols, signal_type, start_state=None, acs_units=DEFAULT_ACS_UNITS):
    """Decode a frame's LLRs (indices 0 to symbols - 1) as the signal type defines."""
    terminated = signal_type in TERMINATED_TYPES
    return decode(symbols, terminated, inverts_g2(signal_type),
                  start_state=None if terminated else start_state,
                  own_steps=OWN_STEPS[signal_type], acs_units=acs_units)
