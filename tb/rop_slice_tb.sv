// Self-checking testbench of rop_slice, which acts as the slice's spine stop
module rop_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rop_model_pkg::*;

  localparam int CREDITS = 8;
  localparam int ENTRIES = 32;
  localparam int EVENT_LAG = 96;
  localparam int RESOLVE_ALLOWANCE = 1500;
  localparam int SETTLE_TIMEOUT = 3000;

  typedef struct {
    logic [182:0] bits;
    longint       at;
    bit           exact;
    bit           guard;
    bit           bogus;
    bit           is_cfg;
    int           prebind;
  } beat_t;

  typedef struct {
    logic [15:0] source;
    logic [2:0]  qx;
    logic [2:0]  qy;
    logic [15:0] coverage;
    longint      sent;
    longint      wait_cycles;
    longint      stall_base;
    int          overtaken;
    bit          idle;
    bit          full;
    int          prebind;
  } pending_request_t;

  typedef struct {
    int          entry;
    logic [2:0]  qx;
    logic [2:0]  qy;
    logic [15:0] coverage;
    logic [15:0] source;
  } request_t;

  // clock
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // device under test
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         in_valid;
  logic [182:0] in_beat;
  logic         in_credit;
  logic         req_valid;
  logic         req_ready;
  logic [42:0]  req_slot;
  logic [1:0]   req_done;
  logic         res_valid;
  logic         res_ready;
  logic [511:0] res_data;
  logic [3:0]   res_row;
  logic         res_half;
  logic         res_last;
  logic         cfg_valid;
  logic [2:0]   cfg_addr;
  logic [31:0]  cfg_data;
  logic         stat_dropped;
  logic         stat_discarded;

  rop_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_beat        (in_beat),
    .in_credit      (in_credit),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_slot       (req_slot),
    .req_done       (req_done),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_row        (res_row),
    .res_half       (res_half),
    .res_last       (res_last),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .stat_dropped   (stat_dropped),
    .stat_discarded (stat_discarded)
  );

  // run settings
  string  test_name;
  int     seed;
  longint cycle_limit;
  int     req_ready_pct;
  int     res_ready_pct;
  int     req_burst_pct;
  int     res_burst_pct;
  int     req_burst;
  int     res_burst;
  int     reply_min;
  int     reply_max;
  int     reply_first_pct;
  int     reply_partial_pct;
  int     reply_duplicate_pct;
  bit     reply_auto;
  bit     junk_idle;
  bit     junk_in_reset;
  int     entry_limit;

  // reference model
  rop_tile_model tile_model;
  rop_config_t   cfg_model;

  // bench state
  longint cycle;
  int     errors;
  bit     started;
  logic   rst_q1;
  logic   rst_q2;
  logic   rst_q3;
  int     reset_left;
  int     credits;
  beat_t  stream_q[$];
  beat_t  reply_q[$];
  request_t held_q[$];
  pending_request_t pending_q[$];
  pending_request_t current_request;
  bit     request_shown;
  bit     req_hold;
  logic [42:0] req_hold_slot;
  bit     res_hold;
  logic [517:0] res_hold_value;
  longint pipe_free;
  longint last_send;
  longint stall_count;
  longint beats_sent;
  longint coarse_sent;
  longint fine_sent;
  logic [15:0] next_source;

  // tile state
  bit     tile_open;
  bit     tile_closed;
  int     res_count;
  int     tiles_retired;

  // event counts, expected against seen
  longint credit_expected;
  longint credit_seen;
  longint dropped_expected;
  longint dropped_seen;
  longint discarded_expected;
  longint discarded_seen;
  longint credit_deadline_q[$];
  longint dropped_deadline_q[$];
  longint discarded_deadline_q[$];
  longint requests_seen;
  longint resolved_beats;
  longint credit_total;
  longint dropped_total;
  longint discarded_total;
  int     reset_edges;

  // request latency
  int     idle_latency;
  int     idle_latency_min;
  int     idle_latency_max;
  int     latency_max;
  int     latency_excess_max;

  // throughput window
  bit     measuring;
  longint credit_time_q[$];
  longint empty_time_q[$];

  // failure report
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL [%s] stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // beat builders
  function automatic logic [182:0] coarse(int qx, int qy, logic [15:0] coverage, logic [23:0] z0,
                                          logic [23:0] dzdx, logic [23:0] dzdy, logic [63:0] color,
                                          bit end_of_tile = 1'b0);
    rop_frag_t f;
    f = '{default: '0};
    f.end_of_tile = end_of_tile;
    f.qx = 3'(qx);
    f.qy = 3'(qy);
    f.coverage = coverage;
    f.z0 = z0;
    f.dzdx = dzdx;
    f.dzdy = dzdy;
    f.color = color;
    f.source_id = next_source;
    next_source++;
    return slice_beat_encode(f);
  endfunction

  function automatic logic [182:0] fine(int x, int y, logic [3:0] coverage, logic [63:0] color, int entry);
    rop_frag_t f;
    f = '{default: '0};
    f.fine = 1'b1;
    f.px = 4'(x);
    f.py = 4'(y);
    f.coverage = {12'd0, coverage};
    f.color = color;
    f.entry = 5'(entry);
    return slice_beat_encode(f);
  endfunction

  // random values
  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [15:0] rand_half();
    logic [15:0] h;
    h = 16'($urandom);
    if (h[14:10] == 5'h1F) h[14] = 1'b0;
    return h;
  endfunction

  function automatic logic [63:0] rand_color();
    return {rand_half(), rand_half(), rand_half(), rand_half()};
  endfunction

  function automatic logic [15:0] rand_coverage();
    case ($urandom % 6)
      0, 1: return 16'hFFFF;
      2: return 16'h000F << (4 * urange(0, 3));
      3: return 16'(16'h1111 << urange(0, 3));
      default: return 16'($urandom) | 16'h0001;
    endcase
  endfunction

  function automatic logic [23:0] rand_slope(int magnitude);
    int v;
    v = urange(-magnitude, magnitude);
    return 24'(v);
  endfunction

  // configuration values
  function automatic logic [31:0] depth_ctrl(int func, bit write_enable, bit test_enable);
    return {27'd0, test_enable, write_enable, 3'(func)};
  endfunction

  function automatic logic [31:0] stencil_ctrl(int func, bit enable, int fail_op, int depth_fail_op, int pass_op,
                                               int ref_value);
    return {8'd0, 8'(ref_value), 3'd0, 3'(pass_op), 3'(depth_fail_op), 3'(fail_op), enable, 3'(func)};
  endfunction

  function automatic logic [31:0] stencil_mask(int read_mask, int write_mask);
    return {16'd0, 8'(write_mask), 8'(read_mask)};
  endfunction

  function automatic rop_config_t random_config();
    rop_config_t c;
    c = config_default();
    c.depth_ctrl = depth_ctrl(urange(0, 7), chance(70), chance(80));
    c.stencil_ctrl = stencil_ctrl(urange(0, 7), chance(60), urange(0, 7), urange(0, 7), urange(0, 7), urange(0, 255));
    c.stencil_mask = stencil_mask(chance(50) ? 255 : urange(0, 255), chance(50) ? 255 : urange(0, 255));
    case ($urandom % 4)
      0: c.edge_threshold = 32'd0;
      1: c.edge_threshold = 32'h40;
      2: c.edge_threshold = 32'h1000;
      default: c.edge_threshold = 32'h00FFFFFF;
    endcase
    c.clear_depth = {8'($urandom), 24'(urange(24'h100000, 24'hFFFFFF))};
    c.clear_color_rg = {rand_half(), rand_half()};
    c.clear_color_ba = {rand_half(), rand_half()};
    return c;
  endfunction

  // stimulus queues, used from the test sequence at falling edges
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic beat_t make_beat(logic [182:0] bits, longint at = 0);
    beat_t b;
    b.bits = bits;
    b.at = at;
    b.exact = 1'b0;
    b.guard = 1'b0;
    b.bogus = 1'b0;
    b.is_cfg = 1'b0;
    b.prebind = -1;
    return b;
  endfunction

  task automatic put(logic [182:0] bits, longint at = 0, bit exact = 1'b0, int prebind = -1);
    beat_t b;
    b = make_beat(bits, at);
    b.exact = exact;
    b.prebind = prebind;
    stream_q.push_back(b);
  endtask

  // sent only where the model and the slice agree that it is discarded
  task automatic put_guarded(logic [182:0] bits);
    beat_t b;
    b = make_beat(bits);
    b.guard = 1'b1;
    stream_q.push_back(b);
  endtask

  // a fine fragment chosen when it leaves, for a busy entry and another quad, or for a free entry
  task automatic put_bogus();
    beat_t b;
    b = make_beat(fine(0, 0, 4'hF, rand_color(), 0));
    b.guard = 1'b1;
    b.bogus = 1'b1;
    stream_q.push_back(b);
  endtask

  // configuration writes keep their place in the stream and wait until no tile is open
  task automatic write_config(rop_config_t c);
    beat_t b;
    for (int i = 0; i < 7; i++) begin
      b = make_beat('0);
      b.is_cfg = 1'b1;
      b.bits[2:0] = 3'(i);
      b.bits[34:3] = config_get(c, i);
      stream_q.push_back(b);
    end
  endtask

  // fine fragments answering one request, in random order
  task automatic answer(request_t r, bit duplicates = 1'b0);
    int order [4];
    int k;
    int t;
    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      k = urange(0, i);
      t = order[i];
      order[i] = order[k];
      order[k] = t;
    end
    for (int i = 0; i < 4; i++) begin
      int p;
      p = order[i];
      if (r.coverage[4*p +: 4] != 4'd0) begin
        put(fine(2 * r.qx + (p & 1), 2 * r.qy + (p >> 1), fine_coverage(), rand_color(), r.entry));
        if (duplicates && chance(50))
          put_guarded(fine(2 * r.qx + (p & 1), 2 * r.qy + (p >> 1), 4'hF, rand_color(), r.entry));
      end
    end
  endtask

  function automatic logic [3:0] fine_coverage();
    logic [3:0] c;
    if (!chance(reply_partial_pct)) return 4'hF;
    c = 4'($urandom);
    return (c == 4'd0) ? 4'h1 : c;
  endfunction

  // waits
  task automatic wait_drained(int extra = 16);
    int guard;
    guard = 0;
    while (stream_q.size() != 0 || reply_q.size() != 0) begin
      step();
      guard++;
      if (guard > SETTLE_TIMEOUT) begin
        fail($sformatf("stimulus not drained: %0d beats and %0d replies left, %0d credits",
                       stream_q.size(), reply_q.size(), credits));
        return;
      end
    end
    step(extra);
  endtask

  task automatic wait_held(int count);
    int guard;
    guard = 0;
    while (held_q.size() < count) begin
      step();
      guard++;
      if (guard > SETTLE_TIMEOUT) begin
        fail($sformatf("%0d requests seen, %0d expected", held_q.size(), count));
        return;
      end
    end
  endtask

  function automatic bit quiet();
    return stream_q.size() == 0 && reply_q.size() == 0 && credits == CREDITS &&
           pending_q.size() == 0 && !request_shown && credit_seen == credit_expected &&
           dropped_seen == dropped_expected && discarded_seen == discarded_expected &&
           cycle >= last_send + 24;
  endfunction

  task automatic settle(string where);
    int guard;
    guard = 0;
    while (!quiet()) begin
      step();
      guard++;
      if (guard > SETTLE_TIMEOUT) begin
        fail($sformatf("%s: not settled: beats %0d, replies %0d, credits %0d, requests pending %0d, credits returned %0d of %0d, dropped %0d of %0d, discarded %0d of %0d",
                       where, stream_q.size(), reply_q.size(), credits, pending_q.size(), credit_seen,
                       credit_expected, dropped_seen, dropped_expected, discarded_seen, discarded_expected));
        return;
      end
    end
  endtask

  task automatic finish_tile(string where);
    int target;
    int guard;
    target = tiles_retired + 1;
    guard = 0;
    while (tiles_retired < target) begin
      step();
      guard++;
      if (guard > 4 * SETTLE_TIMEOUT) begin
        fail($sformatf("%s: tile not retired, %0d resolved beats taken, %0d entries live", where, res_count,
                       tile_model.live_entries()));
        return;
      end
    end
    settle(where);
  endtask

  task automatic do_reset(int length);
    stream_q.delete();
    reply_q.delete();
    reset_left = length;
    while (reset_left > 0) step();
  endtask

  // monitor: outputs sampled at a rising edge belong to the cycle that ends there
  task automatic clear_bench_state();
    tile_model.clear();
    cfg_model = config_default();
    credits = CREDITS;
    tile_open = 1'b0;
    tile_closed = 1'b0;
    res_count = 0;
    pending_q.delete();
    held_q.delete();
    reply_q.delete();
    request_shown = 1'b0;
    req_hold = 1'b0;
    res_hold = 1'b0;
    credit_expected = 0;
    credit_seen = 0;
    dropped_expected = 0;
    dropped_seen = 0;
    discarded_expected = 0;
    discarded_seen = 0;
    credit_deadline_q.delete();
    dropped_deadline_q.delete();
    discarded_deadline_q.delete();
    pipe_free = 0;
  endtask


  task automatic monitor_outputs();
    bit reset_now;
    reset_now = !rst_q1;

    // quiet in reset and in the first cycle after it
    if (reset_edges > 2 && (!rst_q2 || !rst_q3)) begin
      if (in_credit !== 1'b0 || req_valid !== 1'b0 || req_done !== 2'd0 || res_valid !== 1'b0 ||
          stat_dropped !== 1'b0 || stat_discarded !== 1'b0)
        fail($sformatf("output active in reset or the cycle after it: in_credit %b req_valid %b req_done %b res_valid %b stat %b%b",
                       in_credit, req_valid, req_done, res_valid, stat_dropped, stat_discarded));
    end

    if (reset_now) begin
      started = 1'b1;
      reset_edges++;
      clear_bench_state();
      return;
    end
    if (!started) return;

    if ($isunknown({in_credit, req_valid, req_done, res_valid, stat_dropped, stat_discarded})) begin
      fail("control output unknown");
      return;
    end

    // input credits
    if (in_credit) begin
      credits++;
      if (credits > CREDITS) begin
        fail("in_credit without a beat in the input FIFO");
        credits = CREDITS;
      end
      if (measuring) credit_time_q.push_back(cycle - 1);
    end
    if (measuring && credits == CREDITS) empty_time_q.push_back(cycle - 1);

    // quad credits and status pulses
    if (req_done == 2'd3) fail("req_done is 3");
    credit_seen += req_done;
    credit_total += req_done;
    if (credit_seen > credit_expected)
      fail($sformatf("req_done returned %0d credits, %0d expected so far", credit_seen, credit_expected));
    for (int i = 0; i < int'(req_done); i++) if (credit_deadline_q.size() != 0) void'(credit_deadline_q.pop_front());
    if (credit_deadline_q.size() != 0 && credit_deadline_q[0] < cycle) begin
      fail($sformatf("quad credit late: %0d returned of %0d", credit_seen, credit_expected));
      void'(credit_deadline_q.pop_front());
    end
    dropped_seen += stat_dropped;
    dropped_total += stat_dropped;
    if (dropped_seen > dropped_expected)
      fail($sformatf("stat_dropped pulsed %0d times, %0d expected so far", dropped_seen, dropped_expected));
    if (stat_dropped && dropped_deadline_q.size() != 0) void'(dropped_deadline_q.pop_front());
    if (dropped_deadline_q.size() != 0 && dropped_deadline_q[0] < cycle) begin
      fail($sformatf("stat_dropped late: %0d seen of %0d", dropped_seen, dropped_expected));
      void'(dropped_deadline_q.pop_front());
    end
    discarded_seen += stat_discarded;
    discarded_total += stat_discarded;
    if (discarded_seen > discarded_expected)
      fail($sformatf("stat_discarded pulsed %0d times, %0d expected so far", discarded_seen, discarded_expected));
    if (stat_discarded && discarded_deadline_q.size() != 0) void'(discarded_deadline_q.pop_front());
    if (discarded_deadline_q.size() != 0 && discarded_deadline_q[0] < cycle) begin
      fail($sformatf("stat_discarded late: %0d seen of %0d", discarded_seen, discarded_expected));
      void'(discarded_deadline_q.pop_front());
    end

    monitor_request();
    monitor_resolve();
  endtask

  task automatic monitor_request();
    rop_slot_t slot;
    int        k;
    int        latency;
    int        bound;
    string     why;

    if (req_hold) begin
      if (!req_valid) fail("req_valid fell before the request was taken");
      else if (req_slot !== req_hold_slot) fail("req_slot changed before the request was taken");
    end
    if (!req_valid) begin
      req_hold = 1'b0;
      return;
    end
    if ($isunknown(req_slot)) begin
      fail("req_slot unknown while req_valid");
      return;
    end
    slot = slice_req_decode(req_slot);

    // first cycle of a request: match it and time it
    if (!request_shown) begin
      k = -1;
      foreach (pending_q[i])
        if (k < 0 && pending_q[i].source == slot.source_id && pending_q[i].qx == slot.qx &&
            pending_q[i].qy == slot.qy)
          k = i;
      if (k < 0) begin
        fail($sformatf("unexpected request: entry %0d source 0x%04h quad (%0d,%0d) coverage 0x%04h",
                       slot.entry, slot.source_id, slot.qx, slot.qy, slot.coverage));
        current_request.prebind = -2;
      end else begin
        current_request = pending_q[k];
        pending_q.delete(k);
        latency = int'(cycle - 1 - current_request.sent);
        if (latency > latency_max) latency_max = latency;
        if (current_request.idle) begin
          if (idle_latency < 0) idle_latency = latency;
          if (latency < idle_latency_min) idle_latency_min = latency;
          if (latency > idle_latency_max) idle_latency_max = latency;
          if (current_request.full && latency != idle_latency)
            fail($sformatf("request of an idle slice after %0d cycles, %0d before", latency, idle_latency));
        end
        if (idle_latency < 0) begin
          fail("request under load before any idle request was timed");
        end else begin
          bound = idle_latency + int'(current_request.wait_cycles) + int'(stall_count - current_request.stall_base) +
                  current_request.overtaken;
          if (latency - bound > latency_excess_max) latency_excess_max = latency - bound;
          if (latency > bound)
            fail($sformatf("request latency %0d cycles, bound %0d (idle %0d, FIFO wait %0d, stalls %0d, overtaken %0d)",
                           latency, bound, idle_latency, current_request.wait_cycles,
                           stall_count - current_request.stall_base, current_request.overtaken));
        end
      end
      request_shown = 1'b1;
    end

    if (!req_ready) begin
      stall_count++;
      req_hold = 1'b1;
      req_hold_slot = req_slot;
      return;
    end

    // taken
    req_hold = 1'b0;
    request_shown = 1'b0;
    requests_seen++;
    if (current_request.prebind == -2) return;

    // waiting requests leave lowest entry first, so a later flag may pass an earlier one
    foreach (pending_q[i]) if (pending_q[i].sent < current_request.sent) pending_q[i].overtaken++;
    if (current_request.prebind >= 0) begin
      if (int'(slot.entry) != current_request.prebind)
        fail($sformatf("request took entry %0d, but only entry %0d was free", slot.entry, current_request.prebind));
      if (slot.coverage != current_request.coverage)
        fail($sformatf("request coverage 0x%04h, expected 0x%04h", slot.coverage, current_request.coverage));
      take_request(slot);
      return;
    end
    if (!tile_model.bind_request(slot, why)) begin
      fail($sformatf("request entry %0d source 0x%04h: %s", slot.entry, slot.source_id, why));
      return;
    end
    take_request(slot);
  endtask

  task automatic take_request(rop_slot_t slot);
    request_t r;
    int order [4];
    int k;
    int t;
    r.entry = int'(slot.entry);
    r.qx = slot.qx;
    r.qy = slot.qy;
    r.coverage = slot.coverage;
    r.source = slot.source_id;
    if (!reply_auto) begin
      held_q.push_back(r);
      return;
    end
    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      k = urange(0, i);
      t = order[i];
      order[i] = order[k];
      order[k] = t;
    end
    foreach (order[i]) begin
      beat_t b;
      int p;
      p = order[i];
      if (r.coverage[4*p +: 4] == 4'd0) continue;
      b = make_beat(fine(2 * r.qx + (p & 1), 2 * r.qy + (p >> 1), fine_coverage(), rand_color(), r.entry),
                    cycle + urange(reply_min, reply_max));
      reply_q.push_back(b);
      if (chance(reply_duplicate_pct)) begin
        b.at = b.at + urange(0, 8);
        b.guard = 1'b1;
        reply_q.push_back(b);
      end
    end
  endtask

  task automatic monitor_resolve();
    logic [511:0] expected;
    int row;
    int half;

    if (res_hold) begin
      if (!res_valid) fail("res_valid fell before the beat was taken");
      else if ({res_data, res_row, res_half, res_last} !== res_hold_value)
        fail("resolved beat changed before it was taken");
    end
    if (!res_valid) begin
      res_hold = 1'b0;
      return;
    end
    if ($isunknown({res_row, res_half, res_last})) begin
      fail("resolved beat address unknown");
      return;
    end
    if (!tile_closed) fail("resolved beat before the end-of-tile beat");
    if (!res_ready) begin
      res_hold = 1'b1;
      res_hold_value = {res_data, res_row, res_half, res_last};
      return;
    end

    // taken
    res_hold = 1'b0;
    resolved_beats++;
    if (tile_model.live_entries() != 0 && res_count == 0)
      fail($sformatf("resolve started with %0d refinements still open", tile_model.live_entries()));
    row = res_count >> 1;
    half = res_count & 1;
    if (res_row != 4'(row) || res_half != 1'(half))
      fail($sformatf("resolved beat %0d is row %0d half %0d, expected row %0d half %0d", res_count, res_row,
                     res_half, row, half));
    if (res_last != (res_count == 31))
      fail($sformatf("res_last is %b on beat %0d", res_last, res_count));
    expected = tile_model.resolve_beat(cfg_model, row, half);
    for (int i = 0; i < 8; i++) begin
      if (res_data[64*i +: 64] !== expected[64*i +: 64])
        fail($sformatf("pixel (%0d,%0d) resolved to %016h, expected %016h (samples %016h %016h %016h %016h)",
                       8 * half + i, row, res_data[64*i +: 64], expected[64*i +: 64],
                       tile_model.sample_color(8 * half + i, row, 0, cfg_model),
                       tile_model.sample_color(8 * half + i, row, 1, cfg_model),
                       tile_model.sample_color(8 * half + i, row, 2, cfg_model),
                       tile_model.sample_color(8 * half + i, row, 3, cfg_model)));
    end
    res_count++;
    if (res_last || res_count == 32) begin
      res_count = 0;
      tile_open = 1'b0;
      tile_closed = 1'b0;
      tiles_retired++;
    end
  endtask

  // driver: decides the inputs of the cycle that starts at this edge
  task automatic send_beat(beat_t b);
    rop_frag_t          f;
    rop_coarse_result_t coarse_result;
    rop_fine_result_t   fine_result;
    rop_slot_t          slot;
    pending_request_t   r;
    longint             start;
    bit                 idle;
    bit                 credit;
    string              why;

    f = slice_beat_decode(b.bits);
    if (b.exact && b.at != cycle)
      fail($sformatf("beat scheduled for cycle %0d left at cycle %0d", b.at, cycle));
    idle = credits == CREDITS && cycle >= pipe_free + 12 && pending_q.size() == 0 && !request_shown;
    start = (pipe_free > cycle) ? pipe_free : cycle;
    pipe_free = start + (f.fine ? 1 : 4);

    // A beat that arrives during a flush may wait until the resolve is done, so its events get a long deadline.
    if (tile_closed) start = start + RESOLVE_ALLOWANCE;
    in_valid <= 1'b1;
    in_beat <= b.bits;
    credits--;
    last_send = cycle;
    beats_sent++;

    if (f.fine) begin
      fine_sent++;
      fine_result = tile_model.fine(f, credit);
      if (fine_result != FINE_WRITTEN) begin
        discarded_expected++;
        discarded_deadline_q.push_back(start + EVENT_LAG);
      end
      if (credit) begin
        credit_expected++;
        credit_deadline_q.push_back(start + EVENT_LAG);
      end
      return;
    end

    coarse_sent++;
    if (tile_closed) fail("bench sent a coarse beat to a closed tile");
    if (!tile_open) begin
      tile_model.clear();
      tile_open = 1'b1;
    end
    if (f.end_of_tile) tile_closed = 1'b1;
    coarse_result = tile_model.coarse(cfg_model, f);
    if (coarse_result.dropped) begin
      dropped_expected++;
      dropped_deadline_q.push_back(start + EVENT_LAG);
    end
    if (coarse_result.credit) begin
      credit_expected++;
      credit_deadline_q.push_back(start + EVENT_LAG);
    end
    if (coarse_result.flagged && !coarse_result.dropped) begin
      r.source = f.source_id;
      r.qx = f.qx;
      r.qy = f.qy;
      r.coverage = coarse_result.request.coverage;
      r.sent = cycle;
      r.wait_cycles = start - cycle;
      r.stall_base = stall_count;
      r.overtaken = 0;
      r.idle = idle;
      r.full = f.coverage == 16'hFFFF;
      r.prebind = b.prebind;
      pending_q.push_back(r);
      if (b.prebind >= 0) begin
        slot = coarse_result.request;
        slot.entry = 5'(b.prebind);
        if (!tile_model.bind_request(slot, why))
          fail($sformatf("entry %0d could not be given to quad (%0d,%0d): %s", b.prebind, f.qx, f.qy, why));
      end
    end else if (b.prebind >= 0) begin
      fail($sformatf("quad (%0d,%0d) was meant to flag into entry %0d", f.qx, f.qy, b.prebind));
    end
  endtask

  // A guarded fine fragment goes out only when it is sure to be discarded (free entry, other quad, a pixel that
  // the entry does not owe or has settled).
  function automatic bit sure_discard(rop_frag_t f);
    int k;
    int p;
    k = tile_model.find_entry(int'(f.entry));
    if (k < 0) return 1'b1;
    if (f.px[3:1] != tile_model.entries[k].qx || f.py[3:1] != tile_model.entries[k].qy) return 1'b1;
    p = {f.py[0], f.px[0]};
    return !tile_model.entries[k].owed[p] || tile_model.entries[k].settled[p];
  endfunction

  function automatic logic [182:0] bogus_fine();
    int live [$];
    int entry;
    int k;
    int qx;
    for (int e = 0; e < ENTRIES; e++) if (tile_model.entry_live(e)) live.push_back(e);
    if (live.size() != 0 && chance(70)) begin
      entry = live[urange(0, live.size() - 1)];
      k = tile_model.find_entry(entry);
      qx = (int'(tile_model.entries[k].qx) + urange(1, 7)) % 8;
      return fine(2 * qx + urange(0, 1), urange(0, 15), 4'hF, rand_color(), entry);
    end
    do entry = urange(0, ENTRIES - 1); while (tile_model.entry_live(entry));
    return fine(urange(0, 15), urange(0, 15), 4'hF, rand_color(), entry);
  endfunction

  function automatic bit may_send(beat_t b);
    rop_frag_t f;
    if (b.at > cycle || b.is_cfg) return 1'b0;
    if (b.guard && tile_model.unbound_entries() != 0) return 1'b0;
    f = slice_beat_decode(b.bits);
    if (f.fine) return 1'b1;
    if (tile_closed) return 1'b0;
    if (tile_model.live_entries() >= entry_limit) return 1'b0;
    return 1'b1;
  endfunction

  // a guarded fine fragment that the model would write is left out
  function automatic bit drop_guarded(inout beat_t b);
    if (!b.guard || b.at > cycle || tile_model.unbound_entries() != 0) return 1'b0;
    if (b.bogus) begin
      b.bits = bogus_fine();
      b.bogus = 1'b0;
    end
    return !sure_discard(slice_beat_decode(b.bits));
  endfunction

  task automatic drive_inputs();
    int  reply_index;
    bit  stream_ready;
    bit  take_reply;
    bit  config_now;

    // random ready, with long stalls now and then
    if (req_burst == 0 && chance(req_burst_pct)) req_burst = urange(8, 48);
    if (res_burst == 0 && chance(res_burst_pct)) res_burst = urange(8, 48);
    req_ready <= req_burst == 0 && chance(req_ready_pct);
    res_ready <= res_burst == 0 && chance(res_ready_pct);
    if (req_burst > 0) req_burst--;
    if (res_burst > 0) res_burst--;
    in_valid <= 1'b0;
    in_beat <= junk_idle ? {6{32'($urandom)}} : '0;
    cfg_valid <= 1'b0;
    cfg_addr <= junk_idle ? 3'($urandom) : 3'd0;
    cfg_data <= junk_idle ? 32'($urandom) : 32'd0;

    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
      if (junk_in_reset) begin
        in_valid <= chance(60);
        cfg_valid <= chance(30);
      end
      return;
    end
    rst_n <= 1'b1;

    // configuration writes, between tiles only
    config_now = 1'b0;
    if (stream_q.size() != 0 && stream_q[0].is_cfg && !tile_open) begin
      cfg_valid <= 1'b1;
      cfg_addr <= stream_q[0].bits[2:0];
      cfg_data <= stream_q[0].bits[34:3];
      cfg_model = config_set(cfg_model, int'(stream_q[0].bits[2:0]), stream_q[0].bits[34:3]);
      void'(stream_q.pop_front());
      config_now = 1'b1;
    end

    if (credits == 0) return;
    for (int i = reply_q.size() - 1; i >= 0; i--) if (drop_guarded(reply_q[i])) reply_q.delete(i);
    if (!config_now && stream_q.size() != 0 && drop_guarded(stream_q[0])) void'(stream_q.pop_front());
    reply_index = -1;
    foreach (reply_q[i]) if (reply_index < 0 && may_send(reply_q[i])) reply_index = i;
    stream_ready = !config_now && stream_q.size() != 0 && may_send(stream_q[0]);
    if (reply_index >= 0 && stream_ready) take_reply = chance(reply_first_pct);
    else take_reply = reply_index >= 0;
    if (take_reply) begin
      send_beat(reply_q[reply_index]);
      reply_q.delete(reply_index);
    end else if (stream_ready) begin
      send_beat(stream_q[0]);
      void'(stream_q.pop_front());
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    rst_q3 = rst_q2;
    rst_q2 = rst_q1;
    rst_q1 = rst_n;
    monitor_outputs();
    drive_inputs();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL [%s] watchdog", test_name);
      $finish;
    end
  end

  // Root clock gate and color bank reads, seen at the color banks' models. A quiet slice holds no tile and
  // has had no input, output or reset for IDLE_CYCLES cycles, and then its gated clock must not run. Counts
  // move at rising edges and are compared at the falling edge after, against the state before that edge.
  // Reads are judged only once the power-on reset has acted, since a random start may read before it.
  localparam int IDLE_CYCLES = 16;
  localparam int COLOR_BANKS = 4;

  int     quiet_cycles;
  bit     reset_acted;
  bit     idle_reported;
  bit     closed_before;
  longint bank_edges_before;
  longint bank_reads_before;
  longint idle_cycles_checked;

  function automatic longint color_bank_edges();
    longint total;
    total = 0;
    for (int i = 0; i < fakeram_256x64_activity::instances; i++) total += fakeram_256x64_activity::clock_edges[i];
    return total;
  endfunction

  function automatic longint color_bank_reads();
    longint total;
    total = 0;
    for (int i = 0; i < fakeram_256x64_activity::instances; i++) total += fakeram_256x64_activity::reads[i];
    return total;
  endfunction

  function automatic bit slice_quiet();
    return rst_n === 1'b1 && !tile_open && in_valid === 1'b0 && cfg_valid === 1'b0 && in_credit === 1'b0 &&
           req_valid === 1'b0 && req_done === 2'd0 && res_valid === 1'b0 && stat_dropped === 1'b0 &&
           stat_discarded === 1'b0;
  endfunction

  always @(negedge clk) begin
    longint edges;
    longint reads;
    edges = color_bank_edges();
    reads = color_bank_reads();
    if (reset_acted) begin
      if (reads != bank_reads_before && !tile_closed && !closed_before)
        fail($sformatf("%0d color bank reads outside a flush", reads - bank_reads_before));
      if (quiet_cycles >= IDLE_CYCLES) begin
        idle_cycles_checked++;
        if (edges != bank_edges_before && !idle_reported) begin
          fail($sformatf("slice clock runs at the color banks %0d cycles after the slice went idle", quiet_cycles));
          idle_reported = 1'b1;
        end
      end
    end
    if (slice_quiet()) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
      idle_reported = 1'b0;
    end
    closed_before = tile_closed;
    bank_edges_before = edges;
    bank_reads_before = reads;
    if (reset_edges >= 2) reset_acted = 1'b1;
  end

  // common sequences
  localparam logic [23:0] STEEP = 24'h001000;

  task automatic probe_tile();
    // opener in the first cycle after reset, then a flagged quad on an idle slice
    put(coarse(0, 0, 16'hFFFF, 24'h800000, 24'd0, 24'd0, rand_color()));
    wait_drained(24);
    put(coarse(7, 7, 16'hFFFF, 24'h200000, STEEP, 24'h000800, rand_color(), 1'b1));
    finish_tile("probe");
    if (idle_latency < 0) fail("probe: no request latency measured on an idle slice");
  endtask

  task automatic random_tile(int beats, int quads, bit bogus);
    int qx;
    int qy;
    logic [23:0] z0;
    for (int i = 0; i < beats; i++) begin
      qx = urange(0, quads - 1) % 8;
      qy = urange(0, quads - 1) / 8 % 8;
      z0 = 24'(urange(0, 24'hFFFFFF));
      if (chance(20)) z0 = cfg_model.clear_depth[23:0] + 24'(urange(-4, 4));
      case ($urandom % 4)
        0: put(coarse(qx, qy, rand_coverage(), z0, 24'd0, 24'd0, rand_color(), i == beats - 1));
        1: put(coarse(qx, qy, rand_coverage(), z0, rand_slope(64), rand_slope(64), rand_color(), i == beats - 1));
        2: put(coarse(qx, qy, rand_coverage(), z0, rand_slope(24'h8000), rand_slope(24'h8000), rand_color(),
                      i == beats - 1));
        default: put(coarse(qx, qy, rand_coverage(), z0, rand_slope(24'h7FFFFF), rand_slope(24'h7FFFFF),
                            rand_color(), i == beats - 1));
      endcase
      if (bogus && chance(8) && i != beats - 1) put_bogus();
      if (chance(10)) step(urange(1, 12));
    end
  endtask

  // smoke
  task automatic test_smoke();
    random_tile(24, 16, 1'b0);
    finish_tile("smoke tile 1");
    random_tile(8, 64, 1'b0);
    finish_tile("smoke tile 2");
  endtask

  // throughput: full-coverage coarse fragments back to back, no refinement
  task automatic test_throughput();
    localparam int FRAGMENTS = 520;
    localparam int FIRST = 40;
    localparam int LAST = FRAGMENTS - 40;
    real per_fragment;
    longint span;
    credit_time_q.delete();
    empty_time_q.delete();
    measuring = 1'b1;
    for (int i = 0; i < FRAGMENTS; i++)
      put(coarse(i % 8, (i / 8) % 8, 16'hFFFF, 24'hC00000 - 24'(i / 64 * 24'h100), 24'd0, 24'd0, rand_color(),
                 i == FRAGMENTS - 1));
    finish_tile("throughput");
    measuring = 1'b0;
    if (credit_time_q.size() < FRAGMENTS) begin
      fail($sformatf("throughput: %0d credits seen for %0d fragments", credit_time_q.size(), FRAGMENTS));
      return;
    end
    span = credit_time_q[LAST] - credit_time_q[FIRST];
    per_fragment = real'(span) / real'(LAST - FIRST);
    foreach (empty_time_q[i])
      if (empty_time_q[i] > credit_time_q[FIRST] && empty_time_q[i] < credit_time_q[LAST]) begin
        fail($sformatf("throughput: input FIFO ran empty at cycle %0d inside the window", empty_time_q[i]));
        break;
      end
    $display("FIGURE slice_cycles_per_fragment %0.3f", per_fragment);
    if (per_fragment > 4.05)
      fail($sformatf("throughput: %0.3f cycles per coarse fragment, limit 4.05", per_fragment));

    // fine fragments back to back, one a cycle
    reply_auto = 1'b0;
    for (int q = 0; q < 28; q++) put(coarse(q % 8, q / 8, 16'hFFFF, 24'h400000, STEEP, STEEP, rand_color()));
    wait_held(28);
    wait_drained(8);
    credit_time_q.delete();
    empty_time_q.delete();
    measuring = 1'b1;
    while (held_q.size() != 0) answer(held_q.pop_front());
    wait_drained(8);
    measuring = 1'b0;
    reply_auto = 1'b1;
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("throughput of fine fragments");
    if (credit_time_q.size() != 112) begin
      fail($sformatf("throughput: %0d credits seen for 112 fine fragments", credit_time_q.size()));
      return;
    end
    span = credit_time_q[103] - credit_time_q[8];
    per_fragment = real'(span) / 95.0;
    foreach (empty_time_q[i])
      if (empty_time_q[i] > credit_time_q[8] && empty_time_q[i] < credit_time_q[103]) begin
        fail($sformatf("throughput: input FIFO ran empty at cycle %0d among fine fragments", empty_time_q[i]));
        break;
      end
    $display("FIGURE slice_cycles_per_fine_fragment %0.3f", per_fragment);
    if (per_fragment > 1.05)
      fail($sformatf("throughput: %0.3f cycles per fine fragment, limit 1.05", per_fragment));
  endtask

  // Workload: every quad flagged and refined, two layers a tile, flushes included. Requests are answered in the
  // cycle after they are taken, ahead of coarse beats, and each tile's beats wait only for the flush before
  // them, so the slice is never left without work.
  task automatic test_workload();
    localparam int TILES = 3;
    rop_config_t c;
    int target;
    int guard;
    reply_min = 0;
    reply_max = 0;
    reply_first_pct = 100;
    c = config_default();
    write_config(c);
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    target = tiles_retired + TILES;
    for (int tile = 0; tile < TILES; tile++)
      for (int layer = 0; layer < 2; layer++)
        for (int q = 0; q < 64; q++)
          put(coarse(q % 8, q / 8, 16'hFFFF, 24'h600000 - 24'(layer * 24'h100000) - 24'(tile * 24'h10000),
                     STEEP, 24'h000800 + 24'(tile * 24'h100), rand_color(), layer == 1 && q == 63));
    guard = 0;
    while (tiles_retired < target) begin
      step();
      guard++;
      if (guard > 4 * SETTLE_TIMEOUT) begin
        fail($sformatf("workload: %0d of %0d tiles retired, %0d beats left", TILES - (target - tiles_retired), TILES,
                       stream_q.size()));
        break;
      end
    end
    settle("workload");
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
  endtask

  // depth and stencil functions, operations, masks and clear values
  task automatic test_functions();
    rop_config_t c;
    int clear_stencil [6] = '{0, 1, 254, 255, 128, 7};
    for (int k = 0; k < 12; k++) begin
      c = random_config();
      if (k < 8) begin
        c.depth_ctrl = depth_ctrl(k, k % 3 != 2, k != 5);
        c.stencil_ctrl = stencil_ctrl((k + 3) % 8, k != 2, k, (k + 3) % 8, (k + 6) % 8, urange(0, 255));
        if (k % 4 == 1) c.stencil_ctrl[23:16] = 8'h00;
        if (k % 4 == 3) c.stencil_ctrl[23:16] = 8'hFF;
      end
      c.clear_depth[31:24] = 8'(clear_stencil[k % 6]);
      c.clear_depth[23:0] = 24'(urange(24'h000010, 24'hFFFFF0));
      if (k == 4) c.clear_depth[23:0] = 24'hFFFFFF;
      if (k == 6) c.clear_depth[23:0] = 24'h000000;
      write_config(c);
      function_tile(k);
      finish_tile($sformatf("functions tile %0d", k));
    end
    boundary_tile();
    finish_tile("functions edge threshold");
  endtask

  // flags at the edge threshold: quad depth ranges just at and above it, with shifts of negative steps and clamping
  task automatic boundary_tile();
    rop_config_t c;
    logic [23:0] steps [6] = '{24'd8, 24'd9, -24'd8, -24'd9, 24'd7, 24'd0};
    logic [15:0] coverages [4] = '{16'hFFFF, 16'h0021, 16'h8001, 16'h0001};
    logic [23:0] bases [4] = '{24'h800000, 24'h000005, 24'hFFFFF8, 24'h000000};
    int near [17][3] = '{
      '{16'hFFFF, 7, 0}, '{16'hFFFF, 0, 7}, '{16'hFFFF, -5, 4}, '{16'h8001, 10, 0}, '{16'h0021, 9, 0},
      '{16'hFFFF, 8, 0}, '{16'hFFFF, 0, 8}, '{16'hFFFF, -10, 6}, '{16'hFFFF, 9, -6}, '{16'h0021, 9, 1},
      '{16'h8001, 0, 8}, '{16'h8001, 7, 3}, '{16'h0021, 8, 8},
      '{16'h0021, 10, 0}, '{16'h8001, 0, 9}, '{16'h8001, -1, 9}, '{16'h0021, 9, 4}
    };
    int q;
    c = config_default();
    c.edge_threshold = 32'd14;
    c.depth_ctrl = depth_ctrl(7, 1'b1, 1'b1);
    write_config(c);
    q = 0;
    for (int i = 0; i < 48; i++) begin
      put(coarse(q % 8, q / 8, coverages[i % 4], bases[(i / 4) % 4], steps[i % 6], steps[(i / 6) % 6], rand_color()));
      q = (q + 5) % 64;
    end

    // at quad (3,5) from depth 6 these give ranges of 13, 14 and 15
    foreach (near[i])
      put(coarse(3, 5, near[i][0], 24'd6, 24'(near[i][1]), 24'(near[i][2]), rand_color(), i == 16));
  endtask

  task automatic function_tile(int k);
    int qx;
    int qy;
    logic [23:0] z0;
    logic [23:0] base;
    base = cfg_model.clear_depth[23:0];
    for (int i = 0; i < 44; i++) begin
      qx = urange(0, 2);
      qy = urange(0, 1);
      case ($urandom % 6)
        0: z0 = base;
        1: z0 = base + 24'(urange(-2, 2));
        2: z0 = 24'(urange(0, 24'hFFFFFF));
        3: z0 = 24'h000004;
        4: z0 = 24'hFFFFFC;
        default: z0 = base + 24'(urange(-24'h2000, 24'h2000));
      endcase
      case ($urandom % 5)
        0, 1: put(coarse(qx, qy, rand_coverage(), z0, 24'd0, 24'd0, rand_color()));
        2: put(coarse(qx, qy, rand_coverage(), z0, rand_slope(16), rand_slope(16), rand_color()));
        3: put(coarse(qx, qy, rand_coverage(), z0, rand_slope(24'h40000), rand_slope(24'h40000), rand_color()));
        default: put(coarse(qx, qy, rand_coverage(), z0, 24'h7FFFFF - 24'(urange(0, 3)), 24'h800000,
                            rand_color()));
      endcase
    end
    put(coarse(7, 7, 16'hFFFF, 24'h000000, 24'd0, 24'd0, rand_color(), 1'b1));
  endtask

  // forwarding between fragments close in time
  task automatic test_forwarding();
    rop_config_t c;
    request_t    r;
    longint      base;
    int          q;
    int          free_entry;
    int          pixels [3] = '{3, 2, 0};

    // coarse after coarse on one quad, sent 1 to 9 cycles apart
    c = config_default();
    c.depth_ctrl = depth_ctrl(1, 1'b1, 1'b1);
    c.stencil_ctrl = stencil_ctrl(4, 1'b1, 0, 6, 3, 3);
    c.edge_threshold = 32'h00FFFFFF;
    c.clear_depth = 32'h00FFFFFF;
    write_config(c);
    q = 0;
    for (int d = 1; d <= 9; d++) begin
      for (int v = 0; v < 7; v++) begin
        wait_drained(2);
        base = cycle + 2;
        for (int i = 0; i < 4; i++)
          put(forwarding_coarse(q % 8, q / 8, v, i), base + i * d, 1'b1);
        wait_drained(14);
        q++;
      end
    end
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("forwarding coarse after coarse");

    // a fine fragment 1 to 9 cycles after its own coarse fragment, with only one entry free
    c = config_default();
    c.edge_threshold = 32'd0;
    write_config(c);
    reply_auto = 1'b0;
    entry_limit = ENTRIES + 8;
    for (int i = 0; i < ENTRIES - 1; i++)
      put(coarse(i % 8, i / 8, 16'hFFFF, 24'h400000, STEEP, STEEP, rand_color()));
    wait_held(ENTRIES - 1);
    wait_drained(8);
    q = ENTRIES - 1;
    for (int d = 1; d <= 9; d++) begin
      foreach (pixels[j]) begin
        free_entry = -1;
        for (int e = 0; e < ENTRIES; e++) if (!tile_model.entry_live(e)) free_entry = e;
        wait_drained(2);
        base = cycle + 2;
        put(coarse(q % 8, q / 8, 16'hFFFF, 24'h300000, STEEP, 24'h000400, rand_color()), base, 1'b1, free_entry);
        put(fine(2 * (q % 8) + (pixels[j] & 1), 2 * (q / 8) + (pixels[j] >> 1), 4'hF, rand_color(), free_entry),
            base + d, 1'b1);
        wait_drained(4);
        wait_held(ENTRIES);
        r = held_q.pop_back();
        for (int p = 0; p < 4; p++)
          if (p != pixels[j]) put(fine(2 * r.qx + (p & 1), 2 * r.qy + (p >> 1), 4'hF, rand_color(), free_entry));
        wait_drained(12);
        q++;
      end
    end
    while (held_q.size() != 0) answer(held_q.pop_front());
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("forwarding fine after coarse");

    // fine then coarse, fine then fine, and a pass right behind a flagged quad
    q = 0;
    for (int d = 1; d <= 6; d++) begin
      put(coarse(q % 8, q / 8, 16'hFFFF, 24'h500000, STEEP, STEEP, rand_color()));
      wait_held(1);
      r = held_q.pop_front();
      wait_drained(2);
      base = cycle + 2;
      put(fine(2 * r.qx + 1, 2 * r.qy + 1, 4'hF, rand_color(), r.entry), base, 1'b1);
      put(coarse(r.qx, r.qy, 16'h00FF << (4 * (d % 3)), 24'h100000, 24'd0, 24'd0, rand_color()), base + d, 1'b1);
      wait_drained(4);
      for (int p = 0; p < 3; p++) put(fine(2 * r.qx + (p & 1), 2 * r.qy + (p >> 1), 4'hF, rand_color(), r.entry));
      wait_drained(12);
      q++;
    end
    for (int v = 0; v < 4; v++) begin
      put(coarse(q % 8, q / 8, 16'hFFFF, 24'h500000, STEEP, STEEP, rand_color()));
      wait_held(1);
      r = held_q.pop_front();
      wait_drained(2);
      base = cycle + 2;
      put(fine(2 * r.qx, 2 * r.qy, fine_coverage(), rand_color(), r.entry), base, 1'b1);
      put(fine(2 * r.qx + 1, 2 * r.qy, fine_coverage(), rand_color(), r.entry), base + 1, 1'b1);
      put(fine(2 * r.qx + 1, 2 * r.qy, 4'hF, rand_color(), r.entry), base + 2, 1'b1);
      put(fine(2 * r.qx, 2 * r.qy + 1, 4'hF, rand_color(), r.entry), base + 3 + v, 1'b1);
      put(fine(2 * r.qx, 2 * r.qy + 1, 4'hF, rand_color(), r.entry), base + 4 + v, 1'b1);
      put(fine(2 * r.qx + 1, 2 * r.qy + 1, 4'hF, rand_color(), r.entry), base + 5 + v, 1'b1);
      wait_drained(12);
      q++;
    end
    for (int d = 1; d <= 9; d++) begin
      wait_drained(2);
      base = cycle + 2;
      put(coarse(q % 8, q / 8, 16'hFFFF, 24'h500000, STEEP, STEEP, rand_color()), base, 1'b1);
      if (d % 2 == 1)
        put(coarse(q % 8, q / 8, 16'h0F0F << (d % 3), 24'h200000, 24'd0, 24'd0, rand_color()), base + d, 1'b1);
      else
        put(coarse(q % 8, q / 8, 16'hF0F0, 24'h200000, STEEP, 24'd0, rand_color()), base + d, 1'b1);
      wait_drained(4);
      wait_held((d % 2 == 1) ? 1 : 2);
      while (held_q.size() != 0) answer(held_q.pop_back());
      wait_drained(12);
      q++;
    end
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("forwarding fine and coarse");
    reply_auto = 1'b1;
    entry_limit = 28;
  endtask

  function automatic logic [182:0] forwarding_coarse(int qx, int qy, int variant, int i);
    logic [15:0] coverage [4] = '{16'h000F, 16'h00F0, 16'h0F00, 16'hF000};
    case (variant)
      0: return coarse(qx, qy, 16'hFFFF, 24'h800000 - 24'(i * 24'h10), 24'd0, 24'd0, rand_color());
      1: return coarse(qx, qy, 16'hFFFF, 24'h800000 - 24'((i / 2) * 24'h10), 24'd0, 24'd0, rand_color());
      2: return coarse(qx, qy, rand_coverage(), 24'h800000 - 24'(i * 24'h10), 24'd0, 24'd0, rand_color());
      3: return coarse(qx, qy, coverage[i ^ 1], 24'h800000 - 24'(i * 24'h10), 24'd0, 24'd0, rand_color());
      4: return coarse(qx, qy, 16'hFFFF, 24'h800000 + 24'((i % 2) * 24'h10), 24'd0, 24'd0, rand_color());
      5: return coarse(qx, qy, rand_coverage(), 24'(urange(24'h7FFFF0, 24'h800010)), 24'd0, 24'd0, rand_color());
      default: return coarse(qx, qy, 16'hFFFF, 24'h800000 - 24'(i * 24'h10), rand_slope(64), rand_slope(64),
                             rand_color());
    endcase
  endfunction

  // requeue tracker: full, drops, later passes, two primitives, bad fine fragments
  task automatic test_tracker();
    rop_config_t c;
    request_t    r;
    request_t    requests[$];
    longint      base;

    // a fine fragment to an idle slice
    put(fine(3, 4, 4'hF, rand_color(), 5));
    settle("tracker idle fine");

    c = config_default();
    c.edge_threshold = 32'd0;
    write_config(c);
    reply_auto = 1'b0;
    entry_limit = ENTRIES + 8;
    for (int q = 0; q < ENTRIES; q++)
      put(coarse(q % 8, q / 8, 16'hFFFF, 24'h600000, STEEP, STEEP, rand_color()));
    wait_held(ENTRIES);
    wait_drained(8);

    // two flags with all 32 entries busy
    put(coarse(0, 4, 16'hFFFF, 24'h600000, STEEP, STEEP, rand_color()));
    put(coarse(1, 4, 16'hFFFF, 24'h600000, STEEP, STEEP, rand_color()));
    settle("tracker drops");
    if (dropped_seen != 2) fail($sformatf("tracker: %0d flags dropped, 2 expected", dropped_seen));

    // later passes take samples from the older entries
    for (int q = 0; q < 8; q++)
      put(coarse(q, 0, rand_coverage(), 24'h100000, 24'd0, 24'd0, rand_color()));
    wait_drained(8);

    // answers, with duplicates and pixels outside the entry's quad while it is busy
    requests = held_q;
    held_q.delete();
    foreach (requests[i]) begin
      r = requests[i];
      if (i % 5 == 0)
        put(fine(2 * ((r.qx + 1) % 8), 2 * r.qy, 4'hF, rand_color(), r.entry));
      answer(r, i % 3 == 0);
      if (i % 4 == 1) put(fine(2 * r.qx, 2 * r.qy, 4'hF, rand_color(), r.entry));
      if (i % 6 == 2) put(fine(2 * r.qx + 1, 2 * r.qy + 1, 4'hF, rand_color(), r.entry));
    end
    wait_drained(8);
    put(fine(5, 5, 4'hF, rand_color(), requests[3].entry));
    settle("tracker answers");
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("tracker full");

    // two primitives flagged on one quad
    req_ready_pct = 70;
    req_burst_pct = 10;
    for (int v = 0; v < 8; v++) begin
      int qx;
      int qy;
      qx = v % 8;
      qy = v / 8;
      put(coarse(qx, qy, 16'hFFFF, 24'h500000, STEEP, STEEP, rand_color()));
      case (v % 4)
        0, 1: put(coarse(qx, qy, 16'hFFFF, 24'h500000, STEEP, STEEP, rand_color()));
        2: put(coarse(qx, qy, 16'h0FF0, 24'h500000, STEEP, STEEP, rand_color()));
        default: put(coarse(qx, qy, 16'hFFFF, 24'h500000 - 24'((16 * qx + 8) * 24'h1000 / 8), 24'h002000, STEEP,
                            rand_color()));
      endcase
      if (v >= 4) put(coarse(qx, qy, 16'hF00F, 24'h500000, STEEP, STEEP, rand_color()));
      wait_drained(4);
      wait_held(v >= 4 ? 3 : 2);
      step(8);
      if (v % 2 == 0) begin
        while (held_q.size() != 0) answer(held_q.pop_back());
      end else begin
        while (held_q.size() != 0) answer(held_q.pop_front());
      end
      wait_drained(4);
    end

    // fine fragments for a free entry, during resolve and between tiles
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    while (res_count < 3) step();
    put(fine(9, 2, 4'hF, rand_color(), 11));
    put(fine(10, 2, 4'hF, rand_color(), 12));
    finish_tile("tracker two primitives");
    put(fine(14, 14, 4'hF, rand_color(), 7));
    settle("tracker free entry");
    req_ready_pct = 100;
    req_burst_pct = 0;
    later_pass_tile();
    reply_auto = 1'b1;
    entry_limit = 28;
  endtask

  // colors of one binade, so that a single wrong sample always moves the resolved mean
  function automatic logic [63:0] binade_color(logic [4:0] exponent);
    logic [63:0] c;
    for (int ch = 0; ch < 4; ch++) c[16*ch +: 16] = {1'b0, exponent, 10'($urandom)};
    return c;
  endfunction

  task automatic wait_requests(string where);
    int guard;
    guard = 0;
    while (stream_q.size() != 0 || pending_q.size() != 0 || request_shown || cycle < last_send + 24) begin
      step();
      guard++;
      if (guard > SETTLE_TIMEOUT) begin
        fail($sformatf("%s: %0d requests still expected", where, pending_q.size()));
        return;
      end
    end
  endtask

  // every owed pixel on all four samples, in random order
  task automatic answer_full(request_t r, logic [4:0] exponent);
    int order [4];
    int k;
    int t;
    for (int i = 0; i < 4; i++) order[i] = i;
    for (int i = 3; i > 0; i--) begin
      k = urange(0, i);
      t = order[i];
      order[i] = order[k];
      order[k] = t;
    end
    foreach (order[i])
      if (r.coverage[4*order[i] +: 4] != 4'd0)
        put(fine(2 * r.qx + (order[i] & 1), 2 * r.qy + (order[i] >> 1), 4'hF, binade_color(exponent), r.entry));
  endtask

  // A flagged, then B on the same quad gap cycles later; B's answers go first and A's last, so a sample that A's
  // entry failed to give up to B is overwritten
  task automatic later_pass_case(int q, logic [15:0] later_coverage, logic [23:0] later_z0, logic [23:0] later_slope,
                                 int gap);
    logic [15:0] first_source;
    request_t    first;
    bit          found;
    longint      base;
    wait_drained(2);
    base = cycle + 2;
    first_source = next_source;
    put(coarse(q % 8, q / 8, 16'hFFFF, 24'h500000, STEEP, STEEP, binade_color(5'h0F)), base, 1'b1);
    put(coarse(q % 8, q / 8, later_coverage, later_z0, later_slope, later_slope, binade_color(5'h0F)), base + gap,
        1'b1);
    wait_requests("later pass");
    found = 1'b0;
    foreach (held_q[i]) begin
      if (held_q[i].source == first_source) begin
        first = held_q[i];
        found = 1'b1;
      end else begin
        answer_full(held_q[i], 5'h11);
      end
    end
    held_q.delete();
    if (!found) fail($sformatf("later pass: no request for the flagged fragment of quad (%0d,%0d)", q % 8, q / 8));
    else answer_full(first, 5'h14);
    wait_drained(12);
  endtask

  // fine fragments for pixels of the entry's quad that it does not owe, sent before each owed pixel
  task automatic unowed_case(int q, logic [15:0] coverage, logic [3:0] nearer);
    request_t r;
    int       owed [$];
    int       spare [$];
    logic [15:0] nearer_coverage;
    for (int p = 0; p < 4; p++) nearer_coverage[4*p +: 4] = {4{nearer[p]}};
    if (nearer != 4'd0) put(coarse(q % 8, q / 8, nearer_coverage, 24'h100000, 24'd0, 24'd0, binade_color(5'h0F)));
    put(coarse(q % 8, q / 8, coverage, 24'h500000, STEEP, STEEP, binade_color(5'h0F)));
    wait_requests("pixels not owed");
    if (held_q.size() != 1) begin
      fail($sformatf("pixels not owed: %0d requests, 1 expected", held_q.size()));
      held_q.delete();
      return;
    end
    r = held_q.pop_front();
    for (int p = 0; p < 4; p++)
      if (r.coverage[4*p +: 4] != 4'd0) owed.push_back(p);
      else spare.push_back(p);
    if (spare.size() == 0)
      fail($sformatf("pixels not owed: entry %0d of quad (%0d,%0d) owes every pixel, coverage 0x%04h", r.entry, r.qx,
                     r.qy, r.coverage));
    foreach (owed[i]) begin
      if (spare.size() != 0)
        put(fine(2 * r.qx + (spare[i % spare.size()] & 1), 2 * r.qy + (spare[i % spare.size()] >> 1), 4'hF,
                 binade_color(5'h14), r.entry));
      put(fine(2 * r.qx + (owed[i] & 1), 2 * r.qy + (owed[i] >> 1), 4'hF, binade_color(5'h14), r.entry));
    end
    wait_drained(12);
  endtask

  task automatic later_pass_tile();
    rop_config_t c;
    int q;
    c = config_default();
    c.depth_ctrl = depth_ctrl(3, 1'b1, 1'b1);
    c.edge_threshold = 32'd0;
    write_config(c);
    reply_auto = 1'b0;
    q = 0;

    // each sample alone, at equal depth, right behind the flagged fragment
    for (int s = 0; s < 16; s++) begin
      later_pass_case(q, 16'(1 << s), 24'h500000, STEEP, 1);
      q++;
    end

    // sample 14 alone, a flagged pixel, a flagged quad at equal depth and a nearer flat quad, 1 to 9 cycles behind
    for (int gap = 1; gap <= 9; gap++) begin
      later_pass_case(q, 16'h4000, 24'h500000, STEEP, gap);
      later_pass_case(q + 1, 16'hF000, 24'h500000, STEEP, gap);
      later_pass_case(q + 2, 16'hFFFF, 24'h500000, STEEP, gap);
      later_pass_case(q + 3, 16'hFFFF, 24'h400000, 24'd0, gap);
      q += 4;
    end

    // pixels left out of the coverage, or failing the depth test
    unowed_case(q, 16'h0FFF, 4'b0000);
    unowed_case(q + 1, 16'hF0F0, 4'b0000);
    unowed_case(q + 2, 16'hFFFF, 4'b0100);
    unowed_case(q + 3, 16'h000F, 4'b0000);
    unowed_case(q + 4, 16'h0120, 4'b0000);
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("tracker later passes and pixels not owed");
    entry_sweep();
  endtask

  // Every entry in turn: A on quad k owes pixels 1 to 3 and takes entry k while the entries below it stay busy.
  // B passes on part of the quad right behind it, a fine fragment for pixel 0 is discarded, and A's pixels 3 and 2
  // are answered at once. Pixel 1 waits until all 32 entries are busy. Each entry has logic of its own, so a case
  // run on entry 0 alone says nothing about the other 31.
  task automatic entry_sweep();
    request_t    r;
    request_t    busy [$];
    logic [15:0] taken;
    for (int k = 0; k < ENTRIES; k++) begin
      taken = 16'($urandom) | 16'h4000;
      put(coarse(k % 8, k / 8, 16'hFFF0, 24'h500000, STEEP, STEEP, binade_color(5'h0F)));
      put(coarse(k % 8, k / 8, taken, 24'h400000, 24'd0, 24'd0, binade_color(5'h0F)));
      wait_requests("entry sweep");
      if (held_q.size() != 1) begin
        fail($sformatf("entry sweep: %0d requests for quad %0d, 1 expected", held_q.size(), k));
        held_q.delete();
        continue;
      end
      r = held_q.pop_front();
      if (r.entry != k) fail($sformatf("entry sweep: quad %0d took entry %0d, lowest free is %0d", k, r.entry, k));
      put(fine(2 * r.qx, 2 * r.qy, 4'hF, binade_color(5'h14), r.entry));
      put(fine(2 * r.qx + 1, 2 * r.qy + 1, 4'hF, binade_color(5'h14), r.entry));
      put(fine(2 * r.qx, 2 * r.qy + 1, 4'hF, binade_color(5'h14), r.entry));
      busy.push_back(r);
    end
    wait_drained(12);
    foreach (busy[i]) begin
      put(fine(2 * busy[i].qx, 2 * busy[i].qy, 4'hF, binade_color(5'h14), busy[i].entry));
      put(fine(2 * busy[i].qx + 1, 2 * busy[i].qy, 4'hF, binade_color(5'h14), busy[i].entry));
    end
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("tracker entry sweep");

    // pairs flagged at equal depth on one quad take entries 2j and 2j+1; B owes pixels 1 to 3 and A all four, and
    // only A's pixel 0 may still be written
    busy.delete();
    for (int j = 0; j < ENTRIES / 2; j++) begin
      logic [15:0] first_source;
      request_t    pair [2];
      first_source = next_source;
      put(coarse(j % 8, j / 8, 16'hFFFF, 24'h500000, STEEP, STEEP, binade_color(5'h0F)));
      put(coarse(j % 8, j / 8, 16'hFFF0, 24'h500000, STEEP, STEEP, binade_color(5'h0F)));
      wait_requests("entry pairs");
      if (held_q.size() != 2) begin
        fail($sformatf("entry pairs: %0d requests for quad %0d, 2 expected", held_q.size(), j));
        held_q.delete();
        continue;
      end
      pair[0] = (held_q[0].source == first_source) ? held_q[0] : held_q[1];
      pair[1] = (held_q[0].source == first_source) ? held_q[1] : held_q[0];
      held_q.delete();
      if (pair[0].entry != 2 * j || pair[1].entry != 2 * j + 1)
        fail($sformatf("entry pairs: quad %0d took entries %0d and %0d, expected %0d and %0d", j, pair[0].entry,
                       pair[1].entry, 2 * j, 2 * j + 1));
      for (int i = 1; i >= 0; i--) begin
        put(fine(2 * pair[i].qx + 1, 2 * pair[i].qy + 1, 4'hF, binade_color(i ? 5'h11 : 5'h14), pair[i].entry));
        put(fine(2 * pair[i].qx, 2 * pair[i].qy + 1, 4'hF, binade_color(i ? 5'h11 : 5'h14), pair[i].entry));
      end
      put(fine(2 * pair[0].qx, 2 * pair[0].qy, 4'hF, binade_color(5'h14), pair[0].entry));
      busy.push_back(pair[1]);
      busy.push_back(pair[0]);
    end
    wait_drained(12);
    foreach (busy[i]) put(fine(2 * busy[i].qx + 1, 2 * busy[i].qy, 4'hF, binade_color(5'h14), busy[i].entry));
    put(coarse(7, 7, 16'hFFFF, 24'h000100, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("tracker entry pairs");
  endtask

  function automatic logic [15:0] sample_coverage(int s, int pixels);
    logic [15:0] c;
    c = '0;
    for (int p = 0; p < 4; p++) c[4*p + s] = pixels[p];
    return c;
  endfunction

  // resolve: FP16 means, special values, unwritten samples, back-pressure
  task automatic test_resolve();
    rop_config_t c;
    logic [15:0] directed [40][4] = '{
      '{16'h3C00, 16'h3C00, 16'h3C00, 16'h3C00}, '{16'h3C00, 16'h3C00, 16'h3C00, 16'h3C01},
      '{16'h3C00, 16'h3C00, 16'h3C01, 16'h3C01}, '{16'h3C01, 16'h3C01, 16'h3C02, 16'h3C02},
      '{16'h3C01, 16'h3C01, 16'h3C01, 16'h3C02}, '{16'h3C00, 16'h3C01, 16'h3C01, 16'h3C01},
      '{16'h0001, 16'h0000, 16'h0000, 16'h0000}, '{16'h0002, 16'h0000, 16'h0000, 16'h0000},
      '{16'h0006, 16'h0000, 16'h0000, 16'h0000}, '{16'h0003, 16'h0003, 16'h0000, 16'h0000},
      '{16'h0001, 16'h0001, 16'h0001, 16'h0001}, '{16'h8001, 16'h0000, 16'h0000, 16'h0000},
      '{16'h8000, 16'h8000, 16'h8000, 16'h8000}, '{16'h8000, 16'h0000, 16'h8000, 16'h8000},
      '{16'h03FF, 16'h03FF, 16'h0400, 16'h0400}, '{16'h0400, 16'h0400, 16'h0400, 16'h03FF},
      '{16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7BFF}, '{16'h7BFF, 16'h7BFE, 16'h7BFF, 16'h7BFE},
      '{16'h7BFF, 16'hFBFF, 16'h0001, 16'h0000}, '{16'h7C00, 16'h3C00, 16'h0000, 16'h0000},
      '{16'hFC00, 16'h0000, 16'h0000, 16'h0000}, '{16'h7C00, 16'hFC00, 16'h0000, 16'h0000},
      '{16'h7C01, 16'h3C00, 16'h3C00, 16'h3C00}, '{16'hFE00, 16'h0000, 16'h0000, 16'h0000},
      '{16'h7C00, 16'h7C00, 16'h7C00, 16'h7C00}, '{16'h3C00, 16'hBC00, 16'h3C00, 16'hBC00},
      '{16'h7FFF, 16'h7C00, 16'h7C00, 16'h7C00}, '{16'h3555, 16'h3555, 16'h3555, 16'h3556},
      '{16'h0400, 16'h8001, 16'h0000, 16'h0000}, '{16'h7800, 16'h7800, 16'h7800, 16'h7801},
      '{16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7800}, '{16'h83FF, 16'h83FF, 16'h83FF, 16'h0001},
      '{16'h0005, 16'h0002, 16'h0000, 16'h0000}, '{16'h4000, 16'h4001, 16'h4002, 16'h4003},
      '{16'hC000, 16'hC001, 16'hC001, 16'hC001}, '{16'h1400, 16'h1401, 16'h9400, 16'h0001},
      '{16'h0200, 16'h0200, 16'h0200, 16'h0201}, '{16'h0201, 16'h0201, 16'h0201, 16'h0201},
      '{16'h3BFF, 16'h3C00, 16'h3C00, 16'h3C00}, '{16'h3BFF, 16'h3BFF, 16'h3C00, 16'h3C00}
    };
    logic [63:0] colors [4];
    logic [15:0] h;

    for (int pass = 0; pass < 2; pass++) begin
      c = config_default();
      c.depth_ctrl = depth_ctrl(0, 1'b0, 1'b0);
      c.edge_threshold = 32'h00FFFFFF;
      if (pass == 0) begin
        c.clear_color_rg = 32'h8000_3C00;
        c.clear_color_ba = 32'h7C00_0001;
      end else begin
        c.clear_color_rg = {16'h7E01, rand_half()};
        c.clear_color_ba = {16'h03FF, rand_half()};
        res_ready_pct = 30;
      end
      write_config(c);
      for (int q = 0; q < 64; q++) begin
        for (int k = 0; k < 4; k++) begin
          for (int ch = 0; ch < 4; ch++) begin
            int index;
            index = (q * 4 + ch) % 64;
            if (pass == 0 && index < 40) h = directed[index][k];
            else if (chance(15)) h = 16'($urandom);
            else if (chance(50)) h = {1'b0, 5'h0F, 10'($urandom)};
            else h = rand_half();
            colors[k][16*ch +: 16] = h;
          end
        end
        for (int k = 0; k < 4; k++) begin
          // some samples stay unwritten and resolve to the clear color
          if (q % 7 == 3 && k == q % 4) continue;
          if (pass == 1 && chance(30))
            put(coarse(q % 8, q / 8, sample_coverage(k, urange(1, 15)), 24'd0, 24'd0, 24'd0, rand_color()));
          put(coarse(q % 8, q / 8, sample_coverage(k, (pass == 1 && chance(20)) ? 5 : 15), 24'd0, 24'd0, 24'd0,
                     colors[k]));
        end
      end
      put(coarse(0, 0, 16'h0000, 24'd0, 24'd0, 24'd0, rand_color(), 1'b1));
      finish_tile($sformatf("resolve tile %0d", pass));
    end
    res_ready_pct = 100;
  endtask

  // resets in mid-traffic, each followed by a beat in the first cycle after it
  task automatic test_reset();
    rop_config_t c;
    int guard;

    // during traffic with requests and replies in flight, non-default configuration
    c = config_default();
    c.depth_ctrl = depth_ctrl(4, 1'b1, 1'b1);
    c.stencil_ctrl = stencil_ctrl(2, 1'b1, 1, 2, 3, 9);
    c.clear_depth = {8'd9, 24'h400000};
    c.edge_threshold = 32'd0;
    c.clear_color_rg = 32'h3C00_4000;
    write_config(c);
    req_ready_pct = 70;
    reply_min = 5;
    reply_max = 30;
    for (int i = 0; i < 40; i++)
      put(coarse(i % 4, i / 16, 16'hFFFF, 24'h500000 + 24'(i * 24'h100), STEEP, rand_slope(24'h1000), rand_color()));
    guard = 0;
    while (coarse_sent < 20 + 3) begin
      step();
      guard++;
      if (guard > SETTLE_TIMEOUT) begin
        fail("reset: traffic did not start");
        break;
      end
    end
    do_reset(4);
    put(coarse(6, 6, 16'hFFFF, 24'h300000, 24'd0, 24'd0, rand_color()));
    random_tile(10, 16, 1'b0);
    finish_tile("reset in traffic");

    // during resolve with back-pressure
    res_ready_pct = 40;
    random_tile(12, 64, 1'b0);
    guard = 0;
    while (res_count < 9) begin
      step();
      guard++;
      if (guard > 4 * SETTLE_TIMEOUT) begin
        fail("reset: resolve did not start");
        break;
      end
    end
    do_reset(5);
    res_ready_pct = 100;
    put(coarse(2, 2, 16'hF0F0, 24'h700000, STEEP, STEEP, rand_color()));
    random_tile(6, 64, 1'b0);
    finish_tile("reset in resolve");

    // during a flush that waits for refinements
    c = config_default();
    c.edge_threshold = 32'd0;
    write_config(c);
    reply_auto = 1'b0;
    for (int i = 0; i < 6; i++)
      put(coarse(i, 3, 16'hFFFF, 24'h500000, STEEP, STEEP, rand_color(), i == 5));
    wait_held(6);
    answer(held_q[0]);
    answer(held_q[1]);
    wait_drained(2);
    do_reset(6);
    reply_auto = 1'b1;
    put(fine(2, 6, 4'hF, rand_color(), 0));
    random_tile(8, 64, 1'b0);
    finish_tile("reset in flush");

    // with the input FIFO full
    for (int i = 0; i < 16; i++)
      put(coarse(i % 8, 0, 16'hFFFF, 24'h200000, STEEP, 24'd0, rand_color()));
    guard = 0;
    while (credits != 0) begin
      step();
      guard++;
      if (guard > SETTLE_TIMEOUT) begin
        fail("reset: input FIFO never filled");
        break;
      end
    end
    do_reset(9);
    put(coarse(3, 3, 16'hFFFF, 24'h200000, STEEP, 24'd0, rand_color()));
    put(coarse(3, 3, 16'hFFFF, 24'h100000, 24'd0, 24'd0, rand_color()));
    put(coarse(4, 3, 16'h0FF0, 24'h100000, 24'd0, 24'd0, rand_color(), 1'b1));
    finish_tile("reset with a full FIFO");
    req_ready_pct = 100;

    // one- and two-cycle resets of an idle slice that holds an open tile and its own configuration
    for (int length = 1; length <= 2; length++) begin
      c = config_default();
      c.depth_ctrl = depth_ctrl(7, 1'b1, 1'b1);
      c.clear_depth = {8'd3, 24'h000010};
      c.clear_color_rg = 32'h3C00_4400;
      c.clear_color_ba = 32'hC000_3800;
      c.edge_threshold = 32'h00FFFFFF;
      write_config(c);
      for (int q = 0; q < 4; q++) put(coarse(q, 0, 16'hFFFF, 24'h800000, 24'd0, 24'd0, rand_color()));
      settle("idle before a short reset");
      step(40);
      do_reset(length);
      put(coarse(4, 0, 16'hFFFF, 24'h800000, 24'd0, 24'd0, rand_color()));
      put(coarse(5, 0, 16'h0FF0, 24'hFFFFFF, 24'd0, 24'd0, rand_color(), 1'b1));
      finish_tile($sformatf("%0d-cycle reset of an idle slice", length));
    end

    // short resets of a slice with no tile open, whose clock may be gated, the last one in the cycle after a
    // configuration write; the configuration must be back at its reset values afterwards
    for (int k = 0; k < 5; k++) begin
      c = config_default();
      c.depth_ctrl = depth_ctrl(4, 1'b1, 1'b1);
      c.clear_depth = {8'd5, 24'h900000};
      c.clear_color_rg = 32'h4400_3C00;
      c.clear_color_ba = 32'h3800_4200;
      c.edge_threshold = 32'h00FFFFFF;
      write_config(c);
      if (k < 4) begin
        put(coarse(0, 0, 16'hFFFF, 24'hA00000, 24'd0, 24'd0, rand_color(), 1'b1));
        finish_tile("tile before a reset of a free slice");
        step((k % 2 == 0) ? 40 : 3);
      end else begin
        guard = 0;
        while (stream_q.size() != 0) begin
          step();
          guard++;
          if (guard > SETTLE_TIMEOUT) begin
            fail("reset: configuration write never went out");
            break;
          end
        end
      end
      do_reset((k < 2 || k == 4) ? 1 : 2);
      put(coarse(1, 1, 16'hFFFF, 24'h800000, 24'd0, 24'd0, rand_color()));
      put(coarse(2, 2, 16'h0FF0, 24'h800000, STEEP, 24'd0, rand_color(), 1'b1));
      finish_tile($sformatf("reset %0d of a free slice", k));
    end
  endtask

  // configuration changes between tiles, written in the cycle after the last resolved beat
  task automatic test_config();
    rop_config_t c;
    int target;
    int guard;
    target = tiles_retired + 7;
    for (int k = 0; k < 7; k++) begin
      c = config_default();
      case (k)
        0: begin
          c.clear_depth = {8'd0, 24'h000100};
          c.clear_color_rg = 32'h4000_3C00;
          c.clear_color_ba = 32'h3800_BC00;
        end
        1: c.edge_threshold = 32'd0;
        2: c.edge_threshold = 32'h00FFFFFF;
        3: begin
          c.depth_ctrl = depth_ctrl(4, 1'b1, 1'b1);
          c.clear_depth = {8'd5, 24'h000000};
          c.stencil_ctrl = stencil_ctrl(2, 1'b1, 1, 4, 3, 5);
        end
        4: begin
          c.depth_ctrl = depth_ctrl(1, 1'b0, 1'b1);
          c.stencil_mask = stencil_mask(8'h0F, 8'hF0);
          c.stencil_ctrl = stencil_ctrl(3, 1'b1, 5, 6, 7, 8'h3C);
        end
        5: c = random_config();
        default: ;
      endcase
      write_config(c);
      for (int i = 0; i < 12; i++)
        put(coarse(i % 4, 0, rand_coverage(), 24'h000080 + 24'(urange(0, 24'h300)) * 24'h100,
                   i % 3 == 0 ? 24'd0 : STEEP, rand_slope(24'h800), rand_color(), i == 11));
    end
    guard = 0;
    while (tiles_retired < target) begin
      step();
      guard++;
      if (guard > 8 * SETTLE_TIMEOUT) begin
        fail($sformatf("config: %0d of 7 tiles retired", 7 - (target - tiles_retired)));
        break;
      end
    end
    settle("config");
  endtask

  // random traffic with back-pressure, late answers and bad fine fragments; each tile is queued while the one
  // before it still resolves, so its first beat follows the last resolved beat at once
  task automatic test_random();
    rop_config_t c;
    int target;
    int guard;
    req_ready_pct = 70;
    res_ready_pct = 60;
    req_burst_pct = 3;
    res_burst_pct = 3;
    reply_min = 1;
    reply_max = 40;
    reply_first_pct = 50;
    reply_partial_pct = 30;
    reply_duplicate_pct = 8;
    target = tiles_retired + 5;
    for (int t = 0; t < 5; t++) begin
      if (t != 2) begin
        c = random_config();
        if (t % 2 == 0) c.edge_threshold = 32'd0;
        write_config(c);
      end
      random_tile(urange(30, 60), (t % 2 == 0) ? 8 : 64, 1'b1);
      while (tiles_retired < target - 4 + t && stream_q.size() > 20) step();
    end
    guard = 0;
    while (tiles_retired < target) begin
      step();
      guard++;
      if (guard > 8 * SETTLE_TIMEOUT) begin
        fail($sformatf("random: %0d of 5 tiles retired", 5 - (target - tiles_retired)));
        break;
      end
    end
    settle("random");
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    tile_model = new();
    cfg_model = config_default();
    cycle_limit = 20000;
    req_ready_pct = 100;
    res_ready_pct = 100;
    req_burst_pct = 0;
    res_burst_pct = 0;
    req_burst = 0;
    res_burst = 0;
    reply_min = 2;
    reply_max = 12;
    reply_first_pct = 50;
    reply_partial_pct = 20;
    reply_duplicate_pct = 0;
    reply_auto = 1'b1;
    junk_idle = 1'b1;
    junk_in_reset = 1'b1;
    entry_limit = 28;
    cycle = 0;
    errors = 0;
    started = 1'b0;
    rst_q1 = 1'b0;
    rst_q2 = 1'b0;
    rst_q3 = 1'b0;
    credits = CREDITS;
    next_source = 16'h0100;
    idle_latency = -1;
    idle_latency_min = 1000;
    idle_latency_max = -1;
    latency_max = 0;
    latency_excess_max = -1000;
    measuring = 1'b0;
    last_send = -100;
    tiles_retired = 0;
    reset_edges = 0;
    credit_total = 0;
    dropped_total = 0;
    discarded_total = 0;
    requests_seen = 0;
    resolved_beats = 0;
    beats_sent = 0;
    coarse_sent = 0;
    fine_sent = 0;
    stall_count = 0;
    quiet_cycles = 0;
    reset_acted = 1'b0;
    idle_reported = 1'b0;
    closed_before = 1'b0;
    bank_edges_before = 0;
    bank_reads_before = 0;
    idle_cycles_checked = 0;

    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_beat = '0;
    req_ready = 1'b1;
    res_ready = 1'b1;
    cfg_valid = 1'b0;
    cfg_addr = '0;
    cfg_data = '0;

    do_reset(8);
    probe_tile();
    case (test_name)
      "smoke":      test_smoke();
      "throughput": test_throughput();
      "workload":   test_workload();
      "functions":  test_functions();
      "forwarding": test_forwarding();
      "tracker":    test_tracker();
      "resolve":    test_resolve();
      "reset":      test_reset();
      "config":     test_config();
      "random":     test_random();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    settle("end of run");

    // idle tail, in which the root clock gate must close
    step(IDLE_CYCLES + 16);
    if (fakeram_256x64_activity::instances != COLOR_BANKS)
      fail($sformatf("%0d color bank models found, %0d expected", fakeram_256x64_activity::instances, COLOR_BANKS));
    if (color_bank_edges() == 0) fail("no clock edge seen at the color banks");
    if (idle_cycles_checked < 16) fail($sformatf("slice idle for %0d checked cycles only", idle_cycles_checked));

    $display("FIGURE slice_request_latency_idle %0d", idle_latency);
    $display("FIGURE slice_request_latency_max %0d", latency_max);
    $display("FIGURE slice_request_latency_excess_max %0d", latency_excess_max);
    $display("FIGURE cycles %0d", cycle);
    $display("[%s] %0d beats (%0d coarse, %0d fine), %0d requests, %0d resolved beats, %0d tiles, %0d credits, %0d dropped, %0d discarded",
             test_name, beats_sent, coarse_sent, fine_sent, requests_seen, resolved_beats, tiles_retired,
             credit_total, dropped_total, discarded_total);
    if (idle_latency_min != idle_latency_max)
      $display("[%s] idle request latency ranged from %0d to %0d", test_name, idle_latency_min, idle_latency_max);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d errors", test_name, errors);
    $finish;
  end

endmodule
