module decon_ola (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic        in_real,
  input  logic [6:0]  tile_tx,
  input  logic        tile_first_band,
  output logic        fifo_write_valid,
  output logic [63:0] fifo_write_data,
  output logic        fifo_write_last
);

  // A half row's tag is read at stage 1, summed at stage 3 (when its four
  // shares fill the delay line), written back at stage 4 and gets its quarter
  // copy written at stage 5.
  localparam int STAGES = 6;

  // ((3 u + 4) >> 3) - 6144 with u = (sum + 16384) modulo 2^16, clamped to 0 .. 4095
  //
  // For a sum from -16384 up this is (3 sum + 4) >> 3, whose clamp limits fall on powers of two.
  // A sum below -16384 lies at the top of the decode window and gives 4095.
  function automatic logic [11:0] output_pixel(input logic [15:0] sum);
    logic [17:0] scaled;
    scaled = {{2{sum[15]}}, sum} + {sum[15], sum, 1'b0} + 18'd4;
    if (sum[15:14] == 2'b10)
      return 12'hfff;
    if (scaled[17])
      return 12'd0;
    if (scaled[16:15] != 2'd0)
      return 12'hfff;
    return scaled[14:3];
  endfunction

  logic [7:0]  sample_index;
  logic [3:0]  row;
  logic [3:0]  column;
  logic        upper;
  logic        left;
  logic        left_inside;
  logic        right_inside;
  logic [5:0]  group;
  logic        segment_start;
  logic        read_in;
  logic        update_in;
  logic        copy_in;
  logic        emit_in;

  logic        segment_read [STAGES];
  logic        segment_update [STAGES];
  logic        segment_copy [STAGES];
  logic        segment_emit [STAGES];
  logic        segment_last [STAGES];
  logic [1:0]  segment_bank [STAGES];
  logic [7:0]  segment_address [STAGES];
  logic [15:0] share [4];
  logic        quarter_read;
  logic        quarter_write;
  logic [5:0]  quarter_address;

  logic [63:0] line_read_data [4];
  logic [63:0] line_data [4];
  logic [27:0] quarter_read_data;
  logic [15:0] quarter_data;
  logic [15:0] quarter_delay [3];

  logic [63:0] selected_word;
  logic [63:0] sum_next;
  logic [63:0] sum;
  logic [63:0] quarter_word;
  logic        write_update;
  logic        write_copy;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [3:0]  bank_read;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];

  logic        block_valid;
  logic [47:0] block_pixels;
  logic        block_last;

  // sample position in the tile
  always_ff @(posedge clk) begin
    if (!rst_n)
      sample_index <= '0;
    else if (in_real)
      sample_index <= sample_index + 8'd1;
  end

  assign row = sample_index[7:4];
  assign column = sample_index[3:0];
  assign upper = !row[3];
  assign left = !column[3];
  assign segment_start = column[1:0] == 2'd0;

  // left group tx - 1 exists for tx 1 to 64, right group tx for tx 0 to 63
  assign left_inside = tile_tx != 7'd0;
  assign right_inside = !tile_tx[6];
  assign group = left ? 6'(tile_tx - 7'd1) : tile_tx[5:0];

  // half row decode
  assign emit_in = in_real && segment_start && upper && left && left_inside && !tile_first_band;
  assign update_in = in_real && segment_start
                     && ((upper && !left && right_inside && !tile_first_band) || (!upper && left && left_inside));
  assign copy_in = in_real && segment_start && upper && left && left_inside;
  assign read_in = emit_in || update_in;

  // tag and share pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        segment_read[stage] <= 1'b0;
        segment_update[stage] <= 1'b0;
        segment_copy[stage] <= 1'b0;
        segment_emit[stage] <= 1'b0;
        segment_last[stage] <= 1'b0;
        segment_bank[stage] <= '0;
        segment_address[stage] <= '0;
      end
    end else begin
      segment_read[0] <= read_in;
      segment_update[0] <= update_in;
      segment_copy[0] <= copy_in;
      segment_emit[0] <= emit_in;
      segment_last[0] <= row[2:0] == 3'd7 && column[2];
      segment_bank[0] <= {column[2], group[0]};
      segment_address[0] <= {group[5:1], row[2:0]};
      for (int stage = 1; stage < STAGES; stage++) begin
        segment_read[stage] <= segment_read[stage - 1];
        segment_update[stage] <= segment_update[stage - 1];
        segment_copy[stage] <= segment_copy[stage - 1];
        segment_emit[stage] <= segment_emit[stage - 1];
        segment_last[stage] <= segment_last[stage - 1];
        segment_bank[stage] <= segment_bank[stage - 1];
        segment_address[stage] <= segment_address[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 4; tap++)
        share[tap] <= '0;
    end else begin
      share[0] <= in_re;
      for (int tap = 1; tap < 4; tap++)
        share[tap] <= share[tap - 1];
    end
  end

  // quarter store access, reads in rows 0 to 7 and writes in rows 8 to 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_read <= 1'b0;
      quarter_write <= 1'b0;
      quarter_address <= '0;
    end else begin
      quarter_read <= in_real && upper && left && left_inside;
      quarter_write <= in_real && !upper && !left;
      quarter_address <= {row[2:0], column[2:0]};
    end
  end

  decon_sram_64x28 u_quarter (
    .clk(clk),
    .enable(quarter_read || quarter_write),
    .write(quarter_write),
    .address(quarter_address),
    .write_data({12'd0, share[0]}),
    .read_data(quarter_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_data <= '0;
      for (int tap = 0; tap < 3; tap++)
        quarter_delay[tap] <= '0;
    end else begin
      quarter_data <= quarter_read_data[15:0];
      quarter_delay[0] <= quarter_data;
      for (int tap = 1; tap < 3; tap++)
        quarter_delay[tap] <= quarter_delay[tap - 1];
    end
  end

  assign quarter_word = {quarter_data, quarter_delay[0], quarter_delay[1], quarter_delay[2]};

  // one write port for the four banks
  assign write_update = segment_update[4];
  assign write_copy = segment_copy[5];
  assign write_address = write_update ? segment_address[4] : segment_address[5];
  assign write_data = write_update ? sum : quarter_word;

  // A copy write meets the read of the next half row, which lies in the other
  // column half and so in another bank. No other read and write can meet.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = segment_read[1] && segment_bank[1] == 2'(bank);
      bank_write[bank] = (write_update && segment_bank[4] == 2'(bank)) || (write_copy && segment_bank[5] == 2'(bank));
      bank_address[bank] = bank_write[bank] ? write_address : segment_address[1];
    end
  end

  // No reset of the store: a block reads only words written in the band before
  // (copy and lower left of tile tx, upper right of tile tx - 1).
  decon_sram_256x64 u_line0 (
    .clk(clk),
    .enable(bank_read[0] || bank_write[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(line_read_data[0])
  );

  decon_sram_256x64 u_line1 (
    .clk(clk),
    .enable(bank_read[1] || bank_write[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(line_read_data[1])
  );

  decon_sram_256x64 u_line2 (
    .clk(clk),
    .enable(bank_read[2] || bank_write[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data),
    .read_data(line_read_data[2])
  );

  decon_sram_256x64 u_line3 (
    .clk(clk),
    .enable(bank_read[3] || bank_write[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data),
    .read_data(line_read_data[3])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++)
        line_data[bank] <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++)
        line_data[bank] <= line_read_data[bank];
    end
  end

  // Four lane sums. They wrap like the shares: a share can lie far outside the
  // pixel range, and only the finished sum of four is back inside it.
  assign selected_word = line_data[segment_bank[3]];

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      sum_next[16 * lane +: 16] = selected_word[16 * lane +: 16] + share[3 - lane];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum <= '0;
    else
      sum <= sum_next;
  end

  // block beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_last <= 1'b0;
      block_pixels <= '0;
    end else begin
      block_valid <= segment_emit[4];
      block_last <= segment_last[4];
      for (int lane = 0; lane < 4; lane++)
        block_pixels[12 * lane +: 12] <= output_pixel(sum[16 * lane +: 16]);
    end
  end

  assign fifo_write_valid = in_valid && block_valid;
  assign fifo_write_last = block_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      fifo_write_data[16 * lane +: 16] = {4'd0, block_pixels[12 * lane +: 12]};
  end

endmodule
