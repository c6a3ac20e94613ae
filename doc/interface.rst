Lugger-IQ interface
===================

Lugger-IQ is the integer issue queue and banked physical register file of one core.
It has one clock, ``clk``, and every port is sampled or driven on its rising edge.
This document gives what you see at the ports and in the configuration registers, cycle by cycle, so that you can drive and check the block from outside.
Cycle numbers below count rising edges of ``clk``, and "in cycle c" means between edge c and edge c+1.

Ports
-----

Vectors carry one field per lane, pipe or bus, packed from bit 0 upward.
Lane ``n`` of ``disp_func`` is ``disp_func[24n+23:24n]``, tag ``n`` of an 8-bit tag vector is ``[8n+7:8n]``, and operand bus ``p`` of ``opd_left`` is ``opd_left[64p+63:64p]``.

.. list-table:: Clock, reset and scan (south and west edges)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1,176 ps in functional mode and 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low. See Reset.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. It also opens every clock gate. Hold it at 0 in functional mode.
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs, one per chain.
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs. The RTL ties them to 0. Chains are stitched into the netlist after synthesis.

.. list-table:: Dispatch (north edge)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``disp_valid``
     - in
     - 4
     - Lane ``n`` holds a micro-op.
   * - ``disp_load``
     - in
     - 4
     - Lane ``n`` only marks the destination of a load. It takes no queue entry and only clears the ready bit of ``disp_dest_tag``. A mark with ``disp_dest_valid`` at 0 does nothing.
   * - ``disp_port``
     - in
     - 8
     - Execution port (0 to 3) of lane ``n``, 2 bits per lane. Ignored for a load mark.
   * - ``disp_func``
     - in
     - 96
     - Function field of lane ``n``, 24 bits per lane. It is passed unchanged to ``pay_func``.
   * - ``disp_left_valid``, ``disp_left_tag``
     - in
     - 4, 32
     - Left source of lane ``n``: a valid bit and an 8-bit physical register.
   * - ``disp_right_valid``, ``disp_right_tag``
     - in
     - 4, 32
     - Right source of lane ``n``.
   * - ``disp_dest_valid``, ``disp_dest_tag``
     - in
     - 4, 32
     - Destination of lane ``n``.
   * - ``disp_ready``
     - out
     - 1
     - The block takes the group in this cycle. Driven from a register.

.. list-table:: Load-return tags (west edge)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``ldt_valid``
     - in
     - 2
     - Load port ``j`` returns a register in the next cycle.
   * - ``ldt_tag``
     - in
     - 16
     - The register of load port ``j``, 8 bits per port.

.. list-table:: Configuration link (west edge)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``cfg_in_valid``, ``cfg_in_data``
     - in
     - 1, 16
     - Request from the control ring. See Configuration.
   * - ``cfg_in_ready``
     - out
     - 1
     - The block takes the request in this cycle. Driven from a register.
   * - ``cfg_out_valid``, ``cfg_out_data``
     - out
     - 1, 16
     - Response to the control ring, from registers.
   * - ``cfg_out_ready``
     - in
     - 1
     - The ring takes the response in this cycle.

.. list-table:: Execution pipes (east edge)
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``res_valid``
     - in
     - 6
     - Write bus ``b`` carries a result. Buses 0 to 3 come from ALU pipes 0 to 3, buses 4 and 5 from load ports 0 and 1.
   * - ``res_tag``
     - in
     - 48
     - Destination register of bus ``b``, 8 bits per bus.
   * - ``res_data``
     - in
     - 384
     - Result of bus ``b``, 64 bits per bus.
   * - ``opd_left``, ``opd_right``
     - out
     - 256, 256
     - Left and right operand of pipe ``p``, 64 bits per pipe, from registers.
   * - ``pay_valid``
     - out
     - 4
     - Pipe ``p`` executes an op in this cycle.
   * - ``pay_func``
     - out
     - 96
     - Function field of the op on pipe ``p``.
   * - ``pay_dest_valid``, ``pay_dest_tag``
     - out
     - 4, 32
     - Destination of the op on pipe ``p``.
   * - ``pay_left_bypass``
     - out
     - 4
     - The left operand of pipe ``p`` comes from the pipes' own bypass, not from ``opd_left``.
   * - ``pay_left_pipe``
     - out
     - 8
     - The pipe whose result of the previous cycle feeds that bypass, 2 bits per pipe.
   * - ``pay_right_bypass``, ``pay_right_pipe``
     - out
     - 4, 8
     - The same for the right operand.

Every ``pay_`` and ``opd_`` output is a register output.
``pay_valid`` is 0 after reset.
Where ``pay_valid`` of a pipe is 0, the other ``pay_`` fields of that pipe are not specified, and ``pay_left_pipe`` or ``pay_right_pipe`` is meaningful only where its bypass bit is 1. ``pay_dest_tag`` is meaningful only where ``pay_dest_valid`` is 1, and ``pay_left_bypass`` or ``pay_right_bypass`` is 0 for a source that is not valid.
An operand bus whose operand is not loaded in a cycle keeps its previous value, so ``opd_left`` and ``opd_right`` are meaningful only where ``pay_valid`` is 1, the source is valid and its bypass bit is 0.

Timing at the pins
------------------

.. list-table:: Event timing for an op accepted in cycle c and granted in cycle t
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Cycle
   * - Group taken (``disp_ready`` and ``disp_valid`` high)
     - c
   * - Entry written (D1)
     - end of c+1
   * - Earliest grant (I)
     - t = c+2
   * - ``pay_valid``, ``pay_*`` and ``opd_*`` of the op
     - t+3
   * - Result expected on write bus ``p`` (for an op with a destination)
     - t+4
   * - Earliest grant of an op that reads the result
     - t+1
   * - Load tag on ``ldt_*``
     - L
   * - Load data expected on write bus 4+j
     - L+1
   * - Earliest grant of an op that reads the loaded register
     - L+1

A result is expected on bus ``p`` in cycle t+4 for each op granted to port ``p`` in cycle t with a valid destination, with ``res_valid`` 1 and ``res_tag`` equal to the destination.
Load data is expected on bus 4+j in cycle L+1 for each load tag on port ``j`` in cycle L, with ``res_valid`` 1 and ``res_tag`` equal to the tag.
In every other cycle ``res_valid`` of that bus must be 0.

Issue rules
-----------

Each op waits in an entry of its port until both of its valid sources are ready.
A source becomes ready in the cycle in which its register is broadcast, which is the cycle of the producer's grant or of the load tag.
Each port then selects its oldest ready entry.
Ops of earlier groups are older than ops of later groups, and a lower lane is older than a higher lane of the same group.
A port that is disabled selects nothing.

The four winners are granted in fixed order, port 0 first.
A winner is granted only if all three of its resources are free:

- The left read port of the bank of its left source, if that source needs a bank read.
- The right read port of the bank of its right source, if that source needs a bank read.
- The write slot of the bank of its destination, if it has one.

Register ``r`` lives in bank ``r[1:0]``.
A read port already used for the same register in this cycle counts as free, so two ops can share one read.
A write slot is taken first by the loads announced in the previous cycle, then by granted ops in port order.
A winner that is not granted stays in its entry and competes again in the next cycle.
Every granted op issues, and its result always has its slot.

A source needs a bank read when it has been ready for three cycles or more at the grant.
A source that was already ready when its op was written at D1 counts as ready for three cycles, even if its producer was granted only one cycle before, unless its register is also broadcast in that cycle, when the count starts at the broadcast.
Such a source can spend a read port that a bypass then makes unnecessary.

Operand sources
---------------

The operand of a source whose producer was granted (or whose load tag arrived) k cycles before the consumer's grant comes from:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - k
     - ALU producer
     - Load
   * - 1
     - The pipes' own bypass. ``pay_*_bypass`` is 1, ``pay_*_pipe`` names the producer's pipe, and the operand bus keeps its value.
     - The load data, from the delay line.
   * - 2
     - The producer's result on its write bus, in the same cycle.
     - The load data, from the delay line.
   * - 3
     - The register file. The write is still pending when the read address is taken, and the block forwards it.
     - The load data, from the delay line.
   * - 4
     - The register file.
     - The register file, forwarded from the pending write as for k = 3 of an ALU producer.
   * - 5 and more
     - The register file.
     - The register file.

In every case the operand on ``opd_*`` (or on the named bypass) is the value that the producer wrote.
If a register has two producers within this window, the one with the smaller k decides, and an ALU producer wins over a load at equal k of 1 or 2, and the load wins from k = 3 on.
Rename never lets this happen to a register that a waiting op reads, so it matters only to a testbench that reuses registers quickly.

Dispatch flow control
---------------------

``disp_ready`` is loaded at the end of every cycle.
For each port the block counts its free entries at the start of the cycle, less the entries written at D1 in this cycle, less the ops for that port in the group taken in this cycle.
``disp_ready`` is loaded with 1 only if every port's count is at least the watermark.
Entries freed by grants in this cycle are counted from the next cycle.
So a port with fewer free entries than the watermark stops dispatch for all ports, and no group ever finds its port full at D1.

A group may use any mix of lanes, ports and load marks, and up to four lanes may go to one port.
Lanes whose ``disp_valid`` is 0 are ignored, and so is every lane while ``disp_ready`` is 0.

Ready scoreboard
----------------

The block keeps a ready bit for each of the 256 registers.
Reset sets every bit.
An op with a valid destination, and a load mark, clear the bit of the destination at D1.
A grant sets the bit of its destination in the grant cycle, and a load tag sets its bit in the cycle that it arrives.
When a set and a clear meet on one register in one cycle, the set wins.

At D1 a source is ready if its bit is set and no older lane of the same group names the register as its destination, or if the register is broadcast in this cycle (by a grant or a load tag).
The broadcast wins over the older lane.
This case occurs when a load tag arrives in the cycle in which the load mark of its register is at D1: the tag is legal, the register is ready, and so is the source of a younger lane in the group.

Register file
-------------

Every register is written by the result in its slot, in both copies of its bank.
A source read and a write of the same register on the same edge is forwarded, so a read never sees the old value of a register whose producer has already written it.
The register file is not reset. A register that has never been written reads an unknown value.

Write-bus checks
----------------

In each slot the block compares each write bus with what it expects.
It writes the register that it expects, with the data on the bus, whatever ``res_valid`` and ``res_tag`` show.
A slot in which ``res_valid`` differs from the expectation, or ``res_tag`` differs from the expected register while a write is expected, sets the bus's bit in ERROR.
A bus that shows a result where none is expected writes nothing.
A read of ERROR taken two cycles or more after the slot shows the bit. In the cycle of the slot and the one after it, the bit may or may not show yet.

Configuration
-------------

A request is one 16-bit word, and each request gets one 16-bit response.

.. list-table:: Request on ``cfg_in_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15
     - 1 for a write, 0 for a read.
   * - 14:12
     - Register address.
   * - 11:0
     - Write data. Ignored for a read.

.. list-table:: Response on ``cfg_out_data``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15
     - 1 if the address holds no register.
   * - 14:12
     - The request's address.
   * - 11:0
     - The register's value after the request. 0 for an address with no register.

The two steppings of the block differ in these registers alone.
Stepping A is the 850 MHz part and the 900 MHz grade as released.
Stepping B is the 900 MHz grade's metal-only change, after which a control ring that reads every address to find a block's registers leaves no error behind.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 16 14 60

   * - Address
     - Name
     - Reset
     - Function
   * - 0
     - PORT_ENABLE
     - 0x00F
     - Bit ``p`` enables the select of port ``p``. Bits 11:4 read 0.
   * - 1
     - WATERMARK
     - 4
     - Free entries that every port must keep for ``disp_ready``, bits 4:0. The whole 12-bit write data is compared with the range. A write below 4 stores 4, and a write above the entries of one port (``QUEUE_DEPTH``/4, 12 at depth 48) stores that number, and either sets ERROR bit 6.
   * - 2
     - ERROR
     - 0
     - Sticky error bits. Bits 5:0: write bus mismatch, one per bus. Bit 6: watermark write out of range. Bit 7: request to an address with no register (stepping A) or write to one (stepping B). Bit 8: two load tags on one bank in one cycle. Writing 1 to a bit clears it. An error in the same cycle wins over the clear.
   * - 3
     - IDENT
     - 0x1A7 or 0x1A8
     - Read only. Stepping A reads 0x1A7 and stepping B reads 0x1A8. A write is ignored and answered with the value.
   * - 4 to 7
     - none
     -
     - Answered with bit 15 set and value 0. In stepping A every request sets ERROR bit 7. In stepping B only a write sets it, and a read leaves ERROR as it was.

A request is taken in a cycle in which ``cfg_in_valid`` and ``cfg_in_ready`` are both 1.
Its response appears on ``cfg_out`` in the next cycle and stays until ``cfg_out_ready`` is 1.
``cfg_in_ready`` is 0 from the cycle after a request is taken through the cycle in which its response is taken, so one request is in flight at a time.

A write taken in cycle c changes the register at the end of c.
A new PORT_ENABLE acts on the select from cycle c+1.
A port disabled while it holds entries keeps them, and they keep waking up, and they compete again once the port is enabled.
Ops for a disabled port are still dispatched.
A new WATERMARK acts on the ``disp_ready`` loaded at the end of cycle c+1.

Load tags
---------

A load tag wakes the consumers of its register in the cycle that it arrives.
Its bank is registered, and the load takes the write slot of its bank ahead of every op granted in the next cycle.
The data arrives on bus 4+j one cycle after the tag.

The load unit must keep two rules:

- A tag must not arrive before the load mark (or op) that names its register as destination has reached D1. A tag that breaks this rule is overridden by the clear at D1, and the consumers of that register wait until the register is set again.
- The two load ports must not name one bank in the same cycle. If they do, load port 0 writes the bank, the write of load port 1 is lost, and ERROR bit 8 is set. Both tags still wake their consumers, and consumers granted one to three cycles after the tags still get the data of their own load port from the delay line. Where both tags name one register, every consumer gets load port 0's data, the data that the bank keeps. A read of ERROR taken two cycles or more after the tags shows the bit.

Reset
-----

``rst_n`` is sampled on the clock. The block logic is reset from a registered copy of the pin, so it is in reset in each cycle after a cycle in which the pin was 0.
The pin also forces ``disp_ready`` and ``cfg_in_ready`` to load 0, so both are 0 in every cycle in which the logic is in reset.
A group taken in the cycle in which the pin falls is discarded with the rest of the state.
A request taken in that cycle is carried out and answered as in any other cycle, and the reset then undoes what it wrote.

In reset the block empties every queue, sets every ready bit, clears the pipelines, ERROR and the response register, and loads PORT_ENABLE and WATERMARK with their reset values.
Results and load tags are ignored while the logic is in reset.
The register file keeps its contents.
An ALU result that arrives before the first cycle in reset is written.
Load data is written four cycles after it arrives, so load data that arrives in the four cycles before the first cycle in reset is not written.

The logic leaves reset at the edge after the first cycle in which the pin is 1.
``disp_ready`` and ``cfg_in_ready`` are 1 in that first cycle out of reset, and a group or request can be taken in it.

In the first cycle in reset the other outputs still show the registers loaded at the end of the cycle before, so ``pay_valid`` can be 1 in that cycle.
``cfg_out_valid`` is 1 in that cycle if a request was taken in the cycle in which the pin fell or a response was still waiting then, with that response on ``cfg_out_data``, and the ring can take it there as in any other cycle.
From the second cycle in reset on, ``cfg_out_valid`` and ``pay_valid`` are 0, so a response that is not taken in the first cycle in reset is lost.
A control ring that is not reset with the block sees ``cfg_out_valid`` fall without its response taken in that case.
It must either take the response in the first cycle in reset, which a ring that holds ``cfg_out_ready`` at 1 while it waits does, or count the request as unanswered and send it again once ``cfg_in_ready`` is 1, against registers that hold their reset values.
Note that a result or load data that arrives after the logic has left reset is checked like any other.
If the pin is 0 for one cycle only, the result of an op shown in the first cycle in reset arrives in the first cycle out of reset, where no result is expected, and sets the bit of its bus in ERROR.
Load data that follows a tag sent in the last cycle in reset does the same.
Reset the pipes and the load unit with the block to avoid this.
