Runs
====

Each row is a run that decided something, with its record beside this file. Timing is at the slow
corner for setup and the fast corner for hold, with 5% OCV and the specification's uncertainty.
Placed and tree figures use placement parasitics and ideal or built clocks as the record says.
Area is the standard-cell area without fill, macros excluded.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 10 10 12 10 16

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - ``trial_synthesis``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 279,658 (8 segments)
   * - ``xtc_tile_place``
     - placement
     - -0.02
     - -0.03
     - not read
     - 0 (global route trial)
     - not run
     - 357,867
   * - ``xtc_tile_cts``
     - clock tree
     - 0.00
     - 0.00
     - +0.03
     - not run
     - not run
     - not read
   * - ``xtc_tile_route``
     - GDS, sign-off timing and layout
     - +0.011
     - 0.00
     - +0.025
     - 0
     - 0 (router and kit deck)
     - 394,180
   * - ``xtc_tile_signoff``
     - sign-off, SIGNOFF PASS
     - +0.011
     - 0.00
     - +0.025
     - 0
     - 0 (kit deck)
     - 394,180
   * - ``xtc_top_place``
     - placement
     - +1.207
     - 0.00
     - -0.721 (before hold repair)
     - not run
     - not run
     - 196,579
   * - ``xtc_top_cts``
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - ``xtc_top_route``
     - GDS, sign-off timing and layout (FAIL)
     - -0.373
     - not read
     - -0.116
     - 0
     - 0 (router); kit deck not run
     - not read
   * - ``xtc_top_closure`` (``r2``)
     - GDS, sign-off timing and layout (FAIL: electrical)
     - +0.145
     - 0.00
     - +0.005
     - 0
     - 0 (router)
     - 251,540
   * - ``xtc_top_closure`` (``r3``)
     - GDS, sign-off timing and layout (FAIL: hold, port buffers)
     - +0.322
     - 0.00
     - -0.023
     - 0
     - 0 (router)
     - 259,280
   * - ``xtc_top_closure`` (``eco4``)
     - ECO on ``r3``, sign-off timing and layout pass
     - +0.311
     - 0.00
     - +0.056
     - 0
     - 0 (router)
     - 260,390
   * - ``signoff_full``
     - clean checkout to GDS, SIGNOFF PASS at both levels
     - +0.311 (top), +0.011 (tile)
     - 0.00
     - +0.056 (top), +0.025 (tile)
     - 0
     - 0 (kit deck with extra rules)
     - 260,390 (top), 394,180 (tile)
   * - ``tile58`` (``xtc_tile_clock_plan``)
     - tile at 828.96 um with the planned tree, to GDS, sign-off all but ``record``
     - +0.147
     - 0.00
     - +0.029
     - 0
     - 0 (kit deck with extra rules)
     - 377,595
   * - ``tile_views``
     - characterized tile views on the ``signoff_full`` build, ``flat-compare`` in both modes
     - +0.315 (top, view runs)
     - not read
     - +0.056 (top, view runs)
     - not run
     - not run
     - unchanged
   * - ``top58`` (``xtc_top_clock_sizes``)
     - top with the tree sized by level, through the ECO, timing and clock checks
     - -0.142
     - -0.142
     - not read
     - 0
     - not run
     - not read
   * - ``top58b`` (``xtc_top_clock_sizes``)
     - top with 16x trunks and 4x leaves, through the ECO, timing and clock checks
     - -0.096
     - -0.143
     - not read
     - 0
     - not run
     - not read
   * - ``top58c`` (``xtc_top_clock_sizes``)
     - top with the builder's tree and 4x leaves, ECO of ``top58d``, timing and clock checks
     - -0.049
     - -0.049
     - not read
     - 0
     - not run
     - not read
   * - ``top58d`` (``xtc_top_clock_sizes``)
     - top with the builder's tree and the new ECO, timing, electrical, clock and routing checks
     - +0.164
     - 0.00
     - +0.042
     - 0
     - not run
     - not read
   * - ``release_1_0``
     - clean checkout to GDS, SIGNOFF PASS at both levels, plain and release
     - +0.252 (top), +0.147 (tile), +0.381 (flat)
     - 0.00
     - +0.012 (top), +0.029 (tile), +0.010 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 260,677 (top), 377,595 (tile)
   * - ``top_supply_feed`` (``handoff_views``)
     - ``release_1_0`` database, sign-off power and ir with the feed at the strap ends
     - unchanged
     - unchanged
     - unchanged
     - not run
     - not run
     - unchanged
   * - ``top_flow_views`` (``handoff_views``)
     - top to GDS through its ECO with the tile's flow views, against ``release_1_0``
     - unchanged
     - unchanged
     - unchanged
     - 0
     - not run
     - unchanged, database byte-identical
   * - ``tile_mutants``
     - mutant 29 and the tile's survivors by formal proof and simulation, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``release_1_0_1``
     - clean checkout to GDS, SIGNOFF PASS at both levels, plain and release, layouts byte-identical
       to ``release_1_0``
     - +0.252 (top), +0.147 (tile), +0.381 (flat)
     - 0.00
     - +0.012 (top), +0.029 (tile), +0.010 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 260,677 (top), 377,595 (tile)
   * - ``outline_1_1`` (first top)
     - release 1.1 outline, top to GDS through its ECO, sign-off without DRC
     - +0.141 (top)
     - 0.00
     - +0.041 (top)
     - 0
     - 0 (kit deck with extra rules, separate run)
     - 260,406 (top); failed electrical (one gate at 324 fF) and the 104.3 mW power goal (104.547 mW)
   * - ``outline_1_1`` (third top)
     - root delay chain and clock splits on smaller buffers, ECO with limit upsizing and a second hold round, sign-off without DRC
     - +0.445 (top)
     - 0.00
     - +0.051 (top)
     - 0
     - not run
     - 259,281 (top); power 104.128 mW
   * - ``release_1_1``
     - clean checkout to GDS on the 7.861 mm2 outline, SIGNOFF PASS at both levels, plain and
       release; ``make signoff`` 34 passed, 1 failed (two hand-off check cases with release 1.0's
       figures)
     - +0.445 (top), +0.147 (tile), +0.527 (flat)
     - 0.00
     - +0.051 (top), +0.029 (tile), +0.046 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 259,281 (top), 377,595 (tile)
   * - ``release_1_1_1`` (first, ``4ac56f2``)
     - clean checkout to GDS with the pixel pins beside the band, stopped after the top's sign-off:
       ``top_clock`` failed (SRAM 0 0.055 ns late, SRAM 2 0.526 ns early), tile plain run failed
       mutants (mutant 29's proof on its CPU limit), top plain failed ``levels`` alone
     - +0.399 (top)
     - 0.00
     - +0.041 (top)
     - 0
     - 0 (kit deck with extra rules)
     - 257,712 (top)
   * - ``release_1_1_1``
     - clean checkout to GDS, the ECO re-hanging two SRAM clock pins; SIGNOFF PASS at both levels
       plain; tile release run failed mutants (mutant 29's proof on its CPU limit), top release run
       failed ``levels`` and ``record``; ``make signoff`` 32 passed, 3 failed; route stage 6.9 min
     - +0.402 (top), +0.147 (tile), +0.531 (flat)
     - 0.00
     - +0.036 (top), +0.029 (tile), +0.021 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 257,413 (top), 377,595 (tile); power 103.698 mW
   * - ``coef_crc`` trial 1
     - release 1.2 ECO on release 1.1.1's top, CRC restarted in the cycle of a COEF_CRC write;
       routed, the ECO's own extraction gave -1.48 ns from ``axi_awvalid`` to the CRC flops
     - -1.482 (ECO extraction)
     - not read
     - not read
     - 0
     - not run
     - not read
   * - ``coef_crc`` trial 2
     - restart registered; new cells legalized from their mean places, spread over 793 x 291 um;
       sign-off failed slack and electrical (slew 5.832 ns, 500.3 fF)
     - -2.531 (top)
     - not read (22 endpoints)
     - +0.005 (top)
     - 0
     - not run
     - not read
   * - ``coef_crc`` trial 3
     - the global placer spreads the new cells first; SIGNOFF PASS xtc_top with DRC and LVS
       (32 passed); the floorplan check failed scan balance (276 against 274 top flops)
     - +0.402 (top), +0.531 (flat)
     - 0.00
     - +0.011 (top), +0.011 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 267,300 (top); power 103.78 mW
   * - ``coef_crc`` trial 4
     - ``core_released`` on a chain with the fewest top flops; floorplan check passes; figures
       recorded in ``runs/signoff.csv``
     - +0.401 (top)
     - 0.00
     - +0.014 (top)
     - 0
     - not run
     - 267,325 (top); power 103.78 mW
   * - ``release_1_2``
     - clean checkout of ``ca9e205``: tile, release 1.1.1 top and the COEF_CRC ECO to GDS; both tile
       runs failed mutants (mutant 29's proof undecided), both top runs failed ``levels`` alone;
       hand-off not built; ``make signoff`` 28 passed, 8 failed, 146 min
     - +0.401 (top), +0.147 (tile), +0.530 (flat)
     - 0.00
     - +0.009 (top), +0.029 (tile), +0.009 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 267,303 (top), 377,595 (tile); power 103.781 mW
   * - ``release_1_2_1``
     - clean checkout of ``4949f8f`` (release 1.2's design, tile runs alone on a quiet machine):
       both tile runs failed mutants (mutant 29's proof undecided), both top runs failed ``levels``
       alone; hand-off refused; ``make signoff`` 28 passed, 8 failed, 132 min
     - +0.401 (top), +0.147 (tile), +0.530 (flat)
     - 0.00
     - +0.006 (top), +0.029 (tile), +0.006 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 267,325 (top), 377,595 (tile); power 103.781 mW
   * - ``release_1_2_1b``
     - a second clean checkout of ``4949f8f``: SIGNOFF PASS at both levels, plain and
       ``--release``; hand-off from the ECO's top with its checks; ``make signoff`` 36 passed, 0
       failed, 139 min; figures recorded in ``runs/signoff.csv``
     - +0.401 (top), +0.147 (tile), +0.530 (flat)
     - 0.00
     - +0.018 (top), +0.029 (tile), +0.018 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 267,303 (top), 377,595 (tile); power 103.782 mW
   * - ``clear_arcs_probe``
     - rebuild of ``3e47f03`` (release 1.2.1's design), sign-off timing with the clear arcs timed
       and no exception: the core reset into ``clk`` registers, the output beat, the scan outputs
       and the row memories missed, into ``cfg_clk`` it met (``runs/release_1_2_2.rst``)
     - -3.441 (through clear arcs)
     - not read
     - +0.481 (through clear arcs)
     - 0
     - not run
     - not read
   * - ``reset_branch_probe``
     - the same build with the ECO's reset branch and the clear-arc exceptions: sign-off timing of
       the top passed, as did frozen, equiv, rtl, crossings and the ECO's goals; flat timing
       passed at every corner in ``func``
     - +0.405 (top), +0.534 (flat)
     - 0.00
     - +0.030 (top), +0.022 (flat)
     - 0
     - not run
     - not read
   * - ``release_1_2_2``
     - clean checkout of ``0a14378``: the tile's plain run failed mutants (mutant 29's proof
       undecided), its ``--release`` run passed, the top's plain run failed ``levels`` alone;
       stopped after it (``runs/release_1_2_2.rst``)
     - +0.405 (top), +0.147 (tile)
     - 0.00
     - +0.030 (top), +0.029 (tile)
     - 0
     - 0 (kit deck with extra rules)
     - 267,363 (top); power 103.783 mW
   * - ``release_1_2_2b``
     - a second clean checkout of ``0a14378``: SIGNOFF PASS at both levels plain and on the
       tile's ``--release``; the top's ``--release`` failed ``record`` alone, on release 1.2.1's
       figures in the committed file; hand-off from the PASS verdicts with its checks;
       ``make signoff`` 38 passed, 1 failed, 125 min
     - +0.405 (top), +0.147 (tile), +0.534 (flat)
     - 0.00
     - +0.030 (top), +0.029 (tile), +0.022 (flat)
     - 0
     - 0 (kit deck with extra rules)
     - 267,363 (top), 377,595 (tile); power 103.785 mW
   * - ``release_1_2_2b``, top ``--release`` repeated
     - the top's ``--release`` run alone in ``release_1_2_2b``'s build, with ``runs/signoff.csv`` as
       that run recorded it (``c95fe7e``): ``SIGNOFF PASS xtc_top: 32 passed``
     - +0.405
     - 0.00
     - +0.030
     - 0
     - 0 (kit deck)
     - 267,363
   * - ``release_1_2_3``
     - clean checkout of ``c95fe7e``: the tile's plain run failed mutants (mutant 29's proof
       undecided), the top's plain run ``levels`` alone; both ``--release`` runs SIGNOFF PASS;
       hand-off marked not signed off; ``make signoff`` 37 passed, 2 failed, 144 min
     - +0.405 (top), +0.147 (tile)
     - 0.00
     - +0.011 (top), +0.029 (tile)
     - 0
     - 0 (kit deck with extra rules)
     - 267,346 (top); power 103.785 mW
