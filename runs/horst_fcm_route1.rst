Top from placement to GDS
=========================

This run is superseded by ``route-2`` (``horst_fcm_route2.rst``): its netlist was synthesized against an earlier timing view of the partition, so a clean checkout does not build it.

Run ``route-1`` took ``horst_fcm`` from its placement through the clock tree, routing, antenna repair, filler cells and the GDS with the routed partition merged in, then through a whole sign-off in both modes. The RTL is that of commit 5f023ff, which opens the clock gates in reset, and the partition is the routed ``fcm_partition`` of its own second route, used through its hand-off views (LEF, Liberty at each corner) and its final GDS. The settings are those of ``flow/horst_fcm/config.mk`` at commit 4dbf359. The flow took about 85 s on 8 threads from synthesis to the GDS, most of it the global route and the GDS merge.

Reset tree
----------

At the first placement the reset synchronizer ``u_clk_reset`` stood beside the APB pins, 1.8 mm west of the ``rst_n`` port, and the released reset reached the partitions' ``rst_n`` pins through a chain of 29 buffers. It was the worst placed path (+0.05 ns).

The synchronizer, its test-mode bypass and the port's buffer now stand beside the ``rst_n`` port at the north centre. From the bypass the partitions hang on a trunk of ``sg13g2_buf_8`` repeaters, one every 400 um along the strip above the row, each pin on the repeater nearest to it, and the trunk is kept as it is by the later repairs. The 1,573 reset pins of the top's own registers get a tree of their own, halved by place down to eight loads a buffer, the library's fanout limit. The synchronizer's own reset pins sit behind a delay cell, because beside the port the removal check of shift mode, which keeps the port's hold against the registers' mean clock arrival, failed by up to 0.07 ns at the fast corner. The flow repairs hold in functional mode only and does not see that check.

The scan_out ports that the partitions drive had no buffer of their own, since the port buffering leaves out a block's pin and placement had turned one into an inverter. Each now gets a buffer at the port, which the sign-off's electrical check asks for.

Clock tree
----------

The tree is built with at most 8 sinks a leaf, a skew bound of 0.15 ns and a leaf slew aim of 0.2 ns, as in the partition. It starts at ``clk`` at the north centre and reaches 2,944 registers, the two vector history SRAMs and the four partitions' ``clk`` pins with 631 buffers in up to 10 levels. The tree builder reads the insertion delay behind each partition's ``clk`` pin from the partition's timing views and delivers the pin early by it. ``pclk`` has a tree of its own, 21 buffers for 90 registers beside the APB pins.

Routed, the partitions' registers still ran 0.16 to 0.32 ns ahead of the top's mean at the slow corner, and the skew over the registers of both levels was 0.586 ns. The top's clock tree script (``flow/horst_fcm/cts.tcl``) therefore delays each partition's ``clk`` pin by buffers until it arrives one partition insertion delay (1.028 ns at the slow corner, from the partition's own clock report) before the mean arrival at the top's registers, then runs the common repair. It added one ``sg13g2_buf_4`` ahead of each pin.

.. list-table:: Clock arrival at the registers, flat timing of both levels on the flow's extracted wires
   :header-rows: 1

   * - Corner
     - Top's registers, mean and range (ns)
     - Partitions' ``clk`` pins (ns)
     - Partitions' registers, mean (ns)
     - Skew over both levels (ns)
   * - slow
     - 1.976, 1.864 to 2.107
     - 1.020 to 1.076
     - 1.960 to 2.011
     - 0.250
   * - fast
     - 0.921, 0.878 to 0.976
     - 0.517 to 0.555
     - 0.922 to 0.957
     - 0.109

At the typical corner the flow's clock report gives the partitions' pins 0.66 to 0.78 ns (early to late). That report's mean and skew count the ``pclk`` registers together with the ``clk`` ones, so they are not the ``clk`` figures. The SRAMs' ``A_CLK`` pins arrive 1.77 to 2.05 ns at the slow corner and 0.83 to 0.94 ns at the fast one.

Routing
-------

The first global route left 555 gcell edges over capacity, most of them vertical in the columns under the TopMetal1 pairs, whose via stacks down to the Metal1 rails close Metal2 and Metal4. One pair stands over the north pins of each partition, because the strap pitch is 1/24 of the partition pitch and a pair falls on every partition's centre. Three changes cleared it:

- the via stacks and their pads are left out for 30 um above each partition's north pins, where the rails are fed from the neighbouring pairs (168 vias and pads, ``flow/horst_fcm/pin_access.tcl``);
- the top's global route keeps more tracks than the partition's (Metal2 and Metal4 at 0, Metal3 0.2, Metal5 0.05), since few cells stand under the buses between the partitions and the centre logic;
- a whole new global route after the last repairs, since the incremental updates leave a few edges over.

.. list-table:: Global route, total gcell edges over capacity (excerpts in ``runs/horst_fcm/global_route_route1.txt``)
   :header-rows: 1

   * - Layer
     - First route
     - Final route
   * - Metal2
     - 136
     - 0
   * - Metal3
     - 277
     - 0
   * - Metal4
     - 58
     - 0
   * - Metal5
     - 84
     - 0

Detailed routing ended with no violation on any layer, on Metal2 to Metal5. The partitions' abstracts carry antenna figures for every pin, so the router's check sees the gate area behind them. Every net across a partition's edge still gets an ``sg13g2_antennanp`` beside the partition's input or beside each gate that a partition output drives (528 and 544 diodes), placed after the last timing repair so that no buffer cuts a diode off its pin. Antenna repair then bridged 94 nets with 92 jumpers and added 3 diodes, and ``check_antennas`` found nothing. The rows are filled with ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only (508,104 cells). No metal fill was added. The GDS merge takes the partition's final GDS and the SRAM's GDS.

Timing
------

.. list-table:: Worst slack in ns, func mode, as the flow's reports see it (``runs/horst_fcm/timing_route1.txt``)
   :header-rows: 1

   * - Stage
     - Wires
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - placement
     - estimate, ideal clock
     - 0.394
     - -0.409
     - 1.942
     - -0.189
   * - clock tree and repair
     - estimate
     - 0.399
     - 0.242
     - 2.084
     - 0.097
   * - global route and repair
     - global routes
     - 0.512
     - 0.203
     - 2.604
     - 0.060
   * - final
     - extracted
     - 0.468
     - 0.267
     - 2.632
     - 0.080

TNS is 0 from the clock tree on. The repair after the tree removed 396 buffers, added 331 and 333 for hold, and the repair after global routing added 81 and 369 for hold. The top's timing takes the partitions by their Liberty views. Flat timing of both levels (``make flat-flow``, ``runs/horst_fcm/flat_route1.txt``) gives setup +0.468 ns at the slow corner and hold +0.078 ns at the fast corner in ``func``, hold +0.084 ns in ``shift``, and the worst path through a partition's port +1.24 ns (setup through ``u_part3``'s ports).

Supply and the partitions' pins
-------------------------------

The plan left open whether the top's drop analysis conducts through the partitions' TopMetal1 pins. ``flow/horst_fcm/ir_pins.tcl`` solves the final grid in OpenROAD, which the sign-off's drop analysis uses, from the five taps per rail, with each partition drawing 10.6 mW (its own sign-off's power at the workload) and the top's cells at their vectorless power, at the typical corner:

.. code-block:: sh

   cd build/horst_fcm
   P=$FLOW_HOME/platforms/ihp-sg13g2 S=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram A=$PWD/../fcm_partition/abstract
   DEF_FILE=final/horst_fcm.def \
   LEF_FILES="$P/lef/sg13g2_tech.lef $P/lef/sg13g2_stdcell.lef $S/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $A/fcm_partition.lef" \
   TIMING_LIBS="$P/lib/sg13g2_stdcell_typ_1p20V_25C.lib $S/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib $A/fcm_partition_typ.lib" \
   TIMING_SDC=../../constraints/horst_fcm_func.sdc PLATFORM_DIR=$P PARTITION_W=0.0106 \
   IR_CASE=abstract IR_VIAS=full IR_DIR=ir_pins/abstract_full \
   openroad -no_init -threads 2 -exit ../../flow/horst_fcm/ir_pins.tcl

``IR_CASE straps`` copies the partitions' TopMetal1 pin shapes into the top as straps, and ``IR_VIAS sparse`` removes all vias from TopMetal2 into the pins but the northmost row.

.. list-table:: Static drop, worst over each rail (``runs/horst_fcm/ir_pins_route1.txt``)
   :header-rows: 1

   * - Pins
     - Vias into the pins
     - VDD (mV)
     - VSS (mV)
     - TopMetal1 resistors inside the partitions
   * - abstracts
     - all
     - 3.31
     - 4.73
     - 2,208, up to 1.01 mA
   * - copied as straps
     - all
     - 3.31
     - 4.73
     - 2,208, up to 1.01 mA
   * - abstracts
     - northmost row
     - 6.42
     - 6.55
     - 184, up to 1.15 mA, up to 334 um long
   * - copied as straps
     - northmost row
     - 6.42
     - 6.55
     - 184, up to 1.15 mA, up to 334 um long

The answer is yes. The top has no TopMetal1 over the partitions, yet the solver's current file holds 2,208 TopMetal1 resistors inside them, which can only be the pins, and they carry current between the via landings. With the vias cut down to one row, the current runs over up to 334 um of pin to reach the partition. Copying the pins into the top as straps changes no figure, so the abstracts' pins already conduct as straps would. Current over the row therefore does not rise in the channels alone, and the south taps at the channels are not needed for that case. The worst drop is 4.73 mV, 0.39% of 1.2 V, at the partitions' own power, against the top's share of 1.2%.

Picture
-------

``doc/images/horst_fcm_routed.png`` shows the routed top without the filler cells and the TopMetal1 and TopMetal2 straps, 2,400 pixels wide:

.. code-block:: sh

   P=$FLOW_HOME/platforms/ihp-sg13g2
   TECH_LEF=$P/lef/sg13g2_tech.lef SC_LEF=$P/lef/sg13g2_stdcell.lef \
   ADDITIONAL_LEFS="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef build/fcm_partition/abstract/fcm_partition.lef" \
   IMAGE_DEF=build/horst_fcm/final/horst_fcm.def IMAGE_PNG=doc/images/horst_fcm_routed.png \
   IMAGE_HIDE="{Instances/Physical/Fill cell} Layers/TopMetal1 Layers/TopMetal2 Layers/TopVia1 Layers/TopVia2" \
   QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/horst_fcm/image.tcl

Sign-off
--------

Three earlier whole runs were stopped. The first was stopped after ten minutes, when the clock script changed the layout. The second, on the layout built on the partition's first route, ran 75 minutes until that route was replaced. By then it had failed only on items of the configuration and the bench (2 unread byte-address inputs, 2,241 unlisted crossings, the partitions' scan inputs against the RTL's tied-low ones, the mutant score), and its LVS and six of its DRC decks had passed. The configuration items were mended in commits e515f94 and 5ba1cb5. The third, on the final layout, was stopped after 30 minutes because its LVS had run before the partition's second route had passed DRC and LVS on its own, which the top's LVS needs for the merged partition.

The whole run on the final layout (``signoff run signoff/horst_fcm.toml -j 8 --record``) took 197 minutes and ended with SIGNOFF FAIL: 27 checks passed, ``drc`` failed, ``mutants`` and ``levels`` are open on the pending list, and ``record`` wrote the top's 19 figures to ``runs/signoff.csv``. Every check but DRC had ended within 23 minutes. The DRC's main, front-end and well decks and four of its six extra decks found no marker, and the GDS holds every shape and cell of the database. The other two extra decks (``extra0`` and ``extra4``, the latter with the latch-up rules) run flat on one core each and had not ended after 180 minutes, the command's time-out at its patience of 3, so ``drc`` fails as a check that could not run. They took one hour on the partition alone, and the top's core of 7.6 mm2 holds 508,104 filler cells. The partitions are not checked inside at the top, since their second route passed DRC and LVS in a run of its own.

.. list-table:: Sign-off figures of the final layout (``runs/horst_fcm/signoff_route1.txt``)
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, slow / typical / fast
     - 0.306 / 1.963 / 2.648 ns, TNS 0
   * - hold slack, ``func``, slow / typical / fast
     - 0.231 / 0.136 / 0.068 ns
   * - setup slack, ``shift``, slow
     - 24.443 ns
   * - hold slack, ``shift``, slow / typical / fast
     - 0.231 / 0.136 / 0.068 ns
   * - router violations, antenna, LVS, DRC markers in the decks that ended
     - 0, none, passed, 0
   * - clock latency, skew and port skew of the top's registers, clock slew
     - 2.23, 0.278 and 0.118 ns, 132 ps at the typical corner
   * - placed cells, cell area, utilization
     - 13,753, 287,076 um2, 70.0 % with the macros
   * - power at the workload, static drop
     - 8.0 mW, 0.80 mV (0.067 %)

The worst setup path ends at ``u_regs.access_rdata[12]``, which takes the partitions' register read data, and the worst hold end is a scan data pin in the unload FIFO. Sign-off's power gives each partition 0 W, because no whole run of the partition existed on the merged GDS, so its drop leaves the partitions' current out. With the partitions at their first route's 10.6 mW each the drop is 4.73 mV (see above), and the record of the IR drop maps at 1.25 times the power-virus power takes them at 21.3 mW.

``mutants`` (25 of 30, at least 85 %), ``levels`` (the partition's whole run on its second route ended with SIGNOFF FAIL, on bench runs of a testbench then being changed, and the run that the check found is a partial one) and the DRC time-out stand in ``signoff/pending``. The time-out can be lifted by the configuration's patience, by leaving out the extra rules as at a release of over 10,000 cells, or by fewer filler cells, none of which this run tried.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change
     - Final
   * - ``rst_n`` port to ``u_part3/rst_n``, slow, placement estimate
     - 8.77 ns (29 buffers)
     - 2.18 ns (9 repeaters)
   * - latest reset recovery arrival at a top register, slow
     - 8.15 ns
     - 6.68 ns
   * - global route, gcell edges over capacity
     - 555
     - 0
   * - detailed route violations
     - 0
     - 0
   * - ``clk`` skew over both levels, slow / fast
     - 0.586 / 0.242 ns
     - 0.250 / 0.109 ns
   * - setup, slow, flat
     - 0.571 ns
     - 0.468 ns
   * - hold, fast, flat, ``func`` / ``shift``
     - 0.048 / 0.048 ns
     - 0.078 / 0.084 ns

Not checked
-----------

Density was not checked, since the configuration does not ask for it, and no metal fill was added. Flat timing was run on the flow's extraction of both levels, not on sign-off's parasitics, because the partition's sign-off outputs were of its first route while this run was made. The kit's stricter antenna deck (``signoff help closing``, ihp-sg13g2) found no marker in the final GDS in 29 minutes. The scan shift simulation (``make scan-sim``) passes through all nine chains on the final netlists of both levels, 19,086 flops. The four-state reset simulation on the layout netlists (``make reset-sim-layout``) fails, as it did on the partition's first route: after reset ``scan_out`` shows the last register of each chain, and in six chains that register has no reset, whereas the RTL drives ``scan_out`` low. No ECO was needed, since the routed layout showed no violation. The top's hand-off views (``make abstract``) were written in 8 s but not read back anywhere. The landing check's path (the top placed on an abstract of the placed partition) was not rerun.
