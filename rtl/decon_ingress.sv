module decon_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        status_error,

  input  logic        tile_allowed,
  input  logic        window_idle,
  input  logic        filter_idle,

  output logic        pixel_valid,
  output logic [11:0] pixel_data,
  input  logic        pixel_take,
  output logic        tile_start,
  output logic [6:0]  tile_tx,
  output logic [15:0] tile_ty,
  output logic [3:0]  tile_zone,
  output logic        tile_bypass,

  output logic        otf_write_valid,
  input  logic        otf_write_ready,
  output logic [3:0]  otf_write_zone,
  output logic [7:0]  otf_write_bin,
  output logic [15:0] otf_write_re,
  output logic [15:0] otf_write_im,

  output logic        table_write_valid,
  output logic [2:0]  table_write_type,
  output logic [63:0] table_write_data,
  output logic        table_write_commit,
  input  logic        tables_busy,
  output logic [6:0]  zone_tx,
  input  logic [3:0]  zone_entry
);

  localparam logic [15:0] HEADER_MARK = 16'hDEC0;

  localparam logic [2:0] MODE_HEADER = 3'd0;
  localparam logic [2:0] MODE_TILE = 3'd1;
  localparam logic [2:0] MODE_OTF = 3'd2;
  localparam logic [2:0] MODE_ZONE = 3'd3;
  localparam logic [2:0] MODE_WINDOW = 3'd4;
  localparam logic [2:0] MODE_NOISE = 3'd5;
  localparam logic [2:0] MODE_DISCARD = 3'd6;

  logic [63:0] beat_data;
  logic        beat_presented;
  logic        beat_last;
  logic        beat_accepted;

  logic [2:0]  mode;
  logic [2:0]  mode_next;
  logic [2:0]  header_mode;
  logic [6:0]  beat_index;
  logic [6:0]  final_index;
  logic        stream_ready;
  logic        stream_ready_next;
  logic        transfer;
  logic        last_transfer;

  logic        header_is_marked;
  logic [15:0] header_tx;
  logic [3:0]  header_zone;
  logic        header_error;
  logic        header_wait;
  logic        grant;
  logic        header_accept;
  logic        tile_header;
  logic        data_accept;
  logic        data_keep;
  logic        at_final;
  logic        packet_short;
  logic        packet_long;
  logic        packet_complete;

  logic [11:0] otf_valid;
  logic [15:0] otf_valid_by_zone;
  logic [3:0]  otf_zone;
  logic        hold_valid;
  logic        hold_valid_next;
  logic        hold_phase;
  logic [63:0] hold_data;
  logic [6:0]  hold_beat;
  logic        hold_load;
  logic        otf_handshake;

  logic [1:0][47:0] buffer_data;
  logic [1:0]       buffer_short;
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_count_next;
  logic             push;
  logic             push_to_head;
  logic             pop;
  logic [47:0]      beat_pixels;
  logic             tile_active;
  logic             tile_pending;
  logic             padding;
  logic [7:0]       pixel_index;
  logic             take;
  logic             finish;

  logic        header_bypass;
  logic        next_valid;
  logic [6:0]  next_tx;
  logic [15:0] next_ty;
  logic [3:0]  next_zone;
  logic        next_bypass;

  // input register
  // Every presented beat is registered, taken or not. A beat that was
  // presented and not taken is still on the port in this cycle, because the
  // master holds it until the transfer, so a header can be decoded here before
  // s_axis_tready is raised for it.
  assign s_axis_tready = stream_ready && rst_n;
  assign transfer = s_axis_tvalid && s_axis_tready;
  assign last_transfer = transfer && s_axis_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_data <= '0;
      beat_presented <= 1'b0;
      beat_last <= 1'b0;
      beat_accepted <= 1'b0;
    end else begin
      beat_data <= s_axis_tdata;
      beat_presented <= s_axis_tvalid;
      beat_last <= s_axis_tlast;
      beat_accepted <= transfer;
    end
  end

  // header decode
  assign header_is_marked = beat_data[63:48] == HEADER_MARK;
  assign header_tx = beat_data[31:16];
  assign header_zone = beat_data[19:16];

  always_comb begin
    header_mode = MODE_DISCARD;
    if (header_is_marked) begin
      case (beat_data[3:0])
        4'd1: header_mode = header_tx <= 16'd64 ? MODE_TILE : MODE_DISCARD;
        4'd2: header_mode = header_zone < 4'd12 ? MODE_OTF : MODE_DISCARD;
        4'd3: header_mode = MODE_ZONE;
        4'd4: header_mode = MODE_WINDOW;
        4'd5: header_mode = MODE_NOISE;
        default: header_mode = MODE_DISCARD;
      endcase
    end
  end

  assign header_error = header_mode == MODE_DISCARD || beat_last;

  // wait at the header
  assign tile_pending = tile_active || next_valid;

  always_comb begin
    header_wait = 1'b0;
    if (!beat_last) begin
      case (header_mode)
        MODE_TILE: header_wait = !tile_allowed || next_valid || tables_busy;
        MODE_OTF: header_wait = !filter_idle || tile_pending;
        MODE_WINDOW: header_wait = !window_idle || !filter_idle || tile_pending || tables_busy;
        MODE_NOISE: header_wait = !filter_idle || tile_pending;
        default: header_wait = 1'b0;
      endcase
    end
  end

  assign grant = mode == MODE_HEADER && beat_presented && !beat_accepted && !stream_ready && !hold_valid && !header_wait;

  // packet sequencing
  assign header_accept = beat_accepted && mode == MODE_HEADER;
  assign tile_header = header_accept && !beat_last && header_mode == MODE_TILE;
  assign data_accept = beat_accepted && mode != MODE_HEADER;
  assign data_keep = data_accept && mode != MODE_DISCARD;

  always_comb begin
    case (mode)
      MODE_TILE: final_index = 7'd63;
      MODE_OTF: final_index = 7'd127;
      MODE_ZONE: final_index = 7'd16;
      default: final_index = 7'd3;
    endcase
  end

  assign at_final = beat_index == final_index;
  assign packet_short = data_keep && beat_last && !at_final;
  assign packet_long = data_keep && !beat_last && at_final;
  assign packet_complete = data_keep && beat_last && at_final;

  always_comb begin
    mode_next = mode;
    if (header_accept)
      mode_next = beat_last ? MODE_HEADER : header_mode;
    else if (data_accept && beat_last)
      mode_next = MODE_HEADER;
    else if (packet_long)
      mode_next = MODE_DISCARD;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_HEADER;
      beat_index <= '0;
    end else begin
      mode <= mode_next;
      if (header_accept)
        beat_index <= '0;
      else if (data_keep)
        beat_index <= beat_index + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      status_error <= 1'b0;
    else if ((header_accept && header_error) || packet_short || packet_long)
      status_error <= 1'b1;
  end

  // stream ready
  // The ready register looks ahead one beat: a beat that is moving on the port
  // now is counted against the room, and its tlast closes the packet at once,
  // so the next header is always decoded before it is taken.
  always_comb begin
    case (mode_next)
      MODE_HEADER: stream_ready_next = grant;
      MODE_TILE: stream_ready_next = !last_transfer && (buffer_count_next == 2'd0 || (buffer_count_next == 2'd1 && !transfer));
      MODE_OTF: stream_ready_next = !transfer && !hold_valid_next;
      default: stream_ready_next = !last_transfer;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_ready <= 1'b0;
    else
      stream_ready <= stream_ready_next;
  end

  // otf valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      otf_valid <= '0;
      otf_zone <= '0;
    end else if (header_accept && !beat_last && header_mode == MODE_OTF) begin
      otf_valid[header_zone] <= 1'b0;
      otf_zone <= header_zone;
    end else if (packet_complete && mode == MODE_OTF) begin
      otf_valid[otf_zone] <= 1'b1;
    end
  end

  // otf bin writes
  assign hold_load = data_keep && mode == MODE_OTF;
  assign otf_handshake = hold_valid && otf_write_ready;

  always_comb begin
    hold_valid_next = hold_valid;
    if (hold_load)
      hold_valid_next = 1'b1;
    else if (otf_handshake && hold_phase)
      hold_valid_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_phase <= 1'b0;
      hold_data <= '0;
      hold_beat <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      if (hold_load) begin
        hold_phase <= 1'b0;
        hold_data <= beat_data;
        hold_beat <= beat_index;
      end else if (otf_handshake) begin
        hold_phase <= !hold_phase;
      end
    end
  end

  assign otf_write_valid = hold_valid;
  assign otf_write_zone = otf_zone;
  assign otf_write_bin = {hold_beat, hold_phase};
  assign otf_write_re = hold_phase ? hold_data[47:32] : hold_data[15:0];
  assign otf_write_im = hold_phase ? hold_data[63:48] : hold_data[31:16];

  // table staging writes
  assign table_write_valid = data_keep && (mode == MODE_ZONE || mode == MODE_WINDOW || mode == MODE_NOISE);
  assign table_write_data = beat_data;
  assign table_write_commit = beat_last && at_final;

  always_comb begin
    case (mode)
      MODE_ZONE: table_write_type = 3'd3;
      MODE_WINDOW: table_write_type = 3'd4;
      default: table_write_type = 3'd5;
    endcase
  end

  // pixel buffer
  assign beat_pixels = {beat_data[59:48], beat_data[43:32], beat_data[27:16], beat_data[11:0]};
  assign push = data_keep && mode == MODE_TILE;
  assign take = pixel_take && pixel_valid;
  assign pop = take && !padding && pixel_index[1:0] == 2'd3;
  assign finish = take && pixel_index == 8'd255;
  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);
  assign push_to_head = buffer_count == 2'd0 || (buffer_count == 2'd1 && pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_data <= '0;
      buffer_short <= '0;
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
      if (push && push_to_head) begin
        buffer_data[0] <= beat_pixels;
        buffer_short[0] <= beat_last;
      end else if (pop) begin
        buffer_data[0] <= buffer_data[1];
        buffer_short[0] <= buffer_short[1];
      end
      if (push && !push_to_head) begin
        buffer_data[1] <= beat_pixels;
        buffer_short[1] <= beat_last;
      end
    end
  end

  // pixels in raster order
  // A short tile's last beat carries its tlast as a mark, and zero pixels
  // follow it up to pixel 255.
  assign pixel_valid = tile_active && (padding || buffer_count != 2'd0);
  assign tile_start = tile_active && pixel_index == 8'd0;

  always_comb begin
    case (pixel_index[1:0])
      2'd0: pixel_data = buffer_data[0][11:0];
      2'd1: pixel_data = buffer_data[0][23:12];
      2'd2: pixel_data = buffer_data[0][35:24];
      default: pixel_data = buffer_data[0][47:36];
    endcase
    if (padding)
      pixel_data = 12'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_index <= '0;
      padding <= 1'b0;
    end else begin
      if (take)
        pixel_index <= pixel_index + 8'd1;
      if (finish)
        padding <= 1'b0;
      else if (pop && buffer_short[0])
        padding <= 1'b1;
    end
  end

  // tile tags
  // One tile header may be taken while the previous tile's pixels are still
  // offered, and its tags wait in the next slot until that tile finishes.
  assign zone_tx = beat_data[22:16];
  assign otf_valid_by_zone = {4'b0000, otf_valid};
  assign header_bypass = zone_entry >= 4'd12 || !otf_valid_by_zone[zone_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_active <= 1'b0;
      tile_tx <= '0;
      tile_ty <= '0;
      tile_zone <= '0;
      tile_bypass <= 1'b0;
    end else if (finish && next_valid) begin
      tile_tx <= next_tx;
      tile_ty <= next_ty;
      tile_zone <= next_zone;
      tile_bypass <= next_bypass;
    end else if (tile_header && (finish || !tile_active)) begin
      tile_active <= 1'b1;
      tile_tx <= beat_data[22:16];
      tile_ty <= beat_data[47:32];
      tile_zone <= zone_entry;
      tile_bypass <= header_bypass;
    end else if (finish) begin
      tile_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_tx <= '0;
      next_ty <= '0;
      next_zone <= '0;
      next_bypass <= 1'b0;
    end else if (finish) begin
      next_valid <= 1'b0;
    end else if (tile_header && tile_active) begin
      next_valid <= 1'b1;
      next_tx <= beat_data[22:16];
      next_ty <= beat_data[47:32];
      next_zone <= zone_entry;
      next_bypass <= header_bypass;
    end
  end

endmodule
