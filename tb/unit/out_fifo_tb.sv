`timescale 1ps / 1ps

module out_fifo_tb;

  localparam int CORE_PERIOD = 943;
  localparam int OUT_PERIOD = 1667;
  localparam int BLOCK_BEATS = 16;
  localparam int MAX_BLOCKS = 1 << 14;

  // Minimum raw reset: three clk_out periods for the far pointer to clear and
  // one clk_core period for its crossing (5,944 ps), rounded up to clk_core cycles.
`ifdef BAD_SHORT_RESET
  localparam int RESET_LENGTH = 2 * CORE_PERIOD;
`else
  localparam int RESET_LENGTH = 7 * CORE_PERIOD;
`endif

  logic clk_core = 1'b0;
  logic clk_out = 1'b0;
  logic rst_core_pin = 1'b0;
  logic rst_out_pin = 1'b0;

  logic        rst_core_n;
  logic        rst_out_n;
  logic        rst_core_in_out_n;
  logic        rst_out_in_core_n;
  logic        rst_core_in_out_raw;
  logic        write_valid;
  logic [63:0] write_data;
  logic        write_last;
  logic        has_room;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  int unsigned seed = 1;
  int          errors = 0;
  bit          checks_on = 1'b0;

  // clocks, with a random phase between them
  int out_phase;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    out_phase = $urandom_range(1, OUT_PERIOD - 1);
  end

  always begin
    #471;
    clk_core = 1'b1;
    #472;
    clk_core = 1'b0;
  end

  initial begin
    #1;
    #(out_phase);
    forever begin
      #833;
      clk_out = 1'b1;
      #834;
      clk_out = 1'b0;
    end
  end

  // reset synchronizers as the top level places them
  decon_reset_sync u_rst_sync_core (
    .clk(clk_core),
    .rst_n_async(rst_core_pin),
    .test_mode(1'b0),
    .rst_n_sync(rst_core_n)
  );

  decon_reset_sync u_rst_sync_out (
    .clk(clk_out),
    .rst_n_async(rst_out_pin),
    .test_mode(1'b0),
    .rst_n_sync(rst_out_n)
  );

  decon_reset_sync u_rst_sync_core_to_out (
    .clk(clk_out),
    .rst_n_async(rst_core_pin),
    .test_mode(1'b0),
    .rst_n_sync(rst_core_in_out_raw)
  );

  decon_reset_sync u_rst_sync_out_to_core (
    .clk(clk_core),
    .rst_n_async(rst_out_pin),
    .test_mode(1'b0),
    .rst_n_sync(rst_out_in_core_n)
  );

  // bad variant: the read side never learns of a core reset
`ifdef BAD_NO_CORE_RESET_IN_OUT
  assign rst_core_in_out_n = 1'b1;
`else
  assign rst_core_in_out_n = rst_core_in_out_raw;
`endif

  decon_out_fifo dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_out_in_core_n(rst_out_in_core_n),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_last(write_last),
    .has_room(has_room),
    .clk_out(clk_out),
    .rst_out_n(rst_out_n),
    .rst_core_in_out_n(rst_core_in_out_n),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready)
  );

  function automatic logic [63:0] beat_word(input int block, input int beat);
    logic [23:0] check;
    check = 24'(block * 40503 + beat * 977 + 12345);
    return {32'(block), 8'(beat), check};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // reset bookkeeping: every raw pin edge starts a new epoch
  int reset_edges = 0;
  int core_resets = 0;
  int out_resets = 0;

  task automatic pulse_core(input int delay, input int length);
    #(delay);
    rst_core_pin = 1'b0;
    reset_edges++;
    core_resets++;
    #(length);
    rst_core_pin = 1'b1;
    reset_edges++;
  endtask

  task automatic pulse_out(input int delay, input int length);
    #(delay);
    rst_out_pin = 1'b0;
    reset_edges++;
    out_resets++;
    #(length);
    rst_out_pin = 1'b1;
    reset_edges++;
  endtask

  // block writer, holding off for one cycle after each block as the room flag lags
  bit traffic_on = 1'b0;
  int max_gap = 6;
  bit writing = 1'b0;
  int write_beat = 0;
  int write_gap = 0;
  int write_block = 0;
  int next_block = 1;
  int block_epoch [MAX_BLOCKS];
  int block_cycles = 0;

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      writing <= 1'b0;
      write_valid <= 1'b0;
      write_last <= 1'b0;
      write_data <= '0;
    end else begin
      write_valid <= 1'b0;
      write_last <= 1'b0;
`ifdef BAD_IGNORE_ROOM
      if (!writing && traffic_on && !write_valid) begin
`else
      if (!writing && traffic_on && has_room && !write_valid) begin
`endif
        writing <= 1'b1;
        write_block <= next_block;
        write_beat <= 0;
        write_gap <= $urandom_range(0, max_gap);
        block_cycles <= 0;
        block_epoch[next_block] = (rst_core_pin && rst_out_pin) ? reset_edges : -1;
        next_block <= next_block + 1;
      end else if (writing) begin
        block_cycles <= block_cycles + 1;
        if (write_gap != 0) begin
          write_gap <= write_gap - 1;
        end else begin
          write_valid <= 1'b1;
          write_data <= beat_word(write_block, write_beat);
          write_last <= write_beat == BLOCK_BEATS - 1;
          write_beat <= write_beat + 1;
          write_gap <= $urandom_range(0, max_gap);
          if (write_beat == BLOCK_BEATS - 1)
            writing <= 1'b0;
        end
      end
    end
  end

  // core side checks
  int       room_withheld = 0;
  int       blocks_dropped = 0;
  bit       drop_seen = 1'b0;
  bit       clear_core_seen = 1'b0;
  bit [5:0] write_gray_seen = '0;

  always @(posedge clk_core) begin
    if (checks_on) begin
      if ($countones(dut.write_pointer_gray ^ write_gray_seen) > 1 && !clear_core_seen)
        fail("write pointer changed in more than one bit");
      if (dut.write_accept && 6'(dut.write_pointer - dut.read_pointer) >= 6'd32)
        fail("write into a full array");
      if ($isunknown(has_room))
        fail("has_room unknown");
      if ((!rst_core_n || !rst_out_in_core_n) && has_room)
        fail("has_room high while a reset acts in clk_core");
      if (writing && block_cycles > 8 * BLOCK_BEATS)
        fail("writer took too long for one block");
      if (rst_core_n && rst_out_in_core_n && !has_room && !writing && 6'(dut.write_pointer - dut.read_pointer) > 6'd16)
        room_withheld++;
      if (dut.drop_block && !drop_seen)
        blocks_dropped++;
      drop_seen <= dut.drop_block;
    end
    write_gray_seen <= dut.write_pointer_gray;
    clear_core_seen <= dut.clear_core;
  end

  // receiver with random back-pressure
  int ready_percent = 100;

  always @(posedge clk_out)
    m_axis_tready <= $urandom_range(0, 99) < ready_percent;

  bit          pending = 1'b0;
  logic [63:0] pending_data;
  logic        pending_last;
  int          receive_beat = 0;
  int          receive_block = 0;
  bit          receive_padding = 1'b0;
  bit          core_reset_in_unit = 1'b0;
  int          last_block = 0;
  int          blocks_received = 0;
  int          blocks_padded = 0;
  int          beats_received = 0;
  int          held_cycles = 0;
  bit          received_complete [MAX_BLOCKS];
  bit          clear_out_seen = 1'b0;
  bit          idle_since_reset = 1'b0;
  bit [5:0]    read_gray_seen = '0;

  always @(posedge clk_out) begin
    if (checks_on) begin
      if ($countones(dut.read_pointer_gray ^ read_gray_seen) > 1 && !clear_out_seen)
        fail("read pointer changed in more than one bit");
      if (pending && rst_out_n) begin
        if (!m_axis_tvalid)
          fail("tvalid withdrawn before its handshake");
        else if (m_axis_tdata != pending_data || m_axis_tlast != pending_last)
          fail("data or last changed before the handshake");
      end
      if ($isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast))
        fail("tvalid or tlast unknown");
      if (!rst_out_n && m_axis_tvalid)
        fail("tvalid high while the out reset acts");
      if (m_axis_tvalid)
        idle_since_reset = 1'b0;
      else if (idle_since_reset && (m_axis_tdata != '0 || m_axis_tlast))
        fail("data or last not zero between the out reset and the first beat");
      if (rst_core_n && rst_out_in_core_n && dut.load_word && dut.write_pointer == dut.read_pointer)
        fail("read of an empty array");
      if (!rst_core_in_out_n && pending)
        held_cycles++;

      if (!rst_out_n) begin
        idle_since_reset = 1'b1;
        receive_beat = 0;
        receive_padding = 1'b0;
        core_reset_in_unit = 1'b0;
      end else if (m_axis_tvalid && m_axis_tready) begin
        beats_received++;
        if (m_axis_tlast != (receive_beat == BLOCK_BEATS - 1))
          fail($sformatf("tlast %0b on beat %0d of a block", m_axis_tlast, receive_beat));
        if (m_axis_tdata == '0) begin
          if (receive_beat == 0)
            fail("zero beat at the start of a block");
          else if (!core_reset_in_unit)
            fail("zero beat without a core reset");
          receive_padding = 1'b1;
        end else begin
          if (m_axis_tdata[31:24] != 8'(receive_beat))
            fail($sformatf("beat %0d received as beat %0d", m_axis_tdata[31:24], receive_beat));
          if (m_axis_tdata != beat_word(int'(m_axis_tdata[63:32]), int'(m_axis_tdata[31:24])))
            fail($sformatf("corrupt word %h", m_axis_tdata));
          if (receive_padding)
            fail("data beat after padding");
          if (receive_beat == 0) begin
            receive_block = int'(m_axis_tdata[63:32]);
            if (receive_block <= last_block)
              fail($sformatf("block %0d after block %0d", receive_block, last_block));
            last_block = receive_block;
          end else if (int'(m_axis_tdata[63:32]) != receive_block) begin
            fail($sformatf("block %0d mixed into block %0d", m_axis_tdata[63:32], receive_block));
          end
        end
        if (receive_beat == BLOCK_BEATS - 1) begin
          if (receive_padding)
            blocks_padded++;
          else
            received_complete[receive_block] = 1'b1;
          blocks_received++;
          receive_beat = 0;
          receive_padding = 1'b0;
          core_reset_in_unit = 1'b0;
        end else begin
          receive_beat++;
        end
      end

      // padding may follow only a core reset seen after the previous block ended
      if (!rst_core_in_out_n)
        core_reset_in_unit = 1'b1;
    end
    read_gray_seen = dut.read_pointer_gray;
    clear_out_seen = dut.clear_out;
    pending = m_axis_tvalid && !m_axis_tready;
    pending_data = m_axis_tdata;
    pending_last = m_axis_tlast;
  end

  // every block started after the last reset edge must arrive whole
  int checked_from = 1;

  task automatic drain_and_check(input string phase);
    traffic_on = 1'b0;
    wait (!writing);
    ready_percent = 100;
    repeat (200)
      @(posedge clk_out);
    if (m_axis_tvalid || dut.write_pointer != dut.read_pointer)
      fail({phase, ": FIFO did not drain"});
    for (int block = checked_from; block < next_block; block++) begin
      if (block_epoch[block] == reset_edges && !received_complete[block])
        fail($sformatf("%s: block %0d lost", phase, block));
    end
    checked_from = next_block;
  endtask

  task automatic run_traffic(input int cycles);
    traffic_on = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_out);
      if ($urandom_range(0, 199) == 0)
        ready_percent = $urandom_range(0, 4) * 25;
    end
  endtask

  // one reset case: kind 0 core, 1 out, 2 both with a random skew
  task automatic reset_case(input int kind, input int delay, input int length);
    int skew;
    skew = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(0, 4 * OUT_PERIOD);
    case (kind)
      0: pulse_core(delay, length);
      1: pulse_out(delay, length);
      default: begin
        if ($urandom_range(0, 1) == 0) begin
          fork
            pulse_core(delay, length);
            pulse_out(delay + skew, length);
          join
        end else begin
          fork
            pulse_core(delay + skew, length);
            pulse_out(delay, length);
          join
        end
      end
    endcase
  endtask

  int idle_nonzero = 0;
  string kind_name [3] = '{"core", "out", "both"};

  initial begin
    #(20 * OUT_PERIOD);
    if ($test$plusargs("dump")) begin
      $dumpfile("build/unit_infra/out_fifo.vcd");
      $dumpvars(0, out_fifo_tb);
    end

    // first reset from a random state, at the minimum length
    rst_core_pin = 1'b1;
    rst_out_pin = 1'b1;
    #(1000 + $urandom_range(0, OUT_PERIOD));
    fork
      pulse_core(0, RESET_LENGTH);
      pulse_out($urandom_range(0, 200), RESET_LENGTH);
    join
    repeat (3)
      @(posedge clk_out);
    checks_on = 1'b1;

    // traffic with back-pressure
    for (int round = 0; round < 5; round++) begin
      ready_percent = round * 25;
      run_traffic(2000);
    end
    drain_and_check("traffic");

    // resets in mid-traffic, at every phase of a transfer
    for (int iteration = 0; iteration < 300; iteration++) begin
      int kind;
      int length;
      kind = iteration % 3;
      length = ($urandom_range(0, 3) == 0) ? RESET_LENGTH + $urandom_range(0, 20 * CORE_PERIOD) : RESET_LENGTH;
      ready_percent = $urandom_range(1, 4) * 25;
      traffic_on = 1'b1;
      fork
        run_traffic(300 + $urandom_range(0, 300));
        reset_case(kind, $urandom_range(0, 300 * OUT_PERIOD), length);
      join
      run_traffic(400);
      drain_and_check({"mid-traffic ", kind_name[kind]});
    end

    // resets with the FIFO idle and its pointers away from zero, then an
    // access in the first cycle after release on both sides
    for (int iteration = 0; iteration < 60; iteration++) begin
      int kind;
      kind = iteration % 3;
      ready_percent = 100;
      run_traffic(100 + $urandom_range(0, 200));
      drain_and_check("before idle reset");
      if (dut.write_pointer != 0)
        idle_nonzero++;
      reset_case(kind, $urandom_range(0, 2 * OUT_PERIOD), RESET_LENGTH);
      traffic_on = 1'b1;
      while (!rst_core_n || !rst_out_in_core_n)
        @(posedge clk_core);
      if (!has_room)
        fail("has_room low in the first cycle after release");
      run_traffic(300);
      drain_and_check({"idle ", kind_name[kind]});
    end

    $display("blocks written %0d, received %0d (%0d padded after a core reset), beats %0d",
             next_block - 1, blocks_received, blocks_padded, beats_received);
    $display("resets: core %0d, out %0d; blocks dropped at the write side %0d",
             core_resets, out_resets, blocks_dropped);
    $display("cycles with has_room low for lack of space %0d, with a beat held during a core reset %0d, idle resets at nonzero pointers %0d",
             room_withheld, held_cycles, idle_nonzero);
    if (next_block >= MAX_BLOCKS)
      fail("block table too small");
    if (blocks_padded == 0)
      fail("no block was padded");
    if (blocks_dropped == 0)
      fail("no block was dropped at the write side");
    if (room_withheld == 0)
      fail("has_room never fell for lack of space");
    if (held_cycles == 0)
      fail("no beat was held through a core reset");
    if (idle_nonzero == 0)
      fail("no idle reset with nonzero pointers");
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(64'd5_000_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
