// Register file, table access, interrupt and counters of the engine.
module bse_control #(
  parameter int WINDOW_READ_LATENCY  = 3,  // clocks from tbl_ack to valid tbl_rdata, per unit
  parameter int TWIDDLE_READ_LATENCY = 3,
  parameter int SEARCH_READ_LATENCY  = 0,
  parameter int ENTRY_READ_LATENCY   = 0   // clocks from ent_ack to valid ent_rdata
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         acc_valid,
  input  logic         acc_we,
  input  logic [15:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,
  output logic         irq_level,

  output logic         abort,
  output logic [10:0]  fft_scale,
  output logic [4:0]   power_offset,
  output logic [3:0]   average_shift,

  output logic         cmd_valid,
  output logic [1:0]   cmd_source,
  output logic         cmd_envelope,
  output logic [7:0]   cmd_frames,
  output logic [15:0]  cmd_settle,
  input  logic         cmd_accept,
  input  logic         last_accepted,
  input  logic         drop,
  input  logic         input_idle,
  output logic         tune_accepted,

  input  logic         y_valid,
  input  logic [10:0]  y_index,
  input  logic         fft_saturated,

  output logic         search_envelope,
  output logic [1:0]   search_source,
  output logic [23:0]  search_base,
  output logic [23:0]  search_split,
  output logic         search_use_split,
  output logic         search_keep_below,
  output logic         search_append,
  output logic [7:0]   search_entry,
  output logic [3:0]   search_decim,
  output logic [2:0]   search_smooth,
  output logic [7:0]   search_step_limit,
  output logic [15:0]  search_threshold,
  output logic [9:0]   search_kmin,
  input  logic         search_busy,
  input  logic         search_done,
  input  logic [8:0]   cand_count,
  input  logic [15:0]  cand_overflow,

  output logic         ent_req,
  output logic         ent_we,
  output logic [7:0]   ent_index,
  output logic [127:0] ent_wdata,
  input  logic         ent_ack,
  input  logic [127:0] ent_rdata,

  output logic         window_tbl_req,
  output logic         twiddle_tbl_req,
  output logic         search_tbl_req,
  output logic         tbl_we,            // shared by the three table ports
  output logic         tbl_sel,
  output logic [9:0]   tbl_addr,
  output logic [31:0]  tbl_wdata,
  input  logic         window_tbl_ack,
  input  logic [31:0]  window_tbl_rdata,
  input  logic         twiddle_tbl_ack,
  input  logic [31:0]  twiddle_tbl_rdata,
  input  logic         search_tbl_ack,
  input  logic [31:0]  search_tbl_rdata,

  output logic         ch_tune_valid,
  output logic [23:0]  ch_tune_freq,
  output logic [3:0]   ch_tune_decim,
  input  logic         ch_tune_ready
);

  // REGISTER INDEX
  localparam logic [4:0] ID           = 5'h00;
  localparam logic [4:0] CONTROL      = 5'h01;
  localparam logic [4:0] STATUS       = 5'h02;
  localparam logic [4:0] IRQ_STATUS   = 5'h03;
  localparam logic [4:0] IRQ_ENABLE   = 5'h04;
  localparam logic [4:0] SWEEP        = 5'h05;
  localparam logic [4:0] SCALING      = 5'h06;
  localparam logic [4:0] SEARCH       = 5'h07;
  localparam logic [4:0] LINE         = 5'h08;
  localparam logic [4:0] TUNE_TIMEOUT = 5'h09;
  localparam logic [4:0] SETTLE       = 5'h0A;
  localparam logic [4:0] BASE0        = 5'h0B;
  localparam logic [4:0] BASE1        = 5'h0C;
  localparam logic [4:0] SPLIT        = 5'h0D;
  localparam logic [4:0] CANDIDATES   = 5'h0E;
  localparam logic [4:0] FRAME_COUNT  = 5'h0F;
  localparam logic [4:0] DROP_COUNT   = 5'h10;
  localparam logic [4:0] SNAP_FRAMES  = 5'h11;
  localparam logic [4:0] SNAP_CLOCKS  = 5'h12;
  localparam logic [4:0] SATURATION   = 5'h13;

  localparam logic [31:0] ID_VALUE = 32'h4253_4531;

  // ENGINE STATE
  // Registered, so a start command is seen as busy one clock late. Only a
  // register access starts the engine, and the next access comes much later.
  logic sequencer_active;
  logic engine_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_idle <= 1'b0;
    end else begin
      engine_idle <= !sequencer_active && input_idle && !search_busy;
    end
  end

  // DECODE
  logic        decode_valid;
  logic        decode_we;
  logic [31:0] decode_wdata;
  logic        decode_register;
  logic [4:0]  decode_index;
  logic        decode_window;
  logic        decode_twiddle;
  logic        decode_spectrum;
  logic        decode_candidate;
  logic [9:0]  decode_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= acc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      decode_we <= acc_we;
      decode_wdata <= acc_wdata;
      decode_register <= (acc_addr[15:5] == 11'd0) && (acc_addr[4:0] <= SATURATION);
      decode_index <= acc_addr[4:0];
      decode_window <= (acc_addr[15:9] == 7'h08);
      decode_twiddle <= (acc_addr[15:9] == 7'h10);
      decode_spectrum <= (acc_addr[15:10] == 6'h0C);
      decode_candidate <= (acc_addr[15:10] == 6'h10);
      decode_offset <= acc_addr[9:0];
    end
  end

  // EXECUTE
  logic decode_table;
  logic register_write;
  logic table_busy;
  logic table_request;

  assign decode_table = decode_window || decode_twiddle || decode_spectrum || decode_candidate;
  assign register_write = decode_valid && decode_register && decode_we;
  assign table_busy = decode_valid && decode_table && !engine_idle;
  assign table_request = decode_valid && decode_table && engine_idle && !(decode_we && (decode_spectrum || decode_candidate));

  function automatic logic write_to(input logic [4:0] index);
    return register_write && (decode_index == index);
  endfunction

  // CONFIGURATION
  // Written only while the engine is idle, otherwise the write is dropped and
  // BUSY_ACCESS is set. Out-of-range fields are stored at the nearest limit.
  logic        configuration_write;
  logic        configuration_busy;
  logic [1:0]  sweep_source;
  logic        sweep_envelope;
  logic        sweep_continuous;
  logic [7:0]  sweep_frames;
  logic [7:0]  line_frames;
  logic [23:0] tune_timeout;
  logic [15:0] settle;
  logic [23:0] base0;
  logic [23:0] base1;

  assign configuration_write = register_write && (decode_index >= SWEEP) && (decode_index <= SPLIT);
  assign configuration_busy = configuration_write && !engine_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_source <= 2'd0;
      sweep_envelope <= 1'b0;
      sweep_continuous <= 1'b0;
      sweep_frames <= 8'd3;
      fft_scale <= 11'h7FF;
      power_offset <= 5'd16;
      average_shift <= 4'd2;
      search_smooth <= 3'd2;
      search_step_limit <= 8'd128;
      search_threshold <= 16'h1000;
      search_kmin <= 10'd8;
      line_frames <= 8'd7;
      tune_timeout <= 24'd1_000_000;
      settle <= 16'd1024;
      base0 <= 24'd0;
      base1 <= 24'd0;
      search_split <= 24'd0;
    end else if (configuration_write && engine_idle) begin
      case (decode_index)
        SWEEP: begin
          sweep_source <= decode_wdata[1:0];
          sweep_envelope <= decode_wdata[2];
          sweep_continuous <= decode_wdata[3];
          sweep_frames <= decode_wdata[15:8];
        end
        SCALING: begin
          fft_scale <= decode_wdata[10:0];
          power_offset <= (decode_wdata[20:16] > 5'd16) ? 5'd16 : decode_wdata[20:16];
          average_shift <= (decode_wdata[27:24] > 4'd8) ? 4'd8 : decode_wdata[27:24];
        end
        SEARCH: begin
          search_smooth <= (decode_wdata[2:0] > 3'd4) ? 3'd4 : decode_wdata[2:0];
          search_step_limit <= (decode_wdata[15:8] == 8'd0) ? 8'd1 : decode_wdata[15:8];
          search_threshold <= decode_wdata[31:16];
        end
        LINE: begin
          search_kmin <= decode_wdata[9:0];
          line_frames <= decode_wdata[23:16];
        end
        TUNE_TIMEOUT: begin
          tune_timeout <= decode_wdata[23:0];
        end
        SETTLE: begin
          settle <= decode_wdata[15:0];
        end
        BASE0: begin
          base0 <= decode_wdata[23:0];
        end
        BASE1: begin
          base1 <= decode_wdata[23:0];
        end
        default: begin
          search_split <= decode_wdata[23:0];
        end
      endcase
    end
  end

  // COMMANDS
  // ABORT wins over a start in the same write, and SCAN over SWEEP.
  logic control_write;
  logic command_start;
  logic start_sweep;
  logic start_scan;
  logic command_busy;
  logic snapshot;

  assign control_write = register_write && (decode_index == CONTROL);
  assign command_start = control_write && !decode_wdata[2] && (decode_wdata[0] || decode_wdata[1]);
  assign start_scan = command_start && engine_idle && decode_wdata[1];
  assign start_sweep = command_start && engine_idle && !decode_wdata[1];
  assign command_busy = command_start && !engine_idle;
  assign snapshot = control_write && decode_wdata[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      abort <= 1'b0;
    end else begin
      abort <= control_write && decode_wdata[2];
    end
  end

  // SEQUENCER
  logic sweep_done;
  logic scan_done;
  logic tune_timed_out;

  bse_control_sequencer #(
    .ENTRY_READ_LATENCY (ENTRY_READ_LATENCY)
  ) u_sequencer (
    .clk               (clk),
    .rst               (rst),
    .abort             (abort),
    .start_sweep       (start_sweep),
    .start_scan        (start_scan),
    .sweep_source      (sweep_source),
    .sweep_envelope    (sweep_envelope),
    .sweep_continuous  (sweep_continuous),
    .sweep_frames      (sweep_frames),
    .line_frames       (line_frames),
    .settle            (settle),
    .tune_timeout      (tune_timeout),
    .active            (sequencer_active),
    .sweep_done        (sweep_done),
    .scan_done         (scan_done),
    .tune_timed_out    (tune_timed_out),
    .cmd_valid         (cmd_valid),
    .cmd_source        (cmd_source),
    .cmd_envelope      (cmd_envelope),
    .cmd_frames        (cmd_frames),
    .cmd_settle        (cmd_settle),
    .cmd_accept        (cmd_accept),
    .last_accepted     (last_accepted),
    .tune_accepted     (tune_accepted),
    .search_envelope   (search_envelope),
    .search_source     (search_source),
    .search_use_split  (search_use_split),
    .search_keep_below (search_keep_below),
    .search_append     (search_append),
    .search_entry      (search_entry),
    .search_decim      (search_decim),
    .search_done       (search_done),
    .cand_count        (cand_count),
    .ent_req           (ent_req),
    .ent_we            (ent_we),
    .ent_index         (ent_index),
    .ent_wdata         (ent_wdata),
    .ent_ack           (ent_ack),
    .ent_rdata         (ent_rdata),
    .ch_tune_valid     (ch_tune_valid),
    .ch_tune_freq      (ch_tune_freq),
    .ch_tune_decim     (ch_tune_decim),
    .ch_tune_ready     (ch_tune_ready)
  );

  assign search_base = (search_source == 2'd1) ? base1 : base0;

  // STATUS
  // Sticky bits, cleared by writing one. An event in the clock of its clear wins.
  logic busy_access;
  logic saturated;
  logic status_write;

  assign status_write = register_write && (decode_index == STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_access <= 1'b0;
      saturated <= 1'b0;
    end else begin
      busy_access <= (busy_access && !(status_write && decode_wdata[8])) || configuration_busy || command_busy
                   || table_busy;
      saturated <= (saturated && !(status_write && decode_wdata[9])) || fft_saturated;
    end
  end

  // INTERRUPT
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic [3:0] irq_event;
  logic [3:0] irq_clear;

  assign irq_event = {tune_timed_out, drop, scan_done, sweep_done};
  assign irq_clear = (register_write && (decode_index == IRQ_STATUS)) ? decode_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (write_to(IRQ_ENABLE)) begin
        irq_enable <= decode_wdata[3:0];
      end
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // COUNTERS
  logic        spectrum_out;
  logic [31:0] frame_count;
  logic [15:0] drop_count;
  logic [31:0] clock_count;
  logic [31:0] snap_frames;
  logic [31:0] snap_clocks;

  always_ff @(posedge clk) begin
    if (rst) begin
      spectrum_out <= 1'b0;
      frame_count <= 32'd0;
      drop_count <= 16'd0;
      clock_count <= 32'd0;
      snap_frames <= 32'd0;
      snap_clocks <= 32'd0;
    end else begin
      spectrum_out <= y_valid && (y_index == 11'd0);
      clock_count <= clock_count + 32'd1;
      if (spectrum_out) begin
        frame_count <= frame_count + 32'd1;
      end
      if (drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (snapshot) begin
        snap_frames <= frame_count;
        snap_clocks <= clock_count;
      end
    end
  end

  // READ MULTIPLEXER
  // SATURATION keeps its own leg, reading zero.
  logic [31:0] register_value;

  always_comb begin
    case (decode_index)
      ID:           register_value = ID_VALUE;
      STATUS:       register_value = {22'd0, saturated, busy_access, 5'd0, ch_tune_valid, search_busy, !engine_idle};
      IRQ_STATUS:   register_value = {28'd0, irq_status};
      IRQ_ENABLE:   register_value = {28'd0, irq_enable};
      SWEEP:        register_value = {16'd0, sweep_frames, 4'd0, sweep_continuous, sweep_envelope, sweep_source};
      SCALING:      register_value = {4'd0, average_shift, 3'd0, power_offset, 5'd0, fft_scale};
      SEARCH:       register_value = {search_threshold, search_step_limit, 5'd0, search_smooth};
      LINE:         register_value = {8'd0, line_frames, 6'd0, search_kmin};
      TUNE_TIMEOUT: register_value = {8'd0, tune_timeout};
      SETTLE:       register_value = {16'd0, settle};
      BASE0:        register_value = {8'd0, base0};
      BASE1:        register_value = {8'd0, base1};
      SPLIT:        register_value = {8'd0, search_split};
      CANDIDATES:   register_value = {cand_overflow, 7'd0, cand_count};
      FRAME_COUNT:  register_value = frame_count;
      DROP_COUNT:   register_value = {16'd0, drop_count};
      SNAP_FRAMES:  register_value = snap_frames;
      SNAP_CLOCKS:  register_value = snap_clocks;
      SATURATION:   register_value = 32'd0;
      default:      register_value = 32'd0;
    endcase
  end

  // TABLE PORTS
  // One request at a time. Read data are taken a fixed number of clocks
  // after the unit's acknowledge.
  logic       table_waiting;
  logic [2:0] table_wait;
  logic       table_ack;
  logic [2:0] table_latency;
  logic [31:0] table_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_tbl_req <= 1'b0;
      twiddle_tbl_req <= 1'b0;
      search_tbl_req <= 1'b0;
    end else begin
      window_tbl_req <= table_request && decode_window;
      twiddle_tbl_req <= table_request && decode_twiddle;
      search_tbl_req <= table_request && (decode_spectrum || decode_candidate);
    end
  end

  always_ff @(posedge clk) begin
    if (table_request) begin
      tbl_we <= decode_we;
      tbl_sel <= decode_twiddle ? decode_offset[8] : decode_candidate;
      tbl_addr <= decode_offset;
      tbl_wdata <= decode_wdata;
    end
  end

  assign table_ack = window_tbl_ack || twiddle_tbl_ack || search_tbl_ack;

  always_comb begin
    if (decode_window) begin
      table_latency = 3'(WINDOW_READ_LATENCY);
      table_rdata = window_tbl_rdata;
    end else if (decode_twiddle) begin
      table_latency = 3'(TWIDDLE_READ_LATENCY);
      table_rdata = twiddle_tbl_rdata;
    end else begin
      table_latency = 3'(SEARCH_READ_LATENCY);
      table_rdata = search_tbl_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_waiting <= 1'b0;
      table_wait <= 3'd0;
    end else if (table_request) begin
      table_waiting <= 1'b1;
    end else if (table_waiting && table_ack) begin
      table_waiting <= 1'b0;
      table_wait <= (tbl_we || table_latency == 3'd0) ? 3'd0 : table_latency;
    end else if (table_wait != 3'd0) begin
      table_wait <= table_wait - 3'd1;
    end
  end

  // COMPLETION
  // acc_done rises two clocks after the execute clock, one after irq_level
  // has taken the effect of the access. The bridge relies on that order.
  logic finish;
  logic table_finish;

  assign table_finish = (table_waiting && table_ack && (tbl_we || table_latency == 3'd0)) || (table_wait == 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      finish <= 1'b0;
      acc_done <= 1'b0;
    end else begin
      finish <= (decode_valid && !table_request) || table_finish;
      acc_done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (decode_valid && !table_request) begin
      acc_rdata <= (decode_register && !decode_we) ? register_value : 32'd0;
    end else if (table_finish) begin
      acc_rdata <= tbl_we ? 32'd0 : table_rdata;
    end
  end

endmodule
