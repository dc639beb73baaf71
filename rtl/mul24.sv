// Shared 24x24 signed multiplier, product scaled by 2^-15 (product bits 38:15)
//
// Stage 1 forms the Baugh-Wooley partial products and reduces them with a
// carry-save tree to two rows. Stage 2 adds the rows in a prefix adder. The
// operands must come straight from registers, and the scaled product appears two
// cycles after them. Columns above bit 38 are never built.
module mul24 (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [23:0] product
);

  localparam int WIDTH = 24;
  localparam int COLUMNS = 39;
  localparam int ROWS = WIDTH + 1;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int tree_depth();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int DEPTH = tree_depth();

  logic [COLUMNS-1:0] tree [0:DEPTH][0:ROWS-1];

  // partial products, the sign row and column inverted, plus the 2^24 constant
  for (genvar row = 0; row < WIDTH; row++) begin : g_partial
    logic [WIDTH-1:0] bits;
    for (genvar column = 0; column < WIDTH; column++) begin : g_bit
      if ((column == WIDTH - 1) != (row == WIDTH - 1)) begin : g_inverted
        assign bits[column] = ~(a[column] & b[row]);
      end else begin : g_plain
        assign bits[column] = a[column] & b[row];
      end
    end
    assign tree[0][row] = COLUMNS'(bits) << row;
  end
  assign tree[0][WIDTH] = COLUMNS'(1) << WIDTH;

  // carry-save reduction, three rows into two per level
  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    for (genvar triple = 0; triple < GROUPS; triple++) begin : g_triple
      logic [COLUMNS-1:0] x;
      logic [COLUMNS-1:0] y;
      logic [COLUMNS-1:0] z;
      logic [COLUMNS-1:0] majority;
      assign x = tree[level][3*triple];
      assign y = tree[level][3*triple+1];
      assign z = tree[level][3*triple+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign tree[level+1][2*triple] = x ^ y ^ z;
      assign tree[level+1][2*triple+1] = {majority[COLUMNS-2:0], 1'b0};
    end
    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign tree[level+1][row - GROUPS] = tree[level][row];
    end
    for (genvar row = rows_after(level + 1); row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  // stage 1: two rows
  logic [COLUMNS-1:0] sum_row;
  logic [COLUMNS-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= tree[DEPTH][0];
    carry_row <= tree[DEPTH][1];
  end

  // stage 2: final add
  logic [COLUMNS-1:0] total;

  brent_kung_adder #(
    .WIDTH (COLUMNS)
  ) u_adder (
    .a        (sum_row),
    .b        (carry_row),
    .carry_in (1'b0),
    .sum      (total)
  );

  always_ff @(posedge clk) begin
    product <= total[COLUMNS-1:15];
  end

endmodule
