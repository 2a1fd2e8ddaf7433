module decon_fft16 #(
  parameter int INVERSE = 0,
  parameter int TAG_WIDTH = 2,
  parameter int LATENCY = 28
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic signed [16:0]   in_re,
  input  logic signed [16:0]   in_im,
  input  logic [2:0]           in_shift,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic signed [15:0]   out_re,
  output logic signed [15:0]   out_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // advances from the input pin to the last butterfly's output register
  localparam int RESULT_DEPTH = 26;

  logic [3:0] count;

  logic signed [16:0] sample_re;
  logic signed [16:0] sample_im;

  logic signed [23:0] result_re;
  logic signed [23:0] result_im;

  logic [2:0]           shift_delay [RESULT_DEPTH];
  logic [TAG_WIDTH-1:0] tag_delay [LATENCY];

  logic signed [24:0] scaled_re;
  logic signed [24:0] scaled_im;
  logic [16:0]        rounded_re;
  logic [16:0]        rounded_im;

  // Position within the block of the sample held at a given depth. Blocks start
  // at count 0 after reset, and every edge is one advance.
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
      count <= '0;
    else
      count <= count + 4'd1;
  end

  // Only the count and the tags are reset. Samples left in the data registers leave
  // with the zero tags of the reset within LATENCY advances.
  always_ff @(posedge clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
  end

  // The two guard bits stay zero up to the first rounded twiddle product, so the stages
  // before it carry the input's own scale and that product rounds by 12 bits, not 14.
  // Link widths hold the worst case of every input, as the reference model's interval
  // check shows. A butterfly adds SPAN + 1 advances of depth, the general multiplier 2,
  // the 11585 multiplier 3 and the rotation 1.
  if (INVERSE == 0) begin : g_forward
    logic signed [17:0] span8_re;
    logic signed [17:0] span8_im;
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
      .IN_WIDTH(17)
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
      .IN_WIDTH(18),
      .OUT_WIDTH(21),
      .ROUND(12)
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
    logic signed [17:0] span1_re;
    logic signed [17:0] span1_im;
    logic signed [17:0] twiddle2_re;
    logic signed [17:0] twiddle2_im;
    logic signed [18:0] span2_re;
    logic signed [18:0] span2_im;
    logic signed [21:0] twiddle4_re;
    logic signed [21:0] twiddle4_im;
    logic signed [22:0] span4_re;
    logic signed [22:0] span4_im;
    logic signed [22:0] twiddle8_re;
    logic signed [22:0] twiddle8_im;

    decon_fft16_butterfly #(
      .SPAN(1),
      .IN_WIDTH(17)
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
      .WIDTH(18)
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
      .IN_WIDTH(18)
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
      .IN_WIDTH(19),
      .OUT_WIDTH(22),
      .ROUND(12)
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

  // shift and tag delays
  always_ff @(posedge clk) begin
    shift_delay[0] <= in_shift;
    for (int stage = 1; stage < RESULT_DEPTH; stage++)
      shift_delay[stage] <= shift_delay[stage - 1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < LATENCY; stage++)
        tag_delay[stage] <= '0;
    end else begin
      tag_delay[0] <= in_tag;
      for (int stage = 1; stage < LATENCY; stage++)
        tag_delay[stage] <= tag_delay[stage - 1];
    end
  end

  // Output rounding in two steps. The doubled value is shifted by os, which keeps the
  // rounding bit, and adding one there then halving gives rnd(a, os) for every os from
  // 0 to 7.
  always_ff @(posedge clk) begin
    scaled_re <= signed'({result_re, 1'b0}) >>> shift_delay[RESULT_DEPTH-1];
    scaled_im <= signed'({result_im, 1'b0}) >>> shift_delay[RESULT_DEPTH-1];
  end

  assign rounded_re = scaled_re[16:0] + 17'd1;
  assign rounded_im = scaled_im[16:0] + 17'd1;

  always_ff @(posedge clk) begin
    out_re <= saturate(scaled_re, rounded_re);
    out_im <= saturate(scaled_im, rounded_im);
  end

  assign out_tag = tag_delay[LATENCY-1];

endmodule
