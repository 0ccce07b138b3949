Wire values fitted to route-3's sign-off extraction
===================================================

At the top level the platform's stock wire values (``setRC.tcl``) passed a long path at 0.80 ns of slack that sign-off timed at 0.39 ns. The layout stages now have per-corner wire values fitted to the sign-off extraction of run ``route-3``, in ``flow/horst_fcm/layer_rc.tcl`` and ``flow/fcm_partition/layer_rc.tcl`` (commit 20cac2f, header reworded in a later commit). Both levels' settings name them in ``LAYER_PARASITICS_FILE`` from commit bba99c1 on, and run ``route-4`` is the first layout made with them (``runs/route4.rst``).

Fit
---

``scripts/derive_rc.py`` read each level's final DEF and its three sign-off SPEFs from a copy of route-3's build folder, and was run as ``python3 scripts/derive_rc.py LEVEL --run-dir RUN --run-name "route-3 (commit a24f12b)" --output flow/LEVEL/layer_rc.tcl``, where ``RUN`` holds ``LEVEL/final/`` and ``signoff/LEVEL/parasitics/``. It fits each signal net's total resistance to its routed length per layer and its cuts per via layer, and its total capacitance to its length per layer. The fit rests on 12,426 signal nets and 1,972 mm of wire at the top and on 14,941 nets and 912 mm in the partition. Resistance fits to 0.2 % (top) and 0.6 % (partition) rms per net, weighted by length. Capacitance fits to 32.6 % and 19.1 %, because coupling differs from net to net. Sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one through the SPEF's ``C_UNIT`` line, and leaves resistance unscaled, so the fitted resistance is the same at all corners.

The stock file folds the via resistance into the layers. It gives each cut 2 ohm where sign-off uses 20 ohm, and its layer resistance is 1.4 to 5.7 times what sign-off extracts. Its Metal5 capacitance is less than half of sign-off's at the top, where Metal5 carries 899 mm of the signal wire.

.. list-table:: Fitted values against the stock ones, resistance in ohm/um (vias in ohm a cut) and capacitance at typ in fF/um
   :header-rows: 1

   * - Layer
     - Stock R
     - Fitted R, top
     - Stock C
     - Fitted C, top
     - Fitted C, partition
   * - Metal2
     - 2.535
     - 0.443
     - 0.169
     - 0.134
     - 0.131
   * - Metal3
     - 1.543
     - 0.441
     - 0.183
     - 0.181
     - 0.154
   * - Metal4
     - 0.631
     - 0.440
     - 0.166
     - 0.139
     - 0.132
   * - Metal5
     - 0.684
     - 0.440
     - 0.086
     - 0.182
     - 0.132
   * - Via1 to Via4
     - 2.0
     - 20.0 to 20.1
     -
     -
     -

Both files were sourced in a session with the corners ``slow`` and ``fast`` and in single-corner sessions under ``RC_CORNER`` set to ``slow``, ``typ`` and ``fast``. In each, ``report_layer_rc -corner`` showed that corner's values, for example top-level Metal5 at 2.04e-04 pF/um for slow and 1.60e-04 for fast. Without ``RC_CORNER``, or with an unknown value, the single-corner session stopped with an error.

Correlation
-----------

``scripts/rc_correlation.py`` estimated each level's ``5_1_grt.odb`` from its global routes, once with the stock file and once with the new one, and compared each net's total capacitance and resistance with the sign-off SPEF of the same corner (commit ab5d2e3). It was run as ``python3 scripts/rc_correlation.py --run-dir RUN --work-dir WORK`` on the same copy, with ``LAYOUT_TOOL`` naming the place-and-route tool, in 28 s. Of the top's 13,114 sign-off nets, 12,992 are in the estimates. The other nets were added or renamed by repairs after global routing. All 15,906 partition nets match.

.. list-table:: Ratio of estimate to sign-off at the slow corner, median with the 10th to 90th percentile, and the ratio of the summed values
   :header-rows: 1

   * - Level, value, nets
     - Stock
     - New
   * - top C, all 12,992
     - 0.967 (0.656 to 1.320), sum 0.804
     - 1.288 (0.869 to 2.329), sum 1.075
   * - top C, 1,314 of 500 um and more
     - 0.738 (0.528 to 1.073), sum 0.773
     - 0.966 (0.794 to 1.715), sum 1.030
   * - top R, all 12,992
     - 0.543 (0.256 to 1.291), sum 0.799
     - 1.340 (0.878 to 1.950), sum 1.176
   * - top R, 1,314 of 500 um and more
     - 1.187 (0.814 to 1.953), sum 1.268
     - 0.981 (0.683 to 1.205), sum 0.904
   * - partition C, all 15,906
     - 1.013 (0.758 to 1.296), sum 0.907
     - 1.376 (0.971 to 2.564), sum 1.191
   * - partition C, 205 of 500 um and more
     - 0.721 (0.551 to 0.936), sum 0.721
     - 1.009 (0.774 to 1.172), sum 0.970
   * - partition R, all 15,906
     - 0.443 (0.249 to 0.861), sum 0.509
     - 1.446 (1.029 to 2.028), sum 1.375
   * - partition R, 205 of 500 um and more
     - 0.819 (0.621 to 1.354), sum 0.861
     - 1.106 (0.935 to 1.251), sum 1.092

On nets of 500 um and more the new values bring the median capacitance from 0.74 to 0.97 of sign-off's at the top and from 0.72 to 1.01 in the partition. The stock file's 26 % shortfall on long nets is in line with the slack that the top lost at sign-off, though no path was timed here. At the fast corner the stock file gives the same capacitance as at slow, so its long-net median there is 0.939 at the top, against 0.966 with the new values.

Over all nets the new values read high, with a median of 1.29 for capacitance and 1.34 for resistance at the top. Most nets are short, and the likely cause is that the global routes of short nets run from cell to cell through the centres of their routing tiles and so are longer than their detailed routes. The fit takes lengths and cuts from the detailed routes and does not cover that.

The 15 longest matched nets of the top at the slow corner, from the script's output::

   net                                              um C sign-off  C stock    C new R sign-off  R stock    R new
   clknet_2_0_0_clk                               3774      493.2    669.6    746.8       2565     4307     2737
   clknet_3_1__f_clk                              2741      373.2    407.9    563.8       1829     2528     2360
   _02505_                                        2080      475.4    359.0    398.8       2846     2439     1795
   net3125                                        2069      266.0    288.1    391.4       1574     2940     1555
   scan_in[5]                                     2057      245.1    304.1    402.4       1167     3488     1105
   _02494_                                        1922      488.6    395.6    367.4       2977     2706     1447
   net2388                                        1921      391.8    297.6    369.5       1329     1735     1111
   net3593                                        1900      422.7    383.2    373.9       2465     2875     1409
   net3002                                        1882      213.9    247.1    371.3       1310     2680     1399
   clknet_3_0__f_clk                              1864      268.6    294.0    384.2       1202     1800     1369
   scan_in[6]                                     1798      260.7    277.8    364.2        992     2894      897
   net5790                                        1791      226.1    230.3    349.7       1330     2767     1351
   net2283                                        1768      457.9    311.4    346.7       2105     2050     1197
   net2279                                        1768      469.1    369.3    346.4       1984     2421     1078
   net3080                                        1752      274.0    161.5    347.9       1515     1455     1473

Capacitance is in fF and resistance in ohm. On single long nets sign-off ranges from 0.11 to 0.25 fF/um with the neighbours, and no per-layer value follows that.

Not checked
-----------

This record compares wires, not paths. The flow's slack with the new values against sign-off's is in the record of run ``route-4``. The typical corner was not correlated, because the flow's sessions define only slow and fast. The layer values come from signal nets, but global-route estimates apply them to the clock tree too. The tree's nets are routed with the wider spacing of ``CTS_NDR_0``, so the estimates give the three clock nets in the table 43 % to 51 % more capacitance than sign-off. The ``-clock`` wire pair (0.124 fF/um at typ at the top, from the 688 nets that the DEF marks ``USE CLOCK``) applies only to placement estimates, and was not correlated.

Route-5
-------

Run ``route-5`` estimates the top's wires from the clock tree stage on by the router's forecast of extraction, after finding that the level's values read clock nets at 1.27 times sign-off's capacitance after the tree and 1.44 times after global routing. The script now compares that forecast too, and the clock and signal nets apart after the tree and after global routing (commit 1917fed); its figures on route-5 are in ``runs/route5.rst``, Wire correlation on route-5.
