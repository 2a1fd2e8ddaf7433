module decon_fft16_multiply #(
  parameter int INVERSE = 0,
  parameter int IN_WIDTH = 18,
  parameter int OUT_WIDTH = 21,
  parameter int ROUND = 12
) (
  input  logic                        clk,
  input  logic [3:0]                  position,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  localparam int ROWS = 6;
  localparam int ENTRIES = 8;
  localparam int PART_ROWS = 2 * ROWS + 1;
  localparam int ACCUMULATOR = ROUND + OUT_WIDTH;
  localparam logic [ACCUMULATOR-1:0] ONE = 1;

  // Tw[n] = (round(2^14 cos(2 pi n / 16)), round(-2^14 sin(2 pi n / 16)))
  function automatic logic signed [15:0] cosine(input int index);
    case (index)
      0: return 16'sd16384;
      1: return 16'sd15137;
      2: return 16'sd11585;
      3: return 16'sd6270;
      4: return 16'sd0;
      5: return -16'sd6270;
      6: return -16'sd11585;
      default: return -16'sd15137;
    endcase
  endfunction

  function automatic logic signed [15:0] sine(input int index);
    case (index)
      0: return 16'sd0;
      1: return -16'sd6270;
      2: return -16'sd11585;
      3: return -16'sd15137;
      4: return -16'sd16384;
      5: return -16'sd15137;
      6: return -16'sd11585;
      default: return -16'sd6270;
    endcase
  endfunction

  // Every factor is 0, 16384, 15137, 11585 or 6270 with a sign, and each is a sum of at
  // most six signed powers of two. Row r of a product adds the operand shifted by one of
  // row_shift(r, 0 or 1), so a product takes six rows in place of eight Booth rows:
  //   16384 = 2^14
  //   15137 = 2^14 - 2^10 - 2^8 + 2^5 + 2^0
  //   11585 = 2^14 - 2^12 - 2^10 + 2^8 + 2^6 + 2^0
  //    6270 = 2^13 - 2^11 + 2^7 - 2^1
  function automatic int row_shift(input int row, input int choice);
    case (row)
      0: return choice == 0 ? 14 : 13;
      1: return choice == 0 ? 12 : 11;
      2: return 10;
      3: return choice == 0 ? 8 : 7;
      4: return choice == 0 ? 6 : 5;
      default: return choice == 0 ? 0 : 1;
    endcase
  endfunction

  // code of a row: {negate, select[1:0]}
  function automatic logic [3*ROWS-1:0] recode(input logic signed [15:0] factor);
    logic [3*ROWS-1:0] code;
    logic              negative;
    int                magnitude;
    negative = factor[15];
    magnitude = 32'(factor);
    if (negative)
      magnitude = -magnitude;
    code = '0;
    case (magnitude)
      16384: begin
        code[0 +: 3] = 3'b001;
      end
      15137: begin
        code[0 +: 3] = 3'b001;
        code[6 +: 3] = 3'b101;
        code[9 +: 3] = 3'b101;
        code[12 +: 3] = 3'b010;
        code[15 +: 3] = 3'b001;
      end
      11585: begin
        code[0 +: 3] = 3'b001;
        code[3 +: 3] = 3'b101;
        code[6 +: 3] = 3'b101;
        code[9 +: 3] = 3'b001;
        code[12 +: 3] = 3'b001;
        code[15 +: 3] = 3'b001;
      end
      6270: begin
        code[0 +: 3] = 3'b010;
        code[3 +: 3] = 3'b110;
        code[9 +: 3] = 3'b010;
        code[15 +: 3] = 3'b110;
      end
      default: begin
      end
    endcase
    if (negative) begin
      for (int row = 0; row < ROWS; row++)
        code[3 * row + 2] = code[3 * row + 2] ^ (code[3 * row +: 2] != 2'b00);
    end
    return code;
  endfunction

  function automatic logic signed [15:0] factor_sine(input int index);
    return INVERSE == 0 ? sine(index) : -sine(index);
  endfunction

  // The real part is a c - b s and the imaginary part a s + b c. A row's sign bit is
  // inverted to bias it positive, so every bias, every +1 of a negated row and the
  // rounding join one constant row.
  function automatic logic [ACCUMULATOR-1:0] offset(input logic signed [15:0] first, input logic signed [15:0] second);
    logic [3*ROWS-1:0]      first_code;
    logic [3*ROWS-1:0]      second_code;
    logic [ACCUMULATOR-1:0] total;
    first_code = recode(first);
    second_code = recode(second);
    total = ONE << (ROUND - 1);
    for (int row = 0; row < ROWS; row++) begin
      for (int choice = 0; choice < 2; choice++) begin
        if (first_code[3 * row + choice]) begin
          total = total - (ONE << (IN_WIDTH - 1 + row_shift(row, choice)));
          if (first_code[3 * row + 2])
            total = total + (ONE << row_shift(row, choice));
        end
        if (second_code[3 * row + choice]) begin
          total = total - (ONE << (IN_WIDTH - 1 + row_shift(row, choice)));
          if (second_code[3 * row + 2])
            total = total + (ONE << row_shift(row, choice));
        end
      end
    end
    return total;
  endfunction

  function automatic logic [ACCUMULATOR-1:0] product_row(input logic signed [IN_WIDTH-1:0] value,
                                                         input logic [2:0] code,
                                                         input int row);
    logic [IN_WIDTH-1:0]    biased;
    logic [ACCUMULATOR-1:0] placed;
    biased = {~value[IN_WIDTH-1], value[IN_WIDTH-2:0]} ^ {IN_WIDTH{code[2]}};
    placed = '0;
    for (int choice = 0; choice < 2; choice++) begin
      if (code[choice])
        placed = placed | (ACCUMULATOR'(biased) << row_shift(row, choice));
    end
    return placed;
  endfunction

  // Twiddle tables, one entry per index: row codes of the cosine (0), the sine (1) and
  // the negated sine (2), and the constant rows of both parts.
  localparam int CODE_BITS = 3 * ROWS;

  function automatic logic [ENTRIES*CODE_BITS-1:0] code_table(input int part);
    logic [ENTRIES*CODE_BITS-1:0] codes;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      case (part)
        0: codes[entry * CODE_BITS +: CODE_BITS] = recode(cosine(entry));
        1: codes[entry * CODE_BITS +: CODE_BITS] = recode(factor_sine(entry));
        default: codes[entry * CODE_BITS +: CODE_BITS] = recode(-factor_sine(entry));
      endcase
    end
    return codes;
  endfunction

  function automatic logic [ENTRIES*ACCUMULATOR-1:0] offset_table(input int part);
    logic [ENTRIES*ACCUMULATOR-1:0] offsets;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (part == 0)
        offsets[entry * ACCUMULATOR +: ACCUMULATOR] = offset(cosine(entry), -factor_sine(entry));
      else
        offsets[entry * ACCUMULATOR +: ACCUMULATOR] = offset(factor_sine(entry), cosine(entry));
    end
    return offsets;
  endfunction

  localparam logic [ENTRIES*CODE_BITS-1:0] COSINE_CODES = code_table(0);
  localparam logic [ENTRIES*CODE_BITS-1:0] SINE_CODES = code_table(1);
  localparam logic [ENTRIES*CODE_BITS-1:0] MINUS_SINE_CODES = code_table(2);
  localparam logic [ENTRIES*ACCUMULATOR-1:0] RE_OFFSETS = offset_table(0);
  localparam logic [ENTRIES*ACCUMULATOR-1:0] IM_OFFSETS = offset_table(1);

  logic [2:0] index;
  logic [2:0] index_next;
  logic [3:0] position_next;

  logic [CODE_BITS-1:0]   code_cosine;
  logic [CODE_BITS-1:0]   code_sine;
  logic [CODE_BITS-1:0]   code_minus_sine;
  logic [ACCUMULATOR-1:0] offset_re;
  logic [ACCUMULATOR-1:0] offset_im;

  logic [PART_ROWS-1:0][ACCUMULATOR-1:0] rows_re;
  logic [PART_ROWS-1:0][ACCUMULATOR-1:0] rows_im;
  logic [ACCUMULATOR-1:0]                tree_sum_re;
  logic [ACCUMULATOR-1:0]                tree_sum_im;
  logic [ACCUMULATOR-1:0]                tree_carry_re;
  logic [ACCUMULATOR-1:0]                tree_carry_im;
  logic [ACCUMULATOR-1:0]                saved_sum_re;
  logic [ACCUMULATOR-1:0]                saved_carry_re;
  logic [ACCUMULATOR-1:0]                saved_sum_im;
  logic [ACCUMULATOR-1:0]                saved_carry_im;
  logic [ACCUMULATOR-1:0]                total_re;
  logic [ACCUMULATOR-1:0]                total_im;

  // twiddle index, registered one advance ahead of its sample
  assign position_next = position + 4'd1;
  assign index_next = position_next[3] ? position_next[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    index <= index_next;
  end

  // twiddle lookup
  always_comb begin
    code_cosine = '0;
    code_sine = '0;
    code_minus_sine = '0;
    offset_re = '0;
    offset_im = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (index == 3'(entry)) begin
        code_cosine = COSINE_CODES[entry * CODE_BITS +: CODE_BITS];
        code_sine = SINE_CODES[entry * CODE_BITS +: CODE_BITS];
        code_minus_sine = MINUS_SINE_CODES[entry * CODE_BITS +: CODE_BITS];
        offset_re = RE_OFFSETS[entry * ACCUMULATOR +: ACCUMULATOR];
        offset_im = IM_OFFSETS[entry * ACCUMULATOR +: ACCUMULATOR];
      end
    end
  end

  // partial products
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    assign rows_re[2 * row] = product_row(in_re, code_cosine[3 * row +: 3], row);
    assign rows_re[2 * row + 1] = product_row(in_im, code_minus_sine[3 * row +: 3], row);
    assign rows_im[2 * row] = product_row(in_re, code_sine[3 * row +: 3], row);
    assign rows_im[2 * row + 1] = product_row(in_im, code_cosine[3 * row +: 3], row);
  end

  assign rows_re[PART_ROWS-1] = offset_re;
  assign rows_im[PART_ROWS-1] = offset_im;

  decon_fft16_compress #(
    .ROWS(PART_ROWS),
    .WIDTH(ACCUMULATOR)
  ) u_compress_re (
    .rows(rows_re),
    .sum(tree_sum_re),
    .carry(tree_carry_re)
  );

  decon_fft16_compress #(
    .ROWS(PART_ROWS),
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
