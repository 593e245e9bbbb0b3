// Self-checking testbench of rop_cluster
`timescale 1ns/1ps

module rop_cluster_tb;
  import rop_model_pkg::*;
  import rop_cluster_tb_pkg::*;

  localparam int CNT_DROPPED = 0;
  localparam int CNT_STALE   = 1;
  localparam int CNT_PORT    = 2;
  localparam int CNT_TILE    = 3;
  localparam int CNT_DISCARD = 4;

  localparam int WORKLOAD_TILES = 36;
  localparam int WORKLOAD_AHEAD = 6;

  localparam int REWRITE_CYCLES = 13;

  localparam int AXI_WRITE       = 0;
  localparam int AXI_READ        = 1;
  localparam int AXI_WRITE_READ  = 2;
  localparam int AXI_GHOST_READ  = 3;
  localparam int AXI_GHOST_WRITE = 4;

  // run selection
  string test_name;
  int    seed;
  real   period_ns;

  // Clocks. The bench steps on clk, which is the clock that the core runs from: the clk pin in every run
  // but scan_clock, where test_mode is high and the core runs from scan_clk at its 10 ns period while the
  // clk pin keeps toggling at the core rate.
  logic clk;
  logic clk_pin;
  logic scan_clk_pin;
  bit   scan_clock_run;

  initial begin
    string name;
    scan_clock_run = $value$plusargs("test=%s", name) && name == "scan_clock";
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_pin = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_pin = ~clk_pin;
      if (!scan_clock_run) clk = clk_pin;
    end
  end

  initial begin
    scan_clk_pin = 1'b0;
    forever begin
      #5.0;
      scan_clk_pin = ~scan_clk_pin;
      if (scan_clock_run) clk = scan_clk_pin;
    end
  end

  // ports of rop_cluster
  logic         rst_n;
  logic         ctl_rst_n;
  logic         frag0_valid;
  logic         frag0_ready;
  logic [255:0] frag0_data;
  logic         frag1_valid;
  logic         frag1_ready;
  logic [255:0] frag1_data;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         res_valid;
  logic         res_ready;
  logic [511:0] res_data;
  logic [18:0]  res_addr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         ctl_phase;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic [15:0]  slice_scan_in;
  logic [15:0]  slice_scan_out;

  logic         frag_valid_d [2];
  logic [255:0] frag_data_d [2];

  assign frag0_valid = frag_valid_d[0];
  assign frag0_data  = frag_data_d[0];
  assign frag1_valid = frag_valid_d[1];
  assign frag1_data  = frag_data_d[1];

  rop_cluster dut (
    .clk            (clk_pin),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .frag0_valid    (frag0_valid),
    .frag0_ready    (frag0_ready),
    .frag0_data     (frag0_data),
    .frag1_valid    (frag1_valid),
    .frag1_ready    (frag1_ready),
    .frag1_data     (frag1_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_addr       (res_addr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .ctl_phase      (ctl_phase),
    .scan_clk       (scan_clk_pin),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_scan_in  (slice_scan_in),
    .slice_scan_out (slice_scan_out)
  );

  // bench state
  int          cycle;
  int          max_cycles;
  int          errors;
  bit          finishing;
  logic [1:0]  epoch;
  bit          both_reset;
  rop_config_t cfg_now;
  logic [31:0] reg_expect [int];
  int          exp_count [5];

  // tiles
  bench_tile   tiles [int];
  int          next_tile_id;
  int          backlog [$];
  int          active [$];
  bench_tile   slice_tile [SLICES];
  int          spread [SLICES];
  int          source_unretired;
  logic [15:0] next_source_id;

  // fragment ports
  send_item_t  port_queue [2][$];
  send_item_t  post_reset_items [2][$];
  send_item_t  current [2];
  bit          presenting [2];
  int          rr [2];
  bit          generator_on;
  int          fine_percent;
  bit          source_tile_turns;
  int          coarse_takes;
  int          fine_takes;
  int          first_take [2];

  // shader
  fine_item_t  fine_pool [$];
  fine_item_t  held_fines [$];
  bit          shader_hold;
  int          shader_delay_min;
  int          shader_delay_max;
  int          shader_port;
  bit          shader_tile_port;
  int          shader_extra;
  int          special_percent;
  int          request_latency [int];

  // request and resolved-pixel ports
  int          req_ready_percent;
  int          res_ready_percent;
  bit          res_hold;
  bit          req_pending;
  int          req_since;
  logic [127:0] req_last;
  bit          res_pending;
  logic [530:0] res_last;
  bit          expect_new_epoch;
  int          new_epoch_seen;
  int          requests_seen;
  int          credits_seen;
  int          retired_seen;
  int          res_beats_seen;
  int          latency_max;

  // resets
  int          core_reset_hold;
  int          ctl_reset_hold;
  bit          rst_n_drive;
  bit          ctl_rst_n_drive;
  int          core_release_cycle;
  int          ctl_release_cycle;
  int          core_fall_cycle;
  int          ctl_fall_cycle;
  bit          ctl_edge3;
  int          ctl_reset_align;
  bit          ctl_edge_now;
  bit          fall_was_ctl_edge;
  bit          ready_seen [2];
  logic        phase_prev;
  bit          ctl_rst_prev;
  int          takes_in_ctl_reset;

  // AXI master
  typedef struct {
    int          kind;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          id;
  } axi_cmd_t;

  axi_cmd_t    axi_queue [$];
  axi_cmd_t    axi_cur;
  bit          axi_busy;
  bit          aw_done;
  bit          w_done;
  bit          b_done;
  bit          ar_done;
  bit          r_done;
  int          axi_next_id;
  int          axi_ready_percent;
  logic [31:0] axi_result_data [int];
  int          axi_accept_cycle [int];
  int          axi_b_cycle [int];
  bit          axi_done [int];
  bit          ghost_clear;
  int          ghost_until;
  bit          skip_stability;
  logic [41:0] axi_out_prev;
  logic [1:0]  b_prev;
  logic [33:0] r_prev;
  bit          b_wait;
  bit          r_wait;

  // throughput window
  bit          window_active;
  int          window_takes;
  int          window_cycles;
  int          window_source_idle;
  int          window_end_tiles;

  // reporting
  task automatic fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    if (errors == 41) $display("BENCH FAIL: further failures not printed");
  endtask

  task automatic note(string message);
    $display("note: cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_bench();
    if (finishing) return;
    finishing = 1;
    $display("summary: test %s, %0d cycles, %0d coarse and %0d fine fragments taken, %0d requests, %0d credit messages, %0d tiles retired, %0d resolved beats",
             test_name, cycle, coarse_takes, fine_takes, requests_seen, credits_seen, retired_seen, res_beats_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failures", errors);
    $finish;
  endtask

  // tile lookup
  function automatic bench_tile find_tile(logic [6:0] x, logic [6:0] y);
    foreach (active[k]) begin
      bench_tile t = tiles[active[k]];
      if (t.x == x && t.y == y && t.unretired()) return t;
    end
    return null;
  endfunction

  function automatic bit coords_unretired(logic [6:0] x, logic [6:0] y);
    return find_tile(x, y) != null;
  endfunction

  function automatic int new_tile(logic [6:0] x, logic [6:0] y, int port);
    bench_tile t;
    t = new(next_tile_id, x, y, port, epoch);
    tiles[next_tile_id] = t;
    next_tile_id++;
    return t.id;
  endfunction

  function automatic void remove_active(int id);
    foreach (active[k]) begin
      if (active[k] == id) begin
        active.delete(k);
        return;
      end
    end
  endfunction

  function automatic logic [15:0] take_source_id();
    next_source_id++;
    return next_source_id;
  endfunction

  // one beat taken at a fragment port
  task automatic take(int p);
    send_item_t        item;
    rop_frag_t         f;
    bench_tile         t;
    rop_coarse_result_t coarse_result;
    rop_fine_result_t  fine_result;
    bit                credit;
    item = current[p];
    presenting[p] = 0;
    f = item.f;
    if (first_take[p] < 0) first_take[p] = cycle;
    if (!f.fine) begin
      coarse_takes++;
      if (window_active) window_takes++;
      if (!ctl_rst_n) takes_in_ctl_reset++;
      if (item.breach == BREACH_EPOCH) begin
        exp_count[CNT_TILE]++;
        return;
      end
      t = tiles[item.tile];
      if (item.breach == BREACH_AFTER_END) begin
        exp_count[CNT_TILE]++;
        return;
      end
      if (!t.taken_any) begin
        t.taken_any = 1;
        t.take_port = p;
        if (item.breach == BREACH_SEVENTH) exp_count[CNT_TILE]++;
      end else if (p != t.take_port) begin
        exp_count[CNT_PORT]++;
        t.port_breach = 1;
      end
      coarse_result = t.model.coarse(cfg_now, f);
      t.coarse_taken++;
      if (coarse_result.dropped) exp_count[CNT_DROPPED]++;
      if (coarse_result.credit) t.due++;
      if (coarse_result.flagged && !coarse_result.dropped) begin
        t.flag_take[int'(f.source_id)] = cycle;
        t.flag_port[int'(f.source_id)] = p;
      end
      if (f.end_of_tile) begin
        t.end_taken = 1;
        t.end_take_cycle = cycle;
        if (window_active) window_end_tiles++;
      end
    end else begin
      fine_takes++;
      if (f.epoch != epoch) begin
        exp_count[CNT_STALE]++;
        return;
      end
      t = slice_tile[f.slice];
      if (t == null) begin
        exp_count[CNT_DISCARD]++;
        if (item.breach != BREACH_FINE) fail($sformatf("fine fragment for slice %0d, which holds no tile", f.slice));
        return;
      end
      if (t.model.entry_live(f.entry)) t.fine_ports[f.entry][p] = 1'b1;
      fine_result = t.model.fine(f, credit);
      if (fine_result != FINE_WRITTEN) begin
        exp_count[CNT_DISCARD]++;
        if (item.breach != BREACH_FINE)
          fail($sformatf("the source sent a fine fragment that the model discards (%s), entry %0d pixel (%0d,%0d)",
                         fine_result.name(), f.entry, f.px, f.py));
      end
      if (credit) begin
        t.due++;
        t.freed_cycle[f.entry] = cycle;
        t.freed_port[f.entry] = (t.fine_ports[f.entry] == 2'(1 << p)) ? p : -1;
      end
    end
  endtask

  // a slice named in a message
  task automatic bind_slice(bench_tile t, int slice);
    if (slice >= SLICES) begin
      fail($sformatf("message names slice %0d", slice));
      return;
    end
    if (t.slice < 0) begin
      if (slice_tile[slice] != null && slice_tile[slice] != t)
        fail($sformatf("tile (%0d,%0d) placed in slice %0d, which still holds tile (%0d,%0d)",
                       t.x, t.y, slice, slice_tile[slice].x, slice_tile[slice].y));
      t.slice = slice;
      slice_tile[slice] = t;
    end else if (t.slice != slice) begin
      fail($sformatf("tile (%0d,%0d) named slice %0d, earlier %0d", t.x, t.y, slice, t.slice));
    end
  endtask

  // shader model: one fine fragment per owed pixel
  task automatic shader_answer(rop_slot_t request);
    logic [3:0]  owed;
    logic [3:0]  coverage;
    fine_item_t  item;
    bench_tile   t;
    t = find_tile(request.tile_x, request.tile_y);
    owed = owed_pixels(request.coverage);
    for (int p = 0; p < 4; p++) begin
      if (owed[p]) begin
        coverage = request.coverage[4*p +: 4];
        if (int'($urandom_range(99, 0)) < shader_extra) coverage |= 4'($urandom);
        item.f = make_fine(request, p, coverage, random_color(special_percent));
        item.ready_cycle = cycle + int'($urandom_range(shader_delay_max, shader_delay_min));
        if (shader_tile_port && t != null) item.port = t.port;
        else item.port = (shader_port < 0) ? int'($urandom_range(1, 0)) : shader_port;
        item.source_id = request.source_id;
        if (shader_hold) held_fines.push_back(item);
        else fine_pool.push_back(item);
      end
    end
  endtask

  // the tracker takes the lowest free entry: a lower entry that was free since the tile opened, or whose fine
  // fragments all came in ahead of the flagged beat on its port, must not be passed over
  task automatic check_lowest_entry(bench_tile t, rop_slot_t s);
    int source;
    source = int'(s.source_id);
    if (!t.port_breach && t.flag_take.exists(source)) begin
      for (int j = 0; j < int'(s.entry); j++) begin
        if (t.model.entry_live(j)) continue;
        if (!t.ever_used[j] || (t.freed_port[j] == t.flag_port[source] && t.freed_cycle[j] < t.flag_take[source])) begin
          fail($sformatf("tile (%0d,%0d) request takes entry %0d while entry %0d was free", t.x, t.y, s.entry, j));
          break;
        end
      end
    end
    t.ever_used[s.entry] = 1;
    t.fine_ports[s.entry] = '0;
  endtask

  task automatic process_slot(logic [63:0] raw);
    rop_slot_t s;
    bench_tile t;
    string     why;
    s = slot_decode(raw);
    if (s.kind == SLOT_CREDIT && (s.count < 6'd1 || s.count > 6'(TILE_CREDITS)))
      fail($sformatf("credit message 0x%016h carries %0d credits, outside 1 to %0d", raw, s.count, TILE_CREDITS));
    else if (!slot_reserved_clear(raw)) fail($sformatf("request slot 0x%016h has reserved bits set or a field out of range", raw));
    if (expect_new_epoch) begin
      expect_new_epoch = 0;
      if (!(s.kind == SLOT_CONTROL && s.control == CONTROL_NEW_EPOCH)) begin
        fail($sformatf("first message after reset is 0x%016h, not a new epoch message", raw));
      end else begin
        new_epoch_seen++;
        if (s.epoch != epoch) fail($sformatf("new epoch message carries epoch %0d, expected %0d", s.epoch, epoch));
        return;
      end
    end
    if (s.kind == SLOT_CONTROL && s.control == CONTROL_NEW_EPOCH) begin
      fail("new epoch message without a reset");
      return;
    end
    if (s.epoch != epoch) fail($sformatf("message 0x%016h carries epoch %0d, expected %0d", raw, s.epoch, epoch));
    t = find_tile(s.tile_x, s.tile_y);
    if (t == null) begin
      fail($sformatf("message 0x%016h names tile (%0d,%0d), which is not open", raw, s.tile_x, s.tile_y));
      return;
    end
    bind_slice(t, int'(s.slice));
    case (s.kind)
      SLOT_REQUEST: begin
        requests_seen++;
        t.requests++;
        if (!t.model.bind_request(s, why)) begin
          fail($sformatf("request of tile (%0d,%0d) slice %0d entry %0d: %s", t.x, t.y, s.slice, s.entry, why));
        end else begin
          check_lowest_entry(t, s);
          if (t.flag_take.exists(int'(s.source_id))) begin
            request_latency[int'(s.source_id)] = req_since - t.flag_take[int'(s.source_id)];
            if (request_latency[int'(s.source_id)] > latency_max) latency_max = request_latency[int'(s.source_id)];
            t.flag_take.delete(int'(s.source_id));
          end
          shader_answer(s);
        end
      end
      SLOT_CREDIT: begin
        credits_seen++;
        t.credit_counts.push_back(int'(s.count));
        t.returned += int'(s.count);
        t.credits += int'(s.count);
        if (t.returned > t.due)
          fail($sformatf("tile (%0d,%0d) returned %0d credits, the model released %0d", t.x, t.y, t.returned, t.due));
      end
      default: begin
        if (t.res_beats != 32) fail($sformatf("tile (%0d,%0d) retired after %0d resolved beats", t.x, t.y, t.res_beats));
        if (t.model.live_entries() != 0)
          fail($sformatf("tile (%0d,%0d) retired with %0d refinements outstanding", t.x, t.y, t.model.live_entries()));
        if (!t.end_taken) fail($sformatf("tile (%0d,%0d) retired before its end of tile", t.x, t.y));
        check_flush_reads(t);
        t.retired = 1;
        retired_seen++;
        remove_active(t.id);
        if (t.slice >= 0) slice_tile[t.slice] = null;
        source_unretired--;
      end
    endcase
  endtask

  task automatic process_req(logic [127:0] data);
    if (data[63:62] == SLOT_EMPTY) begin
      fail($sformatf("request beat 0x%032h has slot 0 empty", data));
      return;
    end
    process_slot(data[63:0]);
    if (data[127:126] != SLOT_EMPTY) process_slot(data[127:64]);
    else if (data[127:64] != 0) fail($sformatf("empty slot 1 not zero in 0x%032h", data));
  endtask

  task automatic process_res(logic [18:0] addr, logic [511:0] data);
    bench_tile    t;
    int           row;
    int           half;
    logic [511:0] expected;
    logic [15:0]  got_channel;
    logic [15:0]  expected_channel;
    int           shown;
    half = int'(addr[0]);
    row = int'(addr[4:1]);
    res_beats_seen++;
    t = find_tile(addr[11:5], addr[18:12]);
    if (t == null) begin
      fail($sformatf("resolved beat for tile (%0d,%0d), which is not open", addr[11:5], addr[18:12]));
      return;
    end
    if (!t.end_taken) fail($sformatf("resolved beat of tile (%0d,%0d) before its end of tile", t.x, t.y));
    if (t.model.live_entries() != 0)
      fail($sformatf("resolved beat of tile (%0d,%0d) with %0d refinements outstanding", t.x, t.y, t.model.live_entries()));
    if (2 * row + half != t.res_beats)
      fail($sformatf("tile (%0d,%0d) beat %0d is row %0d half %0d", t.x, t.y, t.res_beats, row, half));
    expected = t.model.resolve_beat(cfg_now, row, half);
    shown = 0;
    for (int i = 0; i < 32; i++) begin
      got_channel = data[16*i +: 16];
      expected_channel = expected[16*i +: 16];
      if (got_channel !== expected_channel) begin
        if (shown < 3) begin
          shown++;
          fail($sformatf("tile (%0d,%0d) pixel (%0d,%0d) channel %0d is 0x%04h, expected 0x%04h (samples %016h %016h %016h %016h)",
                         t.x, t.y, 8 * half + i / 4, row, i % 4, got_channel, expected_channel,
                         t.model.sample_color(8 * half + i / 4, row, 0, cfg_now),
                         t.model.sample_color(8 * half + i / 4, row, 1, cfg_now),
                         t.model.sample_color(8 * half + i / 4, row, 2, cfg_now),
                         t.model.sample_color(8 * half + i / 4, row, 3, cfg_now)));
        end else begin
          errors++;
        end
      end
    end
    t.res_beats++;
  endtask

  // checks of the cycle that just ended; a reset acts from the third edge after its pin falls and ends at the
  // third edge after it rises, so step k judges the cycle that edge k closes
  task automatic check_cycle();
    logic [41:0] axi_out_now;
    bit          core_window;
    bit          ctl_window;
    bit          axi_window;
    core_window = cycle >= core_fall_cycle + 4 &&
                  (!rst_n || (core_release_cycle > core_fall_cycle && cycle <= core_release_cycle + 3));
    ctl_window = cycle >= ctl_fall_cycle + 4 &&
                 (!ctl_rst_n || (ctl_release_cycle > ctl_fall_cycle && cycle <= ctl_release_cycle + 3));
    if (cycle == ctl_fall_cycle + 3) ctl_edge3 = ctl_edge_now;
    // the AXI side is on ctl_clk, so its reset takes hold at the first control edge at or after edge 3
    axi_window = ctl_window && (ctl_edge3 || cycle >= ctl_fall_cycle + 5);
    if (core_window) begin
      if (frag0_ready !== 1'b0 || frag1_ready !== 1'b0) fail("fragment port ready in a core reset");
      if (req_valid !== 1'b0) fail("req_valid in a core reset");
      if (res_valid !== 1'b0) fail("res_valid in a core reset");
    end
    if (axi_window) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
          axi_rvalid !== 1'b0)
        fail("AXI ready or valid in a control reset");
    end
    if (rst_n && cycle > core_release_cycle + 3) begin
      if ($isunknown({frag0_ready, frag1_ready, req_valid, res_valid}))
        fail("fragment ready, req_valid or res_valid unknown after reset");
    end
    if (ctl_rst_n && cycle > ctl_release_cycle + 3) begin
      if ($isunknown({ctl_phase, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("ctl_phase or an AXI control output unknown after reset");
    end

    // readiness after a core reset
    if (rst_n && core_release_cycle > 0 && cycle - core_release_cycle <= 41) begin
      if (frag0_ready === 1'b1) ready_seen[0] = 1;
      if (frag1_ready === 1'b1) ready_seen[1] = 1;
      if (cycle - core_release_cycle == 41 && !(ready_seen[0] && ready_seen[1]))
        fail("fragment ports not ready 40 cycles after rst_n rose");
      // The seven register values go out one a cycle once the core leaves reset at edge 3 and pass three
      // column stops, so no port may be ready before edge 13.
      if (cycle - core_release_cycle < REWRITE_CYCLES && (frag0_ready === 1'b1 || frag1_ready === 1'b1))
        fail($sformatf("fragment port ready %0d cycles after rst_n rose, before the register rewrite reached every slice",
                       cycle - core_release_cycle));
    end

    // control-clock phase: high in the reset and before edge 4 after it, low before edge 5, then alternating
    if (ctl_window || (ctl_rst_n && cycle == ctl_release_cycle + 4)) begin
      if (ctl_phase !== 1'b1) fail("ctl_phase low in a control reset or before edge 4 after it");
    end else if (ctl_rst_n && cycle == ctl_release_cycle + 5) begin
      if (ctl_phase !== 1'b0) fail("ctl_phase not low before edge 5 after the control reset");
    end else if (ctl_rst_n && cycle > ctl_release_cycle + 5 && ctl_phase === phase_prev) begin
      fail("ctl_phase did not alternate");
    end

    // AXI outputs change on control-clock edges alone
    axi_out_now = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp};
    if (cycle > 3 && ctl_rst_n && ctl_rst_prev && phase_prev === 1'b0 && !skip_stability && axi_out_now !== axi_out_prev)
      fail("AXI outputs changed on a core edge that is not a control-clock edge");
    skip_stability = 0;
    axi_out_prev = axi_out_now;
    phase_prev = ctl_phase;
    ctl_rst_prev = ctl_rst_n;
  endtask

  // request and resolved-pixel ports
  task automatic monitor_outputs();
    if (req_pending) begin
      if (req_valid !== 1'b1) fail("req_valid fell before its beat was taken");
      else if (req_data !== req_last) fail("req_data changed before its beat was taken");
    end
    if (req_valid === 1'b1 && !req_pending) req_since = cycle;
    if (req_valid === 1'b1 && req_ready) begin
      process_req(req_data);
      req_pending = 0;
    end else begin
      req_pending = (req_valid === 1'b1);
      req_last = req_data;
    end

    if (res_pending) begin
      if (res_valid !== 1'b1) fail("res_valid fell before its beat was taken");
      else if ({res_addr, res_data} !== res_last) fail("res_data or res_addr changed before the beat was taken");
    end
    if (res_valid === 1'b1 && res_ready) begin
      process_res(res_addr, res_data);
      res_pending = 0;
    end else begin
      res_pending = (res_valid === 1'b1);
      res_last = {res_addr, res_data};
    end
  endtask

  // reset sequencing
  task automatic core_reset_begin();
    foreach (active[k]) tiles[active[k]].dropped = 1;
    active.delete();
    foreach (slice_tile[s]) slice_tile[s] = null;
    source_unretired = 0;
    for (int p = 0; p < 2; p++) begin
      port_queue[p].delete();
      presenting[p] = 0;
    end
    req_pending = 0;
    res_pending = 0;
    expect_new_epoch = 0;
  endtask

  task automatic core_reset_end();
    epoch = both_reset ? 2'd0 : epoch + 2'd1;
    both_reset = 0;
    expect_new_epoch = 1;
    core_release_cycle = cycle;
    foreach (first_read[s]) first_read[s] = -1;
    ready_seen[0] = 0;
    ready_seen[1] = 0;
    first_take[0] = -1;
    first_take[1] = -1;
    for (int p = 0; p < 2; p++) begin
      while (post_reset_items[p].size() > 0) port_queue[p].push_back(post_reset_items[p].pop_front());
    end
  endtask

  task automatic ctl_reset_begin();
    axi_busy = 0;
    ghost_clear = 0;
    axi_awvalid <= 1'b0;
    axi_wvalid <= 1'b0;
    axi_arvalid <= 1'b0;
    b_wait = 0;
    r_wait = 0;
    for (int i = 0; i < 5; i++) exp_count[i] = 0;
    reg_reset_expect();
  endtask

  task automatic sequence_resets();
    if (core_reset_hold > 0) begin
      if (rst_n_drive) begin
        core_fall_cycle = cycle;
        core_reset_begin();
      end
      rst_n_drive = 0;
      core_reset_hold--;
    end else if (!rst_n_drive) begin
      rst_n_drive = 1;
      core_reset_end();
    end
    if (ctl_reset_hold > 0 && (!ctl_rst_n_drive || ctl_reset_align < 0 || ctl_edge_now == ctl_reset_align[0])) begin
      if (ctl_rst_n_drive) begin
        ctl_fall_cycle = cycle;
        fall_was_ctl_edge = ctl_edge_now;
        ctl_reset_begin();
      end
      ctl_rst_n_drive = 0;
      ctl_reset_hold--;
    end else if (!ctl_rst_n_drive) begin
      ctl_rst_n_drive = 1;
      ctl_release_cycle = cycle;
    end
    if (!rst_n_drive && !ctl_rst_n_drive) both_reset = 1;
    rst_n <= rst_n_drive;
    ctl_rst_n <= ctl_rst_n_drive;
  endtask

  // AXI master, on control-clock edges
  task automatic axi_sample();
    if (b_wait && !(axi_bvalid === 1'b1 && b_prev == axi_bresp)) fail("axi_bvalid fell or bresp changed before bready");
    if (r_wait && !(axi_rvalid === 1'b1 && r_prev == {axi_rresp, axi_rdata})) fail("axi_rvalid fell or rdata changed before rready");
    b_wait = 0;
    r_wait = 0;
    if (axi_awvalid && axi_awready === 1'b1) begin
      aw_done = 1;
      axi_awvalid <= 1'b0;
    end
    if (axi_wvalid && axi_wready === 1'b1) begin
      w_done = 1;
      axi_wvalid <= 1'b0;
    end
    if (axi_arvalid && axi_arready === 1'b1) begin
      ar_done = 1;
      axi_arvalid <= 1'b0;
      axi_accept_cycle[axi_cur.id] = cycle;
    end
    if (axi_awvalid && axi_awready === 1'b1 && !axi_accept_cycle.exists(axi_cur.id)) axi_accept_cycle[axi_cur.id] = cycle;
    if (axi_bvalid === 1'b1) begin
      if (!axi_busy || b_done || !(axi_cur.kind == AXI_WRITE || axi_cur.kind == AXI_WRITE_READ)) begin
        fail("axi_bvalid without a write outstanding");
      end else if (axi_bready) begin
        b_done = 1;
        axi_b_cycle[axi_cur.id] = cycle;
        if (axi_bresp != 2'b00) fail($sformatf("bresp %0d for address 0x%03h", axi_bresp, axi_cur.addr));
        axi_write_effect(axi_cur.addr, axi_cur.data, axi_cur.strb);
      end else begin
        b_wait = 1;
        b_prev = axi_bresp;
      end
    end
    if (axi_rvalid === 1'b1) begin
      if (!axi_busy || r_done || !(axi_cur.kind == AXI_READ || axi_cur.kind == AXI_WRITE_READ)) begin
        fail("axi_rvalid without a read outstanding");
      end else if (axi_rready) begin
        r_done = 1;
        axi_result_data[axi_cur.id] = axi_rdata;
        if (axi_rresp != 2'b00) fail($sformatf("rresp %0d for address 0x%03h", axi_rresp, axi_cur.addr));
      end else begin
        r_wait = 1;
        r_prev = {axi_rresp, axi_rdata};
      end
    end
    if (axi_busy && aw_done && w_done && b_done && ar_done && r_done) begin
      axi_done[axi_cur.id] = 1;
      axi_busy = 0;
    end
  endtask

  task automatic axi_drive();
    axi_bready <= (int'($urandom_range(99, 0)) < axi_ready_percent);
    axi_rready <= (int'($urandom_range(99, 0)) < axi_ready_percent);
    if (axi_busy || axi_queue.size() == 0 || ghost_clear || cycle < ghost_until) return;
    axi_cur = axi_queue.pop_front();
    aw_done = 1;
    w_done = 1;
    b_done = 1;
    ar_done = 1;
    r_done = 1;
    case (axi_cur.kind)
      AXI_WRITE, AXI_WRITE_READ, AXI_GHOST_WRITE: begin
        axi_awvalid <= 1'b1;
        axi_awaddr <= axi_cur.addr;
        axi_wvalid <= 1'b1;
        axi_wdata <= axi_cur.data;
        axi_wstrb <= axi_cur.strb;
      end
      default: ;
    endcase
    case (axi_cur.kind)
      AXI_READ, AXI_WRITE_READ, AXI_GHOST_READ: begin
        axi_arvalid <= 1'b1;
        axi_araddr <= axi_cur.addr;
      end
      default: ;
    endcase
    if (axi_cur.kind == AXI_GHOST_READ || axi_cur.kind == AXI_GHOST_WRITE) begin
      ghost_clear = 1;
      ghost_until = cycle + 24;
      axi_done[axi_cur.id] = 1;
    end else begin
      axi_busy = 1;
      if (axi_cur.kind != AXI_READ) begin
        aw_done = 0;
        w_done = 0;
        b_done = 0;
      end
      if (axi_cur.kind != AXI_WRITE) begin
        ar_done = 0;
        r_done = 0;
      end
    end
  endtask

  // register expectations
  task automatic reg_reset_expect();
    for (int a = 0; a < 'h60; a += 4) reg_expect[a] = reg_reset_value(12'(a));
  endtask

  task automatic axi_write_effect(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int word;
    word = int'({addr[11:2], 2'b00});
    if (reg_writable(addr) != 0) reg_expect[word] = reg_write(reg_expect[word], data, strb, addr);
    if (reg_is_counter(addr)) exp_count[(word - int'(REG_STAT_DROPPED_FLAGS)) / 4] = 0;
  endtask

  // fragment source
  function automatic bit fine_ready(int p, output int index);
    foreach (fine_pool[k]) begin
      if (fine_pool[k].port == p && fine_pool[k].ready_cycle <= cycle) begin
        index = k;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int tiles_on_port(int p);
    int count;
    count = 0;
    foreach (active[k]) if (tiles[active[k]].port == p) count++;
    return count;
  endfunction

  // a generated tile without a port is opened by the port that holds fewer tiles
  function automatic bit backlog_pick(int p, output int id);
    bit either;
    bench_tile t;
    if (source_unretired >= MAX_TILES) return 0;
    either = tiles_on_port(p) <= tiles_on_port(1 - p);
    foreach (backlog[j]) begin
      t = tiles[backlog[j]];
      if ((t.port == p || (t.port < 0 && either)) && !coords_unretired(t.x, t.y) && t.beats.size() > 0) begin
        id = t.id;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit generator_pick(int p, output int id);
    int n;
    int k;
    bench_tile t;
    if (!generator_on) return 0;
    if (backlog_pick(p, id)) return 1;
    n = active.size();
    for (int j = 0; j < n; j++) begin
      k = (rr[p] + j) % n;
      t = tiles[active[k]];
      if (t.port == p && t.beats.size() > 0 && t.credits > 0 && !t.end_presented) begin
        rr[p] = k + 1;
        id = t.id;
        return 1;
      end
    end
    return 0;
  endfunction

  // The port's open tiles take turns, each sending its oldest ready fine fragment, else its next coarse beat, so
  // that no slice waits long for a beat. Returns 1 with a fine fragment's index, 2 with a coarse beat's tile.
  function automatic int turn_pick(int p, output int id, output int index);
    int n;
    int k;
    bench_tile t;
    if (!generator_on) return 0;
    if (backlog_pick(p, id)) return 2;
    n = active.size();
    for (int j = 0; j < n; j++) begin
      k = (rr[p] + j) % n;
      t = tiles[active[k]];
      if (t.port != p) continue;
      foreach (fine_pool[i]) begin
        if (fine_pool[i].port == p && fine_pool[i].ready_cycle <= cycle && fine_pool[i].f.tile_x == t.x &&
            fine_pool[i].f.tile_y == t.y) begin
          rr[p] = k + 1;
          index = i;
          return 1;
        end
      end
      if (t.beats.size() > 0 && t.credits > 0 && !t.end_presented && t.coarse_taken - t.requests < WORKLOAD_AHEAD) begin
        rr[p] = k + 1;
        id = t.id;
        return 2;
      end
    end
    if (fine_ready(p, index)) return 1;
    return 0;
  endfunction

  function automatic bit directed_ready(send_item_t item);
    bench_tile t;
    if (item.f.fine || item.breach == BREACH_EPOCH) return 1;
    t = tiles[item.tile];
    if (t.credits <= 0 && item.breach != BREACH_CREDIT) return 0;
    if (!t.opened && item.breach != BREACH_SEVENTH && (source_unretired >= MAX_TILES || coords_unretired(t.x, t.y)))
      return 0;
    return 1;
  endfunction

  task automatic present(int p, send_item_t item);
    bench_tile t;
    if (!item.f.fine) begin
      if (item.breach == BREACH_EPOCH) begin
        item.f.epoch = epoch - 2'd1;
      end else begin
        item.f.epoch = epoch;
        t = tiles[item.tile];
        if (!t.opened) begin
          if (source_unretired >= MAX_TILES && item.breach != BREACH_SEVENTH) fail("source rule 1 broken by the bench");
          if (t.port < 0) t.port = p;
          t.opened = 1;
          t.epoch = epoch;
          source_unretired++;
          active.push_back(t.id);
          foreach (backlog[k]) begin
            if (backlog[k] == t.id) begin
              backlog.delete(k);
              break;
            end
          end
        end
        if (p != t.port && item.breach != BREACH_PORT) fail("source rule 2 broken by the bench");
        if (t.end_presented && item.breach != BREACH_AFTER_END) fail("source rule 3 broken by the bench");
        if (t.credits <= 0 && item.breach != BREACH_CREDIT) fail("source rule 4 broken by the bench");
        t.credits--;
        if (item.f.end_of_tile) t.end_presented = 1;
      end
    end
    current[p] = item;
    presenting[p] = 1;
    frag_valid_d[p] <= 1'b1;
    frag_data_d[p] <= frag_encode(item.f);
  endtask

  task automatic source_drive();
    send_item_t item;
    int         index;
    int         id;
    bit         fine_ok;
    bit         coarse_ok;
    int         turn;
    for (int p = 0; p < 2; p++) begin
      if (!rst_n_drive) begin
        presenting[p] = 0;
        frag_valid_d[p] <= 1'b0;
        continue;
      end
      if (presenting[p]) continue;
      if (port_queue[p].size() > 0 && directed_ready(port_queue[p][0])) begin
        present(p, port_queue[p].pop_front());
        continue;
      end
      if (source_tile_turns) begin
        turn = turn_pick(p, id, index);
        fine_ok = turn == 1;
        coarse_ok = turn == 2;
      end else begin
        fine_ok = fine_ready(p, index);
        coarse_ok = generator_pick(p, id);
      end
      if (fine_ok && (!coarse_ok || int'($urandom_range(99, 0)) < fine_percent)) begin
        item.f = fine_pool[index].f;
        item.tile = -1;
        item.breach = BREACH_NONE;
        fine_pool.delete(index);
        present(p, item);
      end else if (coarse_ok) begin
        item.f = tiles[id].beats.pop_front();
        item.tile = id;
        item.breach = BREACH_NONE;
        present(p, item);
      end else begin
        frag_valid_d[p] <= 1'b0;
      end
    end
  endtask

  task automatic readies_drive();
    req_ready <= (int'($urandom_range(99, 0)) < req_ready_percent);
    res_ready <= !res_hold && (int'($urandom_range(99, 0)) < res_ready_percent);
  endtask

  // one core cycle
  task automatic step();
    bit ctl_edge;
    cycle++;
    ctl_edge = (ctl_phase === 1'b1);
    ctl_edge_now = ctl_edge;
    check_cycle();
    for (int p = 0; p < 2; p++) begin
      if (presenting[p] && frag_valid_d[p] && (p == 0 ? frag0_ready : frag1_ready) === 1'b1) begin
        take(p);
      end
    end
    if (rst_n) monitor_outputs();
    if (ctl_rst_n && ctl_edge) axi_sample();
    sequence_resets();
    if (ghost_clear && !ctl_edge) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      axi_arvalid <= 1'b0;
      ghost_clear = 0;
      skip_stability = 1;
    end
    if (ctl_rst_n_drive && ctl_edge) axi_drive();
    source_drive();
    readies_drive();
    if (window_active) begin
      window_cycles++;
      if (!(frag_valid_d[0] && frag_valid_d[1])) window_source_idle++;
    end
    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
      finish_bench();
    end
  endtask

  always @(posedge clk) begin
    if (!finishing) step();
  end

  // Root clock gates and color bank reads, seen at the color banks' models. Once the cluster has been quiet
  // (no tile unretired, no beat, request, resolved beat, AXI transfer or reset) for IDLE_CYCLES cycles, no
  // slice clock may run. A color bank is read only in its tile's flush: the first read in a slice after its
  // last tile-retired message must not come before the next tile's end-of-tile beat was taken, which is
  // judged at that tile's retirement, when its slice is known.
  localparam int IDLE_CYCLES = 32;
  localparam int COLOR_BANKS = 4 * SLICES;

  int     bank_slice [COLOR_BANKS];
  bit     banks_mapped;
  int     quiet_cycles;
  int     idle_cycles_checked;
  bit     idle_reported [SLICES];
  longint slice_edges_before [SLICES];
  longint slice_reads_before [SLICES];
  int     first_read [SLICES];

  function automatic bit cluster_quiet();
    return rst_n === 1'b1 && ctl_rst_n === 1'b1 && bench_idle() && source_unretired == 0 &&
           frag_valid_d[0] !== 1'b1 && frag_valid_d[1] !== 1'b1 && req_valid !== 1'b1 && res_valid !== 1'b1 &&
           !axi_busy && axi_awvalid !== 1'b1 && axi_wvalid !== 1'b1 && axi_arvalid !== 1'b1 &&
           axi_bvalid !== 1'b1 && axi_rvalid !== 1'b1;
  endfunction

  task automatic map_color_banks();
    int found [SLICES];
    foreach (found[s]) found[s] = 0;
    if (fakeram_256x64_activity::instances != COLOR_BANKS)
      fail($sformatf("%0d color bank models found, %0d expected", fakeram_256x64_activity::instances, COLOR_BANKS));
    for (int i = 0; i < COLOR_BANKS; i++) begin
      bank_slice[i] = -1;
      if (i >= fakeram_256x64_activity::instances) continue;
      bank_slice[i] = memory_slice(fakeram_256x64_activity::name[i]);
      if (bank_slice[i] < 0 || bank_slice[i] >= SLICES)
        fail($sformatf("color bank model %s is in no slice", fakeram_256x64_activity::name[i]));
      else found[bank_slice[i]]++;
    end
    foreach (found[s]) if (found[s] != 4) fail($sformatf("slice %0d has %0d color bank models", s, found[s]));
    banks_mapped = 1;
  endtask

  always @(negedge clk) begin
    longint edges [SLICES];
    longint reads [SLICES];
    int     bank;
    if (!banks_mapped) map_color_banks();
    foreach (edges[s]) begin
      edges[s] = 0;
      reads[s] = 0;
    end
    for (int i = 0; i < fakeram_256x64_activity::instances && i < COLOR_BANKS; i++) begin
      bank = bank_slice[i];
      if (bank < 0 || bank >= SLICES) continue;
      edges[bank] += fakeram_256x64_activity::clock_edges[i];
      reads[bank] += fakeram_256x64_activity::reads[i];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (reads[s] != slice_reads_before[s] && first_read[s] < 0) first_read[s] = cycle;
      if (quiet_cycles >= IDLE_CYCLES && edges[s] != slice_edges_before[s] && !idle_reported[s]) begin
        fail($sformatf("slice %0d clock runs at its color banks %0d cycles after the cluster went quiet", s, quiet_cycles));
        idle_reported[s] = 1;
      end
      slice_edges_before[s] = edges[s];
      slice_reads_before[s] = reads[s];
    end
    if (quiet_cycles >= IDLE_CYCLES) idle_cycles_checked++;
    if (cluster_quiet()) begin
      quiet_cycles++;
    end else begin
      quiet_cycles = 0;
      foreach (idle_reported[s]) idle_reported[s] = 0;
    end
  end

  // a tile-retired message: the slice's color banks were read only after the tile's end-of-tile beat
  task automatic check_flush_reads(bench_tile t);
    if (first_read[t.slice] >= 0 && first_read[t.slice] < t.end_take_cycle)
      fail($sformatf("slice %0d read a color bank at cycle %0d, before tile (%0d,%0d) took its end-of-tile beat at cycle %0d",
                     t.slice, first_read[t.slice], t.x, t.y, t.end_take_cycle));
    first_read[t.slice] = -1;
  endtask

  // idle tail of a run: every slice clock stops, and no color bank was read without a tile to flush
  task automatic idle_tail();
    int guard;
    guard = 0;
    while (quiet_cycles < IDLE_CYCLES + 32) begin
      @(posedge clk);
      guard++;
      if (guard > 4000) begin
        fail("the cluster did not go quiet at the end of the run");
        return;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (first_read[s] >= 0) fail($sformatf("slice %0d read a color bank at cycle %0d with no tile to flush", s, first_read[s]));
      if (slice_edges_before[s] == 0) fail($sformatf("no clock edge seen at the color banks of slice %0d", s));
    end
  endtask

  // test helpers
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic axi_transfer(int kind, logic [11:0] addr, logic [31:0] data, logic [3:0] strb, output int id);
    int start;
    id = axi_next_id++;
    axi_queue.push_back('{kind: kind, addr: addr, data: data, strb: strb, id: id});
    start = cycle;
    while (!axi_done.exists(id)) begin
      @(posedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("AXI transfer to 0x%03h timed out", addr));
        return;
      end
    end
  endtask

  task automatic reg_write_word(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int id;
    axi_transfer(AXI_WRITE, addr, data, strb, id);
  endtask

  task automatic reg_read_word(logic [11:0] addr, output logic [31:0] data);
    int id;
    axi_transfer(AXI_READ, addr, 32'd0, 4'h0, id);
    data = axi_result_data.exists(id) ? axi_result_data[id] : 32'hXXXXXXXX;
  endtask

  function automatic logic [31:0] status_expect();
    return {15'd0, 1'b1, 2'd0, 6'd0, 6'd0, epoch};
  endfunction

  function automatic logic [31:0] read_expect(logic [11:0] addr);
    int word;
    word = int'({addr[11:2], 2'b00});
    if (!reg_mapped(addr)) return 32'd0;
    if (word == int'(REG_ID)) return ID_VALUE;
    if (word == int'(REG_STATUS)) return status_expect();
    if (reg_is_counter(addr)) return 32'(exp_count[(word - int'(REG_STAT_DROPPED_FLAGS)) / 4]);
    return reg_expect[word];
  endfunction

  task automatic reg_check(logic [11:0] addr, string what);
    logic [31:0] value;
    logic [31:0] expected;
    reg_read_word(addr, value);
    expected = read_expect(addr);
    if (value !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic check_counters(string what);
    for (int i = 0; i < 5; i++) reg_check(REG_STAT_DROPPED_FLAGS + 12'(4 * i), what);
  endtask

  // DEPTH_CTRL goes last, and fragments follow 16 core cycles after its write response
  task automatic configure(rop_config_t cfg);
    int id;
    for (int i = 6; i >= 0; i--) axi_transfer(AXI_WRITE, REG_DEPTH_CTRL + 12'(4 * i), config_get(cfg, i), 4'hF, id);
    while (!axi_b_cycle.exists(id) || cycle < axi_b_cycle[id] + 16) @(posedge clk);
    cfg_now = cfg;
  endtask

  function automatic rop_config_t config_basic();
    rop_config_t cfg;
    cfg = config_default();
    cfg.depth_ctrl = 32'h1B;
    cfg.clear_color_rg = 32'h3C00_3800;
    cfg.clear_color_ba = 32'h3400_BC00;
    return cfg;
  endfunction

  function automatic rop_config_t config_random();
    rop_config_t cfg;
    logic [31:0] thresholds [5] = '{32'h0, 32'h40, 32'h100, 32'h1000, 32'hFFFFFF};
    logic [63:0] clear;
    cfg = config_default();
    cfg.depth_ctrl = {27'd0, $urandom_range(9, 0) != 0, 1'($urandom), 3'($urandom)};
    cfg.stencil_ctrl = {8'd0, 8'($urandom), 3'd0, 3'($urandom), 3'($urandom), 3'($urandom), 1'($urandom), 3'($urandom)};
    cfg.stencil_mask = {16'd0, 16'($urandom)};
    cfg.edge_threshold = thresholds[$urandom_range(4, 0)];
    cfg.clear_depth = $urandom;
    clear = random_color(10);
    cfg.clear_color_rg = clear[31:0];
    cfg.clear_color_ba = clear[63:32];
    return cfg;
  endfunction

  // generated tiles
  function automatic int gen_tile(logic [6:0] x, logic [6:0] y, int port);
    int id;
    id = new_tile(x, y, port);
    backlog.push_back(id);
    return id;
  endfunction

  function automatic void gen_random_program(int id, int beats, int full_percent, plane_style_t style,
                                             logic [23:0] z_low, logic [23:0] z_high);
    bench_tile t;
    rop_frag_t f;
    plane_style_t s;
    t = tiles[id];
    for (int i = 0; i < beats; i++) begin
      s = style;
      if (style == PLANE_RANDOM) s = plane_style_t'($urandom_range(2, 0));
      f = make_coarse(t.x, t.y, epoch, $urandom_range(7, 0), $urandom_range(7, 0), random_coverage(full_percent),
                      24'($urandom_range(z_high, z_low)), s, take_source_id(), special_percent);
      f.end_of_tile = (i == beats - 1);
      t.beats.push_back(f);
    end
  endfunction

  // full-coverage layers over every quad, each layer in front of the last; the last may cover only its first
  // last_quads quads
  function automatic void gen_layer_program(int id, int layers, plane_style_t style, logic [23:0] z_start,
                                            logic [23:0] z_step, int last_quads = 64);
    bench_tile t;
    rop_frag_t f;
    logic [23:0] dzdx;
    logic [23:0] dzdy;
    int quads;
    t = tiles[id];
    dzdx = 24'($urandom_range(4096, 1024));
    dzdy = 24'($urandom_range(256, 0));
    for (int layer = 0; layer < layers; layer++) begin
      quads = (layer == layers - 1) ? last_quads : 64;
      for (int q = 0; q < quads; q++) begin
        f = make_coarse(t.x, t.y, epoch, q % 8, q / 8, 16'hFFFF, z_start - 24'(layer) * z_step, style,
                        take_source_id(), special_percent);
        if (style == PLANE_STEEP) begin
          f.dzdx = dzdx;
          f.dzdy = dzdy;
        end
        f.end_of_tile = (layer == layers - 1) && (q == quads - 1);
        t.beats.push_back(f);
      end
    end
  endfunction

  // directed beats
  task automatic push_coarse(int port, int id, rop_frag_t f, breach_t breach = BREACH_NONE);
    send_item_t item;
    item.f = f;
    item.tile = id;
    item.breach = breach;
    port_queue[port].push_back(item);
  endtask

  task automatic push_fine(int port, rop_frag_t f, breach_t breach = BREACH_NONE);
    send_item_t item;
    item.f = f;
    item.tile = -1;
    item.breach = breach;
    port_queue[port].push_back(item);
  endtask

  function automatic rop_frag_t coarse_for(int id, int qx, int qy, logic [15:0] coverage, logic [23:0] z0,
                                           plane_style_t style);
    bench_tile t;
    t = tiles[id];
    return make_coarse(t.x, t.y, epoch, qx, qy, coverage, z0, style, take_source_id(), special_percent);
  endfunction

  // held fine fragments of one request go to a port, pixels in the given order
  task automatic release_fines(logic [15:0] source_id, int port, logic [3:0] pixels = 4'hF);
    for (int k = 0; k < held_fines.size(); k++) begin
      if (held_fines[k].source_id == source_id && pixels[{held_fines[k].f.py[0], held_fines[k].f.px[0]}]) begin
        push_fine(port, held_fines[k].f);
        held_fines.delete(k);
        k--;
      end
    end
  endtask

  function automatic int held_index(logic [15:0] source_id, int pixel);
    foreach (held_fines[k])
      if (held_fines[k].source_id == source_id && {held_fines[k].f.py[0], held_fines[k].f.px[0]} == 2'(pixel)) return k;
    return -1;
  endfunction

  task automatic release_all_fines();
    while (held_fines.size() > 0) begin
      fine_item_t item;
      item = held_fines.pop_front();
      item.ready_cycle = cycle;
      fine_pool.push_back(item);
    end
  endtask

  task automatic wait_request(logic [15:0] source_id, int limit = 400);
    int start;
    start = cycle;
    while (!request_latency.exists(int'(source_id)) && !held_has(source_id)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no request for source 0x%04h after %0d cycles", source_id, limit));
        return;
      end
    end
  endtask

  function automatic bit held_has(logic [15:0] source_id);
    foreach (held_fines[k]) if (held_fines[k].source_id == source_id) return 1;
    return 0;
  endfunction

  task automatic wait_taken(int limit = 400);
    int start;
    start = cycle;
    while (port_queue[0].size() > 0 || port_queue[1].size() > 0 || presenting[0] || presenting[1]) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("directed beats not taken");
        return;
      end
    end
  endtask

  function automatic bit bench_idle();
    return backlog.size() == 0 && active.size() == 0 && port_queue[0].size() == 0 && port_queue[1].size() == 0 &&
           !presenting[0] && !presenting[1] && fine_pool.size() == 0 && held_fines.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 20000);
    int start;
    start = cycle;
    while (!bench_idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain: %0d tiles open, %0d waiting, %0d fine fragments pending",
                       active.size(), backlog.size(), fine_pool.size() + held_fines.size()));
        finish_bench();
      end
    end
    wait_cycles(24);
    if (req_pending || res_pending) fail("output beats left after the traffic drained");
  endtask

  task automatic bring_up();
    while (!(rst_n_drive && ctl_rst_n_drive)) @(posedge clk);
    wait_cycles(48);
    if (new_epoch_seen == 0) fail("no new epoch message after power-on reset");
  endtask

  task automatic core_reset(int cycles);
    core_reset_hold = cycles;
    wait_cycles(1);
    while (!rst_n_drive) @(posedge clk);
  endtask

  // per-slice request latency of a flagged quad sent to an idle cluster, then all six slices at once
  localparam int PORT_TO_FLAG    = 12;
  localparam int FLAG_TO_REQUEST = 5;

  task automatic latency_probe(logic [6:0] base_x);
    int          ids [6];
    int          idle_latency [SLICES];
    logic [15:0] sources [6];
    rop_frag_t   f;
    int          slice;
    string       line;
    for (int k = 0; k < 6; k++) ids[k] = new_tile(base_x + 7'(k), 7'd9, k % 2);
    for (int k = 0; k < 6; k++) begin
      f = coarse_for(ids[k], 0, 0, 16'hFFFF, 24'h800000, PLANE_STEEP);
      sources[k] = f.source_id;
      push_coarse(k % 2, ids[k], f);
      wait_request(f.source_id);
      wait_idle_tile(ids[k]);
      slice = tiles[ids[k]].slice;
      if (slice >= 0) idle_latency[slice] = request_latency[int'(f.source_id)];
    end
    line = "request latency from the port, idle cluster:";
    for (int s = 0; s < SLICES; s++) line = {line, $sformatf(" slice%0d=%0d", s, idle_latency[s])};
    note(line);

    // all six together
    for (int k = 0; k < 6; k++) begin
      f = coarse_for(ids[k], 1, 1, 16'hFFFF, 24'h800000, PLANE_STEEP);
      sources[k] = f.source_id;
      push_coarse(k % 2, ids[k], f);
    end
    for (int k = 0; k < 6; k++) wait_request(sources[k]);
    line = "request latency, six slices flagging together:";
    for (int k = 0; k < 6; k++) begin
      slice = tiles[ids[k]].slice;
      if (slice < 0) continue;
      line = {line, $sformatf(" slice%0d=%0d", slice, request_latency[int'(sources[k])])};
      if (request_latency[int'(sources[k])] > idle_latency[slice] + 4)
        fail($sformatf("slice %0d request %0d cycles after its beat with all slices flagging, %0d when idle",
                       slice, request_latency[int'(sources[k])], idle_latency[slice]));
    end
    note(line);

    // one slice at a time, into its open tile: the plan puts the flag PORT_TO_FLAG cycles after the port
    // takes the beat in the west column and one cycle later per column east, and the flag must reach
    // req_valid within FLAG_TO_REQUEST cycles
    line = "request latency from the port, one open tile at a time:";
    for (int k = 0; k < 6; k++) begin
      f = coarse_for(ids[k], 2, 2, 16'hFFFF, 24'h800000, PLANE_STEEP);
      push_coarse(k % 2, ids[k], f);
      wait_request(f.source_id);
      wait_idle_tile(ids[k]);
      slice = tiles[ids[k]].slice;
      if (slice < 0) continue;
      line = {line, $sformatf(" slice%0d=%0d", slice, request_latency[int'(f.source_id)])};
      if (request_latency[int'(f.source_id)] > PORT_TO_FLAG + slice % 3 + FLAG_TO_REQUEST)
        fail($sformatf("slice %0d request %0d cycles after its beat, more than %0d to its flag and %0d after it",
                       slice, request_latency[int'(f.source_id)], PORT_TO_FLAG + slice % 3, FLAG_TO_REQUEST));
    end
    note(line);
    for (int k = 0; k < 6; k++) begin
      f = coarse_for(ids[k], 7, 7, 16'hFFFF, 24'h100000, PLANE_FLAT);
      f.end_of_tile = 1;
      push_coarse(k % 2, ids[k], f);
    end
    wait_idle();
  endtask

  // a tile with no beat in flight and no refinement outstanding
  task automatic wait_idle_tile(int id, int limit = 600);
    int start;
    bench_tile t;
    t = tiles[id];
    start = cycle;
    while (t.due != t.coarse_taken || t.returned != t.due || presenting[0] || presenting[1] ||
           port_queue[0].size() > 0 || port_queue[1].size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("tile (%0d,%0d) did not settle", t.x, t.y));
        return;
      end
    end
    wait_cycles(16);
  endtask

  // 33 flagged quads on one tile without answers, so the last finds the tracker full, then the answers
  task automatic fill_tracker(int id, int port);
    rop_frag_t flagged [33];
    rop_frag_t f;
    shader_hold = 1;
    for (int k = 0; k < 33; k++) begin
      flagged[k] = coarse_for(id, k % 8, k / 8, 16'hFFFF, 24'h800000, PLANE_STEEP);
      push_coarse(port, id, flagged[k], (k == 32) ? BREACH_CREDIT : BREACH_NONE);
    end
    wait_taken(800);
    for (int k = 0; k < 32; k++) wait_request(flagged[k].source_id);
    wait_cycles(60);
    release_all_fines();
    wait_cycles(100);
    f = coarse_for(id, 7, 7, 16'hFFFF, 24'h300000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(port, id, f);
  endtask

  // six tiles opened together from an idle cluster, so that each takes a slice of its own
  task automatic open_spread(logic [6:0] x, logic [6:0] y);
    wait_idle();
    for (int k = 0; k < SLICES; k++) spread[k] = new_tile(x + 7'(k), y, k % 2);
  endtask

  task automatic settle_spread();
    for (int k = 0; k < SLICES; k++) wait_idle_tile(spread[k], 2000);
  endtask

  task automatic close_spread();
    rop_frag_t f;
    for (int k = 0; k < SLICES; k++) begin
      f = coarse_for(spread[k], 7, 7, 16'h0001, 24'h200000, PLANE_FLAT);
      f.end_of_tile = 1;
      push_coarse(k % 2, spread[k], f);
    end
    wait_idle();
    for (int k = 0; k < SLICES; k++)
      if (tiles[spread[k]].slice < 0) fail($sformatf("tile %0d of the six was never placed", k));
  endtask

  function automatic logic [15:0] partial_coverage();
    logic [15:0] coverage;
    do coverage = 16'($urandom); while (coverage == 16'h0000 || coverage == 16'hFFFF);
    return coverage;
  endfunction

  // Every stencil function in every slice and sample lane. Quads 0 to 7 of row 0 are first given the stored
  // stencil 0x40 + (p + s + q) mod 3 at sample s of pixel p, so that quad q, tested with function q against the
  // reference 0x41, meets stored values below, equal to and above the reference in every lane.
  task automatic stencil_every_slice();
    rop_config_t cfg;
    logic [15:0] coverage;
    int          saved_special;
    saved_special = special_percent;
    special_percent = 0;
    open_spread(7'd100, 7'd40);
    cfg = config_basic();
    cfg.depth_ctrl = 32'h00;
    cfg.stencil_ctrl = 32'h0041_0C0F;
    cfg.stencil_mask = 32'h0000_FFFF;
    cfg.clear_depth = 32'h40FF_FFFF;
    configure(cfg);

    // stencil pattern: increment and clamp on pass, function always
    for (int q = 0; q < 8; q++) begin
      for (int n = 1; n <= 2; n++) begin
        for (int i = 0; i < 16; i++) coverage[i] = ((i / 4 + i % 4 + q) % 3) >= n;
        for (int k = 0; k < SLICES; k++)
          push_coarse(k % 2, spread[k], coarse_for(spread[k], q, 0, coverage, 24'h400000, PLANE_FLAT));
      end
    end
    settle_spread();

    // one function at a time, operations keep
    for (int func = 0; func < 8; func++) begin
      cfg.stencil_ctrl = 32'h0041_0008 | 32'(func);
      configure(cfg);
      for (int k = 0; k < SLICES; k++)
        push_coarse(k % 2, spread[k], coarse_for(spread[k], func, 0, 16'hFFFF, 24'h400000, PLANE_FLAT));
      settle_spread();
    end
    close_spread();
    special_percent = saved_special;
  endtask

  // In every slice: two flags on each of quads 0 to 13 take entries 0 to 27, the second flag passing on every
  // sample of the first, and a later coarse fragment then passes on part of each of these quads. Four more flags
  // fill the tracker, and tile k breaks the credit rule with 1 + k mod 3 flags that are dropped. The fine fragments
  // cover their whole pixel, so only the remaining coverage limits what they write.
  task automatic tracker_every_slice();
    rop_frag_t   f;
    logic [15:0] flagged [$];
    int          saved_special;
    saved_special = special_percent;
    special_percent = 0;
    open_spread(7'd110, 7'd41);
    configure(config_basic());
    shader_hold = 1;
    for (int q = 0; q < 14; q++) begin
      for (int k = 0; k < SLICES; k++) begin
        f = coarse_for(spread[k], q % 8, q / 8, 16'hFFFF, 24'h800000, PLANE_STEEP);
        flagged.push_back(f.source_id);
        push_coarse(k % 2, spread[k], f);
        f = coarse_for(spread[k], q % 8, q / 8, 16'hFFFF, 24'h700000, PLANE_STEEP);
        flagged.push_back(f.source_id);
        push_coarse(k % 2, spread[k], f);
      end
    end
    for (int q = 0; q < 14; q++)
      for (int k = 0; k < SLICES; k++)
        push_coarse(k % 2, spread[k],
                    coarse_for(spread[k], q % 8, q / 8, partial_coverage(), 24'h100000, PLANE_FLAT));
    for (int q = 14; q < 18; q++) begin
      for (int k = 0; k < SLICES; k++) begin
        f = coarse_for(spread[k], q % 8, q / 8, 16'hFFFF, 24'h800000, PLANE_STEEP);
        flagged.push_back(f.source_id);
        push_coarse(k % 2, spread[k], f);
      end
    end
    for (int k = 0; k < SLICES; k++)
      for (int d = 0; d <= k % 3; d++)
        push_coarse(k % 2, spread[k], coarse_for(spread[k], 2 + d, 2, 16'hFFFF, 24'h800000, PLANE_STEEP),
                    BREACH_CREDIT);
    foreach (flagged[i]) wait_request(flagged[i], 3000);
    wait_taken(3000);
    wait_cycles(40);
    foreach (held_fines[i]) held_fines[i].f.coverage = 16'h000F;
    release_all_fines();
    shader_hold = 0;
    close_spread();
    special_percent = saved_special;
  endtask

  // fine fragments of one tile in the held list, moved out in their order
  task automatic take_held(int id, int count, ref fine_item_t items [$]);
    items.delete();
    for (int i = 0; i < held_fines.size() && items.size() < count; i++) begin
      if (held_fines[i].f.tile_x == tiles[id].x && held_fines[i].f.tile_y == tiles[id].y) begin
        items.push_back(held_fines[i]);
        held_fines.delete(i);
        i--;
      end
    end
  endtask

  // cycles from the first to the last take of a burst of count fine fragments, the burst queued as directed beats
  task automatic time_fine_burst(int count, output int cycles);
    int base;
    int first;
    base = fine_takes;
    first = -1;
    cycles = -1;
    for (int c = 0; c < 2000; c++) begin
      @(posedge clk);
      if (first < 0 && fine_takes > base) first = cycle;
      if (fine_takes >= base + count) begin
        cycles = cycle - first + 1;
        break;
      end
    end
    wait_taken(2000);
  endtask

  // Fine fragments burst into one slice on both ports at once, first alone, then with coarse fragments of its
  // tile between them, one slice after the other
  task automatic fine_burst_every_slice();
    rop_frag_t   f;
    fine_item_t  burst [$];
    int          cycles;
    open_spread(7'd120, 7'd42);
    configure(config_basic());
    shader_hold = 1;
    for (int q = 0; q < 16; q++) begin
      for (int k = 0; k < SLICES; k++) begin
        f = coarse_for(spread[k], q % 8, q / 8, 16'hFFFF, 24'h800000, PLANE_STEEP);
        push_coarse(k % 2, spread[k], f);
      end
    end
    wait_taken(2000);
    for (int k = 0; k < SLICES; k++) begin
      while (tiles[spread[k]].requests < 16) @(posedge clk);
    end
    shader_hold = 0;
    for (int k = 0; k < SLICES; k++) begin
      take_held(spread[k], 32, burst);
      foreach (burst[i]) push_fine(i % 2, burst[i].f);
      time_fine_burst(burst.size(), cycles);
      note($sformatf("burst of %0d fine fragments into slice %0d taken in %0d cycles", burst.size(),
                     tiles[spread[k]].slice, cycles));

      take_held(spread[k], 32, burst);
      foreach (burst[i]) begin
        push_fine(i % 2, burst[i].f);
        if (i % 4 == 3)
          push_coarse(k % 2, spread[k], coarse_for(spread[k], i / 4, 2 + k % 5, 16'hFFFF, 24'h300000, PLANE_FLAT));
      end
      time_fine_burst(burst.size(), cycles);
      note($sformatf("burst of %0d fine and %0d coarse fragments into slice %0d taken in %0d cycles", burst.size(),
                     burst.size() / 4, tiles[spread[k]].slice, cycles));
    end
    close_spread();
  endtask

  // A slice whose flush waits on res_ready may hold its input FIFO. Fine fragments naming it then fill its 8
  // credits and the top's own buffers, which are alike for every slice, so every slice takes the same number.
  task automatic held_flush_every_slice();
    rop_frag_t f;
    rop_frag_t fine;
    int        base;
    int        taken [SLICES];
    int        slice;
    open_spread(7'd90, 7'd43);
    for (int k = 0; k < SLICES; k++)
      push_coarse(k % 2, spread[k], coarse_for(spread[k], 0, 0, 16'hFFFF, 24'h300000, PLANE_FLAT));
    settle_spread();
    for (int k = 0; k < SLICES; k++) begin
      res_hold = 1;
      f = coarse_for(spread[k], 1, 1, 16'hFFFF, 24'h300000, PLANE_FLAT);
      f.end_of_tile = 1;
      push_coarse(k % 2, spread[k], f);
      wait_taken();
      wait_cycles(100);
      fine = '{default: '0};
      fine.fine = 1;
      fine.epoch = epoch;
      fine.tile_x = tiles[spread[k]].x;
      fine.tile_y = tiles[spread[k]].y;
      fine.coverage = 16'h000F;
      fine.slice = 3'(tiles[spread[k]].slice);
      base = fine_takes;
      for (int i = 0; i < 24; i++) push_fine(i % 2, fine, BREACH_FINE);
      wait_cycles(150);
      slice = tiles[spread[k]].slice;
      taken[k] = fine_takes - base;
      note($sformatf("slice %0d with its flush held took %0d fine fragments", slice, taken[k]));
      if (taken[k] < 8)
        fail($sformatf("slice %0d with its flush held took %0d beats, fewer than its 8 credits", slice, taken[k]));
      if (taken[k] != taken[0])
        fail($sformatf("slice %0d with its flush held took %0d beats, slice %0d took %0d", slice, taken[k],
                       tiles[spread[0]].slice, taken[0]));
      res_hold = 0;
      wait_taken();
    end
    wait_idle();
  endtask

  // runs
  task automatic test_smoke();
    int id;
    rop_config_t cfg;
    configure(config_basic());
    shader_delay_min = 2;
    shader_delay_max = 24;
    shader_extra = 30;
    special_percent = 5;
    for (int k = 0; k < 4; k++) begin
      id = gen_tile(7'(3 + k), 7'(100 + k), k % 2);
      gen_random_program(id, 48, 50, PLANE_RANDOM, 24'h200000, 24'hE00000);
    end
    wait_idle();

    // random configurations
    for (int phase = 0; phase < 4; phase++) begin
      cfg = config_random();
      configure(cfg);
      for (int k = 0; k < 3; k++) begin
        id = gen_tile(7'(20 + 3 * phase + k), 7'(phase), (phase + k) % 2);
        gen_random_program(id, 40, 40, PLANE_RANDOM, 24'h000000, 24'hFFFFFF);
      end
      wait_idle();
    end

    // resolve corner cases: each sample written alone
    configure(config_basic());
    begin
      rop_config_t always_cfg;
      logic [15:0] corner [16][4] = '{
        '{16'h7E00, 16'h3C00, 16'h3C00, 16'h3C00},
        '{16'h7C00, 16'hFC00, 16'h0000, 16'h0000},
        '{16'h7C00, 16'h3C00, 16'h7C00, 16'h0000},
        '{16'hFC00, 16'h3C00, 16'h4000, 16'h0001},
        '{16'h0001, 16'h0001, 16'h0001, 16'h0000},
        '{16'h0001, 16'h0001, 16'h0000, 16'h0000},
        '{16'h7BFF, 16'h7BFF, 16'h7BFF, 16'h7BFE},
        '{16'h0400, 16'h8001, 16'h03FF, 16'h0002},
        '{16'h8000, 16'h8000, 16'h8000, 16'h8000},
        '{16'h3C00, 16'hBC00, 16'h4000, 16'hC000},
        '{16'h8001, 16'h0000, 16'h0000, 16'h0000},
        '{16'hFBFF, 16'hFBFF, 16'h7BFF, 16'hFBFF},
        '{16'h7C01, 16'h3C00, 16'h3C00, 16'h3C00},
        '{16'hFFFF, 16'h7C00, 16'h7C00, 16'h7C00},
        '{16'h3C01, 16'h3C00, 16'h3C00, 16'h3C00},
        '{16'h3C03, 16'h3C03, 16'h3C02, 16'h3C02}};
      rop_frag_t f;
      always_cfg = config_basic();
      always_cfg.depth_ctrl = 32'h17;
      configure(always_cfg);
      id = new_tile(7'd77, 7'd66, 0);
      for (int px = 0; px < 16; px++) begin
        for (int s = 0; s < 4; s++) begin
          f = coarse_for(id, px / 2 % 8, 0, 16'(1) << (4 * (px % 2) + s), 24'h400000, PLANE_FLAT);
          f.color = {corner[(px + 3) % 16][s], corner[(px + 2) % 16][s], corner[(px + 1) % 16][s], corner[px][s]};
          if (px >= 8) f.qy = 3'd1;
          push_coarse(0, id, f);
        end
      end
      f = coarse_for(id, 7, 7, 16'h0001, 24'h400000, PLANE_FLAT);
      f.end_of_tile = 1;
      push_coarse(0, id, f);
      wait_idle();
    end
    check_counters("smoke");

    // stencil functions in every slice and lane
    stencil_every_slice();
    check_counters("stencil functions");
  endtask

  task automatic test_throughput();
    int    ids [6];
    real   figure;
    configure(config_basic());
    special_percent = 2;
    for (int k = 0; k < 6; k++) begin
      ids[k] = gen_tile(7'(10 + k), 7'(20 + k), k % 2);
      gen_layer_program(ids[k], 19, PLANE_FLAT, 24'h800000, 24'd4);
    end
    while (source_unretired < 6) @(posedge clk);
    wait_cycles(300);
    window_takes = 0;
    window_cycles = 0;
    window_source_idle = 0;
    window_end_tiles = 0;
    window_active = 1;
    wait_cycles(4096);
    window_active = 0;
    figure = real'(window_takes) / real'(window_cycles);
    $display("FIGURE fragments_per_cycle %.4f", figure);
    note($sformatf("window of %0d cycles: %0d coarse fragments, %0d cycles with a port not presenting, %0d tiles ended",
                   window_cycles, window_takes, window_source_idle, window_end_tiles));
    if (window_end_tiles != 0) fail("a tile ended inside the throughput window");
    if (requests_seen != 0) fail("refinement requests in the throughput run");
    for (int k = 0; k < 6; k++)
      if (tiles[ids[k]].slice < 0) fail($sformatf("tile (%0d,%0d) has no slice after the window", tiles[ids[k]].x, tiles[ids[k]].y));
    if (figure < 1.49) fail($sformatf("fragments_per_cycle %.4f is below the specification's 1.49", figure));
    wait_idle();
    check_counters("throughput");
  endtask

  // Peak power: every quad of every tile refined, with both ports kept busy. A new tile goes to the port with
  // fewer tiles, the shader answers a request on its tile's port in the cycle after it is taken, and the tiles of
  // a port take turns, each with a fine fragment if one is ready, else a coarse beat, at most WORKLOAD_AHEAD
  // beats ahead of its requests so that no slice's input fills and holds up its port. Tile k of the first six
  // carries a partial second layer of k sixths, and the last six the reverse, so that flushes come at
  // different times, each overlapping other slices' work, and the last tiles end together.
  task automatic test_workload();
    int id;
    int extra;
    rop_config_t cfg;
    cfg = config_basic();
    cfg.edge_threshold = 32'h100;
    configure(cfg);
    shader_delay_min = 0;
    shader_delay_max = 0;
    shader_tile_port = 1;
    shader_extra = 0;
    special_percent = 2;
    source_tile_turns = 1;
    for (int k = 0; k < WORKLOAD_TILES; k++) begin
      id = gen_tile(7'(40 + k % 12), 7'(k / 12), -1);
      extra = 0;
      if (k < SLICES) extra = 64 * k / SLICES;
      else if (k >= WORKLOAD_TILES - SLICES) extra = 64 * (WORKLOAD_TILES - 1 - k) / SLICES;
      if (extra > 0) gen_layer_program(id, 2, PLANE_STEEP, 24'h800000, 24'h100000, extra);
      else gen_layer_program(id, 1, PLANE_STEEP, 24'h800000, 24'h100000);
    end
    wait_idle(30000);
    if (requests_seen != coarse_takes)
      fail($sformatf("%0d requests for %0d coarse fragments, every quad should be refined", requests_seen, coarse_takes));
    check_counters("workload");
  endtask

  task automatic test_refine();
    int          id;
    rop_frag_t   a;
    rop_frag_t   b;
    rop_frag_t   fine;
    rop_frag_t   f;
    int          k;
    rop_config_t cfg;
    cfg = config_basic();
    cfg.edge_threshold = 32'h100;
    configure(cfg);
    shader_delay_min = 0;
    shader_delay_max = 8;
    shader_extra = 30;
    special_percent = 3;
    latency_probe(7'd60);

    // directed cases in one tile, fine fragments released by hand
    shader_hold = 1;
    id = new_tile(7'd5, 7'd5, 0);

    // two primitives flagged on one quad
    a = coarse_for(id, 1, 1, 16'hFFFF, 24'h400000, PLANE_STEEP);
    b = coarse_for(id, 1, 1, 16'h00FF, 24'h300000, PLANE_STEEP);
    push_coarse(0, id, a);
    push_coarse(0, id, b);
    wait_request(a.source_id);
    wait_request(b.source_id);
    release_fines(a.source_id, 1);
    wait_taken();
    release_fines(b.source_id, 0);
    wait_taken();

    // equal depth, B's fine fragments first
    a = coarse_for(id, 2, 2, 16'hFFFF, 24'h500000, PLANE_STEEP);
    b = a;
    b.source_id = take_source_id();
    b.color = random_color(0);
    push_coarse(0, id, a);
    push_coarse(0, id, b);
    wait_request(a.source_id);
    wait_request(b.source_id);
    release_fines(b.source_id, 1);
    wait_taken();
    release_fines(a.source_id, 0);
    wait_taken();

    // a fine fragment chasing a coarse fragment into the same pixel in the next cycle
    a = coarse_for(id, 3, 3, 16'hFFFF, 24'h600000, PLANE_STEEP);
    push_coarse(0, id, a);
    wait_request(a.source_id);
    b = coarse_for(id, 3, 3, 16'h3000, 24'h100000, PLANE_FLAT);
    push_coarse(0, id, b);
    k = held_index(a.source_id, 3);
    if (k >= 0) begin
      fine = held_fines[k].f;
      fine.coverage = 16'h000F;
      held_fines.delete(k);
      push_fine(0, fine);
    end
    release_fines(a.source_id, 1);
    wait_taken();

    // the same on two ports in one cycle
    a = coarse_for(id, 4, 4, 16'hFFFF, 24'h600000, PLANE_STEEP);
    push_coarse(0, id, a);
    wait_request(a.source_id);
    b = coarse_for(id, 4, 4, 16'h000F, 24'h100000, PLANE_FLAT);
    push_coarse(0, id, b);
    release_fines(a.source_id, 1, 4'b0001);
    wait_taken();
    release_fines(a.source_id, 0);
    wait_taken();

    // coarse B fails where A was flagged, so A's fine fragments write
    a = coarse_for(id, 5, 5, 16'hFFFF, 24'h200000, PLANE_STEEP);
    b = coarse_for(id, 5, 5, 16'hFFFF, 24'hF00000, PLANE_FLAT);
    push_coarse(0, id, a);
    push_coarse(0, id, b);
    wait_request(a.source_id);
    release_fines(a.source_id, 1);
    wait_taken();

    // A's fine fragments, then coarse B passes
    a = coarse_for(id, 6, 6, 16'hFFFF, 24'h600000, PLANE_STEEP);
    push_coarse(0, id, a);
    wait_request(a.source_id);
    release_fines(a.source_id, 1);
    wait_taken();
    b = coarse_for(id, 6, 6, 16'h0FF0, 24'h100000, PLANE_FLAT);
    b.end_of_tile = 1;
    push_coarse(0, id, b);
    wait_idle();

    // an entry freed by the fine fragment just ahead of a flagged beat is the lowest free one
    id = new_tile(7'd6, 7'd5, 0);
    a = coarse_for(id, 0, 0, 16'hFFFF, 24'h600000, PLANE_STEEP);
    b = coarse_for(id, 1, 0, 16'hFFFF, 24'h600000, PLANE_STEEP);
    push_coarse(0, id, a);
    push_coarse(0, id, b);
    wait_request(a.source_id);
    wait_request(b.source_id);
    release_fines(a.source_id, 0);
    f = coarse_for(id, 2, 0, 16'hFFFF, 24'h600000, PLANE_STEEP);
    push_coarse(0, id, f);
    wait_request(f.source_id);
    release_fines(b.source_id, 1);
    release_fines(f.source_id, 1);
    wait_taken();

    // the same with requests waiting behind a stalled request port
    a = coarse_for(id, 3, 0, 16'hFFFF, 24'h600000, PLANE_STEEP);
    push_coarse(0, id, a);
    wait_request(a.source_id);
    req_ready_percent = 0;
    for (int q = 0; q < 4; q++) push_coarse(0, id, coarse_for(id, q, 1, 16'hFFFF, 24'h600000, PLANE_STEEP));
    wait_taken();
    wait_cycles(30);
    release_fines(a.source_id, 0);
    f = coarse_for(id, 4, 0, 16'hFFFF, 24'h600000, PLANE_STEEP);
    push_coarse(0, id, f);
    wait_taken();
    wait_cycles(30);
    req_ready_percent = 100;
    wait_request(f.source_id);
    wait_cycles(30);
    release_all_fines();
    f = coarse_for(id, 7, 7, 16'hFFFF, 24'h100000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(0, id, f);
    wait_idle();

    // random refinement with overdraw, fine fragments on both ports
    shader_hold = 0;
    shader_delay_max = 40;
    for (int t = 0; t < 6; t++) begin
      id = gen_tile(7'(70 + t), 7'(t), t % 2);
      gen_random_program(id, 72, 60, PLANE_RANDOM, 24'h100000, 24'hF00000);
    end
    wait_idle();
    check_counters("refine");

    // fine fragment bursts into each busy slice
    fine_burst_every_slice();
    check_counters("fine fragment bursts");

    // ports stall behind a slice whose flush is held
    held_flush_every_slice();
    check_counters("held flushes");
  endtask

  task automatic test_backpressure();
    int id;
    rop_config_t cfg;
    cfg = config_basic();
    configure(cfg);
    shader_delay_min = 0;
    shader_delay_max = 30;
    shader_extra = 20;
    special_percent = 3;
    req_ready_percent = 40;
    res_ready_percent = 30;
    for (int k = 0; k < 10; k++) begin
      id = gen_tile(7'(k), 7'(50 + k), k % 2);
      gen_random_program(id, 56, 60, PLANE_RANDOM, 24'h100000, 24'hF00000);
    end
    while (backlog.size() > 4) begin
      wait_cycles(200);
      req_ready_percent = (req_ready_percent == 40) ? 5 : 40;
    end
    req_ready_percent = 60;
    wait_idle(40000);
    req_ready_percent = 100;
    res_ready_percent = 100;
    latency_probe(7'd90);
    check_counters("backpressure");
  endtask

  task automatic test_core_reset();
    int          id;
    int          first;
    rop_config_t cfg;
    rop_frag_t   f;
    logic [31:0] value;

    // programmed so that the first fragment after the reset depends on every register a depth test reads
    cfg = config_basic();
    cfg.depth_ctrl = 32'h1C;
    cfg.stencil_ctrl = 32'h005A_0A9A;
    cfg.stencil_mask = 32'h0000_0FF0;
    cfg.edge_threshold = 32'h300;
    cfg.clear_depth = 32'h5380_0000;
    configure(cfg);
    shader_delay_min = 0;
    shader_delay_max = 16;
    special_percent = 3;

    // a status count that the reset must keep
    id = new_tile(7'd1, 7'd1, 0);
    push_coarse(0, id, coarse_for(id, 0, 0, 16'hFFFF, 24'h900000, PLANE_FLAT));
    wait_taken();
    push_coarse(1, id, coarse_for(id, 1, 1, 16'hFFFF, 24'h900000, PLANE_FLAT), BREACH_PORT);
    wait_taken();
    wait_idle_tile(id);
    f = coarse_for(id, 2, 2, 16'hFFFF, 24'h900000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(0, id, f);
    wait_idle();

    // traffic on four slices, slow shader so refinements are outstanding
    shader_delay_min = 40;
    shader_delay_max = 120;
    for (int k = 0; k < 4; k++) begin
      id = gen_tile(7'(30 + k), 7'(30), k % 2);
      gen_random_program(id, 64, 60, PLANE_STEEP, 24'h900000, 24'hF00000);
    end
    wait_cycles(260);
    if (fine_pool.size() == 0) note("no fine fragment outstanding at the core reset");

    // fragments for the first cycle after the reset, one on each port
    for (int port = 0; port < 2; port++) begin
      id = new_tile(7'(30 + port), 7'd30, port);
      f = coarse_for(id, 0, 0, 16'hFFFF, 24'h7FFD00, PLANE_FLAT);
      f.dzdx = 24'h300;
      post_reset_items[port].push_back('{f: f, tile: id, breach: BREACH_NONE});
      if (port == 0) begin
        f = coarse_for(id, 0, 0, 16'h0FF0, 24'h900000, PLANE_FLAT);
        post_reset_items[port].push_back('{f: f, tile: id, breach: BREACH_NONE});
        f = coarse_for(id, 1, 0, 16'hFFFF, 24'h700000, PLANE_FLAT);
        post_reset_items[port].push_back('{f: f, tile: id, breach: BREACH_NONE});
      end
      f = coarse_for(id, 2, 0, 16'hFFFF, 24'h900000, PLANE_FLAT);
      f.end_of_tile = 1;
      post_reset_items[port].push_back('{f: f, tile: id, breach: BREACH_NONE});
    end
    backlog.delete();
    core_reset(6);
    first = core_release_cycle;
    wait_cycles(60);
    for (int port = 0; port < 2; port++) begin
      if (first_take[port] < 0)
        fail($sformatf("the fragment presented on port %0d after the core reset was not taken", port));
      else if (first_take[port] - first > 41)
        fail($sformatf("first fragment on port %0d taken %0d cycles after rst_n rose", port, first_take[port] - first));
      else
        note($sformatf("first fragment on port %0d taken %0d cycles after rst_n rose", port, first_take[port] - first));
    end
    if (new_epoch_seen < 2) fail("no new epoch message after the core reset");
    wait_idle();
    if (exp_count[CNT_STALE] == 0) note("no stale fine fragment was sent after the core reset");

    // afresh, on the same tile positions
    shader_delay_min = 0;
    shader_delay_max = 30;
    for (int k = 0; k < 6; k++) begin
      id = gen_tile(7'(30 + k), 7'(30), k % 2);
      gen_random_program(id, 48, 60, PLANE_RANDOM, 24'h900000, 24'hF00000);
    end
    wait_idle();
    check_counters("core reset");
    reg_check(REG_DEPTH_CTRL, "core reset keeps registers");
    reg_check(REG_CLEAR_DEPTH, "core reset keeps registers");
    reg_check(REG_STATUS, "status after the core reset");
    reg_read_word(REG_STAT_STALE_FINE, value);
    note($sformatf("STAT_STALE_FINE %0d", value));
  endtask

  task automatic test_ctl_reset();
    int          id;
    int          flagged_tile;
    int          read_id;
    bit          ctl_edge_at_first_fall;
    rop_config_t cfg;
    rop_frag_t   f;
    rop_frag_t   a;

    // an earlier core reset leaves epoch 1
    core_reset(6);
    wait_cycles(48);
    if (epoch != 2'd1) fail("epoch is not 1 after one core reset");
    reg_check(REG_STATUS, "status after the core reset");

    // programmed: depth writes on and a high threshold; the traffic below resolves alike under the defaults
    cfg = config_default();
    cfg.depth_ctrl = 32'h1B;
    cfg.edge_threshold = 32'h4000;
    configure(cfg);
    shader_hold = 1;
    special_percent = 2;

    // a refinement issued before the control reset
    flagged_tile = new_tile(7'd8, 7'd8, 0);
    a = coarse_for(flagged_tile, 0, 0, 16'hFFFF, 24'h800000, PLANE_STEEP);
    a.dzdx = 24'h8000;
    push_coarse(0, flagged_tile, a);
    wait_request(a.source_id);
    for (int q = 1; q < 64; q++) begin
      f = coarse_for(flagged_tile, q % 8, q / 8, 16'hFFFF, 24'h700000 - 24'(q), PLANE_FLAT);
      tiles[flagged_tile].beats.push_back(f);
    end
    f = coarse_for(flagged_tile, 7, 7, 16'hFFFF, 24'h600000, PLANE_FLAT);
    f.end_of_tile = 1;
    tiles[flagged_tile].beats.push_back(f);
    for (int k = 0; k < 5; k++) begin
      id = gen_tile(7'(9 + k), 7'd8, (k + 1) % 2);
      gen_layer_program(id, 3, PLANE_FLAT, 24'h800000, 24'd16);
    end
    wait_cycles(150);

    // control reset in mid-traffic, then a read at the first control edge after it
    takes_in_ctl_reset = 0;
    ctl_reset_hold = 6;
    while (ctl_rst_n_drive) @(posedge clk);
    ctl_edge_at_first_fall = fall_was_ctl_edge;
    axi_queue.push_back('{kind: AXI_READ, addr: REG_DEPTH_CTRL, data: 32'd0, strb: 4'h0, id: axi_next_id});
    read_id = axi_next_id++;
    while (!axi_done.exists(read_id)) @(posedge clk);
    if (takes_in_ctl_reset == 0) fail("no fragment taken while ctl_rst_n was low");
    if (!axi_accept_cycle.exists(read_id) || axi_accept_cycle[read_id] - ctl_release_cycle > 8)
      fail($sformatf("AXI read after the control reset accepted %0d cycles after ctl_rst_n rose",
                     axi_accept_cycle.exists(read_id) ? axi_accept_cycle[read_id] - ctl_release_cycle : -1));
    else note($sformatf("AXI read after the control reset accepted %0d cycles after ctl_rst_n rose",
                        axi_accept_cycle[read_id] - ctl_release_cycle));
    if (axi_result_data[read_id] !== 32'h13) fail($sformatf("DEPTH_CTRL reads 0x%08h after the control reset", axi_result_data[read_id]));

    // the refinement completes normally
    release_fines(a.source_id, 1);
    for (int a_reg = 0; a_reg < 'h54; a_reg += 4) reg_check(12'(a_reg), "after the control reset");
    wait_idle();
    cfg_now = config_default();

    // a second control reset, its pin falling on the other kind of core edge
    ctl_reset_align = ctl_edge_at_first_fall ? 0 : 1;
    ctl_reset_hold = 6;
    while (ctl_rst_n_drive) @(posedge clk);
    axi_queue.push_back('{kind: AXI_READ, addr: REG_STATUS, data: 32'd0, strb: 4'h0, id: axi_next_id});
    read_id = axi_next_id++;
    while (!axi_done.exists(read_id)) @(posedge clk);
    if (!axi_accept_cycle.exists(read_id) || axi_accept_cycle[read_id] - ctl_release_cycle > 8)
      fail("AXI read after the second control reset accepted late");
    ctl_reset_align = -1;
    for (int a_reg = 0; a_reg < 'h54; a_reg += 4) reg_check(12'(a_reg), "after the second control reset");

    // default configuration in the slices: no depth writes, threshold 0x100
    shader_hold = 0;
    id = new_tile(7'd8, 7'd8, 1);
    push_coarse(1, id, coarse_for(id, 0, 0, 16'hFFFF, 24'h000100, PLANE_FLAT));
    push_coarse(1, id, coarse_for(id, 0, 0, 16'hFFFF, 24'h000200, PLANE_FLAT));
    a = coarse_for(id, 1, 1, 16'hFFFF, 24'h400000, PLANE_FLAT);
    a.dzdx = 24'h800;
    push_coarse(1, id, a);
    f = coarse_for(id, 2, 2, 16'hFFFF, 24'h400000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(1, id, f);
    wait_request(a.source_id);
    wait_idle();
    check_counters("control reset");
    reg_check(REG_STATUS, "status after the control reset");
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] data;
    logic [3:0]  strb;
    logic [11:0] unmapped [6] = '{12'h020, 12'h03C, 12'h058, 12'h05C, 12'h100, 12'hFFC};
    int          id;
    int          tile;
    rop_frag_t   f;
    rop_frag_t   fine;

    // reset values
    for (int a = 0; a < 'h60; a += 4) reg_check(12'(a), "reset value");

    // unmapped addresses
    axi_ready_percent = 60;
    foreach (unmapped[k]) begin
      reg_write_word(unmapped[k], 32'hFFFF_FFFF);
      reg_check(unmapped[k], "unmapped address");
    end
    for (int a = 0; a < 'h60; a += 4) reg_check(12'(a), "after writes to unmapped addresses");

    // strobes and reserved bits
    for (int a = int'(REG_DEPTH_CTRL); a <= int'(REG_CLEAR_COLOR_BA); a += 4) begin
      reg_write_word(12'(a), 32'hFFFF_FFFF);
      reg_check(12'(a), "all ones");
      for (int n = 0; n < 3; n++) begin
        data = $urandom;
        strb = 4'($urandom);
        reg_write_word(12'(a), data, strb);
        reg_check(12'(a), "strobed write");
      end
    end

    // byte offsets are not decoded; read-only registers ignore writes
    reg_write_word(12'h00B, 32'h0012_3456);
    reg_check(REG_STENCIL_CTRL, "write at a byte offset");
    reg_check(12'h006, "read at a byte offset");
    reg_write_word(REG_ID, 32'h0);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    reg_check(REG_ID, "write to ID");
    reg_check(REG_STATUS, "write to STATUS");

    // write and read together: the write goes first
    axi_ready_percent = 100;
    data = 32'h00AB_CDEF;
    axi_transfer(AXI_WRITE_READ, REG_EDGE_THRESHOLD, data, 4'hF, id);
    if (axi_result_data[id] !== 32'h00AB_CDEF) fail($sformatf("read issued with a write returned 0x%08h", axi_result_data[id]));
    reg_write_word(REG_CLEAR_COLOR_RG, 32'h1234_5678);
    reg_check(REG_CLEAR_COLOR_RG, "read after write");

    // transfers that last only a core cycle between control edges are not seen
    reg_read_word(REG_DEPTH_CTRL, value);
    axi_transfer(AXI_GHOST_WRITE, REG_DEPTH_CTRL, value ^ 32'h0000_0007, 4'hF, id);
    axi_transfer(AXI_GHOST_READ, REG_ID, 32'd0, 4'h0, id);
    wait_cycles(30);
    reg_check(REG_DEPTH_CTRL, "write lasting a core cycle between control edges");

    // every status counter counts, a configuration write clears none, a clear clears only its own
    configure(config_basic());
    shader_hold = 1;
    tile = new_tile(7'd2, 7'd3, 0);
    push_coarse(0, tile, coarse_for(tile, 0, 0, 16'hFFFF, 24'h400000, PLANE_FLAT));
    wait_taken();
    push_coarse(1, tile, coarse_for(tile, 1, 0, 16'hFFFF, 24'h400000, PLANE_FLAT), BREACH_PORT);
    wait_taken();
    push_coarse(0, tile, coarse_for(tile, 2, 0, 16'hFFFF, 24'h400000, PLANE_FLAT), BREACH_EPOCH);
    f = coarse_for(tile, 3, 3, 16'hFFFF, 24'h400000, PLANE_STEEP);
    push_coarse(0, tile, f);
    wait_request(f.source_id);
    fine = held_fines[held_index(f.source_id, 0)].f;
    release_fines(f.source_id, 0);
    push_fine(0, fine, BREACH_FINE);
    fine.epoch = epoch - 2'd1;
    push_fine(1, fine, BREACH_FINE);
    wait_taken();
    f = coarse_for(tile, 7, 7, 16'hFFFF, 24'h300000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(0, tile, f);
    wait_idle();
    tile = new_tile(7'd2, 7'd4, 1);
    fill_tracker(tile, 1);
    shader_hold = 0;
    wait_idle();
    for (int i = 0; i < 5; i++)
      if (exp_count[i] == 0) fail($sformatf("counter %0d has no event before the clear test", i));
    check_counters("counters");
    reg_write_word(REG_EDGE_THRESHOLD, 32'h100);
    reg_write_word(REG_STATUS, 32'hFFFF_FFFF);
    check_counters("counters after a configuration write");
    for (int i = 0; i < 5; i++) begin
      reg_write_word(REG_STAT_DROPPED_FLAGS + 12'(4 * i), 32'd0);
      check_counters($sformatf("counters after clearing counter %0d", i));
    end
    reg_check(REG_STATUS, "status at the end");
  endtask

  task automatic test_idle();
    configure(config_basic());
    wait_cycles(64);
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    for (int i = 0; i < 2200; i++) begin
      @(posedge clk);
      if (req_valid !== 1'b0 || res_valid !== 1'b0) fail("output while idle");
    end
    $display("FIGURE idle_end_ns %0d", int'($realtime));
  endtask

  // test_mode high and scan_en low from power-up, as in a capture: the core and the control registers run
  // from scan_clk, with every clock gate on its functional enable
  task automatic test_scan_clock();
    int id;
    rop_config_t cfg;
    cfg = config_basic();
    cfg.edge_threshold = 32'h100;
    configure(cfg);
    shader_delay_min = 2;
    shader_delay_max = 16;
    shader_extra = 0;
    special_percent = 2;
    for (int k = 0; k < 3; k++) begin
      id = gen_tile(7'(60 + k), 7'(30 + k), k % 2);
      gen_random_program(id, 24, 60, PLANE_STEEP, 24'h200000, 24'hE00000);
    end
    wait_idle();
    if (requests_seen == 0) fail("no refinement request in the scan clock run");
    reg_check(REG_STATUS, "status after the scan clock run");
    check_counters("scan clock");
  endtask

  // A source past its credits with req_ready low. Four tiles on port 1 fill the request port with their
  // credit messages, then a tile on port 0 is sent a number of full-coverage coarse beats, those past its
  // 32 credits breaking rule 4. No quad is flagged, so every beat returns a credit. The cluster may hold
  // the tile's beats while its credits wait, so req_ready rises once the port has taken nothing for
  // OVERRUN_QUIET cycles. The tile's credit messages must add up to its beats before its end of tile.
  localparam int OVERRUN_QUIET = 100;

  task automatic credit_overrun_round(int beats, logic [6:0] y);
    int          holders [4];
    int          id;
    int          start;
    int          last_take;
    int          taken;
    int          taken_low;
    int          moved;
    int          outstanding;
    bench_tile   t;
    rop_frag_t   f;
    string       counts;

    // credit messages waiting in the request port
    req_ready_percent = 0;
    for (int k = 0; k < 4; k++) begin
      holders[k] = new_tile(7'(20 + k), y, 1);
      for (int q = 0; q < 4; q++)
        push_coarse(1, holders[k], coarse_for(holders[k], q, 0, 16'hFFFF, 24'h400000, PLANE_FLAT));
    end
    wait_taken();
    wait_cycles(40);

    // the overrunning tile
    id = new_tile(7'd24, y, 0);
    t = tiles[id];
    for (int q = 0; q < beats; q++)
      push_coarse(0, id, coarse_for(id, q % 8, (q / 8) % 8, 16'hFFFF, 24'h400000 - 24'(q), PLANE_FLAT),
                  q >= TILE_CREDITS ? BREACH_CREDIT : BREACH_NONE);
    start = cycle;
    last_take = cycle;
    taken = 0;
    while (cycle - last_take <= OVERRUN_QUIET && cycle - start < 4 * beats + 1000) begin
      @(posedge clk);
      if (t.coarse_taken != taken) begin
        taken = t.coarse_taken;
        last_take = cycle;
      end
    end
    taken_low = t.coarse_taken;

    // the rest of the beats and every credit message of the five tiles, until nothing has moved for
    // OVERRUN_QUIET cycles
    req_ready_percent = 100;
    last_take = cycle;
    moved = -1;
    forever begin
      outstanding = beats - t.coarse_taken + t.due - t.returned;
      foreach (holders[k]) outstanding += tiles[holders[k]].due - tiles[holders[k]].returned;
      if (outstanding == 0 || cycle - last_take > OVERRUN_QUIET) break;
      if (outstanding != moved) begin
        moved = outstanding;
        last_take = cycle;
      end
      @(posedge clk);
    end
    counts = t.credit_counts.size() == 0 ? " none" : "";
    foreach (t.credit_counts[k]) counts = {counts, $sformatf(" %0d", t.credit_counts[k])};
    note($sformatf("tile (%0d,%0d): %0d of %0d beats taken with req_ready low, credit messages:%s",
                   t.x, t.y, taken_low, beats, counts));
    if (t.coarse_taken != beats)
      fail($sformatf("tile (%0d,%0d): %0d of %0d coarse beats taken", t.x, t.y, t.coarse_taken, beats));
    if (t.returned != beats)
      fail($sformatf("tile (%0d,%0d): credit messages carry %0d credits for %0d unflagged beats, before its end of tile",
                     t.x, t.y, t.returned, beats));
    foreach (holders[k])
      if (tiles[holders[k]].returned != 4)
        fail($sformatf("tile (%0d,%0d): credit messages carry %0d credits for 4 unflagged beats",
                       tiles[holders[k]].x, tiles[holders[k]].y, tiles[holders[k]].returned));

    // End of tile for all five. A tile whose credits did not all come back may hold none, and its source
    // then breaks rule 4 once more to close it.
    foreach (holders[k]) begin
      f = coarse_for(holders[k], 7, 7, 16'hFFFF, 24'h300000, PLANE_FLAT);
      f.end_of_tile = 1;
      push_coarse(1, holders[k], f);
    end
    f = coarse_for(id, 7, 7, 16'hFFFF, 24'h300000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(0, id, f, t.credits > 0 ? BREACH_NONE : BREACH_CREDIT);
    wait_idle();
  endtask

  task automatic test_credit_overrun();
    int          beats [4] = '{33, 60, 64, 80};
    rop_config_t cfg;
    cfg = config_basic();
    cfg.edge_threshold = 32'hFFFFFF;
    configure(cfg);
    foreach (beats[k]) credit_overrun_round(beats[k], 7'(60 + k));
    if (requests_seen != 0) fail("refinement requests with EDGE_THRESHOLD at its maximum");
    check_counters("credit overrun");
  endtask

  task automatic test_rules();
    int          id;
    int          six [6];
    int          late;
    logic [31:0] status;
    rop_frag_t   f;
    rop_frag_t   fine;
    configure(config_basic());
    special_percent = 3;
    shader_delay_min = 0;
    shader_delay_max = 10;

    // rule 2: a coarse beat of a tile on the other port is processed and counted
    id = new_tile(7'd1, 7'd2, 0);
    push_coarse(0, id, coarse_for(id, 0, 0, 16'hFFFF, 24'h400000, PLANE_RANDOM));
    wait_taken();
    push_coarse(1, id, coarse_for(id, 1, 1, 16'hFFFF, 24'h400000, PLANE_FLAT), BREACH_PORT);
    wait_taken();
    wait_idle_tile(id);
    f = coarse_for(id, 0, 0, 16'h0F0F, 24'h300000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(0, id, f);
    wait_idle();

    // a coarse beat with an old epoch is discarded
    id = new_tile(7'd1, 7'd3, 0);
    push_coarse(0, id, coarse_for(id, 0, 0, 16'hFFFF, 24'h400000, PLANE_FLAT), BREACH_EPOCH);
    wait_taken();

    // rule 3: a coarse beat between end of tile and retire is discarded
    res_hold = 1;
    id = new_tile(7'd1, 7'd4, 1);
    push_coarse(1, id, coarse_for(id, 2, 2, 16'hFFFF, 24'h400000, PLANE_FLAT));
    f = coarse_for(id, 3, 3, 16'hFFFF, 24'h400000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(1, id, f);
    push_coarse(1, id, coarse_for(id, 3, 3, 16'hFFFF, 24'h100000, PLANE_FLAT), BREACH_AFTER_END);
    wait_taken();
    wait_cycles(60);
    res_hold = 0;
    wait_idle();

    // rule 1: a seventh tile waits for a retire
    for (int k = 0; k < 6; k++) begin
      six[k] = new_tile(7'(10 + k), 7'd10, k % 2);
      push_coarse(k % 2, six[k], coarse_for(six[k], k, 0, 16'hFFFF, 24'h400000, PLANE_FLAT));
    end
    wait_taken();
    wait_cycles(40);
    reg_read_word(REG_STATUS, status);
    if (status !== (status_expect() | 32'h0000_3F00))
      fail($sformatf("STATUS reads 0x%08h with six tiles open, expected 0x%08h", status, status_expect() | 32'h0000_3F00));
    res_hold = 1;
    f = coarse_for(six[0], 1, 1, 16'hFFFF, 24'h400000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(0, six[0], f);
    late = new_tile(7'd16, 7'd10, 0);
    push_coarse(0, late, coarse_for(late, 4, 4, 16'hFFFF, 24'h400000, PLANE_FLAT), BREACH_SEVENTH);
    wait_cycles(80);
    if (tiles[late].taken_any) note("the seventh tile's first beat was taken before a slice was free");
    res_hold = 0;
    wait_taken(600);
    for (int k = 1; k < 6; k++) begin
      f = coarse_for(six[k], 2, 2, 16'hFFFF, 24'h300000, PLANE_FLAT);
      f.end_of_tile = 1;
      push_coarse(k % 2, six[k], f);
    end
    f = coarse_for(late, 5, 5, 16'hFFFF, 24'h300000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(0, late, f);
    wait_idle();

    // discarded fine fragments: settled pixel, pixel outside the quad, free entry, old epoch
    shader_hold = 1;
    id = new_tile(7'd2, 7'd2, 0);
    f = coarse_for(id, 2, 3, 16'hFFFF, 24'h400000, PLANE_STEEP);
    push_coarse(0, id, f);
    wait_request(f.source_id);
    fine = held_fines[held_index(f.source_id, 0)].f;
    release_fines(f.source_id, 1, 4'b0001);
    push_fine(1, fine, BREACH_FINE);
    fine.px = 4'd0;
    fine.py = 4'd0;
    push_fine(1, fine, BREACH_FINE);
    release_fines(f.source_id, 1, 4'b1110);
    wait_taken();
    wait_cycles(20);
    fine.px = {f.qx, 1'b1};
    fine.py = {f.qy, 1'b1};
    push_fine(1, fine, BREACH_FINE);
    fine.epoch = epoch - 2'd1;
    push_fine(0, fine, BREACH_FINE);
    wait_taken();
    f = coarse_for(id, 0, 0, 16'hFFFF, 24'h300000, PLANE_FLAT);
    f.end_of_tile = 1;
    push_coarse(0, id, f);
    wait_idle();

    // rule 4 broken: a 33rd flagged quad finds the tracker full
    id = new_tile(7'd3, 7'd3, 1);
    fill_tracker(id, 1);
    shader_hold = 0;
    wait_idle();

    // a fine fragment for a slice that holds no tile names a free entry
    fine = '{default: '0};
    fine.fine = 1;
    fine.epoch = epoch;
    fine.tile_x = 7'd3;
    fine.tile_y = 7'd3;
    fine.coverage = 16'h000F;
    fine.slice = 3'd2;
    push_fine(0, fine, BREACH_FINE);
    wait_taken();
    wait_cycles(30);
    check_counters("rules");

    // rule 4 broken in every slice, and later coarse fragments on quads with refinements outstanding
    tracker_every_slice();
    check_counters("tracker in every slice");
  endtask

  // main
  initial begin
    cycle = 0;
    errors = 0;
    finishing = 0;
    epoch = 2'd0;
    both_reset = 1;
    cfg_now = config_default();
    for (int i = 0; i < 5; i++) exp_count[i] = 0;
    reg_reset_expect();
    next_tile_id = 0;
    source_unretired = 0;
    next_source_id = 16'd0;
    presenting[0] = 0;
    presenting[1] = 0;
    rr[0] = 0;
    rr[1] = 0;
    generator_on = 1;
    fine_percent = 50;
    source_tile_turns = 0;
    coarse_takes = 0;
    fine_takes = 0;
    first_take[0] = 0;
    first_take[1] = 0;
    shader_hold = 0;
    shader_delay_min = 0;
    shader_delay_max = 20;
    shader_port = -1;
    shader_tile_port = 0;
    shader_extra = 20;
    special_percent = 3;
    req_ready_percent = 100;
    res_ready_percent = 100;
    res_hold = 0;
    req_pending = 0;
    res_pending = 0;
    expect_new_epoch = 0;
    new_epoch_seen = 0;
    requests_seen = 0;
    credits_seen = 0;
    retired_seen = 0;
    res_beats_seen = 0;
    latency_max = 0;
    core_reset_hold = 8;
    ctl_reset_hold = 8;
    rst_n_drive = 0;
    ctl_rst_n_drive = 0;
    core_release_cycle = 0;
    ctl_release_cycle = 0;
    core_fall_cycle = 0;
    ctl_fall_cycle = 0;
    ctl_reset_align = -1;
    phase_prev = 1'b0;
    ctl_rst_prev = 1'b0;
    axi_busy = 0;
    axi_next_id = 0;
    axi_ready_percent = 100;
    ghost_clear = 0;
    ghost_until = 0;
    skip_stability = 0;
    b_wait = 0;
    r_wait = 0;
    window_active = 0;
    max_cycles = 60000;
    banks_mapped = 0;
    quiet_cycles = 0;
    idle_cycles_checked = 0;
    foreach (first_read[s]) begin
      first_read[s] = -1;
      idle_reported[s] = 0;
      slice_edges_before[s] = 0;
      slice_reads_before[s] = 0;
    end

    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    frag_valid_d[0] = 1'b0;
    frag_valid_d[1] = 1'b0;
    frag_data_d[0] = '0;
    frag_data_d[1] = '0;
    req_ready = 1'b0;
    res_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    slice_scan_in = '0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    test_mode = test_name == "scan_clock";
    case (test_name)
      "throughput": max_cycles = 20000;
      "workload": max_cycles = 30000;
      "idle": max_cycles = 5000;
      default: max_cycles = 60000;
    endcase

    bring_up();
    case (test_name)
      "smoke":        test_smoke();
      "throughput":   test_throughput();
      "workload":     test_workload();
      "refine":       test_refine();
      "backpressure": test_backpressure();
      "core_reset":   test_core_reset();
      "ctl_reset":    test_ctl_reset();
      "axi":          test_axi();
      "idle":         test_idle();
      "rules":        test_rules();
      "scan_clock":   test_scan_clock();
      "credit_overrun": test_credit_overrun();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (!bench_idle()) fail("traffic left at the end of the run");
    idle_tail();
    note($sformatf("largest request latency from the port: %0d cycles", latency_max));
    finish_bench();
  end

endmodule
