// Single-path delay feedback stage whose delay line is held in macros.
module bse_fft_stage_sram #(
  parameter int DATA_WIDTH = 16,
  parameter int STAGE      = 1,
  parameter int ROW_BITS   = 7,
  parameter int MACROS     = 4,
  parameter int PREFETCH   = 3
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,
  input  logic                         half,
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
  output logic                         out_saturated,
  output logic                         underflow
);

  localparam int DELAY = 1 << (11 - STAGE);
  localparam int PAD = 16 - DATA_WIDTH;

  logic stage_clk;
  logic phase;
  logic [10:0] next_index;
  logic next_clean;
  logic primed;
  logic [31:0] head;
  logic [31:0] push_data;
  logic signed [DATA_WIDTH-1:0] head_re;
  logic signed [DATA_WIDTH-1:0] head_im;
  logic signed [DATA_WIDTH-1:0] sum_re;
  logic signed [DATA_WIDTH-1:0] sum_im;
  logic signed [DATA_WIDTH-1:0] diff_re;
  logic signed [DATA_WIDTH-1:0] diff_im;
  logic signed [DATA_WIDTH-1:0] push_re;
  logic signed [DATA_WIDTH-1:0] push_im;
  logic clipped;

  // CLOCK GATE
  bse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid | out_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  // BUTTERFLY
  assign phase = in_index[11-STAGE];
  assign head_re = head[DATA_WIDTH-1:0];
  assign head_im = head[16+DATA_WIDTH-1:16];

  bse_fft_butterfly #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_butterfly (
    .a_re    (head_re),
    .a_im    (head_im),
    .b_re    (in_re),
    .b_im    (in_im),
    .half    (half),
    .sum_re  (sum_re),
    .sum_im  (sum_im),
    .diff_re (diff_re),
    .diff_im (diff_im),
    .clipped (clipped)
  );

  // DELAY LINE
  assign push_re = phase ? diff_re : in_re;
  assign push_im = phase ? diff_im : in_im;

  if (PAD > 0) begin : g_pad
    assign push_data = {{PAD{1'b0}}, push_im, {PAD{1'b0}}, push_re};
  end else begin : g_full
    assign push_data = {push_im, push_re};
  end

  bse_fft_delay_sram #(
    .WORD_BITS (10 - STAGE),
    .ROW_BITS  (ROW_BITS),
    .MACROS    (MACROS),
    .PREFETCH  (PREFETCH)
  ) u_line (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .step        (in_valid),
    .push_data   (push_data),
    .head        (head),
    .underflow   (underflow)
  );

  // STALE DATA TRACKING
  assign next_index = in_index - 11'(DELAY);
  assign next_clean = in_clean & (primed | (next_index == '0));

  always_ff @(posedge stage_clk) begin
    if (reset) begin
      primed <= 1'b0;
    end else if (in_valid && next_clean) begin
      primed <= 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge stage_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_saturated <= in_valid & next_clean & phase & clipped;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_clean <= next_clean;
    out_index <= next_index;
    out_re <= phase ? sum_re : head_re;
    out_im <= phase ? sum_im : head_im;
  end

endmodule
