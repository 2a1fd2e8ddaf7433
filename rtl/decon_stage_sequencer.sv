module decon_stage_sequencer #(
  parameter int PHASE_RESET = 0,
  parameter int WAIT_CYCLES = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic slot,
  input  logic tile_ready,
  input  logic sample_valid,
  output logic advance,
  output logic start,
  output logic sample_real,
  output logic sample_last,
  output logic in_tile,
  output logic busy
);

  // phase 0 is a frame boundary at the engine this stage feeds
  logic [3:0] phase;
  logic [7:0] count;
  logic [7:0] flush_count;
  logic       flushing;
  logic       boundary;
  logic       tile_step;
  logic       flush_step;
  logic       flush_done;

  assign boundary = phase == 4'd0;
  assign start = slot && !in_tile && boundary && tile_ready;
  assign tile_step = slot && in_tile && sample_valid;

  // after reset the stage steps with flush samples to its first boundary
  assign flush_step = slot && !in_tile && !start && (flushing || !boundary);

  assign advance = start || tile_step || flush_step;
  assign sample_real = start || tile_step;
  assign sample_last = tile_step && count == 8'd255;
  assign flush_done = flush_step && flushing && flush_count == 8'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 4'(PHASE_RESET);
      count <= '0;
      in_tile <= 1'b0;
    end else begin
      if (advance)
        phase <= phase + 4'd1;
      if (start)
        count <= 8'd1;
      else if (tile_step)
        count <= count + 8'd1;
      if (start)
        in_tile <= 1'b1;
      else if (sample_last)
        in_tile <= 1'b0;
    end
  end

  // Real samples stay inside until one frame of 256 flush samples follows the
  // last tile, or the next tile pushes them out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      flush_count <= '0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (flush_done)
        busy <= 1'b0;
      if (start)
        flush_count <= '0;
      else if (flush_step && flushing)
        flush_count <= flush_count + 8'd1;
    end
  end

  // A stage whose samples arrive from outside waits a few cycles at a tile
  // boundary before it flushes, so that a short gap in the input stream does
  // not cost a flush frame.
  if (WAIT_CYCLES == 0) begin : g_flush_at_once
    assign flushing = busy;
  end else begin : g_flush_after_wait
    logic [3:0] wait_count;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flushing <= 1'b0;
        wait_count <= '0;
      end else begin
        if (start || flush_done)
          flushing <= 1'b0;
        else if (wait_count == 4'(WAIT_CYCLES - 1))
          flushing <= 1'b1;
        if (in_tile || !busy || flushing || start)
          wait_count <= '0;
        else
          wait_count <= wait_count + 4'd1;
      end
    end
  end

endmodule
