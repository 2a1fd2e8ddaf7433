module decon_fft16_rotate #(
  parameter int INVERSE = 0,
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic [3:0]              position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  logic rotate;

  // the last sample of every four takes -j forward and +j inverse
  assign rotate = position[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rotate) begin
      out_re <= in_re;
      out_im <= in_im;
    end else if (INVERSE == 0) begin
      out_re <= in_im;
      out_im <= -in_re;
    end else begin
      out_re <= -in_im;
      out_im <= in_re;
    end
  end

endmodule
