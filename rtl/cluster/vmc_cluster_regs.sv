// ----------------------------------------------------------------------------
// vmc_cluster_regs.sv
// Cluster register decode at the ring root
// ----------------------------------------------------------------------------

module vmc_cluster_regs #(
  parameter int TILES = 8
) (
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        bist_start,
  output logic        dropped_clear,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic [15:0] bist_cycles,
  input  logic [15:0] dropped
);

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_BIST_CONTROL = 8'h01;
  localparam logic [7:0]  ADDR_BIST_STATUS  = 8'h02;
  localparam logic [7:0]  ADDR_BIST_CYCLES  = 8'h03;
  localparam logic [7:0]  ADDR_ING_DROPPED  = 8'h04;

  localparam logic [31:0] ID                = 32'h564D_4300 + 32'(TILES);

  // Writes
  assign bist_start    = reg_valid & reg_write & (reg_addr == ADDR_BIST_CONTROL) & reg_wdata[0];
  assign dropped_clear = reg_valid & reg_write & (reg_addr == ADDR_ING_DROPPED);

  // Reads and errors
  always_comb begin
    reg_rdata = 32'd0;
    reg_error = 1'b0;
    case (reg_addr)
      ADDR_ID: begin
        reg_rdata = ID;
        reg_error = reg_write;
      end
      ADDR_BIST_CONTROL: begin
        reg_rdata = 32'd0;
      end
      ADDR_BIST_STATUS: begin
        reg_rdata = {30'd0, bist_done, bist_running};
        reg_error = reg_write;
      end
      ADDR_BIST_CYCLES: begin
        reg_rdata = {16'd0, bist_cycles};
        reg_error = reg_write;
      end
      ADDR_ING_DROPPED: begin
        reg_rdata = {16'd0, dropped};
      end
      default: begin
        reg_error = 1'b1;
      end
    endcase
  end

endmodule
