// Candidate record builder of the search: widths, roll-off and decimation.
module bse_search_record (
  input  logic         clk,
  input  logic         rst,
  input  logic         load,
  input  logic [7:0]   index,
  input  logic [23:0]  frequency,
  input  logic [1:0]   source,
  input  logic [15:0]  level,
  input  logic [7:0]   left3,
  input  logic [7:0]   left12,
  input  logic [7:0]   right3,
  input  logic [7:0]   right12,
  output logic         busy,
  output logic         write,       // one clock, entry word below
  output logic [7:0]   write_index,
  output logic [127:0] write_word
);

  typedef enum logic [1:0] {
    IDLE,
    PREPARE,
    DIVIDE,
    WRITE
  } state_t;

  state_t state;

  // CAPTURE
  logic [23:0] frequency_q;
  logic [1:0]  source_q;
  logic [15:0] level_q;
  logic [7:0]  left3_q;
  logic [7:0]  left12_q;
  logic [7:0]  right3_q;
  logic [7:0]  right12_q;

  always_ff @(posedge clk) begin
    if (load) begin
      write_index <= index;
      frequency_q <= frequency;
      source_q <= source;
      level_q <= level;
      left3_q <= left3;
      left12_q <= left12;
      right3_q <= right3;
      right12_q <= right12;
    end
  end

  // WIDTHS
  // Both distances are at least one, so the widths are 1 to 509 bins.
  logic [9:0] width3;
  logic [9:0] width12;
  logic [9:0] spread;
  logic       saturate;
  logic [3:0] decimation;

  always_ff @(posedge clk) begin
    if (state == PREPARE) begin
      width3 <= 10'(left3_q) + 10'(right3_q) - 10'd1;
      width12 <= 10'(left12_q) + 10'(right12_q) - 10'd1;
      spread <= (10'(left12_q) - 10'(left3_q)) + (10'(right12_q) - 10'(right3_q));
    end
  end

  assign saturate = spread >= width3;

  always_comb begin
    decimation = 4'd0;
    for (int d = 0; d <= 10; d++) begin
      if ((20'(width12) << d) <= 20'd1024) begin
        decimation = 4'(d);
      end
    end
  end

  // ROLL-OFF
  logic       divider_start;
  logic       divider_busy;
  logic       divider_done;
  logic [7:0] quotient;
  logic [7:0] rolloff;

  assign divider_start = state == DIVIDE & ~divider_busy & ~divider_done;

  bse_divider #(
    .WIDTH          (10),
    .QUOTIENT_WIDTH (8)
  ) u_divider (
    .clk         (clk),
    .rst         (rst),
    .start       (divider_start),
    .numerator   (saturate ? 10'd0 : spread),
    .denominator (width3),
    .busy        (divider_busy),
    .done        (divider_done),
    .quotient    (quotient)
  );

  always_ff @(posedge clk) begin
    if (divider_done) begin
      rolloff <= saturate ? 8'hFF : quotient;
    end
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (load) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= DIVIDE;
        end
        DIVIDE: begin
          if (divider_done) begin
            state <= WRITE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign busy = state != IDLE;
  assign write = state == WRITE;

  // ENTRY WORD
  assign write_word[31:0] = {6'd0, source_q, frequency_q};
  assign write_word[63:32] = {6'd0, width3, level_q};
  assign write_word[95:64] = {4'd0, decimation, rolloff, 6'd0, width12};
  assign write_word[127:96] = 32'd0;

endmodule
