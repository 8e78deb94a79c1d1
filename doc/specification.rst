Pollux-XTC specification
========================

Pollux-XTC is the data-line crosstalk compensator of a 4K OLED timing controller. Every subpixel
column of the panel has its own data line. When a row is written, the swing of that line from the
previous row, together with the swings of the two neighboring lines, couples an error into the
pixel. The block predicts the error from piecewise-linear tables and pre-distorts each 10-bit code
so that the panel receives the intended value.

The block is a hard macro, ``xtc_top``, in IHP SG13G2 at a core clock of 115 MHz. It contains six
copies of one hardened tile, ``xtc_tile``, and six 512x64 single-port SRAMs. Pixels enter six at a
time as a 180-bit beat, and a 3840-pixel row takes 640 beats at one beat per cycle.

The port and register details are in the Pollux-XTC interface description. This document covers
the function, the arithmetic, the pipeline, the memories, resets, clocking and the physical plan.

Pixel format
------------

A beat holds six pixels. Pixel 0 is in bits [29:0] and is the westmost pixel of the beat on the
row. Within pixel ``t``, red is bits ``30t+9`` down to ``30t``, green the next ten bits and blue the
ten above. Red, green and blue are also the order of the subpixel columns on the panel, from west
to east. So the panel column of lane ``k`` (0 red, 1 green, 2 blue) of pixel ``t`` in beat index
``b`` is ``x = 3 * (6b + t) + k``, and its neighbors are columns ``x - 1`` and ``x + 1``.

Tile ``t`` handles pixel ``t`` of every beat, with one lane per color.

Arithmetic
----------

Each lane computes its output from its code ``c`` (row ``r``) and ``p``, the compensated output
code of the same column in the previous row. All shifts below are arithmetic, so ``>>> k`` is
``floor(x / 2^k)``, and every rounding is half up.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - quantity
     - definition
     - format
   * - swing ``d``
     - ``c - p``, or 0 in a first row (see `Rows and frames`_)
     - 11-bit signed, -1023 to 1023
   * - vertical term ``V``
     - ``PWL_s(VT, d)`` with the lane's vertical table
     - 16-bit signed, 1/64 code
   * - lateral term ``L``
     - ``PWL_s(LT, d)`` with the lane's lateral table
     - 16-bit signed, 1/64 code
   * - sum ``s``
     - ``V + L_west + L_east``, the lateral terms of columns ``x - 1`` and ``x + 1``
     - 18-bit signed, cannot overflow
   * - gain ``g``
     - ``PWL_g(GT, c)`` with the lane's gain table
     - 12-bit unsigned, 1/1024
   * - error ``e``
     - ``(s * g + 512) >>> 10``
     - 20-bit signed, cannot overflow
   * - output
     - ``clamp(c + ((e + 32) >>> 6), 0, 1023)``
     - 10-bit unsigned

Piecewise-linear tables
~~~~~~~~~~~~~~~~~~~~~~~

``SEGMENTS`` (written ``S`` below) is a power of two from 8 to 32. It is set once for the design in
the package ``xtc_pkg``. Every table has ``S`` uniform segments, each with a base and a slope.

A swing table covers ``d`` from -1024 to 1023. With ``u = d + 1024`` (11 bits, unsigned) and
``w = 11 - log2(S)``, the segment is ``u >> w`` and the offset ``o = u mod 2^w``. Bases are 16-bit
signed and slopes 12-bit signed.

.. code-block:: text

   PWL_s(T, d) = sat16( T.base[u >> w] + ((T.slope[u >> w] * o + 8) >>> 4) )

``sat16`` saturates to -32768 and 32767. A zero swing gives ``u = 1024``, which is segment
``S/2`` at offset 0, so its term is exactly ``T.base[S/2]``.

The gain table covers ``c`` from 0 to 1023. With ``wg = 10 - log2(S)``, the segment is
``c >> wg`` and the offset ``og = c mod 2^wg``. Bases are 12-bit unsigned and slopes 8-bit signed.

.. code-block:: text

   PWL_g(T, c) = clamp( T.base[c >> wg] + ((T.slope[c >> wg] * og + 2) >>> 2), 0, 4095 )

The design uses ``S = 8`` (see `Size`_), so ``w = 8`` and ``wg = 7``. The sum ``s`` lies within three 16-bit terms, so it fits
18 bits, and ``|s * g / 1024|`` stays below ``2^19``, so ``e`` fits 20 bits without saturation.

Lateral neighbors and panel edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Inside a tile, lane 1 takes ``L`` from lanes 0 and 2. Lane 0 takes its west term from lane 2 of
the tile to its west, and lane 2 its east term from lane 0 of the tile to its east, in the same
beat. Tile 0's west neighbor is lane 2 of tile 5 in the previous beat of the row, and tile 5's
east neighbor is lane 0 of tile 0 in the next beat of the row.

Swings beyond the panel edges count as zero. At the first beat of a row (index 0), tile 0 lane 0
uses the base of segment ``S/2`` of tile 0's own lane 2 lateral table as its west term. At the last
beat of a row, tile 5 lane 2 uses the base of segment ``S/2`` of tile 5's own lane 0 lateral table
as its east term. Every tile holds its own copy of the tables, so the reference model uses the
copy of the tile named here.

Coefficient tables and chain order
----------------------------------

A lane holds ``76 * S`` table bits (608 with ``S = 8``), grouped as ``N = 4.75 * S`` words of
16 bits (38 words). Word ``i`` holds image bits ``[16i + 15 : 16i]``, and the fields lie in the
lane's image as follows.

.. list-table::
   :header-rows: 1

   * - field
     - image bits of segment ``k``
     - width
   * - vertical base
     - ``16k``
     - 16, signed
   * - lateral base
     - ``16S + 16k``
     - 16, signed
   * - vertical slope
     - ``32S + 12k``
     - 12, signed
   * - lateral slope
     - ``44S + 12k``
     - 12, signed
   * - gain base
     - ``56S + 12k``
     - 12, unsigned
   * - gain slope
     - ``68S + 8k``
     - 8, signed

The tables form one 16-bit shift chain. It enters tile 0 on ``coef_in``, passes lanes 0, 1 and 2
of each tile, and leaves tile 5 on ``coef_out``. In each lane, a shift moves the incoming word into
word 0 and every word ``i`` into word ``i + 1``, and word ``N - 1`` leaves the lane. The chain is
``18 * N`` words long (684 with ``S = 8``). The first word shifted in after a reset therefore ends
in word ``N - 1`` of tile 5 lane 2 once the chain is full, and the last one in word 0 of tile 0
lane 0. Software loads a full image by writing the words of tile 5 lane 2 from word ``N - 1`` down
to word 0, then tile 5 lane 1 and lane 0, then tile 4, and so on to tile 0 lane 0.

A COEF_DATA write shifts its low half first and then its high half. The read-back register takes
the word that leaves the chain at each shift, the first into bits [15:0] and the second into bits
[31:16]. After ``9 * N`` writes of one image, a second pass returns the first pass's words in the
same pairs.

``rst_n`` clears every table to zero. Zero tables give ``s = 0`` and ``g = 0``, so every code
passes through unchanged.

Rows and frames
---------------

A row ends at the beat that carries ``pix_in_eol``, at its 640th beat, or at the beat before a
beat that carries ``pix_in_sof``, whichever comes first. A beat with ``pix_in_sof`` always starts a
new frame with a row at index 0. A row of any length other than 640 sets STATUS.ROW_ERROR, which
stays set until software clears it or ``rst_n`` is asserted. The output repeats ``pix_in_sof`` on
the same beat, and ``pix_out_eol`` marks the last beat of every row, however the row ended.

A row is a first row, with zero swing in every lane and no SRAM read, unless row history is valid.
History becomes valid at the first beat of a frame (that row itself is a first row) and is lost
when a row ends with a wrong length and when ``rst_n`` is asserted. So after a short or cut row,
and after a core reset, every row is a first row until the next ``pix_in_sof``. When a frame cuts
the previous row short, the cut row ends with ROW_ERROR, and the new frame's history is valid from
its own first row on.

Pipeline
--------

Every pipeline register of the tile and of the top's beat path is loaded only when the advance
enable ``adv`` is high, through a clock gate. The table registers shift only when ``coef_shift``
is high, through their own gates. The pipeline advances when the input skid buffer holds a beat
that may enter the pipeline and the output skid buffer has room. After the last beat of a row it
also advances without a new beat (drain) while it still holds beats, but only until the next row's
first beat enters. So beat ``k + 1`` of a row is always exactly one stage behind beat ``k``.

.. list-table::
   :header-rows: 1

   * - stage
     - registers
     - cycles
   * - input skid buffer
     - accepted beat, flags and index
     - 1
   * - sequencer
     - beat, index, row flags, SRAM read address
     - 1
   * - distribution
     - per-tile code and flags, SRAM capture in parallel
     - 1
   * - tile stage 0 to 9
     - input register to output register
     - 9
   * - collection
     - compensated codes of the six tiles
     - 1
   * - output skid buffer
     - output beat
     - 1
   * - total, acceptance to ``pix_out_valid``
     -
     - 14

While every row arrives at one beat per cycle and the output is ready, each beat appears on the
output exactly 14 cycles after it was accepted, whatever gap separates the rows. A gap inside a
row holds every beat in flight, the previous row's last beats included, since the pipeline stops
draining once the next row's first beat has entered. A row that a ``pix_in_sof`` cuts ends only
when the ``pix_in_sof`` beat is accepted, so its last beats wait for that beat. A row of 640 beats delivered back to back takes 640 cycles from its first accepted beat to
its last.

Inside the tile
~~~~~~~~~~~~~~~

The tile has no valid bits. Its stages are numbered from its input register (stage 0) to its
output register (stage 9).

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - 0
     - ``c``, ``p`` and the flags, from the ``feed_*`` ports
   * - 1
     - swing ``d`` (0 in a first row)
   * - 2
     - segment bases and slopes, offsets
   * - 3
     - slope times offset for both swing tables and the gain table
   * - 4
     - ``V``, ``L``, ``g``; lane 2's ``L`` drives ``east_lat_out`` and lane 0's ``L`` drives ``west_lat_lead``
   * - 5
     - ``V + L_west``; lane 0's ``L`` again, on ``west_lat_out``
   * - 6
     - ``s``
   * - 7 and 8
     - ``s * g`` in two steps, rounding of ``e``
   * - 9
     - output code

Lane 0's west term is added on the way into stage 5. For tiles 1 to 5 it arrives on
``west_lat_in`` from the west neighbor's ``east_lat_out``, which holds the same beat. Tile 0's
``west_lat_in`` comes from ``xtc_wrap_link``, a register loaded by ``adv`` from tile 5's
``east_lat_out``, so it holds the previous beat's term. ``feed_west_edge`` replaces it with the edge
value for the row's first beat.

Lane 2's east term is added on the way into stage 6. For tiles 0 to 4 it arrives on
``east_lat_in`` from the east neighbor's ``west_lat_out`` (stage 5, the same beat). Tile 5's
``east_lat_in`` comes from tile 0's ``west_lat_lead`` (stage 4), which holds the next beat of the
row, because that beat is exactly one stage behind. ``feed_east_edge`` replaces it with the edge
value for the row's last beat. The top asserts ``feed_west_edge`` only to tile 0 and
``feed_east_edge`` only to tile 5.

Row memories
------------

SRAM ``t`` (RM_IHPSG13_1P_512x64_c2_bm_bist, behind ``xtc_row_sram``) keeps tile ``t``'s output
codes of the previous row. Word ``j`` holds beats ``2j`` (bits [29:0]) and ``2j + 1`` (bits [59:30]),
and bits [63:60] are written as zero. A row uses words 0 to 319.

* Read: word ``j`` is read at the advance in which beat ``2j`` of a row with valid history enters
  the sequencer stage. The data arrive 6.6 ns after the clock at the slow corner, so a register
  bank right at the SRAM pins captures them at the next advance, and nothing else is on that
  path. The SRAM output holds its value until the next read, which comes no earlier than that
  advance.
* Write: when beat ``2j + 1`` enters the collection stage, its codes and those of beat ``2j`` are
  loaded into a one-word write buffer. A row that ends on an even index loads its last word with
  the upper half zero. The buffer writes in the first cycle without a read, whether or not the
  pipeline advances.

Reads come at most every other cycle and loads of the buffer at most every other advance, so the
buffer never has to hold two words, and no cycle has both a read and a write. An assertion in
``xtc_row_sram`` checks the latter. ``A_DLY`` is tied high and the BIST inputs are tied off.
Contents are not reset, and no first row reads them.

Configuration
-------------

The AXI4-Lite slave runs on ``cfg_clk`` and holds CTRL.ENABLE, STATUS, the COEF_DATA path and, from
release 1.2, COEF_CRC. The registers are listed in the interface description.

CTRL.ENABLE resets to 0, and no beat is accepted until software sets it. A row in progress runs to
its end when ENABLE is cleared, and no further row starts. The core takes a CTRL write at the
first ``clk`` edge after the ``cfg_clk`` edge that accepts it. A beat accepted at that ``clk`` edge
can still start a row, also right after the last beat of the row in progress, and so can a
``pix_in_sof`` beat that cuts the row in progress. Each such row runs to its end, so software that
clears ENABLE waits for IDLE. The row index, history, the edge flags and ROW_ERROR are decided as
each beat is accepted, except the east edge of the beat before a ``pix_in_sof`` beat, which is set
when the ``pix_in_sof`` beat is accepted. STATUS.IDLE is set while the core domain
is out of reset, ENABLE is clear, no row is in progress and every stage, both skid buffers and the
write buffer are empty.

A COEF_DATA write takes effect only while IDLE is set. The core domain then makes two shifts on
consecutive cycles, low half first, and the write is answered with OKAY after both. Any other
COEF_DATA write, and any during a core reset, is answered with SLVERR and changes nothing. Once the
two shifts have started they finish, whatever the configuration domain does.

COEF_CRC lets software check a coefficient load without reading it back. It is a CRC-32 register
in the configuration block, updated in the ``cfg_clk`` cycle that decides an OKAY response to a
COEF_DATA write, over the write's 32 data bits, bit 0 first. The register holds the finished value,
which is the running remainder inverted, so it resets to 0 and a read needs no inverter. All 32
bits are computed in one cycle from the register and the held COEF_DATA word. The core domain
sends its reset state on one wire, ``core_released``, from a flop beside the core's reset
synchronizer that the synchronized core reset clears and that sets on the next ``clk`` edge after
it is released. COEF_CRC is held at 0 while ``core_released`` is low. ``core_idle`` cannot serve
instead, because it is also low during every row.

Resets
------

``rst_n`` resets the core domain (``clk``) and ``cfg_rst_n`` the configuration domain
(``cfg_clk``). Each is taken through ``xtc_reset_sync``, which asserts and releases the domain's
reset synchronously, two clock edges after the port changes. Every flop of a domain takes that
reset on its asynchronous clear, so no flop that launches into the other domain changes inside the
other domain's setup window, either when a reset is asserted or when it is released. Static timing
covers both edges. Recovery and removal time the release at every flop, and the paths through the
flops' clear arcs time the assertion into the other domain and to the handshake and AXI outputs.
Inside its own domain the assertion clears every flop before the next clock edge, and a row memory
access in that cycle is harmless, since after a core reset no row reads a word before a first row
has written it. The flops of ``pix_in_ready`` and ``pix_out_valid`` take the core reset from a
branch of their own beside the synchronizer, because over the shared tree its assertion reached
those ports up to 1.8 ns later than their output budget allows. The tiles take the top's
synchronized core reset on their ``rst_n`` port and do not synchronize it again, so that all six
leave reset in the same cycle as the top. In scan mode the port resets pass straight through.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Empties the pipeline (beats in flight are lost), clears the tables, the read-back register,
       STATUS.ROW_ERROR and row history, and drops ``pix_in_ready`` and ``pix_out_valid``. IDLE
       reads 0 and COEF_DATA writes get SLVERR until the core is out of reset. IDLE sets at the
       third ``clk`` edge after ``rst_n`` rises (with ENABLE clear). A COEF_DATA write accepted at
       that edge or earlier gets SLVERR, and one accepted later is taken. A COEF_DATA write
       that waits for its shifts when the reset comes is answered with SLVERR. CTRL keeps its
       value, so the next accepted beat starts a row at index 0. From release 1.2, COEF_CRC
       restarts and reads 0 until the next COEF_DATA write answered OKAY.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - Clears CTRL.ENABLE, COEF_CRC (from release 1.2) and the AXI slave. A transaction in
       progress gets no response, and a COEF_DATA write that it drops leaves COEF_CRC at 0. The
       core finishes the row in progress and then stops accepting beats. Shifts that have started
       finish. Tables, history and ROW_ERROR are kept.

The minimum lengths cover the two synchronizer stages, and they let each domain see the other's
reset for at least one of its own cycles, which cancels a COEF_DATA request in flight. Both resets
together reset everything. A port accepts nothing while the logic behind it is in reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``clk``
     - input port
     - 8.695 ns (115 MHz)
     - 50 ns
   * - ``cfg_clk``
     - input port, ``clk`` divided by 2 and synchronous
     - 17.39 ns
     - 50 ns

The crossings between ``clk`` and ``cfg_clk`` are timed paths with no synchronizer. The
configuration domain passes a COEF_DATA request to the core as a four-phase handshake of
registered levels, and the core's status returns as registered levels. ``cfg_clk`` may reach its
port up to 0.3 ns later or 0.1 ns earlier than ``clk`` reaches its own. The constraints declare
``cfg_clk`` as a clock of 17.39 ns on its own port, rising with ``clk`` at time 0, and apply that
window as its source latency, so the crossings close setup and hold with it. A generated clock
would take its latency from ``clk`` and could not carry the window.

In ``shift`` mode ``scan_en`` and ``scan_mode`` are high and both clocks run at 20 MHz. Every flop
is a scan flop. A tile has 8 chains. The top's core chain ``i`` (0 to 7) runs from ``scan_in[i]``
through chain ``i`` of tiles 0 to 5, as the RTL connects them, and then through about 275 of the
top's own ``clk`` flops to ``scan_out[i]``. Chain 8 holds the 75 ``cfg_clk`` flops, so no chain
mixes clocks, and no chain ends on a synchronizer's first stage. Clock gates take ``scan_en`` on
their test enable. Release 1.2 adds the 33 new ``cfg_clk`` flops to the end of chain 8, which then holds
108 flops (the CRC and ``crc_write``), and ``core_released`` to the core chain with the fewest
top flops, after that chain's flop nearest to it, so that the core chains still differ by one flop
at most.

Port budgets
------------

The top's port delays count from the mean clock arrival at the registers that the ports meet.
Uncertainty is 3% of each period for setup and 50 ps for hold, and every cell and net has 5% OCV.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``pix_in_*``, ``pix_out_ready``
     - ``clk``
     - 3.5 ns
     -
   * - ``pix_out_*``, ``pix_in_ready``
     - ``clk``
     -
     - 4.35 ns
   * - ``axi_*``
     - ``cfg_clk``
     - 7.8 ns
     - 7.8 ns
   * - every port in ``shift``
     - its clock
     - 15 ns
     - 15 ns

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's budgets are shared out of one period less the setup uncertainty, 8.434 ns, between the
tile and whatever drives or receives the port. Every output is driven straight from a register,
and every input goes straight to a register except the ones noted. The delays count from the mean
clock arrival, minimum delays are 0, and in ``shift`` every port has 15 ns.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - ports
     - input (ns)
     - output (ns)
     - reason
   * - ``feed_*``, ``comp_code``
     - 4.0
     - 4.0
     - registers in the top's band about 200 um away, split evenly
   * - ``west_lat_in``, ``east_lat_out``
     - 2.6
     - 6.034
     - abutment pair; the tile keeps 5.8 ns for the edge multiplexer and the 17-bit add
   * - ``east_lat_in``, ``west_lat_out``
     - 4.3
     - 4.334
     - abutment pair; tile 5's ``east_lat_in`` crosses the array from tile 0, so it takes the
       latest arrival
   * - ``west_lat_lead``
     - 
     - 7.434
     - register beside the west pins (1.0 ns), leaving 3.3 ns for the trip across the top
   * - ``coef_in``, ``coef_out``
     - 3.0
     - 5.634
     - chain pair
   * - ``scan_in``, ``scan_out``
     - 3.0
     - 5.634
     - chain pair
   * - ``adv``
     - 5.5
     - 
     - decoded in the top in the same cycle, drives the enables of the tile's clock gates
   * - ``coef_shift``, ``rst_n``, ``scan_en``, ``scan_mode``
     - 4.5
     - 
     - registered in the top, large fanout inside the tile

The output and input delays of an abutment pair add up to the period less the uncertainty plus
0.2 ns, the skew allowed between tile clock pins, so that two tiles that each meet their own
budgets also meet the path between them.

The tile's timing views are written from the tile's own extraction, made with the kit's rules as
in sign-off. Each input check is a table over the slew at ``clk`` and the slew at the input, and
holds the tile's 5% derates: late data against an early capture clock for setup, and the reverse
for hold. It is the larger of the functional and the shift mode's check. The clock-to-output arcs
are tables over the slew at ``clk`` and the load, without derate, because the top's derate
applies to them once. The views limit the transition at every tile input to 0.6 ns at the slow
corner, 0.5 ns at the typical and 0.4 ns at the fast corner, which the tables cover, and the top's
repair meets those limits.

Floorplan
---------

Tile
~~~~

The tile is square, and its side follows from the frozen RTL's final cell area so that the final
cells fill 58% of the core. The plain synthesis at ``S = 8`` takes 294,076 um2 without ABC's
buffers. Scan flops add 16% (341,323 um2), and the clock tree, the input diodes and the repairs
another 11%, which gives 377,595 um2 of final cells, 1.28 times the plain synthesis. At 58% that
needs a core of 651,000 um2. The core is 808.80 x 805.14 um (213 rows of 3.78 um), inset by
10.08 um on the west and east and by 11.34 um on the south, and the die is a square of 828.96 um,
a whole number of 0.48 um sites. The final cells fill 57.98% of the core, and the floorplan check
holds the final tile to 57.5% to 58.5%.

The lanes sit west to east in the order of their pins. North-edge pins are on Metal4, on a
3.84 um pitch, grouped by lane, with ``clk`` in the middle. East and west pins are on Metal3, and
each west pin sits at exactly the height of its east partner, so abutted tiles join straight
across. Signals route on Metal1 to Metal4.

Top
~~~

The top is an L around the receiver PHY, which takes the northwest corner. The six tiles abut west
to east along the south edge, less than 20 um apart, with 60 um strips outside tiles 0 and 5 for
the wrap link, the coefficient chain, the scan chains and, on the west, the pixel inputs. A band
of 150.06 um runs over the tiles from end to end. It holds the distribution and collection
registers, the SRAM capture and write registers of SRAMs 1 to 5, and the east-west buses, about
220 wires, which need about 100 um of Metal3 and Metal5 tracks.

The SRAMs stand in two rows, all unrotated, so that their pins on their bottom edges face south:

- Row A sits on the band and holds SRAMs 1 to 5, each as close to its tile's centre as the row
  allows. Tile ``t``'s centre is at 484.56 + 848.64 ``t`` um. SRAM 5 is centred on tile 5. SRAM 1
  starts 70.08 um east of the notch, at 1112.64 um, and SRAMs 2 to 4 follow it 20 um apart, which
  leaves 24.80 um to SRAM 5. A gap of 20 um holds about 100 vertical tracks, fewer than the
  110 or so wires of one SRAM, so no SRAM's wires pass between two SRAMs.
- The column of 70.08 um between the notch and SRAM 1 is kept free of macros. It carries SRAM 0's
  wires between its channel and the band.
- Row B holds SRAM 0 above SRAM 1, flush with the core's north edge on the row grid. Between the
  rows a channel of 122.40 um holds SRAM 0's capture and write registers, with its read beside the
  SRAM. SRAM 0's wires run from the channel down the column to the band and west to tile 0, about
  1.4 mm from SRAM 0's centre. The SRAM address and enables come from the band's east end without
  a register (through ``read_enable``), about 7 mm of route to SRAM 0.
- Row B east of SRAM 0 holds the configuration block and the coefficient loader, under the
  AXI4-Lite pins.

Release 1.1 holds the top to at most 7.9 mm2, and its power on the workload to at most 104.3 mW,
release 1.0's 103.3 mW plus 1 mW for SRAM 0's longer wires (design review DR18); both are goals of
the top's sign-off.

The notch is a fifth of the width and a third of the height. On rows of 3.78 um the die's height
is then 11.34 ``n`` um and the notch's lower edge 7.56 ``n`` um. Since the notch only has to
clear the band, the edge must lie at least 15 um over the band's top (990.36 um), which gives
``n`` = 133: a die of 1508.22 um and an edge at 1005.48 um, 15.12 um over the band. With 20 um
of clearance ``n`` would be 134, 1519.56 um and 7.920 mm2, over the 7.9 mm2 goal; a thinner band
under the notch saves 11.34 um of height for every 7.56 um.

.. list-table::
   :header-rows: 1

   * - item
     - size or place
   * - die
     - 5212.32 x 1508.22 um, 7.861 mm2 (release 1.0: 5212.32 x 1803.06 um, 9.398 mm2)
   * - core
     - inset 10.08 um west and east and 11.34 um south and north
   * - tile pitch
     - 848.64 um (828.96 um tiles, 19.68 um apart, the pitch rounded down to the 0.48 um site grid)
   * - band
     - y from 840.30 to 990.36 um, the full width of the core
   * - row A
     - y from 990.36 to 1181.70 um; SRAMs 1 to 5 at x = 1112.64, 1917.12, 2721.60, 3526.08 and
       4335.36 um
   * - column
     - x from 1042.56 to 1112.64 um, beside the notch, free of macros
   * - channel
     - y from 1181.70 to 1304.10 um over SRAM 1
   * - row B
     - SRAM 0 at (1112.64, 1304.10) um, its top edge 1.44 um under the core's north edge
   * - notch
     - x from 0 to 1042.56 um, y from 1005.48 um to the north edge (``n`` = 133)
   * - sequencer
     - west end of the band, below the notch, next to the pixel input pins
   * - output assembly
     - east end of the band, next to the pixel output pins
   * - configuration and coefficient loader
     - row B east of SRAM 0, under the AXI4-Lite pins

Pixel pins. Every pixel and scan pin of the west and east edges sits beside the band, so that
its wire runs straight east into the band or out of it, and never turns in a side strip. The
band under the notch runs from the tile row's top at 840.30 um to the SRAM row's bottom at
990.36 um, 150.06 um. The 15.12 um clearance above it and, on the east, row A are not the band: a
pin there would still turn. Each edge carries 193 pins: the pixel port's 180 data bits, valid,
start of frame, end of line and ready, and the nine scan chain ends.

- Width. A pin is 0.20 um wide, the width of Metal3 and Metal5, and 0.80 um long (0.16 um2,
  over the 0.144 um2 area rule). Release 1.1's 0.24 um pins left 0.42 - 0.12 - 0.10 = 0.20 um
  to a minimum wire on the next track, under the 0.21 um spacing.
- Pitch on one layer. The thin metals run on 0.42 um tracks, the layers' pitch. A via from a pin
  (Via2, Via3 or Via4: a 0.19 um cut, 0.05 um preferred enclosure) leaves a 0.29 um pad. A pin
  next to its neighbour's pad needs 0.10 + 0.21 + 0.145 = 0.455 um between centres and two pads
  side by side 0.145 + 0.21 + 0.145 = 0.50 um, so each needs two tracks, 0.84 um. On one layer,
  193 pins then take 192 x 0.84 = 161.28 um, more than the band's 150.06 um.
- Two layers. The pins therefore alternate between the two horizontal layers that the top may
  use, Metal3 and Metal5 (Metal4 runs north-south), in the band's bit order: pin k, counted from
  the bottom in the order of the names, is on Metal3 for even k and on Metal5 for odd k, 97 and 96
  pins. With 0.84 um a layer the pins would take 80.64 um, half the band, and bunch its wires;
  three tracks, 1.26 um a layer, leave a free track between two pins of a layer for a wire or a
  pad and take 96 x 1.26 = 120.96 um. Four tracks would need 161.28 um, again over the band.
- Offset. The Metal5 pins sit one track (0.42 um) above the Metal3 pin below them, over a
  Metal3 track that holds no pin, so that a Metal5 pin's wire can drop to Metal3 without
  landing on a Metal3 pin. Pin k is at y0 + (k div 2) x 1.26 + (k mod 2) x 0.42 um.
- Span. The set is centred in the band on the track grid: y0 = 854.70 um, the last pin at
  975.66 um, 14.30 um from the band's lower edge and 14.60 um from its upper edge (pin edges).
  Each pixel output and scan output pin sits on the east edge at its partner's height and on
  its partner's layer, so the bit order along both edges is release 1.1's.

The pin script places the pins by query from the band's edges in the plan, and the floorplan
check holds every such pin within the band's height on both edges, on its planned layer in turn,
at least 1.26 um from the next pin of its layer and in bit order.

Other pins: the AXI4-Lite pins, ``cfg_clk`` and ``cfg_rst_n`` sit on the north edge on Metal4
at a 1.92 um pitch between 20 and 320 um east of SRAM 0. ``clk``, ``rst_n``, ``scan_en`` and
``scan_mode`` sit on the north edge over the gap between SRAMs 2 and 3, 9.6 um apart. These are
0.24 um wide.

The notch is blocked for cells, wires and straps. Signals route on Metal1 to Metal5. The
floorplan check judges the notch's proportions, each side within one site or one row, and holds
the top's own cells to at most 25% of the core less the macros and the notch, since the tiles
and SRAMs take about 65% of the core.

Clock trees
-----------

The tile's tree is built to at most 2.7 ns of insertion delay with at most 0.4 ns of skew. Both are
measured at every register clock pin, from the late rising arrival with derates, one corner at a
time, and the skew is the latest arrival less the earliest. Every register sits behind one of
16 clock gates. Each gate is placed at the centre of its registers before the tree is built, so
that its branch starts among them. The registers are clustered in groups of at most eight, the
cells' fanout limit, within 50 um, about the spread of eight registers at the tile's mean density
of one register per 200 um2. A 4x buffer drives each cluster, the inner levels take 8x buffers
and each root a 16x buffer, with a buffer at least every 100 um of trunk. The branches are balanced
without dummy loads. The top's tree keeps the tree builder's own sizes and dummy loads, because
its gated branches spread over the 5 mm band and, sized by level, they came apart by up to
0.99 ns through the hierarchy. Two parts of it are rebuilt for power, since release 1.1's top
otherwise missed its power goal: the tree builder's delay chain at the ``clk`` pin, which delays
every top register alike, is rebuilt from 2x buffers to within one stage of its delay, and the
buffers that split clock nets over a fanout of eight are 8x buffers. The
top's tree reaches the six tile clock pins within 1.9 ns and within 0.2 ns of each other, so a
register inside a tile sees at most 4.6 ns and the hierarchy's skew stays within 0.8 ns. The top's
own registers and the ``cfg_clk`` tree are built to arrive with the tile registers, at the
tile-pin arrival plus the tile's mean insertion delay, within 0.2 ns, behind a delay trunk.
Otherwise every path between the top and a tile would fail hold at the fast corner. The SRAM clock
pins may arrive up to 0.5 ns early, which helps the read path and the SRAM's input hold (0.6 to
1.2 ns at the slow corner). The tree step hangs each SRAM clock pin on a tree net that runs 0.1 to 0.4 ns
ahead of the top registers at placement, and the ECO on the routed top moves a pin that lies
within 0.05 ns of either end of its window onto the nearest tree net 0.2 to 0.4 ns ahead. The rest of that hold is met by delay cells at the SRAM inputs.

At the top, the groups are compared by their mean arrivals at both corners on the extracted
layout. The tile registers' arrival is the tile pin's arrival plus the tile's own mean insertion
delay. The top's registers and the ``cfg_clk`` registers must lie within 0.2 ns of that mean, and
each SRAM clock pin from 0 to 0.5 ns before the mean of the top's registers.

Power grid
----------

The tile's grid is Metal1 rails, vertical Metal4 straps every 49.9 um that join them, and
horizontal Metal5 straps every 50.4 um, which are its supply pins. The top's grid has vertical
TopMetal1 straps every 60 um, which cross the tiles' Metal5 straps and join them, and horizontal
TopMetal2 straps every 80 um, which are the top's supply pins. TopMetal2 straps are 4 um wide, so
the 5 um spacing rule for TopMetal2 lines wider than 5 um does not apply to them. Over each SRAM,
Metal5 straps cross its upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join
TopMetal1.

The static drops of the two levels add up, so the 3% limit for each rail is shared out as 1% in
the tile and 2% in the top. The tile is fed over its Metal5 pins. The chip can join the top's
TopMetal2 straps only at their ends on the west and east edges, so the top's drop is judged with
the supply applied there: at the west end of every strap below the notch, and at the east end of
every strap above the notch's lower edge. The straps below the notch are fed from the west alone,
and those above it from the east alone, with the TopMetal1 straps joining the two groups.

Size
----

``SEGMENTS`` sets the size, since a tile holds ``228 * S`` table bits and the table reads grow with
it. A plain synthesis of the tile at the slow corner gave the following counts.

.. list-table::
   :header-rows: 1

   * - SEGMENTS
     - cells
     - flops
     - area (um2)
   * - 8
     - 13,375
     - 3,255
     - 279,658
   * - 16
     - 15,494
     - 5,067
     - 386,094
   * - 32
     - 21,877
     - 8,703
     - 609,031

The tile is planned at about 14,000 cells, and scan, the clock tree and repairs add to the plain
count, so ``S = 8`` comes nearest. The throughput does not depend on ``S``.

Latency
-------

The latency from an accepted beat to its output is 14 cycles while every row arrives at one beat
per cycle, within the limit of 16. The tile
takes 9 of them, and the lane's multiplies may not take more stages, because the timing
controller delays its syncs by a fixed count.

RTL freeze
----------

The RTL is frozen at commit ``5150d85``. Its last change gave the input skid register's clock gate
an enable from registers alone, because the enable's path from ``pix_in_valid`` missed setup at the
top after the gate was copied into every tile column. From the freeze on, an RTL change needs a
reason from a timing or sign-off report, a review finding or a failing test, and is listed in this
section with that reason. Release 1.2 changes ``xtc_config`` and ``xtc_top`` for the coefficient
load check only through the patch of its ECO (Release 1.2 ECO, below), so the committed RTL stays
release 1.1.1's.

Release 1.2 ECO
---------------

Release 1.2 adds COEF_CRC (interface description, "Coefficient image check") as an ECO on the
routed top of release 1.1.1, whose RTL, testbench, scripts and database stay as they are. The RTL
and testbench changes are the patch ``eco/coef_crc.patch``, which ``make coef-crc-source`` applies
to a copy in ``build/coef_crc/src``. The tile does not change. The patch changes ``xtc_config``
and adds ``core_released`` to ``xtc_top``:

- COEF_CRC, 32 flops on ``cfg_clk``, and ``crc_write``, which restarts the CRC in the cycle after
  a COEF_CRC write is accepted. Restarting it in the cycle of the write put the AXI inputs, their
  hold delays and the decode in front of all 32 flops, and the first routed trial missed setup by
  1.48 ns on that path.
- The decode of word addresses 0 to 4 (0x000 to 0x010) in place of 0 to 3, so every register
  whose next state reads the decode changes, and ID's revision 0x02.
- ``core_released``, one flop on ``clk`` beside the core's reset synchronizer.

The ECO (``make coef-crc``, ``flow/xtc_top/coef_crc.tcl``) synthesizes the patched RTL with the
frozen top's settings, and ``scripts/eco_patch_plan.py`` compares, register by register, the next
state of every register of ``xtc_config`` and of ``core_released`` in the routed netlist with the
patched synthesis, looking through buffers, hold delays and drive strengths. Each register whose
next state changed, and each new register, takes its fan-in cone from the synthesis, and the old
gates that nothing reads then are removed. The script places the new cells in the configuration
block's region with every old cell fixed, adds the new flops to the scan chains and the clock tree,
repairs the new nets with every untouched net held, and routes the changed nets incrementally.
It repairs antennas, extracts the routed top, repairs setup and hold once more on that extraction,
and fills. A database is written after each step (``7_1_netlist`` to ``7_5_route``, then
``6_1_fill``).

From release 1.2.2 the script also gives the flops of ``pix_in_ready`` and ``pix_out_valid``
(``u_beat_sequencer.pix_in_ready`` and ``u_feeder.output_busy``) the core reset from a branch of
their own (Resets): a copy of the synchronizer's scan bypass mux beside the first, with the same
inputs, and one buffer halfway to the two flops. Both cells are placed with the ECO's new cells.

The ``cfg_clk`` tree has 16 leaf buffers for its 75 flops, four or five flops a leaf, under two
split buffers that drive eight leaves each, the fanout limit of every cell in the kit's Liberty.
The new flops therefore hang on a third split buffer on the tree's root net, with a leaf for each
group of up to eight flops in turn from west to east (five leaves for 33 flops). The new branch has
as many stages as the old ones, so it arrives in the same window.

The ECO's own targets come from the plan that ``eco_patch_plan.py`` writes from the patched
synthesis before the ECO runs (``build/coef_crc/plan/figures.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 40 14

   * - figure
     - derivation
     - bound
   * - registers
     - 70 of the 73 registers of ``xtc_config`` change their next state (all but
       ``axi_awready``, ``axi_arready`` and ``axi_rvalid``), and 34 are new
     - (input)
   * - cells added
     - 885 gates and 1 tie cell of the new cones, 34 flops, 6 clock cells (one split, five leaves),
       24 buffers for the new nets over the fanout of 8, 68 hold delays (as many as the old cones
       carried), and 10% of the cones (89) for repair on the routed extraction
     - 1,107
   * - cells removed
     - the old gates that nothing reads once the changed registers take their new cones: 189
       gates and 68 hold delays
     - 257
   * - cells moved
     - every old cell is fixed while the new cells are placed and legalized
     - 0
   * - nets rerouted
     - 1,018 new nets (cone outputs, flop outputs, clock, tie, fanout and hold buffers) and 381
       old nets that gain or lose a pin (204 read by the new cones, 171 that lose loads, and the
       reset, scan enable, chain and clock nets of the new flops), with half as many again for
       the neighbours that the detailed router rips up and routes anew
     - 2,100
   * - die area
     - unchanged, release 1.1's goal
     - 7.9 mm2
   * - power on the workload
     - release 1.1.1's 103.698 mW and the new cells: 34 flops and 6 clock buffers on ``cfg_clk``
       at 57.5 MHz (about 0.04 mW of clock power) and the CRC cones, which switch only during the
       workload's coefficient load (about 0.03 mW), against release 1.1's goal
     - 104.3 mW

The [frozen] table of ``signoff/xtc_top_coef_crc.toml`` starts from the release 1.1.1 top as
``make xtc_top-eco`` rebuilds it, and keeps ports, pins, pin order, outline, placement and the
clock tree. Its exceptions are the new flops, the new clock cells and the 257 removed cells, whose
list ``make coef-crc-except`` writes from the plan. In run ``release_1_2_1b``, which signed off
release 1.2.1, the ECO added 1,014 cells, removed 257, resized and moved none and rerouted 1,675
nets, and the top's workload power rose by 0.084 mW to 103.782 mW. The ECO's routing differs
between clean builds: runs ``release_1_2`` and ``release_1_2_1`` rerouted 1,671 nets.
