// ============================================================================
// vrf_ref_model.sv
// Reference model of the register file slice
// ============================================================================

package vrf_ref_model;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int LANES          = 8;
  localparam int REGISTERS      = 256;
  localparam int BANKS          = 4;
  localparam int READ_PORTS     = 4;
  localparam int WRITE_PORTS    = 2;
  localparam int READ_LATENCY   = 7;
  localparam int STARVE_EDGES   = 16;
  localparam int SEGMENT_BITS   = 228;
  localparam int COUNTERS       = 7;

  // Ring handshakes, in ring edges after K and core edges after k
  localparam int FREE_EDGES     = 6;
  localparam int LOAD_EDGES     = 3;
  localparam int SEEN_FIRST     = 2;
  localparam int SEEN_LAST      = 3;
  localparam int CHANGE_EDGES   = 8;

  // Edges of the two clocks closer than this are one instant
  localparam real SAME_TIME_NS  = 0.0005;

  // Form sets, one bit for each tag
  localparam bit [2:0] FORM_UNIFORM = 3'b001;
  localparam bit [2:0] FORM_AFFINE  = 3'b010;
  localparam bit [2:0] FORM_FULL    = 3'b100;
  localparam bit [2:0] FORM_PACKED  = 3'b011;
  localparam bit [2:0] FORM_ANY     = 3'b111;

  // Segment fields
  localparam int COMPRESS_ENABLE = 0;
  localparam int AFFINE_ENABLE   = 1;
  localparam int COUNT_ENABLE    = 2;
  localparam int SNAPSHOT_VALID  = 3;
  localparam int COUNTER_BASE    = 4;

  // Counter order in the segment
  localparam int FULL_WRITES        = 0;
  localparam int UNIFORM_WRITES     = 1;
  localparam int AFFINE_WRITES      = 2;
  localparam int FULL_READS         = 3;
  localparam int COMPRESSED_READS   = 4;
  localparam int READ_CONFLICTS     = 5;
  localparam int WRITE_STALL_CYCLES = 6;

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct {
    int           port;
    int           register_number;
    logic [7:0]   mask;
    logic [255:0] value;
    logic [7:0]   known;
    bit   [2:0]   forms;
    bit   [2:0]   previous_forms;
    longint       accepted;
    longint       committed;
    bit           dropped;
  } write_t;

  // Pins of one core edge, inputs and outputs both as sampled at that edge
  typedef struct {
    bit                rst_n;
    bit   [1:0]        wb_valid;
    bit   [1:0]        wb_ready;
    bit   [1:0]        wb_done;
    logic [1:0][7:0]   wb_addr;
    logic [1:0][7:0]   wb_mask;
    logic [1:0][255:0] wb_data;
    bit   [3:0]        rd_valid;
    logic [3:0][7:0]   rd_addr;
    bit   [3:0]        op_valid;
    bit   [3:0]        op_uniform;
    bit   [3:0]        op_conflict;
    logic [3:0][255:0] op_data;
    real               time_ns;
  } core_sample_t;

  // Pins of one ring edge
  typedef struct {
    bit rst_n;
    bit shift;
    bit data_in;
    bit capture;
    bit update;
    bit  data_out;
    real time_ns;
  } ring_sample_t;

  typedef struct {
    bit   [3:0]      valid;
    logic [3:0][7:0] addr;
  } read_slot_t;

  // What started an update handshake
  typedef enum int {
    CAUSE_UPDATE,
    CAUSE_PENDING,
    CAUSE_RELOAD
  } update_cause_t;

  // A handshake started at ring edge K, and the core edge k that first
  // follows it. The core acts at k+2 or k+3.
  typedef struct {
    bit            capture;
    update_cause_t cause;
    longint        ring_edge;
    real           time_ns;
    longint        first_core_edge;
    bit [2:0]      value;
    bit            value_known;
  } handshake_t;

  // One read result as the port returned it
  typedef struct {
    int           port;
    int           register_number;
    longint       sampled;
    bit           conflict;
    bit           uniform;
    logic [255:0] data;
  } read_result_t;

  // ==========================================================================
  // Lane arithmetic
  // ==========================================================================

  function automatic logic [31:0] lane(logic [255:0] vector, int k);
    return vector[32*k +: 32];
  endfunction

  function automatic logic [255:0] lane_bits(logic [7:0] lanes);
    logic [255:0] bits;
    for (int k = 0; k < LANES; k++) begin
      bits[32*k +: 32] = {32{lanes[k]}};
    end
    return bits;
  endfunction

  function automatic logic [255:0] merge(logic [255:0] previous, logic [7:0] mask, logic [255:0] data);
    logic [255:0] select;
    select = lane_bits(mask);
    return (data & select) | (previous & ~select);
  endfunction

  function automatic logic [255:0] affine_vector(logic [31:0] base, logic [31:0] stride);
    logic [255:0] vector;
    for (int k = 0; k < LANES; k++) begin
      vector[32*k +: 32] = base + stride * 32'(k);
    end
    return vector;
  endfunction

  // Stored form of a merged value under one setting of the applied enables
  function automatic bit [2:0] encode(logic [255:0] value, bit [2:0] enables);
    logic [31:0] base;
    logic [31:0] stride;
    bit          progression;

    base     = lane(value, 0);
    stride   = lane(value, 1) - lane(value, 0);
    progression = (value == affine_vector(base, stride));

    if (!enables[COMPRESS_ENABLE]) begin
      return FORM_FULL;
    end
    if (progression && stride == 32'd0) begin
      return FORM_UNIFORM;
    end
    if (progression && enables[AFFINE_ENABLE]) begin
      return FORM_AFFINE;
    end
    return FORM_FULL;
  endfunction

  function automatic string form_name(bit [2:0] forms);
    string name;
    name = "";
    if (forms[0]) name = {name, "uniform "};
    if (forms[1]) name = {name, "affine "};
    if (forms[2]) name = {name, "full "};
    return name;
  endfunction

  // ==========================================================================
  // Random numbers, the same for every simulator seed
  // ==========================================================================

  class vrf_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'hbf58_476d_1ce4_e5b9;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 64'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction

    function logic [31:0] word();
      return next()[47:16];
    endfunction

    function logic [255:0] vector();
      logic [255:0] value;
      for (int k = 0; k < LANES; k++) begin
        value[32*k +: 32] = word();
      end
      return value;
    endfunction
  endclass

  // ==========================================================================
  // Slice model
  // ==========================================================================

  class vrf_model;

    int expanders;
    int bound;
    bit trace;

    // Writes in acceptance order, never removed
    write_t writes[$];
    int     register_writes[REGISTERS][$];
    int     port_writes[WRITE_PORTS][$];
    int     bank_writes[BANKS][$];

    // Reads by sampling edge
    read_slot_t read_slots[16];

    // Core edge and reset history (rst_n sampled at the last two edges)
    longint core_edge_index;
    bit     rst_n_1;
    bit     rst_n_2;
    bit     judge_ready;
    bit     judge_outputs;
    longint reset_count;
    longint last_activity;

    // Applied enables and a change in progress
    bit [2:0] enables;
    bit [2:0] enables_before;
    bit       enables_known;
    bit       before_known;
    bit       change_open;
    longint   change_until;

    // Reload after a core reset, edges X and A, and the request's level changes
    bit       reload_hold;
    longint   release_edge;
    longint   reload_edge;
    longint   reload_ring_edge;
    longint   reloads;
    longint   reload_starts;
    real      reload_change_time  [$];
    bit       reload_change_level [$];

    // Core edge times and reset by edge
    real      core_time;
    bit       acting_history [16];

    // Counters as bounds, low and high
    longint count_low  [COUNTERS];
    longint count_high [COUNTERS];

    // Port outputs held between served reads
    logic [255:0] held_data    [READ_PORTS];
    bit           held_uniform [READ_PORTS];

    // Read results kept for the directed cases
    bit           keep_results;
    read_result_t results[$];

    // Statistics
    longint served_reads;
    longint conflicted_reads;
    longint compressed_commits;
    longint commits;
    longint max_read_latency;
    longint max_write_latency;
    longint stolen_reads;
    longint stall_edges;
    longint dropped_writes;

    // Ring segment, with the origin of each snapshot bit
    longint     ring_edge_index;
    bit         ring_started;
    bit         ring_rst_n_1;
    bit [227:0] segment;
    bit [227:0] segment_known;
    int         segment_origin [SEGMENT_BITS];
    real        ring_times [16];
    longint     update_edge;
    longint     capture_edge;
    bit         capture_pending;
    longint     updates_applied;
    longint     updates_ignored;
    longint     updates_held;

    // Shadow with its valid bit, and an update held for an idle handshake
    bit [2:0]   shadow_bits;
    bit         shadow_valid;
    bit         shadow_known;
    bit         update_pending;

    // Handshakes not yet settled on the core side, and every update
    // handshake once its edge k is known
    handshake_t handshakes [$];
    handshake_t update_history [$];

    // Snapshot expected by the capture in progress and the bits read out
    bit         snapshot_open;
    bit         snapshot_valid_expected;
    bit         snapshot_either;
    bit         snapshot_decided;
    bit         snapshot_counts_checked;
    longint     snapshot_low  [COUNTERS];
    longint     snapshot_high [COUNTERS];
    bit [227:0] snapshot_bits;
    bit [227:0] snapshot_seen;
    longint     snapshots_checked;

    function new(int expander_count, int write_bound);
      expanders = expander_count;
      bound     = write_bound;
      trace     = 1'b0;
      writes    = {};
      for (int r = 0; r < REGISTERS; r++) begin
        register_writes[r] = {};
      end
      for (int p = 0; p < WRITE_PORTS; p++) begin
        port_writes[p] = {};
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_writes[b] = {};
      end
      for (int slot = 0; slot < 16; slot++) begin
        read_slots[slot].valid = '0;
        read_slots[slot].addr  = '0;
      end
      core_edge_index    = 0;
      rst_n_1            = 1'b1;
      rst_n_2            = 1'b1;
      judge_ready        = 1'b0;
      judge_outputs      = 1'b0;
      reset_count        = 0;
      last_activity      = 0;
      enables            = 3'b111;
      enables_before     = 3'b111;
      enables_known      = 1'b1;
      before_known       = 1'b1;
      change_open        = 1'b0;
      change_until       = 0;
      reload_hold        = 1'b0;
      release_edge       = -1;
      reload_edge        = -1;
      reload_ring_edge   = -1;
      reloads            = 0;
      reload_starts      = 0;
      reload_change_time  = {};
      reload_change_level = {};
      core_time          = 0.0;
      for (int slot = 0; slot < 16; slot++) begin
        acting_history[slot] = 1'b0;
        ring_times[slot]     = 0.0;
      end
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c]     = 0;
        count_high[c]    = 0;
        snapshot_low[c]  = 0;
        snapshot_high[c] = 0;
      end
      for (int port = 0; port < READ_PORTS; port++) begin
        held_data[port]    = '0;
        held_uniform[port] = 1'b0;
      end
      keep_results       = 1'b0;
      results            = {};
      served_reads       = 0;
      conflicted_reads   = 0;
      compressed_commits = 0;
      commits            = 0;
      max_read_latency   = 0;
      max_write_latency  = 0;
      stolen_reads       = 0;
      stall_edges        = 0;
      dropped_writes     = 0;
      ring_edge_index    = 0;
      ring_started       = 1'b0;
      // No edge has sampled rst_ring_n yet, so the first ring edge never
      // acts on a reset. The segment is unknown until the reset has acted.
      ring_rst_n_1       = 1'b1;
      segment            = '0;
      segment_known      = '0;
      for (int i = 0; i < SEGMENT_BITS; i++) begin
        segment_origin[i] = -1;
      end
      update_edge             = -100;
      capture_edge            = -100;
      capture_pending         = 1'b0;
      updates_applied         = 0;
      updates_ignored         = 0;
      updates_held            = 0;
      shadow_bits             = 3'b000;
      shadow_valid            = 1'b0;
      shadow_known            = 1'b0;
      update_pending          = 1'b0;
      handshakes              = {};
      update_history          = {};
      snapshot_open           = 1'b0;
      snapshot_valid_expected = 1'b0;
      snapshot_either         = 1'b0;
      snapshot_decided        = 1'b1;
      snapshot_counts_checked = 1'b0;
      snapshot_bits           = '0;
      snapshot_seen           = '0;
      snapshots_checked       = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Register state in acceptance order
    // ------------------------------------------------------------------------

    // Value that the next accepted write to r merges with
    function void latest(int r, output logic [255:0] value, output logic [7:0] known, output bit [2:0] forms);
      value = '0;
      known = '0;
      forms = FORM_UNIFORM;
      if (register_writes[r].size() > 0) begin
        value = writes[register_writes[r][$]].value;
        known = writes[register_writes[r][$]].known;
        forms = writes[register_writes[r][$]].forms;
      end
    endfunction

    // Value seen by a read whose lookup ends at edge limit
    function void visible(int r, longint limit, output logic [255:0] value, output logic [7:0] known, output bit [2:0] forms);
      value = '0;
      known = '0;
      forms = FORM_UNIFORM;
      for (int i = register_writes[r].size() - 1; i >= 0; i--) begin
        int id;
        id = register_writes[r][i];
        if (writes[id].committed >= 0 && writes[id].committed <= limit) begin
          value = writes[id].value;
          known = writes[id].known;
          forms = writes[id].forms;
          return;
        end
      end
    endfunction

    function bit register_known(int r);
      logic [255:0] value;
      logic [7:0]   known;
      bit   [2:0]   forms;
      latest(r, value, known, forms);
      return known == 8'hff;
    endfunction

    function int outstanding(int port);
      return port_writes[port].size();
    endfunction

    function int outstanding_all();
      return port_writes[0].size() + port_writes[1].size();
    endfunction

    function int slot_of(longint edge_index);
      return int'(((edge_index % 16) + 16) % 16);
    endfunction

    function bit reads_in_flight();
      for (int age = 0; age <= READ_LATENCY + 1; age++) begin
        if (read_slots[slot_of(core_edge_index - age)].valid != '0) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit quiet(int edges);
      return outstanding_all() == 0 && core_edge_index - last_activity >= edges;
    endfunction

    // Core reset at edge n, from R+1 to X
    function bit acting_at(longint n);
      return acting_history[slot_of(n)];
    endfunction

    // Forms that a write may take while the enables may be changing
    function bit [2:0] forms_of(logic [255:0] value, logic [7:0] known);
      bit [2:0] forms;
      if (known != 8'hff || !enables_known || (change_open && !before_known)) begin
        return FORM_ANY;
      end
      forms = encode(value, enables);
      if (change_open) begin
        forms = forms | encode(value, enables_before);
      end
      return forms;
    endfunction

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    function void count(int index, bit certain);
      bit counting_now;
      bit counting_before;
      counting_now    = enables[COUNT_ENABLE] || !enables_known;
      counting_before = change_open ? (enables_before[COUNT_ENABLE] || !before_known) : counting_now;
      certain         = certain && enables_known && (!change_open || before_known);
      if (counting_now && counting_before && certain) begin
        count_low[index]++;
      end
      if (counting_now || counting_before) begin
        count_high[index]++;
      end
    endfunction

    function void count_forms(int full_index, int uniform_index, int affine_index, bit [2:0] forms);
      bit certain;
      certain = (forms == FORM_UNIFORM) || (forms == FORM_AFFINE) || (forms == FORM_FULL);
      if (forms[2]) count(full_index, certain);
      if (forms[0]) count(uniform_index, certain);
      if (forms[1]) count(affine_index, certain);
    endfunction

    function void clear_counters();
      for (int c = 0; c < COUNTERS; c++) begin
        count_low[c]  = 0;
        count_high[c] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------------

    function int accept(int port, int r, logic [7:0] mask, logic [255:0] data);
      write_t       w;
      logic [255:0] previous_value;
      logic [7:0]   previous_known;
      bit   [2:0]   previous_forms;

      latest(r, previous_value, previous_known, previous_forms);

      w.port            = port;
      w.register_number = r;
      w.mask            = mask;
      w.value           = merge(previous_value, mask, data);
      w.known           = previous_known | mask;
      w.forms           = forms_of(w.value, w.known);
      w.previous_forms  = previous_forms;
      w.accepted        = core_edge_index;
      w.committed       = -1;
      w.dropped         = 1'b0;

      writes.push_back(w);
      if (trace) begin
        $display("TRACE %0d accept wb%0d r%0d mask %h value %h known %h forms %0s previous %0s",
                 core_edge_index, port, r, mask, w.value, w.known, form_name(w.forms), form_name(previous_forms));
      end
      register_writes[r].push_back(writes.size() - 1);
      port_writes[port].push_back(writes.size() - 1);
      bank_writes[r % BANKS].push_back(writes.size() - 1);
      prune_register(r);
      return writes.size() - 1;
    endfunction

    // An entry is dropped once a later write to the register committed long ago.
    function void prune_register(int r);
      while (register_writes[r].size() >= 2
             && writes[register_writes[r][1]].committed >= 0
             && writes[register_writes[r][1]].committed <= core_edge_index - 12) begin
        void'(register_writes[r].pop_front());
      end
    endfunction

    function void prune_bank(int b);
      int kept[$];
      kept = {};
      foreach (bank_writes[b][i]) begin
        int id;
        id = bank_writes[b][i];
        if (!writes[id].dropped && !(writes[id].committed >= 0 && writes[id].committed < core_edge_index - 12)) begin
          kept.push_back(id);
        end
      end
      bank_writes[b] = kept;
    endfunction

    function string commit(int port, longint edge_index);
      int     id;
      int     r;
      int     position;
      longint done_edge;

      done_edge = edge_index + 1;
      if (port_writes[port].size() == 0) begin
        return $sformatf("wb%0d_done sampled high at edge %0d with no write of port %0d outstanding",
                         port, done_edge, port);
      end
      id = port_writes[port].pop_front();
      r  = writes[id].register_number;

      if (edge_index <= writes[id].accepted) begin
        return $sformatf("wb%0d_done sampled high at edge %0d for the write to r%0d accepted at edge %0d",
                         port, done_edge, r, writes[id].accepted);
      end

      // Order on one register
      position = -1;
      foreach (register_writes[r][i]) begin
        if (register_writes[r][i] == id) begin
          position = i;
        end
      end
      if (position > 0) begin
        int earlier;
        earlier = register_writes[r][position - 1];
        if (writes[earlier].committed < 0 || writes[earlier].committed >= edge_index) begin
          return $sformatf("write to r%0d of port %0d accepted at edge %0d committed at edge %0d ahead of the earlier write of port %0d accepted at edge %0d",
                           r, port, writes[id].accepted, edge_index, writes[earlier].port, writes[earlier].accepted);
        end
      end

      writes[id].committed = edge_index;
      if (trace) begin
        $display("TRACE %0d commit wb%0d r%0d accepted %0d at edge %0d", done_edge, port, r, writes[id].accepted, edge_index);
      end
      count_forms(FULL_WRITES, UNIFORM_WRITES, AFFINE_WRITES, writes[id].forms);
      commits++;
      if ((writes[id].forms & FORM_FULL) == 0) begin
        compressed_commits++;
      end
      if (edge_index - writes[id].accepted > max_write_latency) begin
        max_write_latency = edge_index - writes[id].accepted;
      end
      prune_register(r);
      prune_bank(r % BANKS);
      return "";
    endfunction

    function void drop_writes();
      for (int p = 0; p < WRITE_PORTS; p++) begin
        foreach (port_writes[p][i]) begin
          writes[port_writes[p][i]].dropped = 1'b1;
          dropped_writes++;
        end
        port_writes[p] = {};
      end
      for (int r = 0; r < REGISTERS; r++) begin
        register_writes[r] = {};
      end
      for (int b = 0; b < BANKS; b++) begin
        bank_writes[b] = {};
      end
    endfunction

    // ------------------------------------------------------------------------
    // Enables from a ring update
    // ------------------------------------------------------------------------

    // An update seen at edge k+2 or k+3
    function void apply_enables(bit [2:0] value, bit known, longint last_edge);
      enables_before = enables;
      before_known   = enables_known;
      enables        = value;
      enables_known  = known;
      change_open    = 1'b1;
      change_until   = last_edge + CHANGE_EDGES;
      updates_applied++;

      // Writes in flight may take either setting.
      for (int p = 0; p < WRITE_PORTS; p++) begin
        foreach (port_writes[p][i]) begin
          int id;
          id = port_writes[p][i];
          writes[id].forms = writes[id].forms | forms_of(writes[id].value, writes[id].known);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Rule 5: a write that may have taken the bank's port from the read
    // ------------------------------------------------------------------------

    function bit starved_write(int b, longint n, int winner_register, bit [2:0] read_forms);
      foreach (bank_writes[b][i]) begin
        int id;
        bit partial;
        bit needs_main;
        bit needs_side;
        bit full_commit;
        id = bank_writes[b][i];
        if (writes[id].dropped) continue;
        if (writes[id].accepted > n + 1 - STARVE_EDGES) continue;
        if (writes[id].committed >= 0 && writes[id].committed < n + 1) continue;
        partial     = writes[id].mask != 8'hff;
        full_commit = writes[id].forms[2];
        needs_main  = full_commit || (partial && writes[id].previous_forms[2]);
        needs_side  = partial && (writes[id].previous_forms[0] || writes[id].previous_forms[1]);
        if ((read_forms[2] && needs_main)
            || ((read_forms[0] || read_forms[1]) && needs_side)
            || (full_commit && writes[id].register_number == winner_register)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Reads sampled at edge n, judged on their results
    // ------------------------------------------------------------------------

    function string judge_reads(longint n, read_slot_t slot, core_sample_t s);
      int           winner         [BANKS];
      bit   [2:0]   forms          [BANKS];
      logic [255:0] value          [BANKS];
      logic [7:0]   known          [BANKS];
      bit   [3:0]   present;
      bit   [3:0]   refused;
      bit   [3:0]   justified;
      bit   [3:0]   compressed;
      bit   [3:0]   undecided;
      bit           matched;

      for (int b = 0; b < BANKS; b++) begin
        winner[b] = -1;
        forms[b]  = FORM_UNIFORM;
        value[b]  = '0;
        known[b]  = '0;
      end
      present    = '0;
      refused    = '0;
      justified  = '0;
      compressed = '0;
      undecided  = '0;

      // Rules 1 and 2
      for (int port = 0; port < READ_PORTS; port++) begin
        int b;
        if (!slot.valid[port]) continue;
        b = int'(slot.addr[port][1:0]);
        if (winner[b] < 0) begin
          winner[b]  = port;
          present[b] = 1'b1;
        end
      end

      for (int b = 0; b < BANKS; b++) begin
        int w;
        if (!present[b]) continue;
        w = winner[b];
        visible(int'(slot.addr[w]), n + 1, value[b], known[b], forms[b]);
        refused[b] = s.op_conflict[w];
        for (int port = 0; port < READ_PORTS; port++) begin
          if (!slot.valid[port] || int'(slot.addr[port][1:0]) != b) continue;
          if (slot.addr[port] != slot.addr[w]) begin
            if (!s.op_conflict[port]) begin
              return $sformatf("read of rd%0d to r%0d sampled at edge %0d was served, but rd%0d won bank %0d with r%0d (rule 2)",
                               port, slot.addr[port], n, w, b, slot.addr[w]);
            end
          end else if (s.op_conflict[port] != s.op_conflict[w]) begin
            return $sformatf("reads of r%0d sampled at edge %0d differ in op_conflict: rd%0d %0d, rd%0d %0d (rule 3)",
                             slot.addr[w], n, w, s.op_conflict[w], port, s.op_conflict[port]);
          end
        end
        if ((forms[b] & FORM_PACKED) != 0 && forms[b][2]) begin
          undecided[b] = 1'b1;
        end else if ((forms[b] & FORM_PACKED) != 0) begin
          compressed[b] = 1'b1;
        end
        if (refused[b]) begin
          justified[b] = starved_write(b, n, int'(slot.addr[w]), forms[b]);
        end
      end

      // Refusals that rule 4 alone cannot explain are rule 5 steals.
      begin
        int units;
        units = expanders;
        for (int b = 0; b < BANKS; b++) begin
          bit rule_four;
          rule_four = 1'b0;
          if (present[b] && (compressed[b] || undecided[b])) begin
            if (units > 0) begin
              units--;
            end else begin
              rule_four = 1'b1;
            end
          end
          if (present[b] && refused[b] && !rule_four) begin
            stolen_reads++;
          end
        end
      end

      // Rules 4 and 5: some set of starved banks must explain the refusals
      matched = 1'b0;
      for (int starved = 0; starved < 16 && !matched; starved++) begin
        if ((4'(starved) & ~(refused & justified)) != 0) continue;
        for (int choice = 0; choice < 16 && !matched; choice++) begin
          bit [3:0] predicted;
          int       units;
          if ((4'(choice) & ~undecided) != 0) continue;
          predicted = 4'(starved);
          units     = expanders;
          for (int b = 0; b < BANKS; b++) begin
            if (present[b] && !predicted[b] && (compressed[b] || choice[b])) begin
              if (units > 0) begin
                units--;
              end else begin
                predicted[b] = 1'b1;
              end
            end
          end
          if ((predicted & present) == (refused & present)) begin
            matched = 1'b1;
          end
        end
      end
      if (!matched) begin
        string detail;
        detail = "";
        for (int b = 0; b < BANKS; b++) begin
          if (!present[b]) continue;
          detail = {detail, $sformatf(" bank %0d: rd%0d r%0d %0s%0s, conflict %0d, starved write %0s",
                                      b, winner[b], slot.addr[winner[b]], form_name(forms[b]),
                                      (known[b] == 8'hff) ? "" : "(lanes unknown)", refused[b],
                                      justified[b] ? "yes" : "no")};
          if (refused[b]) begin
            foreach (bank_writes[b][i]) begin
              int id;
              id = bank_writes[b][i];
              detail = {detail, $sformatf(" [wb%0d r%0d mask %h accepted %0d committed %0d %0sover %0s]",
                                          writes[id].port, writes[id].register_number, writes[id].mask,
                                          writes[id].accepted, writes[id].committed, form_name(writes[id].forms),
                                          form_name(writes[id].previous_forms))};
            end
          end
          detail = {detail, ";"};
        end
        return $sformatf("read conflicts of edge %0d break rules 4 and 5 with %0d expansion units:%0s", n, expanders, detail);
      end

      // Served results
      for (int port = 0; port < READ_PORTS; port++) begin
        int b;
        if (!slot.valid[port]) continue;
        b = int'(slot.addr[port][1:0]);
        if (trace) begin
          $display("TRACE %0d result rd%0d r%0d sampled %0d conflict %0d uniform %0d data %h expected %h %0s",
                   core_edge_index, port, slot.addr[port], n, s.op_conflict[port], s.op_uniform[port],
                   s.op_data[port], value[b], form_name(forms[b]));
        end
        if (keep_results) begin
          results.push_back('{port: port, register_number: int'(slot.addr[port]), sampled: n,
                              conflict: s.op_conflict[port], uniform: s.op_uniform[port], data: s.op_data[port]});
        end
        if (s.op_conflict[port]) begin
          count(READ_CONFLICTS, 1'b1);
          conflicted_reads++;
          continue;
        end
        if (((s.op_data[port] ^ value[b]) & lane_bits(known[b])) != '0) begin
          return $sformatf("rd%0d read of r%0d sampled at edge %0d returned %h, expected %h (lanes %b known)",
                           port, slot.addr[port], n, s.op_data[port], value[b], known[b]);
        end
        if (s.op_uniform[port] && !forms[b][0]) begin
          return $sformatf("rd%0d read of r%0d sampled at edge %0d returned op_uniform 1 for a register stored %0s",
                           port, slot.addr[port], n, form_name(forms[b]));
        end
        if (!s.op_uniform[port] && forms[b] == FORM_UNIFORM) begin
          return $sformatf("rd%0d read of r%0d sampled at edge %0d returned op_uniform 0 for a uniform register",
                           port, slot.addr[port], n);
        end
        if (forms[b] == FORM_FULL) begin
          count(FULL_READS, 1'b1);
        end else if ((forms[b] & FORM_FULL) == 0) begin
          count(COMPRESSED_READS, 1'b1);
        end else begin
          count(FULL_READS, 1'b0);
          count(COMPRESSED_READS, 1'b0);
        end
        held_data[port]    = s.op_data[port];
        held_uniform[port] = s.op_uniform[port];
        served_reads++;
        if (core_edge_index - 1 - n > max_read_latency) begin
          max_read_latency = core_edge_index - 1 - n;
        end
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Ring handshakes on the core side
    // ------------------------------------------------------------------------

    function void reload_level_change(real time_ns, bit level);
      reload_change_time.push_back(time_ns);
      reload_change_level.push_back(level);
      while (reload_change_time.size() > 8) begin
        void'(reload_change_time.pop_front());
        void'(reload_change_level.pop_front());
      end
    endfunction

    // Reload request as a ring edge at time_ns samples it, 2 when it changes
    // at that very instant
    function int reload_level_at(real time_ns);
      int level;
      level = 0;
      foreach (reload_change_time[i]) begin
        if (reload_change_time[i] < time_ns - SAME_TIME_NS) begin
          level = reload_change_level[i];
        end else if (reload_change_time[i] <= time_ns + SAME_TIME_NS) begin
          return 2;
        end
      end
      return level;
    endfunction

    // The snapshot is taken at k+2 or k+3, in or out of core reset.
    function void decide_snapshot(longint k);
      bit first_in_reset;
      bit last_in_reset;
      first_in_reset          = acting_at(k + SEEN_FIRST);
      last_in_reset           = acting_at(k + SEEN_LAST);
      snapshot_decided        = 1'b1;
      snapshot_either         = first_in_reset != last_in_reset;
      snapshot_valid_expected = !(first_in_reset && last_in_reset);
      snapshot_counts_checked = quiet(STARVE_EDGES) || !snapshot_valid_expected;
      for (int c = 0; c < COUNTERS; c++) begin
        snapshot_low[c]  = snapshot_valid_expected ? count_low[c]  : 0;
        snapshot_high[c] = snapshot_valid_expected ? count_high[c] : 0;
      end
      if (trace) begin
        $display("TRACE %0d snapshot at edge %0d or %0d, valid %0s", core_edge_index, k + SEEN_FIRST, k + SEEN_LAST,
                 snapshot_either ? "either" : snapshot_valid_expected ? "1" : "0");
      end
    endfunction

    // An update outside the reload is applied where the core first sees it.
    function void settle_handshakes(longint n, real time_ns, bit acting);
      handshake_t kept [$];
      kept = {};
      foreach (handshakes[i]) begin
        handshake_t h;
        longint     k;
        h = handshakes[i];
        if (h.first_core_edge < 0 && time_ns >= h.time_ns - SAME_TIME_NS) begin
          h.first_core_edge = n;
          if (!h.capture) begin
            update_history.push_back(h);
          end
        end
        k = h.first_core_edge;
        if (k >= 0 && h.capture && n == k + SEEN_LAST) begin
          decide_snapshot(k);
          continue;
        end
        if (k >= 0 && !h.capture && n == k + SEEN_FIRST && (acting || !reload_hold)) begin
          if (acting) begin
            updates_ignored++;
          end else begin
            apply_enables(h.value, h.value_known, k + SEEN_LAST);
            if (trace) begin
              $display("TRACE %0d update of ring edge %0d applied, enables %b%0s", n, h.ring_edge, h.value,
                       h.value_known ? "" : " (unknown)");
            end
          end
        end
        if (k >= 0 && !h.capture && n > k + SEEN_LAST + 1) begin
          continue;
        end
        kept.push_back(h);
      end
      handshakes = kept;
    endfunction

    // After X, wbN_ready rises just after the reload edge A.
    function string judge_reload(longint n, bit [1:0] ready);
      int found;
      if (ready == 2'b00) begin
        foreach (handshakes[i]) begin
          longint k;
          k = handshakes[i].first_core_edge;
          if (!handshakes[i].capture && k >= 0 && k + SEEN_FIRST > release_edge && k + SEEN_LAST < n) begin
            return $sformatf("wb_ready sampled low at edge %0d, but the update of ring edge %0d reached the core at edge %0d or %0d, after X at %0d, and should have been the reload",
                             n, handshakes[i].ring_edge, k + SEEN_FIRST, k + SEEN_LAST, release_edge);
          end
        end
        return "";
      end
      if (ready != 2'b11) begin
        return $sformatf("wb_ready sampled %b at edge %0d, while both ports wait for the reload", ready, n);
      end
      found = -1;
      foreach (handshakes[i]) begin
        longint k;
        k = handshakes[i].first_core_edge;
        if (!handshakes[i].capture && k >= 0 && n - 1 >= k + SEEN_FIRST && n - 1 <= k + SEEN_LAST) begin
          found = i;
        end
      end
      if (found < 0) begin
        return $sformatf("wb_ready sampled high at edge %0d, but no update reached the core at edge %0d to be the reload (X at %0d)",
                         n, n - 1, release_edge);
      end
      reload_hold      = 1'b0;
      reload_edge      = n - 1;
      reload_ring_edge = handshakes[found].ring_edge;
      reloads++;
      updates_applied++;
      reload_level_change(core_time, 1'b0);
      enables       = handshakes[found].value;
      enables_known = handshakes[found].value_known;
      before_known  = 1'b1;
      change_open   = 1'b0;
      if (trace) begin
        $display("TRACE %0d reload applied at A = %0d from ring edge %0d, enables %b%0s", n, n - 1,
                 handshakes[found].ring_edge, enables, enables_known ? "" : " (unknown)");
      end
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // One core edge
    // ------------------------------------------------------------------------

    function string core_edge(core_sample_t s);
      longint     n;
      bit         acting;
      bit         ready_forced_low;
      bit         record_reads;
      read_slot_t slot;
      string      error;

      n                = core_edge_index;
      acting           = !rst_n_1;
      ready_forced_low = !rst_n_1 || !rst_n_2;
      acting_history[slot_of(n)] = acting;
      if (s.rst_n && !rst_n_1) begin
        release_edge = n;
      end

      // Ring handshakes that reach the core about now
      settle_handshakes(n, s.time_ns, acting);

      // Commits, whose done pulses are sampled now
      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (s.wb_done[port] && judge_outputs) begin
          error = commit(port, n - 1);
          if (error != "") return error;
          last_activity = n;
        end
      end

      // Write ready
      if (judge_ready) begin
        for (int port = 0; port < WRITE_PORTS; port++) begin
          if (ready_forced_low && s.wb_ready[port]) begin
            return $sformatf("wb%0d_ready sampled high at edge %0d, inside the core reset", port, n);
          end
          if (!ready_forced_low && !reload_hold && outstanding(port) <= 1 && !s.wb_ready[port]) begin
            return $sformatf("wb%0d_ready sampled low at edge %0d with %0d writes of the port outstanding",
                             port, n, outstanding(port));
          end
        end
        if (reload_hold && !ready_forced_low) begin
          error = judge_reload(n, s.wb_ready);
          if (error != "") return error;
        end
      end

      // Read results
      slot = read_slots[slot_of(n - READ_LATENCY - 1)];
      if (judge_outputs) begin
        for (int port = 0; port < READ_PORTS; port++) begin
          if (s.op_valid[port] != slot.valid[port]) begin
            return $sformatf("op%0d_valid sampled %0d at edge %0d, expected %0d for the read sampled at edge %0d",
                             port, s.op_valid[port], n, slot.valid[port], n - READ_LATENCY - 1);
          end
          if (!s.op_valid[port] && s.op_conflict[port]) begin
            return $sformatf("op%0d_conflict sampled high at edge %0d with op%0d_valid low", port, n, port);
          end
        end
        if (slot.valid != '0) begin
          error = judge_reads(n - READ_LATENCY - 1, slot, s);
          if (error != "") return error;
          last_activity = n;
        end
        for (int port = 0; port < READ_PORTS; port++) begin
          if (s.op_data[port] != held_data[port] || s.op_uniform[port] != held_uniform[port]) begin
            return $sformatf("op%0d_data or op%0d_uniform sampled at edge %0d changed without a served read (uniform %0d, expected %0d)",
                             port, port, n, s.op_uniform[port], held_uniform[port]);
          end
        end
      end else if (rst_n_2 == 1'b0 && rst_n_1 == 1'b0) begin
        // The first reset has acted, so the held values start here.
        for (int port = 0; port < READ_PORTS; port++) begin
          held_data[port]    = s.op_data[port];
          held_uniform[port] = 1'b0;
        end
        judge_outputs = 1'b1;
      end

      // Core reset acting at this edge, after the last delivered result
      if (acting) begin
        drop_writes();
        enables       = 3'b111;
        enables_known = 1'b1;
        before_known  = 1'b1;
        change_open   = 1'b0;
        clear_counters();
        if (!reload_hold) begin
          reload_hold = 1'b1;
          reload_level_change(s.time_ns, 1'b1);
        end
        for (int port = 0; port < READ_PORTS; port++) begin
          held_uniform[port] = 1'b0;
        end
      end

      // Bound on the time to commit
      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (port_writes[port].size() > 0) begin
          int id;
          id = port_writes[port][0];
          if (n - writes[id].accepted > bound) begin
            return $sformatf("write of port %0d to r%0d accepted at edge %0d has not committed after %0d edges",
                             port, writes[id].register_number, writes[id].accepted, bound);
          end
        end
      end

      // Reads in flight when the reset is first sampled are dropped.
      if (trace && s.rst_n != rst_n_1) begin
        $display("TRACE %0d core reset %0s", n, s.rst_n ? "released (X)" : "sampled (R)");
      end
      if (!s.rst_n && rst_n_1) begin
        for (int age = 1; age <= READ_LATENCY - 1; age++) begin
          read_slots[slot_of(n - age)].valid = '0;
        end
        reset_count++;
        judge_ready = 1'b1;
      end

      // Requests sampled at this edge
      record_reads = s.rst_n && rst_n_1;
      slot.valid   = record_reads ? s.rd_valid : 4'b0000;
      slot.addr    = s.rd_addr;
      read_slots[slot_of(n)] = slot;
      if (slot.valid != '0) begin
        last_activity = n;
      end

      for (int port = 0; port < WRITE_PORTS; port++) begin
        if (s.wb_valid[port] && s.wb_ready[port]) begin
          void'(accept(port, int'(s.wb_addr[port]), s.wb_mask[port], s.wb_data[port]));
          last_activity = n;
        end
        if (s.wb_valid[port] && !s.wb_ready[port]) begin
          count(WRITE_STALL_CYCLES, s.rst_n && rst_n_1 && rst_n_2);
          stall_edges++;
          last_activity = n;
        end
      end

      if (change_open && n > change_until) begin
        change_open = 1'b0;
      end

      rst_n_2         = rst_n_1;
      rst_n_1         = s.rst_n;
      core_time       = s.time_ns;
      core_edge_index = n + 1;
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Ring segment
    // ------------------------------------------------------------------------

    function string judge_snapshot();
      string names [COUNTERS];
      names = '{"full_writes", "uniform_writes", "affine_writes", "full_reads",
                "compressed_reads", "read_conflicts", "write_stall_cycles"};
      snapshot_open = 1'b0;
      snapshots_checked++;
      if (snapshot_either && !snapshot_bits[SNAPSHOT_VALID]) begin
        for (int c = 0; c < COUNTERS; c++) begin
          if (snapshot_bits[COUNTER_BASE + 32*c +: 32] != 32'd0) begin
            return $sformatf("counter %0s read out of the ring as %0d with snapshot_valid 0, expected 0",
                             names[c], snapshot_bits[COUNTER_BASE + 32*c +: 32]);
          end
        end
        return "";
      end
      if (snapshot_bits[SNAPSHOT_VALID] != snapshot_valid_expected) begin
        return $sformatf("snapshot_valid read out of the ring as %0d, expected %0d",
                         snapshot_bits[SNAPSHOT_VALID], snapshot_valid_expected);
      end
      if (!snapshot_counts_checked) begin
        return "";
      end
      for (int c = 0; c < COUNTERS; c++) begin
        longint observed;
        observed = longint'(snapshot_bits[COUNTER_BASE + 32*c +: 32]);
        if (observed < snapshot_low[c] || observed > snapshot_high[c]) begin
          return $sformatf("counter %0s read out of the ring as %0d, expected %0d to %0d",
                           names[c], observed, snapshot_low[c], snapshot_high[c]);
        end
      end
      return "";
    endfunction

    function void shift_segment(bit data_in);
      segment       = {data_in, segment[227:1]};
      segment_known = {1'b1, segment_known[227:1]};
      for (int i = 0; i < SEGMENT_BITS - 1; i++) begin
        segment_origin[i] = segment_origin[i + 1];
      end
      segment_origin[SEGMENT_BITS - 1] = -1;
    endfunction

    function string ring_edge(ring_sample_t s);
      longint     k;
      bit         acting;
      bit         load_now;
      bit         update_free;
      bit         capture_free;
      bit         reload_seen;
      bit         start_update;
      bit         start_capture;
      int         level;
      handshake_t h;
      string      error;

      k      = ring_edge_index;
      acting = !ring_rst_n_1;
      ring_times[k % 16] = s.time_ns;

      // ring_out as left by the last edge
      if (ring_started) begin
        if (segment_known[0] && s.data_out != segment[0]) begin
          return $sformatf("ring_out sampled %0d at ring edge %0d, expected %0d", s.data_out, k, segment[0]);
        end
        if (segment_origin[0] >= 0 && snapshot_open) begin
          int origin;
          origin = segment_origin[0];
          if (snapshot_seen[origin] && snapshot_bits[origin] != s.data_out) begin
            return $sformatf("ring_out changed at ring edge %0d without a shift (snapshot bit %0d)", k, origin);
          end
          snapshot_bits[origin] = s.data_out;
          snapshot_seen[origin] = 1'b1;
          if (&snapshot_seen[227:3]) begin
            error = judge_snapshot();
            if (error != "") return error;
          end
        end
      end

      if (acting) begin
        segment         = '0;
        segment_known   = '1;
        for (int i = 0; i < SEGMENT_BITS; i++) begin
          segment_origin[i] = -1;
        end
        shadow_bits     = 3'b000;
        shadow_valid    = 1'b0;
        shadow_known    = 1'b1;
        update_pending  = 1'b0;
        capture_pending = 1'b0;
        snapshot_open   = 1'b0;
        update_edge     = -100;
        capture_edge    = -100;
        ring_started    = 1'b1;
      end else begin
        update_free   = k >= update_edge + FREE_EDGES;
        capture_free  = k >= capture_edge + FREE_EDGES;
        load_now      = capture_pending && k == capture_edge + LOAD_EDGES;

        // The reload request passes two ring flops, so edge k acts on its
        // level at edge k-2.
        reload_seen = 1'b0;
        if (k >= 2) begin
          level = reload_level_at(ring_times[(k - 2) % 16]);
          if (level == 2 && update_free && !s.update && !update_pending) begin
            return $sformatf("bench: the reload request changes at the instant of ring edge %0d, so whether ring edge %0d starts a reload is open; move the ring clock phase",
                             k - 2, k);
          end
          reload_seen = level == 1;
        end
        start_update  = update_free && (s.update || update_pending || reload_seen);
        start_capture = s.capture && capture_free;

        // Every ring_update loads the shadow. A busy handshake took its value
        // where it started, so an update at K+1 to K+5 is held for K+6.
        if (s.update) begin
          shadow_bits  = segment[2:0];
          shadow_valid = 1'b1;
          shadow_known = ring_started && &segment_known[2:0];
          if (!update_free) begin
            update_pending = 1'b1;
            updates_held++;
            if (trace) begin
              $display("TRACE ring %0d update held, shadow %b", k, shadow_bits);
            end
          end
        end

        if (start_update) begin
          update_edge = k;
          h.cause     = s.update ? CAUSE_UPDATE : update_pending ? CAUSE_PENDING : CAUSE_RELOAD;
          if (h.cause == CAUSE_RELOAD) begin
            reload_starts++;
          end
          update_pending    = 1'b0;
          h.capture         = 1'b0;
          h.ring_edge       = k;
          h.time_ns         = s.time_ns;
          h.first_core_edge = -1;
          h.value           = shadow_valid ? shadow_bits : 3'b111;
          h.value_known     = shadow_valid ? shadow_known : 1'b1;
          handshakes.push_back(h);
          if (trace) begin
            $display("TRACE ring %0d %0s starts, shadow %b valid %0d", k,
                     (h.cause == CAUSE_RELOAD) ? "reload" : (h.cause == CAUSE_PENDING) ? "held update" : "update",
                     shadow_bits, shadow_valid);
          end
        end

        if (start_capture) begin
          // Bits of an earlier snapshot still in the segment are no longer judged.
          capture_edge     = k;
          capture_pending  = 1'b1;
          snapshot_open    = 1'b0;
          snapshot_decided = 1'b0;
          snapshot_bits    = '0;
          snapshot_seen    = '0;
          for (int i = 0; i < SEGMENT_BITS; i++) begin
            segment_origin[i] = -1;
          end
          h.capture         = 1'b1;
          h.ring_edge       = k;
          h.time_ns         = s.time_ns;
          h.first_core_edge = -1;
          h.value           = 3'b000;
          h.value_known     = 1'b1;
          handshakes.push_back(h);
          if (trace) begin
            $display("TRACE ring %0d capture starts", k);
          end
        end

        // A shift at the loading edge is lost.
        if (s.shift && !load_now) begin
          shift_segment(s.data_in);
        end

        if (load_now) begin
          if (!snapshot_decided) begin
            return $sformatf("bench: the core side of the capture of ring edge %0d was not settled by its load", capture_edge);
          end
          capture_pending = 1'b0;
          for (int i = 3; i < SEGMENT_BITS; i++) begin
            segment_known[i]  = 1'b0;
            segment_origin[i] = i;
          end
          snapshot_open = 1'b1;
          if (trace) begin
            $display("TRACE ring %0d segment loaded", k);
          end
        end
      end

      ring_rst_n_1    = s.rst_n;
      ring_edge_index = k + 1;
      return "";
    endfunction

  endclass

endpackage
