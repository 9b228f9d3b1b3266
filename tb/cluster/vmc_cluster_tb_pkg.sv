// ----------------------------------------------------------------------------
// vmc_cluster_tb_pkg.sv
// Reference model of the cluster testbench
// ----------------------------------------------------------------------------

package vmc_cluster_tb_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int TILES        = 8;
  localparam int SAMPLES      = 4096;
  localparam int LANES        = 16;
  localparam int CREDITS      = 8;
  localparam int L_RD         = 6;
  localparam int STATIONS     = TILES + 1;
  localparam int BUFFER_LINES = 256;

  localparam logic [1:0] ST_REQUEST = 2'd0;
  localparam logic [1:0] ST_OK      = 2'd1;
  localparam logic [1:0] ST_ERROR   = 2'd2;

  // Tile registers
  localparam logic [7:0] T_ID         = 8'h00;
  localparam logic [7:0] T_CONTROL    = 8'h01;
  localparam logic [7:0] T_ING_BUFFER = 8'h02;
  localparam logic [7:0] T_ING_BASE   = 8'h03;
  localparam logic [7:0] T_ING_LINES  = 8'h04;
  localparam logic [7:0] T_EGR_BUFFER = 8'h05;
  localparam logic [7:0] T_EGR_BASE   = 8'h06;
  localparam logic [7:0] T_EGR_LINES  = 8'h07;
  localparam logic [7:0] T_EGR_ORDER  = 8'h08;
  localparam logic [7:0] T_STATUS     = 8'h10;
  localparam logic [7:0] T_REJECTED   = 8'h11;
  localparam logic [7:0] T_COLLIDED   = 8'h12;
  localparam logic [7:0] T_ING_COUNT  = 8'h13;
  localparam logic [7:0] T_EGR_COUNT  = 8'h14;
  localparam logic [7:0] T_BIST_FAIL  = 8'h20;

  // Cluster registers
  localparam logic [7:0] C_ID           = 8'h00;
  localparam logic [7:0] C_BIST_CONTROL = 8'h01;
  localparam logic [7:0] C_BIST_STATUS  = 8'h02;
  localparam logic [7:0] C_BIST_CYCLES  = 8'h03;
  localparam logic [7:0] C_ING_DROPPED  = 8'h04;

  localparam logic [31:0] TILE_ID    = 32'h564D4301;
  localparam logic [31:0] CLUSTER_ID = 32'h564D4300 + TILES;

  // Sample expectation kinds
  localparam logic [1:0] KNOWN   = 2'd0;
  localparam logic [1:0] UNKNOWN = 2'd1;
  localparam logic [1:0] EITHER  = 2'd2;

  // MBIST backgrounds
  localparam logic [31:0] CHECKER_0 = 32'h55555555;
  localparam logic [31:0] CHECKER_1 = 32'hAAAAAAAA;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic [3:0]  hop;
    logic [7:0]  addr;
    logic [31:0] data;
    logic [1:0]  status;
  } ring_frame_t;

  typedef struct packed {
    logic        buffer;
    logic [11:0] base;
    logic [3:0]  stride;
    logic [3:0]  stage;
    logic        rev;
  } pattern_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] value;
    logic [31:0] other;
    logic [16:0] index;
    logic [31:0] version;
  } sample_expect_t;

  // ==========================================================================
  // Ring stations
  // ==========================================================================

  function automatic int hop_of_tile(int tile);
    case (tile)
      0:       return 1;
      1:       return 2;
      2:       return 3;
      3:       return 4;
      4:       return 8;
      5:       return 7;
      6:       return 6;
      default: return 5;
    endcase
  endfunction

  function automatic int tile_at_hop(int hop);
    for (int t = 0; t < TILES; t++)
      if (hop_of_tile(t) == hop)
        return t;
    return -1;
  endfunction

  // ==========================================================================
  // Lane addressing
  // ==========================================================================

  function automatic logic [1:0] digit_swap(logic [1:0] digit, logic rev);
    return rev ? {digit[0], digit[1]} : digit;
  endfunction

  function automatic logic [11:0] lane_address(pattern_t p, int lane);
    logic [1:0]  low;
    logic [1:0]  high;
    logic [31:0] leg;
    logic [31:0] group;
    low   = digit_swap(lane[1:0], p.rev);
    high  = digit_swap(lane[3:2], p.rev);
    leg   = 32'(low) << p.stride;
    group = 32'(high) << p.stage;
    return p.base ^ leg[11:0] ^ group[11:0];
  endfunction

  function automatic bit supported(pattern_t p);
    int difference;
    if (p.stride > 4'd10 || p.stage > 4'd10)
      return 1'b0;
    difference = int'(p.stage) - int'(p.stride) + 16;
    return (difference % 4) == 2;
  endfunction

  // Bank of a sample address and its row
  function automatic int bank_of(logic [11:0] a);
    logic [3:0] f;
    logic [3:0] bank;
    f       = a[3:0] ^ a[7:4] ^ a[11:8];
    bank[0] = f[0] ^ f[1] ^ f[2] ^ f[3];
    bank[1] = f[1] ^ f[3];
    bank[2] = f[2] ^ f[3];
    bank[3] = f[3];
    return int'(bank);
  endfunction

  // ==========================================================================
  // Stream line counts
  // ==========================================================================

  // Counts of 257 to 511 act as a whole buffer
  function automatic int stream_lines(logic [8:0] count);
    return count > 9'(BUFFER_LINES) ? BUFFER_LINES : int'(count);
  endfunction

  // ==========================================================================
  // Egress line orders
  // ==========================================================================

  // Both reversals keep the bits at and above n
  function automatic logic [11:0] bit_reverse(logic [11:0] x, int n);
    logic [11:0] r;
    r = x & ~((12'd1 << n) - 12'd1);
    for (int i = 0; i < n; i++)
      r[n - 1 - i] = x[i];
    return r;
  endfunction

  // Radix-4 digits reversed from bit 0 up; an odd top bit lands in bit 0
  function automatic logic [11:0] digit_reverse(logic [11:0] x, int n);
    logic [11:0] r;
    int          digits;
    int          shift;
    r      = x & ~((12'd1 << n) - 12'd1);
    digits = n / 2;
    shift  = n % 2;
    for (int d = 0; d < digits; d++) begin
      r[shift + 2 * (digits - 1 - d)]     = x[2 * d];
      r[shift + 2 * (digits - 1 - d) + 1] = x[2 * d + 1];
    end
    if (shift != 0)
      r[0] = x[n - 1];
    return r;
  endfunction

  function automatic pattern_t egress_line(logic buffer, logic [11:0] base, logic [7:0] order, int line);
    pattern_t    p;
    int          n;
    logic [11:0] offset;
    n        = int'(order[7:4]);
    offset   = 12'(16 * line);
    p.buffer = buffer;
    if (order[1:0] == 2'd0 || order[1:0] == 2'd3 || n < 7 || n > 12) begin
      p.stride = 4'd0;
      p.stage  = 4'd2;
      p.rev    = 1'b0;
      p.base   = base + offset;
    end else begin
      p.stride = 4'(n - 2);
      p.stage  = 4'(n - 4);
      p.rev    = order[1:0] == 2'd2;
      p.base   = base ^ (p.rev ? bit_reverse(offset, n) : digit_reverse(offset, n));
    end
    return p;
  endfunction

  function automatic pattern_t natural_line(logic buffer, logic [11:0] base, int line);
    pattern_t p;
    p.buffer = buffer;
    p.base   = base + 12'(16 * line);
    p.stride = 4'd0;
    p.stage  = 4'd2;
    p.rev    = 1'b0;
    return p;
  endfunction

  // ==========================================================================
  // FFT passes
  // ==========================================================================

  // Radix-4 pass of a 4096-point FFT: legs at 2^stride, butterflies a quarter
  // span apart, except the last pass, whose butterflies sit four times apart.
  function automatic pattern_t fft_pattern(int pass, logic buffer, int index);
    pattern_t p;
    int       k;
    p.buffer = buffer;
    p.stride = 4'(10 - 2 * pass);
    p.stage  = (p.stride >= 4'd2) ? p.stride - 4'd2 : 4'd2;
    p.base   = '0;
    k        = 0;
    for (int b = 0; b < 12; b++) begin
      if (b == int'(p.stride) || b == int'(p.stride) + 1 || b == int'(p.stage) || b == int'(p.stage) + 1)
        continue;
      p.base[b] = index[k];
      k++;
    end
    return p;
  endfunction

  function automatic logic [31:0] complex_add(logic [31:0] x, logic [31:0] y);
    return {x[31:16] + y[31:16], x[15:0] + y[15:0]};
  endfunction

  function automatic logic [31:0] complex_sub(logic [31:0] x, logic [31:0] y);
    return {x[31:16] - y[31:16], x[15:0] - y[15:0]};
  endfunction

  // Multiply by -j: (re, im) becomes (im, -re)
  function automatic logic [31:0] times_minus_j(logic [31:0] x);
    return {16'(-x[15:0]), x[31:16]};
  endfunction

  function automatic logic [31:0] quarter(logic [31:0] x);
    return {16'($signed(x[31:16]) >>> 2), 16'($signed(x[15:0]) >>> 2)};
  endfunction

  // Four radix-4 butterflies on lanes 4q to 4q+3, without twiddles
  function automatic logic [511:0] butterfly4(logic [511:0] x);
    logic [511:0] y;
    logic [31:0]  a;
    logic [31:0]  b;
    logic [31:0]  c;
    logic [31:0]  d;
    for (int q = 0; q < 4; q++) begin
      a = quarter(x[32 * (4 * q + 0) +: 32]);
      b = quarter(x[32 * (4 * q + 1) +: 32]);
      c = quarter(x[32 * (4 * q + 2) +: 32]);
      d = quarter(x[32 * (4 * q + 3) +: 32]);
      y[32 * (4 * q + 0) +: 32] = complex_add(complex_add(a, b), complex_add(c, d));
      y[32 * (4 * q + 1) +: 32] = complex_add(complex_sub(a, c), times_minus_j(complex_sub(b, d)));
      y[32 * (4 * q + 2) +: 32] = complex_sub(complex_add(a, c), complex_add(b, d));
      y[32 * (4 * q + 3) +: 32] = complex_sub(complex_sub(a, c), times_minus_j(complex_sub(b, d)));
    end
    return y;
  endfunction

  // A sample whose value is not checked and never learned
  function automatic sample_expect_t unchecked_sample();
    sample_expect_t e;
    e.kind    = UNKNOWN;
    e.value   = '0;
    e.other   = '0;
    e.index   = '0;
    e.version = '1;
    return e;
  endfunction

  // ==========================================================================
  // Sample memory of every tile and buffer
  // ==========================================================================

  class memory_model;

    logic [31:0] value   [TILES * 2 * SAMPLES];
    logic [31:0] other   [TILES * 2 * SAMPLES];
    logic [1:0]  kind    [TILES * 2 * SAMPLES];
    int          version [TILES * 2 * SAMPLES];

    function new();
      for (int i = 0; i < TILES * 2 * SAMPLES; i++) begin
        value[i]   = '0;
        other[i]   = '0;
        kind[i]    = UNKNOWN;
        version[i] = 0;
      end
    endfunction

    function int index(int tile, int buffer, logic [11:0] a);
      return (tile * 2 + buffer) * SAMPLES + int'(a);
    endfunction

    function void write(int tile, int buffer, logic [11:0] a, logic [31:0] d);
      int i;
      i          = index(tile, buffer, a);
      value[i]   = d;
      kind[i]    = KNOWN;
      version[i] = version[i] + 1;
    endfunction

    function void forget(int tile, int buffer, logic [11:0] a);
      int i;
      i          = index(tile, buffer, a);
      kind[i]    = UNKNOWN;
      version[i] = version[i] + 1;
    endfunction

    // A write that may or may not have landed
    function void maybe_write(int tile, int buffer, logic [11:0] a, logic [31:0] d);
      int i;
      i = index(tile, buffer, a);
      if (kind[i] == KNOWN && value[i] != d) begin
        other[i]   = d;
        kind[i]    = EITHER;
        version[i] = version[i] + 1;
      end else if (kind[i] != KNOWN || value[i] != d) begin
        forget(tile, buffer, a);
      end
    endfunction

    function void either(int tile, int buffer, logic [11:0] a, logic [31:0] d0, logic [31:0] d1);
      int i;
      i          = index(tile, buffer, a);
      value[i]   = d0;
      other[i]   = d1;
      kind[i]    = EITHER;
      version[i] = version[i] + 1;
    endfunction

    function sample_expect_t expect_sample(int tile, int buffer, logic [11:0] a);
      sample_expect_t e;
      int             i;
      i         = index(tile, buffer, a);
      e.kind    = kind[i];
      e.value   = value[i];
      e.other   = other[i];
      e.index   = 17'(i);
      e.version = 32'(version[i]);
      return e;
    endfunction

    function sample_expect_t exact(logic [31:0] d);
      sample_expect_t e;
      e.kind    = KNOWN;
      e.value   = d;
      e.other   = d;
      e.index   = '0;
      e.version = '1;
      return e;
    endfunction

    // Compare one sample and learn what was unknown, if nothing wrote it since
    function bit check(sample_expect_t e, logic [31:0] got);
      int i;
      i = int'(e.index);
      case (e.kind)
        KNOWN:  if (got != e.value) return 1'b0;
        EITHER: if (got != e.value && got != e.other) return 1'b0;
        default: ;
      endcase
      if (e.kind != KNOWN && e.version != '1 && version[i] == int'(e.version)) begin
        value[i]   = got;
        kind[i]    = KNOWN;
        version[i] = version[i] + 1;
      end
      return 1'b1;
    endfunction

  endclass

  // ==========================================================================
  // Scoreboard records
  // ==========================================================================

  class lane_request;
    pattern_t     pattern;
    logic [511:0] data;
    longint       not_before;
    int           tag;
  endclass

  // Built by a function, since a constructor argument that is itself a
  // function call reaches the constructor as zero in this Verilator release
  function automatic lane_request make_request(pattern_t p, logic [511:0] d = '0, longint earliest = 0,
                                               int request_tag = -1);
    lane_request r;
    r            = new();
    r.pattern    = p;
    r.data       = d;
    r.not_before = earliest;
    r.tag        = request_tag;
    return r;
  endfunction

  class pending_read;
    longint         accepted;
    bit             error;
    pattern_t       pattern;
    int             tag;
    logic [511:0]   pattern_data;
    sample_expect_t lanes [LANES];
  endclass

  class egress_beat;
    sample_expect_t samples [4];
    bit             last;
  endclass

  class ingress_beat;
    logic [127:0] data;
    bit           last;
  endclass

endpackage
