# ============================================================================
# nbldpc_model.py : bit-exact reference model of the decoder tile
# ============================================================================

from bisect import bisect_right
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

LIST_ENTRIES = 12
LLR_ABSENT   = 15
SYMBOLS      = 256
CHECKS       = 64
LAYERS       = 2
BLOCK_COLS   = 8
CIRCULANT    = 32
ECU_POPS     = 16
FIELD_SIZE   = 64
FIELD_POLY   = 0b1000011

ABSENT = (0, LLR_ABSENT)
NO_MESSAGE = (ABSENT,) * LIST_ENTRIES

# ----------------------------------------------------------------------------
# GF(64)
# ----------------------------------------------------------------------------

GF_EXP = [0] * (2 * (FIELD_SIZE - 1))
GF_LOG = [0] * FIELD_SIZE

_element = 1
for _power in range(FIELD_SIZE - 1):
    GF_EXP[_power] = _element
    GF_EXP[_power + FIELD_SIZE - 1] = _element
    GF_LOG[_element] = _power
    _element <<= 1
    if _element & FIELD_SIZE:
        _element ^= FIELD_POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("GF(64) inverse of zero")
    return GF_EXP[(FIELD_SIZE - 1 - GF_LOG[a]) % (FIELD_SIZE - 1)]


# Divisor of an edge as the tile's inverse table gives it. Zero has no
# inverse and the table maps it to zero, which is a^62 at a = 0. An entry
# left unwritten after reset has coefficient 0, so the decode needs it.
def edge_inverse(a):
    return 0 if a == 0 else gf_inv(a)


# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------
# A list is a tuple of 12 (symbol, llr) pairs, absent entries as (0, 15).

def pack_list(entries):
    word = 0
    for k, (symbol, llr) in enumerate(entries):
        word |= ((llr << 6) | symbol) << (10 * k)
    return word


def unpack_list(word):
    return tuple(((word >> (10 * k)) & 0x3F, (word >> (10 * k + 6)) & 0xF)
                 for k in range(LIST_ENTRIES))


def list_errors(entries):
    errors = []
    if len(entries) != LIST_ENTRIES:
        errors.append(f"{len(entries)} entries")
        return errors
    if entries[0][1] != 0:
        errors.append("entry 0 LLR is not 0")
    seen = set()
    for k, (symbol, llr) in enumerate(entries):
        if not (0 <= symbol < FIELD_SIZE and 0 <= llr <= LLR_ABSENT):
            errors.append(f"entry {k} out of range")
        if k > 0 and llr < entries[k - 1][1]:
            errors.append(f"entry {k} out of order")
        if llr == LLR_ABSENT:
            if symbol != 0:
                errors.append(f"absent entry {k} has symbol {symbol}")
        elif symbol in seen:
            errors.append(f"entry {k} repeats symbol {symbol}")
        else:
            seen.add(symbol)
    return errors


def scale_list(entries, factor):
    return tuple(ABSENT if llr == LLR_ABSENT else (gf_mul(symbol, factor), llr)
                 for symbol, llr in entries)


def format_list(entries):
    return " ".join("--" if llr == LLR_ABSENT else f"{symbol}:{llr}"
                    for symbol, llr in entries)


# ----------------------------------------------------------------------------
# Combination (variable-node unit)
# ----------------------------------------------------------------------------

def comb(first, second):
    second_llr = {symbol: llr for symbol, llr in second if llr != LLR_ABSENT}
    candidates = []
    first_symbols = set()

    for symbol, llr in first:
        if llr == LLR_ABSENT:
            continue
        candidates.append((llr + second_llr.get(symbol, LLR_ABSENT), symbol))
        first_symbols.add(symbol)

    for symbol, llr in second:
        if llr == LLR_ABSENT or symbol in first_symbols:
            continue
        candidates.append((llr + LLR_ABSENT, symbol))

    # stable sort keeps the formation order of equal sums
    candidates.sort(key=lambda candidate: candidate[0])
    candidates = candidates[:LIST_ENTRIES]

    result = []
    if candidates:
        base = candidates[0][0]
        for total, symbol in candidates:
            llr = min(total - base, LLR_ABSENT)
            result.append(ABSENT if llr == LLR_ABSENT else (symbol, llr))
    result.extend([ABSENT] * (LIST_ENTRIES - len(result)))
    return tuple(result)


# ----------------------------------------------------------------------------
# Elementary operation (check-node unit)
# ----------------------------------------------------------------------------

def ecu(first, second):
    sorter = [(first[i][1] + second[0][1], i, 0) for i in range(LIST_ENTRIES)]
    output = []
    output_symbols = set()

    for _ in range(ECU_POPS):
        total, i, j = sorter.pop(0)

        if j < LIST_ENTRIES - 1:
            successor = first[i][1] + second[j + 1][1]
            position = bisect_right([slot[0] for slot in sorter], successor)
            sorter.insert(position, (successor, i, j + 1))

        if total < LLR_ABSENT and len(output) < LIST_ENTRIES:
            symbol = first[i][0] ^ second[j][0]
            if symbol not in output_symbols:
                output.append((symbol, total))
                output_symbols.add(symbol)

    output.extend([ABSENT] * (LIST_ENTRIES - len(output)))
    return tuple(output)


# ----------------------------------------------------------------------------
# Check-node update
# ----------------------------------------------------------------------------

def check_node(inputs):
    u = inputs

    forward = [None] * BLOCK_COLS
    forward[1] = ecu(u[1], u[0])
    for k in range(2, 7):
        forward[k] = ecu(u[k], forward[k - 1])

    backward = [None] * BLOCK_COLS
    backward[6] = ecu(u[6], u[7])
    for k in range(5, 0, -1):
        backward[k] = ecu(u[k], backward[k + 1])

    outputs = [None] * BLOCK_COLS
    outputs[0] = backward[1]
    outputs[1] = ecu(u[0], backward[2])
    for k in range(2, 6):
        outputs[k] = ecu(forward[k - 1], backward[k + 1])
    outputs[6] = ecu(u[7], forward[5])
    outputs[7] = forward[6]
    return outputs


# ----------------------------------------------------------------------------
# Base matrix
# ----------------------------------------------------------------------------

@dataclass
class BaseMatrix:
    shift: list
    coef: list

    @classmethod
    def from_words(cls, words):
        shift = [[words[8 * layer + b] & 0x1F for b in range(BLOCK_COLS)]
                 for layer in range(LAYERS)]
        coef = [[(words[8 * layer + b] >> 8) & 0x3F for b in range(BLOCK_COLS)]
                for layer in range(LAYERS)]
        return cls(shift, coef)

    def words(self):
        return [(self.coef[layer][b] << 8) | self.shift[layer][b]
                for layer in range(LAYERS) for b in range(BLOCK_COLS)]

    def symbol(self, layer, j, b):
        return CIRCULANT * b + (j + self.shift[layer][b]) % CIRCULANT

    def check_symbols(self, layer, j):
        return [self.symbol(layer, j, b) for b in range(BLOCK_COLS)]

    def checks_of(self, v):
        b, offset = divmod(v, CIRCULANT)
        return [(layer, (offset - self.shift[layer][b]) % CIRCULANT)
                for layer in range(LAYERS)]


def syndrome_mask(base, symbols):
    mask = 0
    for layer in range(LAYERS):
        for j in range(CIRCULANT):
            total = 0
            for b, v in enumerate(base.check_symbols(layer, j)):
                total ^= gf_mul(base.coef[layer][b], symbols[v])
            if total:
                mask |= 1 << (CIRCULANT * layer + j)
    return mask


# ----------------------------------------------------------------------------
# Frame decode
# ----------------------------------------------------------------------------

@dataclass
class CheckTrace:
    iteration: int
    layer: int
    check: int
    symbols: list
    v2c: list
    c2v: list
    stored: list


@dataclass
class DecodeResult:
    decisions: list
    iterations: int
    converged: bool
    mask: int
    app: list
    trace: list = field(default_factory=list)


def decode(base, channel, max_iter, trace=False):
    limit = max(1, max_iter)
    c2v = [[NO_MESSAGE] * SYMBOLS for _ in range(LAYERS)]
    app = [NO_MESSAGE] * SYMBOLS
    decisions = [0] * SYMBOLS
    records = []
    iteration = 0

    while True:
        iteration += 1

        for layer in range(LAYERS):
            other = c2v[1 - layer]
            for j in range(CIRCULANT):
                symbols = base.check_symbols(layer, j)
                coefs = base.coef[layer]

                # V2C lists
                inputs = [scale_list(comb(channel[v], other[v]), coefs[b])
                          for b, v in enumerate(symbols)]

                outputs = check_node(inputs)

                # C2V lists back to the symbol domain
                stored = [scale_list(outputs[b], edge_inverse(coefs[b]))
                          for b in range(BLOCK_COLS)]
                for b, v in enumerate(symbols):
                    c2v[layer][v] = stored[b]

                # APP and hard decisions
                if layer == 1:
                    for b, v in enumerate(symbols):
                        app[v] = scale_list(comb(inputs[b], outputs[b]),
                                            edge_inverse(coefs[b]))
                        decisions[v] = app[v][0][0]

                if trace:
                    records.append(CheckTrace(iteration, layer, j, symbols,
                                              inputs, outputs, stored))

        mask = syndrome_mask(base, decisions)
        if mask == 0 or iteration >= limit:
            break

    return DecodeResult(list(decisions), iteration, mask == 0, mask,
                        list(app), records)
