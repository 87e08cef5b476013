// Bin power of the FFT output, truncated to 16 bits at a programmable offset.
module bse_power #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  abort,
  input  logic                  test_enable,
  input  logic [4:0]            power_offset,   // 0 to 16

  input  logic                  y_valid,
  input  logic [DATA_WIDTH-1:0] y_re,
  input  logic [DATA_WIDTH-1:0] y_im,
  input  logic [10:0]           y_index,
  input  logic                  y_first,
  input  logic                  y_last,
  input  logic                  y_discard,

  output logic                  p_valid,
  output logic [15:0]           p_power,
  output logic [10:0]           p_index,
  output logic                  p_first,
  output logic                  p_last,
  output logic                  p_discard
);

  localparam int DW     = DATA_WIDTH;
  localparam int HIGH   = DW - 8;       // signed upper part of a component
  localparam int SQUARE = 2 * DW - 1;   // bits of one square
  localparam int WIDE   = 2 * DW + 1;   // bits of the partial-product sum

  // CLOCK GATE
  logic stage1_valid;
  logic stage2_valid;
  logic gclk;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (y_valid | stage1_valid | stage2_valid | p_valid | abort),
    .reset       (rst),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // CONFIGURATION COPY
  logic [4:0] offset;

  always_ff @(posedge clk) begin
    offset <= power_offset;
  end

  // STAGE 1: PARTIAL PRODUCTS
  // Each component splits into a signed upper part and an unsigned low byte.
  logic signed [HIGH-1:0]   re_high;
  logic signed [HIGH-1:0]   im_high;
  logic signed [8:0]        re_low;
  logic signed [8:0]        im_low;
  logic signed [2*HIGH-1:0] re_high_high;
  logic signed [2*HIGH-1:0] im_high_high;
  logic signed [HIGH+8:0]   re_high_low;
  logic signed [HIGH+8:0]   im_high_low;
  logic [15:0]              re_low_low;
  logic [15:0]              im_low_low;
  logic [10:0]              stage1_index;
  logic                     stage1_first;
  logic                     stage1_last;
  logic                     stage1_discard;

  assign re_high = y_re[DW-1:8];
  assign im_high = y_im[DW-1:8];
  assign re_low = {1'b0, y_re[7:0]};
  assign im_low = {1'b0, y_im[7:0]};

  always_ff @(posedge gclk) begin
    re_high_high <= re_high * re_high;
    im_high_high <= im_high * im_high;
    re_high_low <= re_high * re_low;
    im_high_low <= im_high * im_low;
    re_low_low <= y_re[7:0] * y_re[7:0];
    im_low_low <= y_im[7:0] * y_im[7:0];
    stage1_index <= y_index;
    stage1_first <= y_first;
    stage1_last <= y_last;
    stage1_discard <= y_discard;
  end

  // STAGE 2: SQUARES
  // x*x = hh*2^16 + 2*hl*2^8 + ll. The terms hh and ll do not overlap, so
  // one addition modulo 2^WIDE is enough, the result being below 2^SQUARE.
  logic [WIDE-1:0]   re_square_sum;
  logic [WIDE-1:0]   im_square_sum;
  logic [SQUARE-1:0] re_square;
  logic [SQUARE-1:0] im_square;
  logic [10:0]       stage2_index;
  logic              stage2_first;
  logic              stage2_last;
  logic              stage2_discard;

  assign re_square_sum = {1'b0, re_high_high, re_low_low} + {{(DW-9){re_high_low[HIGH+8]}}, re_high_low, 9'b0};
  assign im_square_sum = {1'b0, im_high_high, im_low_low} + {{(DW-9){im_high_low[HIGH+8]}}, im_high_low, 9'b0};

  always_ff @(posedge gclk) begin
    re_square <= re_square_sum[SQUARE-1:0];
    im_square <= im_square_sum[SQUARE-1:0];
    stage2_index <= stage1_index;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_discard <= stage1_discard;
  end

  // STAGE 3: SUM, OFFSET AND CLIP
  logic [2*DW-1:0] magnitude;
  logic [2*DW-1:0] shifted;
  logic            clipped;

  assign magnitude = {1'b0, re_square} + {1'b0, im_square};
  assign shifted = magnitude >> offset;
  assign clipped = |shifted[2*DW-1:16];

  always_ff @(posedge gclk) begin
    p_power <= clipped ? 16'hFFFF : shifted[15:0];
    p_index <= stage2_index;
    p_first <= stage2_first;
    p_last <= stage2_last;
    p_discard <= stage2_discard;
  end

  // VALID PIPELINE
  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      p_valid <= 1'b0;
    end else begin
      stage1_valid <= y_valid;
      stage2_valid <= stage1_valid;
      p_valid <= stage2_valid;
    end
  end

endmodule
