Diuca-NTB specification
=======================

Diuca-NTB is the address and requester-ID translation datapath of the non-transparent bridge in a multi-host PCIe switch.
The switch carries four of these blocks, one for each NTB port group (the requirements, section Scope).
Four request lanes each take one TLP header a cycle, translate its address through a BAR window or the segment table, replace its requester ID with a proxy ID, and give each non-posted request a proxy tag.
Completions that come back are matched with the stored reverse entry and leave with the original requester ID, tag and partition.
Software sets up the tables over a 32-bit AHB-Lite port on a separate clock.

The block is one flat hard macro, ``diuca_ntb``, signed off in ASAP7 at 1.125 GHz (``core_clk``, 889 ps).
It holds 64,698 cells after synthesis and eight SRAM macros, 35% more cells than the plan's 48,000, for the reasons given under Floorplan.
What is seen at the ports and registers is specified in *Diuca-NTB interface*, and the split into units with their internal signals in *Diuca-NTB units*.

Request lane
------------

Each lane is an elastic pipeline.
``req_ready`` and ``req_ready_np`` come from flops at the ingress skid pair, and the only ready path that acts in the same cycle is ``xbar_ready`` into the output buffer's read pointer and count.
The output buffer accepts from R5 on its registered count, and a hold inside the lane therefore starts from flops.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - R0
     - Ingress skid pair. Fmt and Type decoded (posted, non-posted, 3DW or 4DW address), address and requester ID extracted.
   * - R1
     - Address and requester ID registered toward the window bank and the CAM, which compare them with every window and entry and register one hit vector for the lane.
   * - R2
     - The bank selects the lowest hit window and the CAM the proxy ID. The lane copies the selected fields and proxy ID into its hold register in the header's first R2 cycle and uses the copy while R2 is held. The segment index goes to the lane's segment macro.
   * - R3
     - Segment entry captured in a 64-bit hold register. All error conditions are known. A translated non-posted header raises its tag request, with the reverse entry's fields, as it moves to R4.
   * - R4
     - Address, requester ID and destination tag rewritten. Fmt[0] is set from the upper 32 bits of the new address and the address words are placed to match. A header crosses between the 3DW and 4DW forms at the 4 GB line.
   * - R5
     - Tag inserted. The header is written into the output buffer, or into the parking queue if it is non-posted and has no tag yet, finds a header parked, or finds the buffer full.
   * - R6
     - Two-entry output buffer. Its head drives ``xbar_*``.

A header taken at edge *n* is offered on ``xbar_*`` from edge *n+6*.
The switch allows seven cycles for request translation (the requirements, section Known risks), which leaves one cycle for a transport register if the floorplan needs it.

Error headers (no window, invalid segment entry, requester ID not in the CAM, a type that is not translated) carry their code in ``xbar_tag`` and never request a tag.

Window and table updates
~~~~~~~~~~~~~~~~~~~~~~~~

A window or CAM write is announced one cycle ahead with ``commit_hold``, and no lane moves R1 to R2 in the commit cycle.
Since the lane also copies its selection in the first R2 cycle, a header held in R2 across a commit keeps the version it compared against.
A segment access from the configuration port takes all four segment macros for one cycle (``segment_access``), and no lane moves R2 to R3 in that cycle.
A header already in R3 keeps its entry in the hold register.

Non-posted credit and parking
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A non-posted header that reaches R5 without a tag, or finds the output buffer full, moves to the lane's parking queue, and posted and error headers behind it pass it.
Parked headers leave in order as their tags arrive, and the parking head has priority over R5 for the output buffer's write port.
A non-posted header that reaches R5 while anything is parked also parks, even if a tag is waiting, so that non-posted headers keep their order.
The parking head leaves with a queued tag, or with a tag granted in the same cycle when R5 holds no posted or error header.
A posted or error header in R5 takes the buffer first in that case, so the late grant never reaches the advance chain of the lane, and the grant is queued for the next cycle.

The lane holds at most ``NP_CREDITS`` = 8 non-posted headers, counted from the edge that takes one to the edge that writes it into the output buffer.
``req_ready_np`` is low while eight are held.
The parking queue, the lane's queue of early grants and the allocator's request queue for the lane each have eight entries.
No non-posted header waits in R5, and no queue can overflow.

We size the credit from its loop:

* A non-posted header taken at edge *n* is written into the output buffer at edge *n+6* when its tag comes at once. A lane that takes one in each cycle then holds six after each edge.
* ``req_ready_np`` is a flop, and the source sees a freed credit only after the edge that frees it. With six held the flop must still be high, which takes seven credits.
* Two lanes can ask for a tag in the same cycle and the allocator grants one a cycle. A grant can therefore slip by a cycle. The late header parks, and every header behind it parks too and leaves one cycle later with the tag granted in its own R5 cycle. The lane then holds seven, and the eighth credit keeps it at full rate through the slip.
* A parking head that could leave only with a queued tag would leave two cycles late, so the lane would hold eight after one slip and lose a cycle. We measured this on the earlier design, and it is why the head takes a tag of the same cycle.

Longer waits for a tag lower ``req_ready_np``, and the source then sends posted headers, which is the intended back-pressure.

Tags
----

Each of the 512 proxy tags is free, outstanding or quarantined, held as two flops a tag in the allocator.
The allocator keeps a queue of eight requests for each lane.
A request that arrives in a cycle when its queue is empty can be granted in that cycle.
The allocator grants one request a cycle in round-robin order over the lanes, always with the lowest free tag, and writes the reverse entry itself in the cycle after the grant.
The reverse table takes at most one write a cycle.
Grants reach a lane in the order of its requests, and the lane gives them to its non-posted headers in order.
A grant that arrives while its header is still in R4 waits in the lane's queue of early grants.

The retire pulse of the completion path sets a tag free.
The tag is not handed out in the cycle of the pulse, and can be from the next one.
``TAG_RELEASE`` moves an outstanding tag to quarantined, and a retire pulse for a quarantined tag is ignored.
If a release and a retire of one tag fall in the same cycle, the retire wins.

A release acts only on the tag that the last ``TAG_READ`` named, the release target.
``TAG_READ`` takes the reverse table's read port for one cycle, or for two (see Lookup), in which C1 does not advance, and registers the tag's state in the allocator in each such cycle.
The allocator keeps the target with a valid flag, which is cleared by a retire pulse or a reverse write that names the target, by any release, and by core reset.
A release whose tag is the target is passed on as a release only if the flag is still set and no reverse write names the tag in the same cycle.
Software finds a request's tag from its reverse entry, and a release that comes after a late completion has retired the tag, or after a new request has taken it, finds no target and changes nothing.
Only a release that takes effect reaches the completion path's lookup flags, so the new owner's completions are not dropped.
A core reset quarantines all tags.
``TAG_DRAIN`` frees all quarantined tags, but only after the completions that were in C2 and C3 when the command was accepted have left C3.
Such a completion has passed its lookup, so a release no longer stops its retire pulse, and a drain ahead of that pulse would let it free the tag under the tag's next request.
The registers send the completion path a one-cycle drain request, which marks the completions in C2 and C3.
A mark moves with its completion from C2 to C3 and is removed when the completion leaves C3 or is dropped in C2.
The registers send the drain to the allocator in the first cycle after the request in which no mark is left, so every retire pulse of a marked completion has landed before it.
Completions in C0 and C1 need no wait, because their lookup drops a quarantined tag, and a tag that is drained and granted again during their wait clears their lookup flag (see Completion path).
The AHB transfer of ``TAG_DRAIN`` therefore waits while ``cpl_out_ready`` holds marked completions.

Tag loop
~~~~~~~~

In one cycle the allocator takes the registered requests, picks a lane, finds the lowest free tag, marks it outstanding and applies the registered retire pulse.
The loop from the free flops back to themselves cannot be pipelined.
We search in two levels, 16 groups of 32 tags with the group summaries computed from the same flops, and isolate the lowest set bit with a parallel prefix.
No 9-bit encode or decode sits inside the loop.
The granted tag is encoded after the loop and leaves through a register.

.. list-table:: Tag loop at SS, 0.63 V, 100 C (estimates)
   :header-rows: 1

   * - step
     - levels
     - ps
   * - clock to output of a free flop
     -
     - 60
   * - group summaries (OR of 32) and lowest group (prefix over 16)
     - 3 + 4
     - 145
   * - lowest tag inside each group (prefix over 32), in parallel with the row above
     - 5
     - (100)
   * - one-hot grant (group AND bit), buffered to 512 flops
     - 1 + 2
     - 60
   * - qualified by a pending request
     - 1
     - 20
   * - next state (grant clears, retire sets)
     - 2
     - 40
   * - setup
     -
     - 25
   * - total
     -
     - 350

The round-robin choice and the decode of the retire tag come from registers and run beside the search.
Against about 820 ps left after uncertainty and derate, the estimate leaves about 470 ps for wire and fanout, and the free flops and the allocator are placed together in the north band.
The first global placement left the loop 47 ps of slack, so wire and the fanout of the grant to 512 tags take most of that margin.

Completion path
---------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - stage
     - work
   * - C0
     - Ingress skid pair, proxy tag extracted. Each of its two entries keeps the completion's lookup flag.
   * - C1
     - Reverse-table read address registered as the completion moves on. In the last C1 cycle the tag state is read, and the lookup flag and the retiring compare decide whether the completion enters C2 as outstanding.
   * - C2
     - Entry read and captured. Match (outstanding and ``cpl_in_tag`` equal to the stored destination), rewrite, and detection of the last completion.
   * - C3
     - One-cycle retire pulse when a matched last completion moves in from C2. Output buffer written.
   * - C4
     - Two-entry output buffer. Its head drives ``cpl_out_*``.

A completion taken at edge *n* is offered from edge *n+4*, inside the six cycles that the switch allows.
A last completion retires its tag through a single pulse, and a completion held in C3 cannot free a tag twice.

Lookup
~~~~~~

A completion must find its tag outstanding over its whole wait ahead of C2.
One read of the tag state is not enough, because a completion held in C0 or C1 by ``cpl_out_ready`` can outlast the retire of its tag, the free state and the next grant.
We keep a flag with each completion in place of reading the state every cycle.

* The flag is set at the edge that takes the completion and moves with it through the skid pair and C1.
* It is cleared at any later edge, up to the one that moves the completion into C2, at which the retire pulse, a ``TAG_RELEASE`` or the allocator's reverse write names its tag. All three come from registers, so these compares stay off the tag loop.
* In its last C1 cycle the completion reads the tag state from the allocator. It enters C2 as outstanding only if its flag is still set, the tag is outstanding, and no matched last completion in C2 holds the same tag.

The compare with C2 covers a last completion whose retire pulse is not yet issued, and the flag covers the pulse itself, so a duplicate that follows its last completion closely is dropped.
A tag that was not outstanding at the take can become outstanding during the wait only through a grant, and the reverse write that follows the grant clears the flag.
One read of the state in the last C1 cycle therefore covers the whole wait.

A read of the row that the write port takes at the same edge returns undefined data.
Because the reverse write clears the flag, a completion that reads its entry at that edge enters C2 as not outstanding and is dropped, so its data are never used.
Only a stale or wrong-source completion can meet this case, because a real one arrives after its request has left, which is after the entry was written.
``TAG_READ`` can meet it whenever software reads a tag as it is handed out.
The allocator raises ``tag_read_wait`` while its reverse write names the tag being read, and the registers then keep ``tag_read`` high for one more cycle.
The entry for ``STAGE0`` and ``STAGE1`` is then read at the edge after the write, the same edge at which the state for ``STAGE2`` is registered, so the three words agree.
The compare runs from registers to the registers' state flops and adds nothing to the read path into C2, the tightest path of the north band, where write forwarding would put a 64-bit multiplexer.

Drop log (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the drop log of *Diuca-NTB interface*, section Drop log, and raises the revision in ``ID`` to 02.
The 1.0 layout has been handed off and is timed at the chip, so the change is made as an ECO on the 1.0 routed database, with the 1.0 pins, outline and cell placement kept.
We therefore keep the patch to new registers and the smallest change to existing ones.

* The log stands in ``ntb_cpl_path``, next to C2, where the drop is decided. It is 28 flops (valid, reason, 10-bit tag, 16-bit port) behind one clock gate of their own, whose enable is ``c2_advance`` while the log is empty, or the clear, or the core reset.
* The tag, port and reason flops take every completion that leaves C2 while the log is empty, dropped or not, from ``c2_hdr``, ``c2_port`` and ``c2_found``. Only the valid flop depends on the match: it takes ``c2_advance`` and not ``c2_match``, and the reset clears it. The match path from the reverse table into C2 is the tightest in the north band, so it reaches one flop and no clock gate enable.
* The read is masked by the valid flop, so an empty log reads zero whatever the other flops hold.
* The clear is decoded in ``ntb_cfg_regs`` from the core-side access registers of the crossing, in the cycle that serves the write, as a counter's clear is, and reaches the log in that cycle. A drop at the same edge is logged, because the valid flop then takes the drop. The core reset clears the valid flop and takes priority over both.
* ``ntb_cfg_regs`` reads the two words from the log, so the only existing registers whose next state changes are bits 0 to 26 and 31 of the read data register (``access_read_data``), which include bits 8 and 9 of the revision.
* The read data keep the 1.0 read multiplexer, which still gives revision 01, and the change comes as two terms on its result, in the cycle that serves a read: ``access_read_data_eco_set`` sets a bit (the log's words at 0x58 and 0x5C, and bit 9 of ``ID``) and ``access_read_data_eco_clear`` clears one (bit 8 of ``ID``). Both are kept nets, so the synthesized netlist of the patched copy holds them as nets of their own, and the ECO puts one gate for each bit between the 1.0 cone and the register, in place of copying the whole read multiplexer.
* Both new paths, the clear and the read, are single-cycle ``core_clk`` paths between the configuration logic and the north band. They have the 820 ps that the period leaves after uncertainty and derate, of which the wire across the die takes about 100 ps, and no exception.
* The new logic reads nets of release 1.0, among them ``c2_match`` on the match path. Repair may buffer every net that the patch touches, and the ECO's sign-off times the whole layout, old paths included.

The ECO on the 1.0 routed database has these steps, each in one scripted stage:

#. Apply the patch in eco/ (RTL, reference model and bench) to a copy of the sources, and synthesize the copy with the 1.0 synthesis settings.
#. Compare it with the 1.0 routed netlist by functional signatures, with ports, register outputs and macro outputs as common points. For each new or changed register, the gates of its fan-in cone that have no equal in the 1.0 netlist are copied into the database, and every other cone input is taken from the 1.0 net of the same function. Gates that then drive nothing are removed.
   Every reused net is proved equal to its new net by a solver. A register whose values agree but whose cone reads other points is kept unchanged once the solver proves its next state equal. A changed register for which the patched RTL names kept nets ``REGISTER_eco_set`` and ``REGISTER_eco_clear`` keeps its 1.0 cone: its D pin takes the 1.0 D net, cleared and set by the two terms, whose cones are copied as above, once the solver proves the register's next state, under its clock gate's enable, equal to that of the patched netlist. A register whose proof fails is copied whole.
#. Remove the fill cells and place each new cell near its pins with every 1.0 cell locked. A new cell that drives the D pin of a 1.0 register starts beside that register, and every other new cell at the mean of its neighbours. Where a new cell starts more than 10 um from the driver of a 1.0 net that it reads, a buffer beside that driver takes the net's new loads, so that the 1.0 paths through the net keep their wire. Each cell then takes the free sites, within a few microns of its start, where the fewest 1.0 M2 wires cross the cell and its surroundings, so that its pins can be reached without moving a 1.0 wire.
#. Replace the new flops by scan flops and insert them into the ``core_clk`` chain of the nearest 1.0 flop, after that flop, which changes the scan input of the flop that followed it and lengthens that chain. Clock the new gate from the ungated leaf net that feeds the match stage's clock gate, so it stands at the tree's last level like every other gate, and give it the same two buffer levels that follow that gate.
#. Buffer the new nets where they are long, repair setup and hold on the new paths only, then route the changed nets incrementally, fill, and write the GDS and the hand-off views. While the changed nets are routed, every other net is held as special wiring, so the router can move only the few 1.0 nets that cross a new pin's M2 tracks or that it names, beside a net that it routes, at a remaining violation; a held clock net moves only where no held signal net is named. Held wires lose the clock tree's spacing rule, so the held trunk wires of nets with that rule are widened by the rule's extra spacing while the others are routed; violations among held wires alone come from that widening and go with it, so they move nothing. A 1.0 clock net that the patch touches is routed again with the tree's spacing rule. The held nets then get their own wires back unchanged.
#. Prove the ECO netlist equal to the patched RTL, and run the whole sign-off of release 1.1 on it, in its own configuration with the same limits, a frozen table that holds the 1.0 pins, outline and cell placement, and goals for the cells added, moved and removed and the nets rerouted. The scan shift simulation and the shift-mode timing run again on the ECO netlist.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - size (um)
     - use
   * - ``u_lane[i].u_seg`` (x4)
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - segment table copy of lane *i*, one read or one write a cycle
   * - ``u_rev.u_bank[j]`` (x4)
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - reverse entries of tags 128\ *j* to 128\ *j*\ +127, one write and one read a cycle

The kit's timing views of these macros are typical only.
Sign-off derates them by 10%, and figures that rest on them are estimates.
The kit's simulation model of ``fakeregfile_128x64`` does not match its LEF, and that of ``fakeram_256x64`` ORs write data into the old word and drives unknowns when idle.
The project writes a model of each macro from the Liberty and LEF views.

A segment write from the configuration port writes all four copies in the same cycle from a staging register, and an entry cannot hold half an update.
Segment reads from the AHB port use lane 0's copy in the same way.

Configuration crossing
----------------------

The AHB-Lite slave runs on ``fabric_clk`` and the register and table logic on ``core_clk``.
Between them is a four-phase handshake.
The fabric side raises a request flag with the address and data held beside it, the core side runs the access and raises an acknowledge flag, the fabric side lowers its request, and the core side lowers its acknowledge.
Each flag crosses through a two-flop synchronizer, and the held address and data are read only while the synchronized request is high.
Both flags reset to 0.

A reset of one side alone must neither replay a finished transfer nor start a new one:

* When the fabric side sees the core in reset, it withdraws its request and ends the transfer with an AHB ERROR. It starts a new request only when it sees the acknowledge low and the core out of reset.
* A fabric reset clears the request flag. The core then drops its acknowledge, and a write that had already reached the core has taken effect once.
* A command can outlast a fabric reset (``TAG_DRAIN`` waits on ``cpl_out_ready``), and the fabric side may raise the next request before the command ends. The core marks a command whose request fell while it ran, and ends it without an acknowledge. The next request is then captured afresh once the command is done, so it runs with its own address and data and never completes on the old command's acknowledge.
* While its own reset is asserted the slave answers with the two-cycle ERROR response every transfer that is under way or whose address phase is sampled, and ``ahb_hreadyout`` is high otherwise. The first transfer served is sampled at the third ``fabric_clk`` edge after the pin rises.

Reset lengths
~~~~~~~~~~~~~

Each minimum length covers the chain of synchronizers and flag changes that the reset must see through before it ends.

.. list-table::
   :header-rows: 1

   * - chain, worst case
     - core reset
     - fabric reset
   * - pin to the internal reset (two-flop synchronizer)
     - 2 core edges, 1.8 ns
     - 2 fabric edges, 8 ns
   * - core reset seen on the fabric side
     - 3 fabric edges, 12 ns
     -
   * - request flag lowered
     - 1 fabric edge, 4 ns
     - at the internal reset
   * - request low seen on the core side, acknowledge low
     - 3 core edges, 2.7 ns
     - 4 core edges, 3.6 ns
   * - total
     - 20.5 ns
     - 11.6 ns
   * - specified minimum
     - 16 ``fabric_clk`` cycles, 64 ns
     - 4 ``fabric_clk`` cycles, 16 ns

A level that crosses between the clocks is counted at three edges, because the first flop of a synchronizer may resolve late.
The core reset's 64 ns is about three times its chain, which also covers a two-cycle ERROR response that is under way when the reset starts.
Both clocks must run during either reset.

Clocks, resets and modes
------------------------

``core_clk`` clocks the lanes, tables, allocator, completion path and the core side of the configuration.
``fabric_clk`` clocks only the AHB slave and its side of the handshake.
Each root passes through ``ntb_clock_mux``, which selects ``scan_clk`` when ``test_mode`` is high.
Register banks are clock gated through ``ntb_clock_gate``, with the test enable tied to ``scan_en``.
The window bank and CAM gate per entry, pipeline stages per stage enable, and output buffers per entry.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks
     - timed
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``core_clk`` 889 ps, ``fabric_clk`` 4.0 ns
     - port budgets, crossings bounded by a maximum delay
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk`` 10 ns on both trees
     - ``scan_in`` and ``scan_out``, chains, hold of the shift paths

Flops have a synchronous reset or none, because no ASAP7 scan flop has an asynchronous reset.
Each reset pin reaches only its two-flop synchronizer.
Scan is full, with 16 chains of about equal length.
A chain holds flops of one clock domain only, which needs no lockup latch, and no chain ends on the first flop of a synchronizer.

Clock tree and skew
~~~~~~~~~~~~~~~~~~~

The tree, its insertion budget of 336 ps against the 350 ps limit, and the table of scheduled offsets at the SRAM clock pins and free-list flops are given in *Diuca-NTB clocking*.
The ``core_clk`` pin sits at mid height on the west edge, which halves the distance to the north band against a pin on the south edge.

Floorplan
---------

Outline
~~~~~~~

The outline was fixed at RTL freeze from the synthesis of the frozen RTL, at 54% utilization with the macros counted as cells (the requirements, section Floorplan).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells
     - 64,911
   * - flops
     - 21,077
   * - standard-cell area
     - 10,689 um\ :sup:`2`
   * - macro area, four segment and four reverse-table macros (estimate)
     - 3,853 um\ :sup:`2`
   * - core
     - 133.974 x 201.960 um, 27,057 um\ :sup:`2`
   * - utilization (estimate)
     - 54%
   * - die
     - 136.134 x 204.120 um, 27,787.7 um\ :sup:`2`

The die is 1.5 times as tall as it is wide, with the long sides west and east, and a margin of four rows (1.08 um) separates the core from each die edge.
The macro area is that of the macros' Liberty views, which are typical only, so it and the utilization are estimates.
Counted with the LEF footprints of the macros (3,933 um\ :sup:`2`), the utilization is 54.0%.

Size against the plan
~~~~~~~~~~~~~~~~~~~~~

The block is 35% over the planned 48,000 cells.
``NUM_WINDOWS`` moves the size most, and the requirements accept 12 to 20.
The trial synthesis gave these counts.

.. list-table::
   :header-rows: 1

   * - ``NUM_WINDOWS``
     - cells
   * - 12
     - 65,011
   * - 16
     - 68,512
   * - 20
     - 73,686

We set ``NUM_WINDOWS`` to 12, the value nearest the plan, and the frozen RTL came out at 64,911 cells. The fixes of DR-13 to DR-16 after the freeze took it to 64,698, within the outline fixed at the freeze.
The excess over the plan comes from the queues that the non-posted credit needs (see Non-posted credit and parking):

* The parking queue of each lane holds eight headers where the plan had one, about 1,072 flops a lane.
* The allocator keeps a request queue of eight entries for each lane, 2,048 flops in all.

A smaller queue would let a lane hold a non-posted header in R5, which stops the posted headers behind it.

Placement
~~~~~~~~~

.. code-block:: text

                      north: cpl_in_*, cpl_out_*
      +-----------------------------------------------------+
      | completion path, REV0..REV3, tag allocator          |
      |-----------------------------------------------------|
    w | lane 3: R0 | SEG3 | R1 .. R5, parking | out buffer  | e
    e | lane 2: R0 | R1 .. R5, parking | SEG2 | out buffer  | a
    s |          window bank and CAM (compare, select)      | s
    t | lane 1: R0 | SEG1 | R1 .. R5, parking | out buffer  | t
      | lane 0: R0 | R1 .. R5, parking | SEG0 | out buffer  |
      +-----------------------------------------------------+
               south: ahb_*, fabric_clk, resets, scan

* The lanes are horizontal bands, lane 0 to the south, since each header flows from the west pins to the east pins.
* The window bank and CAM sit at mid height between lanes 1 and 2, where the four lanes reach them over about the same distance. Compare and select sit beside the window and CAM flops. Each lane sends 81 bits there and gets about 120 back, where sending all windows to all lanes would take about 4,600 vertical nets.
* The reverse-table macros, allocator, free flops and completion path form the north band. The reverse macros are 33.6 um tall, which sets the band at 40 um with halos. A lane's tag request and grant cross the die through registers.
* The segment macros stand in two staggered columns, lanes 1 and 3 in the west column and lanes 0 and 2 in the east one. A macro is 42 um tall, more than a lane's band, and the stagger lets it reach into the neighbouring band where the other column leaves room, without walling off the west-to-east flow.
* A macro blocks M1 to M4, so its own lane crosses it on M6 alone. The columns therefore stand near the ends of the lanes, where a lane's traffic is narrowest: the west column just east of the R0 skid pairs, the east column just west of the output buffers. Both face the select logic between them, the west column with its pins on the east edge (MY) and the east column with its pins on the west edge (R0).
* Each column leaves a channel to the core edge only a little wider than the 16.16 um (a 14 um row with taps plus the 2.16 um keep-out) below which the rows beside a macro get no taps. The west channel is 16.74 um and the east channel 18.76 um.
* Every segment macro keeps its keep-out clear of the window band (76.06 to 88.06 um), because the window bank and CAM spread well beyond that band. SEG1 therefore ends at 73.87 um and SEG2 starts at 90.48 um.
* The output buffers and their copied read pointers sit at the east edge, and the R0 skid pairs at the west edge.

.. list-table:: Macro placement, lower left corner of each macro
   :header-rows: 1

   * - macro
     - orientation
     - x (um)
     - y (um)
   * - SEG0 (lane 0)
     - R0
     - 99.576
     - 1.104
   * - SEG1 (lane 1)
     - MY
     - 17.820
     - 31.872
   * - SEG2 (lane 2)
     - R0
     - 99.576
     - 90.480
   * - SEG3 (lane 3)
     - MY
     - 17.820
     - 122.880
   * - REV0
     - MY
     - 1.080
     - 169.296
   * - REV1
     - MY
     - 30.456
     - 169.296
   * - REV2
     - R0
     - 98.334
     - 169.296
   * - REV3
     - R0
     - 125.982
     - 169.296

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``req_valid``, ``req_hdr``, ``req_tag``, ``req_ready``, ``req_ready_np``, ``core_clk``
     - 589
   * - east
     - ``xbar_valid``, ``xbar_hdr``, ``xbar_tag``, ``xbar_ready``
     - 584
   * - north
     - ``cpl_in_*``, ``cpl_out_*``
     - 292
   * - south
     - ``ahb_*`` (82), ``fabric_clk``, ``scan_clk``, both resets, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 120

A lane's 147 west pins and 146 east pins are ordered by bit within its band, and ``core_clk`` sits at mid height on the west edge.
Once the north band (40 um) and the window band (12 um) are taken, a lane band is about 37.5 um tall.
A pin then falls each 0.26 um, about one in five M4 tracks.
We spread the west and east pins over M4 and M6.
The south pins end at the keep-out of the east column (97.4 um), so none sits below SEG0, which stands on the core's south edge.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers.
Each path below is left with the period less the external delay, less 25 ps of setup uncertainty and the 5% derate.

.. list-table::
   :header-rows: 1

   * - ports
     - external
     - left inside
     - spent on
   * - ``req_*`` in, west
     - 356 ps
     - 483 ps
     - port buffer and wire into the R0 flops at the west edge
   * - ``req_ready``, ``req_ready_np`` out
     - 356 ps
     - 483 ps
     - clock to output of a flop, wire, port buffer
   * - ``xbar_*`` out, east
     - 578 ps
     - 272 ps
     - scan flop clock to output (75 to 95 ps), 2:1 mux (about 50 ps), port buffer (about 45 ps), about 80 ps of wire
   * - ``xbar_ready`` in, east
     - 578 ps
     - 272 ps
     - port buffer, short wire, pointer and count logic of about ten flops a lane
   * - ``cpl_*``, north
     - 400 ps
     - 441 ps
     - one flop at the pins, either way
   * - ``ahb_*``, south
     - 1.8 ns
     - 2.07 ns
     - one flop at the pins, either way

The ``xbar`` window is the tight one.
A single read pointer driving 146 mux selects through a buffer tree would take about 270 ps.
The read pointer is therefore copied once for each 16 data bits and placed at the east edge, and these cells may be SLVT.

Power grid and IR drop
----------------------

The block routes on M1 to M7.
The standard-cell rows have M1 and M2 rails, the grid rises in straps to M7, and the top straps run vertically on M7.
Each macro has a grid of its own that reaches its M4 supply pins.

The static drop must stay within 3% of the supply on each rail.
The analysis feeds each net where the chip's M8 straps cross the block's M7 straps, with an M8 pair each 20 um over the block, ten rows over the 204 um height.
It takes 4 mW for each segment macro and 3 mW for each reverse-table macro at full rate, both estimates (the requirements, section Floorplan), and the cells at the activity of the sustained workload run.
The chip's drop from its bumps down to M8 adds to the block's and is not counted in the 3%.

1200 MHz grade (release 1.2)
----------------------------

Some switches of the family clock the datapath at 1.2 GHz.
Release 1.2 is a grade of release 1.1 for them: the same function from the same patched RTL (``eco/eco1.patch`` on ``rtl/``, revision 02), laid out anew at ``core_clk`` = 833 ps in the slot that chip integration has floorplanned for release 1.0.
The outline, the pins, their order and layers, and therefore the LEF stay those of release 1.0, and the grade's frozen table holds them.
Macro places, cells, the tree and the routes are new.
The layouts of releases 1.0 and 1.1 stay as released, and the grade's settings, constraints, schedule and build folder stand apart from theirs.

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - item
     - 1125 MHz (releases 1.0, 1.1)
     - 1200 MHz grade
   * - ``core_clk``
     - 889 ps
     - 833 ps
   * - synthesis
     - at 889 ps
     - of the patched copy, at 833 ps
   * - pins
     - placed by the pin script
     - copied from the release 1.0 floorplan
   * - reverse bank 1
     - MY at x = 30.5 um, west of the middle
     - MY beside bank 2, its pins facing bank 2 across the bank channel
   * - placement
     - density 0.62, stock swelling
     - density 0.55 (the placer raises it to 0.58, the least that the cells allow), cells swell more steeply in crowded routes
   * - segment macro offset
     - +60 ps at SS
     - +40 ps at SS
   * - scan enable tree
     - root drives the branch buffers
     - a trunk level of six branches a buffer, root and trunk kept from resizing
   * - hold pads from sign-off
     - one, at lane 2's skid register
     - none
   * - input port buffers
     - as placed
     - restored after each repair where repair absorbed them

Port budgets
~~~~~~~~~~~~

The chip gives each interface the same share of the period as at 1125 MHz.
Each path is left with the period less the external delay, less 25 ps of setup uncertainty and the 5% derate.

.. list-table::
   :header-rows: 1

   * - ports
     - share
     - external
     - left inside
   * - ``req_*`` in, ``req_ready*`` out, west
     - 40%
     - 333.2 ps
     - 451 ps
   * - ``xbar_*`` out, ``xbar_ready`` in, east
     - 65%
     - 541.5 ps
     - 253 ps
   * - ``cpl_*``, north
     - 45%
     - 375 ps
     - 411 ps
   * - ``ahb_*``, south, on ``fabric_clk``
     -
     - 1.8 ns
     - 2.07 ns
   * - ``scan_out`` of the ``core_clk`` chains in functional mode
     - 40%
     - 333.2 ps
     - 451 ps

The crossbar window shrinks from 272 to 253 ps and stays the tight one.
The read pointer copies at the east edge (Port budgets above) carry it unchanged.

A port path has less than this table gives.
Sign-off launches the external delay from the late clock arrival at the reference register and captures at the early arrival at the port register, and the capturing flop takes its setup time.
On the first grade layout at SS these took 48 ps and 19 ps from the ``xbar_ready`` window, so the path from ``xbar_ready[3]`` into ``u_lane[3].buffer_valid`` had 200 ps, used 178.5 ps (a port buffer and four gates) and met with +21.4 ps, the block's worst.
The ``req_*`` and ``cpl_*`` groups have about 408 and 366 ps on the same count.

Clock tree and schedule
~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as for release 1.0 (*Diuca-NTB clocking*).
Its mean arrival at the unscheduled ``core_clk`` flops came out at 265 to 297 ps after the pin in nine placements of the grade (placement estimate), 299 ps on the first routed grade layout and 285 ps on release 1.0.
The segment macros are the latest sinks, so their insertion is the mean plus their offset plus the error of their chain.
The chains are built to 7 ps, and the ECO stage rebuilds a chain only when its pin is more than 10.3 ps off (14 ps in its last rounds).
At +60 ps the first routed grade layout put ``u_lane[1].u_seg.u_ram/clk`` at 365.5 ps against the 350 ps limit.
The offset is held to

   350 - 300 - 7 = 43 ps, rounded down to +40 ps at SS.

A pin left 10 to 14 ps late on a 300 ps mean would still pass the limit, so the own clock check measures insertion on every routed layout and fails it above 350 ps.
The grade's layout of record must show its own margin there. Run 27 reaches its unscheduled flops 265.0 ps after the pin and its latest segment pin at 307.2 ps.

It trades the R2 select into the macro address against the macro read into R3, R4 and the configuration read stage.
The first routed grade layout, with the offsets at +52.6 to +66.1 ps, timed the select path at +50.8 ps at SS (lane 1, offset +66.1 ps) and the read paths at +107.7 ps (lane 0's read into ``u_regs.g_stage[0]``, offset +52.6 ps) and +239.2 ps (lane 2 into R4, offset +64.7 ps).
At +40 ps these become about +24.7, +120.3 and +263.9 ps.
Note that the read half has far more slack than the select half, at 889 ps too (+291 ps into R4 on release 1.0), so the limit on the trade is the insertion limit and not the read path.
The segment chains stay RVT, so the FF offset follows from their cells.
A feed and a land buffer make at least 108 ps of chain, which for +40 ps stands on a tap 68 ps before the mean, and gives 0.50 x 108 - 0.57 x 68 = 15 ps at FF.
Each delay cell in the chain lowers it by about 2 ps.
Hold into the address and write pins then needs the 50 ps hold time of the view, the 10 ps of hold uncertainty and the 15 ps offset.
The reverse-table and free-list entries stay at 0.
The grade's table is ``signoff/skew_schedule_1200.csv``, with the reason for each entry.

Insertion, skew and schedule are checked by the same own check as release 1.0, against the grade's table.

Critical paths
~~~~~~~~~~~~~~

At 833 ps a flop-to-flop path has about 767 ps after uncertainty and derate, 53 ps less than at 889 ps.
The 1125 MHz layout stopped optimizing once a path met, so its slack at 833 ps is only a guide.
The first grade layout (run G1, release 1.0's settings at 833 ps) met setup with +21.4 ps and hold with +4.9 ps at sign-off, worst at the ``xbar_ready`` paths into the output buffers' pointers and counts.
The paths into the segment macros, the tag loop and the request ingress all had more.
So the grade needs no change of architecture or pipeline, and its changes are in placement, the schedule and the routes:

* Synthesis runs at 833 ps, so the shift-and-add of the segment index, the tag loop and the pointer logic are mapped for the grade's period.
* SLVT is used only where repair finds a path that misses. Clock buffers stay SLVT as in release 1.0. No cell is swapped to SLVT by rule, and the share is counted by the own cell check.
* The segment select and the SRAM read stay where the placer puts them beside their macros. Their slack comes from the schedule above.

Floorplan
~~~~~~~~~

The die, core, rows, power grid and pins are those of release 1.0.
The segment columns stay as they are.

In release 1.0 the completion path's input stage stands in the channel between banks 0 and 1, under the west half of the north pins, and its later stages and the free list stand east of bank 1, so about 170 of its nets cross bank 1 on M6, the only horizontal layer over a bank (run 13).
In the grade, bank 1 moves east and faces bank 2 across a channel of 21.5 um, at least the 20 um bank channel and a whole number of 1.728 um grid steps (39) from bank 0, at x = 68.472 um.
The north band then holds bank 0 at the west edge, 59 um of free band for the completion input stage, the allocator and the free list, banks 1 and 2 facing each other, and bank 3 at the east edge.
The move does not take the completion path off a bank.
The later stages follow the ``cpl_out`` pins and banks 2 and 3 to the east, so 256 nets still cross bank 1 on M6 at its new place (97 of them between completion stages, 56 of bank 0), against 259 in the first grade layout.
What the move gains is measured: the first global route fell from 35 overflowing gcell edges (try A) to 8 (try C).
The pins do not move. The first cpl_out pins stand above bank 1 and reach down over it on M5 and M7.
Each bank keeps its orientation, its pins still face logic, and the channel checks of the floorplan check apply unchanged.

At the period of the grade the timing-driven placement packs the window bank and the north band more tightly, and the first grade layout overflowed 69 gcell edges before detailed routing, most of them in the middle of the window bank.
The placer gets the lowest density that it accepts and steeper swelling of cells in crowded routes.
That takes the global route that detailed routing starts from down to 2 gcell edges over by one track each, against 69.
The last two lie where most nets are near-critical, and a global route weighted by slack keeps those nets on their shortest gcells however many rounds it runs.
The grade therefore routes globally by congestion alone, and on its layout of record the route after repair has no edge over, for about 5 ps of setup at the global route (try N1 in the record of the grade's runs).
The setting is no cure in general: two other placements kept 1 and 5 edges with it.

Other changes
~~~~~~~~~~~~~

* Setup repair may rebuild the logic behind an input together with its port buffer, so that the port meets a gate, which sign-off's electrical check fails (run 13). After each repair on the global and the detailed routes, a buffer is put back in front of any such input.
* The scan enable root drove all 41 branch buffers across the die, and repair sized it down to ``BUFx4``, since ``scan_en`` is constant in both modes and repair sees no slew on it. The first grade layout had 0.68 ns of slew at the branch inputs, against 0.32 ns. A trunk level of ``BUFx12`` buffers, each over six branches, goes between them, and the root and trunk buffers are kept from resizing.
* The hold pad that release 1.0 took from its own sign-off is not carried over.
* The grade has its own shift-mode constraints, which bound the reset pins by the grade's 833 ps period as the functional ones do.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. The macros' figures at full rate are those of the grade's limits (4.27 mW a segment macro, 3.2 mW a reverse bank), and the cells switch 6.7% more often than at 1125 MHz.
Release 1.0 read 90.8 mW and 1.28% of drop (run 20), so the grade should read about 97 mW and 1.4%, within 3%. Both figures rest on the typical-only macro views and are estimates.

Metal-change base (release 1.3)
-------------------------------

Release 1.3 lays out the 1200 MHz grade again as a base for metal-only changes.
The function is release 1.1's (revision 02), the clock 833 ps, and the slot release 1.0's, with the same pins, pin order, outline and LEF.
What the base adds is a field of spare cells over the core and a revision number that is set in metal.
A later fix or stepping then changes metal and via layers only, and the base layers of the masks are kept.
Releases 1.0, 1.1 and 1.2 stay as released, and the base's settings, constraints and build folder stand apart from theirs.

Spare cells
~~~~~~~~~~~

We size the field for a fix of up to 40 gates and 8 flops at any place in the core where a cell can stand, found within 25 um.
Distance is Manhattan, from the place of the fix to the centre of each spare cell, since that is the length of wire that the fix adds.

Spares stand in clusters.
One cluster holds half of such a fix:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - cells
     - count
     - use in a late fix
   * - ``NAND2x1``, ``NOR2x1``
     - 3 each
     - any gate, by De Morgan, and most enable and qualifier changes
   * - ``NAND3x1``, ``NOR3x1``
     - 1 each
     - a third term without a second level
   * - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - a term added to a select or an enable in one stage
   * - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way multiplexer or a priority change in one stage
   * - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - a compare bit or an inverted sense
   * - ``INVx1``, ``INVx4``
     - 1 each
     - polarity, and a strong driver for a longer fix net
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - a delay for hold and a repeater
   * - ``SDFHx1``
     - 4
     - a pipeline or state bit, the block's own scan flop
   * - ``ICGx1`` (LVT)
     - 1
     - a clock gate for new flops, the block's own gate
   * - ``TIELOx1``
     - 4
     - ties for every input but the flops' clocks

Every cell but the clock gate is RVT, the block's main flavor, which leaks least.
The clock gate is the block's own LVT gate, since an RVT gate would clock its flops 3.6 ps later at FF and take that from their hold.
The x2 XOR and XNOR are narrower than the x1 cells.
The 20 gates, 4 flops and the gate take 14.3 um of row and the ties 0.6 um, 4.1 um2 in all.
A cluster fills four rows over about 4 um, and every cell lies within 2.4 um of the cluster centre.

Two clusters make a whole fix of 40 gates in these proportions, 8 flops and 2 clock gates.
A fix that needs more of one kind than two clusters hold, for example 24 delay cells to pad the address of a segment macro for hold, takes spares from farther away or uses gates as delays. Such a fix is larger than the field is sized for.

Lattice and fill
~~~~~~~~~~~~~~~~

The cluster centres form a lattice from edge to edge of the core, 8 columns and 11 rows, 18.5 um apart in x and 19.8 um in y, drawn 2.2 um inside the core edge.
In any lattice cell, two of the four corners are at most half the sum of the pitches away, 19.2 um, so a place inside the lattice has two clusters, a whole fix, within 19.2 + 2.4 = 21.6 um.
On the edge the bound is 2.2 + 19.8 + 2.4 = 24.4 um.

A lattice point that falls on a macro or its halo moves to the nearest free place, up to 12 um away.
Moved points can leave a hole, as the first placement showed south of reverse bank 3, where a place on the east edge found its second four flops 28.1 um away (run 28).
The floorplan therefore checks every place of the rows at a 1 um step after the lattice is placed, and puts a fill cluster (``spare_fNN``) at the nearest free place to the worst place whose second-nearest cluster centre is over 22.5 um away (25 um less the spread of a cluster), until none is left.
The own spare check measures the whole fix at every place again, from the cells themselves (see below).

The base has 88 lattice clusters and 9 fill clusters, 97 in all, 2,813 cells and 400.2 um2 (run 30).
That is 2.80% of the 14,304 um2 of standard cells of the routed base, within the 1% to 3% asked for. On the placed layout, before the tree, repair and hold cells, the share reads 3.06%, so the spare check judges it on the routed layout only.

Ties, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

* Every input of a spare cell but the flops' clocks is tied low through one of the cluster's ``TIELOx1`` cells, at most 16 inputs a tie, so each tie net stays inside the cluster. Outputs are left open. No input floats.
* The spare flops are sinks of the core clock tree. The first plan tied their clocks, but a flop without a clock leaves its pins untimed, and the flow's constraint check and sign-off fail on unclocked registers. On the tree, the 388 spare flops are balanced like any sink and are outside the schedule, 388 of the 21,283 sinks of ``core_clk`` in run 30. Their ``D`` is tied low, so ``QN`` is high from the first clock edge after power-up.
* The spare clock gate keeps its clock, enable and test enable tied low, so it adds no sink. A fix that uses it connects its clock pin to the nearest leaf net of the core clock in metal, and must time the leaf that it loads.
* ``SE`` and ``SI`` of the spare flops are tied low and the flops join no chain, so the chains, their lengths and the scan shift are those of the logic alone. A fix that adds a flop leaves it out of scan unless the change also restitches a chain.
* Every spare is kept from resizing, buffering and removal, and is placed before global placement and fixed, so that the placer works around it.
* Names are ``spare_rRR_cCC_KIND_N`` for a lattice cluster, with its lattice row and column, and ``spare_fNN_KIND_N`` for a fill cluster, for example ``spare_r03_c05_nand2x1_1`` and ``spare_f02_tielox1_0``.

Revision in metal
~~~~~~~~~~~~~~~~~

Synthesis folds a constant revision into the read multiplexer, so changing it would change gates.
The base therefore gets the eight ``REVISION`` bits of ``ID`` from cells.
Each bit has a ``TIEHIx1`` and a ``TIELOx1`` side by side in one row, and the bit's net leaves from the one that the revision names.
The other cell's output is open.
A structural patch (``eco/revision_cells.patch``, on the patched copy) puts the pairs behind a wrapper in the configuration registers.
It changes no function, and the base's netlist is proved equal to the patched RTL itself.
The pairs are placed before global placement and fixed, in one row near the read data register of the configuration port, which run 27 placed at about x = 69 um, y = 145 um.

A revision step moves a bit's net from one cell's output pin to its neighbour's, 0.16 um away on M1.
No base layer changes.
The base routes the revision nets as any other net. Run 28 took them up to M4, and for bits 2 and 6 up to M5, and run 30 takes bit 1 up to M5, so a step that removes such a wire changes those layers.
The layers of a step are therefore M1 to M5 and V1 to V4, on the nets of the changed bits alone.
The step routes the new wire on M1 to M3, and the readiness trial checks the layers of every bit's wire and holds M6, M7, V5 and V6 unchanged.

Place against congestion
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's global route is clean on its own placement only (tries N2 and N3 of its run record), and its crowded gcells are in the middle of the window bank and in the north band.
The lattice is not thinned there, because the fix of a late bug in the allocator or the window compare is the most likely one and must find its spares.
The spares take about 400 um2 of the free area, so the base places denser than the grade (a minimum density of 0.60 against 0.59), and the global route must be judged again on the base's own placement.
Eleven layouts were judged there: the lattice alone, the fill, clusters put in after global placement, clusters at the least dense spots, a routing aim of 0.9, a keep-out in front of the macro pins, the layouts of record, more routing rounds, a half-density band in front of the macro pins, and chains that cross each macro once (run record of the base, runs 28 to 31).
None reached zero overflow before detailed routing. Runs 30 and 31 keep 2 gcell edges over by one track, at reverse bank 2's pin face and on the north edge beside bank 1, and detailed routing leaves no marker. Both lie where M6 is the only horizontal layer: all of reverse bank 3's read data crosses bank 2 to the read multiplexer west of it, and the ports above bank 1 are reached along the strip above it. The miss stands in the pending list, and the base is not signed off while it does.

Costs
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - cost
   * - area
     - 400.2 um2 of spares and 0.7 um2 of revision cells, 2.80% of the standard-cell area (run 30)
   * - power
     - leakage of the RVT spares with inputs held, about 8 uW at SS, and the clock power of the spare flops. The workload reads 97.0 mW in run 30 against 95.9 mW in run 27 (estimates), a difference that also holds the new layout's own wiring
   * - hold buffers
     - none, since no spare input has a timing path. Run 30 has 4.84% against 5.63% in run 27
   * - insertion and skew
     - 388 more sinks on the core tree, balanced with the others and outside the schedule. Run 30 reads 322.6 ps of insertion and 38.7 ps of skew at SS
   * - scan
     - none, since no spare is in a chain

Hold in shift mode
~~~~~~~~~~~~~~~~~~

Run 27's thinnest margin was +1.5 ps at FF in shift mode, from ``xbar_ready[0]`` into the ``D`` pin of ``u_lane[0].buffer_count[0]``.
While shifting, ``scan_en`` holds every flop of the chains on ``SI``, so nothing at ``D`` is captured, and the path cannot fail.
The kit's scan flops carry an unconditioned hold check on ``D`` besides the ones conditioned on ``SE``, and timing takes it under any case analysis.
The base's shift constraints cut the paths into the ``D`` pins of the chain flops, and only those.
Setup goes with hold, because a functional input whose only paths end at such pins would otherwise be timed for setup with its hold cut, which sign-off does not allow for a clocked port.
``SI``, ``SE``, the clock gates, the macro pins and the spare flops (whose ``SE`` is tied low) stay timed, and no margin or uncertainty changes.
The scan shift check drives random values on every functional input and both resets in each shift cycle, so a chain that took ``D`` would fail there.

TAG_READ repair (release 1.4)
-----------------------------

Release 1.4 is the metal-change base with the repaired ``TAG_READ`` of section Lookup and revision 03 in ``ID``.
The repair is a patch on release 1.1's patched copy (``eco/tag_read_hold.patch``: RTL, reference model and bench), applied before the revision cells.
It adds a 9-bit compare in the allocator, one input of the configuration registers and one hold term in their state machine.

We lay the patched copy out anew with the base's flow, settings and slot, rather than as a metal change on the release 1.3 database.
Release 1.3 is not signed off while its global route row stands, and a new layout gets its own global route and sign-off from committed files alone.
The spare field and the revision cells are placed as in release 1.3, so later fixes can still be made in metal, and the readiness trial now steps revision 03 to 04, which moves bits 0 and 1 to their ``TIELOx1`` and bit 2 to its ``TIEHIx1``.
Release 1.0's layout is still built beside it, because its floorplan fixes the pins, its routed DEF starts the frozen check, and its views are those that the list of changes compares against.

Release 1.4's clock tree keeps one root: the tree builder copies no gate of the clock network.
In run 33 it copied the core clock mux, and the copy drove 469 of the 512 free-list flops and 204 spare flops, so the hand-off Liberty timed lane 2's header inputs up to 29 ps off flat timing and the spare flops left the root that the spare check follows.
The ECO rounds judge the free list pin by pin (*Diuca-NTB clocking*), because routing left it about 8 ps before the mean and its earliest pins 21 ps before it.

Global placement starts from release 1.3's.
The patched netlist keeps the names of all but about 130 of release 1.3's 65,240 synthesized cells, yet placed from nothing it landed elsewhere: 133 gcell edges over after the first global route and 47 after repair, all in the window bank under the M7 straps, and setup at -0.5 ps after the ECO rounds (run 32, first layout).
``flow/base_place_seed.gz`` holds release 1.3's global placement (written by ``scripts/place_seed.py``), and the placer puts each cell that it names at its old place, puts the new cells among them, and goes on from there in its incremental mode.
Routability-driven placement aims at nine tenths of the routing capacity in release 1.4, because aimed at all of it the placer left the global route no room to detour over bank 1, where M6 is the only horizontal layer and the completion path crosses the bank.
Over three placement seeds the route after repair kept 10, 14 and 11 edges over, against 22, 29 and 39 (run 36).

Protocol models
---------------

Two Murphi models check the tag protocol and the lane pipeline, and ``make model`` generates, compiles and runs them.

* *tag_protocol* works at the level of messages. Requesters issue reads through the block to completers that answer them in one or two completions, and the model adds duplicates, completions from a wrong source, requesters that give up a request, ``TAG_READ`` and ``TAG_RELEASE`` with the release target, ``TAG_DRAIN`` and core resets with completions in flight. Software reads the tag of an abandoned request and releases it later, while completions, retires and new grants go on in between. A message that a requester or completer does not expect in its state is an error. It checks that a completion only reaches the request that used the tag, that a release never quarantines a request that took the tag after the read, that no tag is held by two requests, and that the requests can always end with all tags free again.
* *lane_pipeline* follows one lane and the allocator cycle by cycle, with the stage registers, the parking queue and credit, the request and grant queues, the reverse write, the C1 lookup and the retire pulse. The other lanes appear as one more requester for tags. The parking head leaves with a queued tag, or with the grant of the same cycle unless R5 holds a posted header, which then keeps the write port while the grant is queued. The model starts in one of four environments: mixed traffic with completions that follow the rules, the same traffic with no completion ever coming back, non-posted traffic with duplicate and wrong-source completions, and the sizing environment described below. It checks that non-posted headers keep their order and never wait in R5, that posted headers drain while all tags are held, that each header leaves with the reverse entry of its request, that no completion matches an entry of another request, and that the lane always empties once tags come back.

The sizing environment checks the credit loop of Non-posted credit and parking at the model's scale.
The model takes a header into R3, R4 and R5 in three cycles where the block takes six, so its credit is five (three held, one for the ready flop and one for a slip) where the block's is eight.
The source offers a non-posted header in any cycle, ``xbar_ready`` is high and a tag is free in every cycle.
With one grant lost to another lane, the lane holds at most four headers, so ``req_ready_np`` and R3 never refuse one.
The model also shows that four are reached.

.. list-table:: Runs with three threads
   :header-rows: 1

   * - model
     - size
     - states
     - time
     - result
   * - tag_protocol
     - 2 tags, 2 requesters, 2 completers, 2 completions between lookup and retire
     - 5,929,066
     - 97 s
     - no error
   * - lane_pipeline
     - 2 tags, 2 credits (5 in the sizing environment), output buffer of 2, one lost grant in a row
     - 769,248
     - 146 s
     - no error
   * - lane_pipeline
     - as above with three lost grants in a row
     - 1,155,728
     - 219 s
     - no error

``make model`` runs the first two rows, and the third was run once by changing ``MAX_LOSSES``.
Most of the time goes into proving the liveness property, which the verifier does on one thread.
*tag_protocol* with three requesters no longer finishes. With the release target it was cut off after ten minutes and 54.6 million states, with no error found up to then and the liveness proof not started.

What the models found
~~~~~~~~~~~~~~~~~~~~~

Each rule below was checked by taking it out of the model, which then gave the counterexample described.

* A last completion held in C2 or C3 by ``cpl_out_ready`` while software released its tag and then drained it freed the tag of the next request that took it. ``TAG_DRAIN`` therefore waits until the completions held at the command have passed C3.
* A release that quarantines any outstanding tag hits the next request on that tag. Requester A gives up after its last completion has passed the lookup, software reads A's tag, the completion retires it, requester B takes the same tag, and the release then quarantines B's request. With the release target, the retire clears the target and the release does nothing. In the model, clearing the target at the retire alone, or at the reverse-entry write alone, is enough, because its software reads only outstanding tags. The block clears it at both, which also covers a read of a free tag.
* A duplicate that followed its last completion by one cycle and waited in C1 behind a stalled output saw its tag retiring, then free, then granted again, and matched the new owner's entry. The drop rule therefore covers the whole wait.
* A duplicate four cycles behind its last, or a wrong-source completion, could be looked up in the cycle whose end writes the tag's new reverse entry. C1 now treats that tag as not outstanding.
* A non-posted header that took a waiting tag in R5 while another was parked overtook it. A header now parks whenever the queue is not empty.
* Without C1's comparison with the tags that C2 and C3 retire, a duplicate one cycle behind the last completion matches again and retires its tag a second time, the case of DR-05 in the design review.
* When the parking head leaves only with a queued tag, one lost grant delays that header and every later one by two cycles, one for the slip and one for queuing the grant. In the sizing environment the grant that a parked head waits for is queued first, the next header parks behind it, and five headers are held after five edges, so ``req_ready_np`` falls. The head therefore also leaves with the grant of its cycle.
* With two lost grants the sizing environment also holds five headers and ``req_ready_np`` falls, as the interface specification states for each further slip.

With these rules, a duplicate that follows its last completion by up to four cycles is dropped, and the model fails when the gap is five.
A repeat that comes later can find its tag handed out again to a request for the same destination, and is then taken for that request's completion.
The integration notes ask the switch not to send one.

What we had to decide
~~~~~~~~~~~~~~~~~~~~~

* A completer answers only requests that it holds.
* A requester gives up only a request that has its tag. Software releases a tag only after it has read the tag's entry and found such a request, and drains only when no request with a quarantined tag can still be answered, including requests whose headers have not yet left the block.
* A requester starts its next request only when the tag of the request that it gave up has been retired or released, and no completion that matched that request is still on its way.
* A completion from a wrong source is one whose source is not the destination of the tag's current request.
* A requester holds one read at a time, and the data of a completion is reduced to the request it answers.
* A non-posted header in R5 that cannot be written into the output buffer parks, whether it lacks a tag, finds a header parked or finds the buffer full.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* In *lane_pipeline*, the skid pair and R1 to R3 are one stage, C0 is left out (completions enter C1), and the C4 buffer is replaced by ``cpl_out_ready`` holding C3. Table-write stalls, header contents and error headers are left out. A posted header stands for an error header at R5.
* ``xbar_ready`` varies only in the first two environments and ``cpl_out_ready`` only in the third.
* It uses two credits, that is two non-posted headers, in place of eight. The rules it checks depend on the parking and queue depths being equal to the credit, not on their value.
* The sizing environment has non-posted traffic only, tracks no tag (every grant is tag 0) and has no completions. It allows one lost grant in the whole run.
* The other three lanes win at most one grant in a row against lane 0, where round robin allows three.
* Release, drain and reset are checked only in *tag_protocol*, whose completion path is a queue of two completions between lookup and retire, with no cycle timing. The hold of the lookup by ``TAG_READ``, one cycle or two, is therefore not modelled.
* In *tag_protocol* software holds one read at a time, and reads that find no abandoned request are left out. A request is told apart from the next one of its requester by one generation bit.
