// ----------------------------------------------------------------------------
// vmc_net_ctrl.sv
// Butterfly switch controls of one request
// ----------------------------------------------------------------------------

module vmc_net_ctrl (
  input  logic [1:0]  stride_low,
  input  logic        rev,
  input  logic [3:0]  fold,
  output logic [31:0] ctrl
);

  // ctrl[8*k + s] crosses switch s of the stage that exchanges position
  // bit k. Switch s joins the two positions whose other three bits, in
  // ascending order, equal s.

  logic [3:0][2:0] switch_mask;
  logic [3:0][3:0] fold_mask;
  logic [3:0]      fold_parity;

  // Masks by case, stages 3 to 0
  // Each control bit is the parity of its switch index and of the fold
  // under the two masks of its stage. The masks are derived from the routes
  // by model/vmc_network.py.
  always_comb begin
    case ({stride_low, rev})
      3'b000: begin
        switch_mask = {3'b000, 3'b100, 3'b100, 3'b111};
        fold_mask   = {4'b1000, 4'b1100, 4'b1010, 4'b1111};
      end
      3'b001: begin
        switch_mask = {3'b100, 3'b100, 3'b101, 3'b111};
        fold_mask   = {4'b0100, 4'b1100, 4'b0101, 4'b1111};
      end
      3'b010: begin
        switch_mask = {3'b111, 3'b111, 3'b101, 3'b111};
        fold_mask   = {4'b0001, 4'b1001, 4'b0101, 4'b1111};
      end
      3'b011: begin
        switch_mask = {3'b000, 3'b111, 3'b100, 3'b111};
        fold_mask   = {4'b1000, 4'b1001, 4'b1010, 4'b1111};
      end
      3'b100: begin
        switch_mask = {3'b010, 3'b101, 3'b100, 3'b111};
        fold_mask   = {4'b0010, 4'b0011, 4'b1010, 4'b1111};
      end
      3'b101: begin
        switch_mask = {3'b111, 3'b101, 3'b101, 3'b111};
        fold_mask   = {4'b0001, 4'b0011, 4'b0101, 4'b1111};
      end
      3'b110: begin
        switch_mask = {3'b100, 3'b110, 3'b101, 3'b111};
        fold_mask   = {4'b0100, 4'b0110, 4'b0101, 4'b1111};
      end
      default: begin
        switch_mask = {3'b010, 3'b110, 3'b100, 3'b111};
        fold_mask   = {4'b0010, 4'b0110, 4'b1010, 4'b1111};
      end
    endcase
  end

  // Controls
  for (genvar stage = 0; stage < 4; stage++) begin : gen_stage
    assign fold_parity[stage] = ^(fold & fold_mask[stage]);

    for (genvar switch_number = 0; switch_number < 8; switch_number++) begin : gen_switch
      localparam logic [2:0] SWITCH = 3'(switch_number);

      assign ctrl[8*stage+switch_number] = ^(SWITCH & switch_mask[stage]) ^ fold_parity[stage];
    end
  end

endmodule
