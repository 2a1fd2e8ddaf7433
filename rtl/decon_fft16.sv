module decon_fft16 #(
  parameter int INVERSE = 0,
  parameter int TAG_WIDTH = 2,
  parameter int LATENCY = 28,
  parameter bit BLOCK_SCALE = 1'b0,
  parameter int PHASE_RESET = 0,
  localparam int IN_WIDTH = 19,
  localparam int OUT_WIDTH = INVERSE != 0 ? 16 : 21
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  input  logic [2:0]                 in_shift,
  input  logic [1:0]                 in_frame,
  input  logic                       in_scale,
  input  logic                       in_share,
  input  logic [TAG_WIDTH-1:0]       in_tag,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic signed [17:0]         out_share,
  output logic [2:0]                 out_exponent,
  output logic [TAG_WIDTH-1:0]       out_tag
);

  // advances from the input pin to the last butterfly's output register
  localparam int RESULT_DEPTH = 26;

  // The inverse output keeps seven bits below its step, which is a << (7 - os) and
  // holds every bit of a. The forward output is 21 bits and carries its rounding beside them.
  localparam int SCALED_WIDTH = INVERSE != 0 ? 31 : 21;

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
  logic                 applied_scale;
  logic [1:0]           applied_frame;

  logic signed [SCALED_WIDTH-1:0] scaled_re;
  logic signed [SCALED_WIDTH-1:0] scaled_im;

  // Position within the block of the sample held at a given depth. The count
  // starts at PHASE_RESET after reset, a block starts where it reads 0, and every
  // edge is one advance.
  function automatic logic [3:0] position(input logic [3:0] advances, input int depth);
    return advances - 4'(depth);
  endfunction

  // floor(a / 2^os) plus the rounding carry, limited to 16 bits; the limits are tested on
  // the floor, in parallel with the add
  function automatic logic signed [15:0] quarter_round(input logic signed [23:0] floor_value, input logic carry);
    if (floor_value > 24'sd32767 || (floor_value == 24'sd32767 && carry))
      return 16'sh7fff;
    if (floor_value < -24'sd32769 || (floor_value == -24'sd32769 && !carry))
      return 16'sh8000;
    return floor_value[15:0] + 16'(carry);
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

  if (INVERSE != 0) begin : g_block_shift
    always_ff @(posedge clk) begin
      if (block_point)
        block_shift <= in_shift;
    end
  end else begin : g_block_shift
    assign block_shift = 3'd0;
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

  if (BLOCK_SCALE && INVERSE != 0) begin : g_block_scale
    localparam int MAGNITUDE_WIDTH = IN_WIDTH + 1;
    localparam int SUM_WIDTH = IN_WIDTH + 5;

    logic                       block_scale;
    logic [IN_WIDTH-1:0]        inverted_re;
    logic [IN_WIDTH-1:0]        inverted_im;
    logic [MAGNITUDE_WIDTH-1:0] magnitude;
    logic                       negative_im;
    logic [SUM_WIDTH-1:0]       base;
    logic [SUM_WIDTH-1:0]       sum;
    logic [7:0]                 below;
    logic [2:0]                 lowest;
    logic [2:0]                 highest;
    logic [2:0]                 exponent_base;
    logic [2:0]                 choice;

    logic [1:0]                 block_frame;

    always_ff @(posedge clk) begin
      if (block_point) begin
        block_scale <= in_scale;
        block_frame <= in_frame;
      end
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
        for (int limit = 0; limit <= 7; limit++)
          below[limit] <= (sum >> (15 + limit)) == '0;
      end
    end

    // output shift within the filter exponent's limits
    // A column block's in_shift carries its filter exponent, so block_shift is f here.
    assign lowest = block_shift < 3'd5 ? 3'd5 - block_shift : 3'd0;
    assign highest = block_shift > 3'd2 ? 3'(4'd9 - 4'(block_shift)) : 3'd7;
    assign exponent_base = block_shift - 3'd5;

    always_comb begin
      choice = highest;
      for (int candidate = 7; candidate >= 0; candidate--) begin
        if (3'(candidate) >= lowest && 3'(candidate) <= highest && below[candidate])
          choice = 3'(candidate);
      end
    end

    // the block's shift is applied from its sample 0 at the last butterfly's output
    always_ff @(posedge clk) begin
      if (shift_point) begin
        applied_shift <= block_scale ? choice : block_shift;
        applied_frame <= block_scale ? block_frame : 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (block_point)
        out_exponent <= block_scale ? applied_shift + exponent_base : 3'd0;
    end

    assign applied_scale = 1'b0;
  end else if (BLOCK_SCALE) begin : g_block_scale
    // a forward block with in_scale set is a row block
    logic block_scale;

    always_ff @(posedge clk) begin
      if (block_point)
        block_scale <= in_scale;
    end

    always_ff @(posedge clk) begin
      if (shift_point)
        applied_scale <= block_scale;
    end

    assign applied_shift = 3'd0;
    assign applied_frame = 2'd0;
  end else if (INVERSE != 0) begin : g_fixed_scale
    always_ff @(posedge clk) begin
      if (shift_point)
        applied_shift <= block_shift;
    end

    assign applied_scale = 1'b0;
    assign applied_frame = 2'd0;
    assign out_exponent = 3'd0;
  end else begin : g_fixed_scale
    assign applied_shift = 3'd0;
    assign applied_scale = 1'b0;
    assign applied_frame = 2'd0;
  end

  if (INVERSE != 0) begin : g_share
    logic signed [24:0] halved_re;
    logic [18:0]        rounded_re;
    logic               share_entry;
    logic               share_block;
    logic               exact;
    logic               tie;
    logic signed [17:0] share;
    logic signed [17:0] real_part;
    logic [1:0]         scaled_frame;
    logic [1:0]         quarters_re;
    logic [1:0]         quarters_im;
    logic               sticky_im;
    logic               carry_re;
    logic               carry_im;
    logic signed [15:0] column_re;
    logic signed [15:0] column_im;

    // a << (7 - os) in one shift, whose floor at any coarser step is a slice of it
    always_ff @(posedge clk) begin
      scaled_re <= signed'({result_re, 7'b0}) >>> applied_shift;
      scaled_im <= signed'({result_im, 7'b0}) >>> applied_shift;
      scaled_frame <= applied_frame;
    end

    // the doubled value shifted by os, which keeps the rounding bit of rnd(a, os)
    assign halved_re = scaled_re[30:6];
    assign rounded_re = halved_re[18:0] + 19'd1;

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
    // bits, so the limits are tested on the halved value as for 16 bits.
    assign tie = halved_re[0] && exact;

    always_comb begin
      if (halved_re > 25'sd262142)
        share = 18'sh1ffff;
      else if (halved_re < -25'sd262145)
        share = 18'sh20000;
      else
        share = {rounded_re[18:2], rounded_re[1] && !tie};
    end

    // Column rounding constant in quarters of the output step, by the frame's bin kc: 3
    // for kc 1 to 7, and for kc 9 to 15 1 in the real part and 3 less one LSB of a in the
    // imaginary part. The last is 2 plus one where a bit of a below the quarter is set.
    assign sticky_im = scaled_im[4:0] != '0;
    assign quarters_re = scaled_frame[0] ? 2'd1 : 2'd3;
    assign quarters_im = scaled_frame[0] ? 2'd2 + 2'(sticky_im) : 2'd3;
    assign carry_re = 3'(scaled_re[6:5]) + 3'(quarters_re) >= 3'd4;
    assign carry_im = 3'(scaled_im[6:5]) + 3'(quarters_im) >= 3'd4;
    assign column_re = quarter_round(scaled_re[30:7], carry_re);
    assign column_im = quarter_round(scaled_im[30:7], carry_im);

    // One register holds any output, and out_re shows its low half. A frame of kc 0 or
    // 8 leaves a << (7 - os) whole, high half in out_im, since only its real part reaches
    // the pixels.
    always_ff @(posedge clk) begin
      if (share_block) begin
        real_part <= share;
        out_im <= column_im;
      end else if (scaled_frame[1]) begin
        real_part <= 18'(scaled_re[15:0]);
        out_im <= {scaled_re[30], scaled_re[30:16]};
      end else begin
        real_part <= 18'(column_re);
        out_im <= column_im;
      end
    end

    assign out_re = real_part[15:0];
    assign out_share = real_part;
  end else begin : g_row_format
    logic [3:0]       result_position;
    logic [2:0]       fits_re;
    logic [2:0]       fits_im;
    logic [2:0]       fits;
    logic [3:0]       select;
    logic [1:0]       quarters_re;
    logic [1:0]       quarters_im;
    logic [3:0][22:0] candidate_re;
    logic [3:0][22:0] candidate_im;
    logic [3:0]       carry_re;
    logic [3:0]       carry_im;
    logic [3:0]       upper_carry_re;
    logic [3:0]       upper_carry_im;
    logic [20:0]      high_re;
    logic [20:0]      high_im;
    logic             round_re;
    logic             round_im;
    logic             upper_round_re;
    logic             upper_round_im;
    logic [1:0]       scaled_exponent;
    logic             scaled_carry_re;
    logic             scaled_carry_im;
    logic             scaled_upper_carry_re;
    logic             scaled_upper_carry_im;

    // bit e: the part lies in [-2^(18+e), 2^(18+e) - 2^(4+e)), so that it rounds into 15 bits at os = 4 + e
    function automatic logic [2:0] fitting(input logic signed [23:0] value);
      logic [2:0] result;
      for (int e = 0; e < 3; e++)
        result[e] = ((value >>> (18 + e)) == 24'sd0 && ((value >> (4 + e)) & 24'h3fff) != 24'h3fff)
                    || (value >>> (18 + e)) == -24'sd1;
      return result;
    endfunction

    // The exponent of a row sample is the least e at which both parts fit, or 3. A part
    // that fits at e fits at every larger e, so the first fit is where the bits change.
    assign fits_re = fitting(result_re);
    assign fits_im = fitting(result_im);
    assign fits = fits_re & fits_im;
    assign select = {!fits[2], fits[2:1] & ~fits[1:0], fits[0]};

    // Rounding constant in quarters of a step, by bin kc = bitrev(n): 2 for kc 0 and 8,
    // 3 for kc 1 to 7, and for kc 9 to 15 1 in the real part and 3 less one LSB of the
    // result in the imaginary part. The last is 2 plus one where a bit of the result
    // below the quarter is set.
    assign result_position = position(count, RESULT_DEPTH);

    always_comb begin
      quarters_re = 2'd2;
      quarters_im = 2'd3;
      if (result_position[3:1] == 3'd0) begin
        quarters_im = 2'd2;
      end else if (result_position[0]) begin
        quarters_re = 2'd1;
        quarters_im = 2'd2;
      end else begin
        quarters_re = 2'd3;
      end
    end

    // Every e in parallel: the result at a step of a quarter of 2^(4 + e), whether its
    // quarters and the constant carry into the output step, and whether that carry passes
    // the output's low ten bits. The output add is then two short increments.
    for (genvar e = 0; e < 4; e++) begin : g_candidate
      logic sticky;

      assign candidate_re[e] = 23'(result_re >>> (2 + e));
      assign candidate_im[e] = 23'(result_im >>> (2 + e));
      assign sticky = result_position[0] && result_position[3:1] != 3'd0 && result_im[1 + e:0] != '0;
      assign carry_re[e] = 3'(candidate_re[e][1:0]) + 3'(quarters_re) >= 3'd4;
      assign carry_im[e] = 3'(candidate_im[e][1:0]) + 3'(quarters_im) + 3'(sticky) >= 3'd4;
      assign upper_carry_re[e] = carry_re[e] && &candidate_re[e][11:2];
      assign upper_carry_im[e] = carry_im[e] && &candidate_im[e][11:2];
    end

    assign high_re = ({21{select[0]}} & candidate_re[0][22:2]) | ({21{select[1]}} & candidate_re[1][22:2])
                     | ({21{select[2]}} & candidate_re[2][22:2]) | ({21{select[3]}} & candidate_re[3][22:2]);
    assign high_im = ({21{select[0]}} & candidate_im[0][22:2]) | ({21{select[1]}} & candidate_im[1][22:2])
                     | ({21{select[2]}} & candidate_im[2][22:2]) | ({21{select[3]}} & candidate_im[3][22:2]);
    assign round_re = |(select & carry_re);
    assign round_im = |(select & carry_im);
    assign upper_round_re = |(select & upper_carry_re);
    assign upper_round_im = |(select & upper_carry_im);

    // a column sample is rnd(a, 2), whose carry is bit 1 of a
    always_ff @(posedge clk) begin
      if (applied_scale) begin
        scaled_re <= high_re;
        scaled_im <= high_im;
        scaled_carry_re <= round_re;
        scaled_carry_im <= round_im;
        scaled_upper_carry_re <= upper_round_re;
        scaled_upper_carry_im <= upper_round_im;
        scaled_exponent <= {select[3] | select[2], select[3] | select[1]};
      end else begin
        scaled_re <= result_re[22:2];
        scaled_im <= result_im[22:2];
        scaled_carry_re <= result_re[1];
        scaled_carry_im <= result_im[1];
        scaled_upper_carry_re <= result_re[1] && &result_re[11:2];
        scaled_upper_carry_im <= result_im[1] && &result_im[11:2];
        scaled_exponent <= 2'd0;
      end
    end

    // A row mantissa leaves 15 bits, sign-extended to 21, and a column value 21 bits.
    always_ff @(posedge clk) begin
      out_re <= {scaled_re[20:10] + 11'(scaled_upper_carry_re), scaled_re[9:0] + 10'(scaled_carry_re)};
      out_im <= {scaled_im[20:10] + 11'(scaled_upper_carry_im), scaled_im[9:0] + 10'(scaled_carry_im)};
      out_exponent <= {1'b0, scaled_exponent};
    end

    assign out_share = '0;
  end

endmodule
