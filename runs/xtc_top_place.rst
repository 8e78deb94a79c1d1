Top placement
=============

.. image:: xtc_top_place.png
   :width: 600

The top was placed with ``make xtc_top-place``, with the tile entering as its views from
``make xtc_tile-abstract`` (861.84 um square, written from the tile's placement). The die is
5410.56 x 1855.98 um. The notch runs from the die's west edge to x = 1081.92 um and from
y = 1236.06 um to the north edge, 20 um above SRAMs 0 and 1. The band between the tiles and the
SRAMs is 151.2 um tall. Timing below is at slow_1p08V_125C (setup) and fast_1p32V_m40C (hold),
read in OpenROAD on ``3_place.odb`` with ``constraints/xtc_top.func.sdc``, ideal clocks, placement
parasitics, 5% OCV and the clocks' uncertainty.

Derates lost between stages
---------------------------

The first placements reported setup met in the flow and up to -2.0 ns when the placed database
was read with the committed SDC. Each ORFS stage hands on an SDC written by OpenSTA's
``write_sdc``, and that file has no ``set_timing_derate`` and no ``set_case_analysis``::

   create_generated_clock -name cfg_clk -source [get_ports {clk}] -divide_by 2 ...
   set_clock_latency -source -early -0.1000 [get_clocks {cfg_clk}]
   set_max_delay -ignore_clock_latency ...

``flow/xtc_top/load.tcl``, given to ORFS as ``LAYER_PARASITICS_FILE`` because ORFS sources that
file right after each stage's ``read_sdc``, takes those lines again from the committed SDC.

Buffers moved off the tiles
---------------------------

Repair during placement buffered the nets that cross the array on straight lines over the tiles,
where there are no rows, and detailed placement then moved those buffers into the band::

   max displacement          801.9 u

The worst path, tile 0's ``west_lat_lead`` into tile 5's ``east_lat_in``, read -2.0 ns. After
detailed placement the flow now routes globally, repairs setup on the routed parasitics and
legalizes again (``flow/xtc_top/detail.tcl``).

Placer time
-----------

In its routability mode the placer reported half of the routing grid overflowed and ran for
almost nine minutes without reaching its target::

   [INFO GPL-0042] Number of overflowed tiles: 104790 (54.65%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion

Global routing of the same placement found 30 overflows in all (usage 10%), so the mode is off
(``GPL_ROUTABILITY_DRIVEN = 0``) and global placement takes about a minute.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS, fast (ns)
     - placed cells
     - cell area (um2)
   * - stand-in tile views, flow without derates (the flow itself read +0.635)
     - -1.167
     - -10.70
     - not read
     - not read
     - not read
   * - stand-in tile views, derates restored, no repair after detailed placement
     - -1.998
     - -13.32
     - not read
     - not read
     - not read
   * - tile views, derates restored, repair along the routes
     - 1.207
     - 0.00
     - -0.721
     - 7,570
     - 196,579

The first two rows were read on stand-in views of the planned tile size and are kept only for
their causes. The worst setup path is the SRAM read, as planned::

   Startpoint: g_tile[2].u_row_sram.u_sram
   Endpoint: u_feeder.g_slice[2].capture[44]$_DFF_PN0_
     1    0.048    0.202    6.845    6.845 ^ g_tile[2].u_row_sram.u_sram/A_DOUT[44]
                                     1.207   slack (MET)

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - buffers
     - flops
     - tie cells
     - area (um2)
   * - synthesis
     - 4,607
     - 200
     - 2,272
     - 2
     - 134,296
   * - floorplan (buffers removed, scan flops, ties split)
     - 5,696
     - 0
     - 2,272
     - 1,291
     - 175,012
   * - placement
     - 7,570
     - 1,883
     - 2,272
     - 1,282
     - 196,579

Counts exclude the six tiles and six SRAMs (5,357,224 um2). Cells and macros fill 56.2% of the
9,882,220 um2 core, the top's own cells 2.0%. Most tie cells hold the SRAMs' BIST and mask pins.

Not checked here
----------------

Clocks are ideal, so the tile views put the tile's clock insertion (3.39 ns at the slow corner,
its ``max_clock_tree_path``) into their clock-to-output and setup. Paths between tiles read
correctly, but paths between a tile and the top's registers read about 3.4 ns too early at tile
outputs and too late at tile inputs until the top's tree exists. On ``west_lat_lead`` to
``east_lat_in`` the top's wire and buffers take 3.11 ns against the 3.3 ns that the tile's budget
leaves. Hold is not repaired before the tree (-0.721 ns at the fast corner, tile 5's
``scan_out[7]`` to the port). The floorplan check fails on scan balance, because chain 8 holds the
75 ``cfg_clk`` flops and chains 0 to 7 run through the tiles. The CI check's ``check_setup``
reports the two reset synchronizers' first stages as unconstrained, which sign-off's early run
accepts under their ``set_max_delay``.
