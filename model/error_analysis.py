#!/usr/bin/env python3
# PNC smoother and output error analysis

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pnc_model as model  # noqa: E402

# figures stated by the specification, with their printed decimals
SPEC_GAIN_Q12 = ((3763, -2458), (102, 3277))
SPEC_GAIN = ((0.91875, -0.6), (0.025, 0.8))
SPEC_PEAK_GAINS = ((4.86, 2), (15.32, 2), (0.919, 3), (0.600, 3), (1, 0))
SPEC_BOUND_SUM = (22.70, 2)
SPEC_BOUND_LOG2 = (-20.50, 2)
SPEC_POLE_RADIUS = (0.866, 3)
SPEC_BUDGET = {
    128: (8.89, 0.25, 0.35, 0.44, 0.50, 10.43),
    256: (4.44, 0.25, 0.35, 0.44, 0.50, 5.99),
    512: (2.22, 0.25, 0.35, 0.44, 0.50, 3.77),
}
BUDGET_ROWS = ("Phase step of the table", "Rounding of the table entries", "Table scale 4095/4096",
               "Smoother rounding and slope over 1,608 samples", "Output rounding", "Total")

INPUT_MAGNITUDE = 512 * math.sqrt(2)
LONGEST_SPAN = 1608

failures = []


def check(name, value, expected, decimals):
    """Compare with the specification's figure to the decimals it prints."""
    tolerance = 0.5 * 10 ** -decimals + 1e-9
    if abs(value - expected) > tolerance:
        failures.append("%s: %.6f, the specification gives %s" % (name, value, expected))
        return "MISMATCH"
    return "ok"


# 2x2 matrix arithmetic

def mat_mul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(2)) for j in range(2)] for i in range(2)]


def mat_add(a, b):
    return [[a[i][j] + b[i][j] for j in range(2)] for i in range(2)]


def mat_sub(a, b):
    return [[a[i][j] - b[i][j] for j in range(2)] for i in range(2)]


def transpose(a):
    return [[a[j][i] for j in range(2)] for i in range(2)]


def inverse(a):
    det = a[0][0] * a[1][1] - a[0][1] * a[1][0]
    return [[a[1][1] / det, -a[0][1] / det], [-a[1][0] / det, a[0][0] / det]]


def spectral_norm(a):
    gram = mat_mul(transpose(a), a)
    trace = gram[0][0] + gram[1][1]
    det = gram[0][0] * gram[1][1] - gram[0][1] * gram[1][0]
    return math.sqrt(trace / 2 + math.sqrt(max(trace * trace / 4 - det, 0.0)))


def fmt(matrix):
    return "[[%s, %s], [%s, %s]]" % tuple(str(value) for row in matrix for value in row)


F = [[Fraction(1), Fraction(1)], [Fraction(0), Fraction(1)]]
IDENTITY = [[Fraction(1), Fraction(0)], [Fraction(0), Fraction(1)]]


def steady_state():
    print("Forward filter")
    alpha = Fraction(1, 4)
    beta = Fraction(1, 32)

    # solve the prior covariance for the gains, with a diagonal Q
    p11 = alpha / (1 - alpha)
    p12 = beta * (p11 + 1)
    posterior12 = p12 * (1 - alpha)
    p22 = p12 - posterior12 + beta * p12
    prior = [[p11, p12], [p12, p22]]
    gain = [prior[0][0] / (prior[0][0] + 1), prior[1][0] / (prior[0][0] + 1)]
    posterior = [[prior[i][j] - gain[i] * prior[0][j] for j in range(2)] for i in range(2)]
    predicted = mat_mul(mat_mul(F, posterior), transpose(F))
    noise = mat_sub(prior, predicted)
    print("  prior covariance P      %s" % fmt(prior))
    print("  process noise Q         %s" % fmt(noise))
    print("  gains from P            alpha %s, beta %s" % tuple(gain))
    print("  posterior covariance    %s" % fmt(posterior))
    if noise[0][1] != 0 or noise != [[Fraction(5, 480), 0], [0, Fraction(1, 768)]]:
        failures.append("Q is %s, the specification gives diag(5/480, 1/768)" % fmt(noise))
    if prior != [[Fraction(1, 3), Fraction(1, 24)], [Fraction(1, 24), Fraction(3, 256)]]:
        failures.append("P is %s" % fmt(prior))
    if gain != [alpha, beta]:
        failures.append("gains %s" % gain)

    # iterate the Riccati equation from the identity to confirm the fixed point
    current = [[1.0, 0.0], [0.0, 1.0]]
    q_float = [[float(value) for value in row] for row in noise]
    for _ in range(2000):
        k = [current[0][0] / (current[0][0] + 1), current[1][0] / (current[0][0] + 1)]
        updated = [[current[i][j] - k[i] * current[0][j] for j in range(2)] for i in range(2)]
        f_float = [[1.0, 1.0], [0.0, 1.0]]
        current = mat_add(mat_mul(mat_mul(f_float, updated), transpose(f_float)), q_float)
    k = [current[0][0] / (current[0][0] + 1), current[1][0] / (current[0][0] + 1)]
    print("  Riccati iteration       alpha %.9f, beta %.9f" % tuple(k))
    if abs(k[0] - 0.25) > 1e-9 or abs(k[1] - 1 / 32) > 1e-9:
        failures.append("Riccati iteration converges to %s" % k)

    # loop matrix
    loop = [[(1 - alpha) * F[0][0], (1 - alpha) * F[0][1]],
            [-beta * F[0][0], F[1][1] - beta * F[0][1]]]
    det = loop[0][0] * loop[1][1] - loop[0][1] * loop[1][0]
    trace = loop[0][0] + loop[1][1]
    radius = math.sqrt(float(det))
    complex_poles = trace * trace < 4 * det
    print("  loop matrix             %s" % fmt(loop))
    print("  pole radius             %.4f (%s pair)  %s" % (
        radius, "complex" if complex_poles else "real",
        check("pole radius", radius, *SPEC_POLE_RADIUS)))
    return prior, posterior, loop


def smoother_gain(prior, posterior):
    print("Smoother gain")
    exact = mat_mul(mat_mul(posterior, transpose(F)), inverse(prior))
    quantised = [[round(value * 4096) for value in row] for row in exact]
    print("  G exact                 %s = %s" % (fmt(exact), [[float(v) for v in row] for row in exact]))
    print("  G in Q12                %s" % quantised)
    for i in range(2):
        for j in range(2):
            if quantised[i][j] != SPEC_GAIN_Q12[i][j] or float(exact[i][j]) != SPEC_GAIN[i][j]:
                failures.append("G[%d][%d] = %s" % (i, j, exact[i][j]))
    return [[Fraction(value, 4096) for value in row] for row in SPEC_GAIN_Q12]


def peak_gains(loop, gain, terms=600):
    print("Worst-case peak gains to PHI (impulse responses summed, tail bounded)")
    g1 = gain[0]
    g1_f = [g1[0] + 0, g1[0] + g1[1]]
    taps = [
        [1 - g1_f[0], -g1_f[1]],
        [sum(g1[k] * (IDENTITY[k][j] - mat_mul(gain, F)[k][j]) for k in range(2)) for j in range(2)],
        [sum(g1[k] * gain[k][j] for k in range(2)) for j in range(2)],
    ]
    taps = [[float(value) for value in tap] for tap in taps]
    loop_float = [[float(value) for value in row] for row in loop]

    # powers of the loop matrix
    powers = [[[1.0, 0.0], [0.0, 1.0]]]
    for _ in range(terms + 3):
        powers.append(mat_mul(powers[-1], loop_float))

    # bound the tail with a contracting power
    block = next(index for index in range(1, 100) if spectral_norm(powers[index]) < 0.5)
    block_sum = sum(spectral_norm(powers[index]) for index in range(block))
    tail_norm = spectral_norm(powers[terms]) * block_sum / (1 - spectral_norm(powers[block]))

    results = []
    for source, name in ((0, "forward phase rounding rnd(e, 2)"), (1, "forward rate rounding rnd(e, 5)")):
        total = 0.0
        for lag in range(-2, terms - 2):
            response = 0.0
            for index, tap in enumerate(taps):
                power = lag + index
                if power < 0:
                    continue
                column = [powers[power][0][source], powers[power][1][source]]
                response += tap[0] * column[0] + tap[1] * column[1]
            total += abs(response)
        tail = tail_norm * sum(math.hypot(*tap) for tap in taps)
        results.append(total + tail)
        expected, decimals = SPEC_PEAK_GAINS[source]
        print("  %-40s %.4f (tail below %.1e)  %s"
              % (name, total + tail, tail, check(name, total + tail, expected, decimals)))
    # cross-check by driving an impulse through the filter itself
    for source, total in enumerate(results):
        simulated = impulse_sum(source, [[float(v) for v in row] for row in gain], terms)
        if abs(simulated - total) > 1e-6:
            failures.append("impulse simulation gives %.6f, the sum %.6f" % (simulated, total))
    print("  %-40s agree within 1e-6" % "impulse simulation of both sources")

    backward = [abs(float(gain[0][0])), abs(float(gain[0][1]))]
    names = ("backward phase rounding (G11)", "backward rate rounding (G12)", "final rounding")
    for name, value, (expected, decimals) in zip(names, backward + [1.0], SPEC_PEAK_GAINS[2:]):
        print("  %-40s %.4f  %s" % (name, value, check(name, value, expected, decimals)))
    return results + backward + [1.0]


def impulse_sum(source, gain, terms):
    """Sum of |PHI| after a unit error in t or w, with no measurement input."""
    start = 4
    t = w = 0.0
    states = []
    for step in range(terms + start):
        predicted = t + w
        t = predicted - predicted / 4
        w = w - predicted / 32
        if step == start:
            if source == 0:
                t += 1.0
            else:
                w += 1.0
        states.append((t, w))
    total = 0.0
    for x0, x1, x2 in zip(states, states[1:], states[2:]):
        d1t = x2[0] - x1[0] - x1[1]
        d1w = x2[1] - x1[1]
        s1t = x1[0] + gain[0][0] * d1t + gain[0][1] * d1w
        s1w = x1[1] + gain[1][0] * d1t + gain[1][1] * d1w
        total += abs(x0[0] + gain[0][0] * (s1t - x0[0] - x0[1]) + gain[0][1] * (s1w - x0[1]))
    return total


def phase_bound(gains):
    total = sum(gains)
    bound = total * 2 ** -25
    log2 = math.log2(bound)
    print("PHI error bound")
    print("  sum of peak gains       %.4f  %s" % (total, check("gain sum", total, *SPEC_BOUND_SUM)))
    print("  bound                   %.4f * 2^-25 turn = 2^%.2f turn  %s"
          % (total, log2, check("bound", log2, *SPEC_BOUND_LOG2)))
    print("  margin to 2^-17 turn    %.2f bits" % (-17 - log2))
    return bound


def output_budget(bound, depth):
    print("Output error budget, output LSB, full-scale input of %.1f input LSB" % INPUT_MAGNITUDE)
    amplitude = 2 * INPUT_MAGNITUDE
    columns = {}
    for entries in (128, 256, 512):
        step = amplitude * 2 * math.pi / (8 * entries)
        table_rounding = 0.5 * 1024 / 2048
        scale = amplitude / 4096
        smoother = amplitude * 2 * math.pi * (bound + LONGEST_SPAN * 2 ** -25)
        output = 0.5
        rows = (step, table_rounding, scale, smoother, output)
        columns[entries] = rows + (sum(rows),)
    print("  %-48s %10s %10s %10s" % ("Source", "128", "256", "512"))
    for row, name in enumerate(BUDGET_ROWS):
        cells = []
        for entries in (128, 256, 512):
            value = columns[entries][row]
            status = check("%s at %d entries" % (name, entries), value, SPEC_BUDGET[entries][row], 2)
            cells.append("%.2f%s" % (value, "" if status == "ok" else "!"))
        print("  %-48s %10s %10s %10s" % (name, cells[0], cells[1], cells[2]))
    print("  configured TABLE_DEPTH %d: total %.2f output LSB" % (depth, columns[depth][-1]))

    # not part of the table: the slope constant R is itself rounded
    worst = 0.0
    for length, rate in ((1096, model.RATE_NOMINAL), (1608, model.RATE_LONG)):
        excess = abs(rate - 2 ** 24 / length) / 2 ** 24 * 2 ** 23 * length
        worst = max(worst, amplitude * 2 * math.pi * excess * 2 ** -24)
    print("  note: rounding R adds at most %.2f output LSB at a phase step of half a turn per symbol"
          % worst)
    return columns


def rotation_check(columns, samples=20000):
    """Derotate random samples and compare with an exact rotation by the accumulator's phase."""
    print("Derotator against exact rotation")
    rng = random.Random(7)
    for entries in (128, 256, 512):
        derotator = model.Derotator(entries)
        worst = 0.0
        for _ in range(samples):
            phase = rng.getrandbits(24)
            in_i = rng.choice((-512, 511, rng.randint(-512, 511)))
            in_q = rng.choice((-512, 511, rng.randint(-512, 511)))
            out_i, out_q = derotator.rotate(in_i, in_q, phase)
            angle = 2 * math.pi * phase / 2 ** 24
            exact_i = 2 * (in_i * math.cos(angle) + in_q * math.sin(angle))
            exact_q = 2 * (in_q * math.cos(angle) - in_i * math.sin(angle))
            worst = max(worst, abs(out_i - exact_i), abs(out_q - exact_q))
        limit = sum(columns[entries][index] for index in (0, 1, 2, 4))
        status = "ok" if worst <= limit else "EXCEEDS"
        if worst > limit:
            failures.append("derotator error %.3f above %.3f at %d entries" % (worst, limit, entries))
        print("  %3d entries             worst %.3f output LSB, table rows allow %.3f  %s"
              % (entries, worst, limit, status))


# exact rational version of the quantised smoother

def wrap_exact(value):
    return value - (1 << 24) * math.floor((value + (1 << 23)) / (1 << 24))


def exact_forward(state, phase):
    z = Fraction(phase * 256)
    if state is None:
        return (z, Fraction(0))
    t, w = state
    predicted = t + w
    error = wrap_exact(z - predicted)
    return (predicted + error / 4, w + error / 32)


def exact_phi(x0, x1, x2, gain):
    (g11, g12), (g21, g22) = gain
    d1t = wrap_exact(x2[0] - x1[0] - x1[1])
    d1w = wrap_exact(x2[1] - x1[1])
    s1t = x1[0] + g11 * d1t + g12 * d1w
    s1w = x1[1] + g21 * d1t + g22 * d1w
    d0t = wrap_exact(s1t - x0[0] - x0[1])
    d0w = wrap_exact(s1w - x0[1])
    return x0[0] + g11 * d0t + g12 * d0w


def smoother_check(bound, gain, sequences, length):
    print("Integer smoother against the exact quantised filter")
    limit = bound * 2 ** 24
    rng = random.Random(11)
    worst = 0.0
    for sequence in range(sequences):
        stress = sequence % 4 == 3
        phase = rng.random()
        drift = rng.uniform(-0.01, 0.01)
        integer_states = []
        exact_states = []
        state = model.UNINITIALISED
        exact = None
        for _ in range(length):
            if stress:
                phase += rng.uniform(-0.02, 0.02)
                measured = rng.randint(-32768, 32767) if rng.random() < 0.05 else None
            else:
                phase += drift + rng.gauss(0, 0.002)
                measured = None
            if measured is None:
                measured = model.signed(round((phase + rng.gauss(0, 0.003)) * 65536), 16)
            state = model.forward_update(state, (measured, 1))
            exact = exact_forward(exact, measured)
            integer_states.append(state)
            exact_states.append(exact)
            if len(integer_states) >= 3:
                phi = model.smoothed_phase(*integer_states[-3:])
                reference = exact_phi(*exact_states[-3:], gain)
                difference = abs(float(wrap_exact(phi - reference)))
                worst = max(worst, difference)
    status = "ok" if worst <= limit else "EXCEEDS"
    if worst > limit:
        failures.append("smoother difference %.3f LSB above the bound %.3f LSB" % (worst, limit))
    print("  %d sequences of %d symbols: worst |PHI difference| %.3f LSB, bound %.3f LSB  %s"
          % (sequences, length, worst, limit, status))


def main():
    parser = argparse.ArgumentParser(description="Recompute the design figures of the smoother "
                                                 "and the derotator.")
    parser.add_argument("--depth", type=int, default=256, help="configured TABLE_DEPTH")
    parser.add_argument("--sequences", type=int, default=48)
    parser.add_argument("--length", type=int, default=400)
    arguments = parser.parse_args()

    prior, posterior, loop = steady_state()
    gain = smoother_gain(prior, posterior)
    gains = peak_gains(loop, gain)
    bound = phase_bound(gains)
    columns = output_budget(bound, arguments.depth)
    rotation_check(columns)
    smoother_check(bound, gain, arguments.sequences, arguments.length)

    if failures:
        print("FAIL")
        for failure in failures:
            print("  " + failure)
        return 1
    print("PASS: every figure agrees with the specification")
    return 0


if __name__ == "__main__":
    sys.exit(main())
