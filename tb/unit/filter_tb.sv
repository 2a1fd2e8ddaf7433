`timescale 1ns / 1ps

module filter_tb;

  localparam int MAX_OPERATIONS = 1 << 17;
  localparam int MAX_WINDOWS = 64;
  localparam int MAX_EXPECTED = 1 << 17;

  localparam logic [3:0] OP_SAMPLE = 4'd1;
  localparam logic [3:0] OP_IDLE = 4'd2;
  localparam logic [3:0] OP_OTF_WRITE = 4'd3;
  localparam logic [3:0] OP_WINDOW = 4'd4;
  localparam logic [3:0] OP_END = 4'd15;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [20:0]  in_re = '0;
  logic [20:0]  in_im = '0;
  logic         in_real = 1'b0;
  logic [2:0]   in_filter_exponent = '0;
  logic [3:0]   tile_zone = 4'd15;
  logic         tile_bypass = 1'b1;
  logic [2:0]   tile_offset_code = '0;
  logic [15:0]  tile_gamma = '0;
  logic [511:0] window_spectrum = '0;
  logic         otf_write_valid = 1'b0;
  logic         otf_write_ready;
  logic [3:0]   otf_write_zone = '0;
  logic [7:0]   otf_write_bin = '0;
  logic [15:0]  otf_write_re = '0;
  logic [15:0]  otf_write_im = '0;
  logic         out_valid;
  logic [18:0]  out_re;
  logic [18:0]  out_im;
  logic         out_real;
  logic [2:0]   out_exponent;

  decon_filter dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .in_real(in_real),
    .in_filter_exponent(in_filter_exponent),
    .tile_zone(tile_zone),
    .tile_bypass(tile_bypass),
    .tile_offset_code(tile_offset_code),
    .tile_gamma(tile_gamma),
    .window_spectrum(window_spectrum),
    .otf_write_valid(otf_write_valid),
    .otf_write_ready(otf_write_ready),
    .otf_write_zone(otf_write_zone),
    .otf_write_bin(otf_write_bin),
    .otf_write_re(otf_write_re),
    .otf_write_im(otf_write_im),
    .out_valid(out_valid),
    .out_re(out_re),
    .out_im(out_im),
    .out_real(out_real),
    .out_exponent(out_exponent)
  );

  always #0.5 clk = !clk;

  logic [127:0] operations [MAX_OPERATIONS];
  logic [511:0] windows [MAX_WINDOWS];
  logic [63:0]  expected [MAX_EXPECTED];
  int           expected_count;
  int           checked;
  int           errors;
  int           flush_outputs;
  int           checking;
  int           write_handshakes;
  string        vectors;

  // output checks on every edge
  always @(posedge clk) begin
    if (checking) begin
      if ((^{out_valid, out_real, out_exponent, otf_write_ready}) === 1'bx) begin
        errors++;
        $display("ERROR unknown control output: valid %b real %b exponent %b ready %b",
                 out_valid, out_real, out_exponent, otf_write_ready);
      end
      if (out_valid !== in_valid) begin
        errors++;
        $display("ERROR out_valid %b with in_valid %b", out_valid, in_valid);
      end
      if (out_valid && out_real) begin
        if (checked >= expected_count) begin
          errors++;
          $display("ERROR output %0d beyond the %0d expected", checked, expected_count);
        end else if (out_re !== expected[checked][18:0] || out_im !== expected[checked][50:32]
                     || out_exponent !== expected[checked][58:56]) begin
          errors++;
          if (errors <= 10)
            $display("ERROR bin %0d of tile %0d: got re %0d im %0d f %0d, expected re %0d im %0d f %0d",
                     checked % 256, checked / 256, $signed(out_re), $signed(out_im), out_exponent,
                     $signed(expected[checked][18:0]), $signed(expected[checked][50:32]),
                     expected[checked][58:56]);
        end
        checked++;
      end else if (out_valid) begin
        flush_outputs++;
        if (out_re !== '0 || out_im !== '0) begin
          errors++;
          $display("ERROR flush output with data %h %h", out_re, out_im);
        end
      end
    end
  end

  // macro enables: only the tile's zone macro on a real sample, none in bypass
  logic [2:0] enables;
  logic [2:0] enables_expected;

`ifdef FILTER_NETLIST
  // the synthesized netlist keeps no wrapper ports, so the macro pins are used
  assign enables = {dut.\u_otf2.u_macro .ce_in, dut.\u_otf1.u_macro .ce_in, dut.\u_otf0.u_macro .ce_in};
`else
  assign enables = {dut.u_otf2.enable, dut.u_otf1.enable, dut.u_otf0.enable};
`endif

  always_comb begin
    enables_expected = '0;
    if (otf_write_valid)
      enables_expected = 3'(1 << otf_write_zone[3:2]);
    else if (in_valid && in_real && !tile_bypass)
      enables_expected = 3'(1 << tile_zone[3:2]);
  end

  always @(posedge clk) begin
    if (checking && enables !== enables_expected) begin
      errors++;
      $display("ERROR macro enables %b, expected %b", enables, enables_expected);
    end
    if (otf_write_valid && otf_write_ready)
      write_handshakes++;
  end

  task automatic drive_sample(input logic [127:0] operation);
    in_valid = 1'b1;
    in_re = operation[20:0];
    in_im = operation[52:32];
    in_filter_exponent = operation[90:88];
    in_real = operation[60];
    tile_zone = operation[67:64];
    tile_bypass = operation[68];
    tile_offset_code = operation[94:92];
    tile_gamma = operation[87:72];
  endtask

  task automatic write_otf(input logic [127:0] operation);
    logic accepted;

    otf_write_valid = 1'b1;
    otf_write_zone = operation[43:40];
    otf_write_bin = operation[71:64];
    otf_write_re = operation[15:0];
    otf_write_im = operation[31:16];
    // flush samples may pass while the memories are written
    in_valid = 1'($urandom_range(1));
    in_real = 1'b0;
    in_re = 21'($urandom);
    in_im = 21'($urandom);
    do begin
      @(posedge clk);
      accepted = otf_write_ready;
      @(negedge clk);
    end while (!accepted);
    otf_write_valid = 1'b0;
    otf_write_zone = 4'($urandom);
    otf_write_bin = 8'($urandom);
    otf_write_re = 16'($urandom);
    otf_write_im = 16'($urandom);
  endtask

  initial begin
    int index;
    int writes;

    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "build/unit_filter/vectors";
    for (int i = 0; i < MAX_OPERATIONS; i++)
      operations[i] = '0;
    for (int i = 0; i < MAX_EXPECTED; i++)
      expected[i] = '1;
    $readmemh({vectors, "/filter_operations.hex"}, operations);
    $readmemh({vectors, "/filter_windows.hex"}, windows);
    $readmemh({vectors, "/filter_expected.hex"}, expected);
    expected_count = 0;
    while (expected_count < MAX_EXPECTED && expected[expected_count][63] !== 1'b1)
      expected_count++;
    if (operations[0] === '0 || expected_count == 0) begin
      $display("BENCH FAIL: no vectors in %s", vectors);
      $finish;
    end

    // reset from the unknown power-up state
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) begin
      @(negedge clk);
      if ((^{out_valid, out_real, out_exponent, otf_write_ready, out_re, out_im}) === 1'bx
          || out_real !== 1'b0 || out_re !== '0 || out_im !== '0) begin
        errors++;
        $display("ERROR outputs after the first reset: real %b exponent %b ready %b data %h %h",
                 out_real, out_exponent, otf_write_ready, out_re, out_im);
      end
    end

    // garbage, which a reset in mid-traffic must clear
    repeat (40) begin
      @(negedge clk);
      in_valid = 1'($urandom_range(1));
      in_real = 1'($urandom_range(1));
      in_re = 21'($urandom);
      in_im = 21'($urandom);
      in_filter_exponent = 3'($urandom);
      tile_zone = 4'($urandom);
      tile_bypass = 1'($urandom);
      tile_offset_code = 3'($urandom);
    end
    @(negedge clk);
    rst_n = 1'b0;
    in_valid = 1'b1;
    in_real = 1'b1;
    otf_write_valid = 1'b1;
    repeat (8) @(negedge clk);
    if (otf_write_ready !== 1'b0 || out_real !== 1'b0 || out_re !== '0 || out_im !== '0) begin
      errors++;
      $display("ERROR outputs active during reset");
    end
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_real = 1'b0;
    otf_write_valid = 1'b0;
    checking = 1;

    index = 0;
    writes = 0;
    forever begin
      logic [127:0] operation;
      operation = operations[index];
      index++;
      case (operation[127:124])
        OP_SAMPLE: begin
          drive_sample(operation);
          @(negedge clk);
        end
        OP_IDLE: begin
          in_valid = 1'b0;
          in_re = 21'($urandom);
          in_im = 21'($urandom);
          in_real = 1'($urandom);
          tile_offset_code = 3'($urandom);
          @(negedge clk);
        end
        OP_OTF_WRITE: begin
          write_otf(operation);
          writes++;
          if ($urandom_range(7) == 0) begin
            in_valid = 1'b0;
            @(negedge clk);
          end
        end
        OP_WINDOW: begin
          window_spectrum = windows[operation[7:0]];
        end
        OP_END: begin
          break;
        end
        default: begin
          $display("BENCH FAIL: unknown operation %h at %0d", operation, index - 1);
          $finish;
        end
      endcase
    end
    in_valid = 1'b0;
    repeat (4) @(negedge clk);

    $display("checked %0d bins of %0d expected, %0d flush outputs, %0d otf writes (%0d handshakes)",
             checked, expected_count, flush_outputs, writes, write_handshakes);
    if (checked != expected_count) begin
      errors++;
      $display("ERROR %0d bins missing", expected_count - checked);
    end
    if (write_handshakes != writes) begin
      errors++;
      $display("ERROR %0d otf writes but %0d handshakes", writes, write_handshakes);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
