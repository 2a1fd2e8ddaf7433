`ifndef ENGINES
`define ENGINES 4
`endif

module top_smoke_tb;

  localparam int ENGINES = `ENGINES;
  localparam int MAX_BEATS = 131072;
  localparam int MAX_TILES = 4096;

  logic        clk_core = 1'b0;
  logic        clk_out = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_out_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tready;
  logic        status_error;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b0;
  logic [16:0] scan_out;

  decon #(
    .ENGINES(ENGINES)
  ) dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .status_error(status_error),
    .clk_out(clk_out),
    .rst_out_n(rst_out_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // clocks: 943 ps and 1667 ps
  always begin
    #472 clk_core = 1'b1;
    #471 clk_core = 1'b0;
  end

  always begin
    #834 clk_out = 1'b1;
    #833 clk_out = 1'b0;
  end

  logic [67:0] in_beats [MAX_BEATS];
  logic [67:0] out_beats [MAX_BEATS];
  logic [63:0] float_beats [MAX_BEATS];
  bit float_given;
  real least_pct;
  longint near_pixels;
  longint judged_pixels;
  int in_count;
  int out_count;
  int in_index;
  int out_index;
  int gap_percent;
  int stall_percent;
  int errors;
  int error_limit;
  bit running;
  longint cycle;
  longint last_progress;

  // tile starts: cycle of each tile's first data beat and its band
  longint tile_cycle [MAX_TILES];
  int     tile_band [MAX_TILES];
  int     tiles;
  bit     at_header;
  bit     tile_data_next;
  int     header_band;

  function automatic int count_lines(input logic [67:0] beats [MAX_BEATS]);
    int count = 0;
    while (count < MAX_BEATS && beats[count] != '1)
      count++;
    return count;
  endfunction

  initial begin
    string in_path;
    string out_path;
    if (!$value$plusargs("in=%s", in_path) || !$value$plusargs("expect=%s", out_path)) begin
      $display("SMOKE FAIL: +in= and +expect= are needed");
      $finish;
    end
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    if (!$value$plusargs("errors=%d", error_limit))
      error_limit = 10;
    for (int i = 0; i < MAX_BEATS; i++) begin
      in_beats[i] = '1;
      out_beats[i] = '1;
    end
    $readmemh(in_path, in_beats);
    $readmemh(out_path, out_beats);
    begin
      string float_path;
      float_given = $value$plusargs("float=%s", float_path);
      if (float_given)
        $readmemh(float_path, float_beats);
      if (!$value$plusargs("least_pct=%f", least_pct))
        least_pct = 99.9;
    end
    in_count = count_lines(in_beats);
    out_count = count_lines(out_beats);
    $display("engines %0d, %0d input beats, %0d output beats expected", ENGINES, in_count, out_count);
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_out_n = 1'b1;
    repeat (4) @(posedge clk_core);
    running = 1'b1;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // input stream
  always @(posedge clk_core) begin
    if (!running) begin
      s_axis_tvalid <= 1'b0;
      at_header = 1'b1;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        if (tile_data_next) begin
          tile_cycle[tiles] = cycle;
          tile_band[tiles] = header_band;
          tiles++;
        end
        tile_data_next = at_header && s_axis_tdata[63:48] == 16'hDEC0 && s_axis_tdata[3:0] == 4'd1;
        header_band = int'(s_axis_tdata[47:32]);
        at_header = s_axis_tlast;
        in_index++;
        last_progress = cycle;
      end
      if (!s_axis_tvalid || s_axis_tready) begin
        if (in_index < in_count && $urandom_range(99) >= gap_percent) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= in_beats[in_index][63:0];
          s_axis_tlast <= in_beats[in_index][64];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  // output stream
  always @(posedge clk_out) begin
    if (m_axis_tvalid && m_axis_tready) begin
      if (out_index >= out_count) begin
        $display("ERROR beat %0d beyond the expected %0d: %h", out_index, out_count, m_axis_tdata);
        errors++;
      end else if ({m_axis_tlast, m_axis_tdata} != out_beats[out_index][64:0]) begin
        if (errors < 10)
          $display("ERROR beat %0d (block %0d): got %b %h, expected %b %h", out_index, out_index / 16,
                 m_axis_tlast, m_axis_tdata, out_beats[out_index][64], out_beats[out_index][63:0]);
        errors++;
      end
      if (float_given && out_index < out_count)
        for (int lane = 0; lane < 4; lane++) begin
          int got;
          int model;
          got = int'(m_axis_tdata[16 * lane +: 12]);
          model = int'(float_beats[out_index][16 * lane +: 12]);
          judged_pixels++;
          if (got - model <= 1 && model - got <= 1)
            near_pixels++;
        end
      out_index++;
      last_progress = cycle;
    end
    m_axis_tready <= running && $urandom_range(99) >= stall_percent;
  end

  // trace of the stage control
  always @(posedge clk_core) begin
    if (running && $test$plusargs("trace2") && cycle < 4000)
      $display("%0d: badv %b bstart %b rreal %b fin %b fout %b ocount %0d pad %0d", cycle, dut.filter_advance,
               dut.b_start, dut.forward_read_real, dut.filter_in_real, dut.filter_out_real, dut.filter_out_count,
               dut.column_in_count);
    if (running && $test$plusargs("trace") && cycle < 4000)
      $display("%0d: tile_start %b pixel_valid %b take %b allowed %b fwd_free %b ready %b inv_free %b inv_ready %b room %b",
               cycle, dut.tile_start, dut.pixel_valid, dut.pixel_take, dut.tile_allowed, dut.forward_bank_free,
               dut.forward_read_ready, dut.inverse_bank_free, dut.inverse_read_ready, dut.has_room);
  end

  // stage dumps for debugging against the model
  int dump_file;
  initial begin
    if ($test$plusargs("dump"))
      dump_file = $fopen("build/unit_top/stages.txt", "w");
  end

  always @(posedge clk_core) begin
    if (dump_file != 0 && running) begin
      if (dut.window_advance && dut.window_out_real)
        $fwrite(dump_file, "window %0d\n", $signed(dut.window_out_sample));
      if (dut.forward_write_valid && dut.forward_write_real)
        $fwrite(dump_file, "row %0d %0d %0d\n", dut.forward_write_data[31:30], $signed(dut.forward_write_data[29:15]),
                $signed(dut.forward_write_data[14:0]));
      if (dut.filter_advance && dut.filter_in_real)
        $fwrite(dump_file, "column %0d %0d\n", $signed(dut.filter_in_re), $signed(dut.filter_in_im));
      if (dut.filter_advance && dut.filter_out_real)
        $fwrite(dump_file, "filter %0d %0d %0d\n", $signed(dut.filter_out_re), $signed(dut.filter_out_im), dut.filter_out_exponent);
      if (dut.inverse_write_valid && dut.inverse_write_real)
        $fwrite(dump_file, "icolumn %0d %0d\n", $signed(dut.inverse_write_re), $signed(dut.inverse_write_im));
      if (dut.ola_advance && dut.ola_in_real)
        $fwrite(dump_file, "irow %0d\n", $signed(dut.ola_in_re));
    end
  end

  // end of run
  initial begin
    wait (running);
    forever begin
      @(posedge clk_core);
      if (errors > error_limit) begin
        $display("SMOKE FAIL: %0d errors", errors);
        $finish;
      end
      if (out_index >= out_count && in_index >= in_count && cycle - last_progress > 3000) begin
        report();
        $finish;
      end
      if (cycle - last_progress > 20000) begin
        $display("ERROR no progress for 20000 cycles: %0d of %0d beats in, %0d of %0d out", in_index, in_count,
                 out_index, out_count);
        errors++;
        report();
        $finish;
      end
    end
  end

  task automatic report();
    longint shortest;
    longint longest;
    longint gap;
    int first;
    int steady;
    real per_pixel;
    real worst;
    shortest = 1 << 30;
    longest = 0;
    worst = 0.0;
    // steady state within a band: from its third tile to its last
    first = 0;
    while (first < tiles) begin
      int last = first;
      while (last + 1 < tiles && tile_band[last + 1] == tile_band[first])
        last++;
      steady = first + 2;
      if (last - steady >= 1) begin
        per_pixel = real'(tile_cycle[last] - tile_cycle[steady]) / (64.0 * (last - steady));
        if (per_pixel > worst)
          worst = per_pixel;
        for (int i = steady + 1; i <= last; i++) begin
          gap = tile_cycle[i] - tile_cycle[i - 1];
          if (gap < shortest) shortest = gap;
          if (gap > longest) longest = gap;
        end
      end
      first = last + 1;
    end
    $display("tiles %0d, tile interval in steady state %0d to %0d cycles, worst band %.4f cycles per pixel",
             tiles, shortest, longest, worst);
    $display("output beats %0d of %0d, status_error %0d", out_index, out_count, status_error);
    if (float_given) begin
      $display("pixels within 1 LSB of the floating-point model: %0d of %0d, %.4f%%", near_pixels, judged_pixels,
               100.0 * real'(near_pixels) / real'(judged_pixels));
      if (judged_pixels == 0 || 100.0 * real'(near_pixels) < least_pct * real'(judged_pixels)) begin
        $display("ERROR accuracy below %.1f%%", least_pct);
        errors++;
      end
    end
    if (errors == 0 && out_index == out_count)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL: %0d errors", errors);
  endtask

endmodule
