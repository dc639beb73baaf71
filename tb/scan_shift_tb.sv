// Scan shift bench for the stitched netlist: every chain must return its pattern after its length.
// Test mode is entered and left by the scan setup and scan exit SVF files.
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam time HALF_PERIOD = 20ns;

  logic       clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       fabric_rst_n = 1'b0;
  wire        tck;
  wire        tap_trst_n;
  wire        tap_tms;
  wire        tap_tdi;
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

  // Delays of one corner, for the event simulator only
`ifndef VERILATOR
  string sdf = "";

  initial begin
    if ($value$plusargs("sdf=%s", sdf)) begin
      $display("SDF annotation of %s", sdf);
      $sdf_annotate(sdf, dut);
    end
  end
`endif

  svf_player player (
    .tck    (tck),
    .trst_n (tap_trst_n),
    .tms    (tap_tms),
    .tdi    (tap_tdi),
    .tdo    (tap_tdo)
  );

  // Pattern of chain c at shift cycle k: 0011 shifted by c, a gap of zeros longer than any
  // chain, and one walking one whose place differs from chain to chain. Every bit passes every
  // flop, so each flop goes from 0 to 1 and from 1 to 0. With +random the pattern is random
  // data over two chain lengths, as a tester's fill shifts.
  int lengths [CHAINS];
  int longest;
  int pattern_end;
  bit random_fill;
  logic [CHAINS-1:0] fill [];

  function automatic logic pattern(int c, int k);
    int one_at;
    logic [CHAINS-1:0] word;
    one_at = pattern_end + longest + 8 + 3 * c;
    if (k < 0) begin
      return 1'b0;
    end
    if (k < pattern_end && random_fill) begin
      word = fill[k];
      return word[c];
    end
    if (k < pattern_end) begin
      return ((k + c) >> 1) % 2 == 1;
    end
    return k == one_at;
  endfunction

  // Activity window for the power run: from the cycle in which every chain holds random data
  string activity = "";
  int    activity_cycles = 200;

  initial begin
    string vectors;
    int setup_scans;
    int cycles;
    int errors [CHAINS];
    int checked [CHAINS];
    int ones [CHAINS];
    int failed;
    int length_offset;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length;
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length)) begin
        $display("SCAN_SHIFT FAIL: no +length%0d", c);
        $fatal(1);
      end
      lengths[c] = length;
      longest = length > longest ? length : longest;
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

    // Scan setup SVF with the clock stopped and the resets held: TAP reset, IDCODE, test mode on
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("SCAN_SHIFT FAIL: no +vectors");
      $fatal(1);
    end
    player.open_vectors(vectors);
    #100ns;
    player.play();
    if (player.errors != 0 || player.finished || player.scans == 0) begin
      $display("SCAN_SHIFT FAIL: scan setup SVF, %0d scans, %0d mismatches", player.scans, player.errors);
      $fatal(1);
    end
    $display("SCAN_CFG test_mode = 1 through the scan setup SVF: %0d scans, %0d TCK cycles", player.scans,
             player.cycles);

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

    // Scan exit SVF with the clock stopped: test mode off and read back
    if (activity == "") begin
      #100ns;
      setup_scans = player.scans;
      player.play();
      if (player.errors != 0 || player.scans == setup_scans) begin
        $display("SCAN_SHIFT FAIL: scan exit SVF, %0d scans, %0d mismatches", player.scans - setup_scans,
                 player.errors);
        $fatal(1);
      end
      $display("SCAN_CFG back to function through the scan exit SVF: %0d scans", player.scans - setup_scans);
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
