Mutant survivors of the top
===========================

The top's sign-off run on its second route (``runs/horst_fcm_route2.rst``) caught 25 of the 30 mutants of its draw against the 26 that are needed, and all 20 of the control draw. The draw, its seed and the RTL are as they were, and no mutant is kept out of the draw. Each survivor was worked back to the sequence at the top's ports that would show it, and that sequence was checked against the interface specification. The testbench was then made to judge, in every cycle, the outputs that the interface defines in every cycle, and to drive the sequences of the interface that it did not drive yet (commit 87ec3b6). No sequence that the interface allows exposes any of the five, and all five survive again in run mutants-1.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 6 22 36 14 11 11

   * - Survivor
     - Change
     - Sequence at the ports that would show it
     - Allowed
     - route-2
     - mutants-1
   * - 10
     - ``A_REN`` of partition 2's even history SRAM held at 1, so that each write also reads
     - a read of partition 2's even word in a cycle in which that SRAM is written, that is a history read while partition 2 still captures
     - no
     - survived
     - survived
   * - 14
     - first stage of the request synchronizer (``u_apb_bridge.u_request_sync``) without reset
     - an APB request that rises within the first ``clk`` cycle after the ``clk`` domain leaves reset
     - no
     - survived
     - survived
   * - 16
     - the vector SRAMs read for pairs never written since arming
     - no sequence, because the data of these reads is replaced by zero words and the next vector beat reads again
     - no
     - survived
     - survived
   * - 18
     - partition 3's odd SRAM read together with the even word of the same address, and not with the odd word
     - an unload that reads an odd word without reading the even word of the same address just before it
     - no
     - survived
     - survived
   * - 26
     - partition 0's ``stopped`` flag kept by arming and cleared otherwise (``'!arm'`` inverted)
     - ``freeze`` falling while ``capture_enable`` stays high after a freeze
     - no
     - survived
     - survived

Survivor 10 changes only what the SRAM's output holds after a write. The history data register loads that output one cycle after a read, and a read always comes after the last write, because the unload reads only a frozen history and arming is refused during an unload (interface specification, Registers and Order of events). A read of an odd word also loads the even data register, but the read-back multiplexer does not select it.

Survivor 14 lets the first stage follow the request during the ``clk`` reset, so the ``clk`` side leaves its release state one cycle earlier. It is seen only when the request rises between the release edge of the ``clk`` reset and the next ``clk`` edge. The ``pclk`` side raises the request only once its view of the ``clk`` reset has been released through two ``pclk`` stages, and it raises it at the ``pclk`` edge after that, two ``pclk`` periods (40 ns) or more after the release. During the reset of at least 4 ``pclk`` cycles the request has already fallen (interface specification, Resets). In test mode that view is not synchronized, and run testmode-1 (Open points) showed the difference: with the release 0.5 to 4 ns before the ``pclk`` edge that takes an access, the RTL never completes the access and the mutant serves it. The interface specification defines the APB in functional operation only, with ``test_mode`` at 0, so this is not an allowed sequence. It is listed under Open points below, because the RTL hangs there. Release 1.3's ECO synchronizes the view in test mode too (``runs/eco_1.rst``), and the interface specification now defines the APB in test mode, so the argument holds in both modes there. The draw made again on the patched RTL keeps survivor 14.

Survivor 16 reads the vector SRAMs for pairs that the unload sends as zero words. The return path replaces the data by zeros for those beats, and the data register at the arrays is loaded again by the vector read of the next written pair before that pair's vector beat.

Survivor 18 takes partition 3's odd word in the cycle of the even read of the same address and leaves the odd SRAM idle when the odd word is read. The unload issues, for each written pair, the even words of partitions 0 to 3 and then their odd words at the same address, so the SRAM's output still holds the right word when the odd read returns. Nothing else reads the history.

Survivor 26 clears ``stopped`` one cycle after a freeze has stopped the history, and keeps it through arming. ``capture`` is still blocked by the ``freeze`` pin register on the even half that follows a freeze. The top drops ``capture_enable`` and ``freeze`` in the same cycle, at arming alone (interface specification, Partition timing, where ``freeze`` stays high until the next arming), so ``stopped`` never has to hold while ``freeze`` is low. The partition's own draw has the same case as its survivor 17, which holds ``stopped`` at 0.

What the sign-off's analysis found
----------------------------------

The mutant check's equivalence proof of each survivor ended at its time limit without an answer. Its analysis for setting a survivor aside gave the following on the route-2 run.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Analysis
   * - 10, 16, 18
     - no answer: ended at its CPU limit after 26 to 28 s
   * - 14
     - counterexample in frame 11, so not of a kind that is set aside
   * - 26
     - counterexample in frame 27, so not of a kind that is set aside

On the partition, the same analysis proved its two set-aside mutants in under a second (``u_record_input.record`` without reset, and ``scan_en`` in an SRAM's enable held at 1), in the run of ``make signoff`` from a clean checkout. Survivors 10, 16 and 18 are of the kinds that the analysis sets aside. On the top, which has four partitions and ten SRAMs, it did not finish, so they count against the score.

Stand-in check
--------------

The mutant shadow simulation (Simulations, Mutant shadow simulation) runs each survivor beside the design in all twelve testbench runs and compares every top port at each falling edge of both clocks. Run shadow-1 (``make mutant-shadow`` at commit b40f226, 4 threads, 83 s) compared 26,860 to 188,955 samples in each run and gave the following.

.. list-table::
   :header-rows: 1

   * - Case
     - Survivor
     - Result
   * - ``sram_read_enable``
     - 10
     - same in all 12 runs
   * - ``request_sync_reset``
     - 14
     - same in all 12 runs
   * - ``vector_read_zero_pairs``
     - 16
     - same in all 12 runs
   * - ``odd_read_select``
     - 18
     - same in all 12 runs
   * - ``stopped_arm``
     - 26
     - same in all 12 runs
   * - ``sram_read_enable_write`` (bad input)
     -
     - differs in 9 of 12 runs, as it must

The bad input makes the same SRAM's read enable follow its write enable, so that no read of partition 2's even words takes place. It was seen in ``unload_data`` from the first stale word on, for example in ``test=post``::

   SHADOW unload_data at 42770.400 ns: design 0000000000000002, mutant 0000000000000000
   SHADOW unload_data at 42772.270 ns: design 0000000000000002, mutant 0000000000000000
   SHADOW DIFFER 2 differences in 48591 samples

``test=registers`` makes no unload, and in ``test=workload`` and ``test=arming`` every even word of partition 2 is the same (the workload's fixed pattern, and zeros), so a stale word is still right there.

Testbench
---------

Every run now checks in every cycle that ``unload_valid`` is high only during an unload, that ``trigger_out`` falls only at an arming write or ``rst_n``, and that ``pready``, ``pslverr`` and ``prdata`` are known once ``presetn`` has acted. The interface gives ``unload_data`` no value while ``unload_valid`` is low, ``prdata`` and ``pslverr`` a value only at the end of an access, and ``scan_out`` none in functional operation, so these are not judged in other cycles. ``test=unload`` writes ``arm`` back to back from the start of an unload until its last beats are held back, and ``test=reset_clk`` resets a running capture eight times and reads ``STATUS`` as the first access after each release. The sign-off bench run of mutants-1 printed::

   [unload] cycle 13483: unload with 220 arming writes refused: 4608 beats match, records 135 to 1656, 0 zero pairs
   [reset_clk] cycle 11223: STATUS reads right after rst_n: 5 refused, 3 served

The 220 writes meet one cycle in about 21 of the unload, each a different one, because APB accesses are made one at a time. Covering every cycle would take about 21 unloads, some 4 s more of bench time. Resets at their minimum length across the handshake were already driven, each asserted a given number of ``clk`` cycles after ``psel`` rises. ``rst_n`` alone is asserted in each of the first 32 cycles of a write and of a read, ``presetn`` alone in each of the first 32 cycles of a write or a read, and both together in every second one of the first 28 cycles of a write. Each new check was seen to fail on a bad input (Simulations, Bad inputs), and the design review lists the runs (R1, S3 and its closing paragraph).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - mutants-1
   * - mutants caught, draw of 30
     - 25 (83.3 %)
     - 25 (83.3 %), the same five survivors
   * - control mutants caught, draw of 20
     - 20 (100 %)
     - 20 (100 %)
   * - lines covered
     - 99.43 %
     - 99.43 %
   * - branches covered
     - 99.27 %
     - 99.27 %
   * - bench wall time, twelve runs
     - 23.4 s
     - 22.1 s
   * - partition mutants caught
     - 28 of 30, control 19 of 20 (clean-1)
     - 28 of 30, control 19 of 20; lines and branches 100 %

Run mutants-1 is ``signoff run signoff/horst_fcm.toml --only lock,design,bench,coverage,mutants -j 4`` and the same for the partition, at commit b846b65. Its lines::

   horst_fcm
   PASS  bench        16 of 16 items passed, 150 s
   PASS  coverage     3 of 3 items passed, 157 s
   OPEN  mutants      1 of 2 items passed, 641 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   fcm_partition
   PASS  bench        15 of 15 items passed, 171 s
   PASS  coverage     3 of 3 items passed, 171 s
   PASS  mutants      2 of 2 items passed, 459 s

The top's run was made again at commit 5074179, after the pending row had been replaced. It gave the same survivors and bench results (24.7 s of bench wall time on a busier machine) and ended ``mutants`` as open with the new reason. The twelve runs at commit 4e52a68 also pass on the synthesized netlists of both levels in the simulator, in four states from unknown registers. That is not sign-off's gate-level check, which was not run.

Pending
-------

The row ``horst_fcm:mutants:all`` in ``signoff/pending`` gives these reasons, starting with ``tool:``, since three of the five are of the kinds that the command sets aside and its analysis did not finish on the top.

Open points
-----------

- The score stays at 25 of 30 against 26, open on the pending list.
- In test mode the APB bridge hangs an access whose request rises before the first ``clk`` edge after ``rst_n`` rises. The ``clk`` side waits in its release state to see the request low, and the request synchronizer shows its reset level until the request has already risen. Functional operation is not affected, and the interface specification does not say whether the APB must work in test mode. This was seen in run testmode-1, a directed simulation of the top's RTL that is not kept, with the release 0.5, 1, 2 and 4 ns before the ``pclk`` edge that takes the access (hang) and 6 to 12 ns before it (served). Release 1.3 removes the hang by an ECO, and its test-mode run, which fails on the released RTL at offsets of 0.5 to 7 ns, is kept in the bench patch (``runs/eco_1.rst``).
- The shadow simulation shows the survivors only on the inputs of the twelve runs. That no allowed input exposes them rests on the reasons above, not on a proof.
