// Single-path delay feedback stage whose delay line is held in flip-flops.
module bse_fft_stage_flop #(
  parameter int DATA_WIDTH = 16,
  parameter int STAGE      = 6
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
  output logic                         out_saturated
);

  localparam int DELAY = 1 << (11 - STAGE);

  logic stage_clk;
  logic delay_clk;
  logic phase;
  logic [10:0] next_index;
  logic next_clean;
  logic primed;
  logic signed [DATA_WIDTH-1:0] head_re;
  logic signed [DATA_WIDTH-1:0] head_im;
  logic signed [DATA_WIDTH-1:0] sum_re;
  logic signed [DATA_WIDTH-1:0] sum_im;
  logic signed [DATA_WIDTH-1:0] diff_re;
  logic signed [DATA_WIDTH-1:0] diff_im;
  logic clipped;
  logic signed [DATA_WIDTH-1:0] delay_re [DELAY];
  logic signed [DATA_WIDTH-1:0] delay_im [DELAY];

  // CLOCK GATES
  bse_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (in_valid | out_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  bse_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (delay_clk)
  );

  // BUTTERFLY
  assign phase = in_index[11-STAGE];
  assign head_re = delay_re[DELAY-1];
  assign head_im = delay_im[DELAY-1];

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
  always_ff @(posedge delay_clk) begin
    delay_re[0] <= phase ? diff_re : in_re;
    delay_im[0] <= phase ? diff_im : in_im;
    for (int i = 1; i < DELAY; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // STALE DATA TRACKING
  // The first output of a clean frame is its position 0. Until then the
  // stage gives out delay-line contents from before reset or abort.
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
