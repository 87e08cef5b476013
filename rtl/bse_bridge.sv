// Register bridge between the reg_clk port and the control unit on clk.
module bse_bridge (
  input  logic        clk,
  input  logic        rst,              // rst_n synchronized into clk
  input  logic        port_rst,         // reg_rst_n synchronized into clk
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

  output logic        acc_valid,
  output logic        acc_we,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic        irq_level
);

  // CROSSING SIGNALS
  logic        request;
  logic        request_we;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        core_ack;
  logic        core_idle;
  logic [31:0] core_rdata;

  // BUS HALF
  bse_bridge_bus u_bus (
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
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_idle     (core_idle),
    .core_rdata    (core_rdata),
    .irq_level     (irq_level)
  );

  // CLOCK HALF
  bse_bridge_core u_core (
    .clk           (clk),
    .rst           (rst),
    .port_rst      (port_rst),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_idle     (core_idle),
    .core_rdata    (core_rdata),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata),
    .acc_done      (acc_done),
    .acc_rdata     (acc_rdata)
  );

endmodule
