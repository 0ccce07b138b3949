Views of the third route
========================

The views check (Checks, Hand-off views) held the hand-off views of both levels of run ``route-3`` to that layout and to its sign-off. The partition is the layout of commit d112814 and the top the layout of commit a24f12b. Each level was checked against the output folder of its own sign-off run of ``route-3`` (``python3 scripts/check_views.py LEVEL --signoff build/signoff/LEVEL --threads 2``). The partition passed every item. The top failed on 3 items.

Result
------

The partition's LEF of 270 pins and 314 rectangles agreed with its GDS, and its obstructions on Metal1 to TopMetal1 covered every metal shape of the GDS. Every session gave sign-off's worst setup slack, +0.542 ns in ``func`` at the slow corner, and every clock-to-output and setup arc lay within the allowance, at most 52% of it::

   pass  session slow func: worst setup slack 0.542 ns, sign-off 0.542 ns
   pass  liberty fast clock-to-output: 136 ports, largest gap +0.022 ns at reg_rdata[18], at most 52% of the allowance, 0 beyond it
   views check: pass, 0 items failed

The top's LEF of 466 pins and 1,066 rectangles agreed with its GDS, and its obstructions on Metal1 to TopMetal2 covered every metal shape of the GDS. Every session gave sign-off's worst setup slack, +0.792 ns in ``func`` at the slow corner, and every clock-to-output arc lay within the allowance. The setup arcs of ``scan_in[6]`` at every corner and of ``scan_in[5]`` at the fast corner did not. Sign-off's figure of both ports comes from ``shift`` mode, and the views are 0.10 to 0.16 ns more pessimistic than sign-off there, 101 to 120% of the check's allowance::

   FAIL  liberty slow setup: 349 ports, largest gap +0.162 ns at scan_in[6], at most 101% of the allowance, 1 beyond it
         scan_in[6]: view -1.256 ns, sign-off -1.418 ns (shift), 0.160 ns allowed
   FAIL  liberty typ setup: 349 ports, largest gap +0.128 ns at scan_in[6], at most 114% of the allowance, 1 beyond it
         scan_in[6]: view -0.854 ns, sign-off -0.982 ns (shift), 0.112 ns allowed
   FAIL  liberty fast setup: 349 ports, largest gap +0.102 ns at scan_in[6], at most 120% of the allowance, 2 beyond it
         scan_in[5]: view -0.601 ns, sign-off -0.689 ns (shift), 0.086 ns allowed
         scan_in[6]: view -0.628 ns, sign-off -0.730 ns (shift), 0.084 ns allowed
   views check: FAIL, 3 items failed

.. list-table:: Largest gap of every view, view less sign-off, in ns
   :header-rows: 1

   * - Level and figure
     - slow
     - typical
     - fast
   * - ``fcm_partition`` clock-to-output, times 1.05 (136 outputs)
     - +0.033
     - +0.027
     - +0.022
   * - ``fcm_partition`` setup (129 inputs)
     - -0.027
     - -0.024
     - -0.020
   * - ``horst_fcm`` clock-to-output, times 1.05 (109 outputs)
     - +0.035
     - +0.029
     - +0.025
   * - ``horst_fcm`` setup (349 inputs)
     - +0.162, fails
     - +0.128, fails
     - +0.102, fails

.. list-table:: Worst setup slack of each session, equal to sign-off's, in ns
   :header-rows: 1

   * - Level and mode
     - slow
     - typical
     - fast
   * - ``fcm_partition``, ``func``
     - 0.542
     - 1.552
     - 1.816
   * - ``fcm_partition``, ``shift``
     - 26.532
     - 27.760
     - 28.471
   * - ``horst_fcm``, ``func``
     - 0.792
     - 2.294
     - 2.869
   * - ``horst_fcm``, ``shift``
     - 23.717
     - 26.085
     - 27.406

As in run ``views-1``, ``scan_en`` and ``test_mode`` of both levels and the top's unread ``paddr[1:0]`` have no path that sign-off's modes time to a clock edge, and were not compared.

Not checked
-----------

- The top's views of ``route-3`` have not passed the views check. The three failed items are open.
- The views check compares the late clock-to-output and setup arcs at the slews and loads of sign-off's worst path of each port. Hold arcs, the clock tree paths, pulse widths and the early tables are not compared.
