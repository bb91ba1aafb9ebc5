import math
import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import rxdfe_model as m

SPEC_GAIN = [
    25844, 23034, 20529, 18296, 16306, 14533, 12953, 11544,
    10289, 9170, 8173, 7284, 6492, 5786, 5157, 4596,
    4096, 3651, 3254, 2900, 2584, 2303, 2053, 1830,
    1631, 1453, 1295, 1154, 1029, 917, 817, 728,
]


def plain_settings(**fields):
    registers = {"CTRL": 0x7}
    registers.update(fields)
    return m.Settings(registers)


class Tables(unittest.TestCase):
    def test_gain_table_matches_the_printed_one(self):
        self.assertEqual(m.GAIN, SPEC_GAIN)

    def test_quarter_wave_end_points(self):
        self.assertEqual(m.QUARTER_WAVE[0], 0)
        self.assertEqual(m.QUARTER_WAVE[256], 32767)
        self.assertEqual(m.QUARTER_WAVE[128], 23170)

    def test_quadrants(self):
        self.assertEqual(m.sine_cosine(0), (0, 32767))
        self.assertEqual(m.sine_cosine(1 << 22), (32767, 0))
        self.assertEqual(m.sine_cosine(2 << 22), (0, -32767))
        self.assertEqual(m.sine_cosine(3 << 22), (-32767, 0))

    def test_log_conversion(self):
        self.assertEqual(m.log_power(0), 0)
        self.assertEqual(m.log_power(1), 0)
        self.assertEqual(m.log_power(5), 36)
        self.assertEqual(m.log_power(1 << 28), 448)
        self.assertEqual(m.log_power(3 << 27), 456)
        self.assertEqual(m.log_power((1 << 39) - 1), 16 * 38 + 15)


class Arithmetic(unittest.TestCase):
    def test_dc_step(self):
        stream = m.Stream(0, plain_settings(DC_SHIFT=4, CTRL=0x5))
        outputs = [stream.step(n, 100, -100, 16)[:2] for n in range(400)]
        self.assertEqual([o[0] for o in outputs[:4]], [100, 94, 88, 83])
        self.assertEqual([o[1] for o in outputs[:4]], [-100, -93, -87, -82])
        self.assertTrue(all(abs(i) <= 1 and abs(q) <= 1 for i, q in outputs[-10:]))

    def test_dc_shift_is_clamped(self):
        low = m.Stream(0, plain_settings(DC_SHIFT=0, CTRL=0x5))
        four = m.Stream(0, plain_settings(DC_SHIFT=4, CTRL=0x5))
        for n in range(50):
            self.assertEqual(low.step(n, 300, 7, 16)[:2], four.step(n, 300, 7, 16)[:2])

    def test_iq_imbalance_is_removed(self):
        settings = plain_settings(CTRL=0x2, IQ_CFG=(17 << 8) | 6)
        stream = m.Stream(0, settings)
        eps_r, eps_i = 0.12, -0.07
        for n in range(40000):
            angle = 2 * math.pi * 0.0123 * n
            x_i, x_q = 1200 * math.cos(angle), 1200 * math.sin(angle)
            y_i = x_i + eps_r * x_i + eps_i * x_q
            y_q = x_q + eps_i * x_i - eps_r * x_q
            stream.step(n, round(y_i), round(y_q), 16)
        w_r, w_i = stream.coef
        self.assertAlmostEqual(w_r / 16384, -eps_r, delta=0.01)
        self.assertAlmostEqual(w_i / 16384, -eps_i, delta=0.01)

    def test_coefficient_applies_from_fourth_sample(self):
        settings = plain_settings(CTRL=0x2, IQ_CFG=(8 << 8) | 4)
        stream = m.Stream(0, settings)
        for n in range(16):
            stream.step(n, 100, 0, 16)
        self.assertEqual(stream.coef, (0, 0))
        self.assertIsNotNone(stream.coef_next)
        for n in range(3):
            stream.step(16 + n, 100, 0, 16)
            self.assertEqual(stream.coef, (0, 0))
        stream.step(19, 100, 0, 16)
        self.assertEqual(stream.coef, (-625, 0))

    def test_derotation_by_known_frequency(self):
        settings = plain_settings(CTRL=0x0)
        stream = m.Stream(0, settings)
        step = 1 << 20
        outputs = []
        for n in range(64):
            sine, cosine = m.sine_cosine((n * step) % (1 << 24))
            x_i, x_q = (1500 * cosine) >> 15, (1500 * sine) >> 15
            outputs.append(stream.step(n, x_i, x_q, 16, strobe=(n == 0), freq_word=step)[:2])
        for o_i, o_q in outputs:
            self.assertLessEqual(abs(o_i - 1499), 2)
            self.assertLessEqual(abs(o_q), 2)

    def test_digital_gain(self):
        stream = m.Stream(0, plain_settings(CTRL=0x0))
        o_i, o_q = stream.step(0, 1000, -1000, 6)[:2]
        v = (1000 * 32767 + (1 << 14)) >> 15
        self.assertEqual(o_i, (v * 12953 + 2048) >> 12)
        self.assertEqual(o_q, (-v * 12953 + 2048) >> 12)

    def test_block_floating_point(self):
        self.assertEqual(m.block_exponent([(2047, -2047)]), 0)
        self.assertEqual(m.block_exponent([(2048, 0)]), 1)
        self.assertEqual(m.block_exponent([(0, -32768)]), 4)
        self.assertEqual(m.mantissa(3, 1), 2)
        self.assertEqual(m.mantissa(-3, 1), -1)
        self.assertEqual(m.mantissa(32767, 4), 2047)
        self.assertEqual(m.mantissa(-32768, 4), -2048)
        self.assertEqual(m.mantissa(-2049, 0), -2048)
        beats = m.pack_block(5, 9, [(1, -1)] * 512)
        self.assertEqual(beats[0], (9 << 56) | (1 << 55) | (5 << 52) | 0xFFF001FFF001)
        self.assertEqual(beats[1] >> 55 & 1, 0)


class Control(unittest.TestCase):
    def test_decision_steps(self):
        settings = plain_settings()
        antenna = m.Antenna(0, settings)
        antenna.restart(100)
        self.assertEqual(antenna.words[-1], (0, 16, 164))
        self.assertIsNone(antenna.window(0, 1 << 29, 400))
        word = antenna.window(1, 1 << 29, 401)
        self.assertEqual(word, (0, 10, 465))
        self.assertIsNone(antenna.window(0, 1 << 20, 420))
        self.assertIsNone(antenna.window(1, 1 << 20, 421))
        word = antenna.window(1, 1 << 20, 470)
        self.assertIsNone(word)
        word = antenna.window(0, 1 << 23, 480)
        self.assertEqual(word[1:], (25, 544))

    def test_partner_total_is_replaced(self):
        antenna = m.Antenna(1, plain_settings())
        antenna.restart(0)
        antenna.window(0, 1 << 20, 100)
        antenna.window(0, 1 << 29, 200)
        word = antenna.window(1, 1 << 29, 201)
        self.assertEqual(word, (1, 10, 265))

    def test_gain_queue_lands_by_index(self):
        antenna = m.Antenna(0, plain_settings())
        antenna.restart(65530)
        self.assertFalse(antenna.admit(65535))
        self.assertTrue(antenna.admit(58))
        self.assertEqual(antenna.gain_for(58), 16)

    def test_deframer(self):
        deframer = m.Deframer()
        words = [(5, 0), (1, 1), (2, 0), (3, 0), (4, 0), (11, 1), (12, 0), (13, 1), (14, 0), (15, 0), (16, 0), (17, 0), (18, 0)]
        samples = [s for s in (deframer.word(d, f) for d, f in words) if s]
        self.assertEqual(samples, [
            (0, 0, 1, 2, False), (1, 0, 3, 4, False),
            (0, 1, 11, 12, False), (0, 2, 13, 14, True), (1, 2, 15, 16, False),
            (0, 3, 17, 18, True),
        ])

    def test_freq_loop(self):
        loop = m.FreqLoop()
        loop.write_report(2, 1000)
        words = loop.strobe([0, 0, 7, 0, 0, 0, 0, 0], kp=4, ki=8)
        self.assertEqual(words[2], 7 + 3 + 62)
        self.assertEqual(loop.integrator[2], 3)
        words = loop.strobe([0, 0, 7, 0, 0, 0, 0, 0], kp=4, ki=8)
        self.assertEqual(words[2], 10)
        loop.write_report(3, -1)
        loop.strobe([0] * 8, kp=0, ki=0)
        self.assertEqual(loop.integrator[3], -1)


class EventCounters(unittest.TestCase):
    def test_counts_and_stops_at_all_ones(self):
        counter = m.EventCounter()
        counter.edge(write=0xFFFE)
        self.assertEqual(counter.edge(event=True), 0xFFFF)
        self.assertEqual(counter.edge(event=True), 0xFFFF)

    def test_write_loads_and_clears(self):
        counter = m.EventCounter()
        for _ in range(5):
            counter.edge(event=True)
        self.assertEqual(counter.edge(write=0x1234), 0x1234)
        self.assertEqual(counter.edge(write=0), 0)
        self.assertEqual(counter.edge(), 0)

    def test_event_at_the_writing_edge_counts_once(self):
        counter = m.EventCounter()
        self.assertEqual(counter.edge(event=True, write=0), 1)
        self.assertEqual(counter.edge(event=True, write=0xFFFF), 0xFFFF)
        self.assertEqual(counter.edge(event=True, write=0xFFFE), 0xFFFF)

    def test_reset_wins_over_a_write(self):
        counter = m.EventCounter()
        counter.edge(write=7)
        self.assertEqual(counter.edge(event=True, write=9, reset=True), 0)

    def test_write_keeps_the_low_sixteen_bits(self):
        counter = m.EventCounter()
        self.assertEqual(counter.edge(write=0xAB1234), 0x1234)


if __name__ == "__main__":
    unittest.main()
