Diuca-NTB integration notes
===========================

Diuca-NTB sits between the request ingress of one NTB port group and the switch crossbar, with the completion return on its north edge and its AHB-Lite configuration port on the south edge.
The switch carries four instances.
Each one is a flat hard macro of 136.134 um by 204.120 um that routes on M1 to M7.
The ports, registers and commands are specified in *Diuca-NTB interface*, the clock tree in *Diuca-NTB clocking*, and the reasons behind the figures below in *Diuca-NTB specification*.

Pins
----

Pins stand on the die edge, 0.3 um deep, alternating between the two layers of their edge.
Lane ``i`` of every west and east bus sits in the lane's band, lane 0 to the south, ordered by bit.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span along the edge (um)
   * - west
     - lane 0 to 3 of ``req_valid``, ``req_hdr``, ``req_tag``, ``req_ready``, ``req_ready_np`` (147 pins a lane)
     - M4, M6
     - 1.2 to 38.5, 38.7 to 75.9, 88.2 to 125.4, 125.7 to 162.9 (y)
   * - west
     - ``core_clk``
     - M4
     - 102.1 (y), with 3 um free on either side
   * - east
     - lane 0 to 3 of ``xbar_valid``, ``xbar_hdr``, ``xbar_tag``, ``xbar_ready`` (146 pins a lane)
     - M4, M6
     - as on the west edge (y)
   * - north
     - ``cpl_in_valid``, ``cpl_in_tag``, ``cpl_in_hdr``, ``cpl_in_ready``
     - M5, M7
     - 1.3 to 67.9 (x)
   * - north
     - ``cpl_out_valid``, ``cpl_out_ready``, ``cpl_out_tag``, ``cpl_out_hdr``
     - M5, M7
     - 68.3 to 134.8 (x)
   * - south
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``core_rst_n``, ``ahb_*`` inputs, ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``fabric_clk``, ``fabric_rst_n``
     - M5, M7
     - 19.5 to 116.6 (x)
   * - south
     - ``scan_in[15:0]`` on M5, ``scan_out[15:0]`` on M7, spread over the edge
     - M5, M7
     - 1.6 to 134.5 (x)

The LEF of the hand-off gives every pin's shape.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - frequency
     - runs
   * - ``core_clk``
     - west, mid height
     - 1.125 GHz (889 ps)
     - always in functional mode, including during either reset
   * - ``fabric_clk``
     - south
     - 250 MHz, asynchronous to ``core_clk``
     - always in functional mode, including during either reset
   * - ``scan_clk``
     - south
     - 100 MHz
     - only in scan shift

``core_clk`` comes from the switch clock tree.
The chip balances its tree against the insertion delays below, which run 12 gave at each corner (the project's clock check).
The port budgets count from the mean clock arrival at the block's registers, and the last two columns give the early and late arrival of the register that the hand-off SDC names as that reference.
The Liberty views are written by the router, whose timer takes a register a few picoseconds away from it, and the hand-off check holds every port of the views within 10 ps of flat timing.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion, latest sink
     - mean arrival, unscheduled flops
     - skew among them
     - reference, early and late
   * - ``core_clk``
     - SS
     - 345.1 ps
     - 278.7 ps
     - 37.7 ps
     - 235.4 ps, 279.5 ps
   * - ``core_clk``
     - FF
     - 204.0 ps
     - 171.5 ps
     - 26.4 ps
     - 148.2 ps, 171.0 ps
   * - ``fabric_clk``
     - SS
     - 125.4 ps
     - 123.7 ps
     - 5.0 ps
     - 101.3 ps, 124.4 ps
   * - ``fabric_clk``
     - FF
     - 76.3 ps
     - 74.5 ps
     - 3.9 ps
     - 63.8 ps, 74.1 ps

The latest ``core_clk`` sinks are the segment macros' clock pins, which the skew table schedules 60 ps late at SS and 27 ps late at FF (*Diuca-NTB clocking*).
These offsets are inside the block and are part of its timing views, so the chip does not balance against them.
It balances against the mean arrival of the unscheduled flops, and the insertion figure bounds the latest pin.
The reset bounds in the views count from the first synchronizer stage, whose clock latency is 207.8 ps (``core_clk``) and 99.2 ps (``fabric_clk``) at SS, and 132.2 ps and 61.9 ps at FF.

Port timing
-----------

The external delays below are the chip's share of each cycle, counted from the mean clock arrival at the block's registers.
Inputs are driven as if by a ``BUFx4_ASAP7_75t_L`` and outputs see 4 fF, and the earliest external delay is zero.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - external delay
     - clock
   * - west
     - ``req_valid``, ``req_hdr``, ``req_tag`` in
     - 356 ps
     - ``core_clk``
   * - west
     - ``req_ready``, ``req_ready_np`` out
     - 356 ps
     - ``core_clk``
   * - east
     - ``xbar_valid``, ``xbar_hdr``, ``xbar_tag`` out
     - 578 ps
     - ``core_clk``
   * - east
     - ``xbar_ready`` in
     - 578 ps
     - ``core_clk``
   * - north
     - ``cpl_in_*``, ``cpl_out_ready`` in, ``cpl_in_ready``, ``cpl_out_*`` out
     - 400 ps
     - ``core_clk``
   * - south
     - ``ahb_*``
     - 1.8 ns
     - ``fabric_clk``

In shift mode every port is timed against ``scan_clk`` with external delays from 0 to 4 ns, ``scan_in``, ``scan_en`` and ``test_mode`` included.
The SDC of each mode in the hand-off stands alone and names the register that these delays count from (see Hand-off views).

The crossbar arbiter consumes ``xbar_*`` in the cycle they leave the block, and ``xbar_ready`` must reach the block 578 ps after the clock at the latest.
Inside, ``xbar_ready`` loads only the output buffers' read pointers and counts, and a later ``xbar_ready`` cannot be absorbed.

Request flow control
--------------------

Each lane takes one header a cycle when ``req_ready`` is high.
A non-posted header also needs ``req_ready_np``.
The lane holds at most eight non-posted headers, from the edge that takes each one to the edge that writes it into its output buffer, and ``req_ready_np`` is low while it holds eight.
A source whose non-posted header is not taken can offer a posted header in the next cycle.
Posted writes then do not wait behind reads that the block cannot take.

Inside the lane, a read that has no tag yet is parked, and posted writes behind it pass it.
The lane keeps full rate with one read a cycle as long as tags come at once.
Across the block, the sustained rate is four headers a cycle with at most one of them non-posted, and more reads than that lower ``req_ready_np``.

Tags and completions
--------------------

The block holds 512 proxy tags.
A tag is outstanding from its grant until its last completion passes, and a completion is matched only if its ``cpl_in_tag`` equals the destination that the request was sent to.
Completions that do not match are dropped and counted.

A tag that software releases with ``TAG_RELEASE`` is quarantined, and a core reset quarantines all tags.
Completions that name a quarantined tag are dropped, and quarantined tags are not handed out until ``TAG_DRAIN``.
After a core reset the block therefore grants no tag until software has issued ``TAG_DRAIN``, and reads park until then while posted writes flow.

To release the tag of a request that its requester has given up, software reads tags with ``TAG_READ`` until the reverse entry shows the request's Requester ID, tag and source port tag with the state outstanding, and then issues ``TAG_RELEASE`` of the same index.
The release acts only if nothing has happened to the tag since that read, so a late completion that retires the tag, or a new request that takes it, turns the release into no change.
Software can read the tag again to see the outcome.
Each ``TAG_READ`` holds the completion path for one cycle, and for a second cycle when the tag's reverse entry is written in its read cycle.

Software must keep to these rules:

* Release a tag only after its request has timed out at the requester. By then its header has left the block, unless the crossbar has held that lane for the whole timeout.
* Issue ``TAG_DRAIN`` only when no completion can still arrive for a quarantined tag, that is when each such request has been answered or abandoned by its completer.
* After a core reset, rewrite the windows and CAM entries, which reset clears, before enabling traffic. The segment table keeps its contents through reset.

The block holds the ``TAG_DRAIN`` transfer until every completion that had passed its tag lookup when the command arrived has also passed its retire stage.
A retire from such a completion then lands before the tags are freed, and cannot free a tag that has been handed out again.
The transfer therefore waits while ``cpl_out_ready`` is low and holds such completions.

A completion that repeats the last completion of a request is dropped if it arrives within four cycles of it.
A later repeat can find the tag handed out again to a request for the same destination, and the block cannot tell it from that request's completion.
The switch must therefore not send any completion twice.

From release 1.1 on, the block also logs the first dropped completion (``CPL_DROP_LOG`` at 0x58 and ``CPL_DROP_ENTRY`` at 0x5C), and ``ID`` reads revision 02.
The log names the completion's 10-bit tag field, its ``cpl_in_tag`` and which counter counted it, and keeps it until software writes ``CPL_DROP_LOG``.
We expect software to read ``CPL_DROP_ENTRY``, which holds the whole log in one word, and then clear the log.
Drops between that read and the clear are counted but not logged, so software that must account for every drop compares the two counters with the number of logs that it has read.
Release 1.1 is an ECO on the release 1.0 layout, with the same pins, outline, LEF and cell placement. Its netlist, SPEF, GDS, Liberty and SDC are renewed, and ``changes.txt`` in the hand-off folder lists which.

Resets
------

Both resets are asserted asynchronously at the pin and released in step with their clocks inside the block.
Either can be asserted alone, or both together in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - shortest assertion
     - after it ends
   * - ``core_rst_n``
     - 16 ``fabric_clk`` cycles (64 ns)
     - the ready outputs may rise from the third ``core_clk`` edge after the pin rises. An AHB transfer that starts within four ``fabric_clk`` cycles may still end with ERROR and no effect.
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles (16 ns)
     - the AHB slave serves transfers sampled from the third ``fabric_clk`` edge after the pin rises. The datapath was not disturbed.

A core reset loses the headers and completions inside the block.
While the core side is in reset, the AHB port answers all transfers with ERROR.
While the fabric side is in reset, including the two ``fabric_clk`` edges after the pin rises, the AHB port answers every transfer with ERROR, and a transfer under way when the reset asserts also ends with ERROR.
A write among those takes effect once if it had already reached the core side, so software that resets the fabric side in the middle of a write should read the register back.
A command that the core is still running, such as a ``TAG_DRAIN`` held by ``cpl_out_ready``, is not cut short by a fabric reset, and the first transfer after the reset waits for it.

Power
-----

The block's supply straps end on M7, running vertically, 25 a net at a pitch of 5.4 um.
The block's static IR drop is held to 3% of the supply on each rail, measured from the points where the chip's M8 straps cross the block's M7 straps.
We assume a VDD and VSS pair of M8 straps every 20 um over the block, VDD at y = 10 + 20k um and VSS at y = 20 + 20k um (k = 0 to 9), which feeds each net at 250 points.
The chip's drop from its bumps down to those crossings adds to the block's 3% and is the chip's to budget.

.. list-table::
   :header-rows: 1

   * - M8 pairs
     - feed points a net
     - VDD drop
     - VSS drop
   * - every 20 um (assumed)
     - 250
     - 1.28%
     - 0.97%
   * - every 40 um
     - 125
     - 1.83%
     - 1.76%

Both rows are sign-off's static analysis of run 12 at the workload's activity, estimates because they take the specification's macro power (4 mW a segment-table macro and 3 mW a reverse-table macro at full rate).
At both pitches the worst VDD point is the land buffer of reverse bank 3's read clock in the north-east corner, and the worst VSS point is reverse bank 0.

The workload run (four headers and one completion a cycle) gives this power by corner, with the activity of the simulation and no glitches.

.. list-table::
   :header-rows: 1

   * - corner
     - total
     - clock tree
     - flops and logic
     - leakage
     - SRAM macros
   * - SS 0.63 V 100 C
     - 86.7 mW
     - 6.1 mW
     - 15.2 mW
     - 1.96 mW
     - 65.4 mW
   * - TT
     - 90.7 mW
     - 6.7 mW
     - 18.6 mW
     - 1.16 mW
     - 65.4 mW
   * - FF
     - 98.0 mW
     - 8.9 mW
     - 23.8 mW
     - 1.11 mW
     - 65.4 mW

The macro figure is what the macros' typical-only Liberty views and the stated macro power give, and it does not change with the corner, so it is an estimate.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - static. High selects ``scan_clk`` on both clock trees, low in functional mode
   * - ``scan_en``
     - shift enable, low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, on the south edge, timed against ``scan_clk``

Scan is full.
Each chain holds flops of one clock domain and needs no lockup latch.
The chains are of about equal length.
Shift runs at 100 MHz.

Hand-off views
--------------

``make layout`` puts the views in ``build/handoff`` with a manifest of their sizes and checksums.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``diuca_ntb.gds``
     - the layout with the kit's cells merged in. The kit's SRAM macros have no drawn geometry, so they are empty cells at their places
   * - ``diuca_ntb.lef``
     - abstract with pins, obstructions on M1 to M7 and the M7 supply straps
   * - ``diuca_ntb_slow.lib``, ``diuca_ntb_fast.lib``
     - timing models at SS 0.63 V 100 C and FF, each written in a session of its own
   * - ``diuca_ntb.v``, ``diuca_ntb.spef``
     - routed netlist and its parasitics, for flat timing
   * - ``diuca_ntb_func.sdc``, ``diuca_ntb_shift.sdc``
     - the constraints of both modes, for the routed netlist

The timing models carry the block's 5% OCV on every arc, so the chip must not derate the block's arcs again.
The project's own check places the block by its LEF in a small chip wrapper, times the wrapper with the Liberty at both corners, and compares every port with flat timing of the routed netlist.
On run 12 no port differs by more than 10 ps (the hold uncertainty). The largest difference is 5.6 ps, on the reset setup of ``core_rst_n``, and every other port is within 2.7 ps.
On an earlier layout ``cpl_out_ready`` setup came out 8.5 ps optimistic, because the model writer does not follow an arc between two outputs of one adder cell, so that figure can move with the layout.
The same check compares the pins of the LEF, the Liberty, the netlist and the GDS.

Constraints
~~~~~~~~~~~

Each hand-off SDC holds our constraints of its mode as OpenSTA reads them on the routed netlist and SPEF at SS, written out again by ``write_sdc``.
It sources no file and uses no variable.
Clocks are always propagated, so the files serve the routed netlist only.
Times are in ps and capacitances in fF, the units of the kit's Liberty, and the files set no units of their own.
They are read after the kit's Liberty of one corner, the netlist and the SPEF, with nothing set before:

.. code-block:: tcl

   read_verilog diuca_ntb.v
   link_design diuca_ntb
   read_spef diuca_ntb.spef
   read_sdc diuca_ntb_func.sdc
   read_spef diuca_ntb.spef

The SDC sets the port loads, so the SPEF is read again after it.

Every external delay counts from the clock arrival at one register of the block (``-reference_pin``), the register nearest the mean arrival of its clock's registers at SS.
Its late arrival times setup and its early arrival times hold.

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - reference (clock pin)
     - SS, early and late
     - FF, early and late
   * - func
     - ``core_clk``
     - ``u_lane[1].g_tag[1].entry_tag[6]$_DFF_P_/CLK``
     - 235.4 ps, 279.5 ps
     - 148.1 ps, 173.5 ps
   * - func
     - ``fabric_clk``
     - ``u_ahb.ahb_hrdata[21]$_DFF_P_/CLK``
     - 101.3 ps, 124.4 ps
     - 61.6 ps, 73.8 ps
   * - shift
     - ``scan_clk``
     - ``u_regs.drain_request$_SDFFE_PP0P_/CLK``
     - 262.4 ps, 305.8 ps
     - 171.3 ps, 196.9 ps

At FF our own constraints pick again, and the late arrival of the register nearest the FF mean of ``core_clk`` is 2.5 ps earlier than that of the one named here.
We timed run 12 at FF with OpenSTA on the hand-off netlist and SPEF, once with each SDC.
The functional hand-off SDC gives 2.5 ps less setup slack at the inputs and 2.5 ps more at the outputs than our own, and in both modes hold at the ports moves by up to 1.0 ps.
The worst hold slack at FF is internal and does not change.

``write_sdc`` keeps every constraint but none of the comments, and it spells some of them out differently:

* Input and output delays, driving cells, loads and case analysis are given port by port, the delays with ``-min``, ``-max`` and ``-add_delay``.
* The general derates are written as ``set_timing_derate -early 0.95`` and ``-late 1.05``, which cover cell and net delays as before. The 10% derates stay on the two macro cells (``fakeram_256x64``, ``fakeregfile_128x64``).
* ``set_load 4`` becomes ``set_load -pin_load 4``, and the driving cell gets an input transition of 0, its default.

The reasons for the exceptions and the case analysis, which the files no longer carry, are these:

.. list-table::
   :header-rows: 1

   * - mode
     - constraint
     - reason
   * - func
     - case analysis 0 on ``test_mode`` and ``scan_en``
     - both clock muxes pass their own clock, and every scan flop takes D
   * - func
     - case analysis 0 on ``scan_in`` and ``scan_clk``
     - ``scan_in`` reaches only SI pins and ``scan_clk`` is shut out of both muxes, so neither is timed against the functional clocks
   * - func
     - ``set_max_delay 889 -ignore_clock_latency`` between ``core_clk`` and ``fabric_clk``, with ``set_false_path -hold``
     - the configuration handshake moves held address and data behind a two-flop synchronized toggle, and one core period lets them settle before the toggle can be seen
   * - both
     - ``set_max_delay 889 -ignore_clock_latency`` from ``core_rst_n`` and ``fabric_rst_n``, with ``set_false_path -hold``
     - each raw reset is asynchronous and reaches only the first stage of its own synchronizer. The bound keeps those wires short
   * - shift
     - case analysis 1 on ``test_mode`` and ``scan_en``, 0 on ``core_clk`` and ``fabric_clk``
     - both trees carry ``scan_clk``, and every scan flop takes SI

Note that OpenSTA, reading the kit's Liberty, times each clock gate (``ICGx*``) through a CLK to GCLK arc whose ``when`` condition is always true while ``scan_en`` is 1, and that arc has a fall table only.
In shift mode every flop behind a clock gate then sees the falling clock edge alone, and 31,669 endpoints of run 12 are unconstrained.
The shift SDC names an ungated register for this reason, so its port delays hold in such a tool.
Shift timing of the gated flops in OpenSTA needs that ``when`` removed from a copy of the kit's SEQ Liberty.

The project's own check copies the hand-off folder and reads each SDC there in OpenSTA, with the kit's Liberty at SS, the netlist and the SPEF and nothing else.
It fails on any warning or error while the SDC is read, and on any path in an SDC or the manifest that leads outside the folder and the kit.
It then times the same netlist with our own SDC of the mode, and every figure below must agree within 0.1 ps.
On run 12 both SDCs read cleanly and every figure is equal.

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup
     - worst hold
     - inputs, setup and hold
     - outputs, setup and hold
     - unconstrained endpoints
   * - func
     - 25.751 ps
     - 15.218 ps
     - 25.751 ps, 15.218 ps
     - 64.636 ps, 102.749 ps
     - 0
   * - shift
     - 534.045 ps
     - 24.383 ps
     - 534.045 ps, 24.383 ps
     - 5611.355 ps, 98.229 ps
     - 31,669

1200 MHz grade
--------------

Release 1.2 is a grade of release 1.1 for switches that clock the datapath at 1.2 GHz (``core_clk`` = 833 ps).
It has release 1.1's function and registers, and it drops into the same slot: the outline, the pins, their order and layers, and the LEF are release 1.0's, so the chip's floorplan and its routes to the block stay as they are.
The cells, the macro places, the clock tree and the routes are a new layout.
``make grade-handoff`` puts its views in ``build/g1200/handoff``, and ``make grade-changes`` compares each of them with release 1.1's in ``build/g1200/handoff/changes.txt``.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.1
   * - ``diuca_ntb.lef``
     - the same file, since the abstract written from the grade's layout equals release 1.0's LEF
   * - ``diuca_ntb.gds``, ``diuca_ntb.v``, ``diuca_ntb.spef``
     - renewed, a new layout
   * - ``diuca_ntb_slow.lib``, ``diuca_ntb_fast.lib``
     - renewed, timed at 833 ps with the grade's port budgets
   * - ``diuca_ntb_func.sdc``, ``diuca_ntb_shift.sdc``
     - renewed, the grade's constraints

The chip times the grade with its own views and constraints.
Its port budgets keep the shares of the period that the chip gives each interface: 40% at the west edge (333.2 ps), 65% at the east edge (541.5 ps), 45% at the north edge (375 ps), and 1.8 ns on ``fabric_clk`` at the south edge as before.
The reset pins are bounded by one period of 833 ps in both modes.
The grade's insertion at the ``core_clk`` pin is lower than release 1.0's (307.2 ps against 345.1 ps at the segment macros at SS, run 27), and its Liberty views carry its own clock arrivals.
Power rises with the clock, to 95.9 mW in the workload run of run 27 against 90.7 mW for release 1.0, and the drop reads 1.19% on VDD and 1.03% on VSS with the same M8 feeds (estimates, see Estimates).

Metal-change base
-----------------

Release 1.3 is the 1200 MHz grade laid out again with spare cells and a revision number set in metal, so that a later fix or stepping changes metal and via layers only.
Release 1.4 is the same base laid out again with the repaired ``TAG_READ`` and revision 03, and is what the chip takes now.
It has release 1.1's function and registers at 833 ps, with the ``TAG_READ`` of *Diuca-NTB interface*, and drops into the same slot as releases 1.0 to 1.3: the outline, the pins, their order and layers, and the LEF are release 1.0's.
``make base-handoff`` puts its views in ``build/g1200_spare/handoff``, and ``make base-changes`` compares each of them with release 1.0's.
The table gives release 1.3's views against release 1.2's. Release 1.4 renews every view but the LEF again, and adds no kind of view.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.2
   * - ``diuca_ntb.lef``
     - the same file, the abstract of the base equals release 1.0's LEF
   * - ``diuca_ntb.gds``, ``diuca_ntb.v``, ``diuca_ntb.spef``
     - renewed, a new layout with the spare cells and the revision cells
   * - ``diuca_ntb_slow.lib``, ``diuca_ntb_fast.lib``, ``diuca_ntb_func.sdc``
     - renewed, the grade's constraints on the new layout
   * - ``diuca_ntb_shift.sdc``
     - renewed, with the paths into the chain flops' ``D`` pins cut while shifting
   * - ``diuca_ntb_spares.csv``
     - new, one row a spare cell: instance, cell, cluster, place in um, orientation, and the tie or clock net of each input

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change keeps every cell of the base in its place, fill included, and changes only metal and via layers.

* Spares. Every place of the core where a cell can stand has a whole fix of 40 gates (NAND, NOR, AOI, OAI, XOR, XNOR, inverters and buffers in the proportions of the specification's table), 8 scan flops and 2 clock gates within 25 um, Manhattan. A fix disconnects the inputs it needs from the cluster's tie net and connects them to the logic, and takes the outputs to their loads.
* Spare flops are already sinks of the core clock tree, with ``D``, ``SI`` and ``SE`` tied low and outside the chains. A fix that keeps a flop out of scan leaves ``SE`` tied, and its constraints must keep its ``D`` timed in shift mode, as the base's do. A fix that adds a flop to a chain restitches that chain and ties its ``SE`` to the ``scan_en`` tree.
* The spare clock gate has its clock, enable and test enable tied low. A fix that uses it connects its clock to the nearest leaf net of the core clock and must time the leaf that it loads.
* Revision. Each of the eight bits of ``REVISION`` in ``ID`` comes from a ``TIEHIx1`` or ``TIELOx1`` of a pair that stands side by side in one row, named ``u_regs.u_revision.g_bit[N].u_high`` and ``u_low``. Stepping a bit moves its net from one cell of the pair to the other. The step changes M1 to M5 and V1 to V4 on the nets of the changed bits and no other net, and M6, M7, V5 and V6 stay as they are.
* A change is proved metal-only by sign-off's frozen check with ``base_layers``, ``pins`` and ``outline`` kept, starting from the base's routed DEF, as ``make base-revision-trial`` does for a step from 03 to 04 on a scratch copy.
* A fix larger than the field is sized for, for example 24 delay cells for the hold of a segment macro's address, takes spares from farther away or uses gates as delays, and must be timed with that wire.

Estimates
---------

The SRAM macros have typical timing views only.
Sign-off derates them by 10% each way, and every slack through a macro pin, the schedule's macro offsets, the macro power and the IR drop therefore rest on those views and are estimates.
The macro power is the specification's 4 mW a segment macro and 3 mW a reverse-table macro at full rate.
