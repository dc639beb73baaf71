// Thirteen symbol history banks and their read path. Every bank has one register stage in
// its pin channel for the ingest write, the sequencer read and the BIST port, a read-data
// register at its outputs that is clocked only after that bank was read, and a MBIST
// comparator behind it. A channel mux register per pin channel then forwards the word read
// to the lanes, four cycles after the sequencer drove the read.
module history_banks (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        wr_en,
  input  logic [3:0]  wr_bank,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [3:0]  rd_bank,
  input  logic [8:0]  rd_addr,
  input  logic [12:0] bank_valid,

  input  logic        bist_en,
  input  logic [12:0] bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [12:0] bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [12:0] bist_fail,

  output logic [95:0] ch_data,
  output logic [2:0]  ch_valid,
  output logic [1:0]  ch_sel
);

  localparam int BANKS = 13;

  // Per-bank view of the channel mux stage
  logic [31:0] read_word [BANKS];
  logic [BANKS-1:0] read_fresh;
  logic [BANKS-1:0] read_valid;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank

    // Functional request decode
    logic write_hit;
    logic read_hit;

    assign write_hit = wr_en & (wr_bank == 4'(b));
    assign read_hit = rd_en & (rd_bank == 4'(b));

    // Edge 0: pin channel register
    logic       men_q;
    logic       wen_q;
    logic       ren_q;
    logic       bist_en_q;
    logic       compare_q;
    logic       expect_q;
    logic [8:0] addr_q;
    logic [31:0] din_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        men_q <= 1'b0;
        wen_q <= 1'b0;
        ren_q <= 1'b0;
        compare_q <= 1'b0;
        expect_q <= 1'b0;
      end else begin
        men_q <= bist_en ? bist_men[b] : (write_hit | read_hit);
        wen_q <= bist_en ? bist_wen : write_hit;
        ren_q <= bist_en ? bist_ren : read_hit;
        compare_q <= bist_compare[b];
        expect_q <= bist_expect;
      end
    end

    // A_BIST_EN takes no reset, so that a core reset changes it only after the enables
    // have been low for a cycle
    always_ff @(posedge clk) begin
      bist_en_q <= bist_en;
      addr_q <= bist_en ? bist_addr : (write_hit ? wr_addr : rd_addr);
      din_q <= bist_en ? bist_din : wr_data;
    end

    // Test mode keeps the macro idle while scan loads the channel register
    logic pin_men;
    logic pin_bist_en;

    assign pin_men = men_q & !test_mode;
    assign pin_bist_en = bist_en_q & !test_mode;

    // Edge 1: macro
    logic [31:0] dout;

    sram_512x32 u_sram (
      .clk       (clk),
      .men       (pin_men),
      .wen       (wen_q),
      .ren       (ren_q),
      .addr      (addr_q),
      .din       (din_q),
      .dout      (dout),
      .bist_en   (pin_bist_en),
      .bist_men  (pin_men),
      .bist_wen  (wen_q),
      .bist_ren  (ren_q),
      .bist_addr (addr_q),
      .bist_din  (din_q)
    );

    logic read_sampled;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_sampled <= 1'b0;
      end else begin
        read_sampled <= pin_men & ren_q;
      end
    end

    // Edge 2: read-data register, the only load on the macro outputs
    logic gclk;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (read_sampled),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [31:0] word_q;
    logic        valid_q;

    always_ff @(posedge gclk) begin
      word_q <= dout;
    end

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= bank_valid[b];
      end
    end

    assign read_word[b] = word_q;
    assign read_valid[b] = valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_fresh[b] <= 1'b0;
      end else begin
        read_fresh[b] <= read_sampled;
      end
    end

    // MBIST comparator, compare_q lines up with the read-data register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_fail[b] <= 1'b0;
      end else if (bist_clear) begin
        bist_fail[b] <= 1'b0;
      end else if (compare_q && word_q != {32{expect_q}}) begin
        bist_fail[b] <= 1'b1;
      end
    end

  end

  // Edge 3: channel mux registers (A banks 0-5, B banks 6-11, C bank 12)
  logic [31:0] mux_a;
  logic [31:0] mux_b;
  logic        valid_a;
  logic        valid_b;
  logic        live_a;
  logic        live_b;
  logic        live_c;

  always_comb begin
    mux_a = '0;
    mux_b = '0;
    for (int b = 0; b < 6; b++) begin
      mux_a = mux_a | (read_word[b] & {32{read_fresh[b]}});
      mux_b = mux_b | (read_word[b + 6] & {32{read_fresh[b + 6]}});
    end
  end

  assign valid_a = |(read_fresh[5:0] & read_valid[5:0]);
  assign valid_b = |(read_fresh[11:6] & read_valid[11:6]);
  assign live_a = |read_fresh[5:0];
  assign live_b = |read_fresh[11:6];
  assign live_c = read_fresh[12];

  always_ff @(posedge clk) begin
    ch_data[31:0] <= mux_a;
    ch_data[63:32] <= mux_b;
    ch_data[95:64] <= read_word[12];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_valid <= '0;
      ch_sel <= 2'd0;
    end else begin
      ch_valid <= {read_fresh[12] & read_valid[12], valid_b, valid_a};
      if (live_c) begin
        ch_sel <= 2'd2;
      end else if (live_b) begin
        ch_sel <= 2'd1;
      end else if (live_a) begin
        ch_sel <= 2'd0;
      end
    end
  end

endmodule
