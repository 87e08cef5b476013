// Frame averager over four SRAM banks and writer of the averaged spectrum.
module bse_average (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,
  input  logic         test_enable,
  input  logic [3:0]   average_shift,   // 0 to 8

  input  logic         p_valid,
  input  logic [15:0]  p_power,
  input  logic [10:0]  p_index,
  input  logic         p_first,
  input  logic         p_last,
  input  logic         p_discard,

  output logic         spec_we,
  output logic [7:0]   spec_addr,
  output logic [127:0] spec_wdata,
  output logic         spec_done,
  output logic [1:0]   bin_clipped      // last-frame result above 0xFFFF, even and odd bin of a pair
);

  logic       read_valid;
  logic       select_valid;
  logic       add_valid;
  logic       write_valid;
  logic       output_valid;
  logic       gclk;

  // CLOCK GATE
  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (p_valid | read_valid | select_valid | add_valid | write_valid | output_valid | spec_done | abort),
    .reset       (rst),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // CONFIGURATION COPY
  logic [3:0] shift;

  always_ff @(posedge clk) begin
    shift <= average_shift;
  end

  // PAIR CAPTURE
  // Output samples 2m and 2m+1 carry bins b and b+1024 of word b = bitrev10(m).
  // The pair enters the accumulate only when its odd sample arrives.
  logic [15:0] even_power;
  logic        pair_take;
  logic [15:0] read_low;
  logic [15:0] read_high;
  logic [9:0]  read_pair;
  logic        read_first;
  logic        read_last;

  assign pair_take = p_valid & p_index[0] & ~p_discard;

  always_ff @(posedge gclk) begin
    if (p_valid && !p_index[0]) begin
      even_power <= p_power;
    end
  end

  always_ff @(posedge gclk) begin
    read_low <= even_power;
    read_high <= p_power;
    read_pair <= p_index[10:1];
    read_first <= p_first;
    read_last <= p_last;
  end

  // READ SLOT
  logic [1:0] read_bank;
  logic [7:0] read_row;
  logic [3:0] read_strobe;
  logic [3:0] select;
  logic [15:0] select_low;
  logic [15:0] select_high;
  logic [9:0]  select_pair;
  logic        select_last;

  assign read_bank = {read_pair[0], read_pair[1]};
  assign read_row = {<<{read_pair[9:2]}};

  // A first frame starts its sums from zero and skips the read.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_strobe[bank] = read_valid && !read_first && (read_bank == bank[1:0]);
    end
  end

  always_ff @(posedge gclk) begin
    select <= read_strobe;
    select_low <= read_low;
    select_high <= read_high;
    select_pair <= read_pair;
    select_last <= read_last;
  end

  // READ REGISTERS
  // Each bank output is registered on its own, cleared unless that bank was
  // read, so that the accumulate only ORs the four and needs no selection.
  logic [63:0] bank_read_data [4];
  logic [47:0] held_word [4];
  logic [15:0] add_low;
  logic [15:0] add_high;
  logic [9:0]  add_pair;
  logic        add_last;

  always_ff @(posedge gclk) begin
    for (int bank = 0; bank < 4; bank++) begin
      held_word[bank] <= bank_read_data[bank][47:0] & {48{select[bank]}};
    end
    add_low <= select_low;
    add_high <= select_high;
    add_pair <= select_pair;
    add_last <= select_last;
  end

  // ACCUMULATE
  // Both sums and their saturation fit in this one cycle, which keeps margin
  // for a third operand (the rounding half step of the last frame). The upper
  // byte of each sum is selected by the carry of the low 16 bits, and an
  // overflow forces all ones.
  logic [47:0] memory_word;
  logic [16:0] low_partial;
  logic [16:0] high_partial;
  logic [7:0]  low_upper_next;
  logic [7:0]  high_upper_next;
  logic        low_saturate;
  logic        high_saturate;
  logic [23:0] low_sum;
  logic [23:0] high_sum;
  logic [23:0] write_low;
  logic [23:0] write_high;
  logic [9:0]  write_pair;
  logic        write_last;

  assign memory_word = held_word[0] | held_word[1] | held_word[2] | held_word[3];

  assign low_partial = {1'b0, memory_word[15:0]} + {1'b0, add_low};
  assign low_upper_next = memory_word[23:16] + 8'd1;
  assign low_saturate = low_partial[16] && (&memory_word[23:16]);
  assign low_sum[15:0] = low_partial[15:0] | {16{low_saturate}};
  assign low_sum[23:16] = (low_partial[16] ? low_upper_next : memory_word[23:16]) | {8{low_saturate}};

  assign high_partial = {1'b0, memory_word[39:24]} + {1'b0, add_high};
  assign high_upper_next = memory_word[47:40] + 8'd1;
  assign high_saturate = high_partial[16] && (&memory_word[47:40]);
  assign high_sum[15:0] = high_partial[15:0] | {16{high_saturate}};
  assign high_sum[23:16] = (high_partial[16] ? high_upper_next : memory_word[47:40]) | {8{high_saturate}};

  always_ff @(posedge gclk) begin
    write_low <= low_sum;
    write_high <= high_sum;
    write_pair <= add_pair;
    write_last <= add_last;
  end

  // WRITE SLOT
  // The write-back lands three clocks after the read. The same bank is read
  // again at least eight samples later, so the single port never sees a read
  // and a write in one clock, with or without gaps in valid.
  logic [1:0] write_bank;
  logic [7:0] write_row;
  logic [3:0] write_strobe;

  assign write_bank = {write_pair[0], write_pair[1]};
  assign write_row = {<<{write_pair[9:2]}};

  // A last frame does not write its sums back.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_strobe[bank] = write_valid && !write_last && (write_bank == bank[1:0]);
    end
  end

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bse_sram_256x64 u_bank (
      .clk        (gclk),
      .enable     (read_strobe[bank] | write_strobe[bank]),
      .write      (write_strobe[bank]),
      .address    (read_strobe[bank] ? read_row : write_row),
      .write_data ({16'b0, write_high, write_low}),
      .read_data  (bank_read_data[bank])
    );
  end

  // LAST-FRAME SHIFT AND CLIP
  logic [23:0] low_shifted;
  logic [23:0] high_shifted;
  logic        low_clipped;
  logic        high_clipped;
  logic [15:0] low_result;
  logic [15:0] high_result;
  logic        spectrum_take;

  assign low_shifted = write_low >> shift;
  assign high_shifted = write_high >> shift;
  assign low_clipped = |low_shifted[23:16];
  assign high_clipped = |high_shifted[23:16];
  assign low_result = low_clipped ? 16'hFFFF : low_shifted[15:0];
  assign high_result = high_clipped ? 16'hFFFF : high_shifted[15:0];
  assign spectrum_take = write_valid & write_last;

  always_ff @(posedge gclk) begin
    bin_clipped <= {high_clipped, low_clipped} & {2{spectrum_take}};
  end

  // SPECTRUM WRITER
  // Output samples 8m to 8m+7 form word bitrev8(m), sample i in lane
  // bitrev3(i % 8), so the even bin of pair q goes to lane bitrev2(q) and the
  // odd bin to the lane four above. The word is collected in the write data
  // register itself and written with the fourth pair.
  logic [1:0] low_lane;
  logic       spec_final;

  assign low_lane = {write_pair[0], write_pair[1]};

  always_ff @(posedge gclk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (spectrum_take && (low_lane == lane[1:0])) begin
        spec_wdata[16*lane +: 16] <= low_result;
        spec_wdata[16*lane+64 +: 16] <= high_result;
      end
    end
    spec_addr <= write_row;
    spec_final <= (write_pair == 10'd1023);
  end

  // VALID PIPELINE
  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      add_valid <= 1'b0;
      write_valid <= 1'b0;
      output_valid <= 1'b0;
      spec_we <= 1'b0;
      spec_done <= 1'b0;
    end else begin
      read_valid <= pair_take;
      select_valid <= read_valid;
      add_valid <= select_valid;
      write_valid <= add_valid;
      output_valid <= write_valid;
      spec_we <= spectrum_take && (write_pair[1:0] == 2'd3);
      spec_done <= spec_we && spec_final;
    end
  end

endmodule
