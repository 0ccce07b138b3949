125 MHz grade of both levels
============================

The 125 MHz grade lays out release 1.3's block again with ``clk`` at 8.0 ns. Its RTL is release 1.3's with the ECO's RTL patch applied to copies (``make eco-src``), so the test-mode fix is in the netlist and the four cells that the ECO left without a load (design review E4) are gone. No other RTL change was made. Both levels run the release's floorplan, pin, macro and grid scripts unchanged, in build folders of their own (``build/fcm_partition_125``, ``build/horst_fcm_125``), and the drop-in check finds the same outline, pins, pin order and macro placement as release 1.3 (run grade-7). The runs below were made in the working build at the commits named, with ``NUM_CORES=8``.

Constraints
-----------

The grade's constraints differ from release 1.3's only in the ``clk`` period and in the bounds derived from it. The shift files are the same. A first version also gave the scan ports half the new period, 4.0 ns, outside the top. Design review G2 found that the integration notes publish 4.25 ns, so the grade keeps it.

.. code-block:: diff

   --- constraints/horst_fcm_func.sdc
   +++ constraints/horst_fcm_125_func.sdc
   -create_clock -name clk -period 8.51 [get_ports clk]
   +create_clock -name clk -period 8.0 [get_ports clk]
   -set_max_delay 8.51 -ignore_clock_latency -from [get_ports rst_n]
   +set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
   -set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
   -set_max_delay 8.51 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
   +set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
   +set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

   --- constraints/fcm_partition_func.sdc
   +++ constraints/fcm_partition_125_func.sdc
   -create_clock -name clk -period 8.51 [get_ports clk]
   +create_clock -name clk -period 8.0 [get_ports clk]

Testbench at 8.0 ns
-------------------

Run bench-125-1 (commit f146c39) ran sign-off's bench on the grade's RTL with ``+period_ns=8.0`` and release 1.3's bench with the ECO's patch. It failed one run, as design review G1 had foretold:

::

   FAIL  bench        15 of 16 items passed, 87 s
   fail run/test=reset_both,seed=12,...,period_ns=8.0: BENCH FAIL [reset_both] cycle 26311: no pclk edge puts a clk edge 4.5 ns after a release

Five ``clk`` periods equal two ``pclk`` periods at 8.0 ns, so a free-running ``pclk`` meets ``clk`` at two offsets only, and the test-mode race waited in vain for a third. The grade's own bench patch (``flow/horst_fcm_125/bench_phase.patch``, applied by ``make grade-src``) sets the offset of each reset trial by stretching one idle ``pclk`` low phase and fails a run whose offsets miss a sixteenth of the ``clk`` period. Run bench-125-2 (commit 742b09b) passed 16 of 16 items with the goal figures of the release (``bench_record_rate_pct=100 bench_unload_beats=4608 bench_unload_cycles=4608 bench_freeze_latency_cycles=7``). With the stretch turned off by ``+fixed_pclk_phase``, ``reset_clk`` at 8.0 ns fails the new check (offsets span 4.00 of the 8.00 ns period, 2 of 16 sixteenths).

Partition
---------

Run grade-1 (commit f146c39) took the partition through the release's flow at 8.0 ns in 79 s. It placed 16,537 cells, 253 over the grade's target of 16,284. The repair after global routing had found 30 failing ends at -0.211 ns, all scan-enable pins of clock gates and flops, and inserted 749 buffers for them (the router's lines are in ``tools/excerpts/grade_125.txt``).

The flow leaves ``scan_en`` free so that it repairs hold on the shift paths, and its setup paths then meet the 6.0 ns control budget, 1.75 ns inside at 8.0 ns, across the whole partition. No sign-off mode times them: the ``func`` and ``shift`` constraints hold ``scan_en`` constant by case analysis, at 0 and at 1. From run grade-2 (commit 3c19cb3) the repairs after the clock tree and after global routing read the grade's repair constraints (``flow/fcm_partition_125/repair.sdc``), which add ``set_false_path -setup -from [get_ports scan_en]`` to the grade's constraints while the flow leaves ``scan_en`` free. Hold on those paths stays repaired. The exception is the flow's alone, and the sign-off constraints carry none. Since sign-off holds ``scan_en`` constant in both modes, no check shows whether the exception hides a failing path, and the transitions of ``scan_en`` and ``test_mode`` stay untimed (integration notes, Scan and test mode). An earlier version of this record said that sign-off timed these paths in ``shift``, and the repair constraints' comments gave sign-off 30 ns there; both were wrong, since the ``shift`` constraints set both ports to 1 by case analysis, and the project's port-path report of grade-7 prints them as held in both modes. The partition then placed 15,807 cells, global routing repaired nothing, and the flow's final report gave setup +0.425 ns and hold +0.050 ns as sign-off times them.

Top
---

The first top run on the grade's partition stopped in the release's reset tree script (``reset: _05423_ sees the reset inverted``). Timing-driven placement had left the clock gates' own reset inversion in an inverter named ``rebuffer4671``, which the script takes for half of a buffer pair. The grade's ``pre_resize.tcl`` renames such inverters first, so that the tree keeps them as logic, and then runs the release's reset tree and port buffers (2 inverters kept in every run since).

Its repair after the clock tree then chased -1.1 ns at ``u_part3/scan_en``, the free ``scan_en`` against the grade partition's views, and kept about 600 of placement's buffers (14,066 cells, 652 over the grade's target of 13,414). The grade top's repair constraints leave the setup paths of ``scan_en`` and ``test_mode`` out as the partition's do, and the next run (grade-3) placed 13,616 cells.

Clock balance
-------------

Flat timing showed the partitions' registers early against the top's at the slow corner and late at the fast one. A delay at a partition's ``clk`` pin moves both corners the same way, in the ratio of a buffer's delays (about 2.1), so no size at the pins could take the spread out.

.. list-table:: Flat timing on sign-off's outputs of each run, ``clk`` skew and the partitions' mean register arrival against the top's, in ns
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Skew slow / fast
     - Mean offsets slow
     - Mean offsets fast
     - Hold ECO buffers
     - Top cells
   * - grade-3
     - 65bc3ab
     - release's ECO
     - not measured
     - not measured
     - not measured
     - 152
     - 13,616
   * - grade-4
     - 5833dea
     - the ECO sizes each cell within its function
     - 0.305 / 0.171
     - -0.089 to -0.052
     - +0.042 to +0.065
     - 64
     - 13,528
   * - grade-5
     - 39ce112
     - partition clock root sg13g2_inv_4, a delay buffer kept at every pin
     - 0.217 / 0.196
     - -0.026 to +0.031
     - -0.057 to +0.050
     - 56
     - 13,133
   * - grade-6
     - 823c01d
     - hold into the partitions repaired against 0.05 ns more before routing
     - 0.223 / 0.168
     - -0.035 to +0.015
     - -0.052 to +0.015
     - 0
     - 13,256
   * - grade-7
     - c287e41
     - the nets between ports and port buffers kept from repair
     - 0.216 / 0.215
     - -0.017 to +0.010
     - -0.058 to -0.004
     - 0
     - 13,221

In grade-3 the tree builder drove the partitions' pins from inverters, and the release's balance tried buffer sizes for them. The resizer refused, so the balance printed sizes it had not made. The grade's own ECO (``flow/horst_fcm_125/eco.tcl``) sizes each cell within its function. In grade-4 the partition's own tree, shallower than release 1.3's by one level, gave 0.92 ns of latency at the slow corner and 0.42 ns at the fast one (release 1.3: 0.98 to 1.05 and 0.42 to 0.45), while the top's registers came later at the slow corner. The grade's partition clock root is an sg13g2_inv_4 in place of the tree builder's inv_16 (``flow/fcm_partition_125/post_cts.tcl``). Its slow edge into the trunk adds about 0.41 ns at the slow corner and 0.11 ns at the fast one, a ratio of 3.9, which the top's pin delays then take back at their own ratio. The grade's clock tree stage (``flow/horst_fcm_125/cts.tcl``) keeps a delay buffer at every partition pin, so that the ECO has a cell of its own to size there.

Grade-6 left three hold cells between APB pins and their port buffers (``paddr[10]``, ``paddr[11]``, ``pwdata[2]``), which the port wire check failed. Grade-7 keeps the nets between the ports and their buffers from the repairs, and every port's first cell is its buffer again. Its tree came out with the top's gated ``u_regs.partition_word`` registers 0.04 ns later at the fast corner than in grade-6, so the fast skew rose from 0.168 to 0.215 ns.

What stays open is ``u_part1``, whose pin the tree reaches earliest. It needs about 0.1 ns more delay than the others at both corners, relatively more at the fast one, and the weak buffer that gives it raises the partition's own latency at the slow corner through its slew. The ECO's best choice leaves it 0.058 ns early at the fast corner, against the grade's target of 0.05 ns, and its earliest registers set the fast skew of 0.215 ns against 0.20 ns. Three more variants changed nothing and were not kept: two delay cells among the ECO's sizes (on grade-5), a weight of 2/3 on the slow corner's error in the ECO's choice, the ratio of the two skew limits (on grade-7), and leaving out the finish of the flow's setup repair (``SKIP_LAST_GASP``, on grade-4), which gave the same cell counts and the same balance.

Sequencer placement
-------------------

The grade's placement holds the sequencer's 185 cells in a region of 440 x 123 um at the die's centre, under the gap between the vector SRAMs (``flow/horst_fcm_125/sequencer_region.tcl``, found by their module's name). Their median lies at x = 3,562 um against the plan's 3,570 um (release 1.3: 2,862 um). The region costs timing before the tree's repair. On grade-3's settings a run without it reached the clock tree with +0.273 ns, where the region's run reached it with -0.834 ns at ``u_sequencer.post_remaining[7]``, and the repair then placed about 360 more cells (13,464 against 13,098 at the routed stage). The repaired paths meet with the region.

Sign-off and own checks
-----------------------

Run so125-part signed off the grade's partition (layout of commit 39ce112) with ``--record``: SIGNOFF PASS, 29 checks passed, the kit's extra rules among them (``runs/fcm_partition/signoff_grade125.txt``). Run so125-top signed off the grade's top of grade-7 (commit c287e41) with ``--record``: 29 checks passed, LVS, DRC, IR, power, levels and the goals among them, and the mutant score failed with the same five survivors as release 1.3 (``runs/horst_fcm/signoff_grade125.txt``). The grade's pending row for the score was committed while the run was under way, so the run said SIGNOFF FAIL. The command's analysis of survivors 10, 16 and 18 ended again without an answer after 24 to 27 s, and it found counterexamples for 14 and 26, which shows the cause of release 1.3's ``tool:`` row on the grade's RTL. The mutant shadow simulation on the grade's design (``make mutant-shadow GRADE=_125 MUTANT_DESIGN=designs/horst_fcm_125.json``) gave 11 of 11 cases as expected.

The own checks ran on the sign-off outputs with ``--grade 125``: flat timing (``runs/horst_fcm/flat_signoff_grade7.txt``), port paths (pass, every item within 0.0005 ns of sign-off's where they overlap), IR maps at 1.25 times the grade's power (pass, no hot spot), the views check of both levels (pass), the drop-in check, the floorplan, keep-out and chain checks, TopMetal2 spacing and port wires (pass), scan shift through every chain of both levels (8 and 9 chains, pass) and the four-state reset simulation on the RTL, the synthesized and the final netlists (pass, three seeds each).

.. list-table:: The 125 MHz grade against release 1.3 (partition of route-4, top of eco-1)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Grade
   * - ``clk`` period
     - 8.51 ns
     - 8.0 ns
   * - partition sign-off setup / hold
     - +0.684 / +0.064 ns
     - +0.407 / +0.048 ns
   * - top sign-off setup / hold
     - +1.070 / +0.051 ns
     - +0.422 / +0.064 ns
   * - flat func setup / hold
     - +0.860 / +0.051 ns
     - +0.407 / +0.048 ns
   * - flat shift setup / hold
     - +24.174 / +0.090 ns
     - +23.255 / +0.064 ns
   * - skew slow / fast
     - 0.269 / 0.187 ns
     - 0.216 / 0.215 ns
   * - partitions' mean arrival against the top's, slow / fast
     - within 0.023 / 0.020 ns
     - within 0.017 / 0.058 ns
   * - top port paths, inputs setup / hold
     - +1.175 / +0.093 ns
     - +0.669 / +0.096 ns
   * - top port paths, outputs setup / hold
     - +2.009 / +0.158 ns
     - +1.431 / +0.185 ns
   * - drop through both levels at 1.25 times the power, VDD / VSS
     - 0.711% / 0.685%
     - 0.742% / 0.724%
   * - workload power
     - 97.162 mW
     - 102.739 mW
   * - placed cells, partition / top
     - 15,509 / 12,775
     - 15,750 / 13,215
   * - partition utilization
     - 54.73%
     - 54.60%
   * - hold ECO buffers at the top
     - 18
     - 0
   * - sequencer cells' median x
     - 2,862 um
     - 3,562 um
   * - mutants, partition / top
     - 28 of 30 / 25 of 30
     - 28 of 30 / 25 of 30

Unchecked here: the ``--release`` runs of both grade levels and the clean ``make signoff`` are recorded in the release record of 1.4.

Version 1.5 lays the grade's top out again from RTL with the APB bridge's alive view registered (runs grade-8 and grade-9, ``runs/version_1_5.rst``). Grade-8 meets both of the grade's clock targets that grade-7 missed, 0.190 ns of fast skew and every partition within 0.019 ns of the top's mean arrival, and misses the grade's own goal of placed cells at the top by 22. Grade-9 repairs the scan shift ends at a margin of their own and slows the earliest gated clock branch in its ECO: 13,326 placed cells, 0.176 ns of fast skew and every partition within 0.022 ns.
