module decon_delay #(
  parameter int WIDTH = 1,
  parameter int LENGTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             advance,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (LENGTH == 0) begin : g_wire
    assign q = d;
  end else begin : g_stages
    logic [LENGTH-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk) begin
      if (!rst_n)
        stage <= '0;
      else if (advance) begin
        stage[0] <= d;
        for (int index = 1; index < LENGTH; index++)
          stage[index] <= stage[index - 1];
      end
    end

    assign q = stage[LENGTH-1];
  end

endmodule
