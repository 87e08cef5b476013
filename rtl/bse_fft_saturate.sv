// Signed clamp of a wide value to the signed range of a narrower word.
module bse_fft_saturate #(
  parameter int IN_WIDTH  = 17,
  parameter int OUT_WIDTH = 16
) (
  input  logic signed [IN_WIDTH-1:0]  value,
  output logic signed [OUT_WIDTH-1:0] result,
  output logic                        clipped
);

  localparam logic signed [OUT_WIDTH-1:0] MAXIMUM = {1'b0, {(OUT_WIDTH-1){1'b1}}};
  localparam logic signed [OUT_WIDTH-1:0] MINIMUM = {1'b1, {(OUT_WIDTH-1){1'b0}}};

  logic [IN_WIDTH-OUT_WIDTH:0] top;  // must all equal the sign to fit

  assign top = value[IN_WIDTH-1:OUT_WIDTH-1];
  assign clipped = (top != '0) && (top != '1);
  assign result = !clipped ? value[OUT_WIDTH-1:0] : (value[IN_WIDTH-1] ? MINIMUM : MAXIMUM);

endmodule
