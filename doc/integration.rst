Integration notes
=================

HORST-FCM is delivered as one hard block, ``horst_fcm``, of 7,140 x 1,080 um in IHP SG13G2. It contains four instances of the hardened partition ``fcm_partition`` and ten SRAMs. The compare records enter on the south edge from the channel logic, and all other ports are on the north edge, east of the fuse bank corner. Coordinates in these notes are in the block's frame, with the origin at the south-west corner of the die. The ports, registers and resets are given in the interface specification, and the floorplan and its sizes in the specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional mode
     - Shift mode
     - Notes
   * - ``clk``
     - 117.5 MHz (8.51 ns)
     - 20 MHz (50 ns)
     - enters at the centre of the north edge, where the block's tree starts
   * - ``pclk``
     - 50 MHz (20 ns)
     - 20 MHz (50 ns)
     - asynchronous to ``clk``, enters near the APB pins
   * - ``rst_n``
     - asynchronous, active low
     - held high
     - resets the ``clk`` domain of the top and the partitions
   * - ``presetn``
     - asynchronous, active low
     - held high
     - resets the ``pclk`` side of the APB bridge

Both resets may be asserted at any time. Each is released inside the block through a synchronizer in its own clock, so the chip needs no reset synchronizer for the block. The minimum reset lengths and what a reset of one domain alone does to an APB access are given in the interface specification, Resets. In test mode (``test_mode`` high) the synchronizers are bypassed and the registers take their reset straight from the ports, so the tester must hold ``rst_n`` and ``presetn`` high while it shifts.

The block's tree delivers the partitions' clocks early by their insertion delay, so the block's registers meet within 0.7 ns of each other. The insertion delay from the ``clk`` pin to the registers is given by the Liberty views and must be balanced against the channel logic that drives ``compare_record`` and ``vector_address``.

Port timing budgets
-------------------

The budgets of the top's ports are given in the specification, Port budgets. They are the parts of each cycle that lie outside the block, and they count from the mean clock arrival at the block's registers, not from the ``clk`` pin. The chip's paths to and from the block must fit in them at the slow corner, with the same 0.25 ns setup uncertainty and 5% OCV.

The block was closed with an sg13g2_buf_4 driving each input and 20 fF on each output. A weaker driver or a larger load slows the block's side of the path beyond what the block was closed for, and must then be checked in the chip's timing. ``trigger_out`` is a ``clk`` register output and must be synchronized by the chip where it is used in another clock. The derivation of the partition's own budgets is in Timing budgets.

Pins
----

The 256 ``compare_record`` pins lie on the south edge in channel order, west to east, each partition's 64 pins under that partition (partition *k* spans about x = 25 + 1,780\ *k* to 1,775 + 1,780\ *k* um, from y = 41.58 to 741.58 um). The north pins lie east of x = 892.5 um in this order from west to east: APB, scan and test, ``vector_address``, ``clk``, ``trigger_out``, unload stream. ``pclk``, ``rst_n`` and ``presetn`` are on the north edge too. Signals are routed on Metal1 to Metal5, and the pin layers follow from the layout.

Fuse bank keep-out
------------------

The north-west corner, x 0 to 892.5 um and y 810 to 1,080 um, is held for the chip's trim fuse bank. The block places no cell and draws no shape there on any layer, supply straps included. The block's own TopMetal2 straps above y = 810 um start east of the corner, and its TopMetal1 straps west of x = 892.5 um end at y = 810 um. The layout database closes every routing layer over the corner. How the corner is shown in the block's abstract (a cut-out of the outline, or an obstruction that the chip overrides for the fuse bank) is still to be agreed with the chip team.

Supply
------

The block has one supply, VDD and VSS, at 1.2 V nominal. The SRAMs' array supply is joined to VDD inside the block. The block uses all seven metal layers of the kit, with its top grid on TopMetal1 and TopMetal2, so the chip routes nothing over it. Each rail is fed at five TopMetal2 taps.

.. list-table::
   :header-rows: 1

   * - Taps
     - x
     - y of VDD
     - y of VSS
   * - south, at the three channels
     - 1,789.9, 3,569.7 and 5,349.6 um
     - 13.3 um
     - 28.3 um
   * - north, at 0.3 and 0.7 of the width
     - 2,142.0 and 4,998.0 um
     - 1,053.5 um
     - 1,068.5 um

Each tap lies on the lowest or the highest TopMetal2 pair of the grid, which is 10 um wide per strap with 5 um between VDD and VSS. The grid step writes the taps of the current grid to ``flow/horst_fcm/power_sources.toml``, which the drop analysis reads.

The block's static drop budget counts from its taps to its cells (specification, Power grid and IR budget). The chip's own drop up to the taps comes on top of it and must be budgeted by the chip. The chip's TopMetal2 lines beside the block's straps keep the kit's TM2.bR spacing, 5 um where a line is wider than 5 um and the two run side by side for more than 50 um.

Scan
----

The block has 9 scan chains, with ``scan_in[k]`` and ``scan_out[k]`` at the ends of chain *k*. Chains 0 to 7 are on ``clk`` and pass through the top and then through partitions 0 to 3. Chain 8 is on ``pclk`` and holds the APB bridge's ``pclk`` registers. Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 50 ns. Every register is a mux-D scan flop, and the clock gates pass the clock while ``scan_en`` is high. The SRAMs are outside the chains and stay idle during shift, so they are not tested by scan. The chain lengths will be known once the chains are stitched.

Hand-off views
--------------

The partition's views are used to build the top and are delivered with it. The chip needs only the top's.

.. list-table::
   :header-rows: 1

   * - View
     - ``fcm_partition``
     - ``horst_fcm``
   * - GDS
     - yes
     - yes, with the partitions merged
   * - LEF abstract
     - yes
     - yes
   * - Liberty at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
     - yes
     - yes
   * - Verilog netlist, routed, with scan
     - yes
     - yes
   * - SPEF at each corner
     - yes
     - yes
   * - SDC for ``func`` and ``shift``
     - yes
     - yes
   * - static IR maps at 1.25 times the power-virus power, with each hot spot before and after its fix
     - yes
     - yes

The kit's fast SRAM views are characterized at -55 C and stand in at fast_1p32V_m40C, for which the kit has no SRAM view.

Sign-off status
---------------

Nothing is signed off. The partition has been taken through global placement, and an abstract of the placed partition lets the top's layout start. The top has been through trial placement and global routing only. No level has been routed, so none of the views above exists in its final form, and the physical figures in these notes are targets or come from the specification's derivations.
