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

# Margins around events whose exact cycle the specification leaves open
OFFER_MARGIN = 24
TRANSFER_CYCLES = 200
SNAPSHOT_BEFORE = 150
SNAPSHOT_AFTER = 60
MEMORY_ACCESS_CYCLES = 300
INIT_CYCLES = 700
INIT_WRITES = 256
SLEW_MARGIN = 16
DRAIN_MARGIN = 100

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

    def stable(self, first, last):
        return all(not first < when <= last for when, _ in self.changes[1:])


# ------------------------------------------------------------------
# Candidates, services and epochs
# ------------------------------------------------------------------

@dataclasses.dataclass(eq=False)
class Candidate:
    word: int
    slot: int
    offered: int
    label: str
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
class Initialization:
    requested: int
    value: int
    start_earliest: int = -1
    start_latest: int = -1
    end_earliest: int = -1
    end_latest: int = -1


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


# ------------------------------------------------------------------
# Block model
# ------------------------------------------------------------------

class Verifier:
    def __init__(self, case):
        self.case = case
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
        self.frees = []
        self.memory = {}
        self.memory_pending = None
        self.memory_command = -10 ** 9
        self.responses = [None] * len(case.ring)
        self.deferred_reads = []
        self.busy_services = 0
        self.last_activity = 0
        self.noise_log = collections.defaultdict(list)
        self.config_writes = []
        self.halt_writes = []
        self.restart_writes = []
        self.initializations = []
        self.pending_init = None
        self.noise_floor_writes = []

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

    # ------------------------------------------------------------------
    # Memory contents
    # ------------------------------------------------------------------

    def memory_timeline(self, memory, word):
        key = (memory, word)
        if key not in self.memory:
            self.memory[key] = Timeline(None)
        return self.memory[key]

    def write_record(self, cycle, candidate):
        bank = candidate.slot >> 8
        word = candidate.slot & 255
        self.memory_timeline(ring.REC_BANK0 + bank, word).set(cycle, candidate.word)
        self.write_llr_word(cycle, candidate)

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
            if address == ring.MEM_COMMAND and stamp - self.memory_command < MEMORY_ACCESS_CYCLES:
                self.error(f"ring entry {index}: memory command while the last one may be busy")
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
            self.memory_register_read(index, stamp, address)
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
            if not pre_stream:
                self.config_writes.append(cycle)
            if address == ring.CONTROL:
                self.halted.set(cycle, data & 1)
                if not pre_stream:
                    self.halt_writes.append(cycle)
        elif address == ring.COMMAND:
            if not pre_stream:
                self.config_writes.append(cycle)
            if data & 1:
                self.restart_armed = True
                if not pre_stream:
                    self.restart_writes.append(cycle)
            if data & 2:
                self.noise_floor_init(cycle, pre_stream)
        elif address in (ring.MEM_ADDR, ring.MEM_WDATA_LO, ring.MEM_WDATA_HI):
            self.registers[address] = data
        elif address == ring.MEM_COMMAND:
            self.memory_command = cycle
            if data & 2:
                self.memory_write(cycle)
            elif data & 1:
                self.memory_read(cycle)

    def noise_floor_init(self, cycle, pre_stream):
        value = self.registers[ring.NF_START]
        if pre_stream:
            self.noise_floors = [value] * ENTRIES
            for entry in range(ENTRIES):
                self.memory_timeline(ring.NF_RAM, entry).set(-1, value)
            return
        if self.pending_init is not None:
            self.error(f"NF_INIT at {cycle}: the initialization requested at "
                       f"{self.pending_init.requested} has not started")
        self.pending_init = Initialization(cycle, value)
        self.initializations.append(self.pending_init)
        self.init_busy.set(cycle, 1)

    def initialization_step(self, cycle):
        # The table is written once no lane is running or loaded and no result
        # is held. The run starts between the first idle cycle after the command
        # and the first one after the latest transfer, so its end is left open
        # until INIT_CYCLES - TRANSFER_CYCLES after that latest start.
        init = self.pending_init
        if init is None or not self.idle.at(cycle):
            return
        if init.start_earliest < 0:
            init.start_earliest = cycle
            init.end_earliest = cycle + INIT_WRITES
            for entry in range(ENTRIES):
                self.write_noise_floor(cycle, entry, init.value)
        if cycle >= init.requested + TRANSFER_CYCLES:
            init.start_latest = cycle
            init.end_latest = cycle + INIT_CYCLES - TRANSFER_CYCLES
            self.init_busy.set(init.end_latest, 0)
            self.pending_init = None

    def initialization_overlaps(self, first, last):
        for init in self.initializations:
            end = init.end_latest if init.end_latest >= 0 else 10 ** 9
            if first <= end and init.requested <= last:
                return init
        return None

    def memory_select(self):
        address = self.registers[ring.MEM_ADDR]
        return (address >> 8) & 7, address & 255

    def memory_read(self, cycle):
        memory, word = self.memory_select()
        self.memory_pending = (cycle, "read", memory, word)
        if memory not in ring.MEMORY_WIDTH:
            self.memory_pending = (cycle, "refused", memory, word)
            return
        timeline = self.memory_timeline(memory, word)
        self.memory_pending += (timeline,)

    def memory_write(self, cycle):
        memory, word = self.memory_select()
        if memory not in ring.MEMORY_WIDTH:
            self.memory_pending = (cycle, "refused", memory, word)
            return
        first = cycle - TRANSFER_CYCLES
        last = cycle + MEMORY_ACCESS_CYCLES
        if not self.halted.stable(first, last):
            self.error(f"memory write at {cycle}: HALT changes while it may be served")
        if self.halted.at(cycle) and not self.idle.stable(cycle - 20, last):
            self.error(f"memory write at {cycle}: IDLE changes while it may be served")
        accepted = self.halted.at(cycle) == 1 and self.idle.at(cycle) == 1
        if not accepted:
            self.memory_pending = (cycle, "refused", memory, word)
            return
        width = ring.MEMORY_WIDTH[memory]
        data = (self.registers[ring.MEM_WDATA_HI] << 32 | self.registers[ring.MEM_WDATA_LO])
        data &= (1 << width) - 1
        if memory == ring.NF_RAM:
            self.noise_floor_writes.append(cycle)
            self.write_noise_floor(cycle, word, data)
        else:
            slot = (memory & 1) << 8 | word
            if self.slots[slot] is not None:
                self.error(f"memory write at {cycle}: slot {slot} is in use")
            self.memory_timeline(memory, word).set(cycle, data)
        self.memory_pending = (cycle, "written", memory, word)

    def memory_register_read(self, index, cycle, address):
        pending = self.memory_pending
        if pending is None:
            self.respond(index, ring.frame(ring.RESPONSE, address, 0), ring.FULL_MASK)
            return
        start, kind, memory = pending[0], pending[1], pending[2]
        if cycle - start < MEMORY_ACCESS_CYCLES:
            self.error(f"ring entry {index}: memory result read too early")
        if address == ring.MEM_STATUS:
            if kind == "refused":
                self.respond(index, ring.frame(ring.RESPONSE, address, ring.MEMORY_REFUSED),
                             ring.HEADER_MASK | ring.MEMORY_REFUSED | ring.MEMORY_BUSY)
            else:
                self.respond(index, ring.frame(ring.RESPONSE, address, ring.MEMORY_DONE),
                             ring.HEADER_MASK | 0x7)
            return
        if kind != "read":
            self.error(f"ring entry {index}: read data after a {kind} access is not specified")
            self.respond(index, 0, 0)
            return
        timeline = pending[4]
        if not timeline.stable(start - 20, start + MEMORY_ACCESS_CYCLES):
            self.error(f"ring entry {index}: memory word changes while the read may be served")
        window = (start - 20, start + MEMORY_ACCESS_CYCLES)
        if memory == ring.NF_RAM and self.initialization_overlaps(*window):
            self.error(f"ring entry {index}: noise-floor read while an initialization may write")
        value = timeline.at(start)
        if value is None:
            self.error(f"ring entry {index}: memory {memory} word {pending[3]} was never written")
            value = 0
        width = ring.MEMORY_WIDTH[memory]
        if address == ring.MEM_RDATA_LO:
            self.respond(index, ring.frame(ring.RESPONSE, address, value & 0xFFFFFFFF), ring.FULL_MASK)
        else:
            high_mask = (1 << max(width - 32, 0)) - 1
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
                        self.error(f"ring entry {index}: STATUS read while E changes")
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
            if not timeline.stable(first, last):
                self.error(f"ring entry {index}: register 0x{address:02X} changes near its read")
            mask = ring.HEADER_MASK | ring.READ_MASK.get(address, 0xFFFFFFFF)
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

    def intake(self, offer):
        cycle = offer.cycle
        slot = self.slots.index(None)
        candidate = Candidate(offer.word, slot, cycle, offer.label)
        self.slots[slot] = candidate
        self.candidates.append(candidate)
        self.active_count.add(cycle, 1)
        self.write_record(cycle, candidate)

    def free(self, candidate, cycle):
        self.frees.append((cycle, candidate.slot))
        self.slots[candidate.slot] = None
        self.active_count.add(cycle, -1)

    def select(self, cycle):
        epoch = self.current
        served = {service.candidate.slot for service in epoch.services if service}
        order = [(self.pointer + offset) % SLOTS for offset in range(SLOTS)]
        active = [slot for slot in order
                  if self.slots[slot] is not None and not self.slots[slot].ended]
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
        count = len(first_pass) + len(second_pass)
        if count:
            self.busy_services += count
            self.idle.set(cycle, 0)

    def finish(self, service, cycle, state):
        service.state = state
        service.finished = cycle
        self.busy_services -= 1
        if self.busy_services == 0:
            self.idle.set(cycle + 1, 1)
        candidate = service.candidate
        if candidate.ended and self.slots[candidate.slot] is candidate:
            if all(other.finished >= 0 for other in candidate.services):
                self.free(candidate, cycle + VERDICT_DELAY)

    def prefetch(self, cycle):
        epoch = self.current
        configuration = epoch.configuration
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

        restart = self.restart_armed and self.epoch_number is not None
        if self.epoch_number is None or self.restart_armed:
            self.epoch_number = 0
        else:
            self.epoch_number = (self.epoch_number + 1) & 0xFFFF
        self.restart_armed = False
        self.stream_epoch.set(cycle, self.epoch_number)

        services = self.next_services or [None] * self.lanes
        self.next_services = None
        epoch = Epoch(self.epoch_number, cycle, Configuration(self.registers), services, restart)
        for service in services:
            if service is None:
                continue
            service.epoch = epoch
            if service.state == "discarded":
                if restart:
                    self.error(f"epoch at {cycle}: a discarded service in a restarted epoch")
                continue
            service.state = "running"
        self.running.set(cycle, sum(1 for service in services if service))
        self.previous = self.current
        self.current = epoch
        self.epochs.append(epoch)
        epoch.groups.append(word)

    def cut(self, epoch, cycle):
        epoch.cut = cycle
        offset = cycle - epoch.marker
        if SELECTION_CYCLE <= offset <= CONTEXT_CYCLE:
            self.drop_unfinished_contexts(epoch, cycle, offset)
        if offset <= DEADLINE_CYCLE + 1:
            self.error(f"epoch at {epoch.marker}: cut at cycle {offset}, before the results deadline")
        for service in epoch.services:
            if service is None:
                continue
            if service.state == "discarded":
                self.error(f"epoch at {epoch.marker}: a discarded service in a cut epoch")
                self.finish(service, cycle, "discarded")
                continue
            self.void_count.add(cycle, 1)
            self.finish(service, cycle, "void")
        self.running.set(cycle, 0)

    def drop_unfinished_contexts(self, epoch, cycle, offset):
        # A cut while contexts are built is defined only where no context can
        # be complete: a lane slews four chips a cycle from the selection on.
        # The selected candidates then stay active for a later selection.
        services = [service for service in self.next_services or [] if service]
        if not services or self.restart_armed:
            self.error(f"epoch at {epoch.marker}: cut at cycle {offset}, between selection and context completion")
            return
        for service in services:
            chip = correlator.code_phase(service.candidate.word, epoch.number + 1) >> 32
            if offset + SLEW_MARGIN >= SELECTION_CYCLE + -(-chip // 4):
                self.error(f"epoch at {epoch.marker}: cut at cycle {offset}, when the context of lane "
                           f"{service.lane} ({chip} chips) may be complete")
        for service in services:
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
        if epoch is None or cycle < epoch.chain_start or epoch.position < 0:
            return
        self.last_activity = cycle

        if epoch.deadline >= 0 and cycle > epoch.deadline:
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

        service = epoch.services[epoch.position]
        if service is None:
            epoch.position -= 1
        elif service.state == "discarded":
            if epoch.restart:
                self.error(f"epoch at {epoch.marker}: a discarded service in a restarted epoch")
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

    def admit(self, epoch, service, cycle):
        self.admissions.append(cycle)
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

    def run(self, drain_limit=20000):
        case = self.case
        offers = collections.defaultdict(list)
        for offer in case.offers:
            offers[offer.cycle].append(offer)
        operations = collections.defaultdict(list)
        for index, operation in enumerate(case.ring):
            if operation.cycle is None:
                self.ring_operation(index, None)
            else:
                operations[operation.cycle].append(index)

        length = len(case.valid)
        cycle = 0
        while cycle < length + drain_limit:
            in_stream = cycle < length
            for index in operations.get(cycle, ()):
                self.ring_operation(index, cycle)
            self.initialization_step(cycle)
            for offer in offers.get(cycle, ()):
                self.intake(offer)

            epoch = self.current
            if epoch is not None and cycle == epoch.marker + SELECTION_CYCLE and epoch.cut < 0:
                self.prefetch(cycle)
                if not self.registers[ring.CONTROL] & 1 and not self.init_busy.at(cycle):
                    self.select(cycle)

            if cycle in self.writes:
                self.queue.extend(self.writes.pop(cycle))

            if in_stream and case.valid[cycle]:
                if case.marker[cycle]:
                    self.marker(cycle, case.data[cycle])
                else:
                    self.group(cycle, case.data[cycle])

            self.chain_step(cycle)
            self.output(cycle, case.ready[cycle] if in_stream else 1)
            cycle += 1
            if not in_stream and not self.queue and not self.writes and cycle > self.last_activity + 20:
                if self.chain is None or self.chain.position < 0:
                    break

        self.length = length
        self.drain = max(cycle - length, 0) + DRAIN_MARGIN
        self.resolve_deferred_reads()
        self.check_rules()
        return self

    # ------------------------------------------------------------------
    # Cases whose outcome the specification does not fix
    # ------------------------------------------------------------------

    def check_rules(self):
        markers = [epoch.marker for epoch in self.epochs]
        selections = [marker + SELECTION_CYCLE for marker in markers]

        for offer in self.case.offers:
            cycle = offer.cycle
            if cycle >= self.length:
                self.error(f"candidate at {cycle}: offered after the stream")
            for selection in selections:
                if abs(selection - cycle) <= OFFER_MARGIN:
                    self.error(f"candidate at {cycle}: too close to the selection at {selection}")
            for free_cycle, slot in self.frees:
                if abs(free_cycle - cycle) <= OFFER_MARGIN + 16:
                    self.error(f"candidate at {cycle}: slot {slot} is freed at {free_cycle}")

        for init in self.initializations:
            if init.end_latest < 0:
                self.error(f"NF_INIT at {init.requested}: the initialization never starts")
                continue
            for selection in selections:
                if (init.end_earliest - 1 <= selection <= init.end_latest + 1
                        and self.active_count.at(selection)):
                    self.error(f"NF_INIT at {init.requested}: selection at {selection} may see "
                               f"the initialization running or ended")
            for offer in self.case.offers:
                if init.requested - OFFER_MARGIN <= offer.cycle <= init.end_latest:
                    self.error(f"candidate at {offer.cycle}: offered during a noise-floor "
                               f"initialization")
            for write in self.noise_floor_writes:
                if init.requested - 20 <= write <= init.end_latest:
                    self.error(f"noise-floor write at {write}: during the initialization "
                               f"requested at {init.requested}")

        for write in self.config_writes:
            for marker in markers:
                if -TRANSFER_CYCLES <= marker - write <= TRANSFER_CYCLES:
                    self.error(f"configuration write at {write}: within {TRANSFER_CYCLES} cycles of the marker at {marker}")
        for write in self.halt_writes:
            for selection in selections:
                if -20 <= selection - write <= TRANSFER_CYCLES:
                    self.error(f"HALT write at {write}: selection at {selection} may see either value")

        cycles = [operation.cycle for operation in self.case.ring if operation.cycle is not None]
        for earlier, later in zip(cycles, cycles[1:]):
            if later - earlier < 35:
                self.error(f"ring entries at {earlier} and {later}: closer than 35 cycles")
        if cycles and cycles[-1] > self.length - 60:
            self.error(f"ring entry at {cycles[-1]}: less than 60 cycles before the stream ends")
        if self.case.valid and self.markers_in_stream_start() < 200:
            self.error("first marker closer than 200 cycles to the stream start")

    def markers_in_stream_start(self):
        return self.epochs[0].marker if self.epochs else 10 ** 9
