`timescale 1ps / 1ps

module ola_tb;

  localparam int MAX_TILES = 1024;
  localparam int MAX_BEATS = 16 * MAX_TILES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gated_clk;

  logic        in_valid = 1'b0;
  logic [17:0] in_re = '0;
  logic        in_real = 1'b0;
  logic [6:0]  tile_tx = '0;
  logic        tile_first_band = 1'b0;
  logic        fifo_write_valid;
  logic [63:0] fifo_write_data;
  logic        fifo_write_last;

  logic [31:0] tiles [MAX_TILES];
  logic [17:0] shares [256 * MAX_TILES];
  logic [64:0] beats [MAX_BEATS];
  logic [31:0] sizes [2];
  int          tile_count;
  int          beat_count;
  int          block_start [MAX_TILES];
  int          beat_tile [MAX_BEATS];
  int          sample_advance [256 * MAX_TILES];

  string       folder = "build/unit_ola";
  int unsigned seed = 1;
  int          errors = 0;
  int          beat_index = 0;
  int          idle_cycles = 0;
  int          flush_frames = 0;
  int          resets = 0;
  int          advances = 0;
  int          position = 0;

  // every beat leaves this many advances after the last sample of its four pixels
  localparam int BEAT_LAG = 7;
  localparam int QUARTER_LAG = 5;

  int          edges = 0;
  int          reset_edge = 0;
  int          quarter_accesses = 0;
  int          history_position [8];
  logic [6:0]  history_tx [8];
  logic        history_first_band [8];

  always begin
    #471;
    clk = 1'b1;
    #472;
    clk = 1'b0;
  end

  // stage C gate: open for an advance and during reset
  decon_clock_gate u_cg_ola (
    .clk(clk),
    .enable(in_valid || !rst_n),
    .test_enable(1'b0),
    .gated_clk(gated_clk)
  );

  decon_ola u_ola (
    .clk(gated_clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_real(in_real),
    .tile_tx(tile_tx),
    .tile_first_band(tile_first_band),
    .fifo_write_valid(fifo_write_valid),
    .fifo_write_data(fifo_write_data),
    .fifo_write_last(fifo_write_last)
  );

  // Broken lane sums, line codes, quarter store words, finished sums or output
  // pixels. NEUTRAL forces every group with its correct parameters. Verilator
  // lets a forced signal follow its right-hand side only when that side comes
  // from an always_comb block, so every forced value is built in one.
`ifdef NEUTRAL
  `define BROKEN_SUM 20480, 40960, 1'b0
`elsif BAD_WRAP
  `define BROKEN_SUM 20480, 40960, 1'b1
`elsif BAD_VALUE_LOW
  `define BROKEN_SUM 20479, 40960, 1'b0
`elsif BAD_VALUE_HIGH
  `define BROKEN_SUM 20480, 40959, 1'b0
`endif

  // exact segment, offsets of the three segments, top of the low segment, rounding and ends
`ifdef NEUTRAL
  `define BROKEN_CODE -4096, 16383, 45056, 24576, 65536, 20480, 1'b0, 0, 65535
`elsif BAD_CODE_LOW
  `define BROKEN_CODE -4097, 16383, 45056, 24576, 65536, 20480, 1'b0, 0, 65535
`elsif BAD_CODE_HIGH
  `define BROKEN_CODE -4096, 16385, 45056, 24576, 65536, 20480, 1'b0, 0, 65535
`elsif BAD_HALF_UP
  `define BROKEN_CODE -4096, 16383, 45056, 24576, 65536, 20480, 1'b1, 0, 65535
`elsif BAD_LIMIT_LOW
  `define BROKEN_CODE -4096, 16383, 45056, 24576, 65536, 20480, 1'b0, 1, 65535
`elsif BAD_LIMIT_HIGH
  `define BROKEN_CODE -4096, 16383, 45056, 24576, 65536, 20480, 1'b0, 0, 65534
`elsif BAD_END_OLD
  `define BROKEN_CODE -4096, 16383, 45056, 24576, 65536, 20480, 1'b0, 8192, 65535
`elsif BAD_CODE_OLD
  `define BROKEN_CODE -4096, 24575, 28672, 16384, 57344, 12288, 1'b0, 0, 65535
`endif

  // high bits dropped, kept half not restored or taken from the wrong word, share cut to 16 bits
`ifdef NEUTRAL
  `define BROKEN_QUARTER 1'b0, 1'b0, 1'b0, 1'b0
`elsif BAD_HIGH_DROPPED
  `define BROKEN_QUARTER 1'b1, 1'b0, 1'b0, 1'b0
`elsif BAD_KEEP_SHARE
  `define BROKEN_QUARTER 1'b0, 1'b1, 1'b0, 1'b0
`elsif BAD_KEEP_HIGH
  `define BROKEN_QUARTER 1'b0, 1'b0, 1'b1, 1'b0
`elsif BAD_QUARTER
  `define BROKEN_QUARTER 1'b0, 1'b0, 1'b0, 1'b1
`elsif BAD_KEEP_NEIGHBOUR
  `define BROKEN_QUARTER 1'b0, 1'b0, 1'b0, 1'b0
`endif

`ifdef NEUTRAL
  `define BROKEN_OUTPUT 2, 1'b1, 4095
`elsif BAD_ROUND
  `define BROKEN_OUTPUT 0, 1'b1, 4095
`elsif BAD_TIE
  `define BROKEN_OUTPUT 1, 1'b1, 4095
`elsif BAD_CLAMP
  `define BROKEN_OUTPUT 2, 1'b1, 8191
`elsif BAD_CLAMP_LOW
  `define BROKEN_OUTPUT 2, 1'b0, 4095
`endif

`ifdef BROKEN_SUM
  function automatic logic [18:0] broken_sum(input logic [15:0] word, input logic update, input logic [17:0] share,
                                             input int low_end, input int high_start, input logic narrow);
    int value;
    int total;
    if (!update)
      value = int'(word);
    else if (int'(word) < low_end)
      value = 2 * int'(word) - 45056;
    else if (int'(word) < high_start)
      value = int'(word) - 24576;
    else
      value = 2 * int'(word) - 65536;
    total = value + int'($signed(share));
    if (narrow)
      return 19'($signed(18'(total)));
    return 19'(total);
  endfunction

  logic [75:0] broken_sums;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      broken_sums[19 * lane +: 19] = broken_sum(u_ola.line_word[16 * lane +: 16], u_ola.segment_update[3],
                                                u_ola.share[3 - lane], `BROKEN_SUM);
  end

  initial
    force u_ola.sum_next = broken_sums;
`endif

`ifdef BROKEN_CODE
  function automatic logic [15:0] broken_code(input logic [18:0] sum, input int exact_low, input int exact_high,
                                              input int low_offset, input int exact_offset, input int high_offset,
                                              input int low_top, input logic half_up, input int lowest,
                                              input int highest);
    int total;
    int offset;
    int half;
    total = int'($signed(sum));
    if (total >= exact_low && total <= exact_high)
      return 16'(total + exact_offset);
    offset = total < exact_low ? total + low_offset : total + high_offset;
    half = half_up ? (offset + 1) >>> 1 : (offset >>> 1) + (offset & (offset >>> 1) & 1);
    if (total < exact_low)
      return 16'(half < lowest ? lowest : half > low_top ? low_top : half);
    return 16'(half > highest ? highest : half < 40960 ? 40960 : half);
  endfunction

  // The sum register takes a lower left lane's code in the advance after its
  // quarter word, and only the line write of a lower left half row uses it.
  logic [63:0] broken_codes;
  logic [63:0] broken_write_data;

  always @(posedge gated_clk) begin
    if (!rst_n)
      broken_codes <= '0;
    else if (u_ola.quarter_pair[u_ola.QUARTER_LAG + 1] && !u_ola.segment_load)
      broken_codes[16 * u_ola.late_lane +: 16] <= broken_code(u_ola.pair_sum, `BROKEN_CODE);
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      broken_write_data[16 * lane +: 16] = u_ola.write_update ? u_ola.sum[19 * lane +: 16]
                                                              : broken_codes[16 * lane +: 16];
  end

  initial
    force u_ola.write_data = broken_write_data;
`endif

`ifdef BROKEN_QUARTER
  function automatic logic [27:0] broken_word(input logic lower, input logic [2:0] high_bits,
                                              input logic [20:0] kept, input logic [17:0] share,
                                              input logic drop_high, input logic drop_kept_share,
                                              input logic drop_kept_high, input logic short_share);
    logic [17:0] stored_share;
    stored_share = short_share ? {{2{share[15]}}, share[15:0]} : share;
    if (!lower)
      return {7'd0, drop_high ? 3'd0 : high_bits, drop_kept_share ? 18'd0 : kept[17:0]};
    return {7'd0, drop_kept_high ? 3'd0 : kept[20:18], stored_share};
  endfunction

  logic [20:0] broken_kept;
  logic [27:0] broken_quarter;

  always_comb begin
    broken_kept = u_ola.word_delay[u_ola.WORD_DELAY - 1];
`ifdef BAD_KEEP_NEIGHBOUR
    broken_kept = u_ola.word_delay[u_ola.WORD_DELAY - 2];
`endif
    broken_quarter = broken_word(u_ola.lag_index[7], u_ola.high_bits, broken_kept, u_ola.share[4],
                                 `BROKEN_QUARTER);
  end

  initial
    force u_ola.quarter_write_data = broken_quarter;
`endif

`ifdef BAD_EXTRA_READ
  // quarter store read in every advance that does not write it
  initial
    force u_ola.u_quarter.enable = 1'b1;
`endif

`ifdef BAD_HELD
  // last lane of an upper left half row read from the sum register
  logic [18:0] broken_lane_sum;

  always_comb
    broken_lane_sum = u_ola.sum[19 * u_ola.read_lane +: 19];

  initial
    force u_ola.lane_sum = broken_lane_sum;
`endif

`ifdef BROKEN_OUTPUT
  `define BROKEN_FINISHED
`elsif BAD_HIGH_UNSIGNED
  `define BROKEN_FINISHED
`elsif BAD_FINISH_19
  `define BROKEN_FINISHED
`endif

`ifdef BROKEN_OUTPUT
  function automatic logic [11:0] broken_pixel(input logic [19:0] sum, input int bias, input logic clamp_low,
                                               input int limit);
    int pixel;
    pixel = (int'($signed(sum)) + bias) >>> 2;
    if (pixel < 0 && clamp_low)
      return 12'd0;
    if (pixel > limit)
      return 12'hfff;
    return 12'(pixel);
  endfunction
`endif

`ifdef BROKEN_FINISHED
  logic [18:0] short_finished;
  logic [19:0] broken_finished;

  always_comb begin
    short_finished = u_ola.lane_sum + {u_ola.quarter_read_data[20:18], 16'd0};
    broken_finished = {u_ola.lane_sum[18], u_ola.lane_sum}
                      + {u_ola.quarter_read_data[20], u_ola.quarter_read_data[20:18], 16'd0};
`ifdef BAD_HIGH_UNSIGNED
    broken_finished = {u_ola.lane_sum[18], u_ola.lane_sum} + {1'b0, u_ola.quarter_read_data[20:18], 16'd0};
`elsif BAD_FINISH_19
    broken_finished = {short_finished[18], short_finished};
`endif
`ifdef BROKEN_OUTPUT
    // the wrong pixel enters as four times itself, which the output rounding keeps
    broken_finished = 20'(4 * broken_pixel(broken_finished, `BROKEN_OUTPUT));
`endif
  end

  initial
    force u_ola.finished = broken_finished;
`endif

  // output FIFO write side, on the free clock
  always @(posedge clk) begin
    int lag;
    if (fifo_write_valid) begin
      if (!rst_n) begin
        $display("ERROR beat written during reset");
        errors++;
      end else if (beat_index >= beat_count) begin
        $display("ERROR beat %0d beyond the %0d expected: %h last %b", beat_index, beat_count,
                 fifo_write_data, fifo_write_last);
        errors++;
      end else begin
        if ({fifo_write_last, fifo_write_data} !== beats[beat_index]) begin
          $display("ERROR beat %0d (block %0d beat %0d): %b %h, expected %b %h", beat_index, beat_index / 16,
                   beat_index % 16, fifo_write_last, fifo_write_data, beats[beat_index][64],
                   beats[beat_index][63:0]);
          errors++;
        end
        lag = advances - sample_advance[256 * beat_tile[beat_index] + last_sample(beat_index % 16)];
        if (lag != BEAT_LAG) begin
          $display("ERROR beat %0d (block %0d beat %0d) left %0d advances after its last sample, not %0d",
                   beat_index, beat_index / 16, beat_index % 16, lag, BEAT_LAG);
          errors++;
        end
      end
      beat_index++;
    end
  end

  function automatic int last_sample(input int beat);
    return 16 * (beat / 2) + 4 * (beat % 2) + 3;
  endfunction

  // single port: a read and a write of one bank never share an advance
  always @(posedge gated_clk) begin
    if (rst_n && (u_ola.bank_read & u_ola.bank_write) != 4'd0) begin
      $display("ERROR line banks %b read and written in one advance", u_ola.bank_read & u_ola.bank_write);
      errors++;
    end
  end

  // The quarter store is accessed five advances after each sample, at the
  // sample's row and column within its quarter, read in the left half of a row
  // and written in the right half. A word that a tile needs must be accessed.
  always @(posedge gated_clk) begin
    int slot;
    int lagged;
    int row;
    int column;
    logic needed;
    slot = edges % 8;
    lagged = (edges + 8 - QUARTER_LAG) % 8;
    if (rst_n && edges >= QUARTER_LAG) begin
      row = history_position[lagged] / 16;
      column = history_position[lagged] % 16;
      if (history_position[lagged] < 0)
        needed = 1'b0;
      else if (row >= 8)
        needed = column >= 8 || history_tx[lagged] != 7'd0;
      else if (history_first_band[lagged])
        needed = 1'b0;
      else
        needed = column >= 8 ? history_tx[lagged] != 7'd64 : history_tx[lagged] != 7'd0;
      if (u_ola.u_quarter.enable) begin
        quarter_accesses++;
        if (history_position[lagged] < 0) begin
          $display("ERROR quarter store accessed %0d advances after an advance without a sample", QUARTER_LAG);
          errors++;
        end else if (u_ola.u_quarter.address !== 6'(8 * (row % 8) + column % 8)
                     || u_ola.u_quarter.write !== (column >= 8)) begin
          $display("ERROR quarter store access (write %b) at %0d for the sample at row %0d column %0d",
                   u_ola.u_quarter.write, u_ola.u_quarter.address, row, column);
          errors++;
        end
      end else if (needed && edges - reset_edge > QUARTER_LAG) begin
        $display("ERROR no quarter store access for the sample at row %0d column %0d", row, column);
        errors++;
      end
    end
    history_position[slot] = rst_n && in_real ? position : -1;
    history_tx[slot] = tile_tx;
    history_first_band[slot] = tile_first_band;
    if (!rst_n)
      reset_edge = edges;
    edges++;
  end

  // inputs change on the falling edge
  task automatic advance(input logic valid, input logic real_sample, input logic [17:0] data,
                         input logic [6:0] tx, input logic first_band);
    @(negedge clk);
    if (valid)
      advances++;
    rst_n = 1'b1;
    in_valid = valid;
    in_real = real_sample;
    in_re = data;
    tile_tx = tx;
    tile_first_band = first_band;
  endtask

  // inputs between tiles are not held, so they carry noise
  task automatic idle(input int cycles);
    repeat (cycles)
      advance(1'b0, 1'b0, 18'($urandom), 7'($urandom), 1'($urandom));
    idle_cycles += cycles;
  endtask

  task automatic hold_reset(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rst_n = 1'b0;
      in_valid = 1'b0;
      in_real = 1'($urandom);
      in_re = 18'($urandom);
      tile_tx = 7'($urandom);
      tile_first_band = 1'($urandom);
    end
    resets++;
  endtask

  task automatic flush_frame();
    repeat (256)
      advance(1'b1, 1'b0, 18'($urandom), 7'($urandom), 1'($urandom));
    flush_frames++;
  endtask

  initial begin
    int choice;
    int samples;
    logic [6:0] tx;
    logic first_band;

    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));

    void'($value$plusargs("stimulus=%s", folder));
    $readmemh({folder, "/sizes.hex"}, sizes);
    tile_count = sizes[0];
    beat_count = sizes[1];
    if (tile_count <= 0 || tile_count > MAX_TILES || beat_count <= 0 || beat_count > MAX_BEATS) begin
      $display("ERROR stimulus sizes %0d tiles, %0d beats", tile_count, beat_count);
      $display("FAIL");
      $finish;
    end
    $readmemh({folder, "/tiles.hex"}, tiles, 0, tile_count - 1);
    $readmemh({folder, "/shares.hex"}, shares, 0, 256 * tile_count - 1);
    $readmemh({folder, "/beats.hex"}, beats, 0, beat_count - 1);
    block_start[0] = 0;
    for (int tile = 1; tile < tile_count; tile++)
      block_start[tile] = block_start[tile - 1] + (tiles[tile - 1][9] ? 16 : 0);
    for (int tile = 0; tile < tile_count; tile++) begin
      if (tiles[tile][9]) begin
        for (int beat = 0; beat < 16; beat++)
          beat_tile[block_start[tile] + beat] = tile;
      end
    end

    hold_reset(8);
    idle($urandom_range(0, 3));

    for (int tile = 0; tile < tile_count; tile++) begin
      tx = tiles[tile][6:0];
      first_band = tiles[tile][7];
`ifdef BAD_FIRST_BAND
      if (tile == 1)
        first_band = !first_band;
`endif

      // gap before the tile: none, clock stopped, or a drain then stopped
      choice = $urandom_range(0, 9);
      if (choice >= 5 && choice < 8) begin
        idle($urandom_range(1, 40));
      end else if (choice >= 8) begin
        flush_frame();
        idle($urandom_range(0, 40));
      end

      samples = tiles[tile][8] ? int'(tiles[tile][23:16]) + 1 : 256;
      for (int t = 0; t < samples; t++) begin
        logic [17:0] share;
        share = shares[256 * tile + t];
`ifdef BAD_SHARE
        if (t == 0)
          share = share + 18'd64;
`endif
        advance(1'b1, 1'b1, share, tx, first_band);
        position = t;
        sample_advance[256 * tile + t] = advances;
      end

      // reset in mid-tile: the block may be cut, and the next tile starts on the first advance after it
      if (tiles[tile][8]) begin
        hold_reset($urandom_range(1, 8));
        if (beat_index < block_start[tile] || beat_index > block_start[tile] + 16) begin
          $display("ERROR %0d beats before the reset in tile %0d, expected %0d to %0d", beat_index, tile,
                   block_start[tile], block_start[tile] + 16);
          errors++;
        end
        beat_index = tile + 1 < tile_count ? block_start[tile + 1] : beat_count;
      end
    end

    flush_frame();
    idle(10);

    if (beat_index != beat_count) begin
      $display("ERROR %0d beats written, %0d expected", beat_index, beat_count);
      errors++;
    end
    $display("%0d tiles, %0d beats, %0d quarter store accesses, %0d idle cycles, %0d flush frames, %0d resets",
             tile_count, beat_index, quarter_accesses, idle_cycles, flush_frames, resets);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
