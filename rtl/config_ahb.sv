// AHB-Lite register file in the fabric domain, with zero wait states and a two-cycle
// ERROR response for illegal sizes and unaligned addresses. At each symbol boundary the
// core raises creq; we latch its status, freeze a snapshot of the configuration for it
// and answer with fack. Mailbox reads of the path state run the other way, with mreq
// raised here and mack returned by the core.
module config_ahb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         creq,
  output logic         fack,
  input  logic [95:0]  core_status,
  output logic [203:0] snapshot,
  output logic         mreq,
  input  logic         mack,
  output logic [5:0]   mbox_addr,
  input  logic [63:0]  mbox_data
);

  // Register offsets
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_GAIN_PHASE   = 12'h008;
  localparam logic [11:0] ADDR_GAIN_DOPPLER = 12'h00C;
  localparam logic [11:0] ADDR_GAIN_DELAY   = 12'h010;
  localparam logic [11:0] ADDR_LOCK         = 12'h014;
  localparam logic [11:0] ADDR_SEED_DELAY   = 12'h020;
  localparam logic [11:0] ADDR_SEED_DOPPLER = 12'h024;
  localparam logic [11:0] ADDR_SEED_PHASE   = 12'h028;
  localparam logic [11:0] ADDR_SEED_SPACING = 12'h02C;
  localparam logic [11:0] ADDR_SEED_CMD     = 12'h030;
  localparam logic [11:0] ADDR_STATUS       = 12'h040;
  localparam logic [11:0] ADDR_ERR_SHORT    = 12'h044;
  localparam logic [11:0] ADDR_ERR_LONG     = 12'h048;
  localparam logic [11:0] ADDR_ERR_ORDER    = 12'h04C;
  localparam logic [11:0] ADDR_RPT_DROP     = 12'h050;
  localparam logic [11:0] ADDR_COPY_COUNT   = 12'h054;
  localparam logic [11:0] ADDR_MBOX_CMD     = 12'h060;
  localparam logic [11:0] ADDR_MBOX_LO      = 12'h064;
  localparam logic [11:0] ADDR_MBOX_HI      = 12'h068;

  localparam logic [31:0] ID_VALUE = 32'h4E44_0001;

  // Address phase
  logic take;
  logic illegal;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign illegal = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'b00);

  // Data phase
  logic        phase_read;
  logic        phase_write;
  logic [11:2] phase_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_read <= 1'b0;
      phase_write <= 1'b0;
      phase_addr <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      phase_read <= take & !illegal & !ahb_hwrite;
      phase_write <= take & !illegal & ahb_hwrite;
      if (take) begin
        phase_addr <= ahb_haddr[11:2];
      end
      if (take && illegal) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else if (!ahb_hreadyout) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
    end
  end

  logic [11:0] phase_offset;

  assign phase_offset = {phase_addr, 2'b00};

  logic write_go;

  assign write_go = phase_write & ahb_hwdata[31];

  // Crossings from the core
  logic creq_seen;
  logic mack_seen;

  // creq is taken as high until seen low, so that a request the core abandons while
  // we are in reset is never answered
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_creq_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (creq),
    .q     (creq_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_mack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mack),
    .q     (mack_seen)
  );

  // Copy handshake, fabric side. fack comes out of reset high and falls once creq is
  // seen low, so the core never raises creq into a fabric that has not seen it drop.
  logic        copy_answered;
  logic        copy_take;
  logic [15:0] copy_count;

  assign copy_take = creq_seen & !fack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fack <= 1'b1;
      copy_answered <= 1'b0;
      copy_count <= '0;
    end else begin
      if (copy_take) begin
        fack <= 1'b1;
        copy_answered <= 1'b1;
      end else if (fack && !creq_seen) begin
        fack <= 1'b0;
        copy_answered <= 1'b0;
        if (copy_answered) begin
          copy_count <= copy_count + 16'd1;
        end
      end
    end
  end

  // Configuration registers
  logic [7:0]  path_enable;
  logic [15:0] gain_kp;
  logic [15:0] gain_kfi;
  logic [15:0] gain_kfd;
  logic [15:0] gain_kd;
  logic [15:0] gain_kc;
  logic [7:0]  lock_threshold;
  logic [23:0] seed_delay;
  logic [23:0] seed_doppler;
  logic [23:0] seed_phase;
  logic [31:0] seed_spacing;
  logic [2:0]  seed_path;
  logic        seed_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      path_enable <= '0;
      gain_kp <= '0;
      gain_kfi <= '0;
      gain_kfd <= '0;
      gain_kd <= '0;
      gain_kc <= '0;
      lock_threshold <= 8'd8;
      seed_delay <= '0;
      seed_doppler <= '0;
      seed_phase <= '0;
      seed_spacing <= '0;
      seed_path <= '0;
      seed_busy <= 1'b0;
    end else begin
      if (phase_write) begin
        case (phase_offset)
          ADDR_CONTROL: path_enable <= ahb_hwdata[7:0];
          ADDR_GAIN_PHASE: begin
            gain_kp <= ahb_hwdata[15:0];
            gain_kfi <= ahb_hwdata[31:16];
          end
          ADDR_GAIN_DOPPLER: gain_kfd <= ahb_hwdata[15:0];
          ADDR_GAIN_DELAY: begin
            gain_kd <= ahb_hwdata[15:0];
            gain_kc <= ahb_hwdata[31:16];
          end
          ADDR_LOCK: lock_threshold <= ahb_hwdata[7:0];
          ADDR_SEED_DELAY: seed_delay <= ahb_hwdata[23:0];
          ADDR_SEED_DOPPLER: seed_doppler <= ahb_hwdata[23:0];
          ADDR_SEED_PHASE: seed_phase <= ahb_hwdata[23:0];
          ADDR_SEED_SPACING: seed_spacing <= ahb_hwdata;
          default: ;
        endcase
      end

      // The copy takes the seed before a go in the same cycle is applied
      if (copy_take) begin
        seed_busy <= 1'b0;
      end
      if (write_go && phase_offset == ADDR_SEED_CMD && !seed_busy) begin
        seed_busy <= 1'b1;
        seed_path <= ahb_hwdata[2:0];
      end
    end
  end

  // Snapshot for the core, held while fack is high. No reset: a fabric reset drops
  // fack at once, and the core may still be sampling these bits.
  always_ff @(posedge clk) begin
    if (copy_take) begin
      snapshot <= {seed_spacing, seed_phase, seed_doppler, seed_delay, seed_path, seed_busy,
                   lock_threshold, gain_kc, gain_kd, gain_kfd, gain_kfi, gain_kp, path_enable};
    end
  end

  // Core status as of the last copy
  logic [31:0] status_word;
  logic [15:0] err_short;
  logic [15:0] err_long;
  logic [15:0] err_order;
  logic [15:0] rpt_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_word <= '0;
      err_short <= '0;
      err_long <= '0;
      err_order <= '0;
      rpt_drop <= '0;
    end else if (copy_take) begin
      status_word <= core_status[31:0];
      err_short <= core_status[47:32];
      err_long <= core_status[63:48];
      err_order <= core_status[79:64];
      rpt_drop <= core_status[95:80];
    end
  end

  // Mailbox, fabric side
  logic        mbox_busy;
  logic [5:0]  mbox_addr_shown;
  logic [31:0] mbox_lo;
  logic [31:0] mbox_hi;
  logic        mbox_go;

  assign mbox_go = write_go & (phase_offset == ADDR_MBOX_CMD) & !mbox_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbox_busy <= 1'b0;
      mbox_addr_shown <= '0;
      mreq <= 1'b0;
      mbox_lo <= '0;
      mbox_hi <= '0;
    end else begin
      if (mbox_go) begin
        mbox_busy <= 1'b1;
        mbox_addr_shown <= ahb_hwdata[5:0];
      end

      // Raise mreq only once the previous mack has gone, so an old answer is never taken
      if (mbox_busy && !mreq && !mack_seen) begin
        mreq <= 1'b1;
      end
      if (mreq && mack_seen) begin
        mreq <= 1'b0;
        mbox_busy <= 1'b0;
        mbox_lo <= mbox_data[31:0];
        mbox_hi <= mbox_data[63:32];
      end
    end
  end

  // Address held for the core while mreq is high. No reset, as for the snapshot.
  always_ff @(posedge clk) begin
    if (mbox_go) begin
      mbox_addr <= ahb_hwdata[5:0];
    end
  end

  // Read data, driven in the data phase
  always_comb begin
    ahb_hrdata = '0;
    if (phase_read) begin
      case (phase_offset)
        ADDR_ID:           ahb_hrdata = ID_VALUE;
        ADDR_CONTROL:      ahb_hrdata = {24'd0, path_enable};
        ADDR_GAIN_PHASE:   ahb_hrdata = {gain_kfi, gain_kp};
        ADDR_GAIN_DOPPLER: ahb_hrdata = {16'd0, gain_kfd};
        ADDR_GAIN_DELAY:   ahb_hrdata = {gain_kc, gain_kd};
        ADDR_LOCK:         ahb_hrdata = {24'd0, lock_threshold};
        ADDR_SEED_DELAY:   ahb_hrdata = {8'd0, seed_delay};
        ADDR_SEED_DOPPLER: ahb_hrdata = {8'd0, seed_doppler};
        ADDR_SEED_PHASE:   ahb_hrdata = {8'd0, seed_phase};
        ADDR_SEED_SPACING: ahb_hrdata = seed_spacing;
        ADDR_SEED_CMD:     ahb_hrdata = {23'd0, seed_busy, 5'd0, seed_path};
        ADDR_STATUS:       ahb_hrdata = status_word;
        ADDR_ERR_SHORT:    ahb_hrdata = {16'd0, err_short};
        ADDR_ERR_LONG:     ahb_hrdata = {16'd0, err_long};
        ADDR_ERR_ORDER:    ahb_hrdata = {16'd0, err_order};
        ADDR_RPT_DROP:     ahb_hrdata = {16'd0, rpt_drop};
        ADDR_COPY_COUNT:   ahb_hrdata = {16'd0, copy_count};
        ADDR_MBOX_CMD:     ahb_hrdata = {23'd0, mbox_busy, 2'd0, mbox_addr_shown};
        ADDR_MBOX_LO:      ahb_hrdata = mbox_lo;
        ADDR_MBOX_HI:      ahb_hrdata = mbox_hi;
        default: ahb_hrdata = '0;
      endcase
    end
  end

endmodule
