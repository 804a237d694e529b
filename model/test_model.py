import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dpp_model as dpp


class Arithmetic(unittest.TestCase):
    def test_rs(self):
        self.assertEqual(dpp.rs(7, 0), 7)
        self.assertEqual(dpp.rs(5, 1), 3)
        self.assertEqual(dpp.rs(-5, 1), -2)
        self.assertEqual(dpp.rs(-1, 1), 0)
        self.assertEqual(dpp.rs(-6, 2), -1)
        self.assertEqual(dpp.rs(-7, 2), -2)
        self.assertEqual(dpp.rs(98304, 16), 2)

    def test_sat16(self):
        self.assertEqual(dpp.sat16(123), 123)
        self.assertEqual(dpp.sat16(32768), 32767)
        self.assertEqual(dpp.sat16(-32769), -32768)
        self.assertEqual(dpp.sat16(-32768), -32768)

    def test_fine_time(self):
        self.assertEqual(dpp.fine_time(0, 5), (0, True))
        self.assertEqual(dpp.fine_time(-3, 5), (0, True))
        self.assertEqual(dpp.fine_time(100, 10), (25, False))
        self.assertEqual(dpp.fine_time(100, -10), (-25, False))
        self.assertEqual(dpp.fine_time(3, -1), (-85, False))
        self.assertEqual(dpp.fine_time(256, 255), (255, False))
        self.assertEqual(dpp.fine_time(1, 2), (255, True))
        self.assertEqual(dpp.fine_time(1, -1), (-255, True))
        self.assertEqual(dpp.fine_time(1000, 100, 980), (98, False))
        self.assertEqual(dpp.fine_time(1000, -100, 980), (-98, False))

    def test_q15(self):
        self.assertEqual(dpp.q15(3, 17), 1)
        self.assertEqual(dpp.q15(1000, 15), 1000)
        self.assertEqual(dpp.q15(1000, 12), 8000)
        self.assertEqual(dpp.q15(-5000, 12), -32768)
        self.assertEqual(dpp.q15(65536, 16), 32767)

    def test_jacobi_step(self):
        c = (1000, 200, 800, -100)
        r = (16384, 8192, -8192, 16384)
        self.assertEqual(dpp.jacobi_step(c, r, c), (625, 450, 350, -450))

        # half rounds up, so +0.5 goes to 1 and -0.5 to 0
        zero = (0, 0, 0, 0)
        self.assertEqual(dpp.jacobi_step(zero, (16384, -16384, 0, 0), (1, 0, 0, 0)), (0, 0, -1, 0))

        self.assertEqual(dpp.jacobi_step((32767, 0, 0, 0), (32767, 0, 0, 0), (0, 0, -32768, 0))[0], 32767)


class Records(unittest.TestCase):
    def test_check_nibble(self):
        self.assertEqual(dpp.register_write(0x2, 0x1, 0x7B), [1, 0xA, 2, 1, 0, 0, 0, 0, 0, 0, 7, 0xB, 4])
        self.assertEqual(dpp.t0_packet(0xA7), [3, 2, 0xA, 7, 0xC])
        self.assertEqual(dpp.status_request(), [5, 0, 5])

    def test_decode(self):
        good = dpp.t0_packet(0x10)
        self.assertEqual(dpp.decode(good), (3, [1, 0]))
        self.assertIsNone(dpp.decode(dpp.with_bad_check(good)))
        self.assertIsNone(dpp.decode(dpp.with_bad_length(good)))
        self.assertIsNone(dpp.decode(dpp.with_unknown_type(good)))
        self.assertIsNone(dpp.decode(dpp.truncated(good, 4)))
        self.assertIsNone(dpp.decode(dpp.overlong(good, 1)))

    def test_pulse_record(self):
        pulse = dpp.Pulse(-2, 0x123456789A, 0x0B)
        self.assertEqual(pulse.record(), 0x0BFFFE123456789A)
        self.assertEqual(dpp.pulse_record(0x0BFFFE123456789A), (0x0B, -2, 0x123456789A))

    def test_event_words(self):
        self.assertEqual(dpp.event_words(2, 0x21, 5, -3, 0x12345678), [0x1A15, 0xFFFD, 0x1234, 0x5678])

    def test_filing(self):
        top = dpp.Top()
        top.write(0x0, 2)
        record = dpp.Pulse(40, 1500 * 256 + 7, 0).record()
        self.assertEqual(top.event(1, record), [0x1500, 40, 0x0005, 0xDC07])

        top.t0(1000)
        self.assertEqual(top.event(1, record), [0x1401, 40, 0x0001, 0xF407])
        self.assertEqual(top.bins[125], 1)

        top.t0(2000)
        self.assertEqual(top.event(1, record), [0x1601, 40, 0x0001, 0xF407])
        self.assertEqual(top.bins[125], 2)

        top.t0(dpp.t0_index(3019, 10))
        self.assertEqual(top.latest, 3000)
        self.assertEqual(top.event(0, record), [0x1202, 40, 0xFFFE, 0x0C07])
        self.assertEqual(top.range_misses, 1)

    def test_status_record(self):
        self.assertEqual(dpp.lane_status_record(1, 2, 70000, 2000, True, False, True),
                         (1 << 62) | (1 << 46) | (2 << 30) | (65535 << 14) | (1023 << 4) | 0b101)


    def test_status_words(self):
        self.assertEqual(dpp.lane_status_words(3, 7, 0, 70000, 555, False, True, True),
                         [0x3300, 7, 0, 65535, 555, 0b011])
        self.assertEqual(dpp.top_status_words(8, 1, 2, 16), [0x4000, 8, 1, 2, 16])

    def test_dump(self):
        top = dpp.Top()
        top.bins[17] = 0x12345678
        words = top.dump()
        self.assertEqual(len(words), 64 * 33)
        self.assertEqual(words[33:36], [0x2010, 0, 0])
        self.assertEqual(words[36:38], [0x1234, 0x5678])
        self.assertEqual(top.bins[17], 0)


class Lane(unittest.TestCase):
    def test_single_window(self):
        template = [(0, 0)] * 256
        template[16] = (1, 0)
        regs = dpp.LaneRegs()
        regs.write(0x4, 0)
        regs.write(0x0, 0x41)
        samples = [2048] * 600
        samples[5] = 2300
        samples[300] = 2300

        windows = dpp.run_lane(samples, regs, template, first_index=1000)
        self.assertEqual([(w.start, w.lost) for w in windows], [(989, True), (1284, False)])
        self.assertEqual(windows[1].residual, 0)
        self.assertEqual(windows[1].pulses, [dpp.Pulse(252, 1300 * 256, 0)])

    def test_baseline_freeze(self):
        template = [(0, 0)] * 256
        template[2] = (1, 0)
        regs = dpp.LaneRegs()
        regs.write(0x2, 2)
        regs.write(0x4, 0)
        regs.write(0x0, 0x41)
        samples = [2048] + [2050] * 300
        samples[7] = 2300

        # y is 2 up to index 5, 1 at index 6, and B stays at 8391236 from index 7 on
        window = dpp.run_lane(samples, regs, template)[0]
        self.assertEqual((window.start, window.lost), (5, False))
        self.assertEqual((window.energy, window.residual), (63259, 258))
        self.assertEqual((window.q1, window.q2, window.m2, window.separation), (2, 18, 1, 16))
        self.assertEqual(window.pulses, [dpp.Pulse(251, 7 * 256, 0)])

    def test_level_step(self):
        template = [(0, 0)] * 256
        template[16] = (1, 0)
        regs = dpp.LaneRegs()
        regs.write(0x0, 0x41)

        # the step opens one window, which ends above threshold, so the baseline then follows the new level
        samples = [2048] * 100 + [2298] * 4000
        windows = dpp.run_lane(samples, regs, template)
        self.assertEqual([(w.start, w.lost) for w in windows], [(84, False)])

        # a step 5 samples after the resync is lost, and the first sample after that window opens one
        samples = [2048] * 5 + [2298] * 4000
        windows = dpp.run_lane(samples, regs, template)
        self.assertEqual([(w.start, w.lost) for w in windows], [(-11, True), (229, False)])


if __name__ == "__main__":
    unittest.main()
