module decon_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_real,
  input  logic [11:0]  in_pixel,
  input  logic         in_first_column,
  input  logic         in_first_row,
  input  logic [255:0] coefficients,
  output logic         out_real,
  output logic [18:0]  out_sample,
  output logic [11:0]  tile_mean,
  output logic [2:0]   tile_offset
);

  // every edge of clk is one advance
  logic [7:0]  index;

  logic        real_1;
  logic        first_1;
  logic        last_1;
  logic        column_1;
  logic [11:0] pixel_1;
  logic [2:0]  pixel_offset;
  logic [2:0]  column_offset;
  logic [2:0]  tile_code;
  logic [2:0]  code;
  logic [15:0] weight_row_1;
  logic [15:0] weight_column_1;

  logic        real_2;
  logic signed [12:0] centred_2;
  logic [23:0] weight_low_2;
  logic [23:0] weight_high_2;
  logic [31:0] weight_sum;

  logic        real_3;
  logic signed [12:0] centred_3;
  logic [15:0] weight_3;

  logic        real_4;
  logic signed [21:0] sample_low_4;
  logic signed [21:0] sample_high_4;
  logic signed [30:0] sample_sum;

  logic [19:0] sum;
  logic [19:0] sum_next;
  logic [2:0]  offset;
  logic [2:0]  offset_next;

  // sample index of real samples
  always_ff @(posedge clk) begin
    if (!rst_n)
      index <= '0;
    else if (in_real)
      index <= index + 8'd1;
  end

  // coefficient select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_1 <= 1'b0;
      column_1 <= 1'b0;
      pixel_1 <= '0;
      weight_row_1 <= '0;
      weight_column_1 <= '0;
    end else begin
      real_1 <= in_real;
      column_1 <= in_first_column;
      pixel_1 <= in_pixel;
      weight_row_1 <= coefficients[16*index[7:4] +: 16];
      weight_column_1 <= coefficients[16*index[3:0] +: 16];
    end
  end

  // two-dimensional weight, in two halves of the column weight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_2 <= 1'b0;
      centred_2 <= '0;
      weight_low_2 <= '0;
      weight_high_2 <= '0;
    end else begin
      real_2 <= real_1;
      centred_2 <= real_1 ? {3'({1'b0, pixel_1[11:10]}) - code, pixel_1[9:0]} : 13'sd0;
      weight_low_2 <= weight_row_1 * weight_column_1[7:0];
      weight_high_2 <= weight_row_1 * weight_column_1[15:8];
    end
  end

  assign weight_sum = 32'(weight_low_2) + {weight_high_2, 8'd0} + 32'd32768;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_3 <= 1'b0;
      centred_3 <= '0;
      weight_3 <= '0;
    end else begin
      real_3 <= real_2;
      centred_3 <= centred_2;
      weight_3 <= weight_sum[31:16];
    end
  end

  // windowed sample, in two halves of the weight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      real_4 <= 1'b0;
      sample_low_4 <= '0;
      sample_high_4 <= '0;
    end else begin
      real_4 <= real_3;
      sample_low_4 <= centred_3 * $signed({1'b0, weight_3[7:0]});
      sample_high_4 <= centred_3 * $signed({1'b0, weight_3[15:8]});
    end
  end

  assign sample_sum = 31'(sample_low_4) + (31'(sample_high_4) <<< 8) + 31'sd512;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_real <= 1'b0;
      out_sample <= '0;
    end else begin
      out_real <= real_4;
      out_sample <= sample_sum[28:10];
    end
  end

  // offset code of the tile
  // The pixel in stage 1 is the tile's first when the index has moved on by one and its
  // last when the index has wrapped. in_first_row is read while the first pixel is in
  // stage 1, when the tile's header is still the one offered, since the ingress holds
  // it until the tile's last pixel is taken.
  assign first_1 = real_1 && index == 8'd1;
  assign last_1 = real_1 && index == 8'd0;
  // (v + 512) >> 10 of a 12-bit value never exceeds 4, so the code needs no limit
  assign pixel_offset = 3'(pixel_1[11:10]) + 3'(pixel_1[9]);
  assign tile_code = in_first_row ? pixel_offset : column_offset;
  assign code = first_1 && column_1 ? tile_code : offset;

  // tile mean, the code of the next tile and the code of column 0
  // The next tile's first pixel can be centred in the cycle after this tile's last
  // pixel, so the code is taken from the sum at the same edge as the mean.
  assign sum_next = sum + 20'(pixel_1);
  assign offset_next = 3'(sum_next[19:18]) + 3'(sum_next[17]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
      tile_mean <= '0;
      offset <= 3'd2;
      column_offset <= 3'd2;
      tile_offset <= 3'd2;
    end else if (real_1) begin
      sum <= last_1 ? '0 : sum_next;
      if (first_1)
        offset <= code;
      if (last_1) begin
        tile_mean <= sum_next[19:8];
        offset <= offset_next;
        tile_offset <= offset;
        if (column_1)
          column_offset <= offset_next;
      end
    end
  end

endmodule
