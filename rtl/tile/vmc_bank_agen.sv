// ----------------------------------------------------------------------------
// vmc_bank_agen.sv
// Row and lane index of one bank
// ----------------------------------------------------------------------------

module vmc_bank_agen #(
  parameter int BANK = 0
) (
  input  logic [11:0] base,
  input  logic [3:0]  stride,
  input  logic [3:0]  stage,
  input  logic        rev,
  output logic [7:0]  row,
  output logic [3:0]  lane
);

  // Fold of this bank, W is its own inverse
  localparam logic [3:0] BANK_INDEX = 4'(BANK);
  localparam logic [3:0] BANK_FOLD  = {BANK_INDEX[3],
                                       BANK_INDEX[2] ^ BANK_INDEX[3],
                                       BANK_INDEX[1] ^ BANK_INDEX[3],
                                       ^BANK_INDEX};

  logic [3:0]  base_fold;
  logic [3:0]  offset;
  logic [7:0]  spread;
  logic [7:0]  mask;
  logic [3:0]  rotated;

  // Fold offset of the lane held here
  assign base_fold = base[3:0] ^ base[7:4] ^ base[11:8];
  assign offset    = base_fold ^ BANK_FOLD;

  // Row
  // The offset repeated over the address holds the lane's two bit pairs,
  // already reversed, at the fold positions of stride and stage, so masking
  // it with the two shifted pairs gives the lane's address offset without
  // the lane index.
  assign spread = {offset, offset};
  assign mask   = 8'((12'd3 << stride) >> 4) | 8'((12'd3 << stage) >> 4);
  assign row    = base[11:4] ^ (spread & mask);

  // Lane index
  always_comb begin
    case (stride[1:0])
      2'd0:    rotated = offset;
      2'd1:    rotated = {offset[0], offset[3:1]};
      2'd2:    rotated = {offset[1:0], offset[3:2]};
      default: rotated = {offset[2:0], offset[3]};
    endcase
  end

  assign lane = rev ? {rotated[2], rotated[3], rotated[0], rotated[1]} : rotated;

endmodule
