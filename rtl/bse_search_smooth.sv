// Smoothing datapath of the search, eight lanes of running sum and scaling.
module bse_search_smooth (
  input  logic         clk,
  input  logic         active,      // smoothing pass under way
  input  logic [9:0]   pass_clock,  // clock count within the pass
  input  logic [2:0]   smooth,      // h, 1 to 4 while active
  input  logic [127:0] read_word,   // registered macro output
  output logic         load_wdata,  // wdata holds a result, loaded with its write command
  output logic [127:0] wdata
);

  localparam int LANES = 8;

  // ENTRY SCHEDULE
  // Entry e is read at pass clock 2e and enters the sum at 2e+3. Entries 0 to h-1
  // are words 256-h to 255, entries h to 255+h are words 0 to 255, and entries
  // 256+h to 255+2h are the saved copies of words 0 to h-1. The controls are
  // decoded a clock ahead and registered in every lane, so that neither the
  // pass counter nor h fans out across the 128-bit word.
  logic [9:0] h_wide;
  logic [9:0] next_clock;
  logic [9:0] next_entry;
  logic       next_slot;
  logic       next_restart;
  logic       next_early;
  logic       next_from_copy;
  logic       next_drop;
  logic [3:0] next_copy_read;   // one-hot copy to read
  logic [3:0] next_copy_write;  // one-hot copy to write, in a slot, unused from copy h on
  logic       next_load;

  assign h_wide = {7'd0, smooth};
  assign next_clock = pass_clock + 10'd1;
  assign next_entry = (next_clock - 10'd3) >> 1;
  assign next_slot = active & next_clock[0] & (next_clock >= 10'd3) & (next_entry < 10'd256 + 2 * h_wide);
  assign next_restart = next_entry == 10'd0;
  assign next_early = next_entry < h_wide;
  assign next_from_copy = next_entry >= 10'd256 + h_wide;
  assign next_drop = next_entry > 2 * h_wide;

  for (genvar i = 0; i < 4; i++) begin : g_copy
    assign next_copy_read[i] = next_entry == 10'd256 + h_wide + 10'(i);
    assign next_copy_write[i] = next_slot & (next_entry == h_wide + 10'(i));
  end

  // A result of entry e leaves the last stage at pass clock 2e+7, together
  // with its write command.
  assign next_load = active & next_clock[0] & (next_clock >= 10'd7 + 4 * h_wide);

  always_ff @(posedge clk) begin
    load_wdata <= next_load;
  end

  // SCALE FACTOR SELECT
  // The product is a sum of shifted copies of t, which is 5, 3, 9 or 7 times
  // the window sum, and of the sum itself: K[1] = 5 * 0x1111,
  // K[2] = 3 * 0x1111, K[3] = 2 * (9 * 513 + 64) and K[4] = 2 * (7 * 520 + 1).
  // K[3] and K[4] carry a factor of two, so they drop 15 bits instead of 16.
  logic [3:0] next_oldest;      // one-hot, window entry 2h
  logic [2:0] next_shift;       // one-hot, t = sum << 1, 2 or 3 plus or minus sum
  logic       next_subtract;
  logic       next_wide;        // h = 1 or 2, terms of 0x1111, 16 bits dropped
  logic       next_nine;        // h = 3

  always_comb begin
    case (smooth)
      3'd1:    next_oldest = 4'b0001;
      3'd2:    next_oldest = 4'b0010;
      3'd3:    next_oldest = 4'b0100;
      default: next_oldest = 4'b1000;
    endcase
  end

  assign next_shift = {next_oldest[2] | next_oldest[3], next_oldest[0], next_oldest[1]};
  assign next_subtract = next_oldest[3];
  assign next_wide = next_oldest[0] | next_oldest[1];
  assign next_nine = next_oldest[2];

  logic [127:0] packed_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int BELOW = (lane + LANES - 1) % LANES;
    localparam int ABOVE = (lane + 1) % LANES;

    // LANE CONTROLS
    // The scale selects are loaded every clock. That is exact, because h
    // holds still while the engine runs. The block is kept, because synthesis
    // would otherwise merge the eight equal copies back into one.
    logic [3:0] oldest_select;
    logic [2:0] shift;
    logic       subtract;
    logic       wide;
    logic       nine;
    logic       slot;
    logic       restart;
    logic       early;
    logic       from_copy;
    logic       drop;
    logic [3:0] copy_read;
    logic [3:0] copy_write;

    (* keep *)
    always_ff @(posedge clk) begin
      oldest_select <= next_oldest;
      shift <= next_shift;
      subtract <= next_subtract;
      wide <= next_wide;
      nine <= next_nine;
      slot <= next_slot;
      restart <= next_restart;
      early <= next_early;
      from_copy <= next_from_copy;
      drop <= next_drop;
      copy_read <= next_copy_read;
      copy_write <= next_copy_write;
    end

    // INPUT SELECT
    // Words 256-h to 255 come from the lane below, the saved copies of words
    // 0 to h-1 from the lane above.
    logic [15:0] copies [0:3];
    logic [15:0] copy_value;
    logic [15:0] entry_value;

    always_comb begin
      copy_value = 16'd0;
      for (int i = 0; i < 4; i++) begin
        copy_value = copy_value | (copy_read[i] ? copies[i] : 16'd0);
      end
    end

    always_comb begin
      if (from_copy) begin
        entry_value = copy_value;
      end else if (early) begin
        entry_value = read_word[16*BELOW +: 16];
      end else begin
        entry_value = read_word[16*lane +: 16];
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (copy_write[i]) begin
          copies[i] <= read_word[16*ABOVE +: 16];
        end
      end
    end

    // WINDOW
    logic [15:0] window [0:8];
    logic [15:0] oldest;

    always_comb begin
      oldest = 16'd0;
      for (int i = 0; i < 4; i++) begin
        oldest = oldest | (oldest_select[i] ? window[2*i+2] : 16'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (slot) begin
        window[0] <= entry_value;
        for (int i = 1; i < 9; i++) begin
          window[i] <= window[i-1];
        end
      end
    end

    // RUNNING SUM
    logic [19:0] sum;

    always_ff @(posedge clk) begin
      if (slot) begin
        sum <= (restart ? 20'd0 : sum) + 20'(entry_value) - (drop ? 20'(oldest) : 20'd0);
      end
    end

    // STAGE 1: FIRST FACTOR
    logic [23:0] sum_shifted;
    logic [23:0] times;

    always_comb begin
      sum_shifted = 24'd0;
      for (int i = 0; i < 3; i++) begin
        sum_shifted = sum_shifted | (shift[i] ? 24'(sum) << (i + 1) : 24'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (subtract) begin
        times <= sum_shifted - 24'(sum);
      end else begin
        times <= sum_shifted + 24'(sum);
      end
    end

    // STAGE 2: CARRY-SAVE SUM OF THE SHIFTED TERMS
    // The sum holds for two clocks, so this stage still reads the value that
    // stage 1 used.
    logic [34:0] term [0:3];
    logic [34:0] first_sum;
    logic [34:0] first_carry;
    logic [34:0] product_sum;
    logic [34:0] product_carry;

    always_comb begin
      if (wide) begin
        term[0] = 35'(times) << 12;
        term[1] = 35'(times) << 8;
        term[2] = 35'(times) << 4;
        term[3] = 35'(times);
      end else if (nine) begin
        term[0] = 35'(times) << 9;
        term[1] = 35'(times);
        term[2] = 35'(sum) << 6;
        term[3] = 35'd0;
      end else begin
        term[0] = 35'(times) << 9;
        term[1] = 35'(times) << 3;
        term[2] = 35'(sum);
        term[3] = 35'd0;
      end
    end

    assign first_sum = term[0] ^ term[1] ^ term[2];
    assign first_carry = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;

    always_ff @(posedge clk) begin
      product_sum <= first_sum ^ first_carry ^ term[3];
      product_carry <= ((first_sum & first_carry) | (first_sum & term[3]) | (first_carry & term[3])) << 1;
    end

    // STAGE 3: LOW BITS AND BOTH UPPER SUMS
    // Bits 15 to 22 are kept with the carry into bit 23. The bits below 15
    // count only through that carry. Bits 23 to 34 are summed for either
    // carry, so that the last stage only selects.
    logic [23:0] low;
    logic [7:0]  low_bits;
    logic        low_carry;
    logic [11:0] upper;
    logic [11:0] upper_plus;

    assign low = {1'b0, product_sum[22:0]} + {1'b0, product_carry[22:0]};

    always_ff @(posedge clk) begin
      low_bits <= low[22:15];
      low_carry <= low[23];
      upper <= product_sum[34:23] + product_carry[34:23];
      upper_plus <= product_sum[34:23] + product_carry[34:23] + 12'd1;
    end

    // STAGE 4: SHIFT AND CLAMP
    // Only h = 4 can exceed 0xFFFF, by one.
    logic [19:0] product;       // bits 34 to 15
    logic [19:0] scaled;

    assign product = {low_carry ? upper_plus : upper, low_bits};
    assign scaled = wide ? (product >> 1) : product;

    assign packed_result[16*lane +: 16] = (|scaled[19:16]) ? 16'hFFFF : scaled[15:0];
  end

  assign wdata = packed_result;

endmodule
