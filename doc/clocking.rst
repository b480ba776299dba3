Diuca-NTB clocking
==================

The block has three clock pins.
``core_clk`` (889 ps) clocks the request lanes, the tables, the allocator, the completion path and the core side of the configuration.
``fabric_clk`` (4.0 ns) clocks the AHB-Lite slave and its side of the handshake.
``scan_clk`` (10 ns) replaces both while ``test_mode`` is high.
Each root passes one ``ntb_clock_mux`` (an AO22 and an inverter), and every register bank behind it is gated by an ``ntb_clock_gate`` (ASAP7 ICG) at the last level of the tree.

Tree
----

The ``core_clk`` pin is placed at mid height on the west edge, and the tree is built from it after detailed placement.
Clock buffers are SLVT (``BUFx4`` to ``BUFx12f``, with a ``BUFx16f`` root), because their count is small against the 32% share and each level saves about 5 ps over LVT.
The tree is priced on M5 during the build (set_wire_rc -clock -layer M5), since its trunk is routed on M5 to M7 and the platform's averaged clock wire is about 2.7 times as resistive.
Leaf clusters hold at most 32 sinks within 50 um, and the builder is held to 50 ps of skew, so that it does not spend skew on data paths of its own choosing.

We budget the insertion at the slow corner as follows.

.. list-table::
   :header-rows: 1

   * - part
     - budget (ps)
   * - clock mux
     - 45
   * - trunk
     - 150
   * - clock gate
     - 45
   * - leaf
     - 80
   * - total
     - 320
   * - total with the 5% late derate
     - 336

Insertion must stay at or below 350 ps from the pin at the slow corner, and skew among the unscheduled flops at or below 80 ps.

SRAM clock pins
---------------

The tree builder would put the eight macros on a tree of their own, clocked well before the flops.
Their clock pins (``clk`` of each segment macro, ``rclk`` and ``wclk`` of each reverse-table bank) are therefore taken off the clock net before the tree is built.
Once the register tree stands, each pin gets a chain of its own:

- a land buffer (``BUFx8``) at the macro pin,
- a feed buffer of the same cell, moved beside the driver of the ungated tree net that lands the pin nearest its scheduled arrival,
- ``BUFx2`` delay cells in front of the feed while the pin is still early.

The segment chains are RVT throughout, for the reason given under the fast corner below. The reverse-table chains use SLVT buffers and LVT delay cells.
The macro clock pin loads 25 fF.
Without the land buffer the feed drove that load at the end of a wire of up to 100 um, which added up to 41 ps of wire delay that does not shrink at the fast corner.
With it, the long wire ends on a small input and the pin is driven over a few microns, so the branch delay is mostly cell delay.
A second pass after legalization takes up the drift of the mean.
The cells of each chain are named after their schedule group (``segment_0_feed``, ``segment_0_land``, ``segment_0_delay``) and are kept from later repair.

The chains are built on the placement estimate.
The ECO stage measures every macro pin on the extracted layout, and in its first two rounds rebuilds the chain of any pin more than 10.3 ps off, aimed off by the error that extraction found.
With the land buffers the first round found every pin within 13 ps of the estimate, against up to 50 ps when the feeds drove the macro pins directly.

Scheduled skew
--------------

Offsets are intended clock arrivals at each corner, counted from the mean arrival of the unscheduled ``core_clk`` flops at the same corner.
A positive offset clocks the group late.
Every offset trades the path into the group against the path out of it.
The chains are built to the SS offset, and the FF offset is the value that their cells give at FF.
The same table is kept in machine-readable form in ``signoff/skew_schedule.csv``, with the reasons for both corners.
At each corner every pin of a group must land within 15 ps of its offset, each of the 1,024 free-list flops included.

.. list-table::
   :header-rows: 1
   :widths: 18 28 9 9 36

   * - group
     - pins
     - SS offset (ps)
     - FF offset (ps)
     - paths traded
   * - ``segment_0`` to ``segment_3``
     - ``u_lane[i].u_seg.u_ram/clk``
     - +60
     - +27
     - R2 select into the macro address gains, the macro read into the R3 hold register gives
   * - ``reverse_0_read`` to ``reverse_3_read``
     - ``u_rev.u_bank[j].u_ram/rclk``
     - 0
     - 0
     - the C1 read address into the macro against the reverse read into the C2 match
   * - ``reverse_0_write`` to ``reverse_3_write``
     - ``u_rev.u_bank[j].u_ram/wclk``
     - 0
     - 0
     - the allocator's entry write into the macro, kept on the read port's edge
   * - ``free_list``
     - ``u_alloc.tag_free[*]``, ``u_alloc.tag_busy[*]``
     - 0
     - 0
     - the registered requests and retires into the free list against the free list into the granted tag register

The SS offsets were set from the paths of the first global placement, with ideal clocks, at the slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - worst slack (ps)
   * - R2 select into a segment macro address
     - 11 to 63
   * - segment macro read into R3
     - 254 to 343
   * - C1 read address or allocator write into a reverse-table bank
     - 359 to 424
   * - reverse-table read into the C2 match
     - 63 to 133
   * - requests and retires into the free list
     - 205
   * - free list into the granted tag register
     - 26
   * - free list into itself (the tag loop)
     - 47

- The segment macros are clocked late, not early as the first plan assumed, because their address path is the tight one and the read cycle has over 250 ps to spare.
  At +80 ps the routed lane 0 macro pin arrived 363 ps after the pin, over the 350 ps insertion limit, so we use +60 ps, which leaves about 10 ps below the limit on a mean of 280 ps.
- An early read clock would help the reverse-table banks by up to 50 ps, but no ungated tree net within 100 um of the north band arrives early enough to feed them, and a longer feed wire loads the trunk and moves the mean.
  We keep them on the mean and leave the C2 match to timing repair, which closed it.
- The tag loop starts and ends in the free list, so no offset of the group shortens it.
  An early group would ease the granted tag register, but the group is a single branch of 1,024 flops whose own depth is about 190 ps, and no tree net lies early enough to move it as a whole.
  It stays on the balanced tree, and the granted tag path is closed by repair.

Fast corner
~~~~~~~~~~~

A scheduled pin hangs from a tree net by a chain of delay ``C`` at SS.
The tree net is then ``C`` minus the offset ahead of the mean, and that stretch of tree is the part the chain replaces.
At FF each part keeps the FF to SS ratio of its own cells, so the FF offset is the chain's ratio times ``C``, minus the tree's ratio times (``C`` minus the SS offset).
The kit's Liberty gives these ratios at the slews and loads seen in the tree (input slew 30 ps at SS and 18 ps at FF).

.. list-table::
   :header-rows: 1

   * - cell
     - load (fF)
     - SS delay (ps)
     - FF delay (ps)
     - FF / SS
   * - ``BUFx6f`` SLVT, tree
     - 20
     - 31.5
     - 17.2
     - 0.55
   * - ``BUFx12f`` SLVT, tree
     - 30
     - 28.6
     - 16.4
     - 0.57
   * - ``BUFx8`` SLVT, land
     - 27
     - 39.9
     - 22.7
     - 0.57
   * - ``BUFx8`` SLVT, feed
     - 12
     - 31.2
     - 18.2
     - 0.58
   * - ``BUFx2`` LVT, delay cell
     - 1.5
     - 25.8
     - 13.6
     - 0.53
   * - ``BUFx8`` RVT, land
     - 27
     - 60.6
     - 30.1
     - 0.50
   * - ``BUFx8`` RVT, feed
     - 12
     - 47.4
     - 24.2
     - 0.51
   * - ``BUFx2`` RVT, delay cell
     - 1.5
     - 33.5
     - 16.7
     - 0.50

- The reverse-table chains are SLVT like the tree, so their ratio is the tree's (0.57) and an offset of 0 stays 0 at FF.
- The segment chains are RVT. A feed and a land buffer give ``C`` of about 108 ps, so the FF offset is 0.50 times 108 minus 0.57 times 48, or +27 ps.
  With SLVT chains it would be 0.57 times 60, or +34 ps.
- The free-list group is a plain branch of the tree, so it stays on the mean.
  In release 1.4 the ECO rounds also judge it pin by pin, and a leaf whose free-list pins come more than the round's limit early gets a delay cell (``BUFx2`` LVT) in front of its buffer.

The segment offset is made small at FF on purpose.
Setup into the segment macros has about 400 ps of slack at FF, so nothing needs a late clock there.
Hold into their address and write-data pins must cover the 50 ps hold time of the SRAM views on top of the offset, and the hold buffers that repair adds there sit on the R2 select paths, which are the tight setup paths at SS.
With SLVT chains the lane 3 pin came in at +39 ps at FF, and a hold buffer on the shared end of its address path left 5.5 ps of setup slack at SS (see the run record *Scheduled skew at both corners*).

Run 9 shows what the land buffer prevents. There the bank 1 read pin came in 18.8 ps late at FF, over the 15 ps tolerance, from the 41 ps of wire delay into its clock pin.
A late read clock at FF costs hold on the C1 read address into the bank.

Every figure that touches an SRAM pin rests on the typical-only macro views, so these offsets and slacks are estimates.

Results
-------

The figures below are from the routed and extracted layout of run 12, measured by the project's clock check at each corner.
They rest on the typical-only SRAM views, so the macro pins are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - limit
   * - ``core_clk`` insertion, latest sink (lane 2 segment macro)
     - 345.1 ps
     - 204.0 ps
     - 350 ps
   * - mean arrival of the unscheduled ``core_clk`` flops
     - 278.7 ps
     - 171.5 ps
     -
   * - skew among the unscheduled ``core_clk`` flops
     - 37.7 ps
     - 26.4 ps
     - 80 ps
   * - ``fabric_clk`` insertion
     - 125.4 ps
     - 76.3 ps
     - 350 ps
   * - segment macro pins, offsets
     - +56.2 to +66.4 ps
     - +28.0 to +32.5 ps
     - +60 and +27 ps
   * - segment macro pins, worst error against the schedule
     - 6.4 ps
     - 5.5 ps
     - 15 ps
   * - reverse-table pins, worst error against the schedule
     - 13.9 ps (bank 0 read)
     - 9.2 ps
     - 15 ps
   * - free-list flops, worst error against the schedule
     - 12.4 ps
     - 10.7 ps
     - 15 ps

Insertion binds at the slow corner, where the latest segment pin leaves 4.9 ps below the limit, and the bank 0 read clock is the entry closest to its tolerance.
The second trial of the schedule at both corners, on run 9's floorplan, landed within 10.4 ps at SS and 6.1 ps at FF (run record *Scheduled skew at both corners*).
