module decon_transpose #(
  parameter bit FORWARD = 1'b1,
  parameter int DESCRIPTOR_WIDTH = 8,
  parameter int TAIL = 16
) (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             write_valid,
  input  logic                             write_real,
  input  logic [31:0]                      write_data,
  input  logic [2:0]                       write_exponent,
  input  logic [2:0]                       write_offset,
  input  logic [DESCRIPTOR_WIDTH-1:0]      write_descriptor,
  output logic                             write_bank,
  output logic [1:0]                       bank_free,

  input  logic                             read_advance,
  input  logic                             read_slot,
  input  logic                             read_start,
  output logic                             read_ready,
  output logic                             read_bank,
  output logic                             read_real,
  output logic [18:0]                      read_re,
  output logic [18:0]                      read_im,
  output logic [2:0]                       read_exponent,

  input  logic [511:0]                     window_spectrum,

  output logic [1:0][15:0][2:0]            frame_exponent,
  output logic [1:0][DESCRIPTOR_WIDTH-1:0] descriptor
);

  logic [7:0]  write_count;
  logic        write_at_last;
  logic        write_enable;
  logic        write_last;

  logic [1:0]  full;
  logic [1:0]  full_next;
  logic        reading;
  logic        reading_next;
  logic [7:0]  read_count;
  logic [7:0]  read_count_next;
  logic        read_bank_next;
  logic        read_issue;
  logic [7:0]  read_position;

  logic [1:0]        bank_enable;
  logic [1:0]        bank_write;
  logic [1:0][7:0]   bank_address;
  logic [1:0][31:0]  bank_read_data;
  logic [1:0][31:0]  bank_data;

  logic        issued;
  logic        issued_bank;
  logic [2:0]  issued_exponent;
  logic [2:0]  issued_align;
  logic        issued_whole;
  logic        stage_bank;
  logic [2:0]  stage_exponent;
  logic [2:0]  stage_align;
  logic        stage_whole;
  logic [31:0] stage_data;

  // forward: f of each frame; inverse: c + 1 of each frame and of the tile
  logic [1:0][15:0][2:0] exponent;
  logic [1:0][2:0]       tile_exponent;

  // write side
  assign write_enable = write_valid && write_real;
  assign write_last = write_enable && write_at_last;

  // the last position is flagged a write ahead, off the writer's advance path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      write_at_last <= 1'b0;
      write_bank <= 1'b0;
    end else if (write_enable) begin
      write_count <= write_count + 8'd1;
      write_at_last <= write_count == 8'd254;
      if (write_last)
        write_bank <= !write_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      descriptor <= '0;
    else if (write_last)
      descriptor[write_bank] <= write_descriptor;
  end

  // read side
  assign read_issue = read_advance && read_slot && (reading || read_start);
  assign read_position = reading ? read_count : 8'd0;

  always_comb begin
    reading_next = reading;
    read_count_next = read_count;
    read_bank_next = read_bank;
    if (read_issue) begin
      read_count_next = read_position + 8'd1;
      reading_next = read_position != 8'd255;
      if (read_position == 8'd255)
        read_bank_next = !read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= '0;
      read_bank <= 1'b0;
    end else begin
      reading <= reading_next;
      read_count <= read_count_next;
      read_bank <= read_bank_next;
    end
  end

  // bank state
  for (genvar bank = 0; bank < 2; bank++) begin : g_state
    always_comb begin
      full_next[bank] = full[bank];
      if (write_last && write_bank == bank)
        full_next[bank] = 1'b1;
      if (read_issue && !reading && read_bank == bank)
        full_next[bank] = 1'b0;
    end
  end

  // A writer may start on a bank that is still being read when no more than
  // TAIL reads are left, because its first write comes later than that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      bank_free <= 2'b11;
    end else begin
      full <= full_next;
      for (int bank = 0; bank < 2; bank++)
        bank_free[bank] <= !full_next[bank] && !(reading_next && read_bank_next == 1'(bank) && 9'(read_count_next) < 9'(256 - TAIL));
    end
  end

  assign read_ready = full[read_bank];

  // banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = write_enable && write_bank == bank;
    assign bank_enable[bank] = bank_write[bank] || (read_issue && read_bank == bank);
    assign bank_address[bank] = bank_write[bank] ? write_count : {read_position[3:0], read_position[7:4]};
  end

  decon_sram_256x32 u_bank0 (
    .clk(clk),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data),
    .read_data(bank_read_data[0])
  );

  decon_sram_256x32 u_bank1 (
    .clk(clk),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data),
    .read_data(bank_read_data[1])
  );

  logic [2:0] read_tile_exponent;
  logic [2:0] read_frame_exponent;

  assign read_tile_exponent = read_bank ? tile_exponent[1] : tile_exponent[0];
  assign read_frame_exponent = read_bank ? exponent[1][read_position[3:0]] : exponent[0][read_position[3:0]];

  // read pipeline
  // The reader never pauses between a read and the next advance, so the data
  // register beside each bank takes the macro output before anything else
  // reaches that bank. Every exponent of a read is taken at its issue, because
  // the next tile's writes may change a bank's exponents in the cycle after its
  // last issue. A forward word carries its own exponent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 1'b0;
      issued_bank <= 1'b0;
      issued_exponent <= '0;
      issued_align <= '0;
      issued_whole <= 1'b0;
    end else if (read_advance) begin
      issued <= read_issue;
      issued_bank <= read_bank;
      if (!FORWARD) begin
        // row shift 5 - C, c_j - C + 4 (0 to 4) for the alignment, and frames 0 and 1
        // (kc 0 and 8) whose word is one real value
        issued_exponent <= 3'd6 - read_tile_exponent;
        issued_align <= read_frame_exponent + 3'd4 - read_tile_exponent;
        issued_whole <= read_position[3:1] == 3'd0;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_data
    always_ff @(posedge clk) begin
      if (!rst_n)
        bank_data[bank] <= '0;
      else if (read_advance && issued && issued_bank == bank)
        bank_data[bank] <= bank_read_data[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_real <= 1'b0;
      stage_bank <= 1'b0;
      stage_exponent <= '0;
      stage_align <= '0;
      stage_whole <= 1'b0;
    end else if (read_advance) begin
      read_real <= issued;
      stage_bank <= issued_bank;
      stage_exponent <= issued_exponent;
      stage_align <= issued_align;
      stage_whole <= issued_whole;
    end
  end

  assign stage_data = read_real ? bank_data[stage_bank] : '0;
  assign read_exponent = stage_exponent;

  // inverse frames aligned to the tile's step 2^(C - 3), the finest by rnde(z, 1)
  function automatic logic [18:0] aligned(input logic [15:0] value, input logic [2:0] align);
    case (align)
      3'd0: return 19'(signed'(value[15:1])) + 19'(value[0] && value[1]);
      3'd1: return 19'(signed'(value));
      3'd2: return {{2{value[15]}}, value, 1'b0};
      3'd3: return {value[15], value, 2'b0};
      default: return {value, 3'b0};
    endcase
  endfunction

  // A whole word w = a << (7 - os) has the step 2^(c_j - 7), and sat19(rnde(w, 8 - align))
  // takes it to the tile's step.
  function automatic logic [18:0] rounded_whole(input logic [31:0] value, input logic [2:0] align);
    logic signed [27:0] floor_value;
    logic               half;
    logic               below;
    logic signed [27:0] result;
    case (align)
      3'd4: begin
        floor_value = 28'(signed'(value[31:4]));
        half = value[3];
        below = value[2:0] != '0;
      end
      3'd3: begin
        floor_value = 28'(signed'(value[31:5]));
        half = value[4];
        below = value[3:0] != '0;
      end
      3'd2: begin
        floor_value = 28'(signed'(value[31:6]));
        half = value[5];
        below = value[4:0] != '0;
      end
      3'd1: begin
        floor_value = 28'(signed'(value[31:7]));
        half = value[6];
        below = value[5:0] != '0;
      end
      default: begin
        floor_value = 28'(signed'(value[31:8]));
        half = value[7];
        below = value[6:0] != '0;
      end
    endcase
    result = floor_value + 28'(half && (below || floor_value[0]));
    if (result > 28'sd262143)
      return 19'h3ffff;
    if (result < -28'sd262144)
      return 19'h40000;
    return result[18:0];
  endfunction

  // forward words {e, m_re, m_im} back to the step 1/8 of the tile, m << (e + 1)
  function automatic logic [18:0] restored(input logic [14:0] value, input logic [1:0] shift);
    return 19'(signed'({value, 1'b0})) << shift;
  endfunction

  always_comb begin
    if (FORWARD) begin
      read_re = restored(stage_data[29:15], stage_data[31:30]);
      read_im = restored(stage_data[14:0], stage_data[31:30]);
    end else if (stage_whole) begin
      read_re = rounded_whole(stage_data, stage_align);
      read_im = '0;
    end else begin
      read_re = aligned(stage_data[15:0], stage_align);
      read_im = aligned(stage_data[31:16], stage_align);
    end
  end

  assign frame_exponent = exponent;

  // frame L1 and filter exponents
  if (FORWARD) begin : g_exponent
    logic        magnitude_valid;
    logic [19:0] magnitude;
    logic [3:0]  magnitude_position;
    logic        magnitude_first;
    logic        magnitude_last;
    logic        magnitude_bank;
    logic [1:0]  write_exponent_row;
    logic [14:0] absolute_re;
    logic [14:0] absolute_im;
    logic [15:0] absolute_sum;
    logic [15:0][23:0] sum;
    logic [23:0] sum_next;
    logic [2:0]  offset;
    logic [16:0] offset_single;
    logic [18:0] offset_double;
    logic        total_valid;
    logic [23:0] total;
    logic [3:0]  total_position;
    logic        total_bank;
    logic [31:0] frame_spectrum;
    logic [16:0] spectrum_sum;
    logic        partial_valid;
    logic [22:0] partial;
    logic [3:0]  partial_position;
    logic        partial_bank;
    logic [25:0] bound;
    logic        bound_valid;
    logic [3:0]  bound_position;
    logic        bound_bank;
    logic [2:0]  filter_exponent_next;

    // the tile's offset code, taken with the first write of its last row
    always_ff @(posedge clk) begin
      if (!rst_n)
        offset <= '0;
      else if (write_enable && write_count == 8'd240)
        offset <= write_offset;
    end

    // |m| of -2^14 is 2^14, which 15 unsigned bits hold
    assign write_exponent_row = write_data[31:30];
    assign absolute_re = write_data[29] ? 15'(-write_data[29:15]) : write_data[29:15];
    assign absolute_im = write_data[14] ? 15'(-write_data[14:0]) : write_data[14:0];
    assign absolute_sum = 16'(absolute_re) + 16'(absolute_im);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        magnitude_valid <= 1'b0;
        magnitude <= '0;
        magnitude_position <= '0;
        magnitude_first <= 1'b0;
        magnitude_last <= 1'b0;
        magnitude_bank <= 1'b0;
      end else begin
        magnitude_valid <= write_enable;
        magnitude <= 20'({absolute_sum, 1'b0}) << write_exponent_row;
        magnitude_position <= write_count[3:0];
        magnitude_first <= write_count[7:4] == 4'd0;
        magnitude_last <= write_count[7:4] == 4'd15;
        magnitude_bank <= write_bank;
      end
    end

    // L1 of each frame at the step of the column input, complete on the tile's last row
    assign sum_next = (magnitude_first ? 24'd0 : sum[magnitude_position]) + 24'(magnitude);

    always_ff @(posedge clk) begin
      if (!rst_n)
        sum <= '0;
      else if (magnitude_valid)
        sum[magnitude_position] <= sum_next;
    end

    // |W.re| + |W.im| of W[bitrev(j)], beside the frame's L1
    assign frame_spectrum = window_spectrum[32 * {magnitude_position[0], magnitude_position[1],
                                                  magnitude_position[2], magnitude_position[3]} +: 32];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        total_valid <= 1'b0;
        total <= '0;
        total_position <= '0;
        total_bank <= 1'b0;
        spectrum_sum <= '0;
      end else begin
        total_valid <= magnitude_valid && magnitude_last;
        total <= sum_next;
        total_position <= magnitude_position;
        total_bank <= magnitude_bank;
        spectrum_sum <= 17'(frame_spectrum[15] ? 16'(-frame_spectrum[15:0]) : frame_spectrum[15:0])
                        + 17'(frame_spectrum[31] ? 16'(-frame_spectrum[31:16]) : frame_spectrum[31:16]);
      end
    end

    // k (|W.re| + |W.im|) in two terms, since a code of 0 to 4 never sets bits 1 and 2 together
    assign offset_single = offset[0] ? spectrum_sum : 17'd0;
    assign offset_double = (offset[1] ? 19'(spectrum_sum) << 1 : 19'd0) | (offset[2] ? 19'(spectrum_sum) << 2 : 19'd0);

    // Filter exponent bound in two steps. The sum S = L1h + OB with OB = 8 k (|W.re| + |W.im|)
    // is taken as (L1 + 3 + 4 OB) >> 2, which equals it because 4 OB is a multiple of
    // 4, so the rounding of L1h joins the adds of the offset's terms. Then B = 4 S + (S >> 6).
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        partial_valid <= 1'b0;
        partial <= '0;
        partial_position <= '0;
        partial_bank <= 1'b0;
        bound_valid <= 1'b0;
        bound <= '0;
        bound_position <= '0;
        bound_bank <= 1'b0;
      end else begin
        partial_valid <= total_valid;
        partial <= 23'((25'(total) + 25'd3 + (25'(offset_single) << 5) + (25'(offset_double) << 5)) >> 2);
        partial_position <= total_position;
        partial_bank <= total_bank;
        bound_valid <= partial_valid;
        bound <= 26'({partial, 2'b0}) + 26'(partial >> 6);
        bound_position <= partial_position;
        bound_bank <= partial_bank;
      end
    end

    always_comb begin
      filter_exponent_next = 3'd7;
      for (int f = 6; f >= 0; f--)
        if (bound[25:17] >> f == '0)
          filter_exponent_next = 3'(f);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        exponent <= '0;
      else if (bound_valid && bound_bank)
        exponent[1][bound_position] <= filter_exponent_next;
      else if (bound_valid)
        exponent[0][bound_position] <= filter_exponent_next;
    end

    assign tile_exponent = '0;

    // the two offset terms rely on a code of at most 4
    assert property (@(posedge clk) disable iff (!rst_n) !write_enable || write_offset <= 3'd4)
      else $error("transpose offset code above 4");
  end else begin : g_column_exponent
    // c + 1 of each frame as the inverse column engine writes it, and the tile's
    // largest, written in place like the frame's data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        exponent <= '0;
        tile_exponent <= '0;
      end else if (write_enable && write_bank) begin
        exponent[1][write_count[7:4]] <= write_exponent;
        if (write_count == 8'd0 || write_exponent > tile_exponent[1])
          tile_exponent[1] <= write_exponent;
      end else if (write_enable) begin
        exponent[0][write_count[7:4]] <= write_exponent;
        if (write_count == 8'd0 || write_exponent > tile_exponent[0])
          tile_exponent[0] <= write_exponent;
      end
    end

  end

  // a write never meets a read or a tile still to be read
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(bank_write[bank] && read_issue && read_bank == bank))
      else $error("transpose bank read and written in one cycle");
    assert property (@(posedge clk) disable iff (!rst_n) !(bank_write[bank] && (full[bank] || (reading && read_bank == bank))))
      else $error("transpose bank written before its tile was read");
  end

endmodule
