// Five-stage complex multiplier by a Q15 coefficient, rounded and clamped.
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

  localparam int HIGH_WIDTH = DATA_WIDTH - 8;
  localparam int LOW_PRODUCT_WIDTH = 15;
  localparam int HIGH_PRODUCT_WIDTH = DATA_WIDTH - 2;
  localparam int PART_WIDTH = DATA_WIDTH + 7;
  localparam int SUM_WIDTH = DATA_WIDTH + 18;
  localparam logic signed [PART_WIDTH-1:0] ROUNDING = PART_WIDTH'(1 << 14);

  logic multiply_clk;
  logic [4:0] valid;
  logic [4:1] clean;
  logic [10:0] index [1:4];

  logic [2:0][DATA_WIDTH-1:0] x_for_wr;  // one copy per coefficient piece
  logic [2:0][DATA_WIDTH-1:0] y_for_wi;
  logic [2:0][DATA_WIDTH-1:0] x_for_wi;
  logic [2:0][DATA_WIDTH-1:0] y_for_wr;
  logic [1:0][16:0] wr_for_x;            // one copy per data half
  logic [1:0][16:0] wi_for_y;
  logic [1:0][16:0] wi_for_x;
  logic [1:0][16:0] wr_for_y;
  logic signed [LOW_PRODUCT_WIDTH-1:0] x_wr_low [3];
  logic signed [LOW_PRODUCT_WIDTH-1:0] y_wi_low [3];
  logic signed [LOW_PRODUCT_WIDTH-1:0] x_wi_low [3];
  logic signed [LOW_PRODUCT_WIDTH-1:0] y_wr_low [3];
  logic signed [HIGH_PRODUCT_WIDTH-1:0] x_wr_high [3];
  logic signed [HIGH_PRODUCT_WIDTH-1:0] y_wi_high [3];
  logic signed [HIGH_PRODUCT_WIDTH-1:0] x_wi_high [3];
  logic signed [HIGH_PRODUCT_WIDTH-1:0] y_wr_high [3];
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
      valid[4:1] <= '0;
      out_valid <= 1'b0;
    end else begin
      valid[4:1] <= valid[3:0];
      out_valid <= valid[4];
    end
  end

  always_ff @(posedge multiply_clk) begin
    clean[1] <= in_clean;
    clean[2] <= clean[1];
    clean[3] <= clean[2];
    clean[4] <= clean[3];
    out_clean <= clean[4];
    index[1] <= in_index;
    index[2] <= index[1];
    index[3] <= index[2];
    index[4] <= index[3];
    out_index <= index[4];
  end

  // STAGE 1, OPERAND COPIES
  // Each partial product row is driven by a register copy placed beside it,
  // because one register cannot reach the rows of the whole multiplier in a
  // clock. A data copy serves one coefficient piece and a coefficient copy
  // one data half, so that a copy drives some ten gates instead of fifty.
  // Keep stops synthesis from merging the equal copies. It holds on packed
  // arrays only, because synthesis reads an unpacked array as a memory.
  (* keep *)
  always_ff @(posedge multiply_clk) begin
    for (int k = 0; k < 3; k++) begin
      x_for_wr[k] <= in_re;
      y_for_wi[k] <= in_im;
      x_for_wi[k] <= in_re;
      y_for_wr[k] <= in_im;
    end
    for (int h = 0; h < 2; h++) begin
      wr_for_x[h] <= coefficient_re;
      wi_for_y[h] <= coefficient_im;
      wi_for_x[h] <= coefficient_im;
      wr_for_y[h] <= coefficient_re;
    end
  end

  // STAGE 2, PIECE PRODUCTS
  // Each coefficient is cut into a signed top piece (bits 16:11) and two
  // unsigned pieces (bits 10:5 and 4:0), and each data word into an unsigned
  // low byte and a signed high part. Every piece lies in -32 to 63, so a low
  // product fits 15 bits and a high product DATA_WIDTH - 2 bits.
  function automatic logic signed [6:0] piece(input logic signed [16:0] coefficient, input int k);
    case (k)
      2: piece = {coefficient[16], coefficient[16:11]};
      1: piece = {1'b0, coefficient[10:5]};
      default: piece = {2'b0, coefficient[4:0]};
    endcase
  endfunction

  function automatic logic signed [8:0] low(input logic signed [DATA_WIDTH-1:0] data);
    low = {1'b0, data[7:0]};
  endfunction

  function automatic logic signed [HIGH_WIDTH-1:0] high(input logic signed [DATA_WIDTH-1:0] data);
    high = data[DATA_WIDTH-1:8];
  endfunction

  always_ff @(posedge multiply_clk) begin
    for (int k = 0; k < 3; k++) begin
      x_wr_low[k] <= low(x_for_wr[k]) * piece(wr_for_x[0], k);
      y_wi_low[k] <= low(y_for_wi[k]) * piece(wi_for_y[0], k);
      x_wi_low[k] <= low(x_for_wi[k]) * piece(wi_for_x[0], k);
      y_wr_low[k] <= low(y_for_wr[k]) * piece(wr_for_y[0], k);
      x_wr_high[k] <= high(x_for_wr[k]) * piece(wr_for_x[1], k);
      y_wi_high[k] <= high(y_for_wi[k]) * piece(wi_for_y[1], k);
      x_wi_high[k] <= high(x_for_wi[k]) * piece(wi_for_x[1], k);
      y_wr_high[k] <= high(y_for_wr[k]) * piece(wr_for_y[1], k);
    end
  end

  // STAGE 3, PIECE SUMS WITH ROUNDING CONSTANT
  always_ff @(posedge multiply_clk) begin
    for (int k = 0; k < 3; k++) begin
      part_re[k] <= (PART_WIDTH'(x_wr_high[k]) <<< 8) + PART_WIDTH'(x_wr_low[k])
                    - (PART_WIDTH'(y_wi_high[k]) <<< 8) - PART_WIDTH'(y_wi_low[k])
                    + (k == 0 ? ROUNDING : PART_WIDTH'(0));
      part_im[k] <= (PART_WIDTH'(x_wi_high[k]) <<< 8) + PART_WIDTH'(x_wi_low[k])
                    + (PART_WIDTH'(y_wr_high[k]) <<< 8) + PART_WIDTH'(y_wr_low[k])
                    + (k == 0 ? ROUNDING : PART_WIDTH'(0));
    end
  end

  // STAGE 4, ALIGNED SUM
  always_ff @(posedge multiply_clk) begin
    sum_re <= (SUM_WIDTH'(part_re[2]) <<< 11) + (SUM_WIDTH'(part_re[1]) <<< 5) + SUM_WIDTH'(part_re[0]);
    sum_im <= (SUM_WIDTH'(part_im[2]) <<< 11) + (SUM_WIDTH'(part_im[1]) <<< 5) + SUM_WIDTH'(part_im[0]);
  end

  // STAGE 5, SHIFT AND CLAMP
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
      out_saturated <= valid[4] & clean[4] & (clipped_re | clipped_im);
    end
  end

  always_ff @(posedge multiply_clk) begin
    out_re <= clamped_re;
    out_im <= clamped_im;
  end

endmodule
