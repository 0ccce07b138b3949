Releases
========

Each release is one commit whose layout of both levels was rebuilt by ``make signoff`` from a clean clone with an empty HOME, followed by ``signoff run --release`` on each level. The partition is signed off from version 1.0 on. The top has stayed at SIGNOFF OPEN on its ``tool:`` mutant row in every release, so its release run fails on that row alone.

.. list-table::
   :header-rows: 1

   * - Version
     - Commit
     - Layout
     - What it changed
     - Record
   * - 1.0
     - f670632
     - both levels of run ``route-3``
     - the first release of both levels
     - ``release_1.rst``
   * - 1.1
     - ee883f5
     - both levels of run ``route-4``
     - a buffer at every switching port of the top at its pin, so that the top's timing views agree with sign-off, and layout stages that estimate wires with values fitted to route-3's sign-off extraction, so that the flow's slack after routing is within 0.04 ns of sign-off's at both levels (``route4.rst``)
     - ``release_1_1.rst``
   * - 1.2
     - ae2975c
     - partition of ``route-4``, top of ``route-5``
     - the top's clock balanced at each partition's ``clk`` pin at the slow and the fast corner, in the clock tree stage on wire estimates that foretell sign-off's extraction and again in the ECO on the routed layout's extraction: skew through the hierarchy from 0.569 to 0.269 ns, every partition's registers within 0.023 ns of the top's on the mean, and the ECO's hold buffers from 355 to 18 (``route5.rst``)
     - ``release_1_2.rst``
   * - 1.3
     - 0cbf0b4
     - partition of ``route-4``, top of ``route-5`` with the functional ECO of run ``eco-1``
     - an APB access in test mode right after ``rst_n`` completes instead of hanging, by a metal-only ECO on route-5's routed top (``eco_1.rst``)
     - ``release_1_3.rst``
   * - 1.4
     - f4bacfd
     - release 1.3 unchanged; the 125 MHz grade of run ``grade-7`` (partition of commit 39ce112, top of commit c287e41)
     - a 125 MHz grade with ``clk`` at 8.0 ns, a drop-in for release 1.3, synthesized with the ECO's RTL patch in its netlist (``grade_125.rst``)
     - ``release_1_4.rst``

Clean runs of ``make signoff``
------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Record
   * - clean-4
     - ee883f5 (version 1.1)
     - both levels identical to route-4, partition SIGNOFF PASS, top SIGNOFF OPEN on its ``tool:`` row, no failed step
     - ``clean_4.txt``
   * - clean-5
     - 71f9d09 (the 1.1 release record)
     - the same as clean-4
     - ``clean_5.txt``
   * - clean-6
     - b4b0578
     - stopped within ten minutes, with nothing failed, when the ECO fix of route-5 came (``release_1_2.rst``)
     -
   * - clean-7
     - ae2975c (version 1.2)
     - both levels with the same DEF as the working build, partition SIGNOFF PASS, top SIGNOFF OPEN on its ``tool:`` row, no failed step
     - ``clean_7.txt``
   * - clean-8
     - 0cbf0b4 (version 1.3)
     - both levels and the top's ECO with the same DEF as the working build, partition SIGNOFF PASS, top SIGNOFF OPEN before and after the ECO on its ``tool:`` row, no failed step
     - ``clean_8.txt``

Earlier weaknesses that later releases removed
----------------------------------------------

- Release 1.0's top views were 0.10 to 0.16 ns beyond the views check's allowance on two scan inputs (route-3); 1.1 passes the views check at every corner.
- Release 1.0's flow read the top's setup 0.28 ns optimistic against sign-off after routing (route-3); from 1.1 on the flow is within 0.04 ns at the top and 0.01 ns in the partition.
- Release 1.1's partitions' registers were up to 0.281 ns later than the top's on the mean (route-4); 1.2 brings them within 0.023 ns.
- Releases 1.0 to 1.2 hang an APB access in test mode whose request rises before the first ``clk`` edge after ``rst_n`` rises; 1.3 completes it.
- Releases 1.0 to 1.3 place the sequencer's logic about 700 um west of the plan's centre; the 125 MHz grade of 1.4 places it there (x = 3,562 um against 3,570 um).
