import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mce_model as model

ADC_PER_UNIT = 56
MIDSCALE = 32
DECODER_CODES = 24
ANALOG_CODES = 43
LANE_LATENCY = (9, 10)
WORD_OFFSETS = (1, 0)
GAIN = round(2 ** 24 / ADC_PER_UNIT)
DELTA = 1 << 28
FORGET_M = 8
START = 5


# SYNTHETIC DAC

class Dac:
    def __init__(self, seed, bad_cells=8):
        rng = np.random.default_rng(seed)
        self.errors = rng.normal(0.0, 0.01, model.CELLS)
        worst = rng.choice(model.LEVELS - 1, bad_cells, replace=False)
        sizes = np.linspace(0.03, 0.05, bad_cells)
        signs = rng.choice([-1.0, 1.0], bad_cells)
        self.errors[worst] = signs * sizes
        self.worst = sorted(int(c) for c in worst)
        self.gain_error = 0.01
        self.adc_offset = 7.0
        self.noise = 0.3

    def offset_register(self):
        return round((self.adc_offset / ADC_PER_UNIT - MIDSCALE) * 2 ** 16)

    def sample(self, drive, index, rng):
        level = 0.0
        for c in range(model.CELLS):
            if (drive >> (8 * c + index)) & 1:
                level += 1.0 + self.errors[c]
        for b in range(model.LSB_CELLS):
            if (drive >> (8 * (model.CELLS + b) + index)) & 1:
                level += 2.0 ** b / 256
        value = (level * (1 + self.gain_error) - MIDSCALE) * ADC_PER_UNIT
        value += self.adc_offset + rng.normal(0.0, self.noise)
        return int(np.clip(np.rint(value), -2048, 2047))


# LOOP AND CAPTURE

def alignment():
    # Total loop delay in codes, input register to ADC sample, written as
    # 16 * (D - lane latency) - p with p in 0 to 15.
    loop = DECODER_CODES + ANALOG_CODES
    periods = -(-loop // 16)
    return LANE_LATENCY[1] + periods, 16 * periods - loop


def codes_uniform(rng, count):
    return [int(v) for v in rng.integers(0, 1 << 14, count)]


def codes_levels(rng, count, low, high):
    return [int(v) for v in rng.integers(low << 8, (high + 1) << 8, count)]


def codes_gaussian(rng, count, sigma):
    values = np.clip(np.rint(rng.normal(8192, sigma, count)), 0, (1 << 14) - 1)
    return [int(v) for v in values]


def run_capture(dac, table, codes, seed):
    rng = np.random.default_rng(seed)
    delay, position = alignment()
    cycles_needed = 2 * (START + delay + model.WORDS) + 8
    stream = codes + [0] * (8 * cycles_needed - len(codes))
    cycles = [(1, stream[8 * t:8 * t + 8]) for t in range(cycles_needed)]

    decoder = model.Decoder()
    decoder.table.active = list(table)
    drives = [decoder.clock(codes8, valid) for valid, codes8 in cycles]

    samples = []
    for j in range(2 * cycles_needed):
        time_index = 4 * j - ANALOG_CODES
        if time_index < 0:
            samples.append(0)
            continue
        cycle = time_index // 8
        # The drive register output after edge t belongs to cycle t, so the
        # first eight code-times follow the edge that loaded the word.
        samples.append(dac.sample(drives[cycle], time_index % 8, rng))

    lanes = ([], [])
    for pop in range(cycles_needed // 2):
        for lane in range(2):
            word = pop - LANE_LATENCY[lane]
            if word < 0:
                lanes[lane].append(0)
                continue
            first = samples[4 * word + 2 * lane] & 0xFFF
            second = samples[4 * word + 2 * lane + 1] & 0xFFF
            lanes[lane].append(first | (second << 12))

    code_words, sample_words = model.capture(
        cycles, lanes[0], lanes[1], START, delay, position, WORD_OFFSETS)
    return model.pairs_of(code_words, sample_words)


# REPORTING

def units(value, fraction):
    return value / 2 ** fraction


def show_peaks(solver):
    peaks = solver.peaks
    limit = model.HIGH
    print(f"    largest |P|   {peaks.p:>11d}  {units(peaks.p, 28):8.4f}  {peaks.p / limit:6.1%} of 2^31 - 1")
    print(f"    largest |g|   {peaks.g:>11d}  {units(peaks.g, 28):8.4f}  {peaks.g / limit:6.1%}")
    print(f"    largest |k|   {peaks.k:>11d}  {units(peaks.k, 28):8.4f}  {peaks.k / limit:6.1%}")
    print(f"    largest |w|   {peaks.w:>11d}  {units(peaks.w, 24):8.4f}  {peaks.w / limit:6.1%}")
    print(f"    alpha         {peaks.alpha_min:>11d} to {peaks.alpha_max:d} ({units(peaks.alpha_min, 28):.4f} to "
          f"{units(peaks.alpha_max, 28):.2f}, 40-bit limit {2 ** 39 - 1})")
    print(f"    saturated P entries at the end {peaks.saturated_p}, first at update {peaks.first_saturation}")


def true_worst(dac, observed):
    mean = np.mean(dac.errors[[c for c in range(model.CELLS) if observed[c]]])
    ordered = sorted(range(model.CELLS), key=lambda c: -abs(dac.errors[c] - mean))
    return sorted(ordered[:model.RETIRED]), mean


def show_selection(engine, solver, dac):
    scores = engine.selector.scores
    observed = solver.observed
    retired = engine.retired()
    worst, mean = true_worst(dac, observed)
    kept = [c for c in range(model.CELLS) if c not in retired]
    smallest_retired = min(abs(scores[c]) for c in retired) / 2 ** 24
    largest_kept = max(abs(scores[c]) for c in kept) / 2 ** 24
    estimate = np.array([scores[c] / 2 ** 24 for c in range(model.CELLS) if observed[c]])
    truth = np.array([dac.errors[c] - mean for c in range(model.CELLS) if observed[c]])
    print(f"    updates {solver.updates}, levels {solver.levels}, observed cells {sum(observed)}")
    print(f"    retired {retired}")
    print(f"    eight worst of all cells {worst}, all retired: {set(worst) <= set(retired)}")
    print(f"    smallest retired |score| {smallest_retired:.4f}, largest kept |score| {largest_kept:.4f} unit")
    print(f"    score error against the true mean-corrected error: rms {np.sqrt(np.mean((estimate - truth) ** 2)):.4f},"
          f" largest {np.max(np.abs(estimate - truth)):.4f} unit")
    return retired


def main():
    began = time.time()
    dac = Dac(seed=11)
    offset = dac.offset_register()
    delay, position = alignment()
    print(f"DAC: bad cells {dac.worst}, errors {np.round(dac.errors[dac.worst] * 100, 2).tolist()} %")
    print(f"gain G = {GAIN}, offset O = {offset}, m = {FORGET_M}, delta = {DELTA}, D = {delay}, p = {position}")

    print("\nSolve 1: identity table, uniform codes (DR-07, DR-01)")
    engine = model.Engine()
    pairs = run_capture(dac, engine.table.active, codes_uniform(np.random.default_rng(1), 8 * 1200), seed=2)
    solver = engine.solve_and_select(pairs, GAIN, offset, FORGET_M, DELTA, track=True)
    show_peaks(solver)
    first_retired = show_selection(engine, solver, dac)
    first_scores = list(engine.selector.scores)
    engine.table.swap()
    swapped = list(engine.table.active)

    print("\nRestricted levels 8 to 47 after the swap, unobserved rule on (DR-01)")
    codes = codes_levels(np.random.default_rng(3), 8 * 1200, 8, 47)
    pairs = run_capture(dac, swapped, codes, seed=4)
    with_rule = model.solve(pairs, swapped, GAIN, offset, FORGET_M, DELTA, track=True)
    observed = with_rule.observed
    disabled = sum(1 for v in swapped if not model.entry_enable(v))
    always_on = sum(1 for v in swapped if model.entry_enable(v) and model.entry_rank(v) < with_rule.levels[0])
    never_on = sum(1 for v in swapped if model.entry_enable(v) and model.entry_rank(v) >= with_rule.levels[1])
    print(f"    levels {with_rule.levels}: observed {sum(observed)}, disabled {disabled}, "
          f"always on {always_on}, never toggled {never_on}")
    show_peaks(with_rule)

    print("\nSame capture, unobserved rule off")
    without_rule = model.solve(pairs, swapped, GAIN, offset, FORGET_M, DELTA, unobserved_rule=False, track=True)
    show_peaks(without_rule)
    unobserved = [c for c in range(model.CELLS) if not observed[c]]
    print(f"    largest unobserved P_cc: rule on {max(with_rule.entry(c, c) for c in unobserved) / 2 ** 28:.4f},"
          f" rule off {max(without_rule.entry(c, c) for c in unobserved) / 2 ** 28:.4f}")
    difference = max(abs(a - b) for a, b, o in zip(with_rule.w, without_rule.w, observed) if o)
    print(f"    largest change of an observed weight {difference / 2 ** 24:.6f} unit")

    print("\nSolve 2 after the swap, common gain drift of +3%")
    drifted = Dac(seed=11)
    drifted.gain_error = 0.04
    pairs = run_capture(drifted, swapped, codes_uniform(np.random.default_rng(5), 8 * 1200), seed=6)
    second = model.Engine()
    second.table.active = list(swapped)
    second.table.shadow = list(swapped)
    second.selector.scores = list(first_scores)
    solver = second.solve_and_select(pairs, GAIN, offset, FORGET_M, DELTA)
    retired = show_selection(second, solver, drifted)
    print(f"    same cells retired as in solve 1: {retired == first_retired}, count {len(retired)}")

    print("\nSolve 2 variant: redundant cell 66 has drifted to +4.5%")
    degraded = Dac(seed=11)
    degraded.gain_error = 0.04
    degraded.errors[66] = 0.045
    pairs = run_capture(degraded, swapped, codes_uniform(np.random.default_rng(5), 8 * 1200), seed=6)
    third = model.Engine()
    third.table.active = list(swapped)
    third.table.shadow = list(swapped)
    third.selector.scores = list(first_scores)
    solver = third.solve_and_select(pairs, GAIN, offset, FORGET_M, DELTA)
    retired = third.retired()
    returned = sorted(set(first_retired) - set(retired))
    print(f"    retired {retired}, count {len(retired)}")
    print(f"    cell 66 retired: {66 in retired}, returned to service {returned}")
    smallest = min(first_retired, key=lambda c: abs(first_scores[c]))
    print(f"    retired cell with the smallest stored |score| was {smallest} "
          f"({abs(first_scores[smallest]) / 2 ** 24:.4f} unit)")

    codes = codes_gaussian(np.random.default_rng(7), 8 * 1200, 2048)
    pairs = run_capture(dac, model.identity_table(), codes, seed=8)
    for m, bounded in ((FORGET_M, False), (FORGET_M, True), (10, True)):
        rule = "on" if bounded else "off"
        print(f"\nGaussian codes around midscale, sigma 2048 codes, identity table, m = {m}, variance bound {rule}")
        peaky = model.Engine()
        solver = peaky.solve_and_select(pairs, GAIN, offset, m, DELTA, track=True, bounded_rule=bounded)
        show_peaks(solver)
        show_selection(peaky, solver, dac)

    print(f"\nstudy time {time.time() - began:.1f} s")


if __name__ == "__main__":
    main()
