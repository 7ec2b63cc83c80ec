"""Self-checks of the Longyan-WDD reference model."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference as ref  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
FULL = 0xFFFFFFFF


def good_line(port, awid, line, strobes=(FULL, FULL)):
    beats = [(0x1111 * (beat + 1) + line, strobe) for beat, strobe in enumerate(strobes)]
    return ref.Write(port, awid, line << 6, 1, 5, 1, beats)


def bad_line(port, awid, awaddr, awlen, awsize, awburst):
    beats = [(0xBAD0 + beat, FULL) for beat in range(awlen + 1)]
    return ref.Write(port, awid, awaddr, awlen, awsize, awburst, beats)


class HashTest(unittest.TestCase):

    def test_masks_zero(self):
        self.assertEqual(ref.channel_of(0b10, 0, 0), 2)
        self.assertEqual(ref.channel_of(0b111, 0, 0), 3)

    def test_fold(self):
        # L[2] folded into bit 0
        self.assertEqual(ref.channel_of(0x4, 0x1, 0x0), 1)
        # L[32:2] = 1 and L[1:0] = 3, folded into both bits
        self.assertEqual(ref.channel_of(0x7, 0x1, 0x3), 0)

    def test_top_bits(self):
        # L[32] is select bit 30, and select bit 31 is not used
        self.assertEqual(ref.channel_of(1 << 32, 0x40000000, 0x3FFFFFFF), 1)
        self.assertEqual(ref.channel_of((1 << 32) | 1, 0xC0000000, 0x80000000), 0)

    def test_case_masks(self):
        self.assertEqual(ref.channel_of(0x001000000, 0x5A3C96E1, 0x2E971B4D), 0)
        self.assertEqual(ref.channel_of(0x001000005, 0x5A3C96E1, 0x2E971B4D), 2)

    def test_runs_of_four_lines(self):
        for upper in (0, 1, 0x123456, 0x7FFFFFFF):
            channels = {ref.channel_of((upper << 2) | low, 0x5A3C96E1, 0x2E971B4D)
                        for low in range(4)}
            self.assertEqual(channels, {0, 1, 2, 3})


class AddressTest(unittest.TestCase):

    def test_beat_address(self):
        self.assertEqual(ref.beat_address(0x123456789, 0), 0x2468ACF12)
        self.assertEqual(ref.beat_address(0x123456789, 1), 0x2468ACF13)
        self.assertEqual(ref.beat_address((1 << 33) - 1, 1), (1 << 34) - 1)

    def test_rebuild(self):
        rng = ref.SplitMix64(3)
        for _ in range(200):
            line = rng.bits(33)
            select0, select1 = rng.bits(31), rng.bits(31)
            channel = ref.channel_of(line, select0, select1)
            self.assertEqual(ref.rebuild_line(line >> 2, channel, select0, select1), line)

    def test_rebuild_with_other_masks(self):
        line = 0x4  # L[32:2] = 1
        channel = ref.channel_of(line, 0x1, 0x0)
        self.assertNotEqual(ref.rebuild_line(line >> 2, channel, 0x0, 0x0), line)

    def test_egress_address(self):
        config = ref.Config(0, 0, 8, 12)
        egress, _ = ref.run(config, [good_line(1, 0x21, 0x155)])
        self.assertEqual([beat.addr for beat in egress], [0x2AA, 0x2AB])
        self.assertEqual({beat.channel for beat in egress}, {1})


class ShapeTest(unittest.TestCase):
    config = ref.Config(0x5A3C96E1, 0x2E971B4D, 8, 12)

    def test_unsupported_shapes(self):
        shapes = [(0x40, 0, 5, 1), (0x40, 3, 5, 1), (0x40, 1, 4, 1), (0x40, 1, 6, 1),
                  (0x40, 1, 5, 0), (0x40, 1, 5, 2), (0x40, 1, 5, 3), (0x60, 1, 5, 1),
                  (0x41, 1, 5, 1)]
        for awaddr, awlen, awsize, awburst in shapes:
            writes = [bad_line(2, 0x10, awaddr, awlen, awsize, awburst), good_line(2, 0x11, 0x77)]
            egress, responses = ref.run(self.config, writes)
            self.assertEqual([(r.bid, r.bresp) for r in responses],
                             [(0x10, ref.SLVERR), (0x11, ref.OKAY)])
            self.assertEqual([beat.data for beat in egress], [0x1111 + 0x77, 0x2222 + 0x77])

    def test_zero_strobes_sent(self):
        egress, responses = ref.run(self.config, [good_line(0, 1, 0x99, (0, 0x0000FFFF))])
        self.assertEqual([beat.mask for beat in egress], [0, 0x0000FFFF])
        self.assertEqual(responses[0].bresp, ref.OKAY)

    def test_beat_count_checked(self):
        write = good_line(0, 1, 0x99)
        write.beats.pop()
        with self.assertRaises(ValueError):
            ref.run(self.config, [write])

    def test_order_per_port(self):
        writes = [good_line(3, 0xA0, 0x500), good_line(3, 0xA1, 0x500),
                  bad_line(3, 0xA2, 0, 0, 5, 1)]
        egress, responses = ref.run(self.config, writes)
        self.assertEqual([r.bid for r in responses], [0xA0, 0xA1, 0xA2])
        self.assertEqual([beat.data & 0xFFFF for beat in egress],
                         [0x1611, 0x2722, 0x1611, 0x2722])


class CaseFileTest(unittest.TestCase):

    def test_files_match_model(self):
        for name, text in ref.case_texts().items():
            with open(os.path.join(CASE_DIR, name)) as handle:
                self.assertEqual(handle.read(), text, "%s is stale, rerun the model" % name)

    def test_read_back(self):
        config, writes = ref.read_case(CASE_DIR)
        egress, responses = ref.run(config, writes)
        texts = ref.case_texts()
        self.assertEqual("\n".join(ref.hex_lines_egress(egress)) + "\n",
                         texts["reference_egress.hex"])
        self.assertEqual("\n".join(ref.hex_lines_responses(responses)) + "\n",
                         texts["reference_b.hex"])

    def test_case_content(self):
        config, writes = ref.directed_case()
        egress, responses = ref.run(config, writes)
        self.assertGreaterEqual(len(writes), 200)
        self.assertEqual({write.port for write in writes}, {0, 1, 2, 3})
        self.assertEqual({beat.channel for beat in egress}, {0, 1, 2, 3})
        self.assertTrue(any(r.bresp == ref.SLVERR for r in responses))
        self.assertTrue(any(beat.mask == 0 for beat in egress))


class HashMasksTest(unittest.TestCase):
    old = (0x2C6A9D13, 0x51B43E8D)
    new0 = 0x1F00AA55

    def written(self, keep=True):
        masks = ref.HashMasks(keep)
        masks.write_select(0, self.old[0])
        masks.settle()
        masks.write_select(1, self.old[1])
        masks.settle()
        return masks

    def test_power_up(self):
        masks = ref.HashMasks()
        self.assertEqual(masks.in_use(), (0, 0))
        self.assertEqual(masks.reads(), (0, 0))
        self.assertEqual(masks.registers, (0, 0))
        self.assertFalse(masks.pending)

    def test_power_up_release_1_1(self):
        # review row V1: the first load takes the registers' power-up contents
        masks = ref.HashMasks(keep_on_register_reset=False)
        self.assertEqual(masks.in_use(), ref.POWER_UP)
        self.assertEqual(masks.reads(), (0, 0))

    def test_select_writes(self):
        masks = ref.HashMasks()
        masks.write_select(0, self.old[0])
        self.assertTrue(masks.pending)
        self.assertEqual(masks.in_use(), (0, 0))
        self.assertEqual(masks.settle(), (self.old[0], 0))
        masks.write_select(1, self.old[1] | (1 << 31))
        self.assertEqual(masks.settle(), self.old)
        self.assertEqual(masks.reads(), self.old)

    def test_held_write(self):
        masks = ref.HashMasks()
        masks.write_select(0, 1)
        with self.assertRaises(ref.HeldWrite):
            masks.write_select(1, 2)

    def test_channel_reset_alone(self):
        masks = self.written()
        masks.channel_reset()
        self.assertEqual(masks.in_use(), self.old)
        self.assertFalse(masks.pending)
        self.assertEqual(masks.reads(), self.old)

    def test_core_reset_alone(self):
        masks = self.written()
        masks.core_reset()
        self.assertEqual(masks.core, (0, 0))
        self.assertEqual(masks.egress, self.old)
        self.assertTrue(masks.pending)
        self.assertEqual(masks.settle(), self.old)

    def test_core_reset_after_register_reset(self):
        # the reload takes the selects, which the register reset cleared
        masks = self.written()
        masks.register_reset()
        masks.core_reset()
        self.assertEqual(masks.settle(), (0, 0))

    def test_register_reset_alone(self):
        masks = self.written()
        masks.register_reset()
        self.assertEqual(masks.in_use(), self.old)
        self.assertEqual(masks.reads(), (0, 0))
        self.assertEqual(masks.registers, (0, 0))
        self.assertFalse(masks.pending)
        masks.write_select(0, self.new0)
        self.assertEqual(masks.settle(), (self.new0, 0))

    def test_register_reset_in_drain(self):
        masks = self.written()
        masks.write_select(0, self.new0)
        masks.register_reset()
        self.assertEqual(masks.reads(), (0, 0))
        self.assertTrue(masks.pending)
        self.assertEqual(masks.settle(), self.old)
        self.assertEqual(masks.registers, (0, 0))
        self.assertFalse(masks.pending)

    def test_register_reset_in_drain_release_1_1(self):
        masks = self.written(keep=False)
        masks.write_select(0, self.new0)
        masks.register_reset()
        self.assertEqual(masks.settle(), (self.new0, self.old[1]))

    def test_register_reset_in_load(self):
        masks = self.written()
        masks.write_select(0, self.new0)
        masks.drained()
        masks.register_reset()
        self.assertEqual(masks.settle(), (self.new0, self.old[1]))

    def test_channel_reset_in_load(self):
        # the load starts again and picks its masks again
        masks = self.written()
        masks.write_select(1, 0x0BADF00D)
        masks.drained()
        masks.register_reset()
        masks.channel_reset()
        self.assertEqual(masks.egress, self.old)
        self.assertEqual(masks.settle(), self.old)

    def test_outcomes(self):
        registers = (0, 0)
        asked = (self.new0, 0)
        for stage, want in (("cut", self.old), ("drain", self.old), ("load", asked), ("done", asked)):
            self.assertEqual(ref.register_reset_outcome(self.old, registers, 0, self.new0, stage),
                             (want, asked), stage)

    def test_never_mixed(self):
        # masks move only at loaded(), to the old set or the set the change loads
        rng = ref.SplitMix64(11)
        events = ("write0", "write1", "drained", "loaded", "core", "channel", "register")
        masks = self.written()
        for _ in range(3000):
            event = events[rng.below(len(events))]
            before = (masks.core, masks.egress, masks.target)
            if event.startswith("write"):
                if masks.pending:
                    continue
                masks.write_select(int(event[-1]), rng.bits(31))
            elif event == "drained":
                masks.drained()
            elif event == "loaded":
                masks.loaded()
                if before[2] is not None:
                    self.assertEqual(masks.in_use(), before[2])
            elif event == "core":
                masks.core_reset()
            elif event == "channel":
                masks.channel_reset()
            else:
                masks.register_reset()
            if event not in ("loaded", "core", "channel"):
                self.assertEqual((masks.core, masks.egress), before[:2], event)
            if not masks.pending:
                masks.in_use()
                if not masks.clear_due:
                    self.assertEqual(masks.reads(), masks.registers)


if __name__ == "__main__":
    unittest.main()
