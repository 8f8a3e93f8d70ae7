# ------------------------------------------------------------------
# port_fl.py
# Functional-level model of one gap port
# ------------------------------------------------------------------

from collections import deque

import pcs
from pcs import PortConfig


class Train:
    def __init__(self, start_cycle, start_pos, start_index):
        self.start_cycle = start_cycle
        self.start_pos = start_pos
        self.start_index = start_index
        self.end_index = start_index
        self.frames = 0
        self.octets = 0
        self.gaps = []


class GapPortFL:
    """Gap port at the functional level.

    Written as the FL models of "ECE 4750 Tutorial 3: PyMTL Hardware
    Modeling Framework" (section 5.1, FL Model of Sort Unit, and section
    6.1, FL Model of GCD Unit): one tick per clock cycle holds the whole
    function and no timing, and the record output is a queue that a test
    sink drains. Blocks are taken strictly in line order, octet index by
    octet index, so the model is the golden reference for the cycle-level
    model and the RTL. Widths follow the unsigned, explicitly sized
    arithmetic of "PyMTL 3 (Mamba) Documentation", section "Understand
    Bits and integer operation semantics": every count saturates or wraps
    at its stated width and nothing truncates silently.
    """

    def __init__(self, config=None):
        self.config = config or PortConfig()
        self.cycle = 0
        self.valid_cycles = 0

        # frame state
        self.in_frame = False
        self.frame_start_index = 0
        self.frame_start_cycle = 0
        self.frame_start_pos = 0
        self.frame_gap = None
        self.reference = None

        # train state
        self.train = None
        self.idle_run = 0

        # results
        self.counters = [0] * pcs.COUNTER_COUNT
        self.bins = [0] * self.config.bins
        self.records = []
        self.ring = deque()
        self.events = []

    # --------------------------------------------------------------
    # Registers
    # --------------------------------------------------------------

    def write_register(self, address, data):
        pulses = self.config.write(address, data)
        if pulses & pcs.CONTROL_HIST_CLEAR:
            self.bins = [0] * self.config.bins
        if pulses & pcs.CONTROL_COUNTER_CLEAR:
            self.counters = [0] * pcs.COUNTER_COUNT

    # --------------------------------------------------------------
    # Cycle
    # --------------------------------------------------------------

    def tick(self, pcs_valid, pcs_data):
        self.events = []

        if pcs_valid:
            self._count(pcs.VALID_CYCLES)
            self.idle_run = 0
            for b, block in enumerate(pcs.split_blocks(pcs_data)):
                position = pcs.OCTETS_PER_BLOCK * b
                index = pcs.OCTETS_PER_CYCLE * self.valid_cycles + position
                self._block(block, index, position)
            self.valid_cycles += 1
        else:
            self._count(pcs.INVALID_CYCLES)
            self.idle_run += 1
            if self.idle_run == max(self.config.idle_limit, 1):
                self._close("idle")

        # running gap
        if not self.in_frame and self.reference is not None and self.train is not None:
            running = pcs.OCTETS_PER_CYCLE * self.valid_cycles - self.reference
            if running + pcs.PREAMBLE_OCTETS > self.config.train_threshold:
                self._close("running")

        self.cycle += 1

    def _block(self, block, index, position):
        block_class, octet = pcs.classify(block)

        if block_class == pcs.ERROR:
            self._count(pcs.ERROR_BLOCKS)

        if block_class == pcs.START:
            self._start(index, position)
        elif block_class == pcs.TERMINATE:
            self._terminate(index + octet)
        elif block_class in (pcs.CONTROL, pcs.ERROR):
            if self.in_frame:
                self._abort()

    # --------------------------------------------------------------
    # Frames
    # --------------------------------------------------------------

    def _start(self, index, position):
        gap = None
        if self.in_frame:
            self._abort()
        elif self.reference is not None:
            gap = min(index - self.reference + pcs.PREAMBLE_OCTETS, pcs.GAP_MAX)
            self._measure(gap)
            if gap > self.config.train_threshold:
                self._close("gap")

        self.in_frame = True
        self.frame_start_index = index
        self.frame_start_cycle = self.cycle
        self.frame_start_pos = position
        self.frame_gap = gap
        self.events.append(("start", position, gap))

    def _terminate(self, index):
        if not self.in_frame:
            self._count(pcs.STRAY_TERMINATES)
            self.events.append(("stray", index % pcs.OCTETS_PER_CYCLE))
            return

        length = min(index - self.frame_start_index - pcs.PREAMBLE_OCTETS, pcs.LENGTH_MAX)
        self._count(pcs.FRAMES)
        self._count(pcs.FRAME_OCTETS, length)
        if length < pcs.SHORT_LIMIT:
            self._count(pcs.SHORT_FRAMES)
        if length > pcs.LONG_LIMIT:
            self._count(pcs.LONG_FRAMES)

        self.in_frame = False
        self.reference = index
        self.events.append(("end", index % pcs.OCTETS_PER_CYCLE, length))

        if self.config.eco_a and length < pcs.SHORT_LIMIT:
            self._close("short")
            return

        gap = self.frame_gap
        joins = (
            self.train is not None
            and gap is not None
            and gap <= self.config.train_threshold
        )
        if joins:
            self.train.gaps.append(gap)
        else:
            self._close("new")
            self.train = Train(self.frame_start_cycle, self.frame_start_pos, self.frame_start_index)
        self.train.frames += 1
        self.train.octets += length
        self.train.end_index = index

    def _abort(self):
        self._count(pcs.ABORTED_FRAMES)
        self.in_frame = False
        self.reference = None
        self.events.append(("abort",))
        self._close("abort")

    # --------------------------------------------------------------
    # Histogram
    # --------------------------------------------------------------

    def bin_of(self, gap):
        deviation = gap - self.config.hist_nominal
        shift = self.config.hist_shift
        if self.config.eco_b and shift > 0:
            deviation += 1 << (shift - 1)
        if deviation < 0:
            return 0
        return min(deviation >> shift, self.config.bins - 1)

    def _measure(self, gap):
        self._count(pcs.GAPS)
        self.bins[self.bin_of(gap)] += 1

    # --------------------------------------------------------------
    # Trains and records
    # --------------------------------------------------------------

    def _close(self, cause):
        train = self.train
        self.train = None
        if train is None or train.frames < pcs.TRAIN_MINIMUM_FRAMES:
            return

        record = pcs.pack_record(
            start_cycle=train.start_cycle & 0xFFFFFFFF,
            start_pos=train.start_pos,
            duration=min(train.end_index - train.start_index, pcs.DURATION_MAX),
            frames=min(train.frames, pcs.FRAMES_MAX),
            octets=min(train.octets, pcs.OCTETS_MAX),
            min_gap=min(train.gaps),
            max_gap=max(train.gaps),
        )
        self._count(pcs.TRAINS)
        self.records.append((self.cycle, record))
        self.events.append(("record", cause))

        if len(self.ring) >= pcs.RING_RECORDS:
            self._count(pcs.RING_DROPS)
            self.events.append(("drop",))
        else:
            self.ring.append((self.cycle, record))

    def pop_record(self):
        return self.ring.popleft() if self.ring else None

    def _count(self, index, amount=1):
        self.counters[index] = (self.counters[index] + amount) & pcs.COUNTER_MASK

    # --------------------------------------------------------------
    # Line tracing
    # --------------------------------------------------------------

    def line_trace(self):
        text = []
        for event in self.events:
            if event[0] == "start":
                text.append(f"S{event[1]}" + ("" if event[2] is None else f"g{event[2]}"))
            elif event[0] == "end":
                text.append(f"T{event[1]}l{event[2]}")
            elif event[0] == "stray":
                text.append(f"t{event[1]}")
            elif event[0] == "abort":
                text.append("A")
            elif event[0] == "record":
                text.append(f"R({event[1]})")
            elif event[0] == "drop":
                text.append("X")
        frames = self.train.frames if self.train else 0
        return f"{self.cycle - 1:6d}: {' '.join(text):40s}|{frames:3d}"
