module decon_tb_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        status_error,
  output logic [63:0] tdata,
  output logic        tvalid,
  output logic        tlast,
  input  logic        tready
);

  localparam int DEPTH = 16384;
  localparam int RECORDS = 8192;
  localparam int RANGES = 8;
  localparam logic [15:0] MARKER = 16'hDEC0;

  logic [64:0] beats [DEPTH];
  int length = 0;

  // packet of every beat, from a parse of a well-formed stream
  logic [3:0] beat_kind [DEPTH];
  int beat_offset [DEPTH];

  // ranges to send
  int range_first [RANGES];
  int range_count [RANGES];
  int ranges = 0;
  int position = 0;
  int stop = 0;

  // idle gaps of the DMA
  int gap_percent = 0;
  int gap_longest = 4;
  int gap_left = 0;

  // reset state
  bit armed = 0;
  bit reset_level = 0;
  int edges_since_release = 1000;
  int edges_in_reset = 0;
  int first_accept_edge = -1;

  // counts
  longint cycle = 0;
  int accepted = 0;
  int accepted_since_reset = 0;
  realtime last_accept_time = 0;
  bit header_due = 1;
  bit tile_data_due = 0;

  // tiles in the order their headers were accepted
  int tiles = 0;
  int tile_tx [RECORDS];
  int tile_ty [RECORDS];
  longint tile_start [RECORDS];
  realtime tile_start_time [RECORDS];
  int block_tiles = 0;
  int block_tile [RECORDS];

  // status_error is 0 until this many beats have been accepted since the last reset
  int status_clean_beats = 1 << 30;
  bit status_previous = 0;

  bit previous_held = 0;
  bit withdraw = 0;
  logic [64:0] previous_beat = '0;

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns s_axis: %s", $realtime, text);
  endfunction

  // loading
  task automatic clear_records();
    tiles = 0;
    block_tiles = 0;
    tile_data_due = 0;
  endtask

  task automatic load(string path, int count);
    bit due;
    int offset;
    logic [3:0] kind;
    for (int i = 0; i < DEPTH; i++)
      beats[i] = '1;
    $readmemh(path, beats);
    length = count;
    if (count < 1 || count > DEPTH || beats[count - 1] == '1)
      fail($sformatf("%s does not hold %0d beats", path, count));
    due = 1;
    offset = 0;
    kind = 0;
    for (int i = 0; i < length; i++) begin
      if (due) begin
        kind = beats[i][63:48] == MARKER ? beats[i][3:0] : 4'hf;
        offset = 0;
      end else begin
        offset++;
      end
      beat_kind[i] = kind;
      beat_offset[i] = offset;
      due = beats[i][64];
    end
  endtask

  function automatic int packet_end(int index);
    int i = index;
    while (i < length - 1 && !beats[i][64])
      i++;
    return i;
  endfunction

  // sending
  task automatic send(int first, int count);
    if (first < 0 || count < 0 || first + count > length)
      fail($sformatf("range %0d + %0d outside the %0d beats loaded", first, count, length));
    else if (ranges == RANGES)
      fail("too many ranges queued");
    else begin
      range_first[ranges] = first;
      range_count[ranges] = count;
      ranges++;
    end
  endtask

  function automatic bit busy();
    return position < stop || ranges > 0 || tvalid;
  endfunction

  task automatic wait_done(longint limit, string what);
    longint start = cycle;
    while (busy() && cycle - start < limit)
      @(posedge clk);
    if (busy())
      fail($sformatf("%s: input not taken after %0d cycles, at beat %0d", what, limit, position));
  endtask

  function automatic bit next_range();
    while (position >= stop && ranges > 0) begin
      position = range_first[0];
      stop = range_first[0] + range_count[0];
      for (int i = 1; i < ranges; i++) begin
        range_first[i - 1] = range_first[i];
        range_count[i - 1] = range_count[i];
      end
      ranges--;
    end
    return position < stop;
  endfunction

  task automatic present();
    tvalid <= 1'b1;
    tdata <= beats[position][63:0];
    tlast <= beats[position][64];
  endtask

  task automatic idle();
    tvalid <= 1'b0;
    tdata <= '0;
    tlast <= 1'b0;
  endtask

  task automatic record(logic [64:0] beat);
    if (header_due && beat[63:48] == MARKER && beat[3:0] == 4'd1 && !beat[64] && beat[31:16] <= 64) begin
      if (tiles < RECORDS) begin
        tile_start_time[tiles] = -1.0;
        tile_tx[tiles] = int'(beat[31:16]);
        tile_ty[tiles] = int'(beat[47:32]);
        if (beat[31:16] >= 1 && beat[47:32] >= 1 && block_tiles < RECORDS) begin
          block_tile[block_tiles] = tiles;
          block_tiles++;
        end
      end
      tiles++;
      tile_data_due = 1;
    end else if (tile_data_due) begin
      if (tiles <= RECORDS) begin
        tile_start[tiles - 1] = cycle;
        tile_start_time[tiles - 1] = $realtime;
      end
      tile_data_due = 0;
    end
    header_due = beat[64];
  endtask

  task automatic on_edge();
    bit handshake;
    cycle++;
    handshake = tvalid && tready;

    if ($isunknown(tready) && armed && rst_n)
      fail("s_axis_tready unknown");
    if ($isunknown(status_error) && armed && rst_n)
      fail("status_error unknown");

    // reset acting: nothing may be accepted, the beat on the bus stays as it was
    // the synchronised reset acts from the third edge with the pin low
    if (!rst_n) begin
      if (edges_in_reset < 1000)
        edges_in_reset++;
      if (handshake && edges_in_reset >= 3)
        fail($sformatf("transfer accepted at clk_core edge %0d with rst_core_n low", edges_in_reset));
      if (reset_level) begin
        reset_level = 0;
        position = stop;
        ranges = 0;
      end
      armed = 1;
      header_due = 1;
      tile_data_due = 0;
      accepted_since_reset = 0;
      status_previous = 0;
      edges_since_release = 0;
      first_accept_edge = -1;
      previous_held = 0;
      return;
    end
    reset_level = 1;
    edges_in_reset = 0;
    if (edges_since_release < 1000)
      edges_since_release++;

    // status_error is sticky and stays clear until a malformed packet is taken
    if (armed && edges_since_release > 2) begin
      if (status_error && accepted_since_reset <= status_clean_beats)
        fail($sformatf("status_error set after %0d good beats", accepted_since_reset));
      if (status_previous && !status_error)
        fail("status_error fell without rst_core_n");
      status_previous = status_error;
    end

    // a beat once offered stays until it is taken
    if (previous_held && (!tvalid || {tlast, tdata} != previous_beat))
      fail("s_axis beat withdrawn or changed before its transfer");
    previous_held = tvalid && !tready;
    previous_beat = {tlast, tdata};

    if (handshake) begin
      if (armed && edges_since_release <= 2)
        fail($sformatf("transfer accepted on clk_core edge %0d after rst_core_n rose", edges_since_release));
      if (first_accept_edge < 0)
        first_accept_edge = edges_since_release;
      record({tlast, tdata});
      accepted++;
      accepted_since_reset++;
      last_accept_time = $realtime;
      position++;
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        gap_left = $urandom_range(gap_longest, 1);
    end

    if (withdraw && tvalid && !handshake && accepted >= 330) begin
      withdraw = 0;
      idle();
      return;
    end
    if (!tvalid || handshake) begin
      if (gap_left > 0) begin
        gap_left--;
        idle();
      end else if (next_range())
        present();
      else
        idle();
    end
  endtask

  // the DMA is reset with rst_core_n and offers its next beat in the first cycle after the reset
  task automatic on_release();
    if (reset_level || !rst_n)
      return;
    reset_level = 1;
    edges_since_release = 0;
    gap_left = 0;
    if (next_range())
      present();
    else
      idle();
  endtask

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tlast = 1'b0;
  end

  always @(posedge clk)
    on_edge();

endmodule
