"""Reference model of the Criffel-LRC solver, one image row at a time."""

import numpy as np

W = 1920
S = 480
STRIPES = 4
D = 48
WORDS = S // 4
NO_SECOND = 127
BIG = 1 << 12

PENDING = 0
VALID = 1
VALID_SEAM = 2
INVALID = 3

OCCLUDED = 1
MISMATCH = 2
UNFILLED = 3

CONFIG_RESET = 0x00010803
CENSUS_MASK = (1 << 24) - 1

_POPCOUNT8 = np.array([bin(i).count("1") for i in range(256)], dtype=np.int32)


def popcount24(values):
    values = np.asarray(values, dtype=np.int64)
    return (_POPCOUNT8[values & 0xFF]
            + _POPCOUNT8[(values >> 8) & 0xFF]
            + _POPCOUNT8[(values >> 16) & 0xFF])


def decode_config(word):
    passes = 3 if (word & 3) == 3 else 2
    margin = (word >> 8) & 0x7F
    tolerance = (word >> 16) & 1
    return passes, margin, tolerance


def encode_config(passes=3, margin=8, tolerance=1):
    return (passes & 3) | ((margin & 0x7F) << 8) | ((tolerance & 1) << 16)


def cost_table(left, right):
    """C[x, d] for every candidate, BIG elsewhere."""
    left = np.asarray(left, dtype=np.int64) & CENSUS_MASK
    right = np.asarray(right, dtype=np.int64) & CENSUS_MASK
    assert left.shape == (W,) and right.shape == (W,)

    # columns -2 .. W+1 of the left census, zero outside the image
    pad = 2 + D
    left_pad = np.zeros(W + 2 * pad, dtype=np.int64)
    right_pad = np.zeros(W + 2 * pad, dtype=np.int64)
    left_pad[pad:pad + W] = left
    right_pad[pad:pad + W] = right

    span = np.arange(-2, W + 2)
    table = np.full((W, D), BIG, dtype=np.int32)
    for d in range(D):
        pixel = popcount24(left_pad[span + pad] ^ right_pad[span - d + pad])
        window = np.convolve(pixel, np.ones(5, dtype=np.int32), mode="valid")
        table[:, d] = window
    columns = np.arange(W)[:, None]
    table[columns - np.arange(D)[None, :] < 0] = BIG
    return table


def best_two(costs, count):
    """Best and second-best index per row; ties go to the lower index."""
    first = np.argmin(costs, axis=1)
    rows = np.arange(costs.shape[0])
    first_cost = costs[rows, first]
    rest = costs.copy()
    rest[rows, first] = BIG
    second = np.argmin(rest, axis=1)
    second_cost = rest[rows, second]
    single = count == 1
    second = np.where(single, first, second)
    second_cost = np.where(single, NO_SECOND, second_cost)
    return first, first_cost, second, second_cost


class Candidates:
    """Left and right candidates of one row."""

    def __init__(self, d1, c1, d2, c2, e1, k1=None, e2=None, k2=None):
        self.d1 = np.asarray(d1, dtype=np.int32)
        self.c1 = np.asarray(c1, dtype=np.int32)
        self.d2 = np.asarray(d2, dtype=np.int32)
        self.c2 = np.asarray(c2, dtype=np.int32)
        self.e1 = np.asarray(e1, dtype=np.int32)
        self.k1 = k1
        self.e2 = e2
        self.k2 = k2


def candidates(left, right):
    table = cost_table(left, right)
    x = np.arange(W)
    left_count = np.minimum(x + 1, D)
    d1, c1, d2, c2 = best_two(table, left_count)

    # right pixel r sees the diagonal (r + e, e)
    diagonal = np.full((W, D), BIG, dtype=np.int32)
    for e in range(D):
        diagonal[:W - e, e] = table[e:, e]
    right_count = np.minimum(W - x, D)
    e1, k1, e2, k2 = best_two(diagonal, right_count)
    return Candidates(d1, c1, d2, c2, e1, k1, e2, k2)


class Solver:
    """Claim and confirm passes, seam steps, labelling and fill of one row."""

    def __init__(self, cand, passes=3, margin=8, tolerance=1):
        self.cand = cand
        self.passes = passes
        self.margin = margin
        self.tolerance = tolerance
        self.state = np.full(W, PENDING, dtype=np.int32)
        self.d = cand.d1.copy()
        self.second = np.zeros(W, dtype=bool)
        self.reason = np.zeros(W, dtype=np.int32)
        self.claim = np.full(W, -1, dtype=np.int32)
        self.events = {}
        self.trace = None

    def count(self, name, where=None):
        self.events[name] = self.events.get(name, 0) + 1
        if where is not None:
            key = "%s@%d" % (name, where)
            self.events[key] = self.events.get(key, 0) + 1

    def log(self, *fields):
        if self.trace is not None:
            self.trace.append(fields)

    def consistent(self, d, r):
        return abs(d - int(self.cand.e1[r])) <= self.tolerance

    def fail(self, x, reason, step):
        self.reason[x] = reason
        cand = self.cand
        has_second = x > 0
        if (not self.second[x] and has_second
                and int(cand.c2[x]) <= int(cand.c1[x]) + self.margin):
            self.second[x] = True
            self.d[x] = cand.d2[x]
            self.state[x] = PENDING
            self.count("fallback")
            self.log(step, "fallback", x, int(cand.d2[x]), reason)
        else:
            self.state[x] = INVALID
            self.count("invalid_second" if self.second[x] else "invalid_first")
            self.log(step, "invalid", x, reason)

    def visit(self, x, stripe, confirm, step):
        state = self.state[x]
        if state == INVALID:
            return
        d = int(self.d[x])
        r = x - d
        if r < S * stripe:
            self.count("partner_west")
            return
        cons = self.consistent(d, r)
        claim = int(self.claim[r])
        own = claim == d

        if state == VALID:
            if not own:
                self.count("claim_lost")
                self.fail(x, OCCLUDED, step)
            return
        if state == VALID_SEAM:
            return

        if not cons:
            self.count("mismatch")
            self.fail(x, MISMATCH, step)
            return
        if confirm:
            self.count("confirm_fail")
            self.fail(x, OCCLUDED, step)
            return
        e1 = int(self.cand.e1[r])
        if claim < 0 or abs(d - e1) < abs(claim - e1):
            if claim >= 0:
                self.count("steal")
                self.log(step, "steal", x, r, claim, d)
            else:
                self.count("claim")
            self.claim[r] = d
            self.state[x] = VALID
            return
        self.count("occluded")
        self.fail(x, OCCLUDED, step)

    def seam_step(self, step, last):
        for k in range(1, STRIPES):
            b = S * k
            for x in range(b, b + D):
                state = self.state[x]
                if state not in (PENDING, VALID_SEAM):
                    continue
                d = int(self.d[x])
                r = x - d
                if r >= b:
                    continue
                if state == VALID_SEAM:
                    continue
                if self.consistent(d, r):
                    self.state[x] = VALID_SEAM
                    self.count("seam_valid", k)
                    if last:
                        self.count("seam_valid_last")
                    if self.second[x]:
                        self.count("seam_valid_second")
                else:
                    self.count("seam_mismatch", k)
                    self.fail(x, MISMATCH, step)

            for r in range(b - S, b):
                e1 = int(self.cand.e1[r])
                x = r + e1
                if x < b or self.claim[r] >= 0:
                    if x >= b:
                        self.count("right_check_claimed", k)
                    continue
                if self.state[x] in (VALID, VALID_SEAM) and self.consistent(int(self.d[x]), r):
                    self.claim[r] = self.d[x]
                    self.count("right_claim", k)
                else:
                    self.count("right_refused", k)

    def run(self):
        for p in range(1, self.passes + 1):
            confirm = p == self.passes
            for k in range(STRIPES):
                for x in range(S * k, S * k + S):
                    self.visit(x, k, confirm, p)
            self.seam_step(p, confirm)
        for x in range(W):
            if self.state[x] == PENDING:
                self.count("pending_end")
                assert self.reason[x] != 0
        return self.label()

    def label(self):
        left_valid = (self.state == VALID) | (self.state == VALID_SEAM)
        left_label = np.where(left_valid, 0, self.reason)
        left_disp = np.where(left_valid, self.d, 0)
        right_valid = self.claim >= 0
        right_label = np.where(right_valid, 0, OCCLUDED)
        right_disp = np.where(right_valid, self.cand.e1, 0)
        left = fill(left_valid, left_label, left_disp)
        right = fill(right_valid, right_label, right_disp)
        return left, right


def fill(valid, label, disp):
    """Entries {label, disparity} after the fill across the whole row."""
    valid = np.asarray(valid, dtype=bool)
    entries = np.zeros(W, dtype=np.int32)
    if not valid.any():
        entries[:] = UNFILLED << 6
        return entries
    west = np.full(W, -1, dtype=np.int32)
    last = -1
    for x in range(W):
        if valid[x]:
            last = int(disp[x])
        west[x] = last
    east = np.full(W, -1, dtype=np.int32)
    last = -1
    for x in range(W - 1, -1, -1):
        if valid[x]:
            last = int(disp[x])
        east[x] = last
    for x in range(W):
        if valid[x]:
            entries[x] = int(disp[x])
            continue
        sides = [v for v in (west[x], east[x]) if v >= 0]
        entries[x] = (int(label[x]) << 6) | min(sides)
    return entries


def map_words(left_entries, right_entries):
    """words[stripe][index] as carried on mo_data."""
    words = []
    for k in range(STRIPES):
        stripe = []
        for w in range(WORDS):
            value = 0
            for i in range(4):
                x = S * k + 4 * w + i
                value |= int(left_entries[x]) << (16 * i)
                value |= int(right_entries[x]) << (16 * i + 8)
            stripe.append(value)
        words.append(stripe)
    return words


def solve_row(left, right, config=CONFIG_RESET, trace=False):
    passes, margin, tolerance = decode_config(config)
    cand = candidates(left, right)
    solver = Solver(cand, passes, margin, tolerance)
    if trace:
        solver.trace = []
    left_entries, right_entries = solver.run()
    return left_entries, right_entries, solver


def stream_columns(stripe):
    first = max(0, S * stripe - (D + 1))
    last = min(W - 1, S * stripe + S + D)
    return range(first, last + 1)


def census_word(left, right, x, stripe):
    return (int(left[x]) & CENSUS_MASK) | ((int(right[x]) & CENSUS_MASK) << 24) | (stripe << 48)


if __name__ == "__main__":
    import argparse
    import sys

    parser = argparse.ArgumentParser(description="show the model's view of one case row")
    parser.add_argument("census", help="census file of a case")
    parser.add_argument("--row", type=int, default=0)
    parser.add_argument("--config", type=lambda v: int(v, 0), default=CONFIG_RESET)
    parser.add_argument("--columns", default="0:16", help="first:last column to list")
    args = parser.parse_args()

    values = []
    with open(args.census) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    row = values[args.row * W:(args.row + 1) * W]
    left = [v & CENSUS_MASK for v in row]
    right = [(v >> 24) & CENSUS_MASK for v in row]
    left_entries, right_entries, solver = solve_row(left, right, args.config)
    first, last = (int(v) for v in args.columns.split(":"))
    cand = solver.cand
    print("  x  d1 c1 d2 c2 e1 state d  reason claim  left right")
    for x in range(first, last + 1):
        print("%4d %2d %3d %2d %3d %2d %5d %2d %6d %5d   %02x   %02x" % (
            x, cand.d1[x], cand.c1[x], cand.d2[x], cand.c2[x], cand.e1[x],
            solver.state[x], solver.d[x], solver.reason[x], solver.claim[x],
            left_entries[x], right_entries[x]))
    sys.exit(0)
