// Coefficients of the W2048 multiplier, folded onto one octant held in a table.
module bse_fft_twiddle_a (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic [10:0]        in_index,        // position at the input of stage 3
  input  logic               host_request,
  input  logic               host_write,
  input  logic [7:0]         host_address,
  input  logic [31:0]        host_write_data,
  output logic [31:0]        read_data,
  output logic signed [16:0] coefficient_re,  // for the same sample at the output of stage 3
  output logic signed [16:0] coefficient_im
);

  localparam logic [15:0] PI_BY_4 = 16'h5A82;

  logic table_clk;
  logic exponent_valid;
  logic bank_enable;
  logic fetched;
  logic returned;

  logic [10:0] position;
  logic [10:0] exponent;
  logic [8:0]  remainder;
  logic [7:0]  bank_address;
  logic        bank_write;
  logic [31:0] bank_write_data;
  logic [31:0] macro_data;
  logic [1:0]  quadrant [4:2];
  logic [4:2]  swap;
  logic [4:2]  middle;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic signed [16:0] plus_cosine;
  logic signed [16:0] plus_sine;
  logic signed [16:0] minus_cosine;
  logic signed [16:0] minus_sine;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | exponent_valid | bank_enable | fetched | returned | host_request),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (table_clk)
  );

  // EXPONENT
  // e = t[7:0] * (t[10] + 2*t[9] + 4*t[8]) with t the position after stage 3
  assign position = in_index - 11'd256;

  always_ff @(posedge table_clk) begin
    exponent <= position[7:0] * {position[8], position[9], position[10]};
  end

  // TABLE PIN BANK
  // Rows above 256 are read mirrored, and row 256 (pi/4) is a constant.
  assign remainder = exponent[8:0];

  always_ff @(posedge table_clk) begin
    if (reset) begin
      exponent_valid <= 1'b0;
      bank_enable <= 1'b0;
      fetched <= 1'b0;
      returned <= 1'b0;
    end else begin
      exponent_valid <= in_valid;
      bank_enable <= exponent_valid | host_request;
      fetched <= bank_enable;
      returned <= fetched;
    end
  end

  always_ff @(posedge table_clk) begin
    if (host_request) begin
      bank_address <= host_address;
      bank_write <= host_write;
      bank_write_data <= host_write_data;
    end else begin
      bank_address <= remainder[8] ? -remainder[7:0] : remainder[7:0];
      bank_write <= 1'b0;
    end
  end

  always_ff @(posedge table_clk) begin
    quadrant[2] <= exponent[10:9];
    swap[2] <= remainder[8] & (remainder[7:0] != '0);
    middle[2] <= remainder == 9'd256;
    quadrant[3] <= quadrant[2];
    swap[3] <= swap[2];
    middle[3] <= middle[2];
    quadrant[4] <= quadrant[3];
    swap[4] <= swap[3];
    middle[4] <= middle[3];
  end

  bse_sram_256x32 u_table (
    .clk          (table_clk),
    .enable       (bank_enable),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (bank_write_data),
    .read_data    (macro_data)
  );

  // Macro output straight into the read register.
  always_ff @(posedge table_clk) begin
    read_data <= macro_data;
  end

  // COEFFICIENT
  // Row r holds cos in bits 15:0 and sin in bits 31:16, both unsigned.
  assign cosine = middle[4] ? PI_BY_4 : (swap[4] ? read_data[31:16] : read_data[15:0]);
  assign sine = middle[4] ? PI_BY_4 : (swap[4] ? read_data[15:0] : read_data[31:16]);
  assign plus_cosine = {1'b0, cosine};
  assign plus_sine = {1'b0, sine};
  assign minus_cosine = -plus_cosine;
  assign minus_sine = -plus_sine;

  always_ff @(posedge table_clk) begin
    case (quadrant[4])
      2'd0: begin
        coefficient_re <= plus_cosine;
        coefficient_im <= minus_sine;
      end
      2'd1: begin
        coefficient_re <= minus_sine;
        coefficient_im <= minus_cosine;
      end
      2'd2: begin
        coefficient_re <= minus_cosine;
        coefficient_im <= plus_sine;
      end
      default: begin
        coefficient_re <= plus_sine;
        coefficient_im <= plus_cosine;
      end
    endcase
  end

endmodule
