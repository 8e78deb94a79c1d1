Tile routing, GDS and views
===========================

.. image:: xtc_tile_route.png
   :width: 400

The tile was routed from the tree in the clock tree record with ``make xtc_tile-route``, which runs
global routing with its repairs, detailed routing on 8 threads and fill, and then streamed with
``make xtc_tile-final``. Signals use Metal2 to Metal4, with global-route adjustments of 0.65, 0.15
and 0.15. The picture shows Metal2 to Metal5 (``make xtc_tile-image_route``). Fill is
``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone, because the kit's decap cells can break the Metal1
spacing rule (M1.b).

Global route
------------

Global routing had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           68344         41619           60.90%             0 /  0 /  0
   Metal3          197720         46522           23.53%             0 /  0 /  0
   Metal4          163739         17568           10.73%             0 /  0 /  0

Setup read -0.349 ns before the step's own repair, -0.273 ns after it, and -0.37 ns (TNS -1.11 ns)
at the end of the step, after legalization and antenna repair. The worst path is the one that bound
at placement, ``east_lat_in[1]`` into ``g_lane[2].u_lane.sum_s6[17]``: the edge multiplexer, about
470 um of wire from the east pin to lane 2's add, and the 18-bit ripple carry (22 cells, 3.3 ns). At
the end of the tree stage no path missed setup on placement parasitics. Detailed routing went ahead
at -0.37 ns, because nothing overflowed and the loss lay in the global router's estimate of that
path's wires, which extraction was expected to give back. It did (see the table). Antenna repair at
global route removed all 20 violations.

Detailed route and fill
-----------------------

The router's violations fell from 4,637 after its first pass to 0 after its fifth. Antenna repair
after routing then added one diode, and a second routing ended again at 0 violations, with
``check_antennas`` clean (0 net and 0 pin violations). Fill added 33,849 cells. The 20,675 other
cells cover 394,180 um2, 56.0% of the core, within the 58% target that ``make xtc_tile-check_final``
holds the final tile to.

.. list-table::
   :header-rows: 1

   * - step
     - parasitics
     - setup WNS (ns)
     - hold WNS (ns)
   * - after the tree
     - placement
     - 0.00
     - 0.03
   * - global route
     - global route
     - -0.37
     - 0.03
   * - final, flow report
     - extracted, nominal RC
     - 0.08
     - 0.03
   * - sign-off
     - extracted, max and min RC
     - 0.011
     - 0.025

Clock at the final tile, with the extracted parasitics (``make xtc_tile-clock CLOCK_SOURCE=6_final``):

.. list-table::
   :header-rows: 1

   * - corner
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - slow_1p08V_125C
     - 1.360
     - 1.495
     - 1.561
     - 0.202
   * - fast_1p32V_m40C
     - 0.604
     - 0.669
     - 0.704
     - 0.100

Sign-off of timing and layout
-----------------------------

``signoff run signoff/xtc_tile.toml --only timing,layout`` passed every check it ran (placement,
antenna, grid, routing, parasitics, corners, electrical, slack, exceptions, constrained, clocks,
sdc, power, ir), with the verdict SIGNOFF PARTIAL. Its figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, functional, slow
     - 0.011 ns
   * - hold slack, functional, fast
     - 0.025 ns
   * - mean clock arrival, slow, typical, fast
     - 1.448, 0.923, 0.627 ns
   * - clock skew
     - 0.199 ns
   * - port register skew
     - 0.132 ns
   * - clock slew
     - 55.6 ps
   * - router violations
     - 0
   * - signal wire length
     - 765,917 um
   * - power
     - 13.2 mW (clock 6.1 mW)
   * - static IR drop
     - 0.098% (1.18 mV)

Two outputs drive 9 loads against the fanout limit of 8 in the flow's own report (the ``adv`` input
buffer and one ``scan_en`` buffer). In both nets the ninth load is an antenna diode, which sign-off
counts as capacitance and not as fanout.

Final floorplan check
---------------------

The floorplan check's routing-layer test called a method that routed wires do not have, and stopped
on the first routed net::

   Error: check_floorplan.tcl, 254 Invalid method. Must be one of: ...

It now decodes each net's paths and vias. On the final tile every check passes, and the failing case
``xtc_tile.check_floorplan_high_wire`` (a 50 um signal wire on Metal5) fails it as it should.

Views
-----

``make xtc_tile-abstract`` now writes the views from ``6_final`` with its extracted parasitics, one
openroad session for each corner, in 22 s. The first clock-to-output entry of ``west_lat_lead[0]``
is 1.870 ns slow, 1.204 ns typical and 0.827 ns fast. The flow extracts with one nominal RC corner,
so all three views carry nominal wires, while sign-off scales them by 1.12 and 0.88.

The kit's decks passed on the GDS as well (``signoff run signoff/xtc_tile.toml --only drc,lvs``),
with no DRC marker and every LVS item matched. Density rules were not checked.

Run times on 8 threads: global route 1 min 38 s, detailed route 6 min 53 s, fill 2 s, final and
GDS 1 min 9 s, sign-off of timing and layout 4 min 46 s, DRC 6 min 44 s and LVS 3 min 42 s (4 jobs).

Not run: equivalence, gate-level simulation of the routed netlist, and a scan shift simulation of
the routed chains.
