Version 1.5
===========

Version 1.5 registers the APB bridge's view of the ``clk`` reset once in ``pclk`` ahead of every reader, in release 1.3's top and in the 125 MHz grade's, and lays out both tops again from that RTL. The partitions are release 1.3's and the grade's, unchanged. The change is a patch of its own (``eco/apb_alive_view_rtl.patch``) on the copies that already carry release 1.3's ECO, and the testbench's case for it is a patch too (``eco/apb_alive_view_bench.patch``).

Cause
-----

``u_apb_bridge.u_alive_sync`` is a reset synchronizer in ``pclk`` that either reset clears at once, and its output was read as data by ``request``, ``apb_state``, ``pready``, ``pslverr``, ``prdata`` and the enable of ``u_hold_gate``, each through its own gates. When ``rst_n`` alone falls during an access, the view falls at a moment unrelated to ``pclk``, and the first ``pclk`` edge after it can find some of these registers with the old value and some with the new. With ``request`` left at 1 while ``apb_state`` goes to ``APB_RELEASE`` and the access completes with ``pslverr``, nothing clears ``request`` again: the ``clk`` side waits in ``CLK_RELEASE`` for the request to fall after ``rst_n`` rises, and every later access waits forever. The sign-off configurations listed the view's reset pins under the reset scheme, whose reason covered the synchronizer but not its reads, and two-state simulation gives every register the same value at an edge, so no earlier run could fail.

Fix
---

The synchronizer's output (now ``clk_alive_async``) passes one ``pclk`` register, ``u_apb_bridge.clk_alive``, reset by the ``pclk`` reset, before any other register reads it. Every reader then takes the same value at each edge. The register can resolve late only at the edge after the fall, and has a whole ``pclk`` period to settle before its readers sample it. The ``pclk`` side now sees the ``clk`` domain out of reset one ``pclk`` cycle later: within 2 ``clk`` and 4 ``pclk`` cycles of ``rst_n`` rising, and within 4 ``pclk`` cycles in test mode, which needs the first ``clk`` edge after ``rst_n`` rises to come before the fourth ``pclk`` edge. The first access after ``presetn``, the count of 13 cycles and the bound of 16 are unchanged, since the bridge leaves ``APB_RELEASE`` after the view's register has taken its value. The interface specification (Resets) gives the new figures.

The top's sign-off configurations list the crossing from ``u_clk_reset.stage2`` into the view as data, under scheme ``other``, with its reason. The command's ``synchroniser`` scheme takes only a crossing into data pins, and a trial entry under it left the view's two reset-pin crossings unlisted, so the entry stands on its reason, which the command prints as not verified. The equivalence and RTL checks prove the layouts' registers against the patched RTL.

The testbench
-------------

``eco/apb_alive_view_bench.patch`` adds the split capture to ``test=reset_clk``: a read of partition 0's ``HISTORY_STATUS`` waits with ``request`` high, ``rst_n`` alone falls 3 ns after a ``pclk`` edge, and ``request`` is forced to keep its value through the first ``pclk`` edge after the synchronizer's output falls. The read must then complete with ``pslverr``, and three accesses after the window must each complete within 13 cycles. It also moves the bench's release windows to 4 ``pclk`` cycles. Sign-off's bench must not reach inside the design, and its power and mutant runs build the bench on netlists, so the first sign-off runs of release 1.3's top and of the grade's partition with the case compiled in failed ``design``, ``power``, ``ir`` and ``mutants`` on it and were stopped. The case is now compiled only with ``SPLIT_CAPTURE``, by ``make alive-bench-sim`` (run ``alive-sim``, commit d311afb with the make rules of this record's last section):

.. code-block:: text

   unmended RTL, release bench:  BENCH FAIL [reset_clk] cycle 23914: apb access to 012c never completes
   unmended RTL, grade bench:    BENCH FAIL [reset_clk] cycle 24850: apb access to 012c never completes
   patched RTL, release bench:   BENCH PASS
   patched RTL, grade bench:     BENCH PASS

Built by hand in the sign-off command's simulator (Verilator) with the same files, ``SPLIT_CAPTURE`` and the same plusargs, the release bench of commit e63b1ce gave the same two results on the unmended and the patched RTL. The grade bench ran there only with an earlier version of the case, which was compiled in by default, with the same results. With the case left out, all twelve bench runs pass in sign-off's bench at both periods (so15-top-bench and so125-top-2), and ``reset_test_mode`` still fails on the released RTL as the ECO's run requires.

Layouts
-------

Release 1.3's top is laid out from the patched RTL through ``flow/horst_fcm_patched``, which takes release 1.3's locked settings. Placement of this netlist left one of the reset's own inverters, under a rebuffer name, behind the ``rst_n`` port, and the release's reset tree stopped on it (``_05278_ sees the reset inverted``), as the grade's first top had. The grade's placement hook, which renames such an inverter before the reset tree runs and keeps the port nets out of repair, now serves both tops (``flow/common/top_pre_resize.tcl``). The metal-only ECO of run eco-1 (``eco/apb_test_mode.tcl``) and the layout before it are no longer built. They stay in the tree and run with ``make signoff`` at commit f4bacfd.

The grade's top was first laid out by its own settings, as in grade-7, with only the repair constraints' comments changed (grade-8). It missed the grade's goal of placed cells, and its final layout is grade-9 (commit aa67a9c): the same netlist and placement, with the scan shift ends repaired at a margin of their own before routing and the earliest gated clock branch slowed in the routed ECO (The grade's cells, below).

Both tops came out of the flow routed with no router violation. The release top's flow reported setup +1.150 ns and hold +0.025 ns after its hold ECO, grade-8 +0.457 ns and +0.030 ns, and grade-9 +0.535 ns and +0.025 ns in the flow's final report as sign-off times it.

Sign-off
--------

Every run was made in the working build, on the layouts of commit 0c267b7 (grade-9-0 and top-16 of ce9b08b, grade-9 of aa67a9c, top-15 rebuilt at 5ff4487) and the partitions as they were. ``make`` from a clean clone of commit e63b1ce with an empty HOME (run ``clean-10``, 11 minutes on 4 threads) rebuilt every DEF and Liberty view of both levels of both grades byte for byte, and every GDS and SPEF apart from their dates. ``make`` from a clean clone of commit aa67a9c with an empty HOME (run ``clean-11``, 10 minutes on 4 threads) did the same, and its DEF, LEF, Liberty, netlist and constraint views of all four levels equal, byte for byte, those of the working build in which grade-9 and top-15 were made; its GDS and SPEF differ only in their dates.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration, commit
     - Verdict
   * - so15-part
     - ``fcm_partition``, 9dbc868 (the partition's inputs as at f4bacfd)
     - SIGNOFF PASS, 30 passed, ``record`` 20 of 20: setup +0.684 ns, hold +0.064 ns, 21.595 mW, 15,509 cells, as route-4
   * - so15-top-0
     - ``horst_fcm_eco``, e63b1ce's parent
     - stopped: ``design`` failed on the bench reaching inside the design, ``power``, ``ir`` and ``mutants`` could not build the bench, and ``equiv`` found no netlist at the old path
   * - so125-part-0
     - ``fcm_partition_125``, the same
     - stopped, for the same bench fault
   * - so15-top-1
     - ``horst_fcm_eco``, e63b1ce
     - stopped after ``lvs`` stood in error: the partition's own sign-off had not yet ended, so nothing showed its GDS clean
   * - so125-part-2
     - ``fcm_partition_125``, e63b1ce, ``--record``
     - SIGNOFF PASS, 29 passed: +0.407 / +0.048 ns, 22.738 mW, 15,750 cells, as so125-part
   * - so15-top
     - ``horst_fcm_eco``, e63b1ce, ``--record``
     - SIGNOFF OPEN, 29 passed, ``mutants`` open (25 of 30): setup +1.138 ns, hold +0.049 ns, 97.107 mW, 13,129 cells
   * - so125-top-0
     - ``horst_fcm_125``, e63b1ce
     - stopped when the bench changed (d311afb)
   * - so15-top-bench, so125-part-bench
     - ``--only`` the bench's checks (lock, design, bench, coverage, mutants, gatesim, power), d311afb
     - PARTIAL: every check passed but the top's ``mutants`` (the same 25 of 30); the same power and bench figures as so15-top and so125-part-2
   * - so125-top-2
     - ``horst_fcm_125``, d311afb, ``--record``
     - SIGNOFF FAIL, 28 passed, ``goals`` failed on placed cells (13,436, at most 13,414), ``mutants`` open (25 of 30): setup +0.534 ns, hold +0.057 ns, 103.113 mW
   * - so125-top-3
     - ``horst_fcm_125``, ce9b08b, ``--record``, on grade-9-0
     - SIGNOFF OPEN, 29 passed, ``goals`` among them (13,333 placed cells), ``mutants`` open (25 of 30): setup +0.513 ns, hold +0.014 ns, 103.091 mW
   * - so16-top
     - ``horst_fcm_eco``, ce9b08b, ``--record``, on top-16
     - SIGNOFF FAIL, 28 passed, ``electrical`` failed on one pin's slew, ``mutants`` open: setup +1.064 ns, hold +0.052 ns, 97.149 mW. Its figures in ``runs/signoff.csv`` were written over by so15-top-2
   * - so15-top-2
     - ``horst_fcm_eco``, 5ff4487, ``--record``, on top-15 rebuilt
     - SIGNOFF OPEN, 29 passed, ``mutants`` open (25 of 30): setup +1.138 ns, hold +0.049 ns, 97.107 mW, 13,129 cells, every figure as so15-top
   * - so125-top-4
     - ``horst_fcm_125``, aa67a9c, ``--record``, on grade-9
     - SIGNOFF OPEN, 29 passed, ``goals`` among them (13,326 placed cells, at most 13,414), ``mutants`` open (25 of 30): setup +0.513 ns, hold +0.013 ns, 103.091 mW

.. code-block:: text

   so15-top:     SIGNOFF OPEN horst_fcm_eco (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   so125-top-2:  FAIL  goals        8 of 9 items passed, 0 s
                         fail placed_cells: 13436 (at most 13414)
                 SIGNOFF FAIL horst_fcm_125 (not signed off): 28 passed; failed: goals; open: mutants; not applicable: frozen, rebuilt, faults, record

The goal's row went into ``signoff/pending`` after so125-top-2, and ``--only placement,goals`` then printed the item as open. It was taken out again before so125-top-3, whose ``goals`` check passed on it, as so125-top-4's did:

.. code-block:: text

   so16-top:     FAIL  electrical   17 of 19 items passed, 940 s
                         fail slew/func/slow_1p08V_125C: 1 pins over; worst remap5638/B1 2.616 ns (at most 2.507)
                         fail slew/shift/slow_1p08V_125C: 1 pins over; worst remap5638/B1 2.616 ns (at most 2.507)
   so15-top-2:   SIGNOFF OPEN horst_fcm_eco (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   so125-top-4:  PASS  goals        9 of 9 items passed, 0 s
                 SIGNOFF OPEN horst_fcm_125 (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

The worst hold of grade-9 in sign-off, +0.013 ns at the fast corner, is a scan shift path between two ``u_regs`` level registers behind different clock gates, where grade-8's worst was +0.057 ns. The shift ends now carry only the hold cells that the estimates and the routed extraction ask for.

The crossing entry under scheme ``other`` passed on both tops with the note ``listed with a reason, and not verified: other/u_clk_reset.stage2``.

The grade's cells
-----------------

Grade-7, rebuilt from its commit (9dbc868) with the same settings, placed 13,221 cells in the flow and grade-8 13,442. The difference is in the hold repair and the tree:

.. code-block:: text

   cells named            grade-7  grade-8
   hold*                      563      791   (+228)
     feeding an SCD pin in u_regs, u_unload, u_cycle_counter: 13 -> 200
   clock tree                 610      648   (+38)
   sg13g2_inv_*             1,828    1,730   (-98)

On grade-8's routed database, timed at the fast corner on the ECO's extraction with the shift constraints (run ``scd-8``), 204 SCD pins had hold cells in front of them (256 cells in all). The launching flop's clock arrived 0.07 to 0.19 ns before the capturing flop's (median 0.13 ns), and in every case the two sat behind different clock gates: a ``u_regs`` level register beside another level's, a FIFO word beside the next word's same bit. Taking the hold cells' own delay off each path's slack left 202 of the 204 met; the other two are the ports ``scan_in[0]`` and ``scan_in[8]``. This is an estimate, since the wires would change without the cells. 179 of the 256 cells came from the repair after the tree and 77 from the repair after global routing, none from the routed ECO. Both repairs work to ``HOLD_SLACK_MARGIN`` (0.1 ns), which allows for the wire estimates of the functional paths, and pad every shift path that comes within it. Which neighbours the stitching by location joins follows the placement, so the count moved with the new register.

The mend repairs the scan shift ends at a margin of their own (``flow/common/shift_hold.tcl``). Each hold repair before routing runs in two passes: every other end at ``HOLD_SLACK_MARGIN`` with the SCD ends left out, by a false path on their hold side, then the SCD ends at ``SHIFT_HOLD_MARGIN`` once the false path is taken back. The grade's settings run this after the tree, around the grade's own tree hook (``flow/common/top_cts_shift_hold.tcl``), and after global routing, through hooks before and after the stage's repair (``flow/common/top_pre_global_route.tcl`` and ``top_post_global_route.tcl``, which then places release 1.3's partition diodes). The routed ECO repairs every end that still misses on the extraction, as before. The constraints that each stage writes equal those of grade-8. The locked settings and hooks of ``flow/horst_fcm`` are unchanged: a first trial that edited them laid out both tops with the same result, but the sign-off runs on it (so125-top-3-0 and so16-top-0) failed ``lock`` on ``flow/horst_fcm/config.mk`` and ``cts.tcl`` and were stopped, and the hooks moved to ``flow/common`` and the grade's own settings.

Each attempt laid out the grade's top from the same netlist, in a scratch build at 4 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - ``SHIFT_HOLD_MARGIN``
     - Result
   * - shift-1
     - 0.03 ns, the tree balance's forecast error on route-5
     - 13,688 cells in the flow, 246 more than grade-8. At a margin of zero or more the router's repair also pads ends that meet hold narrowly: after global routing it found no SCD end below 0.03 ns and still placed 366 hold cells, for 237 such ends (``tools/excerpts/grade_9.txt``).
   * - shift-2
     - -0.001 ns, as the routed ECO
     - 13,339 cells in the flow (hold cells 791 to 695); the flow's final report as sign-off times it +0.535 / +0.024 ns. The main build then gave the same DEF byte for byte (grade-9-0, commit ce9b08b).

The same hooks were tried on release 1.3's top through its own settings (top-16, commit ce9b08b): 13,050 cells against 13,135, but its repair after the tree now left a sequencer gate 2.1 mm from the flop that drives it without a buffer, and sign-off failed ``electrical`` on that pin's slew (so16-top below). Top-15 had a buffer beside the flop there. Release 1.3's top meets its own figures on top-15, so it keeps that layout and its settings (commit 5ff4487), and its flow still pads the shift ends at ``HOLD_SLACK_MARGIN``.

Grade-9-0 placed 13,333 cells in sign-off and was SIGNOFF OPEN on the ``tool:`` mutant row alone (so125-top-3), but flat timing on its outputs read the skew of the ``clk`` registers at the fast corner at 0.201 ns, against the grade's own 0.20 ns. Both ends were the top's own registers, ``u_unload.g_history_word[0]`` early at 0.934 ns behind its clock gate, about 0.02 ns ahead of every other branch, and ``u_regs.g_level[0]`` late at 1.134 ns. The grade's ECO now sizes down, within its function, the first cell after the gate of the branch that arrives earliest, one size at a time, while the top's spread at the fast corner shrinks by more than 0.002 ns and the spread at the slow corner stays within ``ECO_SLOW_SPREAD`` (0.28 ns), each choice timed on the routed extraction. On grade-9 (commit aa67a9c) it sized the branches of history word 0 and of level 3's occurrence register from ``inv_2`` to ``inv_1`` and stopped at the third: the top's spread went from 0.190 to 0.166 ns at the fast corner and from 0.235 to 0.216 ns at the slow one, on the ECO's extraction. The hold ECO then placed 20 cells at 4 ends, and grade-9 has 13,332 cells in the flow.

Own checks
----------

The own checks of ``make signoff`` ran step by step in the working build (run ``checks-15``): the checks on the partitions, the drop-in check, the scan and reset simulations and the check faults at commit e63b1ce, the checks on the tops' sign-off outputs and the mutant shadow at d311afb. Run ``checks-16`` ran the checks that read a top's layout or its sign-off outputs again at commit aa67a9c: on grade-9 and so125-top-4's outputs, and on top-15 rebuilt and so15-top-2's outputs, where every figure came out as in checks-15. The RTL, the benches and the partitions are unchanged, so the mutant shadow, the ECO's runs, the split-capture runs, the reset simulation of the RTL and the synthesized netlists and the check faults were not run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3's top (top-15)
     - The grade's top (grade-9)
   * - flat timing, func setup / hold, shift setup / hold
     - +0.860 / +0.049 ns, +24.449 / +0.049 ns
     - +0.407 / +0.013 ns, +23.574 / +0.013 ns
   * - skew slow / fast, partitions' mean against the top's
     - 0.223 / 0.186 ns; -0.013 to +0.065 ns slow, -0.084 to -0.006 ns fast
     - 0.205 / 0.176 ns (targets 0.30 / 0.20); within 0.022 ns slow, 0.022 ns fast (target 0.05)
   * - port paths, inputs / outputs, setup and hold
     - +1.346 / +0.085 ns, +1.966 / +0.161 ns
     - +0.748 / +0.043 ns, +1.566 / +0.171 ns
   * - drop through both levels at 1.25 times, VDD / VSS
     - 0.710% / 0.685%
     - 0.742% / 0.725%
   * - views check
     - pass at three corners
     - pass at three corners
   * - floorplan, TopMetal2 spacing, port buffers
     - pass; farthest port buffer 42.9 um
     - pass; farthest port buffer 44.8 um
   * - scan shift
     - 9 chains, 19,087 flops, chain 8 with 91
     - the same
   * - reset simulation, RTL, synthesized and layout netlists, three seeds
     - pass
     - pass (the layout netlist of grade-9 in checks-16)
   * - mutant shadow
     - 11 of 11 on the frozen RTL and bench, 11 of 11 on the patched RTL and bench
     - 11 of 11 (checks-15)
   * - drop-in against release 1.3's top and partition
     - -
     - pass

The first mutant shadow run on the patched bench of e63b1ce gave 10 of 11 on the patched RTL and on the grade: the bench fault ``armed_reset`` (``STATUS.armed`` without its reset) no longer failed ``reset_clk``, because the longer window refused every first ``STATUS`` read after ``rst_n``. The bench now reads ``STATUS`` again after the window (commit d311afb), and all three runs give 11 of 11. The ECO's test-mode runs (``make eco-bench-sim``) and the split-capture runs pass as required on d311afb. The check faults passed 88 of 88.

The grade's two clock targets, missed by grade-7, are met on grade-8 and on grade-9, and their pending rows are gone. On grade-9-0 flat timing failed the fast skew target by 0.001 ns (0.201 ns), which grade-9's ECO step mends (The grade's cells). The input hold of +0.043 ns is the path from ``scan_in[8]`` into the first flop of the ``pclk`` chain, an SCD end (grade-8: +0.102 ns at ``compare_record``). The release top's partitions arrive up to 0.084 ns early on the mean at the fast corner, where eco-1 had 0.023 ns. Release 1.3 sets no target on that figure.

Slack before sign-off and the crossing entry
--------------------------------------------

Before the whole sign-off runs, ``--only slack,clocks,electrical,crossings`` on both new tops (run ``slack-15``) passed: release 1.3's top +1.138 / +0.049 ns, the grade's +0.534 / +0.057 ns. In the same layouts ``--only crossings`` decided the crossing entry (run ``cross-trial``). Under scheme ``synchroniser`` the entry for ``u_clk_reset.stage2`` matched nothing, and the view's two reset-pin crossings stood unlisted:

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_clk_reset.stage2 (clk) to u_apb_bridge.u_alive_sync.stage2 (pclk)
   fail synchroniser/u_clk_reset.stage2: u_clk_reset.stage2: matches no crossing that an earlier entry has not taken

Under scheme ``other`` the check passed 8 of 8, with the entry printed as not verified.

Landing check
-------------

``.ci/run`` from a clean clone of commit 83fe754 with an empty HOME passed in 17 min 56 s (run ``ci-16``). It now also runs the split-capture runs, and its early sign-off of the top uses the patched RTL's configuration. After the review's changes to the make files it passed again in 19 min 19 s at commit a109192 (run ``ci-17``). With grade-9's settings and records it passed in 16 min 55 s at commit 7e7d6d6 (run ``ci-18``), and after the second reading in 17 min 19 s at d8e1a02 (run ``ci-19``).

Review of the change
--------------------

A reading of the change found two pieces of work that the new layout made redundant, and both were taken out without changing any result. ``make eco-synth`` synthesized the patched RTL into ``build/eco/synth``, which is now the same netlist, byte for byte, as the one the flow of release 1.3's top makes in ``build/horst_fcm/synth``. ``eco-synth`` now makes that netlist, and the simulations and sign-off read it. The flow include's rules for the metal-only ECO and for the layout before it could no longer be reached from the build, and they are gone (they run at f4bacfd). The split-capture rules read each case from the target's name in place of setting variables while the recipe runs. The ECO's test-mode runs, the split-capture runs and the reset simulation on the synthesized netlist passed again after this, and neither top's layout was rebuilt.

A second reading, of the shift hold hooks and the ECO's branch step, changed three things without changing a result (commit 48bfd4e). The branch step had its own list of buffer and inverter sizes beside the one the partition balance already keeps in the same script, and a root cell of a size missing from its list would have been sized to the largest; it now takes the balance's list and ends there. The hook after global routing estimated parasitics that the stage had just estimated, and bracketed the repair itself with incremental routing, where the stage brackets only the legalization after its repair; it now does as the stage does. Rebuilt from global routing at 4 threads (run ``grade-9 again``), grade-9's DEF and views came out byte for byte the same, and its GDS apart from dates. Left as they are: the tree hook legalizes twice, once in release 1.3's locked ``post_cts.tcl`` and once after the shift pass, since the shift pass adds cells after the locked script has ended; and the branch step finds the top's registers with its own loop, since the locked ``clock_balance.tcl`` returns only their means. The branch step mends the spread after routing, where the tree builder's coarse balance of gated branches is the cause; balancing them in the tree stage was not tried.

Not run
-------

``make signoff`` from a clean clone and the release runs (``--release``) were not made for version 1.5, so it is not a release. The last whole sign-off of each top ran on the final bench: so15-top-2 on top-15 and so125-top-4 on grade-9. The two-pass shift hold repair was not tried on the partitions, whose layouts are unchanged and meet their figures.
