Release 1.2.2: the reset assertion timed through the clear arcs
================================================================

Every flop of the design is cleared asynchronously by its domain's synchronized reset, so a reset's
assertion reaches the other domain through the flops' clear arcs (RESET_B to Q). OpenSTA times
those arcs only with ``sta_preset_clear_arcs_enabled`` set, and no constraint set it before this
release, so the specification's claim that no flop launching into the other domain changes inside
its setup window at a reset's assertion (Resets) was checked by nothing.

Release 1.2.2 (commit ``0a14378``) sets the variable in ``func`` in
``constraints/xtc_tile_clear_arcs.sdc`` and ``constraints/xtc_top_clear_arcs.sdc``, which sign-off
(both levels), flat timing and the hand-off read after each level's ``func`` SDC. The flow's own
constraints are unchanged, so the tile and release 1.1.1's top are built as before. The release
1.2 ECO (``flow/xtc_top/coef_crc.tcl``) now also gives the flops of ``pix_in_ready`` and
``pix_out_valid`` a core reset branch of their own.

Paths that the variable brings in
---------------------------------

Release 1.2.1's design was rebuilt from its commit in a scratch build (8 threads) and timed with
the clear arcs and no exception, with the tile's views and sign-off's extraction (run
``clear_arcs_probe``). Worst setup slack through clear arcs by launch and end, in ns:

.. list-table::
   :header-rows: 1

   * - paths
     - slow
     - typical
     - fast
   * - core reset into ``cfg_clk`` registers
     - +0.776
     - +3.813
     - +5.359
   * - core reset into ``clk`` registers (169 violating endpoints at slow)
     - -3.441
     - +1.614
     - +4.290
   * - core reset into ``pix_out_data`` (179), ``pix_out_eol``, ``pix_out_sof``
     - -3.235, -0.995, +0.541
     - -0.337, +1.100, +2.026
     - +1.225, +2.171, +2.788
   * - core reset into ``pix_out_valid``, ``pix_in_ready``
     - -1.831, -0.650
     - +0.576, +1.317
     - +1.841, +2.343
   * - core reset into the scan outputs (7)
     - -2.621
     - +0.182
     - +1.635
   * - core reset into the row memories: ``A_ADDR`` (18), ``A_MEN`` (5), ``A_WEN`` (3), ``A_REN`` (3)
     - -2.347, -1.098, -0.986, -0.698
     - +2.062, +2.921, +2.904, +3.063
     - +4.476, +4.997, +4.965, +5.103

Hold was met for every kind at every corner (least +0.481 ns, configuration reset into
``cfg_clk`` at the fast corner). The core reset reaches its flops behind the scan bypass mux,
whose output drives 337 fF (0.99 ns at slow), over a tree that is 12 buffers deep on the way to
``pix_out_data[60]``, most of them ``sg13g2_buf_1``. The latest flop, ``u_feeder.g_slice[5].collect[24]``, is cleared 6.4 ns after
the synchronizer's clock edge. Recovery is met with that, and so is the crossing into ``cfg_clk``,
but nothing that ends at a port budget.

What was done
-------------

- Inside each reset's own domain, a path through a clear arc ends at a flop that the same reset
  clears before the next edge and holds clear for at least 8 cycles, so the value it brings is
  never taken: false paths into the domain's flops, the tiles and the clock gates. Flat timing
  now checks the premise (``flat-reset-assertion``): the latest assertion at any ``RESET_B`` of
  a clock's flops against one period plus the earliest clock arrival at those flops.
  ``make test-flat-assertion`` is its failing case.
- The row memories may take a wrong access in the cycle after the assertion. Their contents are
  not reset, and after a core reset no row reads a word before a first row has written it: false
  paths into ``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR`` and ``A_DIN``. ``make sram-scramble``
  (``scripts/sram_reset_scramble.py``, written by a helper) runs two copies of the top in
  Verilator and overwrites every word and output register of copy B's six memories at the first,
  a middle and the last edge of an 8-cycle ``rst_n`` inside a row with history, then reloads the
  tables and runs eight rows. No top output differed in 70,623 compared edges, with 3,840 memory
  reads after the reset and none of a scrambled word. Its case (``make test-sram-scramble``)
  scrambles between two rows of a frame with history valid and must see the outputs differ:
  9,988 of 24,033 edges did.
- ``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` carry no meaning while ``pix_out_valid``
  is low, and the scan outputs carry nothing in ``func``: false paths into them.
- ``pix_out_valid`` and ``pix_in_ready`` must meet, since a port accepts nothing while the logic
  behind it is in reset. The ECO gives their flops (``u_feeder.output_busy`` and
  ``u_beat_sequencer.pix_in_ready``) the core reset from a copy of the scan bypass mux beside
  the first (``core_reset_ports_mux``, with the same inputs) and one ``sg13g2_buf_8`` halfway to
  the flops (``core_reset_ports_buf``). On the rebuilt ECO (run ``reset_branch_probe``, same
  scratch build) they met by +1.021 and +1.706 ns at slow, and sign-off's timing of the top
  passed (setup +0.405 ns, hold +0.030 ns; frozen, equiv, rtl, crossings and the ECO's goals
  passed too).

The hand-off and ``compare-handoff-sdc`` now take every SDC file of a mode. The hand-off SDC of
``func`` carries the variable's line, ``scripts/port_slacks.tcl`` also writes the worst setup and
hold slack through clear arcs of each pair of clocks, and ``test-compare-handoff-sdc`` has a case
without the line, which must fail.

Sign-off
--------

Two runs of one ``make signoff`` with ``SIGNOFF_RECORD=1 SIGNOFF_RELEASE=1`` were made of
``0a14378``, each in a fresh clone with an empty build folder and 8 threads. The second was
started with ``SIGNOFF_HANDOFF_ACCEPT_FAIL="xtc_tile:mutants xtc_top:levels"`` as soon as the
first one's plain tile run had failed on sign-off's proof of mutant 29, and the first was then
stopped after its top's plain run, to leave the machine to the second.

.. list-table::
   :header-rows: 1

   * - run
     - ``release_1_2_2``
     - ``release_1_2_2b``
   * - time
     - 00:10 to 01:57, stopped after the top's plain run
     - 01:16 to 03:21, 125 min
   * - tile, plain
     - ``SIGNOFF FAIL xtc_tile: 27 passed; failed: mutants``
     - ``SIGNOFF PASS xtc_tile: 28 passed``
   * - proofs of mutants 15 and 29
     - 9.80 s, undecided
     - 6.79 s, 7.58 s
   * - tile, ``--release``
     - ``SIGNOFF PASS xtc_tile: 29 passed``
     - ``SIGNOFF PASS xtc_tile: 29 passed``
   * - proofs of mutants 15 and 29
     - 8.44 s, 8.21 s
     - 6.92 s, 8.80 s
   * - top (``signoff/xtc_top_coef_crc.toml``), plain
     - ``SIGNOFF FAIL xtc_top: 30 passed; failed: levels``
     - ``SIGNOFF PASS xtc_top: 31 passed``
   * - top, ``--release``
     - not run
     - ``SIGNOFF FAIL xtc_top: 31 passed; failed: record``
   * - hand-off
     - not run
     - built from the PASS verdicts; ``check-handoff`` 6 and 9 passed, its cases 19, 9 and 4 of 4, ``compare-handoff-sdc`` 12 runs at 0.000 ps, its cases 8 of 8
   * - ``make signoff``
     - stopped
     - ``signoff: 38 passed, 1 failed``

Every verdict line also lists the checks that do not apply at its level. In the first run the
top's ``levels`` check read the tile's FAIL, and every other check of the top passed, DRC and LVS
among them. The top's ``--release`` run of the second failed ``record`` alone::

    FAIL  record       15 of 17 items passed, 0 s
            fail excepted_endpoints: 4946, recorded as 8 (within 0.02)
            fail exceptions: 15, recorded as 10 (within 0.02)

The committed ``runs/signoff.csv`` still held release 1.2.1's figures. The top's release run
starts while its plain run is going, and reads the file before the plain run records the new
figures, whereas the tile's release run follows its recorded plain run. Release 1.2.2 is
therefore not signed off. Release 1.2.3 (commit ``c95fe7e``) is release 1.2.2 with
``runs/signoff.csv`` from ``release_1_2_2b``, so that its release runs compare with the figures
of these layouts, and the ``test-compare-handoff-sdc`` case without the clear-arc line made to
accept a miss on any pair of clocks, since only the first five misses of a run are printed.

With ``runs/signoff.csv`` as ``release_1_2_2b`` recorded it, which is the file that ``c95fe7e``
commits, the top's ``--release`` run was repeated alone in that run's build
(``signoff run signoff/xtc_top_coef_crc.toml --release -j 8 --out build/signoff_release2/xtc_top``,
04:20 to 04:49)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_top: 32 passed; not applicable: rebuilt, faults

So the layouts of ``release_1_2_2b`` have ``SIGNOFF PASS`` at both levels, plain and
``--release``, but not from one ``make signoff``.

Release 1.2.3's clean-checkout ``make signoff`` (run ``release_1_2_3``, from 03:12, 8 threads,
``SIGNOFF_HANDOFF_ACCEPT_FAIL="xtc_tile:mutants xtc_top:levels"``) failed the tile's plain run on
the same proof::

    SIGNOFF FAIL xtc_tile (not signed off): 27 passed; failed: mutants
    proof of mutant 15: equivalent, 8.46 s
    proof of mutant 29: undecided (no 'Networks are equivalent' line)
    SIGNOFF PASS xtc_tile: 29 passed      (--release)
    proof of mutant 15: equivalent, 7.90 s
    proof of mutant 29: equivalent, 10.01 s

The run ended ``signoff: 37 passed, 2 failed`` (``tile_signoff``, ``top_signoff``) at 05:36,
144 min. Its hand-off came from the FAIL verdicts through ``--accept-fail``, and its MANIFEST marks
both levels ``NOT SIGNED OFF``. ``check-handoff`` passed at both levels (6 and 9 checks), and
``compare-handoff-sdc`` passed its 12 runs at 0.000 ps and its cases 8 of 8. The top's plain run of ``release_1_2_3`` ended ``SIGNOFF FAIL xtc_top (not signed off): 30
passed; failed: levels`` (``fail xtc_tile: build/signoff/xtc_tile/report.json says FAIL``), every
other check passing. Its ``--release`` run passed, ``levels`` and ``record`` included::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xtc_top: 32 passed; not applicable: rebuilt, faults

Release 1.2.3 therefore has ``SIGNOFF PASS`` at both levels with ``--release`` from one
clean-checkout run, and its plain tile run failed on mutant 29's proof alone. Its top read setup
+0.405 ns and hold +0.011 ns, within the ECO's spread between builds. Of the six tile runs of
``0a14378`` and ``c95fe7e``, mutant 29's proof ended undecided in two, and decided in 7.58 to
10.01 s in the other four.

Reset assertion through the clear arcs
--------------------------------------

Flat timing of ``release_1_2_2`` (``make flat-timing``, both netlists with their extraction), worst
slack through clear arcs in ns, with the endpoints at the slow corner:

.. list-table::
   :header-rows: 1

   * - paths
     - slow setup
     - typical setup
     - fast setup
     - slow hold
     - typical hold
     - fast hold
   * - core reset into ``cfg_clk`` registers
     - +0.619
     - +3.786
     - +5.344
     - +3.160
     - +1.686
     - +0.904
   * - configuration reset into ``clk`` registers
     - +2.738
     - +4.960
     - +6.158
     - +2.174
     - +1.253
     - +0.720
   * - core reset into ``clk`` (``pix_out_valid`` setup, ``pix_in_ready`` hold)
     - +0.888
     - +2.112
     - +2.774
     - +2.211
     - +1.330
     - +0.858
   * - configuration reset into ``cfg_clk`` (AXI outputs)
     - +4.092
     - +5.899
     - +6.868
     - +1.720
     - +0.865
     - +0.402

The worst paths in each direction, as OpenSTA reports them (``build/flat/func/CORNER/flat.log``)::

    slow, setup: core reset into cfg_clk
    Startpoint: u_core_reset_sync.stage_second$_DFF_P_
    Endpoint: u_config.coef_crc[21]$_DFFE_PN0P_
       0.620   11.962 v u_core_reset_sync.stage_second$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       1.352   15.823 v core_released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
               17.974   data arrival time
               18.592   data required time
                0.619   slack (MET)

    slow, setup: configuration reset into clk
    Startpoint: u_cfg_reset_sync.stage_second$_DFF_P_
    Endpoint: u_beat_sequencer.idle$_DFF_PN0_
       0.346    3.121 v u_cfg_reset_sync.stage_second$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1.009    5.140 v u_config.enable$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                7.506   data arrival time
               10.245   data required time
                2.738   slack (MET)

    fast, hold: core reset into cfg_clk
    Startpoint: u_core_reset_sync.stage_second$_DFF_P_
    Endpoint: u_config.axi_rdata[12]$_DFFE_PN0P_
       0.214    1.200 v u_core_reset_sync.stage_second$_DFF_P_/Q (sg13g2_sdfrbpq_2)
       0.147    1.855 v u_coef_loader.coef_readback[12]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                2.216   data arrival time
                1.312   data required time
                0.904   slack (MET)

    fast, hold: configuration reset into clk
    Startpoint: u_cfg_reset_sync.stage_second$_DFF_P_
    Endpoint: u_beat_sequencer.pix_in_ready$_DFF_PN0_
       0.131    0.990 v u_cfg_reset_sync.stage_second$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       0.304    1.634 v u_config.enable$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
                1.830   data arrival time
                1.110   data required time
                0.720   slack (MET)

The slowest clear-arc path into ``cfg_clk`` runs through ``core_released``, which restarts
COEF_CRC (DR19). The reset-assertion check (``flat-reset-assertion``) passed at every corner:

::

    PASS flat-reset-assertion/func/slow_1p08V_125C: clk: latest assertion 9.010 ns at u_feeder.g_slice[5].collect[24]$_DFF_PN0_/RESET_B, margin to the next edge 1.933 ns (period 8.695 ns, earliest clock arrival 2.247 ns)
    PASS flat-reset-assertion/func/slow_1p08V_125C: cfg_clk: latest assertion 5.356 ns at u_config.coef_crc[27]$_DFFE_PN0P_/RESET_B, margin to the next edge 14.122 ns (period 17.390 ns, earliest clock arrival 2.088 ns)

At the typical and fast corners the ``clk`` margin was 4.715 and 6.160 ns. The top's sign-off, with
the tile's views, timed the same paths within the top and passed at every corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1_2_1b``
     - ``release_1_2_2b``
   * - top setup, hold with the tile views
     - +0.401, +0.018 ns
     - +0.405, +0.030 ns
   * - flat setup, hold (``func``)
     - +0.530, +0.018 ns
     - +0.534, +0.022 ns
   * - tile setup, hold
     - +0.147, +0.029 ns
     - +0.147, +0.029 ns
   * - top cells placed, cell area
     - 11,505, 267,303 um2
     - 11,508, 267,363 um2
   * - top wire
     - 2,163,125 um
     - 2,165,883 um
   * - ECO cells added, removed, resized, moved
     - 1,014, 257, 0, 0
     - 1,017, 257, 0, 0
   * - ECO nets rerouted (at most 2,100)
     - 1,675
     - 1,688
   * - top power on the workload
     - 103.782 mW
     - 103.785 mW
   * - exceptions, excepted endpoints (top; tile)
     - 10, 8; 2, 0
     - 15, 4,946; 3, 6,525

In ``release_1_2_2b`` the IR drop at the top was 1.271% (VDD) and 1.282% (VSS), the ``cfg_clk``
window -0.027 ns (slow) and +0.090 ns (fast), DRC (862 rules) and LVS were clean, the tile's
mutants 86.667% and the top's 90%, and the view comparison's largest difference was 0.126 ns
(slow). The first run's top read setup +0.405 ns, hold +0.030 ns, 103.783 mW, 1,017 cells added
and 1,686 nets rerouted: the ECO's routing still differs between clean builds.

Not checked
-----------

- The SRAM scramble run is a two-state RTL simulation. It covers any wrong word or read, not an
  unknown or metastable memory state, and it resets only once, inside a row with history and the
  output ready.
- The exception into ``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol`` rests on the
  interface rule that they carry no meaning while ``pix_out_valid`` is low, not on a simulation.
- The flow still places and routes without the clear arcs, so nothing in it repairs them; they
  are judged at sign-off.
