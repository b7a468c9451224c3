"""Testbench vectors of revision ECO 2."""

import copy
from fractions import Fraction
from math import floor

import numpy as np

import numerics as nm
import vectors as vx
from engine import CONSTANT_NAMES, HEADS, HEAD_DIM, SIG, Config, Step, lane_sums, reduce_lanes

HALF = 1 << 15
UNIT = 1 << 16

# Uses of rnd, in the order of the passes
USES = ("q, k, v (rq)", "a (rq2)", "m (fq)", "y (rq2)")

# Ties next to saturation, in units of 2^-16
BOUNDARY = {"127.5": 255 * HALF, "126.5": 253 * HALF, "-127.5": -255 * HALF, "-128.5": -257 * HALF}

TIE_CLASSES = ("+ down", "+ up", "- down", "- up")

# An fq sum is a BF16 value of 8 significant bits times a power of two, so it is never -128.5
FQ_BOUNDARY = ("127.5", "126.5", "-127.5")


def power(exponent):
    return nm.bf(Fraction(2) ** exponent)


def exact_factor(scale, target):
    """A BF16 code c with mul(scale, c) equal to target, or None."""
    guess = nm.bf(nm.value(target) / nm.value(scale))
    for delta in range(64):
        for code in (guess + delta, guess - delta):
            if 0 < code & 0x7FFF < 0x7F80 and nm.mul(scale, code) == target:
                return code
    return None


# Activations

def node_x0(rng, fixed, square_sum):
    """x0 of one node: the fixed values and random ones, with an exact sum of squares."""
    rest = 256 - len(fixed)
    remaining = square_sum - sum(v * v for v in fixed)
    limit = min(127, int(np.sqrt(3 * remaining / rest)))
    while True:
        drawn = [int(v) for v in rng.integers(-limit, limit + 1, rest - 2)]
        left = remaining - sum(v * v for v in drawn)
        pair = next(((a, b) for a in range(128) for b in range(a, 128) if a * a + b * b == left), None)
        if pair:
            break
    signs = rng.choice([-1, 1], 2)
    values = np.array(list(fixed) + drawn + [int(signs[0]) * pair[0], int(signs[1]) * pair[1]], dtype=np.int64)
    rng.shuffle(values)
    assert int((values * values).sum()) == square_sum
    return values


def small_powers():
    """Zeros, ones and powers of two of both signs, which the fine residual term of a turns into
    fractions of 2^-16 to 2^-10."""
    values = [0] * 64 + [1] * 32 + [-1] * 32
    for k in range(1, 7):
        values += [1 << k] * 8 + [-(1 << k)] * 8
    return values


def extremes():
    """x0 values at both ends of the INT8 range, so that a lies next to saturation."""
    return [127] * 16 + [-128] * 16 + [126] * 8 + [-127] * 8


# Census of rounding cases

def totals(trace, config, count):
    """Each use's sums in units of 2^-16 before rnd, as the specification gives them."""
    scales = trace["scales"]
    term = nm.term
    result = {use: [] for use in USES}
    for name in ("q", "k", "v"):
        lanes = trace["sum_" + name]
        for n in range(count):
            factor = nm.value(scales["f_" + name][n])
            result[USES[0]] += [term(int(s) * factor) for s in lanes[:, n]]
    hidden = trace["x0"].shape[1]
    for n in range(count):
        f, g = nm.value(scales["f_o"][n]), nm.value(scales["g_o"][n])
        result[USES[1]] += [term(int(trace["sum_o"][j, n]) * f) + term(int(trace["x0"][n, j]) * g)
                            for j in range(hidden)]
    result[USES[2]] = m_totals(products(trace, count, config.constants["c_gu"]), config.constants["r_m"])
    for n in range(count):
        f, g = nm.value(scales["f_d"][n]), nm.value(scales["g_d"][n])
        result[USES[3]] += [term(int(trace["sum_down"][j, n]) * f) + term(int(trace["a"][n, j]) * g)
                            for j in range(hidden)]
    return result


def products(trace, count, c_gu):
    """The BF16 products silu(g) u of the gate and up pass, node by node, for a given c_gu."""
    values = []
    for n in range(count):
        f = nm.mul(trace["scales"]["ra"][n], c_gu)
        for gate_sum, up_sum in zip(trace["sum_gate"][:, n], trace["sum_up"][:, n]):
            values.append(nm.value(nm.mul(nm.silu(nm.tobf(int(gate_sum), f), SIG), nm.tobf(int(up_sum), f))))
    return values


def m_totals(values, r_m):
    factor = nm.value(r_m)
    return [nm.term(value * factor) for value in values]


def classes(values):
    """Counts of ties by sign and direction, ties next to saturation, and sums 2^-16 from a tie."""
    counts = {name: 0 for name in TIE_CLASSES + tuple(BOUNDARY) + ("tie + 2^-16", "tie - 2^-16")}
    for total in values:
        fraction = total % UNIT
        if fraction == HALF:
            whole = total >> 16
            sign = "+" if total > 0 else "-"
            counts[sign + (" up" if whole % 2 else " down")] += 1
        elif fraction == HALF + 1:
            counts["tie + 2^-16"] += 1
        elif fraction == HALF - 1:
            counts["tie - 2^-16"] += 1
        for name, boundary in BOUNDARY.items():
            if total == boundary:
                counts[name] += 1
    return counts


def boundary_factors(sums_of_shift, residual):
    """The pass exponent, the sum's factor (+-2^-k, k from 1 to 5) and the residual's factor (+-1)
    that put the most sums on the ties next to saturation, the rarest of them first."""
    residual = np.asarray(residual, dtype=np.int64) * UNIT
    choices = []
    for shift in range(-40, 20):
        # Sums beyond 2^40 saturate under every factor, and would overflow here
        sums = np.clip(np.asarray(sums_of_shift(shift), dtype=np.int64), -(1 << 40), 1 << 40) * UNIT
        for k in range(1, 6):
            for sign in (1, -1):
                scaled = np.floor_divide(sums, sign << k)
                for residual_sign in (1, -1):
                    values = scaled + residual_sign * residual
                    hits = [int(np.sum(values == boundary)) for boundary in BOUNDARY.values()]
                    choices.append((min(hits), sum(hits), -abs(shift), -k, sign, residual_sign, shift))
    best = max(choices)
    return best[6], Fraction(best[4], 1 << -best[3]), best[5]


# Tie rules that the runs must tell apart from round half to even

def half_up(x):
    return floor(Fraction(x) + Fraction(1, 2))


def half_away(x):
    x = Fraction(x)
    return -half_up(-x) if x < 0 and x - floor(x) == Fraction(1, 2) else half_up(x)


class OtherRule:
    """Round one use with another tie rule while the engine runs a step."""

    def __init__(self, use, rule, count, hidden):
        self.use = use
        self.rule = rule
        self.o_results = count * hidden
        self.saved = {}

    def __enter__(self):
        self.saved = dict(rq=nm.rq, rq2=nm.rq2, fq=nm.fq)
        rule = self.rule
        calls = [0]

        def rq(integer, f, half_even=False):
            if self.use != USES[0]:
                return self.saved["rq"](integer, f, half_even)
            return nm.sat8(rule(Fraction(nm.term(integer * nm.value(f)), UNIT)))

        # The O pass makes the step's first count times hidden rq2 calls
        def rq2(a, f, b, g, half_even=False):
            use = USES[1] if calls[0] < self.o_results else USES[3]
            calls[0] += 1
            if self.use != use:
                return self.saved["rq2"](a, f, b, g, half_even)
            return nm.sat8(rule(Fraction(nm.term(a * nm.value(f)) + nm.term(b * nm.value(g)), UNIT)))

        def fq(m, r, half_even=False):
            if self.use != USES[2]:
                return self.saved["fq"](m, r, half_even)
            return nm.sat8(rule(Fraction(nm.term(nm.value(m) * nm.value(r)), UNIT)))

        nm.rq, nm.rq2, nm.fq = rq, rq2, fq
        return self

    def __exit__(self, *exception):
        nm.rq, nm.rq2, nm.fq = self.saved["rq"], self.saved["rq2"], self.saved["fq"]
        return False


# Directed runs

class Design:
    """x0 of a directed step and the residual factor g_o of its O pass.

    j sets the sum of squares of x0 at 2^(8 + 2j), so that rx is 2^-j. A fine design has g_o =
    2^-16, and its small x0 values move ties by that much. Otherwise g_o is 1 or -1 and x0 lies next
    to saturation, so that a does too."""

    def __init__(self, j, fixed, fine):
        self.j = j
        self.fixed = fixed
        self.fine = fine


def directed(name, layer, seed, design):
    """One four-node step whose rq, rq2 and fq sums fall on ties, next to saturation included.

    Return the run and the census of its sums by use."""
    run = vx.Run(name, [layer], seed, half_even=True)
    rng = run.rng
    hidden, mlp = layer.hidden, layer.mlp
    j = design.j
    count = 4

    # Give every node x0 with a sum of squares of 2^(8 + 2j), so that rx is exactly 2^-j
    x0 = np.array([node_x0(rng, design.fixed, 1 << (8 + 2 * j)) for _ in range(count)])

    # Scale h and e alike, so that both weights are one half and x0 = h = e
    s_half = power(-j)
    step = Step(1, 0, vx.tree_nodes(0, count), [s_half] * count, [s_half] * count, x0.copy(), x0.copy())

    # Set f_q, f_k, f_v and f_o to one half, and g_o to 2^-16
    k_rows, v_rows = vx.random_context(rng, 96)
    constants = {name: nm.bf(1) for name in CONSTANT_NAMES}
    constants.update(c_q=power(j - 1), c_k=power(j - 1), c_v=power(j - 1), c_o=power(0),
                     r_a=power(j - 16), k_a=power(-1), c_att=nm.bf(Fraction(1, 4096)),
                     c_gu=nm.bf(Fraction(1, 64)), r_m=power(-6), c_d=nm.bf(1), k_y=nm.bf(1), r_y=nm.bf(1))
    config = Config(hidden, mlp, ctx_head=95, ctx_count=96, shift_qkv=10, shift_o=12, shift_gu=11,
                    shift_down=9, constants=constants)

    def trial():
        engine = copy.deepcopy(run.engine)
        engine.fill(0, k_rows, v_rows)
        assert engine.configure(copy.deepcopy(config)) is None
        engine.step(step)
        return engine.trace

    def nearest_shift(sums, target):
        return min(range(-40, 41), key=lambda shift: abs(np.log2(vx.spread(sums(shift)) / target)))

    # Spread the Q, K and V sums to about 200, so that q, k and v reach saturation
    config.shift_qkv = nearest_shift(
        lambda shift: np.concatenate([lane_sums(layer.weights[t], layer.scales[t], x0, shift) for t in "qkv"]), 200)
    trace = trial()
    assert all(f == power(-1) for t in "qkv" for f in trace["scales"]["f_" + t])
    assert np.array_equal(trace["x0"][:count], x0)
    spread_q = vx.spread(trace["q"][:, :count])
    spread_k = vx.spread(trace["k"][:, :count])
    constants["c_att"] = nm.bf(Fraction(2.5 / (spread_q * spread_k * 8)).limit_denominator(1 << 30))

    # Spread the O sums of the fine design to about 260, so that a saturates in about a third of
    # its elements. The extreme design takes the exponent and factors that put most of a on the
    # ties next to saturation.
    trace = trial()
    o_flat = np.zeros((count, HEADS * HEAD_DIM), dtype=np.int64)
    for head in range(HEADS):
        o_flat[:, head * HEAD_DIM:(head + 1) * HEAD_DIM] = trace["o"][head, :count]

    def o_sums(shift):
        return reduce_lanes(layer.weights["o"], layer.scales["o"], o_flat, shift).T.ravel()

    if design.fine:
        config.shift_o = nearest_shift(o_sums, 260)
    else:
        config.shift_o, factor, sign = boundary_factors(o_sums, x0.ravel())
        constants["c_o"] = nm.bf(2 * factor)
        constants["r_a"] = nm.bf(sign * 2 ** j)
    trace = trial()
    assert all(g == nm.mul(rx, constants["r_a"]) for rx, g in zip(trace["scales"]["rx"], trace["scales"]["g_o"]))

    # Scale gate and up as the workload's calibration does, then take c_gu near that value and a
    # power of two for r_m that put most m sums on the ties next to saturation
    ra = trace["scales"]["ra"]
    gate = np.concatenate([np.asarray(trace["sum_gate"][:, n], dtype=float) * float(nm.value(ra[n]))
                           for n in range(count)])
    calibrated = nm.bf(Fraction(2.0 / vx.spread(gate)).limit_denominator(1 << 40))
    middle = round(float(np.log2(70 / vx.spread([float(v) for v in products(trace, count, calibrated)]))))
    best = None
    for code in range(calibrated - 8, calibrated + 9):
        gate_up = products(trace, count, code)
        for exponent in range(middle - 3, middle + 4):
            hits = classes(m_totals(gate_up, power(exponent)))
            score = (sum(hits[name] > 0 for name in FQ_BOUNDARY), min(hits[name] for name in FQ_BOUNDARY),
                     sum(hits[name] for name in TIE_CLASSES), -abs(code - calibrated), -exponent)
            if best is None or score > best[0]:
                best = (score, code, exponent)
    constants["c_gu"] = best[1]
    constants["r_m"] = power(best[2])

    # Find a node whose ra allows f_d and g_d of exact powers of two, and take the down pass
    # exponent and factors that put most y sums of that node on the ties next to saturation
    trace = trial()
    ra = trace["scales"]["ra"]
    s_a = trace["scales"]["s_a"]
    node = next(n for n in range(count) if exact_factor(ra[n], power(-1)) is not None)

    def down_sums(shift):
        return reduce_lanes(layer.weights["down"], layer.scales["down"], trace["m"], shift)[:, node]

    config.shift_down, factor, sign = boundary_factors(down_sums, trace["a"][node])
    constants["c_d"] = exact_factor(ra[node], nm.mul(nm.bf(factor), s_a[node]))
    constants["r_y"] = exact_factor(ra[node], nm.bf(sign))
    assert constants["c_d"] is not None and constants["r_y"] is not None

    # Write the run: configure, fill the context, stream the step's tiles and check its draft
    run.engine.fill(0, k_rows, v_rows)
    run.configure(config)
    run.noc_fill(run.add_fill(0, k_rows, v_rows))
    run.op("wait_noc")
    run.tiles(1)
    plain = copy.deepcopy(run.engine)
    run.step(step)
    run.end()
    trace = run.engine.trace
    census = {use: classes(values) for use, values in totals(trace, config, count).items()}

    # Require ties of every kind in every use, and the ties next to saturation where each use can
    # reach them
    for use, counts in census.items():
        wanted = TIE_CLASSES + (FQ_BOUNDARY if use == USES[2] else ())
        if use in (USES[0], USES[3]) or use == USES[1] and not design.fine:
            wanted += tuple(BOUNDARY)
        if use == USES[1] and design.fine:
            wanted += ("tie + 2^-16", "tie - 2^-16")
        missing = [case for case in wanted if counts[case] == 0]
        assert not missing, f"{name}: {use} has no sums at {', '.join(missing)}"

    # Check that each use's ties reach egress under both other tie rules
    expected = run.egress[-(hidden // 8 + 1):]
    for use in USES:
        for rule in (half_up, half_away):
            with OtherRule(use, rule, count, hidden):
                other = copy.deepcopy(plain)
                assert other.step(step) != expected, f"{name}: {use} with {rule.__name__} gives the same draft"
    base = copy.deepcopy(plain)
    base.half_even = False
    assert base.step(step) != expected, f"{name}: floor rounding gives the same draft"

    run.notes.append(f"node {node} has f_d {nm.value(trace['scales']['f_d'][node])} and g_d "
                     f"{nm.value(trace['scales']['g_d'][node])}")
    return run, census


# Files

DESIGNS = dict(ties=Design(5, small_powers(), fine=True), saturation=Design(6, extremes(), fine=False))

PURPOSE = dict(
    ties="f_q, f_k, f_v and f_o are 1/2, so that every odd sum is a tie, and g_o is 2^-16, so that "
         "with an odd O sum x0 values of 0, 1 and -1 put a on a tie, just above it and just below it",
    saturation="x0 lies at both ends of the INT8 range, g_o is 1 or -1 and the O sums are small, so "
               "that a falls on the ties next to saturation")


def census_table(census):
    names = list(next(iter(census.values())))
    width = max(len(use) for use in census)
    lines = [" " * width + "  " + "  ".join(f"{name:>11}" for name in names)]
    for use, counts in census.items():
        lines.append(f"{use:<{width}}  " + "  ".join(f"{counts[name]:>11}" for name in names))
    return "\n".join(lines) + "\n"


def write(folder, layers, beats, seed):
    """Write the base design's runs with the revision's results, then the revision's own directed runs."""
    readme = ("Vectors of the {name} run for revision ECO 2, whose requantizer rounds half to even, "
              "written by model/vectors.py (model/eco2_vectors.py) from the reference model.\n")
    for index, name in enumerate(vx.RUNS):
        layer = 1 if name == "stalls" else 0
        run = vx.RUNS[name](layers[layer], seed + 1 + index, half_even=True)
        vx.write_run(run, folder / name, [(layer, beats[layer])])
        (folder / name / "README").write_text(readme.format(name=name))
        run.notes.append("last step " + vx.saturation(run.engine.trace))
        print(f"vectors: eco2_round/{name}: {run.ingress_packets} ingress packets, {run.egress_packets} egress "
              f"packets" + "".join(f"; {note}" for note in run.notes))

    # Write the base design's directed runs with the seeds that vectors.py gives them
    for index, (name, (function, layer)) in enumerate(vx.DIRECTED.items()):
        run = function(layers[layer], seed + 21 + index, half_even=True)
        vx.write_run(run, folder / name, [(layer, beats[layer])])
        (folder / name / "README").write_text(readme.format(name=name))
        print(f"vectors: eco2_round/{name}: {run.ingress_packets} ingress packets, {run.egress_packets} egress "
              f"packets" + "".join(f"; {note}" for note in run.notes))

    for index, (name, design) in enumerate(DESIGNS.items()):
        run, census = directed(name, layers[0], seed + 10 + index, design)
        vx.write_run(run, folder / name, [(0, beats[0])])
        table = census_table(census)
        (folder / name / "README").write_text(
            readme.format(name=name) + f"\nIts one four-node step is set up so that {PURPOSE[name]}. "
            f"Its {run.notes[0]}, so that y lies next to saturation too.\n\n"
            "Sums before rnd, by use, counted by the generator (ties by sign and by the direction in "
            "which they round, ties next to saturation, and sums 2^-16 above or below a tie):\n\n" + table)
        print(f"vectors: eco2_round/{name}: " + "; ".join(run.notes))
        print(table, end="")
