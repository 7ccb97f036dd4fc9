# eldfell-pce model tests

import contextlib
import filecmp
import io
import math
import os
import random
import tempfile
import unittest
from fractions import Fraction
from unittest import mock

import gen_cases
import pce_model as model
from pce_model import Commit, Config, PeriodState


def quiet_generate(out_dir, fd_taps, names=None):
    with contextlib.redirect_stdout(io.StringIO()):
        gen_cases.generate(out_dir, fd_taps, names)


def samples_of(words):
    samples = []
    for word in words:
        for sample in model.split_pair(word):
            samples.append(model.unpack_sample(sample))
    return samples


def random_words(seed, count):
    rng = random.Random(seed)
    return [rng.getrandbits(64) for _ in range(count)]


def first_mismatch(got, expected):
    for index, (a, b) in enumerate(zip(got, expected)):
        if a != b:
            return index
    return None if len(got) == len(expected) else min(len(got), len(expected))


def shifted(samples, i, shift):
    return samples[i - shift] if i - shift >= 0 else (0, 0, 0, 0)


def coefficient_ties(pairs, events, fd_taps):
    # exact ties whose upward rounding would give another entry
    ties = []
    for number, (segment_pairs, commits) in enumerate(model.split_segments(pairs, events)):
        n_periods = len(segment_pairs) // model.PERIOD_PAIRS
        states = model.period_states(n_periods, commits, fd_taps)
        for period, state in enumerate(states[:-1], start=1):
            for entry, value in enumerate(model.coefficient_sums(state.q, state.phi)):
                quotient = value >> 17
                tie = value - (quotient << 17) == 1 << 16
                if tie and model.sat(quotient, 12) != model.sat(quotient + 1, 12):
                    ties.append((number, period, model.ENTRY_NAMES[entry]))
    return ties


def ties_up_coef(entries):
    # coef() with the named entries rounded half up
    exact = model.coef

    def coef(q, phi):
        matrix = exact(q, phi)
        for entry, value in enumerate(model.coefficient_sums(q, phi)):
            if model.ENTRY_NAMES[entry] in entries:
                matrix[entry] = model.sat((value + (1 << 16)) >> 17, 12)
        return matrix
    return coef


def sx4(b):
    # two's complement reading of a nibble, -8 to 7
    b &= 0xF
    return b - 16 if b & 8 else b


def nibble_sums(seed):
    # Sum the walk and the three drift angles over the cycle, sampled once a period as in the block
    walk = 0
    angles = [0, 0, 0]
    states = set()
    v = seed
    for _ in range(65535):
        states.add(v)
        walk += model.walk(v, 1)
        for k, angle in enumerate(model.drift_angles(v, 1)):
            angles[k] += angle
        v = model.lfsr8(v)
    return len(states), v, walk, angles


class ArithmeticTest(unittest.TestCase):

    def test_rhe_ties_to_even(self):
        cases = {(1, 1): 0, (3, 1): 2, (5, 1): 2, (-1, 1): 0, (-3, 1): -2, (-5, 1): -2,
                 (6, 2): 2, (10, 2): 2, (14, 2): 4, (-6, 2): -2, (-10, 2): -2,
                 (5, 2): 1, (7, 2): 2, (-7, 2): -2, (-5, 2): -1}
        for (v, s), expected in cases.items():
            self.assertEqual(model.rhe(v, s), expected, f"rhe({v}, {s})")

    def test_rhe_matches_exact_rounding(self):
        # round() of a Fraction rounds half to even
        for s in (1, 2, 3, 10, 11, 17, 18):
            for v in list(range(-600, 601)) + [random.Random(s).randint(-2 ** 40, 2 ** 40) for _ in range(500)]:
                self.assertEqual(model.rhe(v, s), round(Fraction(v, 2 ** s)), f"rhe({v}, {s})")

    def test_saturation(self):
        self.assertEqual(model.sat(200, 8), 127)
        self.assertEqual(model.sat(-200, 8), -128)
        self.assertEqual(model.sat(-128, 8), -128)
        self.assertEqual(model.sat(512, 10), 511)
        self.assertEqual(model.sat(2048, 12), 2047)
        self.assertEqual(model.symsat18(1 << 17), (1 << 17) - 1)
        self.assertEqual(model.symsat18(-(1 << 17)), -((1 << 17) - 1))
        self.assertEqual(model.symsat18(-5), -5)

    def test_ones4(self):
        self.assertEqual([model.ones4(b) for b in (0, 7, 8, 14, 15)], [0, 7, -7, -1, 0])


class SineTest(unittest.TestCase):

    def test_table(self):
        self.assertEqual(len(model.SINE_TABLE), 64)
        self.assertEqual(model.SINE_TABLE[0], 0)
        self.assertEqual(model.SINE_TABLE[16], 783)
        self.assertEqual(model.SINE_TABLE[32], 1447)
        self.assertEqual(model.SINE_TABLE[63], 2046)
        for i in range(64):
            exact = 2047 * math.sin(2 * math.pi * i / 256)
            self.assertGreater(abs(exact % 1 - 0.5), 1e-4, "no entry near a rounding tie")
            self.assertLessEqual(abs(model.SINE_TABLE[i] - exact), 0.5)

    def test_quadrants(self):
        self.assertEqual(model.sin8(64), 2047)
        self.assertEqual(model.sin8(192), -2047)
        self.assertEqual(model.sin8(128), 0)
        self.assertEqual(model.cos8(0), 2047)
        self.assertEqual(model.cos8(128), -2047)
        for j in range(256):
            self.assertEqual(model.sin8(j), -model.sin8(j + 128))
            self.assertEqual(model.sin8(64 - (j % 64)), model.sin8(64 + (j % 64)))
            self.assertEqual(model.cos8(j), model.sin8(j + 64))


class LfsrTest(unittest.TestCase):

    def test_maximal_length(self):
        v = model.DEFAULT_DRIFT_SEED
        seen = 0
        while True:
            v = model.lfsr(v)
            seen += 1
            self.assertNotEqual(v, 0, "LFSR reached zero")
            if v == model.DEFAULT_DRIFT_SEED:
                break
        self.assertEqual(seen, 65535)

    def test_lfsr8_is_eight_steps(self):
        v = 0x1234
        w = v
        for _ in range(8):
            w = model.lfsr(w)
        self.assertEqual(model.lfsr8(v), w)

    def test_nibbles_zero_mean(self):
        for seed in (model.DEFAULT_PHASE_SEED, model.DEFAULT_DRIFT_SEED):
            count, last, walk, angles = nibble_sums(seed)
            print(f"\nseed 0x{seed:04X}: {count} states, walk sum {walk}, angle sums {angles}", flush=True)
            self.assertEqual((count, last), (65535, seed), "lfsr8 misses part of the cycle")
            self.assertEqual(walk, 0, "walk has a mean")
            self.assertEqual(angles, [0, 0, 0], "a drift angle has a mean")

        # read as two's complement, each nibble averages -1/2
        with mock.patch.object(model, "ones4", sx4):
            _, _, walk, angles = nibble_sums(model.DEFAULT_DRIFT_SEED)
        print(f"two's complement: walk sum {walk}, angle sums {angles}", flush=True)
        self.assertEqual([walk] + angles, [-32768] * 4)

    def test_zero_seed_replaced_r16(self):
        self.assertEqual(model.lfsr(0), 0, "an unfixed zero seed would stick")
        self.assertEqual(model.fix_drift_seed(0), 0xACE1)
        self.assertEqual(model.fix_phase_seed(0), 0x5EED)
        self.assertEqual(model.fix_drift_seed(0x1234), 0x1234)

        cfg = Config(drift_seed=0, phase_seed=0, drift_step=6)
        state = model.boundary_step(PeriodState(), model.default_config(), cfg)
        self.assertEqual((state.drift_lfsr, state.phase_lfsr), (0xACE1, 0x5EED))

    def test_zero_seed_run_r16(self):
        pairs = random_words(16, 600)
        zero = [Commit(8, Config(drift_seed=0, phase_seed=0, drift_step=6, phase_walk=2))]
        default = [Commit(8, Config(drift_step=6, phase_walk=2))]
        other = [Commit(8, Config(drift_seed=0x0001, phase_seed=0x0002, drift_step=6, phase_walk=2))]
        self.assertIsNone(first_mismatch(model.run_segment(pairs, zero), model.run_segment(pairs, default)))
        self.assertNotEqual(model.run_segment(pairs, zero), model.run_segment(pairs, other))

        states = model.period_states(600 // 8, zero)
        for state in states:
            self.assertNotEqual(state.drift_lfsr, 0)
            self.assertNotEqual(state.phase_lfsr, 0)


class DriftTest(unittest.TestCase):

    def test_newton_overflow_case_r7(self):
        q0 = (131071, 0, 0, 0)
        self.assertEqual(model.newton_factor(q0), 131073)
        self.assertEqual(model.rhe(131071 * 131073, 17), 131072, "unsaturated result would wrap")
        self.assertEqual(model.newton_step(q0), q0)

    def test_identity_holds_r7(self):
        states = model.period_states(1001)
        for k, state in enumerate(states):
            self.assertEqual(state.q, (131071, 0, 0, 0), f"period {k}")
            self.assertEqual(state.matrix, model.IDENTITY_MATRIX, f"period {k}")
            self.assertEqual(state.phi, 0)

    def test_largest_step_r7(self):
        # tolerance on the norm: 2^-15, four LSBs of Q1.17
        tolerance = 2.0 ** -15
        cfg = Config(drift_step=8, phase_walk=8)
        state = PeriodState()
        worst = 0.0
        for k in range(20000):
            previous = state.q
            factor = model.newton_factor(previous)
            self.assertTrue(-(1 << 18) <= factor < (1 << 18), "Newton factor fits 19 bits")
            state = model.boundary_step(state, cfg, cfg if k == 0 else None)
            for before, after in zip(previous, state.q):
                self.assertLessEqual(abs(after), model.COMPONENT_MAX)
                self.assertLess(abs(after - before), 1 << 12, f"component wrapped at period {k}")
            norm = math.sqrt(sum(c * c for c in state.q)) / 2 ** 17
            worst = max(worst, abs(norm - 1))
        self.assertLess(worst, tolerance, f"norm error {worst}")

    def test_rotation_terms(self):
        x, y, z = model.drift_angles(0x0F87, 3)
        self.assertEqual((x, y, z), (7 * 4, -7 * 4, 0))
        self.assertEqual(model.drift_angles(0xFFFF, 0), (0, 0, 0))

    def test_phase_step(self):
        self.assertEqual(model.phase_step(0xFFF0, 0x0020, 0, 0), 0x0010)
        self.assertEqual(model.phase_step(0x0000, 0, 8, 0x000F), 0x0000)
        self.assertEqual(model.phase_step(0x0000, 0, 8, 0x0008), (-7 << 7) & 0xFFFF)
        self.assertEqual(model.phase_step(0x0100, 0x0010, 1, 0x0007), 0x0117)


class CoefTest(unittest.TestCase):

    def test_identity(self):
        self.assertEqual(model.coef((131071, 0, 0, 0), 0), list(model.IDENTITY_MATRIX))

    def test_quarter_turn(self):
        self.assertEqual(model.coef((131071, 0, 0, 0), 0x4000), [0, 2047, 0, 0, 0, 0, 0, 2047])

    def test_saturates_to_12_bits(self):
        matrix = model.coef((131071, 131071, 0, 0), 0x2000)
        self.assertEqual(matrix, [0, 2047, 0, 0, 0, 0, 2047, 0])

    def test_bus_order(self):
        self.assertEqual(model.matrix_bus(model.IDENTITY_MATRIX), 2047 | (2047 << 72))
        self.assertEqual(model.matrix_bus((0, 0, 0, 0, 0, 0, 0, -1)), 0xFFF << 84)


class RotatorTest(unittest.TestCase):

    def test_identity_passes_every_input(self):
        for v in range(-128, 128):
            sample = model.pack_sample(v, -v - 1, v, v)
            self.assertEqual(model.rotate(model.IDENTITY_MATRIX, sample), (v, -v - 1, v, v))

    def test_saturates_to_10_bits(self):
        matrix = (-2048, 2047, -2048, 2047, 0, 0, 0, 0)
        sample = model.pack_sample(-128, -128, -128, -128)
        self.assertEqual(model.rotate(matrix, sample)[0], 511)

    def test_complex_product(self):
        matrix = (0, 2047, 0, 0, 0, 0, 2047, 0)
        self.assertEqual(model.rotate(matrix, model.pack_sample(10, 20, 30, 40)), (-20, 10, 30, 40))


class DelayLineTest(unittest.TestCase):

    def test_word_layout(self):
        word = model.delay_word((1, -1), (-512, 511), (3, 4))
        self.assertEqual(word & 0xFFFFF, 1 | (0x3FF << 10))
        self.assertEqual((word >> 20) & 0xFFFFF, 0x200 | (0x1FF << 10))
        self.assertEqual(word >> 40, 3 | (4 << 10))
        self.assertLess(word, 1 << 60)

    def test_delay_bound_509(self):
        self.assertEqual(model.delay_offset(509), 254)
        self.assertEqual(model.delay_offset(508), 254)
        self.assertEqual(model.delay_offset(510), 255)
        with self.assertRaises(ValueError):
            Config(delay_x=510)
        with self.assertRaises(ValueError):
            Config(delay_y=511)

        # read address registered at E_(p+4), read at E_(p+5) while word p+1 is written
        for offset in range(256):
            for p in range(300):
                clash = (p - offset) % 256 == (p + 1) % 256
                self.assertEqual(clash, offset == 255, f"offset {offset}")

        # fill count including pair p's own word, saturating at 255
        for offset in range(255):
            for p in range(600):
                self.assertEqual(min(p + 1, 255) > offset, p - offset >= 0)

    def test_read_any_delay(self):
        rng = random.Random(5)
        samples = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(2 * 600)]
        words = model.delay_words(samples)
        for delay in (0, 1, 2, 3, 100, 101, 508, 509):
            for p in range(600):
                expected = tuple(samples[i - delay] if i - delay >= 0 else (0, 0) for i in (2 * p, 2 * p + 1))
                self.assertEqual(model.delay_read(words, p, delay), expected, f"delay {delay} pair {p}")

    def test_delay_max_output(self):
        pairs = random_words(509, 700)
        commits = [Commit(8, Config(delay_x=509, delay_y=509))]
        inputs = samples_of(pairs)
        outputs = samples_of(model.run_segment(pairs, commits))
        for i in range(2 * 8, len(outputs)):
            self.assertEqual(outputs[i], shifted(inputs, i, 509 + 1), f"sample {i}")

    def test_delay_change_one_pointer_r4(self):
        pairs, events = gen_cases.case_delay_change(3)
        commits = [Commit(event.index, event.config) for event in events]
        trace = model.simulate_segment(pairs, commits, 3)
        for p in range(len(pairs)):
            delay_x = model.delay_config(commits, 3, p).delay_x
            delay_y = model.delay_config(commits, 3, p).delay_y
            for lane in (0, 1):
                i = 2 * p + lane
                self.assertEqual(trace.delayed_x[p][lane], trace.rotated_x[i - delay_x] if i >= delay_x else (0, 0))
                self.assertEqual(trace.delayed_y[p][lane], trace.rotated_y[i - delay_y] if i >= delay_y else (0, 0))


class StreamTest(unittest.TestCase):

    def test_bypass_identity(self):
        pairs = random_words(1, 400)
        for fd_taps in range(2, 6):
            shift = model.centre_tap(fd_taps)
            inputs = samples_of(pairs)
            outputs = samples_of(model.run_segment(pairs, (), fd_taps))
            self.assertEqual(len(outputs), 2 * (400 - 10))
            for i, sample in enumerate(outputs):
                self.assertEqual(sample, shifted(inputs, i, shift), f"FD_TAPS {fd_taps} sample {i}")

    def test_unit_centre_tap_aligns_axes_r15(self):
        rng = random.Random(15)
        pairs = []
        for _ in range(500):
            samples = []
            for _ in range(2):
                i, q = rng.randint(-128, 127), rng.randint(-128, 127)
                samples.append(model.pack_sample(i, q, i, q))
            pairs.append(model.join_pair(*samples))
        inputs = samples_of(pairs)
        for fd_taps in range(2, 6):
            shift = model.centre_tap(fd_taps)
            for delay in (0, 1, 6, 37):
                commits = [Commit(8, Config(fd_taps=fd_taps, delay_x=delay, delay_y=delay))]
                outputs = samples_of(model.run_segment(pairs, commits, fd_taps))
                for i, (xi, xq, yi, yq) in enumerate(outputs):
                    self.assertEqual((yi, yq), (xi, xq), f"FD_TAPS {fd_taps} delay {delay} sample {i}")
                    if i >= 2 * 8:
                        expected = shifted(inputs, i, delay + shift)
                        self.assertEqual((xi, xq), expected[:2], f"FD_TAPS {fd_taps} delay {delay} sample {i}")

    def test_fir_sum(self):
        taps = (-300, 1100, 250)
        pairs = random_words(3, 100)
        trace = model.simulate_segment(pairs, [Commit(8, Config(taps=taps))], 3)
        u = [(0, 0)] * 2 + [s for pair in trace.delayed_y for s in pair]
        for p in range(1, 90):
            expected = []
            for i in (2 * p, 2 * p + 1):
                acc = [sum(h * u[2 + i - k][part] for k, h in enumerate(taps)) for part in (0, 1)]
                expected.append(tuple(model.sat(round(Fraction(a, 1024)), 8) for a in acc))
            got = samples_of([trace.computed[p]])
            self.assertEqual([s[2:] for s in got], expected, f"pair {p}")

    def test_segment_output_count(self):
        for n in (10, 11, 57, 300):
            self.assertEqual(len(model.run_segment([0] * n)), n - 10)


class CommitTimingTest(unittest.TestCase):

    def setUp(self):
        self.pairs = random_words(7, 200)

    def test_delay_first_pair(self):
        commits = [Commit(16, Config(delay_x=3, delay_y=8))]
        trace = model.simulate_segment(self.pairs, commits)
        for p in range(100):
            delay = 3 if p >= 16 - 4 else 0
            self.assertEqual(trace.delayed_x[p][0], trace.rotated_x[2 * p - delay], f"pair {p}")

    def test_tap_first_pair(self):
        before = model.run_segment(self.pairs)
        after = model.run_segment(self.pairs, [Commit(24, Config(taps=(512, 0, 512)))])
        first = [p for p in range(len(before)) if before[p] != after[p]][0]
        self.assertEqual(first, 24 - 7)

    def test_drift_fields_first_pair(self):
        for r in (8, 24):
            schedule = model.matrix_schedule(200, [Commit(r, Config(drift_step=8, phase_inc=0x0800))])
            first = [k for k, m in enumerate(schedule) if m != model.IDENTITY_MATRIX][0]
            self.assertEqual(8 * first, r + 16)

    def test_seed_first_pair(self):
        base = Commit(8, Config(drift_step=8, phase_walk=8, drift_seed=0x1111, phase_seed=0x2222))
        reseed = Commit(16, Config(drift_step=8, phase_walk=8, drift_seed=0x3333, phase_seed=0x4444))
        a = model.matrix_schedule(200, [base])
        b = model.matrix_schedule(200, [base, reseed])
        first = [k for k in range(len(a)) if a[k] != b[k]][0]
        self.assertEqual(8 * first, 16 + 16)

    def test_lanes_switch_together(self):
        pairs, events = gen_cases.case_matrix(3)
        commits = [Commit(event.index, event.config) for event in events]
        trace = model.simulate_segment(pairs, commits, 3)
        changes = [i for i in range(1, len(trace.rotated_x))
                   if (trace.rotated_x[i], trace.rotated_y[i]) != (trace.rotated_x[i - 1], trace.rotated_y[i - 1])]
        self.assertGreater(len(changes), 80)
        for i in changes:
            self.assertEqual(i % 16, 0, f"rotated sample {i} changed inside a period")
        for p in range(len(pairs)):
            matrix = trace.matrices[p // 8]
            for lane, sample in enumerate(model.split_pair(pairs[p])):
                xo_i, xo_q, yo_i, yo_q = model.rotate(matrix, sample)
                self.assertEqual(trace.rotated_x[2 * p + lane], (xo_i, xo_q))
                self.assertEqual(trace.rotated_y[2 * p + lane], (yo_i, yo_q))
        for p in (0, 7, 8, 9, 63, 64, 700):
            self.assertEqual(model.matrix_for_pair(p, commits), trace.matrices[p // 8])

        # output samples change only where the centre offset moves a period start
        outputs = samples_of(trace.outputs)
        for i in range(1, len(outputs)):
            if outputs[i] != outputs[i - 1]:
                self.assertEqual(i % 16, model.centre_tap(3), f"output sample {i}")


class CaseTest(unittest.TestCase):

    def test_segments_restart(self):
        pairs, events = gen_cases.case_resets(3)
        outputs = model.run_case(pairs, events, 3)
        self.assertEqual(len(outputs), 290 + 247 + 390)
        self.assertIsNone(first_mismatch(outputs[290:290 + 247], model.run_segment(pairs[300:557])))

    def test_trailing_full_response(self):
        pairs, events = gen_cases.case_trailing(3)
        outputs = model.run_case(pairs, events, 3)
        longer = model.run_case(pairs + [0] * 60, events, 3)
        self.assertIsNone(first_mismatch(longer[:len(outputs)], outputs))
        self.assertTrue(all(word == 0 for word in longer[len(outputs):]))

    def test_trailing_count_is_exact(self):
        useful = random_words(4, 300)
        for fd_taps in range(2, 6):
            for delay in (0, 1, 508, 509):
                trailing = gen_cases.trailing_pairs(delay, fd_taps)
                commits = [Commit(8, Config(fd_taps=fd_taps, delay_x=delay // 3, delay_y=delay,
                                            taps=gen_cases.fractional_taps(fd_taps, 0.3)))]
                pairs = useful + [0] * (trailing + 40)

                # flip the sign bits of the last useful Y sample and find where it leaves
                marked = list(pairs)
                marked[299] ^= 0x8080 << 48
                plain = model.run_segment(pairs, commits, fd_taps)
                changed = model.run_segment(marked, commits, fd_taps)
                differ = [p for p in range(len(plain)) if plain[p] != changed[p]]
                self.assertEqual(differ[-1], 300 + trailing - 10 - 1, f"FD_TAPS {fd_taps} delay {delay}")

    def test_drift_rounding_coefficient_ties(self):
        fd_taps = gen_cases.DEFAULT_TAPS
        pairs, events = gen_cases.case_drift_rounding(fd_taps)
        ties = coefficient_ties(pairs, events, fd_taps)
        print(f"\ndrift_rounding coefficient ties (segment, period, entry): {ties}", flush=True)
        row_one = model.ENTRY_NAMES[:4]
        row_two = model.ENTRY_NAMES[4:]
        self.assertTrue(any(name in row_two for _, _, name in ties), "no tie in J21 or J22")
        self.assertTrue(any(name in row_one for _, _, name in ties), "no tie in J11 or J12")
        self.assertTrue(all(period <= 6 for _, period, _ in ties), "a tie comes late in its segment")

        # rounding those ties up must change the output
        expected = model.run_case(pairs, events, fd_taps)
        for names in (row_one, row_two):
            with mock.patch.object(model, "coef", ties_up_coef(names)):
                changed = model.run_case(pairs, events, fd_taps)
            differ = sum(a != b for a, b in zip(changed, expected))
            print(f"ties of {names[0][:3]} and {names[2][:3]} rounded up: {differ} output pairs change", flush=True)
            self.assertGreater(differ, 0, f"ties of {names} do not reach the output")

    def test_coefficient_tie_check_fails_without_ties(self):
        # The first seven segments hold no coefficient tie, so both checks must come up empty.
        fd_taps = gen_cases.DEFAULT_TAPS
        pairs, events = gen_cases.case_drift_rounding(fd_taps)
        resets = [k for k, event in enumerate(events) if event.kind == "core_reset"]
        length = sum(event.index for event in events[:resets[6] + 1] if event.kind == "core_reset")
        pairs = pairs[:length]
        events = events[:resets[6]]
        self.assertEqual(coefficient_ties(pairs, events, fd_taps), [])
        expected = model.run_case(pairs, events, fd_taps)
        with mock.patch.object(model, "coef", ties_up_coef(model.ENTRY_NAMES)):
            self.assertEqual(model.run_case(pairs, events, fd_taps), expected)

    def test_drift_saturation_reaches_the_limit(self):
        fd_taps = gen_cases.DEFAULT_TAPS
        pairs, events = gen_cases.case_drift_saturation(fd_taps)
        boundaries = gen_cases.saturating_boundaries(pairs, events, fd_taps)
        print(f"\ndrift_saturation saturating boundaries: {boundaries}", flush=True)
        self.assertTrue(boundaries, "no Newton step of b, c or d reaches the saturation")

        # wrapping instead of saturating must change the output
        expected = model.run_case(pairs, events, fd_taps)
        with mock.patch.object(model, "newton_step", gen_cases.newton_wrapping):
            changed = model.run_case(pairs, events, fd_taps)
        self.assertNotEqual(changed, expected, "the saturation does not reach the output")

    def test_generator_reproducible(self):
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            quiet_generate(first, gen_cases.DEFAULT_TAPS)
            quiet_generate(second, gen_cases.DEFAULT_TAPS)
            names = sorted(os.listdir(first))
            self.assertEqual(len(names), 3 * len(gen_cases.CASES))
            match, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
            self.assertEqual(mismatch + errors, [])

            stored = gen_cases.DEFAULT_OUT
            match, mismatch, errors = filecmp.cmpfiles(first, stored, names, shallow=False)
            self.assertEqual(mismatch + errors, [], "tests/cases differ from the generator")

    def test_stored_cases(self):
        stored = gen_cases.DEFAULT_OUT
        total = 0
        for name in gen_cases.CASES:
            for kind in ("in", "out", "cmd"):
                path = os.path.join(stored, f"{name}.{kind}.hex")
                total += os.path.getsize(path)
                with open(path) as handle:
                    self.assertEqual(handle.readline().rstrip("\n"), gen_cases.HEADER)
            pairs, events, outputs, fd_taps = gen_cases.load_case(stored, name)
            mismatch = first_mismatch(model.run_case(pairs, events, fd_taps), outputs)
            self.assertIsNone(mismatch, f"{name}: first mismatch at output pair {mismatch}")
        self.assertLess(total, 3 * 1024 * 1024)

    def test_every_tap_count(self):
        with tempfile.TemporaryDirectory() as directory:
            for fd_taps in (2, 4, 5):
                quiet_generate(directory, fd_taps)
                for name in gen_cases.CASES:
                    pairs, events, outputs, stored_taps = gen_cases.load_case(directory, name)
                    self.assertEqual(stored_taps, fd_taps)
                    mismatch = first_mismatch(model.run_case(pairs, events, fd_taps), outputs)
                    self.assertIsNone(mismatch, f"{name} at FD_TAPS {fd_taps}: output pair {mismatch}")


if __name__ == "__main__":
    unittest.main()
