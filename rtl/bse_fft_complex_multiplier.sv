// Four-stage complex multiplier by a Q15 coefficient, rounded and clamped.
module bse_fft_complex_multiplier #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         in_valid,
  input  logic                         in_clean,
  input  logic [10:0]                  in_index,
  input  logic signed [DATA_WIDTH-1:0] in_re,
  input  logic signed [DATA_WIDTH-1:0] in_im,
  input  logic signed [16:0]           coefficient_re,
  input  logic signed [16:0]           coefficient_im,
  output logic                         out_valid,
  output logic                         out_clean,
  output logic [10:0]                  out_index,
  output logic signed [DATA_WIDTH-1:0] out_re,
  output logic signed [DATA_WIDTH-1:0] out_im,
  output logic                         out_saturated
);

  localparam int PARTIAL_WIDTH = DATA_WIDTH + 9;
  localparam int PRODUCT_WIDTH = DATA_WIDTH + 17;
  localparam int SUM_WIDTH = DATA_WIDTH + 18;

  logic multiply_clk;
  logic [3:0] valid;
  logic [3:1] clean;
  logic [10:0] index [1:3];

  logic signed [8:0] re_high;
  logic signed [8:0] re_low;
  logic signed [8:0] im_high;
  logic signed [8:0] im_low;
  logic signed [PARTIAL_WIDTH-1:0] x_wr_high;
  logic signed [PARTIAL_WIDTH-1:0] x_wr_low;
  logic signed [PARTIAL_WIDTH-1:0] y_wi_high;
  logic signed [PARTIAL_WIDTH-1:0] y_wi_low;
  logic signed [PARTIAL_WIDTH-1:0] x_wi_high;
  logic signed [PARTIAL_WIDTH-1:0] x_wi_low;
  logic signed [PARTIAL_WIDTH-1:0] y_wr_high;
  logic signed [PARTIAL_WIDTH-1:0] y_wr_low;
  logic signed [PRODUCT_WIDTH-1:0] x_wr;
  logic signed [PRODUCT_WIDTH-1:0] y_wi;
  logic signed [PRODUCT_WIDTH-1:0] x_wi;
  logic signed [PRODUCT_WIDTH-1:0] y_wr;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-16:0] rounded_re;
  logic signed [SUM_WIDTH-16:0] rounded_im;
  logic signed [DATA_WIDTH-1:0] clamped_re;
  logic signed [DATA_WIDTH-1:0] clamped_im;
  logic clipped_re;
  logic clipped_im;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|valid) | out_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (multiply_clk)
  );

  // VALID PIPELINE
  assign valid[0] = in_valid;

  always_ff @(posedge multiply_clk) begin
    if (reset) begin
      valid[3:1] <= '0;
      out_valid <= 1'b0;
    end else begin
      valid[3:1] <= valid[2:0];
      out_valid <= valid[3];
    end
  end

  always_ff @(posedge multiply_clk) begin
    clean[1] <= in_clean;
    clean[2] <= clean[1];
    clean[3] <= clean[2];
    out_clean <= clean[3];
    index[1] <= in_index;
    index[2] <= index[1];
    index[3] <= index[2];
    out_index <= index[3];
  end

  // STAGE 1, HALF-WIDTH PRODUCTS
  // Each coefficient is split into a signed high byte and an unsigned low byte.
  assign re_high = coefficient_re[16:8];
  assign re_low = {1'b0, coefficient_re[7:0]};
  assign im_high = coefficient_im[16:8];
  assign im_low = {1'b0, coefficient_im[7:0]};

  always_ff @(posedge multiply_clk) begin
    x_wr_high <= in_re * re_high;
    x_wr_low <= in_re * re_low;
    y_wi_high <= in_im * im_high;
    y_wi_low <= in_im * im_low;
    x_wi_high <= in_re * im_high;
    x_wi_low <= in_re * im_low;
    y_wr_high <= in_im * re_high;
    y_wr_low <= in_im * re_low;
  end

  // STAGE 2, FULL PRODUCTS
  always_ff @(posedge multiply_clk) begin
    x_wr <= (PRODUCT_WIDTH'(x_wr_high) <<< 8) + PRODUCT_WIDTH'(x_wr_low);
    y_wi <= (PRODUCT_WIDTH'(y_wi_high) <<< 8) + PRODUCT_WIDTH'(y_wi_low);
    x_wi <= (PRODUCT_WIDTH'(x_wi_high) <<< 8) + PRODUCT_WIDTH'(x_wi_low);
    y_wr <= (PRODUCT_WIDTH'(y_wr_high) <<< 8) + PRODUCT_WIDTH'(y_wr_low);
  end

  // STAGE 3, SUMS WITH ROUNDING CONSTANT
  always_ff @(posedge multiply_clk) begin
    sum_re <= SUM_WIDTH'(x_wr) - SUM_WIDTH'(y_wi) + SUM_WIDTH'(1 << 14);
    sum_im <= SUM_WIDTH'(x_wi) + SUM_WIDTH'(y_wr) + SUM_WIDTH'(1 << 14);
  end

  // STAGE 4, SHIFT AND CLAMP
  assign rounded_re = sum_re[SUM_WIDTH-1:15];
  assign rounded_im = sum_im[SUM_WIDTH-1:15];

  bse_fft_saturate #(
    .IN_WIDTH  (SUM_WIDTH - 15),
    .OUT_WIDTH (DATA_WIDTH)
  ) u_clamp_re (
    .value   (rounded_re),
    .result  (clamped_re),
    .clipped (clipped_re)
  );

  bse_fft_saturate #(
    .IN_WIDTH  (SUM_WIDTH - 15),
    .OUT_WIDTH (DATA_WIDTH)
  ) u_clamp_im (
    .value   (rounded_im),
    .result  (clamped_im),
    .clipped (clipped_im)
  );

  always_ff @(posedge multiply_clk) begin
    if (reset) begin
      out_saturated <= 1'b0;
    end else begin
      out_saturated <= valid[3] & clean[3] & (clipped_re | clipped_im);
    end
  end

  always_ff @(posedge multiply_clk) begin
    out_re <= clamped_re;
    out_im <= clamped_im;
  end

endmodule
