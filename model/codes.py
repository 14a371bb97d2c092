# Project test codes

import random
from dataclasses import dataclass

import ldpc

# Row degree counts of each code (row 0 has one parity column fewer)
CODE_A_DEGREES = {2: 8, 3: 24, 4: 176, 5: 312, 6: 24, 7: 12, 8: 12, 9: 24, 11: 2, 13: 4, 17: 2}
CODE_B_DEGREES = {2: 4, 3: 10, 4: 76, 5: 149, 6: 10, 7: 6, 8: 6, 9: 10, 13: 2, 17: 1}

CODE_A_SEED = 1200600
CODE_B_SEED = 548274
SYSTEMATIC_WEIGHT = 3
BANKS = ldpc.BANKS


@dataclass
class Code:
    name: str
    length: int
    information: int
    rows: list
    first_index: int

    @property
    def checks(self):
        return self.length - self.information

    @property
    def edges(self):
        return sum(len(row) for row in self.rows)

    def llr_rows(self):
        """Rows with columns given as LLR indices of the half."""
        return [[self.first_index + column for column in row] for row in self.rows]

    def syndrome(self, bits):
        return [sum(bits[column] for column in row) % 2 for row in self.rows]

    def is_codeword(self, bits):
        return not any(self.syndrome(bits))

    def encode(self, information_bits):
        """Systematic encoder: accumulate the parity bits down the dual diagonal."""
        k = self.information
        if len(information_bits) != k:
            raise ValueError(f"code {self.name} takes {k} information bits")
        codeword = list(information_bits) + [0] * self.checks
        parity = 0
        for j, row in enumerate(self.rows):
            for column in row:
                if column < k:
                    parity ^= information_bits[column]
            codeword[k + j] = parity
        return codeword

    def girth_pairs(self):
        """Pairs of rows that share more than one column (4-cycles)."""
        seen = {}
        shared = []
        for j, row in enumerate(self.rows):
            for column in row:
                seen.setdefault(column, []).append(j)
        counts = {}
        for members in seen.values():
            for a in range(len(members)):
                for b in range(a + 1, len(members)):
                    key = (members[a], members[b])
                    counts[key] = counts.get(key, 0) + 1
        for key, count in counts.items():
            if count > 1:
                shared.append(key)
        return shared


def _row_degree_list(degree_counts, checks, rng):
    """Row degrees in row order, shuffled, with an ordinary degree on row 0."""
    degrees = []
    for degree, count in degree_counts.items():
        degrees.extend([degree] * count)
    if len(degrees) != checks:
        raise ValueError(f"degree profile has {len(degrees)} rows, expected {checks}")
    rng.shuffle(degrees)
    swap = degrees.index(5)
    degrees[0], degrees[swap] = degrees[swap], degrees[0]
    return degrees


def _bank_run(degree, first_bank):
    """Bank counts of a row read on rotating banks from first_bank."""
    counts = [degree // BANKS] * BANKS
    for offset in range(degree % BANKS):
        counts[(first_bank + offset) % BANKS] += 1
    return counts


def _systematic_demand(information, checks, degrees, first_index):
    """Systematic sockets of each row by bank.

    Every row gets bank counts that differ by at most one, with the larger counts
    on cyclically adjacent banks, so that it can be read on rotating banks.
    """
    bank_columns = [0] * BANKS
    for column in range(information):
        bank_columns[(first_index + column) % BANKS] += 1
    target = [SYSTEMATIC_WEIGHT * count for count in bank_columns]
    used = [0] * BANKS
    demand = []
    options = []
    for j in range(checks):
        parity = [0] * BANKS
        parity_columns = [information + j] if j == 0 else [information + j - 1, information + j]
        for column in parity_columns:
            parity[(first_index + column) % BANKS] += 1
        degree = degrees[j] - (1 if j == 0 else 0)
        choices = []
        for first_bank in range(BANKS):
            counts = _bank_run(degree, first_bank)
            need = [counts[b] - parity[b] for b in range(BANKS)]
            if min(need) >= 0 and need not in choices:
                choices.append(need)
        if not choices:
            return None

        # Keep the running demand of each bank in proportion to its columns
        fraction = (sum(used) + sum(choices[0])) / sum(target)
        best = min(choices, key=lambda need: sum((used[b] + need[b] - fraction * target[b]) ** 2
                                                 for b in range(BANKS)))
        demand.append(best)
        options.append(choices)
        for b in range(BANKS):
            used[b] += best[b]

    # Move single sockets between banks until every bank meets its target
    for _ in range(4 * checks):
        if used == target:
            return demand
        moved = False
        for j in range(checks):
            for need in options[j]:
                change = [need[b] - demand[j][b] for b in range(BANKS)]
                before = sum(abs(used[b] - target[b]) for b in range(BANKS))
                after = sum(abs(used[b] + change[b] - target[b]) for b in range(BANKS))
                if after < before:
                    for b in range(BANKS):
                        used[b] += change[b]
                    demand[j] = need
                    moved = True
                    break
            if used == target:
                break
        if not moved:
            return None
    return demand if used == target else None


def generate(name, length, information, degree_counts, seed, first_index):
    """Build a code with weight-3 systematic columns and no 4-cycles."""
    checks = length - information
    for attempt in range(200):
        rng = random.Random(seed + attempt)
        degrees = _row_degree_list(degree_counts, checks, rng)
        demand = _systematic_demand(information, checks, degrees, first_index)
        if demand is None:
            continue
        rows = _connect(information, checks, demand, first_index, rng)
        if rows is None:
            continue

        # Append the dual-diagonal parity columns
        for j in range(checks):
            if j > 0:
                rows[j].append(information + j - 1)
            rows[j].append(information + j)
        code = Code(name, length, information, [sorted(row) for row in rows], first_index)
        if code.girth_pairs():
            continue
        return code
    raise RuntimeError(f"code {name}: no construction found")


def _connect(information, checks, demand, first_index, rng):
    remaining = [list(need) for need in demand]
    rows = [[] for _ in range(checks)]
    neighbours = [set() for _ in range(checks)]
    for j in range(checks - 1):
        neighbours[j].add(j + 1)
        neighbours[j + 1].add(j)
    columns = list(range(information))
    rng.shuffle(columns)
    for column in columns:
        bank = (first_index + column) % BANKS
        chosen = []
        for _ in range(SYSTEMATIC_WEIGHT):
            candidates = [j for j in range(checks)
                          if remaining[j][bank] > 0 and j not in chosen
                          and not any(j in neighbours[other] for other in chosen)]
            if not candidates:
                return None

            # Prefer rows with the most open sockets
            weights = [remaining[j][bank] ** 2 for j in candidates]
            chosen.append(rng.choices(candidates, weights)[0])
        for j in chosen:
            remaining[j][bank] -= 1
            rows[j].append(column)
            for other in chosen:
                if other != j:
                    neighbours[j].add(other)
    return rows


_codes = {}


def code_a():
    if "A" not in _codes:
        _codes["A"] = generate("A", ldpc.CODE_A_LENGTH, ldpc.CODE_A_INFORMATION, CODE_A_DEGREES,
                               CODE_A_SEED, ldpc.CODE_A_FIRST)
    return _codes["A"]


def code_b():
    if "B" not in _codes:
        _codes["B"] = generate("B", ldpc.CODE_B_LENGTH, ldpc.CODE_B_INFORMATION, CODE_B_DEGREES,
                               CODE_B_SEED, ldpc.CODE_B_FIRST)
    return _codes["B"]


def encode_frame(information_a, information_b):
    """Codeword bits of both codes placed at their LLR indices (1,748 bits)."""
    bits = [0] * (ldpc.CODE_B_FIRST + ldpc.CODE_B_LENGTH)
    bits[ldpc.CODE_A_FIRST:ldpc.CODE_A_FIRST + ldpc.CODE_A_LENGTH] = code_a().encode(information_a)
    bits[ldpc.CODE_B_FIRST:ldpc.CODE_B_FIRST + ldpc.CODE_B_LENGTH] = code_b().encode(information_b)
    return bits


def noisy_frame(seed, es_n0_db, amplitude=5.0):
    """A random L1C frame through a Gaussian channel, as the half's LLR bytes.

    Each received symbol is amplitude x (1 - 2 bit + noise), rounded and
    clamped to a 4-bit symbol (-8 to 7), then sign-extended. Returns the
    information bits of both codes and the 2,048 signed LLRs of the half.
    """
    rng = random.Random(seed)
    information_a = [rng.randint(0, 1) for _ in range(ldpc.CODE_A_INFORMATION)]
    information_b = [rng.randint(0, 1) for _ in range(ldpc.CODE_B_INFORMATION)]
    bits = encode_frame(information_a, information_b)
    sigma = (2 * 10 ** (es_n0_db / 10)) ** -0.5
    llrs = [0] * ldpc.HALF_LLRS
    for index, bit in enumerate(bits):
        symbol = round(amplitude * (1 - 2 * bit + rng.gauss(0, sigma)))
        llrs[index] = max(-8, min(7, symbol))
    return information_a, information_b, llrs


def flipped_frame(seed, flips, spacing, amplitude=7):
    """A noiseless L1C frame with some code A information symbols inverted.

    Symbol (i x spacing) mod 600 is inverted for i below flips. Such frames take
    several iterations while the rest of the code grows strong, which gives rows
    in which every |Q| is at least 33.
    """
    rng = random.Random(seed)
    information_a = [rng.randint(0, 1) for _ in range(ldpc.CODE_A_INFORMATION)]
    information_b = [rng.randint(0, 1) for _ in range(ldpc.CODE_B_INFORMATION)]
    bits = encode_frame(information_a, information_b)
    llrs = [0] * ldpc.HALF_LLRS
    for index, bit in enumerate(bits):
        llrs[index] = -amplitude if bit else amplitude
    for i in range(flips):
        index = (i * spacing) % ldpc.CODE_A_INFORMATION
        llrs[index] = -llrs[index]
    return information_a, information_b, llrs


if __name__ == "__main__":
    for code in (code_a(), code_b()):
        histogram = {}
        for row in code.rows:
            histogram[len(row)] = histogram.get(len(row), 0) + 1
        print(f"code {code.name}: ({code.length}, {code.information}), {code.edges} edges, "
              f"4-cycles {len(code.girth_pairs())}, row degrees {dict(sorted(histogram.items()))}")
