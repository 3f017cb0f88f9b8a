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
  localparam real WATCHDOG_NS     = 200000.0;
  localparam int  QUIET_EDGES     = 20;
  localparam int  RELOAD_EDGES    = 200;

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
  logic         rst_n_before;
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

  // Write handshake by edge, kept for the directed cases
  bit           edge_logging;
  bit   [1:0]   valid_log [longint];
  bit   [1:0]   ready_log [longint];
  bit   [1:0]   done_log  [longint];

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
    rst_n_before  = rst_n;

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
    s.time_ns  = $realtime + clock_low_ns;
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

    // A port in reset takes no write, from just after R to X (R5, R16).
    for (int port = 0; port < 2; port++) begin
      assert (rst_n_before || !(wb_valid[port] && wb_ready[port]))
        else fail($sformatf("wb%0d_valid and wb%0d_ready both high at edge %0d, with rst_n sampled low at edge %0d",
                            port, port, model.core_edge_index, model.core_edge_index - 1));
    end

    if (edge_logging) begin
      valid_log[model.core_edge_index] = s.wb_valid;
      ready_log[model.core_edge_index] = s.wb_ready;
      done_log[model.core_edge_index]  = s.wb_done;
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

  // Returns once the model has seen the reload edge A of the reset released at x
  task automatic wait_reload(longint x);
    while (model.reload_hold || model.core_edge_index <= x + 1) begin
      step();
      if (model.core_edge_index > x + RELOAD_EDGES) begin
        fail($sformatf("bench: no reload seen within %0d edges of X at %0d", RELOAD_EDGES, x));
        return;
      end
    end
  endtask

  function automatic bit write_accepted_at(longint n);
    foreach (model.writes[id]) begin
      if (model.writes[id].accepted == n) return 1'b1;
    end
    return 1'b0;
  endfunction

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
    rs.time_ns   = $realtime + RING_PERIOD_NS / 2.0;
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

  // The next update can start six ring edges after this one.
  function automatic void ring_update_command();
    ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    repeat (5) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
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
        logic [31:0]  offset;
        value  = affine_vector(base, stride);
        k      = rng.below(8);
        offset = 32'(rng.below(1000)) + 32'd1;
        if (rng.percent(50)) begin
          // Lanes after k take another stride, so only one second difference is not 0.
          k = 1 + k % 6;
          for (int j = k + 1; j < 8; j++) begin
            value[32*j +: 32] = value[32*j +: 32] + offset * 32'(j - k);
          end
        end else begin
          value[32*k +: 32] = value[32*k +: 32] + offset;
        end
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

    // Full-mask writes with no contention commit three edges after acceptance.
    foreach (model.writes[id]) begin
      if (model.writes[id].accepted >= window_start && model.writes[id].committed >= 0
          && model.writes[id].committed != model.writes[id].accepted + 3) begin
        fail($sformatf("workload write of port %0d to r%0d accepted at edge %0d committed at edge %0d, expected %0d",
                       model.writes[id].port, model.writes[id].register_number, model.writes[id].accepted,
                       model.writes[id].committed, model.writes[id].accepted + 3));
      end
    end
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
    longint release_edge;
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
    release_edge  = model.core_edge_index;

    // Every port requests from X until the reload lets writes in at A+1.
    wait_reload(release_edge);
    traffic = TRAFFIC_RANDOM;
    if (!write_accepted_at(model.reload_edge + 1)) begin
      fail($sformatf("no write accepted at edge %0d, A+1 of the core reset with X at %0d", model.reload_edge + 1, release_edge));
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

    // The update during the first reset loads 000 into the shadow, also
    // when it meets the reload's handshake, so the reload applies 000 at A.
    // This one applies 101.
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
          // An update at K+2 of an update is held. The handshake at K+6
          // applies the segment as the shift at K+1 left it, which stops
          // compression.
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

  // ==========================================================================
  // Directed cases from the protocol models
  // ==========================================================================

  typedef longint edge_list_t [$];

  localparam int R0             = 0;
  localparam int R1             = 1;
  localparam int R5             = 5;
  localparam int PROBE_REGISTER = 203;
  localparam int WAIT_EDGES     = 400;

  string case_name;
  string cases_run;

  function automatic void case_fail(string reason);
    fail($sformatf("%0s: %0s", case_name, reason));
  endfunction

  function automatic logic [255:0] uniform_value();
    return affine_vector(rng.word(), 32'd0);
  endfunction

  function automatic logic [255:0] affine_value();
    return affine_vector(rng.word(), rng.word() | 32'd1);
  endfunction

  // A value that only the full form holds
  function automatic logic [255:0] full_value();
    logic [255:0] value;
    value = rng.vector();
    while (encode(value, 3'b111) != FORM_FULL) begin
      value = rng.vector();
    end
    return value;
  endfunction

  // Partial data whose merge with previous is stored full
  function automatic logic [255:0] scattering_data(logic [255:0] previous, logic [7:0] mask);
    logic [255:0] data;
    data = rng.vector();
    while (encode(merge(previous, mask, data), 3'b111) != FORM_FULL) begin
      data = rng.vector();
    end
    return data;
  endfunction

  function automatic string edge_text(edge_list_t edges);
    string text;
    text = "";
    foreach (edges[i]) begin
      text = {text, $sformatf(" %0d", edges[i])};
    end
    return (edges.size() == 0) ? " none" : text;
  endfunction

  // ------------------------------------------------------------------------
  // Lookups in the port history
  // ------------------------------------------------------------------------

  function automatic int find_write(int port, int r, int first);
    for (int id = first; id < model.writes.size(); id++) begin
      if (model.writes[id].port == port && model.writes[id].register_number == r) begin
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int find_result(int port, longint sampled);
    for (int i = model.results.size() - 1; i >= 0; i--) begin
      if (model.results[i].port == port && model.results[i].sampled == sampled) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic edge_list_t conflict_edges(int port, longint first, longint last);
    edge_list_t edges;
    foreach (model.results[i]) begin
      if (model.results[i].port == port && model.results[i].conflict
          && model.results[i].sampled >= first && model.results[i].sampled <= last) begin
        edges.push_back(model.results[i].sampled);
      end
    end
    return edges;
  endfunction

  function automatic bit writes_pending(int first);
    if (write_queue[0].size() > 0 || write_queue[1].size() > 0) begin
      return 1'b1;
    end
    for (int id = first; id < model.writes.size(); id++) begin
      if (model.writes[id].committed < 0 && !model.writes[id].dropped) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------------

  task automatic read_every_edge(int r, int edges);
    repeat (edges) begin
      plan_read(0, r);
      step();
    end
  endtask

  // rd0 reads r at every edge until the writes from id first on commit
  task automatic read_while_writing(int r, int first, int extra);
    int edges;
    edges = 0;
    while (writes_pending(first)) begin
      plan_read(0, r);
      step();
      edges++;
      if (edges > WAIT_EDGES) begin
        case_fail($sformatf("writes still outstanding after %0d edges of reads of r%0d", edges, r));
        return;
      end
    end
    read_every_edge(r, extra);
  endtask

  // One read on rd3 of a quiet bank
  task automatic read_register(int r, output read_result_t result);
    longint sampled;
    int     index;
    sampled = model.core_edge_index;
    plan_read(3, r);
    run_edges(READ_LATENCY + 2);
    index = find_result(3, sampled);
    if (index < 0) begin
      case_fail($sformatf("no result for the read of r%0d sampled at edge %0d", r, sampled));
      return;
    end
    result = model.results[index];
  endtask

  task automatic expect_register(int r, logic [255:0] value, bit uniform, string what);
    read_result_t result;
    read_register(r, result);
    if (failed) return;
    if (result.conflict) begin
      case_fail($sformatf("read of r%0d sampled at edge %0d on a quiet bank returned op3_conflict", r, result.sampled));
    end else if (result.data != value || result.uniform != uniform) begin
      case_fail($sformatf("r%0d read back %h with op3_uniform %0d, expected %0s %h with op3_uniform %0d",
                          r, result.data, result.uniform, what, value, uniform));
    end
  endtask

  // A uniform value is stored uniform exactly when compress_enable is applied.
  task automatic expect_compression(bit enabled, string when);
    read_result_t result;
    logic [255:0] value;
    value = uniform_value();
    write_and_settle(0, PROBE_REGISTER, 8'hff, value);
    read_register(PROBE_REGISTER, result);
    if (failed) return;
    if (result.conflict || result.data != value) begin
      case_fail($sformatf("read of r%0d %0s was not served with the value written", PROBE_REGISTER, when));
    end else if (result.uniform != enabled) begin
      case_fail($sformatf("a uniform value written %0s reads back with op3_uniform %0d, so the applied compress_enable is %0d, expected %0d",
                          when, result.uniform, result.uniform, enabled));
    end
  endtask

  // Ring edge that the next queued vector drives
  function automatic longint next_ring_edge();
    return model.ring_edge_index + ring_queue.size();
  endfunction

  // Returns once the core has seen a request of ring edge k (k+3 at the latest)
  task automatic wait_ring_edge(longint k);
    while (model.ring_edge_index <= k) begin
      step();
    end
    run_edges(10);
  endtask

  // ------------------------------------------------------------------------
  // Cases 1 and 2: a buffered write ahead of the other port's write
  // ------------------------------------------------------------------------

  task automatic case_buffered_write_first(int held);
    int           other;
    int           first;
    int           starved;
    int           older;
    int           younger;
    logic [255:0] final_value;

    other = 1 - held;
    write_and_settle(0, R1, 8'hff, affine_value());
    write_and_settle(0, R5, 8'hff, affine_value());
    write_and_settle(0, R0, 8'hff, full_value());
    final_value = full_value();

    // rd0 keeps bank 1's side read port, so the write to r5 waits in its pipeline.
    read_every_edge(R1, 4);
    first = model.writes.size();
    push_write(held, R5, 8'h0f, rng.vector());
    push_write(held, R0, 8'h3c, rng.vector());
    read_every_edge(R1, 2);
    push_write(other, R0, 8'hff, final_value);
    read_while_writing(R1, first, 4);
    quiesce(2);
    if (failed) return;

    starved = find_write(held, R5, first);
    older   = find_write(held, R0, first);
    younger = find_write(other, R0, first);
    if (starved < 0 || older < 0 || younger < 0) begin
      case_fail("bench: a write of the case was not accepted");
      return;
    end
    if (model.writes[older].accepted != model.writes[starved].accepted + 1
        || model.writes[younger].accepted != model.writes[older].accepted + 1) begin
      case_fail($sformatf("bench: writes accepted at edges %0d, %0d and %0d, expected three consecutive edges",
                          model.writes[starved].accepted, model.writes[older].accepted, model.writes[younger].accepted));
      return;
    end
    if (model.writes[starved].committed <= model.writes[younger].accepted) begin
      case_fail($sformatf("wb%0d's partial write to r5 committed at edge %0d under reads of r1, before wb%0d's write to r0 was accepted at edge %0d",
                          held, model.writes[starved].committed, other, model.writes[younger].accepted));
      return;
    end

    if (model.writes[older].committed >= model.writes[younger].committed) begin
      case_fail($sformatf("wb%0d's write to r0 accepted at edge %0d committed at edge %0d, not after wb%0d's accepted at edge %0d and committed at edge %0d",
                          other, model.writes[younger].accepted, model.writes[younger].committed,
                          held, model.writes[older].accepted, model.writes[older].committed));
      return;
    end
    expect_register(R0, final_value, 1'b0, $sformatf("wb%0d's data", other));
  endtask

  // ------------------------------------------------------------------------
  // Case 3: core reset with wb0_valid held high
  // ------------------------------------------------------------------------

  task automatic case_reset_with_write_offered();
    longint reset_edge;
    longint release_edge;
    longint reload_edge;
    int     first;
    int     resumed;
    int     dropped;

    for (int r = 60; r < 68; r++) begin
      push_write(r % 2, r, 8'hff, fresh_value(r % 4));
    end
    quiesce(2);

    // More writes on wb0 than it can take before the reset
    first = model.writes.size();
    for (int i = 0; i < 8; i++) begin
      push_write(0, 60 + i, (i % 2) ? 8'h33 : 8'hff, fresh_value(i % 4));
    end
    for (int i = 0; i < 4; i++) begin
      push_write(1, 64 + i, 8'hff, fresh_value(i));
    end
    for (int i = 0; i < 5; i++) begin
      for (int port = 0; port < 4; port++) begin
        plan_read(port, 60 + rng.below(8));
      end
      step();
    end

    reset_edge    = model.core_edge_index;
    reset_request = 1'b0;
    for (int i = 0; i < 6; i++) begin
      plan_read(i % 4, 60 + rng.below(8));
      step();
    end
    release_edge  = model.core_edge_index;
    reset_request = 1'b1;
    wait_reload(release_edge);
    reload_edge = model.reload_edge;
    run_edges(4);
    quiesce(2);
    if (failed) return;

    for (longint n = reset_edge; n <= reload_edge + 1; n++) begin
      if (!valid_log[n][0]) begin
        case_fail($sformatf("bench: wb0_valid was not held high at edge %0d", n));
        return;
      end
    end
    for (longint n = reset_edge + 1; n <= reload_edge; n++) begin
      if (ready_log[n][0]) begin
        case_fail($sformatf("wb0_ready sampled high at edge %0d, with R at %0d, X at %0d and A at %0d", n, reset_edge, release_edge, reload_edge));
        return;
      end
    end
    if (!ready_log[reload_edge + 1][0]) begin
      case_fail($sformatf("wb0_ready sampled low at edge %0d, A+1 of the reset", reload_edge + 1));
      return;
    end

    // Done pulses after R+1 belong only to writes accepted after the reset.
    for (longint n = reset_edge + 2; n <= reload_edge + 3; n++) begin
      if (done_log[n] != 2'b00) begin
        case_fail($sformatf("wb_done sampled %b at edge %0d, with R at %0d and no write accepted since", done_log[n], n, reset_edge));
        return;
      end
    end
    dropped = 0;
    resumed = -1;
    for (int id = first; id < model.writes.size(); id++) begin
      if (model.writes[id].accepted <= reset_edge) begin
        if (model.writes[id].committed > reset_edge) begin
          case_fail($sformatf("write of port %0d to r%0d committed at edge %0d, after R at %0d",
                              model.writes[id].port, model.writes[id].register_number, model.writes[id].committed, reset_edge));
          return;
        end
        if (model.writes[id].committed < 0) dropped++;
      end else if (model.writes[id].port == 0 && resumed < 0) begin
        resumed = id;
      end
    end
    if (dropped == 0) begin
      case_fail("bench: every write had committed by R, so none could be dropped");
      return;
    end
    if (resumed < 0 || model.writes[resumed].accepted != reload_edge + 1) begin
      case_fail($sformatf("first write of wb0 after the reset accepted at edge %0d, expected A+1 at %0d",
                          (resumed < 0) ? -1 : model.writes[resumed].accepted, reload_edge + 1));
      return;
    end
    if (model.writes[resumed].committed < 0) begin
      case_fail($sformatf("write of wb0 accepted at edge %0d got no wb0_done", reload_edge + 1));
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 4: two compressed commits to one bank
  // ------------------------------------------------------------------------

  task automatic case_shared_side_write();
    for (int round = 0; round < 4; round++) begin
      int           first;
      int           write0;
      int           write1;
      longint       accepted;
      logic [255:0] value0;
      logic [255:0] value1;

      value0 = round[0] ? affine_value() : uniform_value();
      value1 = round[1] ? affine_value() : uniform_value();
      write_and_settle(0, R0, 8'hff, full_value());
      write_and_settle(1, R4, 8'hff, full_value());

      first = model.writes.size();
      push_write(0, R0, 8'hff, value0);
      push_write(1, R4, 8'hff, value1);
      quiesce(2);
      if (failed) return;

      write0 = find_write(0, R0, first);
      write1 = find_write(1, R4, first);
      if (write0 < 0 || write1 < 0 || model.writes[write0].accepted != model.writes[write1].accepted) begin
        case_fail("bench: the two writes were not accepted at one edge");
        return;
      end
      accepted = model.writes[write0].accepted;

      // Full masks with no contention commit at a+3, and the second waits a cycle.
      if (model.writes[write0].committed == model.writes[write1].committed) begin
        case_fail($sformatf("wb0 (r0) and wb1 (r4) accepted at edge %0d both committed at edge %0d",
                            accepted, model.writes[write0].committed));
        return;
      end
      if (model.writes[write0].committed != accepted + 3 || model.writes[write1].committed != accepted + 4) begin
        case_fail($sformatf("wb0 (r0) and wb1 (r4) accepted at edge %0d committed at edges %0d and %0d, expected %0d and %0d",
                            accepted, model.writes[write0].committed, model.writes[write1].committed,
                            accepted + 3, accepted + 4));
        return;
      end
      expect_register(R0, value0, !round[0], "wb0's value");
      expect_register(R4, value1, !round[1], "wb1's value");
      if (failed) return;
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 5: one partial write under reads of its register
  // ------------------------------------------------------------------------

  task automatic case_starved_partial_write();
    for (int round = 0; round < 2; round++) begin
      logic [255:0] previous;
      logic [255:0] data;
      logic [255:0] merged;
      logic [7:0]   mask;
      int           requests;
      int           first;
      int           id;
      longint       accepted;
      longint       committed;
      longint       latency;
      edge_list_t   conflicts;

      // Round 0 merges to a full value (two requests), round 1 to an affine one.
      previous = uniform_value();
      if (round == 0) begin
        mask     = 8'h0f;
        data     = scattering_data(previous, mask);
        requests = 2;
      end else begin
        mask     = 8'hfe;
        data     = affine_vector(lane(previous, 0), rng.word() | 32'd1);
        requests = 1;
      end
      merged = merge(previous, mask, data);

      // Commit time with no read
      write_and_settle(0, R0, 8'hff, previous);
      first = model.writes.size();
      push_write(1, R0, mask, data);
      quiesce(2);
      if (failed) return;
      id      = find_write(1, R0, first);
      latency = model.writes[id].committed - model.writes[id].accepted;

      // The same write with rd0 reading r0 at every edge
      write_and_settle(0, R0, 8'hff, previous);
      model.results = {};
      read_every_edge(R0, 4);
      first = model.writes.size();
      push_write(1, R0, mask, data);
      read_while_writing(R0, first, 12);
      quiesce(2);
      if (failed) return;
      id        = find_write(1, R0, first);
      accepted  = model.writes[id].accepted;
      committed = model.writes[id].committed;
      conflicts = conflict_edges(0, accepted - 4, committed + 12);

      if (conflicts.size() != requests) begin
        case_fail($sformatf("wb1's partial write to r0 accepted at edge %0d and committed at edge %0d: rd0 conflicts at sampling edges%0s, expected %0d, one for each rule 5 grant",
                            accepted, committed, edge_text(conflicts), requests));
        return;
      end
      if (conflicts[0] < accepted + 15) begin
        case_fail($sformatf("rd0 conflict at sampling edge %0d, before rule 5 can starve a write accepted at edge %0d",
                            conflicts[0], accepted));
        return;
      end
      if (committed - accepted != latency + 16 * requests) begin
        case_fail($sformatf("wb1's partial write to r0 took %0d edges to commit under reads of r0 and %0d without, expected 16 more for each of its %0d requests",
                            committed - accepted, latency, requests));
        return;
      end
      if (requests == 2 && (conflicts[1] != committed - 1 || conflicts[1] - conflicts[0] < 17)) begin
        case_fail($sformatf("rd0 conflicts at sampling edges%0s for a full commit at edge %0d, expected the last at %0d and 16 served reads between",
                            edge_text(conflicts), committed, committed - 1));
        return;
      end

      // Reads from the done pulse on
      foreach (model.results[i]) begin
        if (model.results[i].port == 0 && model.results[i].sampled >= committed + 1
            && (model.results[i].conflict || model.results[i].data != merged)) begin
          case_fail($sformatf("rd0 read of r0 sampled at edge %0d, after wb1_done, returned conflict %0d data %h, expected the merged value %h",
                              model.results[i].sampled, model.results[i].conflict, model.results[i].data, merged));
          return;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 6: two partial writes starved on the side read port
  // ------------------------------------------------------------------------

  task automatic case_two_starved_writes();
    logic [255:0] previous0;
    logic [255:0] previous4;
    logic [255:0] data0;
    logic [255:0] data4;
    int           first;
    int           write0;
    int           write1;
    longint       accepted;
    longint       offset;
    edge_list_t   conflicts;

    // Both merges stay compressed, so only the old-value reads take a port from rd0.
    previous0 = uniform_value();
    previous4 = affine_value();
    data0     = affine_vector(lane(previous0, 0), rng.word() | 32'd1);
    data4     = affine_vector(lane(previous4, 0), 32'd0);

    // Commit time with no read
    write_and_settle(0, R0, 8'hff, previous0);
    write_and_settle(1, R4, 8'hff, previous4);
    first = model.writes.size();
    push_write(0, R0, 8'hfe, data0);
    push_write(1, R4, 8'hfe, data4);
    quiesce(2);
    if (failed) return;
    write0 = find_write(0, R0, first);
    offset = model.writes[write0].committed - model.writes[write0].accepted;

    // The same writes with rd0 reading r0 at every edge
    write_and_settle(0, R0, 8'hff, previous0);
    write_and_settle(1, R4, 8'hff, previous4);
    model.results = {};
    read_every_edge(R0, 4);
    first = model.writes.size();
    push_write(0, R0, 8'hfe, data0);
    push_write(1, R4, 8'hfe, data4);
    read_while_writing(R0, first, 12);
    quiesce(2);
    if (failed) return;

    write0 = find_write(0, R0, first);
    write1 = find_write(1, R4, first);
    if (model.writes[write0].accepted != model.writes[write1].accepted) begin
      case_fail("bench: the two writes were not accepted at one edge");
      return;
    end
    accepted  = model.writes[write0].accepted;
    conflicts = conflict_edges(0, accepted - 4, model.writes[write1].committed + 12);

    if (model.writes[write0].committed != accepted + offset + 16
        || model.writes[write1].committed != accepted + offset + 17) begin
      case_fail($sformatf("wb0 (r0) and wb1 (r4) accepted at edge %0d committed at edges %0d and %0d under reads of r0, expected %0d and %0d (old-value reads granted after 16 and 17 refusals)",
                          accepted, model.writes[write0].committed, model.writes[write1].committed,
                          accepted + offset + 16, accepted + offset + 17));
      return;
    end
    if (conflicts.size() != 2 || conflicts[1] != conflicts[0] + 1 || conflicts[0] < accepted + 15) begin
      case_fail($sformatf("rd0 conflicts at sampling edges%0s, expected two consecutive edges from %0d on, one for each rule 5 grant",
                          edge_text(conflicts), accepted + 15));
      return;
    end
    expect_register(R0, merge(previous0, 8'hfe, data0), 1'b0, "wb0's merged value");
    expect_register(R4, merge(previous4, 8'hfe, data4), 1'b1, "wb1's merged value");
  endtask

  // ------------------------------------------------------------------------
  // Case 7: the older write takes the main port twice
  // ------------------------------------------------------------------------

  task automatic case_main_port_taken_twice();
    logic [255:0] previous0;
    logic [255:0] data0;
    logic [255:0] value4;
    int           first;
    int           write0;
    int           write1;
    longint       accepted;
    longint       committed0;
    longint       committed1;
    edge_list_t   conflicts;
    edge_list_t   other;

    previous0 = full_value();
    data0     = scattering_data(previous0, 8'h0f);
    value4    = full_value();
    write_and_settle(0, R0, 8'hff, previous0);
    write_and_settle(1, R4, 8'hff, full_value());

    model.results = {};
    read_every_edge(R0, 4);
    first = model.writes.size();
    push_write(0, R0, 8'h0f, data0);
    push_write(1, R4, 8'hff, value4);
    read_while_writing(R0, first, 12);
    quiesce(2);
    if (failed) return;

    write0 = find_write(0, R0, first);
    write1 = find_write(1, R4, first);
    if (model.writes[write0].accepted != model.writes[write1].accepted) begin
      case_fail("bench: the two writes were not accepted at one edge");
      return;
    end
    accepted   = model.writes[write0].accepted;
    committed0 = model.writes[write0].committed;
    committed1 = model.writes[write1].committed;
    conflicts  = conflict_edges(0, accepted - 4, ((committed0 > committed1) ? committed0 : committed1) + 12);

    // wb0 may still be merging when wb1 is starved, so the commit order is open.
    if (committed1 > accepted + 3 + 18) begin
      case_fail($sformatf("wb1's full-mask write to r4 accepted at edge %0d committed at edge %0d, after more than 18 refusals from a+3",
                          accepted, committed1));
      return;
    end
    // One conflict for each rule 5 grant: both commits and wb0's old-value read
    foreach (conflicts[i]) begin
      if (conflicts[i] != committed0 - 1 && conflicts[i] != committed1 - 1) begin
        other.push_back(conflicts[i]);
      end
    end
    if (conflicts.size() != 3 || other.size() != 1 || other[0] < accepted + 15 || other[0] >= committed0 - 1) begin
      case_fail($sformatf("rd0 conflicts at sampling edges%0s, expected %0d and %0d for the commits at %0d (wb0) and %0d (wb1), and one before for wb0's old-value read",
                          edge_text(conflicts), committed0 - 1, committed1 - 1, committed0, committed1));
      return;
    end
    expect_register(R0, merge(previous0, 8'h0f, data0), 1'b0, "wb0's merged value");
    expect_register(R4, value4, 1'b0, "wb1's data");
  endtask

  // ------------------------------------------------------------------------
  // Case 8: a held-back full commit and a younger full commit
  // ------------------------------------------------------------------------

  task automatic case_held_commit_keeps_data();
    for (int round = 0; round < 2; round++) begin
      logic [255:0] previous0;
      logic [255:0] data0;
      logic [255:0] value4;
      int           first;
      int           write0;
      int           write1;
      int           index;
      longint       start;
      longint       offset;

      previous0 = round ? affine_value() : uniform_value();
      data0     = scattering_data(previous0, 8'h0f);
      value4    = full_value();
      write_and_settle(1, R8, 8'hff, full_value());

      // wb0's commit edge with no read
      write_and_settle(0, R0, 8'hff, previous0);
      write_and_settle(1, R4, 8'hff, full_value());
      first = model.writes.size();
      push_write(0, R0, 8'h0f, data0);
      push_write(1, R4, 8'hff, value4);
      quiesce(2);
      if (failed) return;
      write0 = find_write(0, R0, first);
      offset = model.writes[write0].committed - model.writes[write0].accepted;

      // Reads of r8 take the main port until then, so wb1's commit waits for
      // wb0's, and the read of r0 looks up in wb0's commit cycle. Whether wb1
      // may use the port that wb0's held-back commit leaves is not fixed, so
      // only the values are judged.
      write_and_settle(0, R0, 8'hff, previous0);
      write_and_settle(1, R4, 8'hff, full_value());
      model.results = {};
      first = model.writes.size();
      start = model.core_edge_index;
      push_write(0, R0, 8'h0f, data0);
      push_write(1, R4, 8'hff, value4);
      read_every_edge(R8, int'(offset) - 1);
      plan_read(0, R0);
      step();
      quiesce(2);
      if (failed) return;

      write0 = find_write(0, R0, first);
      write1 = find_write(1, R4, first);
      if (model.writes[write0].accepted != start || model.writes[write1].accepted != start) begin
        case_fail("bench: the two writes were not accepted at the planned edge");
        return;
      end
      if (model.writes[write1].committed < start + offset) begin
        case_fail($sformatf("bench: wb1's commit to r4 at edge %0d was not pending at edge %0d", model.writes[write1].committed, start + offset));
        return;
      end
      if (model.writes[write0].committed <= start + offset) begin
        case_fail($sformatf("wb0's full commit to r0 at edge %0d was not held back by rd0's read of r0 sampled at edge %0d",
                            model.writes[write0].committed, start + offset - 1));
        return;
      end
      index = find_result(0, start + offset - 1);
      if (index < 0) begin
        case_fail("bench: no result for the read of r0");
        return;
      end
      if (model.results[index].conflict || model.results[index].data != previous0
          || model.results[index].uniform != !round) begin
        case_fail($sformatf("rd0 read of r0 sampled at edge %0d, with both full commits pending, returned conflict %0d uniform %0d data %h, expected r0's previous value %h",
                            start + offset - 1, model.results[index].conflict, model.results[index].uniform,
                            model.results[index].data, previous0));
        return;
      end
      expect_register(R4, value4, 1'b0, "wb1's data");
      expect_register(R0, merge(previous0, 8'h0f, data0), 1'b0, "wb0's merged value");
      if (failed) return;
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 9: a compressed commit that loses the side write port
  // ------------------------------------------------------------------------

  task automatic case_refused_commit_not_bypassed();
    logic [255:0] previous0;
    logic [255:0] value0;
    logic [255:0] value4;
    int           first;
    int           write0;
    int           write1;
    int           index;
    longint       accepted;
    longint       committed0;
    longint       committed1;

    previous0 = full_value();
    value0    = uniform_value();
    value4    = affine_value();
    write_and_settle(0, R0, 8'hff, previous0);
    write_and_settle(1, R4, 8'hff, full_value());

    model.results = {};
    read_every_edge(R0, 2);
    first = model.writes.size();
    push_write(0, R4, 8'hff, value4);
    push_write(1, R0, 8'hff, value0);
    read_while_writing(R0, first, 10);
    quiesce(2);
    if (failed) return;

    write0 = find_write(0, R4, first);
    write1 = find_write(1, R0, first);
    if (model.writes[write0].accepted != model.writes[write1].accepted) begin
      case_fail("bench: the two writes were not accepted at one edge");
      return;
    end
    accepted   = model.writes[write0].accepted;
    committed0 = model.writes[write0].committed;
    committed1 = model.writes[write1].committed;
    if (committed0 != accepted + 3 || committed1 != accepted + 4) begin
      case_fail($sformatf("wb0 (r4) and wb1 (r0), compressed and accepted at edge %0d, committed at edges %0d and %0d, expected %0d and %0d",
                          accepted, committed0, committed1, accepted + 3, accepted + 4));
      return;
    end

    index = find_result(0, committed0 - 1);
    if (index < 0) begin
      case_fail("bench: no result for the read of r0 in the cycle of the competing commits");
      return;
    end
    if (model.results[index].conflict || model.results[index].uniform || model.results[index].data != previous0) begin
      case_fail($sformatf("rd0 read of r0 sampled at edge %0d, while wb1's commit to r0 was refused, returned conflict %0d op0_uniform %0d data %h, expected the full value %h with op0_uniform 0",
                          committed0 - 1, model.results[index].conflict, model.results[index].uniform,
                          model.results[index].data, previous0));
      return;
    end
    foreach (model.results[i]) begin
      if (model.results[i].port == 0 && model.results[i].sampled >= committed1 + 1
          && (model.results[i].conflict || !model.results[i].uniform || model.results[i].data != value0)) begin
        case_fail($sformatf("rd0 read of r0 sampled at edge %0d, after wb1_done, returned conflict %0d op0_uniform %0d data %h, expected the uniform value %h",
                            model.results[i].sampled, model.results[i].conflict, model.results[i].uniform,
                            model.results[i].data, value0));
        return;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 10: ring reset after an update
  // ------------------------------------------------------------------------

  task automatic case_update_then_ring_reset();
    quiesce(QUIET_EDGES);
    ring_transfer(ring_pattern(3'b110));
    ring_update_command();
    ring_wait();
    expect_compression(1'b0, "after an update to 110");
    if (failed) return;

    // The shadow is cleared by the reset, so a second update would apply 000.
    ring_transfer(ring_pattern(3'b111));
    ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
    repeat (4) ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    ring_wait();
    expect_compression(1'b1, "after an update to 111 at K and a ring reset from K+1");
    if (failed) return;
    repeat (20) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    ring_wait();
    expect_compression(1'b1, "twenty ring edges after the ring reset");
    if (failed) return;

    // Updates after the reset are taken again
    ring_transfer(ring_pattern(3'b110));
    ring_update_command();
    ring_wait();
    expect_compression(1'b0, "after an update to 110 following the ring reset");
    if (failed) return;
    ring_transfer(ring_pattern(3'b111));
    ring_update_command();
    ring_wait();
    expect_compression(1'b1, "after an update back to 111");
  endtask

  // ------------------------------------------------------------------------
  // Case 11: both resets after an update
  // ------------------------------------------------------------------------

  task automatic case_update_with_both_resets();
    for (int round = 0; round < 4; round++) begin
      longint update_edge;
      string  order;

      // Odd rounds release the core reset first. Rounds 2 and 3 assert it at
      // ring edge K+1 itself, the others when that edge's inputs are driven.
      order = round[0] ? "core released first" : "ring released first";
      quiesce(QUIET_EDGES);
      ring_transfer(ring_pattern(3'b010));
      update_edge = next_ring_edge();
      ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b1);
      repeat (4) ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);

      while (model.ring_edge_index <= update_edge + 1) begin
        step();
      end
      if (round[1]) run_edges(5);
      reset_request = 1'b0;
      if (round[0]) begin
        run_edges(8);
        reset_request = 1'b1;
        ring_wait();
      end else begin
        wait_ring_edge(update_edge + 6);
        reset_request = 1'b1;
        ring_wait();
      end

      expect_compression(1'b1, $sformatf("after an update to 010 and both resets, %0s", order));
      if (failed) return;
      repeat (20) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      ring_wait();
      expect_compression(1'b1, $sformatf("twenty ring edges after both resets, %0s", order));
      if (failed) return;
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 12: core reset between the capture's answer and its load
  // ------------------------------------------------------------------------

  task automatic case_core_reset_after_answer();
    for (int round = 0; round < 2; round++) begin
      longint capture_edge;
      longint expected [COUNTERS];
      longint checked;
      bit     moved;

      // Counters away from zero
      make_pool(8);
      for (int i = 0; i < 6; i++) begin
        push_write(i % 2, pool_register(), 8'hff, fresh_value(i % 4));
        plan_read(i % 4, pool_register());
        step();
      end
      quiesce(QUIET_EDGES);

      capture_edge = next_ring_edge();
      ring_capture_command(1'b0, 1'b0);
      ring_transfer(ring_pattern(3'b111));
      wait_ring_edge(capture_edge);
      if (!model.snapshot_counts_checked) begin
        case_fail("bench: the core was not quiet at the capture");
        return;
      end
      moved = 1'b0;
      for (int c = 0; c < COUNTERS; c++) begin
        expected[c] = model.snapshot_low[c];
        if (expected[c] != 0) moved = 1'b1;
      end
      if (!moved) begin
        case_fail("bench: every counter was 0 at the capture");
        return;
      end

      // The core has answered, and round 1 holds the reset past ring edge K+3.
      run_edges(10);
      reset_request = 1'b0;
      if (round == 0) begin
        run_edges(6);
      end else begin
        wait_ring_edge(capture_edge + 4);
      end
      reset_request = 1'b1;
      checked = model.snapshots_checked;
      ring_wait();

      if (model.snapshots_checked != checked + 1) begin
        case_fail("bench: the snapshot was not read out of the ring");
        return;
      end
      if (!model.snapshot_bits[SNAPSHOT_VALID]) begin
        case_fail($sformatf("snapshot of the capture at ring edge %0d read out with snapshot_valid 0 after a core reset that began after the answer",
                            capture_edge));
        return;
      end
      for (int c = 0; c < COUNTERS; c++) begin
        if (longint'(model.snapshot_bits[COUNTER_BASE + 32*c +: 32]) != expected[c]) begin
          case_fail($sformatf("counter %0d of the capture at ring edge %0d read out as %0d, expected %0d from before the core reset",
                              c, capture_edge, model.snapshot_bits[COUNTER_BASE + 32*c +: 32], expected[c]));
          return;
        end
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 13: capture after a ring reset abandoned one
  // ------------------------------------------------------------------------

  task automatic case_capture_after_abandoned();
    longint first_capture;
    longint abandoned [COUNTERS];
    longint checked;
    bit     same;

    quiesce(QUIET_EDGES);
    first_capture = next_ring_edge();
    ring_push(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
    repeat (4) ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    ring_capture_command(1'b0, 1'b0);
    ring_transfer(ring_pattern(3'b111));

    wait_ring_edge(first_capture);
    for (int c = 0; c < COUNTERS; c++) begin
      abandoned[c] = model.snapshot_low[c];
    end

    // Counters move after the first answer and settle before the second capture.
    run_edges(6);
    push_write(0, 60, 8'hff, full_value());
    for (int port = 0; port < 4; port++) begin
      plan_read(port, 60 + port);
    end
    step();
    quiesce(0);
    checked = model.snapshots_checked;
    ring_wait();

    if (model.snapshots_checked != checked + 1) begin
      case_fail("bench: the second snapshot was not read out of the ring");
      return;
    end
    if (!model.snapshot_counts_checked) begin
      case_fail("bench: the core was not quiet at the second capture");
      return;
    end
    same = 1'b1;
    for (int c = 0; c < COUNTERS; c++) begin
      if (longint'(model.snapshot_bits[COUNTER_BASE + 32*c +: 32]) != abandoned[c]) same = 1'b0;
    end
    if (same) begin
      case_fail($sformatf("capture at ring edge %0d loaded the snapshot answered for the capture at ring edge %0d, abandoned by the ring reset",
                          first_capture + 6, first_capture));
      return;
    end
    if (!model.snapshot_bits[SNAPSHOT_VALID]) begin
      case_fail("capture after the ring reset read out with snapshot_valid 0");
    end
  endtask

  // ==========================================================================
  // Review cases R12 to R16
  // ==========================================================================

  function automatic logic [255:0] form_value(int form);
    case (form)
      0:       return uniform_value();
      1:       return affine_value();
      default: return full_value();
    endcase
  endfunction

  function automatic string form_word(int form);
    return (form == 0) ? "uniform" : (form == 1) ? "affine" : "full";
  endfunction

  // ------------------------------------------------------------------------
  // R12: a read of r4 meets a full-mask full commit to r4
  // ------------------------------------------------------------------------

  // Rounds 0 to 2 read once, at a+2, so that the read's tag lookup shares the
  // cycle of the commit that no contention would place at a+3. Rounds 3 to 5
  // read at every edge until rule 5 grants the commit.
  task automatic review_read_meets_full_commit();
    for (int round = 0; round < 6; round++) begin
      int           form;
      bit           starved;
      string        label;
      logic [255:0] previous;
      logic [255:0] value;
      int           first;
      int           id;
      int           index;
      longint       start;
      longint       accepted;
      longint       committed;
      edge_list_t   conflicts;

      form     = round % 3;
      starved  = round >= 3;
      label    = $sformatf("%0s old value, %0s", form_word(form), starved ? "reads at every edge" : "one read at a+2");
      previous = form_value(form);
      value    = full_value();
      write_and_settle(0, R4, 8'hff, previous);
      model.results = {};
      first = model.writes.size();

      if (starved) begin
        read_every_edge(R4, 4);
        start = model.core_edge_index;
        push_write(1, R4, 8'hff, value);
        read_while_writing(R4, first, 6);
      end else begin
        start = model.core_edge_index;
        push_write(1, R4, 8'hff, value);
        run_edges(2);
        plan_read(0, R4);
        step();
      end
      quiesce(2);
      if (failed) return;

      id = find_write(1, R4, first);
      if (id < 0 || model.writes[id].accepted != start) begin
        case_fail($sformatf("bench: %0s: wb1's write to r4 was not accepted at edge %0d", label, start));
        return;
      end
      accepted  = model.writes[id].accepted;
      committed = model.writes[id].committed;
      conflicts = conflict_edges(0, accepted - 4, committed + 6);
      $display("INFO R12 %0s: wb1 full write to r4 accepted at edge %0d, committed at edge %0d, rd0 conflicts at%0s",
               label, accepted, committed, edge_text(conflicts));

      if (!starved) begin
        index = find_result(0, accepted + 2);
        if (committed <= accepted + 3) begin
          case_fail($sformatf("%0s: full commit to r4 at edge %0d was not held back by rd0's read of r4 sampled at edge %0d",
                              label, committed, accepted + 2));
          return;
        end
        if (index < 0) begin
          case_fail($sformatf("bench: %0s: no result for rd0's read sampled at edge %0d", label, accepted + 2));
          return;
        end
        if (model.results[index].conflict || model.results[index].data != previous
            || model.results[index].uniform != (form == 0)) begin
          case_fail($sformatf("%0s: rd0 read of r4 sampled at edge %0d returned conflict %0d op0_uniform %0d data %h, expected the previous value %h with op0_uniform %0d",
                              label, accepted + 2, model.results[index].conflict, model.results[index].uniform,
                              model.results[index].data, previous, form == 0));
          return;
        end
      end else begin
        if (committed - accepted > 3 + STARVE_EDGES + 2) begin
          case_fail($sformatf("%0s: full commit to r4 accepted at edge %0d committed at edge %0d, after more than 18 refusals",
                              label, accepted, committed));
          return;
        end
        if (conflicts.size() != 1 || conflicts[0] != committed - 1) begin
          case_fail($sformatf("%0s: rd0 conflicts at sampling edges%0s around the commit to r4 at edge %0d, expected exactly %0d",
                              label, edge_text(conflicts), committed, committed - 1));
          return;
        end
        foreach (model.results[i]) begin
          longint n;
          bit     earlier;
          n       = model.results[i].sampled;
          earlier = n <= committed - 2;
          if (model.results[i].port != 0 || n < accepted - 4 || n == committed - 1) continue;
          if (model.results[i].conflict
              || model.results[i].data != (earlier ? previous : value)
              || model.results[i].uniform != (earlier && form == 0)) begin
            case_fail($sformatf("%0s: rd0 read of r4 sampled at edge %0d, commit at edge %0d, returned conflict %0d op0_uniform %0d data %h, expected the %0s value %h",
                                label, n, committed, model.results[i].conflict, model.results[i].uniform,
                                model.results[i].data, earlier ? "previous" : "new", earlier ? previous : value));
            return;
          end
        end
      end
      expect_register(R4, value, 1'b0, "wb1's full value");
      if (failed) return;
    end
  endtask

  // ------------------------------------------------------------------------
  // R16: both write ports offering writes across the first edge of a reset
  // ------------------------------------------------------------------------

  // Each port writes its own two banks with full masks, so both accept at
  // every edge up to R and their writes commit at a+3. After the reset the
  // ports wait for the reload at A.
  task automatic review_write_across_reset();
    for (int round = 0; round < 2; round++) begin
      int     length;
      int     first;
      int     index;
      longint reset_edge;
      longint release_edge;
      longint reload_edge;
      int     after [2];

      length = 4 + 2 * round;
      for (int b = 0; b < 4; b++) begin
        write_and_settle(b % 2, 4 + b, 8'hff, fresh_value(b % 2));
      end
      for (int i = 0; i < 24; i++) begin
        push_write(0, (40 + i) * 4 + i % 2, 8'hff, fresh_value(i % 4));
        push_write(1, (40 + i) * 4 + 2 + i % 2, 8'hff, fresh_value((i + 1) % 4));
      end
      first = model.writes.size();

      // Compressed reads alongside, delivered up to R-7 and dropped after
      for (int i = 0; i < 8; i++) begin
        plan_read(2, 4);
        plan_read(3, 6);
        step();
      end
      reset_edge    = model.core_edge_index;
      reset_request = 1'b0;
      for (int i = 0; i < length; i++) begin
        plan_read(2, 4);
        plan_read(3, 6);
        step();
      end
      release_edge  = model.core_edge_index;
      reset_request = 1'b1;

      // A read at X is dropped, and one at X+1 is served.
      plan_read(0, 5);
      step();
      plan_read(0, 5);
      plan_read(1, 7);
      step();
      wait_reload(release_edge);
      reload_edge = model.reload_edge;
      quiesce(2);
      if (failed) return;

      for (longint n = reset_edge - 3; n <= reload_edge + 1; n++) begin
        if (valid_log[n] != 2'b11) begin
          case_fail($sformatf("bench: wb_valid sampled %b at edge %0d, not held high on both ports", valid_log[n], n));
          return;
        end
      end
      if (ready_log[reset_edge] != 2'b11) begin
        case_fail($sformatf("bench: wb_ready sampled %b at R (edge %0d), so no write was accepted there", ready_log[reset_edge], reset_edge));
        return;
      end
      for (longint n = reset_edge + 1; n <= reload_edge; n++) begin
        if (ready_log[n] != 2'b00) begin
          case_fail($sformatf("wb_ready sampled %b at edge %0d, with R at %0d, X at %0d and A at %0d",
                              ready_log[n], n, reset_edge, release_edge, reload_edge));
          return;
        end
      end
      if (ready_log[reload_edge + 1] != 2'b11) begin
        case_fail($sformatf("wb_ready sampled %b at edge %0d, A+1 of the reset", ready_log[reload_edge + 1], reload_edge + 1));
        return;
      end
      if (done_log[reset_edge + 1] != 2'b11) begin
        case_fail($sformatf("wb_done sampled %b at edge %0d, expected both pulses for the writes committed at R", done_log[reset_edge + 1], reset_edge + 1));
        return;
      end
      for (longint n = reset_edge + 2; n <= reload_edge + 4; n++) begin
        if (done_log[n] != 2'b00) begin
          case_fail($sformatf("wb_done sampled %b at edge %0d, with R at %0d and X at %0d", done_log[n], n, reset_edge, release_edge));
          return;
        end
      end

      // Writes from a = R-3 commit at R, and those from R-2 to R are dropped.
      after = '{-1, -1};
      for (int id = first; id < model.writes.size(); id++) begin
        longint a;
        a = model.writes[id].accepted;
        if (a == reset_edge - 3 && model.writes[id].committed != reset_edge) begin
          case_fail($sformatf("wb%0d's write accepted at R-3 (edge %0d) committed at edge %0d, expected R at %0d",
                              model.writes[id].port, a, model.writes[id].committed, reset_edge));
          return;
        end
        if (a >= reset_edge - 2 && a <= reset_edge && (!model.writes[id].dropped || model.writes[id].committed >= 0)) begin
          case_fail($sformatf("wb%0d's write accepted at edge %0d, R at %0d, committed at edge %0d instead of being dropped",
                              model.writes[id].port, a, reset_edge, model.writes[id].committed));
          return;
        end
        if (a > reset_edge && after[model.writes[id].port] < 0) begin
          after[model.writes[id].port] = id;
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (after[port] < 0 || model.writes[after[port]].accepted != reload_edge + 1 || model.writes[after[port]].committed < 0) begin
          case_fail($sformatf("first write of wb%0d after the reset accepted at edge %0d and committed at edge %0d, expected acceptance at A+1 (edge %0d) and a commit",
                              port, (after[port] < 0) ? -1 : model.writes[after[port]].accepted,
                              (after[port] < 0) ? -1 : model.writes[after[port]].committed, reload_edge + 1));
          return;
        end
      end

      if (find_result(0, release_edge) >= 0) begin
        case_fail($sformatf("rd0's read sampled at X (edge %0d) returned a result", release_edge));
        return;
      end
      for (int port = 0; port < 2; port++) begin
        index = find_result(port, release_edge + 1);
        if (index < 0 || model.results[index].conflict || !model.results[index].uniform) begin
          case_fail($sformatf("rd%0d's read sampled at X+1 (edge %0d) of a register not written since the reset was not served with op%0d_uniform 1",
                              port, release_edge + 1, port));
          return;
        end
      end
      $display("INFO R16 round %0d: R at edge %0d, X at edge %0d, A at edge %0d; writes accepted at R dropped on both ports, first writes accepted at A+1, read at X+1 served",
               round, reset_edge, release_edge, reload_edge);
    end
  endtask

  // ------------------------------------------------------------------------
  // Age order: three full commits waiting for one main port
  // ------------------------------------------------------------------------

  // rd0 reads the full register r16 at every edge, so bank 0's main port
  // goes to the read while three full-mask full writes wait for it: r4 and
  // r8 on the held port, then r12 on the other port one edge later. Once the
  // reads stop, the port must go to the oldest waiting write at every edge,
  // so r8 commits between r4 and r12. Odd rounds accept one more write
  // ahead of the three, which moves their age stamps to the other parity.
  task automatic review_waiting_commits_age();
    for (int round = 0; round < 4; round++) begin
      int           held;
      int           other;
      string        label;
      logic [255:0] older_value;
      logic [255:0] middle_value;
      logic [255:0] younger_value;
      int           first;
      int           older;
      int           middle;
      int           younger;
      longint       accepted;
      longint       older_commit;
      longint       middle_commit;
      longint       younger_commit;

      held          = round[1] ? 0 : 1;
      other         = 1 - held;
      label         = $sformatf("round %0d, r4 and r8 on wb%0d, r12 on wb%0d", round, held, other);
      older_value   = full_value();
      middle_value  = full_value();
      younger_value = full_value();
      write_and_settle(0, R16, 8'hff, full_value());
      if (round[0]) write_and_settle(other, R12, 8'hff, full_value());

      // Writes under reads of r16
      first = model.writes.size();
      read_every_edge(R16, 2);
      push_write(held, R4, 8'hff, older_value);
      push_write(held, R8, 8'hff, middle_value);
      read_every_edge(R16, 2);
      push_write(other, R12, 8'hff, younger_value);
      read_every_edge(R16, 8);
      quiesce(2);
      if (failed) return;

      older   = find_write(held, R4, first);
      middle  = find_write(held, R8, first);
      younger = find_write(other, R12, first);
      if (older < 0 || middle < 0 || younger < 0) begin
        case_fail($sformatf("bench: %0s: a write of the case was not accepted", label));
        return;
      end
      accepted = model.writes[older].accepted;
      if (model.writes[middle].accepted != accepted + 1 || model.writes[younger].accepted != accepted + 2) begin
        case_fail($sformatf("bench: %0s: writes accepted at edges %0d, %0d and %0d, expected three consecutive edges",
                            label, accepted, model.writes[middle].accepted, model.writes[younger].accepted));
        return;
      end
      older_commit   = model.writes[older].committed;
      middle_commit  = model.writes[middle].committed;
      younger_commit = model.writes[younger].committed;
      $display("INFO age_order %0s: accepted at edges %0d to %0d, committed r4 at %0d, r8 at %0d, r12 at %0d",
               label, accepted, accepted + 2, older_commit, middle_commit, younger_commit);

      // With no contention r12 would commit at a+3, so all three wait for the port.
      if (older_commit < accepted + 5) begin
        case_fail($sformatf("bench: %0s: wb%0d's write to r4 committed at edge %0d under reads of r16, before wb%0d's write to r12 accepted at edge %0d could commit",
                            label, held, older_commit, other, accepted + 2));
        return;
      end

      if (younger_commit < middle_commit) begin
        case_fail($sformatf("%0s: wb%0d's full commit to r12 accepted at edge %0d committed at edge %0d, ahead of wb%0d's older full commit to r8 accepted at edge %0d and committed at edge %0d, both waiting for bank 0's main port",
                            label, other, accepted + 2, younger_commit, held, accepted + 1, middle_commit));
        return;
      end
      if (middle_commit != older_commit + 1 || younger_commit != middle_commit + 1) begin
        case_fail($sformatf("%0s: full commits to r4, r8 and r12 at edges %0d, %0d and %0d, expected one at every edge from %0d as bank 0's main port is free",
                            label, older_commit, middle_commit, younger_commit, older_commit));
        return;
      end

      expect_register(R4, older_value, 1'b0, $sformatf("wb%0d's full value", held));
      expect_register(R8, middle_value, 1'b0, $sformatf("wb%0d's full value", held));
      expect_register(R12, younger_value, 1'b0, $sformatf("wb%0d's full value", other));
      if (failed) return;
    end
  endtask

  // ------------------------------------------------------------------------
  // R13 and R14: the ring handshakes, the reload and the resets
  // ------------------------------------------------------------------------

  longint counters_read [COUNTERS];

  task automatic set_enables(bit [2:0] enables);
    quiesce(QUIET_EDGES);
    ring_transfer(ring_pattern(enables));
    ring_update_command();
    ring_wait();
  endtask

  // Counters captured on a quiet core, as read out of the ring
  task automatic read_counters();
    longint checked;
    checked = model.snapshots_checked;
    capture_counters(1'b0, ring_pattern(3'b000));
    ring_wait();
    if (failed) return;
    if (model.snapshots_checked != checked + 1) begin
      case_fail("bench: the snapshot was not read out of the ring");
      return;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      counters_read[c] = longint'(model.snapshot_bits[COUNTER_BASE + 32*c +: 32]);
    end
  endtask

  function automatic string counter_text();
    return $sformatf("full_writes %0d, uniform_writes %0d, affine_writes %0d, full_reads %0d, compressed_reads %0d, read_conflicts %0d, write_stall_cycles %0d",
                     counters_read[FULL_WRITES], counters_read[UNIFORM_WRITES], counters_read[AFFINE_WRITES],
                     counters_read[FULL_READS], counters_read[COMPRESSED_READS], counters_read[READ_CONFLICTS],
                     counters_read[WRITE_STALL_CYCLES]);
  endfunction

  // Core reset of the given length with a uniform write to the probe
  // register offered from R+1 on. Returns after the reload.
  task automatic core_reset_with_write(int length, logic [255:0] value, output longint reset_edge,
                                       output longint release_edge, output longint reload_edge);
    reset_request = 1'b0;
    reset_edge    = model.core_edge_index;
    step();
    push_write(0, PROBE_REGISTER, 8'hff, value);
    run_edges(length - 1);
    reset_request = 1'b1;
    release_edge  = model.core_edge_index;
    wait_reload(release_edge);
    reload_edge = model.reload_edge;
  endtask

  // The first write after a reset is accepted at A+1 and reads back with
  // op3_uniform equal to the applied compress_enable.
  task automatic expect_reload_write(int first, longint reload_edge, logic [255:0] value, bit compressed, string when);
    int           id;
    read_result_t result;
    quiesce(2);
    if (failed) return;
    id = find_write(0, PROBE_REGISTER, first);
    if (id < 0 || model.writes[id].accepted != reload_edge + 1) begin
      case_fail($sformatf("%0s: the write offered through the reset was accepted at edge %0d, expected A+1 at %0d",
                          when, (id < 0) ? -1 : model.writes[id].accepted, reload_edge + 1));
      return;
    end
    read_register(PROBE_REGISTER, result);
    if (failed) return;
    if (result.conflict || result.data != value || result.uniform != compressed) begin
      case_fail($sformatf("%0s: uniform write accepted at edge %0d read back with conflict %0d op3_uniform %0d, expected op3_uniform %0d",
                          when, reload_edge + 1, result.conflict, result.uniform, compressed));
    end
  endtask

  // An update, with a capture at the same ring edge, seen by the core inside
  // its reset. Rounds release the reset ever closer to the update, the last
  // one after the core has seen it.
  task automatic ring_update_in_core_reset(int rounds);
    int delays [4];
    delays = '{12, 7, 6, 4};
    for (int round = 0; round < rounds; round++) begin
      longint       reset_edge;
      longint       release_edge;
      longint       reload_edge;
      longint       update_edge;
      logic [255:0] value;
      int           first;

      set_enables(3'b111);
      quiesce(QUIET_EDGES);
      ring_transfer(ring_pattern(3'b110));
      ring_wait();
      expect_compression(1'b1, "with 110 shifted in and no update");
      if (failed) return;

      quiesce(QUIET_EDGES);
      first         = model.writes.size();
      value         = uniform_value();
      reset_request = 1'b0;
      reset_edge    = model.core_edge_index;
      step();
      push_write(0, PROBE_REGISTER, 8'hff, value);
      run_edges(3);
      update_edge = next_ring_edge();
      ring_push(1'b1, 1'b0, 1'b0, 1'b1, 1'b1);
      repeat (5) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      while (model.ring_edge_index <= update_edge) begin
        step();
      end
      run_edges(delays[round]);
      reset_request = 1'b1;
      release_edge  = model.core_edge_index;
      wait_reload(release_edge);
      reload_edge = model.reload_edge;
      $display("INFO %0s update in core reset, round %0d: R at edge %0d, update at ring edge %0d, X at edge %0d, A at edge %0d from ring edge %0d",
               case_name, round, reset_edge, update_edge, release_edge, reload_edge, model.reload_ring_edge);
      expect_reload_write(first, reload_edge, value, 1'b0, $sformatf("update at ring edge %0d in the core reset", update_edge));
      if (failed) return;

      read_counters();
      if (failed) return;
      if (counters_read[UNIFORM_WRITES] != 0 || counters_read[FULL_WRITES] != 1) begin
        case_fail($sformatf("counters after the reload read %0s, expected one full write and no uniform write with compress_enable 0",
                            counter_text()));
        return;
      end
    end
    set_enables(3'b111);
  endtask

  // The capture in reset is checked on its own: snapshot_valid 0, counters 0.
  task automatic capture_in_core_reset();
    longint capture_edge;
    longint checked;
    quiesce(QUIET_EDGES);
    reset_request = 1'b0;
    run_edges(2);
    capture_edge = next_ring_edge();
    ring_capture_command(1'b0, 1'b0);
    wait_ring_edge(capture_edge);
    reset_request = 1'b1;
    checked = model.snapshots_checked;
    ring_transfer(ring_pattern(3'b111));
    ring_wait();
    if (model.snapshots_checked != checked + 1) begin
      case_fail("bench: the snapshot of the capture in reset was not read out");
      return;
    end
    if (model.snapshot_bits[SNAPSHOT_VALID] || model.snapshot_bits[227:COUNTER_BASE] != '0) begin
      case_fail($sformatf("capture at ring edge %0d, seen by the core in reset, read out with snapshot_valid %0d and counters not all 0",
                          capture_edge, model.snapshot_bits[SNAPSHOT_VALID]));
      return;
    end
    $display("INFO R13 capture at ring edge %0d in core reset: snapshot_valid 0, counters 0", capture_edge);
  endtask

  // After an update to 010 the counters stop. They count again from X+1
  // until A, and the update holds after the reload.
  task automatic core_reset_after_update();
    longint       reset_edge;
    longint       release_edge;
    longint       reload_edge;

    set_enables(3'b010);
    expect_compression(1'b0, "after an update to 010");
    if (failed) return;
    quiesce(QUIET_EDGES);
    reset_request = 1'b0;
    reset_edge    = model.core_edge_index;
    run_edges(4);
    reset_request = 1'b1;
    release_edge  = model.core_edge_index;
    step();
    for (int i = 0; i < 4; i++) begin
      plan_read(0, 4 * (i + 1));
      step();
    end
    wait_reload(release_edge);
    reload_edge = model.reload_edge;
    if (reload_edge <= release_edge + 4 + READ_LATENCY + 1) begin
      case_fail($sformatf("bench: A at edge %0d comes before the four reads from X+1 (X at %0d) have returned", reload_edge, release_edge));
      return;
    end
    push_write(0, PROBE_REGISTER, 8'hff, uniform_value());
    for (int i = 0; i < 4; i++) begin
      plan_read(1, 4 * (i + 1) + 1);
      step();
    end
    quiesce(2);
    read_counters();
    if (failed) return;
    $display("INFO R13 core reset after an update to 010: R at edge %0d, X at edge %0d, A at edge %0d; counters %0s",
             reset_edge, release_edge, reload_edge, counter_text());
    if (counters_read[COMPRESSED_READS] != 4 || counters_read[FULL_READS] != 0
        || counters_read[FULL_WRITES] != 0 || counters_read[UNIFORM_WRITES] != 0) begin
      case_fail($sformatf("counters read %0s, expected only the four reads served between X+1 and A", counter_text()));
      return;
    end
    expect_compression(1'b0, "after a core reset that followed an update to 010");
    if (failed) return;
    set_enables(3'b111);
  endtask

  // A ring reset clears the shadow, and the core keeps its enables until a
  // core reset reloads the defaults.
  task automatic ring_reset_then_core_reset();
    longint       reset_edge;
    longint       release_edge;
    longint       reload_edge;
    logic [255:0] value;
    int           first;

    set_enables(3'b110);
    expect_compression(1'b0, "after an update to 110");
    if (failed) return;
    repeat (4) ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    ring_wait();
    expect_compression(1'b0, "after a ring reset that followed an update to 110");
    if (failed) return;
    quiesce(QUIET_EDGES);
    first = model.writes.size();
    value = uniform_value();
    core_reset_with_write(6, value, reset_edge, release_edge, reload_edge);
    $display("INFO R13 ring reset then core reset: R at edge %0d, X at edge %0d, A at edge %0d from ring edge %0d",
             reset_edge, release_edge, reload_edge, model.reload_ring_edge);
    expect_reload_write(first, reload_edge, value, 1'b1, "after a ring reset and then a core reset");
  endtask

  // A ring reset from K+j after an update and a capture at K
  task automatic ring_reset_in_update();
    for (int delay = 1; delay <= 4; delay++) begin
      longint update_edge;

      set_enables(3'b111);
      quiesce(QUIET_EDGES);
      ring_transfer(ring_pattern(3'b110));
      ring_wait();
      update_edge = next_ring_edge();
      ring_push(1'b1, 1'b0, 1'b0, 1'b1, 1'b1);
      repeat (delay - 1) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      repeat (4) ring_push(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
      ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      ring_wait();
      expect_compression(1'b0, $sformatf("after an update to 110 at ring edge %0d and a ring reset from K+%0d", update_edge, delay));
      if (failed) return;

      // A false request would now apply the cleared shadow, all 1.
      repeat (20) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
      ring_wait();
      expect_compression(1'b0, $sformatf("twenty ring edges after the ring reset from K+%0d", delay));
      if (failed) return;

      // The segment shifts out zeros, and an update is taken again.
      ring_transfer(ring_pattern(3'b111));
      ring_update_command();
      ring_wait();
      expect_compression(1'b1, $sformatf("after an update to 111 following the ring reset from K+%0d", delay));
      if (failed) return;
      $display("INFO R14 update and capture at ring edge %0d, ring reset from K+%0d: update applied, no later request, segment zero after the reset",
               update_edge, delay);
    end
  endtask

  // A core reset inside a long ring reset. No reload starts until the ring
  // reset ends, and the cleared shadow gives the defaults.
  task automatic core_reset_in_ring_reset();
    longint       reset_edge;
    longint       release_edge;
    longint       reload_edge;
    longint       ring_release;
    logic [255:0] value;
    int           first;

    set_enables(3'b110);
    expect_compression(1'b0, "after an update to 110");
    if (failed) return;
    quiesce(QUIET_EDGES);
    ring_release = next_ring_edge() + 12;
    repeat (12) ring_push(1'b0, 1'b0, 1'b0, 1'b1, 1'b1);
    ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    while (model.ring_edge_index <= ring_release - 10) begin
      step();
    end
    first = model.writes.size();
    value = uniform_value();
    core_reset_with_write(6, value, reset_edge, release_edge, reload_edge);
    $display("INFO %0s core reset in a ring reset released at ring edge %0d: R at edge %0d, X at edge %0d, A at edge %0d from ring edge %0d",
             case_name, ring_release, reset_edge, release_edge, reload_edge, model.reload_ring_edge);
    if (model.reload_ring_edge != ring_release + 1) begin
      case_fail($sformatf("reload from ring edge %0d, expected X+1 (%0d) of the ring reset", model.reload_ring_edge, ring_release + 1));
      return;
    end
    expect_reload_write(first, reload_edge, value, 1'b1, "after a core reset inside a ring reset");
    ring_wait();
  endtask

  // ------------------------------------------------------------------------
  // R17: updates held while the update handshake is busy
  // ------------------------------------------------------------------------

  localparam int STREAM_BASE   = 8;
  localparam int STREAM_LENGTH = 192;

  // Segment bits as ring edge K+j sees them with a shift at every edge from
  // K on. Bits j+2 to j are what an update at K+j loads: 000 at K to K+2,
  // then 100, 010 and 101 at K+5, and 110 at K+12.
  localparam bit [14:0] HELD_PATTERN = 15'b110_0000_1010_0000;

  // Uniform writes on wb0, one register each, so that every stored tag shows
  // the compress_enable applied around its commit
  function automatic int queue_stream();
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      push_write(0, STREAM_BASE + i, 8'hff, uniform_value());
    end
    return model.writes.size();
  endfunction

  // Last update handshake of the model started at a ring edge
  function automatic int find_update(longint ring_edge);
    for (int i = model.update_history.size() - 1; i >= 0; i--) begin
      if (model.update_history[i].ring_edge == ring_edge) return i;
    end
    return -1;
  endfunction

  function automatic string cause_word(update_cause_t cause);
    return (cause == CAUSE_RELOAD) ? "reload" : (cause == CAUSE_PENDING) ? "held update" : "update";
  endfunction

  // The model must start exactly these update handshakes from first to last
  function automatic string check_updates(longint first, longint last, longint edges [$],
                                          update_cause_t causes [$], bit [2:0] values [$]);
    int count;
    count = 0;
    foreach (model.update_history[i]) begin
      longint j;
      j = model.update_history[i].ring_edge;
      if (j >= first && j <= last) count++;
    end
    if (count != edges.size()) begin
      return $sformatf("bench: the model started %0d update handshakes from ring edge %0d to %0d, expected %0d",
                       count, first, last, edges.size());
    end
    foreach (edges[e]) begin
      int index;
      index = find_update(edges[e]);
      if (index < 0) begin
        return $sformatf("bench: the model started no update handshake at ring edge %0d", edges[e]);
      end
      if (model.update_history[index].cause != causes[e] || model.update_history[index].value != values[e]) begin
        return $sformatf("bench: the model started a %0s applying %b at ring edge %0d, expected a %0s applying %b",
                         cause_word(model.update_history[index].cause), model.update_history[index].value,
                         edges[e], cause_word(causes[e]), values[e]);
      end
    end
    return "";
  endfunction

  // Reads the stream back on rd3. Change c is applied at edge k+2 or k+3 of
  // its handshake (k in change_edges), so a write accepted by k-1 has
  // committed under the setting before it, and one accepted from k+4 on
  // takes the setting after it. Writes in between may take either.
  task automatic check_stream(int first, longint change_edges [$], bit compress [$], string what);
    longint sampled [STREAM_LENGTH];
    int     judged [8];
    longint switched [8];
    string  text;

    quiesce(2);
    if (failed) return;
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      sampled[i] = model.core_edge_index;
      plan_read(3, STREAM_BASE + i);
      step();
    end
    run_edges(READ_LATENCY + 2);
    if (failed) return;

    for (int c = 0; c < 8; c++) begin
      judged[c]   = 0;
      switched[c] = -1;
    end
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      int     id;
      int     index;
      int     setting;
      longint a;
      bit     uniform;

      id    = find_write(0, STREAM_BASE + i, first);
      index = find_result(3, sampled[i]);
      if (id < 0 || index < 0 || model.results[index].conflict) begin
        case_fail($sformatf("bench: %0s: stream write to r%0d not accepted or not read back", what, STREAM_BASE + i));
        return;
      end
      a       = model.writes[id].accepted;
      uniform = model.results[index].uniform;

      // Setting in force for the whole flight, -1 inside a change
      setting = change_edges.size();
      for (int c = change_edges.size() - 1; c >= 0; c--) begin
        if (a <= change_edges[c] - 1) setting = c;
      end
      if (setting > 0 && a < change_edges[setting - 1] + 4) begin
        setting = -1;
      end
      for (int c = 0; c < change_edges.size(); c++) begin
        if (switched[c] < 0 && a >= change_edges[c] - 3 && uniform == compress[c + 1]) begin
          switched[c] = a;
        end
      end
      if (setting < 0) continue;
      judged[setting]++;
      if (uniform != compress[setting]) begin
        case_fail($sformatf("%0s: uniform write to r%0d accepted at edge %0d read back with op3_uniform %0d, expected %0d %0s the update handshake with k = %0d",
                            what, STREAM_BASE + i, a, uniform, compress[setting], (setting == 0) ? "before" : "after",
                            (setting == 0) ? change_edges[0] : change_edges[setting - 1]));
        return;
      end
    end

    // Both sides of every change must hold writes.
    text = "";
    for (int c = 0; c <= change_edges.size(); c++) begin
      if (judged[c] == 0) begin
        case_fail($sformatf("bench: %0s: no stream write fell under setting %0d of %0d", what, c, change_edges.size()));
        return;
      end
    end
    foreach (change_edges[c]) begin
      text = {text, $sformatf(" k = %0d, first write stored %0s accepted at edge %0d;", change_edges[c],
                              compress[c + 1] ? "uniform" : "full", switched[c])};
    end
    $display("INFO %0s %0s:%0s %0d writes checked", case_name, what, text, STREAM_LENGTH);
  endtask

  // Updates at K+1 to K+5 of a handshake started at K, each loading another
  // value, and an update at K+12. In round 0 K is the reload after a core
  // reset, in round 1 an ordinary update.
  task automatic updates_while_busy();
    for (int round = 0; round < 2; round++) begin
      longint       start;
      longint       reset_edge;
      longint       release_edge;
      longint       reload_edge;
      longint       starts;
      longint       first_edge;
      longint       held_edge;
      longint       late_edge;
      int           first;
      bit [227:0]   pattern;
      string        label;
      string        error;
      longint       changes [$];
      bit           settings [$];

      label   = round ? "after an update" : "after a reload";
      pattern = ring_pattern(3'b000);
      if (round == 0) begin
        // Round 0 cannot shift at K, so the pattern starts one bit later.
        set_enables(3'b110);
        pattern[13:0] = HELD_PATTERN[14:1];
      end else begin
        set_enables(3'b111);
        pattern[14:0] = HELD_PATTERN;
      end
      quiesce(QUIET_EDGES);
      ring_transfer(pattern);
      ring_wait();
      expect_compression(round[0], $sformatf("%0s, before the updates", label));
      if (failed) return;
      quiesce(QUIET_EDGES);

      if (round == 0) begin
        // The ring vectors from K+1 on are filled in once the reload has started.
        repeat (30) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
        starts        = model.reload_starts;
        reset_request = 1'b0;
        reset_edge    = model.core_edge_index;
        step();
        first = queue_stream();
        run_edges(3);
        reset_request = 1'b1;
        release_edge  = model.core_edge_index;
        while (model.reload_starts == starts && model.core_edge_index < release_edge + RELOAD_EDGES) begin
          step();
        end
        start = model.update_edge;
        if (model.reload_starts == starts || model.ring_edge_index != start + 1) begin
          case_fail("bench: no reload started, or ring edge K+1 of the reload passed before its vector was set");
          return;
        end
        for (int j = 1; j <= 12; j++) begin
          ring_queue[j - 1].shift   = j < 12;
          ring_queue[j - 1].data_in = rng.next()[7];
          ring_queue[j - 1].update  = j <= 5 || j == 12;
        end
        wait_reload(release_edge);
        reload_edge = model.reload_edge;
        if (model.reload_ring_edge != start) begin
          case_fail($sformatf("bench: A at edge %0d came from ring edge %0d, not from the reload started at ring edge %0d",
                              reload_edge, model.reload_ring_edge, start));
          return;
        end
      end else begin
        // A quiet ring edge first, so that writes commit before K.
        start = next_ring_edge() + 1;
        ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
        for (int j = 0; j <= 12; j++) begin
          ring_push(1'b1, j < 12, rng.next()[7], 1'b0, j <= 5 || j == 12);
        end
        first = queue_stream();
      end
      ring_wait();

      error = check_updates(start, start + 12, '{start, start + 6, start + 12},
                            '{round ? CAUSE_UPDATE : CAUSE_RELOAD, CAUSE_PENDING, CAUSE_UPDATE},
                            '{round ? 3'b000 : 3'b110, 3'b101, 3'b110});
      if (error != "") begin
        case_fail(error);
        return;
      end
      first_edge = model.update_history[find_update(start)].first_core_edge;
      held_edge  = model.update_history[find_update(start + 6)].first_core_edge;
      late_edge  = model.update_history[find_update(start + 12)].first_core_edge;

      // The stream of round 0 starts at A+1, after the reload's change.
      if (round == 0) begin
        changes  = '{held_edge, late_edge};
        settings = '{1'b0, 1'b1, 1'b0};
      end else begin
        changes  = '{first_edge, held_edge, late_edge};
        settings = '{1'b1, 1'b0, 1'b1, 1'b0};
      end
      check_stream(first, changes, settings,
                   $sformatf("%0s at ring edge %0d, updates at K+1 to K+5 and K+12", label, start));
      if (failed) return;
      expect_compression(1'b0, $sformatf("after the update to 110 at ring edge %0d", start + 12));
      if (failed) return;
      if (round == 0) begin
        $display("INFO R17 reload at ring edge %0d: R at edge %0d, X at edge %0d, A at edge %0d; 101 of K+5 applied by the held update of K+6 (k = %0d)",
                 start, reset_edge, release_edge, reload_edge, held_edge);
      end else begin
        $display("INFO R17 update at ring edge %0d (k = %0d): 101 of K+5 applied by the held update of K+6 (k = %0d)",
                 start, first_edge, held_edge);
      end
    end
    set_enables(3'b111);
  endtask

  // Review cases one after another, +item=R12 for one alone
  function automatic bit review_chosen(string item);
    case_name     = item;
    model.results = {};
    if (failed || (only_item != "" && only_item != item)) begin
      return 1'b0;
    end
    cases_run = {cases_run, " ", item};
    return 1'b1;
  endfunction

  task automatic test_review();
    start_resets();
    edge_logging       = 1'b1;
    model.keep_results = 1'b1;
    if (review_chosen("R12"))       review_read_meets_full_commit();
    if (review_chosen("R16"))       review_write_across_reset();
    if (review_chosen("age_order")) review_waiting_commits_age();
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();
    if (!failed) begin
      $display("INFO review cases passed:%0s", cases_run);
    end
  endtask

  task automatic test_ring_cases();
    start_resets();
    edge_logging       = 1'b1;
    model.keep_results = 1'b1;
    if (review_chosen("R13a")) ring_update_in_core_reset(4);
    if (review_chosen("R13b")) capture_in_core_reset();
    if (review_chosen("R13c")) core_reset_after_update();
    if (review_chosen("R13d")) ring_reset_then_core_reset();
    if (review_chosen("R14a")) ring_reset_in_update();
    if (review_chosen("R14b")) core_reset_in_ring_reset();
    if (review_chosen("R17"))  updates_while_busy();
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();
    if (!failed) begin
      $display("INFO ring cases passed:%0s", cases_run);
    end
  endtask

  // ------------------------------------------------------------------------
  // Case 15: the ring repeats the reload through a long core reset
  // ------------------------------------------------------------------------

  // A second reload after A would keep the handshake busy, so an update
  // seven ring edges after the reload's start would be held and applied six
  // ring edges late. The write stream shows the edge at which it applies.
  task automatic case_reload_repeated();
    longint       reset_edge;
    longint       release_edge;
    longint       reload_edge;
    longint       starts;
    longint       update_edge;
    logic [255:0] value;
    int           first;
    int           stream;
    string        error;

    set_enables(3'b110);
    quiesce(QUIET_EDGES);
    ring_transfer(ring_pattern(3'b111));
    ring_wait();
    starts = model.reload_starts;
    first  = model.writes.size();
    value  = uniform_value();
    core_reset_with_write(300, value, reset_edge, release_edge, reload_edge);
    if (failed) return;
    if (model.reload_starts - starts < 3) begin
      case_fail($sformatf("bench: the ring started %0d reloads for the reset from edge %0d to %0d, expected several in the reset",
                          model.reload_starts - starts, reset_edge, release_edge));
      return;
    end
    update_edge = model.reload_ring_edge + 7;
    while (next_ring_edge() < update_edge) begin
      ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    end
    if (next_ring_edge() != update_edge) begin
      case_fail("bench: the reload's ring edge had passed before the update was queued");
      return;
    end
    ring_update_command();
    stream = queue_stream();
    ring_wait();
    expect_reload_write(first, reload_edge, value, 1'b0, "after a reload repeated through a long core reset");
    if (failed) return;
    error = check_updates(update_edge - 6, update_edge, '{update_edge}, '{CAUSE_UPDATE}, '{3'b111});
    if (error != "") begin
      case_fail(error);
      return;
    end
    check_stream(stream, '{model.update_history[find_update(update_edge)].first_core_edge}, '{1'b0, 1'b1},
                 $sformatf("update at ring edge %0d, seven after the reload's start", update_edge));
    if (failed) return;
    expect_compression(1'b1, $sformatf("after an update at ring edge %0d, seven after the reload's start", update_edge));
    if (failed) return;
    $display("INFO case 15: %0d reloads started for the reset from edge %0d to %0d, A at edge %0d from ring edge %0d, update at ring edge %0d taken",
             model.reload_starts - starts, reset_edge, release_edge, reload_edge, model.reload_ring_edge, update_edge);
  endtask

  // ------------------------------------------------------------------------
  // Case 16: two captures six ring edges apart
  // ------------------------------------------------------------------------

  task automatic case_capture_again();
    longint first_capture;
    longint earlier [COUNTERS];
    longint checked;
    bit     same;

    quiesce(QUIET_EDGES);
    first_capture = next_ring_edge();
    ring_push(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
    repeat (5) ring_push(1'b1, 1'b0, 1'b0, 1'b0, 1'b0);
    ring_capture_command(1'b0, 1'b0);
    ring_transfer(ring_pattern(3'b111));

    // Counts move after the first answer and settle before the second.
    wait_ring_edge(first_capture);
    for (int c = 0; c < COUNTERS; c++) begin
      earlier[c] = model.snapshot_low[c];
    end
    push_write(1, 61, 8'hff, full_value());
    for (int port = 0; port < 4; port++) begin
      plan_read(port, 61 + port);
    end
    step();
    quiesce(0);
    checked = model.snapshots_checked;
    ring_wait();

    if (model.snapshots_checked != checked + 1 || !model.snapshot_counts_checked) begin
      case_fail("bench: the second snapshot was not read out from a quiet core");
      return;
    end
    same = 1'b1;
    for (int c = 0; c < COUNTERS; c++) begin
      if (longint'(model.snapshot_bits[COUNTER_BASE + 32*c +: 32]) != earlier[c]) same = 1'b0;
    end
    if (same) begin
      case_fail($sformatf("capture at ring edge %0d loaded the counts answered for the capture at ring edge %0d",
                          first_capture + 6, first_capture));
    end
  endtask

  // Names the case and tells whether this run includes it
  function automatic bit case_chosen(int number);
    case_name     = $sformatf("case %0d", number);
    model.results = {};
    if (failed || (only_case != 0 && only_case != number)) begin
      return 1'b0;
    end
    cases_run = {cases_run, $sformatf(" %0d", number)};
    return 1'b1;
  endfunction

  // Review cases, before the model cases
  task automatic test_cases();
    start_resets();
    edge_logging       = 1'b1;
    model.keep_results = 1'b1;
    if (only_case == 0) begin
      case_two_affine_commits_one_bank();
      case_read_conflict_rule();
      case_partial_write_under_full_load();
      case_write_at_reset();
      case_reset_after_capture();
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  typedef enum int {
    STAGE_SETUP,
    STAGE_WORKLOAD,
    STAGE_RANDOM,
    STAGE_COLLIDE,
    STAGE_STARVE,
    STAGE_CORE_RESET,
    STAGE_RING_RESET,
    STAGE_ENABLES,
    STAGE_CASES,
    STAGE_REVIEW,
    STAGE_RING_CASES,
    STAGE_DONE
  } stage_t;

  stage_t stage     = STAGE_SETUP;
  int     case_turn = 0;
  int     only_case = 0;
  string  only_item = "";

  // Each test runs in a process of its own. With every test inlined into one
  // process, the compiler spends minutes on a single generated function.
  initial begin wait (stage == STAGE_WORKLOAD);   test_workload();   stage = STAGE_DONE; end
  initial begin wait (stage == STAGE_RANDOM);     test_random();     stage = STAGE_DONE; end
  initial begin wait (stage == STAGE_COLLIDE);    test_collide();    stage = STAGE_DONE; end
  initial begin wait (stage == STAGE_STARVE);     test_starve();     stage = STAGE_DONE; end
  initial begin wait (stage == STAGE_CORE_RESET); test_core_reset(); stage = STAGE_DONE; end
  initial begin wait (stage == STAGE_RING_RESET); test_ring_reset(); stage = STAGE_DONE; end
  initial begin wait (stage == STAGE_ENABLES);    test_enables();    stage = STAGE_DONE; end
  initial begin wait (stage == STAGE_REVIEW);     test_review();     stage = STAGE_DONE; end
  initial begin wait (stage == STAGE_RING_CASES); test_ring_cases(); stage = STAGE_DONE; end

  // Model cases one after another, +case=N for case N alone
  initial begin
    wait (stage == STAGE_CASES);
    test_cases();
    case_turn = 1;
  end

  initial begin wait (case_turn == 1);  if (case_chosen(1))  case_buffered_write_first(0);       case_turn = 2;  end
  initial begin wait (case_turn == 2);  if (case_chosen(2))  case_buffered_write_first(1);       case_turn = 3;  end
  initial begin wait (case_turn == 3);  if (case_chosen(3))  case_reset_with_write_offered();    case_turn = 4;  end
  initial begin wait (case_turn == 4);  if (case_chosen(4))  case_shared_side_write();           case_turn = 5;  end
  initial begin wait (case_turn == 5);  if (case_chosen(5))  case_starved_partial_write();       case_turn = 6;  end
  initial begin wait (case_turn == 6);  if (case_chosen(6))  case_two_starved_writes();          case_turn = 7;  end
  initial begin wait (case_turn == 7);  if (case_chosen(7))  case_main_port_taken_twice();       case_turn = 8;  end
  initial begin wait (case_turn == 8);  if (case_chosen(8))  case_held_commit_keeps_data();      case_turn = 9;  end
  initial begin wait (case_turn == 9);  if (case_chosen(9))  case_refused_commit_not_bypassed(); case_turn = 10; end
  initial begin wait (case_turn == 10); if (case_chosen(10)) case_update_then_ring_reset();      case_turn = 11; end
  initial begin wait (case_turn == 11); if (case_chosen(11)) case_update_with_both_resets();     case_turn = 12; end
  initial begin wait (case_turn == 12); if (case_chosen(12)) case_core_reset_after_answer();     case_turn = 13; end
  initial begin wait (case_turn == 13); if (case_chosen(13)) case_capture_after_abandoned();     case_turn = 14; end
  initial begin wait (case_turn == 14); if (case_chosen(14)) ring_update_in_core_reset(1);       case_turn = 15; end
  initial begin wait (case_turn == 15); if (case_chosen(15)) case_reload_repeated();             case_turn = 16; end
  initial begin wait (case_turn == 16); if (case_chosen(16)) case_capture_again();               case_turn = 17; end
  initial begin wait (case_turn == 17); if (case_chosen(17)) core_reset_in_ring_reset();         case_turn = 18; end

  initial begin
    wait (case_turn == 18);
    capture_counters(1'b0, ring_pattern(3'b111));
    ring_wait();
    if (!failed) begin
      $display("INFO model cases passed:%0s", cases_run);
    end
    stage = STAGE_DONE;
  end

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
    edge_logging      = 1'b0;
    case_name         = "";
    cases_run         = "";
    reset_request     = 1'b0;
    failed            = 1'b0;
    sampled_ready     = '0;
    rst_n_before      = 1'b0;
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

    if (!$value$plusargs("case=%d", only_case)) begin
      only_case = 0;
    end
    if (!$value$plusargs("item=%s", only_item)) begin
      only_item = "";
    end

    case (test_name)
      "workload":   stage = STAGE_WORKLOAD;
      "random":     stage = STAGE_RANDOM;
      "collide":    stage = STAGE_COLLIDE;
      "starve":     stage = STAGE_STARVE;
      "core_reset": stage = STAGE_CORE_RESET;
      "ring_reset": stage = STAGE_RING_RESET;
      "enables":    stage = STAGE_ENABLES;
      "cases":      stage = STAGE_CASES;
      "review":     stage = STAGE_REVIEW;
      "ring_cases": stage = STAGE_RING_CASES;
      default:      fail($sformatf("unknown test %0s", test_name));
    endcase
    wait (stage == STAGE_DONE);

    $display("INFO test=%0s seed=%0d edges %0d, reads served %0d, conflicts %0d, commits %0d, longest commit %0d edges, stall edges %0d, core resets %0d dropping %0d writes, snapshots %0d, updates %0d applied and %0d in reset, %0d held while busy, reloads %0d",
             test_name, seed, model.core_edge_index, model.served_reads, model.conflicted_reads, model.commits,
             model.max_write_latency, model.stall_edges, model.reset_count, model.dropped_writes, model.snapshots_checked,
             model.updates_applied, model.updates_ignored, model.updates_held, model.reloads);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
