Functional ECO of release 1.3: the APB in test mode after ``rst_n``
===================================================================

Run ``eco-1`` changes the routed top of run ``route-5`` (release 1.2) by a functional ECO, so that an APB access in test mode right after ``rst_n`` completes instead of hanging. The RTL, the scripts and the partition of release 1.2 are frozen and unchanged: ``make`` still builds route-4's partition and route-5's top from them, and the ECO runs on that routed top as a stage of its own (``eco/apb_test_mode.tcl``). The ECO's layout was made and signed off at commit 379b635 in the working build. The sign-off excerpt is ``runs/horst_fcm/signoff_eco1.txt``, the flat timing ``runs/horst_fcm/flat_signoff_eco1.txt`` and the port paths ``runs/horst_fcm/port_paths_eco1.txt``.

Cause
-----

In test mode the reset synchronizers are bypassed. The APB bridge's ``pclk`` view of the ``clk`` domain's reset (``clk_alive``, the output of ``u_apb_bridge.u_alive_sync``) then followed ``rst_n & presetn`` directly, so the ``pclk`` side could raise its request in the first ``pclk`` cycle after ``rst_n`` rose. The ``clk`` side leaves reset waiting to see the request low, so that it never takes a request left over from a reset, and its request synchronizer resets to the busy level. When the request rose before the first ``clk`` edge after the release, the synchronizer never showed a low level, the ``clk`` side waited for ever, and the ``pclk`` side waited for its acknowledge for ever. In functional operation the alive view is released through two ``pclk`` stages after the ``clk`` domain's own synchronizer, which leaves the ``clk`` side more than 40 ns to see the request low.

Patch
-----

The smallest change that removes the cause ties the alive synchronizer's test input low, so that the view is released through its two ``pclk`` stages in test mode too (``eco/apb_test_mode_rtl.patch``). The view is data for the bridge's state machine, not a reset, so scan does not need the bypass: both stages are scan flops whose reset, ``rst_n & presetn``, the ports control in test mode.

The bench patch (``eco/apb_test_mode_bench.patch``) adds the test-mode race ``reset_test_mode``, which the ``reset_both`` run now runs after its own steps, since the sign-off command allows twelve runs. For ``rst_n`` alone, ``presetn`` alone and both, it releases the reset 0.5, 1 to 8, 10 and 12 ns before the ``pclk`` edge that takes an access, with the first ``clk`` edge after the release before or just after that edge, and also before the setup edge, each as a write and as a read (198 raced accesses). It checks each outcome against the interface specification (served, or refused with ``pslverr`` and no effect where ``rst_n`` is involved), the access after it, and three accesses after the window of 3 ``pclk`` cycles, which must be served. In every run the bench now also checks every access against 13 ``pclk`` cycles, the interface's bound without a synchronizer that resolves late.

The interface specification was written first: what an access does in test mode after each reset, and the bound of 16 ``pclk`` cycles (13 without a late synchronizer) on every access in both modes (Registers and Resets). A review of the change against the requirements found five faults, rows E1 to E5 of the design review. Two changed the specification (the bound had been given as 12, and the test-mode answer needs ``clk`` at its own period), one is the test itself, one names the cells that the ECO leaves without a load, and one corrected the specification's words on the bypass.

The test fails first
--------------------

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Result
   * - released RTL, patched bench
     - sign-off bench, ``test=reset_both`` (Verilator, 62 s for the twelve runs)
     - BENCH FAIL: ``apb access to 012c has not completed 13 pclk cycles after its setup phase started``, then ``apb access to 012c never completes`` (the bench's wait limit)
   * - released RTL
     - ``make eco-bench-sim``, ``test=reset_test_mode`` in the simulator
     - BENCH FAIL, the same two lines
   * - route-5's layout netlist (release 1.2)
     - ``test=reset_test_mode`` in the simulator, by hand with the same command
     - BENCH FAIL, the same two lines
   * - patched RTL
     - sign-off bench, all twelve runs; ``make eco-bench-sim``
     - BENCH PASS; the race served 22 and refused 44 accesses raced by ``rst_n``, served all 66 raced by ``presetn`` and all 66 raced by both, and the longest took 11 ``pclk`` cycles
   * - patched RTL's netlist and the ECO's layout netlist
     - sign-off gatesim, all twelve runs on both netlists; ``make eco-bench-sim``
     - BENCH PASS

On the released RTL the race hangs exactly where the first ``clk`` edge after the release comes after the edge that takes the access, at offsets of 0.5 to 7 ns, so not only at the 0.5 to 4 ns that run testmode-1 had shown.

The change on the routed top
----------------------------

The ECO reads route-5's final database and the patched RTL's netlist, synthesized as the top is. From the netlist, ``eco/netlist_support.py`` lists the 38 endpoints behind the alive register (``apb_state``, ``request``, ``pready``, ``pslverr``, the 32 ``prdata`` registers and the hold gate's enable) with the registers and ports that each reads. In the layout all 38 also read ``test_mode``, ``rst_n`` and ``presetn``. The script finds by query the gate that joins the alive register's output, through an inverter, with ``test_mode``: ``_05226_``, an sg13g2_o21ai_1 driving net ``_00764_``. It moves that net's four loads (``_05333_/A2``, ``_05331_/C``, ``_05328_/A``, ``_05227_/B_N``) to the register's output net ``u_apb_bridge.u_alive_sync.stage2``, checks that every endpoint now reads the same registers and ports as in the patched netlist, and routes the two nets again. The fix is in metal alone: the joining gate, the nand3 ``_05225_`` and the inverter ``_05224_`` ahead of it, and the buffer ``load_slew5099`` that fed the nand3 from ``rst_n`` stay in place with nothing to drive, so that every cell and filler keeps its place. Their stuck-at faults cannot be tested (design review, E4).

The same endpoint check runs on the layout before the edit, which is its bad input: there it finds all 38 endpoints reading otherwise than the patched netlist, and the script stops if it finds none, or if any still differs after the edit. An early form of the check compared instance names with and without the escapes that the database writes in bus indices, and so stopped after the edit on all 38 endpoints. Detailed routing of the two nets took under a second with no violation and no antenna fault, and the whole stage with the final report and GDS took 30 s. The rerouted net runs on Metal1 to Metal3 with Via1 and Via2.

.. list-table:: Frozen figures against route-5's final DEF (sign-off ``frozen``, ``[[goal]]`` bounds in ``signoff/horst_fcm_eco.toml``)
   :header-rows: 1

   * - Figure
     - eco-1
     - Goal
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - at most 0 each
   * - nets rerouted
     - 2 (``u_apb_bridge.u_alive_sync.stage2``, ``_00764_``)
     - at most 2
   * - kept
     - ports, pins, pin order, outline, clock tree, placement, base layers (every cell and filler), and Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and TopMetal2 unchanged
     - all kept

The frozen check starts from route-5's final DEF, ``build/horst_fcm/base_final/horst_fcm.def``, a copy of the hold ECO's layout that ``make base-final`` writes. Sign-off's OpenROAD could not read the router's database itself (``incompatible database schema revision 0.139 > 0.129``), and the DEF holds the same cells, wires and fill.

Sign-off and own checks
-----------------------

The ECO's sign-off (``signoff run signoff/horst_fcm_eco.toml -j 8 --record``, 29 min, ``runs/horst_fcm/signoff_eco1.txt``) passed 30 checks and is SIGNOFF OPEN on its ``tool:`` mutant row alone. ``frozen`` and ``goals`` pass (above), ``equiv`` proves the layout's netlist against the patched RTL's netlist and ``rtl`` against the patched RTL, and gatesim runs the twelve runs of the patched bench on both netlists. DRC without the kit's extra rules, LVS, antennas and drop pass. The run recorded its figures in ``runs/signoff.csv`` under ``horst_fcm_eco``.

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 195 s
   PASS  gatesim      24 of 24 items passed, 508 s
   PASS  lvs          11 of 11 items passed, 1154 s
   OPEN  mutants      1 of 2 items passed, 1246 s
   PASS  drc          3 of 3 items passed, 1766 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF OPEN horst_fcm_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record

.. list-table:: Route-5 (release 1.2) against eco-1, each on its own sign-off outputs
   :header-rows: 1

   * - Figure
     - route-5
     - eco-1
   * - top sign-off setup (slow) / hold (fast)
     - +1.070 / +0.051 ns
     - +1.0699 / +0.05095 ns, the same
   * - flat setup / hold, func
     - +0.860 / +0.051 ns
     - +0.860 / +0.051 ns
   * - flat setup / hold, shift
     - +24.174 / +0.090 ns
     - +24.174 / +0.090 ns
   * - hold through the partitions' ports
     - +0.099 ns (``u_part2``)
     - +0.099 ns (``u_part2``)
   * - skew slow / fast
     - 0.269 / 0.187 ns
     - 0.269 / 0.187 ns
   * - power of the workload
     - 97.162 mW
     - 97.162 mW
   * - top placed cells
     - 12,775
     - 12,775
   * - drop through both levels, VDD / VSS
     - 0.711% / 0.685%
     - 0.711% / 0.685%
   * - top port paths, worst setup / hold, func
     - not read on route-5 (route-4: inputs +1.156 / +0.073 ns, outputs +1.634 / +0.159 ns)
     - inputs +1.175 / +0.093 ns, outputs +2.009 / +0.158 ns

No figure of the table moved by more than 0.001 ns, so no loss is listed. The rerouted alive net lies in the ``pclk`` domain, whose paths keep over 8 ns of setup, and its four new loads now read the register through no gate. The port-path check was first run on route-5's sign-off outputs, while it was written. Against that run only the APB paths through the changed gates moved, by 0.002 ns at most: ``psel`` and ``penable`` to ``prdata[0]`` gained 0.0017 to 0.0018 ns of setup at the slow corner, and the hold of ``pready`` and of ``psel`` and ``penable`` into it lost 0.0003 to 0.0005 ns, at +0.22 ns and more.

The project's own checks on the ECO's layout all passed in the working build: floorplan, keep-out and scan chains, TopMetal2 spacing, port buffers at the pins, port paths (``runs/horst_fcm/port_paths_eco1.txt``, every path within its budget, and equal within 0.0003 ns to the sign-off's own port items), flat timing and skew (``runs/horst_fcm/flat_signoff_eco1.txt``), the IR map, the views check of the ECO's hand-off views (0 items failed), the scan shift simulation through all 9 chains and 19,086 flops, the reset simulation on the patched RTL, its netlist and the ECO's layout netlist (three seeds each, no unknown output), the ECO's test-mode run (above) and the mutant shadow simulation on the ECO's RTL and bench (11 of 11 cases as expected).

What was not checked or stays open
----------------------------------

- The mutant score stays at 25 of 30 on the draw made again on the patched RTL, with the same five survivors as the frozen RTL, so the ECO's sign-off is SIGNOFF OPEN on its ``tool:`` row alone (``horst_fcm_eco:mutants:all``). None of the 30 drawn mutants lies in the changed synchronizer, so the draw does not show what the new test adds. The mutant shadow simulation stands in, on the ECO's RTL and bench as on the frozen ones: 11 of 11 cases as expected.
- The bench runs ``clk`` at 8.51 ns only. With ``clk`` slower than ``pclk`` the test-mode hang can still occur, as the interface specification now states (design review, E2).
- The bench's master always leaves an idle cycle between accesses, so back-to-back accesses are bounded by the derivation alone (design review, E1).

Other runs of the ECO
---------------------

These runs were made in the working build before commit 379b635, each with its own output folder. ``bench-13`` and ``mutants-eco`` ran with an earlier form of the bench patch, which checked every access against 16 ``pclk`` cycles rather than 13; the others ran with the committed files.

- ``eco-0a``: the first frozen check named route-5's final database as its start and ended in ERROR, since sign-off's OpenROAD cannot read the router's database (``incompatible database schema revision 0.139 > 0.129``). The start became route-5's final DEF.
- ``eco-0b``: the ECO layout's sign-off without the bench, coverage, mutant, gatesim, power and drop checks, made while the bench patch was written. 21 checks passed, DRC (1,711 s) and LVS among them, with setup +1.0699 ns and hold +0.05095 ns.
- ``bench-13``: the patched bench with ``+test=reset_test_mode`` as a 13th run of the design file. The design check failed (``13 runs (at most 12)``), while the bench check ran all 13 and passed them on the patched RTL. An extra bench, which the configuration allows, is not run by the bench check, so the race went into the ``reset_both`` run.
- ``testmode-2``: the patched bench on the released RTL (``signoff run --only design,bench`` on a scratch configuration). The bench failed in ``test=reset_both`` through the wait limit, as above.
- ``mutants-eco``: coverage and mutants drawn again on the patched RTL with the patched bench, 25 of 30 caught, with the same five survivors at the same places as the frozen RTL's draw; coverage passed.
