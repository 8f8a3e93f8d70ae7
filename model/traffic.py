# ------------------------------------------------------------------
# traffic.py
# 64b/66b line traffic for one port
# ------------------------------------------------------------------

import random

import pcs

UNKNOWN_TYPES = (0x00, 0x2D, 0x33, 0x55, 0x66, 0x4C, 0xB8, 0xF0)


# ------------------------------------------------------------------
# Blocks
# ------------------------------------------------------------------

def control_block(block_type, payload=0):
    return (payload << 10) | (block_type << 2) | pcs.SYNC_CONTROL


def data_block(rng):
    return (rng.getrandbits(64) << 2) | pcs.SYNC_DATA


def start_block(rng):
    return control_block(pcs.TYPE_START, rng.getrandbits(56))


def terminate_block(octet, rng):
    return control_block(pcs.TERMINATE_TYPES[octet], rng.getrandbits(56))


def idle_block():
    return control_block(pcs.TYPE_IDLE)


def ordered_set_block(rng):
    return control_block(pcs.TYPE_ORDERED_SET, rng.getrandbits(56))


def unknown_type_block(rng):
    return control_block(rng.choice(UNKNOWN_TYPES), rng.getrandbits(56))


def invalid_sync_block(rng):
    return (rng.getrandbits(64) << 2) | rng.choice(pcs.SYNC_INVALID)


# ------------------------------------------------------------------
# Line builder
# ------------------------------------------------------------------

class Line:
    """Block stream of one port, cut into cycles of six blocks."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.blocks = []
        self.stalls = {}
        self.last_terminate = None

    @property
    def octets(self):
        return pcs.OCTETS_PER_BLOCK * len(self.blocks)

    def add(self, block):
        self.blocks.append(block)

    def idle(self, count=1):
        for _ in range(count):
            if self.rng.random() < 0.05:
                self.add(ordered_set_block(self.rng))
            else:
                self.add(idle_block())

    def data(self, count=1):
        for _ in range(count):
            self.add(data_block(self.rng))

    def gap(self, octets):
        """Idle blocks so that the next start has a gap of at least octets."""
        if self.last_terminate is None:
            return
        start = self.last_terminate + octets - pcs.PREAMBLE_OCTETS
        while self.octets < start:
            self.idle()

    def frame(self, length, terminate=True):
        """Start, data and terminate blocks of a frame of length octets."""
        self.add(start_block(self.rng))
        end = self.octets + length
        while self.octets + pcs.OCTETS_PER_BLOCK <= end:
            self.add(data_block(self.rng))
        if terminate:
            self.add(terminate_block(end - self.octets, self.rng))
            self.last_terminate = end

    def frame_with_stall(self, length, after_octets, cycles):
        """Frame with a pcs_valid low stretch somewhere inside it."""
        self.add(start_block(self.rng))
        end = self.octets + length
        stall_at = self.octets + after_octets
        stalled = False
        while self.octets + pcs.OCTETS_PER_BLOCK <= end:
            if not stalled and self.octets >= stall_at:
                self.stall(cycles)
                stalled = True
            self.add(data_block(self.rng))
        self.add(terminate_block(end - self.octets, self.rng))
        self.last_terminate = end

    def lost_terminate(self, length):
        """Frame whose terminate block arrives as data."""
        self.frame(length, terminate=False)
        self.add(data_block(self.rng))

    def stray_terminate(self, octet=None):
        octet = self.rng.randrange(8) if octet is None else octet
        self.add(terminate_block(octet, self.rng))

    def fill_cycle(self):
        while len(self.blocks) % pcs.BLOCKS_PER_CYCLE:
            self.idle()

    def stall(self, cycles):
        """pcs_valid low cycles after the cycle that holds the next block."""
        boundary = -(-len(self.blocks) // pcs.BLOCKS_PER_CYCLE)
        self.stalls[boundary] = self.stalls.get(boundary, 0) + cycles

    @property
    def cycles(self):
        valid = -(-len(self.blocks) // pcs.BLOCKS_PER_CYCLE)
        return valid + sum(self.stalls.values())

    def stimulus(self, length=None):
        """(pcs_valid, pcs_data) per cycle, padded with idle cycles."""
        self.fill_cycle()
        cycles = []
        valid_cycles = len(self.blocks) // pcs.BLOCKS_PER_CYCLE
        for index in range(valid_cycles + 1):
            for _ in range(self.stalls.get(index, 0)):
                cycles.append((0, self.rng.getrandbits(pcs.DATA_BITS)))
            if index < valid_cycles:
                chunk = self.blocks[pcs.BLOCKS_PER_CYCLE * index:pcs.BLOCKS_PER_CYCLE * (index + 1)]
                cycles.append((1, pcs.join_blocks(chunk)))
        if length is not None:
            if len(cycles) > length:
                raise ValueError(f"line has {len(cycles)} cycles, more than {length}")
            while len(cycles) < length:
                cycles.append((1, pcs.join_blocks([idle_block()] * pcs.BLOCKS_PER_CYCLE)))
        return cycles


# ------------------------------------------------------------------
# Random traffic for model comparison
# ------------------------------------------------------------------

def random_line(seed, cycles):
    """Mixed legal and malformed traffic, short frames to crowd the cycle."""
    return random_traffic(seed, cycles).stimulus()[:cycles]


def random_traffic(seed, cycles):
    line = Line(seed)
    rng = line.rng
    line.fill_cycle()
    line.add(idle_block())
    while line.cycles < cycles:
        choice = rng.random()
        if choice < 0.45:
            line.gap(rng.choice((9, 12, 16, 20, 24, 28, 32, 40, 64)))
            line.frame(rng.choice((0, 1, 7, 8, 15, 30, 63, 64, 65, 100, 200, 1518, 1519)))
        elif choice < 0.55:
            line.frame(rng.randrange(0, 40), terminate=False)
            rng.choice((line.idle, lambda: line.add(invalid_sync_block(rng)),
                        lambda: line.add(unknown_type_block(rng)),
                        lambda: line.add(start_block(rng))))()
        elif choice < 0.62:
            line.stray_terminate()
        elif choice < 0.67:
            line.add(invalid_sync_block(rng))
        elif choice < 0.72:
            line.add(unknown_type_block(rng))
        elif choice < 0.80:
            line.stall(rng.choice((1, 1, 2, 3, 5, 9)))
        elif choice < 0.85:
            line.lost_terminate(rng.randrange(0, 100))
        elif choice < 0.93:
            for _ in range(rng.randrange(1, 6)):
                line.frame(rng.randrange(0, 8))
        else:
            line.idle(rng.randrange(1, 20))
    return line
