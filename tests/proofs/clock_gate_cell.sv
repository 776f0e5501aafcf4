// Clock gate cell for the accept proof. Its state steps once a clk cycle, whatever the gate does.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  assign GCLK = CLK;
endmodule
