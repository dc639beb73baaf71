// Brent-Kung parallel-prefix adder
module brent_kung_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int STAGES = 2 * LEVELS;

  // merge nodes of every stage, up sweep first
  function automatic logic [STAGES*WIDTH-1:0] merge_nodes();
    logic [STAGES*WIDTH-1:0] nodes;
    nodes = '0;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        nodes[level*WIDTH + i] = i % (1 << level) == (1 << level) - 1;
      end
    end
    for (int level = LEVELS - 1; level >= 1; level--) begin
      for (int i = 0; i < WIDTH; i++) begin
        nodes[(STAGES-level)*WIDTH + i] = i >= (1 << level) && i % (1 << level) == (1 << (level-1)) - 1;
      end
    end
    return nodes;
  endfunction

  localparam logic [STAGES*WIDTH-1:0] NODES = merge_nodes();

  // Logic optimization folds an unmarked prefix tree back into a ripple chain,
  // which misses the clock above about 24 bits at the slow corner, so we keep
  // every prefix node.
  (* keep *) logic [WIDTH-1:0] group_generate [0:STAGES-1];
  (* keep *) logic [WIDTH-1:0] group_propagate [0:STAGES-1];

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  // Each stage works on whole vectors, shifting the lower neighbour into place
  // and merging only at its own nodes. Verilator then evaluates a stage in a
  // few word operations instead of one bit at a time.
  always_comb begin
    half_sum = a ^ b;

    // bit generate and propagate, carry in folded into bit 0
    group_generate[0] = (a & b) | WIDTH'(half_sum[0] & carry_in);
    group_propagate[0] = half_sum;

    // up sweep
    for (int level = 1; level <= LEVELS; level++) begin
      group_generate[level] = group_generate[level-1]
                            | (NODES[level*WIDTH +: WIDTH] & group_propagate[level-1]
                               & (group_generate[level-1] << (1 << (level-1))));
      group_propagate[level] = group_propagate[level-1]
                             & (~NODES[level*WIDTH +: WIDTH] | (group_propagate[level-1] << (1 << (level-1))));
    end

    // down sweep, carries only
    for (int level = LEVELS - 1; level >= 1; level--) begin
      group_generate[STAGES-level] = group_generate[STAGES-level-1]
                                   | (NODES[(STAGES-level)*WIDTH +: WIDTH] & group_propagate[STAGES-level-1]
                                      & (group_generate[STAGES-level-1] << (1 << (level-1))));
      group_propagate[STAGES-level] = group_propagate[STAGES-level-1];
    end

    carry = {group_generate[STAGES-1][WIDTH-2:0], carry_in};
    sum = half_sum ^ carry;
  end

endmodule
