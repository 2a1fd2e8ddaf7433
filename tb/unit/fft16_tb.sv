`timescale 1ps / 1ps

module fft16_tb;

  parameter int INVERSE = 0;
  parameter bit BLOCK_SCALE = 1'b0;

  localparam int IN_WIDTH = 19;
  localparam int OUT_WIDTH = INVERSE != 0 ? 16 : 21;
  localparam int PERIOD = 943;
  localparam int TAG_WIDTH = 5;
  localparam int WORD_BITS = 124;
  localparam int MAXIMUM_CYCLES = 1 << 16;
  localparam int CHECK_TAG = 1;
  localparam int CHECK_ALL = 2;
  localparam int CHECK_SHARE = 3;

  logic                       clk = 1'b0;
  logic                       rst_n;
  logic signed [IN_WIDTH-1:0] in_re;
  logic signed [IN_WIDTH-1:0] in_im;
  logic [2:0]                 in_shift;
  logic [1:0]                 in_frame;
  logic                       in_scale;
  logic                       in_share;
  logic [TAG_WIDTH-1:0]       in_tag;
  logic signed [OUT_WIDTH-1:0] out_re;
  logic signed [OUT_WIDTH-1:0] out_im;
  logic signed [17:0]         out_share;
  logic [2:0]                 out_exponent;
  logic [TAG_WIDTH-1:0]       out_tag;

  logic [WORD_BITS-1:0] vectors [MAXIMUM_CYCLES];
  string                vector_file;
  int                   cycles;
  int                   errors = 0;
  int                   checked = 0;
  int                   tag_checked = 0;

  // fields of one cycle, as packed by the reference model
  logic                 word_rst_n;
  logic signed [IN_WIDTH-1:0] word_in_re;
  logic signed [IN_WIDTH-1:0] word_in_im;
  logic [2:0]           word_in_shift;
  logic [1:0]           word_in_frame;
  logic                 word_in_scale;
  logic                 word_in_share;
  logic [TAG_WIDTH-1:0] word_in_tag;
  logic [1:0]           word_check;
  logic signed [20:0]   word_out_re;
  logic signed [20:0]   word_out_im;
  logic [2:0]           word_out_exponent;
  logic [TAG_WIDTH-1:0] word_out_tag;
  logic signed [17:0]   word_out_share;

  decon_fft16 #(
    .INVERSE(INVERSE),
    .TAG_WIDTH(TAG_WIDTH),
    .BLOCK_SCALE(BLOCK_SCALE)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_re(in_re),
    .in_im(in_im),
    .in_shift(in_shift),
    .in_frame(in_frame),
    .in_scale(in_scale),
    .in_share(in_share),
    .in_tag(in_tag),
    .out_re(out_re),
    .out_im(out_im),
    .out_share(out_share),
    .out_exponent(out_exponent),
    .out_tag(out_tag)
  );

  always #(PERIOD / 2) clk = ~clk;

  task automatic unpack(input logic [WORD_BITS-1:0] word);
    {word_out_share, word_out_tag, word_out_exponent, word_out_im, word_out_re, word_check, word_in_tag, word_in_share,
     word_in_scale, word_in_frame, word_in_shift, word_in_im, word_in_re, word_rst_n}
      = word[1 + IN_WIDTH + IN_WIDTH + 3 + 2 + 1 + 1 + TAG_WIDTH + 2 + 21 + 21 + 3 + TAG_WIDTH + 18 - 1:0];
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      $display("FAIL: no +vectors= file given");
      $finish;
    end
    // the first word is the number of cycles that follow
    $readmemh(vector_file, vectors);
    cycles = int'(vectors[0]);
    if (cycles == 0 || cycles >= MAXIMUM_CYCLES) begin
      $display("FAIL: %s holds no vectors", vector_file);
      $finish;
    end
    $display("INVERSE %0d, BLOCK_SCALE %0d, LATENCY %0d, %0d cycles from %s", INVERSE, BLOCK_SCALE, dut.LATENCY,
             cycles, vector_file);

    for (int index = 0; index < cycles; index++) begin
      unpack(vectors[index + 1]);
      rst_n = word_rst_n;
      in_re = word_in_re;
      in_im = word_in_im;
      in_shift = word_in_shift;
      in_frame = word_in_frame;
      in_scale = word_in_scale;
      in_share = word_in_share;
      in_tag = word_in_tag;
`ifdef BAD_SHIFT
      // blocks are given another shift, or a forward block the other format, than the reference used
      if (index >= 200 && index < 1000) begin
        in_shift = word_in_shift ^ 3'd1;
        if (INVERSE == 0)
          in_scale = !word_in_scale;
      end
`endif
`ifdef BAD_FRAME
      // blocks are given another frame than the reference used, BAD_FRAME giving the bits changed
      if (index >= 200 && index < 1000)
        in_frame = word_in_frame ^ 2'(`BAD_FRAME);
`endif
`ifdef BAD_TAG
      // tags are taken once per block, so one block's worth of cycles is changed
      if (index >= 700 && index < 716)
        in_tag = word_in_tag ^ 5'd4;
`endif
      @(posedge clk);
      #1;
      if (word_check >= CHECK_TAG) begin
        tag_checked++;
        if (out_tag !== word_out_tag) begin
          errors++;
          if (errors <= 10)
            $display("ERROR cycle %0d: out_tag %0d, expected %0d", index, out_tag, word_out_tag);
        end
      end
      if (word_check == CHECK_ALL) begin
        checked++;
        if (out_re !== OUT_WIDTH'(word_out_re) || out_im !== OUT_WIDTH'(word_out_im)
            || out_exponent !== word_out_exponent) begin
          errors++;
          if (errors <= 10)
            $display("ERROR cycle %0d: out (%0d, %0d) exponent %0d, expected (%0d, %0d) exponent %0d", index, out_re,
                     out_im, out_exponent, word_out_re, word_out_im, word_out_exponent);
        end
      end
      if (word_check == CHECK_SHARE) begin
        checked++;
        if (out_share !== word_out_share || out_exponent !== word_out_exponent) begin
          errors++;
          if (errors <= 10)
            $display("ERROR cycle %0d: share %0d exponent %0d, expected share %0d exponent %0d", index, out_share,
                     out_exponent, word_out_share, word_out_exponent);
        end
      end
    end

    $display("%0d samples compared, %0d tags compared, %0d errors", checked, tag_checked, errors);
    if (errors == 0 && checked > 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(PERIOD) * (MAXIMUM_CYCLES + 100));
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
