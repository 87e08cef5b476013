// Reset synchronizer: asynchronous assertion, synchronous release, retimed.
module bse_reset_sync (
  input  logic clk,
  input  logic rst_n,   // raw reset pin, active low
  output logic reset    // active high, asserted and released on clk edges
);

  logic stage1;
  logic stage2;
  logic retime1;
  logic retime2;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Two plain flip-flops make the assertion synchronous as well, so that no
  // logic or clock-gate enable sees the asynchronous edge of the synchronizer.
  always_ff @(posedge clk) begin
    retime1 <= ~stage2;
    retime2 <= retime1;
  end

  assign reset = retime2;

endmodule
