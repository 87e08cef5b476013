// Coefficients of the W256 multiplier, read from a table of the whole circle.
module bse_fft_twiddle_b (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic [10:0]        in_index,        // position at the input of stage 6
  input  logic               host_request,
  input  logic               host_write,
  input  logic [7:0]         host_address,
  input  logic [31:0]        host_write_data,
  output logic [31:0]        read_data,
  output logic signed [16:0] coefficient_re,  // for the same sample at the output of stage 6
  output logic signed [16:0] coefficient_im
);

  logic table_clk;
  logic exponent_valid;
  logic bank_enable;
  logic fetched;
  logic returned;

  logic [10:0] position;
  logic [7:0]  exponent;
  logic [7:0]  bank_address;
  logic        bank_write;
  logic [31:0] bank_write_data;
  logic [31:0] macro_data;
  logic [4:2]  unity;

  bse_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | exponent_valid | bank_enable | fetched | returned | host_request),
    .reset       (reset),
    .test_enable (test_enable),
    .gclk        (table_clk)
  );

  // EXPONENT
  // e = t[4:0] * (t[7] + 2*t[6] + 4*t[5]) with t the position after stage 6
  assign position = in_index - 11'd32;

  always_ff @(posedge table_clk) begin
    exponent <= position[4:0] * {position[5], position[6], position[7]};
  end

  // TABLE PIN BANK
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
      bank_address <= exponent;
      bank_write <= 1'b0;
    end
  end

  // Exponent 0 is (32768, 0), which does not fit a table row.
  always_ff @(posedge table_clk) begin
    unity[2] <= exponent == '0;
    unity[3] <= unity[2];
    unity[4] <= unity[3];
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
  always_ff @(posedge table_clk) begin
    if (unity[4]) begin
      coefficient_re <= 17'sd32768;
      coefficient_im <= '0;
    end else begin
      coefficient_re <= {read_data[15], read_data[15:0]};
      coefficient_im <= {read_data[31], read_data[31:16]};
    end
  end

endmodule
