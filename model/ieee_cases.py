"""Directed IEEE 754 passes for the ieee scenario, and the check that every lane shows every event."""

import random
import struct
from collections import namedtuple

import mvu_model as mvu
from mvu_model import Block, Pass, ROWS, TILES, LANES, TOKENS, NX, UF, OF, NV


class Bits(int):
    """A raw bit pattern, for NaN payloads and values written in hex."""


def fp32(value):
    if isinstance(value, Bits):
        return int(value)
    bits = struct.unpack(">I", struct.pack(">f", value))[0]
    assert struct.unpack(">f", struct.pack(">I", bits))[0] == value, value
    return bits


def bf16(value):
    if isinstance(value, Bits):
        return int(value)
    bits = fp32(value)
    assert bits & 0xFFFF == 0, value
    return bits >> 16


INF = float("inf")
MAX_SUB = 2 ** -126 - 2 ** -149
BF16_MAX = Bits(0x7F7F)
QNAN16 = Bits(0x7FC0)
SNAN16 = Bits(0x7F81)

LANE_COUNT = TILES * LANES


# Pass builder
#
# Every lane runs the same program unless a row gives some lanes weights of
# their own. A row left empty carries ordinary activations of one sign and a
# zero weight of the other sign, so every product is -0 and no context moves.
# Where every context is NaN from the bias on, empty rows take random weights
# instead. A token left out of a used row gets a zero of the sign that makes
# its product -0 against the row's weight.

Row = namedtuple("Row", "acts weight lanes")


class PassBuilder:
    def __init__(self, rng, bias, mirror=False):
        self.rng = rng
        self.bias = bias
        self.mirror = mirror
        self.rows = [None] * ROWS
        self.next_row = 0

    def add(self, acts, weight, lanes=None, row=None):
        if row is None:
            while self.rows[self.next_row] is not None:
                self.next_row += 1
            row = self.next_row
        assert self.rows[row] is None, row
        self.rows[row] = Row(list(acts), weight, lanes or {})

    def build(self, random_weights=False):
        rng = self.rng
        weights = [[[0] * LANES for _ in range(TILES)] for _ in range(ROWS)]
        activations = []
        for row, spec in enumerate(self.rows):

            # unused rows
            if spec is None:
                sign = rng.getrandbits(1)
                activations.append([sign << 15 | rng.randint(120, 134) << 7 | rng.getrandbits(7)
                                    for _ in range(TOKENS)])
                for index in range(LANE_COUNT):
                    weight = random_normal(rng) if random_weights else (sign ^ 1) << 15
                    weights[row][index // LANES][index % LANES] = weight
                continue

            # used rows
            given = [bf16(a) for a in spec.acts if a is not None]
            if spec.weight is None:
                base = (given[0] >> 15 ^ 1) << 15
            else:
                base = bf16(spec.weight)
            assert base & 0x7FFF != 0x7F80 or len(given) == TOKENS, "an infinite weight needs every activation"
            zero = (base >> 15 ^ 1) << 15
            activations.append([zero if a is None else bf16(a) for a in spec.acts])
            for index in range(LANE_COUNT):
                weight = bf16(spec.lanes[index]) if index in spec.lanes else base
                weights[row][index // LANES][index % LANES] = weight

        lane_biases = self.bias if isinstance(self.bias, list) else [fp32(self.bias)] * LANE_COUNT
        biases = [[lane_biases[tile * LANES + lane] for lane in range(LANES)] for tile in range(TILES)]

        # The mirrored lanes negate the bias and every weight, which negates
        # every sum. Programs with signed zero results are never mirrored.
        if self.mirror:
            for tile in range(TILES):
                for lane in range(LANES):
                    if mirrored(tile, lane):
                        biases[tile][lane] ^= 0x80000000
                        for row in range(ROWS):
                            weights[row][tile][lane] ^= 0x8000
        return Pass([Block(weights, activations)], biases)


def mirrored(tile, lane):
    return (tile + lane) % 2 == 1


def random_normal(rng):
    return rng.getrandbits(1) << 15 | rng.randint(100, 154) << 7 | rng.getrandbits(7)


# Pass with subnormal rounding, infinities and NaN weights
#
# Every context starts at the largest subnormal. Row 0 rounds one sum in
# each token: a quarter ulp down (round only), an eighth down (sticky only),
# three quarters up to the smallest normal, which is not tiny after rounding,
# and a half up to the smallest normal (guard only), which is. Each token
# raises underflow at most once, so the flag shows which of the guard, round
# and sticky bits was seen. The tokens then end in NaN in four different ways.

def subnormal_pass(rng):
    builder = PassBuilder(rng, MAX_SUB, mirror=True)
    step = 2 ** -75
    builder.add((-1.5 * step, -1.75 * step, 1.5 * step, step), step)
    builder.add((None, None, -2 ** -65, None), step)
    builder.add((None, None, None, -2.0 ** 127), 4.0)
    builder.add((1.0, 1.0, -1.0, 1.0), INF)
    builder.add((None, QNAN16, INF, None), 1.0)
    builder.add((None, None, None, None), QNAN16, row=ROWS - 2)
    builder.add((None, None, None, None), SNAN16, row=ROWS - 1)
    return builder.build()


# Pass with signed zeros, subnormal significands and long normalization
#
# The bias is -0. Token 0 stays at -0 and token 1 takes one +0 product.
# Token 2 adds seven products of subnormal activations (leading zeros 1 to
# 7) and token 3 seven of subnormal weights, each sum exact in 24 bits. The
# same values are then taken away as products of normal numbers, largest
# first, down to an exact +0. This normalizes by 2 to 17 places, and any
# error in a subnormal product is left over in the final result. Taking the
# products away with the same subnormal operands would cancel such an error.

ACT_SUBNORMALS = [(65, 17), (33, 11), (17, 6), (9, 2), (5, 0), (3, 0), (1, 0)]
WEIGHT_SUBNORMALS = [(91, 17), (37, 1), (19, 1), (11, 0), (7, 0), (2, 0), (1, 0)]


def zero_pass(rng):
    builder = PassBuilder(rng, -0.0)
    unit = 2 ** -133

    # activation significands
    for number, (fraction, place) in enumerate(ACT_SUBNORMALS):
        token1 = 0.0 if number == 0 else None
        builder.add((None, token1, fraction * unit, None), 2.0 ** (place + 20))
    for fraction, place in ACT_SUBNORMALS:
        builder.add((None, None, fraction * unit * 2.0 ** 20, None), -2.0 ** place)

    # weight significands
    for fraction, place in WEIGHT_SUBNORMALS:
        builder.add((None, None, None, 2.0 ** (place + 20)), fraction * unit)
    for fraction, place in WEIGHT_SUBNORMALS:
        builder.add((None, None, None, fraction * unit * 2.0 ** 20), -2.0 ** place)
    return builder.build()


# Pass with ties and alignment
#
# Token 0 adds an exact product to the subnormal bias and then a tie that
# rounds up to even. Token 1 adds 2**-60 far above the bias, a tie that stays
# even and a product far below. Both distances are over 32 but small in
# their low five bits, so only the clamp of the alignment shift moves the
# smaller operand out. Token 2 turns infinite through its activation. Token 3
# runs one of the stories below in each lane.

Story = namedtuple("Story", "name rows")


def story(name, *rows):
    return Story(name, [(bf16(act), bf16(weight)) for act, weight in rows])


STORIES = [
    story("overflow by accumulation", (1.5 * 2.0 ** 127, 1.0), (2.0 ** 126, 1.0)),
    story("above max, then overflow in rounding",
          (BF16_MAX, 1.0), (BF16_MAX, 2.0 ** -8), (BF16_MAX, 2.0 ** -16), (2.0 ** 102, 1.0), (2.0 ** 103, 1.0)),
    story("product beyond FP32",
          (BF16_MAX, -1.0), (BF16_MAX, -2.0 ** -8), (BF16_MAX, -2.0 ** -16), (2.0 ** 127, 2.0)),
    story("near tie", (1.0, 1.0), (1 + 2 ** -7, 2.0 ** -24)),
    story("tie in subnormals", (-2 ** -75, 2 ** -75)),
    story("underflow to zero", (-1.5 * 2 ** -74, 2 ** -74), (2 ** -76, 2 ** -75)),
]
RANDOM_STORIES = 2


def random_story(rng):
    # a tie or a near cancellation at a random exponent
    top = rng.randint(-100, 100)
    first = (rng.getrandbits(1) << 15 | (top + 127) << 7 | rng.getrandbits(7), 0x3F80)
    if rng.getrandbits(1):
        weight_exp = top - 20 + rng.randint(-4, 4)
        act = (rng.randint(-3, 3) + 127) << 7 | rng.getrandbits(7)
        weight_sign = rng.getrandbits(1)
    else:
        weight_exp = top
        act = rng.choice((127, 126)) << 7 | rng.getrandbits(7)
        weight_sign = first[0] >> 15 ^ 1
    second = (act, weight_sign << 15 | (weight_exp + 127) << 7 | rng.getrandbits(7))
    return Story("random", [first, second])


def tie_pass(rng):
    builder = PassBuilder(rng, 3 * 2 ** -149, mirror=True)
    builder.add((2 ** -74, None, None, None), 2 ** -73)
    builder.add((2 ** -75, None, None, None), 2 ** -75)
    builder.add((None, 1.0, None, None), 2 ** -60)
    builder.add((None, 1.0, None, None), 2 ** -84)
    builder.add((None, 1.0, None, None), 2 ** -100)
    builder.add((None, None, -INF, None), 2.0)

    # one story for each lane, on rows of its own
    slots = len(STORIES) + RANDOM_STORIES
    for slot, lane_story in enumerate(STORIES):
        lanes = range(slot, LANE_COUNT, slots)
        for act, weight in lane_story.rows:
            builder.add((None, None, None, Bits(act)), None, {index: Bits(weight) for index in lanes})
    for index in range(len(STORIES), LANE_COUNT, slots):
        for offset in range(RANDOM_STORIES):
            for act, weight in random_story(rng).rows:
                builder.add((None, None, None, Bits(act)), None, {index + offset: Bits(weight)})
    return builder.build()


# Passes with NaN biases
#
# A NaN bias makes every context of its lane NaN at once, so these passes
# add only what still shows: invalid raised once in each token.

def quiet_bias_pass(rng):
    payloads = [0x7FC00000 | rng.getrandbits(22) for _ in range(LANE_COUNT)]
    builder = PassBuilder(rng, payloads, mirror=True)
    builder.add((SNAN16, 1.0, 2.0, 3.0), 1.0)
    builder.add((1.0, INF, 2.0, 3.0), 0.0)
    builder.add((1.0, 2.0, 0.0, 3.0), INF)
    return builder.build(random_weights=True)


def signaling_bias_pass(rng):
    payloads = [0x7F800000 | rng.randint(1, 0x3FFFFF) for _ in range(LANE_COUNT)]
    return PassBuilder(rng, payloads, mirror=True).build(random_weights=True)


# Pass with every normalization distance
#
# The bias is -1.0. Adding 2**j and then -2**j brings a context back to
# exactly -1.0, and the second sum cancels from 2**j - 1 down to 1.0, so the
# leading zero count in L3 is j + 1. With j from 1 to 24 that gives every
# count from 2 to 25, the largest that a nonzero sum can need. Adding -1.0
# carries out of the adder (count 0), and adding -0.25 and then 0.25 gives a
# count of 1. The four tokens share the work, and every lane runs it.

def normalize_pass(rng):
    builder = PassBuilder(rng, -1.0, mirror=True)
    pairs = [(-1.0, 1.0), (-0.25, 0.25)] + [(2.0 ** j, -2.0 ** j) for j in range(1, 25)]
    for first in range(0, len(pairs), TOKENS):
        group = pairs[first:first + TOKENS]
        for step in range(2):
            acts = [pair[step] for pair in group] + [None] * (TOKENS - len(group))
            builder.add(acts, 1.0)
    return builder.build()


# Pass with infinite weights
#
# Every lane takes an infinite weight, with a finite nonzero activation in
# each token, and tokens 0 and 3 then add an infinite activation of their
# context's sign. Every context keeps its infinity to the end. A lane that
# took the weight for a NaN would end in NaN, which the NaN weights of the
# first pass cannot show, because their contexts are already infinite there.

def infinite_weight_pass(rng):
    builder = PassBuilder(rng, 1.0, mirror=True)
    builder.add((1.0, -1.0, Bits(0x0001), Bits(0xFF7F)), INF)
    builder.add((INF, None, None, -INF), 1.0)
    return builder.build()


def passes():
    rng = random.Random(505)
    result = [
        subnormal_pass(rng),
        zero_pass(rng),
        tie_pass(rng),
        quiet_bias_pass(rng),
        signaling_bias_pass(rng),
        normalize_pass(rng),
        infinite_weight_pass(rng),
    ]
    missing = check(result)
    if missing:
        raise SystemExit("ieee scenario misses:\n  " + "\n  ".join(missing))
    return result


# Events
#
# classify() names the events of one operation and the ways each can show in
# the final result. A value shows when the rest of the chain, rerun from the
# result with its lowest bit or its sign changed (or from the largest finite
# value in place of an infinity), ends somewhere else, and a NaN shows when it
# is the first of its context. A flag shows when the operation is the only
# one of the chain to raise it, and a clean flag when no other one raises it.
# A scaled operand shows when doubling every subnormal activation (or weight)
# of the chain with the same leading zeros changes the final result, which
# stands for an error that repeats in every such product.
# Every lane must show each PER_LANE event in some token of some pass, and
# each ANY_LANE event must show in at least one lane.

PER_LANE = [
    "act qNaN", "act sNaN", "weight qNaN", "weight sNaN", "bias qNaN", "bias sNaN",
    "act inf * weight 0", "act 0 * weight inf", "inf - inf",
    "-0 + -0", "-0 + +0", "+0 + -0", "x - x",
] + ["act subnormal lzc %d" % count for count in range(1, 8)] + [
    "weight subnormal lzc %d" % count for count in range(1, 8)] + [
    "bias subnormal", "result subnormal",
    "tie to even down", "tie to even up", "guard only", "round only", "sticky only",
    "overflow", "tiny rounds to normal", "tiny rounds to normal with underflow", "tiny and exact",
    "product far below acc", "acc far below product", "weight inf", "inf + inf",
] + ["normalize by %d" % count for count in range(26)]

ANY_LANE = [
    "act +inf", "act -inf", "weight +inf", "weight -inf", "acc +inf", "acc -inf",
    "inf * 0 with acc qNaN", "tie in subnormals", "near tie", "underflow", "underflow to zero",
    "overflow by accumulation", "overflow only after rounding", "above max rounds to max", "product beyond FP32",
]

VALUE = ("value",)
FLAGS = {"NV": NV, "OF": OF, "UF": UF, "NX": NX}


def bf16_class(bits):
    exponent = bits >> 7 & 0xFF
    fraction = bits & 0x7F
    if exponent == 0xFF:
        if fraction == 0:
            return "inf"
        return "qnan" if fraction & 0x40 else "snan"
    if exponent == 0:
        return "sub" if fraction else "zero"
    return "normal"


def fp32_class(bits):
    exponent = bits >> 23 & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        if fraction == 0:
            return "inf"
        return "qnan" if fraction & 0x400000 else "snan"
    if exponent == 0:
        return "sub" if fraction else "zero"
    return "normal"


def leading_zeros(bits):
    return 8 - (bits & 0x7F).bit_length()


def classify(acc, a16, w16, first, result):
    """Events of acc + a * w as {name: ways it can show}, from the operation's own result and flags."""
    events = {}
    raised = result >> 32
    value = result & 0xFFFFFFFF
    act = bf16_class(a16)
    weight = bf16_class(w16)
    context = fp32_class(acc)
    nan = ("qnan", "snan")
    infinity_times_zero = {act, weight} == {"inf", "zero"}

    # NaN operands
    if act == "qnan" and weight not in nan and context not in nan:
        events["act qNaN"] = VALUE
    if act == "snan" and weight != "snan" and context != "snan":
        events["act sNaN"] = ("NV",)
    if weight == "qnan" and act not in nan and context not in nan:
        events["weight qNaN"] = VALUE
    if weight == "snan" and act != "snan" and context != "snan":
        events["weight sNaN"] = ("NV",)
    if first and act not in nan and weight not in nan and not infinity_times_zero:
        if context == "qnan":
            events["bias qNaN"] = VALUE
        if context == "snan":
            events["bias sNaN"] = ("NV",)

    # infinities
    if infinity_times_zero and context != "snan":
        events["act inf * weight 0" if act == "inf" else "act 0 * weight inf"] = ("value", "NV")
        if context == "qnan":
            events["inf * 0 with acc qNaN"] = ("NV",)
    product_inf = "inf" in (act, weight) and not infinity_times_zero and act not in nan and weight not in nan
    if product_inf and context == "inf" and acc >> 31 != (a16 ^ w16) >> 15:
        events["inf - inf"] = ("value", "NV")
    if product_inf and context == "inf" and acc >> 31 == (a16 ^ w16) >> 15:
        events["inf + inf"] = VALUE
    if product_inf and context not in nan:
        for name, kind, bits in (("act", act, a16), ("weight", weight, w16)):
            if kind == "inf":
                events["%s %sinf" % (name, "-" if bits >> 15 else "+")] = VALUE
        if weight == "inf" and context != "inf":
            events["weight inf"] = VALUE
    if context == "inf" and act in ("zero", "sub", "normal") and weight in ("zero", "sub", "normal"):
        events["acc %sinf" % ("-" if acc >> 31 else "+")] = VALUE

    terms = mvu.exact_terms(acc, a16, w16)
    if terms is None:
        return events
    product, addend = terms
    total = product + addend
    exact = not raised & NX

    # zeros
    if product == 0:
        if addend == 0:
            events["%s0 + %s0" % ("-" if acc >> 31 else "+", "-" if (a16 ^ w16) >> 15 else "+")] = VALUE
        return events
    if total == 0:
        events["x - x"] = VALUE
        return events

    # subnormal operands, with the leading zeros of the 8-bit significand
    if act == "sub" and weight == "normal":
        events["act subnormal lzc %d" % leading_zeros(a16)] = ("scaled act",)
    if weight == "sub" and act == "normal":
        events["weight subnormal lzc %d" % leading_zeros(w16)] = ("scaled weight",)
    if first and context == "sub" and exact:
        events["bias subnormal"] = VALUE

    # rounding point
    magnitude = abs(total)
    top = magnitude.bit_length() - 1 - mvu.UNIT
    shift = max(top, -126) - 23 + mvu.UNIT
    rest = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    guard = rest >> (shift - 1) & 1
    round_bit = rest >> (shift - 2) & 1
    sticky = rest & ((1 << (shift - 2)) - 1) != 0
    if guard and not round_bit and not sticky:
        events["guard only"] = ("NX", "UF")
        events["tie to even up" if magnitude >> shift & 1 else "tie to even down"] = VALUE
        if top < -126:
            events["tie in subnormals"] = VALUE
    elif round_bit and not guard and not sticky:
        events["round only"] = ("NX", "UF")
    elif sticky and not guard and not round_bit:
        events["sticky only"] = ("NX", "UF")
    if rest and rest != half and abs(rest - half) * 64 <= half:
        events["near tie"] = VALUE

    # Alignment and normalization as the lane sees them. The context exponent
    # is at least 1, the product leads only when its exponent is larger, and
    # the smaller operand enters a 28-bit window. A far event needs a distance
    # whose low five bits alone would leave part of that operand in the window.
    context_exp = max(acc >> 23 & 0xFF, 1)
    product_exp = abs(product).bit_length() - 1 - mvu.UNIT + 127
    leading_exp = max(product_exp, context_exp)
    distance = abs(product_exp - context_exp)
    if product_exp > context_exp:
        smaller = "acc far below product"
        width = (acc & 0x7FFFFF | (0x800000 if context == "normal" else 0)).bit_length()
    else:
        smaller = "product far below acc"
        width = 24
    if addend and distance >= 32 and distance % 32 < width + 4:
        events[smaller] = ("value", "NX")
    events["normalize by %d" % (leading_exp + 1 - max(top + 127, 1))] = VALUE

    # overflow
    if raised & OF:
        events["overflow"] = ("value", "OF")
        if abs(addend) > abs(product):
            events["overflow by accumulation"] = ("value", "OF")
        if top == 127:
            events["overflow only after rounding"] = ("value", "OF")
    elif top == 127 and magnitude > 0xFFFFFF << (104 + mvu.UNIT):
        events["above max rounds to max"] = VALUE
    if abs(product) >= 1 << (mvu.UNIT + 128) and not raised & OF:
        events["product beyond FP32"] = VALUE

    # results below the normal range
    if fp32_class(value) == "sub":
        events["result subnormal"] = VALUE
    if top < -126:
        if value & 0x7FFFFFFF == 0x00800000:
            if raised & UF:
                events["tiny rounds to normal with underflow"] = ("UF",)
            else:
                events["tiny rounds to normal"] = ("clean UF",)
        if exact:
            events["tiny and exact"] = ("clean UF", "clean NX")
    if raised & UF:
        events["underflow"] = ("value", "UF")
        if value & 0x7FFFFFFF == 0:
            events["underflow to zero"] = VALUE
    return events


# Visibility in the final result

def trivial(a16, w16):
    # a -0 product of finite operands leaves every context but a signaling NaN as it is
    finite = a16 & 0x7F80 != 0x7F80 and w16 & 0x7F80 != 0x7F80
    return finite and (a16 & 0x7FFF == 0 or w16 & 0x7FFF == 0) and (a16 ^ w16) >> 15


def perturbed(value):
    kind = fp32_class(value)
    if kind == "inf":
        return [value & 0x80000000 | 0x7F7FFFFF]
    if kind == "zero":
        return [value ^ 0x80000000, value | 1]
    return [value ^ 1]


def chain_events(bias, ops):
    """Events of one context that show in its final result."""
    acc = bias
    outputs = []
    raised = []
    found = []
    for index, (a16, w16) in enumerate(ops):
        result = mvu.fma(acc & 0xFFFFFFFF, a16, w16)
        events = classify(acc & 0xFFFFFFFF, a16, w16, acc == bias, result)
        if events:
            found.append((index, events))
        acc = (acc | result) >> 32 << 32 | result & 0xFFFFFFFF
        outputs.append(acc)
        raised.append(result >> 32)
    final = acc

    counts = {bit: sum(1 for flags in raised if flags & bit) for bit in FLAGS.values()}
    nans = [index for index, out in enumerate(outputs) if fp32_class(out & 0xFFFFFFFF) in ("qnan", "snan")]
    active = [index for index, op in enumerate(ops) if not trivial(*op)]

    def value_shows(index):
        value = outputs[index] & 0xFFFFFFFF
        if nans and nans[0] <= index:
            return nans[0] == index
        for changed in perturbed(value):
            rerun = outputs[index] >> 32 << 32 | changed
            for step in active:
                if step > index:
                    rerun = mvu.fma(rerun, *ops[step])
            if rerun == final:
                return False
        return True

    def scaled_shows(index, position):
        zeros = leading_zeros(ops[index][position])
        rerun = bias
        for op in ops:
            operand = op[position]
            if bf16_class(operand) == "sub" and leading_zeros(operand) == zeros:
                op = list(op)
                op[position] = operand & 0x8000 | (operand & 0x7FFF) << 1
            rerun = mvu.fma(rerun, *op)
        return rerun != final

    def shows(index, way):
        if way == "value":
            return value_shows(index)
        if way.startswith("scaled "):
            return scaled_shows(index, 0 if way == "scaled act" else 1)
        if way.startswith("clean "):
            bit = FLAGS[way[6:]]
            return counts[bit] == (1 if raised[index] & bit else 0)
        bit = FLAGS[way]
        return raised[index] & bit and counts[bit] == 1

    shown = set()
    for index, events in found:
        for name, ways in events.items():
            if name not in shown and any(shows(index, way) for way in ways):
                shown.add(name)
    return shown


def lane_coverage(engine_passes):
    """Events shown by each lane over all passes and tokens, as {(tile, lane): set}."""
    cache = {}
    coverage = {}
    for engine_pass in engine_passes:
        for tile in range(TILES):
            for lane in range(LANES):
                shown = coverage.setdefault((tile, lane), set())
                bias = engine_pass.biases[tile][lane]
                column = tuple(w for block in engine_pass.blocks for w in (row[tile][lane] for row in block.weights))
                for token in range(TOKENS):
                    acts = tuple(a for block in engine_pass.blocks for a in (row[token] for row in block.activations))
                    key = (bias, column, acts)
                    if key not in cache:
                        cache[key] = chain_events(bias, list(zip(acts, column)))
                    shown |= cache[key]
    return coverage


def check(engine_passes):
    """Lines naming every lane and event that is missing; empty when all are shown."""
    coverage = lane_coverage(engine_passes)
    missing = []
    for name in PER_LANE:
        lanes = [key for key, shown in sorted(coverage.items()) if name not in shown]
        if lanes:
            where = ", ".join("tile %d lane %d" % key for key in lanes[:4])
            more = " and %d more" % (len(lanes) - 4) if len(lanes) > 4 else ""
            missing.append("%s: %s%s" % (name, where, more))
    seen = set().union(*coverage.values())
    missing += ["%s: no lane" % name for name in ANY_LANE if name not in seen]
    return missing
