Partition from global placement to GDS
======================================

Run ``route-1`` took ``fcm_partition`` from its timing-driven global placement through the clock tree, routing, antenna repair, filler cells and the GDS, then through a whole sign-off in both modes. The layout settings are those of ``flow/fcm_partition/config.mk`` at commit 661a768, and the hand-off views those of commit 6f60904. The layout flow took about 45 s on 8 threads from placement to GDS, and the whole sign-off 63 minutes, of which 60 were the kit's latch-up rules on one core.

Clock tree
----------

The tree is built with at most 8 sinks a leaf, because the library's fanout limit of 8 binds clock nets too, with a skew bound of 0.15 ns and a leaf slew aim of 0.2 ns. It has 846 buffers and inverters in up to 7 levels for 4,015 sinks (4,013 registers and the two SRAMs), behind 141 clock gates. Timing is then repaired after the constraints are read again, so that the port budgets count from the registers' mean arrival, with a hold margin of 0.1 ns. Hold into the SRAM data inputs missed by up to 0.46 ns before this repair, which added 185 hold buffers.

A bound of 0.1 ns was tried as well. The tree builder could not bring its own skew below about 0.12 ns, and the routed skew at the slow corner rose from 0.197 to 0.211 ns with 0.15 ns more insertion delay, so the bound stays at 0.15 ns. Evening out the routed tree afterwards gained nothing: its one round was undone because skew with the derates grew. The earliest registers are the record input registers along the south edge and the latest are the SRAM read data registers below the SRAM pins.

.. list-table:: Clock at the registers, final layout on extracted wires
   :header-rows: 1

   * - Corner
     - Mean latency (ns)
     - Range (ns)
     - Skew (ns)
     - Largest register clock slew (ps)
     - Sign-off mean arrival (ns)
   * - slow
     - 1.028
     - 0.919 to 1.117
     - 0.197
     - 188
     - 1.090
   * - typical
     - 0.657
     - 0.589 to 0.709
     - 0.121
     - 127
     - 0.680
   * - fast
     - 0.443
     - 0.399 to 0.471
     - 0.072
     - 87
     - 0.448

The first five columns come from ``build/fcm_partition/reports/6_final.clock.rpt``, on the flow's nominal extraction. Sign-off extracts with maximum RC at the slow corner and minimum RC at the fast one, which puts the slow arrival 0.06 ns later. Its figures are a skew of 0.192 ns, a clock slew of 123 ps at the typical corner (limit 150 ps) and a port skew of 0.099 ns. The SRAM clock pins arrive 0.04 ns (fast) to 0.12 ns (slow) before the mean register arrival, which gives the SRAM read path that much more time.

Routing
-------

Global routing uses the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, on Metal2 to Metal5. No gcell edge is short of tracks. After the incremental repairs two gcell edges carry one wire more than their adjusted Metal2 capacity of 5, both in the centre column below the north pins (x 871 to 878 um), where the real tracks are still free. A full global route of the repaired netlist ends the same way, so the demand there is real and small, and detailed routing absorbs it.

Repair after global routing added 204 buffers for setup and 114 for hold, and resized about 940 cells. Antenna repair placed 8 diodes after global routing, and the router added 57 jumpers for 56 nets after detailed routing, which then ended with no violation on any layer. The rows are filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because decap cells break the kit's Metal1 spacing rule. The partition's supply pins are the TopMetal1 straps, and no signal wire lies above Metal5.

Timing by stage
---------------

.. list-table:: Worst slack in ns, func mode with the shift paths free, as the flow sees it
   :header-rows: 1

   * - Stage
     - Wires
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - global placement
     - estimate, ideal clock
     - 0.656
     - -0.588
     - 1.781
     - -0.236
   * - clock tree and repair
     - estimate
     - 0.451
     - 0.130
     - 1.627
     - 0.101
   * - global route and repair
     - global routes
     - 0.593
     - 0.223
     - 1.748
     - 0.101
   * - final
     - extracted
     - 0.570
     - 0.180
     - 1.697
     - 0.067

TNS is 0 from the clock tree on. The worst setup path runs from an SRAM's read data into its register (``u_history.even_data``), whose clock-to-output time is 6.6 ns at the slow corner. The worst hold end is a scan data pin of an SRAM read data register at the fast corner.

Sign-off
--------

The whole run (``signoff run signoff/fcm_partition.toml``) ended with SIGNOFF FAIL. Every layout, timing and deck check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, slow / typical / fast
     - 0.503 / 1.434 / 1.766 ns
   * - hold slack, func, slow / typical / fast
     - 0.192 / 0.112 / 0.054 ns
   * - hold slack, shift, slow / typical / fast
     - 0.224 / 0.129 / 0.068 ns
   * - router violations, DRC markers (main and extra rules), LVS
     - 0, 0, passed
   * - placed cells, cell area, utilization
     - 15,791, 362,699 um2, 54.8 %
   * - power at the workload, static drop
     - 10.6 mW, 0.036 % (0.43 mV)

The failures and their causes:

- ``structure``: ``test_mode`` is an unread input of the partition. The partition has no synchronizer for test mode to bypass, so the port only keeps the interface equal to the top's. It is listed under ``[[allow]]`` in the partition's configuration (commit b1c105c), and the check passes alone.
- ``gatesim``: 8 of 24 runs (arming, registers, reset_apb and reset_both) fail from random start states 2 and 3, on the synthesized netlist exactly as on the final one, so the layout is not the cause. The reset reaches its registers through the top's synchronizer, whose output starts low in those states and so never falls. The simulator applies an asynchronous reset only at an edge, so registers behind clock gates that stay closed during reset (``POST_COUNT``, the level settings, the partition's history and statistics) keep their start values. Starting the bench's ``rst_n`` high does not change this. In a copy of the bench that holds ``scan_en`` high during its first reset, which opens every clock gate, the arming and registers runs pass from all three start states on the synthesized netlist. The reset_apb and reset_both runs reset again later and were not tried so. The fix belongs to the bench, or to the RTL if the clock gates are to open during reset.
- ``mutants``: the bench catches 23 of 30 mutants (76.7 %, at least 85 % needed). The survivors lie in ``fcm_level_match``, ``fcm_pin_stats`` and ``fcm_history``.
- ``record``: ``runs/signoff.csv`` had no row for the partition.

The excerpts in ``runs/fcm_partition/`` hold the sign-off verdict lines and the flow's timing and clock reports of this run.

Not checked
-----------

Density was not checked, since the configuration does not ask for it, and no metal fill was added. Timing was judged by the partition's own constraints only, not flat with the top. The kit's stricter antenna deck was not run. The hand-off views were written but not yet read back by the top's flow.
