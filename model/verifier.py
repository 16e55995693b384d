# ------------------------------------------------------------------
# verifier.py
# Cycle model of the sequential verifier block
# ------------------------------------------------------------------

import collections
import dataclasses

import correlator
import gold_code
import ring

SLOTS = 512
ENTRIES = 256
SELECTION_CYCLE = 40
DEADLINE_CYCLE = 32
CONTEXT_CYCLE = 800
VERDICT_DELAY = 6
IN_FLIGHT_WINDOW = 5
CHAIN_DELAY = 7

GROUP_SLOTS = 32
CHIPS_PER_EPOCH = 1023
RESULT_WRITE_DELAY = 5

# Margins around events whose exact cycle the specification leaves open
SNAPSHOT_BEFORE = 150
SNAPSHOT_AFTER = 60
MEMORY_ACCESS_CYCLES = 300
DRAIN_MARGIN = 100
EPOCH_NUMBERS = 1 << 16

# Ring crossings in clk cycles, after the stated cycle of a frame or, for
# the AFTER_ENTRY windows, after the cycle in which the testbench presents it
FRAME_ENTRY = (0, 6)
FRAME_SPACING = (13, 14)
CONFIG_ARRIVAL = (22, 30)
CONFIG_AFTER_ENTRY = (22, 24)
CONFIG_ENGINE_FREE = 59
CONFIG_QUEUED = 19
MEMORY_DECISION = (15, 23)
MEMORY_DECISION_AFTER_ENTRY = (15, 17)
MEMORY_BUSY_END = (53, 81)
MEMORY_IDLE_WAIT = 8
MEMORY_SAMPLE = (5, 7)
INIT_RUN = 257
QUIET_LAG = 8
RESET_CONFIG_ARRIVAL = (15, 30)
RESET_IGNORED_GROUPS = 2
RESET_CYCLES = 8
COMMAND_HOLD = 24
READY_AFTER_INIT = 1
VARIANT_LIMIT = 32
RUN_LIMIT = 512

ACCEPT = 1
REJECT = 2
MAXIMUM_DWELL = 3
OUTCOME_NAMES = {ACCEPT: "accept", REJECT: "reject", MAXIMUM_DWELL: "maximum dwell"}


class CaseError(Exception):
    pass


# ------------------------------------------------------------------
# Configuration in force
# ------------------------------------------------------------------

class Configuration:
    def __init__(self, registers):
        self.registers = dict(registers)
        control = registers[ring.CONTROL]
        self.halt = control & 1
        self.shift = min((control >> 4) & 15, 8)
        self.k1 = registers[ring.GAINS] & 0xFFFF
        self.k2 = registers[ring.GAINS] >> 16
        self.upper = correlator.signed(registers[ring.UPPER], 32)
        self.lower = correlator.signed(registers[ring.LOWER], 32)
        self.dwell = registers[ring.DWELL] & 0xFFFF
        self.nf_start = registers[ring.NF_START]
        self.noise_code = registers[ring.NOISE_CODE] & 0xFF

    def describe(self):
        return (f"SHIFT {self.shift}  K1 {self.k1}  K2 {self.k2}  UPPER {self.upper}  "
                f"LOWER {self.lower}  DWELL {self.dwell}  NOISE_CODE 0x{self.noise_code:02X}")


# ------------------------------------------------------------------
# Values seen over the ring
# ------------------------------------------------------------------

class Timeline:
    def __init__(self, initial):
        self.changes = [(-1, initial)]

    def set(self, cycle, value):
        if value != self.changes[-1][1]:
            self.changes.append((cycle, value))

    def add(self, cycle, amount):
        self.set(cycle, self.changes[-1][1] + amount)

    def at(self, cycle):
        value = self.changes[0][1]
        for when, new in self.changes:
            if when > cycle:
                break
            value = new
        return value

    def restart(self, cycle, value):
        # Changes from a reset on are dropped, and the value starts again
        self.changes = [change for change in self.changes if change[0] < cycle] or self.changes[:1]
        self.set(cycle, value)

    def stable(self, first, last):
        return all(not first < when <= last for when, _ in self.changes[1:])

    def values(self, first, last):
        return [self.at(first)] + [value for when, value in self.changes[1:] if first < when <= last]


def latched(registers):
    # Registers that an epoch takes at its marker
    return (registers[ring.CONTROL] & ~1, registers[ring.GAINS], registers[ring.UPPER],
            registers[ring.LOWER], registers[ring.DWELL], registers[ring.NOISE_CODE])


def differing_bits(values):
    bits = 0
    for value in values:
        bits |= value ^ values[0]
    return bits


# ------------------------------------------------------------------
# Candidates, services and epochs
# ------------------------------------------------------------------

@dataclasses.dataclass(eq=False)
class Candidate:
    word: int
    slot: int
    offered: int
    label: str
    transferred: int = -1
    occupied: int = -1
    llr: int = 0
    count: int = 0
    ended: bool = False
    services: list = dataclasses.field(default_factory=list)

    @property
    def tag(self):
        return self.word >> 52

    @property
    def step(self):
        return correlator.carrier_step(self.word)

    @property
    def entry(self):
        return correlator.noise_floor_entry(self.word)


@dataclasses.dataclass(eq=False)
class Service:
    candidate: Candidate
    lane: int
    selected: int
    state: str = "pending"
    epoch: object = None
    y: int = 0
    llr: int = 0
    count: int = 0
    noise_floor: int = 0
    finished: int = -1


@dataclasses.dataclass(eq=False)
class Arrival:
    label: str
    lo: int
    hi: int


@dataclasses.dataclass(eq=False)
class Send:
    arrival: Arrival
    registers: dict
    restart: bool = False
    nf_init: bool = False
    requested: int = -1


@dataclasses.dataclass(eq=False)
class Initialization:
    requested: int
    value: int
    arrival: object = None
    quiet_from: int = -1
    busy_from: int = -1
    superseded: object = None
    late_writes: list = dataclasses.field(default_factory=list)
    start_earliest: int = -1
    start_latest: int = -1
    end_earliest: int = -1
    end_latest: int = -1
    restarted: list = dataclasses.field(default_factory=list)

    @property
    def end(self):
        return self.end_latest if self.end_latest >= 0 else 10 ** 9


@dataclasses.dataclass(eq=False)
class Access:
    start: int
    kind: str
    memory: int
    word: int
    immediate: bool = False
    timeline: object = None
    earlier_read: object = None
    decision: object = None
    data: int = 0


@dataclasses.dataclass(eq=False)
class Epoch:
    number: int
    marker: int
    configuration: Configuration
    services: list
    restart: bool
    groups: list = dataclasses.field(default_factory=list)
    closed: int = -1
    cut: int = -1
    deadline: int = -1
    position: int = -1
    chain_start: int = -1
    first_verdict: int = -1
    first_transfer: int = -1
    verdicts: int = 0
    selected: bool = False


# ------------------------------------------------------------------
# Candidate link, slot pool and the port schedule
# ------------------------------------------------------------------

def lowest(lanes):
    return min(lanes) if lanes else None


def reduce_corrections(word, epoch_number):
    # Chip index of p(E+1) as the loader forms it, and the number of
    # 1,023-chip corrections that it needs to reach 0 to 1,022
    step = correlator.signed(word, 26)
    delta = correlator.signed((step * 10894) >> 24, 16)
    factor = ((epoch_number + 1) & 0xFFFF) * 4092
    phase = correlator.signed(factor * delta + (((word >> 26) & 0x3FF) << 22), 45)
    chip = correlator.signed(phase >> 32, 13) + ((word >> 36) & 0x3FF)
    corrections = 0
    while not 0 <= chip < CHIPS_PER_EPOCH:
        chip += CHIPS_PER_EPOCH if chip < 0 else -CHIPS_PER_EPOCH
        corrections += 1
    return corrections


class SlotPool:
    def __init__(self):
        self.allocated = set()
        self.active = set()
        self.changed = False
        self.changed_delayed = False
        self.any_free = True
        self.free_group = 0
        self.free_found = True
        self.free_slot = 0

    def first_free(self, group):
        for slot in range(group * GROUP_SLOTS, (group + 1) * GROUP_SLOTS):
            if slot not in self.allocated:
                return slot
        return group * GROUP_SLOTS

    def clock(self, occupy, release, deactivate):
        # The group and then the slot within it follow the allocated bits
        # one cycle apart, so a change shows in free_slot two cycles later.
        if self.changed_delayed:
            self.free_found = self.any_free
            self.free_slot = self.first_free(self.free_group)
        if self.changed:
            groups = [group for group in range(SLOTS // GROUP_SLOTS)
                      if any(slot not in self.allocated
                             for slot in range(group * GROUP_SLOTS, (group + 1) * GROUP_SLOTS))]
            self.any_free = bool(groups)
            self.free_group = groups[0] if groups else 0
        self.changed_delayed = self.changed
        self.changed = occupy is not None or release is not None
        if occupy is not None:
            self.allocated.add(occupy)
            self.active.add(occupy)
        if release is not None:
            self.allocated.discard(release)
        if deactivate is not None:
            self.active.discard(deactivate)


class CandidateLink:
    def __init__(self):
        self.ready = True
        self.record_request = False
        self.clear_request = False
        self.settle = 0
        self.slot = 0
        self.candidate = None

    def step(self, offered, pool, record_bank, llr_bank, init_busy):
        transfer = offered and self.ready
        bank = self.slot >> 8
        record_grant = self.record_request and record_bank != bank
        clear_grant = self.clear_request and llr_bank != bank
        record_wait = self.record_request and not record_grant
        clear_wait = self.clear_request and not clear_grant
        occupy = (self.record_request or self.clear_request) and not record_wait and not clear_wait
        self.record_request = transfer or record_wait
        self.clear_request = transfer or clear_wait
        self.settle = 3 if occupy else max(self.settle - 1, 0)
        self.ready = (not init_busy and pool.free_found and not self.record_request
                      and not self.clear_request and self.settle == 0)
        return transfer, record_grant, clear_grant, occupy


class Selector:
    IDLE, ISSUE, WAIT, DECIDE = range(4)

    def __init__(self, lanes):
        self.lanes = lanes
        self.state = self.IDLE
        self.pointer = 0
        self.origin = 0
        self.position = 0
        self.second_pass = False
        self.wrapped = False
        self.first_pass_took = False
        self.last_taken = 0
        self.count = 0
        self.cut_pass = False
        self.pending = False
        self.snapshot = []
        self.served = set()
        self.selected = [0] * lanes
        self.launched = -1

    @property
    def selecting(self):
        return self.state != self.IDLE

    def search(self):
        for slot in self.snapshot:
            if slot >= self.position:
                return True, slot
        return False, 0

    def decide(self, abort):
        found, slot = self.search()
        segment_end = not found or (self.wrapped and slot >= self.origin)
        take = not segment_end and ((slot in self.served) == self.second_pass)
        lanes_full = take and self.count == self.lanes - 1
        wrap_now = not self.wrapped and self.origin != 0 and (segment_end or slot == SLOTS - 1)
        pass_end = not wrap_now and (segment_end or slot == SLOTS - 1)
        pass_done = lanes_full or pass_end
        if take and not abort and not self.cut_pass:
            self.selected[self.count] = slot
        if not self.second_pass and pass_done:
            if take:
                self.pointer = (slot + 1) % SLOTS
            elif self.first_pass_took:
                self.pointer = (self.last_taken + 1) % SLOTS
        self.state = self.ISSUE
        self.position = (slot + 1) % SLOTS
        if take:
            self.count += 1
            if not self.second_pass:
                self.first_pass_took = True
                self.last_taken = slot
        if wrap_now:
            self.wrapped = True
            self.position = 0
        if lanes_full or (pass_end and (self.second_pass or self.cut_pass or abort)):
            self.state = self.IDLE
        elif pass_end:
            self.second_pass = True
            self.wrapped = False
            self.position = self.origin
        return pass_done

    def launch(self, snapshot, served):
        self.state = self.ISSUE
        self.origin = self.pointer
        self.position = self.pointer
        self.second_pass = False
        self.wrapped = False
        self.first_pass_took = False
        self.count = 0
        self.snapshot = snapshot
        self.served = served


class Loader:
    IDLE, WAIT_SLOT, READ, BUSY, REDUCE, SEND = range(6)

    def __init__(self):
        self.state = self.IDLE
        self.lane = 0
        self.remaining = 0
        self.corrections = 0
        self.epoch_number = 0
        self.strobe = None


class ReleaseFlags:
    # Service flags of the statistics unit that decide when a slot is
    # released, one release a cycle with the next entries first
    def __init__(self, lanes):
        self.lanes = range(lanes)
        self.next_valid = set()
        self.next_discard = set()
        self.next_release = set()
        self.current_valid = set()
        self.current_discard = set()
        self.current_release = set()
        self.next_slot = [0] * lanes
        self.current_slot = [0] * lanes
        self.next_started = False
        self.cut_pending = False

    def step(self, loads, transfer, start_mask, shift, flush, end, marker, cut, pipeline_empty):
        forced = {lane for lane in loads if lane in self.next_release}
        released = None
        next_clear = set()
        current_clear = set()
        if self.next_release:
            lane = lowest(forced) if forced else lowest(self.next_release)
            next_clear = {lane}
            released = self.next_slot[lane]
        elif self.current_release:
            lane = lowest(self.current_release)
            current_clear = {lane}
            released = self.current_slot[lane]

        finalize = self.cut_pending and pipeline_empty
        next_valid = set(self.next_valid)
        next_discard = set(self.next_discard)
        next_release = self.next_release - next_clear
        current_valid = set(self.current_valid)
        current_release = self.current_release - current_clear

        # Positions leaving the chain, deadline and cut
        if shift is not None:
            current_valid.discard(shift)
            if shift in self.current_valid and shift in self.current_discard:
                current_release.add(shift)
        if flush:
            current_release |= self.current_valid & self.current_discard
            current_valid = set()

        # Ended candidates
        if end is not None:
            slot, lane = end
            match = {index for index in self.next_valid if self.next_slot[index] == slot}
            if match:
                next_discard |= match
            else:
                current_release.add(lane)

        # Transfer, entries of a cut epoch and loader writes
        moved = set()
        if transfer:
            moved = current_release
            next_release |= current_release
            current_release = (self.next_valid & self.next_discard) - start_mask
            current_valid = self.next_valid & start_mask
            next_valid = set()
        if finalize:
            next_release |= self.next_valid & self.next_discard
            next_valid = set()
        next_valid |= set(loads)
        next_discard -= set(loads)

        next_slot = list(self.next_slot)
        for lane in moved:
            next_slot[lane] = self.current_slot[lane]
        for lane, slot in loads.items():
            next_slot[lane] = slot
        if transfer:
            self.current_slot = list(self.next_slot)
            self.current_discard = set(self.next_discard)
        self.next_slot = next_slot
        self.next_valid = next_valid
        self.next_discard = next_discard
        self.next_release = next_release
        self.current_valid = current_valid
        self.current_release = current_release

        if cut and self.next_started and not self.cut_pending:
            self.cut_pending = True
        elif finalize:
            self.cut_pending = False
        if marker:
            self.next_started = True
        elif transfer:
            self.next_started = False
        return released


# ------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------

class Verifier:
    def __init__(self, case, choices=()):
        self.case = case
        self.choices = list(choices)
        self.decisions = []
        self.sends = []
        self.compute_registers = dict(ring.CONFIGURATION_DEFAULTS)
        self.restart_arrivals = []
        self.entries = {}
        self.events = collections.defaultdict(list)
        self.frame_index = None
        self.last_send = None
        self.all_sends = []
        self.initial_registers = None
        self.current_cycle = 0
        self.reset_start = getattr(case, "start", 0)
        self.reset_cycle = getattr(case, "reset_cycle", None)
        self.release = 0 if self.reset_start else None
        self.lanes = case.lanes
        self.errors = []
        self.registers = dict(ring.CONFIGURATION_DEFAULTS)
        self.registers.update(ring.MEMORY_DEFAULTS)
        self.slots = [None] * SLOTS
        self.pointer = 0
        self.noise_floors = [ring.CONFIGURATION_DEFAULTS[ring.NF_START]] * ENTRIES
        self.epoch_number = None
        self.restart_armed = False
        self.current = None
        self.previous = None
        self.chain = None
        self.next_services = None
        self.epochs = []
        self.candidates = []
        self.queue = collections.deque()
        self.writes = collections.defaultdict(list)
        self.admissions = collections.deque()
        self.verdicts = []
        self.memory = {}
        self.memory_pending = None
        self.last_read = None
        self.responses = [None] * len(case.ring)
        self.deferred_reads = []
        self.memory_reads = []
        self.memory_commands = []
        self.noise_floor_writes = []
        self.busy_services = 0
        self.selection_busy = False
        self.last_activity = 0
        self.noise_log = collections.defaultdict(list)
        self.initializations = []
        self.pending_init = None
        self.pending_cut = None

        self.pool = SlotPool()
        self.link = CandidateLink()
        self.selector = Selector(self.lanes)
        self.loader = Loader()
        self.flags = ReleaseFlags(self.lanes)
        self.served_slots = set()
        self.selection_lanes = None
        self.record_reads = {}
        self.llr_requests = {}
        self.loads = collections.defaultdict(dict)
        self.shifts = {}
        self.flushes = set()
        self.ends = {}
        self.admitted_cycles = set()
        self.transfer_mask = None
        self.release_next = None
        self.releases = []
        self.offer_index = 0
        self.last_transfer = -1
        self.taken = [None] * len(case.offers)
        self.presented = [None] * len(case.offers)
        self.transfers = []

        for entry in range(ENTRIES):
            self.memory[(ring.NF_RAM, entry)] = Timeline(self.noise_floors[entry])

        self.void_count = Timeline(0)
        self.drop_count = Timeline(0)
        self.active_count = Timeline(0)
        self.stream_epoch = Timeline(0)
        self.halted = Timeline(0)
        self.idle = Timeline(1)
        self.running = Timeline(0)
        self.init_busy = Timeline(0)

    def error(self, text):
        self.errors.append(text)

    def refuse(self, row, text):
        self.errors.append(f"{text} (Interface, section 3, row {row})")

    # ------------------------------------------------------------------
    # Variants
    # ------------------------------------------------------------------

    def fork(self, label):
        # A decision beyond the given choices takes the first outcome, and
        # explore() runs the other one as a variant of its own.
        index = len(self.decisions)
        value = self.choices[index] if index < len(self.choices) else False
        self.decisions.append((label, value))
        return value

    def arrived(self, arrival, cycle):
        if arrival.hi <= cycle:
            return True
        if arrival.lo > cycle:
            return False
        if self.fork(f"{arrival.label} by cycle {cycle}"):
            arrival.hi = cycle
            return True
        arrival.lo = cycle + 1
        return False

    # ------------------------------------------------------------------
    # Configuration transfer
    # ------------------------------------------------------------------

    def entry_window(self, index):
        return self.entries.get(index, (0, 0))

    def send(self, cycle, restart=False, nf_init=False):
        # Writes cross in order, each transfer carrying every register of
        # the ring side. A write made while the previous transfer is still
        # in its handshake waits for the next one.
        first, last = self.entry_window(self.frame_index)
        lo = first + CONFIG_AFTER_ENTRY[0]
        hi = last + CONFIG_AFTER_ENTRY[1]
        if (first, last) == (cycle + FRAME_ENTRY[0], cycle + FRAME_ENTRY[1]):
            lo = cycle + CONFIG_ARRIVAL[0]
            hi = cycle + CONFIG_ARRIVAL[1]
        previous = self.last_send
        if previous is not None and first <= previous.arrival.hi + CONFIG_ENGINE_FREE:
            hi = max(hi, previous.arrival.hi + CONFIG_ENGINE_FREE + CONFIG_QUEUED)
        if self.sends:
            lo = max(lo, self.sends[-1].arrival.lo)
        registers = {address: self.registers[address] for address in ring.CONFIGURATION_DEFAULTS}
        arrival = Arrival(f"write at {cycle}", lo, hi)
        self.last_send = Send(arrival, registers, restart, nf_init, cycle)
        self.sends.append(self.last_send)
        self.all_sends.append(self.last_send)

    def apply_sends(self, cycle, decide=True):
        while self.sends:
            arrival = self.sends[0].arrival
            if not (arrival.hi <= cycle if not decide else self.arrived(arrival, cycle)):
                break
            send = self.sends.pop(0)
            self.compute_registers = dict(send.registers)
            if send.restart:
                self.restart_arrivals.append(send.arrival)
            if send.nf_init:
                self.noise_floor_init(send)
        for later in self.sends:
            if decide and later.arrival.lo <= cycle:
                later.arrival.lo = cycle + 1

    def settle_sends(self, cycle, matters):
        # Decide a transfer that may arrive either side of the cycle only
        # where the decision at hand depends on it
        previous = self.compute_registers
        for send in self.sends:
            if send.arrival.lo <= cycle < send.arrival.hi and matters(previous, send):
                self.apply_sends(cycle)
                return
            previous = send.registers
        self.apply_sends(cycle, decide=False)

    def halt_at(self, cycle):
        def changes_halt(previous, send):
            return (previous[ring.CONTROL] ^ send.registers[ring.CONTROL]) & 1

        self.settle_sends(cycle, changes_halt)
        return self.compute_registers[ring.CONTROL] & 1

    def halt_values(self, first, last):
        # HALT in force over a window, without deciding any transfer
        values = {self.initial_registers[ring.CONTROL] & 1}
        for send in self.all_sends:
            if send.arrival.hi <= first:
                values = {send.registers[ring.CONTROL] & 1}
            elif send.arrival.lo <= last:
                values.add(send.registers[ring.CONTROL] & 1)
        return values

    # ------------------------------------------------------------------
    # Memory contents
    # ------------------------------------------------------------------

    def memory_timeline(self, memory, word):
        key = (memory, word)
        if key not in self.memory:
            self.memory[key] = Timeline(None)
        return self.memory[key]

    def write_llr_word(self, cycle, candidate):
        value = (candidate.count & 0xFFFF) << 32 | (candidate.llr & 0xFFFFFFFF)
        self.memory_timeline(ring.LLR_BANK0 + (candidate.slot >> 8), candidate.slot & 255).set(cycle, value)

    def write_noise_floor(self, cycle, entry, value):
        self.noise_floors[entry] = value
        self.memory_timeline(ring.NF_RAM, entry).set(cycle, value)

    # ------------------------------------------------------------------
    # Ring operations
    # ------------------------------------------------------------------

    def ring_operation(self, index, cycle):
        operation = self.case.ring[index]
        command, address, data = ring.frame_fields(operation.frame)
        stamp = -1 if cycle is None else cycle
        self.frame_index = index

        if command in (ring.RESPONSE, ring.ERROR) or address >= ring.WINDOW_END:
            self.respond(index, operation.frame, ring.FULL_MASK)
            return
        if address not in ring.MAPPED:
            self.respond(index, ring.frame(ring.ERROR, address, data), ring.FULL_MASK)
            return

        if command == ring.WRITE:
            if address in ring.READ_ONLY:
                self.respond(index, ring.frame(ring.ERROR, address, data), ring.FULL_MASK)
                return
            if address == ring.MEM_COMMAND:
                if cycle is not None:
                    self.memory_commands.append((index, cycle, self.memory_pending))
                if cycle is not None and self.memory_busy(index, self.memory_pending):
                    self.respond(index, ring.frame(ring.ERROR, address, data), ring.FULL_MASK)
                    return
            self.respond(index, ring.frame(ring.RESPONSE, address, data), ring.FULL_MASK)
            self.register_write(stamp, address, data, cycle is None)
            return

        # reads
        if address in ring.WRITE_ONLY:
            self.respond(index, ring.frame(ring.RESPONSE, address, 0), ring.FULL_MASK)
        elif address == ring.ID:
            self.respond(index, ring.frame(ring.RESPONSE, address, ring.identity(self.lanes)),
                         ring.FULL_MASK)
        elif address in self.registers and address not in (ring.MEM_RDATA_LO, ring.MEM_RDATA_HI,
                                                          ring.MEM_STATUS):
            mask = ring.HEADER_MASK | ring.READ_MASK.get(address, 0xFFFFFFFF)
            self.respond(index, ring.frame(ring.RESPONSE, address, self.registers[address]), mask)
        elif address in (ring.MEM_RDATA_LO, ring.MEM_RDATA_HI, ring.MEM_STATUS):
            self.memory_reads.append((index, stamp, address, self.memory_pending))
        else:
            self.deferred_reads.append((index, stamp, address))

    def respond(self, index, value, mask):
        operation = self.case.ring[index]
        if operation.expected is not None:
            value = operation.expected
        if operation.mask is not None:
            mask = operation.mask
        self.responses[index] = (value & ring.FULL_MASK, mask & ring.FULL_MASK)

    def register_write(self, cycle, address, data, pre_stream):
        if address in ring.CONFIGURATION_DEFAULTS:
            self.registers[address] = data
            if address == ring.CONTROL:
                self.halted.set(cycle, data & 1)
            if pre_stream:
                self.compute_registers[address] = data
            else:
                self.send(cycle)
        elif address == ring.COMMAND:
            if pre_stream:
                if data & 2:
                    self.noise_floor_init(None)
            else:
                self.send(cycle, restart=bool(data & 1), nf_init=bool(data & 2))
        elif address in (ring.MEM_ADDR, ring.MEM_WDATA_LO, ring.MEM_WDATA_HI):
            self.registers[address] = data
        elif address == ring.MEM_COMMAND:
            if data & 2:
                self.memory_write(cycle)
            elif data & 1:
                self.memory_read(cycle)

    def noise_floor_init(self, send):
        if send is None:
            value = self.registers[ring.NF_START]
            self.noise_floors = [value] * ENTRIES
            for entry in range(ENTRIES):
                self.memory_timeline(ring.NF_RAM, entry).set(-1, value)
            return
        init = Initialization(send.requested, send.registers[ring.NF_START], send.arrival)
        init.busy_from = send.arrival.lo + 1
        if self.pending_init is not None:
            init.restarted = self.pending_init.restarted + [self.pending_init]
            self.pending_init.superseded = init
        self.pending_init = init
        self.initializations.append(init)
        self.init_busy.set(send.requested, 1)

    def initialization_step(self, cycle):
        # The run starts in the first quiet cycle after the request has
        # crossed, and it writes one entry in every cycle. A start that
        # depends on the arrival is kept as a window tied to it.
        init = self.pending_init
        if init is None:
            return
        if init.start_latest >= 0:
            if cycle > init.end_latest:
                self.pending_init = None
            return
        if not self.idle.at(cycle):
            init.quiet_from = -1
            return
        init.quiet_from = self.quiet_since(cycle)
        arrival = init.arrival
        lag = QUIET_LAG if init.quiet_from > 0 else 0
        if cycle < arrival.hi + 1 or cycle < init.quiet_from + lag:
            return
        init.start_earliest = max(init.quiet_from, arrival.lo + 1)
        init.start_latest = max(init.quiet_from + lag, arrival.hi + 1)
        init.end_earliest = init.start_earliest + INIT_RUN
        init.end_latest = init.start_latest + INIT_RUN
        for entry in range(ENTRIES):
            self.write_noise_floor(init.start_earliest, entry, init.value)
        self.init_busy.set(init.end_latest, 0)
        for earlier in init.restarted:
            if earlier.end_earliest < 0:
                earlier.end_earliest = init.end_earliest
            earlier.end_latest = init.end_latest
        for entry, value in init.late_writes:
            self.write_noise_floor(init.end_latest, entry, value)

    def quiet_values(self, cycle):
        # The last results pass the five stages of the statistics pipeline
        # after the model's idle edge, so the block may turn quiet later.
        if not self.idle.at(cycle):
            return {0}
        since = self.quiet_since(cycle)
        if since > 0 and cycle < since + QUIET_LAG:
            return {0, 1}
        return {1}

    def quiet_since(self, cycle):
        since = 0
        for when, value in self.idle.changes[1:]:
            if when > cycle:
                break
            since = when if value else -1
        return since

    def initialization_ended(self, init, cycle):
        # The end lies INIT_RUN cycles after the start, which follows both
        # the arrival of the request and the first quiet cycle.
        if init.start_latest >= 0 and init.end_latest <= cycle:
            return True
        if init.start_latest >= 0 and init.end_earliest > cycle:
            return False
        if init.start_latest < 0:
            if not self.idle.at(cycle):
                return False
            init.quiet_from = self.quiet_since(cycle)
        start = cycle - INIT_RUN
        lag = QUIET_LAG if init.quiet_from > 0 else 0
        if start < init.quiet_from or start <= init.arrival.lo:
            return False
        if start < init.quiet_from + lag and not self.fork(f"initialization requested at "
                                                           f"{init.requested} started by cycle {start}"):
            return False
        return self.arrived(init.arrival, start - 1)

    def initialization_busy(self, cycle):
        self.settle_sends(cycle - 1, lambda previous, send: send.nf_init)
        busy = False
        for init in self.initializations:
            if init.superseded is not None and init.superseded.arrival.hi <= cycle - 1:
                continue
            if init.start_latest >= 0 and init.end_latest <= cycle:
                continue
            if init.busy_from != 0 and not self.arrived(init.arrival, cycle - 1):
                continue
            if not self.initialization_ended(init, cycle):
                busy = True
        return busy

    def initialization_writes(self, first, last):
        # The table is written from the first quiet cycle after the command on
        return [init for init in self.initializations
                if 0 <= init.start_earliest <= last and first <= init.end]

    def memory_select(self):
        address = self.registers[ring.MEM_ADDR]
        return (address >> 8) & 7, address & 255

    def memory_read(self, cycle):
        memory, word = self.memory_select()
        if memory not in ring.MEMORY_WIDTH:
            self.memory_pending = Access(cycle, "refused", memory, word, immediate=True,
                                         earlier_read=self.last_read)
            return
        self.memory_pending = Access(cycle, "read", memory, word, timeline=self.memory_timeline(memory, word),
                                     earlier_read=self.last_read)
        self.last_read = self.memory_pending

    def memory_decision(self, cycle):
        first, last = self.entry_window(self.frame_index)
        if (first, last) == (cycle + FRAME_ENTRY[0], cycle + FRAME_ENTRY[1]):
            return Arrival(f"memory command at {cycle}", cycle + MEMORY_DECISION[0],
                           cycle + MEMORY_DECISION[1])
        return Arrival(f"memory command at {cycle}", first + MEMORY_DECISION_AFTER_ENTRY[0],
                       last + MEMORY_DECISION_AFTER_ENTRY[1])

    def memory_busy(self, index, access):
        # A command is answered with an error while the previous access is
        # busy on the ring side, up to the end of its handshake.
        if access is None or access.immediate:
            return False
        first, last = self.entry_window(index)
        sample_first = first + MEMORY_SAMPLE[0]
        sample_last = last + MEMORY_SAMPLE[1]
        if sample_last < access.start + MEMORY_BUSY_END[0]:
            return True
        if sample_first > self.busy_end(access):
            return False
        return not self.fork(f"memory command at {self.case.ring[index].cycle} after the access "
                             f"at {access.start} ended")

    def busy_end(self, access):
        # In a quiet block only intake can hold a port, for a few cycles
        if access.memory == ring.NF_RAM and self.initialization_near(access.start, access.start + 300):
            return self.access_end(access)
        if self.idle.stable(access.start - 1, self.current_cycle) and self.idle.at(access.start):
            return access.start + MEMORY_BUSY_END[1] + MEMORY_IDLE_WAIT
        return self.access_end(access)

    def memory_write(self, cycle):
        memory, word = self.memory_select()
        if memory not in ring.MEMORY_WIDTH:
            self.memory_pending = Access(cycle, "refused", memory, word, immediate=True,
                                         earlier_read=self.last_read)
            return
        width = ring.MEMORY_WIDTH[memory]
        data = (self.registers[ring.MEM_WDATA_HI] << 32 | self.registers[ring.MEM_WDATA_LO])
        data &= (1 << width) - 1
        access = Access(cycle, "write", memory, word, earlier_read=self.last_read,
                        decision=self.memory_decision(cycle), data=data)
        self.memory_pending = access
        self.events[access.decision.hi + 1].append(lambda now: self.memory_write_decide(access))

    def memory_write_decide(self, access):
        # Accepted only with HALT in force and the block quiet in the cycle
        # in which the command reaches the compute side.
        first, last = access.decision.lo, access.decision.hi
        halt = self.halt_values(first, last)
        quiet = set().union(*(self.quiet_values(cycle) for cycle in range(first, last + 1)))
        outcomes = {value & state for value in halt for state in quiet}
        if len(outcomes) > 1:
            accepted = self.fork(f"memory write at {access.start} accepted")
        else:
            accepted = outcomes.pop() == 1
        if not accepted:
            access.kind = "refused"
            return
        access.kind = "written"
        cycle = last + 1
        memory, word, data = access.memory, access.word, access.data
        if memory == ring.NF_RAM:
            self.noise_floor_writes.append(access.start)
            self.settle_sends(last + 1, lambda previous, send: send.nf_init)
            init = self.initialization_near(first, last + 1)
            if init is None:
                self.write_noise_floor(cycle, word, data)
            elif init.start_latest >= 0 and init.start_latest <= first:
                self.write_after_initialization(init, word, data)
            elif self.fork(f"memory write at {access.start} lands after the initialization"):
                self.write_after_initialization(init, word, data)
            return
        self.memory_timeline(memory, word).set(cycle, data)
        candidate = self.slots[(memory & 1) << 8 | word]
        if candidate is not None and memory in (ring.REC_BANK0, ring.REC_BANK1):
            candidate.word = data
        elif candidate is not None:
            candidate.count = data >> 32
            candidate.llr = correlator.signed(data & 0xFFFFFFFF, 32)

    def initialization_near(self, first, last):
        # An initialization whose request or run may meet the write
        for init in reversed(self.initializations):
            if init.arrival.lo > last:
                continue
            if init.start_latest >= 0 and init.end_latest < first:
                continue
            return init
        return None

    def write_after_initialization(self, init, entry, value):
        # The ring waits for the port until the run has written the table
        if init.start_latest >= 0:
            self.write_noise_floor(init.end_latest, entry, value)
        else:
            init.late_writes.append((entry, value))

    def access_end(self, access):
        # A noise-floor read waits while an initialization writes the table
        end = access.start + MEMORY_ACCESS_CYCLES
        if access.immediate:
            return access.start
        if access.memory == ring.NF_RAM and access.kind == "read":
            for init in self.initialization_writes(access.start - 20, end):
                end = max(end, init.end + MEMORY_ACCESS_CYCLES)
        return end

    def read_result(self, access):
        # Value and uncertain bits of the data that a read access returns
        if access is None:
            return 0, 0, 64
        width = ring.MEMORY_WIDTH[access.memory]
        first = access.start - 20
        last = self.access_end(access)
        values = access.timeline.values(first, last)
        if access.memory == ring.NF_RAM:
            for init in self.initialization_writes(first, last):
                values += [init.value, access.timeline.at(init.start_earliest - 1)]
        if None in values:
            return 0, (1 << width) - 1, width
        return values[0], differing_bits(values), width

    def memory_register_read(self, index, cycle, address, access):
        if access is None:
            self.respond(index, ring.frame(ring.RESPONSE, address, 0), ring.FULL_MASK)
            return
        early = cycle < self.access_end(access)

        if address == ring.MEM_STATUS:
            if access.kind == "refused":
                final = ring.MEMORY_REFUSED
                mask = ring.HEADER_MASK | ring.MEMORY_REFUSED | ring.MEMORY_BUSY
            else:
                final = ring.MEMORY_DONE
                mask = ring.HEADER_MASK | 0x7
            if early:
                mask &= ~(final ^ ring.MEMORY_BUSY)
            self.respond(index, ring.frame(ring.RESPONSE, address, final), mask)
            return

        # The read data registers change only when a read succeeds
        holder = access if access.kind == "read" else access.earlier_read
        value, uncertain, width = self.read_result(holder)
        if early and access.kind == "read":
            before, before_uncertain, _ = self.read_result(access.earlier_read)
            uncertain |= before_uncertain | (before ^ value)
        if address == ring.MEM_RDATA_LO:
            mask = ring.HEADER_MASK | (0xFFFFFFFF & ~uncertain)
            self.respond(index, ring.frame(ring.RESPONSE, address, value & 0xFFFFFFFF), mask)
        else:
            high_mask = ((1 << max(width - 32, 0)) - 1) & ~(uncertain >> 32)
            self.respond(index, ring.frame(ring.RESPONSE, address, value >> 32),
                         ring.HEADER_MASK | high_mask)

    def resolve_deferred_reads(self):
        for index, cycle, address in self.deferred_reads:
            first = cycle - SNAPSHOT_BEFORE
            last = cycle + SNAPSHOT_AFTER
            if address == ring.STATUS:
                fields = [(self.init_busy, 0, 1), (self.idle, 1, 1), (self.halted, 2, 1),
                          (self.running, 8, 15), (self.stream_epoch, 16, 0xFFFF)]
                value = 0
                mask = ring.HEADER_MASK
                for timeline, shift, width_mask in fields:
                    if timeline.stable(first, last):
                        value |= (timeline.at(cycle) & width_mask) << shift
                        mask |= width_mask << shift
                    elif timeline is self.stream_epoch:
                        uncertain = differing_bits(timeline.values(first, last))
                        value |= (timeline.at(cycle) & width_mask) << shift
                        mask |= (width_mask & ~uncertain) << shift
                running_field = 0xF << 8
                if not self.running_defined(cycle, first, last):
                    mask &= ~running_field
                for init in self.initializations:
                    if init.end_earliest <= last and first <= init.end_latest:
                        mask &= ~ring.INIT_BUSY
                self.respond(index, ring.frame(ring.RESPONSE, address, value), mask)
                continue
            timeline = {ring.VOID_COUNT: self.void_count, ring.DROP_COUNT: self.drop_count,
                        ring.ACTIVE_COUNT: self.active_count}[address]
            uncertain = differing_bits(timeline.values(first, last))
            mask = ring.HEADER_MASK | (ring.READ_MASK.get(address, 0xFFFFFFFF) & ~uncertain)
            self.respond(index, ring.frame(ring.RESPONSE, address, timeline.at(cycle)), mask)

    def running_defined(self, cycle, first, last):
        # Running lanes are compared in an idle block, and inside an epoch
        # whose lanes all keep their services from its marker to its close.
        if self.idle.stable(first, last) and self.idle.at(cycle):
            return True
        epoch = next((epoch for epoch in reversed(self.epochs) if epoch.marker <= cycle), None)
        if epoch is None or epoch.restart or epoch.marker >= first:
            return False
        if 0 <= epoch.closed <= last or 0 <= epoch.cut <= last:
            return False
        if any(service and service.state == "discarded" for service in epoch.services):
            return False
        return self.running.stable(first, last)

    # ------------------------------------------------------------------
    # Intake and selection
    # ------------------------------------------------------------------

    def offer_presented(self, cycle):
        # The testbench presents each offer from its own cycle or from the
        # cycle after the transfer before it, whichever is later, and holds
        # it until it is taken.
        offers = self.case.offers
        if self.offer_index >= len(offers):
            return None
        offer = offers[self.offer_index]
        if cycle < max(offer.cycle, self.last_transfer + 1):
            return None
        if self.presented[self.offer_index] is None:
            self.presented[self.offer_index] = cycle
        return offer

    def intake(self, offer, cycle, slot):
        if self.slots[slot] is not None or slot in self.pool.allocated:
            self.error(f"candidate at {offer.cycle}: slot {slot} taken at {cycle} is in use")
        candidate = Candidate(offer.word, slot, offer.cycle, offer.label, transferred=cycle)
        self.slots[slot] = candidate
        self.candidates.append(candidate)
        self.taken[self.offer_index] = cycle
        self.offer_index += 1
        self.last_transfer = cycle
        return candidate

    def free(self, slot, cycle):
        candidate = self.slots[slot]
        if candidate is None or not candidate.ended:
            self.error(f"slot {slot} released at {cycle} while its candidate is active")
        elif not all(0 <= other.finished < cycle for other in candidate.services):
            self.error(f"slot {slot} released at {cycle} while a service still holds it")
        self.releases.append((cycle, slot))
        self.slots[slot] = None
        self.active_count.add(cycle + 1, -1)

    def link_step(self, cycle):
        # Statistics unit flags, then the link and the pool, as they stand at
        # the end of the cycle
        marker = self.marker_at(cycle - 1)
        cut = marker and self.previous is not None and self.previous.cut == cycle - 1
        empty = not any(cycle - offset in self.admitted_cycles
                        for offset in range(1, RESULT_WRITE_DELAY + 1))
        transfer = self.transfer_mask is not None
        released = self.flags.step(self.loads.pop(cycle, {}), transfer, self.transfer_mask or set(),
                                   self.shifts.pop(cycle, None), cut or cycle in self.flushes,
                                   self.ends.get(cycle), marker, cut, empty)
        self.transfer_mask = None
        release = self.release_next
        self.release_next = released
        end = self.ends.pop(cycle, None)

        # INIT_BUSY is asked for only when an offer is due in the next
        # cycle, since cand_ready is seen only through a transfer and an
        # initialization whose end moves with the phase forks the run.
        link = self.link
        offer = self.offer_presented(cycle)
        bank = link.slot >> 8
        free_slot = self.pool.free_slot
        offers = self.case.offers
        due = self.offer_index < len(offers) and offers[self.offer_index].cycle <= cycle + 1
        init_busy = self.initialization_busy(cycle) if due else self.init_busy.at(cycle)
        taken, record_grant, clear_grant, occupy = link.step(
            offer is not None, self.pool, self.record_reads.pop(cycle, None),
            self.llr_requests.pop(cycle, None), init_busy)
        if record_grant:
            self.memory_timeline(ring.REC_BANK0 + bank, link.slot & 255).set(cycle, link.candidate.word)
        if clear_grant:
            self.memory_timeline(ring.LLR_BANK0 + bank, link.slot & 255).set(cycle, 0)
        occupied = None
        if occupy:
            occupied = link.slot
            link.candidate.occupied = cycle
            self.active_count.add(cycle + 1, 1)
        if taken:
            link.slot = free_slot
            link.candidate = self.intake(offer, cycle, free_slot)
        if release is not None:
            self.free(release, cycle)
        self.pool.clock(occupied, release, None if end is None else end[0])

    def link_busy(self):
        link = self.link
        return (link.record_request or link.clear_request or self.release_next is not None
                or bool(self.flags.next_release or self.flags.current_release))

    def marker_at(self, cycle):
        case = self.case
        return 0 <= cycle < len(case.valid) and bool(case.valid[cycle] and case.marker[cycle])

    # ------------------------------------------------------------------
    # Selection and loading
    # ------------------------------------------------------------------

    def selection_step(self, cycle):
        selector = self.selector
        abort = self.marker_at(cycle - 1)
        epoch = self.current
        marker_cycle = cycle - epoch.marker if epoch is not None else None
        start = (marker_cycle == SELECTION_CYCLE and not self.halt_at(cycle)
                 and not self.initialization_busy(cycle))
        selecting = selector.selecting
        launch = (start or selector.pending) and not selecting
        passed = marker_cycle is None or marker_cycle > SELECTION_CYCLE
        launch_cut = selector.pending and not passed
        self.loader_step(cycle, abort, launch and not launch_cut, selecting)

        # Served flags of the epoch that runs, kept through a cut pass
        if self.marker_at(cycle - 2) and not selector.cut_pass:
            self.served_slots = self.started_slots(cycle - 2)

        if launch:
            selector.snapshot = sorted(self.pool.active)
        cut_enable = launch or (abort and selecting and not selector.second_pass)
        pass_done = False
        if abort and selector.second_pass:
            selector.state = Selector.IDLE
        elif selector.state == Selector.IDLE:
            if launch:
                if self.pointer != selector.pointer:
                    self.error(f"selection at {cycle}: pointer {selector.pointer}, expected {self.pointer}")
                selector.launch(selector.snapshot, set(self.served_slots))
                selector.launched = cycle
                self.select(cycle, set(selector.snapshot), selector.served)
                if launch_cut:
                    self.drop_selection(cycle)
                    self.selection_lanes = None
        elif selector.state == Selector.ISSUE:
            selector.state = Selector.WAIT
        elif selector.state == Selector.WAIT:
            selector.state = Selector.DECIDE
        else:
            cut_pass = selector.cut_pass
            pass_done = selector.decide(abort)
            if pass_done and cut_pass:
                self.served_slots = self.started_slots(cycle - 1)
            if not selector.selecting and not abort and not cut_pass and self.selection_lanes is not None:
                if selector.selected[:selector.count] != self.selection_lanes:
                    self.error(f"selection from {selector.launched}: search takes "
                               f"{selector.selected[:selector.count]}, expected {self.selection_lanes}")
                self.selection_lanes = None

        if cut_enable or pass_done:
            selector.cut_pass = launch_cut if launch else not pass_done
        if start or selector.pending:
            selector.pending = selecting

        # A selection or loading keeps the block busy even when it takes nothing
        busy = selector.selecting or self.loader.state != Loader.IDLE
        if busy != self.selection_busy:
            self.selection_busy = busy
            if self.busy_services == 0:
                self.idle.set(cycle, 0 if busy else 1)

    def started_slots(self, cycle):
        epoch = next((epoch for epoch in reversed(self.epochs) if epoch.marker <= cycle), None)
        if epoch is None:
            return set()
        return {service.candidate.slot for service in epoch.services if service}

    def loader_step(self, cycle, abort, load_start, selecting):
        loader = self.loader
        selector = self.selector
        if loader.strobe is not None and not abort:
            lane, slot = loader.strobe
            self.loads[cycle][lane] = slot
        loader.strobe = None
        if loader.state == Loader.READ:
            self.record_reads[cycle] = selector.selected[loader.lane] >> 8
        if loader.state == Loader.SEND and not abort:
            loader.strobe = (loader.lane, selector.selected[loader.lane])
        if abort:
            loader.state = Loader.IDLE
            return

        if loader.state == Loader.IDLE:
            if load_start:
                loader.state = Loader.WAIT_SLOT
                loader.lane = 0
                loader.epoch_number = self.epoch_number or 0
        elif loader.state == Loader.WAIT_SLOT:
            if loader.lane < selector.count:
                loader.state = Loader.READ
            elif not selecting:
                loader.state = Loader.IDLE
        elif loader.state == Loader.READ:
            # Read wait, capture, code step, 16 multiply steps, phase and chip sums
            candidate = self.slots[selector.selected[loader.lane]]
            loader.corrections = reduce_corrections(candidate.word, loader.epoch_number)
            loader.state = Loader.BUSY
            loader.remaining = 22
        elif loader.state == Loader.BUSY:
            loader.remaining -= 1
            if loader.remaining == 0:
                loader.state = Loader.REDUCE
        elif loader.state == Loader.REDUCE:
            if loader.corrections == 0:
                loader.state = Loader.SEND
            else:
                loader.corrections -= 1
        else:
            loader.state = Loader.WAIT_SLOT
            loader.lane += 1

    def select(self, cycle, snapshot, served):
        epoch = self.current
        epoch.selected = True
        order = [(self.pointer + offset) % SLOTS for offset in range(SLOTS)]
        active = [slot for slot in order if slot in snapshot]
        first_pass = [slot for slot in active if slot not in served][:self.lanes]
        second_pass = [slot for slot in active if slot in served][:self.lanes - len(first_pass)]
        if first_pass:
            self.pointer = (first_pass[-1] + 1) % SLOTS
        services = [None] * self.lanes
        for lane, slot in enumerate(first_pass + second_pass):
            candidate = self.slots[slot]
            services[lane] = Service(candidate, lane, cycle)
            candidate.services.append(services[lane])
        self.next_services = services
        self.selection_lanes = first_pass + second_pass
        count = len(first_pass) + len(second_pass)
        if count:
            self.busy_services += count
            self.idle.set(cycle, 0)

    def finish(self, service, cycle, state):
        service.state = state
        service.finished = cycle
        self.busy_services -= 1
        if self.busy_services == 0 and not self.selection_busy:
            self.idle.set(cycle + 1, 1)

    def prefetch(self, cycle):
        epoch = self.current
        configuration = epoch.configuration

        # LLR words are read one lane a cycle from the cycle after next, in
        # lane order, for the lanes that started and are not discarded
        started = {service.lane for service in epoch.services if service}
        self.transfer_mask = started
        if not epoch.restart:
            flags = self.flags
            issue = cycle + 1
            for lane in sorted((flags.next_valid & started) - flags.next_discard):
                while issue - 2 in self.admitted_cycles or issue - 4 in self.admitted_cycles:
                    issue += 1
                self.llr_requests[issue + 1] = flags.next_slot[lane] >> 8
                issue += 1
        for service in epoch.services:
            if service is None or service.state != "running":
                continue
            candidate = service.candidate
            service.llr = candidate.llr
            service.count = candidate.count
            service.noise_floor = self.noise_floors[candidate.entry]
            service.y = (candidate.llr << 8) - configuration.k2 * service.noise_floor

    # ------------------------------------------------------------------
    # Sample port
    # ------------------------------------------------------------------

    def marker(self, cycle, word):
        if self.current is not None and self.current.closed < 0:
            self.cut(self.current, cycle)
        if self.chain is not None and self.chain.deadline < 0:
            self.chain.deadline = cycle + DEADLINE_CYCLE

        # The configuration latched here and a restart that has crossed
        # one cycle earlier
        self.settle_sends(cycle + 1, lambda previous, send: send.restart or send.nf_init
                          or latched(previous) != latched(send.registers))
        armed = False
        for arrival in list(self.restart_arrivals):
            if self.arrived(arrival, cycle):
                self.restart_arrivals.remove(arrival)
                armed = True
        self.restart_armed = armed
        restart = self.restart_armed and self.epoch_number is not None
        if self.epoch_number is None or self.restart_armed:
            self.epoch_number = 0
        else:
            self.epoch_number = (self.epoch_number + 1) % EPOCH_NUMBERS
            if self.epoch_number == 0 and self.active_count.at(cycle):
                self.refuse(29, f"marker at {cycle}: E wraps with candidates active")
        self.restart_armed = False
        self.stream_epoch.set(cycle, self.epoch_number)

        services = self.next_services or [None] * self.lanes
        self.next_services = None
        epoch = Epoch(self.epoch_number, cycle, Configuration(self.compute_registers), services, restart)
        for service in services:
            if service is None:
                continue
            service.epoch = epoch
            if service.state == "discarded":
                continue
            service.state = "running"
        self.running.set(cycle, sum(1 for service in services if service))
        self.previous = self.current
        self.current = epoch
        self.epochs.append(epoch)
        epoch.groups.append(word)

    def cut(self, epoch, cycle):
        # Results of the epoch before are admitted up to the cycle of the
        # marker, so its services are settled after that cycle's chain step.
        epoch.cut = cycle
        offset = cycle - epoch.marker
        if self.chain is not None and self.chain.deadline > cycle:
            self.chain.deadline = cycle
        if offset < CONTEXT_CYCLE:
            self.drop_selection(cycle)
        self.pending_cut = epoch
        self.running.set(cycle, 0)

    def settle_cut(self, cycle):
        epoch = self.pending_cut
        if epoch is None:
            return
        self.pending_cut = None
        for service in epoch.services:
            if service is None:
                continue
            if service.state == "discarded":
                self.finish(service, cycle, "discarded")
                continue
            self.void_count.add(cycle, 1)
            self.finish(service, cycle, "void")

    def drop_selection(self, cycle):
        # A cut before every context is complete starts the next epoch
        # without services. The candidates taken stay active.
        for service in self.next_services or []:
            if service is not None:
                self.finish(service, cycle, "dropped")
        self.next_services = None

    def group(self, cycle, word):
        epoch = self.current
        if epoch is None or epoch.closed >= 0:
            self.drop_count.add(cycle, 1)
            return
        epoch.groups.append(word)
        if len(epoch.groups) == correlator.EPOCH_GROUPS:
            epoch.closed = cycle
            epoch.chain_start = cycle + CHAIN_DELAY
            epoch.position = self.lanes - 1
            self.chain = epoch
            self.running.set(cycle, 0)

    # ------------------------------------------------------------------
    # Result chain and statistics
    # ------------------------------------------------------------------

    def chain_step(self, cycle):
        epoch = self.chain
        if epoch is None or epoch.position < 0:
            return
        if epoch.deadline >= 0 and cycle > epoch.deadline:
            self.last_activity = cycle
            self.flushes.add(cycle)
            for position in range(epoch.position, -1, -1):
                service = epoch.services[position]
                if service is None:
                    continue
                if service.state == "discarded":
                    self.finish(service, cycle, "discarded")
                else:
                    self.void_count.add(cycle, 1)
                    self.finish(service, cycle, "void")
            epoch.position = -1
            return
        if cycle < epoch.chain_start:
            return
        self.last_activity = cycle

        service = epoch.services[epoch.position]
        position = epoch.position
        if service is None:
            epoch.position -= 1
        elif service.state == "discarded":
            self.finish(service, cycle, "discarded")
            epoch.position -= 1
        elif epoch.restart:
            self.void_count.add(cycle, 1)
            self.finish(service, cycle, "void")
            epoch.position -= 1
        else:
            while self.admissions and self.admissions[0] < cycle - IN_FLIGHT_WINDOW:
                self.admissions.popleft()
            if len(self.queue) + len(self.admissions) < self.lanes:
                self.admit(epoch, service, cycle)
                epoch.position -= 1
        if epoch.position != position:
            self.shifts[cycle] = position

    def admit(self, epoch, service, cycle):
        self.admissions.append(cycle)
        self.admitted_cycles.add(cycle)
        self.llr_requests[cycle + RESULT_WRITE_DELAY] = service.candidate.slot >> 8
        configuration = epoch.configuration
        candidate = service.candidate
        sums = correlator.correlate(
            epoch.groups, candidate.step, correlator.code_phase(candidate.word, epoch.number),
            gold_code.prn_chips(candidate.word >> 46), gold_code.noise_chips(configuration.noise_code))
        prompt = correlator.power(sums[0], sums[1], configuration.shift)
        noise = correlator.power(sums[2], sums[3], configuration.shift)
        y = service.y + configuration.k1 * prompt
        llr = correlator.saturate(y >> 8, 32)
        count = (service.count + 1) & 0xFFFF

        entry = candidate.entry
        before = self.noise_floors[entry]
        after = correlator.noise_floor_update(before, noise)
        self.write_noise_floor(cycle, entry, after)
        self.noise_log[entry].append((cycle, noise, before, after))

        candidate.llr = llr
        candidate.count = count
        self.write_llr_word(cycle, candidate)

        outcome = 0
        if llr >= configuration.upper:
            outcome = ACCEPT
        elif llr <= configuration.lower:
            outcome = REJECT
        elif count >= configuration.dwell:
            outcome = MAXIMUM_DWELL
        service.result = (sums, prompt, noise, llr, count, outcome)

        if outcome:
            candidate.ended = True
            self.ends[cycle + RESULT_WRITE_DELAY] = (candidate.slot, service.lane)
            word = (candidate.tag << 52 | outcome << 50 | count << 32 | (llr & 0xFFFFFFFF))
            self.writes[cycle + VERDICT_DELAY].append((epoch, word, candidate))
            for later in candidate.services:
                if later is not service and later.state in ("pending", "running"):
                    later.state = "discarded"
        self.finish(service, cycle, "admitted")

    def output(self, cycle, ready):
        if not self.queue:
            return
        self.last_activity = cycle
        epoch, word, candidate = self.queue[0]
        if epoch.first_verdict < 0:
            epoch.first_verdict = cycle
        if not ready:
            return
        self.queue.popleft()
        if epoch.first_transfer < 0:
            epoch.first_transfer = cycle
        epoch.verdicts += 1
        self.verdicts.append((epoch.closed, word, cycle, candidate))

    # ------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------

    def frame_entries(self):
        # The testbench presents frames in file order, each at the first
        # ring drive point at or after its cycle and two ring cycles after
        # the one before.
        first = last = None
        for index, operation in enumerate(self.case.ring):
            if operation.cycle is None:
                continue
            lo = operation.cycle + FRAME_ENTRY[0]
            hi = operation.cycle + FRAME_ENTRY[1]
            if first is not None:
                lo = max(lo, first + FRAME_SPACING[0])
                hi = max(hi, last + FRAME_SPACING[1])
            self.entries[index] = (lo, hi)
            first, last = lo, hi

    def start_after_reset(self, release=0, restart=False):
        # A compute reset sends the ring registers again, and the
        # initialization that follows starts with that transfer.
        self.compute_registers = dict(ring.CONFIGURATION_DEFAULTS)
        self.link.ready = False
        registers = {address: self.registers[address] for address in ring.CONFIGURATION_DEFAULTS}
        lo, hi = RESET_CONFIG_ARRIVAL
        arrival = Arrival("configuration after the reset", release + lo, release + hi)
        self.sends.append(Send(arrival, registers, restart=restart, requested=release))
        self.all_sends.append(self.sends[-1])
        self.last_send = self.sends[-1]
        init = Initialization(release, registers[ring.NF_START], arrival, busy_from=0)
        self.initializations.append(init)
        self.pending_init = init
        self.init_busy.set(release - 1, 1)

    def compute_reset(self, cycle):
        # Everything behind rst_n returns to its reset state. The SRAMs
        # keep their words, and the ring side keeps its registers and any
        # command that it has not yet sent.
        self.release = cycle + RESET_CYCLES
        restart = False
        for send in self.all_sends:
            if not send.restart or send.arrival.hi + COMMAND_HOLD < cycle:
                continue
            if send.arrival.lo >= cycle:
                restart = True
            else:
                # A request stays up until the ring side has seen the
                # acknowledge, so a command taken just before the reset
                # can be taken again after it.
                restart = restart or not self.fork(f"{send.arrival.label} RESTART taken only "
                                                   f"before the compute reset")
        self.sends = []
        self.restart_arrivals = []
        self.restart_armed = False
        self.epoch_number = None
        self.pointer = 0
        self.slots = [None] * SLOTS
        self.current = None
        self.previous = None
        self.chain = None
        self.next_services = None
        self.pending_cut = None
        self.queue.clear()
        self.writes.clear()
        self.admissions.clear()
        self.busy_services = 0
        for epoch in self.epochs:
            for service in epoch.services:
                if service is not None and service.state in ("pending", "running"):
                    service.state = "reset"
                    service.finished = cycle

        # Pool, link, selection, loading and the release flags
        self.pool = SlotPool()
        self.link = CandidateLink()
        self.selector = Selector(self.lanes)
        self.loader = Loader()
        self.flags = ReleaseFlags(self.lanes)
        self.served_slots = set()
        self.selection_lanes = None
        self.record_reads = {}
        self.llr_requests = {}
        self.loads = collections.defaultdict(dict)
        self.shifts = {}
        self.flushes = set()
        self.ends = {}
        self.admitted_cycles = set()
        self.transfer_mask = None
        self.release_next = None

        # An initialization that has not ended stops here
        self.initializations = [init for init in self.initializations
                                if 0 <= init.start_latest and init.end_latest < cycle]

        # Compute-side values seen over the ring
        for timeline, value in ((self.void_count, 0), (self.drop_count, 0), (self.active_count, 0),
                                (self.stream_epoch, 0), (self.running, 0), (self.idle, 1),
                                (self.halted, 0)):
            timeline.restart(cycle, value)
        self.start_after_reset(self.release, restart)
        self.init_busy.restart(cycle, 1)
        self.halted.set(self.release + RESET_CONFIG_ARRIVAL[0], self.registers[ring.CONTROL] & 1)
        self.last_activity = self.release

    def take_group(self, cycle):
        if self.release is None or cycle - self.release > RESET_IGNORED_GROUPS:
            return True
        if cycle - self.release < RESET_IGNORED_GROUPS:
            return False
        return self.fork(f"group of cycle {cycle - self.release} after the reset taken")

    def run(self, drain_limit=20000):
        case = self.case
        operations = collections.defaultdict(list)
        self.frame_entries()
        for index, operation in enumerate(case.ring):
            if operation.cycle is None:
                self.ring_operation(index, None)
            else:
                operations[operation.cycle].append(index)
        if self.reset_start:
            self.start_after_reset()
        self.initial_registers = dict(self.compute_registers)

        length = len(case.valid)
        resets = [] if self.reset_cycle is None else [self.reset_cycle + RESET_CYCLES]
        inputs_end = max([offer.cycle for offer in case.offers]
                         + [operation.cycle for operation in case.ring if operation.cycle is not None]
                         + resets + [0])
        cycle = 0
        while cycle < length + drain_limit:
            in_stream = cycle < length
            self.current_cycle = cycle
            for index in operations.get(cycle, ()):
                self.ring_operation(index, cycle)
            if cycle == self.reset_cycle:
                self.compute_reset(cycle)
            if self.reset_cycle is not None and self.reset_cycle <= cycle < self.release:
                if self.events.pop(cycle, None):
                    self.error(f"an indirect access reaches the compute side at {cycle}, "
                               f"inside the compute reset")
                cycle += 1
                continue
            self.apply_sends(cycle, decide=False)
            for event in self.events.pop(cycle, ()):
                event(cycle)
            self.initialization_step(cycle)

            epoch = self.current
            if epoch is not None and cycle == epoch.marker + SELECTION_CYCLE and epoch.cut < 0:
                self.prefetch(cycle)
            self.selection_step(cycle)

            if cycle in self.writes:
                self.queue.extend(self.writes.pop(cycle))

            if in_stream and case.valid[cycle] and self.take_group(cycle):
                if case.marker[cycle]:
                    self.marker(cycle, case.data[cycle])
                else:
                    self.group(cycle, case.data[cycle])

            self.chain_step(cycle)
            self.settle_cut(cycle)
            self.output(cycle, case.ready[cycle] if in_stream else 1)
            self.link_step(cycle)
            cycle += 1
            if not in_stream and not self.queue and not self.writes and cycle > self.last_activity + 20:
                waiting = (cycle <= inputs_end or self.events or self.sends
                           or (self.pending_init is not None and self.idle.at(cycle))
                           or self.offer_index < len(case.offers) or self.link_busy())
                if (self.chain is None or self.chain.position < 0) and not waiting:
                    break

        self.length = length
        self.drain = max(cycle - length, 0) + DRAIN_MARGIN
        if self.offer_index < len(case.offers):
            self.error(f"{len(case.offers) - self.offer_index} candidates are never taken")
        for read in self.memory_reads:
            self.memory_register_read(*read)
        self.resolve_deferred_reads()
        self.transfers = list(self.taken)
        return self


# ------------------------------------------------------------------
# Variants of a case
# ------------------------------------------------------------------

def outcome(model):
    transfers = tuple(getattr(model, "transfers", ()) or ())
    return (tuple((closed, word) for closed, word, _, _ in model.verdicts), tuple(model.responses),
            model.void_count.at(10 ** 9), model.drop_count.at(10 ** 9), transfers)


def explore(case):
    # Every decision that depends on an arrival inside its window runs
    # both ways. Variants that the ports cannot tell apart are merged.
    pending = [[]]
    runs = []
    while pending:
        choices = pending.pop(0)
        model = Verifier(case, choices).run()
        runs.append(model)
        for index in range(len(choices), len(model.decisions)):
            pending.append([value for _, value in model.decisions[:index]] + [True])
        if len(runs) > RUN_LIMIT:
            break
    variants = []
    seen = {}
    for model in runs:
        key = outcome(model)
        if key in seen:
            kept = seen[key]
            kept.drain = max(kept.drain, model.drain)
            kept.merged.append(model)
            continue
        model.merged = [model]
        seen[key] = model
        variants.append(model)
    errors = [text for model in runs for text in model.errors]
    if len(runs) > RUN_LIMIT or len(variants) > VARIANT_LIMIT:
        errors.append(f"{len(variants)} variants from {len(runs)} runs, more than {VARIANT_LIMIT}: "
                      f"split the case into a chain")
    return variants, sorted(set(errors), key=errors.index)

