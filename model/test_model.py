# ------------------------------------------------------------------
# test_model.py
# Directed and random tests of the port models
# ------------------------------------------------------------------

import random
import unittest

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
