Release 1.1: clean-checkout sign-off
====================================

``make signoff`` was run with ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` in a fresh clone of commit
``0326b79`` with an empty build folder, on 8 threads. It built the tile to GDS with its
extraction, its sign-off and flow views and its LEF, built the top on the release 1.1 outline to
GDS through its ECO, ran ``signoff run`` and ``signoff run --release`` on both configurations,
every own check with the damaged inputs on which each must fail, the congestion map and SRAM
paths, the hand-off and the comparison of the hand-off SDC. It started at 19:43 and ended at
22:29 (166 min) with ``signoff: 34 passed, 1 failed``: the failed step was the hand-off
check's own failing cases (below), not a check of the design.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - tile to GDS and views
     - built, ``6_final.odb`` byte-identical to release 1.0.1's
     - 20 min 50 s
   * - top to GDS and ECO
     - built
     - 69 min 3 s
   * - ``signoff run signoff/xtc_tile.toml``
     - ``SIGNOFF PASS xtc_tile: 28 passed``
     - 8 min 54 s
   * - ``signoff run signoff/xtc_tile.toml --release``
     - ``SIGNOFF PASS xtc_tile: 29 passed``
     - 6 min 4 s
   * - ``signoff run signoff/xtc_top.toml``
     - ``SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record``, DRC
       with the kit's extra rules (2,315 s), the goals ``die_area_um2`` and ``power_mw`` met
     - 38 min 39 s
   * - ``signoff run signoff/xtc_top.toml --release``
     - ``SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, rebuilt, faults``, ``record``
       passed against the committed ``runs/signoff.csv``
     - 46 min 34 s, beside the plain run
   * - own checks and their failing cases
     - all passed but ``handoff_cases``
     - see below
   * - ``make signoff`` as a whole
     - ``signoff: 34 passed, 1 failed``
     - 166 min

The tile rebuilt byte-identical to release 1.0.1's (``6_final.odb``). The top's routed database
before its ECO is byte-identical to that of the third top of run ``outline_1_1``, built in the
working tree from the same scripts. Detailed routing of the top took 52.7 minutes, most of it one
worker at the west pins (``runs/outline_1_1.rst``).

Release 1.0 against release 1.1
-------------------------------

Figures of release 1.0 come from run ``release_1_0_1``, which rebuilt release 1.0's layouts byte
for byte and booked the switching of the tile-driven nets to the tiles (release 1.0's own record
gave 103.345 mW for the top).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (``release_1_0_1``)
     - release 1.1 (``release_1_1``)
   * - die area
     - 9,398,126 um2 (5212.32 x 1803.06 um)
     - 7,861,325 um2 (5212.32 x 1508.22 um), 16.4% less
   * - top power on the workload (typical)
     - 103.514 mW
     - 104.128 mW (goal at most 104.3 mW)
   * - top's clock power
     - 10.924 mW
     - 10.866 mW
   * - top's switching power
     - 8.219 mW
     - 8.895 mW
   * - wire length, top
     - 2,104,924 um
     - 2,297,018 um (+9.1%)
   * - setup, hold, top with the tile views
     - +0.252 ns, +0.012 ns
     - +0.445 ns, +0.051 ns
   * - setup, hold, tile
     - +0.147 ns, +0.029 ns
     - +0.147 ns, +0.029 ns (the same tile)
   * - setup, hold, flat
     - +0.381 ns, +0.010 ns
     - +0.527 ns, +0.046 ns
   * - tile views against flat, largest difference (slow, typical, fast)
     - 0.111, 0.075, 0.061 ns
     - 0.069, 0.032, 0.018 ns
   * - latest tile clock pin and spread (slow)
     - 1.396 ns, 0.122 ns
     - 1.336 ns, 0.103 ns
   * - hierarchy insertion and skew, slow
     - 3.080 ns, 0.576 ns
     - 2.989 ns, 0.549 ns
   * - hierarchy insertion and skew, fast
     - 1.422 ns, 0.290 ns
     - 1.458 ns, 0.417 ns
   * - static drop at the strap ends, ``VDD`` and ``VSS``
     - 1.112%, 1.107%
     - 1.274%, 1.285% (15.3 and 15.4 mV, tile 3)
   * - diodes, top and tile
     - 799 and 139
     - 732 (556 beside gates that tiles drive, 176 from repair) and 139
   * - top's cell area, placed cells
     - 260,677 um2, 10,875
     - 259,281 um2, 10,794
   * - supply feed points, ``VDD`` and ``VSS``
     - 22 and 23
     - 19 and 19
   * - detailed routing of the top
     - 6.1 min
     - 52.7 min

The power rose by 0.61 mW, within the 1 mW of design review DR18: switching rose by 0.68 mW with
9.1% more wire, which the plan puts down to SRAM 0's longer nets and the pixel nets below the
band (not measured net by net), and the clock fell by 0.06 mW after the delay chain at the
``clk`` pin and the clock splits moved to smaller buffers. Hold at the fast corner is larger in
every view. The drop grew with fewer straps on the shorter die and a larger current, and stays
within the 2% share of the top.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock, tile and top (``xtc_tile-clock``, ``xtc_top-clock``)
     - tile as in release 1.0.1; tile pins by 1.336 ns, 0.103 ns apart; top registers +0.002 ns and
       ``cfg_clk`` registers -0.023 ns from the tile registers' mean; hierarchy insertion 2.989 ns,
       skew 0.549 ns (slow), 1.458 ns and 0.417 ns (fast)
   * - floorplan (``xtc_top-check`` placed, ``check_final``)
     - top's cells 11.88% of the core less the macros and the notch (8.91% placed), at most 25%;
       notch 1042.56 x 502.74 um, a fifth and a third; tile channels 19.68 um; tile 57.98%
   * - scan flush (``scan-flush``)
     - 21,802 flops on 9 chains, every chain flushed clean in two and in four states
   * - reset (``reset-sim``)
     - 12 control outputs known in all 124 samples, synthesized and final netlists
   * - TopMetal2 spacing (``check-topmetal2``)
     - no line wider than 5 um (widest 4 um)
   * - diodes (``count-diodes``)
     - tile 139, top 732
   * - supply feed points (``check-supply-sources``)
     - the 19 ``VDD`` and 19 ``VSS`` points of the configuration are the strap ends of the final
       database
   * - mutant 29 (``prove-mutant29``)
     - proved equivalent from reset (7 s)
   * - congestion map (``congestion-map``)
     - the release's global route: band 79.6% mean, column 93.4%, channel 59.4% (at most 88.9%),
       west strip 75.7%, no overflow
   * - SRAM paths (``sram-paths``, global route and routed)
     - SRAM 0 on sign-off's extraction: address and enables +3.415 ns, write data +6.825 ns, read
       data +1.260 ns (slow setup); +0.410 ns and +0.085 ns hold (fast)
   * - flat timing (``flat-timing``)
     - met at every corner and mode: setup +0.527 ns slow, hold +0.046 ns fast
   * - tile views against flat (``flat-compare``)
     - largest difference 0.069 ns (slow), 0.032 ns (typical), 0.018 ns (fast), 0 of 1,238 pins
       over 150 ps in ``func`` and 0 of 1,232 in ``shift``
   * - hand-off (``handoff``, ``check-handoff``)
     - both levels from the signed-off databases; ``check_handoff: PASS, 9 passed, 0 failed`` on
       the top: ``OVERLAP`` is the outline less a notch of 1042.56 x 502.74 um, no obstruction or
       pin in the notch, 498 signal pins with antenna figures
   * - hand-off SDC (``compare-handoff-sdc``)
     - 12 runs, every port alike within 1 ps (largest 0.000 ps); its 6 failing cases failed
   * - failing cases of the other checks
     - every damaged input failed its check: scan flush, reset, flat compare, TopMetal2, floorplan
       at both levels (the top's 4 cases, among them the crowded core at 27.24% and the raised die
       for the notch's proportions), LEF antenna script, supply points, mutant 32 against the proof

The hand-off check's cases (``handoff_cases``) failed 2 of 19: the narrowed notch and the pin moved
into the notch each made the check fail, as they must, but the cases expected FAIL lines with
release 1.0's outline figures (a notch 601.02 um high, a pin at y = 1802.26 um), so the lines did
not match. Since ``make`` stopped there, the hand-off sources cases and notch cases of the same
step did not run in the release run. Commit ``1497e28`` has the two cases take their figures from
the undamaged LEF. With that file alone changed in the release tree, ``make test-check-handoff
test-handoff`` on the release's hand-off views then gave ``test-check-handoff: 19 passed, 0
failed``, ``test-handoff: 6 passed, 0 failed`` and ``test-handoff notch: 4 passed, 0 failed``
(85 s). The release commit ``0326b79`` therefore rebuilds the released layouts and views, but its
own ``make signoff`` ends with this one failed step.

Not done in this record: the rise in switching power was not split net by net.
