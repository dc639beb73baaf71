// Four-state check that no control output of notchback_ddt is unknown after reset
`timescale 1ns/1ps

module icarus_reset_x;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b1;
  logic        tck = 1'b0;
  logic        tap_trst_n = 1'b1;
  logic        pil_valid = 1'b0;
  logic        pil_first = 1'b0;
  logic [15:0] pil_i = '0;
  logic [15:0] pil_q = '0;
  logic [8:0]  pil_bin = '0;
  wire         pil_ready;
  wire         rpt_tvalid;
  wire         rpt_tlast;
  wire  [31:0] rpt_tdata;
  logic        rpt_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = '0;
  logic [3:0]  ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  wire         tap_tdo;
  wire         tap_tdo_en;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  notchback_ddt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .tck           (tck),
    .tap_trst_n    (tap_trst_n),
    .pil_valid     (pil_valid),
    .pil_first     (pil_first),
    .pil_i         (pil_i),
    .pil_q         (pil_q),
    .pil_bin       (pil_bin),
    .pil_ready     (pil_ready),
    .rpt_tvalid    (rpt_tvalid),
    .rpt_tlast     (rpt_tlast),
    .rpt_tdata     (rpt_tdata),
    .rpt_tready    (rpt_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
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

  // Clocks with unrelated phases
  initial begin
    #1.3;
    forever begin
      core_clk = 1'b1;
      #4.1665;
      core_clk = 1'b0;
      #4.1665;
    end
  end

  initial begin
    #7.1;
    forever begin
      fabric_clk = 1'b1;
      #10.0;
      fabric_clk = 1'b0;
      #10.0;
    end
  end

  initial begin
    #17.9;
    forever begin
      tck = 1'b1;
      #25.0;
      tck = 1'b0;
      #25.0;
    end
  end

  // Checks start once the resets have acted
  bit checking = 1'b0;
  int unknowns = 0;
  int checks = 0;

  task automatic report_unknown(string name, logic value);
    unknowns++;
    if (unknowns <= 10) $display("unknown %s = %b at %t", name, value, $realtime);
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(pil_ready)) report_unknown("pil_ready", pil_ready);
      if ($isunknown(rpt_tvalid)) report_unknown("rpt_tvalid", rpt_tvalid);
      if ($isunknown(rpt_tlast)) report_unknown("rpt_tlast", rpt_tlast);
    end
  end

  always @(posedge fabric_clk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", ahb_hreadyout);
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", ahb_hresp);
    end
  end

  always @(negedge tck) begin
    if (checking) begin
      if ($isunknown(tap_tdo_en)) report_unknown("tap_tdo_en", tap_tdo_en);
    end
  end

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    $timeformat(-9, 1, " ns", 0);

    // All three resets low together, each past its minimum length
    #2;
    if (!skip_reset) begin
      core_rst_n = 1'b0;
      fabric_rst_n = 1'b0;
      tap_trst_n = 1'b0;
    end
    #1;
    checking = 1'b1;
    repeat (4) @(posedge fabric_clk);
    #60;
    tap_trst_n = 1'b1;
    @(posedge fabric_clk);
    fabric_rst_n <= 1'b1;
    repeat (3) @(posedge core_clk);
    #2;
    core_rst_n = 1'b1;

    // Idle after the release, TAP walking to Run-Test/Idle
    @(negedge tck);
    tap_tms = 1'b0;
    repeat (400) @(posedge core_clk);

    if (unknowns == 0 && checks > 0) begin
      $display("RESET_X PASS: %0d core cycles without an unknown control output", checks);
    end else begin
      $display("RESET_X FAIL: %0d unknown control outputs", unknowns);
    end
    $finish;
  end

endmodule
