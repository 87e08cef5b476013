// Sequential restoring divider for a proper fraction, one quotient bit a clock.
module bse_divider #(
  parameter int WIDTH          = 10,
  parameter int QUOTIENT_WIDTH = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      start,
  input  logic [WIDTH-1:0]          numerator,    // must be below denominator
  input  logic [WIDTH-1:0]          denominator,
  output logic                      busy,
  output logic                      done,         // one clock, quotient valid
  output logic [QUOTIENT_WIDTH-1:0] quotient      // floor(numerator * 2^QUOTIENT_WIDTH / denominator)
);

  localparam int COUNT_WIDTH = $clog2(QUOTIENT_WIDTH + 1);

  logic [WIDTH-1:0]       remainder;
  logic [WIDTH-1:0]       divisor;
  logic [COUNT_WIDTH-1:0] count;
  logic [WIDTH:0]         shifted;
  logic [WIDTH:0]         difference;
  logic                   fits;

  assign shifted = {remainder, 1'b0};
  assign difference = shifted - {1'b0, divisor};
  assign fits = ~difference[WIDTH];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= COUNT_WIDTH'(QUOTIENT_WIDTH);
      end else if (busy) begin
        count <= count - 1'b1;
        if (count == COUNT_WIDTH'(1)) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // STEP
  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= numerator;
      divisor <= denominator;
      quotient <= '0;
    end else if (busy) begin
      if (fits) begin
        remainder <= difference[WIDTH-1:0];
      end else begin
        remainder <= shifted[WIDTH-1:0];
      end
      quotient <= {quotient[QUOTIENT_WIDTH-2:0], fits};
    end
  end

endmodule
