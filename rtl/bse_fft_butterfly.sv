// Radix-2 butterfly with optional halving and saturation of both results.
module bse_fft_butterfly #(
  parameter int DATA_WIDTH = 16
) (
  input  logic signed [DATA_WIDTH-1:0] a_re,     // earlier sample of the pair
  input  logic signed [DATA_WIDTH-1:0] a_im,
  input  logic signed [DATA_WIDTH-1:0] b_re,     // later sample
  input  logic signed [DATA_WIDTH-1:0] b_im,
  input  logic                         half,
  output logic signed [DATA_WIDTH-1:0] sum_re,
  output logic signed [DATA_WIDTH-1:0] sum_im,
  output logic signed [DATA_WIDTH-1:0] diff_re,
  output logic signed [DATA_WIDTH-1:0] diff_im,
  output logic                         clipped
);

  logic signed [DATA_WIDTH:0] wide [4];
  logic signed [DATA_WIDTH:0] scaled [4];
  logic signed [DATA_WIDTH-1:0] result [4];
  logic [3:0] clip;

  assign wide[0] = a_re + b_re;
  assign wide[1] = a_im + b_im;
  assign wide[2] = a_re - b_re;
  assign wide[3] = a_im - b_im;

  for (genvar i = 0; i < 4; i++) begin : g_clamp
    assign scaled[i] = half ? (wide[i] >>> 1) : wide[i];
    bse_fft_saturate #(
      .IN_WIDTH  (DATA_WIDTH + 1),
      .OUT_WIDTH (DATA_WIDTH)
    ) u_saturate (
      .value   (scaled[i]),
      .result  (result[i]),
      .clipped (clip[i])
    );
  end

  assign sum_re = result[0];
  assign sum_im = result[1];
  assign diff_re = result[2];
  assign diff_im = result[3];
  assign clipped = |clip;

endmodule
