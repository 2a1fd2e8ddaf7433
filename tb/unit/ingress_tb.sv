`timescale 1ps / 1ps

module ingress_tb;

  localparam int WINDOW_COUNT = 8;
  localparam int TIMEOUT_CYCLES = 400000;

  localparam int TYPE_TILE = 1;
  localparam int TYPE_OTF = 2;
  localparam int TYPE_ZONE = 3;
  localparam int TYPE_WINDOW = 4;
  localparam int TYPE_NOISE = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always begin
    #471;
    clk = 1'b1;
    #472;
    clk = 1'b0;
  end

  logic [63:0]  s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tready;
  logic         status_error;
  logic         tile_allowed = 1'b1;
  logic         window_idle = 1'b1;
  logic         filter_idle = 1'b1;
  logic         pixel_valid;
  logic [11:0]  pixel_data;
  logic         pixel_take = 1'b0;
  logic         tile_start;
  logic [6:0]   tile_tx;
  logic [15:0]  tile_ty;
  logic [3:0]   tile_zone;
  logic         tile_bypass;
  logic         otf_write_valid;
  logic         otf_write_ready = 1'b0;
  logic [3:0]   otf_write_zone;
  logic [7:0]   otf_write_bin;
  logic [15:0]  otf_write_re;
  logic [15:0]  otf_write_im;
  logic         table_write_valid;
  logic [2:0]   table_write_type;
  logic [63:0]  table_write_data;
  logic         table_write_commit;
  logic         tables_busy;
  logic [6:0]   zone_tx;
  logic [3:0]   zone_entry;
  logic [3:0]   gamma_index = '0;
  logic [15:0]  gamma;
  logic [255:0] window_coefficients;
  logic [511:0] window_spectrum;

  decon_ingress u_ingress (
    .clk(clk),
    .rst_n(rst_n),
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
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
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

  int errors = 0;
  int cycle = 0;
  string section = "start";

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps [%s]: %s", $time, section, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > TIMEOUT_CYCLES) begin
      fail("watchdog");
      $display("FAIL");
      $finish;
    end
  end

  // expected spectra from the python model
  logic [31:0] spectrum_file [WINDOW_COUNT * 32];

  initial begin
    string path;
    if (!$value$plusargs("spectrum=%s", path))
      path = "build/unit_ingress/spectrum.hex";
    $readmemh(path, spectrum_file);
  end

  // reference state that the tests keep from the specification
  logic [3:0]  model_zone [65];
  bit          model_otf_valid [12];
  logic [15:0] model_window [16];
  logic [15:0] model_noise [16];

  task automatic model_reset();
    for (int entry = 0; entry < 65; entry++)
      model_zone[entry] = 4'd15;
    for (int zone = 0; zone < 12; zone++)
      model_otf_valid[zone] = 1'b0;
    for (int n = 0; n < 16; n++)
      model_window[n] = 16'(spectrum_file[n]);
    for (int n = 0; n < 16; n++)
      model_noise[n] = '0;
  endtask

  function automatic int model_zone_of(input int tx);
    return int'(model_zone[tx]);
  endfunction

  function automatic bit model_bypass_of(input int tx);
    int zone;
    zone = int'(model_zone[tx]);
    return zone >= 12 || !model_otf_valid[zone];
  endfunction

  // dma model
  // A beat is held on the port from its first cycle of tvalid to its transfer,
  // as the stream protocol requires.
  typedef struct packed {
    logic [63:0] data;
    logic        last;
  } beat_t;

  beat_t dma_queue [$];
  int    dma_gap_percent = 0;
  bit    dma_taken = 1'b0;
  int    transfers = 0;
  bit    dma_hold_in_reset = 1'b0;

  always @(negedge clk) begin
    if (dma_taken) begin
      void'(dma_queue.pop_front());
      dma_taken = 1'b0;
      s_axis_tvalid = 1'b0;
    end
    if (!s_axis_tvalid && dma_queue.size() != 0 && $urandom_range(0, 99) >= dma_gap_percent) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = dma_queue[0].data;
      s_axis_tlast = dma_queue[0].last;
    end
  end

  // the master must not change a presented beat
  logic [64:0] presented;
  bit          presented_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n && presented_valid && !s_axis_tvalid)
      fail("dma model dropped tvalid before the transfer");
    if (s_axis_tvalid && s_axis_tready) begin
      dma_taken = 1'b1;
      transfers++;
      presented_valid = 1'b0;
    end else begin
      presented_valid = s_axis_tvalid && rst_n;
      presented = {s_axis_tlast, s_axis_tdata};
    end
  end

  function automatic void push_beat(input logic [63:0] data, input bit last);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    dma_queue.push_back(beat);
  endfunction

  function automatic logic [63:0] header(input int packet_type, input int lane1, input int lane2);
    return {16'hDEC0, 16'(lane2), 16'(lane1), 16'(packet_type)};
  endfunction

  // reset and ready monitor
  // No transfer may happen on an edge at which the synchronized reset is low,
  // which includes the first edge of a reset.
  always @(posedge clk) begin
    if (!rst_n && s_axis_tready)
      fail("s_axis_tready is 1 while rst_n is low");
  end

  // control model
  int  take_percent = 100;
  bit  take_enable = 1'b1;

  always @(negedge clk)
    pixel_take = rst_n && take_enable && pixel_valid && $urandom_range(0, 99) < take_percent;

  // tile scoreboard
  class Tile;
    int          tx;
    int          ty;
    int          zone;
    bit          bypass;
    logic [11:0] pixels [256];
  endclass

  Tile expected_tiles [$];
  Tile current_tile;
  int  pixels_taken = 256;
  int  tiles_done = 0;
  int  tiles_finished = 0;
  int  tile_start_cycles [$];
  logic [11:0] pad_value = 12'd0;

  always @(posedge clk) begin
    if (rst_n && tile_start && pixels_taken != 256)
      fail($sformatf("tile_start while the current tile has %0d pixels taken", pixels_taken));
    if (rst_n && pixel_take && pixel_valid) begin
      if (tile_start) begin
        if (expected_tiles.size() == 0) begin
          fail("unexpected tile");
          current_tile = new;
        end else begin
          current_tile = expected_tiles.pop_front();
        end
        pixels_taken = 0;
        tile_start_cycles.push_back(cycle);
      end
      if (current_tile == null) begin
        fail("pixel taken with no tile");
      end else begin
        if (int'(tile_tx) != current_tile.tx || int'(tile_ty) != current_tile.ty)
          fail($sformatf("tile position %0d,%0d, expected %0d,%0d", tile_tx, tile_ty, current_tile.tx, current_tile.ty));
        if (int'(tile_zone) != current_tile.zone || tile_bypass != current_tile.bypass)
          fail($sformatf("tile %0d,%0d zone %0d bypass %0d, expected %0d %0d", current_tile.tx, current_tile.ty,
                         tile_zone, tile_bypass, current_tile.zone, current_tile.bypass));
        if (pixel_data !== current_tile.pixels[pixels_taken])
          fail($sformatf("tile %0d,%0d pixel %0d is %h, expected %h", current_tile.tx, current_tile.ty, pixels_taken,
                         pixel_data, current_tile.pixels[pixels_taken]));
        pixels_taken++;
        if (pixels_taken == 256) begin
          tiles_done++;
          tiles_finished++;
        end
      end
    end
  end

  // pixel buffer never holds more than two beats
  always @(posedge clk) begin
    if (rst_n && u_ingress.buffer_count > 2'd2)
      fail("pixel buffer overflow");
  end

  // otf responder and scoreboard
  typedef struct packed {
    logic [3:0]  zone;
    logic [7:0]  bin;
    logic [15:0] re;
    logic [15:0] im;
  } otf_write_t;

  otf_write_t expected_writes [$];
  int         ready_percent = 40;
  otf_write_t held_write;
  bit         write_waiting = 1'b0;
  int         writes_done = 0;

  always @(negedge clk)
    otf_write_ready = rst_n && $urandom_range(0, 99) < ready_percent;

  always @(posedge clk) begin
    otf_write_t seen;
    seen = {otf_write_zone, otf_write_bin, otf_write_re, otf_write_im};
    if (rst_n && write_waiting && (!otf_write_valid || seen != held_write))
      fail("otf write changed before its handshake");
    write_waiting = 1'b0;
    if (rst_n && otf_write_valid && otf_write_ready) begin
      writes_done++;
      if (expected_writes.size() == 0)
        fail($sformatf("unexpected otf write zone %0d bin %0d", otf_write_zone, otf_write_bin));
      else if (seen != expected_writes[0])
        fail($sformatf("otf write zone %0d bin %0d re %h im %h, expected bin %0d re %h im %h", otf_write_zone,
                       otf_write_bin, otf_write_re, otf_write_im, expected_writes[0].bin, expected_writes[0].re,
                       expected_writes[0].im));
      if (expected_writes.size() != 0)
        void'(expected_writes.pop_front());
    end else if (rst_n && otf_write_valid) begin
      write_waiting = 1'b1;
      held_write = seen;
    end
  end

  // ordering monitor
  // A header of a table packet may only be taken when every earlier tile has
  // left ingress and the idle inputs that its table needs are 1.
  int headers_taken = 0;
  int tiles_accepted = 0;

  function automatic bit tiles_outstanding();
    return tiles_accepted != tiles_finished;
  endfunction

  always @(posedge clk) begin
    logic [63:0] data;
    int          kind;
    data = s_axis_tdata;
    kind = int'(data[3:0]);
    if (rst_n && s_axis_tvalid && s_axis_tready && u_ingress.mode == 0 && data[63:48] == 16'hDEC0 && !s_axis_tlast) begin
      headers_taken++;
      if (kind == TYPE_TILE && data[31:16] <= 64)
        tiles_accepted++;
      if (kind == TYPE_TILE && data[31:16] <= 64 && (!tile_allowed || tables_busy))
        fail("tile header taken while tile_allowed is 0 or the tables are busy");
      if ((kind == TYPE_TILE || kind == TYPE_OTF) && otf_write_valid)
        fail("header taken while an otf write is pending");
      if (kind == TYPE_OTF && data[19:16] < 12 && (!filter_idle || tiles_outstanding()))
        fail("otf header taken before earlier tiles passed the filter");
      if (kind == TYPE_WINDOW && (!filter_idle || !window_idle || tiles_outstanding() || tables_busy))
        fail("window header taken before earlier tiles passed the window and filter");
      if (kind == TYPE_NOISE && (!filter_idle || tiles_outstanding()))
        fail("noise header taken before earlier tiles passed the filter");
    end
  end

  // packet builders
  function automatic Tile send_tile(input int tx, input int ty, input int beats);
    Tile tile;
    tile = new;
    tile.tx = tx;
    tile.ty = ty;
    tile.zone = tx <= 64 ? model_zone_of(tx) : 15;
    tile.bypass = tx <= 64 ? model_bypass_of(tx) : 1'b1;
    for (int index = 0; index < 256; index++)
      tile.pixels[index] = pad_value;
    push_beat(header(TYPE_TILE, tx, ty), beats == 0);
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] data;
      for (int lane = 0; lane < 4; lane++) begin
        logic [11:0] pixel;
        pixel = 12'($urandom);
        data[16*lane +: 16] = {4'h0, pixel};
        if (beat < 64)
          tile.pixels[4*beat + lane] = pixel;
      end
      push_beat(data, beat == beats - 1);
    end
    return tile;
  endfunction

  task automatic send_good_tile(input int tx, input int ty);
    Tile tile;
    tile = send_tile(tx, ty, 64);
    expected_tiles.push_back(tile);
  endtask

  task automatic send_otf(input int zone, input int beats, input bit expect_writes);
    push_beat(header(TYPE_OTF, zone, 0), beats == 0);
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      push_beat(data, beat == beats - 1);
      if (expect_writes && beat < 128) begin
        expected_writes.push_back({4'(zone), 8'(2 * beat), data[15:0], data[31:16]});
        expected_writes.push_back({4'(zone), 8'(2 * beat + 1), data[47:32], data[63:48]});
      end
    end
  endtask

  task automatic send_table(input int packet_type, input int beats, input logic [15:0] entries [68]);
    push_beat(header(packet_type, 0, 0), beats == 0);
    for (int beat = 0; beat < beats; beat++) begin
      logic [63:0] data;
      for (int lane = 0; lane < 4; lane++)
        data[16*lane +: 16] = entries[(4*beat + lane) % 68];
      push_beat(data, beat == beats - 1);
    end
  endtask

  // waiting
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic drain(input int limit = 20000);
    int waited;
    waited = 0;
    while ((dma_queue.size() != 0 || s_axis_tvalid || expected_tiles.size() != 0 || pixels_taken != 256
            || expected_writes.size() != 0 || otf_write_valid || tables_busy || u_ingress.mode != 0) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("drain timed out: queue %0d, tiles %0d, pixels %0d, writes %0d, mode %0d", dma_queue.size(),
                     expected_tiles.size(), pixels_taken, expected_writes.size(), u_ingress.mode));
    cycles(4);
  endtask

  task automatic reset_dut(input int length = 8);
    @(negedge clk);
    rst_n = 1'b0;
    if (!dma_hold_in_reset) begin
      dma_queue.delete();
      s_axis_tvalid = 1'b0;
      dma_taken = 1'b0;
    end
    scoreboard_reset();
    cycles(length);
    rst_n = 1'b1;
  endtask

  task automatic start_section(input string name);
    section = name;
    $display("section %s", name);
  endtask

  task automatic expect_error(input bit value);
    if (status_error !== value)
      fail($sformatf("status_error is %b, expected %b", status_error, value));
  endtask

  // table checks
  task automatic check_tables();
    for (int n = 0; n < 16; n++) begin
      if (window_coefficients[16*n +: 16] !== model_window[n])
        fail($sformatf("w[%0d] is %0d, expected %0d", n, window_coefficients[16*n +: 16], model_window[n]));
    end
    for (int index = 0; index < 16; index++) begin
      gamma_index = 4'(index);
      #1;
      if (gamma !== model_noise[index])
        fail($sformatf("gamma %0d is %h, expected %h", index, gamma, model_noise[index]));
    end
    for (int entry = 0; entry < 65; entry++) begin
      if (u_tables.zone_table[4*entry +: 4] !== model_zone[entry])
        fail($sformatf("zone entry %0d is %0d, expected %0d", entry, u_tables.zone_table[4*entry +: 4], model_zone[entry]));
    end
    for (int zone = 0; zone < 12; zone++) begin
      if (u_ingress.otf_valid[zone] !== model_otf_valid[zone])
        fail($sformatf("otf %0d valid is %b, expected %b", zone, u_ingress.otf_valid[zone], model_otf_valid[zone]));
    end
  endtask

  task automatic check_spectrum(input int window_number);
    for (int k = 0; k < 16; k++) begin
      logic [31:0] expected;
      expected = spectrum_file[32 * window_number + 16 + k];
`ifdef BAD_SPECTRUM
      if (window_number == 2 && k == 3)
        expected[15:0] = expected[15:0] + 16'd1;
`endif
      if (window_spectrum[32*k +: 32] !== expected)
        fail($sformatf("window %0d W[%0d] is re %0d im %0d, expected re %0d im %0d", window_number, k,
                       $signed(window_spectrum[32*k +: 16]), $signed(window_spectrum[32*k + 16 +: 16]),
                       $signed(expected[15:0]), $signed(expected[31:16])));
    end
  endtask

  task automatic random_entries(output logic [15:0] entries [68], input int bits);
    for (int index = 0; index < 68; index++)
      entries[index] = bits == 4 ? 16'($urandom_range(0, 15)) : 16'($urandom);
  endtask

  task automatic wait_for(input string what, input int limit, ref logic signal);
    int waited;
    waited = 0;
    while (!signal && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!signal)
      fail($sformatf("timed out waiting for %s", what));
  endtask

  // sections
  task automatic test_defaults();
    start_section("defaults");
    reset_dut();
    cycles(2);
    expect_error(1'b0);
    if (tables_busy)
      fail("tables busy after reset");
    check_tables();
    check_spectrum(0);
  endtask

  task automatic test_tiles();
    int start_count;
    start_section("tiles back to back");
    reset_dut();
    dma_gap_percent = 0;
    take_percent = 100;
    for (int tile = 0; tile < 6; tile++)
      send_good_tile(tile, 3);
    drain();
    expect_error(1'b0);
    if (tiles_done < 6)
      fail("tiles missing");
    start_count = tile_start_cycles.size();
    for (int index = 1; index < start_count; index++) begin
      if (tile_start_cycles[index] - tile_start_cycles[index - 1] != 256)
        fail($sformatf("tile %0d started %0d cycles after the previous one", index,
                       tile_start_cycles[index] - tile_start_cycles[index - 1]));
    end

    start_section("tiles with gaps");
    dma_gap_percent = 40;
    take_percent = 60;
    for (int tile = 0; tile < 6; tile++)
      send_good_tile($urandom_range(0, 64), $urandom_range(0, 65535));
    send_good_tile(64, 65535);
    send_good_tile(0, 0);
    drain();
    expect_error(1'b0);
    dma_gap_percent = 0;
    take_percent = 100;

    start_section("tile waits for tile_allowed");
    tile_allowed = 1'b0;
    start_count = transfers;
    send_good_tile(5, 5);
    cycles(60);
    if (transfers != start_count)
      fail("tile header taken while tile_allowed is 0");
    tile_allowed = 1'b1;
    drain();
    expect_error(1'b0);
  endtask

  task automatic test_zone_table();
    logic [15:0] entries [68];
    int          start_count;
    start_section("zone table");
    reset_dut();
    random_entries(entries, 4);
    entries[0] = 16'd12;
    entries[1] = 16'd3;
    entries[64] = 16'd11;
    // the zone table needs no idle input
    tile_allowed = 1'b0;
    window_idle = 1'b0;
    filter_idle = 1'b0;
    start_count = transfers;
    send_table(TYPE_ZONE, 17, entries);
    cycles(80);
    if (transfers != start_count + 18)
      fail("zone table packet waited");
    tile_allowed = 1'b1;
    window_idle = 1'b1;
    filter_idle = 1'b1;
    drain();
    for (int entry = 0; entry < 65; entry++)
      model_zone[entry] = entries[entry][3:0];
    check_tables();
    for (int tx = 0; tx < 65; tx += 7)
      send_good_tile(tx, 1);
    send_good_tile(64, 2);
    send_good_tile(1, 2);
    drain();
    expect_error(1'b0);
  endtask

  task automatic test_otf();
    logic [15:0] entries [68];
    int          start_count;
    start_section("otf");
    reset_dut();
    for (int index = 0; index < 68; index++)
      entries[index] = 16'(index % 16);
    send_table(TYPE_ZONE, 17, entries);
    drain();
    for (int entry = 0; entry < 65; entry++)
      model_zone[entry] = entries[entry][3:0];

    // tile ahead of the otf: the header waits for its pixels and filter_idle
    filter_idle = 1'b0;
    take_enable = 1'b0;
    send_good_tile(5, 0);
    send_otf(5, 128, 1'b1);
    cycles(40);
    start_count = headers_taken;
    filter_idle = 1'b1;
    cycles(40);
    if (headers_taken != start_count)
      fail("otf header taken while a tile waits in ingress");
    filter_idle = 1'b0;
    take_enable = 1'b1;
    cycles(400);
    if (headers_taken != start_count)
      fail("otf header taken while filter_idle is 0");
    filter_idle = 1'b1;
    drain();
    model_otf_valid[5] = 1'b1;
    check_tables();

    ready_percent = 100;
    send_otf(11, 128, 1'b1);
    ready_percent = 15;
    send_otf(0, 128, 1'b1);
    drain();
    ready_percent = 40;
    model_otf_valid[11] = 1'b1;
    model_otf_valid[0] = 1'b1;
    check_tables();
    for (int tx = 0; tx < 20; tx++)
      send_good_tile(tx, 4);
    drain();
    expect_error(1'b0);
  endtask

  task automatic test_window();
    logic [15:0] entries [68];
    int          start_count;
    int          busy_cycles;
    start_section("window");
    reset_dut();
    for (int window_number = 0; window_number < WINDOW_COUNT; window_number++) begin
      for (int n = 0; n < 68; n++)
        entries[n] = 16'(spectrum_file[32 * window_number + n % 16]);
      window_idle = 1'b0;
      start_count = transfers;
      send_table(TYPE_WINDOW, 4, entries);
      cycles(30);
      if (transfers != start_count)
        fail("window header taken while window_idle is 0");
      window_idle = 1'b1;
      filter_idle = 1'b0;
      cycles(30);
      if (transfers != start_count)
        fail("window header taken while filter_idle is 0");
      filter_idle = 1'b1;
      // a tile behind the window waits for the spectrum
      send_good_tile(window_number, 9);
      busy_cycles = 0;
      wait_for("tables busy", 200, tables_busy);
      while (tables_busy) begin
        @(negedge clk);
        busy_cycles++;
        if (pixels_taken != 256 || tile_start)
          fail("tile started while the spectrum is computed");
      end
      if (busy_cycles < 2048)
        fail($sformatf("spectrum computed in %0d cycles", busy_cycles));
      drain();
      for (int n = 0; n < 16; n++)
        model_window[n] = entries[n];
      check_tables();
      check_spectrum(window_number);
    end
    expect_error(1'b0);
    $display("spectrum busy for %0d cycles", busy_cycles);

    start_section("window behind a tile");
    take_percent = 25;
    send_good_tile(1, 1);
    for (int n = 0; n < 68; n++)
      entries[n] = 16'(spectrum_file[n % 16]);
    send_table(TYPE_WINDOW, 4, entries);
    send_good_tile(2, 1);
    drain();
    take_percent = 100;
    for (int n = 0; n < 16; n++)
      model_window[n] = entries[n];
    check_tables();
    check_spectrum(0);
    expect_error(1'b0);
  endtask

  task automatic test_noise();
    logic [15:0] entries [68];
    int          start_count;
    start_section("noise table");
    reset_dut();
    random_entries(entries, 16);
    filter_idle = 1'b0;
    start_count = transfers;
    send_table(TYPE_NOISE, 4, entries);
    cycles(60);
    if (transfers != start_count)
      fail("noise header taken while filter_idle is 0");
    filter_idle = 1'b1;
    drain();
    for (int n = 0; n < 16; n++)
      model_noise[n] = entries[n];
    check_tables();
    expect_error(1'b0);
    // tile, then noise table, then tile: the table waits for the first tile
    take_percent = 30;
    send_good_tile(2, 2);
    random_entries(entries, 16);
    send_table(TYPE_NOISE, 4, entries);
    send_good_tile(3, 2);
    drain();
    take_percent = 100;
    for (int n = 0; n < 16; n++)
      model_noise[n] = entries[n];
    check_tables();
    expect_error(1'b0);
  endtask

  task automatic test_no_header();
    start_section("no header where one is due");
    reset_dut();
    expect_error(1'b0);
    push_beat(64'h0123_0456_0789_0abc, 1'b0);
    push_beat(header(TYPE_TILE, 1, 1), 1'b0);
    push_beat(64'h0, 1'b1);
    push_beat(64'h0fff, 1'b1);
    send_good_tile(7, 7);
    drain();
    expect_error(1'b1);
    check_tables();
  endtask

  task automatic test_bad_headers();
    int types [5] = '{0, 6, 7, 15, 8};
    foreach (types[index]) begin
      start_section($sformatf("unknown type %0d", types[index]));
      reset_dut();
      push_beat(header(types[index], 1, 1), 1'b0);
      push_beat(header(TYPE_TILE, 1, 1), 1'b0);
      push_beat(64'h1, 1'b1);
      send_good_tile(8, 1);
      drain();
      expect_error(1'b1);
      check_tables();
    end

    start_section("tile column above 64");
    reset_dut();
    void'(send_tile(65, 1, 64));
    void'(send_tile(16'hffff, 1, 3));
    send_good_tile(64, 1);
    drain();
    expect_error(1'b1);

    start_section("header with tlast");
    reset_dut();
    send_otf(3, 128, 1'b1);
    drain();
    model_otf_valid[3] = 1'b1;
    expect_error(1'b0);
    push_beat(header(TYPE_OTF, 3, 0), 1'b1);
    push_beat(header(TYPE_TILE, 3, 0), 1'b1);
    push_beat(header(TYPE_WINDOW, 0, 0), 1'b1);
    send_good_tile(3, 1);
    drain();
    expect_error(1'b1);
    check_tables();

    start_section("otf zone above 11");
    reset_dut();
    send_otf(12, 128, 1'b0);
    send_otf(15, 3, 1'b0);
    send_good_tile(2, 1);
    drain();
    expect_error(1'b1);
    check_tables();
  endtask

  task automatic test_tile_lengths();
    Tile tile;
    start_section("short tile");
    reset_dut();
`ifdef BAD_PADDING
    pad_value = 12'd1;
`endif
    tile = send_tile(4, 4, 40);
    expected_tiles.push_back(tile);
    tile = send_tile(5, 4, 1);
    expected_tiles.push_back(tile);
    tile = send_tile(6, 4, 63);
    expected_tiles.push_back(tile);
    pad_value = 12'd0;
    send_good_tile(7, 4);
    drain();
    expect_error(1'b1);

    start_section("long tile");
    reset_dut();
    tile = send_tile(9, 4, 70);
    expected_tiles.push_back(tile);
    tile = send_tile(10, 4, 65);
    expected_tiles.push_back(tile);
    send_good_tile(11, 4);
    drain();
    expect_error(1'b1);
  endtask

  task automatic test_otf_lengths();
    logic [15:0] entries [68];
    start_section("short otf");
    reset_dut();
    for (int index = 0; index < 68; index++)
      entries[index] = 16'(index % 12);
    send_table(TYPE_ZONE, 17, entries);
    for (int entry = 0; entry < 65; entry++)
      model_zone[entry] = entries[entry][3:0];
    send_otf(1, 128, 1'b1);
    send_otf(2, 128, 1'b1);
    drain();
    model_otf_valid[1] = 1'b1;
    model_otf_valid[2] = 1'b1;
    expect_error(1'b0);
    send_otf(1, 100, 1'b1);
    drain();
    model_otf_valid[1] = 1'b0;
    expect_error(1'b1);
    check_tables();
    send_good_tile(1, 0);
    send_good_tile(2, 0);
    drain();

    start_section("long otf");
    reset_dut();
    send_table(TYPE_ZONE, 17, entries);
    send_otf(2, 128, 1'b1);
    drain();
    model_otf_valid[2] = 1'b1;
    for (int entry = 0; entry < 65; entry++)
      model_zone[entry] = entries[entry][3:0];
    expect_error(1'b0);
    send_otf(2, 130, 1'b1);
    model_otf_valid[2] = 1'b0;
    send_good_tile(2, 0);
    drain();
    expect_error(1'b1);
    check_tables();

    start_section("otf of 127 beats then a complete one");
    reset_dut();
    send_table(TYPE_ZONE, 17, entries);
    send_otf(2, 127, 1'b1);
    send_otf(2, 128, 1'b1);
    drain();
    for (int entry = 0; entry < 65; entry++)
      model_zone[entry] = entries[entry][3:0];
    model_otf_valid[2] = 1'b1;
    expect_error(1'b1);
    check_tables();
    send_good_tile(2, 1);
    drain();
  endtask

  task automatic test_table_lengths();
    logic [15:0] entries [68];
    for (int kind = TYPE_ZONE; kind <= TYPE_NOISE; kind++) begin
      int good;
      int lengths [4];
      good = kind == TYPE_ZONE ? 17 : 4;
      lengths = '{good - 1, good + 1, 1, good + 5};
      foreach (lengths[index]) begin
        start_section($sformatf("table type %0d with %0d beats", kind, lengths[index]));
        reset_dut();
        random_entries(entries, kind == TYPE_ZONE ? 4 : 16);
        send_table(kind, lengths[index], entries);
        send_good_tile(1, 1);
        drain();
        expect_error(1'b1);
        check_tables();
        check_spectrum(0);
      end
    end
  endtask

  task automatic scoreboard_reset();
    tiles_accepted = 0;
    tiles_finished = 0;
    expected_tiles.delete();
    expected_writes.delete();
    current_tile = null;
    pixels_taken = 256;
    tile_start_cycles.delete();
    model_reset();
  endtask

  task automatic test_resets();
    int start_count;
    start_section("ready in the first edge of reset");
    reset_dut();
    dma_gap_percent = 0;
    take_percent = 100;
    send_good_tile(1, 1);
    cycles(20);
    while (!(s_axis_tready && s_axis_tvalid))
      @(negedge clk);
    // rst_n falls while a beat is presented and the ready register is set,
    // and the master keeps presenting the rest of its packet
`ifdef BAD_READY_IN_RESET
    // bad variant: s_axis_tready without its reset gate
    force u_ingress.s_axis_tready = u_ingress.stream_ready;
`endif
    rst_n = 1'b0;
    scoreboard_reset();
    start_count = transfers;
    cycles(8);
    if (transfers != start_count)
      fail($sformatf("%0d beats taken during reset", transfers - start_count));
    rst_n = 1'b1;

    start_section("reset in mid-tile, no restart");
    // the rest of the interrupted tile is discarded up to its tlast
    cycles(2);
    expect_error(1'b0);
    send_good_tile(2, 1);
    drain();
    expect_error(1'b1);

    start_section("reset in mid-tile, restart with a header");
    reset_dut();
    take_percent = 20;
    send_good_tile(3, 1);
    send_good_tile(4, 1);
    cycles(300);
    reset_dut(8);
    take_percent = 100;
    send_good_tile(5, 1);
    drain();
    expect_error(1'b0);

    start_section("reset in mid-otf");
    reset_dut();
    send_otf(4, 128, 1'b1);
    cycles(200);
    reset_dut(8);
    send_otf(4, 128, 1'b1);
    drain();
    model_otf_valid[4] = 1'b1;
    check_tables();
    expect_error(1'b0);

    start_section("header presented during reset");
    @(negedge clk);
    rst_n = 1'b0;
    scoreboard_reset();
    send_good_tile(6, 2);
    cycles(8);
    rst_n = 1'b1;
    wait_for("ready", 20, s_axis_tready);
    drain();
    expect_error(1'b0);

    start_section("header in the first cycle after reset");
    @(negedge clk);
    rst_n = 1'b0;
    scoreboard_reset();
    cycles(8);
    rst_n = 1'b1;
    send_good_tile(7, 2);
    drain();
    expect_error(1'b0);
    check_tables();
  endtask

  initial begin
    model_reset();
    repeat (2) @(negedge clk);
    model_reset();
    test_defaults();
    test_tiles();
    test_zone_table();
    test_otf();
    test_window();
    test_noise();
    test_no_header();
    test_bad_headers();
    test_tile_lengths();
    test_otf_lengths();
    test_table_lengths();
    test_resets();
    $display("%0d cycles, %0d transfers, %0d tiles, %0d otf writes", cycle, transfers, tiles_done, writes_done);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
