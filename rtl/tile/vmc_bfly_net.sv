// ----------------------------------------------------------------------------
// vmc_bfly_net.sv
// Four-stage butterfly network of 16 words
// ----------------------------------------------------------------------------

module vmc_bfly_net #(
  parameter bit MIRROR = 1'b0
) (
  input  logic         clk,
  input  logic [511:0] data_in,
  input  logic [31:0]  ctrl,
  output logic [511:0] data_out
);

  // Step j exchanges position bit j, or bit 3-j when MIRROR is set, and
  // takes the controls of that bit.

  logic [3:0][511:0] step_in;
  logic [3:0][511:0] step_out;
  logic [3:0][7:0]   step_ctrl;
  logic [15:0]       late_ctrl_in;
  logic [15:0]       late_ctrl;
  logic [511:0]      middle;

  // Controls by step
  if (MIRROR) begin : gen_read_order
    assign step_ctrl[0]  = ctrl[31:24];
    assign step_ctrl[1]  = ctrl[23:16];
    assign late_ctrl_in  = ctrl[15:0];
    assign step_ctrl[2]  = late_ctrl[15:8];
    assign step_ctrl[3]  = late_ctrl[7:0];
  end else begin : gen_write_order
    assign step_ctrl[0]  = ctrl[7:0];
    assign step_ctrl[1]  = ctrl[15:8];
    assign late_ctrl_in  = ctrl[31:16];
    assign step_ctrl[2]  = late_ctrl[7:0];
    assign step_ctrl[3]  = late_ctrl[15:8];
  end

  // Step inputs
  assign step_in[0] = data_in;
  assign step_in[1] = step_out[0];
  assign step_in[2] = middle;
  assign step_in[3] = step_out[2];

  // Switches
  for (genvar step = 0; step < 4; step++) begin : gen_step
    localparam int BIT = MIRROR ? 3 - step : step;

    for (genvar switch_number = 0; switch_number < 8; switch_number++) begin : gen_switch
      localparam int LOW_BITS = switch_number % (1 << BIT);
      localparam int HIGH_BITS = switch_number / (1 << BIT);
      localparam int LOWER = HIGH_BITS * (2 << BIT) + LOW_BITS;
      localparam int UPPER = LOWER + (1 << BIT);

      assign step_out[step][32*LOWER +: 32] = step_ctrl[step][switch_number] ? step_in[step][32*UPPER +: 32] : step_in[step][32*LOWER +: 32];
      assign step_out[step][32*UPPER +: 32] = step_ctrl[step][switch_number] ? step_in[step][32*LOWER +: 32] : step_in[step][32*UPPER +: 32];
    end
  end

  // Middle register
  always_ff @(posedge clk) begin
    middle    <= step_out[1];
    late_ctrl <= late_ctrl_in;
  end

  // Output register
  always_ff @(posedge clk) begin
    data_out <= step_out[3];
  end

endmodule
