// Carrier search over the averaged spectrum, with the spectrum and candidate memories.
module bse_search (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,
  input  logic         test_enable,

  // spectrum writer
  input  logic         spec_we,
  input  logic [7:0]   spec_addr,
  input  logic [127:0] spec_wdata,
  input  logic         spec_done,

  // parameters, latched by control at last_accepted
  input  logic         envelope,
  input  logic [1:0]   source,
  input  logic [23:0]  base,
  input  logic [23:0]  split,
  input  logic         use_split,
  input  logic         keep_below,
  input  logic         append,
  input  logic [7:0]   entry,
  input  logic [3:0]   decim,
  input  logic [2:0]   smooth,
  input  logic [7:0]   step_limit,
  input  logic [15:0]  threshold,
  input  logic [9:0]   kmin,

  // status
  output logic         search_busy,
  output logic         search_done,
  output logic [8:0]   cand_count,
  output logic [15:0]  cand_overflow,

  // entry port, idle search only
  input  logic         ent_req,
  input  logic         ent_we,
  input  logic [7:0]   ent_index,
  input  logic [127:0] ent_wdata,
  output logic         ent_ack,
  output logic [127:0] ent_rdata,

  // host table port, read only
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic         tbl_sel,
  input  logic [9:0]   tbl_addr,
  input  logic [31:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [31:0]  tbl_rdata
);

  typedef enum logic [3:0] {
    IDLE,
    SMOOTH,
    SCAN,
    WALK,
    FREQUENCY,
    ACCEPT,
    LINE,
    LINE_PICK,
    LINE_FETCH,
    LINE_MODIFY,
    FINISH
  } state_t;

  state_t state;
  logic   clear;

  assign clear = rst | abort;

  // CLOCK GATE
  logic gclk;
  logic gate_enable;
  logic record_busy;
  logic spectrum_ce;
  logic candidate_ce;
  logic [2:0] spectrum_valid;
  logic [2:0] candidate_valid;
  logic [1:0] entry_pipe;
  logic [2:0] table_pipe;

  assign gate_enable = (state != IDLE) | record_busy | search_done
                     | spectrum_ce | candidate_ce | (|spectrum_valid) | (|candidate_valid)
                     | (|entry_pipe) | (|table_pipe) | ent_ack | tbl_ack
                     | spec_we | spec_done | ent_req | tbl_req | abort;

  bse_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .reset       (rst),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // EFFECTIVE PARAMETERS
  // Copies one clock late keep the parameter ports off the long paths. They
  // are exact, because the parameters hold still while a search runs and the
  // idle state reads the ports.
  logic [2:0]  half_width;
  logic [7:0]  limit;
  logic [23:0] split_held;
  logic [23:0] base_held;
  logic [15:0] threshold_held;
  logic [9:0]  kmin_held;
  logic [9:0]  h_wide;

  always_ff @(posedge gclk) begin
    half_width <= smooth > 3'd4 ? 3'd4 : smooth;
    limit <= step_limit == 8'd0 ? 8'd1 : step_limit;
    split_held <= split;
    base_held <= base;
    threshold_held <= threshold;
    kmin_held <= kmin;
  end

  assign h_wide = {7'd0, half_width};

  // MEMORIES
  logic         spectrum_we;
  logic [7:0]   spectrum_addr;
  logic [127:0] spectrum_wdata;
  logic [127:0] spectrum_rdata;
  logic [127:0] spectrum_word;
  logic         candidate_we;
  logic [7:0]   candidate_addr;
  logic [127:0] candidate_wdata;
  logic [127:0] candidate_rdata;
  logic [127:0] candidate_word;

  bse_sram_256x128 u_spectrum (
    .clk   (gclk),
    .ce    (spectrum_ce),
    .we    (spectrum_we),
    .addr  (spectrum_addr),
    .wdata (spectrum_wdata),
    .rdata (spectrum_rdata)
  );

  bse_sram_256x128 u_candidates (
    .clk   (gclk),
    .ce    (candidate_ce),
    .we    (candidate_we),
    .addr  (candidate_addr),
    .wdata (candidate_wdata),
    .rdata (candidate_rdata)
  );

  // macro outputs go straight into flip-flops
  always_ff @(posedge gclk) begin
    if (spectrum_valid[1]) begin
      spectrum_word <= spectrum_rdata;
    end
    if (candidate_valid[1]) begin
      candidate_word <= candidate_rdata;
    end
  end

  // SMOOTHING DATAPATH
  logic [9:0]   pass_clock;
  logic         smooth_load;
  logic [127:0] smooth_wdata;

  bse_search_smooth u_smooth (
    .clk        (gclk),
    .active     (state == SMOOTH),
    .pass_clock (pass_clock),
    .smooth     (half_width),
    .read_word  (spectrum_word),
    .load_wdata (smooth_load),
    .wdata      (smooth_wdata)
  );

  logic [9:0] smooth_entry;
  logic       smooth_read;
  logic [9:0] smooth_read_word;
  logic [9:0] smooth_write_entry;
  logic       smooth_write;
  logic [9:0] smooth_write_word;
  logic       smooth_last;

  assign smooth_entry = pass_clock >> 1;
  assign smooth_read = ~pass_clock[0] & (smooth_entry < 10'd256 + h_wide);
  assign smooth_read_word = smooth_entry < h_wide ? 10'd256 - h_wide + smooth_entry : smooth_entry - h_wide;
  assign smooth_write_entry = (pass_clock - 10'd7) >> 1;
  assign smooth_write = pass_clock[0] & (pass_clock >= 10'd7 + 4 * h_wide);
  assign smooth_write_word = smooth_write_entry - 2 * h_wide;
  assign smooth_last = pass_clock == 10'd517 + 4 * h_wide;

  // READ RESULTS
  logic [10:0] tag [0:2];   // frequency index, walk step and lane, or word
  logic [2:0]  result_lane;
  logic [15:0] result_level;
  logic [10:0] result_tag;
  logic        result_valid;

  assign result_tag = tag[2];
  assign result_valid = spectrum_valid[2];

  always_comb begin
    case (state)
      SCAN: result_lane = {~result_tag[10], result_tag[9:8]};
      WALK: result_lane = result_tag[10:8];
      default: result_lane = 3'd0;
    endcase
  end

  assign result_level = spectrum_word[16*result_lane +: 16];

  // REGION PASS
  logic [11:0] next_index;      // next frequency index, word or walk step to read
  logic        in_region;
  logic [15:0] peak_level;
  logic [10:0] peak_index;
  logic        end_pending;
  logic        end_wait;
  logic [11:0] resume_index;
  logic        full;

  assign full = cand_count[8];

  // Keep decision from the peak alone: the centre is within limit-1 half bins of
  // twice the peak index, so a region clear of the split needs no walk.
  logic [25:0] offset_low;
  logic [25:0] offset_high;
  logic [25:0] bound_low;
  logic [25:0] bound_high;
  logic        known_keep;
  logic        known_drop;
  logic        bound_wraps;
  logic        all_below;
  logic        all_above;

  always_ff @(posedge gclk) begin
    offset_low <= 26'(base_held) - 26'd2048 - 26'(limit) + 26'd1;
    offset_high <= 26'(base_held) - 26'd2048 + 26'(limit) - 26'd1;
  end

  assign bound_low = offset_low + 26'({peak_index, 1'b0});
  assign bound_high = offset_high + 26'({peak_index, 1'b0});
  assign bound_wraps = bound_low[25:24] != bound_high[25:24];
  assign all_below = bound_high[23:0] < split_held;
  assign all_above = bound_low[23:0] >= split_held;

  always_ff @(posedge gclk) begin
    known_keep <= ~use_split | (~bound_wraps & (keep_below ? all_below : all_above));
    known_drop <= use_split & ~bound_wraps & (keep_below ? all_above : all_below);
  end

  logic decide;
  logic need_walk;
  logic half_walk;
  logic count_skipped;

  assign decide = state == SCAN & end_pending;
  assign need_walk = full ? (use_split & ~known_keep & ~known_drop) : ~known_drop;
  assign half_walk = full;
  assign count_skipped = decide & ~need_walk & known_keep & full;

  // EDGE WALK
  logic        walk_right;
  logic        walk_half;
  logic        found3;
  logic [7:0]  distance3;
  logic [7:0]  left3;
  logic [7:0]  left12;
  logic [7:0]  right3;
  logic [7:0]  right12;
  logic [10:0] peak_bin;
  logic [10:0] walk_bin;
  logic        below3;
  logic        below12;
  logic        walk_hit;
  logic        walk_exhausted;
  logic        walk_stop;
  logic [7:0]  final3;
  logic [7:0]  final12;
  logic        in_flight;

  assign in_flight = |spectrum_valid;
  assign peak_bin = peak_index ^ 11'd1024;
  assign walk_bin = walk_right ? peak_bin + 11'(next_index) : peak_bin - 11'(next_index);
  assign below3 = result_level < (peak_level >> 1);
  assign below12 = result_level < (peak_level >> 4);
  assign walk_hit = result_valid & (walk_half ? below3 : below12);
  assign walk_exhausted = next_index >= 12'(limit) & ~in_flight;
  assign walk_stop = state == WALK & (walk_hit | walk_exhausted);

  always_comb begin
    if (found3) begin
      final3 = distance3;
    end else if (result_valid & below3) begin
      final3 = result_tag[7:0];
    end else begin
      final3 = limit;
    end
    if (result_valid & below12) begin
      final12 = result_tag[7:0];
    end else begin
      final12 = limit;
    end
  end

  // ACCEPT
  logic [23:0] frequency;
  logic        kept;
  logic        record_load;
  logic        count_walked;

  assign kept = ~use_split | (keep_below ? frequency < split_held : frequency >= split_held);
  assign record_load = state == ACCEPT & ~walk_half & kept & ~record_busy;
  assign count_walked = state == ACCEPT & walk_half & kept;

  // LINE SEARCH
  logic [15:0] line_best [0:3];
  logic [7:0]  line_word [0:3];
  logic [3:0]  line_found;
  logic [9:0]  line_bin;
  logic [15:0] line_level;
  logic        pick_low;
  logic        pick_high;
  logic        pick_final;
  logic [1:0]  pick_lane;

  assign pick_low = line_found[1] & (~line_found[0] | line_best[1] > line_best[0]);
  assign pick_high = line_found[3] & (~line_found[2] | line_best[3] > line_best[2]);

  always_comb begin
    logic [15:0] low_level;
    logic [15:0] high_level;
    logic        low_found;
    logic        high_found;
    low_level = pick_low ? line_best[1] : line_best[0];
    high_level = pick_high ? line_best[3] : line_best[2];
    low_found = line_found[0] | line_found[1];
    high_found = line_found[2] | line_found[3];
    pick_final = high_found & (~low_found | high_level > low_level);
    pick_lane = pick_final ? {1'b1, pick_high} : {1'b0, pick_low};
  end

  // SEQUENCE
  logic spectrum_issue;
  logic [7:0] spectrum_issue_word;
  logic [10:0] issue_tag;
  logic flush;

  always_comb begin
    spectrum_issue = 1'b0;
    spectrum_issue_word = next_index[7:0];
    issue_tag = next_index[10:0];
    flush = 1'b0;
    case (state)
      SMOOTH: begin
        spectrum_issue = smooth_read;
        spectrum_issue_word = smooth_read_word[7:0];
      end
      SCAN: begin
        flush = decide & need_walk;
        spectrum_issue = ~next_index[11] & ~flush;
      end
      WALK: begin
        flush = walk_stop;
        spectrum_issue = next_index < 12'(limit) & ~flush;
        spectrum_issue_word = walk_bin[7:0];
        issue_tag = {walk_bin[10:8], next_index[7:0]};
      end
      LINE: begin
        spectrum_issue = ~next_index[8];
      end
      default: begin
      end
    endcase
  end

  // ABORT keeps the candidate count and the overflow count, as it keeps the
  // other counters, so that the host can read the candidates of the last
  // search after it (the only way out of a continuous sweep). A record that
  // was loaded but not yet written is lost to the abort, and the count then
  // takes it back: COUNT names only written entries.
  always_ff @(posedge gclk) begin
    if (rst) begin
      cand_count <= '0;
      cand_overflow <= '0;
    end else if (abort) begin
      cand_count <= cand_count - 9'(record_busy);
    end
    if (clear) begin
      state <= IDLE;
      search_done <= 1'b0;
      in_region <= 1'b0;
      end_pending <= 1'b0;
      end_wait <= 1'b0;
    end else begin
      search_done <= 1'b0;

      if (count_skipped | count_walked) begin
        if (cand_overflow != 16'hFFFF) begin
          cand_overflow <= cand_overflow + 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (spec_done) begin
            next_index <= '0;
            pass_clock <= '0;
            in_region <= 1'b0;
            end_pending <= 1'b0;
            end_wait <= 1'b0;
            line_found <= '0;
            if (envelope) begin
              state <= LINE;
            end else begin
              if (~append) begin
                cand_count <= '0;
                cand_overflow <= '0;
              end
              if (smooth == 3'd0) begin
                state <= SCAN;
              end else begin
                state <= SMOOTH;
              end
            end
          end
        end

        SMOOTH: begin
          pass_clock <= pass_clock + 1'b1;
          if (smooth_last) begin
            state <= SCAN;
          end
        end

        SCAN: begin
          if (spectrum_issue) begin
            next_index <= next_index + 1'b1;
          end
          end_pending <= end_wait;
          end_wait <= 1'b0;

          if (flush) begin
            next_index <= 12'd1;
            walk_right <= 1'b0;
            walk_half <= half_walk;
            found3 <= 1'b0;
            state <= WALK;
          end else if (result_valid) begin
            if (result_level >= threshold_held) begin
              if (~in_region | result_level > peak_level) begin
                peak_level <= result_level;
                peak_index <= result_tag;
              end
              in_region <= result_tag != 11'd2047;
              if (result_tag == 11'd2047) begin
                end_wait <= 1'b1;
                resume_index <= 12'd2048;
              end
            end else if (in_region) begin
              in_region <= 1'b0;
              end_pending <= 1'b1;
              resume_index <= 12'(result_tag) + 1'b1;
            end
          end else if (next_index[11] & ~in_flight & ~end_pending & ~end_wait) begin
            state <= FINISH;
          end
        end

        WALK: begin
          if (spectrum_issue) begin
            next_index <= next_index + 1'b1;
          end
          if (result_valid & ~found3 & below3) begin
            found3 <= 1'b1;
            distance3 <= result_tag[7:0];
          end
          if (walk_stop) begin
            if (walk_right) begin
              right3 <= final3;
              right12 <= final12;
              state <= FREQUENCY;
            end else begin
              left3 <= final3;
              left12 <= final12;
              walk_right <= 1'b1;
              found3 <= 1'b0;
              next_index <= 12'd1;
            end
          end
        end

        FREQUENCY: begin
          frequency <= base_held + 24'({peak_index, 1'b0}) + 24'(right3) - 24'(left3) - 24'd2048;
          state <= ACCEPT;
        end

        ACCEPT: begin
          if (record_load) begin
            cand_count <= cand_count + 1'b1;
          end
          if (record_load | walk_half | ~kept) begin
            next_index <= resume_index;
            if (resume_index[11]) begin
              state <= FINISH;
            end else begin
              state <= SCAN;
            end
          end
        end

        LINE: begin
          if (spectrum_issue) begin
            next_index <= next_index + 1'b1;
          end
          if (result_valid) begin
            for (int lane = 0; lane < 4; lane++) begin
              if ({2'(lane), result_tag[7:0]} >= kmin_held) begin
                if (~line_found[lane] | spectrum_word[16*lane +: 16] > line_best[lane]) begin
                  line_found[lane] <= 1'b1;
                  line_best[lane] <= spectrum_word[16*lane +: 16];
                  line_word[lane] <= result_tag[7:0];
                end
              end
            end
          end else if (next_index[8] & ~in_flight) begin
            state <= LINE_PICK;
          end
        end

        LINE_PICK: begin
          line_bin <= {pick_lane, line_word[pick_lane]};
          line_level <= line_best[pick_lane];
          state <= LINE_FETCH;
        end

        LINE_FETCH: begin
          if (append) begin
            state <= LINE_MODIFY;
          end else begin
            cand_count <= 9'd1;
            cand_overflow <= '0;
            state <= FINISH;
          end
        end

        LINE_MODIFY: begin
          if (candidate_valid[2]) begin
            state <= FINISH;
          end
        end

        FINISH: begin
          if (~record_busy) begin
            search_done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign search_busy = state != IDLE;

  // RECORD
  logic         record_write;
  logic [7:0]   record_index;
  logic [127:0] record_word;

  bse_search_record u_record (
    .clk         (gclk),
    .rst         (clear),
    .load        (record_load),
    .index       (cand_count[7:0]),
    .frequency   (frequency),
    .source      (source),
    .level       (peak_level),
    .left3       (left3),
    .left12      (left12),
    .right3      (right3),
    .right12     (right12),
    .busy        (record_busy),
    .write       (record_write),
    .write_index (record_index),
    .write_word  (record_word)
  );

  // SPECTRUM PORT
  logic table_spectrum_grant;
  logic idle;

  assign idle = state == IDLE & ~record_busy;
  assign table_spectrum_grant = tbl_req & ~tbl_we & ~tbl_sel & idle & ~spec_we;

  always_ff @(posedge gclk) begin
    if (clear) begin
      spectrum_ce <= 1'b0;
      spectrum_we <= 1'b0;
      spectrum_valid <= '0;
    end else begin
      spectrum_ce <= 1'b0;
      spectrum_we <= 1'b0;
      spectrum_valid <= {spectrum_valid[1] & ~flush, spectrum_valid[0] & ~flush, 1'b0};
      if (spec_we) begin
        spectrum_ce <= 1'b1;
        spectrum_we <= 1'b1;
        spectrum_addr <= spec_addr;
      end else if (state == SMOOTH & smooth_write) begin
        spectrum_ce <= 1'b1;
        spectrum_we <= 1'b1;
        spectrum_addr <= smooth_write_word[7:0];
      end else if (spectrum_issue) begin
        spectrum_ce <= 1'b1;
        spectrum_addr <= spectrum_issue_word;
        spectrum_valid[0] <= 1'b1;
      end else if (table_spectrum_grant) begin
        spectrum_ce <= 1'b1;
        spectrum_addr <= tbl_addr[9:2];
        spectrum_valid[0] <= 1'b1;
      end
    end
  end

  // A smoothed word is loaded at the same edge as its write command.
  always_ff @(posedge gclk) begin
    if (spec_we) begin
      spectrum_wdata <= spec_wdata;
    end else if (smooth_load) begin
      spectrum_wdata <= smooth_wdata;
    end
  end

  always_ff @(posedge gclk) begin
    if (spectrum_issue) begin
      tag[0] <= issue_tag;
    end
    tag[1] <= tag[0];
    tag[2] <= tag[1];
  end

  // CANDIDATE PORT
  logic entry_grant;
  logic table_candidate_grant;
  logic line_read;
  logic line_write;
  logic [127:0] line_entry;

  assign entry_grant = ent_req & idle;
  assign table_candidate_grant = tbl_req & ~tbl_we & tbl_sel & idle & ~ent_req;
  assign line_read = state == LINE_FETCH & append;
  assign line_write = (state == LINE_MODIFY & candidate_valid[2]) | (state == LINE_FETCH & ~append);

  // A line search within a scan updates the entry measured, and a plain
  // envelope sweep writes a whole entry 0 of source 2.
  always_comb begin
    if (append) begin
      line_entry = candidate_word;
    end else begin
      line_entry = {96'd0, 8'h12, 24'd0};
    end
    line_entry[28] = 1'b1;
    line_entry[127:96] = {line_level, decim, 2'd0, line_bin};
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      candidate_ce <= 1'b0;
      candidate_we <= 1'b0;
      candidate_valid <= '0;
    end else begin
      candidate_ce <= 1'b0;
      candidate_we <= 1'b0;
      candidate_valid <= {candidate_valid[1:0], 1'b0};
      if (record_write) begin
        candidate_ce <= 1'b1;
        candidate_we <= 1'b1;
        candidate_addr <= record_index;
        candidate_wdata <= record_word;
      end else if (line_write) begin
        candidate_ce <= 1'b1;
        candidate_we <= 1'b1;
        candidate_addr <= append ? entry : 8'd0;
        candidate_wdata <= line_entry;
      end else if (line_read) begin
        candidate_ce <= 1'b1;
        candidate_addr <= entry;
        candidate_valid[0] <= 1'b1;
      end else if (entry_grant) begin
        candidate_ce <= 1'b1;
        candidate_we <= ent_we;
        candidate_addr <= ent_index;
        candidate_wdata <= ent_wdata;
        candidate_valid[0] <= ~ent_we;
      end else if (table_candidate_grant) begin
        candidate_ce <= 1'b1;
        candidate_addr <= tbl_addr[9:2];
        candidate_valid[0] <= 1'b1;
      end
    end
  end

  // ENTRY AND TABLE ANSWERS
  // An entry access is answered in the third clock after its request with the
  // registered macro word, a table access in the fourth with its 32-bit word.
  logic [1:0] table_word [0:2];
  logic [2:0] table_source;
  logic [2:0] table_granted;

  always_ff @(posedge gclk) begin
    if (clear) begin
      entry_pipe <= '0;
      table_pipe <= '0;
      ent_ack <= 1'b0;
      tbl_ack <= 1'b0;
    end else begin
      entry_pipe <= {entry_pipe[0], ent_req};
      ent_ack <= entry_pipe[1];
      table_pipe <= {table_pipe[1:0], tbl_req};
      tbl_ack <= table_pipe[2];
    end
  end

  always_ff @(posedge gclk) begin
    table_word[0] <= tbl_addr[1:0];
    table_source[0] <= tbl_sel;
    table_granted[0] <= table_spectrum_grant | table_candidate_grant;
    for (int i = 1; i < 3; i++) begin
      table_word[i] <= table_word[i-1];
      table_source[i] <= table_source[i-1];
      table_granted[i] <= table_granted[i-1];
    end
  end

  always_ff @(posedge gclk) begin
    if (table_pipe[2]) begin
      if (~table_granted[2]) begin
        tbl_rdata <= 32'd0;
      end else if (table_source[2]) begin
        tbl_rdata <= candidate_word[32*table_word[2] +: 32];
      end else begin
        tbl_rdata <= spectrum_word[32*table_word[2] +: 32];
      end
    end
  end

  assign ent_rdata = candidate_word;

endmodule
