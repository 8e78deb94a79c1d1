Release 1.2: COEF_CRC as a functional ECO
=========================================

Run ``release_1_2`` is one ``make signoff`` with ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` in a fresh
clone of commit ``ca9e205`` with an empty build folder and 8 threads, started at 07:52 and ended at
10:18 (146 minutes). It rebuilt the tile, the release 1.1.1 top (``make xtc_top-eco``) and the ECO on it
(``make coef-crc``), ran ``signoff`` on the tile and on the ECO's top
(``signoff/xtc_top_coef_crc.toml``), plain and with ``--release``, every own check with its failing
cases and the hand-off. The run ended::

    [signoff] failed steps: tile_signoff tile_release top_signoff top_release handoff handoff_cases handoff_sdc handoff_sdc_cases
    signoff: 28 passed, 8 failed

The verdicts::

    SIGNOFF FAIL xtc_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF FAIL xtc_tile (not signed off): 28 passed; failed: mutants; not applicable: frozen, macros, rebuilt, levels, faults      (--release)
    SIGNOFF FAIL xtc_top (not signed off): 30 passed; failed: levels; not applicable: rebuilt, faults, record
    SIGNOFF FAIL xtc_top (not signed off): 31 passed; failed: levels; not applicable: rebuilt, faults      (--release)

Both tile runs failed on the same mutant. Sign-off's proof that the tile's mutant 29 (``offset_s2``
of lane 1's gain table left without reset) changes no output ended undecided, and the mutant
counted as a survivor (83.333% caught against 85%)::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    note: survivor 29 (all): rtl/xtc_pwl.sv:37: g_lane[1].u_lane.u_gain.offset_s2 is never reset

Its proof log ends ``Reached limit on the number of timeframes (8)``. The tile, its RTL, netlist and
bench are release 1.1.1's, byte for byte (the tile's figures equal that run's), and release 1.1's
runs proved the same mutant in both tile runs. The project's own proof, ``make prove-mutant29``,
passed in the same run. The top's ``levels`` check reads the tile's plain verdict, so both top runs
failed on it alone. Every other check of the ECO's top passed, DRC with the kit's extra rules and
LVS among them, and so did the [frozen] table and the ECO's goals. The hand-off builds only from
levels whose verdict is PASS, so ``make handoff`` stopped at once (``FAIL handoff: xtc_tile's sign-off verdict is FAIL, and only
PASS is signed off``), and the hand-off cases and the SDC comparison, which read its views, failed
after it. The same steps passed on trial 3 of the ECO (``runs/coef_crc_eco.rst``) with that trial's
SIGNOFF PASS of the ECO's top: ``check-handoff`` 9 passed, the hand-off cases 4 of 4 and the
notch cases, ``compare-handoff-sdc`` 12 runs at 0.000 ps and its cases 7 of 7. Release 1.2 is
therefore not signed off, and has no hand-off from this run.

Every own check passed: clock reports of both levels, the floorplan checks of the placed top,
the final top and the tile, scan flush (2 and 4 states), reset simulation of the synthesized and
final netlists, TopMetal2 spacing, diode count, supply feed points, congestion map, SRAM paths,
flat timing, the view comparison and every failing case.

ECO steps
---------

The ECO's log (``7_coef_crc.log``) and sign-off's ``frozen`` and ``goals`` checks:

.. list-table::
   :header-rows: 1

   * - step
     - figure
   * - plan (``eco_patch_plan.py``)
     - 3 registers of ``xtc_config`` unchanged, 70 changed, 34 new; 885 gates and 1 tie cell in the
       new cones; 257 old cells to remove (189 gates, 68 hold delays)
   * - netlist (``7_1_netlist``)
     - 886 gates and 34 flops added, 257 cells and 257 nets removed
   * - place (``7_2_place``)
     - 920 new cells, 0 outside the configuration block's region; chain 8 continues from
       ``u_config.axi_rdata[29]`` through 33 flops to 108; core chains 274 to 275 top flops;
       ``core_released`` after ``u_feeder.write_pending``; one split and five leaves on ``cfg_clk``
   * - repair on placement estimates (``7_3_repair``)
     - repair_design 33 buffers, setup 0, hold 53 buffers; nothing resized
   * - first route (``7_4_route``)
     - 1,235 nets routed, 223 of them had old wires; violations 1,028, 555, 571, 9, 1, 1, 0; after
       antenna repair 96, 3, 1, 0
   * - repair on the ECO's extraction (``7_5_route``)
     - worst setup +0.664 ns, hold -0.020 ns before it; setup 0, hold 2 buffers; hold +0.032 ns after;
       4 nets routed (55, 24, 17, 0)
   * - sign-off ``frozen`` against release 1.1.1's top
     - ports, pins, pin order, outline: 0 changes; placement and clock tree: 0 changes beyond the
       exceptions; every exception matches a change
   * - sign-off ``goals``
     - cells added 1,014 (at most 1,107), removed 257 (at most 257), resized 0, moved 0 (at most
       0), nets rerouted 1,671 (at most 2,100)

The ECO took 649 s, synthesis, plan, ECO, final report and GDS together.

``cfg_clk`` window (``xtc_top-clock``, 108 registers): mean 2.745 ns, 0.030 ns ahead of the tile
registers' mean, spread 0.063 ns at the slow corner; 1.359 ns, 0.092 ns behind, spread 0.032 ns at
the fast corner, within the 0.2 ns window at both.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1.1 (``release_1_1_1``)
     - release 1.2 (``release_1_2``)
   * - top setup, with the tile views
     - +0.402 ns
     - +0.401 ns
   * - top hold, with the tile views
     - +0.036 ns
     - +0.009 ns
   * - flat setup
     - +0.531 ns
     - +0.530 ns, every corner and mode met
   * - flat hold
     - +0.021 ns
     - +0.009 ns (fast corner, both modes)
   * - top power on the workload
     - 103.698 mW
     - 103.781 mW (goal at most 104.3 mW)
   * - top cell area, wire
     - 257,413 um2, 2,126,060 um
     - 267,303 um2, 2,163,680 um
   * - DRC, LVS
     - clean, clean
     - clean (862 rules, the kit's extra rules included), clean
   * - IR drop
     - 1.269% VDD, 1.281% VSS
     - 1.271% VDD, 1.282% VSS
   * - scan
     - 21,802 flops, chain 8 75
     - 21,836 flops, chain 8 108, every chain flushed in two and four states
   * - synthesized top cells
     - 4,609
     - 5,301 (patched RTL)

Not checked
-----------

The bench runs of the patch cover COEF_CRC at RTL and, through sign-off's gate simulation, on the
final netlist. No simulation with SDF delays was run.
