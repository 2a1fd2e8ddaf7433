module decon #(
  // the four-engine grade sets its engine count through this define, since the bench cannot override a parameter
`ifdef DECON_ENGINES
  parameter int ENGINES = `DECON_ENGINES
`else
  parameter int ENGINES = 2
`endif
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        status_error,

  input  logic        clk_out,
  input  logic        rst_out_n,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // latencies in advances, from a unit's input to the consumption of its result
  // The first two repeat the LATENCY defaults of decon_fft16 and decon_filter,
  // which the assertions at the end check.
  localparam int ENGINE_LATENCY = 28;
  localparam int FILTER_LATENCY = 12;
  localparam int WINDOW_LATENCY = 5;
  localparam int READ_LATENCY = 2;

  // four engines
  // The inverse column engine's count starts COLUMN_PHASE advances ahead of the
  // forward column engine's, which moves in step with it, so that column frames
  // leave the filter on its block boundaries. A writer may start a tile on a bank
  // with at most TAIL reads of the previous tile left, because its first write
  // comes TAIL cycles later.
  localparam int COLUMN_PHASE = (16 - (ENGINE_LATENCY + FILTER_LATENCY) % 16) % 16;
  localparam int FORWARD_TAIL_4 = WINDOW_LATENCY + ENGINE_LATENCY;
  localparam int INVERSE_TAIL_4 = READ_LATENCY + 2 * ENGINE_LATENCY + FILTER_LATENCY;

  // two engines
  // Frames alternate every 16 ticks, so the engine output and the filter output
  // are padded to whole frames, and a tail is a number of whole read frames.
  localparam int ALIGN_2 = (16 - ENGINE_LATENCY % 16) % 16;
  localparam int PAD_2 = (16 - FILTER_LATENCY % 16) % 16;
  localparam int INVERSE_PHASE_2 = (ENGINE_LATENCY + ALIGN_2) % 32;
  localparam int FORWARD_WRITE_2 = ENGINE_LATENCY + ALIGN_2;
  localparam int INVERSE_WRITE_2 = READ_LATENCY + 2 * ENGINE_LATENCY + ALIGN_2 + 2 * (FILTER_LATENCY + PAD_2);
  localparam int FORWARD_TAIL_2 = 16 * ((FORWARD_WRITE_2 + READ_LATENCY) / 32);
  localparam int INVERSE_TAIL_2 = 16 * ((INVERSE_WRITE_2 - (INVERSE_PHASE_2 == 0 ? 16 : 0) + 16) / 32);

  localparam int FORWARD_TAIL = ENGINES == 2 ? FORWARD_TAIL_2 : FORWARD_TAIL_4;
  localparam int INVERSE_TAIL = ENGINES == 2 ? INVERSE_TAIL_2 : INVERSE_TAIL_4;

  localparam int FORWARD_DESCRIPTOR = 35;
  localparam int INVERSE_DESCRIPTOR = 8;

  // resets
  logic rst_core_sync_n;
  logic rst_out_sync_n;
  logic rst_core_in_out_n;
  logic rst_out_in_core_n;
  logic reset_active;

  decon_reset_sync u_rst_sync_core (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_core_sync_n)
  );

  decon_reset_sync u_rst_sync_out (
    .clk(clk_out),
    .rst_n_async(rst_out_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_out_sync_n)
  );

  decon_reset_sync u_rst_sync_core_to_out (
    .clk(clk_out),
    .rst_n_async(rst_core_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_core_in_out_n)
  );

  decon_reset_sync u_rst_sync_out_to_core (
    .clk(clk_core),
    .rst_n_async(rst_out_n),
    .test_mode(test_mode),
    .rst_n_sync(rst_out_in_core_n)
  );

  assign reset_active = !rst_core_sync_n;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // ingress and tables
  logic        tile_allowed;
  logic        window_idle;
  logic        filter_idle;
  logic        pixel_valid;
  logic [11:0] pixel_data;
  logic        pixel_take;
  logic        tile_start;
  logic [6:0]  tile_tx;
  logic [15:0] tile_ty;
  logic [3:0]  tile_zone;
  logic        tile_bypass;

  logic        otf_write_valid;
  logic        otf_write_ready;
  logic [3:0]  otf_write_zone;
  logic [7:0]  otf_write_bin;
  logic [15:0] otf_write_re;
  logic [15:0] otf_write_im;

  logic        table_write_valid;
  logic [2:0]  table_write_type;
  logic [63:0] table_write_data;
  logic        table_write_commit;
  logic        tables_busy;
  logic [6:0]  zone_tx;
  logic [3:0]  zone_entry;
  logic [3:0]  gamma_index;
  logic [15:0] gamma;
  logic [255:0] window_coefficients;
  logic [511:0] window_spectrum;

  decon_ingress u_ingress (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .status_error(status_error),
    .tile_allowed(tile_allowed),
    .window_idle(window_idle),
    .filter_idle(filter_idle),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_take(pixel_take),
    .tile_start(tile_start),
    .tile_tx(tile_tx),
    .tile_ty(tile_ty),
    .tile_zone(tile_zone),
    .tile_bypass(tile_bypass),
    .otf_write_valid(otf_write_valid),
    .otf_write_ready(otf_write_ready),
    .otf_write_zone(otf_write_zone),
    .otf_write_bin(otf_write_bin),
    .otf_write_re(otf_write_re),
    .otf_write_im(otf_write_im),
    .table_write_valid(table_write_valid),
    .table_write_type(table_write_type),
    .table_write_data(table_write_data),
    .table_write_commit(table_write_commit),
    .tables_busy(tables_busy),
    .zone_tx(zone_tx),
    .zone_entry(zone_entry)
  );

  decon_tables u_tables (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .scan_en(scan_en),
    .table_write_valid(table_write_valid),
    .table_write_type(table_write_type),
    .table_write_data(table_write_data),
    .table_write_commit(table_write_commit),
    .tables_busy(tables_busy),
    .zone_tx(zone_tx),
    .zone_entry(zone_entry),
    .gamma_index(gamma_index),
    .gamma(gamma),
    .window_coefficients(window_coefficients),
    .window_spectrum(window_spectrum)
  );

  // stage links
  logic        window_clock;
  logic        window_advance;
  logic        window_in_real;
  logic        window_out_real;
  logic [18:0] window_out_sample;
  logic [11:0] tile_mean;
  logic [2:0]  tile_offset;
  logic [1:0][15:0][2:0] forward_frame_exponent;

  logic        forward_write_valid;
  logic        forward_write_real;
  logic [31:0] forward_write_data;
  logic [FORWARD_DESCRIPTOR-1:0] forward_write_descriptor;
  logic [1:0]  forward_bank_free;
  logic        forward_read_advance;
  logic        forward_read_slot;
  logic        forward_read_start;
  logic        forward_read_ready;
  logic        forward_read_bank;
  logic        forward_read_real;
  logic [18:0] forward_read_re;
  logic [18:0] forward_read_im;
  logic [1:0][FORWARD_DESCRIPTOR-1:0] forward_descriptor;

  logic        filter_clock;
  logic        filter_advance;
  logic [20:0] filter_in_re;
  logic [20:0] filter_in_im;
  logic        filter_in_real;
  logic [2:0]  filter_in_filter_exponent;
  logic        filter_out_valid;
  logic [18:0] filter_out_re;
  logic [18:0] filter_out_im;
  logic        filter_out_real;
  logic [2:0]  filter_out_exponent;
  logic [FORWARD_DESCRIPTOR-1:0] filter_descriptor;

  logic        column_in_advance;
  logic [18:0] column_in_re;
  logic [18:0] column_in_im;
  logic        column_in_real;
  logic [2:0]  column_in_exponent;

  logic        inverse_write_valid;
  logic        inverse_write_real;
  logic [15:0] inverse_write_re;
  logic [15:0] inverse_write_im;
  logic [2:0]  inverse_write_exponent;
  logic [INVERSE_DESCRIPTOR-1:0] inverse_write_descriptor;
  logic        inverse_write_bank;
  logic [1:0]  inverse_bank_free;
  logic        inverse_read_advance;
  logic        inverse_read_slot;
  logic        inverse_read_start;
  logic        inverse_read_ready;
  logic        inverse_read_bank;
  logic        inverse_read_real;
  logic [18:0] inverse_read_re;
  logic [18:0] inverse_read_im;
  logic [2:0]  inverse_read_exponent;
  logic [1:0][INVERSE_DESCRIPTOR-1:0] inverse_descriptor;

  logic        ola_clock;
  logic        ola_advance;
  logic [17:0] ola_in_re;
  logic        ola_in_real;
  logic [INVERSE_DESCRIPTOR-1:0] ola_descriptor;

  logic        fifo_write_valid;
  logic [63:0] fifo_write_data;
  logic        fifo_write_last;
  logic        has_room;

  logic        a_start;
  logic        a_last;
  logic        b_start;
  logic        c_start;

  // window
  decon_clock_gate u_cg_window (
    .clk(clk_core),
    .enable(window_advance || reset_active),
    .test_enable(scan_en),
    .gated_clk(window_clock)
  );

  decon_window u_window (
    .clk(window_clock),
    .rst_n(rst_core_sync_n),
    .in_real(window_in_real),
    .in_pixel(pixel_data),
    .in_first_column(tile_tx == 7'd0),
    .in_first_row(tile_ty == 16'd0),
    .coefficients(window_coefficients),
    .out_real(window_out_real),
    .out_sample(window_out_sample),
    .tile_mean(tile_mean),
    .tile_offset(tile_offset)
  );

  // tile tags of stage A, taken with the tile's last pixel
  logic [27:0] a_descriptor;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n)
      a_descriptor <= '0;
    else if (a_last)
      a_descriptor <= {tile_bypass, tile_zone, tile_ty, tile_tx};
  end

  assign forward_write_descriptor = {tile_offset, tile_mean[11:8], a_descriptor};

  // forward transpose
  decon_transpose #(
    .FORWARD(1'b1),
    .DESCRIPTOR_WIDTH(FORWARD_DESCRIPTOR),
    .TAIL(FORWARD_TAIL)
  ) u_fwd_transpose (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .write_valid(forward_write_valid),
    .write_real(forward_write_real),
    .write_data(forward_write_data),
    .write_exponent(3'd0),
    .write_offset(tile_offset),
    .write_descriptor(forward_write_descriptor),
    .write_bank(),
    .bank_free(forward_bank_free),
    .read_advance(forward_read_advance),
    .read_slot(forward_read_slot),
    .read_start(forward_read_start),
    .read_ready(forward_read_ready),
    .read_bank(forward_read_bank),
    .read_real(forward_read_real),
    .read_re(forward_read_re),
    .read_im(forward_read_im),
    .read_exponent(),
    .window_spectrum(window_spectrum),
    .frame_exponent(forward_frame_exponent),
    .descriptor(forward_descriptor)
  );

  // filter
  logic [7:0] filter_in_count;
  logic       filter_parity;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      filter_in_count <= '0;
      filter_parity <= 1'b0;
    end else if (filter_advance && filter_in_real) begin
      filter_in_count <= filter_in_count + 8'd1;
      if (filter_in_count == 8'd255)
        filter_parity <= !filter_parity;
    end
  end

  assign filter_descriptor = forward_descriptor[filter_parity];
  assign filter_in_filter_exponent = filter_parity ? forward_frame_exponent[1][filter_in_count[7:4]]
                                                   : forward_frame_exponent[0][filter_in_count[7:4]];
  assign gamma_index = filter_descriptor[31:28];

  decon_clock_gate u_cg_filter (
    .clk(clk_core),
    .enable(filter_advance || otf_write_valid || reset_active),
    .test_enable(scan_en),
    .gated_clk(filter_clock)
  );

  decon_filter u_filter (
    .clk(filter_clock),
    .rst_n(rst_core_sync_n),
    .in_valid(filter_advance),
    .in_re(filter_in_re),
    .in_im(filter_in_im),
    .in_real(filter_in_real),
    .in_filter_exponent(filter_in_filter_exponent),
    .tile_zone(filter_descriptor[26:23]),
    .tile_bypass(filter_descriptor[27]),
    .tile_offset_code(filter_descriptor[34:32]),
    .tile_gamma(gamma),
    .window_spectrum(window_spectrum),
    .otf_write_valid(otf_write_valid),
    .otf_write_ready(otf_write_ready),
    .otf_write_zone(otf_write_zone),
    .otf_write_bin(otf_write_bin),
    .otf_write_re(otf_write_re),
    .otf_write_im(otf_write_im),
    .out_valid(filter_out_valid),
    .out_re(filter_out_re),
    .out_im(filter_out_im),
    .out_real(filter_out_real),
    .out_exponent(filter_out_exponent)
  );

  // a tile has passed the filter with its last sample
  logic [7:0] filter_out_count;
  logic [2:0] filter_tiles;
  logic       filter_passed;

  assign filter_passed = filter_advance && filter_out_real && filter_out_count == 8'd255;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      filter_out_count <= '0;
      filter_tiles <= '0;
    end else begin
      if (filter_advance && filter_out_real)
        filter_out_count <= filter_out_count + 8'd1;
      filter_tiles <= filter_tiles + 3'(a_start) - 3'(filter_passed);
    end
  end

  assign filter_idle = !tile_start && filter_tiles == 3'd0;

  // filter output, padded to the inverse engine's block boundaries where one
  // engine takes both passes
  localparam int COLUMN_PAD = ENGINES == 2 ? PAD_2 : 0;

  decon_delay #(
    .WIDTH(42),
    .LENGTH(COLUMN_PAD)
  ) u_column_pad (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .advance(filter_advance),
    .d({filter_out_exponent, filter_out_real, filter_out_im, filter_out_re}),
    .q({column_in_exponent, column_in_real, column_in_im, column_in_re})
  );

  // inverse column frames
  logic [7:0] column_in_count;
  logic [1:0] column_frame;

  assign column_in_advance = filter_advance;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n)
      column_in_count <= '0;
    else if (column_in_advance && column_in_real)
      column_in_count <= column_in_count + 8'd1;
  end

  // frame j of bin kc = bitrev(j): kc 0 or 8 for j below 2, kc 9 to 15 for the other odd j
  assign column_frame = {column_in_count[7:5] == 3'd0, column_in_count[4]};

  // inverse transpose
  logic [FORWARD_DESCRIPTOR-1:0] finished_descriptor;

  assign finished_descriptor = forward_descriptor[inverse_write_bank];
  assign inverse_write_descriptor = {finished_descriptor[22:7] == 16'd0, finished_descriptor[6:0]};

  decon_transpose #(
    .FORWARD(1'b0),
    .DESCRIPTOR_WIDTH(INVERSE_DESCRIPTOR),
    .TAIL(INVERSE_TAIL)
  ) u_inv_transpose (
    .clk(clk_core),
    .rst_n(rst_core_sync_n),
    .write_valid(inverse_write_valid),
    .write_real(inverse_write_real),
    .write_data({inverse_write_im, inverse_write_re}),
    .write_exponent(inverse_write_exponent),
    .write_offset(3'd0),
    .write_descriptor(inverse_write_descriptor),
    .write_bank(inverse_write_bank),
    .bank_free(inverse_bank_free),
    .read_advance(inverse_read_advance),
    .read_slot(inverse_read_slot),
    .read_start(inverse_read_start),
    .read_ready(inverse_read_ready),
    .read_bank(inverse_read_bank),
    .read_real(inverse_read_real),
    .read_re(inverse_read_re),
    .read_im(inverse_read_im),
    .read_exponent(inverse_read_exponent),
    .window_spectrum('0),
    .frame_exponent(),
    .descriptor(inverse_descriptor)
  );

  // overlap-add
  logic [7:0] ola_in_count;
  logic       ola_parity;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      ola_in_count <= '0;
      ola_parity <= 1'b0;
    end else if (ola_advance && ola_in_real) begin
      ola_in_count <= ola_in_count + 8'd1;
      if (ola_in_count == 8'd255)
        ola_parity <= !ola_parity;
    end
  end

  assign ola_descriptor = inverse_descriptor[ola_parity];

  decon_clock_gate u_cg_ola (
    .clk(clk_core),
    .enable(ola_advance || reset_active),
    .test_enable(scan_en),
    .gated_clk(ola_clock)
  );

  decon_ola u_ola (
    .clk(ola_clock),
    .rst_n(rst_core_sync_n),
    .in_valid(ola_advance),
    .in_re(ola_in_re),
    .in_real(ola_in_real),
    .tile_tx(ola_descriptor[6:0]),
    .tile_first_band(ola_descriptor[7]),
    .fifo_write_valid(fifo_write_valid),
    .fifo_write_data(fifo_write_data),
    .fifo_write_last(fifo_write_last)
  );

  // output fifo
  decon_out_fifo u_out_fifo (
    .clk_core(clk_core),
    .rst_core_n(rst_core_sync_n),
    .rst_out_in_core_n(rst_out_in_core_n),
    .write_valid(fifo_write_valid && ola_advance),
    .write_data(fifo_write_data),
    .write_last(fifo_write_last),
    .has_room(has_room),
    .clk_out(clk_out),
    .rst_out_n(rst_out_sync_n),
    .rst_core_in_out_n(rst_core_in_out_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  // tiles between stage A and stage B
  logic [2:0] a_tiles;
  logic [2:0] b_tiles;
  logic [2:0] ab_tiles;

  always_ff @(posedge clk_core) begin
    if (!rst_core_sync_n) begin
      a_tiles <= '0;
      b_tiles <= '0;
    end else begin
      a_tiles <= a_tiles + 3'(a_start);
      b_tiles <= b_tiles + 3'(b_start);
    end
  end

  // A header is taken only while the bank its tile will fill is free or
  // already being read, and one tile at most waits ahead of it.
  assign ab_tiles = a_tiles - b_tiles;
  assign tile_allowed = ab_tiles == 3'd0 || (ab_tiles == 3'd1 && !tile_start);

  if (ENGINES == 4) begin : g_four
    logic       a_advance;
    logic       a_real;
    logic       a_in_tile;
    logic       b_advance;
    logic       c_advance;
    logic       clock_forward_row;
    logic       clock_forward_column;
    logic       clock_inverse_column;
    logic       clock_inverse_row;
    logic [4:0] forward_row_tag;
    logic [20:0] forward_row_re;
    logic [20:0] forward_row_im;
    logic [2:0] forward_row_exponent;
    logic [1:0] forward_column_tag;
    logic [1:0] inverse_column_tag;
    logic [1:0] inverse_row_tag;

    // stage A: pixels, window, forward row engine, forward transpose writes
    decon_stage_sequencer #(
      .PHASE_RESET(WINDOW_LATENCY % 16),
      .WAIT_CYCLES(16)
    ) u_stage_a (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .slot(1'b1),
      .tile_ready(tile_start && pixel_valid && forward_bank_free[a_tiles[0]]),
      .sample_valid(pixel_valid),
      .advance(a_advance),
      .start(a_start),
      .sample_real(a_real),
      .sample_last(a_last),
      .in_tile(a_in_tile),
      .busy()
    );

    assign pixel_take = a_real;
    assign window_advance = a_advance;
    assign window_in_real = a_real;
    assign window_idle = !tile_start && !a_in_tile;

    decon_clock_gate u_cg_fft_fwd_row (
      .clk(clk_core),
      .enable(a_advance || reset_active),
      .test_enable(scan_en),
      .gated_clk(clock_forward_row)
    );

    decon_fft16 #(
      .INVERSE(1'b0),
      .TAG_WIDTH(5),
      .BLOCK_SCALE(1'b1)
    ) u_fft_fwd_row (
      .clk(clock_forward_row),
      .rst_n(rst_core_sync_n),
      .in_re(window_out_sample),
      .in_im('0),
      .in_shift(3'd0),
      .in_frame(2'd0),
      .in_scale(1'b1),
      .in_share(1'b0),
      .in_tag({4'd0, window_out_real}),
      .out_re(forward_row_re),
      .out_im(forward_row_im),
      .out_share(),
      .out_exponent(forward_row_exponent),
      .out_tag(forward_row_tag)
    );

    assign forward_write_valid = a_advance;
    assign forward_write_real = forward_row_tag[0];
    assign forward_write_data = {forward_row_exponent[1:0], forward_row_re[14:0], forward_row_im[14:0]};

    // stage B: forward transpose reads, forward column engine, filter,
    // inverse column engine, inverse transpose writes
    decon_stage_sequencer #(
      .PHASE_RESET(READ_LATENCY % 16),
      .WAIT_CYCLES(0)
    ) u_stage_b (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .slot(1'b1),
      .tile_ready(forward_read_ready && inverse_bank_free[forward_read_bank]),
      .sample_valid(1'b1),
      .advance(b_advance),
      .start(b_start),
      .sample_real(),
      .sample_last(),
      .in_tile(),
      .busy()
    );

    assign forward_read_advance = b_advance;
    assign forward_read_slot = 1'b1;
    assign forward_read_start = b_start;

    decon_clock_gate u_cg_fft_fwd_col (
      .clk(clk_core),
      .enable(b_advance || reset_active),
      .test_enable(scan_en),
      .gated_clk(clock_forward_column)
    );

    decon_fft16 #(
      .INVERSE(1'b0),
      .TAG_WIDTH(2)
    ) u_fft_fwd_col (
      .clk(clock_forward_column),
      .rst_n(rst_core_sync_n),
      .in_re(forward_read_re),
      .in_im(forward_read_im),
      .in_shift(3'd0),
      .in_frame(2'd0),
      .in_scale(1'b0),
      .in_share(1'b0),
      .in_tag({1'b1, forward_read_real}),
      .out_re(filter_in_re),
      .out_im(filter_in_im),
      .out_share(),
      .out_exponent(),
      .out_tag(forward_column_tag)
    );

    assign filter_advance = b_advance;
    assign filter_in_real = forward_column_tag[0];

    decon_clock_gate u_cg_fft_inv_col (
      .clk(clk_core),
      .enable(b_advance || reset_active),
      .test_enable(scan_en),
      .gated_clk(clock_inverse_column)
    );

    decon_fft16 #(
      .INVERSE(1'b1),
      .TAG_WIDTH(2),
      .BLOCK_SCALE(1'b1),
      .PHASE_RESET(COLUMN_PHASE)
    ) u_fft_inv_col (
      .clk(clock_inverse_column),
      .rst_n(rst_core_sync_n),
      .in_re(column_in_re),
      .in_im(column_in_im),
      .in_shift(column_in_exponent),
      .in_frame(column_frame),
      .in_scale(1'b1),
      .in_share(1'b0),
      .in_tag({1'b1, column_in_real}),
      .out_re(inverse_write_re),
      .out_im(inverse_write_im),
      .out_share(),
      .out_exponent(inverse_write_exponent),
      .out_tag(inverse_column_tag)
    );

    assign inverse_write_valid = b_advance;
    assign inverse_write_real = inverse_column_tag[0];

    // stage C: inverse transpose reads, inverse row engine, overlap-add
    decon_stage_sequencer #(
      .PHASE_RESET(READ_LATENCY % 16),
      .WAIT_CYCLES(0)
    ) u_stage_c (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .slot(1'b1),
      .tile_ready(inverse_read_ready && has_room),
      .sample_valid(1'b1),
      .advance(c_advance),
      .start(c_start),
      .sample_real(),
      .sample_last(),
      .in_tile(),
      .busy()
    );

    assign inverse_read_advance = c_advance;
    assign inverse_read_slot = 1'b1;
    assign inverse_read_start = c_start;

    decon_clock_gate u_cg_fft_inv_row (
      .clk(clk_core),
      .enable(c_advance || reset_active),
      .test_enable(scan_en),
      .gated_clk(clock_inverse_row)
    );

    decon_fft16 #(
      .INVERSE(1'b1),
      .TAG_WIDTH(2)
    ) u_fft_inv_row (
      .clk(clock_inverse_row),
      .rst_n(rst_core_sync_n),
      .in_re(inverse_read_re),
      .in_im(inverse_read_im),
      .in_shift(inverse_read_exponent),
      .in_frame(2'd0),
      .in_scale(1'b0),
      .in_share(1'b1),
      .in_tag({1'b0, inverse_read_real}),
      .out_re(),
      .out_im(),
      .out_share(ola_in_re),
      .out_exponent(),
      .out_tag(inverse_row_tag)
    );

    assign ola_advance = c_advance;
    assign ola_in_real = inverse_row_tag[0];

    // latency checks
    // only real samples are judged: a reset clears the tags inside but not the history
    assert property (@(posedge clock_forward_row) disable iff (!rst_core_sync_n)
        !forward_row_tag[0] || $past(window_out_real, ENGINE_LATENCY))
      else $error("forward row engine latency differs from ENGINE_LATENCY");
    assert property (@(posedge clock_inverse_column) disable iff (!rst_core_sync_n)
        !filter_out_real || $past(filter_in_real, FILTER_LATENCY))
      else $error("filter latency differs from FILTER_LATENCY");
    // a column frame's first sample reaches the inverse column engine at its block start
    assert property (@(posedge clock_inverse_column) disable iff (!rst_core_sync_n)
        !(column_in_real && column_in_count[3:0] == 4'd0) || u_fft_inv_col.count == 4'd0)
      else $error("column frame off the inverse column engine's block boundary");
  end else begin : g_two
    logic        tick;
    logic [4:0]  phase;
    logic        a_slot;
    logic        b_window;
    logic        c_window;
    logic        b_busy;
    logic        c_busy;
    logic [2:0]  c_tiles;
    logic        clock_forward;
    logic        clock_inverse;

    logic        intake_take;
    logic        intake_in_tile;
    logic [7:0]  intake_count;
    logic [WINDOW_LATENCY-2:0] window_stages;
    logic [4:0]  buffer_count;
    logic [2:0]  buffer_coming;
    logic [18:0] buffer_head;
    logic        frame_real;
    logic        frame_real_held;
    logic [3:0]  frame_row;
    logic        frame_parity;

    logic [1:0]  forward_in_tag;
    logic [18:0] forward_in_re;
    logic [18:0] forward_in_im;
    logic [20:0] forward_out_re;
    logic [20:0] forward_out_im;
    logic [2:0]  forward_out_exponent;
    logic [1:0]  forward_out_tag;
    logic [20:0] aligned_re;
    logic [20:0] aligned_im;
    logic [1:0]  aligned_exponent;
    logic [1:0]  aligned_tag;

    logic        inverse_in_column;
    logic [18:0] inverse_in_re;
    logic [18:0] inverse_in_im;
    logic [2:0]  inverse_in_shift;
    logic [1:0]  inverse_in_frame;
    logic [1:0]  inverse_in_tag;
    logic [15:0] inverse_out_re;
    logic [15:0] inverse_out_im;
    logic [17:0] inverse_out_share;
    logic [1:0]  inverse_out_tag;

    // Every tick advances both engines. Ticks stop only when no tile is
    // anywhere between the window and the end of stage C's flush.
    always_ff @(posedge clk_core) begin
      if (!rst_core_sync_n)
        c_tiles <= '0;
      else
        c_tiles <= c_tiles + 3'(c_start);
    end

    assign tick = a_tiles != c_tiles || b_busy || c_busy;

    always_ff @(posedge clk_core) begin
      if (!rst_core_sync_n)
        phase <= '0;
      else if (tick)
        phase <= phase + 5'd1;
    end

    // slots
    // The forward engine takes stage A in phases 0 to 15 and stage B in 16 to
    // 31. The inverse engine takes the column frames where they arrive from the
    // filter and stage C in the other half of the period.
    assign a_slot = !phase[4];
    assign b_window = 5'(phase + 5'(READ_LATENCY)) >= 5'd16;
    assign c_window = 5'(phase + 5'(READ_LATENCY) - 5'(INVERSE_PHASE_2)) < 5'd16;

    // pixels through the window into the row buffer, counting those on the way
    always_comb begin
      buffer_coming = 3'(window_out_real);
      for (int stage = 0; stage < WINDOW_LATENCY - 1; stage++)
        buffer_coming = buffer_coming + 3'(window_stages[stage]);
    end

    assign intake_take = pixel_valid && (intake_in_tile || tile_start) && 6'(buffer_count) + 6'(buffer_coming) < 6'd16;
    assign a_start = intake_take && !intake_in_tile;
    assign a_last = intake_take && intake_count == 8'd255;
    assign pixel_take = intake_take;
    assign window_in_real = intake_take;
    assign window_advance = intake_take || (|window_stages) || window_out_real;
    assign window_idle = !tile_start && !intake_in_tile;

    always_ff @(posedge clk_core) begin
      if (!rst_core_sync_n) begin
        intake_in_tile <= 1'b0;
        intake_count <= '0;
        window_stages <= '0;
      end else begin
        if (intake_take)
          intake_count <= intake_count + 8'd1;
        if (a_start)
          intake_in_tile <= 1'b1;
        else if (a_last)
          intake_in_tile <= 1'b0;
        if (window_advance)
          window_stages <= {window_stages[WINDOW_LATENCY-3:0], intake_take};
      end
    end

    decon_row_buffer u_row_buffer (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .push(window_advance && window_out_real),
      .push_sample(window_out_sample),
      .pop(tick && a_slot && frame_real),
      .head(buffer_head),
      .count(buffer_count)
    );

    // A row frame goes in only when the whole row is buffered and, for a
    // tile's first row, when its bank is free by the time of its writes.
    always_comb begin
      frame_real = frame_real_held;
      if (phase == 5'd0)
        frame_real = buffer_count == 5'd16 && (frame_row != 4'd0 || forward_bank_free[frame_parity]);
    end

    always_ff @(posedge clk_core) begin
      if (!rst_core_sync_n) begin
        frame_real_held <= 1'b0;
        frame_row <= '0;
        frame_parity <= 1'b0;
      end else if (tick) begin
        if (phase == 5'd0)
          frame_real_held <= frame_real;
        if (phase == 5'd15 && frame_real) begin
          frame_row <= frame_row + 4'd1;
          if (frame_row == 4'd15)
            frame_parity <= !frame_parity;
        end
      end
    end

    // stage B in its read window, stage C in its own
    decon_stage_sequencer #(
      .PHASE_RESET(0),
      .WAIT_CYCLES(0)
    ) u_stage_b (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .slot(tick && b_window),
      .tile_ready(forward_read_ready && inverse_bank_free[forward_read_bank] && 5'(phase + 5'(READ_LATENCY)) == 5'd16),
      .sample_valid(1'b1),
      .advance(),
      .start(b_start),
      .sample_real(),
      .sample_last(),
      .in_tile(),
      .busy(b_busy)
    );

    assign forward_read_advance = tick;
    assign forward_read_slot = b_window;
    assign forward_read_start = b_start;

    decon_stage_sequencer #(
      .PHASE_RESET(0),
      .WAIT_CYCLES(0)
    ) u_stage_c (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .slot(tick && c_window),
      .tile_ready(inverse_read_ready && has_room && 5'(phase + 5'(READ_LATENCY) - 5'(INVERSE_PHASE_2)) == 5'd0),
      .sample_valid(1'b1),
      .advance(),
      .start(c_start),
      .sample_real(),
      .sample_last(),
      .in_tile(),
      .busy(c_busy)
    );

    assign inverse_read_advance = tick;
    assign inverse_read_slot = c_window;
    assign inverse_read_start = c_start;

    // forward engine
    always_comb begin
      if (a_slot) begin
        forward_in_re = frame_real ? buffer_head : '0;
        forward_in_im = '0;
        forward_in_tag = {1'b0, frame_real};
      end else begin
        forward_in_re = forward_read_re;
        forward_in_im = forward_read_im;
        forward_in_tag = {1'b1, forward_read_real};
      end
    end

    decon_clock_gate u_cg_fft_fwd (
      .clk(clk_core),
      .enable(tick || reset_active),
      .test_enable(scan_en),
      .gated_clk(clock_forward)
    );

    decon_fft16 #(
      .INVERSE(1'b0),
      .TAG_WIDTH(2),
      .BLOCK_SCALE(1'b1)
    ) u_fft_fwd (
      .clk(clock_forward),
      .rst_n(rst_core_sync_n),
      .in_re(forward_in_re),
      .in_im(forward_in_im),
      .in_shift(3'd0),
      .in_frame(2'd0),
      .in_scale(a_slot),
      .in_share(1'b0),
      .in_tag(forward_in_tag),
      .out_re(forward_out_re),
      .out_im(forward_out_im),
      .out_share(),
      .out_exponent(forward_out_exponent),
      .out_tag(forward_out_tag)
    );

    decon_delay #(
      .WIDTH(46),
      .LENGTH(ALIGN_2)
    ) u_forward_align (
      .clk(clk_core),
      .rst_n(rst_core_sync_n),
      .advance(tick),
      .d({forward_out_exponent[1:0], forward_out_tag, forward_out_im, forward_out_re}),
      .q({aligned_exponent, aligned_tag, aligned_im, aligned_re})
    );

    // row frames to the forward transpose, column frames to the filter
    assign forward_write_valid = tick && !aligned_tag[1];
    assign forward_write_real = aligned_tag[0];
    assign forward_write_data = {aligned_exponent, aligned_re[14:0], aligned_im[14:0]};

    assign filter_advance = tick && aligned_tag[1];
    assign filter_in_re = aligned_re;
    assign filter_in_im = aligned_im;
    assign filter_in_real = aligned_tag[0];

    // inverse engine, column frames from the filter and row frames from stage C
    assign inverse_in_column = filter_advance;

    always_comb begin
      if (inverse_in_column) begin
        inverse_in_re = column_in_re;
        inverse_in_im = column_in_im;
        inverse_in_shift = column_in_exponent;
        inverse_in_frame = column_frame;
        inverse_in_tag = {1'b1, column_in_real};
      end else begin
        inverse_in_re = inverse_read_re;
        inverse_in_im = inverse_read_im;
        inverse_in_shift = inverse_read_exponent;
        inverse_in_frame = 2'd0;
        inverse_in_tag = {1'b0, inverse_read_real};
      end
    end

    decon_clock_gate u_cg_fft_inv (
      .clk(clk_core),
      .enable(tick || reset_active),
      .test_enable(scan_en),
      .gated_clk(clock_inverse)
    );

    decon_fft16 #(
      .INVERSE(1'b1),
      .TAG_WIDTH(2),
      .BLOCK_SCALE(1'b1)
    ) u_fft_inv (
      .clk(clock_inverse),
      .rst_n(rst_core_sync_n),
      .in_re(inverse_in_re),
      .in_im(inverse_in_im),
      .in_shift(inverse_in_shift),
      .in_frame(inverse_in_frame),
      .in_scale(inverse_in_column),
      .in_share(!inverse_in_column),
      .in_tag(inverse_in_tag),
      .out_re(inverse_out_re),
      .out_im(inverse_out_im),
      .out_share(inverse_out_share),
      .out_exponent(inverse_write_exponent),
      .out_tag(inverse_out_tag)
    );

    assign inverse_write_valid = tick && inverse_out_tag[1];
    assign inverse_write_real = inverse_out_tag[0];
    assign inverse_write_re = inverse_out_re;
    assign inverse_write_im = inverse_out_im;

    assign ola_advance = tick && !inverse_out_tag[1];
    assign ola_in_re = inverse_out_share;
    assign ola_in_real = inverse_out_tag[0];

    // schedule checks
    assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
        !(tick && aligned_tag[0]) || aligned_tag[1] == (5'(phase - 5'(INVERSE_PHASE_2)) >= 5'd16))
      else $error("forward engine output off its slot: ENGINE_LATENCY differs from the engine");
    assert property (@(posedge clk_core) disable iff (!rst_core_sync_n)
        !(filter_advance && column_in_real && column_in_count[3:0] == 4'd0) || phase[3:0] == 4'd0)
      else $error("column frame off the inverse engine's blocks: FILTER_LATENCY differs from the filter");
  end

endmodule
