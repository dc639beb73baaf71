// Sequential restoring divider for the normalized discriminators
//
// For unsigned a and b the result is floor(|a - b| * 2^15 / (a + b)), clamped to
// 32767 and given the sign of a - b, or 0 when a + b is 0. After the start cycle,
// one cycle forms the sum and two the magnitude of the difference, then sixteen
// cycles give one quotient bit each and a last cycle applies clamp and sign. The
// quotient and done follow 21 cycles after start. The caller holds a and b for the
// three cycles after start, so that no operand passes through the start decode.
module divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        done,
  output logic [15:0] quotient
);

  localparam logic [4:0] STEP_SUM = 5'd0;
  localparam logic [4:0] STEP_DIFFERENCE = 5'd1;
  localparam logic [4:0] STEP_MAGNITUDE = 5'd2;
  localparam logic [4:0] STEP_FINISH = 5'd19;

  logic        busy;
  logic [4:0]  step;
  logic [32:0] denominator;
  logic [33:0] remainder;
  logic        negative;
  logic [15:0] bits;

  // one adder for every step
  logic [34:0] operand_a;
  logic [34:0] operand_b;
  logic        carry_in;
  logic [34:0] result;

  always_comb begin
    if (step == STEP_SUM) begin
      operand_a = {3'b000, a};
      operand_b = {3'b000, b};
      carry_in = 1'b0;
    end else if (step == STEP_DIFFERENCE) begin
      operand_a = {3'b000, a};
      operand_b = ~{3'b000, b};
      carry_in = 1'b1;
    end else if (step == STEP_MAGNITUDE) begin
      operand_a = {3'b000, b};
      operand_b = ~{3'b000, a};
      carry_in = 1'b1;
    end else begin
      operand_a = {1'b0, remainder};
      operand_b = ~{2'b00, denominator};
      carry_in = 1'b1;
    end
  end

  brent_kung_adder #(
    .WIDTH (35)
  ) u_adder (
    .a        (operand_a),
    .b        (operand_b),
    .carry_in (carry_in),
    .sum      (result)
  );

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & (step == STEP_FINISH) & ~start;
      if (start) begin
        busy <= 1'b1;
        step <= STEP_SUM;
      end else if (busy) begin
        busy <= (step != STEP_FINISH);
        step <= step + 5'd1;
      end
    end
  end

  // datapath
  logic        fits;
  logic [14:0] clamped;

  assign fits = ~result[34];
  assign clamped = bits[15] ? 15'h7fff : bits[14:0];

  always_ff @(posedge clk) begin
    if (busy && !start) begin
      if (step == STEP_SUM) begin
        denominator <= result[32:0];
      end else if (step == STEP_DIFFERENCE) begin
        remainder <= result[33:0];
        negative <= result[34];
      end else if (step == STEP_MAGNITUDE) begin
        if (negative) begin
          remainder <= result[33:0];
        end
      end else if (step == STEP_FINISH) begin
        if (denominator == '0) begin
          quotient <= '0;
        end else if (negative) begin
          quotient <= -{1'b0, clamped};
        end else begin
          quotient <= {1'b0, clamped};
        end
      end else begin
        remainder <= {(fits ? result[32:0] : remainder[32:0]), 1'b0};
        bits <= {bits[14:0], fits};
      end
    end
  end

endmodule
