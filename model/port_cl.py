# ------------------------------------------------------------------
# port_cl.py
# Cycle-level model of one gap port
# ------------------------------------------------------------------

from collections import deque

import pcs
from pcs import PortConfig

CARRY_MAX = (1 << 17) - 1
SPAN_MAX = (1 << 24) - 1
IDLE_RUN_MAX = (1 << 17) - 1
PRECOUNT_MAX = 0xFF
WORDS_PER_MEMORY = 64
SKIP_THRESHOLD = 36

# pipeline depth in front of the train stage
INPUT_STAGES = 1
CLASSIFY_STAGES = 1
ENCODE_STAGES = 2
PIECE_STAGES = 1
FRONT_STAGES = INPUT_STAGES + CLASSIFY_STAGES + ENCODE_STAGES + PIECE_STAGES


def saturate(value, limit):
    return value if value < limit else limit


class Slice:
    """One pipeline entry: the cycle it entered and what was learned."""

    def __init__(self, cycle, valid, data):
        self.cycle = cycle
        self.valid = valid
        self.data = data


class GapPortCL:
    """Gap port at the cycle level.

    Refined from the functional model as in "ECE 4750 Tutorial 3: PyMTL
    Hardware Modeling Framework", section 5.2 (CL Model of Sort Unit): the
    work of each stage is done on a pipeline entry and the entry moves one
    stage per tick. The stages follow the partition pipeline: input
    register, 48 octet classifiers, boundary encoders that list at most
    three frame ends in line order for either incoming frame state,
    in-cycle gap pieces, and the one train-state update per cycle that
    resolves the gap and length carries. Behind it sit the record former,
    the 256-record ring with its two-beat link, the histogram pre-counters
    with their round-robin drain, and the port counters with the increment
    widths of the partition's counter interface.
    """

    def __init__(self, config=None, link_accepts=None):
        self.config = config or PortConfig()
        self.link_accepts = link_accepts or (lambda cycle: True)
        self.cycle = 0

        # pipeline registers
        self.front = deque([None] * (FRONT_STAGES - 1))
        self.bin_register = []
        self.record_register = None
        self.write_register = None

        # encoder state
        self.in_frame = False

        # train-state loop
        self.since_terminate = None
        self.since_start = 0
        self.frame_gap = None
        self.frame_start = None
        self.train = None
        self.idle_run = 0

        # histogram
        self.memories = (self.config.bins + WORDS_PER_MEMORY - 1) // WORDS_PER_MEMORY
        self.memory = [0] * self.config.bins
        self.precount = [0] * self.config.bins
        self.pointer = [0] * self.memories
        self.skip = [False] * self.memories
        self.clear_slots = [min(WORDS_PER_MEMORY, self.config.bins - WORDS_PER_MEMORY * memory)
                            for memory in range(self.memories)]

        # ring and link
        self.ring = deque()
        self.link_busy = 0
        self.link_records = []

        # results
        self.counters = [0] * pcs.COUNTER_COUNT
        self.records = []

    # --------------------------------------------------------------
    # Stage 1 to 2: classifiers
    # --------------------------------------------------------------

    @staticmethod
    def classify(entry):
        entry.start_marks = 0
        entry.terminate_marks = 0
        entry.break_marks = 0
        entry.error_blocks = 0
        if not entry.valid:
            return entry

        for b in range(pcs.BLOCKS_PER_CYCLE):
            block = (entry.data >> (pcs.BLOCK_BITS * b)) & pcs.BLOCK_MASK
            sync = block & 0b11
            block_type = (block >> 2) & 0xFF
            position = pcs.OCTETS_PER_BLOCK * b
            control = sync == pcs.SYNC_CONTROL

            if sync == pcs.SYNC_DATA:
                continue
            if control and block_type == pcs.TYPE_START:
                entry.start_marks |= 1 << position
            elif control and block_type in pcs.TERMINATE_TYPES:
                entry.terminate_marks |= 1 << (position + pcs.TERMINATE_TYPES.index(block_type))
            elif control and block_type in (pcs.TYPE_IDLE, pcs.TYPE_ORDERED_SET):
                entry.break_marks |= 1 << position
            else:
                entry.break_marks |= 1 << position
                entry.error_blocks += 1
        return entry

    # --------------------------------------------------------------
    # Stage 3 to 4: boundary encoders, both incoming states
    # --------------------------------------------------------------

    @staticmethod
    def encode(entry):
        entry.plans = {}
        marks = entry.start_marks | entry.terminate_marks | entry.break_marks
        for entry_state in (False, True):
            state = entry_state
            slots = []
            strays = 0
            remaining = marks
            while remaining:
                position = (remaining & -remaining).bit_length() - 1
                remaining &= remaining - 1
                bit = 1 << position
                if entry.start_marks & bit:
                    if state:
                        slots.append(("abort", position))
                    slots.append(("start", position))
                    state = True
                elif entry.terminate_marks & bit:
                    if state:
                        slots.append(("end", position))
                        state = False
                    else:
                        strays += 1
                elif state:
                    slots.append(("abort", position))
                    state = False

            ends = sum(1 for slot in slots if slot[0] == "end")
            assert ends <= 3, "more than three frame ends in one cycle"
            entry.plans[entry_state] = (slots, strays, state)
        return entry

    # --------------------------------------------------------------
    # Stage 5: gap and length pieces
    # --------------------------------------------------------------

    def pieces(self, entry):
        entry.slots = []
        entry.strays = 0
        entry.tail_terminate = "kept"
        entry.tail_start = "kept"
        if not entry.valid:
            return entry

        slots, strays, exit_state = entry.plans[self.in_frame]
        self.in_frame = exit_state
        entry.strays = strays

        last_end = None
        last_start = None
        for kind, position in slots:
            if kind == "start":
                if last_end is not None:
                    piece = ("local", position - last_end + pcs.PREAMBLE_OCTETS)
                elif last_start == "aborted":
                    piece = ("none", 0)
                else:
                    piece = ("carry", position + pcs.PREAMBLE_OCTETS)
                entry.slots.append(("start", position, piece))
                last_start = position
                last_end = None
            elif kind == "end":
                if last_start is None:
                    piece = ("carry", position - pcs.PREAMBLE_OCTETS)
                else:
                    piece = ("local", position - last_start - pcs.PREAMBLE_OCTETS)
                entry.slots.append(("end", position, piece))
                entry.tail_terminate = ("set", pcs.OCTETS_PER_CYCLE - position)
                last_end = position
                last_start = None
            else:
                entry.slots.append(("abort", position, None))
                entry.tail_terminate = "cleared"
                last_end = None
                last_start = "aborted"

        if exit_state and isinstance(last_start, int):
            entry.tail_start = ("set", pcs.OCTETS_PER_CYCLE - last_start)
        return entry

    # --------------------------------------------------------------
    # Stage 6: train-state loop
    # --------------------------------------------------------------

    def train_update(self, entry):
        increments = [0] * pcs.COUNTER_COUNT
        gaps = []
        record = None
        threshold = self.config.train_threshold

        def close():
            nonlocal record
            train = self.train
            self.train = None
            if train is not None and train["frames"] >= pcs.TRAIN_MINIMUM_FRAMES:
                assert record is None, "two records in one cycle"
                record = (entry.cycle, train)
                increments[pcs.TRAINS] += 1

        if entry.valid:
            increments[pcs.VALID_CYCLES] = 1
            increments[pcs.ERROR_BLOCKS] = entry.error_blocks
            increments[pcs.STRAY_TERMINATES] = entry.strays
            self.idle_run = 0
        else:
            increments[pcs.INVALID_CYCLES] = 1
            self.idle_run = saturate(self.idle_run + 1, IDLE_RUN_MAX)
            if self.idle_run == max(self.config.idle_limit, 1):
                close()

        for kind, position, piece in entry.slots:
            if kind == "abort":
                increments[pcs.ABORTED_FRAMES] += 1
                close()

            elif kind == "start":
                mode, value = piece
                gap = None
                if mode == "local":
                    gap = value
                elif mode == "carry" and self.since_terminate is not None:
                    gap = saturate(self.since_terminate + value, pcs.GAP_MAX)
                if gap is not None:
                    gaps.append(gap)
                    increments[pcs.GAPS] += 1
                    if gap > threshold:
                        close()
                self.frame_gap = gap
                self.frame_start = (entry.cycle, position)

            else:
                mode, value = piece
                span = value if mode == "local" else saturate(self.since_start + value, SPAN_MAX)
                length = saturate(span, pcs.LENGTH_MAX)
                increments[pcs.FRAMES] += 1
                increments[pcs.FRAME_OCTETS] += length
                increments[pcs.SHORT_FRAMES] += int(length < pcs.SHORT_LIMIT)
                increments[pcs.LONG_FRAMES] += int(length > pcs.LONG_LIMIT)

                if self.config.eco_a and length < pcs.SHORT_LIMIT:
                    close()
                    continue

                gap = self.frame_gap
                if self.train is not None and gap is not None and gap <= threshold:
                    train = self.train
                    train["frames"] = saturate(train["frames"] + 1, pcs.FRAMES_MAX)
                    train["octets"] = saturate(train["octets"] + length, pcs.OCTETS_MAX)
                    train["duration"] = saturate(train["duration"] + gap + span, pcs.DURATION_MAX)
                    train["min_gap"] = min(train["min_gap"], gap)
                    train["max_gap"] = max(train["max_gap"], gap)
                else:
                    close()
                    self.train = {
                        "start": self.frame_start,
                        "frames": 1,
                        "octets": length,
                        "duration": saturate(span + pcs.PREAMBLE_OCTETS, pcs.DURATION_MAX),
                        "min_gap": pcs.GAP_FIELD_MAX,
                        "max_gap": 0,
                    }

        # carries
        if entry.tail_terminate == "cleared":
            self.since_terminate = None
        elif entry.tail_terminate != "kept":
            self.since_terminate = entry.tail_terminate[1]
        elif entry.valid and self.since_terminate is not None:
            self.since_terminate = saturate(self.since_terminate + pcs.OCTETS_PER_CYCLE, CARRY_MAX)
        if entry.tail_start != "kept":
            self.since_start = entry.tail_start[1]
        elif entry.valid:
            self.since_start = saturate(self.since_start + pcs.OCTETS_PER_CYCLE, SPAN_MAX)

        # running gap
        if not entry.exit_state and self.since_terminate is not None and self.train is not None:
            if self.since_terminate + pcs.PREAMBLE_OCTETS > threshold:
                close()

        return increments, gaps, record

    # --------------------------------------------------------------
    # Stage 7: record former and bin decoders
    # --------------------------------------------------------------

    def form_record(self, record):
        close_cycle, train = record
        start_cycle, start_pos = train["start"]
        return close_cycle, pcs.pack_record(
            start_cycle=start_cycle & 0xFFFFFFFF,
            start_pos=start_pos,
            duration=train["duration"],
            frames=train["frames"],
            octets=train["octets"],
            min_gap=train["min_gap"],
            max_gap=train["max_gap"],
        )

    def decode_bin(self, gap):
        shift = self.config.hist_shift
        deviation = (gap - self.config.hist_nominal) & 0x1FFFF
        if self.config.eco_b and shift:
            deviation = (deviation + (1 << (shift - 1))) & 0x1FFFF
        if deviation & 0x10000:
            return 0
        index = deviation >> shift
        return index if index < self.config.bins else self.config.bins - 1

    # --------------------------------------------------------------
    # Histogram drain
    # --------------------------------------------------------------

    def histogram(self, bins):
        increments = [0] * self.config.bins
        for index in bins:
            increments[index] += 1

        # A slot is chosen a cycle before its take, on the pre-count of
        # that cycle, and skipped at the threshold outside the clear round.
        slots = set()
        for memory in range(self.memories):
            words = min(WORDS_PER_MEMORY, self.config.bins - WORDS_PER_MEMORY * memory)
            slot = WORDS_PER_MEMORY * memory + self.pointer[memory]
            if not self.skip[memory]:
                slots.add(slot)
            if self.clear_slots[memory]:
                self.clear_slots[memory] -= 1
            self.pointer[memory] = (self.pointer[memory] + 1) % words
            chosen = WORDS_PER_MEMORY * memory + self.pointer[memory]
            self.skip[memory] = not self.clear_slots[memory] and self.precount[chosen] <= SKIP_THRESHOLD

        for index in range(self.config.bins):
            if index in slots:
                self.memory[index] = (self.memory[index] + self.precount[index]) & ((1 << 64) - 1)
                self.precount[index] = increments[index]
            else:
                self.precount[index] += increments[index]
            assert self.precount[index] <= PRECOUNT_MAX, f"pre-counter {index} overflow"

    @property
    def bins(self):
        return [self.memory[index] + self.precount[index] for index in range(self.config.bins)]

    # --------------------------------------------------------------
    # Counters
    # --------------------------------------------------------------

    WIDTHS = {
        pcs.FRAMES: 2, pcs.FRAME_OCTETS: 18, pcs.SHORT_FRAMES: 2, pcs.LONG_FRAMES: 2,
        pcs.ABORTED_FRAMES: 3, pcs.ERROR_BLOCKS: 3, pcs.STRAY_TERMINATES: 3, pcs.GAPS: 2,
    }

    def count(self, increments):
        for index, amount in enumerate(increments):
            width = self.WIDTHS.get(index, 1)
            assert amount >> width == 0, f"{pcs.COUNTER_NAMES[index]} increment {amount} too wide"
            self.counters[index] = (self.counters[index] + amount) & pcs.COUNTER_MASK

    # --------------------------------------------------------------
    # Ring and link
    # --------------------------------------------------------------

    def ring_cycle(self, write):
        if write is not None:
            close_cycle, record = write
            if len(self.ring) >= pcs.RING_RECORDS:
                self.counters[pcs.RING_DROPS] = (self.counters[pcs.RING_DROPS] + 1) & pcs.COUNTER_MASK
            else:
                self.ring.append((close_cycle, record, self.cycle))

        if self.link_busy:
            self.link_busy -= 1
        elif write is None and self.ring and self.link_accepts(self.cycle):
            self.link_records.append(self.ring.popleft())
            self.link_busy = 1

    # --------------------------------------------------------------
    # Cycle
    # --------------------------------------------------------------

    def tick(self, pcs_valid, pcs_data):
        # ring write
        write = self.write_register
        self.ring_cycle(write)

        # record former
        self.write_register = None
        if self.record_register is not None:
            self.write_register = self.form_record(self.record_register)
            self.records.append(self.write_register + (self.cycle + 1,))
            self.record_register = None

        # bin decoders into pre-counters
        self.histogram(self.bin_register)
        self.bin_register = []

        # train state
        entry = self.front.popleft()
        if entry is not None:
            increments, gaps, record = self.train_update(entry)
            self.count(increments)
            self.bin_register = [self.decode_bin(gap) for gap in gaps]
            self.record_register = record

        # front end
        if pcs_valid is None:
            self.front.append(None)
        else:
            self.front.append(self.front_end(Slice(self.cycle, pcs_valid, pcs_data)))
        self.cycle += 1

    def front_end(self, entry):
        """Stages 1 to 5 done on entry; the deque supplies their delay."""
        self.classify(entry)
        self.encode(entry)
        self.pieces(entry)
        entry.exit_state = self.in_frame
        return entry

    def drain(self):
        """Bubbles push the last entries through; they are not line cycles."""
        for _ in range(FRONT_STAGES + 3):
            self.tick(None, 0)
