#!/usr/bin/env python3
# ============================================================================
# test_model.py
# Self-test of the reference model
# ============================================================================

import os
import random
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases  # noqa: E402
from jtx_model import (LANE_CTRL_RESET, Injector, Lane, LaneConfig, LaneRegisters,  # noqa: E402
                       Receiver, build_block, crc12, descramble_word, fec26, gearbox,
                       idle_line_word, line_stream, parse_sync_word, read_hex, scramble_word,
                       sync_word, ungearbox)
from jtx_top_model import Playback, Segment  # noqa: E402

MASK64 = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Independent references
# ----------------------------------------------------------------------------

# Remainder of m(x) x^degree over GF(2), the first payload bit being the
# highest power of m(x)
def polynomial_remainder(words, generator, degree):
    message = 0
    for word in words:
        for i in range(64):
            message = (message << 1) | ((word >> i) & 1)
    dividend = message << degree
    while dividend.bit_length() > degree:
        dividend ^= generator << (dividend.bit_length() - degree - 1)
    return dividend


CRC_GENERATOR = (1 << 12) | (1 << 9) | (1 << 8) | (1 << 3) | (1 << 2) | 1
FEC_GENERATOR = (1 << 26) | (1 << 21) | (1 << 17) | (1 << 9) | (1 << 4) | 1


def scramble_bits(bits):
    out = []
    for n, bit in enumerate(bits):
        earlier = (out[n - 39] if n >= 39 else 0) ^ (out[n - 58] if n >= 58 else 0)
        out.append(bit ^ earlier)
    return out


def random_words(generator, count):
    return [generator.getrandbits(64) for _ in range(count)]


# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

class ParityTest(unittest.TestCase):
    def test_crc_and_fec_match_division(self):
        generator = random.Random(12)
        payloads = [random_words(generator, 32) for _ in range(6)]
        payloads += [[MASK64] * 32, [1] + [0] * 31, [0] * 31 + [1 << 63]]
        for words in payloads:
            self.assertEqual(crc12(words), polynomial_remainder(words, CRC_GENERATOR, 12))
            self.assertEqual(fec26(words), polynomial_remainder(words, FEC_GENERATOR, 26))

    def test_vector_file(self):
        values = read_hex(os.path.join(ROOT, "tests", "cases", "crc_fec_vectors.hex"))
        self.assertEqual(len(values), 4 * 37)
        for start in range(0, len(values), 37):
            words = values[start:start + 32]
            self.assertEqual(values[start + 32], polynomial_remainder(words, CRC_GENERATOR, 12))
            self.assertEqual(values[start + 33], polynomial_remainder(words, FEC_GENERATOR, 26))

    def test_sync_word_layout(self):
        crc_word = sync_word(0, 0x800, 0, 0)
        self.assertEqual(crc_word, 0x8288_8889)
        fec_word = sync_word(1, 1 << 25, 0, 1)
        self.assertEqual(fec_word, 0x8400_0001)
        command_word = sync_word(2, 0, 1, 0)
        self.assertEqual(command_word, 0x8388_8888)
        for mode, parity, cmd in ((0, 0xA5C, 0x6B3D1), (1, 0x2ABCDEF, 0), (3, 0, 0x6B3D1)):
            fields = parse_sync_word(mode, sync_word(mode, parity, cmd, 1))
            self.assertTrue(fields["fixed_ok"])
            self.assertEqual(fields["eoemb"], 1)
            if mode != 3:
                self.assertEqual(fields["parity"], parity)
            if mode == 0:
                self.assertEqual(fields["cmd"], cmd & 0x7F)
            if mode == 3:
                self.assertEqual(fields["cmd"], cmd)


class ScramblerTest(unittest.TestCase):
    def test_against_recurrence(self):
        words = random_words(random.Random(3), 6)
        bits = [(word >> i) & 1 for word in words for i in range(64)]
        expected = scramble_bits(bits)
        state = 0
        for index, word in enumerate(words):
            out, state = scramble_word(word, state)
            self.assertEqual([(out >> i) & 1 for i in range(64)],
                             expected[64 * index:64 * index + 64])

    def test_descrambler_inverts(self):
        words = random_words(random.Random(4), 20)
        scramble_state = 0x123456789ABCDE
        descramble_state = scramble_state
        for word in words:
            out, scramble_state = scramble_word(word, scramble_state)
            back, descramble_state = descramble_word(out, descramble_state)
            self.assertEqual(back, word)
            self.assertEqual(scramble_state, out >> 6)

    def test_disabled_passes_data(self):
        out, state = scramble_word(0x0123456789ABCDEF, 0x3FF, enabled=False)
        self.assertEqual(out, 0x0123456789ABCDEF)
        self.assertEqual(state, 0x0123456789ABCDEF >> 6)


class GearboxTest(unittest.TestCase):
    def test_round_trip(self):
        generator = random.Random(5)
        blocks = [build_block(generator.getrandbits(1), generator.getrandbits(64))
                  for _ in range(32)]
        line = gearbox(blocks)
        self.assertEqual(len(line), 66)
        self.assertEqual(ungearbox(line), blocks)
        self.assertEqual(line[0] & 3, blocks[0] & 3)
        self.assertEqual(line[2] & 0xF, blocks[0] >> 64 | (blocks[1] & 3) << 2)

    def test_header_bits(self):
        self.assertEqual(build_block(1, 0) & 3, 0b01)
        self.assertEqual(build_block(0, 0) & 3, 0b10)


class InjectionTest(unittest.TestCase):
    def setUp(self):
        self.words = random_words(random.Random(6), 32 * 6)

    def run_lane(self, sh_mode, data_masks=None, block_masks=None):
        config = LaneConfig(sh_mode=sh_mode, scr_en=1, emb_len=1, cmd=0x1234)
        lane = Lane(config)
        for injector, masks in ((lane.data_injector, data_masks),
                                (lane.block_injector, block_masks)):
            if masks:
                injector.masks[:len(masks)] = masks
                injector.period = 40
                injector.burst = 1
                injector.last_entry = 1
                injector.write_ctrl(1 | (1 << 8))
        lane.process(self.words)
        receiver = Receiver(config)
        return lane, receiver.receive(lane.line_words())

    def test_clean_stream(self):
        for sh_mode in (0, 1):
            lane, reports = self.run_lane(sh_mode)
            self.assertEqual([report.errors() for report in reports], [[]] * 6)
            self.assertEqual([word for report in reports for word in report.data], self.words)
            self.assertEqual([report.fields["eoemb"] for report in reports], [0, 1] * 3)

    def test_data_injection_not_flagged(self):
        for sh_mode in (0, 1):
            lane, reports = self.run_lane(sh_mode, data_masks=[1 << 17, 0xF0])
            self.assertEqual([report.errors() for report in reports], [[]] * 6)
            self.assertTrue(all(report.parity_ok for report in reports[1:]))
            received = [word for report in reports for word in report.data]
            self.assertNotEqual(received, self.words)
            self.assertGreater(len(lane.data_injector.log), 0)

    def test_block_injection_flagged(self):
        for sh_mode in (0, 1):
            lane, reports = self.run_lane(sh_mode, block_masks=[1 << 40, 1 << 2])
            flagged = [report.index for report in reports if "parity" in report.errors()]
            injected = sorted({unit // 32 for unit, _ in lane.block_injector.log})
            self.assertEqual(flagged, [m + 1 for m in injected if m + 1 < 6])

            lane, reports = self.run_lane(sh_mode, block_masks=[1])
            self.assertIn("header", reports[0].errors())


class LaneStartTest(unittest.TestCase):
    def test_start_inside_multiblock(self):
        words = random_words(random.Random(7), 32 * 3 - 5)
        output = line_stream(words, LaneConfig(0, 1, 0, 0), block=5, multiblock=4)
        self.assertEqual([multiblock.index for multiblock in output], [5, 6])
        undefined = sum(32 - bin(care).count("1") for care in output[0].care)
        self.assertEqual(undefined, 24)
        self.assertEqual(output[1].care, [0xFFFFFFFF] * 66)


class InjectorTest(unittest.TestCase):
    def test_triggered_series(self):
        injector = Injector(64, 16)
        injector.period = 3
        injector.burst = 1
        injector.count = 3
        injector.write_ctrl(1 | 2 | (2 << 8))
        for unit in range(40):
            if unit in (5, 9, 20):
                injector.trigger()
            injector.apply(0)
        units = [unit for unit, _ in injector.log]
        entries = [entry for _, entry in injector.log]
        self.assertEqual(units, [5, 6, 9, 10, 13, 14, 20, 21, 24, 25, 28, 29])
        self.assertEqual(entries, [0, 1, 2] * 4)
        self.assertEqual(injector.read_status(), 12 << 16)

    def test_limits(self):
        injector = Injector(66, 16)
        injector.period = 2
        injector.burst = 7
        injector.count = 2
        injector.write_ctrl(1 | (31 << 8))
        for _ in range(20):
            injector.apply(0)
        # the second burst starts at unit 3 and runs its full BURST + 1 units
        self.assertEqual([unit for unit, _ in injector.log], list(range(11)))

        injector = Injector(66, 8)
        injector.write_ctrl(1 | (31 << 8))
        for _ in range(10):
            injector.apply(0)
        self.assertEqual([entry for _, entry in injector.log], [0, 1, 2, 3, 4, 5, 6, 7, 0, 1])

    def run_units(self, injector, count):
        for _ in range(count):
            injector.apply(0)

    def test_writes_during_series(self):
        # new PERIOD from the next burst start
        injector = Injector(64, 8)
        injector.period = 1
        injector.burst = 2
        injector.write_ctrl(1)
        self.run_units(injector, 11)
        injector.period = 0
        self.run_units(injector, 20)
        self.assertEqual([unit for unit, _ in injector.log], list(range(31)))

        # the running burst keeps its length
        injector = Injector(64, 8)
        injector.period = 4
        injector.burst = 1
        injector.write_ctrl(1)
        self.run_units(injector, 6)
        injector.burst = 0
        self.run_units(injector, 14)
        self.assertEqual([unit for unit, _ in injector.log], [0, 1, 5, 6, 10, 15])

        # COUNT above the bursts started
        injector = Injector(64, 8)
        injector.period = 3
        injector.write_ctrl(1)
        self.run_units(injector, 80)
        injector.count = 25
        self.run_units(injector, 200)
        self.assertEqual([unit for unit, _ in injector.log], list(range(0, 100, 4)))
        self.assertEqual(injector.read_status(), 25 << 16)

        # COUNT at or below the bursts started ends the series after its burst
        injector = Injector(64, 8)
        injector.period = 3
        injector.burst = 2
        injector.count = 60
        injector.write_ctrl(1)
        self.run_units(injector, 82)
        injector.count = 15
        self.run_units(injector, 100)
        self.assertEqual(injector.log[-1][0], 82)
        self.assertEqual(injector.read_status(), 63 << 16)

        # COUNT 0 removes the limit
        injector = Injector(64, 8)
        injector.period = 1
        injector.count = 2
        injector.write_ctrl(1)
        self.run_units(injector, 2)
        injector.count = 0
        self.run_units(injector, 8)
        self.assertEqual([unit for unit, _ in injector.log], [0, 2, 4, 6, 8])
        self.assertEqual(injector.read_status(), 1 | (5 << 16))


class InvertTest(unittest.TestCase):
    def test_lane_ctrl_fields(self):
        registers = LaneRegisters()
        self.assertEqual(registers.read_ctrl(), LANE_CTRL_RESET)
        self.assertEqual(registers.config().invert, 0)
        registers.write_ctrl(0xFFFF_FFFF)
        self.assertEqual(registers.read_ctrl(), 0x0000_FF33)
        registers.write_ctrl(0x0000_0320)
        config = registers.config()
        self.assertEqual((config.sh_mode, config.scr_en, config.invert, config.emb_len),
                         (0, 0, 1, 3))
        self.assertEqual(config.lane_ctrl(), 0x0000_0320)
        registers.serializer_reset()
        self.assertEqual(registers.read_ctrl(), 0x0000_0320)
        registers.link_reset()
        self.assertEqual(registers.read_ctrl(), LANE_CTRL_RESET)

    def test_line_complemented(self):
        words = random_words(random.Random(8), 32 * 4)
        for sh_mode in (0, 1, 2):
            plain = LaneConfig(sh_mode, 1, 1, 0x2C35A)
            inverted = LaneConfig(sh_mode, 1, 1, 0x2C35A, invert=1)
            straight = line_stream(words, plain)
            flipped = line_stream(words, inverted)
            self.assertEqual(len(straight), len(flipped))
            for a, b in zip(straight, flipped):
                self.assertEqual(a.sync, b.sync)
                self.assertEqual(a.payload, b.payload)
                self.assertEqual([x ^ y for x, y in zip(a.words, b.words)], [0xFFFFFFFF] * 66)
            line = [word for multiblock in flipped for word in multiblock.words]
            reports = Receiver(inverted).receive(line)
            self.assertEqual([report.errors() for report in reports], [[]] * 4)
            self.assertEqual([word for report in reports for word in report.data], words)
            reports = Receiver(plain).receive(line)
            self.assertTrue(all(report.errors() for report in reports))

    def test_idle_word(self):
        self.assertEqual(idle_line_word(0), 0)
        self.assertEqual(idle_line_word(1), 0xFFFFFFFF)

    def test_inverted_case_file(self):
        directory = os.path.join(ROOT, "tests", "cases")
        plain = read_hex(os.path.join(directory, "line_sh0_e1_scr.hex"))
        inverted = read_hex(os.path.join(directory, "line_sh0_e1_inv.hex"))
        self.assertEqual(len(inverted), 132)
        self.assertEqual([a ^ b for a, b in zip(plain, inverted)], [0xFFFFFFFF] * 132)


# ----------------------------------------------------------------------------
# Top and cases
# ----------------------------------------------------------------------------

class TopTest(unittest.TestCase):
    def test_playback_order(self):
        playback = Playback([Segment(255, 1, 1, 1), Segment(7, 0, 0, 0)], seg_last=1)
        rows = playback.rows()
        played = [next(rows) for _ in range(7)]
        self.assertEqual(played, [(1, 255, 1), (1, 0, 0), (1, 255, 1), (1, 0, 0), (0, 7, 1),
                                  (1, 255, 1), (1, 0, 0)])

    def test_playback_case_first_word(self):
        values = read_hex(os.path.join(ROOT, "tests", "cases", "playback_xbar.hex"))
        self.assertEqual(values[0], 0xBFD1BFD1BFC7BFC7)


class CasesTest(unittest.TestCase):
    def test_cases_are_current(self):
        directory = os.path.join(ROOT, "tests", "cases")
        with tempfile.TemporaryDirectory() as scratch:
            sys.stdout, saved = open(os.devnull, "w"), sys.stdout
            try:
                gen_cases.main([scratch])
            finally:
                sys.stdout.close()
                sys.stdout = saved
            for name in sorted(os.listdir(scratch)):
                with open(os.path.join(scratch, name)) as fresh:
                    with open(os.path.join(directory, name)) as committed:
                        self.assertEqual(committed.read(), fresh.read(), name)

    def test_line_case_decodes(self):
        words = read_hex(os.path.join(ROOT, "tests", "cases", "lane_words.hex"))
        line = read_hex(os.path.join(ROOT, "tests", "cases", "line_sh0_e1_scr.hex"))
        receiver = Receiver(LaneConfig(0, 1, 0, 0x6B3D1), multiblock=1)
        receiver.previous = line_stream(words[:32], LaneConfig(0, 1, 0, 0))[0].payload
        receiver.descrambler_state = receiver.previous[-1] >> 6
        reports = receiver.receive(line)
        self.assertEqual([report.errors() for report in reports], [[], []])
        self.assertEqual([word for report in reports for word in report.data], words[32:96])


if __name__ == "__main__":
    unittest.main()
