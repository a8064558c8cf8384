// ============================================================================
// occ_tb.sv  Self-checking top-level testbench of occ
// ============================================================================

`timescale 1ns/1ps

module occ_tb;
  import occ_tb_pkg::*;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic [1:0]   cin_valid;
  logic         cin_ready;
  logic [175:0] cin_data;
  logic [1:0]   vout_valid;
  logic         vout_ready;
  logic [35:0]  vout_data;
  logic         fill_valid;
  logic         fill_ready;
  logic [255:0] fill_data;
  logic [25:0]  fill_addr;
  logic [1:0]   fill_beat;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  occ dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .cin_valid  (cin_valid),
    .cin_ready  (cin_ready),
    .cin_data   (cin_data),
    .vout_valid (vout_valid),
    .vout_ready (vout_ready),
    .vout_data  (vout_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_data  (fill_data),
    .fill_addr  (fill_addr),
    .fill_beat  (fill_beat),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run options, failures and the end of a run
  // ==========================================================================

  localparam int PIPELINE_EDGES = 9;
  localparam int LATENCY_LIMIT  = 10;
  localparam int REORDER_SLOTS  = 32;
  localparam int OUTSTANDING_LIMIT = 48;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real RESET_NS      = 40.0;

  string     test_name;
  int        seed;
  bit        random_start;
  real       period_ns;
  int        errors;
  int        texels;
  int        watchdog_edges;
  int        watchdog_from;
  int        core_edge;
  int        reg_edge;
  tile_cache cache;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f ns, clk edge %0d: %s", $realtime, core_edge, message);
    if (errors == 40)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns, clk edge %0d: %s", $realtime, core_edge, message);
  endfunction

  int clusters_accepted;
  int verdicts_checked;
  int fills_accepted;
  int accesses_done;
  int hits_seen;
  int verdicts_exact;
  int culls_seen;
  int hits_close;
  int queue_full_edges;

  function automatic void finish_run();
    $display("summary: %0d clusters accepted, %0d verdicts checked (%0d with one outcome allowed, %0d hits, %0d culled), %0d fill beats, %0d register accesses",
             clusters_accepted, verdicts_checked, verdicts_exact, hits_seen, culls_seen, fills_accepted, accesses_done);
    $display("summary: %0d hits with cull enabled and the depth within 256 of the covered maximum, %0d edges with the issue queue full, %0d exact conflict checks",
             hits_close, queue_full_edges, issue_checks);
    if (cache.overflows != 0)
      fail($sformatf("tile history of the bench too short in %0d lookups", cache.overflows));
    $display("FIGURE cycles %0d", core_edge);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  // ==========================================================================
  // Settings model: cull enable, count enable, base level
  // ==========================================================================

  // Each register write makes an entry that takes effect at some core edge
  // between 'earliest' and 'latest' (FAR while the write is still open).
  typedef struct {
    int       earliest;
    int       latest;
    bit [5:0] value;
  } setting_t;

  setting_t settings[$];

  function automatic int setting_push(bit [5:0] value, int first, int last);
    setting_t entry;
    entry.value = value;
    entry.earliest = first;
    entry.latest = last;
    if (settings.size() > 0 && entry.earliest < settings[$].earliest)
      entry.earliest = settings[$].earliest;
    settings.push_back(entry);
    return settings.size() - 1;
  endfunction

  function automatic bit [5:0] setting_now();
    return settings[$].value;
  endfunction

  function automatic bit [63:0] settings_possible(int first, int last);
    bit [63:0] values;
    int later;
    values = '0;
    later = FAR;
    for (int i = settings.size() - 1; i >= 0; i--) begin
      if (later < first - 1)
        break;
      if (settings[i].earliest <= last + 1)
        values[settings[i].value] = 1;
      later = minimum(later, settings[i].latest);
    end
    return values;
  endfunction

  function automatic bit [31:0] cluster_options(int accepted);
    bit [63:0] values;
    bit [31:0] options;
    values = settings_possible(accepted, accepted);
    options = '0;
    for (int v = 0; v < 64; v++)
      if (values[v])
        options[v % 32] = 1;
    return options;
  endfunction

  function automatic void count_possible(int first, int last, output bit possible, output bit certain);
    bit [63:0] values;
    values = settings_possible(first, last);
    possible = |values[63:32];
    certain = ~|values[31:0];
  endfunction

  function automatic void settings_close_open(int edge_at);
    foreach (settings[i])
      if (settings[i].latest == FAR)
        settings[i].latest = edge_at;
  endfunction

  // ==========================================================================
  // Counter model
  // ==========================================================================

  bit [31:0] miss_base;
  bit [31:0] cull_base;
  bit [31:0] conflict_base;
  longint    miss_low;
  longint    miss_high;
  longint    cull_low;
  longint    cull_high;
  longint    conflict_high;

  function automatic void counters_clear();
    miss_base = '0;
    cull_base = '0;
    conflict_base = '0;
    miss_low = 0;
    miss_high = 0;
    cull_low = 0;
    cull_high = 0;
    conflict_high = 0;
  endfunction

  // ==========================================================================
  // Issue model
  // ==========================================================================

  // The front end, the issue queue and the bank arbiter are followed cycle
  // by cycle, so that CONFLICT_COUNT is predicted exactly. A sweep, a reset,
  // a write of CONFLICT_COUNT or an unsettled base level or count enable
  // drops the prediction until the next idle counter check restarts it.
  localparam int QUEUE_ENTRIES = 12;

  typedef struct {
    bit [15:0] uses;
    bit [3:0]  parities;
    int        slot [16];
  } issue_entry_t;

  typedef struct {
    bit [15:0] banks;
    bit [3:0]  parities;
  } issue_fill_t;

  issue_entry_t input_beats [$][$];
  issue_entry_t level_stage [$];
  issue_entry_t issue_queue [$];
  issue_fill_t  issue_fills [$];
  int           oldest_losses;
  int           reorder_used;
  bit           issue_model_on;
  bit [31:0]    issue_base;
  int           issue_conflicts;
  int           issue_checks;

  function automatic issue_entry_t issue_entry(cluster_t c, int accepted);
    issue_entry_t entry;
    footprint_t   f;
    bit [31:0]    options;
    int           base;
    int           bank;
    // The banks and tags that a cluster with an invalid box takes are not
    // specified, so such a cluster ends the prediction.
    if (!box_valid(c))
      issue_model_on = 0;
    options = cluster_options(accepted);
    base = -1;
    for (int setting = 0; setting < 32; setting++)
      if (options[setting]) begin
        if (base >= 0 && base != setting % 16)
          issue_model_on = 0;
        base = setting % 16;
      end
    f = footprint_of(c, base, texels);
    entry.uses = '0;
    entry.parities = '0;
    for (int q = 0; q < 16; q++)
      entry.slot[q] = -1;
    for (int qy = f.y0 >> 1; qy <= f.y1 >> 1; qy++)
      for (int qx = f.x0 >> 1; qx <= f.x1 >> 1; qx++) begin
        bank = 4 * (qy % 4) + qx % 4;
        entry.uses[bank] = 1;
        entry.slot[bank] = int'({4'(qy >> 2), 4'(qx >> 2)});
        entry.parities[2 * ((qy >> 2) & 1) + ((qx >> 2) & 1)] = 1;
      end
    return entry;
  endfunction

  function automatic bit entries_conflict(issue_entry_t a, issue_entry_t b);
    for (int bank = 0; bank < 16; bank++)
      if (a.uses[bank] && b.uses[bank] && a.slot[bank] != b.slot[bank])
        return 1;
    return 0;
  endfunction

  function automatic bit fill_blocks(issue_fill_t beat, issue_entry_t entry);
    return (beat.banks & entry.uses) != 0 || (beat.parities & entry.parities) != 0;
  endfunction

  // Fill beat accepted at this edge. Beats 1 and 2 in sequence write no tag.
  function automatic void issue_model_fill(bit [25:0] address, int beat);
    issue_fill_t entry;
    bit          next;
    next = beat inside {1, 2} && cache.progress && address == cache.progress_tile && beat == cache.progress_beat;
    if (next && cache.progress_uncertain)
      issue_model_on = 0;
    entry.banks = 16'hF << (4 * beat);
    entry.parities = '0;
    if (!next)
      entry.parities[2 * address[11] + address[0]] = 1;
    issue_fills.push_back(entry);
  endfunction

  function automatic void issue_model_start(bit [31:0] count);
    issue_fills.delete();
    oldest_losses = 0;
    reorder_used = 0;
    input_beats.delete();
    level_stage.delete();
    issue_queue.delete();
    issue_base = count;
    issue_conflicts = 0;
    issue_model_on = 1;
  endfunction

  // One clk edge: issue from the queue as it stood in the cycle before, then
  // move every stage on. A reorder entry is free again from the edge at which
  // its verdict is loaded into the output register ('loaded').
  function automatic void issue_model_step(int e, int loaded, bit fired, logic [1:0] valid, logic [175:0] data);
    issue_entry_t beat [$];
    issue_fill_t  writing;
    bit           fill_here;
    bit           oldest_wins;
    bit           blocked [4];
    bit           possible;
    bit           certain;
    int           waiting;
    int           staged;
    int           first;
    int           partner;
    int           window;
    reorder_used -= loaded;
    waiting = issue_queue.size();
    staged = level_stage.size();
    window = minimum(4, waiting);
    fill_here = issue_fills.size() > 0;
    if (fill_here)
      writing = issue_fills[0];
    for (int position = 0; position < window; position++)
      blocked[position] = fill_here && fill_blocks(writing, issue_queue[position]);
    oldest_wins = waiting > 0 && blocked[0] && oldest_losses >= 4;

    // Lane 0, then lane 1. A fill beat that loses to the oldest cluster
    // waits, and its banks are free for lane 1 in that cycle.
    first = -1;
    partner = -1;
    for (int position = 0; position < window; position++)
      if (first < 0 && (!blocked[position] || (position == 0 && oldest_wins)))
        first = position;
    for (int position = 0; position < window; position++)
      if (first >= 0 && partner < 0 && position != first && (!blocked[position] || oldest_wins) &&
          !entries_conflict(issue_queue[first], issue_queue[position]))
        partner = position;
    if ((first >= 0) + (partner >= 0) < minimum(2, waiting)) begin
      count_possible(e, e, possible, certain);
      if (certain)
        issue_conflicts++;
      else if (possible)
        issue_model_on = 0;
    end

    // Losses of the oldest cluster to fill beats in a row
    if (waiting > 0 && blocked[0] && !oldest_wins)
      oldest_losses++;
    else
      oldest_losses = 0;
    if (fill_here && !oldest_wins)
      void'(issue_fills.pop_front());

    if (partner > first) begin
      issue_queue.delete(partner);
      issue_queue.delete(first);
    end else if (partner >= 0) begin
      issue_queue.delete(first);
      issue_queue.delete(partner);
    end else if (first >= 0) begin
      issue_queue.delete(first);
    end
    foreach (level_stage[i])
      issue_queue.push_back(level_stage[i]);
    level_stage.delete();
    if (input_beats.size() > 0 && waiting + staged + input_beats[0].size() <= QUEUE_ENTRIES &&
        reorder_used + staged + input_beats[0].size() <= REORDER_SLOTS)
      level_stage = input_beats.pop_front();
    reorder_used += staged;
    if (fired) begin
      beat.push_back(issue_entry(data[87:0], e));
      if (valid[1])
        beat.push_back(issue_entry(data[175:88], e));
      input_beats.push_back(beat);
    end
  endfunction

  // ==========================================================================
  // Register host state
  // ==========================================================================

  typedef struct {
    bit        we;
    bit [7:0]  addr;
    bit [31:0] wdata;
    int        ticket;
  } request_t;

  localparam int HOST_IDLE    = 0;
  localparam int HOST_REQUEST = 1;
  localparam int HOST_RELEASE = 2;

  request_t  host_queue[$];
  request_t  host_now;
  int        host_state;
  int        host_wait;
  int        host_setting;
  int        host_core_request;
  bit        host_release_first;
  bit        host_enabled;
  bit        host_eager;
  int        host_hold;
  int        host_hold_left;
  int        tickets_issued;
  bit        ticket_done      [int];
  bit [31:0] ticket_rdata     [int];
  bit        ticket_caught    [int];
  bit        ticket_acked     [int];
  bit        ticket_delivered [int];
  realtime   ticket_request_time   [int];
  realtime   ticket_delivered_time [int];
  int        ticket_core_request   [int];
  int        ticket_core_ack       [int];
  int        ticket_request_edge   [int];
  int        ticket_ack_edge       [int];
  realtime   ticket_ack_time       [int];
  int        ticket_release_edge   [int];
  int        ticket_fall_edge      [int];
  realtime   ticket_fall_time      [int];

  realtime   core_fall_time;

  always @(negedge rst_n)
    core_fall_time = $realtime;

  // Register handshake edges
  int      ack_rise_edge;
  realtime ack_rise_time;
  int      ack_fall_edge;
  realtime ack_fall_time;

  always @(posedge reg_ack) begin
    ack_rise_edge = reg_edge;
    ack_rise_time = $realtime;
  end

  always @(negedge reg_ack) begin
    ack_fall_edge = reg_edge;
    ack_fall_time = $realtime;
  end

  // ==========================================================================
  // Core-side monitor state
  // ==========================================================================

  typedef struct {
    cluster_t    cluster;
    int          number;
    int          accepted;
    bit [31:0]   options;
    bit          exact_on;
    logic [17:0] exact;
    int          expect_mask;
  } pending_t;

  typedef struct {
    logic [1:0]   valid;
    logic [175:0] data;
    bit           hold;
    bit           exact_on [2];
    logic [17:0]  exact    [2];
    int           expect_mask [2];
  } cin_beat_t;

  typedef struct {
    bit           valid;
    logic [25:0]  addr;
    logic [1:0]   beat;
    logic [255:0] data;
  } fill_entry_t;

  typedef struct {
    int from;
    int to;
  } window_t;

  pending_t    pending[$];
  int          core_low_run;
  bit          core_held;
  bit          core_judging;
  bit          scan_window;
  int          quiet_until;
  int          ready_due;
  bit          hold_armed;
  logic [1:0]  held_valid;
  logic [35:0] held_data;
  int          shown_since;
  int          full_stall_run;
  bit          saw_full_stall;
  int          peak_outstanding;
  window_t     fill_quiet[$];
  window_t     fill_low[$];
  int          fill_low_start;
  window_t     last_stretch;
  fill_entry_t held_beats[$];
  int          held_edges[$];
  int          presented_allowed [2];
  int          last_fill_edge;
  int          vout_beats;
  int          all_miss_from;
  bit          cin_fired;
  bit          fill_fired;
  int          core_resets;

  // Directed runs record each cluster by its acceptance number
  bit          record_on;
  int          result_accepted [int];
  int          result_shown    [int];
  int          result_beat     [int];
  logic [17:0] result_verdict  [int];

  // Workload bookkeeping
  bit          window_on;
  int          window_accepted;
  cluster_t    latest_cluster;
  bit          latest_valid;
  cluster_t    recent [16];
  int          recent_count;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin : core_clock
    int period_ps;
    int high_ps;
    int low_ps;
    int before_ps;
    int after_ps;
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    before_ps = maximum(1, period_ps / 20);
    after_ps = maximum(1, period_ps / 10);
    clk = 0;
    core_edge = 0;
    forever begin
      #(real'(low_ps - before_ps) / 1000.0);
      core_sample();
      #(real'(before_ps) / 1000.0);
      clk = 1;
      core_edge++;
      #(real'(after_ps) / 1000.0);
      core_drive();
      #(real'(high_ps - after_ps) / 1000.0);
      clk = 0;
    end
  end

  // The register clock starts at an odd phase, so its edges drift against clk.
  initial begin : register_clock
    reg_clk = 0;
    reg_edge = 0;
    #6.871;
    forever begin
      reg_sample();
      #0.5;
      reg_clk = 1;
      reg_edge++;
      #1.0;
      reg_drive();
      #4.0;
      reg_clk = 0;
      #4.5;
    end
  end

  // ==========================================================================
  // Core-side monitor, sampled just before each rising clk edge
  // ==========================================================================

  // A reset is in effect at edge k when rst_n was sampled low at edges k-3
  // to k: two synchronizer flops and the reset register take three edges,
  // and the handshake outputs fall with the reset register.
  function automatic void core_sample();
    int      e;
    int      loaded_now;
    window_t stretch;
    bit      was_held;
    bit  possible;
    bit  certain;
    e = core_edge + 1;
    cin_fired = 0;
    fill_fired = 0;

    was_held = core_held;
    if (!rst_n)
      core_low_run++;
    else
      core_low_run = 0;
    core_held = core_low_run >= 4;
    if (core_held && !was_held)
      core_reset_actions(e);
    if (!core_held && was_held) begin
      quiet_until = e + 64;
      ready_due = e + 64 + 300;
    end
    if (core_held)
      core_judging = 1;

    if (e > watchdog_from + watchdog_edges) begin
      fail($sformatf("watchdog: run exceeded %0d clk edges", watchdog_edges));
      finish_run();
    end

    if (!core_judging || scan_window)
      return;

    // Reset and sweep quiet periods
    if (core_held) begin
      if (cin_ready !== 1'b0)
        fail("cin_ready high while the core is in reset");
      if (fill_ready !== 1'b0)
        fail("fill_ready high while the core is in reset");
      if (vout_valid !== 2'b00)
        fail("vout_valid high while the core is in reset");
      hold_armed = 0;
      return;
    end
    if (e <= quiet_until) begin
      if (cin_ready !== 1'b0)
        fail($sformatf("cin_ready high %0d edges after reset release, during the reset sweep", e - quiet_until + 64));
      if (fill_ready !== 1'b0)
        fail($sformatf("fill_ready high %0d edges after reset release, during the reset sweep", e - quiet_until + 64));
    end
    if (ready_due != 0) begin
      if (cin_ready === 1'b1)
        ready_due = 0;
      else if (e > ready_due) begin
        fail("cin_ready still low 364 edges after reset release");
        ready_due = 0;
      end
    end
    while (fill_quiet.size() > 0 && fill_quiet[0].to < e)
      void'(fill_quiet.pop_front());
    foreach (fill_quiet[i])
      if (e >= fill_quiet[i].from && e <= fill_quiet[i].to && fill_ready !== 1'b0)
        fail("fill_ready high during an invalidation sweep");

    // Verdict port
    if (vout_valid === 2'b10)
      fail("vout_valid[1] high without vout_valid[0]");
    if (core_low_run > 0)
      hold_armed = 0;
    if (hold_armed && (vout_valid !== held_valid || vout_data !== held_data))
      fail($sformatf("vout changed under back-pressure: valid %b data %h, was valid %b data %h",
                     vout_valid, vout_data, held_valid, held_data));
    loaded_now = 0;
    if (vout_valid[0] === 1'b1 && !hold_armed) begin
      loaded_now = (vout_valid[1] === 1'b1) ? 2 : 1;
      shown_since = e - 1;
      present_verdicts(vout_valid[1] === 1'b1);
    end
    if (vout_valid[0] === 1'b1 && vout_ready === 1'b1) begin
      vout_beats++;
      check_verdict(vout_data[17:0], 0);
      if (vout_valid[1] === 1'b1)
        check_verdict(vout_data[35:18], 1);
    end
    hold_armed = vout_valid[0] === 1'b1 && vout_ready !== 1'b1;
    held_valid = vout_valid;
    held_data = vout_data;

    // Cluster port
    if (cin_valid[0] && cin_ready === 1'b1) begin
      cin_fired = 1;
      accept_cluster(cin_data[87:0], e, 0);
      if (cin_valid[1])
        accept_cluster(cin_data[175:88], e, 1);
    end
    if (issue_model_on)
      issue_model_step(e, loaded_now, cin_fired, cin_valid, cin_data);

    // Fill port
    if (fill_ready !== 1'b1) begin
      if (fill_low_start == FAR)
        fill_low_start = e;
    end else if (fill_low_start != FAR) begin
      stretch.from = fill_low_start;
      stretch.to = e - 1;
      last_stretch = stretch;
      if (e - fill_low_start >= 60) begin
        fill_low.push_back(stretch);
        if (fill_low.size() > 8)
          void'(fill_low.pop_front());
      end
      fill_low_start = FAR;
    end
    if (fill_valid && fill_ready === 1'b1) begin
      fill_fired = 1;
      if (issue_model_on)
        issue_model_fill(fill_addr, int'(fill_beat));
      if (sweep_pending())
        hold_beat(fill_addr, fill_beat, fill_data, e);
      else
        cache.fill(fill_addr, int'(fill_beat), fill_data, e);
      last_fill_edge = e;
      fills_accepted++;
    end

    // Outstanding verdicts and back-pressure
    if (pending.size() > peak_outstanding)
      peak_outstanding = pending.size();

    // With the reorder buffer short of full, a stalled input means the
    // issue queue is full (a sweep keeps fill_ready low, so it is left out).
    if (cin_valid[0] && cin_ready === 1'b0 && fill_ready === 1'b1 && pending.size() < REORDER_SLOTS - 4)
      queue_full_edges++;
    if (pending.size() > OUTSTANDING_LIMIT)
      fail($sformatf("%0d clusters outstanding, more than the reorder buffer and front end can hold", pending.size()));
    if (vout_ready !== 1'b1 && pending.size() >= REORDER_SLOTS) begin
      if (cin_ready === 1'b1) begin
        full_stall_run++;
        if (full_stall_run == 25)
          fail($sformatf("cin_ready still high 25 edges after %0d verdicts became outstanding with vout_ready low",
                         REORDER_SLOTS));
      end else begin
        saw_full_stall = 1;
      end
    end else begin
      full_stall_run = 0;
    end

    // Conflict counter bound
    count_possible(e, e, possible, certain);
    if (possible)
      conflict_high++;
  endfunction

  function automatic void core_reset_actions(int e);
    bit [5:0] replay;
    bit       caught;
    core_resets++;
    issue_model_on = 0;
    pending.delete();
    hold_armed = 0;
    full_stall_run = 0;
    fill_quiet.delete();
    all_miss_from = FAR;
    release_beats(FAR);
    judge_deferred(1);
    fill_low.delete();
    fill_low_start = FAR;
    cache.invalidate(e - 3, e, 0);
    void'(setting_push(6'b0, e - 3, e));

    // A write in flight is carried out again after the reset, or may be
    // cleared when its acknowledge went out after rst_n fell, so the
    // value stays open until the bench reads it back.
    caught = host_state == HOST_REQUEST ||
             (host_state == HOST_RELEASE && (host_release_first || !ticket_delivered[host_now.ticket] ||
                                             ticket_delivered_time[host_now.ticket] >= core_fall_time));
    if (caught && host_now.we && (host_now.addr == REG_CONTROL || host_now.addr == REG_BASE)) begin
      replay = 6'b0;
      if (host_now.addr == REG_CONTROL)
        replay[5:4] = {host_now.wdata[1], host_now.wdata[0]};
      else
        replay[3:0] = host_now.wdata[3:0];
      void'(setting_push(replay, e - 3, FAR));
    end
    host_setting = -1;
    counters_clear();
    if (!scan_en)
      scan_window = 0;
  endfunction

  function automatic void accept_cluster(logic [87:0] bits, int e, int lane);
    pending_t entry;
    entry.cluster = bits;
    entry.number = clusters_accepted;
    entry.accepted = e;
    entry.options = cluster_options(e);
    entry.exact_on = cin_current.exact_on[lane];
    entry.exact = cin_current.exact[lane];
    entry.expect_mask = cin_current.expect_mask[lane];
    pending.push_back(entry);
    clusters_accepted++;
    if (window_on)
      window_accepted++;
    if (record_on)
      result_accepted[entry.number] = e;
    latest_cluster = entry.cluster;
    latest_valid = 1;
    if (box_valid(entry.cluster)) begin
      recent[recent_count % 16] = entry.cluster;
      recent_count++;
    end
  endfunction

  function automatic string describe(pending_t p);
    return $sformatf("cluster %0d (id %h, box x %0d..%0d y %0d..%0d, depth %h, accepted at edge %0d, settings %h)",
                     p.number, p.cluster.id, p.cluster.xmin, p.cluster.xmax, p.cluster.ymin, p.cluster.ymax,
                     p.cluster.depth, p.accepted, p.options);
  endfunction

  // Outcomes are worked out when a verdict first appears, so that the tile
  // history need not reach back over a long back-pressure stall.
  function automatic void present_verdicts(bit two);
    presented_allowed[0] = -1;
    presented_allowed[1] = -1;
    for (int lane = 0; lane < 2; lane++)
      if ((lane == 0 || two) && pending.size() > lane && !sweep_pending())
        presented_allowed[lane] = cache.outcomes(pending[lane].cluster, pending[lane].options, texels,
                                                 pending[lane].accepted, shown_since);
  endfunction

  typedef struct {
    pending_t    entry;
    logic [17:0] verdict;
    int          shown;
    int          allowed;
  } judged_t;

  judged_t deferred[$];

  function automatic void check_verdict(logic [17:0] verdict, int lane);
    judged_t item;
    if (pending.size() == 0) begin
      fail($sformatf("verdict %h with no cluster outstanding", verdict));
      return;
    end
    item.entry = pending.pop_front();
    item.verdict = verdict;
    item.shown = shown_since;
    item.allowed = presented_allowed[lane];
    verdicts_checked++;
    if (verdict[17])
      hits_seen++;
    if (verdict[16])
      culls_seen++;
    if (verdict[15:0] !== item.entry.cluster.id)
      fail($sformatf("verdict out of order: id %h where %s was next", verdict[15:0], describe(item.entry)));
    if (record_on) begin
      result_shown[item.entry.number] = shown_since;
      result_beat[item.entry.number] = vout_beats;
      result_verdict[item.entry.number] = verdict;
    end

    // While an invalidate write is open the sweep and the beats around it
    // are not placed yet, so the verdict waits for its acknowledge.
    if (sweep_pending() || deferred.size() > 0)
      deferred.push_back(item);
    else
      judge(item, 0);
  endfunction

  function automatic void judge_deferred(bit allow_miss);
    while (deferred.size() > 0)
      judge(deferred.pop_front(), allow_miss);
  endfunction

  // Cull enabled and the depth near the covered maximum of the newest tiles
  function automatic bit depth_close(pending_t p);
    int top;
    for (int setting = 16; setting < 32; setting++)
      if (p.options[setting]) begin
        top = cache.current_maximum(p.cluster, setting % 16, texels);
        if (int'(p.cluster.depth) >= top - 256 && int'(p.cluster.depth) <= top + 256)
          return 1;
      end
    return 0;
  endfunction

  function automatic void judge(judged_t item, bit allow_miss);
    pending_t p;
    int       allowed;
    int       code;
    bit       possible;
    bit       certain;
    p = item.entry;
    code = int'(item.verdict[17:16]);
    allowed = item.allowed;
    if (allowed < 0)
      allowed = cache.outcomes(p.cluster, p.options, texels, p.accepted, item.shown);
    if (allow_miss)
      allowed |= OUTCOME_MISS;
    if (allowed == OUTCOME_MISS || allowed == OUTCOME_VISIBLE || allowed == OUTCOME_CULLED)
      verdicts_exact++;
    if (item.verdict[17] && depth_close(p))
      hits_close++;
    if (!allowed[code]) begin
      for (int setting = 0; setting < 32; setting++)
        if (p.options[setting] && errors < 12)
          $display("  history: %s", cache.history(p.cluster, setting % 16, texels, p.accepted, item.shown));
      if (code == 3)
        fail($sformatf("cull not supported by any complete tile version: %s, shown at edge %0d, allowed outcomes %b",
                       describe(p), item.shown, allowed[3:0]));
      else
        fail($sformatf("verdict hit %b culled %b for %s, shown at edge %0d, allowed outcomes %b (bit {hit,culled})",
                       item.verdict[17], item.verdict[16], describe(p), item.shown, allowed[3:0]));
    end
    if (p.exact_on && item.verdict !== p.exact)
      fail($sformatf("vector verdict %h, expected %h, for %s", item.verdict, p.exact, describe(p)));
    if (p.expect_mask != 0 && !p.expect_mask[code])
      fail($sformatf("directed case: hit %b culled %b for %s, expected outcomes %b",
                     item.verdict[17], item.verdict[16], describe(p), p.expect_mask[3:0]));
    if (p.accepted > all_miss_from && item.verdict[17])
      fail($sformatf("hit after invalidation before any refill: %s", describe(p)));

    count_possible(p.accepted, item.shown, possible, certain);
    if (box_valid(p.cluster) && !item.verdict[17]) begin
      miss_high += possible;
      miss_low += certain;
    end
    if (item.verdict[16]) begin
      cull_high += possible;
      cull_low += certain;
    end
  endfunction

  // ==========================================================================
  // Core-side drivers, applied just after each rising clk edge
  // ==========================================================================

  localparam int CIN_QUEUE    = 0;
  localparam int CIN_RANDOM   = 1;
  localparam int CIN_FULL     = 2;
  localparam int CIN_WORKLOAD = 3;
  localparam int CIN_TEMPLATE = 4;

  localparam int FILL_QUEUE      = 0;
  localparam int FILL_RANDOM     = 1;
  localparam int FILL_CONTINUOUS = 2;
  localparam int FILL_WORKLOAD   = 3;
  localparam int FILL_BLOCKING   = 4;
  localparam int FILL_BURST      = 5;

  localparam int VOUT_HIGH   = 0;
  localparam int VOUT_LOW    = 1;
  localparam int VOUT_RANDOM = 2;
  localparam int VOUT_PHASES = 3;

  cin_beat_t   cin_queue[$];
  cin_beat_t   cin_current;
  bit          cin_shown;
  int          cin_mode;
  bit          traffic_on;
  int          idle_percent;
  int          pair_percent;
  int          withdraw_percent;
  bit          invalid_boxes;

  fill_entry_t fill_queue[$];
  fill_entry_t fill_current;
  bit          fill_shown;
  int          fill_mode;
  bit          fill_on;
  int          fill_gap_max;
  int          fill_idle_max;
  int          workload_start;
  bit [25:0]   blocking_tile;
  bit [25:0]   blocking_refill;

  int          vout_mode;
  int          vout_percent;
  int          vout_phase_left;
  int          vout_phase_kind;

  int          next_id;
  bit [25:0]   pool[$];

  typedef struct {
    cluster_t cluster;
    int       expect_mask;
  } template_t;

  template_t   templates[$];
  int          template_next;
  int          template_pair_percent;
  int          template_idle_percent;

  function automatic void core_drive();
    // Cluster source
    if (cin_shown && (cin_fired || !cin_current.hold))
      cin_shown = 0;
    if (!cin_shown) begin
      if (cin_queue.size() == 0)
        generate_clusters();
      if (cin_queue.size() > 0) begin
        cin_current = cin_queue.pop_front();
        cin_shown = 1;
      end
    end
    if (cin_shown) begin
      cin_valid = cin_current.valid;
      cin_data = cin_current.data;
    end else begin
      cin_valid = 2'b00;
      cin_data = {random_bits256()[175:0]};
    end

    // Fill source
    if (fill_shown && (fill_fired || !fill_current.valid))
      fill_shown = 0;
    generate_fills();
    if (!fill_shown && fill_queue.size() > 0) begin
      fill_current = fill_queue.pop_front();
      fill_shown = 1;
    end
    if (fill_shown && fill_current.valid) begin
      fill_valid = 1;
      fill_addr = fill_current.addr;
      fill_beat = fill_current.beat;
      fill_data = fill_current.data;
    end else begin
      fill_valid = 0;
      fill_addr = 26'(random32());
      fill_beat = 2'(random32());
      fill_data = random_bits256();
    end

    // Verdict back-pressure
    case (vout_mode)
      VOUT_HIGH:   vout_ready = 1;
      VOUT_LOW:    vout_ready = 0;
      VOUT_RANDOM: vout_ready = chance(vout_percent);
      default: begin
        if (vout_phase_left <= 0) begin
          vout_phase_kind = random_range(0, 9);
          vout_percent = random_range(10, 90);
          if (vout_phase_kind < 4)
            vout_phase_left = random_range(50, 400);
          else if (vout_phase_kind < 7)
            vout_phase_left = random_range(50, 400);
          else if (vout_phase_kind < 9)
            vout_phase_left = random_range(10, 80);
          else
            vout_phase_left = random_range(150, 400);
        end
        vout_phase_left--;
        if (vout_phase_kind < 4)
          vout_ready = 1;
        else if (vout_phase_kind < 7)
          vout_ready = chance(vout_percent);
        else
          vout_ready = 0;
      end
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Cluster generators
  // --------------------------------------------------------------------------

  function automatic cluster_t make_cluster(int xmin, int ymin, int xmax, int ymax, int depth);
    cluster_t c;
    c.xmin = 14'(xmin);
    c.ymin = 14'(ymin);
    c.xmax = 14'(xmax);
    c.ymax = 14'(ymax);
    c.depth = 16'(depth);
    c.id = 16'(next_id);
    next_id++;
    return c;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return minimum(maximum(value, low), high);
  endfunction

  function automatic int cluster_depth(cluster_t c);
    int kind;
    kind = random_range(0, 9);
    if (kind < 3)
      return random_range(0, 65535);
    if (kind < 8)
      return clamp(cache.current_maximum(c, int'(setting_now()[3:0]), texels) + random_range(-2, 2), 0, 65535);
    return random_range(16'h1000, 16'hF000);
  endfunction

  function automatic cluster_t random_cluster();
    cluster_t c;
    int kind;
    int level;
    int tx;
    int ty;
    int x0;
    int y0;
    int wx;
    int wy;
    int span;
    int limit;
    int a;
    int b;
    bit [25:0] tile;
    kind = random_range(0, 99);
    if (kind < 4 && invalid_boxes) begin
      x0 = random_range(0, 16000);
      y0 = random_range(0, 16000);
      if (chance(50))
        c = make_cluster(x0 + random_range(1, 300), y0, x0, y0 + random_range(0, 50), 0);
      else
        c = make_cluster(x0, y0 + random_range(1, 300), x0 + random_range(0, 50), y0, 0);
    end else if (kind < 7) begin
      x0 = random_range(0, 12000);
      y0 = random_range(0, 12000);
      c = make_cluster(x0, y0, x0 + random_range(100, 4000), y0 + random_range(100, 4000), 0);
    end else if (kind < 9) begin
      x0 = random_range(16300, 16383);
      y0 = random_range(16300, 16383);
      c = make_cluster(x0, y0, random_range(x0, 16383), random_range(y0, 16383), 0);
    end else begin
      tile = pool[random_range(0, pool.size() - 1)];
      level = int'(tile[25:22]);
      ty = int'(tile[21:11]);
      tx = int'(tile[10:0]);
      span = 1 << level;
      limit = 16383 >> level;
      wx = random_range(0, texels - 1);
      wy = random_range(0, texels - 1);
      x0 = clamp(8 * tx + random_range(-2, 9 - wx), 0, limit - wx);
      y0 = clamp(8 * ty + random_range(-2, 9 - wy), 0, limit - wy);
      a = (x0 << level) + random_range(0, span - 1);
      b = ((x0 + wx) << level) + random_range(0, span - 1);
      c.xmin = 14'(minimum(a, b));
      c.xmax = 14'(maximum(a, b));
      a = (y0 << level) + random_range(0, span - 1);
      b = ((y0 + wy) << level) + random_range(0, span - 1);
      c.ymin = 14'(minimum(a, b));
      c.ymax = 14'(maximum(a, b));
      c.id = 16'(next_id);
      next_id++;
    end
    c.depth = 16'(cluster_depth(c));
    return c;
  endfunction

  // Mesh-ordered workload of the specification
  int mesh_left;
  int mesh_x;
  int mesh_y;

  function automatic cluster_t workload_cluster();
    int half_width;
    int half_height;
    if (mesh_left == 0) begin
      mesh_x = random_range(0, 2047);
      mesh_y = random_range(0, 1023);
      mesh_left = 32;
    end else begin
      mesh_x = clamp(mesh_x + random_range(-8, 8), 0, 2047);
      mesh_y = clamp(mesh_y + random_range(-8, 8), 0, 1023);
    end
    mesh_left--;
    half_width = random_range(2, 16);
    half_height = random_range(2, 16);
    return make_cluster(maximum(mesh_x - half_width, 0), maximum(mesh_y - half_height, 0),
                        minimum(mesh_x + half_width - 1, 2047), minimum(mesh_y + half_height - 1, 1023),
                        random_range(0, 65535));
  endfunction

  function automatic cin_beat_t empty_beat();
    cin_beat_t beat;
    beat.valid = 2'b00;
    beat.data = '0;
    beat.hold = 0;
    for (int s = 0; s < 2; s++) begin
      beat.exact_on[s] = 0;
      beat.exact[s] = '0;
      beat.expect_mask[s] = 0;
    end
    return beat;
  endfunction

  function automatic void generate_clusters();
    cin_beat_t beat;
    cluster_t  c;
    template_t t;
    if (!traffic_on)
      return;
    beat = empty_beat();
    case (cin_mode)
      CIN_RANDOM: begin
        if (chance(idle_percent)) begin
          beat.data = {random_bits256()[175:0]};
        end else if (chance(3)) begin
          beat.valid = 2'b10;
          beat.data = {random_bits256()[175:0]};
        end else begin
          beat.valid = chance(pair_percent) ? 2'b11 : 2'b01;
          beat.data = {random_bits256()[175:0]};
          beat.data[87:0] = random_cluster();
          if (beat.valid[1])
            beat.data[175:88] = random_cluster();
          beat.hold = !chance(withdraw_percent);
        end
      end
      CIN_FULL: begin
        beat.valid = 2'b11;
        beat.hold = 1;
        beat.data[87:0] = random_cluster();
        beat.data[175:88] = random_cluster();
      end
      CIN_WORKLOAD: begin
        beat.valid = 2'b11;
        beat.hold = 1;
        beat.data[87:0] = workload_cluster();
        beat.data[175:88] = workload_cluster();
      end
      CIN_TEMPLATE: begin
        if (templates.size() == 0)
          return;
        if (template_idle_percent > 0 && chance(template_idle_percent)) begin
          cin_queue.push_back(beat);
          return;
        end
        beat.valid = chance(template_pair_percent) ? 2'b11 : 2'b01;
        beat.hold = 1;
        for (int s = 0; s < 2; s++) begin
          if (beat.valid[s]) begin
            t = templates[template_next % templates.size()];
            template_next++;
            c = t.cluster;
            c.id = 16'(next_id);
            next_id++;
            beat.data[88*s +: 88] = c;
            beat.expect_mask[s] = t.expect_mask;
          end
        end
      end
      default: return;
    endcase
    cin_queue.push_back(beat);
  endfunction

  // --------------------------------------------------------------------------
  // Fill generators
  // --------------------------------------------------------------------------

  function automatic fill_entry_t fill_entry(bit [25:0] address, int beat, logic [255:0] data);
    fill_entry_t entry;
    entry.valid = 1;
    entry.addr = address;
    entry.beat = 2'(beat);
    entry.data = data;
    return entry;
  endfunction

  function automatic fill_entry_t fill_gap();
    fill_entry_t entry;
    entry.valid = 0;
    entry.addr = '0;
    entry.beat = '0;
    entry.data = '0;
    return entry;
  endfunction

  function automatic logic [255:0] uniform_row(int depth);
    logic [255:0] row;
    for (int t = 0; t < 16; t++)
      row[16*t +: 16] = 16'(depth);
    return row;
  endfunction

  function automatic logic [255:0] random_row(int low, int spread);
    logic [255:0] row;
    for (int t = 0; t < 16; t++)
      row[16*t +: 16] = 16'(low + random_range(0, spread));
    return row;
  endfunction

  function automatic bit [25:0] choose_fill_tile();
    cluster_t   c;
    footprint_t f;
    if (recent_count > 0 && chance(60)) begin
      c = recent[random_range(0, minimum(recent_count, 16) - 1)];
      f = footprint_of(c, int'(setting_now()[3:0]), texels);
      return tile_address(f.level, random_range(f.x0 >> 3, f.x1 >> 3), random_range(f.y0 >> 3, f.y1 >> 3));
    end
    return pool[random_range(0, pool.size() - 1)];
  endfunction

  function automatic void push_fill_sequence(bit [25:0] address, int gap_max);
    logic [255:0] rows [4];
    int           order[$];
    int           kind;
    int           low;
    int           a;
    int           b;
    int           swap;
    low = random_range(16'h0800, 16'hE800);
    for (int r = 0; r < 4; r++)
      rows[r] = chance(10) ? random_bits256() : random_row(low, 16'h0FFF);
    order = '{0, 1, 2, 3};
    kind = random_range(0, 99);
    if (kind < 80) begin
    end else if (kind < 85) begin
      a = random_range(0, 3);
      b = random_range(0, 3);
      swap = order[a];
      order[a] = order[b];
      order[b] = swap;
    end else if (kind < 90) begin
      a = random_range(0, 3);
      order.insert(a, order[a]);
    end else if (kind < 95) begin
      a = random_range(1, 3);
      while (order.size() > a)
        void'(order.pop_back());
    end else begin
      order = '{random_range(0, 3)};
    end
    foreach (order[i]) begin
      repeat (random_range(0, gap_max))
        fill_queue.push_back(fill_gap());
      fill_queue.push_back(fill_entry(address, order[i], rows[order[i]]));
    end
  endfunction

  function automatic void generate_fills();
    footprint_t f;
    bit [25:0]  address;
    int         level;
    int         row;
    if (!fill_on)
      return;
    case (fill_mode)
      FILL_RANDOM: begin
        if (fill_queue.size() == 0) begin
          repeat (random_range(0, fill_idle_max))
            fill_queue.push_back(fill_gap());
          push_fill_sequence(choose_fill_tile(), fill_gap_max);
        end
      end
      FILL_CONTINUOUS: begin
        if (fill_queue.size() == 0)
          push_fill_sequence(choose_fill_tile(), 0);
      end
      FILL_WORKLOAD: begin
        if ((core_edge - workload_start) % 32 == 0 && latest_valid) begin
          f = footprint_of(latest_cluster, 0, texels);
          address = tile_address(f.level, ((int'(latest_cluster.xmin) + int'(latest_cluster.xmax)) >> 1 >> f.level) >> 3,
                                 ((int'(latest_cluster.ymin) + int'(latest_cluster.ymax)) >> 1 >> f.level) >> 3);
          for (int beat = 0; beat < 4; beat++)
            fill_queue.push_back(fill_entry(address, beat, random_bits256()));
        end
      end
      FILL_BURST: begin
        if (fill_queue.size() == 0) begin
          repeat (random_range(0, fill_idle_max))
            fill_queue.push_back(fill_gap());
          // Four slots in turn, so that the bench's tile history stays short
          level = random_range(0, 4);
          row = random_range(0, 3);
          for (int i = random_range(16, 64); i > 0; i--)
            fill_queue.push_back(fill_entry(tile_address(level, 14 + i % 2, 14 + (i / 2) % 2), row, random_bits256()));
        end
      end
      FILL_BLOCKING: begin
        if (fill_queue.size() == 0) begin
          if (chance(3)) begin
            for (int beat = 0; beat < 4; beat++)
              fill_queue.push_back(fill_entry(blocking_refill, beat, random_row(16'h4000, 16'h0FFF)));
          end else begin
            fill_queue.push_back(fill_entry(blocking_tile, 0, random_bits256()));
          end
        end
      end
      default: ;
    endcase
  endfunction

  // ==========================================================================
  // Register host, sampled just before and driven just after reg_clk edges
  // ==========================================================================

  int        reg_low_run;
  int        core_seen_low_run;
  bit        reg_held;
  bit        reg_judging;
  logic      ack_before;
  logic      req_before;
  logic [31:0] rdata_before;
  bit          last_read_known;
  logic [31:0] last_read_data;

  function automatic void reg_sample();
    if (!reg_rst_n)
      reg_low_run++;
    else
      reg_low_run = 0;
    if (!rst_n)
      core_seen_low_run++;
    else
      core_seen_low_run = 0;
    reg_held = reg_low_run >= 4 || core_seen_low_run >= 4;
    if (reg_low_run >= 4)
      reg_judging = 1;

    if (reg_judging && !scan_window) begin
      if (reg_held && reg_ack !== 1'b0)
        fail("reg_ack high while a reset is in effect");
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && req_before !== 1'b1)
        fail("reg_ack rose without a request");
      if (reg_ack !== 1'b1 && ack_before === 1'b1 && req_before === 1'b1 && reg_low_run == 0 && core_seen_low_run == 0)
        fail("reg_ack fell at an edge that sampled reg_req high");
      if (reg_ack === 1'b1 && ack_before === 1'b1 && host_state != HOST_IDLE && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed while reg_ack was high for a %s", host_now.we ? "write" : "read"));
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;

    case (host_state)
      HOST_REQUEST: begin
        if (reg_ack === 1'b1 && !reg_held) begin
          host_acknowledged();
        end else begin
          host_wait++;
          if (host_wait == 400) begin
            fail($sformatf("reg_ack never rose for the access to %h", host_now.addr));
            host_complete(1);
          end
        end
      end
      HOST_RELEASE: begin
        if (host_release_first && reg_req !== 1'b1) begin
          host_release_first = 0;
          if (reg_ack === 1'b1) begin
            ticket_delivered[host_now.ticket] = 1;
            ticket_delivered_time[host_now.ticket] = $realtime + 0.5;
          end
        end
        if (reg_ack !== 1'b1) begin
          host_complete(0);
        end else begin
          host_wait++;
          if (host_wait == 400) begin
            fail($sformatf("reg_ack never fell after the access to %h", host_now.addr));
            host_complete(0);
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void host_acknowledged();
    int ack_edge;
    ack_edge = core_edge;
    ticket_acked[host_now.ticket] = 1;
    ticket_rdata[host_now.ticket] = reg_rdata;
    ticket_core_ack[host_now.ticket] = ack_edge;
    ticket_ack_edge[host_now.ticket] = ack_rise_edge;
    ticket_ack_time[host_now.ticket] = ack_rise_time;
    if (host_setting >= 0)
      settings[host_setting].latest = ack_edge + 1;
    host_setting = -1;
    if (host_now.we) begin
      if (last_read_known && reg_rdata !== last_read_data)
        fail($sformatf("reg_rdata %h during the acknowledge of a write to %h, the last read returned %h",
                       reg_rdata, host_now.addr, last_read_data));
      case (host_now.addr)
        REG_CONTROL: begin
          if (host_now.wdata[2])
            sweep_command(host_core_request, ack_edge);
        end
        REG_MISS: begin
          miss_base = host_now.wdata;
          miss_low = 0;
          miss_high = 0;
        end
        REG_CULL: begin
          cull_base = host_now.wdata;
          cull_low = 0;
          cull_high = 0;
        end
        REG_CONFLICT: begin
          conflict_base = host_now.wdata;
          conflict_high = 0;
        end
        default: ;
      endcase
    end else begin
      check_read(host_now.addr, reg_rdata, host_core_request, ack_edge);
      last_read_known = 1;
      last_read_data = reg_rdata;
    end
    host_state = HOST_RELEASE;
    host_release_first = 1;
    host_hold_left = host_hold;
    host_wait = 0;
  endfunction

  // A sweep keeps fill_ready low for 64 edges. Beats accepted while an
  // invalidate write is open are held back and placed before or after the
  // sweep by the stretch of low fill_ready that it caused.
  function automatic bit sweep_pending();
    return host_state == HOST_REQUEST && host_now.we && host_now.addr == REG_CONTROL && host_now.wdata[2];
  endfunction

  function automatic void hold_beat(logic [25:0] address, logic [1:0] beat, logic [255:0] data, int e);
    held_beats.push_back(fill_entry(address, int'(beat), data));
    held_edges.push_back(e);
  endfunction

  function automatic void release_beats(int limit);
    while (held_beats.size() > 0 && held_edges[0] < limit) begin
      cache.fill(held_beats[0].addr, int'(held_beats[0].beat), held_beats[0].data, held_edges[0]);
      void'(held_beats.pop_front());
      void'(held_edges.pop_front());
    end
  endfunction

  function automatic void sweep_command(int request_edge, int ack_edge);
    window_t quiet;
    int      start;
    bit      boundary;
    start = FAR;
    foreach (fill_low[i])
      if (start == FAR && fill_low[i].to > request_edge) begin
        start = maximum(fill_low[i].from, request_edge + 1);
        if (fill_low[i].to - start < 62)
          fail($sformatf("fill_ready low for only %0d edges after an invalidate command", fill_low[i].to - start + 1));
      end
    if (start == FAR && fill_low_start != FAR) begin
      start = maximum(fill_low_start, request_edge + 1);
      quiet.from = ack_edge + 1;
      quiet.to = start + 62;
      fill_quiet.push_back(quiet);
    end
    if (start == FAR) begin
      fail("no stretch of low fill_ready after an invalidate command");
      start = ack_edge;
    end
    boundary = 0;
    foreach (held_beats[i])
      if (held_edges[i] == start - 1 && held_beats[i].beat == 2'd0)
        boundary = 1;
    release_beats(start);
    cache.invalidate(request_edge, minimum(ack_edge, start + 2), boundary);
    release_beats(FAR);
    fill_low.delete();
    judge_deferred(0);
  endfunction

  function automatic void host_complete(bit caught);
    ticket_done[host_now.ticket] = 1;
    ticket_fall_edge[host_now.ticket] = ack_fall_edge;
    ticket_fall_time[host_now.ticket] = ack_fall_time;
    ticket_caught[host_now.ticket] = caught;
    host_state = HOST_IDLE;
    host_wait = 0;
    accesses_done++;
  endfunction

  function automatic void check_read(bit [7:0] address, logic [31:0] data, int first, int last);
    bit [63:0] values;
    bit        found;
    values = settings_possible(first, last + 1);
    case (address)
      REG_CONTROL: begin
        found = 0;
        for (int v = 0; v < 64; v++)
          if (values[v] && data[1:0] == 2'(v >> 4))
            found = 1;
        if (data[31:2] !== '0 || !found)
          fail($sformatf("CONTROL read %h, possible settings %h", data, values));
      end
      REG_STATUS: begin
        if (data[31:12] !== '0 || data[7:2] !== '0 || data[0] === 1'bx || data[1] === 1'bx)
          fail($sformatf("STATUS read %h has reserved bits set", data));
        if (texels != 0 && int'(data[11:8]) != texels)
          fail($sformatf("STATUS read %h, FOOTPRINT_TEXELS %0d expected", data, texels));
      end
      REG_BASE: begin
        found = 0;
        for (int v = 0; v < 64; v++)
          if (values[v] && data[3:0] == 4'(v))
            found = 1;
        if (data[31:4] !== '0 || !found)
          fail($sformatf("BASE_LEVEL read %h, possible settings %h", data, values));
      end
      REG_MISS, REG_CULL, REG_CONFLICT: ;
      REG_ID: begin
        if (data !== ID_VALUE)
          fail($sformatf("ID read %h", data));
      end
      default: begin
        if (data !== '0)
          fail($sformatf("read of unmapped address %h gave %h", address, data));
      end
    endcase
  endfunction

  function automatic void reg_drive();
    bit [5:0] value;
    // An eager host acts on reg_ack as it stands just after the edge, so it
    // drops and raises reg_req as early as the handshake allows.
    if (host_eager && host_state == HOST_REQUEST && reg_ack === 1'b1 && !reg_held)
      host_acknowledged();
    else if (host_eager && host_state == HOST_RELEASE && !host_release_first && reg_ack !== 1'b1)
      host_complete(0);

    case (host_state)
      HOST_IDLE: begin
        if (host_queue.size() > 0 && reg_rst_n && host_enabled) begin
          host_now = host_queue.pop_front();
          host_state = HOST_REQUEST;
          host_wait = 0;
          host_core_request = core_edge;
          ticket_core_request[host_now.ticket] = core_edge;
          ticket_request_time[host_now.ticket] = $realtime;
          ticket_request_edge[host_now.ticket] = reg_edge;
          ticket_delivered[host_now.ticket] = 0;
          ticket_acked[host_now.ticket] = 0;
          host_setting = -1;
          if (host_now.we && (host_now.addr == REG_CONFLICT || (host_now.addr == REG_CONTROL && host_now.wdata[2])))
            issue_model_on = 0;
          if (host_now.we && (host_now.addr == REG_CONTROL || host_now.addr == REG_BASE)) begin
            value = setting_now();
            if (host_now.addr == REG_CONTROL)
              value[5:4] = {host_now.wdata[1], host_now.wdata[0]};
            else
              value[3:0] = host_now.wdata[3:0];
            host_setting = setting_push(value, core_edge + 1, FAR);
          end
          reg_req = 1;
          reg_we = host_now.we;
          reg_addr = host_now.addr;
          reg_wdata = host_now.wdata;
        end else begin
          reg_req = 0;
          reg_we = 1'(random32());
          reg_addr = 8'(random32());
          reg_wdata = random32();
        end
      end
      HOST_RELEASE: begin
        if (host_hold_left > 0) begin
          host_hold_left--;
        end else begin
          if (reg_req === 1'b1)
            ticket_release_edge[host_now.ticket] = reg_edge;
          reg_req = 0;
        end
      end
      default: ;
    endcase
  endfunction

  // Register-port reset: the host is reset with the port and drops its access.
  function automatic void host_abort();
    last_read_known = 0;
    if (sweep_pending()) begin
      release_beats(FAR);
      judge_deferred(1);
    end
    if (host_state != HOST_IDLE) begin
      host_complete(1);
    end
    reg_req = 0;
  endfunction

  task automatic reg_access(bit we, bit [7:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit caught);
    request_t request;
    request.we = we;
    request.addr = address;
    request.wdata = wdata;
    request.ticket = tickets_issued;
    tickets_issued++;
    ticket_done[request.ticket] = 0;
    host_queue.push_back(request);
    while (!ticket_done[request.ticket])
      @(posedge reg_clk);
    rdata = ticket_rdata.exists(request.ticket) ? ticket_rdata[request.ticket] : '0;
    caught = ticket_caught[request.ticket];
  endtask

  task automatic reg_write(bit [7:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit        caught;
    reg_access(1, address, data, unused, caught);
  endtask

  task automatic reg_read(bit [7:0] address, output bit [31:0] data);
    bit caught;
    reg_access(0, address, '0, data, caught);
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic wait_edges(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_reg_edges(int count);
    repeat (count)
      @(posedge reg_clk);
  endtask

  task automatic wait_host_idle();
    while (host_state != HOST_IDLE || host_queue.size() > 0)
      @(posedge reg_clk);
  endtask

  function automatic bit traffic_quiet();
    return !cin_shown && cin_queue.size() == 0 && !fill_shown && fill_queue.size() == 0 &&
           pending.size() == 0 && core_edge > last_fill_edge + 10;
  endfunction

  // Stop the generators and wait until every verdict is out
  task automatic quiesce();
    int start;
    traffic_on = 0;
    fill_on = 0;
    vout_mode = VOUT_HIGH;
    start = core_edge;
    while (!traffic_quiet() && core_edge - start < 6000)
      @(posedge clk);
    if (!traffic_quiet())
      fail($sformatf("traffic did not drain: %0d verdicts outstanding", pending.size()));
    wait_host_idle();
  endtask

  task automatic wait_fills();
    int start;
    start = core_edge;
    while ((fill_shown || fill_queue.size() > 0) && core_edge - start < 4000)
      @(posedge clk);
    if (fill_shown || fill_queue.size() > 0)
      fail("fill beats not accepted");
    wait_edges(10);
  endtask

  task automatic wait_ready();
    int start;
    start = core_edge;
    while (cin_ready !== 1'b1 && core_edge - start < 2000)
      @(posedge clk);
    if (cin_ready !== 1'b1)
      fail("cin_ready did not rise");
  endtask

  task automatic fill_tile(bit [25:0] address, logic [255:0] rows [4], int gap);
    for (int beat = 0; beat < 4; beat++) begin
      if (beat > 0)
        repeat (gap)
          fill_queue.push_back(fill_gap());
      fill_queue.push_back(fill_entry(address, beat, rows[beat]));
    end
  endtask

  task automatic fill_order(bit [25:0] address, logic [255:0] rows [4], int order[$], int gap);
    foreach (order[i]) begin
      if (i > 0)
        repeat (gap)
          fill_queue.push_back(fill_gap());
      fill_queue.push_back(fill_entry(address, order[i], rows[order[i]]));
    end
  endtask

  function automatic void make_pool(int count, int level_max, int coordinate_max);
    int level;
    pool.delete();
    for (int i = 0; i < count; i++) begin
      level = random_range(0, level_max);
      if (chance(50))
        level = random_range(0, minimum(level_max, 1));
      pool.push_back(tile_address(level, random_range(0, coordinate_max), random_range(0, coordinate_max)));
    end
  endfunction

  function automatic void random_knobs();
    idle_percent = random_range(0, 60);
    pair_percent = random_range(30, 100);
    withdraw_percent = random_range(0, 20);
    fill_gap_max = random_range(0, 6);
    fill_idle_max = random_range(0, 60);
  endfunction

  task automatic check_counters();
    bit [31:0] value;
    bit [31:0] delta;
    reg_read(REG_MISS, value);
    delta = value - miss_base;
    if (longint'(delta) < miss_low || longint'(delta) > miss_high)
      fail($sformatf("MISS_COUNT %0d, expected %0d plus %0d to %0d", value, miss_base, miss_low, miss_high));
    reg_read(REG_CULL, value);
    delta = value - cull_base;
    if (longint'(delta) < cull_low || longint'(delta) > cull_high)
      fail($sformatf("CULL_COUNT %0d, expected %0d plus %0d to %0d", value, cull_base, cull_low, cull_high));
    reg_read(REG_CONFLICT, value);
    delta = value - conflict_base;
    if (longint'(delta) > conflict_high)
      fail($sformatf("CONFLICT_COUNT %0d, more than %0d plus the %0d counting cycles", value, conflict_base, conflict_high));
    if (issue_model_on) begin
      issue_checks++;
      if (value != issue_base + 32'(issue_conflicts))
        fail($sformatf("CONFLICT_COUNT %0d, expected exactly %0d plus %0d conflict cycles", value, issue_base, issue_conflicts));
    end
    note($sformatf("counters: miss %0d to %0d, cull %0d to %0d, conflict %0d (%s)",
                   miss_low, miss_high, cull_low, cull_high, value - conflict_base,
                   issue_model_on ? $sformatf("%0d predicted", issue_conflicts) : "not predicted"));
    if (traffic_quiet())
      issue_model_start(value);
  endtask

  // Read CONTROL and BASE_LEVEL back after an access of unknown outcome
  task automatic resolve_settings();
    bit [31:0] control;
    bit [31:0] base;
    wait_host_idle();
    reg_read(REG_CONTROL, control);
    reg_read(REG_BASE, base);
    settings_close_open(core_edge);
    void'(setting_push({control[1:0], base[3:0]}, core_edge, core_edge));
  endtask

  task automatic read_expect(bit [7:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: read %h at %h, expected %h", what, value, address, expected));
  endtask

  task automatic core_reset_pulse(real length);
    rst_n = 0;
    #(length);
    rst_n = 1;
  endtask

  task automatic register_reset_pulse(real length);
    reg_rst_n = 0;
    host_abort();
    #(length);
    reg_rst_n = 1;
  endtask

  task automatic read_footprint_size(output bit [31:0] status);
    reg_read(REG_STATUS, status);
    texels = int'(status[11:8]);
    if (texels != 3 && texels != 4) begin
      fail($sformatf("STATUS reports FOOTPRINT_TEXELS %0d", texels));
      texels = 4;
    end
    note($sformatf("FOOTPRINT_TEXELS %0d", texels));
  endtask

  task automatic start_run();
    bit [31:0] status;
    #52.3;
    reg_rst_n = 1;
    #3.1;
    rst_n = 1;
    wait_ready();
    read_footprint_size(status);
    issue_model_start('0);
  endtask

  // ==========================================================================
  // Register traffic of the random runs
  // ==========================================================================

  bit register_on;
  bit register_busy;

  function automatic int random_base();
    int kind;
    kind = random_range(0, 99);
    if (kind < 60)
      return 0;
    if (kind < 92)
      return random_range(1, 3);
    return random_range(4, 15);
  endfunction

  // With 'steady' set, writes repeat the settings in force, so that the
  // conflict prediction holds through them.
  task automatic register_traffic(int gap_low, int gap_high, int invalidate_percent, bit steady);
    bit [31:0] value;
    bit [5:0]  current;
    int        kind;
    register_busy = 1;
    while (register_on) begin
      wait_edges(random_range(gap_low, gap_high));
      if (!register_on)
        break;
      kind = random_range(0, 99);
      current = setting_now();
      if (kind < 45 && steady)
        reg_write(REG_CONTROL, {29'(random32()) & ~29'h1, current[5], current[4]});
      else if (kind < 45)
        reg_write(REG_CONTROL, {29'(random32()), chance(invalidate_percent), chance(70), chance(80)});
      else if (kind < 80 && steady)
        reg_write(REG_BASE, {28'(random32()), current[3:0]});
      else if (kind < 80)
        reg_write(REG_BASE, {28'(random32()), 4'(random_base())});
      else if (kind < 90)
        reg_read(REG_STATUS, value);
      else
        reg_read(REG_ID, value);
    end
    register_busy = 0;
  endtask

  task automatic register_stop();
    register_on = 0;
    while (register_busy)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_random();
    logic [255:0] rows [4];
    bit [31:0]    value;
    int           kind;
    int           low;
    watchdog_edges = 60000;
    make_pool(24, 4, 24);
    reg_write(REG_CONTROL, 32'h3);
    cin_mode = CIN_RANDOM;
    fill_mode = FILL_RANDOM;
    for (int phase = 0; phase < 6; phase++) begin
      if (phase % 2 == 1)
        reg_write(REG_CONTROL, 32'h3);

      // Resident pool tiles, so that many verdicts depend on the data
      foreach (pool[i]) begin
        low = random_range(16'h0800, 16'hE800);
        for (int r = 0; r < 4; r++)
          rows[r] = random_row(low, 16'h0FFF);
        fill_tile(pool[i], rows, 0);
      end
      random_knobs();
      vout_mode = VOUT_PHASES;
      traffic_on = 1;
      fill_on = 1;
      // Odd phases keep the settings and valid boxes, so that CONFLICT_COUNT
      // is predicted exactly over them
      invalid_boxes = phase % 2 == 0;
      register_on = 1;
      fork
        register_traffic(150, 900, 8, phase % 2);
      join_none
      for (int step = 0; step < 8; step++) begin
        wait_edges(random_range(300, 700));
        random_knobs();
        kind = random_range(0, 99);
        if (kind < 20) begin
          fill_mode = FILL_CONTINUOUS;
        end else if (kind < 45) begin
          // Bursts of one quad row at full input rate back up the issue queue
          fill_mode = FILL_BURST;
          idle_percent = random_range(0, 10);
          pair_percent = random_range(70, 100);
        end else begin
          fill_mode = FILL_RANDOM;
        end
      end
      register_stop();
      quiesce();
      check_counters();
      if (chance(50)) begin
        value = random32();
        reg_write(REG_MISS, value);
        read_expect(REG_MISS, value, "MISS_COUNT load");
        reg_write(REG_CULL, ~value);
        read_expect(REG_CULL, ~value, "CULL_COUNT load");
        reg_write(REG_CONFLICT, value ^ 32'h5A5A_5A5A);
        read_expect(REG_CONFLICT, value ^ 32'h5A5A_5A5A, "CONFLICT_COUNT load");
        issue_model_start(value ^ 32'h5A5A_5A5A);
      end
      if (chance(30))
        pool[random_range(0, pool.size() - 1)] = tile_address(random_range(0, 4), random_range(0, 24), random_range(0, 24));
    end
    if (queue_full_edges == 0)
      fail("the issue queue never filled in the random run");
  endtask

  // --------------------------------------------------------------------------

  task automatic test_vectors();
    string     path;
    string     line;
    int        file;
    int        count;
    int        line_number;
    int        kind;
    bit [25:0] address;
    int        beat;
    logic [255:0] data;
    bit [31:0] register_address;
    bit [31:0] register_data;
    logic [87:0] cluster_bits;
    logic [17:0] verdict;
    cin_beat_t   cluster_beat;
    int          clusters;
    bit          in_clusters;
    bit [31:0]   miss_value;
    bit [31:0]   cull_value;
    longint      miss_expected;
    longint      cull_expected;
    watchdog_edges = 200000;
    path = (texels == 3) ? "tests/cases/verdicts_f3.txt" : "tests/cases/verdicts.txt";
    void'($value$plusargs("vectors=%s", path));
    miss_expected = -1;
    cull_expected = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    vout_mode = VOUT_HIGH;
    cin_mode = CIN_QUEUE;
    fill_mode = FILL_QUEUE;
    traffic_on = 1;
    fill_on = 1;
    clusters = 0;
    line_number = 0;
    in_clusters = 0;
    cluster_beat = empty_beat();
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      line_number++;
      if (line.len() > 0 && line.substr(0, 0) == "#") begin
        if ($sscanf(line, "# MISS_COUNT %h and CULL_COUNT %h", miss_value, cull_value) == 2) begin
          miss_expected = longint'(miss_value);
          cull_expected = longint'(cull_value);
        end
        continue;
      end
      if (line.len() == 0 || line.substr(0, 0) == "\n")
        continue;
      kind = line.getc(0);
      if (kind == "C") begin
        count = $sscanf(line, "C %h %h", cluster_bits, verdict);
        if (count != 2) begin
          fail($sformatf("%s line %0d unreadable: %s", path, line_number, line));
          continue;
        end
        if (!in_clusters) begin
          wait_fills();
          wait_host_idle();
          in_clusters = 1;
        end
        if (cluster_beat.valid == 2'b00) begin
          cluster_beat.valid = 2'b01;
          cluster_beat.hold = 1;
          cluster_beat.data[87:0] = cluster_bits;
          cluster_beat.exact_on[0] = 1;
          cluster_beat.exact[0] = verdict;
        end else begin
          cluster_beat.valid = 2'b11;
          cluster_beat.data[175:88] = cluster_bits;
          cluster_beat.exact_on[1] = 1;
          cluster_beat.exact[1] = verdict;
          cin_queue.push_back(cluster_beat);
          cluster_beat = empty_beat();
        end
        clusters++;
        continue;
      end

      // Anything else waits for the clusters before it
      if (cluster_beat.valid != 2'b00) begin
        cin_queue.push_back(cluster_beat);
        cluster_beat = empty_beat();
      end
      if (in_clusters) begin
        quiesce();
        traffic_on = 1;
        fill_on = 1;
        in_clusters = 0;
      end
      if (kind == "F") begin
        count = $sscanf(line, "F %h %h %h", address, beat, data);
        if (count != 3) begin
          fail($sformatf("%s line %0d unreadable: %s", path, line_number, line));
          continue;
        end
        fill_queue.push_back(fill_entry(address, beat, data));
      end else if (kind == "R") begin
        count = $sscanf(line, "R %h %h", register_address, register_data);
        if (count != 2) begin
          fail($sformatf("%s line %0d unreadable: %s", path, line_number, line));
          continue;
        end
        wait_fills();
        reg_write(8'(register_address), register_data);
        if (register_address == 0 && register_data[2])
          wait_edges(80);
      end else begin
        fail($sformatf("%s line %0d unknown: %s", path, line_number, line));
      end
    end
    $fclose(file);
    if (cluster_beat.valid != 2'b00)
      cin_queue.push_back(cluster_beat);
    quiesce();
    note($sformatf("%0d vector clusters from %s", clusters, path));
    if (clusters == 0)
      fail($sformatf("%s holds no clusters", path));
    if (miss_expected < 0)
      fail($sformatf("%s gives no final counts", path));
    else begin
      read_expect(REG_MISS, 32'(miss_expected), "MISS_COUNT after the vectors");
      read_expect(REG_CULL, 32'(cull_expected), "CULL_COUNT after the vectors");
    end
    check_counters();
  endtask

  // --------------------------------------------------------------------------

  // Quad rows of a level-0 tile, one depth per quad: bank*step + low
  function automatic void bank_rows(output logic [255:0] rows [4], input int low, input int step);
    for (int r = 0; r < 4; r++)
      for (int j = 0; j < 4; j++)
        for (int t = 0; t < 4; t++)
          rows[r][64*j + 16*t +: 16] = 16'(low + step * (4 * r + j));
  endfunction

  // One cluster alone into an idle pipeline; returns its acceptance number
  task automatic send_alone(cluster_t c, int expect_mask, output int number);
    cin_beat_t beat;
    int        start;
    beat = empty_beat();
    beat.valid = 2'b01;
    beat.hold = 1;
    beat.data[87:0] = c;
    beat.expect_mask[0] = expect_mask;
    number = clusters_accepted;
    cin_queue.push_back(beat);
    start = core_edge;
    while ((pending.size() > 0 || cin_shown || cin_queue.size() > 0) && core_edge - start < 500)
      @(posedge clk);
    if (!result_shown.exists(number))
      fail("lone cluster got no verdict");
  endtask

  task automatic send_pair(cluster_t first, cluster_t second, output int number);
    cin_beat_t beat;
    int        start;
    beat = empty_beat();
    beat.valid = 2'b11;
    beat.hold = 1;
    beat.data[87:0] = first;
    beat.data[175:88] = second;
    number = clusters_accepted;
    cin_queue.push_back(beat);
    start = core_edge;
    while ((pending.size() > 0 || cin_shown || cin_queue.size() > 0) && core_edge - start < 500)
      @(posedge clk);
    if (!result_shown.exists(number + 1))
      fail("pair got no verdicts");
  endtask

  task automatic test_latency();
    logic [255:0] rows [4];
    bit [31:0]    conflicts_before;
    bit [31:0]    conflicts_after;
    int           number;
    int           latency;
    int           worst;
    int           x;
    int           y;
    int           depth;
    cluster_t     c;
    watchdog_edges = 20000;
    reg_write(REG_CONTROL, 32'h3);
    bank_rows(rows, 16'h4000, 16'h0100);
    fill_mode = FILL_QUEUE;
    fill_on = 1;
    fill_tile(tile_address(0, 5, 3), rows, 0);
    wait_fills();
    cin_mode = CIN_QUEUE;
    traffic_on = 1;
    vout_mode = VOUT_HIGH;
    record_on = 1;
    reg_read(REG_CONFLICT, conflicts_before);
    worst = 0;
    for (int bank = 0; bank < 16; bank++) begin
      wait_edges(6);
      x = 8 * 5 + 2 * (bank % 4) + (bank & 1);
      y = 8 * 3 + 2 * (bank / 4) + ((bank >> 1) & 1);
      depth = 16'h4000 + 16'h0100 * bank + (bank % 2);
      c = make_cluster(x, y, x, y, depth);
      send_alone(c, (bank % 2) ? OUTCOME_CULLED : OUTCOME_VISIBLE, number);
      if (result_shown.exists(number)) begin
        latency = result_shown[number] - result_accepted[number];
        $display("bank %2d: latency %0d cycles", bank, latency);
        worst = maximum(worst, latency);
      end else begin
        worst = maximum(worst, 999);
      end
    end
    $display("FIGURE latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("latency %0d cycles, more than %0d", worst, LATENCY_LIMIT));
    reg_read(REG_CONFLICT, conflicts_after);
    if (conflicts_after != conflicts_before)
      fail($sformatf("CONFLICT_COUNT moved from %0d to %0d with lone clusters", conflicts_before, conflicts_after));
  endtask

  // --------------------------------------------------------------------------

  task automatic test_workload();
    realtime window_start;
    realtime window_end;
    real     rate;
    watchdog_edges = 20000;
    reg_write(REG_BASE, 32'h0);
    reg_write(REG_CONTROL, 32'h3);
    wait_edges(4);
    mesh_left = 0;
    cin_mode = CIN_WORKLOAD;
    fill_mode = FILL_WORKLOAD;
    vout_mode = VOUT_HIGH;
    workload_start = core_edge + 1;
    traffic_on = 1;
    fill_on = 1;
    wait_edges(1000);
    window_accepted = 0;
    window_on = 1;
    window_start = $realtime;
    wait_edges(4000);
    window_on = 0;
    window_end = $realtime;
    rate = real'(window_accepted) / 4000.0;
    $display("FIGURE clusters_per_cycle %0.3f", rate);
    $display("FIGURE window_start_ns %0.3f", window_start);
    $display("FIGURE window_end_ns %0.3f", window_end);
    quiesce();
    check_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic test_backpressure();
    logic [255:0] rows [4];
    template_t    t;
    int           accepted_before;
    int           checked_before;
    watchdog_edges = 20000;
    reg_write(REG_CONTROL, 32'h3);
    fill_mode = FILL_QUEUE;
    fill_on = 1;
    for (int r = 0; r < 4; r++)
      rows[r] = random_row(16'h4000, 16'h0FFF);
    fill_tile(tile_address(0, 2, 2), rows, 0);
    for (int r = 0; r < 4; r++)
      rows[r] = random_row(16'h4000, 16'h0FFF);
    fill_tile(tile_address(0, 3, 2), rows, 0);
    wait_fills();

    // Row-0 clusters lose to beat-0 fills while row-2 and row-3 clusters issue
    templates.delete();
    t.expect_mask = 0;
    t.cluster = make_cluster(17, 16, 19, 17, 16'h4800);
    templates.push_back(t);
    t.cluster = make_cluster(24, 20, 26, 23, 16'h5000);
    templates.push_back(t);
    t.cluster = make_cluster(16, 16, 18, 17, 16'h3000);
    templates.push_back(t);
    t.cluster = make_cluster(29, 21, 31, 22, 16'h4FFF);
    templates.push_back(t);
    template_next = 0;
    template_pair_percent = 80;
    blocking_tile = tile_address(0, 9, 9);
    blocking_refill = tile_address(0, 2, 2);
    cin_mode = CIN_TEMPLATE;
    fill_mode = FILL_BLOCKING;
    accepted_before = clusters_accepted;
    checked_before = verdicts_checked;
    traffic_on = 1;
    fill_on = 1;
    for (int round = 0; round < 6; round++) begin
      vout_mode = VOUT_LOW;
      saw_full_stall = 0;
      wait_edges(random_range(300, 500));
      if (!saw_full_stall)
        fail($sformatf("cin_ready never fell with vout_ready low (%0d verdicts outstanding)", pending.size()));
      vout_mode = (round % 2) ? VOUT_HIGH : VOUT_RANDOM;
      vout_percent = 30;
      wait_edges(random_range(20, 200));
    end
    vout_mode = VOUT_PHASES;
    wait_edges(2000);
    quiesce();
    if (clusters_accepted - accepted_before != verdicts_checked - checked_before)
      fail($sformatf("%0d clusters accepted but %0d verdicts delivered",
                     clusters_accepted - accepted_before, verdicts_checked - checked_before));
    note($sformatf("peak outstanding %0d", peak_outstanding));
    check_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic pair_case(string name, cluster_t first, cluster_t second, bit paired, int conflicts);
    bit [31:0] count_before;
    bit [31:0] count_after;
    int        number;
    int        accepted;
    reg_read(REG_CONFLICT, count_before);
    wait_edges(12);
    send_pair(first, second, number);
    if (result_shown.exists(number) && result_shown.exists(number + 1)) begin
      accepted = result_accepted[number];
      if (paired) begin
        if (result_shown[number] - accepted != PIPELINE_EDGES || result_shown[number + 1] - accepted != PIPELINE_EDGES ||
            result_beat[number] != result_beat[number + 1])
          fail($sformatf("pair %s: verdicts %0d and %0d edges after acceptance, beats %0d and %0d, expected both at %0d in one beat",
                         name, result_shown[number] - accepted, result_shown[number + 1] - accepted,
                         result_beat[number], result_beat[number + 1], PIPELINE_EDGES));
      end else begin
        if (result_shown[number + 1] - accepted <= PIPELINE_EDGES)
          fail($sformatf("pair %s: second verdict %0d edges after acceptance, expected later than %0d",
                         name, result_shown[number + 1] - accepted, PIPELINE_EDGES));
      end
      $display("pair %s: verdicts %0d and %0d edges after acceptance", name,
               result_shown[number] - accepted, result_shown[number + 1] - accepted);
    end
    reg_read(REG_CONFLICT, count_after);
    if (count_after - count_before != 32'(conflicts))
      fail($sformatf("pair %s: CONFLICT_COUNT rose by %0d, expected %0d", name, count_after - count_before, conflicts));
  endtask

  task automatic test_pair();
    logic [255:0] rows [4];
    cluster_t     near;
    cluster_t     far;
    int           number;
    int           wide;
    watchdog_edges = 20000;
    reg_write(REG_CONTROL, 32'h3);
    fill_mode = FILL_QUEUE;
    fill_on = 1;
    bank_rows(rows, 16'h2000, 16'h0100);
    fill_tile(tile_address(0, 4, 4), rows, 0);
    bank_rows(rows, 16'h3000, 16'h0100);
    fill_tile(tile_address(0, 5, 4), rows, 0);
    wait_fills();
    cin_mode = CIN_QUEUE;
    traffic_on = 1;
    vout_mode = VOUT_HIGH;
    record_on = 1;
    wide = texels - 1;

    // Tile (4,4) starts at texel (32,32), tile (5,4) at (40,32)
    pair_case("different banks", make_cluster(32, 32, 32, 32, 16'h2001), make_cluster(34, 33, 34, 33, 16'h2000), 1, 0);
    pair_case("same bank and slot", make_cluster(32, 32, 32, 32, 16'h1000), make_cluster(33, 33, 33, 33, 16'h2001), 1, 0);
    pair_case("shared footprint", make_cluster(33, 35, 33 + wide, 35 + wide, 16'h3000),
              make_cluster(33, 35, 33 + wide, 35 + wide, 16'h1000), 1, 0);
    pair_case("separate banks in two tiles", make_cluster(32, 32, 35, 35, 16'h2600), make_cluster(44, 36, 47, 39, 16'h3F00), 1, 0);
    pair_case("same bank, different slots", make_cluster(32, 32, 32, 32, 16'h2001), make_cluster(40, 32, 40, 32, 16'h3001), 0, 1);
    pair_case("overlapping banks, different slots", make_cluster(33, 33, 33 + wide, 33 + wide, 16'h2001),
              make_cluster(42, 34, 42, 34, 16'h3001), 0, 1);

    // Every bank, with the other tile one bit of tx or ty away in either
    // order. Tile (4,4) is near (1000) and the others far (F000), so a
    // cluster that read the other slot would flip its verdict.
    for (int r = 0; r < 4; r++)
      rows[r] = uniform_row(16'h1000);
    fill_tile(tile_address(0, 4, 4), rows, 0);
    for (int r = 0; r < 4; r++)
      rows[r] = uniform_row(16'hF000);
    for (int k = 0; k < 4; k++) begin
      fill_tile(tile_address(0, 4 ^ (1 << k), 4), rows, 0);
      fill_tile(tile_address(0, 4, 4 ^ (1 << k)), rows, 0);
    end
    wait_fills();
    for (int bank = 0; bank < 16; bank++)
      for (int other = 0; other < 8; other++) begin
        near = make_cluster(32 + 2 * (bank % 4), 32 + 2 * (bank / 4), 33 + 2 * (bank % 4), 33 + 2 * (bank / 4), 16'h8000);
        far = near;
        if (other < 4) begin
          far.xmin += 14'(8 * ((4 ^ (1 << other)) - 4));
          far.xmax += 14'(8 * ((4 ^ (1 << other)) - 4));
        end else begin
          far.ymin += 14'(8 * ((4 ^ (1 << (other - 4))) - 4));
          far.ymax += 14'(8 * ((4 ^ (1 << (other - 4))) - 4));
        end
        far.id = 16'(next_id);
        next_id++;
        for (int order = 0; order < 2; order++) begin
          if (order == 0)
            send_pair(near, far, number);
          else
            send_pair(far, near, number);
          if (result_shown.exists(number + 1) && result_shown[number + 1] <= result_shown[number])
            fail($sformatf("pair on bank %0d with slots %h and %h issued together", bank,
                           slot_of(tile_address(0, near.xmin >> 3, near.ymin >> 3)),
                           slot_of(tile_address(0, far.xmin >> 3, far.ymin >> 3))));
          wait_edges(4);
        end
      end
    quiesce();
    check_counters();
  endtask

  // --------------------------------------------------------------------------

  // How a conflicting pair meets at issue: in an idle pipeline, with the
  // older cluster held back by a conflict ahead of it, or with both held
  // behind fill beats on their banks until the oldest wins
  localparam int HOLD_NONE     = 0;
  localparam int HOLD_CONFLICT = 1;
  localparam int HOLD_FILL     = 2;

  int conflict_cases;
  int conflict_fill_cases;
  int conflict_fill_held;

  // Level-0 cluster covering quad (column, row) of tile (tx, ty)
  function automatic cluster_t quad_cluster(int tx, int ty, int column, int row);
    int x;
    int y;
    x = 8 * tx + 2 * column;
    y = 8 * ty + 2 * row;
    return make_cluster(x, y, x + 1, y + 1, 16'h8000);
  endfunction

  function automatic cin_beat_t directed_beat(bit two, cluster_t first, int first_mask, cluster_t second, int second_mask);
    cin_beat_t beat;
    beat = empty_beat();
    beat.valid = two ? 2'b11 : 2'b01;
    beat.hold = 1;
    beat.data[87:0] = first;
    beat.expect_mask[0] = first_mask;
    if (two) begin
      beat.data[175:88] = second;
      beat.expect_mask[1] = second_mask;
    end
    return beat;
  endfunction

  task automatic conflict_case(int older_x, int older_y, int older_mask, int newer_x, int newer_y, int newer_mask,
                               int column, int row, bit same_beat, int hold, bit [25:0] filler, bit partner);
    cluster_t older;
    cluster_t newer;
    cluster_t blocker;
    cluster_t second;
    string    name;
    string    order;
    string    held;
    int       first;
    int       start;
    older = quad_cluster(older_x, older_y, column, row);
    newer = quad_cluster(newer_x, newer_y, column, row);
    second = quad_cluster(older_x, older_y, column, row);
    order = same_beat ? "one beat" : "consecutive beats";
    if (hold == HOLD_NONE)
      held = "idle";
    else if (hold == HOLD_CONFLICT)
      held = "older held by a conflict";
    else
      held = "held by fill beats";
    if (partner)
      held = {held, ", a partner of the older behind"};
    name = $sformatf("quad (%0d,%0d) of tile (%0d,%0d) then of tile (%0d,%0d), %s, %s", column, row,
                     older_x, older_y, newer_x, newer_y, order, held);
    first = clusters_accepted;

    // Fill beats of the clusters' quad row to an unused slot start first
    if (hold == HOLD_FILL) begin
      for (int i = 0; i < 16; i++)
        fill_queue.push_back(fill_entry(filler, row, random_bits256()));
      repeat (2)
        cin_queue.push_back(empty_beat());
    end

    // The blocker needs the same bank in a tile that is never resident
    if (hold == HOLD_CONFLICT) begin
      blocker = quad_cluster(16 + (older_x ^ 8), 16 + (older_y ^ 8), column, row);
      cin_queue.push_back(directed_beat(1, blocker, OUTCOME_MISS, older, older_mask));
      first++;
    end else if (same_beat) begin
      cin_queue.push_back(directed_beat(1, older, older_mask, newer, newer_mask));
    end else begin
      cin_queue.push_back(directed_beat(0, older, older_mask, older, 0));
    end
    // The partner shares the older cluster's slot, so lane 1 must take it
    // and pass over the newer one
    if (!same_beat)
      cin_queue.push_back(directed_beat(partner, newer, newer_mask, second, older_mask));
    else if (partner)
      cin_queue.push_back(directed_beat(0, second, older_mask, second, 0));

    start = core_edge;
    while ((pending.size() > 0 || cin_shown || cin_queue.size() > 0 || fill_shown || fill_queue.size() > 0) &&
           core_edge - start < 800)
      @(posedge clk);
    wait_edges(8);
    conflict_cases++;

    // Verdicts are checked against the model as they leave; here the order of issue
    if (!result_shown.exists(first) || !result_shown.exists(first + 1)) begin
      fail($sformatf("conflict case %s: verdicts missing", name));
      return;
    end
    if (result_shown[first + 1] <= result_shown[first])
      fail($sformatf("conflict case %s: both issued together, verdicts at edges %0d and %0d",
                     name, result_shown[first], result_shown[first + 1]));
    if (hold == HOLD_CONFLICT && result_shown[first] <= result_shown[first - 1])
      fail($sformatf("conflict case %s: the blocker and the older cluster issued together", name));
    if (hold == HOLD_FILL) begin
      conflict_fill_cases++;
      if (result_shown[first] - result_accepted[first] > PIPELINE_EDGES &&
          result_shown[first + 1] - result_accepted[first + 1] > PIPELINE_EDGES)
        conflict_fill_held++;
    end
  endtask

  task automatic conflict_schedules(int older_x, int older_y, int older_mask, int newer_x, int newer_y, int newer_mask,
                                    int column, int row, bit [25:0] filler);
    conflict_case(older_x, older_y, older_mask, newer_x, newer_y, newer_mask, column, row, 1, HOLD_NONE, filler, 0);
    conflict_case(older_x, older_y, older_mask, newer_x, newer_y, newer_mask, column, row, 1, HOLD_FILL, filler, 0);
    conflict_case(older_x, older_y, older_mask, newer_x, newer_y, newer_mask, column, row, 0, HOLD_CONFLICT, filler, 0);
    conflict_case(older_x, older_y, older_mask, newer_x, newer_y, newer_mask, column, row, 0, HOLD_FILL, filler, 0);
    conflict_case(older_x, older_y, older_mask, newer_x, newer_y, newer_mask, column, row, 1, HOLD_FILL, filler, 1);
    conflict_case(older_x, older_y, older_mask, newer_x, newer_y, newer_mask, column, row, 0, HOLD_CONFLICT, filler, 1);
    conflict_case(older_x, older_y, older_mask, newer_x, newer_y, newer_mask, column, row, 0, HOLD_FILL, filler, 1);
  endtask

  // Random beats over one pair of tiles, mostly on one bank, so the issue
  // queue backs up and clusters of the two tiles meet at every position of
  // the window of four, in either slot of their beats and behind fill beats
  task automatic conflict_stream(int low_x, int low_y, int low_mask, int high_x, int high_y, int high_mask,
                                 bit [25:0] filler, int count);
    cin_beat_t beat;
    cluster_t  c;
    int        mask;
    int        column;
    int        row;
    int        kind;
    int        start;
    column = random_range(0, 3);
    row = random_range(0, 3);
    for (int n = 0; n < count; n++) begin
      if (chance(15)) begin
        column = random_range(0, 3);
        row = random_range(0, 3);
      end
      beat = empty_beat();
      beat.hold = 1;
      beat.valid = chance(75) ? 2'b11 : 2'b01;
      for (int s = 0; s < 2; s++)
        if (beat.valid[s]) begin
          kind = random_range(0, 19);
          if (kind < 8) begin
            c = quad_cluster(low_x, low_y, column, row);
            mask = low_mask;
          end else if (kind < 16) begin
            c = quad_cluster(high_x, high_y, column, row);
            mask = high_mask;
          end else if (kind < 18) begin
            c = quad_cluster(16 + (low_x ^ 8), 16 + (low_y ^ 8), column, row);
            mask = OUTCOME_MISS;
          end else if (kind < 19) begin
            c = quad_cluster(low_x, low_y, random_range(0, 3), random_range(0, 3));
            mask = low_mask;
          end else begin
            c = quad_cluster(high_x, high_y, random_range(0, 3), random_range(0, 3));
            mask = high_mask;
          end
          beat.data[88*s +: 88] = c;
          beat.expect_mask[s] = mask;
        end
      cin_queue.push_back(beat);
      if (chance(8))
        cin_queue.push_back(empty_beat());
      if (chance(4))
        for (int i = random_range(1, 8); i > 0; i--)
          fill_queue.push_back(fill_entry(filler, chance(50) ? row : random_range(0, 3), random_bits256()));
    end
    start = core_edge;
    while ((pending.size() > 0 || cin_shown || cin_queue.size() > 0 || fill_shown || fill_queue.size() > 0) &&
           core_edge - start < 4000)
      @(posedge clk);
    wait_edges(8);
  endtask

  task automatic test_conflict();
    logic [255:0] near_rows [4];
    logic [255:0] far_rows  [4];
    int           low_x  [$];
    int           low_y  [$];
    int           step_x [$];
    int           step_y [$];
    int           high_x;
    int           high_y;
    int           low_mask;
    int           high_mask;
    bit [25:0]    filler;
    watchdog_edges = 150000;
    reg_write(REG_CONTROL, 32'h3);
    reg_write(REG_BASE, 32'h0);
    check_counters();
    conflict_cases = 0;
    conflict_fill_cases = 0;
    conflict_fill_held = 0;

    // Tile pairs of one level whose slots differ in bit 0, 1, 2 or 3 of tx
    // or ty, or in bit 0 of both. The pair is (low), (low + step).
    low_x  = '{4, 14, 0, 6, 9, 3, 1, 5, 2, 7, 3, 10, 8};
    low_y  = '{6, 9, 3, 4, 14, 0, 5, 1, 7, 2, 10, 3, 12};
    step_x = '{1, 1, 1, 0, 0, 0, 2, 0, 4, 0, 8, 0, 1};
    step_y = '{0, 0, 0, 1, 1, 1, 0, 2, 0, 4, 0, 8, 1};
    filler = tile_address(0, 12, 12);

    // Quad maxima 1000 to 1F00 in the near tile and E000 to EF00 in the far
    // one, against depth 8000, so a read of the other tile flips the verdict
    bank_rows(near_rows, 16'h1000, 16'h0100);
    bank_rows(far_rows, 16'hE000, 16'h0100);
    fill_mode = FILL_QUEUE;
    fill_on = 1;
    cin_mode = CIN_QUEUE;
    traffic_on = 1;
    vout_mode = VOUT_HIGH;
    record_on = 1;

    foreach (low_x[i]) begin
      high_x = low_x[i] + step_x[i];
      high_y = low_y[i] + step_y[i];
      if (i % 2 == 0) begin
        fill_tile(tile_address(0, low_x[i], low_y[i]), near_rows, 0);
        fill_tile(tile_address(0, high_x, high_y), far_rows, 0);
        low_mask = OUTCOME_CULLED;
        high_mask = OUTCOME_VISIBLE;
      end else begin
        fill_tile(tile_address(0, low_x[i], low_y[i]), far_rows, 0);
        fill_tile(tile_address(0, high_x, high_y), near_rows, 0);
        low_mask = OUTCOME_VISIBLE;
        high_mask = OUTCOME_CULLED;
      end
      wait_fills();

      // Tile with the bit set older, then the tile with the bit clear
      for (int column = 0; column < 4; column++)
        for (int row = 0; row < 4; row++) begin
          conflict_schedules(high_x, high_y, high_mask, low_x[i], low_y[i], low_mask, column, row, filler);
          conflict_schedules(low_x[i], low_y[i], low_mask, high_x, high_y, high_mask, column, row, filler);
        end

      conflict_stream(low_x[i], low_y[i], low_mask, high_x, high_y, high_mask, filler, 150);

      // CONFLICT_COUNT is predicted exactly over every pair
      if (!issue_model_on)
        fail($sformatf("conflict prediction dropped for tiles (%0d,%0d) and (%0d,%0d)", low_x[i], low_y[i], high_x, high_y));
      quiesce();
      check_counters();
      traffic_on = 1;
      fill_on = 1;
    end
    note($sformatf("%0d conflict cases, %0d behind fill beats, %0d of them with both clusters held",
                   conflict_cases, conflict_fill_cases, conflict_fill_held));
  endtask

  // --------------------------------------------------------------------------

  int arrival_streams;

  // Tiles of one pair differ in slot bit 'bit_index' of tx (axis 0) or ty
  // (axis 1) alone, and the pairs in ty or tx
  function automatic bit [25:0] arrival_tile(int axis, int bit_index, int pair, bit high);
    int coordinate;
    coordinate = high ? 1 << bit_index : 0;
    if (axis == 0)
      return tile_address(0, coordinate, pair);
    return tile_address(0, pair, coordinate);
  endfunction

  // Lone clusters on one quad, held behind fill beats of their bank row, issue
  // one per five edges. Each new cluster then enters at position 11 next to
  // the other tile of its pair at position 10. A conflict lost there lets
  // both lanes issue together, and the later cluster reads the older tile.
  task automatic arrival_stream(int axis, int bit_index, int column, int row, bit high_first, bit [25:0] filler);
    bit [25:0] address;
    cluster_t  c;
    bit        high;
    int        full_before;
    int        start;
    full_before = queue_full_edges;
    fill_repeat(filler, row, 72);
    repeat (2)
      cin_queue.push_back(empty_beat());
    for (int n = 0; n < 24; n++) begin
      high = (n % 2 == 1) ^ high_first;
      address = arrival_tile(axis, bit_index, (n / 2) % 4, high);
      c = quad_cluster(int'(address[10:0]), int'(address[21:11]), column, row);
      cin_queue.push_back(directed_beat(0, c, high ? OUTCOME_VISIBLE : OUTCOME_CULLED, c, 0));
    end

    start = core_edge;
    while ((pending.size() > 0 || cin_shown || cin_queue.size() > 0 || fill_shown || fill_queue.size() > 0) &&
           core_edge - start < 1000)
      @(posedge clk);
    if (pending.size() > 0)
      fail($sformatf("arrival stream on bank %0d: %0d verdicts missing", 4 * row + column, pending.size()));
    if (queue_full_edges == full_before)
      fail($sformatf("arrival stream on bank %0d: the issue queue never filled", 4 * row + column));
    arrival_streams++;
  endtask

  task automatic test_arrival();
    logic [255:0] near_rows [4];
    logic [255:0] far_rows  [4];
    bit [25:0]    filler;
    int           full_start;
    watchdog_edges = 60000;
    reg_write(REG_CONTROL, 32'h3);
    reg_write(REG_BASE, 32'h0);
    check_counters();
    arrival_streams = 0;
    full_start = queue_full_edges;
    filler = tile_address(0, 12, 12);

    // Low tiles near (1000) and high tiles far (F000), against depth 8000
    for (int r = 0; r < 4; r++) begin
      near_rows[r] = uniform_row(16'h1000);
      far_rows[r] = uniform_row(16'hF000);
    end
    fill_mode = FILL_QUEUE;
    fill_on = 1;
    cin_mode = CIN_QUEUE;
    traffic_on = 1;
    vout_mode = VOUT_HIGH;
    record_on = 1;

    // Every slot bit, every bank, either tile older
    for (int axis = 0; axis < 2; axis++)
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        for (int pair = 0; pair < 4; pair++) begin
          fill_tile(arrival_tile(axis, bit_index, pair, 0), near_rows, 0);
          fill_tile(arrival_tile(axis, bit_index, pair, 1), far_rows, 0);
        end
        wait_fills();
        for (int bank = 0; bank < 16; bank++) begin
          arrival_stream(axis, bit_index, bank % 4, bank / 4, 0, filler);
          arrival_stream(axis, bit_index, bank % 4, bank / 4, 1, filler);
        end
      end

    // CONFLICT_COUNT is predicted exactly over every stream
    if (!issue_model_on)
      fail("arrival streams: conflict prediction dropped");
    quiesce();
    check_counters();
    note($sformatf("%0d arrival streams, %0d edges with the issue queue full", arrival_streams,
                   queue_full_edges - full_start));
  endtask

  // --------------------------------------------------------------------------

  // Level-0 box inside a window of texels
  function automatic cluster_t window_cluster(int left, int right, int top, int bottom, int depth);
    int x0;
    int y0;
    x0 = random_range(left, right);
    y0 = random_range(top, bottom);
    return make_cluster(x0, y0, minimum(x0 + random_range(0, texels - 1), right),
                        minimum(y0 + random_range(0, texels - 1), bottom), depth);
  endfunction

  function automatic void fill_repeat(bit [25:0] address, int beat, int count);
    repeat (count)
      fill_queue.push_back(fill_entry(address, beat, random_bits256()));
  endfunction

  task automatic wait_fill_queue();
    int start;
    start = core_edge;
    while ((fill_shown || fill_queue.size() > 0) && core_edge - start < 4000)
      @(posedge clk);
  endtask

  // Verdicts shown from edge 'from' for 'length' edges
  function automatic int verdicts_between(int from, int length);
    int count;
    count = 0;
    foreach (result_shown[number])
      if (result_shown[number] >= from && result_shown[number] < from + length)
        count++;
    return count;
  endfunction

  task automatic test_backlog();
    logic [255:0] rows [4];
    int           origin_x [$];
    int           origin_y [$];
    bit [25:0]    tile_c;
    bit [25:0]    others [3];
    bit [25:0]    block [6];
    bit [31:0]    conflicts_before;
    bit [31:0]    conflicts_after;
    template_t    t;
    int           pick;
    int           first;
    int           last;
    int           drained;
    int           late;
    int           x0;
    int           y0;
    int           span;
    watchdog_edges = 40000;
    reg_write(REG_CONTROL, 32'h3);

    // Blocks of 2x2 level-0 tiles whose origins differ from (4,4) in one bit
    // of tx or ty, every tile uniformly near (1000) or far (F000)
    origin_x = '{4, 6, 4, 6, 0, 12, 4, 4};
    origin_y = '{4, 4, 6, 6, 4, 4, 0, 12};
    tile_c = tile_address(0, 9, 9);
    fill_mode = FILL_QUEUE;
    fill_on = 1;
    foreach (origin_x[i])
      for (int tile = 0; tile < 4; tile++) begin
        rows[0] = uniform_row(chance(50) ? 16'h1000 : 16'hF000);
        for (int r = 1; r < 4; r++)
          rows[r] = rows[0];
        fill_tile(tile_address(0, origin_x[i] + tile % 2, origin_y[i] + tile / 2), rows, 0);
      end
    wait_fills();

    // Clusters at depth 8000 queue up behind streams of one fill row to C
    // (slot 99). One that read another tile's slot would flip its verdict.
    templates.delete();
    for (int i = 0; i < 128; i++) begin
      pick = random_range(0, origin_x.size() - 1);
      x0 = 8 * origin_x[pick];
      y0 = 8 * origin_y[pick];
      if (chance(60))
        t.cluster = window_cluster(x0 + 4, x0 + 11, y0 + 4, y0 + 11, 16'h8000);
      else
        t.cluster = window_cluster(x0, x0 + 15, y0, y0 + 15, 16'h8000);
      t.expect_mask = 0;
      templates.push_back(t);
    end
    template_next = 0;
    template_pair_percent = 100;
    cin_mode = CIN_TEMPLATE;
    vout_mode = VOUT_HIGH;
    traffic_on = 1;
    for (int round = 0; round < 8; round++) begin
      wait_edges(random_range(20, 60));
      vout_mode = (round % 3 == 2) ? VOUT_RANDOM : VOUT_HIGH;
      vout_percent = 70;
      fill_repeat(tile_c, round % 4, random_range(16, 64));
      wait_fills();
      wait_edges(30);
    end
    traffic_on = 0;
    quiesce();
    check_counters();

    // Clusters in texels 36 to 43 by 32 to 39 cross from tile (4,4) into
    // (5,4) and use each bank at one slot. Behind fills of row 0 they queue
    // up, and after the fills they must drain two per edge.
    templates.delete();
    for (int i = 0; i < 32; i++) begin
      t.cluster = window_cluster(36, 43, 32, 39, random_range(0, 16'hFFFF));
      t.expect_mask = 0;
      templates.push_back(t);
    end
    template_next = 0;
    record_on = 1;
    traffic_on = 1;
    for (int round = 0; round < 4; round++) begin
      wait_edges(30);
      fill_repeat(tile_c, 0, random_range(30, 50));
      wait_fill_queue();
      last = last_fill_edge;
      wait_edges(70);
      drained = verdicts_between(last + 14, 40);
      note($sformatf("backlog of one slot per bank: %0d verdicts in the 40 edges from %0d", drained, last + 14));
      if (drained != 80)
        fail($sformatf("backlog of one slot per bank: %0d verdicts in the 40 edges from %0d, expected 80",
                       drained, last + 14));
    end
    traffic_on = 0;
    quiesce();
    check_counters();

    // A sweep holds the same kind of backlog, here across four tiles. No
    // cluster conflicts and no fill beat blocks, so CONFLICT_COUNT must not move.
    templates.delete();
    for (int i = 0; i < 32; i++) begin
      t.cluster = window_cluster(36, 43, 36, 43, random_range(0, 16'hFFFF));
      t.expect_mask = 0;
      templates.push_back(t);
    end
    template_next = 0;
    for (int round = 0; round < 4; round++) begin
      reg_read(REG_CONFLICT, conflicts_before);
      template_idle_percent = (round < 2) ? 0 : 30;
      template_pair_percent = (round < 2) ? 100 : 60;
      vout_mode = (round < 2) ? VOUT_HIGH : VOUT_PHASES;
      traffic_on = 1;
      wait_edges(random_range(20, 40));
      reg_write(REG_CONTROL, 32'h7);
      wait_edges(150);
      if (round >= 2) begin
        reg_write(REG_CONTROL, 32'h7);
        wait_edges(400);
      end
      traffic_on = 0;
      quiesce();
      reg_read(REG_CONFLICT, conflicts_after);
      if (conflicts_after != conflicts_before)
        fail($sformatf("CONFLICT_COUNT moved from %0d to %0d over a sweep backlog of one slot per bank",
                       conflicts_before, conflicts_after));
    end
    template_idle_percent = 0;
    template_pair_percent = 100;
    vout_mode = VOUT_HIGH;
    check_counters();

    // Row-0 clusters keep latency 9 and pair while out-of-sequence beats of
    // rows 1 to 3 stream to slots of other parities.
    for (int r = 0; r < 4; r++)
      rows[r] = random_bits256();
    fill_tile(tile_address(0, 4, 4), rows, 0);
    wait_fills();
    templates.delete();
    for (int i = 0; i < 48; i++) begin
      t.cluster = window_cluster(32, 39, 32, 33, 0);
      t.cluster.depth = 16'(clamp(cache.current_maximum(t.cluster, 0, texels) + random_range(-1, 1), 0, 65535));
      t.expect_mask = 0;
      templates.push_back(t);
    end
    template_next = 0;
    others[0] = tile_address(0, 5, 4);
    others[1] = tile_address(0, 4, 5);
    others[2] = tile_address(0, 5, 5);
    for (int i = 0; i < 150; i++)
      for (int beat = 1; beat < 4; beat++)
        fill_queue.push_back(fill_entry(others[(i + beat) % 3], beat, random_bits256()));
    wait_edges(20);
    first = clusters_accepted;
    traffic_on = 1;
    wait_edges(300);
    traffic_on = 0;
    last = clusters_accepted;
    if (fill_queue.size() == 0)
      fail("fill stream ended before the row-0 clusters");
    quiesce();
    late = 0;
    for (int number = first; number < last; number++)
      if (!result_shown.exists(number) || result_shown[number] - result_accepted[number] != PIPELINE_EDGES) begin
        late++;
        if (late <= 4)
          fail($sformatf("row-0 cluster %0d beside fills of other rows: verdict %0d edges after acceptance, expected %0d",
                         number, result_shown.exists(number) ? result_shown[number] - result_accepted[number] : -1,
                         PIPELINE_EDGES));
      end
    note($sformatf("%0d row-0 clusters beside fill beats of rows 1 to 3, %0d late", last - first, late));
    check_counters();

    // Paired traffic over resident tiles of levels 0 to 2, with depths at
    // the covered maximum, so a stale maximum in either lane flips verdicts.
    block[0] = tile_address(0, 4, 4);
    block[1] = tile_address(0, 5, 4);
    block[2] = tile_address(0, 4, 5);
    block[3] = tile_address(0, 5, 5);
    block[4] = tile_address(1, 2, 2);
    block[5] = tile_address(2, 1, 1);
    foreach (block[i]) begin
      for (int r = 0; r < 4; r++)
        rows[r] = random_bits256();
      fill_tile(block[i], rows, 0);
    end
    wait_fills();
    templates.delete();
    for (int i = 0; i < 256; i++) begin
      span = chance(60) ? random_range(0, texels - 1) : random_range(texels, 15);
      x0 = random_range(32, 47 - span);
      y0 = random_range(32, 47 - minimum(span, 15));
      t.cluster = make_cluster(x0, y0, x0 + span, minimum(y0 + random_range(0, span), 47), 0);
      t.cluster.depth = 16'(clamp(cache.current_maximum(t.cluster, 0, texels) + random_range(-1, 1), 0, 65535));
      t.expect_mask = 0;
      templates.push_back(t);
    end
    template_next = 0;
    record_on = 0;
    vout_mode = VOUT_HIGH;
    traffic_on = 1;
    wait_edges(1500);
    vout_mode = VOUT_PHASES;
    wait_edges(1000);
    traffic_on = 0;
    quiesce();
    check_counters();

    // Random traffic behind every kind of fill stream, with CONFLICT_COUNT
    // predicted exactly after each stretch
    make_pool(24, 4, 24);
    cin_mode = CIN_RANDOM;
    invalid_boxes = 0;
    for (int round = 0; round < 12; round++) begin
      random_knobs();
      withdraw_percent = 0;
      if (round % 2 == 0) begin
        idle_percent = random_range(0, 10);
        pair_percent = random_range(70, 100);
      end
      case (round % 4)
        0: fill_mode = FILL_BURST;
        1: fill_mode = FILL_RANDOM;
        2: fill_mode = FILL_CONTINUOUS;
        default: begin
          fill_mode = FILL_BLOCKING;
          blocking_tile = tile_address(0, random_range(0, 15), random_range(0, 15));
          blocking_refill = pool[random_range(0, pool.size() - 1)];
        end
      endcase
      vout_mode = (round % 3 == 0) ? VOUT_PHASES : VOUT_HIGH;
      traffic_on = 1;
      fill_on = 1;
      wait_edges(random_range(400, 800));
      quiesce();
      check_counters();
    end
  endtask

  // --------------------------------------------------------------------------

  task automatic settle_expect(int expect_a, int expect_b, int expect_c);
    traffic_on = 0;
    quiesce();
    templates[0].expect_mask = expect_a;
    templates[1].expect_mask = expect_b;
    templates[2].expect_mask = expect_c;
    traffic_on = 1;
    fill_on = 1;
    wait_edges(60);
    traffic_on = 0;
    quiesce();
    templates[0].expect_mask = 0;
    templates[1].expect_mask = 0;
    templates[2].expect_mask = 0;
    traffic_on = 1;
    fill_on = 1;
  endtask

  task automatic read_status_bit(int bit_index, bit expected, string what);
    bit [31:0] status;
    reg_read(REG_STATUS, status);
    if (status[bit_index] !== expected)
      fail($sformatf("%s: STATUS %h, bit %0d should be %0d", what, status, bit_index, expected));
  endtask

  task automatic test_refill();
    logic [255:0] old_rows  [4];
    logic [255:0] new_rows  [4];
    logic [255:0] last_rows [4];
    logic [255:0] rows      [4];
    bit [25:0]    tile_a;
    bit [25:0]    tile_b;
    bit [25:0]    tile_alias;
    template_t    t;
    watchdog_edges = 30000;
    reg_write(REG_CONTROL, 32'h3);

    // Tile A is level 0 (6,2) at texel (48,16), B is level 0 (7,2), the alias is level 1 (6,2)
    tile_a = tile_address(0, 6, 2);
    tile_b = tile_address(0, 7, 2);
    tile_alias = tile_address(1, 6, 2);
    for (int r = 0; r < 4; r++) begin
      old_rows[r] = uniform_row((r == 0) ? 16'hF000 : 16'h1000);
      new_rows[r] = uniform_row((r == 0) ? 16'h1000 : 16'hF000);
      last_rows[r] = uniform_row(16'h1000);
    end

    templates.delete();
    t.expect_mask = 0;
    t.cluster = make_cluster(48, 17, 49, 18, 16'h8000);
    templates.push_back(t);
    t.cluster = make_cluster(48, 21, 49, 22, 16'h8000);
    templates.push_back(t);
    t.cluster = make_cluster(57, 17, 58, 18, 16'h8000);
    templates.push_back(t);
    template_next = 0;
    template_pair_percent = 50;
    cin_mode = CIN_TEMPLATE;
    fill_mode = FILL_QUEUE;
    vout_mode = VOUT_HIGH;
    traffic_on = 1;
    fill_on = 1;

    // Resident old tile
    fill_tile(tile_a, old_rows, 0);
    wait_fills();
    settle_expect(OUTCOME_VISIBLE, OUTCOME_CULLED, OUTCOME_MISS);

    // Refill with swapped depths and gaps while clusters read it
    fill_tile(tile_a, new_rows, 12);
    wait_fills();
    settle_expect(OUTCOME_VISIBLE, OUTCOME_VISIBLE, OUTCOME_MISS);
    vout_mode = VOUT_PHASES;
    fill_tile(tile_a, old_rows, 7);
    fill_tile(tile_a, new_rows, 3);
    wait_fills();
    vout_mode = VOUT_HIGH;
    settle_expect(OUTCOME_VISIBLE, OUTCOME_VISIBLE, OUTCOME_MISS);

    // Out of order
    fill_order(tile_a, old_rows, '{0, 2, 1, 3}, 2);
    wait_fills();
    settle_expect(OUTCOME_MISS, OUTCOME_MISS, OUTCOME_MISS);

    // Repeated beats
    fill_order(tile_a, new_rows, '{0, 1, 1, 2, 3}, 1);
    wait_fills();
    settle_expect(OUTCOME_MISS, OUTCOME_MISS, OUTCOME_MISS);
    fill_order(tile_a, old_rows, '{0, 0, 1, 2, 3}, 1);
    wait_fills();
    settle_expect(OUTCOME_VISIBLE, OUTCOME_CULLED, OUTCOME_MISS);

    // Abandoned tile, then its late beats
    fill_order(tile_a, new_rows, '{0, 1}, 4);
    fill_tile(tile_b, last_rows, 0);
    fill_order(tile_a, new_rows, '{2, 3}, 4);
    wait_fills();
    settle_expect(OUTCOME_MISS, OUTCOME_MISS, OUTCOME_CULLED);

    // Abandoned by a tile of the same slot at another level
    fill_tile(tile_a, old_rows, 0);
    wait_fills();
    settle_expect(OUTCOME_VISIBLE, OUTCOME_CULLED, OUTCOME_CULLED);
    fill_order(tile_a, new_rows, '{0, 1}, 0);
    fill_tile(tile_alias, last_rows, 0);
    wait_fills();
    templates[2].cluster = make_cluster(96, 34, 101, 39, 16'h8000);
    settle_expect(OUTCOME_MISS, OUTCOME_MISS, OUTCOME_CULLED);
    templates[2].cluster = make_cluster(57, 17, 58, 18, 16'h8000);

    // Interrupted by a sweep, continued, then refilled
    fill_tile(tile_a, old_rows, 0);
    fill_tile(tile_b, last_rows, 0);
    wait_fills();
    settle_expect(OUTCOME_VISIBLE, OUTCOME_CULLED, OUTCOME_CULLED);
    fill_order(tile_a, new_rows, '{0, 1}, 3);
    wait_fills();
    read_status_bit(1, 1, "after beats 0 and 1");
    reg_write(REG_CONTROL, 32'h7);
    wait_edges(80);
    read_status_bit(1, 0, "after the sweep");
    fill_order(tile_a, new_rows, '{2, 3}, 3);
    wait_fills();
    read_status_bit(1, 0, "after beats 2 and 3 following the sweep");
    settle_expect(OUTCOME_MISS, OUTCOME_MISS, OUTCOME_MISS);
    vout_mode = VOUT_PHASES;
    fill_tile(tile_a, last_rows, 9);
    wait_fills();
    vout_mode = VOUT_HIGH;
    settle_expect(OUTCOME_CULLED, OUTCOME_CULLED, OUTCOME_MISS);
    read_status_bit(0, 0, "idle");
    read_status_bit(1, 0, "idle");

    // Random refills of A and B under clusters
    vout_mode = VOUT_PHASES;
    for (int i = 0; i < 12; i++) begin
      for (int r = 0; r < 4; r++)
        rows[r] = chance(50) ? uniform_row(16'hF000) : uniform_row(16'h1000);
      if (chance(70))
        fill_tile(chance(70) ? tile_a : tile_b, rows, random_range(0, 10));
      else
        fill_order(tile_a, rows, '{random_range(0, 3), random_range(0, 3), random_range(0, 3)}, random_range(0, 5));
      wait_fills();
    end
    quiesce();
    check_counters();
  endtask

  // --------------------------------------------------------------------------

  task automatic test_sweep();
    int        first_request;
    int        ticket;
    bit [7:0]  unmapped [14];
    watchdog_edges = 40000;
    make_pool(8, 1, 6);
    reg_write(REG_CONTROL, 32'h3);

    // Register map, idle
    read_expect(REG_ID, ID_VALUE, "ID");
    read_status_bit(0, 0, "idle");
    read_status_bit(1, 0, "idle");
    unmapped = '{8'h01, 8'h02, 8'h03, 8'h1C, 8'h20, 8'h40, 8'h44, 8'h80, 8'h84, 8'h88, 8'h8C, 8'h98, 8'hFC, 8'hFF};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, "unmapped address");
      reg_write(unmapped[i], 32'hFFFF_FFFB);
    end
    read_expect(REG_CONTROL, 32'h3, "CONTROL after writes to unmapped addresses");
    read_expect(REG_BASE, 32'h0, "BASE_LEVEL after writes to unmapped addresses");
    reg_write(REG_CONTROL, 32'hFFFF_FFF8);
    read_expect(REG_CONTROL, 32'h0, "CONTROL reserved bits");
    reg_write(REG_CONTROL, 32'hFFFF_FFFB);
    read_expect(REG_CONTROL, 32'h3, "CONTROL reserved bits");
    reg_write(REG_BASE, 32'hFFFF_FFF7);
    read_expect(REG_BASE, 32'h7, "BASE_LEVEL reserved bits");
    reg_write(REG_BASE, 32'h0);
    read_expect(REG_ID, ID_VALUE, "ID");
    reg_write(REG_ID, 32'h0);
    read_expect(REG_ID, ID_VALUE, "ID after a write");

    // Mid-traffic invalidation with fill_valid held high
    cin_mode = CIN_RANDOM;
    fill_mode = FILL_CONTINUOUS;
    idle_percent = 10;
    pair_percent = 70;
    withdraw_percent = 0;
    vout_mode = VOUT_RANDOM;
    vout_percent = 80;
    traffic_on = 1;
    fill_on = 1;
    wait_edges(1500);
    for (int round = 0; round < 3; round++) begin
      ticket = tickets_issued;
      reg_write(REG_CONTROL, 32'h7);
      // No fills for a while, so every lookup after the sweep must miss
      fill_on = 0;
      fill_queue.delete();
      fill_shown = 0;
      all_miss_from = core_edge + 1;
      wait_edges(300);
      all_miss_from = FAR;
      fill_on = 1;
      wait_edges(800);
    end
    if (hits_seen == 0)
      fail("no hits in the sweep run");

    // Two invalidate commands back to back
    for (int round = 0; round < 3; round++) begin
      ticket = tickets_issued;
      fork
        reg_write(REG_CONTROL, 32'h7);
        reg_write(REG_CONTROL, 32'h7);
      join
      first_request = ticket_core_request[ticket];
      if (ticket_core_ack[ticket + 1] < first_request + 64)
        note($sformatf("second invalidate acknowledged %0d edges after the first request, inside the first sweep",
                       ticket_core_ack[ticket + 1] - first_request));
      else
        note($sformatf("second invalidate acknowledged %0d edges after the first request, after the first sweep",
                       ticket_core_ack[ticket + 1] - first_request));
      wait_edges(600);
    end

    // A command during the sweep after a core reset restarts it
    for (int round = 0; round < 2; round++) begin
      ticket = tickets_issued;
      core_reset_pulse(RESET_NS);
      first_request = core_edge;
      access_now(1, REG_CONTROL, 32'h7);
      wait_ready();
      wait_host_idle();
      note($sformatf("invalidate %0d edges after reset release, acknowledged at %0d, fill_ready low from edge %0d to %0d",
                     ticket_core_request[ticket] - first_request, ticket_core_ack[ticket] - first_request,
                     last_stretch.from - first_request, last_stretch.to - first_request));
      wait_edges(600);
    end

    // Enables and base level changed under traffic
    make_pool(16, 3, 12);
    fill_mode = FILL_RANDOM;
    fill_gap_max = 2;
    fill_idle_max = 10;
    vout_mode = VOUT_PHASES;
    register_on = 1;
    fork
      register_traffic(30, 200, 0, 0);
    join_none
    wait_edges(6000);
    register_stop();
    quiesce();
    check_counters();

    // Counters hold while counting is off
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_MISS, 32'hFFFF_FFFE);
    reg_write(REG_CULL, 32'h8000_0000);
    reg_write(REG_CONFLICT, 32'h0000_1234);
    traffic_on = 1;
    fill_on = 1;
    wait_edges(800);
    quiesce();
    read_expect(REG_MISS, 32'hFFFF_FFFE, "MISS_COUNT with counting off");
    read_expect(REG_CULL, 32'h8000_0000, "CULL_COUNT with counting off");
    read_expect(REG_CONFLICT, 32'h0000_1234, "CONFLICT_COUNT with counting off");

    // Counters wrap
    reg_write(REG_CONTROL, 32'h3);
    traffic_on = 1;
    fill_on = 1;
    wait_edges(800);
    quiesce();
    check_counters();
  endtask

  // --------------------------------------------------------------------------

  // reg_ack rises at this reg_clk edge counted from the first edge that
  // samples reg_req high
  localparam int ACK_EDGES = 4;

  bit [31:0] port_value          [bit [7:0]];
  bit        port_known          [bit [7:0]];
  bit [31:0] port_expected       [int];
  bit        port_expected_known [int];
  bit [7:0]  port_addresses      [10];
  int        port_back_to_back;
  int        port_after_gap;
  int        port_late;

  function automatic int queue_access(bit we, bit [7:0] address, bit [31:0] wdata);
    request_t request;
    request.we = we;
    request.addr = address;
    request.wdata = wdata;
    request.ticket = tickets_issued;
    tickets_issued++;
    ticket_done[request.ticket] = 0;
    host_queue.push_back(request);
    return request.ticket;
  endfunction

  // Random read or write, with the value that a read must return
  function automatic void queue_port_access();
    bit [7:0]  address;
    bit [31:0] data;
    bit        we;
    int        ticket;
    address = port_addresses[random_range(0, 9)];
    we = chance(50) && address != REG_STATUS;
    data = random32();
    if (address == REG_CONTROL)
      data[2] = 1'b0;
    ticket = queue_access(we, address, data);
    if (we) begin
      case (address)
        REG_CONTROL: begin
          port_value[address] = {30'b0, data[1:0]};
          port_known[address] = 1;
        end
        REG_BASE: begin
          port_value[address] = {28'b0, data[3:0]};
          port_known[address] = 1;
        end
        REG_MISS, REG_CULL, REG_CONFLICT: begin
          port_value[address] = data;
          port_known[address] = 1;
        end
        default: ;
      endcase
    end else if (address == REG_STATUS) begin
      port_expected[ticket] = {20'b0, 4'(texels), 6'b0, cache.progress, 1'b0};
      port_expected_known[ticket] = !cache.progress_uncertain;
    end else begin
      port_expected[ticket] = port_value[address];
      port_expected_known[ticket] = port_known[address];
    end
  endfunction

  task automatic wait_ticket(int ticket);
    while (!ticket_done[ticket])
      @(posedge reg_clk);
  endtask

  function automatic string access_timing(int ticket);
    return {$sformatf("reg_req up %0.3f ns after edge %0d, first sampled at edge %0d; reg_ack up at edge %0d (%0.3f ns); ",
                      ticket_request_time[ticket], ticket_request_edge[ticket], ticket_request_edge[ticket] + 1,
                      ticket_ack_edge[ticket], ticket_ack_time[ticket]),
            $sformatf("reg_req down after edge %0d; reg_ack down at edge %0d (%0.3f ns)",
                      ticket_release_edge[ticket], ticket_fall_edge[ticket], ticket_fall_time[ticket])};
  endfunction

  // reg_ack latency and read data of tickets first to last
  function automatic void check_accesses(int first, int last);
    int    latency;
    bit    adjacent;
    string kind;
    for (int ticket = first; ticket <= last; ticket++) begin
      if (ticket_caught[ticket] || !ticket_acked[ticket]) begin
        fail($sformatf("register access %0d was not acknowledged", ticket));
        continue;
      end
      latency = ticket_ack_edge[ticket] - ticket_request_edge[ticket] - 1;
      adjacent = ticket > first && ticket_request_edge[ticket] == ticket_fall_edge[ticket - 1];
      if (adjacent)
        port_back_to_back++;
      else
        port_after_gap++;
      if (latency != ACK_EDGES) begin
        port_late++;
        if (adjacent)
          kind = $sformatf("reg_req raised in the cycle after the previous reg_ack fell at edge %0d", ticket_fall_edge[ticket - 1]);
        else
          kind = "after an idle gap";
        if (port_late <= 8)
          fail($sformatf("register access %0d (%s): reg_ack rose %0d edges after the first edge that sampled reg_req, expected %0d: %s",
                         ticket, kind, latency, ACK_EDGES, access_timing(ticket)));
      end
      if (port_expected_known.exists(ticket) && port_expected_known[ticket] && ticket_rdata[ticket] !== port_expected[ticket])
        fail($sformatf("register access %0d read %h, expected %h", ticket, ticket_rdata[ticket], port_expected[ticket]));
    end
  endfunction

  task automatic test_regport();
    int first;
    int sample;
    watchdog_edges = 100000;
    if (period_ns < 0.885 || period_ns > 0.893)
      fail($sformatf("the register access latency is stated for clk at 0.889 ns, this run has %0.3f ns", period_ns));
    wait_host_idle();
    port_addresses = '{REG_CONTROL, REG_STATUS, REG_BASE, REG_MISS, REG_CULL, REG_CONFLICT, REG_ID, 8'h1C, 8'h44, 8'hFF};
    foreach (port_addresses[i]) begin
      port_value[port_addresses[i]] = '0;
      port_known[port_addresses[i]] = 0;
    end
    port_value[REG_ID] = ID_VALUE;
    port_known[REG_ID] = 1;
    port_known[8'h1C] = 1;
    port_known[8'h44] = 1;
    port_known[8'hFF] = 1;
    port_back_to_back = 0;
    port_after_gap = 0;
    port_late = 0;

    // Runs of back-to-back reads and writes, then single accesses after
    // idle gaps of 1 to 12 reg_clk cycles, from a host that raises reg_req in
    // the cycle after reg_ack falls. The reg_clk phase drifts against clk by
    // 0.221 ns per cycle, so the accesses meet it at many phases.
    host_eager = 1;
    first = tickets_issued;
    for (int round = 0; round < 40; round++) begin
      if (round >= 20)
        wait_reg_edges(random_range(1, 12));
      for (int i = (round < 20) ? random_range(4, 12) : 1; i > 0; i--)
        queue_port_access();
      wait_ticket(tickets_issued - 1);
    end
    check_accesses(first, tickets_issued - 1);
    sample = first + 1;
    while (sample < tickets_issued && ticket_request_edge[sample] != ticket_fall_edge[sample - 1])
      sample++;
    if (sample < tickets_issued)
      note($sformatf("back-to-back access %0d: previous reg_ack down at edge %0d; %s", sample, ticket_fall_edge[sample - 1],
                     access_timing(sample)));
    note($sformatf("after a gap, access %0d: %s", tickets_issued - 1, access_timing(tickets_issued - 1)));

    // A host that keeps reg_req high for 1 to 20 cycles after reg_ack rises
    first = tickets_issued;
    for (int round = 0; round < 30; round++) begin
      host_hold = random_range(1, 20);
      for (int i = random_range(1, 3); i > 0; i--)
        queue_port_access();
      wait_ticket(tickets_issued - 1);
    end
    host_hold = 0;
    check_accesses(first, tickets_issued - 1);

    // The usual host, which raises reg_req one cycle later
    host_eager = 0;
    first = tickets_issued;
    for (int i = 0; i < 24; i++)
      queue_port_access();
    wait_ticket(tickets_issued - 1);
    check_accesses(first, tickets_issued - 1);

    note($sformatf("register accesses: %0d raised in the cycle after the previous reg_ack fell, %0d after a gap, %0d with reg_ack not at edge %0d",
                   port_back_to_back, port_after_gap, port_late, ACK_EDGES));
    if (port_back_to_back < 50)
      fail($sformatf("only %0d register accesses raised reg_req in the cycle after reg_ack fell", port_back_to_back));
    if (port_late > 0)
      fail($sformatf("%0d register accesses with reg_ack not at edge %0d", port_late, ACK_EDGES));
  endtask

  // --------------------------------------------------------------------------

  task automatic restart_traffic();
    cin_mode = CIN_FULL;
    fill_mode = FILL_CONTINUOUS;
    vout_mode = VOUT_PHASES;
    traffic_on = 1;
    fill_on = 1;
  endtask

  // Start an access at the next reg_clk drive point
  task automatic access_now(bit we, bit [7:0] address, bit [31:0] data);
    fork
      begin
        bit [31:0] unused;
        bit        caught;
        reg_access(we, address, data, unused, caught);
      end
    join_none
  endtask

  task automatic reset_core_alone();
    #(random_range(0, 999) / 1000.0 * 10.0);
    core_reset_pulse(RESET_NS);
    access_now(1, REG_CONTROL, 32'h3);
    wait_ready();
    wait_host_idle();
    resolve_settings();
  endtask

  task automatic reset_register_alone(bit caught_write);
    if (caught_write)
      access_now(1, REG_BASE, 32'(random_base()));
    else
      access_now(0, REG_ID, 32'h0);
    #(random_range(1000, 25000) / 1000.0);
    register_reset_pulse(RESET_NS);
    access_now(0, REG_CONTROL, 32'h0);
    wait_host_idle();
    resolve_settings();
  endtask

  task automatic reset_both(bit register_first);
    #(random_range(0, 999) / 1000.0 * 10.0);
    rst_n = 0;
    reg_rst_n = 0;
    host_abort();
    #(RESET_NS);
    if (register_first) begin
      reg_rst_n = 1;
      access_now(1, REG_CONTROL, 32'h3);
      #(random_range(1000, 30000) / 1000.0);
      rst_n = 1;
    end else begin
      rst_n = 1;
      #(random_range(1000, 30000) / 1000.0);
      reg_rst_n = 1;
      access_now(1, REG_CONTROL, 32'h3);
    end
    wait_ready();
    wait_host_idle();
    resolve_settings();
  endtask

  // Core reset starting in reg_clk cycle 'cycle' of a register write
  task automatic reset_in_transfer(int cycle, bit we, bit core, int value);
    int        ticket;
    realtime   fall_time;
    bit [31:0] base;
    bit        cleared;
    bit        kept;
    wait_host_idle();
    @(posedge reg_clk);
    ticket = tickets_issued;
    access_now(we, we ? REG_BASE : REG_ID, 32'(value));
    #(1.0 + REG_PERIOD_NS * cycle + 2.3 + 0.61 * (cycle % 8));
    fall_time = $realtime;
    if (!ticket_request_time.exists(ticket) || ticket_request_time[ticket] > fall_time - 1.0)
      fail("register request of the reset sweep did not start on time");
    if (core)
      core_reset_pulse(RESET_NS);
    else
      register_reset_pulse(RESET_NS);
    wait_host_idle();
    if (core && !ticket_caught[ticket] && !ticket_acked[ticket])
      fail($sformatf("write caught by a core reset in cycle %0d was never acknowledged", cycle));
    wait_ready();
    // Leave time for the replay of a held access before the next request
    wait_reg_edges(10);
    if (!we) begin
      if (!ticket_caught[ticket] && ticket_rdata[ticket] !== ID_VALUE)
        fail($sformatf("read of ID caught by a reset in cycle %0d returned %h", cycle, ticket_rdata[ticket]));
      return;
    end
    reg_read(REG_BASE, base);
    if (core) begin
      // Cleared when delivered before rst_n fell, either within three reg_clk
      // periods after it, carried out after the reset otherwise
      cleared = ticket_delivered[ticket] && ticket_delivered_time[ticket] < fall_time;
      kept = !ticket_delivered[ticket] || ticket_delivered_time[ticket] >= fall_time + 3 * REG_PERIOD_NS;
      if (cleared && base[3:0] != 4'h0)
        fail($sformatf("core reset in cycle %0d of a write: BASE_LEVEL %h, expected 0 (write delivered before the reset)", cycle, base));
      if (kept && base[3:0] != 4'(value))
        fail($sformatf("core reset in cycle %0d of a write: BASE_LEVEL %h, expected %h (write carried out after the reset)",
                       cycle, base, value));
      if (!cleared && !kept && base[3:0] != 4'h0 && base[3:0] != 4'(value))
        fail($sformatf("core reset in cycle %0d of a write: BASE_LEVEL %h, expected 0 or %h", cycle, base, value));
      $display("core reset in cycle %2d of a write: %s, BASE_LEVEL %0d", cycle,
               cleared ? "delivered before" : (kept ? "carried out after" : "delivered during"), base[3:0]);
    end
    settings_close_open(core_edge);
    void'(setting_push({2'b00, base[3:0]}, core_edge, core_edge));
  endtask

  task automatic test_reset();
    int handshake;
    int start;
    watchdog_edges = 60000;
    make_pool(16, 2, 12);
    reg_write(REG_CONTROL, 32'h3);
    restart_traffic();
    wait_edges(800);

    // Each reset alone in mid-traffic, valid held high
    reset_core_alone();
    wait_edges(600);
    reset_register_alone(0);
    wait_edges(300);
    reset_register_alone(1);
    wait_edges(300);

    // Both together, released in either order
    reset_both(1);
    wait_edges(400);
    reset_both(0);
    wait_edges(400);

    // From random start states
    for (int round = 0; round < 6; round++) begin
      random_knobs();
      cin_mode = chance(50) ? CIN_RANDOM : CIN_FULL;
      fill_mode = chance(50) ? FILL_RANDOM : FILL_CONTINUOUS;
      wait_edges(random_range(100, 1200));
      case (random_range(0, 3))
        0: reset_core_alone();
        1: reset_register_alone(chance(50));
        2: reset_both(1);
        default: reset_both(0);
      endcase
      wait_edges(random_range(100, 400));
    end
    quiesce();
    check_counters();

    // Length of one write handshake in reg_clk cycles
    start = reg_edge;
    reg_write(REG_BASE, 32'h1);
    handshake = reg_edge - start;
    note($sformatf("a register write takes %0d reg_clk cycles", handshake));

    // Reset in each reg_clk cycle of a transfer
    for (int cycle = 0; cycle <= handshake + 1; cycle++)
      reset_in_transfer(cycle, 1, 1, 1 + cycle % 15);
    for (int cycle = 0; cycle <= handshake + 1; cycle++)
      reset_in_transfer(cycle, 0, 1, 0);
    for (int cycle = 0; cycle <= handshake + 1; cycle++) begin
      reset_in_transfer(cycle, 1, 0, 1 + cycle % 15);
      resolve_settings();
    end

    // Traffic after all of it
    reg_write(REG_CONTROL, 32'h3);
    reg_write(REG_BASE, 32'h0);
    restart_traffic();
    wait_edges(1000);
    quiesce();
    check_counters();
  endtask

  // --------------------------------------------------------------------------

  // Both resets at their minimum length, the core reset falling 'delay' ns
  // after a write of 'value' to BASE_LEVEL raises reg_req, and reg_rst_n
  // falling 'overlap' ns before rst_n rises, so that the core is released
  // first. The host is reset with the port. No access from before the resets
  // may take effect, so every register reads its reset value.
  task automatic overlap_try(real delay, real overlap, int value);
    int        ticket;
    bit [7:0]  addresses [5];
    bit [31:0] read_value;
    wait_host_idle();
    @(posedge reg_clk);
    ticket = tickets_issued;
    access_now(1, REG_BASE, 32'(value));
    while (!ticket_request_time.exists(ticket))
      #0.1;
    #(delay);
    fork
      core_reset_pulse(RESET_NS);
      begin
        #(RESET_NS - overlap);
        register_reset_pulse(RESET_NS);
      end
    join
    wait_ready();
    wait_host_idle();
    wait_reg_edges(4);
    addresses = '{REG_CONTROL, REG_BASE, REG_MISS, REG_CULL, REG_CONFLICT};
    foreach (addresses[i]) begin
      reg_read(addresses[i], read_value);
      if (read_value !== 32'h0)
        fail($sformatf("register %h reads %h after both resets with %0.1f ns of overlap, the core reset falling %0.1f ns after a write of %h to BASE_LEVEL",
                       addresses[i], read_value, overlap, delay, value));
    end
    resolve_settings();
  endtask

  // A write in flight when both resets come with 1 to 8 ns of overlap, the
  // core released first, at 20 phases of reg_clk for each overlap
  task automatic test_overlap();
    int tries;
    watchdog_edges = 400000;
    tries = 0;
    for (int overlap = 1; overlap <= 8; overlap++) begin
      for (int phase = 0; phase < 20; phase++) begin
        overlap_try(5.0 + 0.5 * phase + 0.05 * overlap, real'(overlap), 1 + tries % 15);
        tries++;
      end
    end
    note($sformatf("%0d short overlaps of both resets, core released first, each with a write in flight", tries));
  endtask

  // Tiles under the template clusters of lookups_after_reset
  function automatic void template_tiles(output bit [25:0] tiles [4]);
    tiles[0] = tile_address(0, 1, 1);
    tiles[1] = tile_address(0, 2, 1);
    tiles[2] = tile_address(0, 1, 2);
    tiles[3] = tile_address(1, 3, 3);
  endfunction

  // Every lookup misses until the tiles are filled, and culls after
  task automatic lookups_after_reset(bit [25:0] tiles [4]);
    template_t t;
    logic [255:0] rows [4];
    templates.delete();
    t.expect_mask = OUTCOME_MISS;
    t.cluster = make_cluster(8, 8, 9, 9, 16'hFFFF);
    templates.push_back(t);
    t.cluster = make_cluster(15, 8, 16, 9, 16'hFFFF);
    templates.push_back(t);
    t.cluster = make_cluster(8, 16, 10, 18, 16'hFFFF);
    templates.push_back(t);
    t.cluster = make_cluster(48, 48, 52, 52, 16'hFFFF);
    templates.push_back(t);
    template_next = 0;
    template_pair_percent = 60;
    cin_mode = CIN_TEMPLATE;
    vout_mode = VOUT_HIGH;
    traffic_on = 1;
    wait_edges(300);
    traffic_on = 0;
    quiesce();
    foreach (tiles[i]) begin
      for (int r = 0; r < 4; r++)
        rows[r] = random_row(16'h2000, 16'h1000);
      fill_mode = FILL_QUEUE;
      fill_on = 1;
      fill_tile(tiles[i], rows, 0);
    end
    wait_fills();
    foreach (templates[i])
      templates[i].expect_mask = OUTCOME_CULLED;
    traffic_on = 1;
    wait_edges(300);
    traffic_on = 0;
    quiesce();
    foreach (templates[i])
      templates[i].expect_mask = 0;
  endtask

  task automatic test_scan();
    bit [25:0] tiles [4];
    logic [255:0] rows [4];
    watchdog_edges = 30000;
    reg_write(REG_CONTROL, 32'h3);
    template_tiles(tiles);
    pool.delete();
    foreach (tiles[i])
      pool.push_back(tiles[i]);
    fill_mode = FILL_QUEUE;
    fill_on = 1;
    foreach (tiles[i]) begin
      for (int r = 0; r < 4; r++)
        rows[r] = random_row(16'h2000, 16'h1000);
      fill_tile(tiles[i], rows, 0);
    end
    wait_fills();
    cin_mode = CIN_RANDOM;
    fill_mode = FILL_RANDOM;
    random_knobs();
    vout_mode = VOUT_PHASES;
    traffic_on = 1;
    wait_edges(1500);

    // Shift for a while with traffic still running, then reset both domains
    wait_host_idle();
    #3.3;
    scan_window = 1;
    host_enabled = 0;
    scan_en = 1;
    wait_edges(400);
    scan_en = 0;
    wait_edges(20);
    traffic_on = 0;
    fill_on = 0;
    #1.7;
    rst_n = 0;
    #5.0;
    reg_rst_n = 0;
    host_abort();
    #(RESET_NS - 5.0);
    rst_n = 1;
    #5.0;
    reg_rst_n = 1;
    host_enabled = 1;
    fill_queue.delete();
    fill_shown = 0;
    cin_queue.delete();
    cin_shown = 0;
    wait_ready();
    wait_reg_edges(4);
    if (scan_window)
      fail("scan window not closed by the core reset");
    resolve_settings();
    reg_write(REG_CONTROL, 32'h3);
    lookups_after_reset(tiles);
    cin_mode = CIN_RANDOM;
    fill_mode = FILL_RANDOM;
    vout_mode = VOUT_PHASES;
    traffic_on = 1;
    fill_on = 1;
    wait_edges(1500);
    quiesce();
    check_counters();
  endtask

  // --------------------------------------------------------------------------

  // Every setting is possible from edge 'from' until the bench reads it back
  function automatic void settings_unknown(int from);
    for (int value = 0; value < 64; value++)
      void'(setting_push(6'(value), from, FAR));
  endfunction

  // Both resets for exactly their minimum length, the falls up to 5 ns apart
  // in either order
  task automatic overlapping_resets();
    real offset;
    bit  core_first;
    offset = random_range(0, 5000) / 1000.0;
    core_first = chance(50);
    fork
      begin
        #(core_first ? 0.0 : offset);
        core_reset_pulse(RESET_NS);
      end
      begin
        #(core_first ? offset : 0.0);
        register_reset_pulse(RESET_NS);
      end
    join
  endtask

  // Both resets for exactly their minimum length, the core reset first and
  // released first, with 1 to 8 ns of overlap at a random reg_clk phase
  task automatic short_overlap_resets();
    real overlap;
    overlap = random_range(1000, 8000) / 1000.0;
    note($sformatf("both resets with %0.3f ns of overlap, the core released first", overlap));
    fork
      core_reset_pulse(RESET_NS);
      begin
        #(RESET_NS - overlap);
        register_reset_pulse(RESET_NS);
      end
    join
  endtask

  // A core reset alone leaves the register side in its random state, which
  // may hold an access that is carried out once after the reset. At most one
  // core register can therefore differ from its reset value.
  task automatic start_core_first();
    bit [7:0]  addresses [5];
    bit [31:0] value;
    int        changed;
    #(random_range(0, 999) / 1000.0 * 10.0);
    core_reset_pulse(RESET_NS);
    settings_unknown(core_edge);
    wait_ready();
    wait_reg_edges(20);

    #(random_range(0, 999) / 1000.0 * 10.0);
    register_reset_pulse(RESET_NS);
    wait_reg_edges(2);
    addresses = '{REG_CONTROL, REG_BASE, REG_MISS, REG_CULL, REG_CONFLICT};
    changed = 0;
    foreach (addresses[i]) begin
      reg_read(addresses[i], value);
      if (value != 0) begin
        changed++;
        note($sformatf("register %h reads %h after the core reset alone", addresses[i], value));
      end
    end
    if (changed > 1)
      fail($sformatf("%0d core registers differ from their reset values after a core reset alone", changed));
    resolve_settings();
    reg_write(REG_CONTROL, 32'h0);
    reg_write(REG_BASE, 32'h0);
    reg_write(REG_MISS, 32'h0);
    reg_write(REG_CULL, 32'h0);
    reg_write(REG_CONFLICT, 32'h0);
  endtask

  // The register side is judged from its own reset while the core still
  // runs from its random state.
  task automatic start_register_first();
    #(random_range(0, 999) / 1000.0 * 10.0);
    register_reset_pulse(RESET_NS);
    wait_reg_edges(random_range(1, 8));
    #(random_range(0, 999) / 1000.0 * 10.0);
    core_reset_pulse(RESET_NS);
  endtask

  // Each run starts from the random state that the simulator gives every
  // flip-flop and memory (+verilator+rand+reset+2 with the run's seed), with
  // both resets released. '+first' selects what meets that state: the core
  // reset alone, the register-port reset alone, both resets with 1 to 8 ns of
  // overlap and the core released first, or the same after scan shift. Note
  // that Verilator gives every word of one memory, and every entry of one
  // unpacked array, the same random value.
  //
  // Most seeds start a reset synchronizer at its asserted level, so that its
  // domain resets itself before the bench acts. The seeds of the run list
  // avoid that for the register side, and each starts it holding an access:
  // with 164 and 571 it starts in IDLE with a write request high (to
  // MISS_COUNT and BASE_LEVEL), with 69844 in DONE with a write request high
  // (to MISS_COUNT), and with 655 in ISSUE with a write, while the core keeps
  // its random state until its reset. A run fails when the reset of a domain
  // is left out, or when a request from the start state outlives both
  // resets. Verilator derives each start value from the seed and the
  // register's name, so recheck the seeds when those names change.
  task automatic test_start();
    string        first;
    bit [31:0]    status;
    bit [25:0]    tiles [4];
    watchdog_edges = 40000;
    first = "both";
    void'($value$plusargs("first=%s", first));
    note($sformatf("first reset from the random start state: %s", first));
    wait_edges(2);
    note($sformatf("outputs before reset: cin_ready %b, fill_ready %b, vout_valid %b, vout_data %h, reg_ack %b, reg_rdata %h",
                   cin_ready, fill_ready, vout_valid, vout_data, reg_ack, reg_rdata));
    case (first)
      "core": begin
        start_core_first();
      end
      "register": begin
        wait_edges(random_range(0, 40));
        start_register_first();
      end
      "both": begin
        wait_edges(random_range(0, 40));
        short_overlap_resets();
      end
      "scan": begin
        // Scan is inserted in the layout and the RTL ties its ports, so at
        // RTL the random scan state is the random state of every register.
        scan_window = 1;
        host_enabled = 0;
        scan_en = 1;
        wait_edges(random_range(100, 400));
        scan_en = 0;
        wait_edges(20);
        short_overlap_resets();
        host_enabled = 1;
      end
      default: fail($sformatf("unknown first reset %s", first));
    endcase

    // From here every output is judged, whether or not a reset was seen
    core_judging = 1;
    reg_judging = 1;
    wait_ready();
    wait_reg_edges(4);
    if (scan_window)
      fail("scan window not closed by the core reset");

    // Reset values
    read_footprint_size(status);
    if (status[1:0] !== 2'b00)
      fail($sformatf("STATUS %h after the sweep, sweep and fill bits should be 0", status));
    read_expect(REG_ID, ID_VALUE, "ID after reset");
    read_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
    read_expect(REG_BASE, 32'h0, "BASE_LEVEL after reset");
    read_expect(REG_MISS, 32'h0, "MISS_COUNT after reset");
    read_expect(REG_CULL, 32'h0, "CULL_COUNT after reset");
    read_expect(REG_CONFLICT, 32'h0, "CONFLICT_COUNT after reset");
    issue_model_start('0);

    // Cold cache, then checked traffic
    reg_write(REG_CONTROL, 32'h3);
    template_tiles(tiles);
    lookups_after_reset(tiles);
    make_pool(16, 2, 12);
    restart_traffic();
    wait_edges(1000);
    quiesce();
    check_counters();

    // Each reset again at its minimum length, in traffic with a warm cache
    restart_traffic();
    wait_edges(400);
    reset_core_alone();
    wait_edges(400);
    reset_register_alone(chance(50));
    wait_edges(300);
    overlapping_resets();
    access_now(1, REG_CONTROL, 32'h3);
    wait_ready();
    wait_host_idle();
    resolve_settings();
    wait_edges(600);
    quiesce();
    check_counters();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : variables
    errors = 0;
    texels = 4;
    watchdog_edges = 100000;
    watchdog_from = 0;
    cache = new();
    settings.delete();
    void'(setting_push(6'b0, -FAR, -FAR));
    counters_clear();
    clusters_accepted = 0;
    verdicts_checked = 0;
    fills_accepted = 0;
    accesses_done = 0;
    hits_seen = 0;
    hits_close = 0;
    queue_full_edges = 0;
    verdicts_exact = 0;
    culls_seen = 0;
    core_low_run = 0;
    core_held = 0;
    core_judging = 0;
    scan_window = 0;
    quiet_until = -FAR;
    ready_due = 0;
    hold_armed = 0;
    held_valid = '0;
    held_data = '0;
    shown_since = 0;
    full_stall_run = 0;
    saw_full_stall = 0;
    peak_outstanding = 0;
    last_fill_edge = -FAR;
    fill_low_start = FAR;
    last_stretch.from = 0;
    last_stretch.to = 0;
    presented_allowed[0] = -1;
    presented_allowed[1] = -1;
    vout_beats = 0;
    all_miss_from = FAR;
    cin_fired = 0;
    fill_fired = 0;
    core_resets = 0;
    record_on = 0;
    window_on = 0;
    window_accepted = 0;
    latest_valid = 0;
    latest_cluster = '0;
    recent_count = 0;
    cin_shown = 0;
    cin_mode = CIN_QUEUE;
    traffic_on = 0;
    idle_percent = 20;
    pair_percent = 70;
    withdraw_percent = 5;
    invalid_boxes = 1;
    fill_shown = 0;
    fill_mode = FILL_QUEUE;
    fill_on = 0;
    fill_gap_max = 2;
    fill_idle_max = 20;
    workload_start = 0;
    blocking_tile = '0;
    blocking_refill = '0;
    vout_mode = VOUT_HIGH;
    vout_percent = 50;
    vout_phase_left = 0;
    vout_phase_kind = 0;
    next_id = 0;
    template_next = 0;
    template_pair_percent = 50;
    template_idle_percent = 0;
    issue_model_on = 0;
    issue_base = '0;
    issue_conflicts = 0;
    issue_checks = 0;
    mesh_left = 0;
    mesh_x = 0;
    mesh_y = 0;
    host_state = HOST_IDLE;
    host_wait = 0;
    host_setting = -1;
    host_core_request = 0;
    host_release_first = 0;
    host_enabled = 1;
    host_eager = 0;
    host_hold = 0;
    host_hold_left = 0;
    tickets_issued = 0;
    core_fall_time = 0.0;
    ack_rise_edge = 0;
    ack_rise_time = 0.0;
    ack_fall_edge = 0;
    ack_fall_time = 0.0;
    reg_low_run = 0;
    core_seen_low_run = 0;
    reg_held = 0;
    reg_judging = 0;
    ack_before = 0;
    req_before = 0;
    rdata_before = '0;
    last_read_known = 0;
    last_read_data = '0;
    register_on = 0;
    register_busy = 0;

    // A run from a random start leaves both resets released until its test
    // applies them.
    random_start = $test$plusargs("test=start");
    rst_n = random_start;
    reg_rst_n = random_start;
    cin_valid = '0;
    cin_data = '0;
    vout_ready = 0;
    fill_valid = 0;
    fill_data = '0;
    fill_addr = '0;
    fill_beat = '0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    scan_in = '0;
  end

  task automatic run_test(string name);
    watchdog_from = core_edge;
    case (name)
      "random":       test_random();
      "vectors":      test_vectors();
      "latency":      test_latency();
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "pair":         test_pair();
      "conflict":     test_conflict();
      "arrival":      test_arrival();
      "regport":      test_regport();
      "backlog":      test_backlog();
      "refill":       test_refill();
      "sweep":        test_sweep();
      "reset":        test_reset();
      "scan":         test_scan();
      "start":        test_start();
      "overlap":      test_overlap();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run can hold several tests, separated by commas, one after the other
  initial begin : main
    string names [$];
    string name;
    #0;
    test_name = "random";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("occ_tb: test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    name = "";
    for (int i = 0; i < test_name.len(); i++) begin
      if (test_name[i] == ",") begin
        names.push_back(name);
        name = "";
      end else begin
        name = {name, test_name.substr(i, i)};
      end
    end
    names.push_back(name);
    if (!random_start)
      start_run();
    foreach (names[i]) begin
      if (i > 0) begin
        quiesce();
        check_counters();
        note($sformatf("test %s", names[i]));
      end
      run_test(names[i]);
    end
    finish_run();
  end

endmodule
