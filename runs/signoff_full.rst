Full sign-off from a clean checkout
===================================

``make signoff`` (``scripts/signoff.sh``, with ``SIGNOFF_RECORD=1``) was run in a fresh clone of
commit ``5e7c96e`` with an empty build folder. It built the tile to GDS and its three timing views,
the top to GDS through its ECO, ran ``signoff run`` on ``signoff/xtc_tile.toml`` and on
``signoff/xtc_top.toml``, and then every own check with the damaged inputs on which each must fail.
It used 8 threads for the flow and ``-j 8`` for ``signoff``. The rebuilt top netlist is identical to
the one of run ``xtc_top_closure`` (``eco4``), file for file.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - tile to GDS and views
     - built
     - 11 min 36 s
   * - top to GDS and ECO
     - built
     - 26 min 18 s
   * - ``signoff run signoff/xtc_tile.toml``
     - ``SIGNOFF PASS xtc_tile: 28 passed``
     - 8 min 50 s
   * - ``signoff run signoff/xtc_top.toml``
     - ``SIGNOFF PASS xtc_top: 30 passed``
     - 89 min 11 s, 83 min of it DRC
   * - own checks
     - ``signoff: 17 passed, 3 failed`` (see below)
     - about 30 min, beside the top's run

Tile
----

Every check passed, including DRC, LVS, equivalence, gate-level simulation, crossings and
mutants. Setup slack is +0.011 ns at the slow corner and hold +0.025 ns at the fast corner, the
same as in run ``xtc_tile_signoff``. Power rose from 13.2 to 13.7 mW because the bench now drives
noise on the pixel inputs while they are not valid, and the run table took the new figure.

Top
---

The whole top run gave::

   SIGNOFF PASS xtc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup slack is +0.311 ns at the slow corner and hold +0.056 ns at the fast corner, in both modes,
with the tile's views. Slew, capacitance, fan-out, port buffers and clock slew are clean, DRC with
the kit's extra rules and LVS pass, and ``levels`` found the tile's passing run on the same GDS and
RTL. The kit's extra DRC rules ran for 83 minutes on one thread for their longest deck, so the
configuration sets ``patience = 3``. Static IR drop is 0.087%. Power is 119.2 mW, of which
the tiles and SRAMs take 95.8 mW; the bench's noise raised it from 116.2 mW. ``record`` wrote the top's figures to
the run table for the first time.


Surviving mutants
-----------------

The mutants check passed at both levels. The top's earlier whole run named five survivors, and
the bench then gained noise on the pixel inputs whenever they are not valid and 60 short rows
with stalls. None of the five is killed by that or by any legal stimulus found. A side-by-side run
of the clean and the five mutated tops over 600,000 cycles of legal traffic (three seeds, with
COEF_DATA loads, cut and short rows, gaps, stalls, back-pressure, noise, AXI traffic and resets at
their minimum lengths) showed no output difference, while each mutation changed its own signal in
4 to 198,500 cycles. The reasons:

- ``head_load`` with ``accept`` or ``skid_valid`` stuck at 1: the head register then also loads
  while ``head_valid`` stays low. Nothing reads it then except a drain advance, which carries the
  beat as a bubble or as the row-end flag of a last beat, where ``seq_last`` already sets it.
- ``head_valid`` without reset: it clears at the first clock edge of the synchronized core reset,
  which lasts at least 8 edges.
- ``coef_start`` inverted in ``xtc_config``: the register then holds the write data from the cycle
  before the handshake, which AXI4-Lite keeps stable while ``axi_wvalid`` is high (interface
  description, Transaction rules). A control run with data changing under ``axi_wvalid``, which
  the protocol forbids, did show differences.
- ``error_s8[1]`` stuck at 0: bits 4 to 0 of ``error_s8`` cannot carry into bit 5 of the rounded
  sum, so they never reach the output.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock, tile (``xtc_tile-clock``)
     - insertion 1.561 ns, skew 0.202 ns slow; 0.704 ns, 0.100 ns fast
   * - clock, top (``xtc_top-clock``)
     - every target met at both corners (see run ``xtc_top_closure``)
   * - floorplan, tile and top (``check_final``)
     - tile 56.0% of its core (at most 58%), pins, layers and chains met; top 56.8%
   * - scan flush (``scan-flush``)
     - 21,802 flops on 9 chains, each exactly once; every chain flushed clean in Verilator (two
       state) and Icarus (four state)
   * - reset (``reset-sim``)
     - 12 control outputs known in all 124 samples, synthesized and final netlists
   * - TopMetal2 spacing (``check-topmetal2``)
     - no line wider than 5 um, so no pair to judge (straps are 4 um)
   * - flat timing (``flat-timing``)
     - met at every corner and mode: setup +0.284 ns slow, hold +0.056 ns fast, no violating
       endpoint
   * - tile views against flat (``flat-compare``)
     - miss at slow (603 of 1,238 pins over 150 ps, largest -0.557 ns) and typical (164 pins,
       -0.284 ns); fast within 150 ps at every pin
   * - strict antenna deck (``antenna-strict``)
     - miss: 9 gate inputs inside tile 0 over a ratio of 220, worst 548.8, on Metal4 wires of the
       top's west strip
   * - failing cases
     - every damaged input failed its check (reset, flat compare, TopMetal2, antenna, floorplan,
       scan with a swapped scan input) except one: with the scan enable of the middle top flop
       of chain 3 left open, the four-state flush failed chain 3 (33 of 33 bits unknown), but the
       two-state flush passed it, and the case asks both to fail (miss)

The misses stand in ``signoff/pending``. Figures of the flat runs and the view comparison are in
run ``flat_timing``.
