// ----------------------------------------------------------------------------
// vmc_egress_buffer.sv
// Four-beat egress buffer of one tile
// ----------------------------------------------------------------------------

module vmc_egress_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write,
  input  logic [128:0] write_beat,
  input  logic         read,
  output logic [128:0] read_beat,
  output logic         full,
  output logic         nonempty,
  output logic         credit
);

  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   count;
  logic [128:0] entry [4];

  // Pointers and fill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      credit        <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, write};
      read_pointer  <= read_pointer + {1'b0, read};
      count         <= count + {2'b0, write} - {2'b0, read};
      credit        <= read;
    end
  end

  assign full     = count[2];
  assign nonempty = count != 3'd0;

  // Entries
  for (genvar i = 0; i < 4; i++) begin : gen_entry

    logic         entry_clk;
    logic [128:0] stored;

    vmc_clock_gate entry_gate (
      .clk         (clk),
      .enable      (write & (write_pointer == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_beat;
    end

    assign entry[i] = stored;

  end

  assign read_beat = entry[read_pointer];

endmodule
