// Streaming 2048-point radix-2^3 FFT with bit-reversed output.
module bse_fft #(
  parameter int DATA_WIDTH = 16
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         abort,
  input  logic                         test_enable,
  input  logic [10:0]                  fft_scale,

  // samples from bse_input
  input  logic                         x_valid,
  input  logic signed [DATA_WIDTH-1:0] x_re,
  input  logic signed [DATA_WIDTH-1:0] x_im,
  input  logic                         x_sof,
  input  logic                         x_first,
  input  logic                         x_last,
  input  logic                         x_discard,

  // bins to bse_power
  output logic                         y_valid,
  output logic signed [DATA_WIDTH-1:0] y_re,
  output logic signed [DATA_WIDTH-1:0] y_im,
  output logic [10:0]                  y_index,
  output logic                         y_first,
  output logic                         y_last,
  output logic                         y_discard,
  output logic                         fft_saturated,

  // twiddle tables, host side
  input  logic                         tbl_req,
  input  logic                         tbl_we,
  input  logic                         tbl_sel,
  input  logic [7:0]                   tbl_addr,
  input  logic [31:0]                  tbl_wdata,
  output logic                         tbl_ack,
  output logic [31:0]                  tbl_rdata
);

  // Clocks from a sample presented at x to the bin of the same index of the
  // previous frame at y.
  localparam int PIPELINE_DEPTH = 43;
  localparam int PREFETCH = 3;
  localparam int LINKS = 22;
  localparam int UNITS = LINKS - 1;

  logic clear;
  logic input_clk;

  logic signed [DATA_WIDTH-1:0] hold_re;
  logic signed [DATA_WIDTH-1:0] hold_im;
  logic [10:0] count;
  logic [10:0] position;
  logic marker_seen;

  logic                         link_valid [LINKS];
  logic                         link_clean [LINKS];
  logic [10:0]                  link_index [LINKS];
  logic signed [DATA_WIDTH-1:0] link_re [LINKS];
  logic signed [DATA_WIDTH-1:0] link_im [LINKS];
  logic [UNITS-1:0]             saturated;
  logic [4:0]                   underflow;

  logic signed [16:0] twiddle_a_re;
  logic signed [16:0] twiddle_a_im;
  logic signed [16:0] twiddle_b_re;
  logic signed [16:0] twiddle_b_im;
  logic signed [16:0] twiddle_w32_re;
  logic signed [16:0] twiddle_w32_im;
  logic [31:0] table_a_data;
  logic [31:0] table_b_data;
  logic [3:1] host_read;
  logic [3:1] host_select;

  // Abort clears what reset clears, and opens the clock gates for it.
  assign clear = rst | abort;

  // INPUT REGISTER
  // The register holds one sample back, which makes the line exactly one
  // frame long: bin i of a frame leaves with sample i of the next frame.
  bse_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (x_valid | link_valid[0]),
    .reset       (clear),
    .test_enable (test_enable),
    .gclk        (input_clk)
  );

  assign position = x_sof ? 11'd2047 : count;

  always_ff @(posedge input_clk) begin
    if (clear) begin
      link_valid[0] <= 1'b0;
      count <= '0;
      marker_seen <= 1'b0;
    end else begin
      link_valid[0] <= x_valid;
      if (x_valid) begin
        count <= position + 1'b1;
        marker_seen <= marker_seen | x_sof;
      end
    end
  end

  always_ff @(posedge input_clk) begin
    if (x_valid) begin
      hold_re <= x_re;
      hold_im <= x_im;
    end
    link_clean[0] <= marker_seen;
    link_index[0] <= position;
    link_re[0] <= hold_re;
    link_im[0] <= hold_im;
  end

  // GROUP 1: STAGES 1 TO 3, MULTIPLIER A
  bse_fft_stage_sram #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (1),
    .ROW_BITS   (7),
    .MACROS     (4),
    .PREFETCH   (PREFETCH)
  ) u_stage1 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[0]),
    .in_valid      (link_valid[0]),
    .in_clean      (link_clean[0]),
    .in_index      (link_index[0]),
    .in_re         (link_re[0]),
    .in_im         (link_im[0]),
    .out_valid     (link_valid[1]),
    .out_clean     (link_clean[1]),
    .out_index     (link_index[1]),
    .out_re        (link_re[1]),
    .out_im        (link_im[1]),
    .out_saturated (saturated[0]),
    .underflow     (underflow[0])
  );

  bse_fft_rotate_j #(
    .DATA_WIDTH (DATA_WIDTH),
    .FIELD_BIT  (9)
  ) u_rotate1 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .in_valid      (link_valid[1]),
    .in_clean      (link_clean[1]),
    .in_index      (link_index[1]),
    .in_re         (link_re[1]),
    .in_im         (link_im[1]),
    .out_valid     (link_valid[2]),
    .out_clean     (link_clean[2]),
    .out_index     (link_index[2]),
    .out_re        (link_re[2]),
    .out_im        (link_im[2]),
    .out_saturated (saturated[1])
  );

  bse_fft_stage_sram #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (2),
    .ROW_BITS   (7),
    .MACROS     (2),
    .PREFETCH   (PREFETCH)
  ) u_stage2 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[1]),
    .in_valid      (link_valid[2]),
    .in_clean      (link_clean[2]),
    .in_index      (link_index[2]),
    .in_re         (link_re[2]),
    .in_im         (link_im[2]),
    .out_valid     (link_valid[3]),
    .out_clean     (link_clean[3]),
    .out_index     (link_index[3]),
    .out_re        (link_re[3]),
    .out_im        (link_im[3]),
    .out_saturated (saturated[2]),
    .underflow     (underflow[1])
  );

  bse_fft_rotate_w8 #(
    .DATA_WIDTH (DATA_WIDTH),
    .LOW_BIT    (8)
  ) u_rotate2 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .in_valid      (link_valid[3]),
    .in_clean      (link_clean[3]),
    .in_index      (link_index[3]),
    .in_re         (link_re[3]),
    .in_im         (link_im[3]),
    .out_valid     (link_valid[4]),
    .out_clean     (link_clean[4]),
    .out_index     (link_index[4]),
    .out_re        (link_re[4]),
    .out_im        (link_im[4]),
    .out_saturated (saturated[3])
  );

  bse_fft_stage_sram #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (3),
    .ROW_BITS   (7),
    .MACROS     (1),
    .PREFETCH   (PREFETCH)
  ) u_stage3 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[2]),
    .in_valid      (link_valid[4]),
    .in_clean      (link_clean[4]),
    .in_index      (link_index[4]),
    .in_re         (link_re[4]),
    .in_im         (link_im[4]),
    .out_valid     (link_valid[5]),
    .out_clean     (link_clean[5]),
    .out_index     (link_index[5]),
    .out_re        (link_re[5]),
    .out_im        (link_im[5]),
    .out_saturated (saturated[4]),
    .underflow     (underflow[2])
  );

  // The coefficient starts from the stage 2 output, five clocks ahead of
  // the sample, to cover the table read.
  bse_fft_twiddle_a u_twiddle_a (
    .clk             (clk),
    .reset           (clear),
    .test_enable     (test_enable),
    .in_valid        (link_valid[3]),
    .in_index        (link_index[3]),
    .host_request    (tbl_req & !tbl_sel),
    .host_write      (tbl_we),
    .host_address    (tbl_addr),
    .host_write_data (tbl_wdata),
    .read_data       (table_a_data),
    .coefficient_re  (twiddle_a_re),
    .coefficient_im  (twiddle_a_im)
  );

  bse_fft_complex_multiplier #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_multiplier_a (
    .clk            (clk),
    .reset          (clear),
    .test_enable    (test_enable),
    .in_valid       (link_valid[5]),
    .in_clean       (link_clean[5]),
    .in_index       (link_index[5]),
    .in_re          (link_re[5]),
    .in_im          (link_im[5]),
    .coefficient_re (twiddle_a_re),
    .coefficient_im (twiddle_a_im),
    .out_valid      (link_valid[6]),
    .out_clean      (link_clean[6]),
    .out_index      (link_index[6]),
    .out_re         (link_re[6]),
    .out_im         (link_im[6]),
    .out_saturated  (saturated[5])
  );

  // GROUP 2: STAGES 4 TO 6, MULTIPLIER B
  bse_fft_stage_sram #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (4),
    .ROW_BITS   (6),
    .MACROS     (1),
    .PREFETCH   (PREFETCH)
  ) u_stage4 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[3]),
    .in_valid      (link_valid[6]),
    .in_clean      (link_clean[6]),
    .in_index      (link_index[6]),
    .in_re         (link_re[6]),
    .in_im         (link_im[6]),
    .out_valid     (link_valid[7]),
    .out_clean     (link_clean[7]),
    .out_index     (link_index[7]),
    .out_re        (link_re[7]),
    .out_im        (link_im[7]),
    .out_saturated (saturated[6]),
    .underflow     (underflow[3])
  );

  bse_fft_rotate_j #(
    .DATA_WIDTH (DATA_WIDTH),
    .FIELD_BIT  (6)
  ) u_rotate4 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .in_valid      (link_valid[7]),
    .in_clean      (link_clean[7]),
    .in_index      (link_index[7]),
    .in_re         (link_re[7]),
    .in_im         (link_im[7]),
    .out_valid     (link_valid[8]),
    .out_clean     (link_clean[8]),
    .out_index     (link_index[8]),
    .out_re        (link_re[8]),
    .out_im        (link_im[8]),
    .out_saturated (saturated[7])
  );

  // Stage 5 uses half of its 64x64 macro.
  bse_fft_stage_sram #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (5),
    .ROW_BITS   (6),
    .MACROS     (1),
    .PREFETCH   (PREFETCH)
  ) u_stage5 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[4]),
    .in_valid      (link_valid[8]),
    .in_clean      (link_clean[8]),
    .in_index      (link_index[8]),
    .in_re         (link_re[8]),
    .in_im         (link_im[8]),
    .out_valid     (link_valid[9]),
    .out_clean     (link_clean[9]),
    .out_index     (link_index[9]),
    .out_re        (link_re[9]),
    .out_im        (link_im[9]),
    .out_saturated (saturated[8]),
    .underflow     (underflow[4])
  );

  bse_fft_rotate_w8 #(
    .DATA_WIDTH (DATA_WIDTH),
    .LOW_BIT    (5)
  ) u_rotate5 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .in_valid      (link_valid[9]),
    .in_clean      (link_clean[9]),
    .in_index      (link_index[9]),
    .in_re         (link_re[9]),
    .in_im         (link_im[9]),
    .out_valid     (link_valid[10]),
    .out_clean     (link_clean[10]),
    .out_index     (link_index[10]),
    .out_re        (link_re[10]),
    .out_im        (link_im[10]),
    .out_saturated (saturated[9])
  );

  bse_fft_stage_flop #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (6)
  ) u_stage6 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[5]),
    .in_valid      (link_valid[10]),
    .in_clean      (link_clean[10]),
    .in_index      (link_index[10]),
    .in_re         (link_re[10]),
    .in_im         (link_im[10]),
    .out_valid     (link_valid[11]),
    .out_clean     (link_clean[11]),
    .out_index     (link_index[11]),
    .out_re        (link_re[11]),
    .out_im        (link_im[11]),
    .out_saturated (saturated[10])
  );

  bse_fft_twiddle_b u_twiddle_b (
    .clk             (clk),
    .reset           (clear),
    .test_enable     (test_enable),
    .in_valid        (link_valid[9]),
    .in_index        (link_index[9]),
    .host_request    (tbl_req & tbl_sel),
    .host_write      (tbl_we),
    .host_address    (tbl_addr),
    .host_write_data (tbl_wdata),
    .read_data       (table_b_data),
    .coefficient_re  (twiddle_b_re),
    .coefficient_im  (twiddle_b_im)
  );

  bse_fft_complex_multiplier #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_multiplier_b (
    .clk            (clk),
    .reset          (clear),
    .test_enable    (test_enable),
    .in_valid       (link_valid[11]),
    .in_clean       (link_clean[11]),
    .in_index       (link_index[11]),
    .in_re          (link_re[11]),
    .in_im          (link_im[11]),
    .coefficient_re (twiddle_b_re),
    .coefficient_im (twiddle_b_im),
    .out_valid      (link_valid[12]),
    .out_clean      (link_clean[12]),
    .out_index      (link_index[12]),
    .out_re         (link_re[12]),
    .out_im         (link_im[12]),
    .out_saturated  (saturated[11])
  );

  // GROUP 3: STAGES 7 TO 9, W32 MULTIPLIER
  bse_fft_stage_flop #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (7)
  ) u_stage7 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[6]),
    .in_valid      (link_valid[12]),
    .in_clean      (link_clean[12]),
    .in_index      (link_index[12]),
    .in_re         (link_re[12]),
    .in_im         (link_im[12]),
    .out_valid     (link_valid[13]),
    .out_clean     (link_clean[13]),
    .out_index     (link_index[13]),
    .out_re        (link_re[13]),
    .out_im        (link_im[13]),
    .out_saturated (saturated[12])
  );

  bse_fft_rotate_j #(
    .DATA_WIDTH (DATA_WIDTH),
    .FIELD_BIT  (3)
  ) u_rotate7 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .in_valid      (link_valid[13]),
    .in_clean      (link_clean[13]),
    .in_index      (link_index[13]),
    .in_re         (link_re[13]),
    .in_im         (link_im[13]),
    .out_valid     (link_valid[14]),
    .out_clean     (link_clean[14]),
    .out_index     (link_index[14]),
    .out_re        (link_re[14]),
    .out_im        (link_im[14]),
    .out_saturated (saturated[13])
  );

  bse_fft_stage_flop #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (8)
  ) u_stage8 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[7]),
    .in_valid      (link_valid[14]),
    .in_clean      (link_clean[14]),
    .in_index      (link_index[14]),
    .in_re         (link_re[14]),
    .in_im         (link_im[14]),
    .out_valid     (link_valid[15]),
    .out_clean     (link_clean[15]),
    .out_index     (link_index[15]),
    .out_re        (link_re[15]),
    .out_im        (link_im[15]),
    .out_saturated (saturated[14])
  );

  bse_fft_rotate_w8 #(
    .DATA_WIDTH (DATA_WIDTH),
    .LOW_BIT    (2)
  ) u_rotate8 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .in_valid      (link_valid[15]),
    .in_clean      (link_clean[15]),
    .in_index      (link_index[15]),
    .in_re         (link_re[15]),
    .in_im         (link_im[15]),
    .out_valid     (link_valid[16]),
    .out_clean     (link_clean[16]),
    .out_index     (link_index[16]),
    .out_re        (link_re[16]),
    .out_im        (link_im[16]),
    .out_saturated (saturated[15])
  );

  bse_fft_stage_flop #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (9)
  ) u_stage9 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[8]),
    .in_valid      (link_valid[16]),
    .in_clean      (link_clean[16]),
    .in_index      (link_index[16]),
    .in_re         (link_re[16]),
    .in_im         (link_im[16]),
    .out_valid     (link_valid[17]),
    .out_clean     (link_clean[17]),
    .out_index     (link_index[17]),
    .out_re        (link_re[17]),
    .out_im        (link_im[17]),
    .out_saturated (saturated[16])
  );

  bse_fft_twiddle_w32 u_twiddle_w32 (
    .clk            (clk),
    .reset          (clear),
    .test_enable    (test_enable),
    .in_valid       (link_valid[16]),
    .in_index       (link_index[16]),
    .coefficient_re (twiddle_w32_re),
    .coefficient_im (twiddle_w32_im)
  );

  bse_fft_complex_multiplier #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_multiplier_w32 (
    .clk            (clk),
    .reset          (clear),
    .test_enable    (test_enable),
    .in_valid       (link_valid[17]),
    .in_clean       (link_clean[17]),
    .in_index       (link_index[17]),
    .in_re          (link_re[17]),
    .in_im          (link_im[17]),
    .coefficient_re (twiddle_w32_re),
    .coefficient_im (twiddle_w32_im),
    .out_valid      (link_valid[18]),
    .out_clean      (link_clean[18]),
    .out_index      (link_index[18]),
    .out_re         (link_re[18]),
    .out_im         (link_im[18]),
    .out_saturated  (saturated[17])
  );

  // GROUP 4: STAGES 10 AND 11
  bse_fft_stage_flop #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (10)
  ) u_stage10 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[9]),
    .in_valid      (link_valid[18]),
    .in_clean      (link_clean[18]),
    .in_index      (link_index[18]),
    .in_re         (link_re[18]),
    .in_im         (link_im[18]),
    .out_valid     (link_valid[19]),
    .out_clean     (link_clean[19]),
    .out_index     (link_index[19]),
    .out_re        (link_re[19]),
    .out_im        (link_im[19]),
    .out_saturated (saturated[18])
  );

  bse_fft_rotate_j #(
    .DATA_WIDTH (DATA_WIDTH),
    .FIELD_BIT  (0)
  ) u_rotate10 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .in_valid      (link_valid[19]),
    .in_clean      (link_clean[19]),
    .in_index      (link_index[19]),
    .in_re         (link_re[19]),
    .in_im         (link_im[19]),
    .out_valid     (link_valid[20]),
    .out_clean     (link_clean[20]),
    .out_index     (link_index[20]),
    .out_re        (link_re[20]),
    .out_im        (link_im[20]),
    .out_saturated (saturated[19])
  );

  bse_fft_stage_flop #(
    .DATA_WIDTH (DATA_WIDTH),
    .STAGE      (11)
  ) u_stage11 (
    .clk           (clk),
    .reset         (clear),
    .test_enable   (test_enable),
    .half          (fft_scale[10]),
    .in_valid      (link_valid[20]),
    .in_clean      (link_clean[20]),
    .in_index      (link_index[20]),
    .in_re         (link_re[20]),
    .in_im         (link_im[20]),
    .out_valid     (link_valid[21]),
    .out_clean     (link_clean[21]),
    .out_index     (link_index[21]),
    .out_re        (link_re[21]),
    .out_im        (link_im[21]),
    .out_saturated (saturated[20])
  );

  // OUTPUT
  assign y_valid = link_valid[21];
  assign y_re = link_re[21];
  assign y_im = link_im[21];
  assign y_index = link_index[21];

  // Stage 11 gives out position 0 for its input position 1.
  bse_fft_tag_queue u_tags (
    .clk          (clk),
    .reset        (clear),
    .push         (x_valid & x_sof),
    .push_first   (x_first),
    .push_last    (x_last),
    .push_discard (x_discard),
    .frame_out    (link_valid[20] && link_index[20] == 11'd1),
    .out_first    (y_first),
    .out_last     (y_last),
    .out_discard  (y_discard)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      fft_saturated <= 1'b0;
    end else begin
      fft_saturated <= |saturated;
    end
  end

  // TABLE PORT
  // A host access reaches the table pin bank at the edge that takes tbl_req,
  // so read data is in tbl_rdata three clocks after tbl_ack.
  always_ff @(posedge clk) begin
    if (clear) begin
      tbl_ack <= 1'b0;
      host_read <= '0;
    end else begin
      tbl_ack <= tbl_req;
      host_read <= {host_read[2:1], tbl_req & !tbl_we};
    end
  end

  always_ff @(posedge clk) begin
    host_select <= {host_select[2:1], tbl_sel};
    if (host_read[3]) begin
      tbl_rdata <= host_select[3] ? table_b_data : table_a_data;
    end
  end

endmodule
