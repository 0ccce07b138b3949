Release 1.0
===========

Version 1.0 of HORST-FCM is commit f670632, the layout of run ``route-3``. Its release runs were made in a clean clone of that commit with an empty HOME and an empty build folder: ``make signoff NUM_CORES=8`` (run ``clean-3``) and ``signoff run --release`` on both levels (run ``release-1``), each release run with its own output folder. The commits after f670632 change documents and run records, have the landing check install two Python modules when they are missing, and take the ECO script's capacitance scales from the settings. After that last change (commit 7d18264) the ECO stage rebuilt the same final DEF and netlist as clean-3.

Release runs
------------

The partition's release run started once ``make signoff`` had built both levels' layouts, and the top's once the partition's release run had passed, so that the top found a passing run of the partition's GDS under ``build/signoff``. A release of over 10,000 cells leaves the kit's extra rule decks out, at both levels.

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
     - 17 min
     - ``runs/fcm_partition/release_1.txt``
   * - ``horst_fcm``
     - ``signoff run signoff/horst_fcm.toml --release -j 4 --out build/signoff/horst_fcm.release``
     - SIGNOFF FAIL, 29 checks passed, ``mutants`` failed (25 of 30), ``record`` within 2%
     - 28 min
     - ``runs/horst_fcm/release_1.txt``

A release admits no pending row, so the top's ``mutants`` row, which keeps its ordinary run at SIGNOFF OPEN, fails it. The top is not released as signed off. Its release run otherwise passed every check, DRC and LVS included, with the figures of the working build's route-3 run.

.. code-block:: text

   SIGNOFF PASS fcm_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  mutants      1 of 2 items passed, 1648 s
   SIGNOFF FAIL horst_fcm (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked limits beside it. The working build's runs compare the lock and pass.

One command from a clean checkout
---------------------------------

``make signoff NUM_CORES=8`` in the clean clone of commit f670632 (run ``clean-3``, ``runs/clean_3.txt``) took 83 minutes beside the release runs. It built both levels with the same DEF, netlists and views as the working build of route-3, ran the sign-off command on the partition and then on the top, and then the project's own checks.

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
   * - IR maps of both levels
     - pass, no hot spot, 0.690% / 0.684% through both levels
   * - views check, ``fcm_partition``
     - pass
   * - views check, ``horst_fcm``
     - FAIL, 3 items: the setup arcs of ``scan_in[6]`` at every corner and of ``scan_in[5]`` at the fast corner, in shift mode (``runs/horst_fcm_route3.rst``)
   * - flat timing and skew
     - pass, the same summary as the working build's: setup +0.786 ns, hold +0.042 ns, skew 0.289 / 0.154 ns
   * - scan shift simulation
     - SCAN PASS, 8 chains and 4,013 flops (partition), 9 chains and 19,086 flops (top)
   * - reset simulation, RTL, synthesized and final netlists, seeds 1 to 3
     - RESET PASS in all nine runs
   * - the simulations' and the checks' bad inputs, mutant shadow simulation
     - every bad input fails as it must, 11 of 11 shadow cases and 72 of 72 check cases as expected

The command ended with one step failed, the top's views check, which stays a listed miss. So at version 1.0 the partition is signed off, and the top is not: its sign-off is OPEN on the command's own undecided mutant analysis, its release run fails on that item, and its views are 0.10 to 0.16 ns pessimistic at two scan inputs.

The landing check, ``.ci/run`` from a clean clone with an empty HOME, passed at commit d3e82b9 in 13 minutes, beside these runs, and again at commit ae47bfa in 9 minutes. In between, at commit 7bf5ec5, it stopped at once, because the views check's row stood in a second list of open items, ``tb/pending``, which the sign-off command does not allow beside ``signoff/pending``.
