module input_busy_property (
  input logic [1:0] state,
  input logic       stage1_valid,
  input logic       stage2_valid,
  input logic       stage3_valid,
  input logic       stage4_valid,
  input logic       stage5_valid,
  input logic       stage6_valid,
  input logic       stage7_valid,
  input logic       x_valid
);

  // The claim holds for the idle sequencer only. Checked for the running one
  // instead, it must fail.
`ifdef WHILE_RUNNING
  localparam logic [1:0] CHECKED_STATE = 2'd2;
`else
  localparam logic [1:0] CHECKED_STATE = 2'd0;
`endif

  // While the sequencer is idle the samples left in the pipeline form one
  // block that ends at its output, so a sample in stages 1 to 6 has another
  // ahead of it in stage 7 or at x.
  always_comb begin
    if (state == CHECKED_STATE && (stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid)) begin
      assert (stage7_valid | x_valid);
    end
  end

endmodule

bind bse_input input_busy_property u_busy (.*);
