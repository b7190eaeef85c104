# ======================================================================
# state_side_vectors.py
# Reference vectors for the state-side testbench
# ======================================================================

"""Write the scan and BF16 vectors of the state-side testbench.

Usage: python3 tests/unit/state_side_vectors.py OUTPUT_FOLDER

Run from the repository root. Values come from the reference model.
"""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import fp  # noqa: E402
from model.ssm_model import scan_group  # noqa: E402

STATE_DIM = 16
HEAD_DIM = 64
GROUP = 8
TABLE_SIZE = 4096

# Commands of the testbench: chunks, has_init, random values
COMMANDS = (
    (8, False, False),
    (3, True, True),
    (11, True, True),
    (2, False, True),
    (1, False, True),
)


def random_states(generator, shape):
    values = generator.standard_normal(shape).astype(np.float32)
    values[generator.random(shape) < 0.01] = -0.0
    return values.view(np.uint32).astype(np.uint64)


def random_decays(generator, count):
    values = generator.uniform(0.25, 1.0, count).astype(np.float32)
    values[generator.random(count) < 0.1] = 0.0
    return [int(v) for v in values.view(np.uint32)]


def command_vectors(generator, chunks, has_init, randomized):
    shape = (STATE_DIM, HEAD_DIM)
    if randomized:
        locals_ = [random_states(generator, shape) for _ in range(chunks)]
        decays = random_decays(generator, chunks)
    else:
        locals_ = [np.full(shape, fp.FP32_ONE, dtype=np.uint64) for _ in range(chunks)]
        decays = [fp.FP32_ONE] * chunks
    if has_init:
        initial = random_states(generator, shape)
    else:
        initial = np.zeros(shape, dtype=np.uint64)

    carry = initial
    entering = []
    for start in range(0, chunks, GROUP):
        length = min(GROUP, chunks - start)
        slots = [(decays[start + k], locals_[start + k].copy()) for k in range(length)]
        scan_group(slots, carry)
        entering.append(carry)
        entering += [state for _, state in slots[:-1]]
        carry = slots[-1][1]
    return decays, locals_, initial, entering, carry


def write_words(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{int(word):08x}\n")


def bf16_table(generator):
    values = generator.integers(0, 1 << 32, TABLE_SIZE, dtype=np.uint64)
    special = [
        0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000,
        0x7FC00000, 0x7F800001, 0xFFFFFFFF, 0x7F7FFFFF, 0x3F808000, 0x3F818000,
        0x3F808001, 0x3F80FFFF, 0x00800000, 0x007FFFFF, 0xBF7F8000, 0x4049_0FDB,
    ]
    values[: len(special)] = special
    rounded = fp.bf16(values)
    return values, rounded


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    generator = np.random.default_rng(20261220)

    for index, (chunks, has_init, randomized) in enumerate(COMMANDS):
        decays, locals_, initial, entering, final = command_vectors(generator, chunks, has_init, randomized)
        write_words(folder / f"command{index}_decay.hex", decays)
        write_words(folder / f"command{index}_local.hex", np.concatenate([s.ravel() for s in locals_]))
        write_words(folder / f"command{index}_enter.hex", np.concatenate([s.ravel() for s in entering]))
        write_words(folder / f"command{index}_init.hex", initial.ravel())
        write_words(folder / f"command{index}_final.hex", final.ravel())

    values, rounded = bf16_table(generator)
    write_words(folder / "bf16_input.hex", values)
    write_words(folder / "bf16_output.hex", rounded)


if __name__ == "__main__":
    main()
