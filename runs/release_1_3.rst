Release 1.3
===========

Version 1.3 of HORST-FCM is commit 0cbf0b4: the partition's layout of run ``route-4`` and the top's layout of run ``route-5``, both unchanged, with the functional ECO of run ``eco-1`` on the routed top (``runs/eco_1.rst``), which makes an APB access in test mode right after ``rst_n`` complete instead of hanging. The frozen RTL, testbench and scripts are release 1.2's; the ECO's changes to the RTL and the testbench are patches in ``eco/``, which ``make`` applies to copies. Its release runs were made in a clean clone of that commit with an empty HOME and an empty build folder: ``make signoff NUM_CORES=8`` (run ``clean-8``) and ``signoff run --release`` on the ECO's top (run ``release-4``). The commits after 0cbf0b4 change documents and run records, and the port-path check, which now names the layout of the sign-off run that it reads (in clean-8 its header named the frozen start DEF, while its figures are the ECO's). A reading of the change after the release then replaced repeated work without changing what it does: one make recipe for both ECO stages, the project's own LEF reader in ``eco/netlist_support.py`` (its endpoint file is the same byte for byte), the include's own simulation recipe for the ECO's test-mode runs, and ``patch`` and ``diffutils`` among the packages that ``.ci/run`` installs, since ``make ci`` now applies the ECO's patches. Both ECO stages run again in the working build through the shared recipe, at commit e533065, gave the same DEF before and after the functional ECO and the same LEF, Liberty views and netlist as clean-8, and the port-path table and the ECO's simulations came out as before.

Release run
-----------

The ECO top's release run started once ``make signoff`` had passed the partition and built the top's views, so that it found a passing run of the partition's GDS under ``build/signoff``, and ran beside the rest of ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Verdict
     - Time
     - Excerpt
   * - ``horst_fcm`` after the ECO
     - ``signoff run signoff/horst_fcm_eco.toml --release -j 6 --out build/signoff/horst_fcm_eco.release``
     - SIGNOFF FAIL, 30 checks passed (``frozen``, ``goals``, DRC, LVS and ``levels`` among them), ``mutants`` failed (25 of 30), ``record`` within 2% of ``runs/signoff.csv``
     - 35 min
     - ``runs/horst_fcm/release_4.txt``

A release admits no pending row, so the top's ``mutants`` row, which keeps its ordinary runs at SIGNOFF OPEN, fails it. The top is not released as signed off. A release of over 10,000 cells leaves the kit's extra rule decks out. The partition's layout and views are release 1.2's, and its release run of version 1.2 (run ``release-3``) stands; clean-8 ran its ordinary sign-off again (below).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1823 s
   PASS  drc          3 of 3 items passed, 2120 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL horst_fcm_eco (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults

``lock`` is not applicable in the clone, which has no locked limits beside it. The working build's runs compare the lock and pass.

One command from a clean checkout
---------------------------------

``make signoff NUM_CORES=8`` in the clean clone of commit 0cbf0b4 (run ``clean-8``, ``runs/clean_8.txt``) took 146 minutes beside the release run and a landing check. It built both levels, the top's hold ECO and then its functional ECO, with the same DEF at both levels as the working build's route-4 and eco-1, the same LEF, slow and fast Liberty views and routed netlist of the top as eco-1's, and the same DEF before the functional ECO as route-5's (compared apart from their dates). It ran the sign-off command on the partition, on the top before the ECO and on the ECO's top, and then the project's own checks on the ECO's layout.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - sign-off, ``fcm_partition``
     - SIGNOFF PASS, 29 checks passed, DRC with the extra rules clean
   * - sign-off, ``horst_fcm`` before the ECO (``--out build/signoff/horst_fcm_base``)
     - SIGNOFF OPEN, 29 checks passed, ``mutants`` open on its ``tool:`` row
   * - sign-off, ``horst_fcm_eco``
     - SIGNOFF OPEN, 30 checks passed (``frozen`` and ``goals`` among them), ``mutants`` open on its ``tool:`` row, ``record`` within 2%
   * - floorplan, keep-out and scan check of both levels, TopMetal2 spacing, port wire check, port path check
     - pass
   * - IR maps of both levels
     - pass, no hot spot, 0.711% / 0.685% through both levels
   * - views check, ``fcm_partition`` and ``horst_fcm``
     - pass, 0 items failed at each level
   * - flat timing and skew
     - pass, setup +0.860 ns, hold +0.051 ns, shift +24.174 / +0.090 ns, skew 0.269 / 0.187 ns
   * - scan shift simulation
     - SCAN PASS, 8 chains and 4,013 flops (partition), 9 chains and 19,086 flops (top)
   * - reset simulation, patched RTL, its netlist and the layout netlists, seeds 1 to 3
     - RESET PASS in all nine runs
   * - the ECO's test-mode run
     - BENCH FAIL through the wait limit on the released RTL, as it must; BENCH PASS on the patched RTL, its netlist and the ECO's layout netlist
   * - the simulations' and the checks' bad inputs, mutant shadow simulation on the frozen and on the ECO's design
     - every bad input fails as it must, 11 of 11 shadow cases on each design and 78 of 78 check cases as expected

The command ended with no failed step. So at version 1.3 the partition is signed off, and the top is not: its sign-off, before and after the ECO, is OPEN on the command's own undecided mutant analysis, and its release run fails on that item.

The landing check, ``.ci/run`` from a clean clone with an empty HOME, passed at commit 165eb88, with the ECO's bench added, in 14 min 47 s beside clean-8 (run ``ci-11``), and at commit 64e117b, after the release records, in 14 min 49 s (run ``ci-12``), and at commit e533065, after the shared recipes, in 15 min 25 s (run ``ci-13``).
