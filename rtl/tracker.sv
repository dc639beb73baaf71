// Path tracker: result store, discriminators, tracking loops and path state
//
// At each pass_done we reduce the lanes' sums into the result store, and a path
// whose three Doppler items are in is queued for its update. An update reads the
// path record, runs both discriminators on the divider and the phase error on the
// CORDIC, closes the loops through the shared multiplier and one adder, then writes
// the record back and hands the packet to the report unit. A single sequencer steps
// through boundary work, reduction, pass setup and updates, and the state RAM
// serves the mailbox in every cycle the sequencer leaves it free.
module tracker #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic                 hold,
  input  logic                 restart,
  input  logic                 sym_start,
  input  logic                 sym_coast,
  // Passes are counted here from sym_start and pass_done, so pass_index is unused.
  input  logic [3:0]           pass_index,
  input  logic                 pass_done,

  // lane l at bits l*288 up: e re, e im, p re, p im, l re, l im, 48 bits each
  input  logic [LANES*288-1:0] lane_sums,
  output logic [LANES*24-1:0]  prm_phase,
  output logic [LANES*24-1:0]  prm_dstep,
  output logic [LANES*72-1:0]  prm_delay_step,
  output logic                 trk_setup_ready,
  output logic                 trk_idle,

  // configuration copy
  input  logic [7:0]           cfg_enable,
  input  logic [15:0]          cfg_kp,
  input  logic [15:0]          cfg_kfi,
  input  logic [15:0]          cfg_kfd,
  input  logic [15:0]          cfg_kd,
  input  logic [15:0]          cfg_kc,
  input  logic [7:0]           cfg_lock_thr,
  input  logic                 cfg_seed_valid,
  input  logic [2:0]           cfg_seed_path,
  input  logic [23:0]          cfg_seed_delay,
  input  logic [23:0]          cfg_seed_doppler,
  input  logic [23:0]          cfg_seed_phase,
  input  logic [31:0]          cfg_seed_spacing,

  // mailbox
  input  logic                 mbx_req,
  input  logic [5:0]           mbx_addr,
  output logic                 mbx_ack,
  output logic [63:0]          mbx_data,

  // report
  output logic                 pkt_wr,
  output logic [159:0]         pkt_data,

  // status
  output logic [15:0]          symbol_count,
  output logic [7:0]           seeded,
  output logic [7:0]           locked,

  // state RAM BIST port
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [5:0]           bist_addr,
  input  logic [63:0]          bist_din,
  output logic [63:0]          bist_dout
);

  localparam int PASSES = (24 + LANES - 1) / LANES;
  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_BOUNDARY,
    STATE_SEED,
    STATE_REDUCE_START,
    STATE_REDUCE_WAIT,
    STATE_REDUCE_CLOSE,
    STATE_SETUP,
    STATE_FETCH,
    STATE_DOPPLER_DIVIDE,
    STATE_DELAY_DIVIDE,
    STATE_COMPUTE,
    STATE_WRITE
  } state_t;

  localparam logic [2:0] FIELD_EARLY_DOPPLER = 3'd0;
  localparam logic [2:0] FIELD_LATE_DOPPLER = 3'd1;
  localparam logic [2:0] FIELD_EARLY_DELAY = 3'd2;
  localparam logic [2:0] FIELD_LATE_DELAY = 3'd3;
  localparam logic [2:0] FIELD_PROMPT = 3'd4;

  localparam logic [1:0] TYPE_EARLY = 2'd0;
  localparam logic [1:0] TYPE_PROMPT = 2'd1;
  localparam logic [1:0] TYPE_LATE = 2'd2;

  state_t      state;
  logic [3:0]  step;
  logic [1:0]  lane;
  logic        job;
  logic [3:0]  pass_count;
  logic [2:0]  update_path;
  logic        update_coast;
  logic        divide_delay;
  logic        coast_mode;
  logic        boundary_pending;
  logic        boundary_coast;
  logic        pass_done_pending;
  logic [7:0]  update_pending;
  logic        setup_ready;
  logic [15:0] symbol_count_q;
  logic [7:0]  seeded_q;
  logic [7:0]  locked_q;
  logic        seed_now_valid;
  logic [2:0]  seed_now_path;
  logic        mailbox_pending;
  logic [5:0]  mailbox_address;

  logic        abort;
  logic [7:0]  live;

  assign abort = hold | restart;
  assign live = seeded_q & cfg_enable;

  // datapath clock
  logic datapath_clk;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (state != STATE_IDLE),
    .scan_en (scan_en),
    .gclk    (datapath_clk)
  );

  // item of the current pass and lane
  logic [5:0]  item;
  logic [2:0]  item_path;
  logic [1:0]  item_type;
  logic        lane_has_item;
  logic        last_lane;
  logic [LANE_BITS-1:0] lane_index;

  assign item = 6'(pass_count * LANES) + 6'(lane);
  assign item_path = 3'(item / 6'd3);
  assign item_type = 2'(item % 6'd3);
  assign lane_has_item = (item < 6'd24);
  assign last_lane = (lane == 2'(LANES - 1));
  assign lane_index = lane[LANE_BITS-1:0];

  logic [2:0] lowest_pending;

  always_comb begin
    lowest_pending = '0;
    for (int path = 7; path >= 0; path--) begin
      if (update_pending[path]) begin
        lowest_pending = 3'(path);
      end
    end
  end

  // sub-units and their hand-over signals
  logic        envelope_start;
  logic        envelope_done;
  logic [31:0] envelope_re;
  logic [31:0] envelope_im;
  logic [31:0] envelope_magnitude;
  logic        divider_start;
  logic        divider_done;
  logic [31:0] divider_a;
  logic [31:0] divider_b;
  logic [15:0] delay_error;
  logic        cordic_start;
  logic [23:0] phase_error;
  logic [23:0] product;

  logic        store_write;
  logic [2:0]  store_field;
  logic [63:0] store_data;
  logic        item_done;
  logic [1:0]  complete;
  logic [5:0]  complete_path;
  logic [1:0]  release_slot;
  logic [31:0] early_doppler;
  logic [31:0] late_doppler;
  logic [31:0] early_delay;
  logic [31:0] late_delay;
  logic [31:0] prompt_re;
  logic [31:0] prompt_im;

  // working registers
  logic [23:0] delay;
  logic [23:0] doppler;
  logic [23:0] phase;
  logic [31:0] phase_integral;
  logic [31:0] delay_integral;
  logic [31:0] power;
  logic [7:0]  lock_count;
  logic [31:0] spacing;
  logic [29:0] power_step;
  logic [15:0] doppler_error;
  logic [7:0]  flags;
  logic [23:0] multiplier_a;
  logic [15:0] multiplier_gain;

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      step <= '0;
      lane <= '0;
      job <= 1'b0;
      pass_count <= '0;
      update_path <= '0;
      update_coast <= 1'b0;
      divide_delay <= 1'b0;
      coast_mode <= 1'b0;
      boundary_pending <= 1'b0;
      boundary_coast <= 1'b0;
      pass_done_pending <= 1'b0;
      update_pending <= '0;
      setup_ready <= 1'b0;
      symbol_count_q <= '0;
      seeded_q <= '0;
      locked_q <= '0;
      seed_now_valid <= 1'b0;
      seed_now_path <= '0;
    end else if (abort) begin
      state <= STATE_IDLE;
      step <= '0;
      boundary_pending <= 1'b0;
      pass_done_pending <= 1'b0;
      update_pending <= '0;
      setup_ready <= 1'b0;
      if (restart) begin
        pass_count <= '0;
        coast_mode <= 1'b0;
        symbol_count_q <= '0;
        seeded_q <= '0;
        locked_q <= '0;
        seed_now_valid <= 1'b0;
      end
    end else begin
      if (sym_start || sym_coast) begin
        boundary_pending <= 1'b1;
        boundary_coast <= sym_coast;
      end
      if (pass_done) begin
        pass_done_pending <= 1'b1;
      end
      if (sym_start || sym_coast || pass_done) begin
        setup_ready <= 1'b0;
      end

      case (state)
        STATE_IDLE: begin
          step <= '0;
          lane <= '0;
          job <= 1'b0;
          divide_delay <= 1'b0;
          // Queued updates go before the next reduction, which may reuse their
          // result store slots.
          if (boundary_pending) begin
            boundary_pending <= sym_start | sym_coast;
            state <= STATE_BOUNDARY;
          end else if (update_pending != '0) begin
            update_path <= lowest_pending;
            update_coast <= coast_mode;
            state <= STATE_FETCH;
          end else if (pass_done_pending) begin
            pass_done_pending <= pass_done;
            state <= STATE_REDUCE_START;
          end
        end

        STATE_BOUNDARY: begin
          symbol_count_q <= symbol_count_q + 16'd1;
          coast_mode <= boundary_coast;
          seed_now_valid <= cfg_seed_valid;
          seed_now_path <= cfg_seed_path;
          if (cfg_seed_valid) begin
            seeded_q[cfg_seed_path] <= 1'b1;
            locked_q[cfg_seed_path] <= 1'b0;
            state <= STATE_SEED;
          end else if (boundary_coast) begin
            update_pending <= update_pending | live;
            state <= STATE_IDLE;
          end else begin
            pass_count <= '0;
            state <= STATE_SETUP;
          end
        end

        STATE_SEED: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            step <= '0;
            if (coast_mode) begin
              update_pending <= update_pending | live;
              state <= STATE_IDLE;
            end else begin
              pass_count <= '0;
              state <= STATE_SETUP;
            end
          end
        end

        STATE_REDUCE_START: begin
          if (lane_has_item) begin
            state <= STATE_REDUCE_WAIT;
          end else if (last_lane) begin
            state <= STATE_REDUCE_CLOSE;
          end else begin
            lane <= lane + 2'd1;
          end
        end

        STATE_REDUCE_WAIT: begin
          if (envelope_done) begin
            if (item_type == TYPE_PROMPT && !job) begin
              job <= 1'b1;
              state <= STATE_REDUCE_START;
            end else begin
              job <= 1'b0;
              if (last_lane) begin
                state <= STATE_REDUCE_CLOSE;
              end else begin
                lane <= lane + 2'd1;
                state <= STATE_REDUCE_START;
              end
            end
          end
        end

        STATE_REDUCE_CLOSE: begin
          for (int slot = 0; slot < 2; slot++) begin
            if (complete[slot] && live[complete_path[3*slot +: 3]]) begin
              update_pending[complete_path[3*slot +: 3]] <= 1'b1;
            end
          end
          lane <= '0;
          step <= '0;
          if (pass_count == 4'(PASSES - 1)) begin
            state <= STATE_IDLE;
          end else begin
            pass_count <= pass_count + 4'd1;
            state <= STATE_SETUP;
          end
        end

        STATE_SETUP: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            step <= '0;
            if (last_lane) begin
              setup_ready <= 1'b1;
              state <= STATE_IDLE;
            end else begin
              lane <= lane + 2'd1;
            end
          end
        end

        STATE_FETCH: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            step <= '0;
            if (update_coast) begin
              state <= STATE_COMPUTE;
            end else begin
              state <= STATE_DOPPLER_DIVIDE;
            end
          end
        end

        STATE_DOPPLER_DIVIDE: begin
          if (divider_done) begin
            divide_delay <= 1'b1;
            state <= STATE_DELAY_DIVIDE;
          end
        end

        STATE_DELAY_DIVIDE: begin
          step <= 4'd1;
          if (step != 4'd0 && divider_done) begin
            step <= '0;
            state <= STATE_COMPUTE;
          end
        end

        STATE_COMPUTE: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            step <= '0;
            state <= STATE_WRITE;
          end
        end

        STATE_WRITE: begin
          step <= step + 4'd1;
          if (step == 4'd0) begin
            locked_q[update_path] <= flags[0];
          end
          if (step == 4'd6) begin
            step <= '0;
            update_pending[update_path] <= 1'b0;
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign trk_setup_ready = setup_ready & ~pass_done & ~sym_start & ~sym_coast;
  assign trk_idle = (state == STATE_IDLE) & ~boundary_pending & ~pass_done_pending & (update_pending == '0)
                  & ~pass_done & ~sym_start & ~sym_coast;

  assign symbol_count = symbol_count_q;
  assign seeded = seeded_q;
  assign locked = locked_q;

  // lane parameters
  logic [23:0] lane_phase [0:LANES-1];
  logic [23:0] lane_dstep [0:LANES-1];
  logic [23:0] lane_delay_early [0:LANES-1];
  logic [23:0] lane_delay_prompt [0:LANES-1];
  logic [23:0] lane_delay_late [0:LANES-1];

  for (genvar l = 0; l < LANES; l++) begin : g_parameters
    assign prm_phase[24*l +: 24] = lane_phase[l];
    assign prm_dstep[24*l +: 24] = lane_dstep[l];
    assign prm_delay_step[72*l +: 72] = {lane_delay_late[l], lane_delay_prompt[l], lane_delay_early[l]};
  end

  // state RAM port: sequencer first, then mailbox
  logic        request;
  logic        request_write;
  logic [5:0]  request_address;
  logic [2:0]  request_word;
  logic [63:0] request_data;
  logic        mailbox_grant;
  logic [2:0]  setup_word;

  always_comb begin
    case (step[1:0])
      2'd0: setup_word = 3'd7;
      2'd1: setup_word = 3'd0;
      2'd2: setup_word = 3'd1;
      default: setup_word = 3'd2;
    endcase
  end

  always_comb begin
    request = 1'b0;
    request_write = 1'b0;
    request_word = step[2:0];
    request_address = {update_path, step[2:0]};
    request_data = '0;
    case (state)
      STATE_SEED: begin
        request = 1'b1;
        request_write = 1'b1;
        request_address = {seed_now_path, step[2:0]};
        case (step[2:0])
          3'd0: request_data = {40'd0, cfg_seed_delay};
          3'd1: request_data = {40'd0, cfg_seed_doppler};
          3'd2: request_data = {40'd0, cfg_seed_phase};
          3'd7: request_data = {32'd0, cfg_seed_spacing};
          default: request_data = '0;
        endcase
      end
      STATE_SETUP: begin
        request = (step < 4'd4);
        request_word = setup_word;
        request_address = {item_path, setup_word};
      end
      STATE_FETCH: begin
        request = (step < 4'd7);
      end
      STATE_WRITE: begin
        // a coast leaves Doppler, integrators and power as they are
        request = !(update_coast && (step == 4'd1 || step == 4'd3 || step == 4'd4 || step == 4'd5));
        request_write = 1'b1;
        case (step[2:0])
          3'd0: request_data = {40'd0, delay};
          3'd1: request_data = {40'd0, doppler};
          3'd2: request_data = {40'd0, phase};
          3'd3: request_data = {32'd0, phase_integral};
          3'd4: request_data = {32'd0, delay_integral};
          3'd5: request_data = {32'd0, power};
          default: request_data = {48'd0, flags, lock_count};
        endcase
      end
      default: ;
    endcase
  end

  assign mailbox_grant = mailbox_pending & ~request & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mailbox_pending <= 1'b0;
      mailbox_address <= '0;
    end else if (mbx_req) begin
      mailbox_pending <= 1'b1;
      mailbox_address <= mbx_addr;
    end else if (mailbox_grant) begin
      mailbox_pending <= 1'b0;
    end
  end

  // pin register stage, shared with the BIST port
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [5:0]  ram_addr;
  logic [63:0] ram_din;
  logic        ram_bist_en;
  logic        ram_bist_men;
  logic        ram_bist_wen;
  logic        ram_bist_ren;
  logic [5:0]  ram_bist_addr;
  logic [63:0] ram_bist_din;
  logic [63:0] ram_dout;
  logic        ram_read;
  logic        read_sampled;
  logic [63:0] dout;

  logic [2:0]  tag_valid;
  logic [2:0]  tag_mailbox;
  logic [2:0]  tag_word [0:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
      ram_bist_men <= 1'b0;
      ram_bist_wen <= 1'b0;
      ram_bist_ren <= 1'b0;
      read_sampled <= 1'b0;
      tag_valid <= '0;
      tag_mailbox <= '0;
    end else begin
      ram_men <= request | mailbox_grant;
      ram_wen <= request & request_write;
      ram_ren <= (request & ~request_write) | mailbox_grant;
      ram_bist_men <= bist_men;
      ram_bist_wen <= bist_wen;
      ram_bist_ren <= bist_ren;
      read_sampled <= ram_read;
      tag_valid <= {tag_valid[1:0], (request & ~request_write) | mailbox_grant};
      tag_mailbox <= {tag_mailbox[1:0], mailbox_grant};
    end
  end

  // A_BIST_EN takes no reset, as at the history banks
  always_ff @(posedge clk) begin
    if (!test_mode) begin
      ram_bist_en <= bist_en;
    end
    if (request || mailbox_grant) begin
      ram_addr <= request ? request_address : mailbox_address;
      ram_din <= request_data;
    end
    ram_bist_addr <= bist_addr;
    ram_bist_din <= bist_din;
    tag_word[0] <= request_word;
    tag_word[1] <= tag_word[0];
    tag_word[2] <= tag_word[1];
    if (read_sampled) begin
      dout <= ram_dout;
    end
  end

  assign ram_read = ~test_mode & (ram_bist_en ? (ram_bist_men & ram_bist_ren) : (ram_men & ram_ren));

  sram_64x64 u_state_ram (
    .clk       (clk),
    .men       (ram_men & ~test_mode),
    .wen       (ram_wen),
    .ren       (ram_ren),
    .addr      (ram_addr),
    .din       (ram_din),
    .dout      (ram_dout),
    .bist_en   (ram_bist_en),
    .bist_men  (ram_bist_men & ~test_mode),
    .bist_wen  (ram_bist_wen),
    .bist_ren  (ram_bist_ren),
    .bist_addr (ram_bist_addr),
    .bist_din  (ram_bist_din)
  );

  assign bist_dout = dout;
  assign mbx_ack = tag_valid[2] & tag_mailbox[2];
  assign mbx_data = dout;

  // lane sums and their rounding to 32 bits
  function automatic logic [31:0] round_sum(input logic [47:0] value);
    if (value[47:43] == 5'b00000 || value[47:43] == 5'b11111) begin
      return value[43:12];
    end else if (value[47]) begin
      return 32'h8000_0000;
    end else begin
      return 32'h7fff_ffff;
    end
  endfunction

  logic [47:0] lane_part [0:LANES-1][0:5];

  for (genvar l = 0; l < LANES; l++) begin : g_lane_sums
    for (genvar part = 0; part < 6; part++) begin : g_part
      assign lane_part[l][part] = lane_sums[288*l + 48*part +: 48];
    end
  end

  // envelope input, e then l for a prompt item and p otherwise
  logic [2:0]  pair;
  logic [47:0] pair_re;
  logic [47:0] pair_im;

  assign pair = (item_type != TYPE_PROMPT) ? 3'd2 : (job ? 3'd4 : 3'd0);
  assign pair_re = lane_part[lane_index][pair];
  assign pair_im = lane_part[lane_index][pair + 3'd1];

  // reduction
  always_comb begin
    store_write = 1'b0;
    store_field = FIELD_PROMPT;
    store_data = {round_sum(lane_part[lane_index][3]), round_sum(lane_part[lane_index][2])};
    item_done = 1'b0;
    if (state == STATE_REDUCE_START) begin
      store_write = lane_has_item && (item_type == TYPE_PROMPT) && !job;
    end else if (state == STATE_REDUCE_WAIT && envelope_done) begin
      store_write = 1'b1;
      store_data = {32'd0, envelope_magnitude};
      case (item_type)
        TYPE_EARLY: store_field = FIELD_EARLY_DOPPLER;
        TYPE_LATE: store_field = FIELD_LATE_DOPPLER;
        default: store_field = job ? FIELD_LATE_DELAY : FIELD_EARLY_DELAY;
      endcase
      item_done = (item_type != TYPE_PROMPT) || job;
    end
  end

  always_comb begin
    release_slot = '0;
    if (state == STATE_REDUCE_CLOSE) begin
      release_slot = complete;
    end
  end

  result_store u_store (
    .clk           (clk),
    .data_clk      (datapath_clk),
    .rst_n         (rst_n),
    .clear         (abort),
    .write_en      (store_write),
    .write_slot    (item_path[0]),
    .write_field   (store_field),
    .write_data    (store_data),
    .item_done     (item_done),
    .item_slot     (item_path[0]),
    .item_path     (item_path),
    .item_type     (item_type),
    .complete      (complete),
    .complete_path (complete_path),
    .release_slot  (release_slot),
    .read_slot     (update_path[0]),
    .early_doppler (early_doppler),
    .late_doppler  (late_doppler),
    .early_delay   (early_delay),
    .late_delay    (late_delay),
    .prompt_re     (prompt_re),
    .prompt_im     (prompt_im)
  );

  // envelope: lane items during reduction, prompt power during an update
  assign envelope_start = (state == STATE_REDUCE_START && lane_has_item) || (state == STATE_FETCH && step == 4'd0 && !update_coast);
  assign envelope_re = (state == STATE_FETCH) ? prompt_re : round_sum(pair_re);
  assign envelope_im = (state == STATE_FETCH) ? prompt_im : round_sum(pair_im);

  envelope u_envelope (
    .clk       (datapath_clk),
    .rst_n     (rst_n),
    .start     (envelope_start),
    .re        (envelope_re),
    .im        (envelope_im),
    .done      (envelope_done),
    .magnitude (envelope_magnitude)
  );

  // discriminators: Doppler first, then delay
  assign divider_start = (state == STATE_FETCH && step == 4'd0 && !update_coast) || (state == STATE_DELAY_DIVIDE && step == 4'd0);
  assign divider_a = divide_delay ? late_delay : late_doppler;
  assign divider_b = divide_delay ? early_delay : early_doppler;

  divider u_divider (
    .clk      (datapath_clk),
    .rst_n    (rst_n),
    .start    (divider_start),
    .a        (divider_a),
    .b        (divider_b),
    .done     (divider_done),
    .quotient (delay_error)
  );

  // The CORDIC needs 18 cycles and always finishes during the first division, so
  // its done is not waited for.
  assign cordic_start = (state == STATE_FETCH && step == 4'd0 && !update_coast);

  cordic u_cordic (
    .clk   (datapath_clk),
    .rst_n (rst_n),
    .start (cordic_start),
    .x_in  (prompt_re),
    .y_in  (prompt_im),
    .done  (),
    .angle (phase_error)
  );

  mul24 u_multiplier (
    .clk     (datapath_clk),
    .a       (multiplier_a),
    .b       ({8'd0, multiplier_gain}),
    .product (product)
  );

  // shared adder
  logic [32:0] alu_a;
  logic [32:0] alu_b;
  logic        alu_carry;
  logic [32:0] alu_sum;

  always_comb begin
    alu_a = '0;
    alu_b = '0;
    alu_carry = 1'b0;
    if (state == STATE_SETUP) begin
      case (step)
        4'd5: begin
          alu_b = ~{9'd0, delay};
          alu_carry = 1'b1;
        end
        4'd6: begin
          alu_a = {9'd0, delay};
          alu_b = {17'd0, spacing[15:0]};
        end
        4'd7: begin
          alu_a = {9'd0, delay};
          alu_b = ~{17'd0, spacing[15:0]};
          alu_carry = 1'b1;
        end
        default: begin
          alu_a = {9'd0, doppler};
          if (item_type == TYPE_EARLY) begin
            alu_b = ~{17'd0, spacing[31:16]};
            alu_carry = 1'b1;
          end else if (item_type == TYPE_LATE) begin
            alu_b = {17'd0, spacing[31:16]};
          end
        end
      endcase
    end else begin
      case (step)
        4'd0: begin
          alu_a = {1'b0, phase_integral};
          alu_b = {{9{phase_error[23]}}, phase_error};
        end
        4'd1: begin
          alu_a = {1'b0, delay_integral};
          alu_b = {{17{delay_error[15]}}, delay_error};
        end
        4'd2: begin
          alu_a = {1'b0, envelope_magnitude};
          alu_b = ~{1'b0, power};
          alu_carry = 1'b1;
        end
        4'd3, 4'd4: begin
          alu_a = {9'd0, doppler};
          alu_b = {9'd0, product};
        end
        4'd5: begin
          alu_a = {9'd0, phase};
          alu_b = {9'd0, product};
        end
        4'd6, 4'd8: begin
          alu_a = {9'd0, delay};
          alu_b = {9'd0, product};
        end
        4'd7: begin
          alu_a = {9'd0, phase};
          alu_b = {9'd0, doppler};
        end
        default: begin
          alu_a = {1'b0, power};
          alu_b = {{3{power_step[29]}}, power_step};
        end
      endcase
    end
  end

  brent_kung_adder #(
    .WIDTH (33)
  ) u_alu (
    .a        (alu_a),
    .b        (alu_b),
    .carry_in (alu_carry),
    .sum      (alu_sum)
  );

  // lock count and flags
  logic        small_error;
  logic        seeded_now;
  logic [7:0]  lock_next;

  assign small_error = (phase_error[23:20] == 4'h0) || (phase_error[23:20] == 4'hf && phase_error[19:0] != '0);
  assign seeded_now = seed_now_valid && (seed_now_path == update_path);

  always_comb begin
    if (!small_error) begin
      lock_next = '0;
    end else if (lock_count == 8'hff) begin
      lock_next = 8'hff;
    end else begin
      lock_next = lock_count + 8'd1;
    end
  end

  // datapath registers
  logic tracking;

  assign tracking = !update_coast;

  always_ff @(posedge datapath_clk) begin
    // record words back from the RAM
    if (tag_valid[2] && !tag_mailbox[2]) begin
      case (tag_word[2])
        3'd0: delay <= dout[23:0];
        3'd1: doppler <= dout[23:0];
        3'd2: phase <= dout[23:0];
        3'd3: phase_integral <= dout[31:0];
        3'd4: delay_integral <= dout[31:0];
        3'd5: power <= dout[31:0];
        3'd6: lock_count <= dout[7:0];
        default: spacing <= dout[31:0];
      endcase
    end

    case (state)
      STATE_SETUP: begin
        case (step)
          4'd5: delay <= alu_sum[23:0];
          4'd6: lane_delay_early[lane_index] <= seeded_q[item_path] ? alu_sum[23:0] : '0;
          4'd7: begin
            lane_delay_late[lane_index] <= seeded_q[item_path] ? alu_sum[23:0] : '0;
            lane_delay_prompt[lane_index] <= seeded_q[item_path] ? delay : '0;
            lane_phase[lane_index] <= seeded_q[item_path] ? phase : '0;
          end
          4'd8: lane_dstep[lane_index] <= seeded_q[item_path] ? alu_sum[23:0] : '0;
          default: ;
        endcase
      end

      STATE_DOPPLER_DIVIDE: begin
        if (divider_done) begin
          doppler_error <= delay_error;
        end
      end

      STATE_COMPUTE: begin
        // multiplier issue, products return three cycles later
        case (step)
          4'd0: begin
            multiplier_a <= phase_error;
            multiplier_gain <= cfg_kfi;
          end
          4'd1: begin
            multiplier_a <= {{8{doppler_error[15]}}, doppler_error};
            multiplier_gain <= cfg_kfd;
          end
          4'd2: begin
            multiplier_a <= phase_error;
            multiplier_gain <= cfg_kp;
          end
          4'd3: begin
            multiplier_a <= {{8{delay_error[15]}}, delay_error};
            multiplier_gain <= cfg_kd;
          end
          4'd5: begin
            multiplier_a <= doppler;
            multiplier_gain <= cfg_kc;
          end
          default: ;
        endcase

        // loop updates
        case (step)
          4'd0: if (tracking) phase_integral <= alu_sum[31:0];
          4'd1: if (tracking) delay_integral <= alu_sum[31:0];
          4'd2: if (tracking) power_step <= alu_sum[32:3];
          4'd3, 4'd4: if (tracking) doppler <= alu_sum[23:0];
          4'd5: if (tracking) phase <= alu_sum[23:0];
          4'd6: if (tracking) delay <= alu_sum[23:0];
          4'd7: phase <= alu_sum[23:0];
          4'd8: delay <= alu_sum[23:0];
          default: begin
            if (tracking) begin
              power <= alu_sum[31:0];
              lock_count <= lock_next;
              flags <= {5'd0, seeded_now, 1'b0, lock_next >= cfg_lock_thr};
            end else begin
              flags <= {5'd0, seeded_now, 1'b1, lock_count >= cfg_lock_thr};
            end
          end
        endcase
      end

      default: ;
    endcase
  end

  // report packet, handed over with the first record write
  assign pkt_wr = (state == STATE_WRITE) && (step == 4'd0);
  assign pkt_data = {power,
                     8'h00, phase,
                     {8{doppler[23]}}, doppler,
                     8'h00, delay,
                     4'ha, 1'b0, update_path, flags, symbol_count_q};

endmodule
