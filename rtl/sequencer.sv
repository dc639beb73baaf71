// Symbol sequencer. A closed symbol waits here until the tracker is idle, then the register
// copy marks the symbol boundary and the tracker is told to start (good symbol) or coast
// (damaged symbol). For a good symbol we run ceil(24 / LANES) passes over the twelve-bank
// window ending at that symbol's bank, each pass 513 slots of 15 cycles, and drive the bank
// reads and the lane control in step with each other.
module sequencer #(
  parameter int LANES = 2
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,
  input  logic       restart,

  input  logic       sym_close,
  input  logic       sym_good,
  input  logic [3:0] sym_bank,

  input  logic       trk_setup_ready,
  input  logic       trk_idle,
  input  logic       cfg_done,
  output logic       cfg_req,
  output logic       sym_start,
  output logic       sym_coast,
  output logic [3:0] pass_index,
  output logic       pass_done,

  output logic       rd_en,
  output logic [3:0] rd_bank,
  output logic [8:0] rd_addr,
  output logic       window_busy,
  output logic [3:0] window_newest,

  output logic       ctl_valid,
  output logic       ctl_pass_start,
  output logic [3:0] ctl_cycle,
  output logic [8:0] ctl_bin,
  output logic       ctl_tail
);

  localparam int PASSES = (24 + LANES - 1) / LANES;
  localparam logic [3:0] LAST_PASS = 4'(PASSES - 1);
  localparam logic [3:0] LAST_BANK = 4'd12;

  // Cycles from the last control word of a pass to pass_done. The last delay MAC reaches
  // the lane operand register four cycles after its control word and its accumulator a few
  // cycles later, so we leave margin on top of the lane pipeline.
  localparam logic [4:0] DRAIN_CYCLES = 5'd16;

  // trk_idle and trk_setup_ready are ignored for a few cycles after each pulse to the
  // tracker, so a level left over from the previous step is never taken as an answer
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  localparam logic [2:0] STATE_IDLE  = 3'd0;
  localparam logic [2:0] STATE_COPY  = 3'd1;
  localparam logic [2:0] STATE_COAST = 3'd2;
  localparam logic [2:0] STATE_SETUP = 3'd3;
  localparam logic [2:0] STATE_RUN   = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;

  logic [2:0] state;
  logic       pending;
  logic       pending_good;
  logic [3:0] pending_bank;
  logic       copy_outstanding;
  logic [1:0] settle;
  logic [4:0] drain;
  logic [9:0] slot;
  logic [3:0] cycle;
  logic [3:0] read_bank;
  logic [3:0] oldest_bank;

  logic       settled;
  logic       slot_end;
  logic       pass_end;
  logic [3:0] newest_plus_two;

  assign settled = (settle == 2'd0);
  assign slot_end = (cycle == 4'd14);
  assign pass_end = slot_end & slot[9];

  // Oldest bank of a window, (newest - 11) mod 13
  assign newest_plus_two = (pending_bank >= 4'd11) ? pending_bank - 4'd11 : pending_bank + 4'd2;

  // Closed symbol waiting for its boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_good <= 1'b0;
      pending_bank <= '0;
    end else if (hold || restart) begin
      pending <= 1'b0;
    end else if (sym_close) begin
      pending <= 1'b1;
      pending_good <= sym_good;
      pending_bank <= sym_bank;
    end else if (state == STATE_COPY && cfg_done) begin
      pending <= 1'b0;
    end
  end

  // A copy cut short by hold still ends with one cfg_done from config_core, and a new
  // request before it would be ignored there, so we remember it across hold and restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_outstanding <= 1'b0;
    end else if (cfg_req) begin
      copy_outstanding <= 1'b1;
    end else if (cfg_done) begin
      copy_outstanding <= 1'b0;
    end
  end

  // Boundary and pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      window_newest <= LAST_BANK;
      oldest_bank <= '0;
      pass_index <= '0;
      settle <= '0;
      drain <= '0;
      slot <= '0;
      cycle <= '0;
      read_bank <= '0;
      cfg_req <= 1'b0;
      sym_start <= 1'b0;
      sym_coast <= 1'b0;
      pass_done <= 1'b0;
    end else if (hold || restart) begin
      state <= STATE_IDLE;
      if (restart) begin
        window_newest <= LAST_BANK;
      end
      pass_index <= '0;
      settle <= '0;
      slot <= '0;
      cycle <= '0;
      cfg_req <= 1'b0;
      sym_start <= 1'b0;
      sym_coast <= 1'b0;
      pass_done <= 1'b0;
    end else begin
      cfg_req <= 1'b0;
      sym_start <= 1'b0;
      sym_coast <= 1'b0;
      pass_done <= 1'b0;
      if (!settled) begin
        settle <= settle - 2'd1;
      end

      case (state)
        STATE_IDLE: begin
          if (pending && trk_idle && settled) begin
            cfg_req <= !copy_outstanding;
            state <= STATE_COPY;
          end
        end

        // Taking the symbol moves window_newest to its bank, which releases ingest
        STATE_COPY: begin
          if (cfg_done) begin
            window_newest <= pending_bank;
            oldest_bank <= newest_plus_two;
            pass_index <= '0;
            settle <= SETTLE_CYCLES;
            if (pending_good) begin
              sym_start <= 1'b1;
              state <= STATE_SETUP;
            end else begin
              sym_coast <= 1'b1;
              state <= STATE_COAST;
            end
          end
        end

        STATE_COAST: begin
          if (settled && trk_idle) begin
            state <= STATE_IDLE;
          end
        end

        // pass_index names the finished pass while pass_done is high
        STATE_SETUP: begin
          if (pass_done) begin
            pass_index <= pass_index + 4'd1;
          end
          if (settled && trk_setup_ready) begin
            slot <= '0;
            cycle <= '0;
            read_bank <= oldest_bank;
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (slot_end) begin
            cycle <= '0;
            slot <= slot + 10'd1;
            read_bank <= oldest_bank;
          end else begin
            cycle <= cycle + 4'd1;
            read_bank <= (read_bank == LAST_BANK) ? 4'd0 : read_bank + 4'd1;
          end
          if (pass_end) begin
            drain <= DRAIN_CYCLES;
            state <= STATE_DRAIN;
          end
        end

        default: begin
          drain <= drain - 5'd1;
          if (drain == 5'd0) begin
            pass_done <= 1'b1;
            settle <= SETTLE_CYCLES;
            state <= (pass_index == LAST_PASS) ? STATE_IDLE : STATE_SETUP;
          end
        end
      endcase
    end
  end

  assign window_busy = pending | (state != STATE_IDLE);

  // Bank reads, driven straight from the slot registers into the channel registers
  assign rd_en = (state == STATE_RUN) & !hold & !slot[9] & (cycle < 4'd12);
  assign rd_bank = read_bank;
  assign rd_addr = slot[8:0];

  // Lane control, registered on the same edge as the channel registers. The tail slot
  // carries bin 511 because lanes take bin 0 as the slot without delay MACs.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_pass_start <= 1'b0;
      ctl_cycle <= '0;
      ctl_bin <= '0;
      ctl_tail <= 1'b0;
    end else begin
      ctl_valid <= (state == STATE_RUN) & !hold;
      ctl_pass_start <= (state == STATE_RUN) & !hold & (slot == 10'd0) & (cycle == 4'd0);
      ctl_cycle <= cycle;
      ctl_bin <= slot[9] ? 9'd511 : slot[8:0];
      ctl_tail <= (state == STATE_RUN) & slot[9];
    end
  end

endmodule
