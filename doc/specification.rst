Lugger-IQ specification
=======================

Lugger-IQ is the integer issue queue and banked physical register file of one core of a 64-core server part.
Rename hands it up to four micro-ops per cycle.
It holds them in 48 entries, 12 for each of the four ALU ports, wakes them from its own grants and from two load-return tags, and issues at most one op per port per cycle.
Issued ops read their sources from 256 physical registers of 64 bits, kept in four banks, and leave on eight registered 64-bit operand buses with their payload.
Results come back on six write buses, four from the ALU pipes and two from the load ports.
Peak throughput is four issues and eight operands per cycle.

The block is one flat level, ``lugger_iq``, in ASAP7 at 1,176 ps (850 MHz) at the slow corner, with about 48,000 cells and eight ``fakeregfile_64x64`` macros.
Its ports, configuration registers and every outcome that you can see from outside are given in the Lugger-IQ interface specification.
Where this document and the interface specification differ, the interface specification is right.

Pipeline
--------

An op takes the stages below.
The cycles are those of an op taken from rename in cycle c and granted in cycle t, which is c+2 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 8 12 80

   * - Stage
     - Cycle
     - Work
   * - D0
     - c
     - The group is captured in the staging register beside the north pins. ``disp_ready`` for the next cycle is loaded (see Dispatch flow control).
   * - D1
     - c+1
     - Each op gets a free entry of its port. Its sources are looked up in the ready scoreboard and compared with this cycle's broadcast tags and with the destinations of older lanes of the group. The entries are written at the end of the cycle.
   * - I
     - t
     - Wakeup, per-port oldest-ready select, bank-port grant and tag broadcast. A granted entry is freed. A winner that is not granted stays and competes again.
   * - R1
     - t+1
     - The source tags go through the read-address crossbar to the macros, which register the address at the end of R1. Each operand's source is chosen by tag comparison (see Operand sources).
   * - R2
     - t+2
     - Macro read data, the same-edge write fix, the operand crossbar and the bypass load the eight operand registers. The payload registers load with them.
   * - EX
     - t+3
     - Outside, in the ALU pipe, which sees ``pay_*`` and ``opd_*``.
   * - WB
     - t+4
     - The result arrives on its write bus at 765 ps. It is written into both copies of its bank at the end of the cycle and feeds the late bypass into R2.

A producer granted in cycle T broadcasts its tag in T, so a dependent op can be granted in T+1 and back-to-back single-cycle ops issue without a gap.
An op whose last source tag is broadcast in cycle w reaches the pipe in cycle w+4 at the earliest.

Issue
-----

Each entry keeps, for each source, a ready bit and a two-bit count of the cycles since wakeup that stops at 3.
In every cycle the entries compare their waiting source tags with six broadcast tags, the destinations of the four grants and the two load tags.
Each port picks its oldest ready entry with a 12 x 12 age matrix.
Lane order sets the age within one dispatch group.
A port that is disabled by PORT_ENABLE selects nothing, and its entries keep waking up.

The grant unit then takes the four winners in fixed order, port 0 first.
Each bank has one left read port, one right read port and one write port.
A winner is granted only if it can have every resource that it needs:

- the left read port of the bank of its left source, if that source needs a bank read,
- the right read port of the bank of its right source, if that source needs a bank read,
- the write slot of the bank of its destination, if it has one.

A source needs a bank read when its count is 3.
A read port already taken in this cycle for the same register counts as free, so two ops can share one read.
An op whose left and right sources are the same register takes one left and one right read, because the left copies feed only the left buses.

A granted op writes in slot t+4.
Loads announced in cycle t-1 claim the same slot, and they take their banks first.
The load tag arrives at 590 ps, too late to take part in the grant of its own cycle, so its bank is registered at the west edge and the grant of the next cycle sees it as a flop.
Granted ops then take the remaining banks in port order.
There is no replay, so every granted op issues, and its result always has its slot.

Operand sources
---------------

In R1 each operand compares its tag with the destinations of the ops granted one and two cycles before its own grant and with the load tags of one to three cycles before.
The distance k found there chooses the source.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - k
     - ALU producer
     - Load
   * - 1
     - The pipe's own bypass. The payload names the producing pipe, and the operand bus keeps its value.
     - Load delay stage 2
   * - 2
     - Late result on the write bus, at 765 ps
     - Load delay stage 3
   * - 3
     - Bank read, corrected by the bank's last-write register
     - Load delay stage 4
   * - 4
     - Bank read
     - Bank read, corrected by the last-write register
   * - 5 and more
     - Bank read
     - Bank read

The wake count only decides whether the grant claims a read port, and the R1 comparison alone decides where the operand comes from.
A source that the scoreboard shows ready at D1 starts with its count at 3, even when its producer was granted only one cycle before, unless its register is also broadcast in that cycle, when the count starts at the broadcast.
Such a source can take a read port that the bypass then makes unnecessary, but a source that needs a read always has its port.
A load at k = 3 also spends its read for the same reason.

Register file
-------------

Physical register ``p`` lives in bank ``p[1:0]``, row ``p[7:2]``.
Each bank is a left copy and a right copy, each one ``fakeregfile_64x64`` behind the ``lq_sram_64x64`` wrapper.
The macro is 64 words of 64 bits with one read port and one write port, both on ``clk``.
Both copies of a bank are written together with every write-mask bit set, and the left copies feed only the four left operand buses.
The project models the macro in ``model/fakeregfile_64x64.sv`` because the model shipped with the PDK has the wrong ports.

The data of slot s is captured at the end of s in a pending-write register of its bank, next to the east edge, and both copies are written from that register at the end of s+1.
The late result therefore only has to reach a flop in the 340 ps after its 765 ps arrival, and the macros' write pins get a whole cycle.
A read whose address was taken at the end of s does not yet see slot s, so R2 takes the operand from the pending-write register when the read row matches.
The model returns an unknown value for a read of a row written on the same edge, so each bank also keeps a last-write register with the row and data of the write made at the end of s+1, and R2 takes the operand from it for a read taken on that edge.
The pending-write register covers an ALU producer at k = 3 and a load at k = 4, and the last-write register covers an ALU producer at k = 4 and a load at k = 5.

Load data arrives on write bus 4 or 5 one cycle after its tag and waits in a four-stage delay line of its load port until slot L+5.
Stages 2 to 4 also serve consumers at k = 1 to 3.
The register file is not reset.

Dispatch flow control
---------------------

``disp_ready`` is a register, so a group taken in cycle c is written into the entries only at the end of c+1.
Two groups are therefore in flight between the ready register and the entries.
If the ready bit counted only free entries, a port with four free entries would take one group in cycle c, show the old count again in c+1, and take a second group that finds no entry at D1.
Its destinations would already be cleared in the scoreboard, and their consumers would wait forever.

The count for each port is therefore the free entries at the start of the cycle, less the ops at D1 in this cycle, less the ops for that port in the group taken in this cycle, counted from the ``disp_`` pins.
A group is taken in cycle c+1 only if this count was at least the watermark (never below 4) in cycle c.
The entries free at D1 in c+2 are at least that count, because grants only add entries, so the four ops of the group always fit.
Entries freed by grants of the current cycle are counted from the next cycle, which keeps the grant off the path into the ready register.

Ready scoreboard
----------------

The block keeps a ready bit for each of the 256 registers, with eight lookups (two sources of four lanes) at D1.
An op with a destination, and a load mark, clear the bit of the destination at D1.
A grant sets the bit of its destination in the grant cycle, and a load tag sets its bit in the cycle in which it arrives.
When a set and a clear meet on one register, the set wins.
Reset sets every bit.

At D1 a source is ready if its bit is set and no older lane of the group names it as destination, or if it is broadcast in this cycle.
The broadcast wins over the older lane.
This matters when a load tag arrives in the D1 cycle of its own load mark, which the load unit may do.
A younger lane of that group then wakes at k = 1 from the delay line, and a later group finds the bit set.
The interface specification gives the two rules that the load unit must keep, and the outcome when it breaks them.

Configuration and reset
-----------------------

The configuration link, the packet format, the four registers and the effect of a change on traffic in flight are given under Configuration in the interface specification.

The block has two steppings, which differ in the configuration registers and nowhere else.
Stepping A is the 850 MHz part and the 900 MHz grade as released.
Stepping B is the 900 MHz grade's metal-only change, which alters what sets ERROR bit 7 (a write to an address with no register, and no longer a read) and the IDENT value, so that software can tell the steppings apart.
The interface specification gives the rules of both under Configuration.
Stepping B's RTL, reference model and testbench are the frozen ones with the patch ``eco/900b/stepping_b.patch`` applied to a copy, and its design file ``design_900b.json`` names those copies.

Reset is synchronous, because no ASAP7 scan flop has an asynchronous reset.
The logic is reset from a registered copy of ``rst_n``, one cycle after the pin.
The pin itself makes the ``disp_ready`` and ``cfg_in_ready`` registers load 0, so both are low in every cycle in which the logic is in reset.
This keeps the pin off every other path, and no transfer is accepted while the logic behind it is in reset.
The response register is cleared by the logic reset alone, so the response to a request taken as the pin falls, or one still waiting then, shows in the first cycle in reset.
The interface specification gives the cycle-by-cycle outcome under Reset, with what a control ring that is not reset with the block must do.

Clocks, modes and test
----------------------

There is one clock, ``clk``, and there are no asynchronous inputs.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 56

   * - Mode
     - Period
     - ``scan_en``
     - Port budgets
   * - ``func``
     - 1,176 ps
     - 0
     - As in the table of port budgets below. Capture also runs in this mode, on the functional clock and constraints.
   * - ``shift``
     - 10 ns
     - 1
     - Half the period on every input and output.

Clock gates sit on the payload of each queue entry and on each operand register group.
Each is an ``ICGx1_ASAP7_75t_L`` behind the ``lq_clock_gate`` wrapper, with its test enable on ``scan_en`` so that every gate is open in shift.
Scan is inserted after synthesis by the project's own database script, which swaps every flop for ``SDFHx1`` and stitches 16 chains by location.
The flow's own scan replacement fails on ASAP7.

The clock tree is built in three steps.

1. The 16 clock pins of the macros are taken off the clock net, and the tree is built for the 5,989 flops and 56 clock gates with ``BUFx12f``, ``BUFx8`` and ``BUFx4`` buffers in clusters of at most 20 sinks within 25 um. Wire delay is estimated on M5. The clock gates are sinks of the top of the tree, and each gate drives a subtree of its own for its 51 entry flops or 64 operand flops.
2. Each macro gets a ``BUFx12f`` clock buffer of its own beside its clock pins, fed from the net one level above the nearest leaf buffer, so that the macros are clocked with the flops around them rather than ahead of them, and their pins load no leaf of the registers. On one tree, joining each macro pin to the leaf with the earliest arrival at its driver, as in run place_reorder, left the macros 36 ps after the registers' mean at SS, and their own buffers 16 ps (run cts_macro_buffers).
3. The scan chains are reordered so that flops of one leaf net follow each other. Each chain keeps its flops and its ends, and from each flop the next is the nearest unused flop of the same leaf within 10 um, or else the next flop of the old chain. A shift hop between two leaves needs a hold buffer about half the time, and a hop within one leaf does not.

The constraints are then read again with the tree built, so that the port delays count from the registers' mean clock arrival, and setup, hold (with 10 ps of margin beyond the 5 ps uncertainty) and transitions (to 200 ps) are repaired against the propagated clocks.

Clock insertion delay and skew are checked at SS, TT and FF on the final database's extracted parasitics.
Each pin's latency is taken midway between its early and late arrival, so the derates widen neither figure.
Insertion delay, the latest latency at any register or macro clock pin, must stay within 300 ps, and skew within 5% of the period.
In the 850 MHz part the skew is taken over every register clock pin, and again with the macros' clock pins.

The 900 MHz grade delays some registers on purpose by useful skew, with skew buffers (``lq_skew_buf*``) between a tree leaf and their clock pins, and later passes can stack more buffers on the same registers.
Its check therefore separates the tree from these offsets:

- The input of a register's first skew buffer is that register's tree sink. Tree skew is measured over these sinks and the clock pins of the registers with no skew buffer, and again with the macros' clock pins. Insertion delay is the latest of all of them.
- A register's offset is its latency less that of its tree sink. No offset may exceed the tree's skew limit (55.5 ps).
- The full spread over all registers and the latest register are reported beside these figures but not judged.

A register delayed on purpose is not skew error, but the leaf that feeds it is part of the tree.
If skewed registers were simply left out, a leaf whose registers are all skewed could be early without being seen.
A limit for each buffer would not bound stacked buffers, so the offset is measured over the register's whole chain.
Tree error, such as an early leaf, must be balanced in the clock tree stage and is never counted as an offset.

The grade's flow lists every skew buffer with its input net and loads, and every register's chain of skew buffers, in a file beside its final database (``flow/g900/skew_list.tcl``).
The check reads that list and fails if the list and the database differ in any buffer, input net, load or chain.

Units and size
--------------

Each unit is one module under ``rtl/`` with the prefix ``lq_``.
The cell counts are planning figures and will be replaced by those of the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 24 60 16

   * - Module
     - Contents
     - Planned cells
   * - ``lugger_iq``
     - Top level, ports and wiring
     - 0
   * - ``lq_dispatch``
     - Staging register, free-entry search per port, ready register and watermark
     - 2,500
   * - ``lq_scoreboard``
     - 256 ready bits, eight lookups, set and clear decoders
     - 3,000
   * - ``lq_iq_port`` (4 copies)
     - 12 entries, six-tag wake compare, wake counts, age matrix, select
     - 4,500 each
   * - ``lq_grant``
     - Bank-port check, write-slot allocation, load priority
     - 1,000
   * - ``lq_read_addr``
     - Read-address crossbar and operand-source choice (R1)
     - 1,000
   * - ``lq_regfile``
     - Four banks of two macros, write-data multiplexers, last-write registers, load delay line
     - 4,000
   * - ``lq_operand``
     - Operand crossbar, bypass, eight operand registers
     - 7,000
   * - ``lq_payload``
     - Payload pipeline to the pipes
     - 1,000
   * - ``lq_config``
     - Configuration link and registers
     - 500
   * - ``lq_clock_gate``, ``lq_sram_64x64``
     - Wrappers for the clock gate and the macro
     -

These planning figures add up to 38,000 cells for synthesis.
The queue depth ``QUEUE_DEPTH`` (a multiple of 4 from 32 to 64) moves the size most.
Synthesis at depths 40, 44 and 48 gave 42,523, 45,177 and 48,071 cells (run place_project_floorplan), and placement adds about 2%, so depth 48 comes nearest the planned 48,000 placed cells and is kept.
At depth 48 the netlist has 49,349 cells with its flops and macros, and 49,793 standard cells are placed besides 3,156 taps (run place_reorder).

Floorplan
---------

The outline is sized for 47% utilization, which counts cells, taps and macros over the core.
It is set low because the wakeup broadcast and the operand crossbar are bound by wires rather than by cells.
The plan sized it from the scan-flop area plus about 0.085 um\ :sup:`2` for every other cell, which gave 99 x 158 um.
The first placement on that core filled 58%, so the core is now sized from placed and repaired designs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Stage (run)
     - Cells, taps and macros (um\ :sup:`2`)
     - Share of a 20,292 um\ :sup:`2` core
   * - Placed (place_outline)
     - 9,175
     - 45.2%
   * - Clock tree and hold repair (cts_first)
     - 9,600
     - 47.3%
   * - Routed, about 3% more
     - about 9,900
     - about 48.8%

Utilization must stay within 47 plus or minus 2 points at every stage, which needs a core of 20,200 to 20,400 um\ :sup:`2`.
The core is 113.184 x 179.28 um (1.58:1), on the site and M5 grid in width and the row and M4 grid in height, with a 2.16 um margin to the die.
Reordering the scan chains by clock leaf (see Clocks, modes and test) removes most of the shift hold buffers, so the routed share is expected below the figure in the table.

The macros stand in two columns of four, both mirrored so that their pins, which the LEF puts on the west side, face east.
Bank 0 is at the south, and the four banks are spread evenly over the height, with about 17 um between banks.
Across the width, from the east edge:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Band
     - Width (um)
     - Contents
   * - East band
     - 22
     - Operand registers, bypass and crossbar, payload registers and load delay line, sliced by bit with bit 0 at the south
   * - Right copies
     - 8.36
     - Right copy of each bank, with its write-data multiplexer beside it
   * - Channel
     - 10
     - Routing only beside each bank. Rows shorter than 14 um beside a macro get no taps, so the channel is blocked for cells from the south to the north edge of each bank. The rows between banks run across it.
   * - Left copies
     - 8.36
     - Left copy of each bank
   * - West part
     - about 64
     - The four queue ports stacked north to south, with the grant unit and the scoreboard in their middle, the dispatch staging under the north pins and the configuration unit at the west edge

The west part holds about two thirds of the cells, which is why it gets more than half the width.
The east pins are interleaved by bit, so that each bit slice holds the operand and result bits of one bit position.
The late result is captured in a pending-write register per bank beside the east edge (finding DR-11), so no result net runs from its pin to a macro in the same cycle.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 46 12 30

   * - Edge
     - Ports
     - Pins
     - Layers
   * - East
     - ``res_*``, ``opd_*``, ``pay_*``
     - 1,110
     - M4 and M6
   * - North
     - ``disp_*``, ``disp_ready``
     - 221
     - M5 and M7
   * - West
     - ``ldt_*``, ``cfg_in_*``, ``cfg_out_*``, ``rst_n``
     - 55
     - M4 and M6
   * - South
     - ``clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34
     - M5 and M7

At the PDK's pitches (48 nm on M4, 64 nm on M6) the 179 um east edge has about 6,500 tracks on the two layers, about six for each east pin.
Signals and the clock are routed on M2 to M7.
The power mesh is on M8 and M9 and the cell rails on M1 and M2, and lower straps are added only where the drop limit needs them.
The macros' M4 supply pins are picked up from above.
Every port is buffered at the edge.

Timing budgets
--------------

Setup is checked at SS with a 5% derate on cells and nets and 35 ps of clock uncertainty.
The macro has only a typical Liberty view, so it takes a 10% derate, which makes its 218 ps clock-to-output 240 ps and its 50 ps setup and hold 55 ps.
Every figure that rests on these macro values is an estimate until the macro has a slow-corner view.
The budgets take 35 ps of setup for the ``SDFHx1`` capture flop, which the SS Liberty gives as about 31 to 36 ps for fast data slews.
Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Arithmetic (ps)
     - Budget (ps)
   * - Issue loop, from ready flop through select, grant, broadcast and wake compare back to the ready flop
     - 1,176 - 35 - 35
     - 1,106 derated, about 1,050 before derate
   * - Late result, pin to operand register
     - 1,176 - 765 - 35 - 35
     - about 340
   * - Late result, pin to macro write data
     - 1,176 - 765 - 35 - 55
     - 321 (estimate)
   * - Load tag, pin to wake compare and bank register
     - 1,176 - 590 - 35 - 35
     - about 515
   * - Macro read to operand register
     - 1,176 - 240 - 35 - 35
     - about 870 (estimate)
   * - Operand or payload register to east pin
     - 1,176 - 765 - 35
     - 376
   * - Dispatch pins to staging register
     - 1,176 - 530 - 35 - 35
     - 576
   * - ``disp_ready`` register to pin
     - 1,176 - 530 - 35
     - 611
   * - Configuration and reset pins to register
     - 1,176 - 470 - 35 - 35
     - 636
   * - Configuration register to pin
     - 1,176 - 470 - 35
     - 671

The late-result budget covers the edge buffer, the wire and the last multiplexer level, and the write-data budget covers the wire and a 4:1 multiplexer.
The load tag reaches only the wake compare and the bank register, never the grant.
The issue loop sets the floorplan of the queue, so keep the grant unit and the scoreboard between the four ports.

Every path into the macros must also meet hold at every corner with 55 ps (estimate) plus the hold uncertainty, because the typical view gives the same hold time everywhere.
That covers 624 macro input pins, 78 on each macro (6 read address, read enable, 6 write address, write enable and 64 write data).
The write-mask pins are tied high and have no timing.
Leave room in front of these pins for hold buffers.

Production revision
-------------------

The base revision closes with 5 ps of hold uncertainty and a 250 ps limit on data transition.
The production revision must reach 10 ps and 180 ps by a script on the routed base database that only resizes cells and adds buffers, touching at most 3% of the instances (about 1,440 of 48,000).
Macros, flops, the clock tree, the pins and the outline stay fixed.
The 624 macro inputs alone are over 40% of that allowance, so the base flow repairs hold with at least 5 ps of margin at SS and FF in both modes, and data transition with margin below 250 ps.
Placement keeps room around the macro inputs and in the east band for the cells that the script adds.
The script sets ``dont_touch`` on flops, macros and clock-tree cells.

Reference model
---------------

``model/lugger_iq_model.py`` is a cycle model of the whole block at its ports, written from this document and the interface specification in Python with the standard library only.
Its ``step`` method takes the pin values of one cycle, as integers under the port names of ``lugger_iq``, and returns the outputs that the block drives in that cycle.
It keeps the queue with its age order, the scoreboard, the grant rules, the write slots, both copies of every bank, the bypass choice, the delay line, the configuration link and reset.
It raises an error where the block would break one of its own invariants, such as an op that finds its port full at D1.
Run its tests with ``python3 -m pytest -q model/test_model.py``.

The model covers functional mode only.
It leaves out scan and the clock gates, keeps no timing inside the cycle, and tracks unknown values only for registers that have never been written.
