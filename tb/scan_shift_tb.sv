// Scan shift bench for the stitched netlist: every chain must return its pattern after its length
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam time HALF_PERIOD = 20ns;
  localparam time TCK_HALF_PERIOD = 25ns;
  localparam logic [3:0] SCAN_CFG = 4'h2;

  logic       clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       fabric_rst_n = 1'b0;
  logic       tck = 1'b0;
  logic       tap_trst_n = 1'b0;
  logic       tap_tms = 1'b1;
  logic       tap_tdi = 1'b0;
  wire        tap_tdo;
  wire        tap_tdo_en;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire        pil_ready;
  wire        rpt_tvalid;
  wire        rpt_tlast;
  wire [31:0] rpt_tdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire [31:0] ahb_hrdata;

  // Both trees run from one clock, as the tester's shift clock
  notchback_ddt dut (
    .core_clk      (clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (clk),
    .fabric_rst_n  (fabric_rst_n),
    .tck           (tck),
    .tap_trst_n    (tap_trst_n),
    .pil_valid     (1'b0),
    .pil_first     (1'b0),
    .pil_i         (16'd0),
    .pil_q         (16'd0),
    .pil_bin       (9'd0),
    .pil_ready     (pil_ready),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tlast     (rpt_tlast),
    .rpt_tdata     (rpt_tdata),
    .rpt_tready    (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // TAP access, TMS and TDI set while TCK is low and TDO read just before the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    tap_tms = tms;
    tap_tdi = tdi;
    #(TCK_HALF_PERIOD - 5ns);
    tdo = tap_tdo;
    #5ns;
    tck = 1'b1;
    #(TCK_HALF_PERIOD);
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic tms);
    logic ignored;
    tap_step(tms, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through a shift of width bits and back to Run-Test/Idle
  task automatic tap_shift(input bit instruction, input int width, input logic [31:0] data,
                           output logic [31:0] captured);
    tap_move(1'b1);
    if (instruction) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_move(1'b0);
    captured = '0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      tap_step(bit_index == width - 1, data[bit_index], captured[bit_index]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // Pattern of chain c at shift cycle k: 0011 shifted by c, a gap of zeros longer than any
  // chain, and one walking one whose place differs from chain to chain. With +random the
  // pattern is random data over two chain lengths, as a tester's fill shifts.
  int lengths [CHAINS];
  int longest;
  int pattern_end;
  bit random_fill;
  logic [CHAINS-1:0] fill [];

  function automatic logic pattern(int c, int k);
    int one_at;
    one_at = pattern_end + longest + 8 + 3 * c;
    if (k < 0) begin
      return 1'b0;
    end
    if (k < pattern_end) begin
      return random_fill ? fill[k][c] : logic'(((k + c) >> 1) & 1);
    end
    return k == one_at;
  endfunction

  // Activity window for the power run: from the cycle in which every chain holds random data
  string activity = "";
  int    activity_cycles = 200;

  initial begin
    logic [31:0] captured;
    int cycles;
    int errors [CHAINS];
    int checked [CHAINS];
    int ones [CHAINS];
    int failed;
    int length_offset;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), lengths[c])) begin
        $display("SCAN_SHIFT FAIL: no +length%0d", c);
        $fatal(1);
      end
      longest = lengths[c] > longest ? lengths[c] : longest;
    end
    if (!$value$plusargs("length_offset=%d", length_offset)) begin
      length_offset = 0;
    end
    random_fill = $test$plusargs("random");
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("activity_cycles=%d", activity_cycles));
    if (activity != "" && !random_fill) begin
      $display("SCAN_SHIFT FAIL: +activity needs +random");
      $fatal(1);
    end
    pattern_end = random_fill ? 2 * longest + 40 : longest + 40;
    fill = new[pattern_end];
    foreach (fill[k]) begin
      fill[k] = CHAINS'($urandom());
    end
    cycles = pattern_end + 2 * longest + 8 + 3 * CHAINS + 16;

    // TAP reset, released with TMS high, then test_mode = 1 and reset_hold = 0 in SCAN_CFG
    #100ns;
    tap_trst_n = 1'b1;
    repeat (5) begin
      tap_move(1'b1);
    end
    tap_move(1'b0);
    tap_shift(1'b1, 4, {28'd0, SCAN_CFG}, captured);
    if (captured[3:0] != 4'b0001) begin
      $display("SCAN_SHIFT FAIL: IR captured %b, expected 0001", captured[3:0]);
      $fatal(1);
    end
    tap_shift(1'b0, 2, 32'b01, captured);
    tap_shift(1'b0, 2, 32'b01, captured);
    if (captured[1:0] != 2'b01) begin
      $display("SCAN_SHIFT FAIL: SCAN_CFG read back %b, expected 01", captured[1:0]);
      $fatal(1);
    end
    $display("SCAN_CFG test_mode = 1 through the TAP");

    // Resets released; test mode bypasses the reset synchronizers
    #100ns;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #100ns;

    // Shift: inputs change while the clock is low, outputs are read in the high phase
    for (int c = 0; c < CHAINS; c++) begin
      errors[c] = 0;
      checked[c] = 0;
      ones[c] = 0;
    end
    for (int k = 0; k < cycles; k++) begin
      if (activity != "" && k == longest) begin
        $dumpfile(activity);
        $dumpvars(0, dut);
        $display("ACTIVITY window from %0.3f ns, shift cycle %0d, %0d shift cycles", $realtime, k,
                 activity_cycles);
      end
      if (activity != "" && k == longest + activity_cycles) begin
        $display("ACTIVITY window ends at %0.3f ns", $realtime);
        break;
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern(c, k);
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD / 2);
      for (int c = 0; c < CHAINS; c++) begin
        int sent;
        sent = k - (lengths[c] + length_offset) + 1;
        if (sent >= 0) begin
          checked[c]++;
          ones[c] += sent >= pattern_end && scan_out[c];
          if (scan_out[c] !== pattern(c, sent)) begin
            if (errors[c] < 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d)", c, k, scan_out[c],
                       pattern(c, sent), sent);
            end
            errors[c]++;
          end
        end
      end
      #(HALF_PERIOD / 2);
      clk = 1'b0;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: length %0d, %0d bits checked, %0d mismatches, walking one seen %0d times", c,
               lengths[c] + length_offset, checked[c], errors[c], ones[c]);
      if (errors[c] != 0 || (activity == "" && (ones[c] != 1 || checked[c] < 2 * longest))) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SCAN_SHIFT FAIL: %0d chains", failed);
      $fatal(1);
    end
    $display("SCAN_SHIFT PASS");
    $finish;
  end

endmodule
