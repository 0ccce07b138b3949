Third route of both levels
==========================

Run ``route-3`` rebuilds both levels on the frozen RTL (commit 5f023ff) to close what the second route left open: the unknown scan outputs after reset, the thin hold margin into the partitions, the setup through ``u_part3``'s ports, and the top's DRC. The partition is the layout of commit d112814. The top is the layout of commit a24f12b, which a clean checkout builds with the same DEF and views (``make`` in a clean clone of commit f596b95, whose top is the same up to its ECO stage, gave the same partition and top DEF and views as the working build). The log lines are kept in ``tools/excerpts/horst_fcm_route3.txt``.

Scan outputs after reset
------------------------

The reset simulation failed on the layout netlists of route-2 because seven top chains ended on SRAM read-data registers of a partition, which have no reset, so ``scan_out`` stayed unknown after reset in functional mode. The partition's stitching now ends every chain on the nearest register with a reset to the end of its walk, and never on a synchronizer's first stage (commit d112814). A register counts as having a reset when its ``RESET_B`` is driven by logic rather than by a tie cell.

.. list-table::
   :header-rows: 1

   * - Simulation
     - route-2
     - route-3
   * - reset, layout netlists, seeds 1 to 3
     - fails: ``scan_out`` unknown after both resets
     - RESET PASS, no unknown output in 6,934 to 6,941 samples
   * - reset, RTL and synthesized netlists
     - RESET PASS
     - RESET PASS
   * - scan shift, partition
     - SCAN PASS, 8 chains, 4,013 flops
     - SCAN PASS, 8 chains, 4,013 flops
   * - scan shift, top with the partitions
     - SCAN PASS, 9 chains, 19,086 flops
     - SCAN PASS, 9 chains, 19,086 flops

The partition's whole sign-off on its third route says SIGNOFF PASS (``runs/fcm_partition/signoff_route3.txt``): setup +0.542 ns, hold +0.042 ns, 21.315 mW, DRC with the extra rules clean in 79 minutes beside other runs. Its recorded figures were renewed.

Setup through the partitions' ports
-----------------------------------

In route-2 the worst path through ``u_part3``'s ports was not a functional path. It ran from the end of a scan chain in ``u_part3`` at the east end of the row to ``scan_out[0]`` among the scan pins at the north-west, which the functional mode gives half a period outside (0.879 ns). The next four were the other ``scan_out`` ports. The functional paths through ``u_part3`` had 2.5 ns and more in a top-level timing of the same layout. The top's chains now pass the partitions east to west and end in ``u_part0``, next to the scan pins (commit da8df3e).

The placement of the sequencer, the summary registers and the unload engine was read from the final DEF of route-2. The unload engine's cells lie at a median x of 4,135 um and the register file's at 2,700 um, against the centre of the die at 3,570 um. The sequencer's capture registers for each partition's summary (cycle 3 of the pipeline) lie beside their partitions (median x 1,151, 2,752, 4,465 and 5,119 um in route-3), and its own 57 cells lie between 2,532 and 4,056 um (median 2,850 um), pulled west by the register file that holds their settings and by the APB pins at the north-west. Two trials held them at the centre with an inclusive region found from the partitions' places and the modules' cell area. With the sequencer, the unload engine and the register file in the region, global routing overflowed on 26.4% of the die, because the cells kept out of the region were spread into the strip below the partitions and every east-west wire then squeezed past the vector SRAMs. With the sequencer alone, 3.3% of the die still overflowed at the foot of the channel between ``u_part1`` and ``u_part2``. Neither was kept, and the placement follows the data flow as the placer finds it.

A first build of route-3 showed a second cause of lost setup. The reset release into the partitions took 2 ns longer than in route-2: the repairs had buffered the synchronizer's long net to the APB side in a chain to the west and back, with the test-mode bypass at its far end. The synchronizer's far loads now hang behind a buffer of their own (commit 8db328b).

.. list-table:: Worst setup slack in ns through each partition's ports, flat timing at the slow corner on sign-off's parasitics
   :header-rows: 1

   * - Layout
     - ``u_part0``
     - ``u_part1``
     - ``u_part2``
     - ``u_part3``
   * - route-2 (``runs/horst_fcm/flat_signoff_route2.txt``)
     - 2.085
     - 2.587
     - 2.587
     - 0.879 (``scan_out[0]``)
   * - route-3 before the reset fix
     - 0.841
     - 1.640
     - 1.672
     - 0.788 (reset release)
   * - route-3 (``runs/horst_fcm/flat_route3_after_eco.txt``)
     - 1.929
     - 2.418
     - 2.213
     - 2.213

Hold into the partitions and clock balance
------------------------------------------

In route-2 flat hold at the fast corner was +0.014 ns, from ``compare_record[131]`` through two buffers to ``u_part2/u_record_input.record[3]``. The top's sign-off, which sees the partition through its timing view, gave that input +0.071 ns. The view times every input against one clock arrival for all the registers behind it, while flat timing sees each register's own, and ``record[3]`` is clocked 0.057 ns later than the view allows. Three changes act on it.

- The partition's timing views and its clock report read the parasitics of their own corner and the constraints without driving cells (commits bb4b48f and bfd9928). The report's mean latency at the slow corner went from 1.021 to 1.136 ns, and the top's tree now delivers the partitions' ``clk`` pins so that their registers meet the top's (commit f596b95).
- The top's layout ends in an ECO stage on the routed database (``flow/horst_fcm/eco.tcl``), which ``make`` and ``make signoff`` run as a flow variant of its own. It times the design at each corner's scaled capacitance, as sign-off does, raises the top's setup to 0.6 ns, and repairs hold into the partitions against 0.21 ns of clock uncertainty at their ``clk`` pins: the 0.05 ns of the constraints, 0.06 ns for the views and the flow's margin of 0.1 ns. The top's own paths, which the flow repaired, are left as they are. It resized one cell for setup, and 72 cells and 122 new buffers for hold, on 128 endpoints.
- The flow's nominal view had passed the worst path of the top, from ``u_part3``'s capture register ``u_sequencer.count_q[108]`` to ``u_sequencer.level[0]`` across 2.3 mm behind a ``sg13g2_buf_1``, at 0.80 ns, where sign-off's parasitics give 0.39 ns. The ECO's setup repair upsized it.

.. list-table:: Flat timing on sign-off's parasitics, ns (``runs/horst_fcm/flat_route3_before_eco.txt``, ``flat_route3_after_eco.txt``)
   :header-rows: 1

   * - Figure
     - route-2
     - route-3 before the ECO
     - route-3
   * - setup, slow, func
     - 0.587
     - 0.388
     - 0.786
   * - hold, fast, func (inside a partition, its SRAM inputs)
     - 0.014
     - 0.042
     - 0.042
   * - hold, fast, through the partitions' ports (u_part0 to u_part3)
     - 0.130, 0.161, 0.014, 0.072
     - 0.248, 0.120, 0.079, 0.089
     - 0.248, 0.120, 0.213, 0.223
   * - hold, fast, shift
     - 0.014
     - 0.076
     - 0.076
   * - clock skew of ``clk`` registers, slow / fast (limit 0.7)
     - 0.434 / 0.338
     - 0.289 / 0.154
     - 0.288 / 0.154
   * - partitions' mean arrival less the top's, slow
     - -0.200 to -0.056
     - 0.004 to 0.081
     - 0.004 to 0.081

The ECO costs no setup or skew: setup rose by 0.398 ns, skew is unchanged, and the port setup slacks moved by less than 0.005 ns. The worst flat hold is now the partition's own, into its SRAMs, which its sign-off judges at +0.042 ns.

DRC at the top
--------------

The top's configuration sets ``decks.extra_rules = false``, as a release of over 10,000 cells does. In run drc-3 on route-2 (commit f33e1c8, ``runs/horst_fcm/drc_route2.txt``) the main, front-end, well and back-end decks and four of the six extra decks found no marker, while the two decks with the latch-up rules (extra0 and extra4), which run flat on one core each, had not ended after 4 h 50 min at six times the plain time-outs. The partition keeps the extra rules. On route-3 the main, front-end, well and back-end decks of the top found no marker.

Sign-off
--------

``signoff run signoff/horst_fcm.toml -j 8 --record`` on the top of commit a24f12b (``runs/horst_fcm/signoff_route3.txt``) took 34 minutes and ended SIGNOFF OPEN: 29 checks passed, and ``mutants`` is open with 25 of 30 caught, on a pending row whose reason starts with ``tool:`` (``runs/horst_fcm_mutants.rst``). DRC passed without the extra rules, LVS passed, and ``levels`` passed on the partition's whole run. The partition's whole run said SIGNOFF PASS. Both levels' figures are in ``runs/signoff.csv``. So the partition is signed off and the top is not, because of the command's undecided mutant analysis.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``fcm_partition`` route-2
     - ``fcm_partition`` route-3
     - ``horst_fcm`` route-2
     - ``horst_fcm`` route-3
   * - setup slack, ns
     - +0.679
     - +0.542
     - +0.587
     - +0.792
   * - hold slack, ns
     - +0.051
     - +0.042
     - +0.071
     - +0.076
   * - power, mW
     - 21.323
     - 21.315
     - 95.650
     - 96.197
   * - cell area, um2
     - 360,900
     - 362,080
     - 283,148
     - 285,100
   * - placed cells without fill and macros
     - 15,609
     - 15,656
     - 13,311
     - 13,261
   * - DRC
     - 0, with the extra rules
     - 0, with the extra rules
     - 0 where ended
     - 0, without the extra rules
   * - mutants caught
     - 28 of 30
     - 28 of 30
     - 25 of 30
     - 25 of 30

With the partitions the block holds 75,885 placed cells. Flat timing on these sign-off outputs (``runs/horst_fcm/flat_signoff_route3.txt``) gives setup +0.786 ns, hold +0.042 ns and skew 0.289 ns slow and 0.154 ns fast, and port setup slacks 0.006 to 0.015 ns below those of the ECO's own extraction in the tables above. The drop at 1.25 times the power-virus power is 7.805 mV (0.650%) at the top and 0.477 mV in the partition, 0.690% through both levels on VDD and 0.684% on VSS, with no hot spot (``runs/ir_maps.rst``). The floorplan, keep-out and scan check and the TopMetal2 spacing check pass on both final DEFs (nearest wide pair 5.000 um), and the scan shift, reset and mutant shadow simulations pass.

The views check fails on the top's third route: the slow, typical and fast Liberty views give the setup of ``scan_in[6]`` in shift mode 0.10 to 0.16 ns larger (more pessimistic) than sign-off, and the fast view that of ``scan_in[5]``, which is 101 to 120% of the check's allowance. The partition's views pass. Both ports drive a long wire: ``scan_in[6]`` enters at x = 1,242.7 um among the scan pins at the north-west, and its first cell, ``rebuffer2154``, stands at x = 3,009.6 um, 1.77 mm away, in front of its chain's first register in the unload engine at x = 4,175 um. Sign-off drives the port through its driving cell into that wire, while the view takes the wire inside its own arc, indexed by the transition at the pin. This stays a failed item of the views check. A buffer at each scan input's pin would shorten the wire that the view and sign-off see differently.
