// Memory BIST controller for the thirteen history banks and the path state RAM. A start
// from the TAP holds the datapath, switches every macro to its BIST port and runs March C-
// in up to four rounds (banks 0-3, 4-7, 8-11, then bank 12 with the state RAM), after
// which the datapath restarts as after a reset. The bank comparators sit at the read-data
// registers in history_banks, and the state RAM is compared here.
//
// Bank compare timing. A read leaves this block on bist_addr, bist_ren and bist_men[b] in
// cycle t. bist_compare[b] and bist_expect for that read leave this block in cycle t+2.
// Both pass the one channel register stage with the address, so at the bank they arrive
// in cycle t+3, the cycle in which the read-data register holds the word read (channel
// register at edge t+1, macro at t+2, read-data register at t+3). The sticky fail bit of
// bank b is set at the end of that cycle when bist_compare[b] is high and the read-data
// register differs from {32{bist_expect}}. bist_clear pulses once per run, eight cycles
// before bist_en rises, and clears every bank fail bit.
//
// STATE_RAM_STAGES is the number of register stages between the state_bist_* outputs
// and the macro pins inside the tracker.
module mbist #(
  parameter int STATE_RAM_STAGES = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        start_toggle,
  input  logic [3:0]  start_mask,
  output logic        done,
  output logic        busy,
  output logic [13:0] fail,
  output logic [15:0] cycles,
  output logic        hold,
  output logic        restart,
  output logic        bist_en,
  output logic [12:0] bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_din,
  output logic [12:0] bist_compare,
  output logic        bist_expect,
  output logic        bist_clear,
  input  logic [12:0] bist_fail,
  output logic        state_bist_en,
  output logic        state_bist_men,
  output logic        state_bist_wen,
  output logic        state_bist_ren,
  output logic [5:0]  state_bist_addr,
  output logic [63:0] state_bist_din,
  input  logic [63:0] state_dout
);

  localparam logic [1:0] PHASE_IDLE   = 2'd0;
  localparam logic [1:0] PHASE_SETTLE = 2'd1;
  localparam logic [1:0] PHASE_RUN    = 2'd2;
  localparam logic [1:0] PHASE_DRAIN  = 2'd3;

  localparam int STATE_DELAY = STATE_RAM_STAGES + 2;

  // Start toggle from the TAP
  logic toggle_seen;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (start_toggle),
    .q     (toggle_seen)
  );

  logic [1:0] warmup;
  logic       ready;
  logic       toggle_last;
  logic       toggle_changed;
  logic       start;

  // The first cycles after reset only learn the toggle's level, so that a toggle left
  // high by an earlier start never starts a run. An all-zero mask is no start at all,
  // which covers the toggle falling when the TAP alone is reset.
  assign ready = (warmup == 2'd3);
  assign toggle_changed = ready & (toggle_seen != toggle_last);
  assign start = toggle_changed & !busy & !test_mode & (start_mask != 4'd0);

  // Controller clock gate
  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .enable  (toggle_changed | busy | !ready),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // March counters
  logic [1:0] phase;
  logic [3:0] step;
  logic [3:0] mask;
  logic [1:0] round;
  logic [2:0] element;
  logic [8:0] index;
  logic       second;
  logic [15:0] count;
  logic        state_fail;

  // Operation decode
  logic       op_write;
  logic       op_value;
  logic       op_pair;
  logic [8:0] op_addr;
  logic       element_last;
  logic       round_last;
  logic [3:0] rounds_left;
  logic       bist_en_next;

  always_comb begin
    op_pair = (element != 3'd0) & (element != 3'd5);
    op_write = (element == 3'd0) | (op_pair & second);
    case (element)
      3'd1: op_value = second;
      3'd2: op_value = !second;
      3'd3: op_value = second;
      3'd4: op_value = !second;
      default: op_value = 1'b0;
    endcase
    op_addr = ((element == 3'd3) | (element == 3'd4)) ? ~index : index;
  end

  assign element_last = (index == 9'd511) & (!op_pair | second);
  assign round_last = element_last & (element == 3'd5);
  assign rounds_left = mask & (4'b1110 << round);

  function automatic logic [1:0] lowest(input logic [3:0] set);
    logic [1:0] result;
    result = 2'd3;
    for (int r = 3; r >= 0; r--) begin
      if (set[r]) begin
        result = 2'(r);
      end
    end
    return result;
  endfunction

  // A_BIST_EN rises after the eighth held cycle and falls two cycles after the last
  // operation, with every enable low in the cycle before, of and after each change
  always_comb begin
    case (phase)
      PHASE_SETTLE: bist_en_next = (step >= 4'd7);
      PHASE_RUN: bist_en_next = 1'b1;
      PHASE_DRAIN: bist_en_next = (step == 4'd0);
      default: bist_en_next = 1'b0;
    endcase
  end

  // Sequencing
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      warmup <= '0;
      toggle_last <= 1'b0;
      phase <= PHASE_IDLE;
      step <= '0;
      mask <= '0;
      round <= '0;
      element <= '0;
      index <= '0;
      second <= 1'b0;
      count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      hold <= 1'b0;
      restart <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      if (!ready) begin
        warmup <= warmup + 2'd1;
      end
      toggle_last <= toggle_seen;
      bist_clear <= 1'b0;
      if (count != 16'hFFFF) begin
        count <= count + 16'd1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            mask <= start_mask;
            count <= 16'd1;
            busy <= 1'b1;
            done <= 1'b0;
            hold <= 1'b1;
            bist_clear <= 1'b1;
            step <= '0;
            phase <= PHASE_SETTLE;
          end
        end

        PHASE_SETTLE: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            round <= lowest(mask);
            element <= '0;
            index <= '0;
            second <= 1'b0;
            phase <= PHASE_RUN;
          end
        end

        PHASE_RUN: begin
          if (op_pair && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            index <= index + 9'd1;
          end
          if (element_last) begin
            element <= element + 3'd1;
          end
          if (round_last) begin
            element <= '0;
            round <= lowest(rounds_left);
            if (rounds_left == 4'd0) begin
              step <= '0;
              phase <= PHASE_DRAIN;
            end
          end
        end

        default: begin
          step <= step + 4'd1;
          if (step == 4'd3) begin
            restart <= 1'b1;
          end
          if (step == 4'd4) begin
            restart <= 1'b0;
            hold <= 1'b0;
            busy <= 1'b0;
            done <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // Result of the last run. No reset: the TAP reads these while its synchronized done
  // still shows the run that a core reset has just ended.
  always_ff @(posedge gclk) begin
    if (phase == PHASE_DRAIN && step == 4'd4) begin
      fail <= {state_fail, bist_fail};
      cycles <= (count == 16'hFFFF) ? count : count + 16'd1;
    end
  end

  // Operation registers, one set per destination. Enables are forced low and A_BIST_EN
  // is held in test mode.
  logic issue;
  logic state_select;

  assign issue = (phase == PHASE_RUN) & !test_mode;
  assign state_select = (round == 2'd3) & (op_addr[8:6] == 3'd0);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_din <= '0;
      state_bist_men <= 1'b0;
      state_bist_wen <= 1'b0;
      state_bist_ren <= 1'b0;
      state_bist_addr <= '0;
      state_bist_din <= '0;
    end else begin
      for (int bank = 0; bank < 13; bank++) begin
        bist_men[bank] <= issue & (round == 2'(bank / 4));
      end
      bist_wen <= issue & op_write;
      bist_ren <= issue & !op_write;
      state_bist_men <= issue & state_select;
      state_bist_wen <= issue & op_write;
      state_bist_ren <= issue & !op_write;
      if (issue) begin
        bist_addr <= op_addr;
        bist_din <= {32{op_value}};
        state_bist_addr <= op_addr[5:0];
        state_bist_din <= {64{op_value}};
      end
    end
  end

  // The A_BIST_EN registers have no reset. A core reset drops every enable at once and
  // sends the controller to idle, which clears bist_en at the next edge. The pin registers
  // follow one edge later, so every macro sees A_BIST_EN change two edges after the reset,
  // with both enables low in the cycle before, of and after the change.
  always_ff @(posedge gclk) begin
    if (!test_mode) begin
      bist_en <= bist_en_next;
      state_bist_en <= bist_en_next;
    end
  end

  // Bank compare enables, two cycles behind the read
  logic        read_value;
  logic [12:0] compare_next;
  logic        expect_next;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_value <= 1'b0;
      compare_next <= '0;
      expect_next <= 1'b0;
      bist_compare <= '0;
      bist_expect <= 1'b0;
    end else begin
      if (issue) begin
        read_value <= op_value;
      end
      compare_next <= bist_men & {13{bist_ren}};
      expect_next <= read_value;
      bist_compare <= compare_next;
      bist_expect <= expect_next;
    end
  end

  // State RAM comparator behind its output register
  logic [63:0]            state_word;
  logic [STATE_DELAY-1:0] state_compare;
  logic [STATE_DELAY-1:0] state_expect;

  always_ff @(posedge gclk) begin
    state_word <= state_dout;
  end

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state_compare <= '0;
      state_expect <= '0;
      state_fail <= 1'b0;
    end else begin
      state_compare <= {state_compare[STATE_DELAY-2:0], state_bist_men & state_bist_ren};
      state_expect <= {state_expect[STATE_DELAY-2:0], read_value};
      if (start) begin
        state_fail <= 1'b0;
      end else if (state_compare[STATE_DELAY-1] && state_word != {64{state_expect[STATE_DELAY-1]}}) begin
        state_fail <= 1'b1;
      end
    end
  end

endmodule
