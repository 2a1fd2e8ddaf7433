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

  // A half row's tag reads the line store at stage 1, its lane sums are taken
  // at stage 3 and an upper right half row writes back at stage 4.
  localparam int STAGES = 5;

  // Every quarter store access, read or write, is made five advances after its
  // sample, so a row's sixteen accesses take sixteen advances in turn.
  localparam int QUARTER_LAG = 5;

  // the old word is put back six advances after its register, eight samples on
  localparam int WORD_DELAY = 6;

  // Two-share sums are coded: quarter pixels from -4096 to 16383, half pixels
  // rounded to even beyond, and the nearest end past -45056 and 65534.
  function automatic logic [15:0] line_code(input logic [18:0] sum);
    logic [15:0] half;
    half = sum[16:1] + 16'(sum[1] & sum[0]);
    if ($signed(sum) < -19'sd45056)
      return 16'd0;
    if ($signed(sum) < -19'sd4096)
      return half + 16'd22528;
    if ($signed(sum) < 19'sd16384)
      return sum[15:0] + 16'd24576;
    if ($signed(sum) < 19'sd65535)
      return half + 16'd32768;
    return 16'hffff;
  endfunction

  // The offsets are whole multiples of 4096, so only the top six bits are added.
  function automatic logic [17:0] line_value(input logic [15:0] code);
    logic low;
    logic high;
    logic [5:0] top;
    low = code[15:12] < 4'd5;
    high = code[15:12] >= 4'd10;
    top = low || high ? {1'b0, code[15:11]} : {2'b0, code[15:12]};
    top = top - (low ? 6'd11 : high ? 6'd16 : 6'd6);
    return {top, low || high ? {code[10:0], 1'b0} : code[11:0]};
  endfunction

  function automatic logic [11:0] output_pixel(input logic [19:0] sum);
    if (sum[19])
      return 12'd0;
    if (sum[18:0] >= 19'd16382)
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
  logic [5:0]  left_group;
  logic        segment_start;
  logic        emit_in;
  logic        update_in;
  logic        pair_in;
  logic        access_in;

  logic        segment_read [STAGES];
  logic        segment_update [STAGES];
  logic [1:0]  segment_bank [STAGES];
  logic [7:0]  segment_address [STAGES];
  logic [17:0] share [7];

  logic        quarter_real [QUARTER_LAG];
  logic        quarter_access [QUARTER_LAG];
  logic        quarter_write [QUARTER_LAG];
  logic        quarter_emit [QUARTER_LAG + 2];
  logic        quarter_pair [QUARTER_LAG + 2];
  logic [7:0]  lag_index;
  logic [1:0]  read_lane;
  logic        read_last;
  logic [1:0]  late_lane;
  logic [27:0] quarter_read_data;
  logic [20:0] quarter_data;
  logic [27:0] quarter_write_data;
  logic [20:0] word_delay [WORD_DELAY];

  logic [63:0] line_read_data [4];
  logic [63:0] line_word;
  logic [75:0] sum_next;
  logic [75:0] sum;
  logic [18:0] held_lane;
  logic [18:0] lane_sum;
  logic [19:0] finished;
  logic [18:0] pair_sum;
  logic [2:0]  high_bits;
  logic        segment_load;
  logic        write_update;
  logic        write_pair;
  logic [7:0]  write_address;
  logic [1:0]  write_bank;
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
  assign left_group = 6'(tile_tx - 7'd1);
  assign group = left ? left_group : tile_tx[5:0];

  // half row decode
  assign emit_in = in_real && upper && left && left_inside && !tile_first_band;
  assign update_in = in_real && upper && !left && right_inside && !tile_first_band;
  assign pair_in = in_real && !upper && left && left_inside;

  // The upper half rows reach the quarter store from the second band on, the
  // lower ones in every band; a word is read in the left half and put back in
  // the right half of the same row.
  assign access_in = in_real && (!upper || !tile_first_band);

  // half row tag pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        segment_read[stage] <= 1'b0;
        segment_update[stage] <= 1'b0;
        segment_bank[stage] <= '0;
        segment_address[stage] <= '0;
      end
    end else begin
      segment_read[0] <= segment_start && (emit_in || update_in);
      segment_update[0] <= segment_start && update_in;
      segment_bank[0] <= {column[2], group[0]};
      segment_address[0] <= {group[5:1], row[2:0]};
      for (int stage = 1; stage < STAGES; stage++) begin
        segment_read[stage] <= segment_read[stage - 1];
        segment_update[stage] <= segment_update[stage - 1];
        segment_bank[stage] <= segment_bank[stage - 1];
        segment_address[stage] <= segment_address[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tap = 0; tap < 7; tap++)
        share[tap] <= '0;
    end else begin
      share[0] <= in_re;
      for (int tap = 1; tap < 7; tap++)
        share[tap] <= share[tap - 1];
    end
  end

  // Sample tags of the quarter store. A row's samples arrive in consecutive
  // advances, so a second count that follows the lagged samples gives their
  // positions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < QUARTER_LAG; stage++) begin
        quarter_real[stage] <= 1'b0;
        quarter_access[stage] <= 1'b0;
        quarter_write[stage] <= 1'b0;
      end
      for (int stage = 0; stage <= QUARTER_LAG + 1; stage++) begin
        quarter_emit[stage] <= 1'b0;
        quarter_pair[stage] <= 1'b0;
      end
      lag_index <= '0;
      read_lane <= '0;
      read_last <= 1'b0;
      late_lane <= '0;
    end else begin
      quarter_real[0] <= in_real;
      quarter_access[0] <= access_in && (left || !upper || right_inside);
      quarter_write[0] <= access_in && !left && (!upper || right_inside);
      quarter_emit[0] <= emit_in;
      quarter_pair[0] <= pair_in;
      for (int stage = 1; stage < QUARTER_LAG; stage++) begin
        quarter_real[stage] <= quarter_real[stage - 1];
        quarter_access[stage] <= quarter_access[stage - 1];
        quarter_write[stage] <= quarter_write[stage - 1];
      end
      for (int stage = 1; stage <= QUARTER_LAG + 1; stage++) begin
        quarter_emit[stage] <= quarter_emit[stage - 1];
        quarter_pair[stage] <= quarter_pair[stage - 1];
      end
      lag_index <= lag_index + 8'(quarter_real[QUARTER_LAG - 1]);
      read_lane <= lag_index[1:0];
      read_last <= lag_index[6:4] == 3'd7 && lag_index[2];
      late_lane <= read_lane;
    end
  end

  // word read eight samples before, for the half that a write keeps
  always_ff @(posedge clk) begin
    quarter_data <= quarter_read_data[20:0];
    word_delay[0] <= quarter_data;
    for (int stage = 1; stage < WORD_DELAY; stage++)
      word_delay[stage] <= word_delay[stage - 1];
  end

  // An upper write puts the three-share sum's high bits beside the previous
  // tile's lower right share, a lower write the share beside those high bits.
  assign high_bits = sum[19 * lag_index[1:0] + 16 +: 3];
  assign quarter_write_data = !lag_index[7]
                              ? {7'd0, high_bits, word_delay[WORD_DELAY - 1][17:0]}
                              : {7'd0, word_delay[WORD_DELAY - 1][20:18], share[4]};

  decon_sram_64x28 u_quarter (
    .clk(clk),
    .enable(quarter_access[QUARTER_LAG - 1]),
    .write(quarter_write[QUARTER_LAG - 1]),
    .address({lag_index[6:4], lag_index[2:0]}),
    .write_data(quarter_write_data),
    .read_data(quarter_read_data)
  );

  // A lower left half row writes its codes when its last lane has met the
  // quarter, seven samples after that lane, which is column 11 or 15 of the
  // same row.
  assign write_update = segment_update[4];
  assign write_pair = in_real && !upper && column[1:0] == 2'd3 && column[3] && left_inside;
  assign write_address = write_update ? segment_address[4] : {left_group[5:1], row[2:0]};
  assign write_bank = write_update ? segment_bank[4] : {column[2], left_group[0]};

  // the sum register holds the low bits, or the codes of a lower left half row
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      write_data[16 * lane +: 16] = sum[19 * lane +: 16];
  end

  // Reads come at stage 1 of upper half rows, writes at stage 4 of upper right
  // half rows and in columns 11 and 15 of lower rows, so no read meets a write.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = segment_read[1] && segment_bank[1] == 2'(bank);
      bank_write[bank] = (write_update || write_pair) && write_bank == 2'(bank);
      bank_address[bank] = bank_write[bank] ? write_address : segment_address[1];
    end
  end
  // No reset of the store: a block reads only words written in the band before.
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

  // the four banks sit side by side, so only the word read is registered
  always_ff @(posedge clk) begin
    if (!rst_n)
      line_word <= '0;
    else
      line_word <= line_read_data[segment_bank[2]];
  end

  // Four lane sums: the upper left half row adds its shares to the low bits of
  // the three-share sums, the upper right one to the two-share values.
  assign segment_load = segment_read[3];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [17:0] value;
      value = segment_update[3] ? line_value(line_word[16 * lane +: 16]) : {2'b0, line_word[16 * lane +: 16]};
      sum_next[19 * lane +: 19] = {value[17], value} + {share[3 - lane][17], share[3 - lane]};
    end
  end

  // lower left share plus the previous tile's lower right share
  assign pair_sum = {quarter_data[17], quarter_data[17:0]} + {share[6][17], share[6]};

  // A lower left lane takes its code in the advance in which its quarter word
  // arrives. Lower and upper half rows never share the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum <= '0;
      held_lane <= '0;
    end else begin
      held_lane <= sum[57 +: 19];
      if (segment_load) begin
        sum <= sum_next;
      end else if (quarter_pair[QUARTER_LAG + 1]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (late_lane == 2'(lane))
            sum[19 * lane +: 19] <= {3'd0, line_code(pair_sum)};
        end
      end
    end
  end

  // The high bits go straight from the quarter store into the top of the sum. The
  // last lane of an upper left half row meets them after the next half row has
  // taken the sum register, so it is read from its copy.
  assign lane_sum = read_lane == 2'd3 ? held_lane : sum[19 * read_lane +: 19];
  assign finished = {lane_sum[18], lane_sum} + {quarter_read_data[20], quarter_read_data[20:18], 16'd0};

  // block beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_last <= 1'b0;
      block_pixels <= '0;
    end else begin
      block_valid <= quarter_emit[QUARTER_LAG] && read_lane == 2'd3;
      block_last <= read_last;
      for (int lane = 0; lane < 4; lane++) begin
        if (quarter_emit[QUARTER_LAG] && read_lane == 2'(lane))
          block_pixels[12 * lane +: 12] <= output_pixel(finished);
      end
    end
  end

  assign fifo_write_valid = in_valid && block_valid;
  assign fifo_write_last = block_last;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      fifo_write_data[16 * lane +: 16] = {4'd0, block_pixels[12 * lane +: 12]};
  end

endmodule
