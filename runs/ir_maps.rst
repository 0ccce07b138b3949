IR drop maps at 1.25 times the power-virus power
================================================

The static drop of both levels is mapped by ``scripts/ir_map.py`` from the voltage files of the sign-off command's drop analysis, scaled to 1.25 times the power. The final layouts of run ``route-5`` (the top) and ``route-4`` (the partition) give the current figures: every rail of both levels is within its share, and the drop through both levels is 0.711% of the supply on VDD and 0.685% on VSS, against 2%. No peak and none of the places where the specification expects a hot spot reaches the threshold, so no fix was made. Runs ``route-4``, ``route-3``, ``ir-3`` (commit 0887734, the layouts of route-2) and the earlier runs are kept below.

Run route-5
-----------

Run ``route-5`` changed the top's clock tree and ECO alone (commit ae2975c, ``runs/route5.rst``); the partition is route-4's. ``python3 scripts/ir_map.py horst_fcm --images doc/images`` read the top's whole sign-off run of 18:57 in the working build, at 97.162 mW with each partition at its run's 21.595 mW. The top's pictures ``doc/images/ir_horst_fcm_*.png`` are of this run, the partition's of route-4.

.. list-table:: Worst drop per rail of the top at 1.25 times the power, route-5
   :header-rows: 1

   * - Rail
     - Worst, mV
     - Share
     - Place (um)
     - Through both levels
   * - VDD
     - 7.898 (0.658%)
     - 1.5%
     - 898.7, 391.2, at ``u_part0``'s VDD
     - 8.526 mV (0.711%)
   * - VSS
     - 7.838 (0.653%)
     - 1.5%
     - 890.7, 391.0, at ``u_part0``'s VSS
     - 8.223 mV (0.685%)

No peak of either rail reaches the hot spot threshold of 0.750%. The trial route-5d (commit 15f6fba) gave the same figures.

Run route-4
-----------

The final layouts are those of run ``route-4`` (both levels at commit f09e088, ``runs/route4.rst``). The maps and the lines below come from the whole sign-off runs of both levels in the working build (the partition's of 11:31, the top's of 12:32, at 98.002 mW with each partition at its run's 21.595 mW), read by ``python3 scripts/ir_map.py fcm_partition --images doc/images`` and ``python3 scripts/ir_map.py horst_fcm --images doc/images``. The partition's pictures ``doc/images/ir_fcm_partition_*.png`` are of this run; the top's were until route-5's replaced them.

.. list-table:: Worst drop per rail at 1.25 times the power, route-4
   :header-rows: 1

   * - Level
     - Rail
     - Worst, mV
     - Share
     - Place (um)
     - Nearest instance
   * - partition
     - VDD
     - 0.629 (0.052%)
     - 0.5%
     - 803.0, 604.8
     - ``hold4808``, 13.6 um away (filler on the rail)
   * - partition
     - VSS
     - 0.385 (0.032%)
     - 0.5%
     - 829.4, 623.7
     - ``input665``, 3.3 um away (filler on the rail)
   * - top
     - VDD
     - 7.919 (0.660%)
     - 1.5%
     - 898.7, 391.2
     - ``u_part0`` (its centre node)
   * - top
     - VSS
     - 7.857 (0.655%)
     - 1.5%
     - 890.7, 391.0
     - ``u_part0`` (its centre node)

Through both levels the drop is 7.919 + 0.629 = 8.547 mV (0.712%) on VDD and 7.857 + 0.385 = 8.242 mV (0.687%) on VSS, against 2% (24 mV).

.. list-table:: Peaks and expected hot spots of route-4 at 1.25 times the power, threshold 3 mV in the partition and 9 mV at the top
   :header-rows: 1

   * - Place
     - Level
     - VDD (mV)
     - VSS (mV)
     - Where (um), VDD
     - Nearest instance
   * - clock root
     - partition
     - 0.199
     - 0.246
     - 951.8, 265.1
     - ``clkbuf_0_clk``
   * - partition fed from the east only
     - top
     - 7.919
     - 7.857
     - 898.7, 391.2
     - ``u_part0``
   * - partition fed from the west only
     - top
     - 7.710
     - 7.573
     - 6,238.2, 391.2
     - ``u_part3``
   * - partitions fed from both sides
     - top
     - 7.544 and 7.486
     - 7.465 and 7.385
     - 2,678.6 and 4,458.4, 391.2
     - ``u_part1``, ``u_part2``
   * - keep-out, south edge (grid stops at y = 810 um)
     - top
     - 6.852
     - 7.104
     - 0.5, 748.4
     - filler only, the nearest cell 720 um away, 98 cells within 150 um
   * - keep-out, east edge (grid stops at x = 892.5 um)
     - top
     - 3.522
     - 3.623
     - 893.3, 816.5
     - filler, a register 17.7 um away, 74 cells within 150 um
   * - clock root
     - top
     - 4.101
     - 4.123
     - 3,573.8, 1,065.5
     - ``clkbuf_0_clk``

No peak of either level reaches the threshold on either rail, so no fix was made. The top draws 1.8 mW more than on route-3 and its drop rises by about 0.1 mV at each place. Within 150 um of the keep-out's south and east edges stand 98 and 74 cells, against 51 and 41 on route-3, none of them near the peaks.

Run route-3
-----------

The final layouts are those of run ``route-3`` (partition at commit d112814, top at commit a24f12b, ``runs/horst_fcm_route3.rst``). The maps and the lines below come from the whole sign-off runs of both levels in the working build (the partition's of 04:22, the top's of 06:57, at 96.197 mW with each partition at its run's 21.315 mW), read by ``python3 scripts/ir_map.py fcm_partition --images doc/images`` and ``python3 scripts/ir_map.py horst_fcm --images doc/images``. The pictures ``doc/images/ir_*.png`` were of this run until route-4's replaced them.

.. list-table:: Worst drop per rail at 1.25 times the power, route-3
   :header-rows: 1

   * - Level
     - Rail
     - Worst, mV
     - Share
     - Place (um)
     - Nearest instance
   * - partition
     - VDD
     - 0.477 (0.040%)
     - 0.5%
     - 803.0, 627.5
     - ``rebuffer4095`` (filler on the rail)
   * - partition
     - VSS
     - 0.461 (0.038%)
     - 0.5%
     - 196.3, 321.3
     - ``rebuffer1714`` (filler on the rail)
   * - top
     - VDD
     - 7.805 (0.650%)
     - 1.5%
     - 898.7, 391.2
     - ``u_part0`` (its centre node)
   * - top
     - VSS
     - 7.745 (0.645%)
     - 1.5%
     - 890.7, 391.0
     - ``u_part0`` (its centre node)

Through both levels the drop is 7.805 + 0.477 = 8.282 mV (0.690%) on VDD and 7.745 + 0.461 = 8.206 mV (0.684%) on VSS, against 2% (24 mV).

.. list-table:: Peaks and expected hot spots of route-3 at 1.25 times the power, threshold 3 mV in the partition and 9 mV at the top
   :header-rows: 1

   * - Place
     - Level
     - VDD (mV)
     - VSS (mV)
     - Where (um), VDD
     - Nearest instance
   * - clock root
     - partition
     - 0.307
     - 0.379
     - 953.7, 249.9
     - ``clkbuf_0_clk``
   * - partition fed from the east only
     - top
     - 7.805
     - 7.745
     - 898.7, 391.2
     - ``u_part0``
   * - partition fed from the west only
     - top
     - 7.598
     - 7.462
     - 6,238.2, 391.2
     - ``u_part3``
   * - partitions fed from both sides
     - top
     - 7.440 and 7.382
     - 7.364 and 7.284
     - 2,678.6 and 4,458.4, 391.2
     - ``u_part1``, ``u_part2``
   * - keep-out, south edge (grid stops at y = 810 um)
     - top
     - 6.752
     - 6.999
     - 0.5, 748.4
     - filler only, ``u_part0_compare_record_0__diode`` 720 um away, 51 cells within 150 um
   * - keep-out, east edge (grid stops at x = 892.5 um)
     - top
     - 3.456
     - 3.558
     - 893.3, 816.5
     - filler, ``u_part0_load_diode_133`` 7.6 um away, 41 cells within 150 um
   * - clock root
     - top
     - 3.931
     - 3.896
     - 3,570.2, 1,066.5
     - ``clkbuf_0_clk``

No peak of either level reaches the threshold on either rail, so no fix was made. The partitions fed from one side are the two highest, as the specification expects. The keep-out's edges lie far from the top's densest logic in this floorplan, and the clock root drops about half as much as the partitions' nodes.

Run ir-3
--------

``make final abstract LEVEL=fcm_partition NUM_CORES=3`` and then ``LEVEL=horst_fcm`` built both levels in 67 s and 91 s. The sign-off command then ran on each level as follows, on 3 threads.

.. list-table::
   :header-rows: 1

   * - Level
     - Command and output folder
     - Result
     - Power in the solve
   * - ``fcm_partition``
     - ``signoff run signoff/fcm_partition.toml --only power,ir -j 3 --out build/signoff/fcm_partition.ir``
     - PARTIAL, power and ir pass, 3 min 39 s
     - 21.323 mW over the power-virus window (12,948 to 30,376 ns)
   * - ``fcm_partition``
     - ``signoff run signoff/fcm_partition.toml -j 3`` (``build/signoff/fcm_partition``)
     - SIGNOFF PASS, 29 checks passed, setup +0.679 ns, hold +0.051 ns, ``record`` within 2%, 74 min (``lock`` not applicable, as the command found no lock files to compare)
     - 21.323 mW
   * - ``horst_fcm``
     - ``signoff run signoff/horst_fcm.toml --only power,ir -j 3 --out build/signoff/horst_fcm.ir``, after the partition's whole run
     - PARTIAL, power and ir pass, 6 min
     - 95.65 mW, each ``fcm_partition`` at the 21.32 mW of its own run
   * - ``horst_fcm``, partitions at their timing views' power
     - the same command before the partition's whole run existed, its folder then renamed ``build/signoff/horst_fcm.liberty``
     - PARTIAL, power and ir pass, with the note that the partitions' power is only what Liberty states
     - 10.36 mW

The top counts a partition with the power of that partition's whole run in ``build/signoff/fcm_partition``. A run of the power and drop checks alone does not serve, so the first run of the top counted each partition at what its timing view states. Its worst drop, 1.333 mV on VDD at 1.25 times, lies in the top logic just south of the even vector SRAM, and its drop at the clock root is 1.150 mV.

.. list-table:: Worst drop per rail at 1.25 times the power, in mV and percent of 1.2 V
   :header-rows: 1

   * - Level
     - Rail
     - Worst
     - Share
     - Place (um)
     - Nearest instance
   * - partition
     - VDD
     - 0.600 (0.050%)
     - 0.5%
     - 808.8, 612.5
     - ``rebuffer4134``
   * - partition
     - VSS
     - 0.643 (0.054%)
     - 0.5%
     - 808.8, 615.9
     - ``rebuffer4134``
   * - top
     - VDD
     - 7.791 (0.649%)
     - 1.5%
     - 898.7, 391.2
     - ``u_part0`` (its centre node)
   * - top
     - VSS
     - 7.731 (0.644%)
     - 1.5%
     - 890.7, 391.0
     - ``u_part0`` (its centre node)

.. list-table:: Drop through both levels at 1.25 times the power
   :header-rows: 1

   * - Rail
     - Top at the worst partition (mV)
     - Partition's worst (mV)
     - Sum
     - Limit
   * - VDD
     - 7.791 at ``u_part0``
     - 0.600
     - 8.391 mV (0.699%)
     - 2% (24 mV)
   * - VSS
     - 7.731 at ``u_part0``
     - 0.643
     - 8.374 mV (0.698%)
     - 2% (24 mV)

Hot spots
~~~~~~~~~

The threshold is half the level's share at 1.25 times the power, 3 mV (0.25%) in the partition and 9 mV (0.75%) at the top. No peak within 150 um of either level is above it, on either rail. The highest are the top's partition nodes, ``u_part0`` at 7.791 mV on VDD and 7.731 mV on VSS, 1.2 mV below the threshold. The table gives the highest peak of each level and rail and the drop at each place where the specification expects a hot spot, as the check prints them.

.. list-table:: Peaks and expected hot spots of run ir-3, at 1.25 times the power
   :header-rows: 1

   * - Place
     - Level
     - VDD (mV)
     - VSS (mV)
     - Where (um), VDD
     - Nearest instance
   * - highest peak
     - partition
     - 0.600
     - 0.643
     - 808.8, 612.5, in the SRAM gap
     - ``rebuffer4134``
   * - clock root
     - partition
     - 0.266 at its pin, 0.270 within 150 um
     - 0.241 at its pin, 0.310 within 150 um
     - 879.8, 333.1
     - ``clkbuf_0_clk``
   * - highest peak
     - top
     - 7.791
     - 7.731
     - 898.7, 391.2
     - ``u_part0``
   * - partition fed from the east only
     - top
     - 7.791
     - 7.731
     - 898.7, 391.2
     - ``u_part0``
   * - partition fed from the west only
     - top
     - 7.588
     - 7.453
     - 6,238.2, 391.2
     - ``u_part3``
   * - partitions fed from both sides
     - top
     - 7.431 and 7.375
     - 7.354 and 7.276
     - 2,678.6 and 4,458.4, 391.2
     - ``u_part1``, ``u_part2``
   * - keep-out, south edge (grid stops at y = 810 um)
     - top
     - 6.735
     - 6.982
     - 0.5, 748.4, the west margin
     - filler only, ``u_part0``'s diodes 720 um away
   * - keep-out, east edge (grid stops at x = 892.5 um)
     - top
     - 3.428
     - 3.527
     - 893.3, 816.5
     - filler only, ``u_part0``'s pin cells 60 um away
   * - clock root
     - top
     - 3.885 at its pin, 3.986 within 150 um
     - 3.859 at its pin, 4.001 within 150 um
     - 3,569.7, 1,073.1
     - ``clkbuf_0_clk``, ``clkbuf_leaf_118_clk``

The partitions fed from one side are the two highest, as the specification expects, and ``u_part0`` is 0.36 mV above ``u_part1``. The keep-out does not stand beside dense top logic in this floorplan. The band of 150 um beside its east edge holds 27 cells, the buffers of the north ports, and that beside its south edge 52, all of them cells on ``u_part0``'s north pins, while the top logic sits at the centre of the north band. On VSS the south edge is still the top's highest place outside the partitions, at the die's west edge, 1.9 mm from the nearest tap. On VDD the south-west corner of the die is higher (6.810 mV). The clock root lies midway between the two north taps, about 1,430 um from each, and its drop is about half the partitions'. No place reaches the threshold, so no local strap, via or clock buffer was added, and there is no before-and-after pair of figures or maps.

The check's lines for the top, VDD:

.. code-block:: text

   VDD clock root clkbuf_0_clk: 3.885 mV (0.324 %), below the threshold, at (3569.74, 1073.07) um, clkbuf_0_clk VDD
   VDD keep-out east edge at x 892.5 um: 3.428 mV (0.286 %), below the threshold, at (893.28, 816.48) um, FILLER_214_1860 VDD, nearest cell u_part0_capture_enable_diode at 60.5 um; cells within 150 um of the edge: 27
   VDD keep-out south edge at y 810.0 um: 6.735 mV (0.561 %), below the threshold, at (0.48, 748.44) um, FILLER_196_0 VDD, nearest cell u_part0_compare_record_0__diode at 720.1 um; cells within 150 um of the edge: 52
   VDD u_part0, taps on the east only: 7.791 mV (0.649 %), below the threshold, at (898.72, 391.24) um, u_part0 VDD
   VDD u_part3, taps on the west only: 7.588 mV (0.632 %), below the threshold, at (6238.24, 391.24) um, u_part3 VDD
   VDD drop through both levels: 7.791 mV at u_part0 + 0.600 mV in the partition = 8.391 mV (0.699 %), limit 2.000 %

Maps and pictures
~~~~~~~~~~~~~~~~~

``doc/images/ir_fcm_partition_VDD.png`` and ``ir_fcm_partition_VSS.png`` show the partition, ``ir_horst_fcm_VDD.png`` and ``ir_horst_fcm_VSS.png`` the top with the partitions' power, each at 1.25 times the power with the five highest peaks numbered as in the check's output. ``doc/images/fcm_partition_routed.png`` is the picture of the routed partition in the specification (Floorplan, Partition). All five come from the layouts of run ``ir-3`` and are made again on a later build as follows, after the sign-off runs above.

.. code-block:: sh

   python3 scripts/ir_map.py fcm_partition --images doc/images
   python3 scripts/ir_map.py horst_fcm --run build/signoff/horst_fcm.ir --images doc/images
   make image LEVEL=fcm_partition IMAGE_PNG=$PWD/doc/images/fcm_partition_routed.png

``make image`` runs ``flow/LEVEL/image.tcl`` in OpenROAD on the level's final DEF, with the level's macro LEFs. The partition's maps of run ``ir-3`` are identical in every byte to those of its route-2 run. The picture is 1,200 pixels wide (``IMAGE_WIDTH``), with the supply nets and filler cells hidden and a cyan triangle at every signal pin.

Not done
~~~~~~~~

- The top's sign-off of run ``ir-3`` ran power and drop alone. Its layout was not signed off again.
- The top sees each partition as one node, so the top's drop along a partition's pins is not mapped.
- Current density was not judged, and no dynamic drop was analysed.

Earlier runs
------------

Runs before ir-3
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Voltages from
     - Sources and layout
     - Power in the solve
   * - ``fcm_partition``
     - ``signoff run signoff/fcm_partition.toml --only power,ir -j 4 --out build/signoff/fcm_partition.power``
     - commit 3d43e81, with the testbench's uncommitted changes to its bus and unload timeouts, on the partition's second route
     - 21.32 mW, the workload from 12,948 to 30,376 ns (the power-virus window)
   * - ``horst_fcm``
     - the whole run ``signoff run signoff/horst_fcm.toml -j 8 --record`` (``build/signoff/horst_fcm``)
     - commit 9818a6c, on the top's first route
     - 8.00 mW, the whole workload run of 188.5 us, and each partition at 0 W
   * - ``horst_fcm``, route-2, with the partitions
     - ``signoff run signoff/horst_fcm.toml -j 8 --record`` with every check but ``drc`` (``build/signoff/horst_fcm``), 2026-12-25 22:37
     - commit f33e1c8, on the top's second route
     - 95.65 mW over the power-virus window: 89.11 mW in macros (each ``fcm_partition`` at the 21.32 mW of its own run, and the two vector SRAMs), 6.55 mW in the top's cells
   * - ``horst_fcm``, route-1, with the partitions
     - ``signoff run signoff/horst_fcm.toml --only power,ir --out build/signoff/horst_fcm.ir2``, 2026-12-25 22:05
     - commit 90fe274, on the top's first route, after the partition's whole run on its second route said SIGNOFF PASS
     - 95.61 mW over the power-virus window: 89.11 mW in macros (each ``fcm_partition`` at the 21.32 mW of its own run, and the two vector SRAMs), 6.50 mW in the top's cells
   * - ``horst_fcm``, estimate
     - ``flow/horst_fcm/ir_pins.tcl`` with ``PARTITION_W=0.02132 IR_CASE=abstract IR_VIAS=full`` (``build/ir/horst_fcm.partitions``)
     - the same layout as the whole run
     - 104 mW, each partition at the 21.32 mW above and the top's cells at their vectorless power

The top's whole run started before commit 3d43e81 put the power-virus window into the sign-off configuration, so its activity covers the whole workload run. Its power file gives each ``fcm_partition`` instance 0 W. The command counts a hardened block with the power of that block's own run on the same GDS, and no such run existed. The partition's run on its first route (``build/signoff/fcm_partition``) is on another GDS, and the run above checks only power and drop, so it does not list the GDS among its inputs. The partition's power over the window is twice what its first route's run averaged over the whole workload (21.32 against 10.63 mW), so the top's own 8.00 mW is likely an understatement too.

The estimate runs the top's grid analysis script on its final layout with the five taps of each rail, as the route record of the top describes (Supply and the partitions' pins). It solves at the typical corner in OpenROAD, as the command does, but its top cells are at OpenROAD's vectorless power (18.4 mW, against 8.00 mW in the whole run), which is taken as an upper estimate. The same script with the partitions at 0 W (``build/ir/horst_fcm.top_only``) gives an average drop of 0.678 mV on VDD and 0.666 mV on VSS, 2.1 times the whole run's 0.325 and 0.320 mV for 2.3 times the power, so the two analyses see the same grid. Its worst drops are 2.40 and 3.85 mV, at the workload's power.

The maps of these runs were drawn by ``scripts/ir_map.py`` with ``--run build/signoff/fcm_partition.power`` for the partition, and with ``--label partitions`` for the top's route-2 sign-off. Those of run ``ir-3`` replace them. For the estimate, ``build/ir/horst_fcm.partitions`` holds links to the solver's ``abstract_VDD.csv`` and ``abstract_VSS.csv`` as ``ir/NET.voltage.csv`` and to ``build/horst_fcm/final/horst_fcm.def`` as ``layout/final.def``.

Worst drop
~~~~~~~~~~

.. code-block:: text

   pass  VDD worst drop: 0.600 mV (0.050 %) at 1.25 times, 0.480 mV at the workload's power, share 0.500 %, at (803.04, 612.36) um, FILLER_160_1670 VDD, nearest cell rebuffer4134 at 5.7 um
   pass  VSS worst drop: 0.643 mV (0.054 %) at 1.25 times, 0.514 mV at the workload's power, share 0.500 %, at (803.04, 616.14) um, FILLER_161_1670 VSS, nearest cell rebuffer4134 at 5.7 um

The sign-off command's own items of the partition run agree: ``drop/VDD 0.04 % (at most 0.4), 0.48 mV at rebuffer4134 (808.77, 612.527)`` and ``drop/VSS 0.042833 % (at most 0.4), 0.514 mV``.

.. list-table:: Worst drop per rail, in mV and percent of 1.2 V
   :header-rows: 1

   * - Level
     - Rail
     - Workload's power
     - 1.25 times
     - Share at 1.25 times
     - Place
   * - partition
     - VDD
     - 0.480 (0.040%)
     - 0.600 (0.050%)
     - 0.5%
     - ``rebuffer4134``, (808.8, 612.5) um
   * - partition
     - VSS
     - 0.514 (0.043%)
     - 0.643 (0.054%)
     - 0.5%
     - ``rebuffer4134``, (808.8, 615.9) um
   * - top route-1, partitions at 0 W
     - VDD
     - 0.801 (0.067%)
     - 1.001 (0.083%)
     - 1.5%
     - beside ``clkbuf_0_clk``, (3,489.6, 771.1) um
   * - top route-1, partitions at 0 W
     - VSS
     - 0.785 (0.065%)
     - 0.981 (0.082%)
     - 1.5%
     - beside ``clkbuf_0_clk``, (3,489.6, 767.3) um
   * - top route-2, with the partitions
     - VDD
     - 6.233 (0.519%)
     - 7.791 (0.649%)
     - 1.5%
     - ``u_part0``, at its centre node (898.7, 391.2) um
   * - top route-2, with the partitions
     - VSS
     - 6.185 (0.515%)
     - 7.731 (0.644%)
     - 1.5%
     - ``u_part0``, at its centre node (890.7, 391.0) um
   * - top, estimate
     - VDD
     - 4.863 (0.405%)
     - 6.079 (0.507%)
     - 1.5%
     - ``u_part0``, at its centre node (898.7, 391.2) um
   * - top, estimate
     - VSS
     - 5.622 (0.469%)
     - 7.028 (0.586%)
     - 1.5%
     - ``_09351_`` beside ``u_unload.fifo_count[0]``, (3,666.0, 933.4) um

The partition's worst lies in the 150 um gap between its SRAMs, about 9 um east of the even SRAM. The first TopMetal1 pair in the gap is centred at x = 866 and 874 um, and the pair west of it stands over the SRAM, so the rows in the western 64 um of the gap are fed from their east side. With the partitions at 0 W (route-1) the top's worst lies under the clock root at the north centre, where the specification expects a hot spot. With the partitions' current, the top's drop on both rails is largest at the partitions themselves, and most at ``u_part0`` and ``u_part3``, which have taps on one side only. The VSS worst of the estimate is a short stretch of rail between the two vector SRAMs, near the unload FIFO.

Hot spots
~~~~~~~~~

The threshold is half the level's share, 3 mV in the partition and 9 mV at the top at 1.25 times the power. No peak of either level comes near it, so there is no hot spot, no fix was made, and no before-and-after pair of maps exists. The highest peaks within 150 um are these, at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop (mV)
     - Place (um)
     - Nearest cell
   * - partition
     - VDD
     - 0.600
     - 808.8, 612.5
     - ``rebuffer4134``
   * - partition
     - VDD
     - 0.501
     - 212.1, 317.2
     - ``rebuffer1717``
   * - partition
     - VDD
     - 0.489
     - 1,439.0, 378.0
     - ``u_pin_stats.g_pin[24].count[0]``
   * - partition
     - VSS
     - 0.643
     - 808.8, 615.9
     - ``rebuffer4134``
   * - partition
     - VSS
     - 0.467
     - 288.2, 321.7
     - ``clkbuf_3_0__f_clk``
   * - top route-1, partitions at 0 W
     - VDD
     - 1.001
     - 3,489.6, 771.1
     - ``clkbuf_0_clk``
   * - top route-1, partitions at 0 W
     - VDD
     - 0.951
     - 3,229.9, 816.7
     - ``clkbuf_leaf_91_clk``
   * - top route-1, partitions at 0 W
     - VSS
     - 0.981
     - 3,185.7, 820.0
     - ``clkbuf_6_8__f_clk``
   * - top route-2, with the partitions
     - VDD
     - 7.791 to 7.375
     - the four partitions' centres
     - ``u_part0``, ``u_part3``, ``u_part1``, ``u_part2``
   * - top route-2, with the partitions
     - VDD
     - 6.810
     - 4.3, 37.8
     - a filler row at the south-west corner, 49 um from the nearest cell
   * - top route-2, with the partitions
     - VSS
     - 7.731 to 7.276
     - the four partitions' centres
     - ``u_part0``, ``u_part3``, ``u_part1``, ``u_part2``
   * - top route-2, with the partitions
     - VSS
     - 6.982
     - 4.3, 744.7
     - a filler row in the west margin under the fuse bank
   * - top, estimate
     - VDD
     - 6.079 to 5.672
     - the four partitions' centres
     - ``u_part0``, ``u_part3``, ``u_part1``, ``u_part2``
   * - top, estimate
     - VDD
     - 5.469
     - 4.3, 748.4
     - a filler row in the west margin under the fuse bank, no logic within 700 um
   * - top, estimate
     - VSS
     - 7.028
     - 3,666.0, 933.4
     - ``_09351_``

The peak in the west margin is where the grid stops at the fuse bank, the other place where the specification expects a hot spot. It holds only filler cells.

Combined drop
~~~~~~~~~~~~~

At the top the drop at each partition's centre node is added to the partition's worst drop on the same rail, at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - Top from
     - Rail
     - Worst partition
     - Top at its pins (mV)
     - Partition (mV)
     - Sum (mV)
     - Limit
   * - route-1, partitions at 0 W
     - VDD
     - ``u_part1``
     - 0.236
     - 0.600
     - 0.836 (0.070%)
     - 2% (24 mV)
   * - route-1, partitions at 0 W
     - VSS
     - ``u_part1``
     - 0.232
     - 0.643
     - 0.875 (0.073%)
     - 2%
   * - route-2, with the partitions
     - VDD
     - ``u_part0``
     - 7.791
     - 0.600
     - 8.391 (0.699%)
     - 2%
   * - route-2, with the partitions
     - VSS
     - ``u_part0``
     - 7.731
     - 0.643
     - 8.374 (0.698%)
     - 2%
   * - estimate
     - VDD
     - ``u_part0``
     - 6.079
     - 0.600
     - 6.679 (0.557%)
     - 2%
   * - estimate
     - VSS
     - ``u_part0``
     - 5.971
     - 0.643
     - 6.614 (0.551%)
     - 2%

Partitions' pins at the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's drop analysis conducts through the partitions' TopMetal1 pins, as the route record of the top found (Supply and the partitions' pins). The current file of the top's route-1 sign-off run holds 2,208 TopMetal1 pieces on each rail inside the partitions, where the top has no TopMetal1 of its own, carrying up to 52 uA with the partitions at 0 W. In the estimate they carry up to 1.64 mA (VDD) and 1.99 mA (VSS). In the run of the power and drop checks on route-1 with the partitions, the largest current in any TopMetal1 piece of the top is 13.5 mA (VDD) and 13.7 mA (VSS).

Not done in the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The top's first whole sign-off run (route-1, 17:00) gave the partitions 0 W, since it ran before the partition's run on the current GDS existed; the sign-off of route-2 counts them.
- The estimate's top cells are at vectorless power, not the workload's.
