// ----------------------------------------------------------------------------
// vmc_tile_regs.sv
// Tile configuration, status and counters
// ----------------------------------------------------------------------------

module vmc_tile_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        ingress_enable,
  output logic        ingress_buffer,
  output logic [11:4] ingress_base,
  output logic [8:0]  ingress_lines,
  output logic        egress_enable,
  output logic        egress_buffer,
  output logic [11:0] egress_base,
  output logic [8:0]  egress_lines,
  output logic [1:0]  egress_order,
  output logic [3:0]  egress_size,

  input  logic [1:0]  lane_owned,
  input  logic        ingress_armed,
  input  logic        egress_armed,
  input  logic        bist_active,
  input  logic [1:0]  rejected,
  input  logic        collided,
  input  logic        ingress_line,
  input  logic        egress_line,
  input  logic [31:0] bist_fail
);

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CONTROL    = 8'h01;
  localparam logic [7:0]  ADDR_ING_BUFFER = 8'h02;
  localparam logic [7:0]  ADDR_ING_BASE   = 8'h03;
  localparam logic [7:0]  ADDR_ING_LINES  = 8'h04;
  localparam logic [7:0]  ADDR_EGR_BUFFER = 8'h05;
  localparam logic [7:0]  ADDR_EGR_BASE   = 8'h06;
  localparam logic [7:0]  ADDR_EGR_LINES  = 8'h07;
  localparam logic [7:0]  ADDR_EGR_ORDER  = 8'h08;
  localparam logic [7:0]  ADDR_STATUS     = 8'h10;
  localparam logic [7:0]  ADDR_REJECTED   = 8'h11;
  localparam logic [7:0]  ADDR_COLLIDED   = 8'h12;
  localparam logic [7:0]  ADDR_ING_COUNT  = 8'h13;
  localparam logic [7:0]  ADDR_EGR_COUNT  = 8'h14;
  localparam logic [7:0]  ADDR_BIST_FAIL  = 8'h20;

  localparam logic [31:0] TILE_ID         = 32'h564D_4301;

  localparam int CONFIG_COUNT = 8;
  localparam int COUNT_COUNT  = 4;

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic                    write_strobe;
  logic                    read_only;
  logic                    listed;
  logic [CONFIG_COUNT-1:0] config_write;
  logic [COUNT_COUNT-1:0]  count_write;

  assign write_strobe = reg_valid & reg_write;

  always_comb begin
    listed    = 1'b1;
    read_only = 1'b0;
    case (reg_addr)
      ADDR_ID,
      ADDR_STATUS,
      ADDR_ING_COUNT,
      ADDR_EGR_COUNT,
      ADDR_BIST_FAIL:  read_only = 1'b1;
      ADDR_CONTROL,
      ADDR_ING_BUFFER,
      ADDR_ING_BASE,
      ADDR_ING_LINES,
      ADDR_EGR_BUFFER,
      ADDR_EGR_BASE,
      ADDR_EGR_LINES,
      ADDR_EGR_ORDER,
      ADDR_REJECTED,
      ADDR_COLLIDED:   read_only = 1'b0;
      default:         listed    = 1'b0;
    endcase
  end

  assign reg_error = ~listed | (reg_write & read_only);

  assign config_write[0] = write_strobe & (reg_addr == ADDR_CONTROL);
  assign config_write[1] = write_strobe & (reg_addr == ADDR_ING_BUFFER);
  assign config_write[2] = write_strobe & (reg_addr == ADDR_ING_BASE);
  assign config_write[3] = write_strobe & (reg_addr == ADDR_ING_LINES);
  assign config_write[4] = write_strobe & (reg_addr == ADDR_EGR_BUFFER);
  assign config_write[5] = write_strobe & (reg_addr == ADDR_EGR_BASE);
  assign config_write[6] = write_strobe & (reg_addr == ADDR_EGR_LINES);
  assign config_write[7] = write_strobe & (reg_addr == ADDR_EGR_ORDER);

  assign count_write[0]  = write_strobe & (reg_addr == ADDR_REJECTED);
  assign count_write[1]  = write_strobe & (reg_addr == ADDR_COLLIDED);
  assign count_write[2]  = 1'b0;
  assign count_write[3]  = 1'b0;

  // ==========================================================================
  // Configuration
  // ==========================================================================

  // Each register sits behind its own clock gate. The reset opens the gate,
  // since the write strobe alone would keep it shut through reset.
  logic [1:0]              control;
  logic [3:0]              order_field;
  logic [CONFIG_COUNT-1:0] config_gate_clk;

  for (genvar index = 0; index < CONFIG_COUNT; index++) begin : gen_config_gate
    vmc_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_write[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (config_gate_clk[index])
    );
  end

  always_ff @(posedge config_gate_clk[0]) begin
    control <= rst_n ? reg_wdata[1:0] : 2'd0;
  end

  always_ff @(posedge config_gate_clk[1]) begin
    ingress_buffer <= rst_n ? reg_wdata[0] : 1'b0;
  end

  always_ff @(posedge config_gate_clk[2]) begin
    ingress_base <= rst_n ? reg_wdata[11:4] : 8'd0;
  end

  always_ff @(posedge config_gate_clk[3]) begin
    ingress_lines <= rst_n ? reg_wdata[8:0] : 9'd0;
  end

  always_ff @(posedge config_gate_clk[4]) begin
    egress_buffer <= rst_n ? reg_wdata[0] : 1'b0;
  end

  always_ff @(posedge config_gate_clk[5]) begin
    egress_base <= rst_n ? reg_wdata[11:0] : 12'd0;
  end

  always_ff @(posedge config_gate_clk[6]) begin
    egress_lines <= rst_n ? reg_wdata[8:0] : 9'd0;
  end

  always_ff @(posedge config_gate_clk[7]) begin
    egress_order <= rst_n ? reg_wdata[1:0] : 2'd0;
    order_field  <= rst_n ? reg_wdata[7:4] : 4'hC;
  end

  assign egress_size    = order_field;
  assign ingress_enable = control[0] & (ingress_lines != 9'd0);
  assign egress_enable  = control[1] & (egress_lines != 9'd0);

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [COUNT_COUNT-1:0]       count_step;
  logic [COUNT_COUNT-1:0][15:0] count_value;
  logic [COUNT_COUNT-1:0][15:0] count_next;
  logic [COUNT_COUNT-1:0]       count_gate_clk;
  logic [16:0]                  rejected_sum;

  // Rejections saturate, and both lane ports can add one in the same cycle
  assign rejected_sum  = {1'b0, count_value[0]} + {15'd0, rejected};
  assign count_next[0] = rejected_sum[16] ? 16'hFFFF : rejected_sum[15:0];
  assign count_next[1] = (count_value[1] == 16'hFFFF) ? 16'hFFFF : count_value[1] + 16'd1;
  assign count_next[2] = count_value[2] + 16'd1;
  assign count_next[3] = count_value[3] + 16'd1;

  assign count_step[0] = rejected != 2'd0;
  assign count_step[1] = collided;
  assign count_step[2] = ingress_line;
  assign count_step[3] = egress_line;

  for (genvar index = 0; index < COUNT_COUNT; index++) begin : gen_counter
    vmc_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_step[index] | count_write[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_gate_clk[index])
    );

    logic [15:0] value;

    // A clearing write wins over a count in the same cycle
    always_ff @(posedge count_gate_clk[index]) begin
      if (!rst_n || count_write[index]) begin
        value <= 16'd0;
      end else begin
        value <= count_next[index];
      end
    end

    assign count_value[index] = value;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (reg_addr)
      ADDR_ID:         reg_rdata = TILE_ID;
      ADDR_CONTROL:    reg_rdata = {30'd0, control};
      ADDR_ING_BUFFER: reg_rdata = {31'd0, ingress_buffer};
      ADDR_ING_BASE:   reg_rdata = {20'd0, ingress_base, 4'd0};
      ADDR_ING_LINES:  reg_rdata = {23'd0, ingress_lines};
      ADDR_EGR_BUFFER: reg_rdata = {31'd0, egress_buffer};
      ADDR_EGR_BASE:   reg_rdata = {20'd0, egress_base};
      ADDR_EGR_LINES:  reg_rdata = {23'd0, egress_lines};
      ADDR_EGR_ORDER:  reg_rdata = {24'd0, order_field, 2'd0, egress_order};
      ADDR_STATUS:     reg_rdata = {27'd0, bist_active, egress_armed, ingress_armed, lane_owned};
      ADDR_REJECTED:   reg_rdata = {16'd0, count_value[0]};
      ADDR_COLLIDED:   reg_rdata = {16'd0, count_value[1]};
      ADDR_ING_COUNT:  reg_rdata = {16'd0, count_value[2]};
      ADDR_EGR_COUNT:  reg_rdata = {16'd0, count_value[3]};
      ADDR_BIST_FAIL:  reg_rdata = bist_fail;
      default:         reg_rdata = 32'd0;
    endcase
  end

endmodule
