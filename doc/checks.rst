Layout checks
=============

Two scripts of the project hold the placed layout and the flow's settings to the targets that the sign-off command does not measure: the floorplan, the fuse bank keep-out, the scan chains, the signal layers and the TopMetal2 wide-line spacing. Both read a DEF and the kit's LEFs in Python 3.11 with the standard library alone, so they need no layout tool and run in about a second on a placed partition. The targets come from the specification (Floorplan, Power grid and IR budget, Scan and clock gating) and from row R9 of the design review.

Running the checks
------------------

.. code-block:: sh

   python3 scripts/check_floorplan.py build/fcm_partition/results/ihp-sg13g2/fcm_partition/base/3_3_place_gp.def
   python3 scripts/check_floorplan.py --before-scan build/horst_fcm/results/ihp-sg13g2/horst_fcm/base/3_3_place_gp.def
   python3 scripts/check_tm2_spacing.py build/horst_fcm/results/ihp-sg13g2/horst_fcm/base/6_final.def
   python3 tests/run_check_faults.py

The level is taken from the DEF's design name. The floorplan check reads the level's settings from ``flow/LEVEL/config.mk`` through make, so included files and conditionals count as they do in the flow, and a setting that the file leaves to the platform counts as not set. It reads the technology, cell and SRAM LEFs of the kit from ``$PDK_ROOT`` and, at the top, the partition's abstract in ``build/fcm_partition/abstract/``. ``--config`` and ``--partition-lef`` name other files.

Every item prints one line with ``pass`` or ``FAIL``, the item and its figure. An item with many offending objects prints the first 20 and a count of the rest. The last line gives the result, and the exit code is as follows.

.. list-table::
   :header-rows: 1

   * - Exit code
     - Meaning
   * - 0
     - every item passed
   * - 1
     - at least one item failed
   * - 2
     - the check cannot run: a file is missing, a DEF or LEF statement that the check needs cannot be read, a cell has no LEF, or make cannot read the settings. A check that cannot run fails.

Floorplan check
---------------

``scripts/check_floorplan.py`` judges the items below. The last column names the case in ``tests/cases/layout/cases.toml`` on which the item was seen to fail.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Limit
     - Seen to fail on
   * - setting ``PLATFORM``, ``DESIGN_NAME``
     - both
     - ``ihp-sg13g2`` and the DEF's design
     -
   * - setting ``MAX_ROUTING_LAYER``
     - both
     - Metal5, set in the level's own settings
     - partition_max_layer, partition_max_layer_unset
   * - setting ``MIN_ROUTING_LAYER``
     - both
     - Metal1 to Metal5 where it is set
     -
   * - signal wires above Metal5
     - both
     - no regular wire or via on TopVia1 or above
     - partition_wire_on_topmetal1
   * - signal pins above Metal5
     - both
     - no pin shape of a signal port on TopVia1 or above
     - partition_pin_on_topmetal1
   * - utilization
     - partition
     - 54% within 2 points
     - partition_utilization
   * - sram count
     - both
     - two of RM_IHPSG13_1P_512x64_c2_bm_bist (partition) or RM_IHPSG13_1P_512x32_c2_bm_bist (top)
     -
   * - sram orientation
     - both
     - N (R0)
     - partition_sram_mirrored, top_sram_rotated
   * - sram north edge
     - both
     - top edge less than one row (3.78 um) below the core's top edge
     - partition_sram_low
   * - sram sides
     - both
     - the instance named ``even`` west of the one named ``odd``
     - partition_sram_swapped
   * - sram gap centre
     - both
     - partition: centre of the gap within 5 um of the core's centre. Top: one SRAM on either side of the core's centre.
     - partition_gap_off_centre
   * - compare_record pins present
     - both
     - all 64 (partition) or 256 (top) bits placed
     - partition_record_missing
   * - compare_record pins on the south edge
     - both
     - every pin shape touches the die's south edge
     - partition_record_on_north_edge
   * - compare_record channel order
     - both
     - both pins of channel *c* west of both pins of channel *c*\ +1
     - partition_record_order
   * - compare_record pins under their partition
     - top
     - channel *c* within the x extent of the partition that serves it (``u_part0`` for channels 0 to 31 and so on)
     - top_record_in_channel
   * - other signal pins on the north edge
     - both
     - every other signal pin touches the die's north edge
     - partition_pin_on_south_edge
   * - north pins in the SRAM gap
     - partition
     - between the east edge of the even SRAM and the west edge of the odd one
     - partition_pin_outside_gap
   * - north pins east of the keep-out
     - top
     - west edge at 892.5 um or east of it
     - top_signal_pin_in_keepout
   * - die
     - top
     - (0, 0) to (7,140, 1,080) um, and ``DIE_AREA`` the same where it is set
     - top_die, top_die_setting
   * - partition orientation
     - top
     - N for ``u_part0`` to ``u_part3``
     - top_partition_mirrored
   * - partition row
     - top
     - south edge at 40 um within one row (3.78 um)
     - top_partition_high
   * - channel
     - top
     - 0 to 30 um between neighbours, ``u_part0`` to ``u_part3`` west to east
     - top_channel_wide
   * - keep-out
     - top
     - no instance, pin, wire, via, special wire or fill overlaps x 0 to 892.5 um, y 810 to 1,080 um
     - top_topmetal2_strap_in_keepout, top_topmetal1_strap_in_keepout, top_cell_in_keepout, top_supply_pin_in_keepout, top_wire_in_keepout, top_fill_in_keepout
   * - scan chains stitched
     - both
     - 8 (partition) or 9 (top) chains
     - partition_unstitched
   * - scan chain *k*
     - both
     - a path from ``scan_out[k]`` back to ``scan_in[k]``. At the top, chains 0 to 7 pass chain *k* of every partition in the order of ``SCAN_THROUGH`` in the level's settings, and chain 8 passes no partition.
     - partition_chain_broken, top_chain_skips_partition, top_scan_order
   * - setting ``SCAN_THROUGH``
     - top
     - names each partition once
     - top_no_scan_order
   * - flops without scan
     - both
     - none
     - partition_plain_flop
   * - scan flops on a chain
     - both
     - every scan flop of the level
     - partition_chain_broken

Utilization is the area of the cells and macros over the core, which is the bounding box of the rows as OpenROAD takes it from a DEF. Fill and decap cells (LEF class CORE SPACER) are left out. The 2 points allow for the buffers that timing repair, the clock tree and hold fixing add after the outline has been sized from the synthesized area, and for rounding the outline to whole rows and sites. A partition outside them needs a new outline.

An SRAM less than one row below the core's top edge leaves no room for a row above it. The gap may sit off the centre by a few placement sites, which the 5 um allow. The flow may snap the partitions to the row grid, so their south edge is held to 40 um within one row.

The keep-out is judged on every layer. A component counts with the outline of its LEF size, and a via with all its layers. A shape that only touches the keep-out's edge, such as a TopMetal1 strap that ends at y = 810 um, does not overlap it. Blockages are not drawn and are not judged.

Scan chains are traced backwards from the net of ``scan_out[k]``, because every net has exactly one driver. The trace passes cells with one input and one output (buffers, inverters and delay cells), passes a scan flop from its output to its SCD pin, and at the top passes a partition from ``scan_out[j]`` to ``scan_in[j]``. A scan flop is a core cell with CLK, D, SCE and SCD pins, and a flop without scan has CLK and D but no SCD. A layout with no chain stitched fails unless ``--before-scan`` is given, which prints a note instead. Once any chain is stitched, every scan item is judged, with or without the option.

TopMetal2 spacing check
-----------------------

``scripts/check_tm2_spacing.py`` holds a DEF to the kit's TM2.bR. Two TopMetal2 lines must be at least 5 um apart where one of them is wider than 5 um and they face each other over more than 50 um. The kit's rule deck runs TM2.bR only among its recommended rules, which sign-off does not run.

The check takes the special wires, regular wires, vias and pin shapes on TopMetal2, and leaves out fill. Pieces that continue one another along a line, such as a strap drawn in segments, are joined first. The width of a line is the smaller side of its rectangle. Shapes that touch or overlap are one piece of metal and are not judged against each other. On a pass the check prints the distance of the nearest wide pair.

.. list-table::
   :header-rows: 1

   * - Case
     - Added to the good top
     - Result
   * - tm2_narrow_beside_wide
     - a 4 um line 3 um from a 10 um strap over 200 um
     - fails
   * - tm2_wide_pair
     - a 10 um line 3 um from a 10 um strap over 200 um
     - fails
   * - tm2_strap_in_pieces
     - the same in two pieces of 30 um
     - fails
   * - tm2_run_over_50
     - the same over 50.5 um
     - fails
   * - tm2_run_of_50
     - the same over exactly 50 um
     - passes
   * - tm2_narrow_pair
     - two 4 um lines 3 um apart over 200 um
     - passes
   * - tm2_wide_pair_at_5
     - a 10 um line 5 um from a 10 um strap over 200 um
     - passes

Port wire check
---------------

``scripts/port_wires.py`` holds the top's final DEF to the rule that every port that switches has a buffer at its pin. For each port it gives the routed length of the port's net, the distance from the pin's centre to the nearest and farthest cell pin on that net, and the first cell, and it prints the five ports that reach farthest to their first cell. A port fails when its first cell is more than 50 um from the pin (``--limit-um``) or is not a buffer. Antenna diodes do not count as a first cell. The clocks, ports without a cell and ports on a tie cell are listed apart and not judged. The exit codes are those of the floorplan check.

.. code-block:: sh

   python3 scripts/port_wires.py build/horst_fcm/final/horst_fcm.def

The distances are Manhattan, from centre to centre, and the check traces no route, so a net whose wire wanders between two close pins reads short. The partition's ports are not held to the rule, because a partition port's wire lies inside the arcs of the partition's timing views, which the views check compares with sign-off.

Port path check
---------------

``scripts/port_paths.py`` times the top's port paths against their budgets on the netlist and the parasitics of the top's sign-off run (``build/signoff/horst_fcm``), with the partition's and the SRAMs' Liberty views as that run names them, one OpenROAD session a mode and corner, as sign-off times them (propagated clocks, on-chip variation, the run's own constraints). It groups the ports by name and by clock and budget, and gives each group's worst setup and hold slack with the port and the register at the other end. A group fails on negative slack, on a port whose limits name no port, on a port that the limits time but the constraints leave without a budget or with a looser one, and on a group with no timed path, where the configuration does not list its ports as unread. Where its figures overlap the sign-off report's own port items it prints both, and a gap of more than 0.01 ns as a mismatch line. The exit codes are those of the floorplan check.

.. code-block:: sh

   python3 scripts/port_paths.py --threads 4

Bad inputs
----------

``tests/cases/layout`` holds a good partition DEF, the same partition before its chains are stitched, a good top DEF, a stand-in abstract of the partition for the top and a config.mk for each level. The DEFs are written by hand with a few cells and the ports that the checks look at, at the real die and SRAM sizes. Each case in ``cases.toml`` names a good input and the text edits that break exactly one rule, and lists the items that must fail. ``tests/run_check_faults.py`` writes each edited input to ``build/checks/cases``, runs the check and passes the case only when the exit code is the expected one and the failing items are exactly those listed. Two cases must end with exit code 2, a DEF line that cannot be read and a missing partition abstract, and the good inputs, the unstitched partition with ``--before-scan`` and the passing TopMetal2 cases must pass. All 47 cases give the expected result. The cases of the views check below are run by the same script. The port wire check has five cases of its own, on a small top DEF that ``tests/run_check_faults.py`` holds: the good layout passes, a buffer 500 um from its pin and an inverter at the pin fail their item, and an unrouted port net and a pin without a shape end with exit code 2. The port path check has one case: a sign-off folder without the slow corner's parasitics must end with exit code 2 and name the file.

Runs on the layouts
-------------------

The floorplan and TopMetal2 checks were run on the partition's first global placement (``3_3_place_gp.def``). Every item passed but utilization, at 56.30% (351,077 um2 of cells and 300,205 um2 of SRAM in a core of 1,156,725 um2), which OpenROAD's design area report confirms. The 8 chains hold 501 or 502 scan flops each, 4,013 in all, and no flop is without scan. No top level had been placed by the flow yet, so the top items and the keep-out were seen only on the cases above and on a trial floorplan of the top, where every item passed but the partition row at y = 41.58 um, which the row-grid tolerance now admits. The TopMetal2 check passed there, with the nearest wide pair exactly 5 um apart.

Limits of the checks
--------------------

The checks read the DEF, not the GDS, so a shape that exists only in a macro's GDS is not seen. The SRAM LEFs and the partition's abstract have no TopMetal2. A polygon and a via's array of cuts count as their bounding boxes, and the spacing check does not judge notches within one piece of metal. Some placement targets of the specification are not judged: the x position of each partition, the width of the partition's SRAM gap, the order of the pin groups on the top's north edge, that each top chain passes its own segment before the partitions, and that no chain ends on the first stage of a synchronizer.

Flat timing and clock skew
--------------------------

The sign-off command times the top with the partition's Liberty view. It does not see the paths inside a partition that start or end at the partition's ports, and it measures clock skew over the top's own registers only. ``scripts/flat_timing.py`` times ``horst_fcm`` flat, with the netlists and parasitics of both levels, and measures the arrival of ``clk`` at every register of the top and of the four partitions. It runs ``scripts/flat_timing.tcl`` in OpenSTA, one session for each mode and corner, four at a time with one thread each. A run takes about two minutes on the sign-off outputs. The same script writes a netlist and estimated parasitics from a DEF in OpenROAD.

.. code-block:: sh

   python3 scripts/flat_timing.py
   python3 scripts/flat_timing.py --flow

Without options the check reads the sign-off outputs of both levels, ``build/signoff/LEVEL/layout/final.v`` and ``build/signoff/LEVEL/parasitics/CORNER.spef``, which a whole sign-off run of each level writes. The partition's netlist is linked under the top's four instances, and its parasitics are read once for each instance. With ``--flow`` the check takes each level's latest stage in ``build/LEVEL/results`` instead. A finished level gives its ``6_final.v`` and ``6_final.spef``. An unfinished one gives a netlist written from its latest DEF and parasitics estimated from the placement, and ``--top-def`` and ``--partition-def`` name other DEFs. The flow's parasitics are of one RC corner and are read at both corners, so figures from ``--flow`` are estimates.

Each session reads the standard cells and both SRAMs at its corner. At fast_1p32V_m40C the SRAMs' view is fast_1p32V_m55C, because the kit has none at -40 C. The constraints are ``constraints/horst_fcm_func.sdc`` and ``constraints/horst_fcm_shift.sdc``. ``SCAN_MODE_FREE`` is cleared first, so ``scan_en`` and ``test_mode`` are held by case analysis as in sign-off. The clocks are propagated, and the port delays count from the mean clock arrival as the constraints set it once the tree is built. While either level has no clock tree (a stage before ``4_cts``), the clocks stay ideal and skew is not measured, which fails the check. ``--clocks`` overrides the choice.

.. list-table::
   :header-rows: 1

   * - Item
     - Modes
     - Corners
     - Limit
   * - setup
     - ``func``, ``shift``
     - slow_1p08V_125C
     - worst slack at least 0
   * - hold
     - ``func``, ``shift``
     - slow_1p08V_125C, fast_1p32V_m40C
     - worst slack at least 0
   * - ``clk`` skew
     - ``func``
     - slow_1p08V_125C, fast_1p32V_m40C
     - at most 0.7 ns

   * - SRAM read path, setup from each SRAM's data outputs
     - ``func``
     - slow_1p08V_125C
     - worst slack at least 0, and at least one timed path
   * - hold into each SRAM's inputs but ``A_CLK``
     - ``func``
     - slow_1p08V_125C, fast_1p32V_m40C
     - worst slack at least 0, and at least one timed path

Setup and hold cover every path group, recovery and removal and the bounded crossings included. The SRAM items judge each of the ten SRAMs on its own, the eight in the partitions under each instance, so that the read-path margin and the hold into each memory are recorded (design review R10 and R11). Shift mode holds the memories idle by case analysis, so it has no SRAM paths and these items are not taken there. The skew limit is the specification's (Clocks, modes and resets). A ``clk`` register is an edge-triggered register on the rising edge of ``clk`` at either level, so clock gates and SRAMs are not counted. The arrival at its clock pin is taken midway between the early and the late arrival, and the skew is the latest arrival less the earliest. The SRAMs' ``A_CLK`` pins are listed apart and not judged.

The summary is printed and written to ``build/flat/summary.txt``. It gives the worst and total negative slack and the failing endpoints of each check, and the worst slack through each partition's ports (all but ``clk``). For each corner it lists the widest register pairs, the SRAM pins and the table below. Each session leaves ``MODE_CORNER.rpt`` with the worst endpoints of each path group, the worst paths through each partition's ports and the clock paths to the latest and the earliest register. The exit codes are those of the layout checks above.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - mean
     - mean arrival over the level's registers
   * - clk pin
     - arrival at the partition's first clock cell, its root buffer once it has a tree
   * - insertion
     - mean less clk pin
   * - mean - top's mean
     - how much later the partition's registers are clocked than the top's. The top's tree must deliver that partition's ``clk`` pin earlier by this amount.

The row ``all`` takes the registers of both levels. The constraints place the port delays at the register nearest that mean in a flat session, while the specification counts them from the top's registers (Port budgets). Port paths in flat timing are therefore moved by the last column of that row.

Bad inputs
~~~~~~~~~~

The first four cases were run with ``--flow`` on early layouts of both levels, the last on the sign-off outputs.

.. list-table::
   :header-rows: 1

   * - Case
     - Options
     - Result
   * - ``clk`` period cut to 5 ns
     - ``--modes shift --period 5``
     - shift setup -23.704 ns, fails. Without ``--period`` shift passes with 21.296 ns.
   * - skew limit of 0.1 ns
     - ``--modes func --corners fast_1p32V_m40C --skew-limit 0.1``
     - skew 0.467 ns, fails. With the 0.7 ns limit the same run passes.
   * - ideal clocks
     - ``--modes func --corners fast_1p32V_m40C --clocks ideal``
     - skew not measured, fails
   * - no sign-off outputs
     - ``--signoff build/flat/none`` in place of ``--flow``
     - cannot run, exit code 2
   * - SRAM items taken in shift mode, where the memories are idle
     - the first version of the SRAM items, without the mode test, on the sign-off outputs
     - every SRAM's hold item ``none``, fails. The items are now taken in ``func`` only.
   * - limits per corner and on the partitions' mean arrival
     - ``--skew-limits 0.25 0.15 --mean-limit 0.01`` on release 1.3's sign-off outputs (eco-1)
     - skew 0.269 ns against 0.25 ns and 0.187 ns against 0.15 ns, and five of eight mean offsets over 0.01 ns, fail. Without the options the same run passes with its output unchanged.

Runs on the layouts
~~~~~~~~~~~~~~~~~~~

The runs that decided something are kept in ``runs/horst_fcm``: ``flat_route1.txt`` with ``--flow`` on the flow's final layouts, ``flat_signoff_route1.txt`` on the sign-off outputs of the top's first route and the partition's second route, ``flat_signoff_route2.txt`` on those of the top's second route, ``flat_route3_before_eco.txt`` and ``flat_route3_after_eco.txt`` on the top's third route before and after its ECO stage, extracted as sign-off extracts, and ``flat_signoff_route3.txt`` on the sign-off outputs of the third route of both levels, which the README quotes. Runs on earlier layouts of the top failed setup and skew (0.980 ns at the slow corner, with ``u_part2``'s registers clocked 0.77 ns before the top's); the top's clock tree script now evens out the partitions' ``clk`` pins (``runs/horst_fcm_route1.rst``).

The 125 MHz grade
~~~~~~~~~~~~~~~~~

``--grade 125`` times the grade's layouts: the sign-off outputs in ``build/signoff/LEVEL_125``, or with ``--flow`` the flow's stages in ``build/LEVEL_125``, the grade's constraints and the grade partition's abstract, and it writes to ``build/flat_125``. The period is the grade's constraints' 8.0 ns. It judges the grade's own targets, tighter than the specification's 0.7 ns: skew at most 0.30 ns at the slow corner and 0.20 ns at the fast one, and each partition's mean register arrival within 0.05 ns of the top's. ``--skew-limit``, ``--skew-limits`` and ``--mean-limit`` set other limits. The port path check, the IR maps and the views check take ``--grade 125`` in the same way.

Limits of the check
~~~~~~~~~~~~~~~~~~~

Skew is judged in ``func`` alone. The typical corner, the skew of ``pclk`` and the clock slew are not judged here. In OpenSTA the constraints' mean arrival includes the SRAMs' clock pins, 10 of 19,006, which sign-off leaves out. Figures from ``--flow`` rest on one set of parasitics for both corners, or on estimates from the placement before routing.

Drop-in check
-------------

The 125 MHz grade must take release 1.3's place in the chip unchanged. ``scripts/drop_in.py`` compares the grade partition's abstract LEF with release 1.3's (the macro's size, class and origin, and every signal and supply pin with its direction, use, layers and rectangles) and the grade top's final DEF with release 1.3's (the die area, every pin with its net, direction, use, layer, shape, place and orientation, the order of the pins along each edge, and the places of the top's two SRAMs and four partitions). Antenna figures, obstructions, rows, tracks and the power grid's wires are not compared. A difference fails with the first three differences named, and a file that is missing or a statement that the check cannot read fails with exit code 2. ``make signoff`` runs it once both grades are built.

Ten cases in ``tests/run_check_faults.py`` give it bad inputs: a LEF pin moved by 10 um, moved to Metal3, or a supply pin renamed; the macro's size changed; a DEF pin moved; two DEF pins swapped, which fails both the pins and the pin order; a partition mirrored; an unknown key in a DEF pin; and a missing LEF. Each fails as expected, and each file compared with itself passes. On run grade-7 the check passed: 268 signal and 2 supply pins of the partition, and 464 signal and 2 supply pins, 466 pin places in their order and 6 macro places of the top.

Hand-off views
--------------

``scripts/check_views.py`` holds a level's hand-off views to the layout that they were written from and to sign-off's timing of that layout. It reads ``build/LEVEL/views`` (``--views``) and the output folder of a sign-off run with the timing check, ``build/signoff/LEVEL`` unless ``--signoff`` names another. The layout part reads the GDS with KLayout's Python module and the kit's layer map, ``libs.tech/klayout/tech/sg13g2.map`` under ``$PDK_ROOT``. The timing part runs ``scripts/check_views.tcl`` in OpenROAD, one session for each mode and corner. In run views-1 the whole check took 87 s for the partition and 135 s for the top on 3 threads.

.. code-block:: sh

   make check-views LEVEL=fcm_partition
   python3 scripts/check_views.py horst_fcm --signoff build/signoff/horst_fcm.timing --threads 3

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
   * - lef size
     - the LEF's ``SIZE`` equals the GDS's outline on the boundary layer (189/4), from the origin
   * - lef pins
     - every rectangle of every LEF pin is a pin shape of the GDS's top cell on the same layer, and each pin has a label with its name on one of its rectangles
   * - gds pins
     - every pin shape and label of the GDS's top cell belongs to a LEF pin
   * - obstruction LAYER
     - every shape of the metal layer in the GDS, the whole hierarchy flattened, lies under that layer's obstructions or its own pins
   * - liberty CORNER pins
     - the view's pins are the LEF's signal pins, with the same directions
   * - session CORNER MODE
     - the session's worst setup slack equals sign-off's within 0.5 ps
   * - liberty CORNER clock-to-output
     - for each output, the view's late arc times the constraints' late derate (1.05) lies within 3% and 20 ps of sign-off's
   * - liberty CORNER setup
     - for each input, the view's setup arc lies within 20 ps and 5% of the path inside the level (the data path to the register and the register's clock latency) of sign-off's

The session reads the libraries, the database, the parasitics and the constraints that sign-off's own session of that mode and corner read, as its ``sta.tcl`` names them, and reports the worst path from every input and to every output. Sign-off's clock-to-output of an output is the path's arrival at the port less the clock's arrival at the level's clock pin. Sign-off's setup of an input is the setup that the same path would need at the port, counted from the clock pin: the capture clock's arrival at the clock pin, less the uncertainty, the port's arrival and the slack, with the reconvergence credit taken back. The larger figure of the two modes is kept, because the view is written with the scan enable free and holds both. The view's table is read at the slews of that path at the clock pin and the port, and an output's at the load of the constraints plus the pin's own capacitance, which the view's load index includes. Both edges and the early tables are left out.

The tolerances follow from how the view is written. Its clock-to-output arcs carry no derate, because the top applies its own, so they are compared times the late derate. What is left is the tables' interpolation in the clock's slew, on which the tree's insertion delay depends far from linearly, and 3% and 20 ps cover it. A slow view of the partition timed at nominal RC, as the views were before the corners' own parasitics, is up to 0.126 ns short and fails at 10 outputs on the sign-off outputs of run views-1. The setup arcs hold the derates in their own way, so they may lie from sign-off by up to the derate's share of the path inside the level.

A port without a path that sign-off's modes time to a clock edge is named in a note and not compared. These are ``scan_en`` and ``test_mode``, which case analysis holds, and at the top the unread ``paddr[1:0]``. A path under a bounded delay (``set_max_delay``) is not compared either, so ``rst_n`` and ``presetn`` at the top are compared on their paths that end at a clock edge. The exit codes are those of the layout checks. A LEF statement other than those of an abstract (``MACRO``, ``PIN``, ``PORT`` with ``LAYER`` and ``RECT``, ``OBS``), a Liberty file that cannot be read, a report line that is not a number, and a missing view, sign-off file or session end the check with exit code 2.

Bad inputs
~~~~~~~~~~

``tests/cases/views`` holds a cut of the partition's views and of sign-off's timing of its second route: a LEF with three signal pins and two supply rectangles, the slow Liberty view of those pins, sign-off's worst slack, derates and the load of ``level_flag[0]``, and the session's report of ``compare_record[10]`` and ``level_flag[0]`` in ``func``. ``tests/run_check_faults.py`` draws a GDS from the unedited LEF for each case (pin shapes and labels, a shape 1 um inside each obstruction, and the outline), applies the case's edits and runs the check at the slow corner in ``func`` on the stored report.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - Result
   * - views
     - none
     - passes
   * - views_pin_moved
     - ``clk`` 0.96 um to the east in the LEF
     - lef pins and gds pins fail
   * - views_pin_layer
     - ``clk`` on Metal3 in the LEF
     - lef pins and gds pins fail
   * - views_pin_renamed
     - ``level_flag[0]`` named ``level_flag[1]`` in the LEF
     - lef pins, gds pins and liberty slow pins fail
   * - views_obstruction_short
     - the Metal3 obstruction ends at y = 650 um
     - obstruction Metal3 fails
   * - views_obstruction_missing
     - no Metal4 obstruction
     - obstruction Metal4 fails
   * - views_outline
     - ``SIZE`` 1750 by 670
     - lef size fails
   * - views_clock_to_output_later
     - ``level_flag[0]``'s late rise arc 0.2 ns later at the clock slews of 0.0966 and 0.174 ns
     - clock-to-output fails
   * - views_early_table_changed
     - the same change in the early table alone
     - passes
   * - views_setup_shorter
     - ``compare_record[10]``'s setup 0.1 ns shorter at the same clock slews
     - setup fails
   * - views_arc_on_other_clock
     - ``level_flag[0]``'s late arc related to ``pclk``
     - clock-to-output fails
   * - views_heavier_load
     - 200 fF on ``level_flag[0]`` in sign-off's facts
     - clock-to-output fails
   * - views_session_unlike_signoff
     - sign-off's worst slack 0.700 ns
     - session fails
   * - views_report_unreadable, views_lef_polygon, views_liberty_unreadable, views_signoff_missing
     - a number with a letter O, a pin drawn as a polygon, the library's last brace gone, a sign-off folder that does not exist
     - cannot run, exit code 2

All 17 cases give the expected result.

Runs on the layouts
~~~~~~~~~~~~~~~~~~~

Both levels of run views-1 passed every item. The record "Hand-off views of both levels" gives the largest gap at each corner and the same check on a slow view timed at nominal RC, which failed. On route-3 the top failed three setup items at two scan inputs, whose long wires to their first cells sign-off drove from the port's driving cell while the view took them inside its arcs. On route-4, with a buffer at every switching port's pin, both levels passed every item at all three corners (Fourth route of both levels).

Limits of the check
~~~~~~~~~~~~~~~~~~~

Cut layers are not compared, because every cut lies inside the metals above and below it. Hold arcs, the clock pin's insertion delays and pulse widths are not compared, nor the edge and the early tables that sign-off's worst path does not take. Each port is compared at the slews and load of its worst path in sign-off, so a table that is wrong only far from them is not seen. The netlist, the SPEF files and the SDC files of the views are not judged here: sign-off reads the same netlist and parasitics, and the SDC files are the committed constraints.

IR drop maps
------------

The sign-off command solves the static drop of each supply net at the workload's power and writes the voltage at the supply pins of every instance to ``ir/NET.voltage.csv`` in its output folder. ``scripts/ir_map.py`` reads those files for one level, scales the drop to 1.25 times the power, holds it to the level's share of the limit in the specification (Power grid and IR budget), lists the hot spots and draws a map of each rail. It needs Python 3.11 and NumPy and takes about 16 seconds at the top.

.. code-block:: sh

   python3 scripts/ir_map.py fcm_partition
   python3 scripts/ir_map.py horst_fcm
   python3 scripts/ir_map.py fcm_partition --run build/signoff/fcm_partition.power --images doc/images

The level's output folder is ``build/signoff/LEVEL`` unless ``--run`` names another. The check reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` there (``--nets``), and the die and the placed partitions from ``layout/final.def``. At the top it also reads the partition's folder, ``build/signoff/fcm_partition`` unless ``--partition-run`` names another. The maps are written as ``ir_LEVEL_NET.png`` to ``build/ir`` (``--images``). ``--label WORD`` names them ``ir_LEVEL_WORD_NET.png`` and puts the word into their titles, for voltage files from a solve other than the command's own.

A net whose median voltage is below half the supply is a ground net, and its drop is its voltage. On the other nets the drop is the supply less the voltage. The supply is 1.2 V (``--supply``), that of the typical corner at which the command solves. Static drop is proportional to the current, so the drop at 1.25 times the power is 1.25 times the drop in the file (``--scale``).

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Limit at 1.25 times the power
   * - NET worst drop
     - partition
     - 0.5% of the supply (6 mV)
   * - NET worst drop
     - top
     - 1.5% (18 mV)
   * - NET combined drop at ``u_partk``
     - top
     - 2% (24 mV) for the top's drop at the partition plus the partition's worst drop

The shares are the locked ``ir_drop_pct`` of each level, which hold at the workload's power, times 1.25. The solver gives a hardened block a single voltage, at its centre, and that node's drop is taken as the top's drop at the partition's pins. Since the two shares add up to 2%, the combined item can only fail where a level also fails its own share.

Hot spots
~~~~~~~~~

The pins are gathered into bins of 10 um, so that each bin spans two rows and holds pins of both rails, and each bin takes the worst drop in it. A peak is a bin with no higher bin within 150 um. That is about two TopMetal1 strap pitches (76.8 um in the partition, about 74 um at the top), so the ripple between neighbouring straps does not turn every gap into a peak. A peak is a hot spot when its drop is above half of the level's share, that is 3 mV in the partition and 9 mV at the top at 1.25 times the power (``--threshold`` in percent). Half the share is used because a spot that takes that much of the share by itself leaves too little for a later rise in local power, from an ECO or a busier workload, while a local strap or more vias can still be added. Peaks below it follow the grid's ordinary ripple.

The check prints every hot spot, up to 20, or the five highest peaks when there is none. Each line gives the drop, the place and the instance and pin. Where that is a filler cell, which only sits on the rail, the nearest other cell is named too.

Expected hot spots
~~~~~~~~~~~~~~~~~~

The specification (Power grid and IR budget, Clock tree) expects hot spots at three kinds of place, and the check prints the drop at each of them on every rail, with its place, its instance and whether it is above the threshold. Each place is found in the layout rather than given as coordinates.

.. list-table::
   :header-rows: 1

   * - Place
     - Level
     - How it is found
     - Drop printed
   * - clock root
     - both
     - the instances on the net of port ``clk`` in the DEF
     - at the root's own pin, and the worst within 150 um of it
   * - keep-out edge
     - top
     - the routing blockages on TopMetal2, the grid's top layer, in the DEF, and each of their edges that lies inside the die
     - the worst in a band 150 um wide beside the edge and outside the keep-out, with the number of cells other than fillers in that band. A pin beyond the edge's ends, as near the keep-out's corner, counts with neither edge.
   * - partition
     - top
     - every ``fcm_partition`` instance, west to east, and the side of it on which the level's supply taps stand (``power.sources`` in the level's sign-off configuration and the files that it includes)
     - at the partition's node

A partition whose taps all stand on one side is fed from that side alone, as ``u_part0`` (taps east only) and ``u_part3`` (taps west only) are. The line ``NET drop through both levels`` gives, for each rail, the partition with the largest drop at the top, that drop, the partition's own worst drop and their sum.

The map is 960 pixels wide, north up. Each bin is coloured by its worst drop on a scale from 0 to the rail's worst, which the colour bar gives in mV. Grey bins hold no supply pin of the level: the SRAMs have one pin node each, and at the top each partition has one at its centre. The die is outlined in black, the partitions at the top in grey, and the printed hot spots or peaks are circled and numbered.

The exit codes are those of the layout checks. The check cannot run (exit code 2) when a voltage file or DEF is missing, a line of a voltage file has other than six fields or a field that is not a number, the DEF has no ``DESIGN``, ``UNITS`` or ``DIEAREA`` or is of another level, the limits give no ``ir_drop_pct``, no instance is on the net of port ``clk``, or the clock root has no voltage. At the top it also cannot run when a partition has no voltage, the DEF has no TopMetal2 blockage or one with no edge inside the die, no supply pin lies within 150 um of a keep-out edge, or the configuration gives a rail no supply taps.

``make signoff`` runs the check on both levels after the sign-off command, on ``build/signoff/fcm_partition`` and ``build/signoff/horst_fcm``, and a missing folder fails that step.

Bad inputs
~~~~~~~~~~

Each folder in ``tests/cases/ir`` is laid out like a sign-off output folder, with hand-written voltage files of a few pins and a DEF that holds the die, the ``clk`` port and its root and, at the top, two partitions and the keep-out's TopMetal2 blockage. ``tests/cases/ir/cases.toml`` lists the cases, each with its folders, its edits to their files, the exit code, the failing items and the lines that the output must hold. ``tests/run_check_faults.py`` (``make ci-check-faults``) runs them with the layout checks' cases, on copies in ``build/checks/cases``. All eight give the expected result, and the runner's last line counts them with the 47 cases of the layout checks and the 17 of the views check, 72 in all.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Result
   * - ``ir_good``
     - ``good``: nine pins on each rail of the partition, at most 0.3 mV below the rail
     - passes, exit code 0
   * - ``ir_drop_3pct``
     - ``drop_3pct``: the same with one VDD pin at 1.164 V, 3% below the supply
     - VDD worst drop 45.000 mV (3.750%) at 1.25 times, fails with exit code 1, and that pin is the only hot spot
   * - ``ir_bad_line``
     - ``bad_line``: the same with the voltage left out of one VSS line
     - cannot run, exit code 2
   * - ``ir_no_run``
     - ``--run`` naming a folder that does not exist
     - cannot run, exit code 2
   * - ``ir_partition_no_clock_root``
     - ``good`` with nothing but the port on net ``clk``
     - cannot run, exit code 2
   * - ``ir_top_good``
     - ``top_partition_drop`` with ``u_part0`` at 1.1998 V on VDD, and ``good`` as its partition
     - passes, and prints ``u_part0`` with taps on the east only, both inner edges of the keep-out and the clock root
   * - ``ir_top_partition_drop``
     - ``top_partition_drop``: a top with ``u_part0`` at 1.180 V on VDD
     - VDD worst drop 25.000 mV (2.083%) and combined drop at ``u_part0`` 25.375 mV (2.115%), both fail with exit code 1, and ``u_part0`` is printed as a hot spot
   * - ``ir_top_no_keepout``
     - ``top_partition_drop`` with the keep-out's blockage on TopMetal1
     - cannot run, exit code 2

Runs on the layouts
~~~~~~~~~~~~~~~~~~~

The run record "IR drop maps at 1.25 times the power-virus power" gives the figures, the hot spots and the maps of both levels.

Limits of the check
~~~~~~~~~~~~~~~~~~~

The drop is static, and the check sees only the pins in the voltage files, not the nodes of the straps between them. A partition is one node at the top, so a drop that differs along its pins is not seen. Current density is not judged. The figures are those of the power that the sign-off run was given, so a run that leaves out a block's power or averages the wrong window understates the drop, and the check cannot tell.
