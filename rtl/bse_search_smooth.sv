// Smoothing datapath of the search, eight lanes of running sum and scaling.
module bse_search_smooth (
  input  logic         clk,
  input  logic         active,      // smoothing pass under way
  input  logic [9:0]   pass_clock,  // clock count within the pass
  input  logic [2:0]   smooth,      // h, 1 to 4 while active
  input  logic [127:0] read_word,   // registered macro output
  output logic         load_wdata,  // result word valid below, one clock ahead of its write
  output logic [127:0] wdata
);

  localparam int LANES = 8;

  // ENTRY SCHEDULE
  // Entry e is read at pass clock 2e and enters the sum at 2e+3. Entries 0 to h-1
  // are words 256-h to 255, entries h to 255+h are words 0 to 255, and entries
  // 256+h to 255+2h are the saved copies of words 0 to h-1.
  logic [9:0] entry;
  logic       sum_slot;
  logic [9:0] h_wide;
  logic       from_early;
  logic       from_copy;
  logic       save_copy;
  logic       drop_oldest;
  logic [1:0] copy_read_index;
  logic [1:0] copy_write_index;

  assign h_wide = {7'd0, smooth};
  assign entry = (pass_clock - 10'd3) >> 1;
  assign sum_slot = active & pass_clock[0] & (pass_clock >= 10'd3) & (entry < 10'd256 + 2 * h_wide);
  assign from_early = entry < h_wide;
  assign from_copy = entry >= 10'd256 + h_wide;
  assign save_copy = (entry >= h_wide) & (entry < 2 * h_wide);
  assign drop_oldest = entry > 2 * h_wide;
  assign copy_read_index = 2'(entry - 10'd256 - h_wide);
  assign copy_write_index = 2'(entry - h_wide);

  // INPUT SELECT
  logic [127:0] copies [0:3];
  logic [127:0] rotated_up;
  logic [127:0] rotated_down;
  logic [127:0] entry_word;

  assign rotated_up = {read_word[111:0], read_word[127:112]};
  assign rotated_down = {read_word[15:0], read_word[127:16]};

  always_comb begin
    if (from_copy) begin
      entry_word = copies[copy_read_index];
    end else if (from_early) begin
      entry_word = rotated_up;
    end else begin
      entry_word = read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_slot & save_copy) begin
      copies[copy_write_index] <= rotated_down;
    end
  end

  // WINDOW
  logic [127:0] window [0:8];
  logic [127:0] oldest;

  assign oldest = window[{smooth[2:0], 1'b0}];

  always_ff @(posedge clk) begin
    if (sum_slot) begin
      window[0] <= entry_word;
      for (int i = 1; i < 9; i++) begin
        window[i] <= window[i-1];
      end
    end
  end

  // RUNNING SUMS AND SCALING
  // The scale factor K[h] is built from three shift-and-add steps:
  // 5*17*257, 3*17*257, 2*(9*513+64) and 2*(7*65*8+1).
  logic [2:0] sa;
  logic       subtract_x;
  logic [3:0] sb;
  logic [3:0] sc;
  logic [1:0] final_select;

  always_comb begin
    case (smooth)
      3'd1: begin
        sa = 3'd2;
        subtract_x = 1'b0;
        sb = 4'd4;
      end
      3'd2: begin
        sa = 3'd1;
        subtract_x = 1'b0;
        sb = 4'd4;
      end
      3'd3: begin
        sa = 3'd3;
        subtract_x = 1'b0;
        sb = 4'd9;
      end
      default: begin
        sa = 3'd3;
        subtract_x = 1'b1;
        sb = 4'd6;
      end
    endcase
  end

  always_comb begin
    case (smooth)
      3'd3: begin
        sc = 4'd0;
        final_select = 2'd1;
      end
      3'd4: begin
        sc = 4'd3;
        final_select = 2'd2;
      end
      default: begin
        sc = 4'd8;
        final_select = 2'd0;
      end
    endcase
  end

  logic [127:0] packed_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [19:0] sum;
    logic [19:0] sum_next;
    logic [19:0] x_delayed;
    logic [23:0] stage_a;
    logic [32:0] stage_b;
    logic [34:0] stage_c;
    logic [34:0] addend;
    logic [19:0] scaled;
    logic [15:0] result;

    // running sum over the window, restarted at entry 0
    assign sum_next = (entry == 10'd0 ? 20'd0 : sum)
                    + 20'(entry_word[16*lane +: 16])
                    - (drop_oldest ? 20'(oldest[16*lane +: 16]) : 20'd0);

    always_ff @(posedge clk) begin
      if (sum_slot) begin
        sum <= sum_next;
      end
    end

    // the sum holds for two clocks, so stage a reads it directly
    always_ff @(posedge clk) begin
      if (subtract_x) begin
        stage_a <= (24'(sum) << sa) - 24'(sum);
      end else begin
        stage_a <= (24'(sum) << sa) + 24'(sum);
      end
      stage_b <= 33'(stage_a) + (33'(stage_a) << sb);
      x_delayed <= sum;
    end

    always_comb begin
      case (final_select)
        2'd1: addend = 35'(x_delayed) << 6;
        2'd2: addend = 35'(x_delayed);
        default: addend = 35'(stage_b);
      endcase
    end

    assign stage_c = (35'(stage_b) << sc) + addend;

    // K[3] and K[4] carry a factor of two, so they drop 15 bits instead of 16
    assign scaled = final_select == 2'd0 ? 20'(stage_c[34:16]) : stage_c[34:15];
    assign result = |scaled[19:16] ? 16'hFFFF : scaled[15:0];

    assign packed_result[16*lane +: 16] = result;
  end

  // RESULT
  // A result of entry e is ready at pass clock 2e+6 and written at 2e+7.
  assign load_wdata = active & ~pass_clock[0] & (pass_clock >= 10'd6 + 4 * h_wide);
  assign wdata = packed_result;

endmodule
