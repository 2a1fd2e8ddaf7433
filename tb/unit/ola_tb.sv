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

  string       folder = "build/unit_ola";
  int unsigned seed = 1;
  int          errors = 0;
  int          beat_index = 0;
  int          idle_cycles = 0;
  int          flush_frames = 0;
  int          resets = 0;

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

  // broken lane sums, line codes, quarter store or output pixels
`ifdef BAD_WRAP
  `define BROKEN_SUM 12288, 40960, 1'b1
`elsif BAD_VALUE_LOW
  `define BROKEN_SUM 12287, 40960, 1'b0
`elsif BAD_VALUE_HIGH
  `define BROKEN_SUM 12288, 40959, 1'b0
`endif

`ifdef BAD_CODE_LOW
  `define BROKEN_CODE -4097, 24576, 1'b0, 0, 65535
`elsif BAD_CODE_HIGH
  `define BROKEN_CODE -4096, 24575, 1'b0, 0, 65535
`elsif BAD_HALF_UP
  `define BROKEN_CODE -4096, 24576, 1'b1, 0, 65535
`elsif BAD_LIMIT_LOW
  `define BROKEN_CODE -4096, 24576, 1'b0, 1, 65535
`elsif BAD_LIMIT_HIGH
  `define BROKEN_CODE -4096, 24576, 1'b0, 0, 65534
`endif

`ifdef BAD_ROUND
  `define BROKEN_OUTPUT 0, 1'b1, 4095
`elsif BAD_TIE
  `define BROKEN_OUTPUT 1, 1'b1, 4095
`elsif BAD_CLAMP
  `define BROKEN_OUTPUT 2, 1'b1, 8191
`elsif BAD_CLAMP_LOW
  `define BROKEN_OUTPUT 2, 1'b0, 4095
`endif

`ifdef BROKEN_SUM
  function automatic logic [18:0] broken_sum(input logic [15:0] code, input logic [17:0] share, input int low_end,
                                             input int high_start, input logic narrow);
    int value;
    int total;
    if (int'(code) < low_end)
      value = 2 * int'(code) - 28672;
    else if (int'(code) < high_start)
      value = int'(code) - 16384;
    else
      value = 2 * int'(code) - 57344;
    total = value + int'($signed(share));
    if (narrow)
      return 19'($signed(18'(total)));
    return 19'(total);
  endfunction

  logic [75:0] broken_sums;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      broken_sums[19 * lane +: 19] = broken_sum(u_ola.selected_word[16 * lane +: 16], u_ola.share[3 - lane],
                                                `BROKEN_SUM);
  end

  initial
    force u_ola.sum_next = broken_sums;
`endif

`ifdef BROKEN_CODE
  function automatic logic [15:0] broken_code(input logic [18:0] sum, input int mid_start, input int high_start,
                                              input logic half_up, input int lowest, input int highest);
    int total;
    int offset;
    int half;
    total = int'($signed(sum));
    if (total >= mid_start && total < high_start)
      return 16'(total + 16384);
    offset = total < mid_start ? total + 28672 : total + 57344;
    half = half_up ? (offset + 1) >>> 1 : (offset >>> 1) + (offset & (offset >>> 1) & 1);
    if (total < mid_start)
      return 16'(half < lowest ? lowest : half > 12288 ? 12288 : half);
    return 16'(half > highest ? highest : half < 40960 ? 40960 : half);
  endfunction

  logic [63:0] broken_codes;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      broken_codes[16 * lane +: 16] = broken_code(u_ola.sum[19 * lane +: 19], `BROKEN_CODE);
  end

  initial
    force u_ola.write_data = broken_codes;
`endif

`ifdef BAD_QUARTER
  // quarter store of 16 bits
  logic [75:0] short_quarter;

  assign short_quarter = {{3{u_ola.quarter_read_data[15]}}, u_ola.quarter_read_data[15:0],
                          {3{u_ola.quarter_data[15]}}, u_ola.quarter_data[15:0],
                          {3{u_ola.quarter_delay[0][15]}}, u_ola.quarter_delay[0][15:0],
                          {3{u_ola.quarter_delay[1][15]}}, u_ola.quarter_delay[1][15:0]};

  initial
    force u_ola.quarter_word = short_quarter;
`endif

`ifdef BROKEN_OUTPUT
  function automatic logic [11:0] broken_pixel(input logic [18:0] sum, input int bias, input logic clamp_low,
                                               input int limit);
    int pixel;
    pixel = (int'($signed(sum)) + bias) >>> 2;
    if (pixel < 0 && clamp_low)
      return 12'd0;
    if (pixel > limit)
      return 12'hfff;
    return 12'(pixel);
  endfunction

  logic [47:0] broken_pixels;

  always @(posedge gated_clk) begin
    for (int lane = 0; lane < 4; lane++)
      broken_pixels[12 * lane +: 12] <= broken_pixel(u_ola.sum[19 * lane +: 19], `BROKEN_OUTPUT);
  end

  initial
    force u_ola.block_pixels = broken_pixels;
`endif

  // output FIFO write side, on the free clock
  always @(posedge clk) begin
    if (fifo_write_valid) begin
      if (!rst_n) begin
        $display("ERROR beat written during reset");
        errors++;
      end else if (beat_index >= beat_count) begin
        $display("ERROR beat %0d beyond the %0d expected: %h last %b", beat_index, beat_count,
                 fifo_write_data, fifo_write_last);
        errors++;
      end else if ({fifo_write_last, fifo_write_data} !== beats[beat_index]) begin
        $display("ERROR beat %0d (block %0d beat %0d): %b %h, expected %b %h", beat_index, beat_index / 16,
                 beat_index % 16, fifo_write_last, fifo_write_data, beats[beat_index][64],
                 beats[beat_index][63:0]);
        errors++;
      end
      beat_index++;
    end
  end

  // single port: a read and a write of one bank never share an advance
  always @(posedge gated_clk) begin
    if (rst_n && (u_ola.bank_read & u_ola.bank_write) != 4'd0) begin
      $display("ERROR line banks %b read and written in one advance", u_ola.bank_read & u_ola.bank_write);
      errors++;
    end
  end

  // inputs change on the falling edge
  task automatic advance(input logic valid, input logic real_sample, input logic [17:0] data,
                         input logic [6:0] tx, input logic first_band);
    @(negedge clk);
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
    $display("%0d tiles, %0d beats, %0d idle cycles, %0d flush frames, %0d resets", tile_count, beat_index,
             idle_cycles, flush_frames, resets);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
