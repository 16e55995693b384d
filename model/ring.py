# ------------------------------------------------------------------
# ring.py
# Register ring frames, register map and read masks
# ------------------------------------------------------------------

READ = 0
WRITE = 1
RESPONSE = 2
ERROR = 3

ID = 0x00
CONTROL = 0x01
COMMAND = 0x02
GAINS = 0x03
UPPER = 0x04
LOWER = 0x05
DWELL = 0x06
NF_START = 0x07
NOISE_CODE = 0x08
STATUS = 0x10
VOID_COUNT = 0x11
DROP_COUNT = 0x12
ACTIVE_COUNT = 0x13
MEM_ADDR = 0x18
MEM_WDATA_LO = 0x19
MEM_WDATA_HI = 0x1A
MEM_COMMAND = 0x1B
MEM_RDATA_LO = 0x1C
MEM_RDATA_HI = 0x1D
MEM_STATUS = 0x1E

WINDOW_END = 0x40

CONFIGURATION_DEFAULTS = {
    CONTROL:    0x00000080,
    GAINS:      0x01200100,
    UPPER:      0x00010000,
    LOWER:      0xFFFF0000,
    DWELL:      0x00000010,
    NF_START:   0x00001000,
    NOISE_CODE: 0x00000053,
}

MEMORY_DEFAULTS = {
    MEM_ADDR:     0,
    MEM_WDATA_LO: 0,
    MEM_WDATA_HI: 0,
    MEM_RDATA_LO: 0,
    MEM_RDATA_HI: 0,
    MEM_STATUS:   0,
}

READ_ONLY = {ID, STATUS, VOID_COUNT, DROP_COUNT, ACTIVE_COUNT,
             MEM_RDATA_LO, MEM_RDATA_HI, MEM_STATUS}
WRITE_ONLY = {COMMAND, MEM_COMMAND}
MAPPED = (set(CONFIGURATION_DEFAULTS) | set(MEMORY_DEFAULTS) | READ_ONLY | WRITE_ONLY)

# Bits compared on a read
READ_MASK = {
    CONTROL:      0x000000F1,
    DWELL:        0x0000FFFF,
    NOISE_CODE:   0x000000FF,
    STATUS:       0xFFFF0F07,
    ACTIVE_COUNT: 0x000003FF,
    MEM_ADDR:     0x000007FF,
    MEM_STATUS:   0x00000007,
}

# MEM_ADDR memory select
REC_BANK0 = 0
REC_BANK1 = 1
LLR_BANK0 = 2
LLR_BANK1 = 3
NF_RAM = 4
MEMORY_WIDTH = {REC_BANK0: 64, REC_BANK1: 64, LLR_BANK0: 48, LLR_BANK1: 48, NF_RAM: 32}

# STATUS fields
INIT_BUSY = 1 << 0
IDLE = 1 << 1
HALTED = 1 << 2

# MEM_STATUS fields
MEMORY_BUSY = 1 << 0
MEMORY_DONE = 1 << 1
MEMORY_REFUSED = 1 << 2

FULL_MASK = (1 << 48) - 1
HEADER_MASK = 0xFFFF << 32


def frame(command, address, data):
    return (command & 3) << 46 | (address & 0x3FFF) << 32 | (data & 0xFFFFFFFF)


def frame_fields(value):
    return value >> 46, (value >> 32) & 0x3FFF, value & 0xFFFFFFFF


def identity(lanes):
    return 0x53500001 | (lanes & 0xFF) << 8
