module decon_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0]              stage_meta;
  logic [STAGES-2:0][WIDTH-1:0] stage_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_meta <= '0;
      stage_out <= '0;
    end else begin
      stage_meta <= d;
      stage_out[0] <= stage_meta;
      for (int stage = 1; stage < STAGES - 1; stage++)
        stage_out[stage] <= stage_out[stage - 1];
    end
  end

  assign q = stage_out[STAGES-2];

endmodule
