module decon_row_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [18:0] push_sample,
  input  logic        pop,
  output logic [18:0] head,
  output logic [4:0]  count
);

  logic [15:0][18:0] entry;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry <= '0;
    else if (push)
      entry[write_pointer] <= push_sample;
  end

  assign head = entry[read_pointer];

  assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 5'd16))
    else $error("row buffer overflow");
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 5'd0))
    else $error("row buffer underflow");

endmodule
