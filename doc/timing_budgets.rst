Timing budgets
==============

The partition is timed on its own, so each of its ports carries a budget: the share of the 8.51 ns ``clk`` cycle that lies outside the partition. The budgets are derived here from the top's port budgets, the floorplan and the pipeline of the partition boundary. They are the partition's input and output delays in func mode, and they are not locked.

The 125 MHz grade runs ``clk`` at 8.0 ns and keeps every budget in ns. The 0.51 ns by which its period is shorter therefore comes entirely out of the partition's part of each path, and the figures that follow from the period are given for both grades.

Reference point
---------------

Every port delay at both levels counts from the mean clock arrival at the registers of its own level. The top's tree delivers each partition's ``clk`` pin early by the partition's insertion delay, so the registers of both levels see the same mean arrival. A path across the boundary then has one cycle, which the two levels share: the partition's output delay is the top's part of a path that leaves the partition, and its input delay is the top's part of a path that enters it.

Each level checks its own part with the full clock uncertainty of 0.25 ns and the 5% derates, so a path across the boundary carries the uncertainty twice. The split below keeps that margin rather than dividing it.

Top budgets
-----------

The top's budgets are given in the specification and hold at the top's ports.

.. list-table::
   :header-rows: 1

   * - Top port
     - Direction
     - Delay outside the top
   * - ``compare_record``, ``vector_address``
     - in
     - 3.0 ns
   * - ``unload_data``, ``unload_valid``
     - out
     - 4.3 ns
   * - ``unload_ready``
     - in
     - 4.3 ns
   * - ``trigger_out``
     - out
     - 4.6 ns
   * - APB
     - in and out
     - 9.0 ns of the 20 ns ``pclk`` cycle

Only ``compare_record`` passes straight from a top port to the partition. The other partition ports connect to registers of the top.

Compare record
--------------

``compare_record`` enters the top on its south edge and crosses the 40 um south strip, which holds the port buffer of each bit, to the partition's south pin directly above it. The strip adds the top's port wire, one buffer and at most 40 um of wire, which is under 0.3 ns at the slow corner with the 5% derate. It is budgeted at 0.4 ns, so the partition's input delay is 3.0 + 0.4 = 3.4 ns. The partition's input register lies along the south pins and has 8.51 - 3.4 - 0.25 = 4.86 ns, less its setup time, from the pin. In the 125 MHz grade it has 8.0 - 3.4 - 0.25 = 4.35 ns.

Registers at the boundary
-------------------------

The summaries (``level_flag``, ``level_count``) leave the partition from its output registers, and ``freeze`` enters it into a pin register, with no register on the top's side of the pins, because the freeze latency has no cycle to spare. The history read bus and the register bus (``history_*``, ``reg_*``) and ``capture_enable`` and ``cycle_clear`` are registered at the pins of the partition and by the top's own registers. In both cases one register of each level bounds the path, and the wire across the die lies between them.

The top's registers sit at the centre of its north band. The partitions' north pins lie at the centre of each partition, so the wire from ``u_part0`` or ``u_part3`` to the centre is about 2,700 um long, and partition 0's wire also passes the routing channel under the fuse bank keep-out. The top's part of such a path is a clock-to-output time of about 0.5 ns, the buffered wire, a setup time of about 0.3 ns and the uncertainty of 0.25 ns. With a repeater every 300 to 400 um the wire takes about 2 ns at the slow corner, so the top's part is about 3 ns before derating.

The partition's part is a pin register or an output register and the wire between it and its pin. A register that feeds a north pin lies at most about 900 um from the centre gap, along the SRAM pin edge or above the per-pin statistics, so this part is under 1.5 ns.

The cycle is split so that the top keeps most of it for the wire:

.. list-table::
   :header-rows: 1

   * - Part
     - Share at 8.51 ns
     - Share at 8.0 ns (125 MHz grade)
   * - top (register, wire across the die, setup and uncertainty)
     - 6.0 ns
     - 6.0 ns
   * - partition (output or pin register and its wire to the pin)
     - 2.51 ns
     - 2.0 ns

The partition's input and output delay on these ports is therefore 6.0 ns. Inside the partition an output register then has 8.51 - 6.0 - 0.25 = 2.26 ns from its clock to the pin, and a pin register the same from the pin, less its setup time. In the 125 MHz grade both have 8.0 - 6.0 - 0.25 = 1.75 ns.

Reset
-----

``rst_n`` is the top's synchronized ``clk`` reset. It is released by the second stage of the top's reset synchronizer near the ``clk`` pin at the north centre, crosses the die like the other control inputs and then reaches every register of the partition through the partition's own reset tree, where it must meet recovery and removal. The tree spans the whole partition and drives about 4,000 registers, so the partition needs a larger part than for a single pin register, and the top's part is the register and the wire alone. The input delay is 4.5 ns, which leaves the partition 8.51 - 4.5 - 0.25 = 3.76 ns for its tree and the recovery time, and 8.0 - 4.5 - 0.25 = 3.25 ns in the 125 MHz grade.

Since the RTL of commit 5f023ff, ``rst_n`` also opens every clock gate while it is low, so it is a data input of the gates' enable latches as well and meets setup there within the same 3.76 ns (3.25 ns in the 125 MHz grade). That path from ``rst_n`` to the enables of the first-fail tag gates is the partition's worst setup path on its second route, at +0.679 ns in sign-off (Partition from global placement to GDS, in the run records).

Scan and test ports
-------------------

``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are not registered at the boundary. Sign-off holds ``scan_en`` and ``test_mode`` constant by case analysis in both modes (0 in func, 1 in shift), so no sign-off mode times a path from either port. The layout flow times these ports, so that it buffers ``scan_en`` and repairs hold on the shift paths. They take the 6.0 ns of the control inputs there. In shift mode every port of both levels has 20 ns on either side of the 50 ns cycle, so the partition's scan ports take 20 ns at the partition too.

The top gives ``scan_en`` and ``test_mode`` no outside delay in its own flow, because they are static. Their paths into the ``pclk`` registers are crossings under the top's bound.

Partition budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Direction
     - func, max
     - shift, max
   * - ``compare_record``
     - in
     - 3.4 ns
     - 20 ns
   * - ``rst_n``
     - in
     - 4.5 ns
     - 20 ns
   * - ``capture_enable``, ``cycle_clear``, ``freeze``, ``history_read``, ``history_select``, ``history_address``, ``reg_write``, ``reg_read``, ``reg_address``, ``reg_wdata``
     - in
     - 6.0 ns
     - 20 ns
   * - ``level_flag``, ``level_count``, ``history_data``, ``reg_rdata``
     - out
     - 6.0 ns
     - 20 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 6.0 ns
     - 20 ns
   * - ``scan_out``
     - out
     - 6.0 ns
     - 20 ns

Every minimum delay is 0, as at the top, so a path from a register of one level to a register of the other holds with no help from the wire between them. Each port is driven by sg13g2_buf_4 and loaded with 20 fF, as the top's ports are.
