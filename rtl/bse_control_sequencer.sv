// Sweep and scan sequencer with the channelizer tune request.
module bse_control_sequencer #(
  parameter int ENTRY_READ_LATENCY = 0   // clocks from ent_ack to valid ent_rdata
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         abort,

  input  logic         start_sweep,
  input  logic         start_scan,
  input  logic [1:0]   sweep_source,
  input  logic         sweep_envelope,
  input  logic         sweep_continuous,
  input  logic [7:0]   sweep_frames,
  input  logic [7:0]   line_frames,
  input  logic [15:0]  settle,
  input  logic [23:0]  tune_timeout,
  output logic         active,
  output logic         sweep_done,        // events, one clock
  output logic         scan_done,
  output logic         tune_timed_out,

  output logic         cmd_valid,
  output logic [1:0]   cmd_source,
  output logic         cmd_envelope,
  output logic [7:0]   cmd_frames,
  output logic [15:0]  cmd_settle,
  input  logic         cmd_accept,
  input  logic         last_accepted,
  output logic         tune_accepted,

  output logic         search_envelope,
  output logic [1:0]   search_source,
  output logic         search_use_split,
  output logic         search_keep_below,
  output logic         search_append,
  output logic [7:0]   search_entry,
  output logic [3:0]   search_decim,
  input  logic         search_done,
  input  logic [8:0]   cand_count,

  output logic         ent_req,
  output logic         ent_we,
  output logic [7:0]   ent_index,
  output logic [127:0] ent_wdata,
  input  logic         ent_ack,
  input  logic [127:0] ent_rdata,

  output logic         ch_tune_valid,
  output logic [23:0]  ch_tune_freq,
  output logic [3:0]   ch_tune_decim,
  input  logic         ch_tune_ready
);

  localparam logic [2:0] IDLE     = 3'd0;
  localparam logic [2:0] SWEEP    = 3'd1;
  localparam logic [2:0] SPECTRUM = 3'd2;
  localparam logic [2:0] READ     = 3'd3;
  localparam logic [2:0] TUNE     = 3'd4;
  localparam logic [2:0] ENVELOPE = 3'd5;
  localparam logic [2:0] MARK     = 3'd6;

  localparam logic [1:0] SOURCE_FE0     = 2'd0;
  localparam logic [1:0] SOURCE_FE1     = 2'd1;
  localparam logic [1:0] SOURCE_CHANNEL = 2'd2;

  logic [2:0]   state;
  logic         upper_half;             // scan: front end 1 sweep issued
  logic         upper_search;           // scan: front end 1 search under way
  logic [7:0]   index;
  logic [8:0]   count;
  logic [127:0] entry;
  logic [23:0]  timer;
  logic [2:0]   read_wait;
  logic         tune_current;           // ch_tune_valid holds this candidate's request
  logic         tune_issue;
  logic         last_candidate;
  logic         timed_out;
  logic         entry_ready;

  logic [1:0]   plain_source;
  logic [1:0]   sweep_source_taken;

  assign active = (state != IDLE);
  assign ent_index = index;
  assign last_candidate = ({1'b0, index} + 9'd1 == count);

  // TUNE REQUEST
  // ch_tune_ready is taken straight from its pin into the valid flip-flop, so
  // that a request is taken exactly once. A new request is raised only while
  // valid is low, so ready reaches no other flip-flop but the transfer flag.
  assign tune_issue = (state == TUNE) && !ch_tune_valid && !tune_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_tune_valid <= 1'b0;
    end else begin
      ch_tune_valid <= (ch_tune_valid && !ch_tune_ready) || tune_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ch_tune_freq <= 24'd0;
      ch_tune_decim <= 4'd0;
    end else if (tune_issue) begin
      ch_tune_freq <= entry[23:0];
      ch_tune_decim <= entry[91:88];
    end
  end

  // A transfer counts only for the candidate that issued the request, so a
  // late transfer after a time-out starts no settle and no sweep.
  always_ff @(posedge clk) begin
    if (rst) begin
      tune_accepted <= 1'b0;
    end else begin
      tune_accepted <= ch_tune_valid && ch_tune_ready && tune_current && !abort && !timed_out;
    end
  end

  assign timed_out = (tune_timeout != 24'd0) && (timer == tune_timeout) && !tune_accepted;

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
      cmd_valid <= 1'b0;
      ent_req <= 1'b0;
      tune_current <= 1'b0;
      sweep_done <= 1'b0;
      scan_done <= 1'b0;
      tune_timed_out <= 1'b0;
    end else begin
      ent_req <= 1'b0;
      sweep_done <= 1'b0;
      scan_done <= 1'b0;
      tune_timed_out <= 1'b0;

      if (tune_issue) begin
        tune_current <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (start_scan) begin
            state <= SPECTRUM;
            cmd_valid <= 1'b1;
          end else if (start_sweep) begin
            state <= SWEEP;
            cmd_valid <= 1'b1;
          end
        end

        // Plain sweep. A continuous sweep keeps its command pending, so that
        // the input stage chains the next sweep without a flush.
        SWEEP: begin
          if (cmd_accept && !sweep_continuous) begin
            cmd_valid <= 1'b0;
          end
          if (search_done) begin
            sweep_done <= 1'b1;
            if (!sweep_continuous) begin
              state <= IDLE;
            end
          end
        end

        // Scan, both half-band sweeps. The front end 1 command is raised as
        // soon as the front end 0 last frame is in, and the input stage takes
        // it after the flush.
        SPECTRUM: begin
          if (cmd_accept) begin
            cmd_valid <= 1'b0;
          end
          if (last_accepted && !upper_half) begin
            cmd_valid <= 1'b1;
          end
          if (search_done && upper_search) begin
            if (cand_count == 9'd0) begin
              scan_done <= 1'b1;
              state <= IDLE;
            end else begin
              ent_req <= 1'b1;
              state <= READ;
            end
          end
        end

        READ: begin
          if (entry_ready) begin
            state <= TUNE;
          end
        end

        TUNE: begin
          if (tune_accepted) begin
            tune_current <= 1'b0;
            cmd_valid <= 1'b1;
            state <= ENVELOPE;
          end else if (timed_out) begin
            tune_current <= 1'b0;
            tune_timed_out <= 1'b1;
            ent_req <= 1'b1;
            state <= MARK;
          end
        end

        ENVELOPE: begin
          if (cmd_accept) begin
            cmd_valid <= 1'b0;
          end
          if (search_done) begin
            if (last_candidate) begin
              scan_done <= 1'b1;
              state <= IDLE;
            end else begin
              ent_req <= 1'b1;
              state <= READ;
            end
          end
        end

        default: begin
          if (ent_ack) begin
            if (last_candidate) begin
              scan_done <= 1'b1;
              state <= IDLE;
            end else begin
              ent_req <= 1'b1;
              state <= READ;
            end
          end
        end
      endcase
    end
  end

  // SWEEP COMMAND
  // An envelope sweep is always of the channelizer, and source 3 acts as 2.
  assign plain_source = (sweep_envelope || sweep_source[1]) ? SOURCE_CHANNEL : sweep_source;

  // The envelope command is set up when the candidate's entry has been read,
  // well before cmd_valid rises. The input stage compares the settle time a
  // clock late, so it must not change in the clock that raises cmd_valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_source <= SOURCE_FE0;
      cmd_envelope <= 1'b0;
      cmd_frames <= 8'd0;
      cmd_settle <= 16'd0;
    end else if (state == IDLE && start_scan) begin
      cmd_source <= SOURCE_FE0;
      cmd_envelope <= 1'b0;
      cmd_frames <= sweep_frames;
      cmd_settle <= 16'd0;
    end else if (state == IDLE && start_sweep) begin
      cmd_source <= plain_source;
      cmd_envelope <= sweep_envelope;
      cmd_frames <= sweep_frames;
      cmd_settle <= 16'd0;
    end else if (state == SPECTRUM && last_accepted && !upper_half) begin
      cmd_source <= SOURCE_FE1;
    end else if (entry_ready) begin
      cmd_source <= SOURCE_CHANNEL;
      cmd_envelope <= 1'b1;
      cmd_frames <= line_frames;
      cmd_settle <= settle;
    end
  end

  // SCAN PHASE
  always_ff @(posedge clk) begin
    if (rst || abort || state == IDLE) begin
      upper_half <= 1'b0;
      upper_search <= 1'b0;
    end else if (state == SPECTRUM && last_accepted) begin
      upper_half <= 1'b1;
      upper_search <= upper_half;
    end
  end

  // SEARCH PARAMETERS
  // An envelope search with append updates the entry measured in place,
  // without append it writes a new entry 0, as a plain envelope sweep does.
  always_comb begin
    case (state)
      SPECTRUM: sweep_source_taken = upper_half ? SOURCE_FE1 : SOURCE_FE0;
      ENVELOPE: sweep_source_taken = SOURCE_CHANNEL;
      default:  sweep_source_taken = plain_source;
    endcase
  end

  // Latched when a last frame is accepted, since the next last frame cannot
  // be accepted before this search has ended.
  always_ff @(posedge clk) begin
    if (rst) begin
      search_envelope <= 1'b0;
      search_source <= SOURCE_FE0;
      search_use_split <= 1'b0;
      search_keep_below <= 1'b0;
      search_append <= 1'b0;
      search_entry <= 8'd0;
      search_decim <= 4'd0;
    end else if (last_accepted) begin
      search_envelope <= (state == ENVELOPE) || (state == SWEEP && sweep_envelope);
      search_source <= sweep_source_taken;
      search_use_split <= (state == SPECTRUM);
      search_keep_below <= (state == SPECTRUM) && !upper_half;
      search_append <= ((state == SPECTRUM) && upper_half) || (state == ENVELOPE);
      search_entry <= (state == ENVELOPE) ? index : 8'd0;
      search_decim <= (state == ENVELOPE) ? entry[91:88] : 4'd0;
    end
  end

  // CANDIDATE LOOP
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 9'd0;
      index <= 8'd0;
    end else if (state == SPECTRUM && search_done && upper_search) begin
      count <= cand_count;
      index <= 8'd0;
    end else if ((state == ENVELOPE && search_done) || (state == MARK && ent_ack)) begin
      index <= index + 8'd1;
    end
  end

  assign entry_ready = (state == READ) && ((ent_ack && ENTRY_READ_LATENCY == 0) || read_wait == 3'd1);

  always_ff @(posedge clk) begin
    if (entry_ready) begin
      entry <= ent_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= 3'd0;
    end else if (state == READ && ent_ack && ENTRY_READ_LATENCY != 0) begin
      read_wait <= 3'(ENTRY_READ_LATENCY);
    end else if (read_wait != 3'd0) begin
      read_wait <= read_wait - 3'd1;
    end
  end

  // Entry write of a time-out. The time-out bit is the only change.
  assign ent_we = (state == MARK);
  assign ent_wdata = entry | (128'd1 << 29);

  // WAIT TIMER
  // Counts the clocks of the candidate's turn in which ch_tune_valid is high,
  // its own request or an older one still pending.
  always_ff @(posedge clk) begin
    if (state != TUNE) begin
      timer <= 24'd0;
    end else if (ch_tune_valid) begin
      timer <= timer + 24'd1;
    end
  end

endmodule
