// Four-state reset check of the top level: control outputs must be known after reset.
`timescale 1ns/1ps

module xprop_tb;

  localparam int WATCH_CLOCKS = 400;      // clk clocks watched after both resets end

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;

  logic        fe0_valid;
  logic [11:0] fe0_i;
  logic [11:0] fe0_q;
  logic        fe1_valid;
  logic [11:0] fe1_i;
  logic [11:0] fe1_q;
  logic        ch_valid;
  logic [15:0] ch_i;
  logic [15:0] ch_q;
  logic        ch_tune_valid;
  logic [23:0] ch_tune_freq;
  logic [3:0]  ch_tune_decim;
  logic        ch_tune_ready;
  logic        reg_req = 1'b0;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [16:0] scan_out;

  bit          unknown_inputs;
  bit          watching = 1'b0;
  int          clk_samples = 0;
  int          reg_samples = 0;
  int          bad_samples = 0;
  int          acks = 0;

  bse dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .fe0_valid     (fe0_valid),
    .fe0_i         (fe0_i),
    .fe0_q         (fe0_q),
    .fe1_valid     (fe1_valid),
    .fe1_i         (fe1_i),
    .fe1_q         (fe1_q),
    .ch_valid      (ch_valid),
    .ch_i          (ch_i),
    .ch_q          (ch_q),
    .ch_tune_valid (ch_tune_valid),
    .ch_tune_freq  (ch_tune_freq),
    .ch_tune_decim (ch_tune_decim),
    .ch_tune_ready (ch_tune_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (unknown_inputs ? 17'bx : 17'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  // reg_clk runs at a quarter of clk with an odd phase, as an unrelated clock would.
  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // STREAM INPUTS
  // Valids toggle at random. Payloads are unknown in the second run, which is
  // legal because an idle engine takes no stream.
  always @(negedge clk) begin
    fe0_valid <= $urandom % 2;
    fe1_valid <= $urandom % 2;
    ch_valid <= $urandom % 4 == 0;
    if (unknown_inputs) begin
      fe0_i <= 'x;
      fe0_q <= 'x;
      fe1_i <= 'x;
      fe1_q <= 'x;
      ch_i <= 'x;
      ch_q <= 'x;
    end else begin
      fe0_i <= $urandom;
      fe0_q <= $urandom;
      fe1_i <= $urandom;
      fe1_q <= $urandom;
      ch_i <= $urandom;
      ch_q <= $urandom;
    end
  end

  // Ready stays low in the first run, so that it cannot clear an unknown
  // request. It means nothing while no request is pending, so the second run
  // leaves it unknown then.
  always @(negedge clk) begin
    if (unknown_inputs && ch_tune_valid !== 1'b1) begin
      ch_tune_ready <= 1'bx;
    end else begin
      ch_tune_ready <= 1'b0;
    end
  end

  // REGISTER ACCESSES
  // The request fields are unknown between accesses in the second run.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 64);
    if (reg_ack === 1'b1) begin
      acks++;
    end
    reg_req <= 1'b0;
    if (unknown_inputs) begin
      reg_we <= 1'bx;
      reg_addr <= 'x;
      reg_wdata <= 'x;
    end
  endtask

  // SAMPLING
  always @(negedge clk) begin
    if (watching) begin
      clk_samples++;
      if ((^ch_tune_valid) === 1'bx) begin
        bad_samples++;
        if (bad_samples <= 10) begin
          $display("XPROP unknown ch_tune_valid=%b at %0.3f ns", ch_tune_valid, $realtime);
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    if (watching) begin
      reg_samples++;
      if ((^{reg_ack, reg_irq}) === 1'bx) begin
        bad_samples++;
        if (bad_samples <= 10) begin
          $display("XPROP unknown reg_ack=%b reg_irq=%b at %0.3f ns", reg_ack, reg_irq, $realtime);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    unknown_inputs = $test$plusargs("unknown");
    reg_we = unknown_inputs ? 1'bx : 1'b0;
    reg_addr = unknown_inputs ? 'x : 16'd0;
    reg_wdata = unknown_inputs ? 'x : 32'd0;

    // Both resets held over 40 clk and 10 reg_clk clocks, released apart
    #40.2;
    rst_n = 1'b1;
    #3.1;
    reg_rst_n = 1'b1;
    watching = 1'b1;

    fork
      begin
        repeat (20) @(negedge reg_clk);
        access(1'b0, 16'h0000, 32'd0);            // ID
        access(1'b1, 16'h0004, 32'h0000000f);     // IRQ_ENABLE
        access(1'b0, 16'h0003, 32'd0);            // IRQ_STATUS
        access(1'b1, 16'h0003, 32'h0000000f);     // IRQ_STATUS, clear
        access(1'b0, 16'h0002, 32'd0);            // STATUS
      end
      repeat (WATCH_CLOCKS) @(posedge clk);
    join

    watching = 1'b0;
    $display("XPROP %s inputs=%s unknown=%0d clk_samples=%0d reg_clk_samples=%0d acks=%0d",
             (bad_samples == 0 && acks == 5) ? "PASS" : "FAIL",
             unknown_inputs ? "unknown" : "defined", bad_samples, clk_samples, reg_samples, acks);
    $finish;
  end

endmodule
