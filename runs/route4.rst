Fourth route of both levels
===========================

Run ``route-4`` lays out both levels again on the frozen RTL (commit 5f023ff) and on the partition's new layout, for two reasons. The top's Liberty views were up to 0.16 ns more pessimistic than sign-off at two scan inputs, and the layout stages timed on the platform's stock wire values, which passed the sequencer's cycle-4 path at 0.80 ns where sign-off gave 0.39 ns. Both levels are the layout of commit f09e088. The log lines are kept in ``tools/excerpts/route4.txt``.

Port buffers at the top
-----------------------

Placement buffered every port, but the placer then pulled each buffer towards its loads. On route-3 the scan inputs at the north-west drove up to 2 mm of wire to their first cell. Sign-off drives that wire from the port's driving cell, while the top's timing view takes it inside the arc, so the views check failed at ``scan_in[6]`` and ``scan_in[5]``.

A step of the resize stage (``flow/horst_fcm/port_buffers.tcl``, commit b6b4c02) now finds the ports by query, every input but the clocks and every output. It moves each buffer that port buffering left alone on a port's net back to the pin, just inside the core, and adds a buffer where a port has none, such as an input that drives an inverter. Each port buffer is an sg13g2_buf_4 and is kept from later repairs. ``paddr[0]`` and ``paddr[1]`` drive nothing and get no buffer. On route-4 all 460 buffers came from port buffering and were moved. The router's repairs then buffer the long nets behind them.

.. list-table:: The five ports with the longest reach to their first cell, ``scripts/port_wires.py`` on the final DEF (routed wire of the port's net in brackets)
   :header-rows: 1

   * - route-3 (commit a24f12b)
     - route-4
   * - ``scan_in[5]``, 2,022 um to rebuffer2153 (2,058 um)
     - ``unload_data[32]``, 43.9 um to output2111 (42.4 um)
   * - ``scan_in[6]``, 1,799 um to rebuffer2154 (1,799 um)
     - ``unload_data[43]``, 39.5 um to output2123 (38.9 um)
   * - ``scan_in[4]``, 1,235 um to rebuffer2152 (1,235 um)
     - ``unload_data[49]``, 39.5 um to output2129 (39.1 um)
   * - ``scan_in[3]``, 1,232 um to rebuffer2151 (1,232 um)
     - ``unload_data[42]``, 38.1 um to output2122 (38.7 um)
   * - ``scan_in[7]``, 1,175 um to load_slew5413 (1,175 um)
     - ``unload_data[25]``, 37.6 um to output2103 (37.3 um)

The earlier records gave 1.77 mm for ``scan_in[6]``, which was the distance along x alone. The port wire check holds every judged port to a buffer within 50 um of its pin. On route-3 it fails 17 ports on reach and 145 on the first cell, most of them ``compare_record`` inputs whose first cell was a hold delay cell. On route-4 it passes.

Wire values of the layout stages
--------------------------------

The stock values give every via 2 ohm where sign-off takes the LEF's 20 ohm, put 1.4 to 5.7 times the extracted resistance on the layers, and give Metal5 less than half of its extracted capacitance at the top. ``scripts/derive_rc.py`` fitted each routing layer's resistance and capacitance per micron, and each via layer's resistance per cut, to route-3's sign-off extraction at each corner, and wrote them with the figures that they rest on into ``flow/LEVEL/layer_rc.tcl`` (``runs/rc_correlation.rst``). Both levels' settings name the file in ``LAYER_PARASITICS_FILE``, so placement, the clock tree, repair after global routing and the project's timing, clock and view reports all estimate wires with it, each corner at its own capacitance. Detailed placement, which repairs nothing, sources the platform's file itself.

The final report extracts the routed layout once for both corners and leaves the scan enable free, as the layout stages do. A hook after it (``flow/common/final_corners.tcl``) times the layout again as sign-off times the main mode, with each corner's capacitance scaled by 1.12 or 0.88 and the scan enable held. The ECO stage reads its parasitics through the same script.

Flow against sign-off
---------------------

The table gives the worst setup slack at the slow corner and the worst hold slack at the fast corner of the main mode. The flow's figures at global route come from the estimates of each run's wire values, and after detailed routing from an extraction of the routed layout. On route-3 that extraction was read at nominal capacitance at both corners, as the flow's reports did then, and on route-4 at sign-off's scaled capacitance. The path is named where it differs from sign-off's worst.

.. list-table:: Worst slack in ns of the main mode, setup at slow_1p08V_125C and hold at fast_1p32V_m40C
   :header-rows: 1

   * - Level and check
     - route-3, flow at global route
     - route-3, flow after routing
     - route-3, sign-off
     - route-4, flow at global route
     - route-4, flow after routing
     - route-4, sign-off
   * - partition setup
     - 0.569
     - 0.618
     - 0.542
     - 0.586
     - 0.676
     - 0.684
   * - partition hold
     - 0.100 (an SRAM's ``A_DIN[51]``)
     - 0.064 (``u_regs.reg_write_q``)
     - 0.042 (the even SRAM's inputs)
     - 0.077
     - 0.068
     - 0.064
   * - top setup
     - 1.070
     - 1.074 after the ECO (0.795 before it)
     - 0.792
     - 0.901
     - 1.000, before and after the ECO
     - 0.963
   * - top hold
     - 0.062 (a vector SRAM's ``A_DIN[7]``)
     - 0.101 after the ECO (``u_apb_bridge.access_address[6]``)
     - 0.076 (an unload FIFO word)
     - 0.037 (``u_regs.partition_word[82]``, scan data)
     - 0.056 after the ECO (0.037 before it)
     - 0.053

The worst setup path is the same at every step of each run: the tag clock gate of a pin's first-fail slot, from ``rst_n``, in the partition, the sequencer's ``level[0]`` on route-3 and the read path of the even vector SRAM on route-4 at the top. The worst hold of route-4 after routing and at sign-off is the same input of an SRAM at each level. Sign-off times the top on the partition's Liberty views, as the flow does.

On route-3 the top's flow passed the sequencer's ``level[0]`` path at 1.07 ns at global route and again after its ECO, where sign-off gave 0.79 ns, a gap of 0.28 ns. On route-4 the flow after routing is within 0.01 ns of sign-off's setup and hold in the partition, and within 0.04 ns of its setup and 0.003 ns of its hold at the top. At global route the flow reads the top's setup 0.06 ns and the partition's 0.10 ns below sign-off, since the estimates of short nets run long (Wire values fitted to route-3's sign-off extraction). The top's route-4 setup rose from 0.79 to 0.96 ns, because the repairs before the ECO now see the long wires as sign-off does.

What the ECO stage still changes
--------------------------------

The ECO stage on the top's routed database stays, for hold into the partitions. With sign-off's scaled capacitance it found no setup path under its 0.6 ns margin, where on route-3 it repaired 9 endpoints from 0.391 ns. It repairs hold against an uncertainty of 0.21 ns at the partitions' ``clk`` pins, under which the routed layout starts at -0.089 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - setup, flow at sign-off's capacitance, before and after
     - 0.391 and 1.074 ns (after at nominal capacitance)
     - 1.000 and 1.000 ns
   * - hold, flow at sign-off's capacitance, before and after
     - -0.084 ns (with the partitions' uncertainty) and 0.101 ns
     - 0.037 ns (-0.089 ns with the partitions' uncertainty) and 0.056 ns
   * - cells resized
     - 73
     - 100
   * - hold buffers added
     - 122
     - 355
   * - endpoints under the hold margin
     - 128
     - 226

The new values put more capacitance on the top's long wires, so the tree and the repairs before the ECO leave hold into the partitions thinner than on route-3, and the ECO adds more delay there.

Limits before and after
-----------------------

Every limit of the specification that the layout moves holds on both runs. Flat timing reads both levels' sign-off netlists and parasitics together (``runs/horst_fcm/flat_signoff_route3.txt``, ``runs/horst_fcm/flat_signoff_route4.txt``), and the port paths come from a session that reads each top's final layout as ``flow/common/report_timing.tcl`` does (extraction scaled per corner, the main mode's constraints) and asks for the worst path from any input and to any output. That session's script was written for this record and is not in the repository, so these four figures are not rebuilt by a committed command.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - route-3
     - route-4
   * - setup, ``func``, slow_1p08V_125C
     - at least 0
     - partition +0.542, top +0.792, flat +0.786 ns
     - partition +0.684, top +0.963, flat +0.860 ns
   * - hold, ``func``, fast_1p32V_m40C
     - at least 0
     - partition +0.042, top +0.076, flat +0.042 ns
     - partition +0.064, top +0.053, flat +0.053 ns
   * - setup, ``shift``, slow_1p08V_125C
     - at least 0
     - partition +26.532, top +23.717, flat +23.681 ns
     - partition +26.674, top +24.255, flat +24.058 ns
   * - hold, ``shift``, fast_1p32V_m40C
     - at least 0
     - partition +0.067, top +0.076, flat +0.076 ns
     - partition +0.080, top +0.073, flat +0.089 ns
   * - skew of the ``clk`` registers through the hierarchy, flat
     - at most 0.7 ns
     - 0.289 ns slow, 0.154 ns fast
     - 0.569 ns slow, 0.272 ns fast
   * - top port paths, setup and hold
     - at least 0
     - from inputs +1.135 and +0.096 ns, to outputs +1.642 and +0.141 ns
     - from inputs +1.156 and +0.073 ns, to outputs +1.634 and +0.159 ns
   * - paths through the partitions' ports, flat, setup and hold
     - at least 0
     - +1.923 and +0.123 ns
     - +1.960 and +0.184 ns
   * - static drop through both levels at 1.25 times the power-virus power, VDD and VSS
     - at most 2%
     - 0.690% and 0.684%
     - 0.712% and 0.687%
   * - TopMetal2 spacing of wide lines (TM2.bR)
     - at least 5 um
     - 5.000 um
     - 5.000 um

Skew through the hierarchy
--------------------------

The skew through the hierarchy grew from 0.289 to 0.569 ns at the slow corner, within its limit of 0.7 ns. On route-4 the partitions' registers arrive 0.15 to 0.28 ns after the top's on the mean. The top's clock tree script delays each partition's ``clk`` pin with buffers until it arrives one partition insertion delay before the mean arrival at the top's registers, both as the tree stage estimates them. With the new values that estimate put the top's mean at 2.11 ns, where flat timing of the routed layout gives 1.89 ns, while the partitions' pins were estimated within 0.1 ns. The top's registers hang on many short leaf nets, whose global-route estimates run long (Wire values fitted to route-3's sign-off extraction), so each pin got one delay buffer that the routed layout does not need. On route-3 the stock values read the leaves and the pins alike about 0.1 ns short, and the two cancelled. A balance against routed parasitics, in the ECO stage, where the delay buffers can be taken out again, would remove the cause. It is listed among the weaknesses.

The partition's layout
----------------------

The partition's layout changed under its new values, so it was signed off again with the kit's extra rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-3
     - route-4
   * - verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, DRC with the extra rules clean (51 min in all)
   * - setup, hold
     - +0.542 ns, +0.042 ns
     - +0.684 ns, +0.064 ns
   * - power
     - 21.315 mW
     - 21.595 mW
   * - cell area
     - 362,080 um2
     - 361,782 um2
   * - wire
     - 1.029 m
     - 1.044 m

The excerpt is ``runs/fcm_partition/signoff_route4.txt`` and its figures are recorded in ``runs/signoff.csv``.

The top's sign-off and views
----------------------------

The top's whole sign-off run on route-4 says SIGNOFF OPEN with 29 checks passed, DRC without the extra rules and LVS among them, and ``mutants`` open on its ``tool:`` row at 25 of 30 caught, as on route-3. Its setup is +0.963 ns, hold +0.053 ns and power 98.002 mW (``runs/horst_fcm/signoff_route4.txt``, figures recorded). The views check passed every item of both levels at all three corners. The top's largest setup gap is -0.007 ns at ``presetn`` (16% of the allowance), where route-3 had +0.162 ns at ``scan_in[6]``, and its largest clock-to-output gap is +0.010 ns.

Runs along the way
------------------

Run ``pb-1`` tried the port buffer step, the final report's hook and the ECO's new parasitics script in the working build, with a level file that sourced the platform's stock wire values. The partition came out with the same DEF as route-3, and the top's 460 port buffers stood within 44 um of their pins. Its layout was not kept. Run ``route-4 (quick)`` ran the sign-off command's parasitics, slack, clocks, electrical and sdc checks on both levels of the first build of route-4, with its own output folders, and the views check against them. Both views checks passed at every corner, and the slacks were those of the whole runs above, which were started after it.

Not checked
-----------

On route-3 the flow's figures after routing come from the project's timing report of that time, which read the extraction at nominal capacitance at both corners. The same report with each corner's capacitance scaled, as on route-4, gives route-3's top +0.775 ns of setup and +0.079 ns of hold after its ECO, against sign-off's +0.792 and +0.076 ns. On route-4 the figures after routing are the final report's hook, and on both runs those at global route come from the project's timing report on the saved stage. The typical corner was not compared, because the flow's sessions hold only the slow and fast corners. The partitions' own ports are not held to the port wire check, since their wires lie inside the partition's timing views, which the views check compares with sign-off. On the partition of route-4 the check finds 175 of 266 ports farther than 50 um from their first cell, the farthest ``scan_in[0]`` at 858 um.
