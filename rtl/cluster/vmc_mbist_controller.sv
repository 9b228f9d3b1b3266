// ----------------------------------------------------------------------------
// vmc_mbist_controller.sv
// March C- sequencer for every SRAM of the cluster
// ----------------------------------------------------------------------------

module vmc_mbist_controller (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        running,
  output logic        done,
  output logic [15:0] cycles,
  output logic        bist_active,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic [31:0] bist_data,
  output logic        bist_compare
);

  localparam logic [1:0]  STATE_IDLE   = 2'd0;
  localparam logic [1:0]  STATE_DRAIN  = 2'd1;
  localparam logic [1:0]  STATE_MARCH  = 2'd2;
  localparam logic [1:0]  STATE_TAIL   = 2'd3;

  // The command register takes one of the 16 drain cycles
  localparam logic [3:0]  DRAIN_WAIT   = 4'd14;
  localparam logic [3:0]  TAIL_WAIT    = 4'd15;

  localparam logic [2:0]  LAST_ELEMENT = 3'd5;
  localparam logic [31:0] SOLID        = 32'h0000_0000;
  localparam logic [31:0] CHECKERBOARD = 32'h5555_5555;

  logic [1:0] state;
  logic [3:0] wait_count;
  logic [7:0] address;
  logic [2:0] element;
  logic       second;
  logic       background;

  // ==========================================================================
  // Current operation
  // ==========================================================================

  logic        single;
  logic        op_write;
  logic        op_value;
  logic        descending;
  logic        element_end;
  logic        pass_end;
  logic        march_end;
  logic [31:0] pattern;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single      = (element == 3'd0) | (element == LAST_ELEMENT);
  assign op_write    = (element == 3'd0) | (~single & second);
  assign op_value    = ((element == 3'd1) | (element == 3'd3)) ? second :
                       ((element == 3'd2) | (element == 3'd4)) ? ~second :
                       1'b0;
  assign descending  = (element == 3'd3) | (element == 3'd4);
  assign pattern     = background ? CHECKERBOARD : SOLID;

  assign element_end = (single | second) & (address == 8'hFF);
  assign pass_end    = element_end & (element == LAST_ELEMENT);
  assign march_end   = pass_end & background;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_IDLE;
      wait_count  <= 4'd0;
      address     <= 8'd0;
      element     <= 3'd0;
      second      <= 1'b0;
      background  <= 1'b0;
      running     <= 1'b0;
      done        <= 1'b0;
      cycles      <= 16'd0;
      bist_active <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state       <= STATE_DRAIN;
            wait_count  <= DRAIN_WAIT;
            address     <= 8'd0;
            element     <= 3'd0;
            second      <= 1'b0;
            background  <= 1'b0;
            running     <= 1'b1;
            done        <= 1'b0;
            cycles      <= 16'd0;
            bist_active <= 1'b1;
          end
        end
        STATE_DRAIN: begin
          cycles     <= cycles + 16'd1;
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state <= STATE_MARCH;
          end
        end
        STATE_MARCH: begin
          cycles <= cycles + 16'd1;
          second <= ~single & ~second;
          if (single | second) begin
            address <= address + 8'd1;
          end
          if (element_end) begin
            element <= pass_end ? 3'd0 : element + 3'd1;
          end
          if (pass_end) begin
            background <= 1'b1;
          end
          if (march_end) begin
            state      <= STATE_TAIL;
            wait_count <= TAIL_WAIT;
          end
        end
        default: begin
          cycles     <= cycles + 16'd1;
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state       <= STATE_IDLE;
            running     <= 1'b0;
            done        <= 1'b1;
            bist_active <= 1'b0;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Command register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid   <= 1'b0;
      bist_write   <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      bist_valid   <= state == STATE_MARCH;
      bist_write   <= (state == STATE_MARCH) & op_write;
      bist_compare <= (state == STATE_MARCH) & ~op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= descending ? ~address : address;
    bist_data <= op_value ? ~pattern : pattern;
  end

endmodule
