import copy
from dataclasses import dataclass, field, replace

import numpy as np

TRELLIS_STATES = 4
BLOCK = 128
GAIN_WORDS = 512
LINE_MODULUS = 1024
BLOCK_INDEX_MAX = 1023
FIXED_BITS = 384
METRIC_MAX = 2047
PATH_MASK = (1 << 14) - 1
PATH_HALF = 1 << 13
SYNC = 0xA
FULL_SCALE = (-128, 127)

MULTIPLIER = np.array([128, 140, 152, 166, 181, 197, 215, 235], dtype=np.int64)
TRELLIS_BASE = np.array([33, 99, 168, 241, 322, 414, 530, 700], dtype=np.int64)
SCALAR_BASE = np.array([63, 194, 344, 551], dtype=np.int64)

# subset of the branch into state t from p0 = t >> 1 and from p1 = (t >> 1) + S/2
SUBSETS = {
    8: ((0, 2, 1, 3, 2, 0, 3, 1), (2, 0, 3, 1, 0, 2, 1, 3)),
    4: ((0, 2, 1, 3), (2, 0, 3, 1)),
}


def code_entry(length, codeword):
    return ((length - 1) << 8) | (codeword & 0xFF)


DEFAULT_TABLE = tuple(code_entry(3, j) for j in range(8))


def code_length(entry):
    return (entry >> 8) + 1


def codeword(entry):
    return entry & 0xFF & ((1 << code_length(entry)) - 1)


# configuration

@dataclass(frozen=True)
class Config:
    target: int = 72
    avg_shift: int = 3
    lam: int = 0
    code_table: tuple = DEFAULT_TABLE
    h_scalar: bool = False
    v_scalar: bool = False
    status_clear: bool = False
    core_soft_reset: bool = False
    sample_soft_reset: bool = False

    def bits(self):
        value = 0
        for j, entry in enumerate(self.code_table):
            value |= (entry & 0x7FF) << (11 * j)
        value |= (self.lam & 0xFF) << 88
        value |= (self.avg_shift & 7) << 96
        value |= (self.target & 0x7F) << 99
        value |= int(self.h_scalar) << 106
        value |= int(self.v_scalar) << 107
        value |= int(self.status_clear) << 108
        value |= int(self.core_soft_reset) << 109
        value |= int(self.sample_soft_reset) << 110
        return value

    @classmethod
    def from_bits(cls, value):
        return cls(
            target=(value >> 99) & 0x7F,
            avg_shift=(value >> 96) & 7,
            lam=(value >> 88) & 0xFF,
            code_table=tuple((value >> (11 * j)) & 0x7FF for j in range(8)),
            h_scalar=bool((value >> 106) & 1),
            v_scalar=bool((value >> 107) & 1),
            status_clear=bool((value >> 108) & 1),
            core_soft_reset=bool((value >> 109) & 1),
            sample_soft_reset=bool((value >> 110) & 1),
        )

    def scalar(self, lane):
        return self.v_scalar if lane else self.h_scalar

    def block_view(self, lane):
        return (self.scalar(lane), self.lam, self.code_table, self.target, self.avg_shift)

    def with_changes(self, **changes):
        return replace(self, **changes)


STATUS_FIELDS = {
    "pack_drops": (152, 8),
    "v_drops": (144, 8),
    "h_drops": (136, 8),
    "v_clip": (135, 1),
    "h_clip": (134, 1),
    "ready": (133, 1),
    "v_long_line": (132, 1),
    "h_long_line": (131, 1),
    "pack_drop": (130, 1),
    "v_drop": (129, 1),
    "h_drop": (128, 1),
}

CONFIG_READ_MASK = (1 << 111) - 1


def ring_word(status, config):
    """Ring contents after a load: status holding registers above the shadow copy."""
    value = config.bits() & CONFIG_READ_MASK
    for name, (low, width) in STATUS_FIELDS.items():
        value |= (status.get(name, 0) & ((1 << width) - 1)) << low
    return value


def status_mask(names):
    mask = 0
    for name in names:
        low, width = STATUS_FIELDS[name]
        mask |= ((1 << width) - 1) << low
    return mask


# input clipping

def clip_positions(samples):
    """Sample numbers whose I or Q is a full-scale code."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    return np.flatnonzero(np.isin(samples, FULL_SCALE).any(axis=1))


# block statistics and range gain

def l4(x):
    x = int(x)
    if x < 2:
        return 0
    e = x.bit_length() - 1
    if e >= 2:
        f = (x >> (e - 2)) & 3
    else:
        f = (x << (2 - e)) & 3
    return 4 * e + f


def power_level(samples):
    samples = np.asarray(samples, dtype=np.int64)
    n = len(samples)
    power = int((samples * samples).sum())
    return l4(power) + 28 - l4(n)


def average_level(valid, average, level, shift):
    if not valid:
        return level << 8
    return average + (((level << 8) - average) >> shift)


def gain_index(average, target):
    return min(max(target + 16 - ((average + 128) >> 8), 0), 47)


def apply_gain(x, gain):
    x = np.asarray(x, dtype=np.int64)
    y = (x * int(MULTIPLIER[gain & 7]) * (1 << (gain >> 3)) + 256) >> 9
    return np.clip(y, -127, 127)


def codebook_index(level, gain):
    return min(max(level + gain - 16 - 32, 0), 63)


def scale(base, index):
    s = (np.asarray(base, dtype=np.int64) * int(MULTIPLIER[index & 7]) * (1 << (index >> 3)) + 16384) >> 15
    return np.minimum(s, 127)


def trellis_levels(index):
    s = scale(TRELLIS_BASE, index)
    return np.concatenate([-s[::-1], s])


def scalar_levels(index):
    s = scale(SCALAR_BASE, index)
    return np.concatenate([-s[::-1], s])


# trellis quantizer, vectorized over a batch of components

def trellis_tables(states):
    sub0, sub1 = (np.array(t) for t in SUBSETS[states])
    t = np.arange(states)
    p0 = t >> 1
    p1 = p0 + states // 2
    return p0, p1, sub0, sub1


def branch_metrics(y, levels, lengths, lam):
    """Saturated branch metric and chosen m of every subset, shapes (batch, 128, 4)."""
    y = np.asarray(y, dtype=np.int64)
    error = np.minimum((y[:, :, None] - levels[:, None, :]) ** 2, METRIC_MAX)
    rank_length = lengths[:, np.arange(16) >> 1]
    cost = np.minimum(error + lam[:, None, None] * rank_length[:, None, :], METRIC_MAX)
    cost = cost.reshape(len(y), BLOCK, 4, 4)
    return cost.min(axis=2), cost.argmin(axis=2)


def modulo_less(a, b):
    """a strictly smaller than b in the 14-bit modulo order."""
    difference = (b - a) & PATH_MASK
    return (difference >= 1) & (difference < PATH_HALF)


def acs(metrics, chosen_lengths, states):
    p0, p1, sub0, sub1 = trellis_tables(states)
    batch = metrics.shape[0]
    path = np.zeros((batch, states), dtype=np.int64)
    length = np.zeros((batch, states), dtype=np.int64)
    choices = np.zeros((BLOCK, batch, states), dtype=bool)
    for k in range(BLOCK):
        m0 = (path[:, p0] + metrics[:, k, sub0]) & PATH_MASK
        m1 = (path[:, p1] + metrics[:, k, sub1]) & PATH_MASK
        take1 = modulo_less(m1, m0)
        path = np.where(take1, m1, m0)
        length = np.where(take1, length[:, p1] + chosen_lengths[:, k, sub1],
                          length[:, p0] + chosen_lengths[:, k, sub0])
        choices[k] = take1
    return choices, path, length


def best_state(path):
    best = np.zeros(path.shape[0], dtype=np.int64)
    rows = np.arange(path.shape[0])
    for t in range(1, path.shape[1]):
        best = np.where(modulo_less(path[:, t], path[rows, best]), t, best)
    return best


def trellis_quantize(y, levels, lengths, lam, states=TRELLIS_STATES):
    """Returns level numbers (batch, 128), path length L and start state per component."""
    metrics, chosen_m = branch_metrics(y, levels, lengths, lam)
    rows = np.arange(len(y))
    chosen_lengths = lengths[rows[:, None, None], (4 * chosen_m + np.arange(4)) >> 1]
    choices, path, length = acs(metrics, chosen_lengths, states)
    best = best_state(path)
    p0, p1, sub0, sub1 = trellis_tables(states)

    level_number = np.zeros((len(y), BLOCK), dtype=np.int64)
    t = best.copy()
    for k in range(BLOCK - 1, -1, -1):
        take1 = choices[k, rows, t]
        d = np.where(take1, sub1[t], sub0[t])
        level_number[:, k] = 4 * chosen_m[rows, k, d] + d
        t = np.where(take1, p1[t], p0[t])
    return level_number, length[rows, best], t


def scalar_quantize(y, levels):
    distance = np.abs(np.asarray(y, dtype=np.int64)[:, :, None] - levels[:, None, :])
    return distance.argmin(axis=2)


# records

def pack(codes):
    """Codes as (value, bits) pairs, sample 0 first, packed from bit 31 and zero padded."""
    accumulator = 0
    bits = 0
    for value, width in codes:
        accumulator = (accumulator << width) | value
        bits += width
    words = -(-bits // 32)
    accumulator <<= 32 * words - bits
    return [(accumulator >> (32 * (words - 1 - w))) & 0xFFFFFFFF for w in range(words)]


def header_words(lane, line, block, length, scalar, fixed, gain, codebook, start, widths):
    word0 = (SYNC << 28) | (lane << 27) | ((line % LINE_MODULUS) << 17)
    word0 |= (min(block, BLOCK_INDEX_MAX) << 7) | (length - 1)
    word1 = (int(scalar) << 31) | (int(fixed[0]) << 30) | (int(fixed[1]) << 29)
    word1 |= (gain << 23) | (codebook << 17) | (start[0] << 14) | (start[1] << 11)
    word1 |= (widths[0] << 7) | (widths[1] << 3)
    return [word0, word1]


@dataclass
class Quantized:
    config: Config
    gain: int
    codebook: int
    words: list
    levels: np.ndarray       # chosen level values, shape (128, 2)
    ranks: np.ndarray        # codes j, shape (128, 2)
    bits: tuple              # L of I and Q
    fixed: tuple
    start: tuple


@dataclass
class Record:
    lane: int
    line: int
    block: int
    length: int
    level: int
    average: int
    main: Quantized
    alternative: Quantized = None
    samples: np.ndarray = None

    @property
    def words(self):
        return self.main.words

    @property
    def alt_words(self):
        return None if self.alternative is None else self.alternative.words


@dataclass
class _Job:
    line: int
    block: int
    length: int
    level: int
    average: int
    padded: np.ndarray
    config: Config
    gain: int = 0
    codebook: int = 0
    y: np.ndarray = None
    result: dict = field(default_factory=dict)


class Lane:
    def __init__(self, lane, states=TRELLIS_STATES):
        assert states in SUBSETS
        self.lane = lane
        self.states = states
        self.valid = np.zeros(GAIN_WORDS, dtype=bool)
        self.average = np.zeros(GAIN_WORDS, dtype=np.int64)
        self.line_number = 0
        self.long_line = False
        self.clip = False

    def chip_reset(self):
        self.valid[:] = False
        self.line_number = 0
        self.long_line = False
        self.clip = False

    def stream_reset(self):
        self.line_number = 0

    def clear_status(self):
        self.long_line = False
        self.clip = False

    def fork(self):
        return copy.deepcopy(self)

    def skip_line(self):
        """A line that is counted but gives no record, such as one whose blocks were all dropped."""
        self.line_number = (self.line_number + 1) % LINE_MODULUS

    def run_line(self, samples, config, alternatives=None, dropped=()):
        """Processes one line. config is one Config or one per block; alternatives maps a
        block index to the other configuration it may take."""
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        count = -(-len(samples) // BLOCK)
        configs = [config] * count if isinstance(config, Config) else list(config)
        assert len(configs) == count
        alternatives = alternatives or {}
        line = self.line_number
        self.line_number = (line + 1) % LINE_MODULUS
        self.clip |= len(clip_positions(samples)) > 0

        # range gain, in block order
        jobs = []
        for b in range(count):
            if b in dropped:
                continue
            chunk = samples[BLOCK * b:BLOCK * (b + 1)]
            level = power_level(chunk)
            word = min(b, GAIN_WORDS - 1)
            shift = configs[b].avg_shift
            if b in alternatives:
                assert alternatives[b].avg_shift == shift
            average = average_level(self.valid[word], int(self.average[word]), level, shift)
            if b < GAIN_WORDS:
                self.valid[word] = True
                self.average[word] = average
            else:
                self.long_line = True
            padded = np.zeros((BLOCK, 2), dtype=np.int64)
            padded[:len(chunk)] = chunk
            jobs.append(_Job(line, b, len(chunk), level, average, padded, configs[b]))

        # quantize every variant of every block in one batch
        variants = []
        for job in jobs:
            variants.append((job, "main", job.config))
            if job.block in alternatives:
                variants.append((job, "alt", alternatives[job.block]))
        self._quantize(variants)

        records = []
        for job in jobs:
            record = Record(self.lane, line, job.block, job.length, job.level, job.average,
                            job.result["main"], job.result.get("alt"), job.padded[:job.length])
            records.append(record)
        return records

    def _quantize(self, variants):
        prepared = []
        for job, key, config in variants:
            gain = gain_index(job.average, config.target)
            codebook = codebook_index(job.level, gain)
            y = apply_gain(job.padded, gain)
            prepared.append((job, key, config, gain, codebook, y))

        trellis = [p for p in prepared if not p[2].scalar(self.lane)]
        if trellis:
            y = np.concatenate([p[5].T for p in trellis])
            levels = np.repeat(np.stack([trellis_levels(p[4]) for p in trellis]), 2, axis=0)
            lengths = np.repeat(np.array([[code_length(e) for e in p[2].code_table] for p in trellis],
                                         dtype=np.int64), 2, axis=0)
            lam = np.repeat(np.array([p[2].lam for p in trellis], dtype=np.int64), 2)
            numbers, bits, start = trellis_quantize(y, levels, lengths, lam, self.states)
            for n, p in enumerate(trellis):
                rows = slice(2 * n, 2 * n + 2)
                self._finish(p, numbers[rows], levels[2 * n], bits[rows], start[rows])

        for p in prepared:
            if p[2].scalar(self.lane):
                levels = scalar_levels(p[4])
                ranks = scalar_quantize(p[5].T, np.stack([levels, levels]))
                self._finish(p, ranks, levels, None, None)

    def _finish(self, prepared, numbers, levels, bits, start):
        job, key, config, gain, codebook, y = prepared
        scalar = config.scalar(self.lane)
        payload = []
        widths = []
        fixed = []
        lengths = []
        if scalar:
            ranks = numbers
            values = levels[ranks]
            start = (0, 0)
        else:
            ranks = numbers >> 1
            values = levels[numbers]
            start = tuple(int(s) for s in start)
        for component in range(2):
            if scalar or bits[component] > FIXED_BITS:
                codes = [(int(j), 3) for j in ranks[component]]
                fixed.append(True)
                lengths.append(FIXED_BITS)
            else:
                codes = [(codeword(config.code_table[j]), code_length(config.code_table[j]))
                         for j in ranks[component]]
                fixed.append(False)
                lengths.append(int(bits[component]))
            words = pack(codes)
            widths.append(len(words))
            payload.extend(words)
        header = header_words(self.lane, job.line, job.block, job.length, scalar,
                              fixed, gain, codebook, start, widths)
        job.result[key] = Quantized(config, gain, codebook, header + payload, values.T.copy(),
                                    ranks.T.copy(), tuple(lengths), tuple(fixed), start)


def record_text(words):
    return " ".join(f"{w:08x}" for w in words)
