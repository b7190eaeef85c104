# ======================================================================
# test_scan.py
# Tests of the scan pass order
# ======================================================================

import numpy as np
import pytest

from model import fp, ssm_model

ONE = 0x3F800000

# Order by the time at which each slot is needed, from the design review
NEED_TIME_ORDER = (
    (0, 1), (1, 2), (2, 3), (1, 3), (3, 4), (4, 5),
    (3, 5), (5, 6), (6, 7), (5, 7), (3, 7),
)


def unit_slots(count):
    state = np.full(4, ONE, dtype=np.uint64)
    return [(ONE, state.copy()) for _ in range(count)]


def slot_values(slots):
    return [fp.fp32_to_float(int(state[0])) for decay, state in slots]


def test_review_case_fixed_order():
    slots = ssm_model.scan_group(unit_slots(8), np.zeros(4, dtype=np.uint64))
    assert slot_values(slots) == [1, 2, 3, 4, 5, 6, 7, 8]


def test_review_case_need_time_order_is_wrong():
    slots = ssm_model.scan_group(unit_slots(8), np.zeros(4, dtype=np.uint64), NEED_TIME_ORDER)
    assert slot_values(slots) == [1, 2, 3, 6, 7, 14, 15, 36]


def coverage(length, order):
    """Chunk ranges held by each slot after the passes, or None if invalid."""
    ranges = [(k, k) for k in range(length)]
    ranges[0] = (-1, 0)
    for source, target in ssm_model.scan_passes(length, order):
        if ranges[source][1] + 1 != ranges[target][0]:
            return None
        ranges[target] = (ranges[source][0], ranges[target][1])
    return ranges


@pytest.mark.parametrize("length", range(1, 9))
def test_every_slot_holds_its_prefix(length):
    assert coverage(length, ssm_model.SCAN_ORDER) == [(-1, k) for k in range(length)]


def test_need_time_order_fails_prefix_check():
    assert coverage(8, NEED_TIME_ORDER) != [(-1, k) for k in range(8)]


def serial_states(decays, states, carry):
    result = []
    state = carry
    for decay, local in zip(decays, states):
        state = fp.fp32_add(fp.fp32_mul(np.uint64(decay), state), local)
        result.append(state)
    return result


@pytest.mark.parametrize("length", range(1, 9))
def test_against_serial_recurrence(length):
    rng = np.random.default_rng(40 + length)
    decays = [fp.float_to_fp32(value) for value in rng.uniform(0.3, 1.0, length)]
    states = [np.asarray(rng.normal(0, 1, 1024), dtype=np.float32).view(np.uint32).astype(np.uint64) for _ in range(length)]
    carry = np.asarray(rng.normal(0, 3, 1024), dtype=np.float32).view(np.uint32).astype(np.uint64)
    slots = ssm_model.scan_group(list(zip(decays, [state.copy() for state in states])), carry)
    reference = serial_states(decays, states, carry)
    for (decay, state), expected in zip(slots, reference):
        got = state.astype(np.uint32).view(np.float32).astype(np.float64)
        want = expected.astype(np.uint32).view(np.float32).astype(np.float64)
        assert np.allclose(got, want, rtol=1e-5, atol=1e-5)
    product = 1.0
    for k, (decay, state) in enumerate(slots):
        product *= fp.fp32_to_float(decays[k])
        assert abs(fp.fp32_to_float(decay) - product) <= 1e-6 * product


def test_passes_skip_slots_beyond_length():
    assert ssm_model.scan_passes(1) == []
    assert ssm_model.scan_passes(3) == [(0, 1), (1, 2)]
    assert ssm_model.scan_passes(5) == [(0, 1), (2, 3), (1, 2), (1, 3), (3, 4)]
    assert ssm_model.scan_passes(8) == list(ssm_model.SCAN_ORDER)
