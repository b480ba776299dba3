Run 14: release 1.0
===================

Run 14 is the release run.
``make signoff`` ran in a clean checkout of commit a42f04e with an empty build folder, in 46 minutes.
It rebuilt the layout of run 12 byte for byte (``final.def`` SHA-256 c14eb511...), since no script of the layout changed after run 12.
What changed since run 12 is around the layout: a bench run for the AHB transfers that the slave does not serve, the coverage exclusion of counter saturation, and hand-off SDCs that stand alone, with their own check.
The whole sign-off ended with SIGNOFF PASS, ``record`` and the die-area goal included, and all ten own checks passed.
``signoff run signoff/diuca_ntb.toml --release`` on the same build also ended with SIGNOFF PASS.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 67 s
   PASS  coverage     4 of 4 items passed, 117 s
           note: 2 of 351 points left out, in ntb_cfg_regs: a 32-bit counter saturates only after more than four billion events, far beyond any bench run
   PASS  electrical   13 of 13 items passed, 296 s
   PASS  slack        36 of 36 items passed, 304 s
   PASS  gatesim      24 of 24 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 589 s
   PASS  drc          3 of 3 items passed, 617 s
   PASS  routing      6 of 6 items passed, 652 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  clocks       13 of 13 items passed, 1583 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diuca_ntb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run with ``--release`` on the same build ended with the same verdict:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diuca_ntb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks, at SS and FF:

.. code-block:: text

   clocks core_clk insertion_ps 345.1 limit 350 pass at u_lane[2].u_seg.u_ram/clk
   clocks schedule reverse_0_read pins 1 offset_ps -13.9 to -13.9 table 0 tolerance 15 miss_ps 13.9 pass
   clocks core_clk insertion_ps 204.0 limit 350 pass at u_lane[2].u_seg.u_ram/clk
   cells hold_buffer_area_pct 7.14 limit below 8 pass
   cells slvt_cells 4805 slvt_pct 5.61 limit 32 pass
   handoff chip worst_setup_ps 28.27 worst_hold_ps 15.24
   handoff_gds labels lef 1587 gds 1587 disagree 0 pass
   handoff_sdc paths diuca_ntb_func.sdc,manifest.txt named 0 pass
   handoff_sdc reference core_clk u_lane[1].g_tag[1].entry_tag[6]$_DFF_P_/CLK project u_lane[1].g_tag[1].entry_tag[6]$_DFF_P_/CLK
   handoff_sdc timing setup handoff 25.751 project 25.751 difference_ps 0.000 tolerance 0.1 pass
   handoff_sdc timing hold handoff 15.218 project 15.218 difference_ps 0.000 tolerance 0.1 pass
   selftest: failed as expected: handoff_sdc path diuca_ntb_func.sdc line 36 /opt/signoff/sdc.tcl outside fail

The ``handoff_sdc`` lines are functional mode at SS. The selftest line is from ``make selftest-handoff-sdc`` on the same build, with a hand-off folder whose functional SDC sources the installed sign-off's file.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 12
     - run 14
   * - routed layout
     - ``final.def`` c14eb511...
     - the same file
   * - setup and hold slack, sign-off
     - +28.7 ps (SS), +3.7 ps (FF)
     - the same
   * - line and branch coverage
     - 99.2%, 99.2%
     - 100%, 100% (two points of counter saturation excluded)
   * - bench runs
     - 12 entries, 19 runs
     - 12 entries, 20 runs (``unserved`` added)
   * - mutants caught
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - hand-off SDC
     - copies that source the installed sign-off's file
     - written with the reference pin resolved, read alone in the hand-off check
   * - own checks
     - 8 of 8
     - 10 of 10
   * - global route overflow, first route and after the repair
     - 12, 5
     - 12, 5 (open)

The layout pictures made from run 14's build are the same files as run 12's.

What was not run or stays open
------------------------------

* The global route overflow row stays in ``signoff/pending`` (run 13 and ``r9_allocator_region.rst``). The sign-off has no check of it, so it does not stop SIGNOFF PASS or the release bars.
* The DRC deck ran on 59 of the die's 294 windows, as the sign-off draws them.
* Every figure through an SRAM pin rests on the typical-only views and is an estimate, and so are power and IR drop.
* With the kit's Liberty, OpenSTA leaves 31,669 shift-mode endpoints behind clock gates unconstrained. The sign-off's own timing is not affected, and the integration notes give the Liberty change that a chip's OpenSTA run needs.
