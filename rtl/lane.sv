// One correlation lane. It follows the sequencer's slot bus, takes one
// history operand a cycle at edge 4, and runs twelve Doppler MACs and then
// three delay MACs in every 15-cycle slot. The delay sums are final at edge 7
// of the tail slot's last cycle and hold until the next pass start reaches
// the accumulators. The lane clock runs only while a pass is in flight.
module lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               ctl_valid,
  input  logic               ctl_pass_start,
  input  logic [3:0]         ctl_cycle,
  input  logic [8:0]         ctl_bin,
  input  logic               ctl_tail,
  input  logic [95:0]        ch_data,
  input  logic [2:0]         ch_valid,
  input  logic [1:0]         ch_sel,
  input  logic [23:0]        prm_phase,
  input  logic [23:0]        prm_dstep,
  input  logic [71:0]        prm_delay_step,
  output logic signed [47:0] sum_e_re,
  output logic signed [47:0] sum_e_im,
  output logic signed [47:0] sum_p_re,
  output logic signed [47:0] sum_p_im,
  output logic signed [47:0] sum_l_re,
  output logic signed [47:0] sum_l_im
);

  typedef struct packed {
    logic       valid;
    logic       pass_start;
    logic       first;
    logic [3:0] cycle;
  } slot_control_t;

  logic          gated_clk;
  logic          gate_enable;
  slot_control_t slot_fetch;
  slot_control_t slot_phase;
  slot_control_t slot_table;
  slot_control_t slot_operand;
  logic [1:0]    drain;

  logic [31:0]        channel_word;
  logic               channel_live;
  logic signed [19:0] operand_re;
  logic signed [19:0] operand_im;
  logic signed [19:0] doppler_re;
  logic signed [19:0] doppler_im;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  // lane clock gate
  assign gate_enable = ctl_valid | slot_fetch.valid | slot_phase.valid | slot_table.valid
                     | slot_operand.valid | (|drain);

  clock_gate gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // slot control pipeline (edges 1 to 4, then 5 and 6 for the gate)
  // Slot 0 has no delay MACs. The tail slot's bin number wraps to 0 in nine
  // bits, so the tail flag tells the two apart.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_fetch <= '0;
      slot_phase <= '0;
      slot_table <= '0;
      slot_operand <= '0;
      drain <= '0;
    end else begin
      slot_fetch <= {ctl_valid, ctl_valid & ctl_pass_start, (ctl_bin == 9'd0) & ~ctl_tail, ctl_cycle};
      slot_phase <= slot_fetch;
      slot_table <= slot_phase;
      slot_operand <= slot_table;
      drain <= {drain[0], slot_operand.valid};
    end
  end

  // phasors, parameters loaded at edge 1 of the pass
  phasor_gen phasor (
    .clk             (gated_clk),
    .load            (ctl_valid & ctl_pass_start),
    .prm_phase       (prm_phase),
    .prm_dstep       (prm_dstep),
    .prm_delay_step  (prm_delay_step),
    .slot_valid      (slot_fetch.valid),
    .slot_pass_start (slot_fetch.pass_start),
    .slot_first      (slot_fetch.first),
    .slot_cycle      (slot_fetch.cycle),
    .cosine          (cosine),
    .sine            (sine)
  );

  // operand register (edge 4)
  always_comb begin
    case (ch_sel)
      2'd0: channel_word = ch_data[31:0];
      2'd1: channel_word = ch_data[63:32];
      2'd2: channel_word = ch_data[95:64];
      default: channel_word = '0;
    endcase
  end

  assign channel_live = (ch_sel != 2'd3) & ch_valid[ch_sel];

  always_ff @(posedge gated_clk) begin
    if (slot_table.cycle >= 4'd12) begin
      operand_re <= doppler_re;
      operand_im <= doppler_im;
    end else if (channel_live) begin
      operand_re <= 20'(signed'(channel_word[31:16]));
      operand_im <= 20'(signed'(channel_word[15:0]));
    end else begin
      operand_re <= '0;
      operand_im <= '0;
    end
  end

  // multiply and accumulate (edges 5 to 8)
  cmac mac (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .operand_re    (operand_re),
    .operand_im    (operand_im),
    .cosine        (cosine),
    .sine          (sine),
    .doppler_mac   (slot_operand.valid & (slot_operand.cycle < 4'd12)),
    .doppler_first (slot_operand.cycle == 4'd0),
    .doppler_last  (slot_operand.valid & (slot_operand.cycle == 4'd11)),
    .delay_mac     (slot_operand.valid & ~slot_operand.first & (slot_operand.cycle >= 4'd12)),
    .clear         (slot_operand.pass_start),
    .doppler_re    (doppler_re),
    .doppler_im    (doppler_im),
    .sum_e_re      (sum_e_re),
    .sum_e_im      (sum_e_im),
    .sum_p_re      (sum_p_re),
    .sum_p_im      (sum_p_im),
    .sum_l_re      (sum_l_re),
    .sum_l_im      (sum_l_im)
  );

endmodule
