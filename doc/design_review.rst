Design review
=============

The architecture and the interface were reviewed before design work by working concrete cases through them. Each row below is a case that failed, with the fix now in the design or in the interface specification and the test or run that covers it. A serious case breaks the function or a limit in ordinary use, and a minor one breaks it only in a corner case or takes a margin that is not there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With a toggled request and acknowledge, ``presetn`` alone clears the request, and the ``clk`` side takes the change as a new access with stale address and data. ``rst_n`` alone in mid-access leaves the request set, so a write reported with ``pslverr`` is performed after the reset, or a read completes with stale data.
     - serious
     - Four-phase level handshake. Each side acts only after it has seen the other idle, the ``pclk`` side's view of the ``clk`` reset resets to "in reset", and an access waiting when that reset begins completes with ``pslverr`` (interface specification, Resets).
     - ``test=reset_clk`` and ``test=reset_apb``, which assert each reset alone in each ``clk`` cycle of a write and of a read and check that the accesses completed without ``pslverr``, and only those, took effect. ``test=reset_clk`` also starts accesses in the window after ``rst_n`` rises, where each may be refused or served, and checks that a refused write left nothing behind. It then resets a running capture eight times and reads ``STATUS`` as the first access after each release, at the same eight offsets from ``pclk``, which must read 0 whether served or refused.
   * - R2
     - After a short capture (trigger on record 100) the unload sends 4,131 beats from locations not written since arming. A write address taken from the cycle count reorders the history when the count is cleared during a capture.
     - serious
     - Write pointer cleared by arming alone, a readable count of pairs written, and unwritten pairs sent first as zero words.
     - ``test=capture``, a short capture with the cycle count cleared midway, unloaded and compared beat by beat with the records driven, including the zero pairs that come first. The same run leaves a frozen history alone for 1,124 cycles after a second freeze and finds it unchanged in a second unload.
   * - R3
     - Registering ``level_flag``, ``level_count`` and ``freeze`` on both sides of the partition boundary adds two cycles, so the freeze latency reaches 8 or 9 against the limit of 7.
     - serious
     - These ports are registered on the partition side only.
     - ``test=latency``, whose figure ``freeze_latency_cycles`` takes the worst case over triggering records of both pair parities, with a post-trigger count of 0. It is 7 on the RTL.
   * - R4
     - A partition read takes about 5 cycles and a vector SRAM read 2, so the next pair's vector beat returns ahead of the last odd beats of the pair before it and collides with them in the FIFO, on every pair.
     - serious
     - All ten SRAM reads return after the same number of cycles, and the FIFO's free entries are counted over that latency.
     - ``test=workload``, a full unload with ``unload_ready`` held high (``unload_cycles`` is 4,608 on the RTL), and ``test=unload``, with ``unload_ready`` toggling, held low in stretches and held low before the last beats, and with unloads started as soon as the history has frozen. Every unload is compared beat by beat with the records driven.
   * - R5
     - Registered ``scan_en`` and ``test_mode`` at the partition pins are scan flops in a chain. The partitions see ``scan_en`` two edges late and then follow the pattern bits, and the SRAM enables and the reset bypass follow them.
     - serious
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` are not registered at the boundary.
     - The scan shift simulation through every chain (Simulations, Scan shift simulation), which passes on the final netlists of both levels.
   * - R6
     - With a post-trigger count of 1,019 or more, the triggering record is overwritten before the freeze.
     - minor
     - ``POST_COUNT`` is at most 1,018 (interface specification, Trigger sequencer).
     - ``test=post``, case ``post_max``, a trigger at a post-trigger count of 1,018 with the triggering record checked in the unload, and ``test=registers``, which writes ``POST_COUNT`` values above 1,018 up to 0xFFFFFFFF, with small values in bits 9:0, and reads back 1,018.
   * - R7
     - The partition holds 104 register words at two tag slots (136 at three), but an 8-bit byte address reaches 64 words.
     - minor
     - ``reg_address`` is a word address (``paddr[9:2]``).
     - ``test=registers``, which fails pin 31 of each partition four times and reads its three tags, the last at word 0xBE, and its count. Word 0xBF and slot 3 of other pins read 0.
   * - R8
     - With the vector-address and cycle conditions computed a cycle ahead for the current level only, a record that arrives as the level advances is judged by the previous level's settings.
     - minor
     - Both conditions are computed for all four levels and selected by the state in the decision cycle.
     - ``test=sequencer``, case ``level_order``, in which level 0 advances on record *N*\ -1 and level 1's vector condition matches record *N*.
   * - R9
     - A TopMetal2 strap at y = 900 um drawn from x = 0, or a TopMetal1 strap in the west margin, crosses the fuse bank keep-out.
     - minor
     - TopMetal2 straps above y = 810 um start east of the keep-out, and TopMetal1 straps west of its edge end at y = 810 um.
     - The keep-out item of the floorplan check (Layout checks) on the final top layout. It has been seen to fail on a TopMetal2 and a TopMetal1 strap drawn into the keep-out, and it passes on the final top layouts of runs route-3 (Third route of both levels), route-4 (Fourth route of both levels) and route-5 (Fifth route of the top), with no cell, pin, wire, via, strap or fill in the keep-out.
   * - R10
     - A register between the ``freeze`` pin register and A_WEN and A_MEN stops writes one cycle later, 7 in the plain case and 8 with the pair rule.
     - minor
     - The write enables come from the ``freeze`` pin register through logic alone, and the long write paths get hold buffers at the fast corner.
     - ``test=latency`` as for R3, and fast-corner hold in the partition's sign-off, which passes on its final layouts of runs route-1 to route-4. Flat timing on the sign-off outputs of both levels' final layouts (``runs/horst_fcm/flat_signoff_route5.txt``, the top of run route-5 on the partition of route-4) gives the hold into each of the ten SRAMs at the fast corner: 0.064 ns (even SRAM) and 0.085 ns (odd) in each partition, 0.051 and 0.094 ns at the top. On route-4 these were 0.064, 0.085, 0.098 and 0.053 ns, and on route-3 0.042, 0.045, 0.080 and 0.134 ns.
   * - R11
     - The SRAM read-path margin was taken as 1.3 ns. It is about 1.16 ns before clock OCV, and the Liberty model's clock-to-output of 6.42 to 6.6 ns takes it lower (specification, SRAM read path).
     - minor
     - The figure is corrected. The read register stays within about 100 um of the SRAM pins with no multiplexer ahead of it, for the 512x32 SRAMs too.
     - Slow-corner setup on each SRAM read path in sign-off. It passes on the partition's final layouts of runs route-1 to route-4 and in the top's runs on its first to fifth routes. Flat timing on the sign-off outputs of both levels' final layouts (``runs/horst_fcm/flat_signoff_route5.txt``, the top of run route-5 on the partition of route-4) gives each SRAM's read path at the slow corner: 0.860 ns (even SRAM) and 0.889 ns (odd) in the partitions, 1.140 and 1.070 ns for the top's 512x32 SRAMs. On route-4 these were 0.860, 0.889, 0.963 and 1.069 ns, and on route-3 0.786, 0.832, 1.218 and 1.074 ns.
   * - S1
     - A reset of one domain alone corrupts an access that is crossing between the clocks. ``presetn`` clears the request, address and data while the ``clk`` side still samples them, and ``rst_n`` clears the read data just before the ``pclk`` edge that takes it.
     - serious
     - Address, direction and write data are held in ``pclk`` registers without reset, loaded only while the handshake is idle. Read data is held in ``clk`` registers without reset, loaded only before the acknowledge rises (interface specification, Resets).
     - ``test=reset_clk`` and ``test=reset_apb`` as for R1, and ``test=reset_both``, with both resets together at their minimum length after both domains have run from a random start state.
   * - S2
     - Records from before arming, still in the pipeline, can fire the trigger, and the history then lacks the triggering record.
     - serious
     - The sequencer judges captured records only (interface specification, Partition timing and Trigger sequencer).
     - ``test=arming``, in which a failing record just before arming must not fire and one just after it must.
   * - S3
     - Arming during an unload has no defined outcome, and the history could be written while it is read.
     - minor
     - An ``arm`` write during an unload completes with ``pslverr`` and has no effect (interface specification, Registers).
     - ``test=unload``, which writes ``arm`` back to back from the start of an unload until its last beats are held back (220 writes in the sign-off run of seed 7, run mutants-1, each meeting the unload in another cycle), once more during an unload and once while its last beats are held back. Each must complete with ``pslverr``, and the unload must match the records driven. It then arms right after the last beat has moved.
   * - S4
     - It is not stated whether the enabled conditions of a level combine by AND or by OR.
     - minor
     - They combine by AND. A level with no condition enabled is not used and ends the sequence (interface specification, Trigger sequencer).
     - ``test=sequencer``, case ``pin_and_vector``, in which fails at non-matching addresses must not advance.
   * - S5
     - The masked fail count could mean failing pins or failing bits.
     - minor
     - It counts pins with at least one unmasked fail bit, 0 to 32 per partition (interface specification, Trigger sequencer).
     - ``test=sequencer``, case ``count_and_cycle``, in which one pin failing in both polarities with a threshold of 2 must not fire.
   * - S6
     - It is not stated when the per-pin counters and first-fail tags are cleared or stopped.
     - minor
     - Arming clears them, and they cover the records written to the history and no others (interface specification, Capture).
     - ``test=stats``, two captures with the first one's three tag slots filled and then cleared by arming, and the counters equal to the fails in the unloaded history. ``test=sequencer``, case ``three_tags``, fills all three slots of three pins and fails two of them twice more.
   * - E1
     - Release 1.3 ECO, read against the requirements. The interface specification's first bound of 12 ``pclk`` cycles for every access is short. The first access after ``presetn`` takes 13 cycles in functional operation, because the ``pclk`` reset synchronizer and the acknowledge's synchronizer hold the bridge for 3 cycles more, and an access that follows another back to back takes up to 12 while the handshake returns to idle. A synchronizer that resolves late adds a cycle each, up to 16.
     - minor
     - The bound is 16 ``pclk`` cycles, 13 without a late synchronizer, counted from the edge that starts the setup phase to the edge that samples ``pready`` high (interface specification, Registers).
     - Every bench run checks every access not cut short by ``presetn`` against 13 cycles, the bound without a late synchronizer, which simulation never shows. The longest raced access in the test-mode race is 11 cycles (run eco-1). The bench's master always leaves an idle cycle between accesses, so the back-to-back case is covered by the derivation alone, not by a run.
   * - E2
     - Release 1.3 ECO. In test mode with ``clk`` slower than ``pclk`` (at the shift period of 50 ns), an access that starts in the first ``pclk`` cycle after ``rst_n`` rises still waits forever when the first ``clk`` edge comes after the third ``pclk`` edge (8 of 51 phases in a scratch simulation).
     - minor
     - None in metal. The interface specification states that the test-mode answer needs ``clk`` at its own period, and that with a slower ``clk`` the APB must not be used until 3 ``clk`` cycles after ``rst_n`` rises. A fix for every clock rate would release the alive view from the ``clk`` side and needs new cells. From version 1.5 on, with the view's register of A1, the first ``clk`` edge must come before the fourth ``pclk`` edge.
     - Not run. The bench runs ``clk`` at 8.51 ns only.
   * - E3
     - Release 1.3 ECO. Without its own test the change rests on equivalence alone, which holds ``test_mode`` at 0 and so does not see the test-mode path at all.
     - serious
     - A bench patch adds the test-mode race (``reset_test_mode``), run by ``test=reset_both`` after its own steps.
     - ``test=reset_both`` with the patched bench: BENCH FAIL through the wait limit on the released RTL (run eco-1, ``apb access to 012c never completes``), BENCH PASS on the patched RTL. ``make eco-bench-sim`` runs ``test=reset_test_mode`` alone in the simulator: BENCH FAIL on the released RTL and on route-5's layout netlist, BENCH PASS on the patched RTL, its synthesized netlist and the ECO's layout netlist.
   * - E4
     - Release 1.3 ECO. The metal-only change leaves four cells with nothing to drive: the joining gate ``_05226_`` (o21ai), the nand3 ``_05225_`` and the inverter ``_05224_`` ahead of it, and the buffer ``load_slew5099``, whose 2.27 mm wire from ``rst_n``'s input buffer now ends at the dead nand3. Their stuck-at faults cannot be tested.
     - minor
     - None in a metal-only ECO. Every input of them is driven, so nothing floats. They are named in the ECO's record and go away at the next full layout.
     - The ECO's sign-off: structure, equivalence, LVS and the frozen check pass with them in place (run eco-1). Version 1.5 lays release 1.3's top out again from the patched RTL, without them.
   * - E5
     - Release 1.3 ECO. The specification still said that every ``fcm_reset_sync`` is bypassed in test mode.
     - minor
     - The specification names the alive view as the exception.
     - Read in review only.
   * - A1
     - Release 1.3 and the 125 MHz grade, found after release 1.4. Either reset clears the APB bridge's view of the ``clk`` reset (``u_alive_sync``) at any moment, and several ``pclk`` registers read the view as data: ``request``, ``apb_state``, ``pready``, ``pslverr``, ``prdata`` and the enable of ``u_hold_gate``. When ``rst_n`` alone falls during an access, the first ``pclk`` edge after the fall can leave ``request`` at 1 while ``apb_state`` goes to ``APB_RELEASE`` and the access completes with ``pslverr``. Only the ``APB_REQUEST`` branch clears ``request``, so the ``clk`` side stays in ``CLK_RELEASE`` after ``rst_n`` rises and every later access waits forever. Two-state simulation and the sign-off configurations, which listed the view's reset pins under the reset scheme, cannot show it.
     - serious
     - The view passes one ``pclk`` register (``u_apb_bridge.clk_alive``) before any other register reads it (``eco/apb_alive_view_rtl.patch``), and both tops are laid out again from that RTL. The ``pclk`` side sees the ``clk`` domain out of reset one ``pclk`` cycle later (interface specification, Resets). The top's sign-off configurations list the view's crossing as data, under scheme ``other``, which the command takes on its reason.
     - The split-capture case of ``test=reset_clk`` (``eco/apb_alive_view_bench.patch``), which holds ``request`` at its old value at the first edge after the view falls and then checks three accesses against the bound. It forces a register inside the design, which sign-off's bench must not do, so it is compiled only with ``SPLIT_CAPTURE`` and runs in ``make alive-bench-sim`` at 8.51 and 8.0 ns: BENCH FAIL through the wait limit without the register (``apb access to 012c never completes``), BENCH PASS with it. Sign-off's own ``reset_clk`` runs leave the case out. The equivalence and RTL checks of each top's sign-off prove the layout's register against the patched RTL.
   * - A2
     - Found after release 1.4. Sign-off holds ``scan_en`` and ``test_mode`` constant by case analysis in both modes, at 0 in ``func`` and at 1 in ``shift``, so no mode times a path from either port. The grade's run record and its repair constraints said that sign-off gave these ports 30 ns in ``shift``.
     - minor
     - None in the design, and the locked constraints stay as they are. The integration notes (Scan and test mode, Port timing budgets) and the README list the untimed transitions, and the run record and the repair constraints' comments say what is true.
     - The project's port-path report, which prints both ports as held by case analysis in each mode. Otherwise read in review only.
   * - A3
     - Found after release 1.4. The interface specification left seven cases open or wrong as written: an access set up while ``rst_n`` is still low and the APB side is still leaving ``presetn`` can be served; ``rst_n`` falling in the last cycles of an access can complete it without ``pslverr``; ``CONTROL``'s check for more than one bit; when a partition register access finishes; a record captured before a software freeze; ``POST_COUNT`` written during the post-trigger count; and the current level's settings changed during a capture.
     - minor
     - The interface specification states each case (Resets and its test-mode table, Top registers, Partition timing, Trigger sequencer, Order of events), worded for the bridge of A1.
     - Read in review only. No run was made for these wordings.
   * - G1
     - 125 MHz grade. At 8.0 ns five ``clk`` periods equal two ``pclk`` periods, so a free-running ``pclk`` meets ``clk`` at two offsets only in a run. The test-mode race that ``test=reset_both`` runs waits up to 100 ``pclk`` edges for a release whose next ``clk`` edge lies within 0.2 ns of its target. With seed 12 (``pclk`` phase 14.73 ns) the edges fall 0.73 and 4.73 ns after a ``clk`` edge, every target misses, and the run fails. The crossing cases of ``reset_clk``, ``reset_apb`` and ``reset_both`` also see two offsets each, where the requirements ask for the resets in each cycle of a transfer between asynchronous clocks.
     - serious
     - The grade's bench is the release's with a patch of its own, which sets the offset of each reset trial by stretching one idle ``pclk`` low phase, so that every access still sees 20 ns cycles, and fails a run whose offsets miss a sixteenth of the ``clk`` period. The RTL is unchanged.
     - Sign-off's bench at 8.0 ns on the unpatched grade bench: ``BENCH FAIL [reset_both] cycle 26311: no pclk edge puts a clk edge 4.5 ns after a release`` (run bench-125-1). With the patch all twelve runs pass with the same goal figures, each reset run covering 16 of 16 sixteenths (bench-125-2 and the grade's sign-off). With the stretch turned off (``+fixed_pclk_phase``) the new check fails: 2 of 16 sixteenths in ``reset_clk``.
   * - G2
     - 125 MHz grade. The first grade constraints gave ``scan_in[0]`` to ``[7]`` and ``scan_out[0]`` to ``[7]`` 4.0 ns outside the top, half the new period, where the integration notes publish 4.25 ns. A chip path planned at 4.25 ns would lose 0.25 ns.
     - minor
     - The grade keeps 4.25 ns, as it keeps every port budget in ns.
     - The grade top's sign-off port budgets and the port-path check with ``--grade 125``.
   * - G3
     - 125 MHz grade. No run judged three of the grade's targets: flat timing took one skew limit of 0.7 ns for both corners and did not judge the partitions' mean arrival against the top's, and neither sign-off configuration bounded the workload power, so 0.569 ns of skew or 110 mW would have passed.
     - minor
     - Flat timing takes a skew limit per corner and a limit on each partition's mean arrival, 0.30 and 0.20 ns and 0.05 ns under ``--grade 125``. The grade's sign-off configurations bound workload power (105.4 mW) and placed cells (16,284 and 13,414) as goals.
     - Flat timing with ``--grade 125``, which fails release 1.3's layout at limits of 0.25, 0.15 and 0.01 ns, and the goals item of the grade's sign-off.
   * - G4
     - 125 MHz grade. The documents gave budgets and bounds at 8.51 ns only: 2.26 ns for a pin or output register, 3.76 ns for the reset tree and 4.86 ns for the input register (Timing budgets), and the access bound "with ``clk`` at 8.51 ns" (interface specification, Registers). At 8.0 ns these are 1.75, 3.25 and 4.35 ns.
     - minor
     - The timing budgets, the interface specification, the specification's clock section and the integration notes give the grade's figures.
     - Read in review only.
   * - G5
     - 125 MHz grade, found while G1 was mended. Release 1.3's free-running bench at 8.51 ns also leaves gaps: with the grade bench's stretch turned off at 8.51 ns, ``reset_clk`` covered 14 and ``reset_apb`` 11 of 16 sixteenths of the ``clk`` period. The grade bench's patch and its check are not part of release 1.3's frozen bench.
     - minor
     - None in release 1.3, whose bench is frozen. The grade covers 16 of 16 in every reset run.
     - The grade's sign-off bench (bench-125-2). Release 1.3 is not run again.

Rows E1 to E5 come from a review of release 1.3's ECO (the APB bridge's view of the ``clk`` reset kept synchronized in test mode) against the requirements, which worked crossings, scan and reset control of the changed path and the resets alone and together through the RTL in a scratch simulation. It found no fault in these cases: functional operation is unchanged, since the joining gate passes the alive register's output with ``test_mode`` at 0; the crossings of the alive stages are the ones that the sign-off configuration lists; both alive stages are scan flops whose reset ``rst_n & presetn`` the ports control in test mode; after ``rst_n`` alone, ``presetn`` alone or both, at any phase to either clock, the ``pclk`` side sees the ``clk`` domain out of reset within 3 ``pclk`` cycles and the first access after ``presetn`` is served; an acknowledge left by an access that ``presetn`` cut short only lengthens the bridge's release; and an access waiting when ``rst_n`` falls in test mode completes with ``pslverr`` at the next edge.

Rows G1 to G4 come from a review of the 125 MHz grade's budgets and clocking against the requirements before its first run. It worked the grade's constraints, limits and sign-off configurations against release 1.3's and found these cases to hold: at 8.0 ns the partition's input register has 4.35 ns, its pin and output registers 1.75 ns and its reset tree 3.25 ns, the top uses about 3 ns of its 6.0 ns share, and the SRAM read paths leave about 0.65 ns before clock OCV; the ``rst_n`` and crossing bounds of 8.0 ns equal the shorter period, and data held behind the request gets at least 16 ns; a partition access spends 11 ``clk`` cycles, 88 ns, which fits in 5 ``pclk`` cycles, so the access bound holds for any ``clk`` period up to 9.09 ns; the reset lengths of 8 ``clk`` and 4 ``pclk`` cycles are met by the bench's 80.5 ns; power scales to 103.4 mW, and 1.25 times that drops about 0.77% through both levels; and the shift constraints, the freeze latency, the unload and the record rate do not depend on the period. Row G5 was found by a probe of release 1.3's bench while G1 was mended. Rows A1 to A3 were found after release 1.4: A1 by a simulation of the bridge that splits the capture at the first ``pclk`` edge after the view falls, A2 by the project's port-path report of the grade's top, and A3 by reading the interface specification against the RTL.

Testbench runs are named by their plusarg, as the design description lists them, and the directed cases by their names in the model's case list. Every run also checks, in every cycle, that ``unload_valid`` is high only during an unload and ``unload_data`` holds while a beat waits, that ``trigger_out`` falls only at an arming write or ``rst_n``, and that ``pready``, ``pslverr`` and ``prdata`` are known once ``presetn`` has acted. The keep-out check has run only on hand-written layouts and a trial floorplan of the top. Of the sign-off runs on final layouts, only the partition's is recorded.
