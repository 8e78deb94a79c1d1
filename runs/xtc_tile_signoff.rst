Tile sign-off
=============

``signoff run signoff/xtc_tile.toml -j 8 --record`` was run on the routed tile of the routing
record, from the RTL and flow of this commit, and gave::

   SIGNOFF PASS xtc_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

It took 7 min 34 s on 8 cores. Its figures went to ``signoff.csv`` beside this file.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.011 ns
   * - hold slack, fast corner
     - +0.025 ns
   * - synthesized cells
     - 18,481
   * - cell area
     - 394,180 um2 on a 704,490 um2 core (56.0%)
   * - signal wire length
     - 765,920 um
   * - power, workload run
     - 13.2 mW
   * - timed endpoints
     - 23,037

First run
---------

The first whole run, on the same layout, failed three checks::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": scan_mode
   fail sync/rst_n: the design's JSON says "sync": true, but rst_n resets registers only asynchronously
   fail synth/test=workload: fails from seed3, ones: BENCH FAIL cycle 1: output beat with no
        accepted beat to match it

The tile keeps the plan's ``scan_mode`` pin, which it does not read, so the configuration now
allows it with that reason. The tile's flops take ``rst_n`` on their asynchronous pins, so its
design file now says so. The gate-level runs start from random and all-ones states, and the
bench judged ``pix_out_valid`` in the first cycle, before the synchronized reset had reached the
core's flops. The bench now judges nothing until ``rst_n`` has been low for four edges. The
``record`` check failed only because no figures had been recorded yet.

Not covered by this run: the top level, flat timing through the hierarchy, the tile's Liberty
against flat timing, a scan shift simulation and the four-state reset simulation.
