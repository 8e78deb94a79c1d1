Release 1.1 outline: placement, global route and routing
========================================================

Run ``outline_1_1``: the top rebuilt from its floorplan on the release 1.1 plan (specification,
Floorplan; design review DR15 to DR18) with ``make xtc_top-place``, ``make xtc_top-cts``, the
flow's global route (``do-5_1_grt``), and then ``make xtc_top-eco``, all on 8 threads, the tile
and its views as in release 1.0.1. The figures of release 1.0 come from the same steps of run
``release_1_0_1``, whose layout equals run ``release_1_0``'s.

Outline
-------

``flow/xtc_top/geometry.tcl`` derives every place from the loaded tile and SRAM abstracts:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - die
     - 5212.32 x 1803.06 um, 9,398,126 um2
     - 5212.32 x 1508.22 um, 7,861,325 um2 (16.4% less)
   * - notch
     - x 0 to 1042.56 um, y from 1202.04 um, 20 um over SRAMs 0 and 1
     - x 0 to 1042.56 um, y from 1005.48 um (n = 133), 15.12 um over the band
   * - SRAMs
     - one row over the band, each centred on its tile
     - row A on the band: SRAMs 1 to 5 at x = 1112.64, 1917.12, 2721.60, 3526.08, 4335.36 um;
       row B: SRAM 0 at (1112.64, 1304.10) um
   * - column beside the notch
     - none
     - 70.08 um, free of macros
   * - channel between rows A and B
     - none
     - 122.40 um high over SRAM 1
   * - pixel pins, west and east
     - 840.30 to 1181.70 um
     - 650.36 to 990.36 um (193 pins at 1.68 um)
   * - AXI4-Lite pins
     - north edge over the first SRAM gap east of the notch
     - north edge 20 to 320 um east of SRAM 0

The first floorplan stopped in the power grid (PDN-0179): the 24.80 um between SRAMs 4 and 5
left 4.8 um of rows between the two 10 um halos, and no TopMetal1 strap crossed them. Row pieces
narrower than 20 um are now dropped (``flow/xtc_top/tapcell.tcl``, 57 rows).

Placement
---------

.. image:: outline_place.png
   :width: 700

.. image:: outline_place_west.png
   :width: 700

The second picture shows x from 0 to 2300 um and y from 600 um to the north edge: the notch
(hatched red), SRAM 0 over SRAM 1, the channel's cells between them, the column west of SRAM 1,
the band, and the pixel pins on the west edge. The configuration block and the coefficient loader
gathered under the AXI4-Lite pins in row B (top, right of SRAM 0 in the first picture).

Placement took 3.5 minutes. After the flow's repair along the routes the worst setup slack was
+1.193 ns at the slow corner (placement parasitics, ideal clocks), TNS 0. The top's cells fill
8.91% of the core less the macros and the notch (2,182,138 um2) at placement.

SRAM paths
----------

``make sram-paths`` reports the worst slack into each SRAM's address and enables, into its write
data, and from its read data. Setup is at the slow corner, hold at the fast corner. SRAM 0 is
``g_tile[0]``. At placement the clocks are ideal; at global route they are propagated through the
built tree; the routed figures use sign-off's extraction of the routed top after its ECO.

.. list-table::
   :header-rows: 1

   * - SRAM 0 (ns)
     - address and enables, setup
     - write data, setup
     - read data, setup
     - address, hold
     - write data, hold
   * - release 1.0, placement
     - 4.350
     - 8.231
     - 1.330
     - 0.162
     - -0.273 (ideal clocks, before hold repair)
   * - release 1.1, placement
     - 3.917
     - 7.801
     - 1.322
     - 0.538
     - -0.281 (ideal clocks, before hold repair)
   * - release 1.0, global route
     - 3.475
     - 7.165
     - 1.109
     - 0.390
     - 0.060
   * - release 1.1, global route
     - 3.301
     - 7.010
     - 1.372
     - 0.353
     - 0.059
   * - release 1.1, first routed top, extracted
     - 3.421
     - 6.879
     - 1.358
     - 0.364
     - 0.083
   * - release 1.1, third routed top (the release's layout), extracted
     - 3.415
     - 6.825
     - 1.260
     - 0.410
     - 0.085

The address and enables, driven without a register from the band's east end, lose 0.43 ns at
placement against release 1.0 and keep 3.1 ns or more at every step. The read path, which binds at
every SRAM, keeps its slack, since the read stays beside the SRAM. Across the six SRAMs the worst
read slack at global route is 1.065 ns (SRAM 2), against 0.954 ns in release 1.0.

Clock at the tile pins
----------------------

After the tree, on placement parasitics at the slow corner, the six tile clock pins were reached
at 1.101 to 1.255 ns (mean 1.181 ns), against 1.240 to 1.427 ns (mean 1.291 ns) in release 1.0.
The SRAM clock pins came at 2.395 to 2.613 ns, the top's registers at a mean of 2.735 ns and the
``cfg_clk`` registers at 2.691 ns. On the routed and extracted top (``make xtc_top-clock
CLOCK_SOURCE=6_final``, before the ECO's limit step) the latest tile pin was at 1.283 ns with a
spread of 0.084 ns (release 1.0: 1.396 ns and 0.122 ns), and the hierarchy's insertion and skew
were 2.912 ns and 0.443 ns at the slow corner (release 1.0: 3.080 ns and 0.576 ns).

Global route and congestion
---------------------------

Global routing ended with no overflow on any layer after 17 of its 30 extra iterations (release
1.0's needed extra iterations too and also ended at none):

.. list-table::
   :header-rows: 1

   * - layer
     - resource
     - demand
     - usage
   * - Metal2
     - 200,801
     - 34,455
     - 17.16%
   * - Metal3
     - 365,348
     - 109,312
     - 29.92%
   * - Metal4
     - 490,829
     - 39,312
     - 8.01%
   * - Metal5
     - 614,279
     - 146,260
     - 23.81%
   * - total
     - 1,671,257
     - 329,339
     - 19.71% (release 1.0: 10.87% of 2,686,909)

.. image:: outline_congestion.png
   :width: 700

``make congestion-map`` dumps OpenROAD's routing congestion heat map (the larger of a gcell's
horizontal and vertical usage over capacity, in %) and draws it, macros and the notch in grey and
the plan's regions outlined in white. Capacity there is after the flow's layer adjustments and the
supply straps, so an empty gcell reads about 50%:

.. list-table::
   :header-rows: 1

   * - region
     - free gcells
     - largest
     - mean
   * - band
     - 15,141
     - 100.0%
     - 80.1% (release 1.0: 79.6%)
   * - column beside the notch
     - 260
     - 100.0%
     - 93.0%
   * - channel between rows A and B
     - 1,836
     - 91.2%
     - 59.5%
   * - west strip beside tile 0
     - 450
     - 100.0%
     - 75.5%
   * - free core
     - 44,577
     - 100.0%
     - 63.6%

The column is the fullest region: SRAM 0's wires fill it, as the plan gave it about 70 um for
about 110 wires, and it stays within capacity. The band reads as in release 1.0.

Detailed routing
----------------

Detailed routing of the first top took 21.4 minutes against 6.1 in release 1.0: one worker of its
fourth pass ran alone for about 14 minutes before the violations fell from 27 to 2, and the pass
after it ended at none. On the second top (the clock changes below) the same pass held one worker
for about 45 minutes, and routing took 53.4 minutes, again ending at none. A separate run of the
router's first four passes on that top's global route (4 threads, the same violation counts, 6,632,
725, 502 and 32, as on 8) wrote the 32 violations left for that pass: all are Metal3 spacing at
the west pins ``pix_in_data[104]`` to ``pix_in_data[117]`` (y = 833 to 855 um), within 1 um of the
die edge, where the pins below the band's lower edge (840.30 um) turn north into the west strip
and those above it run straight east into the band. The west strip's gcells reach 100% in the
congestion map. The pins keep the plan's 1.68 um pitch, so the slow pass stands; it costs time,
not violations.

Electrical limits after routing
-------------------------------

Sign-off on the first routed top (``--only`` without DRC) passed slack in both modes at every
corner, but failed electrical: one 1x NAND gate in the band, ``_2290_``, drove a bit of SRAM 0's
write data to an inverter in the channel, and the router took the net round SRAM 1: 323.7 fF
against the gate's 300 fF limit, and 3.127 ns edges at the inverter against 2.507 ns. The flow's
final report showed the same three pins over the slew limit. Repair at global route had not
foreseen the detour. The ECO now reads the limit report at the slow corner and gives each gate
that drives such a net the next drive strength of the same gate, in place (``flow/xtc_top/eco.tcl``);
on that top it upsized ``_2290_`` to ``sg13g2_nand2_2``.

Power
-----

The same sign-off read 104.547 mW on the workload, over the goal of 104.3 mW (release 1.0.1:
103.514 mW). Sign-off's power of each instance, summed by name, gave the rise: the tree builder's
delay buffers (all ``sg13g2_buf_16``) +0.661 mW (112 against 76), repair buffers on long wires
+0.466 mW (336 against 223), the flow's clock split and lift buffers +0.235 mW, less 0.489 mW of
clock tree buffers; switching power rose by 0.742 mW with 10.8% more wire (2,331 mm against
2,105 mm). Two parts of the top's tree were then rebuilt (``flow/xtc_top/clock.tcl``):

- The tree builder delays the whole register tree behind a chain of 19 ``sg13g2_buf_16`` from the
  ``clk`` pin, each driving only the next, which took 0.377 mW. It is now 15 ``sg13g2_buf_2``,
  2.118 ns against 2.183 ns at placement, within one stage below. Every top register is behind
  it, so their skew does not change.
- The 34 buffers that split clock nets over a fanout of eight were ``sg13g2_buf_16`` (0.694 mW).
  With ``sg13g2_buf_4`` the top's registers came 0.12 ns later on average and up to 0.25 ns
  (``cfg_clk`` 0.24 ns), too far from the tile registers; with ``sg13g2_buf_8`` they came
  0.03 ns later on average (``cfg_clk`` 0.07 ns), which the flow keeps.

The second routed top then read 104.13 mW on the same sign-off.

Hold after the ECO
------------------

The same sign-off of the second top failed hold at the fast corner by 3.8 ps on one path,
``u_beat_sequencer.next_index[8]`` to ``u_beat_sequencer.skid[12]``, in both modes; the flow's own
final report found it at -0.01 ns. The ECO had given every hold path 0.08 ns or more on its
estimates, but it had moved the launching leaf buffer ``clkbuf_4_12__f_clk_regs`` to its registers,
and its nets were timed on global-route estimates. The ECO now extracts its routed database as
the final report does, repairs hold again to a margin of 0.03 ns and routes what changed.

The third top
-------------

With the clock changes and the ECO's second hold round, the third routed top was signed off in
the working tree without DRC (every other check of the top passed) and its own checks run
(``make xtc_top-clock CLOCK_SOURCE=6_final``, ``xtc_top-check``, ``xtc_top-check_final``,
``scan-flush``, ``reset-sim``, ``check-topmetal2``, ``count-diodes``, ``congestion-map``,
``sram-paths``, all passed). Its DRC ran apart (``signoff run --only drc``, the kit's deck with
its extra rules, 2,498 s) and passed, as the first top's had (2,520 s). It is the layout that the
release run rebuilds from a clean checkout; the release record gives that run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - first routed top
     - third routed top
   * - power on the workload
     - 104.547 mW
     - 104.128 mW (clock 10.866 mW)
   * - setup, hold (top, Liberty views of the tile)
     - +0.141 ns, +0.041 ns
     - +0.445 ns, +0.051 ns
   * - wire length
     - 2,331 mm
     - 2,297 mm
   * - latest tile clock pin and spread (slow)
     - 1.283 ns, 0.084 ns
     - 1.336 ns, 0.103 ns
   * - hierarchy insertion and skew (slow)
     - 2.912 ns, 0.443 ns
     - 2.989 ns, 0.549 ns
   * - hierarchy insertion and skew (fast)
     - 1.414 ns, 0.285 ns
     - 1.458 ns, 0.417 ns
   * - static drop at the strap ends, VDD and VSS
     - not run
     - 1.274% and 1.285% (15.3 and 15.4 mV, tile 3)
   * - diodes in the top
     - not counted
     - 732 (556 beside gates that tiles drive, 176 from antenna repair)
   * - top cells over the core less macros and notch
     - 11.93%
     - 11.88%

The congestion map of the third top's global route read as the first's: band 79.6% mean, column
93.4%, channel 59.4% (at most 88.9%), west strip 75.7%, no overflow.
