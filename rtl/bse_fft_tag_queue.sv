// Frame tags held from the first sample of a frame in to its first bin out.
module bse_fft_tag_queue (
  input  logic clk,
  input  logic reset,
  input  logic push,          // sample 0 of a frame enters
  input  logic push_first,
  input  logic push_last,
  input  logic push_discard,
  input  logic frame_out,     // bin 0 of a frame leaves in the next clock
  output logic out_first,
  output logic out_last,
  output logic out_discard
);

  logic [2:0] entry [2];      // {first, last, discard}
  logic [1:0] count;
  logic pop;

  // A frame in flight has its own entry only once the frame behind it has
  // entered, so a single entry at frame_out belongs to the frame entering
  // now, and the frame leaving is stale delay-line data.
  assign pop = frame_out && (count == 2'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + (push && (count != 2'd2 || pop)) - pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      entry[0] <= entry[1];
    end
    if (push && count == 2'd0) begin
      entry[0] <= {push_first, push_last, push_discard};
    end
    if (push && (count == 2'd1 || pop)) begin
      entry[1] <= {push_first, push_last, push_discard};
    end
  end

  // OUTPUT TAGS
  always_ff @(posedge clk) begin
    if (reset) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_discard <= 1'b1;
    end else if (frame_out) begin
      out_first <= pop & entry[0][2];
      out_last <= pop & entry[0][1];
      out_discard <= !pop | entry[0][0];
    end
  end

endmodule
