Pollux-XTC integration guide
============================

``xtc_top`` is a hard macro for IHP SG13G2 that you place once in the timing controller. It runs
on two clocks, ``clk`` at 115 MHz and ``cfg_clk`` at half that rate, takes one 1.2 V supply, and
holds six hardened tiles (``xtc_tile``) along its south edge with six 512x64 SRAMs above them. The
function, ports and registers are in the Pollux-XTC specification and the Pollux-XTC interface
description. This guide covers what you need to place, power, clock, reset and test the macro.

Every figure here comes from run ``release_1_2_1b`` (commit ``4949f8f``, a clean-checkout
``make signoff``) unless a table names another source. Release 1.2.1 is the release 1.1.1 layout
with COEF_CRC added by an ECO, signed off at both levels, and its hand-off views come from that
run, the top's from the ECO. The figures that follow from the outline are kept in the floorplan
table below.

Outline and floorplan
---------------------

The macro is a rectangle with a notch at its northwest corner, where the receiver PHY sits. The
notch holds no cell, wire or strap of the macro on any layer. The tiles are placed unrotated in a
row along the south edge, with a strip of top-level logic outside tiles 0 and 5, under a band of
top-level registers. SRAMs 1 to 5 sit in a row on the band east of the notch, and SRAM 0 above
SRAM 1, with the configuration block east of it under the AXI4-Lite pins. Coordinates are in um
from the macro's origin at its southwest corner.

.. list-table:: Floorplan figures (run ``release_1_2_1b``, measured on the final top database)
   :header-rows: 1
   :widths: 36 64

   * - item
     - value
   * - outline (LEF ``SIZE``)
     - 5212.32 x 1508.22
   * - notch
     - x from 0 to 1042.56, y from 1005.48 to the north edge
   * - tile size
     - 828.96 square
   * - tile pitch
     - 848.64, tile 0 from x = 70.08, tile 5 to x = 5142.24, channels of 19.68
   * - tile row
     - y from 11.34 to 840.30
   * - SRAM row A (SRAMs 1 to 5)
     - y from 990.36 to 1181.70; x from 1112.64, 1917.12, 2721.60, 3526.08 and 4335.36
   * - SRAM 0
     - x from 1112.64 to 1897.12, y from 1304.10 to 1495.44
   * - west and east pins (centres)
     - y from 854.70 to 975.66, beside the band (840.30 to 990.36)
   * - north pins, configuration group
     - x from 1964.16 to 2169.60
   * - north pins, core group
     - x from 2697.60 to 2726.40
   * - supply straps
     - 19 of ``VDD`` and 19 of ``VSS``
   * - supply straps across the whole width
     - y from 31.34 to 1001.34, x from 10.08 to 5202.24
   * - supply straps above the notch's lower edge
     - y from 1071.34 to 1481.34, x from 1044.56 to 5202.24

The LEF keeps ``SIZE`` as the bounding box and declares the L, the outline less the notch, as one
polygon on the ``OVERLAP`` layer, so that a placer takes the notch as free. It obstructs Metal1 to
TopMetal2 over the L from 10.71 um above the south edge, because the macro routes signals on Metal2
to Metal5 and builds its grid on TopMetal1 and TopMetal2. No obstruction, pin or shape of the macro
lies in the notch on any layer, so you can place the receiver PHY there and route its wires
through it. Keep every other chip wire out of the L.

Pins
----

Signal pins are rectangles 0.8 um deep on the die edge: 0.20 um wide on the west and east edges
and 0.24 um on the north edge. The hand-off's ``xtc_top.pins.csv`` gives the layer, position,
width and partner of each one.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - edge
     - layer
     - pitch (um)
     - pins
   * - west
     - Metal3 and Metal5 in turn
     - 1.26 on each layer
     - ``pix_in_*`` and ``scan_in[8:0]``, in name order from the bottom, all beside the band
       (854.60 to 975.76 um): the even-numbered pins in that order on Metal3, the odd-numbered
       on Metal5 0.42 um above the Metal3 pin below them
   * - east
     - Metal3 and Metal5 in turn
     - 1.26 on each layer
     - ``pix_out_*`` and ``scan_out[8:0]``, in name order, each at its west partner's height and
       layer
   * - north
     - Metal4
     - 1.92
     - configuration group: ``axi_*``, ``cfg_clk``, ``cfg_rst_n``, 20 to 320 um east of SRAM 0
   * - north
     - Metal4
     - 9.6
     - core group: ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, over the gap between SRAMs 2
       and 3

Bit ``i`` of ``pix_in_data`` sits at the same height as bit ``i`` of ``pix_out_data``, and
``scan_in[i]`` at the height of ``scan_out[i]``.

Every signal pin in the LEF carries its antenna figures on the pin's own layer, taken from the
routed top with the same script as the tile's LEF. An input gives ``ANTENNAGATEAREA``, the gate
area that its net reaches inside the macro, and also ``ANTENNADIFFAREA`` where the macro has a
diode on that net. An output gives ``ANTENNADIFFAREA``, the diffusion of its driver. The figures
let your antenna check count the macro's side of every net that crosses its edge.

.. list-table:: Antenna figures of the top's pins
   :header-rows: 1

   * - figure
     - pins
     - smallest (um2)
     - median (um2)
     - largest (um2)
   * - gate area on inputs
     - 264
     - 0.1092
     - 0.1807
     - 2.2646 (``scan_mode``)
   * - diode diffusion on inputs
     - 157
     - 2.0154
     - 2.0154
     - 6.0462 (``pix_in_data[22]``)
   * - diffusion on outputs
     - 234
     - 0.6772
     - 1.4136
     - 3.4290 (``scan_out[5]``)

Supplies
--------

The macro has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is joined to ``VDD``
inside the macro. Both pins are horizontal TopMetal2 straps, 4 um wide, with one net every 80 um
and ``VSS`` 10 um below ``VDD``. Vertical TopMetal1 straps every 60 um join them inside the macro,
and those straps also reach the tiles' Metal5 grid and the SRAMs' own grids.

TopMetal2 is the kit's top metal, so no via can land on the pins from above. Join the chip's grid
to the strap ends on TopMetal2 at the west and east edges, with the chip's straps at the same
heights. The straps above the notch's lower edge start east of the notch and can only be joined
at the east edge. A TopMetal2 line of the chip that is wider than 5 um needs 5 um of spacing to
the macro's straps where they run side by side for 50 um or more.

The top's sign-off feeds the straps only where you can join them: 13 ``VDD`` and 13 ``VSS``
straps below the notch at their west ends, and 6 ``VDD`` and 6 ``VSS`` straps above its lower edge
at their east ends (``make supply-sources`` lists the points from the final database). The drop
along the straps is then part of the figure. The tile is fed over its Metal5 pins.

.. list-table:: Static drop on the workload (typical corner)
   :header-rows: 1

   * - rail
     - top, at most 2%
     - tile, at most 1%
     - worst point in the top
   * - ``VDD``
     - 1.271% (15.2 mV)
     - 0.075%
     - tile 3, (3030.48, 438.48)
   * - ``VSS``
     - 1.282% (15.4 mV)
     - 0.115%
     - tile 3, (3030.48, 413.28)

The drops of the two levels add, so a tile register sees at most 1.35% on ``VDD`` and 1.40% on
``VSS``. Your own grid's drop up to the strap ends comes on top of this.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - source
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 50 ns
     - input pin
   * - ``cfg_clk``
     - 17.39 ns
     - 50 ns
     - ``clk`` divided by 2 outside the macro, rising with a rising edge of ``clk``

The paths between the two domains are timed without a synchronizer, so the divider must be
synchronous to ``clk``. The ``cfg_clk`` edge may reach its pin from 0.1 ns before to 0.3 ns after
the ``clk`` edge reaches the ``clk`` pin (specification, Clocks and modes). The constraints apply
that window as the source latency of ``cfg_clk`` and every crossing closes with it, so your
divider and clock tree must keep the two pins within the window at every corner.

Insertion delay
~~~~~~~~~~~~~~~

The macro's own tree delays the edge from its pins to its registers. Each figure is the late
rising arrival with derates, counted from the edge at the macro's clock pin, as the clock check
gave it (``make xtc_top-clock CLOCK_SOURCE=6_final``). A tile register's arrival is its tile pin's
arrival plus the tile's own insertion delay, and the ``cfg_clk`` row includes the late end of the
arrival window, 0.3 ns.

.. list-table::
   :header-rows: 1

   * - group
     - slow: min, mean, max (ns)
     - fast: min, mean, max (ns)
   * - tile clock pins
     - 1.237, 1.285, 1.329
     - 0.580, 0.615, 0.650
   * - tile registers (pin plus the tile's own)
     - 2.507, 2.775, 2.914
     - 1.136, 1.267, 1.348
   * - top registers on ``clk``
     - 2.542, 2.833, 3.205
     - 1.076, 1.304, 1.619
   * - ``cfg_clk`` registers (108, the 33 of the ECO's branch included)
     - 2.702, 2.745, 2.765
     - 1.339, 1.359, 1.371
   * - SRAM clock pins
     - 2.509, 2.608, 2.755
     - 1.106, 1.202, 1.264

The port budgets count from the mean clock arrival at the registers of each clock, taken midway
between the early and late arrival. Sign-off measured it as follows, and the hand-off repeats it
in ``xtc_top.clock_arrival.csv``. The ``cfg_clk`` figures include the window's mean source latency
of 0.1 ns.

.. list-table::
   :header-rows: 1

   * - clock
     - slow (ns)
     - typical (ns)
     - fast (ns)
   * - ``clk``
     - 2.763
     - 1.768
     - 1.211
   * - ``cfg_clk``
     - 2.443
     - 1.579
     - 1.103

Your clock tree must treat the macro's ``clk`` and ``cfg_clk`` pins as sinks with these insertion
delays (for ``cfg_clk``, less the 0.1 ns of the window), so that the chip's registers that exchange
data with the macro see the edge together with the macro's registers. Any difference that remains
comes out of the port budgets.

Port budgets
~~~~~~~~~~~~

Each delay is counted from the mean arrival above, so an input delay of 3.5 ns means that the
input must be stable at the pin no later than 3.5 ns after the edge reaches the macro's registers.
A minimum delay of 0 means that an input must not change before that edge, and that an output can
change right at it. The uncertainty is 3% of the period for setup and 50 ps for hold, and every
cell and net has 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 15 15

   * - ports
     - clock
     - max input (ns)
     - max output (ns)
     - min (ns)
   * - ``pix_in_*``, ``pix_out_ready``
     - ``clk``
     - 3.5
     -
     - 0
   * - ``pix_out_*``, ``pix_in_ready``
     - ``clk``
     -
     - 4.35
     - 0
   * - ``axi_*``
     - ``cfg_clk``
     - 7.8
     - 7.8
     - 0
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 3.5
     - 4.35
     - 0
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 3.5
     - 4.35
     - 0
   * - every port in ``shift``
     - its clock
     - 15
     - 15
     - 0

The project's constraint files set these delays through the procedure ``at_mean_arrival`` of the
sign-off command's SDC helper, which names the register nearest the mean arrival as a
``-reference_pin``. The hand-off SDC files read no helper. They were written from the signed-off
database, one file a level, mode and corner, with the reference pin that the helper names at that
corner written out as ``-reference_pin [get_pins {PIN}]``. The registers nearest the mean differ
between the corners: the typical corner's ``clk`` pin lies 13.1 ps off the mean at the slow
corner, and the fast corner's 11.9 ps, so use each corner's own file. Apart from the reference pins,
the hand-off SDC holds the project's commands and values, and adds ``set_units`` and
``set_propagated_clock``. The ``func`` files also hold the line ``set
sta_preset_clear_arcs_enabled 1``, which makes OpenSTA time through the flops' clear arcs (Resets).
In another timer, enable its equivalent. ``xtc_top.reference_pins.csv`` and ``xtc_tile.reference_pins.csv`` list
the pins with their arrival and offset from the mean. Time with OCV analysis and with recovery,
removal and clock gating checks enabled, as sign-off does, because those are timer settings, not
constraints.

.. list-table:: Reference pins of the top's hand-off SDC (``func`` and ``shift`` alike)
   :header-rows: 1
   :widths: 12 14 50 24

   * - clock
     - corner
     - register clock pin
     - offset from the mean
   * - ``clk``
     - slow
     - ``u_feeder.g_slice[4].first_row$_DFF_PN0_/CLK``
     - -0.1 ps
   * - ``clk``
     - typical
     - ``u_beat_sequencer.beat_data[114]$_DFF_PN0_/CLK``
     - +0.2 ps
   * - ``clk``
     - fast
     - ``u_feeder.skid[17]$_DFF_PN0_/CLK``
     - -0.0 ps
   * - ``cfg_clk``
     - slow
     - ``u_config.axi_rdata[9]$_DFFE_PN0P_/CLK``
     - -0.0 ps
   * - ``cfg_clk``
     - typical
     - ``u_config.axi_rdata[16]$_DFFE_PN0P_/CLK``
     - +0.0 ps
   * - ``cfg_clk``
     - fast
     - ``u_config.coef_data[14]$_DFFE_PN0P_/CLK``
     - -0.0 ps

``make compare-handoff-sdc`` times both levels on the signed-off layouts in each mode at each
corner, once with the project's SDC as sign-off reads it and once with the hand-off SDC alone in
OpenSTA, and compares the setup and hold slack at every port and of the worst path through the
clear arcs for each pair of clocks. They agreed to within 1 fs everywhere in all 12 runs.

Resets
------

Both resets are active low and asynchronous at the pins. Inside, each goes through a synchronizer
of two flops that asserts and releases the domain's reset two clock edges after the pin changes,
so the clock must run while a reset is held.

.. list-table::
   :header-rows: 1
   :widths: 16 14 20 50

   * - reset
     - domain
     - minimum length
     - effect
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - empties the pipeline, clears the tables, row history and ROW_ERROR, drops ``pix_in_ready``
       and ``pix_out_valid``
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``cfg_clk`` cycles
     - clears CTRL.ENABLE and the AXI4-Lite slave, and a transaction in progress gets no response

The wire from each reset pin to its synchronizer is bounded to 4.3 ns, and neither pin has a hold
requirement. Static timing covers each reset's assertion as well as its release. With the clear
arcs timed, the paths from each synchronizer through the flops that it clears reach the other
domain, ``pix_in_ready``, ``pix_out_valid`` and the AXI outputs within their budgets at every
corner. The paths that end inside the reset's own domain, at the row memories, at
``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol``, and at the scan outputs are false paths,
each with its reason in the ``func`` SDC. The tile's Liberty views hold no clear arcs, since every
path through them ends at a register of the core domain. Assert both resets together to reset the whole macro. In ``scan_mode`` the pins
reach the flops straight, past the synchronizers. The reset simulation of the final netlist found
all 12 control outputs known in all 124 samples after reset (``reset-sim``).

Coefficient load check
----------------------

From release 1.2, COEF_CRC (0x010) lets software check a coefficient load without reading the
chain back. The CRC is the CRC-32 of zlib and Ethernet over the data words that the macro accepted,
each word taken as four bytes in little-endian order. The interface description gives its
parameters and a worked example. To load the tables:

#. Wait for STATUS.IDLE with CTRL.ENABLE clear.
#. Write COEF_CRC with any value to restart it.
#. Write the image to COEF_DATA, two 16-bit words a write (342 writes), each after the previous
   response.
#. Read COEF_CRC and compare it with ``crc32`` of the image as 1,368 bytes.

A mismatch means that a write was refused, that the writes came out of order, or that ``rst_n``
cleared the tables during the load. In each case restart and load again. You need not check each
write's response when the CRC matches, because a write answered with SLVERR never enters it and a
core reset restarts it. ID reads revision 0x02 on a macro that has COEF_CRC.

Scan
----

Every flop of the macro is a scan flop on one of nine chains. Chains 0 to 7 run on ``clk``
through chain ``i`` of tiles 0 to 5 and then through the top's own flops. Chain 8 holds only the
``cfg_clk`` flops, so no chain mixes clocks.

.. list-table:: Chain lengths (``scan-flush`` on the final netlists)
   :header-rows: 1

   * - chain
     - clock
     - flops
     - in the tiles
     - in the top
   * - 0, 2
     - ``clk``
     - 2,716
     - 2,442
     - 274
   * - 1, 3, 5, 6, 7
     - ``clk``
     - 2,717
     - 2,442
     - 275
   * - 4
     - ``clk``
     - 2,711
     - 2,436
     - 275
   * - 8
     - ``cfg_clk``
     - 108
     - 0
     - 108

The 21,836 flops are each on exactly one chain, and every chain flushed clean in a two-state and a
four-state simulation. To shift, hold ``scan_en`` and ``scan_mode`` high and ``rst_n`` and
``cfg_rst_n`` high, and run both clocks at 20 MHz with ``cfg_clk`` inside the same arrival window
against ``clk``. A full load takes 2,717 shift cycles. In functional use both ``scan_en`` and
``scan_mode`` must be held low. Clock gates take ``scan_en`` on their test enable.

SRAM test pins
--------------

No pin of the six SRAMs reaches a port. Inside the macro, tie cells hold their BIST inputs
(``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``,
``A_BIST_DIN``, ``A_BIST_BM``) low, ``A_DLY`` high as the SRAM's datasheet asks, and the bit mask
``A_BM`` high. The scan chains cover the registers at the SRAM pins but not the arrays, so the
memory arrays cannot be tested from the chip. SRAM contents are not reset, and no first row reads
them.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``, from the build folder that
``HANDOFF_FROM`` names (``build/`` by default). It takes only files whose content matches a passing
sign-off report of their level, and stops with a ``FAIL handoff`` line on any other. Only where
``HANDOFF_ACCEPT_FAIL`` names a level and the exact checks that failed does it build from a FAIL
report, and the ``MANIFEST`` then marks that level ``NOT SIGNED OFF``. The views of release 1.2.1
come from PASS reports. The tile's
LEF and Liberty views are therefore the ones that the top was signed off with, and sign-off's
``macros`` check found them to agree on every pin. ``make handoff`` ends with
``make check-handoff``, which compares each level's pin order with its LEF and checks that every
west pin sits at the height of its east partner. On the top it also checks that the ``OVERLAP``
polygon is the outline less a northwest notch of a fifth of the width and a third of the height,
that no obstruction or pin reaches into that notch, and that every signal pin carries its antenna
figures on its own layer.
``MANIFEST`` lists every file with its size, sha256 and source. ``CORNER`` in a file name is
``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``.

.. list-table::
   :header-rows: 1
   :widths: 28 26 46

   * - view
     - corners and modes
     - compared against
   * - ``xtc_top.gds``, with the tiles and SRAMs
     -
     - sign-off DRC with the kit's extra rules, LVS
   * - ``xtc_top.lef``
     -
     - the pin order from the final database, the notch and ``OVERLAP`` shape, the antenna figures
       (``check-handoff``)
   * - ``xtc_top.v``, ``xtc_top.pg.v`` (with supply pins)
     -
     - sign-off equivalence with the synthesized netlist (scan held off), gate-level simulation of
       the bench, LVS. The scan flush and the reset simulation read the flow's netlist of the same
       database.
   * - ``xtc_top.CORNER.spef``
     - slow (max RC), typical, fast (min RC)
     - sign-off timing at each corner, flat timing. Sign-off extracts once with the kit's OpenRCX
       rules and scales the capacitance by 1.12 for max RC and 0.88 for min RC.
   * - ``xtc_top.MODE.CORNER.sdc``
     - ``func``, ``shift`` at each corner
     - the project's SDC, port by port and for the paths through the clear arcs of each pair of
       clocks on the signed-off top (``compare-handoff-sdc``), which sign-off timed with setup
       +0.405 ns (slow) and hold +0.030 ns (fast)
   * - ``xtc_top.pins.csv``, ``xtc_top.clock_arrival.csv``, ``xtc_top.reference_pins.csv``
     -
     - the final database and the sign-off report they were written from
   * - ``xtc_tile.gds``, ``xtc_tile.v``, ``xtc_tile.pg.v``, ``xtc_tile.CORNER.spef``,
       ``xtc_tile.MODE.CORNER.sdc``, ``xtc_tile.reference_pins.csv``
     - as for the top
     - the tile's own sign-off, with setup +0.147 ns (slow) and hold +0.029 ns (fast), and for the
       SDC the project's (``compare-handoff-sdc``)
   * - ``xtc_tile.lef``, ``xtc_tile.CORNER.lib``
     - slow, typical, fast
     - the top's sign-off, and flat timing through the hierarchy at every tile pin of the six
       instances, within 150 ps at each corner in both modes (``flat-compare``, largest 0.125 ns)
   * - ``xtc_tile.pins.csv``
     -
     - the tile's LEF (``check-handoff``)

The tile's Liberty views declare ``VDD`` and ``VSS`` as ``pg_pin`` groups, with a ``voltage_map``
of 1.08, 1.20 or 1.32 V for ``VDD`` and 0 V for ``VSS``, and every signal pin names both as its
related supply and ground. The clock tree latency of ``clk`` (``min_clock_tree_path`` and
``max_clock_tree_path``) is a table over the ``clk`` pin's slew, at the slews of the check tables.
At the slow corner the late latency rises from 1.419 ns at a 0.05 ns slew to 1.600 ns at 0.6 ns.
With a built tree, OpenSTA shows the latency only in reports that include internal latency. With
ideal clocks it adds the latency at the tile pins at the clock net's slew, which before a tree is
0.5 to 1.3 ns in the top and so lies past the table. The top's own flow therefore reads copies of
the views whose latency is the value at the smallest slew, and those copies are not handed off.

Time the macro at the chip level flat, from both levels' netlists and SPEF (each tile's with
``read_spef -path``). Flat timing met every corner and mode, with setup +0.534 ns at the slow
corner and hold +0.022 ns at the fast corner (``flat-timing``), the clear arcs timed in ``func``.

Power
-----

The workload bench (``test=workload``, 75.5 us at 115 MHz) gave 103.8 mW at the
typical corner, about 86 mA from 1.2 V, of which the six tiles and six SRAMs take 80.0 mW. Each
tile takes 11.05 mW in its own run, and the switching of the top's nets that the tiles drive adds
0.21 mW in all. The activity comes from a simulation without cell delays, so glitch power is not
included.

Open items
----------

- The constraints time the functional and shift modes only. A capture cycle with ``scan_mode``
  high and ``scan_en`` low is not constrained.
- Flat hold slack at the fast corner is +0.022 ns, from ``pix_in_data[36]`` to the input skid
  buffer. The ECO's routing differs between clean builds, and in run ``release_1_2_1`` of
  release 1.2's design it was +0.006 ns, from the coefficient read-back register on ``clk`` to AXI
  read data on ``cfg_clk``, a path that the ECO rebuilt. The chip's own variation
  model must not be more pessimistic than the 5% OCV that the macro was closed with.
- The LEF's antenna figures are gate and diffusion areas only, with no partial metal areas. The
  tile's ``scan_mode`` pin drives no gate inside the tile, so its LEF gives that pin a diffusion
  area alone.
- The clock tree latency tables of the tile stop at the characterized slews (0.6 ns at the slow
  corner), and a timer extrapolates past them.
- The hand-off SDC files were read by OpenSTA and OpenROAD only. Register names that hold
  brackets are written in braces, as OpenSTA writes them, and another timer may need them escaped.
- Sign-off proves the tile's mutant 29 (a pipeline register of lane 1's gain table left without
  reset) equivalent under a CPU-time limit of 20 s. On the build machine it decided in about one
  run in three, at any thread count, and the tile's mutants check otherwise falls to 83.3% against
  85%. Runs ``release_1_2`` and ``release_1_2_1`` failed on it, and ``release_1_2_1b`` proved it in
  9.13 and 8.45 s. An own proof (``make prove-mutant29``) shows the mutant equivalent from reset.