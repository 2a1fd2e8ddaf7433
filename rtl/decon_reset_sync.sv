module decon_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage_meta;
  logic stage_out;

  // ones shift in behind the raw pin, so assertion and release both take two edges
  always_ff @(posedge clk) begin
    stage_meta <= rst_n_async;
    stage_out <= stage_meta;
  end

  // scan bypass
  assign rst_n_sync = test_mode ? rst_n_async : stage_out;

endmodule
