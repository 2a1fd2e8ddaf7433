module decon_out_fifo (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        rst_out_in_core_n,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        write_last,
  output logic        has_room,

  input  logic        clk_out,
  input  logic        rst_out_n,
  input  logic        rst_core_in_out_n,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 32;
  localparam int BLOCK_BEATS = 16;

  function automatic logic [5:0] binary_to_gray(input logic [5:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int index = 4; index >= 0; index--)
      binary[index] = binary[index + 1] ^ gray[index];
    return binary;
  endfunction

  logic [64:0] memory [DEPTH];

  logic        clear_core;
  logic        write_in_block;
  logic        write_in_block_next;
  logic        drop_block;
  logic        write_accept;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_next;
  logic [5:0]  write_pointer_gray;
  logic [5:0]  read_pointer_gray_core;
  logic [5:0]  words_used_next;
  logic        room;

  logic        clear_out;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_next;
  logic [5:0]  read_pointer_gray;
  logic [5:0]  write_pointer_gray_out;
  logic [64:0] read_word;
  logic        words_waiting;
  logic        output_taken;
  logic        output_free;
  logic        load_word;
  logic        load_zero;
  logic        zero_last;
  logic        load_last;
  logic        output_valid;
  logic [63:0] output_data;
  logic        output_last;
  logic [3:0]  block_beat;
  logic        fill_zeros;

  // write side
  assign clear_core = !rst_core_n || !rst_out_in_core_n;
  assign write_in_block_next = write_valid ? !write_last : write_in_block;
  assign write_accept = write_valid && !clear_core && !drop_block;
  assign write_pointer_next = write_pointer + 6'(write_accept);

  // A block cut by the out reset is dropped up to its last word, because its
  // head has already been cleared from the array.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      write_in_block <= 1'b0;
      drop_block <= 1'b0;
    end else begin
      write_in_block <= write_in_block_next;
      drop_block <= write_in_block_next && (drop_block || !rst_out_in_core_n);
    end
  end

  // Only the Gray pointer is a register: a binary copy would share its top bit,
  // and synthesis would merge the two, leaving that bit's crossing unnamed.
  assign write_pointer = gray_to_binary(write_pointer_gray);

  always_ff @(posedge clk_core) begin
    if (clear_core)
      write_pointer_gray <= '0;
    else
      write_pointer_gray <= binary_to_gray(write_pointer_next);
  end

  always_ff @(posedge clk_core) begin
    if (write_accept)
      memory[write_pointer[4:0]] <= {write_last, write_data};
  end

  // room for one block
  decon_sync #(
    .WIDTH(6)
  ) u_sync_read_pointer (
    .clk(clk_core),
    .rst_n(1'b1),
    .d(read_pointer_gray),
    .q(read_pointer_gray_core)
  );

  assign words_used_next = write_pointer_next - gray_to_binary(read_pointer_gray_core);

  // room has no reset because has_room is held low while either reset acts
  always_ff @(posedge clk_core)
    room <= (words_used_next <= 6'(DEPTH - BLOCK_BEATS));

  // Room counts the words accepted up to the last edge, so a writer must not
  // start a block in a cycle in which it presents a word.
  assign has_room = room && !clear_core;

  // read side
  decon_sync #(
    .WIDTH(6)
  ) u_sync_write_pointer (
    .clk(clk_out),
    .rst_n(1'b1),
    .d(write_pointer_gray),
    .q(write_pointer_gray_out)
  );

  assign clear_out = !rst_out_n || !rst_core_in_out_n;
  assign words_waiting = write_pointer_gray_out != read_pointer_gray;
  assign read_word = memory[read_pointer[4:0]];

  assign m_axis_tvalid = output_valid && rst_out_n;
  assign output_taken = m_axis_tvalid && m_axis_tready;
  assign output_free = !output_valid || output_taken;
  assign load_word = output_free && words_waiting && !clear_out && !fill_zeros;
  assign load_zero = output_free && fill_zeros;
  assign zero_last = block_beat == 4'(BLOCK_BEATS - 1);
  assign load_last = load_word ? read_word[64] : zero_last;
  assign read_pointer_next = read_pointer + 6'(load_word);

  assign read_pointer = gray_to_binary(read_pointer_gray);

  always_ff @(posedge clk_out) begin
    if (clear_out)
      read_pointer_gray <= '0;
    else
      read_pointer_gray <= binary_to_gray(read_pointer_next);
  end

  // output register
  always_ff @(posedge clk_out) begin
    if (!rst_out_n) begin
      output_valid <= 1'b0;
      output_data <= '0;
      output_last <= 1'b0;
    end else if (load_word) begin
      output_valid <= 1'b1;
      output_data <= read_word[63:0];
      output_last <= read_word[64];
    end else if (load_zero) begin
      output_valid <= 1'b1;
      output_data <= '0;
      output_last <= zero_last;
    end else if (output_taken) begin
      output_valid <= 1'b0;
    end
  end

  assign m_axis_tdata = output_data;
  assign m_axis_tlast = output_last;

  // A core reset in mid-block leaves the block short on m_axis, so it is
  // completed with zero beats up to its last beat.
  always_ff @(posedge clk_out) begin
    if (!rst_out_n)
      block_beat <= '0;
    else if (load_word || load_zero)
      block_beat <= load_last ? '0 : block_beat + 4'd1;
  end

  always_ff @(posedge clk_out) begin
    if (!rst_out_n)
      fill_zeros <= 1'b0;
    else if (load_zero && zero_last)
      fill_zeros <= 1'b0;
    else if (!rst_core_in_out_n && block_beat != '0)
      fill_zeros <= 1'b1;
  end

endmodule
