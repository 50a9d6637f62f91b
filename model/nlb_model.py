"""Aoudad-NLB engine model."""

from dataclasses import dataclass, field

import numpy as np

from nlb_numerics import (
    E4M3_UNITS,
    column_fp32,
    dot_units,
    e8_divide,
    e8_fp32,
    e8_residual,
    exp_bf16,
    fp32_add,
    fp32_rescale,
    p_byte,
    rne32,
    score_bits,
    score_units,
)

JOB_LOAD_WEIGHTS = 0
JOB_PROJECT = 1
JOB_ATTEND = 2

DN_CMD = 0
DN_Q = 1
DN_K = 2
DN_V = 3
DN_Y = 4
DN_W = 5
DN_BARRIER = 0xF

UP_PROJ = 0
UP_SUM = 1
UP_ACC = 2
UP_ZP = 3

OP_PROJECT = 1
OP_BLOCK = 2
OP_OUTPUT = 3
FLAG_FIRST = 1 << 4
FLAG_LAST = 1 << 5

TILES = 4
CHANNELS = 128
INNER = 64
QUERIES = 32
KEYS = 256
LOCAL_KEYS = KEYS // TILES
BEAT_BYTES = 64
WEIGHT_BEATS = 128


def pack_bytes(values):
    """Little-endian integer of a byte row: byte j at bits 8j+7..8j."""
    return int.from_bytes(np.asarray(values, dtype=np.uint8).tobytes(), "little")


def pack_fp32(values):
    word = 0
    for index, bits in enumerate(values):
        word |= bits << (32 * index)
    return word


def unpack_bytes(word, count):
    return np.frombuffer(word.to_bytes(count, "little"), dtype=np.uint8)


def count_word(groups=1, key_blocks=1):
    """COUNT register value: groups or query blocks, and key blocks, each minus 1."""
    return (groups - 1) | ((key_blocks - 1) << 8)


def job_beats(kind, count):
    """Input and output beats of one job."""
    first = (count & 0xFF) + 1
    key_blocks = ((count >> 8) & 0xFF) + 1
    if kind == JOB_LOAD_WEIGHTS:
        return 4 * WEIGHT_BEATS, 0
    if kind == JOB_PROJECT:
        return 8 * first, 12 * first
    if kind == JOB_ATTEND:
        return first * (QUERIES + 2 * QUERIES + key_blocks * 2 * KEYS), first * 2 * QUERIES
    raise ValueError(f"job kind {kind}")


@dataclass
class Weights:
    theta: np.ndarray
    phi: np.ndarray
    g: np.ndarray
    z: np.ndarray

    def projections(self):
        return [self.theta, self.phi, self.g]


@dataclass
class TileTrace:
    dn: list = field(default_factory=list)
    up: list = field(default_factory=list)
    rmax_out: list = field(default_factory=list)
    rmax_in: list = field(default_factory=list)

    def barrier(self):
        self.dn.append((DN_BARRIER, len(self.up)))


@dataclass
class BlockResult:
    y: np.ndarray
    z: np.ndarray
    osum: list
    lsum: list
    maxima: list


# Ingress streams

def weights_stream(weights):
    beats = []
    for matrix in weights.projections():
        for beat in range(WEIGHT_BEATS):
            output, half = beat >> 1, beat & 1
            beats.append(matrix[64 * half:64 * half + 64, output])
    for output in range(CHANNELS):
        beats.append(weights.z[:, output])
    return np.array(beats, dtype=np.uint8)


def project_stream(tokens):
    return np.asarray(tokens, dtype=np.uint8).reshape(-1, BEAT_BYTES)


def attend_stream(query_blocks):
    """Ingress beats of query blocks given as (Q, x, [(K, V), ...])."""
    beats = []
    for queries, residual, key_blocks in query_blocks:
        beats.append(np.asarray(queries, dtype=np.uint8))
        beats.append(np.asarray(residual, dtype=np.uint8).reshape(-1, BEAT_BYTES))
        for keys, values in key_blocks:
            beats.append(np.asarray(keys, dtype=np.uint8))
            beats.append(np.asarray(values, dtype=np.uint8))
    return np.concatenate(beats)


def parse_weights(beats):
    sets = [beats[WEIGHT_BEATS * index:WEIGHT_BEATS * (index + 1)] for index in range(4)]
    projections = [beat_set.reshape(INNER, 2, BEAT_BYTES).transpose(1, 2, 0).reshape(CHANNELS, INNER)
                   for beat_set in sets[:3]]
    return Weights(*projections, np.ascontiguousarray(sets[3].T))


# Tile memory layouts

def v_sram_image(value_words):
    """V SRAM words of one buffer from the 128 V downlink words (key kk, half h)."""
    values = np.array([unpack_bytes(word, 32) for word in value_words]).reshape(LOCAL_KEYS, INNER)
    image = [0] * 256
    for group in range(LOCAL_KEYS // 8):
        for channel in range(0, INNER, 2):
            low = pack_bytes(values[8 * group:8 * group + 8, channel])
            high = pack_bytes(values[8 * group:8 * group + 8, channel + 1])
            image[group * 32 + (channel >> 1)] = low | (high << 64)
    return image


def v_transposed(image):
    """V^T[channel][local key] as the weighted-value columns read it from the V SRAM."""
    transposed = np.zeros((INNER, LOCAL_KEYS), dtype=np.uint8)
    for group in range(LOCAL_KEYS // 8):
        for channel in range(INNER):
            word = image[group * 32 + (channel >> 1)] >> (64 * (channel & 1))
            transposed[channel, 8 * group:8 * group + 8] = unpack_bytes(word & ((1 << 64) - 1), 8)
    return transposed


# Engine

class Engine:
    def __init__(self):
        self.weights = None
        self.weight_words = None

    def run(self, kind, count, beats):
        """Egress beats and the four tiles' traffic of one job."""
        beats = np.asarray(beats, dtype=np.uint8)
        input_beats, output_beats = job_beats(kind, count)
        if beats.shape != (input_beats, BEAT_BYTES):
            raise ValueError(f"job needs {input_beats} beats, got {beats.shape}")
        traces = [TileTrace() for _ in range(TILES)]

        if kind == JOB_LOAD_WEIGHTS:
            self.load_weights(beats)
            egress = np.zeros((0, BEAT_BYTES), dtype=np.uint8)
        elif kind == JOB_PROJECT:
            egress = self.project(beats, traces)
        else:
            egress, _ = self.attend(beats, count, traces)

        assert egress.shape == (output_beats, BEAT_BYTES)
        return egress, traces

    def load_weights(self, beats):
        self.weights = parse_weights(beats)

        # write each beat as two 256-bit SRAM words
        self.weight_words = [[0] * 256 for _ in range(4)]
        for beat_index, beat in enumerate(beats):
            words = self.weight_words[beat_index // WEIGHT_BEATS]
            local = beat_index % WEIGHT_BEATS
            words[2 * local] = pack_bytes(beat[:32])
            words[2 * local + 1] = pack_bytes(beat[32:])

    def project(self, beats, traces):
        tokens = beats.reshape(-1, CHANNELS)
        egress = []
        for token_index, token in enumerate(tokens):
            trace = traces[token_index % TILES]
            for quarter in range(4):
                trace.dn.append((DN_Q, pack_bytes(token[32 * quarter:32 * quarter + 32])))
            trace.dn.append((DN_CMD, OP_PROJECT))
            for matrix in range(3):
                trace.dn.extend((DN_W, word) for word in self.weight_words[matrix][:4 * INNER])

            for matrix in self.weights.projections():
                dots = dot_units(token[None, :], matrix)[0]
                results = [column_fp32(dot) for dot in dots]
                for index in range(0, INNER, 4):
                    trace.up.append((UP_PROJ, pack_fp32(results[index:index + 4])))
                egress.append([e8_fp32(bits) for bits in results])
        return np.array(egress, dtype=np.uint8)

    def attend(self, beats, count, traces):
        query_blocks = (count & 0xFF) + 1
        key_blocks = ((count >> 8) & 0xFF) + 1
        block_beats = 3 * QUERIES + 2 * KEYS * key_blocks
        egress = []
        results = []
        for block in range(query_blocks):
            stream = beats[block * block_beats:(block + 1) * block_beats]
            queries = stream[:QUERIES]
            residual = stream[QUERIES:3 * QUERIES].reshape(QUERIES, CHANNELS)
            pairs = []
            for key_block in range(key_blocks):
                start = 3 * QUERIES + 2 * KEYS * key_block
                pairs.append((stream[start:start + KEYS], stream[start + KEYS:start + 2 * KEYS]))
            result = self.attend_query_block(queries, residual, pairs, traces)
            egress.extend(result.z.reshape(-1, BEAT_BYTES))
            results.append(result)
        return np.array(egress, dtype=np.uint8), results

    def attend_query_block(self, queries, residual, pairs, traces):
        """One query block against its key blocks: z, y and the tile traffic."""
        queries = np.asarray(queries, dtype=np.uint8)
        for trace in traces:
            for row in range(QUERIES):
                for half in range(2):
                    trace.dn.append((DN_Q, pack_bytes(queries[row, 32 * half:32 * half + 32])))

        maximum = None
        row_sums = [None] * TILES
        outputs = [None] * TILES
        maxima = []
        for block, (keys, values) in enumerate(pairs):
            first = block == 0
            last = block == len(pairs) - 1

            # send each tile its quarter and compute its scores
            scores = []
            local_maxima = []
            value_images = []
            for tile, trace in enumerate(traces):
                local_keys = np.asarray(keys, dtype=np.uint8)[tile::TILES]
                local_values = np.asarray(values, dtype=np.uint8)[tile::TILES]
                value_words = []
                for key in range(LOCAL_KEYS):
                    for half in range(2):
                        trace.dn.append((DN_K, pack_bytes(local_keys[key, 32 * half:32 * half + 32])))
                for key in range(LOCAL_KEYS):
                    for half in range(2):
                        value_words.append(pack_bytes(local_values[key, 32 * half:32 * half + 32]))
                trace.dn.extend((DN_V, word) for word in value_words)
                flags = (FLAG_FIRST if first else 0) | (FLAG_LAST if last else 0)
                trace.dn.append((DN_CMD, OP_BLOCK | flags))
                value_images.append(v_sram_image(value_words))

                dots = dot_units(queries, local_keys.T)
                tile_scores = [[score_units(int(dot)) for dot in row] for row in dots]
                tile_maxima = [max(row) if first else max(maximum[index], max(row))
                               for index, row in enumerate(tile_scores)]
                scores.append(tile_scores)
                local_maxima.append(tile_maxima)

            # reduce the row maxima over the group
            previous = maximum
            maximum = [max(column) for column in zip(*local_maxima)]
            maxima.append(maximum)
            factors = [0] * QUERIES if first else [exp_bf16(old - new) for old, new in zip(previous, maximum)]

            # compute exponentials, row sums and accumulators per tile
            for tile, trace in enumerate(traces):
                trace.rmax_out.extend(score_bits(value) for value in local_maxima[tile])
                trace.rmax_in.extend(score_bits(value) for value in maximum)
                probabilities = np.array([[p_byte(score - maximum[row]) for score in scores[tile][row]]
                                          for row in range(QUERIES)], dtype=np.uint8)
                sums = [rne32(int(total), -9) for total in E4M3_UNITS[probabilities].sum(axis=1)]
                weighted = dot_units(probabilities, v_transposed(value_images[tile]).T)
                weighted = [[column_fp32(dot) for dot in row] for row in weighted]
                if first:
                    row_sums[tile] = sums
                    outputs[tile] = weighted
                else:
                    row_sums[tile] = [fp32_rescale(factors[row], row_sums[tile][row], sums[row])
                                      for row in range(QUERIES)]
                    outputs[tile] = [[fp32_rescale(factors[row], old, new)
                                      for old, new in zip(outputs[tile][row], weighted[row])]
                                     for row in range(QUERIES)]

        # send row sums and partial outputs up
        for tile, trace in enumerate(traces):
            for group in range(QUERIES // 4):
                trace.up.append((UP_SUM, pack_fp32(row_sums[tile][4 * group:4 * group + 4])))
            for row in range(QUERIES):
                for group in range(INNER // 4):
                    trace.up.append((UP_ACC, pack_fp32(outputs[tile][row][4 * group:4 * group + 4])))

        # normalize over the group
        lsum = [fp32_add(fp32_add(row_sums[0][row], row_sums[1][row]),
                         fp32_add(row_sums[2][row], row_sums[3][row])) for row in range(QUERIES)]
        osum = [[fp32_add(fp32_add(outputs[0][row][channel], outputs[1][row][channel]),
                          fp32_add(outputs[2][row][channel], outputs[3][row][channel]))
                 for channel in range(INNER)] for row in range(QUERIES)]
        y = np.array([[e8_divide(osum[row][channel], lsum[row]) for channel in range(INNER)]
                      for row in range(QUERIES)], dtype=np.uint8)

        # project the outputs, a quarter in each tile
        residual = np.asarray(residual, dtype=np.uint8)
        z = np.zeros((QUERIES, CHANNELS), dtype=np.uint8)
        for tile, trace in enumerate(traces):
            trace.barrier()
            for row in range(QUERIES):
                for half in range(2):
                    trace.dn.append((DN_Y, pack_bytes(y[row, 32 * half:32 * half + 32])))
            trace.dn.append((DN_CMD, OP_OUTPUT))
            outputs_of_tile = range(32 * tile, 32 * tile + 32)
            for output in outputs_of_tile:
                trace.dn.append((DN_W, self.weight_words[3][2 * output]))
                trace.dn.append((DN_W, self.weight_words[3][2 * output + 1]))

            dots = dot_units(y, self.weights.z[:, 32 * tile:32 * tile + 32])
            for row in range(QUERIES):
                partial = [column_fp32(dot) for dot in dots[row]]
                for group in range(8):
                    trace.up.append((UP_ZP, pack_fp32(partial[4 * group:4 * group + 4])))
                for local, output in enumerate(outputs_of_tile):
                    z[row, output] = e8_residual(partial[local], int(residual[row, output]))

        return BlockResult(y=y, z=z, osum=osum, lsum=lsum, maxima=maxima)
