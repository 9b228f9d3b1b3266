// ----------------------------------------------------------------------------
// fakeram7_256x32.sv
// Behavioural model of the kit 256x32 SRAM
// ----------------------------------------------------------------------------

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] memory [0:255];

  string path;
  bit    faulty;
  int    seen_generation = -1;

  // Random start contents
  initial begin
    path = $sformatf("%m");
    for (int row = 0; row < 256; row++)
      memory[row] = $urandom;
    rd_out = $urandom;
  end

  // Fault lookup, redone only when the fault package changes
  function automatic [31:0] apply_fault(input [31:0] word, input [7:0] row);
    if (seen_generation != vmc_sram_fault_pkg::fault_generation) begin
      seen_generation = vmc_sram_fault_pkg::fault_generation;
      faulty = vmc_sram_fault_pkg::fault_enable &&
               vmc_sram_fault_pkg::path_matches(path, vmc_sram_fault_pkg::fault_suffix);
    end
    apply_fault = word;
    if (faulty && (vmc_sram_fault_pkg::fault_row < 0 || vmc_sram_fault_pkg::fault_row == int'(row)))
      apply_fault[vmc_sram_fault_pkg::fault_bit] = vmc_sram_fault_pkg::fault_value;
  endfunction

  // Single port access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= apply_fault(memory[addr_in], addr_in);
    end
  end

endmodule
