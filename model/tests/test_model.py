# ======================================================================
# test_model.py
# Tests of the command model and the cycle model
# ======================================================================

import numpy as np
import pytest

from model import fp, ssm_model

BF16_ONE = 0x3F80
BF16_NAN = 0x7FC0


def command(chunks, **fields):
    base = dict(chunks=chunks, x_base=0x10000, b_base=0x80000, c_base=0xA0000, a_base=0xC0000,
                y_base=0x100000, init_base=0x180000, final_base=0x190000, tag=0x1234)
    base.update(fields)
    return ssm_model.Command(**base)


def ones(chunks):
    tokens = 64 * chunks
    x = np.full((tokens, 64), BF16_ONE, dtype=np.uint64)
    b = np.full((tokens, 16), BF16_ONE, dtype=np.uint64)
    c = np.full((tokens, 16), BF16_ONE, dtype=np.uint64)
    a = np.zeros(tokens, dtype=np.uint64)
    return x, b, c, a


def read_y(memory, cmd):
    return ssm_model.read_tensor(memory, cmd.y_base, 64 * cmd.chunks * 64, "<u2").reshape(-1, 64)


def read_final(memory, cmd):
    return ssm_model.read_tensor(memory, cmd.final_base, 1024, "<u4").reshape(16, 64)


def bf16_of(value):
    return fp.bf16(fp.float_to_fp32(value))


# ----------------------------------------------------------------------
# Exact cases
# ----------------------------------------------------------------------

@pytest.mark.parametrize("chunks", [1, 3, 10])
def test_unit_inputs_give_exact_outputs(chunks):
    # With a = 0 and all inputs 1, chunk k enters with h = 64 k + 2 and gives
    # y[t] = 16 (t + 1) + 16 bf16(h).
    cmd = command(chunks, has_init=True, has_final=True, w_state=-8, w_score=-8, w_out=-8)
    memory = ssm_model.SparseMemory()
    initial = np.full((16, 64), fp.float_to_fp32(2.0), dtype=np.uint64)
    ssm_model.write_inputs(memory, cmd, *ones(chunks), initial)
    flags = ssm_model.run_command(memory, cmd)
    assert not flags["overflow"]
    assert flags["record"] == 0x12340001

    y = read_y(memory, cmd)
    for chunk in range(chunks):
        entering = fp.bf16_to_float(bf16_of(64 * chunk + 2))
        for t in range(64):
            expected = bf16_of(16 * (t + 1) + 16 * entering)
            assert set(y[64 * chunk + t].tolist()) == {expected}, (chunk, t)
    assert set(read_final(memory, cmd).ravel().tolist()) == {fp.float_to_fp32(64.0 * chunks + 2.0)}


def test_without_init_or_final():
    cmd = command(2, w_state=-8, w_score=-8, w_out=-8)
    memory = bytearray(0x200000)
    memory[cmd.final_base:cmd.final_base + 4] = b"\xAA\xBB\xCC\xDD"
    ssm_model.write_inputs(memory, cmd, *ones(2))
    ssm_model.run_command(memory, cmd)
    y = read_y(memory, cmd)
    assert y[0, 0] == bf16_of(16)
    assert y[64, 0] == bf16_of(16 + 1024)
    assert bytes(memory[cmd.final_base:cmd.final_base + 4]) == b"\xAA\xBB\xCC\xDD"


def test_output_overflow_sets_flag():
    cmd = command(1, w_state=-8, w_score=-8, w_out=-60)
    memory = ssm_model.SparseMemory()
    ssm_model.write_inputs(memory, cmd, *ones(1))
    flags = ssm_model.run_command(memory, cmd)
    assert flags["overflow"]
    assert flags["record"] == 0x12340011
    assert set(read_y(memory, cmd).ravel().tolist()) == {BF16_NAN}


def test_local_state_overflow_sets_flag():
    cmd = command(1, w_state=-60, w_score=-8, w_out=-8)
    memory = ssm_model.SparseMemory()
    ssm_model.write_inputs(memory, cmd, *ones(1))
    assert ssm_model.run_command(memory, cmd)["overflow"]


def test_masked_score_overflow_is_ignored():
    x, b, c, a = ones(1)
    c[1:] = 0
    b[1:] = fp.bf16(fp.float_to_fp32(2.0 ** 50))
    cmd = command(1, w_state=20, w_score=0, w_out=0)
    memory = ssm_model.SparseMemory()
    ssm_model.write_inputs(memory, cmd, x, b, c, a)
    trace = []
    flags = ssm_model.run_command(memory, cmd, trace)
    assert trace[1]["score_overflow"][0, 1:].all()
    assert not flags["overflow"]
    assert read_y(memory, cmd)[0, 0] == bf16_of(16)


# ----------------------------------------------------------------------
# Random case against a float recurrence
# ----------------------------------------------------------------------

def to_bf16(rng_values):
    return fp.bf16(np.asarray(rng_values, dtype=np.float32).view(np.uint32).astype(np.uint64))


def test_random_against_float_recurrence():
    rng = np.random.default_rng(51)
    chunks = 9
    tokens = 64 * chunks
    x = to_bf16(rng.normal(0, 1, (tokens, 64)))
    b = to_bf16(rng.normal(0, 1, (tokens, 16)))
    c = to_bf16(rng.normal(0, 1, (tokens, 16)))
    a = np.asarray(-rng.uniform(0, 0.1, tokens), dtype=np.float32).view(np.uint32).astype(np.uint64)
    initial = np.asarray(rng.normal(0, 1, (16, 64)), dtype=np.float32).view(np.uint32).astype(np.uint64)
    cmd = command(chunks, has_init=True, has_final=True, w_state=-30, w_score=-30, w_out=-30)
    memory = ssm_model.SparseMemory()
    ssm_model.write_inputs(memory, cmd, x, b, c, a, initial)
    flags = ssm_model.run_command(memory, cmd)
    assert not flags["overflow"]

    def widen(values):
        return (np.asarray(values, dtype=np.uint64) << np.uint64(16)).astype(np.uint32).view(np.float32).astype(np.float64)

    xf, bf, cf = widen(x), widen(b), widen(c)
    af = a.astype(np.uint32).view(np.float32).astype(np.float64)
    state = initial.astype(np.uint32).view(np.float32).astype(np.float64)
    reference = np.zeros((tokens, 64))
    for token in range(tokens):
        state = np.exp(af[token]) * state + np.outer(bf[token], xf[token])
        reference[token] = cf[token] @ state
    y = widen(read_y(memory, cmd))
    scale = np.sqrt((reference ** 2).mean())
    assert np.abs(y - reference).max() < 0.03 * scale
    final = read_final(memory, cmd).astype(np.uint32).view(np.float32)
    assert np.abs(final - state).max() < 0.01 * np.abs(state).max()


# ----------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------

def test_packet_words():
    cmd = command(5, has_final=True, tag=0xBEEF)
    words = ssm_model.command_words(cmd)
    assert words[0] == (2 << 60) | (5 << 32) | (0xBEEF << 16) | 1
    assert words[1:] == [0x10000, 0x80000, 0xA0000, 0xC0000, 0x100000, 0x180000, 0x190000]
    assert ssm_model.config_word(-1, 0, -32) == (1 << 60) | (0x3FF << 20) | 0x3E0


# ----------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------

def test_chunk_cycles():
    cycles = ssm_model.chunk_cycles()
    assert cycles == {"pass_one": 512, "phase_a": 512, "phases_bc": 2560, "chunk": 3584}
    assert ssm_model.command_cycles(24) == 24 * 3584


def test_lane_pass_order():
    full = ssm_model.lane_pass_order(8)
    assert full[:9] == [(1, k) for k in range(7)] + [(2, 0), (1, 7)]
    assert full[9:] == [(2, k) for k in range(1, 8)]
    assert ssm_model.lane_pass_order(3) == [(1, 0), (1, 1), (1, 2), (2, 0), (2, 1), (2, 2)]
    order = ssm_model.lane_pass_order(10)
    assert order[16:] == [(1, 8), (1, 9), (2, 8), (2, 9)]


def test_lane_timeline():
    timeline = ssm_model.lane_timeline(2)
    assert timeline[-1][4] == 2 * 3584
    assert [entry[2] for entry in timeline[2:7]] == ["A0", "BC0", "A1", "BC1", "A0"]
