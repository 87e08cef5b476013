module rotate8_gate_miter (
  input wire               clk,
  input wire               reset_next,
  input wire               test_enable_next,
  input wire               valid_next,
  input wire               clean_next,
  input wire [10:0]        index_next,
  input wire signed [13:0] re_next,
  input wire signed [13:0] im_next
);

  // CLOCK
  // The clock toggles in every step of the global clock, so that a step is
  // half a clock and the gate latch is seen open and closed.
  reg clk_last;

  initial clk_last = 1'b0;

  always @($global_clock) begin
    clk_last <= clk;
  end

  always @* begin
    assume (clk != clk_last);
  end

  // INPUT REGISTERS
  // Inputs change at rising edges only, as they do behind stage 8.
  reg               reset;
  reg               test_enable;
  reg               in_valid;
  reg               in_clean;
  reg [10:0]        in_index;
  reg signed [13:0] in_re;
  reg signed [13:0] in_im;

  always @(posedge clk) begin
    reset <= reset_next;
    test_enable <= test_enable_next;
    in_valid <= valid_next;
    in_clean <= clean_next;
    in_index <= index_next;
    in_re <= re_next;
    in_im <= im_next;
  end

  // ROTATORS
  wire               design_valid;
  wire               design_clean;
  wire [10:0]        design_index;
  wire signed [13:0] design_re;
  wire signed [13:0] design_im;
  wire               design_saturated;
  wire               mutant_valid;
  wire               mutant_clean;
  wire [10:0]        mutant_index;
  wire signed [13:0] mutant_re;
  wire signed [13:0] mutant_im;
  wire               mutant_saturated;

  bse_fft_rotate_w8 u_design (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .in_valid      (in_valid),
    .in_clean      (in_clean),
    .in_index      (in_index),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_valid     (design_valid),
    .out_clean     (design_clean),
    .out_index     (design_index),
    .out_re        (design_re),
    .out_im        (design_im),
    .out_saturated (design_saturated)
  );

  bse_fft_rotate_w8_mutant u_mutant (
    .clk           (clk),
    .reset         (reset),
    .test_enable   (test_enable),
    .in_valid      (in_valid),
    .in_clean      (in_clean),
    .in_index      (in_index),
    .in_re         (in_re),
    .in_im         (in_im),
    .out_valid     (mutant_valid),
    .out_clean     (mutant_clean),
    .out_index     (mutant_index),
    .out_re        (mutant_re),
    .out_im        (mutant_im),
    .out_saturated (mutant_saturated)
  );

  // PROPERTIES
  // Checked in every step, so also between edges.
  always @* begin
    assert (mutant_valid == design_valid);
    assert (mutant_saturated == design_saturated);
`ifdef EVERY_CLOCK
    assert (mutant_clean == design_clean);
    assert (mutant_index == design_index);
    assert (mutant_re == design_re);
    assert (mutant_im == design_im);
`else
    if (design_valid) begin
      assert (mutant_clean == design_clean);
      assert (mutant_index == design_index);
      assert (mutant_re == design_re);
      assert (mutant_im == design_im);
    end
`endif
  end

endmodule
