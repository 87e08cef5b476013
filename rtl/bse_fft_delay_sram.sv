// Sample delay line in one-read one-write macros, advancing only on valid.
module bse_fft_delay_sram #(
  parameter int WORD_BITS = 9,   // log2 of the words in the line, two samples a word
  parameter int ROW_BITS  = 7,   // log2 of the rows of one macro
  parameter int MACROS    = 4,
  parameter int PREFETCH  = 3    // words read ahead, at most 4 (three cover full rate)
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        step,         // a sample is taken from head and one is pushed
  input  logic [31:0] push_data,
  output logic [31:0] head,         // sample pushed exactly 2**(WORD_BITS+1) steps ago
  output logic        underflow
);

  localparam int SLOT_BITS = 2;

  logic line_clk;

  // write side
  logic        push_valid;
  logic [31:0] push_word;
  logic        push_odd;
  logic [WORD_BITS-1:0] write_word;
  logic [63:0]          write_data [MACROS];
  logic [ROW_BITS-1:0]  write_row [MACROS];
  logic [MACROS-1:0]    write_enable;

  // read side
  logic                 issue;
  logic [WORD_BITS-1:0] read_word;
  logic [ROW_BITS-1:0]  read_row [MACROS];
  logic [MACROS-1:0]    read_enable;
  logic [63:0]          macro_data [MACROS];
  logic [63:0]          read_data [MACROS];
  logic                 issued;
  logic                 fetched;
  logic                 returned;
  logic [WORD_BITS-1:0] issued_word;
  logic [WORD_BITS-1:0] fetched_word;
  logic [WORD_BITS-1:0] returned_word;
  logic [63:0]          returned_data;

  // prefetch buffer
  logic [63:0]          slot [PREFETCH];
  logic [SLOT_BITS-1:0] fill_slot;
  logic [SLOT_BITS-1:0] take_slot;
  logic [SLOT_BITS:0]   filled;
  logic [SLOT_BITS:0]   reserved;
  logic                 take_high;
  logic                 release_word;

  // CLOCK GATE
  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (step | push_valid | (|write_enable) | issue | issued | fetched | returned),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (line_clk)
  );

  // PUSH REGISTER
  always_ff @(posedge line_clk) begin
    if (reset) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= step;
    end
  end

  always_ff @(posedge line_clk) begin
    push_word <= push_data;
  end

  // WRITE PIN BANKS
  always_ff @(posedge line_clk) begin
    if (reset) begin
      push_odd <= 1'b0;
      write_word <= '0;
    end else if (push_valid) begin
      push_odd <= !push_odd;
      if (push_odd) begin
        write_word <= write_word + 1'b1;
      end
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_write
    logic target;

    assign target = (write_word >> ROW_BITS) == m;

    always_ff @(posedge line_clk) begin
      if (reset) begin
        write_enable[m] <= 1'b0;
      end else begin
        write_enable[m] <= push_valid & push_odd & target;
      end
    end

    always_ff @(posedge line_clk) begin
      if (push_valid && target && !push_odd) begin
        write_data[m][31:0] <= push_word;
      end
      if (push_valid && target && push_odd) begin
        write_data[m][63:32] <= push_word;
        write_row[m] <= ROW_BITS'(write_word);
      end
    end
  end

  // READ ISSUE
  // Reads run ahead of the steps by up to PREFETCH words, so that a sample
  // is in the buffer whatever the spacing of the steps.
  assign issue = reserved < (SLOT_BITS+1)'(PREFETCH);

  always_ff @(posedge line_clk) begin
    if (reset) begin
      read_word <= WORD_BITS'(PREFETCH);
    end else if (issue) begin
      read_word <= read_word + 1'b1;
    end
  end

  for (genvar m = 0; m < MACROS; m++) begin : g_read
    always_ff @(posedge line_clk) begin
      if (reset) begin
        read_enable[m] <= 1'b0;
      end else begin
        read_enable[m] <= issue && ((read_word >> ROW_BITS) == m);
      end
    end

    always_ff @(posedge line_clk) begin
      if (issue) begin
        read_row[m] <= ROW_BITS'(read_word);
      end
    end

    // Macro output straight into the read register.
    always_ff @(posedge line_clk) begin
      read_data[m] <= macro_data[m];
    end
  end

  always_ff @(posedge line_clk) begin
    if (reset) begin
      issued <= 1'b0;
      fetched <= 1'b0;
      returned <= 1'b0;
    end else begin
      issued <= issue;
      fetched <= issued;
      returned <= fetched;
    end
  end

  always_ff @(posedge line_clk) begin
    issued_word <= read_word;
    fetched_word <= issued_word;
    returned_word <= fetched_word;
  end

  // MACROS
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    if (ROW_BITS == 7) begin : g_rf128
      bse_sram_rf128x64 u_sram (
        .clk           (line_clk),
        .read_enable   (read_enable[m]),
        .read_address  (read_row[m]),
        .read_data     (macro_data[m]),
        .write_enable  (write_enable[m]),
        .write_address (write_row[m]),
        .write_data    (write_data[m])
      );
    end else begin : g_rf64
      bse_sram_rf64x64 u_sram (
        .clk           (line_clk),
        .read_enable   (read_enable[m]),
        .read_address  (read_row[m]),
        .read_data     (macro_data[m]),
        .write_enable  (write_enable[m]),
        .write_address (write_row[m]),
        .write_data    (write_data[m])
      );
    end
  end

  // PREFETCH BUFFER
  // Reset starts the buffer full of stale words 0 to PREFETCH-1, so the
  // first steps after reset need no read. Their data belongs to no frame.
  if (MACROS == 1) begin : g_one
    assign returned_data = read_data[0];
  end else begin : g_many
    assign returned_data = read_data[returned_word[WORD_BITS-1:ROW_BITS]];
  end

  assign release_word = step & take_high;
  assign underflow = step & (filled == '0);

  always_ff @(posedge line_clk) begin
    if (reset) begin
      fill_slot <= '0;
      take_slot <= '0;
      take_high <= 1'b1;
      filled <= (SLOT_BITS+1)'(PREFETCH);
      reserved <= (SLOT_BITS+1)'(PREFETCH);
    end else begin
      if (returned) begin
        fill_slot <= (fill_slot == SLOT_BITS'(PREFETCH - 1)) ? '0 : fill_slot + 1'b1;
      end
      if (step) begin
        take_high <= !take_high;
      end
      if (release_word) begin
        take_slot <= (take_slot == SLOT_BITS'(PREFETCH - 1)) ? '0 : take_slot + 1'b1;
      end
      filled <= filled + returned - release_word;
      reserved <= reserved + issue - release_word;
    end
  end

  always_ff @(posedge line_clk) begin
    if (returned) begin
      slot[fill_slot] <= returned_data;
    end
    if (step) begin
      head <= take_high ? slot[take_slot][63:32] : slot[take_slot][31:0];
    end
  end

endmodule
