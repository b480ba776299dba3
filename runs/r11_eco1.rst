Runs 15 to 20: release 1.1, the drop log as an ECO
==================================================

Release 1.1 adds the dropped-completion log and revision 02 of ``ID`` to the routed layout of release 1.0, as an ECO.
Run 15 is the working build of commit 7ceadf6 (ECO stages run by ``make eco-handoff`` on the 1.0 build of run 14), with its whole sign-off run once with ``--record``.
Run 16 is ``make signoff`` in a clean checkout of commit b3f0e5a with an empty build folder. It rebuilt the 1.0 layout of runs 12 and 14 and the ECO layout of run 15 byte for byte (1.0 ``final.def`` c14eb511..., ECO ``final.def`` eed49305..., ECO ``final.v`` b28c9066...).
Runs 17 and 18 change the ECO's placement and route to keep the 1.0 wires where they are (section Rerouted nets). Run 18 is ``make signoff`` in a clean checkout of commit a5b7826 with an empty build folder.
Runs 19 and 20 keep the 1.0 logic of the read data register and add the change as terms in front of it, and route without freeing nets at the markers that the widened trunk makes by itself (section Read data terms). Run 19 is the working build of commit fe804dc with the ECO's whole sign-off run once with ``--record``; run 20 is ``make signoff`` in a clean checkout.

The patch
---------

``eco/eco1.patch`` changes four RTL files by 75 lines added and 5 removed (the log in ``ntb_cpl_path``, its clear and read decode in ``ntb_cfg_regs``, the wiring and a package type), and adds the model's log and eight bench runs.
Synthesis of the patched copy gives 64,905 cells against 64,698 (28 flops more).

The functional patch (``scripts/eco_patch.py``) simulates the routed 1.0 netlist and the patched netlist on the same 16,384 random values of their registers, ports and macro outputs.
It found 28 changed registers, bits 0 to 26 and 31 of the configuration read data, as the specification expects, 28 new registers and one new clock gate.
Their fan-in cones were copied where no 1.0 net had the same function: 299 logic cells and 328 nets, reading 472 nets of release 1.0. The gates left without a load, 230 of them, were removed.

The first patch was wrong. The equivalence checker found the ECO netlist unequal to the patched netlist on 23 bits of the read data: two reused 1.0 nets agreed with the new ones on every random value and support but differed where a rarely active decode term was true.
Since then every reused net is proved equal by Z3 before it is used: 504 nets were proved and 2 refused, and the two cones were copied instead.
Both equivalence steps then passed (the patched netlist against the patched RTL, and the routed ECO netlist against the patched netlist), and so did sign-off's ``equiv`` and ``rtl``.

Layout
------

The ECO stages read the 1.0 ``6_final.odb``, remove the fill, apply the edits, place each new cell at the mean of its neighbours (a register at the mean of its D-input drivers) and legalize with every 1.0 cell locked.
This paragraph and the next two describe runs 15 and 16. Runs 17 and 18 then move each new cell to nearby free sites and route with the 1.0 wires held (section Rerouted nets).
The largest move in legalization was 10.1 um (``u_cpl.log_tag[3]``), and no 1.0 cell moved.
The 28 new scan flops went into chain 13 after ``u_cpl.c1_hdr[77]``, and the new clock gate takes ``clknet_leaf_43``, the leaf that feeds the match stage's gate, with the same two buffers behind it.
The first try placed those buffers at the registers' centre and far from the gate, and the gated clock came 145 ps late with a 220 ps slew at the gate's output, so hold at the log flops missed by 39 ps. Gate and buffers now stand together at the registers' centre.

The added cells of run 19 (146), drawn by ``make eco-pictures`` over the 1.0 cells: the log's registers and gate stand by the completion path's match stage in the north band, between reverse banks 0 and 1, the cones of the read data terms below them, and the term gates beside the read data register in the middle of the die.

.. image:: r11_eco1_cells.png
   :alt: cells added by the ECO, run 19
   :width: 400

Routing is incremental on the 1.0 routes. Repair may size and buffer only new cells and the nets that the patch touches (25 buffers for slew and capacitance, 11 cells resized).
After the first detailed route the router's timer showed -82 ps of setup on the read decode that the patch copied, whose OR gate drove 29 loads. One timing round repaired it and routed again (setup +5.3 ps, hold +5.2 ps on the router's figures).

Sign-off
--------

Run 15's sign-off, with ``--record``, before the frozen table listed the removed gates:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 326 s
   FAIL  frozen       3 of 4 items passed, 399 s
           fail placement: 230 changes: _094005_ (removed), _094254_ (removed), _094269_ (removed), _094270_ (removed), _094271_ (removed) and 225 more
   PASS  slack        36 of 36 items passed, 409 s
   PASS  rtl          6 of 6 items passed, 563 s
   PASS  gatesim      24 of 24 items passed, 718 s
   PASS  mutants      2 of 2 items passed, 834 s
   PASS  ir           2 of 2 items passed, 1026 s
   PASS  clocks       13 of 13 items passed, 1883 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 3118 (at most 1300)
   SIGNOFF FAIL diuca_ntb-eco1 (not signed off): 27 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

The 230 removed gates are now listed in the frozen table with their reason.
The goal on rerouted nets was set from the patch before the first run (the 1,000 or so nets that the patch adds, removes or touches, and half as many again) and is kept.
Comparing the routed nets of the two DEFs gives 358 new nets, 230 removed with their gates, 606 touched by the patch and rerouted, and 1,924 untouched neighbours that the detailed router moved, 53 of them clock nets.
The router moved them while it routed the changed nets. A trial that repaired setup on the global routes before a single detailed route (+12.0 ps on the router's figures, no timing round needed for setup) moved 1,944 untouched nets, so the second pass is not the cause.
The row stays open in ``signoff/pending``. The next attempt holds every unchanged net as special wiring in a scratch session while the changed nets are routed, and splices their wiring back into the ECO database.

Run 16, ``make signoff`` in the clean checkout, signed off release 1.0 again (SIGNOFF PASS, 29 passed, ``record`` included, all ten own checks) and then ran the ECO's configuration on the rebuilt ECO layout.
Its checkout was moved from commit b3f0e5a to 0c50048 after the 1.0 sign-off and before the ECO's, to take run 15's recorded figures and the pending row. Those two commits differ in records and documents only, and nothing was built again.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 107 s
   PASS  coverage     4 of 4 items passed, 258 s
   PASS  equiv        6 of 6 items passed, 320 s
   PASS  crossings    8 of 8 items passed, 328 s
   PASS  slack        36 of 36 items passed, 348 s
   PASS  frozen       5 of 5 items passed, 357 s
   PASS  mutants      2 of 2 items passed, 363 s
   PASS  rtl          6 of 6 items passed, 583 s
   PASS  gatesim      24 of 24 items passed, 707 s
   PASS  drc          3 of 3 items passed, 795 s
   PASS  ir           2 of 2 items passed, 1069 s
   PASS  clocks       13 of 13 items passed, 1888 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 3118 (at most 1300) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN diuca_ntb-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Run 18's own checks of the ECO layout were still running at hand-in. On the working build of commit a5b7826, whose ECO ``final.def``, ``final.v`` and ``final.spef`` are the same files, all ten passed, among them the clock check at SS (insertion 345.1 ps, free list 14.9 ps after the mean) and at FF (204.0 ps, 12.0 ps), and the scan shift through all 16 chains.

All ten own checks passed on both layouts of run 16 (103 minutes in all), among them the scan shift through all 16 chains of the ECO netlist (chain 13 now 1,418 flops, no mismatch) and the four-state check of the patched RTL.

Rerouted nets
-------------

Run 15 missed the goal on rerouted nets because the detailed router moves any 1.0 wire that lies where a new wire must go.
Runs 17 and 18 were built on this machine's rebuild of release 1.0, which came out byte for byte as run 14's (``final.def`` SHA-256 c14eb511...).
Two changes went into the ECO stages for run 17:

- The route holds every net that keeps its wires as special wiring while the changed nets are routed, and the held nets get their own wires back afterwards, unchanged. Global route runs without layer derates, since the held wires block the grid themselves. The router may move only the 1.0 nets whose M2 wires cross a new pin's tracks within 40 nm of it, and the nets that it names at markers left after six iterations. With every net held, 82 new pins had no access and the router stopped.
- The placement moves each new cell from the mean of its neighbours to the free sites within about 4 um where the fewest kept M2 wires cross the cell and the area around it, at a cost of one blocked site for each micron of the move (3.4 um on average). At the mean of their neighbours, the new pins were blocked by 359 nets, and here by 83.

Run 17 (commit b5691fc, working build) rerouted 1,251 nets: 367 new, 230 removed, 609 touched and 45 untouched neighbours.
Its sign-off passed every check, the goal included, but the own clock check at SS failed on two targets of the requirements:

.. code-block:: text

   clocks core_clk insertion_ps 354.7 limit 350 fail at u_lane[3].u_seg.u_ram/clk
   clocks schedule free_list pins 1024 offset_ps -6.9 to 18.1 table 0 tolerance 15 miss_ps 18.1 fail

The extracted clock nets showed two causes.
Held as special wiring, the trunk lost the tree's routing rule of double spacing, so the router packed new wires beside it, and the roots of the gated trees gained 3 to 5 fF each (about 10%).
The leaf net that feeds the match stage's gate (``clknet_leaf_43``) was routed again out to the new gate 30 um away and grew from 7.7 to 12.3 fF, which made the free-list flops behind it 4 to 5 ps later.

Run 18 widens the held trunk wires of the nets with the tree's rule, on M4 to M7, by the rule's extra spacing on both sides while the other nets are routed, and places the new gate and its first buffer beside the leaf buffer, so the leaf net gets only a short stub.
Insertion went back to 345.1 ps and the free-list flops to 14.9 ps after the mean.
The widened wires meet held wires in about 1,900 places at each of the four routes, and the router frees the 700 or so nets named there. Of those, 144 came out changed, so run 18 reroutes 1,351 nets (367 new, 230 removed, 610 touched, 144 untouched neighbours) against the goal of 1,300. Among the neighbours are 29 clock nets, most of them trunk nets that were freed at the markers of their own widened wires, and the router routed them again with the tree's rule.

These trials did not help and were not kept (on run 17's placement unless stated):

- freeing one blocked track for each new pin in place of every blocker: 504 markers, not converging;
- repairing setup on placement estimates before the first route: -75.9 ps after the route and -17.9 ps after three timing rounds, on the router's figures;
- leaving the nets with the tree's rule as ordinary nets for the router: 1,275 nets and insertion 345.4 ps, but the free list 16.7 ps after the mean (with run 18's gate placement, 1,356 nets and 15.0 ps);
- the trunk kept clear by obstructions, or by strips cut where the next track was free: the router's checker then read 165,000 and 235,000 markers;
- returning a widened wire to its width at a marker in place of freeing the net there: every widened wire met a marker, which gives back run 17's route.

After run 18 the goal on rerouted nets stood open in ``signoff/pending`` with run 18's figure. Three different attempts had missed it: the incremental route on the 1.0 wires (run 15, 3,118), the held route with the placement by free tracks (run 17, 1,251, which missed two clock targets), and the held route with the widened trunk (run 18, 1,351). Runs 19 and 20 meet it with the read data terms (section Read data terms), and the row is gone.

Run 18, ``make signoff`` in a clean checkout of commit a5b7826 with an empty build folder, rebuilt release 1.0 byte for byte (``final.def`` c14eb511...) and signed it off again (SIGNOFF PASS, 29 passed, all ten own checks), and built the ECO layout of the working build byte for byte (``final.def`` a2577ed5..., ``final.v`` fd2e3e51...).
Its checkout was moved from commit a5b7826 to bf79496 after the 1.0 sign-off and before the ECO's, to take the pending row with run 18's figure. The commits between differ in records and documents only, and nothing was built again.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 470 s
   PASS  slack        36 of 36 items passed, 548 s
   PASS  frozen       5 of 5 items passed, 593 s
   PASS  rtl          6 of 6 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1161 s
   PASS  ir           2 of 2 items passed, 1414 s
   PASS  clocks       13 of 13 items passed, 2782 s
   PASS  sdc          22 of 22 items passed, 2784 s
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 1351 (at most 1300) [open: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN diuca_ntb-eco1 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

Read data terms
---------------

Runs 15 to 18 rebuilt the whole next-state cone of the 28 changed read data bits from the patched netlist, because synthesis of the patched copy drew the read multiplexer anew and hardly any of its gates had an equal in release 1.0. That copied 299 gates, removed 230 and touched 472 nets of release 1.0, which is most of the nets that the goal counts.

Runs 19 and 20 use a patch in the form of an ECO (*Diuca-NTB specification*, section Drop log):

- The RTL keeps the 1.0 read multiplexer, which still gives revision 01, and adds two kept nets, ``access_read_data_eco_set`` (the log's words and bit 9 of ``ID`` in the cycle that serves a read) and ``access_read_data_eco_clear`` (bit 8 of ``ID``). ``eco/eco1.patch`` now changes the four RTL files by 102 lines added and 7 removed. Synthesis of the patched copy gives 64,621 cells.
- The functional patch keeps a changed register's 1.0 cone where the patched netlist has such terms for it: its D pin takes (1.0 D and not clear) or set, one gate a bit, and only the cones of the terms are copied. Z3 proves each such register's next state, under its clock gate's enable, equal to the patched netlist's; all 28 were proved. A self-test in CI gives it a right and a wrong term, and the wrong one is refused and the register copied whole.
- Nine registers (``tag_read_pointer`` of lanes 0 to 2) agreed on every random value but read other points in the new netlist; Z3 proved their next states unchanged, so they keep their cones too.
- The patch now adds 97 logic cells and 126 nets, reuses 26 nets of release 1.0 and removes no cell, so the frozen table excepts no cell.

The first layout of the new patch (commit 6f2bfa4) missed setup at SS by 71 ps on the router's figures, on 1.0 paths into the read data register: each term gate stood between its register and the new term cells, so the 1.0 inverter before it drove a 9 fF wire where it had driven 0.6 fF, and a decode net of the register state machine gained a 17 fF branch to the copied read decode. Two placement rules went in (commit 149a454): a new cell that drives a 1.0 register's D pin stands beside that register (28 cells), and where a new cell starts more than 10 um from the driver of a 1.0 net that it reads, a buffer beside the driver takes the net's new loads (10 nets). Setup at SS then read +27.2 ps at sign-off, within 1.5 ps of release 1.0.

That layout rerouted 265 nets, and its whole sign-off passed every check but the stale pending row, but the own clock check at SS failed on the free list: 15.0 ps after the mean against a tolerance of 15 ps. Of its 35 untouched neighbours, 18 were clock trunk nets, rerouted with slightly other delays, and the leaf net that feeds the new gate (``clknet_leaf_43``) had grown from 8 to 11 fF. The markers of the held route showed why: of the 1,953 markers of the first route, about 1,900 named only held nets and supplies (690 non-rectangular shapes and 346 widths outside the layer's table on the widened trunk wires themselves, and spacings that a wide wire asks of its held neighbours and straps). Those markers vanish when the held nets get their own wires back, but the route freed the 700 or so nets that they named, the trunk nets among them.

Run 19's route (commit fe804dc) counts only the markers that name a net being routed, frees a held clock net only where a marker names no held signal net, and routes the touched leaf clock net with the tree's spacing rule. The first route then left 2 markers and freed 1 net. Run 19 reroutes 234 nets: 146 new, none removed, 84 touched by the patch and 4 untouched neighbours, none of them a clock net. The leaf net came back to 9 fF, and the free list to 14.5 ps after the mean at SS (12.4 ps in release 1.0). The router's ``check_drc`` and sign-off's DRC found no violation.

Run 19's whole sign-off of the ECO, with ``--record`` (excerpt):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 473 s
   PASS  frozen       4 of 4 items passed, 565 s
   PASS  slack        36 of 36 items passed, 530 s
   PASS  rtl          6 of 6 items passed, 864 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  ir           2 of 2 items passed, 1542 s
   PASS  clocks       13 of 13 items passed, 2998 s
   PASS  sdc          22 of 22 items passed, 3001 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS diuca_ntb-eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

All ten own checks passed on run 19's ECO layout (``make eco-own-checks``, 26 minutes): among them the clock check (insertion 345.1 ps at SS and 204.0 ps at FF, skew 39.7 and 27.2 ps, worst schedule miss 14.5 ps at SS and 12.4 ps at FF, both on the free list), the scan shift through all 16 chains, and the hand-off views within 5.5 ps of flat timing.

Run 20 is ``make signoff`` in a clean checkout of commit 11f4d31 with an empty build folder. It rebuilt release 1.0 byte for byte (``final.def`` c14eb511...), signed it off again (SIGNOFF PASS, 29 passed, record included) and passed its ten own checks, then built the ECO byte for byte as run 19 (``final.def`` 43418d3c..., ``final.v`` 97a09070..., ``final.spef`` 177870a6...), proved both equivalence steps and signed it off (excerpt):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 631 s
   PASS  slack        36 of 36 items passed, 759 s
   PASS  frozen       4 of 4 items passed, 849 s
   PASS  rtl          6 of 6 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1701 s
   PASS  ir           2 of 2 items passed, 1896 s
   PASS  clocks       13 of 13 items passed, 3478 s
   PASS  sdc          22 of 22 items passed, 3480 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diuca_ntb-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

All ten own checks passed on both layouts of run 20, with the same figures as run 19 (168 minutes for the whole ``make signoff``).

Before and after
----------------

Sign-off figures of release 1.0 (run 14), of the first ECO layout (run 15; run 16 rebuilt it), of the held route (run 18) and of release 1.1 with the read data terms (run 19).
Figures through the SRAM macros rest on typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - run 15
     - run 18
     - run 19
   * - setup slack, SS (func)
     - +28.7 ps
     - +25.1 ps
     - +17.9 ps
     - +27.4 ps
   * - hold slack, FF
     - +3.7 ps
     - +3.3 ps (shift), +3.7 ps (func)
     - +3.7 ps (func and shift)
     - +3.4 ps (shift), +3.7 ps (func)
   * - IR drop, VDD
     - 1.28%
     - 1.28%
     - 1.28%
     - 1.28%
   * - cells placed (taps and fill aside)
     - 85,655
     - 85,783
     - 85,792
     - 85,801
   * - cells added, removed, moved, resized
     - 146, 0, 0, 0
     -
     - 358, 230, 0, 0
     - 367, 230, 0, 0
   * - nets rerouted (untouched neighbours among them)
     - 234 (4)
     -
     - 3,118 (1,924)
     - 1,351 (144)
   * - clock insertion, SS and FF
     - 345.1 ps, 204.0 ps
     - 345.2 ps, 204.1 ps
     - 345.1 ps, 204.0 ps
     - 345.1 ps, 204.0 ps
   * - skew among unscheduled flops, SS and FF
     - 37.7 ps, 26.4 ps
     - 39.3 ps, 27.7 ps
     - 41.8 ps, 26.9 ps
     - 39.7 ps, 27.2 ps
   * - worst schedule miss, SS
     - 13.9 ps (reverse bank 0 read)
     - 14.0 ps (reverse bank 0 read)
     - 14.9 ps (free list)
     - 14.5 ps (free list)
   * - hold buffers, SLVT
     - 7.14%, 5.61%
     - 7.13%, 5.61%
     - 7.13%, 5.64%
     - 7.13%, 5.61%
   * - power, TT
     - 90.7 mW
     - 90.8 mW
     - 90.8 mW
     - 90.8 mW
   * - router markers, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

What was not checked: the bench cannot see the exact edge of a clear or a read (it accepts the allowed set), and no chip-level flow read the 1.1 views.
