import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import baq_model as model
import gen_cases
from gen_cases import ENTROPY_TABLE, SKEWED_TABLE

_built = {}


def built_cases():
    if not _built:
        for name, build in gen_cases.CASES.items():
            _built[name] = build()
    return _built


def clutter(rng, count, sigma):
    values = np.round(rng.normal(0.0, 1.0, (count, 2)) * np.reshape(sigma, (-1, 1)))
    return np.clip(values, -128, 127).astype(np.int64)


# independent decoder

class BitReader:
    def __init__(self, words):
        self.value = 0
        for word in words:
            self.value = (self.value << 32) | word
        self.size = 32 * len(words)
        self.position = 0

    def take(self, width):
        assert self.position + width <= self.size, "payload overrun"
        self.position += width
        return (self.value >> (self.size - self.position)) & ((1 << width) - 1)

    def rest(self):
        return self.value & ((1 << (self.size - self.position)) - 1)


def read_code(reader, table):
    codes = {}
    for j, entry in enumerate(table):
        codes[(model.codeword(entry), model.code_length(entry))] = j
    value = 0
    for width in range(1, 9):
        value = (value << 1) | reader.take(1)
        if (value, width) in codes:
            return codes[(value, width)]
    raise AssertionError("no codeword matches")


def successors(states):
    """For each state p, the union codebook of its branches and the next state of each subset."""
    sub0, sub1 = model.SUBSETS[states]
    table = {}
    for t in range(states):
        for predecessor, subset in ((t >> 1, sub0[t]), ((t >> 1) + states // 2, sub1[t])):
            table.setdefault(predecessor, {})[subset] = t
    union = {p: {d & 1 for d in branches} for p, branches in table.items()}
    assert all(len(u) == 1 for u in union.values())
    return {p: (union[p].pop(), table[p]) for p in table}


def decode(words, table, states=model.TRELLIS_STATES, start_override=None):
    """Level values of I and Q, shape (128, 2), read back from a record."""
    word0, word1 = words[0], words[1]
    assert word0 >> 28 == model.SYNC
    scalar = (word1 >> 31) & 1
    fixed = ((word1 >> 30) & 1, (word1 >> 29) & 1)
    codebook = (word1 >> 17) & 63
    start = ((word1 >> 14) & 7, (word1 >> 11) & 7)
    widths = ((word1 >> 7) & 15, (word1 >> 3) & 15)
    assert word1 & 7 == 0
    assert len(words) == 2 + sum(widths)
    values = np.zeros((model.BLOCK, 2), dtype=np.int64)
    payloads = (words[2:2 + widths[0]], words[2 + widths[0]:])
    if scalar:
        assert fixed == (1, 1) and start == (0, 0) and widths == (12, 12)
        levels = model.scalar_levels(codebook)
        for component in range(2):
            reader = BitReader(payloads[component])
            values[:, component] = [levels[reader.take(3)] for _ in range(model.BLOCK)]
        return values
    levels = model.trellis_levels(codebook)
    graph = successors(states)
    for component in range(2):
        reader = BitReader(payloads[component])
        state = start[component] if start_override is None else start_override
        for k in range(model.BLOCK):
            union, branches = graph[state]
            j = reader.take(3) if fixed[component] else read_code(reader, table)
            number = 2 * j + union
            values[k, component] = levels[number]
            state = branches[number & 3]
        assert reader.rest() == 0, "padding must be zero"
        if fixed[component]:
            assert widths[component] == 12
        else:
            assert widths[component] == -(-reader.position // 32)
    return values


def check_record(record, states=model.TRELLIS_STATES):
    for quantized in (record.main, record.alternative):
        if quantized is None:
            continue
        decoded = decode(quantized.words, quantized.config.code_table, states)
        assert np.array_equal(decoded, quantized.levels), (record.line, record.block)


# reference trellis with unbounded metrics

def reference_acs(metrics, states):
    p0, p1, sub0, sub1 = model.trellis_tables(states)
    path = [0] * states
    spread = 0
    choices = []
    for row in metrics:
        new = []
        chosen = []
        for t in range(states):
            m0 = path[p0[t]] + int(row[sub0[t]])
            m1 = path[p1[t]] + int(row[sub1[t]])
            spread = max(spread, abs(m0 - m1))
            chosen.append(m1 < m0)
            new.append(m1 if m1 < m0 else m0)
        path = new
        choices.append(chosen)
        spread = max(spread, max(path) - min(path))
    best = min(range(states), key=lambda t: (path[t], t))
    return np.array(choices), best, spread


def test_l4():
    assert [model.l4(x) for x in (0, 1, 2, 3, 4, 5, 6, 7, 8)] == [0, 0, 4, 6, 8, 9, 10, 11, 12]
    assert model.l4(128) == 28
    assert model.l4(1 << 22) == 88
    assert model.power_level(np.zeros((1, 2))) == 28
    full = np.full((128, 2), -128)
    assert model.power_level(full) == 88


def test_modulo_bound():
    rng = np.random.default_rng(11)
    for states in (8, 4):
        for trial in range(60):
            if trial % 3 == 0:
                metrics = rng.choice([0, model.METRIC_MAX], size=(model.BLOCK, 4))
            elif trial % 3 == 1:
                metrics = rng.integers(0, model.METRIC_MAX + 1, size=(model.BLOCK, 4))
            else:
                metrics = np.zeros((model.BLOCK, 4), dtype=np.int64)
                metrics[:, rng.integers(0, 4)] = model.METRIC_MAX
                metrics[rng.integers(0, model.BLOCK, 8)] = model.METRIC_MAX
            choices, path, _ = model.acs(metrics[None], np.ones((1, model.BLOCK, 4), dtype=np.int64), states)
            reference, best, spread = reference_acs(metrics, states)
            assert spread < model.PATH_HALF, spread
            assert np.array_equal(choices[:, 0, :], reference)
            assert model.best_state(path)[0] == best


def unsaturated_wraps(record):
    """True when the same block with unsaturated metrics would make the 14-bit ACS keep a
    different survivor than exact arithmetic."""
    padded = np.zeros((model.BLOCK, 2), dtype=np.int64)
    padded[:record.length] = record.samples
    y = model.apply_gain(padded, record.main.gain).T
    levels = model.trellis_levels(record.main.codebook)
    lengths = np.array([model.code_length(e) for e in record.main.config.code_table])
    cost = (y[:, :, None] - levels[None, None, :]) ** 2 + record.main.config.lam * lengths[np.arange(16) >> 1]
    metrics = cost.reshape(2, model.BLOCK, 4, 4).min(axis=2)
    wrapped = False
    for component in range(2):
        choices, _, _ = model.acs(metrics[component][None], np.ones((1, model.BLOCK, 4), dtype=np.int64), 8)
        reference, _, _ = reference_acs(metrics[component], 8)
        wrapped |= not np.array_equal(choices[:, 0, :], reference)
    return wrapped


def test_unsaturated_metrics_would_wrap():
    lane = model.Lane(0)
    block = np.zeros((model.BLOCK, 2), dtype=np.int64)
    block[40:46] = (127, -128)
    record = lane.run_line(block, model.Config())[0]
    assert unsaturated_wraps(record)
    padded = model.apply_gain(block, record.main.gain).T
    metrics, _ = model.branch_metrics(padded, np.stack([model.trellis_levels(record.main.codebook)] * 2),
                                      np.full((2, 8), 3), np.zeros(2, dtype=np.int64))
    for component in range(2):
        choices, _, _ = model.acs(metrics[component][None], np.ones((1, model.BLOCK, 4), dtype=np.int64), 8)
        reference, _, spread = reference_acs(metrics[component], 8)
        assert spread < model.PATH_HALF and np.array_equal(choices[:, 0, :], reference)


def test_decoder_reproduces_levels():
    rng = np.random.default_rng(5)
    for states in (8, 4):
        lane = model.Lane(0, states)
        for table, lam in ((model.DEFAULT_TABLE, 0), (ENTROPY_TABLE, 9), (SKEWED_TABLE, 30)):
            config = model.Config(code_table=table, lam=lam)
            sigma = np.exp(rng.normal(2.5, 1.0)) * np.ones(1500)
            samples = clutter(rng, 1500, sigma)
            samples[rng.integers(0, 1500, 3)] = (127, -128)
            for record in lane.run_line(samples, config):
                check_record(record, states)


def test_start_state_matters():
    rng = np.random.default_rng(8)
    lane = model.Lane(1)
    config = model.Config(code_table=ENTROPY_TABLE, lam=4)
    records = lane.run_line(clutter(rng, 128 * 6, 30.0), config)
    mismatched = 0
    for record in records:
        for wrong in range(model.TRELLIS_STATES):
            if wrong == record.main.start[0]:
                continue
            try:
                decoded = decode(record.words, ENTROPY_TABLE, start_override=wrong)
            except AssertionError:
                mismatched += 1
                continue
            mismatched += not np.array_equal(decoded[:, 0], record.main.levels[:, 0])
    assert mismatched == len(records) * (model.TRELLIS_STATES - 1)


def test_fixed_code_fallback():
    rng = np.random.default_rng(3)
    lane = model.Lane(0)
    loud = rng.integers(-128, 128, (128 * 4, 2))
    for record in lane.run_line(loud, model.Config(code_table=SKEWED_TABLE)):
        assert record.main.fixed == (True, True)
        assert record.words[1] >> 29 & 3 == 3
        assert record.main.bits == (384, 384)
        assert len(record.words) == 26
        check_record(record)

    # the reset table always gives exactly 384 bits, which stays variable
    for record in lane.run_line(loud, model.Config()):
        assert record.main.fixed == (False, False) and len(record.words) == 26

    # one path above 384 bits falls back, the other stays variable
    table = ENTROPY_TABLE
    seen = set()
    for sigma in (3.0, 10.0, 40.0, 90.0):
        for record in lane.run_line(clutter(rng, 128 * 8, sigma), model.Config(code_table=table, lam=2)):
            check_record(record)
            for component in range(2):
                lengths = [model.code_length(table[j]) for j in record.main.ranks[:, component]]
                variable_bits = sum(lengths)
                assert record.main.fixed[component] == (variable_bits > model.FIXED_BITS)
                seen.add(record.main.fixed[component])
    assert seen == {True, False}


def test_scalar_nearest_level():
    rng = np.random.default_rng(4)
    lane = model.Lane(1)
    config = model.Config(v_scalar=True)
    samples = clutter(rng, 128 * 5 + 17, 25.0)
    for record in lane.run_line(samples, config):
        check_record(record)
        levels = model.scalar_levels(record.main.codebook)
        y = model.apply_gain(np.vstack([record.samples, np.zeros((128 - record.length, 2), int)]),
                             record.main.gain)
        for k in range(model.BLOCK):
            for component in range(2):
                distance = np.abs(levels - y[k, component])
                j = record.main.ranks[k, component]
                assert distance[j] == distance.min()
                assert j == int(np.flatnonzero(distance == distance.min())[0])
        assert record.words[1] >> 31 == 1 and record.main.start == (0, 0)


def test_gain_memory_valid_bits():
    lane = model.Lane(0)
    config = model.Config(avg_shift=3)
    quiet = np.full((128 * 3, 2), 4)
    loud = np.full((128 * 6, 2), 90)
    lane.run_line(quiet, config)
    records = lane.run_line(loud, config)
    level_quiet = model.power_level(quiet[:128])
    for record in records:
        if record.block < 3:
            expected = (level_quiet << 8) + (((record.level << 8) - (level_quiet << 8)) >> 3)
        else:
            expected = record.level << 8
        assert record.average == expected

    # a stream reset keeps the averages, a chip reset clears the valid bits
    lane.stream_reset()
    assert lane.run_line(loud[:128], config)[0].average != records[0].level << 8
    lane.chip_reset()
    assert lane.run_line(loud[:128], config)[0].average == records[0].level << 8


def test_long_line():
    lane = model.Lane(0)
    rng = np.random.default_rng(6)
    count = 1024 * 128 + 1
    sigma = 20 + 10 * np.sin(np.arange(count) / 5000.0)
    records = lane.run_line(clutter(rng, count, sigma), model.Config(avg_shift=2))
    assert len(records) == 1025 and lane.long_line
    assert lane.average[511] == records[511].average
    assert [(r.words[0] >> 7) & 1023 for r in records[1021:]] == [1021, 1022, 1023, 1023]
    assert records[-1].length == 1
    for record in records[512:]:
        expected = model.average_level(True, records[511].average, record.level, 2)
        assert record.average == expected


def test_four_states():
    rng = np.random.default_rng(9)
    lane = model.Lane(0, states=4)
    config = model.Config(code_table=ENTROPY_TABLE, lam=6)
    for record in lane.run_line(clutter(rng, 128 * 10 + 50, 18.0), config):
        check_record(record, states=4)
        assert max(record.main.start) < 4


def test_ring_word():
    config = model.Config(target=70, avg_shift=2, lam=5, code_table=ENTROPY_TABLE, v_scalar=True)
    assert model.Config.from_bits(config.bits()) == config
    reset = model.ring_word({}, model.Config())
    assert (reset >> 99) & 0x7F == 72 and (reset >> 96) & 7 == 3
    assert reset & 0x7FF == 0x200 and (reset >> 77) & 0x7FF == 0x207


# generated cases

def test_cases_decode():
    for name, case in built_cases().items():
        assert case.records, name
        for record in case.records:
            check_record(record)


def test_cases_up_to_date():
    for name, case in built_cases().items():
        with open(os.path.join(gen_cases.CASE_DIR, f"{name}.case")) as handle:
            assert handle.read() == case.render(), f"{name}.case differs from model/gen_cases.py"


def test_case_format():
    for name in gen_cases.CASES:
        with open(os.path.join(gen_cases.CASE_DIR, f"{name}.case")) as handle:
            lines = handle.read().splitlines()
        assert lines[0].startswith("# generated by model/gen_cases.py")
        body = [line for line in lines if not line.startswith("#")]
        assert body[0].startswith("clocks ") and body[1] == "rst 0 20"
        core_ps, sample_ps, ring_ps = map(int, body[0].split()[1:])
        ring_period = ring_ps / sample_ps
        last_time = 0
        lane_free = {"h": 0, "v": 0}
        last_ring = None
        segments = {}
        last_rec = {}
        position = 2
        while position < len(body):
            words = body[position].split(" ")
            position += 1
            kind = words[0]
            if kind in ("rst", "ring", "end"):
                time = int(words[1])
            elif kind == "line":
                time = int(words[2])
            else:
                time = None
            if time is not None:
                assert time >= last_time, (name, body[position - 1][:40])
                last_time = time
            if kind == "ring":
                assert len(words) in (3, 5) and all(len(w) == 40 for w in words[2:])
                assert last_ring is None or time - last_ring >= 200 * ring_period
                last_ring = time
            elif kind == "line":
                lane, count = words[1], int(words[3])
                assert time >= lane_free[lane]
                lane_free[lane] = time + count + 1
                for sample in body[position:position + count]:
                    assert len(sample) == 4 and int(sample, 16) >= 0
                position += count
            elif kind == "seg":
                assert int(words[1]) == len(segments) and words[2] in ("exact", "prefix", "optional")
                segments[int(words[1])] = words[2]
            elif kind in ("rec", "alt"):
                lane, seg = words[1], int(words[2])
                assert seg == len(segments) - 1
                record = [int(w, 16) for w in words[3:]]
                assert len(record) == 2 + ((record[1] >> 7) & 15) + ((record[1] >> 3) & 15)
                assert (record[0] >> 27) & 1 == (lane == "v")
                if kind == "alt":
                    assert last_rec.get(lane) == seg
                last_rec[lane] = seg
            elif kind == "end":
                assert position == len(body) and time >= max(lane_free.values()) - 1
            elif kind == "cuts":
                assert len(words) == 2 and int(words[1]) > 0
            else:
                assert kind in ("rst", "figure"), kind


def test_edges_saturation_matters():
    edges = built_cases()["edges"]
    weak = [r for r in edges.records if r.length == model.BLOCK and (r.samples[40:46] == (127, -128)).all()]
    assert len(weak) == 4 and all(unsaturated_wraps(r) for r in weak)


def squares_model(squares):
    def branch_metrics(y, levels, lengths, lam):
        distance = np.abs(np.asarray(y, dtype=np.int64)[:, :, None] - levels[:, None, :])
        error = np.where(distance < 46, squares[np.minimum(distance, 45)], model.METRIC_MAX)
        rank_length = lengths[:, np.arange(16) >> 1]
        cost = np.minimum(error + lam[:, None, None] * rank_length[:, None, :], model.METRIC_MAX)
        cost = cost.reshape(len(y), model.BLOCK, 4, 4)
        return cost.min(axis=2), cost.argmin(axis=2)
    return branch_metrics


def test_edges_square_table_matters():
    edges = built_cases()["edges"]
    faint = [r for r in edges.records if r.length == model.BLOCK and np.count_nonzero(r.samples) == 2
             and r.samples[50, 1] == r.samples[90, 0] == -3]
    assert len(faint) == 2
    table = np.arange(46) ** 2
    wrong = table.copy()
    wrong[43] ^= 1 << 10
    kept = model.branch_metrics
    try:
        results = []
        for squares in (table, wrong):
            model.branch_metrics = squares_model(squares)
            results.append([model.Lane(r.lane).run_line(r.samples, r.main.config)[0].words[1:] for r in faint])
    finally:
        model.branch_metrics = kept
    assert results[0] == [r.words[1:] for r in faint]
    assert all(a != b for a, b in zip(*results))


def test_clip_positions():
    samples = [(-128, 0), (0, 127), (127, -128), (-127, 126), (0, 0), (-1, 1), (126, -127)]
    assert list(model.clip_positions(samples)) == [0, 1, 2]


def test_clip_sticky():
    lane = model.Lane(1)
    config = model.Config()
    samples = clutter(np.random.default_rng(12), 300, 5.0)
    lane.run_line(samples, config)
    assert not lane.clip

    # a clip in a dropped block counts, and only the clears of status take it back
    samples[200] = (0, -128)
    assert len(lane.run_line(samples, config, dropped=(1,))) == 2
    assert lane.clip
    lane.stream_reset()
    assert lane.clip
    lane.clear_status()
    assert not lane.clip
    lane.run_line(samples, config)
    lane.chip_reset()
    assert not lane.clip


def test_clip_case_positions():
    lines = built_cases()["clip"].render().splitlines()
    core_ps, sample_ps, _ = map(int, lines[2].split()[1:])
    sweep_end = 0
    found = {"h": set(), "v": set()}
    for number, line in enumerate(lines):
        words = line.split()
        if words[0] == "rst":
            sweep_end = int(words[1]) + int(words[2]) + 512 * core_ps / sample_ps
        if words[0] != "line" or int(words[2]) < sweep_end:
            continue
        for k, text in enumerate(lines[number + 1:number + 1 + int(words[3])]):
            for component, value in enumerate((int(text[:2], 16), int(text[2:], 16))):
                if value in (0x80, 0x7F):
                    found[words[1]].add((k % model.BLOCK, component, value))
    for lane, clips in found.items():
        assert {position for position, _, _ in clips} == set(range(model.BLOCK)), lane
        assert {(component, value) for _, component, value in clips} == {(0, 0x80), (0, 0x7F), (1, 0x80), (1, 0x7F)}, lane


def ring_lines(name):
    lines = built_cases()[name].render().splitlines()
    return [line.split() for line in lines if line.startswith("ring ")]


def test_load_cycle():
    case = gen_cases.Case("load", (8330, 10000, 40000), 1, [])
    for at in range(100, 140):
        load = case.load_ps(at)
        assert (load - gen_cases.SAMPLE_PHASE_PS) % 10000 == 2800
        edge = case.load_cycle(at)
        assert (edge is None) == (load != case.load_ps(at + 1))
        if edge is not None:
            assert edge * 10000 + gen_cases.SAMPLE_PHASE_PS < load < (edge + 1) * 10000 + gen_cases.SAMPLE_PHASE_PS


def test_cut_loads():
    case = built_cases()["cut"]
    assert case.cuts == 2
    for words in ring_lines("cut"):
        config = model.Config.from_bits(int(words[2], 16))
        if config.core_soft_reset or config.sample_soft_reset:
            offset = (case.load_ps(int(words[1])) - gen_cases.SAMPLE_PHASE_PS) % case.sample_ps
            assert 0 < offset < case.sample_ps // 2


def test_clip_resets_reads():
    case = built_cases()["clip_resets"]
    lines = case.render().splitlines()
    clip = model.status_mask(["h_clip", "v_clip"])
    reads = ring_lines("clip_resets")
    leads = {"core_soft_reset": set(), "sample_soft_reset": set()}
    for number, words in enumerate(reads):
        config = model.Config.from_bits(int(words[2], 16))
        name = "core_soft_reset" if config.core_soft_reset else "sample_soft_reset" if config.sample_soft_reset else None
        if name is None:
            continue
        edge = case.load_cycle(int(words[1]))
        lead = [lead for lead in range(4) if f"line h {edge - lead} 1" in lines and f"line v {edge - lead} 1" in lines]
        assert len(lead) == 1
        leads[name].add(lead[0])

        # 0 before the set, both bits after the load that clears it
        before, after = reads[number], reads[number + 2]
        assert int(before[4], 16) & clip == clip and int(before[3], 16) & clip == 0
        assert int(after[4], 16) & clip == clip and int(after[3], 16) & clip == clip
    assert leads == {"core_soft_reset": {0, 1, 2}, "sample_soft_reset": {0, 1, 2}}


TESTS = [value for name, value in sorted(globals().items()) if name.startswith("test_")]

if __name__ == "__main__":
    failed = 0
    for test in TESTS:
        try:
            test()
            print(f"pass {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(TESTS) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
