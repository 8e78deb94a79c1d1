Tile placement
==============

.. image:: xtc_tile_place.png
   :width: 400

The tile was placed with ``make xtc_tile-place`` from the flow's first synthesis at
``SEGMENTS = 8``, on an 861.84 um square die with an 839.52 x 839.16 um core. The lanes' registers
settled west to east as the pins ask (register centroids at x = 124, 403 and 681 um). Timing below
is at slow_1p08V_125C with ideal clocks, placement parasitics, 5% OCV and 0.261 ns of setup
uncertainty, read in OpenROAD with the functional constraints.

Late east term
--------------

The first placement missed setup only into lane 2's stage 6, from ``east_lat_in``::

   Startpoint: east_lat_in[1] (input port clocked by clk)
   Endpoint: g_lane[2].u_lane.sum_s6[16]$_DFF_PN0_
        5.000    5.000 v input external delay
        ...          (26 cells: the edge multiplexer and the 18-bit add)
        0.155    9.021 ^ _23546_/Y (sg13g2_xnor2_1)
                -0.935   slack (VIOLATED)

The add is mapped as a ripple chain. ORFS's area script for ABC has no delay target (its ``map``
ignores ``-D``), so the Kogge-Stone carry tree that Yosys inserts does not survive mapping, and
the chain takes 4.0 ns against the 3.43 ns that the first budget left. A run with ABC_AREA = 0
was worse (-2.11 ns) and 3.4% larger, and ``-D 4000`` with the area script changed nothing.

Tile 0's ``west_lat_lead`` register reaches its pin 0.68 ns after the clock, so that side needed
far less than the 1.5 ns it was given. The budget moved 0.7 ns to the tile: ``east_lat_in`` now
arrives at 4.3 ns, ``west_lat_lead`` leaves 1.0 ns for the tile, and the top keeps 3.3 ns for the
trip across the array. Setup repair after detailed placement (``flow/xtc_tile/repair.tcl``)
closed the rest.

Supply pins of added cells
--------------------------

The CI check found the cells that placement adds (port buffers, the scan buffers, repair
buffers) with no supply net::

   place4963/VDD has no POWER net
   FAIL supply pins: 4778 supply pins without a supply net

``repair.tcl`` and ``clock.tcl`` now run ``global_connect`` after their last insertion.

Density
-------

At ``PLACE_DENSITY = 0.62`` the placer packed the cells toward the north pins and left the
southern quarter of the core empty. At 0.56 the cells cover the core, at a cost of 0.13 ns of
setup at global route. The run keeps 0.56, because the tree and the hold buffers still have to fit
beside the cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - WNS at global route (ns)
     - cell area (um2)
   * - east_lat_in at 5.0 ns, no setup repair, density 0.62
     - -0.94
     - -4.12
     - not run
     - 357,992
   * - same, ABC_AREA = 0
     - -2.11
     - -12.38
     - not run
     - not read
   * - east_lat_in at 4.3 ns, setup repair, density 0.62
     - 0.00
     - 0.00
     - -0.38
     - 360,416
   * - same, density 0.56 (kept)
     - -0.02
     - -0.03
     - -0.51
     - 357,867

The first two runs used an 859.68 um die whose core started off the 3.78 um row grid, so the
floorplan lost one row. The die then grew to 861.84 um with the core edge on the grid.

Global routing of the kept placement (Metal2 to Metal4, adjustments 0.65, 0.15, 0.15) had no
overflow, with Metal2 at 59.4%, Metal3 at 22.0% and Metal4 at 8.5% of its resources.

A trial of the tree stage (``make xtc_tile-cts``) gave -0.38 ns of setup at the slow corner on
the same ``east_lat_in`` path, +0.03 ns of hold at the fast corner after 79 hold buffers, and
56.0% utilization. Its setup repair left a string of 23 ``rebuffer`` cells on that path, and the
clock skew it reports (1.07 ns) is above the tile's 0.4 ns budget. Neither is fixed yet.

Not run: detailed routing, DRC, antennas, IR drop and any sign-off timing with extracted
parasitics.
