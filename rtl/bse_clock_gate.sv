// Clock gate wrapper around the kit's integrated clock gate cell.
module bse_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,        // synchronized reset of the domain, active high
  input  logic test_enable,  // scan_en
  output logic gclk
);

  // Open during reset, so that synchronous resets reach stalled stages
  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
