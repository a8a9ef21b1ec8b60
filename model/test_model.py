import random
import sys
from fractions import Fraction
from math import floor
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import make_vectors
import mce_model as model


# INDEPENDENT ORACLE
# Written from the fixed-point rules with exact fractions and floor, so that
# it shares no shift, rounding or clamp function with the model.

def clamp(value):
    return max(-(2 ** 31), min(2 ** 31 - 1, value))


def floor_by(value, power):
    return floor(Fraction(value, 2 ** power))


def oracle_update(p, w, x, d, m, observed, delta):
    n = len(w)
    full = [[p[min(i, j)][max(i, j) - min(i, j)] for j in range(n)] for i in range(n)]
    forget = floor(Fraction(2 ** (28 + m), 2 ** m + 1))
    g = [clamp(sum(full[i][j] * x[j] for j in range(n))) for i in range(n)]
    alpha = max(forget + sum(x[i] * g[i] for i in range(n)), forget)
    r = floor(Fraction(2 ** 56, alpha))
    k = [clamp(floor_by(g[j] * r, 28)) for j in range(n)]
    e = clamp(d * 256 - sum(x[c] * w[c] for c in range(n)))
    new_p = []
    for i in range(n):
        row = []
        for j in range(i, n):
            t = full[i][j] - floor_by(g[i] * k[j], 28)
            bounded = full[i][i] <= delta and full[j][j] <= delta
            if observed[i] and observed[j] and bounded:
                t = t + floor_by(t, m)
            row.append(clamp(t))
        new_p.append(row)
    new_w = [clamp(w[j] + floor_by(k[j] * e, 28)) for j in range(n)]
    return new_p, new_w, alpha, r, e


def random_state(rng):
    big = 2 ** 31 - 1
    p = []
    for i in range(model.CELLS):
        row = []
        for j in range(i, model.CELLS):
            if i == j:
                row.append(rng.randrange(1, big))
            else:
                row.append(rng.randrange(-(2 ** 28), 2 ** 28))
        p.append(row)
    # Entries at the limits, so that the clamps and the scaling of large
    # negative values are exercised.
    p[3][0] = big
    p[4][2] = -big - 1
    p[5][7] = -(2 ** 30) - 3
    w = [rng.randrange(-(2 ** 31), 2 ** 31) for _ in range(model.CELLS)]
    x = [rng.randrange(2) for _ in range(model.CELLS)]
    observed = [rng.randrange(4) != 0 for _ in range(model.CELLS)]
    d = rng.randrange(-(2 ** 31), 2 ** 31)
    return p, w, x, d, observed


def oracle_mismatches(trials=6, seed=5):
    rng = random.Random(seed)
    mismatches = []
    for trial in range(trials):
        p, w, x, d, observed = random_state(rng)
        m = 8 + trial % 8
        expected_p, expected_w, expected_alpha, expected_r, expected_e = oracle_update(p, w, x, d, m, observed, 1 << 28)
        solver = model.Solver(1 << 28, m, observed)
        solver.p = [list(row) for row in p]
        solver.w = list(w)
        g, alpha, r, k, e = solver.update(x, d)
        if (solver.p, solver.w, alpha, r, e) != (expected_p, expected_w, expected_alpha, expected_r, expected_e):
            mismatches.append(trial)
    return mismatches


# SOLVER

def test_update_matches_oracle():
    assert oracle_mismatches() == []


def test_oracle_catches_truncating_shift(monkeypatch):
    """The oracle check must fail on a model whose shift truncates toward zero.

    This mutates the model's one shift function for the duration of the test
    and expects oracle_mismatches to report every trial, which shows that
    the bit-exact comparison above is able to fail.
    """
    def truncating(value, shift):
        return -((-value) >> shift) if value < 0 else value >> shift

    monkeypatch.setattr(model, "asr", truncating)
    assert oracle_mismatches() == list(range(6))


def test_oracle_catches_wrapping_clamp(monkeypatch):
    """The oracle check must also fail when sat32 wraps instead of clamping."""
    def wrapping(value):
        return model.signed(value, 32)

    monkeypatch.setattr(model, "sat32", wrapping)
    assert oracle_mismatches() != []


def test_forgetting_factor_constants():
    assert model.forgetting_factor(8) == 267390960
    assert model.forgetting_factor(15) == 268427264
    for m in range(8, 16):
        assert model.forgetting_factor(m) < 1 << 28
        assert (1 << 56) // model.forgetting_factor(m) < 1 << 29


def test_error_former():
    assert model.error(0, 256, 0, 0) == 0
    assert model.error(-1, 1, 0, 0) == -1
    assert model.error(100, 256, 0, 1) == 100 - 256
    assert model.error(-2048, 0xFFFFFF, 0x7FFFFFFF, 0x3FFF) == -(2 ** 31)
    assert model.error(2047, 0xFFFFFF, -(2 ** 31), 0) == 2 ** 31 - 1


def test_unobserved_rule_holds_variance():
    table = model.identity_table()
    observed = model.observed_cells(table, 0, 63)
    rng = random.Random(3)
    with_rule = model.Solver(1 << 28, 8, observed)
    without_rule = model.Solver(1 << 28, 8, observed, unobserved_rule=False)
    for _ in range(600):
        x = model.activation(table, rng.randrange(64))
        d = rng.randrange(-(1 << 20), 1 << 20)
        with_rule.update(x, d)
        without_rule.update(x, d)
    assert with_rule.entry(66, 66) == 1 << 28
    assert without_rule.entry(66, 66) == model.HIGH
    assert with_rule.entry(66, 12) == 0


def float_rls(pairs, table, gain, offset, m, delta):
    levels = model.level_range(pairs)
    scaled = np.array(model.observed_cells(table, *levels), dtype=float)
    mask = np.outer(scaled, scaled)
    p = np.eye(model.CELLS) * delta / 2 ** 28
    w = np.zeros(model.CELLS)
    forget = 1 / (1 + 2.0 ** -m)
    for valid, code, sample in pairs:
        if not valid:
            continue
        x = np.array(model.activation(table, model.level_of(code)), dtype=float)
        d = model.error(sample, gain, offset, code) / 2 ** 16
        g = p @ x
        k = g / (forget + x @ g)
        e = d - x @ w
        p = (p - np.outer(g, k)) * (1 + mask * 2.0 ** -m)
        w = w + k * e
    return w


def test_fixed_point_tracks_floating_point():
    rng = random.Random(9)
    table = model.identity_table()
    errors = [rng.gauss(0, 0.01) for _ in range(model.CELLS)]
    pairs = []
    for _ in range(300):
        code = rng.randrange(1 << 14)
        x = model.activation(table, model.level_of(code))
        level = sum(1 + errors[c] for c in range(model.CELLS) if x[c]) + (code & 0xFF) / 256
        pairs.append((1, code, max(-2048, min(2047, round((level - 32) * 56)))))
    solver = model.solve(pairs, table, 299593, -32 << 16, 9, 1 << 28)
    reference = float_rls(pairs, table, 299593, -32 << 16, 9, 1 << 28)
    difference = np.abs(np.array(solver.w) / 2 ** 24 - reference)
    assert np.median(difference) < 2e-5
    assert np.max(difference) < 5e-4


def test_empty_capture():
    pairs = [(0, 0x3FFF, 100)] * model.PAIRS
    engine = model.Engine()
    solver = engine.solve_and_select(pairs, 256, 0, 8, 1 << 28)
    assert solver.updates == 0
    assert solver.levels == (0, 0)
    assert sum(solver.observed) == 0
    assert engine.weights == [0] * model.CELLS
    assert engine.table.shadow == model.identity_table()


# SELECTOR

def test_selector_retires_exactly_eight_and_ignores_common_shift():
    rng = random.Random(4)
    observed = [1] * 63 + [0] * 8
    w = [rng.randrange(-(1 << 20), 1 << 20) for _ in range(model.CELLS)]
    first = model.Selector().select(w, observed)
    shifted = model.Selector().select([v + 777777 for v in w], observed)
    assert first == shifted
    ranks = sorted(model.entry_rank(v) for v in first if model.entry_enable(v))
    assert ranks == list(range(63))
    assert sum(1 for v in first if not model.entry_enable(v)) == 8
    assert all(v == model.entry(0, 127) for v in first if not model.entry_enable(v))


def test_selector_mean_truncates_toward_zero():
    selector = model.Selector()
    observed = [1, 1] + [0] * 69
    selector.select([-3, 0] + [0] * 69, observed)
    assert selector.mean == -1
    assert selector.scores[:2] == [-2, 1]


def test_selector_ties_and_extreme_magnitude():
    selector = model.Selector()
    w = [0] * model.CELLS
    w[10] = 5
    w[4] = -5
    w[20] = model.LOW
    w[21] = model.HIGH
    for c in range(30, 36):
        w[c] = 10 ** 6 if c % 2 else -10 ** 6
    shadow = selector.select(w, [1] * model.CELLS)
    assert selector.mean == 0
    assert model.entry_rank(shadow[4]) == 61
    assert model.entry_rank(shadow[10]) == 62
    assert model.entry_rank(shadow[0]) == 0
    retired = [c for c in range(model.CELLS) if not model.entry_enable(shadow[c])]
    assert retired == [20, 21, 30, 31, 32, 33, 34, 35]
    order = sorted(range(model.CELLS), key=lambda c: (abs(selector.scores[c]), c))
    assert order[-1] == 20


def test_stored_scores_keep_retired_cells_out():
    engine = model.Selector()
    observed = [1] * 63 + [0] * 8
    w = [0] * model.CELLS
    for c in (2, 9, 13, 27, 33, 40, 51, 60):
        w[c] = 600000
    first = engine.select(w, observed)
    retired = sorted(c for c in range(model.CELLS) if not model.entry_enable(first[c]))
    assert retired == [2, 9, 13, 27, 33, 40, 51, 60]
    assert engine.scores[63:] == [0] * 8

    # Second solve: the retired cells are unobserved and the mean has moved.
    second_observed = [0 if c in retired else 1 for c in range(model.CELLS)]
    drifted = [500000 if second_observed[c] else 0 for c in range(model.CELLS)]
    second = engine.select(drifted, second_observed)
    again = sorted(c for c in range(model.CELLS) if not model.entry_enable(second[c]))
    assert again == retired


# DECODER

def test_drive_word_layout():
    table = model.identity_table()
    code = (3 << 8) | 0b10000001
    word = model.drive_word(table, [0] * 5 + [code] + [0] * 2, 1)
    bits = {b for b in range(model.DRIVE_BITS) if (word >> b) & 1}
    assert bits == {8 * 0 + 5, 8 * 1 + 5, 8 * 2 + 5, 8 * 71 + 5, 8 * 78 + 5}
    assert model.drive_word(table, [0x3FFF] * 8, 0) == 0


def test_decoder_latency_and_swap_at_muted_cycle():
    decoder = model.Decoder()
    for c in range(model.CELLS):
        decoder.table.write(c, model.entry(1, model.CELLS - 1 - c))
    old = list(decoder.table.active)
    new = list(decoder.table.shadow)
    stream = [([(40 << 8) + t] * 8, 0 if t == 9 else 1) for t in range(20)]
    outputs = []
    for t, (codes, valid) in enumerate(stream):
        # Reset leaves muted codes in the pipeline, so ask once it is full.
        if t == 5:
            decoder.request_swap(at_once=False)
        outputs.append(decoder.clock(codes, valid))
    for t in range(3, 20):
        codes, valid = stream[t - 3]
        table = old if t <= 12 else new
        assert outputs[t] == model.drive_word(table, codes, valid)
    assert decoder.table.active == new


def test_swap_waits_for_hold_off():
    decoder = model.Decoder()
    decoder.table.write(0, model.entry(0, 127))
    decoder.hold_off = True
    decoder.request_swap(at_once=True)
    decoder.clock([0] * 8, 1)
    assert model.entry_enable(decoder.table.active[0])
    decoder.hold_off = False
    decoder.clock([0] * 8, 1)
    assert not model.entry_enable(decoder.table.active[0])


# CAPTURE

def loop_streams(delay_codes, latencies, cycles=1300):
    codes = [(1, [(8 * t + s) & 0x3FFF for s in range(8)]) for t in range(cycles)]
    samples = [model.signed(4 * j - delay_codes, 12) for j in range(4 * cycles)]
    lanes = ([], [])
    for pop in range(cycles // 2):
        for lane in range(2):
            word = pop - latencies[lane]
            first = samples[4 * word + 2 * lane] & 0xFFF if word >= 0 else 0
            second = samples[4 * word + 2 * lane + 1] & 0xFFF if word >= 0 else 0
            lanes[lane].append(first | (second << 12))
    return codes, lanes


@pytest.mark.parametrize("delay_codes", range(60, 76))
def test_every_code_offset_is_reachable(delay_codes):
    latencies = (9, 11)
    offsets = (2, 0)
    codes, lanes = loop_streams(delay_codes, latencies)
    periods = -(-delay_codes // 16)
    delay = latencies[1] + periods
    position = 16 * periods - delay_codes
    code_words, sample_words = model.capture(codes, lanes[0], lanes[1], 3, delay, position, offsets)
    pairs = model.pairs_of(code_words, sample_words)
    assert all(code & 0xFFF == sample & 0xFFF for valid, code, sample in pairs)

    code_words, sample_words = model.capture(codes, lanes[0], lanes[1], 3, delay, (position + 1) % 16, offsets)
    pairs = model.pairs_of(code_words, sample_words)
    assert not any(code & 0xFFF == sample & 0xFFF for valid, code, sample in pairs)


def test_sample_slot_order():
    lane0 = [0xBBBAAA] * model.WORDS
    lane1 = [0xDDDCCC] * model.WORDS
    codes = [(1, [0] * 8)] * (2 * model.WORDS + 2)
    code_words, sample_words = model.capture(codes, lane0, lane1, 0, 0, 0)
    assert [model.signed(sample_words[0] >> (12 * q), 12) & 0xFFF for q in range(4)] == [0xAAA, 0xBBB, 0xCCC, 0xDDD]
    assert sample_words[0] >> 48 == 0


def test_muted_codes_leave_level_range_and_updates():
    pairs = [(1, 20 << 8, 0), (0, 63 << 8, 0), (1, 40 << 8, 0), (0, 0, 0)] * 512
    assert model.level_range(pairs) == (20, 40)
    solver = model.solve(pairs, model.identity_table(), 256, 0, 8, 1 << 28)
    assert solver.updates == 1024
    assert sum(solver.observed) == 20


def test_capture_before_cadence_is_refused():
    codes, lanes = loop_streams(64, (9, 9))
    with pytest.raises(ValueError):
        model.capture(codes, lanes[0], lanes[1], 0, 1, 0, (2, 0))


# VECTOR FILE

def test_vector_file_is_current():
    committed = make_vectors.TARGET.read_text()
    generated, _ = make_vectors.contents()
    assert committed == generated


def test_vector_file_blocks_replay():
    words = [int(line, 16) for line in make_vectors.TARGET.read_text().split("\n")
             if line and not line.startswith("//")]
    assert words[-1] == 0
    blocks = (len(words) - 1) // make_vectors.BLOCK
    assert blocks == 3 and len(words) == blocks * make_vectors.BLOCK + 1
    for b in range(blocks):
        block = words[b * make_vectors.BLOCK:(b + 1) * make_vectors.BLOCK]
        assert block[0] == make_vectors.MAGIC
        gain = block[1] >> 32
        offset = model.signed(block[1], 32)
        m = block[2] >> 32
        delta = block[2] & 0x7FFFFFFF
        table = block[4:75]
        pairs = model.pairs_of(block[75:587], block[587:1099])
        engine = model.Engine()
        engine.table.active = table
        solver = engine.solve_and_select(pairs, gain, offset, m, delta)
        assert block[3] == (solver.levels[0] << 32) | solver.levels[1]
        assert block[1099:1170] == engine.weights
        assert block[1170:1241] == engine.table.shadow
        assert block[1241] == (solver.updates << 32) | sum(solver.observed)


def test_oracle_catches_missing_variance_bound(monkeypatch):
    """Without the variance bound the scaled entries differ from the oracle."""
    original = model.Solver.__init__

    def unbounded(self, *args, **kwargs):
        original(self, *args, **kwargs)
        self.bounded_rule = False

    monkeypatch.setattr(model.Solver, "__init__", unbounded)
    assert oracle_mismatches() != []
