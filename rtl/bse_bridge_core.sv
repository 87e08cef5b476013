// Clock-domain half of the register bridge, on clk.
module bse_bridge_core (
  input  logic        clk,
  input  logic        rst,              // rst_n synchronized into clk
  input  logic        port_rst,         // reg_rst_n synchronized into clk

  input  logic        request,
  input  logic        request_we,
  input  logic [15:0] request_addr,
  input  logic [31:0] request_wdata,
  output logic        core_ack,
  output logic        core_idle,
  output logic [31:0] core_rdata,

  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] ISSUE = 2'd1;
  localparam logic [1:0] WAIT  = 2'd2;
  localparam logic [1:0] ACK   = 2'd3;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  bse_sync u_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // OUTSTANDING ACCESS
  // A bus reset abandons the handshake but not an access already given to the
  // control unit, so the next one waits for its acc_done.
  logic outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 1'b0;
    end else if (acc_valid) begin
      outstanding <= 1'b1;
    end else if (acc_done) begin
      outstanding <= 1'b0;
    end
  end

  // HANDSHAKE
  logic [1:0] state;

  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_idle <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= 1'b0;
      core_idle <= (state == IDLE) && !request_sync;
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (!outstanding) begin
            acc_valid <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (acc_done) begin
            core_ack <= 1'b1;
            state <= ACK;
          end
        end
        default: begin
          if (!request_sync) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS REGISTERS
  // The bus half holds its request registers from the rise of request until
  // the handshake ends, so they are stable when request_sync is first seen.
  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      acc_we <= request_we;
      acc_addr <= request_addr;
      acc_wdata <= request_wdata;
    end
  end

  // READ DATA HOLD
  // No reset, so that read data acknowledged across a clk reset stay intact.
  always_ff @(posedge clk) begin
    if (state == WAIT && acc_done) begin
      core_rdata <= acc_rdata;
    end
  end

endmodule
