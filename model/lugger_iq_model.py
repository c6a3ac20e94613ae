# Lugger-IQ reference model

from collections import deque
from dataclasses import dataclass
from typing import Optional

PORTS = 4
LANES = 4
BANKS = 4
ROWS = 64
REGISTERS = 256
LOAD_PORTS = 2
DELAY_STAGES = 4
IDENT = 0x1A7
WATERMARK_MIN = 4

ADDRESS_PORT_ENABLE = 0
ADDRESS_WATERMARK = 1
ADDRESS_ERROR = 2
ADDRESS_IDENT = 3

ERROR_WATERMARK = 6
ERROR_ADDRESS = 7
ERROR_LOAD_BANK = 8

# A source found ready in the scoreboard at D1 counts as ready for three cycles or more
OLD = -(1 << 30)

INPUT_WIDTHS = {
    "rst_n": 1,
    "disp_valid": 4,
    "disp_load": 4,
    "disp_port": 8,
    "disp_func": 96,
    "disp_left_valid": 4,
    "disp_left_tag": 32,
    "disp_right_valid": 4,
    "disp_right_tag": 32,
    "disp_dest_valid": 4,
    "disp_dest_tag": 32,
    "ldt_valid": 2,
    "ldt_tag": 16,
    "cfg_in_valid": 1,
    "cfg_in_data": 16,
    "cfg_out_ready": 1,
    "res_valid": 6,
    "res_tag": 48,
    "res_data": 384,
    "scan_en": 1,
    "scan_in": 16,
}

OUTPUT_WIDTHS = {
    "disp_ready": 1,
    "cfg_in_ready": 1,
    "cfg_out_valid": 1,
    "cfg_out_data": 16,
    "opd_left": 256,
    "opd_right": 256,
    "pay_valid": 4,
    "pay_func": 96,
    "pay_dest_valid": 4,
    "pay_dest_tag": 32,
    "pay_left_bypass": 4,
    "pay_left_pipe": 8,
    "pay_right_bypass": 4,
    "pay_right_pipe": 8,
    "scan_out": 16,
}


class ModelError(Exception):
    """Raised when the block would break one of its own invariants."""


def get_field(vector, index, width):
    return (vector >> (index * width)) & ((1 << width) - 1)


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def pack(values, width):
    vector = 0
    for index, value in enumerate(values):
        vector |= (value & ((1 << width) - 1)) << (index * width)
    return vector


def bank_of(register):
    return register & 3


def row_of(register):
    return register >> 2


@dataclass
class Source:
    valid: bool
    tag: int
    ready: bool
    woken: int


@dataclass
class Entry:
    age: int
    func: int
    left: Source
    right: Source
    dest_valid: bool
    dest_tag: int


@dataclass
class Issue:
    port: int
    cycle: int
    func: int
    left: Source
    right: Source
    dest_valid: bool
    dest_tag: int
    left_select: tuple = ()
    right_select: tuple = ()
    left_read: Optional[int] = None
    right_read: Optional[int] = None


@dataclass
class Load:
    port: int
    tag: int
    write: bool = True
    data: Optional[int] = None


@dataclass
class Lane:
    valid: bool
    load: bool
    port: int
    func: int
    left_valid: bool
    left_tag: int
    right_valid: bool
    right_tag: int
    dest_valid: bool
    dest_tag: int


@dataclass
class Payload:
    valid: bool = False
    func: int = 0
    dest_valid: bool = False
    dest_tag: int = 0
    left_bypass: bool = False
    left_pipe: int = 0
    right_bypass: bool = False
    right_pipe: int = 0


@dataclass
class Operand:
    value: Optional[int] = 0


class LuggerIqModel:
    """Cycle model of lugger_iq at its ports in functional mode.

    step(inputs) takes the pin values of one cycle, returns the outputs
    that the block drives in that same cycle, and then clocks the edge.
    Every output is a register, so the outputs never depend on the inputs
    of their own cycle. outputs() gives the current cycle without a step.

    Inputs left out of the dictionary are 0, except rst_n, which is 1.
    The model starts as the block stands in its first cycle of reset.
    A register that has never been written reads as unknown. Its operand
    bus field is then 0 in the output and its bit is set in the extra
    outputs opd_left_unknown and opd_right_unknown, which are not ports.
    Where pay_valid of a pipe is 0, its other pay_ fields are 0 here and
    are not specified at the ports. The same holds for a pay_*_pipe field
    whose bypass bit is 0.
    """

    def __init__(self, queue_depth=48):
        if queue_depth % 4 or not 32 <= queue_depth <= 64:
            raise ValueError("queue depth must be a multiple of 4 from 32 to 64")
        self.entries = queue_depth // 4
        self.left_copy = [[None] * ROWS for _ in range(BANKS)]
        self.right_copy = [[None] * ROWS for _ in range(BANKS)]
        self.operand_left = [Operand() for _ in range(PORTS)]
        self.operand_right = [Operand() for _ in range(PORTS)]
        self.cycle = 0
        self.reset_pin_q = 0
        self._reset_state()
        self.disp_ready = 0
        self.cfg_in_ready = 0

    # state that reset clears
    def _reset_state(self):
        self.queue = [[] for _ in range(PORTS)]
        self.next_age = 0
        self.scoreboard = [True] * REGISTERS
        self.staging = []
        self.grant_history = deque([[] for _ in range(4)], maxlen=4)
        self.load_history = deque([[] for _ in range(4)], maxlen=4)
        self.loads_q = []
        self.delay_line = [[None] * DELAY_STAGES for _ in range(LOAD_PORTS)]
        self.stage_r1 = []
        self.stage_r2 = []
        self.payload = [Payload() for _ in range(PORTS)]
        self.port_enable = 0xF
        self.watermark = WATERMARK_MIN
        self.error = 0
        self.cfg_out_valid = 0
        self.cfg_out_data = 0

    # outputs of the current cycle
    def outputs(self):
        left_values = [operand.value or 0 for operand in self.operand_left]
        right_values = [operand.value or 0 for operand in self.operand_right]
        left_unknown = [operand.value is None for operand in self.operand_left]
        right_unknown = [operand.value is None for operand in self.operand_right]
        return {
            "disp_ready": self.disp_ready,
            "cfg_in_ready": self.cfg_in_ready,
            "cfg_out_valid": self.cfg_out_valid,
            "cfg_out_data": self.cfg_out_data,
            "opd_left": pack(left_values, 64),
            "opd_right": pack(right_values, 64),
            "pay_valid": pack([p.valid for p in self.payload], 1),
            "pay_func": pack([p.func for p in self.payload], 24),
            "pay_dest_valid": pack([p.dest_valid for p in self.payload], 1),
            "pay_dest_tag": pack([p.dest_tag for p in self.payload], 8),
            "pay_left_bypass": pack([p.left_bypass for p in self.payload], 1),
            "pay_left_pipe": pack([p.left_pipe for p in self.payload], 2),
            "pay_right_bypass": pack([p.right_bypass for p in self.payload], 1),
            "pay_right_pipe": pack([p.right_pipe for p in self.payload], 2),
            "scan_out": 0,
            "opd_left_unknown": pack(left_unknown, 1),
            "opd_right_unknown": pack(right_unknown, 1),
        }

    def step(self, inputs=None):
        pins = {name: 0 for name in INPUT_WIDTHS}
        pins["rst_n"] = 1
        for name, value in (inputs or {}).items():
            if name not in INPUT_WIDTHS:
                raise KeyError(f"lugger_iq has no input {name}")
            if value < 0 or value >> INPUT_WIDTHS[name]:
                raise ValueError(f"{name} = {value:#x} does not fit {INPUT_WIDTHS[name]} bits")
            pins[name] = value
        if pins["scan_en"]:
            raise ModelError("the model covers functional mode only (scan_en at 0)")

        current = self.outputs()
        if self.reset_pin_q:
            self._clock(pins)
        else:
            self._clock_in_reset(pins)
        self.reset_pin_q = pins["rst_n"]
        self.cycle += 1
        return current

    # edge of a cycle in which the logic is in reset
    def _clock_in_reset(self, pins):
        self._reset_state()
        self.disp_ready = pins["rst_n"]
        self.cfg_in_ready = pins["rst_n"]

    # edge of a functional cycle
    def _clock(self, pins):
        cycle = self.cycle
        errors = 0
        queue_start = [len(entries) for entries in self.queue]

        # decode load tags arriving now
        arriving_loads = []
        for port in range(LOAD_PORTS):
            if get_field(pins["ldt_valid"], port, 1):
                arriving_loads.append(Load(port, get_field(pins["ldt_tag"], port, 8)))

        # select and grant
        grants = self._grant(cycle)

        # collect this cycle's broadcast
        broadcast = {load.tag for load in arriving_loads}
        broadcast |= {issue.dest_tag for issue in grants if issue.dest_valid}

        # wake waiting entries
        for entries in self.queue:
            for entry in entries:
                for source in (entry.left, entry.right):
                    if source.valid and not source.ready and source.tag in broadcast:
                        source.ready = True
                        source.woken = cycle

        # write D1 entries and scoreboard clears
        clears = self._write_d1(cycle, broadcast)
        for register in clears:
            self.scoreboard[register] = False
        for register in broadcast:
            self.scoreboard[register] = True

        # check write buses and write slot
        errors |= self._write_slot(cycle, pins)

        # read banks for R1 after the slot write
        self._read_r1(cycle)

        # load operand and payload registers from R2
        self._load_r2(pins)

        # advance R1 to R2, I to R1
        self.stage_r2 = self.stage_r1
        self.stage_r1 = grants

        # register loads of this cycle
        previous_loads = self.loads_q
        self.loads_q = arriving_loads
        banks = [bank_of(load.tag) for load in previous_loads]
        if len(banks) == 2 and banks[0] == banks[1]:
            errors |= 1 << ERROR_LOAD_BANK
            previous_loads[1].write = False

        # shift delay line, capturing announced load data
        for port in range(LOAD_PORTS):
            captured = None
            for load in previous_loads:
                if load.port == port:
                    load.data = get_field(pins["res_data"], 4 + port, 64)
                    captured = load
            self.delay_line[port] = [captured] + self.delay_line[port][:-1]

        self.grant_history.appendleft(grants)
        self.load_history.appendleft(previous_loads)

        # configuration link
        self._configure(pins, errors)

        # load disp_ready from counts after this cycle
        self._dispatch(pins, queue_start)

        if not pins["rst_n"]:
            self.disp_ready = 0
            self.cfg_in_ready = 0

    def _needs_read(self, source, cycle):
        return source.valid and cycle - source.woken >= 3

    def _grant(self, cycle):
        slot_taken = {bank_of(load.tag) for load in self.loads_q}
        left_reads = {}
        right_reads = {}
        grants = []

        for port in range(PORTS):
            if not get_field(self.port_enable, port, 1):
                continue

            # pick oldest ready entry
            ready = [entry for entry in self.queue[port]
                     if (entry.left.ready or not entry.left.valid)
                     and (entry.right.ready or not entry.right.valid)]
            if not ready:
                continue
            winner = min(ready, key=lambda entry: entry.age)

            # check read ports and write slot
            left_read = self._needs_read(winner.left, cycle)
            right_read = self._needs_read(winner.right, cycle)
            left_bank = bank_of(winner.left.tag)
            right_bank = bank_of(winner.right.tag)
            dest_bank = bank_of(winner.dest_tag)
            if left_read and left_reads.get(left_bank, winner.left.tag) != winner.left.tag:
                continue
            if right_read and right_reads.get(right_bank, winner.right.tag) != winner.right.tag:
                continue
            if winner.dest_valid and dest_bank in slot_taken:
                continue

            # take resources and free entry
            if left_read:
                left_reads[left_bank] = winner.left.tag
            if right_read:
                right_reads[right_bank] = winner.right.tag
            if winner.dest_valid:
                slot_taken.add(dest_bank)
            self.queue[port].remove(winner)
            grants.append(Issue(port, cycle, winner.func, winner.left, winner.right,
                                winner.dest_valid, winner.dest_tag))
        return grants

    def _write_d1(self, cycle, broadcast):
        clears = set()
        for lane_index, lane in enumerate(self.staging):
            if not lane.valid:
                continue
            if lane.load:
                if lane.dest_valid:
                    clears.add(lane.dest_tag)
                continue

            # look up sources against older lanes and broadcast
            older = {older.dest_tag for older in self.staging[:lane_index]
                     if older.valid and older.dest_valid}
            sources = []
            for valid, tag in ((lane.left_valid, lane.left_tag), (lane.right_valid, lane.right_tag)):
                if not valid:
                    sources.append(Source(False, tag, True, OLD))
                elif tag in broadcast:
                    sources.append(Source(True, tag, True, cycle))
                elif self.scoreboard[tag] and tag not in older:
                    sources.append(Source(True, tag, True, OLD))
                else:
                    sources.append(Source(True, tag, False, OLD))

            if len(self.queue[lane.port]) >= self.entries:
                raise ModelError(f"cycle {cycle}: port {lane.port} is full at D1")
            self.queue[lane.port].append(Entry(self.next_age, lane.func, sources[0], sources[1],
                                               lane.dest_valid, lane.dest_tag))
            self.next_age += 1
            if lane.dest_valid:
                clears.add(lane.dest_tag)
        return clears

    def _write_slot(self, cycle, pins):
        errors = 0
        writes = {}

        # check ALU buses against grants of four cycles ago
        expected = {issue.port: issue for issue in self.grant_history[3] if issue.dest_valid}
        for bus in range(PORTS):
            valid = get_field(pins["res_valid"], bus, 1)
            tag = get_field(pins["res_tag"], bus, 8)
            issue = expected.get(bus)
            if issue is None:
                if valid:
                    errors |= 1 << bus
                continue
            if not valid or tag != issue.dest_tag:
                errors |= 1 << bus
            writes[bank_of(issue.dest_tag)] = (issue.dest_tag, get_field(pins["res_data"], bus, 64))

        # check load buses against tags of the previous cycle
        expected_loads = {load.port: load for load in self.loads_q}
        for port in range(LOAD_PORTS):
            bus = 4 + port
            valid = get_field(pins["res_valid"], bus, 1)
            tag = get_field(pins["res_tag"], bus, 8)
            load = expected_loads.get(port)
            if load is None:
                if valid:
                    errors |= 1 << bus
            elif not valid or tag != load.tag:
                errors |= 1 << bus

        # write loads leaving the delay line
        for port in range(LOAD_PORTS):
            load = self.delay_line[port][DELAY_STAGES - 1]
            if load is None or not load.write:
                continue
            bank = bank_of(load.tag)
            if bank in writes:
                raise ModelError(f"cycle {cycle}: two writes to bank {bank} in one slot")
            writes[bank] = (load.tag, load.data)

        # write both copies of each bank
        for bank, (register, data) in writes.items():
            self.left_copy[bank][row_of(register)] = data
            self.right_copy[bank][row_of(register)] = data
        return errors

    def _select(self, source, granted):
        # At R1 the grant history starts with the grant cycle itself and the load history with the
        # cycle before it. The youngest producer of the register wins.
        if not source.valid:
            return ("none",)
        candidates = (
            ("bypass", self.grant_history[1]),
            ("delay", self.load_history[0], 2),
            ("late", self.grant_history[2]),
            ("delay", self.load_history[1], 3),
            ("delay", self.load_history[2], 4),
        )
        for kind, producers, *stage in candidates:
            for producer in producers:
                if kind == "delay" and producer.tag == source.tag:
                    return ("delay", producer.port, stage[0])
                if kind != "delay" and producer.dest_valid and producer.dest_tag == source.tag:
                    return (kind, producer.port)
        if granted - source.woken < 3:
            raise ModelError(f"cycle {granted}: source {source.tag} woken at k < 3 has no producer")
        return ("bank",)

    def _read_r1(self, cycle):
        for issue in self.stage_r1:
            issue.left_select = self._select(issue.left, issue.cycle)
            issue.right_select = self._select(issue.right, issue.cycle)
            if issue.left_select[0] == "bank":
                if not self._needs_read(issue.left, issue.cycle):
                    raise ModelError(f"cycle {cycle}: left read of {issue.left.tag} without a read port")
                issue.left_read = self.left_copy[bank_of(issue.left.tag)][row_of(issue.left.tag)]
            if issue.right_select[0] == "bank":
                if not self._needs_read(issue.right, issue.cycle):
                    raise ModelError(f"cycle {cycle}: right read of {issue.right.tag} without a read port")
                issue.right_read = self.right_copy[bank_of(issue.right.tag)][row_of(issue.right.tag)]

    def _operand(self, select, read, pins):
        kind = select[0]
        if kind == "late":
            return get_field(pins["res_data"], select[1], 64)
        if kind == "delay":
            load = self.delay_line[select[1]][select[2] - 1]
            return load.data
        return read

    def _load_r2(self, pins):
        for port in range(PORTS):
            self.payload[port] = Payload()
        for issue in self.stage_r2:
            payload = Payload(True, issue.func, issue.dest_valid, issue.dest_tag if issue.dest_valid else 0)
            operands = (
                (issue.left_select, issue.left_read, self.operand_left, "left"),
                (issue.right_select, issue.right_read, self.operand_right, "right"),
            )
            for select, read, bus, side in operands:
                if select[0] == "none":
                    continue
                if select[0] == "bypass":
                    setattr(payload, f"{side}_bypass", True)
                    setattr(payload, f"{side}_pipe", select[1])
                    continue
                bus[issue.port] = Operand(self._operand(select, read, pins))
            self.payload[issue.port] = payload

    def _configure(self, pins, errors):
        take_request = pins["cfg_in_valid"] and self.cfg_in_ready
        take_response = self.cfg_out_valid and pins["cfg_out_ready"]
        if take_response:
            self.cfg_out_valid = 0
        if not take_request:
            self.error |= errors
            self.cfg_in_ready = int(not self.cfg_out_valid)
            return

        # decode request
        request = pins["cfg_in_data"]
        write = bits(request, 15, 1)
        address = bits(request, 12, 3)
        data = bits(request, 0, 12)
        clear = 0
        value = 0
        missing = 0

        # apply register write
        if address == ADDRESS_PORT_ENABLE:
            if write:
                self.port_enable = data & 0xF
            value = self.port_enable
        elif address == ADDRESS_WATERMARK:
            if write:
                stored = min(max(data, WATERMARK_MIN), self.entries)
                if stored != data:
                    errors |= 1 << ERROR_WATERMARK
                self.watermark = stored
            value = self.watermark
        elif address == ADDRESS_ERROR:
            if write:
                clear = data & 0x1FF
        elif address == ADDRESS_IDENT:
            value = IDENT
        else:
            missing = 1
            errors |= 1 << ERROR_ADDRESS

        # let errors of this cycle win over the clear
        self.error = (self.error & ~clear) | errors
        if address == ADDRESS_ERROR:
            value = self.error

        self.cfg_out_valid = 1
        self.cfg_out_data = (missing << 15) | (address << 12) | value
        self.cfg_in_ready = 0

    def _dispatch(self, pins, queue_start):
        taken = [0] * PORTS
        staged = [0] * PORTS
        for lane in self.staging:
            if lane.valid and not lane.load:
                staged[lane.port] += 1

        # capture group into staging register
        group = []
        for lane in range(LANES):
            valid = bool(self.disp_ready and get_field(pins["disp_valid"], lane, 1))
            group.append(Lane(
                valid,
                bool(get_field(pins["disp_load"], lane, 1)),
                get_field(pins["disp_port"], lane, 2),
                get_field(pins["disp_func"], lane, 24),
                bool(get_field(pins["disp_left_valid"], lane, 1)),
                get_field(pins["disp_left_tag"], lane, 8),
                bool(get_field(pins["disp_right_valid"], lane, 1)),
                get_field(pins["disp_right_tag"], lane, 8),
                bool(get_field(pins["disp_dest_valid"], lane, 1)),
                get_field(pins["disp_dest_tag"], lane, 8),
            ))
            if group[-1].valid and not group[-1].load:
                taken[group[-1].port] += 1
        self.staging = group

        # count free entries per port
        counts = [self.entries - queue_start[port] - staged[port] - taken[port] for port in range(PORTS)]
        self.disp_ready = int(all(count >= self.watermark for count in counts))
