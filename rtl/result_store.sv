// Reduced Doppler items of the paths still waiting for their third item
//
// Two slots are enough because a pass never touches more than two paths and an
// unfinished path is always the first one of the next pass. A path uses slot
// path[0]. The data sits on the gated datapath clock, the item flags on the free
// clock so that a hold can clear them while the datapath is stopped.
module result_store (
  input  logic        clk,
  input  logic        data_clk,
  input  logic        rst_n,
  input  logic        clear,

  // reduced values
  input  logic        write_en,
  input  logic        write_slot,
  input  logic [2:0]  write_field,
  input  logic [63:0] write_data,

  // item arrival
  input  logic        item_done,
  input  logic        item_slot,
  input  logic [2:0]  item_path,
  input  logic [1:0]  item_type,

  // completion
  output logic [1:0]  complete,
  output logic [5:0]  complete_path,
  input  logic [1:0]  release_slot,

  // read port
  input  logic        read_slot,
  output logic [31:0] early_doppler,
  output logic [31:0] late_doppler,
  output logic [31:0] early_delay,
  output logic [31:0] late_delay,
  output logic [31:0] prompt_re,
  output logic [31:0] prompt_im
);

  localparam logic [2:0] FIELD_EARLY_DOPPLER = 3'd0;
  localparam logic [2:0] FIELD_LATE_DOPPLER = 3'd1;
  localparam logic [2:0] FIELD_EARLY_DELAY = 3'd2;
  localparam logic [2:0] FIELD_LATE_DELAY = 3'd3;
  localparam logic [2:0] FIELD_PROMPT = 3'd4;

  logic [31:0] early_doppler_q [0:1];
  logic [31:0] late_doppler_q [0:1];
  logic [31:0] early_delay_q [0:1];
  logic [31:0] late_delay_q [0:1];
  logic [31:0] prompt_re_q [0:1];
  logic [31:0] prompt_im_q [0:1];
  logic [2:0]  have [0:1];
  logic [2:0]  path [0:1];

  // data
  always_ff @(posedge data_clk) begin
    if (write_en) begin
      case (write_field)
        FIELD_EARLY_DOPPLER: early_doppler_q[write_slot] <= write_data[31:0];
        FIELD_LATE_DOPPLER: late_doppler_q[write_slot] <= write_data[31:0];
        FIELD_EARLY_DELAY: early_delay_q[write_slot] <= write_data[31:0];
        FIELD_LATE_DELAY: late_delay_q[write_slot] <= write_data[31:0];
        FIELD_PROMPT: begin
          prompt_re_q[write_slot] <= write_data[31:0];
          prompt_im_q[write_slot] <= write_data[63:32];
        end
        default: ;
      endcase
    end
  end

  // item flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      have[0] <= '0;
      have[1] <= '0;
      path[0] <= '0;
      path[1] <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (clear || release_slot[slot]) begin
          have[slot] <= '0;
        end else if (item_done && (item_slot == slot[0])) begin
          have[slot][item_type] <= 1'b1;
          path[slot] <= item_path;
        end
      end
    end
  end

  assign complete = {&have[1], &have[0]};
  assign complete_path = {path[1], path[0]};

  assign early_doppler = early_doppler_q[read_slot];
  assign late_doppler = late_doppler_q[read_slot];
  assign early_delay = early_delay_q[read_slot];
  assign late_delay = late_delay_q[read_slot];
  assign prompt_re = prompt_re_q[read_slot];
  assign prompt_im = prompt_im_q[read_slot];

endmodule
