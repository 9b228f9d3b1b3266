// ----------------------------------------------------------------------------
// vmc_cluster_tb.sv
// Self-checking testbench of the vector memory cluster
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module vmc_cluster_tb;

  import vmc_cluster_tb_pkg::*;

  // ==========================================================================
  // Clocks, resets and run options
  // ==========================================================================

  logic   clk         = 1'b0;
  logic   ring_clk    = 1'b0;
  logic   rst_n       = 1'b0;
  logic   ring_rst_n  = 1'b0;

  real    clk_period  = 0.9042;
  real    ring_period = 5.0;
  string  test_name   = "workload";
  int     seed        = 1;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts at a seed-dependent phase, since the clocks are asynchronous
  initial begin : ring_clock
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("ring_ns=%f", ring_period));
    void'($value$plusargs("seed=%d", phase_seed));
    #(0.173 + 0.611 * real'(phase_seed % 7));
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Pins driven by the bench, and what the bench sequences ask for next
  logic [TILES-1:0]        lane_wr_valid  = '0;
  logic [TILES-1:0]        lane_wr_buf    = '0;
  logic [12*TILES-1:0]     lane_wr_base   = '0;
  logic [4*TILES-1:0]      lane_wr_stride = '0;
  logic [4*TILES-1:0]      lane_wr_stage  = '0;
  logic [TILES-1:0]        lane_wr_rev    = '0;
  logic [512*TILES-1:0]    lane_wr_data   = '0;
  logic [TILES-1:0]        lane_rd_valid  = '0;
  logic [TILES-1:0]        lane_rd_buf    = '0;
  logic [12*TILES-1:0]     lane_rd_base   = '0;
  logic [4*TILES-1:0]      lane_rd_stride = '0;
  logic [4*TILES-1:0]      lane_rd_stage  = '0;
  logic [TILES-1:0]        lane_rd_rev    = '0;
  logic [TILES-1:0]        lane_rsp_ready = '0;
  logic [2*TILES-1:0]      lane_release   = '0;
  logic [127:0]            ing_tdata      = '0;
  logic                    ing_tvalid     = 1'b0;
  logic [2:0]              ing_tdest      = '0;
  logic                    ing_tlast      = 1'b0;
  logic                    egr_tready     = 1'b0;
  logic                    ring_in_valid  = 1'b0;
  logic                    ring_in_write  = 1'b0;
  logic [3:0]              ring_in_hop    = '0;
  logic [7:0]              ring_in_addr   = '0;
  logic [31:0]             ring_in_data   = '0;
  logic [1:0]              ring_in_status = '0;
  logic [24+32*TILES-1:0]  scan_in        = '0;
  logic                    scan_en        = 1'b0;
  logic                    test_mode      = 1'b0;

  logic                    rst_n_drv          = 1'b0;
  logic                    ring_rst_n_drv     = 1'b0;
  logic [TILES-1:0]        lane_wr_valid_drv  = '0;
  logic [TILES-1:0]        lane_wr_buf_drv    = '0;
  logic [12*TILES-1:0]     lane_wr_base_drv   = '0;
  logic [4*TILES-1:0]      lane_wr_stride_drv = '0;
  logic [4*TILES-1:0]      lane_wr_stage_drv  = '0;
  logic [TILES-1:0]        lane_wr_rev_drv    = '0;
  logic [512*TILES-1:0]    lane_wr_data_drv   = '0;
  logic [TILES-1:0]        lane_rd_valid_drv  = '0;
  logic [TILES-1:0]        lane_rd_buf_drv    = '0;
  logic [12*TILES-1:0]     lane_rd_base_drv   = '0;
  logic [4*TILES-1:0]      lane_rd_stride_drv = '0;
  logic [4*TILES-1:0]      lane_rd_stage_drv  = '0;
  logic [TILES-1:0]        lane_rd_rev_drv    = '0;
  logic [TILES-1:0]        lane_rsp_ready_drv = '0;
  logic [2*TILES-1:0]      lane_release_drv   = '0;
  logic [127:0]            ing_tdata_drv      = '0;
  logic                    ing_tvalid_drv     = 1'b0;
  logic [2:0]              ing_tdest_drv      = '0;
  logic                    ing_tlast_drv      = 1'b0;
  logic                    egr_tready_drv     = 1'b0;
  logic                    ring_in_valid_drv  = 1'b0;
  logic                    ring_in_write_drv  = 1'b0;
  logic [3:0]              ring_in_hop_drv    = '0;
  logic [7:0]              ring_in_addr_drv   = '0;
  logic [31:0]             ring_in_data_drv   = '0;
  logic [1:0]              ring_in_status_drv = '0;

  // Output pins, and their values sampled just before each edge
  logic [TILES-1:0]        pin_lane_wr_ready;
  logic [TILES-1:0]        pin_lane_rd_ready;
  logic [TILES-1:0]        pin_lane_rsp_valid;
  logic [TILES-1:0]        pin_lane_rsp_err;
  logic [512*TILES-1:0]    pin_lane_rsp_data;
  logic [2*TILES-1:0]      pin_lane_owned;
  logic                    pin_ing_tready;
  logic [127:0]            pin_egr_tdata;
  logic                    pin_egr_tvalid;
  logic [2:0]              pin_egr_tdest;
  logic                    pin_egr_tlast;
  logic                    pin_ring_out_valid;
  logic                    pin_ring_out_write;
  logic [3:0]              pin_ring_out_hop;
  logic [7:0]              pin_ring_out_addr;
  logic [31:0]             pin_ring_out_data;
  logic [1:0]              pin_ring_out_status;
  logic [24+32*TILES-1:0]  pin_scan_out;

  logic [TILES-1:0]        lane_wr_ready   = '0;
  logic [TILES-1:0]        lane_rd_ready   = '0;
  logic [TILES-1:0]        lane_rsp_valid  = '0;
  logic [TILES-1:0]        lane_rsp_err    = '0;
  logic [512*TILES-1:0]    lane_rsp_data   = '0;
  logic [2*TILES-1:0]      lane_owned      = '0;
  logic                    ing_tready      = 1'b0;
  logic [127:0]            egr_tdata       = '0;
  logic                    egr_tvalid      = 1'b0;
  logic [2:0]              egr_tdest       = '0;
  logic                    egr_tlast       = 1'b0;
  logic                    ring_out_valid  = 1'b0;
  logic                    ring_out_write  = 1'b0;
  logic [3:0]              ring_out_hop    = '0;
  logic [7:0]              ring_out_addr   = '0;
  logic [31:0]             ring_out_data   = '0;
  logic [1:0]              ring_out_status = '0;

  vmc_cluster dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .lane_wr_valid   (lane_wr_valid),
    .lane_wr_ready   (pin_lane_wr_ready),
    .lane_wr_buf     (lane_wr_buf),
    .lane_wr_base    (lane_wr_base),
    .lane_wr_stride  (lane_wr_stride),
    .lane_wr_stage   (lane_wr_stage),
    .lane_wr_rev     (lane_wr_rev),
    .lane_wr_data    (lane_wr_data),
    .lane_rd_valid   (lane_rd_valid),
    .lane_rd_ready   (pin_lane_rd_ready),
    .lane_rd_buf     (lane_rd_buf),
    .lane_rd_base    (lane_rd_base),
    .lane_rd_stride  (lane_rd_stride),
    .lane_rd_stage   (lane_rd_stage),
    .lane_rd_rev     (lane_rd_rev),
    .lane_rsp_valid  (pin_lane_rsp_valid),
    .lane_rsp_ready  (lane_rsp_ready),
    .lane_rsp_err    (pin_lane_rsp_err),
    .lane_rsp_data   (pin_lane_rsp_data),
    .lane_release    (lane_release),
    .lane_owned      (pin_lane_owned),
    .ing_tdata       (ing_tdata),
    .ing_tvalid      (ing_tvalid),
    .ing_tready      (pin_ing_tready),
    .ing_tdest       (ing_tdest),
    .ing_tlast       (ing_tlast),
    .egr_tdata       (pin_egr_tdata),
    .egr_tvalid      (pin_egr_tvalid),
    .egr_tready      (egr_tready),
    .egr_tdest       (pin_egr_tdest),
    .egr_tlast       (pin_egr_tlast),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_hop     (ring_in_hop),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_in_status  (ring_in_status),
    .ring_out_valid  (pin_ring_out_valid),
    .ring_out_write  (pin_ring_out_write),
    .ring_out_hop    (pin_ring_out_hop),
    .ring_out_addr   (pin_ring_out_addr),
    .ring_out_data   (pin_ring_out_data),
    .ring_out_status (pin_ring_out_status),
    .scan_in         (scan_in),
    .scan_out        (pin_scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode)
  );

  // ==========================================================================
  // Pin timing
  // ==========================================================================

  // Inputs change a fixed skew after the rising edge of their clock, and only
  // from these module processes. A pin written at the edge itself races the
  // design's own sampling of it: a netlist that reads the pin through a
  // continuous assignment can see the new value at that edge or an edge late,
  // depending on the order the simulator runs the edge's processes in.
  localparam real DRIVE_SKEW = 0.1;

  always @(posedge clk) begin : core_drive
    #(DRIVE_SKEW);
    lane_wr_valid  = lane_wr_valid_drv;
    lane_wr_buf    = lane_wr_buf_drv;
    lane_wr_base   = lane_wr_base_drv;
    lane_wr_stride = lane_wr_stride_drv;
    lane_wr_stage  = lane_wr_stage_drv;
    lane_wr_rev    = lane_wr_rev_drv;
    lane_wr_data   = lane_wr_data_drv;
    lane_rd_valid  = lane_rd_valid_drv;
    lane_rd_buf    = lane_rd_buf_drv;
    lane_rd_base   = lane_rd_base_drv;
    lane_rd_stride = lane_rd_stride_drv;
    lane_rd_stage  = lane_rd_stage_drv;
    lane_rd_rev    = lane_rd_rev_drv;
    lane_rsp_ready = lane_rsp_ready_drv;
    lane_release   = lane_release_drv;
    ing_tdata      = ing_tdata_drv;
    ing_tvalid     = ing_tvalid_drv;
    ing_tdest      = ing_tdest_drv;
    ing_tlast      = ing_tlast_drv;
    egr_tready     = egr_tready_drv;
  end

  always @(posedge ring_clk) begin : ring_drive
    #(DRIVE_SKEW);
    ring_in_valid  = ring_in_valid_drv;
    ring_in_write  = ring_in_write_drv;
    ring_in_hop    = ring_in_hop_drv;
    ring_in_addr   = ring_in_addr_drv;
    ring_in_data   = ring_in_data_drv;
    ring_in_status = ring_in_status_drv;
  end

  // Resets are asynchronous and follow the sequences at once
  initial forever begin : core_reset_drive
    @(rst_n_drv);
    rst_n = rst_n_drv;
  end

  initial forever begin : ring_reset_drive
    @(ring_rst_n_drv);
    ring_rst_n = ring_rst_n_drv;
  end

  // Outputs are sampled in the step before each rising edge
  clocking core_cb @(posedge clk);
    default input #1step;
    input pin_lane_wr_ready;
    input pin_lane_rd_ready;
    input pin_lane_rsp_valid;
    input pin_lane_rsp_err;
    input pin_lane_rsp_data;
    input pin_lane_owned;
    input pin_ing_tready;
    input pin_egr_tdata;
    input pin_egr_tvalid;
    input pin_egr_tdest;
    input pin_egr_tlast;
  endclocking

  clocking ring_cb @(posedge ring_clk);
    default input #1step;
    input pin_ring_out_valid;
    input pin_ring_out_write;
    input pin_ring_out_hop;
    input pin_ring_out_addr;
    input pin_ring_out_data;
    input pin_ring_out_status;
  endclocking

  // ==========================================================================
  // Errors and random numbers
  // ==========================================================================

  int          errors      = 0;
  int          error_limit = 25;
  logic [63:0] prng        = 64'h2545F4914F6CDD1D;

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors == error_limit)
      finish_run();
  endfunction

  function automatic logic [31:0] random32();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return prng[63:32] ^ prng[31:0];
  endfunction

  function automatic int random_below(int n);
    return int'(random32() % 32'(n));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < LANES; i++)
      line[32 * i +: 32] = random32();
    return line;
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  memory_model memory;
  longint      cycle      = 0;
  longint      ring_edge  = 0;
  int          trace_tile = -1;
  longint      trace_from = 0;
  longint      trace_to   = 0;

  // Lane agents
  lane_request write_queue   [TILES][$];
  lane_request read_queue    [TILES][$];
  pending_read responses     [TILES][$];
  bit          core_owned    [TILES][2];
  longint      release_at    [TILES][2];
  bit          ingress_armed [TILES][2];
  int          ingress_lines [TILES][2];
  logic [11:0] ingress_base  [TILES][2];
  bit          egress_armed  [TILES][2];
  int          egress_lines  [TILES][2];
  int          outstanding   [TILES];
  bit          read_credit   [TILES];
  longint      last_transfer [TILES];
  longint      first_valid   [TILES];
  bit          response_held [TILES];
  logic [512:0] held_response [TILES];
  logic [1:0]  release_next  [TILES];

  // Lane traffic settings
  bit          check_ready     [TILES];
  bit          traffic_random  [TILES];
  bit          writes_blocked  [TILES];
  int          read_percent        = 70;
  int          write_percent       = 70;
  int          collide_percent     = 10;
  int          unsupported_percent = 5;
  int          release_percent     = 0;
  int          response_mode       = 0;

  // Expected counters
  int          rejected_min  [TILES];
  int          rejected_max  [TILES];
  int          collided_min  [TILES];
  int          collided_max  [TILES];
  int          ingress_count [TILES];
  int          egress_count  [TILES];
  int          coverage_bins [2][8];

  // Shadow of the tile configuration
  logic [1:0]  cfg_control    [TILES];
  logic        cfg_ing_buffer [TILES];
  logic [11:0] cfg_ing_base   [TILES];
  logic [8:0]  cfg_ing_lines  [TILES];
  logic        cfg_egr_buffer [TILES];
  logic [11:0] cfg_egr_base   [TILES];
  logic [8:0]  cfg_egr_lines  [TILES];
  logic [7:0]  cfg_egr_order  [TILES];

  // Ingress source and the beats each tile has taken
  logic [131:0] ingress_source [$];
  ingress_beat  ingress_fifo   [TILES][$];
  int           ingress_taken  [TILES];
  int           ingress_gap      = 0;
  bit           ingress_bursty   = 1'b0;
  bit           ingress_junk     = 1'b0;
  longint       ingress_first_accept = -1;

  // Egress sink
  egress_beat   egress_expect  [TILES][$];
  int           egress_position [TILES];
  int           egress_current  = -1;
  bit           egress_held     = 1'b0;
  logic [131:0] egress_held_beat;
  int           egress_ready_percent = 100;
  int           egress_beats    = 0;

  // FFT workload
  int           fft_pass       [TILES];
  int           fft_writes     [TILES];
  longint       fft_first_read [TILES];
  longint       fft_last_write [TILES];
  bit           fft_start      = 1'b0;
  int           latency_worst  = 0;
  int           stall_cycles   = 0;
  bit           count_stalls   = 1'b0;
  int           probe_result   [TILES][8];

  // Resets
  int           core_reset_phase  = 1;
  longint       core_reset_edge   = 0;
  longint       core_release_edge = 0;
  int           ring_reset_phase  = 1;
  longint       ring_reset_edge   = 0;
  longint       ring_release_edge = 0;
  int           core_depth        = 7;
  int           ring_depth        = 4;
  bit           offer_after_reset = 1'b1;
  bit           first_offer       [TILES];
  bit           mbist_in_progress = 1'b0;
  lane_request  recent_writes     [TILES][$];
  longint       recent_edges      [TILES][$];

  // MBIST observation
  bit           mbist_watch       = 1'b0;
  longint       mbist_low_start   [TILES];
  longint       mbist_low_end     [TILES];
  bit           evidence_on       = 1'b0;
  logic [255:0] evidence          [TILES][16][2];
  bit           fault_active      = 1'b0;
  int           fault_tile        = 0;
  int           fault_bank        = 0;
  int           fault_buffer      = 0;
  int           fault_bit         = 0;
  bit           fault_value       = 1'b0;
  int           fault_hits        = 0;

  // Ring host
  ring_frame_t  ring_queue        [$];
  longint       ring_queue_at     [$];
  ring_frame_t  ring_inbox        [$];
  longint       ring_inbox_at     [$];
  longint       ring_sent_label   = 0;
  int           ring_sent_total   = 0;
  ring_frame_t  ring_after_release [$];
  int           ring_after_offset  [$];
  int           ring_delay        = 0;

  // Background requests
  bit           configure_request  = 1'b0;
  bit           configure_done     = 1'b0;
  bit           core_pulse_request = 1'b0;

  localparam int WORK_EGRESS_LINES  = 256;
  localparam int WORK_INGRESS_LINES = 64;

  // ==========================================================================
  // Sequences and reference checks
  // ==========================================================================

  class cluster_bench;

    // ========================================================================
    // Configuration shadow
    // ========================================================================

    function void shadow_reset(int t);
      cfg_control[t]    = '0;
      cfg_ing_buffer[t] = '0;
      cfg_ing_base[t]   = '0;
      cfg_ing_lines[t]  = '0;
      cfg_egr_buffer[t] = '0;
      cfg_egr_base[t]   = '0;
      cfg_egr_lines[t]  = '0;
      cfg_egr_order[t]  = 8'hC0;
    endfunction

    function void shadow_write(int t, logic [7:0] addr, logic [31:0] data);
      case (addr)
        T_CONTROL:    cfg_control[t]    = data[1:0];
        T_ING_BUFFER: cfg_ing_buffer[t] = data[0];
        T_ING_BASE:   cfg_ing_base[t]   = data[11:0];
        T_ING_LINES:  cfg_ing_lines[t]  = data[8:0];
        T_EGR_BUFFER: cfg_egr_buffer[t] = data[0];
        T_EGR_BASE:   cfg_egr_base[t]   = data[11:0];
        T_EGR_LINES:  cfg_egr_lines[t]  = data[8:0];
        T_EGR_ORDER:  cfg_egr_order[t]  = {data[7:4], 2'b00, data[1:0]};
        T_REJECTED: begin
          rejected_min[t] = 0;
          rejected_max[t] = 0;
        end
        T_COLLIDED: begin
          collided_min[t] = 0;
          collided_max[t] = 0;
        end
        default: ;
      endcase
    endfunction

    function void counters_reset(int t);
      rejected_min[t]  = 0;
      rejected_max[t]  = 0;
      collided_min[t]  = 0;
      collided_max[t]  = 0;
      ingress_count[t] = 0;
      egress_count[t]  = 0;
    endfunction

    // ========================================================================
    // Stream engines
    // ========================================================================

    function void arm_engines(int t, int b);
      pattern_t   p;
      egress_beat beat;
      ingress_armed[t][b] = cfg_control[t][0] && cfg_ing_lines[t] != 0 && cfg_ing_buffer[t] == 1'(b);
      ingress_lines[t][b] = stream_lines(cfg_ing_lines[t]);
      ingress_base[t][b]  = {cfg_ing_base[t][11:4], 4'b0000};
      egress_armed[t][b]  = cfg_control[t][1] && cfg_egr_lines[t] != 0 && cfg_egr_buffer[t] == 1'(b);
      egress_lines[t][b]  = stream_lines(cfg_egr_lines[t]);
      if (egress_armed[t][b]) begin
        for (int k = 0; k < egress_lines[t][b]; k++) begin
          p = egress_line(1'(b), cfg_egr_base[t], cfg_egr_order[t], k);
          for (int j = 0; j < 4; j++) begin
            beat = new();
            for (int m = 0; m < 4; m++)
              beat.samples[m] = memory.expect_sample(t, b, lane_address(p, 4 * j + m));
            beat.last = (k == egress_lines[t][b] - 1) && (j == 3);
            egress_expect[t].push_back(beat);
          end
        end
      end
    endfunction

    // Ingress lines land in the model when the buffer comes back, since the
    // lanes cannot see the buffer before that.
    function void finish_stream_run(int t, int b);
      logic [511:0] line;
      int           beats;
      ingress_beat  beat;
      if (ingress_armed[t][b]) begin
        for (int k = 0; k < ingress_lines[t][b]; k++) begin
          line  = '0;
          beats = 0;
          while (beats < 4) begin
            if (ingress_fifo[t].size() == 0) begin
              fail($sformatf("tile %0d buffer %0d returned before ingress line %0d had its beats", t, b, k));
              break;
            end
            beat = ingress_fifo[t].pop_front();
            line[128 * beats +: 128] = beat.data;
            beats++;
            if (beat.last)
              break;
          end
          for (int i = 0; i < LANES; i++)
            memory.write(t, b, ingress_base[t][b] + 12'(16 * k + i), line[32 * i +: 32]);
        end
        ingress_count[t] += ingress_lines[t][b];
      end
      if (egress_armed[t][b])
        egress_count[t] += egress_lines[t][b];
      ingress_armed[t][b] = 1'b0;
      egress_armed[t][b]  = 1'b0;
    endfunction

    // ========================================================================
    // Random lane requests
    // ========================================================================

    function pattern_t random_pattern(logic buffer);
      pattern_t p;
      int       n;
      int       choice;
      p.buffer = buffer;
      p.base   = 12'(random32());
      p.rev    = 1'(random32());
      n        = 7 + random_below(6);
      choice   = random_below(100);
      if (choice < unsupported_percent) begin
        do begin
          p.stride = 4'(random32());
          p.stage  = 4'(random32());
        end while (supported(p));
      end else if (choice < 30) begin
        p.stride = 4'(n - 2 - 2 * random_below((n - 1) / 2));
        p.stage  = (p.stride >= 4'd2 && chance(70)) ? p.stride - 4'd2 : p.stride + 4'd2;
        if (p.stage > 4'd10)
          p.stage = p.stride - 4'd2;
        p.rev = 1'b0;
      end else if (choice < 40) begin
        p.stride = 4'd0;
        p.stage  = 4'd2;
        p.rev    = 1'b0;
      end else if (choice < 55) begin
        p.stride = 4'(n - 2);
        p.stage  = 4'(n - 4);
      end else begin
        do begin
          p.stride = 4'(random_below(11));
          p.stage  = 4'(random_below(11));
        end while (!supported(p));
      end
      return p;
    endfunction

    // The read goes to the other buffer unless a collision is wanted
    function logic pick_buffer(int avoid);
      if (avoid >= 0 && !chance(collide_percent))
        return 1'(1 - avoid);
      return 1'(random32());
    endfunction

    function void generate_traffic(int t);
      lane_request r;
      int          write_buffer;
      write_buffer = -1;
      if (write_queue[t].size() == 0 && !writes_blocked[t] && chance(write_percent)) begin
        r = make_request(random_pattern(pick_buffer(-1)), random_line());
        write_queue[t].push_back(r);
      end
      if (write_queue[t].size() > 0)
        write_buffer = int'(write_queue[t][0].pattern.buffer);
      if (read_queue[t].size() == 0 && chance(read_percent)) begin
        r = make_request(random_pattern(pick_buffer(write_buffer)));
        read_queue[t].push_back(r);
      end
      if (release_percent > 0 && chance(release_percent))
        release_next[t] = 2'(1 + random_below(3));
    endfunction

    // ========================================================================
    // FFT workload
    // ========================================================================

    function void fft_start_pass(int t, int pass);
      lane_request r;
      for (int k = 0; k < 256; k++) begin
        r = make_request(fft_pattern(pass, 1'(pass % 2), k), '0, 0, pass);
        read_queue[t].push_back(r);
      end
    endfunction

    // One compute cycle: the write goes out at the edge after the response
    function void fft_response(int t, pending_read pr, logic [511:0] data);
      lane_request r;
      pattern_t    p;
      p        = pr.pattern;
      p.buffer = ~pr.pattern.buffer;
      r        = make_request(p, butterfly4(data), 0, pr.tag);
      write_queue[t].push_back(r);
    endfunction

    function void fft_write_done(int t);
      fft_writes[t]++;
      fft_last_write[t] = cycle;
      if (fft_writes[t] == 256) begin
        fft_writes[t] = 0;
        fft_pass[t]++;
        if (fft_pass[t] < 6)
          fft_start_pass(t, fft_pass[t]);
      end
    endfunction

    // ========================================================================
    // Response checking
    // ========================================================================

    function void check_response(int t, pending_read pr, logic error, logic [511:0] data);
      sample_expect_t e;
      logic [11:0]    a;
      int             bank;
      if (pr.tag >= 100) begin
        probe_result[t][pr.tag - 100] = error ? 3 : (data == pr.pattern_data ? 1 : 2);
      end
      if (pr.error) begin
        if (!error)
          fail($sformatf("tile %0d: read accepted at edge %0d answered without error, error expected", t, pr.accepted));
        if (data != '0)
          fail($sformatf("tile %0d: error response of edge %0d carries nonzero data", t, pr.accepted));
        return;
      end
      if (error) begin
        fail($sformatf("tile %0d: read accepted at edge %0d (buffer %0d base %03h stride %0d stage %0d rev %0d) answered with error",
                       t, pr.accepted, pr.pattern.buffer, pr.pattern.base, pr.pattern.stride, pr.pattern.stage, pr.pattern.rev));
        return;
      end
      for (int i = 0; i < LANES; i++) begin
        e = pr.lanes[i];
        a = lane_address(pr.pattern, i);
        if (fault_active && t == fault_tile && int'(pr.pattern.buffer) == fault_buffer && bank_of(a) == fault_bank) begin
          e.value[fault_bit] = fault_value;
          e.other[fault_bit] = fault_value;
          fault_hits++;
        end
        if (!memory.check(e, data[32 * i +: 32])) begin
          fail($sformatf("tile %0d: read of edge %0d lane %0d buffer %0d sample %03h gave %08h, expected %08h%s",
                         t, pr.accepted, i, pr.pattern.buffer, a, data[32 * i +: 32], e.value,
                         e.kind == EITHER ? $sformatf(" or %08h", e.other) : ""));
        end
        if (evidence_on && (data[32 * i +: 32] == CHECKER_0 || data[32 * i +: 32] == CHECKER_1)) begin
          bank = bank_of(a);
          evidence[t][bank][pr.pattern.buffer][a[11:4]] = 1'b1;
        end
      end
      if (pr.tag >= 0 && pr.tag < 6)
        fft_response(t, pr, data);
    endfunction

    // ========================================================================
    // Lane port, one tile at one edge
    // ========================================================================

    function bit power_up();
      return core_reset_phase == 1 && core_reset_edge == 0;
    endfunction

    function bit core_ports_quiet();
      return core_reset_phase == 2 || (core_reset_phase == 3 && cycle <= core_release_edge + core_depth);
    endfunction

    function void lane_edge(int t);
      pattern_t     wp;
      pattern_t     rp;
      logic [511:0] wdata;
      logic [511:0] rdata;
      logic         rerr;
      logic [1:0]   owned;
      logic [1:0]   released;
      bit           wr_acc;
      bit           rd_acc;
      bit           xfer;
      bit           collide;
      bit           running;
      bit           w_owned;
      bit           r_owned;
      bit           w_exec;
      bit           r_exec;
      int           latency;
      pending_read  pr;
      lane_request  req;

      wp.buffer = lane_wr_buf[t];
      wp.base   = lane_wr_base[12 * t +: 12];
      wp.stride = lane_wr_stride[4 * t +: 4];
      wp.stage  = lane_wr_stage[4 * t +: 4];
      wp.rev    = lane_wr_rev[t];
      rp.buffer = lane_rd_buf[t];
      rp.base   = lane_rd_base[12 * t +: 12];
      rp.stride = lane_rd_stride[4 * t +: 4];
      rp.stage  = lane_rd_stage[4 * t +: 4];
      rp.rev    = lane_rd_rev[t];
      wdata     = lane_wr_data[512 * t +: 512];
      rdata     = lane_rsp_data[512 * t +: 512];
      rerr      = lane_rsp_err[t];
      owned     = lane_owned[2 * t +: 2];
      released  = lane_release[2 * t +: 2];
      wr_acc    = lane_wr_valid[t] && lane_wr_ready[t];
      rd_acc    = lane_rd_valid[t] && lane_rd_ready[t];
      xfer      = lane_rsp_valid[t] && lane_rsp_ready[t];
      running   = core_reset_phase == 0;

      // Lane trace on request
      if (t == trace_tile && cycle >= trace_from && cycle <= trace_to) begin
        $display("trace %0d: wr %b%b %0d/%03h/%0d/%0d/%0d rd %b%b %0d/%03h/%0d/%0d/%0d rsp %b%b err %b data %08h owned %b release %b",
                 cycle, lane_wr_valid[t], lane_wr_ready[t], wp.buffer, wp.base, wp.stride, wp.stage, wp.rev,
                 lane_rd_valid[t], lane_rd_ready[t], rp.buffer, rp.base, rp.stride, rp.stage, rp.rev,
                 lane_rsp_valid[t], lane_rsp_ready[t], rerr, rdata[31:0], owned, released);
        $display("trace %0d: pending %0d outstanding %0d credit %b phase %0d",
                 cycle, responses[t].size(), outstanding[t], read_credit[t], core_reset_phase);
      end

      // Outputs are not judged before the power-up reset has acted
      if (power_up())
        return;

      // Ports held while the domain is in reset
      if (core_ports_quiet()) begin
        if (lane_wr_ready[t] || lane_rd_ready[t] || lane_rsp_valid[t] || owned != 2'b00)
          fail($sformatf("tile %0d: lane port active in reset, %s (ready %b%b valid %b owned %b)", t,
                         core_reset_phase == 2 ? "rst_n low" : $sformatf("%0d edges after the release edge", cycle - core_release_edge),
                         lane_wr_ready[t], lane_rd_ready[t], lane_rsp_valid[t], owned));
        return;
      end
      if (core_reset_phase == 2)
        return;
      if (core_reset_phase == 3 && cycle == core_release_edge + core_depth + 1) begin
        if (!lane_wr_ready[t] || !lane_rd_ready[t] || owned != 2'b11)
          fail($sformatf("tile %0d: lane port not running %0d edges after the rst_n release edge (ready %b%b owned %b)",
                         t, core_depth + 1, lane_wr_ready[t], lane_rd_ready[t], owned));
        if (first_offer[t] && !(wr_acc && rd_acc))
          fail($sformatf("tile %0d: requests offered since reset not accepted at the first running edge", t));
        first_offer[t] = 1'b0;
      end

      // Ready rules
      if (running && check_ready[t]) begin
        if (!lane_wr_ready[t])
          fail($sformatf("tile %0d: lane_wr_ready low", t));
        if (lane_rd_ready[t] != read_credit[t])
          fail($sformatf("tile %0d: lane_rd_ready %b with %0d reads outstanding", t, lane_rd_ready[t], outstanding[t]));
      end else if (running && lane_rd_ready[t] && !read_credit[t]) begin
        fail($sformatf("tile %0d: lane_rd_ready high with no credit", t));
      end
      if (count_stalls && ((lane_wr_valid[t] && !lane_wr_ready[t]) || (lane_rd_valid[t] && !lane_rd_ready[t])))
        stall_cycles++;

      // Buffers coming back from the stream engines
      if (running) begin
        for (int b = 0; b < 2; b++) begin
          if (core_owned[t][b]) begin
            if (!owned[b])
              fail($sformatf("tile %0d: lane_owned[%0d] low while the core owns the buffer", t, b));
          end else if (owned[b] && cycle == release_at[t][b] + 1) begin
            fail($sformatf("tile %0d: lane_owned[%0d] still high at the edge after its release", t, b));
          end else if (owned[b]) begin
            if (cycle < release_at[t][b] + 2)
              fail($sformatf("tile %0d: buffer %0d back %0d edges after its release", t, b, cycle - release_at[t][b]));
            else if (!ingress_armed[t][b] && !egress_armed[t][b] && cycle != release_at[t][b] + 2)
              fail($sformatf("tile %0d: unarmed buffer %0d back %0d edges after its release", t, b, cycle - release_at[t][b]));
            finish_stream_run(t, b);
            core_owned[t][b] = 1'b1;
          end else if (!ingress_armed[t][b] && !egress_armed[t][b] && cycle == release_at[t][b] + 2) begin
            fail($sformatf("tile %0d: unarmed buffer %0d not back at the edge after its release", t, b));
          end
        end
      end

      w_owned = core_owned[t][wp.buffer] && !released[wp.buffer];
      r_owned = core_owned[t][rp.buffer] && !released[rp.buffer];
      collide = wr_acc && rd_acc && wp.buffer == rp.buffer;

      // Read request
      if (rd_acc) begin
        if (read_queue[t].size() == 0) begin
          fail($sformatf("tile %0d: read accepted with nothing offered", t));
        end else begin
          req = read_queue[t].pop_front();
          pr  = new();
          pr.accepted = cycle;
          pr.pattern  = rp;
          pr.tag      = req.tag;
          pr.pattern_data = req.data;
          r_exec   = supported(rp) && r_owned && !collide;
          pr.error = !r_exec;
          if (r_exec) begin
            for (int i = 0; i < LANES; i++)
              pr.lanes[i] = memory.expect_sample(t, int'(rp.buffer), lane_address(rp, i));
            coverage_bins[0][{rp.stride[1:0], rp.rev}]++;
          end
          if (collide) begin
            collided_max[t]++;
            if (supported(rp) && r_owned)
              collided_min[t]++;
            else
              rejected_max[t]++;
          end else if (!r_exec) begin
            rejected_min[t]++;
            rejected_max[t]++;
          end
          if (req.tag == 0 && fft_first_read[t] < 0)
            fft_first_read[t] = cycle;
          responses[t].push_back(pr);
          outstanding[t]++;
        end
      end

      // Write request
      if (wr_acc) begin
        if (write_queue[t].size() == 0) begin
          fail($sformatf("tile %0d: write accepted with nothing offered", t));
        end else begin
          req    = write_queue[t].pop_front();
          w_exec = supported(wp) && w_owned;
          if (w_exec) begin
            for (int i = 0; i < LANES; i++) begin
              if (core_reset_phase == 1)
                memory.forget(t, int'(wp.buffer), lane_address(wp, i));
              else
                memory.write(t, int'(wp.buffer), lane_address(wp, i), wdata[32 * i +: 32]);
            end
            coverage_bins[1][{wp.stride[1:0], wp.rev}]++;
            recent_writes[t].push_back(req);
            recent_edges[t].push_back(cycle);
            if (recent_writes[t].size() > 6) begin
              void'(recent_writes[t].pop_front());
              void'(recent_edges[t].pop_front());
            end
          end else begin
            rejected_min[t]++;
            rejected_max[t]++;
          end
          if (req.tag >= 0 && req.tag < 6)
            fft_write_done(t);
        end
      end

      // Response channel
      if (lane_rsp_valid[t]) begin
        if (responses[t].size() == 0) begin
          fail($sformatf("tile %0d: lane_rsp_valid with no read outstanding", t));
        end else if (first_valid[t] < 0) begin
          first_valid[t] = cycle;
          latency = int'(cycle - 1 - responses[t][0].accepted);
          if (latency < L_RD)
            fail($sformatf("tile %0d: response after %0d cycles", t, latency));
          else if (last_transfer[t] <= responses[t][0].accepted + L_RD && latency != L_RD)
            fail($sformatf("tile %0d: response after %0d cycles with no older response waiting", t, latency));
          if (running && latency > latency_worst && last_transfer[t] <= responses[t][0].accepted + L_RD)
            latency_worst = latency;
        end
        if (running && response_held[t] && {rerr, rdata} != held_response[t])
          fail($sformatf("tile %0d: response changed while lane_rsp_ready was low", t));
      end else if (running && response_held[t]) begin
        fail($sformatf("tile %0d: response withdrawn while lane_rsp_ready was low", t));
      end
      response_held[t] = lane_rsp_valid[t] && !lane_rsp_ready[t];
      held_response[t] = {rerr, rdata};
      if (xfer && responses[t].size() > 0) begin
        pr = responses[t].pop_front();
        first_valid[t]   = -1;
        last_transfer[t] = cycle;
        outstanding[t]--;
        check_response(t, pr, rerr, rdata);
      end
      read_credit[t] = outstanding[t] < CREDITS;

      // Releases
      for (int b = 0; b < 2; b++) begin
        if (released[b] && core_owned[t][b]) begin
          if (!owned[b])
            fail($sformatf("tile %0d: lane_owned[%0d] already low at its release edge", t, b));
          core_owned[t][b] = 1'b0;
          release_at[t][b] = cycle;
          arm_engines(t, b);
        end
      end

      // MBIST takes the lanes
      if (mbist_watch) begin
        if (!lane_wr_ready[t] && mbist_low_start[t] < 0) begin
          mbist_low_start[t] = cycle;
          write_queue[t].delete();
          writes_blocked[t] = 1'b1;
          foreach (egress_expect[t][k])
            for (int m = 0; m < 4; m++)
              egress_expect[t][k].samples[m] = unchecked_sample();
          for (int b = 0; b < 2; b++)
            for (int a = 0; a < SAMPLES; a++)
              memory.either(t, b, 12'(a), CHECKER_0, CHECKER_1);
        end else if (lane_wr_ready[t] && mbist_low_start[t] >= 0 && mbist_low_end[t] < 0) begin
          mbist_low_end[t] = cycle;
        end
      end
    endfunction

    // ========================================================================
    // Reset windows of the core domain
    // ========================================================================

    // Requests in flight when rst_n falls may or may not complete, so the model
    // forgets the samples of the last few writes.
    function void core_reset_begin();
      for (int t = 0; t < TILES; t++) begin
        for (int w = 0; w < recent_writes[t].size(); w++)
          if (recent_edges[t][w] >= cycle - 6)
            for (int i = 0; i < LANES; i++)
              memory.forget(t, int'(recent_writes[t][w].pattern.buffer), lane_address(recent_writes[t][w].pattern, i));
        fft_pass[t] = -1;
      end
    endfunction

    function void core_reset_flush();
      lane_request r;
      ingress_beat beat;
      for (int t = 0; t < TILES; t++) begin
        write_queue[t].delete();
        read_queue[t].delete();
        responses[t].delete();
        recent_writes[t].delete();
        recent_edges[t].delete();
        outstanding[t]     = 0;
        read_credit[t]     = 1'b1;
        response_held[t]   = 1'b0;
        first_valid[t]     = -1;
        last_transfer[t]   = -100;
        release_next[t]    = '0;
        egress_position[t] = 0;
        for (int b = 0; b < 2; b++) begin
          if (ingress_armed[t][b])
            for (int k = 0; k < ingress_lines[t][b] * 16; k++)
              memory.forget(t, b, ingress_base[t][b] + 12'(k));
          ingress_armed[t][b] = 1'b0;
          egress_armed[t][b]  = 1'b0;
          core_owned[t][b]    = 1'b1;
        end
        egress_expect[t].delete();
        ingress_fifo[t].delete();
        if (mbist_in_progress)
          for (int b = 0; b < 2; b++)
            for (int a = 0; a < SAMPLES; a++)
              memory.forget(t, b, 12'(a));
        shadow_reset(t);
        counters_reset(t);

        // Offered from the first cycle after the reset
        if (offer_after_reset) begin
          r = make_request(random_pattern(1'b0), random_line());
          while (!supported(r.pattern))
            r.pattern = random_pattern(1'b0);
          write_queue[t].push_back(r);
          r = make_request(natural_line(1'b1, 12'(16 * random_below(256)), 0));
          read_queue[t].push_back(r);
          r = make_request(write_queue[t][0].pattern);
          read_queue[t].push_back(r);
          first_offer[t] = 1'b1;
        end
      end
      mbist_in_progress = 1'b0;
      egress_current    = -1;
      egress_held       = 1'b0;
      if (offer_after_reset && ingress_source.size() == 0)
        ingress_source.push_back({3'(random32()), random32(), random32(), random32(), random32(), 1'b0});
      ingress_first_accept = -1;
    endfunction

    function void core_reset_track();
      case (core_reset_phase)
        0: if (!rst_n) begin
          core_reset_phase = 1;
          core_reset_edge  = cycle;
          core_reset_begin();
        end
        1: if (cycle >= core_reset_edge + 12) begin
          core_reset_phase = 2;
          core_reset_flush();
        end
        2: if (rst_n) begin
          core_reset_phase  = 3;
          core_release_edge = cycle;
        end
        default: if (cycle > core_release_edge + core_depth + 1) begin
          core_reset_phase = 0;
        end
      endcase
    endfunction

    // ========================================================================
    // Streams at one edge
    // ========================================================================

    function void ingress_edge();
      ingress_beat beat;
      if (power_up())
        return;
      if (core_ports_quiet() && ing_tready)
        fail($sformatf("ing_tready high %0d edges after the rst_n release edge", cycle - core_release_edge));
      if (ing_tvalid && ing_tready && !core_ports_quiet()) begin
        if (ingress_source.size() == 0) begin
          fail("ingress beat accepted with nothing offered");
        end else begin
          void'(ingress_source.pop_front());
          beat      = new();
          beat.data = ing_tdata;
          beat.last = ing_tlast;
          ingress_fifo[ing_tdest].push_back(beat);
          ingress_taken[ing_tdest]++;
          if (ingress_first_accept < 0)
            ingress_first_accept = cycle;
        end
      end else if (ing_tvalid) begin
        return;
      end
      if (ingress_gap > 0) begin
        ingress_gap--;
        ing_tvalid_drv = 1'b0;
      end else if (ingress_source.size() > 0) begin
        ing_tvalid_drv = 1'b1;
        ing_tdest_drv  = ingress_source[0][131:129];
        ing_tdata_drv  = ingress_source[0][128:1];
        ing_tlast_drv  = ingress_source[0][0];
        if (ingress_bursty && chance(15))
          ingress_gap = 1 + random_below(12);
      end else begin
        ing_tvalid_drv = 1'b0;
        if (ingress_junk) begin
          ing_tdest_drv = 3'(random32());
          ing_tlast_drv = 1'(random32());
          ing_tdata_drv = {random32(), random32(), random32(), random32()};
        end
      end
    endfunction

    function void egress_edge();
      egress_beat beat;
      int         t;
      if (power_up()) begin
        egr_tready_drv = 1'b1;
        return;
      end
      if (core_ports_quiet() && egr_tvalid)
        fail($sformatf("egr_tvalid high %0d edges after the rst_n release edge", cycle - core_release_edge));
      if (egress_held && core_reset_phase == 0) begin
        if (!egr_tvalid)
          fail("egr_tvalid withdrawn while egr_tready was low");
        else if ({egr_tdest, egr_tlast, egr_tdata} != egress_held_beat)
          fail("egress beat changed while egr_tready was low");
      end
      egress_held      = egr_tvalid && !egr_tready;
      egress_held_beat = {egr_tdest, egr_tlast, egr_tdata};
      if (egr_tvalid && egr_tready && !core_ports_quiet()) begin
        t = int'(egr_tdest);
        egress_beats++;
        if (egress_current >= 0 && egress_current != t)
          fail($sformatf("egress beat of tile %0d inside a line of tile %0d", t, egress_current));
        if (egress_expect[t].size() == 0) begin
          fail($sformatf("egress beat from tile %0d with none expected", t));
        end else begin
          beat = egress_expect[t].pop_front();
          for (int m = 0; m < 4; m++)
            if (!memory.check(beat.samples[m], egr_tdata[32 * m +: 32]))
              fail($sformatf("egress tile %0d beat %0d sample %0d: %08h, expected %08h", t, egress_position[t], m,
                             egr_tdata[32 * m +: 32], beat.samples[m].value));
          if (egr_tlast != beat.last)
            fail($sformatf("egress tile %0d beat %0d: egr_tlast %b, expected %b", t, egress_position[t], egr_tlast, beat.last));
        end
        egress_position[t] = (egress_position[t] + 1) % 4;
        egress_current     = egress_position[t] == 0 ? -1 : t;
      end
      egr_tready_drv = egress_ready_percent >= 100 || chance(egress_ready_percent);
    endfunction

    // ========================================================================
    // Lane drivers
    // ========================================================================

    function void drive_lanes(int t);
      lane_request r;
      bit          hold;
      hold = core_reset_phase == 1;
      if (traffic_random[t] && core_reset_phase == 0)
        generate_traffic(t);

      if (!hold && write_queue[t].size() > 0 && write_queue[t][0].not_before <= cycle + 1) begin
        r = write_queue[t][0];
        lane_wr_valid_drv[t]             = 1'b1;
        lane_wr_buf_drv[t]               = r.pattern.buffer;
        lane_wr_base_drv[12 * t +: 12]   = r.pattern.base;
        lane_wr_stride_drv[4 * t +: 4]   = r.pattern.stride;
        lane_wr_stage_drv[4 * t +: 4]    = r.pattern.stage;
        lane_wr_rev_drv[t]               = r.pattern.rev;
        lane_wr_data_drv[512 * t +: 512] = r.data;
      end else begin
        lane_wr_valid_drv[t] = 1'b0;
      end

      if (!hold && read_queue[t].size() > 0 && read_queue[t][0].not_before <= cycle + 1) begin
        r = read_queue[t][0];
        lane_rd_valid_drv[t]           = 1'b1;
        lane_rd_buf_drv[t]             = r.pattern.buffer;
        lane_rd_base_drv[12 * t +: 12] = r.pattern.base;
        lane_rd_stride_drv[4 * t +: 4] = r.pattern.stride;
        lane_rd_stage_drv[4 * t +: 4]  = r.pattern.stage;
        lane_rd_rev_drv[t]             = r.pattern.rev;
      end else begin
        lane_rd_valid_drv[t] = 1'b0;
      end

      // A receiver that waits for lane_rsp_valid before raising ready
      case (response_mode)
        0: lane_rsp_ready_drv[t] = 1'b1;
        1: lane_rsp_ready_drv[t] = chance(55);
        default: begin
          if (lane_rsp_valid[t] && !lane_rsp_ready[t])
            lane_rsp_ready_drv[t] = chance(50);
          else
            lane_rsp_ready_drv[t] = 1'b0;
        end
      endcase

      lane_release_drv[2 * t +: 2] = release_next[t];
      release_next[t] = '0;
    endfunction


    // ========================================================================
    // Ring host
    // ========================================================================

    function void ring_reset_track();
      case (ring_reset_phase)
        0: if (!ring_rst_n) begin
          ring_reset_phase = 1;
          ring_reset_edge  = ring_edge;
        end
        1: if (ring_edge >= ring_reset_edge + 6) begin
          ring_reset_phase = 2;
        end
        2: if (ring_rst_n) begin
          ring_reset_phase  = 3;
          ring_release_edge = ring_edge;
          while (ring_after_release.size() > 0) begin
            ring_queue.push_back(ring_after_release.pop_front());
            ring_queue_at.push_back(ring_release_edge + longint'(ring_after_offset.pop_front()));
          end
        end
        default: if (ring_edge > ring_release_edge + ring_depth) begin
          ring_reset_phase = 0;
        end
      endcase
    endfunction


    task ring_receive(output ring_frame_t f, output longint at, output bit got, input int timeout);
      got = 1'b0;
      for (int i = 0; i < timeout; i++) begin
        if (ring_inbox.size() > 0) begin
          f   = ring_inbox.pop_front();
          at  = ring_inbox_at.pop_front();
          got = 1'b1;
          return;
        end
        @(negedge ring_clk);
      end
    endtask

    task ring_send_now(input ring_frame_t f);
      int target;
      target = ring_sent_total + ring_queue.size() + 1;
      ring_queue.push_back(f);
      ring_queue_at.push_back(0);
      while (ring_sent_total < target)
        @(negedge ring_clk);
    endtask

    // One frame around the ring; the delay counts ring cycles from the cycle
    // the frame is on ring_in_ to the cycle its answer is on ring_out_.
    task ring_transfer(input ring_frame_t f, output ring_frame_t r, output bit got);
      longint sent;
      longint at;
      if (ring_inbox.size() != 0) begin
        fail($sformatf("ring: %0d stray frames on ring_out_", ring_inbox.size()));
        ring_inbox.delete();
        ring_inbox_at.delete();
      end
      ring_send_now(f);
      sent = ring_sent_label;
      ring_receive(r, at, got, 400);
      ring_delay = got ? int'(at - sent) : -1;
    endtask

    task ring_access(input int hop, input bit write, input logic [7:0] addr, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] rdata);
      ring_frame_t f;
      ring_frame_t r;
      bit          got;
      f.write  = write;
      f.hop    = 4'(hop);
      f.addr   = addr;
      f.data   = data;
      f.status = ST_REQUEST;
      ring_transfer(f, r, got);
      status = 2'd3;
      rdata  = '0;
      if (!got) begin
        fail($sformatf("ring: no answer to %s of %02h at hop %0d", write ? "write" : "read", addr, hop));
        return;
      end
      if (r.write != write || r.addr != addr)
        fail($sformatf("ring: answer at hop %0d changed write/addr to %b/%02h", hop, r.write, r.addr));
      if ((r.status == ST_OK || r.status == ST_ERROR) && r.hop != 4'd0)
        fail($sformatf("ring: answer from hop %0d carries hop %0d", hop, r.hop));
      if (write && r.status == ST_OK && r.data != data)
        fail($sformatf("ring: write answer at hop %0d changed data %08h to %08h", hop, data, r.data));
      status = r.status;
      rdata  = r.data;
    endtask

    task tile_read(input int t, input logic [7:0] addr, output logic [31:0] data);
      logic [1:0] status;
      ring_access(hop_of_tile(t), 1'b0, addr, 32'(random32()), status, data);
      if (status != ST_OK)
        fail($sformatf("ring: read of tile %0d register %02h answered with status %0d", t, addr, status));
    endtask

    task tile_write(input int t, input logic [7:0] addr, input logic [31:0] data);
      logic [1:0]  status;
      logic [31:0] rdata;
      ring_access(hop_of_tile(t), 1'b1, addr, data, status, rdata);
      if (status != ST_OK)
        fail($sformatf("ring: write of tile %0d register %02h answered with status %0d", t, addr, status));
      else
        shadow_write(t, addr, data);
    endtask

    task tile_expect(input int t, input logic [7:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
      logic [31:0] data;
      tile_read(t, addr, data);
      if ((data & mask) != (expected & mask))
        fail($sformatf("ring: tile %0d register %02h reads %08h, expected %08h (mask %08h)", t, addr, data, expected, mask));
    endtask

    task cluster_read(input logic [7:0] addr, output logic [31:0] data);
      logic [1:0] status;
      ring_access(0, 1'b0, addr, 32'(random32()), status, data);
      if (status != ST_OK)
        fail($sformatf("ring: read of cluster register %02h answered with status %0d", addr, status));
    endtask

    task cluster_write(input logic [7:0] addr, input logic [31:0] data);
      logic [1:0]  status;
      logic [31:0] rdata;
      ring_access(0, 1'b1, addr, data, status, rdata);
      if (status != ST_OK)
        fail($sformatf("ring: write of cluster register %02h answered with status %0d", addr, status));
    endtask

    task expect_error(input int hop, input bit write, input logic [7:0] addr, input string what);
      logic [1:0]  status;
      logic [31:0] rdata;
      ring_access(hop, write, addr, random32(), status, rdata);
      if (status != ST_ERROR)
        fail($sformatf("ring: %s at hop %0d answered with status %0d, ERROR expected", what, hop, status));
    endtask

    // ========================================================================
    // Sequencing helpers
    // ========================================================================


    task wait_cycles(input int n);
      repeat (n) @(negedge clk);
    endtask

    function bit lanes_idle();
      for (int t = 0; t < TILES; t++)
        if (write_queue[t].size() != 0 || read_queue[t].size() != 0 || responses[t].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task wait_lanes_idle();
      while (!lanes_idle())
        @(negedge clk);
      wait_cycles(2);
    endtask

    function bit buffers_home();
      for (int t = 0; t < TILES; t++)
        if (!core_owned[t][0] || !core_owned[t][1])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit egress_drained();
      for (int t = 0; t < TILES; t++)
        if (egress_expect[t].size() != 0)
          return 1'b0;
      return 1'b1;
    endfunction

    task wait_streams_done();
      wait_cycles(3);
      while (!buffers_home() || !egress_drained())
        @(negedge clk);
    endtask

    task set_random_traffic(input bit on);
      for (int t = 0; t < TILES; t++)
        traffic_random[t] = on;
    endtask

    task set_check_ready(input bit on);
      for (int t = 0; t < TILES; t++)
        check_ready[t] = on;
    endtask

    task release_buffers(input int t, input logic [1:0] mask);
      @(negedge clk);
      release_next[t] = mask;
      @(negedge clk);
    endtask

    // One ingress line: four beats, or fewer ending with tlast
    function void add_ingress_line(ref logic [131:0] beats [$], input int t, input int early_percent);
      int count;
      count = chance(early_percent) ? 1 + random_below(3) : 4;
      for (int i = 0; i < count; i++)
        beats.push_back({3'(t), random32(), random32(), random32(), random32(), 1'(i == count - 1 && count < 4)});
    endfunction

    task feed_ingress(input int t, input int beats, input int last_percent);
      for (int i = 0; i < beats; i++)
        ingress_source.push_back({3'(t), random32(), random32(), random32(), random32(), 1'(chance(last_percent))});
    endtask

    // Whole buffer written or read in natural order
    task queue_buffer_writes(input int t, input int b, input int lines);
      lane_request r;
      for (int k = 0; k < lines; k++) begin
        r = make_request(natural_line(1'(b), 12'(0), k), random_line());
        write_queue[t].push_back(r);
      end
    endtask

    task queue_buffer_reads(input int t, input int b, input logic [11:0] base, input int lines);
      lane_request r;
      for (int k = 0; k < lines; k++) begin
        r = make_request(natural_line(1'(b), base, k));
        read_queue[t].push_back(r);
      end
    endtask

    task start_up();
      rst_n_drv      = 1'b0;
      ring_rst_n_drv = 1'b0;
      #(40.0 + 0.37);
      rst_n_drv      = 1'b1;
      #(0.21 + 0.13 * real'(seed % 5));
      ring_rst_n_drv = 1'b1;
      while (core_reset_phase != 0 || ring_reset_phase != 0)
        @(negedge clk);
      wait_lanes_idle();
    endtask

    task check_counters(input int t);
      logic [31:0] data;
      tile_read(t, T_REJECTED, data);
      if (int'(data) < rejected_min[t] || int'(data) > rejected_max[t])
        fail($sformatf("tile %0d: REJECTED %0d, expected %0d to %0d", t, data, rejected_min[t], rejected_max[t]));
      tile_read(t, T_COLLIDED, data);
      if (int'(data) < collided_min[t] || int'(data) > collided_max[t])
        fail($sformatf("tile %0d: COLLIDED %0d, expected %0d to %0d", t, data, collided_min[t], collided_max[t]));
    endtask

    task check_stream_counts(input int t);
      tile_expect(t, T_ING_COUNT, 32'(ingress_count[t] % 65536));
      tile_expect(t, T_EGR_COUNT, 32'(egress_count[t] % 65536));
    endtask

    // ========================================================================
    // Write-to-read probe
    // ========================================================================

    // Each tile writes a line, rewrites it, and reads it d edges after the
    // rewrite, for d = 0 to 6. Distance 0 collides and answers with an error.
    task write_to_read_probe(output int distance);
      lane_request r;
      pattern_t    p;
      longint      start;
      logic [511:0] fresh;
      wait_lanes_idle();
      @(negedge clk);
      start = cycle + 4;
      for (int t = 0; t < TILES; t++) begin
        for (int d = 0; d <= 6; d++) begin
          probe_result[t][d] = 0;
          p = natural_line(1'b1, 12'(16 * (200 + d)), 0);
          r = make_request(p, random_line(), start + 12 * d);
          write_queue[t].push_back(r);
          fresh = random_line();
          r = make_request(p, fresh, start + 12 * d + 5);
          write_queue[t].push_back(r);
          r = make_request(p, fresh, start + 12 * d + 5 + d, 100 + d);
          read_queue[t].push_back(r);
        end
      end
      wait_lanes_idle();
      distance = 0;
      for (int t = 0; t < TILES; t++) begin
        int first_new;
        first_new = 7;
        if (probe_result[t][0] != 3)
          fail($sformatf("tile %0d: same-edge read and write did not answer with an error", t));
        for (int d = 6; d >= 1; d--)
          if (probe_result[t][d] == 1)
            first_new = d;
          else
            break;
        if (first_new > distance)
          distance = first_new;
      end
    endtask

    // ========================================================================
    // Test: workload
    // ========================================================================


    task configure_workload();
      for (int t = 0; t < TILES; t++) begin
        tile_write(t, T_ING_BUFFER, 32'd1);
        tile_write(t, T_ING_LINES,  32'(WORK_INGRESS_LINES));
        tile_write(t, T_EGR_LINES,  32'(WORK_EGRESS_LINES));
        tile_write(t, T_EGR_ORDER,  32'hC1);
        tile_write(t, T_CONTROL,    32'h3);
      end
    endtask

    task test_workload();
      int     distance;
      int     fft_cycles;
      logic [31:0] data;

      start_up();
      response_mode = 0;
      set_check_ready(1'b1);
      count_stalls = 1'b1;

      // Antenna streams offered from the start, a symbol per tile
      for (int beat = 0; beat < 4 * (WORK_INGRESS_LINES + 2); beat++)
        for (int t = 0; t < TILES; t++)
          ingress_source.push_back({3'(t), random32() & 32'h0FFF0FFF, random32() & 32'h0FFF0FFF,
                                    random32() & 32'h0FFF0FFF, random32() & 32'h0FFF0FFF,
                                    1'(beat == 4 * WORK_INGRESS_LINES - 1)});

      configure_request = 1'b1;
      write_to_read_probe(distance);
      for (int t = 0; t < TILES; t++)
        queue_buffer_writes(t, 0, 256);
      wait_lanes_idle();
      @(negedge clk);
      fft_start = 1'b1;
      @(negedge clk);
      for (int t = 0; t < TILES; t++)
        while (fft_pass[t] < 6)
          @(negedge clk);
      wait_lanes_idle();
      while (!configure_done)
        @(negedge clk);

      fft_cycles = 0;
      for (int t = 0; t < TILES; t++)
        if (int'(fft_last_write[t] - fft_first_read[t] + 1) > fft_cycles)
          fft_cycles = int'(fft_last_write[t] - fft_first_read[t] + 1);

      // Figures of the probe, the input writes and the FFT
      $display("FIGURE fft_cycles %0d", fft_cycles);
      $display("FIGURE lane_stall_cycles %0d", stall_cycles);
      $display("FIGURE read_latency %0d", latency_worst);
      $display("FIGURE write_to_read %0d", distance);
      if (stall_cycles != 0)
        fail($sformatf("%0d lane stall cycles in the workload", stall_cycles));
      if (distance != 1)
        fail($sformatf("write-to-read distance %0d, 1 specified", distance));
      if (latency_worst != L_RD)
        fail($sformatf("worst read latency %0d, %0d specified", latency_worst, L_RD));

      // Result out on egress while the next symbol comes in
      @(negedge clk);
      for (int t = 0; t < TILES; t++)
        release_next[t] = 2'b11;
      @(negedge clk);
      wait_streams_done();

      for (int t = 0; t < TILES; t++)
        queue_buffer_reads(t, 1, 12'h000, WORK_INGRESS_LINES);
      wait_lanes_idle();

      for (int t = 0; t < TILES; t++) begin
        check_stream_counts(t);
        check_counters(t);
      end
      cluster_read(C_ING_DROPPED, data);
      if (data != 0)
        fail($sformatf("ING_DROPPED %0d", data));

      $display("workload: %0d egress beats, %0d edges", egress_beats, cycle);
    endtask

    // ========================================================================
    // MBIST
    // ========================================================================

    task mbist_run(output int cycles, output int counted);
      logic [31:0] data;
      longint      started;
      for (int t = 0; t < TILES; t++) begin
        mbist_low_start[t] = -1;
        mbist_low_end[t]   = -1;
      end
      set_check_ready(1'b0);
      mbist_watch       = 1'b1;
      mbist_in_progress = 1'b1;
      cluster_write(C_BIST_CONTROL, 32'h1);
      started = cycle;

      wait_cycles(600);
      cluster_read(C_BIST_STATUS, data);
      if (data[0] != 1'b1)
        fail($sformatf("BIST_STATUS %08h while MBIST runs", data));
      cluster_write(C_BIST_CONTROL, 32'h1);
      tile_expect(3, T_STATUS, 32'h10, 32'h10);

      do begin
        wait_cycles(400);
        cluster_read(C_BIST_STATUS, data);
      end while (data[1] == 1'b0 && cycle < started + 20000);
      if (data[1:0] != 2'b10)
        fail($sformatf("BIST_STATUS %08h after the run", data));
      mbist_in_progress = 1'b0;

      for (int t = 0; t < TILES; t++)
        while (mbist_low_end[t] < 0 && cycle < started + 20000)
          @(negedge clk);
      mbist_watch = 1'b0;
      wait_cycles(4);
      set_check_ready(1'b1);

      cluster_read(C_BIST_CYCLES, data);
      cycles  = int'(data);
      counted = int'(mbist_low_end[0] - mbist_low_start[0]);
      for (int t = 0; t < TILES; t++) begin
        int low;
        low = int'(mbist_low_end[t] - mbist_low_start[t]);
        if (mbist_low_start[t] < 0 || mbist_low_end[t] < 0)
          fail($sformatf("tile %0d: lanes never stopped for MBIST", t));
        else if (low > cycles + 2 || low < cycles - 10)
          fail($sformatf("tile %0d: lanes stopped for %0d cycles, BIST_CYCLES %0d", t, low, cycles));
      end
      if (cycles < 16 + 2 * 2560 || cycles >= 10000)
        fail($sformatf("BIST_CYCLES %0d, at least %0d (16 + 2 x 2,560 operations) and under 10,000 expected",
                       cycles, 16 + 2 * 2560));
    endtask

    task read_fail_flags(output logic [31:0] flags [TILES]);
      for (int h = 1; h <= TILES; h++)
        tile_read(tile_at_hop(h), T_BIST_FAIL, flags[tile_at_hop(h)]);
    endtask

    task test_mbist();
      int          cycles;
      int          counted;
      int          failures;
      int          macros;
      int          rows;
      logic [31:0] flags_clean [TILES];
      logic [31:0] flags_fault [TILES];
      logic [31:0] flags_after [TILES];
      logic [31:0] data;
      int          stuck_bit;

      start_up();
      cluster_read(C_BIST_STATUS, data);
      if (data != 0)
        fail($sformatf("BIST_STATUS %08h after reset", data));
      cluster_read(C_BIST_CYCLES, data);
      if (data != 0)
        fail($sformatf("BIST_CYCLES %08h after reset", data));

      // Buffer B of tile 0 stays with a stalled egress engine through the run
      egress_ready_percent = 0;
      tile_write(0, T_EGR_BUFFER, 32'h1);
      tile_write(0, T_EGR_LINES,  32'd64);
      tile_write(0, T_CONTROL,    32'h2);
      release_buffers(0, 2'b10);

      // Lane traffic in flight when the run starts
      response_mode = 1;
      set_random_traffic(1'b1);
      wait_cycles(300);
      mbist_run(cycles, counted);
      set_random_traffic(1'b0);
      response_mode = 0;
      wait_lanes_idle();
      read_fail_flags(flags_clean);
      if (core_owned[0][1] || lane_owned[1:0] != 2'b01)
        fail($sformatf("tile 0: buffer ownership changed by MBIST (lane_owned %b)", lane_owned[1:0]));
      tile_expect(0, T_EGR_LINES, 32'd64);
      tile_expect(0, T_STATUS,    32'h9);

      // Every word of every SRAM holds the last background
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < 16; b++)
          for (int u = 0; u < 2; u++)
            evidence[t][b][u] = '0;
      evidence_on = 1'b1;
      for (int t = 0; t < TILES; t++) begin
        queue_buffer_reads(t, 0, 12'h000, 256);
        if (t != 0)
          queue_buffer_reads(t, 1, 12'h000, 256);
      end
      wait_lanes_idle();
      evidence_on = 1'b0;

      // The egress engine resumes after the run
      egress_ready_percent = 100;
      wait_streams_done();
      evidence_on = 1'b1;
      queue_buffer_reads(0, 1, 12'h000, 256);
      wait_lanes_idle();
      evidence_on = 1'b0;
      for (int t = 0; t < TILES; t++)
        writes_blocked[t] = 1'b0;

      // A stuck bit in every SRAM shows that every flag sees its compares.
      // Hazard: stuck at the last background's value, so that the final
      // up(r0) passes and only compares made while bist_active is high set
      // the flags; a flag that clears all through the run stays low.
      stuck_bit = 1 + random_below(30);
      vmc_sram_fault_pkg::fault_inject("u_macro", stuck_bit, CHECKER_0[stuck_bit]);
      mbist_run(cycles, counted);
      vmc_sram_fault_pkg::fault_clear();
      read_fail_flags(flags_fault);
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < 2; b++)
          for (int a = 0; a < SAMPLES; a++)
            memory.either(t, b, 12'(a), CHECKER_0, CHECKER_1);

      failures = 0;
      macros   = 0;
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < 16; b++) begin
          for (int u = 0; u < 2; u++) begin
            rows = $countones(evidence[t][b][u]);
            if (flags_clean[t][2 * b + u])
              failures++;
            if (rows != 256)
              fail($sformatf("tile %0d bank %0d buffer %0d: %0d of 256 rows hold the background after MBIST", t, b, u, rows));
            if (!flags_fault[t][2 * b + u])
              fail($sformatf("tile %0d bank %0d buffer %0d: stuck bit not flagged", t, b, u));
            if (rows == 256 && flags_fault[t][2 * b + u])
              macros++;
          end
        end
        if (flags_clean[t] != 0)
          fail($sformatf("tile %0d: BIST_FAIL %08h on fault-free SRAMs", t, flags_clean[t]));
      end

      // Fault removed: the next run starts with cleared flags
      mbist_run(cycles, counted);
      read_fail_flags(flags_after);
      for (int t = 0; t < TILES; t++)
        if (flags_after[t] != 0)
          fail($sformatf("tile %0d: BIST_FAIL %08h after a fault-free run that followed a faulty one", t, flags_after[t]));

      // Reset abandons a running MBIST
      set_random_traffic(1'b1);
      response_mode = 2;
      wait_cycles(100);
      set_check_ready(1'b0);
      mbist_in_progress = 1'b1;
      cluster_write(C_BIST_CONTROL, 32'h1);
      wait_cycles(900);
      rst_n_drv = 1'b0;
      #(40.0);
      rst_n_drv = 1'b1;
      while (core_reset_phase != 0)
        @(negedge clk);
      set_check_ready(1'b1);
      cluster_read(C_BIST_STATUS, data);
      if (data != 0)
        fail($sformatf("BIST_STATUS %08h after rst_n during MBIST, idle expected", data));
      wait_cycles(200);
      set_random_traffic(1'b0);
      wait_lanes_idle();

      // Lanes of every tile, then a new run, after the abandoned one
      for (int t = 0; t < TILES; t++) begin
        for (int b = 0; b < 2; b++) begin
          queue_buffer_writes(t, b, 16);
          queue_buffer_reads(t, b, 12'h000, 16);
        end
      end
      wait_lanes_idle();
      cluster_read(C_BIST_STATUS, data);
      if (data != 0)
        fail($sformatf("BIST_STATUS %08h before the run after rst_n, idle expected", data));
      mbist_run(cycles, counted);
      read_fail_flags(flags_after);
      for (int t = 0; t < TILES; t++)
        if (flags_after[t] != 0)
          fail($sformatf("tile %0d: BIST_FAIL %08h in the run after rst_n abandoned one", t, flags_after[t]));
      for (int t = 0; t < TILES; t++)
        for (int b = 0; b < 2; b++)
          for (int a = 0; a < SAMPLES; a++)
            memory.either(t, b, 12'(a), CHECKER_0, CHECKER_1);
      queue_buffer_reads(3, 0, 12'h000, 256);
      wait_lanes_idle();

      $display("FIGURE mbist_cycles %0d", cycles);
      $display("FIGURE mbist_macros %0d", macros);
      $display("FIGURE mbist_failures %0d", failures);
      $display("mbist: BIST_CYCLES %0d, lanes held for %0d cycles", cycles, counted);
    endtask

    task test_mbist_fault();
      int          cycles;
      int          counted;
      string       suffix;
      logic [31:0] flags [TILES];
      logic [31:0] expected;
      lane_request r;
      logic [511:0] line;

      start_up();
      fault_tile   = random_below(TILES);
      fault_bank   = random_below(16);
      fault_buffer = random_below(2);
      fault_bit    = random_below(32);
      fault_value  = 1'(random32());
      suffix = $sformatf("gen_tile[%0d].u_tile.gen_bank[%0d].u_bank.u_sram_%s.u_macro",
                         fault_tile, fault_bank, fault_buffer ? "b" : "a");
      $display("mbist_fault: bit %0d stuck at %0d in %s", fault_bit, fault_value, suffix);
      vmc_sram_fault_pkg::fault_inject(suffix, fault_bit, fault_value);

      mbist_run(cycles, counted);
      read_fail_flags(flags);
      for (int t = 0; t < TILES; t++) begin
        expected = (t == fault_tile) ? 32'h1 << (2 * fault_bank + fault_buffer) : 32'h0;
        if (flags[t] != expected)
          fail($sformatf("tile %0d: BIST_FAIL %08h, expected %08h", t, flags[t], expected));
      end

      // The stuck bit shows at the samples that hash to its bank, and nowhere else
      fault_active = 1'b1;
      fault_hits   = 0;
      for (int k = 0; k < 256; k++) begin
        line = random_line();
        for (int i = 0; i < LANES; i++)
          line[32 * i + fault_bit] = ~fault_value;
        r = make_request(natural_line(1'(fault_buffer), 12'h000, k), line);
        write_queue[fault_tile].push_back(r);
      end
      wait_lanes_idle();
      queue_buffer_reads(fault_tile, fault_buffer, 12'h000, 256);
      queue_buffer_reads(fault_tile, 1 - fault_buffer, 12'h000, 256);
      wait_lanes_idle();
      if (fault_hits != 256)
        fail($sformatf("%0d samples read from the faulty SRAM, 256 expected", fault_hits));
      $display("mbist_fault: BIST_CYCLES %0d, lanes held for %0d cycles", cycles, counted);
    endtask

    // ========================================================================
    // Test: ring
    // ========================================================================

    task check_register_map(input int t);
      int          hop;
      hop = hop_of_tile(t);

      // Reset values
      tile_expect(t, T_ID,         TILE_ID);
      tile_expect(t, T_CONTROL,    32'h0);
      tile_expect(t, T_ING_BUFFER, 32'h0);
      tile_expect(t, T_ING_BASE,   32'h0);
      tile_expect(t, T_ING_LINES,  32'h0);
      tile_expect(t, T_EGR_BUFFER, 32'h0);
      tile_expect(t, T_EGR_BASE,   32'h0);
      tile_expect(t, T_EGR_LINES,  32'h0);
      tile_expect(t, T_EGR_ORDER,  32'hC0);
      tile_expect(t, T_STATUS,     32'h3);
      tile_expect(t, T_COLLIDED,   32'h0);
      tile_expect(t, T_ING_COUNT,  32'h0);
      tile_expect(t, T_EGR_COUNT,  32'h0);
      tile_expect(t, T_BIST_FAIL,  32'h0);

      // Writable fields
      tile_write(t, T_CONTROL, 32'hFFFF_FFFC);
      tile_expect(t, T_CONTROL, 32'h0);
      tile_write(t, T_CONTROL, 32'hFFFF_FFFF);
      tile_expect(t, T_CONTROL, 32'h3);
      tile_write(t, T_CONTROL, 32'h0);
      tile_write(t, T_ING_BUFFER, 32'hFFFF_FFFF);
      tile_expect(t, T_ING_BUFFER, 32'h1);
      tile_write(t, T_ING_BASE, 32'hFFFF_FFFF);
      tile_expect(t, T_ING_BASE, 32'h0000_0FFF, 32'hFFFF_FFF0);
      tile_write(t, T_ING_LINES, 32'hFFFF_FFFF);
      tile_expect(t, T_ING_LINES, 32'h1FF);
      tile_write(t, T_EGR_BUFFER, 32'hFFFF_FFFF);
      tile_expect(t, T_EGR_BUFFER, 32'h1);
      tile_write(t, T_EGR_BASE, 32'hFFFF_F000 | 32'(12'hA5C));
      tile_expect(t, T_EGR_BASE, 32'hA5C);
      tile_write(t, T_EGR_LINES, 32'hFFFF_FE00 | 32'(9'h100));
      tile_expect(t, T_EGR_LINES, 32'h100);
      tile_write(t, T_EGR_ORDER, 32'hFFFF_FF0E);
      tile_expect(t, T_EGR_ORDER, 32'h0000_0002);
      tile_write(t, T_EGR_ORDER, 32'h0000_00B1);
      tile_expect(t, T_EGR_ORDER, 32'hB1);
      tile_write(t, T_REJECTED, 32'h1234);
      tile_expect(t, T_REJECTED, 32'h0);
      tile_write(t, T_COLLIDED, 32'h1234);
      tile_expect(t, T_COLLIDED, 32'h0);

      // Random data, ignored bits included; the answer keeps the written data
      begin
        logic [31:0] value;
        value = random32();
        tile_write(t, T_ING_BUFFER, value);
        tile_expect(t, T_ING_BUFFER, 32'(value[0]));
        value = random32();
        tile_write(t, T_ING_BASE, value);
        tile_expect(t, T_ING_BASE, 32'(value[11:0]), 32'hFFFF_FFF0);
        value = random32();
        tile_write(t, T_EGR_BASE, value);
        tile_expect(t, T_EGR_BASE, 32'(value[11:0]));
        value = random32();
        tile_write(t, T_EGR_LINES, value);
        tile_expect(t, T_EGR_LINES, 32'(value[8:0]));
        value = random32();
        tile_write(t, T_EGR_ORDER, value);
        tile_expect(t, T_EGR_ORDER, value & 32'hF3);
        value = random32();
        tile_write(t, T_REJECTED, value);
        tile_expect(t, T_REJECTED, 32'h0);
      end

      // Read-only registers refuse writes and keep their value
      expect_error(hop, 1'b1, T_ID,        "write of ID");
      expect_error(hop, 1'b1, T_STATUS,    "write of STATUS");
      expect_error(hop, 1'b1, T_ING_COUNT, "write of ING_COUNT");
      expect_error(hop, 1'b1, T_EGR_COUNT, "write of EGR_COUNT");
      expect_error(hop, 1'b1, T_BIST_FAIL, "write of BIST_FAIL");
      tile_expect(t, T_ID,        TILE_ID);
      tile_expect(t, T_STATUS,    32'h3);
      tile_expect(t, T_ING_COUNT, 32'h0);
      tile_expect(t, T_BIST_FAIL, 32'h0);

      // Unlisted addresses
      expect_error(hop, 1'b0, 8'h09, "read of 09");
      expect_error(hop, 1'b1, 8'h0F, "write of 0F");
      expect_error(hop, 1'b0, 8'h15, "read of 15");
      expect_error(hop, 1'b0, 8'h1F, "read of 1F");
      expect_error(hop, 1'b1, 8'h21, "write of 21");
      expect_error(hop, 1'b0, 8'h80, "read of 80");
      expect_error(hop, 1'b0, 8'hFF, "read of FF");

      // Back to reset values
      tile_write(t, T_ING_BUFFER, 32'h0);
      tile_write(t, T_ING_BASE,   32'h0);
      tile_write(t, T_ING_LINES,  32'h0);
      tile_write(t, T_EGR_BUFFER, 32'h0);
      tile_write(t, T_EGR_BASE,   32'h0);
      tile_write(t, T_EGR_LINES,  32'h0);
      tile_write(t, T_EGR_ORDER,  32'hC0);
    endtask

    task test_ring();
      ring_frame_t f;
      ring_frame_t r;
      ring_frame_t first;
      ring_frame_t second;
      longint      at;
      bit          got;
      logic [1:0]  status;
      logic [31:0] data;
      lane_request q;
      pattern_t    p;
      int          tile;

      start_up();

      // Tile t rejects t + 1 reads, so REJECTED names the tile behind each hop
      for (int t = 0; t < TILES; t++) begin
        for (int k = 0; k <= t; k++) begin
          p.buffer = 1'(k);
          p.base   = 12'(random32());
          p.stride = 4'd11;
          p.stage  = 4'd1;
          p.rev    = 1'b0;
          q = make_request(p);
          read_queue[t].push_back(q);
        end
      end
      wait_lanes_idle();

      ring_access(0, 1'b0, C_ID, 32'h0, status, data);
      if (status != ST_OK || data != CLUSTER_ID)
        fail($sformatf("ring: hop 0 ID %08h status %0d, cluster ID %08h expected", data, status, CLUSTER_ID));
      $display("ring: hop 0 answers after %0d ring cycles", ring_delay);
      for (int h = 1; h <= TILES; h++) begin
        ring_access(h, 1'b0, T_ID, 32'h0, status, data);
        if (status != ST_OK || data != TILE_ID)
          fail($sformatf("ring: hop %0d ID %08h status %0d", h, data, status));
        ring_access(h, 1'b0, T_REJECTED, 32'h0, status, data);
        tile = int'(data) - 1;
        if (status != ST_OK || tile != tile_at_hop(h))
          fail($sformatf("ring: hop %0d reaches tile %0d (REJECTED %0d), tile %0d expected", h, tile, data, tile_at_hop(h)));
        $display("ring: hop %0d is tile %0d, answers after %0d ring cycles", h, tile, ring_delay);
      end
      for (int t = 0; t < TILES; t++) begin
        rejected_min[t] = 0;
        rejected_max[t] = 0;
        tile_write(t, T_REJECTED, 32'h0);
      end

      // Frames that name no station, and answers passing through
      for (int h = STATIONS; h < 16; h++) begin
        f.write  = 1'(h);
        f.hop    = 4'(h);
        f.addr   = 8'(random32());
        f.data   = random32();
        f.status = ST_REQUEST;
        ring_transfer(f, r, got);
        if (!got || r.status != ST_REQUEST || r.hop != 4'(h - STATIONS) || r.addr != f.addr || r.data != f.data || r.write != f.write)
          fail($sformatf("ring: unclaimed frame with hop %0d came back as %h", h, r));
        if (got && ring_delay != TILES + 2)
          fail($sformatf("ring: unclaimed frame took %0d ring cycles, %0d expected", ring_delay, TILES + 2));
      end
      for (int k = 0; k < 6; k++) begin
        f.write  = 1'(random32());
        f.hop    = 4'(random32());
        f.addr   = 8'(random32());
        f.data   = random32();
        f.status = (k % 2 == 0) ? ST_OK : ST_ERROR;
        ring_transfer(f, r, got);
        if (!got || r != f)
          fail($sformatf("ring: %s frame %h came back as %h", f.status == ST_OK ? "OK" : "ERROR", f, r));
        if (got && ring_delay != TILES + 2)
          fail($sformatf("ring: passing frame took %0d ring cycles, %0d expected", ring_delay, TILES + 2));
      end

      // Registers of every station
      check_register_map(0);
      check_register_map(4);
      for (int t = 0; t < TILES; t++) begin
        tile_expect(t, T_EGR_ORDER, 32'hC0);
        tile_expect(t, T_STATUS, 32'h3);
        tile_write(t, T_EGR_BASE, 32'(12'h100 * t + 12'h0A7));
      end
      for (int t = 0; t < TILES; t++) begin
        tile_expect(t, T_EGR_BASE, 32'(12'h100 * t + 12'h0A7));
        tile_write(t, T_EGR_BASE, 32'h0);
      end
      cluster_read(C_BIST_STATUS, data);
      if (data != 0)
        fail($sformatf("BIST_STATUS %08h after reset", data));
      cluster_read(C_BIST_CYCLES, data);
      if (data != 0)
        fail($sformatf("BIST_CYCLES %08h after reset", data));
      cluster_read(C_ING_DROPPED, data);
      if (data != 0)
        fail($sformatf("ING_DROPPED %08h after reset", data));
      cluster_write(C_ING_DROPPED, 32'hFFFF_FFFF);
      cluster_read(C_ING_DROPPED, data);
      if (data != 0)
        fail($sformatf("ING_DROPPED %08h after a clearing write", data));
      cluster_write(C_BIST_CONTROL, 32'hFFFF_FFFE);
      wait_cycles(50);
      cluster_read(C_BIST_STATUS, data);
      if (data != 0)
        fail($sformatf("BIST_STATUS %08h after a write of BIST_CONTROL with bit 0 clear", data));
      expect_error(0, 1'b1, C_ID,          "write of cluster ID");
      expect_error(0, 1'b1, C_BIST_STATUS, "write of BIST_STATUS");
      expect_error(0, 1'b1, C_BIST_CYCLES, "write of BIST_CYCLES");
      expect_error(0, 1'b0, 8'h05,         "read of cluster 05");
      expect_error(0, 1'b1, 8'h10,         "write of cluster 10");
      expect_error(0, 1'b0, 8'hFF,         "read of cluster FF");
      cluster_read(C_ID, data);
      if (data != CLUSTER_ID)
        fail($sformatf("cluster ID %08h after a refused write", data));

      // A second frame for a busy station is refused at once
      for (int h = 0; h <= TILES; h++) begin
        first.write  = 1'b0;
        first.hop    = 4'(h);
        first.addr   = (h == 0) ? C_BIST_STATUS : T_EGR_ORDER;
        first.data   = '0;
        first.status = ST_REQUEST;
        second       = first;
        second.addr  = (h == 0) ? C_ID : T_STATUS;
        ring_queue.push_back(first);
        ring_queue_at.push_back(0);
        ring_queue.push_back(second);
        ring_queue_at.push_back(0);
        got = 1'b1;
        for (int k = 0; k < 2 && got; k++) begin
          ring_receive(r, at, got, 400);
          if (!got)
            fail($sformatf("ring: busy-station pair at hop %0d lost a frame", h));
          else if (r.addr == second.addr && r.status != ST_ERROR)
            fail($sformatf("ring: second frame at busy hop %0d answered with status %0d", h, r.status));
          else if (r.addr == first.addr && (r.status != ST_OK || r.data != (h == 0 ? 32'h0 : 32'hC0)))
            fail($sformatf("ring: first frame at busy hop %0d answered %h", h, r));
        end
        wait_cycles(60);
        if (ring_inbox.size() != 0) begin
          fail($sformatf("ring: extra frames after the busy-station pair at hop %0d", h));
          ring_inbox.delete();
          ring_inbox_at.delete();
        end
      end

      // A frame passing a station that is answering goes first
      for (int gap = 1; gap <= 10; gap++) begin
        first.write  = 1'b0;
        first.hop    = 4'd3;
        first.addr   = T_ID;
        first.data   = '0;
        first.status = ST_REQUEST;
        second.write  = 1'b1;
        second.hop    = 4'd15;
        second.addr   = 8'(gap);
        second.data   = random32();
        second.status = ST_REQUEST;
        @(negedge ring_clk);
        ring_queue.push_back(first);
        ring_queue_at.push_back(ring_edge + 1);
        ring_queue.push_back(second);
        ring_queue_at.push_back(ring_edge + 1 + gap);
        for (int k = 0; k < 2; k++) begin
          ring_receive(r, at, got, 400);
          if (!got)
            fail($sformatf("ring: passing frame %0d cycles behind a hop 3 read lost a frame", gap));
          else if (r.status == ST_REQUEST && (r.hop != 4'(15 - STATIONS) || r.data != second.data))
            fail($sformatf("ring: passing frame came back as %h", r));
          else if (r.status == ST_REQUEST && int'(at - (ring_sent_label)) != TILES + 2)
            fail($sformatf("ring: passing frame %0d cycles behind an access took %0d ring cycles", gap, int'(at - ring_sent_label)));
          else if (r.status != ST_REQUEST && (r.status != ST_OK || r.data != TILE_ID))
            fail($sformatf("ring: hop 3 read with a frame passing %0d cycles behind answered %h", gap, r));
        end
      end
    endtask

    // ========================================================================
    // Test: lanes
    // ========================================================================

    task test_lanes();
      int distance;
      start_up();
      for (int t = 0; t < TILES; t++)
        queue_buffer_writes(t, t % 2, 256);
      wait_lanes_idle();

      write_to_read_probe(distance);
      if (distance != 1)
        fail($sformatf("write-to-read distance %0d, 1 specified", distance));

      // Random patterns, collisions and rejections under three kinds of receiver
      set_random_traffic(1'b1);
      for (int mode = 0; mode < 3; mode++) begin
        response_mode = mode;
        release_percent = (mode == 1) ? 2 : 0;
        wait_cycles(1500);
      end
      set_random_traffic(1'b0);
      release_percent = 0;
      wait_lanes_idle();
      while (!buffers_home())
        @(negedge clk);

      // Full-size passes, then the reversed reads of every FFT size
      response_mode = 0;
      for (int pass = 0; pass < 6; pass++) begin
        lane_request r;
        for (int t = 0; t < TILES; t++)
          for (int k = 0; k < 32; k++) begin
            r = make_request(fft_pattern(pass, 1'(t % 2), 8 * k + t), random_line());
            write_queue[t].push_back(r);
            r = make_request(fft_pattern(pass, 1'(t % 2), 8 * k + t));
            read_queue[t].push_back(r);
          end
      end
      for (int n = 7; n <= 12; n++) begin
        lane_request r;
        for (int t = 0; t < TILES; t++)
          for (int k = 0; k < (1 << n) / 16 && k < 32; k++) begin
            r = make_request(egress_line(1'(t % 2), 12'h000, {4'(n), 2'b00, 2'(1 + (k % 2))}, k));
            read_queue[t].push_back(r);
          end
      end
      wait_lanes_idle();

      for (int d = 0; d < 2; d++)
        for (int c = 0; c < 8; c++)
          if (coverage_bins[d][c] == 0)
            fail($sformatf("no executed %s with stride mod 4 = %0d and rev %0d", d ? "write" : "read", c / 2, c % 2));
      for (int t = 0; t < TILES; t++)
        check_counters(t);
    endtask

    // ========================================================================
    // Test: streams
    // ========================================================================

    task random_stream_config(input int t);
      int         n;
      int         order;
      logic [7:0] order_reg;
      int         lines;
      order = random_below(4);
      n     = chance(85) ? 7 + random_below(6) : (chance(50) ? 5 : 13);
      order_reg = {4'(n), 2'b00, 2'(order)};
      lines = 1 + random_below(24);
      if ((order == 1 || order == 2) && n >= 7 && n <= 12 && lines > (1 << n) / 16)
        lines = (1 << n) / 16;
      tile_write(t, T_EGR_BUFFER, 32'(random_below(2)));
      tile_write(t, T_EGR_BASE,   chance(50) ? 32'(random32() & 32'hFFF) : 32'h0);
      tile_write(t, T_EGR_LINES,  32'(lines));
      tile_write(t, T_EGR_ORDER,  32'(order_reg));
      tile_write(t, T_ING_BUFFER, 32'(random_below(2)));
      tile_write(t, T_ING_BASE,   32'(16 * random_below(128)));
      tile_write(t, T_ING_LINES,  32'(1 + random_below(12)));
      tile_write(t, T_CONTROL,    32'(chance(85) ? 3 : random_below(3)));
    endtask

    task test_streams();
      logic [31:0]  data;
      logic [131:0] tile_beats [TILES][$];
      start_up();
      ingress_bursty       = 1'b1;
      ingress_junk         = 1'b1;
      egress_ready_percent = 45;
      for (int t = 0; t < TILES; t++) begin
        queue_buffer_writes(t, 0, 256);
        queue_buffer_writes(t, 1, 256);
      end
      wait_lanes_idle();

      // Lanes keep running on both buffers; rejected while the streams own one
      response_mode   = 1;
      read_percent    = 50;
      write_percent   = 50;
      collide_percent = 5;
      set_random_traffic(1'b1);

      for (int round = 0; round < 3; round++) begin
        for (int t = 0; t < TILES; t++) begin
          if (round == 0 || chance(50))
            random_stream_config(t);
          tile_beats[t].delete();
          if (cfg_control[t][0] && cfg_ing_lines[t] != 0)
            for (int k = 0; k < int'(cfg_ing_lines[t]); k++)
              add_ingress_line(tile_beats[t], t, 12);
        end

        // Tiles interleave at random, each tile's beats stay in order
        forever begin
          int live;
          int pick;
          live = 0;
          for (int t = 0; t < TILES; t++)
            if (tile_beats[t].size() > 0)
              live++;
          if (live == 0)
            break;
          pick = random_below(live);
          for (int t = 0; t < TILES; t++) begin
            if (tile_beats[t].size() > 0) begin
              if (pick == 0)
                ingress_source.push_back(tile_beats[t].pop_front());
              pick--;
            end
          end
        end
        @(negedge clk);
        for (int t = 0; t < TILES; t++)
          release_next[t] = chance(20) ? 2'(1 + random_below(2)) : 2'b11;
        @(negedge clk);
        for (int t = 0; t < TILES; t++)
          release_next[t] = 2'b11;

        // Configuration written during a run takes effect at the next release
        tile_write(round, T_EGR_LINES, 32'h3);
        wait_streams_done();
        for (int t = 0; t < TILES; t++)
          check_stream_counts(t);
      end

      // An ingress engine waiting for beats shows in STATUS
      tile_write(6, T_ING_BUFFER, 32'h1);
      tile_write(6, T_ING_BASE,   32'h0);
      tile_write(6, T_ING_LINES,  32'h1);
      tile_write(6, T_CONTROL,    32'h1);
      release_buffers(6, 2'b10);
      tile_expect(6, T_STATUS, 32'h5, 32'h0F);
      release_buffers(6, 2'b10);
      feed_ingress(6, 4, 0);
      wait_streams_done();
      tile_expect(6, T_STATUS, 32'h3, 32'h0F);

      // Egress held by egr_tready on one buffer never holds back ingress to
      // the other buffer of the same tile
      for (int held = 0; held < 2; held++) begin
        egress_ready_percent = 0;
        for (int t = 0; t < TILES; t++) begin
          tile_write(t, T_EGR_BUFFER, 32'(held));
          tile_write(t, T_EGR_BASE,   32'h0);
          tile_write(t, T_EGR_LINES,  32'd16);
          tile_write(t, T_EGR_ORDER,  32'hC0);
          tile_write(t, T_ING_BUFFER, 32'(1 - held));
          tile_write(t, T_ING_BASE,   32'h800);
          tile_write(t, T_ING_LINES,  32'd2);
          tile_write(t, T_CONTROL,    32'h3);
          feed_ingress(t, 8, 0);
        end
        @(negedge clk);
        for (int t = 0; t < TILES; t++)
          release_next[t] = 2'b11;
        wait_cycles(4);
        for (int t = 0; t < TILES; t++)
          if (core_owned[t][0] || core_owned[t][1])
            fail($sformatf("tile %0d: buffers still owned after the release", t));
        for (int wait_edge = 0; wait_edge < 3000; wait_edge++) begin
          int ingress_done;
          ingress_done = 0;
          for (int t = 0; t < TILES; t++)
            if (core_owned[t][1 - held])
              ingress_done++;
          if (ingress_done == TILES)
            break;
          @(negedge clk);
        end
        for (int t = 0; t < TILES; t++) begin
          if (!core_owned[t][1 - held])
            fail($sformatf("tile %0d: ingress to buffer %0d waits for egress held on buffer %0d", t, 1 - held, held));
          if (core_owned[t][held])
            fail($sformatf("tile %0d: egress of 16 lines finished with egr_tready low", t));
        end
        egress_ready_percent = 45;
        wait_streams_done();
      end

      set_random_traffic(1'b0);
      egress_ready_percent = 100;
      wait_lanes_idle();

      // Ingress lines read back through the lanes
      for (int t = 0; t < TILES; t++) begin
        queue_buffer_reads(t, 0, 12'h000, 256);
        queue_buffer_reads(t, 1, 12'h000, 256);
      end
      wait_lanes_idle();
      for (int t = 0; t < TILES; t++)
        check_counters(t);
      cluster_read(C_ING_DROPPED, data);
      if (data != 0)
        fail($sformatf("ING_DROPPED %0d with every tdest naming a tile", data));
    endtask

    // ========================================================================
    // Test: line counts past one buffer
    // ========================================================================

    // An engine that still waits for lines fails here, not at the watchdog.
    // The release reaches the pins and the model three cycles after it is asked for.
    task wait_buffer_home(input int t, input int b, input int limit, output bit home);
      wait_cycles(3);
      for (int waited = 0; waited < limit && !core_owned[t][b]; waited++)
        @(negedge clk);
      home = core_owned[t][b];
      if (!home)
        fail($sformatf("tile %0d: buffer %0d not back %0d cycles after its release", t, b, limit));
    endtask

    task check_egress_beats(input int since, input int lines);
      wait_streams_done();
      wait_cycles(40);
      if (egress_beats - since != 4 * BUFFER_LINES)
        fail($sformatf("tile 0: %0d egress beats for EGR_LINES %0d, %0d expected", egress_beats - since, lines,
                       4 * BUFFER_LINES));
      tile_expect(0, T_EGR_LINES, 32'(lines));
    endtask

    task test_long_lines();
      int          beats_before;
      bit          home;
      logic [31:0] data;
      start_up();
      queue_buffer_writes(0, 0, 256);
      queue_buffer_writes(0, 1, 256);
      wait_lanes_idle();

      // Egress of 257 lines from buffer A in the order at reset
      tile_write(0, T_CONTROL,    32'h2);
      tile_write(0, T_EGR_BUFFER, 32'h0);
      tile_write(0, T_EGR_BASE,   32'h0);
      tile_write(0, T_EGR_LINES,  32'd257);
      beats_before = egress_beats;
      release_buffers(0, 2'b01);
      wait_buffer_home(0, 0, 8000, home);
      check_egress_beats(beats_before, 257);
      check_stream_counts(0);

      // Ingress of 300 lines into buffer B, two more lines following
      tile_write(0, T_CONTROL,    32'h1);
      tile_write(0, T_ING_BUFFER, 32'h1);
      tile_write(0, T_ING_BASE,   32'h0);
      tile_write(0, T_ING_LINES,  32'd300);
      release_buffers(0, 2'b10);
      feed_ingress(0, 4 * (BUFFER_LINES + 2), 0);
      wait_buffer_home(0, 1, 8000, home);
      if (!home)
        return;
      wait_cycles(40);
      queue_buffer_reads(0, 1, 12'h000, 256);
      wait_lanes_idle();
      tile_expect(0, T_ING_LINES, 32'd300);
      check_stream_counts(0);

      // The two lines wait for the next command
      tile_write(0, T_ING_BASE,  32'h800);
      tile_write(0, T_ING_LINES, 32'd2);
      release_buffers(0, 2'b10);
      wait_buffer_home(0, 1, 8000, home);
      if (!home)
        return;
      if (ingress_source.size() != 0 || ingress_fifo[0].size() != 0)
        fail($sformatf("tile 0: %0d ingress beats left after the next command",
                       ingress_source.size() + ingress_fifo[0].size()));
      check_stream_counts(0);

      // Buffer B read back by a bit-reversed egress of 511 lines
      egress_ready_percent = 60;
      tile_write(0, T_CONTROL,    32'h2);
      tile_write(0, T_EGR_BUFFER, 32'h1);
      tile_write(0, T_EGR_BASE,   random32() & 32'hFFF);
      tile_write(0, T_EGR_LINES,  32'd511);
      tile_write(0, T_EGR_ORDER,  32'hC2);
      beats_before = egress_beats;
      release_buffers(0, 2'b10);
      wait_buffer_home(0, 1, 8000, home);
      check_egress_beats(beats_before, 511);
      egress_ready_percent = 100;
      check_stream_counts(0);
      check_counters(0);
      cluster_read(C_ING_DROPPED, data);
      if (data != 0)
        fail($sformatf("ING_DROPPED %0d with every tdest naming a tile", data));
    endtask

    // ========================================================================
    // Test: resets
    // ========================================================================

    // The ring port has no ready, so a frame sampled before the ring release
    // depth is lost, and the one sampled at that depth is answered.
    task ring_reset_first_cycles(input bit with_core);
      ring_frame_t f;
      ring_frame_t r;
      longint      at;
      bit          got;
      logic [31:0] previous;
      logic [31:0] expected;
      tile_read(2, T_ING_BASE, previous);
      expected = with_core ? 32'h0 : previous;
      #(0.1 + 0.0371 * real'(random_below(20)));
      if (with_core)
        rst_n_drv = 1'b0;
      #(0.05 + 0.0371 * real'(random_below(20)));
      ring_rst_n_drv = 1'b0;
      #(40.0);

      // In scan the resets are synchronous inputs, so they change between edges
      if (test_mode)
        @(negedge clk);
      if (with_core)
        rst_n_drv = 1'b1;
      #(0.05 + 0.0371 * real'(random_below(20)));
      if (test_mode)
        @(negedge ring_clk);
      for (int k = 1; k < ring_depth; k += 2) begin
        f.write  = 1'b1;
        f.hop    = 4'(hop_of_tile(2));
        f.addr   = T_ING_BASE;
        f.data   = 32'(16 * (100 + k));
        f.status = ST_REQUEST;
        ring_after_release.push_back(f);
        ring_after_offset.push_back(k);
      end
      f.write = 1'b0;
      f.data  = '0;
      ring_after_release.push_back(f);
      ring_after_offset.push_back(ring_depth);
      ring_rst_n_drv = 1'b1;
      ring_receive(r, at, got, 200);
      if (!got)
        fail($sformatf("ring: frame %0d cycles after ring_rst_n not answered", ring_depth));
      else if (r.write || !(r.status == ST_OK && r.data == expected || with_core && r.status == ST_ERROR))
        fail($sformatf("ring: frames before the ring domain ran were taken (answer %h, ING_BASE %08h expected)", r, expected));
      wait_cycles(200);
      if (ring_inbox.size() != 0) begin
        fail("ring: frames offered before the ring domain ran were answered");
        ring_inbox.delete();
        ring_inbox_at.delete();
      end
      while (core_reset_phase != 0)
        @(negedge clk);
      tile_expect(2, T_ING_BASE, expected);
    endtask

    // The beat waiting since the reset goes in soon after the domain runs
    function void check_first_ingress();
      if (ingress_first_accept < 0)
        fail("ingress beat offered since reset never accepted");
      else if (ingress_first_accept <= core_release_edge + core_depth ||
               ingress_first_accept > core_release_edge + core_depth + 17)
        fail($sformatf("ingress beat offered since reset accepted %0d edges after the rst_n release edge",
                       ingress_first_accept - core_release_edge));
      else
        $display("resets: ingress beat taken %0d edges after the rst_n release edge", ingress_first_accept - core_release_edge);
    endfunction

    task core_reset_pulse();
      #(0.1 + 0.0371 * real'(random_below(20)));
      rst_n_drv = 1'b0;
      #(40.0);
      rst_n_drv = 1'b1;
    endtask

    task check_core_reset_values(input int t);
      bit was_random;
      was_random = traffic_random[0];
      set_random_traffic(1'b0);
      wait_lanes_idle();
      tile_expect(t, T_CONTROL,   32'h0);
      tile_expect(t, T_ING_LINES, 32'h0);
      tile_expect(t, T_EGR_ORDER, 32'hC0);
      tile_expect(t, T_STATUS,    32'h3);
      check_counters(t);
      tile_expect(t, T_ING_COUNT, 32'h0);
      set_random_traffic(was_random);
    endtask

    task start_streams(input int t);
      tile_write(t, T_EGR_BUFFER, 32'h0);
      tile_write(t, T_EGR_LINES,  32'd200);
      tile_write(t, T_ING_BUFFER, 32'h1);
      tile_write(t, T_ING_LINES,  32'd40);
      tile_write(t, T_CONTROL,    32'h3);
      feed_ingress(t, 4 * 40, 0);
      release_buffers(t, 2'b11);
    endtask

    task test_resets();
      ring_frame_t f;
      ring_frame_t r;
      longint      at;
      bit          got;
      logic [1:0]  status;
      logic [31:0] data;
      logic [31:0] again;
      real         access_ns;
      int          window;
      int          error_answers;
      int          ok_answers;
      int          lost_answers;

      // Power-up from random contents: both resets at the minimum length
      start_up();
      check_first_ingress();
      for (int t = 0; t < TILES; t++)
        queue_buffer_writes(t, 1, 256);
      wait_lanes_idle();

      // rst_n alone in mid-traffic
      for (int t = 0; t < 2; t++)
        start_streams(t);
      egress_ready_percent = 30;
      response_mode = 1;
      set_random_traffic(1'b1);
      wait_cycles(200 + random_below(200));
      core_pulse_request = 1'b1;
      while (rst_n)
        #(0.1);
      #(25.0);
      ring_access(hop_of_tile(0), 1'b0, T_ID, 32'h0, status, data);
      if (status != ST_ERROR)
        fail($sformatf("ring: read of tile 0 while rst_n is low answered with status %0d", status));
      while (!rst_n)
        #(0.1);
      ring_access(hop_of_tile(1), 1'b0, T_EGR_ORDER, 32'h0, status, data);
      if (!(status == ST_ERROR || (status == ST_OK && data == 32'hC0)))
        fail($sformatf("ring: read in the first cycle after rst_n answered %0d with %08h", status, data));
      while (core_reset_phase != 0)
        @(negedge clk);
      check_first_ingress();
      check_core_reset_values(0);
      check_core_reset_values(1);
      cluster_read(C_BIST_STATUS, data);
      if (data != 0)
        fail($sformatf("BIST_STATUS %08h after rst_n", data));
      wait_cycles(300);

      // The beat taken after the reset is the first of the next ingress line
      set_random_traffic(1'b0);
      wait_lanes_idle();
      for (int t = 0; t < TILES; t++) begin
        if (ingress_fifo[t].size() > 0) begin
          tile_write(t, T_ING_BUFFER, 32'h0);
          tile_write(t, T_ING_BASE,   32'h400);
          tile_write(t, T_ING_LINES,  32'h1);
          tile_write(t, T_CONTROL,    32'h1);
          feed_ingress(t, 4, 0);
          release_buffers(t, 2'b01);
          wait_streams_done();
          queue_buffer_reads(t, 0, 12'h400, 1);
          wait_lanes_idle();
          tile_write(t, T_CONTROL, 32'h0);
        end
      end

      // ring_rst_n alone in mid-traffic: the core domain runs on
      for (int t = 2; t < 4; t++)
        start_streams(t);
      set_random_traffic(1'b1);
      response_mode = 2;
      ring_reset_first_cycles(1'b0);

      // Both together
      wait_cycles(100);
      ring_reset_first_cycles(1'b1);
      wait_cycles(50);
      check_core_reset_values(2);
      set_random_traffic(1'b0);
      wait_lanes_idle();
      egress_ready_percent = 100;
      wait_streams_done();

      // rst_n in every core cycle of a tile register write
      offer_after_reset = 1'b0;
      tile_write(0, T_ING_BASE, 32'h0);
      ring_access(hop_of_tile(0), 1'b1, T_ING_BASE, 32'h0, status, data);
      access_ns = real'(ring_delay) * ring_period;
      window    = int'(access_ns / clk_period) + 2;
      $display("resets: a write at hop %0d takes %0d ring cycles; rst_n swept over %0d core cycles", hop_of_tile(0), ring_delay, window);
      error_answers = 0;
      ok_answers    = 0;
      for (int k = 0; k <= window; k++) begin
        f.write  = 1'b1;
        f.hop    = 4'(hop_of_tile(0));
        f.addr   = T_ING_BASE;
        f.data   = 32'(16 * (k + 1));
        f.status = ST_REQUEST;
        @(negedge ring_clk);
        ring_queue.push_back(f);
        ring_queue_at.push_back(0);
        @(posedge ring_clk);
        #(real'(k) * clk_period + 0.05);
        rst_n_drv = 1'b0;
        #(40.0);
        rst_n_drv = 1'b1;
        ring_receive(r, at, got, 300);
        if (!got)
          fail($sformatf("ring: write with rst_n %0d core cycles after it never answered", k));
        else if (r.status == ST_ERROR)
          error_answers++;
        else if (r.status == ST_OK)
          ok_answers++;
        else
          fail($sformatf("ring: write with rst_n %0d core cycles after it answered status %0d", k, r.status));
        while (core_reset_phase != 0)
          @(negedge clk);
        wait_cycles(60);
        tile_expect(0, T_ING_BASE, 32'h0);
      end
      if (error_answers == 0 || ok_answers == 0)
        fail($sformatf("rst_n sweep over a ring write gave %0d ERROR and %0d OK answers; both expected", error_answers, ok_answers));
      $display("resets: rst_n sweep gave %0d ERROR and %0d OK answers", error_answers, ok_answers);

      // rst_n around the arrival of a read of ID at the last hop, after a
      // read of STATUS there: an OK answer carries ID, never the answer of
      // the previous access
      window = int'(real'(TILES + 4) * ring_period / clk_period);
      error_answers = 0;
      ok_answers    = 0;
      for (int k = 0; k <= window; k++) begin
        ring_access(TILES, 1'b0, T_STATUS, 32'h0, status, data);
        if (status != ST_OK || data[3:0] != 4'h3)
          fail($sformatf("ring: STATUS at hop %0d read %08h with status %0d", TILES, data, status));
        f.write  = 1'b0;
        f.hop    = 4'(TILES);
        f.addr   = T_ID;
        f.data   = random32();
        f.status = ST_REQUEST;
        @(negedge ring_clk);
        ring_queue.push_back(f);
        ring_queue_at.push_back(0);
        @(posedge ring_clk);
        #(real'(k) * clk_period + 0.05);
        rst_n_drv = 1'b0;
        #(40.0);
        rst_n_drv = 1'b1;
        ring_receive(r, at, got, 300);
        if (!got) begin
          fail($sformatf("ring: read at hop %0d with rst_n %0d core cycles after it never answered", TILES, k));
        end else if (r.status == ST_ERROR) begin
          error_answers++;
        end else if (r.status != ST_OK) begin
          fail($sformatf("ring: read at hop %0d with rst_n %0d core cycles after it answered status %0d", TILES, k, r.status));
        end else begin
          ok_answers++;
          if (r.data != TILE_ID)
            fail($sformatf("ring: read of ID at hop %0d with rst_n %0d core cycles after it answered %08h",
                           TILES, k, r.data));
        end
        while (core_reset_phase != 0)
          @(negedge clk);
        wait_cycles(60);
      end
      $display("resets: rst_n sweep of reads at hop %0d gave %0d ERROR and %0d OK answers", TILES, error_answers, ok_answers);

      // ring_rst_n in every ring cycle of a tile register write
      set_random_traffic(1'b1);
      response_mode = 1;
      lost_answers  = 0;
      ok_answers    = 0;
      for (int k = 0; k <= ring_delay + 1; k++) begin
        logic [31:0] old;
        tile_read(0, T_ING_BASE, old);
        f.write  = 1'b1;
        f.hop    = 4'(hop_of_tile(0));
        f.addr   = T_ING_BASE;
        f.data   = 32'(16 * (k + 40));
        f.status = ST_REQUEST;
        @(negedge ring_clk);
        ring_queue.push_back(f);
        ring_queue_at.push_back(0);
        @(posedge ring_clk);
        #(real'(k) * ring_period + 0.31);
        ring_rst_n_drv = 1'b0;
        #(40.0);
        ring_rst_n_drv = 1'b1;
        while (ring_reset_phase != 0)
          @(negedge clk);
        ring_receive(r, at, got, 60);
        if (got) begin
          ok_answers++;
          if (r.status != ST_OK)
            fail($sformatf("ring: write with ring_rst_n %0d cycles after it answered status %0d", k, r.status));
        end else begin
          lost_answers++;
        end
        tile_read(0, T_ING_BASE, data);
        if (data != old && data != f.data)
          fail($sformatf("ring: ING_BASE %08h after ring_rst_n, %08h or %08h expected", data, old, f.data));
        if (got && data != f.data)
          fail("ring: write answered OK but not performed");
        wait_cycles(100);
        tile_read(0, T_ING_BASE, again);
        if (again != data)
          fail("ring: write performed after ring_rst_n");
      end
      $display("resets: ring_rst_n sweep lost %0d answers and kept %0d", lost_answers, ok_answers);
      set_random_traffic(1'b0);
      wait_lanes_idle();

      // Both resets in scan capture, in mid-traffic: test_mode bypasses both
      // synchronizers, so each domain runs two edges sooner after its pin
      offer_after_reset = 1'b1;
      test_mode         = 1'b1;
      core_depth        = 5;
      ring_depth        = 2;
      for (int t = 4; t < 6; t++)
        start_streams(t);
      egress_ready_percent = 30;
      set_random_traffic(1'b1);
      wait_cycles(100 + random_below(100));
      ring_reset_first_cycles(1'b1);
      check_first_ingress();
      check_core_reset_values(4);
      set_random_traffic(1'b0);
      wait_lanes_idle();
      egress_ready_percent = 100;
      wait_streams_done();
      test_mode  = 1'b0;
      core_depth = 7;
      ring_depth = 4;
    endtask

  endclass

  cluster_bench bench;

  // ==========================================================================
  // Core clock process
  // ==========================================================================

  always @(core_cb) begin
    lane_wr_ready  = core_cb.pin_lane_wr_ready;
    lane_rd_ready  = core_cb.pin_lane_rd_ready;
    lane_rsp_valid = core_cb.pin_lane_rsp_valid;
    lane_rsp_err   = core_cb.pin_lane_rsp_err;
    lane_rsp_data  = core_cb.pin_lane_rsp_data;
    lane_owned     = core_cb.pin_lane_owned;
    ing_tready     = core_cb.pin_ing_tready;
    egr_tdata      = core_cb.pin_egr_tdata;
    egr_tvalid     = core_cb.pin_egr_tvalid;
    egr_tdest      = core_cb.pin_egr_tdest;
    egr_tlast      = core_cb.pin_egr_tlast;
    cycle = cycle + 1;
    bench.core_reset_track();
    if (fft_start) begin
      fft_start = 1'b0;
      for (int t = 0; t < TILES; t++) begin
        fft_pass[t]       = 0;
        fft_writes[t]     = 0;
        fft_first_read[t] = -1;
        bench.fft_start_pass(t, 0);
      end
    end
    for (int t = 0; t < TILES; t++)
      bench.lane_edge(t);
    bench.ingress_edge();
    bench.egress_edge();
    for (int t = 0; t < TILES; t++)
      bench.drive_lanes(t);
  end

  // ==========================================================================
  // Ring host clock process
  // ==========================================================================

  always @(ring_cb) begin
    ring_frame_t f;
    ring_out_valid  = ring_cb.pin_ring_out_valid;
    ring_out_write  = ring_cb.pin_ring_out_write;
    ring_out_hop    = ring_cb.pin_ring_out_hop;
    ring_out_addr   = ring_cb.pin_ring_out_addr;
    ring_out_data   = ring_cb.pin_ring_out_data;
    ring_out_status = ring_cb.pin_ring_out_status;
    ring_edge = ring_edge + 1;
    bench.ring_reset_track();
    if (ring_out_valid && !(ring_reset_phase == 1 && ring_reset_edge == 0)) begin
      if (ring_reset_phase == 2 || ring_reset_phase == 3) begin
        fail($sformatf("ring_out_valid high %0d ring edges after the ring_rst_n release edge", ring_edge - ring_release_edge));
      end else begin
        ring_inbox.push_back({ring_out_write, ring_out_hop, ring_out_addr, ring_out_data, ring_out_status});
        ring_inbox_at.push_back(ring_edge);
      end
    end
    if (ring_queue.size() > 0 && ring_queue_at[0] <= ring_edge + 1) begin
      f = ring_queue.pop_front();
      void'(ring_queue_at.pop_front());
      ring_in_valid_drv  = 1'b1;
      ring_in_write_drv  = f.write;
      ring_in_hop_drv    = f.hop;
      ring_in_addr_drv   = f.addr;
      ring_in_data_drv   = f.data;
      ring_in_status_drv = f.status;
      ring_sent_label = ring_edge + 1;
      ring_sent_total++;
    end else begin
      ring_in_valid_drv  = 1'b0;
      ring_in_write_drv  = 1'(random32());
      ring_in_hop_drv    = 4'(random32());
      ring_in_addr_drv   = 8'(random32());
      ring_in_data_drv   = random32();
      ring_in_status_drv = 2'(random32());
    end
  end


  // Background work, so that no sequence needs a fork
  initial begin : background
    forever begin
      @(negedge clk);
      if (core_pulse_request) begin
        core_pulse_request = 1'b0;
        bench.core_reset_pulse();
      end
    end
  end

  initial begin : background_ring
    forever begin
      @(negedge ring_clk);
      if (configure_request) begin
        configure_request = 1'b0;
        bench.configure_workload();
        configure_done = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  initial begin : watchdog
    string name;
    real   limit_us;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    limit_us = (name == "resets") ? 120.0 : 60.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.0f us", name, limit_us));
    finish_run();
  end

  initial begin : run
    memory = new();
    bench  = new();
    for (int t = 0; t < TILES; t++) begin
      for (int b = 0; b < 2; b++) begin
        core_owned[t][b]    = 1'b1;
        release_at[t][b]    = 0;
        ingress_armed[t][b] = 1'b0;
        ingress_lines[t][b] = 0;
        ingress_base[t][b]  = '0;
        egress_armed[t][b]  = 1'b0;
        egress_lines[t][b]  = 0;
      end
      outstanding[t]     = 0;
      read_credit[t]     = 1'b1;
      last_transfer[t]   = -100;
      first_valid[t]     = -1;
      response_held[t]   = 1'b0;
      held_response[t]   = '0;
      release_next[t]    = '0;
      check_ready[t]     = 1'b1;
      traffic_random[t]  = 1'b0;
      writes_blocked[t]  = 1'b0;
      ingress_taken[t]   = 0;
      egress_position[t] = 0;
      fft_pass[t]        = -1;
      fft_writes[t]      = 0;
      fft_first_read[t]  = -1;
      fft_last_write[t]  = -1;
      first_offer[t]     = 1'b0;
      mbist_low_start[t] = -1;
      mbist_low_end[t]   = -1;
      for (int d = 0; d < 8; d++)
        probe_result[t][d] = 0;
      bench.shadow_reset(t);
      bench.counters_reset(t);
    end
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 8; c++)
        coverage_bins[d][c] = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("error_limit=%d", error_limit));
    void'($value$plusargs("trace_tile=%d", trace_tile));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    prng = prng ^ (64'(seed) * 64'h9E3779B97F4A7C15);
    void'(random32());

    case (test_name)
      "workload":    bench.test_workload();
      "mbist":       bench.test_mbist();
      "mbist_fault": bench.test_mbist_fault();
      "ring":        bench.test_ring();
      "lanes":       bench.test_lanes();
      "streams":     bench.test_streams();
      "long_lines":  bench.test_long_lines();
      "resets":      bench.test_resets();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    for (int t = 0; t < TILES; t++) begin
      if (responses[t].size() != 0)
        fail($sformatf("tile %0d: %0d responses never came", t, responses[t].size()));
      if (egress_expect[t].size() != 0)
        fail($sformatf("tile %0d: %0d egress beats never came", t, egress_expect[t].size()));
    end
    if (ring_inbox.size() != 0)
      fail($sformatf("ring: %0d frames nobody asked for", ring_inbox.size()));
    $display("run %s: %0d core cycles, %0.1f us", test_name, cycle, $realtime / 1000.0);
    finish_run();
  end

endmodule
