"""Reference model tests."""

import math
import pathlib
import shutil
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import nlb_model as model  # noqa: E402
from nlb_numerics import (  # noqa: E402
    E4M3_UNITS,
    EXP_TABLE,
    bf16_dyadic,
    dot_units,
    e4m3_units,
    e4m3_value,
    e8,
    e8_float,
    exp_bf16,
    fp32_add,
    fp32_dyadic,
    fp32_from_float,
    fp32_mul_bf16,
    fp32_value,
    p_byte,
    rne32,
)

# Largest relative error of E(D) for -32 <= D <= 0 (see exp_error_bound)
EXP_ERROR = 0.013

decode = np.vectorize(e4m3_value)


# E4M3

def test_e4m3_round_trip():
    for byte in range(256):
        if byte in (0x7F, 0xFF):
            continue
        expected = 0x00 if byte == 0x80 else byte
        assert e8(e4m3_units(byte), 1, -9) == expected, hex(byte)
    assert e4m3_value(0x7F) == 480.0
    assert e4m3_value(0xFF) == -480.0
    assert e8(e4m3_units(0x7F), 1, -9) == 0x7E


@pytest.mark.parametrize("value, byte", [
    (464.0, 0x7E),
    (-464.0, 0xFE),
    (470.0, 0x7E),
    (1e6, 0x7E),
    (448.0, 0x7E),
    (2.0 ** -10, 0x00),
    (3 * 2.0 ** -10, 0x02),
    (5 * 2.0 ** -10, 0x02),
    (2.0 ** -9, 0x01),
    (15.5 * 2.0 ** -9, 0x10),
    (14.5 * 2.0 ** -9, 0x0E),
    (1.0625, 0x38),
    (1.1875, 0x3A),
    (-1e-4, 0x00),
    (0.0, 0x00),
    (-0.0, 0x00),
])
def test_e8_corners(value, byte):
    assert e8_float(value) == byte


def test_e8_rational():
    assert e8(1, 3) == 0x2B
    assert e8(-2, 3) == 0xB3
    assert e8(1, 3 << 20) == 0x00
    assert e8(929, 2) == 0x7E


# Exponent unit

def test_exp_table():
    # T[f] = n exactly when (2n - 1)^128 <= 2^f 256^128 < (2n + 1)^128
    for fraction, entry in enumerate(EXP_TABLE):
        n = entry + 128
        scaled = (1 << fraction) * 256 ** 128
        assert (2 * n - 1) ** 128 <= scaled < (2 * n + 1) ** 128, fraction
    assert EXP_TABLE[0] == 0 and EXP_TABLE[127] == 127 and EXP_TABLE[64] == 53
    assert all(low <= high for low, high in zip(EXP_TABLE, EXP_TABLE[1:]))


def test_exp_values():
    assert exp_bf16(0) == 0x3F80
    assert bf16_dyadic(exp_bf16(-round(math.log(2) * 2 ** 21))) == (1 << 23, -24)
    assert exp_bf16(-88 << 21) == 0
    assert exp_bf16(-87 << 21) != 0
    assert exp_bf16(-200 << 21) == 0

    # quantize D to 2^-8 with ties to even
    assert exp_bf16(-(3 << 13) - (1 << 12)) == exp_bf16(-(4 << 13))
    assert exp_bf16(-(2 << 13) - (1 << 12)) == exp_bf16(-(2 << 13))

    # P is at most 256 and keeps the tail out of the subnormals
    assert p_byte(0) == 0x78
    assert e4m3_value(p_byte(round(-7.5 * 2 ** 21))) == 0.140625
    assert e8_float(math.exp(-7.5)) == 0x00


def exp_error_bound(limit):
    """Relative error bound of E(D) for -limit <= D <= 0.

    The terms are the quantization of D to 2^-8, the constant 5909 / 2^12 against log2(e),
    the truncation of the log2 fraction to 7 bits, and the table rounding of 2^-8.
    """
    log2_error = 2 ** -9 * math.log2(math.e) + limit * abs(5909 / 4096 - math.log2(math.e)) + 2 ** -7
    return max(2 ** log2_error * (1 + 2 ** -8) - 1, 1 - 2 ** -log2_error * (1 - 2 ** -8))


def test_exp_error():
    assert exp_error_bound(32) <= EXP_ERROR
    worst = 0.0
    for step in range(0, 32 << 12, 7):
        difference = -step << 9
        integer, exponent = bf16_dyadic(exp_bf16(difference))
        exact = math.exp(difference * 2.0 ** -21)
        worst = max(worst, abs(math.ldexp(integer, exponent) / exact - 1))
    print(f"E(D) worst relative error {worst:.5f}, bound {EXP_ERROR}")
    assert worst <= EXP_ERROR


# FP32

def test_fp32_rounding():
    assert rne32((1 << 24) + 1) == 0x4B800000
    assert rne32((1 << 24) + 3) == 0x4B800002
    assert rne32(-((1 << 24) + 1)) == 0xCB800000
    assert rne32((1 << 25) + 6) == 0x4C000002
    assert rne32((1 << 25) - 1) == 0x4C000000
    assert rne32(0) == 0
    assert fp32_from_float(1.0) == 0x3F800000


def test_fp32_flush_to_zero():
    assert rne32(1, -126) == 0x00800000
    assert rne32(1, -127) == 0
    assert rne32(-1, -127) == 0
    assert rne32((1 << 24) - 1, -150) == 0
    assert rne32((1 << 24) + 1, -150) == 0x00800000
    assert fp32_add(0x00800000, 0x80800000) == 0
    assert fp32_add(0x00C00000, 0x80800000) == 0
    assert fp32_add(0x3F800000, 0xBF800000) == 0
    assert fp32_mul_bf16(0x00800000, 0x3F00) == 0
    assert fp32_mul_bf16(0xC0000000, 0) == 0


def test_fp32_operations():
    assert fp32_add(0x4B800000, 0x3F800000) == 0x4B800000
    assert fp32_add(0x4B800001, 0x3F800000) == 0x4B800002
    assert fp32_mul_bf16(0x3FFFFFFF, 0x3FC0) == rne32(0xFFFFFF * 0xC0, -23 - 7)
    rng = np.random.default_rng(5)
    for bits in rng.integers(0x00800000, 0x7F000000, size=200):
        bits = int(bits)
        assert rne32(*fp32_dyadic(bits)) == bits
        assert rne32(*fp32_dyadic(bits | 0x80000000)) == bits | 0x80000000
        assert fp32_from_float(fp32_value(bits)) == bits


# Engine streams and memories

def test_weight_layout():
    rng = np.random.default_rng(6)
    weights = gen_cases.random_weights(rng)
    stream = model.weights_stream(weights)
    parsed = model.parse_weights(stream)
    for name in ("theta", "phi", "g", "z"):
        assert np.array_equal(getattr(parsed, name), getattr(weights, name)), name

    # theta output o is in words 4o to 4o + 3 and W_z output o in words 2o and 2o + 1
    engine = model.Engine()
    engine.run(model.JOB_LOAD_WEIGHTS, 0, stream)
    for output in (0, 17, 63):
        for word in range(4):
            expected = model.pack_bytes(weights.theta[32 * word:32 * word + 32, output])
            assert engine.weight_words[0][4 * output + word] == expected
    for output in (0, 77, 127):
        for word in range(2):
            expected = model.pack_bytes(weights.z[32 * word:32 * word + 32, output])
            assert engine.weight_words[3][2 * output + word] == expected


def test_job_lengths():
    assert model.job_beats(model.JOB_LOAD_WEIGHTS, 0) == (512, 0)
    assert model.job_beats(model.JOB_PROJECT, model.count_word(2)) == (16, 24)
    assert model.job_beats(model.JOB_ATTEND, model.count_word(1, 4)) == (2144, 64)
    assert model.job_beats(model.JOB_ATTEND, model.count_word(2, 1)) == (1216, 128)


# Attention against float64

def attend(seed, build):
    """Model results and float64 operands of the attend job of one generated case."""
    jobs = build(np.random.default_rng(seed))
    engine = model.Engine()
    engine.run(*jobs[0])
    kind, count, beats = jobs[-1]
    assert kind == model.JOB_ATTEND
    _, results = engine.attend(beats, count, [model.TileTrace() for _ in range(model.TILES)])
    result = results[0]
    blocks = len(result.maxima)
    keys = np.concatenate([beats[96 + 512 * block:352 + 512 * block] for block in range(blocks)])
    values = np.concatenate([beats[352 + 512 * block:608 + 512 * block] for block in range(blocks)])
    return result, decode(beats[:32]), decode(keys), decode(values)


def softmax_reference(queries, keys, values):
    scores = queries @ keys.T / 8
    weights = np.exp(scores - scores.max(axis=1, keepdims=True))
    weights /= weights.sum(axis=1, keepdims=True)
    return weights, weights @ values


def quotient(result):
    return np.array([[fp32_value(bits) / fp32_value(lsum) for bits in row]
                     for row, lsum in zip(result.osum, result.lsum)])


def rises(result):
    return np.array([sum(new[row] > old[row] for old, new in zip(result.maxima, result.maxima[1:]))
                     for row in range(model.QUERIES)])


def quotient_bound(result, values, reference):
    """Bound on |Osum / lsum - y| for every row and channel.

    Every P is 2^8 exp(D) within a relative (1 + 2^-4)(1 + e) - 1 and an absolute 2^-10,
    where e bounds E(D), and each rise of the row maximum multiplies the earlier terms by a
    factor a with the same relative error e. O and l carry the same factors, so with d the
    total relative error, n keys and at least 256 in the exact row sum, the quotient is
    within (d + t) / (1 - d - t) times max_k |V_k - y| of y, t = 1.05 n 2^-10 / 256. The FP32
    roundings of O and l add (4B + 8) 2^-23 max |V| for B key blocks.
    """
    error = (1 + 2 ** -4) * (1 + EXP_ERROR) ** (rises(result)[:, None] + 1) - 1
    tail = 1.05 * values.shape[0] * 2 ** -10 / 256
    spread = np.abs(values[None, :, :] - reference[:, None, :]).max(axis=1)
    rounding = (4 * len(result.maxima) + 8) * 2 ** -23 * np.abs(values).max()
    return (error + tail) / (1 - error - tail) * spread + rounding


def output_bound(result, values, reference):
    """Bound on |y - y_ref| after the final E8 rounding (2^-4 relative or 2^-10)."""
    inner = quotient_bound(result, values, reference)
    return inner + 2 ** -4 * (np.abs(reference) + inner) + 2 ** -10


def noise_scale(weights, values, reference):
    """Expected spread of y - y_ref from independent roundings.

    Each P is off by a spread of about 3% and the weighted sum of those errors adds in
    quadrature, and the E8 rounding of y adds its step over sqrt(12).
    """
    weighted = 0.03 * np.sqrt((weights[:, :, None] ** 2 * (values[None] - reference[:, None]) ** 2).sum(axis=1))
    magnitude = np.maximum(np.abs(reference), 2.0 ** -6)
    step = 2.0 ** (np.floor(np.log2(magnitude)) - 3)
    return np.sqrt(weighted ** 2 + step ** 2 / 12)


def check_against_float64(result, queries, keys, values):
    weights, reference = softmax_reference(queries, keys, values)
    y = decode(result.y)
    assert np.all(np.abs(quotient(result) - reference) <= quotient_bound(result, values, reference))
    assert np.all(np.abs(y - reference) <= output_bound(result, values, reference))
    normalized = np.sqrt(np.mean(((y - reference) / noise_scale(weights, values, reference)) ** 2))
    print(f"largest error {np.abs(y - reference).max():.4f}, normalized rms {normalized:.2f}")
    assert normalized <= 1.5
    return weights, reference


def test_attention_against_float64():
    result, queries, keys, values = attend(1, gen_cases.workload_jobs)
    weights, _ = check_against_float64(result, queries, keys, values)

    # check that the softmax is neither flat nor one-hot
    largest = weights.max(axis=1)
    assert np.all(largest < 0.9) and np.all(largest > 20 / keys.shape[0])


def test_float64_check_rejects_missing_rescale(monkeypatch):
    monkeypatch.setattr(model, "fp32_rescale", lambda factor, old, new: fp32_add(old, new))
    result, queries, keys, values = attend(1, gen_cases.workload_jobs)
    with pytest.raises(AssertionError):
        check_against_float64(result, queries, keys, values)


def test_rising_maximum():
    result, queries, keys, values = attend(2, gen_cases.rising_max_jobs)
    check_against_float64(result, queries, keys, values)

    # check that the maximum of rows 4 to 7 rises in later key blocks
    maxima = np.array(result.maxima)[:, 4:8] / 2.0 ** 21
    assert np.all(maxima[:3, :2] == 0) and np.all(maxima[3:, :2] == [10, 5])
    assert np.all(maxima[0, 2:] == 0) and np.all(maxima[1:5, 2:] == [5, 2.5])
    assert np.all(maxima[5:, 2:] == [12, 6])

    # V = 1 gives y = 1 exactly only if l takes the same rescale as O
    assert np.all(result.y[4:8, 0] == e8_float(1.0))


def test_broad_tail():
    result, queries, keys, values = attend(2, gen_cases.rising_max_jobs)
    _, reference = softmax_reference(queries, keys, values)
    single = quotient(result)[:4, 1]
    print(f"broad-tail y {single}, float64 {reference[:4, 1]}")
    assert abs(reference[0, 1] - 1 / (1 + 1567 * math.exp(-7.5))) < 1e-12
    assert abs(single[0] - 0.54) < 0.01
    bound = quotient_bound(result, values, reference)[:4, 1]
    assert np.all(np.abs(single - reference[:4, 1]) <= bound)
    assert result.y[0, 1] == e8_float(reference[0, 1]) != e8_float(1.0)


def test_transposed_values():
    rng = np.random.default_rng(7)
    values = gen_cases.random_e4m3(rng, (model.LOCAL_KEYS, model.INNER), 1.0)
    words = [model.pack_bytes(values[key, 32 * half:32 * half + 32])
             for key in range(model.LOCAL_KEYS) for half in range(2)]
    image = model.v_sram_image(words)

    # check the SRAM layout, word (kk >> 3) * 32 + (d >> 1) and byte i for key 8 (kk >> 3) + i
    for key in range(model.LOCAL_KEYS):
        for channel in range(model.INNER):
            word = image[(key >> 3) * 32 + (channel >> 1)]
            byte = (word >> (64 * (channel & 1) + 8 * (key & 7))) & 0xFF
            assert byte == values[key, channel]

    # compare weighted values from the transposed layout with the direct product
    probabilities = np.array([[p_byte(-int(value) << 16) for value in row]
                              for row in rng.integers(0, 1 << 12, size=(model.QUERIES, model.LOCAL_KEYS))],
                             dtype=np.uint8)
    transposed = model.v_transposed(image)
    direct = E4M3_UNITS[probabilities].astype(object) @ E4M3_UNITS[values].astype(object)
    assert np.array_equal(dot_units(probabilities, transposed.T), direct.astype(np.int64))


# Case files

def test_case_files_current(tmp_path):
    files = gen_cases.all_case_files()
    gen_cases.write_cases(tmp_path, files)
    mismatches = gen_cases.compare_cases(gen_cases.CASES, tmp_path, files)
    assert not mismatches, mismatches

    # no line is all ones, so a bench can fill its memories with ones first
    for relative, lines in files.items():
        assert all(set(line) != {"f"} for line in lines), relative


def test_compare_reports_mismatch(tmp_path):
    relative = "engine/workload/out.hex"
    expected = tmp_path / "expected"
    actual = tmp_path / "actual"
    for root in (expected, actual):
        (root / relative).parent.mkdir(parents=True)
        shutil.copy(gen_cases.CASES / relative, root / relative)

    # flip one output byte in the copy
    lines = (expected / relative).read_text().splitlines()
    lines[3] = lines[3][:-2] + f"{int(lines[3][-2:], 16) ^ 0x01:02x}"
    (expected / relative).write_text("".join(line + "\n" for line in lines))
    assert gen_cases.compare_cases(expected, actual, [relative]) == [f"{relative}: line 4 differs"]
    assert gen_cases.compare_cases(expected, actual, ["engine/workload/in.hex"]) == \
        ["engine/workload/in.hex: missing"]
