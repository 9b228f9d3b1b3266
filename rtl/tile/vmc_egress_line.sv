// ----------------------------------------------------------------------------
// vmc_egress_line.sv
// Egress line reads and beat output
// ----------------------------------------------------------------------------

module vmc_egress_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic         egr_last,
  input  logic         egr_credit,

  input  logic         enable,
  input  logic         config_buffer,
  input  logic [11:0]  config_base,
  input  logic [8:0]   config_lines,
  input  logic [1:0]   config_order,
  input  logic [3:0]   config_size,
  input  logic [1:0]   lane_release,
  input  logic [1:0]   lane_owned,

  input  logic         pause,
  input  logic         lane_read,
  output logic         go,
  output logic         line_buffer,
  output logic [11:0]  line_base,
  output logic [3:0]   line_stride,
  output logic [3:0]   line_stage,
  output logic         line_rev,

  input  logic [511:0] read_data,

  output logic         armed,
  output logic         finishing
);

  localparam logic [1:0] ORDER_NATURAL = 2'd0;
  localparam logic [1:0] ORDER_DIGIT   = 2'd1;
  localparam logic [1:0] ORDER_BIT     = 2'd2;

  // ==========================================================================
  // Arming
  // ==========================================================================

  logic        arming;
  logic        running;
  logic        size_valid;
  logic [1:0]  order;
  logic [3:0]  size;
  logic [11:0] base;
  logic [8:0]  remaining;
  logic [7:0]  line;

  // The release is registered and the engine runs from the next edge, so
  // that the release pin reaches one register and never the load enables
  // below. An idle engine keeps loading its configuration, so it holds the
  // values of the release edge once armed.
  assign armed      = arming | running;
  assign size_valid = (config_size >= 4'd7) & (config_size <= 4'd12);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arming <= 1'b0;
    end else begin
      arming <= enable & ~armed & lane_owned[config_buffer] & lane_release[config_buffer];
    end
  end

  always_ff @(posedge clk) begin
    if (~armed) begin
      line_buffer <= config_buffer;
      base        <= config_base;
      size        <= config_size;
      order       <= (size_valid & (config_order != 2'd3)) ? config_order : ORDER_NATURAL;
    end
  end

  // ==========================================================================
  // Line requests
  // ==========================================================================

  logic [11:0] offset;
  logic [11:0] digit_reversed;
  logic [11:0] bit_reversed;
  logic        ready;
  logic        in_flight;
  logic        last_in_flight;
  logic [5:0]  issued;
  logic [2:0]  beats_left;
  logic        capture;

  assign offset = {line, 4'd0};

  // Reversals of the n low bits for n = 7 to 12, bits above n kept
  logic [5:0][11:0] digit_by_size;
  logic [5:0][11:0] bit_by_size;

  for (genvar n = 7; n <= 12; n++) begin : gen_size
    for (genvar i = 0; i < 12; i++) begin : gen_bit
      if (i >= n) begin : gen_kept
        assign bit_by_size[n-7][i]   = offset[i];
        assign digit_by_size[n-7][i] = offset[i];
      end else if (n % 2 == 0) begin : gen_even
        assign bit_by_size[n-7][i]   = offset[n-1-i];
        assign digit_by_size[n-7][i] = offset[n-2-2*(i/2)+(i%2)];
      end else if (i == 0) begin : gen_odd_top
        assign bit_by_size[n-7][i]   = offset[n-1];
        assign digit_by_size[n-7][i] = offset[n-1];
      end else begin : gen_odd
        assign bit_by_size[n-7][i]   = offset[n-1-i];
        assign digit_by_size[n-7][i] = offset[n-3-2*((i-1)/2)+((i-1)%2)];
      end
    end
  end

  // Sizes outside 7 to 12 never reach here, their order is natural
  assign digit_reversed = digit_by_size[3'(size - 4'd7)];
  assign bit_reversed   = bit_by_size[3'(size - 4'd7)];

  // Request of the current line, registered
  always_ff @(posedge clk) begin
    case (order)
      ORDER_DIGIT: line_base <= base ^ digit_reversed;
      ORDER_BIT:   line_base <= base ^ bit_reversed;
      default:     line_base <= base + offset;
    endcase
  end

  assign line_stride = (order == ORDER_NATURAL) ? 4'd0 : size - 4'd2;
  assign line_stage  = (order == ORDER_NATURAL) ? 4'd2 : size - 4'd4;
  assign line_rev    = order == ORDER_BIT;

  // One line in flight, and only into an empty line buffer. A line that goes
  // leaves one idle cycle, in which its successor's base is registered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~go & running & (remaining != 9'd0) & ~in_flight & (beats_left == 3'd0) & ~pause;
    end
  end

  assign go = ready & ~lane_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      remaining <= 9'd0;
      line      <= 8'd0;
    end else if (~armed) begin
      // A buffer holds 256 lines: counts of 257 to 511 run as 256
      remaining <= config_lines[8] ? 9'd256 : config_lines;
      line      <= 8'd0;
    end else begin
      if (arming) begin
        running <= 1'b1;
      end
      if (finishing) begin
        running <= 1'b0;
      end
      if (go) begin
        remaining <= remaining - 9'd1;
        line      <= line + 8'd1;
      end
    end
  end

  // Line followed to its SRAM read and to the read network output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued         <= 6'd0;
      in_flight      <= 1'b0;
      last_in_flight <= 1'b0;
    end else begin
      issued <= {issued[4:0], go};
      if (go) begin
        in_flight      <= 1'b1;
        last_in_flight <= remaining == 9'd1;
      end else if (capture) begin
        in_flight      <= 1'b0;
      end
    end
  end

  assign finishing = issued[1] & last_in_flight;
  assign capture   = issued[5];

  // ==========================================================================
  // Line buffer and beats
  // ==========================================================================

  // Beat 0 of the line buffer drives egr_data. The buffer shifts down by one
  // beat after each beat is shown.
  logic [3:0][127:0] quarter;
  logic              last_line;
  logic              send;
  logic [2:0]        credits;
  logic              credit_in;
  logic              buffer_gate_clk;

  assign egr_data = quarter[0];
  assign send     = (beats_left != 3'd0) & (credits != 3'd0);

  vmc_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (capture | egr_valid),
    .test_enable (scan_en),
    .gated_clk   (buffer_gate_clk)
  );

  always_ff @(posedge buffer_gate_clk) begin
    quarter[3] <= read_data[511:384];
    for (int q = 0; q < 3; q++) begin
      quarter[q] <= capture ? read_data[128*q +: 128] : quarter[q+1];
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      last_line <= last_in_flight;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 3'd0;
      credits    <= 3'd4;
      credit_in  <= 1'b0;
      egr_valid  <= 1'b0;
      egr_last   <= 1'b0;
    end else begin
      if (capture) begin
        beats_left <= 3'd4;
      end else if (send) begin
        beats_left <= beats_left - 3'd1;
      end
      credit_in <= egr_credit;
      credits   <= credits - {2'd0, send} + {2'd0, credit_in};
      egr_valid <= send;
      egr_last  <= send & last_line & (beats_left == 3'd1);
    end
  end

endmodule
