// Bus half of the register bridge, on reg_clk.
module bse_bridge_bus (
  input  logic        reg_clk,
  input  logic        reg_rst,          // reg_rst_n synchronized into reg_clk
  input  logic        reg_logic_rst,    // rst_n synchronized into reg_clk

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        request,          // four-phase request to the clk half
  output logic        request_we,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_ack,
  input  logic        core_idle,
  input  logic [31:0] core_rdata,       // held by the clk half while core_ack is high
  input  logic        irq_level
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] RELEASE = 2'd2;

  logic [1:0] state;

  // PIN REGISTERS
  // The data registers load only between accesses, so they hold the request
  // for the whole handshake, including a repeat after a clk reset.
  logic req_pin;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (state == IDLE) begin
      request_we <= reg_we;
      request_addr <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // SYNCHRONIZERS
  logic ack_sync;
  logic idle_sync;
  logic irq_sync;

  bse_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (reg_clk),
    .d   ({irq_level, core_idle, core_ack}),
    .q   ({irq_sync, idle_sync, ack_sync})
  );

  // RESET RECOVERY
  // The synchronized acknowledge and idle are ignored during either reset and
  // for three clocks after it, so that every sample used was taken after the
  // reset had reached the clk half. This stands for clearing the synchronizer.
  logic [1:0] blind_count;
  logic       sync_usable;
  logic       hold;                     // after a bus reset, until the clk half is idle

  always_ff @(posedge reg_clk) begin
    if (reg_rst || reg_logic_rst) begin
      blind_count <= 2'd3;
    end else if (blind_count != 2'd0) begin
      blind_count <= blind_count - 2'd1;
    end
  end

  assign sync_usable = (blind_count == 2'd0) && !reg_logic_rst;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      hold <= 1'b1;
    end else if (sync_usable && idle_sync) begin
      hold <= 1'b0;
    end
  end

  // HANDSHAKE
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      state <= IDLE;
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      case (state)
        IDLE: begin
          if (req_pin && !hold && sync_usable) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync && sync_usable) begin
            request <= 1'b0;
            reg_ack <= 1'b1;
            state <= RELEASE;
          end
        end
        default: begin
          if (idle_sync && sync_usable) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_rdata <= 32'd0;
    end else if (state == REQUEST && ack_sync && sync_usable) begin
      reg_rdata <= core_rdata;
    end
  end

  // INTERRUPT
  // Same depth as the acknowledge path, so that a level that settled a clock
  // before the clk half raised core_ack is out no later than reg_ack.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= irq_sync;
    end
  end

endmodule
