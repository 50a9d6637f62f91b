#!/usr/bin/env python3
"""Bench case generator."""

import argparse
import pathlib
import sys

import numpy as np

from nlb_model import (
    CHANNELS,
    INNER,
    JOB_ATTEND,
    JOB_LOAD_WEIGHTS,
    JOB_PROJECT,
    KEYS,
    QUERIES,
    Engine,
    Weights,
    attend_stream,
    count_word,
    pack_bytes,
    project_stream,
    weights_stream,
)
from nlb_numerics import e8_float

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

QUERY_SCALE = 1.5
KEY_SCALE = 1.5
VALUE_SCALE = 1.0
TOKEN_SCALE = 1.0

LONG_PROJECT_GROUPS = 66
RISING_KEY_BLOCKS = 7
BROAD_TAIL_KEYS = 1568
BROAD_TAIL_PEAK = 5

# Corner rows: four dimensions for each of the rows 0 to 7, then one for each of rows 8 and 9
TIE_ROWS = 8
TIE_DIMENSIONS = 4
FLUSH_ROWS = (8, 9)
RANDOM_FIRST_ROW = 10
RANDOM_FIRST_DIMENSION = TIE_ROWS * TIE_DIMENSIONS + len(FLUSH_ROWS)
SATURATED_FIRST_ROW = 24

# Tail of key B in the tie rows, as (dimension 2, dimension 3) with query 1.0 and 0.125: S_B - S_A
# is -47 * 2^-9 (rounds down to xq = -24) in rows 0 to 3 and -17 * 2^-9 (rounds up to xq = -8) in
# rows 4 to 7, and P differs on the other side of each tie.
TIE_TAILS = ((-0.875, 1.125), (-0.5, 1.875))


def random_e4m3(rng, shape, scale):
    values = rng.normal(0.0, scale, size=shape)
    return np.array([e8_float(value) for value in values.ravel()], dtype=np.uint8).reshape(shape)


def random_weights(rng):
    projections = [random_e4m3(rng, (CHANNELS, INNER), 1.0 / np.sqrt(CHANNELS)) for _ in range(3)]
    return Weights(*projections, random_e4m3(rng, (INNER, CHANNELS), 2.0 / np.sqrt(INNER)))


def random_query_block(rng, key_blocks):
    queries = random_e4m3(rng, (QUERIES, INNER), QUERY_SCALE)
    residual = random_e4m3(rng, (QUERIES, CHANNELS), TOKEN_SCALE)
    pairs = [(random_e4m3(rng, (KEYS, INNER), KEY_SCALE), random_e4m3(rng, (KEYS, INNER), VALUE_SCALE))
             for _ in range(key_blocks)]
    return queries, residual, pairs


def rising_max_block(rng):
    """Query block with broad-tail rows (0 to 3) and rows whose maximum rises later (4 to 7).

    Dimensions 0 to 3 carry the special patterns and the random rows 8 to 31 use only
    dimensions 4 to 63, so the patterns are exact. Value channel 0 is 1 for every key and
    channel 1 is 1 for the broad-tail peak key only.
    """
    queries, residual, pairs = random_query_block(rng, RISING_KEY_BLOCKS)
    keys = np.concatenate([pair[0] for pair in pairs])
    values = np.concatenate([pair[1] for pair in pairs])
    queries[:, :4] = 0
    queries[:8, 4:] = 0
    keys[:, :4] = 0

    # place one key at S = 0, 1567 keys at S = -7.5 q and the rest far below
    keys[:BROAD_TAIL_KEYS, 0] = e8_float(-60.0)
    keys[BROAD_TAIL_KEYS:, 0] = e8_float(-448.0)
    keys[BROAD_TAIL_PEAK, 0] = 0
    for row, scale in enumerate([1.0, 0.875, 1.125, 1.0]):
        queries[row, 0] = e8_float(scale)

    # raise the maximum with single keys in later blocks
    keys[3 * KEYS + 17, 1] = e8_float(80.0)
    keys[1 * KEYS + 200, 2] = e8_float(40.0)
    keys[5 * KEYS + 3, 2] = e8_float(96.0)
    queries[4, 1] = e8_float(1.0)
    queries[5, 1] = e8_float(0.5)
    queries[6, 2] = e8_float(1.0)
    queries[7, 2] = e8_float(0.5)

    values[:, 0] = e8_float(1.0)
    values[:, 1] = 0
    values[BROAD_TAIL_PEAK, 1] = e8_float(1.0)

    pairs = [(keys[KEYS * block:KEYS * (block + 1)], values[KEYS * block:KEYS * (block + 1)])
             for block in range(RISING_KEY_BLOCKS)]
    return queries, residual, pairs


def corner_block(rng):
    """Query block of two key blocks whose rows end on numeric corners.

    In rows 0 to 7, key A of tile r mod 4 holds the row maximum 1 + 2^-21, whose lowest set
    mantissa bit is bit 2, and key B of the next tile scores exactly on a rounding tie of the
    exponent input below it. Every other key scores -112 in these rows. A change of the maximum
    or of S_B by one unit of 2^-21 moves P_B to the next E4M3 value and so changes y. In block 1
    the maximum of row 8 rises by 112, which flushes the factor to zero, and that of row 9 rises
    by 77, which gives a factor of about 2^-112. Residuals of rows 24 to 31 are +-448, so z
    saturates with both signs.
    """
    queries, residual, pairs = random_query_block(rng, 2)
    keys = np.concatenate([pair[0] for pair in pairs])
    values = np.concatenate([pair[1] for pair in pairs])
    queries[:, :RANDOM_FIRST_DIMENSION] = 0
    queries[:RANDOM_FIRST_ROW, RANDOM_FIRST_DIMENSION:] = 0
    keys[:, :RANDOM_FIRST_DIMENSION] = 0

    # put every key far below in the tie rows
    for row in range(TIE_ROWS):
        base = TIE_DIMENSIONS * row
        queries[row, base:base + TIE_DIMENSIONS] = [e8_float(value) for value in (2.0, 2.0 ** -9, 1.0, 0.125)]
        keys[:, base] = e8_float(-448.0)

    # place keys A and B, with B in column 0 in rows 0 to 3 and in column 1 in rows 4 to 7
    for row in range(TIE_ROWS):
        base = TIE_DIMENSIONS * row
        tile = row % 4
        key_a = 4 * (20 + 2 * row) + tile
        key_b = 4 * (40 + 2 * (row % 4) + row // 4) + (tile + 1) % 4
        tail = TIE_TAILS[row // 4]
        keys[key_a, base:base + TIE_DIMENSIONS] = [e8_float(value) for value in (4.0, 2.0 ** -9, 0.0, 0.0)]
        keys[key_b, base:base + TIE_DIMENSIONS] = [e8_float(value) for value in (4.0, 2.0 ** -9, *tail)]
        values[key_a] = 0

    # raise the maxima of rows 8 and 9 in key block 1, in tiles 1 and 2
    flush_dimension = TIE_ROWS * TIE_DIMENSIONS
    queries[FLUSH_ROWS[0], flush_dimension] = e8_float(2.0)
    queries[FLUSH_ROWS[1], flush_dimension + 1] = e8_float(11.0)
    keys[KEYS + 4 * 5 + 1, flush_dimension] = e8_float(448.0)
    keys[KEYS + 4 * 9 + 2, flush_dimension + 1] = e8_float(56.0)

    residual[SATURATED_FIRST_ROW:] = np.where(rng.integers(0, 2, size=residual[SATURATED_FIRST_ROW:].shape) == 0,
                                              e8_float(448.0), e8_float(-448.0))
    pairs = [(keys[KEYS * block:KEYS * (block + 1)], values[KEYS * block:KEYS * (block + 1)]) for block in range(2)]
    return queries, residual, pairs


# Jobs

def load_job(weights):
    return JOB_LOAD_WEIGHTS, 0, weights_stream(weights)


def project_job(rng, groups):
    tokens = random_e4m3(rng, (4 * groups, CHANNELS), TOKEN_SCALE)
    return JOB_PROJECT, count_word(groups), project_stream(tokens)


def attend_job(blocks):
    return JOB_ATTEND, count_word(len(blocks), len(blocks[0][2])), attend_stream(blocks)


def workload_jobs(rng):
    weights = random_weights(rng)
    return [load_job(weights), project_job(rng, 2), attend_job([random_query_block(rng, 4)])]


def corner_jobs(rng):
    weights = random_weights(rng)
    tokens = np.where(rng.integers(0, 2, size=(4, CHANNELS)) == 0, e8_float(448.0), e8_float(-448.0))
    project = (JOB_PROJECT, count_word(1), project_stream(tokens.astype(np.uint8)))
    return [load_job(weights), project, attend_job([corner_block(rng)])]


def rising_max_jobs(rng):
    return [load_job(random_weights(rng)), attend_job([rising_max_block(rng)])]


def attend_jobs(query_blocks, key_blocks):
    def build(rng):
        weights = random_weights(rng)
        blocks = [random_query_block(rng, key_blocks) for _ in range(query_blocks)]
        return [load_job(weights), attend_job(blocks)]
    return build


def small_jobs(query_blocks):
    def build(rng):
        weights = random_weights(rng)
        project = project_job(rng, 2)
        blocks = [random_query_block(rng, 1) for _ in range(query_blocks)]
        return [load_job(weights), project, attend_job(blocks)]
    return build


def project_jobs(groups):
    def build(rng):
        return [load_job(random_weights(rng)), project_job(rng, groups)]
    return build


ENGINE_CASES = {
    "workload": (1, workload_jobs),
    "rising_max": (2, rising_max_jobs),
    "stream_ahead": (3, attend_jobs(2, 1)),
    "core_reset": (4, small_jobs(1)),
    "apb_reset": (5, small_jobs(1)),
    "start_reset": (6, small_jobs(1)),
    "status_in_reset": (7, small_jobs(1)),
    "apb_errors": (8, small_jobs(1)),
    "egress_stall": (9, small_jobs(2)),
    "corners": (14, corner_jobs),
    "long_project": (16, project_jobs(LONG_PROJECT_GROUPS)),
    "sender_pause": (17, attend_jobs(1, 6)),
    "sender_pause_two": (18, attend_jobs(2, 2)),
    "slow_sender": (19, attend_jobs(1, 8)),
}

# Tile cases take tile 0 of one engine job, given by seed, jobs and job index
TILE_CASES = {
    "workload": (1, workload_jobs, 2),
    "project": (10, project_jobs(3), 1),
    "uplink_stall": (11, attend_jobs(1, 2), 1),
    "credits": (12, attend_jobs(2, 3), 1),
    "reset": (13, attend_jobs(1, 1), 1),
    "corners": (14, corner_jobs, 2),
    "uplink_pattern": (15, attend_jobs(4, 1), 1),
}


def run_jobs(jobs):
    engine = Engine()
    return [engine.run(kind, count, beats) for kind, count, beats in jobs]


# Files

def beat_lines(beats):
    return [f"{pack_bytes(beat):0128x}" for beat in beats]


def engine_files(jobs):
    results = run_jobs(jobs)
    job_lines = []
    inputs = []
    outputs = []
    for (kind, count, beats), (egress, _) in zip(jobs, results):
        job_lines += [f"{kind:08x}", f"{count:08x}", f"{len(beats):08x}", f"{len(egress):08x}"]
        inputs += beat_lines(beats)
        outputs += beat_lines(egress)
    return {"jobs.hex": job_lines, "in.hex": inputs, "out.hex": outputs}


def tile_files(trace):
    return {
        "dn.hex": [f"{kind:x}{data:064x}" for kind, data in trace.dn],
        "up.hex": [f"{kind:x}{data:032x}" for kind, data in trace.up],
        "rmax_out.hex": [f"{bits:08x}" for bits in trace.rmax_out],
        "rmax_in.hex": [f"{bits:08x}" for bits in trace.rmax_in],
    }


def all_case_files():
    """Every case file as {relative path: lines}."""
    files = {}
    for name, (seed, build) in ENGINE_CASES.items():
        print(f"engine case {name}", flush=True)
        for file_name, lines in engine_files(build(np.random.default_rng(seed))).items():
            files[f"engine/{name}/{file_name}"] = lines
    for name, (seed, build, job_index) in TILE_CASES.items():
        print(f"tile case {name}", flush=True)
        jobs = build(np.random.default_rng(seed))
        trace = run_jobs(jobs)[job_index][1][0]
        for file_name, lines in tile_files(trace).items():
            files[f"tile/{name}/{file_name}"] = lines
    return files


def write_cases(root, files):
    root = pathlib.Path(root)
    for relative, lines in files.items():
        path = root / relative
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("".join(line + "\n" for line in lines))


def compare_cases(expected_root, actual_root, names):
    """Mismatches between two case trees, one message per differing or missing file."""
    mismatches = []
    for relative in names:
        expected = pathlib.Path(expected_root) / relative
        actual = pathlib.Path(actual_root) / relative
        if not expected.is_file() or not actual.is_file():
            mismatches.append(f"{relative}: missing")
            continue
        expected_lines = expected.read_text().splitlines()
        actual_lines = actual.read_text().splitlines()
        if expected_lines == actual_lines:
            continue
        if len(expected_lines) != len(actual_lines):
            mismatches.append(f"{relative}: {len(actual_lines)} lines, expected {len(expected_lines)}")
            continue
        line = next(index for index, pair in enumerate(zip(expected_lines, actual_lines)) if pair[0] != pair[1])
        mismatches.append(f"{relative}: line {line + 1} differs")
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Write the bench case files.")
    parser.add_argument("--output", default=str(CASES), help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    files = all_case_files()
    write_cases(arguments.output, files)
    for relative, lines in files.items():
        print(f"{relative}: {len(lines)} lines")
    print(f"wrote {len(files)} files under {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
