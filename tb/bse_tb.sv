module bse_tb;

  // REGISTER MAP
  localparam logic [15:0] ID           = 16'h0000;
  localparam logic [15:0] CONTROL      = 16'h0001;
  localparam logic [15:0] STATUS       = 16'h0002;
  localparam logic [15:0] IRQ_STATUS   = 16'h0003;
  localparam logic [15:0] IRQ_ENABLE   = 16'h0004;
  localparam logic [15:0] SWEEP        = 16'h0005;
  localparam logic [15:0] SCALING      = 16'h0006;
  localparam logic [15:0] SEARCH       = 16'h0007;
  localparam logic [15:0] LINE         = 16'h0008;
  localparam logic [15:0] TUNE_TIMEOUT = 16'h0009;
  localparam logic [15:0] SETTLE       = 16'h000A;
  localparam logic [15:0] BASE0        = 16'h000B;
  localparam logic [15:0] BASE1        = 16'h000C;
  localparam logic [15:0] SPLIT        = 16'h000D;
  localparam logic [15:0] CANDIDATES   = 16'h000E;
  localparam logic [15:0] FRAME_COUNT  = 16'h000F;
  localparam logic [15:0] DROP_COUNT   = 16'h0010;
  localparam logic [15:0] SNAP_FRAMES  = 16'h0011;
  localparam logic [15:0] SNAP_CLOCKS  = 16'h0012;
  localparam logic [15:0] SATURATION   = 16'h0013;
  localparam logic [15:0] WINDOW       = 16'h1000;
  localparam logic [15:0] TWIDDLE_A    = 16'h2000;
  localparam logic [15:0] TWIDDLE_B    = 16'h2100;
  localparam logic [15:0] SPECTRUM     = 16'h3000;
  localparam logic [15:0] ENTRIES      = 16'h4000;

  localparam logic [31:0] ID_VALUE = 32'h4253_4531;

  localparam int CMD_SWEEP    = 0;
  localparam int CMD_SCAN     = 1;
  localparam int CMD_ABORT    = 2;
  localparam int CMD_SNAPSHOT = 3;

  localparam int SWEEP_DONE   = 0;
  localparam int SCAN_DONE    = 1;
  localparam int DROP         = 2;
  localparam int TIMEOUT_IRQ  = 3;

  localparam int BUSY_ACCESS   = 8;
  localparam int FFT_SATURATED = 9;

  // Reset views inside the design are retimed, so an output may still move for
  // a few clocks after a reset pin falls.
  localparam int RESET_GRACE  = 4;

  // A scan candidate's turn lasts from the transfer edge of its request to
  // the first edge at which the next request is high. With ch_valid high in
  // every clock and SETTLE at 1 or more, that is SETTLE + 2048 (N + 1)
  // clocks and this many more, N being the frames of the envelope sweep.
  localparam int TURN_LATENCY = 333;

  // CLOCKS AND RESETS
  real  clk_period;
  real  reg_period;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // DESIGN PORTS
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
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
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
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  // VERDICT
  string test_name;
  bit    finished;

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("BENCH FAIL %s: %s at %0.1f ns", test_name, reason, $realtime);
      $finish;
    end
    wait (1'b0);
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // The register clock starts at an odd phase to the sample clock and runs
  // 0.75% slow, so that its phase drifts through the clk period and accesses
  // reach the clk domain at either parity of clk edges.
  initial begin
    clk = 0;
    reg_clk = 0;
    rst_n = 1;
    reg_rst_n = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    if (!$value$plusargs("reg_period_ns=%f", reg_period))
      reg_period = 4.03;
    fork
      forever begin
        #(clk_period / 2.0);
        clk = ~clk;
      end
      begin
        #(0.37);
        forever begin
          #(reg_period / 2.0);
          reg_clk = ~reg_clk;
        end
      end
    join_none
  end

  // Watchdog, in ns of simulated time
  real watchdog_ns;

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 1.0e6;
    #(watchdog_ns);
    fail("watchdog expired");
  end

  // EDGE COUNTS
  // Values are driven and outputs are read at falling edges, so everything
  // set or seen at a falling edge belongs to the rising edge that follows.
  longint clk_edges;
  longint reg_edges;
  int     rst_low_clk;
  int     rst_low_reg;
  int     reg_rst_low_reg;
  bit     judging;

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    rst_low_clk = rst_n ? 0 : rst_low_clk + 1;
  end

  always @(posedge reg_clk) begin
    reg_edges = reg_edges + 1;
    rst_low_reg = rst_n ? 0 : rst_low_reg + 1;
    reg_rst_low_reg = reg_rst_n ? 0 : reg_rst_low_reg + 1;
  end

  // REGISTER PORT HOST
  bit          access_open;
  bit          access_now;            // raise the next request at this falling edge
  bit          irq_at_ack;
  longint      ack_clk_edge;
  int          ack_limit;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    if (access_now)
      access_now = 0;
    else
      @(negedge reg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    access_open = 1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > ack_limit)
        fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", address));
    end while (!reg_ack);
    rdata = reg_rdata;
    irq_at_ack = reg_irq;
    ack_clk_edge = clk_edges;

    // The pin register takes the old request once more, then the host drops it.
    @(negedge reg_clk);
    reg_req = 0;
    reg_we = $urandom_range(1, 0);
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
    access_open = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    reg_access(0, address, 0, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, value));
  endtask

  task automatic command(input int bit_number);
    reg_write(CONTROL, 32'd1 << bit_number);
  endtask

  // Value that a configuration register holds after a write of data. Fields
  // out of range are stored at the nearest limit and unused bits read zero.
  function automatic logic [31:0] stored_value(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] value;
    case (address)
      IRQ_ENABLE: value = data & 32'h0000_000F;
      SWEEP:      value = data & 32'h0000_FF0F;
      SCALING: begin
        value = data & 32'h0000_07FF;
        value[20:16] = data[20:16] > 5'd16 ? 5'd16 : data[20:16];
        value[27:24] = data[27:24] > 4'd8 ? 4'd8 : data[27:24];
      end
      SEARCH: begin
        value = data & 32'hFFFF_0000;
        value[2:0] = data[2:0] > 3'd4 ? 3'd4 : data[2:0];
        value[15:8] = data[15:8] == 8'd0 ? 8'd1 : data[15:8];
      end
      LINE:       value = data & 32'h00FF_03FF;
      SETTLE:     value = data & 32'h0000_FFFF;
      TUNE_TIMEOUT, BASE0, BASE1, SPLIT:
                  value = data & 32'h00FF_FFFF;
      default:    value = data;
    endcase
    return value;
  endfunction

  // Port rules: one-clock reg_ack, only for an open request, never in reset
  logic previous_ack;

  always @(negedge reg_clk) begin
    if (judging) begin
      if (reg_ack === 1'bx || reg_irq === 1'bx)
        fail("reg_ack or reg_irq unknown");
      if (reg_ack && previous_ack)
        fail("reg_ack high for more than one clock");
      if (reg_ack && !access_open)
        fail("reg_ack without a request");
      if (reg_ack && rst_low_reg >= RESET_GRACE)
        fail("reg_ack while rst_n is asserted");
      if (reg_ack && reg_rst_low_reg >= RESET_GRACE)
        fail("reg_ack while reg_rst_n is asserted");
      if (reg_irq && rst_low_reg >= RESET_GRACE + 2)
        fail("reg_irq high while rst_n is asserted");
    end
    previous_ack = reg_ack;
  end

  // INTERRUPT HANDLER
  int          irq_events [4];
  logic [31:0] irq_mask;
  longint      irq_rise_edge;

  // Serves one interrupt: read the status, clear what was read. The clearing
  // write must not be acknowledged before reg_irq has fallen, unless a new
  // event is already pending again.
  task automatic serve_interrupt();
    logic [31:0] status;
    logic [31:0] again;
    reg_read(IRQ_STATUS, status);
    if ((status & irq_mask) == 0) begin
      reg_read(IRQ_STATUS, again);
      if ((again & irq_mask) == 0 && reg_irq)
        fail($sformatf("reg_irq high with IRQ_STATUS %h and IRQ_ENABLE %h", again, irq_mask));
      status = again;
    end
    for (int i = 0; i < 4; i++)
      if (status[i])
        irq_events[i]++;
    if (status != 0) begin
      reg_write(IRQ_STATUS, status);
      if (irq_at_ack) begin
        reg_read(IRQ_STATUS, again);
        if ((again & irq_mask) == 0)
          fail($sformatf("reg_irq still high at the reg_ack of the write that cleared %h", status));
      end
    end
  endtask

  // Waits for an interrupt event of the given number, serving every other.
  task automatic wait_event(input int number, input longint limit_clocks, input string what);
    int     seen;
    longint start;
    seen = irq_events[number];
    start = clk_edges;
    while (irq_events[number] == seen) begin
      @(negedge reg_clk);
      if (reg_irq) begin
        irq_rise_edge = clk_edges;
        serve_interrupt();
      end
      if (clk_edges - start > limit_clocks)
        fail($sformatf("no %s within %0d clocks", what, limit_clocks));
    end
  endtask

  task automatic wait_clocks(input longint count);
    longint last_edge;
    last_edge = clk_edges + count;
    while (clk_edges < last_edge)
      @(negedge clk);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      reg_read(STATUS, status);
      tries++;
      if (tries > 5000)
        fail($sformatf("engine still busy (STATUS %h) %s", status, what));
    end while (status[1:0] != 0);
  endtask

  // FILES
  function automatic int read_lines(input string path, ref string lines[$]);
    int    file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    while ($fgets(line, file) > 0)
      if (line.len() > 1 || (line.len() == 1 && line != "\n"))
        lines.push_back(line);
    $fclose(file);
    return lines.size();
  endfunction

  // CASE DATA
  string       case_dir;
  logic [15:0] setup_address [$];
  logic [31:0] setup_data [$];
  logic [15:0] command_address [$];
  logic [31:0] command_data [$];
  logic [23:0] fe_data0 [$];
  logic [23:0] fe_data1 [$];
  logic [15:0] expect_spectrum [$];
  logic [127:0] expect_entries [$];
  logic [15:0] expect_address [$];
  logic [31:0] expect_value [$];
  logic [23:0] tune_freq [$];
  int          tune_delay [$];              // -1 never
  logic [31:0] ch_data [$];                 // every channelizer file, back to back
  logic [23:0] ch_file_freq [$];
  int          ch_file_first [$];
  int          ch_file_count [$];
  int          case_frames;
  int          case_sweeps;
  logic [31:0] case_sweep;
  logic [31:0] case_settle;
  logic [31:0] case_timeout;
  logic [31:0] case_line;
  bit          case_scan;
  bit          case_saturates;            // the FFT clamps, so FFT_SATURATED is set

  task automatic load_case(input string name);
    string lines[$];
    string key;
    string value;
    logic [15:0] address;
    logic [31:0] data;
    logic [127:0] entry;
    int lines_fe0;
    int decimal;
    int hex;

    case_dir = {"tests/cases/", name, "/"};
    setup_address.delete();
    setup_data.delete();
    command_address.delete();
    command_data.delete();
    fe_data0.delete();
    fe_data1.delete();
    expect_spectrum.delete();
    expect_entries.delete();
    expect_address.delete();
    expect_value.delete();
    tune_freq.delete();
    tune_delay.delete();
    ch_data.delete();
    ch_file_freq.delete();
    ch_file_first.delete();
    ch_file_count.delete();
    case_sweep = 0;
    case_settle = 0;
    case_timeout = 0;
    case_line = 32'h0007_0008;
    case_scan = 0;
    case_saturates = 0;

    if (read_lines({case_dir, "setup.txt"}, lines) < 0)
      fail({"missing ", case_dir, "setup.txt"});
    foreach (lines[i])
      if ($sscanf(lines[i], "%h %h", address, data) == 2) begin
        setup_address.push_back(address);
        setup_data.push_back(data);
        if (address == SWEEP)
          case_sweep = data;
        if (address == SETTLE)
          case_settle = data;
        if (address == TUNE_TIMEOUT)
          case_timeout = data;
        if (address == LINE)
          case_line = data;
      end

    if (read_lines({case_dir, "command.txt"}, lines) <= 0)
      fail({"missing ", case_dir, "command.txt"});
    foreach (lines[i])
      if ($sscanf(lines[i], "%h %h", address, data) == 2) begin
        command_address.push_back(address);
        command_data.push_back(data);
        if (address == CONTROL && data[CMD_SCAN])
          case_scan = 1;
      end

    if (read_lines({case_dir, "fe0.hex"}, lines) > 0)
      foreach (lines[i])
        if ($sscanf(lines[i], "%h", data) == 1)
          fe_data0.push_back(data[23:0]);
    if (read_lines({case_dir, "fe1.hex"}, lines) > 0)
      foreach (lines[i])
        if ($sscanf(lines[i], "%h", data) == 1)
          fe_data1.push_back(data[23:0]);

    if (read_lines({case_dir, "expect_spectrum.hex"}, lines) != 2048)
      fail({"expect_spectrum.hex of ", name, " is missing or not 2048 lines"});
    foreach (lines[i])
      if ($sscanf(lines[i], "%h", data) == 1)
        expect_spectrum.push_back(data[15:0]);
    if (read_lines({case_dir, "expect_candidates.hex"}, lines) > 0)
      foreach (lines[i])
        if ($sscanf(lines[i], "%h", entry) == 1)
          expect_entries.push_back(entry);
    if (read_lines({case_dir, "expect_regs.txt"}, lines) > 0)
      foreach (lines[i])
        if ($sscanf(lines[i], "%h %h", address, data) == 2) begin
          expect_address.push_back(address);
          expect_value.push_back(data);
        end

    // Tune requests and the channelizer stream behind each
    if (read_lines({case_dir, "tune.txt"}, lines) > 0)
      foreach (lines[i]) begin
        string word;
        logic [23:0] frequency;
        int delay;
        if ($sscanf(lines[i], "%h %s", frequency, word) == 2) begin
          tune_freq.push_back(frequency);
          if (word == "never")
            tune_delay.push_back(-1);
          else begin
            void'($sscanf(word, "%h", delay));
            tune_delay.push_back(delay);
          end
        end
      end
    foreach (tune_freq[i]) begin
      bit known;
      string digits;
      known = 0;
      foreach (ch_file_freq[j])
        if (ch_file_freq[j] == tune_freq[i])
          known = 1;

      // The case files name the frequency in upper-case hex, and %h prints
      // lower case, so the digits are converted before the file is opened.
      digits = $sformatf("%06h", tune_freq[i]);
      if (!known)
        load_channelizer_file({case_dir, "ch_", digits.toupper(), ".hex"}, tune_freq[i]);
    end
    load_channelizer_file({case_dir, "ch.hex"}, 24'hFFFFFF);

    // case.txt may state counts in decimal or hex; the line count decides.
    case_frames = 32'(case_sweep[15:8]) + 1;
    case_sweeps = 1;
    lines_fe0 = fe_data0.size();
    if (read_lines({case_dir, "case.txt"}, lines) > 0) begin
      bit counts_hex;
      counts_hex = 0;
      foreach (lines[i])
        if ($sscanf(lines[i], "%s = %s", key, value) == 2 && key == "samples_fe0") begin
          void'($sscanf(value, "%d", decimal));
          void'($sscanf(value, "%h", hex));
          counts_hex = decimal != lines_fe0 && hex == lines_fe0;
        end
      foreach (lines[i])
        if ($sscanf(lines[i], "%s = %s", key, value) == 2 && key == "sweeps") begin
          if (counts_hex)
            void'($sscanf(value, "%h", case_sweeps));
          else
            void'($sscanf(value, "%d", case_sweeps));
        end
      foreach (lines[i])
        if ($sscanf(lines[i], "%s = %s", key, value) == 2 && key == "fft_saturated")
          case_saturates = value == "1";
    end
    if (case_sweeps < 1)
      case_sweeps = 1;
    $display("case %s: %0d setup writes, N %0d, %0d sweeps, fe0 %0d, fe1 %0d, %0d tune requests, %0d candidates",
             name, setup_address.size(), case_frames, case_sweeps, fe_data0.size(), fe_data1.size(),
             tune_freq.size(), expect_entries.size());
  endtask

  task automatic load_channelizer_file(input string path, input logic [23:0] frequency);
    string lines[$];
    logic [31:0] data;
    int count;
    count = read_lines(path, lines);
    if (count <= 0)
      return;
    ch_file_freq.push_back(frequency);
    ch_file_first.push_back(ch_data.size());
    foreach (lines[i])
      if ($sscanf(lines[i], "%h", data) == 1)
        ch_data.push_back(data);
    ch_file_count.push_back(ch_data.size() - ch_file_first[ch_file_first.size() - 1]);
  endtask

  // FRONT-END STREAMS
  // mode: 0 valid low, 1 random data, 2 case stream
  int     fe_mode [2];
  longint fe_start [2];          // first edge that may carry line 0
  int     fe_index [2];
  int     fe_gap [2];            // percent of edges left without valid
  bit     fe_wrap [2];
  bit     fe_junk_before [2];
  int     fe_end_line [2];       // last line of the checked sweeps
  int     fe_stop [2];           // lines sent before valid stays low
  bit     fe_chain;              // fe1 follows fe0 as in a scan

  function automatic logic [23:0] fe_line(input int source, input int index);
    if (source == 0)
      return fe_data0[index % fe_data0.size()];
    return fe_data1[index % fe_data1.size()];
  endfunction

  function automatic int fe_lines(input int source);
    return source == 0 ? fe_data0.size() : fe_data1.size();
  endfunction

  task automatic drive_front_end(input int source, input longint next_edge, output logic valid,
                                 output logic [23:0] sample);
    bit slot;
    slot = $urandom_range(99, 0) >= fe_gap[source];
    valid = 0;
    sample = 24'($urandom());
    if (fe_mode[source] == 1)
      valid = slot;
    else if (fe_mode[source] == 2) begin
      if (next_edge < fe_start[source])
        valid = fe_junk_before[source] && slot;
      else if (slot && fe_index[source] < fe_stop[source]) begin
        valid = 1;
        if (fe_index[source] < fe_lines(source) || (fe_wrap[source] && fe_lines(source) > 0)) begin
          sample = fe_line(source, fe_index[source]);
          if (source == 0 && fe_chain && fe_index[0] == fe_end_line[0])
            fe_start[1] = next_edge + 2049;
        end
        fe_index[source]++;
      end
    end
  endtask

  // CHANNELIZER
  // Before a retune takes effect it keeps sending the old tuning for a while,
  // then a transient, then the new stream, with ch_valid on its own rate.
  int     ch_every;              // one valid clock in ch_every
  bit     ch_scan;               // tuned by requests, else a plain sweep
  bit     ch_pause;
  bit     ch_on;
  int     ch_file;               // file of the current tuning, -1 none
  int     ch_index;
  longint ch_start;              // first edge that may carry line 0
  int     ch_old_file;
  int     ch_old_index;
  longint ch_old_until;

  function automatic int channelizer_file(input logic [23:0] frequency);
    foreach (ch_file_freq[i])
      if (ch_file_freq[i] == frequency)
        return i;
    return -1;
  endfunction

  function automatic logic [31:0] channelizer_line(input int file, input int index);
    if (file < 0 || ch_file_count[file] == 0)
      return {2'b01, 14'($urandom()), 2'b10, 14'($urandom())};
    return ch_data[ch_file_first[file] + index % ch_file_count[file]];
  endfunction

  task automatic retune(input int file, input longint accepted_edge, input int settle);
    ch_old_file = ch_file;
    ch_old_index = ch_index;
    ch_old_until = accepted_edge + settle / 2;
    ch_file = file;
    ch_index = 0;
    ch_start = accepted_edge + settle;
  endtask

  task automatic drive_channelizer(input longint next_edge, output logic valid, output logic [31:0] sample);
    valid = ch_on && !ch_pause && (next_edge % ch_every) == 0;
    if (!ch_scan && next_edge < ch_start)
      valid = 0;
    sample = 32'($urandom());
    if (!valid)
      return;
    if (next_edge >= ch_start) begin
      if (ch_file >= 0 && ch_index < ch_file_count[ch_file])
        sample = channelizer_line(ch_file, ch_index);
      ch_index++;
    end else if (next_edge < ch_old_until) begin
      sample = channelizer_line(ch_old_file, ch_old_index);
      ch_old_index++;
    end else
      sample = {1'b0, 15'($urandom()) | 15'h4000, 1'b1, 15'($urandom())};
  endtask

  // TUNE REQUESTS
  int     tune_next;             // next line of tune.txt
  bit     tune_open;             // a request is waiting for ready
  int     tune_line;
  longint tune_rise;
  logic [23:0] tune_freq_held;
  logic [3:0]  tune_decim_held;
  int     tune_accepted;
  bit     tune_late;             // acceptance came after the time-out
  longint turn_start;            // transfer edge that started an envelope sweep, -1 none
  bit     turn_check;            // hold every turn to its exact length

  function automatic longint turn_length();
    return longint'(case_settle[15:0]) + 2048 * (longint'(case_line[23:16]) + 2) + TURN_LATENCY;
  endfunction

  task automatic drive_tune(input longint next_edge);
    bit ready;

    // A request stays on the pins, unchanged, until it is accepted.
    if (rst_low_clk >= RESET_GRACE && ch_tune_valid)
      fail("ch_tune_valid high while rst_n is asserted");
    if (!rst_n || rst_low_clk > 0) begin
      tune_open = 0;
      turn_start = -1;
      ch_tune_ready = 0;
      return;
    end
    if (ch_tune_valid === 1'bx && judging)
      fail("ch_tune_valid unknown");
    if (tune_open && !ch_tune_valid)
      fail($sformatf("ch_tune_valid fell before request %0d was accepted", tune_line));
    if (tune_open && (ch_tune_freq !== tune_freq_held || ch_tune_decim !== tune_decim_held))
      fail($sformatf("tune request %0d changed from %h/%h to %h/%h before acceptance", tune_line,
                     tune_freq_held, tune_decim_held, ch_tune_freq, ch_tune_decim));
    if (!tune_open && ch_tune_valid && judging) begin
      if (tune_next >= tune_freq.size())
        fail($sformatf("unexpected tune request for %h", ch_tune_freq));
      if (ch_tune_freq !== tune_freq[tune_next])
        fail($sformatf("tune request %0d for %h, expected %h", tune_next, ch_tune_freq, tune_freq[tune_next]));
      if (turn_check && turn_start >= 0 && next_edge - turn_start != turn_length())
        fail($sformatf("tune request %0d first high %0d clocks after the transfer before it, expected %0d",
                       tune_next, next_edge - turn_start, turn_length()));
      turn_start = -1;
      tune_open = 1;
      tune_line = tune_next;
      tune_next++;
      tune_rise = next_edge;
      tune_freq_held = ch_tune_freq;
      tune_decim_held = ch_tune_decim;
    end

    ready = 0;
    if (tune_open)
      ready = tune_delay[tune_line] >= 0 && next_edge - tune_rise >= tune_delay[tune_line];
    else if (tune_next < tune_freq.size())
      ready = tune_delay[tune_next] == 0;
    ch_tune_ready = ready;

    if (tune_open && ready) begin
      tune_open = 0;
      tune_accepted++;
      if (case_timeout != 0 && next_edge - tune_rise >= longint'(case_timeout[23:0]))
        tune_late = 1;
      else begin
        if (channelizer_file(tune_freq_held) < 0)
          fail($sformatf("request for %h accepted in time, but the case has no channelizer stream for it",
                         tune_freq_held));
        turn_start = next_edge;
      end
      retune(channelizer_file(tune_freq_held), next_edge, case_settle[15:0]);
    end
  endtask

  // STREAM DRIVER
  always @(negedge clk) begin
    logic        valid;
    logic [23:0] sample;
    logic [31:0] wide;
    longint      next_edge;
    next_edge = clk_edges + 1;

    drive_front_end(0, next_edge, valid, sample);
    fe0_valid = valid;
    fe0_i = sample[23:12];
    fe0_q = sample[11:0];

    drive_front_end(1, next_edge, valid, sample);
    fe1_valid = valid;
    fe1_i = sample[23:12];
    fe1_q = sample[11:0];

    drive_channelizer(next_edge, valid, wide);
    ch_valid = valid;
    ch_i = wide[31:16];
    ch_q = wide[15:0];

    drive_tune(next_edge);
  end

  // RESETS
  task automatic power_on();
    #(1.0);
    rst_n = 0;
    reg_rst_n = 0;
    repeat (12)
      @(negedge reg_clk);
    judging = 1;
    rst_n = 1;
    reg_rst_n = 1;
    repeat (8)
      @(negedge reg_clk);
    expect_read(ID, ID_VALUE, "ID after power-on reset");
  endtask

  // Asserts one reset pin for a while, releases it at a falling edge of
  // reg_clk and starts an access in the first reg_clk cycle after it.
  task automatic pulse_reset(input bit clock_domain, input real length_ns);
    if (clock_domain)
      rst_n = 0;
    else
      reg_rst_n = 0;
    #(length_ns);
    @(negedge reg_clk);
    if (clock_domain)
      rst_n = 1;
    else
      reg_rst_n = 1;
    if (clock_domain)
      tune_open = 0;
    access_now = 1;
  endtask

  // Access cut by a reset pin that falls after the request has been up for
  // some reg_clk cycles. Returns whether the access was acknowledged before
  // the reset acted, and the read data.
  task automatic cut_access(input bit clock_domain, input bit write, input logic [15:0] address,
                            input logic [31:0] data, input int delay, output bit early,
                            output logic [31:0] rdata);
    int waited;
    bit acked;
    @(negedge reg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    access_open = 1;
    acked = 0;
    early = 0;
    rdata = 0;
    for (int i = 0; i < delay && !acked; i++) begin
      @(negedge reg_clk);
      if (reg_ack) begin
        acked = 1;
        early = 1;
        rdata = reg_rdata;
      end
    end
    if (acked) begin
      @(negedge reg_clk);
      reg_req = 0;
      access_open = 0;
    end

    if (clock_domain)
      rst_n = 0;
    else begin
      reg_rst_n = 0;
      // The host side goes down with its reset and abandons the request.
      if (!acked) begin
        @(negedge reg_clk);
        if (reg_ack) begin
          acked = 1;
          early = 1;
          rdata = reg_rdata;
        end
        reg_req = 0;
      end
    end

    // An acknowledge in the grace window completes the access before the reset.
    for (int i = 0; i < 12; i++) begin
      @(negedge reg_clk);
      if (reg_ack && !acked && (clock_domain ? rst_low_reg : reg_rst_low_reg) < RESET_GRACE) begin
        acked = 1;
        early = 1;
        rdata = reg_rdata;
        @(negedge reg_clk);
        reg_req = 0;
      end
    end
    access_open = clock_domain && !acked;
    @(negedge reg_clk);
    if (clock_domain) begin
      rst_n = 1;
      tune_open = 0;
    end else begin
      reg_rst_n = 1;
      access_open = 0;
      reg_req = 0;
      access_now = 1;
    end

    // A request cut by a clk reset stays pending and completes afterwards.
    if (clock_domain && !acked) begin
      waited = 0;
      while (!reg_ack) begin
        @(negedge reg_clk);
        waited++;
        if (waited > ack_limit)
          fail("access cut by rst_n was not performed after the reset");
      end
      rdata = reg_rdata;
      @(negedge reg_clk);
      reg_req = 0;
      access_open = 0;
    end
  endtask

  // CASE STEPS
  task automatic apply_setup(input bit with_tables);
    for (int i = 0; i < setup_address.size(); i++)
      if (with_tables || setup_address[i] < 16'h1000)
        reg_write(setup_address[i], setup_data[i]);
    reg_write(IRQ_ENABLE, irq_mask);
    reg_write(STATUS, 32'hFFFF_FF00);
    reg_write(IRQ_STATUS, 32'hF);
    check_configuration();
  endtask

  // Every configuration register that the setup wrote reads back its last
  // write. The reads fall at varying clk phases to the writes.
  task automatic check_configuration();
    for (int i = 0; i < setup_address.size(); i++)
      if (setup_address[i] >= SWEEP && setup_address[i] <= SPLIT) begin
        bit rewritten;
        rewritten = 0;
        for (int j = i + 1; j < setup_address.size(); j++)
          if (setup_address[j] == setup_address[i])
            rewritten = 1;
        if (!rewritten)
          expect_read(setup_address[i], stored_value(setup_address[i], setup_data[i]), "configuration read-back");
      end
    expect_read(IRQ_ENABLE, stored_value(IRQ_ENABLE, irq_mask), "IRQ_ENABLE read-back");
  endtask

  // Source streams for the case's command: the other inputs carry noise.
  task automatic arm_streams(input int gap_selected, input int gap_other, input bit wrap);
    int source;
    source = case_scan ? 0 : 32'(case_sweep[1:0]);
    fe_chain = case_scan;
    for (int s = 0; s < 2; s++) begin
      fe_mode[s] = 1;
      fe_gap[s] = gap_other;
      fe_index[s] = 0;
      fe_wrap[s] = wrap;
      fe_junk_before[s] = 0;
      fe_start[s] = 64'h7FFF_FFFF_FFFF_FFFF;
      fe_stop[s] = 32'h7FFF_FFFF;
    end
    fe_end_line[0] = case_frames * 2048 * (case_scan ? 1 : case_sweeps) - 1;
    fe_end_line[1] = fe_end_line[0];
    if (source < 2) begin
      fe_mode[source] = 0;
      fe_gap[source] = gap_selected;
    end
    if (case_scan) begin
      fe_mode[1] = 2;
      fe_gap[1] = gap_selected;
      fe_junk_before[1] = 1;
    end
    ch_scan = case_scan;
    tune_next = 0;
    tune_late = 0;
    tune_accepted = 0;
    ch_on = 1;
    ch_file = -1;
    ch_old_until = 0;
    ch_start = 64'h7FFF_FFFF_FFFF_FFFF;
    if (source == 2) begin
      ch_on = 0;
      ch_file = channelizer_file(24'hFFFFFF);
      if (ch_file < 0)
        fail("channelizer sweep without ch.hex");
    end
  endtask

  // Writes the command and starts the selected stream after it takes effect.
  task automatic start_case();
    int source;
    source = case_scan ? 0 : 32'(case_sweep[1:0]);
    foreach (command_address[i])
      reg_write(command_address[i], command_data[i]);
    if (source < 2) begin
      fe_start[source] = ack_clk_edge + 20;
      fe_mode[source] = 2;
    end else begin
      ch_start = ack_clk_edge + 20;
      ch_index = 0;
      ch_on = 1;
    end
  endtask

  task automatic wait_case_done(input longint limit_clocks);
    if (case_scan)
      wait_event(SCAN_DONE, limit_clocks, "SCAN_DONE");
    else
      wait_event(SWEEP_DONE, limit_clocks, "SWEEP_DONE");
  endtask

  // Registers of the case; counters that follow the cycle timing are left
  // out after continuous sweeps.
  bit    counters_moved;           // earlier traffic in this run moved the counters
  string register_errors;

  task automatic check_registers(input bit timed_out);
    logic [31:0] data;
    register_errors = "";
    foreach (expect_address[i]) begin
      if ((timed_out || counters_moved) && expect_address[i] >= FRAME_COUNT && expect_address[i] <= SNAP_CLOCKS)
        continue;
      reg_read(expect_address[i], data);
      if (data !== expect_value[i]) begin
        $display("  register %h reads %h, the model gives %h", expect_address[i], data, expect_value[i]);
        register_errors = {register_errors, $sformatf(" register %h reads %h, the model gives %h;",
                                                      expect_address[i], data, expect_value[i])};
      end
    end
  endtask

  task automatic check_tables(input string what);
    logic [31:0] data;
    int wrong;
    int bins_wrong;
    int word;
    int lane;
    wrong = 0;
    for (int address = 0; address < 1024; address++) begin
      reg_read(SPECTRUM + 16'(address), data);
      word = address >> 2;
      lane = 2 * (address & 3);
      for (int half = 0; half < 2; half++) begin
        int bin;
        logic [15:0] seen;
        bin = 256 * (lane + half) + word;
        seen = half ? data[31:16] : data[15:0];
        if (seen !== expect_spectrum[bin]) begin
          if (wrong < 8)
            $display("  bin %0d: read %h, expected %h", bin, seen, expect_spectrum[bin]);
          wrong++;
        end
      end
    end
    bins_wrong = wrong;
    wrong = 0;
    foreach (expect_entries[e]) begin
      logic [127:0] entry;
      for (int w = 0; w < 4; w++) begin
        reg_read(ENTRIES + 16'(4 * e + w), data);
        entry[32 * w +: 32] = data;
      end
      if (entry !== expect_entries[e]) begin
        $display("  entry %0d: read %h", e, entry);
        $display("  entry %0d: model %h", e, expect_entries[e]);
        wrong++;
      end
    end
    if (bins_wrong > 0 || wrong > 0)
      fail($sformatf("%s: %0d of 2048 spectrum bins and %0d of %0d candidate entries differ from the model;%s",
                     what, bins_wrong, wrong, expect_entries.size(), register_errors));
    if (register_errors != "")
      fail({what, ":", register_errors});
    $display("%s: 2048 bins and %0d candidates match the model", what, expect_entries.size());
  endtask

  // A whole case: setup, command, streams, completion, results.
  task automatic run_case(input string name, input int gap, input bit with_tables);
    load_case(name);
    apply_setup(with_tables);
    arm_streams(gap, 30, case_sweep[3]);
    start_case();
    wait_case_done(case_limit());
    finish_case(name);
  endtask

  function automatic longint case_limit();
    return 64'(case_frames) * 2048 * 40 * case_sweeps + 400000;
  endfunction

  // Continuous sweeps end with ABORT right after a search, since the engine
  // is never idle otherwise. Registers are read before the abort. No
  // spectrum leaves the FFT while the engine is idle, so FRAME_COUNT must not
  // move during the table reads.
  // ABORT keeps the counters (Interface specification, section Commands), so
  // CANDIDATES reads the same after it: after the ABORT that ends a
  // continuous sweep, and after an ABORT written to the idle engine at the
  // end of a plain case.
  task automatic finish_case(input string name);
    logic [31:0] frames;
    logic [31:0] candidates;
    if (case_sweep[3]) begin
      check_registers(1);
      reg_read(CANDIDATES, candidates);
      command(CMD_ABORT);
      wait_idle("after ABORT");
    end else begin
      wait_idle("after the case");
      check_registers(0);
      reg_read(CANDIDATES, candidates);
      command(CMD_ABORT);
      wait_idle("after ABORT of the idle engine");
    end
    expect_read(CANDIDATES, candidates, {name, ": CANDIDATES after ABORT"});
    reg_read(FRAME_COUNT, frames);
    check_saturation(name);
    check_tables(name);
    expect_read(FRAME_COUNT, frames, {name, ": FRAME_COUNT of an idle engine"});
  endtask

  // STATUS was cleared before the case, so FFT_SATURATED shows whether the
  // case clamped inside the FFT.
  task automatic check_saturation(input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[FFT_SATURATED] !== case_saturates)
      fail($sformatf("%s: STATUS %h, FFT_SATURATED should be %0d", what, status, case_saturates));
  endtask

  // START VALUES
  // Gate-level runs fill uninitialised variables at random, so every piece
  // of bench state starts here.
  initial begin
    finished = 0;
    judging = 0;
    clk_edges = 0;
    reg_edges = 0;
    rst_low_clk = 0;
    rst_low_reg = 0;
    reg_rst_low_reg = 0;
    access_open = 0;
    access_now = 0;
    previous_ack = 0;
    irq_rise_edge = 0;
    irq_mask = 32'hF;
    for (int i = 0; i < 4; i++)
      irq_events[i] = 0;
    for (int s = 0; s < 2; s++) begin
      fe_mode[s] = 0;
      fe_start[s] = 64'h7FFF_FFFF_FFFF_FFFF;
      fe_index[s] = 0;
      fe_gap[s] = 0;
      fe_wrap[s] = 0;
      fe_junk_before[s] = 0;
      fe_end_line[s] = 0;
      fe_stop[s] = 32'h7FFF_FFFF;
    end
    fe_chain = 0;
    ch_every = 1;
    ch_scan = 0;
    ch_pause = 0;
    ch_on = 0;
    ch_file = -1;
    ch_index = 0;
    ch_start = 64'h7FFF_FFFF_FFFF_FFFF;
    ch_old_file = -1;
    ch_old_index = 0;
    ch_old_until = 0;
    tune_next = 0;
    tune_open = 0;
    tune_line = 0;
    tune_rise = 0;
    tune_freq_held = 0;
    tune_decim_held = 0;
    tune_accepted = 0;
    tune_late = 0;
    turn_start = -1;
    turn_check = 0;
    counters_moved = 0;
    register_errors = "";
    case_frames = 1;
    case_sweeps = 1;
    case_sweep = 0;
    case_settle = 0;
    case_timeout = 0;
    case_line = 32'h0007_0008;
    case_scan = 0;
    case_saturates = 0;
    ack_limit = 400;
    irq_at_ack = 0;
    ack_clk_edge = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = 0;
    reg_wdata = 0;
    ch_tune_ready = 0;
    fe0_valid = 0;
    fe1_valid = 0;
    ch_valid = 0;
  end

  // RUNS
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "tone";
    power_on();
    case (test_name)
      "tone":      run_tone();
      "sources":   run_sources();
      "dense":     run_dense();
      "drops":     run_drops();
      "scan":      run_scan();
      "timeout":   run_timeout();
      "envelope":  run_envelope();
      "clk_reset": run_clk_reset();
      "reg_reset": run_reg_reset();
      "workload":  run_workload();
      default:     fail({"unknown test ", test_name});
    endcase
    pass();
  end

  // Register basics, tables, a single sweep from idle with the pi/4 rows,
  // busy access and a command written while the sweep runs, then a sweep
  // that clamps in the FFT.
  task automatic run_tone();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [15:0] unused [$] = '{16'h0014, 16'h00FF, 16'h0FFF, 16'h1200, 16'h1FFF, 16'h2200,
                                16'h2FFF, 16'h3400, 16'h4400, 16'h8000, 16'hFFFF};
    logic [15:0] register_address [$] = '{ID, CONTROL, STATUS, IRQ_STATUS, IRQ_ENABLE, SWEEP, SCALING, SEARCH,
                                          LINE, TUNE_TIMEOUT, SETTLE, BASE0, BASE1, SPLIT, CANDIDATES,
                                          FRAME_COUNT, DROP_COUNT, SNAP_FRAMES, SNAP_CLOCKS, SATURATION};
    logic [31:0] reset_value [$] = '{ID_VALUE, 0, 0, 0, 0, 32'h0000_0300, 32'h0210_07FF, 32'h1000_8002,
                                     32'h0007_0008, 32'h000F_4240, 32'h0000_0400, 0, 0, 0, 0,
                                     0, 0, 0, 0, 0};

    // Reset values, each read twice some clocks apart
    for (int pass = 0; pass < 2; pass++)
      foreach (register_address[i])
        expect_read(register_address[i], reset_value[i], "reset value");

    // Out-of-range fields stored at their limits, unused bits zero
    foreach (register_address[i])
      if (register_address[i] == IRQ_ENABLE || (register_address[i] >= SWEEP && register_address[i] <= SPLIT)) begin
        reg_write(register_address[i], 32'hFFFF_FFFF);
        expect_read(register_address[i], stored_value(register_address[i], 32'hFFFF_FFFF),
                    "configuration written with all ones");
      end
    reg_write(SCALING, 32'h0911_0123);
    expect_read(SCALING, stored_value(SCALING, 32'h0911_0123), "SCALING beyond both limits");
    reg_write(SEARCH, 32'h1234_00FD);
    expect_read(SEARCH, stored_value(SEARCH, 32'h1234_00FD), "SEARCH with SMOOTH 5 and STEP_LIMIT 0");
    reg_write(SWEEP, 32'h0000_AA05);
    expect_read(SWEEP, 32'h0000_AA05, "SWEEP");
    expect_read(SWEEP, 32'h0000_AA05, "SWEEP read again");
    reg_write(IRQ_ENABLE, 0);

    // Reserved and unused addresses
    expect_read(SATURATION, 0, "SATURATION (reserved)");
    reg_write(SATURATION, 32'hFFFF_FFFF);
    expect_read(SATURATION, 0, "SATURATION after a write");
    expect_read(CONTROL, 0, "CONTROL");
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hA5A5_5A5A);
      expect_read(unused[i], 0, "unused address");
    end

    // Back-to-back accesses, each one clock after the last acknowledge
    reg_write(BASE0, 32'h00_12_34_56);
    reg_write(BASE1, 32'h00_65_43_21);
    expect_read(BASE0, 32'h00_12_34_56, "BASE0 back to back");
    expect_read(BASE1, 32'h00_65_43_21, "BASE1 back to back");
    reg_write(BASE0, 32'h00_AB_CD_EF);
    expect_read(BASE0, 32'h00_AB_CD_EF, "BASE0 read right after its write");
    expect_read(ID, ID_VALUE, "ID back to back");

    load_case("tone");
    apply_setup(1);

    // Table read-back, and the window staging register
    foreach (setup_address[i])
      if (setup_address[i] >= TWIDDLE_A && setup_address[i] < 16'h2200 && (setup_address[i] & 16'h3F) == 16'h15)
        expect_read(setup_address[i], setup_data[i], "twiddle table read-back");
    for (int i = 0; i < setup_address.size(); i++)
      if (setup_address[i] == WINDOW + 16'h0042) begin
        first = setup_data[i];
        expect_read(WINDOW + 16'h0042, first, "window word read-back");
        reg_write(WINDOW + 16'h0042, ~first);
        expect_read(WINDOW + 16'h0042, first, "window even half before its odd half");
        reg_read(WINDOW + 16'h0043, second);
        reg_write(WINDOW + 16'h0043, second);
        expect_read(WINDOW + 16'h0042, ~first, "window even half after its odd half");
        reg_write(WINDOW + 16'h0042, first);
        reg_write(WINDOW + 16'h0043, second);
        expect_read(WINDOW + 16'h0042, first, "window row restored");
      end

    arm_streams(0, 30, 0);
    start_case();
    wait_clocks(600);

    // Busy engine: tables closed, configuration and commands dropped
    reg_read(STATUS, data);
    if (!data[0])
      fail($sformatf("STATUS %h does not show BUSY during a sweep", data));
    reg_write(STATUS, 32'd1 << BUSY_ACCESS);
    expect_read(WINDOW + 16'h0010, 0, "window read while busy");
    reg_read(STATUS, data);
    if (!data[BUSY_ACCESS])
      fail("BUSY_ACCESS not set by a window read while busy");
    reg_write(STATUS, 32'd1 << BUSY_ACCESS);
    reg_read(STATUS, data);
    if (data[BUSY_ACCESS])
      fail("BUSY_ACCESS not cleared by writing one");
    reg_write(TWIDDLE_A + 16'h0041, 32'hDEAD_BEEF);
    reg_write(TWIDDLE_B + 16'h0007, 32'h0BAD_F00D);
    reg_write(WINDOW + 16'h0020, 32'h1234_5678);
    reg_write(WINDOW + 16'h0021, 32'h9ABC_DEF0);
    expect_read(SPECTRUM + 16'h0010, 0, "spectrum read while busy");
    expect_read(ENTRIES, 0, "candidate read while busy");
    reg_read(STATUS, data);
    if (!data[BUSY_ACCESS])
      fail("BUSY_ACCESS not set by table accesses while busy");
    reg_write(SCALING, 32'h0000_07FF);
    command(CMD_SWEEP);
    command(CMD_SCAN);
    reg_read(STATUS, data);
    if (!data[BUSY_ACCESS])
      fail("BUSY_ACCESS not set by a command while busy");

    wait_case_done(case_limit());
    finish_case("tone");
    foreach (setup_address[i])
      if (setup_address[i] == TWIDDLE_A + 16'h0041 || setup_address[i] == TWIDDLE_B + 16'h0007 ||
          setup_address[i] == WINDOW + 16'h0020 || setup_address[i] == WINDOW + 16'h0021 ||
          setup_address[i] == SCALING)
        expect_read(setup_address[i], setup_data[i], "register or table written while busy");

    // Result windows ignore writes
    reg_read(SPECTRUM + 16'h0123, first);
    reg_write(SPECTRUM + 16'h0123, ~first);
    expect_read(SPECTRUM + 16'h0123, first, "spectrum word after a write");
    reg_read(ENTRIES + 16'h0001, first);
    reg_write(ENTRIES + 16'h0001, ~first);
    expect_read(ENTRIES + 16'h0001, first, "candidate word after a write");
    expect_read(SATURATION, 0, "SATURATION after a sweep");

    // The same sweep again from idle
    reg_write(STATUS, 32'hFFFF_FF00);
    arm_streams(0, 30, 0);
    start_case();
    wait_case_done(case_limit());
    finish_case("tone, second sweep");

    // No stage scaled: FFT_SATURATED is set, and cleared by writing one
    load_case("clip");
    if (!case_saturates)
      fail("the clip case does not saturate the FFT");
    apply_setup(0);
    arm_streams(0, 30, 0);
    start_case();
    wait_case_done(case_limit());
    finish_case("clip");
    reg_write(STATUS, 32'd1 << BUSY_ACCESS);
    reg_read(STATUS, data);
    if (!data[FFT_SATURATED])
      fail($sformatf("STATUS %h: FFT_SATURATED cleared by writing one to BUSY_ACCESS", data));
    reg_write(STATUS, 32'd1 << FFT_SATURATED);
    expect_read(STATUS, 0, "STATUS after FFT_SATURATED was cleared");
  endtask

  // Sweeps of front end 1 with gaps in valid, then of front end 0
  task automatic run_sources();
    run_case("average", 35, 1);
    run_case("seams", 10, 1);
  endtask

  // A full table, then a scan that fills the table from front end 0 before
  // front end 1 meets SPLIT with a carrier whose frequency wraps through zero.
  task automatic run_dense();
    logic [31:0] drops;
    run_search_aborts();
    run_case("dense", 0, 1);
    if (case_sweep[3] && case_frames <= 2) begin
      reg_read(DROP_COUNT, drops);
      if (drops == 0)
        fail("continuous sweeps of two frames dropped no frame");
    end
    run_case("split", 0, 0);
    if (tune_next != tune_freq.size())
      fail($sformatf("%0d tune requests issued, the model expects %0d", tune_next, tune_freq.size()));
  endtask

  // ABORT in a search keeps the entries written so far and the count of
  // them (Interface specification, section Commands). A record loaded but not
  // yet written when the abort comes is lost, so COUNT must not name it. Run
  // first, while the candidate table holds no entry of the dense case: each
  // trial aborts the dense search a little later than the one before, every
  // entry below COUNT must be the model's, and the entry at COUNT, which no
  // earlier trial reached, must not be.
  task automatic run_search_aborts();
    logic [31:0]  status;
    logic [31:0]  count;
    logic [31:0]  data;
    logic [127:0] entry;
    int           tries;
    int           reached;
    int           distinct;
    int           previous;
    load_case("dense");
    apply_setup(1);
    reached = 0;
    distinct = 0;
    previous = -1;
    for (int trial = 0; trial < 12; trial++) begin
      arm_streams(0, 30, 0);
      start_case();
      tries = 0;
      do begin
        reg_read(STATUS, status);
        tries++;
        if (tries > 2000)
          fail($sformatf("abort trial %0d: no SEARCH_BUSY (STATUS %h)", trial, status));
      end while (!status[1]);
      wait_clocks(100 + 11 * trial);
      command(CMD_ABORT);
      wait_idle("after ABORT in a search");
      reg_read(CANDIDATES, count);
      if (count[8:0] == 0 || count[8:0] >= 9'(expect_entries.size()))
        fail($sformatf("abort trial %0d: CANDIDATES %h after ABORT in the search", trial, count));
      for (int e = 0; e <= int'(count[8:0]); e++) begin
        if (e != 0 && e != int'(count[8:0]) - 1 && e != int'(count[8:0]))
          continue;
        for (int w = 0; w < 4; w++) begin
          reg_read(ENTRIES + 16'(4 * e + w), data);
          entry[32 * w +: 32] = data;
        end
        if (e < int'(count[8:0]) && entry !== expect_entries[e])
          fail($sformatf("abort trial %0d: COUNT %0d, entry %0d reads %h, the model gives %h",
                         trial, count[8:0], e, entry, expect_entries[e]));
        if (e == int'(count[8:0]) && e >= reached && entry === expect_entries[e])
          fail($sformatf("abort trial %0d: COUNT %0d, but entry %0d was written", trial, count[8:0], e));
      end
      if (int'(count[8:0]) != previous)
        distinct++;
      previous = int'(count[8:0]);
      if (int'(count[8:0]) > reached)
        reached = int'(count[8:0]);
    end
    $display("aborts in the dense search: %0d distinct counts, up to %0d", distinct, reached);
    if (distinct < 4)
      fail($sformatf("aborts in the dense search gave only %0d distinct counts", distinct));
  endtask

  // Continuous one-frame sweeps of a stationary tone drop frames, and each
  // search must still give the single-sweep result. SWEEP_DONE is cleared
  // blindly around its next event to race the clear against the event. Last,
  // ABORT meets a frame stopped halfway out of the FFT.
  task automatic run_drops();
    logic [31:0] drops;
    logic [31:0] status;
    longint      seen [$];
    longint      period;
    longint      target;
    int          kept;
    int          lost;
    bit          high_at_ack;

    load_case("tone");
    apply_setup(1);
    irq_mask = 32'h1 << SWEEP_DONE;
    reg_write(IRQ_ENABLE, irq_mask);
    reg_write(SWEEP, case_sweep | 32'h8);
    case_sweep = case_sweep | 32'h8;
    arm_streams(0, 0, 1);
    start_case();

    for (int i = 0; i < 3; i++) begin
      wait_event(SWEEP_DONE, 40000, "SWEEP_DONE of a continuous sweep");
      seen.push_back(irq_rise_edge);
    end
    period = seen[2] - seen[1];
    $display("SWEEP_DONE every %0d clocks with drops", period);
    if (period < 2048 || period > 20000)
      fail($sformatf("continuous one-frame sweeps finish every %0d clocks", period));

    kept = 0;
    lost = 0;
    target = seen[2] + period;
    for (int trial = 0; trial < 16; trial++) begin
      longint aim;
      aim = target - 64 + 4 * trial;
      while (clk_edges < aim)
        @(negedge reg_clk);
      reg_write(IRQ_STATUS, 32'h1 << SWEEP_DONE);
      high_at_ack = irq_at_ack;
      while (clk_edges < target + 400)
        @(negedge reg_clk);
      reg_read(IRQ_STATUS, status);
      @(negedge reg_clk);
      if (reg_irq !== status[SWEEP_DONE])
        fail($sformatf("reg_irq %b disagrees with IRQ_STATUS %h", reg_irq, status));
      if (high_at_ack && !status[SWEEP_DONE])
        fail("reg_irq high at the reg_ack of a clear with no event pending");
      if (status[SWEEP_DONE]) begin
        kept++;
        reg_write(IRQ_STATUS, 32'h1 << SWEEP_DONE);
        if (irq_at_ack)
          fail("reg_irq still high at the reg_ack of the write that cleared SWEEP_DONE");
      end else
        lost++;
      target = target + period;
    end
    $display("clears against SWEEP_DONE: %0d events kept, %0d taken by the clear", kept, lost);
    if (kept == 0)
      fail("no SWEEP_DONE event survived a clear issued after it");

    wait_event(SWEEP_DONE, 40000, "SWEEP_DONE before the abort");
    reg_read(DROP_COUNT, drops);
    if (drops == 0)
      fail("continuous one-frame sweeps dropped no frame");
    $display("DROP_COUNT %0d", drops);
    finish_case("continuous tone with drops");

    // A plain sweep after the abort
    counters_moved = 1;
    irq_mask = 32'hF;
    case_sweep = case_sweep & ~32'h8;
    reg_write(IRQ_ENABLE, irq_mask);
    reg_write(SWEEP, case_sweep);
    reg_write(IRQ_STATUS, 32'hF);
    arm_streams(0, 30, 0);
    start_case();
    wait_case_done(case_limit());
    finish_case("tone after the abort");

    // The stream of a continuous sweep stops after sample 2046 of the frame
    // that follows its first last frame, so the FFT has given out all but the
    // last sample of that kept last frame. ABORT while every pipeline stands
    // still must stop the engine for good: no search starts, and each bin
    // stays as the plain sweep above wrote it.
    case_sweep = case_sweep | 32'h8;
    reg_write(SWEEP, case_sweep);
    arm_streams(0, 0, 1);
    fe_stop[0] = case_frames * 2048 + 2047;
    start_case();
    while (fe_index[0] < fe_stop[0])
      @(negedge clk);
    wait_clocks(200);
    command(CMD_ABORT);
    for (int i = 0; i < 6; i++) begin
      reg_read(STATUS, status);
      if (status[1:0] != 0)
        fail($sformatf("STATUS %h in read %0d after ABORT with the stream stopped", status, i));
      wait_clocks(400);
    end
    check_tables("tone after ABORT with the stream stopped");
  endtask

  // Scan with the channelizer model: ready at once and late, the old tuning
  // and a transient inside SETTLE, ch_valid high throughout. Every turn of a
  // candidate must take its exact number of clocks.
  task automatic run_scan();
    ch_every = 1;
    load_case("scan");
    turn_check = case_settle[15:0] != 0;
    apply_setup(1);
    arm_streams(10, 30, 0);
    start_case();
    wait_case_done(case_limit() + 64'(tune_freq.size()) * 400000);
    if (tune_next != tune_freq.size())
      fail($sformatf("%0d tune requests issued, the model expects %0d", tune_next, tune_freq.size()));
    finish_case("scan");
  endtask

  // Time-outs: a request accepted after its time-out and one never accepted.
  // A clk reset then drops the request that is still waiting.
  task automatic run_timeout();
    logic [31:0] data;
    int timed_out;
    ch_every = 4;
    load_case("timeout");
    apply_setup(1);
    arm_streams(0, 30, 0);
    start_case();
    wait_case_done(case_limit() + 64'(tune_freq.size()) * 1600000);
    if (tune_next != tune_freq.size())
      fail($sformatf("%0d tune requests issued, the model expects %0d", tune_next, tune_freq.size()));
    finish_case("timeout");
    timed_out = 0;
    foreach (expect_entries[e])
      if (expect_entries[e][29])
        timed_out++;
    if (timed_out > 0 && irq_events[TIMEOUT_IRQ] == 0)
      fail("candidates timed out without a TUNE_TIMEOUT event");
    if (tune_accepted > 0 && !tune_late)
      $display("note: no acceptance came after its time-out in this case");

    if (tune_open) begin
      reg_read(STATUS, data);
      if (!data[2])
        fail($sformatf("STATUS %h does not show TUNE_PENDING with a request waiting", data));
      rst_n = 0;
      wait_clocks(RESET_GRACE + 2);
      if (ch_tune_valid)
        fail("ch_tune_valid still high in a clk reset");
      pulse_reset(1, 20.0);
      reg_read(STATUS, data);
      if (data[2:0] != 0)
        fail($sformatf("STATUS %h after a clk reset with a request waiting", data));
      if (ch_tune_valid)
        fail("ch_tune_valid high after a clk reset");
    end
  endtask

  // Decimated channelizer sweep; rst_n inside a gap in valid, then the case
  // from scratch.
  task automatic run_envelope();
    logic [31:0] data;
    ch_every = 4;
    load_case("envelope");
    apply_setup(1);
    arm_streams(0, 30, 0);
    start_case();
    wait_clocks(3 * 2048 * 4 + 100);
    while ((clk_edges + 1) % ch_every != 2)
      @(negedge clk);
    ch_pause = 1;
    wait_clocks(2);
    pulse_reset(1, 12.0 * clk_period);
    expect_read(ID, ID_VALUE, "ID in the first clock after rst_n");
    wait_clocks(20);
    ch_pause = 0;
    reg_read(STATUS, data);
    if (data[1:0] != 0)
      fail($sformatf("STATUS %h after rst_n during a sweep", data));
    apply_setup(1);
    arm_streams(0, 30, 0);
    start_case();
    wait_case_done(case_limit());
    finish_case("envelope after rst_n in a gap");
  endtask

  // rst_n alone: during a sweep, during a read and during a write
  task automatic run_clk_reset();
    logic [31:0] data;
    logic [31:0] reset_value;
    bit early;

    reg_read(IRQ_ENABLE, reset_value);
    load_case("tone");
    apply_setup(1);
    arm_streams(0, 30, 0);
    start_case();
    wait_clocks(2048 * 2);
    wait_idle("after the sweep");
    finish_case("tone");

    // SWEEP_DONE stays pending, so that the reset must drop reg_irq.
    if (!reg_irq)
      fail("no interrupt after the sweep");
    arm_streams(0, 30, 0);
    start_case();
    wait_clocks(1500);
    reg_read(STATUS, data);
    if (!data[0])
      fail($sformatf("STATUS %h does not show BUSY during a sweep", data));
    pulse_reset(1, 40.0);
    expect_read(ID, ID_VALUE, "ID in the first clock after rst_n");
    expect_read(IRQ_ENABLE, reset_value, "IRQ_ENABLE after rst_n");
    reg_read(STATUS, data);
    if (data[2:0] != 0)
      fail($sformatf("STATUS %h after rst_n during a sweep", data));
    expect_read(IRQ_STATUS, 0, "IRQ_STATUS after rst_n");
    if (reg_irq)
      fail("reg_irq high after rst_n");

    // Reads and writes cut at several points of their crossing
    for (int delay = 1; delay <= 6; delay++) begin
      reg_write(IRQ_ENABLE, 32'h5);
      cut_access(1, 0, IRQ_ENABLE, 0, delay, early, data);
      if (data !== (early ? 32'h5 : reset_value))
        fail($sformatf("read cut by rst_n after %0d clocks returned %h", delay, data));
      expect_read(IRQ_ENABLE, reset_value, "IRQ_ENABLE after a read cut by rst_n");

      cut_access(1, 1, IRQ_ENABLE, 32'hA, delay, early, data);
      expect_read(IRQ_ENABLE, early ? reset_value : 32'hA, "IRQ_ENABLE after a write cut by rst_n");
    end

    irq_mask = 32'hF;
    apply_setup(1);
    arm_streams(0, 30, 0);
    start_case();
    wait_case_done(case_limit());
    finish_case("tone after rst_n");
  endtask

  // reg_rst_n alone: the sweep goes on untouched, accesses resume
  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] old;
    bit early;

    load_case("tone");
    apply_setup(1);
    arm_streams(0, 30, 0);
    start_case();
    wait_clocks(1500);
    cut_access(0, 0, STATUS, 0, 2, early, data);
    expect_read(ID, ID_VALUE, "ID in the first clock after reg_rst_n");
    reg_read(STATUS, data);
    if (!data[0])
      fail($sformatf("STATUS %h: the sweep did not survive reg_rst_n", data));
    pulse_reset(0, 30.0);
    expect_read(ID, ID_VALUE, "ID in the first clock after reg_rst_n");
    wait_case_done(case_limit());
    finish_case("tone across reg_rst_n");

    for (int delay = 1; delay <= 6; delay++) begin
      reg_read(IRQ_ENABLE, old);
      cut_access(0, 1, IRQ_ENABLE, {28'd0, 4'(delay)} ^ old, delay, early, data);
      expect_read(ID, ID_VALUE, "ID in the first clock after reg_rst_n");
      reg_read(IRQ_ENABLE, data);
      if (data !== old && data !== ({28'd0, 4'(delay)} ^ old))
        fail($sformatf("write cut by reg_rst_n left IRQ_ENABLE %h, neither %h nor the new value", data, old));
      if (early && data === old)
        fail("write acknowledged before reg_rst_n was not performed");
    end

    // The interrupt survives a reg_clk reset, since its source is on clk.
    reg_write(IRQ_ENABLE, 32'hF);
    irq_mask = 32'hF;
    arm_streams(0, 30, 0);
    start_case();
    wait_clocks(2048 * 2 + 1000);
    for (int i = 0; i < 40000 && !reg_irq; i++)
      @(negedge clk);
    if (!reg_irq)
      fail("no interrupt after the sweep");
    pulse_reset(0, 30.0);
    expect_read(IRQ_STATUS, 32'h1 << SWEEP_DONE, "IRQ_STATUS after reg_rst_n");
    for (int i = 0; i < 10 && !reg_irq; i++)
      @(negedge reg_clk);
    if (!reg_irq)
      fail("reg_irq did not return after reg_rst_n with SWEEP_DONE pending");
    wait_idle("after the sweep");
    check_tables("tone after reg_rst_n with an interrupt pending");
  endtask

  // The clock count of a SNAPSHOT moves with the bench's own count of clk
  // edges between the acknowledges, give or take the crossing of each.
  task automatic check_snapshot_clocks(input longint earlier_edge, input logic [31:0] earlier_clocks,
                                       input longint later_edge);
    logic [31:0] clocks;
    longint      counted;
    longint      difference;
    reg_read(SNAP_CLOCKS, clocks);
    counted = later_edge - earlier_edge;
    difference = longint'(clocks - earlier_clocks) - counted;
    if (difference > 12 || difference < -12)
      fail($sformatf("SNAP_CLOCKS moved by %0d between two snapshots %0d clocks apart",
                     clocks - earlier_clocks, counted));
  endtask

  // Continuous sweeps of fe0 at full rate: clocks per spectrum from the
  // engine's counters, no drops, and the model's result.
  task automatic run_workload();
    logic [31:0] frames_before;
    logic [31:0] clocks_before;
    logic [31:0] frames_after;
    logic [31:0] clocks_after;
    logic [31:0] frames;
    logic [31:0] drops;
    longint snapshot_edge;
    int sweeps_done;
    bit measured;

    load_case("workload");
    if (!case_sweep[3])
      fail("the workload case is not a continuous sweep");
    apply_setup(1);
    arm_streams(0, 0, 1);
    start_case();
    wait_event(SWEEP_DONE, case_limit(), "first SWEEP_DONE");
    command(CMD_SNAPSHOT);
    snapshot_edge = ack_clk_edge;
    reg_read(SNAP_FRAMES, frames_before);
    reg_read(SNAP_CLOCKS, clocks_before);
    wait_clocks(500);
    expect_read(SNAP_FRAMES, frames_before, "SNAP_FRAMES with no SNAPSHOT since");
    expect_read(SNAP_CLOCKS, clocks_before, "SNAP_CLOCKS with no SNAPSHOT since");
    sweeps_done = 1;
    measured = 0;

    // Both snapshots follow a served SWEEP_DONE by the same accesses, so
    // they fall at the same point of a frame.
    while (sweeps_done < case_sweeps) begin
      wait_event(SWEEP_DONE, 64'(case_frames) * 2048 * 4, "SWEEP_DONE");
      sweeps_done++;
    end
    command(CMD_SNAPSHOT);
    check_snapshot_clocks(snapshot_edge, clocks_before, ack_clk_edge);
    reg_read(SNAP_FRAMES, frames_after);
    reg_read(SNAP_CLOCKS, clocks_after);
    measured = frames_after - frames_before >= 8;
    reg_read(DROP_COUNT, drops);
    if (drops != 0)
      fail($sformatf("DROP_COUNT reads %0d in the sustained workload", drops));
    finish_case("workload");

    // Too few sweeps in the case for eight spectra: measure on a second run.
    if (!measured) begin
      reg_write(IRQ_STATUS, 32'hF);
      arm_streams(0, 0, 1);
      start_case();
      wait_event(SWEEP_DONE, case_limit(), "first SWEEP_DONE");
      command(CMD_SNAPSHOT);
      reg_read(SNAP_FRAMES, frames_before);
      reg_read(SNAP_CLOCKS, clocks_before);
      for (int i = 0; i * case_frames < 8; i++)
        wait_event(SWEEP_DONE, 64'(case_frames) * 2048 * 4, "SWEEP_DONE");
      command(CMD_SNAPSHOT);
      reg_read(SNAP_FRAMES, frames_after);
      reg_read(SNAP_CLOCKS, clocks_after);
      reg_read(DROP_COUNT, drops);
      if (drops != 0)
        fail($sformatf("DROP_COUNT reads %0d in the sustained workload", drops));
      command(CMD_ABORT);
      wait_idle("after ABORT");
    end

    if (frames_after - frames_before < 8)
      fail($sformatf("only %0d spectra between the snapshots", frames_after - frames_before));
    $display("%0d spectra in %0d clocks", frames_after - frames_before, clocks_after - clocks_before);
    frames = frames_after - frames_before;
    $display("FIGURE spectrum_cycles %0d", (clocks_after - clocks_before + frames / 2) / frames);
  endtask

endmodule
