// ============================================================================
// amethyst_vrf_tb.sv
// Self-checking testbench of the register file slice
// ============================================================================

module amethyst_vrf_tb;

  import vrf_pkg::*;
  import vrf_ref_model::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  WRITE_BOUND     = 256;
  localparam real RING_PERIOD_NS  = 10.0;
  localparam real RING_OFFSET_NS  = 3.217;
  localparam real WATCHDOG_NS     = 60000.0;
  localparam int  QUIET_EDGES     = 20;

  string test_name;
  int    seed;
  real   period_ns;
  real   clock_high_ns;
  real   clock_low_ns;

  // ==========================================================================
  // Pins
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         clk_ring;
  logic         rst_ring_n;
  logic         ring_in;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         ring_out;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         scan_en;
  logic         test_mode;

  logic [1:0]   wb_valid;
  logic [1:0]   wb_ready;
  logic [1:0]   wb_done;
  logic [7:0]   wb_addr [2];
  logic [7:0]   wb_mask [2];
  logic [255:0] wb_data [2];

  logic [3:0]   rd_valid;
  logic [7:0]   rd_addr [4];

  logic [3:0]   op_valid;
  logic [3:0]   op_uniform;
  logic [3:0]   op_conflict;
  logic [255:0] op_data [4];

  amethyst_vrf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .wb0_valid    (wb_valid[0]),
    .wb0_ready    (wb_ready[0]),
    .wb0_addr     (wb_addr[0]),
    .wb0_mask     (wb_mask[0]),
    .wb0_data     (wb_data[0]),
    .wb0_done     (wb_done[0]),
    .wb1_valid    (wb_valid[1]),
    .wb1_ready    (wb_ready[1]),
    .wb1_addr     (wb_addr[1]),
    .wb1_mask     (wb_mask[1]),
    .wb1_data     (wb_data[1]),
    .wb1_done     (wb_done[1]),
    .rd0_valid    (rd_valid[0]),
    .rd0_addr     (rd_addr[0]),
    .rd1_valid    (rd_valid[1]),
    .rd1_addr     (rd_addr[1]),
    .rd2_valid    (rd_valid[2]),
    .rd2_addr     (rd_addr[2]),
    .rd3_valid    (rd_valid[3]),
    .rd3_addr     (rd_addr[3]),
    .op0_valid    (op_valid[0]),
    .op0_data     (op_data[0]),
    .op0_uniform  (op_uniform[0]),
    .op0_conflict (op_conflict[0]),
    .op1_valid    (op_valid[1]),
    .op1_data     (op_data[1]),
    .op1_uniform  (op_uniform[1]),
    .op1_conflict (op_conflict[1]),
    .op2_valid    (op_valid[2]),
    .op2_data     (op_data[2]),
    .op2_uniform  (op_uniform[2]),
    .op2_conflict (op_conflict[2]),
    .op3_valid    (op_valid[3]),
    .op3_data     (op_data[3]),
    .op3_uniform  (op_uniform[3]),
    .op3_conflict (op_conflict[3]),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .scan_en      (scan_en),
    .test_mode    (test_mode)
  );

  // ==========================================================================
  // Model, stimulus state and statistics
  // ==========================================================================

  typedef struct {
    int           register_number;
    logic [7:0]   mask;
    logic [255:0] data;
  } request_t;

  typedef struct {
    bit rst_n;
    bit shift;
    bit data_in;
    bit capture;
    bit update;
  } ring_vector_t;

  typedef enum int {
    TRAFFIC_IDLE,
    TRAFFIC_RANDOM,
    TRAFFIC_WORKLOAD,
    TRAFFIC_STARVE,
    TRAFFIC_BURST
  } traffic_t;

  vrf_model     model;
  vrf_random    rng;

  request_t     write_queue [2][$];
  bit   [3:0]   read_plan_valid;
  logic [7:0]   read_plan_addr [4];
  bit           reset_request;

  ring_vector_t ring_queue [$];

  traffic_t     traffic;
  bit           failed;
  logic [1:0]   sampled_ready;
  int           pool [$];
  int           write_chance;
  int           read_chance;
  int           partial_chance;
  int           wide_read_chance;
  longint       traffic_edge;

  // Forms of the workload's read region, by register
  bit   [2:0]   region_form [256];

  // Reads placed around the commit of one write
  int           offset_seen [3][9];

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  initial begin
    clk = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.937;
    end
    clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low_ns  = period_ns - clock_high_ns;
    forever begin
      #(clock_high_ns) clk = 1'b0;
      #(clock_low_ns)  clk = 1'b1;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(RING_OFFSET_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
    end
  end

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: test %0s still running after %0.0f ns", test_name, WATCHDOG_NS));
  end

  function automatic void fail(string reason);
    if (!failed) begin
      $display("BENCH FAIL test=%0s seed=%0d at %0.3f ns: %0s", test_name, seed, $realtime, reason);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // ==========================================================================
  // Core edge: sample outputs, drive inputs, judge against the model
  // ==========================================================================

  // Inputs change at the falling edge, and test code runs after the rising one.
  always @(negedge clk) begin
    if (model != null && !failed) begin
      core_edge();
    end
  end

  function automatic void core_edge();
    core_sample_t s;
    string        error;

    // Outputs as the next edge samples them
    s.wb_ready = wb_ready;
    s.wb_done  = wb_done;
    for (int port = 0; port < 4; port++) begin
      s.op_valid[port]    = op_valid[port];
      s.op_uniform[port]  = op_uniform[port];
      s.op_conflict[port] = op_conflict[port];
      s.op_data[port]     = op_data[port];
    end
    sampled_ready = wb_ready;

    generate_traffic();

    // Inputs, with idle buses left random
    rst_n = reset_request;
    for (int port = 0; port < 2; port++) begin
      if (write_queue[port].size() > 0) begin
        wb_valid[port] = 1'b1;
        wb_addr[port]  = 8'(write_queue[port][0].register_number);
        wb_mask[port]  = write_queue[port][0].mask;
        wb_data[port]  = write_queue[port][0].data;
      end else begin
        wb_valid[port] = 1'b0;
        wb_addr[port]  = 8'(rng.below(256));
        wb_mask[port]  = 8'(rng.below(256));
        wb_data[port]  = rng.vector();
      end
    end
    for (int port = 0; port < 4; port++) begin
      rd_valid[port] = read_plan_valid[port];
      rd_addr[port]  = read_plan_valid[port] ? read_plan_addr[port] : 8'(rng.below(256));
    end

    s.rst_n    = rst_n;
    s.wb_valid = wb_valid;
    s.rd_valid = rd_valid;
    for (int port = 0; port < 2; port++) begin
      s.wb_addr[port] = wb_addr[port];
      s.wb_mask[port] = wb_mask[port];
      s.wb_data[port] = wb_data[port];
    end
    for (int port = 0; port < 4; port++) begin
      s.rd_addr[port] = rd_addr[port];
    end

    error = model.core_edge(s);
    if (error != "") begin
      fail(error);
    end

    for (int port = 0; port < 2; port++) begin
      if (s.wb_valid[port] && s.wb_ready[port]) begin
        void'(write_queue[port].pop_front());
      end
    end
    read_plan_valid = '0;
    traffic_edge++;
  endfunction

  // wbN_ready must not follow wbN_valid of the same cycle.
  always @(negedge clk) begin
    #0.001;
    if (model != null && model.judge_ready && wb_ready != sampled_ready) begin
      fail($sformatf("wb_ready changed from %b to %b when wb_valid became %b", sampled_ready, wb_ready, wb_valid));
    end
  end

  // One core edge has been driven and judged when this returns.
  task automatic step();
    @(posedge clk);
  endtask

  task automatic run_edges(int count);
    repeat (count) step();
  endtask

  // No new requests until every write has committed and every read returned
  task automatic quiesce(int extra);
    int waited;
    traffic = TRAFFIC_IDLE;
    waited  = 0;
    while (write_queue[0].size() > 0 || write_queue[1].size() > 0
           || model.outstanding_all() > 0 || model.reads_in_flight()) begin
      step();
      waited++;
      if (waited > 4 * WRITE_BOUND) begin
        fail("traffic did not drain");
      end
    end
    run_edges(extra);
  endtask

  task automatic flush_writes();
    write_queue[0] = {};
    write_queue[1] = {};
  endtask

  // ==========================================================================
  // Ring driver, one vector for each ring edge
  // ==========================================================================

  always @(negedge clk_ring) begin
    if (model != null && !failed) begin
      ring_edge();
    end
  end

  function automatic void ring_edge();
    ring_sample_t rs;
    ring_vector_t vector;
    string        error;
    rs.data_out = ring_out;
    if (ring_queue.size() > 0) begin
      vector = ring_queue.pop_front();
    end else begin
      vector = '{rst_n: 1'b1, shift: 1'b0, data_in: 1'b0, capture: 1'b0, update: 1'b0};
    end
    rst_ring_n   = vector.rst_n;
    ring_shift   = vector.shift;
    ring_in      = vector.shift ? vector.data_in : rng.next()[5];
    ring_capture = vector.capture;
    ring_update  = vector.update;
    rs.rst_n     = vector.rst_n;
    rs.shift     = vector.shift;
    rs.data_in   = ring_in;
    rs.capture   = vector.capture;
    rs.update    = vector.update;
    error = model.ring_edge(rs);
    if (error != "") begin
      fail(error);
    end
  endfunction

  function automatic void ring_push(bit rst_value, bit shift, bit data_in, bit capture, bit update);
    ring_queue.push_back('{rst_n: rst_value, shift: shift, data_in: data_in, capture: capture, update: update});
  endfunction

  // Bit 0 of the pattern enters first and ends in bit 0.
  function automatic void ring_transfer(bit [227:0] pattern);
    for (int i = 0; i < 228; i++) begin
      ring_push(1'b1, 1'b1, pattern[i], 1'b0, 1'b0);
    end
  endfunction

  // Shifts at K+1 and K+2 land before the load, and K+3 never shifts.
  function automatic void ring_capture_command(bit update, bit shift_between);
    ring_push(1'b1, 1'b0, 1'b0, 1'b1, update);
    ring_push(1'b1, shift_between, rng.next()[9], 1'b0, 1'b0);
    ring_push(1'b1, shift_between, rng.next()[9], 1'b0, 1'b0);
    ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
  endfunction

  function automatic void ring_update_command();
    ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    repeat (3) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
  endfunction

  // Core edges until the ring queue is empty and its last edge has passed
  task automatic ring_wait();
    while (ring_queue.size() > 0) begin
      step();
    end
    run_edges(16);
  endtask

  function automatic bit [227:0] ring_pattern(bit [2:0] enables);
    bit [227:0] pattern;
    pattern      = 228'(rng.vector());
    pattern[2:0] = enables;
    return pattern;
  endfunction

  // Counters captured on a quiet core and shifted out from K+4 on, while traffic resumes
  task automatic capture_counters(bit update, bit [227:0] next_pattern);
    quiesce(QUIET_EDGES);
    ring_capture_command(update, 1'b1);
    ring_transfer(next_pattern);
    while (ring_queue.size() > 228) begin
      step();
    end
    run_edges(16);
    if (!model.snapshot_counts_checked) begin
      fail("bench: the capture did not find the core quiet");
    end
  endtask

  task automatic update_enables();
    quiesce(QUIET_EDGES);
    ring_update_command();
    ring_wait();
  endtask

  // ==========================================================================
  // Values
  // ==========================================================================

  function automatic logic [255:0] fresh_value(int kind);
    logic [31:0] base;
    logic [31:0] stride;
    base = rng.word();
    case (rng.below(8))
      0: base = 32'd0;
      1: base = 32'hffff_ffff;
      default: ;
    endcase
    stride = rng.word();
    case (rng.below(6))
      0: stride = 32'd1;
      1: stride = 32'hffff_ffff;
      2: stride = 32'h8000_0000;
      3: stride = 32'(rng.below(64)) + 32'd1;
      default: ;
    endcase
    if (stride == 32'd0) begin
      stride = 32'd4;
    end
    case (kind)
      0: return affine_vector(base, 32'd0);
      1: return affine_vector(base, stride);
      2: begin
        logic [255:0] value;
        int           k;
        value = affine_vector(base, stride);
        k     = rng.below(8);
        value[32*k +: 32] = value[32*k +: 32] + 32'(rng.below(1000)) + 32'd1;
        return value;
      end
      default: return rng.vector();
    endcase
  endfunction

  // A target that shares lanes with the previous value, so that masks stay partial
  function automatic logic [255:0] related_value(logic [255:0] previous);
    int          i;
    logic [31:0] stride;
    logic [31:0] base;
    logic [255:0] value;
    i = rng.below(7);
    case (rng.below(4))
      0: begin
        stride = lane(previous, i + 1) - lane(previous, i);
        base   = lane(previous, i) - stride * 32'(i);
        return affine_vector(base, stride);
      end
      1: return affine_vector(lane(previous, i), 32'd0);
      2: begin
        stride = rng.percent(30) ? 32'd0 : rng.word();
        base   = lane(previous, i) - stride * 32'(i);
        return affine_vector(base, stride);
      end
      default: begin
        value = rng.vector();
        for (int k = 0; k < 8; k++) begin
          if (rng.percent(50)) value[32*k +: 32] = lane(previous, k);
        end
        return value;
      end
    endcase
  endfunction

  function automatic request_t random_request(int r, bit allow_partial);
    request_t     request;
    logic [255:0] previous;
    logic [7:0]   known;
    bit   [2:0]   forms;
    logic [255:0] target;

    model.latest(r, previous, known, forms);
    request.register_number = r;
    request.mask            = 8'hff;
    if (allow_partial && known == 8'hff && rng.percent(partial_chance)) begin
      if (rng.percent(15)) begin
        target       = rng.vector();
        request.mask = 8'(rng.below(256));
      end else begin
        target = related_value(previous);
        for (int k = 0; k < 8; k++) begin
          request.mask[k] = (lane(target, k) != lane(previous, k)) || rng.percent(20);
        end
      end
    end else begin
      target = fresh_value(rng.below(4));
    end
    request.data = merge(rng.vector(), request.mask, target);
    return request;
  endfunction

  function automatic void push_write(int port, int r, logic [7:0] mask, logic [255:0] data);
    request_t request;
    request.register_number = r;
    request.mask            = mask;
    request.data            = data;
    write_queue[port].push_back(request);
  endfunction

  function automatic void plan_read(int port, int r);
    read_plan_valid[port] = 1'b1;
    read_plan_addr[port]  = 8'(r);
  endfunction

  function automatic int pool_register();
    return pool[rng.below(pool.size())];
  endfunction

  function automatic void make_pool(int size);
    pool = {};
    while (pool.size() < size) begin
      int  r;
      bit  taken;
      r     = rng.below(256);
      taken = 1'b0;
      foreach (pool[i]) begin
        if (pool[i] == r) taken = 1'b1;
      end
      if (!taken) pool.push_back(r);
    end
  endfunction

  // ==========================================================================
  // Traffic generators
  // ==========================================================================

  function automatic void generate_traffic();
    case (traffic)
      TRAFFIC_RANDOM:   traffic_random();
      TRAFFIC_WORKLOAD: traffic_workload();
      TRAFFIC_STARVE:   traffic_starve();
      TRAFFIC_BURST:    traffic_burst();
      default: ;
    endcase
  endfunction

  function automatic void traffic_random();
    for (int port = 0; port < 2; port++) begin
      if (write_queue[port].size() == 0 && rng.percent(write_chance)) begin
        write_queue[port].push_back(random_request(pool_register(), 1'b1));
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (rng.percent(read_chance)) begin
        plan_read(port, rng.percent(wide_read_chance) ? rng.below(256) : pool_register());
      end
    end
  endfunction

  // Four reads on four banks and two compressed writes on two banks
  function automatic void traffic_workload();
    int compressed_budget;
    compressed_budget = EXPANDERS;
    for (int port = 0; port < 4; port++) begin
      int bank;
      int row;
      int r;
      bank = int'((traffic_edge + port) % 4);
      row  = rng.below(32);
      r    = row * 4 + bank;
      if (region_form[r] != FORM_FULL) begin
        if (compressed_budget == 0) begin
          while (region_form[r] != FORM_FULL) begin
            row = rng.below(32);
            r   = row * 4 + bank;
          end
        end else begin
          compressed_budget--;
        end
      end
      plan_read(port, r);
    end
    // Write rows advance every four edges, so a register comes back after 64 edges at least.
    for (int port = 0; port < 2; port++) begin
      if (write_queue[port].size() == 0) begin
        int bank;
        int row;
        bank = int'((traffic_edge + 2 * port) % 4);
        row  = 32 + int'((traffic_edge / 4 + 16 * port) % 32);
        push_write(port, row * 4 + bank, 8'hff, fresh_value(rng.below(2)));
      end
    end
  endfunction

  // A read on every bank at every edge, with writes of every kind alongside
  function automatic void traffic_starve();
    for (int port = 0; port < 4; port++) begin
      int bank;
      bank = int'((traffic_edge + port) % 4);
      plan_read(port, (1 + rng.below(6)) * 4 + bank);
    end
    for (int port = 0; port < 2; port++) begin
      if (write_queue[port].size() == 0 && rng.percent(write_chance)) begin
        write_queue[port].push_back(random_request((1 + rng.below(6)) * 4 + rng.below(4), 1'b1));
      end
    end
  endfunction

  // Every port busy at every edge, full masks only
  function automatic void traffic_burst();
    for (int port = 0; port < 2; port++) begin
      if (write_queue[port].size() == 0) begin
        write_queue[port].push_back(random_request(pool_register(), 1'b0));
      end
    end
    for (int port = 0; port < 4; port++) begin
      plan_read(port, pool_register());
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic start_resets();
    reset_request = 1'b0;
    repeat (6) ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    run_edges(80);
    reset_request = 1'b1;
    run_edges(8);
  endtask

  // ==========================================================================
  // Test: sustained workload and its figures
  // ==========================================================================

  task automatic test_workload();
    longint window_start;
    longint window_edges;
    longint served_start;
    longint compressed_start;
    longint conflicts_start;
    longint stalls_start;
    real    read_rate;
    real    write_rate;

    start_resets();

    // Read region, rows 0 to 31, with every form
    for (int r = 0; r < 128; r++) begin
      int kind;
      kind = (r / 4 + r % 4) % 3;
      region_form[r] = (kind == 0) ? FORM_UNIFORM : (kind == 1) ? FORM_AFFINE : FORM_FULL;
      push_write(r % 2, r, 8'hff, fresh_value((kind == 2) ? 3 : kind));
    end
    quiesce(8);

    // Steady window
    ring_transfer(ring_pattern(3'b111));
    traffic      = TRAFFIC_WORKLOAD;
    traffic_edge = 0;
    run_edges(200);
    window_start     = model.core_edge_index;
    served_start     = model.served_reads;
    compressed_start = model.compressed_commits;
    conflicts_start  = model.conflicted_reads;
    stalls_start     = model.stall_edges;
    run_edges(2000);
    if (model.conflicted_reads != conflicts_start || model.stall_edges != stalls_start) begin
      fail($sformatf("workload window of 2000 edges had %0d read conflicts and %0d write stall edges, expected none",
                     model.conflicted_reads - conflicts_start, model.stall_edges - stalls_start));
    end
    window_edges = model.core_edge_index - window_start;
    read_rate    = real'(model.served_reads - served_start) / real'(window_edges);
    write_rate   = real'(model.compressed_commits - compressed_start) / real'(window_edges);
    quiesce(4);

    // Read back the write region, as many banks an edge as there are expansion units
    for (int row = 32; row < 64; row++) begin
      for (int first = 0; first < 4; first += EXPANDERS) begin
        for (int port = first; port < 4 && port < first + EXPANDERS; port++) begin
          plan_read(port, row * 4 + (port + row) % 4);
        end
        step();
      end
    end
    ring_wait();
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();

    $display("FIGURE read_operands_per_cycle %0.3f", read_rate);
    $display("FIGURE compressed_writes_per_cycle %0.3f", write_rate);
    $display("FIGURE read_latency_cycles %0d", model.max_read_latency);
  endtask

  // ==========================================================================
  // Test: random mixes
  // ==========================================================================

  task automatic test_random();
    start_resets();
    case (seed % 3)
      0: begin make_pool(48); write_chance = 40; read_chance = 95; partial_chance = 40; end
      1: begin make_pool(24); write_chance = 60; read_chance = 70; partial_chance = 50; end
      default: begin make_pool(12); write_chance = 90; read_chance = 60; partial_chance = 60; end
    endcase
    wide_read_chance = 10;

    ring_transfer(ring_pattern(3'b111));
    traffic = TRAFFIC_RANDOM;
    run_edges(2400);
    capture_counters(1'b1, ring_pattern(3'b111));
    traffic = TRAFFIC_RANDOM;
    ring_wait();
    quiesce(4);
  endtask

  // ==========================================================================
  // Test: collisions of requests on one bank, register or port
  // ==========================================================================

  // Registers of bank 0 used by the worked cases
  localparam int R4  = 4;
  localparam int R8  = 8;
  localparam int R12 = 12;
  localparam int R16 = 16;

  task automatic write_and_settle(int port, int r, logic [7:0] mask, logic [255:0] data);
    push_write(port, r, mask, data);
    quiesce(2);
  endtask

  // Reads sampled at one edge
  task automatic read_edge(int r0, int r1, int r2, int r3);
    if (r0 >= 0) plan_read(0, r0);
    if (r1 >= 0) plan_read(1, r1);
    if (r2 >= 0) plan_read(2, r2);
    if (r3 >= 0) plan_read(3, r3);
    step();
  endtask

  task automatic collide_read_table();
    for (int round = 0; round < 6; round++) begin
      write_and_settle(0, R4,  8'hff, fresh_value(round % 4));
      write_and_settle(1, R8,  8'hff, fresh_value((round + 1) % 4));
      write_and_settle(0, R12, 8'hff, fresh_value((round + 2) % 4));
      write_and_settle(1, R16, 8'hff, fresh_value((round + 3) % 4));
      read_edge(R4, R8, R4, -1);
      read_edge(-1, R8, R4, R4);
      read_edge(R12, R12, R12, R12);
      read_edge(R4, R8, R12, R16);
      read_edge(R16, R12, R8, R4);
      read_edge(R8, R4, R4, R8);
      quiesce(2);
    end

    // Random reads on one bank from every port
    for (int i = 0; i < 64; i++) begin
      for (int port = 0; port < 4; port++) begin
        if (rng.percent(80)) plan_read(port, (1 + rng.below(4)) * 4);
      end
      step();
    end
    quiesce(2);
  endtask

  // Every set of banks with compressed winners, in several port orders
  task automatic collide_expanders();
    int compressed_register [4];
    int full_register [4];
    for (int b = 0; b < 4; b++) begin
      compressed_register[b] = 20 * 4 + b;
      full_register[b]       = 21 * 4 + b;
      push_write(0, compressed_register[b], 8'hff, fresh_value(b % 2));
      push_write(1, full_register[b], 8'hff, fresh_value(3));
    end
    quiesce(2);
    for (int order = 0; order < 4; order++) begin
      for (int set = 0; set < 16; set++) begin
        for (int port = 0; port < 4; port++) begin
          int b;
          b = (port + order) % 4;
          plan_read(port, set[b] ? compressed_register[b] : full_register[b]);
        end
        step();
      end
    end

    // Rule 2 losers mixed with rule 4
    for (int i = 0; i < 64; i++) begin
      for (int port = 0; port < 4; port++) begin
        int b;
        b = rng.below(4);
        plan_read(port, rng.percent(60) ? compressed_register[b] : full_register[b]);
      end
      step();
    end
    quiesce(2);
  endtask

  // Two writes to one register, in one edge and across edges
  task automatic collide_two_writes();
    int r;
    for (int round = 0; round < 24; round++) begin
      logic [7:0] mask0;
      logic [7:0] mask1;
      r = (24 + round % 4) * 4 + round % 4;
      write_and_settle(round % 2, r, 8'hff, fresh_value(round % 4));
      mask0 = (round % 3 == 0) ? 8'hff : 8'(rng.below(256));
      mask1 = (round % 3 == 1) ? 8'hff : 8'(rng.below(256));
      case (round % 4)
        0, 1: begin
          push_write(0, r, mask0, fresh_value(rng.below(4)));
          push_write(1, r, mask1, fresh_value(rng.below(4)));
        end
        2: begin
          push_write(1, r, mask1, fresh_value(rng.below(4)));
          plan_read(0, r);
          step();
          push_write(0, r, mask0, fresh_value(rng.below(4)));
        end
        default: begin
          push_write(1, r, mask1, fresh_value(rng.below(4)));
          push_write(1, r, mask0, fresh_value(rng.below(4)));
          push_write(0, r, mask1, fresh_value(rng.below(4)));
        end
      endcase
      for (int i = 0; i < 40; i++) begin
        plan_read(0, r);
        if (rng.percent(50)) plan_read(1 + rng.below(3), r);
        step();
      end
      quiesce(2);
    end
  endtask

  // Reads of one register at every edge around the commit of a write
  task automatic collide_read_around_commit();
    int      r;
    int      latency;
    int      id;

    r = 28 * 4 + 1;
    for (int old_kind = 0; old_kind < 4; old_kind += (old_kind == 1) ? 2 : 1) begin
      for (int new_kind = 0; new_kind < 4; new_kind += (new_kind == 1) ? 2 : 1) begin
        for (int partial = 0; partial < 2; partial++) begin
          logic [7:0] mask;
          logic [255:0] value;

          // Latency with no read nearby
          write_and_settle(0, r, 8'hff, fresh_value(old_kind));
          mask  = partial ? 8'h5a : 8'hff;
          value = fresh_value(new_kind);
          push_write(1, r, mask, value);
          quiesce(2);
          id      = model.writes.size() - 1;
          latency = int'(model.writes[id].committed - model.writes[id].accepted);

          // One read at each edge from C-4 to C+4, the write offered at edge 0
          for (int offset = -4; offset <= 4; offset++) begin
            int read_at;
            write_and_settle(0, r, 8'hff, fresh_value(old_kind));
            read_at = latency + offset;
            for (int i = (read_at < 0) ? read_at : 0; i <= ((read_at > 0) ? read_at : 0); i++) begin
              if (i == 0) push_write(1, r, mask, value);
              if (i == read_at) plan_read(2, r);
              step();
            end
            quiesce(2);
            id = model.writes.size() - 1;
            note_offset(new_kind, id, r);
          end

          // Reads at every edge, which hold back a full commit until rule 5
          write_and_settle(0, r, 8'hff, fresh_value(old_kind));
          for (int i = 0; i < 4; i++) begin
            plan_read(2, r);
            step();
          end
          push_write(1, r, mask, value);
          for (int i = 0; i < latency + 40; i++) begin
            plan_read(2, r);
            step();
          end
          quiesce(2);
          id = model.writes.size() - 1;
          // Each bank port that the write needs is refused at 16 edges at most.
          if (model.writes[id].committed - model.writes[id].accepted > latency + (partial ? 2 : 1) * STARVE_EDGES + 1) begin
            fail($sformatf("write to r%0d accepted at edge %0d committed at edge %0d under reads of its register, beyond rule 5 (%0d edges without them)",
                           r, model.writes[id].accepted, model.writes[id].committed, latency));
          end
        end
      end
    end
  endtask

  // Offsets of reads from the commit they straddle, for the summary
  function automatic void note_offset(int kind, int id, int r);
    int form;
    form = (kind == 0) ? 0 : (kind == 1) ? 1 : 2;
    for (int age = 0; age < 16; age++) begin
      longint n;
      int     slot;
      n    = model.core_edge_index - 1 - age;
      slot = model.slot_of(n);
      if (model.read_slots[slot].valid[2] && model.read_slots[slot].addr[2] == 8'(r)) begin
        longint offset;
        offset = n - model.writes[id].committed;
        if (offset >= -4 && offset <= 4) offset_seen[form][int'(offset) + 4]++;
      end
    end
  endfunction

  // Both ports writing one bank at every edge
  task automatic collide_one_bank();
    for (int i = 0; i < 96; i++) begin
      for (int port = 0; port < 2; port++) begin
        if (write_queue[port].size() == 0) begin
          int r;
          r = (i % 8 < 6) ? (8 + port * 8 + rng.below(8)) * 4 : (40 + rng.below(4)) * 4;
          push_write(port, r, (i % 5 == 4 && model.register_known(r)) ? 8'h0f : 8'hff, fresh_value(rng.below(3)));
        end
      end
      plan_read(2, (8 + rng.below(16)) * 4);
      plan_read(3, (40 + rng.below(4)) * 4);
      step();
    end
    quiesce(2);
    for (int row = 8; row < 24; row++) begin
      plan_read(0, row * 4);
      step();
    end
    quiesce(2);
  endtask

  // A mask of zero on every form
  task automatic collide_empty_masks();
    for (int kind = 0; kind < 4; kind++) begin
      int r;
      r = (30 + kind) * 4 + 2;
      write_and_settle(0, r, 8'hff, fresh_value(kind));
      push_write(kind % 2, r, 8'h00, rng.vector());
      for (int i = 0; i < 12; i++) begin
        plan_read(3, r);
        step();
      end
      quiesce(2);
    end
  endtask

  task automatic test_collide();
    start_resets();
    for (int form = 0; form < 3; form++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        offset_seen[form][offset + 4] = 0;
      end
    end
    collide_read_table();
    collide_expanders();
    collide_two_writes();
    collide_read_around_commit();
    collide_one_bank();
    collide_empty_masks();
    for (int form = 0; form < 3; form++) begin
      string line;
      line = "";
      for (int offset = -3; offset <= 1; offset++) begin
        line = {line, $sformatf(" C%0s%0d:%0d", (offset < 0) ? "" : "+", offset, offset_seen[form][offset + 4])};
      end
      $display("INFO reads around commits of %0s writes:%0s", (form == 0) ? "uniform" : (form == 1) ? "affine" : "full", line);
    end
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();
  endtask

  // ==========================================================================
  // Test: a read on every bank at every edge (rule 5)
  // ==========================================================================

  task automatic test_starve();
    start_resets();
    for (int row = 1; row <= 6; row++) begin
      for (int b = 0; b < 4; b++) begin
        push_write(b % 2, row * 4 + b, 8'hff, fresh_value((row + b) % 4));
      end
    end
    quiesce(4);
    write_chance   = 35;
    partial_chance = 50;
    traffic        = TRAFFIC_STARVE;
    traffic_edge   = 0;
    run_edges(3000);
    $display("INFO banks refused by rule 5 %0d", model.stolen_reads);
    if (model.stolen_reads == 0) begin
      fail("no read was refused for a starved write");
    end
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();
  endtask

  // ==========================================================================
  // Test: core reset alone, in mid-traffic
  // ==========================================================================

  task automatic core_reset_in_traffic(int length, bit with_ring);
    longint reset_edge;
    longint first_edge;

    traffic = TRAFFIC_BURST;
    run_edges(12);

    // Requests stay on every port through the reset.
    reset_request = 1'b0;
    first_edge    = model.core_edge_index;
    step();
    flush_writes();
    if (with_ring) begin
      run_edges(8);
      ring_capture_command(1'b0, 1'b1);
      ring_update_command();
      ring_wait();
    end
    while (model.core_edge_index < first_edge + length) begin
      step();
    end
    reset_request = 1'b1;
    reset_edge    = model.core_edge_index;

    // Edges X, X+1 and X+2 with every port requesting
    run_edges(3);
    traffic = TRAFFIC_RANDOM;
    if (model.outstanding_all() == 0) begin
      fail($sformatf("no write accepted at edge %0d, the second after the core reset", reset_edge + 2));
    end
  endtask

  task automatic test_core_reset();
    start_resets();
    make_pool(32);
    write_chance     = 60;
    read_chance      = 80;
    partial_chance   = 40;
    wide_read_chance = 10;

    // Ring traffic that leaves enable bits at 0, so that an update would show
    for (int i = 0; i < 16; i++) begin
      ring_push(1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    end
    traffic = TRAFFIC_RANDOM;
    run_edges(500);

    core_reset_in_traffic(16, 1'b1);

    // The snapshot taken in reset is read out while traffic resumes.
    ring_transfer(ring_pattern(3'b101));
    run_edges(600);
    core_reset_in_traffic(4, 1'b0);
    run_edges(600);
    core_reset_in_traffic(5, 1'b0);
    ring_wait();

    // Enables after the core reset: the update in reset did not apply
    update_enables();
    traffic = TRAFFIC_RANDOM;
    run_edges(400);
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();
    quiesce(4);
  endtask

  // ==========================================================================
  // Test: ring reset alone, with core traffic
  // ==========================================================================

  task automatic test_ring_reset();
    start_resets();
    make_pool(32);
    write_chance     = 50;
    read_chance      = 80;
    partial_chance   = 40;
    wide_read_chance = 10;
    traffic          = TRAFFIC_RANDOM;

    for (int i = 0; i < 60; i++) begin
      ring_push(1'b1, 1'b1, rng.next()[3], 1'b0, 1'b0);
    end

    // A capture left outstanding by the reset, and requests inside it
    ring_push(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
    ring_push(1'b0, 1'b1, 1'b1, 1'b0, 1'b0);
    ring_push(1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
    ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    ring_push(1'b0, 1'b1, 1'b1, 1'b1, 1'b0);
    ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b1);
    ring_push(1'b0, 1'b1, 1'b1, 1'b1, 1'b1);
    ring_push(1'b1, 1'b1, 1'b1, 1'b1, 1'b1);
    ring_push(1'b1, 1'b1, 1'b1, 1'b0, 1'b0);
    ring_transfer(ring_pattern(3'b111));
    ring_wait();

    // The core kept its counters and enables.
    capture_counters(1'b1, ring_pattern(3'b111));
    traffic = TRAFFIC_RANDOM;
    ring_wait();
    quiesce(4);
  endtask

  // ==========================================================================
  // Test: enables applied through ring updates
  // ==========================================================================

  task automatic test_enables();
    bit [2:0]   settings [5];
    bit [227:0] pattern;
    settings = '{3'b111, 3'b101, 3'b110, 3'b011, 3'b111};

    start_resets();
    make_pool(32);
    write_chance     = 50;
    read_chance      = 70;
    partial_chance   = 40;
    wide_read_chance = 5;

    traffic = TRAFFIC_RANDOM;
    ring_transfer(ring_pattern(settings[1]));
    ring_wait();
    for (int setting = 1; setting < 5; setting++) begin
      pattern      = ring_pattern((setting < 4) ? settings[setting + 1] : 3'b111);
      pattern[3:1] = ~settings[setting];

      if (setting == 2) begin
        // Applied under traffic, so writes in flight may take either form
        ring_update_command();
        run_edges(400);
        ring_transfer(pattern);
        ring_wait();
      end else begin
        // Snapshot of the last setting and update to the next at one edge
        quiesce(QUIET_EDGES);
        ring_capture_command(1'b1, 1'b1);
        if (setting == 4) begin
          // An update at K+2 of an update is ignored, or compression would stop.
          ring_queue[2].update = 1'b1;
        end
        ring_transfer(pattern);
        while (ring_queue.size() > 228) begin
          step();
        end
        run_edges(16);
        traffic = TRAFFIC_RANDOM;
        ring_wait();
      end
    end
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();
    quiesce(4);
  endtask

  // ==========================================================================
  // Test: directed cases from the design review and the protocol models
  // ==========================================================================

  // Review R2: wb0 r4 and wb1 r8, both affine, offered at one edge
  task automatic case_two_affine_commits_one_bank();
    write_and_settle(0, R4, 8'hff, fresh_value(3));
    write_and_settle(1, R8, 8'hff, fresh_value(3));
    for (int round = 0; round < 8; round++) begin
      push_write(0, R4, 8'hff, fresh_value(1));
      push_write(1, R8, 8'hff, fresh_value(1));
      for (int i = 0; i < 16; i++) begin
        plan_read(0, (i % 2) ? R8 : R4);
        plan_read(1, (i % 2) ? R4 : R8);
        step();
      end
    end
    quiesce(2);
  endtask

  // Review R3: rd0 r4, rd1 r8, rd2 r4 on bank 0
  task automatic case_read_conflict_rule();
    write_and_settle(0, R4, 8'hff, fresh_value(1));
    write_and_settle(0, R8, 8'hff, fresh_value(3));
    read_edge(R4, R8, R4, -1);
    read_edge(R4, R8, R4, R8);
    quiesce(2);
  endtask

  // Review R1: reads of r0 to r3 at every edge, wb0 partial to r5 (affine old value)
  task automatic case_partial_write_under_full_load();
    write_and_settle(0, 5, 8'hff, fresh_value(1));
    for (int r = 0; r < 4; r++) begin
      write_and_settle(1, r, 8'hff, fresh_value(r % 4));
    end
    for (int i = 0; i < 120; i++) begin
      for (int port = 0; port < 4; port++) begin
        plan_read(port, port);
      end
      if (i % 30 == 4) begin
        push_write(0, 5, 8'h0f, fresh_value(3));
        push_write(1, 9, 8'hff, fresh_value(1));
      end
      step();
    end
    quiesce(2);
  endtask

  // Review R5: a write offered at the edge that first samples the reset
  task automatic case_write_at_reset();
    push_write(0, 44, 8'hff, fresh_value(1));
    push_write(1, 45, 8'hff, fresh_value(1));
    reset_request = 1'b0;
    step();
    flush_writes();
    run_edges(5);
    reset_request = 1'b1;
    step();
    plan_read(0, 44);
    plan_read(1, 45);
    step();
    quiesce(2);
  endtask

  // Review R6: a core reset alone after a capture makes no second snapshot
  task automatic case_reset_after_capture();
    quiesce(QUIET_EDGES);
    ring_capture_command(1'b0, 1'b0);
    ring_wait();
    reset_request = 1'b0;
    run_edges(40);
    reset_request = 1'b1;
    run_edges(40);
    ring_transfer(ring_pattern(3'b111));
    ring_wait();
  endtask

  task automatic test_cases();
    start_resets();
    case_two_affine_commits_one_bank();
    case_read_conflict_rule();
    case_partial_write_under_full_load();
    case_write_at_reset();
    case_reset_after_capture();
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    rst_n            = 1'b0;
    rst_ring_n       = 1'b0;
    ring_in          = 1'b0;
    ring_shift       = 1'b0;
    ring_capture     = 1'b0;
    ring_update      = 1'b0;
    scan_in          = '0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    wb_valid         = '0;
    rd_valid         = '0;
    for (int port = 0; port < 2; port++) begin
      wb_addr[port] = '0;
      wb_mask[port] = '0;
      wb_data[port] = '0;
    end
    for (int port = 0; port < 4; port++) begin
      rd_addr[port]        = '0;
      read_plan_addr[port] = '0;
    end
    read_plan_valid   = '0;
    reset_request     = 1'b0;
    failed            = 1'b0;
    sampled_ready     = '0;
    ring_queue        = {};
    traffic           = TRAFFIC_IDLE;
    traffic_edge      = 0;
    pool              = {};
    write_chance      = 0;
    read_chance       = 0;
    partial_chance    = 0;
    wide_read_chance  = 0;
    write_queue[0]    = {};
    write_queue[1]    = {};
    for (int r = 0; r < 256; r++) begin
      region_form[r] = FORM_FULL;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng   = new(seed);
    model = new(EXPANDERS, WRITE_BOUND);
    model.trace = $test$plusargs("trace");

    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "collide":    test_collide();
      "starve":     test_starve();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "enables":    test_enables();
      "cases":      test_cases();
      default:      fail($sformatf("unknown test %0s", test_name));
    endcase

    $display("INFO test=%0s seed=%0d edges %0d, reads served %0d, conflicts %0d, commits %0d, longest commit %0d edges, stall edges %0d, core resets %0d dropping %0d writes, snapshots %0d, updates %0d applied and %0d in reset",
             test_name, seed, model.core_edge_index, model.served_reads, model.conflicted_reads, model.commits,
             model.max_write_latency, model.stall_edges, model.reset_count, model.dropped_writes, model.snapshots_checked,
             model.updates_applied, model.updates_ignored);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
