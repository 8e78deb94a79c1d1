Pollux-XTC interface
====================

This is what you see at the ports and registers of ``xtc_top`` and ``xtc_tile``. It is complete
enough to verify the block from. The arithmetic and the row rules are in the Pollux-XTC
specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 115 MHz
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, ``clk`` divided by 2, rising with a rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, at least 8 ``clk`` cycles
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - configuration reset, active low, over at least 8 rising edges of ``cfg_clk``
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - static
     - scan shift enable and scan mode, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - ``clk``, ``cfg_clk``
     - scan chains; chains 0 to 7 on ``clk``, chain 8 on ``cfg_clk``
   * - ``pix_in_data``
     - in
     - 180
     - ``clk``
     - input beat, pixel ``t`` in bits ``[30t+29:30t]``
   * - ``pix_in_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``pix_in_sof``
     - in
     - 1
     - ``clk``
     - first beat of a frame
   * - ``pix_in_eol``
     - in
     - 1
     - ``clk``
     - last beat of a row
   * - ``pix_in_ready``
     - out
     - 1
     - ``clk``
     - beat accepted when ``pix_in_valid`` and ``pix_in_ready`` are high at a rising edge
   * - ``pix_out_data``
     - out
     - 180
     - ``clk``
     - compensated beat, same layout as ``pix_in_data``
   * - ``pix_out_valid``
     - out
     - 1
     - ``clk``
     - output beat valid
   * - ``pix_out_sof``
     - out
     - 1
     - ``clk``
     - the beat was accepted with ``pix_in_sof``
   * - ``pix_out_eol``
     - out
     - 1
     - ``clk``
     - last beat of a row
   * - ``pix_out_ready``
     - in
     - 1
     - ``clk``
     - output beat taken when ``pix_out_valid`` and ``pix_out_ready`` are high at a rising edge
   * - ``axi_awaddr``, ``axi_awvalid``, ``axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``cfg_clk``
     - write address channel
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wvalid``, ``axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``cfg_clk``
     - write data channel
   * - ``axi_bresp``, ``axi_bvalid``, ``axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``cfg_clk``
     - write response channel
   * - ``axi_araddr``, ``axi_arvalid``, ``axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``cfg_clk``
     - read address channel
   * - ``axi_rdata``, ``axi_rresp``, ``axi_rvalid``, ``axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``cfg_clk``
     - read data channel

Pixel stream
~~~~~~~~~~~~

Both pixel interfaces follow the valid/ready rules of AXI4-Stream. Once ``pix_out_valid`` is high,
it stays high and the output beat stays unchanged until the beat is taken. ``pix_in_ready`` and
``pix_out_valid`` are driven from registers. ``pix_out_data``, ``pix_out_sof`` and ``pix_out_eol``
carry no meaning while ``pix_out_valid`` is low. ``pix_in_ready`` is low while the core domain is in
reset, and while ENABLE is clear and no row is in progress. Flags are ignored on a beat that is not
accepted.

With the output ready and ENABLE set, ``pix_in_ready`` stays high, so a row can be delivered at one
beat per cycle and rows can follow each other with no gap. Each accepted beat then leaves on
``pix_out_*`` exactly 14 cycles after it was accepted, as long as no row pauses once its first
beat has been accepted.

Configuration registers
-----------------------

The slave decodes ``axi_awaddr`` and ``axi_araddr`` in full. An address above 0x010, or one whose
bits [1:0] are not zero, is answered with SLVERR, a read of it returns 0 and a write changes
nothing. The first address answered with SLVERR above the registers is therefore 0x014, and 0x011
is refused for its low bits. A write whose ``axi_wstrb`` is not 4'b1111 is answered with SLVERR and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x5854_02SS
     - [31:16] 0x5854, [15:8] revision 0x02, [7:0] SEGMENTS (0x08). A write is ignored and answered
       with OKAY.
   * - 0x004
     - CTRL
     - RW
     - 0x0000_0000
     - [0] ENABLE. Other bits read 0 and ignore writes. Reset by ``cfg_rst_n``.
   * - 0x008
     - STATUS
     - RO, W1C
     - see fields
     - [0] IDLE, read-only. [1] ROW_ERROR, sticky, cleared by writing 1 and by ``rst_n``. Other bits
       read 0. IDLE reads 0 while the core is in reset.
   * - 0x00C
     - COEF_DATA
     - RW
     - 0x0000_0000
     - Write: shifts [15:0] and then [31:16] into the coefficient chain. Read: the last two words
       that left the chain, the earlier one in [15:0]. Cleared by ``rst_n``.
   * - 0x010
     - COEF_CRC
     - RO, W restarts
     - 0x0000_0000
     - [31:0] CRC-32 of the data of every COEF_DATA write answered OKAY since the last restart. A
       write of any value restarts it. Restarted by ``cfg_rst_n`` and by ``rst_n``.

STATUS.IDLE is 1 when the core domain is out of reset, CTRL.ENABLE is 0, no row is in progress and
the pipeline, both skid buffers and the SRAM write buffer are empty. A read returns STATUS as it
stands just before the ``cfg_clk`` edge that accepts the read. ROW_ERROR sets at the ``clk`` edge
that accepts the beat that ends a wrong-length row, and IDLE changes one ``clk`` edge after its
conditions do.

Release 1.1.1 has no COEF_CRC. Its ID reads revision 0x01 and it answers 0x010 with SLVERR.

Coefficient image check
~~~~~~~~~~~~~~~~~~~~~~~

COEF_CRC is the CRC-32 of the Ethernet standard, the same function as ``crc32`` of zlib:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - parameter
     - value
   * - polynomial
     - 0x04C1_1DB7 (0xEDB8_8320 bit-reversed)
   * - bit order
     - each bit enters least significant bit first, input and output reflected
   * - initial remainder
     - 0xFFFF_FFFF, loaded by every restart
   * - final inversion
     - COEF_CRC reads the remainder XOR 0xFFFF_FFFF, so it reads 0x0000_0000 after a restart
   * - data of one write
     - the 32 bits of ``axi_wdata``, bit 0 first and bit 31 last, which is [15:0] (the first
       shift) ahead of [31:16] (the second shift)

A write's data therefore enters as four bytes in little-endian order, and after a series of
COEF_DATA writes COEF_CRC equals ``crc32`` over their data laid out as 4 bytes a word in write
order. COEF_CRC is updated once for each COEF_DATA write answered OKAY, in the ``cfg_clk`` cycle in
which the response is decided, so a read that follows the response returns the updated value.
A COEF_DATA write answered with SLVERR leaves it unchanged. One dropped by ``cfg_rst_n`` leaves it
at 0x0000_0000 after the reset, even if the write's shifts finish in the core.

Worked example, computed with Python's ``binascii.crc32``: after a restart, a COEF_DATA write of
0x1234_5678 makes COEF_CRC read 0xAF6D_87D2 (``crc32`` of the bytes 78 56 34 12), and a second
write of 0x9ABC_DEF0 makes it read 0x8682_9DEB (``crc32`` of 78 56 34 12 F0 DE BC 9A). For a
check of the parameters alone, ``crc32`` of the ASCII string "123456789" is 0xCBF4_3926.

To check a coefficient load, write COEF_CRC (any value) with STATUS.IDLE set, write the image to
COEF_DATA, then read COEF_CRC and compare it with ``crc32`` of the image. A match means that every
write was answered OKAY in order and that no core reset came between them. Restart and load again
on a mismatch.

Resets restart COEF_CRC as follows. ``cfg_rst_n`` resets it to 0x0000_0000 with the rest of the
configuration block. ``rst_n`` restarts it as well, because a core reset clears the tables. The
core domain tells the configuration block that it is in reset on one wire, from a flop that is
reset with the core and sets one ``clk`` cycle after the core's reset is released. COEF_CRC is
held at 0x0000_0000 while that flop is clear, so a reset of the core of any length restarts it.

Transaction rules
~~~~~~~~~~~~~~~~~

The slave handles one transaction at a time. It accepts a write when both ``axi_awvalid`` and
``axi_wvalid`` are high, and takes the address and the data in the same cycle. It accepts a read
when ``axi_arvalid`` is high. As AXI4-Lite requires, the master must hold ``axi_awaddr``,
``axi_wdata``, ``axi_wstrb`` and ``axi_araddr`` stable while their valid is high and the transfer
has not been accepted, and must hold every valid low while ``cfg_rst_n`` is asserted.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - write and read requested in the same cycle
     - The write is accepted first. The read is accepted after the write response has been taken,
       and returns the state after the write.
   * - read and write both waiting
     - When the slave becomes free it takes the write if ``axi_awvalid`` and ``axi_wvalid`` are both
       high in that cycle, else the read. A request raised later waits for the transaction taken.
   * - read while a write waits for its response
     - The read waits until the write response has been taken.
   * - back-to-back COEF_DATA writes
     - Each write makes its two shifts before it is answered, so the shifts of successive writes
       never interleave, and each read of COEF_DATA after a response returns that write's
       read-back.
   * - COEF_DATA write with STATUS.IDLE at 0
     - SLVERR, no shift.
   * - COEF_DATA write while ``rst_n`` is asserted or the core is still in reset
     - SLVERR, no shift.
   * - ``rst_n`` asserted while a COEF_DATA write waits for its shifts
     - SLVERR. The reset clears the tables.
   * - ``cfg_rst_n`` asserted during a transaction
     - The transaction is dropped without a response. Shifts that have started in the core
       finish.
   * - CTRL write that clears ENABLE during a row
     - OKAY. The row runs to its end, then ``pix_in_ready`` falls and IDLE rises once the pipeline
       is empty. A ``pix_in_sof`` beat accepted before ``pix_in_ready`` falls cuts the row, and
       the row that it starts runs to its end first.
   * - CTRL write that clears ENABLE between rows
     - OKAY. A beat accepted at the first ``clk`` edge after the ``cfg_clk`` edge that accepts the
       write still starts a row that runs to its end. Wait for IDLE before loading tables.
   * - CTRL write that sets ENABLE
     - OKAY. Beats are accepted from then on, the first as index 0 of a row.
   * - STATUS write
     - OKAY. A 1 in bit 1 clears ROW_ERROR. ROW_ERROR clears at the first ``clk`` edge after the
       ``cfg_clk`` edge that accepts the write. A row that ends with a wrong length at that ``clk``
       edge or later sets it again.
   * - ID write
     - OKAY, no effect.
   * - COEF_CRC write
     - OKAY, whatever STATUS.IDLE says. COEF_CRC restarts and reads 0x0000_0000 in the next
       transaction. The data and its strobes must be a full word, as for every register.
   * - COEF_CRC read after a COEF_DATA write's response
     - Returns the CRC including that write if it was answered OKAY, and without it if it was
       answered SLVERR.
   * - ``cfg_rst_n`` asserted during a COEF_DATA write
     - The write is dropped without a response and COEF_CRC is 0x0000_0000 after the reset, even if
       the write's shifts finish in the core.
   * - ``rst_n`` alone, asserted and released between two COEF_DATA writes
     - COEF_CRC restarts. Once IDLE is back, the writes that follow are answered OKAY and COEF_CRC
       covers only them.
   * - ``rst_n`` alone, asserted between the two shifts of a COEF_DATA write
     - SLVERR for that write, and COEF_CRC restarts. It covers only the writes answered OKAY after
       the reset.
   * - access to COEF_CRC in the first ``cfg_clk`` cycle after ``cfg_rst_n`` or ``rst_n`` is
       released
     - A read returns OKAY and 0x0000_0000. A write returns OKAY and leaves 0x0000_0000.
   * - read or write of 0x010
     - OKAY, COEF_CRC.
   * - read or write of 0x011 or 0x014
     - SLVERR. A read returns 0, a write changes nothing and leaves COEF_CRC unchanged.

A response comes at the earliest in the cycle after the transaction is accepted. A COEF_DATA write
that is accepted with IDLE set is answered once its two shifts are done, within 8 ``cfg_clk``
cycles.

Tile ports
----------

``xtc_tile`` has ``clk`` only. Every output is driven straight from a register of the tile. Every
input is driven by a register in the top or in a neighboring tile, except ``adv``, which the top
decodes from its registers in the same cycle, and ``feed_prev``, which passes a 2:1 multiplexer
that picks the half of the SRAM capture bank for the beat's parity.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - port
     - dir
     - width
     - edge
     - description
   * - ``clk``
     - in
     - 1
     - north
     - core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronized core reset from the top, active low
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - north
     - scan shift enable, scan mode
   * - ``adv``
     - in
     - 1
     - north
     - advance enable of every pipeline register
   * - ``coef_shift``
     - in
     - 1
     - north
     - shift enable of the coefficient chain
   * - ``feed_code``
     - in
     - 30
     - north
     - the tile's pixel, red in [9:0]
   * - ``feed_prev``
     - in
     - 30
     - north
     - the previous row's output codes of the same pixel
   * - ``feed_first_row``
     - in
     - 1
     - north
     - the beat belongs to a first row: zero swing in every lane
   * - ``feed_west_edge``
     - in
     - 1
     - north
     - use the west edge value in place of ``west_lat_in`` (tile 0, first beat of a row)
   * - ``feed_east_edge``
     - in
     - 1
     - north
     - use the east edge value in place of ``east_lat_in`` (tile 5, last beat of a row)
   * - ``comp_code``
     - out
     - 30
     - north
     - compensated pixel, 9 advances after the pixel entered the tile's input register
   * - ``west_lat_in``
     - in
     - 16
     - west
     - lateral term of the column west of lane 0, for the beat in stage 4
   * - ``east_lat_out``
     - out
     - 16
     - east
     - lane 2's lateral term, stage 4
   * - ``west_lat_out``
     - out
     - 16
     - west
     - lane 0's lateral term, stage 5
   * - ``west_lat_lead``
     - out
     - 16
     - west
     - lane 0's lateral term, stage 4
   * - ``east_lat_in``
     - in
     - 16
     - east
     - lateral term of the column east of lane 2, for the beat in stage 5
   * - ``coef_in``, ``coef_out``
     - in, out
     - 16, 16
     - west, east
     - coefficient chain
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - west, east
     - scan chains

The east and west pins of a pair (``west_lat_in`` and ``east_lat_out``, ``west_lat_out`` and
``east_lat_in``, ``coef_in`` and ``coef_out``, ``scan_in`` and ``scan_out``) sit at the same
heights, so that abutted tiles connect straight across.
