// Sequential CORDIC in vectoring mode for the phase error
//
// The cycle after start folds the vector into the right half plane (negating both
// parts and starting the angle at half a turn when x is negative). Each of the next
// sixteen cycles rotates by atan(2^-i) toward the x axis and accumulates the angle,
// where one turn is 2^24. The angle and done follow 18 cycles after start. The
// caller holds x_in and y_in until the cycle after start.
module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] x_in,
  input  logic [31:0] y_in,
  output logic        done,
  output logic [23:0] angle
);

  logic        busy;
  logic        folding;
  logic [3:0]  iteration;
  logic [35:0] x;
  logic [35:0] y;

  // atan_i = round(atan(2^-i) / (2*pi) * 2^24)
  logic [23:0] arctangent;

  always_comb begin
    case (iteration)
      4'd0:  arctangent = 24'd2097152;
      4'd1:  arctangent = 24'd1238021;
      4'd2:  arctangent = 24'd654136;
      4'd3:  arctangent = 24'd332050;
      4'd4:  arctangent = 24'd166669;
      4'd5:  arctangent = 24'd83416;
      4'd6:  arctangent = 24'd41718;
      4'd7:  arctangent = 24'd20860;
      4'd8:  arctangent = 24'd10430;
      4'd9:  arctangent = 24'd5215;
      4'd10: arctangent = 24'd2608;
      4'd11: arctangent = 24'd1304;
      4'd12: arctangent = 24'd652;
      4'd13: arctangent = 24'd326;
      4'd14: arctangent = 24'd163;
      default: arctangent = 24'd81;
    endcase
  end

  // operands: fold first, then rotate
  logic        fold;
  logic        y_negative;
  logic [35:0] x_shifted;
  logic [35:0] y_shifted;
  logic [35:0] x_operand_a;
  logic [35:0] x_operand_b;
  logic        x_carry;
  logic [35:0] y_operand_a;
  logic [35:0] y_operand_b;
  logic        y_carry;
  logic [35:0] x_next;
  logic [35:0] y_next;
  logic [23:0] angle_next;

  assign fold = x_in[31];
  assign y_negative = y[35];
  assign x_shifted = $signed(x) >>> iteration;
  assign y_shifted = $signed(y) >>> iteration;

  always_comb begin
    if (folding) begin
      x_operand_a = '0;
      x_operand_b = {{4{x_in[31]}}, x_in} ^ {36{fold}};
      x_carry = fold;
      y_operand_a = '0;
      y_operand_b = {{4{y_in[31]}}, y_in} ^ {36{fold}};
      y_carry = fold;
    end else begin
      x_operand_a = x;
      x_operand_b = y_shifted ^ {36{y_negative}};
      x_carry = y_negative;
      y_operand_a = y;
      y_operand_b = x_shifted ^ {36{~y_negative}};
      y_carry = ~y_negative;
    end
  end

  brent_kung_adder #(
    .WIDTH (36)
  ) u_x_adder (
    .a        (x_operand_a),
    .b        (x_operand_b),
    .carry_in (x_carry),
    .sum      (x_next)
  );

  brent_kung_adder #(
    .WIDTH (36)
  ) u_y_adder (
    .a        (y_operand_a),
    .b        (y_operand_b),
    .carry_in (y_carry),
    .sum      (y_next)
  );

  brent_kung_adder #(
    .WIDTH (24)
  ) u_angle_adder (
    .a        (angle),
    .b        (arctangent ^ {24{y_negative}}),
    .carry_in (y_negative),
    .sum      (angle_next)
  );

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      folding <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      done <= busy & ~folding & (iteration == 4'd15) & ~start;
      if (start) begin
        busy <= 1'b1;
        folding <= 1'b1;
        iteration <= '0;
      end else if (folding) begin
        folding <= 1'b0;
      end else if (busy) begin
        busy <= (iteration != 4'd15);
        iteration <= iteration + 4'd1;
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (folding) begin
      x <= x_next;
      y <= y_next;
      angle <= fold ? 24'h800000 : 24'h000000;
    end else if (busy) begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
    end
  end

endmodule
