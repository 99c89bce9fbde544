#!/usr/bin/env python3
"""Writes the testbench's cases into tests/cases/ from the reference model."""

import argparse
import filecmp
import itertools
import os
import random
import shutil
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import pme_model as pm  # noqa: E402

SEED = 1729
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def design_history_depth():
    """The default of HISTORY_DEPTH in the top module, so the cases follow the RTL."""
    import re
    with open(os.path.join(ROOT, "rtl", "pme.v")) as source:
        match = re.search(r"parameter\s+HISTORY_DEPTH\s*=\s*(\d+)", source.read())
    if not match:
        sys.exit("gen_cases: no HISTORY_DEPTH default in rtl/pme.v")
    return int(match.group(1))


HISTORY_DEPTH = design_history_depth()
CASES = os.path.join(ROOT, "tests", "cases")

# register offsets
CTRL, APPLY, SLICE_W, SLICE_H, LAMBDA, THRESH, QSTEP = 0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18
STATUS, ERRORS, BLOCKS, WINS, FIFO_LEVEL = 0x20, 0x24, 0x28, 0x2C, 0x30
RW_MASKS = {CTRL: 0x1, SLICE_W: 0xFF, SLICE_H: 0xFFF, LAMBDA: 0xFF, THRESH: 0xFFF, QSTEP: 0x7}
CONFIGURED, APPLIED, BUSY = 1, 2, 4

# bench commands, decoded in tb/pme_tb.sv
OP = {
    "end": 0x00, "start": 0x01, "write": 0x02, "read": 0x03, "bad": 0x04, "raw": 0x05, "poll": 0x06,
    "wait_clk": 0x10, "wait_hclk": 0x11, "wait_pixels": 0x12, "wait_blocks": 0x13, "wait_done": 0x14,
    "pixel_limit": 0x15, "pixel_gaps": 0x16, "fifo_ready": 0x17, "core_reset": 0x18,
    "fabric_reset": 0x19, "segment": 0x1A, "ready_low": 0x1B, "accepted": 0x1C, "quiet": 0x1D,
    "figures": 0x1E, "test_mode": 0x1F, "clock_scale": 0x20, "pop": 0x21,
}
READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_SPARSE = 0, 1, 2, 3
TRANS_IDLE, TRANS_BUSY, TRANS_NONSEQ, TRANS_SEQ = 0, 1, 2, 3
SETTLE_CLK = 200


def clamp(value):
    return max(0, min(1023, value))


def color(c0, c1, c2):
    return pm.pack(clamp(c0), clamp(c1), clamp(c2))


def jitter(rng, value, amount):
    c0, c1, c2 = pm.components(value)
    return color(*(c + rng.randint(-amount, amount) for c in (c0, c1, c2)))


def raster(blocks, width):
    """Lays 8x2 blocks (pair by pair, west to east) out in raster order."""
    per_pair = width // 8
    assert len(blocks) % per_pair == 0
    pixels = []
    for start in range(0, len(blocks), per_pair):
        pair = blocks[start:start + per_pair]
        for line in (0, 1):
            for block in pair:
                pixels.extend(block[8 * line:8 * line + 8])
    return pixels


def scattered(rng, colors, counts):
    pixels = [c for c, n in zip(colors, counts) for _ in range(n)]
    rng.shuffle(pixels)
    return pixels


def picture_block(rng, pool):
    """One block of screen-like content: flat areas, text, edges, gradients, noise."""
    kind = rng.choices(["flat", "two", "three", "four", "gradient", "noise", "near"],
                       [18, 25, 12, 10, 15, 8, 12])[0]
    if kind == "flat":
        return [rng.choice(pool)] * 16
    if kind in ("two", "three", "four"):
        n = min(len(pool), {"two": 2, "three": 3, "four": 4}[kind])
        colors = rng.sample(pool, n)
        counts = [1] * n
        for _ in range(16 - n):
            counts[rng.randrange(n)] += 1
        return scattered(rng, colors, counts)
    if kind == "gradient":
        base = rng.choice(pool)
        step = [rng.randint(-24, 24) for _ in range(3)]
        c = pm.components(base)
        return [color(*(c[k] + step[k] * ((i % 8) + 2 * (i // 8)) for k in range(3))) for i in range(16)]
    if kind == "near":
        base = rng.choice(pool)
        return [jitter(rng, base, 3) for _ in range(16)]
    return [rng.randrange(1 << 30) for _ in range(16)]


def picture(rng, width, height, pool_size=12):
    pool = [rng.randrange(1 << 30) for _ in range(pool_size)]
    blocks = [picture_block(rng, pool) for _ in range((width // 8) * (height // 2))]
    return raster(blocks, width)


# neighbor cost policies: (block, coded, rng) -> [(edge, cost), ...]

def tight(block, coded, rng):
    """A neighbor cost equal to the block's own or one above it, so that any wrong setting shows in the mode."""
    edge = rng.randint(1, 6)
    return [(edge, coded.cost + 1)] if rng.random() < 0.6 else [(edge, coded.cost)]


def mixed(block, coded, rng):
    edge = rng.randint(1, 6)
    if rng.random() < 0.65:
        return [(edge, min(pm.COST_MAX, coded.cost + rng.randint(1, 400)))]
    return [(edge, max(0, coded.cost - rng.randint(0, 400)))]


def always_win(block, coded, rng):
    return [(rng.randint(1, 6), pm.COST_MAX)]


class Run:
    def __init__(self, name, seed_offset, depth=HISTORY_DEPTH):
        self.name = name
        self.rng = random.Random(SEED * 1000 + seed_offset)
        self.depth = depth
        self.commands = []
        self.pixels = []
        self.segments = []
        self.blocks = []
        self.modes = []
        self.fifo = []
        self.registers = {offset: 0 for offset in RW_MASKS}
        self.crossing = None
        self.applied = False
        self.errors = 0
        self.policy = tight
        self.draining = True
        self.core = None
        self.core_configured = False
        self.popped = 0
        self.deferred = []

    # commands

    def cmd(self, name, a=0, b=0, c=0):
        self.commands.append((OP[name], a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def write(self, addr, data, in_reset=False):
        self.cmd("write", addr, data, int(in_reset))
        if in_reset:
            return
        offset = addr & 0xFFC
        if offset in RW_MASKS:
            self.registers[offset] = data & RW_MASKS[offset]
        elif offset == APPLY and data & 1:
            self._apply()
        elif offset == ERRORS:
            self.errors &= ~data & 0xF

    def read(self, addr, expected=None, mask=0xFFFFFFFF):
        if expected is None:
            expected = self.expected_read(addr)
        self.cmd("read", addr, expected, mask)

    def bad(self, addr, write, size, data=0):
        self.cmd("bad", addr, data, (int(write) << 8) | size)

    def raw(self, addr, data, write=True, size=2, trans=TRANS_NONSEQ, select=1, ready=1):
        self.cmd("raw", addr, data, size | (trans << 3) | (int(write) << 5) | (select << 6) | (ready << 7))

    def poll(self, addr, value, mask):
        self.cmd("poll", addr, value, mask)

    def expected_read(self, addr):
        offset = addr & 0xFFC
        if offset in RW_MASKS:
            return self.registers[offset]
        if offset == STATUS:
            return (CONFIGURED if self.core_configured else 0) | (APPLIED if self.applied else 0)
        if offset == ERRORS:
            return self.errors
        if offset == BLOCKS:
            return len(self.core.blocks)
        if offset == WINS:
            return self.core.wins
        if offset == FIFO_LEVEL:
            return self.core.wins - (len(self.core.fifo) if self.draining else self.popped)
        return 0

    # configuration

    def _apply(self):
        r = self.registers
        self.crossing = pm.Config(r[SLICE_W], r[SLICE_H], r[LAMBDA], r[THRESH], r[QSTEP], r[CTRL])
        self.applied = True
        self.core.config = self.crossing.copy()
        self.core_configured = True

    def set_registers(self, config):
        self.write(SLICE_W, config.slice_w)
        self.write(SLICE_H, config.slice_h)
        self.write(LAMBDA, config.lambda_)
        self.write(THRESH, config.threshold)
        self.write(QSTEP, config.qstep)
        self.write(CTRL, config.enable)

    def apply(self, config=None):
        """Writes a set, applies it and waits until the core has it."""
        if config is not None:
            self.set_registers(config)
        self.write(APPLY, 1)
        self.poll(STATUS, CONFIGURED | APPLIED, CONFIGURED | APPLIED | BUSY)

    def fabric_reset(self, cycles=3):
        self.cmd("fabric_reset", cycles)
        self.registers = {offset: 0 for offset in RW_MASKS}
        self.applied = False
        self.errors = 0

    # segments: the stretch between two core resets

    def start(self):
        self.cmd("start")
        self._new_segment()

    def _new_segment(self):
        if self.core is not None:
            assert self.core.events == 0, "events before a reset would not be deterministic"
            assert not self.deferred
        self.segments.append([len(self.pixels), len(self.blocks), 0, len(self.fifo), 0])
        self.core = pm.Core(self.depth)
        self.popped = 0
        if self.applied:
            self.core.config = self.crossing.copy()
        self.core_configured = self.applied

    def core_reset(self, phase_pct, hold=4, force_neighbor=False, stop_clock=False, pulse_edge=0):
        """pulse_edge: the edge after rst_n rises at which one nbr_valid is sampled, 0 for none."""
        assert 0 <= pulse_edge < 16
        self._new_segment()
        flags = (int(force_neighbor) << 16) | (int(stop_clock) << 17) | (pulse_edge << 20)
        self.cmd("core_reset", phase_pct, hold | flags, len(self.segments) - 1)
        if pulse_edge > pm.RELEASE_EDGES:
            self.core.events |= pm.NBR_EXTRA

    # traffic

    def send(self, pixels, sos_first=True, sos_at=(), defer=False):
        """Queues pixels for the bench and runs them through the model.

        With defer the model sees them only at feed_deferred(), for pixels offered
        before the set that they need has landed."""
        marks = set(sos_at)
        if sos_first:
            marks.add(0)
        queued = [(int(i in marks), value) for i, value in enumerate(pixels)]
        self.pixels.extend(queued)
        self.cmd("pixel_limit", len(self.pixels))
        self.deferred.extend(queued)
        if not defer:
            self.feed_deferred()

    def feed_deferred(self):
        segment = self.segments[-1]
        for sos, value in self.deferred:
            for block in self.core.accept(value, sos):
                coded = self.core.code(block)
                schedule = self.policy(block, coded, self.rng)
                result = self.core.commit(block, coded, schedule)
                self.blocks.append((int(block.first), block.bus_word()))
                self.modes.append((schedule, int(result.win)))
                segment[2] += 1
                if result.win:
                    self.fifo.append(self.core.fifo[-1])
                    segment[4] += 1
        self.deferred = []

    def send_slice(self, config, pixels, **options):
        assert len(pixels) == config.width * config.height
        if not options.get("defer"):
            held = self.core.config
            assert (held.slice_w, held.slice_h, held.lambda_, held.threshold, held.qstep) == \
                (config.slice_w, config.slice_h, config.lambda_, config.threshold, config.qstep), self.name
        self.send(pixels, **options)

    def segment_accepted(self):
        return len(self.pixels) - self.segments[-1][0]

    def wait_pixels(self, count, timeout=200000):
        self.cmd("wait_pixels", count, timeout)

    def wait_done(self, timeout=200000):
        segment = self.segments[-1]
        entries = segment[4] if self.draining else self.popped
        self.cmd("wait_done", segment[2], entries, timeout)

    def settle(self):
        self.cmd("wait_clk", SETTLE_CLK)
        self.errors |= self.core.events
        self.core.events = 0

    def check_counters(self):
        self.read(BLOCKS)
        self.read(WINS)
        self.read(FIFO_LEVEL)
        self.read(ERRORS)
        self.read(STATUS)

    def finish_slice_checks(self):
        self.wait_done()
        self.settle()
        self.check_counters()

    def clear_errors(self):
        self.write(ERRORS, 0xF)
        self.read(ERRORS)

    def fifo_ready(self, mode):
        self.cmd("fifo_ready", mode)

    def end(self, throughput=False):
        self.cmd("figures", int(throughput))
        self.cmd("end")

    # files

    def write_files(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        header = f"// Generated by model/gen_cases.py (seed {SEED}) for run {self.name}; do not edit.\n"

        def dump(file_name, rows):
            with open(os.path.join(path, file_name), "w") as handle:
                handle.write(header)
                for row in rows:
                    handle.write(row + "\n")

        dump("script.mem", [f"{op:02x}{a:08x}{b:08x}{c:08x}" for op, a, b, c in self.commands])
        dump("pixels.mem", [f"{(sos << 30) | value:08x}" for sos, value in self.pixels])
        dump("segments.mem", ["".join(f"{v:08x}" for v in segment) for segment in self.segments])
        dump("blocks.mem", [f"{(first << 480) | word:0121x}" for first, word in self.blocks])
        rows = []
        for schedule, win in self.modes:
            pulses = sorted(schedule) + [(0, 0)] * (2 - len(schedule))
            value = 0
            for edge, cost in pulses:
                value = (value << 24) | (edge << 20) | cost
            rows.append(f"{(value << 4) | win:013x}")
        dump("modes.mem", rows)
        dump("fifo.mem", [f"{(bits << 192) | data:050x}" for bits, data in self.fifo])


# runs

def run_workload():
    run = Run("workload", 1)
    run.policy = mixed
    config = pm.Config.of_size(2048, 8, lambda_=24, threshold=20, qstep=2)
    run.start()
    run.cmd("segment", 0)
    run.apply(config)
    run.send_slice(config, picture(run.rng, 2048, 8))
    run.finish_slice_checks()
    run.end(throughput=True)
    return run


def run_slices():
    """Back-to-back slices 2048, 8 and 1920 wide, each set applied while the one before runs."""
    run = Run("slices", 2)
    sets = [
        pm.Config.of_size(2048, 2, lambda_=16, threshold=40, qstep=2),
        pm.Config.of_size(8, 64, lambda_=200, threshold=5, qstep=0),
        pm.Config.of_size(1920, 4, lambda_=3, threshold=300, qstep=5),
        pm.Config.of_size(2048, 2, lambda_=90, threshold=0, qstep=7),
    ]
    run.start()
    run.cmd("segment", 0)
    run.apply(sets[0])
    pictures = [picture(run.rng, c.width, c.height) for c in sets]
    done = 0
    for k, config in enumerate(sets):
        run.send_slice(config, pictures[k])
        if k + 1 < len(sets):
            # the next set lands while this slice is still being written
            run.wait_pixels(done + min(64, len(pictures[k]) // 4))
            following = sets[k + 1]
            run.write(LAMBDA, following.lambda_)
            run.write(THRESH, following.threshold)
            run.write(SLICE_W, following.slice_w)
            run.write(SLICE_H, following.slice_h)
            run.write(QSTEP, following.qstep)
            run.apply()
        done += len(pictures[k])
    run.finish_slice_checks()
    run.end()
    return run


def run_core_reset():
    run = Run("core_reset", 3)
    first = pm.Config.of_size(256, 8, lambda_=40, threshold=12, qstep=3)
    second = pm.Config.of_size(128, 6, lambda_=7, threshold=60, qstep=1)
    half = pm.Config.of_size(512, 2, lambda_=250, threshold=1, qstep=6)
    run.start()
    run.cmd("segment", 0)

    # two applies in a row: the second set is the one resent
    run.apply(first)
    run.apply(second)
    run.send_slice(second, picture(run.rng, 128, 6))
    run.send_slice(second, picture(run.rng, 128, 6))
    run.wait_pixels(900)
    run.fifo_ready(READY_NEVER)
    run.wait_pixels(1100)

    # reset at 10% with entries in the FIFO; the sos pixel waits from the first cycle
    run.core_reset(10, hold=4, force_neighbor=True)
    run.fifo_ready(READY_ALWAYS)
    run.send_slice(second, picture(run.rng, 128, 6))
    run.wait_pixels(500)

    # a half-written set must not be what the resend carries
    run.write(SLICE_W, half.slice_w)
    run.write(LAMBDA, half.lambda_)
    run.write(QSTEP, half.qstep)

    # reset at 50%: leftover pixels of the cut slice are dropped until a sos
    run.core_reset(50, hold=3)
    run.write(THRESH, half.threshold)
    run.read(THRESH)
    leftover = [run.rng.randrange(1 << 30) for _ in range(37)]
    run.send(leftover, sos_first=False)
    run.send_slice(second, picture(run.rng, 128, 6))
    run.finish_slice_checks()
    run.clear_errors()
    run.send_slice(second, picture(run.rng, 128, 6))
    run.wait_pixels(37 + 768 + 300)

    # reset at 90% with the rate buffer stalling
    run.fifo_ready(READY_RANDOM)
    run.core_reset(90, hold=6, stop_clock=True)
    run.send_slice(second, picture(run.rng, 128, 6))
    run.send_slice(second, picture(run.rng, 128, 6))
    run.finish_slice_checks()

    # nbr_valid sampled at the two edges after rst_n rises is ignored without an error, and at the third it counts
    run.clear_errors()
    for edge in (2, 1, 3, 2):
        run.core_reset(40, hold=3, pulse_edge=edge)
        run.settle()
        run.read(ERRORS)
        run.clear_errors()
    run.end()
    return run


def run_fabric_reset():
    run = Run("fabric_reset", 4)
    small = pm.Config.of_size(64, 4, lambda_=30, threshold=10, qstep=2)
    other = pm.Config.of_size(128, 4, lambda_=5, threshold=100, qstep=4)
    run.start()
    run.cmd("segment", 0)

    # nothing reaches the core before an apply, even with a set half written
    run.write(CTRL, 1)
    run.write(SLICE_W, other.slice_w)
    run.write(LAMBDA, other.lambda_)
    run.cmd("ready_low", 300)
    run.read(STATUS, 0)

    # a core reset with nothing applied sends nothing either
    run.core_reset(50, hold=3)
    run.send_slice(small, picture(run.rng, 64, 4), defer=True)
    run.cmd("ready_low", 300)
    run.read(STATUS, 0)
    run.apply(small)
    run.feed_deferred()
    run.finish_slice_checks()

    # fabric reset alone in mid-slice: registers back to reset values, core set kept
    mark = run.segment_accepted()
    run.send_slice(small, picture(run.rng, 64, 4))
    run.send_slice(small, picture(run.rng, 64, 4))
    run.wait_pixels(mark + 100)
    run.fabric_reset(3)
    run.write(LAMBDA, 0x5A)
    run.read(LAMBDA)
    for offset in (CTRL, SLICE_W, SLICE_H, THRESH, QSTEP, ERRORS):
        run.read(offset)
    run.read(STATUS, CONFIGURED)
    run.finish_slice_checks()

    # fabric reset during a transfer of the same set, at several hclk phases
    for phase in (0, 1, 2, 3, 4, 5, 6, 8, 11):
        run.set_registers(small)
        run.write(APPLY, 1)
        run.cmd("wait_hclk", phase)
        run.fabric_reset(2)
        run.read(SLICE_W, 0)
        run.cmd("wait_clk", 60)
        run.send_slice(small, picture(run.rng, 64, 4))
        run.wait_done()
    run.settle()
    run.read(STATUS, CONFIGURED)
    run.check_counters()

    # a write while hresetn is low is dropped
    run.write(THRESH, 0x33)
    run.fabric_reset(4)
    run.write(THRESH, 0x77, in_reset=True)
    run.read(THRESH)

    # a new set written from the first cycle after a fabric reset
    run.fabric_reset(4)
    run.apply(other)
    run.send_slice(other, picture(run.rng, 128, 4))
    run.finish_slice_checks()

    # a register write in the first cycle after a core reset
    run.core_reset(30, hold=2)
    run.write(THRESH, 0x123)
    run.read(THRESH)
    run.write(THRESH, other.threshold)
    run.send_slice(other, picture(run.rng, 128, 4))
    run.finish_slice_checks()

    # fabric reset, then core reset: the core must stay unconfigured
    run.fabric_reset(2)
    run.core_reset(50, hold=3)
    run.send_slice(small, picture(run.rng, 64, 4), defer=True)
    run.cmd("ready_low", 300)
    run.read(STATUS, 0)
    run.apply(small)
    run.feed_deferred()
    run.finish_slice_checks()

    # test_mode takes the reset synchroniser out; the core must still run
    run.cmd("test_mode", 1)
    run.core_reset(50, hold=2)
    run.send_slice(small, picture(run.rng, 64, 4))
    run.finish_slice_checks()
    run.cmd("test_mode", 0)
    run.end()
    return run


def run_neighbor():
    run = Run("neighbor", 5)
    config = pm.Config.of_size(256, 4, lambda_=20, threshold=16, qstep=2)
    run.start()
    run.cmd("segment", 0)
    run.apply(config)

    def slice_with(policy):
        run.policy = policy
        run.send_slice(config, picture(run.rng, 256, 4))
        run.finish_slice_checks()

    # window edges 1 and 6, with ties and near-ties
    def edges(block, coded, rng):
        edge = 1 if block.number % 2 == 0 else 6
        return [(edge, coded.cost + rng.choice([-1, 0, 1]))]
    slice_with(edges)

    # one block with no neighbor cost: NBR_MISSING, the pattern wins
    def never(block, coded, rng):
        return [] if block.number == 21 else edges(block, coded, rng)
    slice_with(never)
    run.clear_errors()

    # one block with two pulses in its window: the first counts
    def twice(block, coded, rng):
        if block.number % 16 == 5:
            return [(2, coded.cost + 1), (5, 0)]
        if block.number % 16 == 9:
            return [(1, 0), (6, coded.cost + 1)]
        return edges(block, coded, rng)
    slice_with(twice)
    run.clear_errors()

    # pulses late (edge 7) and early for the next block (edge 15), outside every window
    def outside(block, coded, rng):
        if block.number % 8 == 3:
            return [(7, 0)]
        if block.number % 8 == 6:
            return [(4, coded.cost + 1), (15, 0)]
        return edges(block, coded, rng)
    slice_with(outside)
    run.clear_errors()

    # everything at once
    def anything(block, coded, rng):
        choice = rng.randrange(6)
        if choice == 0:
            return []
        if choice == 1:
            return [(rng.randint(7, 15), rng.randrange(1 << 20))]
        if choice == 2:
            first = rng.randint(1, 5)
            return [(first, coded.cost + rng.choice([0, 1])), (rng.randint(first + 1, 6), rng.randrange(1 << 20))]
        return mixed(block, coded, rng)
    slice_with(anything)
    run.end()
    return run


def run_fifo_full():
    run = Run("fifo_full", 6)
    config = pm.Config.of_size(256, 16, lambda_=10, threshold=24, qstep=3)
    run.policy = always_win
    run.start()
    run.cmd("segment", 0)
    run.fifo_ready(READY_NEVER)
    run.draining = False
    run.apply(config)
    run.send_slice(config, picture(run.rng, 256, 16))

    wins = [win for _, win in run.modes]
    per_pair = [config.width // 8] * (config.height // 2)
    issued, pairs = pm.blocks_at_stall(wins, per_pair)
    assert issued == pm.FIFO_DEPTH
    run.cmd("wait_blocks", issued, 100000)
    run.wait_pixels(pairs * 2 * config.width)
    run.cmd("quiet", 400)
    run.cmd("ready_low", 200)
    run.cmd("accepted", pairs * 2 * config.width)
    run.cmd("wait_clk", SETTLE_CLK)
    run.read(FIFO_LEVEL, pm.FIFO_DEPTH)
    run.read(BLOCKS, issued)
    run.read(WINS, issued)

    # one entry popped from a full FIFO lets exactly one waiting block in, which fills it to 128 again
    for extra in range(1, 5):
        assert wins[issued + extra - 1]
        run.cmd("pop", 1, 2000)
        run.popped += 1
        run.cmd("wait_blocks", issued + extra, 2000)
        run.cmd("quiet", 300)
        run.cmd("wait_clk", SETTLE_CLK)
        run.read(FIFO_LEVEL, pm.FIFO_DEPTH)
        run.read(BLOCKS, issued + extra)
        run.read(WINS, issued + extra)
    run.cmd("accepted", pairs * 2 * config.width)

    # drain in order, then run with the FIFO close to full, and with a random ready
    run.draining = True
    run.fifo_ready(READY_ALWAYS)
    run.finish_slice_checks()
    before = run.segments[-1][2]
    run.fifo_ready(READY_NEVER)
    run.send_slice(config, picture(run.rng, 256, 16))
    run.cmd("wait_blocks", before + 124, 100000)
    run.fifo_ready(READY_SPARSE)
    run.finish_slice_checks()
    run.fifo_ready(READY_RANDOM)
    run.policy = mixed
    run.send_slice(config, picture(run.rng, 256, 16))
    run.finish_slice_checks()
    run.end()
    return run


def first_seen_order(rng, colors):
    """16 pixels that use every color once at least, the colors first appearing in the order given."""
    labels = list(range(len(colors))) + [rng.randrange(len(colors)) for _ in range(16 - len(colors))]
    rng.shuffle(labels)
    order = []
    for label in labels:
        if label not in order:
            order.append(label)
    return [colors[order.index(label)] for label in labels]


def requantised_blocks(rng, config, depth, passes=2):
    """Blocks of one slice, every one a pattern win, in which one new color quantises exactly onto a valid
    history entry while its distance to that entry is above THRESH. After one line pair that fills the
    history, every pass puts such a color once in every palette slot against every entry. Each of these
    blocks is followed by one that reuses the four last valid entries, whose indices show whether the entry
    was removed: had it stayed, every entry behind it would sit one index further down and the last ones
    would be cut.

    The other slots reuse entries or bring far new colors. Near the end of the history they reuse entries
    ahead of the target only, because a far new color makes the history cut its last entry, and with it the
    entries that a kept target would have moved."""
    step, limit = config.qstep, config.threshold
    size = 1 << step
    half = size // 2
    spread = 2 * limit + 6 * size
    history = []
    blocks = []
    covered = set()

    def far(taken):
        while True:
            value = rng.randrange(1 << 30)
            if all(pm.sad(value, other) > spread for other in taken):
                return value

    def onto(target):
        base = [c - half for c in pm.components(target)]
        for _ in range(1000):
            value = pm.pack(*(b + rng.randrange(size) for b in base))
            match = pm.best_match(value, history)
            if pm.sad(value, target) > limit and match[1] > limit and pm.quantise(value, step)[1] == target:
                return value
        return None

    schedule = [(None, None)] * 8
    for _ in range(passes):
        pairs = [(slot, entry) for slot in range(4) for entry in range(depth)]
        rng.shuffle(pairs)
        for pair in pairs:
            schedule += [pair, ("tail", None)]

    for number, (slot, entry) in enumerate(schedule):
        first = number == 0
        if first:
            history = []
        if slot == "tail":
            tail = history[-4:]
            rng.shuffle(tail)
            block = pm.Block(first_seen_order(rng, tail), first, config.lambda_, limit, step, 0, number)
            coded = pm.code_block(block, history, depth)
            assert all(coded.reuse)
            history = pm.move_to_front(history, coded.recon, depth)
            blocks.append(block.pixels)
            continue
        if slot is None:
            colors = []
            for _ in range(4):
                colors.append(far(history + colors))
            block = pm.Block(first_seen_order(rng, colors), first, config.lambda_, limit, step, 0, number)
            history = pm.move_to_front(history, pm.code_block(block, history, depth).recon, depth)
            blocks.append(block.pixels)
            continue
        n = 4 if rng.random() < 0.8 or slot == 3 else rng.randint(slot + 1, 3)
        colors = [None] * n
        target = None
        if entry is not None and entry < len(history):
            target = history[entry]
            colors[slot] = onto(target)
            if colors[slot] is None:
                target = None
        ahead = entry is not None and entry >= depth - 4
        for j in range(n):
            if colors[j] is not None:
                continue
            spare = [h for h in (history[:entry] if ahead else history) if h != target and h not in colors]
            if spare and (ahead or rng.random() < 0.6):
                colors[j] = rng.choice(spare)
            else:
                colors[j] = far(history + [c for c in colors if c is not None])
        block = pm.Block(first_seen_order(rng, colors), first, config.lambda_, limit, step, 0, number)
        coded = pm.code_block(block, history, depth)
        assert coded.colors == colors
        if target is not None:
            assert not coded.reuse[slot] and coded.recon[slot] == target
            covered.add((slot, entry))
        history = pm.move_to_front(history, coded.recon, depth)
        blocks.append(block.pixels)
    assert len(covered) == 4 * depth and len(blocks) % 8 == 0
    return blocks, history


def run_history():
    """Hand-made blocks for the matcher and the move-to-front history."""
    run = Run("history", 7)
    config = pm.Config.of_size(64, 2, lambda_=6, threshold=8, qstep=3)
    rng = run.rng
    losers = set()

    def far_color(used):
        while True:
            value = color(rng.randrange(0, 1024, 8) + 4, rng.randrange(0, 1024, 8) + 4, rng.randrange(0, 1024, 8) + 4)
            if all(pm.sad(value, other) > 64 for other in used):
                used.append(value)
                return value

    def policy(block, coded, rng):
        if block.number in losers:
            return [(rng.randint(1, 6), 0)]
        return [(rng.randint(1, 6), pm.COST_MAX)]
    run.policy = policy

    used = []
    blocks = []
    p = [far_color(used) for _ in range(4)]

    # four new colors, already on the reconstruction grid
    blocks.append(scattered(rng, p, [4, 4, 4, 4]))
    # two colors reuse entry p0
    near0 = pm.pack(*(c + d for c, d in zip(pm.components(p[0]), (1, 0, 2))))
    near1 = pm.pack(*(c + d for c, d in zip(pm.components(p[0]), (0, 2, 0))))
    blocks.append(scattered(rng, [near0, p[2], near1], [5, 6, 5]))
    # a new color (distance 12) that quantises onto entry p1
    c = pm.components(p[1])
    onto = pm.pack(c[0] - 4, c[1] - 4, c[2] - 4)
    blocks.append(scattered(rng, [onto, far_color(used)], [8, 8]))
    # two new colors that quantise to one value
    base = far_color(used)
    b0, b1, b2 = pm.components(base)
    low, high = pm.pack(b0 - 4, b1 - 4, b2 - 4), pm.pack(b0 + 3, b1 + 3, b2 + 3)
    blocks.append(scattered(rng, [low, high, p[3]], [6, 6, 4]))
    # equal distance 8 to two entries: the lower index wins, at the threshold exactly
    e0 = far_color(used)
    e0c = pm.components(e0)
    e1 = pm.pack(e0c[0] + 16, e0c[1], e0c[2]) if e0c[0] < 1000 else pm.pack(e0c[0] - 16, e0c[1], e0c[2])
    used.append(e1)
    blocks.append(scattered(rng, [e0, e1], [8, 8]))
    middle = pm.pack((pm.components(e0)[0] + pm.components(e1)[0]) // 2, e0c[1], e0c[2])
    blocks.append(scattered(rng, [middle, e1], [10, 6]))
    # distance 9, just over the threshold
    blocks.append([pm.pack(e0c[0], e0c[1], min(1023, e0c[2] + 9)) if e0c[2] < 1000 else pm.pack(e0c[0], e0c[1], e0c[2] - 9)] * 16)
    # a losing block with new colors leaves the history alone; the next block repeats them
    lost = [far_color(used) for _ in range(2)]
    losers.add(len(blocks))
    blocks.append(scattered(rng, lost, [8, 8]))
    blocks.append(scattered(rng, lost, [3, 13]))
    # fill the history past its depth
    filler = []
    for _ in range(12):
        colors = [far_color(used) for _ in range(4)]
        filler.append(colors)
        blocks.append(scattered(rng, colors, [4, 4, 4, 4]))
    # colors pushed out long ago, and the most recent ones
    blocks.append(scattered(rng, filler[0][:2] + filler[-1][:2], [4, 4, 4, 4]))
    blocks.append(scattered(rng, [filler[3][1], filler[9][2]], [8, 8]))
    # luma levels: one level (equal luma), two, three and four
    same = [color(4 + k, 100, 200 - k) for k in range(5)]
    blocks.append(same + [same[i % 5] for i in range(11)])
    blocks.append([color(10 + i, 10, 10) if i < 8 else color(900 + i, 900, 900) for i in range(16)])
    blocks.append([color(100 * (i % 3) + i, 300, 50) for i in range(16)])
    blocks.append([color(64 * i, 512 - 8 * i, 3 * i) for i in range(16)])
    blocks.append([rng.randrange(1 << 30) for _ in range(16)])
    while len(blocks) % 8:
        blocks.append([rng.choice(used)] * 16)

    pairs = len(blocks) // 8
    long_config = pm.Config.of_size(64, 2 * pairs, lambda_=6, threshold=8, qstep=3)
    run.start()
    run.cmd("segment", 0)
    run.apply(long_config)
    run.send_slice(long_config, raster(blocks, 64))
    run.finish_slice_checks()

    # the next slice starts from an empty history, even for colors held before
    run.apply(config)
    second = [scattered(rng, filler[-1], [4, 4, 4, 4]), [filler[-2][0]] * 16] + \
        [[rng.choice(used)] * 16 for _ in range(6)]
    run.send_slice(config, raster(second, 64))
    run.finish_slice_checks()

    # full history, then a core reset mid-slice; the first blocks after it against a fresh model
    refill = [scattered(rng, colors, [4, 4, 4, 4]) for colors in filler[:8]]
    three = pm.Config.of_size(64, 6, lambda_=6, threshold=8, qstep=3)
    run.apply(three)
    mark = run.segment_accepted()
    run.send_slice(three, raster(refill * 3, 64))
    run.wait_pixels(mark + 2 * 128 + 60)
    run.core_reset(50, hold=4)
    after = [scattered(rng, filler[1], [4, 4, 4, 4]), scattered(rng, filler[0][:2], [8, 8])] + \
        [scattered(rng, colors, [4, 4, 4, 4]) for colors in filler[2:8]]
    run.send_slice(three, raster(after + refill * 2, 64))
    run.finish_slice_checks()

    # quantiser steps 0 and 7 with a wide threshold
    for step in (0, 7):
        sized = pm.Config.of_size(64, 4, lambda_=100, threshold=200, qstep=step)
        run.apply(sized)
        run.send_slice(sized, picture(rng, 64, 4))
        run.finish_slice_checks()

    # new colors that quantise onto a history entry, at three quantiser steps
    run.policy = always_win
    for step, limit in ((3, 8), (5, 40), (1, 2), (4, 20), (2, 5)):
        settings = pm.Config.of_size(64, 2, lambda_=9, threshold=limit, qstep=step)
        blocks, history = requantised_blocks(rng, settings, run.depth)
        sized = pm.Config.of_size(64, 2 * len(blocks) // 8, lambda_=9, threshold=limit, qstep=step)
        run.apply(sized)
        run.send_slice(sized, raster(blocks, 64))
        assert run.core.history == history
        run.finish_slice_checks()
    run.end()
    return run


def run_registers():
    run = Run("registers", 8)
    run.start()
    run.cmd("segment", 0)
    all_offsets = [CTRL, APPLY, SLICE_W, SLICE_H, LAMBDA, THRESH, QSTEP, 0x1C, STATUS, ERRORS, BLOCKS, WINS,
                   FIFO_LEVEL, 0x34, 0x40, 0x100, 0x800, 0xFFC]

    # reset values
    for offset in all_offsets:
        run.read(offset, 0)

    # each field written with ones and read back in the next transfer
    for offset in RW_MASKS:
        run.write(offset, 0xFFFFFFFF)
        run.read(offset)
    run.write(APPLY, 0xFFFFFFFE)
    run.read(STATUS, 0)
    for offset in (STATUS, BLOCKS, WINS, FIFO_LEVEL, 0x1C, 0x34, 0xFFC):
        run.write(offset, 0xFFFFFFFF)
    for offset in all_offsets:
        run.read(offset)

    # low address bits are ignored
    run.write(LAMBDA | 3, 0x3C)
    run.read(LAMBDA | 1)
    run.read(THRESH | 2)

    # sizes other than a word: two-cycle ERROR, no effect
    for size in (0, 1, 3, 4, 7):
        run.bad(LAMBDA, True, size, 0x11)
        run.bad(THRESH, False, size)
    run.read(LAMBDA)
    run.bad(APPLY, True, 0, 1)
    run.read(STATUS, 0)

    # transfers that are not taken: idle, busy, not selected, hready low
    run.raw(LAMBDA, 0x77, trans=TRANS_IDLE)
    run.raw(LAMBDA, 0x77, trans=TRANS_BUSY)
    run.raw(LAMBDA, 0x77, select=0)
    run.raw(LAMBDA, 0x77, ready=0)
    run.read(LAMBDA)
    run.raw(LAMBDA, 0x66, trans=TRANS_SEQ)
    run.registers[LAMBDA] = 0x66
    run.read(LAMBDA)

    # apply: BUSY in the next transfer, and an apply while busy is kept
    config = pm.Config.of_size(16, 4, lambda_=1, threshold=0, qstep=4)
    run.set_registers(config)
    run.write(APPLY, 1)
    run.read(APPLY, 1)
    run.read(STATUS, APPLIED | BUSY, APPLIED | BUSY)
    run.write(LAMBDA, 77)
    run.write(APPLY, 1)
    config = pm.Config.of_size(16, 4, lambda_=77, threshold=0, qstep=4)
    run.poll(STATUS, CONFIGURED | APPLIED, CONFIGURED | APPLIED | BUSY)
    run.read(APPLY, 0)
    run.send_slice(config, picture(run.rng, 16, 4))
    run.finish_slice_checks()

    # every error event: leftover pixels, a late sos, a missing and a doubled neighbor cost
    big = pm.Config.of_size(128, 8, lambda_=12, threshold=30, qstep=2)
    run.apply(big)

    def errors_policy(block, coded, rng):
        if block.number == 20:
            return []
        if block.number == 30:
            return [(1, coded.cost + 1), (3, 0)]
        return tight(block, coded, rng)
    run.policy = errors_policy
    run.send([run.rng.randrange(1 << 30) for _ in range(5)], sos_first=False)
    run.send_slice(big, picture(run.rng, 128, 8), sos_at=(300,))
    run.finish_slice_checks()
    for bit in (pm.SOS_LATE, pm.NBR_MISSING | pm.SOS_MISSING, 0, pm.NBR_EXTRA):
        run.write(ERRORS, bit)
        run.read(ERRORS)

    # W1C clear soon after the bit appears, then no event for 100 hclk cycles
    # We slow the core clock to an eighth of its rate so that the clear comes within one status handshake of
    # the snapshot that set the bit. At full rate the next snapshot is taken before the bench can clear.
    run.cmd("clock_scale", 8)
    for gap in (0, 1, 3, 6):
        run.cmd("wait_clk", gap)
        run.send([run.rng.randrange(1 << 30)], sos_first=False)
        run.errors |= run.core.events
        run.core.events = 0
        run.poll(ERRORS, pm.SOS_MISSING, 0xF)
        run.write(ERRORS, 0xF)
        run.cmd("wait_hclk", 100)
        run.read(ERRORS)
    run.cmd("clock_scale", 1)

    # ENABLE cleared mid-slice stops the pixel port, and the slice resumes when it is set
    run.policy = tight
    mark = run.segment_accepted()
    run.send_slice(big, picture(run.rng, 128, 8))
    run.wait_pixels(mark + 500)
    halted = big.copy()
    halted.enable = 0
    run.apply(halted)
    run.cmd("ready_low", 300)
    run.read(STATUS, CONFIGURED | APPLIED)
    run.apply(big)
    run.finish_slice_checks()

    # the tallest slice, of which only the first lines are sent
    tall = pm.Config.of_size(8, 8192, lambda_=50, threshold=40, qstep=1)
    run.apply(tall)
    run.send(picture(run.rng, 8, 126))
    run.finish_slice_checks()
    run.end()
    return run


def run_random():
    run = Run("random", 9)
    rng = run.rng
    run.policy = None

    def policy(block, coded, rng):
        roll = rng.random()
        if roll < 0.05:
            return []
        if roll < 0.10:
            return [(rng.randint(7, 15), rng.randrange(1 << 20))]
        if roll < 0.15:
            first = rng.randint(1, 5)
            return [(first, rng.randrange(1 << 20)), (rng.randint(first + 1, 6), rng.randrange(1 << 20))]
        if roll < 0.55:
            return tight(block, coded, rng)
        return mixed(block, coded, rng)
    run.policy = policy
    run.start()
    run.cmd("segment", 0)
    run.cmd("pixel_gaps", 1)
    run.fifo_ready(READY_RANDOM)
    total = 0
    while total < 11000:
        width = rng.choice([8, 16, 24, 64, 136, 248, 512, 1024])
        height = rng.choice([2, 4, 6]) if width >= 512 else rng.choice([2, 4, 8, 14])
        config = pm.Config.of_size(width, height, lambda_=rng.randrange(256), threshold=rng.randrange(4096) >> rng.randint(0, 11),
                                   qstep=rng.randrange(8))
        run.apply(config)
        mark = run.segment_accepted()
        run.send_slice(config, picture(rng, width, height, pool_size=rng.choice([3, 8, 30])))
        run.wait_pixels(mark + 1)
        total += width * height
    run.finish_slice_checks()
    run.end()
    return run


def doubled_histories(history, recon, target, depth):
    """Histories with the target twice: its old entry kept beside the new one, or inserted twice at the front."""
    front = []
    for value in recon:
        if value not in front:
            front.append(value)
    kept = [value for value in history if value not in front]
    wrong = []
    if target in history:
        wrong.append((front + [value for value in history if value not in front or value == target])[:depth])
    second = recon.index(target, recon.index(target) + 1)
    twice = []
    for position, value in enumerate(recon):
        if value not in twice or position == second:
            twice.append(value)
    wrong.append((twice + kept)[:depth])
    return wrong


def shared_blocks(rng, config, depth):
    """Blocks of one slice, every one a pattern win, in which two or three colors share one reconstruction.

    After blocks of far new colors fill the history, each such block is followed by one that reuses the four last
    valid entries, so that a history holding the shared value twice shows in that block's indices. The shared
    value is a valid entry, at every entry but the last (new and reused colors in both orders, and two or three
    new colors), or a value that the history does not hold (two or three new colors). A kept duplicate of the
    last entry is cut at once and changes nothing, which is why that entry is left out."""
    step, limit = config.qstep, config.threshold
    size = 1 << step
    spread = 2 * limit + 6 * size
    history = []
    blocks = []

    def far(taken):
        while True:
            value = rng.randrange(1 << 30)
            if all(pm.sad(value, other) > spread for other in taken):
                return value

    def in_cell(target, taken):
        low = [c & ~(size - 1) for c in pm.components(target)]
        for _ in range(5000):
            value = pm.pack(*(b + rng.randrange(size) for b in low))
            if value in taken or pm.quantise(value, step)[1] != target:
                continue
            if pm.best_match(value, history)[1] > limit and pm.sad(value, target) > limit:
                return value
        raise AssertionError(f"no new color quantises onto {target:08x} at step {step}")

    def near(target, entry, taken):
        for _ in range(5000):
            value = color(*(c + rng.randint(-limit, limit) for c in pm.components(target)))
            if value not in taken and pm.sad(value, target) <= limit and pm.best_match(value, history)[0] == entry:
                return value
        raise AssertionError(f"no color reuses entry {entry} at threshold {limit}")

    def probe(entries, number):
        tail = entries[-4:]
        rng.shuffle(tail)
        return pm.Block(first_seen_order(rng, tail), False, config.lambda_, limit, step, 0, number)

    # sharing blocks: roles, slots, and the entry or None
    schedule = []
    for roles in (("new", "reuse"), ("reuse", "new"), ("new", "new")):
        pairs = list(itertools.combinations(range(4), 2))
        entries = list(range(depth - 1))
        rng.shuffle(entries)
        schedule += [(roles, pairs[k % len(pairs)], entry) for k, entry in enumerate(entries)]
    for slots in itertools.combinations(range(4), 3):
        schedule.append((("new",) * 3, slots, rng.randrange(depth - 1)))
    for count in (2, 3):
        for slots in itertools.combinations(range(4), count):
            schedule.append((("new",) * count, slots, None))
    rng.shuffle(schedule)

    # fill the history
    while len(history) < depth:
        colors = []
        for _ in range(4):
            colors.append(far(history + colors))
        block = pm.Block(first_seen_order(rng, colors), not blocks, config.lambda_, limit, step, 0, len(blocks))
        history = pm.move_to_front(history, pm.code_block(block, history, depth).recon, depth)
        blocks.append(block.pixels)

    for roles, slots, entry in schedule:
        n = rng.randint(slots[-1] + 1, 4)
        colors = [None] * n
        if entry is None:
            target = pm.quantise(far(history), step)[1]
        else:
            target = history[entry]
        for slot, role in zip(slots, roles):
            taken = [c for c in colors if c is not None]
            colors[slot] = in_cell(target, taken) if role == "new" else near(target, entry, taken)

        # Other slots near the end of the history reuse entries ahead of the target only, because a far new
        # color would cut the last entries, and with them the entries that a kept duplicate moves.
        ahead = entry is not None and entry >= depth - 5
        for j in range(n):
            if colors[j] is not None:
                continue
            taken = [c for c in colors if c is not None]
            spare = [h for h in (history[:entry] if ahead else history) if h != target and h not in taken]
            if spare and (ahead or rng.random() < 0.6):
                colors[j] = rng.choice(spare)
            else:
                colors[j] = far(history + taken)

        block = pm.Block(first_seen_order(rng, colors), False, config.lambda_, limit, step, 0, len(blocks))
        coded = pm.code_block(block, history, depth)
        assert coded.colors == colors
        for slot, role in zip(slots, roles):
            assert coded.recon[slot] == target and coded.reuse[slot] == (role == "reuse")
        after = pm.move_to_front(history, coded.recon, depth)
        check = probe(after, len(blocks) + 1)
        expected = pm.code_block(check, after, depth)
        for wrong in doubled_histories(history, coded.recon, target, depth):
            shown = pm.code_block(check, wrong, depth)
            assert (shown.length, shown.data) != (expected.length, expected.data)
        history = pm.move_to_front(after, expected.recon, depth)
        blocks += [block.pixels, check.pixels]

    while len(blocks) % 8:
        check = probe(history, len(blocks))
        history = pm.move_to_front(history, pm.code_block(check, history, depth).recon, depth)
        blocks.append(check.pixels)
    return blocks, history


def run_recon_equal():
    """Colors of one block that share a reconstruction, with a history entry or with each other."""
    run = Run("recon_equal", 10)
    run.policy = always_win
    run.start()
    run.cmd("segment", 0)
    for step, limit in ((3, 8), (5, 40), (2, 2)):
        settings = pm.Config.of_size(64, 2, lambda_=9, threshold=limit, qstep=step)
        blocks, history = shared_blocks(run.rng, settings, run.depth)
        sized = pm.Config.of_size(64, 2 * len(blocks) // 8, lambda_=9, threshold=limit, qstep=step)
        run.apply(sized)
        run.send_slice(sized, raster(blocks, 64))
        assert run.core.history == history
        run.finish_slice_checks()
    run.end()
    return run


RUNS = [run_workload, run_slices, run_core_reset, run_fabric_reset, run_neighbor, run_fifo_full,
        run_history, run_registers, run_random, run_recon_equal]


def generate(folder):
    names = []
    for make in RUNS:
        run = make()
        run.write_files(folder)
        names.append(run.name)
    return names


def bench_folders(folder):
    """Folders of tests/cases that hold a bench run's cases. Others, such as the checks' cases, are left alone."""
    if not os.path.isdir(folder):
        return []
    return sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name, "script.mem")))


def compare(expected, actual, names):
    differences = [f"not generated {name}/" for name in bench_folders(actual) if name not in names]
    actual_runs = [os.path.join(actual, name) for name in names if os.path.isdir(os.path.join(actual, name))]
    for base, _, files in os.walk(expected):
        for name in files:
            path = os.path.join(base, name)
            relative = os.path.relpath(path, expected)
            other = os.path.join(actual, relative)
            if not os.path.exists(other):
                differences.append(f"missing {relative}")
            elif not filecmp.cmp(path, other, shallow=False):
                differences.append(f"differs {relative}")
    for run_folder in actual_runs:
        for base, _, files in os.walk(run_folder):
            for name in files:
                relative = os.path.relpath(os.path.join(base, name), actual)
                if not os.path.exists(os.path.join(expected, relative)):
                    differences.append(f"not generated {relative}")
    return differences


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="fail when tests/cases differs from a fresh generation")
    arguments = parser.parse_args()

    if arguments.check:
        with tempfile.TemporaryDirectory() as scratch:
            names = generate(scratch)
            if not os.path.isdir(CASES):
                print(f"FAIL: {os.path.relpath(CASES, ROOT)} does not exist")
                return 1
            differences = compare(scratch, CASES, names)
        for line in differences:
            print(f"FAIL: {line}")
        if differences:
            return 1
        print("tests/cases matches model/gen_cases.py")
        return 0

    for name in bench_folders(CASES):
        shutil.rmtree(os.path.join(CASES, name))
    generate(CASES)
    print(f"wrote {os.path.relpath(CASES, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
