# ------------------------------------------------------------------
# pcs.py
# Block codes, register map and record layout
# ------------------------------------------------------------------

from dataclasses import dataclass

# ------------------------------------------------------------------
# Line geometry
# ------------------------------------------------------------------

BLOCKS_PER_CYCLE = 6
OCTETS_PER_BLOCK = 8
OCTETS_PER_CYCLE = BLOCKS_PER_CYCLE * OCTETS_PER_BLOCK
BLOCK_BITS = 66
BLOCK_MASK = (1 << BLOCK_BITS) - 1
DATA_BITS = BLOCKS_PER_CYCLE * BLOCK_BITS

PREAMBLE_OCTETS = 8

# ------------------------------------------------------------------
# Sync headers and block types
# ------------------------------------------------------------------

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01
SYNC_INVALID = (0b00, 0b11)

TYPE_START = 0x78
TYPE_IDLE = 0x1E
TYPE_ORDERED_SET = 0x4B
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)

# block classes
START = "S"
TERMINATE = "T"
CONTROL = "C"
DATA = "D"
ERROR = "E"


def classify(block):
    """Class of one 66-bit block and the terminate octet (or None)."""
    sync = block & 0b11
    if sync == SYNC_DATA:
        return DATA, None
    if sync != SYNC_CONTROL:
        return ERROR, None

    block_type = (block >> 2) & 0xFF
    if block_type == TYPE_START:
        return START, None
    if block_type in TERMINATE_TYPES:
        return TERMINATE, TERMINATE_TYPES.index(block_type)
    if block_type in (TYPE_IDLE, TYPE_ORDERED_SET):
        return CONTROL, None
    return ERROR, None


def split_blocks(pcs_data):
    return [(pcs_data >> (BLOCK_BITS * b)) & BLOCK_MASK for b in range(BLOCKS_PER_CYCLE)]


def join_blocks(blocks):
    pcs_data = 0
    for b, block in enumerate(blocks):
        pcs_data |= (block & BLOCK_MASK) << (BLOCK_BITS * b)
    return pcs_data


# ------------------------------------------------------------------
# Port counters
# ------------------------------------------------------------------

VALID_CYCLES = 0
INVALID_CYCLES = 1
FRAMES = 2
FRAME_OCTETS = 3
SHORT_FRAMES = 4
LONG_FRAMES = 5
ABORTED_FRAMES = 6
ERROR_BLOCKS = 7
STRAY_TERMINATES = 8
GAPS = 9
TRAINS = 10
RING_DROPS = 11

COUNTER_NAMES = (
    "VALID_CYCLES", "INVALID_CYCLES", "FRAMES", "FRAME_OCTETS",
    "SHORT_FRAMES", "LONG_FRAMES", "ABORTED_FRAMES", "ERROR_BLOCKS",
    "STRAY_TERMINATES", "GAPS", "TRAINS", "RING_DROPS",
)
COUNTER_COUNT = len(COUNTER_NAMES)
COUNTER_MASK = (1 << 48) - 1

SHORT_LIMIT = 64
LONG_LIMIT = 1518

# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------

REGISTER_CONTROL = 0x000
REGISTER_TRAIN_THRESHOLD = 0x001
REGISTER_IDLE_LIMIT = 0x002
REGISTER_HIST_NOMINAL = 0x003
REGISTER_HIST_SHIFT = 0x004

CONTROL_HIST_CLEAR = 1 << 0
CONTROL_COUNTER_CLEAR = 1 << 1


def top_address(port, address):
    return (port << 12) | (address & 0xFFF)


# ------------------------------------------------------------------
# Ring and records
# ------------------------------------------------------------------

RING_RECORDS = 256
TRAIN_MINIMUM_FRAMES = 4

LENGTH_MAX = 0xFFFF
GAP_MAX = 0xFFFF
DURATION_MAX = (1 << 24) - 1
FRAMES_MAX = (1 << 15) - 1
OCTETS_MAX = (1 << 24) - 1
GAP_FIELD_MAX = (1 << 12) - 1

# name        lsb  width
RECORD_FIELDS = (
    ("max_gap",      0, 12),
    ("min_gap",     12, 12),
    ("octets",      24, 24),
    ("frames",      48, 15),
    ("duration",    63, 24),
    ("start_pos",   87,  6),
    ("start_cycle", 93, 32),
    ("port",       125,  3),
)


def pack_record(**fields):
    record = 0
    for name, lsb, width in RECORD_FIELDS:
        value = fields.get(name, 0)
        if value < 0 or value >> width:
            raise ValueError(f"record field {name} out of range: {value}")
        record |= value << lsb
    return record


def unpack_record(record):
    return {name: (record >> lsb) & ((1 << width) - 1) for name, lsb, width in RECORD_FIELDS}


# ------------------------------------------------------------------
# Port configuration
# ------------------------------------------------------------------

@dataclass
class PortConfig:
    train_threshold: int = 32
    idle_limit: int = 1024
    hist_nominal: int = 20
    hist_shift: int = 0
    bins: int = 64
    eco_a: bool = False
    eco_b: bool = False

    def write(self, address, data):
        """Partition register write; returns the CONTROL pulses."""
        if address == REGISTER_TRAIN_THRESHOLD:
            self.train_threshold = data & 0xFFF
        elif address == REGISTER_IDLE_LIMIT:
            self.idle_limit = data & 0xFFFF
        elif address == REGISTER_HIST_NOMINAL:
            self.hist_nominal = data & 0xFFFF
        elif address == REGISTER_HIST_SHIFT:
            self.hist_shift = data & 0x7
        elif address == REGISTER_CONTROL:
            return data & (CONTROL_HIST_CLEAR | CONTROL_COUNTER_CLEAR)
        return 0

    def register_writes(self):
        """Writes that program this configuration from reset values."""
        reset = PortConfig()
        writes = []
        for address, name in (
            (REGISTER_TRAIN_THRESHOLD, "train_threshold"),
            (REGISTER_IDLE_LIMIT, "idle_limit"),
            (REGISTER_HIST_NOMINAL, "hist_nominal"),
            (REGISTER_HIST_SHIFT, "hist_shift"),
        ):
            if getattr(self, name) != getattr(reset, name):
                writes.append((address, getattr(self, name)))
        return writes
