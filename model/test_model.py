# Reference model tests

import random
import re
import sys
from collections import deque
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from lugger_iq_model import IDENT, INPUT_WIDTHS, OUTPUT_WIDTHS, LuggerIqModel, ModelError, get_field  # noqa: E402

TOP = Path(__file__).resolve().parent.parent / "rtl" / "lugger_iq.sv"

MASK64 = (1 << 64) - 1


def result_of(func, left, right):
    return (func * 0x9E3779B97F4A7C15 + 3 * (left or 0) + 5 * (right or 0)) & MASK64


class Harness:
    """Drives the model as rename, the load unit and the ALU pipes would."""

    def __init__(self, queue_depth=48):
        self.model = LuggerIqModel(queue_depth)
        self.cycle = 0
        self.groups = deque()
        self.ops = {}
        self.next_func = 1
        self.accepted = {}
        self.granted = {}
        self.load_tags = {}
        self.bus_drive = {}
        self.values = {}
        self.previous_result = [None] * 4
        self.requests = deque()
        self.responses = []
        self.cfg_out_ready = 1
        self.rst_n = 1
        self.checked = 0
        self.extra = {}
        self.paths = {}
        self.mark_d1 = {}

    # queue one dispatch group
    def group(self, *ops):
        lanes = []
        for op in ops:
            op = dict(op)
            op.setdefault("port", 0)
            op.setdefault("load", False)
            if not op["load"]:
                op["func"] = self.next_func
                self.ops[self.next_func] = op
                self.next_func += 1
            lanes.append(op)
        self.groups.append(lanes)
        return [op.get("func") for op in lanes]

    # schedule a load tag and its data
    def load(self, cycle, port, register, data=None):
        data = random.getrandbits(64) if data is None else data
        self.load_tags.setdefault(cycle, []).append((port, register, data))

    def request(self, write, address, data=0):
        self.requests.append((write << 15) | (address << 12) | data)

    def _dispatch_pins(self, lanes):
        pins = {name: 0 for name in ("disp_valid", "disp_load", "disp_port", "disp_func",
                                     "disp_left_valid", "disp_left_tag", "disp_right_valid",
                                     "disp_right_tag", "disp_dest_valid", "disp_dest_tag")}
        for lane, op in enumerate(lanes):
            pins["disp_valid"] |= 1 << lane
            pins["disp_load"] |= int(op["load"]) << lane
            pins["disp_port"] |= op["port"] << (2 * lane)
            pins["disp_func"] |= op.get("func", 0) << (24 * lane)
            for side in ("left", "right", "dest"):
                if op.get(side) is not None:
                    pins[f"disp_{side}_valid"] |= 1 << lane
                    pins[f"disp_{side}_tag"] |= op[side] << (8 * lane)
        return pins

    def step(self):
        inputs = {"rst_n": self.rst_n, "cfg_out_ready": self.cfg_out_ready}
        if self.groups:
            inputs.update(self._dispatch_pins(self.groups[0]))

        # drive load tags and record their values
        for port, register, data in self.load_tags.get(self.cycle, []):
            inputs["ldt_valid"] = inputs.get("ldt_valid", 0) | (1 << port)
            inputs["ldt_tag"] = inputs.get("ldt_tag", 0) | (register << (8 * port))
            self.values[register] = data
            self.bus_drive.setdefault(self.cycle + 1, {})[4 + port] = (register, data)

        # drive write buses
        for bus, (tag, data) in self.bus_drive.get(self.cycle, {}).items():
            inputs["res_valid"] = inputs.get("res_valid", 0) | (1 << bus)
            inputs["res_tag"] = inputs.get("res_tag", 0) | (tag << (8 * bus))
            inputs["res_data"] = inputs.get("res_data", 0) | (data << (64 * bus))

        if self.requests:
            inputs["cfg_in_valid"] = 1
            inputs["cfg_in_data"] = self.requests[0]
        for name, value in self.extra.pop(self.cycle, {}).items():
            inputs[name] = value

        out = self.model.step(inputs)

        # note transfers taken in this cycle
        if self.groups and out["disp_ready"]:
            for op in self.groups.popleft():
                if op["load"]:
                    self.mark_d1[op["dest"]] = self.cycle + 1
                else:
                    self.accepted[op["func"]] = self.cycle
        if self.requests and out["cfg_in_ready"]:
            self.requests.popleft()
        if out["cfg_out_valid"] and self.cfg_out_ready:
            self.responses.append((self.cycle, out["cfg_out_data"]))

        self._execute(out)
        self.cycle += 1
        return out

    # play the ALU pipes and check every operand
    def _execute(self, out):
        results = [None] * 4
        for pipe in range(4):
            if not get_field(out["pay_valid"], pipe, 1):
                continue
            func = get_field(out["pay_func"], pipe, 24)
            op = self.ops[func]
            assert func not in self.granted, f"op {func} issued twice"
            self.granted[func] = (self.cycle - 3, pipe)
            operands = []
            self.paths[func] = {}
            for side in ("left", "right"):
                if op.get(side) is None:
                    operands.append(None)
                    continue
                bypass = get_field(out[f"pay_{side}_bypass"], pipe, 1)
                self.paths[func][side] = "bypass" if bypass else "operand bus"
                if bypass:
                    value = self.previous_result[get_field(out[f"pay_{side}_pipe"], pipe, 2)]
                elif get_field(out[f"opd_{side}_unknown"], pipe, 1):
                    value = None
                else:
                    value = get_field(out[f"opd_{side}"], pipe, 64)
                expected = self.values.get(op[side])
                assert value == expected, (
                    f"cycle {self.cycle}: op {func} {side} source {op[side]} is {value}, expected {expected}")
                self.checked += 1
                operands.append(value)
            results[pipe] = result_of(func, *operands)
            if op.get("dest") is not None:
                assert get_field(out["pay_dest_valid"], pipe, 1)
                assert get_field(out["pay_dest_tag"], pipe, 8) == op["dest"]
                self.values[op["dest"]] = results[pipe]
                self.bus_drive.setdefault(self.cycle + 1, {})[pipe] = (op["dest"], results[pipe])
        self.previous_result = results

    def run(self, cycles):
        outputs = []
        for _ in range(cycles):
            outputs.append(self.step())
        return outputs

    def grant_cycle(self, func):
        assert func in self.granted, f"op {func} was never granted"
        return self.granted[func][0]


def started(queue_depth=48):
    harness = Harness(queue_depth)
    harness.run(1)
    return harness


def cfg_read(harness, address):
    harness.request(0, address)
    count = len(harness.responses)
    for _ in range(6):
        harness.step()
        if len(harness.responses) > count:
            return harness.responses[-1][1]
    raise AssertionError("no configuration response")


def cfg_write(harness, address, data):
    harness.request(1, address, data)
    count = len(harness.responses)
    for _ in range(6):
        harness.step()
        if len(harness.responses) > count:
            return harness.responses[-1][1]
    raise AssertionError("no configuration response")


def test_port_list():
    print(f"port list: model ports against {TOP.name}")
    ports = {}
    for line in TOP.read_text().splitlines():
        match = re.match(r"\s*(input|output)\s+logic\s*(\[(\d+):0\])?\s*(\w+)", line)
        if match:
            direction, _, high, name = match.groups()
            ports[name] = (direction, int(high or 0) + 1)
    assert ports.pop("clk") == ("input", 1)
    model_ports = {name: ("input", width) for name, width in INPUT_WIDTHS.items()}
    model_ports.update({name: ("output", width) for name, width in OUTPUT_WIDTHS.items()})
    print(f"  {len(ports)} ports besides clk in the RTL, {len(model_ports)} in the model")
    assert ports == model_ports

    print("port list: every output of a busy run fits its width")
    harness = started()
    harness.group({"port": 3, "dest": 200}, {"port": 3, "left": 200, "dest": 201})
    for out in harness.run(10):
        for name, width in OUTPUT_WIDTHS.items():
            assert 0 <= out[name] < 1 << width, name
        assert set(out) == set(OUTPUT_WIDTHS) | {"opd_left_unknown", "opd_right_unknown"}


def test_oldest_ready_select():
    print("oldest-ready select: three ops on port 0, the oldest waits for a load")
    harness = started()
    harness.group({"load": True, "dest": 40})
    harness.run(1)
    first = harness.cycle
    op_a, op_b, op_c = harness.group({"left": 40, "dest": 41}, {"dest": 42}, {"dest": 43})
    harness.load(first + 3, 0, 40)
    harness.run(12)
    grants = [harness.grant_cycle(op) for op in (op_a, op_b, op_c)]
    print(f"  accepted in cycle {first}, grants at {grants}")
    assert grants == [first + 4, first + 2, first + 3]

    print("oldest-ready select: all three ready, lane order decides")
    first = harness.cycle
    op_a, op_b, op_c = harness.group({"dest": 50}, {"dest": 51}, {"dest": 52})
    op_d, = harness.group({"dest": 53})
    harness.run(12)
    grants = [harness.grant_cycle(op) for op in (op_a, op_b, op_c, op_d)]
    print(f"  accepted in cycle {first}, grants at {grants}")
    assert grants == [first + 2, first + 3, first + 4, first + 5]


def test_port_priority():
    print("port priority: ports 0 and 1 need the left read port of bank 0")
    harness = started()
    harness.run(2)
    first = harness.cycle
    op_0, op_1, op_2 = harness.group(
        {"port": 1, "left": 12, "dest": 61},
        {"port": 0, "left": 8, "dest": 62},
        {"port": 2, "right": 16, "dest": 63})
    harness.run(10)
    grants = [harness.grant_cycle(op) for op in (op_0, op_1, op_2)]
    print(f"  port 1 at {grants[0]}, port 0 at {grants[1]}, port 2 (right read) at {grants[2]}")
    assert grants == [first + 3, first + 2, first + 2]

    print("port priority: ports 2 and 3 write bank 1 in the same slot")
    first = harness.cycle
    op_3, op_2 = harness.group({"port": 3, "dest": 5}, {"port": 2, "dest": 9})
    harness.run(10)
    print(f"  port 2 at {harness.grant_cycle(op_2)}, port 3 at {harness.grant_cycle(op_3)}")
    assert harness.grant_cycle(op_2) == first + 2
    assert harness.grant_cycle(op_3) == first + 3


def test_read_sharing():
    print("read sharing: four ops read register 8, two left and two right")
    harness = started()
    first = harness.cycle
    ops = harness.group(
        {"port": 0, "left": 8, "dest": 60},
        {"port": 1, "left": 8, "dest": 61},
        {"port": 2, "right": 8, "dest": 62},
        {"port": 3, "left": 8, "right": 8, "dest": 63})
    harness.run(10)
    grants = [harness.grant_cycle(op) for op in ops]
    print(f"  grants at {grants}")
    assert grants == [first + 2] * 4

    print("read sharing: register 8 and register 12 on the left of bank 0")
    first = harness.cycle
    ops = harness.group({"port": 0, "left": 8, "dest": 64}, {"port": 1, "left": 12, "dest": 65},
                        {"port": 2, "left": 8, "dest": 66})
    harness.run(10)
    grants = [harness.grant_cycle(op) for op in ops]
    print(f"  grants at {grants}")
    assert grants == [first + 2, first + 3, first + 2]


def test_write_slot_load_priority():
    print("write slot: a load on bank 1 holds off ALU ops that write bank 1")
    harness = started()
    harness.group({"load": True, "dest": 5})
    harness.run(1)
    first = harness.cycle
    op_0, op_1, op_2 = harness.group({"port": 0, "dest": 9}, {"port": 1, "dest": 13},
                                     {"port": 2, "dest": 10})
    harness.load(first + 1, 0, 5)
    harness.run(12)
    grants = [harness.grant_cycle(op) for op in (op_0, op_1, op_2)]
    print(f"  load tag in cycle {first + 1}, grants at {grants}")
    assert grants == [first + 3, first + 4, first + 2]


def run_distance(distance, producer):
    harness = started()
    harness.run(1)
    fillers = [{"port": 1} for _ in range(distance)]
    if producer == "alu":
        first_group = [{"port": 0, "dest": 20}] + fillers[:3]
    else:
        first_group = [{"load": True, "dest": 20}] + fillers[:3]
    first = harness.cycle
    funcs = harness.group(*first_group)
    second = harness.group(*fillers[3:], {"port": 1, "left": 20, "right": 20, "dest": 30})
    consumer = second[-1]
    producer_cycle = first + 2
    if producer == "load":
        harness.load(producer_cycle, 0, 20)
    harness.run(20)
    if producer == "alu":
        assert harness.grant_cycle(funcs[0]) == producer_cycle
    return harness, consumer, harness.grant_cycle(consumer) - producer_cycle


@pytest.mark.parametrize("producer", ["alu", "load"])
@pytest.mark.parametrize("distance", [1, 2, 3, 4, 5])
def test_operand_sources(distance, producer):
    print(f"operand source: {producer} producer, consumer at k = {distance}")
    harness, consumer, k = run_distance(distance, producer)
    paths = harness.paths[consumer]
    print(f"  consumer granted at k = {k}, left from {paths['left']}, right from {paths['right']},"
          f" {harness.checked} operands checked")
    assert k == distance
    expected = "bypass" if producer == "alu" and distance == 1 else "operand bus"
    assert paths == {"left": expected, "right": expected}


def test_operand_bypass_bits():
    print("operand source: k = 1 of an ALU producer uses the pipes' bypass")
    harness = started()
    harness.run(1)
    first = harness.cycle
    harness.group({"port": 2, "dest": 20}, {"port": 1})
    harness.group({"port": 1, "left": 20, "right": 7})
    outputs = harness.run(10)
    consumer_pay = first + 6
    out = outputs[consumer_pay - first]
    print(f"  pay in cycle {consumer_pay}: bypass {out['pay_left_bypass']:04b}, pipes {out['pay_left_pipe']:08b}")
    assert get_field(out["pay_valid"], 1, 1)
    assert get_field(out["pay_left_bypass"], 1, 1) == 1
    assert get_field(out["pay_left_pipe"], 1, 2) == 2
    assert get_field(out["pay_right_bypass"], 1, 1) == 0


def test_dispatch_watermark():
    for watermark, groups in ((4, 3), (7, 2)):
        print(f"dispatch: port 0 disabled, watermark {watermark}, full groups to port 0")
        harness = started()
        cfg_write(harness, 0, 0xE)
        cfg_write(harness, 1, watermark)
        for _ in range(6):
            harness.group(*[{"port": 0, "dest": None} for _ in range(4)])
        harness.run(12)
        taken = len(harness.accepted)
        print(f"  {taken} ops accepted, {len(harness.model.queue[0])} entries held")
        assert taken == 4 * groups
        assert len(harness.model.queue[0]) == 4 * groups

    print("dispatch: watermark 8 lowered to 4 in mid-traffic")
    harness = started()
    cfg_write(harness, 0, 0xE)
    cfg_write(harness, 1, 8)
    for _ in range(6):
        harness.group(*[{"port": 0} for _ in range(4)])
    harness.run(6)
    assert len(harness.accepted) == 8
    cfg_write(harness, 1, 4)
    harness.run(6)
    print(f"  {len(harness.accepted)} ops accepted after the write")
    assert len(harness.accepted) == 12

    print("dispatch: port 0 enabled again, every op drains")
    cfg_write(harness, 0, 0xF)
    harness.run(40)
    print(f"  {len(harness.granted)} of 24 ops granted")
    assert len(harness.granted) == 24


def test_d1_tag():
    print("D1 tag: the load tag arrives in the D1 cycle of its own load mark")
    harness = started()
    first = harness.cycle
    _, consumer = harness.group({"load": True, "dest": 70}, {"port": 0, "left": 70, "dest": 71})
    later, = harness.group({"port": 1, "right": 70, "dest": 72})
    harness.load(first + 1, 1, 70)
    harness.run(12)
    print(f"  tag in cycle {first + 1}, younger lane granted at {harness.grant_cycle(consumer)},"
          f" next group at {harness.grant_cycle(later)}")
    assert harness.grant_cycle(consumer) == first + 2
    assert harness.grant_cycle(later) == first + 3
    assert harness.model.scoreboard[70]

    print("D1 tag: a tag one cycle before the mark's D1 is overridden by the clear")
    harness = started()
    first = harness.cycle
    harness.group({"load": True, "dest": 80})
    waiting, = harness.group({"port": 0, "left": 80})
    harness.load(first, 0, 80)
    harness.run(20)
    print(f"  consumer granted: {waiting in harness.granted}, ready bit {harness.model.scoreboard[80]}")
    assert waiting not in harness.granted
    assert not harness.model.scoreboard[80]


def test_reset_timing():
    print("reset: the model starts in reset and leaves it after one cycle with the pin high")
    model = LuggerIqModel()
    first = model.step({"rst_n": 1})
    second = model.step()
    assert first["disp_ready"] == 0 and first["cfg_in_ready"] == 0
    assert second["disp_ready"] == 1 and second["cfg_in_ready"] == 1

    print("reset: pin falls in mid-traffic with a group and a request offered")
    harness = started()
    op_before, = harness.group({"port": 0, "dest": 90})
    harness.run(8)
    value_before = harness.values[90]
    fall = harness.cycle
    harness.rst_n = 0
    harness.group({"port": 1, "dest": 91})
    harness.request(1, 1, 9)
    ready = []
    out = harness.step()
    ready.append((out["disp_ready"], out["cfg_in_ready"]))
    assert out["disp_ready"] == 1 and out["cfg_in_ready"] == 1
    print(f"  group and request taken in cycle {fall}, the cycle in which the pin falls")
    harness.extra[fall + 2] = {"res_valid": 0x3F, "ldt_valid": 3, "ldt_tag": 0x0404}
    for _ in range(3):
        out = harness.step()
        ready.append((out["disp_ready"], out["cfg_in_ready"]))
        if harness.cycle - 1 >= fall + 2:
            assert out["cfg_out_valid"] == 0 and out["pay_valid"] == 0
    assert ready[1:] == [(0, 0)] * 3
    harness.rst_n = 1
    rise = harness.cycle
    out = harness.step()
    assert (out["disp_ready"], out["cfg_in_ready"]) == (0, 0)
    print(f"  pin high in cycle {rise}, readies low in every cycle of reset")

    print("reset: a group and a request in the first cycle out of reset")
    first_out = harness.cycle
    harness.groups.clear()
    harness.requests.clear()
    consumer, = harness.group({"port": 2, "left": 90, "dest": 92})
    watermark = cfg_read(harness, 1)
    error = cfg_read(harness, 2)
    harness.run(8)
    print(f"  group taken in {harness.accepted[consumer]}, granted at {harness.grant_cycle(consumer)}")
    assert harness.accepted[consumer] == first_out
    assert harness.grant_cycle(consumer) == first_out + 2
    assert harness.responses[-2][0] == first_out + 1
    assert get_field(watermark, 0, 12) == 4
    assert get_field(error, 0, 12) == 0
    assert harness.values[90] == value_before
    assert 91 not in harness.values



def test_reset_response():
    print("reset: a request taken as the pin falls is answered in the first cycle in reset")
    harness = started()
    harness.run(2)
    harness.rst_n = 0
    harness.request(0, 3)
    fall = harness.cycle
    out = harness.step()
    assert out["cfg_in_ready"] == 1 and not harness.requests
    out = harness.step()
    print(f"  pin falls in cycle {fall}, response {out['cfg_out_data']:#06x} in cycle {fall + 1}")
    assert out["cfg_out_valid"] == 1 and out["cfg_out_data"] == 0x3000 | IDENT
    out = harness.step()
    assert out["cfg_out_valid"] == 0

    print("reset: a waiting response shows in the first cycle in reset, and the reset clears it")
    harness = started()
    harness.cfg_out_ready = 0
    harness.request(0, 1)
    harness.run(4)
    harness.rst_n = 0
    fall = harness.cycle
    outputs = harness.run(3)
    print(f"  pin falls in cycle {fall}: cfg_out_valid {[out['cfg_out_valid'] for out in outputs]}")
    assert [(out["cfg_out_valid"], out["cfg_out_data"]) for out in outputs[:2]] == [(1, 0x1004)] * 2
    assert outputs[2]["cfg_out_valid"] == 0


def test_both_load_ports_one_register():
    print("load tags: both load ports name one register, and every consumer gets load port 0's data")
    harness = started()
    waiting, = [func for func in harness.group({"load": True, "dest": 128}, {"load": True, "dest": 128},
                                                {"port": 1, "left": 128}) if func is not None]
    harness.run(3)
    tags = harness.cycle
    # The harness expects the value of the load that it drives last, so port 0's is driven last
    harness.load(tags, 1, 128, 0x2AE15E57154BC377)
    harness.load(tags, 0, 128, 0x6A50A73D20799E5A)
    consumers = {1: waiting}
    for k in range(2, 9):
        consumers[k], = harness.group({"port": k % 4, "left": 128, "right": 128})
        harness.step()
    harness.run(12)
    ks = {k: harness.grant_cycle(func) - tags for k, func in consumers.items()}
    print(f"  tags in cycle {tags}, consumers granted at k = {sorted(ks.values())}, {harness.checked} operands checked")
    assert ks == {k: k for k in range(1, 9)}
    assert harness.values[128] == 0x6A50A73D20799E5A
    assert cfg_read(harness, 2) == 0x2100


def test_configuration_format():
    print("configuration: read IDENT")
    harness = started()
    response = cfg_read(harness, 3)
    print(f"  response {response:#06x}")
    assert response == 0x31A7

    print("configuration: watermark writes out of range are clamped and flagged")
    assert cfg_write(harness, 1, 2) == 0x1004
    assert cfg_write(harness, 1, 0x020) == 0x100C
    assert cfg_write(harness, 1, 7) == 0x1007
    assert cfg_read(harness, 2) == 0x2040

    print("configuration: address 5 has no register")
    assert cfg_read(harness, 5) == 0xD000
    assert cfg_read(harness, 2) == 0x20C0

    print("configuration: write 1 to clear bit 6, IDENT ignores writes, PORT_ENABLE keeps 4 bits")
    assert cfg_write(harness, 2, 0x040) == 0x2080
    assert cfg_write(harness, 3, 0x123) == 0x31A7
    assert cfg_write(harness, 0, 0xFF5) == 0x0005

    print("configuration: the response waits for cfg_out_ready, one request in flight")
    harness.cfg_out_ready = 0
    harness.request(0, 3)
    harness.request(0, 0)
    trace = []
    for cycle in range(6):
        if cycle == 3:
            harness.cfg_out_ready = 1
        out = harness.step()
        trace.append((out["cfg_in_ready"], out["cfg_out_valid"]))
    print(f"  (cfg_in_ready, cfg_out_valid) by cycle: {trace}")
    assert trace == [(1, 0), (0, 1), (0, 1), (0, 1), (1, 0), (0, 1)]


def test_write_bus_checks():
    print("write bus: wrong tag on bus 0 and a result on idle bus 3")
    harness = started()
    harness.group({"port": 0, "dest": 33})
    harness.run(6)
    slot = harness.cycle
    assert harness.bus_drive[slot][0][0] == 33
    harness.bus_drive[slot] = {0: (34, 0x5A5A), 3: (35, 2)}
    harness.run(2)
    error = cfg_read(harness, 2)
    print(f"  slot in cycle {slot}, ERROR {error & 0xFFF:#05x}, register 33 {harness.model.left_copy[1][8]:#x}")
    assert error & 0x1FF == 0x009
    assert harness.model.left_copy[1][8] == 0x5A5A
    assert harness.model.right_copy[1][8] == 0x5A5A

    print("write bus: two load tags on bank 2 in one cycle")
    harness = started()
    harness.group({"load": True, "dest": 2}, {"load": True, "dest": 6})
    harness.run(2)
    tag_cycle = harness.cycle
    harness.load(tag_cycle, 0, 2, 0x1111)
    harness.load(tag_cycle, 1, 6, 0x2222)
    harness.run(8)
    error = cfg_read(harness, 2)
    print(f"  ERROR {error & 0xFFF:#05x}, register 2 {harness.model.left_copy[2][0]:#x},"
          f" register 6 {harness.model.left_copy[2][1]}")
    assert error & 0x1FF == 0x100
    assert harness.model.left_copy[2][0] == 0x1111
    assert harness.model.left_copy[2][1] is None


def test_full_port_raises():
    print("model invariant: an op that finds its port full at D1 is an error")
    harness = started()
    cfg_write(harness, 0, 0xE)
    for _ in range(4):
        harness.group(*[{"port": 0} for _ in range(4)])
    harness.run(8)
    assert len(harness.model.queue[0]) == 12
    harness.model.disp_ready = 1
    with pytest.raises(ModelError, match="port 0 is full"):
        harness.run(3)


def test_random_workload():
    print("workload: random dependent ops and loads, every operand checked")
    random.seed(7)
    harness = started()
    free = list(range(256))
    random.shuffle(free)
    produced = []
    marked = []
    alu_ops = 0
    cycles = 300
    for cycle in range(cycles):
        while len(harness.groups) < 2 and len(free) > 8:
            lanes = []
            for _ in range(4):
                dest = free.pop()
                if random.random() < 0.15:
                    lanes.append({"load": True, "dest": dest})
                    marked.append(dest)
                    continue
                alu_ops += 1
                pick = produced[-12:] or [None]
                lanes.append({"port": random.randrange(4),
                              "left": random.choice(pick + [None]),
                              "right": random.choice(pick + [None]),
                              "dest": dest})
                produced.append(dest)
            harness.group(*lanes)

        # return loads whose marks have reached D1, one bank per port
        banks = set()
        for port in range(2):
            ready = [register for register in marked
                     if harness.mark_d1.get(register, cycles) <= harness.cycle and register & 3 not in banks]
            if ready and random.random() < 0.5:
                register = ready[0]
                marked.remove(register)
                banks.add(register & 3)
                harness.load(harness.cycle, port, register)
                produced.append(register)
        harness.step()
    issued = len(harness.granted)
    print(f"  {issued} of {alu_ops} ops issued in {cycles} cycles, {harness.checked} operands checked")
    assert issued == alu_ops
    assert cfg_read(harness, 2) & 0x1FF == 0
