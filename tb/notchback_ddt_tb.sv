// Self-checking top-level testbench of notchback_ddt
`timescale 1ns/1ps

module notchback_ddt_tb;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_GAIN_PHASE = 12'h008;
  localparam logic [11:0] REG_GAIN_DOPPLER = 12'h00C;
  localparam logic [11:0] REG_GAIN_DELAY = 12'h010;
  localparam logic [11:0] REG_LOCK = 12'h014;
  localparam logic [11:0] REG_SEED_DELAY = 12'h020;
  localparam logic [11:0] REG_SEED_DOPPLER = 12'h024;
  localparam logic [11:0] REG_SEED_PHASE = 12'h028;
  localparam logic [11:0] REG_SEED_SPACING = 12'h02C;
  localparam logic [11:0] REG_SEED_CMD = 12'h030;
  localparam logic [11:0] REG_STATUS = 12'h040;
  localparam logic [11:0] REG_ERR_SHORT = 12'h044;
  localparam logic [11:0] REG_ERR_LONG = 12'h048;
  localparam logic [11:0] REG_ERR_ORDER = 12'h04C;
  localparam logic [11:0] REG_RPT_DROP = 12'h050;
  localparam logic [11:0] REG_COPY_COUNT = 12'h054;
  localparam logic [11:0] REG_MBOX_CMD = 12'h060;
  localparam logic [11:0] REG_MBOX_LO = 12'h064;
  localparam logic [11:0] REG_MBOX_HI = 12'h068;

  localparam logic [31:0] ID_VALUE = 32'h4E44_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DD7_A0C3;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_CFG = 4'h2;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h3;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h4;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  // Limits
  localparam int SYMBOL_CYCLES_LIMIT = 108000;
  localparam int MBIST_CYCLES_LIMIT = 50000;
  localparam int MARCH_CYCLES = 10 * 512;
  localparam int MBIST_OVERHEAD = 15;
  localparam int ERROR_LIMIT = 10;
  localparam int CASE_DEPTH = 1 << 18;

  // CORDIC angle of P = (0, 0), the sum of atan_0 to atan_15
  localparam logic [23:0] ZERO_ANGLE = 24'd4654801;

  // Check modes for report packets
  localparam int MODE_NONE = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_STALL = 2;
  localparam int MODE_SELF = 3;

  // Run options
  string  test_name = "workload";
  string  case_name = "";
  int     seed = 1;
  real    core_period = 8.333;
  real    fabric_period = 20.0;
  real    tck_period = 50.0;
  real    core_phase = 0.0;
  real    fabric_phase = 0.0;
  real    tck_phase = 0.0;
  longint watchdog_cycles = 0;
  int     fault_macro = -1;
  bit     clocks_ready = 1'b0;
  bit     verbose = 1'b0;

  int     errors = 0;
  longint core_cycle = 0;
  longint fabric_cycle = 0;

  // Ports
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
  logic        rpt_tready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  wire         ahb_hready;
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

  // ---------------------------------------------------------------------------
  // Verdict

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %t, core cycle %0d: %s", $time, core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin : core_clock
    wait (clocks_ready);
    #(core_phase);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : fabric_clock
    wait (clocks_ready);
    #(fabric_phase);
    forever begin
      fabric_clk = 1'b1;
      #(fabric_period / 2.0);
      fabric_clk = 1'b0;
      #(fabric_period / 2.0);
    end
  end

  initial begin : tap_clock
    wait (clocks_ready);
    #(tck_phase);
    forever begin
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge fabric_clk) fabric_cycle <= fabric_cycle + 1;

  // Long waits sleep through most of the cycles, which keeps the simulation fast
  task automatic wait_core(longint cycles);
    longint target;
    target = core_cycle + cycles;
    if (cycles > 24) #(real'(cycles - 8) * core_period);
    while (core_cycle < target) @(posedge core_clk);
  endtask

  // Polling step: every cycle at first, then every sixteenth cycle
  task automatic poll_step(longint start);
    if (core_cycle - start < 64) begin
      @(posedge core_clk);
    end else begin
      wait_core(16);
    end
  endtask

  task automatic wait_fabric(longint cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Bench state shared by the monitors and the tests

  // Ingest model (port view of the ingest rules)
  bit        ing_open = 1'b0;
  bit        ing_damaged = 1'b0;
  bit        ing_long_armed = 1'b0;
  int        ing_beats = 0;
  int        closed_count = 0;
  int        err_short = 0;
  int        err_long = 0;
  int        err_order = 0;
  bit        sym_good [int];
  longint    sym_last_beat_cycle [int];
  longint    last_accept_cycle = 0;
  bit        last_accept_first = 1'b0;
  int        accepted_beats = 0;

  // Report stream
  typedef struct {
    logic [4:0][31:0] words;
    longint           offer_cycle;
    longint           end_cycle;
  } packet_t;

  packet_t   rx_log [$];
  int        rx_count = 0;
  longint    rx_last_cycle = 0;
  int        check_mode = MODE_NONE;
  int        ready_mode = 0;
  int        ready_burst = 0;
  int        long_stalls_left = 0;
  int        long_stall_symbol = -1;
  int        long_stalls_done = 0;

  // Expected packets of a case
  logic [63:0] case_cmd [CASE_DEPTH];
  logic [31:0] case_pkt [CASE_DEPTH];
  int        case_commands = 0;
  int        exp_count = 0;
  int        exp_index = 0;
  int        exp_missing = 0;
  int        case_first_beats = 0;
  longint    figure_offer_cycle = -1;
  int        figure_packet = -1;

  // Path state for packets the bench predicts itself
  logic [23:0] path_delay [8];
  logic [23:0] path_doppler [8];
  logic [23:0] path_phase [8];
  logic [31:0] path_power [8];
  bit          path_locked [8];
  bit          path_known [8];
  logic [7:0]  path_flags [8];
  bit          seed_pending = 1'b0;
  int          seed_pending_path = 0;
  logic [23:0] seed_delay = '0;
  logic [23:0] seed_doppler = '0;
  logic [23:0] seed_phase = '0;
  logic [31:0] seed_spacing = '0;
  logic [15:0] cfg_kc = '0;
  logic [7:0]  cfg_thr = 8'd8;
  logic [15:0] cfg_kc_alt = '0;
  bit          cfg_alt_on = 1'b0;
  int          self_last_count = 0;
  int          self_last_path = -1;
  int          symbol_paths [int];
  bit          symbol_tracked [int];

  // Modes of the monitors
  bit     core_reset_seen = 1'b0;
  bit     fabric_reset_seen = 1'b0;
  bit     tap_reset_seen = 1'b0;
  bit     core_held = 1'b0;
  bit     fabric_held = 1'b0;
  bit     test_mode_on = 1'b0;
  bit     pilot_rule_on = 1'b1;
  bit     mbist_pending = 1'b0;
  longint mbist_start_cycle = 0;
  longint mbist_first_accept = -1;

  // ---------------------------------------------------------------------------
  // Ingest model

  function automatic void ingest_clear(bit counters);
    ing_open = 1'b0;
    ing_damaged = 1'b0;
    ing_long_armed = 1'b0;
    ing_beats = 0;
    closed_count = 0;
    sym_good.delete();
    sym_last_beat_cycle.delete();
    symbol_paths.delete();
    symbol_tracked.delete();
    self_last_count = 0;
    self_last_path = -1;
    for (int path = 0; path < 8; path++) begin
      path_known[path] = 1'b0;
    end
    if (counters) begin
      err_short = 0;
      err_long = 0;
      err_order = 0;
    end
  endfunction

  function automatic void ingest_close(bit good);
    closed_count++;
    if (verbose) $display("%t: symbol %0d closed %s", $realtime, closed_count, good ? "good" : "damaged");
    sym_good[closed_count] = good;
    sym_last_beat_cycle[closed_count] = core_cycle;
  endfunction

  function automatic void ingest_accept(bit first, logic [8:0] bin);
    accepted_beats++;
    if (first) begin
      if (ing_open) begin
        err_short++;
        ingest_close(1'b0);
      end
      ing_open = 1'b1;
      ing_damaged = 1'b0;
      ing_beats = 0;
      ing_long_armed = 1'b0;
    end else if (!ing_open) begin
      if (ing_long_armed) begin
        err_long++;
        ing_long_armed = 1'b0;
      end
      return;
    end
    if (int'(bin) != ing_beats && !ing_damaged) begin
      ing_damaged = 1'b1;
      err_order++;
    end
    ing_beats++;
    if (ing_beats == 512) begin
      ingest_close(!ing_damaged);
      ing_open = 1'b0;
      ing_long_armed = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Pilot stream driver

  typedef struct {
    bit          idle;
    int unsigned cycles;
    bit          first;
    logic [8:0]  bin;
    logic [15:0] i;
    logic [15:0] q;
  } beat_t;

  beat_t  pilot_queue [$];
  beat_t  pilot_current;
  bit     pilot_offering = 1'b0;
  longint pilot_idle_left = 0;
  bit     pilot_flush = 1'b0;
  int     pilot_bubble_percent = 0;
  int     pilot_stall = 0;
  longint pilot_longest_stall = 0;
  bit     pilot_stall_first = 1'b0;

  function automatic bit pilot_done();
    return pilot_queue.size() == 0 && !pilot_offering && pilot_idle_left == 0;
  endfunction

  always @(posedge core_clk) begin : pilot_driver
    bit   taken;
    beat_t item;

    // Handshake
    if (pilot_offering && pil_ready === 1'b1) begin
      pilot_offering = 1'b0;
      if (mbist_pending && core_cycle >= mbist_start_cycle + 12) begin
        mbist_restart_model();
        mbist_first_accept = core_cycle;
      end
      ingest_accept(pilot_current.first, pilot_current.bin);
      last_accept_cycle = core_cycle;
      last_accept_first = pilot_current.first;
      pilot_stall = 0;
    end else if (pilot_offering) begin
      pilot_stall++;
      if (pilot_stall > pilot_longest_stall) begin
        pilot_longest_stall = pilot_stall;
        pilot_stall_first = pilot_current.first || last_accept_first;
      end
      // Beats wait only behind a first beat, offered or just taken
      if (pilot_rule_on && core_rst_n === 1'b1 && !core_held && !mbist_pending && !pilot_current.first && !last_accept_first) begin
        fail($sformatf("pil_ready low for beat %0d of a symbol (stall %0d cycles)", pilot_current.bin, pilot_stall));
      end
    end

    if (pilot_flush) begin
      pilot_queue.delete();
      pilot_offering = 1'b0;
      pilot_idle_left = 0;
      pilot_flush = 1'b0;
      pilot_stall = 0;
    end

    // Next beat or idle
    if (!pilot_offering) begin
      if (pilot_idle_left > 0) begin
        pilot_idle_left--;
      end else begin
        taken = 1'b0;
        while (!taken && pilot_queue.size() > 0) begin
          item = pilot_queue.pop_front();
          if (item.idle) begin
            if (item.cycles > 0) begin
              pilot_idle_left = item.cycles - 1;
              taken = 1'b1;
            end
          end else if (pilot_bubble_percent > 0 && $urandom_range(99) < pilot_bubble_percent) begin
            pilot_queue.push_front(item);
            pilot_idle_left = $urandom_range(3);
            taken = 1'b1;
          end else begin
            pilot_current = item;
            pilot_offering = 1'b1;
            pilot_stall = 0;
            taken = 1'b1;
          end
        end
      end
    end

    if (pilot_offering) begin
      pil_valid <= 1'b1;
      pil_first <= pilot_current.first;
      pil_bin <= pilot_current.bin;
      pil_i <= pilot_current.i;
      pil_q <= pilot_current.q;
    end else begin
      pil_valid <= 1'b0;
      pil_first <= 1'($urandom());
      pil_bin <= 9'($urandom());
      pil_i <= 16'($urandom());
      pil_q <= 16'($urandom());
    end
  end

  function automatic void push_beat(bit first, logic [8:0] bin, logic [15:0] i, logic [15:0] q);
    beat_t item;
    item.idle = 1'b0;
    item.cycles = 0;
    item.first = first;
    item.bin = bin;
    item.i = i;
    item.q = q;
    pilot_queue.push_back(item);
  endfunction

  function automatic void push_idle(int unsigned cycles);
    beat_t item;
    item.idle = 1'b1;
    item.cycles = cycles;
    item.first = 1'b0;
    item.bin = '0;
    item.i = '0;
    item.q = '0;
    pilot_queue.push_back(item);
  endfunction

  // A whole symbol of random data; out_of_order > 0 swaps the bin at that beat
  function automatic void push_symbol(int beats, int out_of_order);
    for (int beat = 0; beat < beats; beat++) begin
      logic [8:0] bin;
      bin = 9'(beat);
      if (out_of_order > 0 && beat == out_of_order) begin
        bin = 9'(beat + 1);
      end
      push_beat(beat == 0, bin, 16'($urandom()), 16'($urandom()));
    end
  endfunction

  task automatic pilot_wait_done(longint limit = 2000000);
    longint start;
    start = core_cycle;
    while (!pilot_done()) begin
      poll_step(start);
      if (core_cycle - start > limit) begin
        fail($sformatf("pilot beats not taken within %0d cycles", limit));
        pilot_flush = 1'b1;
        @(posedge core_clk);
        return;
      end
    end
  endtask

  // Closes the open symbol as a short one (opening one first if needed) and returns its count
  task automatic close_short(output int count);
    if (!ing_open) begin
      push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
    end
    push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
    pilot_wait_done();
    count = closed_count;
  endtask

  // ---------------------------------------------------------------------------
  // Report stream monitor

  int          rpt_word = 0;
  bit          rpt_holding = 1'b0;
  logic [31:0] rpt_held_data = '0;
  logic        rpt_held_last = 1'b0;
  bit          rpt_offer_seen = 1'b0;
  longint      rpt_offer_cycle = 0;
  logic [4:0][31:0] rpt_words = '0;

  function automatic bit next_ready();
    if (ready_mode == 0) return 1'b1;
    if (ready_burst > 0) begin
      ready_burst--;
      return 1'b0;
    end
    if ($urandom_range(99) < (ready_mode == 1 ? 10 : 30)) begin
      ready_burst = ready_mode == 1 ? $urandom_range(6) : $urandom_range(20);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge core_clk) begin : report_monitor
    if (core_rst_n !== 1'b1) begin
      if (rpt_word != 0) begin
        $display("note: core reset cut a packet after %0d words", rpt_word);
      end
      rpt_word = 0;
      rpt_holding = 1'b0;
      rpt_offer_seen = 1'b0;
    end else if (core_reset_seen) begin
      // Hold until the handshake
      if (rpt_holding) begin
        if (rpt_tvalid !== 1'b1) begin
          fail("rpt_tvalid dropped before the handshake");
        end else if (rpt_tdata !== rpt_held_data || rpt_tlast !== rpt_held_last) begin
          fail($sformatf("report word changed before the handshake: %08h -> %08h", rpt_held_data, rpt_tdata));
        end
      end
      rpt_holding = 1'b0;
      if (rpt_tvalid === 1'b1) begin
        if (rpt_word == 0 && !rpt_offer_seen) begin
          rpt_offer_seen = 1'b1;
          rpt_offer_cycle = core_cycle;
        end
        if (rpt_tlast !== (rpt_word == 4)) begin
          fail($sformatf("rpt_tlast is %b on word %0d of a packet", rpt_tlast, rpt_word));
        end
        if (rpt_tready) begin
          rpt_words[rpt_word] = rpt_tdata;
          rpt_word++;
          if (rpt_word == 5) begin
            packet_t packet;
            packet.words = rpt_words;
            packet.offer_cycle = rpt_offer_cycle;
            packet.end_cycle = core_cycle;
            rpt_word = 0;
            rpt_offer_seen = 1'b0;
            packet_received(packet);
          end
        end else begin
          rpt_holding = 1'b1;
          rpt_held_data = rpt_tdata;
          rpt_held_last = rpt_tlast;
        end
        // Long stalls start in the middle of a packet that two more of its symbol follow
        if (ready_mode == 2 && long_stalls_left > 0 && rpt_word == 2 && ready_burst == 0 && stall_worthy(rpt_words[0])) begin
          long_stalls_left--;
          long_stalls_done++;
          long_stall_symbol = int'(rpt_words[0][15:0]);
          ready_burst = $urandom_range(70000, 56000);
          $display("note: rpt_tready held low for %0d cycles from core cycle %0d", ready_burst, core_cycle);
        end
      end
    end
    rpt_tready <= next_ready();
  end

  // A long stall is worth starting where at least three more packets are expected
  function automatic bit stall_worthy(logic [31:0] header);
    if (int'(header[15:0]) == long_stall_symbol) return 1'b0;
    for (int index = exp_index; index < exp_count; index++) begin
      if (case_pkt[index * 5][26:24] == header[26:24] && case_pkt[index * 5][15:0] == header[15:0]) begin
        return exp_count - index > 3;
      end
    end
    return 1'b0;
  endfunction

  function automatic string packet_text(logic [4:0][31:0] words);
    return $sformatf("%08h %08h %08h %08h %08h", words[0], words[1], words[2], words[3], words[4]);
  endfunction

  function automatic logic [4:0][31:0] expected_packet(int index);
    logic [4:0][31:0] words;
    for (int word = 0; word < 5; word++) begin
      words[word] = case_pkt[index * 5 + word];
    end
    return words;
  endfunction

  function automatic void packet_received(packet_t packet);
    if (verbose) $display("%t: packet %s", $realtime, packet_text(packet.words));
    rx_log.push_back(packet);
    rx_count++;
    rx_last_cycle = core_cycle;
    case (check_mode)
      MODE_CASE: check_case_packet(packet);
      MODE_STALL: check_stall_packet(packet);
      MODE_SELF: check_self_packet(packet);
      default: ;
    endcase
  endfunction

  function automatic void check_case_packet(packet_t packet);
    logic [4:0][31:0] expected;
    if (exp_index >= exp_count) begin
      fail($sformatf("packet beyond the %0d expected: %s", exp_count, packet_text(packet.words)));
      return;
    end
    expected = expected_packet(exp_index);
    if (packet.words !== expected) begin
      fail($sformatf("packet %0d mismatch: got %s, expected %s", exp_index, packet_text(packet.words), packet_text(expected)));
    end
    if (exp_index == figure_packet) begin
      figure_offer_cycle = packet.offer_cycle;
    end
    exp_index++;
  endfunction

  // With stalls a packet may be dropped, never reordered or changed
  function automatic void check_stall_packet(packet_t packet);
    logic [4:0][31:0] expected;
    for (int index = exp_index; index < exp_count; index++) begin
      expected = expected_packet(index);
      if (expected[0][26:24] == packet.words[0][26:24] && expected[0][15:0] == packet.words[0][15:0]) begin
        if (packet.words !== expected) begin
          fail($sformatf("packet %0d mismatch: got %s, expected %s", index, packet_text(packet.words), packet_text(expected)));
        end
        exp_missing += index - exp_index;
        exp_index = index + 1;
        return;
      end
    end
    fail($sformatf("packet with no expected packet after number %0d: %s", exp_index, packet_text(packet.words)));
  endfunction

  // ---------------------------------------------------------------------------
  // Packets the bench predicts itself (coast updates) or learns (tracking updates)

  function automatic logic [23:0] mulk(logic [15:0] gain, logic [23:0] value);
    longint product;
    longint signed_value;
    signed_value = longint'($signed(value));
    product = longint'(gain) * signed_value;
    return 24'(product >>> 15);
  endfunction

  function automatic void check_self_packet(packet_t packet);
    logic [31:0] header;
    int          path;
    logic [7:0]  flags;
    int          count;
    logic [23:0] delay;
    logic [23:0] doppler;
    logic [23:0] phase;
    logic [31:0] power;
    bit          locked;
    bit          coast;
    bit          seeded_now;
    logic [4:0][31:0] expected;

    header = packet.words[0];
    path = int'(header[26:24]);
    flags = header[23:16];
    count = int'(header[15:0]);
    coast = flags[1];
    seeded_now = flags[2];
    if (header[31:28] != 4'hA || header[27] != 1'b0 || flags[7:3] != 5'b0) begin
      fail($sformatf("malformed packet header %08h", header));
      return;
    end
    if (count == 0 || count > closed_count) begin
      fail($sformatf("packet for symbol %0d, but %0d symbols closed: %s", count, closed_count, packet_text(packet.words)));
      return;
    end
    if (count < self_last_count || (count == self_last_count && path <= self_last_path)) begin
      fail($sformatf("packet out of order: symbol %0d path %0d after symbol %0d path %0d", count, path, self_last_count, self_last_path));
    end
    self_last_count = count;
    self_last_path = path;
    symbol_paths[count] = (symbol_paths.exists(count) ? symbol_paths[count] : 0) | (1 << path);
    if (sym_good.exists(count) && sym_good[count] == coast) begin
      fail($sformatf("symbol %0d was %s, but its packet has coast = %b", count, sym_good[count] ? "good" : "damaged", coast));
    end

    // Starting state
    if (seeded_now) begin
      if (!seed_pending || seed_pending_path != path) begin
        fail($sformatf("packet of path %0d marks a seed that was not requested", path));
        return;
      end
      seed_pending = 1'b0;
      delay = seed_delay;
      doppler = seed_doppler;
      phase = seed_phase;
      power = '0;
      locked = cfg_thr == 8'd0;
    end else begin
      if (!path_known[path]) begin
        fail($sformatf("packet of path %0d, which is not seeded: %s", path, packet_text(packet.words)));
        return;
      end
      delay = path_delay[path];
      doppler = path_doppler[path];
      phase = path_phase[path];
      power = path_power[path];
      locked = path_locked[path];
    end

    if (coast) begin
      // Around a fabric reset the copy may hold the settings from before it or the reset values
      expected[0] = {4'hA, 1'b0, 3'(path), 5'b0, seeded_now, 1'b1, locked, 16'(count)};
      expected[1] = {8'h00, delay + mulk(cfg_kc, doppler)};
      expected[2] = {{8{doppler[23]}}, doppler};
      expected[3] = {8'h00, phase + doppler};
      expected[4] = power;
      if (cfg_alt_on && packet.words !== expected) begin
        expected[1] = {8'h00, delay + mulk(cfg_kc_alt, doppler)};
      end
      if (packet.words !== expected) begin
        fail($sformatf("coast packet mismatch: got %s, expected %s", packet_text(packet.words), packet_text(expected)));
      end
      delay = expected[1][23:0];
      phase = phase + doppler;
    end else begin
      symbol_tracked[count] = 1'b1;
      if (packet.words[1][31:24] != 8'h00 || packet.words[3][31:24] != 8'h00
          || packet.words[2][31:24] != {8{packet.words[2][23]}}) begin
        fail($sformatf("tracking packet with bad fill bits: %s", packet_text(packet.words)));
      end
      delay = packet.words[1][23:0];
      doppler = packet.words[2][23:0];
      phase = packet.words[3][23:0];
      power = packet.words[4];
      locked = flags[0];
    end

    path_delay[path] = delay;
    path_doppler[path] = doppler;
    path_phase[path] = phase;
    path_power[path] = power;
    path_locked[path] = locked;
    path_known[path] = 1'b1;
    path_flags[path] = flags;
  endfunction

  // Waits for the packets of one symbol and checks which paths reported
  task automatic expect_symbol_paths(int count, int mask, longint limit = 20000);
    longint start;
    int seen;
    start = core_cycle;
    if (mask == 0) limit = 3000;
    forever begin
      seen = symbol_paths.exists(count) ? symbol_paths[count] : 0;
      if (seen == mask && mask != 0) break;
      if ((seen & ~mask) != 0) break;
      if (self_last_count > count) break;
      if (core_cycle - start > limit) break;
      poll_step(start);
    end
    seen = symbol_paths.exists(count) ? symbol_paths[count] : 0;
    if (seen != mask) begin
      fail($sformatf("symbol %0d: paths %02h reported, expected %02h", count, seen, mask));
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master, with a second slave on the bus that inserts wait states

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
    int          waits;
    logic [31:0] wdata;
    int          id;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  int           ahb_next_id = 1;
  logic [31:0]  ahb_result_data [int];
  bit           ahb_result_error [int];
  bit           ahb_hold_issue = 1'b0;
  bit           ahb_release_reset = 1'b0;

  bit           ap_valid = 1'b0;
  ahb_request_t ap;
  bit           dp_valid = 1'b0;
  ahb_request_t dp;
  int           dp_cycles = 0;
  bit           dp_error_first = 1'b0;
  bit           dp_tainted = 1'b0;
  int           other_waits_left = 0;
  logic         other_phase = 1'b0;
  logic         other_ready = 1'b1;
  int           fabric_reset_age = 0;

  assign ahb_hready = other_phase ? other_ready : ahb_hreadyout;

  function automatic bit ahb_bad(ahb_request_t request);
    return request.size != 3'd2 || request.addr[1:0] != 2'b00;
  endfunction

  always @(posedge fabric_clk) begin : ahb_master
    bit ready;
    bit error;
    ready = ahb_hready;
    if (fabric_rst_n !== 1'b1) begin
      fabric_reset_age = 0;
    end else if (fabric_reset_age < 1000) begin
      fabric_reset_age++;
    end

    // Data phase
    if (dp_valid) begin
      dp_cycles++;
      if (fabric_rst_n !== 1'b1) dp_tainted = 1'b1;
      if (dp.select) begin
        if (!ready) begin
          if (!dp_tainted && fabric_reset_seen) begin
            if (ahb_hresp !== 1'b1) begin
              fail($sformatf("wait state on AHB transfer to %03h", dp.addr));
            end else if (dp_cycles != 1) begin
              fail($sformatf("ERROR response longer than two cycles on %03h", dp.addr));
            end
          end
          dp_error_first = 1'b1;
        end else begin
          error = ahb_hresp === 1'b1;
          if (!dp_tainted && fabric_reset_seen) begin
            if (ahb_bad(dp)) begin
              if (!(dp_error_first && error && dp_cycles == 2)) begin
                fail($sformatf("transfer to %03h size %0d needs a two-cycle ERROR response", dp.addr, dp.size));
              end
            end else if (error || dp_cycles != 1) begin
              fail($sformatf("transfer to %03h got %s after %0d cycles", dp.addr, error ? "ERROR" : "OKAY", dp_cycles));
            end
          end
          ahb_result_data[dp.id] = ahb_hrdata;
          ahb_result_error[dp.id] = error;
          dp_valid = 1'b0;
        end
      end else begin
        if (ready) begin
          ahb_result_data[dp.id] = '0;
          ahb_result_error[dp.id] = 1'b0;
          dp_valid = 1'b0;
        end else begin
          if (other_waits_left > 0) other_waits_left--;
          other_ready <= other_waits_left == 0;
        end
      end
    end else if (fabric_reset_seen && fabric_reset_age > 1) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("AHB slave not OKAY and ready while it has no transfer");
      end
    end

    // Synchronous release of the fabric reset, with the queue let go in the same edge
    if (ahb_release_reset) begin
      fabric_rst_n <= 1'b1;
      ahb_release_reset = 1'b0;
      ahb_hold_issue = 1'b0;
    end

    // Address phase taken at this edge
    if (ready) begin
      if (ap_valid) begin
        dp_valid = 1'b1;
        dp = ap;
        dp_cycles = 0;
        dp_error_first = 1'b0;
        dp_tainted = fabric_rst_n !== 1'b1 || fabric_reset_age < 1;
        other_phase <= !ap.select;
        other_waits_left = ap.waits;
        other_ready <= ap.select || ap.waits == 0;
      end else begin
        other_phase <= 1'b0;
        other_ready <= 1'b1;
      end
      if (dp_valid && dp.write) begin
        ahb_hwdata <= dp.wdata;
      end else begin
        ahb_hwdata <= $urandom();
      end

      // Next address phase
      ap_valid = 1'b0;
      if (!ahb_hold_issue && ahb_queue.size() > 0) begin
        ap = ahb_queue.pop_front();
        ahb_hsel <= ap.select;
        ahb_haddr <= ap.addr;
        ahb_htrans <= ap.trans;
        ahb_hwrite <= ap.write;
        ahb_hsize <= ap.size;
        if (ap.trans[1]) begin
          ap_valid = 1'b1;
        end else begin
          ahb_result_data[ap.id] = '0;
          ahb_result_error[ap.id] = 1'b0;
        end
      end else begin
        ahb_hsel <= 1'($urandom());
        ahb_haddr <= 12'($urandom());
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'($urandom());
        ahb_hsize <= 3'($urandom());
      end
      ahb_hburst <= 3'($urandom());
      ahb_hprot <= 4'($urandom());
    end
  end

  function automatic int ahb_issue(bit write, logic [11:0] addr, logic [31:0] data, logic [2:0] size = 3'd2,
                                   logic [1:0] trans = 2'b10, bit select = 1'b1, int waits = 0);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.size = size;
    request.trans = trans;
    request.select = select;
    request.waits = waits;
    request.wdata = data;
    request.id = ahb_next_id;
    ahb_next_id++;
    ahb_queue.push_back(request);
    return request.id;
  endfunction

  function automatic int ahb_issue_first(bit write, logic [11:0] addr, logic [31:0] data);
    int id;
    ahb_request_t request;
    id = ahb_issue(write, addr, data);
    request = ahb_queue.pop_back();
    ahb_queue.push_front(request);
    return id;
  endfunction

  task automatic ahb_wait(int id, output logic [31:0] data, output bit error);
    longint start;
    start = fabric_cycle;
    while (!ahb_result_data.exists(id)) begin
      @(posedge fabric_clk);
      if (fabric_cycle - start > 100000) begin
        fail("AHB transfer never completed");
        data = '0;
        error = 1'b1;
        return;
      end
    end
    data = ahb_result_data[id];
    error = ahb_result_error[id];
    ahb_result_data.delete(id);
    ahb_result_error.delete(id);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    int id;
    logic [31:0] ignored;
    bit error;
    id = ahb_issue(1'b1, addr, data);
    ahb_wait(id, ignored, error);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    bit error;
    id = ahb_issue(1'b0, addr, '0);
    ahb_wait(id, data, error);
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h (mask %08h)", what, addr, data, expected, mask));
    end
  endtask

  // Waits until COPY_COUNT reaches a value
  task automatic wait_copy_count(logic [15:0] target, longint limit = 400000);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      ahb_read(REG_COPY_COUNT, data);
      if (data[15:0] == target) break;
      if (core_cycle - start > limit) begin
        fail($sformatf("COPY_COUNT stays at %0d, expected %0d", data[15:0], target));
        break;
      end
      wait_fabric(8);
    end
  endtask

  task automatic read_copy_count(output logic [15:0] count);
    logic [31:0] data;
    ahb_read(REG_COPY_COUNT, data);
    count = data[15:0];
  endtask

  // ---------------------------------------------------------------------------
  // Configuration helpers

  task automatic configure(logic [7:0] enable, logic [15:0] kc, logic [7:0] threshold);
    ahb_write(REG_GAIN_PHASE, $urandom());
    ahb_write(REG_GAIN_DOPPLER, {16'h0, 16'($urandom())});
    ahb_write(REG_GAIN_DELAY, {kc, 16'($urandom())});
    ahb_write(REG_LOCK, {24'h0, threshold});
    ahb_write(REG_CONTROL, {24'h0, enable});
    cfg_kc = kc;
    cfg_thr = threshold;
  endtask

  // Writes a seed record and its go; waits first until no seed is pending
  task automatic seed_path(int path);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      ahb_read(REG_SEED_CMD, data);
      if (!data[8]) break;
      if (core_cycle - start > 400000) begin
        fail("SEED_CMD stays busy");
        break;
      end
      wait_fabric(16);
    end
    seed_delay = 24'($urandom());
    seed_doppler = 24'($urandom());
    seed_phase = 24'($urandom());
    seed_spacing = $urandom();
    ahb_write(REG_SEED_DELAY, {8'h0, seed_delay});
    ahb_write(REG_SEED_DOPPLER, {8'h0, seed_doppler});
    ahb_write(REG_SEED_PHASE, {8'h0, seed_phase});
    ahb_write(REG_SEED_SPACING, seed_spacing);
    ahb_write(REG_SEED_CMD, 32'h8000_0000 | 32'(path));
    seed_pending = 1'b1;
    seed_pending_path = path;
  endtask

  // One short symbol whose boundary seeds a path; checks the coast packets of the live paths
  task automatic seed_and_coast(int path, int live);
    int count;
    logic [15:0] copies;
    read_copy_count(copies);
    seed_path(path);
    close_short(count);
    expect_symbol_paths(count, live);
    wait_copy_count(copies + 16'd1);
    if (seed_pending) begin
      fail($sformatf("seed of path %0d not applied at symbol %0d", path, count));
      seed_pending = 1'b0;
    end
  endtask

  // Closes one short symbol and checks the live paths' coast packets and the copy
  task automatic coast_once(int live, output int count);
    logic [15:0] copies;
    read_copy_count(copies);
    close_short(count);
    expect_symbol_paths(count, live);
    wait_copy_count(copies + 16'd1);
  endtask

  // Reads STATUS and the counters, which hold the core's values at the last copy
  task automatic check_counters(int symbols, string what);
    ahb_expect(REG_ERR_SHORT, 32'(err_short), 32'h0000_FFFF, {what, ": ERR_SHORT"});
    ahb_expect(REG_ERR_LONG, 32'(err_long), 32'h0000_FFFF, {what, ": ERR_LONG"});
    ahb_expect(REG_ERR_ORDER, 32'(err_order), 32'h0000_FFFF, {what, ": ERR_ORDER"});
    ahb_expect(REG_STATUS, 32'(symbols), 32'h0000_FFFF, {what, ": STATUS symbol count"});
  endtask

  // A boundary with every path disabled, so the registers show the final counters. The copy
  // of that boundary is the one whose STATUS counts every symbol before it.
  task automatic flush_boundary(output int count);
    logic [31:0] data;
    longint start;
    ahb_write(REG_CONTROL, 32'h0);
    close_short(count);
    start = core_cycle;
    forever begin
      ahb_read(REG_STATUS, data);
      if (data[15:0] == 16'(count - 1)) break;
      if (core_cycle - start > 400000) begin
        fail($sformatf("STATUS symbol count stays at %0d, expected %0d after the last boundary", data[15:0], count - 1));
        break;
      end
      wait_fabric(8);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset monitors

  always @(posedge core_clk) begin : core_reset_monitor
    if (core_rst_n !== 1'b1) begin
      core_reset_seen <= 1'b1;
      if (core_reset_seen) begin
        if (pil_ready !== 1'b0) fail("pil_ready high while core_rst_n is low");
        if (rpt_tvalid !== 1'b0) fail("rpt_tvalid high while core_rst_n is low");
      end
    end
    if (core_held && core_reset_seen) begin
      if (pil_ready !== 1'b0) fail("pil_ready high while the core is held in reset");
      if (rpt_tvalid !== 1'b0) fail("rpt_tvalid high while the core is held in reset");
    end
  end

  // The core leaves reset through a two-flop synchronizer, two core_clk edges after the
  // release, so neither stream output may rise at the first three edges after core_rst_n rises.
  // Test mode bypasses the synchronizer, and test_tap checks that release itself.
  int core_release_edges = -1;

  always @(posedge core_clk) begin : core_release_monitor
    if (core_rst_n !== 1'b1) begin
      core_release_edges <= 0;
    end else if (core_release_edges >= 0 && core_release_edges < 3 && !test_mode_on) begin
      if (pil_ready !== 1'b0) fail($sformatf("pil_ready high %0d core edges after core_rst_n rose", core_release_edges));
      if (rpt_tvalid !== 1'b0) fail($sformatf("rpt_tvalid high %0d core edges after core_rst_n rose", core_release_edges));
      core_release_edges <= core_release_edges + 1;
    end
  end

  always @(posedge fabric_clk) begin : fabric_reset_monitor
    if (fabric_rst_n !== 1'b1) begin
      fabric_reset_seen <= 1'b1;
    end
    if ((fabric_rst_n !== 1'b1 && fabric_reset_seen) || (fabric_held && fabric_reset_seen)) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail("AHB slave not ready and OKAY while in reset");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // TAP driver and a model of its state machine

  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_model = TAP_RESET;
  bit         tap_enable_expected = 1'b0;
  bit         tap_checking = 1'b0;
  logic [3:0] tap_ir = IR_IDCODE;
  logic [3:0] tap_mask = 4'h0;

  function automatic tap_state_t tap_next(tap_state_t state, logic tms);
    case (state)
      TAP_RESET: return tms ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return tms ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return tms ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return tms ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  always @(posedge tck or negedge tap_trst_n) begin : tap_state_model
    if (tap_trst_n !== 1'b1) begin
      tap_model <= TAP_RESET;
    end else begin
      tap_model <= tap_next(tap_model, tap_tms);
    end
  end

  // tap_tdo_en changes on the falling edge, so on a rising edge it shows the state before that edge
  always @(posedge tck) begin : tap_enable_monitor
    if (tap_trst_n !== 1'b1) begin
      tap_reset_seen = 1'b1;
      tap_checking = 1'b0;
      if (tap_tdo_en !== 1'b0) fail("tap_tdo_en high while tap_trst_n is low");
    end else if (tap_reset_seen) begin
      tap_enable_expected = tap_model == TAP_SHIFT_DR || tap_model == TAP_SHIFT_IR;
      if (tap_checking && tap_tdo_en !== tap_enable_expected) begin
        fail($sformatf("tap_tdo_en is %b, expected %b", tap_tdo_en, tap_enable_expected));
      end
      tap_checking = 1'b1;
    end
  end

  // One TCK cycle: TMS and TDI change on the falling edge, and TDO is read at the rising edge that
  // samples them, one full period after it changed
  task automatic tap_step(logic tms, logic tdi, output logic tdo);
    @(negedge tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tck);
    tdo = tap_tdo;
  endtask

  // Scan from Run-Test/Idle back to Run-Test/Idle; TDI enters at the MSB, TDO is the LSB
  task automatic tap_scan(bit instruction, int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < length; position++) begin
      tap_step(position == length - 1, data_in[position], tdo);
      data_out[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_instruction(logic [3:0] instruction);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'h0, instruction}, captured);
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("IR captured %b, expected 0001", captured[3:0]));
    end
    tap_ir = instruction;
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    tap_scan(1'b0, length, data_in, data_out);
  endtask

  // The same scan through the pause states: Capture to Exit1 with no shift, two cycles in Pause,
  // a pause after pause_at bits and one more between the last bit and the update
  task automatic tap_scan_paused(bit instruction, int length, int pause_at, logic [63:0] data_in,
                                 output logic [63:0] data_out);
    logic tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < length; position++) begin
      tap_step(position == pause_at - 1 || position == length - 1, data_in[position], tdo);
      data_out[position] = tdo;
      if (position == pause_at - 1) begin
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // tap_trst_n low for one TCK cycle and released with TMS high; ends in Run-Test/Idle
  task automatic tap_reset_pin();
    @(negedge tck);
    tap_tms = 1'b1;
    #(tck_period * 0.1);
    tap_trst_n = 1'b0;
    @(negedge tck);
    #(tck_period * 0.1);
    tap_trst_n = 1'b1;
    tap_ir = IR_IDCODE;
    tap_mask = 4'h0;
  endtask

  task automatic tap_idle_from_reset();
    logic tdo;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // IDCODE straight after tap_trst_n rises: TMS 0, 1, 0, 0 reaches Shift-DR
  task automatic tap_idcode_after_reset(string what);
    logic tdo;
    logic [31:0] value;
    if (tck) @(negedge tck);
    #(tck_period * 0.1);
    tap_tms = 1'b0;
    @(posedge tck);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < 32; position++) begin
      tap_step(position == 31, 1'($urandom()), tdo);
      value[position] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (value !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, value, IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_idcode(string what);
    logic [63:0] value;
    tap_data(32, 64'($urandom()), value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("%s: IDCODE %08h, expected %08h", what, value[31:0], IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass(string what);
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = {$urandom(), $urandom()};
    tap_data(40, pattern, value);
    if (value[39:0] !== {pattern[38:0], 1'b0}) begin
      fail($sformatf("%s: BYPASS shifted %010h for %010h", what, value[39:0], pattern[39:0]));
    end
  endtask

  task automatic tap_scan_cfg(logic test_mode, logic reset_hold);
    logic [63:0] ignored;
    tap_instruction(IR_SCAN_CFG);
    tap_data(2, {62'h0, reset_hold, test_mode}, ignored);
  endtask

  // ---------------------------------------------------------------------------
  // MBIST through the TAP

  function automatic void mbist_restart_model();
    if (mbist_pending) begin
      mbist_pending = 1'b0;
      ingest_clear(1'b0);
    end
  endfunction

  task automatic mbist_start(logic [3:0] mask);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_data(5, {59'h0, mask, 1'b1}, captured);
    if (captured[4:0] !== {tap_mask, 1'b0}) begin
      fail($sformatf("MBIST_CTRL captured %b, expected %b", captured[4:0], {tap_mask, 1'b0}));
    end
    tap_mask = mask;
    mbist_start_cycle = core_cycle;
    mbist_first_accept = -1;
    mbist_pending = 1'b1;
  endtask

  task automatic mbist_status(output logic [31:0] status);
    logic [63:0] value;
    if (tap_ir != IR_MBIST_STATUS) tap_instruction(IR_MBIST_STATUS);
    tap_data(32, 64'($urandom()), value);
    status = value[31:0];
  endtask

  // Polls until done; checks busy while running and the fields when done
  task automatic mbist_wait(output logic [31:0] status);
    longint start;
    int polls;
    bit busy_seen;
    start = core_cycle;
    polls = 0;
    busy_seen = 1'b0;
    forever begin
      mbist_status(status);
      polls++;
      if (status[1]) busy_seen = 1'b1;
      if (status[0] && busy_seen) break;
      if (status[0] && polls > 2) begin
        fail($sformatf("MBIST_STATUS %08h: the start was not seen", status));
        break;
      end
      if (polls > 1 && status !== 32'h0000_0002) begin
        fail($sformatf("MBIST_STATUS %08h while running, expected busy only", status));
      end
      if (core_cycle - start > 3 * MBIST_CYCLES_LIMIT) begin
        fail("MBIST never reports done");
        break;
      end
    end
    if (status[1]) fail("MBIST reports done and busy together");
    $display("MBIST status %08h: fail %04h, %0d cycles", status, status[15:2], status[31:16]);
  endtask

  // ---------------------------------------------------------------------------
  // Power-on reset of all three domains

  task automatic power_on_reset();
    #1;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    tap_trst_n = 1'b0;
    tap_mask = 4'h0;
    ingest_clear(1'b1);
    wait_core(12);
    @(negedge tck);
    tap_tms = 1'b1;
    #(tck_period * 0.1);
    tap_trst_n = 1'b1;
    ahb_release_reset = 1'b1;
    while (fabric_rst_n !== 1'b1) @(posedge fabric_clk);
    @(negedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    tap_idle_from_reset();
    wait_core(20);
  endtask

  // ---------------------------------------------------------------------------
  // Cases from tests/cases

  task automatic load_case(string name);
    string path;
    int file;
    path = {"tests/cases/", name, ".cmd.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      finish_bench();
    end
    $fclose(file);
    for (int index = 0; index < CASE_DEPTH; index++) begin
      case_cmd[index] = {8'hEE, 56'h0};
      case_pkt[index] = 32'hEEEE_EEEE;
    end
    $readmemh(path, case_cmd);
    path = {"tests/cases/", name, ".pkt.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
      finish_bench();
    end
    $fclose(file);
    $readmemh(path, case_pkt);

    case_commands = -1;
    case_first_beats = 0;
    for (int index = 0; index < CASE_DEPTH; index++) begin
      if (case_cmd[index][63:56] == 8'hFF) begin
        case_commands = index;
        break;
      end
      if (case_cmd[index][63:56] == 8'h03 && case_cmd[index][48]) case_first_beats++;
    end
    if (case_commands < 0) begin
      fail({name, ".cmd.hex has no end command"});
      finish_bench();
    end
    exp_count = -1;
    for (int index = 0; index < CASE_DEPTH; index++) begin
      if (case_pkt[index] == 32'hFFFF_FFFF) begin
        if (index % 5 != 0) fail({name, ".pkt.hex does not hold whole packets"});
        exp_count = index / 5;
        break;
      end
    end
    if (exp_count < 0) begin
      fail({name, ".pkt.hex has no end word"});
      finish_bench();
    end
    exp_index = 0;
    exp_missing = 0;
    $display("case %s: %0d commands, %0d symbols, %0d packets", name, case_commands, case_first_beats, exp_count);
  endtask

  // Expected packets of the symbols closed so far
  function automatic int expected_so_far();
    int needed;
    needed = 0;
    for (int index = 0; index < exp_count; index++) begin
      if (int'(case_pkt[index * 5][15:0]) <= closed_count) needed = index + 1;
    end
    return needed;
  endfunction

  task automatic wait_symbol(int unsigned limit);
    longint start;
    start = core_cycle;
    forever begin
      if (exp_index >= expected_so_far()) break;
      if (core_cycle - start >= longint'(limit)) begin
        $display("note: wait command ended after %0d cycles with %0d of %0d packets of the closed symbols",
                 limit, exp_index, expected_so_far());
        break;
      end
      if (check_mode == MODE_STALL && core_cycle - start > 40000 && core_cycle - rx_last_cycle > 40000) break;
      poll_step(start);
    end
  endtask

  task automatic run_case();
    for (int index = 0; index < case_commands; index++) begin
      logic [63:0] command;
      command = case_cmd[index];
      case (command[63:56])
        8'h01: begin
          pilot_wait_done();
          if (verbose) $display("%t: write %03h %08h", $realtime, command[43:32], command[31:0]);
          ahb_write(command[43:32], command[31:0]);
        end
        8'h02: push_idle(command[31:0]);
        8'h03: push_beat(command[48], command[40:32], command[31:16], command[15:0]);
        8'h04: begin
          pilot_wait_done();
          wait_symbol(command[31:0]);
          if (verbose) $display("%t: wait ends with %0d of %0d packets", $realtime, exp_index, expected_so_far());
        end
        default: begin
          fail($sformatf("unknown command %016h at line %0d", command, index + 1));
          return;
        end
      endcase
    end
    pilot_wait_done();
  endtask

  // Waits for every expected packet, or in stall mode until the stream is quiet
  task automatic wait_case_packets(longint limit);
    longint start;
    start = core_cycle;
    forever begin
      if (exp_index >= exp_count) break;
      if (core_cycle - start > limit) break;
      if (check_mode == MODE_STALL && ready_burst == 0 && core_cycle - rx_last_cycle > 120000) break;
      poll_step(start);
    end
    if (check_mode == MODE_CASE && exp_index < exp_count) begin
      fail($sformatf("%0d of %0d expected packets arrived", exp_index, exp_count));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pass schedule on the report stream

  // Pass start to pass start: 513 slots of 15 cycles, 16 of drain, then the reduction and the
  // next setup, 5 + 15 x LANES cycles and 6 more for each prompt item of the pass
  function automatic int pass_cycles(int lanes, int pass);
    int prompts;
    prompts = 0;
    for (int item = pass * lanes; item < (pass + 1) * lanes && item < 24; item++) begin
      if (item % 3 == 1) prompts++;
    end
    return 513 * 15 + 16 + 5 + 15 * lanes + 6 * prompts;
  endfunction

  // A path's update follows the reduction of the pass that completes it and the setup of the
  // next pass, so two packets of one good symbol lie exactly the passes between them apart.
  // The last pass has no setup after it, and a second path of one pass waits behind the first
  // one's update, so only the first packet of each other pass is timed.
  function automatic int schedule_misses(int lanes, output int checked, output string first_miss);
    int passes;
    int symbol;
    int first_pass;
    int last_pass;
    longint first_cycle;
    int misses;
    passes = (24 + lanes - 1) / lanes;
    symbol = -1;
    first_pass = 0;
    last_pass = 0;
    first_cycle = 0;
    misses = 0;
    checked = 0;
    first_miss = "";
    foreach (rx_log[index]) begin
      logic [31:0] header;
      int pass;
      longint expected;
      longint spacing;
      header = rx_log[index].words[0];
      pass = (3 * int'(header[26:24]) + 2) / lanes;
      if (header[17] || pass == passes - 1) continue;
      if (int'(header[15:0]) != symbol) begin
        symbol = int'(header[15:0]);
        first_pass = pass;
        last_pass = pass;
        first_cycle = rx_log[index].offer_cycle;
        continue;
      end
      if (pass == last_pass) continue;
      last_pass = pass;

      expected = 0;
      for (int between = first_pass + 1; between <= pass; between++) begin
        expected += pass_cycles(lanes, between);
      end
      spacing = rx_log[index].offer_cycle - first_cycle;
      checked++;
      if (spacing != expected) begin
        if (misses == 0) begin
          first_miss = $sformatf("symbol %0d path %0d offered %0d cycles after the first packet, expected %0d",
                                 symbol, header[26:24], spacing, expected);
        end
        misses++;
      end
    end
    return misses;
  endfunction

  // The bench cannot read LANES, so it takes the value whose schedule the packets follow
  task automatic check_pass_schedule();
    int checked;
    string miss;
    string lanes2_miss;
    for (int lanes = 2; lanes <= 4; lanes++) begin
      if (schedule_misses(lanes, checked, miss) == 0 && checked > 0) begin
        $display("pass schedule: %0d packet spacings match LANES = %0d", checked, lanes);
        return;
      end
      if (lanes == 2) lanes2_miss = checked > 0 ? miss : "no spacing to check";
    end
    fail({"report packets follow the pass schedule of no LANES, at LANES = 2 ", lanes2_miss});
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  task automatic test_case(bit workload);
    int count;
    int last_good;
    longint symbol_cycles;

    power_on_reset();
    load_case(case_name);
    check_mode = MODE_CASE;
    ready_mode = 0;

    // The figure's packet: the last expected packet of the last good symbol
    run_case();
    wait_case_packets(600000);
    check_pass_schedule();

    if (workload) begin
      last_good = 0;
      foreach (sym_good[index]) begin
        if (sym_good[index]) last_good = index;
      end
      figure_packet = -1;
      for (int index = 0; index < exp_count; index++) begin
        if (int'(case_pkt[index * 5][15:0]) == last_good) figure_packet = index;
      end
      if (last_good == 0 || figure_packet < 0) begin
        fail("workload has no good symbol with a packet to measure");
      end else begin
        figure_offer_cycle = figure_packet < rx_log.size() ? rx_log[figure_packet].offer_cycle : 0;
        symbol_cycles = figure_offer_cycle - sym_last_beat_cycle[last_good];
        $display("FIGURE symbol_cycles %0d", symbol_cycles);
        if (symbol_cycles > SYMBOL_CYCLES_LIMIT) begin
          fail($sformatf("symbol %0d took %0d cycles, over %0d", last_good, symbol_cycles, SYMBOL_CYCLES_LIMIT));
        end
      end
    end

    flush_boundary(count);
    check_counters(count - 1, "after the case");
    ahb_expect(REG_RPT_DROP, 32'h0, 32'h0000_FFFF, "after the case: RPT_DROP");
    wait_core(2000);
    if (exp_index != exp_count) fail($sformatf("%0d of %0d packets checked", exp_index, exp_count));
  endtask

  task automatic test_stall();
    int count;
    logic [31:0] drops;

    power_on_reset();
    load_case(case_name);
    check_mode = MODE_STALL;
    ready_mode = 2;
    long_stalls_left = 2;
    run_case();
    wait_case_packets(800000);
    ready_mode = 0;
    ready_burst = 0;
    wait_core(5000);
    exp_missing += exp_count - exp_index;
    exp_index = exp_count;
    flush_boundary(count);
    check_counters(count - 1, "after the stalled case");
    ahb_read(REG_RPT_DROP, drops);
    $display("stalled case: %0d packets received, %0d missing, RPT_DROP %0d, %0d long stalls",
             rx_count, exp_missing, drops[15:0], long_stalls_done);
    if (int'(drops[15:0]) != exp_missing) begin
      fail($sformatf("RPT_DROP is %0d, but %0d packets are missing", drops[15:0], exp_missing));
    end
    if (exp_missing == 0) fail("the stalls dropped no packet, so dropping went untested");
  endtask

  // Symbols offered faster than the passes run
  task automatic test_pilot();
    int first_path;
    int second_path;
    int live;
    int count;
    int good_count;
    longint start;

    power_on_reset();
    check_mode = MODE_SELF;
    first_path = $urandom_range(7);
    second_path = (first_path + $urandom_range(7, 1)) % 8;
    live = (1 << first_path) | (1 << second_path);
    configure(8'(live), 16'($urandom()), 8'($urandom_range(3)));
    seed_and_coast(first_path, 1 << first_path);
    seed_and_coast(second_path, live);
    coast_once(live, count);

    // Good symbol, then a damaged one that ran long, then a short one
    pilot_bubble_percent = 10;
    pilot_longest_stall = 0;
    push_symbol(512, 0);
    push_symbol(512, $urandom_range(500, 3));
    push_beat(1'b0, 9'($urandom()), 16'($urandom()), 16'($urandom()));
    push_beat(1'b0, 9'($urandom()), 16'($urandom()), 16'($urandom()));
    push_symbol(100, 0);
    push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
    start = core_cycle;
    pilot_wait_done(400000);
    pilot_bubble_percent = 0;
    $display("pilot: longest wait %0d cycles (first beat %b), all beats taken after %0d cycles",
             pilot_longest_stall, pilot_stall_first, core_cycle - start);
    if (pilot_longest_stall < 20000 || !pilot_stall_first) begin
      // The wait may fall on the first beat or on the beat behind it
      fail("pil_ready never held back a symbol while the passes ran");
    end
    good_count = count + 2;
    if (!sym_good.exists(good_count) || !sym_good[good_count]) fail("bench lost track of the good symbol");
    expect_symbol_paths(good_count, live, 150000);
    expect_symbol_paths(good_count + 1, live, 20000);
    expect_symbol_paths(good_count + 2, live, 20000);
    if (!symbol_tracked.exists(good_count)) fail("no tracking packet for the good symbol");

    flush_boundary(count);
    check_counters(count - 1, "after the pilot stream");
    ahb_expect(REG_RPT_DROP, 32'h0, 32'h0000_FFFF, "after the pilot stream: RPT_DROP");
  endtask

  // Register, mailbox and collision traffic
  function automatic logic [31:0] register_mask(logic [11:0] addr);
    case (addr)
      REG_CONTROL: return 32'h0000_00FF;
      REG_GAIN_PHASE: return 32'hFFFF_FFFF;
      REG_GAIN_DOPPLER: return 32'h0000_FFFF;
      REG_GAIN_DELAY: return 32'hFFFF_FFFF;
      REG_LOCK: return 32'h0000_00FF;
      REG_SEED_DELAY: return 32'h00FF_FFFF;
      REG_SEED_DOPPLER: return 32'h00FF_FFFF;
      REG_SEED_PHASE: return 32'h00FF_FFFF;
      REG_SEED_SPACING: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_writable(logic [11:0] addr);
    return register_mask(addr) != 32'h0;
  endfunction

  function automatic bit register_mapped(logic [11:0] addr);
    return register_writable(addr) || addr == REG_ID || addr == REG_SEED_CMD || addr == REG_STATUS
        || addr == REG_ERR_SHORT || addr == REG_ERR_LONG || addr == REG_ERR_ORDER || addr == REG_RPT_DROP
        || addr == REG_COPY_COUNT || addr == REG_MBOX_CMD || addr == REG_MBOX_LO || addr == REG_MBOX_HI;
  endfunction

  logic [31:0] register_model [logic [11:0]];

  // Random back-to-back transfers with a register model
  task automatic random_register_traffic(int transfers);
    int ids [$];
    bit expect_read [$];
    logic [11:0] addresses [$];
    logic [31:0] expected [$];
    logic [31:0] masks [$];
    logic [11:0] writable [9];
    logic [11:0] readonly [7];
    writable = '{REG_CONTROL, REG_GAIN_PHASE, REG_GAIN_DOPPLER, REG_GAIN_DELAY, REG_LOCK,
                 REG_SEED_DELAY, REG_SEED_DOPPLER, REG_SEED_PHASE, REG_SEED_SPACING};
    readonly = '{REG_ID, REG_STATUS, REG_ERR_SHORT, REG_ERR_LONG, REG_ERR_ORDER, REG_RPT_DROP, REG_COPY_COUNT};
    for (int index = 0; index < transfers; index++) begin
      int kind;
      logic [11:0] addr;
      logic [31:0] data;
      int id;
      kind = $urandom_range(99);
      data = $urandom();
      if (kind < 30) begin
        addr = writable[$urandom_range(8)];
        id = ahb_issue(1'b1, addr, data);
        register_model[addr] = data & register_mask(addr);
        ids.push_back(id); expect_read.push_back(1'b0); addresses.push_back(addr); expected.push_back('0); masks.push_back('0);
      end else if (kind < 60) begin
        addr = writable[$urandom_range(8)];
        id = ahb_issue(1'b0, addr, '0);
        ids.push_back(id); expect_read.push_back(1'b1); addresses.push_back(addr);
        expected.push_back(register_model[addr]); masks.push_back(register_mask(addr));
      end else if (kind < 68) begin
        // Read-only registers ignore writes
        addr = readonly[$urandom_range(6)];
        id = ahb_issue(1'b1, addr, data);
        ids.push_back(id); expect_read.push_back(1'b0); addresses.push_back(addr); expected.push_back('0); masks.push_back('0);
        id = ahb_issue(1'b0, addr, '0);
        ids.push_back(id); expect_read.push_back(1'b1); addresses.push_back(addr);
        expected.push_back(register_model[addr]); masks.push_back(addr == REG_ID ? 32'hFFFF_FFFF : 32'h0000_FFFF);
      end else if (kind < 76) begin
        // Unmapped words read 0 and ignore writes
        bit write;
        do addr = 12'({10'($urandom_range(1023)), 2'b00}); while (register_mapped(addr));
        write = 1'($urandom_range(1));
        id = ahb_issue(write, addr, data);
        ids.push_back(id); expect_read.push_back(!write); addresses.push_back(addr); expected.push_back('0);
        masks.push_back(32'hFFFF_FFFF);
      end else if (kind < 86) begin
        // Wrong size or unaligned: ERROR, and a write has no effect
        logic [2:0] size;
        addr = writable[$urandom_range(8)];
        if ($urandom_range(1)) begin
          do size = 3'($urandom()); while (size == 3'd2);
        end else begin
          size = 3'd2;
          addr = addr | 12'($urandom_range(3, 1));
        end
        id = ahb_issue($urandom_range(1), addr, data, size);
        ids.push_back(id); expect_read.push_back(1'b0); addresses.push_back(addr); expected.push_back('0); masks.push_back('0);
      end else if (kind < 93) begin
        // Another slave, with wait states
        id = ahb_issue($urandom_range(1), 12'($urandom()), data, 3'd2, 2'b10, 1'b0, $urandom_range(4));
        ids.push_back(id); expect_read.push_back(1'b0); addresses.push_back('0); expected.push_back('0); masks.push_back('0);
      end else begin
        // IDLE or BUSY to this slave: no transfer
        addr = writable[$urandom_range(8)];
        id = ahb_issue(1'b1, addr, data, 3'd2, 2'($urandom_range(1)));
        ids.push_back(id); expect_read.push_back(1'b0); addresses.push_back(addr); expected.push_back('0); masks.push_back('0);
      end
      if ($urandom_range(9) == 0) begin
        // Let the bus go idle now and then
        foreach (ids[position]) begin
          logic [31:0] value;
          bit error;
          ahb_wait(ids[position], value, error);
          if (expect_read[position] && (value & masks[position]) !== (expected[position] & masks[position])) begin
            fail($sformatf("register %03h reads %08h, expected %08h", addresses[position], value, expected[position]));
          end
        end
        ids.delete(); expect_read.delete(); addresses.delete(); expected.delete(); masks.delete();
        wait_fabric($urandom_range(3));
      end
    end
    foreach (ids[position]) begin
      logic [31:0] value;
      bit error;
      ahb_wait(ids[position], value, error);
      if (expect_read[position] && (value & masks[position]) !== (expected[position] & masks[position])) begin
        fail($sformatf("register %03h reads %08h, expected %08h", addresses[position], value, expected[position]));
      end
    end
  endtask

  task automatic check_reset_registers(string what, bit copies, logic [7:0] control = 8'h00);
    ahb_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    ahb_expect(REG_CONTROL, {24'h0, control}, 32'h0000_00FF, what);
    ahb_expect(REG_GAIN_PHASE, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(REG_GAIN_DOPPLER, 32'h0, 32'h0000_FFFF, what);
    ahb_expect(REG_GAIN_DELAY, 32'h0, 32'hFFFF_FFFF, what);
    ahb_expect(REG_LOCK, 32'd8, 32'h0000_00FF, what);
    ahb_expect(REG_SEED_CMD, 32'h0, 32'h0000_0100, what);
    if (copies) ahb_expect(REG_COPY_COUNT, 32'h0, 32'h0000_FFFF, what);
    ahb_expect(REG_MBOX_CMD, 32'h0, 32'h0000_0100, what);
  endtask

  // Mailbox read of one state word
  task automatic mailbox_read(logic [5:0] address, output logic [63:0] word);
    logic [31:0] data;
    longint start;
    ahb_write(REG_MBOX_CMD, 32'h8000_0000 | 32'(address));
    start = core_cycle;
    forever begin
      ahb_read(REG_MBOX_CMD, data);
      if (!data[8]) break;
      if (core_cycle - start > 100000) begin
        fail("MBOX_CMD stays busy");
        break;
      end
    end
    if (data[5:0] !== address) fail($sformatf("MBOX_CMD address %0d, expected %0d", data[5:0], address));
    ahb_read(REG_MBOX_LO, data);
    word[31:0] = data;
    ahb_read(REG_MBOX_HI, data);
    word[63:32] = data;
  endtask

  // The eight state words of a path that has just coasted after its seed
  task automatic check_path_words(int path);
    logic [63:0] word;
    logic [63:0] expected [8];
    expected[0] = {40'h0, path_delay[path]};
    expected[1] = {40'h0, path_doppler[path]};
    expected[2] = {40'h0, path_phase[path]};
    expected[3] = 64'h0;
    expected[4] = 64'h0;
    expected[5] = {32'h0, path_power[path]};
    expected[6] = {48'h0, path_flags[path], 8'h00};
    expected[7] = {32'h0, seed_spacing};
    for (int index = 0; index < 8; index++) begin
      mailbox_read(6'(path * 8 + index), word);
      if (word !== expected[index]) begin
        fail($sformatf("mailbox word %0d of path %0d is %016h, expected %016h", index, path, word, expected[index]));
      end
    end
  endtask

  task automatic test_ahb();
    int path_a;
    int path_b;
    int path_c;
    int count;
    int old_seen;
    int new_seen;
    logic [31:0] data;
    logic [15:0] copies;
    logic [63:0] word;
    int ids [$];

    power_on_reset();
    check_mode = MODE_SELF;
    check_reset_registers("after reset", 1'b1);
    ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "after reset");
    ahb_expect(REG_ERR_SHORT, 32'h0, 32'h0000_FFFF, "after reset");
    ahb_expect(REG_RPT_DROP, 32'h0, 32'h0000_FFFF, "after reset");
    ahb_expect(REG_MBOX_LO, 32'h0, 32'hFFFF_FFFF, "after reset");

    // Register file with back-to-back and erroneous transfers
    register_model.delete();
    register_model[REG_ID] = ID_VALUE;
    register_model[REG_LOCK] = 32'd8;
    for (int addr = 0; addr < 12'h070; addr += 4) begin
      if (!register_model.exists(12'(addr))) register_model[12'(addr)] = 32'h0;
    end
    for (int addr = 12'h020; addr <= 12'h02C; addr += 4) begin
      ahb_write(12'(addr), 32'h0);
    end
    random_register_traffic(400);

    // A write held in its address phase while another slave waits
    ids.push_back(ahb_issue(1'b0, 12'h800, '0, 3'd2, 2'b10, 1'b0, 3));
    ids.push_back(ahb_issue(1'b1, REG_CONTROL, 32'h0000_005A));
    ids.push_back(ahb_issue(1'b1, REG_LOCK, 32'h0000_0033, 3'd2, 2'b10, 1'b1));
    ids.push_back(ahb_issue(1'b0, 12'h900, '0, 3'd2, 2'b10, 1'b0, 2));
    ids.push_back(ahb_issue(1'b0, REG_CONTROL, '0));
    foreach (ids[index]) begin
      bit error;
      ahb_wait(ids[index], data, error);
    end
    if (data[7:0] !== 8'h5A) fail($sformatf("CONTROL %02h after a write behind wait states", data[7:0]));
    ahb_expect(REG_LOCK, 32'h33, 32'hFF, "write behind wait states");
    ids.delete();

    // Seed commands: a go while busy is ignored
    path_a = $urandom_range(7);
    path_b = (path_a + $urandom_range(7, 1)) % 8;
    path_c = (path_b + 1) % 8;
    if (path_c == path_a) path_c = (path_c + 1) % 8;
    configure(8'((1 << path_a) | (1 << path_b)), 16'($urandom()), 8'd0);
    seed_path(path_a);
    ahb_write(REG_SEED_CMD, 32'h8000_0000 | 32'(path_b));
    ahb_expect(REG_SEED_CMD, 32'h100 | 32'(path_a), 32'h0000_0107, "SEED_CMD go while busy");
    ahb_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS before the first copy");
    read_copy_count(copies);
    close_short(count);
    expect_symbol_paths(count, 1 << path_a);
    wait_copy_count(copies + 16'd1);
    ahb_expect(REG_SEED_CMD, 32'(path_a), 32'h0000_0107, "SEED_CMD after the copy");
    if (seed_pending) fail("seed not applied at the first boundary");

    // Mailbox: state words of the seeded path, and a go while busy
    check_path_words(path_a);
    ids.push_back(ahb_issue(1'b1, REG_MBOX_CMD, 32'h8000_0000 | 32'(path_a * 8)));
    ids.push_back(ahb_issue(1'b1, REG_MBOX_CMD, 32'h8000_0000 | 32'(path_a * 8 + 2)));
    ids.push_back(ahb_issue(1'b0, REG_MBOX_CMD, '0));
    foreach (ids[index]) begin
      bit error;
      ahb_wait(ids[index], data, error);
    end
    ids.delete();
    if (data[5:0] !== 6'(path_a * 8) || !data[8]) begin
      fail($sformatf("MBOX_CMD %08h after a go while busy", data));
    end
    do ahb_read(REG_MBOX_CMD, data); while (data[8]);
    ahb_expect(REG_MBOX_LO, {8'h0, path_delay[path_a]}, 32'hFFFF_FFFF, "mailbox after a go while busy");
    ahb_expect(REG_MBOX_HI, 32'h0, 32'hFFFF_FFFF, "mailbox after a go while busy");

    // Second path seeded; STATUS and counters follow the copies
    seed_and_coast(path_b, (1 << path_a) | (1 << path_b));
    coast_once((1 << path_a) | (1 << path_b), count);
    check_counters(count - 1, "after coasting");
    ahb_expect(REG_STATUS, {8'h0, 8'((1 << path_a) | (1 << path_b)), 16'(count - 1)}, 32'h00FF_FFFF, "STATUS seeded");

    // CONTROL written in the window of a copy: one of the two values, never a mix
    old_seen = 0;
    new_seen = 0;
    for (int offset = 0; offset < 12; offset++) begin
      int seen;
      ahb_write(REG_CONTROL, 32'(1 << path_a));
      coast_once(1 << path_a, count);
      read_copy_count(copies);
      if (!ing_open) begin
        push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
        pilot_wait_done();
      end
      push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
      pilot_wait_done();
      count = closed_count;
      wait_fabric(offset / 2);
      if (offset % 2) @(negedge fabric_clk);
      ahb_write(REG_CONTROL, 32'((1 << path_a) | (1 << path_b)));
      wait_copy_count(copies + 16'd1);
      wait_core(800);
      seen = symbol_paths.exists(count) ? symbol_paths[count] : 0;
      if (seen == (1 << path_a)) old_seen++;
      else if (seen == ((1 << path_a) | (1 << path_b))) new_seen++;
      else fail($sformatf("CONTROL written during a copy: paths %02h reported", seen));
    end
    $display("CONTROL during a copy: old value %0d times, new value %0d times", old_seen, new_seen);
    if (old_seen == 0 || new_seen == 0) fail("the CONTROL writes missed the copy window");

    // SEED_CMD go in the window of a copy: taken at this boundary or the next
    old_seen = 0;
    new_seen = 0;
    ahb_write(REG_CONTROL, 32'((1 << path_a) | (1 << path_b) | (1 << path_c)));
    for (int offset = 0; offset < 10; offset++) begin
      int live;
      live = (1 << path_a) | (1 << path_b) | (path_known[path_c] ? (1 << path_c) : 0);
      read_copy_count(copies);
      if (!ing_open) begin
        push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
        pilot_wait_done();
      end
      seed_delay = 24'($urandom());
      seed_doppler = 24'($urandom());
      seed_phase = 24'($urandom());
      ahb_write(REG_SEED_DELAY, {8'h0, seed_delay});
      ahb_write(REG_SEED_DOPPLER, {8'h0, seed_doppler});
      ahb_write(REG_SEED_PHASE, {8'h0, seed_phase});
      push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
      pilot_wait_done();
      count = closed_count;
      wait_fabric(offset / 2);
      if (offset % 2) @(negedge fabric_clk);
      ahb_write(REG_SEED_CMD, 32'h8000_0000 | 32'(path_c));
      seed_pending = 1'b1;
      seed_pending_path = path_c;
      wait_copy_count(copies + 16'd1);
      wait_core(800);
      ahb_read(REG_SEED_CMD, data);
      if (!seed_pending) begin
        new_seen++;
        if (data[8]) fail("SEED_CMD still busy after its seed was applied");
        expect_symbol_paths(count, live | (1 << path_c));
      end else begin
        old_seen++;
        if (!data[8]) fail("SEED_CMD not busy, but its seed was not applied");
        expect_symbol_paths(count, live);
        coast_once(live | (1 << path_c), count);
        if (seed_pending) fail("seed not applied at the following boundary");
      end
    end
    $display("SEED_CMD during a copy: taken at once %0d times, at the next boundary %0d times", new_seen, old_seen);
    if (old_seen == 0 || new_seen == 0) fail("the SEED_CMD writes missed the copy window");

    // Mailbox read while the tracker updates the same word: old or new value
    for (int offset = 0; offset < 8; offset++) begin
      logic [23:0] previous;
      read_copy_count(copies);
      if (!ing_open) begin
        push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
        pilot_wait_done();
      end
      previous = path_delay[path_a];
      push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
      pilot_wait_done();
      count = closed_count;
      wait_core(offset * 3);
      mailbox_read(6'(path_a * 8), word);
      expect_symbol_paths(count, (1 << path_a) | (1 << path_b) | (1 << path_c));
      wait_copy_count(copies + 16'd1);
      if (word !== {40'h0, previous} && word !== {40'h0, path_delay[path_a]}) begin
        fail($sformatf("mailbox read during an update gave %016h, neither %06h nor %06h", word, previous, path_delay[path_a]));
      end
    end

    flush_boundary(count);
    check_counters(count - 1, "after the AHB test");
    ahb_expect(REG_RPT_DROP, 32'h0, 32'h0000_FFFF, "after the AHB test: RPT_DROP");
  endtask

  // ---------------------------------------------------------------------------
  // Reset tests

  // Core reset of a given length (core cycles), asserted between edges; a first beat may wait
  // through it so that it is offered in the first cycle after the release
  task automatic core_reset_pulse(int cycles, bit beat_after);
    @(negedge core_clk);
    #(core_period * 0.2);
    core_rst_n = 1'b0;
    pilot_flush = 1'b1;
    ingest_clear(1'b1);
    wait_core(cycles);
    if (beat_after) push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
    @(negedge core_clk);
    #(core_period * 0.1);
    core_rst_n = 1'b1;
  endtask

  // Fabric reset asserted between edges and released on a rising edge; a write may wait at the
  // head of the queue so that its address phase is in the first cycle after the release
  task automatic fabric_reset_pulse(int cycles, bit first_write, logic [11:0] addr, logic [31:0] data);
    int id;
    @(negedge fabric_clk);
    #(fabric_period * 0.1);
    fabric_rst_n = 1'b0;
    ahb_hold_issue = 1'b1;
    wait_fabric(cycles - 1);
    #(fabric_period * 0.1);
    if (first_write) id = ahb_issue_first(1'b1, addr, data);
    ahb_release_reset = 1'b1;
    while (fabric_rst_n !== 1'b1) @(posedge fabric_clk);
    wait_fabric(1);
  endtask

  // Restores registers after a fabric reset and reseeds after a core reset
  task automatic restore(int live, bit seeds);
    ahb_write(REG_GAIN_DELAY, {cfg_kc, 16'($urandom())});
    ahb_write(REG_LOCK, {24'h0, cfg_thr});
    ahb_write(REG_CONTROL, {24'h0, 8'(live)});
    if (seeds) begin
      int seeded;
      seeded = 0;
      for (int path = 0; path < 8; path++) begin
        if (live & (1 << path)) begin
          seeded |= 1 << path;
          seed_and_coast(path, seeded);
        end
      end
    end
  endtask

  // Traffic in the background: short symbols, register reads and report stalls
  bit traffic_on = 1'b0;
  int traffic_threads = 0;

  task automatic background_pilot();
    traffic_threads++;
    while (traffic_on) begin
      int beats;
      beats = $urandom_range(40, 1);
      for (int beat = 0; beat < beats; beat++) begin
        push_beat(beat == 0, 9'(beat), 16'($urandom()), 16'($urandom()));
      end
      push_idle($urandom_range(300, 100));
      while (traffic_on && pilot_queue.size() > 0) @(posedge core_clk);
    end
    traffic_threads--;
  endtask

  task automatic background_reads();
    traffic_threads++;
    while (traffic_on) begin
      logic [31:0] data;
      logic [11:0] addr;
      addr = 12'({5'($urandom_range(26)), 2'b00});
      if (register_mapped(addr) && addr != REG_MBOX_CMD && addr != REG_SEED_CMD) begin
        ahb_read(addr, data);
      end
      wait_fabric($urandom_range(20));
    end
    traffic_threads--;
  endtask

  task automatic traffic_start();
    ready_mode = 1;
    traffic_on = 1'b1;
    pilot_rule_on = 1'b0;
    fork
      background_pilot();
      background_reads();
    join_none
    wait_core(1);
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    while (traffic_threads > 0) @(posedge core_clk);
  endtask

  // After a core reset the fabric may still hold an acknowledge of a copy that was cut; the
  // first copy after the release must not take it. Settles the bench's seed after that copy.
  task automatic settle_seed_after_core_reset();
    logic [31:0] data;
    ahb_read(REG_SEED_CMD, data);
    if (data[8]) fail("SEED_CMD busy after a copy that followed a core reset");
    seed_pending = 1'b0;
  endtask

  // Every reset alone in the middle of traffic, with an access right after it
  task automatic resets_in_traffic(int live);
    logic [31:0] data;
    int count;

    for (int kind = 0; kind < 3; kind++) begin
      traffic_start();
      wait_core($urandom_range(6000, 2000));
      case (kind)
        0: begin
          // Core reset; a first beat waits for the first cycle after it
          core_reset_pulse(4, 1'b1);
          traffic_stop();
          push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
          pilot_wait_done();
          ready_mode = 0;
          wait_core(800);
          ahb_expect(REG_CONTROL, 32'(live), 32'hFF, "CONTROL after a core reset");
          check_counters(closed_count - 1, "after a core reset");
          restore(live, 1'b1);
        end
        1: begin
          // Fabric reset; a write in the first fabric cycle after it
          cfg_alt_on = 1'b1;
          fabric_reset_pulse(2, 1'b1, REG_CONTROL, 32'(live));
          ahb_expect(REG_CONTROL, 32'(live), 32'hFF, "write in the first cycle after fabric reset");
          ahb_expect(REG_LOCK, 32'd8, 32'hFF, "LOCK after fabric reset");
          ahb_expect(REG_GAIN_DELAY, 32'h0, 32'hFFFF_FFFF, "GAIN_DELAY after fabric reset");
          ahb_expect(REG_SEED_CMD, 32'h0, 32'h100, "SEED_CMD after fabric reset");
          traffic_stop();
          pilot_wait_done();
          ready_mode = 0;
          wait_core(800);
          restore(live, 1'b0);
          cfg_alt_on = 1'b0;
          coast_once(live, count);
          check_counters(count - 1, "after a fabric reset");
        end
        default: begin
          // TAP reset; the core and fabric run on
          tap_instruction(IR_BYPASS);
          tap_reset_pin();
          tap_idcode_after_reset("after a TAP reset in traffic");
          traffic_stop();
          pilot_wait_done();
          ready_mode = 0;
          wait_core(800);
          coast_once(live, count);
        end
      endcase
      pilot_rule_on = 1'b1;
    end
  endtask

  // Resets at their minimum length in each cycle of a copy handshake: core alone (with a seed in
  // the copy), fabric alone, and all three together
  task automatic resets_in_copy(int live, int offsets);
    int count;

    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        if (!ing_open) begin
          push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
          pilot_wait_done();
        end
        if (kind == 0) seed_path(first_live(live));
        push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
        pilot_wait_done();
        count = closed_count;
        pilot_rule_on = 1'b0;
        cfg_alt_on = kind == 1;
        wait_core(offset);

        fork
          begin
            if (kind != 1) core_reset_pulse(4, 1'b1);
          end
          begin
            if (kind != 0) fabric_reset_pulse(2, 1'b1, REG_CONTROL, 32'(live));
          end
          begin
            if (kind == 2) tap_reset_pin();
          end
        join
        if (kind == 2) tap_idcode_after_reset("TAP reset with the others");

        if (kind == 1) begin
          // The cut copy leaves the core with the same settings, or with those after the reset
          wait_core(800);
          if (symbol_paths.exists(count) && symbol_paths[count] != live) begin
            fail($sformatf("symbol %0d with a fabric reset in its copy: paths %02h reported, expected %02h or none",
                           count, symbol_paths[count], live));
          end
          restore(live, 1'b0);
          cfg_alt_on = 1'b0;
        end else begin
          // A short symbol closes straight after the core reset
          push_beat(1'b1, 9'd0, 16'($urandom()), 16'($urandom()));
          pilot_wait_done();
          wait_core(800);
          if (kind == 0) begin
            settle_seed_after_core_reset();
            ahb_expect(REG_ERR_SHORT, 32'd1, 32'hFFFF, "ERR_SHORT after a core reset in a copy");
            ahb_expect(REG_STATUS, 32'd0, 32'hFFFF, "STATUS after a core reset in a copy");
          end else begin
            if (symbol_paths.exists(1)) fail("packets after a reset of every domain, before any seed");
            check_reset_registers("after all resets in a copy", 1'b0, 8'(live));
          end
          restore(live, 1'b1);
        end
        coast_once(live, count);
        pilot_rule_on = 1'b1;
      end
    end
  endtask

  function automatic int first_live(int live);
    for (int path = 0; path < 8; path++) begin
      if (live & (1 << path)) return path;
    end
    return 0;
  endfunction

  // Random traffic, then one reset or all of them at their minimum length
  task automatic resets_random(int live, int rounds);
    int count;
    for (int round = 0; round < rounds; round++) begin
      int kind;
      kind = $urandom_range(3);
      traffic_start();
      cfg_alt_on = kind == 1;
      wait_core($urandom_range(3000, 200));
      fork
        begin
          if (kind == 0 || kind == 3) core_reset_pulse(4, 1'b1);
        end
        begin
          if (kind == 1 || kind == 3) fabric_reset_pulse(2, 1'b0, '0, '0);
        end
        begin
          if (kind == 2 || kind == 3) tap_reset_pin();
        end
      join
      if (kind == 2 || kind == 3) tap_idcode_after_reset("TAP reset in random traffic");
      traffic_stop();
      pilot_wait_done();
      ready_mode = 0;
      wait_core(800);
      if (kind == 1 || kind == 3) check_reset_registers("after a fabric reset in random traffic", 1'b0);
      if (kind == 0) settle_seed_after_core_reset();
      restore(live, kind == 0 || kind == 3);
      cfg_alt_on = 1'b0;
      coast_once(live, count);
      pilot_rule_on = 1'b1;
    end
  endtask

  task automatic test_resets();
    int live;
    int count;
    int offsets;
    power_on_reset();
    check_mode = MODE_SELF;
    live = (1 << $urandom_range(3)) | (1 << $urandom_range(7, 4));
    cfg_kc = 16'($urandom_range(65535, 1));
    cfg_thr = 8'd8;
    cfg_kc_alt = 16'h0;
    restore(live, 1'b1);
    coast_once(live, count);
    offsets = 36;
    void'($value$plusargs("offsets=%d", offsets));
    resets_in_traffic(live);
    resets_in_copy(live, offsets);
    resets_random(live, 6);
    flush_boundary(count);
    check_counters(count - 1, "after the reset test");
  endtask

  // ---------------------------------------------------------------------------
  // MBIST in the middle of traffic

  task automatic check_mbist_done(logic [31:0] status, logic [13:0] fails, int low, int high, string what);
    if (!status[0]) fail({what, ": MBIST not done"});
    if (status[15:2] !== fails) fail($sformatf("%s: fail bits %04h, expected %04h", what, status[15:2], fails));
    if (int'(status[31:16]) < low || int'(status[31:16]) > high) begin
      fail($sformatf("%s: MBIST took %0d cycles, expected %0d to %0d", what, status[31:16], low, high));
    end
    if (mbist_first_accept >= 0 && mbist_first_accept < mbist_start_cycle + longint'(status[31:16])) begin
      fail($sformatf("%s: a pilot beat was taken %0d cycles after the start", what, mbist_first_accept - mbist_start_cycle));
    end
  endtask

  function automatic logic [3:0] round_of(int macro);
    return 4'(1) << (macro < 12 ? macro / 4 : 3);
  endfunction

  task automatic test_mbist();
    int live;
    int count;
    logic [31:0] status;
    logic [13:0] fails;
    bit faulty;
    logic [15:0] kp;
    logic [15:0] kfi;
    int zero_path;
    logic [23:0] delay;
    logic [23:0] doppler;
    logic [23:0] phase;
    logic signed [32:0] power_step;
    logic [4:0][31:0] expected;
    logic [63:0] word;

    faulty = fault_macro >= 0;
    fails = faulty ? 14'(1 << fault_macro) : 14'h0;
    power_on_reset();
    check_mode = MODE_SELF;

    // Status before any run
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status !== 32'h0) fail($sformatf("MBIST_STATUS %08h before any run", status));

    // Tracking traffic, then MBIST during the passes with the next symbol streaming
    live = (1 << $urandom_range(3)) | (1 << $urandom_range(7, 4));
    cfg_kc = 16'($urandom());
    cfg_thr = 8'($urandom_range(2));
    restore(live, 1'b1);
    push_symbol(512, 0);
    pilot_wait_done();
    wait_core($urandom_range(20000, 5000));
    pilot_rule_on = 1'b0;
    push_symbol(512, 0);
    mbist_start(4'hF);
    mbist_wait(status);
    check_mbist_done(status, fails, 4 * MARCH_CYCLES + MBIST_OVERHEAD, 4 * MARCH_CYCLES + MBIST_OVERHEAD, "full MBIST in traffic");
    if (4 * MARCH_CYCLES + MBIST_OVERHEAD >= MBIST_CYCLES_LIMIT) fail("the full MBIST run is not under 50,000 cycles");
    pilot_wait_done();
    mbist_restart_model();
    wait_core(2000);

    // Every path unseeded and the symbol count restarted
    ahb_write(REG_CONTROL, 32'hFF);
    coast_once(0, count);
    if (count != 1) fail($sformatf("symbol count %0d at the first boundary after MBIST", count));
    ahb_expect(REG_STATUS, 32'h0, 32'h00FF_FFFF, "STATUS after MBIST");
    restore(live, 1'b1);

    if (faulty) begin
      // Rounds without the faulty macro pass; its own round fails again
      mbist_start(4'hF & ~round_of(fault_macro));
      mbist_wait(status);
      check_mbist_done(status, 14'h0, 3 * MARCH_CYCLES + MBIST_OVERHEAD, 3 * MARCH_CYCLES + MBIST_OVERHEAD, "MBIST without the faulty round");
      mbist_restart_model();
      mbist_start(round_of(fault_macro));

      // A mailbox read that the run holds off, cancelled by a fabric reset
      ahb_write(REG_MBOX_CMD, 32'h8000_0000 | 32'($urandom_range(63)));
      wait_core(40);
      fabric_reset_pulse(2, 1'b0, 12'h0, 32'h0);
      ahb_expect(REG_MBOX_CMD, 32'h0, 32'h0000_013F, "MBOX_CMD after a fabric reset");

      mbist_wait(status);
      check_mbist_done(status, fails, MARCH_CYCLES + MBIST_OVERHEAD, MARCH_CYCLES + MBIST_OVERHEAD, "MBIST of the faulty round");
      mbist_restart_model();
      wait_core(200);
      pilot_rule_on = 1'b1;
      kp = 16'($urandom());
      kfi = 16'($urandom());
      ahb_write(REG_GAIN_PHASE, {kfi, kp});
      restore(live, 1'b1);
      coast_once(live, count);

      // The next mailbox reads return their own words
      for (int path = 7; path >= 0; path--) begin
        if (live & (1 << path)) begin
          check_path_words(path);
          break;
        end
      end

      // A first good symbol of zeros after the restart: every sum is zero, both discriminators
      // divide by zero and the CORDIC angle is the sum of its constants. Its first beat closes
      // the symbol that coast_once left open, so the prediction starts after that coast.
      for (int path = 0; path < 8; path++) begin
        if (live & (1 << path)) begin
          zero_path = path;
          break;
        end
      end
      for (int beat = 0; beat < 512; beat++) begin
        push_beat(beat == 0, 9'(beat), 16'h0, 16'h0);
      end
      pilot_wait_done();
      count = closed_count;
      expect_symbol_paths(count - 1, live);
      doppler = path_doppler[zero_path] + mulk(kfi, ZERO_ANGLE);
      phase = path_phase[zero_path] + doppler + mulk(kp, ZERO_ANGLE);
      delay = path_delay[zero_path] + mulk(cfg_kc, doppler);
      power_step = 33'sd0 - $signed({1'b0, path_power[zero_path]});
      expected[0] = {4'hA, 1'b0, 3'(zero_path), 7'b0, cfg_thr == 8'd0, 16'(count)};
      expected[1] = {8'h00, delay};
      expected[2] = {{8{doppler[23]}}, doppler};
      expected[3] = {8'h00, phase};
      expected[4] = path_power[zero_path] + 32'(power_step >>> 3);
      expect_symbol_paths(count, 1 << zero_path, 120000);
      if (rx_log[$].words !== expected) begin
        fail($sformatf("zero symbol packet %s, expected %s", packet_text(rx_log[$].words), packet_text(expected)));
      end

      // Integrators from the seed's zeros, which no packet carries
      wait_core(200);
      mailbox_read(6'(zero_path * 8 + 3), word);
      if (word !== {32'h0, {8{ZERO_ANGLE[23]}}, ZERO_ANGLE}) begin
        fail($sformatf("INTP of path %0d is %016h after the zero symbol, expected %06h", zero_path, word, ZERO_ANGLE));
      end
      mailbox_read(6'(zero_path * 8 + 4), word);
      if (word !== 64'h0) begin
        fail($sformatf("INTD of path %0d is %016h after the zero symbol, expected 0", zero_path, word));
      end
      return;
    end

    // A good symbol in a bank that the next windows hold, then a run of the last round only,
    // which leaves that bank's data in place behind a cleared valid bit
    coast_once(live, count);
    push_symbol(512, 0);
    pilot_wait_done();
    wait_core(4000);
    mbist_start(4'h8);
    mbist_wait(status);
    check_mbist_done(status, 14'h0, MARCH_CYCLES + MBIST_OVERHEAD, MARCH_CYCLES + MBIST_OVERHEAD, "MBIST of the last round");
    mbist_restart_model();
    wait_core(200);
    pilot_rule_on = 1'b1;

    if (case_name != "") begin
      // The case from the restarted datapath, against the model
      load_case(case_name);
      check_mode = MODE_CASE;
      run_case();
      wait_case_packets(600000);
    end else begin
      // Tracking again
      restore(live, 1'b1);
      push_symbol(512, 0);
      pilot_wait_done();
      count = closed_count;
      expect_symbol_paths(count, live, 150000);
      if (!symbol_tracked.exists(count)) fail("no tracking update after MBIST");
    end
  endtask

  // ---------------------------------------------------------------------------
  // TAP instructions and reset control

  // Both functional domains held in reset at their ports, as a SCAN_CFG change requires
  task automatic domains_reset(bit hold);
    if (hold) begin
      @(negedge fabric_clk);
      #(fabric_period * 0.1);
      fabric_rst_n = 1'b0;
      core_rst_n = 1'b0;
      pilot_flush = 1'b1;
      ingest_clear(1'b1);
      wait_core(4);
    end else begin
      ahb_release_reset = 1'b1;
      while (fabric_rst_n !== 1'b1) @(posedge fabric_clk);
      @(negedge core_clk);
      #(core_period * 0.3);
      core_rst_n = 1'b1;
    end
  endtask

  task automatic test_tap();
    logic [63:0] value;
    logic [63:0] pattern;
    int release_edges;
    int live;
    int count;
    int accepted;
    int id;

    power_on_reset();
    check_mode = MODE_SELF;

    // IDCODE straight after reset, then through the instruction
    tap_reset_pin();
    tap_idcode_after_reset("after tap_trst_n");
    tap_check_idcode("IDCODE selected by reset");
    tap_instruction(IR_BYPASS);
    tap_check_bypass("BYPASS 4'hF");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");
    for (int code = 0; code < 15; code++) begin
      if (code >= 1 && code <= 4) continue;
      tap_instruction(4'(code));
      tap_check_bypass($sformatf("BYPASS for IR %h", code));
    end

    // Five TMS ones return to IDCODE
    tap_instruction(IR_BYPASS);
    for (int step = 0; step < 5; step++) begin
      logic tdo;
      tap_step(1'b1, 1'b0, tdo);
    end
    tap_idle_from_reset();
    tap_ir = IR_IDCODE;
    tap_check_idcode("IDCODE after five TMS ones");

    // Pause states of both scans
    tap_scan_paused(1'b1, 4, 2, {60'h0, IR_BYPASS}, value);
    if (value[3:0] !== 4'b0001) fail($sformatf("IR captured %b through Pause-IR, expected 0001", value[3:0]));
    tap_ir = IR_BYPASS;
    pattern = {$urandom(), $urandom()};
    tap_scan_paused(1'b0, 40, 17, pattern, value);
    if (value[39:0] !== {pattern[38:0], 1'b0}) begin
      fail($sformatf("BYPASS shifted %010h for %010h through Pause-DR", value[39:0], pattern[39:0]));
    end
    tap_scan_paused(1'b1, 4, 3, {60'h0, IR_IDCODE}, value);
    tap_ir = IR_IDCODE;
    tap_scan_paused(1'b0, 32, 13, 64'($urandom()), value);
    if (value[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE %08h through Pause-DR, expected %08h", value[31:0], IDCODE_VALUE));

    // MBIST_CTRL captures its mask; no start without the start bit
    tap_instruction(IR_MBIST_CTRL);
    tap_data(5, {59'h0, 4'hA, 1'b0}, value);
    if (value[4:0] !== 5'b0) fail($sformatf("MBIST_CTRL captured %b after reset", value[4:0]));
    tap_data(5, {59'h0, 4'h5, 1'b0}, value);
    if (value[4:0] !== {4'hA, 1'b0}) fail($sformatf("MBIST_CTRL captured %b, expected 10100", value[4:0]));
    tap_mask = 4'h5;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(32, 64'($urandom()), value);
    if (value[31:0] !== 32'h0) fail($sformatf("MBIST_STATUS %08h without a start", value[31:0]));

    // Test mode, set with both domains held at their ports
    domains_reset(1'b1);
    tap_scan_cfg(1'b1, 1'b0);
    tap_data(2, {62'h0, 2'b01}, value);
    if (value[1:0] !== 2'b01) fail($sformatf("SCAN_CFG captured %b, expected 01", value[1:0]));
    test_mode_on = 1'b1;
    domains_reset(1'b0);

    // The core reset synchronizer is bypassed, so pil_ready is high by the second edge
    release_edges = 0;
    while (pil_ready !== 1'b1 && release_edges < 4) begin
      @(posedge core_clk);
      release_edges++;
    end
    if (release_edges > 2) fail($sformatf("pil_ready low %0d core edges after a release in test mode", release_edges));

    // No MBIST start while test mode holds the memory enables low
    mbist_start(4'hF);
    // The start is ignored, so the bench must not expect the restart that follows a run
    mbist_pending = 1'b0;
    wait_core(200);
    tap_instruction(IR_MBIST_STATUS);
    tap_data(32, 64'($urandom()), value);
    if (value[31:0] !== 32'h0) fail($sformatf("MBIST_STATUS %08h after a start in test mode", value[31:0]));

    domains_reset(1'b1);
    tap_scan_cfg(1'b0, 1'b0);
    test_mode_on = 1'b0;
    domains_reset(1'b0);
    wait_core(20);

    // reset_hold holds the core and the fabric in reset until it clears
    live = 1 << $urandom_range(7);
    cfg_kc = 16'($urandom());
    cfg_thr = 8'd1;
    restore(live, 1'b1);
    coast_once(live, count);
    ahb_write(REG_GAIN_PHASE, 32'h1234_5678);
    pilot_rule_on = 1'b0;
    push_symbol(30, 0);
    tap_scan_cfg(1'b0, 1'b1);
    wait_core(20);
    core_held = 1'b1;
    fabric_held = 1'b1;
    pilot_flush = 1'b1;
    ingest_clear(1'b1);
    wait_core(2);
    push_beat(1'b1, 9'd0, 16'h0, 16'h0);
    accepted = accepted_beats;
    id = ahb_issue(1'b1, REG_CONTROL, 32'hFF);
    wait_core(500);
    if (accepted_beats != accepted) fail("a pilot beat was taken while reset_hold was set");
    core_held = 1'b0;
    fabric_held = 1'b0;
    tap_scan_cfg(1'b0, 1'b0);
    pilot_wait_done();
    wait_core(50);
    check_reset_registers("after reset_hold", 1'b1);
    ahb_expect(REG_ERR_SHORT, 32'h0, 32'hFFFF, "ERR_SHORT after reset_hold");

    // tap_trst_n clears reset_hold
    tap_scan_cfg(1'b0, 1'b1);
    wait_core(20);
    core_held = 1'b1;
    fabric_held = 1'b1;
    wait_core(100);
    core_held = 1'b0;
    fabric_held = 1'b0;
    tap_reset_pin();
    tap_idle_from_reset();
    wait_core(50);
    ingest_clear(1'b1);
    ahb_write(REG_LOCK, 32'h3C);
    ahb_expect(REG_LOCK, 32'h3C, 32'hFF, "register write after tap_trst_n cleared reset_hold");
    pilot_rule_on = 1'b1;
    restore(live, 1'b1);
    coast_once(live, count);
  endtask

  // ---------------------------------------------------------------------------
  // Core resets against MBIST

  // Rising edges of core_clk as simulated, with the period rounded to the time precision
  realtime core_edge_last = 0.0;
  realtime core_edge_period = 0.0;

  always @(posedge core_clk) begin : core_edge_times
    core_edge_period = $realtime - core_edge_last;
    core_edge_last = $realtime;
  end

  // A reset that changes on the same picosecond as a core_clk edge races the DUT and the reset
  // monitors in the simulator, so the wait is stretched by 10 ps whenever it would end there.
  task automatic wait_off_core_edge(real delay);
    #(delay);
    if ($realtime - core_edge_last < 0.002 || core_edge_last + core_edge_period - $realtime < 0.002) #0.01;
  endtask

  // Core reset from now for a length in core periods, at whatever phase of core_clk it starts.
  // An MBIST run that the reset cuts never restarts the datapath, so the bench stops waiting for it.
  task automatic core_reset_hold(real cycles);
    core_rst_n = 1'b0;
    pilot_flush = 1'b1;
    ingest_clear(1'b1);
    mbist_pending = 1'b0;
    wait_off_core_edge(cycles * core_period);
    core_rst_n = 1'b1;
  endtask

  // MBIST_STATUS scan with core_rst_n falling lead ns before the capturing edge, the rising
  // edge that leaves Capture-DR. TMS goes high at the falling edge half a period before
  // Select-DR is entered, so that edge lies 2.5 periods ahead of the capture.
  task automatic status_across_reset(real lead, output logic [31:0] status);
    realtime fall_time;
    realtime capture_time;
    logic tdo;

    if (tap_ir != IR_MBIST_STATUS) tap_instruction(IR_MBIST_STATUS);
    status = '0;
    fork
      begin
        @(negedge tck);
        wait_off_core_edge(2.5 * tck_period - lead);
        fall_time = $realtime;
        core_reset_hold(4.0);
      end
      begin
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
        capture_time = $realtime;
        for (int position = 0; position < 32; position++) begin
          tap_step(position == 31, 1'b0, tdo);
          status[position] = tdo;
        end
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
    join

    if (capture_time - fall_time < lead - 0.015 || capture_time - fall_time > lead + 0.005) begin
      fail($sformatf("core reset fell %.3f ns before the capture, meant %.3f ns", capture_time - fall_time, lead));
    end
  endtask

  // MBIST_STATUS read while a core reset clears the status
  task automatic test_status_reset();
    real leads [$];
    logic [31:0] result;
    logic [31:0] status;
    logic [3:0] clean_round;
    logic [3:0] mask;
    logic [13:0] fails;
    bit faulty;
    bit reported;
    int with_done;
    int without_done;
    string what;

    faulty = fault_macro >= 0;
    clean_round = faulty && round_of(fault_macro) == 4'h1 ? 4'h2 : 4'h1;
    with_done = 0;
    without_done = 0;
    power_on_reset();

    // Fall times before the capture: every 3 ns over two TCK periods, the fall 17 ns before
    // Capture-DR is entered, one just short of the first edge and two outside the window
    reported = 1'b0;
    for (int step = 0; 1.0 + 3.0 * step < 2.0 * tck_period; step++) begin
      leads.push_back(1.0 + 3.0 * step);
      if (1.0 + 3.0 * step == tck_period + 17.0) reported = 1'b1;
    end
    if (!reported) leads.push_back(tck_period + 17.0);
    leads.push_back(2.0 * tck_period - 0.5);
    leads.push_back(2.0 * tck_period + 4.0);
    leads.push_back(2.0 * tck_period + 20.0);

    foreach (leads[index]) begin
      for (int run = 0; run <= int'(faulty); run++) begin
        mask = run == 1 ? round_of(fault_macro) : clean_round;
        fails = run == 1 ? 14'(1 << fault_macro) : 14'h0;
        what = $sformatf("round mask %h, core reset %.1f ns before the capture", mask, leads[index]);

        // One round, then its status as the result of the run
        mbist_start(mask);
        mbist_wait(result);
        check_mbist_done(result, fails, MARCH_CYCLES + MBIST_OVERHEAD, MARCH_CYCLES + MBIST_OVERHEAD, what);
        if (run == 0 && result !== 32'h140F_0001) fail($sformatf("%s: MBIST_STATUS %08h, expected 140f0001", what, result));
        mbist_restart_model();

        // Either no result at all or exactly the result of the run
        status_across_reset(leads[index], status);
        if (status[0] === 1'b0) begin
          without_done++;
          if (status !== 32'h0) begin
            fail($sformatf("%s: MBIST_STATUS %08h, done 0 with fail %04h, cycles %0d", what, status, status[15:2], status[31:16]));
          end
        end else begin
          with_done++;
          if (status !== result) begin
            fail($sformatf("%s: MBIST_STATUS %08h, fail %04h, cycles %0d, expected %08h or 0",
                           what, status, status[15:2], status[31:16], result));
          end
        end
      end
    end
    $display("MBIST_STATUS across a core reset: %0d reads with done, %0d without", with_done, without_done);
  endtask

  // Core resets in the middle of a full MBIST run with traffic around it
  task automatic test_bist_reset();
    int live;
    int count;
    int trials;
    logic [31:0] status;

    power_on_reset();
    check_mode = MODE_SELF;
    live = 0;
    while ($countones(live) < 4) live |= 1 << $urandom_range(7);
    cfg_kc = 16'($urandom_range(65535, 1));
    cfg_thr = 8'd8;
    cfg_kc_alt = 16'h0;
    restore(live, 1'b1);
    coast_once(live, count);
    trials = 8;
    void'($value$plusargs("trials=%d", trials));

    for (int trial = 0; trial < trials; trial++) begin
      int round;
      int point;
      int length;
      real phase;

      // Every round in turn, 2,000 to 17,000 cycles into the run. Every second pass through
      // the last round aims at the middle of the state RAM's window in the second March
      // element (addresses 0 to 63, 128 cycles), since the bench cannot see the macro pins.
      round = trial % 4;
      case (round)
        0: point = $urandom_range(5000, 2000);
        1: point = $urandom_range(10100, 5300);
        2: point = $urandom_range(15200, 10400);
        default: point = trial % 8 == 7 ? 3 * MARCH_CYCLES + 9 + 512 + 64 + $urandom_range(10) - 5
                                         : $urandom_range(17000, 15500);
      endcase
      length = $urandom_range(14, 4);
      phase = real'($urandom_range(999, 1)) / 1000.0;

      traffic_start();
      wait_core($urandom_range(3000, 200));
      mbist_start(4'hF);
      wait_core(point);
      @(posedge core_clk);
      $display("core reset %0d cycles after the start, round %0d, phase %.3f, %0d cycles long",
               core_cycle - mbist_start_cycle, round, phase, length);
      wait_off_core_edge(phase * core_period);
      core_reset_hold(real'(length));

      // Back to traffic as after any core reset
      traffic_stop();
      pilot_wait_done();
      ready_mode = 0;
      wait_core(800);
      mbist_status(status);
      if (status !== 32'h0) fail($sformatf("MBIST_STATUS %08h after a core reset cut the run", status));
      settle_seed_after_core_reset();
      restore(live, 1'b1);
      coast_once(live, count);
      pilot_rule_on = 1'b1;
    end

    // A full run and tracking afterwards
    mbist_start(4'hF);
    mbist_wait(status);
    check_mbist_done(status, 14'h0, 4 * MARCH_CYCLES + MBIST_OVERHEAD, 4 * MARCH_CYCLES + MBIST_OVERHEAD, "full MBIST after the core resets");
    mbist_restart_model();
    wait_core(200);
    restore(live, 1'b1);
    coast_once(live, count);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin : main
    string fault_text;
    int fault_address;
    int fault_bit;
    int fault_value;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("mem_fault=%s", fault_text)) begin
      if ($sscanf(fault_text, "%d:%d:%d:%d", fault_macro, fault_address, fault_bit, fault_value) != 4) begin
        fail({"cannot read +mem_fault=", fault_text});
      end
    end
    if (case_name == "" && test_name == "workload") case_name = "workload";
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 0);
    core_phase = $urandom_range(1000) * core_period / 1000.0;
    fabric_phase = $urandom_range(1000) * fabric_period / 1000.0;
    tck_phase = $urandom_range(1000) * tck_period / 1000.0;
    clocks_ready = 1'b1;
    $display("test %s, case %s, seed %0d, core clock %.3f ns", test_name, case_name, seed, core_period);

    if (watchdog_cycles == 0) begin
      case (test_name)
        "pilot": watchdog_cycles = 600000;
        "ahb": watchdog_cycles = 1500000;
        "resets": watchdog_cycles = $test$plusargs("bist_reset") ? 4500000 : 3000000;
        "mbist": watchdog_cycles = $test$plusargs("status_reset") ? 9500000 : 8000000;
        "tap": watchdog_cycles = 400000;
        "status_reset": watchdog_cycles = 1500000;
        "bist_reset": watchdog_cycles = 1500000;
        default: watchdog_cycles = 8000000;
      endcase
    end
    fork
      begin
        #(real'(watchdog_cycles) * core_period);
        fail($sformatf("watchdog: test still running after %0d core cycles", watchdog_cycles));
        finish_bench();
      end
    join_none

    case (test_name)
      "workload": test_case(1'b1);
      "case": test_case(1'b0);
      "stall": test_stall();
      "pilot": test_pilot();
      "ahb": test_ahb();
      "resets": begin
        test_resets();
        if ($test$plusargs("bist_reset")) test_bist_reset();
      end
      "mbist": begin
        test_mbist();
        if ($test$plusargs("status_reset")) test_status_reset();
      end
      "tap": test_tap();
      "status_reset": test_status_reset();
      "bist_reset": test_bist_reset();
      default: fail({"unknown test ", test_name});
    endcase
    wait_core(100);
    $display("test %s finished after %0d core cycles, %0d packets", test_name, core_cycle, rx_count);
    finish_bench();
  end

endmodule
