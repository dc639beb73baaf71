// Simulation model of the kit's 64x64 single-port SRAM with BIST port
`timescale 1ns/1ps
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [5:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WORDS = 64;
  localparam int WIDTH = 64;

  logic [WIDTH-1:0] memory [0:WORDS-1];

  // Port selection; the wrappers tie A_BIST_CLK to A_CLK, so one clock serves both ports
  wire             enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire             write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire             read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [5:0]       address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Stuck-at fault from +mem_fault=MACRO:ADDRESS:BIT:VALUE, where MACRO 13 names
  // the state RAM, the only instance of this macro
  logic       fault_on = 1'b0;
  int         fault_address = 0;
  int         fault_bit = 0;
  logic       fault_value = 1'b0;

  initial begin
    string text;
    string path;
    int macro;
    int address_value;
    int bit_value;
    int stuck;
    if ($value$plusargs("mem_fault=%s", text)) begin
      if ($sscanf(text, "%d:%d:%d:%d", macro, address_value, bit_value, stuck) == 4) begin
        path = $sformatf("%m");
        if (macro == 13) begin
          fault_on = 1'b1;
          fault_address = address_value;
          fault_bit = bit_value;
          fault_value = stuck[0];
          $display("SRAM fault: %s address %0d bit %0d stuck at %0d", path, address_value, bit_value, stuck);
        end
      end
    end
  end

  function automatic logic [WIDTH-1:0] faulty(logic [WIDTH-1:0] word, logic [5:0] where);
    logic [WIDTH-1:0] result;
    result = word;
    if (fault_on && int'(where) == fault_address) begin
      result[fault_bit] = fault_value;
    end
    return result;
  endfunction

  // One-cycle access
  always @(posedge A_CLK) begin : access
    if (enable && write) begin
      memory[address] <= faulty((memory[address] & ~mask) | (data & mask), address);
      if (read) begin
        A_DOUT <= faulty((memory[address] & ~mask) | (data & mask), address);
      end
    end else if (enable && read) begin
      A_DOUT <= faulty(memory[address], address);
    end
  end

  // A_BIST_EN may change only with both enables low in the cycle before, of and after
  // the change. Checking starts once the pins have been quiet for two cycles, so the
  // random state before reset is not judged.
  logic armed = 1'b0;
  int   quiet = 0;
  logic last_bist_en = 1'b0;
  logic last_enables = 1'b0;
  logic after_change = 1'b0;

  always @(posedge A_CLK) begin : bist_enable_rule
    logic enables;
    enables = A_MEN | A_BIST_MEN;
    if (armed) begin
      if (after_change && enables !== 1'b0) begin
        $error("%m: memory enable high in the cycle after A_BIST_EN changed");
      end
      if (A_BIST_EN !== last_bist_en) begin
        if (last_enables !== 1'b0) $error("%m: memory enable high in the cycle before A_BIST_EN changed");
        if (enables !== 1'b0) $error("%m: memory enable high in the cycle A_BIST_EN changed");
      end
      if (enables === 1'b1 && A_DLY !== 1'b1) begin
        $error("%m: access with A_DLY low");
      end
    end else if (A_BIST_EN === 1'b0 && enables === 1'b0) begin
      quiet = quiet + 1;
      if (quiet >= 2) armed = 1'b1;
    end else begin
      quiet = 0;
    end
    after_change = A_BIST_EN !== last_bist_en;
    last_bist_en = A_BIST_EN;
    last_enables = enables;
  end

endmodule
