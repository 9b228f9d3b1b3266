// ----------------------------------------------------------------------------
// vmc_ingress_line.sv
// Ingress beat store and line writes
// ----------------------------------------------------------------------------

module vmc_ingress_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ing_valid,
  input  logic [127:0] ing_data,
  input  logic         ing_last,
  output logic         ing_credit,

  input  logic         enable,
  input  logic         config_buffer,
  input  logic [11:4]  config_base,
  input  logic [8:0]   config_lines,
  input  logic [1:0]   lane_release,
  input  logic [1:0]   lane_owned,

  input  logic         pause,
  input  logic         lane_write,
  output logic         go,
  output logic         line_buffer,
  output logic [11:0]  line_base,
  output logic [3:0]   line_quarters,
  output logic [511:0] line_data,

  output logic         armed,
  output logic         finishing
);

  // ==========================================================================
  // Beat port
  // ==========================================================================

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= ing_data;
    beat_last <= ing_last;
  end

  // ==========================================================================
  // Beat store
  // ==========================================================================

  // Beats are kept in arrival order in four slots. A line that ends early
  // leaves the next line's beats in other slots, so the line is rotated out
  // by its head slot when it is written.
  logic [3:0][127:0] slot_data;
  logic [3:0]        slot_last;
  logic [3:0]        slot_gate_clk;
  logic [1:0]        head;
  logic [1:0]        tail;
  logic [2:0]        count;
  logic [1:0]        position;
  logic              ends_line;

  logic [2:0]        line_beats;
  logic              ready;
  logic [3:0]        held;
  logic [3:0]        ends;
  logic              line_complete;
  logic [2:0]        complete_beats;

  assign ends_line = beat_last | (position == 2'd3);

  for (genvar slot = 0; slot < 4; slot++) begin : gen_slot
    vmc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (beat_valid & (tail == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_gate_clk[slot])
    );

    logic [127:0] data;
    logic         last;

    always_ff @(posedge slot_gate_clk[slot]) begin
      data <= beat_data;
      last <= ends_line;
    end

    assign slot_data[slot] = data;
    assign slot_last[slot] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head     <= 2'd0;
      tail     <= 2'd0;
      count    <= 3'd0;
      position <= 2'd0;
    end else begin
      if (go) begin
        head <= head + line_beats[1:0];
      end
      if (beat_valid) begin
        tail     <= tail + 2'd1;
        position <= ends_line ? 2'd0 : position + 2'd1;
      end
      count <= count + {2'd0, beat_valid} - (go ? line_beats : 3'd0);
    end
  end

  // Oldest line, seen from the head slot
  for (genvar offset = 0; offset < 4; offset++) begin : gen_offset
    assign held[offset] = count > 3'(offset);
    assign ends[offset] = held[offset] & slot_last[2'(head + 2'(offset))];
  end

  assign line_complete  = |ends;

  always_comb begin
    if (ends[0]) begin
      complete_beats = 3'd1;
    end else if (ends[1]) begin
      complete_beats = 3'd2;
    end else if (ends[2]) begin
      complete_beats = 3'd3;
    end else begin
      complete_beats = 3'd4;
    end
  end

  // Line data, rotated to lane order
  for (genvar quarter = 0; quarter < 4; quarter++) begin : gen_quarter
    assign line_data[128*quarter +: 128] = slot_data[2'(head + 2'(quarter))];
  end

  // ==========================================================================
  // Line writes
  // ==========================================================================

  logic [8:0] remaining;
  logic [1:0] issued;
  logic       arming;
  logic       running;

  // The release is registered and the engine runs from the next edge, so
  // that the release pin reaches one register and never the load enables
  // below. An idle engine keeps loading its configuration, so it holds the
  // values of the release edge once armed.
  assign armed = arming | running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arming <= 1'b0;
    end else begin
      arming <= enable & ~armed & lane_owned[config_buffer] & lane_release[config_buffer];
    end
  end

  // The request is registered one cycle ahead of the slot, and a line that
  // goes leaves one idle cycle before the next, so that every field is
  // taken from registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~go & running & line_complete & (remaining != 9'd0) & ~pause;
    end
  end

  always_ff @(posedge clk) begin
    line_beats    <= complete_beats;
    line_quarters <= {complete_beats == 3'd4, complete_beats >= 3'd3, complete_beats >= 3'd2, 1'b1};
  end

  assign go = ready & ~lane_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      remaining <= 9'd0;
    end else if (~armed) begin
      // A buffer holds 256 lines: counts of 257 to 511 run as 256
      remaining <= config_lines[8] ? 9'd256 : config_lines;
    end else begin
      if (arming) begin
        running <= 1'b1;
      end
      if (finishing) begin
        running <= 1'b0;
      end
      if (go) begin
        remaining <= remaining - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~armed) begin
      line_buffer     <= config_buffer;
      line_base[11:4] <= config_base;
    end else if (go) begin
      line_base[11:4] <= line_base[11:4] + 8'd1;
    end
  end

  assign line_base[3:0] = 4'd0;

  // Last line, followed to its SRAM write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= 2'b00;
    end else begin
      issued <= {issued[0], go & (remaining == 9'd1)};
    end
  end

  assign finishing = issued[1];

  // ==========================================================================
  // Credits
  // ==========================================================================

  logic [2:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 3'd0;
      ing_credit   <= 1'b0;
    end else begin
      credits_owed <= credits_owed - {2'd0, credits_owed != 3'd0} + (go ? line_beats : 3'd0);
      ing_credit   <= credits_owed != 3'd0;
    end
  end

endmodule
