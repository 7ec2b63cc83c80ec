"""Fit and netlist code of the characterization on synthetic data, run with python3 -m unittest discover -s tests/char"""

import math
import os
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "char"))
import characterize  # noqa: E402

TAU = 20e-12


def side(a, exponents, tau=TAU, floor=None):
    """Excess of tau*ln(a/delta), rounded off near the nominal delay, and flat below floor if given."""
    points = []
    for exponent in exponents:
        delta = 10.0 ** -exponent
        law = tau * math.log(a / max(delta, floor or 0.0))
        excess = law if law > 3 * tau else tau * math.log1p(math.exp(law / tau - 1))
        points.append((delta, excess))
    return points


def sample(exponent, side_reached, time, expected=1, status=""):
    values = {"end": 0.6 * side_reached, "tpos": time, "tneg": time}
    point = characterize.Point(0.0, values, status, 0.315)
    return characterize.Sample(exponent, 10.0 ** -exponent, point, expected, 0.0, 1e-21)


class WindowFit(unittest.TestCase):
    exponents = [11 + 0.5 * n for n in range(14)]

    def test_clean_sweep(self):
        fit = characterize.fit_window({"before": side(1.2e-12, self.exponents),
                                       "after": side(0.8e-12, self.exponents)})
        self.assertAlmostEqual(fit.tau / TAU, 1.0, places=6)
        self.assertAlmostEqual(fit.intercepts["before"] / 1.2e-12, 1.0, places=5)
        self.assertAlmostEqual(fit.intercepts["after"] / 0.8e-12, 1.0, places=5)
        self.assertGreater(fit.fit_from, 3 * TAU)

    def test_floor_is_trimmed(self):
        floored = side(1.2e-12, self.exponents, floor=1e-16)
        fit = characterize.fit_window({"before": floored, "after": side(0.8e-12, self.exponents)})
        self.assertAlmostEqual(fit.tau / TAU, 1.0, places=3)
        # 13.5 to 16 on the floored side, 13.5 to 17.5 on the other
        self.assertEqual(fit.points, 6 + 9)

    def test_far_sweep_is_refused(self):
        far = [10 + 0.25 * n for n in range(5)]
        with self.assertRaisesRegex(characterize.FitError, "never enters the metastable window"):
            characterize.fit_window({"before": side(1.2e-12, far), "after": side(0.8e-12, far)})

    def test_nominal_sweep_is_refused(self):
        flat = [(10.0 ** -k, 0.2e-12 * (k % 2)) for k in self.exponents]
        with self.assertRaisesRegex(characterize.FitError, "never enters the metastable window"):
            characterize.fit_window({"before": flat, "after": flat})

    def test_short_side_is_refused(self):
        short = side(1.2e-12, self.exponents[:6])
        with self.assertRaisesRegex(characterize.FitError, "side before"):
            characterize.fit_window({"before": short, "after": side(0.8e-12, self.exponents)})


class UsableSamples(unittest.TestCase):
    def test_series_ends_at_wrong_side(self):
        samples = [sample(11, 1, 50e-12), sample(12, 1, 80e-12), sample(13, -1, 90e-12), sample(14, -1, 95e-12),
                   sample(15, 1, 150e-12)]
        kept = characterize.usable(samples)
        self.assertEqual([s.exponent for s in kept], [11, 12])
        self.assertEqual(samples[2].note, "resolved to the wrong side")

    def test_isolated_jump_is_dropped(self):
        samples = [sample(11, 1, 50e-12), sample(12, 1, 80e-12), sample(13, -1, 90e-12), sample(14, 1, 130e-12)]
        kept = characterize.usable(samples)
        self.assertEqual([s.exponent for s in kept], [11, 12, 14])
        self.assertTrue(samples[2].note.startswith("dropped"))

    def test_series_ends_when_not_later(self):
        samples = [sample(11, 1, 50e-12), sample(12, 1, 80e-12), sample(13, 1, 79e-12)]
        self.assertEqual(len(characterize.usable(samples)), 2)

    def test_series_ends_unresolved(self):
        samples = [sample(11, 1, 50e-12), sample(12, 0, None)]
        self.assertEqual(len(characterize.usable(samples)), 1)

    def test_failed_run_is_no_data(self):
        samples = [sample(11, 1, 50e-12), sample(12, 1, 80e-12, status="timeout after 120 s"),
                   sample(13, 1, 100e-12)]
        kept = characterize.usable(samples)
        self.assertEqual([s.exponent for s in kept], [11, 13])

    def test_quiet_sample_stays(self):
        samples = [sample(11, 1, None), sample(12, 1, 80e-12), sample(13, 1, 100e-12)]
        kept = characterize.usable(samples)
        self.assertEqual(len(kept), 3)
        self.assertEqual(kept[0].note, "quiet")


class NetMatch(unittest.TestCase):
    pins = ["VSS", "VDD", "A", "Y"]

    def schematic(self):
        Device = characterize.Device
        return [Device("MN1", "MID", "A", "VSS", "nmos", 1), Device("MP1", "MID", "A", "VDD", "pmos", 2),
                Device("MN2", "Y", "MID", "VSS", "nmos", 1), Device("MP2", "Y", "MID", "VDD", "pmos", 1)]

    def test_fingers_and_swapped_terminals(self):
        Device = characterize.Device
        extracted = [Device("M0", "VSS", "A", "N7", "nmos", 1), Device("M1", "N7", "A", "VDD", "pmos", 1),
                     Device("M2", "VDD", "A", "N7", "pmos", 1), Device("M3", "VSS", "N7", "Y", "nmos", 1),
                     Device("M4", "Y", "N7", "VDD", "pmos", 1)]
        mapping = characterize.match_circuits(extracted, self.schematic(), self.pins)
        self.assertEqual(mapping["N7"], "MID")

    def test_different_circuit_is_refused(self):
        Device = characterize.Device
        extracted = [Device("M0", "N7", "A", "VSS", "nmos", 1), Device("M1", "N7", "A", "VDD", "pmos", 2),
                     Device("M3", "Y", "A", "VSS", "nmos", 1), Device("M4", "Y", "N7", "VDD", "pmos", 1)]
        with self.assertRaises(characterize.CharError):
            characterize.match_circuits(extracted, self.schematic(), self.pins)


class Setup(unittest.TestCase):
    def test_missing_kit_files_fail(self):
        for name in ("OSDI", "MODELS", "NETLISTS"):
            saved = getattr(characterize, name)
            setattr(characterize, name, "/nonexistent")
            try:
                with self.assertRaisesRegex(characterize.CharError, "missing: .*/nonexistent"):
                    characterize.check_setup()
            finally:
                setattr(characterize, name, saved)


class SchematicNetlist(unittest.TestCase):
    """The schematic copy for the calibration comparison, on a small made-up schematic."""

    CELL = "DFFHQNx1_ASAP7_75t_R"

    def write(self, folder, nets):
        lines = [f".SUBCKT {self.CELL} CLK D QN VDD VSS"]
        for n, (drain, gate, source) in enumerate(nets):
            lines.append(f"MM{n} {drain} {gate} {source} VSS nmos_rvt w=27.0n l=20n nfin=1")
        lines.append(".ENDS")
        with open(os.path.join(folder, "asap7sc7p5t_28_R.cdl"), "w") as stream:
            stream.write("\n".join(lines) + "\n")

    def run_in(self, nets):
        import tempfile
        folder = tempfile.mkdtemp()
        saved = characterize.NETLISTS
        characterize.NETLISTS = folder
        try:
            self.write(folder, nets)
            return characterize.write_schematic_netlist(self.CELL, folder)
        finally:
            characterize.NETLISTS = saved

    def test_probes_become_ports(self):
        path = self.run_in([("MH", "D", "VSS"), ("MS", "MH", "VSS"), ("SH", "clkb", "MS"),
                            ("SS", "SH", "VSS"), ("clkn", "CLK", "VSS"), ("clkb", "clkn", "VSS"),
                            ("QN", "SH", "VSS")])
        with open(path) as stream:
            lines = stream.read().splitlines()
        self.assertEqual(lines[1].split(), [".subckt", f"{self.CELL}_char", "VSS", "VDD", "CLK", "D", "QN",
                                            "MH", "MS", "SH", "SS", "CLKN", "CLKB"])
        self.assertEqual(lines[2], "NMM0 MH D VSS VSS nmos_rvt l=20n nfin=1")

    def test_missing_probe_net_fails(self):
        with self.assertRaisesRegex(characterize.CharError, "no net SS"):
            self.run_in([("MH", "D", "VSS"), ("MS", "MH", "VSS"), ("SH", "clkb", "MS"),
                         ("clkn", "CLK", "VSS"), ("clkb", "clkn", "VSS"), ("QN", "SH", "VSS")])


class LibertyTable(unittest.TestCase):
    def test_index_point(self):
        group = ('cell_rise (delay_template_7x7) { index_1 ("5, 20"); index_2 ("0.72, 1.44");\n'
                 'values ( "1, 2", \\\n "3, 4.5" ); }')
        (slews, loads), values = characterize.liberty_table(group, "cell_rise")
        self.assertEqual(values[slews.index(20.0)][loads.index(1.44)], 4.5)


if __name__ == "__main__":
    unittest.main()
