module decon_fft16 #(
  parameter int INVERSE = 0,
  parameter int TAG_WIDTH = 2,
  parameter int LATENCY = 28,
  parameter bit BLOCK_SCALE = 1'b0,
  parameter int PHASE_RESET = 0,
  localparam int IN_WIDTH = 19
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  input  logic [2:0]                 in_shift,
  input  logic                       in_scale,
  input  logic                       in_share,
  input  logic [TAG_WIDTH-1:0]       in_tag,
  output logic signed [15:0]         out_re,
  output logic signed [15:0]         out_im,
  output logic signed [17:0]         out_share,
  output logic [2:0]                 out_exponent,
  output logic [TAG_WIDTH-1:0]       out_tag
);

  // advances from the input pin to the last butterfly's output register
  localparam int RESULT_DEPTH = 26;

  // the share output needs two more rounded bits
  localparam int ROUNDED_WIDTH = INVERSE != 0 ? 19 : 17;

  logic [3:0] count;

  logic signed [IN_WIDTH-1:0] sample_re;
  logic signed [IN_WIDTH-1:0] sample_im;

  logic signed [23:0] result_re;
  logic signed [23:0] result_im;

  logic                 block_point;
  logic                 shift_point;
  logic [2:0]           block_shift;
  logic [TAG_WIDTH-1:0] block_tag;
  logic [2:0]           applied_shift;

  logic signed [24:0]       scaled_re;
  logic signed [24:0]       scaled_im;
  logic [ROUNDED_WIDTH-1:0] rounded_re;
  logic [16:0]              rounded_im;

  // Position within the block of the sample held at a given depth. The count
  // starts at PHASE_RESET after reset, a block starts where it reads 0, and every
  // edge is one advance.
  function automatic logic [3:0] position(input logic [3:0] advances, input int depth);
    return advances - 4'(depth);
  endfunction

  // The limits are tested on the value before the rounding add, in parallel with it:
  // (scaled + 1) / 2 leaves 16 bits exactly when scaled lies in -65537 .. 65534.
  function automatic logic signed [15:0] saturate(input logic signed [24:0] scaled, input logic [16:0] rounded);
    if (scaled > 25'sd65534)
      return 16'sh7fff;
    if (scaled < -25'sd65537)
      return 16'sh8000;
    return rounded[16:1];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= 4'(PHASE_RESET);
    else
      count <= count + 4'd1;
  end

  // Only the count and the tags are reset. Samples left in the data registers leave
  // with the zero tags of the reset within LATENCY advances.
  always_ff @(posedge clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // Link widths hold the worst case of every input, as the reference model's interval
  // check shows. A butterfly adds SPAN + 1 advances of depth, the general multiplier 2,
  // the 11585 multiplier 3 and the rotation 1.
  if (INVERSE == 0) begin : g_forward
    logic signed [19:0] span8_re;
    logic signed [19:0] span8_im;
    logic signed [20:0] twiddle8_re;
    logic signed [20:0] twiddle8_im;
    logic signed [21:0] span4_re;
    logic signed [21:0] span4_im;
    logic signed [21:0] twiddle4_re;
    logic signed [21:0] twiddle4_im;
    logic signed [22:0] span2_re;
    logic signed [22:0] span2_im;
    logic signed [22:0] twiddle2_re;
    logic signed [22:0] twiddle2_im;

    decon_fft16_butterfly #(
      .SPAN(8),
      .IN_WIDTH(19)
    ) u_span8 (
      .clk(clk),
      .position(position(count, 1)),
      .in_re(sample_re),
      .in_im(sample_im),
      .out_re(span8_re),
      .out_im(span8_im)
    );

    decon_fft16_multiply #(
      .INVERSE(0),
      .IN_WIDTH(20),
      .OUT_WIDTH(21),
      .ROUND(14)
    ) u_twiddle8 (
      .clk(clk),
      .position(position(count, 10)),
      .in_re(span8_re),
      .in_im(span8_im),
      .out_re(twiddle8_re),
      .out_im(twiddle8_im)
    );

    decon_fft16_butterfly #(
      .SPAN(4),
      .IN_WIDTH(21)
    ) u_span4 (
      .clk(clk),
      .position(position(count, 12)),
      .in_re(twiddle8_re),
      .in_im(twiddle8_im),
      .out_re(span4_re),
      .out_im(span4_im)
    );

    decon_fft16_scale #(
      .INVERSE(0),
      .IN_WIDTH(22),
      .OUT_WIDTH(22),
      .ROUND(14)
    ) u_twiddle4 (
      .clk(clk),
      .position(position(count, 17)),
      .in_re(span4_re),
      .in_im(span4_im),
      .out_re(twiddle4_re),
      .out_im(twiddle4_im)
    );

    decon_fft16_butterfly #(
      .SPAN(2),
      .IN_WIDTH(22)
    ) u_span2 (
      .clk(clk),
      .position(position(count, 20)),
      .in_re(twiddle4_re),
      .in_im(twiddle4_im),
      .out_re(span2_re),
      .out_im(span2_im)
    );

    decon_fft16_rotate #(
      .INVERSE(0),
      .WIDTH(23)
    ) u_twiddle2 (
      .clk(clk),
      .position(position(count, 23)),
      .in_re(span2_re),
      .in_im(span2_im),
      .out_re(twiddle2_re),
      .out_im(twiddle2_im)
    );

    decon_fft16_butterfly #(
      .SPAN(1),
      .IN_WIDTH(23)
    ) u_span1 (
      .clk(clk),
      .position(position(count, 24)),
      .in_re(twiddle2_re),
      .in_im(twiddle2_im),
      .out_re(result_re),
      .out_im(result_im)
    );
  end else begin : g_inverse
    logic signed [19:0] span1_re;
    logic signed [19:0] span1_im;
    logic signed [19:0] twiddle2_re;
    logic signed [19:0] twiddle2_im;
    logic signed [20:0] span2_re;
    logic signed [20:0] span2_im;
    logic signed [21:0] twiddle4_re;
    logic signed [21:0] twiddle4_im;
    logic signed [22:0] span4_re;
    logic signed [22:0] span4_im;
    logic signed [22:0] twiddle8_re;
    logic signed [22:0] twiddle8_im;

    decon_fft16_butterfly #(
      .SPAN(1),
      .IN_WIDTH(19)
    ) u_span1 (
      .clk(clk),
      .position(position(count, 1)),
      .in_re(sample_re),
      .in_im(sample_im),
      .out_re(span1_re),
      .out_im(span1_im)
    );

    decon_fft16_rotate #(
      .INVERSE(1),
      .WIDTH(20)
    ) u_twiddle2 (
      .clk(clk),
      .position(position(count, 3)),
      .in_re(span1_re),
      .in_im(span1_im),
      .out_re(twiddle2_re),
      .out_im(twiddle2_im)
    );

    decon_fft16_butterfly #(
      .SPAN(2),
      .IN_WIDTH(20)
    ) u_span2 (
      .clk(clk),
      .position(position(count, 4)),
      .in_re(twiddle2_re),
      .in_im(twiddle2_im),
      .out_re(span2_re),
      .out_im(span2_im)
    );

    decon_fft16_scale #(
      .INVERSE(1),
      .IN_WIDTH(21),
      .OUT_WIDTH(22),
      .ROUND(14)
    ) u_twiddle4 (
      .clk(clk),
      .position(position(count, 7)),
      .in_re(span2_re),
      .in_im(span2_im),
      .out_re(twiddle4_re),
      .out_im(twiddle4_im)
    );

    decon_fft16_butterfly #(
      .SPAN(4),
      .IN_WIDTH(22)
    ) u_span4 (
      .clk(clk),
      .position(position(count, 10)),
      .in_re(twiddle4_re),
      .in_im(twiddle4_im),
      .out_re(span4_re),
      .out_im(span4_im)
    );

    decon_fft16_multiply #(
      .INVERSE(1),
      .IN_WIDTH(23),
      .OUT_WIDTH(23),
      .ROUND(14)
    ) u_twiddle8 (
      .clk(clk),
      .position(position(count, 15)),
      .in_re(span4_re),
      .in_im(span4_im),
      .out_re(twiddle8_re),
      .out_im(twiddle8_im)
    );

    decon_fft16_butterfly #(
      .SPAN(8),
      .IN_WIDTH(23)
    ) u_span8 (
      .clk(clk),
      .position(position(count, 17)),
      .in_re(twiddle8_re),
      .in_im(twiddle8_im),
      .out_re(result_re),
      .out_im(result_im)
    );
  end


  // block values
  // in_shift, in_scale and in_tag are taken once per block, with sample 11 at the
  // input pin, in the advance in which the output registers take the previous
  // block's sample 0. They must therefore be steady over every block.
  assign block_point = position(count, LATENCY - 1) == 4'd0;
  assign shift_point = position(count, RESULT_DEPTH - 1) == 4'd0;

  always_ff @(posedge clk) begin
    if (block_point)
      block_shift <= in_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_tag <= '0;
      out_tag <= '0;
    end else if (block_point) begin
      block_tag <= in_tag;
      out_tag <= block_tag;
    end
  end

  if (BLOCK_SCALE) begin : g_block_scale
    localparam int MAGNITUDE_WIDTH = IN_WIDTH + 1;
    localparam int SUM_WIDTH = IN_WIDTH + 5;
    localparam int FIRST_LIMIT = INVERSE != 0 ? 0 : 3;
    localparam int LAST_LIMIT = INVERSE != 0 ? 7 : 6;

    logic                       block_scale;
    logic [IN_WIDTH-1:0]        inverted_re;
    logic [IN_WIDTH-1:0]        inverted_im;
    logic [MAGNITUDE_WIDTH-1:0] magnitude;
    logic                       negative_im;
    logic [SUM_WIDTH-1:0]       base;
    logic [SUM_WIDTH-1:0]       sum;
    logic [LAST_LIMIT:FIRST_LIMIT] below;
    logic [2:0]                 lowest;
    logic [2:0]                 highest;
    logic [2:0]                 exponent_base;
    logic [2:0]                 choice;

    always_ff @(posedge clk) begin
      if (block_point)
        block_scale <= in_scale;
    end

    // Block L1. A negative part is inverted, and the two +1 that complete the
    // magnitudes enter as the carries of the two adds.
    assign inverted_re = IN_WIDTH'(sample_re) ^ {IN_WIDTH{sample_re[IN_WIDTH-1]}};
    assign inverted_im = IN_WIDTH'(sample_im) ^ {IN_WIDTH{sample_im[IN_WIDTH-1]}};
    assign base = position(count, 2) == 4'd0 ? '0 : sum;

    always_ff @(posedge clk) begin
      magnitude <= MAGNITUDE_WIDTH'(inverted_re) + MAGNITUDE_WIDTH'(inverted_im)
                   + MAGNITUDE_WIDTH'(sample_re[IN_WIDTH-1]);
      negative_im <= sample_im[IN_WIDTH-1];
      sum <= base + SUM_WIDTH'(magnitude) + SUM_WIDTH'(negative_im);
    end

    // a block's sum is complete in the advance that adds the next block's first magnitude
    always_ff @(posedge clk) begin
      if (position(count, 2) == 4'd0) begin
        for (int limit = FIRST_LIMIT; limit <= LAST_LIMIT; limit++)
          below[limit] <= (sum >> (15 + limit)) == '0;
      end
    end

    // output shift within the filter exponent's limits, or from 3 to 6 for rows
    // A column block's in_shift carries its filter exponent, so block_shift is f here.
    if (INVERSE != 0) begin : g_column_limits
      assign lowest = block_shift < 3'd5 ? 3'd5 - block_shift : 3'd0;
      assign highest = block_shift > 3'd2 ? 3'(4'd9 - 4'(block_shift)) : 3'd7;
      assign exponent_base = block_shift - 3'd5;
    end else begin : g_row_limits
      assign lowest = 3'd3;
      assign highest = 3'd6;
      assign exponent_base = 3'(-3);
    end

    always_comb begin
      choice = highest;
      for (int candidate = LAST_LIMIT; candidate >= FIRST_LIMIT; candidate--) begin
        if (3'(candidate) >= lowest && 3'(candidate) <= highest && below[candidate])
          choice = 3'(candidate);
      end
    end

    // the block's shift is applied from its sample 0 at the last butterfly's output
    always_ff @(posedge clk) begin
      if (shift_point)
        applied_shift <= block_scale ? choice : block_shift;
    end

    always_ff @(posedge clk) begin
      if (block_point)
        out_exponent <= block_scale ? applied_shift + exponent_base : 3'd0;
    end
  end else begin : g_fixed_scale
    always_ff @(posedge clk) begin
      if (shift_point)
        applied_shift <= block_shift;
    end

    assign out_exponent = 3'd0;
  end

  // Output rounding in two steps. The doubled value is shifted by os, which keeps the
  // rounding bit, and adding one there then halving gives rnd(a, os) for every os from
  // 0 to 7.
  always_ff @(posedge clk) begin
    scaled_re <= signed'({result_re, 1'b0}) >>> applied_shift;
    scaled_im <= signed'({result_im, 1'b0}) >>> applied_shift;
  end

  assign rounded_re = scaled_re[ROUNDED_WIDTH-1:0] + ROUNDED_WIDTH'(1);
  assign rounded_im = scaled_im[16:0] + 17'd1;

  if (INVERSE != 0) begin : g_share
    logic               share_entry;
    logic               share_block;
    logic               exact;
    logic               tie;
    logic signed [17:0] share;
    logic signed [17:0] real_part;

    // The share flag is taken once per block, with its sample 10 at the input pin, and
    // moves on 16 advances later, while its sample 0 enters the scaled register. in_share
    // must therefore be steady over every block.
    always_ff @(posedge clk) begin
      if (count == 4'd10) begin
        share_entry <= in_share;
        share_block <= share_entry;
      end
    end

    // the bits of a below the rounding bit, for a tie
    function automatic logic low_zero(input logic signed [23:0] value, input logic [2:0] amount);
      logic any;
      any = 1'b0;
      for (int index = 0; index < 6; index++) begin
        if (amount > 3'(index + 1))
          any = any | value[index];
      end
      return !any;
    endfunction

    always_ff @(posedge clk) begin
      exact <= low_zero(result_re, applied_shift);
    end

    // A tie clears the low bit of rnd. rnde and rnd leave the same values within 18
    // bits, so the limits are tested on the scaled value as for 16 bits.
    assign tie = scaled_re[0] && exact;

    always_comb begin
      if (scaled_re > 25'sd262142)
        share = 18'sh1ffff;
      else if (scaled_re < -25'sd262145)
        share = 18'sh20000;
      else
        share = {rounded_re[18:2], rounded_re[1] && !tie};
    end

    // one register holds either output, and out_re shows its low half
    always_ff @(posedge clk) begin
      if (share_block)
        real_part <= share;
      else
        real_part <= 18'(saturate(scaled_re, rounded_re[16:0]));
      out_im <= saturate(scaled_im, rounded_im);
    end

    assign out_re = real_part[15:0];
    assign out_share = real_part;
  end else begin : g_saturate
    always_ff @(posedge clk) begin
      out_re <= saturate(scaled_re, rounded_re[16:0]);
      out_im <= saturate(scaled_im, rounded_im);
    end

    assign out_share = 18'(out_re);
  end

endmodule
