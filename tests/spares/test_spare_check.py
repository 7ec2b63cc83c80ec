"""Spare check on small generated layouts, run with python3 -m unittest discover -s tests/spares"""

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPTS = os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts")
sys.path.insert(0, HERE)
import make_def  # noqa: E402


class SpareCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def layout(self, fault):
        path = os.path.join(self.folder.name, f"{fault}.def")
        with open(path, "w") as stream:
            stream.write(make_def.build(fault))
        return path

    def run_check(self, layout, *options):
        summary = os.path.join(self.folder.name, "summary.txt")
        if os.path.exists(summary):
            os.remove(summary)
        result = subprocess.run([sys.executable, os.path.join(SCRIPTS, "spare_check.py"), layout,
                                 "--summary", summary, *options], capture_output=True, text=True)
        with open(summary) as stream:
            return result.returncode, result.stdout, stream.read()

    def assert_fails(self, layout, reason, *options):
        code, output, summary = self.run_check(layout, *options)
        self.assertEqual(code, 1, output)
        self.assertIn(reason, output)
        self.assertTrue(summary.rstrip().endswith("FAIL"), summary)

    def test_good_layout_passes(self):
        code, output, summary = self.run_check(self.layout("none"))
        self.assertEqual(code, 0, output)
        self.assertIn("38 spares in 2 clusters", output)
        self.assertRegex(summary, r"^spare cells +0 faults, 38 spares  limit 0 faults  pass\n$")

    def test_planted_faults_fail(self):
        reasons = {
            "setn-low": "spare_c001_ARFF_0/SETN is on spare_c001_tielo, not spare_c001_tiehi",
            "output-load": "spare_c000_NAND2_0/Y drives spare_c000_NAND2_0_y, which reaches state_2/D",
            "design-on-tie": "spare_c000_tielo reaches state_2/SE, which is no input of a spare in c000",
            "other-cluster": "spare_c001_AO22_0/B2 is on spare_c000_tielo, not spare_c001_tielo",
            "no-tiehi": "cluster c001 has no TIEHI cell",
            "floating": "spare_c000_XOR2_0/B is not connected",
            "no-spares": "no spare cells in",
            "unparsed": "unparsed 'MUSTJOIN'",
        }
        for fault, reason in reasons.items():
            with self.subTest(fault=fault):
                self.assert_fails(self.layout(fault), reason)

    def test_used_spares_need_the_list(self):
        layout = self.layout("used")
        self.assert_fails(layout, "spare_c000_SDFF_0/CLK is on clock_leaf, not spare_c000_tielo")
        used = os.path.join(self.folder.name, "used.txt")
        with open(used, "w") as stream:
            stream.write("spare_c000_NAND2_0\nspare_c000_SDFF_0\n")
        code, output, _ = self.run_check(layout, "--used", used)
        self.assertEqual(code, 0, output)
        with open(used, "a") as stream:
            stream.write("state_1\n")
        self.assert_fails(layout, "the used list names state_1, which is no spare", "--used", used)

    def test_clocked_spare_flop_fails(self):
        good = self.layout("none")
        bad = os.path.join(self.folder.name, "clocked.def")
        subprocess.run([sys.executable, os.path.join(SCRIPTS, "bad_inputs.py"), "clock-spare",
                        "--def", good, "--out", bad], check=True, capture_output=True)
        self.assert_fails(bad, "spare_c000_SDFF_0/CLK is on clock_leaf, not spare_c000_tielo")

    def test_missing_input_is_not_measured(self):
        code, output, summary = self.run_check(os.path.join(self.folder.name, "absent.def"))
        self.assertEqual(code, 1)
        self.assertIn("is missing", output)
        self.assertIn("not measured", summary)


if __name__ == "__main__":
    unittest.main()
