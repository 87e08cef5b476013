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

  localparam int PIECE_WIDTH = DATA_WIDTH + 6;
  localparam int PART_WIDTH = DATA_WIDTH + 7;
  localparam int SUM_WIDTH = DATA_WIDTH + 18;
  localparam logic signed [PART_WIDTH-1:0] ROUNDING = PART_WIDTH'(1 << 14);

  logic multiply_clk;
  logic [3:0] valid;
  logic [3:1] clean;
  logic [10:0] index [1:3];

  logic signed [6:0] re_piece [3];
  logic signed [6:0] im_piece [3];
  logic signed [PIECE_WIDTH-1:0] x_wr [3];
  logic signed [PIECE_WIDTH-1:0] y_wi [3];
  logic signed [PIECE_WIDTH-1:0] x_wi [3];
  logic signed [PIECE_WIDTH-1:0] y_wr [3];
  logic signed [PART_WIDTH-1:0] part_re [3];
  logic signed [PART_WIDTH-1:0] part_im [3];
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

  // STAGE 1, PIECE PRODUCTS
  // Each coefficient is cut into a signed top piece (bits 16:11) and two
  // unsigned pieces (bits 10:5 and 4:0), because a full 9-bit piece leaves
  // this stage short of margin at SS. Every piece lies in -32 to 63, so its
  // product fits PIECE_WIDTH bits.
  assign re_piece[2] = {coefficient_re[16], coefficient_re[16:11]};
  assign re_piece[1] = {1'b0, coefficient_re[10:5]};
  assign re_piece[0] = {2'b0, coefficient_re[4:0]};
  assign im_piece[2] = {coefficient_im[16], coefficient_im[16:11]};
  assign im_piece[1] = {1'b0, coefficient_im[10:5]};
  assign im_piece[0] = {2'b0, coefficient_im[4:0]};

  always_ff @(posedge multiply_clk) begin
    for (int k = 0; k < 3; k++) begin
      x_wr[k] <= in_re * re_piece[k];
      y_wi[k] <= in_im * im_piece[k];
      x_wi[k] <= in_re * im_piece[k];
      y_wr[k] <= in_im * re_piece[k];
    end
  end

  // STAGE 2, PIECE SUMS WITH ROUNDING CONSTANT
  always_ff @(posedge multiply_clk) begin
    part_re[0] <= PART_WIDTH'(x_wr[0]) - PART_WIDTH'(y_wi[0]) + ROUNDING;
    part_im[0] <= PART_WIDTH'(x_wi[0]) + PART_WIDTH'(y_wr[0]) + ROUNDING;
    for (int k = 1; k < 3; k++) begin
      part_re[k] <= PART_WIDTH'(x_wr[k]) - PART_WIDTH'(y_wi[k]);
      part_im[k] <= PART_WIDTH'(x_wi[k]) + PART_WIDTH'(y_wr[k]);
    end
  end

  // STAGE 3, ALIGNED SUM
  always_ff @(posedge multiply_clk) begin
    sum_re <= (SUM_WIDTH'(part_re[2]) <<< 11) + (SUM_WIDTH'(part_re[1]) <<< 5) + SUM_WIDTH'(part_re[0]);
    sum_im <= (SUM_WIDTH'(part_im[2]) <<< 11) + (SUM_WIDTH'(part_im[1]) <<< 5) + SUM_WIDTH'(part_im[0]);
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
