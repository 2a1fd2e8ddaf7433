module decon_ola (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [17:0] in_re,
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

  // Line words hold 16-bit codes of the sums: quarter pixels from -4096 to
  // 24575, half pixels rounded to even beyond, and the nearest end past -28672
  // and 73726.
  function automatic logic [15:0] line_code(input logic [18:0] sum);
    logic [15:0] half;
    half = sum[16:1] + 16'(sum[1] & sum[0]);
    if ($signed(sum) < -19'sd28672)
      return 16'd0;
    if ($signed(sum) < -19'sd4096)
      return half + 16'd14336;
    if ($signed(sum) < 19'sd24576)
      return sum[15:0] + 16'd16384;
    if ($signed(sum) < 19'sd73727)
      return half + 16'd28672;
    return 16'hffff;
  endfunction

  // The offsets are whole multiples of 4096, so only the top six bits are added.
  function automatic logic [17:0] line_value(input logic [15:0] code);
    logic low;
    logic high;
    logic [5:0] top;
    low = code < 16'd12288;
    high = code >= 16'd40960;
    top = low || high ? {1'b0, code[15:11]} : {2'b0, code[15:12]};
    top = top - (low ? 6'd7 : high ? 6'd14 : 6'd4);
    return {top, low || high ? {code[10:0], 1'b0} : code[11:0]};
  endfunction

  function automatic logic [11:0] output_pixel(input logic [18:0] sum);
    if (sum[18])
      return 12'd0;
    if (sum[17:0] >= 18'd16382)
      return 12'hfff;
    return sum[13:2] + 12'(sum[1]);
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
  logic [17:0] share [4];
  logic        quarter_read;
  logic        quarter_write;
  logic [5:0]  quarter_address;

  logic [63:0] line_read_data [4];
  logic [63:0] line_data [4];
  logic [27:0] quarter_read_data;
  logic [17:0] quarter_data;
  logic [17:0] quarter_delay [2];

  logic [63:0] selected_word;
  logic [75:0] sum_next;
  logic [75:0] sum;
  logic [75:0] quarter_word;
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
    .write_data({10'd0, share[0]}),
    .read_data(quarter_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quarter_data <= '0;
      quarter_delay[0] <= '0;
      quarter_delay[1] <= '0;
    end else begin
      quarter_data <= quarter_read_data[17:0];
      quarter_delay[0] <= quarter_data;
      quarter_delay[1] <= quarter_delay[0];
    end
  end

  // a copy's four shares, one edge before its write
  assign quarter_word = {quarter_read_data[17], quarter_read_data[17:0], quarter_data[17], quarter_data,
                         quarter_delay[0][17], quarter_delay[0], quarter_delay[1][17], quarter_delay[1]};

  // one write port for the four banks
  assign write_update = segment_update[4];
  assign write_copy = segment_copy[5];
  assign write_address = write_update ? segment_address[4] : segment_address[5];

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      write_data[16 * lane +: 16] = line_code(sum[19 * lane +: 19]);
  end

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

  // four lane sums
  assign selected_word = line_data[segment_bank[3]];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [17:0] value;
      value = line_value(selected_word[16 * lane +: 16]);
      sum_next[19 * lane +: 19] = {value[17], value} + {share[3 - lane][17], share[3 - lane]};
    end
  end

  // The sum register takes a copy's quarter shares on the edge that moves the
  // copy from stage 4 to stage 5, so that one set of code logic serves both
  // writes. No update or block beat uses the register in that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sum <= '0;
    else if (segment_copy[4])
      sum <= quarter_word;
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
        block_pixels[12 * lane +: 12] <= output_pixel(sum[19 * lane +: 19]);
    end
  end

  assign fifo_write_valid = in_valid && block_valid;
  assign fifo_write_last = block_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      fifo_write_data[16 * lane +: 16] = {4'd0, block_pixels[12 * lane +: 12]};
  end

endmodule
