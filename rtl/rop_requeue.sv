// Requeue tracker: 32 refinement entries, the request register and the credit returns.
// All work happens at D, one operation a cycle in operation order. A flagged coarse fragment takes
// the lowest free entry and its request goes straight into the request register, or waits as
// pending while that register is held. Every coarse operation takes its passing samples out of the
// remaining coverage of the older entries of its quad; a fine fragment writes its own coverage
// within its entry's remaining coverage of its pixel and settles the pixel, and the entry is freed
// with a credit when every owed pixel is settled.
module rop_requeue #(
  parameter  int LANES      = 4,
  localparam int ROUNDS     = (4 + LANES - 1) / LANES,
  localparam int ROUND_BITS = ROUNDS > 1 ? $clog2(ROUNDS) : 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  d_valid,
  input  logic                  d_fine,
  input  logic                  d_first,
  input  logic                  d_last,
  input  logic [3:0]            d_x,
  input  logic [3:0]            d_y,
  input  logic [ROUND_BITS-1:0] d_round,
  input  logic [3:0]            d_cover,
  input  logic [4:0]            d_entry,
  input  logic [15:0]           d_source,
  input  logic [LANES-1:0]      d_passed,
  input  logic                  d_flag,

  output logic [3:0]            fine_mask,
  output logic                  write_ok,
  output logic                  tracker_empty,
  output logic                  tracker_busy,

  output logic                  req_valid,
  input  logic                  req_ready,
  output logic [42:0]           req_slot,
  output logic [1:0]            req_done,
  output logic                  stat_dropped,
  output logic                  stat_discarded
);

  // Operation at D
  logic        coarse;
  logic        fine;
  logic [5:0]  quad;
  logic [1:0]  pixel;
  logic [15:0] passed_samples;
  logic [15:0] fragment_passed;
  logic [15:0] refine_coverage;

  assign coarse = d_valid && !d_fine;
  assign fine   = d_valid && d_fine;
  assign quad   = {d_y[3:1], d_x[3:1]};
  assign pixel  = {d_y[0], d_x[0]};

  always_comb begin
    passed_samples = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int sample;
      sample = lane + int'(d_round) * LANES;
      if (sample < 4) begin
        passed_samples[4 * int'(pixel) + sample] = d_passed[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coarse) begin
      fragment_passed <= (d_first ? 16'h0000 : fragment_passed) | passed_samples;
    end
  end

  assign refine_coverage = fragment_passed | passed_samples;

  // Entries
  logic [31:0] entry_valid;
  logic [31:0] entry_pending;
  logic [5:0]  entry_quad [32];
  logic [15:0] entry_source [32];
  logic [15:0] entry_refine [32];
  logic [15:0] entry_remain [32];
  logic [3:0]  entry_settled [32];
  logic [3:0]  entry_owed [32];

  // Allocation
  logic        tracker_full;
  logic        flagged;
  logic        allocate;
  logic        dropped;
  logic [31:0] lowest_free_next;
  logic [31:0] lowest_free;
  logic [31:0] freed_last;
  logic [31:0] allocate_select;
  logic [4:0]  free_entry;
  logic [31:0] free_select;

  assign tracker_full = &entry_valid;
  assign flagged      = coarse && d_last && d_flag;
  assign allocate     = flagged && !tracker_full;
  assign dropped      = flagged && tracker_full;
  assign write_ok     = !d_flag || tracker_full;

  always_comb begin
    lowest_free_next = '0;
    for (int e = 31; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        lowest_free_next = 32'd1 << e;
      end
    end
  end

  // The lowest free entry is found a cycle ahead; allocations are at least four cycles apart, so it
  // is still free. If the tracker was full a cycle ago, the entry freed in that cycle is taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lowest_free <= '0;
      freed_last  <= '0;
    end else begin
      lowest_free <= lowest_free_next;
      freed_last  <= free_select;
    end
  end

  assign allocate_select = !allocate ? 32'd0 : lowest_free != '0 ? lowest_free : freed_last;

  always_comb begin
    free_entry = '0;
    for (int e = 0; e < 32; e++) begin
      if (allocate_select[e]) begin
        free_entry = free_entry | 5'(e);
      end
    end
  end

  // Fine fragment lookup, evaluated in every entry so that no wide select sits in the path
  logic [31:0] fine_hit;
  logic [3:0]  fine_remain;
  logic [3:0]  pixel_bit;
  logic        fine_accepted;
  logic        fine_complete;

  assign pixel_bit = 4'(1 << pixel);

  for (genvar e = 0; e < 32; e++) begin : g_lookup
    for (genvar p = 0; p < 4; p++) begin : g_pixel
      assign entry_owed[e][p] = entry_refine[e][4*p +: 4] != 4'd0;
    end

    assign fine_hit[e]    = fine && d_entry == 5'(e) && entry_valid[e] && entry_quad[e] == quad
                         && entry_owed[e][pixel] && !entry_settled[e][pixel];
    assign free_select[e] = fine_hit[e] && (entry_owed[e] & ~(entry_settled[e] | pixel_bit)) == 4'd0;
  end

  always_comb begin
    fine_remain = '0;
    for (int e = 0; e < 32; e++) begin
      fine_remain = fine_remain | ({4{fine_hit[e]}} & entry_remain[e][4*pixel +: 4]);
    end
  end

  assign fine_accepted = fine_hit != '0;
  assign fine_complete = free_select != '0;
  assign fine_mask     = d_cover & fine_remain;

  // Request register
  logic        request_taken;
  logic        request_free;
  logic        load_pending;
  logic        load_new;
  logic [4:0]  pending_entry;

  assign request_taken = req_valid && req_ready;
  assign request_free  = !req_valid || request_taken;
  assign load_pending  = request_free && entry_pending != '0;
  assign load_new      = request_free && entry_pending == '0 && allocate;

  always_comb begin
    pending_entry = '0;
    for (int e = 31; e >= 0; e--) begin
      if (entry_pending[e]) begin
        pending_entry = 5'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (load_pending || load_new) begin
      req_valid <= 1'b1;
    end else if (request_taken) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_slot <= '0;
    end else if (load_pending) begin
      req_slot <= {pending_entry, entry_source[pending_entry], entry_refine[pending_entry],
                   entry_quad[pending_entry]};
    end else if (load_new) begin
      req_slot <= {free_entry, d_source, refine_coverage, quad};
    end
  end

  // Entry state
  logic [31:0] entry_clk;

  for (genvar e = 0; e < 32; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate_select[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (free_select[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_pending[e] <= 1'b0;
      end else if (allocate_select[e] && !load_new) begin
        entry_pending[e] <= 1'b1;
      end else if (free_select[e] || (load_pending && pending_entry == 5'(e))) begin
        entry_pending[e] <= 1'b0;
      end
    end

    // The new entry itself keeps the samples of its own fragment.
    always_ff @(posedge clk) begin
      if (allocate_select[e]) begin
        entry_remain[e] <= refine_coverage;
      end else if (coarse && entry_valid[e] && entry_quad[e] == quad) begin
        entry_remain[e] <= entry_remain[e] & ~passed_samples;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_select[e]) begin
        entry_settled[e] <= 4'd0;
      end else if (fine_hit[e]) begin
        entry_settled[e] <= entry_settled[e] | pixel_bit;
      end
    end

    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (allocate_select[e]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[e])
    );

    logic [5:0]  quad_held;
    logic [15:0] source_held;
    logic [15:0] refine_held;

    always_ff @(posedge entry_clk[e]) begin
      quad_held   <= quad;
      source_held <= d_source;
      refine_held <= refine_coverage;
    end

    assign entry_quad[e]   = quad_held;
    assign entry_source[e] = source_held;
    assign entry_refine[e] = refine_held;
  end

  assign tracker_empty = entry_valid == '0;
  assign tracker_busy  = req_valid || entry_pending != '0;

  // Credits and events
  logic credit;

  assign credit = (coarse && d_last && write_ok) || fine_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_done       <= 2'd0;
      stat_dropped   <= 1'b0;
      stat_discarded <= 1'b0;
    end else begin
      req_done       <= {1'b0, credit};
      stat_dropped   <= dropped;
      stat_discarded <= fine && !fine_accepted;
    end
  end

endmodule
