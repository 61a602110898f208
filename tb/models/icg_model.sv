// Behavioural model of the ASAP7 integrated clock gate for simulators without the kit's cell models.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latch;

  always_latch begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule

// The flow sizes some gates up to the x4 drive, which has the same function.
module ICGx4_ASAP7_75t_L (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  ICGx1_ASAP7_75t_L u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule
