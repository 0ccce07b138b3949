Interface
=========

HORST-FCM is seen by the chip through the ports of ``horst_fcm``: a 256-bit compare record and a 32-bit vector address in every main-clock cycle, a 64-bit unload stream to the host DMA, a trigger output, and an APB3 slave for configuration. This document gives every port and register, the order of events wherever two requests can meet, and what each reset does. The partition's ports are given too, because the partition is delivered as a hardened block of its own. The 125 MHz grade of release 1.4 has the same ports, registers and behaviour, with ``clk`` at 8.0 ns.

Conventions
-----------

A cycle is one period of ``clk``. Record *t* is the compare record on ``compare_record`` in cycle *t*, and the vector address on ``vector_address`` in the same cycle belongs to it. Channel *c* (0 to 127) uses ``compare_record`` bit 2\ *c* (fail-high) and bit 2\ *c*\ +1 (fail-low). A pin fails in a record when either of its two bits is 1. Partition *k* (``u_part0`` to ``u_part3``, west to east) serves channels 32\ *k* to 32\ *k*\ +31, that is ``compare_record[64k+63:64k]``, and inside a partition pin *p* is channel 32\ *k*\ +\ *p*.

All resets are active low. Register fields that are not listed read as 0 and ignore writes.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Function
   * - ``clk``
     - 1
     - in
     -
     - main clock, 117.5 MHz, or 125 MHz in the 125 MHz grade
   * - ``rst_n``
     - 1
     - in
     - async
     - reset of the ``clk`` domain
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - async
     - reset of the ``pclk`` domain
   * - ``compare_record``
     - 256
     - in
     - clk
     - fail-high and fail-low of 128 channels, every cycle, no backpressure
   * - ``vector_address``
     - 32
     - in
     - clk
     - vector address of the same cycle
   * - ``unload_data``
     - 64
     - out
     - clk
     - unload stream data
   * - ``unload_valid``
     - 1
     - out
     - clk
     - unload stream valid
   * - ``unload_ready``
     - 1
     - in
     - clk
     - unload stream ready, from the DMA
   * - ``trigger_out``
     - 1
     - out
     - clk
     - high from the trigger until the next arming or reset
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - pclk
     - APB3 control
   * - ``paddr``
     - 16
     - in
     - pclk
     - APB3 byte address
   * - ``pwdata``
     - 32
     - in
     - pclk
     - APB3 write data
   * - ``prdata``
     - 32
     - out
     - pclk
     - APB3 read data
   * - ``pready``, ``pslverr``
     - 1 each
     - out
     - pclk
     - APB3 completion and error
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - static
     - scan shift enable and test mode; 0 in functional operation
   * - ``scan_in``
     - 9
     - in
     - clk, pclk
     - scan chain inputs; chain 8 is on ``pclk``
   * - ``scan_out``
     - 9
     - out
     - clk, pclk
     - scan chain outputs

The RTL declares the scan ports and drives ``scan_out`` low. The chains are stitched in the layout flow.

Partition ports
---------------

Every partition port is driven or sampled by a register of the partition unless the table says otherwise. Signal names are those of ``fcm_partition``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Partition side
     - Function
   * - ``clk``, ``rst_n``
     - 1 each
     - in
     - not registered
     - clock, and the top's synchronized ``clk`` reset
   * - ``compare_record``
     - 64
     - in
     - input register
     - the partition's 32 channels
   * - ``capture_enable``
     - 1
     - in
     - pin register
     - records are captured while high; a rise arms the partition
   * - ``cycle_clear``
     - 1
     - in
     - pin register
     - the record of this cycle gets cycle number 0
   * - ``freeze``
     - 1
     - in
     - pin register
     - stop writing the history at the next pair boundary
   * - ``level_flag``
     - 4
     - out
     - output register
     - per level, at least one unmasked fail
   * - ``level_count``
     - 28
     - out
     - output register
     - per level, 7 bits: failing pins with a fail bit set in the level's mask, 0 to 32
   * - ``history_read``, ``history_select``
     - 1 each
     - in
     - pin register
     - read one history word; select 0 is the even SRAM, 1 the odd
   * - ``history_address``
     - 9
     - in
     - pin register
     - history address
   * - ``history_data``
     - 64
     - out
     - output register
     - read data
   * - ``reg_write``, ``reg_read``
     - 1 each
     - in
     - pin register
     - register bus strobes, one cycle each
   * - ``reg_address``
     - 8
     - in
     - pin register
     - word address (``paddr[9:2]``)
   * - ``reg_wdata``
     - 32
     - in
     - pin register
     - write data
   * - ``reg_rdata``
     - 32
     - out
     - output register
     - read data
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - not registered
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 8 each
     - in, out
     - not registered
     - scan chains 0 to 7

Partition timing
~~~~~~~~~~~~~~~~

The top and the partition meet on the following cycle relations. Cycle *t* is the cycle in which a signal is at the partition's pin.

.. list-table::
   :header-rows: 1

   * - Relation
     - Rule
   * - capture
     - Record *t* is captured when ``capture_enable`` is high in cycle *t* and the freeze rule below does not stop it. A captured record is written to the history and counted in the statistics; a record that is not captured has no effect and gives ``level_flag`` and ``level_count`` of 0.
   * - arming
     - When ``capture_enable`` is low in cycle *t*-1 and high in cycle *t*, the write pointer, the pair count, the fail counters and the first-fail tags are cleared, and record *t* is the first one captured, into the even SRAM at address 0.
   * - freeze
     - When ``freeze`` is high in cycle *t* and record *t* would go to the even SRAM, record *t* and every later record are not captured. A record that would go to the odd SRAM is still captured, so the history ends on a whole pair. ``freeze`` stays high until the next arming, and is low in the cycle in which ``capture_enable`` rises.
   * - cycle number
     - When ``cycle_clear`` is high in cycle *t*, record *t* has cycle number 0, record *t*\ +1 has 1, and so on. The partition keeps the low 24 bits. After ``rst_n``, the first cycle in which ``rst_n`` is high has cycle number 0.
   * - summary
     - ``level_flag`` and ``level_count`` of record *t* are at the pins in cycle *t*\ +3.
   * - history read
     - When ``history_read`` is high in cycle *t*, ``history_data`` carries the word at ``history_select`` and ``history_address`` in cycle *t*\ +4 and holds it until the next read's word arrives. The top reads only while the history is stopped.
   * - register write
     - When ``reg_write`` is high in cycle *t*, the register at ``reg_address`` takes ``reg_wdata`` at the end of cycle *t*\ +1.
   * - register read
     - When ``reg_read`` is high in cycle *t*, ``reg_rdata`` carries the register's value in cycle *t*\ +4 and holds it until the next read's value arrives. ``reg_write`` and ``reg_read`` are never high together. A write finishes at the end of cycle *t*\ +1 and a read when its value arrives in cycle *t*\ +4, and the top waits for each access to finish before it starts the next.

Operation
---------

Capture
~~~~~~~

Arming (``CONTROL.arm``) clears the history write pointer, the count of pairs written, the trigger sequencer, the trigger output, the freeze, and every fail counter and first-fail tag. Capture then starts: every record from the first one captured after arming is written to the history and counted, one each cycle, with no backpressure.

The history holds the last 1,024 captured records and their vector addresses. Captured records go alternately to the even and the odd half, starting with the even one at arming. Both halves of a pair are written at the same address, which advances by one after the odd half and wraps from 511 to 0. The count of pairs written since arming (0 to 512) stops at 512.

Capture stops on a freeze, from the trigger sequencer or from software (``CONTROL.freeze``). A freeze takes effect at a pair boundary: the history always ends with an odd half, so every address holds both halves of one pair. The fail counters and first-fail tags cover exactly the records written to the history, from the first one after arming to the last one before the freeze. A freeze while no capture runs, or while the history is already frozen, has no effect.

Statistics
~~~~~~~~~~

Each pin has a 20-bit fail counter, which counts the captured records in which the pin fails and stops at 1,048,575. Each pin has ``FIRST_FAIL_SLOTS`` first-fail tags (3 in this design). The first captured record in which the pin fails fills slot 0 with the low 24 bits of its cycle number, the second fills slot 1, and so on. Further fails change no tag.

The cycle count is a 48-bit count of ``clk`` cycles. ``CONTROL.cycle_clear`` and ``rst_n`` set it to 0. After ``rst_n``, the record in the first cycle after the second ``clk`` edge at which ``rst_n`` is high has cycle number 0. The cycle number of a record is the cycle count that belongs to it, so a record *n* cycles after another has a cycle number greater by *n*. The tags, the cycle condition and ``CYCLE_LO`` and ``CYCLE_HI`` use the same count.

Trigger sequencer
~~~~~~~~~~~~~~~~~

The sequencer has four levels, 0 to 3, and starts at level 0 on arming. Each level enables any of four conditions in ``LEVELn_ENABLE``. A level's condition holds for a record when every condition that it enables holds for that record. A level that enables no condition is not used, and the sequence ends at the last used level before the first unused one. When level 0 is not used, only software can freeze the history.

.. list-table::
   :header-rows: 1

   * - Condition
     - Holds for a record when
   * - pin
     - at least one pin fails in a bit that is set in the level's mask of its partition (``level_flag`` of any partition)
   * - fail count
     - the number of pins that fail in a bit set in the level's masks, summed over all four partitions (0 to 128), is at least ``LEVELn_COUNT``
   * - vector address
     - ``vector_address & LEVELn_VECTOR_MASK`` equals ``LEVELn_VECTOR_VALUE & LEVELn_VECTOR_MASK``
   * - cycle
     - the record's cycle number is at least ``LEVELn_CYCLE``

The masks of level *n* are 64-bit per partition, one bit for each pin and polarity, with bit 2\ *p* for fail-high and bit 2\ *p*\ +1 for fail-low of pin *p*. A pin that fails in both polarities counts once.

The sequencer judges captured records only. While at level *n*, it counts the records for which the level's condition holds. On the *m*-th such record, where *m* is ``LEVELn_OCCURRENCE`` (0 counts as 1), the sequencer moves to level *n*\ +1, and the next record is judged by level *n*\ +1's settings. It moves at most one level per record. When ``LEVELn_OCCURRENCE`` of the current level is lowered to or below the count already reached, the level is passed on the next record for which its condition holds. A current level that a write leaves with no enabled condition is never passed. When the last used level is passed, the trigger fires on that record (the triggering record): ``trigger_out`` rises in cycle *N*\ +5 and stays high until the next arming or ``rst_n``, ``STATUS.triggered`` is set, and the sequencer stops.

After the trigger, the history goes on for ``POST_COUNT`` (*P*, 0 to 1,018) more cycles and then freezes. With triggering record *N*, the newest record in the history is *N*\ +4+\ *P*, or *N*\ +5+\ *P* when *N*\ +4+\ *P* is an even half. Since the history holds 1,024 records, record *N* is always in it.

Freeze latency
~~~~~~~~~~~~~~

The freeze latency is the number of cycles from cycle *N*, in which the triggering record is on ``compare_record``, to the first cycle in which no partition writes its history, with ``POST_COUNT`` at 0. Record *N*\ +\ *k* is written in cycle *N*\ +\ *k*\ +1, so with newest record *N*\ +\ *k* in the history the latency is *k*\ +2. It is 6 when *N*\ +4 is an odd half and 7 when it is an even one. The limit is 7.

Unload
~~~~~~

``CONTROL.unload`` starts an unload of a frozen history. The history is sent oldest pair first, 512 pairs of 9 beats, 4,608 beats in all, on ``unload_data``:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``unload_data``
   * - 0
     - odd half's vector address in bits 63:32, even half's in bits 31:0
   * - 1 to 4
     - even half's record of partition 0 to 3 (``compare_record[64k+63:64k]``)
   * - 5 to 8
     - odd half's record of partition 0 to 3

When fewer than 512 pairs were written since arming, the pairs never written come first, as 9 zero words each, then the written pairs from address 0 upwards. When 512 pairs were written, the oldest is at the write pointer. A beat moves in each cycle in which ``unload_valid`` and ``unload_ready`` are both high. Once ``unload_valid`` rises, it and ``unload_data`` stay unchanged until the beat moves. With ``unload_ready`` held high, one beat moves every cycle, so a whole unload takes 4,608 cycles from its first beat to its last. ``STATUS.unloading`` is set from the start of the unload until its last beat has moved. An unload leaves the frozen history as it is, so it can be repeated.

Registers
---------

The APB3 address is a byte address. Bits 1:0 are ignored, and every access is a whole 32-bit word.

Every access completes, with or without ``pslverr``, at most 16 ``pclk`` cycles after the start of its setup phase, counted from the ``pclk`` edge that starts the setup phase to the edge at which ``pready`` is sampled high, in functional operation and in test mode, with ``pclk`` at 20 ns and ``clk`` at 8.51 ns, or at 8.0 ns in the 125 MHz grade. Only an access that ``presetn`` cuts short ends otherwise. The longest is a partition register access, which takes 10 cycles alone: the setup and first access cycle, the request's synchronizer and 8 ``clk`` cycles in the register block (11 ``clk`` cycles in all), and the acknowledge's synchronizer and the response in 3 ``pclk`` cycles. The first access after ``presetn`` rises waits up to 3 more cycles in functional operation, while the ``pclk`` reset synchronizer and the acknowledge's synchronizer release the bridge, and an access that follows another back to back waits up to 2 more cycles for the handshake's return to idle. That makes 13 cycles, and each of the three synchronizers on the way can add a cycle when it resolves late. The ``clk`` period enters the count through the 11 ``clk`` cycles, which must fit in 5 ``pclk`` cycles (100 ns). They take 11 x 8.51 = 93.6 ns, or 11 x 8.0 = 88 ns in the 125 MHz grade. The count is therefore the same in both grades and holds for any ``clk`` period up to 100 / 11 = 9.09 ns.

.. list-table::
   :header-rows: 1

   * - ``paddr``
     - Space
   * - 0x0000 to 0x0FFF
     - the top's registers
   * - 0x1000 to 0x4FFF
     - partition *k* at 0x1000 times (*k*\ +1); ``reg_address`` is ``paddr[9:2]``, and ``paddr[11:10]`` must be 0
   * - 0x5000 to 0xFFFF
     - unmapped

An access to an unmapped address, or to a partition window with ``paddr[11:10]`` not 0, completes with ``pslverr`` and has no effect, and a read returns 0. Within a mapped space, an address that names no register reads 0 and ignores writes, without an error.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Bits
   * - 0x000
     - ``CONTROL``
     - W
     - 0 ``arm``, 1 ``freeze``, 2 ``unload``, 3 ``cycle_clear``; reads 0
   * - 0x004
     - ``STATUS``
     - R
     - 0 ``armed``, 1 ``triggered``, 2 ``frozen``, 3 ``unloading``, 5:4 ``level``, 25:16 ``pairs`` (0 to 512)
   * - 0x008
     - ``CYCLE_LO``
     - R
     - cycle count bits 31:0; a read also takes bits 47:32 for ``CYCLE_HI``
   * - 0x00C
     - ``CYCLE_HI``
     - R
     - cycle count bits 47:32 as taken by the last ``CYCLE_LO`` read, in bits 15:0
   * - 0x010
     - ``POST_COUNT``
     - RW
     - 9:0; a write of a value above 1,018, taken as a 32-bit number, stores 1,018. Taken at the trigger.
   * - 0x100 + 0x20\ *n*
     - ``LEVELn_ENABLE``
     - RW
     - 0 pin, 1 fail count, 2 vector address, 3 cycle
   * - 0x104 + 0x20\ *n*
     - ``LEVELn_OCCURRENCE``
     - RW
     - 15:0
   * - 0x108 + 0x20\ *n*
     - ``LEVELn_COUNT``
     - RW
     - 8:0, fail-count threshold
   * - 0x10C + 0x20\ *n*
     - ``LEVELn_VECTOR_VALUE``
     - RW
     - 31:0
   * - 0x110 + 0x20\ *n*
     - ``LEVELn_VECTOR_MASK``
     - RW
     - 31:0
   * - 0x114 + 0x20\ *n*
     - ``LEVELn_CYCLE_LO``
     - RW
     - cycle threshold bits 31:0
   * - 0x118 + 0x20\ *n*
     - ``LEVELn_CYCLE_HI``
     - RW
     - cycle threshold bits 47:32, in bits 15:0

``STATUS`` bits: ``armed`` is set by arming and cleared when the history is frozen; ``triggered`` follows ``trigger_out``; ``frozen`` is set once every partition has stopped writing after a freeze, and cleared by arming; ``unloading`` is set during an unload; ``level`` is the sequencer's current level, which stays at the last used level after the trigger; ``pairs`` is the count of pairs written since arming.

A ``CONTROL`` write acts on the bits that are 1, in ``clk`` before the access completes on the APB. It completes with ``pslverr`` and has no effect when:

- more than one of bits 3:0 is 1;
- ``arm`` is 1 during an unload, from the write that starts it until its last beat has moved;
- ``unload`` is 1 while the history is not frozen or an unload runs.

``arm`` during a capture starts a new one. A ``CONTROL`` write of 0 has no effect and no error.

Partition registers
~~~~~~~~~~~~~~~~~~~

Word addresses on ``reg_address``; the byte offset in the partition's window is four times the word address.

.. list-table::
   :header-rows: 1

   * - Word address
     - Name
     - Access
     - Bits
   * - 0x00 + 2\ *n*
     - ``MASKn_LO``
     - RW
     - mask bits 31:0 of level *n* (pins 0 to 15)
   * - 0x01 + 2\ *n*
     - ``MASKn_HI``
     - RW
     - mask bits 63:32 of level *n* (pins 16 to 31)
   * - 0x08
     - ``HISTORY_STATUS``
     - R
     - 8:0 write pointer, 25:16 pairs written (0 to 512)
   * - 0x20 + *p*
     - ``FAIL_COUNT`` of pin *p*
     - R
     - 19:0
   * - 0x40 + 4\ *p* + *s*
     - ``TAG`` of pin *p*, slot *s*
     - R
     - 23:0 cycle number, 31 filled; *s* below ``FIRST_FAIL_SLOTS``

The last tag of pin 31 is at word 0xBE (byte offset 0x2F8).

Order of events
---------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB accesses
     - one at a time; each completes before the next starts
   * - a register write and the records in flight
     - a mask or level setting takes effect for records judged after the write is performed in ``clk``; which record is the first is free. Settings should be written before arming.
   * - a counter or tag read and a record that updates it
     - the read returns the value before or after the update; which is free
   * - ``arm`` and a trigger in the same cycle
     - arming wins: the trigger is lost and a new capture starts
   * - software freeze and a trigger in the same cycle
     - the history freezes at once; whether ``triggered`` is set is free. A record captured before a software freeze is still judged and can fire the trigger after the freeze has acted, and its post-trigger freeze then has no effect.
   * - ``cycle_clear`` and a record judged by the cycle condition
     - the record is judged by the count before or after the clear; which is free
   * - ``arm`` during an unload
     - refused with ``pslverr``, as above
   * - history writes and unload reads
     - never meet: reads are issued only while the history is frozen, and arming is refused during an unload

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n`` alone
     - 8 ``clk`` cycles and 4 ``pclk`` cycles
     - every ``clk`` register: capture, sequencer (``trigger_out`` low), cycle count, statistics, masks and settings, unload (``unload_valid`` low). The SRAM contents are kept but no longer reachable.
   * - ``presetn`` alone
     - 4 ``pclk`` cycles
     - the APB bridge's ``pclk`` side (``pready`` and ``pslverr`` low)

Both resets are asserted asynchronously and released through a synchronizer in their own clock. The ``clk`` domain leaves reset two ``clk`` edges after ``rst_n`` rises.

A reset of one domain alone creates, repeats or loses no access:

- An access that completes without ``pslverr`` has taken effect exactly once.
- An access made while the ``clk`` domain is in reset, or waiting when that reset begins, completes with ``pslverr``, except as the next bullet and the last one say. A write so refused has no effect that survives the reset.
- An access that ``rst_n`` meets in its last two ``pclk`` cycles, before the edge at which ``pready`` is sampled high, either completes with ``pslverr`` or is served normally; which is free. Served, it has taken effect once, before the reset.
- An access cut short by ``presetn`` takes effect once, with its own address and data, or not at all.
- After ``presetn`` rises, the first access is served normally, also when it starts in the first ``pclk`` cycle.
- After ``rst_n`` rises, the ``pclk`` side sees the ``clk`` domain out of reset within 2 ``clk`` cycles plus 4 ``pclk`` cycles. An access that starts within that time, including one that starts before the ``clk`` domain itself leaves reset, either completes with ``pslverr`` and has no effect, or is served normally; which is free. So does an access that starts before ``rst_n`` rises while the APB side is still leaving ``presetn`` (the up to 3 more cycles given under Registers). Later ones are served normally.

In test mode (``test_mode`` high) the registers take their reset straight from ``rst_n`` and ``presetn``, past the synchronizers, so that each domain leaves reset as its reset input rises. Which record has cycle number 0 after a reset in test mode is not defined. From release 1.3 on, the APB bridge's view of the ``clk`` domain's reset is still released through its own ``pclk`` stages, so the APB answers as in functional operation (releases 1.0 to 1.2 could leave an access that started right after ``rst_n`` waiting forever):

.. list-table::
   :header-rows: 1

   * - Reset in test mode
     - While it is low
     - After it rises
   * - ``rst_n`` alone
     - every access completes with ``pslverr`` and has no effect, except one that ``rst_n`` meets in its last two ``pclk`` cycles, which is free as in functional operation
     - the ``pclk`` side sees the ``clk`` domain out of reset within 4 ``pclk`` cycles. An access that starts within that time either completes with ``pslverr`` and has no effect, or is served normally; which is free. Later ones are served normally.
   * - ``presetn`` alone
     - an access cut short takes effect once, with its own address and data, or not at all
     - the first access is served normally, also when it starts in the first ``pclk`` cycle
   * - both
     - as for each alone, except that an access that starts before ``rst_n`` rises while the APB side is still leaving ``presetn`` (the first 3 ``pclk`` cycles after ``presetn`` rises) either completes with ``pslverr`` and has no effect, or is served normally; which is free
     - as for ``rst_n`` alone, counted from the later of the two rising

An access that starts while ``rst_n`` rises in test mode is never left waiting: it completes within the 16 ``pclk`` cycles given under Registers. This needs the first ``clk`` edge after ``rst_n`` rises to come before the fourth ``pclk`` edge, which holds with ``clk`` at 8.51 ns and at the 125 MHz grade's 8.0 ns. With ``clk`` slower than ``pclk`` (at the shift period of 50 ns, for example), the APB must not be used in test mode until 3 ``clk`` cycles after ``rst_n`` rises, or an access that starts in that time can wait forever.
