Top rebuilt from a clean checkout
=================================

Run ``route-2`` of ``horst_fcm`` is the top as a clean checkout builds it. It has the same RTL (commit 5f023ff), settings and scripts as run ``route-1`` (``runs/horst_fcm_route1.rst``), and the partition of its own second route.

Why the top was built again
---------------------------

The landing check and ``make signoff`` must rebuild every result from committed files. A clean clone of commit 6e5251a was built with ``make LEVEL=fcm_partition final abstract`` and ``make LEVEL=horst_fcm final abstract`` on 8 threads:

- The partition came out the same as the one that its whole sign-off run passed on: the same DEF, netlist, LEF and Liberty views, clock report, and a GDS that differs only in the time stamps of its library and cell records.
- The top's make called itself without end, when it asked for the partition's clock report. The rule that makes the report passed the top's exported settings on to the partition's make, which then took the rule for its own. It now starts that make without them (commit 7d7c62f). It had not shown before because the report already existed in the working build.
- The top's synthesized netlist differed from that of ``route-1``. ``route-1`` was synthesized at 15:12 against the partition's timing view as it stood then, before the views of the partition's second route were written at 15:33. The synthesis settings listed the views' names but not their content, so the netlist was not made again. They now hold a checksum of each macro and partition view (commit f33e1c8). With that, the working build synthesized the top again and reached the same DEF, netlist and GDS records as the clean clone.

So ``route-1`` of the top is not what the committed files build, and ``route-2`` replaces it. A DRC run of ``route-1`` at patience 6, started at 22:10, was stopped after about 25 minutes for that reason, and its output was not kept. The flow took 68 s on 8 threads from synthesis to the GDS and views.

The one command from a clean checkout
-------------------------------------

``make signoff NUM_CORES=8`` was started at 23:03 in a clean clone of commit 4ce64ff, with an empty build folder and an empty HOME. Its partition steps built ``fcm_partition`` from synthesis to GDS and views and ran the partition's whole sign-off, which ended at 23:50 with SIGNOFF PASS: 28 checks passed, DRC with the extra rules in 48 minutes, and ``record`` found every figure within 2% of ``runs/signoff.csv`` (setup +0.679 ns, hold +0.051 ns, 21.323 mW, as in the working build). The excerpt is ``runs/fcm_partition/signoff_clean.txt``. The top's steps followed: its layout came out identical to the working build's, and its sign-off passed every check that ended (25, with ``mutants`` open as above, and ``levels``, ``goals`` and ``record`` waiting for DRC) while its DRC was still in the two extra decks when work stopped, so the one command has not yet run to its end.

Layout
------

.. list-table:: Worst slack in ns, ``func`` with the shift paths free, as the flow sees it (``runs/horst_fcm/timing_route2.txt``)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - placed (ideal clocks)
     - 0.039
     - -0.452
     - -0.206
   * - clock tree
     - 0.473
     - 0.268
     - 0.100
   * - global route
     - 0.517
     - 0.202
     - 0.063
   * - final
     - 0.569
     - 0.184
     - 0.103

TNS is 0 from placement on. Global routing ends as in ``route-1``, with 8 gcell edges one track over their adjusted capacity, which detailed routing absorbs with no violation. The antenna check finds nothing, and the kit's antenna deck made stricter as the sign-off command's notes for this kit describe (a driver joined only by a higher metal no longer counts as protection) found no marker in the final GDS in 20 minutes (KLayout, one core, 02:00). ``scripts/check_floorplan.py`` passes on the final DEF (partitions, channels, keep-out, pins, 9 scan chains with all 3,034 scan flops), and ``scripts/check_tm2_spacing.py`` finds the nearest wide TopMetal2 pair 5.000 um apart. The final layout has 13,311 placed cells without fill cells and macros (13,753 in ``route-1``), 509,216 fill cells, and 75,747 placed cells with the four partitions.

The clock report of the final layout (``runs/horst_fcm/clock_route2.txt``) gives a mean latency of 2.020 ns at the slow corner over the top's 3,034 registers. The partitions' ``clk`` pins are reached between 1.004 and 1.034 ns (early, slow), and the vector SRAMs' clock pins at 1.867 and 1.893 ns.

Sign-off
--------

``signoff run signoff/horst_fcm.toml -j 8 --record`` with every check but ``drc`` (``runs/horst_fcm/signoff_route2.txt``) took 20 minutes: 28 checks passed, ``mutants`` is open on the pending list (25 of 30 caught, as in ``route-1``, and one more proved equivalent), and ``record`` wrote the top's figures to ``runs/signoff.csv``. ``levels`` passes on the partition's whole run. ``drc`` runs on its own, with the extra rule decks (``--only drc --out build/signoff/horst_fcm.drc``); its result is in ``signoff/pending`` and in the README.

.. list-table:: Sign-off figures of ``route-2``
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, slow / typical / fast
     - 0.587 / 2.144 / 2.809 ns, TNS 0
   * - hold slack, ``func``, slow / typical / fast
     - 0.300 / 0.159 / 0.071 ns
   * - setup slack, ``shift``, slow
     - 23.641 ns
   * - hold slack, ``shift``, slow / typical / fast
     - 0.307 / 0.169 / 0.071 ns
   * - router violations, antenna, LVS
     - 0, none, passed
   * - clock latency, skew and port skew of the top's registers, clock slew
     - 2.34, 0.428 and 0.276 ns, 117 ps at the typical corner
   * - placed cells, cell area, utilization
     - 13,311, 283,148 um2, 69.9 % with the macros
   * - power over the power-virus window, static drop
     - 95.65 mW (89.11 mW in the partitions and the vector SRAMs), 6.233 mV (0.519 %)

This whole-run counterpart counts each partition at the 21.32 mW of its own run, which ``route-1``'s whole run did not (``runs/ir_maps.rst``).

Flat timing
-----------

``scripts/flat_timing.py`` on both levels' sign-off outputs (``runs/horst_fcm/flat_signoff_route2.txt``) passes:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-2``
     - ``route-1``
   * - setup, ``func``, slow
     - 0.587 ns
     - 0.306 ns
   * - hold, ``func``, fast
     - 0.014 ns
     - 0.051 ns
   * - hold, ``shift``, fast
     - 0.014 ns
     - 0.067 ns
   * - ``clk`` skew over both levels, slow / fast
     - 0.434 / 0.338 ns
     - 0.278 / 0.143 ns
   * - partitions' mean arrival less the top's, slow
     - -0.200 to -0.056 ns
     - -0.026 to +0.064 ns
   * - SRAM read paths, slow, partitions / top
     - 0.809 / 1.111 ns
     - 0.808 / 0.974 ns
   * - hold into the SRAMs, fast, partitions / top
     - 0.051 / 0.084 ns
     - 0.051 / 0.073 ns

The top's own registers are clocked later than in ``route-1`` (mean 2.345 against 2.232 ns at the slow corner), while the partitions' pins are reached at about the same time, so the partitions' registers now run 0.06 to 0.20 ns ahead of the top's. The widest pair is a register of the unload FIFO against ``u_part1``'s record input register. The worst flat hold, +0.014 ns at the fast corner, is a port path: ``compare_record[131]`` into ``u_part2/u_record_input.record[3]``, whose input delay the flat session counts from the mean arrival over both levels (see the checks, Flat timing and clock skew). Both figures pass, but the hold margin is thin. The top's clock script balanced the pins at the clock tree stage on placement parasitics: there each pin arrived within 0.046 ns of its target of 1.191 ns, one delay buffer each (``4_1_cts.log``). On the sign-off extraction the top's registers arrive 0.13 ns later than that estimate, and the pins spread by 0.14 ns (1.154 to 1.296 ns). Balancing the pins again after global routing, or by an ECO on the routed top, is the fix that a next layout of the top would take.

Not checked, and own simulations
--------------------------------

- The top's DRC run (``--only drc``, decks from 22:46) found no marker in the main, front-end, well and back-end decks and in four of the six extra decks (``extra1``, ``extra2``, ``extra3``, ``extra5``; 5 to 27 minutes each, ``runs/horst_fcm/drc_route2.txt``). ``extra0`` and ``extra4`` had not ended after 4 h 50 min, at patience 6, when work stopped, and neither had the same two decks in ``make signoff`` from the clean clone after 3 h 30 min. The check therefore has no verdict, and ``horst_fcm:drc:run`` stays in ``signoff/pending``.
- The scan shift simulation (``make LEVEL=horst_fcm scan-sim``) passes through all nine chains on the final netlists of both levels, 19,086 flops. The four-state reset simulation on the layout netlists (``make reset-sim-layout``) fails on ``scan_out`` alone, as in ``route-1``: 6,545 of its 6,934 samples have an unknown bit of ``scan_out``, the last at 39,188.55 ns with four bits still unknown, because those chains end on SRAM read-data registers without reset inside the partitions. No other output is unknown after reset.
