// IEEE 1149.1 test access port with IDCODE, BYPASS, scan setup and MBIST control and
// status. TMS and TDI are taken on the rising edge of tck, and TDO leaves on the falling
// edge. An MBIST start toggles mbist_toggle, which the core synchronizes; the round mask
// is written at the same Update-DR and is stable long before the toggle is seen.
module tap #(
  parameter logic [31:0] IDCODE = 32'h1DD7_A0C3
) (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        test_mode,
  output logic        reset_hold,
  output logic        mbist_toggle,
  output logic [3:0]  mbist_mask,
  input  logic        mbist_done,
  input  logic        mbist_busy,
  input  logic [13:0] mbist_fail,
  input  logic [15:0] mbist_cycles
);

  // Controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
  localparam logic [3:0] SELECT_DR        = 4'h2;
  localparam logic [3:0] CAPTURE_DR       = 4'h3;
  localparam logic [3:0] SHIFT_DR         = 4'h4;
  localparam logic [3:0] EXIT1_DR         = 4'h5;
  localparam logic [3:0] PAUSE_DR         = 4'h6;
  localparam logic [3:0] EXIT2_DR         = 4'h7;
  localparam logic [3:0] UPDATE_DR        = 4'h8;
  localparam logic [3:0] SELECT_IR        = 4'h9;
  localparam logic [3:0] CAPTURE_IR       = 4'hA;
  localparam logic [3:0] SHIFT_IR         = 4'hB;
  localparam logic [3:0] EXIT1_IR         = 4'hC;
  localparam logic [3:0] PAUSE_IR         = 4'hD;
  localparam logic [3:0] EXIT2_IR         = 4'hE;
  localparam logic [3:0] UPDATE_IR        = 4'hF;

  // Instructions
  localparam logic [3:0] INSTR_IDCODE       = 4'h1;
  localparam logic [3:0] INSTR_SCAN_CFG     = 4'h2;
  localparam logic [3:0] INSTR_MBIST_CTRL   = 4'h3;
  localparam logic [3:0] INSTR_MBIST_STATUS = 4'h4;

  logic [3:0] state;
  logic [3:0] state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // MBIST status from the core
  logic done_seen;
  logic busy_seen;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_seen)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_busy),
    .q     (busy_seen)
  );

  // Instruction register
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'b0001;
      instruction <= INSTR_IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= INSTR_IDCODE;
        CAPTURE_IR: ir_shift <= 4'b0001;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR: instruction <= ir_shift;
        default: ;
      endcase
    end
  end

  // Data registers share one shift register, entered at the MSB of the selected length
  logic [31:0] dr_shift;
  logic [31:0] status_word;

  assign status_word = done_seen ? {mbist_cycles, mbist_fail, busy_seen, done_seen} : {30'd0, busy_seen, 1'b0};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        INSTR_IDCODE:       dr_shift <= IDCODE;
        INSTR_SCAN_CFG:     dr_shift <= {30'd0, reset_hold, test_mode};
        INSTR_MBIST_CTRL:   dr_shift <= {27'd0, mbist_mask, 1'b0};
        INSTR_MBIST_STATUS: dr_shift <= status_word;
        default:            dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        INSTR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        INSTR_SCAN_CFG:     dr_shift[1:0] <= {tdi, dr_shift[1]};
        INSTR_MBIST_CTRL:   dr_shift[4:0] <= {tdi, dr_shift[4:1]};
        INSTR_MBIST_STATUS: dr_shift <= {tdi, dr_shift[31:1]};
        default:            dr_shift[0] <= tdi;
      endcase
    end
  end

  // Update registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      test_mode <= 1'b0;
      reset_hold <= 1'b0;
      mbist_mask <= '0;
      mbist_toggle <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
      reset_hold <= 1'b0;
    end else if (state == UPDATE_DR) begin
      if (instruction == INSTR_SCAN_CFG) begin
        test_mode <= dr_shift[0];
        reset_hold <= dr_shift[1];
      end
      if (instruction == INSTR_MBIST_CTRL) begin
        mbist_mask <= dr_shift[4:1];
        if (dr_shift[0]) begin
          mbist_toggle <= !mbist_toggle;
        end
      end
    end
  end

  // Test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
    end
  end

endmodule
