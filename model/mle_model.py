# =============================================================================
# mle_model.py : bit-exact reference model of the MLE unit
# =============================================================================

from dataclasses import dataclass
from typing import NamedTuple, Optional

import numpy as np

# =============================================================================
# Field and table constants
# =============================================================================

P           = 15 * 2**27 + 1            # 2013265921, 0x78000001
MASK32      = (1 << 32) - 1
MONT_ONE    = (1 << 32) % P             # 268435454, 0x0FFFFFFE
MONT_R2     = (1 << 64) % P
R_INVERSE   = pow(1 << 32, -1, P)
P_NEG_INV   = (-pow(P, -1, 1 << 32)) & MASK32

NUM_CHALLENGES = 20
LOW_VARS       = 12
CHUNK_SIZE     = 1 << LOW_VARS
MAX_H          = 8
RANGE_FLAG     = 1 << 31

# =============================================================================
# Scalar field arithmetic
# =============================================================================

def mont_mul(a, b):
    """Montgomery product a * b * 2^-32 mod p for a < 2^32 and b < p."""
    t = a * b
    m = ((t & MASK32) * P_NEG_INV) & MASK32
    u = (t + m * P) >> 32
    return u - P if u >= P else u


def add_mod(a, b):
    s = a + b
    return s - P if s >= P else s


def sub_mod(a, b):
    return a - b + P if a < b else a - b


def to_mont(x):
    return mont_mul(x % P, MONT_R2)


def from_mont(x):
    return mont_mul(x, 1)

# =============================================================================
# Array field arithmetic
# =============================================================================

def mont_mul_array(a, b):
    """Element-wise Montgomery product, a below 2^32 and b below p."""
    a = np.asarray(a, dtype=np.uint64)
    b = np.asarray(b, dtype=np.uint64)

    # a * b stays below 2^63 and t + m * p below 2^64, so uint64 never wraps
    # here. Only m * P_NEG_INV wraps, and only its low 32 bits are kept.
    t = a * b
    m = ((t & np.uint64(MASK32)) * np.uint64(P_NEG_INV)) & np.uint64(MASK32)
    u = (t + m * np.uint64(P)) >> np.uint64(32)
    return np.where(u >= np.uint64(P), u - np.uint64(P), u)

# =============================================================================
# Equality tables
# =============================================================================

def eq_table(challenges):
    """Tensor doubling over the given challenges, first challenge at bit 0.

    Level v reads entry e at index i < 2^v, then writes e - e*r_v at index i
    and e*r_v at index i + 2^v.
    """
    table = [MONT_ONE]
    for r in challenges:
        size = len(table)
        table.extend([0] * size)
        for i in range(size):
            e = table[i]
            product = mont_mul(e, r)
            table[i] = sub_mod(e, product)
            table[i + size] = product
    return table


def eq_low(challenges):
    return eq_table(challenges[:LOW_VARS])


def eq_high(challenges, h):
    return eq_table(challenges[LOW_VARS:LOW_VARS + h])


def eq_entry_direct(challenges, index):
    """One equality entry as a plain product, without doubling."""
    value = MONT_ONE
    for v, r in enumerate(challenges):
        factor = r if (index >> v) & 1 else sub_mod(MONT_ONE, r)
        value = mont_mul(value, factor)
    return value

# =============================================================================
# Evaluation
# =============================================================================

def chunk_sums(low_table, witness):
    """Sum over i of eqL[i] * w[4096c + i] mod p, one value per chunk c."""
    low = np.asarray(low_table, dtype=np.uint64)
    chunks = np.asarray(witness, dtype=np.uint64).reshape(-1, CHUNK_SIZE)
    products = mont_mul_array(chunks, low[np.newaxis, :])
    return [int(s) % P for s in products.sum(axis=1, dtype=np.uint64)]


def slice_chunk_sums(low_table, chunk):
    """Per-slice partial sums of one chunk, as sum_data of slices 0 to 3."""
    low = np.asarray(low_table, dtype=np.uint64)
    products = mont_mul_array(np.asarray(chunk, dtype=np.uint64), low)
    per_element = products.reshape(-1, 8)
    sums = []
    for s in range(4):
        total = int(per_element[:, 2 * s].sum()) + int(per_element[:, 2 * s + 1].sum())
        sums.append(total % P)
    return sums


def evaluate(low_table, high_table, witness):
    """Chunked evaluation of one table, result in Montgomery form."""
    sums = chunk_sums(low_table, witness)
    if len(sums) != len(high_table):
        raise ValueError(f"{len(sums)} chunks against {len(high_table)} eqH entries")
    result = 0
    for weight, chunk_sum in zip(high_table, sums):
        result = add_mod(result, mont_mul(weight, chunk_sum))
    return result


def range_flag(witness):
    return bool(np.any(np.asarray(witness, dtype=np.uint64) >= np.uint64(P)))


def result_word(low_table, high_table, witness):
    word = evaluate(low_table, high_table, witness)
    if range_flag(witness):
        word |= RANGE_FLAG
    return word


def mle_direct(challenges, witness):
    """Multilinear extension by folding in plain residues, no Montgomery step.

    Serves as an independent check of eq_table and evaluate. Variable 0 is
    folded first because it is bit 0 of the table index.
    """
    values = np.asarray(witness, dtype=np.uint64) % np.uint64(P)
    values = (values * np.uint64(R_INVERSE)) % np.uint64(P)
    num_vars = int(len(values)).bit_length() - 1
    if len(values) != 1 << num_vars:
        raise ValueError("table length is not a power of two")

    for v in range(num_vars):
        r = (challenges[v] * R_INVERSE) % P
        low = values[0::2] * np.uint64((1 - r) % P) % np.uint64(P)
        high = values[1::2] * np.uint64(r) % np.uint64(P)
        values = (low + high) % np.uint64(P)

    return (int(values[0]) << 32) % P

# =============================================================================
# Witness generator
# =============================================================================

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def witness_words(seed, count, state=None):
    """Raw xorshift32 outputs, one per element in table order.

    The generator starts from a nonzero 32-bit seed and steps once before
    every element, so the first element is xorshift32(seed). Steps are
    x ^= x << 13, x ^= x >> 17, x ^= x << 5, all modulo 2^32. The stream
    continues from table to table of a case. For an ordinary table the
    element is the output modulo p. A raw table takes the output as is, so
    about half its elements are p or more. Returns the outputs and the
    final state, which seeds the next table.
    """
    x = seed if state is None else state
    if not 0 < x <= MASK32:
        raise ValueError("xorshift32 state must be a nonzero 32-bit value")
    out = np.empty(count, dtype=np.uint64)
    for n in range(count):
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        out[n] = x
    return out, x


def case_witness(seed, h, tables, raw_mask=0):
    """The witness tables of one case, in stream order."""
    size = CHUNK_SIZE << h
    state = None
    result = []
    for t in range(tables):
        words, state = witness_words(seed, size, state)
        if not (raw_mask >> t) & 1:
            words %= np.uint64(P)
        result.append(words)
    return result

# =============================================================================
# Command stream
# =============================================================================

OP_CHAL  = 0x1
OP_BUILD = 0x2

STATUS_OPCODE_ERR = 8
STATUS_CHAL_ERR   = 9
STATUS_BUILD_ERR  = 10
STATUS_WIT_RANGE  = 11


def chal_word(v, value):
    return (OP_CHAL << 60) | ((v & 0x1F) << 48) | (value & MASK32)


def build_word(h, tables):
    return (OP_BUILD << 60) | ((h & 0xF) << 16) | (tables & 0xFFFF)


@dataclass(frozen=True)
class Command:
    kind: str                      # CHAL, BUILD, OPCODE_ERR, CHAL_ERR, BUILD_ERR
    v: Optional[int] = None
    value: Optional[int] = None
    h: Optional[int] = None
    tables: Optional[int] = None

    @property
    def is_error(self):
        return self.kind.endswith("_ERR")

    @property
    def status_bit(self):
        return {"OPCODE_ERR": STATUS_OPCODE_ERR,
                "CHAL_ERR":   STATUS_CHAL_ERR,
                "BUILD_ERR":  STATUS_BUILD_ERR}.get(self.kind)


def classify_command(word):
    opcode = (word >> 60) & 0xF

    if opcode == OP_CHAL:
        v = (word >> 48) & 0x1F
        value = word & MASK32
        kind = "CHAL_ERR" if v >= NUM_CHALLENGES or value >= P else "CHAL"
        return Command(kind, v=v, value=value)

    if opcode == OP_BUILD:
        h = (word >> 16) & 0xF
        tables = word & 0xFFFF
        kind = "BUILD_ERR" if tables == 0 or h > MAX_H else "BUILD"
        return Command(kind, h=h, tables=tables)

    return Command("OPCODE_ERR")

# =============================================================================
# Register ring frames
# =============================================================================

REG_CTRL         = 0x00
REG_SCRATCH      = 0x01
REG_ERR_CLEAR    = 0x02
REG_STATUS       = 0x04
REG_RESULT_COUNT = 0x05
REG_SESSION      = 0x06
REG_NODE         = 0x10

RING_FIRST = 1 << 15
VALUE_MASK = (1 << 30) - 1


class RingHeader(NamedTuple):
    write: bool
    resp: bool
    hops: int
    nack: bool
    addr: int


def ring_header(addr, write, hops, resp=False, nack=False):
    return (RING_FIRST
            | (int(bool(write)) << 14)
            | (int(bool(resp)) << 13)
            | ((hops & 0x1F) << 8)
            | (int(bool(nack)) << 7)
            | (addr & 0x7F))


def ring_data(value):
    value &= VALUE_MASK
    return [(value >> 15) & 0x7FFF, value & 0x7FFF]


def ring_frame(addr, write, value=0, hops=1, resp=False, nack=False):
    return [ring_header(addr, write, hops, resp, nack)] + ring_data(value)


def parse_ring_header(word):
    if not word & RING_FIRST:
        raise ValueError(f"0x{word:04x} is not a header word")
    return RingHeader(write=bool(word >> 14 & 1),
                      resp=bool(word >> 13 & 1),
                      hops=(word >> 8) & 0x1F,
                      nack=bool(word >> 7 & 1),
                      addr=word & 0x7F)


def ring_value(data1, data2):
    return ((data1 & 0x7FFF) << 15) | (data2 & 0x7FFF)
