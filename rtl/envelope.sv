// Sequential envelope estimate max + min/4 + min/8 of a complex value
//
// The start cycle takes the real and imaginary parts, the next two replace each
// by its magnitude, the third orders them and the fourth forms the sum. One adder
// serves all four steps. The magnitude and done follow five cycles after start.
module envelope (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] re,
  input  logic [31:0] im,
  output logic        done,
  output logic [31:0] magnitude
);

  localparam logic [1:0] STEP_ABS_FIRST = 2'd0;
  localparam logic [1:0] STEP_ABS_SECOND = 2'd1;
  localparam logic [1:0] STEP_ORDER = 2'd2;
  localparam logic [1:0] STEP_SUM = 2'd3;

  logic        busy;
  logic [1:0]  step;
  // real and imaginary part until ordered
  logic [31:0] larger;
  logic [31:0] smaller;

  // one adder for every step
  logic [31:0] quarter;
  logic [31:0] eighth;
  logic [31:0] sum_bits;
  logic [31:0] carry_bits;
  logic [32:0] operand_a;
  logic [32:0] operand_b;
  logic        carry_in;
  logic [32:0] result;

  assign quarter = smaller >> 2;
  assign eighth = smaller >> 3;
  assign sum_bits = larger ^ quarter ^ eighth;
  assign carry_bits = (larger & quarter) | (larger & eighth) | (quarter & eighth);

  always_comb begin
    case (step)
      STEP_ABS_FIRST: begin
        operand_a = {1'b0, larger ^ {32{larger[31]}}};
        operand_b = '0;
        carry_in = larger[31];
      end
      STEP_ABS_SECOND: begin
        operand_a = {1'b0, smaller ^ {32{smaller[31]}}};
        operand_b = '0;
        carry_in = smaller[31];
      end
      STEP_ORDER: begin
        operand_a = {1'b0, larger};
        operand_b = ~{1'b0, smaller};
        carry_in = 1'b1;
      end
      default: begin
        operand_a = {1'b0, sum_bits};
        operand_b = {carry_bits, 1'b0};
        carry_in = 1'b0;
      end
    endcase
  end

  brent_kung_adder #(
    .WIDTH (33)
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
      step <= STEP_ABS_FIRST;
      done <= 1'b0;
    end else begin
      done <= busy & (step == STEP_SUM) & ~start;
      if (start) begin
        busy <= 1'b1;
        step <= STEP_ABS_FIRST;
      end else if (busy) begin
        busy <= (step != STEP_SUM);
        step <= step + 2'd1;
      end
    end
  end

  // datapath
  always_ff @(posedge clk) begin
    if (start) begin
      larger <= re;
      smaller <= im;
    end else if (busy) begin
      case (step)
        STEP_ABS_FIRST: larger <= result[31:0];
        STEP_ABS_SECOND: smaller <= result[31:0];
        STEP_ORDER: begin
          if (result[32]) begin
            larger <= smaller;
            smaller <= larger;
          end
        end
        default: larger <= result[31:0];
      endcase
    end
  end

  assign magnitude = larger;

endmodule
