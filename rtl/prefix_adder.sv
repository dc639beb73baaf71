// Sklansky parallel-prefix adder. Generate and propagate pairs are merged
// over doubling spans, so the carry into every bit settles after log2(WIDTH)
// prefix levels. The carry-in is folded into bit 0 and the carry-out is dropped.
module prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // We keep every level's generate vector because area-oriented logic
  // rewriting otherwise folds the tree back into a ripple carry chain.
  (* keep *) logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign group_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[0] = half_sum;

  // prefix levels
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index >> level) & 1) == 1) begin : g_merge
        localparam int SOURCE = ((bit_index >> level) << level) - 1;

        assign group_generate[level+1][bit_index] = group_generate[level][bit_index]
          | (group_propagate[level][bit_index] & group_generate[level][SOURCE]);
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index]
          & group_propagate[level][SOURCE];
      end else begin : g_pass
        assign group_generate[level+1][bit_index] = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // sum bits
  assign sum = half_sum ^ {group_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
