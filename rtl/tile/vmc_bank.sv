// ----------------------------------------------------------------------------
// vmc_bank.sv
// One bank slice with buffers A and B
// ----------------------------------------------------------------------------

module vmc_bank (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  write_row,
  input  logic        write_a,
  input  logic        write_b,
  input  logic [7:0]  read_row,
  input  logic        read_a,
  input  logic        read_b,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        bist_active,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_data,
  input  logic        bist_compare,
  output logic [1:0]  fail
);

  logic [7:0]  addr_a;
  logic [7:0]  addr_b;
  logic        ce_a;
  logic        ce_b;
  logic        we_a;
  logic        we_b;
  logic        read_a_slice;
  logic        read_b_slice;
  logic        select_a;
  logic        select_b;

  logic        sram_ce_a;
  logic        sram_we_a;
  logic [7:0]  sram_addr_a;
  logic [31:0] sram_wdata_a;
  logic [31:0] sram_rdata_a;
  logic        sram_ce_b;
  logic        sram_we_b;
  logic [7:0]  sram_addr_b;
  logic [31:0] sram_wdata_b;
  logic [31:0] sram_rdata_b;

  // Slice row registers
  // A buffer never sees a read and a write at one edge: a lane collision
  // drops the read, and the stream engines only touch buffers that the lanes
  // cannot reach.
  always_ff @(posedge clk) begin
    addr_a <= write_a ? write_row : read_row;
    addr_b <= write_b ? write_row : read_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_a         <= 1'b0;
      ce_b         <= 1'b0;
      we_a         <= 1'b0;
      we_b         <= 1'b0;
      read_a_slice <= 1'b0;
      read_b_slice <= 1'b0;
      select_a     <= 1'b0;
      select_b     <= 1'b0;
    end else begin
      ce_a         <= write_a | read_a;
      ce_b         <= write_b | read_b;
      we_a         <= write_a;
      we_b         <= write_b;
      read_a_slice <= read_a;
      read_b_slice <= read_b;
      select_a     <= read_a_slice;
      select_b     <= read_b_slice;
    end
  end

  // Buffer A
  vmc_mbist_collar u_collar_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .func_ce      (ce_a),
    .func_we      (we_a),
    .func_addr    (addr_a),
    .func_wdata   (write_data),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .sram_ce      (sram_ce_a),
    .sram_we      (sram_we_a),
    .sram_addr    (sram_addr_a),
    .sram_wdata   (sram_wdata_a),
    .sram_rdata   (sram_rdata_a),
    .fail         (fail[0])
  );

  vmc_sram u_sram_a (
    .clk   (clk),
    .ce    (sram_ce_a),
    .we    (sram_we_a),
    .addr  (sram_addr_a),
    .wdata (sram_wdata_a),
    .rdata (sram_rdata_a)
  );

  // Buffer B
  vmc_mbist_collar u_collar_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .func_ce      (ce_b),
    .func_we      (we_b),
    .func_addr    (addr_b),
    .func_wdata   (write_data),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .sram_ce      (sram_ce_b),
    .sram_we      (sram_we_b),
    .sram_addr    (sram_addr_b),
    .sram_wdata   (sram_wdata_b),
    .sram_rdata   (sram_rdata_b),
    .fail         (fail[1])
  );

  vmc_sram u_sram_b (
    .clk   (clk),
    .ce    (sram_ce_b),
    .we    (sram_we_b),
    .addr  (sram_addr_b),
    .wdata (sram_wdata_b),
    .rdata (sram_rdata_b)
  );

  // Buffer select
  // A read that was not executed selects neither buffer, so its data is zero.
  always_ff @(posedge clk) begin
    read_data <= (sram_rdata_a & {32{select_a}}) | (sram_rdata_b & {32{select_b}});
  end

endmodule
