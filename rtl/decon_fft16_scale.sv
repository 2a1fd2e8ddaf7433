module decon_fft16_scale #(
  parameter int INVERSE = 0,
  parameter int IN_WIDTH = 22,
  parameter int OUT_WIDTH = 22,
  parameter int ROUND = 14
) (
  input  logic                        clk,
  input  logic [3:0]                  position,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int SUM_WIDTH = IN_WIDTH + 1;
  localparam int ACCUMULATOR = ROUND + OUT_WIDTH;
  localparam logic [ACCUMULATOR-1:0] ONE = 1;

  // The twiddles here are 1, +-j and 11585 (+-1 +-j) in Q1.14, so each part is 16384 x or
  // 11585 x with x = +-re +-im, and 11585 = 2^14 - 2^12 - 2^10 + 2^8 + 2^6 + 1. A row's
  // sign bit is inverted to bias it positive, and the biases, the rounding and the +1 of
  // every negated row join one constant row.
  localparam logic [ACCUMULATOR-1:0] SIGN = ONE << (SUM_WIDTH - 1);
  localparam logic [ACCUMULATOR-1:0] HALF = ONE << (ROUND - 1);
  localparam logic [ACCUMULATOR-1:0] SINGLE_OFFSET = HALF - (SIGN << 14);
  localparam logic [ACCUMULATOR-1:0] ROOT_OFFSET = HALF - (SIGN << 14) - (SIGN << 12) - (SIGN << 10) - (SIGN << 8)
                                                   - (SIGN << 6) - SIGN + (ONE << 12) + (ONE << 10);
  localparam logic [ACCUMULATOR-1:0] ROOT = 11585;

  logic [1:0] twiddle;
  logic       active;

  // operand signs: bit 1 takes the operand, bit 0 negates it
  logic [1:0] re_from_re;
  logic [1:0] re_from_im;
  logic [1:0] im_from_re;
  logic [1:0] im_from_im;
  logic       multiply_next;

  logic signed [SUM_WIDTH-1:0] operand_re_first;
  logic signed [SUM_WIDTH-1:0] operand_re_second;
  logic signed [SUM_WIDTH-1:0] operand_im_first;
  logic signed [SUM_WIDTH-1:0] operand_im_second;

  logic [SUM_WIDTH-1:0] sum_re;
  logic [SUM_WIDTH-1:0] sum_im;
  logic                 plus_re;
  logic                 plus_im;
  logic                 multiply;

  logic [SUM_WIDTH-1:0]        biased_re;
  logic [SUM_WIDTH-1:0]        biased_im;
  logic [SUM_WIDTH-1:0]        kept_re;
  logic [SUM_WIDTH-1:0]        kept_im;
  logic [SUM_WIDTH-1:0]        inverted_re;
  logic [SUM_WIDTH-1:0]        inverted_im;
  logic [6:0][ACCUMULATOR-1:0] rows_re;
  logic [6:0][ACCUMULATOR-1:0] rows_im;
  logic [ACCUMULATOR-1:0]      tree_sum_re;
  logic [ACCUMULATOR-1:0]      tree_sum_im;
  logic [ACCUMULATOR-1:0]      tree_carry_re;
  logic [ACCUMULATOR-1:0]      tree_carry_im;
  logic [ACCUMULATOR-1:0]      saved_sum_re;
  logic [ACCUMULATOR-1:0]      saved_carry_re;
  logic [ACCUMULATOR-1:0]      saved_sum_im;
  logic [ACCUMULATOR-1:0]      saved_carry_im;
  logic [ACCUMULATOR-1:0]      total_re;
  logic [ACCUMULATOR-1:0]      total_im;

  function automatic logic signed [SUM_WIDTH-1:0] operand(input logic signed [IN_WIDTH-1:0] value,
                                                          input logic [1:0] sign);
    logic signed [SUM_WIDTH-1:0] extended;
    extended = SUM_WIDTH'(value);
    case (sign)
      2'b10: return extended;
      2'b11: return ~extended;
      default: return '0;
    endcase
  endfunction

  // twiddle selection
  assign active = position[2];
  assign twiddle = active ? position[1:0] : 2'd0;

  always_comb begin
    re_from_re = 2'b10;
    re_from_im = 2'b00;
    im_from_re = 2'b00;
    im_from_im = 2'b10;
    multiply_next = 1'b0;
    if (INVERSE == 0) begin
      case (twiddle)
        2'd1: begin
          re_from_im = 2'b10;
          im_from_re = 2'b11;
          multiply_next = 1'b1;
        end
        2'd2: begin
          re_from_re = 2'b00;
          re_from_im = 2'b10;
          im_from_re = 2'b11;
          im_from_im = 2'b00;
        end
        2'd3: begin
          re_from_re = 2'b11;
          re_from_im = 2'b10;
          im_from_re = 2'b11;
          im_from_im = 2'b11;
          multiply_next = 1'b1;
        end
        default: begin
        end
      endcase
    end else begin
      case (twiddle)
        2'd1: begin
          re_from_im = 2'b11;
          im_from_re = 2'b10;
          multiply_next = 1'b1;
        end
        2'd2: begin
          re_from_re = 2'b00;
          re_from_im = 2'b11;
          im_from_re = 2'b10;
          im_from_im = 2'b00;
        end
        2'd3: begin
          re_from_re = 2'b11;
          re_from_im = 2'b11;
          im_from_re = 2'b10;
          im_from_im = 2'b11;
          multiply_next = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Both operands negated give x - 1 from the one carry in, so plus_* adds the missing
  // 11585 to the constant row.
  assign operand_re_first = operand(in_re, re_from_re);
  assign operand_re_second = operand(in_im, re_from_im);
  assign operand_im_first = operand(in_re, im_from_re);
  assign operand_im_second = operand(in_im, im_from_im);

  always_ff @(posedge clk) begin
    sum_re <= operand_re_first + operand_re_second + SUM_WIDTH'(re_from_re[0] | re_from_im[0]);
    sum_im <= operand_im_first + operand_im_second + SUM_WIDTH'(im_from_re[0] | im_from_im[0]);
    plus_re <= re_from_re[0] & re_from_im[0];
    plus_im <= im_from_re[0] & im_from_im[0];
    multiply <= multiply_next;
  end

  // product rows
  assign biased_re = {~sum_re[SUM_WIDTH-1], sum_re[SUM_WIDTH-2:0]};
  assign biased_im = {~sum_im[SUM_WIDTH-1], sum_im[SUM_WIDTH-2:0]};

  assign kept_re = biased_re & {SUM_WIDTH{multiply}};
  assign kept_im = biased_im & {SUM_WIDTH{multiply}};
  assign inverted_re = ~biased_re & {SUM_WIDTH{multiply}};
  assign inverted_im = ~biased_im & {SUM_WIDTH{multiply}};

  assign rows_re[0] = ACCUMULATOR'(biased_re) << 14;
  assign rows_re[1] = ACCUMULATOR'(inverted_re) << 12;
  assign rows_re[2] = ACCUMULATOR'(inverted_re) << 10;
  assign rows_re[3] = ACCUMULATOR'(kept_re) << 8;
  assign rows_re[4] = ACCUMULATOR'(kept_re) << 6;
  assign rows_re[5] = ACCUMULATOR'(kept_re);
  assign rows_re[6] = multiply ? ROOT_OFFSET + (plus_re ? ROOT : '0) : SINGLE_OFFSET;

  assign rows_im[0] = ACCUMULATOR'(biased_im) << 14;
  assign rows_im[1] = ACCUMULATOR'(inverted_im) << 12;
  assign rows_im[2] = ACCUMULATOR'(inverted_im) << 10;
  assign rows_im[3] = ACCUMULATOR'(kept_im) << 8;
  assign rows_im[4] = ACCUMULATOR'(kept_im) << 6;
  assign rows_im[5] = ACCUMULATOR'(kept_im);
  assign rows_im[6] = multiply ? ROOT_OFFSET + (plus_im ? ROOT : '0) : SINGLE_OFFSET;

  decon_fft16_compress #(
    .ROWS(7),
    .WIDTH(ACCUMULATOR)
  ) u_compress_re (
    .rows(rows_re),
    .sum(tree_sum_re),
    .carry(tree_carry_re)
  );

  decon_fft16_compress #(
    .ROWS(7),
    .WIDTH(ACCUMULATOR)
  ) u_compress_im (
    .rows(rows_im),
    .sum(tree_sum_im),
    .carry(tree_carry_im)
  );

  always_ff @(posedge clk) begin
    saved_sum_re <= tree_sum_re;
    saved_carry_re <= tree_carry_re;
    saved_sum_im <= tree_sum_im;
    saved_carry_im <= tree_carry_im;
  end

  // carry-propagate add and rounding shift
  assign total_re = saved_sum_re + saved_carry_re;
  assign total_im = saved_sum_im + saved_carry_im;

  always_ff @(posedge clk) begin
    out_re <= total_re[ACCUMULATOR-1:ROUND];
    out_im <= total_im[ACCUMULATOR-1:ROUND];
  end

endmodule
