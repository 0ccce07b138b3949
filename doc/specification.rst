HORST-FCM specification
=======================

HORST-FCM is the fail capture memory and trigger sequencer of a 128-channel tester pin ASIC. In every cycle of the main clock, at 117.5 MHz or at 125 MHz in the faster grade, it takes a 256-bit compare record, with a fail-high and a fail-low bit for each channel, together with the 32-bit vector address of that cycle. It keeps the last 1,024 records and their vector addresses in SRAM, counts the fails of each pin, tags the first failing cycles of each pin and runs a four-level trigger sequencer over all 128 channels. When the sequencer fires, the history freezes and can then be unloaded, oldest record first, over a 64-bit valid/ready stream to the host DMA. The block is configured over APB3 on a separate 50 MHz clock.

The block is built in IHP SG13G2 as four instances of one hardened partition under a top level. Its ports, registers, resets and the cycle contract between the two levels are given in the interface specification and are not repeated here.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``fcm_partition``
     - ``u_part0`` to ``u_part3``, west to east
     - 32 channels with their input register, level match, pin statistics, record history in two 512x64 SRAMs and register bus slave
   * - top
     - ``horst_fcm``
     - one
     - APB bridge, registers, cycle counter, vector history in two 512x32 SRAMs, trigger sequencer and unload engine

Partition *k* serves ``compare_record[64k+63:64k]``. The four instances share one netlist and one layout, so the partition is hardened once and placed four times.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``fcm_record_input``
     - partition
     - input register of the record, and a local copy of the low 24 bits of the cycle count
   * - ``fcm_level_match``
     - partition
     - per level a 64-bit mask, the masked fail flag and the count of failing pins, in two stages
   * - ``fcm_pin_stats``
     - partition
     - per pin a 20-bit saturating fail counter and ``FIRST_FAIL_SLOTS`` 24-bit first-fail tags
   * - ``fcm_history``
     - partition
     - even and odd 512x64 SRAMs, write pointer and pair count, freeze on a pair boundary, read port for the unload
   * - ``fcm_partition_regs``
     - partition
     - register bus slave for masks, counters and tags, with a pipelined read multiplexer
   * - ``fcm_apb_bridge``
     - top
     - APB3 slave on ``pclk``, with a request and acknowledge handshake into ``clk``
   * - ``fcm_regs``
     - top
     - control, status and sequencer settings, and forwarding of accesses to the partitions' register buses
   * - ``fcm_cycle_counter``
     - top
     - 48-bit cycle counter
   * - ``fcm_vector_history``
     - top
     - vector address pipeline, even and odd 512x32 SRAMs
   * - ``fcm_sequencer``
     - top
     - four trigger levels, occurrence counts, post-trigger count, freeze and ``trigger_out``
   * - ``fcm_unload``
     - top
     - oldest-first read sequence over all ten SRAMs, 16-entry FIFO of 64-bit words, valid/ready stream

The SRAMs, clock gates and synchronizers sit behind wrappers. ``fcm_sram_512x64`` and ``fcm_sram_512x32`` hold RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_1P_512x32_c2_bm_bist with the BIST inputs tied off, the bit mask tied high and A_DLY tied to 1 as the datasheet recommends. ``fcm_clock_gate`` holds sg13g2_slgcp_1. ``fcm_sync`` is a two-stage synchronizer and ``fcm_reset_sync`` a reset synchronizer that is bypassed in test mode, except where its test input is tied low.

The parameter ``FIRST_FAIL_SLOTS`` sets the number of first-fail tags per pin, from 1 to 3. Each slot adds a 24-bit tag and its filled bit to each of 32 pins, 800 registers a partition, which makes it the parameter that moves the size most. It is set to 3, the number that came nearest the planned size in the first synthesis (First synthesis and the number of first-fail slots, in the run records).

Function
--------

Capture
~~~~~~~

The top drives ``capture_enable``, ``cycle_clear`` and ``freeze`` to the four partitions in the same cycle, so the partitions act on the same record. A rise of ``capture_enable`` arms a partition. The partition then clears its write pointer, its pair count, its fail counters and its first-fail tags, and the record of that cycle is the first one captured. The rules for capture, arming and freeze at the partition's pins are given in the interface specification, Partition timing.

``fcm_record_input`` registers the record at the south pins. The same register drives the write data of both SRAMs, so the record is written at the end of the following cycle with no further stage.

Statistics
~~~~~~~~~~

``fcm_pin_stats`` holds a 20-bit counter and ``FIRST_FAIL_SLOTS`` tags for each pin. A tag holds the low 24 bits of the cycle number of the record in which it was filled. The partition keeps a copy of these 24 bits in ``fcm_record_input``, cleared by its ``cycle_clear`` pin, so no cycle count bus crosses the die. The top's 48-bit ``fcm_cycle_counter`` and the four copies are cleared on the same record and therefore agree.

Counters and tags change only on captured records. Arming clears them, and a freeze stops them with the last record written to the history, so they describe the same records that an unload returns.

Level match
~~~~~~~~~~~

``fcm_level_match`` applies the four 64-bit masks of the partition to the captured record. A pin counts for a level when at least one of its two fail bits is 1 and set in that level's mask, and a pin that fails in both polarities counts once. The first stage counts the masked failing pins of each level in four groups of eight. The second stage adds the four group counts into a count of 0 to 32 per level, and the flag is set when any group count is not zero. Both are registered at the north pins as ``level_flag`` and ``level_count``. A record that is not captured gives a flag and a count of 0.

Trigger sequencer
~~~~~~~~~~~~~~~~~

``fcm_sequencer`` takes the four partitions' summaries one cycle after they leave the partitions. The pin condition is the OR of the four flags, and the fail-count condition compares the sum of the four counts with the 9-bit threshold. The vector-address and cycle conditions of all four levels are computed one cycle ahead from the delayed vector address pipeline and the cycle count, and the current level selects among them in the decision cycle. Only the sum of the four counts, the occurrence count and the state update fall into that cycle. A level's condition is the AND of the conditions that it enables. The vector-address and cycle conditions are qualified with the same capture state as the partitions, so the sequencer judges captured records only.

When the last used level is passed, ``trigger_out`` is set and the post-trigger count starts. When it expires, ``freeze`` is driven to the partitions. The settings and the outcome of each case are given in the interface specification, Trigger sequencer.

Pipeline and freeze latency
---------------------------

Cycle 0 is the cycle in which the triggering record *N* is on ``compare_record``, and the post-trigger count is 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Place
     - Register loaded at the end of the cycle
   * - 0
     - partition, south pins
     - input register
   * - 1
     - partition
     - masked fail counts of groups of eight pins, and the record is written to its SRAM
   * - 2
     - partition
     - ``level_flag`` and ``level_count`` at the north pins
   * - 3
     - top, wire across the die
     - the four summaries, next to the sequencer
   * - 4
     - top
     - sequencer state, ``freeze`` and ``trigger_out``
   * - 5
     - top to partition, wire across the die
     - ``freeze`` at the partition's north pins
   * - 6
     - partition
     - none, and no SRAM write enable is asserted

The SRAM write enables are decoded from the partition's ``freeze`` pin register through logic alone. Record *N*\ +5 would be written in cycle 6 and is dropped, so the history ends with record *N*\ +4 and writes stop in cycle 6, a latency of 6 cycles. When record *N*\ +5 is the odd half of a pair it is still written, so that the history ends on a whole pair, and the latency becomes 7. This is the limit given in the interface specification, Freeze latency, so the path has no cycle to spare. No register can be added to it without removing another, and the summary and ``freeze`` ports are registered on the partition side only for that reason.

Cross-die wires
~~~~~~~~~~~~~~~

The sequencer sits at the centre of the north band at x = 3,570 um. The north pins of partition 0 are at x = 25 + 875 = 900 um, so the summary wire runs 3,570 - 900 = 2,670 um east plus the rise into the north band, and the same holds for partition 3. With repeaters such a wire takes about 2 ns at the slow corner, and with the clock-to-output, setup and uncertainty the top's part of the path is about 3 ns (Timing budgets, Registers at the boundary). Cycle 4 holds the sum of four counts, the occurrence count and the state update, which are given the whole cycle. Each crossing therefore has a cycle of its own, from a register at the partition's pins to a register beside the sequencer (cycle 3) and back (cycle 5). The history read and register buses cross the same distance and are registered at the pins on both sides, so their wires also have most of a cycle.

History and unload
------------------

Each partition writes its slice of a captured record into the even or the odd 512x64 SRAM, starting with the even one at arming. The top writes the vector address into the matching 512x32 SRAM. Both halves of a pair are written at the address of a write pointer that advances after the odd half and wraps from 511 to 0. The pointer and the pair count are cleared by arming alone, so clearing the cycle count during a capture does not reorder the history. Because writes stop only after an odd half, each address holds both halves of one pair. The history layout and the unload order are given in the interface specification, Capture and Unload.

SRAM read path
~~~~~~~~~~~~~~

The read data of each SRAM is registered next to its pins with no logic in between. At the slow corner the clock-to-output of the 512x64 SRAM is 6.48 ns in the datasheet, and with 5% OCV, the setup uncertainty and the 0.30 ns setup of a scan flop the path leaves

   8.51 - 0.25 - 6.48 x 1.05 - 0.30 = 1.16 ns

before clock OCV. The Liberty model gives 6.42 to 6.6 ns depending on slew and load, which takes the slack down to 1.03 ns. In the 125 MHz grade the same sum at 8.0 ns leaves 0.65 ns, or 0.52 ns at the model's 6.6 ns. This margin must cover the clock OCV on both sides and the wire from the pins, so the read register is placed within about 100 um of the SRAM's pins. The same holds for the 512x32 SRAMs, whose clock-to-output is 6.45 ns.

Unload engine
~~~~~~~~~~~~~

``fcm_unload`` reads the history pair by pair, oldest first, and issues one read for each beat. A vector beat reads both 512x32 SRAMs at once. A record beat reads one partition's even or odd SRAM over its history read bus. Pairs that were not written since arming are sent as zero words without a read. Reads are issued only while the history is frozen, so a single-port SRAM is not asked to read and write in the same cycle.

A partition read passes the top's request register, the wire out, the partition's four cycles and the wire back into the top's read data register, and returns six cycles after its issue. The vector SRAMs' read request is held back three cycles to match, so all ten SRAMs return data in issue order after the same six cycles. The loop from a read's issue to the release of its FIFO entry is about eight cycles. The engine issues a read only against a FIFO entry that is free for the data's return, so the 16 entries carry one beat per cycle with ``unload_ready`` held high and hold all reads in flight when it falls. The stream's outputs are registered.

Registers
---------

The APB3 slave ``fcm_apb_bridge`` runs on ``pclk``. An access crosses into ``clk`` by a four-phase level handshake, with request and acknowledge each passing an ``fcm_sync``. The address, direction and write data are held in ``pclk`` registers without reset, which are loaded only while the handshake is idle. The read data is held in ``clk`` registers without reset, loaded only before the acknowledge rises. A reset of one domain alone therefore cannot change what the other side samples during an access. After either reset each side acts only once it has seen the other side idle, and the ``pclk`` side's view of the ``clk`` reset resets to "in reset". ``pready`` stays low until the acknowledge returns.

``fcm_regs`` holds ``CONTROL``, ``STATUS``, ``CYCLE_LO``, ``CYCLE_HI``, ``POST_COUNT`` and the sequencer settings. It forwards an access in a partition's window over that partition's register bus, which carries a word address (``paddr[9:2]``) because the partition's registers take more than 64 words. ``fcm_partition_regs`` holds the masks and reads ``HISTORY_STATUS``, the fail counters and the tags through a pipelined multiplexer. The address map, the fields and the outcome of accesses that meet other events are given in the interface specification, Registers and Order of events.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Logic
   * - ``clk``
     - 8.51 ns (117.5 MHz), and 8.0 ns (125 MHz) in the 125 MHz grade
     - 50 ns
     - all but the APB bridge's ``pclk`` side
   * - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 50 ns
     - the APB bridge's ``pclk`` side

The functional mode ``func`` has ``scan_en`` and ``test_mode`` at 0, and the shift mode ``shift`` has both at 1. Timing is closed at slow_1p08V_125C with maximum RC and 5% OCV, and hold also at fast_1p32V_m40C with minimum RC. The clock uncertainty is 0.25 ns for setup and 0.05 ns for hold in both modes. The skew between ``clk`` registers is at most 0.7 ns across the hierarchy. Apart from its ``clk`` period, the 125 MHz grade (see Release) keeps every target of this section, the port budgets in ns included.

``rst_n`` and ``presetn`` are asserted asynchronously and released through an ``fcm_reset_sync`` in the clock of their domain. The partitions receive the top's synchronized ``clk`` reset. Its release reaches the partitions' registers across the die and must meet recovery and removal there like any other path. In test mode the reset synchronizers are bypassed and the registers take their reset straight from the port. The APB bridge's view of the ``clk`` reset (``u_apb_bridge.u_alive_sync``) is the exception from release 1.3 on: it is data, not a reset, and is released through its two ``pclk`` stages in test mode too, so that a request cannot rise before the ``clk`` side has seen it low. Either reset clears the view at once, at any moment, so from version 1.5 on it passes one more ``pclk`` register (``u_apb_bridge.clk_alive``) before any other register reads it, and every reader takes the same value at each edge.

Clock tree
~~~~~~~~~~

The top's ``clk`` tree starts at the ``clk`` pin at the centre of the north edge and runs a balanced trunk to the four partitions' ``clk`` pins and to the top's registers. Each partition builds its own tree. The top delivers each partition's ``clk`` pin early by that partition's insertion delay at the pin's slew, so that on the mean the partitions' registers arrive with the top's at the slow and at the fast corner, and the registers of both levels meet within the 0.7 ns skew limit. The clock tree stage and the ECO on the routed layout each choose the delay buffer and the buffer sizes at every partition pin for this. In the 125 MHz grade the partition's clock root is an sg13g2_inv_4 in place of the larger inverter that the tree builder chooses, which raises its registers' mean latency from the ``clk`` pin to about 1.33 ns at the slow corner and 0.54 ns at the fast one (run grade-7, against 0.97 and 0.43 ns on route-4) and keeps them in step with the top's registers at both corners. The grade's top keeps a delay buffer at every partition ``clk`` pin, and its ECO on the routed layout sizes them. The root buffers are spread out to avoid an IR hot spot. ``pclk`` has a small separate tree near the APB pins.

Port budgets
~~~~~~~~~~~~

Each delay is the part of the cycle that lies outside the top, counted from the mean clock arrival at the top's registers. Every port is driven by sg13g2_buf_4 and loaded with 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Delay in ``func``
   * - ``compare_record``
     - south
     - ``clk``
     - 3.0 ns input
   * - ``vector_address``
     - north
     - ``clk``
     - 3.0 ns input
   * - ``unload_data``, ``unload_valid``
     - north
     - ``clk``
     - 4.3 ns output
   * - ``unload_ready``
     - north
     - ``clk``
     - 4.3 ns input
   * - ``trigger_out``
     - north
     - ``clk``
     - 4.6 ns output
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - north
     - ``pclk``
     - 9.0 ns input
   * - ``prdata``, ``pready``, ``pslverr``
     - north
     - ``pclk``
     - 9.0 ns output
   * - ``scan_en``, ``test_mode``
     - north
     -
     - static in ``func``

``unload_ready`` is given the same 4.3 ns as the stream's outputs, because no other figure is known for the DMA side. In ``shift`` each port has 20 ns on either side of the 50 ns cycle. The partition's budgets are derived from these in Timing budgets.

Floorplan
---------

Both outlines are fixed at RTL freeze. The top's die is 7,140 x 1,080 um, and the partition's outline is sized so that its cells and SRAMs fill 54% of its core.

Partition
~~~~~~~~~

The two SRAMs side by side set the width, at 2 x 784.48 + 150 = 1,719 um with a 150 um gap between them, which is rounded to 1,750 um. The height then follows from the area of the cells and SRAMs at 54% utilization. At the first timing-driven global placement, with scan flops and timing buffers, the partition had the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - standard cells (14,323)
     - 352,915 um2
   * - two 512x64 SRAMs at 784.48 x 191.34 um
     - 300,205 um2
   * - total
     - 653,120 um2
   * - core at 54%, 653,120 / 0.54
     - 1,209,481 um2

With a core 1,748.64 um wide between whole placement sites, the height is 1,209,481 / 1,748.64 = 691.7 um, or 183 rows of 3.78 um. With a row's margin at the south and north pins the outline is 1,750 x 700 um. Clock tree and timing repair add cells after this point, and the check of the placed partition allows for them (Layout checks, Floorplan check).

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - SRAMs
     - R0 against the north edge of the core, even to the west and odd to the east, pins facing south into the logic, 150 um gap at the centre
   * - logic
     - below the SRAMs, 691.74 - 191.34 = 500 um deep
   * - input register
     - along the south pins
   * - pin statistics
     - above their pins
   * - SRAM interface registers
     - along the SRAM pin edges
   * - south pins
     - ``compare_record[63:0]`` in channel order, west to east
   * - north pins
     - all others, in the centre gap

The 204 north pins stand in pairs, one on Metal2 and one on Metal4 at the same x. At two track pitches (0.96 um) the 102 pairs take 101 x 0.96 = 97 um of the 150 um gap.

.. figure:: images/fcm_partition_routed.png
   :width: 100%
   :alt: routed partition, the two SRAMs along the north edge with the north pins in the gap between them, the logic below and the compare_record pins along the south edge

   The routed partition, drawn by ``flow/fcm_partition/image.tcl`` from run ``route-4`` of the partition at commit f09e088 (see the run record "Fourth route of both levels"). The supply nets and filler cells are hidden, and each signal pin is marked by a cyan triangle at its edge.

Top
~~~

The top's width follows from the partition row. With 25 um margins and 30 um channels it is 2 x 25 + 4 x 1,750 + 3 x 30 = 7,140 um, and partition *k* is placed at x = 25 + 1,780\ *k*. The fuse bank keep-out takes one eighth of the width and one quarter of the height in the north-west corner, which is 892.5 x 270 um, from y = 810 um up. The partition row stands on a 40 um south strip, snapped to the row grid at y = 41.58 um, and ends at y = 741.58 um. The height left between the row and the keep-out, 810 - 741.58 = 68.4 um, is the routing channel through which partition 0's north pins reach the top logic.

Partition 0's pin span runs from about x = 850 um to 950 um, so fewer than half of its 204 north pins lie west of the keep-out's east edge at x = 892.5 um and must turn east under it. The channel holds 68.4 / 0.42 = 162 horizontal tracks on each of Metal3 and Metal5, more than three times as many as these pins need.

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - die
     - 7,140 x 1,080 um
   * - south strip
     - y 0 to 41.58 um, the port buffers of ``compare_record``
   * - partition row
     - y 41.58 to 741.58 um, partition *k* at x = 25 + 1,780\ *k*, 30 um channels
   * - north band
     - y 741.58 to 1,080 um
   * - fuse bank keep-out
     - x 0 to 892.5 um, y 810 to 1,080 um, with nothing placed or routed on any layer
   * - top SRAMs
     - R0 against the north edge, one on either side of a 240 um gap at the centre, pins facing south
   * - top logic
     - sequencer, unload engine and ``fcm_regs`` at the centre, APB bridge near its pins east of the keep-out
   * - south pins
     - ``compare_record`` in channel order, west to east, under their partitions
   * - north pins
     - all east of the keep-out, west to east: APB, scan and test, ``vector_address``, ``clk``, ``trigger_out``, unload stream

No signal needs the channels, because the partitions block Metal1 to Metal5 and each signal between the levels enters a partition at its south or north edge. The channels and margins beside the row are therefore kept narrow and free of cells, and carry the TopMetal1 straps that feed the row.

Power grid and IR budget
------------------------

The block has one supply, VDD and VSS, and the SRAMs' VDDARRAY is joined to VDD.

.. list-table::
   :header-rows: 1

   * - Level
     - Straps
   * - partition
     - Metal1 rails, TopMetal1 vertical straps in VDD and VSS pairs that form the supply pins, and Metal5 horizontal straps over the SRAMs that cross their Metal4 pins
   * - top
     - TopMetal2 horizontal straps across the whole width and over the partitions, and TopMetal1 vertical straps outside the partitions only (north band, channels, margins and south strip)

Above y = 810 um the TopMetal2 straps start east of the keep-out, and west of the keep-out's edge the TopMetal1 straps end at y = 810 um. TopMetal2 lines wider than 5 um that run side by side for more than 50 um keep 5 um apart (TM2.bR).

Each rail is fed at five TopMetal2 taps. Three are on the south edge at the channels (x = 1,790, 3,570 and 5,350 um) and two on the north edge at about x = 0.3 x 7,140 = 2,142 um and 0.7 x 7,140 = 4,998 um, both east of the keep-out. It is not known yet whether the top's drop analysis conducts through the partitions' TopMetal1 pins. If it does not, the current over the row rises only in the channels and margins, and the south taps at the channels serve that case as well.

The limit is a static drop of 2% per rail at 1.25 times the power of the power-virus workload. Static drop scales with current, so at the workload's power the limit is 2% / 1.25 = 1.6%. The drops of the two levels add, and the budget is split as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - Drop at the workload's power
     - In mV of 1.2 V
   * - top, from the taps to its cells and the partitions' supply pins
     - 1.2%
     - 14.4 mV
   * - partition, from its supply pins to its cells
     - 0.4%
     - 4.8 mV
   * - total
     - 1.6%
     - 19.2 mV

The top takes the larger share because it carries the current of all four partitions over 7 mm of TopMetal2 from five taps, while each partition cell lies close to a TopMetal1 pair. Hot spots are expected at the keep-out's edge beside the dense top logic and under the clock root. They are cleared with local straps, more vias and spread clock buffers, and each one is mapped before and after its fix.

Scan and clock gating
---------------------

Every register is a mux-D scan flop. Each partition has 8 chains on ``clk``. The top has 9 chains. Chain *k* (0 to 7) runs through a ``clk`` segment of the top and then through chain *k* of partitions 0 to 3, and chain 8 holds the ``pclk`` registers. No chain ends on the first stage of a synchronizer. The chains are stitched in the layout flow, and the RTL declares the scan ports with ``scan_out`` tied low.

``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are not registered at the partition boundary. A register on ``scan_en`` or ``test_mode`` would sit in a chain and switch the mode with pattern data, and the reset may pass only stages that assert asynchronously.

The SRAMs are outside the chains. Their wrappers hold A_MEN low while ``scan_en`` is high, so shifting does not read or write an array. Registers that load rarely (masks, tags, settings, FIFO entries and the per-pin counters) sit behind ``fcm_clock_gate``, whose test enable is driven by ``scan_en`` so that the gated registers shift too.

RTL freeze
----------

The RTL is frozen at commit 5f023ff, together with both outlines and the supply taps below. From then on an RTL change needs a reason from a report, a review or a failing test, given in its commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - partition outline
     - 1,750 x 700 um, core from (0.96, 3.78) to (1,749.60, 695.52) um
   * - partition utilization at the final layout
     - 54.73% (cells 361,782 um2 and SRAMs 300,205 um2 over a core of 1,209,604 um2)
   * - top die
     - 7,140 x 1,080 um
   * - partition row
     - y 41.58 to 741.58 um, channels of 29.84 um
   * - fuse bank keep-out
     - x 0 to 892.5 um, y 810 to 1,080 um
   * - VDD taps on TopMetal2 (x, y in um)
     - (1,789.88, 13.29), (3,569.72, 13.29), (5,349.56, 13.29), (2,142.00, 1,053.51), (4,998.00, 1,053.51)
   * - VSS taps on TopMetal2 (x, y in um)
     - (1,789.88, 28.29), (3,569.72, 28.29), (5,349.56, 28.29), (2,142.00, 1,068.51), (4,998.00, 1,068.51)

The utilization is that of the partition's final layout of its fourth route (run route-4), from sign-off's cell area. The third route had 54.75%.

Release
-------

This specification is version 1.5. It registers the APB bridge's view of the ``clk`` reset once in ``pclk`` ahead of every reader, by an RTL patch of its own on the copies that carry release 1.3's ECO, and lays out both tops again from that RTL: release 1.3's top, which no longer carries the metal-only change of run eco-1, and the 125 MHz grade's. The partitions' RTL and layouts are unchanged. The ``pclk`` side now sees the ``clk`` domain out of reset one ``pclk`` cycle later (interface specification, Resets), and the access bound of 16 ``pclk`` cycles stays. The testbench gains a case of its own for the change, also as a patch.

Version 1.4 left release 1.3 as it was and added a 125 MHz grade of the same block, with ``clk`` at 8.0 ns in ``func`` and every other target unchanged. The grade is synthesized from copies of the frozen RTL with the ECO's RTL patch applied, so the test-mode fix of release 1.3 is in its netlist, and both levels are laid out again in release 1.3's outlines, pins, pin order, macro placement, power grid and supply taps. Its testbench is release 1.3's, with the ECO's patch and one more of its own. That patch sets the ``clk``-to-``pclk`` offset of each reset trial by stretching one idle ``pclk`` low phase, because at 8.0 ns five ``clk`` periods equal two ``pclk`` periods and a free-running ``pclk`` meets ``clk`` at only two offsets.

Version 1.3 was released with the partition's layout of run route-4 and the top's layout of run route-5 changed by the functional ECO of run eco-1, which keeps the APB bridge's view of the ``clk`` reset synchronized in test mode. The ECO's RTL and testbench changes are patches to the frozen files, and its release runs are given in the run record "Release 1.3". Version 1.2 was released at commit ae2975c, the partition's layout of run route-4 and the top's of run route-5 (run record "Release 1.2"). Version 1.2 balances the top's clock at each partition's ``clk`` pin at the slow and the fast corner, on wire estimates that foretell sign-off's extraction, on the same RTL and partition. Version 1.1 was released at commit ee883f5, the layout of run route-4, and buffered every switching port of the top at its pin and laid out both levels with wire values fitted to sign-off's extraction. Version 1.0 was released at commit f670632, the layout of run route-3.
