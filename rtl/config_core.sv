// Core side of the configuration crossings. At each symbol boundary (cfg_req) we post
// the core status, raise creq and copy the fabric's snapshot when fack comes back; a
// fabric reset seen here ends the copy at once and keeps the old copy. Mailbox requests
// from the fabric are passed to the tracker and answered with the state RAM word.
module config_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fabric_rst_n_raw,
  input  logic         cfg_req,
  output logic         cfg_done,
  input  logic [15:0]  symbol_count,
  input  logic [7:0]   seeded,
  input  logic [7:0]   locked,
  input  logic [15:0]  err_short,
  input  logic [15:0]  err_long,
  input  logic [15:0]  err_order,
  input  logic [15:0]  drop_count,
  output logic [7:0]   cfg_enable,
  output logic [15:0]  cfg_kp,
  output logic [15:0]  cfg_kfi,
  output logic [15:0]  cfg_kfd,
  output logic [15:0]  cfg_kd,
  output logic [15:0]  cfg_kc,
  output logic [7:0]   cfg_lock_thr,
  output logic         cfg_seed_valid,
  output logic [2:0]   cfg_seed_path,
  output logic [23:0]  cfg_seed_delay,
  output logic [23:0]  cfg_seed_doppler,
  output logic [23:0]  cfg_seed_phase,
  output logic [31:0]  cfg_seed_spacing,
  output logic         creq,
  input  logic         fack,
  input  logic [203:0] snapshot,
  output logic [95:0]  core_status,
  input  logic         mreq,
  output logic         mack,
  input  logic [5:0]   mbox_addr,
  output logic [63:0]  mbox_data,
  output logic         mbx_req,
  output logic [5:0]   mbx_addr,
  input  logic         mbx_ack,
  input  logic [63:0]  mbx_data
);

  // Crossings from the fabric
  logic fabric_up;
  logic fack_seen;
  logic mreq_seen;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fabric_rst_n_raw),
    .q     (fabric_up)
  );

  // After a core reset fack is taken as high until seen low, so that creq never rises
  // into a handshake the fabric has not finished
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_fack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (fack),
    .q     (fack_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_mreq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mreq),
    .q     (mreq_seen)
  );

  // Copy handshake
  localparam logic [1:0] COPY_IDLE = 2'd0;
  localparam logic [1:0] COPY_WAIT = 2'd1;
  localparam logic [1:0] COPY_REQ  = 2'd2;

  logic [1:0] copy_state;
  logic       post_status;
  logic       take_copy;
  logic       end_copy;
  logic       fack_held;

  assign post_status = fabric_up & !fack_seen & ((copy_state == COPY_IDLE & cfg_req) | (copy_state == COPY_WAIT));

  // fack also rises when the fabric enters reset, and its sync may show that a cycle
  // before the reset itself shows, so a copy needs fack seen in two successive cycles
  assign take_copy = (copy_state == COPY_REQ) & fabric_up & fack_seen & fack_held;
  assign end_copy = (copy_state == COPY_IDLE & cfg_req & !fabric_up) |
                    (copy_state == COPY_WAIT & !fabric_up) |
                    (copy_state == COPY_REQ & (!fabric_up | take_copy));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= COPY_IDLE;
      creq <= 1'b0;
      cfg_done <= 1'b0;
      fack_held <= 1'b1;
    end else begin
      fack_held <= fack_seen;
      cfg_done <= end_copy;
      if (end_copy) begin
        creq <= 1'b0;
        copy_state <= COPY_IDLE;
      end else if (post_status) begin
        creq <= 1'b1;
        copy_state <= COPY_REQ;
      end else if (copy_state == COPY_IDLE && cfg_req) begin
        copy_state <= COPY_WAIT;
      end
    end
  end

  // Status posted with creq and held until the next request. No reset: a core reset
  // drops creq at once, and the fabric may still be sampling these bits.
  always_ff @(posedge clk) begin
    if (post_status) begin
      core_status <= {drop_count, err_order, err_long, err_short, locked, seeded, symbol_count};
    end
  end

  // Held copy of the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= '0;
      cfg_kp <= '0;
      cfg_kfi <= '0;
      cfg_kfd <= '0;
      cfg_kd <= '0;
      cfg_kc <= '0;
      cfg_lock_thr <= 8'd8;
      cfg_seed_valid <= 1'b0;
      cfg_seed_path <= '0;
      cfg_seed_delay <= '0;
      cfg_seed_doppler <= '0;
      cfg_seed_phase <= '0;
      cfg_seed_spacing <= '0;
    end else if (take_copy) begin
      cfg_enable <= snapshot[7:0];
      cfg_kp <= snapshot[23:8];
      cfg_kfi <= snapshot[39:24];
      cfg_kfd <= snapshot[55:40];
      cfg_kd <= snapshot[71:56];
      cfg_kc <= snapshot[87:72];
      cfg_lock_thr <= snapshot[95:88];
      cfg_seed_valid <= snapshot[96];
      cfg_seed_path <= snapshot[99:97];
      cfg_seed_delay <= snapshot[123:100];
      cfg_seed_doppler <= snapshot[147:124];
      cfg_seed_phase <= snapshot[171:148];
      cfg_seed_spacing <= snapshot[203:172];
    end else if (end_copy) begin
      // A boundary without a copy must not apply the last seed a second time
      cfg_seed_valid <= 1'b0;
    end
  end

  // Mailbox, core side
  localparam logic [1:0] MBOX_IDLE = 2'd0;
  localparam logic [1:0] MBOX_WAIT = 2'd1;
  localparam logic [1:0] MBOX_ACK  = 2'd2;

  logic [1:0] mbox_state;
  logic       mbox_live;
  logic       mbox_answer;

  assign mbox_answer = (mbox_state == MBOX_WAIT) & mbx_ack & mbox_live & mreq_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbox_state <= MBOX_IDLE;
      mbox_live <= 1'b0;
      mbx_req <= 1'b0;
      mbx_addr <= '0;
      mack <= 1'b0;
    end else begin
      mbx_req <= 1'b0;
      case (mbox_state)
        MBOX_IDLE: begin
          if (mreq_seen) begin
            mbx_req <= 1'b1;
            mbx_addr <= mbox_addr;
            mbox_live <= 1'b1;
            mbox_state <= MBOX_WAIT;
          end
        end
        MBOX_WAIT: begin
          // A request withdrawn by a fabric reset is finished but not answered
          if (!mreq_seen) begin
            mbox_live <= 1'b0;
          end
          if (mbox_answer) begin
            mack <= 1'b1;
            mbox_state <= MBOX_ACK;
          end else if (mbx_ack) begin
            mbox_state <= MBOX_IDLE;
          end
        end
        default: begin
          if (!mreq_seen) begin
            mack <= 1'b0;
            mbox_state <= MBOX_IDLE;
          end
        end
      endcase
    end
  end

  // Word held for the fabric while mack is high, without reset as for the status
  always_ff @(posedge clk) begin
    if (mbox_answer) begin
      mbox_data <= mbx_data;
    end
  end

endmodule
