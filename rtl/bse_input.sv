// Input stage with pin registers, sweep sequencer, squared envelope and window.
module bse_input #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  abort,
  input  logic                  test_enable,

  input  logic                  fe0_valid,
  input  logic [11:0]           fe0_i,
  input  logic [11:0]           fe0_q,
  input  logic                  fe1_valid,
  input  logic [11:0]           fe1_i,
  input  logic [11:0]           fe1_q,
  input  logic                  ch_valid,
  input  logic [15:0]           ch_i,
  input  logic [15:0]           ch_q,

  input  logic                  cmd_valid,
  input  logic [1:0]            cmd_source,      // 0 fe0, 1 fe1, 2 channelizer
  input  logic                  cmd_envelope,
  input  logic [7:0]            cmd_frames,      // N - 1
  input  logic [15:0]           cmd_settle,
  output logic                  cmd_accept,
  input  logic                  tune_accepted,   // registered tune transfer, high in the clock after its edge
  input  logic                  search_done,
  output logic                  last_accepted,
  output logic                  drop,
  output logic                  input_idle,

  input  logic                  tbl_req,
  input  logic                  tbl_we,
  input  logic [8:0]            tbl_addr,
  input  logic [31:0]           tbl_wdata,
  output logic                  tbl_ack,
  output logic [31:0]           tbl_rdata,

  output logic                  x_valid,
  output logic [DATA_WIDTH-1:0] x_re,
  output logic [DATA_WIDTH-1:0] x_im,
  output logic                  x_sof,
  output logic                  x_first,
  output logic                  x_last,
  output logic                  x_discard
);

  localparam int DW = DATA_WIDTH;

  localparam logic [1:0] IDLE   = 2'd0;
  localparam logic [1:0] SETTLE = 2'd1;
  localparam logic [1:0] RUN    = 2'd2;
  localparam logic [1:0] FLUSH  = 2'd3;

  // PIN REGISTERS
  logic        fe0_valid_pin;
  logic [11:0] fe0_i_pin;
  logic [11:0] fe0_q_pin;
  logic        fe1_valid_pin;
  logic [11:0] fe1_i_pin;
  logic [11:0] fe1_q_pin;
  logic        ch_valid_pin;
  logic [15:0] ch_i_pin;
  logic [15:0] ch_q_pin;

  always_ff @(posedge clk) begin
    if (rst) begin
      fe0_valid_pin <= 1'b0;
      fe1_valid_pin <= 1'b0;
      ch_valid_pin <= 1'b0;
    end else begin
      fe0_valid_pin <= fe0_valid;
      fe1_valid_pin <= fe1_valid;
      ch_valid_pin <= ch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fe0_i_pin <= fe0_i;
    fe0_q_pin <= fe0_q;
    fe1_i_pin <= fe1_i;
    fe1_q_pin <= fe1_q;
    ch_i_pin <= ch_i;
    ch_q_pin <= ch_q;
  end

  // SETTLE TIMER
  // Clocks since the tune transfer edge t0. The registered transfer is high
  // in the clock that holds the sample of edge t0, which counts as zero.
  logic [15:0] since_tune;
  logic [15:0] since_tune_next;

  always_comb begin
    if (rst || abort) begin
      since_tune_next = 16'hFFFF;
    end else if (tune_accepted) begin
      since_tune_next = 16'd1;
    end else if (since_tune != 16'hFFFF) begin
      since_tune_next = since_tune + 16'd1;
    end else begin
      since_tune_next = since_tune;
    end
  end

  always_ff @(posedge clk) begin
    since_tune <= since_tune_next;
  end

  // SWEEP SEQUENCER
  logic [1:0]  state;
  logic [1:0]  source;
  logic        envelope;
  logic [7:0]  frames;
  logic [15:0] settle;
  logic [10:0] sample;          // next sample of the frame, or flush sample
  logic [7:0]  frame;           // frames kept so far in this sweep
  logic        frame_first;
  logic        frame_last;
  logic        frame_discard;
  logic        busy;            // spectrum memory held by a last frame or its search

  logic [1:0]  active_source;
  logic        active_envelope;
  logic        active_valid;
  logic        settle_ok;
  logic        idle_accept;
  logic        accept;
  logic        take;
  logic        flush_take;
  logic        frame_start;
  logic        frame_end;
  logic [7:0]  active_frames;
  logic [7:0]  active_frame;
  logic        would_be_last;
  logic        spectrum_busy;
  logic        dropping;
  logic        next_first;
  logic        next_last;
  logic        next_discard;
  logic        sweep_end;
  logic        continue_sweep;

  // SETTLE COMPARE
  // Both compares run a clock ahead on the next timer value, so the settle
  // time from control reaches flip-flops only. A command is compared with the
  // settle time of the previous clock. Control changes that time only while
  // cmd_valid is low, or to zero, and zero is taken from the port at once.
  logic command_settled;        // since_tune >= cmd_settle of the previous clock
  logic command_zero;           // cmd_settle of the previous clock is zero
  logic sweep_settled;          // since_tune >= settle
  logic command_settle_ok;
  logic sweep_settle_ok;

  always_ff @(posedge clk) begin
    command_settled <= (since_tune_next >= cmd_settle);
    command_zero <= (cmd_settle == 16'd0);
    sweep_settled <= (since_tune_next >= settle);
  end

  assign command_settle_ok = (cmd_settle == 16'd0) || (!tune_accepted && command_settled);

  // In the clock after a command is taken the settle register is new, and
  // the command compare of the previous clock applies to it.
  always_comb begin
    if (cmd_accept) begin
      sweep_settle_ok = command_zero || (!tune_accepted && command_settled);
    end else begin
      sweep_settle_ok = (settle == 16'd0) || (!tune_accepted && sweep_settled);
    end
  end

  // In idle the command fields act at once, so that the sample in the pin
  // register of the accepting clock can already be sample 0.
  assign active_source = (state == IDLE) ? cmd_source : source;
  assign active_envelope = (state == IDLE) ? cmd_envelope : envelope;
  assign active_frames = (state == IDLE) ? cmd_frames : frames;
  assign active_frame = (state == RUN) ? frame : 8'd0;

  assign active_valid = active_source[1] ? ch_valid_pin : (active_source[0] ? fe1_valid_pin : fe0_valid_pin);
  assign settle_ok = (state == IDLE) ? command_settle_ok : sweep_settle_ok;
  assign idle_accept = (state == IDLE) && cmd_valid && !rst && !abort;

  always_comb begin
    case (state)
      IDLE:    take = idle_accept && active_valid && settle_ok;
      SETTLE:  take = active_valid && settle_ok;
      RUN:     take = active_valid;
      default: take = 1'b0;
    endcase
  end

  assign flush_take = (state == FLUSH);
  assign frame_start = take && ((state != RUN) || (sample == 11'd0));
  assign frame_end = take && (state == RUN) && (sample == 11'd2047);

  // Drop rule at a frame boundary. A search that ends in this clock frees
  // the spectrum memory for the frame that starts in it.
  assign would_be_last = (active_frame == active_frames);
  assign spectrum_busy = busy && !search_done;
  assign dropping = would_be_last && spectrum_busy;
  assign next_first = (active_frame == 8'd0) && !dropping;
  assign next_last = would_be_last && !dropping;
  assign next_discard = dropping;

  // End of a kept last frame. A pending command of the same source and mode
  // continues the sweep without flush.
  assign sweep_end = frame_end && frame_last;
  assign continue_sweep = sweep_end && cmd_valid && !abort && (cmd_source == source) && (cmd_envelope == envelope)
                        && command_settle_ok;
  assign accept = idle_accept || continue_sweep;

  // Registered on its way to control, so cmd_valid stays high for one clock
  // after the command is taken. Nothing reads it then, because in that clock
  // the input is neither idle nor at the end of a sweep.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      cmd_accept <= 1'b0;
    end else begin
      cmd_accept <= accept;
    end
  end

  // The copies follow the command while idle and load it at the end of every
  // sweep, so that their enable stays off the path from control. Between the
  // end of a sweep that is not continued and the next idle clock, they are
  // read by nothing but the flush, which feeds zeros.
  always_ff @(posedge clk) begin
    if ((state == IDLE) || sweep_end) begin
      source <= cmd_source;
      envelope <= cmd_envelope;
      frames <= cmd_frames;
      settle <= cmd_settle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
      sample <= 11'd0;
      frame <= 8'd0;
      frame_first <= 1'b0;
      frame_last <= 1'b0;
      frame_discard <= 1'b0;
    end else if (flush_take) begin
      sample <= sample + 11'd1;
      if (sample == 11'd2047) begin
        state <= IDLE;
      end
    end else if (frame_end) begin
      sample <= 11'd0;
      if (continue_sweep) begin
        frame <= 8'd0;
      end else if (sweep_end) begin
        state <= FLUSH;
        frame <= 8'd0;
      end else if (!frame_discard) begin
        frame <= frame + 8'd1;
      end
    end else if (frame_start) begin
      state <= RUN;
      sample <= 11'd1;
      frame <= active_frame;
      frame_first <= next_first;
      frame_last <= next_last;
      frame_discard <= next_discard;
    end else if (take) begin
      sample <= sample + 11'd1;
    end else if (idle_accept) begin
      state <= SETTLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      busy <= 1'b0;
      last_accepted <= 1'b0;
      drop <= 1'b0;
    end else begin
      busy <= (frame_start && next_last) || spectrum_busy;
      last_accepted <= frame_start && next_last;
      drop <= frame_start && dropping;
    end
  end

  // CLOCK GATE
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage4_valid;
  logic stage5_valid;
  logic stage6_valid;
  logic stage7_valid;
  logic table_read2;
  logic table_read3;
  logic pipeline_busy;
  logic gclk;

  assign pipeline_busy = stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | stage6_valid
                       | stage7_valid | x_valid;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      ((state != IDLE) | cmd_valid | pipeline_busy | tbl_req | tbl_ack | table_read2 | table_read3 | abort),
    .reset       (rst),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  assign input_idle = (state == IDLE) && !pipeline_busy;

  // STAGE 1: SELECTED SAMPLE
  // Front-end samples are placed at the top of 16 bits, so that both kinds
  // scale to DW bits by the same arithmetic shift.
  logic [15:0] stage1_i;
  logic [15:0] stage1_q;
  logic [10:0] stage1_index;
  logic        stage1_sof;
  logic        stage1_first;
  logic        stage1_last;
  logic        stage1_discard;
  logic        stage1_envelope;
  logic [15:0] source_i;
  logic [15:0] source_q;

  always_comb begin
    if (active_source[1]) begin
      source_i = ch_i_pin;
      source_q = ch_q_pin;
    end else if (active_source[0]) begin
      source_i = {fe1_i_pin, 4'b0};
      source_q = {fe1_q_pin, 4'b0};
    end else begin
      source_i = {fe0_i_pin, 4'b0};
      source_q = {fe0_q_pin, 4'b0};
    end
  end

  always_ff @(posedge gclk) begin
    stage1_i <= flush_take ? 16'd0 : source_i;
    stage1_q <= flush_take ? 16'd0 : source_q;
    stage1_index <= frame_start ? 11'd0 : sample;
    stage1_sof <= flush_take ? (sample == 11'd0) : frame_start;
    stage1_first <= frame_start ? next_first : (frame_first && !flush_take);
    stage1_last <= frame_start ? next_last : (frame_last && !flush_take);
    stage1_discard <= frame_start ? next_discard : (frame_discard || flush_take);
    stage1_envelope <= active_envelope;
  end

  // WINDOW TABLE PORT
  // An even-half write is held in the staging register and the odd half
  // writes the whole row. The host uses the port only while the input is idle.
  logic        table_write;
  logic [8:0]  table_address;
  logic [31:0] table_data;
  logic [31:0] table_staging;
  logic        table_half2;
  logic        table_half3;

  always_ff @(posedge gclk) begin
    table_write <= tbl_we;
    table_address <= tbl_addr;
    table_data <= tbl_wdata;
    table_half2 <= table_address[0];
    table_half3 <= table_half2;
    if (tbl_ack && table_write && !table_address[0]) begin
      table_staging <= table_data;
    end
  end

  // WINDOW MEMORY
  // Coefficient m = n for the first half of the frame and 2047 - n for the
  // second, four to a word.
  logic [9:0]  window_index;
  logic        window_enable;
  logic        window_write;
  logic [7:0]  window_address;
  logic [63:0] window_read_data;

  assign window_index = stage1_index[10] ? ~stage1_index[9:0] : stage1_index[9:0];
  assign window_enable = tbl_ack ? (!table_write || table_address[0]) : stage1_valid;
  assign window_write = tbl_ack && table_write && table_address[0];
  assign window_address = tbl_ack ? table_address[8:1] : window_index[9:2];

  bse_sram_256x64 u_window (
    .clk        (gclk),
    .enable     (window_enable),
    .write      (window_write),
    .address    (window_address),
    .write_data ({table_data, table_staging}),
    .read_data  (window_read_data)
  );

  // STAGE 2: ENVELOPE PARTIAL PRODUCTS
  logic signed [7:0]  i_high;
  logic signed [7:0]  q_high;
  logic signed [8:0]  i_low;
  logic signed [8:0]  q_low;
  logic signed [15:0] i_high_high;
  logic signed [15:0] q_high_high;
  logic signed [16:0] i_high_low;
  logic signed [16:0] q_high_low;
  logic [15:0]        i_low_low;
  logic [15:0]        q_low_low;
  logic [15:0]        stage2_i;
  logic [15:0]        stage2_q;
  logic [1:0]         stage2_lane;
  logic               stage2_sof;
  logic               stage2_first;
  logic               stage2_last;
  logic               stage2_discard;
  logic               stage2_envelope;

  assign i_high = stage1_i[15:8];
  assign q_high = stage1_q[15:8];
  assign i_low = {1'b0, stage1_i[7:0]};
  assign q_low = {1'b0, stage1_q[7:0]};

  always_ff @(posedge gclk) begin
    i_high_high <= i_high * i_high;
    q_high_high <= q_high * q_high;
    i_high_low <= i_high * i_low;
    q_high_low <= q_high * q_low;
    i_low_low <= stage1_i[7:0] * stage1_i[7:0];
    q_low_low <= stage1_q[7:0] * stage1_q[7:0];
    stage2_i <= stage1_i;
    stage2_q <= stage1_q;
    stage2_lane <= window_index[1:0];
    stage2_sof <= stage1_sof;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    stage2_discard <= stage1_discard;
    stage2_envelope <= stage1_envelope;
  end

  // STAGE 3: SQUARES AND WINDOW WORD
  logic [32:0] i_square_sum;
  logic [32:0] q_square_sum;
  logic [30:0] i_square;
  logic [30:0] q_square;
  logic [63:0] window_word;
  logic [15:0] stage3_i;
  logic [15:0] stage3_q;
  logic [1:0]  stage3_lane;
  logic        stage3_sof;
  logic        stage3_first;
  logic        stage3_last;
  logic        stage3_discard;
  logic        stage3_envelope;

  // The terms hh*2^16 and ll do not overlap, so one addition forms a square.
  assign i_square_sum = {1'b0, i_high_high, i_low_low} + {{7{i_high_low[16]}}, i_high_low, 9'b0};
  assign q_square_sum = {1'b0, q_high_high, q_low_low} + {{7{q_high_low[16]}}, q_high_low, 9'b0};

  always_ff @(posedge gclk) begin
    i_square <= i_square_sum[30:0];
    q_square <= q_square_sum[30:0];
    window_word <= window_read_data;
    stage3_i <= stage2_i;
    stage3_q <= stage2_q;
    stage3_lane <= stage2_lane;
    stage3_sof <= stage2_sof;
    stage3_first <= stage2_first;
    stage3_last <= stage2_last;
    stage3_discard <= stage2_discard;
    stage3_envelope <= stage2_envelope;
  end

  always_ff @(posedge gclk) begin
    if (table_read3) begin
      tbl_rdata <= table_half3 ? window_word[63:32] : window_word[31:0];
    end
  end

  // STAGE 4: ENVELOPE SUM, SCALING AND COEFFICIENT
  // The envelope is at most 2^(DW-2), so it needs no clamp.
  logic [31:0]          envelope_sum;
  logic [31:0]          envelope_scaled;
  logic signed [DW-1:0] stage4_re;
  logic signed [DW-1:0] stage4_im;
  logic [15:0]          weight;
  logic                 stage4_sof;
  logic                 stage4_first;
  logic                 stage4_last;
  logic                 stage4_discard;

  assign envelope_sum = {1'b0, i_square} + {1'b0, q_square};
  assign envelope_scaled = envelope_sum >> (33 - DW);

  always_ff @(posedge gclk) begin
    stage4_re <= stage3_envelope ? envelope_scaled[DW-1:0] : stage3_i[15:16-DW];
    stage4_im <= stage3_envelope ? '0 : stage3_q[15:16-DW];
    weight <= window_word[16*stage3_lane +: 16];
    stage4_sof <= stage3_sof;
    stage4_first <= stage3_first;
    stage4_last <= stage3_last;
    stage4_discard <= stage3_discard;
  end

  // STAGE 5: WINDOW PARTIAL PRODUCTS, TWO COEFFICIENT BITS EACH
  logic signed [DW+1:0] re_part [8];
  logic signed [DW+1:0] im_part [8];
  logic                 stage5_sof;
  logic                 stage5_first;
  logic                 stage5_last;
  logic                 stage5_discard;

  always_ff @(posedge gclk) begin
    for (int part = 0; part < 8; part++) begin
      re_part[part] <= (weight[2*part] ? (DW+2)'(stage4_re) : '0) + (weight[2*part+1] ? ((DW+2)'(stage4_re) <<< 1) : '0);
      im_part[part] <= (weight[2*part] ? (DW+2)'(stage4_im) : '0) + (weight[2*part+1] ? ((DW+2)'(stage4_im) <<< 1) : '0);
    end
    stage5_sof <= stage4_sof;
    stage5_first <= stage4_first;
    stage5_last <= stage4_last;
    stage5_discard <= stage4_discard;
  end

  // STAGE 6: NIBBLE PRODUCTS
  logic signed [DW+3:0] re_nibble [4];
  logic signed [DW+3:0] im_nibble [4];
  logic                 stage6_sof;
  logic                 stage6_first;
  logic                 stage6_last;
  logic                 stage6_discard;

  always_ff @(posedge gclk) begin
    for (int part = 0; part < 4; part++) begin
      re_nibble[part] <= (DW+4)'(re_part[2*part]) + ((DW+4)'(re_part[2*part+1]) <<< 2);
      im_nibble[part] <= (DW+4)'(im_part[2*part]) + ((DW+4)'(im_part[2*part+1]) <<< 2);
    end
    stage6_sof <= stage5_sof;
    stage6_first <= stage5_first;
    stage6_last <= stage5_last;
    stage6_discard <= stage5_discard;
  end

  // STAGE 7: BYTE PRODUCTS
  logic signed [DW+7:0] re_low;
  logic signed [DW+7:0] re_high;
  logic signed [DW+7:0] im_low;
  logic signed [DW+7:0] im_high;
  logic                 stage7_sof;
  logic                 stage7_first;
  logic                 stage7_last;
  logic                 stage7_discard;

  always_ff @(posedge gclk) begin
    re_low <= (DW+8)'(re_nibble[0]) + ((DW+8)'(re_nibble[1]) <<< 4);
    re_high <= (DW+8)'(re_nibble[2]) + ((DW+8)'(re_nibble[3]) <<< 4);
    im_low <= (DW+8)'(im_nibble[0]) + ((DW+8)'(im_nibble[1]) <<< 4);
    im_high <= (DW+8)'(im_nibble[2]) + ((DW+8)'(im_nibble[3]) <<< 4);
    stage7_sof <= stage6_sof;
    stage7_first <= stage6_first;
    stage7_last <= stage6_last;
    stage7_discard <= stage6_discard;
  end

  // STAGE 8: FULL PRODUCT AND ROUNDING
  logic signed [DW+15:0] re_rounded;
  logic signed [DW+15:0] im_rounded;

  assign re_rounded = (DW+16)'(re_low) + ((DW+16)'(re_high) <<< 8) + (DW+16)'(32768);
  assign im_rounded = (DW+16)'(im_low) + ((DW+16)'(im_high) <<< 8) + (DW+16)'(32768);

  always_ff @(posedge gclk) begin
    x_re <= re_rounded[DW+15:16];
    x_im <= im_rounded[DW+15:16];
    x_sof <= stage7_sof;
    x_first <= stage7_first;
    x_last <= stage7_last;
    x_discard <= stage7_discard;
  end

  // VALID PIPELINE
  always_ff @(posedge gclk) begin
    if (rst || abort) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      stage7_valid <= 1'b0;
      x_valid <= 1'b0;
      tbl_ack <= 1'b0;
      table_read2 <= 1'b0;
      table_read3 <= 1'b0;
    end else begin
      stage1_valid <= take || flush_take;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      stage7_valid <= stage6_valid;
      x_valid <= stage7_valid;
      tbl_ack <= tbl_req;
      table_read2 <= tbl_ack && !table_write;
      table_read3 <= table_read2;
    end
  end

endmodule
