First synthesis and the number of first-fail slots
==================================================

Run ``synth-1``, on the partition RTL of commit bd6eb55 and the top RTL of commit 0d5d8ed. Each level was synthesized alone at the slow corner (1.08 V, 125 C) with a clock-only constraint, the partition at one, two and three first-fail slots per pin, and the top with the partition as a black box.

.. list-table::
   :header-rows: 1

   * - Level
     - Slots
     - Logic cells without buffers
     - Buffers
     - Registers
     - Worst path estimate at 8.51 ns
   * - fcm_partition
     - 1
     - 7,197
     - 400
     - 2,385
     - met, 1.86 ns spare (SRAM read data)
   * - fcm_partition
     - 2
     - 8,777
     - 539
     - 3,185
     - met, 1.86 ns spare (SRAM read data)
   * - fcm_partition
     - 3
     - 10,427
     - 697
     - 3,985
     - met, 0.86 ns spare (register read mux, first stage)
   * - horst_fcm
     - (3)
     - 7,518
     -
     - 3,013
     - met, 0.07 ns spare (48-bit cycle counter increment)

The plan expects about 15,500 instances per partition and 12,000 at the top. Three slots come nearest, so ``FIRST_FAIL_SLOTS`` is set to 3 (commit 4ae92a6). Each slot adds 32 tags of 24 bits and a filled bit, about 800 registers and 1,650 cells per partition. With three slots the logic is still below the estimate: the partition gives about 11,100 cells with its buffers and the top 7,500, about 52,000 in all before scan, clock trees and repair buffers. Nothing was added to reach the planned size. The placed counts are recorded with the placement runs.

Two findings feed the synthesis script. The default register policy merged the top's per-partition copies of ``freeze``, ``capture_enable`` and ``cycle_clear`` into one register each, which would leave one register driving all four cross-die wires, so the script keeps registers as written. The kit's Liberty marks ``sg13g2_slgcp_1`` as not for use; the instantiated clock gates were kept anyway.

Not run here: scan insertion, placement and any timing with wires.
