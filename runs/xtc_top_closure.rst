Closing the top: parasitics, clock groups, scan order and the ECO stage
========================================================================

The first routing of the top (run ``xtc_top_route``) failed sign-off of timing and layout. This
record follows the runs that closed it. Each row of the table is one routing or one ECO on it,
judged by ``signoff run signoff/xtc_top.toml --only timing,layout`` and by the clock script
(``make xtc_top-clock CLOCK_SOURCE=6_final``). All runs used 8 threads for the flow.

.. list-table::
   :header-rows: 1
   :widths: 14 34 9 9 18 16

   * - run
     - change
     - setup (ns)
     - hold (ns)
     - electrical misses
     - clock script (slow)
   * - ``r1``
     - first routing (``xtc_top_route``)
     - -0.373
     - -0.116
     - 35 slew, 29 load, 13 fan-out
     - skew 0.997 ns, 5 targets missed
   * - ``r2``
     - skid gate enable, fitted layer RC, fan-out split
     - +0.145
     - +0.005
     - 3 slew, 29 load, 8 port buffers, clock slew 154 ps
     - all met, skew 0.738 ns
   * - ``eco1``
     - ECO on ``r2`` with slew, load and setup repair
     - -0.091
     - +0.030
     - 15 slew, 24 load
     - not read
   * - ``r3``
     - chains after the tiles, repair margins, tile input edge limits
     - +0.322
     - -0.023
     - 7 port buffers
     - tile pins 0.296 ns apart
   * - ``eco3``
     - ECO on ``r3``: port buffers, tile pin buffers, hold
     - +0.311
     - +0.053
     - none
     - tile pins 0.273 ns apart
   * - ``eco4``
     - ECO on ``r3`` with chain lengths from the stage delay
     - +0.311
     - +0.056
     - none
     - all met, skew 0.412 ns

Parasitic estimates
-------------------

The clock groups of ``r1`` balanced on placement parasitics and came apart once extracted: the
tile clock pins arrived 0.47 ns earlier than the tree stage had estimated, the top's registers
0.37 ns earlier and the ``cfg_clk`` registers, behind delay cells, only 0.04 ns earlier. Extraction
also put up to 484 fF on flops that repair had passed at global route. A least-squares fit of the
extracted capacitance and resistance of the 1,498 nets longer than 300 um against their routed
length on each layer gave::

   C {'Metal2': '9.54e-05', 'Metal3': '0.0001635', 'Metal4': '0.0001184', 'Metal5': '0.0002119'}
   R {'Metal2': '0.4794', 'Metal3': '0.423', 'Metal4': '0.4565', 'Metal5': '0.4937'}

in pF and ohm a micron. Metal5 carries the east-west buses side by side, and its 0.21 fF/um is
2.5 times the platform's 0.086. ``flow/xtc_top/load.tcl`` now sets these values, with the slow
corner's factor of 1.12 on capacitance (Metal2 rounded up to 0.12 fF/um). On ``r1``'s tree, a
clock wire estimate of 0.47 ohm and 0.18 fF a micron put the tile pins at a mean of 1.462 ns against
1.299 ns extracted, where the platform's 2.49 ohm and 0.145 fF had put them at 1.713 ns. The flow
takes 0.40 ohm and 0.16 fF for clock wires.

Skid gate enable
----------------

``r1``'s worst setup path ran from ``pix_in_valid`` into the enable of the skid register's clock
gate, which gate cloning had copied into six tile columns::

   pix_in_valid (in) ... rebuffer6825/X (sg13g2_buf_1) ... u_beat_sequencer.u_skid_gate.u_cell/GATE
   -0.3730   slack (VIOLATED)

The gate's clock arrives 0.8 ns ahead of the registers, and the input budget counts from the
registers. The skid now loads whenever ``pix_in_ready`` is high and the head is held, which needs
no input; ``skid_valid`` still follows the handshake (specification, RTL freeze).

ECO repairs without extraction
------------------------------

``eco1`` repaired slew, load and setup on the extracted ``r2``. The ECO reads the final SPEF, so
every net that repair creates has no parasitics (``EST-0027``), and repair judged new long nets by
their pins alone. A new buffer then drove 689 fF (``wire6400``), and setup fell to -0.091 ns. The
ECO now repairs hold alone, whose buffers sit beside their loads, and slew and load are met in the
route stage with margins of 30% on capacitance and 40% on slew.

Scan order and port buffers
---------------------------

Sign-off's ``equiv`` and ``rtl`` compared tile 0's scan inputs with the RTL, where they come from
``scan_in``; ``r2`` put the top's flops ahead of tile 0. From ``r3`` on, each core chain runs
through tiles 0 to 5 first and then through the top's flops, out west and back east to
``scan_out``, and both checks pass. The chains then end on a flop, and ``port_buffers`` asked for
a buffer at seven scan outputs, which the ECO adds.

Tile clock pins
---------------

``r3`` reached the tile clock pins between 1.074 and 1.370 ns at the slow corner, 0.296 ns apart,
because their nets run from 0.8 to 5 mm along the band. The ECO adds ``sg13g2_buf_8`` chains at
the early pins. ``eco3`` measured each stage against the SPEF as it went, but the new nets had no
parasitics, so the stages looked short and tile 5 took three: it ended at 1.642 ns. Routed chains
showed 0.2 ns for the first stage and 0.13 ns for each further one, and ``eco4`` sizes the chains
from 0.125 ns a stage::

   ECO: g_tile[3].u_tile/clk at 1.077 ns, 2 buffers toward 1.319 ns
   ECO: g_tile[5].u_tile/clk at 1.070 ns, 2 buffers toward 1.319 ns

Clock groups of ``eco4``, extracted, from the clock script:

.. list-table::
   :header-rows: 1

   * - group
     - slow: min, mean, max (ns)
     - fast: min, mean, max (ns)
   * - tile clock pins
     - 1.280, 1.386, 1.454
     - 0.650, 0.679, 0.725
   * - tile registers (pin plus the tile's own)
     - 2.640, 2.881, 3.015
     - 1.254, 1.348, 1.429
   * - top registers
     - 2.603, 2.776, 3.006
     - 1.165, 1.280, 1.384
   * - ``cfg_clk`` registers
     - 2.709, 2.715, 2.722
     - 1.340, 1.348, 1.354
   * - SRAM clock pins
     - 2.443, 2.557, 2.687
     - 1.112, 1.171, 1.233

Every target of the specification's Clock trees section is met at both corners: hierarchy
insertion 3.015 ns (at most 4.6), hierarchy skew 0.412 ns slow and 0.264 ns fast (at most 0.8),
tile pins 0.174 ns apart (at most 0.2), the top's and the ``cfg_clk`` registers within 0.2 ns of
the tile registers, and the SRAM clocks 0.09 to 0.33 ns ahead of the top's registers.

SRAM hold
---------

The SRAM input hold of 0.6 to 1.2 ns at the slow corner is met by the early SRAM clocks and the
hold buffers. The worst SRAM paths in ``eco4``'s sign-off hold reports:

.. list-table::
   :header-rows: 1

   * - corner
     - path
     - hold slack (ns)
   * - slow
     - ``u_feeder.g_slice[1].write_high[29]`` to ``g_tile[1].u_row_sram.u_sram``
     - +0.130
   * - slow
     - ``u_feeder.g_slice[4].write_low[2]`` to ``g_tile[4].u_row_sram.u_sram``
     - +0.137
   * - fast
     - ``u_feeder.g_slice[1].write_high[29]`` to ``g_tile[1].u_row_sram.u_sram``
     - +0.056
   * - fast
     - ``u_feeder.g_slice[2].write_high[8]`` to ``g_tile[2].u_row_sram.u_sram``
     - +0.059

Not checked here
----------------

These runs judged timing and layout only. DRC, LVS, equivalence, crossings and the rest ran in
the whole sign-off runs (see the run table).
