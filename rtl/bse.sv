// Blind-scan spectrum engine, top level.
module bse #(
  parameter int DATA_WIDTH = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        fe0_valid,
  input  logic [11:0] fe0_i,
  input  logic [11:0] fe0_q,
  input  logic        fe1_valid,
  input  logic [11:0] fe1_i,
  input  logic [11:0] fe1_q,

  input  logic        ch_valid,
  input  logic [15:0] ch_i,
  input  logic [15:0] ch_q,
  output logic        ch_tune_valid,
  output logic [23:0] ch_tune_freq,
  output logic [3:0]  ch_tune_decim,
  input  logic        ch_tune_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        scan_en,
  input  logic        test_mode,          // used by the flow only
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam int DW = DATA_WIDTH;

  // The scan chains are stitched by the flow.
  assign scan_out = 17'd0;

  // RESETS
  logic rst;                              // rst_n into clk, the logic reset
  logic port_rst;                         // reg_rst_n into clk, seen by the clk half of the bridge
  logic reg_rst;                          // reg_rst_n into reg_clk, the bus-half reset
  logic reg_logic_rst;                    // rst_n into reg_clk, seen by the bus half

  bse_reset_sync u_rst_clk (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (rst)
  );

  bse_reset_sync u_rst_port_clk (
    .clk   (clk),
    .rst_n (reg_rst_n),
    .reset (port_rst)
  );

  bse_reset_sync u_rst_reg_clk (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .reset (reg_rst)
  );

  bse_reset_sync u_rst_logic_reg_clk (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .reset (reg_logic_rst)
  );

  // UNIT SIGNALS
  logic          abort;
  logic [10:0]   fft_scale;
  logic [4:0]    power_offset;
  logic [3:0]    average_shift;

  logic          cmd_valid;
  logic [1:0]    cmd_source;
  logic          cmd_envelope;
  logic [7:0]    cmd_frames;
  logic [15:0]   cmd_settle;
  logic          cmd_accept;
  logic          last_accepted;
  logic          drop;
  logic          input_idle;
  logic          tune_accepted;

  logic          x_valid;
  logic [DW-1:0] x_re;
  logic [DW-1:0] x_im;
  logic          x_sof;
  logic          x_first;
  logic          x_last;
  logic          x_discard;

  logic          y_valid;
  logic [DW-1:0] y_re;
  logic [DW-1:0] y_im;
  logic [10:0]   y_index;
  logic          y_first;
  logic          y_last;
  logic          y_discard;
  logic          fft_saturated;

  logic          p_valid;
  logic [15:0]   p_power;
  logic [10:0]   p_index;
  logic          p_first;
  logic          p_last;
  logic          p_discard;

  logic          spec_we;
  logic [7:0]    spec_addr;
  logic [127:0]  spec_wdata;
  logic          spec_done;
  logic [1:0]    bin_clipped;

  logic          search_envelope;
  logic [1:0]    search_source;
  logic [23:0]   search_base;
  logic [23:0]   search_split;
  logic          search_use_split;
  logic          search_keep_below;
  logic          search_append;
  logic [7:0]    search_entry;
  logic [3:0]    search_decim;
  logic [2:0]    search_smooth;
  logic [7:0]    search_step_limit;
  logic [15:0]   search_threshold;
  logic [9:0]    search_kmin;
  logic          search_busy;
  logic          search_done;
  logic [8:0]    cand_count;
  logic [15:0]   cand_overflow;

  logic          ent_req;
  logic          ent_we;
  logic [7:0]    ent_index;
  logic [127:0]  ent_wdata;
  logic          ent_ack;
  logic [127:0]  ent_rdata;

  logic          window_tbl_req;
  logic          twiddle_tbl_req;
  logic          search_tbl_req;
  logic          tbl_we;
  logic          tbl_sel;
  logic [9:0]    tbl_addr;
  logic [31:0]   tbl_wdata;
  logic          window_tbl_ack;
  logic [31:0]   window_tbl_rdata;
  logic          twiddle_tbl_ack;
  logic [31:0]   twiddle_tbl_rdata;
  logic          search_tbl_ack;
  logic [31:0]   search_tbl_rdata;

  logic          acc_valid;
  logic          acc_we;
  logic [15:0]   acc_addr;
  logic [31:0]   acc_wdata;
  logic          acc_done;
  logic [31:0]   acc_rdata;
  logic          irq_level;

  // INPUT STAGE
  bse_input #(
    .DATA_WIDTH (DW)
  ) u_input (
    .clk           (clk),
    .rst           (rst),
    .abort         (abort),
    .test_enable   (scan_en),
    .fe0_valid     (fe0_valid),
    .fe0_i         (fe0_i),
    .fe0_q         (fe0_q),
    .fe1_valid     (fe1_valid),
    .fe1_i         (fe1_i),
    .fe1_q         (fe1_q),
    .ch_valid      (ch_valid),
    .ch_i          (ch_i),
    .ch_q          (ch_q),
    .cmd_valid     (cmd_valid),
    .cmd_source    (cmd_source),
    .cmd_envelope  (cmd_envelope),
    .cmd_frames    (cmd_frames),
    .cmd_settle    (cmd_settle),
    .cmd_accept    (cmd_accept),
    .tune_accepted (tune_accepted),
    .search_done   (search_done),
    .last_accepted (last_accepted),
    .drop          (drop),
    .input_idle    (input_idle),
    .tbl_req       (window_tbl_req),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr[8:0]),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (window_tbl_ack),
    .tbl_rdata     (window_tbl_rdata),
    .x_valid       (x_valid),
    .x_re          (x_re),
    .x_im          (x_im),
    .x_sof         (x_sof),
    .x_first       (x_first),
    .x_last        (x_last),
    .x_discard     (x_discard)
  );

  // FFT
  bse_fft #(
    .DATA_WIDTH (DW)
  ) u_fft (
    .clk           (clk),
    .rst           (rst),
    .abort         (abort),
    .test_enable   (scan_en),
    .fft_scale     (fft_scale),
    .tbl_req       (twiddle_tbl_req),
    .tbl_we        (tbl_we),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr[7:0]),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (twiddle_tbl_ack),
    .tbl_rdata     (twiddle_tbl_rdata),
    .x_valid       (x_valid),
    .x_re          (x_re),
    .x_im          (x_im),
    .x_sof         (x_sof),
    .x_first       (x_first),
    .x_last        (x_last),
    .x_discard     (x_discard),
    .y_valid       (y_valid),
    .y_re          (y_re),
    .y_im          (y_im),
    .y_index       (y_index),
    .y_first       (y_first),
    .y_last        (y_last),
    .y_discard     (y_discard),
    .fft_saturated (fft_saturated)
  );

  // BIN POWER
  bse_power #(
    .DATA_WIDTH (DW)
  ) u_power (
    .clk          (clk),
    .rst          (rst),
    .abort        (abort),
    .test_enable  (scan_en),
    .power_offset (power_offset),
    .y_valid      (y_valid),
    .y_re         (y_re),
    .y_im         (y_im),
    .y_index      (y_index),
    .y_first      (y_first),
    .y_last       (y_last),
    .y_discard    (y_discard),
    .p_valid      (p_valid),
    .p_power      (p_power),
    .p_index      (p_index),
    .p_first      (p_first),
    .p_last       (p_last),
    .p_discard    (p_discard)
  );

  // AVERAGER
  bse_average u_average (
    .clk           (clk),
    .rst           (rst),
    .abort         (abort),
    .test_enable   (scan_en),
    .average_shift (average_shift),
    .p_valid       (p_valid),
    .p_power       (p_power),
    .p_index       (p_index),
    .p_first       (p_first),
    .p_last        (p_last),
    .p_discard     (p_discard),
    .spec_we       (spec_we),
    .spec_addr     (spec_addr),
    .spec_wdata    (spec_wdata),
    .spec_done     (spec_done),
    .bin_clipped   (bin_clipped)
  );

  // SEARCH
  bse_search u_search (
    .clk           (clk),
    .rst           (rst),
    .abort         (abort),
    .test_enable   (scan_en),
    .spec_we       (spec_we),
    .spec_addr     (spec_addr),
    .spec_wdata    (spec_wdata),
    .spec_done     (spec_done),
    .envelope      (search_envelope),
    .source        (search_source),
    .base          (search_base),
    .split         (search_split),
    .use_split     (search_use_split),
    .keep_below    (search_keep_below),
    .append        (search_append),
    .entry         (search_entry),
    .decim         (search_decim),
    .smooth        (search_smooth),
    .step_limit    (search_step_limit),
    .threshold     (search_threshold),
    .kmin          (search_kmin),
    .search_busy   (search_busy),
    .search_done   (search_done),
    .cand_count    (cand_count),
    .cand_overflow (cand_overflow),
    .ent_req       (ent_req),
    .ent_we        (ent_we),
    .ent_index     (ent_index),
    .ent_wdata     (ent_wdata),
    .ent_ack       (ent_ack),
    .ent_rdata     (ent_rdata),
    .tbl_req       (search_tbl_req),
    .tbl_we        (tbl_we),
    .tbl_sel       (tbl_sel),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_ack       (search_tbl_ack),
    .tbl_rdata     (search_tbl_rdata)
  );

  // CONTROL
  bse_control #(
    .WINDOW_READ_LATENCY  (3),
    .TWIDDLE_READ_LATENCY (3),
    .SEARCH_READ_LATENCY  (0),
    .ENTRY_READ_LATENCY   (0)
  ) u_control (
    .clk               (clk),
    .rst               (rst),
    .acc_valid         (acc_valid),
    .acc_we            (acc_we),
    .acc_addr          (acc_addr),
    .acc_wdata         (acc_wdata),
    .acc_done          (acc_done),
    .acc_rdata         (acc_rdata),
    .irq_level         (irq_level),
    .abort             (abort),
    .fft_scale         (fft_scale),
    .power_offset      (power_offset),
    .average_shift     (average_shift),
    .cmd_valid         (cmd_valid),
    .cmd_source        (cmd_source),
    .cmd_envelope      (cmd_envelope),
    .cmd_frames        (cmd_frames),
    .cmd_settle        (cmd_settle),
    .cmd_accept        (cmd_accept),
    .last_accepted     (last_accepted),
    .drop              (drop),
    .input_idle        (input_idle),
    .tune_accepted     (tune_accepted),
    .y_valid           (y_valid),
    .y_index           (y_index),
    .fft_saturated     (fft_saturated),
    .search_envelope   (search_envelope),
    .search_source     (search_source),
    .search_base       (search_base),
    .search_split      (search_split),
    .search_use_split  (search_use_split),
    .search_keep_below (search_keep_below),
    .search_append     (search_append),
    .search_entry      (search_entry),
    .search_decim      (search_decim),
    .search_smooth     (search_smooth),
    .search_step_limit (search_step_limit),
    .search_threshold  (search_threshold),
    .search_kmin       (search_kmin),
    .search_busy       (search_busy),
    .search_done       (search_done),
    .cand_count        (cand_count),
    .cand_overflow     (cand_overflow),
    .ent_req           (ent_req),
    .ent_we            (ent_we),
    .ent_index         (ent_index),
    .ent_wdata         (ent_wdata),
    .ent_ack           (ent_ack),
    .ent_rdata         (ent_rdata),
    .window_tbl_req    (window_tbl_req),
    .twiddle_tbl_req   (twiddle_tbl_req),
    .search_tbl_req    (search_tbl_req),
    .tbl_we            (tbl_we),
    .tbl_sel           (tbl_sel),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .window_tbl_ack    (window_tbl_ack),
    .window_tbl_rdata  (window_tbl_rdata),
    .twiddle_tbl_ack   (twiddle_tbl_ack),
    .twiddle_tbl_rdata (twiddle_tbl_rdata),
    .search_tbl_ack    (search_tbl_ack),
    .search_tbl_rdata  (search_tbl_rdata),
    .ch_tune_valid     (ch_tune_valid),
    .ch_tune_freq      (ch_tune_freq),
    .ch_tune_decim     (ch_tune_decim),
    .ch_tune_ready     (ch_tune_ready)
  );

  // REGISTER BRIDGE
  bse_bridge u_bridge (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_logic_rst (reg_logic_rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata),
    .irq_level     (irq_level)
  );

endmodule
