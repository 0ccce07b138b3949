Release 1.1
===========

Version 1.1 of HORST-FCM is commit ee883f5, the layout of run ``route-4`` (``runs/route4.rst``). Against version 1.0 it places a buffer at the pin of every switching port of the top, so that the top's timing views agree with sign-off, and its layout stages time wires with values fitted to the sign-off extraction of route-3. The RTL is the frozen RTL of version 1.0. Its release runs were made in a clean clone of that commit with an empty HOME and an empty build folder: ``make signoff NUM_CORES=8`` (run ``clean-4``) and ``signoff run --release`` on both levels (run ``release-2``), each release run with its own output folder. The commits after ee883f5 change documents and run records only.

Release runs
------------

The partition's release run started once ``make signoff`` had built both levels' views and begun the partition's ordinary sign-off, and the top's once the top's views were built, when the partition's ordinary run had passed, so that the top found a passing run of the partition's GDS under ``build/signoff``. A release of over 10,000 cells leaves the kit's extra rule decks out, at both levels.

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
     - 16 min
     - ``runs/fcm_partition/release_2.txt``
   * - ``horst_fcm``
     - ``signoff run signoff/horst_fcm.toml --release -j 4 --out build/signoff/horst_fcm.release``
     - SIGNOFF FAIL, 29 checks passed, ``mutants`` failed (25 of 30), ``record`` within 2%
     - 30 min
     - ``runs/horst_fcm/release_2.txt``

A release admits no pending row, so the top's ``mutants`` row, which keeps its ordinary run at SIGNOFF OPEN, fails it. The top is not released as signed off. Its release run otherwise passed every check, DRC, LVS and ``levels`` included, with the figures of the working build's route-4 run.

.. code-block:: text

   SIGNOFF PASS fcm_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1790 s
   SIGNOFF FAIL horst_fcm (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked limits beside it. The working build's runs compare the lock and pass.

One command from a clean checkout
---------------------------------

A first attempt at commit b8fe1ab (run ``clean-4a``) cleared every variable of the shell along with HOME and was stopped within seconds of its start, before any step ran, once its command was read again: the views check reads the kit's folder from ``PDK_ROOT`` and stops without it (``scripts/check_views.py``), and make did not pass it on. The run itself showed no failure. The Makefile now exports it (commit ee883f5), and clean-4 kept the shell's other variables.

``make signoff NUM_CORES=8`` in the clean clone of commit ee883f5 (run ``clean-4``, ``runs/clean_4.txt``) took 90 minutes beside the release runs. It built both levels with the same DEF, netlists, LEF and Liberty views as the working build of route-4, and GDS that differ only in their dates, ran the sign-off command on the partition and then on the top, and then the project's own checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, ``fcm_partition``
     - SIGNOFF PASS, 29 checks passed, DRC with the extra rules clean (53 min), ``record`` within 2%
   * - sign-off, ``horst_fcm``
     - SIGNOFF OPEN, 29 checks passed, ``mutants`` open on its ``tool:`` row, DRC without the extra rules clean, ``record`` within 2%
   * - floorplan, keep-out and scan check of both levels, TopMetal2 spacing
     - pass
   * - port wire check of the top
     - pass, 460 ports, the farthest first cell 43.9 um from its pin
   * - IR maps of both levels
     - pass, no hot spot, 0.712% / 0.687% through both levels
   * - views check, ``fcm_partition`` and ``horst_fcm``
     - pass, 0 items failed at each level
   * - flat timing and skew
     - pass, setup +0.860 ns, hold +0.053 ns, skew 0.569 / 0.272 ns
   * - scan shift simulation
     - SCAN PASS, 8 chains and 4,013 flops (partition), 9 chains and 19,086 flops (top)
   * - reset simulation, RTL, synthesized and final netlists, seeds 1 to 3
     - RESET PASS in all nine runs
   * - the simulations' and the checks' bad inputs, mutant shadow simulation
     - every bad input fails as it must, 11 of 11 shadow cases and 77 of 77 check cases as expected

The command ended with no failed step. So at version 1.1 the partition is signed off, and the top is not: its sign-off is OPEN on the command's own undecided mutant analysis, and its release run fails on that item.

The landing check, ``.ci/run`` from a clean clone with an empty HOME, passed at commit 4d92481 in 11 min 38 s (run ``ci-6``), before the release runs, and at commit 6c12bc8, which records them, in 13 min 3 s (run ``ci-7``). ``make signoff`` from a clean clone of commit 71f9d09, the release record with that landing check, ended with no failed step in 94 minutes, with the same verdicts and the same DEF of both levels (run ``clean-5``, ``runs/clean_5.txt``).
