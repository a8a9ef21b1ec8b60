CELLS = 71
LSB_CELLS = 8
SAMPLES_PER_CYCLE = 8
DRIVE_BITS = (CELLS + LSB_CELLS) * SAMPLES_PER_CYCLE
RETIRED = 8
LEVELS = 64
PAIRS = 2048
WORDS = 512
FRACTION = 28

HIGH = (1 << 31) - 1
LOW = -(1 << 31)
MASK32 = (1 << 32) - 1


# ARITHMETIC

def sat32(value):
    if value > HIGH:
        return HIGH
    if value < LOW:
        return LOW
    return value


def asr(value, shift):
    # Python's >> on an int rounds toward minus infinity, as >>> does in the spec.
    return value >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


# REMAP TABLE

def entry(enable, rank):
    return (int(bool(enable)) << 7) | (rank & 0x7F)


def entry_enable(value):
    return (value >> 7) & 1


def entry_rank(value):
    return value & 0x7F


def identity_table():
    return [entry(1, c) if c < LEVELS - 1 else entry(0, 127) for c in range(CELLS)]


class RemapTable:
    def __init__(self):
        self.reset()

    def reset(self):
        self.active = identity_table()
        self.shadow = identity_table()

    def write(self, cell, value):
        self.shadow[cell] = value & 0xFF

    def swap(self):
        self.active = list(self.shadow)


# DECODER

def level_of(code):
    return (code >> 8) & 0x3F


def activation(table, level):
    return [int(entry_enable(v) and entry_rank(v) < level) for v in table]


def drive_word(table, codes, valid):
    if not valid:
        return 0
    word = 0
    for s, code in enumerate(codes):
        x = activation(table, level_of(code))
        for c in range(CELLS):
            if x[c]:
                word |= 1 << (8 * c + s)
        for b in range(LSB_CELLS):
            if (code >> b) & 1:
                word |= 1 << (8 * (CELLS + b) + s)
    return word


def split_codes(code_data):
    return [(code_data >> (14 * s)) & 0x3FFF for s in range(SAMPLES_PER_CYCLE)]


class Decoder:
    def __init__(self):
        self.table = RemapTable()
        self.reset()

    def reset(self):
        self.table.reset()
        self.stages = [(None, 0)] * 3
        self.drive = 0
        self.pending = None
        self.hold_off = False

    def request_swap(self, at_once):
        self.pending = "now" if at_once else "muted"

    def clock(self, codes, valid):
        # One clk_core edge. The drive register loads from stage 3 with the
        # table that was active before the edge, and a swap on this edge is
        # seen from the next drive word on.
        codes3, valid3 = self.stages[2]
        self.drive = drive_word(self.table.active, codes3, valid3) if valid3 else 0
        if self.pending is not None and not self.hold_off:
            if self.pending == "now" or not valid3:
                self.table.swap()
                self.pending = None
        self.stages = [(list(codes), int(bool(valid)))] + self.stages[:2]
        return self.drive


# CAPTURE

def code_slot(valid, code):
    if not valid:
        return 0
    return (1 << 14) | (code & 0x3FFF)


def sample_word(lane0, lane1):
    return (lane0 & 0xFFFFFF) | ((lane1 & 0xFFFFFF) << 24)


def capture(cycles, lane0, lane1, start, delay, position, offsets=(0, 0)):
    """Capture buffer contents.

    cycles[t] is (code_valid, eight codes) held by the decoder's input
    register in core cycle t, with t = 0 the first pop cycle of the cadence.
    lane0[k] and lane1[k] are the 24-bit words popped from each lane at pop
    k (cycle 2k). start is the pop number of the capture's first pop period.
    """
    code_words = []
    sample_words = []
    for n in range(WORDS):
        first = 2 * (start + n)
        word = 0
        for q in range(4):
            index = position + 4 * q
            valid, codes = cycles[first + index // 8]
            word |= code_slot(valid, codes[index % 8]) << (15 * q)
        code_words.append(word)

        period = start + delay + n
        words = []
        for lane, offset in ((lane0, offsets[0]), (lane1, offsets[1])):
            pop = period - offset
            if pop < 0:
                raise ValueError("a sample slot reaches back before the cadence started")
            words.append(lane[pop])
        sample_words.append(sample_word(*words))
    return code_words, sample_words


def pairs_of(code_words, sample_words):
    pairs = []
    for code_word, samples in zip(code_words, sample_words):
        for q in range(4):
            slot = (code_word >> (15 * q)) & 0x7FFF
            sample = signed(samples >> (12 * q), 12)
            pairs.append((slot >> 14, slot & 0x3FFF, sample))
    return pairs


def level_range(pairs):
    levels = [level_of(code) for valid, code, sample in pairs if valid]
    if not levels:
        return 0, 0
    return min(levels), max(levels)


# ERROR FORMER

def forgetting_factor(m):
    return (1 << (FRACTION + m)) // ((1 << m) + 1)


def error(sample, gain, offset, code):
    return sat32(asr(sample * gain, 8) - offset - (code << 8))


def observed_cells(table, level_min, level_max):
    return [int(entry_enable(v) and level_min <= entry_rank(v) < level_max) for v in table]


# SOLVER

class Peaks:
    def __init__(self):
        self.p = 0
        self.g = 0
        self.k = 0
        self.w = 0
        self.alpha_max = 0
        self.alpha_min = None
        self.saturated_p = 0
        self.first_saturation = None


class Solver:
    """RLS over the upper triangle of P, rows stored as P[i][j - i]."""

    def __init__(self, delta, m, observed, unobserved_rule=True, track=False, bounded_rule=True):
        self.m = m
        self.delta = delta
        self.bounded_rule = bounded_rule and unobserved_rule
        self.forget = forgetting_factor(m)
        self.observed = list(observed)
        self.scaled = list(observed) if unobserved_rule else [1] * CELLS
        self.p = [[delta if j == i else 0 for j in range(i, CELLS)] for i in range(CELLS)]
        self.w = [0] * CELLS
        self.updates = 0
        self.peaks = Peaks() if track else None
        if track:
            self.peaks.p = abs(delta)

    def entry(self, i, j):
        if i > j:
            i, j = j, i
        return self.p[i][j - i]

    def gather(self, x):
        on = [j for j in range(CELLS) if x[j]]
        g = []
        for i in range(CELLS):
            row = self.p[i]
            total = 0
            for j in on:
                if j >= i:
                    total += row[j - i]
                else:
                    total += self.p[j][i - j]
            g.append(sat32(total))
        return g

    def update(self, x, d):
        m = self.m
        g = self.gather(x)
        alpha = self.forget + sum(g[i] for i in range(CELLS) if x[i])
        alpha = max(alpha, self.forget)
        r = (1 << 56) // alpha
        k = [sat32(asr(gi * r, FRACTION)) for gi in g]
        e = sat32(d * 256 - sum(self.w[c] for c in range(CELLS) if x[c]))
        scaled = self.scaled
        if self.bounded_rule:
            scaled = [s and self.p[c][0] <= self.delta for c, s in enumerate(scaled)]

        for i in range(CELLS):
            gi = g[i]
            row = self.p[i]
            if gi:
                row = [p - asr(gi * kj, FRACTION) for p, kj in zip(row, k[i:])]
            if scaled[i]:
                row = [t + asr(t, m) if s else t for t, s in zip(row, scaled[i:])]
            self.p[i] = [sat32(t) for t in row]

        self.w = [sat32(wj + asr(kj * e, FRACTION)) for wj, kj in zip(self.w, k)]
        self.updates += 1

        if self.peaks is not None:
            self.track(g, k, alpha)
        return g, alpha, r, k, e

    def track(self, g, k, alpha):
        peaks = self.peaks
        largest = max(max(abs(v) for v in row) for row in self.p)
        saturated = sum(1 for row in self.p for v in row if v == HIGH or v == LOW)
        peaks.p = max(peaks.p, largest)
        peaks.g = max(peaks.g, max(abs(v) for v in g))
        peaks.k = max(peaks.k, max(abs(v) for v in k))
        peaks.w = max(peaks.w, max(abs(v) for v in self.w))
        peaks.alpha_max = max(peaks.alpha_max, alpha)
        if peaks.alpha_min is None or alpha < peaks.alpha_min:
            peaks.alpha_min = alpha
        peaks.saturated_p = saturated
        if saturated and peaks.first_saturation is None:
            peaks.first_saturation = self.updates


def solve(pairs, table, gain, offset, m, delta, unobserved_rule=True, track=False, bounded_rule=True):
    level_min, level_max = level_range(pairs)
    observed = observed_cells(table, level_min, level_max)
    solver = Solver(delta, m, observed, unobserved_rule, track, bounded_rule)
    for valid, code, sample in pairs:
        if not valid:
            continue
        x = activation(table, level_of(code))
        solver.update(x, error(sample, gain, offset, code))
    solver.levels = (level_min, level_max)
    return solver


# SELECTOR

class Selector:
    def __init__(self):
        self.reset()

    def reset(self):
        self.scores = [None] * CELLS

    def select(self, w, observed):
        count = sum(observed)
        total = sum(w[c] for c in range(CELLS) if observed[c])
        mean = divide_toward_zero(total, count) if count else 0
        for c in range(CELLS):
            if observed[c]:
                self.scores[c] = sat32(w[c] - mean)
            elif self.scores[c] is None:
                self.scores[c] = 0

        order = sorted(range(CELLS), key=lambda c: (abs(self.scores[c]), c))
        shadow = [0] * CELLS
        for rank, c in enumerate(order[:CELLS - RETIRED]):
            shadow[c] = entry(1, rank)
        for c in order[CELLS - RETIRED:]:
            shadow[c] = entry(0, 127)
        self.mean = mean
        return shadow


# ENGINE

def weight_words(w, scores):
    return [((s & MASK32) << 32) | (v & MASK32) for v, s in zip(w, scores)]


class Engine:
    """Core state across solves: tables, stored scores and the weight memory."""

    def __init__(self):
        self.table = RemapTable()
        self.selector = Selector()
        self.weights = [0] * CELLS

    def reset(self):
        self.table.reset()
        self.selector.reset()

    def solve_and_select(self, pairs, gain, offset, m, delta, unobserved_rule=True, track=False, bounded_rule=True):
        solver = solve(pairs, self.table.active, gain, offset, m, delta, unobserved_rule, track, bounded_rule)
        shadow = self.selector.select(solver.w, solver.observed)
        for c, value in enumerate(shadow):
            self.table.write(c, value)
        self.weights = weight_words(solver.w, self.selector.scores)
        return solver

    def retired(self, table=None):
        table = self.table.shadow if table is None else table
        return sorted(c for c in range(CELLS) if not entry_enable(table[c]))
