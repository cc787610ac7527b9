import contextlib
import io
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import gen_cases  # noqa: E402
import schedule  # noqa: E402


def run_quietly(function, argv):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        code = function(argv)
    return code, output.getvalue()


class ScheduleTest(unittest.TestCase):

    def test_planned_schedule_passes(self):
        code, text = run_quietly(schedule.main, [])
        self.assertEqual(code, 0, text)
        self.assertIn("schedule check passed", text)

    def test_clash_is_caught(self):
        code, text = run_quietly(schedule.main, ["--clash"])
        self.assertEqual(code, 1)
        self.assertIn("clash on symbol", text)

    def test_offset_out_of_range_fails(self):
        self.assertEqual(run_quietly(schedule.main, ["--offset", "0"])[0], 1)
        self.assertEqual(run_quietly(schedule.main, ["--output-offset", "913"])[0], 1)

    def test_output_counts(self):
        self.assertEqual(schedule.output_words_after(914), 0)
        self.assertEqual(schedule.output_words_after(915), 2)
        self.assertEqual(schedule.output_words_after(1200), 286)
        self.assertEqual(schedule.periods_solved_after(1443), 0)
        self.assertEqual(schedule.periods_solved_after(1444), 1)


class VectorTest(unittest.TestCase):

    def test_vectors_match_generator(self):
        code, text = run_quietly(gen_cases.main, ["--check"])
        self.assertEqual(code, 0, text)


if __name__ == "__main__":
    unittest.main()
