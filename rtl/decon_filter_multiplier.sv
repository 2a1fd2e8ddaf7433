module decon_filter_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter bit B_SIGNED = 1'b1,
  parameter int TERMS = 1,
  parameter bit [TERMS-1:0] NEGATE = '0,
  parameter int ADDENDS = 1,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic [TERMS*A_WIDTH-1:0] a,
  input  logic [TERMS*B_WIDTH-1:0] b,
  input  logic [ADDENDS*WIDTH-1:0] addend,
  output logic [WIDTH-1:0]         sum,
  output logic [WIDTH-1:0]         carry
);

  // Term i multiplies field i of a (signed) by field i of b. The result is left in carry-save
  // form, so sum + carry is the total of every product (negated where NEGATE is set) and every
  // addend, modulo 2^WIDTH.
  localparam int DIGITS = (B_WIDTH + (B_SIGNED ? 1 : 2)) / 2;
  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int ROWS = TERMS * (DIGITS + 1) + 1 + ADDENDS;

  function automatic int reduced(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int count_at(input int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++)
      count = reduced(count);
    return count;
  endfunction

  function automatic int levels();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > 2) begin
      count = reduced(count);
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels();
  localparam logic [ROW_WIDTH-1:0] SIGN_BIT = {1'b1, {A_WIDTH{1'b0}}};

  // Every partial product has its sign bit inverted, and this row takes the -2^A_WIDTH
  // of each, so that no partial product is sign extended.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] value;
    value = '0;
    for (int term = 0; term < TERMS; term++)
      for (int digit = 0; digit < DIGITS; digit++)
        value = value - (WIDTH'(1) << (A_WIDTH + 2 * digit));
    return value;
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : tree
    logic [WIDTH-1:0] rows [ROWS];
  end

  // radix-4 booth partial products
  for (genvar term = 0; term < TERMS; term++) begin : product
    logic [A_WIDTH-1:0] multiplicand;
    logic [B_WIDTH-1:0] multiplier;
    logic [2*DIGITS:0]  recoded;
    logic [WIDTH-1:0]   negate_row;

    assign multiplicand = a[term * A_WIDTH +: A_WIDTH];
    assign multiplier = b[term * B_WIDTH +: B_WIDTH];

    if (B_SIGNED) begin : signed_b
      assign recoded = {(2 * DIGITS)'($signed(multiplier)), 1'b0};
    end else begin : unsigned_b
      assign recoded = {(2 * DIGITS)'(multiplier), 1'b0};
    end

    for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
      logic                 negative;
      logic                 single;
      logic                 double;
      logic [ROW_WIDTH-1:0] magnitude;
      logic [ROW_WIDTH-1:0] partial;

      // negating every digit negates the product
      assign negative = recoded[2 * digit + 2] ^ NEGATE[term];
      assign single = recoded[2 * digit + 1] ^ recoded[2 * digit];
      assign double = (recoded[2 * digit + 2] && !recoded[2 * digit + 1] && !recoded[2 * digit])
                      || (!recoded[2 * digit + 2] && recoded[2 * digit + 1] && recoded[2 * digit]);
      assign magnitude = single ? {multiplicand[A_WIDTH-1], multiplicand} : (double ? {multiplicand, 1'b0} : '0);
      assign partial = magnitude ^ {ROW_WIDTH{negative}};
      assign tree[0].rows[term * (DIGITS + 1) + digit] = WIDTH'(partial ^ SIGN_BIT) << (2 * digit);
      assign negate_row[2 * digit] = negative;
      assign negate_row[2 * digit + 1] = 1'b0;
    end

    // the +1 that completes each negated partial product
    assign negate_row[WIDTH-1:2*DIGITS] = '0;
    assign tree[0].rows[term * (DIGITS + 1) + DIGITS] = negate_row;
  end

  assign tree[0].rows[TERMS * (DIGITS + 1)] = constant_row();

  for (genvar index = 0; index < ADDENDS; index++) begin : extra
    assign tree[0].rows[TERMS * (DIGITS + 1) + 1 + index] = addend[index * WIDTH +: WIDTH];
  end

  // carry-save reduction
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int COUNT = count_at(level);

    for (genvar group = 0; group < COUNT / 3; group++) begin : adder
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = tree[level].rows[3 * group];
      assign second = tree[level].rows[3 * group + 1];
      assign third = tree[level].rows[3 * group + 2];
      assign tree[level + 1].rows[2 * group] = first ^ second ^ third;
      assign tree[level + 1].rows[2 * group + 1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : pass
      assign tree[level + 1].rows[2 * (COUNT / 3) + rest] = tree[level].rows[3 * (COUNT / 3) + rest];
    end

    for (genvar unused = reduced(COUNT); unused < ROWS; unused++) begin : idle
      assign tree[level + 1].rows[unused] = '0;
    end
  end

  assign sum = tree[LEVELS].rows[0];
  assign carry = tree[LEVELS].rows[1];

endmodule
