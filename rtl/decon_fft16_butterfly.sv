module decon_fft16_butterfly #(
  parameter int SPAN = 8,
  parameter int IN_WIDTH = 17
) (
  input  logic                       clk,
  input  logic [3:0]                 position,
  input  logic signed [IN_WIDTH-1:0] in_re,
  input  logic signed [IN_WIDTH-1:0] in_im,
  output logic signed [IN_WIDTH:0]   out_re,
  output logic signed [IN_WIDTH:0]   out_im
);

  localparam int WIDTH = IN_WIDTH + 1;

  logic                    second_half;
  logic signed [WIDTH-1:0] delay_re [SPAN];
  logic signed [WIDTH-1:0] delay_im [SPAN];
  logic signed [WIDTH-1:0] head_re;
  logic signed [WIDTH-1:0] head_im;

  assign second_half = position[$clog2(SPAN)];
  assign head_re = delay_re[SPAN-1];
  assign head_im = delay_im[SPAN-1];

  // single-path delay feedback
  always_ff @(posedge clk) begin
    if (second_half) begin
      delay_re[0] <= head_re - in_re;
      delay_im[0] <= head_im - in_im;
      out_re <= head_re + in_re;
      out_im <= head_im + in_im;
    end else begin
      delay_re[0] <= WIDTH'(in_re);
      delay_im[0] <= WIDTH'(in_im);
      out_re <= head_re;
      out_im <= head_im;
    end
    for (int stage = 1; stage < SPAN; stage++) begin
      delay_re[stage] <= delay_re[stage - 1];
      delay_im[stage] <= delay_im[stage - 1];
    end
  end

endmodule
