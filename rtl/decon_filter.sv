module decon_filter #(
  parameter int LATENCY = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [20:0]  in_re,
  input  logic [20:0]  in_im,
  input  logic         in_real,
  input  logic [2:0]   in_filter_exponent,
  input  logic [3:0]   tile_zone,
  input  logic         tile_bypass,
  input  logic [2:0]   tile_offset_code,
  input  logic [15:0]  tile_gamma,
  input  logic [511:0] window_spectrum,
  input  logic         otf_write_valid,
  output logic         otf_write_ready,
  input  logic [3:0]   otf_write_zone,
  input  logic [7:0]   otf_write_bin,
  input  logic [15:0]  otf_write_re,
  input  logic [15:0]  otf_write_im,
  output logic         out_valid,
  output logic [18:0]  out_re,
  output logic [18:0]  out_im,
  output logic         out_real,
  output logic [2:0]   out_exponent
);

  function automatic logic [3:0] bit_reverse(input logic [3:0] value);
    return {value[0], value[1], value[2], value[3]};
  endfunction

  // round(65536 (2 - 2 cos(2 pi k / 16)))
  function automatic logic [18:0] laplacian(input logic [3:0] k);
    case (k)
      4'd0: return 19'd0;
      4'd1, 4'd15: return 19'd9977;
      4'd2, 4'd14: return 19'd38390;
      4'd3, 4'd13: return 19'd80913;
      4'd4, 4'd12: return 19'd131072;
      4'd5, 4'd11: return 19'd181231;
      4'd6, 4'd10: return 19'd223754;
      4'd7, 4'd9: return 19'd252167;
      default: return 19'd262144;
    endcase
  endfunction

  // rnd(s^2, 8) of bin t, with s = a[kr] + a[kc], in field t
  function automatic logic [256*31-1:0] square_table();
    logic [256*31-1:0] table_value;
    logic [38:0]       sum;
    logic [38:0]       square;
    for (int bin = 0; bin < 256; bin++) begin
      sum = 39'(laplacian(bit_reverse(4'(bin)))) + 39'(laplacian(bit_reverse(4'(bin >> 4))));
      square = sum * sum;
      table_value[31 * bin +: 31] = 31'((square + 39'd128) >> 8);
    end
    return table_value;
  endfunction

  localparam logic [256*31-1:0] SQUARE = square_table();

  // round(2^16 / (1 + (i + 0.5) / 64)), which is never a tie
  function automatic logic [15:0] seed(input int index);
    return 16'((2 ** 24 / (129 + 2 * index) + 1) / 2);
  endfunction

  // The Newton step for m = 2^15 + 2^9 i + f, with r0 = seed[i], is
  // rnd(r0 (2^32 - m r0), 31) = (U[i] - f V[i]) >> 31, where
  // U[i] = r0 2^32 - (2^15 + 2^9 i) r0^2 + 2^30 and V[i] = r0^2.
  function automatic logic [64*48-1:0] newton_offset();
    logic [64*48-1:0] table_value;
    logic [63:0]      first;
    for (int index = 0; index < 64; index++) begin
      first = 64'(seed(index));
      table_value[48 * index +: 48] = 48'((first << 32) - (64'(32768 + 512 * index) * first * first) + (64'd1 << 30));
    end
    return table_value;
  endfunction

  function automatic logic [64*32-1:0] newton_slope();
    logic [64*32-1:0] table_value;
    logic [63:0]      first;
    for (int index = 0; index < 64; index++) begin
      first = 64'(seed(index));
      table_value[32 * index +: 32] = 32'(first * first);
    end
    return table_value;
  endfunction

  localparam logic [64*48-1:0] NEWTON_OFFSET = newton_offset();
  localparam logic [64*32-1:0] NEWTON_SLOPE = newton_slope();

  // tags and carried operands, indexed by stage
  logic               real_tag [1:LATENCY];
  logic [2:0]         filter_exponent_tag [1:LATENCY];
  logic               bypass_tag [1:8];
  logic [7:0]         bin_tag [1:5];
  logic [2:0]         offset_code_tag [1:8];
  logic signed [20:0] sample_re [1:8];
  logic signed [20:0] sample_im [1:8];
  logic signed [15:0] otf_re [2:7];
  logic signed [15:0] otf_im [2:7];
  logic [3:0]         gain_exponent [3:6];
  logic [4:0]         product_shift [6:8];
  logic [4:0]         scale_shift [9:10];

  // bin counter
  logic [7:0] bin_count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bin_count <= '0;
    else if (in_valid && in_real)
      bin_count <= bin_count + 8'd1;
  end

  // otf memories
  logic         write_phase;
  logic         read_request;
  logic [7:0]   otf_address;
  logic [2:0]   otf_enable;
  logic [127:0] otf_read_data [3];
  logic [127:0] otf_write_data [3];
  logic [31:0]  write_field;

  // A bin is written by a read of its word and a write of the merged word on the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_phase <= 1'b0;
    else
      write_phase <= otf_write_valid && !write_phase;
  end

  assign otf_write_ready = write_phase;
  assign read_request = in_valid && in_real && !tile_bypass;
  assign otf_address = otf_write_valid ? otf_write_bin : bin_count;
  assign write_field = {otf_write_im, otf_write_re};

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      otf_enable[macro] = (read_request && tile_zone[3:2] == 2'(macro))
                          || (otf_write_valid && otf_write_zone[3:2] == 2'(macro));
      for (int field = 0; field < 4; field++) begin
        if (otf_write_zone[1:0] == 2'(field))
          otf_write_data[macro][32 * field +: 32] = write_field;
        else
          otf_write_data[macro][32 * field +: 32] = otf_read_data[macro][32 * field +: 32];
      end
    end
  end

  decon_sram_256x128 u_otf0 (
    .clk(clk),
    .enable(otf_enable[0]),
    .write(write_phase),
    .address(otf_address),
    .write_data(otf_write_data[0]),
    .read_data(otf_read_data[0])
  );

  decon_sram_256x128 u_otf1 (
    .clk(clk),
    .enable(otf_enable[1]),
    .write(write_phase),
    .address(otf_address),
    .write_data(otf_write_data[1]),
    .read_data(otf_read_data[1])
  );

  decon_sram_256x128 u_otf2 (
    .clk(clk),
    .enable(otf_enable[2]),
    .write(write_phase),
    .address(otf_address),
    .write_data(otf_write_data[2]),
    .read_data(otf_read_data[2])
  );

  // tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= LATENCY; stage++) begin
        real_tag[stage] <= 1'b0;
        filter_exponent_tag[stage] <= '0;
      end
    end else if (in_valid) begin
      real_tag[1] <= in_real;
      filter_exponent_tag[1] <= in_filter_exponent;
      for (int stage = 2; stage <= LATENCY; stage++) begin
        real_tag[stage] <= real_tag[stage - 1];
        filter_exponent_tag[stage] <= filter_exponent_tag[stage - 1];
      end
    end
  end

  // carried operands
  always_ff @(posedge clk) begin
    if (in_valid) begin
      bypass_tag[1] <= tile_bypass;
      bin_tag[1] <= bin_count;
      offset_code_tag[1] <= tile_offset_code;
      sample_re[1] <= in_re;
      sample_im[1] <= in_im;
      for (int stage = 2; stage <= 8; stage++) begin
        bypass_tag[stage] <= bypass_tag[stage - 1];
        offset_code_tag[stage] <= offset_code_tag[stage - 1];
        sample_re[stage] <= sample_re[stage - 1];
        sample_im[stage] <= sample_im[stage - 1];
      end
      for (int stage = 2; stage <= 5; stage++)
        bin_tag[stage] <= bin_tag[stage - 1];
      for (int stage = 3; stage <= 6; stage++) begin
        otf_re[stage] <= otf_re[stage - 1];
        otf_im[stage] <= otf_im[stage - 1];
      end
      gain_exponent[4] <= gain_exponent[3];
      gain_exponent[5] <= gain_exponent[4];
      for (int stage = 7; stage <= 8; stage++)
        product_shift[stage] <= product_shift[stage - 1];
      scale_shift[10] <= scale_shift[9];
    end
  end

  // stage 1: zone, gamma and s^2
  logic [3:0]  zone;
  logic [15:0] gamma;
  logic [30:0] noise_square;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      zone <= tile_zone;
      gamma <= tile_gamma;
      noise_square <= SQUARE[31 * bin_count +: 31];
    end
  end

  // stage 2: otf register beside the macros, g s^2
  logic [127:0] otf_word;
  logic [31:0]  otf_field;
  logic [47:0]  noise_sum;
  logic [47:0]  noise_carry;
  logic [47:0]  noise_sum_next;
  logic [47:0]  noise_carry_next;

  always_comb begin
    case (zone[3:2])
      2'd1: otf_word = otf_read_data[1];
      2'd2: otf_word = otf_read_data[2];
      default: otf_word = otf_read_data[0];
    endcase
    otf_field = otf_word[32 * zone[1:0] +: 32];
  end

  decon_filter_multiplier #(
    .A_WIDTH(32),
    .B_WIDTH(16),
    .B_SIGNED(1'b0),
    .WIDTH(48)
  ) u_noise (
    .a({1'b0, noise_square}),
    .b(gamma),
    .addend(48'd0),
    .sum(noise_sum_next),
    .carry(noise_carry_next)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      otf_re[2] <= otf_field[15:0];
      otf_im[2] <= otf_field[31:16];
      noise_sum <= noise_sum_next;
      noise_carry <= noise_carry_next;
    end
  end

  // stage 3: |H|^2, g q >> 12
  logic [47:0] noise_total;
  logic [34:0] noise;
  logic [34:0] power_sum;
  logic [34:0] power_carry;
  logic [34:0] power_sum_next;
  logic [34:0] power_carry_next;

  assign noise_total = noise_sum + noise_carry;

  decon_filter_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .TERMS(2),
    .WIDTH(35)
  ) u_power (
    .a({otf_im[2], otf_re[2]}),
    .b({otf_im[2], otf_re[2]}),
    .addend(35'd0),
    .sum(power_sum_next),
    .carry(power_carry_next)
  );

  // gain exponent, first part: the least of 8 and 14 less the bit length of |H.re| | |H.im|
  logic [15:0] otf_magnitude;
  logic [3:0]  gain_exponent_next;

  assign otf_magnitude = 16'(otf_re[2][15] ? -otf_re[2] : otf_re[2]) | 16'(otf_im[2][15] ? -otf_im[2] : otf_im[2]);

  always_comb begin
    gain_exponent_next = 4'd8;
    for (int length = 7; length <= 16; length++)
      if (otf_magnitude >> (length - 1) != '0)
        gain_exponent_next = length >= 14 ? 4'd0 : 4'(14 - length);
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      gain_exponent[3] <= gain_exponent_next;
      noise <= noise_total[46:12];
      power_sum <= power_sum_next;
      power_carry <= power_carry_next;
    end
  end

  // stage 4: D = |H|^2 + (g q >> 12), which is below 2^35, so the sum modulo 2^35 is exact
  logic [34:0] denominator;

  always_ff @(posedge clk) begin
    if (in_valid)
      denominator <= noise + power_sum + power_carry;
  end

  // stage 5: floor and normalization, m = (D << 15) >> p
  logic [34:0] normalized;
  logic [4:0]  leading_zeros;
  logic [14:0] mantissa;
  logic [4:0]  normal_shift;

  always_comb begin
    normalized = denominator;
    if (denominator[34:10] == '0)
      normalized = 35'd1 << 10;
    leading_zeros = '0;
    for (int level = 4; level >= 0; level--) begin
      if ((normalized >> (35 - (1 << level))) == '0) begin
        normalized = normalized << (1 << level);
        leading_zeros[level] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      mantissa <= normalized[33:19];
      normal_shift <= leading_zeros;
    end
  end

  // stage 6: Newton step as U - f V, rounding position p - 14, window spectrum bins
  logic [5:0]  seed_index;
  logic [8:0]  fraction;
  logic [47:0] reciprocal_sum;
  logic [47:0] reciprocal_carry;
  logic [47:0] reciprocal_sum_next;
  logic [47:0] reciprocal_carry_next;
  logic [31:0] window_row;
  logic [31:0] window_column;

  assign seed_index = mantissa[14:9];
  assign fraction = mantissa[8:0];

  decon_filter_multiplier #(
    .A_WIDTH(33),
    .B_WIDTH(9),
    .B_SIGNED(1'b0),
    .NEGATE(1'b1),
    .WIDTH(48)
  ) u_newton (
    .a({1'b0, NEWTON_SLOPE[32 * seed_index +: 32]}),
    .b(fraction),
    .addend(NEWTON_OFFSET[48 * seed_index +: 48]),
    .sum(reciprocal_sum_next),
    .carry(reciprocal_carry_next)
  );

  // The gain exponent e is also at most 34 - p, which leaves every product shift within 20 and
  // costs no accuracy, since such a bin's gain is below 1/32.
  logic [3:0] gain_exponent_limited;

  assign gain_exponent_limited = 5'(gain_exponent[5]) < normal_shift ? gain_exponent[5] : 4'(normal_shift);

  // in bypass the gain becomes 2^9 and p - 14 becomes 7, so that Yq = 2 A
  always_ff @(posedge clk) begin
    if (in_valid) begin
      reciprocal_sum <= reciprocal_sum_next;
      reciprocal_carry <= reciprocal_carry_next;
      gain_exponent[6] <= gain_exponent_limited;
      product_shift[6] <= bypass_tag[5] ? 5'd7 : 5'(6'd20 + 6'(gain_exponent_limited) - 6'(normal_shift));
      window_row <= window_spectrum[32 * bit_reverse(bin_tag[5][3:0]) +: 32];
      window_column <= window_spectrum[32 * bit_reverse(bin_tag[5][7:4]) +: 32];
    end
  end

  // stage 7: r1, which stays below 65533, so the clamp to 65535 is never reached;
  // W[kr] W[kc] + 2^10 modulo 2^33, of which bits 11 to 32 are kept
  logic [47:0]        reciprocal_total;
  logic [15:0]        reciprocal;
  logic signed [15:0] row_re;
  logic signed [15:0] row_im;
  logic signed [15:0] column_re;
  logic signed [15:0] column_im;
  logic [32:0]        offset_re_sum;
  logic [32:0]        offset_re_carry;
  logic [32:0]        offset_im_sum;
  logic [32:0]        offset_im_carry;
  logic [32:0]        offset_re_sum_next;
  logic [32:0]        offset_re_carry_next;
  logic [32:0]        offset_im_sum_next;
  logic [32:0]        offset_im_carry_next;

  assign reciprocal_total = reciprocal_sum + reciprocal_carry;
  assign row_re = window_row[15:0];
  assign row_im = window_row[31:16];
  assign column_re = window_column[15:0];
  assign column_im = window_column[31:16];

  decon_filter_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .TERMS(2),
    .NEGATE(2'b10),
    .WIDTH(33)
  ) u_offset_re (
    .a({row_im, row_re}),
    .b({column_im, column_re}),
    .addend(33'd1024),
    .sum(offset_re_sum_next),
    .carry(offset_re_carry_next)
  );

  decon_filter_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .TERMS(2),
    .WIDTH(33)
  ) u_offset_im (
    .a({row_im, row_re}),
    .b({column_re, column_im}),
    .addend(33'd1024),
    .sum(offset_im_sum_next),
    .carry(offset_im_carry_next)
  );

  // H << e, which stays within 2^14 because |H| < 2^(14 - e)
  always_ff @(posedge clk) begin
    if (in_valid) begin
      otf_re[7] <= otf_re[6] << gain_exponent[6];
      otf_im[7] <= otf_im[6] << gain_exponent[6];
      reciprocal <= reciprocal_total[46:31];
      offset_re_sum <= offset_re_sum_next;
      offset_re_carry <= offset_re_carry_next;
      offset_im_sum <= offset_im_sum_next;
      offset_im_carry <= offset_im_carry_next;
    end
  end

  // stage 8: conj(H << e) r1 + 2^13, rnd(W[kr] W[kc], 11)
  logic [32:0] gain_re_sum;
  logic [32:0] gain_re_carry;
  logic [32:0] gain_im_sum;
  logic [32:0] gain_im_carry;
  logic [32:0] gain_re_sum_next;
  logic [32:0] gain_re_carry_next;
  logic [32:0] gain_im_sum_next;
  logic [32:0] gain_im_carry_next;
  logic [32:0] offset_re_total;
  logic [32:0] offset_im_total;
  logic [21:0] offset_re;
  logic [21:0] offset_im;

  decon_filter_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b0),
    .WIDTH(33)
  ) u_gain_re (
    .a(otf_re[7]),
    .b(reciprocal),
    .addend(33'd8192),
    .sum(gain_re_sum_next),
    .carry(gain_re_carry_next)
  );

  decon_filter_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .B_SIGNED(1'b0),
    .NEGATE(1'b1),
    .WIDTH(33)
  ) u_gain_im (
    .a(otf_im[7]),
    .b(reciprocal),
    .addend(33'd8192),
    .sum(gain_im_sum_next),
    .carry(gain_im_carry_next)
  );

  assign offset_re_total = offset_re_sum + offset_re_carry;
  assign offset_im_total = offset_im_sum + offset_im_carry;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      gain_re_sum <= gain_re_sum_next;
      gain_re_carry <= gain_re_carry_next;
      gain_im_sum <= gain_im_sum_next;
      gain_im_carry <= gain_im_carry_next;
      offset_re <= offset_re_total[32:11];
      offset_im <= offset_im_total[32:11];
    end
  end

  // stage 9: Gm = rnd(conj(H << e) r1, 14), A = X + OW, and the rounding addend R
  //
  // R = (1 + 2^f) << (p - 14 + e) for f > 0, and 1 << (p - 14 + e) for f = 0, makes (A Gm + R) >> (p - 13 + e)
  // equal to Yq + 2^(f - 1), or Yq, so that one sum serves both roundings. A and OW are kept
  // modulo 2^22, which is exact because A fits 22 bits. OW = k rnd(P, 11) enters the sum as two
  // terms, rnd(P, 11) for bit 0 of k and 2 or 4 times it for bits 1 and 2, which never meet for a
  // code of 0 to 4.
  logic [32:0]        gain_re_total;
  logic [32:0]        gain_im_total;
  logic signed [17:0] gain_re;
  logic signed [17:0] gain_im;
  logic [2:0]         offset_code;
  logic [21:0]        single_re;
  logic [21:0]        single_im;
  logic [21:0]        multiple_re;
  logic [21:0]        multiple_im;
  logic [21:0]        extended_re;
  logic [21:0]        extended_im;
  logic [21:0]        partial_re;
  logic [21:0]        partial_im;
  logic [21:0]        majority_re;
  logic [21:0]        majority_im;
  logic signed [21:0] a_re;
  logic signed [21:0] a_im;
  logic [7:0]         round_constant;
  logic [27:0]        round_addend;

  assign gain_re_total = gain_re_sum + gain_re_carry;
  assign gain_im_total = gain_im_sum + gain_im_carry;
  assign round_constant = (8'd1 << filter_exponent_tag[8]) | 8'd1;
  assign offset_code = offset_code_tag[8];
  assign single_re = offset_code[0] ? offset_re : '0;
  assign single_im = offset_code[0] ? offset_im : '0;
  assign multiple_re = ({22{offset_code[1]}} & (offset_re << 1)) | ({22{offset_code[2]}} & (offset_re << 2));
  assign multiple_im = ({22{offset_code[1]}} & (offset_im << 1)) | ({22{offset_code[2]}} & (offset_im << 2));

  // X and the two offset terms in carry-save form
  assign extended_re = 22'(sample_re[8]);
  assign extended_im = 22'(sample_im[8]);
  assign partial_re = extended_re ^ single_re ^ multiple_re;
  assign partial_im = extended_im ^ single_im ^ multiple_im;
  assign majority_re = (extended_re & single_re) | (extended_re & multiple_re) | (single_re & multiple_re);
  assign majority_im = (extended_im & single_im) | (extended_im & multiple_im) | (single_im & multiple_im);

  always_ff @(posedge clk) begin
    if (in_valid) begin
      gain_re <= bypass_tag[8] ? 18'sd512 : gain_re_total[31:14];
      gain_im <= bypass_tag[8] ? 18'sd0 : gain_im_total[31:14];
      a_re <= partial_re + (majority_re << 1);
      a_im <= partial_im + (majority_im << 1);
      round_addend <= 28'(round_constant) << product_shift[8];
      scale_shift[9] <= product_shift[8] + 5'd1;
    end
  end

  // stage 10: A Gm + R
  logic [40:0] product_re_sum;
  logic [40:0] product_re_carry;
  logic [40:0] product_im_sum;
  logic [40:0] product_im_carry;
  logic [40:0] product_re_sum_next;
  logic [40:0] product_re_carry_next;
  logic [40:0] product_im_sum_next;
  logic [40:0] product_im_carry_next;

  decon_filter_multiplier #(
    .A_WIDTH(22),
    .B_WIDTH(18),
    .TERMS(2),
    .NEGATE(2'b10),
    .WIDTH(41)
  ) u_product_re (
    .a({a_im, a_re}),
    .b({gain_im, gain_re}),
    .addend(41'(round_addend)),
    .sum(product_re_sum_next),
    .carry(product_re_carry_next)
  );

  decon_filter_multiplier #(
    .A_WIDTH(22),
    .B_WIDTH(18),
    .TERMS(2),
    .WIDTH(41)
  ) u_product_im (
    .a({a_im, a_re}),
    .b({gain_re, gain_im}),
    .addend(41'(round_addend)),
    .sum(product_im_sum_next),
    .carry(product_im_carry_next)
  );

  always_ff @(posedge clk) begin
    if (in_valid) begin
      product_re_sum <= product_re_sum_next;
      product_re_carry <= product_re_carry_next;
      product_im_sum <= product_im_sum_next;
      product_im_carry <= product_im_carry_next;
    end
  end

  // stage 11: A Gm + R, which lies within 41 signed bits (|A| < 2^21, |Gm| < 2^17, R < 2^28),
  // and the rounding shift and tie mask
  //
  // rnd(Yq, f) is (A Gm + R) >> (p - 13 + e + f). A tie leaves the f bits below that shift zero, and
  // round half to even then only clears bit 0 of an odd result, which needs no carry. With f = 0
  // the mask is empty and nothing is rounded, so the tie is disabled.
  logic signed [40:0] rounded_re;
  logic signed [40:0] rounded_im;
  logic [4:0]         result_shift;
  logic [27:0]        tie_mask;
  logic               tie_enable;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      rounded_re <= product_re_sum + product_re_carry;
      rounded_im <= product_im_sum + product_im_carry;
      result_shift <= scale_shift[10] + 5'(filter_exponent_tag[10]);
      tie_mask <= ((28'd1 << filter_exponent_tag[10]) - 28'd1) << scale_shift[10];
      tie_enable <= filter_exponent_tag[10] != 3'd0;
    end
  end

  // stage 12: Y = sat19(rnde(Yq, f)), zero for flush samples
  logic signed [40:0] result_re_wide;
  logic signed [40:0] result_im_wide;
  logic               tie_re;
  logic               tie_im;
  logic signed [18:0] result_re_next;
  logic signed [18:0] result_im_next;
  logic signed [18:0] result_re;
  logic signed [18:0] result_im;

  function automatic logic signed [18:0] saturate(input logic signed [40:0] value);
    if (value > 41'sd262143)
      return 19'sh3ffff;
    if (value < -41'sd262144)
      return 19'sh40000;
    return value[18:0];
  endfunction

  assign result_re_wide = rounded_re >>> result_shift;
  assign result_im_wide = rounded_im >>> result_shift;
  assign tie_re = tie_enable && (rounded_re[27:0] & tie_mask) == '0;
  assign tie_im = tie_enable && (rounded_im[27:0] & tie_mask) == '0;
  assign result_re_next = real_tag[11] ? saturate({result_re_wide[40:1], result_re_wide[0] && !tie_re}) : 19'sd0;
  assign result_im_next = real_tag[11] ? saturate({result_im_wide[40:1], result_im_wide[0] && !tie_im}) : 19'sd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_re <= '0;
      result_im <= '0;
    end else if (in_valid) begin
      result_re <= result_re_next;
      result_im <= result_im_next;
    end
  end

  assign out_valid = in_valid;
  assign out_re = result_re;
  assign out_im = result_im;
  assign out_real = real_tag[LATENCY];
  assign out_exponent = filter_exponent_tag[LATENCY];

endmodule
