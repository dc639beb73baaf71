// Full MBIST run on the layout netlist, started and read back through the TAP alone
`timescale 1ns/1ps
module gate_mbist_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real FABRIC_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DD7_A0C3;

  localparam int RUN_CYCLES = 4 * 10 * 512 + 15;
  localparam int CYCLES_LIMIT = 50000;

  // Slack between the cycles field and the bench's own count from Update-DR to Capture-DR: the
  // start synchronizer, the done synchronizer into TCK and one status poll of 38 TCK cycles
  localparam int POLL_SLACK = 300;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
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

  // TCK is unrelated to the core clock, so its edges are kept off the core clock's
  initial begin
    #3.1;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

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

  // One TCK cycle: TMS and TDI change on the falling edge, TDO is read at the rising edge
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // From Run-Test/Idle through one scan and back to Run-Test/Idle, LSB first. The core cycles
  // of its Capture-DR and Update-DR are kept for the bench's own count.
  longint capture_cycle = 0;
  longint update_cycle = 0;

  task automatic tap_scan(input bit instruction, input int width, input logic [31:0] data,
                          output logic [31:0] captured);
    logic tdo;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    capture_cycle = core_cycle;
    captured = '0;
    for (int position = 0; position < width; position++) begin
      tap_step(position == width - 1, data[position], tdo);
      captured[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    @(negedge tck);
    update_cycle = core_cycle;
    tap_tms = 1'b0;
    @(posedge tck);
  endtask

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  task automatic instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_scan(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR captured %b, expected 0001", captured[3:0]));
  endtask

  function automatic string macro_list(logic [13:0] bits);
    string text;
    text = "";
    for (int macro = 0; macro < 14; macro++) begin
      if (bits[macro] !== 1'b0) begin
        text = {text, text == "" ? "" : ", ", macro == 13 ? "state RAM" : $sformatf("bank %0d", macro)};
      end
    end
    return text;
  endfunction

  initial begin
    logic [31:0] captured;
    logic [31:0] status;
    longint elapsed;
    int polls;
    bit busy_seen;
    int cycles;

    // Every reset asserted, the TAP released with TMS high, the fabric at its clock edge,
    // then the core
    repeat (12) @(posedge core_clk);
    @(negedge tck);
    tap_tms = 1'b1;
    #5;
    tap_trst_n = 1'b1;
    @(posedge fabric_clk);
    #1;
    fabric_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    tap_step(1'b0, 1'b0, captured[0]);
    repeat (20) @(posedge core_clk);

    // The TAP answers before the run
    tap_scan(1'b0, 32, 32'd0, captured);
    if (captured !== IDCODE_VALUE) fail($sformatf("IDCODE %08h, expected %08h", captured, IDCODE_VALUE));
    instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 32, 32'd0, status);
    if (status !== 32'h0) fail($sformatf("MBIST_STATUS %08h before the start, expected 0", status));

    // Start over all four rounds
    instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 5, {27'd0, 4'hF, 1'b1}, captured);
    start_cycle = update_cycle;
    if (captured[4:0] !== 5'b00000) fail($sformatf("MBIST_CTRL captured %b, expected 00000", captured[4:0]));
    $display("MBIST started through the TAP at core cycle %0d", start_cycle);

    // Poll until done; busy alone while running
    instruction(IR_MBIST_STATUS);
    polls = 0;
    busy_seen = 1'b0;
    forever begin
      tap_scan(1'b0, 32, 32'd0, status);
      polls++;
      if (status[0] === 1'b1) break;
      if (status === 32'h0000_0002) begin
        busy_seen = 1'b1;
      end else if (polls > 2) begin
        fail($sformatf("MBIST_STATUS %08h while running, expected busy only", status));
      end
      if (core_cycle - start_cycle > 3 * CYCLES_LIMIT) begin
        fail("MBIST never reports done");
        break;
      end
    end
    elapsed = capture_cycle - start_cycle;
    cycles = int'(status[31:16]);
    $display("MBIST_STATUS %08h: done %b, busy %b, fail %04h, cycles %0d, after %0d polls and %0d core cycles",
             status, status[0], status[1], status[15:2], cycles, polls, elapsed);

    // Verdict
    if (!busy_seen) fail("busy never read 1 during the run");
    if (status[1] !== 1'b0) fail("done and busy read 1 together");
    if (status[15:2] !== 14'h0) begin
      fail($sformatf("fail bits %04h: %s", status[15:2], macro_list(status[15:2])));
    end
    if (cycles != RUN_CYCLES) fail($sformatf("cycles %0d, expected %0d", cycles, RUN_CYCLES));
    if (cycles >= CYCLES_LIMIT) fail($sformatf("cycles %0d, not under %0d", cycles, CYCLES_LIMIT));
    if (elapsed < cycles || elapsed > cycles + POLL_SLACK) begin
      fail($sformatf("done seen %0d core cycles after the start, %0d cycles reported", elapsed, cycles));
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
