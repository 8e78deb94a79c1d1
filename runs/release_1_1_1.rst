Release 1.1.1: pixel pins beside the band
=========================================

Release 1.1 put the 193 pixel and scan pins of each side edge at 1.68 um on Metal3 from 658 to
981 um, so 109 pins on each edge sat beside tile 0 or tile 5 and turned into the side strip to
reach the band. Release 1.1.1 moves every such pin beside the band (840.30 to 990.36 um), on
Metal3 and Metal5 in turn at 1.26 um a layer (specification, Floorplan, "Pixel pins"; design
review DR21). The tile, the RTL, the testbench, the outline, the macros and every other pin are
release 1.1's.

Placement and global route
--------------------------

The new pins were placed by ``flow/xtc_top/pins.tcl`` from the band's edges in the plan and the
top was built from its floorplan with ``make xtc_top-cts`` and the flow's global route
(``do-5_1_grt``) on 8 threads, the tile unchanged. The floorplan check on the placed top:

.. code-block:: text

   PASS pin window west: 193 pins, 0 outside 840.30 to 990.36 um, 0 off the planned Metal3/Metal5 turn, 0 under 1.26 um on a layer (least 1.26 um), in bit order
   PASS pin window east: 193 pins, 0 outside 840.30 to 990.36 um, 0 off the planned Metal3/Metal5 turn, 0 under 1.26 um on a layer (least 1.26 um), in bit order

On release 1.1's placed top the same check gives ``FAIL pin window west: 193 pins, 109 outside
840.30 to 990.36 um, 96 off the planned Metal3/Metal5 turn``, and the new failing case
(``xtc_top.check_floorplan_pin_below_band``, one pin moved 50 um down beside tile 0) fails it.

.. image:: pins_1_1_1_place_west.png
   :width: 300

The picture (``make area-picture``) shows the placed west end from x = 0 to 60 um and y = 835 to
1000 um: the pins at the die edge on the left alternate between Metal3 and Metal5 over the band's
rows, from 854.6 to 975.8 um. Placement gave +1.033 ns of setup slack at the slow corner (release
1.1: +1.193 ns) and the top's cells fill 8.91% of the core less the macros and the notch, as
before.

Global route ended with no overflow on any layer and 2,372,680 um of wire (release 1.1's release
build: 2,604,204 um, 8.9% more). ``make congestion-map`` on both releases' global routes, with the
east strip and the band's first and last 200 um added as regions (mean and largest gcell usage,
in %):

.. list-table::
   :header-rows: 1

   * - region
     - release 1.1 mean / max
     - release 1.1.1 mean / max
   * - west strip (650.36 to 1005.48 um)
     - 75.7 / 100
     - 68.6 / 100
   * - east strip (same heights)
     - 69.7 / 100
     - 66.9 / 100
   * - band's west end
     - 64.8 / 100
     - 69.6 / 91.2
   * - band's east end
     - 67.2 / 100
     - 73.5 / 100
   * - band
     - 79.6 / 100
     - 82.2 / 100
   * - column
     - 93.4 / 100
     - 93.0 / 100
   * - free core
     - 63.8 / 100
     - 62.3 / 100

The side strips fall to about the free core's level. The band's ends carry 5 to 6 points more,
since the pins' wires now run in the band from the die edge rather than up the strips, and no
new gcell at the pins reaches 100% (the west end's largest is 91.2%). SRAM 0 at global route:
address and enables +2.899 ns, write data +7.241 ns, read data +1.314 ns (slow setup).

Detailed route
--------------

Global route cannot see the Metal3 spacing violations that held release 1.1's router, so the
change is judged by the router's passes. Both tops were routed on 8 threads, the release run's
logs read:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release_1_1``)
     - release 1.1.1 (``release_1_1_1``)
   * - violations after passes 1 to 6
     - 6,632, 725, 502, 32, 4, 0
     - 5,905, 585, 482, 8, 0
   * - first detailed route
     - 3,047 s
     - 277 s
   * - after antenna repair
     - 67, 2, 1, 0
     - 16, 1, 0
   * - route stage (``5_2_route``)
     - 52 min 41 s
     - 6 min 51 s
   * - wire length after routing
     - 2,294,438 um
     - 2,121,754 um

``make route-probe`` runs the router's first passes alone on the global route and writes each
pass's violations. On release 1.1 30 of the 32 violations left after pass 4 were Metal3 spacing
at ``pix_in_data[104]`` to ``pix_in_data[117]`` within 1 um of the die edge. On release 1.1.1
the 8 left after pass 4 lie in the band's middle and in row B, none at a pin:

.. code-block:: text

   drc-3.rpt: 8 violations
         1  Metal Spacing on Metal2
         1  Metal Spacing on Metal3
         5  Short on Metal2
         1  Short on Metal3
     Metal Spacing on Metal3 at (2101.78, 958.12) - (2102.02, 958.34): net:clk_split_145534
     Short on Metal2 at (2349.50, 934.36) - (2349.70, 934.64): net:_1273_ net:comp_code\[73\]
     Short on Metal2 at (2217.49, 1476.15) - (2217.70, 1476.36): net:net1567 net:net4793

Neither pin layer nor the pitch showed violations of its own, so the pin plan stands as derived.

.. image:: pins_1_1_1_route_west.png
   :width: 300

.. image:: pins_1_1_route_west.png
   :width: 300

The routed west ends (Metal2 to Metal5): release 1.1.1 from y = 835 to 1000 um, where the pins'
wires enter the band and jog in the 10 um margin to their registers' rows; release 1.1 from
y = 800 to 890 um, where the wires of the pins below the band's edge turn north in the strip.

SRAM clock pins after the ECO
-----------------------------

The first clean-checkout run of this release (commit ``4ac56f2``, below) failed the top's clock
check:

.. code-block:: text

   FAIL sram pins: 2.309 to 2.889 ns, within 0.500 ns before the top registers' mean 2.834 ns
   FAIL sram pins: 0.977 to 1.384 ns, within 0.500 ns before the top registers' mean 1.305 ns

The clock step hangs each SRAM clock pin on a tree net that runs 0.1 to 0.4 ns ahead of the top
registers at placement. On the routed top SRAM 0 came 0.055 ns late (0.079 ns at the fast
corner) and SRAM 2, on the register tree's root net 243 um away, 0.526 ns early at the slow
corner. The ECO (``flow/xtc_top/eco.tcl``) now moves a pin that lies within 0.05 ns of either
end of its window to the nearest ungated tree buffer whose extracted output runs 0.2 to 0.4 ns
ahead of the mean, and takes out the buffers that fed it alone:

.. code-block:: text

   ECO: g_tile[0].u_row_sram.u_sram/A_CLK at 2.917 ns moved to delaynet_59_clk at 2.615 ns, 143 um away, 3 buffers taken out
   ECO: g_tile[2].u_row_sram.u_sram/A_CLK at 2.314 ns moved to clknet_2_0_0_clk_regs at 2.452 ns, 314 um away, 0 buffers taken out
   ECO: 2 SRAM clock pins moved, window 2.396 to 2.796 ns

On the final top the six pins lead the top registers' mean by 0.078 to 0.324 ns (slow) and 0.040
to 0.199 ns (fast); the clock report now lists each pin's lead.

Clean-checkout runs
-------------------

Both runs were ``make signoff`` with ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` in a fresh clone with an
empty build folder, on 8 threads.

The first, of commit ``4ac56f2`` (00:59 to 03:05), was stopped after the top's sign-off, since
``top_clock`` had failed (above) and the release had to be built again. Its tile sign-off failed
mutants (``83.333 % (at least 85)``): sign-off's proof of mutant 29 (``offset_s2 is never reset``)
ended on its 20 s CPU limit after ``Reached limit on the number of timeframes (8)``, with nothing
else running. Its tile release run proved the same mutant and passed (29 passed). The top's plain
run failed only ``levels``, which reads the tile's plain verdict, and its DRC, LVS and every other
check passed.

The second, of commit ``7b0d42f``, is the release run ``release_1_1_1``. It started at 02:31 and
ended at 04:58 (147 min) with ``signoff: 32 passed, 3 failed``: the tile's and the top's release
runs and the hand-off SDC check's own failing cases.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - tile to GDS and views
     - built
     - 21 min 45 s
   * - top to GDS and ECO
     - built; ``6_final.odb`` before and after the ECO byte-identical to the working tree's
     - 27 min 7 s
   * - ``signoff run signoff/xtc_tile.toml``
     - ``SIGNOFF PASS xtc_tile: 28 passed``
     - 9 min 17 s
   * - ``signoff run signoff/xtc_tile.toml --release``
     - ``SIGNOFF FAIL xtc_tile (not signed off): 28 passed; failed: mutants``: 83.333% against 85%,
       mutant 29's proof ended on its CPU limit
     - 6 min 48 s, with nothing else running
   * - ``signoff run signoff/xtc_top.toml``
     - ``SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record``, DRC with
       the kit's extra rules (3,182 s), both goals met
     - 53 min 9 s
   * - ``signoff run signoff/xtc_top.toml --release``
     - ``SIGNOFF FAIL xtc_top (not signed off): 29 passed; failed: levels, record``
     - 65 min 37 s, beside the plain run
   * - own checks and their failing cases
     - all passed but ``handoff_sdc_cases``
     - see below
   * - ``make signoff`` as a whole
     - ``signoff: 32 passed, 3 failed``
     - 147 min

The tile's two runs judged the same draw of mutants. Mutant 29 is equivalent: sign-off proved it
in the plain run (``Networks are equivalent. Time = 11.20 sec``) and ``prove-mutant29`` proves it
in the same tree (``PASS prove_mutant29``), but the release run's proof stopped at its CPU limit,
so the release run counts it as a survivor. The run was not repeated to get a pass.
The top's release run then fails ``levels`` (``build/signoff_release/xtc_tile/report.json
says FAIL``), and it fails ``record``: it compared the new top with ``runs/signoff.csv`` as
committed in ``7b0d42f``, which still held release 1.1's figures, and the wire length had fallen
7.4% (``wire_length_um: 2.1261e+06, recorded as 2.297e+06``). The plain runs wrote this release's
figures to the clone's ``runs/signoff.csv`` (committed after the release). The release commit
should have carried them, as release 1.1's did; every other figure of the top lay within 2%.

Release 1.1 against release 1.1.1
---------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release_1_1``)
     - release 1.1.1 (``release_1_1_1``)
   * - pixel pins, each side edge
     - 193 on Metal3 at 1.68 um, 658.44 to 981.24 um, 109 beside tile 0 or 5
     - 97 on Metal3 and 96 on Metal5 in turn, 1.26 um a layer, 854.60 to 975.76 um, all beside
       the band
   * - detailed route, first pass to none; route stage
     - 6,632 to 0 in 6 passes, 3,047 s; 52 min 41 s
     - 5,905 to 0 in 5 passes, 277 s; 6 min 51 s
   * - violations after pass 4, at the pins
     - 32, 30 at the west pins
     - 8, none at the pins
   * - wire length, top (sign-off)
     - 2,297,018 um
     - 2,126,060 um (7.4% less)
   * - top power on the workload (goal at most 104.3 mW)
     - 104.128 mW (clock 10.866, switching 8.895)
     - 103.698 mW (clock 10.853, switching 8.454)
   * - setup, hold, top with the tile views
     - +0.445 ns, +0.051 ns
     - +0.402 ns, +0.036 ns
   * - setup, hold, flat (every corner and mode)
     - +0.527 ns, +0.046 ns
     - +0.531 ns, +0.021 ns
   * - tile views against flat, largest difference (slow, typical, fast)
     - 0.069, 0.032, 0.018 ns
     - 0.125, 0.085, 0.066 ns
   * - SRAM 0, slow setup: address, write data, read data
     - +3.415, +6.825, +1.260 ns
     - +2.291, +6.896, +1.525 ns
   * - SRAM 0, fast hold: address, write data
     - +0.410, +0.085 ns
     - +0.363, +0.158 ns
   * - SRAM clock pins ahead of the top registers' mean, slow
     - 0.016 to 0.326 ns
     - 0.078 to 0.324 ns
   * - latest tile clock pin and spread (slow)
     - 1.336 ns, 0.103 ns
     - 1.328 ns, 0.092 ns
   * - hierarchy insertion and skew, slow
     - 2.989 ns, 0.549 ns
     - 3.205 ns, 0.699 ns
   * - hierarchy insertion and skew, fast
     - 1.458 ns, 0.417 ns
     - 1.619 ns, 0.544 ns
   * - static drop at the strap ends, ``VDD`` and ``VSS``
     - 1.274%, 1.285%
     - 1.269%, 1.281%
   * - top's cell area, placed cells
     - 259,281 um2, 10,794
     - 257,413 um2, 10,743
   * - diodes, top and tile
     - 732 and 139
     - 762 (556 beside gates that tiles drive, 206 from repair) and 139
   * - top's cells, final (bound 25%)
     - 11.88%
     - 11.80%
   * - DRC (kit deck with extra rules), LVS
     - clean, clean
     - clean, clean

The pins' wires now reach the sequencer and the output assembly straight from the die edge, so
the wire fell by 171 mm and the switching power by 0.44 mW. Flat hold at the fast corner fell
to +0.021 ns on ``pix_in_data[36]`` into the sequencer's skid buffer, a port path whose wire the
move shortened; the port budgets are unchanged and the path meets its hold. The tile views
differ more from flat timing at ``g_tile[0].u_tile/scan_in[5]`` (0.125 ns against 0.150 ns) and
the hierarchy's skew rose to 0.699 ns (limit 0.8 ns) with the top registers' latest arrival; both
stay within their limits and neither was traced further.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock, tile and top (``xtc_tile-clock``, ``xtc_top-clock``)
     - tile as in release 1.1; tile pins by 1.328 ns, 0.092 ns apart; top registers +0.058 ns and
       ``cfg_clk`` registers -0.032 ns from the tile registers' mean; SRAM clock pins 0.078 to
       0.324 ns ahead; hierarchy 3.205 ns and 0.699 ns (slow), 1.619 ns and 0.544 ns (fast)
   * - floorplan (``xtc_top-check`` placed, ``check_final``)
     - pin windows on both edges as above; top's cells 11.80% final (8.91% placed); notch a fifth
       and a third; tile channels 19.68 um; tile 57.98%
   * - scan flush (``scan-flush``)
     - 21,802 flops on 9 chains, every chain flushed in two and four states
   * - reset (``reset-sim``)
     - 12 control outputs known in all 124 samples, synthesized and final netlists
   * - TopMetal2 spacing, diodes, supply feed points
     - no line wider than 5 um; diodes 762 and 139; 19 ``VDD`` and 19 ``VSS`` strap ends, as
       configured
   * - mutant 29 (``prove-mutant29``)
     - proved equivalent from reset
   * - congestion map, SRAM paths
     - as in the tables above
   * - flat timing, tile views against flat
     - every corner and mode met; 0 of 1,238 pins (``func``) and 0 of 1,232 (``shift``) over 150 ps
   * - hand-off (``handoff``, ``check-handoff``), hand-off SDC (``compare-handoff-sdc``)
     - both levels from the signed-off databases; ``check_handoff: PASS, 9 passed, 0 failed`` on the
       top (``OVERLAP`` the outline less a 1042.56 x 502.74 um notch, 498 signal pins with antenna
       figures on their own layers, Metal5 included); cases 19 of 19, 6 of 6 and 4 of 4;
       ``compare-handoff-sdc``: 12 runs, every port alike within 1 ps (largest 0.000 ps)
   * - failing cases of the own checks
     - every damaged input failed its check (scan flush, reset, flat compare, TopMetal2, floorplan
       at both levels with the top's five cases, LEF antenna script, supply points, mutant 32
       against the proof, hand-off LEF and pin order); one of the hand-off SDC check's 7 cases did
       not match (below)

The hand-off SDC check's case ``budget_by_2ps`` raises the output delay of ``pix_in_ready`` by
2 ps in a copy of the hand-off SDC. The check failed the copy, as it must (``pix_in_ready setup
slack 3.0804 ns with the project's SDC, 3.0784 ns with the hand-off SDC, 2.001 ps apart``), but
the case expected exactly ``2.000 ps apart``, and the new layout's slack rounds to 2.001 ps. The
case of the 100 ps budget asked for ``100.000`` in the same way. Both now accept 10 fs either side
(commit after the release). With that file alone changed in the release tree, ``make
test-compare-handoff-sdc`` on the release's hand-off views gave ``test-compare-handoff-sdc: 7
passed, 0 failed`` (74 s). The release commit ``7b0d42f`` therefore rebuilds the released layouts
and views, and its own ``make signoff`` ends with this failed step besides the two release runs.

Not done: the rise in the hierarchy's skew and in the view difference at tile 0's scan input
was not traced to a net.
