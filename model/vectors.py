"""Testbench vectors for the engine top."""

import argparse
import copy
from fractions import Fraction
from math import floor
from pathlib import Path

import numpy as np

import numerics as nm
from engine import (CONSTANT_NAMES, CONTEXT_SLOTS, EXP2, HEADS, HEAD_DIM, Config, Engine, Layer, Node, Step,
                    status_packet, STATUS_ABORTED)

ROOT = Path(__file__).resolve().parent.parent

KIND_TILE = 1
KIND_FILL = 2
KIND_CONFIG = 1
KIND_STEP = 2

RESET_CORE = 1
RESET_NOC = 2
RESET_BOTH = 3
MIN_RESET = 16

# Script operations, one 32-bit word each: operation in bits 31:24, argument in bits 23:0
OP = dict(ingress=0x01, tiles=0x02, fill=0x04, hold=0x05, expect=0x06, wait_egress=0x07,
          wait_ingress=0x08, wait_noc=0x09, wait_pass=0x0A, wait_cycles=0x0B, wait_random=0x0C,
          reset=0x0D, reset_at_noc=0x0E, reset_at_ingress=0x0F, reset_at_egress=0x10,
          egress_stall=0x11, noc_pause=0x12, ingress_pause=0x13, measure=0x14, expect_cut=0x15, noc_keep=0x16,
          step_limit=0x17, wait_stall=0x18, end=0xFF)

PASS_QKV = 1
PASS_ATTENTION = 2
PASS_O = 3
PASS_DOWN = 5

# Cycles that a step may take beyond its weight streaming
STEP_OVERHEAD = 2500


def bf(x):
    return nm.bf(Fraction(x))


# Layer and inputs

def block_scales(rng, rows, width, special):
    count = (rows, width // 32)
    exponent = rng.integers(116, 121, count)
    fraction = rng.integers(0, 128, count)
    sign = (rng.random(count) < 0.1).astype(np.int64)
    if special:
        draw = rng.random(count)
        exponent = np.where(draw < 0.03, 0, exponent)
        exponent = np.where((draw >= 0.03) & (draw < 0.05), rng.integers(1, 12, count), exponent)
        exponent = np.where((draw >= 0.05) & (draw < 0.06), rng.integers(140, 256, count), exponent)
        fraction = np.where(draw >= 0.98, 127, fraction)
    return (sign << 15) | (exponent << 7) | fraction


def random_layer(rng, hidden, mlp, special=False):
    shapes = dict(q=(512, hidden), k=(512, hidden), v=(512, hidden), o=(hidden, 512),
                  gate=(mlp, hidden), up=(mlp, hidden), down=(hidden, mlp))
    weights = {}
    scales = {}
    for name, (rows, width) in shapes.items():
        weights[name] = rng.integers(-128, 128, (rows, width))
        scales[name] = block_scales(rng, rows, width, special)
    return Layer(hidden, mlp, weights, scales)


def random_activations(rng, hidden, extreme=False):
    values = np.clip(np.round(rng.normal(0, 45, (4, hidden))), -128, 127).astype(np.int64)
    if extreme:
        picks = rng.random((4, hidden))
        values = np.where(picks < 0.05, 127, values)
        values = np.where((picks >= 0.05) & (picks < 0.1), -128, values)
    return values


def random_scale(rng):
    return bf(Fraction(int(rng.integers(10, 60)), 1000))


def weight_class(weight):
    """Shift class of an x0 weight: 0 below 2^8, else the position of its top bit less 7."""
    return max(weight.bit_length() - 8, 0)


def x0_weights(scale_h, scale_e):
    reciprocal = nm.recip(nm.add(scale_h, scale_e))
    return nm.fix15(nm.mul(scale_h, reciprocal)), nm.fix15(nm.mul(scale_e, reciprocal))


def split_scales(rng, side, target):
    """Scales of h and e whose x0 weight on one side falls in the given shift class."""
    while True:
        total = rng.uniform(0.04, 0.1)
        if target == 0:
            ratio = 2 ** rng.uniform(-14, -7)
        elif target == 7:
            ratio = rng.uniform(0.5, 0.99)
        elif target == 8:
            ratio = 1 - 2 ** rng.uniform(-14, -10)
        else:
            ratio = 2 ** (target - 8 + rng.uniform(0, 1))
        chosen = bf(Fraction(total * ratio).limit_denominator(1 << 40))
        other = bf(Fraction(total * (1 - ratio)).limit_denominator(1 << 40))
        scale_h, scale_e = (chosen, other) if side == "h" else (other, chosen)
        weights = x0_weights(scale_h, scale_e)
        if weight_class(weights[0 if side == "h" else 1]) == target:
            return scale_h, scale_e


def make_step(rng, hidden, number, depth, nodes, extreme=False, classes=None):
    """classes: (side, shift class) of each node's x0 weight, else random scales."""
    if classes is None:
        scale_h = [random_scale(rng) for _ in nodes]
        scale_e = [random_scale(rng) for _ in nodes]
    else:
        pairs = [split_scales(rng, side, target) for side, target in classes[:len(nodes)]]
        scale_h = [h for h, _ in pairs]
        scale_e = [e for _, e in pairs]
    if extreme:
        scale_h[0] = 0x0000
    return Step(number, depth, nodes, scale_h, scale_e,
                random_activations(rng, hidden, extreme), random_activations(rng, hidden, extreme))


def sweep_classes(index):
    """Node n of step d takes class (d + 2n) mod 7 on h for even d and on e for odd d."""
    return [("h" if index % 2 == 0 else "e", (index + 2 * n) % 7) for n in range(4)]


def tree_nodes(depth, count, parents=(0, 1, 2, 3)):
    """Nodes 4 depth + n, each a child of one of the previous step's nodes."""
    nodes = []
    for n in range(count):
        parent = -1 if depth == 0 else 4 * (depth - 1) + parents[(3 * n + depth) % len(parents)]
        nodes.append(Node(4 * depth + n, parent))
    return nodes


def random_context(rng, positions):
    k_rows = rng.integers(-128, 128, (positions, HEADS, HEAD_DIM))
    v_rows = rng.integers(-128, 128, (positions, HEADS, HEAD_DIM))
    return k_rows, v_rows


# Calibration

def spread(values):
    """Standard deviation estimated from the median, so that a few wrapped sums do not set it."""
    return max(float(np.median(np.abs(np.asarray(values, dtype=float)))) * 1.4826, 1e-6)


def calibrate(layer, config, engine_state, step, strength=1.0):
    """Choose the configuration constants so that every tensor uses the INT8 range."""
    c = {name: bf(1) for name in CONSTANT_NAMES}
    c["r_a"] = bf(24)
    c["k_a"] = bf(Fraction(1, 24))
    c["r_y"] = bf(24)
    c["k_y"] = bf(Fraction(1, 24))
    c["c_att"] = bf(Fraction(1, 4096))
    target = 32 * strength

    def run():
        engine = copy.deepcopy(engine_state)
        engine.configure(Config(**{**config.__dict__, "constants": dict(c)}))
        engine.step(step)
        return engine.trace

    count = len(step.nodes)
    trace = run()
    rx = [float(nm.value(trace["scales"]["rx"][n])) for n in range(count)]
    for name in ("q", "k", "v"):
        raw = np.concatenate([np.asarray(trace["sum_" + name][:, n], dtype=float) * rx[n] for n in range(count)])
        c["c_" + name] = bf(Fraction(target / spread(raw)).limit_denominator(1 << 30))
    trace = run()
    spread_q = spread(trace["q"][:, :count, :])
    spread_k = spread(trace["k"][:, :count, :])
    c["c_att"] = bf(Fraction(2.5 / (spread_q * spread_k * 8)).limit_denominator(1 << 30))

    trace = run()
    scales = trace["scales"]
    part = [np.asarray(trace["sum_o"][:, n], dtype=float) * float(nm.value(scales["rx"][n]))
            * float(nm.value(nm.recip(scales["s_x0"][n]))) for n in range(count)]
    c["c_o"] = bf(Fraction(20 * strength / spread(np.concatenate(part))).limit_denominator(1 << 30))

    trace = run()
    scales = trace["scales"]
    gate = np.concatenate([np.asarray(trace["sum_gate"][:, n], dtype=float) * float(nm.value(scales["ra"][n]))
                           for n in range(count)])
    up = np.concatenate([np.asarray(trace["sum_up"][:, n], dtype=float) * float(nm.value(scales["ra"][n]))
                         for n in range(count)])
    c["c_gu"] = bf(Fraction(2.0 / spread(gate)).limit_denominator(1 << 40))
    ratio = float(nm.value(c["c_gu"]))
    product = (gate * ratio) / (1 + np.exp(np.clip(-gate * ratio, -50, 50))) * (up * ratio)
    c["r_m"] = bf(Fraction(16 * strength / spread(product)).limit_denominator(1 << 30))

    trace = run()
    scales = trace["scales"]
    part = [np.asarray(trace["sum_down"][:, n], dtype=float) * float(nm.value(scales["ra"][n]))
            / float(nm.value(scales["s_a"][n])) for n in range(count)]
    c["c_d"] = bf(Fraction(20 * strength / spread(np.concatenate(part))).limit_denominator(1 << 40))
    return c


# Packets

def bits(value, low, width):
    return (value & ((1 << width) - 1)) << low


def config_packet(config, kind=KIND_CONFIG):
    header = (bits(kind, 0, 4) | bits(config.hidden, 16, 12) | bits(config.mlp, 32, 14)
              | bits(config.ctx_head, 48, 7) | bits(config.ctx_count, 56, 7) | bits(config.window, 64, 7)
              | bits(config.shift_qkv, 72, 8) | bits(config.shift_o, 80, 8) | bits(config.shift_gu, 88, 8)
              | bits(config.shift_down, 96, 8))
    constants = 0
    for index, name in enumerate(CONSTANT_NAMES):
        constants |= bits(config.constants[name], 16 * index, 16)
    return [(1, 0, header), (0, 1, constants)]


def step_packet(step, hidden, absent_index=31):
    header = bits(KIND_STEP, 0, 4) | bits(len(step.nodes), 4, 3) | bits(step.number, 8, 8) | bits(step.depth, 16, 3)
    for n in range(4):
        if n < len(step.nodes):
            node = step.nodes[n]
            field = node.tree_index | (0x20 if node.parent >= 0 else 0)
            parent = max(node.parent, 0)
            header |= bits(step.scale_h[n], 128 + 16 * n, 16) | bits(step.scale_e[n], 192 + 16 * n, 16)
        else:
            field = absent_index
            parent = 0
        header |= bits(field, 32 + 8 * n, 8) | bits(parent, 64 + 8 * n, 5)
    beats = [(1, 0, header)]
    rows = hidden // 8
    for row in range(rows):
        for source in (step.h, step.e):
            data = 0
            for i in range(8):
                for n in range(len(step.nodes)):
                    data |= bits(int(source[n][8 * row + i]), 8 * (4 * i + n), 8)
            beats.append((0, int(source is step.e and row == rows - 1), data))
    return beats


def other_packet(length):
    beats = [(1, 0, bits(5, 0, 4))]
    beats += [(0, int(i == length - 2), 0x5A5A << (16 * i)) for i in range(length - 1)]
    return beats


def slice_words(layer, slice_index):
    """Weight words of one slice for a whole step: (weights [4][8], scales [4] of the word's block)."""
    hidden, mlp = layer.hidden, layer.mlp
    words = []

    def group(matrix, columns, first, count):
        w = layer.weights[matrix]
        s = layer.scales[matrix]
        for word in range(count):
            element = first + 8 * word
            block = element // 32
            words.append(([[int(w[col, element + i]) for i in range(8)] for col in columns],
                          [int(s[col, block]) for col in columns]))

    head = slice_index * HEAD_DIM
    for matrix in ("k", "v", "q"):
        for g in range(16):
            group(matrix, [head + 4 * g + c for c in range(4)], 0, hidden // 8)
    for g in range(hidden // 4):
        group("o", [4 * g + c for c in range(4)], head, 8)
    own = slice_index * hidden // 8
    for g in range(mlp // 2):
        group("gate" if g % 2 == 0 else "up", [4 * (g // 2) + c for c in range(4)], own, hidden // 64)
    own = slice_index * mlp // 8
    for g in range(hidden // 4):
        group("down", [4 * g + c for c in range(4)], own, mlp // 64)
    assert len(words) == 8 * hidden + 3 * mlp * hidden // 256
    return words


def slice_rows(words):
    rows = []
    for first in range(0, len(words), 8):
        pair = words[first:first + 8]
        for weights, _ in pair:
            data = 0
            for c in range(4):
                for i in range(8):
                    data |= bits(weights[c][i], 8 * (8 * c + i), 8)
            rows.append(data & ((1 << 128) - 1))
            rows.append(data >> 128)
        scale_row = 0
        for b in range(2):
            for c in range(4):
                scale_row |= bits(pair[4 * b][1][c], 16 * (4 * b + c), 16)
        rows.append(scale_row)
    return rows


def tile_stream(layer):
    """NoC beats (last, data) of one step's tiles, with step number 0 in every header."""
    per_slice = [slice_rows(slice_words(layer, s)) for s in range(HEADS)]
    total = len(per_slice[0])
    beats = []
    for index, first in enumerate(range(0, total, 255)):
        count = min(255, total - first)
        beats.append((0, bits(KIND_TILE, 0, 4) | bits(index, 16, 16) | bits(count, 40, 8)))
        for row in range(first, first + count):
            for half in range(2):
                data = 0
                for s in range(HEADS):
                    data |= bits(per_slice[s][row] >> (64 * half), 64 * s, 64)
                beats.append((int(row == first + count - 1 and half == 1), data))
    return beats


def fill_stream(first_slot, k_rows, v_rows):
    positions = len(k_rows)
    beats = [(0, bits(KIND_FILL, 0, 4) | bits(first_slot, 48, 7) | bits(positions, 56, 7))]
    for position in range(positions):
        for bank in (k_rows, v_rows):
            for row in range(4):
                for half in range(2):
                    data = 0
                    for s in range(HEADS):
                        for i in range(8):
                            value = int(bank[position][s][16 * row + 8 * half + i])
                            data |= bits(value, 64 * s + 8 * i, 8)
                    last = position == positions - 1 and bank is v_rows and row == 3 and half == 1
                    beats.append((int(last), data))
    return beats


# Run scripts

class Run:
    def __init__(self, name, layers, seed, half_even=False, eco1=False):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.layers = layers
        self.engine = Engine(layers, half_even=half_even, eco1=eco1)
        self.ingress = []
        self.fills = []
        self.egress = []
        self.script = []
        self.ingress_packets = 0
        self.fill_packets = 0
        self.egress_packets = 0
        self.notes = []

    def op(self, name, argument=0):
        self.script.append(OP[name] << 24 | argument & 0xFFFFFF)

    def send(self, beats):
        self.ingress += beats
        self.op("ingress", self.ingress_packets)
        self.ingress_packets += 1

    def expect(self, beats):
        self.egress += beats
        self.egress_packets += 1
        self.op("expect", 1)

    def expect_cut(self, beats):
        """A packet that a reset must close early with a zero beat marked last."""
        self.egress += beats
        self.egress_packets += 1
        self.op("expect_cut", 1)

    def configure(self, config):
        self.send(config_packet(config))
        result = self.engine.configure(config)
        if result:
            self.expect(result)

    def add_fill(self, first_slot, k_rows, v_rows, apply=True):
        assert all(np.all((rows >= -128) & (rows <= 127)) for rows in (k_rows, v_rows))
        self.fills += fill_stream(first_slot, k_rows, v_rows)
        index = self.fill_packets
        self.fill_packets += 1
        if apply:
            self.engine.fill(first_slot, k_rows, v_rows)
        return index

    def add_noc_packet(self, beats):
        self.fills += beats
        index = self.fill_packets
        self.fill_packets += 1
        return index

    def noc_fill(self, index):
        self.op("fill", index)

    def tiles(self, number, layer=0, first=0, last=0xFF):
        self.op("tiles", layer << 16 | number & 0xFF)
        self.script.append(first << 8 | last)

    def step(self, step, check=True):
        self.send(step_packet(step, self.engine.config.hidden))
        if check:
            self.expect(self.engine.step(step))

    def lost_step(self, step):
        """A step packet whose step a reset abandons."""
        self.send(step_packet(step, self.engine.config.hidden))

    def end(self):
        self.op("wait_egress")
        self.op("end")


def base_config(hidden, mlp, ctx_head=95, ctx_count=96):
    return Config(hidden, mlp, ctx_head=ctx_head, ctx_count=ctx_count, window=0,
                  shift_qkv=10, shift_o=12, shift_gu=11, shift_down=9)


def calibrated(run, config, strength=1.0, extreme=False):
    probe = make_step(run.rng, config.hidden, 0, 0, tree_nodes(0, 4), extreme)
    state = copy.deepcopy(run.engine)
    config = copy.deepcopy(config)
    config.constants = calibrate(state.layers[(config.hidden, config.mlp)], config, state, probe, strength)
    return config


def start(run, config):
    """Configure, fill the whole context and wait for the fill; return the configuration and the fill."""
    k_rows, v_rows = random_context(run.rng, 96)
    v_rows[:, :, 0] = -128
    run.engine.fill(0, k_rows, v_rows)
    config = calibrated(run, config)
    run.configure(config)
    index = run.add_fill(0, k_rows, v_rows)
    run.noc_fill(index)
    run.op("wait_noc")
    return config, index


def biased_context(rng, positions, bias):
    """Context whose V rows in the odd heads lie near a large value in every dimension."""
    k_rows, v_rows = random_context(rng, positions)
    near = np.clip(bias[None] + rng.integers(-12, 13, (positions, HEADS, HEAD_DIM)), -128, 127)
    v_rows[:, 1::2] = near[:, 1::2]
    return k_rows, v_rows


def softmax_total(q, k_rows, c_att):
    """L of one node's attention over its keys in order, and whether a later key rescaled it."""
    rate = nm.value(c_att)
    maximum = None
    total = 0
    rescaled = False
    for k_row in k_rows:
        score = int(np.dot(np.asarray(q, dtype=np.int64), np.asarray(k_row, dtype=np.int64)))
        logit = max(-(1 << 23), min((1 << 23) - 1, floor(score * rate * 256)))
        key_maximum = -((-logit) // 256)
        if maximum is None:
            maximum = key_maximum
        if key_maximum > maximum:
            total >>= key_maximum - maximum
            maximum = key_maximum
            rescaled = True
        distance = 256 * maximum - logit
        total += EXP2[distance % 256] >> (distance // 256)
    return total, rescaled


# V values of a boundary head: small and large magnitudes of both signs
BOUNDARY_VALUES = np.array(list(range(1, 17)) + list(range(112, 128)) + list(range(-16, 0))
                           + list(range(-128, -112)))
BOUNDARY_TOTAL = (1 << 20) + 1


def boundary_context(engine, config, step, k_rows, v_rows, rng):
    """Give one depth-0 node of every head keys that make L = 2^20 + 1 and V rows of constant values.

    2^40 mod L is 1, so with c the value of a dimension, acc RL = c (2^40 - 1) and o is c - 1 above
    zero and c below it, at most 128 units of 2^-40 from the rounding boundary. The first 16 keys
    share a row whose logit is a multiple of 256 (P = 65536 each), one key lies 15 to 16 units lower
    (P = 1), and the rest point away from q (P = 0)."""
    probe = copy.deepcopy(engine)
    probe.fill(0, k_rows, v_rows)
    probe.configure(config)
    probe.step(step)
    trace = probe.trace
    rate = nm.value(config.constants["c_att"])
    slots = [(config.ctx_head - age) % CONTEXT_SLOTS for age in range(config.ctx_count)]

    def logit(q, row):
        return max(-(1 << 23), min((1 << 23) - 1, floor(int(np.dot(q, row)) * rate * 256)))

    def place(head, n):
        """Set the keys and values of one head for node n, or return False."""
        q = trace["q"][head, n].astype(np.int64)
        top = np.where(q < 0, -128, 127)

        # Find the shared row and the row of weight 1
        lead = None
        for trial in range(20000):
            row = top.copy()
            row[rng.integers(0, HEAD_DIM, 4)] = rng.integers(-128, 128, 4)
            if logit(q, row) % 256 == 0:
                lead = row
                break
        if lead is None:
            return False
        maximum = logit(q, lead)
        single = None
        for scale in np.linspace(1, -1, 8001):
            row = np.clip(np.round(scale * top), -128, 127).astype(np.int64)
            if maximum - 4096 <= logit(q, row) <= maximum - 3841:
                single = row
                break
        if single is None:
            return False

        # Keep the context of the head unless the sums come out exactly
        away = np.where(q < 0, 127, -128)
        keys = np.array([lead] * 16 + [single] + [away] * (len(slots) - 17))
        total, rescaled = softmax_total(q, list(keys) + [trace["k"][head, n]], config.constants["c_att"])
        if rescaled or total != BOUNDARY_TOTAL:
            return False
        k_rows[slots, head] = keys
        v_rows[:, head] = BOUNDARY_VALUES
        return True

    count = len(step.nodes)
    return sum(any(place(head, (head + shift) % count) for shift in range(count)) for head in range(HEADS))


def rejected(config):
    bad = copy.deepcopy(config)
    bad.mlp = 128
    bad.constants = {name: bf(3) for name in CONSTANT_NAMES}
    return bad


def workload(layer, seed, half_even=False):
    run = Run("workload", [layer], seed, half_even)
    k_rows, v_rows = random_context(run.rng, 96)
    run.engine.fill(0, k_rows, v_rows)
    config = calibrated(run, base_config(256, 256))
    run.configure(config)
    run.noc_fill(run.add_fill(0, k_rows, v_rows))
    steps = [make_step(run.rng, 256, depth + 1, depth, tree_nodes(depth, 4), classes=sweep_classes(depth))
             for depth in range(8)]

    # Give one node of every odd step h and e 64 times smaller than the others
    for depth in range(1, 8, 2):
        small = depth // 2
        steps[depth].h[small] = np.round(steps[depth].h[small] / 64).astype(np.int64)
        steps[depth].e[small] = np.round(steps[depth].e[small] / 64).astype(np.int64)
    ratios = []

    # Queue a KV fill behind the attention of the fourth step
    bias = run.rng.choice([-1, 1], (HEADS, HEAD_DIM)) * run.rng.integers(90, 128, (HEADS, HEAD_DIM))
    late = biased_context(run.rng, 12, bias)
    tiles_before_o = (6 * 256 // 8 - 1) // 15 + 1
    for depth in range(8):
        if depth == 3:
            run.tiles(depth + 1, first=0, last=tiles_before_o)
            run.op("hold", PASS_ATTENTION)
            run.noc_fill(run.add_fill(90, *late, apply=False))
            run.tiles(depth + 1, first=tiles_before_o + 1)
        else:
            run.tiles(depth + 1)
    run.op("wait_cycles", 1500)
    run.op("measure", 1)
    for depth, step in enumerate(steps):
        run.step(step)
        if depth == 3:
            run.engine.fill(90, *late)
        if depth % 2 == 1:
            trace = run.engine.trace
            peaks = [float(nm.value(trace["scales"]["s_a"][n])) * int(np.abs(trace["a"][n]).max())
                     for n in range(4)]
            ratios.append(max(peaks) / peaks[depth // 2])

        # Hold a configuration behind the fifth step that flattens the scores and moves shift_o
        if depth == 4:
            changed = copy.deepcopy(config)
            changed.constants["c_att"] = nm.mul(config.constants["c_att"], bf(Fraction(1, 8)))
            changed.shift_o = config.shift_o + 1
            changed.constants["c_o"] = nm.mul(config.constants["c_o"], bf(Fraction(1, 2)))
            changed.ctx_head = 40
            run.configure(changed)
    run.end()
    run.notes.append("eight four-node steps, depths 0 to 7, full context")
    run.notes.append("peak of a in the small nodes " + ", ".join(f"{ratio:.0f}" for ratio in ratios)
                     + " times smaller than the largest node's")
    return run


def stalls(layer, seed, half_even=False):
    run = Run("stalls", [layer], seed, half_even)
    bias = run.rng.choice([-1, 1], (HEADS, HEAD_DIM)) * run.rng.integers(90, 128, (HEADS, HEAD_DIM))
    config = base_config(256, 1024)
    config.shift_gu = -2
    k_rows, v_rows = biased_context(run.rng, 96, bias)
    run.engine.fill(0, k_rows, v_rows)
    config = calibrated(run, config, strength=3.0, extreme=True)
    step = make_step(run.rng, 256, 11, 0, tree_nodes(0, 3), extreme=True, classes=[("e", 0), ("h", 5), ("e", 3)])

    # Give node 2 x0 weights whose sum exceeds one, and elements that saturate x0 at both ends
    step.scale_h[2], step.scale_e[2] = 0x3D80, 0x3B4B
    assert sum(x0_weights(step.scale_h[2], step.scale_e[2])) > 32896
    step.h[2][:4] = step.e[2][:4] = 127
    step.h[2][4:8] = step.e[2][4:8] = -128

    # Fill the biased context first, and keep the boundary context for the fill ahead of tile 0
    first_k, first_v = k_rows.copy(), v_rows.copy()
    found = boundary_context(run.engine, config, step, k_rows, v_rows, run.rng)
    run.notes.append(f"{found} of 8 heads on the boundary")
    run.engine.fill(0, first_k, first_v)
    run.configure(config)
    run.noc_fill(run.add_fill(0, first_k, first_v))
    run.op("wait_noc")
    run.op("egress_stall", 64 << 8 | 40)
    run.op("noc_pause", 4 << 8 | 5)
    run.op("ingress_pause", 6 << 8 | 40)

    # Reject out-of-range fields while egress is stopped
    # Seven status packets are more than egress holds, so ingress must hold the later
    # configurations until the port drains, and every one of them must still be answered.
    run.op("egress_stall", 64 << 8 | 100)
    for change in (dict(mlp=128), dict(mlp=384), dict(mlp=1280), dict(hidden=2304), dict(hidden=0),
                   dict(ctx_head=96), dict(ctx_count=97)):
        bad = copy.deepcopy(config)
        bad.__dict__.update(change)
        bad.constants = {name: bf(3) for name in CONSTANT_NAMES}
        run.configure(bad)
    run.op("wait_cycles", 300)
    run.op("egress_stall", 64 << 8 | 40)

    # Drop a packet of unknown kind
    run.ingress += other_packet(3)
    run.op("ingress", run.ingress_packets)
    run.ingress_packets += 1

    # Drop tiles of the wrong index and NoC packets of unknown kind, of odd and even length
    run.tiles(99, first=3, last=4)
    run.noc_fill(run.add_noc_packet([(0, bits(5, 0, 4))] + [(int(i == 3), 0xA5 << (8 * i)) for i in range(4)]))
    run.noc_fill(run.add_noc_packet([(0, bits(6, 0, 4))] + [(int(i == 2), 0x3C << (8 * i)) for i in range(3)]))

    # Send KV fills whose headers disagree with noc_tlast, which the full fill below overwrites
    spare_k, spare_v = random_context(run.rng, 2)
    long_fill = fill_stream(10, spare_k, spare_v)
    long_fill[0] = (0, bits(KIND_FILL, 0, 4) | bits(10, 48, 7) | bits(1, 56, 7))
    short_fill = fill_stream(20, spare_k, spare_v)[:17]
    short_fill[-1] = (1, short_fill[-1][1])
    odd_fill = fill_stream(30, spare_k[:1], spare_v[:1])[:10]
    odd_fill[-1] = (1, odd_fill[-1][1])
    for beats in (long_fill, short_fill, odd_fill):
        run.noc_fill(run.add_noc_packet(beats))
    run.op("wait_noc")
    run.op("wait_cycles", 200)

    # Send tile 0 360 cycles ahead of the step packet, and hold ingress back more often during the
    # packet. The array then starts while x0 rows still stream in, reads in cycles that also write
    # them, and catches up with the stream before its end.
    plain = copy.deepcopy(run.engine)
    index = run.add_fill(0, k_rows, v_rows)
    run.op("wait_ingress")
    run.tiles(11, first=0, last=0)
    run.op("wait_cycles", 360)
    run.op("ingress_pause", 8 << 8 | 70)
    run.step(step)
    assert plain.step(step) != run.egress[-(256 // 8 + 1):], "the fill during the step changes no draft"

    # Send a fill once the step has started, ahead of a tile of the wrong step number
    run.op("hold", PASS_QKV)
    run.noc_fill(index)
    run.tiles(12, first=1, last=1)
    run.tiles(11, first=1)

    # Stall egress in 80% of the draws once the down pass runs, so that the stall path stops the
    # slices many times while they scale block partials
    run.op("wait_pass", PASS_DOWN)
    run.op("egress_stall", 64 << 8 | 80)
    run.end()
    run.notes.append("rejected configurations, three nodes, I = 1024")
    return run


def resets(layer, seed, half_even=False):
    run = Run("resets", [layer], seed, half_even)
    config, full = start(run, base_config(256, 256))
    refused = rejected(config)
    number = 60

    def first_access():
        """Send a configuration that egress answers at once, then the valid one."""
        run.configure(refused)
        run.configure(config)

    # Abort a step in each cycle of a NoC beat transfer, in every other step while its packet streams
    # in, and once while Q, K and V results are unicast
    for offset in range(6):
        run.tiles(number)
        run.lost_step(make_step(run.rng, 256, number, 0, tree_nodes(0, 4)))
        # Announce the status first, since egress may send it while the reset is still asserted
        run.expect(status_packet(STATUS_ABORTED, number))
        beat = 4 + 10 * offset if offset % 2 else 3000 if offset == 4 else 300
        run.op("reset_at_noc", RESET_NOC << 22 | offset << 16 | beat)
        run.op("wait_egress")
        number += 1

    # Reset in the middle of a KV fill and fill again
    other = random_context(run.rng, 96)
    run.noc_fill(run.add_fill(0, *other, apply=False))
    run.op("reset_at_noc", RESET_NOC << 22 | 500)
    run.noc_fill(full)

    # Reset both domains in each cycle of a NoC beat transfer
    for offset in range(4):
        run.tiles(number)
        run.lost_step(make_step(run.rng, 256, number, 0, tree_nodes(0, 4)))
        number += 1
        run.op("reset_at_noc", RESET_BOTH << 22 | offset << 16 | 200)
        run.engine.reset_core()
        first_access()

    # Reset the core alone in each cycle of a NoC beat transfer, with configurations waiting
    for offset in range(6):
        run.tiles(0)
        run.lost_step(make_step(run.rng, 256, number, 0, tree_nodes(0, 4)))
        number += 1
        first_access()
        run.op("reset_at_noc", RESET_CORE << 22 | offset << 16 | 300)
        run.engine.reset_core()
        run.engine.configure(config)

    # Reset the core in the middle of a step packet
    run.tiles(0)
    run.lost_step(make_step(run.rng, 256, number, 1, tree_nodes(1, 4)))
    number += 1
    run.op("reset_at_ingress", RESET_CORE << 22 | 20)
    run.engine.reset_core()
    first_access()

    # Reset the core between the two beats of a configuration packet
    run.send(config_packet(config))
    run.op("reset_at_ingress", RESET_CORE << 22 | 0)
    run.engine.reset_core()
    first_access()

    # Reset both from a random point of the O, gate and up, or down pass, noc_rst_n 8 cycles later.
    # The step runs on the tiles that the NoC master still sends for the step that rst_n cut inside
    # its packet, because a core reset skips only the rest of the item that it meets.
    run.lost_step(make_step(run.rng, 256, number, 0, tree_nodes(0, 4)))
    number += 1
    run.op("wait_pass", PASS_O)
    run.op("wait_random", 3000)
    run.op("reset", 8 << 18 | RESET_BOTH << 16 | MIN_RESET)
    run.engine.reset_core()
    first_access()

    # Cut a two-node step's draft packet with noc_rst_n, which closes it with a zero beat and aborts
    # the step. Its negative c_att clamps every logit, its r_a saturates the residual term of a, and
    # its r_y drops the residual term of y.
    extreme = copy.deepcopy(config)
    extreme.constants["c_att"] = bf(-3 * 2 ** 32)
    extreme.constants["r_a"] = bf(-(2 ** 50))
    extreme.constants["r_y"] = bf(Fraction(1, 2 ** 40))
    run.configure(extreme)
    run.tiles(number)
    cut = make_step(run.rng, 256, number, 0, tree_nodes(0, 2))
    run.send(step_packet(cut, 256))
    run.expect_cut(copy.deepcopy(run.engine).step(cut))
    run.expect(status_packet(STATUS_ABORTED, number))
    run.op("reset_at_egress", RESET_NOC << 22 | 10)
    run.op("wait_egress")
    number += 1

    # Keep 60 context positions from slot 20 down, wrapping through slot 95, for the last step
    config = copy.deepcopy(config)
    config.ctx_head = 20
    config.ctx_count = 60
    run.configure(config)

    # Flush prefetched tiles between steps, after a tile 0 with more rows than its header gives
    first_tile = tile_stream(layer)[:69]
    first_tile[0] = (0, first_tile[0][1] & ~bits(0xFF, 40, 8) | bits(17, 40, 8) | bits(number, 8, 8))
    first_tile[-1] = (1, first_tile[-1][1])
    run.noc_fill(run.add_noc_packet(first_tile))
    run.tiles(number)
    run.op("wait_cycles", 1500)
    run.op("reset", RESET_NOC << 16 | MIN_RESET)
    run.tiles(number)
    run.step(make_step(run.rng, 256, number, 0, tree_nodes(0, 1), classes=[("h", 4)]))

    # Reset the core in the middle of the draft packet, a configuration waiting
    run.configure(refused)
    run.op("reset_at_egress", RESET_CORE << 22 | 10)
    run.engine.reset_core()
    run.end()
    return run


# Malformed tiles and resets in mid-traffic

def tile_packets(layer):
    """One step's tiles, each a list of NoC beats (last, data)."""
    tiles = [[]]
    for last, data in tile_stream(layer):
        tiles[-1].append((last, data))
        if last:
            tiles.append([])
    return tiles[:-1]


def malformed_tile(tiles, index, number, beats):
    """Tile index of step number with its true header and the given count of data beats, the last
    marked with noc_tlast. A longer tile repeats its data beats from the start."""
    header = tiles[index][0][1] & ~bits(0xFF, 8, 8) | bits(number, 8, 8)
    data = [value for _, value in tiles[index][1:]]
    while len(data) < beats:
        data += data[:beats - len(data)]
    packet = [(0, header)] + [(0, value) for value in data[:beats]]
    packet[-1] = (1, packet[-1][1])
    return packet


def send_set(run, tiles, number, malformed=None):
    """Queue a step's tiles, with the tiles named in malformed (index: data beats) cut or lengthened."""
    malformed = malformed or {}
    first = 0
    for index in sorted(malformed):
        if index > first:
            run.tiles(number, first=first, last=index - 1)
        run.noc_fill(run.add_noc_packet(malformed_tile(tiles, index, number, malformed[index])))
        first = index + 1
    if first < len(tiles):
        run.tiles(number, first=first)


def undefined_draft(beats):
    """A draft packet whose y and scales are undefined. Its framing, kind, node count and step number
    are checked, and so are the header bits that no field uses, which are zero."""
    first, last, header, _ = beats[0]
    count = header >> 4 & 0x7
    mask = ((1 << 256) - 1) & ~bits((1 << 16 * count) - 1, 128, 64)
    data_beats = [(first_mark, last_mark, data, 0) for first_mark, last_mark, data, _ in beats[1:]]
    return [(first, last, header, mask)] + data_beats


def step_budget(layer):
    return layer.weight_count // 64 + STEP_OVERHEAD


def malformed_steps(run, layer, malformed):
    """A step whose set holds the malformed tiles (index: data beats), then a depth-0 step on a whole set
    that must be exact and within the step budget."""
    start(run, base_config(256, 256))
    tiles = tile_packets(layer)
    broken = make_step(run.rng, 256, 1, 0, tree_nodes(0, 4))
    whole = make_step(run.rng, 256, 2, 0, tree_nodes(0, 4))

    # Send both sets back to back, and the steps once the first tiles are buffered
    send_set(run, tiles, broken.number, malformed)
    send_set(run, tiles, whole.number)
    run.op("wait_cycles", 1500)
    run.send(step_packet(broken, 256))
    run.expect(undefined_draft(run.engine.step(broken)))
    run.send(step_packet(whole, 256))
    run.op("step_limit", step_budget(layer))
    run.expect(run.engine.step(whole))
    run.end()
    run.notes.append("tiles " + ", ".join(f"{index} with {beats} data beats" for index, beats in malformed.items()))
    return run


def short_odd(layer, seed, half_even=False):
    """A tile shorter than its rows field by an odd count of beats, and a tile longer than it."""
    run = Run("short_odd", [layer], seed, half_even)
    return malformed_steps(run, layer, {5: 135, 19: 555})


def short_even(layer, seed, half_even=False):
    """A tile longer than its rows field, and one shorter by an even count of beats."""
    run = Run("short_even", [layer], seed, half_even)
    return malformed_steps(run, layer, {8: 556, 14: 436})


def header_tile(layer, seed, half_even=False):
    """A tile sent as its header alone, noc_tlast on the header."""
    run = Run("header_tile", [layer], seed, half_even)
    return malformed_steps(run, layer, {10: 0})


def reset_sets(layer, seed, half_even=False):
    """rst_n alone while tile 0 of the next step's set waits in the crossing FIFO."""
    run = Run("reset_sets", [layer], seed, half_even)
    config, _ = start(run, base_config(512, 256))
    cut = make_step(run.rng, 512, 1, 0, tree_nodes(0, 4))
    steps = [make_step(run.rng, 512, 2, 0, tree_nodes(0, 4)), make_step(run.rng, 512, 3, 1, tree_nodes(1, 4))]
    run.tiles(1)
    run.tiles(2)
    run.op("wait_cycles", 1500)

    # Queue the configuration and both steps behind the step that the reset cuts
    # The reset comes late in the down pass, so the checker gives up the cut draft packet.
    run.step(cut)
    run.send(config_packet(config))
    for step in steps:
        run.send(step_packet(step, 512))

    # Reset the core once the port has taken tile 0's header and two of its data beats
    # The NoC master goes on with the sets as they stand, since it cannot see rst_n. A fourth set
    # follows, so that both steps still find whole sets if the lane split took tile 0 before the
    # reset and the rest of its set is dropped.
    run.op("noc_keep", 1)
    run.op("reset_at_noc", RESET_CORE << 22 | 0 << 16 | 2)
    run.engine.reset_core()
    run.engine.configure(config)
    run.tiles(3)
    run.tiles(4)
    for step in steps:
        run.expect(run.engine.step(step))
    run.end()
    run.notes.append("rst_n alone at tile 0 of the second set, H = 512, I = 256")
    return run


def abort_issue(layer, seed, half_even=False):
    """noc_rst_n aborts with the arrays stalled in the down pass, and again in the Q, K, V pass."""
    run = Run("abort_issue", [layer], seed, half_even)
    start(run, base_config(256, 256))
    stalled = make_step(run.rng, 256, 1, 0, tree_nodes(0, 4))
    running = make_step(run.rng, 256, 2, 0, tree_nodes(0, 4))

    # Hold egr_ready low from the start of the down pass until the arrays stop, then abort
    run.tiles(stalled.number)
    run.op("wait_cycles", 1500)
    run.send(step_packet(stalled, 256))
    run.expect_cut(copy.deepcopy(run.engine).step(stalled))
    run.expect(status_packet(STATUS_ABORTED, stalled.number))
    run.op("wait_pass", PASS_DOWN)
    run.op("egress_stall", 100)
    run.op("wait_stall", 64 << 8 | PASS_DOWN)
    run.op("reset", RESET_NOC << 16 | MIN_RESET)
    run.op("wait_cycles", 100)
    run.op("egress_stall", 0)
    run.op("wait_egress")

    # Abort the next step in its Q, K, V pass
    run.tiles(running.number)
    run.send(step_packet(running, 256))
    run.expect(status_packet(STATUS_ABORTED, running.number))
    run.op("wait_pass", PASS_QKV)
    run.op("wait_cycles", 1000)
    run.op("reset", RESET_NOC << 16 | MIN_RESET)
    run.end()
    run.notes.append("aborts in the stalled down pass and in the Q, K, V pass")
    return run


DIRECTED = dict(reset_sets=(reset_sets, 2), short_odd=(short_odd, 0), header_tile=(header_tile, 0),
                abort_issue=(abort_issue, 0), short_even=(short_even, 0))


# Revision ECO 1

ECO1_WINDOWS = [(0, 95), (1, 95), (95, 40), (127, 40)]


def aligned_row(q):
    """K row of the largest score for q, so that its key outweighs every other key."""
    return np.where(q < 0, -128, 127)


def window_draft(engine, step, window, eco1=True):
    """Draft packet of a step under another window, from a copy of the engine."""
    probe = copy.deepcopy(engine)
    probe.eco1 = eco1
    probe.config = copy.deepcopy(probe.config)
    probe.config.window = window
    return probe.step(step)


def eco1_window(layer, seed, windows=ECO1_WINDOWS):
    """Four-node steps over a full context, one for each window limit and context head."""
    run = Run("eco1_window", [layer], seed, eco1=True)
    k_rows, v_rows = random_context(run.rng, 96)
    run.engine.fill(0, k_rows, v_rows)
    config = calibrated(run, base_config(256, 256))
    steps = [make_step(run.rng, 256, index + 1, index, tree_nodes(index, 4)) for index in range(len(windows))]
    configs = []
    for window, ctx_head in windows:
        changed = copy.deepcopy(config)
        changed.window = window
        changed.ctx_head = ctx_head
        configs.append(changed)

    # Put a key that outweighs all others on each side of the limits 1 and 95
    # Node 0 of the step sees one at the first masked age and node 1 one at the last visible
    # age, in every head, so that a limit one off either way changes their o.
    probe = copy.deepcopy(run.engine)
    for index, (window, ctx_head) in enumerate(windows):
        probe.configure(configs[index])
        probe.step(steps[index])
        if window in (1, 95):
            for n, age in ((0, window), (1, window - 1)):
                slot = (ctx_head - age) % CONTEXT_SLOTS
                k_rows[slot] = aligned_row(probe.trace["q"][:, n, :])
    run.engine.fill(0, k_rows, v_rows)

    # Configure each step's window while the step before runs
    # Ingress holds each configuration until that step ends, so the window of a step is the one
    # configured before its header.
    run.configure(configs[0])
    run.noc_fill(run.add_fill(0, k_rows, v_rows))
    for index in range(len(steps)):
        run.tiles(index + 1)
    run.op("wait_cycles", 1500)
    for index, step in enumerate(steps):
        window = configs[index].window
        if index > 0:
            run.configure(configs[index])

        # Check that each limit masks exactly the ages at and above it
        base = window_draft(run.engine, step, 0, eco1=False)
        draft = window_draft(run.engine, step, window)
        if window in (0, 127):
            assert draft == base, f"window {window} masks a key"
        else:
            assert draft != base, f"window {window} changes no draft"
            assert draft != window_draft(run.engine, step, window + 1), f"age {window} unmasked changes no draft"
            if window > 1:
                assert draft != window_draft(run.engine, step, window - 1), \
                    f"age {window - 1} masked changes no draft"
        run.step(step)
    run.end()
    run.notes.append("windows " + ", ".join(str(window) for window, _ in windows) + " over a full context")
    return run


def eco1_unchanged(layer, seed):
    """One step under window 127, which the base design also passes, as the case check's bad input."""
    run = eco1_window(layer, seed, windows=[(127, 95)])
    run.name = "eco1_window/unchanged"
    return run


ECO_RUNS = {"eco1_window": eco1_window, "eco1_window/unchanged": eco1_unchanged}


# Files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def write_layer(layer, path):
    stream = tile_stream(layer)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(hex_lines([last << 512 | data for last, data in stream], 129))
    return len(stream)


def saturation(trace):
    return "saturated " + ", ".join(f"{key} {np.mean((trace[key] == 127) | (trace[key] == -128)):.3f}"
                                    for key in ("q", "k", "v", "a", "m", "y"))


def write_run(run, folder, layer_files):
    """layer_files: (number, beats) of each layer that the run streams."""
    folder.mkdir(parents=True, exist_ok=True)
    fills = run.fills or [(1, 0)]
    (folder / "fills.hex").write_text(hex_lines([last << 512 | data for last, data in fills], 129))
    ingress = [first << 257 | last << 256 | data for first, last, data in run.ingress]
    (folder / "ingress.hex").write_text(hex_lines(ingress, 65))
    egress = run.egress or [(1, 1, 0, 0)]
    (folder / "egress.hex").write_text(hex_lines([first << 257 | last << 256 | data
                                                  for first, last, data, _ in egress], 65))
    (folder / "egress_mask.hex").write_text(hex_lines([mask for _, _, _, mask in egress], 64))
    (folder / "script.hex").write_text(hex_lines(run.script, 8))
    layers = list(layer_files) + [(0, 0)] * (2 - len(layer_files))
    sizes = [layers[0][0], layers[0][1], layers[1][0], layers[1][1], len(fills), len(ingress), len(egress),
             len(run.script)]
    (folder / "sizes.hex").write_text(hex_lines(sizes, 8))
    (folder / "README").write_text(
        f"Vectors of the {run.name} run, written by model/vectors.py from the reference model.\n")


RUNS = dict(workload=workload, stalls=stalls, resets=resets)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests/cases")
    parser.add_argument("--only", nargs="*", default=list(RUNS) + list(DIRECTED) + list(ECO_RUNS) + ["eco2_round"])
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    layers = [random_layer(rng, 256, 256), random_layer(rng, 256, 1024, special=True), random_layer(rng, 512, 256)]
    beats = []
    for number, layer in enumerate(layers):
        beats.append(write_layer(layer, arguments.out / "layers" / f"layer{number}.hex"))
    (arguments.out / "layers" / "README").write_text(
        "Weight tile streams of the runs' layers, written by model/vectors.py.\n")
    print(f"vectors: layers of {', '.join(str(count) for count in beats)} NoC beats")

    for name in arguments.only:
        if name in ECO_RUNS:
            continue

        # Write the directed runs on their layers
        if name in DIRECTED:
            function, number = DIRECTED[name]
            run = function(layers[number], arguments.seed + 21 + list(DIRECTED).index(name))
            write_run(run, arguments.out / name, [(number, beats[number])])
            print(f"vectors: {name}: {run.ingress_packets} ingress packets, {run.egress_packets} egress packets, "
                  f"{len(run.script)} script words" + "".join(f"; {note}" for note in run.notes))
            continue

        # Write revision ECO 2's runs, from a module that imports this one
        if name == "eco2_round":
            import eco2_vectors
            eco2_vectors.write(arguments.out / name, layers, beats, arguments.seed)
            continue
        seed = arguments.seed + 1 + list(RUNS).index(name)
        if name == "stalls":
            run = stalls(layers[1], seed)
            used = [1]
        else:
            run = RUNS[name](layers[0], seed)
            used = [0]
        write_run(run, arguments.out / name, [(number, beats[number]) for number in used])
        run.notes.append("last step " + saturation(run.engine.trace))
        print(f"vectors: {name}: {run.ingress_packets} ingress packets, {run.egress_packets} egress packets, "
              f"{len(run.script)} script words" + "".join(f"; {note}" for note in run.notes))

    # Write the ECO revisions' cases
    for name in arguments.only:
        if name not in ECO_RUNS:
            continue
        run = ECO_RUNS[name](layers[0], arguments.seed + 11 + list(ECO_RUNS).index(name))
        write_run(run, arguments.out / name, [(0, beats[0])])
        print(f"vectors: {name}: {run.ingress_packets} ingress packets, {run.egress_packets} egress packets, "
              f"{len(run.script)} script words" + "".join(f"; {note}" for note in run.notes))

if __name__ == "__main__":
    main()
