Hand-off views of both levels
=============================

Run ``views-1`` built every hand-off view of both levels with ``make NUM_CORES=3`` from an empty build folder at commit d032800, ran sign-off's timing check on each level's layout (``signoff run signoff/LEVEL.toml --only timing -j 3 --out build/signoff/LEVEL.timing``) and held the views to that layout with ``make check-views``. The make took 186 s for both levels. The partition came out identical to its ``route-2`` (the same final DEF). The top did not, for the reason below.

Cause and fix
-------------

Each Liberty view used to be timed on the flow's last extraction, ``6_final.spef``, which the router writes at nominal RC. Sign-off times the slow corner at 1.12 times the extracted capacitance and the fast one at 0.88 times, so the slow view was optimistic. On the partition's ``route-2`` the slow view gave ``level_flag[0]`` a clock-to-output of 1.705 ns against 1.818 ns from the same layout at the slow corner's RC (both at a clock slew of 0.143 ns and 20 fF). The router's own extraction also differs from OpenROAD's, which sign-off uses: scaled by 1.12 it still gave 1.766 ns.

The views now read the SPEF of their own corner, extracted once in OpenROAD with the kit's nominal rules and scaled as sign-off scales it (commits 3da69f0 and 20ab6fc). The three SPEF files are equal to sign-off's but for the date line, and they are hand-off views of their own. The top is synthesized and its clock tree balanced on the partition's views, so the top of ``views-1`` has a layout other than ``route-2``'s.

The views check (commit d032800, Checks, Hand-off views) judged both levels. All items passed (``runs/fcm_partition/views_check_views1.txt``, ``runs/horst_fcm/views_check_views1.txt``)::

   pass  lef pins: 466 pins, 1066 rectangles, 0 without their GDS shape, 0 without their label
   pass  obstruction TopMetal2: 1 rectangles, 0.000 um2 of the GDS's shapes outside them
   pass  session slow func: worst setup slack 0.656 ns, sign-off 0.656 ns
   pass  liberty slow clock-to-output: 109 ports, largest gap +0.039 ns at prdata[8], at most 53% of the allowance, 0 beyond it
   pass  liberty fast setup: 349 ports, largest gap +0.034 ns at scan_in[5], at most 69% of the allowance, 0 beyond it

.. list-table:: The views check at the slow corner, partition
   :header-rows: 1

   * - Slow view timed on
     - Clock-to-output, largest gap
     - Outputs beyond the tolerance
     - Setup, largest gap
   * - the router's nominal extraction (before)
     - -0.126 ns at ``scan_out[1]``
     - 10 of 136, fails
     - +0.060 ns at ``scan_in[0]``, passes
   * - the slow corner's own SPEF (``views-1``)
     - +0.041 ns at ``reg_rdata[24]``
     - 0 of 136, passes
     - -0.035 ns at ``compare_record[35]``, passes

.. list-table:: Largest gap of every view, view less sign-off, in ns
   :header-rows: 1

   * - Level and figure
     - slow
     - typical
     - fast
   * - ``fcm_partition`` clock-to-output, times 1.05 (136 outputs)
     - +0.041
     - +0.036
     - +0.028
   * - ``fcm_partition`` setup (129 inputs)
     - -0.035
     - -0.031
     - -0.025
   * - ``horst_fcm`` clock-to-output, times 1.05 (109 outputs)
     - +0.039
     - +0.032
     - +0.028
   * - ``horst_fcm`` setup (349 inputs)
     - +0.050
     - +0.042
     - +0.034

The LEFs' pins (270 and 466, 314 and 1,066 rectangles) are the GDS's pin shapes and labels, and their obstructions, the whole outline on Metal1 to TopMetal1 in the partition and to TopMetal2 at the top, cover every metal shape of the GDS. The fast views carry the estimate note in their headers, because the SRAMs' fast models are at -55 C. A query of sign-off's fast sessions in both modes found no path from an input port to an SRAM's pins or from an SRAM to an output port at either level.

The top on the new views
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - top ``route-2``
     - top ``views-1``
   * - setup, ``func``, slow (sign-off)
     - +0.587 ns
     - +0.656 ns
   * - hold, ``func``, fast (sign-off)
     - +0.071 ns
     - +0.010 ns
   * - hold, flat, fast
     - +0.014 ns
     - +0.010 ns
   * - hold through the partitions' ports, flat, fast
     - +0.014 ns (``u_part2``)
     - +0.048 ns (``u_part1``)
   * - ``clk`` skew over both levels, slow / fast
     - 0.434 / 0.338 ns
     - 0.428 / 0.225 ns
   * - partitions' mean arrival less the top's, slow
     - -0.200 to -0.056 ns
     - -0.151 to +0.100 ns

The worst hold of ``views-1`` lies inside the top, on a scan path from ``u_unload.g_fifo_word[11].word[14]`` to ``u_vector_history.record_vector[31]`` at the fast corner, the same in both modes and in flat timing (``runs/horst_fcm/flat_signoff_views1.txt``). Sign-off's timing check of the top passed its 8 checks (parasitics, electrical, slack, corners, clocks, constrained, exceptions, sdc).

Not checked
-----------

- The top of ``views-1`` went through sign-off's timing check and flat timing only. Its DRC, LVS, power, drop, logic and function checks were not run, so the figures of ``route-2`` in the README stand for the top until a whole run of the final build replaces them.
- The views check compares the late clock-to-output and setup arcs at the slews and loads of sign-off's worst path of each port. Hold arcs, the clock tree paths, pulse widths and the early tables are not compared, nor ``scan_en``, ``test_mode`` and the top's unread ``paddr[1:0]``, which no mode times to a clock edge.
- The top's worst hold, +0.010 ns, is thin. It is the top's own register-to-register path and does not pass a partition.
