"""MTBF check on small synthetic inputs, run with python3 -m unittest discover -s tests/mtbf"""

import math
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts", "mtbf_check.py")
INPUTS = ("tau_table.csv", "crossings.csv", "settling_SS.csv", "settling_TT.csv")
YEAR_S = 365.25 * 86400.0


class MtbfCheck(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.dir = self.folder.name
        for name in INPUTS:
            shutil.copy(os.path.join(HERE, name), self.dir)

    def tearDown(self):
        self.folder.cleanup()

    def path(self, name):
        return os.path.join(self.dir, name)

    def edit(self, name, change):
        with open(self.path(name)) as stream:
            lines = stream.read().splitlines()
        with open(self.path(name), "w") as stream:
            stream.write("\n".join(change(lines)) + "\n")

    def run_check(self, settling=None, requirement=None):
        if settling is None:
            settling = [f"SS={self.path('settling_SS.csv')}", f"TT={self.path('settling_TT.csv')}"]
        command = [sys.executable, CHECK, "--tau", self.path("tau_table.csv"),
                   "--crossings", self.path("crossings.csv"), "--settling", *settling,
                   "--periods", "0.8,1.0,1.6", "--scan-period-ns", "10",
                   "--out", self.path("mtbf.txt"), "--summary", self.path("summary.txt")]
        if requirement is not None:
            command += ["--requirement-years", str(requirement)]
        result = subprocess.run(command, capture_output=True, text=True)
        with open(self.path("mtbf.txt")) as stream:
            self.assertEqual(stream.read(), result.stdout)
        return result

    def assert_fails(self, result, reason):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        lines = result.stdout.splitlines()
        self.assertEqual(lines[-1], "FAIL")
        self.assertTrue(any(line.startswith("fault: ") and reason in line for line in lines), result.stdout)

    def crossing_line(self, result, name):
        for line in result.stdout.splitlines():
            if line.split() and line.split()[0] == name:
                return line.split()
        self.fail(f"no line for {name}")

    # Good inputs
    def test_pass(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout.splitlines()[-1], "PASS")
        self.assertIn("instance total at SS:", result.stdout)
        self.assertIn("instance total at TT:", result.stdout)
        with open(self.path("summary.txt")) as stream:
            summary = stream.read().splitlines()
        self.assertEqual(len(summary), 1)
        self.assertTrue(summary[0].startswith("sync MTBF") and summary[0].endswith("pass"))

    def test_three_stages_credited(self):
        # Bit 0: 650 ps against DFFHQNx1's larger tau (10 ps), then 700 ps
        # against SDFHx1's (14 ps)
        fields = self.crossing_line(self.run_check(), "load_acknowledge")
        self.assertEqual(fields[3], "3")
        self.assertAlmostEqual(float(fields[4]), 650.0 + 700.0)
        self.assertAlmostEqual(float(fields[5]), 650.0 / 10.0 + 700.0 / 14.0, places=2)

    def test_gray_bus_by_worst_bit(self):
        # Four buses of four bits, each worst bit into core_clk at 1.25 GHz with
        # chan_clk's 1 GHz as its data rate, T0 20 ps
        worst = (640.0, 654.0, 652.0, 666.0)
        rate = sum(math.exp(-settling / 10.0) * 20e-12 * 1.25e9 * 1e9 for settling in worst)
        fields = self.crossing_line(self.run_check(), "read_pointer")
        self.assertAlmostEqual(float(fields[5]), 64.0, places=2)
        self.assertAlmostEqual(math.log(float(fields[6])), math.log(1.0 / rate / YEAR_S), places=2)

    def test_reset_on_recovery(self):
        # Stage 1 on the recovery tau (10.5 ps, the largest), T0 25 ps, 1 MHz
        fields = self.crossing_line(self.run_check(), "reset_release")
        exponent = 658.0 / 10.5
        self.assertAlmostEqual(float(fields[5]), exponent, places=2)
        years = math.exp(exponent) / (25e-12 * 1.25e9 * 1e6) / YEAR_S
        self.assertAlmostEqual(math.log(float(fields[6])), math.log(years), places=2)

    # Faults
    def test_under_requirement(self):
        def slower(lines):
            changed = []
            for line in lines:
                fields = line.split(",")
                if len(fields) > 3 and fields[1] == "SS":
                    fields[3] = f"{float(fields[3]) * 1.2:.2f}"
                changed.append(",".join(fields))
            return changed
        self.edit("tau_table.csv", slower)
        self.assert_fails(self.run_check(), "under the requirement")

    def test_requirement_from_argument(self):
        self.assert_fails(self.run_check(requirement=1e14), "under the requirement")

    def test_stage_interval_removed(self):
        self.edit("settling_SS.csv", lambda lines: [line for line in lines
                                                    if not line.startswith("u_hash_control.u_load_ack_sync,1,2,")])
        self.assert_fails(self.run_check(), "u_hash_control.u_load_ack_sync bit 1: no interval 2")

    def test_only_interval_removed(self):
        self.edit("settling_SS.csv", lambda lines: [line for line in lines
                                                    if not line.startswith("u_buffer1.u_read_ptr_sync,5,1,")])
        self.assert_fails(self.run_check(), "u_buffer1.u_read_ptr_sync bit 5: no interval 1")

    def test_stage_count_differs(self):
        self.edit("crossings.csv", lambda lines: [line.replace(",core_clk,3,", ",core_clk,2,") for line in lines])
        self.assert_fails(self.run_check(), "u_hash_control.u_load_ack_sync bit 0 has 3 stages")

    def test_missing_report(self):
        result = self.run_check(settling=[f"SS={self.path('settling_none.csv')}"])
        self.assert_fails(result, "cannot be read")

    def test_empty_report(self):
        open(self.path("settling_SS.csv"), "w").close()
        self.assert_fails(self.run_check(), "empty")

    def test_no_ss_report(self):
        self.assert_fails(self.run_check(settling=[f"TT={self.path('settling_TT.csv')}"]), "no SS settling report")

    def test_unmatched_synchronizer(self):
        def more(lines):
            extra = lines[1].replace("u_buffer0.u_read_ptr_sync", "u_egress0.u_request_sync")
            return lines + [extra]
        self.edit("settling_SS.csv", more)
        self.assert_fails(self.run_check(), "u_egress0.u_request_sync bit 0 matches no crossing")

    def test_row_matches_nothing(self):
        self.edit("crossings.csv", lambda lines: lines + ["stall_count,u_csr.u_stall_count_sync,0-127,gray,32,"
                                                          "chan_clk,reg_clk,2,source,one count a channel"])
        self.assert_fails(self.run_check(), "crossing stall_count (u_csr.u_stall_count_sync) matches no synchronizer")

    def test_bit_matched_twice(self):
        self.edit("crossings.csv", lambda lines: lines + ["read_pointer_again,u_buffer0.u_read_ptr_sync,3,bit,1,"
                                                          "chan_clk,core_clk,2,source,twice"])
        self.assert_fails(self.run_check(), "u_buffer0.u_read_ptr_sync bit 3 is matched by read_pointer and")

    def test_unparsed_line(self):
        self.edit("settling_SS.csv", lambda lines: lines[:5] + ["u_buffer0.u_read_ptr_sync,4,1,garbled"] + lines[5:])
        self.assert_fails(self.run_check(), "settling_SS.csv:6: unparsed line")

    def test_unparsed_number(self):
        self.edit("tau_table.csv", lambda lines: [line.replace("SS,slave,14.0", "SS,slave,14.O") for line in lines])
        self.assert_fails(self.run_check(), "unparsed line (tau_ps '14.O' is no number)")

    def test_nan(self):
        self.edit("settling_SS.csv", lambda lines: [lines[0], lines[1].replace(",30.0,640.0,", ",nan,640.0,")]
                  + lines[2:])
        self.assert_fails(self.run_check(), "uncertainty_ps is NaN")

    def test_cell_missing_from_tau_table(self):
        self.edit("tau_table.csv", lambda lines: [line for line in lines if not line.startswith("SDFHx1_ASAP7_75t_R,SS")])
        self.assert_fails(self.run_check(), "SDFHx1_ASAP7_75t_R has no master row at SS in the tau table")

    def test_wrong_grade(self):
        self.edit("settling_SS.csv", lambda lines: [line.replace(",core_clk,800.0,", ",core_clk,1000.0,")
                                                    for line in lines])
        self.assert_fails(self.run_check(), "core_clk period 1000 ps in the settling report, 800 ps at this grade")


if __name__ == "__main__":
    unittest.main()
