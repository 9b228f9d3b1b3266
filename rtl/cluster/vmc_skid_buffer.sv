// ----------------------------------------------------------------------------
// vmc_skid_buffer.sv
// Two-entry pipeline stage with registered ready
// ----------------------------------------------------------------------------

module vmc_skid_buffer #(
  parameter int WIDTH = 132,
  parameter bit GATED = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;
  logic             main_load;
  logic             skid_load;
  logic             out_valid_next;
  logic             skid_valid_next;

  // Handshake
  assign take            = in_valid & in_ready;
  assign advance         = ~out_valid | out_ready;
  assign main_load       = advance & (skid_valid | take);
  assign skid_load       = take & ~advance;
  assign out_valid_next  = ~advance | skid_valid | take;
  assign skid_valid_next = ~advance & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      out_valid  <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // Beat registers
  if (GATED) begin : gen_gated

    logic main_clk;
    logic skid_clk;

    vmc_clock_gate main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (scan_en),
      .gated_clk   (main_clk)
    );

    vmc_clock_gate skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge main_clk) begin
      out_data <= skid_valid ? skid_data : in_data;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
    end

  end else begin : gen_enabled

    always_ff @(posedge clk) begin
      if (main_load) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (skid_load) begin
        skid_data <= in_data;
      end
    end

  end

endmodule
