// ----------------------------------------------------------------------------
// vmc_egress_merge.sv
// Egress merge point of one tile column
// ----------------------------------------------------------------------------

module vmc_egress_merge #(
  parameter logic [2:0] NORTH_TILE = 3'd0,
  parameter logic [2:0] SOUTH_TILE = 3'd4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         upstream_valid,
  output logic         upstream_ready,
  input  logic [131:0] upstream_beat,
  input  logic         north_full,
  input  logic         north_nonempty,
  input  logic [128:0] north_beat,
  output logic         north_read,
  input  logic         south_full,
  input  logic         south_nonempty,
  input  logic [128:0] south_beat,
  output logic         south_read,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [131:0] out_beat
);

  // Sources, one-hot: bit 0 upstream, bit 1 north tile, bit 2 south tile
  logic [2:0]   line_ready;
  logic [2:0]   beat_ready;
  logic [2:0]   last_grant;
  logic [2:0]   after_upstream;
  logic [2:0]   after_north;
  logic [2:0]   after_south;
  logic [2:0]   pick;
  logic [2:0]   select;
  logic [1:0]   beat_count;
  logic         locked;
  logic         offer;
  logic         stage_ready;
  logic         take;
  logic [131:0] offer_beat;

  // A tile line is offered only when all four beats wait in its buffer, so
  // that a line never stalls the chain halfway
  assign line_ready = {south_full, north_full, upstream_valid};
  assign beat_ready = {south_nonempty, north_nonempty, upstream_valid};
  assign locked     = beat_count != 2'd0;

  // Round robin after the last grant
  assign after_upstream = line_ready[1] ? 3'b010 : line_ready[2] ? 3'b100 : {2'b00, line_ready[0]};
  assign after_north    = line_ready[2] ? 3'b100 : line_ready[0] ? 3'b001 : {1'b0, line_ready[1], 1'b0};
  assign after_south    = line_ready[0] ? 3'b001 : line_ready[1] ? 3'b010 : {line_ready[2], 2'b00};
  assign pick           = last_grant[0] ? after_upstream : last_grant[1] ? after_north : after_south;

  assign select = locked ? last_grant : pick;
  assign offer  = |(select & beat_ready);
  assign take   = offer & stage_ready;

  assign upstream_ready = stage_ready & select[0];
  assign north_read     = take & select[1];
  assign south_read     = take & select[2];

  assign offer_beat = select[1] ? {NORTH_TILE, north_beat} :
                      select[2] ? {SOUTH_TILE, south_beat} :
                      upstream_beat;

  // Line lock on the last grant, released after the fourth beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      last_grant <= 3'b100;
    end else if (take) begin
      beat_count <= beat_count + 2'd1;
      if (!locked) begin
        last_grant <= pick;
      end
    end
  end

  // Hop register
  vmc_skid_buffer #(
    .WIDTH (132)
  ) hop (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (offer),
    .in_ready  (stage_ready),
    .in_data   (offer_beat),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_beat)
  );

endmodule
