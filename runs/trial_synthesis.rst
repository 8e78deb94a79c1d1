Trial synthesis of the tile
===========================

The tile was synthesized at the slow corner (slow_1p08V_125C) for each allowed table size, with
Yosys ``synth -flatten``, ``dfflibmap`` and ``abc`` against the kit's Liberty, before scan
insertion. The counts leave out ABC's buffers.

.. list-table::
   :header-rows: 1

   * - SEGMENTS
     - cells
     - flops
     - clock gates
     - area (um2)
   * - 8
     - 13,375
     - 3,255
     - 16
     - 279,658
   * - 16
     - 15,494
     - 5,067
     - 22
     - 386,094
   * - 32
     - 21,877
     - 8,703
     - 37
     - 609,031

The first flow synthesis at ``SEGMENTS = 16`` (ABC_AREA script, buffers kept) gave 24,089 cells and
421,932 um2. The plan puts a tile at about 14,000 placed cells, and scan, the clock tree and
repairs only add to these counts, so ``SEGMENTS = 8`` comes nearest and was chosen. Table bits are
``228 * SEGMENTS`` a tile (1,824 at 8), and the rest of the flops are the pipeline (about 1,420).

An ideal-clock timing estimate of the same netlist at ``SEGMENTS = 16`` met 8.695 ns in every
stage, the tightest being the table read (1.78 ns of slack) and the first multiply step (2.56 ns).
