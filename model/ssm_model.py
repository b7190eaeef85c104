# ======================================================================
# ssm_model.py
# Command-level reference model of the engine
# ======================================================================
"""Command-level reference model of the engine.

A command is modelled chunk by chunk with the arithmetic of ``fp``: pass
one gives each chunk's decay A and local end state, the scan combines the
chunks of each group of eight in its fixed pass order, and pass two gives
the outputs. ``run_command`` reads the operands from a byte-addressed
memory image, writes y and the final state back into it and returns the
completion flags. Every tensor is kept as integer bit patterns.

States are numpy arrays of shape (16, 64), indexed [n][p].
"""

import dataclasses

import numpy as np

from model import fp

CHUNK = 64
HEAD_DIM = 64
STATE_DIM = 16
GROUP = 8
WINDOW_RESET = -32

SCAN_ORDER = (
    (0, 1), (2, 3), (1, 2), (1, 3), (4, 5), (3, 4),
    (6, 7), (5, 7), (3, 5), (3, 7), (5, 6),
)

PASS_ONE_CYCLES = 512
PHASE_A_CYCLES = 256
PHASES_BC_CYCLES = 1280
BLOCKS = 2
CHUNK_CYCLES = PASS_ONE_CYCLES + BLOCKS * (PHASE_A_CYCLES + PHASES_BC_CYCLES)


# ----------------------------------------------------------------------
# Command and packets
# ----------------------------------------------------------------------

@dataclasses.dataclass
class Command:
    """A decoded command with the windows in force when it was received."""

    chunks: int
    x_base: int
    b_base: int
    c_base: int
    a_base: int
    y_base: int
    init_base: int = 0
    final_base: int = 0
    has_init: bool = False
    has_final: bool = False
    tag: int = 0
    w_state: int = WINDOW_RESET
    w_score: int = WINDOW_RESET
    w_out: int = WINDOW_RESET


def _command(command):
    if isinstance(command, Command):
        return command
    return Command(**command)


def config_word(w_out, w_score, w_state):
    """The one word of a configuration packet."""
    return (1 << 60) | ((w_out & 0x3FF) << 20) | ((w_score & 0x3FF) << 10) | (w_state & 0x3FF)


def command_words(command):
    """The eight words of a command packet (windows are not part of it)."""
    command = _command(command)
    first = (2 << 60) | (command.chunks << 32) | (command.tag << 16)
    first |= (int(command.has_init) << 1) | int(command.has_final)
    bases = (command.x_base, command.b_base, command.c_base, command.a_base,
             command.y_base, command.init_base, command.final_base)
    return [first] + [base & ((1 << 40) - 1) for base in bases]


def completion_record(tag, overflow=False, read_error=False, write_error=False, malformed=False):
    """The 32-bit completion record."""
    record = (tag << 16) | 1
    record |= int(malformed) << 1
    record |= int(write_error) << 2
    record |= int(read_error) << 3
    record |= int(overflow) << 4
    return record


# ----------------------------------------------------------------------
# Memory image
# ----------------------------------------------------------------------

class SparseMemory:
    """Byte-addressed memory of 4 KB pages, zero where never written."""

    PAGE = 4096

    def __init__(self):
        self.pages = {}

    def _page(self, number):
        if number not in self.pages:
            self.pages[number] = bytearray(self.PAGE)
        return self.pages[number]

    def __getitem__(self, index):
        start, stop = index.start, index.stop
        data = bytearray()
        while start < stop:
            number, offset = divmod(start, self.PAGE)
            count = min(stop - start, self.PAGE - offset)
            page = self.pages.get(number)
            data += page[offset:offset + count] if page else bytes(count)
            start += count
        return bytes(data)

    def __setitem__(self, index, value):
        start = index.start
        value = bytes(value)
        position = 0
        while position < len(value):
            number, offset = divmod(start + position, self.PAGE)
            count = min(len(value) - position, self.PAGE - offset)
            self._page(number)[offset:offset + count] = value[position:position + count]
            position += count


def read_tensor(memory, address, count, dtype):
    """count little-endian values of dtype ('<u2' or '<u4') from address."""
    size = count * np.dtype(dtype).itemsize
    data = bytes(memory[address:address + size])
    return np.frombuffer(data, dtype=dtype).astype(np.uint64)


def write_tensor(memory, address, values, dtype):
    """Write values as little-endian dtype at address."""
    data = np.asarray(values, dtype=np.uint64).astype(dtype).tobytes()
    if isinstance(memory, np.ndarray):
        memory[address:address + len(data)] = np.frombuffer(data, dtype=np.uint8)
    else:
        memory[address:address + len(data)] = data


def write_inputs(memory, command, x, b, c, a, initial=None):
    """Place a command's tensors (bit patterns) at its base addresses."""
    command = _command(command)
    write_tensor(memory, command.x_base, np.ravel(x), "<u2")
    write_tensor(memory, command.b_base, np.ravel(b), "<u2")
    write_tensor(memory, command.c_base, np.ravel(c), "<u2")
    write_tensor(memory, command.a_base, np.ravel(a), "<u4")
    if initial is not None:
        write_tensor(memory, command.init_base, np.ravel(initial), "<u4")


# ----------------------------------------------------------------------
# Chunk quantities
# ----------------------------------------------------------------------

def running_sum(decay):
    """S[t] of a chunk, from the log decays a[t] in token order."""
    total = 0
    sums = []
    for value in decay:
        total = fp.fp32_add(total, int(value))
        sums.append(total)
    return np.array(sums, dtype=np.uint64)


def pass_one(x, b, decay, w_state):
    """Pass one of a chunk: S, e, A, Bd and the local end state."""
    x = np.asarray(x, dtype=np.uint64).reshape(CHUNK, HEAD_DIM)
    b = np.asarray(b, dtype=np.uint64).reshape(CHUNK, STATE_DIM)
    sums = running_sum(decay)
    end = int(sums[-1])
    end_decay = fp.exp_decay(fp.fp32_sub(np.full(CHUNK, end, dtype=np.uint64), sums))
    chunk_decay = fp.exp_decay(end)
    decayed_b = fp.mul_bf16(fp.bf16_to_fp32(b), end_decay[:, None])

    # lanes: s_loc[n][p] over t
    local, overflow = fp.window_fp32(x.T[None, :, :], decayed_b.T[:, None, :], w_state)
    return {
        "S": sums,
        "e": end_decay,
        "A": chunk_decay,
        "Bd": decayed_b,
        "s_loc": local,
        "s_loc_overflow": overflow,
    }


def pass_two(x, b, c, decay, state, w_score, w_out):
    """Pass two of a chunk with the entering FP32 state h[n][p]."""
    x = np.asarray(x, dtype=np.uint64).reshape(CHUNK, HEAD_DIM)
    b = np.asarray(b, dtype=np.uint64).reshape(CHUNK, STATE_DIM)
    c = np.asarray(c, dtype=np.uint64).reshape(CHUNK, STATE_DIM)
    state = np.asarray(state, dtype=np.uint64).reshape(STATE_DIM, HEAD_DIM)
    sums = running_sum(decay)

    # phase A: score[t][s] over n
    score, score_overflow = fp.window_fp32(c[:, None, :], b[None, :, :], w_score)
    difference = fp.fp32_sub(sums[:, None], sums[None, :])
    masked = np.arange(CHUNK)[None, :] > np.arange(CHUNK)[:, None]
    decayed_score = fp.mul_bf16(score, fp.exp_decay(difference))
    decayed_score = np.where(masked, np.uint64(0), decayed_score)
    decayed_c = fp.mul_bf16(fp.bf16_to_fp32(c), fp.exp_decay(sums)[:, None])

    # phases B then C in one sum: y32[t][p]
    state_bf16 = fp.bf16(state)
    first = np.concatenate([
        np.broadcast_to(decayed_score[:, None, :], (CHUNK, HEAD_DIM, CHUNK)),
        np.broadcast_to(decayed_c[:, None, :], (CHUNK, HEAD_DIM, STATE_DIM)),
    ], axis=2)
    second = np.concatenate([
        np.broadcast_to(x.T[None, :, :], (CHUNK, HEAD_DIM, CHUNK)),
        np.broadcast_to(state_bf16.T[None, :, :], (CHUNK, HEAD_DIM, STATE_DIM)),
    ], axis=2)
    output, output_overflow = fp.window_fp32(first, second, w_out)
    return {
        "S": sums,
        "score": score,
        "score_overflow": score_overflow,
        "G": decayed_score,
        "Cd": decayed_c,
        "h": state,
        "y32": output,
        "y32_overflow": output_overflow,
        "y": fp.bf16(output),
    }


# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

def combine(first, second):
    """(A1, s1) o (A2, s2) on FP32 patterns."""
    decay_1, state_1 = first
    decay_2, state_2 = second
    decay = fp.fp32_mul(decay_1, decay_2)
    state = fp.fp32_add(fp.fp32_mul(np.uint64(decay_2), state_1), state_2)
    return decay, state


def scan_passes(length, order=SCAN_ORDER):
    """Passes (source, target) of a group of length chunks, after the fold."""
    return [(source, target) for source, target in order if source < length and target < length]


def scan_group(slots, carry, order=SCAN_ORDER):
    """Scan the (A, state) slots of a group in place, entering with carry.

    After the scan slot k holds the state that leaves chunk k.
    """
    slots[0] = combine((fp.FP32_ONE, carry), slots[0])
    for source, target in scan_passes(len(slots), order):
        slots[target] = combine(slots[source], slots[target])
    return slots


# ----------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------

def _chunk_inputs(memory, command, chunk):
    token = CHUNK * chunk
    x = read_tensor(memory, command.x_base + 128 * token, CHUNK * HEAD_DIM, "<u2")
    b = read_tensor(memory, command.b_base + 32 * token, CHUNK * STATE_DIM, "<u2")
    c = read_tensor(memory, command.c_base + 32 * token, CHUNK * STATE_DIM, "<u2")
    decay = read_tensor(memory, command.a_base + 4 * token, CHUNK, "<u4")
    return x, b, c, decay


def run_command(memory, command, trace=None):
    """Run one command on a memory image and return its completion flags.

    memory is a bytearray, a numpy uint8 array or a SparseMemory. command
    is a Command or a dict of its fields. With a list as trace, one dict
    of intermediate values is appended for every pass one and pass two.
    """
    command = _command(command)
    if command.has_init:
        carry = read_tensor(memory, command.init_base, STATE_DIM * HEAD_DIM, "<u4").reshape(STATE_DIM, HEAD_DIM)
    else:
        carry = np.zeros((STATE_DIM, HEAD_DIM), dtype=np.uint64)
    overflow = False

    for group_start in range(0, command.chunks, GROUP):
        length = min(GROUP, command.chunks - group_start)
        inputs = [_chunk_inputs(memory, command, group_start + k) for k in range(length)]

        # pass one and scan
        slots = []
        for k, (x, b, c, decay) in enumerate(inputs):
            result = pass_one(x, b, decay, command.w_state)
            overflow |= bool(np.any(result["s_loc_overflow"]))
            slots.append((int(result["A"]), result["s_loc"]))
            if trace is not None:
                trace.append(dict(result, kind="pass_one", chunk=group_start + k))
        entering = [carry]
        scan_group(slots, carry)
        entering += [state for decay, state in slots[:-1]]

        # pass two
        for k, (x, b, c, decay) in enumerate(inputs):
            result = pass_two(x, b, c, decay, entering[k], command.w_score, command.w_out)
            overflow |= bool(np.any(result["y32_overflow"]))
            token = CHUNK * (group_start + k)
            write_tensor(memory, command.y_base + 128 * token, result["y"].ravel(), "<u2")
            if trace is not None:
                trace.append(dict(result, kind="pass_two", chunk=group_start + k, slot=slots[k]))
        carry = slots[-1][1]

    if command.has_final:
        write_tensor(memory, command.final_base, carry.ravel(), "<u4")
    return {
        "done": True,
        "overflow": overflow,
        "read_error": False,
        "write_error": False,
        "malformed": False,
        "record": completion_record(command.tag, overflow=overflow),
        "final_state": carry,
    }


# ----------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------

def lane_pass_order(chunks):
    """Lane passes of a command as (kind, chunk) with kind 1 or 2."""
    order = []
    for group_start in range(0, chunks, GROUP):
        length = min(GROUP, chunks - group_start)
        if length == GROUP:
            local = [(1, k) for k in range(7)] + [(2, 0), (1, 7)] + [(2, k) for k in range(1, 8)]
        else:
            local = [(1, k) for k in range(length)] + [(2, k) for k in range(length)]
        order += [(kind, group_start + k) for kind, k in local]
    return order


def chunk_cycles():
    """Lane cycles of one chunk by phase."""
    return {
        "pass_one": PASS_ONE_CYCLES,
        "phase_a": BLOCKS * PHASE_A_CYCLES,
        "phases_bc": BLOCKS * PHASES_BC_CYCLES,
        "chunk": CHUNK_CYCLES,
    }


def lane_timeline(chunks, start=0):
    """Start and end cycle of every lane pass with no stall.

    Returns a list of (kind, chunk, phase, start, end) with phases
    "pass_one", and for pass two "A0", "BC0", "A1", "BC1".
    """
    timeline = []
    cycle = start
    for kind, chunk in lane_pass_order(chunks):
        if kind == 1:
            timeline.append((1, chunk, "pass_one", cycle, cycle + PASS_ONE_CYCLES))
            cycle += PASS_ONE_CYCLES
            continue
        for block in range(BLOCKS):
            timeline.append((2, chunk, f"A{block}", cycle, cycle + PHASE_A_CYCLES))
            cycle += PHASE_A_CYCLES
            timeline.append((2, chunk, f"BC{block}", cycle, cycle + PHASES_BC_CYCLES))
            cycle += PHASES_BC_CYCLES
    return timeline


def command_cycles(chunks):
    """Lane cycles of a command with no stall."""
    return chunks * CHUNK_CYCLES
