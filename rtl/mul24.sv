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

  function automatic logic [COLUMNS-1:0] majority(input logic [COLUMNS-1:0] x,
                                                    input logic [COLUMNS-1:0] y,
                                                    input logic [COLUMNS-1:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  logic [COLUMNS-1:0] partial_rows [ROWS];

  // partial products, the sign row and column inverted, plus the 2^24 constant
  for (genvar row = 0; row < WIDTH; row++) begin : g_partial
    localparam logic [WIDTH-1:0] INVERTED = (row == WIDTH - 1) ? {1'b0, {(WIDTH-1){1'b1}}}
                                                               : {1'b1, {(WIDTH-1){1'b0}}};

    logic [WIDTH-1:0] bits;

    assign bits = (a & {WIDTH{b[row]}}) ^ INVERTED;
    assign partial_rows[row] = COLUMNS'(bits) << row;
  end
  assign partial_rows[WIDTH] = COLUMNS'(1) << WIDTH;

  // carry-save reduction, three rows into two per level
  // Every level has its own row array and reads the one before it. A single
  // array for all levels forms a combinational loop in Verilator, which then
  // settles the whole array on every evaluation.
  for (genvar level = 0; level < DEPTH; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;

    logic [COLUMNS-1:0] inputs [COUNT];
    logic [COLUMNS-1:0] rows [rows_after(level + 1)];

    if (level == 0) begin : g_first
      assign inputs = partial_rows;
    end else begin : g_next
      assign inputs = g_level[level-1].rows;
    end

    always_comb begin
      for (int triple = 0; triple < GROUPS; triple++) begin
        rows[2*triple] = inputs[3*triple] ^ inputs[3*triple+1] ^ inputs[3*triple+2];
        rows[2*triple+1] = majority(inputs[3*triple], inputs[3*triple+1], inputs[3*triple+2]) << 1;
      end
      for (int row = 3 * GROUPS; row < COUNT; row++) begin
        rows[row-GROUPS] = inputs[row];
      end
    end
  end

  // stage 1: two rows
  logic [COLUMNS-1:0] sum_row;
  logic [COLUMNS-1:0] carry_row;

  always_ff @(posedge clk) begin
    sum_row <= g_level[DEPTH-1].rows[0];
    carry_row <= g_level[DEPTH-1].rows[1];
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
