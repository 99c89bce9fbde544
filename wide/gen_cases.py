#!/usr/bin/env python3
"""Writes the wide-word derivative's own bench cases into tests/cases/wide/ from release 1.4's model."""

import argparse
import os
import shutil
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(ROOT, "build", "pme_metal", "src", "model")
CASES = os.path.join(ROOT, "tests", "cases", "wide")
ORIGIN = "wide/gen_cases.py with release 1.4's model"

# Release 1.4's copy of the model and its case writer, imported as they are
if not os.path.isfile(os.path.join(MODEL, "gen_cases.py")):
    sys.exit(f"gen_cases: {os.path.relpath(MODEL, ROOT)} is missing (make metal-src)")
sys.path.insert(0, MODEL)

import gen_cases as release  # noqa: E402
import pme_model as pm  # noqa: E402

ROW = 8


def staged(run, config, pixels, stops, pause):
    """Sends a slice whose pixels stop at each position in stops (pixels of the slice taken) for pause
    cycles. A stop that is not a multiple of 8 leaves a row part assembled."""
    mark = run.segment_accepted()
    base = len(run.pixels)
    run.send_slice(config, pixels)
    assert run.commands[-1][0] == release.OP["pixel_limit"]
    run.commands.pop()
    for stop in stops:
        assert 0 < stop < len(pixels)
        run.cmd("pixel_limit", base + stop)
        run.wait_pixels(mark + stop)
        run.cmd("wait_clk", pause)
        run.cmd("accepted", mark + stop)
    run.cmd("pixel_limit", len(run.pixels))


def row_position(config, pair, line, row, pixel):
    """Pixels of a slice taken before pixel `pixel` of row `row` of one line of one of its pairs."""
    return (2 * pair + line) * config.width + ROW * row + pixel


def run_wide_rows():
    """W = 8 and W = 2048, with the pixel stream stalled inside rows by gaps, by the source and by ENABLE,
    and W = 8 with both buffers full."""
    run = release.Run("wide_rows", 31, origin=ORIGIN)
    rng = run.rng
    run.start()
    run.cmd("segment", 0)
    run.cmd("pixel_gaps", 1)
    run.fifo_ready(release.READY_RANDOM)

    # One row a line, stopped once at every position inside a row, in both lines and both buffers
    narrow = pm.Config.of_size(8, 64, lambda_=20, threshold=16, qstep=2)
    run.apply(narrow)
    stops = [row_position(narrow, pair, (pair // 2) % 2, 0, pixel) for pair, pixel in zip(range(1, 8), range(1, 8))]
    staged(run, narrow, release.picture(rng, 8, 64), stops, 25)
    run.finish_slice_checks()

    # Rows 0 to 255 of both lines of both buffers, stopped inside row 255 of each line and inside a middle row
    wide = pm.Config.of_size(2048, 4, lambda_=24, threshold=20, qstep=2)
    run.apply(wide)
    stops = [row_position(wide, 0, 0, 255, 3), row_position(wide, 0, 1, 127, 5), row_position(wide, 0, 1, 255, 7),
             row_position(wide, 1, 0, 255, 1), row_position(wide, 1, 1, 255, 6)]
    staged(run, wide, release.picture(rng, 2048, 4), stops, 60)
    run.finish_slice_checks()

    # ENABLE cleared while a row is part assembled: no pixel is taken while the next one waits on the port
    for config, stop in ((narrow, row_position(narrow, 2, 1, 0, 4)), (wide, row_position(wide, 1, 0, 255, 6))):
        run.cmd("pixel_gaps", 0)
        run.apply(config)
        mark = run.segment_accepted()
        base = len(run.pixels)
        run.send_slice(config, release.picture(rng, config.width, config.height))
        assert run.commands[-1][0] == release.OP["pixel_limit"]
        run.commands.pop()
        run.cmd("pixel_limit", base + stop)
        run.wait_pixels(mark + stop)
        halted = config.copy()
        halted.enable = 0
        run.apply(halted)
        run.cmd("pixel_limit", len(run.pixels))
        run.cmd("ready_low", 200)
        run.cmd("accepted", mark + stop)
        run.read(release.STATUS, release.CONFIGURED | release.APPLIED)
        run.cmd("pixel_gaps", 1)
        run.apply(config)
        run.finish_slice_checks()

    # A full FIFO stops the reader with both buffers of one-row lines full. The writer drops ready for one
    # cycle before pixel 7 of the second pair's last row, takes it, and then waits at the next pair.
    run.cmd("pixel_gaps", 0)
    run.policy = release.always_win
    tall = pm.Config.of_size(8, 300, lambda_=10, threshold=24, qstep=3)
    run.apply(tall)
    run.fifo_ready(release.READY_NEVER)
    run.draining = False
    run.popped = run.core.wins
    mark = run.segment_accepted()
    first_block = len(run.core.blocks)
    run.send_slice(tall, release.picture(rng, 8, 300))
    wins = [result.win for result in run.core.results[first_block:]]
    issued, pairs = pm.blocks_at_stall(wins, [1] * (tall.height // 2))
    assert issued == pm.FIFO_DEPTH
    run.cmd("wait_blocks", first_block + issued, 100000)
    run.wait_pixels(mark + pairs * 2 * tall.width)
    run.cmd("quiet", 300)
    run.cmd("ready_low", 100)
    run.cmd("accepted", mark + pairs * 2 * tall.width)
    run.draining = True
    run.fifo_ready(release.READY_ALWAYS)
    run.finish_slice_checks()
    run.end()
    return run, f"W = 8 and 2048, {len(run.core.blocks)} blocks"


def run_wide_resets():
    """rst_n alone with a row part assembled, at every position inside a row, in both lines and both
    buffers, for W = 8, 2048 and others. A slice's sos pixel is on the port in the first cycle after each
    reset, most under a set of another width applied while the cut slice waited."""
    run = release.Run("wide_resets", 32, origin=ORIGIN)
    rng = run.rng
    run.start()
    run.cmd("segment", 0)

    def sized(width, height):
        return pm.Config.of_size(width, height, lambda_=rng.randrange(256), threshold=rng.randrange(200),
                                 qstep=rng.randrange(8))

    # (cut slice, buffer, line, row, pixel, width after the reset, phase, hold). The writer's buffer starts
    # at 0 after each reset and alternates at every pair, slice boundaries included.
    cuts = [
        (sized(8, 8), 0, 0, 0, 3, 8, 50, 3),
        (sized(8, 8), 0, 1, 0, 6, 2048, 10, 2),
        (sized(8, 8), 1, 0, 0, 7, 16, 90, 4),
        (sized(8, 8), 1, 1, 0, 1, 8, 30, 3),
        (sized(2048, 4), 0, 0, 255, 5, 8, 70, 2),
        (sized(2048, 4), 1, 1, 255, 2, 24, 50, 5),
        (sized(2048, 4), 1, 0, 100, 4, 2048, 20, 3),
        (sized(64, 6), 0, 1, 3, 7, 136, 60, 3),
        (sized(24, 4), 1, 1, 2, 1, 64, 40, 6),
        (sized(136, 4), 0, 0, 16, 6, 8, 80, 2),
    ]
    for config, buffer, line, row, pixel, after_width, phase, hold in cuts:
        run.apply(config)
        pair = (buffer - run.core.pair_count) % 2
        stop = row_position(config, pair, line, row, pixel)
        mark = run.segment_accepted()
        run.send(release.picture(rng, config.width, config.height)[:stop])
        run.wait_pixels(mark + stop)

        # The next set lands while the cut slice waits, so that the core holds it through the reset
        height = {8: 8, 2048: 2}.get(after_width, 4)
        following = config if after_width == config.width else sized(after_width, height)
        if following is not config:
            run.apply(following)
        run.core_reset(phase, hold=hold)
        run.send_slice(following, release.picture(rng, following.width, following.height))
        run.finish_slice_checks()
    run.end()
    return run, f"{len(cuts)} core resets inside a row"


def run_wide_widths():
    """Back-to-back slices of different widths, from 8 to 2048, each set applied while the slice before
    is written."""
    run = release.Run("wide_widths", 33, origin=ORIGIN)
    rng = run.rng
    sizes = [(8, 16), (2048, 2), (16, 4), (1920, 2), (24, 6), (2048, 4), (8, 8), (136, 2), (64, 4), (8, 2)]
    sets = [pm.Config.of_size(width, height, lambda_=rng.randrange(256), threshold=rng.randrange(4096) >> rng.randint(0, 11),
                              qstep=rng.randrange(8)) for width, height in sizes]
    run.start()
    run.cmd("segment", 0)
    run.fifo_ready(release.READY_RANDOM)
    run.apply(sets[0])
    done = 0
    for number, config in enumerate(sets):
        pixels = release.picture(rng, config.width, config.height)
        run.cmd("pixel_gaps", number % 2)
        run.send_slice(config, pixels)
        if number + 1 < len(sets):
            run.wait_pixels(done + min(16, len(pixels) // 4))
            following = sets[number + 1]
            run.write(release.LAMBDA, following.lambda_)
            run.write(release.THRESH, following.threshold)
            run.write(release.SLICE_W, following.slice_w)
            run.write(release.SLICE_H, following.slice_h)
            run.write(release.QSTEP, following.qstep)
            run.apply()
        done += len(pixels)
    run.finish_slice_checks()
    run.end()
    return run, f"{len(sets)} slices, widths {', '.join(str(width) for width, _ in sizes)}"


RUNS = [run_wide_rows, run_wide_resets, run_wide_widths]


def generate(folder):
    names = []
    for make in RUNS:
        run, summary = make()
        run.write_files(folder)
        names.append(run.name)
        print(f"{run.name}: {summary}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="fail when tests/cases/wide differs from a fresh generation")
    parser.add_argument("--cases", default=CASES, help="case folder to write or check")
    arguments = parser.parse_args()

    if arguments.check:
        if not os.path.isdir(arguments.cases):
            print(f"FAIL: {arguments.cases} does not exist")
            return 1
        with tempfile.TemporaryDirectory() as scratch:
            names = generate(scratch)
            differences = release.compare(scratch, arguments.cases, names)
        for line in differences:
            print(f"FAIL: {line}")
        if differences:
            return 1
        print(f"{os.path.relpath(arguments.cases, ROOT)} matches wide/gen_cases.py")
        return 0

    for name in release.bench_folders(arguments.cases):
        shutil.rmtree(os.path.join(arguments.cases, name))
    generate(arguments.cases)
    print(f"wrote {os.path.relpath(arguments.cases, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
