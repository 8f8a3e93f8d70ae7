# ------------------------------------------------------------------
# test_model.py
# Directed and random tests of the port models
# ------------------------------------------------------------------

import random
import unittest
import unittest.mock

import pcs
import traffic
from pcs import PortConfig
from port_cl import GapPortCL
from port_fl import GapPortFL

# ------------------------------------------------------------------
# Line helpers
# ------------------------------------------------------------------

IDLE_CYCLE = "C C C C C C"


def block(token):
    rng = random.Random(token)
    if token == "S":
        return traffic.start_block(rng)
    if token == "D":
        return traffic.data_block(rng)
    if token == "C":
        return traffic.idle_block()
    if token == "O":
        return traffic.ordered_set_block(rng)
    if token == "E":
        return traffic.invalid_sync_block(rng)
    if token == "U":
        return traffic.unknown_type_block(rng)
    if token[0] == "T":
        return traffic.terminate_block(int(token[1]), rng)
    raise ValueError(token)


def cycle(text):
    """pcs_valid low for None, else six block tokens in line order."""
    if text is None:
        return 0, random.Random(0).getrandbits(pcs.DATA_BITS)
    tokens = text.split()
    assert len(tokens) == pcs.BLOCKS_PER_CYCLE
    return 1, pcs.join_blocks([block(token) for token in tokens])


def run(cycles, **settings):
    port = GapPortFL(PortConfig(**settings))
    for text in cycles:
        port.tick(*cycle(text))
    return port


def counters(port, **expected):
    values = {pcs.COUNTER_NAMES[index]: value for index, value in enumerate(port.counters)}
    return {name: values[name] for name in expected}


def frame(length):
    """Tokens of one frame: S, data blocks, and T at the octet that gives length."""
    return ["S"] + ["D"] * (length // pcs.OCTETS_PER_BLOCK) + [f"T{length % pcs.OCTETS_PER_BLOCK}"]


def stream(*groups):
    """Token groups joined and cut into cycles of six, the last padded with C."""
    tokens = [token for group in groups for token in group]
    tokens += ["C"] * (-len(tokens) % pcs.BLOCKS_PER_CYCLE)
    return [" ".join(tokens[index:index + pcs.BLOCKS_PER_CYCLE])
            for index in range(0, len(tokens), pcs.BLOCKS_PER_CYCLE)]


def frames_of(port):
    return [pcs.unpack_record(record)["frames"] for close, record in port.records]


# ------------------------------------------------------------------
# Trains and records
# ------------------------------------------------------------------

class TrainTest(unittest.TestCase):

    def test_train_of_five(self):
        # starts at 0, 32, 56, 96, 128 and terminates at 20, 40, 87, 106, 149
        port = run([
            "S D T4 C S T0",
            "C S D D T7 C",
            "S T2 C C S D",
            "T5 C C C C C",
        ])
        self.assertEqual(len(port.records), 1)
        close_cycle, record = port.records[0]
        self.assertEqual(close_cycle, 3)
        self.assertEqual(pcs.unpack_record(record), {
            "port": 0, "start_cycle": 0, "start_pos": 0, "duration": 149,
            "frames": 5, "octets": 50, "min_gap": 17, "max_gap": 30,
        })
        self.assertEqual(port.counters, [4, 0, 5, 50, 5, 0, 0, 0, 0, 4, 1, 0])
        expected_bins = [0] * 64
        expected_bins[0] = 2
        expected_bins[4] = 1
        expected_bins[10] = 1
        self.assertEqual(port.bins, expected_bins)

    def test_three_frames_no_record(self):
        port = run(["S T4 S T4 S T4", IDLE_CYCLE])
        self.assertEqual(port.records, [])
        self.assertEqual(counters(port, FRAMES=0, GAPS=0, TRAINS=0),
                         {"FRAMES": 3, "GAPS": 2, "TRAINS": 0})
        self.assertIsNone(port.train)

    def test_abort_mid_train(self):
        port = run([
            "S T4 S T4 S T4",
            "S T4 S D C C",
            "S T4 C C C C",
        ])
        self.assertEqual(len(port.records), 1)
        close_cycle, record = port.records[0]
        self.assertEqual(close_cycle, 1)
        self.assertEqual(pcs.unpack_record(record), {
            "port": 0, "start_cycle": 0, "start_pos": 0, "duration": 60,
            "frames": 4, "octets": 16, "min_gap": 12, "max_gap": 12,
        })
        # no gap in front of the frame after the abort
        self.assertEqual(counters(port, FRAMES=0, ABORTED_FRAMES=0, GAPS=0, TRAINS=0),
                         {"FRAMES": 5, "ABORTED_FRAMES": 1, "GAPS": 4, "TRAINS": 1})
        self.assertEqual(port.bins[0], 4)

    def test_start_inside_frame(self):
        port = run(["S S S S S S", "T0 C C C C C"])
        self.assertEqual(counters(port, FRAMES=0, ABORTED_FRAMES=0, GAPS=0),
                         {"FRAMES": 1, "ABORTED_FRAMES": 5, "GAPS": 0})
        self.assertEqual(port.counters[pcs.FRAME_OCTETS], 0)

    def test_stray_terminate(self):
        port = run(["T5 S T7 T3 S T0", IDLE_CYCLE], hist_nominal=10)
        # gap from the terminate at 23, not the stray at 27
        self.assertEqual(counters(port, STRAY_TERMINATES=0, FRAMES=0, GAPS=0),
                         {"STRAY_TERMINATES": 2, "FRAMES": 2, "GAPS": 1})
        self.assertEqual(port.bins[7], 1)

    def test_running_gap_close(self):
        port = run([
            "S T4 S T4 S T4",
            "C C S T4 C C",
            IDLE_CYCLE,
            "S T4 C C C C",
        ], train_threshold=40)
        self.assertEqual(len(port.records), 1)
        close_cycle, record = port.records[0]
        self.assertEqual(close_cycle, 2)
        fields = pcs.unpack_record(record)
        self.assertEqual((fields["frames"], fields["duration"], fields["octets"]), (4, 76, 16))
        self.assertEqual((fields["min_gap"], fields["max_gap"]), (12, 28))

    def test_start_gap_close(self):
        # start gap 36 closes in cycle 1, the frame behind it ends in cycle 2
        port = run([
            "S T4 S T4 S T7",
            "S T4 C C C S",
            "T0 C C C C C",
        ], train_threshold=30)
        self.assertEqual([close for close, record in port.records], [1])
        self.assertEqual(pcs.unpack_record(port.records[0][1])["frames"], 4)


# ------------------------------------------------------------------
# Idle cycles
# ------------------------------------------------------------------

class IdleTest(unittest.TestCase):

    TRAIN = ["S T4 S T4 S T4", "S T4 S T4 S T7"]

    def test_idle_limit_close(self):
        port = run(self.TRAIN + [None, None, None, "S T4 C C C C"], idle_limit=3)
        self.assertEqual(len(port.records), 1)
        close_cycle, record = port.records[0]
        self.assertEqual(close_cycle, 4)
        self.assertEqual(pcs.unpack_record(record), {
            "port": 0, "start_cycle": 0, "start_pos": 0, "duration": 95,
            "frames": 6, "octets": 27, "min_gap": 12, "max_gap": 12,
        })
        # gap 96 - 95 + 8 measured across the idle cycles, no train left to join
        self.assertEqual(port.counters[pcs.GAPS], 6)
        self.assertEqual(port.bins[0], 6)
        self.assertEqual(port.counters[pcs.INVALID_CYCLES], 3)

    def test_idle_limit_zero(self):
        port = run(self.TRAIN + [None], idle_limit=0)
        self.assertEqual([close for close, record in port.records], [2])

    def test_idle_stretch_shorter_than_limit(self):
        port = run(self.TRAIN + [None, None, None, "S T4 C C C C"], idle_limit=4)
        self.assertEqual([close for close, record in port.records], [5])
        fields = pcs.unpack_record(port.records[0][1])
        self.assertEqual((fields["frames"], fields["min_gap"], fields["max_gap"]), (7, 9, 12))
        self.assertEqual(fields["duration"], 108)

    def test_gap_across_invalid_cycles(self):
        port = run(["C C C C S T4", None, None, None, None, None, "S T0 C C C C"],
                   hist_nominal=10)
        self.assertEqual(port.counters[pcs.GAPS], 1)
        self.assertEqual(port.bins[2], 1)

    def test_idle_inside_frame(self):
        port = run(self.TRAIN + ["S D D D D D", None, None, "T3 C C C C C"], idle_limit=2)
        self.assertEqual([close for close, record in port.records], [4])
        self.assertEqual(pcs.unpack_record(port.records[0][1])["frames"], 6)
        self.assertEqual(port.counters[pcs.FRAMES], 7)
        self.assertEqual(port.counters[pcs.FRAME_OCTETS], 27 + 43)


# ------------------------------------------------------------------
# Histogram
# ------------------------------------------------------------------

class HistogramTest(unittest.TestCase):

    def bins_of(self, gaps, **settings):
        port = GapPortFL(PortConfig(**settings))
        return [port.bin_of(gap) for gap in gaps]

    def test_shift_zero(self):
        self.assertEqual(self.bins_of([9, 19, 20, 21, 83, 84, 65535]),
                         [0, 0, 0, 1, 63, 63, 63])

    def test_shift_two(self):
        self.assertEqual(self.bins_of([17, 20, 23, 24, 30, 271, 272, 1000], hist_shift=2),
                         [0, 0, 0, 1, 2, 62, 63, 63])

    def test_negative_deviation(self):
        self.assertEqual(self.bins_of([0, 99, 100, 101], hist_nominal=100, hist_shift=1),
                         [0, 0, 0, 0])
        self.assertEqual(self.bins_of([102], hist_nominal=100, hist_shift=1), [1])

    def test_bin_count_clamp(self):
        self.assertEqual(self.bins_of([51, 52, 200], bins=32), [31, 31, 31])

    def test_rounding_eco_b(self):
        self.assertEqual(self.bins_of([17, 19, 21, 22, 25, 26], hist_shift=2, eco_b=True),
                         [0, 0, 0, 1, 1, 2])

    def test_gap_saturation(self):
        port = run(["S T7 C C C C"] + [IDLE_CYCLE] * 1400 + ["S T0 C C C C"])
        self.assertEqual(port.bins[63], 1)
        self.assertEqual(port.counters[pcs.GAPS], 1)

    def test_drain_skips_low_precounts(self):
        port = GapPortCL(PortConfig())
        drained = 0
        for cycle in range(2000):
            port.histogram([5, 5, 5])
            drained += not port.skip[0] and port.pointer[0] == 6
        self.assertEqual(port.bins[5], 6000)
        self.assertEqual(sum(port.bins), 6000)
        self.assertLess(drained, 2000 * 3 // 37 + 2)
        self.assertGreater(drained, 0)

    # Bin 5 is topped up to the pre-count under test while its slot is
    # chosen, then takes three increments in every cycle.
    def shaped_drain(self, precount):
        port = GapPortCL(PortConfig())
        given = 0
        while port.clear_slots[0] or port.pointer[0] != 6:
            port.histogram([])
        while port.pointer[0] != 4:
            count = max(0, min(3, precount - port.precount[5]))
            port.histogram([5] * count)
            given += count
        self.assertEqual(port.precount[5], precount)
        for cycle in range(200):
            port.histogram([5, 5, 5])
            given += 3
        return port, given

    def test_drain_at_threshold(self):
        port, given = self.shaped_drain(36)
        self.assertEqual(port.bins[5], given)

    def test_drain_threshold_catches_wrap(self):
        with unittest.mock.patch("port_cl.SKIP_THRESHOLD", 61):
            with self.assertRaises(AssertionError):
                self.shaped_drain(61)


# ------------------------------------------------------------------
# ECO A: a frame shorter than 64 octets ends the train
# ------------------------------------------------------------------

def both(cycles, **settings):
    return run(cycles, **settings), run(cycles, eco_a=True, **settings)


class EcoATest(unittest.TestCase):

    IDLE = [IDLE_CYCLE] * 2

    def test_short_fifth_of_nine(self):
        # gaps of 12, the fifth frame 60 octets long
        cycles = stream(*[frame(60 if index == 4 else 100) for index in range(9)]) + self.IDLE
        base, eco = both(cycles)
        self.assertEqual(frames_of(base), [9])
        self.assertEqual(frames_of(eco), [4, 4])
        # first record closes in the cycle of the short frame's terminate
        short_end = 4 * len(frame(100)) + len(frame(60)) - 1
        self.assertEqual(eco.records[0][0], short_end // pcs.BLOCKS_PER_CYCLE)
        second = pcs.unpack_record(eco.records[1][1])
        sixth = (short_end + 1) % pcs.BLOCKS_PER_CYCLE
        self.assertEqual((second["start_pos"], second["octets"]), (pcs.OCTETS_PER_BLOCK * sixth, 400))
        self.assertEqual(eco.counters, base.counters[:pcs.TRAINS] + [2, 0])

    def test_lengths_63_and_64(self):
        cycles = stream(*[frame(64)] * 4, frame(63), *[frame(64)] * 4) + self.IDLE
        base, eco = both(cycles)
        self.assertEqual(frames_of(base), [9])
        self.assertEqual(frames_of(eco), [4, 4])
        cycles = stream(*[frame(64)] * 9) + self.IDLE
        base, eco = both(cycles)
        self.assertEqual(frames_of(base), [9])
        self.assertEqual(frames_of(eco), [9])

    def test_short_first_in_train(self):
        cycles = stream(frame(40), *[frame(70)] * 4) + self.IDLE
        base, eco = both(cycles)
        self.assertEqual(frames_of(base), [5])
        self.assertEqual(frames_of(eco), [4])
        self.assertEqual(pcs.unpack_record(base.records[0][1])["start_pos"], 0)
        second = len(frame(40)) % pcs.BLOCKS_PER_CYCLE
        self.assertEqual(pcs.unpack_record(eco.records[0][1])["start_pos"], pcs.OCTETS_PER_BLOCK * second)

    def test_three_frames_before_short(self):
        cycles = stream(*[frame(70)] * 3, frame(0), *[frame(70)] * 3) + self.IDLE
        base, eco = both(cycles)
        self.assertEqual(frames_of(base), [7])
        self.assertEqual(eco.records, [])

    def test_short_in_each_slot(self):
        # three frames of 70 and a fourth frame, the short frame ends in
        # slot 0, 1 or 2 of cycle 7, and three frames of 70 follow at once
        three = [*frame(70)] * 3
        fourth = ["S"] + ["D"] * 11 + ["T6"]
        cases = {
            0: frame(70) + ["C", "S", "T3"],
            1: fourth + ["S", "T3"],
            2: fourth + ["S", "T3", "S", "T2"],
        }
        for slot, tokens in cases.items():
            with self.subTest(slot=slot):
                base, eco = both(stream(three, tokens, *[frame(70)] * 3) + self.IDLE)
                self.assertEqual(frames_of(eco), [4])
                self.assertEqual(eco.records[0][0], 7)
                self.assertEqual(frames_of(base), [8 + max(slot - 1, 0)])
                self.assertEqual(eco.counters[:pcs.TRAINS], base.counters[:pcs.TRAINS])

    def test_short_frame_sets_reference(self):
        # the short frame ends at octet 11 and the next starts at 24, gap 21
        cycles = ["S T3 C S D D", "D D D D D D", "D T0 C C C C"] + self.IDLE
        base, eco = both(cycles, hist_nominal=10)
        self.assertEqual(eco.counters[pcs.GAPS], 1)
        self.assertEqual(eco.bins, base.bins)
        self.assertEqual(eco.bins[11], 1)

    def test_train_closed_ahead_of_short_frame(self):
        cycles = stream(*[frame(70)] * 4, ["C"] * 6, frame(10), frame(70)) + self.IDLE
        base, eco = both(cycles)
        self.assertEqual(frames_of(base), [4])
        self.assertEqual(eco.records, base.records)

    def test_cycle_level_matches(self):
        rng = random.Random(7)
        for seed in range(6):
            line = traffic.Line(seed)
            line.idle(6)
            while line.cycles < 600:
                for index in range(rng.randrange(1, 9)):
                    line.gap(rng.choice((9, 12, 20, 28)) if index else 60)
                    if rng.random() < 0.2:
                        line.frame(rng.choice((0, 7, 30, 39, 40, 63)))
                    else:
                        line.frame(rng.choice((64, 65, 100, 200)))
            settings = dict(train_threshold=rng.choice((20, 32, 40)), eco_a=True)
            functional = GapPortFL(PortConfig(**settings))
            cycle_level = GapPortCL(PortConfig(**settings))
            for pcs_valid, pcs_data in line.stimulus():
                functional.tick(pcs_valid, pcs_data)
                cycle_level.tick(pcs_valid, pcs_data)
            cycle_level.drain()
            with self.subTest(seed=seed):
                self.assertGreater(len(functional.records), 1)
                self.assertEqual([(close, record) for close, record, write in cycle_level.records],
                                 functional.records)
                self.assertEqual(cycle_level.counters, functional.counters)


# ------------------------------------------------------------------
# ECO B: the deviation is rounded to nearest before binning
# ------------------------------------------------------------------

class EcoBTest(unittest.TestCase):

    def bins_of(self, gaps, **settings):
        port = GapPortFL(PortConfig(eco_b=True, **settings))
        return [port.bin_of(gap) for gap in gaps]

    def test_every_edge(self):
        for shift in range(1, 8):
            half = 1 << (shift - 1)
            for edge in range(1, 64):
                below = 100 + (edge << shift) - half - 1
                with self.subTest(shift=shift, edge=edge):
                    self.assertEqual(self.bins_of([below, below + 1], hist_nominal=100, hist_shift=shift),
                                     [edge - 1, edge])

    def test_negative_deviation(self):
        for shift in range(1, 8):
            half = 1 << (shift - 1)
            gaps = [100 - half - 1, 100 - half, 100 - 1, 100, 9]
            with self.subTest(shift=shift):
                self.assertEqual(self.bins_of(gaps, hist_nominal=100, hist_shift=shift), [0] * 5)

    def test_shift_zero_unchanged(self):
        gaps = [9, 19, 20, 21, 83, 84, 65535]
        base = GapPortFL(PortConfig())
        self.assertEqual(self.bins_of(gaps), [base.bin_of(gap) for gap in gaps])

    def test_end_bins(self):
        # the rounded deviation of a saturated gap needs 17 magnitude bits
        for shift in range(8):
            with self.subTest(shift=shift):
                self.assertEqual(self.bins_of([65535], hist_nominal=0, hist_shift=shift), [63])
        self.assertEqual(self.bins_of([20 + 63 * 128 - 64, 20 + 62 * 128 + 63], hist_shift=7), [63, 62])
        self.assertEqual(self.bins_of([80, 81, 1000], bins=32, hist_shift=1), [30, 31, 31])

    def test_base_truncates(self):
        port = GapPortFL(PortConfig(hist_nominal=100, hist_shift=3))
        self.assertEqual([port.bin_of(gap) for gap in (103, 104, 111, 112)], [0, 0, 1, 1])
        self.assertEqual(self.bins_of((103, 104, 111, 112), hist_nominal=100, hist_shift=3), [0, 1, 1, 2])

    def test_cycle_level_matches(self):
        for seed in range(7):
            settings = dict(hist_nominal=(0, 10, 20, 30)[seed % 4], hist_shift=seed + 1, eco_b=True)
            functional = GapPortFL(PortConfig(**settings))
            cycle_level = GapPortCL(PortConfig(**settings))
            for pcs_valid, pcs_data in traffic.random_line(seed, 700):
                functional.tick(pcs_valid, pcs_data)
                cycle_level.tick(pcs_valid, pcs_data)
            cycle_level.drain()
            with self.subTest(seed=seed):
                self.assertEqual(cycle_level.bins, functional.bins)
                self.assertEqual(cycle_level.counters, functional.counters)


# ------------------------------------------------------------------
# Cycle-level model against the functional model
# ------------------------------------------------------------------

def compare(seed, cycles, mutate=None):
    rng = random.Random(seed)
    settings = dict(
        train_threshold=rng.choice((9, 12, 16, 20, 32, 40, 64, 200)),
        idle_limit=rng.choice((0, 1, 2, 5, 30)),
        hist_nominal=rng.choice((0, 10, 20, 30)),
        hist_shift=rng.randrange(8),
        bins=rng.choice((32, 64, 96, 128)),
    )
    functional = GapPortFL(PortConfig(**settings))
    cycle_level = GapPortCL(PortConfig(**settings))
    if mutate:
        mutate(cycle_level)
    for pcs_valid, pcs_data in traffic.random_line(seed, cycles):
        functional.tick(pcs_valid, pcs_data)
        cycle_level.tick(pcs_valid, pcs_data)
    cycle_level.drain()
    records = [(close, record) for close, record, write in cycle_level.records]
    return (
        functional.records == records
        and functional.counters == cycle_level.counters
        and functional.bins == cycle_level.bins
    )


class RandomTest(unittest.TestCase):
    """Random traffic as in "ECE 4750 Tutorial 3: PyMTL Hardware Modeling
    Framework", section 4.7 (Verifying a Model with Random Testing), with
    the functional model as the golden reference."""

    def test_cycle_level_matches(self):
        for seed in range(12):
            with self.subTest(seed=seed):
                self.assertTrue(compare(seed, 700))

    def test_comparison_sees_a_fault(self):
        def raise_threshold(port):
            port.config.train_threshold += 1
        faults = sum(not compare(seed, 700, raise_threshold) for seed in range(12))
        self.assertGreater(faults, 0)


if __name__ == "__main__":
    unittest.main()
