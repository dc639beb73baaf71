// Full MBIST run on the layout netlist, started and read back through the TAP by the MBIST SVF file
`timescale 1ns/1ps
module gate_mbist_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real FABRIC_PERIOD = 20.0;

  localparam int IR_MBIST_CTRL = 3;
  localparam int IR_MBIST_STATUS = 4;

  localparam int RUN_CYCLES = 4 * 10 * 512 + 15;
  localparam int CYCLES_LIMIT = 50000;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  wire         tck;
  wire         tap_trst_n;
  wire         tap_tms;
  wire         tap_tdi;
  wire         tap_tdo;
  wire         tap_tdo_en;
  wire  [7:0]  scan_out;

  wire         pil_ready;
  wire         rpt_tvalid;
  wire         rpt_tlast;
  wire  [31:0] rpt_tdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;

  notchback_ddt dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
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
    .rpt_tready    (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (1'b1),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hsize     (3'd2),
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
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // Clocks at the signed-off periods
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(FABRIC_PERIOD / 2.0) fabric_clk = ~fabric_clk;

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

  longint core_cycle = 0;
  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Activity window for the power run, counted in core cycles from the start
  string  activity = "";
  longint activity_start = 1000;
  longint activity_cycles = 1000;
  longint start_cycle = -1;

  initial begin
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("activity_start=%d", activity_start));
    void'($value$plusargs("activity_cycles=%d", activity_cycles));
    if (activity != "") begin
      wait (start_cycle >= 0);
      while (core_cycle < start_cycle + activity_start) @(posedge core_clk);
      @(negedge core_clk);
      $dumpfile(activity);
      $dumpvars(0, dut);
      $display("ACTIVITY window from %0.3f ns, core cycle %0d of the run, %0d core cycles", $realtime,
               core_cycle - start_cycle, activity_cycles);
      repeat (activity_cycles) @(posedge core_clk);
      @(negedge core_clk);
      $display("ACTIVITY window ends at %0.3f ns", $realtime);
      $finish;
    end
  end

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string macro_list(logic [13:0] bits);
    string text;
    text = "";
    for (int macro = 0; macro < 14; macro++) begin
      if (bits[macro] !== 1'b0) begin
        if (text != "") text = {text, ", "};
        if (macro == 13) text = {text, "state RAM"};
        else text = {text, $sformatf("bank %0d", macro)};
      end
    end
    return text;
  endfunction

  // The core cycle of each Capture-DR, and the start: the Update-DR of MBIST_CTRL with start = 1
  longint capture_cycle = 0;

  always @(player.scan_begin) capture_cycle = core_cycle;

  always @(player.update) begin
    if (player.scan_ir == IR_MBIST_CTRL && player.scan_tdi[0] === 1'b1) begin
      start_cycle = core_cycle;
      $display("MBIST started through the TAP at core cycle %0d (SVF line %0d)", start_cycle, player.scan_line);
    end
  end

  // Every MBIST_STATUS read, decoded
  logic [31:0] status = '0;
  longint status_cycle = 0;
  int status_reads = 0;

  always @(player.scan_end) begin
    if (player.scan_ir == IR_MBIST_STATUS && player.scan_length == 32) begin
      status = player.scan_tdo[31:0];
      status_cycle = capture_cycle;
      status_reads++;
      if (start_cycle < 0) begin
        $display("MBIST_STATUS %08h: done %b, busy %b, fail %04h, cycles %0d, read before the start", status,
                 status[0], status[1], status[15:2], status[31:16]);
      end else begin
        $display("MBIST_STATUS %08h: done %b, busy %b, fail %04h, cycles %0d, read %0d core cycles after the start",
                 status, status[0], status[1], status[15:2], status[31:16], status_cycle - start_cycle);
      end
    end
  end

  initial begin
    string vectors;
    longint elapsed;
    int cycles;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $display("GATE_MBIST FAIL: no +vectors");
      $finish;
    end
    player.open_vectors(vectors);

    // Fabric released at its clock edge, then the core; the TAP reset comes from the SVF file
    repeat (12) @(posedge core_clk);
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge core_clk);

    // TCK is unrelated to the core clock, so its edges are kept off the core clock's
    #3.1;
    player.play();

    // Verdict: the SVF compares, then the last status read back
    elapsed = status_cycle - start_cycle;
    cycles = int'(status[31:16]);
    $display("SVF played: %0d scans, %0d TCK cycles, %0d mismatches", player.scans, player.cycles, player.errors);
    if (player.errors != 0) fail($sformatf("%0d SVF TDO mismatches", player.errors));
    if (start_cycle < 0) fail("no MBIST start in the SVF file");
    if (status_reads == 0) fail("no MBIST_STATUS read in the SVF file");
    if (status[0] !== 1'b1) fail("done reads 0 at the last status read");
    if (status[1] !== 1'b0) fail("busy reads 1 at the last status read");
    if (status[15:2] !== 14'h0) begin
      fail($sformatf("fail bits %04h: %s", status[15:2], macro_list(status[15:2])));
    end
    if (cycles != RUN_CYCLES) fail($sformatf("cycles %0d, expected %0d", cycles, RUN_CYCLES));
    if (cycles >= CYCLES_LIMIT) fail($sformatf("cycles %0d, not under %0d", cycles, CYCLES_LIMIT));
    if (elapsed < cycles || elapsed >= CYCLES_LIMIT) begin
      fail($sformatf("done read %0d core cycles after the start, %0d cycles reported, limit %0d", elapsed,
                     cycles, CYCLES_LIMIT));
    end
    if (errors == 0) begin
      $display("GATE_MBIST PASS");
    end else begin
      $display("GATE_MBIST FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(real'(4 * CYCLES_LIMIT) * CORE_PERIOD);
    $display("GATE_MBIST FAIL: watchdog");
    $finish;
  end

endmodule
