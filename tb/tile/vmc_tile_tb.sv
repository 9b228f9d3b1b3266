// ----------------------------------------------------------------------------
// vmc_tile_tb.sv
// Self-checking testbench of the vector memory tile
// ----------------------------------------------------------------------------

module vmc_tile_tb;

  import vmc_tile_tb_pkg::*;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string  test_name      = "workload";
  int     seed           = 1;
  real    clk_period_ns  = 0.9042;
  real    ring_period_ns = 5.0;
  longint watchdog_edges = 100000;
  int     errors         = 0;
  int     core_reset_cycles;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;

  logic         lane_wr_valid;
  wire          lane_wr_ready;
  logic         lane_wr_buf;
  logic [11:0]  lane_wr_base;
  logic [3:0]   lane_wr_stride;
  logic [3:0]   lane_wr_stage;
  logic         lane_wr_rev;
  logic [511:0] lane_wr_data;

  logic         lane_rd_valid;
  wire          lane_rd_ready;
  logic         lane_rd_buf;
  logic [11:0]  lane_rd_base;
  logic [3:0]   lane_rd_stride;
  logic [3:0]   lane_rd_stage;
  logic         lane_rd_rev;

  wire          lane_rsp_valid;
  logic         lane_rsp_ready;
  wire          lane_rsp_err;
  wire [511:0]  lane_rsp_data;

  logic [1:0]   lane_release;
  wire  [1:0]   lane_owned;

  logic         ing_valid;
  logic [127:0] ing_data;
  logic         ing_last;
  wire          ing_credit;

  wire          egr_valid;
  wire [127:0]  egr_data;
  wire          egr_last;
  logic         egr_credit;

  logic         ring_in_valid;
  logic         ring_in_write;
  logic [3:0]   ring_in_hop;
  logic [7:0]   ring_in_addr;
  logic [31:0]  ring_in_data;
  logic [1:0]   ring_in_status;
  wire          ring_out_valid;
  wire          ring_out_write;
  wire  [3:0]   ring_out_hop;
  wire  [7:0]   ring_out_addr;
  wire  [31:0]  ring_out_data;
  wire  [1:0]   ring_out_status;

  logic         bist_active;
  logic         bist_valid;
  logic         bist_write;
  logic [7:0]   bist_addr;
  logic [31:0]  bist_data;
  logic         bist_compare;

  logic [31:0]  scan_in;
  wire  [31:0]  scan_out;
  logic         scan_en;
  logic         test_mode;

  vmc_tile dut (.*);

  // ==========================================================================
  // Reporting
  // ==========================================================================

  longint edge_count      = 0;
  longint ring_edge_count = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR edge %0d ring %0d: %s", edge_count, ring_edge_count, message);
    if (errors == 30)
      $display("ERROR further errors not shown");
    // Stop here rather than through finish_run, which calls fail itself.
    if (errors == 500) begin
      $display("run %s seed %0d: stopped after %0d errors", test_name, seed, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("edge %0d: %s", edge_count, message);
  endfunction

  // ==========================================================================
  // Reference state
  // ==========================================================================

  typedef enum int {PHASE_UNKNOWN, PHASE_DRAINING, PHASE_QUIET, PHASE_RUNNING} phase_t;

  // Sample store of both buffers
  logic [31:0] memory_value     [2][SAMPLES];
  logic [31:0] memory_alternate [2][SAMPLES];
  bit          memory_known     [2][SAMPLES];
  bit          memory_has_alternate [2][SAMPLES];

  // Executed writes of the last edges, undone as uncertain by a reset
  typedef struct {
    longint       accept_edge;
    logic         buffer;
    logic [11:0]  address [LANES];
    logic [31:0]  old_value [LANES];
    bit           old_known [LANES];
    bit           old_has_alternate [LANES];
  } write_record_t;
  write_record_t write_history[$];

  typedef struct {
    longint       accept_edge;
    int           tag;
    bit           err;
    logic [511:0] data;
    logic [511:0] alternate;
    logic [15:0]  known;
    logic [15:0]  has_alternate;
    longint       first_seen;
  } expected_response_t;
  expected_response_t response_fifo[$];

  typedef struct {
    longint       edge_number;
    int           tag;
    bit           err;
    logic [511:0] data;
    longint       accept_edge;
  } transfer_t;
  transfer_t transfer_log[$];

  // Core clock domain
  phase_t core_phase            = PHASE_UNKNOWN;
  bit     core_reset_previous   = 1'b1;
  longint core_assert_edge      = -1000;
  longint core_release_edge     = -1000;
  int     core_reset_generation = 0;

  int     response_credits;
  longint last_transfer_edge;
  bit     response_held;
  logic [511:0] held_data;
  logic   held_err;

  // Ownership and engines
  bit          core_owns [2];
  longint      automatic_return_edge [2];
  bit          ingress_armed;
  logic        ingress_armed_buffer;
  logic [11:0] ingress_armed_base;
  int          ingress_armed_lines;
  bit          egress_armed;
  logic        egress_armed_buffer;
  int          egress_armed_lines;
  int          ingress_count;
  int          egress_count;

  // Registers
  logic [31:0] config_value [256];
  int          rejected_low,  rejected_high;
  int          collided_low,  collided_high;
  longint      rejected_events = 0;
  longint      collided_events = 0;
  logic [31:0] bist_fail_expected;
  bit          bist_status;

  // Ingress lines assembled from the beats sent
  typedef struct {
    logic [31:0] sample [LANES];
  } ingress_line_t;
  ingress_line_t ingress_lines[$];
  logic [31:0]   partial_line [LANES];
  int            partial_beats;
  longint        ingress_beats_in_lines   = 0;
  longint        ingress_credits_returned = 0;
  int            spine_ingress_credits;

  // Egress beats expected, in order
  typedef struct {
    logic [127:0] data;
    logic [127:0] alternate;
    logic [3:0]   known;
    logic [3:0]   has_alternate;
    bit           last;
    bit           relaxed;
  } egress_beat_t;
  egress_beat_t egress_expected[$];
  int           egress_tile_credits;
  int           egress_owed;
  longint       egress_beats_seen = 0;

  // MBIST and fault
  bit          bist_previous   = 1'b0;
  longint      bist_rise_edge  = -1000;
  longint      bist_fall_edge  = -1000;
  bit          fault_active    = 1'b0;
  int          fault_bank;
  int          fault_buffer;
  int          fault_bit;
  bit          fault_value;
  logic [31:0] bist_background = 32'h5555_5555;

  // Workload measures
  bit     measure_enable      = 1'b0;
  longint stall_cycles        = 0;
  int     worst_read_latency  = 0;
  int     least_read_latency  = 1000;

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================

  typedef struct {
    pattern_t     pattern;
    logic [511:0] data;
    longint       not_before;
    int           tag;
  } request_t;

  request_t write_queue[$];
  request_t read_queue[$];
  int       driven_write_tag;
  int       driven_read_tag;
  bit       write_from_queue;
  bit       read_from_queue;
  bit       write_accepted_last;
  bit       read_accepted_last;

  typedef enum int {READY_HIGH, READY_RANDOM, READY_WAIT} ready_mode_t;
  ready_mode_t ready_mode      = READY_HIGH;
  int          ready_percent   = 50;
  bit          response_seen_last;
  bit          transfer_last;
  bit          agent_enable    = 1'b0;
  bit          input_noise     = 1'b1;
  int          gap_percent     = 0;
  logic [1:0]  release_schedule [longint];

  typedef struct {
    logic [127:0] data;
    bit           last;
    longint       not_before;
  } ingress_beat_t;
  ingress_beat_t ingress_send_queue[$];
  int            ingress_gap_percent = 0;

  typedef enum int {CREDIT_PROMPT, CREDIT_RANDOM, CREDIT_HOLD} credit_mode_t;
  credit_mode_t egress_credit_mode = CREDIT_PROMPT;
  bit           egress_credit_schedule [longint];

  function automatic logic [31:0] reset_value_of(logic [7:0] address);
    register_info_t info;
    info = register_info(address);
    return info.reset_value;
  endfunction

  function automatic bit is_listed(logic [7:0] address);
    register_info_t info;
    info = register_info(address);
    return info.exists;
  endfunction

  // ==========================================================================
  // Sample store
  // ==========================================================================

  function automatic logic [31:0] fault_view(logic buffer, logic [11:0] address, logic [31:0] value);
    logic [31:0] result;
    result = value;
    if (fault_active && int'(buffer) == fault_buffer && int'(bank_of(address)) == fault_bank)
      result[fault_bit] = fault_value;
    return result;
  endfunction

  function automatic void store_sample(logic buffer, logic [11:0] address, logic [31:0] value);
    memory_value[buffer][address]         = value;
    memory_known[buffer][address]         = 1'b1;
    memory_has_alternate[buffer][address] = 1'b0;
  endfunction

  // The new value stays first and the old one becomes the alternate
  function automatic void make_uncertain(logic buffer, logic [11:0] address, logic [31:0] other,
                                         bit other_known, bit other_has_alternate);
    if (!memory_known[buffer][address] || !other_known || other_has_alternate ||
        memory_has_alternate[buffer][address]) begin
      memory_known[buffer][address] = 1'b0;
    end else if (memory_value[buffer][address] != other) begin
      memory_alternate[buffer][address]     = other;
      memory_has_alternate[buffer][address] = 1'b1;
    end
  endfunction

  function automatic void model_write(pattern_t pattern, logic [511:0] data, longint accept_edge);
    write_record_t record;
    logic [11:0]   address;
    record.accept_edge = accept_edge;
    record.buffer      = pattern.buffer;
    for (int lane = 0; lane < LANES; lane++) begin
      address                         = lane_address(pattern, lane);
      record.address[lane]            = address;
      record.old_value[lane]          = memory_value[pattern.buffer][address];
      record.old_known[lane]          = memory_known[pattern.buffer][address];
      record.old_has_alternate[lane]  = memory_has_alternate[pattern.buffer][address];
      store_sample(pattern.buffer, address, data[32 * lane +: 32]);
    end
    write_history.push_back(record);
    if (write_history.size() > 8)
      void'(write_history.pop_front());
  endfunction

  function automatic expected_response_t model_read(pattern_t pattern, bit executed, longint accept_edge, int tag);
    expected_response_t expected;
    logic [11:0]        address;
    expected.accept_edge   = accept_edge;
    expected.tag           = tag;
    expected.err           = !executed;
    expected.data          = '0;
    expected.alternate     = '0;
    expected.known         = executed ? '0 : '1;
    expected.has_alternate = '0;
    expected.first_seen    = -1;
    if (executed) begin
      for (int lane = 0; lane < LANES; lane++) begin
        address = lane_address(pattern, lane);
        expected.data[32 * lane +: 32]      = fault_view(pattern.buffer, address,
                                                         memory_value[pattern.buffer][address]);
        expected.alternate[32 * lane +: 32] = fault_view(pattern.buffer, address,
                                                         memory_alternate[pattern.buffer][address]);
        expected.known[lane]                = memory_known[pattern.buffer][address];
        expected.has_alternate[lane]        = memory_has_alternate[pattern.buffer][address];
      end
    end
    return expected;
  endfunction

  // ==========================================================================
  // Counters
  // ==========================================================================

  function automatic int saturate(int value);
    return value > 32'hFFFF ? 32'hFFFF : value;
  endfunction

  function automatic void count_rejected(bit certain);
    rejected_events++;
    rejected_high = saturate(rejected_high + 1);
    if (certain)
      rejected_low = saturate(rejected_low + 1);
  endfunction

  function automatic void count_collided(bit certain);
    collided_events++;
    collided_high = saturate(collided_high + 1);
    if (certain)
      collided_low = saturate(collided_low + 1);
  endfunction

  // ==========================================================================
  // Reset of the reference
  // ==========================================================================

  function automatic void model_core_reset();
    logic [11:0] address;
    logic [11:0] line_base;

    // Writes still in the pipeline may or may not reach the SRAM
    foreach (write_history[entry]) begin
      if (write_history[entry].accept_edge >= core_assert_edge - 3) begin
        for (int lane = 0; lane < LANES; lane++)
          make_uncertain(write_history[entry].buffer, write_history[entry].address[lane],
                         write_history[entry].old_value[lane], write_history[entry].old_known[lane],
                         write_history[entry].old_has_alternate[lane]);
      end
    end
    write_history.delete();

    // Ingress lines already complete may have been written
    if (ingress_armed) begin
      line_base = ingress_armed_base & 12'hFF0;
      for (int line = 0; line < ingress_armed_lines && line < ingress_lines.size(); line++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          address = line_base + 12'(16 * line + lane);
          if (memory_known[ingress_armed_buffer][address] &&
              !memory_has_alternate[ingress_armed_buffer][address]) begin
            memory_alternate[ingress_armed_buffer][address]     = ingress_lines[line].sample[lane];
            memory_has_alternate[ingress_armed_buffer][address] = 1'b1;
          end else begin
            memory_known[ingress_armed_buffer][address] = 1'b0;
          end
        end
      end
    end

    response_fifo.delete();
    response_credits   = RESPONSE_CREDITS;
    last_transfer_edge = -1000;
    response_held      = 1'b0;

    core_owns[0]             = 1'b1;
    core_owns[1]             = 1'b1;
    automatic_return_edge[0] = -1;
    automatic_return_edge[1] = -1;
    ingress_armed            = 1'b0;
    egress_armed             = 1'b0;
    ingress_count            = 0;
    egress_count             = 0;

    for (int register = 0; register < 256; register++)
      config_value[register] = reset_value_of(8'(register));
    rejected_low       = 0;
    rejected_high      = 0;
    collided_low       = 0;
    collided_high      = 0;
    bist_fail_expected = '0;

    ingress_lines.delete();
    partial_beats            = 0;
    ingress_beats_in_lines   = 0;
    ingress_credits_returned = 0;
    spine_ingress_credits    = INGRESS_CREDITS;
    ingress_send_queue.delete();

    egress_expected.delete();
    egress_tile_credits = EGRESS_CREDITS;
    egress_owed         = 0;

    core_reset_generation++;
  endfunction

  // ==========================================================================
  // Core monitor and reference, at each rising clk edge
  // ==========================================================================

  function automatic pattern_t sampled_write_pattern();
    return '{lane_wr_buf, lane_wr_base, lane_wr_stride, lane_wr_stage, lane_wr_rev};
  endfunction

  function automatic pattern_t sampled_read_pattern();
    return '{lane_rd_buf, lane_rd_base, lane_rd_stride, lane_rd_stage, lane_rd_rev};
  endfunction

  function automatic void update_core_phase();
    if (!rst_n) begin
      if (core_reset_previous)
        core_assert_edge = edge_count;
      if (edge_count - core_assert_edge >= 3) begin
        if (core_phase != PHASE_QUIET) begin
          core_phase = PHASE_QUIET;
          model_core_reset();
        end
      end else if (core_phase == PHASE_RUNNING) begin
        core_phase = PHASE_DRAINING;
      end
    end else begin
      if (!core_reset_previous)
        core_release_edge = edge_count;
      if (core_phase == PHASE_QUIET && edge_count >= core_release_edge + RELEASE_DEPTH + 1)
        core_phase = PHASE_RUNNING;
      if (core_phase == PHASE_DRAINING)
        core_phase = PHASE_RUNNING;
    end
    core_reset_previous = rst_n;
  endfunction

  function automatic void check_quiet_outputs();
    if (lane_wr_ready !== 1'b0)  fail("lane_wr_ready high while in reset");
    if (lane_rd_ready !== 1'b0)  fail("lane_rd_ready high while in reset");
    if (lane_rsp_valid !== 1'b0) fail("lane_rsp_valid high while in reset");
    if (lane_owned !== 2'b00)    fail("lane_owned high while in reset");
    if (ing_credit !== 1'b0)     fail("ing_credit high while in reset");
    if (egr_valid !== 1'b0)      fail("egr_valid high while in reset");
  endfunction

  function automatic void arm_engines(int buffer);
    pattern_t     pattern;
    egress_beat_t beat;
    logic [11:0]  address;
    bit           ingress_enabled;
    bit           egress_enabled;
    ingress_enabled = config_value[REG_CONTROL][0] && config_value[REG_ING_LINES][8:0] != 0 &&
                      int'(config_value[REG_ING_BUFFER][0]) == buffer;
    egress_enabled  = config_value[REG_CONTROL][1] && config_value[REG_EGR_LINES][8:0] != 0 &&
                      int'(config_value[REG_EGR_BUFFER][0]) == buffer;
    if (ingress_enabled) begin
      ingress_armed        = 1'b1;
      ingress_armed_buffer = 1'(buffer);
      ingress_armed_base   = config_value[REG_ING_BASE][11:0];
      ingress_armed_lines  = stream_lines(config_value[REG_ING_LINES][8:0]);
    end
    if (egress_enabled) begin
      egress_armed        = 1'b1;
      egress_armed_buffer = 1'(buffer);
      egress_armed_lines  = stream_lines(config_value[REG_EGR_LINES][8:0]);
      for (int line = 0; line < egress_armed_lines; line++) begin
        pattern = egress_line(config_value[REG_EGR_ORDER], config_value[REG_EGR_BASE][11:0], 1'(buffer), line);
        for (int beat_index = 0; beat_index < 4; beat_index++) begin
          beat.last    = line == egress_armed_lines - 1 && beat_index == 3;
          beat.relaxed = 1'b0;
          for (int slot = 0; slot < 4; slot++) begin
            address = lane_address(pattern, 4 * beat_index + slot);
            beat.data[32 * slot +: 32]      = fault_view(1'(buffer), address, memory_value[buffer][address]);
            beat.alternate[32 * slot +: 32] = fault_view(1'(buffer), address, memory_alternate[buffer][address]);
            beat.known[slot]                = memory_known[buffer][address];
            beat.has_alternate[slot]        = memory_has_alternate[buffer][address];
          end
          egress_expected.push_back(beat);
        end
      end
    end
    if (!ingress_enabled && !egress_enabled)
      automatic_return_edge[buffer] = edge_count + 1;
  endfunction

  function automatic void return_buffer(int buffer);
    logic [11:0] line_base;
    logic [11:0] address;
    if (ingress_armed && int'(ingress_armed_buffer) == buffer) begin
      if (ingress_lines.size() < ingress_armed_lines) begin
        fail($sformatf("buffer %0d returned with %0d of %0d ingress lines sent", buffer,
                       ingress_lines.size(), ingress_armed_lines));
      end
      line_base = ingress_armed_base & 12'hFF0;
      for (int line = 0; line < ingress_armed_lines && ingress_lines.size() > 0; line++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          address = line_base + 12'(16 * line + lane);
          store_sample(1'(buffer), address, ingress_lines[0].sample[lane]);
        end
        void'(ingress_lines.pop_front());
      end
      ingress_count = (ingress_count + ingress_armed_lines) & 32'hFFFF;
      ingress_armed = 1'b0;
    end
    if (egress_armed && int'(egress_armed_buffer) == buffer) begin
      egress_count = (egress_count + egress_armed_lines) & 32'hFFFF;
      egress_armed = 1'b0;
    end
    core_owns[buffer] = 1'b1;
  endfunction

  function automatic bit response_matches(expected_response_t expected, logic err, logic [511:0] data,
                                          output string message);
    logic [31:0] seen;
    message = "";
    if (err !== expected.err) begin
      message = $sformatf("lane_rsp_err %b, expected %b", err, expected.err);
      return 1'b0;
    end
    if (expected.err) begin
      if (data !== '0) begin
        message = "error response with nonzero data";
        return 1'b0;
      end
      return 1'b1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      seen = data[32 * lane +: 32];
      if (expected.known[lane] && seen !== expected.data[32 * lane +: 32] &&
          !(expected.has_alternate[lane] && seen === expected.alternate[32 * lane +: 32])) begin
        message = $sformatf("lane %0d data %h, expected %h", lane, seen, expected.data[32 * lane +: 32]);
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void check_egress_beat();
    egress_beat_t expected;
    logic [31:0]  seen;
    if (egress_tile_credits <= 0)
      fail("egress beat sent without a credit");
    egress_tile_credits--;
    egress_owed++;
    egress_beats_seen++;
    if (egress_expected.size() == 0) begin
      fail("egress beat with none expected");
      return;
    end
    expected = egress_expected.pop_front();
    if (egr_last !== expected.last)
      fail($sformatf("egr_last %b, expected %b", egr_last, expected.last));
    for (int slot = 0; slot < 4; slot++) begin
      seen = egr_data[32 * slot +: 32];
      if (expected.known[slot] && seen !== expected.data[32 * slot +: 32] &&
          !(expected.has_alternate[slot] && seen === expected.alternate[32 * slot +: 32]) &&
          !(expected.relaxed && seen === bist_background))
        fail($sformatf("egress sample %0d data %h, expected %h", slot, seen, expected.data[32 * slot +: 32]));
    end
  endfunction

  function automatic void take_ingress_beat();
    for (int slot = 0; slot < 4; slot++)
      partial_line[4 * partial_beats + slot] = ing_data[32 * slot +: 32];
    partial_beats++;
    spine_ingress_credits--;
    if (ing_last || partial_beats == 4) begin
      ingress_line_t line;
      for (int lane = 0; lane < LANES; lane++)
        line.sample[lane] = lane < 4 * partial_beats ? partial_line[lane] : 32'h0;
      ingress_lines.push_back(line);
      ingress_beats_in_lines += partial_beats;
      partial_beats = 0;
    end
  endfunction

  function automatic void core_edge();
    bit       write_accepted;
    bit       read_accepted;
    bit       transfer;
    bit       release_now [2];
    bit       write_executed;
    bit       read_allowed;
    bit       collision;
    bit       bist_window;
    bit       bist_firm;
    bit       expected_read_ready;
    pattern_t write_pattern;
    pattern_t read_pattern;
    string    message;
    expected_response_t head;

    edge_count++;
    update_core_phase();

    write_accepted      = lane_wr_valid && lane_wr_ready === 1'b1;
    read_accepted       = lane_rd_valid && lane_rd_ready === 1'b1;
    transfer            = lane_rsp_valid === 1'b1 && lane_rsp_ready;
    write_accepted_last = write_accepted;
    read_accepted_last  = read_accepted;
    response_seen_last  = lane_rsp_valid === 1'b1;
    transfer_last       = transfer;
    if (write_accepted && write_from_queue && write_queue.size() > 0)
      void'(write_queue.pop_front());
    if (read_accepted && read_from_queue && read_queue.size() > 0)
      void'(read_queue.pop_front());

    if (bist_active && !bist_previous)
      bist_rise_edge = edge_count;
    if (!bist_active && bist_previous)
      bist_fall_edge = edge_count;
    bist_previous = bist_active;
    bist_window   = edge_count - bist_rise_edge <= 2 || edge_count - bist_fall_edge <= 2;
    bist_firm     = bist_active && !bist_window;

    if (edge_count > watchdog_edges) begin
      fail("watchdog expired");
      finish_run();
    end

    if (core_phase == PHASE_UNKNOWN)
      return;
    if (core_phase == PHASE_QUIET) begin
      check_quiet_outputs();
      return;
    end

    // Ownership
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (core_phase == PHASE_RUNNING && lane_owned[buffer] !== core_owns[buffer]) begin
        if (lane_owned[buffer] === 1'b1 && automatic_return_edge[buffer] < 0 &&
            ((ingress_armed && int'(ingress_armed_buffer) == buffer) ||
             (egress_armed && int'(egress_armed_buffer) == buffer)))
          return_buffer(buffer);
        else
          fail($sformatf("lane_owned[%0d] %b, expected %b", buffer, lane_owned[buffer], core_owns[buffer]));
      end
    end
    for (int buffer = 0; buffer < 2; buffer++) begin
      release_now[buffer] = lane_release[buffer] && core_owns[buffer];
      if (release_now[buffer]) begin
        core_owns[buffer] = 1'b0;
        arm_engines(buffer);
      end
    end

    // Ready signals
    if (core_phase == PHASE_RUNNING) begin
      if (bist_firm) begin
        if (lane_wr_ready !== 1'b0) fail("lane_wr_ready high while MBIST is active");
        if (lane_rd_ready !== 1'b0) fail("lane_rd_ready high while MBIST is active");
      end else if (!bist_window) begin
        expected_read_ready = response_credits >= 1;
        if (lane_wr_ready !== 1'b1)
          fail("lane_wr_ready low out of reset and MBIST");
        if (lane_rd_ready !== expected_read_ready)
          fail($sformatf("lane_rd_ready %b with %0d credits free", lane_rd_ready, response_credits));
      end
    end
    if (measure_enable && ((lane_wr_valid && lane_wr_ready !== 1'b1) || (lane_rd_valid && lane_rd_ready !== 1'b1)))
      stall_cycles++;

    // Response channel
    if (lane_rsp_valid === 1'b1) begin
      if (response_fifo.size() == 0) begin
        fail("lane_rsp_valid with no read outstanding");
      end else begin
        if (edge_count < response_fifo[0].accept_edge + READ_LATENCY + 1)
          fail($sformatf("response presented %0d edges after acceptance",
                         edge_count - 1 - response_fifo[0].accept_edge));
        if (response_fifo[0].first_seen < 0) begin
          response_fifo[0].first_seen = edge_count - 1;
          if (measure_enable) begin
            if (int'(edge_count - 1 - response_fifo[0].accept_edge) > worst_read_latency)
              worst_read_latency = int'(edge_count - 1 - response_fifo[0].accept_edge);
            if (int'(edge_count - 1 - response_fifo[0].accept_edge) < least_read_latency)
              least_read_latency = int'(edge_count - 1 - response_fifo[0].accept_edge);
          end
        end
        if (response_held && (lane_rsp_data !== held_data || lane_rsp_err !== held_err))
          fail("response changed while waiting for lane_rsp_ready");
        if (transfer) begin
          head = response_fifo.pop_front();
          if (!response_matches(head, lane_rsp_err, lane_rsp_data, message))
            fail($sformatf("read accepted at edge %0d: %s", head.accept_edge, message));
          transfer_log.push_back('{edge_count, head.tag, lane_rsp_err, lane_rsp_data, head.accept_edge});
          last_transfer_edge = edge_count;
          response_credits++;
          response_held = 1'b0;
        end else begin
          response_held = 1'b1;
          held_data     = lane_rsp_data;
          held_err      = lane_rsp_err;
        end
      end
    end else begin
      if (response_held && core_phase == PHASE_RUNNING)
        fail("lane_rsp_valid withdrawn before the transfer");
      response_held = 1'b0;
      if (core_phase == PHASE_RUNNING && response_fifo.size() > 0) begin
        head = response_fifo[0];
        if (last_transfer_edge <= head.accept_edge + READ_LATENCY) begin
          if (edge_count >= head.accept_edge + READ_LATENCY + 1)
            fail($sformatf("response of the read accepted at edge %0d not presented at latency %0d",
                           head.accept_edge, READ_LATENCY));
        end else if (edge_count > last_transfer_edge + 2) begin
          fail($sformatf("response of the read accepted at edge %0d not presented after the previous transfer",
                         head.accept_edge));
        end
      end
    end

    // Lane requests, reads before writes of the same edge
    write_pattern  = sampled_write_pattern();
    read_pattern   = sampled_read_pattern();
    collision      = write_accepted && read_accepted && write_pattern.buffer == read_pattern.buffer;
    write_executed = write_accepted && supported(write_pattern.stride, write_pattern.stage) &&
                     core_owns[write_pattern.buffer] && !release_now[write_pattern.buffer];
    read_allowed   = supported(read_pattern.stride, read_pattern.stage) &&
                     core_owns[read_pattern.buffer] && !release_now[read_pattern.buffer];
    if (read_accepted) begin
      if (response_credits <= 0)
        fail("read accepted with no response credit");
      response_credits--;
      response_fifo.push_back(model_read(read_pattern, read_allowed && !collision, edge_count, driven_read_tag));
      if (collision && !read_allowed) begin
        count_rejected(1'b0);
        count_collided(1'b0);
      end else if (collision) begin
        count_collided(1'b1);
      end else if (!read_allowed) begin
        count_rejected(1'b1);
      end
    end
    if (write_executed)
      model_write(write_pattern, lane_wr_data, edge_count);
    else if (write_accepted)
      count_rejected(1'b1);
    if (write_accepted)
      transfer_log.push_back('{edge_count, driven_write_tag | 32'h4000_0000, 1'b0, lane_wr_data, edge_count});

    // Streams
    if (egr_valid === 1'b1)
      check_egress_beat();
    if (egr_credit)
      egress_tile_credits++;
    if (ing_valid)
      take_ingress_beat();
    if (ing_credit === 1'b1) begin
      ingress_credits_returned++;
      spine_ingress_credits++;
      if (spine_ingress_credits > INGRESS_CREDITS)
        fail("ing_credit beyond the beats sent");
      if (ingress_credits_returned > ingress_beats_in_lines)
        fail("ing_credit for a beat of an incomplete line");
    end

    // Buffers with no engine armed return one edge after the release
    for (int buffer = 0; buffer < 2; buffer++) begin
      if (automatic_return_edge[buffer] == edge_count) begin
        automatic_return_edge[buffer] = -1;
        core_owns[buffer] = 1'b1;
      end
    end
  endfunction

  always @(posedge clk)
    core_edge();

  // ==========================================================================
  // Lane and spine drivers, at each falling clk edge
  // ==========================================================================

  // Workload state
  bit           workload_active = 1'b0;
  int           workload_pass;
  int           workload_writes_done;
  longint       workload_first_read = -1;
  longint       workload_last_write = -1;
  bit           keep_transfers  = 1'b0;

  function automatic pattern_t workload_pattern(int pass, int index);
    pattern_t pattern;
    pattern.stride = 4'(10 - 2 * pass);
    pattern.stage  = pattern.stride >= 2 ? pattern.stride - 4'd2 : pattern.stride + 4'd2;
    pattern.rev    = 1'b0;
    pattern.buffer = 1'(pass % 2);
    pattern.base   = pass_base(index, pattern.stride, pattern.stage, 12, 12'h0);
    return pattern;
  endfunction

  function automatic void push_workload_pass(int pass, longint start_edge);
    for (int index = 0; index < 256; index++)
      read_queue.push_back('{workload_pattern(pass, index), '0, start_edge, 256 * pass + index});
  endfunction

  // One compute cycle: a response taken at edge t is written at edge t+2
  function automatic void workload_hook();
    transfer_t    transfer;
    pattern_t     pattern;
    int           pass;
    int           tag;
    if (!workload_active) begin
      if (!keep_transfers)
        transfer_log.delete();
      return;
    end
    while (transfer_log.size() > 0) begin
      transfer = transfer_log.pop_front();
      if (transfer.tag >= 0 && transfer.tag < 6 * 256) begin
        if (transfer.tag == 0)
          workload_first_read = transfer.accept_edge;
        pass           = transfer.tag / 256;
        pattern        = workload_pattern(pass, transfer.tag % 256);
        pattern.buffer = ~pattern.buffer;
        write_queue.push_back('{pattern, butterfly(transfer.data), transfer.edge_number + 2, transfer.tag});
      end else if ((transfer.tag & 32'h4000_0000) != 0) begin
        tag = transfer.tag & 32'h3FFF_FFFF;
        if (tag == 32'h3FFF_FFFF || tag >= 6 * 256)
          continue;
        workload_writes_done++;
        if (workload_writes_done == 256) begin
          workload_writes_done = 0;
          workload_pass        = tag / 256 + 1;
          if (workload_pass < 6) begin
            push_workload_pass(workload_pass, edge_count + 1);
          end else begin
            workload_last_write = transfer.edge_number;
            workload_active     = 1'b0;
          end
        end
      end
    end
  endfunction

  function automatic void drive_write(request_t request);
    lane_wr_valid    = 1'b1;
    lane_wr_buf      = request.pattern.buffer;
    lane_wr_base     = request.pattern.base;
    lane_wr_stride   = request.pattern.stride;
    lane_wr_stage    = request.pattern.stage;
    lane_wr_rev      = request.pattern.rev;
    lane_wr_data     = request.data;
    driven_write_tag = request.tag;
    write_from_queue = 1'b1;
  endfunction

  function automatic void drive_read(request_t request);
    lane_rd_valid   = 1'b1;
    lane_rd_buf     = request.pattern.buffer;
    lane_rd_base    = request.pattern.base;
    lane_rd_stride  = request.pattern.stride;
    lane_rd_stage   = request.pattern.stage;
    lane_rd_rev     = request.pattern.rev;
    driven_read_tag = request.tag;
    read_from_queue = 1'b1;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32 * word +: 32] = $urandom;
    return value;
  endfunction

  function automatic void lane_agent();
    longint next_edge;
    next_edge = edge_count + 1;
    workload_hook();

    // Write channel holds a request until it is accepted
    if (!(lane_wr_valid && write_from_queue && !write_accepted_last)) begin
      if (write_queue.size() > 0 && write_queue[0].not_before <= next_edge &&
          ($urandom_range(0, 99) >= gap_percent || write_queue[0].not_before == next_edge)) begin
        drive_write(write_queue[0]);
      end else begin
        lane_wr_valid    = 1'b0;
        write_from_queue = 1'b0;
        if (input_noise) begin
          {lane_wr_buf, lane_wr_base, lane_wr_stride, lane_wr_stage, lane_wr_rev} = 22'($urandom);
          lane_wr_data = random_wide();
        end
      end
    end

    if (!(lane_rd_valid && read_from_queue && !read_accepted_last)) begin
      if (read_queue.size() > 0 && read_queue[0].not_before <= next_edge &&
          ($urandom_range(0, 99) >= gap_percent || read_queue[0].not_before == next_edge)) begin
        drive_read(read_queue[0]);
      end else begin
        lane_rd_valid   = 1'b0;
        read_from_queue = 1'b0;
        if (input_noise)
          {lane_rd_buf, lane_rd_base, lane_rd_stride, lane_rd_stage, lane_rd_rev} = 22'($urandom);
      end
    end

    case (ready_mode)
      READY_HIGH:   lane_rsp_ready = 1'b1;
      READY_RANDOM: lane_rsp_ready = $urandom_range(0, 99) < ready_percent;
      default:      lane_rsp_ready = response_seen_last && !transfer_last && $urandom_range(0, 3) != 0;
    endcase

    lane_release = release_schedule.exists(next_edge) ? release_schedule[next_edge] : 2'b00;
  endfunction

  function automatic void spine_agent();
    longint next_edge;
    next_edge = edge_count + 1;

    if (ingress_send_queue.size() > 0 && spine_ingress_credits > 0 &&
        ingress_send_queue[0].not_before <= next_edge &&
        ($urandom_range(0, 99) >= ingress_gap_percent || ingress_send_queue[0].not_before == next_edge)) begin
      ing_valid = 1'b1;
      ing_data  = ingress_send_queue[0].data;
      ing_last  = ingress_send_queue[0].last;
      void'(ingress_send_queue.pop_front());
    end else begin
      ing_valid = 1'b0;
      if (input_noise) begin
        ing_data = {$urandom, $urandom, $urandom, $urandom};
        ing_last = 1'($urandom);
      end
    end

    egr_credit = 1'b0;
    if (egress_credit_schedule.exists(next_edge)) begin
      egr_credit = 1'b1;
    end else if (egress_owed > 0) begin
      if (egress_credit_mode == CREDIT_PROMPT ||
          (egress_credit_mode == CREDIT_RANDOM && $urandom_range(0, 99) < 30)) begin
        egr_credit = 1'b1;
        egress_owed--;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (agent_enable) begin
      lane_agent();
      spine_agent();
    end
  end

  // ==========================================================================
  // Ring monitor and driver
  // ==========================================================================

  typedef struct packed {
    logic        write;
    logic [3:0]  hop;
    logic [7:0]  address;
    logic [31:0] data;
    logic [1:0]  status;
  } frame_t;

  typedef struct {
    frame_t frame;
    longint edge_number;
    longint core_edge;
  } received_frame_t;

  received_frame_t ring_received[$];
  phase_t ring_phase            = PHASE_UNKNOWN;
  bit     ring_reset_previous   = 1'b1;
  longint ring_assert_edge      = -1000;
  longint ring_release_edge     = -1000;
  int     ring_reset_generation = 0;
  bit     ring_noise            = 1'b1;

  always @(posedge ring_clk) begin : ring_monitor
    received_frame_t received;
    ring_edge_count++;
    if (!ring_rst_n) begin
      if (ring_reset_previous)
        ring_assert_edge = ring_edge_count;
      if (ring_edge_count - ring_assert_edge >= 3) begin
        if (ring_phase != PHASE_QUIET) begin
          ring_phase = PHASE_QUIET;
          ring_reset_generation++;
          ring_received.delete();
        end
      end else if (ring_phase == PHASE_RUNNING) begin
        ring_phase = PHASE_DRAINING;
      end
    end else begin
      if (!ring_reset_previous)
        ring_release_edge = ring_edge_count;
      if (ring_phase == PHASE_QUIET && ring_edge_count >= ring_release_edge + RELEASE_DEPTH + 1)
        ring_phase = PHASE_RUNNING;
      if (ring_phase == PHASE_DRAINING)
        ring_phase = PHASE_RUNNING;
    end
    ring_reset_previous = ring_rst_n;

    if (ring_phase == PHASE_QUIET && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring is in reset");
    if ((ring_phase == PHASE_RUNNING || ring_phase == PHASE_DRAINING) && ring_out_valid === 1'b1) begin
      received.frame.write   = ring_out_write;
      received.frame.hop     = ring_out_hop;
      received.frame.address = ring_out_addr;
      received.frame.data    = ring_out_data;
      received.frame.status  = ring_out_status;
      received.edge_number   = ring_edge_count;
      received.core_edge     = edge_count;
      ring_received.push_back(received);
    end
  end

  function automatic void ring_idle_inputs();
    ring_in_valid = 1'b0;
    if (ring_noise)
      {ring_in_write, ring_in_hop, ring_in_addr, ring_in_data, ring_in_status} = {$urandom, 15'($urandom)};
  endfunction

  // Drive frames on consecutive ring cycles; a gap entry of 1 leaves a cycle empty
  task automatic ring_drive_sequence(input frame_t frames[$], input bit gap[$], output longint sample_edges[$]);
    sample_edges.delete();
    foreach (frames[index]) begin
      @(negedge ring_clk);
      if (gap[index]) begin
        ring_idle_inputs();
        sample_edges.push_back(-1);
      end else begin
        ring_in_valid  = 1'b1;
        ring_in_write  = frames[index].write;
        ring_in_hop    = frames[index].hop;
        ring_in_addr   = frames[index].address;
        ring_in_data   = frames[index].data;
        ring_in_status = frames[index].status;
        sample_edges.push_back(ring_edge_count + 1);
      end
    end
    @(negedge ring_clk);
    ring_idle_inputs();
  endtask

  task automatic ring_drive(input frame_t frame, output longint sample_edge);
    frame_t  frames[$];
    bit      gap[$];
    longint  edges[$];
    frames.push_back(frame);
    gap.push_back(1'b0);
    ring_drive_sequence(frames, gap, edges);
    sample_edge = edges[0];
  endtask

  task automatic ring_wait_frame(input int timeout_cycles, input int generation,
                                 output received_frame_t received, output bit got);
    got = 1'b0;
    for (int cycle = 0; cycle < timeout_cycles; cycle++) begin
      if (ring_received.size() > 0) begin
        received = ring_received.pop_front();
        got      = 1'b1;
        return;
      end
      if (ring_reset_generation != generation)
        return;
      @(negedge ring_clk);
    end
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  typedef struct {
    bit              answered;
    received_frame_t answer;
    longint          sample_edge;
    longint          send_core_edge;
    int              core_generation;
  } access_t;

  int ring_timeout_cycles = 100;

  task automatic serve_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output access_t access);
    frame_t request;
    int     generation;
    request = '{write, 4'd0, address, data, STATUS_REQUEST};
    if (ring_received.size() > 0) begin
      fail($sformatf("ring frame for address %h arrived unasked", ring_received[0].frame.address));
      ring_received.delete();
    end
    generation             = ring_reset_generation;
    access.send_core_edge  = edge_count;
    access.core_generation = core_reset_generation;
    ring_drive(request, access.sample_edge);
    ring_wait_frame(ring_timeout_cycles, generation, access.answer, access.answered);
    if (!access.answered) begin
      if (ring_reset_generation == generation)
        fail($sformatf("no ring answer for address %h", address));
      return;
    end
    if (access.answer.frame.write !== write || access.answer.frame.hop !== 4'd0 ||
        access.answer.frame.address !== address)
      fail($sformatf("ring answer fields %p for a request to %h", access.answer.frame, address));
    if (access.answer.frame.status !== STATUS_OK && access.answer.frame.status !== STATUS_ERROR)
      fail($sformatf("ring answer status %0d", access.answer.frame.status));
    if (write && access.answer.frame.data !== data)
      fail("ring write answer changed the data");
  endtask

  // The clk domain counts as settled once the station has had time to see it run
  function automatic bit core_settled(longint since_edge);
    return core_phase == PHASE_RUNNING && since_edge >= core_release_edge + 60 &&
           core_reset_generation > 0;
  endfunction

  function automatic logic [31:0] register_model(logic [7:0] address, bit high);
    case (address)
      REG_STATUS:    return {27'd0, bist_status, egress_armed, ingress_armed, core_owns[1], core_owns[0]};
      REG_REJECTED:  return high ? rejected_high : rejected_low;
      REG_COLLIDED:  return high ? collided_high : collided_low;
      REG_ING_COUNT: return ingress_count;
      REG_EGR_COUNT: return egress_count;
      REG_BIST_FAIL: return bist_fail_expected;
      default:       return config_value[address];
    endcase
  endfunction

  function automatic bit register_value_matches(logic [7:0] address, logic [31:0] seen,
                                                logic [31:0] at_send, logic [31:0] at_answer);
    logic [31:0] order;
    if (address == REG_REJECTED || address == REG_COLLIDED)
      return seen >= at_send && seen <= at_answer;
    if (seen === at_send || seen === at_answer)
      return 1'b1;
    // Base bits 3:0 are ignored by the engine and may read either way
    if (address == REG_ING_BASE)
      return seen[31:4] === at_answer[31:4] && seen[3:0] === 4'h0;
    // Order codes outside the table may read back as natural order
    if (address == REG_EGR_ORDER) begin
      order = at_answer;
      if ((order[1:0] == 2'd3 || order[7:4] < 7 || order[7:4] > 12) && seen[31:8] == 0 && seen[3:0] == 0)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic serve_read(input logic [7:0] address, output logic [31:0] value);
    access_t        access;
    register_info_t info;
    logic [31:0]    at_send;
    logic [31:0]    at_answer;
    info    = register_info(address);
    at_send = register_model(address, 1'b0);
    serve_access(1'b0, address, 32'($urandom), access);
    value     = access.answer.frame.data;
    at_answer = register_model(address, 1'b1);
    if (!access.answered)
      return;
    if (!info.exists) begin
      if (access.answer.frame.status !== STATUS_ERROR)
        fail($sformatf("read of unlisted address %h answered %0d", address, access.answer.frame.status));
      return;
    end
    if (access.answer.frame.status === STATUS_ERROR && !core_settled(access.send_core_edge))
      return;
    if (access.answer.frame.status !== STATUS_OK) begin
      fail($sformatf("read of register %h answered %0d", address, access.answer.frame.status));
      return;
    end
    if (access.core_generation != core_reset_generation)
      at_send = reset_value_of(address);
    if (!register_value_matches(address, value, at_send, at_answer))
      fail($sformatf("register %h read %h, expected %h", address, value, at_answer));
  endtask

  task automatic serve_write(input logic [7:0] address, input logic [31:0] value);
    access_t        access;
    register_info_t info;
    longint         rejected_before;
    longint         collided_before;
    info            = register_info(address);
    rejected_before = rejected_events;
    collided_before = collided_events;
    serve_access(1'b1, address, value, access);
    if (!access.answered)
      return;
    if (!info.exists || !info.writable) begin
      if (access.answer.frame.status !== STATUS_ERROR)
        fail($sformatf("write of address %h answered %0d", address, access.answer.frame.status));
      return;
    end
    if (access.answer.frame.status === STATUS_ERROR && !core_settled(access.send_core_edge))
      return;
    if (access.answer.frame.status !== STATUS_OK) begin
      fail($sformatf("write of register %h answered %0d", address, access.answer.frame.status));
      return;
    end
    if (access.core_generation != core_reset_generation)
      return;
    case (address)
      REG_REJECTED: begin
        rejected_low  = 0;
        rejected_high = saturate(int'(rejected_events - rejected_before));
      end
      REG_COLLIDED: begin
        collided_low  = 0;
        collided_high = saturate(int'(collided_events - collided_before));
      end
      default: config_value[address] = value & info.mask;
    endcase
  endtask

  // One process makes every register access, so that the call sites stay
  // small; Verilator would otherwise inline the whole access at each of them.
  typedef enum int {JOB_ACCESS, JOB_READ, JOB_WRITE} job_kind_t;

  typedef struct {
    job_kind_t   kind;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    int          ticket;
  } ring_job_t;

  ring_job_t   ring_jobs[$];
  int          tickets_issued = 0;
  int          tickets_done   = 0;
  access_t     job_access [int];
  logic [31:0] job_value  [int];

  initial begin : ring_server
    ring_job_t   job;
    access_t     access;
    logic [31:0] value;
    forever begin
      wait (ring_jobs.size() > 0);
      job = ring_jobs[0];
      case (job.kind)
        JOB_READ:  serve_read(job.address, value);
        JOB_WRITE: serve_write(job.address, job.data);
        default:   serve_access(job.write, job.address, job.data, access);
      endcase
      job_access[job.ticket] = access;
      job_value[job.ticket]  = value;
      void'(ring_jobs.pop_front());
      tickets_done = job.ticket;
    end
  end

  task automatic run_job(input job_kind_t kind, input bit write, input logic [7:0] address,
                         input logic [31:0] data, output access_t access, output logic [31:0] value);
    int ticket;
    tickets_issued++;
    ticket = tickets_issued;
    ring_jobs.push_back('{kind, write, address, data, ticket});
    wait (tickets_done >= ticket);
    access = job_access[ticket];
    value  = job_value[ticket];
    job_access.delete(ticket);
    job_value.delete(ticket);
  endtask

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output access_t access);
    logic [31:0] value;
    run_job(JOB_ACCESS, write, address, data, access, value);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    access_t access;
    run_job(JOB_READ, 1'b0, address, 32'h0, access, value);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    access_t     access;
    logic [31:0] unused;
    run_job(JOB_WRITE, 1'b1, address, value, access, unused);
  endtask

  task automatic register_check(input logic [7:0] address);
    logic [31:0] value;
    register_read(address, value);
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_edges(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic bit lane_idle();
    return write_queue.size() == 0 && read_queue.size() == 0 && !lane_wr_valid && !lane_rd_valid &&
           response_fifo.size() == 0;
  endfunction

  task automatic wait_lane_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (!lane_idle() && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!lane_idle())
      fail("lane traffic did not complete");
    wait_edges(2);
  endtask

  task automatic wait_owned(input int buffer, input int limit = 20000);
    int waited;
    waited = 0;
    while (!core_owns[buffer] && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!core_owns[buffer])
      fail($sformatf("buffer %0d not returned to the core", buffer));
  endtask

  task automatic wait_egress_done(input int limit = 20000);
    int waited;
    waited = 0;
    while (egress_expected.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (egress_expected.size() > 0)
      fail($sformatf("%0d egress beats missing", egress_expected.size()));
  endtask

  task automatic wait_until_edge(input longint target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  function automatic longint upcoming(int distance);
    return edge_count + distance;
  endfunction

  function automatic void push_write(pattern_t pattern, logic [511:0] data, longint not_before = 0, int tag = -1);
    write_queue.push_back('{pattern, data, not_before, tag});
  endfunction

  function automatic void push_read(pattern_t pattern, longint not_before = 0, int tag = -1);
    read_queue.push_back('{pattern, '0, not_before, tag});
  endfunction

  function automatic pattern_t natural_line(logic buffer, logic [11:0] base);
    return '{buffer, base, 4'd0, 4'd2, 1'b0};
  endfunction

  function automatic pattern_t random_supported(logic buffer, int largest = MAX_SHIFT);
    pattern_t pattern;
    do begin
      pattern.stride = 4'($urandom_range(0, largest));
      pattern.stage  = 4'($urandom_range(0, largest));
    end while (!supported(pattern.stride, pattern.stage));
    pattern.buffer = buffer;
    pattern.rev    = 1'($urandom);
    pattern.base   = 12'($urandom);
    return pattern;
  endfunction

  function automatic pattern_t random_unsupported(logic buffer);
    pattern_t pattern;
    do begin
      pattern.stride = 4'($urandom);
      pattern.stage  = 4'($urandom);
    end while (supported(pattern.stride, pattern.stage));
    pattern.buffer = buffer;
    pattern.rev    = 1'($urandom);
    pattern.base   = 12'($urandom);
    return pattern;
  endfunction

  task automatic fill_buffer(input logic buffer);
    for (int line = 0; line < 256; line++)
      push_write(natural_line(buffer, 12'(16 * line)), random_wide());
  endtask

  task automatic read_buffer(input logic buffer);
    for (int line = 0; line < 256; line++)
      push_read(natural_line(buffer, 12'(16 * line)));
  endtask

  task automatic release_buffers(input logic [1:0] mask, input longint at_edge);
    release_schedule[at_edge] = mask;
  endtask

  task automatic configure_egress(input logic buffer, input logic [11:0] base, input int lines,
                                  input logic [7:0] order);
    register_write(REG_EGR_BUFFER, {31'd0, buffer});
    register_write(REG_EGR_BASE, {20'd0, base});
    register_write(REG_EGR_LINES, 32'(lines));
    register_write(REG_EGR_ORDER, {24'd0, order});
  endtask

  task automatic configure_ingress(input logic buffer, input logic [11:0] base, input int lines);
    register_write(REG_ING_BUFFER, {31'd0, buffer});
    register_write(REG_ING_BASE, {20'd0, base});
    register_write(REG_ING_LINES, 32'(lines));
  endtask

  task automatic queue_ingress_line(input int beats, input bit last, input longint not_before = 0);
    for (int beat = 0; beat < beats; beat++)
      ingress_send_queue.push_back('{{$urandom, $urandom, $urandom, $urandom}, last && beat == beats - 1,
                                     not_before});
  endtask

  // Random inputs with both resets high, then both resets at their minimum length
  task automatic start_up(input int unreset_cycles);
    agent_enable = 1'b0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;
    repeat (unreset_cycles) begin
      @(negedge clk);
      {lane_wr_valid, lane_wr_buf, lane_wr_base, lane_wr_stride, lane_wr_stage, lane_wr_rev} = 23'($urandom);
      {lane_rd_valid, lane_rd_buf, lane_rd_base, lane_rd_stride, lane_rd_stage, lane_rd_rev} = 23'($urandom);
      lane_wr_data   = random_wide();
      lane_rsp_ready = 1'($urandom);
      lane_release   = 2'($urandom);
      {ing_valid, ing_last, egr_credit} = 3'($urandom);
      ing_data       = {$urandom, $urandom, $urandom, $urandom};
      {bist_active, bist_valid, bist_write, bist_compare, bist_addr} = 12'($urandom);
      bist_data      = $urandom;
      {ring_in_valid, ring_in_write, ring_in_hop, ring_in_addr, ring_in_data, ring_in_status} =
        {1'($urandom), $urandom, 15'($urandom)};
    end
    @(negedge clk);
    lane_wr_valid  = 1'b0;
    lane_rd_valid  = 1'b0;
    lane_rsp_ready = 1'b1;
    lane_release   = 2'b00;
    ing_valid      = 1'b0;
    egr_credit     = 1'b0;
    bist_active    = 1'b0;
    bist_valid     = 1'b0;
    ring_in_valid  = 1'b0;
    write_from_queue = 1'b0;
    read_from_queue  = 1'b0;
    fork
      core_reset(core_reset_cycles);
      ring_reset(RING_RESET_CYCLES);
    join
    agent_enable = 1'b1;
    wait_until_running();
    register_check(REG_ID);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle_inputs();
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_until_running();
    while (core_phase != PHASE_RUNNING || ring_phase != PHASE_RUNNING)
      @(negedge clk);
    while (!core_settled(edge_count))
      @(negedge clk);
  endtask

  task automatic check_counters_quiet();
    register_check(REG_REJECTED);
    register_check(REG_COLLIDED);
    register_check(REG_ING_COUNT);
    register_check(REG_EGR_COUNT);
    register_check(REG_STATUS);
  endtask

  function automatic void finish_run();
    if (response_fifo.size() > 0)
      fail($sformatf("%0d responses never returned", response_fifo.size()));
    if (egress_expected.size() > 0)
      fail($sformatf("%0d egress beats never sent", egress_expected.size()));
    if (ring_received.size() > 0)
      fail("ring frames left unanswered");
    $display("run %s seed %0d: %0d clk and %0d ring_clk edges in %0t, %0d errors", test_name, seed,
             edge_count, ring_edge_count, $time, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // ==========================================================================
  // MBIST sequence of the cluster controller
  // ==========================================================================

  task automatic bist_command(input bit write, input int address, input logic [31:0] data, input bit compare);
    bist_valid   = 1'b1;
    bist_write   = write;
    bist_addr    = 8'(address);
    bist_data    = data;
    bist_compare = compare;
    @(negedge clk);
  endtask

  task automatic bist_operation(input bit write, input int address, input logic [31:0] data);
    bist_command(write, address, data, !write);
  endtask

  task automatic march_element(input bit down, input int reads, input logic [31:0] read_data,
                               input int writes, input logic [31:0] write_data);
    int address;
    for (int step = 0; step < 256; step++) begin
      address = down ? 255 - step : step;
      if (reads > 0)
        bist_operation(1'b0, address, read_data);
      if (writes > 0)
        bist_operation(1'b1, address, write_data);
    end
  endtask

  task automatic run_mbist();
    logic [31:0] backgrounds [2];
    logic [31:0] zero;
    logic [31:0] one;
    longint      beats_before;
    longint      credits_before;
    backgrounds[0] = 32'h0000_0000;
    backgrounds[1] = 32'h5555_5555;
    @(negedge clk);
    bist_active = 1'b1;
    bist_status = 1'b1;
    bist_valid  = 1'b0;
    foreach (egress_expected[beat])
      egress_expected[beat].relaxed = 1'b1;
    wait_edges(16);
    foreach (backgrounds[index]) begin
      if (index == 1) begin
        beats_before   = egress_beats_seen;
        credits_before = ingress_credits_returned;
      end
      zero = backgrounds[index];
      one  = ~backgrounds[index];
      march_element(1'b0, 0, zero, 1, zero);
      march_element(1'b0, 1, zero, 1, one);
      march_element(1'b0, 1, one,  1, zero);
      march_element(1'b1, 1, zero, 1, one);
      march_element(1'b1, 1, one,  1, zero);
      march_element(1'b0, 1, zero, 0, zero);
    end
    if (egress_beats_seen != beats_before || ingress_credits_returned != credits_before)
      fail("stream engine active while MBIST runs");
    bist_valid   = 1'b0;
    bist_compare = 1'b0;
    wait_edges(16);
    bist_active = 1'b0;
    bist_status = 1'b0;
    bist_background = backgrounds[1];
    for (int buffer = 0; buffer < 2; buffer++)
      for (int address = 0; address < SAMPLES; address++)
        store_sample(1'(buffer), 12'(address), backgrounds[1]);
  endtask

  // ==========================================================================
  // Test: FFT workload
  // ==========================================================================

  logic [31:0] reference [2][SAMPLES];

  task automatic test_workload();
    logic [511:0] data;
    pattern_t     pattern;
    logic [11:0]  address;
    int           probe_found;
    longint       probe_edge;
    pattern_t     probe_pattern;
    logic [511:0] probe_data [7];
    longint       write_edge [7];
    longint       read_edge [7];
    logic [511:0] read_data [7];
    logic         read_err [7];
    transfer_t    transfer;

    watchdog_edges = 20000;
    input_noise    = 1'b0;
    start_up(8);

    // Input symbol in buffer A
    for (int line = 0; line < 256; line++) begin
      data = random_wide();
      for (int lane = 0; lane < LANES; lane++)
        reference[0][16 * line + lane] = data[32 * lane +: 32];
      push_write(natural_line(1'b0, 12'(16 * line)), data, 0, 32'h3FFF_FFFF);
    end
    wait_lane_idle();

    // Six radix-4 passes, each started one edge after the last write of the previous
    workload_active      = 1'b1;
    workload_pass        = 0;
    workload_writes_done = 0;
    measure_enable       = 1'b1;
    push_workload_pass(0, upcoming(2));
    while (workload_active && edge_count < 10000)
      @(negedge clk);
    wait_lane_idle();
    measure_enable = 1'b0;
    if (workload_active)
      fail("FFT workload did not complete");

    // Reference transform
    for (int pass = 0; pass < 6; pass++) begin
      for (int index = 0; index < 256; index++) begin
        pattern = workload_pattern(pass, index);
        for (int lane = 0; lane < LANES; lane++)
          data[32 * lane +: 32] = reference[pass % 2][lane_address(pattern, lane)];
        data = butterfly(data);
        for (int lane = 0; lane < LANES; lane++)
          reference[1 - pass % 2][lane_address(pattern, lane)] = data[32 * lane +: 32];
      end
    end
    for (int sample = 0; sample < SAMPLES; sample++) begin
      if (!memory_known[0][sample] || memory_value[0][sample] !== reference[0][sample]) begin
        fail($sformatf("FFT result sample %0d differs from the reference transform", sample));
        break;
      end
    end
    read_buffer(1'b0);
    wait_lane_idle();

    // Write-to-read probe at distances 0 to 6
    keep_transfers = 1'b1;
    transfer_log.delete();
    for (int distance = 0; distance < 7; distance++) begin
      probe_pattern      = random_supported(1'b1);
      probe_pattern.base = probe_pattern.base & ~lane_bits(probe_pattern.stride, probe_pattern.stage);
      probe_data[distance] = random_wide();
      probe_edge = upcoming(4);
      push_write(probe_pattern, probe_data[distance], probe_edge, 32'h2000 + distance);
      push_read(probe_pattern, probe_edge + distance, 32'h2000 + distance);
      wait_lane_idle();
      write_edge[distance] = -1;
      read_edge[distance]  = -1;
      while (transfer_log.size() > 0) begin
        transfer = transfer_log.pop_front();
        if (transfer.tag == ((32'h2000 + distance) | 32'h4000_0000)) begin
          write_edge[distance] = transfer.accept_edge;
        end else if (transfer.tag == 32'h2000 + distance) begin
          read_edge[distance] = transfer.accept_edge;
          read_data[distance] = transfer.data;
          read_err[distance]  = transfer.err;
        end
      end
    end
    keep_transfers = 1'b0;
    probe_found    = -1;
    for (int distance = 0; distance < 7; distance++) begin
      if (write_edge[distance] < 0 || read_edge[distance] < 0) begin
        fail($sformatf("write-to-read probe %0d incomplete", distance));
        continue;
      end
      if (!read_err[distance] && read_data[distance] === probe_data[distance] &&
          (probe_found < 0 || read_edge[distance] - write_edge[distance] < probe_found))
        probe_found = int'(read_edge[distance] - write_edge[distance]);
    end

    check_counters_quiet();

    $display("FIGURE fft_cycles %0d", workload_last_write - workload_first_read + 1);
    $display("FIGURE lane_stall_cycles %0d", stall_cycles);
    $display("FIGURE read_latency %0d", worst_read_latency);
    $display("FIGURE write_to_read %0d", probe_found);
    if (workload_last_write - workload_first_read + 1 > 1614)
      fail("FFT cycles over 1614");
    if (stall_cycles != 0)
      fail("lane stalls during the FFT");
    if (worst_read_latency != READ_LATENCY || least_read_latency != READ_LATENCY)
      fail($sformatf("read latency %0d to %0d, expected %0d", least_read_latency, worst_read_latency, READ_LATENCY));
    if (probe_found != WRITE_TO_READ)
      fail($sformatf("write-to-read distance %0d, expected %0d", probe_found, WRITE_TO_READ));
  endtask

  // ==========================================================================
  // Test: access patterns
  // ==========================================================================

  task automatic test_patterns();
    logic [11:0] block;
    pattern_t    pattern;
    pattern_t    other;
    int          source;
    int          count;
    int          pairs [$];
    logic [11:0] region;

    watchdog_edges = 60000;
    start_up($urandom_range(4, 40));

    // Every supported stride and stage pair of each FFT size, both rev values
    for (int size = 7; size <= 12; size++) begin
      block  = 12'($urandom) & ~((12'd1 << size) - 12'd1);
      source = 0;
      for (int index = 0; index < (1 << size) / 16; index++)
        push_write(natural_line(1'b0, block + 12'(16 * index)), random_wide());
      pairs.delete();
      for (int stride = 0; stride <= size - 2; stride++)
        for (int stage = 0; stage <= size - 2; stage++)
          if (supported(4'(stride), 4'(stage)))
            for (int rev = 0; rev < 2; rev++)
              pairs.push_back(256 * stride + 16 * stage + rev);
      // Read one pass while the same pattern writes the other buffer
      foreach (pairs[entry]) begin
        pattern.stride = 4'(pairs[entry] / 256);
        pattern.stage  = 4'((pairs[entry] / 16) % 16);
        pattern.rev    = 1'(pairs[entry] % 2);
        other          = pattern;
        other.buffer   = 1'(1 - source);
        pattern.buffer = 1'(source);
        count = (1 << size) / 16;
        for (int index = 0; index < count; index++) begin
          pattern.base = pass_base(index, pattern.stride, pattern.stage, size, block);
          other.base   = pattern.base;
          push_read(pattern);
          push_write(other, random_wide());
        end
        source = 1 - source;
      end
      wait_lane_idle();
      note($sformatf("size %0d: %0d patterns", size, pairs.size()));
    end

    // Random supported patterns and bases, both channels on one buffer
    region = 12'($urandom) & 12'hF00;
    for (int line = 0; line < 16; line++)
      push_write(natural_line(1'b1, region + 12'(16 * line)), random_wide());
    gap_percent = 20;
    for (int request = 0; request < 1500; request++) begin
      pattern      = random_supported(1'b1, 6);
      pattern.base = region | (pattern.base & 12'h0FF);
      push_write(pattern, random_wide());
      pattern      = random_supported(1'b1, 6);
      pattern.base = region | (pattern.base & 12'h0FF);
      push_read(pattern);
    end
    wait_lane_idle();
    gap_percent = 0;
    for (int request = 0; request < 1000; request++) begin
      pattern = random_supported(1'($urandom));
      push_write(pattern, random_wide());
      push_read(random_supported(1'($urandom)));
    end
    wait_lane_idle();
    check_counters_quiet();

    // Unsupported patterns
    for (int request = 0; request < 300; request++) begin
      if ($urandom_range(0, 1))
        push_write(random_unsupported(1'($urandom)), random_wide());
      else
        push_write(random_supported(1'($urandom)), random_wide());
      if ($urandom_range(0, 1))
        push_read(random_unsupported(1'($urandom)));
      else
        push_read(random_supported(1'($urandom)));
    end
    wait_lane_idle();
    check_counters_quiet();

    // Same-edge pairs on one buffer and on different buffers
    for (int request = 0; request < 300; request++) begin
      pattern = random_supported(1'($urandom));
      other   = $urandom_range(0, 3) == 0 ? random_unsupported(pattern.buffer) : random_supported(pattern.buffer);
      if ($urandom_range(0, 1))
        other.buffer = ~other.buffer;
      push_read(pattern, upcoming(3) + 2 * request);
      push_write(other, random_wide(), upcoming(3) + 2 * request);
    end
    wait_lane_idle();
    check_counters_quiet();
    register_write(REG_REJECTED, 32'($urandom));
    register_write(REG_COLLIDED, 32'($urandom));
    check_counters_quiet();

    // Read back both buffers
    read_buffer(1'b0);
    read_buffer(1'b1);
    wait_lane_idle();
  endtask

  // ==========================================================================
  // Test: response back-pressure
  // ==========================================================================

  task automatic random_traffic(input int requests, input int unsupported_percent);
    pattern_t pattern;
    for (int request = 0; request < requests; request++) begin
      pattern = $urandom_range(0, 99) < unsupported_percent ? random_unsupported(1'($urandom))
                                                             : random_supported(1'($urandom));
      push_write(pattern, random_wide());
      pattern = $urandom_range(0, 99) < unsupported_percent ? random_unsupported(1'($urandom))
                                                             : random_supported(1'($urandom));
      push_read(pattern);
    end
  endtask

  task automatic test_backpressure();
    longint stalls_before;
    watchdog_edges = 40000;
    start_up($urandom_range(4, 40));
    fill_buffer(1'b0);
    fill_buffer(1'b1);
    wait_lane_idle();

    // Random ready
    ready_mode    = READY_RANDOM;
    ready_percent = 50;
    gap_percent   = 10;
    random_traffic(2000, 10);
    wait_lane_idle();

    // Receiver that waits for valid
    ready_mode  = READY_WAIT;
    gap_percent = 0;
    for (int request = 0; request < 600; request++)
      push_read(random_supported(1'($urandom)));
    random_traffic(300, 5);
    wait_lane_idle();

    // Long stops fill all credits
    ready_mode    = READY_RANDOM;
    ready_percent = 8;
    random_traffic(300, 5);
    wait_lane_idle();

    // Ready held high: one read each edge, never stalled
    ready_mode     = READY_HIGH;
    stall_cycles   = 0;
    measure_enable = 1'b1;
    for (int request = 0; request < 600; request++)
      push_read(random_supported(1'($urandom)), upcoming(3));
    random_traffic(200, 0);
    wait_lane_idle();
    measure_enable = 1'b0;
    if (stall_cycles != 0)
      fail($sformatf("%0d stall cycles with lane_rsp_ready held high", stall_cycles));
    if (worst_read_latency != READ_LATENCY)
      fail($sformatf("read latency %0d with lane_rsp_ready held high", worst_read_latency));
    check_counters_quiet();
    read_buffer(1'b0);
    read_buffer(1'b1);
    wait_lane_idle();
  endtask

  // ==========================================================================
  // Test: stream engines and buffer ownership
  // ==========================================================================

  task automatic lane_traffic_on(input logic buffer, input int requests);
    for (int request = 0; request < requests; request++) begin
      push_write(random_supported(buffer), random_wide());
      push_read(random_supported(buffer));
    end
  endtask

  task automatic mixed_traffic(input logic core_buffer, input logic stream_buffer, input int requests);
    for (int request = 0; request < requests; request++) begin
      push_write(random_supported(request % 3 == 0 ? stream_buffer : core_buffer), random_wide());
      push_read(random_supported(core_buffer));
    end
  endtask

  task automatic run_egress(input logic buffer, input logic [11:0] base, input int lines, input logic [7:0] order);
    longint release_edge;
    configure_egress(buffer, base, lines, order);
    register_write(REG_CONTROL, 32'h2);
    release_edge = upcoming(3);
    release_buffers(buffer ? 2'b10 : 2'b01, release_edge);
    wait_edges(4);
    wait_egress_done();
    wait_owned(buffer);
  endtask

  task automatic run_long_egress(input logic buffer, input logic [11:0] base, input int lines,
                                 input logic [7:0] order);
    longint beats_before;
    beats_before = egress_beats_seen;
    run_egress(buffer, base, lines, order);
    wait_edges(40);
    if (egress_beats_seen - beats_before != 4 * BUFFER_LINES)
      fail($sformatf("%0d egress beats for EGR_LINES %0d", egress_beats_seen - beats_before, lines));
    register_check(REG_EGR_LINES);
  endtask

  task automatic test_streams();
    longint release_edge;
    longint window_start;
    longint credits_before;
    longint beats_before;
    logic [31:0] value;
    pattern_t pattern;
    int       order;
    int       beats;
    int       past_sizes[3] = '{7, 8, 11};
    int       past_lines[3] = '{256, 40, 160};

    watchdog_edges = 90000;
    start_up($urandom_range(4, 40));
    fill_buffer(1'b0);
    fill_buffer(1'b1);
    wait_lane_idle();

    // Release with no engine armed: requests at e and e+1 rejected, e+2 executed
    release_edge = upcoming(6);
    release_buffers(2'b10, release_edge);
    for (int offset = -1; offset <= 2; offset++) begin
      push_write(random_supported(1'b1), random_wide(), release_edge + offset);
      push_read(random_supported(1'b0), release_edge + offset);
    end
    wait_lane_idle();
    release_edge = upcoming(6);
    release_buffers(2'b01, release_edge);
    for (int offset = -1; offset <= 2; offset++) begin
      push_write(random_supported(1'b1), random_wide(), release_edge + offset);
      push_read(random_supported(1'b0), release_edge + offset);
    end
    wait_lane_idle();
    check_counters_quiet();

    // Natural egress with lane traffic on both buffers; writes to the
    // egress buffer are rejected until it returns and executed after
    gap_percent = 40;
    mixed_traffic(1'b0, 1'b1, 400);
    run_egress(1'b1, 12'($urandom), 16, 8'h00);
    wait_lane_idle();

    // Reversed orders at every size, credits returned at random
    egress_credit_mode = CREDIT_RANDOM;
    gap_percent        = 60;
    for (int size = 7; size <= 12; size++) begin
      for (order = 1; order <= 2; order++) begin
        lane_traffic_on(1'b0, 40);
        run_egress(1'b1, 12'($urandom), (1 << size) / 16, {4'(size), 4'(order)});
        fill_buffer(1'b1);
        wait_lane_idle();
      end
    end

    // Reversed orders past N/16 lines read the following blocks in turn
    foreach (past_sizes[run]) begin
      for (order = 1; order <= 2; order++) begin
        lane_traffic_on(1'b0, 40);
        run_egress(1'b1, 12'($urandom_range(1, 4095)), past_lines[run], {4'(past_sizes[run]), 4'(order)});
        fill_buffer(1'b1);
        wait_lane_idle();
      end
    end
    egress_credit_mode = CREDIT_PROMPT;
    gap_percent        = 0;

    // Out-of-range codes fall back to natural order
    run_egress(1'b0, 12'($urandom), 8, 8'hC3);
    run_egress(1'b0, 12'($urandom), 8, 8'h51);
    run_egress(1'b0, 12'($urandom), 8, 8'hD2);
    check_counters_quiet();

    // Credit stall: four beats, armed status, ignored second release, late configuration
    egress_credit_mode = CREDIT_HOLD;
    configure_egress(1'b1, 12'h300, 8, 8'h00);
    register_write(REG_CONTROL, 32'h2);
    beats_before = egress_beats_seen;
    release_buffers(2'b10, upcoming(3));
    wait_edges(100);
    if (egress_beats_seen - beats_before != EGRESS_CREDITS)
      fail($sformatf("%0d egress beats without credit return", egress_beats_seen - beats_before));
    register_check(REG_STATUS);
    register_write(REG_EGR_BASE, 32'h0A0);
    register_write(REG_EGR_LINES, 32'd4);
    release_buffers(2'b10, upcoming(3));
    wait_edges(20);
    egress_credit_mode = CREDIT_PROMPT;
    wait_egress_done();
    wait_owned(1);
    if (egress_beats_seen - beats_before != 32)
      fail($sformatf("%0d egress beats for 8 lines", egress_beats_seen - beats_before));
    beats_before = egress_beats_seen;
    release_buffers(2'b10, upcoming(3));
    wait_edges(4);
    wait_egress_done();
    wait_owned(1);
    if (egress_beats_seen - beats_before != 16)
      fail("configuration written during a transfer not taken at the next release");

    // Egress waits while every edge carries a lane read
    configure_egress(1'b1, 12'($urandom), 16, 8'h00);
    for (int request = 0; request < 160; request++)
      push_read(random_supported(1'b0), upcoming(3));
    beats_before = egress_beats_seen;
    window_start = upcoming(10);
    release_buffers(2'b10, window_start);
    wait_edges(120);
    if (egress_beats_seen != beats_before)
      fail("egress read a line at an edge with a lane read");
    wait_lane_idle();
    wait_egress_done();
    wait_owned(1);

    // Ingress lines, some ended early by ing_last
    register_write(REG_CONTROL, 32'h1);
    configure_ingress(1'b0, 12'h40F, 8);
    release_edge = upcoming(3);
    release_buffers(2'b01, release_edge);
    queue_ingress_line(4, 1'b0, release_edge + 1);
    queue_ingress_line(2, 1'b1, release_edge + 1);
    queue_ingress_line(4, 1'b1, release_edge + 1);
    queue_ingress_line(1, 1'b1, release_edge + 1);
    queue_ingress_line(3, 1'b1, release_edge + 1);
    queue_ingress_line(4, 1'b0, release_edge + 1);
    queue_ingress_line(4, 1'b0, release_edge + 1);
    queue_ingress_line(4, 1'b0, release_edge + 1);
    gap_percent         = 30;
    ingress_gap_percent = 30;
    for (int request = 0; request < 300; request++) begin
      push_write(natural_line(1'b0, 12'h400 + 12'(16 * (request % 8))), random_wide());
      push_write(random_supported(1'b1), random_wide());
      push_read(random_supported(1'b1));
    end
    wait_until_edge(release_edge);
    wait_owned(0);
    wait_lane_idle();
    gap_percent         = 0;
    ingress_gap_percent = 0;
    wait_edges(10);
    if (ingress_credits_returned != ingress_beats_in_lines)
      fail($sformatf("%0d ingress credits for %0d beats", ingress_credits_returned, ingress_beats_in_lines));
    check_counters_quiet();
    read_buffer(1'b0);
    wait_lane_idle();

    // A whole buffer of ingress lines, random early ends
    configure_ingress(1'b0, 12'h000, 256);
    release_edge = upcoming(3);
    release_buffers(2'b01, release_edge);
    for (int line = 0; line < 256; line++) begin
      beats = $urandom_range(1, 4);
      queue_ingress_line(beats, beats < 4 || $urandom_range(0, 3) == 0, release_edge + 1);
    end
    ingress_gap_percent = 20;
    wait_until_edge(release_edge);
    wait_owned(0);
    ingress_gap_percent = 0;
    wait_edges(10);
    read_buffer(1'b0);
    wait_lane_idle();
    check_counters_quiet();

    // Ingress waits while every edge carries a lane write
    configure_ingress(1'b0, 12'($urandom) & 12'hF00, 3);
    for (int request = 0; request < 160; request++)
      push_write(random_supported(1'b1), random_wide(), upcoming(3));
    credits_before = ingress_credits_returned;
    release_edge   = upcoming(10);
    release_buffers(2'b01, release_edge);
    queue_ingress_line(4, 1'b0, release_edge + 1);
    queue_ingress_line(4, 1'b0, release_edge + 1);
    queue_ingress_line(4, 1'b0, release_edge + 1);
    wait_edges(120);
    if (ingress_credits_returned != credits_before)
      fail("ingress wrote a line at an edge with a lane write");
    wait_lane_idle();
    wait_owned(0);
    wait_edges(10);
    read_buffer(1'b0);
    wait_lane_idle();
    check_counters_quiet();

    // Both engines on one buffer: egress reads the old contents first
    egress_credit_mode = CREDIT_RANDOM;
    configure_egress(1'b1, 12'h000, 16, 8'h00);
    configure_ingress(1'b1, 12'h080, 8);
    register_write(REG_CONTROL, 32'h3);
    release_edge = upcoming(3);
    release_buffers(2'b10, release_edge);
    for (int line = 0; line < 8; line++)
      queue_ingress_line(4, 1'b0, release_edge + 1);
    wait_until_edge(release_edge);
    wait_egress_done();
    wait_owned(1);
    egress_credit_mode = CREDIT_PROMPT;
    wait_edges(10);
    read_buffer(1'b1);
    wait_lane_idle();
    check_counters_quiet();

    // Zero line counts disarm the engines
    register_write(REG_ING_LINES, 32'd0);
    register_write(REG_EGR_LINES, 32'd0);
    release_edge = upcoming(6);
    release_buffers(2'b11, release_edge);
    for (int offset = 0; offset <= 2; offset++) begin
      push_write(random_supported(1'b0), random_wide(), release_edge + offset);
      push_read(random_supported(1'b1), release_edge + offset);
    end
    wait_lane_idle();
    check_counters_quiet();
    if (ingress_credits_returned != ingress_beats_in_lines)
      fail("ingress credits missing after the zero line counts");

    // Egress counts past 256 send the buffer once
    fill_buffer(1'b0);
    fill_buffer(1'b1);
    wait_lane_idle();
    run_long_egress(1'b0, 12'h000, 257, 8'hC0);
    check_counters_quiet();

    // Ingress of 511 lines fills the buffer once. The line sent after it
    // waits in the tile, without a credit, for the next command.
    register_write(REG_CONTROL, 32'h1);
    configure_ingress(1'b1, 12'h000, 511);
    release_edge = upcoming(3);
    release_buffers(2'b10, release_edge);
    for (int line = 0; line <= BUFFER_LINES; line++)
      queue_ingress_line(4, 1'b0, release_edge + 1);
    wait_until_edge(release_edge);
    wait_owned(1, 8000);
    if (!core_owns[1])
      return;
    wait_edges(40);
    if (ingress_send_queue.size() != 0)
      fail($sformatf("%0d ingress beats not taken after the buffer came back", ingress_send_queue.size()));
    if (ingress_beats_in_lines - ingress_credits_returned != 4)
      fail($sformatf("%0d ingress beats without a credit, 4 expected",
                     ingress_beats_in_lines - ingress_credits_returned));
    read_buffer(1'b1);
    wait_lane_idle();
    register_check(REG_ING_LINES);
    check_counters_quiet();

    // The held line is the next command's first
    configure_ingress(1'b1, 12'h800, 1);
    release_edge = upcoming(3);
    release_buffers(2'b10, release_edge);
    wait_until_edge(release_edge);
    wait_owned(1);
    wait_edges(10);
    read_buffer(1'b1);
    wait_lane_idle();
    check_counters_quiet();
    if (ingress_credits_returned != ingress_beats_in_lines)
      fail("ingress credits missing at the end");

    // The ingress lines read back by the egress engine, bit-reversed
    run_long_egress(1'b1, 12'($urandom), 384, 8'hC2);
    check_counters_quiet();
  endtask

  // ==========================================================================
  // Test: register ring
  // ==========================================================================

  task automatic test_ring();
    logic [7:0]      address;
    logic [31:0]     value;
    frame_t          frame;
    frame_t          frames[$];
    bit              gaps[$];
    longint          edges[$];
    received_frame_t received;
    bit              got;
    int              answers;
    int              passed;
    longint          sample_edge;
    frame_t          expected;
    logic [7:0]      listed [15];

    watchdog_edges = 60000;
    start_up($urandom_range(4, 40));
    listed = '{REG_ID, REG_CONTROL, REG_ING_BUFFER, REG_ING_BASE, REG_ING_LINES, REG_EGR_BUFFER,
               REG_EGR_BASE, REG_EGR_LINES, REG_EGR_ORDER, REG_STATUS, REG_REJECTED, REG_COLLIDED,
               REG_ING_COUNT, REG_EGR_COUNT, REG_BIST_FAIL};

    // Reset values
    foreach (listed[index])
      register_check(listed[index]);

    // Read and write of every listed register, reserved bits included
    for (int round = 0; round < 3; round++) begin
      foreach (listed[index]) begin
        value = $urandom;
        if (listed[index] == REG_ING_LINES || listed[index] == REG_EGR_LINES)
          value = (value & 32'hFFFF_FE00) | 32'($urandom_range(0, 256));
        if (listed[index] == REG_CONTROL)
          value = value & ~32'h3;
        register_write(listed[index], value);
        register_check(listed[index]);
      end
    end
    register_write(REG_EGR_ORDER, 32'h0000_0093);
    register_check(REG_EGR_ORDER);

    // Unlisted addresses
    for (int probe = 0; probe < 24; probe++) begin
      do address = 8'($urandom); while (is_listed(address));
      register_check(address);
      register_write(address, $urandom);
    end

    // Requests for later stations pass with hop decreased
    for (int hop = 1; hop < 16; hop++) begin
      frame = '{1'($urandom), 4'(hop), 8'($urandom), $urandom, STATUS_REQUEST};
      expected     = frame;
      expected.hop = 4'(hop - 1);
      ring_drive(frame, sample_edge);
      ring_wait_frame(10, ring_reset_generation, received, got);
      if (!got || received.edge_number != sample_edge + 1 || received.frame != expected)
        fail($sformatf("request with hop %0d passed as %p at ring edge %0d, sent at %0d", hop,
                       received.frame, received.edge_number, sample_edge));
    end

    // Answers pass unchanged, back to back
    frames.delete();
    gaps.delete();
    for (int index = 0; index < 8; index++) begin
      frames.push_back('{1'($urandom), 4'($urandom), 8'($urandom), $urandom,
                        index % 2 ? STATUS_ERROR : STATUS_OK});
      gaps.push_back(1'b0);
    end
    ring_drive_sequence(frames, gaps, edges);
    wait_ring_edges(4);
    if (ring_received.size() != frames.size())
      fail($sformatf("%0d of %0d answer frames passed", ring_received.size(), frames.size()));
    foreach (frames[index]) begin
      if (ring_received.size() == 0)
        break;
      received = ring_received.pop_front();
      if (received.frame != frames[index] || received.edge_number != edges[index] + 1)
        fail($sformatf("answer frame %0d changed in passing", index));
    end
    ring_received.delete();

    // A second request while the station is busy is returned as an error
    frames.delete();
    gaps.delete();
    frames.push_back('{1'b0, 4'd0, REG_ID, 32'h0, STATUS_REQUEST});
    frames.push_back('{1'b0, 4'd0, REG_CONTROL, 32'h0, STATUS_REQUEST});
    gaps.push_back(1'b0);
    gaps.push_back(1'b0);
    ring_drive_sequence(frames, gaps, edges);
    answers = 0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      while (ring_received.size() > 0) begin
        received = ring_received.pop_front();
        answers++;
        if (received.frame.address == REG_CONTROL) begin
          if (received.frame.status != STATUS_ERROR || received.edge_number != edges[1] + 1)
            fail("request to a busy station not returned with an error at once");
        end else if (received.frame.address == REG_ID) begin
          if (received.frame.status != STATUS_OK || received.frame.data != ID_VALUE)
            fail("first request corrupted by a second one");
        end else begin
          fail("unexpected frame");
        end
      end
      @(negedge ring_clk);
    end
    if (answers != 2)
      fail($sformatf("%0d answers for two requests", answers));

    // Passing frames while an access is in the crossing
    for (int spacing = 1; spacing <= 3; spacing++) begin
      frames.delete();
      gaps.delete();
      frames.push_back('{1'b0, 4'd0, REG_ID, 32'h0, STATUS_REQUEST});
      gaps.push_back(1'b0);
      for (int index = 0; index < 24; index++) begin
        frames.push_back('{1'($urandom), 4'($urandom_range(1, 15)), 8'($urandom), $urandom, STATUS_REQUEST});
        gaps.push_back(index % spacing != 0);
      end
      ring_drive_sequence(frames, gaps, edges);
      answers = 0;
      passed  = 0;
      for (int cycle = 0; cycle < 60; cycle++) begin
        while (ring_received.size() > 0) begin
          received = ring_received.pop_front();
          if (received.frame.status == STATUS_OK && received.frame.hop == 0 && received.frame.address == REG_ID &&
              received.frame.data == ID_VALUE && !received.frame.write) begin
            answers++;
          end else begin
            got = 1'b0;
            for (int index = 1; index < frames.size(); index++) begin
              expected     = frames[index];
              expected.hop = frames[index].hop - 4'd1;
              if (!gaps[index] && edges[index] + 1 == received.edge_number && received.frame == expected)
                got = 1'b1;
            end
            if (got)
              passed++;
            else
              fail($sformatf("frame %p at ring edge %0d not expected", received.frame, received.edge_number));
          end
        end
        @(negedge ring_clk);
      end
      frames.delete();
      if (answers != 1)
        fail($sformatf("%0d answers to one request among passing frames", answers));
      gaps.delete();
    end

    // Counters clear on write
    register_write(REG_REJECTED, 32'h0000_1234);
    register_write(REG_COLLIDED, 32'hFFFF_FFFF);
    check_counters_quiet();
    foreach (listed[index])
      register_check(listed[index]);
  endtask

  // ==========================================================================
  // Test: resets
  // ==========================================================================

  task automatic mid_traffic_setup();
    fill_buffer(1'b0);
    fill_buffer(1'b1);
    wait_lane_idle();
    register_write(REG_ING_BASE, 32'h230);
    register_write(REG_EGR_ORDER, 32'h0000_00A2);
    egress_credit_mode = CREDIT_HOLD;
    configure_egress(1'b1, 12'h000, 64, 8'h00);
    register_write(REG_CONTROL, 32'h2);
    release_buffers(2'b10, upcoming(3));
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    gap_percent   = 20;
    random_traffic(400, 10);
    wait_edges($urandom_range(30, 120));
  endtask

  function automatic void stop_lane_traffic();
    write_queue.delete();
    read_queue.delete();
    lane_wr_valid    = 1'b0;
    lane_rd_valid    = 1'b0;
    write_from_queue = 1'b0;
    read_from_queue  = 1'b0;
    ready_mode       = READY_HIGH;
    gap_percent      = 0;
  endfunction

  // rst_n at its minimum length. Lane requests are held from before the
  // release, two ingress beats and an egress credit go in the first cycle
  // after it, and credits offered before the logic runs must be ignored.
  task automatic core_reset_offer();
    longint release_edge;
    longint first_edge;
    @(negedge clk);
    rst_n        = 1'b0;
    release_edge = edge_count + 1 + core_reset_cycles;
    first_edge   = release_edge + RELEASE_DEPTH + 1;
    repeat (6) @(negedge clk);
    stop_lane_traffic();
    egress_credit_schedule.delete();
    push_write(random_supported(1'b0), random_wide());
    push_read(random_supported(1'b1));
    ingress_send_queue.push_back('{{$urandom, $urandom, $urandom, $urandom}, 1'b0, first_edge});
    ingress_send_queue.push_back('{{$urandom, $urandom, $urandom, $urandom}, 1'b1, first_edge + 1});
    egress_credit_schedule[release_edge - 10] = 1'b1;
    egress_credit_schedule[release_edge]      = 1'b1;
    egress_credit_schedule[release_edge + 1]  = 1'b1;
    egress_credit_schedule[first_edge]        = 1'b1;
    repeat (core_reset_cycles - 6) @(negedge clk);
    rst_n = 1'b1;
    if (edge_count + 1 != release_edge)
      fail("core reset release edge miscounted");
  endtask

  // ring_rst_n at its minimum length, with frames before, at and after the
  // release: only the frame offered once the ring logic runs is answered.
  task automatic ring_reset_offer(input bit core_also_reset);
    frame_t          frames[$];
    bit              gaps[$];
    longint          edges[$];
    received_frame_t received;
    longint          release_edge;
    int              answers;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_idle_inputs();
    repeat (RING_RESET_CYCLES - 2) @(negedge ring_clk);
    release_edge = ring_edge_count + 3;
    frames = '{'{1'b0, 4'd1, REG_ID, 32'h0, STATUS_REQUEST},
               '{1'b0, 4'd0, REG_ID, 32'h0, STATUS_REQUEST},
               '{1'b0, 4'd0, REG_ID, 32'h0, STATUS_REQUEST},
               '{1'b0, 4'd0, REG_ID, 32'h0, STATUS_REQUEST},
               '{1'b0, 4'd0, REG_EGR_ORDER, 32'h0, STATUS_REQUEST}};
    gaps   = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    fork
      ring_drive_sequence(frames, gaps, edges);
      begin
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    if (ring_release_edge != release_edge || edges[0] != release_edge - 1 ||
        edges[4] != release_edge + RELEASE_DEPTH + 1)
      fail($sformatf("ring first-cycle frames misplaced: release %0d, frames %0d and %0d",
                     ring_release_edge, edges[0], edges[4]));
    answers = 0;
    for (int cycle = 0; cycle < 80; cycle++) begin
      while (ring_received.size() > 0) begin
        received = ring_received.pop_front();
        answers++;
        if (received.frame.address != REG_EGR_ORDER || received.frame.hop != 0 ||
            !(received.frame.status == STATUS_OK &&
              (received.frame.data == config_value[REG_EGR_ORDER] ||
               (core_also_reset && received.frame.data == 32'hC0)) ||
              (core_also_reset && received.frame.status == STATUS_ERROR)))
          fail($sformatf("frame %p after the ring reset", received.frame));
      end
      @(negedge ring_clk);
    end
    if (answers != 1)
      fail($sformatf("%0d answers after the ring reset, expected 1", answers));
  endtask

  task automatic check_refused_during_reset();
    frame_t          frame;
    frame_t          expected;
    longint          sample_edge;
    received_frame_t received;
    bit              got;
    frame = '{1'b0, 4'd3, 8'($urandom), $urandom, STATUS_REQUEST};
    expected     = frame;
    expected.hop = 4'd2;
    ring_drive(frame, sample_edge);
    ring_wait_frame(10, ring_reset_generation, received, got);
    if (!got || received.frame != expected || received.edge_number != sample_edge + 1)
      fail("passing frame held up by the core reset");
    frame = '{1'b1, 4'd0, REG_ING_BASE, 32'h5A0, STATUS_REQUEST};
    ring_drive(frame, sample_edge);
    ring_wait_frame(10, ring_reset_generation, received, got);
    if (!got || received.frame.status != STATUS_ERROR || received.edge_number != sample_edge + 1)
      fail("request for a domain in reset not answered with an error at once");
  endtask

  task automatic check_after_core_reset();
    longint beats_before;

    // Requests offered across the release
    wait_lane_idle();
    for (int register = 0; register < 256; register++)
      if (is_listed(8'(register)))
        register_check(8'(register));

    // Held beats form one line; the credit of the first cycle allows a fifth beat
    egress_credit_mode = CREDIT_HOLD;
    configure_egress(1'b1, 12'($urandom), 8, 8'h00);
    configure_ingress(1'b1, 12'h780, 1);
    register_write(REG_CONTROL, 32'h3);
    beats_before = egress_beats_seen;
    release_buffers(2'b10, upcoming(3));
    wait_edges(80);
    if (egress_beats_seen - beats_before != EGRESS_CREDITS + 1)
      fail($sformatf("%0d egress beats after one extra credit", egress_beats_seen - beats_before));
    egress_credit_mode = CREDIT_PROMPT;
    wait_egress_done();
    wait_owned(1);
    wait_edges(10);
    if (ingress_credits_returned != 2)
      fail($sformatf("%0d credits for the two beats offered after reset", ingress_credits_returned));
    check_counters_quiet();

    // SRAM contents kept
    read_buffer(1'b0);
    read_buffer(1'b1);
    wait_lane_idle();
  endtask

  // rst_n asserted at each clk cycle of a ring access, before and during the crossing
  task automatic core_reset_sweep();
    access_t     access;
    bit          write;
    logic [7:0]  address;
    logic [31:0] value;
    int          refused;
    int          completed;
    refused   = 0;
    completed = 0;
    for (int offset = -40; offset <= 60; offset += 2) begin
      write   = (offset / 2) % 2 == 0;
      address = write ? REG_EGR_BASE : REG_ID;
      value   = 32'($urandom_range(1, 4095));
      wait_edges($urandom_range(0, 5));
      fork
        begin
          if (offset >= 0) begin
            @(negedge ring_clk);
            wait_edges(offset);
          end
          core_reset(core_reset_cycles);
        end
        begin
          if (offset < 0)
            wait_edges(1 - offset);
          register_access(write, address, value, access);
        end
      join
      if (!access.answered) begin
        fail($sformatf("no answer with rst_n at offset %0d", offset));
      end else if (access.answer.frame.status == STATUS_ERROR) begin
        refused++;
      end else begin
        completed++;
        if (offset < 0)
          fail($sformatf("access sent while rst_n was low answered OK (offset %0d)", offset));
        if (!write && access.answer.frame.data != ID_VALUE)
          fail("read across a core reset returned wrong data");
      end
      wait_ring_edges(20);
      if (ring_received.size() > 0)
        fail($sformatf("second answer to one access (offset %0d)", offset));
      ring_received.delete();
      wait_until_running();
      register_check(REG_EGR_BASE);
    end
    note($sformatf("core reset sweep: %0d refused, %0d completed", refused, completed));
  endtask

  // ring_rst_n asserted at each ring cycle of a register write
  task automatic ring_reset_sweep();
    access_t     access;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int          lost;
    lost = 0;
    for (int offset = 0; offset <= 16; offset++) begin
      old_value = config_value[REG_EGR_BASE];
      new_value = old_value ^ 32'($urandom_range(1, 4095));
      fork
        begin
          wait_ring_edges(offset + 1);
          ring_reset(RING_RESET_CYCLES);
        end
        register_access(1'b1, REG_EGR_BASE, new_value, access);
      join
      if (access.answered && access.answer.frame.status == STATUS_OK)
        config_value[REG_EGR_BASE] = new_value;
      if (!access.answered)
        lost++;
      while (ring_phase != PHASE_RUNNING)
        @(negedge ring_clk);
      register_access(1'b0, REG_EGR_BASE, 32'h0, access);
      value = access.answer.frame.data;
      if (!access.answered || access.answer.frame.status != STATUS_OK ||
          (value != old_value && value != new_value) ||
          (config_value[REG_EGR_BASE] == new_value && value != new_value))
        fail($sformatf("ring reset at offset %0d: EGR_BASE %h, old %h, new %h", offset, value, old_value, new_value));
      config_value[REG_EGR_BASE] = value;
      wait_ring_edges(10);
      if (ring_received.size() > 0)
        fail("answer delivered after a ring reset");
      ring_received.delete();
    end
    note($sformatf("ring reset sweep: %0d of 17 accesses lost", lost));
  endtask

  task automatic test_reset_core();
    watchdog_edges = 60000;
    start_up($urandom_range(20, 200));
    mid_traffic_setup();
    fork
      core_reset_offer();
      begin
        // Frames during the reset: one passes, one is refused at once
        wait_edges(20);
        check_refused_during_reset();
      end
    join
    wait_until_running();
    check_after_core_reset();
    core_reset_sweep();
  endtask

  task automatic test_reset_ring();
    watchdog_edges = 60000;
    start_up($urandom_range(20, 200));
    fill_buffer(1'b0);
    fill_buffer(1'b1);
    wait_lane_idle();

    // The clk domain runs on through ring resets
    ready_mode    = READY_RANDOM;
    ready_percent = 70;
    gap_percent   = 30;
    random_traffic(3000, 10);
    register_write(REG_EGR_ORDER, 32'h0000_00B1);
    ring_reset_offer(1'b0);
    ring_reset_sweep();
    ring_reset_offer(1'b0);
    wait_lane_idle(40000);
    ready_mode  = READY_HIGH;
    gap_percent = 0;
    check_counters_quiet();
  endtask

  task automatic test_reset_both();
    watchdog_edges = 60000;
    start_up($urandom_range(20, 200));
    for (int round = 0; round < 3; round++) begin
      mid_traffic_setup();
      fork
        core_reset_offer();
        ring_reset_offer(1'b1);
      join
      wait_until_running();
      check_after_core_reset();
    end
  endtask

  // ==========================================================================
  // Test: MBIST at the tile
  // ==========================================================================

  task automatic mbist_with_traffic(input logic [31:0] expected_fail);
    logic [31:0] value;
    longint      bist_start;
    logic        buffer;
    // Lane traffic offered on every edge across the start
    ready_mode = READY_HIGH;
    buffer     = core_owns[0] ? 1'b0 : 1'b1;
    for (int request = 0; request < 400; request++) begin
      push_write(random_supported(buffer), random_wide(), upcoming(4));
      push_read(random_supported(buffer), upcoming(4));
    end
    wait_edges(30);
    bist_start = edge_count;
    fork
      run_mbist();
      begin
        // Status and flags read while the march runs
        wait_edges(200);
        if (expected_fail == 0) begin
          bist_fail_expected = 32'h0;
          register_check(REG_BIST_FAIL);
        end
        register_check(REG_STATUS);
      end
    join
    bist_fail_expected = expected_fail;
    wait_lane_idle();
    register_check(REG_BIST_FAIL);
    register_check(REG_STATUS);
  endtask

  // The MBIST port used beyond the march: a write with bist_compare set and
  // a read without it never set a flag, and a word written at row r of the
  // SRAMs is every sample of row r in both buffers.
  task automatic mbist_port_access();
    logic [31:0] words [256];
    @(negedge clk);
    bist_active = 1'b1;
    bist_status = 1'b1;
    bist_valid  = 1'b0;
    wait_edges(16);
    for (int address = 0; address < 256; address++) begin
      words[address] = $urandom;
      bist_command(1'b0, address, $urandom, 1'b0);
      bist_command(1'b1, address, words[address], 1'b1);
    end
    for (int address = 255; address >= 0; address--) begin
      bist_command(1'b0, address, ~words[address], 1'b0);
      bist_command(1'b0, address, words[address], 1'b1);
    end
    bist_valid   = 1'b0;
    bist_compare = 1'b0;
    wait_edges(16);
    bist_active = 1'b0;
    bist_status = 1'b0;
    for (int buffer = 0; buffer < 2; buffer++)
      for (int address = 0; address < SAMPLES; address++)
        store_sample(1'(buffer), 12'(address), words[address / 16]);
    bist_fail_expected = 32'h0;
    wait_edges(4);
    register_check(REG_BIST_FAIL);
    read_buffer(1'b0);
    read_buffer(1'b1);
    wait_lane_idle();
  endtask

  task automatic test_mbist();
    watchdog_edges = 30000;
    start_up($urandom_range(4, 40));
    fill_buffer(1'b0);
    fill_buffer(1'b1);
    wait_lane_idle();
    register_write(REG_ING_BASE, 32'h0000_0560);
    register_write(REG_ING_LINES, 32'd12);

    // Egress running into the first run, held on credits at the start
    egress_credit_mode = CREDIT_HOLD;
    configure_egress(1'b1, 12'h100, 128, 8'h00);
    register_write(REG_CONTROL, 32'h2);
    release_buffers(2'b10, upcoming(3));
    wait_edges(20);
    egress_credit_mode = CREDIT_PROMPT;
    mbist_with_traffic(32'h0);
    wait_egress_done();
    wait_owned(1);

    // Ingress beats offered only once the second run has started
    configure_ingress(1'b0, 12'h200, 4);
    register_write(REG_CONTROL, 32'h1);
    release_buffers(2'b01, upcoming(3));
    wait_edges(10);
    for (int line = 0; line < 4; line++)
      queue_ingress_line(4, 1'b0, upcoming(60));
    mbist_with_traffic(32'h0);
    wait_owned(0);
    wait_edges(10);

    // Configuration kept, SRAMs hold the last background
    foreach (config_value[register])
      if (is_listed(8'(register)))
        register_check(8'(register));
    read_buffer(1'b0);
    read_buffer(1'b1);
    wait_lane_idle();

    // Direct port operations
    mbist_port_access();
  endtask

  // Stuck bit at the last background's value: the final up(r0) passes, so
  // only mid-run compares set the flag, and a flag cleared while the run
  // goes on reads 0 at the end.
  task automatic mbist_mid_run_fault(input int bank, input int buffer);
    string suffix;
    fault_bank   = bank;
    fault_buffer = buffer;
    fault_bit    = $urandom_range(0, 31);
    fault_value  = bist_background[fault_bit];
    suffix = $sformatf("gen_bank[%0d].u_bank.u_sram_%s.u_macro", fault_bank, fault_buffer ? "b" : "a");
    note($sformatf("stuck-at-%0d on bit %0d of %s", fault_value, fault_bit, suffix));
    vmc_sram_fault_pkg::fault_inject(suffix, fault_bit, fault_value);
    fault_active = 1'b1;
    mbist_with_traffic(32'h1 << (2 * fault_bank + fault_buffer));
  endtask

  task automatic test_mbist_fault();
    string suffix;
    watchdog_edges = 60000;
    start_up($urandom_range(4, 40));
    fault_bank   = $urandom_range(0, 15);
    fault_buffer = $urandom_range(0, 1);
    fault_bit    = $urandom_range(0, 31);
    fault_value  = 1'($urandom);
    suffix = $sformatf("gen_bank[%0d].u_bank.u_sram_%s.u_macro", fault_bank, fault_buffer ? "b" : "a");
    note($sformatf("stuck-at-%0d on bit %0d of %s", fault_value, fault_bit, suffix));
    vmc_sram_fault_pkg::fault_inject(suffix, fault_bit, fault_value);
    fault_active = 1'b1;

    // Exactly the faulty SRAM is flagged
    mbist_with_traffic(32'h1 << (2 * fault_bank + fault_buffer));

    // The stuck bit shows at the samples whose hash names the faulty bank
    read_buffer(1'b0);
    read_buffer(1'b1);
    fill_buffer(1'b0);
    fill_buffer(1'b1);
    read_buffer(1'b0);
    read_buffer(1'b1);
    wait_lane_idle();

    // Bank 10 buffer B, then bank 14 buffer B: its flag alone, bit 29 of
    // BIST_FAIL, read exactly over the ring, bank 10's cleared at the rise
    mbist_mid_run_fault(10, 1);
    mbist_mid_run_fault(14, 1);

    // A clean run clears the flag when bist_active rises
    vmc_sram_fault_pkg::fault_clear();
    fault_active = 1'b0;
    mbist_with_traffic(32'h0);
    read_buffer(1'b0);
    read_buffer(1'b1);
    wait_lane_idle();
  endtask

  // ==========================================================================
  // Test: counter saturation
  // ==========================================================================

  // A supported read and an unsupported write on one buffer at every edge
  // count once in each counter.
  task automatic test_saturation();
    pattern_t read_pattern;
    pattern_t write_pattern;
    watchdog_edges = 80000;
    input_noise    = 1'b0;
    start_up($urandom_range(4, 40));
    fill_buffer(1'b0);
    wait_lane_idle();
    for (int request = 0; request < 32'h1_0010; request++) begin
      read_pattern  = random_supported(1'b0);
      write_pattern = random_unsupported(1'b0);
      read_queue.push_back('{read_pattern, '0, 0, -1});
      write_queue.push_back('{write_pattern, '0, 0, -1});
    end
    wait_lane_idle(80000);
    if (rejected_low != 32'hFFFF || collided_low != 32'hFFFF)
      fail("reference counters not saturated");
    check_counters_quiet();
    register_write(REG_REJECTED, 32'h0);
    check_counters_quiet();
    register_write(REG_COLLIDED, 32'h0);
    push_read(random_supported(1'b0), upcoming(4));
    push_write(random_unsupported(1'b0), '0, upcoming(4));
    wait_lane_idle();
    check_counters_quiet();
    read_buffer(1'b0);
    wait_lane_idle();
  endtask

  // ==========================================================================
  // Reorder tables against the output sample order
  // ==========================================================================

  function automatic void check_reorder_tables();
    pattern_t pattern;
    for (int size = 7; size <= 12; size++) begin
      for (int line = 0; line < 256; line++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          pattern = egress_line({24'd0, 4'(size), 4'd1}, 12'h0, 1'b0, line);
          if (lane_address(pattern, lane) != digit_reverse(12'(16 * line + lane), size))
            fail($sformatf("digit-reversed line %0d lane %0d of size %0d", line, lane, size));
          pattern = egress_line({24'd0, 4'(size), 4'd2}, 12'h0, 1'b0, line);
          if (lane_address(pattern, lane) != bit_reverse(12'(16 * line + lane), size))
            fail($sformatf("bit-reversed line %0d lane %0d of size %0d", line, lane, size));
        end
      end
    end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($urandom(seed));
    core_reset_cycles = int'($ceil(RESET_MINIMUM_NS / clk_period_ns));
    rst_n         = 1'b1;
    ring_rst_n    = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    for (int register = 0; register < 256; register++)
      config_value[register] = reset_value_of(8'(register));
    check_reorder_tables();

    fork
      forever #(clk_period_ns * 1.0ns / 2.0) clk = ~clk;
      begin
        #($urandom_range(0, 4999) * 1.0ps);
        forever #(ring_period_ns * 1.0ns / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    case (test_name)
      "workload":     test_workload();
      "patterns":     test_patterns();
      "backpressure": test_backpressure();
      "streams":      test_streams();
      "ring":         test_ring();
      "reset_core":   test_reset_core();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "mbist":        test_mbist();
      "mbist_fault":  test_mbist_fault();
      "saturation":   test_saturation();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_edges(20);
    finish_run();
  end

endmodule
