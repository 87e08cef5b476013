`timescale 1ns/1ps

module fft_activity_tb;

  // REGISTER MAP
  localparam logic [15:0] CONTROL    = 16'h0001;
  localparam logic [15:0] STATUS     = 16'h0002;
  localparam logic [15:0] IRQ_STATUS = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE = 16'h0004;
  localparam logic [15:0] SPECTRUM   = 16'h3000;

  localparam int SWEEP_DONE = 0;

  // RUN SETTINGS
  int          cycles;                   // clk cycles counted in a random run
  int          reset_odds;               // a reset pin is low in one cycle in this many, 0 never after power-on
  bit          sweep;                    // one sweep of the tone case instead of random traffic
  string       case_dir;
  logic [63:0] seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 20000;
    if (!$value$plusargs("reset_odds=%d", reset_odds))
      reset_odds = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/tone";
    sweep = $test$plusargs("sweep");
    seed_random();
  end

  // CLOCKS
  // reg_clk is offset by a quarter of a clk period so that no edges of the
  // two clocks coincide.
  logic clk = 0;
  logic reg_clk = 0;

  always #0.5 clk = ~clk;

  initial begin
    #0.25;
    forever #2.0 reg_clk = ~reg_clk;
  end

  // DESIGN
  logic        rst_n = 0;
  logic        reg_rst_n = 0;
  logic        fe0_valid = 0;
  logic [11:0] fe0_i = 0;
  logic [11:0] fe0_q = 0;
  logic        fe1_valid = 0;
  logic [11:0] fe1_i = 0;
  logic [11:0] fe1_q = 0;
  logic        ch_valid = 0;
  logic [15:0] ch_i = 0;
  logic [15:0] ch_q = 0;
  logic        ch_tune_valid;
  logic [23:0] ch_tune_freq;
  logic [3:0]  ch_tune_decim;
  logic        ch_tune_ready = 0;
  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [15:0] reg_addr = 0;
  logic [31:0] reg_wdata = 0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [16:0] scan_in = 0;
  logic [16:0] scan_out;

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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RANDOM SOURCE
  // One xorshift generator for each clock domain, so that a run depends on
  // the seed alone and not on the simulator's own generator.
  logic [63:0] clk_random;
  logic [63:0] reg_random;

  function automatic logic [63:0] advance(input logic [63:0] state);
    logic [63:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 7);
    next = next ^ (next << 17);
    return next;
  endfunction

  task automatic seed_random();
    clk_random = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'h0000_0100_0000_01B3);
    reg_random = 64'hC2B2_AE3D_27D4_EB4F ^ (seed * 64'h0000_0001_0000_0193);
    repeat (8) begin
      clk_random = advance(clk_random);
      reg_random = advance(reg_random);
    end
  endtask

  function automatic bit reset_draw(input logic [63:0] value);
    if (reset_odds <= 0)
      return 1'b1;
    return (value % 64'(reset_odds)) != 0;
  endfunction

  // EDGE COUNTS
  longint clk_edges = 0;
  longint reg_edges = 0;

  always @(posedge clk)
    clk_edges++;

  always @(posedge reg_clk)
    reg_edges++;

  // POWER-ON RESET
  // Both pins are low for the first ten cycles of their own clock.
  localparam int POWER_ON_CYCLES = 10;

  bit clk_released = 0;
  bit reg_released = 0;

  always @(negedge clk)
    if (clk_edges >= POWER_ON_CYCLES)
      clk_released = 1;

  always @(negedge reg_clk)
    if (reg_edges >= POWER_ON_CYCLES)
      reg_released = 1;

  // RANDOM STIMULUS
  // Inputs change at the falling edge of their clock and hold for one cycle.
  always @(negedge clk) begin
    if (!sweep) begin
      logic [63:0] first;
      logic [63:0] second;
      clk_random = advance(clk_random);
      first = clk_random;
      clk_random = advance(clk_random);
      second = clk_random;
      fe0_valid = first[0];
      fe0_i = first[12:1];
      fe0_q = first[24:13];
      fe1_valid = first[25];
      fe1_i = first[37:26];
      fe1_q = first[49:38];
      ch_valid = first[50];
      ch_tune_ready = first[51];
      scan_in = {first[63:52], second[4:0]};
      ch_i = second[20:5];
      ch_q = second[36:21];
      clk_random = advance(clk_random);
      rst_n = clk_released && reset_draw(clk_random);
    end else
      rst_n = clk_released;
  end

  always @(negedge reg_clk) begin
    if (!sweep) begin
      reg_random = advance(reg_random);
      reg_req = reg_random[0];
      reg_we = reg_random[1];
      reg_addr = reg_random[17:2];
      reg_wdata = reg_random[49:18];
      reg_random = advance(reg_random);
      reg_rst_n = reg_released && reset_draw(reg_random);
    end else
      reg_rst_n = reg_released;
  end

  // ACTIVITY COUNTERS
  // Sampled at the falling edge of clk, where every flip-flop of the FFT has
  // settled and the gate enable is the one that the next rising edge latches.
  localparam int WORDS = 4;

  longint gate_enabled [3];
  longint gate_open [3];
  longint sum_toggles [3][8];
  longint sum_mixed [3];                // cycles with both values among sum_re[31:24]
  longint line_toggles [WORDS][8];
  longint fft_samples;
  longint sweep_starts;
  longint scan_starts;
  longint aborts;
  longint acknowledges;
  longint counted_cycles;
  longint last_active;                  // last clk edge with an enable, a toggle or a sample
  bit     counting = 0;               // sweep runs only

  // A random run counts the cycles from the second clk edge, so that the
  // first comparison has a sampled value on both sides.
  function automatic bit in_window();
    if (sweep)
      return counting;
    return clk_edges >= 2 && clk_edges <= longint'(cycles) + 1;
  endfunction

  logic [7:0] sum_previous [3];
  logic [7:0] line_previous [WORDS];

  localparam int LINE_BITS [8] = '{14, 15, 30, 31, 46, 47, 62, 63};

  function automatic logic [7:0] line_bits(input logic [63:0] word);
    logic [7:0] bits;
    for (int b = 0; b < 8; b++)
      bits[b] = word[LINE_BITS[b]];
    return bits;
  endfunction

  task automatic clear_counts();
    for (int m = 0; m < 3; m++) begin
      gate_enabled[m] = 0;
      gate_open[m] = 0;
      sum_mixed[m] = 0;
      for (int b = 0; b < 8; b++)
        sum_toggles[m][b] = 0;
    end
    for (int w = 0; w < WORDS; w++)
      for (int b = 0; b < 8; b++)
        line_toggles[w][b] = 0;
    fft_samples = 0;
    sweep_starts = 0;
    scan_starts = 0;
    aborts = 0;
    acknowledges = 0;
    counted_cycles = 0;
    last_active = 0;
  endtask

  initial
    clear_counts();

  always @(negedge clk) begin
    logic [7:0] sum_now [3];
    logic [7:0] line_now [WORDS];
    logic [2:0] enabled;
    logic [2:0] opened;

    sum_now[0] = dut.u_fft.u_multiplier_a.sum_re[31:24];
    sum_now[1] = dut.u_fft.u_multiplier_b.sum_re[31:24];
    sum_now[2] = dut.u_fft.u_multiplier_w32.sum_re[31:24];
    enabled[0] = (|dut.u_fft.u_multiplier_a.valid) | dut.u_fft.u_multiplier_a.out_valid;
    enabled[1] = (|dut.u_fft.u_multiplier_b.valid) | dut.u_fft.u_multiplier_b.out_valid;
    enabled[2] = (|dut.u_fft.u_multiplier_w32.valid) | dut.u_fft.u_multiplier_w32.out_valid;
    opened[0] = dut.u_fft.u_multiplier_a.u_gate.open_gate;
    opened[1] = dut.u_fft.u_multiplier_b.u_gate.open_gate;
    opened[2] = dut.u_fft.u_multiplier_w32.u_gate.open_gate;
    for (int w = 0; w < WORDS; w++)
      line_now[w] = line_bits(dut.u_fft.u_stage1.u_line.write_data[w]);

    if (in_window()) begin
      counted_cycles++;
      for (int m = 0; m < 3; m++) begin
        gate_enabled[m] += longint'(enabled[m]);
        gate_open[m] += longint'(opened[m]);
        sum_mixed[m] += longint'((sum_now[m] != 8'h00) && (sum_now[m] != 8'hFF));
        for (int b = 0; b < 8; b++)
          sum_toggles[m][b] += longint'(sum_now[m][b] ^ sum_previous[m][b]);
      end
      for (int w = 0; w < WORDS; w++)
        for (int b = 0; b < 8; b++)
          line_toggles[w][b] += longint'(line_now[w][b] ^ line_previous[w][b]);
      fft_samples += longint'(dut.u_fft.x_valid);
      for (int m = 0; m < 3; m++)
        if (enabled[m] || sum_now[m] != sum_previous[m])
          last_active = clk_edges;
      for (int w = 0; w < WORDS; w++)
        if (line_now[w] != line_previous[w])
          last_active = clk_edges;
      if (dut.u_fft.x_valid)
        last_active = clk_edges;
      sweep_starts += longint'(dut.u_control.start_sweep);
      scan_starts += longint'(dut.u_control.start_scan);
      aborts += longint'(dut.u_control.abort);
    end

    sum_previous = sum_now;
    line_previous = line_now;
  end

  always @(negedge reg_clk)
    if (in_window())
      acknowledges += longint'(reg_ack);

  // REPORT
  function automatic longint total(input longint counts [8]);
    longint sum;
    sum = 0;
    for (int b = 0; b < 8; b++)
      sum += counts[b];
    return sum;
  endfunction

  function automatic string per_bit(input longint counts [8]);
    string text;
    text = "";
    for (int b = 7; b >= 0; b--)
      text = {text, $sformatf(" %0d", counts[b])};
    return text;
  endfunction

  localparam string UNIT [3] = '{"a", "b", "w32"};

  task automatic report(input string phase);
    longint line_total;
    $display("COUNT %s cycles %0d", phase, counted_cycles);
    $display("COUNT %s sweep_starts %0d", phase, sweep_starts);
    $display("COUNT %s scan_starts %0d", phase, scan_starts);
    $display("COUNT %s aborts %0d", phase, aborts);
    $display("COUNT %s reg_acks %0d", phase, acknowledges);
    $display("COUNT %s fft_samples %0d", phase, fft_samples);
    $display("COUNT %s last_active %0d", phase, last_active);
    for (int m = 0; m < 3; m++) begin
      $display("COUNT %s gate_enable_%s %0d", phase, UNIT[m], gate_enabled[m]);
      $display("COUNT %s gate_open_%s %0d", phase, UNIT[m], gate_open[m]);
      $display("COUNT %s sum_re_%s %0d", phase, UNIT[m], total(sum_toggles[m]));
      $display("COUNT %s sum_mixed_%s %0d", phase, UNIT[m], sum_mixed[m]);
      $display("BITS %s sum_re_%s%s", phase, UNIT[m], per_bit(sum_toggles[m]));
    end
    line_total = 0;
    for (int w = 0; w < WORDS; w++) begin
      line_total += total(line_toggles[w]);
      $display("BITS %s write_data_%0d%s", phase, w, per_bit(line_toggles[w]));
    end
    $display("COUNT %s write_data %0d", phase, line_total);
  endtask

  // REGISTER PORT HOST
  // A request is held until its one-cycle reg_ack and dropped in the cycle
  // after it, because the pin register still holds the old request then.
  localparam int ACK_LIMIT = 400;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ACK_LIMIT) begin
        $display("FAIL no reg_ack for address %h", address);
        $finish;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    @(negedge reg_clk);
    reg_req = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  // CASE FILES
  logic [15:0] setup_address [$];
  logic [31:0] setup_data [$];
  logic [15:0] command_address [$];
  logic [31:0] command_data [$];
  logic [23:0] samples [$];
  logic [15:0] expected_bins [$];

  task automatic read_pairs(input string path, ref logic [15:0] addresses [$], ref logic [31:0] values [$]);
    int file;
    string line;
    logic [15:0] address;
    logic [31:0] data;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0)
      if ($sscanf(line, "%h %h", address, data) == 2) begin
        addresses.push_back(address);
        values.push_back(data);
      end
    $fclose(file);
  endtask

  task automatic read_words(input string path, output logic [31:0] words [$]);
    int file;
    string line;
    logic [31:0] data;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while ($fgets(line, file) > 0)
      if (line.len() > 1 && line[0] != "#" && $sscanf(line, "%h", data) == 1)
        words.push_back(data);
    $fclose(file);
  endtask

  // SWEEP STREAM
  // Front end 0 carries the case samples from 20 clocks after the command,
  // front end 1 and the channelizer carry noise.
  longint stream_start = 64'h7FFF_FFFF_FFFF_FFFF;
  int     stream_index = 0;

  always @(negedge clk) begin
    if (sweep) begin
      clk_random = advance(clk_random);
      fe1_valid = clk_random[6:0] >= 7'd38;
      fe1_i = clk_random[18:7];
      fe1_q = clk_random[30:19];
      ch_valid = clk_random[31];
      ch_i = clk_random[47:32];
      ch_q = clk_random[63:48];
      fe0_valid = 0;
      if (clk_edges + 1 >= stream_start && stream_index < samples.size()) begin
        fe0_valid = 1;
        fe0_i = samples[stream_index][23:12];
        fe0_q = samples[stream_index][11:0];
        stream_index++;
      end
    end
  end

  // The setup phase is counted from power-on to the last setup write, and
  // the sweep phase from there to the sweep-done interrupt.
  task automatic run_sweep();
    logic [31:0] words [$];
    logic [31:0] data;
    int mismatches;
    longint waited;

    read_pairs({case_dir, "/setup.txt"}, setup_address, setup_data);
    read_pairs({case_dir, "/command.txt"}, command_address, command_data);
    read_words({case_dir, "/fe0.hex"}, words);
    foreach (words[i])
      samples.push_back(words[i][23:0]);
    read_words({case_dir, "/expect_spectrum.hex"}, words);
    foreach (words[i])
      expected_bins.push_back(words[i][15:0]);
    if (setup_address.size() == 0 || command_address.size() == 0 || samples.size() != 2048
        || expected_bins.size() != 2048) begin
      $display("FAIL case %s is incomplete", case_dir);
      $finish;
    end

    // Setup, then the command
    foreach (setup_address[i])
      reg_write(setup_address[i], setup_data[i]);
    reg_write(IRQ_ENABLE, 32'h1 << SWEEP_DONE);
    reg_write(STATUS, 32'hFFFF_FF00);
    reg_write(IRQ_STATUS, 32'hF);
    report("setup");
    clear_counts();
    foreach (command_address[i])
      reg_write(command_address[i], command_data[i]);
    stream_start = clk_edges + 20;

    // Sweep done
    waited = 0;
    while (!reg_irq) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100000) begin
        $display("FAIL no sweep-done interrupt");
        $finish;
      end
    end
    report("sweep");
    counting = 0;
    reg_read(IRQ_STATUS, data);
    if (!data[SWEEP_DONE]) begin
      $display("FAIL IRQ_STATUS %h without sweep-done", data);
      $finish;
    end

    // Spectrum against the model
    mismatches = 0;
    for (int address = 0; address < 1024; address++) begin
      int word;
      int lane;
      reg_read(SPECTRUM + 16'(address), data);
      word = address >> 2;
      lane = 2 * (address & 3);
      for (int half = 0; half < 2; half++)
        if ((half ? data[31:16] : data[15:0]) !== expected_bins[256 * (lane + half) + word])
          mismatches++;
    end
    $display("COUNT sweep spectrum_mismatches %0d", mismatches);
  endtask

  // RUN
  initial begin
    #0.1;
    if (sweep) begin
      @(negedge reg_clk);
      counting = 1;
      wait (clk_released && reg_released);
      repeat (8)
        @(negedge reg_clk);
      run_sweep();
    end else begin
      wait (clk_edges >= longint'(cycles) + 2);
      report("run");
    end
    $display("DONE");
    $finish;
  end

endmodule
