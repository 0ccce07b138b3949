Integration notes
=================

HORST-FCM is delivered as one hard block, ``horst_fcm``, of 7,140 x 1,080 um in IHP SG13G2. It contains four instances of the hardened partition ``fcm_partition`` in a row along the south edge and ten SRAMs, two in each partition and two at the top. The compare records enter on the south edge, and all other signals on the north edge, east of the fuse bank corner. The block uses all seven metal layers of the kit, so the chip routes nothing over it. Coordinates are in the block's frame, with the origin at the south-west corner of the die. The ports, registers and resets are given in the interface specification, and the floorplan and its sizes in the specification.

Every figure below names the run that made it. Version 1.5 delivers both tops laid out again from RTL in which the APB bridge's view of the ``clk`` reset passes one more ``pclk`` register, release 1.3's in run ``top-15`` and the 125 MHz grade's in run ``grade-9``, on the same partitions. Its pins, outline, pin order, macro places, power grid and taps are release 1.3's, and the section Tops of version 1.5 gives the figures that moved. Elsewhere the figures of the tops name the runs of release 1.3 and 1.4, and the chip must take the clock insertion and port arcs from version 1.5's own Liberty views. Release 1.3 delivered the top of run ``eco-1``: the layout of run ``route-5`` with a functional ECO in metal alone, made at commit 379b635, which moves four pins to another net and routes two nets again, so that an APB access in test mode right after ``rst_n`` completes (ECO of release 1.3, in the run records). Its cells, pins, clock tree and every layer above Metal3 are route-5's, and its sign-off, flat timing, drop and power figures equal route-5's to 0.001 ns and 0.001 mW, so the figures of route-5 below hold for it. Run ``route-5`` is the top's layout at commit ae2975c, on the partition of run ``route-4``, and its record is Fifth route of the top, in the run records. Run ``route-4`` is the layout of version 1.1, with both levels at commit f09e088, and its record is Fourth route of both levels. Run ``route-3`` was the layout of version 1.0. Run ``views-1`` built both levels with ``make`` from an empty build folder at commit d032800 and checked the views (Hand-off views of both levels, in the run records). Release 1.4 adds a 125 MHz grade of the same block, which is given under 125 MHz grade, and every other section describes release 1.3.

Pins
----

Every signal pin is a Metal2 rectangle, 0.2 um wide and 1 um deep, at the die's edge. The 256 ``compare_record`` pins lie on the south edge in channel order, each partition's 64 pins under that partition. Partition *k* spans x = 25 + 1,780\ *k* to 1,775 + 1,780\ *k* um and y = 41.58 to 741.58 um. The other signal pins lie on the north edge, east of the keep-out at x = 892.5 um: the APB group with ``pclk`` and ``presetn``, the scan and test group, and ``vector_address``, ``rst_n``, ``clk``, ``trigger_out`` and the unload stream around the centre at x = 3,570 um. The table gives each group's first and last pin, and the LEF abstract gives every rectangle.

.. include:: integration_pins.inc

Every port that switches has a buffer of its own, an sg13g2_buf_4, within 50 um of its pin, which the port wire check confirms on ``route-4`` (Layout checks). The chip therefore sees one cell's input or output at each pin, and no wire of the block beyond it. ``paddr[0]`` and ``paddr[1]`` drive nothing and show no capacitance. On ``route-3`` the scan inputs drove up to 2 mm of wire to their first cell, and ``scan_in`` showed up to 238 fF.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Registers
   * - ``clk``
     - 117.5 MHz (8.51 ns)
     - 20 MHz (50 ns)
     - 2,944 at the top and 4,013 in each partition
   * - ``pclk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 20 MHz (50 ns)
     - the APB bridge's ``pclk`` side, 91 registers

The top's ``clk`` tree starts at the ``clk`` pin at the centre of the north edge. It drives the top's registers, the two vector SRAMs and the ``clk`` pins of the four partitions, each of which has a tree of its own. The top delivers each partition's ``clk`` pin early by the partition's insertion delay at the pin's slew, so that the partition's registers arrive with the top's on the mean at the slow and at the fast corner, well within the 0.7 ns skew limit. For this the partition's clock report gives its registers' mean latency at several slews of its ``clk`` pin. ``pclk`` has a small tree near the APB pins.

The insertion delay from the block's ``clk`` pin is given by the Liberty views as the clock tree paths of the ``clk`` pin. The chip must balance its clock to the block against it and against the channel logic that drives ``compare_record`` and ``vector_address``.

.. list-table:: Arrival of ``clk`` in the top's clock report of ``route-5``, at each corner's own parasitics, in ns from the block's ``clk`` pin
   :header-rows: 1

   * - Point
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - the top's 3,034 registers of both clocks, mean
     - 1.752
     - 1.160
     - 0.824
   * - ``u_part0/clk`` to ``u_part3/clk``, early
     - 0.681 to 0.770
     - 0.479 to 0.522
     - 0.367 to 0.383
   * - vector SRAMs' ``A_CLK``, early
     - 1.606 and 1.661
     - 1.036 and 1.101
     - 0.711 and 0.788

.. list-table:: Insertion delay of ``fcm_partition`` from its ``clk`` pin, in its clock report of ``route-4``, at each corner's own parasitics
   :header-rows: 1

   * - Corner
     - Mean over 4,013 registers
     - Earliest
     - Latest
   * - slow_1p08V_125C
     - 0.966 ns
     - 0.872 ns
     - 1.018 ns
   * - typ_1p20V_25C
     - 0.621 ns
     - 0.561 ns
     - 0.655 ns
   * - fast_1p32V_m40C
     - 0.427 ns
     - 0.387 ns
     - 0.451 ns

.. list-table:: Clock tree paths of the ``clk`` pin in the Liberty views of runs ``route-5`` (top) and ``route-4`` (partition), rising, at a slew of 0.1 ns at the pin, in ns
   :header-rows: 1

   * - View
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``horst_fcm``, earliest to latest register
     - 1.640 to 1.960
     - 1.087 to 1.311
     - 0.773 to 0.960
   * - ``fcm_partition``, earliest to latest register
     - 0.833 to 1.080
     - 0.549 to 0.708
     - 0.384 to 0.491

In flat timing of ``route-5`` over both levels, on sign-off's outputs, the 18,996 registers of ``clk`` meet within 0.269 ns at the slow corner and 0.187 ns at the fast one, against the limit of 0.7 ns. On the mean, the partitions' registers arrive -0.023 to +0.017 ns from the top's at the slow corner and -0.020 to +0.011 ns at the fast one. On ``route-4`` the skew was 0.569 and 0.272 ns, and on ``route-3`` 0.289 and 0.154 ns.

Port timing budgets
-------------------

Each delay is the part of the cycle that lies outside the block, counted from the mean clock arrival at the block's registers, not from the ``clk`` pin. Every minimum delay is 0. The block was closed with sg13g2_buf_4 driving each input and 20 fF on each output, at slow_1p08V_125C with maximum RC for setup and at every corner for hold, with 0.25 ns of setup and 0.05 ns of hold uncertainty and 5% derates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``compare_record``, ``vector_address``
     - ``clk``
     - 3.0 ns input
     - 20 ns input
   * - ``unload_ready``
     - ``clk``
     - 4.3 ns input
     - 20 ns input
   * - ``unload_data``, ``unload_valid``
     - ``clk``
     - 4.3 ns output
     - 20 ns output
   * - ``trigger_out``
     - ``clk``
     - 4.6 ns output
     - 20 ns output
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 9.0 ns input
     - 20 ns input
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 9.0 ns output
     - 20 ns output
   * - ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``
     - ``clk``
     - 4.25 ns, half the period
     - 20 ns
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``pclk``
     - 10 ns, half the period
     - 20 ns
   * - ``scan_en``, ``test_mode``
     -
     - held at 0, not timed
     - held at 1, not timed

.. include:: integration_ports.inc

For each port group the table gives the range of its pin capacitance and of its arcs in the Liberty views, the setup and hold requirements and the latest and earliest clock-to-output. A negative setup means that the data may arrive after the clock edge at the pin, since the block's registers see the clock later. In a timing session on the final layout of ``route-4`` at sign-off's capacitance, which reads it as the project's timing report does (within 0.04 ns of sign-off's own worst slacks, run record Fourth route of both levels), every path from an input port keeps at least +1.156 ns of setup and +0.073 ns of hold inside the block at its budget, and every path to an output port +1.634 and +0.159 ns.

A chip path to or from the block must fit in its budget at the slow corner. A weaker driver than sg13g2_buf_4 or a load above 20 fF slows the block's side of the path beyond what the block was closed for, and must be timed at chip level. ``trigger_out`` is a ``clk`` register output and must be synchronized where the chip uses it in another clock. The partition's own budgets are derived in Timing budgets.

The hand-off SDC files are the block's own constraints. They place the port delays at the mean arrival through the sign-off command's SDC procedure ``at_mean_arrival``, which the chip must provide or replace by a reference of its own that gives the same budgets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - In ``func``
     - In ``shift``
   * - ``rst_n``
     - ``clk`` of the top and the partitions
     - asserted asynchronously, active low, released through the top's ``clk`` reset synchronizer
     - held high
   * - ``presetn``
     - ``pclk`` side of the APB bridge
     - asserted asynchronously, active low, released through a ``pclk`` reset synchronizer
     - held high

The chip needs no reset synchronizer for the block. Both resets may be asserted at any time and released in either order, and a reset of one domain alone creates, repeats or loses no APB access. The minimum lengths of the resets and what an access meets during one are given in the interface specification, Resets. The ``clk`` domain leaves reset two ``clk`` edges after ``rst_n`` rises, and the synchronized reset then reaches every partition register through the partition's own tree within the cycle. In test mode the synchronizers are bypassed and the registers take their reset straight from the ports, so the tester must hold both resets high while it shifts. From release 1.3 the APB answers in test mode as in functional operation, with ``clk`` at its own period. With a slower ``clk`` the tester must not use the APB until 3 ``clk`` cycles after ``rst_n`` rises (interface specification, Resets).

Supply
------

The block has one supply, VDD and VSS, at 1.2 V nominal. The SRAMs' array supply is joined to VDD inside the block.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
   * - top
     - TopMetal2 horizontal straps, 10 um wide in VDD and VSS pairs 5 um apart, across the whole width and over the partitions, and TopMetal1 vertical straps outside the partitions
   * - partition
     - TopMetal1 vertical straps in VDD and VSS pairs, which are its supply pins, Metal5 straps over the SRAMs, and Metal1 rails

The chip feeds each rail at the five TopMetal2 taps below, on the lowest or the highest strap pair of the grid. The block's drop was analysed with exactly these feeds.

.. list-table::
   :header-rows: 1

   * - Taps
     - x (um)
     - y of VDD (um)
     - y of VSS (um)
   * - south, at the three channels
     - 1,789.88, 3,569.72 and 5,349.56
     - 13.29
     - 28.29
   * - north, at 0.3 and 0.7 of the width
     - 2,142.00 and 4,998.00
     - 1,053.51
     - 1,068.51

The LEF abstract gives every TopMetal2 strap of a rail as a shape of that rail's pin, and the ends of the top's Metal1 rails at the east edge as further shapes of 0.16 x 0.44 um, which are not meant as feeds. Above y = 810 um the straps start at x = 894.5 um, east of the keep-out.

The block's static drop budget counts from its taps to its cells: 1.5% for the top and 0.5% for a partition at 1.25 times the power-virus power (specification, Power grid and IR budget). On ``route-5`` the top dropped 7.898 mV (0.658%) on VDD and 7.838 mV (0.653%) on VSS, and a partition of ``route-4`` 0.629 mV (0.052%) and 0.385 mV (0.032%), with each partition at its own run's 21.60 mW. Through both levels the drop was 0.711% on VDD and 0.685% on VSS, at ``u_part0``, and neither level showed a hot spot. The block drew 97.162 mW in the top's sign-off power run of ``route-5`` (98.002 mW on ``route-4``). The chip's drop up to the taps comes on top and must be budgeted by the chip, as must any feed at other points than the taps. The chip's TopMetal2 lines beside the block's straps keep the kit's TM2.bR spacing, 5 um where a line is wider than 5 um and the two run side by side for more than 50 um.

Fuse bank keep-out
------------------

The north-west corner, x 0 to 892.5 um and y 810 to 1,080 um, is held for the chip's trim fuse bank. The block places no cell and draws no shape there on any layer, straps and fill included, which the floorplan check confirms on ``route-4``. The block's TopMetal2 straps above y = 810 um start east of the corner, and its TopMetal1 straps west of x = 892.5 um end at y = 810 um.

The LEF abstract obstructs the whole outline on Metal1 to TopMetal2, the corner included, so a router that takes the abstract as it is will not use the corner. The chip must place the fuse bank and its wiring there by overriding that obstruction, and its own checks must then show the bank clear of the block's shapes at the corner's edges.

Scan and test mode
------------------

The block has 9 scan chains. Chain *k* (0 to 7) runs on ``clk`` from ``scan_in[k]`` through a segment of the top and then through chain *k* of ``u_part3``, ``u_part2``, ``u_part1`` and ``u_part0``, east to west, and ends at ``scan_out[k]``. The last partition, ``u_part0``, lies next to the scan pins. Chain 8 runs on ``pclk`` and holds the APB bridge's ``pclk`` registers. Every register is a mux-D scan flop, and the clock gates pass the clock while ``scan_en`` is high.

.. list-table:: Scan flops on each chain, partition of ``route-4`` and top of version 1.5 (both grades alike)
   :header-rows: 1

   * - Chain
     - Top segment
     - Each partition
     - Whole chain
   * - 0, 2, 5
     - 368
     - 501
     - 2,372
   * - 1, 3, 4, 6, 7
     - 368
     - 502
     - 2,376
   * - 8
     - 91
     -
     - 91

The block holds 19,087 scan flops. A shift runs with ``test_mode`` and ``scan_en`` at 1, both clocks at up to 20 MHz and both resets held high, so loading the longest chain takes 2,376 cycles (118.8 us). The SRAMs are outside the chains and stay idle while ``scan_en`` is high, so scan does not test them. In ``func`` both test ports must be held at 0. Sign-off holds ``scan_en`` and ``test_mode`` constant by case analysis in both modes, at 0 in ``func`` and at 1 in ``shift``, so no path from either port is timed. The settle time of their transitions is verified nowhere: the ``scan_en`` tree to every scan flop's select, every clock gate's test enable and the SRAM wrappers' enable gates, and the ``test_mode`` paths to the reset bypasses. The chip's test program must allow for the scan enable tree's delay after each change of ``scan_en`` or ``test_mode``, before the next shift or capture edge. In the partitions of ``route-4`` every chain ends on a register with a reset, so the scan outputs are known after a reset in ``func``. The reset simulation of the layout netlists of ``route-4`` found no unknown output (run ``clean-4``).

Hand-off views
--------------

``make`` builds every view of both levels from a clean checkout, the partition's first, because the top is built on the partition's final views. ``make views LEVEL=fcm_partition`` or ``LEVEL=horst_fcm`` builds one level's and gathers them in ``build/LEVEL/views``. Run ``views-1`` took 186 s on 3 threads for both levels. The views are built, never committed.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/LEVEL/views``
     - Made from
   * - GDS, the top's with the partitions and SRAMs merged
     - ``LEVEL.gds``
     - the final layout
   * - LEF abstract
     - ``LEVEL.lef``
     - the final layout
   * - Liberty at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - the final layout and the SPEF of the same corner, one corner a session, from the ``func`` constraints without their driving cells and with the scan enable free, so that the views hold the shift paths too
   * - Verilog netlist, routed, with scan
     - ``LEVEL.v``
     - the final layout
   * - SPEF at each corner
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - one extraction with the kit's nominal rules, its capacitance taken 1.12 times at the slow corner and 0.88 times at the fast one, as sign-off takes them
   * - SDC for ``func`` and ``shift``
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the committed constraints

The kit has no SRAM view at -40 C, so the fast views are built with the SRAMs' fast_1p32V_m55C models. Every figure of the fast Liberty views and of fast-corner timing that rests on the SRAMs is therefore an estimate, and the header of each fast Liberty view says so. No port arc of either level passes through an SRAM, since the read data is registered at the SRAM's pins, so the SRAM models enter the fast views only through the clock tree that drives them.

The Liberty views' clock-to-output arcs carry no derate, because the chip's timing applies its own, while their setup arcs hold the block's 5% derates. In run ``views-1`` every view agreed with sign-off's timing of the same layout within the tolerances of the views check, and every LEF pin and obstruction agreed with the GDS (Checks, Hand-off views).

On ``route-5`` the top's views check passed every item at all three corners again (largest gaps: setup -0.043 ns at ``rst_n`` at the slow corner, clock-to-output +0.048 ns at ``scan_out[6]``, at most 74% of the allowance). On ``route-4`` the views check passed every item of both levels at all three corners: every LEF pin and obstruction agreed with the GDS, and every Liberty arc agreed with sign-off's timing of the same layout within the check's allowance (Fourth route of both levels, in the run records). On ``route-3`` the top's views had been up to 0.162 ns more pessimistic than sign-off at ``scan_in[6]`` and ``scan_in[5]``, whose long wires to their first cells now stand behind buffers at the pins.

.. list-table:: Largest gap between the Liberty views and sign-off in the views check on ``route-4``, in ns, view less sign-off
   :header-rows: 1

   * - Level and figure
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - ``fcm_partition`` clock-to-output, times 1.05
     - +0.036
     - +0.031
     - +0.025
   * - ``fcm_partition`` setup
     - -0.031
     - -0.027
     - -0.022
   * - ``horst_fcm`` clock-to-output, times 1.05
     - +0.010
     - +0.009
     - +0.007
   * - ``horst_fcm`` setup
     - -0.007
     - -0.007
     - -0.006

Tops of version 1.5
-------------------

Both tops were laid out again from the patched RTL, release 1.3's at commit 0c267b7 and the grade's at commit aa67a9c, with the partitions of ``route-4`` and grade-7 unchanged. Release 1.3's top now takes the grade's placement hook, which keeps a reset inverter that placement left behind the ``rst_n`` port and keeps the port nets out of repair. The grade's top repairs the hold of its scan shift paths before routing at a margin of its own, after every other end, and its routed ECO slows the earliest gated branch of the top's clock tree. The table gives the figures that moved, from each top's sign-off (so15-top-2 and so125-top-4) and the project's own checks on its outputs (checks-15 and checks-16).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3's top, ``top-15`` (was ``eco-1``)
     - 125 MHz grade's top, ``grade-9`` (was grade-7)
   * - sign-off setup / hold, func
     - +1.138 / +0.049 ns (+1.070 / +0.051)
     - +0.513 / +0.013 ns (+0.422 / +0.064)
   * - flat setup / hold, func; shift
     - +0.860 / +0.049 ns; +24.449 / +0.049 ns
     - +0.407 / +0.013 ns; +23.574 / +0.013 ns
   * - skew of ``clk`` registers, slow / fast
     - 0.223 / 0.186 ns (0.269 / 0.187)
     - 0.205 / 0.176 ns (0.216 / 0.215)
   * - partitions' mean arrival against the top's, slow / fast
     - -0.013 to +0.065 ns / -0.084 to -0.006 ns (within 0.023)
     - within 0.022 / 0.022 ns (0.017 / 0.058)
   * - port paths at their budgets, inputs / outputs, setup and hold
     - +1.346 / +0.085 ns, +1.966 / +0.161 ns
     - +0.748 / +0.043 ns, +1.566 / +0.171 ns
   * - drop at 1.25 times through both levels, VDD / VSS
     - 0.710% / 0.685%
     - 0.742% / 0.725%
   * - workload power
     - 97.107 mW (97.162)
     - 103.091 mW (102.739)
   * - placed cells at the top
     - 13,129 (12,775)
     - 13,326 (13,215), under the grade's own 13,414
   * - sequencer cells' median x
     - 2,834 um (2,862)
     - 3,521 um (3,562)
   * - views check, largest gap
     - setup -0.029 ns at ``compare_record[35]``, clock-to-output +0.036 ns at ``scan_out[3]``, at most 47% of the allowance
     - setup -0.011 ns at ``pwrite``, clock-to-output +0.015 ns at ``pslverr``, at most 35% of the allowance

The grade's worst hold, +0.013 ns at the fast corner, is a scan shift path between two of the top's level registers behind different clock gates, and its worst input hold, +0.043 ns, the path from ``scan_in[8]`` into the first flop of the ``pclk`` chain. Both meet sign-off's limits, and they matter only while ``scan_en`` selects the scan data. The partitions' registers of ``top-15`` arrive up to 0.084 ns before the top's on the mean at the fast corner, against 0.023 ns on ``eco-1``, because the top's tree came out differently on the new netlist. Release 1.3 sets no target on this figure, and the skew of 0.223 ns stays well within 0.7 ns.

125 MHz grade
-------------

The 125 MHz grade of release 1.4 is the same block with ``clk`` at 8.0 ns in ``func``. It is synthesized from release 1.3's RTL with the ECO's patch applied, so the test-mode fix is in its netlist, and both levels are laid out again. Every other target is release 1.3's: ``pclk`` at 20 ns, shift at 50 ns, the clock uncertainties and derates, the drop limit, the partition's utilization, both outlines and the keep-out. The port budgets are kept in ns, so the ``clk`` scan ports keep 4.25 ns in ``func``, which at 8.0 ns is no longer half the period.

The grade is a drop-in for release 1.3, and the chip places it as it places release 1.3. Both levels keep release 1.3's outline, pins, pin order, macro placement, power grid and supply taps. The drop-in check compares the grade partition's abstract pins and the grade top's outline, pins, pin order and macro placement with release 1.3's, and passed on run grade-7.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - 125 MHz grade
   * - ``clk`` in ``func``
     - 8.51 ns
     - 8.0 ns
   * - constraints in ``constraints/``
     - ``horst_fcm_func.sdc``, ``horst_fcm_shift.sdc``, and ``fcm_partition_func.sdc``, ``fcm_partition_shift.sdc`` for the partition
     - ``horst_fcm_125_func.sdc``, ``horst_fcm_125_shift.sdc``, and ``fcm_partition_125_func.sdc``, ``fcm_partition_125_shift.sdc`` for the partition
   * - hand-off views
     - ``build/horst_fcm/views``, ``build/fcm_partition/views``
     - ``build/horst_fcm_125/views``, ``build/fcm_partition_125/views``, with release 1.3's file names

The grade's constraints differ from release 1.3's only in the ``clk`` period and in the bounds taken from it, which are 8.0 ns for the ``rst_n`` maximum delay and for the maximum delays between ``clk`` and ``pclk``. ``make`` builds the grade's views together with release 1.3's, and ``make views LEVEL=fcm_partition_125`` or ``LEVEL=horst_fcm_125`` builds one level's. The SDC files among the views are the grade's constraints under release 1.3's names.

The insertion delay of ``clk`` differs at both levels, so the chip must balance its clock to the grade against the grade's own Liberty views and not against the figures under Clocks. The partition's clock root is an sg13g2_inv_4 in place of the tree builder's larger inverter. In the partition's clock report of grade-7 its registers' mean latency from the ``clk`` pin is about 1.33 ns at slow_1p08V_125C, 0.81 ns at typ_1p20V_25C and 0.54 ns at fast_1p32V_m40C, against 0.966, 0.621 and 0.427 ns on ``route-4``. The top keeps a delay buffer at every partition ``clk`` pin, which its ECO on the routed layout sizes, so that the partitions' registers stay in step with the top's at both corners. The top's registers are clocked later than release 1.3's to match, and their mean arrival is given in the table below.

.. list-table:: Flat timing through both levels of run ``grade-7`` (commit c287e41), on sign-off's netlists and parasitics
   :header-rows: 1

   * - Figure
     - Corner
     - Result
   * - setup in ``func``
     - slow_1p08V_125C
     - +0.407 ns
   * - hold in ``func``
     - fast_1p32V_m40C
     - +0.048 ns
   * - setup in ``shift``
     - slow_1p08V_125C
     - +23.255 ns
   * - hold in ``shift``
     - fast_1p32V_m40C
     - +0.064 ns
   * - skew of ``clk`` registers through the hierarchy
     - slow_1p08V_125C and fast_1p32V_m40C
     - 0.216 and 0.215 ns
   * - mean arrival at the top's registers from the ``clk`` pin
     - slow_1p08V_125C and fast_1p32V_m40C
     - 2.519 and 1.082 ns

Inside the block the grade's layout differs in ways that move no pin. The sequencer is placed in a region at the die's centre, with its cells' median at x = 3,562 um on grade-7, where the specification places it at 3,570 um (Cross-die wires) and release 1.3's top of ``eco-1`` has it at 2,862 um. The layout flow's timing repair leaves out the setup paths from the free ``scan_en`` and ``test_mode`` ports, which sign-off holds constant in both modes, and the top repairs hold into the partitions against 0.05 ns more uncertainty at their ``clk`` pins. Run grade-7 places 15,752 cells in the partition and 13,221 at the top, against 15,509 on ``route-4`` and 12,775 on ``eco-1``.

The grade's sign-off status is given in the README, under Status.

Sign-off status
---------------

In version 1.5 both partitions say SIGNOFF PASS again (so15-part, so125-part-2). Release 1.3's top of ``top-15`` says SIGNOFF OPEN on the mutant score alone, with setup +1.138 ns, hold +0.049 ns and 97.107 mW (so15-top, and so15-top-2 again). The grade's top of ``grade-9`` says SIGNOFF OPEN on the mutant score alone too, with its goals met: setup +0.513 ns, hold +0.013 ns, 103.091 mW and 13,326 placed cells (so125-top-4). The rest of this section describes the runs of release 1.3.

Both levels are routed to GDS with their scan chains and clock trees, with no router violation. The partition's whole sign-off run on ``route-4`` says SIGNOFF PASS, with setup +0.684 ns at the slow corner, hold +0.064 ns at the fast one and a power of 21.595 mW. The top's whole sign-off run on ``route-5`` passed 29 checks, LVS and DRC among them, with setup +1.070 ns, hold +0.051 ns and a power of 97.162 mW. It says SIGNOFF OPEN, so the top is not signed off. The sign-off of release 1.3's top, ``eco-1``, under its own configuration (``signoff/horst_fcm_eco.toml``), passed 30 checks with the same figures, its frozen table and its goals among them, and is SIGNOFF OPEN on the same row. Every check passes but ``mutants``, which is open at 25 of 30 caught (83.3%, where 85% is required). Its row in sign-off's pending list starts with ``tool:``, since three of the five survivors are of the kinds that the sign-off command sets aside, but its analysis of each ended at its CPU limit on the top without an answer.

In flat timing of both levels on the sign-off outputs of ``route-5`` setup is +0.860 ns, on the read path of a partition's even SRAM, and hold +0.051 ns, into the top's even vector SRAM, where the top's sign-off gives the same +0.051 ns. Through the partitions' ports the worst hold at the fast corner is +0.099 ns, through ``u_part2``'s ports, and the worst setup at the slow corner +2.011 ns, through ``u_part0``'s ports.

The top of ``route-5`` is timed in its sign-off on the partition's Liberty views of ``route-4``, which read each corner's own parasitics and the constraints without their driving cells. Its layout ends in an ECO stage on the routed database, which balances the partitions' clock pins again and repairs hold into the partitions.

The top's sign-off configuration leaves the kit's extra rule decks out (``decks.extra_rules = false``), as a release of over 10,000 cells does. Without them the top's DRC on ``route-5`` passed, as on ``route-4``, with no marker in the main, front-end, well and back-end decks. The latch-up decks of the extra rules are left to the chip's own run. On ``route-2`` four of the six extra decks and the kit's antenna deck made stricter found no marker at the top, while the two extra decks with the latch-up rules run flat on one core and had not ended after more than 4 h 50 min on the whole die (run drc-3 at commit f33e1c8). The partition's DRC on ``route-4`` ran with the extra rules and passed.

What the chip must check
------------------------

- The kit's latch-up rules, in the extra decks that the top's sign-off leaves out, on the chip's GDS with the block in place.
- Its clock to the block against the insertion delays of the Liberty views, and its paths to and from the block against the port budgets, at its own drivers and loads. The hold at ``compare_record`` rests on a minimum delay of 0 outside the block.
- The fuse bank in the keep-out, against the block's shapes at the corner's edges, with the abstract's obstruction overridden there.
- Its supply up to the five taps on each rail, its drop there, and the TM2.bR spacing of its TopMetal2 beside the block's straps.
- ``trigger_out`` synchronized wherever it is used in another clock, and both test ports held at 0 in functional operation.
- Timing at the fast corner where it rests on the SRAMs, since their fast models are at -55 C.
