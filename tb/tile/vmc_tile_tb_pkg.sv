// ----------------------------------------------------------------------------
// vmc_tile_tb_pkg.sv
// Reference functions of the tile testbench
// ----------------------------------------------------------------------------

package vmc_tile_tb_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LANES            = 16;
  localparam int SAMPLES          = 4096;
  localparam int READ_LATENCY     = 6;
  localparam int RESPONSE_CREDITS = 8;
  localparam int WRITE_TO_READ    = 1;
  localparam int RELEASE_DEPTH    = 2;
  localparam int INGRESS_CREDITS  = 4;
  localparam int EGRESS_CREDITS   = 4;
  localparam int MAX_SHIFT        = 10;

  // Minimum reset lengths (40 ns)
  localparam real RESET_MINIMUM_NS = 40.0;
  localparam int  RING_RESET_CYCLES = 8;

  // Ring frame status
  localparam logic [1:0] STATUS_REQUEST = 2'd0;
  localparam logic [1:0] STATUS_OK      = 2'd1;
  localparam logic [1:0] STATUS_ERROR   = 2'd2;

  // Register map
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_CONTROL    = 8'h01;
  localparam logic [7:0] REG_ING_BUFFER = 8'h02;
  localparam logic [7:0] REG_ING_BASE   = 8'h03;
  localparam logic [7:0] REG_ING_LINES  = 8'h04;
  localparam logic [7:0] REG_EGR_BUFFER = 8'h05;
  localparam logic [7:0] REG_EGR_BASE   = 8'h06;
  localparam logic [7:0] REG_EGR_LINES  = 8'h07;
  localparam logic [7:0] REG_EGR_ORDER  = 8'h08;
  localparam logic [7:0] REG_STATUS     = 8'h10;
  localparam logic [7:0] REG_REJECTED   = 8'h11;
  localparam logic [7:0] REG_COLLIDED   = 8'h12;
  localparam logic [7:0] REG_ING_COUNT  = 8'h13;
  localparam logic [7:0] REG_EGR_COUNT  = 8'h14;
  localparam logic [7:0] REG_BIST_FAIL  = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h564D_4301;

  typedef struct packed {
    bit          exists;
    bit          writable;
    logic [31:0] mask;
    logic [31:0] reset_value;
  } register_info_t;

  function automatic register_info_t register_info(logic [7:0] address);
    case (address)
      REG_ID:         return '{1'b1, 1'b0, 32'hFFFF_FFFF, ID_VALUE};
      REG_CONTROL:    return '{1'b1, 1'b1, 32'h0000_0003, 32'h0};
      REG_ING_BUFFER: return '{1'b1, 1'b1, 32'h0000_0001, 32'h0};
      REG_ING_BASE:   return '{1'b1, 1'b1, 32'h0000_0FFF, 32'h0};
      REG_ING_LINES:  return '{1'b1, 1'b1, 32'h0000_01FF, 32'h0};
      REG_EGR_BUFFER: return '{1'b1, 1'b1, 32'h0000_0001, 32'h0};
      REG_EGR_BASE:   return '{1'b1, 1'b1, 32'h0000_0FFF, 32'h0};
      REG_EGR_LINES:  return '{1'b1, 1'b1, 32'h0000_01FF, 32'h0};
      REG_EGR_ORDER:  return '{1'b1, 1'b1, 32'h0000_00F3, 32'hC0};
      REG_STATUS:     return '{1'b1, 1'b0, 32'h0000_001F, 32'h3};
      REG_REJECTED:   return '{1'b1, 1'b1, 32'h0000_FFFF, 32'h0};
      REG_COLLIDED:   return '{1'b1, 1'b1, 32'h0000_FFFF, 32'h0};
      REG_ING_COUNT:  return '{1'b1, 1'b0, 32'h0000_FFFF, 32'h0};
      REG_EGR_COUNT:  return '{1'b1, 1'b0, 32'h0000_FFFF, 32'h0};
      REG_BIST_FAIL:  return '{1'b1, 1'b0, 32'hFFFF_FFFF, 32'h0};
      default:        return '{1'b0, 1'b0, 32'h0, 32'h0};
    endcase
  endfunction

  // ==========================================================================
  // Lane addressing
  // ==========================================================================

  typedef struct packed {
    logic        buffer;
    logic [11:0] base;
    logic [3:0]  stride;
    logic [3:0]  stage;
    logic        rev;
  } pattern_t;

  function automatic logic [1:0] pair_swap(logic [1:0] value, logic rev);
    return rev ? {value[0], value[1]} : value;
  endfunction

  function automatic logic [11:0] lane_address(pattern_t pattern, int lane);
    logic [3:0]  index;
    logic [11:0] low;
    logic [11:0] high;
    index = lane[3:0];
    low   = 12'(pair_swap(index[1:0], pattern.rev)) << pattern.stride;
    high  = 12'(pair_swap(index[3:2], pattern.rev)) << pattern.stage;
    return pattern.base ^ low ^ high;
  endfunction

  function automatic bit supported(logic [3:0] stride, logic [3:0] stage);
    int difference;
    difference = int'(stage) - int'(stride);
    return stride <= MAX_SHIFT && stage <= MAX_SHIFT && ((difference % 4) + 4) % 4 == 2;
  endfunction

  // Bit positions taken by the lane index of a supported pattern
  function automatic logic [11:0] lane_bits(logic [3:0] stride, logic [3:0] stage);
    return (12'd3 << stride) | (12'd3 << stage);
  endfunction

  // Base of request index within a block of 2^size samples, lane bits clear
  function automatic logic [11:0] pass_base(int index, logic [3:0] stride, logic [3:0] stage,
                                            int size, logic [11:0] block);
    logic [11:0] taken;
    logic [11:0] base;
    int          next;
    taken = lane_bits(stride, stage);
    base  = block & ~((12'd1 << size) - 12'd1);
    next  = 0;
    for (int position = 0; position < size; position++) begin
      if (!taken[position]) begin
        base[position] = index[next];
        next++;
      end
    end
    return base;
  endfunction

  // ==========================================================================
  // Bank hash and reordering
  // ==========================================================================

  // XOR fold and bank matrix of the architecture plan
  function automatic logic [3:0] bank_of(logic [11:0] address);
    logic [3:0] fold;
    fold = address[3:0] ^ address[7:4] ^ address[11:8];
    return {fold[3], fold[2] ^ fold[3], fold[1] ^ fold[3], ^fold};
  endfunction

  // Both reversals keep the bits at and above size, so a count past one
  // block reads the following blocks in turn
  function automatic logic [11:0] bit_reverse(logic [11:0] value, int size);
    logic [11:0] result;
    result = value & ~((12'd1 << size) - 12'd1);
    for (int position = 0; position < size; position++)
      result[size - 1 - position] = value[position];
    return result;
  endfunction

  // Digits counted from bit 0; an odd size sends its single top bit to bit 0
  function automatic logic [11:0] digit_reverse(logic [11:0] value, int size);
    logic [11:0] result;
    int          digits;
    result = value & ~((12'd1 << size) - 12'd1);
    digits = size / 2;
    for (int digit = 0; digit < digits; digit++) begin
      result[size - 2 * digit - 1] = value[2 * digit + 1];
      result[size - 2 * digit - 2] = value[2 * digit];
    end
    if (size % 2 == 1)
      result[0] = value[size - 1];
    return result;
  endfunction

  // Egress order fields, with the out-of-range codes taken as natural
  function automatic pattern_t egress_line(logic [31:0] order_register, logic [11:0] base,
                                           logic buffer, int line);
    pattern_t    pattern;
    int          order;
    int          size;
    logic [11:0] offset;
    order  = int'(order_register[1:0]);
    size   = int'(order_register[7:4]);
    offset = 12'(16 * line);
    if (order == 3 || size < 7 || size > 12)
      order = 0;
    pattern.buffer = buffer;
    pattern.rev    = 1'b0;
    case (order)
      1: begin
        pattern.stride = 4'(size - 2);
        pattern.stage  = 4'(size - 4);
        pattern.base   = base ^ digit_reverse(offset, size);
      end
      2: begin
        pattern.stride = 4'(size - 2);
        pattern.stage  = 4'(size - 4);
        pattern.rev    = 1'b1;
        pattern.base   = base ^ bit_reverse(offset, size);
      end
      default: begin
        pattern.stride = 4'd0;
        pattern.stage  = 4'd2;
        pattern.base   = base + offset;
      end
    endcase
    return pattern;
  endfunction

  // ==========================================================================
  // Stream engines
  // ==========================================================================

  localparam int BUFFER_LINES = 256;

  // Counts of 257 to 511 act as a whole buffer
  function automatic int stream_lines(logic [8:0] count);
    return count > 9'(BUFFER_LINES) ? BUFFER_LINES : int'(count);
  endfunction

  // ==========================================================================
  // Workload arithmetic
  // ==========================================================================

  function automatic logic [31:0] complex_add(logic [31:0] a, logic [31:0] b);
    return {a[31:16] + b[31:16], a[15:0] + b[15:0]};
  endfunction

  function automatic logic [31:0] complex_sub(logic [31:0] a, logic [31:0] b);
    return {a[31:16] - b[31:16], a[15:0] - b[15:0]};
  endfunction

  // Multiply by -j: (re, im) becomes (im, -re)
  function automatic logic [31:0] times_minus_j(logic [31:0] a);
    return {16'(-a[15:0]), a[31:16]};
  endfunction

  // Radix-4 butterfly without twiddles on the legs 4q to 4q+3
  function automatic logic [511:0] butterfly(logic [511:0] data);
    logic [511:0] result;
    logic [31:0]  x0, x1, x2, x3;
    logic [31:0]  sum02, dif02, sum13, rot13;
    for (int q = 0; q < 4; q++) begin
      x0    = data[32 * (4 * q + 0) +: 32];
      x1    = data[32 * (4 * q + 1) +: 32];
      x2    = data[32 * (4 * q + 2) +: 32];
      x3    = data[32 * (4 * q + 3) +: 32];
      sum02 = complex_add(x0, x2);
      dif02 = complex_sub(x0, x2);
      sum13 = complex_add(x1, x3);
      rot13 = times_minus_j(complex_sub(x1, x3));
      result[32 * (4 * q + 0) +: 32] = complex_add(sum02, sum13);
      result[32 * (4 * q + 1) +: 32] = complex_add(dif02, rot13);
      result[32 * (4 * q + 2) +: 32] = complex_sub(sum02, sum13);
      result[32 * (4 * q + 3) +: 32] = complex_sub(dif02, rot13);
    end
    return result;
  endfunction

endpackage
