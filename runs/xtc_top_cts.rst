Top clock tree
==============

The tree was built with ``make xtc_top-cts`` on the placed top of the placement record, with the
routed tile's views. The stage copies the clock gates by tile column before the tree builder runs
(``flow/xtc_top/gates.tcl``), builds the tree with ``CTS_CLUSTER_SIZE = 8`` and
``CTS_BUF_DISTANCE = 300``, and then, in ``flow/xtc_top/clock.tcl``, reads the functional
constraints again with the tree built, delays ``cfg_clk`` behind a trunk, lifts the early gated
branches, moves the SRAM clock pins onto early taps of the ungated tree, buffers the test controls
and repairs setup and hold. The stage takes 47 s on 6 threads.

Arrivals below are late rising arrivals with 5% OCV, read on placement parasitics. Tile registers
are counted as the tile's clock pin arrival plus the routed tile's own register arrivals behind its
pin (1.360, 1.495 and 1.561 ns at slow_1p08V_125C, 0.604, 0.669 and 0.704 ns at fast_1p32V_m40C,
from the tile's clock report).

Clock gates along the band
--------------------------

With the stock tree, the tile pins came at 2.8 to 3.3 ns and the top's registers at 4.1 to 4.7 ns.
Most of the top's registers sit behind a few clock gates whose registers run the length of the
band. The tree builder reported, for two of them::

   [INFO CTS-0010]  Clock net "u_feeder.head_clk" has 182 sinks.
   [INFO CTS-0098] Clock net "u_beat_sequencer.head_clk"
   [INFO CTS-0101]  Average sink wire length 1838.31 um
   [INFO CTS-0102]  Path depth 14 - 14

The registers of ``u_feeder.head_clk`` spread from x = 499 to 5358 um, and the tree builder then
delayed the tiles to match the deepest branch (175 delay buffers). ``gates.tcl`` now gives each
gate a copy for every tile column that holds its registers, on the same clock, enable and test
enable, placed at the centre of that column's registers (23 copies). Buffers every 300 um in
place of every 100 um took out another 1.1 ns.

.. list-table:: Slow corner, placement parasitics (ns)
   :header-rows: 1

   * - run
     - tile pins
     - top registers (min, mean, max)
     - SRAM pins
     - ``cfg_clk`` registers
   * - stock tree, buffers every 100 um
     - 2.775 to 3.318
     - 4.078, 4.368, 4.733
     - 4.413 to 4.707
     - 0.766
   * - gate copies, 100 um
     - 2.264 to 2.500
     - 3.510, 3.844, 4.410
     - 3.862 to 4.150
     - 0.765
   * - gate copies, 200 um
     - 1.874 to 2.224
     - 3.132, 3.604, 4.080
     - 3.541 to 3.886
     - 0.734
   * - gate copies, 300 um (kept)
     - 1.673 to 1.778
     - 2.940, 3.347, 3.771
     - 3.072 to 3.691
     - 0.734
   * - gate copies, 400 um
     - 1.617 to 1.727
     - 2.767, 3.376, 3.906
     - 3.087 to 3.977
     - 0.734
   * - 300 um, trunk, lifted branches, SRAM taps (kept)
     - 1.673 to 1.778
     - 3.062, 3.380, 3.793
     - 3.069 to 3.202
     - 3.310

The first five rows were read in scratch sessions that ran the tree builder on the same placed
top. A run with ``-no_insertion_delay`` spread the tile pins from 2.17 to 3.92 ns and was dropped.

Trunk, branches and SRAM taps
-----------------------------

``cfg_clk`` has 75 registers next to its pin, so its own tree arrives at 0.73 ns. Four
``sg13g2_dlygate4sd3_1`` cells ahead of its root bring the mean to 3.31 ns, against the target of
3.208 ns (the tile pins' mean plus the tile's mean insertion)::

   Clock: 4 trunk cells on cfg_clk, target 3.208 ns

The gated branches' means lay from 2.95 to 3.75 ns, and the earliest registers set the hierarchy's
skew at 0.83 ns. One ``sg13g2_buf_2`` ahead of each gate whose branch mean ran more than 0.12 ns
early lifted 12 branches, and the earliest register moved from 2.940 to 3.062 ns.

The tree builder balanced the SRAM clock pins against the registers, which left them up to
0.34 ns late. Each SRAM's ``A_CLK`` now hangs on the nearest buffer output of the ungated ``clk``
tree that arrives 0.1 to 0.4 ns ahead of the top registers' mean, and the branch it leaves is
taken out. The first attempt took any tree net, and hung two SRAMs on gated write clocks. The
taps are now held to nets that reach ``clk`` through buffers alone::

   Clock: g_tile\[0\].u_row_sram.u_sram A_CLK on delaynet_67_clk, 67 um away
   Clock: g_tile\[5\].u_row_sram.u_sram A_CLK on delaynet_21_clk, 442 um away

Clock targets
-------------

``make xtc_top-clock`` runs the clock report once for each corner with that corner alone loaded.
For the top it reads the groups through the hierarchy (``scripts/clock_hierarchy.tcl``) and fails on
any missed target in ``flow/xtc_top/clock_targets.tcl``. The top registers are judged by their
mean, and their spread is held by the hierarchy's skew.

.. list-table:: After the stage, placement parasitics (ns)
   :header-rows: 1

   * - group
     - slow min
     - slow mean
     - slow max
     - fast min
     - fast mean
     - fast max
   * - tile pins
     - 1.673
     - 1.713
     - 1.778
     - 0.970
     - 1.026
     - 1.104
   * - top registers
     - 3.062
     - 3.380
     - 3.793
     - 1.474
     - 1.760
     - 1.976
   * - SRAM pins
     - 3.069
     - 3.128
     - 3.202
     - 1.412
     - 1.601
     - 1.702
   * - ``cfg_clk`` registers
     - 3.297
     - 3.310
     - 3.320
     - 1.589
     - 1.604
     - 1.616
   * - tile registers
     - 3.033
     - 3.208
     - 3.339
     - 1.574
     - 1.695
     - 1.808

.. list-table:: Targets
   :header-rows: 1

   * - target
     - limit
     - slow
     - fast
   * - latest tile pin
     - 1.9
     - 1.778
     - 1.104
   * - tile pin spread
     - 0.2
     - 0.104
     - 0.133
   * - top registers' mean from the tile registers' mean
     - 0.2
     - +0.172
     - +0.065
   * - ``cfg_clk`` registers' mean from the tile registers' mean
     - 0.2
     - +0.102
     - -0.091
   * - SRAM pins ahead of the top registers' mean
     - 0 to 0.5
     - 0.178 to 0.311
     - 0.058 to 0.348
   * - insertion through the hierarchy
     - 4.6
     - 3.793
     - 1.976
   * - skew through the hierarchy
     - 0.8
     - 0.760
     - 0.502

Every target passes at both corners. The skew at the slow corner leaves 40 ps, and the top
registers' mean 28 ps.

Repair
------

The functional constraints hold ``scan_en`` and ``scan_mode`` at 0, and repair leaves a constant
net alone, so ``scan_en`` reached 2,326 scan enables through one net and sign-off of the first
routing failed slew on them. The hook lifts the two cases for one ``repair_design`` and sets them
again, which added 430 buffers in 7 nets.

Setup repair found 7 endpoints and inserted 6 buffers. Hold repair, with both corners loaded,
started at -0.806 ns on the SRAM write data and inserted 1,151 ``sg13g2_dlygate4sd3_1``::

   0 |  0 |  0 |  0 | +0.0% | -0.806 | -181.707 | g_tile[4].u_row_sram.u_sram/A_DIN[25]
   [INFO RSZ-0032] Inserted 1151 hold buffers.

Of these, 482 lie ahead of SRAM ``A_DIN`` pins, about 1.3 for each of the 384 pins, against the
two planned. With the SRAM pins still late, the same repair needed 1,411 cells and started at
-1.362 ns. The stage ended at -0.01 ns of setup slack and 0.04 ns of hold slack in the flow's own
report, with 10,149 cells (938 of them in the tree) and 256,279 um2 outside the macros.

Not checked here
----------------

The arrivals are on placement parasitics. After routing, the extracted arrivals miss five of
these targets at the slow corner, as the routing record shows, because the platform's estimate
takes every clock wire at 2.49 ohm/um while the trunks route on Metal4 and Metal5. The top's
ungated registers on the root tree were not lifted, and the SRAM taps are chosen by distance
alone.
