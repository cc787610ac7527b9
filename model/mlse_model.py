from dataclasses import dataclass, field

# SYMBOL FORMAT

LEVELS = (-48, -16, 16, 48)
GRAY = (0b00, 0b01, 0b11, 0b10)
SYMBOLS_PER_WORD = 8
SUB_BLOCK = 64
WARM_UP = 32
TRACE_BACK = 32
WINDOW = WARM_UP + SUB_BLOCK + TRACE_BACK
SUB_BLOCKS_PER_PERIOD = 64
SOLVER_DELAY = 3  # generation G uses the target of period G - 3

METRIC_MASK = 1023
PATH_MASK = (1 << (2 * TRACE_BACK)) - 1
OLDEST_SHIFT = 2 * (TRACE_BACK - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(value, 32)


def pack_word(symbols):
    word = 0
    for k, (i_part, q_part) in enumerate(symbols):
        word |= ((i_part & 0x7F) | (q_part & 0x7F) << 7) << (14 * k)
    return word


def unpack_word(word):
    symbols = []
    for k in range(SYMBOLS_PER_WORD):
        field_bits = (word >> (14 * k)) & 0x3FFF
        symbols.append((signed(field_bits, 7), signed(field_bits >> 7, 7)))
    return symbols


def pack_target(a_r, a_i):
    return (a_r & 0xFFF) | (a_i & 0xFFF) << 16


def unpack_target(value):
    return signed(value, 12), signed(value >> 16, 12)


def pack_decisions(decisions):
    word = 0
    for k, (index_i, index_q) in enumerate(decisions):
        word |= (GRAY[index_i] | GRAY[index_q] << 2) << (4 * k)
    return word


# ARITHMETIC

def slice_index(sample):
    if sample < -32:
        return 0
    if sample < 0:
        return 1
    if sample < 32:
        return 2
    return 3


def slicer_error(sample):
    return sample - LEVELS[slice_index(sample)]


def rnd(numerator, denominator):
    # Integer division rounded to nearest, ties away from zero (denominator > 0).
    magnitude = (2 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def branch_metric(d):
    u = abs(d) // 8
    if u >= 32:
        return 255
    return u * u // 4


def quantize(numerator, r0):
    if r0 == 0:
        return 0
    quotient = (2048 * abs(numerator)) // r0
    quotient = min(quotient, 1 << 13)  # the divider stops early here
    magnitude = (quotient + 1) // 2
    value = -magnitude if numerator < 0 else magnitude
    return max(-2048, min(2047, value))


def metric_less(a, b):
    return ((a - b) & METRIC_MASK) >> 9 == 1


def tournament(values):
    low = 1 if metric_less(values[1], values[0]) else 0
    high = 3 if metric_less(values[3], values[2]) else 2
    return high if metric_less(values[high], values[low]) else low


# CONSTANTS

@dataclass(frozen=True)
class Constants:
    expected: tuple  # expected[p][c], both dimensions
    cross_i: tuple
    cross_q: tuple


def make_constants(a_r, a_i):
    expected = tuple(
        tuple(4 * LEVELS[c] + rnd(a_r * LEVELS[p], 256) for c in range(4))
        for p in range(4))
    cross_i = tuple(rnd(-a_i * LEVELS[q], 256) for q in range(4))
    cross_q = tuple(rnd(a_i * LEVELS[q], 256) for q in range(4))
    return Constants(expected, cross_i, cross_q)


def table_words(a_r, a_i):
    constants = make_constants(a_r, a_i)
    words = []
    for cross, coefficient in ((constants.cross_i, a_r), (constants.cross_q, a_i)):
        fields = [constants.expected[p][c] for p in range(4) for c in range(4)]
        fields += list(cross)
        word = 0
        for k, value in enumerate(fields):
            word |= (value & 0xFFF) << (12 * k)
        word |= (coefficient & 0xFFF) << 240
        words.append(word)
    return tuple(words)


# DETECTION

_BM_OFFSET = 1 << 13
_BM_TABLE = tuple(branch_metric(d - _BM_OFFSET) for d in range(1 << 14))


def acs_step(metrics, branch):
    # branch[p][c]; returns the new metrics and the selected predecessor of each state.
    new_metrics = [0, 0, 0, 0]
    selects = [0, 0, 0, 0]
    for c in range(4):
        candidates = [(metrics[p] + branch[p][c]) & METRIC_MASK for p in range(4)]
        selects[c] = tournament(candidates)
        new_metrics[c] = candidates[selects[c]]
    return new_metrics, selects


def _engine(own, other, a_r, a_other, expected, cross):
    # One dimension over one window, own and other being the window's samples.
    # Returns the level indices decided for window indices 32 to 95.
    table = _BM_TABLE
    offsets = [[_BM_OFFSET - expected[p][c] for c in range(4)] for p in range(4)]
    metrics = [0, 0, 0, 0]
    paths = [0, 0, 0, 0]
    decisions = []
    previous_own = 0
    previous_other = 0
    for i in range(WINDOW):
        sample = own[i]
        y = (1024 * sample + a_r * previous_own + a_other * previous_other) >> 8
        if i == 0:
            base = y
            metrics = [0, 0, 0, 0]
        else:
            base = y - cross[slice_index(previous_other)]

        branch = [[table[base + offset] for offset in row] for row in offsets]
        metrics, selects = acs_step(metrics, branch)
        paths = [((paths[selects[c]] << 2) | c) & PATH_MASK for c in range(4)]

        if WARM_UP + TRACE_BACK - 1 <= i < WINDOW - 1:
            best = tournament(metrics)
            decisions.append(paths[best] >> OLDEST_SHIFT)

        previous_own = sample
        previous_other = other[i]
    return decisions


def window_statistics(samples_i, samples_q):
    errors_i = [slicer_error(r) for r in samples_i]
    errors_q = [slicer_error(r) for r in samples_q]
    s0i = s0q = s1r = s1i = 0
    for i in range(WARM_UP, WARM_UP + SUB_BLOCK):
        e_i, e_q = errors_i[i], errors_q[i]
        p_i, p_q = errors_i[i - 1], errors_q[i - 1]
        s0i += e_i * e_i
        s0q += e_q * e_q
        s1r += e_i * p_i + e_q * p_q
        s1i += e_q * p_i - e_i * p_q
    return tuple(wrap32(v) for v in (s0i, s0q, s1r, s1i))


def detect_window(samples_i, samples_q, target):
    a_r, a_i = target
    constants = make_constants(a_r, a_i)
    decided_i = _engine(samples_i, samples_q, a_r, -a_i,
                        constants.expected, constants.cross_i)
    decided_q = _engine(samples_q, samples_i, a_r, a_i,
                        constants.expected, constants.cross_q)
    return list(zip(decided_i, decided_q)), window_statistics(samples_i, samples_q)


# SOLVER

def solve(records):
    r0 = r1r = r1i = 0
    for s0i, s0q, s1r, s1i in records:
        r0 = wrap32(r0 + s0i + s0q)
        r1r = wrap32(r1r + s1r)
        r1i = wrap32(r1i + s1i)
    return r0, r1r, r1i, (quantize(-r1r, r0), quantize(-r1i, r0))


# RUN

@dataclass
class SubBlockRecord:
    index: int
    generation: int
    target: tuple
    record: tuple  # S0I, S0Q, S1R, S1I
    decisions: list  # (I, Q) level indices of the 64 symbols


@dataclass
class PeriodResult:
    index: int
    r0: int
    r1r: int
    r1i: int
    target: tuple  # as computed, whether or not it was held
    held: bool = False  # generation index + 3 kept the target of index + 2


@dataclass
class Result:
    output_words: list = field(default_factory=list)
    sub_blocks: list = field(default_factory=list)
    periods: list = field(default_factory=list)
    generation_targets: list = field(default_factory=list)


def words_to_symbols(words):
    symbols = []
    for word in words:
        if isinstance(word, int):
            word = unpack_word(word)
        if len(word) != SYMBOLS_PER_WORD:
            raise ValueError("an input word holds 8 symbols")
        for i_part, q_part in word:
            if not (-64 <= i_part <= 63 and -64 <= q_part <= 63):
                raise ValueError("symbol out of the 7-bit range")
            symbols.append((i_part, q_part))
    return symbols


def complete_sub_blocks(symbol_count):
    # Sub-block j needs its trace-back symbols up to 64j + 95.
    return max(0, (symbol_count - (SUB_BLOCK + TRACE_BACK)) // SUB_BLOCK + 1)


def _extend_targets(result, a_init, generations):
    while len(result.generation_targets) < generations:
        g = len(result.generation_targets)
        if g < SOLVER_DELAY:
            result.generation_targets.append(tuple(a_init))
        elif result.periods[g - SOLVER_DELAY].held:
            result.generation_targets.append(result.generation_targets[g - 1])
        else:
            result.generation_targets.append(result.periods[g - SOLVER_DELAY].target)


def detect_sub_block(samples_i, samples_q, j, target):
    first = SUB_BLOCK * j - WARM_UP
    lead = max(0, -first)
    window_i = [0] * lead + samples_i[first + lead:first + WINDOW]
    window_q = [0] * lead + samples_q[first + lead:first + WINDOW]
    return detect_window(window_i, window_q, target)


def run(words, a_init=(0, 0), freeze=()):
    # freeze[P] true: FREEZE was set when period P was handed over, so generation P + 3 keeps the
    # target of generation P + 2. Periods past the end of freeze are not held.
    if isinstance(a_init, int):
        a_init = unpack_target(a_init)
    symbols = words_to_symbols(words)
    samples_i = [s[0] for s in symbols]
    samples_q = [s[1] for s in symbols]
    result = Result()

    sub_block_count = complete_sub_blocks(len(symbols))
    for j in range(sub_block_count):
        generation = j // SUB_BLOCKS_PER_PERIOD
        _extend_targets(result, a_init, generation + 1)
        target = result.generation_targets[generation]

        decisions, record = detect_sub_block(samples_i, samples_q, j, target)
        result.sub_blocks.append(SubBlockRecord(j, generation, target, record, decisions))

        for k in range(0, SUB_BLOCK, SYMBOLS_PER_WORD):
            result.output_words.append(pack_decisions(decisions[k:k + SYMBOLS_PER_WORD]))

        if (j + 1) % SUB_BLOCKS_PER_PERIOD == 0:
            period = j // SUB_BLOCKS_PER_PERIOD
            records = [b.record for b in result.sub_blocks[-SUB_BLOCKS_PER_PERIOD:]]
            r0, r1r, r1i, solved = solve(records)
            held = period < len(freeze) and bool(freeze[period])
            result.periods.append(PeriodResult(period, r0, r1r, r1i, solved, held))

    # every generation whose target is known
    _extend_targets(result, a_init, len(result.periods) + SOLVER_DELAY)
    return result
