Release 1.4
===========

Version 1.4 of HORST-FCM is release 1.3 unchanged plus the 125 MHz grade of the same block (``runs/grade_125.rst``). Release 1.3's RTL, testbench, scripts, constraints and ECO are as they were at commit 0cbf0b4, and ``make`` builds them into the same folders. The grade's layout is run ``grade-7``: the partition of commit 39ce112 and the top of commit c287e41. Its files stand beside release 1.3's, in ``flow/LEVEL_125``, ``constraints/LEVEL_125_*.sdc``, ``designs/LEVEL_125.json`` and ``signoff/LEVEL_125.toml``.

Release runs
------------

The grade's release runs were made in the working build, on the layouts that the grade's sign-off runs so125-part and so125-top had read.

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Verdict
     - Excerpt
   * - ``fcm_partition_125``
     - ``signoff run signoff/fcm_partition_125.toml --release -j 4`` (run ``release-5``, commit 7f07f02)
     - SIGNOFF PASS, 30 checks passed, DRC with the kit's extra rules and ``record`` (20 of 20) among them
     - ``runs/fcm_partition/release_grade125.txt``
   * - ``horst_fcm_125``
     - ``signoff run signoff/horst_fcm_125.toml --release -j 3`` (run ``release-6``, commit f4bacfd)
     - SIGNOFF FAIL, 30 checks passed (DRC, LVS, ``levels``, ``goals`` and ``record`` among them), ``mutants`` failed (25 of 30)
     - ``runs/horst_fcm/release_grade125.txt``

A release admits no pending row, so the grade top's ``mutants`` row fails it as it fails release 1.3's top. The grade's top is not released as signed off.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2715 s
   FAIL  mutants      1 of 2 items passed, 3045 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF FAIL horst_fcm_125 (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

One command from a clean checkout
---------------------------------

``make signoff NUM_CORES=6`` in a clean clone of commit f4bacfd with an empty HOME (run ``clean-9``, ``runs/clean_9.txt``) ran both grades side by side, beside release-6 and ci-15. It rebuilt every layout byte for byte as the working build had them, apart from the dates: release 1.3's partition, its top before and after the functional ECO, and the grade's partition and top.

The grade's list of steps ran to its end in about 134 minutes. The partition said SIGNOFF PASS and the top SIGNOFF OPEN on its ``tool:`` mutant row alone (29 passed). Every own check passed but flat timing, which failed on the grade's two missed clock targets with the same figures as grade-7 (0.215 ns of fast skew, ``u_part1`` 0.058 ns early at the fast corner), so the list ended with one failed step. The drop-in check, the layout checks, port paths, both IR maps, both views checks, the scan shift and reset simulations and the mutant shadow simulation (11 of 11) passed.

Release 1.3's list rebuilt both levels and both ECO stages, and its partition said SIGNOFF PASS and its top before the ECO SIGNOFF OPEN on its ``tool:`` mutant row alone (29 passed). The ECO's top said SIGNOFF OPEN on its ``tool:`` mutant row alone (30 passed, the frozen check among them), which shows that row's cause again, and every own check on the ECO's layout passed, the ECO's test-mode runs, both mutant shadow simulations and the check faults (88 of 88) among them. Its list ended with no failed step. ``make signoff`` itself exits with an error, since the grade's list has one failed step. The whole run took 169 minutes.

Landing checks
--------------

``.ci/run`` from a clean clone with an empty HOME passed in 14 min 49 s at commit b5f29ae (run ``ci-14``) and in 16 min 14 s at commit 12e3520 (run ``ci-15``, beside clean-9 and release-6). It now also runs ``--only lock,design`` on both grade configurations.
