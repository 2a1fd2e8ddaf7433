Interface
=========

decon takes 16 x 16 tiles of 12-bit pixels on an AXI4-Stream slave in the clk_core domain and
returns deconvolved 8 x 8 blocks on an AXI4-Stream master in the clk_out domain. Configuration
travels in-band on the input stream. This chapter gives everything that is seen at the ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - function
   * - clk_core
     - in
     - 1
     - --
     - core clock, 943 ps
   * - rst_core_n
     - in
     - 1
     - async
     - core reset, active low
   * - s_axis_tdata
     - in
     - 64
     - clk_core
     - input stream data, four 16-bit lanes
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - input stream valid
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - last beat of a packet
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - input stream ready
   * - status_error
     - out
     - 1
     - clk_core
     - sticky, set by a malformed packet
   * - clk_out
     - in
     - 1
     - --
     - output clock, 1.667 ns
   * - rst_out_n
     - in
     - 1
     - async
     - output reset, active low
   * - m_axis_tdata
     - out
     - 64
     - clk_out
     - output stream data, four 16-bit lanes
   * - m_axis_tvalid
     - out
     - 1
     - clk_out
     - output stream valid
   * - m_axis_tlast
     - out
     - 1
     - clk_out
     - last beat of a block
   * - m_axis_tready
     - in
     - 1
     - clk_out
     - output stream ready
   * - scan_en
     - in
     - 1
     - --
     - scan shift enable, 0 in functional mode
   * - test_mode
     - in
     - 1
     - --
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 17
     - --
     - scan chain inputs (0 to 15 clk_core, 16 clk_out)
   * - scan_out
     - out
     - 17
     - --
     - scan chain outputs


Lane l of a beat is bits 16 l + 15 to 16 l. Both streams follow AXI4-Stream: a transfer happens on a
rising clock edge where tvalid and tready are both 1, and once tvalid is 1 the master holds data,
last and valid until the transfer.

Packets
-------

Every packet is one header beat followed by data beats, the last of which has tlast. A header is
recognised by lane 3 equal to 16'hDEC0. Lane 0 bits 3:0 give the type.

.. list-table::
   :header-rows: 1

   * - type
     - packet
     - header fields
     - data beats
     - data
   * - 1
     - tile
     - lane 1: tile column tx (0 to 64); lane 2: band ty (0 to 65535)
     - 64
     - pixel (r, c) in lane c mod 4 of beat 4 r + c / 4, bits 11:0
   * - 2
     - OTF
     - lane 1 bits 3:0: zone (0 to 11)
     - 128
     - bin 2 b in lanes 0 (re) and 1 (im), bin 2 b + 1 in lanes 2 and 3 of beat b
   * - 3
     - zone table
     - --
     - 17
     - entry i in lane i mod 4 of beat i / 4, bits 3:0 (bits 15:4 ignored); entries 0 to 64 used
   * - 4
     - window
     - --
     - 4
     - w[n] in lane n mod 4 of beat n / 4
   * - 5
     - noise table
     - --
     - 4
     - g[i] in lane i mod 4 of beat i / 4


Pixel lanes carry bits 15:12 as zero, so a pixel beat never looks like a header; the block uses
bits 11:0 only and does not check data beats for the marker. Header bits not named above are
ignored; tx is the whole of lane 1, and the OTF zone is lane 1 bits 3:0. A tile's zone and bypass
are taken at its header, and the mean of a short tile includes its zero padding. OTF values are Q1.14 (16384 is 1.0) in bin order (see Datapath
arithmetic). A window coefficient w[n] is w[n] / 2^16. The noise table gives gamma = g[i] / 2^16
for tiles whose mean pixel value m (the sum of the tile's 256 pixels, shifted right by 8) has
m >> 8 = i. The zone table gives the zone of every tile in tile column tx.

Tiles and blocks
----------------

A stripe of width W (8 to 512, a multiple of 8) and height H (a multiple of 8) is sent as H/8 + 1
bands of W/8 + 1 tiles, band by band, each band from tx = 0. Tile (tx, ty) covers stripe columns
8 tx - 8 to 8 tx + 7 and rows 8 ty - 8 to 8 ty + 7; the DMA supplies the samples outside the stripe.
Each output pixel is covered by four tiles, whose windowed shares add up to the deconvolved pixel.

The arithmetic of a tile depends on the tiles before it in the stripe (its offset code, Datapath
arithmetic, Window) and on no tile sent before the stripe's tile (0, 0), so a stripe sent again
from tile (0, 0) with the same tables gives the same blocks.

Tile (tx, ty) completes block (tx - 1, ty - 1), which covers stripe columns 8 tx - 8 to 8 tx - 1 and
rows 8 ty - 8 to 8 ty - 1, and sends it when tx and ty are both at least 1. A block is 16 beats:
beat i holds row i / 2, columns 4 (i mod 2) to 4 (i mod 2) + 3 in lanes 0 to 3, as 12-bit values in
bits 11:0 with bits 15:12 zero, and tlast is on beat 15. Blocks leave in the order of their tiles.

The line store keeps 512 columns, so the share of a tile at tx = 64 that lies right of column 511 is
not kept. Tiles must come in the order above; a tile out of order is processed but its block
combines the shares that the store holds, which the specification does not define further.

Default state
-------------

After rst_core_n, the window is the sine-squared window ``w[n] = min(65535, round(2^16 sin^2(pi (n +
0.5) / 16)))``, every zone table entry is 15, every OTF is invalid, and every noise table entry is 0.
A tile is therefore passed with the filter bypassed until an OTF and a zone table are loaded.

Malformed packets
-----------------

Each case below sets status_error, which rises on the clk_core edge after the transfer of the beat
that shows the fault and stays set until rst_core_n. The defined outcome is given.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - beat where a header is due is no header
     - discarded, with every beat up to and including tlast
   * - unknown type, or tx above 64
     - whole packet discarded up to tlast
   * - header with tlast
     - discarded
   * - OTF zone 12 or above
     - whole packet discarded up to tlast
   * - tile shorter than 64 data beats
     - padded with zero pixels to 64 beats and processed
   * - tile longer than 64 data beats
     - beats after the 64th discarded up to tlast
   * - OTF shorter or longer than 128 data beats
     - bins received are written (at most 256), the zone stays invalid until a complete OTF packet for it arrives
   * - zone, window or noise table with a wrong
     - nothing written: tables are staged and written only at a
   * - length
     - tlast on the exact last beat
   * - tile whose zone entry is 12 or above, or
     - processed with the filter bypassed (no error: an empty zone is
   * - whose zone's OTF is invalid
     - the default)


An OTF packet marks its zone invalid at its header (a header with tlast is discarded and changes
nothing). A long packet sets status_error when its last data beat arrives without tlast.

Ordering
--------

Packets take effect in stream order. A configuration packet that writes a table is not accepted
(s_axis_tready stays 0 at its header) until every earlier tile has passed the last unit that reads
that table: decon_window for the window, decon_filter for the window spectrum, the OTFs and the
noise table, and decon_ingress for the zone table. A later tile waits, in turn, until the table is
written; after a window packet that includes the computation of the window's spectrum, which takes
2,052 clk_core cycles. No tile is processed with a partly written table, and a table write never meets a read of
the same memory, so the order of requests on one table or macro is always that of the stream.

A tile header is accepted at once if a forward transpose bank is free. Its data beats are then taken
at up to one beat every four clk_core cycles on average, and data beat k is taken no earlier than
4 (k - 1) clk_core cycles after data beat 0. A tile is never stalled inside the block once its last
beat is in.

Flow control and throughput
---------------------------

Back-pressure on m_axis reaches s_axis_tready, which can stop inside a tile after its header and
first data beats. A tile starts its output pass only when the output FIFO has room for a whole block,
so no unit stalls inside a tile. With m_axis always ready and tiles offered without gaps, one tile
enters every 256 clk_core cycles (512 with ENGINES = 2) and the block rate is one 8 x 8 block per
tile. ``cycles_per_pixel`` is the number of clk_core cycles between the first data beats of tiles k
and k + N of one band, divided by 64 N, and is 4.0 (8.0 with ENGINES = 2).

Latency from the last data beat of a tile to the first beat of its block on m_axis is about 1.5 tile
intervals with ENGINES = 2 and 1.7 with ENGINES = 4, plus the FIFO crossing.

Resets
------

Each reset is active low and asynchronous at the pin, and is synchronised into both clock domains.
Every control register has a synchronous reset. Data arrays (the FIFO words, SRAM contents) and the
registers that hold only sample data inside the transform engines are not cleared: a reset clears
the tags that travel with the samples, so whatever the engines held leaves as flush samples and is
never used.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - rst_core_n
     - every clk_core register returns to its default: tiles inside the block are lost, tables return to the default state, status_error clears, and s_axis_tready is 0 from the third clk_core edge after the pin falls, where the synchronised reset first acts, until the reset ends. The FIFO is emptied. The beat on m_axis at the third clk_out edge after the pin falls, where the synchronised reset first acts in clk_out, completes. If it was not the last of its block, the block is completed with zero beats up to tlast, so m_axis only ever carries whole blocks.
   * - rst_out_n
     - the clk_out side clears: m_axis_tvalid is 0 from the third clk_out edge after the pin falls until the reset ends, the FIFO is emptied and the beat on m_axis is dropped. This loses the block on m_axis and at most two more, those whose tiles had begun their output pass, and m_axis does not show how many. The core sees the FIFO as full for as long as the reset acts, so no tile starts its output pass and back-pressure reaches s_axis; no tile inside the core is lost.
   * - both
     - both of the above


The line store and the quarter store are SRAMs and keep their contents through rst_core_n, so after a
core reset a stripe must start again at band 0; blocks of a stripe resumed in mid-band are not
defined.

A pin is sampled by the two-stage synchroniser of each domain, so the logic behind a port is in
reset from the third edge of its clock after the pin falls. A transfer on the first or second edge
completes as usual, and its data is then lost with everything else in the reset domain; the DMA,
reset by the same pin, loses its side of it too. The ready and valid outputs are gated with the
synchronised reset and never with the pin, which would reach the port asynchronously.

The DMA's stream master is reset with rst_core_n and starts again with a header. If it does not, the
beats of an interrupted packet are discarded up to their tlast, as beats where a header is due.

Minimum reset length: rst_core_n and rst_out_n must each be held low for at least 8 cycles of
clk_core and 4 cycles of clk_out (7.6 ns in func, 80 ns in shift). This covers the two-stage
synchroniser in each domain, the clearing of both FIFO pointers, the crossing of each cleared
pointer to the other side, and the clearing of every pipeline register. The first transfer may
occur on the third edge of each clock after the pin rises. Either clock may stop between resets
without loss, but both must run through a reset.

While rst_out_n acts and a block is being written into the FIFO, the rest of that block is dropped,
so m_axis restarts with a whole block. After an out reset m_axis_tdata and m_axis_tlast read 0 until
the first beat. The FIFO's has_room, which starts an output pass, is one clk_core cycle late, and
the stage that uses it never starts a tile in a cycle in which it writes a word.

Test mode
---------

With test_mode at 1, the synchronised resets are replaced by the pins, so a tester controls them.
With scan_en at 1, every clock gate is open and the scan chains shift. Chains never mix the two clock
domains.
