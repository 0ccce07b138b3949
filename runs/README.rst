Runs
====

Each run that decided something has a record in this folder. Figures come from the reports named in each record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area or cells
     - Record
   * - synth-1
     - bd6eb55, 0d5d8ed
     - both
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 10,427 cells (partition, 3 slots), 7,518 (top)
     - first_synthesis.rst
   * - route-1
     - 661a768, 6f60904
     - fcm_partition
     - GDS, whole sign-off
     - 0.503 (slow)
     - 0
     - 0.054 (fast)
     - 0 edges short of tracks
     - 0
     - 362,699 um2 of cells, 54.8 %
     - fcm_partition_route1.rst
   * - route-2
     - 5f023ff (RTL)
     - fcm_partition
     - GDS, whole sign-off PASS
     - 0.679 (slow)
     - 0
     - 0.051 (fast)
     - 0 edges short of tracks
     - 0
     - 360,900 um2 of cells, 54.7 %
     - fcm_partition_route1.rst
   * - route-1 (top)
     - bf765c5
     - horst_fcm
     - GDS and whole sign-off
     - +0.306 (slow)
     - 0
     - +0.068 (fast)
     - 0
     - 0 (router), 2 of 9 decks timed out
     - 13,753 cells, 287,076 um2
     - horst_fcm_route1.rst
   * - route-2 (top)
     - f33e1c8
     - horst_fcm
     - GDS from a clean checkout, sign-off of every check but DRC, DRC with the extra decks on its own
     - +0.587 (slow)
     - 0
     - +0.071 (fast); flat +0.014
     - 0
     - 0 (router); decks: see ``signoff/pending``
     - 13,311 cells, 283,148 um2
     - horst_fcm_route2.rst
   * - ir-1
     - e6ce1a8
     - both
     - drop maps at 1.25 times the power
     -
     -
     -
     -
     -
     - 0.054% partition, 0.586% top (estimate); on route-2 of the top with the partitions' power, 0.649% top, 0.699% combined
     - ir_maps.rst
   * - rebuild-1 (failed)
     - 6e5251a
     - both
     - clean clone, make final abstract of each level
     - -
     - -
     - -
     - -
     - -
     - partition identical; the top's make called itself without end, and the top's netlist differed from route-1's, which led to route-2
     - horst_fcm_route2.rst
   * - flat-2
     - be24aef
     - both
     - flat timing on the sign-off outputs of top route-1; the first try of the SRAM items failed in shift mode
     - +0.306 (slow)
     - 0
     - +0.051 (fast)
     - -
     - -
     - SRAM read paths +0.808 ns, hold into SRAMs +0.051 ns
     - horst_fcm/flat_signoff_route1.txt
   * - ir-2
     - 90fe274
     - horst_fcm
     - power and drop of top route-1 with the partitions' power
     - -
     - -
     - -
     - -
     - -
     - 95.61 mW, 0.520% (0.649% at 1.25 times)
     - ir_maps.rst
   * - drc-2 (stopped)
     - 63278ed
     - horst_fcm
     - DRC of top route-1 at patience 6, stopped after about 25 minutes once route-1 was found not to be what a clean checkout builds
     - -
     - -
     - -
     - -
     - no verdict
     - -
     - horst_fcm_route2.rst
   * - drc-3 (no verdict)
     - f33e1c8
     - horst_fcm
     - DRC of top route-2 at patience 6, stopped at 4 h 50 min
     - -
     - -
     - -
     - -
     - 0 markers in 7 of 9 decks; extra0 and extra4 not ended
     - -
     - horst_fcm/drc_route2.txt
   * - clean-1 (not ended)
     - 4ce64ff
     - both
     - make signoff in a clean clone, stopped in the top's DRC
     - +0.679 partition
     - 0
     - +0.051 partition
     - -
     - partition 0; top not ended
     - partition SIGNOFF PASS; top layout identical to route-2, 25 checks passed, mutants open
     - fcm_partition/signoff_clean.txt, horst_fcm_route2.rst
   * - mutants-1
     - b846b65
     - both
     - sign-off's lock, design, bench, coverage and mutants on the RTL
     - -
     - -
     - -
     - -
     - -
     - top 25 of 30 mutants (open), partition 28 of 30; coverage top 99.43 % lines, partition 100 %
     - horst_fcm_mutants.rst
   * - shadow-1
     - b40f226
     - horst_fcm
     - mutant shadow simulation of the top's five survivors and the bench's bad inputs
     - -
     - -
     - -
     - -
     - -
     - 11 of 11 cases as expected, no port differs for any survivor
     - horst_fcm_mutants.rst
   * - views-1
     - d032800
     - both
     - make from an empty build folder to GDS and every hand-off view, sign-off's timing check of each level, the views check and flat timing
     - +0.656 (slow, top)
     - 0
     - +0.010 (fast, top); flat +0.010
     - -
     - -
     - partition identical to route-2; top rebuilt on the partition's views at each corner's RC; every view agrees with its GDS and with sign-off's timing
     - views_1.rst
   * - ir-3
     - 0887734
     - both
     - both levels from an empty build folder, the partition's whole sign-off, power and drop of each level
     - +0.679 partition
     - 0
     - +0.051 partition
     - -
     - partition 0
     - partition SIGNOFF PASS; top 95.65 mW, drop 0.649% at the top and 0.699% through both levels at 1.25 times, no hot spot
     - ir_maps.rst
   * - route-3
     - d112814
     - fcm_partition
     - GDS, whole sign-off, with every chain ending on a register with a reset
     - +0.542 (slow)
     - 0
     - +0.042 (fast)
     - -
     - 0 with the extra rules
     - SIGNOFF PASS; 362,080 um2 of cells; figures renewed with --only and --record
     - fcm_partition/signoff_route3.txt, horst_fcm_route3.rst
   * - region-1 (failed)
     - da8df3e with a region
     - horst_fcm
     - global route, with u_sequencer, u_unload and u_regs in an inclusive region at the centre
     - -
     - -
     - -
     - 26.4% of the die over capacity, up to 1564%
     - -
     - not kept; the region's outsiders were spread below the partitions
     - horst_fcm_route3.rst
   * - region-2 (failed)
     - da8df3e with a region
     - horst_fcm
     - global route, with u_sequencer alone in the region
     - -
     - -
     - -
     - 3.3% of the die over capacity, up to 275%
     - -
     - not kept
     - horst_fcm_route3.rst
   * - route-3a (stopped)
     - 0f59e2f to 5940d66
     - horst_fcm
     - GDS and whole sign-off, chains east to west, hold ECO on every top endpoint
     - +0.499 sign-off; flat +0.362
     - 0
     - +0.100 sign-off; flat +0.042
     - -
     - 0 without the extra rules
     - sign-off FAIL only on the stale DRC pending row; flat showed the reset release detouring (0.79 ns through u_part3); later builds of the same stage were stopped in sign-off when the clock balance was changed
     - horst_fcm_route3.rst
   * - clean-2
     - f596b95
     - both
     - make from a clean clone to every view of both levels
     - -
     - -
     - -
     - -
     - -
     - both levels' DEF, Liberty views and the partition's clock report equal to the working build, 179 s on 4 threads
     - horst_fcm_route3.rst
   * - eco-1
     - a24f12b
     - horst_fcm
     - flat timing of the routed stage before and after the ECO, extracted as sign-off extracts
     - +0.388 before, +0.786 after
     - 0
     - ports +0.079 before, +0.120 after
     - -
     - -
     - skew 0.289 / 0.288 ns (slow); one cell upsized for setup, 72 resized and 122 buffers for hold
     - horst_fcm/flat_route3_before_eco.txt, horst_fcm/flat_route3_after_eco.txt
   * - route-3 (views)
     - d112814, a24f12b
     - both
     - the views check of both levels' hand-off views against route-3's sign-off
     - +0.542 partition, +0.792 top (slow, equal to sign-off)
     - -
     - -
     - -
     - -
     - The partition passes every item. The top fails 3 items, the setup arcs of scan_in[6] (every corner) and scan_in[5] (fast) in shift mode, 0.10 to 0.16 ns more pessimistic than sign-off, 101 to 120% of the allowance.
     - views_route3.rst
   * - route-3 (top)
     - a24f12b
     - horst_fcm
     - GDS through the ECO stage, whole sign-off with --record, flat timing on its outputs
     - +0.792 (slow); flat +0.786
     - 0
     - +0.076 (fast); flat +0.042, ports +0.120
     - 0.5% of the die above 100% at global route, none after detailed routing
     - 0 without the extra rules
     - SIGNOFF OPEN, 29 passed, mutants open (tool: row); 13,261 cells; skew 0.289 / 0.154 ns; three earlier sign-off runs of this stage were stopped when the clock balance and the ECO changed
     - horst_fcm_route3.rst, horst_fcm/signoff_route3.txt, horst_fcm/flat_signoff_route3.txt
   * - clean-3a (stopped)
     - 50d9244
     - both
     - make signoff from a clean clone, with a release run of the partition beside it
     - -
     - -
     - -
     - -
     - -
     - stopped after 8 minutes, in the partition's sign-off, to add the final netlists to make signoff's reset simulation; its output was not kept
     - release_1.rst
   * - clean-3
     - f670632
     - both
     - make signoff from a clean clone: both levels to GDS and views, sign-off of each, the own checks
     - +0.542 partition, +0.792 top
     - 0
     - +0.042 partition, +0.076 top
     - -
     - 0 (partition with, top without the extra rules)
     - partition SIGNOFF PASS, top SIGNOFF OPEN (mutants, tool: row); every own check passes but the top's views check (3 items); layouts identical to route-3
     - clean_3.txt, release_1.rst
   * - release-1
     - f670632
     - both
     - signoff run --release on each level, in the clone of clean-3
     - as clean-3
     - 0
     - as clean-3
     - -
     - 0 without the extra rules
     - partition SIGNOFF PASS; top SIGNOFF FAIL on mutants alone (25 of 30), 29 checks passed
     - fcm_partition/release_1.txt, horst_fcm/release_1.txt, release_1.rst
   * - ci-4
     - d3e82b9
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - passed in 13 min 17 s
     - release_1.rst
   * - ci-5a (failed)
     - 7bf5ec5
     - both
     - .ci/run from a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - stopped at once: the sign-off command found two lists of open items, tb/pending and signoff/pending, and allows one; the views row moved to signoff/pending (ae47bfa)
     - release_1.rst
   * - ci-5
     - ae47bfa
     - both
     - .ci/run from a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - passed in 9 min 5 s
     - release_1.rst
   * - rc-1
     - 20cac2f
     - both
     - wire values per layer and corner fitted to route-3's sign-off extraction, and global-route estimates of route-3 compared with it
     - -
     - -
     - -
     - -
     - -
     - long nets (500 um and more) at 0.97 (top) and 1.01 (partition) of sign-off's capacitance, against 0.74 and 0.72 with the stock values
     - rc_correlation.rst
   * - pb-1 (trial)
     - b6b4c02, uncommitted stock wire values
     - both
     - the port buffer step, the final report's hook and the ECO's new parasitics script, with the platform's stock wire values in place of the fitted ones
     - -
     - -
     - -
     - -
     - -
     - 460 port buffers moved to their pins, the farthest first cell 44 um away; partition DEF identical to route-3's; not kept
     - route4.rst
   * - route-4 (quick)
     - 4d92481
     - both
     - signoff run --only parasitics,slack,clocks,electrical,sdc and the views check on the first build of route-4
     - +0.684 partition, +0.963 top
     - 0
     - +0.064 partition, +0.053 top
     - -
     - -
     - both views checks pass at every corner, before the whole runs were started
     - route4.rst
   * - route-4
     - f09e088
     - fcm_partition
     - GDS, whole sign-off with the extra rules and --record
     - +0.684 (slow)
     - 0
     - +0.064 (fast)
     - 1 track on 1 edge at global route, none short of tracks
     - 0 with the extra rules
     - SIGNOFF PASS, 29 passed; 361,782 um2 of cells, 54.7 %; flow after routing within 0.01 ns of sign-off
     - route4.rst, fcm_partition/signoff_route4.txt
   * - route-4 (top)
     - f09e088
     - horst_fcm
     - GDS through the ECO stage, whole sign-off with --record, flat timing on its outputs, views check of both levels
     - +0.963 (slow); flat +0.860
     - 0
     - +0.053 (fast); flat +0.053, ports +0.184
     - 8 tracks on 8 edges short at global route, none after detailed routing
     - 0 without the extra rules
     - SIGNOFF OPEN, 29 passed, mutants open (tool: row); 13,319 cells; skew 0.569 / 0.272 ns; every port buffered at its pin; views check passes at both levels
     - route4.rst, horst_fcm/signoff_route4.txt, horst_fcm/flat_signoff_route4.txt
   * - ci-6
     - 4d92481
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - passed in 11 min 38 s
     - release_1_1.rst
   * - clean-4a (stopped)
     - b8fe1ab
     - both
     - make signoff from a clean clone, every variable of the shell cleared
     - -
     - -
     - -
     - -
     - -
     - stopped within seconds, before any step: the views check stops without PDK_ROOT, which that shell lacked and make did not pass on, so the Makefile now exports it (ee883f5)
     - release_1_1.rst
   * - clean-4
     - ee883f5
     - both
     - make signoff from a clean clone: both levels to GDS and views, sign-off of each, the own checks
     - +0.684 partition, +0.963 top
     - 0
     - +0.064 partition, +0.053 top
     - -
     - 0 (partition with, top without the extra rules)
     - partition SIGNOFF PASS, top SIGNOFF OPEN (mutants, tool: row); no failed step; layouts identical to route-4
     - clean_4.txt, release_1_1.rst
   * - release-2
     - ee883f5
     - both
     - signoff run --release on each level, in the clone of clean-4
     - as clean-4
     - 0
     - as clean-4
     - -
     - 0 without the extra rules
     - partition SIGNOFF PASS; top SIGNOFF FAIL on mutants alone (25 of 30), 29 checks passed
     - fcm_partition/release_2.txt, horst_fcm/release_2.txt, release_1_1.rst
   * - ci-7
     - 6c12bc8
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - passed in 13 min 3 s
     - release_1_1.rst
   * - clean-5
     - 71f9d09
     - both
     - make signoff from a clean clone of the release record
     - +0.684 partition, +0.963 top
     - 0
     - +0.064 partition, +0.053 top
     - -
     - 0 (partition with, top without the extra rules)
     - partition SIGNOFF PASS, top SIGNOFF OPEN (mutants, tool: row); no failed step; the same DEF as route-4
     - clean_5.txt, release_1_1.rst
   * - route-5a to route-5c
     - 9b8c51a and the working tree before 15f6fba
     - horst_fcm
     - GDS through the ECO stage, trials of the ECO's hold margin and extraction; route-5c's sign-off stopped after 8 min with no check failed
     - +1.057 (ECO, router's extraction)
     - 0
     - ECO hold repair 299, 241 and 48 buffers
     - 8 tracks on 8 edges short at global route, none after detailed routing
     - -
     - the margin for estimated wires and the padding of met ends cost the ECO's buffers; the router's extraction read the top's registers 0.08 ns early
     - route5.rst
   * - route-5d
     - 15f6fba
     - horst_fcm
     - GDS through the ECO stage, whole sign-off with --record, flat timing on its outputs, IR maps, views check and the layout checks; the partition is route-4's
     - +1.069 (slow); flat +0.859
     - 0
     - +0.051 (fast); flat +0.051, ports +0.065
     - 8 tracks on 8 edges short at global route, none after detailed routing
     - 0 without the extra rules
     - SIGNOFF OPEN, 29 passed, mutants open (tool: row); 12,775 cells, 97.165 mW; skew 0.268 / 0.190 ns; partitions' registers -0.022 to +0.063 ns from the top's; ECO 18 hold buffers
     - route5.rst, horst_fcm/signoff_route5d.txt, horst_fcm/flat_signoff_route5d.txt, ../tools/excerpts/route5d.txt
   * - route-5
     - ae2975c
     - horst_fcm
     - as route-5d, with the ECO keeping the wires of nets whose cells it resized; whole sign-off with --record, flat timing, IR map, views check and the layout checks
     - +1.070 (slow); flat +0.860
     - 0
     - +0.051 (fast); flat +0.051, ports +0.099
     - 8 tracks on 8 edges short at global route, none after detailed routing
     - 0 without the extra rules
     - SIGNOFF OPEN, 29 passed, mutants open (tool: row); 12,775 cells, 97.162 mW; skew 0.269 / 0.187 ns; partitions' registers -0.023 to +0.017 ns from the top's; ECO 18 hold buffers
     - route5.rst, horst_fcm/signoff_route5.txt, horst_fcm/flat_signoff_route5.txt, ../tools/excerpts/route5.txt
   * - clean-6
     - b4b0578
     - both
     - make signoff from a clean clone; stopped within ten minutes, with the partition's release run beside it, when route-5d was replaced
     - -
     - -
     - -
     - -
     - -
     - no check had failed; made again as clean-7
     - release_1_2.rst
   * - ci-8
     - 485a429
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - passed in 11 min 55 s
     - release_1_2.rst
   * - clean-7
     - ae2975c
     - both
     - make signoff from a clean clone of release 1.2
     - +0.684 partition, +1.070 top
     - 0
     - +0.064 partition, +0.051 top
     - -
     - 0 (partition with, top without the extra rules)
     - partition SIGNOFF PASS, top SIGNOFF OPEN (mutants, tool: row); no failed step; the same DEF as route-4 and route-5
     - clean_7.txt, release_1_2.rst
   * - release-3
     - ae2975c
     - both
     - signoff run --release on each level, in the clone of clean-7
     - as clean-7
     - 0
     - as clean-7
     - -
     - 0 without the extra rules
     - partition SIGNOFF PASS; top SIGNOFF FAIL on mutants alone (25 of 30), 29 checks passed
     - fcm_partition/release_3.txt, horst_fcm/release_3.txt, release_1_2.rst
   * - ci-9
     - 08a1115
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - passed in 13 min 7 s
     - release_1_2.rst
   * - ci-10
     - 612e681
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, after the shared extraction recipe
     - -
     - -
     - -
     - -
     - -
     - passed in 13 min 12 s
     - release_1_2.rst
   * - eco-1
     - 379b635
     - horst_fcm
     - functional ECO on route-5's routed top, GDS, whole sign-off with --record, own checks
     - +1.070 (slow)
     - 0
     - +0.051 (fast)
     - -
     - 0 without the extra rules
     - 12,775 top cells, 0 added, removed, resized or moved, 2 nets rerouted; SIGNOFF OPEN (mutants, tool: row); the test-mode run fails on the released RTL and passes on the patched RTL and both netlists
     - eco_1.rst, horst_fcm/signoff_eco1.txt
   * - ci-11
     - 165eb88
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, with the ECO's bench
     - -
     - -
     - -
     - -
     - -
     - passed in 14 min 47 s, beside clean-8
     - release_1_3.rst
   * - clean-8
     - 0cbf0b4
     - both
     - make signoff from a clean clone of release 1.3, with the top's functional ECO
     - +0.684 partition, +1.070 top
     - 0
     - +0.064 partition, +0.051 top
     - -
     - 0 (partition with, top without the extra rules)
     - partition SIGNOFF PASS, top before and after the ECO SIGNOFF OPEN (mutants, tool: row); no failed step; the same DEF as route-4 and eco-1
     - clean_8.txt, release_1_3.rst
   * - release-4
     - 0cbf0b4
     - horst_fcm
     - signoff run --release on the ECO's top, in the clone of clean-8
     - as clean-8
     - 0
     - as clean-8
     - -
     - 0 without the extra rules
     - SIGNOFF FAIL on mutants alone (25 of 30), 30 checks passed, record within 2%
     - horst_fcm/release_4.txt, release_1_3.rst
   * - ci-12
     - 64e117b
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, after the release 1.3 records
     - -
     - -
     - -
     - -
     - -
     - passed in 14 min 49 s
     - release_1_3.rst
   * - eco-0a
     - 379b635 (working tree before it)
     - horst_fcm
     - sign-off frozen check with route-5's final database as its start
     - -
     - -
     - -
     - -
     - -
     - ERROR: sign-off's OpenROAD cannot read the router's database (schema 0.139 > 0.129); the start became route-5's final DEF
     - eco_1.rst
   * - eco-0b
     - 379b635 (working tree before it)
     - horst_fcm
     - ECO layout's sign-off without the bench checks, before the bench patch
     - +1.070 (slow)
     - 0
     - +0.051 (fast)
     - -
     - 0 without the extra rules
     - SIGNOFF PARTIAL, 21 checks passed (frozen, DRC, LVS among them)
     - eco_1.rst
   * - bench-13
     - 379b635 (working tree before it)
     - horst_fcm
     - patched bench with a 13th run in the design file, design and bench checks
     - -
     - -
     - -
     - -
     - -
     - design FAIL: 13 runs (at most 12); the race moved into the reset_both run
     - eco_1.rst
   * - testmode-2
     - 379b635 (working tree before it)
     - horst_fcm
     - patched bench on the released RTL, design and bench checks
     - -
     - -
     - -
     - -
     - -
     - bench FAIL in test=reset_both: apb access to 012c never completes, as it must
     - eco_1.rst
   * - mutants-eco
     - 379b635 (working tree before it)
     - horst_fcm
     - coverage and mutants drawn again on the patched RTL with the patched bench
     - -
     - -
     - -
     - -
     - -
     - 25 of 30 caught, the same five survivors as the frozen RTL; coverage passed
     - eco_1.rst
   * - ci-13
     - e533065
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, after the ECO's recipes were shared and patch and diffutils added to its packages
     - -
     - -
     - -
     - -
     - -
     - passed in 15 min 25 s
     - release_1_3.rst
   * - grade-1
     - f146c39
     - fcm_partition_125
     - GDS and views at 8.0 ns, the release's flow
     - +0.342 (flow's final, as sign-off times)
     - -
     - +0.050
     - -
     - -
     - 16,537 cells; 749 buffers at global routing on scan_en
     - grade_125.rst
   * - grade-2
     - 3c19cb3
     - fcm_partition_125
     - GDS and views, repair constraints without scan_en's setup paths
     - +0.425 (flow's final)
     - 0.000
     - +0.050
     - -
     - -
     - 15,807 cells
     - grade_125.rst
   * - bench-125-1
     - f146c39
     - horst_fcm_125
     - sign-off bench at 8.0 ns, release bench with the ECO patch
     - -
     - -
     - -
     - -
     - -
     - 15 of 16: reset_both fails, no pclk edge puts a clk edge 4.5 ns after a release
     - grade_125.rst
   * - bench-125-2
     - 742b09b
     - horst_fcm_125
     - sign-off bench at 8.0 ns with the grade's bench patch
     - -
     - -
     - -
     - -
     - -
     - 16 of 16, goal figures as the release's
     - grade_125.rst
   * - grade-3
     - 65bc3ab
     - horst_fcm_125
     - GDS through the hold ECO (the release's ECO)
     - +0.370 (flow's final)
     - -
     - +0.062
     - -
     - -
     - 13,616 cells; the ECO added 152 hold buffers
     - grade_125.rst
   * - grade-4
     - 5833dea
     - horst_fcm_125
     - GDS through the grade's ECO; sign-off timing items and flat timing
     - +0.452 (sign-off), flat +0.402
     - 0.000
     - +0.031 (sign-off and flat)
     - -
     - -
     - 13,528 cells, 64 ECO buffers; skew 0.305 / 0.171 ns
     - grade_125.rst
   * - grade-5
     - 39ce112
     - both, grade
     - partition clock root inv_4, delay buffers kept; sign-off timing items and flat timing
     - flat +0.405
     - 0.000
     - flat +0.048
     - -
     - -
     - 13,133 and 15,752 cells, 56 ECO buffers; skew 0.217 / 0.196 ns
     - grade_125.rst
   * - grade-6
     - 823c01d
     - horst_fcm_125
     - hold into the partitions repaired before routing; sign-off timing items and flat timing
     - +0.4325 (sign-off), flat +0.407
     - 0.000
     - +0.077 (sign-off), flat +0.048
     - -
     - -
     - 13,256 cells, no ECO buffer; skew 0.223 / 0.168 ns; port wires fail at 3 APB pins
     - grade_125.rst
   * - grade-7
     - c287e41
     - horst_fcm_125
     - port nets kept; sign-off timing items and flat timing
     - +0.422 (sign-off), flat +0.407
     - 0.000
     - +0.064 (sign-off), flat +0.048
     - -
     - -
     - 13,221 cells, no ECO buffer; skew 0.216 / 0.215 ns
     - grade_125.rst
   * - so125-part
     - 39ce112
     - fcm_partition_125
     - whole sign-off with --record
     - +0.407
     - 0.000
     - +0.048
     - -
     - 0 with the extra rules
     - SIGNOFF PASS, 29 passed; 15,750 cells; 22.738 mW
     - grade_125.rst
   * - so125-top
     - c287e41
     - horst_fcm_125
     - whole sign-off with --record, then the own checks with --grade 125
     - +0.422; flat +0.407
     - 0.000
     - +0.064; flat +0.048
     - -
     - 0
     - SIGNOFF FAIL on the mutant score alone (pending row committed during the run), 29 passed; 13,215 cells; 102.739 mW; skew 0.216 / 0.215 ns
     - grade_125.rst
   * - shadow-125
     - ef01d60
     - horst_fcm_125
     - mutant shadow simulation on the grade's design, twelve runs at 8.0 ns
     - -
     - -
     - -
     - -
     - -
     - 11 of 11 cases as expected
     - grade_125.rst
   * - ci-14
     - b5f29ae
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, with the grade's lock and design checks
     - -
     - -
     - -
     - -
     - -
     - passed in 14 min 49 s
     - grade_125.rst
   * - release-5
     - 7f07f02
     - fcm_partition_125
     - signoff run --release in the working build
     - +0.407
     - 0.000
     - +0.048
     - -
     - 0 with the extra rules
     - SIGNOFF PASS, 30 passed, record 20 of 20
     - release_1_4.rst
   * - release-6
     - f4bacfd
     - horst_fcm_125
     - signoff run --release in the working build, beside clean-9
     - +0.422
     - 0.000
     - +0.064
     - -
     - 0
     - SIGNOFF FAIL on the mutant score alone, 30 passed, record 21 of 21
     - release_1_4.rst
   * - ci-15
     - 12e3520
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, beside clean-9 and release-6
     - -
     - -
     - -
     - -
     - -
     - passed in 16 min 14 s
     - release_1_4.rst
   * - clean-9
     - f4bacfd
     - both, both grades
     - make signoff NUM_CORES=6 from a clean clone with an empty HOME, both grades side by side
     - -
     - -
     - -
     - -
     - -
     - every layout byte for byte as the working build; release 1.3's list 0 steps failed; the grade's 1 (flat timing, its two missed clock targets); 169 min
     - release_1_4.rst
   * - grade-top-0
     - 65bc3ab (working tree before it)
     - horst_fcm_125
     - placement, stopped in the release's reset tree script
     - -
     - -
     - -
     - -
     - -
     - failed: reset: _05423_ sees the reset inverted (a rebuffer inverter carrying the reset's own inversion); next run 14,066 cells, -1.1 ns at u_part3/scan_en in the repair
     - grade_125.rst
   * - so125-part-0
     - 39ce112 (before the bench patch landed)
     - fcm_partition_125
     - whole sign-off, stopped
     - -
     - -
     - -
     - -
     - -
     - errors on bench, coverage, mutants, gatesim, power and ir: the grade's bench file did not exist yet; stopped and run again as so125-part
     - grade_125.rst
   * - grade-x1
     - 5833dea
     - horst_fcm_125
     - without the sequencer region, to global routing, in a scratch build
     - -
     - -
     - -
     - -
     - -
     - clock tree reached at +0.273 ns against -0.834 ns with the region; 13,098 cells at routing against 13,464
     - grade_125.rst
   * - grade-x2
     - 5833dea
     - horst_fcm_125
     - SKIP_LAST_GASP = 1, in a scratch build
     - -
     - -
     - -
     - -
     - -
     - the same cell counts and clock balance; not kept
     - grade_125.rst
   * - grade-x3
     - 39ce112
     - horst_fcm_125
     - two delay cells among the ECO's sizes
     - -
     - -
     - -
     - -
     - -
     - the same sizes chosen; not kept
     - grade_125.rst
   * - grade-x4
     - c287e41
     - horst_fcm_125
     - the ECO's slow-corner error weighted by 2/3; sign-off timing items and flat timing
     - +0.422
     - 0.000
     - +0.064
     - -
     - -
     - the same sizes and flat figures as grade-7; not kept
     - grade_125.rst
   * - top-15-0
     - 0c267b7 (working tree before it)
     - horst_fcm
     - stopped in resize: the reset tree found _05278_ behind the rst_n port seeing the reset inverted
     - -
     - -
     - -
     - -
     - -
     - -
     - version_1_5.rst
   * - top-15
     - 0c267b7
     - horst_fcm
     - routed and hold ECO, from the patched RTL with the grade's placement hook
     - +1.150 (flow)
     - 0.000
     - +0.025 (flow)
     - none
     - 0
     - 13,135 cells in the flow
     - version_1_5.rst
   * - grade-8
     - 0c267b7
     - horst_fcm_125
     - routed and hold ECO, from the patched RTL
     - +0.457 (flow)
     - 0.000
     - +0.030 (flow)
     - none
     - 0
     - 13,442 cells in the flow; flat skew 0.219 / 0.190 ns
     - version_1_5.rst
   * - clean-10
     - e63b1ce
     - both, both grades
     - make (every view) from a clean clone with an empty HOME, 4 threads
     - -
     - -
     - -
     - -
     - -
     - every DEF and Liberty view byte for byte, GDS and SPEF apart from dates; 11 min
     - version_1_5.rst
   * - so15-part
     - 9dbc868
     - fcm_partition
     - whole sign-off
     - +0.684
     - 0.000
     - +0.064
     - -
     - 0 with the extra rules
     - SIGNOFF PASS, 30 passed, record 20 of 20
     - version_1_5.rst
   * - so15-top-0, so125-part-0
     - e63b1ce's parent
     - horst_fcm_eco, fcm_partition_125
     - whole sign-off, stopped
     - -
     - -
     - -
     - -
     - -
     - design failed on the bench reaching inside the design
     - version_1_5.rst
   * - so15-top-1
     - e63b1ce
     - horst_fcm_eco
     - whole sign-off, stopped
     - -
     - -
     - -
     - -
     - -
     - lvs in error while the partition's sign-off ran
     - version_1_5.rst
   * - so125-part-2
     - e63b1ce
     - fcm_partition_125
     - whole sign-off with --record
     - +0.407
     - 0.000
     - +0.048
     - -
     - 0 with the extra rules
     - SIGNOFF PASS, 29 passed; 15,750 cells; 22.738 mW
     - version_1_5.rst
   * - so15-top
     - e63b1ce
     - horst_fcm_eco
     - whole sign-off with --record
     - +1.138
     - 0.000
     - +0.049
     - -
     - 0
     - SIGNOFF OPEN, 29 passed, mutants open; 13,129 cells; 97.107 mW
     - version_1_5.rst
   * - so125-top-0
     - e63b1ce
     - horst_fcm_125
     - whole sign-off, stopped when the bench changed
     - -
     - -
     - -
     - -
     - -
     - -
     - version_1_5.rst
   * - so15-top-bench, so125-part-bench
     - d311afb
     - horst_fcm_eco, fcm_partition_125
     - --only the bench's checks
     - -
     - -
     - -
     - -
     - -
     - all passed but the top's mutants (25 of 30); figures as before
     - version_1_5.rst
   * - so125-top-2
     - d311afb
     - horst_fcm_125
     - whole sign-off with --record
     - +0.534
     - 0.000
     - +0.057
     - -
     - 0
     - SIGNOFF FAIL, 28 passed, goals failed (13,436 cells), mutants open; 103.113 mW
     - version_1_5.rst
   * - alive-sim
     - d311afb
     - both grades
     - split-capture runs, make alive-bench-sim
     - -
     - -
     - -
     - -
     - -
     - BENCH FAIL without the register, BENCH PASS with it, at 8.51 and 8.0 ns
     - version_1_5.rst
   * - shadow-15
     - d311afb
     - both grades
     - mutant shadow on the frozen, the patched and the grade's RTL
     - -
     - -
     - -
     - -
     - -
     - 11 of 11 each (10 of 11 on e63b1ce's bench)
     - version_1_5.rst
   * - ci-16
     - 83fe754
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME
     - -
     - -
     - -
     - -
     - -
     - passed in 17 min 56 s; the split-capture runs failed without the register and passed with it, as they must
     - version_1_5.rst
   * - slack-15
     - e63b1ce's parent (working tree of 0c267b7's layouts)
     - horst_fcm_eco, horst_fcm_125
     - --only slack,clocks,electrical,crossings on the new tops
     - +1.138 / +0.534
     - 0.000
     - +0.049 / +0.057
     - -
     - -
     - all passed; the whole sign-off runs followed
     - version_1_5.rst
   * - cross-trial
     - the same
     - horst_fcm_125
     - --only crossings with the alive view's entry under scheme synchroniser, then other
     - -
     - -
     - -
     - -
     - -
     - synchroniser: failed, 2 crossings unlisted; other: 8 of 8, not verified
     - version_1_5.rst
   * - grade7-rebuild
     - 9dbc868
     - fcm_partition_125, horst_fcm_125
     - grade-7 built again in a scratch clone, to count the grade-8 top's cells against it
     - -
     - -
     - -
     - -
     - -
     - 13,221 cells in the flow against grade-8's 13,442; 228 more hold cells, 187 of them on scan paths
     - version_1_5.rst
   * - checks-15
     - e63b1ce and d311afb
     - both, both grades
     - the own checks of make signoff, step by step on the sign-off outputs of so15-part, so125-part-2, so15-top and so125-top-2
     - -
     - -
     - -
     - -
     - -
     - all passed: flat, port paths, IR, views, floorplan, TopMetal2, port wires, drop-in, scan, reset, sim and check faults, ECO runs, mutant shadow
     - version_1_5.rst
   * - ci-17
     - a109192
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, after the review's changes to the make files
     - -
     - -
     - -
     - -
     - -
     - passed in 19 min 19 s
     - version_1_5.rst
   * - shift-1
     - ce9b08b's working tree, SHIFT_HOLD_MARGIN 0.03
     - horst_fcm_125
     - routed and hold ECO in a scratch build
     - -
     - -
     - -
     - -
     - -
     - 13,688 cells in the flow: the repair pads shift ends that meet narrowly at a margin of zero or more
     - version_1_5.rst
   * - shift-2
     - ce9b08b's working tree, SHIFT_HOLD_MARGIN -0.001
     - horst_fcm_125
     - routed and hold ECO in a scratch build
     - +0.535 (flow)
     - 0.000
     - +0.024 (flow)
     - none
     - 0
     - 13,339 cells in the flow; the same DEF as grade-9-0
     - version_1_5.rst
   * - grade-9-0
     - ce9b08b
     - horst_fcm_125
     - routed and hold ECO, the shift ends repaired at their own margin
     - +0.535 (flow)
     - 0.000
     - +0.024 (flow)
     - none
     - 0
     - 13,339 cells in the flow; flat skew 0.224 / 0.201 ns, fast over the grade's 0.20
     - version_1_5.rst
   * - top-16
     - ce9b08b
     - horst_fcm
     - routed and hold ECO, the shift ends repaired at their own margin
     - +1.154 (flow)
     - 0.000
     - +0.027 (flow)
     - none
     - 0
     - 13,050 cells in the flow; a 2.1 mm net without a buffer
     - version_1_5.rst
   * - so125-top-3
     - ce9b08b
     - horst_fcm_125
     - whole sign-off with --record, on grade-9-0
     - +0.513
     - 0
     - +0.014
     - -
     - 0
     - SIGNOFF OPEN, 29 passed, mutants open; 13,333 placed cells, 103.091 mW
     - version_1_5.rst
   * - so16-top
     - ce9b08b
     - horst_fcm
     - whole sign-off with --record, on top-16
     - +1.064
     - 0
     - +0.052
     - -
     - 0
     - SIGNOFF FAIL: electrical, slew 2.616 ns at remap5638/B1 (at most 2.507); 97.149 mW
     - version_1_5.rst
   * - top-15 again
     - 5ff4487
     - horst_fcm
     - routed and hold ECO, release 1.3's top with its settings of top-15 at 4 threads
     - +1.150 (flow)
     - 0.000
     - +0.025 (flow)
     - none
     - 0
     - 13,135 cells in the flow; the same DEF as a scratch build of commit 5b47e5a
     - version_1_5.rst
   * - so15-top-2
     - 5ff4487
     - horst_fcm
     - whole sign-off with --record, on top-15 again
     - +1.138
     - 0
     - +0.049
     - -
     - 0
     - SIGNOFF OPEN, 29 passed, mutants open; 13,129 cells, 97.107 mW, every figure as so15-top
     - version_1_5.rst
   * - grade-9
     - aa67a9c
     - horst_fcm_125
     - hold ECO again on grade-9-0's routed layout, with the earliest gated branch slowed
     - +0.535 (flow)
     - 0.000
     - +0.025 (flow)
     - none
     - 0
     - 13,332 cells in the flow; the ECO's top spread 0.166 / 0.216 ns fast / slow
     - version_1_5.rst
   * - so125-top-4
     - aa67a9c
     - horst_fcm_125
     - whole sign-off with --record, on grade-9
     - +0.513
     - 0
     - +0.013
     - -
     - 0
     - SIGNOFF OPEN, 29 passed, goals among them, mutants open; 13,326 placed cells, 103.091 mW
     - version_1_5.rst
   * - checks-16
     - aa67a9c
     - horst_fcm, horst_fcm_125
     - the own checks that read a top's layout or sign-off outputs, on grade-9 and top-15 again
     - -
     - -
     - -
     - -
     - -
     - all passed; grade-9 flat skew 0.205 / 0.176 ns, partitions within 0.022 ns; top-15 as checks-15
     - version_1_5.rst
   * - clean-11
     - aa67a9c
     - both, both grades
     - make from a clean clone with an empty HOME, 4 threads
     - -
     - -
     - -
     - -
     - -
     - 10 minutes; every DEF and view as the working build, byte for byte, GDS and SPEF apart from dates
     - version_1_5.rst
   * - ci-18
     - 7e7d6d6
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, with grade-9's settings and records
     - -
     - -
     - -
     - -
     - -
     - passed in 16 min 55 s
     - version_1_5.rst
   * - scd-8
     - d311afb (grade-8's layout)
     - horst_fcm_125
     - each SCD pin's hold path timed at the fast corner on the ECO's extraction, with the shift constraints
     - -
     - -
     - -
     - -
     - -
     - 204 SCD pins behind hold cells (256 cells), launch clock 0.07 to 0.19 ns early; 202 met without the cells' delay
     - version_1_5.rst
   * - so125-top-3-0, so16-top-0
     - ce9b08b's parent, working tree
     - horst_fcm_125, horst_fcm
     - whole sign-off, stopped
     - -
     - -
     - -
     - -
     - -
     - lock failed: flow/horst_fcm/config.mk and cts.tcl are locked files and had been edited
     - version_1_5.rst
   * - grade-9 again
     - 48bfd4e
     - horst_fcm_125
     - routed again from global routing after the review of the hooks and the ECO step
     - -
     - -
     - -
     - -
     - -
     - DEF and every view but GDS and SPEF byte for byte as grade-9, GDS apart from dates
     - version_1_5.rst
   * - ci-19
     - d8e1a02
     - both
     - .ci/run (make ci) from a clean clone with an empty HOME, after the second reading
     - -
     - -
     - -
     - -
     - -
     - passed in 17 min 19 s
     - version_1_5.rst
