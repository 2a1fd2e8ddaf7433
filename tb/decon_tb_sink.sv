module decon_tb_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  localparam int DEPTH = 4096;
  localparam int BLOCKS = DEPTH / 16;

  logic [64:0] expected [DEPTH];
  logic [63:0] reference [DEPTH];
  logic [63:0] received [DEPTH];
  bit arrived [BLOCKS];
  realtime first_shown [BLOCKS];
  realtime last_shown [BLOCKS];
  bit with_reference = 0;

  // ready pattern
  int ready_percent = 100;
  bit ready_hold = 0;
  int stop_block = -1;
  int stop_beat = 0;

  // blocks still due
  int next_block = 0;
  int end_block = 0;
  int completed = 0;
  int last_index = -1;

  // block on the bus
  bit assigned = 0;
  int index = 0;
  int beat_count = 0;
  bit shown = 0;
  logic [64:0] buffer [16];
  bit real_beat [16];
  bit core_affected = 0;
  bit held_early = 0;
  bit previous_held = 0;
  logic [64:0] previous_beat = '0;

  // rst_core_n seen from the clk_out side
  bit core_level = 1;
  int core_edges = 1000;

  // rst_out_n
  bit armed = 0;
  bit out_level = 1;
  int out_reset_edges = 0;
  int release_edges = 1000;
  bit quiet_after_reset = 0;
  bit gap = 0;
  int gap_resets = 0;
  int lost_base = 0;
  int lost_partial = 0;
  int lost_words = 0;
  int lost_words_most = 0;
  int fifo_words = 32;

  // blocks completed with zero beats under rst_core_n
  int completions = 0;
  int completion_zero_beats = 0;

  longint edges = 0;
  int beats_taken = 0;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns m_axis: %s", $realtime, text);
  endfunction

  task automatic load(string path, int count, string reference_path);
    for (int i = 0; i < DEPTH; i++)
      expected[i] = '1;
    $readmemh(path, expected);
    if (count < 16 || count > DEPTH || count % 16 != 0 || expected[count - 1] == '1)
      fail($sformatf("%s does not hold %0d beats", path, count));
    with_reference = reference_path != "";
    if (with_reference) begin
      for (int i = 0; i < DEPTH; i++)
        reference[i] = '1;
      $readmemh(reference_path, reference);
      if (reference[count - 1] == '1)
        fail($sformatf("%s does not hold %0d beats", reference_path, count));
    end
    for (int i = 0; i < BLOCKS; i++)
      arrived[i] = 0;
  endtask

  // from now on blocks first .. last - 1 of the loaded stream are due, in order
  task automatic restart(int first, int last);
    next_block = first;
    end_block = last;
    gap = 0;
    completed = 0;
    last_index = first - 1;
  endtask

  // tready falls once this beat of this block is due, and stays low until ready_hold is cleared
  task automatic stop_at(int block, int beat);
    stop_block = block;
    stop_beat = beat;
  endtask

  function automatic bit same_as_block(int block);
    for (int i = 0; i < 16; i++)
      if (buffer[i] != expected[block * 16 + i])
        return 0;
    return 1;
  endfunction

  task automatic finish_block();
    int at;
    int found;
    bit zeros;
    int zero_beats;
    at = index;

    // after rst_out_n the first whole block tells how much was lost
    if (gap && !core_affected) begin
      found = -1;
      for (int step = lost_partial > 0 ? 1 : 0; lost_base + step < end_block; step++)
        if (same_as_block(lost_base + step)) begin
          found = step;
          break;
        end
      if (found < 0) begin
        fail($sformatf("the first block after rst_out_n is none of blocks %0d to %0d", lost_base, end_block - 1));
        at = -1;
      end else begin
        at = lost_base + found;
        lost_words = 16 * found - lost_partial;
        if (lost_words > lost_words_most)
          lost_words_most = lost_words;
        if (lost_words > (fifo_words + 1) * gap_resets)
          fail($sformatf("rst_out_n lost %0d words, more than the FIFO and the output register hold", lost_words));
        next_block = at + 1;
      end
      gap = 0;
    end

    if (at >= end_block) begin
      fail($sformatf("block %0d is beyond the %0d blocks due", at, end_block));
    end else if (at >= 0) begin
      zeros = 0;
      zero_beats = 0;
      for (int i = 0; i < 16; i++) begin
        if (core_affected) begin
          if (!zeros && real_beat[i] && buffer[i] == expected[at * 16 + i])
            continue;
          if (buffer[i][63:0] == '0) begin
            zeros = 1;
            zero_beats++;
            continue;
          end
          fail($sformatf("block %0d beat %0d under rst_core_n: %h, expected %h or zero", at, i, buffer[i][63:0],
                         expected[at * 16 + i][63:0]));
          break;
        end else if (buffer[i] != expected[at * 16 + i]) begin
          fail($sformatf("block %0d beat %0d: %h, expected %h", at, i, buffer[i], expected[at * 16 + i]));
          break;
        end
      end
      if (core_affected) begin
        completions++;
        completion_zero_beats += zero_beats;
      end else begin
        for (int i = 0; i < 16; i++)
          received[at * 16 + i] = buffer[i][63:0];
        arrived[at] = 1;
        completed++;
        last_index = at;
      end
    end

    assigned = 0;
    beat_count = 0;
    core_affected = 0;
    held_early = 0;
  endtask

  task automatic drive_ready();
    int due;
    due = assigned ? index : next_block;
    if (stop_block >= 0 && due == stop_block && beat_count == stop_beat) begin
      ready_hold = 1;
      stop_block = -1;
    end
    tready <= !ready_hold && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  endtask

  task automatic on_edge();
    bit window;
    bit handshake;
    edges++;

    // core reset: beats already on their way may still be real for three edges
    if (!core_rst_n) begin
      if (core_level) begin
        core_level = 0;
        core_edges = 0;
        if (assigned)
          core_affected = 1;
      end
      if (core_edges < 1000)
        core_edges++;
    end else begin
      core_level = 1;
    end
    window = !core_level && core_edges <= 3;

    // out reset drops the block on the bus; the first reset from the start state is not judged
    // the synchronised reset acts from the third edge with the pin low
    if (!rst_n) begin
      if (out_reset_edges < 1000)
        out_reset_edges++;
      if (tvalid && armed && out_reset_edges >= 3)
        fail($sformatf("m_axis_tvalid high at clk_out edge %0d with rst_out_n low", out_reset_edges));
      if (out_level) begin
        out_level = 0;
        if (armed) begin
          if (gap) begin
            gap_resets++;
          end else begin
            gap = 1;
            gap_resets = 1;
            lost_base = assigned ? index : next_block;
            lost_partial = assigned ? beat_count : 0;
          end
        end
        assigned = 0;
        beat_count = 0;
        shown = 0;
        core_affected = 0;
        held_early = 0;
      end
      previous_held = 0;
      release_edges = 0;
      drive_ready();
      return;
    end
    out_reset_edges = 0;
    if (!out_level) begin
      out_level = 1;
      armed = 1;
      quiet_after_reset = 1;
    end
    if (release_edges < 1000)
      release_edges++;
    if (!armed) begin
      drive_ready();
      return;
    end

    if ($isunknown({tvalid, tlast, tdata}))
      fail("m_axis output unknown after reset");
    if (quiet_after_reset) begin
      if (tvalid)
        quiet_after_reset = 0;
      else if (tdata != '0 || tlast)
        fail("m_axis_tdata or m_axis_tlast not 0 after rst_out_n before the first beat");
    end

    // a beat once offered stays until it is taken
    if (previous_held && (!tvalid || {tlast, tdata} != previous_beat))
      fail("m_axis beat withdrawn or changed before its transfer");
    handshake = tvalid && tready;
    previous_held = tvalid && !tready;
    previous_beat = {tlast, tdata};

    if (handshake && release_edges <= 2)
      fail($sformatf("transfer on clk_out edge %0d after rst_out_n rose", release_edges));

    if (tvalid && !assigned) begin
      if (!core_level && !window)
        fail("a block started on m_axis while rst_core_n acts");
      assigned = 1;
      index = next_block;
      next_block++;
      core_affected = !core_level;
      held_early = 0;
    end
    if (tvalid && !shown) begin
      shown = 1;
      if (index >= 0 && index < BLOCKS) begin
        if (beat_count == 0)
          first_shown[index] = $realtime;
        if (beat_count == 15)
          last_shown[index] = $realtime;
      end
    end

    if (handshake) begin
      buffer[beat_count] = {tlast, tdata};
      real_beat[beat_count] = !core_affected || window || held_early;
      if (tlast != (beat_count == 15))
        fail($sformatf("m_axis_tlast %0d on beat %0d of a block", tlast, beat_count));
      beat_count++;
      beats_taken++;
      shown = 0;
      held_early = 0;
      if (beat_count == 16)
        finish_block();
    end else if (tvalid && core_affected && window) begin
      held_early = 1;
    end

    drive_ready();
  endtask

  initial
    tready = 1'b0;

  always @(posedge clk)
    on_edge();

endmodule
