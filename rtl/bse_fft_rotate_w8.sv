// Rotation by a power of W8, with the 1/sqrt(2) product in shift-and-add form.
module bse_fft_rotate_w8 #(
  parameter int DATA_WIDTH = 16,
  parameter int LOW_BIT    = 8    // k of the exponent t[k] * (t[k+2] + 2*t[k+1])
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

  localparam int SUM_WIDTH = DATA_WIDTH + 2;
  localparam int PRODUCT_WIDTH = DATA_WIDTH + 17;

  logic rotate_clk;
  logic [3:0] valid;
  logic [3:1] clean;
  logic [10:0] index [1:3];

  // step 1
  logic [1:0] exponent;
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] difference;
  logic signed [SUM_WIDTH-1:0] negated_sum;
  logic signed [DATA_WIDTH:0] negated_re;
  logic signed [DATA_WIDTH-1:0] negated_re_clamped;
  logic negated_clipped;
  logic signed [SUM_WIDTH-1:0] first_q;
  logic signed [SUM_WIDTH-1:0] second_q;
  logic signed [DATA_WIDTH-1:0] trivial_re [1:3];
  logic signed [DATA_WIDTH-1:0] trivial_im [1:3];
  logic [3:1] trivial_clipped;
  logic [3:1] odd;

  // step 2
  logic signed [PRODUCT_WIDTH-1:0] first_high;
  logic signed [PRODUCT_WIDTH-1:0] first_low;
  logic signed [PRODUCT_WIDTH-1:0] second_high;
  logic signed [PRODUCT_WIDTH-1:0] second_low;

  // step 3
  logic signed [PRODUCT_WIDTH-1:0] first_product;
  logic signed [PRODUCT_WIDTH-1:0] second_product;

  // step 4
  logic signed [PRODUCT_WIDTH-16:0] first_rounded;
  logic signed [PRODUCT_WIDTH-16:0] second_rounded;
  logic signed [DATA_WIDTH-1:0] first_clamped;
  logic signed [DATA_WIDTH-1:0] second_clamped;
  logic first_clipped;
  logic second_clipped;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|valid) | out_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (rotate_clk)
  );

  // VALID PIPELINE
  assign valid[0] = in_valid;

  always_ff @(posedge rotate_clk) begin
    if (reset) begin
      valid[3:1] <= '0;
      out_valid <= 1'b0;
    end else begin
      valid[3:1] <= valid[2:0];
      out_valid <= valid[3];
    end
  end

  always_ff @(posedge rotate_clk) begin
    clean[1] <= in_clean;
    clean[2] <= clean[1];
    clean[3] <= clean[2];
    out_clean <= clean[3];
    index[1] <= in_index;
    index[2] <= index[1];
    index[3] <= index[2];
    out_index <= index[3];
  end

  // STEP 1, PRE-ADDERS
  // W8^1 needs (x+y, y-x) and W8^3 needs (y-x, -(x+y)), both scaled by 23170.
  assign exponent = in_index[LOW_BIT] ? {in_index[LOW_BIT+1], in_index[LOW_BIT+2]} : 2'd0;
  assign sum = SUM_WIDTH'(in_re) + SUM_WIDTH'(in_im);
  assign difference = SUM_WIDTH'(in_im) - SUM_WIDTH'(in_re);
  assign negated_sum = -SUM_WIDTH'(in_re) - SUM_WIDTH'(in_im);
  assign negated_re = -in_re;

  bse_fft_saturate #(
    .IN_WIDTH  (DATA_WIDTH + 1),
    .OUT_WIDTH (DATA_WIDTH)
  ) u_negate (
    .value   (negated_re),
    .result  (negated_re_clamped),
    .clipped (negated_clipped)
  );

  always_ff @(posedge rotate_clk) begin
    first_q <= (exponent == 2'd3) ? difference : sum;
    second_q <= (exponent == 2'd3) ? negated_sum : difference;
    odd[1] <= exponent[0];
    trivial_re[1] <= exponent[1] ? in_im : in_re;
    trivial_im[1] <= exponent[1] ? negated_re_clamped : in_im;
    trivial_clipped[1] <= exponent[1] & negated_clipped;
  end

  // STEP 2, PARTIAL SUMS
  // 23170 = 2^14 + 2^12 + 2^11 + 2^9 + 2^7 + 2^1
  always_ff @(posedge rotate_clk) begin
    first_high <= (PRODUCT_WIDTH'(first_q) <<< 14) + (PRODUCT_WIDTH'(first_q) <<< 12) + (PRODUCT_WIDTH'(first_q) <<< 11);
    first_low <= (PRODUCT_WIDTH'(first_q) <<< 9) + (PRODUCT_WIDTH'(first_q) <<< 7) + (PRODUCT_WIDTH'(first_q) <<< 1);
    second_high <= (PRODUCT_WIDTH'(second_q) <<< 14) + (PRODUCT_WIDTH'(second_q) <<< 12) + (PRODUCT_WIDTH'(second_q) <<< 11);
    second_low <= (PRODUCT_WIDTH'(second_q) <<< 9) + (PRODUCT_WIDTH'(second_q) <<< 7) + (PRODUCT_WIDTH'(second_q) <<< 1);
    odd[2] <= odd[1];
    trivial_re[2] <= trivial_re[1];
    trivial_im[2] <= trivial_im[1];
    trivial_clipped[2] <= trivial_clipped[1];
  end

  // STEP 3, PRODUCTS WITH ROUNDING CONSTANT
  always_ff @(posedge rotate_clk) begin
    first_product <= first_high + first_low + PRODUCT_WIDTH'(1 << 14);
    second_product <= second_high + second_low + PRODUCT_WIDTH'(1 << 14);
    odd[3] <= odd[2];
    trivial_re[3] <= trivial_re[2];
    trivial_im[3] <= trivial_im[2];
    trivial_clipped[3] <= trivial_clipped[2];
  end

  // STEP 4, SHIFT, CLAMP AND SELECT
  assign first_rounded = first_product[PRODUCT_WIDTH-1:15];
  assign second_rounded = second_product[PRODUCT_WIDTH-1:15];

  bse_fft_saturate #(
    .IN_WIDTH  (PRODUCT_WIDTH - 15),
    .OUT_WIDTH (DATA_WIDTH)
  ) u_first (
    .value   (first_rounded),
    .result  (first_clamped),
    .clipped (first_clipped)
  );

  bse_fft_saturate #(
    .IN_WIDTH  (PRODUCT_WIDTH - 15),
    .OUT_WIDTH (DATA_WIDTH)
  ) u_second (
    .value   (second_rounded),
    .result  (second_clamped),
    .clipped (second_clipped)
  );

  always_ff @(posedge rotate_clk) begin
    if (reset) begin
      out_saturated <= 1'b0;
    end else begin
      out_saturated <= valid[3] & clean[3] & (odd[3] ? (first_clipped | second_clipped) : trivial_clipped[3]);
    end
  end

  always_ff @(posedge rotate_clk) begin
    out_re <= odd[3] ? first_clamped : trivial_re[3];
    out_im <= odd[3] ? second_clamped : trivial_im[3];
  end

endmodule
