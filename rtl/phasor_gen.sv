// Phasor generator of one lane. A Doppler phase steps through the twelve
// stored symbols of a slot and three delay phases step once per bin, and
// one eighth-wave table lookup a cycle turns the selected phase into a
// cosine and sine pair. The pair leaves at edge 4, in step with the operand.
module phasor_gen (
  input  logic               clk,
  input  logic               load,
  input  logic [23:0]        prm_phase,
  input  logic [23:0]        prm_dstep,
  input  logic [71:0]        prm_delay_step,
  input  logic               slot_valid,
  input  logic               slot_pass_start,
  input  logic               slot_first,
  input  logic [3:0]         slot_cycle,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  logic [23:0] start_phase;
  logic [23:0] doppler_step;
  logic [23:0] delay_step [3];
  logic [23:0] delay_phase [3];
  logic [23:0] phase;
  logic [23:0] doppler_next;
  logic [23:0] delay_current;
  logic [23:0] delay_increment;
  logic [23:0] delay_next;
  logic [1:0]  delay_index;
  logic        doppler_cycle;
  logic [7:0]  table_address;
  logic [14:0] table_cosine;
  logic [14:0] table_sine;
  logic [14:0] folded_cosine;
  logic [14:0] folded_sine;
  logic [2:0]  octant;
  logic [14:0] base_cosine;
  logic [14:0] base_sine;

  // pass parameters
  always_ff @(posedge clk) begin
    if (load) begin
      start_phase <= prm_phase;
      doppler_step <= prm_dstep;
      delay_step[0] <= prm_delay_step[23:0];
      delay_step[1] <= prm_delay_step[47:24];
      delay_step[2] <= prm_delay_step[71:48];
    end
  end

  // phase selection and stepping (edge 2)
  assign doppler_cycle = slot_cycle < 4'd12;
  // Cycles 12, 13 and 14 carry the early, prompt and late delay MACs, and
  // their low two bits count 0, 1 and 2.
  assign delay_index = slot_cycle[1:0];

  always_comb begin
    case (delay_index)
      2'd0: begin
        delay_current = delay_phase[0];
        delay_increment = delay_step[0];
      end
      2'd1: begin
        delay_current = delay_phase[1];
        delay_increment = delay_step[1];
      end
      default: begin
        delay_current = delay_phase[2];
        delay_increment = delay_step[2];
      end
    endcase
  end

  prefix_adder #(.WIDTH(24)) doppler_adder (
    .a        (phase),
    .b        (doppler_step),
    .carry_in (1'b0),
    .sum      (doppler_next)
  );

  prefix_adder #(.WIDTH(24)) delay_adder (
    .a        (delay_current),
    .b        (delay_increment),
    .carry_in (1'b0),
    .sum      (delay_next)
  );

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      if (slot_cycle == 4'd0) begin
        phase <= start_phase;
      end else if (doppler_cycle) begin
        phase <= doppler_next;
      end else begin
        phase <= delay_current;
      end
    end
  end

  // Bin k uses k times the delay step in slot k+1, so the phases step only
  // after slot 0 and restart at every pass.
  always_ff @(posedge clk) begin
    if (slot_valid & slot_pass_start) begin
      delay_phase[0] <= '0;
      delay_phase[1] <= '0;
      delay_phase[2] <= '0;
    end else if (slot_valid & ~doppler_cycle & ~slot_first) begin
      delay_phase[delay_index] <= delay_next;
    end
  end

  // table lookup (edge 3)
  assign table_address = phase[20:13] ^ {8{phase[21]}};

  phasor_table rom (
    .address (table_address),
    .cosine  (table_cosine),
    .sine    (table_sine)
  );

  always_ff @(posedge clk) begin
    folded_cosine <= table_cosine;
    folded_sine <= table_sine;
    octant <= phase[23:21];
  end

  // octant swap and quadrant signs (edge 4)
  assign base_cosine = octant[0] ? folded_sine : folded_cosine;
  assign base_sine = octant[0] ? folded_cosine : folded_sine;

  always_ff @(posedge clk) begin
    case (octant[2:1])
      2'd0: begin
        cosine <= $signed({1'b0, base_cosine});
        sine <= $signed({1'b0, base_sine});
      end
      2'd1: begin
        cosine <= -$signed({1'b0, base_sine});
        sine <= $signed({1'b0, base_cosine});
      end
      2'd2: begin
        cosine <= -$signed({1'b0, base_cosine});
        sine <= -$signed({1'b0, base_sine});
      end
      default: begin
        cosine <= $signed({1'b0, base_sine});
        sine <= -$signed({1'b0, base_cosine});
      end
    endcase
  end

endmodule
