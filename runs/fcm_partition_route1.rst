Partition from global placement to GDS
======================================

Runs ``route-1`` and ``route-2`` took ``fcm_partition`` from its timing-driven global placement through the clock tree, routing, antenna repair, filler cells and the GDS, then through a whole sign-off in both modes. The layout settings are those of ``flow/fcm_partition/config.mk`` at commit 661a768 and the hand-off views those of commit 6f60904. ``route-1`` was made from the RTL before commit 5f023ff, and ``route-2`` from the RTL of that commit, which opens every clock gate while its registers are in reset. The layout flow takes about 45 s on 8 threads from placement to GDS, and a whole sign-off 52 to 63 minutes, most of it in the kit's latch-up rules on one core.

Clock tree
----------

The tree is built with at most 8 sinks a leaf, because the library's fanout limit of 8 binds clock nets too, with a skew bound of 0.15 ns and a leaf slew aim of 0.2 ns. In ``route-2`` it has 811 buffers and inverters in up to 7 levels for 4,015 sinks (4,013 registers and the two SRAMs), behind 141 clock gates. Timing is then repaired after the constraints are read again, so that the port budgets count from the registers' mean arrival, with a hold margin of 0.1 ns. Hold into the SRAM data inputs misses by up to 0.42 ns before this repair, which adds about 180 hold buffers.

A bound of 0.1 ns was tried on ``route-1``. The tree builder could not bring its own skew below about 0.12 ns, and the routed skew at the slow corner rose from 0.197 to 0.211 ns with 0.15 ns more insertion delay, so the bound stays at 0.15 ns. Evening out the routed tree afterwards gained nothing either, because its one round was undone when skew with the derates grew. The earliest registers are the record input registers along the south edge, and the latest are the SRAM read data registers below the SRAM pins.

.. list-table:: Clock at the registers of ``route-2``, final layout on extracted wires
   :header-rows: 1

   * - Corner
     - Mean latency (ns)
     - Range (ns)
     - Skew (ns)
     - Largest register clock slew (ps)
     - Sign-off mean arrival (ns)
   * - slow
     - 1.021
     - 0.917 to 1.107
     - 0.190
     - 180
     - 1.089
   * - typical
     - 0.654
     - 0.592 to 0.708
     - 0.116
     - 122
     - 0.683
   * - fast
     - 0.441
     - 0.405 to 0.471
     - 0.066
     - 82
     - 0.454

The first five columns come from ``build/fcm_partition/reports/6_final.clock.rpt``, on the flow's nominal extraction. Sign-off extracts with maximum RC at the slow corner and minimum RC at the fast one, which puts the slow arrival 0.07 ns later. Its figures are a skew of 0.176 ns, a clock slew of 119 ps at the typical corner (limit 150 ps) and a port skew of 0.094 ns. The SRAM clock pins arrive 0.04 ns (fast) to 0.11 ns (slow) before the mean register arrival, which gives the SRAM read path that much more time.

Routing
-------

Global routing uses the layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, on Metal2 to Metal5. No gcell edge is short of tracks. After the incremental repairs one gcell edge (two in ``route-1``) carries one wire more than its adjusted Metal2 capacity of 5, in the centre column below the north pins (x 871 to 878 um), where the real tracks are still free. A full global route of the repaired ``route-1`` netlist ended the same way, so the demand there is real and small, and detailed routing absorbs it.

Antenna repair places 11 diodes after global routing, and the router adds 58 jumpers on 57 nets and one more diode after detailed routing, which then ends with no violation on any layer. The rows are filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only, because decap cells break the kit's Metal1 spacing rule. The partition's supply pins are the TopMetal1 straps, and no signal wire lies above Metal5.

Timing by stage
---------------

.. list-table:: Worst slack of ``route-2`` in ns, func mode with the shift paths free, as the flow sees it
   :header-rows: 1

   * - Stage
     - Wires
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - global placement
     - estimate, ideal clock
     - 0.820
     - -0.474
     - 1.779
     - -0.192
   * - clock tree and repair
     - estimate
     - 0.553
     - 0.167
     - 1.713
     - 0.101
   * - global route and repair
     - global routes
     - 0.594
     - 0.206
     - 1.595
     - 0.100
   * - final
     - extracted
     - 0.765
     - 0.186
     - 1.700
     - 0.078

TNS is 0 from the clock tree on. In ``route-1`` the worst setup path ran from an SRAM's read data into its register (``u_history.even_data``), since the SRAM's clock-to-output time is 6.6 ns at the slow corner. In ``route-2`` the reset input also opens the clock gates, so the worst setup path runs from ``rst_n``, with its 4.5 ns budget, to the enables of the first-fail tag gates (0.68 ns at sign-off), ahead of the SRAM read data registers (0.81 ns). The worst hold ends are the SRAM data inputs and the record input registers at the fast corner.

Sign-off
--------

The whole run on ``route-1`` ended with SIGNOFF FAIL, although every layout, timing and deck check passed:

- ``structure``: ``test_mode`` is an unread input of the partition. The partition has no synchronizer for test mode to bypass, so the port only keeps the interface equal to the top's. It is now listed under ``[[allow]]`` in the partition's configuration (commit b1c105c).
- ``gatesim``: 8 of 24 runs (arming, registers, reset_apb and reset_both) failed from random start states 2 and 3, on the synthesized netlist exactly as on the final one, so the layout was not the cause. The reset reaches the registers through the top's synchronizer, whose output starts low in those states and so never falls. The simulator applies an asynchronous reset only at an edge, so registers behind clock gates that stay closed during reset kept their start values. Starting the bench's ``rst_n`` high did not change this. A copy of the bench that held ``scan_en`` high during its first reset, which opens every clock gate, passed the arming and registers runs from all three start states. The RTL of commit 5f023ff opens the gates during reset instead.
- ``mutants``: the bench caught 23 of 30 mutants (76.7 %, at least 85 % needed).
- ``record``: ``runs/signoff.csv`` had no row for the partition.

On ``route-2`` every check passes in partial runs: the layout, timing and logic checks, the mutants (28 of 30 caught, 93.3 %), DRC with the extra rules (70 minutes) and LVS, and, on the corrected testbench of commit 0bde2cb, the bench, all 24 gate-level runs, power and drop. A whole run started at 17:33 read an unfinished testbench edit, whose history-range check failed the workload, sequencer, post and latency runs on the RTL and both netlists. It left power and drop without figures, and wrote the partition's first rows of ``runs/signoff.csv``. The whole run of 20:35 on the same layout and the corrected testbench ended with SIGNOFF PASS in 52 minutes (28 checks passed, the record written rather than compared).

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - ``route-1``
     - ``route-2``
   * - setup slack, func, slow / typical / fast (ns)
     - 0.503 / 1.434 / 1.766
     - 0.679 / 1.437 / 1.761
   * - hold slack, func, slow / typical / fast (ns)
     - 0.192 / 0.112 / 0.054
     - 0.194 / 0.111 / 0.051
   * - hold slack, shift, slow / typical / fast (ns)
     - 0.224 / 0.129 / 0.068
     - 0.265 / 0.139 / 0.060
   * - clock skew (ns), clock slew at typical (ps)
     - 0.192, 123
     - 0.176, 119
   * - router violations, DRC markers
     - 0, 0
     - 0, 0
   * - placed cells, cell area, utilization
     - 15,791, 362,699 um2, 54.8 %
     - 15,609, 360,900 um2, 54.7 %
   * - power at the workload, static drop
     - 10.6 mW, 0.036 %
     - 21.3 mW, 0.043 % (on the corrected testbench's workload window)
   * - gate-level runs passed, mutants caught
     - 16 of 24, 23 of 30
     - 24 of 24, 28 of 30
   * - verdict of the whole run
     - FAIL
     - PASS

The excerpts in ``runs/fcm_partition/`` hold the sign-off verdict lines of both routes and the flow's timing and clock reports.

Not checked
-----------

Density was not checked, since the configuration does not ask for it, and no metal fill was added. Timing was judged by the partition's own constraints only, not flat with the top. The kit's stricter antenna deck was not run. The hand-off views were written but not yet read back by the top's flow.
