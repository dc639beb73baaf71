// Notchback-DDT delay-Doppler path tracker, top level
module notchback_ddt #(
  parameter int          LANES  = 2,
  parameter logic [31:0] IDCODE = 32'h1DD7A0C3
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        tck,
  input  logic        tap_trst_n,

  input  logic        pil_valid,
  input  logic        pil_first,
  input  logic [15:0] pil_i,
  input  logic [15:0] pil_q,
  input  logic [8:0]  pil_bin,
  output logic        pil_ready,

  output logic        rpt_tvalid,
  output logic        rpt_tlast,
  output logic [31:0] rpt_tdata,
  input  logic        rpt_tready,

  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // TAP
  logic        test_mode;
  logic        reset_hold;
  logic        mbist_toggle;
  logic [3:0]  mbist_mask;
  logic        mbist_done;
  logic        mbist_busy;
  logic [13:0] mbist_fail;
  logic [15:0] mbist_cycles;

  tap #(
    .IDCODE (IDCODE)
  ) u_tap (
    .tck          (tck),
    .trst_n       (tap_trst_n),
    .tms          (tap_tms),
    .tdi          (tap_tdi),
    .tdo          (tap_tdo),
    .tdo_en       (tap_tdo_en),
    .test_mode    (test_mode),
    .reset_hold   (reset_hold),
    .mbist_toggle (mbist_toggle),
    .mbist_mask   (mbist_mask),
    .mbist_done   (mbist_done),
    .mbist_busy   (mbist_busy),
    .mbist_fail   (mbist_fail),
    .mbist_cycles (mbist_cycles)
  );

  // Resets
  logic core_rst_n_held;
  logic core_rst_n_sync;
  logic fabric_rst_n_held;

  assign core_rst_n_held = core_rst_n & !reset_hold;
  assign fabric_rst_n_held = fabric_rst_n & !reset_hold;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n_held),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  // MBIST hold and restart
  logic        hold;
  logic        restart;
  logic        bist_en;
  logic [12:0] bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;
  logic [12:0] bist_compare;
  logic        bist_expect;
  logic        bist_clear;
  logic [12:0] bist_fail;
  logic        state_bist_en;
  logic        state_bist_men;
  logic        state_bist_wen;
  logic        state_bist_ren;
  logic [5:0]  state_bist_addr;
  logic [63:0] state_bist_din;
  logic [63:0] state_dout;

  // The tracker registers the state RAM pins and its output, two stages in all
  mbist #(
    .STATE_RAM_STAGES (2)
  ) u_mbist (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .start_toggle    (mbist_toggle),
    .start_mask      (mbist_mask),
    .done            (mbist_done),
    .busy            (mbist_busy),
    .fail            (mbist_fail),
    .cycles          (mbist_cycles),
    .hold            (hold),
    .restart         (restart),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .state_bist_en   (state_bist_en),
    .state_bist_men  (state_bist_men),
    .state_bist_wen  (state_bist_wen),
    .state_bist_ren  (state_bist_ren),
    .state_bist_addr (state_bist_addr),
    .state_bist_din  (state_bist_din),
    .state_dout      (state_dout)
  );

  // Ingest
  logic        window_busy;
  logic [3:0]  window_newest;
  logic        wr_en;
  logic [3:0]  wr_bank;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;
  logic [12:0] bank_valid;
  logic        sym_close;
  logic        sym_good;
  logic [3:0]  sym_bank;
  logic [15:0] err_short;
  logic [15:0] err_long;
  logic [15:0] err_order;

  ingest u_ingest (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .hold          (hold),
    .restart       (restart),
    .pil_valid     (pil_valid),
    .pil_ready     (pil_ready),
    .pil_first     (pil_first),
    .pil_i         (pil_i),
    .pil_q         (pil_q),
    .pil_bin       (pil_bin),
    .window_busy   (window_busy),
    .window_newest (window_newest),
    .wr_en         (wr_en),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .bank_valid    (bank_valid),
    .sym_close     (sym_close),
    .sym_good      (sym_good),
    .sym_bank      (sym_bank),
    .err_short     (err_short),
    .err_long      (err_long),
    .err_order     (err_order)
  );

  // Sequencer
  logic       trk_setup_ready;
  logic       trk_idle;
  logic       cfg_req;
  logic       cfg_done;
  logic       sym_start;
  logic       sym_coast;
  logic [3:0] pass_index;
  logic       pass_done;
  logic       rd_en;
  logic [3:0] rd_bank;
  logic [8:0] rd_addr;
  logic       ctl_valid;
  logic       ctl_pass_start;
  logic [3:0] ctl_cycle;
  logic [8:0] ctl_bin;
  logic       ctl_tail;

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .hold            (hold),
    .restart         (restart),
    .sym_close       (sym_close),
    .sym_good        (sym_good),
    .sym_bank        (sym_bank),
    .trk_setup_ready (trk_setup_ready),
    .trk_idle        (trk_idle),
    .cfg_done        (cfg_done),
    .cfg_req         (cfg_req),
    .sym_start       (sym_start),
    .sym_coast       (sym_coast),
    .pass_index      (pass_index),
    .pass_done       (pass_done),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .window_busy     (window_busy),
    .window_newest   (window_newest),
    .ctl_valid       (ctl_valid),
    .ctl_pass_start  (ctl_pass_start),
    .ctl_cycle       (ctl_cycle),
    .ctl_bin         (ctl_bin),
    .ctl_tail        (ctl_tail)
  );

  // History banks
  logic [95:0] ch_data;
  logic [2:0]  ch_valid;
  logic [1:0]  ch_sel;

  history_banks u_history_banks (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .wr_en        (wr_en),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .rd_en        (rd_en),
    .rd_bank      (rd_bank),
    .rd_addr      (rd_addr),
    .bank_valid   (bank_valid),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_din     (bist_din),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .ch_data      (ch_data),
    .ch_valid     (ch_valid),
    .ch_sel       (ch_sel)
  );

  // Lanes
  logic [LANES*288-1:0] lane_sums;
  logic [LANES*24-1:0]  prm_phase;
  logic [LANES*24-1:0]  prm_dstep;
  logic [LANES*72-1:0]  prm_delay_step;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    lane u_lane (
      .clk            (core_clk),
      .rst_n          (core_rst_n_sync),
      .scan_en        (scan_en),
      .ctl_valid      (ctl_valid),
      .ctl_pass_start (ctl_pass_start),
      .ctl_cycle      (ctl_cycle),
      .ctl_bin        (ctl_bin),
      .ctl_tail       (ctl_tail),
      .ch_data        (ch_data),
      .ch_valid       (ch_valid),
      .ch_sel         (ch_sel),
      .prm_phase      (prm_phase[24*l +: 24]),
      .prm_dstep      (prm_dstep[24*l +: 24]),
      .prm_delay_step (prm_delay_step[72*l +: 72]),
      .sum_e_re       (lane_sums[288*l +: 48]),
      .sum_e_im       (lane_sums[288*l + 48 +: 48]),
      .sum_p_re       (lane_sums[288*l + 96 +: 48]),
      .sum_p_im       (lane_sums[288*l + 144 +: 48]),
      .sum_l_re       (lane_sums[288*l + 192 +: 48]),
      .sum_l_im       (lane_sums[288*l + 240 +: 48])
    );
  end

  // Tracker
  logic [7:0]   cfg_enable;
  logic [15:0]  cfg_kp;
  logic [15:0]  cfg_kfi;
  logic [15:0]  cfg_kfd;
  logic [15:0]  cfg_kd;
  logic [15:0]  cfg_kc;
  logic [7:0]   cfg_lock_thr;
  logic         cfg_seed_valid;
  logic [2:0]   cfg_seed_path;
  logic [23:0]  cfg_seed_delay;
  logic [23:0]  cfg_seed_doppler;
  logic [23:0]  cfg_seed_phase;
  logic [31:0]  cfg_seed_spacing;
  logic         mbx_req;
  logic [5:0]   mbx_addr;
  logic         mbx_ack;
  logic [63:0]  mbx_data;
  logic         pkt_wr;
  logic [159:0] pkt_data;
  logic [15:0]  symbol_count;
  logic [7:0]   seeded;
  logic [7:0]   locked;

  tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .hold             (hold),
    .restart          (restart),
    .sym_start        (sym_start),
    .sym_coast        (sym_coast),
    .pass_index       (pass_index),
    .pass_done        (pass_done),
    .lane_sums        (lane_sums),
    .prm_phase        (prm_phase),
    .prm_dstep        (prm_dstep),
    .prm_delay_step   (prm_delay_step),
    .trk_setup_ready  (trk_setup_ready),
    .trk_idle         (trk_idle),
    .cfg_enable       (cfg_enable),
    .cfg_kp           (cfg_kp),
    .cfg_kfi          (cfg_kfi),
    .cfg_kfd          (cfg_kfd),
    .cfg_kd           (cfg_kd),
    .cfg_kc           (cfg_kc),
    .cfg_lock_thr     (cfg_lock_thr),
    .cfg_seed_valid   (cfg_seed_valid),
    .cfg_seed_path    (cfg_seed_path),
    .cfg_seed_delay   (cfg_seed_delay),
    .cfg_seed_doppler (cfg_seed_doppler),
    .cfg_seed_phase   (cfg_seed_phase),
    .cfg_seed_spacing (cfg_seed_spacing),
    .mbx_req          (mbx_req),
    .mbx_addr         (mbx_addr),
    .mbx_ack          (mbx_ack),
    .mbx_data         (mbx_data),
    .pkt_wr           (pkt_wr),
    .pkt_data         (pkt_data),
    .symbol_count     (symbol_count),
    .seeded           (seeded),
    .locked           (locked),
    .bist_en          (state_bist_en),
    .bist_men         (state_bist_men),
    .bist_wen         (state_bist_wen),
    .bist_ren         (state_bist_ren),
    .bist_addr        (state_bist_addr),
    .bist_din         (state_bist_din),
    .bist_dout        (state_dout)
  );

  // Report stream
  logic [15:0] drop_count;

  report u_report (
    .clk        (core_clk),
    .rst_n      (core_rst_n_sync),
    .pkt_wr     (pkt_wr),
    .pkt_data   (pkt_data),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .rpt_tdata  (rpt_tdata),
    .rpt_tlast  (rpt_tlast),
    .drop_count (drop_count)
  );

  // Configuration, core side
  logic         creq;
  logic         fack;
  logic [203:0] snapshot;
  logic [95:0]  core_status;
  logic         mreq;
  logic         mack;
  logic [5:0]   mbox_addr;
  logic [63:0]  mbox_data;

  config_core u_config_core (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .fabric_rst_n_raw (fabric_rst_n_held),
    .cfg_req          (cfg_req),
    .cfg_done         (cfg_done),
    .symbol_count     (symbol_count),
    .seeded           (seeded),
    .locked           (locked),
    .err_short        (err_short),
    .err_long         (err_long),
    .err_order        (err_order),
    .drop_count       (drop_count),
    .cfg_enable       (cfg_enable),
    .cfg_kp           (cfg_kp),
    .cfg_kfi          (cfg_kfi),
    .cfg_kfd          (cfg_kfd),
    .cfg_kd           (cfg_kd),
    .cfg_kc           (cfg_kc),
    .cfg_lock_thr     (cfg_lock_thr),
    .cfg_seed_valid   (cfg_seed_valid),
    .cfg_seed_path    (cfg_seed_path),
    .cfg_seed_delay   (cfg_seed_delay),
    .cfg_seed_doppler (cfg_seed_doppler),
    .cfg_seed_phase   (cfg_seed_phase),
    .cfg_seed_spacing (cfg_seed_spacing),
    .creq             (creq),
    .fack             (fack),
    .snapshot         (snapshot),
    .core_status      (core_status),
    .mreq             (mreq),
    .mack             (mack),
    .mbox_addr        (mbox_addr),
    .mbox_data        (mbox_data),
    .mbx_req          (mbx_req),
    .mbx_addr         (mbx_addr),
    .mbx_ack          (mbx_ack),
    .mbx_data         (mbx_data)
  );

  // Configuration, fabric side. fabric_rst_n reaches the slave directly, because its
  // release is specified synchronous to fabric_clk.
  config_ahb u_config_ahb (
    .clk           (fabric_clk),
    .rst_n         (fabric_rst_n_held),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .creq          (creq),
    .fack          (fack),
    .core_status   (core_status),
    .snapshot      (snapshot),
    .mreq          (mreq),
    .mack          (mack),
    .mbox_addr     (mbox_addr),
    .mbox_data     (mbox_data)
  );

endmodule
