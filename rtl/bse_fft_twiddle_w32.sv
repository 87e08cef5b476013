// Coefficients of the W32 multiplier, from constants.
module bse_fft_twiddle_w32 (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic [10:0]        in_index,        // position at the input of stage 9
  output logic signed [16:0] coefficient_re,  // for the same sample at the output of stage 9
  output logic signed [16:0] coefficient_im
);

  logic constant_clk;
  logic [10:0] position;
  logic [4:0] exponent;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic signed [16:0] plus_cosine;
  logic signed [16:0] plus_sine;
  logic signed [16:0] minus_cosine;
  logic signed [16:0] minus_sine;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (constant_clk)
  );

  // EXPONENT
  // e = t[1:0] * (t[4] + 2*t[3] + 4*t[2]) with t the position after stage 9
  assign position = in_index - 11'd4;
  assign exponent = position[1:0] * {position[2], position[3], position[4]};

  // OCTANT CONSTANTS
  // round(32768 * cos(2*pi*k/32)) for k = 0 to 8, sin taken as cos(8 - k)
  function automatic logic [15:0] octant(input logic [3:0] k);
    case (k)
      4'd0: octant = 16'd32768;
      4'd1: octant = 16'd32138;
      4'd2: octant = 16'd30274;
      4'd3: octant = 16'd27246;
      4'd4: octant = 16'd23170;
      4'd5: octant = 16'd18205;
      4'd6: octant = 16'd12540;
      4'd7: octant = 16'd6393;
      default: octant = 16'd0;
    endcase
  endfunction

  assign cosine = octant({1'b0, exponent[2:0]});
  assign sine = octant(4'd8 - {1'b0, exponent[2:0]});
  assign plus_cosine = {1'b0, cosine};
  assign plus_sine = {1'b0, sine};
  assign minus_cosine = -plus_cosine;
  assign minus_sine = -plus_sine;

  // COEFFICIENT
  always_ff @(posedge constant_clk) begin
    case (exponent[4:3])
      2'd0: begin
        coefficient_re <= plus_cosine;
        coefficient_im <= minus_sine;
      end
      2'd1: begin
        coefficient_re <= minus_sine;
        coefficient_im <= minus_cosine;
      end
      2'd2: begin
        coefficient_re <= minus_cosine;
        coefficient_im <= plus_sine;
      end
      default: begin
        coefficient_re <= plus_sine;
        coefficient_im <= plus_cosine;
      end
    endcase
  end

endmodule
