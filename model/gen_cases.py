import argparse
import math
import os
import sys
from dataclasses import dataclass

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import baq_model as model
from baq_model import Config

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")

SUSTAINED_CYCLES = 112
RING_BITS = 160
RING_SPACING = 200
SWEEP_CORE_CYCLES = 512
RESTART_CYCLES = 16
CONFIG_WINDOW_NS = 2000
STATUS_DELAY_NS = 2000

# A block starts processing after its last sample and, with the queue full, up to a few
# block times later. Every bound below assumes that window, so keep it generous.
PROCESSING_SLACK_NS = 6000

# records of a block are out by then, so a reset after it cannot cut them
SETTLE_NS = 10000

# A sample reaches the sticky clip bit three clk_sample edges after the pad takes it.
CLIP_LATENCY = 3

# first rising edges of clk_sample and clk_ring in the bench, in ps
SAMPLE_PHASE_PS = 2900
RING_PHASE_PS = 5700

ENTROPY_TABLE = tuple(model.code_entry(length, code) for length, code in
                      ((4, 0b1110), (4, 0b1100), (3, 0b100), (2, 0b00),
                       (2, 0b01), (3, 0b101), (4, 0b1101), (4, 0b1111)))

# lengths 1 to 8, with stray bits above the length in rank 4's codeword field
SKEWED_TABLE = tuple(model.code_entry(length, code) for length, code in
                     ((8, 0x01), (6, 0x01), (4, 0x01), (2, 0x01),
                      (1, 0xFF), (3, 0x01), (5, 0x01), (7, 0x01)))

# the entropy table's lengths with other codewords, so that a record shows which table coded it
SWAPPED_TABLE = tuple(model.code_entry(length, code) for length, code in
                      ((4, 0b1100), (4, 0b1110), (3, 0b101), (2, 0b01),
                       (2, 0b00), (3, 0b100), (4, 0b1111), (4, 0b1101)))

QUIET = dict(pack_drops=0, v_drops=0, h_drops=0, v_long_line=0, h_long_line=0,
             pack_drop=0, v_drop=0, h_drop=0)

LANES = {"h": 0, "v": 1}


# test data

def echo(rng, count, sigma, targets=0, drift=0.6):
    k = np.arange(count)
    period = rng.uniform(600.0, 3000.0)
    profile = sigma * 2.0 ** (drift * np.sin(2 * np.pi * k / period + rng.uniform(0, 2 * np.pi))
                              - 0.5 * k / max(count, 1))
    values = rng.normal(0.0, 1.0, (count, 2)) * profile[:, None]
    for _ in range(targets):
        position = int(rng.integers(0, count))
        amplitude = rng.uniform(60.0, 180.0)
        phase = rng.uniform(0, 2 * np.pi)
        for offset, weight in ((-1, 0.4), (0, 1.0), (1, 0.4)):
            if 0 <= position + offset < count:
                values[position + offset] += amplitude * weight * np.array([np.cos(phase), np.sin(phase)])
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def full_scale(rng, count):
    return rng.integers(-128, 128, (count, 2))


def blocks_of(count):
    return -(-count // model.BLOCK)


def last_block_length(count):
    return count - model.BLOCK * (blocks_of(count) - 1)


def shortest_gap(count):
    return max(1, SUSTAINED_CYCLES - last_block_length(count))


# case builder

@dataclass
class Load:
    early: float
    late: float
    old: Config
    new: Config


class Track:
    """One lane of the model with the gain words whose contents depend on timing."""

    def __init__(self, lane):
        self.model = model.Lane(lane)
        self.unsure = set()

    def fork(self):
        other = Track(self.model.lane)
        other.model = self.model.fork()
        other.unsure = set(self.unsure)
        return other


class Case:
    def __init__(self, name, clocks, seed, notes):
        self.name = name
        self.core_ps, self.sample_ps, self.ring_ps = clocks
        self.notes = notes
        self.rng = np.random.default_rng(seed)
        self.items = []
        self.order = 0
        self.segments = {}
        self.records = []
        self.figure = None
        self.cuts = None
        self.tracks = {lane: Track(number) for lane, number in LANES.items()}
        self.taken = {"h": None, "v": None}
        self.lane_free = {"h": 0, "v": 0}
        self.last_block = {"h": None, "v": None}
        self.calm_from = {"h": 0, "v": 0}
        self.ring_free = 0
        self.busy_until = 0
        self.pending = []
        self.clips = {"h": [], "v": []}
        self.clears = []
        self.rst(0, 20)

    # clocks

    def ns(self, cycle):
        return cycle * self.sample_ps / 1000.0

    def cycles(self, ns):
        return int(math.ceil(ns * 1000.0 / self.sample_ps))

    def ring_cycles(self, count):
        return count * self.ring_ps / self.sample_ps

    def add(self, cycle, lines):
        self.items.append((cycle, self.order, lines))
        self.order += 1

    def segment(self, kind):
        number = len(self.segments)
        self.segments[number] = kind
        return number

    # resets

    def cut_records(self, start):
        """A reset of the stream logic starts at cycle start: records of exact segments must
        be out by then."""
        for seg, finish in self.pending:
            assert self.segments[seg] != "exact" or finish + self.cycles(SETTLE_NS) <= start, \
                (self.name, "exact record may be cut", seg)
        self.pending = []

    def rst(self, at, length):
        self.cut_records(at)
        self.add(at, [f"rst {at} {length}"])
        self.clears.append((at - CLIP_LATENCY - 1, at + length))
        for lane, track in self.tracks.items():
            track.model.chip_reset()
            track.unsure.clear()
            self.taken[lane] = None
            self.last_block[lane] = None
        self.loads = []
        self.shadow = Config()
        self.previous_load = None
        self.rst_end = at + length
        sweep = self.ns(self.rst_end) + SWEEP_CORE_CYCLES * self.core_ps / 1000.0
        self.sweep_early = self.cycles(sweep)
        self.ready_early = sweep
        self.ready_late = sweep + STATUS_DELAY_NS + 1000
        self.accept_from = self.cycles(sweep + 40 * self.core_ps / 1000.0) + RESTART_CYCLES
        self.busy_until = max(self.busy_until, self.rst_end)

    def stream_reset(self, end_late):
        """Soft reset of the stream logic: line numbers restart, gain memory stays."""
        for lane, track in self.tracks.items():
            taken = self.taken[lane]
            if taken is not None:
                differ = (taken.model.valid != track.model.valid) | (taken.model.average != track.model.average)
                track.unsure |= set(np.flatnonzero(differ).tolist()) | taken.unsure
                self.taken[lane] = None
            track.model.stream_reset()
            self.last_block[lane] = None
        self.accept_from = int(math.ceil(end_late)) + RESTART_CYCLES

    # ring

    def ring(self, at, config, status=None, garbage=0):
        """One ring access. status gives the fields expected in the read-back, which were
        captured at the previous load; fields left out are not compared."""
        # the ring domain leaves rst_n two clk_ring edges after the others
        assert at >= self.ring_free, (self.name, at)
        assert self.ns(at) >= self.ns(self.rst_end) + 4 * self.ring_ps / 1000.0, (self.name, at)
        expected_status = dict(status or {})
        shifted_in = config.bits() | garbage
        if self.previous_load is None:
            expected = model.ring_word({}, Config())
            mask = (1 << RING_BITS) - 1
            self.add(at, [f"ring {at} {shifted_in:040x} {expected:040x} {mask:040x}"])
        else:
            early, late, written = self.previous_load
            if "ready" not in expected_status:
                if self.ns(early) >= self.ready_late:
                    expected_status["ready"] = 1
                elif self.ns(late) < self.ready_early:
                    expected_status["ready"] = 0
            first, last = early - self.cycles(STATUS_DELAY_NS), late

            # clip bits are settled when the case is rendered, once every line is known
            def line():
                fields = dict(expected_status)
                for lane in LANES:
                    if f"{lane}_clip" not in fields:
                        clip = self.clip_state(lane, first, last)
                        if clip is not None:
                            fields[f"{lane}_clip"] = clip
                expected = model.ring_word(fields, written)
                mask = (1 << 128) - 1 | model.status_mask(fields)
                return f"ring {at} {shifted_in:040x} {expected:040x} {mask:040x}"

            self.add(at, [line])

        early = at + self.ring_cycles(RING_BITS)
        late = at + self.ring_cycles(RING_BITS + 3)
        if config.status_clear:
            self.clears.append((early - CLIP_LATENCY - 1, late + 4))
        self.loads.append(Load(early, late, self.shadow, config))
        self.shadow = config
        self.previous_load = (early, late, config)
        self.ring_free = at + int(math.ceil(self.ring_cycles(RING_SPACING)))
        self.busy_until = max(self.busy_until, int(math.ceil(late)) + 1)
        return early, late

    def load_ps(self, at):
        """The time in ps of the rising clk_ring edge that loads an access the bench starts at the
        clk_sample edge of cycle at, from the bench's clock phases."""
        start = SAMPLE_PHASE_PS + at * self.sample_ps
        falling = RING_PHASE_PS + self.ring_ps // 2
        first = falling + self.ring_ps * ((start - falling) // self.ring_ps + 1)
        return first + RING_BITS * self.ring_ps + self.ring_ps // 2

    def load_cycle(self, at):
        """The cycle of the last clk_sample edge before the load of an access from cycle at, or
        None where the bench's start one cycle late would move the load or an edge meets it."""
        load = self.load_ps(at)
        if load != self.load_ps(at + 1) or (load - SAMPLE_PHASE_PS) % self.sample_ps == 0:
            return None
        return (load - SAMPLE_PHASE_PS) // self.sample_ps

    def clear_cycle(self, at):
        """The cycle of the clk_sample edge at which a status clear shifted in from cycle at
        reaches the sample domain's sticky bits, from the bench's clock phases."""
        synchronized = (self.load_ps(at) - SAMPLE_PHASE_PS) // self.sample_ps + 1
        return synchronized + 2

    def clip_state(self, lane, first, last):
        """The sticky clip bit of the lane throughout cycles first to last, or None where it
        depends on timing. A clear removes the clips at pad cycles before its window, keeps
        those after it, and may go either way inside it."""
        for cycle, sure in self.clips[lane]:
            if sure and cycle + CLIP_LATENCY <= first:
                if not any(low <= last and high >= cycle for low, high in self.clears):
                    return 1
        done = [clear for clear in self.clears if clear[1] + CLIP_LATENCY <= first]
        if done:
            low = max(done, key=lambda clear: clear[1])[0]
            if all(cycle < low or cycle > last for cycle, _ in self.clips[lane]):
                return 0
        return None

    def soft_reset(self, name, set_at, clear_at, status=None, config=None):
        """Sets and later clears one soft reset bit, in config or else the shadow's contents.
        Returns the cycle windows in which the reset starts and ends."""
        config = self.shadow if config is None else config
        start = self.ring(set_at, config.with_changes(**{name: True}), status)
        self.cut_records(start[0])
        end = self.ring(clear_at, config.with_changes(**{name: False}), status)
        settle = 4 + 4 * self.core_ps / self.sample_ps + 1
        return (start[0], start[1] + settle), (end[0], end[1] + settle)

    def configs_for(self, lane, window):
        """Configuration of a block whose processing starts within window (cycles), and the
        one it may take instead."""
        first, last = window
        number = LANES[lane]
        base = Config()
        alternative = None
        for load in self.loads:
            settled = self.ns(load.late) + CONFIG_WINDOW_NS
            if settled < self.ns(first):
                base = load.new
                continue
            if load.early > last:
                break
            if load.old.block_view(number) == load.new.block_view(number):
                continue
            assert alternative is None, (self.name, "two configuration changes in one window")
            old, new = load.old.block_view(number), load.new.block_view(number)
            assert old[3:] == new[3:], (self.name, "target or avg_shift changed under traffic")
            alternative = load.new
        return base, alternative

    # lines

    def line(self, lane, at, samples, segment=None, overload=False, cut=None, uncertain=False,
             ignored=False, close=False, refused=(), taken_before=None):
        """Drives one line and records what the model expects of it.

        cut: cycle by which a reset of the stream logic has surely started; blocks that end
        earlier may give records (prefix segment), later ones never do.
        uncertain: the line may be taken or ignored whole (optional segment); later records of
        the lane get an alternative with the line counted.
        overload: beyond the sustained limit; every record goes into its own optional segment.
        close: the first block follows the previous one closer than the sustained limit, where
        the admission of every block is known.
        refused: blocks that the input buffer surely refuses.
        taken_before: with cut, the first cycle whose sample a reset may miss, where the load
        edge is known: every sample taken by an earlier clk_sample edge sets its clip bit.
        """
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        count = len(samples)
        assert count > 0 and at >= self.lane_free[lane], (self.name, lane, at)
        self.lane_free[lane] = at + count + 1
        end = at + count
        self.busy_until = max(self.busy_until, end)
        self.add(at, [f"line {lane} {at} {count}"] + [f"{i & 0xFF:02x}{q & 0xFF:02x}" for i, q in samples])
        entry = self.items[-1][2]
        if ignored:
            assert at < self.sweep_early, (self.name, lane, at)
            return []
        taken_before = cut if taken_before is None else taken_before
        for position in model.clip_positions(samples):
            cycle = at + int(position)
            self.clips[lane].append((cycle, not uncertain and (cut is None or cycle < taken_before)))

        starts = [at + model.BLOCK * b for b in range(blocks_of(count))]
        if not (overload or uncertain):
            assert at >= self.accept_from, (self.name, lane, at)
            assert at >= self.calm_from[lane], (self.name, lane, at)
            previous = self.last_block[lane]
            assert close or previous is None or starts[0] - previous >= SUSTAINED_CYCLES, (self.name, lane, at)
        self.last_block[lane] = starts[-1]
        if overload:
            self.calm_from[lane] = end + self.cycles(SETTLE_NS)

        if cut is not None:
            keep = sum(1 for b, s in enumerate(starts) if s + model.BLOCK <= cut)
            samples = samples[:keep * model.BLOCK]
            starts = starts[:keep]
            if keep == 0:
                self.tracks[lane].model.skip_line()
                if self.taken[lane] is not None:
                    self.taken[lane].model.skip_line()
                return []

        configs = []
        alternatives = {}
        for b, start in enumerate(starts):
            finish = min(start + model.BLOCK, at + count)
            window = (finish, finish + self.cycles(PROCESSING_SLACK_NS))
            base, alternative = self.configs_for(lane, window)
            configs.append(base)
            if alternative is not None:
                alternatives[b] = alternative

        if uncertain:
            assert self.taken[lane] is None and self.segments[segment] == "optional"
            taken = self.tracks[lane].fork()
            records = self._run(taken, samples, configs, alternatives, cut is not None, overload)
            assert not alternatives
            self.taken[lane] = taken
        else:
            records = self._run(self.tracks[lane], samples, configs, alternatives, cut is not None, overload, refused)
            if self.taken[lane] is not None:
                other = self._run(self.taken[lane], samples, configs, alternatives, cut is not None, overload,
                                  refused)
                for record, counted in zip(records, other):
                    if record.words != counted.words:
                        assert record.alternative is None, (self.name, "two sources of alternatives")
                        record.alternative = counted.main

        for record in records:
            seg = self.segment("optional") if overload else segment
            assert seg is not None
            entry.append(("rec", lane, seg, record.words))
            if record.alternative is not None:
                entry.append(("alt", lane, seg, record.alt_words))
            self.records.append(record)
        if records and not overload:
            self.pending.append((segment, end))
        return records

    def _run(self, track, samples, configs, alternatives, cut, overload, refused=()):
        for b, config in enumerate(configs):
            if b in refused:
                continue
            word = min(b, model.GAIN_WORDS - 1)
            if config.avg_shift != 0:
                assert word not in track.unsure, (self.name, "gain word depends on timing", word)
                assert not overload
            elif b < model.GAIN_WORDS:
                track.unsure.discard(word)
        records = track.model.run_line(samples, configs, alternatives, dropped=tuple(refused))
        if cut or overload:
            track.unsure |= {min(b, model.GAIN_WORDS - 1) for b in range(len(configs))}
        return records

    def end(self, at=None):
        at = max(self.busy_until, self.ring_free) + 10 if at is None else at
        assert at >= self.busy_until
        closing = [f"figure {self.figure}"] if self.figure else []
        closing += [f"cuts {self.cuts}"] if self.cuts is not None else []
        self.add(at, closing + [f"end {at}"])

    # output

    def render(self):
        out = [f"# generated by model/gen_cases.py, do not edit"]
        out += [f"# {line}" for line in self.notes]
        out.append(f"clocks {self.core_ps} {self.sample_ps} {self.ring_ps}")
        numbers = {}
        current = None
        for cycle, _, lines in sorted(self.items, key=lambda item: item[:2]):
            for line in lines:
                if callable(line):
                    line = line()
                if isinstance(line, str):
                    out.append(line)
                    continue
                kind, lane, seg, words = line
                if seg != current:
                    assert seg not in numbers, (self.name, "segment split", seg)
                    numbers[seg] = len(numbers)
                    current = seg
                    out.append(f"seg {numbers[seg]} {self.segments[seg]}")
                out.append(f"{kind} {lane} {numbers[seg]} {model.record_text(words)}")
        return "\n".join(out) + "\n"


def first_config(case, config):
    case.ring(40, config)
    return config


def status_check(case, at, config, status=QUIET):
    """Two accesses: the first captures the status, the second reads it back."""
    case.ring(at, config, QUIET)
    case.ring(at + int(math.ceil(case.ring_cycles(RING_SPACING))), config, status)


# cases
#
# workload
#   sustained echo data at 100 MS/s, lines of 1000 to 3000 samples, gaps from the shortest allowed
#   both lanes in step, blocks finish together (review 6)
#   entropy table with nonzero lambda (review 7)
#   every record decoded from its header start state in the self-checks (review 14)
#   no drops in the status read-back

def build_workload():
    case = Case("workload", (8330, 10000, 40000), 101,
                ["sustained echo lines in both lanes, entropy codes, lambda 6"])
    config = first_config(case, Config(code_table=ENTROPY_TABLE, lam=6))
    rng = case.rng
    seg = case.segment("exact")
    at = 1000
    sigma = 14.0
    while True:
        count = int(rng.integers(1000, 3001))
        if at + count > 30000:
            break
        sigma = float(np.clip(sigma * 2 ** rng.normal(0, 0.35), 3.0, 70.0))
        for lane, ratio in (("h", 1.0), ("v", 0.7)):
            case.line(lane, at, echo(rng, count, sigma * ratio, targets=int(rng.integers(0, 4))), seg)
        gap = shortest_gap(count) if rng.random() < 0.3 else int(rng.integers(shortest_gap(count), 500))
        at += count + gap
    status_check(case, at + 600, config)
    case.end()
    return case


# virus
#   power workload: both lanes trellis, full-scale uncorrelated I and Q
#   lines of 32 blocks with one-cycle gaps
#   mostly fixed-code records, decoded from the start state in the self-checks (review 14)

def build_virus():
    case = Case("virus", (8330, 10000, 40000), 202,
                ["power workload: full-scale uniform I and Q in both lanes, trellis mode"])
    config = first_config(case, Config(code_table=ENTROPY_TABLE, lam=6))
    seg = case.segment("exact")
    at = 1000
    count = 32 * model.BLOCK
    while at + count <= 30000:
        for lane in "hv":
            case.line(lane, at, full_scale(case.rng, count), seg)
        at += count + 1
    status_check(case, at + 600, config)
    case.end()
    return case


# capacity
#   input at the core's rate, a block every 128 core cycles
#   survivor overwrite at full rate (review 5), packer slots with both lanes (review 6)
#   every code compared, lane_msps figure

def build_capacity():
    case = Case("capacity", (8330, 8330, 40000), 303,
                ["input at the core's rate, one long line per lane and a short one"])
    config = first_config(case, Config(code_table=ENTROPY_TABLE, lam=6))
    rng = case.rng
    seg = case.segment("exact")
    at = 1200
    count = 48 * model.BLOCK
    for lane in "hv":
        samples = echo(rng, count, 20.0, targets=6, drift=1.5)
        loud = slice(20 * model.BLOCK, 24 * model.BLOCK)
        samples[loud] = full_scale(rng, 4 * model.BLOCK)
        samples[30 * model.BLOCK:31 * model.BLOCK] //= 16
        case.line(lane, at, samples, seg)
    second = at + count + 1
    for lane in "hv":
        case.line(lane, second, echo(rng, 100, 25.0, targets=1), seg)
    case.figure = "lane_msps"
    status_check(case, second + 1500, config)
    case.end()
    return case


# switches
#   input at the core's rate, so every block follows the previous one straight into the trellis
#   code table and lambda, then both modes, then the table back, each loaded under traffic
#   the block before each change is traced back while the next one already holds the ports

def build_switches():
    case = Case("switches", (8330, 8330, 40000), 909,
                ["configuration changes under traffic with blocks back to back in the core"])
    config = first_config(case, Config(code_table=ENTROPY_TABLE, lam=20))
    rng = case.rng
    spacing = int(math.ceil(case.ring_cycles(RING_SPACING)))
    seg = case.segment("exact")
    at = 1200
    changes = [dict(code_table=SWAPPED_TABLE, lam=24), dict(h_scalar=True, v_scalar=True),
               dict(code_table=ENTROPY_TABLE, h_scalar=False)]
    for n, change in enumerate(changes):
        case.ring(at + 8 * model.BLOCK + 2 * spacing * n, case.shadow.with_changes(**change), QUIET)
    count = 60 * model.BLOCK
    for lane in "hv":
        samples = echo(rng, count, 12.0, drift=0.5)
        samples[44 * model.BLOCK:46 * model.BLOCK] = full_scale(rng, 2 * model.BLOCK)
        records = case.line(lane, at, samples, seg)
        assert sum(record.alternative is not None for record in records) >= 3
        assert not any(record.main.fixed[0] for record in records[8:15])

    status_check(case, at + count + 1500, case.shadow)
    case.end()
    return case


# scalar
#   scalar mode on H and trellis on V, then each lane changes mode at a one-cycle line gap (review 8)
#   H changes with the load close to the line end: blocks in the window take either mode
#   V changes with the load earlier in the line: block 0 of the next line must take the new mode

def build_scalar():
    case = Case("scalar", (8330, 10000, 40000), 404,
                ["scalar H and trellis V, then mode changes at a one-cycle gap"])
    config = first_config(case, Config(code_table=ENTROPY_TABLE, lam=6, h_scalar=True))
    rng = case.rng
    seg = case.segment("exact")
    count = 16 * model.BLOCK
    starts = {"h": [1000 + (count + 1) * n for n in range(6)],
              "v": [1300 + (count + 1) * n for n in range(6)]}
    switch_h = starts["h"][2] - 20 - int(case.ring_cycles(RING_BITS))
    changed = case.ring(switch_h, config.with_changes(h_scalar=False), QUIET)
    assert changed[1] < starts["h"][2] - 1
    assert changed[1] + case.cycles(CONFIG_WINDOW_NS) > starts["h"][2] + model.BLOCK
    switch_v = starts["v"][3] - case.cycles(10000) - int(case.ring_cycles(RING_BITS))
    case.ring(switch_v, case.shadow.with_changes(v_scalar=True), QUIET)
    for n in range(6):
        for lane in "hv":
            sigma = float(rng.uniform(6.0, 40.0))
            case.line(lane, starts[lane][n], echo(rng, count, sigma, targets=2), seg)
    status_check(case, case.busy_until + 600, case.shadow)
    case.end()
    return case


# ring
#   ring shift and read-back of configuration and status, bits 127:111 read as 0
#   first read-back shows the reset contents
#   lambda and code table change under traffic, with alternatives (review 3)
#   codeword fields with stray bits above the length, code lengths 1 to 8
#   short lines beyond the sustained limit, drop counters saturate at 255 (review 10)
#   scalar records faster than the output port drains them at 50 MHz: packer drops
#   status_clear, then traffic is exact again

def build_ring():
    case = Case("ring", (8330, 20000, 40000), 505,
                ["ring read-back, loads under traffic, input and packer overflow, status clear"])
    spacing = int(math.ceil(case.ring_cycles(RING_SPACING)))
    first = Config(target=70, avg_shift=2, lam=5, code_table=ENTROPY_TABLE)
    garbage = (0xDEADBEEF << 128) | (0x1ABCD << 111)
    case.ring(40, first, garbage=garbage)
    second = first.with_changes(lam=3)
    case.ring(40 + spacing, second, QUIET)
    case.ring(40 + 2 * spacing, second, QUIET)
    rng = case.rng

    # loads under traffic
    seg = case.segment("exact")
    count = 10 * model.BLOCK
    starts = [1400 + (count + 150) * n for n in range(4)]
    changed = second.with_changes(lam=12, code_table=SKEWED_TABLE)
    case.ring(starts[1] + 300, changed, QUIET)
    for start in starts:
        for lane in "hv":
            case.line(lane, start + 7 * (lane == "v"), echo(rng, count, float(rng.uniform(8, 30)), targets=1), seg)
    at = starts[-1] + count + 150

    # overload with scalar records, which are always 26 words
    flood = changed.with_changes(h_scalar=True, v_scalar=True, avg_shift=0)
    load = case.ring(at + 400, flood, QUIET)
    at = int(load[1]) + case.cycles(CONFIG_WINDOW_NS + PROCESSING_SLACK_NS)
    for n in range(300):
        for lane in "hv":
            case.line(lane, at + 2 * n, echo(rng, 1, 40.0, drift=0), overload=True)
    at += 600
    flood_end = at + case.cycles(60000)
    while at < flood_end:
        for lane in "hv":
            case.line(lane, at, echo(rng, 40, 30.0), overload=True)
        at += 41
    quiet_from = max(case.calm_from.values())

    # status after the overload, then clear it
    read_at = quiet_from + 100
    case.ring(read_at, flood, QUIET)
    drops = dict(QUIET, h_drops=255, v_drops=255, h_drop=1, v_drop=1, pack_drop=1)
    del drops["pack_drops"]
    case.ring(read_at + spacing, flood.with_changes(status_clear=True), drops)
    case.ring(read_at + 2 * spacing, flood, {})
    case.ring(read_at + 3 * spacing, flood, QUIET)

    seg = case.segment("exact")
    at = read_at + 3 * spacing + 200
    for lane in "hv":
        case.line(lane, at, echo(rng, 700, 20.0, targets=1), seg)
    case.end()
    return case


# resets
#   rst in mid-line with both lanes busy, a line in the first cycle after it is ignored whole (sweep)
#   core_soft_reset, then sample_soft_reset, each set in mid-line and mid-record (review 9)
#   configuration read back after each soft reset (review 3)
#   a line in the first cycle after each soft reset ends is taken whole or ignored whole
#   avg_shift 0 while a reset can cut processing, so no gain word depends on timing
#   a soft reset between lines keeps the averages built with avg_shift 3 (review 16)

def build_resets():
    case = Case("resets", (8330, 10000, 40000), 606,
                ["chip reset and both soft resets in mid-line, averages kept across a soft reset"])
    rng = case.rng
    spacing = int(math.ceil(case.ring_cycles(RING_SPACING)))
    shift_in = int(case.ring_cycles(RING_BITS))
    # target 70 makes a core that fell back to the reset configuration visible in every record
    config = first_config(case, Config(avg_shift=0, target=70))
    count = 12 * model.BLOCK

    def run(segments, start, **options):
        at = start
        driven = []
        for seg in segments:
            for lane in "hv":
                samples = echo(rng, count, float(rng.uniform(8, 40)), targets=1)
                records = case.line(lane, at, samples, seg, **options)
                driven.append((lane, samples, records))
            at += count + 1
        return at, driven

    # chip reset
    exact, prefix = case.segment("exact"), case.segment("prefix")
    at, _ = run([exact, prefix], 1000)
    reset_at = at + 700
    for lane, length in (("h", reset_at + 18 - at), ("v", 1400)):
        case.line(lane, at, echo(rng, length, 30.0), prefix, cut=reset_at)
    case.rst(reset_at, 20)
    case.line("h", reset_at + 20, echo(rng, 300, 20.0), ignored=True)
    case.ring(reset_at + 40, config)
    exact, prefix = case.segment("exact"), case.segment("prefix")
    at, _ = run([exact, exact, prefix], reset_at + 1000)

    # core soft reset, H line in the first cycle after it
    started, ended = case.soft_reset("core_soft_reset", at + 700 - shift_in, at + 700 - shift_in + spacing, QUIET)
    for lane, stop in (("h", started[1] + 200), ("v", ended[1] + 180)):
        case.line(lane, at, echo(rng, int(stop) - at, 25.0), prefix, cut=started[0])
    case.stream_reset(ended[1])
    first = int(math.ceil(ended[1])) + 1
    case.line("h", first, echo(rng, 600, 20.0), case.segment("optional"), uncertain=True)
    exact, prefix = case.segment("exact"), case.segment("prefix")
    at, _ = run([exact, exact, prefix], first + 1000)

    # sample soft reset, V line in the first cycle after it
    set_at = max(at + 700 - shift_in, case.ring_free)
    started, ended = case.soft_reset("sample_soft_reset", set_at, set_at + spacing, QUIET)
    for lane, stop in (("v", started[1] + 200), ("h", ended[1] + 180)):
        case.line(lane, at, echo(rng, int(stop) - at, 25.0), prefix, cut=started[0])
    case.stream_reset(ended[1])
    first = int(math.ceil(ended[1])) + 1
    case.line("v", first, echo(rng, 600, 20.0), case.segment("optional"), uncertain=True)
    exact = case.segment("exact")
    at, _ = run([exact, exact], first + 1000)

    # averages built over four lines, then a soft reset between lines
    load = case.ring(max(at + 200, case.ring_free), case.shadow.with_changes(avg_shift=3), QUIET)
    at = int(load[1]) + case.cycles(CONFIG_WINDOW_NS) + 10
    at, _ = run([exact] * 4, at)
    set_at = max(at + case.cycles(SETTLE_NS) - shift_in, case.ring_free)
    started, ended = case.soft_reset("core_soft_reset", set_at, set_at + spacing, QUIET)
    case.stream_reset(ended[1])
    cleared = {lane: track.model.fork() for lane, track in case.tracks.items()}
    for lane_model in cleared.values():
        lane_model.valid[:] = False
    at, driven = run([case.segment("exact")] * 3, int(ended[1]) + 400)

    # the check only counts if cleared averages would give other records
    differ = 0
    for lane, samples, records in driven:
        other = cleared[lane].run_line(samples, case.shadow)
        differ += sum(mine.words != theirs.words for mine, theirs in zip(records, other))
    assert differ > 0

    status_check(case, at + 600, case.shadow)
    case.end()
    return case

# edges
#   line ending mid-block, one-sample lines, 16 and 129-sample lines at the shortest gap (review 10)
#   a second line longer than the first: blocks past the first line use their own power (review 2)
#   full-scale target in a weak block, unsaturated metrics would wrap the comparison (review 4)
#   the same lines at lambda 0 and 24 (review 7)
#   one-sample lines every second cycle, then a 5-block line: drops, used-up block indices
#   (review 15), drop counters saturated at 255
#   a nearly silent block at gain 47, where distances near 43 decide the subset minima

def build_edges():
    case = Case("edges", (8330, 10000, 40000), 707,
                ["short and odd lines, gain words past the first line, saturated metrics, two lambdas, drops"])
    rng = case.rng
    spacing = int(math.ceil(case.ring_cycles(RING_SPACING)))
    config = first_config(case, Config(code_table=ENTROPY_TABLE))
    seg = case.segment("exact")
    at = {"h": 1000, "v": 1037}

    def put(lane, samples, gap, **options):
        records = case.line(lane, at[lane], samples, seg, **options)
        at[lane] += len(samples) + gap
        return records

    def edge_lines(lane, repeat):
        short = echo(rng, 300, 12.0)
        put(lane, short, 150)
        longer = echo(rng, 700, 12.0)
        longer[3 * model.BLOCK:] = echo(rng, 700 - 3 * model.BLOCK, 70.0)
        for record in put(lane, longer, 150)[3:]:
            assert record.average == record.level << 8
        for count in (1, 1, 1, 1, 16, 16, 16, 129, 129, 129):
            put(lane, echo(rng, count, 30.0, drift=0), shortest_gap(count))
        put(lane, echo(rng, 500, 25.0), 300)

        # weak block 7, which no earlier line of the lane reached, with a full-scale target
        # over six samples; unsaturated metrics would spread the path metrics past 2^13
        weak = echo(rng, 8 * model.BLOCK, 15.0)
        weak[7 * model.BLOCK:] = np.round(rng.normal(0, 0.7, (model.BLOCK, 2))).astype(np.int64)
        weak[7 * model.BLOCK + 40:7 * model.BLOCK + 46] = (127, -128)
        record = put(lane, weak, 300)[7]
        assert record.main.codebook == 40 and record.average == record.level << 8
        repeat[lane] = [longer, weak]

    repeat = {}
    for lane in "hv":
        edge_lines(lane, repeat)

    # lambda 24 on the same samples
    lambda_at = max(at.values()) + 100
    load = case.ring(lambda_at, config.with_changes(lam=24), QUIET)
    for lane in "hv":
        at[lane] = int(load[1]) + case.cycles(CONFIG_WINDOW_NS) + 10 + 37 * (lane == "v")
        for samples in repeat[lane]:
            reference = case.tracks[lane].model.fork()
            records = put(lane, samples, 300)
            zero = reference.run_line(samples, config)
            assert any(a.words[2:] != b.words[2:] for a, b in zip(records, zero))

    # overload: avg_shift 0 makes every record independent of which blocks were dropped
    flood = case.shadow.with_changes(avg_shift=0)
    load = case.ring(max(at.values()) + 100, flood, QUIET)
    start = int(load[1]) + case.cycles(CONFIG_WINDOW_NS + PROCESSING_SLACK_NS)
    for lane in "hv":
        at[lane] = start + (lane == "v")
        for n in range(300):
            put(lane, echo(rng, 1, 40.0, drift=0), 1, overload=True)
        put(lane, echo(rng, 5 * model.BLOCK, 25.0), 1, overload=True)

    # counters after the overload, then cleared
    read_at = max(case.calm_from.values())
    case.ring(read_at, flood, QUIET)
    drops = dict(QUIET, h_drops=255, v_drops=255, h_drop=1, v_drop=1)
    del drops["pack_drops"], drops["pack_drop"]
    case.ring(read_at + spacing, flood.with_changes(status_clear=True), drops)
    case.ring(read_at + 2 * spacing, flood, {})

    # exact again after the overload
    seg = case.segment("exact")
    for lane in "hv":
        at[lane] = read_at + 37 * (lane == "v")
        put(lane, echo(rng, 900, 20.0, targets=1), 1)

    # gain and codebook clamps: target 0 on weak and loud blocks, then target 127,
    # where the gain of 47 also saturates the scaled samples at +-127
    def clamp_lines(target, expect):
        load = case.ring(max(max(at.values()) + case.cycles(PROCESSING_SLACK_NS), case.ring_free),
                         flood.with_changes(target=target), QUIET)
        for lane in "hv":
            at[lane] = int(load[1]) + case.cycles(CONFIG_WINDOW_NS) + 10 + 37 * (lane == "v")
            samples = np.concatenate([echo(rng, model.BLOCK, sigma, drift=0) for sigma in (1.5, 3.0, 40.0)]
                                     + [full_scale(rng, model.BLOCK)])
            records = put(lane, samples, 300)
            for record, (gain, codebook) in zip(records, expect):
                assert (gain is None or record.main.gain == gain) and (codebook is None or record.main.codebook == codebook), \
                    (target, record.main.gain, record.main.codebook)

    clamp_lines(0, [(0, 0), (0, 0), (0, None), (0, None)])
    clamp_lines(127, [(47, None), (47, None), (47, 63), (47, 63)])
    assert any(np.abs(model.apply_gain(record.samples, 47)).max() == 127 for record in case.records[-4:])

    # Nearly silent block: the gain stays at 47, so one -3 per component scales to -44, past every
    # level of codebook 15, and subset 2 is decided by the squares of 38 and 43 alone.
    faint = np.zeros((model.BLOCK, 2), dtype=np.int64)
    faint[50, 1] = faint[90, 0] = -3
    for lane in "hv":
        record = put(lane, faint, 300)[0]
        assert (record.main.gain, record.main.codebook) == (47, 15)

    # input buffer admission: a block that finds 128 words in use is admitted, one that finds 129 is refused
    def refuse(lane):
        put(lane, echo(rng, model.BLOCK + 1, 20.0), 1)
        assert put(lane, echo(rng, 60, 20.0), 300, close=True, refused={0}) == []
        put(lane, echo(rng, 300, 20.0), case.cycles(SETTLE_NS))

    load = case.ring(max(max(at.values()) + case.cycles(PROCESSING_SLACK_NS), case.ring_free), flood, QUIET)
    for lane in "hv":
        at[lane] = int(load[1]) + case.cycles(CONFIG_WINDOW_NS) + 10 + 37 * (lane == "v")
        put(lane, echo(rng, model.BLOCK, 20.0), 1)
        put(lane, echo(rng, 60, 20.0), case.cycles(SETTLE_NS), close=True)
        refuse(lane)
        refuse(lane)

    # two drops count up after the first clear, and the second clear leaves an even number of them,
    # because the ring domain's chip reset puts the clear toggle back to 0, which an odd number
    # of clears would turn into one more clear of the counters below
    counted = dict(QUIET, h_drops=2, v_drops=2, h_drop=1, v_drop=1)
    read_at = max(at.values()) + case.cycles(PROCESSING_SLACK_NS)
    case.ring(read_at, flood, QUIET)
    case.ring(read_at + spacing, flood.with_changes(status_clear=True), counted)
    case.ring(read_at + 2 * spacing, flood, {})
    for lane in "hv":
        at[lane] = case.ring_free + 37 * (lane == "v")
        refuse(lane)

    # the sample domain's counters must return to 0 in a chip reset
    status_check(case, max(max(at.values()), case.ring_free), flood, dict(counted, h_drops=1, v_drops=1))
    reset_at = case.ring_free + case.cycles(SETTLE_NS)
    case.rst(reset_at, 20)
    case.ring(reset_at + 40, flood)
    case.ring(case.ring_free, flood, QUIET)
    case.end()
    return case


# long_line
#   one H line of 1025 blocks: blocks 512 and above use gain word 511 without writing it,
#   block index saturates at 1023, h_long_line read back through the ring
#   1026 one-sample V lines at the sustained limit: the line number wraps after 1023
#   then a V line of 513 blocks, and v_long_line read back apart from h_long_line

def build_long_line():
    case = Case("long_line", (8330, 10000, 40000), 808,
                ["a line of 1025 blocks in H, 1026 one-sample lines and a line of 513 blocks in V"])
    rng = case.rng
    spacing = int(math.ceil(case.ring_cycles(RING_SPACING)))
    config = first_config(case, Config(avg_shift=2, code_table=ENTROPY_TABLE, lam=4))
    seg = case.segment("exact")
    count = 1024 * model.BLOCK + 1
    case.line("h", 1000, echo(rng, count, 15.0, targets=60, drift=1.0), seg)
    for n in range(1026):
        case.line("v", 1000 + SUSTAINED_CYCLES * n, echo(rng, 1, 30.0, drift=0), seg)
    past_512 = 1000 + 513 * model.BLOCK + case.cycles(PROCESSING_SLACK_NS + STATUS_DELAY_NS)
    case.ring(past_512, config, QUIET)
    case.ring(past_512 + spacing, config, dict(QUIET, h_long_line=1))

    start = 1000 + SUSTAINED_CYCLES * 1026
    case.line("v", start, echo(rng, 512 * model.BLOCK + 40, 15.0, targets=30, drift=1.0), seg)
    read_at = start + 513 * model.BLOCK + case.cycles(PROCESSING_SLACK_NS + STATUS_DELAY_NS)
    case.ring(read_at, config, dict(QUIET, h_long_line=1))
    case.ring(read_at + spacing, config, dict(QUIET, h_long_line=1, v_long_line=1))
    case.end()
    return case


# clip
#   a full-scale sample per lane in each of 128 windows, one block position each, I and Q, both codes
#   codes one bit away from full scale set nothing, and each lane's bit is set alone
#   a clip in a dropped block sets the bit, and a drop alone does not
#   a clip in the cycle in which a status clear arrives counts after it, one a cycle earlier is cleared
#   the bits are kept through both soft resets and cleared by rst_n
#   a line that starts before the sweep is done sets nothing, though it clips after it
#   ring_alert low while only the clip bits are set, high once a drop is forced (review E1)

CLIP_CODES = ((0, -128), (0, 127), (1, -128), (1, 127))

NEAR_CODES = tuple(sorted({(code ^ (1 << bit)) - 256 * ((code ^ (1 << bit)) >> 7)
                           for code in (0x80, 0x7F) for bit in range(8)}))


def build_clip():
    case = Case("clip", (8330, 10000, 40000), 1010,
                ["clipping status bits: block positions, dropped blocks, ignored lines, clears and resets"])
    rng = case.rng
    spacing = int(math.ceil(case.ring_cycles(RING_SPACING)))
    config = first_config(case, Config(code_table=ENTROPY_TABLE, lam=6))
    seg = case.segment("exact")
    counted = ("h_clip", "v_clip", "h_drop", "v_drop", "h_drops", "v_drops")
    sticky = dict.fromkeys(counted, 0)
    captured = dict.fromkeys(counted, 0)

    # Each access reads what the load before it captured. A window's lines lie between its
    # own load and 2 us before the next one, so every event is captured whole.
    def access(at, clear=False, **changes):
        load = case.ring(at, config.with_changes(status_clear=clear, **changes), dict(QUIET, **captured))
        captured.update(sticky)
        if clear:
            sticky.update(dict.fromkeys(counted, 0))
        return load

    def window(load):
        return int(math.ceil(load[1])) + 30

    def quiet(count):
        samples = echo(rng, count, 10.0, drift=0)
        assert len(model.clip_positions(samples)) == 0
        return samples

    def near(count):
        samples = quiet(count)
        for n, code in enumerate(NEAR_CODES):
            samples[8 * n % count] = (code, 0)
            samples[(8 * n + 4) % count] = (0, code)
        assert len(model.clip_positions(samples)) == 0
        return samples

    def clipped(samples, position, kind):
        component, code = CLIP_CODES[kind % 4]
        samples[position, component] = code
        return samples

    def put(lane, at, samples, **options):
        case.line(lane, at, samples, seg, **options)
        if len(model.clip_positions(samples)):
            sticky[f"{lane}_clip"] = 1

    # every block position, H in a two-block line and V in a one-block line
    at = 1000
    for position in range(model.BLOCK):
        start = window(access(at, clear=True))
        h = clipped(quiet(2 * model.BLOCK), model.BLOCK * (position % 2) + position, position)
        put("h", start, h)
        put("v", start + 37, clipped(quiet(model.BLOCK), position, position + 1))
        at += spacing

    # near codes alone, then each lane alone
    start = window(access(at, clear=True))
    put("h", start, near(model.BLOCK))
    put("v", start + 37, near(model.BLOCK))
    at += spacing
    start = window(access(at, clear=True))
    put("h", start, clipped(near(model.BLOCK), 77, 1))
    put("v", start + 37, near(model.BLOCK))
    at += spacing
    start = window(access(at, clear=True))
    put("h", start, near(model.BLOCK))
    put("v", start + 37, clipped(near(model.BLOCK), 50, 2))
    at += spacing

    # clips held without a clear, so ring_alert must stay low over several loads
    start = window(access(at))
    put("h", start, clipped(quiet(model.BLOCK), 90, 3))
    at += spacing
    access(at)
    at += spacing
    access(at)
    at += spacing

    # both soft resets keep the bits
    for name in ("core_soft_reset", "sample_soft_reset"):
        started = access(at, **{name: True})
        case.cut_records(started[0])
        ended = access(at + spacing)
        case.stream_reset(ended[1] + 4 + 4 * case.core_ps / case.sample_ps + 1)
        at += 2 * spacing
        access(at)
        at += spacing
    start = window(access(at, clear=True))
    assert start >= case.accept_from
    put("v", start, clipped(quiet(model.BLOCK), 3, 0))
    at += spacing
    access(at, clear=True)
    at += spacing

    # A clear shifted in from cycle at reaches the sticky bits at the edge of cycle edge. The
    # bench may start the access one cycle late, so at is moved until both starts give one edge.
    for same, earlier in (("h", "v"), ("v", "h")):
        while case.clear_cycle(at) != case.clear_cycle(at + 1):
            at += 1
        edge = case.clear_cycle(at)
        first = edge - CLIP_LATENCY - 40
        access(at, clear=True)
        case.line(same, first, clipped(quiet(model.BLOCK), 40, 1), seg)
        case.line(earlier, first, clipped(quiet(model.BLOCK), 39, 2), seg)
        sticky[f"{same}_clip"] = 1
        at += spacing
        access(at)
        at += spacing

    # drops, with a clip only in the dropped block of one lane
    def refuse(lane, start, clip):
        put(lane, start, quiet(model.BLOCK + 1))
        refused = quiet(60)
        if clip:
            clipped(refused, 30, 0)
        put(lane, start + model.BLOCK + 2, refused, close=True, refused={0})
        sticky[f"{lane}_drop"] = 1
        sticky[f"{lane}_drops"] += 1

    for lane, other in (("h", "v"), ("v", "h")):
        start = window(access(at, clear=True))
        refuse(lane, start, True)
        refuse(other, start + 5, False)
        at += spacing
        access(at)
        at += spacing

    # rst_n clears the bits, and an ignored line clipping on both sides of ready sets nothing
    start = window(access(at, clear=True))
    put("h", start, clipped(quiet(model.BLOCK), 10, 0))
    put("v", start + 37, clipped(quiet(model.BLOCK), 20, 3))
    at += spacing
    access(at)
    reset_at = case.ring_free + case.cycles(SETTLE_NS)
    case.rst(reset_at, 20)
    sticky.update(dict.fromkeys(counted, 0))
    captured.update(dict.fromkeys(counted, 0))
    for lane, offset in LANES.items():
        samples = quiet(600)
        for n, position in enumerate(range(offset, 600, 24)):
            clipped(samples, position, n)
        case.line(lane, reset_at + 25 + offset, samples, ignored=True)
    at = reset_at + 40
    access(at)
    at += spacing
    access(at)
    at += spacing
    start = window(access(at))
    assert start >= case.accept_from
    put("h", start, clipped(quiet(model.BLOCK), 127, 2))
    at += spacing
    access(at)
    at += spacing
    access(at)
    case.end()
    return case


# cut
#   scalar records of 26 words in both lanes, so that the output is busy for 104 of every 128 cycles
#   core_soft_reset, then sample_soft_reset, loaded while a record is on the output, by a clk_ring
#   edge that falls while clk_sample is high, between its edges
#   out_valid and out_data change only at clk_sample edges, and each reset cuts exactly one record
#   whole records again after each reset

# The records of a block start to leave about 258 clk_sample cycles after its last sample (clk_core
# at 8.33 ns), and the two lanes' records of a block take 104 cycles together. This latency is the
# chip's, not the interface's, so the case states the number of cut records to show that each load
# met a record on the output.
OUTPUT_LATENCY = 258
PAIR_CYCLES = 104


def build_cut():
    case = Case("cut", (8330, 10000, 40000), 1111,
                ["soft resets loaded in mid-record, with clk_sample high at the load"])
    rng = case.rng
    spacing = int(math.ceil(case.ring_cycles(RING_SPACING)))
    # avg_shift 0, so that no gain word depends on where a reset cut the processing
    first_config(case, Config(avg_shift=0, h_scalar=True, v_scalar=True))
    count = 10 * model.BLOCK
    at = 1000
    for name in ("core_soft_reset", "sample_soft_reset"):
        # load early in block 3's records, about 8 us into the line, so that the reset starts in
        # the first of them however many cycles it takes
        aim = at + 4 * model.BLOCK + OUTPUT_LATENCY + PAIR_CYCLES // 5
        starts = [start for start in range(case.ring_free, aim) if case.load_cycle(start) is not None]
        set_at = min(starts, key=lambda start: abs(case.load_cycle(start) - aim))
        assert abs(case.load_cycle(set_at) - aim) <= 4, (case.name, set_at)
        high = (case.load_ps(set_at) - SAMPLE_PHASE_PS) % case.sample_ps
        assert 0 < high < case.sample_ps // 2, (case.name, high)

        started, ended = case.soft_reset(name, set_at, set_at + spacing, QUIET)
        prefix = case.segment("prefix")
        for lane in "hv":
            case.line(lane, at, echo(rng, count, 20.0), prefix, cut=started[0])
        case.stream_reset(ended[1])

        # whole records after the reset
        exact = case.segment("exact")
        resume = case.accept_from + 100
        for lane in "hv":
            case.line(lane, resume, echo(rng, 3 * model.BLOCK, 20.0), exact)
        at = resume + 3 * model.BLOCK + case.cycles(SETTLE_NS)

    case.cuts = 2
    status_check(case, max(at, case.ring_free), case.shadow)
    case.end()
    return case


# clip_resets
#   a full-scale sample in each lane, taken by one of the last three clk_sample edges before the
#   clk_ring edge that loads core_soft_reset or sample_soft_reset, sets the lane's clip bit
#   the bits are read after a load with both soft reset bits at 0, then cleared and read as 0 before
#   the next window, with at least 3 us without input from the clear to the sample
#   a block of each lane after the last reset gives its record
#   the ring clock of 40.1 ns drifts against clk_sample, so the load edge falls 9 ns after the last
#   edge in the first six windows and 2.5 ns after it, while clk_sample is high, in the other six

CLIP_LOAD_OFFSETS_PS = ((9000, 9099), (2500, 2599))

# a sample taken up to three edges before the load is still in the pad, capture or pulse register
CLIP_LEADS = (0, 1, 2)


def build_clip_resets():
    case = Case("clip_resets", (8330, 10000, 40100), 1212,
                ["full-scale samples taken just before a soft reset load"])
    spacing = int(math.ceil(case.ring_cycles(RING_SPACING)))
    config = first_config(case, Config(avg_shift=0))
    at = case.ring_free
    windows = [(offsets, name, lead) for offsets in CLIP_LOAD_OFFSETS_PS
               for name in ("core_soft_reset", "sample_soft_reset") for lead in CLIP_LEADS]
    for number, ((low, high), name, lead) in enumerate(windows):
        cleared = case.ring(at, config.with_changes(status_clear=True), QUIET)
        case.ring(case.ring_free, config, QUIET)

        # the access whose load edge falls inside the offset window
        set_at = case.ring_free
        while not (case.load_cycle(set_at) is not None
                   and low <= (case.load_ps(set_at) - SAMPLE_PHASE_PS) % case.sample_ps <= high):
            set_at += 1
        edge = case.load_cycle(set_at)
        assert case.ns(edge - lead - cleared[1]) >= 3000, (case.name, edge)

        # each lane meets all four full-scale codes over the windows
        started, ended = case.soft_reset(name, set_at, set_at + spacing, QUIET, config)
        for shift, lane in enumerate("hv"):
            component, code = CLIP_CODES[(number + shift) % len(CLIP_CODES)]
            sample = np.zeros((1, 2), dtype=np.int64)
            sample[0, component] = code
            assert case.line(lane, edge - lead, sample, cut=started[0], taken_before=edge + 1) == []
        case.stream_reset(ended[1])
        at = case.ring_free

    # a block of each lane after the last reset
    seg = case.segment("exact")
    for lane in "hv":
        samples = echo(case.rng, model.BLOCK, 20.0)
        assert len(model.clip_positions(samples)) == 0
        case.line(lane, case.accept_from + 100, samples, seg)
    case.ring(max(at, case.busy_until + case.cycles(SETTLE_NS)), config, QUIET)
    case.end()
    return case


CASES = {
    "workload": build_workload,
    "virus": build_virus,
    "capacity": build_capacity,
    "scalar": build_scalar,
    "switches": build_switches,
    "ring": build_ring,
    "resets": build_resets,
    "edges": build_edges,
    "long_line": build_long_line,
    "clip": build_clip,
    "cut": build_cut,
    "clip_resets": build_clip_resets,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all when none is given")
    parser.add_argument("--check", action="store_true", help="compare with the files instead of writing")
    options = parser.parse_args()
    names = options.names or list(CASES)
    os.makedirs(CASE_DIR, exist_ok=True)
    stale = []
    for name in names:
        text = CASES[name]().render()
        path = os.path.join(CASE_DIR, f"{name}.case")
        if options.check:
            with open(path) as handle:
                if handle.read() != text:
                    stale.append(name)
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"{path}: {text.count(chr(10))} lines")
    if stale:
        print("stale: " + " ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
