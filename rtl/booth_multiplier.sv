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

  function automatic logic [WIDTH-1:0] majority(input logic [WIDTH-1:0] x,
                                                  input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  localparam int LEVELS = level_count();
  localparam logic [WIDTH-1:0] CORRECTION = sign_correction();

  logic [WIDTH_B:0]  multiplier_window;
  logic [DIGITS-1:0] negations;
  logic [WIDTH-1:0]  partial_rows [ROWS];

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
    assign partial_rows[digit] = WIDTH'({~partial[WIDTH_A], partial[WIDTH_A-1:0]}) << (2 * digit);
  end

  // The negation bits occupy bits below WIDTH_A and the correction constant
  // bits at WIDTH_A and above, so they share one row while WIDTH_A >= WIDTH_B - 1.
  assign partial_rows[DIGITS] = CORRECTION | spread_negations(negations);

  // compressor layers
  // Every layer has its own row array and reads the one before it. A single
  // array for all layers forms a combinational loop in Verilator, which then
  // settles the whole array on every evaluation.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_at(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int OUTPUTS = INPUTS - GROUPS;

    logic [WIDTH-1:0] inputs [INPUTS];
    logic [WIDTH-1:0] rows [OUTPUTS];

    if (level == 0) begin : g_first
      assign inputs = partial_rows;
    end else begin : g_next
      assign inputs = g_level[level-1].rows;
    end

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        rows[2*group] = inputs[3*group] ^ inputs[3*group+1] ^ inputs[3*group+2];
        rows[2*group+1] = majority(inputs[3*group], inputs[3*group+1], inputs[3*group+2]) << 1;
      end
      for (int row = 3 * GROUPS; row < INPUTS; row++) begin
        rows[row-GROUPS] = inputs[row];
      end
    end
  end

  assign sum = g_level[LEVELS-1].rows[0];
  assign carry = g_level[LEVELS-1].rows[1];

endmodule
