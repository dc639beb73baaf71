// Cell models that the Liberty-derived set leaves out, for the gate-level benches
`timescale 1ns/1ps

// The kit's clock gate, which Liberty gives as a state table: its latch is open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
