import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import mce_model as model

MAGIC = 0x4D43455F56454331
BLOCK = 1242
TARGET = Path(__file__).resolve().parent.parent / "tests" / "cases" / "solve_vectors.mem"
MASK64 = (1 << 64) - 1
UNIT = 1 << 16


# RANDOM SOURCE

class Random:
    """splitmix64, so that the file never depends on a library's generator."""

    def __init__(self, seed):
        self.state = seed & MASK64

    def bits64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, limit):
        return self.bits64() % limit

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def normal(self, sigma):
        # Sum of four uniforms, scaled to the given standard deviation.
        total = sum(self.below(1 << 16) for _ in range(4)) - (1 << 17)
        return total * sigma // 37837

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


# INTEGER DAC AND ADC

def cell_errors(random, bad_cells):
    errors = [random.normal(UNIT // 100) for _ in range(model.CELLS)]
    for c in bad_cells:
        size = random.between(3 * UNIT // 100, 5 * UNIT // 100)
        errors[c] = size if random.below(2) else -size
    return errors


def adc_sample(random, table, errors, code, gain_ppm, adc_offset, per_unit=56):
    x = model.activation(table, model.level_of(code))
    analog = sum(UNIT + errors[c] for c in range(model.CELLS) if x[c]) + ((code & 0xFF) << 8)
    measured = analog * (1_000_000 + gain_ppm) // 1_000_000
    value = (measured - 32 * UNIT) * per_unit + adc_offset * UNIT + random.normal(UNIT * 3 // 10)
    return max(-2048, min(2047, (value + UNIT // 2) >> 16))


# CASES

def identity_case():
    random = Random(0x4D4345_0001)
    table = model.identity_table()
    errors = cell_errors(random, [3, 14, 22, 30, 41, 47, 55, 60])
    pairs = []
    for _ in range(model.PAIRS):
        valid = int(random.below(14) == 0)
        code = random.below(1 << 14)
        pairs.append((valid, code, adc_sample(random, table, errors, code, 10_000, 7)))
    return dict(name="identity table, full level range", table=table, pairs=pairs,
                gain=299593, offset=-2088960, m=8, delta=0x10000000)


def remapped_case():
    random = Random(0x4D4345_0002)
    cells = list(range(model.CELLS))
    random.shuffle(cells)
    table = [model.entry(0, 127)] * model.CELLS
    for rank, c in enumerate(cells[:model.CELLS - model.RETIRED]):
        table[c] = model.entry(1, rank)
    errors = cell_errors(random, cells[:8])
    pairs = []
    for _ in range(model.PAIRS):
        valid = int(random.below(25) == 0)
        code = random.between(10 << 8, (41 << 8) - 1)
        pairs.append((valid, code, adc_sample(random, table, errors, code, -25_000, -5)))
    return dict(name="remapped table, levels 10 to 40", table=table, pairs=pairs,
                gain=302589, offset=-2103000, m=11, delta=0x08000000)


def saturating_case():
    random = Random(0x4D4345_0003)
    table = [model.entry(1, random.below(64)) for _ in range(model.CELLS)]
    for c in (2, 19, 33, 48, 70):
        table[c] = model.entry(0, random.below(128))
    table[7] = model.entry(1, 63)
    table[52] = model.entry(1, 100)
    pairs = []
    for _ in range(model.PAIRS):
        valid = int(random.below(50) == 0)
        code = random.below(1 << 14)
        pairs.append((valid, code, random.between(-2048, 2047)))
    pairs[5] = (1, 0x3FFF, -2048)
    pairs[6] = (1, 0, 2047)
    return dict(name="random table with duplicate ranks, saturating errors", table=table, pairs=pairs,
                gain=0xFFFFFF, offset=0, m=15, delta=0x7FFFFFFF)


# FILE

def pack(pairs):
    code_words = []
    sample_words = []
    for n in range(model.WORDS):
        code_word = 0
        sample_word = 0
        for q in range(4):
            valid, code, sample = pairs[4 * n + q]
            code_word |= model.code_slot(valid, code) << (15 * q)
            sample_word |= (sample & 0xFFF) << (12 * q)
        code_words.append(code_word)
        sample_words.append(sample_word)
    return code_words, sample_words


def block(case):
    code_words, sample_words = pack(case["pairs"])
    pairs = model.pairs_of(code_words, sample_words)
    engine = model.Engine()
    engine.table.active = list(case["table"])
    solver = engine.solve_and_select(pairs, case["gain"], case["offset"], case["m"], case["delta"])
    level_min, level_max = solver.levels

    words = [MAGIC,
             (case["gain"] << 32) | (case["offset"] & model.MASK32),
             (case["m"] << 32) | (case["delta"] & 0x7FFFFFFF),
             (level_min << 32) | level_max]
    words += case["table"]
    words += code_words
    words += sample_words
    words += engine.weights
    words += engine.table.shadow
    words.append((solver.updates << 32) | sum(solver.observed))
    assert len(words) == BLOCK
    summary = (f"{case['name']}: m = {case['m']}, delta = 0x{case['delta']:08x}, gain = {case['gain']}, "
               f"offset = {case['offset']}, levels {level_min} to {level_max}, "
               f"{solver.updates} updates, {sum(solver.observed)} observed, retired {engine.retired()}")
    return words, summary


def contents():
    lines = ["// Generated by python3 model/make_vectors.py from the reference model; edit the generator, not this file."]
    summaries = []
    for number, case in enumerate((identity_case(), remapped_case(), saturating_case()), 1):
        words, summary = block(case)
        lines.append(f"// case {number}: {summary}")
        lines += [f"{word:016x}" for word in words]
        summaries.append(summary)
    lines.append(f"{0:016x}")
    return "\n".join(lines) + "\n", summaries


def main():
    text, summaries = contents()
    TARGET.parent.mkdir(parents=True, exist_ok=True)
    TARGET.write_text(text)
    for summary in summaries:
        print(summary)
    print(f"wrote {TARGET}")


if __name__ == "__main__":
    main()
