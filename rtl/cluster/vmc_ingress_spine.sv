// ----------------------------------------------------------------------------
// vmc_ingress_spine.sv
// Ingress stream distribution to the tiles
// ----------------------------------------------------------------------------

module vmc_ingress_spine #(
  parameter int TILES = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [127:0]         ing_tdata,
  input  logic                 ing_tvalid,
  output logic                 ing_tready,
  input  logic [2:0]           ing_tdest,
  input  logic                 ing_tlast,
  output logic [TILES-1:0]     tile_valid,
  output logic [128*TILES-1:0] tile_data,
  output logic [TILES-1:0]     tile_last,
  input  logic [TILES-1:0]     tile_credit,
  input  logic                 dropped_clear,
  output logic [15:0]          dropped
);

  localparam int         COLUMNS    = TILES / 2;
  localparam logic [3:0] TILE_COUNT = 4'(TILES);
  localparam logic [2:0] CREDITS    = 3'd4;

  // ==========================================================================
  // Input stage at the pins
  // ==========================================================================

  logic         head_valid;
  logic         head_ready;
  logic [131:0] head_beat;
  logic [2:0]   head_tile;
  logic         skid_valid;
  logic [131:0] skid_beat;

  // Two-entry skid with registered ready, on the ungated clock so that its
  // clock arrival matches the other port registers of the budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ing_tready <= 1'b0;
    end else begin
      head_valid <= (head_valid & ~head_ready) | skid_valid | (ing_tvalid & ing_tready);
      skid_valid <= head_valid & ~head_ready & (skid_valid | (ing_tvalid & ing_tready));
      ing_tready <= ~(head_valid & ~head_ready & (skid_valid | (ing_tvalid & ing_tready)));
    end
  end

  always_ff @(posedge clk) begin
    if ((~head_valid | head_ready) & (skid_valid | (ing_tvalid & ing_tready))) begin
      head_beat <= skid_valid ? skid_beat : {ing_tdest, ing_tlast, ing_tdata};
    end
  end

  always_ff @(posedge clk) begin
    if (ing_tvalid & ing_tready & head_valid & ~head_ready) begin
      skid_beat <= {ing_tdest, ing_tlast, ing_tdata};
    end
  end

  assign head_tile = head_beat[131:129];

  // ==========================================================================
  // Dispatch against the tile credits
  // ==========================================================================

  logic [TILES-1:0] head_select;
  logic [TILES-1:0] has_credit;
  logic [TILES-1:0] credit_return;
  logic [TILES-1:0] sent;
  logic             tile_exists;
  logic             send;
  logic             drop;

  assign head_select = TILES'(1) << head_tile;
  assign tile_exists = {1'b0, head_tile} < TILE_COUNT;
  assign send        = head_valid & |(head_select & has_credit);
  assign drop        = head_valid & ~tile_exists;
  assign head_ready  = send | drop;
  assign sent        = head_select & {TILES{send}};

  for (genvar t = 0; t < TILES; t++) begin : gen_credit

    // Credit return, one register per column as for the beats
    localparam int DEPTH = (t % COLUMNS) + 1;

    logic [DEPTH:0] credit_pipe;
    logic [2:0]     credits;

    assign credit_pipe[0] = tile_credit[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_pipe[DEPTH:1] <= '0;
      end else begin
        credit_pipe[DEPTH:1] <= credit_pipe[DEPTH-1:0];
      end
    end

    assign credit_return[t] = credit_pipe[DEPTH];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDITS;
      end else if (sent[t] & ~credit_return[t]) begin
        credits <= credits - 3'd1;
      end else if (credit_return[t] & ~sent[t]) begin
        credits <= credits + 3'd1;
      end
    end

    assign has_credit[t] = credits != 3'd0;

  end

  // Dropped beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped <= 16'd0;
    end else if (dropped_clear) begin
      dropped <= {15'd0, drop};
    end else if (drop & ~&dropped) begin
      dropped <= dropped + 16'd1;
    end
  end

  // ==========================================================================
  // Broadcast bus, one register stage per column
  // ==========================================================================

  logic [TILES-1:0] column_valid [COLUMNS];
  logic [128:0]     column_beat  [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : gen_column

    // Tiles at this column or east of it
    localparam logic [COLUMNS-1:0] REACH      = {COLUMNS{1'b1}} << c;
    localparam logic [TILES-1:0]   TILES_HERE = {REACH, REACH};

    logic             beat_clk;
    logic             load;
    logic [128:0]     beat;
    logic [TILES-1:0] valid_in;
    logic [128:0]     beat_in;

    if (c == 0) begin : gen_head
      assign valid_in = sent;
      assign beat_in  = head_beat[128:0];
      assign load     = send;
    end else begin : gen_hop
      assign valid_in = column_valid[c-1] & TILES_HERE;
      assign beat_in  = column_beat[c-1];
      assign load     = |column_valid[c-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid[c] <= '0;
      end else begin
        column_valid[c] <= valid_in;
      end
    end

    vmc_clock_gate beat_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= beat_in;
    end

    assign column_beat[c] = beat;

  end

  // Tile taps
  for (genvar t = 0; t < TILES; t++) begin : gen_tile
    assign tile_valid[t]           = column_valid[t % COLUMNS][t];
    assign tile_last[t]            = column_beat[t % COLUMNS][128];
    assign tile_data[128*t +: 128] = column_beat[t % COLUMNS][127:0];
  end

endmodule
