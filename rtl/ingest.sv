// Pilot ingest. Each accepted beat lands in the input register and is checked one cycle
// later against the open symbol, then written to that symbol's bank at address pil_bin.
// A first beat waits in the input register (pil_ready low) until the previous symbol has
// been taken by the sequencer, so the sequencer never holds more than one closed symbol and
// the bank being filled is never part of a running window.
module ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        restart,

  input  logic        pil_valid,
  output logic        pil_ready,
  input  logic        pil_first,
  input  logic [15:0] pil_i,
  input  logic [15:0] pil_q,
  input  logic [8:0]  pil_bin,

  input  logic        window_busy,
  input  logic [3:0]  window_newest,

  output logic        wr_en,
  output logic [3:0]  wr_bank,
  output logic [8:0]  wr_addr,
  output logic [31:0] wr_data,
  output logic [12:0] bank_valid,

  output logic        sym_close,
  output logic        sym_good,
  output logic [3:0]  sym_bank,

  output logic [15:0] err_short,
  output logic [15:0] err_long,
  output logic [15:0] err_order
);

  localparam logic [3:0] LAST_BANK = 4'd12;

  // Input register
  logic        in_valid;
  logic        in_first;
  logic [8:0]  in_bin;
  logic [31:0] in_data;

  // Symbol state
  logic        sym_open;
  logic [8:0]  count;
  logic        damaged;
  logic [3:0]  bank;
  logic        long_armed;

  logic        accept;
  logic [3:0]  target;
  logic [3:0]  newest_next;
  logic        taken;
  logic        window_clear;
  logic        can_open;
  logic        do_close_short;
  logic        do_open;
  logic        do_beat;
  logic        active;
  logic        go;
  logic        in_order;
  logic        last_beat;

  assign accept = pil_valid & pil_ready;

  // Next bank and admission of a first beat
  assign target = (bank == LAST_BANK) ? 4'd0 : bank + 4'd1;
  assign newest_next = (window_newest == LAST_BANK) ? 4'd0 : window_newest + 4'd1;
  assign window_clear = !window_busy || (target == newest_next);

  // The sequencer loads window_newest with a symbol's bank when it takes that symbol, and
  // banks rotate by one per symbol, so equality with our last bank means nothing is pending.
  assign taken = (window_newest == bank);
  assign can_open = taken & window_clear;

  // Step decode
  assign active = in_valid & !restart;
  assign do_close_short = active & in_first & sym_open;
  assign do_open = active & in_first & !sym_open & can_open;
  assign do_beat = active & !in_first;
  assign go = do_open | do_beat;

  assign in_order = (in_bin == count);
  assign last_beat = (count == 9'd511);

  // Input register and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pil_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      pil_ready <= !hold & !restart & !(accept & pil_first) & !(in_valid & in_first & !go);
      if (restart) begin
        in_valid <= 1'b0;
      end else if (accept) begin
        in_valid <= 1'b1;
      end else if (go) begin
        in_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_first <= pil_first;
      in_bin <= pil_bin;
      in_data <= {pil_i, pil_q};
    end
  end

  // Symbol tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_open <= 1'b0;
      count <= '0;
      damaged <= 1'b0;
      bank <= LAST_BANK;
      long_armed <= 1'b0;
      bank_valid <= '0;
    end else if (restart) begin
      sym_open <= 1'b0;
      count <= '0;
      damaged <= 1'b0;
      bank <= LAST_BANK;
      long_armed <= 1'b0;
      bank_valid <= '0;
    end else if (do_close_short) begin
      sym_open <= 1'b0;
    end else if (do_open) begin
      sym_open <= 1'b1;
      count <= 9'd1;
      damaged <= (in_bin != 9'd0);
      bank <= target;
      long_armed <= 1'b0;
      bank_valid[target] <= 1'b0;
    end else if (do_beat && sym_open) begin
      count <= count + 9'd1;
      if (!in_order) begin
        damaged <= 1'b1;
      end
      if (last_beat) begin
        sym_open <= 1'b0;
        long_armed <= 1'b1;
        bank_valid[bank] <= !damaged & in_order;
      end
    end else if (do_beat) begin
      long_armed <= 1'b0;
    end
  end

  // Bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= (do_open & (in_bin == 9'd0)) | (do_beat & sym_open & !damaged & in_order);
    end
  end

  always_ff @(posedge clk) begin
    wr_bank <= do_open ? target : bank;
    wr_addr <= in_bin;
    wr_data <= in_data;
  end

  // Symbol close
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_close <= 1'b0;
      sym_good <= 1'b0;
      sym_bank <= '0;
    end else begin
      sym_close <= do_close_short | (do_beat & sym_open & last_beat);
      sym_good <= do_beat & sym_open & last_beat & !damaged & in_order;
      sym_bank <= bank;
    end
  end

  // Error counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_short <= '0;
      err_long <= '0;
      err_order <= '0;
    end else begin
      if (do_close_short) begin
        err_short <= err_short + 16'd1;
      end
      if (do_beat && !sym_open && long_armed) begin
        err_long <= err_long + 16'd1;
      end
      if ((do_open && in_bin != 9'd0) || (do_beat && sym_open && !damaged && !in_order)) begin
        err_order <= err_order + 16'd1;
      end
    end
  end

endmodule
