module decon_tb;

  localparam int TILE_BEATS = 65;

  // +fault=N makes one deliberate fault for the self-test of the checks, +cases=DIR reads other case files
  int fault = 0;
  string cases = "tests/cases/";

  string test = "workload";

  // clocks: clk_core from +period_ns, clk_out asynchronous with an odd phase
  real core_period_ns = 0.943;
  real out_period_ns = 1.667;
  longint core_period_ps = 943;
  longint core_low_ps = 472;
  longint out_period_ps = 1667;
  longint out_low_ps = 834;
  longint out_phase_ps = 311;
  real min_reset_ns = 7.544;

  logic clk_core = 1'b0;
  logic clk_out = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_out_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  logic [63:0] s_axis_tdata;
  logic s_axis_tvalid;
  logic s_axis_tlast;
  logic dut_s_axis_tready;
  logic dut_status_error;
  logic [63:0] dut_m_axis_tdata;
  logic dut_m_axis_tvalid;
  logic dut_m_axis_tlast;
  logic m_axis_tready;

  logic s_axis_tready;
  logic status_error;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;

  decon dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (dut_s_axis_tready),
    .status_error  (dut_status_error),
    .clk_out       (clk_out),
    .rst_out_n     (rst_out_n),
    .m_axis_tdata  (dut_m_axis_tdata),
    .m_axis_tvalid (dut_m_axis_tvalid),
    .m_axis_tlast  (dut_m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ports as the checks see them
  int out_taken = 0;
  int core_since_release = 0;
  int out_since_release = 0;
  int core_low_edges = 0;
  bit hold_flip = 0;

  always @(posedge clk_out) begin
    if (dut_m_axis_tvalid && m_axis_tready)
      out_taken <= out_taken + 1;
    if (dut_m_axis_tvalid && !m_axis_tready)
      hold_flip <= !hold_flip;
    out_since_release <= rst_out_n ? out_since_release + 1 : 0;
    core_low_edges <= rst_core_n ? 0 : core_low_edges + 1;
  end

  always @(posedge clk_core)
    core_since_release <= rst_core_n ? core_since_release + 1 : 0;

  assign s_axis_tready = dut_s_axis_tready || (fault == 5 && !rst_core_n) || (fault == 10 && rst_core_n
                         && core_since_release == 1);
  assign status_error = (dut_status_error || (fault == 6 && core_cycle > 3000))
                        && !(fault == 16 && core_cycle > 8000 && core_cycle < 8100) && fault != 18;
  assign m_axis_tvalid = dut_m_axis_tvalid || (fault == 4 && !rst_out_n) || (fault == 17 && out_since_release == 1)
                         || (fault == 19 && core_low_edges >= 3 && rst_out_n && !rst_core_n && core_cycle > 1000);
  assign m_axis_tlast = dut_m_axis_tlast ^ (fault == 2 && out_taken == 6);
  assign m_axis_tdata = dut_m_axis_tdata ^ 64'(fault == 1 && out_taken == 40) ^ 64'(fault == 3 && hold_flip)
                        ^ 64'(fault == 7 && dut_m_axis_tvalid && dut_m_axis_tdata == '0)
                        ^ 64'(fault == 11 && !dut_m_axis_tvalid);

  decon_tb_source source (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .status_error (status_error),
    .tdata        (s_axis_tdata),
    .tvalid       (s_axis_tvalid),
    .tlast        (s_axis_tlast),
    .tready       (s_axis_tready)
  );

  decon_tb_sink sink (
    .clk        (clk_out),
    .rst_n      (rst_out_n),
    .core_rst_n (rst_core_n),
    .tdata      (m_axis_tdata),
    .tvalid     (m_axis_tvalid),
    .tlast      (m_axis_tlast),
    .tready     (m_axis_tready)
  );

  // case files
  logic [31:0] meta [256];
  int in_beats = 0;
  int out_beats = 0;
  int float_beats = 0;
  int segments = 0;

  longint core_cycle = 0;
  longint out_cycle = 0;
  bit check_occupancy = 0;
  int occupancy_most = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns %s: %s", $realtime, test, text);
  endfunction

  task automatic abort(string text);
    fail(text);
    conclude();
  endtask

  task automatic conclude();
    int total;
    total = errors + source.errors + sink.errors;
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test, total);
    $finish;
  endtask

  // clock generation
  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ps = longint'($rtoi(core_period_ns * 1000.0 + 0.5));
      core_low_ps = core_period_ps - core_period_ps / 2;
    end
    min_reset_ns = real'(core_period_ps) * 8.0 / 1000.0;
    if (out_period_ns * 4.0 > min_reset_ns)
      min_reset_ns = out_period_ns * 4.0;
    forever begin
      #(real'(core_low_ps) / 1000.0);
      clk_core = 1'b1;
      #(real'(core_period_ps - core_low_ps) / 1000.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(real'(out_phase_ps) / 1000.0);
    forever begin
      #(real'(out_low_ps) / 1000.0);
      clk_out = 1'b1;
      #(real'(out_period_ps - out_low_ps) / 1000.0);
      clk_out = 1'b0;
    end
  end

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_out)
    out_cycle++;

  // scan_out is tied off in function, and status_error must be known after reset
  always @(posedge clk_core)
    if (source.armed && rst_core_n && $isunknown({status_error, s_axis_tready, scan_out}))
      fail("core side output unknown after reset");

  // tiles held inside while their blocks wait: two blocks in the FIFO, two inverse and two forward banks
  always @(posedge clk_core)
    if (check_occupancy) begin
      int waiting;
      waiting = source.block_tiles - (sink.last_index + 1);
      if (waiting > occupancy_most)
        occupancy_most = waiting;
      if (waiting > (fault == 9 ? 2 : 6))
        fail($sformatf("%0d tiles taken whose blocks have not left", waiting));
    end

  // $realtime is read into a variable first: inside an expression it would be taken as $time
  function automatic real now_ns();
    real at;
    at = $realtime;
    return at;
  endfunction

  function automatic longint now_ps();
    return longint'($rtoi(now_ns() * 1000.0 + 0.5));
  endfunction

  // reset pins change away from every clock edge
  function automatic bit on_clock_edge(longint at);
    longint core_phase;
    longint out_phase;
    core_phase = at % core_period_ps;
    if (core_phase == 0 || core_phase == core_low_ps)
      return 1;
    if (at < out_phase_ps)
      return 0;
    out_phase = (at - out_phase_ps) % out_period_ps;
    return out_phase == 0 || out_phase == out_low_ps;
  endfunction

  task automatic clear_of_edges();
    while (on_clock_edge(now_ps()) || on_clock_edge(now_ps() + 1) || on_clock_edge(now_ps() - 1))
      #0.001;
  endtask

  task automatic pull(bit core, bit out);
    clear_of_edges();
    if (core)
      rst_core_n = 1'b0;
    if (out)
      rst_out_n = 1'b0;
  endtask

  // pull a reset in a cycle whose closing edge would complete a transfer on the port it guards
  task automatic pull_on_transfer(bit core, bit out, int limit);
    for (int i = 0; i < limit; i++) begin
      if (core) begin
        @(posedge clk_core);
        #(core_period_ns / 4.0);
        if (s_axis_tvalid && s_axis_tready)
          break;
      end else begin
        @(posedge clk_out);
        #(out_period_ns / 4.0);
        if (m_axis_tvalid && m_axis_tready)
          break;
      end
    end
    pull(core, out);
  endtask

  task automatic release_pins(bit core, bit out);
    clear_of_edges();
    if (core)
      rst_core_n = 1'b1;
    if (out)
      rst_out_n = 1'b1;
    if (core) begin
      #0;
      source.on_release();
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic out_cycles(int count);
    repeat (count) @(posedge clk_out);
  endtask

  // both pins are low from time 0
  task automatic start_both();
    core_cycles(16);
    release_pins(1, 1);
    core_cycles(4);
  endtask

  // a reset of both domains with nothing in flight, to the default state
  task automatic reset_idle();
    pull(1, 1);
    core_cycles(16);
    release_pins(1, 1);
    core_cycles(4);
  endtask

  task automatic load_case(string name);
    for (int i = 0; i < 256; i++)
      meta[i] = '0;
    $readmemh({cases, name, "_meta.hex"}, meta);
    in_beats = int'(meta[0]);
    out_beats = int'(meta[1]);
    float_beats = int'(meta[2]);
    segments = int'(meta[3]);
    if (in_beats == 0 || segments == 0)
      abort($sformatf("no case %s", name));
    source.load({cases, name, "_in.hex"}, in_beats);
    sink.load({cases, name, "_out.hex"}, out_beats, float_beats > 0 ? {cases, name, "_float.hex"} : "");
    source.clear_records();
  endtask

  function automatic int segment_field(int segment, int field);
    return int'(meta[4 + 6 * segment + field]);
  endfunction

  task automatic wait_blocks(int last, longint limit, string what);
    longint start;
    start = core_cycle;
    while (sink.last_index < last - 1 && core_cycle - start < limit)
      @(posedge clk_core);
    if (sink.last_index < last - 1)
      abort($sformatf("%s: %0d of blocks up to %0d after %0d cycles", what, sink.last_index + 1, last, limit));
  endtask

  task automatic wait_held(longint limit);
    longint start;
    start = core_cycle;
    while (!(sink.ready_hold && m_axis_tvalid) && core_cycle - start < limit)
      @(posedge clk_core);
    if (!(sink.ready_hold && m_axis_tvalid))
      abort("no beat held on m_axis");
  endtask

  // the source offers a data beat of a packet of this kind, at this offset
  task automatic wait_in_packet(int kind, int lowest, int highest, int from, longint limit);
    longint start;
    start = core_cycle;
    forever begin
      @(posedge clk_core);
      #0.05;
      if (source.tvalid && source.position >= from && source.position < source.stop
          && int'(source.beat_kind[source.position]) == kind
          && source.beat_offset[source.position] >= lowest && source.beat_offset[source.position] <= highest)
        return;
      if (core_cycle - start > limit)
        abort($sformatf("the input never reached a packet of type %0d at beat %0d to %0d", kind, lowest, highest));
    end
  endtask

  // blocks of the whole case, in order
  task automatic check_all_arrived();
    for (int i = 0; i < out_beats / 16; i++)
      if (!sink.arrived[i]) begin
        fail($sformatf("block %0d never arrived", i));
        break;
      end
  endtask

  // workload
  task automatic report_throughput();
    int first;
    int last;
    real cycles_per_pixel;
    first = -1;
    last = -1;
    for (int i = 0; i < source.tiles; i++) begin
      if (source.tile_ty[i] == 1 && source.tile_tx[i] == 8)
        first = i;
      if (source.tile_ty[i] == 1 && source.tile_tx[i] == 56)
        last = i;
    end
    if (first < 0 || last < 0) begin
      fail("tiles 8 and 56 of band 1 not found");
      return;
    end
    cycles_per_pixel = real'(source.tile_start[last] - source.tile_start[first]) / (64.0 * 48.0);
    $display("FIGURE cycles_per_pixel %0.4f", cycles_per_pixel);
  endtask

  task automatic report_accuracy();
    longint near;
    longint pixels;
    int rtl;
    int model;
    near = 0;
    pixels = 0;
    for (int beat = 0; beat < out_beats; beat++)
      for (int lane = 0; lane < 4; lane++) begin
        rtl = int'(sink.received[beat][16 * lane +: 16]);
        model = int'(sink.reference[beat][16 * lane +: 16]);
        pixels++;
        if (rtl - model <= 1 && model - rtl <= 1)
          near++;
      end
    $display("pixels within 1 LSB of the floating-point model: %0d of %0d", near, pixels);
    $display("FIGURE pixels_within_1lsb_pct %0.4f", 100.0 * real'(near) / real'(pixels));
  endtask

  task automatic run_workload();
    load_case("workload");
    start_both();
    check_occupancy = 1;
    sink.restart(0, out_beats / 16);
    source.send(0, in_beats);
    wait_blocks(out_beats / 16, 800000, "workload");
    source.wait_done(1000, "workload");
    core_cycles(1000);
    check_all_arrived();
    report_throughput();
    report_accuracy();
  endtask

  // configuration packets between tiles, with a DMA that pauses
  task automatic run_config();
    load_case("config");
    start_both();
    check_occupancy = 1;
    source.gap_percent = 20;
    source.gap_longest = 9;
    sink.restart(0, out_beats / 16);
    source.send(0, in_beats);
    wait_blocks(out_beats / 16, 200000, "config");
    source.wait_done(1000, "config");
    core_cycles(1000);
    check_all_arrived();
  endtask

  // long and random stalls on m_axis while the DMA keeps offering tiles
  task automatic long_stall(int out_length);
    int start_count;
    sink.ready_hold = 1;
    start_count = source.accepted;
    out_cycles(out_length);
    $display("stall of %0d clk_out cycles: %0d beats taken, at most %0d tiles waiting", out_length,
             source.accepted - start_count, occupancy_most);
    sink.ready_hold = 0;
  endtask

  task automatic run_backpressure();
    load_case("highgain");
    start_both();
    check_occupancy = 1;
    sink.restart(0, out_beats / 16);
    source.send(0, in_beats);
    sink.ready_percent = 50;
    out_cycles(1200);
    long_stall(5000);
    sink.ready_percent = 20;
    out_cycles(1500);
    long_stall(6000);
    sink.ready_percent = 5;
    out_cycles(3000);
    sink.ready_percent = 60;
    wait_blocks(out_beats / 16, 200000, "backpressure");
    source.wait_done(1000, "backpressure");
    core_cycles(1000);
    check_all_arrived();
  endtask

  // every malformed case, each segment after a core reset
  task automatic run_malformed();
    int first;
    int last;
    load_case("malformed");
    start_both();
    source.gap_percent = 5;
    for (int segment = 0; segment < segments; segment++) begin
      if (segment > 0) begin
        pull(1, 0);
        core_cycles(12);
        release_pins(1, 0);
        core_cycles(4);
      end
      first = segment_field(segment, 2) / 16;
      last = first + segment_field(segment, 3) / 16;
      sink.restart(first, last);
      source.status_clean_beats = segment_field(segment, 5);
      source.send(segment_field(segment, 0), segment_field(segment, 1));
      source.wait_done(100000, $sformatf("malformed segment %0d", segment));
      wait_blocks(last, 20000, $sformatf("malformed segment %0d", segment));
      core_cycles(600);
      if (status_error !== 1'(segment_field(segment, 4)))
        fail($sformatf("segment %0d ends with status_error %b, expected %0d", segment, status_error,
                       segment_field(segment, 4)));
    end
    check_all_arrived();
  endtask

  task automatic run_width8();
    load_case("width8");
    start_both();
    check_occupancy = 1;
    source.gap_percent = 30;
    source.gap_longest = 12;
    sink.ready_percent = 40;
    sink.restart(0, out_beats / 16 - (fault == 13 ? 1 : 0));
    source.send(0, in_beats);
    wait_blocks(out_beats / 16, 100000, "width8");
    source.wait_done(1000, "width8");
    core_cycles(1000);
    check_all_arrived();
  endtask

  task automatic run_saturation();
    load_case("saturation");
    start_both();
    check_occupancy = 1;
    sink.restart(0, out_beats / 16);
    source.send(0, in_beats);
    wait_blocks(out_beats / 16, 100000, "saturation");
    source.wait_done(1000, "saturation");
    core_cycles(1000);
    check_all_arrived();
  endtask

  // a flat stripe through a unity filter comes out as it went in
  task automatic run_flatfield();
    int block;
    int header;
    logic [63:0] pixel_beat;
    load_case("flatfield");
    start_both();
    check_occupancy = 1;
    sink.restart(0, out_beats / 16);
    source.send(0, in_beats);
    wait_blocks(out_beats / 16, 200000, "flatfield");
    source.wait_done(1000, "flatfield");
    core_cycles(1000);
    check_all_arrived();

    // tile (tx, ty) completes the block of its upper left quarter
    block = 0;
    for (int i = 0; i < in_beats; i++) begin
      if (source.beat_offset[i] != 0 || source.beat_kind[i] != 4'd1)
        continue;
      if (source.beats[i][31:16] < 1 || source.beats[i][47:32] < 1)
        continue;
      header = i;
      for (int beat = 0; beat < 16; beat++) begin
        pixel_beat = source.beats[header + 1 + 4 * (beat / 2) + beat % 2][63:0] ^ 64'(fault == 12);
        if (sink.received[block * 16 + beat] != pixel_beat) begin
          fail($sformatf("flat block %0d beat %0d: %h, input %h", block, beat, sink.received[block * 16 + beat],
                         pixel_beat));
          break;
        end
      end
      block++;
    end
    if (block != out_beats / 16)
      fail($sformatf("%0d blocks covered by tiles, %0d expected", block, out_beats / 16));
  endtask

  // a stripe ends with nothing behind it, then an OTF follows the last tile
  task automatic run_drain();
    int stripe;
    longint last_tile;
    stripe = 6 * TILE_BEATS;
    load_case("reset");
    start_both();
    sink.restart(0, 4);
    source.send(0, stripe);
    source.wait_done(10000, "drain first stripe");
    last_tile = core_cycle;
    wait_blocks(2, 8000, "drain: the last blocks of a stripe with no tile behind it");
    $display("last block of the stripe left %0d cycles after its tile", core_cycle - last_tile);
    source.send(stripe, in_beats - stripe);
    wait_blocks(4, 40000, "drain second stripe");
    source.wait_done(1000, "drain second stripe");

    reset_idle();
    sink.restart(0, 4);
    source.send(0, in_beats);
    wait_blocks(4, 40000, "drain with the OTF behind the last tile");
    source.wait_done(1000, "drain with the OTF behind the last tile");
    core_cycles(1000);
  endtask

  // rst_core_n alone in mid-traffic
  task automatic run_reset_core();
    int position;
    int packet_last;
    load_case("reset");
    start_both();

    // a tile coming in and a beat held on m_axis
    sink.restart(0, 4);
    sink.stop_at(0, 5);
    source.send(0, in_beats);
    wait_held(20000);
    wait_in_packet(1, 8, 56, 0, 20000);
    pull(1, 0);
    core_cycles(12);
    source.send(0, in_beats);
    release_pins(1, 0);
    sink.restart(0, 4);
    out_cycles(200);
    sink.ready_hold = 0;
    wait_blocks(4, 40000, "after rst_core_n with a beat held");
    $display("held block: %0d completed under rst_core_n with %0d zero beats; header taken on edge %0d after the reset",
             sink.completions, sink.completion_zero_beats, source.first_accept_edge);
    if (sink.completions != 1 || sink.completion_zero_beats != 10)
      fail("the held block was not completed with ten zero beats");
    source.wait_done(1000, "reset_core held beat");

    // inside an OTF packet
    reset_idle();
    sink.restart(0, 4);
    source.send(0, in_beats);
    wait_in_packet(2, 40, 100, 0, 20000);
    pull_on_transfer(1, 0, 100);
    core_cycles(10);
    source.send(0, in_beats);
    release_pins(1, 0);
    sink.restart(0, 4);
    wait_blocks(4, 40000, "after rst_core_n in an OTF packet");
    source.wait_done(1000, "reset_core OTF");

    // the DMA resumes with the rest of the interrupted tile
    reset_idle();
    sink.restart(0, 4);
    source.send(0, in_beats);
    wait_in_packet(1, 20, 40, 6 * TILE_BEATS, 20000);
    position = source.position;
    packet_last = source.packet_end(position);
    pull(1, 0);
    core_cycles(10);
    source.status_clean_beats = 0;
    source.send(position, packet_last - position + 1);
    source.send(0, in_beats);
    release_pins(1, 0);
    sink.restart(0, 4);
    wait_blocks(4, 40000, "after rst_core_n with no header");
    source.wait_done(1000, "reset_core no header");
    core_cycles(1000);
    if (status_error !== 1'b1)
      fail("status_error not set by pixel beats where a header was due");

    // random stalls on both sides, at the minimum length
    reset_idle();
    source.status_clean_beats = 1 << 30;
    source.gap_percent = 20;
    sink.ready_percent = 50;
    sink.restart(0, 4);
    source.send(0, in_beats);
    wait_in_packet(1, 30, 40, 6 * TILE_BEATS + 152, 20000);
    pull_on_transfer(1, 0, 100);
    #(min_reset_ns);
    source.send(0, in_beats);
    release_pins(1, 0);
    sink.restart(0, 4);
    wait_blocks(4, 60000, "after rst_core_n with random stalls");
    source.wait_done(1000, "reset_core random");
    core_cycles(1000);
  endtask

  // rst_out_n alone in mid-traffic
  task automatic run_reset_out();
    int start_count;
    load_case("highgain");
    start_both();

    // FIFO full, a beat held, tiles waiting inside
    sink.restart(0, out_beats / 16);
    sink.stop_at(2, 5);
    source.send(0, in_beats);
    wait_held(40000);
    core_cycles(3000);
    pull(0, 1);
    out_cycles(10);
    sink.ready_hold = 0;
    release_pins(0, 1);
    wait_blocks(4, 20000, "after rst_out_n with the FIFO full");
    $display("rst_out_n with a beat held lost %0d words", sink.lost_words);
    if (sink.lost_words < 16 - 5)
      fail($sformatf("rst_out_n with a beat held lost only %0d words", sink.lost_words));

    // random stalls
    sink.ready_percent = 60;
    while (!(sink.assigned && sink.index >= 9 && sink.beat_count >= 7) && sink.last_index < out_beats / 16 - 1)
      @(posedge clk_out);
    pull_on_transfer(0, 1, 100);
    out_cycles(6);
    release_pins(0, 1);
    wait_blocks(out_beats / 16, 60000, "after rst_out_n with random stalls");
    $display("rst_out_n with random stalls lost %0d words", sink.lost_words);
    source.wait_done(1000, "reset_out");

    // idle, FIFO pointers away from zero: nothing may be sent again
    load_case("reset");
    reset_idle();
    sink.ready_percent = 100;
    sink.restart(0, 1);
    source.send(0, 5 * TILE_BEATS);
    wait_blocks(1, 20000, "one block before the idle rst_out_n");
    core_cycles(1000);
    pull(0, 1);
    out_cycles(8);
    release_pins(0, 1);
    start_count = sink.beats_taken;
    for (int i = 0; i < 4000; i++) begin
      @(posedge clk_out);
      if (m_axis_tvalid) begin
        fail("a block sent after rst_out_n with nothing pending");
        break;
      end
    end
    sink.restart(1, 2);
    source.send(5 * TILE_BEATS, TILE_BEATS);
    wait_blocks(2, 20000, "the block after the idle rst_out_n");
    if (sink.beats_taken - start_count != 16)
      fail("extra beats after the idle rst_out_n");
    core_cycles(1000);
  endtask

  // both resets, together and overlapping
  task automatic run_reset_both();
    load_case("reset");
    start_both();

    // together, with a beat held and a tile coming in
    sink.restart(0, 4);
    sink.stop_at(0, 5);
    source.send(0, in_beats);
    wait_held(20000);
    wait_in_packet(1, 8, 56, 0, 20000);
    pull(1, 1);
    core_cycles(12);
    sink.ready_hold = 0;
    source.send(0, in_beats);
    release_pins(1, 1);
    sink.restart(0, 4);
    wait_blocks(4, 40000, "after both resets together");
    source.wait_done(1000, "reset_both together");
    if (sink.completions != 0)
      fail("a block was completed although rst_out_n dropped it");

    // rst_core_n first, rst_out_n inside it
    reset_idle();
    sink.ready_percent = 70;
    sink.restart(0, 4);
    source.send(0, in_beats);
    wait_blocks(1, 20000, "before the overlapping resets");
    wait_in_packet(1, 10, 50, 0, 20000);
    pull_on_transfer(1, 0, 100);
    core_cycles(4);
    pull(0, 1);
    core_cycles(8);
    source.send(0, in_beats);
    release_pins(1, 0);
    sink.restart(0, 4);
    out_cycles(6);
    release_pins(0, 1);
    wait_blocks(4, 40000, "after rst_core_n around rst_out_n");
    source.wait_done(1000, "reset_both core first");

    // rst_out_n first, rst_core_n ends last
    reset_idle();
    source.gap_percent = 15;
    sink.restart(0, 4);
    source.send(0, in_beats);
    wait_blocks(1, 20000, "before the second overlap");
    wait_in_packet(1, 10, 50, 0, 20000);
    pull_on_transfer(0, 1, 100);
    out_cycles(3);
    pull_on_transfer(1, 0, 100);
    core_cycles(5);
    release_pins(0, 1);
    core_cycles(8);
    source.send(0, in_beats);
    release_pins(1, 0);
    sink.restart(0, 4);
    wait_blocks(4, 40000, "after rst_out_n then rst_core_n");
    source.wait_done(1000, "reset_both out first");
    core_cycles(1000);
  endtask

  // minimum length resets from the start and across one block's FIFO transfer
  localparam int READ_EDGES = 17;
  int write_first = 0;
  int write_last = 0;
  int stream_first = 0;
  int stream_last = 0;
  int stream_next = 0;
  int stream_check = -1;
  int points = 0;

  task automatic release_read(int offset);
    @(negedge clk_out);
    sink.ready_hold = 0;
    @(posedge clk_out);
    out_cycles(offset);
    #(out_period_ns / 4.0);
  endtask

  // six tiles from the default state: block 0 comes out whole, block 1 takes the reset
  task automatic stripe_point(bit out, bit read, int offset);
    int stripe;
    realtime tile_done;
    realtime target;
    stripe = 6 * TILE_BEATS;
    source.wait_done(20000, "sweep stripe");
    tile_done = source.last_accept_time;
    if (read)
      sink.stop_at(1, 0);
    if (!read) begin
      target = tile_done + real'(offset) * core_period_ns;
      while (now_ns() < target)
        @(posedge clk_core);
      #(core_period_ns / 4.0);
    end else begin
      wait_held(20000);
      target = tile_done + real'(write_last + 40) * core_period_ns;
      while (now_ns() < target)
        @(posedge clk_core);
      release_read(offset);
    end
    if (sink.completed < 1)
      fail($sformatf("no whole block before the sweep point at %0d", offset));
    pull(1, out);
    #(min_reset_ns);
    source.send(0, stripe);
    release_pins(1, out);
    sink.restart(0, 2);
    points++;
  endtask

  // rst_out_n alone keeps every tile, so the workload stream runs on: a reset on block k, block k + 1 whole
  task automatic new_pass();
    wait_blocks(out_beats / 16, 200000, "end of a sweep pass");
    source.wait_done(1000, "end of a sweep pass");
    sink.restart(0, out_beats / 16);
    source.clear_records();
    source.send(0, in_beats);
    stream_next = 0;
    stream_check = -1;
  endtask

  task automatic stream_point(bit read, int offset);
    int victim;
    longint start_cycle;
    realtime start;
    realtime target;
    forever begin
      victim = stream_next;
      if (victim + 3 >= out_beats / 16) begin
        new_pass();
        continue;
      end
      start_cycle = core_cycle;
      while (source.block_tiles <= victim || source.tile_start_time[source.block_tile[victim]] < 0.0) begin
        @(posedge clk_core);
        if (core_cycle - start_cycle > 200000)
          abort($sformatf("the tile of block %0d never started", victim));
      end
      start = source.tile_start_time[source.block_tile[victim]];
      target = start + real'(offset) * core_period_ns;
      if (sink.next_block <= victim && (read || target > now_ns() + core_period_ns))
        break;
      stream_next = victim + 1;
    end

    if (!read) begin
      while (now_ns() < target)
        @(posedge clk_core);
      #(core_period_ns / 4.0);
    end else begin
      sink.stop_at(victim, 0);
      wait_held(20000);
      target = start + real'(stream_last + 40) * core_period_ns;
      while (now_ns() < target)
        @(posedge clk_core);
      release_read(offset);
    end
    if (stream_check >= 0 && sink.last_index < stream_check)
      fail($sformatf("block %0d not whole after the reset before it", stream_check));
    pull(0, 1);
    #(min_reset_ns);
    release_pins(0, 1);
    stream_check = victim + (read ? 2 : 1);
    stream_next = stream_check + 1;
    points++;
  endtask

  task automatic run_reset_min();
    int stripe;
    int shown;
    int left;
    stripe = 6 * TILE_BEATS;
    load_case("reset");

    // from the start state: rst_core_n alone, then rst_out_n alone, then both
    #(min_reset_ns);
    release_pins(1, 0);
    core_cycles(20);
    pull(0, 1);
    #(min_reset_ns);
    release_pins(0, 1);
    core_cycles(20);
    pull(1, 1);
    #(min_reset_ns);
    sink.restart(0, 2);
    source.send(0, stripe);
    release_pins(1, 1);
    wait_blocks(2, 20000, "after the resets from the start");
    $display("first header taken on clk_core edge %0d after the reset", source.first_accept_edge);

    // block 1 is written in these clk_core cycles after the last beat of its stripe
    shown = int'((sink.first_shown[1] - source.last_accept_time) / core_period_ns);
    left = int'((sink.last_shown[1] - source.last_accept_time) / core_period_ns);
    write_first = shown - 12;
    write_last = left + 1;
    $display("stripe: block 1 shown %0d to %0d cycles after its last tile", shown, left);
    if (write_last - write_first > 400 || write_first < 0)
      abort("block write window out of range");

    // rst_core_n alone, then both together
    sink.restart(0, 2);
    source.send(0, stripe);
    for (int out = 0; out < 2; out++) begin
      for (int offset = write_first; offset <= write_last; offset++)
        stripe_point(out, 0, offset);
      for (int offset = 0; offset <= READ_EDGES; offset++)
        stripe_point(out, 1, offset);
    end
    wait_blocks(2, 20000, "after the last stripe point");
    source.wait_done(1000, "after the last stripe point");
    $display("%0d points with rst_core_n", points);

    // rst_out_n alone on the running workload stream
    load_case("workload");
    reset_idle();
    sink.restart(0, out_beats / 16);
    source.send(0, in_beats);
    wait_blocks(2, 100000, "first blocks of the workload stream");
    stream_first = 1 << 30;
    stream_last = 0;
    for (int block = 0; block < 2; block++) begin
      shown = int'((sink.first_shown[block] - source.tile_start_time[source.block_tile[block]]) / core_period_ns);
      left = int'((sink.last_shown[block] - source.tile_start_time[source.block_tile[block]]) / core_period_ns);
      if (shown - 12 < stream_first)
        stream_first = shown - 12;
      if (left + 1 > stream_last)
        stream_last = left + 1;
    end
    $display("stream: blocks shown %0d to %0d cycles after their tiles start", stream_first + 12, stream_last - 1);
    stream_next = 2;
    stream_check = -1;
    for (int offset = stream_first; offset <= stream_last; offset++)
      stream_point(0, offset);
    for (int offset = 0; offset <= READ_EDGES; offset++)
      stream_point(1, offset);
    wait_blocks(out_beats / 16, 200000, "end of the last sweep pass");
    source.wait_done(1000, "end of the last sweep pass");
    $display("%0d reset points in all; most words lost by one rst_out_n: %0d", points, sink.lost_words_most);
    core_cycles(1000);
  endtask

  // watchdog
  initial begin
    longint limit;
    int selected;
    void'($value$plusargs("test=%s", test));
    limit = test == "reset_min" ? 6000000 : 1000000;
    if ($value$plusargs("fault=%d", selected) && selected == 14)
      limit = 1000;
    #(real'(limit) * core_period_ns);
    abort($sformatf("watchdog after %0d clk_core cycles", limit));
  end

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    if ($value$plusargs("fault=%d", fault))
      $display("deliberate fault %0d", fault);
    source.withdraw = fault == 15;
    sink.fifo_words = fault == 8 ? 4 : 32;
    if (test == "reset_min") begin
      rst_out_n = 1'b1;
      run_reset_min();
    end else begin
      case (test)
        "workload": run_workload();
        "config": run_config();
        "backpressure": run_backpressure();
        "malformed": run_malformed();
        "width8": run_width8();
        "reset_core": run_reset_core();
        "reset_out": run_reset_out();
        "reset_both": run_reset_both();
        "saturation": run_saturation();
        "flatfield": run_flatfield();
        "drain": run_drain();
        default: abort($sformatf("unknown test %s", test));
      endcase
    end
    conclude();
  end

endmodule
