Simulations
===========

Two simulations of the project's own cover what the sign-off command's gate-level runs leave out. The sign-off runs the top-level testbench on the netlists in two states with the scan inputs held at 0, so no chain is ever shifted and no unknown value can show. The scan shift simulation flushes patterns through every chain of a layout netlist, and the reset simulation runs the top in four states from unknown registers and memories through both resets. Both use the kit's cell models with the SRAMs' functional view and no timing, and each run takes a few seconds. The simulator's commands are kept in ``tools/sim.mk``.

Running
-------

.. code-block:: sh

   make scan-sim LEVEL=fcm_partition
   make scan-sim LEVEL=horst_fcm SIM_STAGE=6_final
   make reset-sim
   make reset-sim RESET_NETLISTS="rtl synth layout"
   make sim-faults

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
   * - final netlists
     - 1
     - 6,934
     - fail, ``scan_out`` unknown
     - 1.5 s

On the layout netlists ``scan_out`` is unknown in 6,545 of the 6,934 samples, up to 39,189 ns, near the end of the unload. Each ``scan_out`` shows the last register of its chain in functional operation too, and chains 0 to 2 and 4 to 7 end on the partitions' SRAM read-data registers, which have no reset. The interface specification gives ``scan_out`` no value in functional operation, so this run is not part of the default. A chain that ends on a register with a reset, or a ``scan_out`` gated by ``scan_en``, would make it pass.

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

What is not covered
-------------------

Both simulations run without delays, so they show neither setup nor hold in shift. Capture cycles with ``scan_en`` low, ATPG patterns and the SRAMs, which are outside the chains, are not simulated. The reset bypass of ``test_mode`` is held inactive in shift, since the resets stay high. The reset simulation asserts both resets once, from the unknown start. Each reset alone, in mid-traffic and from a random start, is left to the top-level testbench.
