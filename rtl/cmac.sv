// Complex multiply-accumulate of one lane. The operand is multiplied by the
// conjugate phasor in two stages (carry-save products, then re and im), and
// the result goes either to the Doppler accumulator, whose bin sum is
// rounded into a holding register, or to the three delay accumulators in turn.
// Accumulators update at edge 7 and the holding register at edge 8.
module cmac (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [19:0] operand_re,
  input  logic signed [19:0] operand_im,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,
  input  logic               doppler_mac,
  input  logic               doppler_first,
  input  logic               doppler_last,
  input  logic               delay_mac,
  input  logic               clear,
  output logic signed [19:0] doppler_re,
  output logic signed [19:0] doppler_im,
  output logic signed [47:0] sum_e_re,
  output logic signed [47:0] sum_e_im,
  output logic signed [47:0] sum_p_re,
  output logic signed [47:0] sum_p_im,
  output logic signed [47:0] sum_l_re,
  output logic signed [47:0] sum_l_im
);

  typedef struct packed {
    logic       doppler_mac;
    logic       doppler_first;
    logic       doppler_last;
    logic       delay_mac;
    logic       clear;
  } mac_control_t;

  function automatic logic [35:0] majority(input logic [35:0] x, input logic [35:0] y,
                                           input logic [35:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // Round half up at bit 16 and saturate to 20 bits.
  function automatic logic [19:0] round_doppler(input logic [35:0] accumulator);
    logic [20:0] rounded;
    logic [19:0] result;
    rounded = {accumulator[35], accumulator[35:16]} + {20'd0, accumulator[15]};
    if (rounded[20] != rounded[19]) begin
      result = {rounded[20], {19{~rounded[20]}}};
    end else begin
      result = rounded[19:0];
    end
    return result;
  endfunction

  mac_control_t control_product;
  mac_control_t control_complex;
  logic         doppler_done;

  logic [35:0] ac_sum_next;
  logic [35:0] ac_carry_next;
  logic [35:0] bs_sum_next;
  logic [35:0] bs_carry_next;
  logic [35:0] bc_sum_next;
  logic [35:0] bc_carry_next;
  logic [35:0] as_sum_next;
  logic [35:0] as_carry_next;
  logic [35:0] ac_sum;
  logic [35:0] ac_carry;
  logic [35:0] bs_sum;
  logic [35:0] bs_carry;
  logic [35:0] bc_sum;
  logic [35:0] bc_carry;
  logic [35:0] as_sum;
  logic [35:0] as_carry;

  logic [35:0] re_first_sum;
  logic [35:0] re_first_majority;
  logic [35:0] re_first_carry;
  logic [35:0] re_second_sum;
  logic [35:0] re_second_majority;
  logic [35:0] re_second_carry;
  logic [35:0] im_first_sum;
  logic [35:0] im_first_majority;
  logic [35:0] im_first_carry;
  logic [35:0] im_second_sum;
  logic [35:0] im_second_majority;
  logic [35:0] im_second_carry;
  logic [35:0] product_re_next;
  logic [35:0] product_im_next;
  logic [35:0] product_re;
  logic [35:0] product_im;

  logic [35:0] doppler_base_re;
  logic [35:0] doppler_base_im;
  logic [35:0] doppler_next_re;
  logic [35:0] doppler_next_im;
  logic [35:0] doppler_acc_re;
  logic [35:0] doppler_acc_im;
  logic [47:0] delay_next_re;
  logic [47:0] delay_next_im;

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_product <= '0;
      control_complex <= '0;
      doppler_done <= 1'b0;
    end else begin
      control_product <= {doppler_mac, doppler_first, doppler_last, delay_mac, clear};
      control_complex <= control_product;
      doppler_done <= control_complex.doppler_last;
    end
  end

  // stage 1: products in carry-save form (edge 5)
  booth_multiplier #(.WIDTH_A(20), .WIDTH_B(16)) multiplier_ac (
    .multiplicand (operand_re),
    .multiplier   (cosine),
    .sum          (ac_sum_next),
    .carry        (ac_carry_next)
  );

  booth_multiplier #(.WIDTH_A(20), .WIDTH_B(16)) multiplier_bs (
    .multiplicand (operand_im),
    .multiplier   (sine),
    .sum          (bs_sum_next),
    .carry        (bs_carry_next)
  );

  booth_multiplier #(.WIDTH_A(20), .WIDTH_B(16)) multiplier_bc (
    .multiplicand (operand_im),
    .multiplier   (cosine),
    .sum          (bc_sum_next),
    .carry        (bc_carry_next)
  );

  booth_multiplier #(.WIDTH_A(20), .WIDTH_B(16)) multiplier_as (
    .multiplicand (operand_re),
    .multiplier   (sine),
    .sum          (as_sum_next),
    .carry        (as_carry_next)
  );

  always_ff @(posedge clk) begin
    ac_sum <= ac_sum_next;
    ac_carry <= ac_carry_next;
    bs_sum <= bs_sum_next;
    bs_carry <= bs_carry_next;
    bc_sum <= bc_sum_next;
    bc_carry <= bc_carry_next;
    as_sum <= as_sum_next;
    as_carry <= as_carry_next;
  end

  // stage 2: re = ac + bs, im = bc - as (edge 6)
  assign re_first_sum = ac_sum ^ ac_carry ^ bs_sum;
  assign re_first_majority = majority(ac_sum, ac_carry, bs_sum);
  assign re_first_carry = {re_first_majority[34:0], 1'b0};
  assign re_second_sum = re_first_sum ^ re_first_carry ^ bs_carry;
  assign re_second_majority = majority(re_first_sum, re_first_carry, bs_carry);
  assign re_second_carry = {re_second_majority[34:0], 1'b0};

  // The subtraction inverts both carry-save halves of a*s and puts the two
  // missing ones into the free low bits of the carry vectors.
  assign im_first_sum = bc_sum ^ bc_carry ^ ~as_sum;
  assign im_first_majority = majority(bc_sum, bc_carry, ~as_sum);
  assign im_first_carry = {im_first_majority[34:0], 1'b1};
  assign im_second_sum = im_first_sum ^ im_first_carry ^ ~as_carry;
  assign im_second_majority = majority(im_first_sum, im_first_carry, ~as_carry);
  assign im_second_carry = {im_second_majority[34:0], 1'b1};

  prefix_adder #(.WIDTH(36)) product_adder_re (
    .a        (re_second_sum),
    .b        (re_second_carry),
    .carry_in (1'b0),
    .sum      (product_re_next)
  );

  prefix_adder #(.WIDTH(36)) product_adder_im (
    .a        (im_second_sum),
    .b        (im_second_carry),
    .carry_in (1'b0),
    .sum      (product_im_next)
  );

  always_ff @(posedge clk) begin
    product_re <= product_re_next;
    product_im <= product_im_next;
  end

  // Doppler accumulator (edge 7)
  assign doppler_base_re = control_complex.doppler_first ? '0 : doppler_acc_re;
  assign doppler_base_im = control_complex.doppler_first ? '0 : doppler_acc_im;

  prefix_adder #(.WIDTH(36)) doppler_adder_re (
    .a        (doppler_base_re),
    .b        (product_re),
    .carry_in (1'b0),
    .sum      (doppler_next_re)
  );

  prefix_adder #(.WIDTH(36)) doppler_adder_im (
    .a        (doppler_base_im),
    .b        (product_im),
    .carry_in (1'b0),
    .sum      (doppler_next_im)
  );

  always_ff @(posedge clk) begin
    if (control_complex.doppler_mac) begin
      doppler_acc_re <= doppler_next_re;
      doppler_acc_im <= doppler_next_im;
    end
  end

  // Doppler sum holding register (edge 8)
  always_ff @(posedge clk) begin
    if (doppler_done) begin
      doppler_re <= round_doppler(doppler_acc_re);
      doppler_im <= round_doppler(doppler_acc_im);
    end
  end

  // delay accumulators (edge 7)
  // The three sums form a ring with one adder pair at its head. Each delay
  // MAC adds into the head and turns the ring by one place, so after the
  // three delay MACs of a slot every sum is back in its own register.
  prefix_adder #(.WIDTH(48)) delay_adder_re (
    .a        (sum_e_re),
    .b        ({{12{product_re[35]}}, product_re}),
    .carry_in (1'b0),
    .sum      (delay_next_re)
  );

  prefix_adder #(.WIDTH(48)) delay_adder_im (
    .a        (sum_e_im),
    .b        ({{12{product_im[35]}}, product_im}),
    .carry_in (1'b0),
    .sum      (delay_next_im)
  );

  always_ff @(posedge clk) begin
    if (control_complex.clear) begin
      sum_e_re <= '0;
      sum_e_im <= '0;
      sum_p_re <= '0;
      sum_p_im <= '0;
      sum_l_re <= '0;
      sum_l_im <= '0;
    end else if (control_complex.delay_mac) begin
      sum_e_re <= sum_p_re;
      sum_e_im <= sum_p_im;
      sum_p_re <= sum_l_re;
      sum_p_im <= sum_l_im;
      sum_l_re <= delay_next_re;
      sum_l_im <= delay_next_im;
    end
  end

endmodule
