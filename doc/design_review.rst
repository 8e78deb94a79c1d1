Design review
=============

The plan was reviewed against the requirements before design work started, by working concrete
cases through it. Each row gives the failing case, its severity, the fix now in the specification
(or the reason for none) and the test or run that covers it. Rows DR10 to DR13 come from a second
reading of the plan, rows DR15 to DR18 from the review of the derivative outline for release
1.1, and rows DR19 to DR22 from the review of the plan's pixel pins for release 1.1.1 and of its
coefficient load check for release 1.2. The status column says what has run so far.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 27 20 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - Row r+1's first beat follows row r's last, then the input pauses. Draining advanced anyway,
       so a bubble sat between beats 0 and 1, the lateral exchange used stale terms, and with one
       idle cycle between rows a read and a write met on one single-port SRAM.
     - high
     - Drain advances stop once the next row's first beat enters. SRAM writes go through a
       one-word buffer that writes in the first cycle without a read.
     - Bench run ``test=gaps``: gaps of 1 to 14 cycles between rows and a gap after a row's first
       beat while the previous row drains, bit-exact. Assertion in ``xtc_row_sram``.
     - passes
   * - DR2
     - A row ends early with an odd beat count. Its last word was never written, and the next row
       read a stale word.
     - high
     - Rows end at ``pix_in_eol``, after 640 beats, or before a ``pix_in_sof``. A row that ends on
       an even index writes its last word with the upper half zero. A wrong length sets ROW_ERROR
       and makes the following rows first rows until the next ``pix_in_sof``.
     - Bench run ``test=rows``: short rows of odd and even length, a long row, a ``pix_in_sof``
       in mid-row, bit-exact, with ROW_ERROR read back.
     - passes
   * - DR3
     - ENABLE is cleared at row 100. IDLE rose in the blanking, so a COEF_DATA write was accepted
       and the next rows ran on a shifted image. During ``rst_n`` alone IDLE also read 1.
     - high
     - ENABLE clear stops acceptance at the end of the row in progress. IDLE needs the core out of
       reset, ENABLE clear, no row in progress and an empty pipeline. Every other COEF_DATA write
       gets SLVERR and changes nothing.
     - Bench run ``test=coef_guard``: COEF_DATA writes with ENABLE set, in blanking with ENABLE set
       and during ``rst_n`` alone, checking SLVERR, the read-back and the output afterwards.
     - passes
   * - DR4
     - ``cfg_rst_n`` pulsed during a load set ENABLE back to 1 over a half-loaded image, and its
       asynchronous assertion could cut a write's two shifts to one.
     - medium
     - ENABLE resets to 0. Every flop takes its domain's synchronized reset, which asserts and
       releases on a clock edge (DR11). A started pair of shifts finishes in the core domain.
     - Bench run ``test=cfg_reset``: ``cfg_rst_n`` in each ``clk`` cycle of a COEF_DATA transfer
       and in mid-load. The crossings check of sign-off. Sign-off slack of the configuration
       reset's assertion through the flops' clear arcs into ``clk``.
     - met: bench passes; crossings pass at both levels; the assertion into ``clk`` meets setup by
       +2.738 ns (slow) and hold by +0.720 ns (fast) (run ``release_1_2_2b``)
   * - DR5
     - ``rst_n`` alone at beat 300, stream resumed at beat 305. The count restarted in mid-row and
       the next row read misplaced, never-written SRAM words.
     - medium
     - After ``rst_n`` every row is a first row until the next ``pix_in_sof``.
     - Bench run ``test=core_reset``: ``rst_n`` at its minimum length in mid-row, alone and with
       ``cfg_rst_n``, then a resumed stream, bit-exact. The four-state Icarus run.
     - bench passes; the four-state Icarus run (``make reset-sim``) shows no unknown control output
   * - DR6
     - The clock budget gave the top 1.9 ns to the tile pins and nothing for the top's own
       registers and SRAM clocks. Unpadded, they arrive 2.7 ns before the tile flops and every path
       between the top and a tile fails hold at the fast corner.
     - high
     - Tile skew 0.4 ns and 0.2 ns between tile pins. The top's registers and the ``cfg_clk`` tree
       are built to the tile-pin arrival plus the tile's mean insertion, within 0.2 ns, behind a
       delay trunk. SRAM clocks may be up to 0.5 ns early.
     - The clock script on the routed top, insertion and skew through the hierarchy against 4.6 and
       0.8 ns. Flat hold timing at the fast corner.
     - met on the routed top (run ``release_1_0``): hierarchy insertion 3.080 ns, skew 0.576 ns
       slow and 0.290 ns fast, tile pins 0.122 ns apart; flat hold +0.010 ns at the
       fast corner
   * - DR7
     - A factor of 1.2 from synthesis to final area gave a tile at 65 to 69% utilization.
     - medium
     - A factor of 1.4 on a plain synthesis, 1.2 on one mapped to scan flops.
     - The floorplan check on the placed and the final tile, against 58%.
     - met: 55.3% placed, 57.98% final on the 828.96 um tile, judged at 57.5% to 58.5% (run
       ``release_1_0``)
   * - DR8
     - The tile's vertical Metal5 straps ran parallel to the top's TopMetal1, so the top could not
       join them.
     - medium
     - The tile's grid is Metal1 rails, sparse vertical Metal4 straps and horizontal Metal5
       straps, which are its supply pins. The top's vertical TopMetal1 crosses them.
     - Sign-off grid and ir at both levels, with every tile supply pin reached at the top.
     - met: grid and ir pass at both levels, every tile and SRAM supply pin reached at the top
       (tile 0.115%, top 0.102% drop, run ``release_1_0``)
   * - DR9
     - The SRAM's input hold is 0.6 to 1.2 ns at the slow corner, so write data and address from
       registers beside the pins fail hold at the slow corner as well.
     - medium
     - SRAM clocks up to 0.5 ns early, and about two delay cells a SRAM input in the band.
     - Sign-off hold at the slow and fast corners on the top, with the SRAM pins' worst paths in
       the run record.
     - met: worst SRAM input hold +0.060 ns slow at ``g_tile[1]``'s ``A_DIN[24]``; every hold
       path +0.012 ns or more at the fast corner (run ``release_1_0``)
   * - DR10
     - The output registers are clocked about 4.4 ns after the edge at port ``clk``, after
       ``pix_out_*`` is due if the 4.35 ns output delay counts from that port edge.
     - low
     - None needed in the design. Port delays count from the mean clock arrival at the port
       registers, as the specification states, and the integration notes give the insertion delay
       that the chip's tree must allow for at the macro's clock pin.
     - Sign-off slack on the output ports with budgets from the mean arrival.
     - wrong as stated; clarified
   * - DR11
     - ``cfg_rst_n`` falls just before a ``cfg_clk`` edge during a COEF_DATA write. Flops cleared
       asynchronously feed the flops that launch into the core, which can capture a mix of old and
       cleared bits and hand the core a wrong word.
     - high
     - ``xtc_reset_sync`` asserts and releases each domain's reset on a clock edge, and every flop
       of the domain takes it on its clear. Static timing covers the release as recovery and
       removal, and the assertion through the flops' clear arcs into the other domain and the
       handshake and AXI outputs. Inside its own domain the assertion is a false path, since it
       clears every flop before the next edge. The minimum reset lengths include the synchronizer
       stages.
     - Bench run ``test=cfg_reset`` (``cfg_rst_n`` in each cycle of a transfer). Sign-off recovery,
       removal and clear-arc slack, and crossings. Flat timing's reset-assertion margin.
     - fixed; bench passes; core reset into ``cfg_clk`` setup +0.619 ns (slow), hold +0.904 ns (fast),
       configuration reset into ``clk`` setup +2.738 ns (slow), hold +0.720 ns (fast); assertion margin
       1.933 ns (slow) (run ``release_1_2_2b``)
   * - DR12
     - The crossings were timed with ``cfg_clk`` and ``clk`` aligned at the ports, although an
       integrator's divider delivers ``cfg_clk`` late. A status bit could then be captured a cycle
       early.
     - medium
     - The specification allows ``cfg_clk`` from 0.1 ns early to 0.3 ns late against ``clk``. The
       constraints apply that window as source latency, and the crossings close with it.
     - Sign-off setup and hold on the ``clk``/``cfg_clk`` crossings in both modes.
     - met: top setup and hold pass in ``func`` and ``shift`` with the window applied, and
       crossings pass (run ``signoff_full``)
   * - DR13
     - The link is lost after beat 299 without ``pix_in_eol`` and restarts with ``pix_in_sof``.
       The new frame's beats continued the old row, and every later row of the frame lost its
       history.
     - medium
     - A beat with ``pix_in_sof`` always starts a new row at index 0. The beat before it ends the cut
       row as its east edge, ROW_ERROR is set, and the new frame's history is valid.
     - Bench run ``test=rows`` with a ``pix_in_sof`` in mid-row, bit-exact.
     - fixed; bench passes
   * - DR14
     - With a tile of 862 um, a 200 um band and SRAMs of 191 um, the stack below the notch is about
       1,270 um. A notch of a third of the height that clears SRAMs 0 and 1 then needs a die of
       about 1,900 um, and the plan's figures for band, notch and height cannot all hold.
     - low
     - The notch's lower edge sits 20 um above SRAMs 0 and 1, which sets the die height at 1.5 times
       the stack. The band is 151 um, which holds the band's 220 wires with room to spare.
     - The floorplan check on the placed top (notch keep-out, pin sides, macro orientation).
     - passes at placement and on the final top, with the tiles' channels judged at 20 um at
       most (19.68 um, run ``release_1_0``)
   * - DR15
     - SRAM 0's wires were to run through the gap between SRAMs 1 and 2. With the planned moves
       that gap is 24.16 um, about 100 vertical tracks on Metal2 and Metal4 (59 after the flow's
       adjustments), against about 110 wires of the frozen feeder. The path was also 2.1 to
       2.9 mm, not 1.3 mm.
     - high
     - A column of about 70 um between the notch and SRAM 1 carries SRAM 0's wires; SRAM 1 starts
       near 1,112.56 um and the path is about 1.4 mm.
     - Global route of the new top with no overflow, its congestion map in the run record, and
       slow-corner setup and fast-corner hold on SRAM 0's paths after routing.
     - passes in run ``release_1_1``: global route ended with no overflow, the column's
       gcells at a mean of 93.4% and at most 100% of capacity (``runs/outline_1_1.rst``); on the
       extracted top, SRAM 0's address and enables, write data and read data met slow-corner
       setup by 3.415, 6.825 and 1.260 ns and fast-corner hold by 0.410 ns (address) and 0.085 ns
       (write data)
   * - DR16
     - The notch is a third of the height on 3.78 um rows, so height is 11.34 n um. A 150 um band
       with 20 um of clearance lands on n = 134, 7.920 mm2, over the 7.9 mm2 goal.
     - medium
     - 15 um of clearance or a 145 um band under the notch, n = 133, 1,508.22 um, 7.861 mm2.
     - ``signoff`` goal on ``die_area_um2`` in the top's configuration, and the floorplan check
       of the notch's proportions.
     - met in run ``release_1_1``: ``die_area_um2`` 7,861,325 against the goal of at most
       7,900,000, and the floorplan check finds the notch 1042.56 x 502.74 um, a fifth of the
       width and a third of the height
   * - DR17
     - The top's floorplan check divides every cell and macro by the core. On the smaller core the
       tiles and SRAMs alone take 64.6%, and 68.0% with the top's cells, over the check's 60%.
     - medium
     - The check divides by the core less the macros and the notch.
     - The floorplan check on the placed and final top in CI and in ``make signoff``, with a
       failing case.
     - passes in run ``release_1_1`` and in CI: the top's cells fill 8.91% (placed) and 11.88%
       (final) of the core less the macros and the notch, at most 25%; the case that adds
       400,000 um2 of cells fails it at 27.24%, and the case that raises the die fails the
       notch's proportions
   * - DR18
     - The goal asked for no rise in the top's power, but the removed area held only straps,
       while tile 0's SRAM wires grow by about 1.5 mm each (an estimated 0.35 to 0.6 mW more).
     - low
     - Top power on the workload at most 1 mW over release 1.0's 103.3 mW.
     - ``signoff`` power on the workload in the release run, against the top's own goal.
     - met in run ``release_1_1``: 104.128 mW against the goal of at most 104.3 mW (release
       1.0.1: 103.514 mW). The first routed top read 104.547 mW; the tree builder's delay chain
       at the clk pin and the clock net splits then moved from 16x to 2x and 8x buffers
   * - DR19
     - ``rst_n`` pulsed after write 150 of the 342 writes of a full load. The tables clear, IDLE
       returns, writes 151 to 342 are answered OKAY, and COEF_CRC, never restarted, equals the CRC
       of the whole image, while tiles 3 to 5 and part of tile 2 hold zeros and pass codes
       unchanged.
     - high
     - ``rst_n`` restarts COEF_CRC too. The core domain sends its reset state on one new wire from
       a register that the synchronized core reset clears, since ``core_idle`` cannot tell a reset
       from a running row. The assertion's path through that register into COEF_CRC is timed.
     - Bench run in the ECO's patch with ``rst_n`` alone between two COEF_DATA writes and between
       the two shifts of one, then the rest of the load, checking that COEF_CRC matches only the
       writes after the reset.
     - passes: ``core_released`` restarts COEF_CRC; bench test ``crc_core_reset`` pulses ``rst_n``
       between writes 170 and 171 of a full load and at each ``clk`` cycle 0 to 11 of one write
       (SLVERR at 0 to 5, OKAY at 6 to 11), each followed by the rest of a load, and COEF_CRC
       matches only the writes answered OKAY after the reset (release 1.2 run); the core reset's
       assertion into ``cfg_clk``, ``core_released`` included, meets setup by +0.619 ns (slow) and hold
       by +0.904 ns (fast) (run ``release_1_2_2b``)
   * - DR20
     - The ``cfg_clk`` tree has about ten leaves for 75 flops. Hanging 32 more flops on them puts
       10 or 11 sinks on a leaf, over the fanout limit, while four new leaf buffers would fail the
       [frozen] clock tree check if its exceptions named only the removed cells and added flops.
     - medium
     - About four new leaf buffers on the branch to the configuration block, built into the
       ``cfg_clk`` window, listed by name under the [frozen] exceptions with any new clock gate,
       and counted in the cells-added target.
     - The ECO's ``signoff`` run (frozen, electrical, clocks) and the project's clock script on the
       ECO's top for the ``cfg_clk`` window.
     - passes, with a different tree: the routed tree has 16 leaves of four or five flops under
       two split buffers that each drive eight leaves, the fanout limit, so the 33 new flops hang
       on a third split on the root net with five leaves (specification, Release 1.2 ECO); the six
       cells are listed as ``coef_crc_clk*`` under the [frozen] exceptions and counted in the
       cells-added bound (release 1.2 run)
   * - DR21
     - The 165 um between the band's lower edge and the notch includes the 15.12 um clearance,
       and on the east row A, so 17 to 23 pins on each edge would still sit above the band and
       turn. Judged only at global route, the Metal3 spacing violations that cost 45 minutes
       would not show.
     - low
     - Every pixel pin within the band's 150.06 um, alternating between Metal3 and Metal5 at
       pitches derived from their rules (specification, Floorplan, "Pixel pins").
     - The top's floorplan check holding the pins within the band's height on both edges, with a
       failing case; the detailed route's violations per pass and time in the run record.
     - passes in run ``release_1_1_1``: every pixel pin lies within 840.30 to 990.36 um on both
       edges (854.60 to 975.76 um), the floorplan check holds them on placed and final tops and
       fails release 1.1's layout and a damaged copy; detailed route passes 5,905, 585, 482, 8 and
       0 violations (none at the pins) in 277 s, and the route stage took 6.9 minutes against
       release 1.1's 32 violations at the pins and 52.7 minutes (``runs/release_1_1_1.rst``)
   * - DR22
     - "Above 0x010 answers SLVERR" under a decode of bits [11:2] lets 0x012 restart the CRC with
       OKAY, and under a full decode leaves 0x00D to 0x00F without a rule.
     - low
     - The decode keeps its rules: bits [1:0] must be zero, and word addresses from 0x014 answer
       SLVERR.
     - Bench accesses to 0x010, 0x011 and 0x014 in the ECO's patch.
     - passes: bench test ``crc_decode`` reads and writes 0x010 (OKAY), 0x011 to 0x013, 0x014 and
       aliases of 0x010 such as 0x110 and 0x810 (SLVERR, read data 0, no register changed), and
       the ``axi`` run refuses 0x011 and 0x013 (release 1.2 run)
