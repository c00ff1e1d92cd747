"""Self-test of the reference model: formats, loopback of all 84 DS1s and error detection."""

import sys
import tempfile
import unittest
from pathlib import Path

# Discovery from inside model/ imports this file as a top-level module
if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import frames, gen_cases, prbs
from model.frames import (
    DS2_KIND, DS3_CP_POSITIONS, DS3_F_POSITIONS, DS3_M_POSITIONS, DS3_MFRAME, DS3_P_POSITIONS,
    DS3_PAYLOAD_POSITIONS, F_BIT,
)
from model.receive import Receiver
from model.transmit import (
    M12Mux, M23Mux, Transmitter, feac_control, random_s_rule, random_stuff_rule, rate_s_rule, rate_stuff_rule,
)

DS2_F_POSITIONS = [p for p in range(frames.DS2_MFRAME) if DS2_KIND[p] == F_BIT]


class Zeros:
    def take(self, n):
        return [0] * n


def random_transmitter(seed, probability=0.3, ds3_controls=None, poh=None):
    sources = [prbs.RandomSource(seed * 1000 + t) for t in range(84)]
    rules = [random_stuff_rule(seed * 2000 + t, probability) for t in range(84)]
    s_rules = [random_s_rule(seed * 3000 + d) for d in range(3)]
    return Transmitter(sources, rules, s_rules, ds3_controls, poh)


def loop(transmitter, spes, channels=(0, 1, 2)):
    """Feeds SPEs into a receiver; an event's cycle is the DS3 bit count at the end of its row."""
    receiver = Receiver()
    bits = [0, 0, 0]
    for k in range(spes):
        for d in channels:
            mapper = transmitter.mappers[d]
            spe = mapper.next_spe()
            row_ends = []
            for carries in mapper.log[-1]:
                bits[d] += 621 + carries
                row_ends.append(bits[d])
            receiver.feed_spe(d, spe, row_ends)
    return receiver


def contiguous(receiver, source, t):
    received = receiver.ds1[t]
    sent = source.sent(0, source.count)
    offset = bytes(sent).find(bytes(received[:64]))
    return offset >= 0 and sent[offset:offset + len(received)] == received


class FrameFormats(unittest.TestCase):

    def test_spe_row(self):
        layout = frames.ROW_LAYOUT
        counts = [layout.count(k) for k in (frames.ROW_I, frames.ROW_C, frames.ROW_S, frames.ROW_O, frames.ROW_R)]
        self.assertEqual(counts, [621, 5, 1, 2, 59])
        self.assertEqual(len(layout), 86 * 8)

        # Columns 30 and 59 (bytes 28 and 57 after POH) open G2 and G3 with R bytes
        for column in (2, 3, 30, 31, 59, 60):
            byte = column - 2
            self.assertEqual(layout[8 * byte:8 * byte + 8], [frames.ROW_R] * 8)
        self.assertEqual([p // 8 for p in frames.ROW_C_SLOTS], [2, 30, 30, 59, 59])
        self.assertEqual(frames.ROW_S_SLOT, 8 * 59 + 7)

    def test_ds3_positions(self):
        self.assertEqual(DS3_MFRAME, 4760)
        self.assertEqual(DS3_F_POSITIONS, [85 + 170 * k for k in range(28)])
        self.assertEqual(DS3_M_POSITIONS, [2720, 3400, 4080])
        self.assertEqual(frames.DS3_X_POSITIONS, [0, 680])
        self.assertEqual(DS3_P_POSITIONS, [1360, 2040])
        self.assertEqual(frames.DS3_FEAC_POSITION, 510)
        self.assertEqual(DS3_CP_POSITIONS, [1530, 1700, 1870])
        self.assertEqual(frames.DS3_FEBE_POSITIONS, [2210, 2380, 2550])
        self.assertEqual([frames.ds3_stuff_position(j) for j in (0, 6)], [596, 6 * 680 + 596 + 6])
        self.assertEqual(len(DS3_PAYLOAD_POSITIONS), 4704)

    def test_ds3_mframe(self):
        m23 = M23Mux([Zeros() for _ in range(7)], lambda m: {"feac": 0, "febe": (0, 1, 0)})
        first = m23.next_mframe()
        self.assertEqual([first[p] for p in DS3_F_POSITIONS[:8]], [1, 0, 0, 1, 1, 0, 0, 1])
        self.assertEqual([first[p] for p in DS3_M_POSITIONS], [0, 1, 0])
        self.assertEqual([first[p] for p in frames.DS3_C_POSITIONS],
                         [1, 1, 0, 1, 1, 1, 0, 0, 0, 0, 1, 0] + [1] * 9)
        self.assertEqual(sum(first[p] for p in DS3_PAYLOAD_POSITIONS), 7)

        # Seven stuff bits of 1 make the parity odd for the next M-frame's P and CP bits
        second = m23.next_mframe()
        self.assertEqual([second[p] for p in DS3_P_POSITIONS + DS3_CP_POSITIONS], [1] * 5)

    def test_ds3_ais(self):
        m23 = M23Mux([Zeros() for _ in range(7)], lambda m: {"ais": True})
        frame = m23.next_mframe()
        self.assertEqual([frame[p] for p in range(1, 7)], [1, 0, 1, 0, 1, 0])
        self.assertEqual([frame[p] for p in range(86, 90)], [1, 0, 1, 0])
        self.assertEqual(sum(frame[p] for p in frames.DS3_C_POSITIONS), 0)
        self.assertEqual([frame[p] for p in frames.DS3_X_POSITIONS], [1, 1])

    def test_ds2_mframe(self):
        self.assertEqual(frames.DS2_MFRAME, 1176)
        self.assertEqual(DS2_F_POSITIONS, [98, 245, 392, 539, 686, 833, 980, 1127])
        self.assertEqual([frames.ds2_stuff_position(i) for i in range(4)], [246, 541, 836, 1131])
        m12 = M12Mux([Zeros() for _ in range(4)], [lambda m: False, lambda m: True, lambda m: False, lambda m: False])
        frame = m12.next_mframe()
        self.assertEqual([frame[p] for p in (0, 294, 588, 882)], [0, 1, 1, 1])
        self.assertEqual([frame[p] for p in DS2_F_POSITIONS], [0, 1] * 4)
        self.assertEqual([frame[p] for p in frames.DS2_C_POSITIONS[1]], [1, 1, 1])
        self.assertEqual([frame[p] for p in frames.DS2_C_POSITIONS[0]], [0, 0, 0])

        # DS1 #2 and #4 are inverted, so their info bits read 1 here
        self.assertEqual(frame[1:9], [0, 1, 0, 1, 0, 1, 0, 1])
        self.assertEqual(frame[frames.ds2_stuff_position(1)], 1)

    def test_prbs15(self):
        sequence = prbs.SEQUENCE
        self.assertEqual(len(sequence), 32767)
        self.assertTrue(all(sequence[n] == sequence[n - 14] ^ sequence[n - 15] for n in range(15, 32767)))
        self.assertEqual(sequence[:15], [1] * 15)
        self.assertNotEqual(sequence[1:16], [1] * 15)


class Loopback(unittest.TestCase):

    def test_all_ds1s_bit_exact(self):
        transmitter = random_transmitter(1)
        receiver = loop(transmitter, 24)
        self.assertEqual(receiver.counters, [0] * 64)
        self.assertEqual(receiver.state["ds3_lof"], [0, 0, 0])
        self.assertEqual(receiver.state["ds2_lof"], [0] * 21)
        for t in range(84):
            self.assertGreater(len(receiver.ds1[t]), 1500, t)
            self.assertTrue(contiguous(receiver, transmitter.sources[t], t), t)

        # Both stuff states were exercised at both levels
        decisions = [s for m12 in transmitter.m12 for frame in m12.log for s in frame]
        self.assertTrue(any(decisions) and not all(decisions))
        s_bits = [s for mapper in transmitter.mappers for spe in mapper.log for s in spe]
        self.assertTrue(any(s_bits) and not all(s_bits))

    def test_nominal_rates(self):
        sources = [prbs.Prbs15Source(390 * t) for t in range(84)]
        rules = [rate_stuff_rule(gen_cases.ds1_ppm(t), 0.5) for t in range(84)]
        transmitter = Transmitter(sources, rules, [rate_s_rule(0, d) for d in range(3)])
        receiver = loop(transmitter, 16)
        self.assertEqual(receiver.counters, [0] * 64)
        self.assertEqual(sum(transmitter.mappers[0].log[-1]), 3)
        for t in range(84):
            self.assertTrue(contiguous(receiver, sources[t], t), t)

        # 16 SPEs are 2 ms, so each DS1 sent about 3088 bits
        self.assertLess(abs(sources[0].count - 3088), 300)


class ErrorDetection(unittest.TestCase):

    def expect(self, receiver, expected):
        counts = {k: v for k, v in enumerate(receiver.counters) if v}
        self.assertEqual(counts, expected)

    def test_each_error_counted_once(self):
        controls = [lambda m: {"febe": (1, 0, 1)} if m == 9 else {}, None, None]
        poh = [None, lambda k: {"b3_xor": 0x40} if k == 7 else {}, lambda k: {"rei": 2} if k == 8 else {}]
        transmitter = random_transmitter(2, ds3_controls=controls, poh=poh)
        transmitter.m23[0].flips = {8: [DS3_F_POSITIONS[5]], 10: [DS3_M_POSITIONS[2]]}
        transmitter.m23[1].flips = {9: DS3_P_POSITIONS, 11: DS3_CP_POSITIONS}
        transmitter.m23[2].flips = {10: [DS3_PAYLOAD_POSITIONS[1000]]}
        transmitter.m12[15].flips = {8: [DS2_F_POSITIONS[4]]}
        receiver = loop(transmitter, 16)
        self.expect(receiver, {0: 1, 3: 1, 12: 1, 7: 1, 10: 1, 8: 1, 11: 1, 19: 1, 26: 1, 39 + 15: 1})

        # Each DS3 event lands in the M-frame that carries the error, or for parity in the next one
        when = {k: c for k, c in receiver.events}
        self.assertTrue(8 * DS3_MFRAME + DS3_F_POSITIONS[5] <= when[0] < 8 * DS3_MFRAME + DS3_F_POSITIONS[5] + 700)
        self.assertTrue(10 * DS3_MFRAME <= when[3] < 11 * DS3_MFRAME + 700)
        self.assertTrue(9 * DS3_MFRAME <= when[12] < 10 * DS3_MFRAME + 700)
        self.assertTrue(9 * DS3_MFRAME <= when[7] < 10 * DS3_MFRAME + 700)
        self.assertTrue(11 * DS3_MFRAME <= when[10] < 12 * DS3_MFRAME + 700)
        self.assertTrue(11 * DS3_MFRAME <= when[8] < 12 * DS3_MFRAME + 700)

    def test_b3_line_error_hits_next_spe(self):
        transmitter = random_transmitter(3)
        transmitter.mappers[0].line = {5: [(1, 0x80)]}
        receiver = loop(transmitter, 10, channels=(0,))
        self.expect(receiver, {18: 1})

    def test_ds3_loss_of_frame(self):
        transmitter = random_transmitter(4)
        transmitter.m23[0].flips = {8: [DS3_F_POSITIONS[f] for f in (2, 9, 16)]}
        transmitter.m23[1].flips = {8: [DS3_F_POSITIONS[f] for f in (2, 19)]}
        transmitter.m23[2].flips = {m: [DS3_M_POSITIONS[0]] for m in (6, 7, 9)}
        receiver = loop(transmitter, 16)
        self.assertEqual(receiver.counters[0:3], [3, 2, 0])
        self.assertEqual(receiver.counters[3:6], [0, 0, 3])
        self.assertEqual(receiver.counters[15:18], [1, 0, 1])
        self.assertEqual(receiver.state["ds3_lof"], [0, 0, 0])
        lost = [(name, channel, value) for _, name, channel, value in receiver.transitions if name == "ds3_lof"]
        self.assertEqual(lost.count(("ds3_lof", 0, 1)), 1)

    def test_ds2_loss_of_frame(self):
        transmitter = random_transmitter(5)
        transmitter.m12[3].flips = {6: [DS2_F_POSITIONS[1], DS2_F_POSITIONS[5]]}
        transmitter.m12[4].flips = {6: [DS2_F_POSITIONS[1], DS2_F_POSITIONS[2]]}
        receiver = loop(transmitter, 20, channels=(0,))
        self.assertEqual(receiver.counters[39 + 3], 2)
        self.assertEqual(receiver.counters[39 + 4], 2)
        lost = [channel for _, name, channel, value in receiver.transitions if name == "ds2_lof" and value == 1]
        self.assertEqual(lost, [4])
        self.assertEqual(receiver.state["ds2_lof"][:7], [0] * 7)

    def test_ais_limit(self):
        for flips, expected in ((7, 1), (8, 0)):
            transmitter = random_transmitter(6, ds3_controls=[lambda m: {"ais": m >= 3}, None, None])
            transmitter.m23[0].flips = {m: [DS3_PAYLOAD_POSITIONS[500 * k + 3] for k in range(flips)]
                                        for m in range(3, 12)}
            receiver = loop(transmitter, 10, channels=(0,))
            self.assertEqual(receiver.state["ds3_ais"][0], expected, flips)

    def test_feac_after_ten_codewords(self):
        for codewords, valid in ((10, 1), (9, 0)):
            bit = feac_control(0x2C, 3, codewords)
            transmitter = random_transmitter(7, ds3_controls=[lambda m: {"feac": bit(m)}, None, None])
            receiver = loop(transmitter, (3 + 16 * codewords + 4) * DS3_MFRAME // 5592, channels=(0,))
            self.assertEqual(receiver.state["feac_valid"][0], valid, codewords)
            self.assertEqual(receiver.state["feac_code"][0], 0x2C if valid else 0)

    def test_loss_of_frame_clears_ds3_alarms(self):
        transmitter = random_transmitter(9, ds3_controls=[lambda m: {"x": 0}, None, None])
        transmitter.m23[0].flips = {9: [DS3_F_POSITIONS[f] for f in (3, 4, 5)]}
        changes = []
        receiver = loop(transmitter, 13, channels=(0,))
        for _, name, channel, value in receiver.transitions:
            if name in ("ds3_lof", "ds3_rdi"):
                changes.append((name, value))
        self.assertEqual(changes, [("ds3_lof", 0), ("ds3_rdi", 1), ("ds3_lof", 1), ("ds3_rdi", 0), ("ds3_lof", 0),
                                   ("ds3_rdi", 1)])

    def test_j1_markers(self):
        transmitter = random_transmitter(10)
        spes = [transmitter.mappers[0].next_spe() for _ in range(10)]
        receiver = Receiver()
        for k, spe in enumerate(spes):
            receiver.feed_spe(0, spe, [9 * k + r for r in range(9)], marked=k not in (3, 4, 5))
        lom = [(cycle, value) for cycle, name, _, value in receiver.transitions if name == "sts_lom"]
        self.assertEqual(lom, [(9 * 4, 1), (9 * 6, 0)])
        self.assertEqual(receiver.counters[27], 0)
        self.assertEqual(receiver.counters[18], 0)
        self.assertEqual(receiver.state["ds3_lof"][0], 0)

    def test_one_missing_j1_marker(self):
        transmitter = random_transmitter(10)
        spes = [transmitter.mappers[0].next_spe() for _ in range(6)]
        receiver = Receiver()
        for k, spe in enumerate(spes):
            receiver.feed_spe(0, spe, [9 * k + r for r in range(9)], marked=k != 3)
        self.assertEqual([name for _, name, _, _ in receiver.transitions if name == "sts_lom"], [])
        self.assertEqual(receiver.counters[27], 0)

    def test_early_j1_marker_moves(self):
        transmitter = random_transmitter(10)
        spes = [transmitter.mappers[0].next_spe() for _ in range(6)]
        receiver = Receiver()
        for k, spe in enumerate(spes):
            receiver.feed_spe(0, spe, [9 * k + r for r in range(9)], length=400 if k == 3 else 783)
        self.assertEqual(receiver.counters[27], 1)

    def test_rei_values_above_eight(self):
        values = [0, 3, 9, 15, 8, 12, 1, 10]
        poh = [lambda k: {"rei": values[k - 1]} if 1 <= k <= len(values) else {}, None, None]
        transmitter = random_transmitter(8, poh=poh)
        receiver = loop(transmitter, len(values) + 3)
        self.assertEqual(receiver.counters[24], 3)

    def test_path_alarms(self):
        poh = [lambda k: {"c2": 0x13} if k >= 2 else {}, lambda k: {"c2": 0x13} if 2 <= k <= 5 else {},
               lambda k: {"rdi": 1} if 2 <= k <= 6 else {}]
        transmitter = random_transmitter(8, poh=poh)
        receiver = loop(transmitter, 8)
        self.assertEqual(receiver.state["sts_plm"], [1, 0, 0])
        self.assertEqual(receiver.state["sts_rdi"], [0, 0, 1])
        self.assertEqual(receiver.counters, [0] * 64)


class Ds3Hunt(unittest.TestCase):

    @staticmethod
    def zero_payload(mframes):
        frame = [0] * DS3_MFRAME
        for p in DS3_F_POSITIONS:
            frame[p] = frames.DS3_ARG[p]
        for p, value in zip(DS3_M_POSITIONS, frames.DS3_M_VALUES):
            frame[p] = value
        for p in frames.DS3_X_POSITIONS + frames.DS3_C_POSITIONS:
            frame[p] = 1
        return frame * mframes

    def test_pick_on_fourth_bit_after_reset(self):
        # The all-zero residue state counts as two consistent F bits, so F1 to F4 make the sixth
        stream = self.zero_payload(1)
        framer = Receiver().ds3[0]
        framer.feed(stream[:DS3_F_POSITIONS[3]], 0)
        self.assertIsNone(framer.candidate)
        framer.feed([stream[DS3_F_POSITIONS[3]]], 0)
        self.assertIsNotNone(framer.candidate)

    def frame_found(self, decoy_miss):
        """Bit at which LOF falls, with zero payload and a decoy F pattern one bit ahead of the true F bits."""
        stream = self.zero_payload(3)
        for k in range(decoy_miss + 1):
            value = frames.DS3_F_VALUES[k % 4]
            stream[84 + 170 * k] = value if k < decoy_miss else 1 - value
        receiver = Receiver()
        for i, b in enumerate(stream):
            receiver.ds3[0].feed([b], i)
        return [cycle for cycle, name, _, value in receiver.transitions if name == "ds3_lof" and value == 0]

    def test_decoy_holds_the_true_residue(self):
        # The decoy is picked on its fourth bit from reset and holds the framer until it misses. A miss at F bit 15
        # lets the true residue be picked before M1 of M-frame 0. A miss one F bit later leaves it only M2 and M3
        # there, so it finds M3 of M-frame 1.
        self.assertEqual(self.frame_found(15), [DS3_M_POSITIONS[2]])
        self.assertEqual(self.frame_found(16), [DS3_MFRAME + DS3_M_POSITIONS[2]])


class Vectors(unittest.TestCase):

    def test_generation_is_repeatable(self):
        texts = []
        for _ in range(2):
            with tempfile.TemporaryDirectory() as directory:
                gen_cases.write_case(gen_cases.case_parity(), Path(directory))
                texts.append([(Path(directory) / name).read_text() for name in ("parity.drop.hex", "parity.ops.hex")])
        self.assertEqual(texts[0], texts[1])
        self.assertTrue(texts[0][0].startswith("// Generated by model/gen_cases.py"))

    def test_clean_case_checks_every_ds1(self):
        with tempfile.TemporaryDirectory() as directory:
            result = gen_cases.write_case(gen_cases.case_clean(), Path(directory))
        self.assertEqual(result["good"], list(range(84)))
        self.assertEqual(result["receiver"].counters, [0] * 64)

    def test_short_case_reads(self):
        with tempfile.TemporaryDirectory() as directory:
            result = gen_cases.write_case(gen_cases.case_parity(), Path(directory))
        ops = result["ops"]
        read = {address - gen_cases.CNT_LOW for _, op, address, _, _ in ops if address >= gen_cases.CNT_LOW}
        self.assertFalse([op for _, op, _, _, _ in ops if op != gen_cases.OP_READ])
        self.assertFalse(read & set(range(30, 39)) or read & set(range(39, 60)) or read & {60, 61, 62})
        self.assertEqual(read, set(range(30)) | {63})
        self.assertLess(result["cycles"], 10 * gen_cases.FRAME_CYCLES)

    def test_long_case_leaves_out_transmit_counters(self):
        with tempfile.TemporaryDirectory() as directory:
            result = gen_cases.write_case(gen_cases.case_ds2_fbit(), Path(directory))
        read = {address - gen_cases.CNT_LOW for _, _, address, _, _ in result["ops"] if address >= gen_cases.CNT_LOW}
        self.assertEqual(read, set(range(64)) - set(range(30, 39)) - {60, 61, 62})


if __name__ == "__main__":
    unittest.main()
