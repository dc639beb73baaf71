// Signed multiplier that leaves its product in carry-save form. The
// multiplier is recoded in radix-4 Booth digits, each selecting 0, +-A or
// +-2A, and the rows are reduced by layers of 3:2 compressors until two
// remain. sum + carry equals the product modulo 2^(WIDTH_A+WIDTH_B).
module booth_multiplier #(
  parameter int WIDTH_A = 20,
  parameter int WIDTH_B = 16
) (
  input  logic [WIDTH_A-1:0]         multiplicand,
  input  logic [WIDTH_B-1:0]         multiplier,
  output logic [WIDTH_A+WIDTH_B-1:0] sum,
  output logic [WIDTH_A+WIDTH_B-1:0] carry
);

  localparam int WIDTH = WIDTH_A + WIDTH_B;
  localparam int DIGITS = WIDTH_B / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  // Each row keeps its sign bit inverted, and the constant below subtracts
  // the 2^(WIDTH_A + 2*digit) that the inversion adds, so no row needs sign
  // extension.
  function automatic logic [WIDTH-1:0] sign_correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (WIDTH_A + 2 * digit));
    end
    return total;
  endfunction

  function automatic logic [WIDTH-1:0] spread_negations(input logic [DIGITS-1:0] negations);
    logic [WIDTH-1:0] spread;
    spread = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      spread[2 * digit] = negations[digit];
    end
    return spread;
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  logic [WIDTH_B:0]   multiplier_window;
  logic [DIGITS-1:0]  negations;
  logic [WIDTH-1:0]   tree [LEVELS+1][ROWS];

  assign multiplier_window = {multiplier, 1'b0};

  // partial product rows
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [2:0]       window;
    logic             pick_single;
    logic             pick_double;
    logic [WIDTH_A:0] magnitude;
    logic [WIDTH_A:0] partial;

    assign window = multiplier_window[2*digit +: 3];
    assign pick_single = window[1] ^ window[0];
    assign pick_double = (window == 3'b100) | (window == 3'b011);
    assign negations[digit] = window[2];
    assign magnitude = ({(WIDTH_A+1){pick_single}} & {multiplicand[WIDTH_A-1], multiplicand})
                     | ({(WIDTH_A+1){pick_double}} & {multiplicand, 1'b0});
    assign partial = magnitude ^ {(WIDTH_A+1){window[2]}};
    assign tree[0][digit] = WIDTH'({~partial[WIDTH_A], partial[WIDTH_A-1:0]}) << (2 * digit);
  end

  // The negation bits occupy bits below WIDTH_A and the correction constant
  // bits at WIDTH_A and above, so they share one row while WIDTH_A >= WIDTH_B - 1.
  assign tree[0][DIGITS] = CORRECTION | spread_negations(negations);

  // compressor layers
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = INPUTS - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;

      assign x = tree[level][3*group];
      assign y = tree[level][3*group+1];
      assign z = tree[level][3*group+2];
      assign tree[level+1][2*group] = x ^ y ^ z;
      assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
      assign tree[level+1][row - GROUPS] = tree[level][row];
    end

    for (genvar row = OUTPUTS; row < ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
