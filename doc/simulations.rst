Simulations
===========

Three simulations of the project's own cover what the sign-off command leaves out. The sign-off runs the top-level testbench on the netlists in two states with the scan inputs held at 0, so no chain is ever shifted and no unknown value can show. The scan shift simulation flushes patterns through every chain of a layout netlist, and the reset simulation runs the top in four states from unknown registers and memories through both resets. Both use the kit's cell models with the SRAMs' functional view and no timing, and each run takes a few seconds. The mutant shadow simulation stands in for the sign-off's analysis of mutant survivors where that analysis ends without an answer. The simulator's commands are kept in ``tools/sim.mk``.

Running
-------

.. code-block:: sh

   make scan-sim LEVEL=fcm_partition
   make scan-sim LEVEL=horst_fcm SIM_STAGE=6_final
   make reset-sim
   make reset-sim RESET_NETLISTS="rtl synth layout"
   make sim-faults
   make mutant-shadow
   make mutant-shadow MUTANT_CASES="odd_read_select stopped_arm"

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``SIM_STAGE``
     - the latest layout stage of each level
     - stage of both levels' netlists, from ``6_final``, ``5_route``, ``4_cts``, ``3_place`` and ``3_3_place_gp``
   * - ``SIM_PARTITION_STAGE``, ``SIM_TOP_STAGE``
     - ``SIM_STAGE``
     - the stage of one level alone
   * - ``SIM_SEED``
     - 1
     - seed of the scan patterns
   * - ``RESET_NETLISTS``
     - ``rtl synth``
     - the kinds of design that the reset simulation runs, ``layout`` being the stage netlists
   * - ``RESET_SEEDS``
     - 1 2 3
     - one reset run for each seed
   * - ``MUTANT_CASES``
     - every case
     - names of the mutant shadow cases to run

A layout netlist is written from the router's database of the stage into ``build/sims/netlists``, and the top's netlist is simulated with the partition's netlist of its own stage in all four instances. The synthesized netlists are remade first when the RTL or the synthesis settings have changed. Logs are kept in ``build/sims/scan``, ``build/sims/reset`` and ``build/sims/faults``. A run passes when the testbench prints ``SCAN PASS`` or ``RESET PASS`` and the simulator exits with 0.

Scan shift simulation
---------------------

``tb/scan_shift_tb.sv`` instantiates the partition, or with ``HORST_FCM`` defined the top, holds ``scan_en`` and ``test_mode`` high and ``rst_n`` and ``presetn`` high, and ties every functional input to 0. ``clk`` and ``pclk`` run at the shift period of 50 ns. ``pclk`` rises 5 ns after ``clk``, so a chain that mixes registers of both clocks passes one bit through two registers in one cycle and comes out one cycle short. Each ``scan_in`` changes at the start of a cycle, and each ``scan_out`` is sampled 20 ns later, before the rising edge.

``tb/scan_chains.py`` gives the testbench the length of each chain and the number of scan flops. It walks back from each ``scan_out`` port through buffers, inverters and scan flops to the ``scan_in`` port of the same index, and through a partition's chain *k* by that chain's length. A chain that ends elsewhere, passes another cell or inverts the data stops the run before the simulation.

Each chain gets its own stream of bits. A pseudo-random part 61 bits longer than the longest chain comes first. A chain's length each of zeros, of ones and of the pattern 0011 follows, and then enough bits to flush the last of them out. The testbench judges the following for every chain.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - length
     - the first known bit on ``scan_out`` appears exactly the chain's length in cycles after the first bit went in
   * - data
     - from then on, every sampled bit equals the bit shifted in that many cycles before, with no X or Z
   * - coverage
     - the chain lengths add up to the number of scan flops in the netlist

The registers start unknown, so ``scan_out`` stays unknown until the first bit arrives. A bit lost behind a late clock branch, which a zero-delay simulation can produce, would make the chain come out short and fail the length check, and it would not pass unseen. This run covers case R5 of the design review, because a register on ``scan_en`` or ``test_mode`` at the partition boundary would sit in a chain and switch the mode with the pattern.

The table gives the results on the final netlists (``6_final``) of both levels.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Partition length
     - Top length
     - Result
   * - 0, 2, 5
     - ``clk``
     - 501
     - 2,372
     - pass
   * - 1, 3, 4, 6, 7
     - ``clk``
     - 502
     - 2,376
     - pass
   * - 8
     - ``pclk``
     -
     - 90
     - pass

Every top chain *k* below 8 holds 368 registers of the top and the four partitions' chain *k*. The chains hold all 4,013 scan flops of the partition and all 19,086 of the top. The partition ran 2,571 shift cycles in under 1 s and the top 11,941 in 2 to 4 s. The placed netlists (``3_place``) of both levels gave the same lengths and results.

Reset simulation
----------------

``tb/reset_x_tb.sv`` runs the top with ``clk`` at 8.51 ns and ``pclk`` at 20 ns, with a ``pclk`` phase drawn from the seed. Every register and every SRAM word starts unknown, because nothing initializes them. All inputs are known from the start, with ``scan_en`` and ``test_mode`` at 0. After a few cycles ``rst_n`` and ``presetn`` are asserted at times drawn from the seed, each for exactly its minimum length in the interface specification (Resets), which is 80 ns for both at these clocks, and then released.

From the release on, every output of the top (``unload_data``, ``unload_valid``, ``trigger_out``, ``prdata``, ``pready``, ``pslverr`` and ``scan_out``) is sampled at every falling edge of ``clk`` and of ``pclk`` and must be 0 or 1 in every bit. The run goes through 16 idle cycles, reads of ``STATUS``, ``POST_COUNT``, a partition's ``HISTORY_STATUS`` and an unmapped address, a write of ``POST_COUNT``, an arming, 40 cycles of capture with random records and vector addresses, a software freeze and a whole unload of 4,608 beats with ``unload_ready`` high. The run also fails when no output was unknown before the resets, since it would then show nothing, and when the unload does not move all its beats.

.. list-table::
   :header-rows: 1

   * - Design
     - Seeds
     - Samples
     - Result
     - Time per run
   * - RTL
     - 1, 2, 3
     - 6,934 to 6,941
     - pass
     - 0.4 s
   * - synthesized netlists
     - 1, 2, 3
     - 6,934 to 6,941
     - pass
     - 1.3 s
   * - final netlists of route-3
     - 1, 2, 3
     - 6,934 to 6,941
     - pass
     - 2.4 to 3.6 s on 2 threads
   * - final netlists of route-4 (run clean-4)
     - 1, 2, 3
     - 6,934 to 6,941
     - pass
     -
   * - final netlists of route-4 and route-5 (run clean-7)
     - 1, 2, 3
     - 6,934 to 6,941
     - pass
     -

Each ``scan_out`` shows the last register of its chain in functional operation too. On the final netlists of route-2, chains 0 to 2 and 4 to 7 ended on the partitions' SRAM read-data registers, which have no reset, and ``scan_out`` was unknown in 6,545 of the 6,934 samples. Since route-3 every chain ends on a register with a reset, and ``make signoff`` runs the reset simulation on the RTL, the synthesized netlists and the final netlists (``RESET_NETLISTS="rtl synth layout"``).

Mutant shadow simulation
------------------------

The sign-off's mutant check sets a survivor aside, without proof, when all it changes is an SRAM's pins while the SRAM is idle or reads whose data no output uses. On the top, its analysis of three survivors of that kind ran out of time without an answer, so they count against the score (``runs/horst_fcm_mutants.rst``). This simulation stands in for that analysis, and it runs the other survivors of the top's draw as well.

``scripts/mutant_shadow.py`` takes each case of ``tests/mutants/cases.toml``, which names a patch and the instance that the patch applies to. It applies the patch to a copy of the RTL and gives the patched module, and every module on the path down to the instance, a variant of its own, so that all other instances keep the original. Every module of the copy is renamed with the prefix ``mutant_``. ``tests/mutants/mutant_shadow.sv`` holds the renamed top and is bound into ``horst_fcm_tb`` beside ``dut``, with the same inputs. The testbench drives and judges the original design alone, so every run sees the same inputs as without the copy.

Each case runs all twelve testbench runs of the top's design description, with the clock period added as in sign-off. Every output of the top (``unload_data``, ``unload_valid``, ``trigger_out``, ``prdata``, ``pready``, ``pslverr`` and ``scan_out``) is compared between the design and the copy at every falling edge of ``clk`` and of ``pclk``, unknown bits included, and the first five differences are printed.

.. list-table::
   :header-rows: 1

   * - Expected
     - Passes when
   * - ``same``
     - every run ends with ``BENCH PASS`` and ``SHADOW SAME``
   * - ``differ``
     - every run ends with ``BENCH PASS``, and at least one prints ``SHADOW DIFFER``

A run that ends without ``BENCH PASS`` or without the summary line, or that takes over 300 s, fails its case. Logs are kept in ``build/sims/mutants/CASE``. The whole set took 83 s on 4 threads in run shadow-1.

The results below are from run shadow-1 (commit b40f226), in which each run compared 26,860 to 188,955 samples.

.. list-table::
   :header-rows: 1

   * - Case
     - Survivor
     - Change
     - Instance
     - Expected
     - Result
   * - ``sram_read_enable``
     - 10
     - ``A_REN`` held at 1, so each write also reads
     - ``u_part2.u_history.u_even``
     - same
     - same in all 12 runs
   * - ``request_sync_reset``
     - 14
     - first synchronizer stage without reset
     - ``u_apb_bridge.u_request_sync``
     - same
     - same in all 12 runs
   * - ``vector_read_zero_pairs``
     - 16
     - vector SRAMs read for pairs never written
     - ``u_unload``
     - same
     - same in all 12 runs
   * - ``odd_read_select``
     - 18
     - odd SRAM read with the even word instead of the odd one
     - ``u_part3.u_history``
     - same
     - same in all 12 runs
   * - ``stopped_arm``
     - 26
     - ``stopped`` kept by arming and cleared otherwise
     - ``u_part0.u_history``
     - same
     - same in all 12 runs
   * - ``sram_read_enable_write``
     -
     - ``A_REN`` following ``A_WEN``, so no read takes place
     - ``u_part2.u_history.u_even``
     - differ
     - differs in 9 of 12 runs, in ``unload_data``

The simulator starts every register and SRAM word unknown, so ``test=reset_both`` starts from unknown values here rather than from the random state that sign-off gives it. Unknown values are compared like any other, so a mutant that leaves a port unknown where the design drives it is seen. A case that stays the same shows that none of the twelve runs reaches a port with the change. It is no proof for other inputs. Why no allowed input reaches a port is given for each survivor in the run record.

Bad inputs
----------

``make sim-faults`` runs each simulation on a bad input made from a good one and passes only when the testbench itself reports the failure. The scan inputs are made from the partition's netlist by ``tests/faults/scan_chain_fault.py``, and the scan run is given the chain lengths of the good netlist. The RTL input is the RTL with ``tests/faults/trigger_out_reset.patch`` applied to a copy.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Outcome
   * - ``tie``, the scan input of one flop (``u_history.history_data[2]``) tied to 0
     - chain 4 comes out 15 cycles early, 1,051 mismatches, ``SCAN FAIL``
   * - ``skip``, the same flop taking the scan input of the flop before it
     - chain 4 comes out one cycle early, 532 mismatches, ``SCAN FAIL``
   * - ``trigger_out`` without its reset in ``fcm_sequencer``
     - ``trigger_out`` unknown from the release until the arming (last at 1,234 ns), 187 samples, ``RESET FAIL``

A third case, not kept as a bad input, moved one register of chain 8 from ``pclk`` to ``clk`` in the top's netlist. Chain 8 came out one cycle early, as the ``pclk`` delay above intends.

The mutant shadow simulation has its bad input among its cases, ``sram_read_enable_write`` above. ``make mutant-shadow`` also runs five checks of the top-level testbench on bad inputs: the three that it makes in every cycle, the arming writes through an unload and the ``STATUS`` read after ``rst_n``. Each is a patch of ``tests/faults`` applied to a copy of the RTL, with no shadow, and passes only when the named run ends with ``BENCH FAIL`` and prints the check's message. The results are from run shadow-1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Run
     - Check that must fail
     - Outcome
   * - the unload engine does not stop issuing after pair 511
     - ``test=workload``
     - ``unload_valid`` high outside an unload
     - ``unload_valid`` high from the cycle after the last beat on, ``BENCH FAIL``
   * - ``trigger_out`` cleared when the post-trigger count expires
     - ``test=post``
     - ``trigger_out`` falls only at an arming write or ``rst_n``
     - ``trigger_out`` falls in cycle 4,843, ``BENCH FAIL``
   * - ``pslverr`` without its reset
     - ``test=workload``
     - ``pready``, ``pslverr`` and ``prdata`` known in every ``pclk`` cycle after ``presetn``
     - ``pslverr`` unknown from cycle 12, ``BENCH FAIL``
   * - ``arm`` not refused during an unload
     - ``test=unload``
     - arming writes back to back through an unload all refused
     - all 217 arming writes complete without ``pslverr``, ``BENCH FAIL``
   * - ``STATUS.armed`` without its reset
     - ``test=reset_clk``
     - ``STATUS`` read first after ``rst_n`` during a capture is 0
     - ``STATUS`` reads 0x00000001 in the served reads, ``BENCH FAIL``

ECO test-mode run
-----------------

Release 1.3's ECO has a simulation of its own, ``make eco-bench-sim``, with the testbench as ``eco/apb_test_mode_bench.patch`` patches it and the run ``+test=reset_test_mode`` (which the sign-off runs inside ``test=reset_both``). It must end in ``BENCH FAIL`` through the testbench's wait limit (``apb access ... never completes``) on the released RTL, and in ``BENCH PASS`` on the patched RTL, on its synthesized netlist with the partition's and on the layout netlists of the partition and of the ECO's top. The simulator's exit status is the same either way, so the target reads the testbench's last verdict line. In run eco-1 the released RTL failed in 0.6 s and the three passing runs took 3.8 s or more each. The same run on route-5's layout netlist, made by hand with the same command, failed as the released RTL does.

``make mutant-shadow MUTANT_DESIGN=eco/horst_fcm_eco.json`` runs the mutant shadow simulation on the ECO's patched RTL and bench. The survivors' patches apply to the patched copies by their path from ``rtl/`` on. All 11 cases came out as expected in run eco-1 (84 s on 6 threads).

Split-capture run
-----------------

The APB bridge's view of the ``clk`` reset passes one ``pclk`` register before any other register reads it (``eco/apb_alive_view_rtl.patch``). ``eco/apb_alive_view_bench.patch`` adds a case to ``test=reset_clk`` for it: a read of partition 0's ``HISTORY_STATUS`` waits with ``request`` high, ``rst_n`` alone falls 3 ns after a ``pclk`` edge, and ``request`` is forced to keep its value through the first ``pclk`` edge after the view's synchronizer falls, as a register that resolves late at that edge would. The read must complete with ``pslverr`` and read 0, and after the window of 2 ``clk`` and 4 ``pclk`` cycles a write, its read-back and a read of ``HISTORY_STATUS`` must each complete within the bench's 13 cycles. The case forces a signal inside the design, which the sign-off command's bench must not do, so it is compiled only with ``SPLIT_CAPTURE``, and the sign-off runs and the netlist runs leave it out.

``make alive-bench-sim`` runs ``+test=reset_clk +seed=10`` with ``SPLIT_CAPTURE`` on the release bench at 8.51 ns and on the grade's bench at 8.0 ns. Each must end in ``BENCH FAIL`` through the wait limit (``apb access to 012c never completes``) on the RTL without the view's register, and in ``BENCH PASS`` on the patched RTL. All four came out so at commit c992f12 and again at d311afb, in about 2 s each.

What is not covered
-------------------

The scan and reset simulations run without delays, so they show neither setup nor hold in shift. Capture cycles with ``scan_en`` low, ATPG patterns and the SRAMs, which are outside the chains, are not simulated. The reset bypass of ``test_mode`` is held inactive in shift, since the resets stay high. The reset simulation asserts both resets once, from the unknown start. Each reset alone, in mid-traffic and from a random start, is left to the top-level testbench.

The 125 MHz grade
-----------------

``GRADE=_125`` runs the three simulations on the grade's netlists and RTL, in ``build/sims_125``: ``make scan-sim LEVEL=fcm_partition_125``, ``make scan-sim LEVEL=horst_fcm_125``, ``make reset-sim GRADE=_125 RESET_NETLISTS="rtl synth layout"`` and ``make mutant-shadow GRADE=_125 MUTANT_DESIGN=designs/horst_fcm_125.json``. The shadow simulation then runs the grade's bench, with its own patch, at 8.0 ns. On run grade-7 the scan shift passed through the partition's 8 chains and the top's 9 (4,013 and 19,086 flops; 19,087 on the tops of version 1.5), the reset simulation passed on the RTL, the synthesized and the final netlists with three seeds each, and all 11 shadow cases came out as expected (run shadow-125). The reset testbench keeps its own ``clk`` of 8.51 ns, which a simulation without timing does not depend on.
