import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import mlse_model as model  # noqa: E402


def reference_round(value):
    magnitude = int(abs(value) + Fraction(1, 2))
    return -magnitude if value < 0 else magnitude


def reference_window(samples_i, samples_q, target):
    # Plain Viterbi with unwrapped metrics and a full trace-back.
    a_r, a_i = target
    levels = model.LEVELS
    result = []
    for own, other, sign in ((samples_i, samples_q, -1), (samples_q, samples_i, 1)):
        metrics = [0] * 4
        history = []
        decided = []
        for i in range(128):
            previous_own = own[i - 1] if i else 0
            previous_other = other[i - 1] if i else 0
            y = (1024 * own[i] + a_r * previous_own + sign * a_i * previous_other) // 256
            cross = 0
            if i:
                q = model.slice_index(previous_other)
                cross = reference_round(Fraction(sign * a_i * levels[q], 256))
            new_metrics = []
            selects = []
            for c in range(4):
                candidates = []
                for p in range(4):
                    expected = 4 * levels[c] + reference_round(Fraction(a_r * levels[p], 256))
                    candidates.append((0 if i == 0 else metrics[p])
                                      + model.branch_metric(y - expected - cross))
                best = min(candidates)
                selects.append(candidates.index(best))
                new_metrics.append(best)
            metrics = new_metrics
            history.append(selects)
            if 63 <= i <= 126:
                state = metrics.index(min(metrics))
                for back in range(i, i - 31, -1):
                    state = history[back][state]
                decided.append(state)
        result.append(decided)
    return list(zip(*result))


class SlicerTest(unittest.TestCase):

    def test_thresholds_go_up(self):
        cases = {-64: 0, -33: 0, -32: 1, -1: 1, 0: 2, 31: 2, 32: 3, 63: 3}
        for sample, index in cases.items():
            self.assertEqual(model.slice_index(sample), index, sample)

    def test_gray_code(self):
        word = model.pack_decisions([(0, 1), (2, 3)] + [(0, 0)] * 6)
        self.assertEqual(word & 0xF, 0b01 << 2 | 0b00)
        self.assertEqual(word >> 4 & 0xF, 0b10 << 2 | 0b11)

    def test_slicer_error(self):
        self.assertEqual(model.slicer_error(0), -16)
        self.assertEqual(model.slicer_error(-33), 15)
        self.assertEqual(model.slicer_error(-32), -16)


class ArithmeticTest(unittest.TestCase):

    def test_rnd_ties_away_from_zero(self):
        self.assertEqual(model.rnd(1, 2), 1)
        self.assertEqual(model.rnd(-1, 2), -1)
        self.assertEqual(model.rnd(6, 4), 2)
        self.assertEqual(model.rnd(-6, 4), -2)
        self.assertEqual(model.rnd(5, 4), 1)
        self.assertEqual(model.rnd(-5, 4), -1)
        self.assertEqual(model.rnd(-384, 256), -2)
        rng = random.Random(7)
        for _ in range(2000):
            n = rng.randint(-100000, 100000)
            d = rng.randint(1, 3000)
            self.assertEqual(model.rnd(n, d), reference_round(Fraction(n, d)))

    def test_constants(self):
        constants = model.make_constants(8, 128)
        self.assertEqual(constants.expected[0][3], 4 * 48 - 2)  # -1.5 rounds to -2
        self.assertEqual(constants.expected[1][0], -192 - 1)  # -0.5 rounds to -1
        self.assertEqual(constants.cross_i[3], -24)
        self.assertEqual(constants.cross_q[0], -24)

    def test_table_word_layout(self):
        word_i, word_q = model.table_words(-1, 5)
        self.assertEqual(word_i >> 240, 0xFFF)
        self.assertEqual(word_q >> 240, 5)
        self.assertEqual(word_i & 0xFFF, (4 * -48 + 0) & 0xFFF)

    def test_branch_metric_saturates(self):
        self.assertEqual(model.branch_metric(255), 240)
        self.assertEqual(model.branch_metric(-255), 240)
        self.assertEqual(model.branch_metric(256), 255)
        self.assertEqual(model.branch_metric(-2240), 255)
        self.assertEqual(model.branch_metric(128), 64)

    def test_quantize(self):
        self.assertEqual(model.quantize(12345, 0), 0)
        self.assertEqual(model.quantize(0, 0), 0)
        self.assertEqual(model.quantize(100, 100), 1024)
        self.assertEqual(model.quantize(-100, 100), -1024)
        self.assertEqual(model.quantize(200, 100), 2047)
        self.assertEqual(model.quantize(-200, 100), -2048)
        self.assertEqual(model.quantize(1, 2048), 1)
        self.assertEqual(model.quantize(-1, 2048), -1)
        self.assertEqual(model.quantize(10 ** 9, 1), 2047)
        rng = random.Random(11)
        for _ in range(2000):
            r0 = rng.randint(1, 1 << 21)
            n = rng.randint(-3 * r0, 3 * r0)
            expected = max(-2048, min(2047, reference_round(Fraction(1024 * n, r0))))
            self.assertEqual(model.quantize(n, r0), expected)

    def test_solver_zero_energy(self):
        self.assertEqual(model.solve([(0, 0, 0, 0)] * 64), (0, 0, 0, (0, 0)))
        self.assertEqual(model.solve([(100, 100, -50, 25)] * 64)[3], (256, -128))


class CompareSelectTest(unittest.TestCase):

    def test_modulo_compare(self):
        self.assertTrue(model.metric_less(1020, 5))
        self.assertFalse(model.metric_less(5, 1020))
        self.assertFalse(model.metric_less(7, 7))

    def test_tournament_ties_to_lowest(self):
        self.assertEqual(model.tournament([100, 100, 50, 50]), 2)
        self.assertEqual(model.tournament([7, 3, 3, 9]), 1)
        self.assertEqual(model.tournament([1023, 4, 1000, 1022]), 2)

    def test_first_step_by_hand(self):
        # Target 0 and r = 10: y = 40, u = 29, 13, 3, 19 for c = 0..3.
        constants = model.make_constants(0, 0)
        y = (1024 * 10) >> 8
        branch = [[model.branch_metric(y - constants.expected[p][c]) for c in range(4)]
                  for p in range(4)]
        metrics, selects = model.acs_step([0, 0, 0, 0], branch)
        self.assertEqual(metrics, [210, 42, 2, 90])
        self.assertEqual(selects, [0, 0, 0, 0])

    def test_wrapped_step_by_hand(self):
        branch = [[64, 0, 100, 240], [0, 64, 240, 255], [64, 0, 0, 64], [240, 64, 0, 0]]
        metrics, selects = model.acs_step([1000, 1020, 40, 60], branch)
        # Unwrapped, 40 and 60 stand for 1064 and 1084.
        self.assertEqual(selects, [1, 0, 2, 3])
        self.assertEqual(metrics, [1020, 1000, 40, 60])


class DetectorTest(unittest.TestCase):

    def test_against_plain_viterbi(self):
        rng = random.Random(3)
        for trial in range(12):
            target = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
            if trial % 3 == 0:
                samples = [(rng.randint(-64, 63), rng.randint(-64, 63)) for _ in range(128)]
            else:
                samples = [(max(-64, min(63, rng.choice(model.LEVELS) + rng.randint(-20, 20))),
                            max(-64, min(63, rng.choice(model.LEVELS) + rng.randint(-20, 20))))
                           for _ in range(128)]
            samples_i = [s[0] for s in samples]
            samples_q = [s[1] for s in samples]
            decisions, _ = model.detect_window(samples_i, samples_q, target)
            self.assertEqual(decisions, reference_window(samples_i, samples_q, target))

    def test_clean_levels_decide_exactly(self):
        rng = random.Random(5)
        words = [[(rng.choice(model.LEVELS), rng.choice(model.LEVELS)) for _ in range(8)]
                 for _ in range(40)]
        result = model.run(words, (300, -200))
        expected = [model.pack_decisions([(model.slice_index(i), model.slice_index(q))
                                          for i, q in word]) for word in words]
        self.assertEqual(len(result.output_words), 32)
        self.assertEqual(result.output_words, expected[:32])

    def test_word_packing(self):
        symbols = [(-64, 63), (1, -1), (0, 0), (5, -7), (63, -64), (-1, 1), (2, 3), (-3, -2)]
        word = model.pack_word(symbols)
        self.assertEqual(word & 0x3FFF, 0x40 | 0x3F << 7)
        self.assertEqual(model.unpack_word(word), symbols)
        self.assertEqual(model.run([word] * 12).output_words, model.run([symbols] * 12).output_words)

    def test_statistics_start_from_index_31(self):
        samples_i = [0] * 31 + [20] + [16] * 96
        samples_q = [16] * 128
        self.assertEqual(model.window_statistics(samples_i, samples_q), (0, 0, 0, 0))
        samples_i[31] = 21
        samples_i[32] = 18
        samples_q[31] = 19
        self.assertEqual(model.window_statistics(samples_i, samples_q), (4, 0, 10, -6))


class FreezeTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        rng = random.Random(9)

        def sample():
            return max(-64, min(63, rng.choice(model.LEVELS) + round(rng.gauss(0.0, 6.0))))

        words = [[(sample(), sample()) for _ in range(8)] for _ in range(2100)]
        cls.words = words
        cls.a_init = (200, -100)
        cls.loaded = model.run(words, cls.a_init)
        cls.held = model.run(words, cls.a_init, (1, 0, 1))

    def test_four_periods_solved(self):
        self.assertEqual(len(self.loaded.periods), 4)

    def test_solver_ignores_freeze(self):
        for loaded, held in zip(self.loaded.periods, self.held.periods):
            self.assertEqual((loaded.r0, loaded.r1r, loaded.r1i, loaded.target), (held.r0, held.r1r, held.r1i, held.target))
        self.assertEqual([p.held for p in self.held.periods], [True, False, True, False])
        self.assertEqual([p.held for p in self.loaded.periods], [False] * 4)

    def test_held_generation_keeps_the_one_before(self):
        targets = [p.target for p in self.loaded.periods]
        self.assertNotIn(self.a_init, targets)
        self.assertNotEqual(targets[1], targets[3])
        self.assertEqual(self.loaded.generation_targets[:7], [self.a_init] * 3 + targets)
        self.assertEqual(self.held.generation_targets[:7],
                         [self.a_init] * 4 + [targets[1], targets[1], targets[3]])

    def test_decisions_follow_the_generation(self):
        symbols = model.words_to_symbols(self.words)
        samples_i = [s[0] for s in symbols]
        samples_q = [s[1] for s in symbols]
        for block in self.held.sub_blocks:
            target = self.held.generation_targets[block.generation]
            self.assertEqual(block.target, target)
            if block.index % 37 == 0 or block.generation == 3:
                decisions, _ = model.detect_sub_block(samples_i, samples_q, block.index, target)
                self.assertEqual(block.decisions, decisions)
        first = 3 * 64 * 8
        self.assertEqual(self.held.output_words[:first], self.loaded.output_words[:first])
        self.assertNotEqual(self.held.output_words[first:first + 512], self.loaded.output_words[first:first + 512])

    def test_no_freeze_is_the_release(self):
        self.assertEqual(model.run(self.words, self.a_init, (0, 0, 0, 0)).output_words, self.loaded.output_words)


if __name__ == "__main__":
    unittest.main()
