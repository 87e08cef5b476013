// Rotation by -j where the two top bits of the group's index field are set.
module bse_fft_rotate_j #(
  parameter int DATA_WIDTH = 16,
  parameter int FIELD_BIT  = 9    // lower of the two index bits tested
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         in_valid,
  input  logic                         in_clean,
  input  logic [10:0]                  in_index,
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,
  output logic                         out_valid,
  output logic                         out_clean,
  output logic [10:0]                  out_index,
  output logic signed [DATA_WIDTH-1:0] out_re,
  output logic signed [DATA_WIDTH-1:0] out_im,
  output logic                         out_saturated
);

  logic rotate_clk;
  logic rotate;
  logic signed [DATA_WIDTH:0] negated;
  logic signed [DATA_WIDTH-1:0] negated_clamped;
  logic clipped;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | out_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (rotate_clk)
  );

  // -j maps (x, y) to (y, -x)
  assign rotate = in_index[FIELD_BIT+1] & in_index[FIELD_BIT];
  assign negated = -in_re;

  bse_fft_saturate #(
    .IN_WIDTH  (DATA_WIDTH + 1),
    .OUT_WIDTH (DATA_WIDTH)
  ) u_saturate (
    .value   (negated),
    .result  (negated_clamped),
    .clipped (clipped)
  );

  always_ff @(posedge rotate_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_saturated <= in_valid & in_clean & rotate & clipped;
    end
  end

  always_ff @(posedge rotate_clk) begin
    out_clean <= in_clean;
    out_index <= in_index;
    out_re <= rotate ? in_im : in_re;
    out_im <= rotate ? negated_clamped : in_im;
  end

endmodule
