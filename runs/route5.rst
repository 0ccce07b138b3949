Fifth route of the top: the clock balanced on the arrivals that sign-off sees
===========================================================================

Run ``route-5`` lays out the top again, on the frozen RTL and on the partition of route-4, whose layout is unchanged (commit f09e088). It changes the layout only: the top's clock tree stage and ECO. The top is the layout of commit ae2975c. The router's log lines are kept in ``tools/excerpts/route5.txt``, the sign-off excerpt in ``runs/horst_fcm/signoff_route5.txt`` and the flat timing in ``runs/horst_fcm/flat_signoff_route5.txt``; those of the trial route-5d carry its name.

Why the partitions' clocks came late on route-4
-----------------------------------------------

On route-4 the partitions' registers arrived 0.15 to 0.28 ns after the top's at the slow corner, and the ECO added 355 hold buffers into the partitions. The arrivals below were read on route-4's databases in scratch timing sessions whose scripts are not committed: the tree stage's database on its own estimates, and the final database on sign-off's extraction, both with the committed functional constraints. Mean of the rising edge, midway between early and late, at the slow corner:

.. list-table:: Route-4, clock arrival at the slow corner (ns)
   :header-rows: 1

   * - Read on
     - top's registers, mean
     - ``u_part0/clk`` to ``u_part3/clk``
     - top's mean minus the pins' mean
   * - the tree stage's estimates (level's wire values)
     - 2.010
     - 1.138, 1.042, 1.051, 1.164
     - 0.911
   * - the tree stage's database on the router's forecast of extraction
     - 1.783
     - 0.986, 0.915, 0.936, 1.036
     - 0.815
   * - the routed layout on sign-off's extraction
     - 1.888
     - 1.113, 0.991, 1.025, 1.122
     - 0.825

On the level's wire values each stage of the tree read 11 to 17 ps slow, because the clock nets read 1.2 to 1.3 times their extracted capacitance. The router's placement estimate gives clock nets the signal wire value whatever the clock value says, the nets with the tree's non-default rule follow neither value, and the level's values were fitted to signal nets. The top's registers sit 8 to 10 stages deep and the partitions' pins 3 to 4, so the estimate put the top's registers 0.086 ns later against the pins than routed. The old clock tree script also took one buffer to add 0.13 ns at a pin, where an sg13g2_buf_4 there added 0.25 to 0.29 ns at the slow corner. So each pin got a buffer that the routed layout did not need. The router's forecast of extraction by the kit's rules read the difference within 0.010 ns at the slow corner, and within 0.03 ns for each pin at both corners.

At global routing the level's values read the clock nets at 1.44 times and the signal nets at 1.16 times sign-off's capacitance on route-5's routes, and the forecast at 0.95 and 0.98 (below). The gap of the flow at global routing has the same cause.

What changed
------------

- From the clock tree stage on, the top's wire estimates foretell extraction by the rules that the final extraction and sign-off use (``WIRE_ESTIMATE_RULES`` in ``flow/horst_fcm/config.mk``; the hook is in ``tools/``, commit a9946f9). The tree is built, balanced and repaired on them, and so is the repair after global routing. Placement is as before (route-5's placed DEF is route-4's, byte for byte), and so is the partition.
- The partition's clock report gives its registers' mean latency, late and early, at eight slews of its ``clk`` port at each corner (``CLOCK_REPORT_SLEWS``). The latency rises by 0.55 ns per ns of slew at the slow corner and 0.28 at the fast one, so a pin's slew counts.
- ``flow/horst_fcm/clock_balance.tcl`` holds the balance that both stages use: for each partition, found by query, how late its registers come against the top's registers of ``clk``, as late arrivals at the slow corner and early ones at the fast corner, each from the pin's arrival and slew and the partition's latency at that slew. The tree stage (``cts.tcl``) times each pin with no delay buffer and with one of five buffer sizes beside it and keeps the choice whose larger error of the two corners is smallest. The ECO (``eco.tcl``) times every pair of sizes of the cell that drives the pin and the one ahead of it, where that drives nothing else, on the routed layout's extraction, and keeps the best pair. Only sizes change there.
- The ECO times the routed layout on OpenROAD's extraction by the kit's rules, as sign-off and the hand-off views do (commit 15f6fba). The router's own extraction read the top's registers 0.083 ns earlier at the slow corner (late mean 1.995 against 2.078 ns) on the same layout.
- Hold into the partitions is repaired in the ECO against 0.14 ns of uncertainty at their ``clk`` pins: the constraints' 0.05 ns, 0.06 ns for the views and 0.03 ns for the ECO's extraction. Route-4 also held the flow's margin of 0.1 ns for estimated wires there (0.21 ns). The repair runs to a margin just under zero, since at 0 it also padded ends that already met.

Trials on the way, each from the same routed layout
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO's extraction, uncertainty, margin
     - ECO's hold repair
     - what it decided
   * - route-5a
     - router's own, 0.21 ns, 0
     - 256 failing ends, 299 buffers, from -0.085 ns
     - the margin for estimated wires is what the buffers bought: with 0.14 ns no end into the partitions failed, in a scratch session on the router's extraction at the fast corner (worst +0.004 ns), against 190 with 0.21 ns
   * - route-5b
     - router's own, 0.14 ns, 0
     - 26 failing ends, 241 buffers
     - the repair pads ends that meet; the margin goes just under zero
   * - route-5c
     - router's own, 0.14 ns, -0.001
     - 23 failing ends, 48 buffers
     - its sign-off was stopped after 8 minutes, before any check failed, when the ECO's top mean was seen to lie 0.08 ns under sign-off's; the ECO now reads OpenROAD's extraction. A first run of this trial let a variable of the balance overwrite the ECO's list of wired nets, so that no net was routed again; that was mended before the commit
   * - route-5d (commit 15f6fba)
     - OpenROAD's, 0.14 ns, -0.001
     - 6 failing ends, 18 buffers, from -0.007 ns
     - whole sign-off (SIGNOFF OPEN on its ``tool:`` row, record renewed) and flat timing: three partitions within 0.03 ns of the top's mean, ``u_part0`` +0.063 ns slow and +0.061 ns fast, since the resized cells' nets were routed afresh (below)
   * - route-5 (commit ae2975c)
     - as route-5d; nets whose cells were only resized keep their wires
     - as route-5d
     - kept

The message of commit 15f6fba says that the ECO's balance then foretold flat timing within 0.015 ns. On route-5d that held for three partitions, within 0.022 ns, but not for ``u_part0``, which was 0.069 ns later than foretold, until the wires of the resized cells were kept (commit ae2975c).

Route-5d's first whole sign-off, without ``--record``, failed on ``record`` alone, since the top's cell area had fallen 3.5% below route-4's recorded figure; the run with ``--record`` that followed renewed ``runs/signoff.csv``. A second run with ``--record`` into a folder of its own was stopped after a few minutes, with no check failed, once route-5d's ``u_part0`` was found late. Keeping the resized cells' wires was tried first in a scratch copy of the working build, whose ECO gave the same DEF that route-5 then gave in the working build and in clean-7; its flat timing, on extraction made as sign-off makes it, put every partition within 0.024 ns of the top's mean.

Moving the ECO's balance ahead of its incremental global routing was tried and gave the same layout byte for byte, so it was not kept.

Results against route-4
-----------------------

Flat timing of both levels on sign-off's outputs (``make flat``), and the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - route-4
     - route-5
   * - partitions' registers against the top's, mean, slow (ns)
     - within 0.05
     - +0.272, +0.150, +0.185, +0.281
     - -0.004, -0.011, +0.017, -0.023
   * - the same at fast (ns)
     - within 0.05
     - +0.154, +0.087, +0.117, +0.183
     - +0.011, +0.005, -0.005, -0.020
   * - skew through the hierarchy, slow and fast (limit 0.7 ns)
     - at most 0.30 and 0.20
     - 0.569, 0.272
     - 0.269, 0.187
   * - hold buffers after the tree, global routing and the ECO
     - ECO at most 122 (route-3)
     - 505, 141, 355 (1,001)
     - 288, 201, 18 (507)
   * - top power, workload window 12,948 to 30,376 ns
     - below 98.002 mW
     - 98.002 mW
     - 97.162 mW
   * - top placed cells, cell area
     - below 13,319
     - 13,319, 291,678 um2
     - 12,775, 281,562 um2
   * - clock buffers of ``clk``, delay buffers at the pins
     -
     - 595, 4 (sg13g2_buf_4)
     - 566, 3 (two sg13g2_buf_8, one sg13g2_buf_16)
   * - top sign-off setup and hold
     - at least 0
     - +0.963, +0.053
     - +1.070, +0.051
   * - flat setup, hold; shift setup, hold
     - at least 0
     - +0.860, +0.053; +24.058, +0.089
     - +0.860, +0.051; +24.174, +0.090
   * - flat hold through the partitions' ports, fast
     - at least 0
     - at least +0.184
     - at least +0.099
   * - clock latency of the top's registers, slow (sign-off)
     -
     - 1.887 ns
     - 1.975 ns
   * - port skew, clock slew (sign-off)
     -
     - 0.237 ns, 128.5 ps
     - 0.152 ns, 129.1 ps

Every partition meets the 0.05 ns target at both corners, and the skew targets are met. On the trial route-5d ``u_part0`` missed it, at +0.063 ns slow and +0.061 ns fast. Its pin has no delay buffer: the tree stage read it 0.040 ns early with none and later than that with any. The ECO changed the leaf buffer that drives the pin over its long wire from sg13g2_buf_16 to sg13g2_buf_8 and foretold -0.006 and +0.007 ns. But route-5d's ECO routed every net of a resized cell afresh, and the new route of that net (``clknet_leaf_0_clk``) had 890 ohm where the timed one had 492, and 0.086 pF where it had 0.077 (nominal). The pin's slew rose from the foretold 0.19 ns to 0.25 ns at the slow corner, and the partition's latency with it. Route-5's ECO keeps the wires of a net whose cells were only resized where they stand, seven nets here, and detailed routing joins them to the new pins with no violation; the router's wiring check found no open, dead end or ring, and sign-off's LVS passed. ``u_part0`` then came to -0.004 and +0.011 ns. ``u_part1``, whose delay buffer the ECO resized too, came from +0.021 and +0.029 ns to -0.011 and +0.005 ns, and ``u_part2`` and ``u_part3`` moved by 0.001 ns at most. The cell count and the hold buffers are route-5d's, and the power is 97.162 mW against route-5d's 97.165 mW.

Flow against sign-off
---------------------

Worst setup slack at the slow corner, main mode, with the scan enable held. The partition's figures with the forecast were read by ``flow/common/report_timing.tcl`` run by hand on the partition's route-4 databases with ``LAYER_PARASITICS_FILE`` set to the hook; the partition's layout does not use them.

.. list-table::
   :header-rows: 1

   * - Level
     - after the tree, level's values
     - after the tree, forecast
     - global route, level's values
     - global route, forecast
     - after routing
     - sign-off
   * - top, route-4
     - 0.920 (scratch session)
     - -
     - 0.901
     - -
     - 1.000
     - 0.963
   * - top, route-5
     - -
     - 1.082
     - -
     - 1.108
     - 1.058 (router's extraction)
     - 1.070
   * - partition, route-4 (unchanged)
     - 0.616
     - 0.709
     - 0.586
     - 0.661
     - 0.676
     - 0.684

At global routing the flow now reads the top's setup 0.038 ns above sign-off's, where route-4 read it 0.062 ns below. In the partition the forecast would close the gap from 0.098 to 0.023 ns, but the partition's layout was to stay as it is, so its flow keeps its own values, and its gap stays. The router's forecast has one set of values for every corner, so at the fast corner it reads capacitance 1.21 to 1.25 times sign-off's (below), where the level's values read 1.08 to 1.44 times. The ECO, on sign-off's way of extraction, then found six failing hold ends.

Wire correlation on route-5
---------------------------

``scripts/rc_correlation.py --run-dir build --work-dir WORK`` with ``LAYOUT_TOOL`` naming the router (commit 1917fed), on route-5d's databases and sign-off extraction, whose stages before the ECO are route-5's; the partition's lines are on its route-4 layout. Summed estimate over summed sign-off, nets in both:

.. list-table::
   :header-rows: 1

   * - Level, stage
     - clock nets, level's values
     - clock nets, forecast
     - signal nets, level's values
     - signal nets, forecast
   * - top, after the tree, slow / fast
     - 1.270 / 1.270
     - 0.955 / 1.215
     - 1.079 / 1.079
     - 0.983 / 1.251
   * - top, global route, slow / fast
     - 1.436 / 1.436
     - 0.950 / 1.209
     - 1.161 / 1.161
     - 0.977 / 1.244
   * - partition, after the tree, slow / fast
     - 1.126 / 1.126
     - 0.980 / 1.247
     - 0.998 / 0.998
     - 0.899 / 1.144
   * - partition, global route, slow / fast
     - 1.333 / 1.333
     - 0.977 / 1.243
     - 1.182 / 1.182
     - 0.897 / 1.141

The top has 645 clock nets and 11,969 signal nets in both at global route, the partition 917 and 14,840.
