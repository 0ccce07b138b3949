Release 1.2
===========

Version 1.2 of HORST-FCM is commit ae2975c: the partition's layout of run ``route-4`` (``runs/route4.rst``), unchanged, and the top's layout of run ``route-5`` (``runs/route5.rst``). Against version 1.1 it balances the top's clock at each partition's ``clk`` pin at the slow and the fast corner, in the clock tree stage on wire estimates that foretell sign-off's extraction and again in the ECO on the routed layout's extraction, and it repairs hold into the partitions without the flow's margin for estimated wires. The RTL, the bench and the partition are those of version 1.1. Its release runs were made in a clean clone of that commit with an empty HOME and an empty build folder: ``make signoff NUM_CORES=8`` (run ``clean-7``) and ``signoff run --release`` on both levels (run ``release-3``), each release run with its own output folder. The commits after ae2975c change documents and run records, the wire correlation script, which now makes each estimate once, the text of the make recipe that extracts the routed layout, which the views and the ECO now share, and a comment of the ECO script. The top rebuilt from commit 0936d48 in the working build gave the same DEF, LEF, Liberty views and netlist as the clean run of ae2975c, and its SPEF differed only in its date.

A first clean run at commit b4b0578 (run ``clean-6``), whose top was the trial route-5d, and the partition's release run beside it were stopped within ten minutes of their start, with no check failed, once the ECO's fix for ``u_part0``'s balance was found; both were made again at ae2975c.

Release runs
------------

The partition's release run started once ``make signoff`` had built the partition's views, and the top's once the partition's ordinary run had passed and the top's views were built, so that the top found a passing run of the partition's GDS under ``build/signoff``. A release of over 10,000 cells leaves the kit's extra rule decks out, at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Verdict
     - Time
     - Excerpt
   * - ``fcm_partition``
     - ``signoff run signoff/fcm_partition.toml --release -j 4 --out build/signoff/fcm_partition.release``
     - SIGNOFF PASS, 29 checks passed, ``record`` within 2% of ``runs/signoff.csv``
     - 18 min
     - ``runs/fcm_partition/release_3.txt``
   * - ``horst_fcm``
     - ``signoff run signoff/horst_fcm.toml --release -j 4 --out build/signoff/horst_fcm.release``
     - SIGNOFF FAIL, 29 checks passed, ``mutants`` failed (25 of 30), ``record`` within 2%
     - 33 min
     - ``runs/horst_fcm/release_3.txt``

A release admits no pending row, so the top's ``mutants`` row, which keeps its ordinary run at SIGNOFF OPEN, fails it. The top is not released as signed off. Its release run otherwise passed every check, DRC, LVS and ``levels`` included, with the figures of the working build's route-5 run.

.. code-block:: text

   SIGNOFF PASS fcm_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1964 s
   SIGNOFF FAIL horst_fcm (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked limits beside it. The working build's runs compare the lock and pass.

One command from a clean checkout
---------------------------------

``make signoff NUM_CORES=8`` in the clean clone of commit ae2975c (run ``clean-7``, ``runs/clean_7.txt``) took 101 minutes beside the release runs. It built both levels with the same DEF, LEF, Liberty views and routed netlists as the working build of route-5 (the partition's as route-4's); the GDS files differ from the working build's and were not compared further. It ran the sign-off command on the partition and then on the top, and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, ``fcm_partition``
     - SIGNOFF PASS, 29 checks passed, DRC with the extra rules clean, ``record`` within 2%
   * - sign-off, ``horst_fcm``
     - SIGNOFF OPEN, 29 checks passed, ``mutants`` open on its ``tool:`` row, DRC without the extra rules clean, ``record`` within 2%
   * - floorplan, keep-out and scan check of both levels, TopMetal2 spacing, port wire check of the top
     - pass
   * - IR maps of both levels
     - pass, no hot spot, 0.711% / 0.685% through both levels
   * - views check, ``fcm_partition`` and ``horst_fcm``
     - pass, 0 items failed at each level
   * - flat timing and skew
     - pass, setup +0.860 ns, hold +0.051 ns, shift +24.174 / +0.090 ns, skew 0.269 / 0.187 ns
   * - scan shift simulation
     - SCAN PASS, 8 chains and 4,013 flops (partition), 9 chains and 19,086 flops (top)
   * - reset simulation, RTL, synthesized and final netlists, seeds 1 to 3
     - RESET PASS in all nine runs
   * - the simulations' and the checks' bad inputs, mutant shadow simulation
     - every bad input fails as it must, 11 of 11 shadow cases and 77 of 77 check cases as expected

The command ended with no failed step. So at version 1.2 the partition is signed off, and the top is not: its sign-off is OPEN on the command's own undecided mutant analysis, and its release run fails on that item.

The landing check, ``.ci/run`` from a clean clone with an empty HOME, passed at commit 485a429, the route-5 record after ae2975c, in 11 min 55 s (run ``ci-8``), and at commit 08a1115, which records the release runs, in 13 min 7 s (run ``ci-9``), and at commit 612e681, after the shared extraction recipe, in 13 min 12 s (run ``ci-10``).

Hold figures below route-4's
----------------------------

This record did not say that two hold figures of route-5 were below route-4's, which release 1.3's record states. Flat hold at the fast corner fell from +0.053 ns to +0.051 ns, and its worst path moved from the path into the top's odd vector SRAM to the one from ``u_vector_history.record_vector[0]`` into the even SRAM. Hold through the partitions' ports fell from +0.184 ns to +0.099 ns, both at ``u_part2``, on route-5 from ``compare_record[140]`` into ``u_part2/u_record_input.record[12]``. Route-5's ECO repaired hold into the partitions at 0.14 ns of uncertainty where route-4's used 0.21 ns, and added 18 hold buffers where route-4's added 355. Both figures meet their limit of 0.
