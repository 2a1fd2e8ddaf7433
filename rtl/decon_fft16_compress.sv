module decon_fft16_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // carry-save adders, three rows into two per group
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] rows_in [COUNT];
    logic [WIDTH-1:0] rows_out [rows_after(level + 1)];

    for (genvar row = 0; row < COUNT; row++) begin : g_input
      if (level == 0) begin : g_first
        assign rows_in[row] = rows[row];
      end else begin : g_later
        assign rows_in[row] = g_level[level - 1].rows_out[row];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = rows_in[3 * group];
      assign second = rows_in[3 * group + 1];
      assign third = rows_in[3 * group + 2];
      assign rows_out[2 * group] = first ^ second ^ third;
      assign rows_out[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign rows_out[row - GROUPS] = rows_in[row];
    end
  end

  assign sum = g_level[LEVELS-1].rows_out[0];
  assign carry = g_level[LEVELS-1].rows_out[1];

endmodule
