Top routing, GDS and sign-off of timing and layout
==================================================

.. image:: xtc_top_route.png
   :width: 600

The top was routed from the tree of the clock tree record with ``make xtc_top-route`` and
streamed with ``make xtc_top-final``, on 6 threads. Signals use Metal2 to Metal5, with the
global-route adjustments of 0.65, 0.5, 0.15 and 0.15, and the notch is blocked on every routing
layer. Fill is ``sg13g2_fill_1`` to ``sg13g2_fill_8`` alone. The GDS takes the tile from its
routed GDS and the SRAM from the platform. The picture (``make xtc_top-image_route``) shows
Metal2 to Metal5, and the tiles appear as empty boxes there.

Antennas at the tiles
---------------------

The tile's abstract has no antenna values, so ``check_antennas`` cannot see a tile input at the
end of a long top wire. Before global routing, ``flow/xtc_top/antennas.tcl`` puts an
``sg13g2_antennanp`` 12 um outside each tile input that the top drives, and one beside each of the
top's gates that a tile drives, and detailed placement legalizes them::

   xtc_top: 464 diodes at tile inputs, 547 beside gates that the tiles drive

Inputs that the next tile drives across the 20 um gap get none, since that tile's driver sits on
the same wire. The tile clock pins get none either, because the tree drives them from nearby
``sg13g2_buf_16`` cells. The flow's own antenna repair then found 268 violations on the top's
wires, which 164 jumpers and 131 more diodes removed at global route. Five more after detailed
routing took five diodes and a second detailed routing, which ended with::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The kit's antenna deck, made stricter as the closing notes of the sign-off tool describe, was run
on the GDS of both routings below. It lists gates under its cumulative rule (Ant.b) on Metal4 and
above: 40 on the first GDS and 36 on the kept one. All but one of the kept run's lie just inside
the west edge of tile 0 (x = 81 to 96 um) or the east edge of tile 5 (x = 5,320 to 5,325 um), on
tile inputs that the top's wires in the end strips reach, and one at x = 506 um. The ratios in
the report were not analysed, so these stand as open.

Global and detailed route
-------------------------

Global routing had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          346799         32976            9.51%             0 /  0 /  0
   Metal3          633140        106023           16.75%             0 /  0 /  0
   Metal4          844530         22923            2.71%             0 /  0 /  0
   Metal5         1062620        144380           13.59%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2448316 um

Setup was met after the step's repair (worst slack 0.45 ns), and hold repair treated 170
endpoints. Detailed routing went from 6,023 violations after the first pass to 0 after the
seventh, and to 0 again after the second routing that followed antenna repair. Fill placed
234,616 cells.

.. list-table:: Run times, 6 threads
   :header-rows: 1

   * - step
     - first routing
     - kept routing
   * - clock tree stage
     - 49 s
     - 47 s
   * - global route with repair and antennas
     - 17 min 50 s
     - 3 min 6 s
   * - detailed route, both passes
     - 12 min 18 s
     - 6 min 54 s
   * - final report and GDS
     - 1 min 45 s
     - 1 min 33 s

The two routings ran the same global-route settings. Antenna repair took most of the first
one's global-route step, and why it ran so much longer there was not read.

Sign-off of timing and layout
-----------------------------

``signoff run signoff/xtc_top.toml --only timing,layout --out build/xtc_top/so_layout`` ran in
under 3 min, twice. Placement, routing, power, antenna, grid, macros, parasitics, corners, clocks,
constrained, exceptions, sdc and ir passed both times. Electrical and slack failed both times, and
the verdict is ``SIGNOFF FAIL``.

The first run failed slew on 2,353 pins, nearly all scan enables::

   fail slew/func/slow_1p08V_125C: 2353 pins over; worst u_beat_sequencer.skid[18]$_DFF_PN0_/SCE 70.5 ns (at most 2.507)

``scan_en`` reached 2,326 pins through one net, because the functional constraints hold it at 0 by
case analysis and repair leaves a constant net alone. Global routing had warned of it::

   [WARNING GRT-0281] Net scan_en has a large fanout of 2326 terminals.

``flow/xtc_top/clock.tcl`` now lifts the cases on ``scan_en`` and ``scan_mode`` for one
``repair_design`` after the tree and sets them again, which added 430 buffers in 7 nets. The tree,
routing and GDS were then made again, and that run is the one kept::

   fail slew/func/slow_1p08V_125C: 35 pins over; worst antenna_g_tile_5__u_tile_feed_code_1_/A 3.108 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 29 pins over; worst u_feeder.g_slice[5].code[1]$_DFF_PN0_/Q 484.6 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 13 pins over; worst clkbuf_0_u_feeder.g_slice[2].advance_clk/X 32 (at most 8)
   fail setup/func/slow_1p08V_125C: -0.37302 ns (at least 0), pix_in_valid to u_beat_sequencer.u_skid_gate.u_cell/GATE; 2 of 5741 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.099226 ns (at least 0), u_beat_sequencer.skid[184]$_DFF_PN0_/Q to u_feeder.pix_out_eol$_DFF_PN0_/SCD; 39 of 5737 endpoints miss
   fail output_hold/func/slow_1p08V_125C: -0.034967 ns (at least 0), g_tile[5].u_tile/scan_out[7] to scan_out[7]
   fail hold/func/fast_1p32V_m40C: -0.11633 ns (at least 0), u_feeder.g_slice[2].write_low[26]$_DFF_PN0_/Q to g_tile[2].u_row_sram.u_sram/A_DIN[26]; 62 of 5737 endpoints miss

.. list-table::
   :header-rows: 1

   * - figure
     - first routing
     - kept routing
   * - setup slack, slow (ns)
     - -0.001
     - -0.373
   * - hold slack, slow, typical, fast (ns)
     - -0.089, -0.072, -0.077
     - -0.099, -0.084, -0.116
   * - pins over slew, slow
     - 2,353
     - 35
   * - pins over capacitance, slow
     - 30
     - 29
   * - pins over fanout
     - 13
     - 13
   * - clock latency, slow (ns)
     - 2.957
     - 2.949
   * - clock skew (ns)
     - 0.829
     - 0.735
   * - port register skew (ns)
     - 0.459
     - 0.408
   * - clock slew (ps)
     - 134.6
     - 137.2
   * - router violations
     - 0
     - 0
   * - signal wire length (um)
     - 2,162,739
     - 2,195,535
   * - placed cells, cell area (um2)
     - 11,067, 262,823
     - 11,451, 265,049
   * - power (mW)
     - 116.8
     - 116.8 (tiles and SRAMs 92.8, clock 11.1)
   * - static IR drop
     - 0.108%
     - 0.110% (1.3 mV)

The worst setup path of the kept run ends on the enable of the sequencer's skid clock gate. The
input ``pix_in_valid`` enters at 3.5 ns after the registers' mean arrival, a ``sg13g2_nand2_1``
drives 163 fF (slew 1.59 ns), and a ``sg13g2_buf_1`` left by setup repair drives the 196 fF
enable net of the gate and its copies along the band (slew 1.24 ns). The gate sees the clock
0.55 ns before its registers do, which the gating check does not give back. Copying the gates by
column lengthened their enable nets, so these paths need the enable buffered to each copy, or the
enable registered earlier in the RTL. The remaining slew and capacitance misses sit on the feeder's
``code`` registers of slice 5, whose nets run to tile 5 and carry the diodes of ``antennas.tcl``.

The fanout misses are at the roots of gated trees (32 loads on the first buffer of the
``advance_clk`` trees of slices 2 and 3). The tile's tree, built with buffers every 100 um, had
none, and the cause at the top was not read.

Clock arrivals after extraction
-------------------------------

The tree was balanced on placement parasitics, which use the platform's clock wire resistance of
2.49 ohm/um. The long trunks are routed on Metal4 and Metal5 (0.63 and 0.68 ohm/um), so the
extracted arrivals came out earlier, and by different amounts for the tile pins and for the top's
registers. ``make xtc_top-clock CLOCK_SOURCE=6_final`` reads the flow's extracted parasitics of
the kept run:

.. list-table:: Slow corner (ns)
   :header-rows: 1

   * - group
     - placement estimate, mean
     - extracted, min
     - extracted, mean
     - extracted, max
   * - tile pins
     - 1.713
     - 1.079
     - 1.246
     - 1.381
   * - top registers
     - 3.380
     - 2.667
     - 3.006
     - 3.437
   * - SRAM pins
     - 3.128
     - 2.730
     - 2.840
     - 3.067
   * - ``cfg_clk`` registers
     - 3.310
     - 3.256
     - 3.273
     - 3.288
   * - tile registers
     - 3.208
     - 2.439
     - 2.741
     - 2.942

At the slow corner the report fails five targets: the tile pins spread over 0.301 ns, the top
registers' mean lies 0.265 ns and the ``cfg_clk`` registers' mean 0.532 ns behind the tile
registers, one SRAM pin comes 0.06 ns after the top registers' mean, and the hierarchy's skew is
0.997 ns. At the fast corner the ``cfg_clk`` mean (+0.333 ns) and the SRAM pins fail, and the rest
pass. The ``cfg_clk`` trunk is made of delay cells with short wires, so it hardly moved, while
everything that it was matched to came earlier. The group means of the first routing were within 15 ps of these, and its hierarchy skew was
1.058 ns.

Read again on the first routing, with the estimate's clock wires taken as Metal4 and then Metal5,
the tile pins' mean came to 1.499 and 1.262 ns and the top registers' mean to 3.135 and 2.735 ns,
against 1.235 and 3.009 ns extracted. Neither layer matches the extraction for both groups, and a
global-route estimate of the tree (1.723 ns at the tile pins) did not either. The tree needs to be
balanced against extracted arrivals, for example by a second pass on the routed top that trims the
trunk and the tile branches.

Not run or not checked
----------------------

The tree was not rebuilt against the extracted arrivals, so the clock targets and the hold misses
between the tiles and the top's registers stand. Not run: drc and lvs, equivalence, gate-level
simulation and a scan shift simulation of the routed top. The tile views are the ones that the routed tile wrote, and flat timing of the tile's inside
was not run.
