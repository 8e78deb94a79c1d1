Tile clock tree
===============

The tree was built with ``make xtc_tile-cts`` on the placed tile of the placement record, with
``CTS_CLUSTER_SIZE = 8`` and ``CTS_BUF_DISTANCE = 100``. Every register sits behind one of the 16
clock gates, so the root net ``clk`` has 16 sinks and each gate drives a tree of its own (72 to 271
registers). The tree builder chose ``sg13g2_buf_16`` for every level and added 691 of them, with
188 dummy loads. Timing below is at slow_1p08V_125C with placement parasitics, 5% OCV and 0.261 ns
of setup uncertainty, after the functional constraints were read again with the tree built, so
that port budgets count from the registers' mean clock arrival. The stage takes one minute on
8 threads.

Insertion delay and skew
------------------------

``make xtc_tile-clock`` runs ``scripts/clock_report.tcl`` once for each corner. It reads the late
rising arrival, derates included, at every register clock pin (3,255 of them), and fails when the
latest is over 2.7 ns or the spread over 0.4 ns (``flow/xtc_tile/clock_targets.tcl``).

.. list-table::
   :header-rows: 1

   * - corner
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - slow_1p08V_125C
     - 1.448
     - 1.590
     - 1.675
     - 0.227
   * - fast_1p32V_m40C
     - 0.673
     - 0.748
     - 0.804
     - 0.131

The gated branches agree within 0.11 ns at the slow corner (branch means 1.535 to 1.647 ns). Most
of the spread lies inside the lanes' front branches, whose earliest registers are 0.13 to 0.15 ns
ahead of their branch's mean. ``report_clock_skew`` reads 0.52 ns of setup skew on the same tree, because it adds the
0.261 ns uncertainty and the derates on both sides to the spread.

The script was run once with a limit below the measured skew, and failed as it should::

   $ CLOCK_SKEW_LIMIT=0.2 make xtc_tile-clock
   PASS insertion: min 1.448, mean 1.590, max 1.675 ns, at most 2.700 ns
   FAIL skew: 0.227 ns, at most 0.200 ns
   Clock report: slow failed
   make: *** [flow/common.mk:24: xtc_tile-clock] Error 2

Rebuffer strings
----------------

With the first hook the tree stage ended at -0.39 ns. Read again in a session with the slow
corner alone, the worst path runs through a string of 23 rebuffer cells::

   Startpoint: east_lat_in[1] (input port clocked by clk)
   Endpoint: g_lane[2].u_lane.sum_s6[2]$_DFF_PN0_
        0.154    6.967 ^ _23468_/Y (sg13g2_a21oi_1)
        0.165    7.132 ^ rebuffer6308/X (sg13g2_buf_1)
        ...          (21 more sg13g2_buf_1 rebuffer cells)
        0.104    9.571 ^ rebuffer6286/X (sg13g2_buf_1)
        0.165    9.864 ^ _23568_/X (sg13g2_xor2_1)
                -0.380   slack (VIOLATED)

Setup repair had left 74 rebuffer cells, 72 of them in eight strings of 2 to 23 cells, all within
20 um of each other on side branches of lane 2's lateral add. Right after repair the worst slack was
-0.017 ns. Legalization then spread each string and the side branch became the worst path.

``flow/xtc_tile/clock.tcl`` now repairs setup, removes every string of two or more rebuffer cells
by name, legalizes, and recovers the loss by sizing and pin swaps alone (from -0.103 to +0.005 ns,
10 swaps). It then repairs hold with both corners loaded (79 delay cells) and legalizes again. A
repair without buffering from the start stopped at -0.08 ns.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - rebuffer cells in strings
   * - repair, legalize (first hook)
     - -0.39
     - -2.24
     - 0.03
     - 72
   * - repair without buffering
     - -0.08
     - -0.23
     - 0.03
     - 0
   * - repair, strings removed, sizing repair (kept)
     - 0.00
     - 0.00
     - 0.03
     - 0

The report that the tree stage writes itself (``4_cts_final.rpt``, -1.31 ns) comes before the
hook. It still counts the port budgets from the clock port, so it is not a measure of this stage.

Not judged here: clock power. The tree is all ``sg13g2_buf_16``, and the clock takes 6.1 mW of the
tile's 13.2 mW in the routed sign-off run.
