// ----------------------------------------------------------------------------
// vmc_ring_station.sv
// Ring hop and register access crossing
// ----------------------------------------------------------------------------

module vmc_ring_station (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [3:0]  ring_in_hop,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  input  logic [1:0]  ring_in_status,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [3:0]  ring_out_hop,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic [1:0]  ring_out_status,
  output logic        reg_valid,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_OK      = 2'd1;
  localparam logic [1:0] STATUS_ERROR   = 2'd2;

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic        request;
  logic        answer_pending;
  logic        answer_fault;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_data;
  logic        acknowledge_seen;
  logic        core_running;

  logic        acknowledge;
  logic [31:0] answer_data;
  logic        answer_error;

  logic        in_request;
  logic        in_target;
  logic        busy;
  logic        take;
  logic        refuse;
  logic        pass;
  logic        finish;
  logic        answer_send;
  logic        answer_keeps_data;

  // Core state and acknowledge, both without reset so that they show the
  // other side's true state as soon as the ring leaves reset
  vmc_sync u_core_reset_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_running)
  );

  vmc_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // Frame decode
  assign in_request  = ring_in_valid & (ring_in_status == STATUS_REQUEST);
  assign in_target   = in_request & (ring_in_hop == 4'd0);
  assign busy        = request | answer_pending | acknowledge_seen;
  assign take        = in_target & ~busy & core_running;
  assign refuse      = in_target & ~take;
  assign pass        = ring_in_valid & ~take;

  // The request falls once the access is acknowledged or the core is seen
  // in reset. The answer leaves only after the acknowledge has fallen too,
  // so the station is idle again when its answer goes out.
  assign finish      = request & (acknowledge_seen | ~core_running);
  assign answer_send = answer_pending & ~acknowledge_seen & ~pass;

  // Writes and refused accesses return the request's own data
  assign answer_keeps_data = held_write | answer_fault;

  // Request held across the crossing
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_write <= ring_in_write;
      held_addr  <= ring_in_addr;
      held_data  <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (finish) begin
      answer_fault <= answer_error | ~core_running;
    end
  end

  // Access state
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request        <= 1'b0;
      answer_pending <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        answer_pending <= 1'b1;
      end else if (answer_send) begin
        answer_pending <= 1'b0;
      end
    end
  end

  // Frame out
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid  <= 1'b0;
      ring_out_write  <= 1'b0;
      ring_out_hop    <= 4'd0;
      ring_out_status <= STATUS_REQUEST;
    end else if (answer_send) begin
      ring_out_valid  <= 1'b1;
      ring_out_write  <= held_write;
      ring_out_hop    <= 4'd0;
      ring_out_status <= answer_fault ? STATUS_ERROR : STATUS_OK;
    end else begin
      ring_out_valid  <= pass;
      ring_out_write  <= ring_in_write;
      ring_out_hop    <= (in_request & ~in_target) ? ring_in_hop - 4'd1 : ring_in_hop;
      ring_out_status <= refuse ? STATUS_ERROR : ring_in_status;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (answer_send) begin
      ring_out_addr <= held_addr;
      ring_out_data <= answer_keeps_data ? held_data : answer_data;
    end else begin
      ring_out_addr <= ring_in_addr;
      ring_out_data <= ring_in_data;
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic request_seen;
  logic armed;
  logic start;

  // Request synchronizer without reset, so that a request still high from
  // before a core reset is seen as high at release and not taken as new
  vmc_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  assign start = request_seen & armed & ~acknowledge & ~reg_valid;

  // Handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      reg_valid   <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed       <= armed | ~request_seen;
      reg_valid   <= start;
      if (reg_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Access fields, taken while the ring side holds them
  always_ff @(posedge clk) begin
    if (start) begin
      reg_write <= held_write;
      reg_addr  <= held_addr;
      reg_wdata <= held_data;
    end
  end

  // Answer, held while acknowledge is high
  always_ff @(posedge clk) begin
    if (reg_valid) begin
      answer_data  <= reg_rdata;
      answer_error <= reg_error;
    end
  end

endmodule
