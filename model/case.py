# ------------------------------------------------------------------
# case.py
# Builder for test-case streams, candidates and ring traffic
# ------------------------------------------------------------------

import dataclasses

import correlator
import ring
import stream

PRE_STREAM = None
RING_SPACING = 40
PADDING_READS = 8
INIT_PADDING_READS = 40


@dataclasses.dataclass
class RingOperation:
    cycle: object
    frame: int
    expected: object = None
    mask: object = None


@dataclasses.dataclass
class Offer:
    cycle: int
    word: int
    label: str


class Case:
    def __init__(self, name, lanes):
        self.name = name
        self.lanes = lanes
        self.snapshot = stream.Snapshot(1, [])
        self.valid = []
        self.marker = []
        self.data = []
        self.ready = []
        self.markers = []
        self.offers = []
        self.ring = []
        self.source = 0
        self.junk_count = 0
        self.throughput = False
        self.registers = dict(ring.CONFIGURATION_DEFAULTS)
        self.notes = []
        self.start = 0
        self.reset_cycle = None

    @property
    def cycle(self):
        return len(self.valid)

    def note(self, text):
        self.notes.append(text)

    # ------------------------------------------------------------------
    # Snapshot and stream layout
    # ------------------------------------------------------------------

    def sky(self, seed, satellites):
        self.snapshot = stream.Snapshot(seed, satellites)

    def append(self, valid, marker, data):
        self.valid.append(valid)
        self.marker.append(marker)
        self.data.append(int(data))
        self.ready.append(1)

    def idle(self, cycles):
        for _ in range(cycles):
            self.append(0, 0, 0)

    def junk(self, groups):
        for word in self.snapshot.junk(self.junk_count, groups):
            self.append(1, 0, word)
        self.junk_count += 1

    def restart_source(self, source=0):
        self.source = source

    def epoch(self, groups=correlator.EPOCH_GROUPS, gaps=None, source=None):
        # gaps maps a group index to the idle cycles placed before it
        if source is None:
            source = self.source
        self.source = source + 1
        gaps = gaps or {}
        words = list(self.snapshot.epoch(source))
        if groups > len(words):
            words += list(self.snapshot.junk(self.junk_count, groups - len(words)))
            self.junk_count += 1
        start = self.cycle
        self.markers.append(start)
        for index, word in enumerate(words[:groups]):
            if index in gaps:
                self.idle(gaps[index])
            self.append(1, 1 if index == 0 else 0, word)
        return start

    def epochs(self, count):
        return [self.epoch() for _ in range(count)]

    def start_with_reset(self):
        # The testbench pulses rst_n after the configuration, and stream
        # cycle 0 ends with the first edge that samples it high.
        self.start = 1

    def compute_reset(self, cycle=None):
        # rst_n alone, asserted in the given stream cycle (the next one by
        # default) for eight cycles. The stream and the offers run on.
        if self.reset_cycle is not None:
            raise ValueError(f"{self.name}: one compute reset per case")
        self.reset_cycle = self.cycle if cycle is None else cycle
        return self.reset_cycle + 8

    def finish(self, margin=100):
        # Idle tail that lets the last ring response and verdicts arrive
        last = max([operation.cycle for operation in self.ring if operation.cycle is not None]
                   + [self.cycle])
        self.idle(last + margin - self.cycle)

    def ready_low(self, start, length):
        for cycle in range(start, start + length):
            self.ready[cycle] = 0

    # ------------------------------------------------------------------
    # Candidates
    # ------------------------------------------------------------------

    def offer(self, cycle, tag, prn, chip, fraction, step, label=""):
        word = stream.candidate_word(tag, prn, chip, fraction, step)
        self.offers.append(Offer(cycle, word, label))
        return word

    def offer_satellite(self, cycle, tag, satellite, chip_offset=0, label=""):
        return self.offer(cycle, tag, satellite.prn, (satellite.chip + chip_offset) % 1023,
                          satellite.fraction, satellite.step, label or "signal")

    # ------------------------------------------------------------------
    # Ring traffic
    # ------------------------------------------------------------------

    def frame(self, cycle, value, expected=None, mask=None):
        self.ring.append(RingOperation(cycle, value, expected, mask))

    def write(self, cycle, address, data):
        self.frame(cycle, ring.frame(ring.WRITE, address, data))
        if address in self.registers:
            self.registers[address] = data & 0xFFFFFFFF

    def read(self, cycle, address, expected=None, mask=None):
        self.frame(cycle, ring.frame(ring.READ, address, 0), expected, mask)

    def set(self, cycle, **fields):
        # Compose the configuration registers from named fields, one write each
        registers = dict(self.registers)
        control = registers[ring.CONTROL]
        gains = registers[ring.GAINS]
        if "shift" in fields:
            control = (control & ~0xF0) | (fields.pop("shift") & 15) << 4
        if "halt" in fields:
            control = (control & ~1) | (1 if fields.pop("halt") else 0)
        if "k1" in fields:
            gains = (gains & 0xFFFF0000) | (fields.pop("k1") & 0xFFFF)
        if "k2" in fields:
            gains = (gains & 0xFFFF) | (fields.pop("k2") & 0xFFFF) << 16
        named = {"upper": ring.UPPER, "lower": ring.LOWER, "dwell": ring.DWELL,
                 "nf_start": ring.NF_START, "noise_code": ring.NOISE_CODE}
        updates = {ring.CONTROL: control, ring.GAINS: gains}
        for key, value in fields.items():
            updates[named[key]] = value & 0xFFFFFFFF
        for address, value in sorted(updates.items()):
            if value != registers[address]:
                self.write(cycle, address, value)
                if cycle is not PRE_STREAM:
                    cycle += 4 * RING_SPACING
        return cycle

    def pad(self, reads):
        for _ in range(reads):
            self.read(PRE_STREAM, ring.ID)

    def configure(self, **fields):
        nf_start = fields.pop("nf_start", None)
        self.set(PRE_STREAM, **fields)
        if nf_start is not None and nf_start != self.registers[ring.NF_START]:
            # The reset's own initialization must end before the command, and the
            # command must reach the compute side before the testbench polls INIT_BUSY.
            self.set(PRE_STREAM, nf_start=nf_start)
            self.pad(INIT_PADDING_READS)
            self.write(PRE_STREAM, ring.COMMAND, 2)
            self.pad(INIT_PADDING_READS // 2)
        self.pad(PADDING_READS)

    def memory_read(self, cycle, memory, word):
        self.write(cycle, ring.MEM_ADDR, memory << 8 | word)
        self.write(cycle + RING_SPACING, ring.MEM_COMMAND, 1)
        self.read(cycle + 340, ring.MEM_STATUS)
        self.read(cycle + 380, ring.MEM_RDATA_LO)
        self.read(cycle + 420, ring.MEM_RDATA_HI)
        return cycle + 460

    def memory_write(self, cycle, memory, word, data):
        self.write(cycle, ring.MEM_ADDR, memory << 8 | word)
        self.write(cycle + RING_SPACING, ring.MEM_WDATA_LO, data & 0xFFFFFFFF)
        self.write(cycle + 2 * RING_SPACING, ring.MEM_WDATA_HI, data >> 32)
        self.write(cycle + 3 * RING_SPACING, ring.MEM_COMMAND, 2)
        self.read(cycle + 420, ring.MEM_STATUS)
        return cycle + 460
