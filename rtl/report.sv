// Report stream: two-packet buffer in front of a five-word AXI4-Stream packet
//
// A packet arriving while both slots are held is dropped and counted. A slot is
// freed when its last word moves into the output register, and the output
// register holds rpt_tdata and rpt_tvalid until the handshake, so an offered
// packet always runs to its last word.
module report (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pkt_wr,
  input  logic [159:0] pkt_data,
  output logic         rpt_tvalid,
  input  logic         rpt_tready,
  output logic [31:0]  rpt_tdata,
  output logic         rpt_tlast,
  output logic [15:0]  drop_count
);

  logic [159:0] slot_data [0:1];
  logic         write_slot;
  logic         read_slot;
  logic [1:0]   held;
  logic [2:0]   word;

  logic         push;
  logic         advance;
  logic         load;
  logic         pop;

  assign push = pkt_wr & (held != 2'd2);
  assign advance = ~rpt_tvalid | rpt_tready;
  assign load = advance & (held != 2'd0);
  assign pop = load & (word == 3'd4);

  // buffer
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data[write_slot] <= pkt_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      held <= '0;
      word <= '0;
      drop_count <= '0;
    end else begin
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pkt_wr && !push) begin
        drop_count <= drop_count + 16'd1;
      end
      if (load) begin
        word <= pop ? 3'd0 : word + 3'd1;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      held <= held + {1'b0, push} - {1'b0, pop};
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_tvalid <= 1'b0;
      rpt_tlast <= 1'b0;
      rpt_tdata <= '0;
    end else if (advance) begin
      rpt_tvalid <= load;
      if (load) begin
        rpt_tdata <= slot_data[read_slot][32*word +: 32];
        rpt_tlast <= (word == 3'd4);
      end
    end
  end

endmodule
