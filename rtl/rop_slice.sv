// Chickweed-ROP slice: depth test, refinement tracking and resolve of one tile.
// Beats from the spine pass the input FIFO and the sequencer, which issues one operation a cycle
// into a pipeline that never stalls: plane evaluation (P), the depth loop of each lane (R, T, W),
// and D, where the tracker and the broadcast unit act in operation order. Colors are written a
// fixed time after D, and a closed tile with no refinement or operation left is resolved.
module rop_slice #(
  parameter  int LANES      = 4,
  localparam int ROUNDS     = (4 + LANES - 1) / LANES,
  localparam int ROUND_BITS = ROUNDS > 1 ? $clog2(ROUNDS) : 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         in_valid,
  input  logic [182:0] in_beat,
  output logic         in_credit,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [42:0]  req_slot,
  output logic [1:0]   req_done,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [511:0] res_data,
  output logic [3:0]   res_row,
  output logic         res_half,
  output logic         res_last,

  input  logic         cfg_valid,
  input  logic [2:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  output logic         stat_dropped,
  output logic         stat_discarded
);

  if (LANES < 2 || LANES > 4) begin : g_lanes_check
    $error("rop_slice: LANES must be 2, 3 or 4");
  end

  // Scan chains are stitched in layout; test_mode is used at the top only.
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);

  // Root clock gate
  logic core_enable;
  logic core_active;
  logic core_clk;

  always_ff @(posedge clk) begin
    core_enable <= !rst_n || core_active;
  end

  // Every gate of the slice takes scan_en as its test enable, so every flop shifts in scan mode
  // and capture keeps the functional enables.
  rop_clock_gate u_core_gate (
    .clk        (clk),
    .enable     (core_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (core_clk)
  );

  // Configuration
  logic [2:0]  depth_func;
  logic        depth_write;
  logic        depth_test;
  logic [2:0]  stencil_func;
  logic        stencil_test;
  logic [2:0]  stencil_fail_op;
  logic [2:0]  stencil_depth_fail_op;
  logic [2:0]  stencil_pass_op;
  logic [7:0]  stencil_ref;
  logic [7:0]  stencil_read_mask;
  logic [7:0]  stencil_write_mask;
  logic [23:0] edge_threshold;
  logic [23:0] clear_depth;
  logic [7:0]  clear_stencil;
  logic [63:0] clear_color;

  rop_slice_cfg u_cfg (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .cfg_valid            (cfg_valid),
    .cfg_addr             (cfg_addr),
    .cfg_data             (cfg_data),
    .depth_func           (depth_func),
    .depth_write          (depth_write),
    .depth_test           (depth_test),
    .stencil_func         (stencil_func),
    .stencil_test         (stencil_test),
    .stencil_fail_op      (stencil_fail_op),
    .stencil_depth_fail_op(stencil_depth_fail_op),
    .stencil_pass_op      (stencil_pass_op),
    .stencil_ref          (stencil_ref),
    .stencil_read_mask    (stencil_read_mask),
    .stencil_write_mask   (stencil_write_mask),
    .edge_threshold       (edge_threshold),
    .clear_depth          (clear_depth),
    .clear_stencil        (clear_stencil),
    .clear_color          (clear_color)
  );

  // Input FIFO and sequencer
  logic                  issue_hold;
  logic                  tile_clear;
  logic                  tile_closed;
  logic                  beats_waiting;
  logic [23:0]           issue_dzdx;
  logic [23:0]           issue_dzdy;
  logic [ROUND_BITS-1:0] issue_round;
  logic                  p_valid;
  logic                  p_fine;
  logic                  p_first;
  logic                  p_last;
  logic [3:0]            p_x;
  logic [3:0]            p_y;
  logic [ROUND_BITS-1:0] p_round;
  logic [3:0]            p_cover;
  logic [63:0]           p_color;
  logic [15:0]           p_source;
  logic [4:0]            p_entry;
  logic signed [29:0]    r_pixel_depth;

  rop_slice_in #(
    .LANES(LANES)
  ) u_in (
    .clk          (clk),
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_beat      (in_beat),
    .in_credit    (in_credit),
    .issue_hold   (issue_hold),
    .tile_clear   (tile_clear),
    .tile_closed  (tile_closed),
    .beats_waiting(beats_waiting),
    .issue_dzdx   (issue_dzdx),
    .issue_dzdy   (issue_dzdy),
    .issue_round  (issue_round),
    .p_valid      (p_valid),
    .p_fine       (p_fine),
    .p_first      (p_first),
    .p_last       (p_last),
    .p_x          (p_x),
    .p_y          (p_y),
    .p_round      (p_round),
    .p_cover      (p_cover),
    .p_color      (p_color),
    .p_source     (p_source),
    .p_entry      (p_entry),
    .r_pixel_depth(r_pixel_depth)
  );

  // Operation pipeline
  logic                  r_valid;
  logic                  r_fine;
  logic [3:0]            r_x;
  logic [3:0]            r_y;
  logic [ROUND_BITS-1:0] r_round;
  logic [3:0]            r_cover;
  logic [ROUND_BITS-1:0] t_round;
  logic                  w_valid;
  logic                  w_fine;
  logic                  w_first;
  logic                  w_last;
  logic [3:0]            w_x;
  logic [3:0]            w_y;
  logic [ROUND_BITS-1:0] w_round;
  logic [3:0]            w_cover;
  logic                  d_valid;
  logic                  d_fine;
  logic                  d_first;
  logic                  d_last;
  logic [3:0]            d_x;
  logic [3:0]            d_y;
  logic [ROUND_BITS-1:0] d_round;
  logic [3:0]            d_cover;
  logic [63:0]           d_color;
  logic [15:0]           d_source;
  logic [4:0]            d_entry;
  logic                  pipe_busy;

  rop_slice_pipe #(
    .ROUND_BITS(ROUND_BITS)
  ) u_pipe (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .p_valid (p_valid),
    .p_fine  (p_fine),
    .p_first (p_first),
    .p_last  (p_last),
    .p_x     (p_x),
    .p_y     (p_y),
    .p_round (p_round),
    .p_cover (p_cover),
    .p_color (p_color),
    .p_source(p_source),
    .p_entry (p_entry),
    .r_valid (r_valid),
    .r_fine  (r_fine),
    .r_x     (r_x),
    .r_y     (r_y),
    .r_round (r_round),
    .r_cover (r_cover),
    .t_round (t_round),
    .w_valid (w_valid),
    .w_fine  (w_fine),
    .w_first (w_first),
    .w_last  (w_last),
    .w_x     (w_x),
    .w_y     (w_y),
    .w_round (w_round),
    .w_cover (w_cover),
    .d_valid (d_valid),
    .d_fine  (d_fine),
    .d_first (d_first),
    .d_last  (d_last),
    .d_x     (d_x),
    .d_y     (d_y),
    .d_round (d_round),
    .d_cover (d_cover),
    .d_color (d_color),
    .d_source(d_source),
    .d_entry (d_entry),
    .busy    (pipe_busy)
  );

  // Depth lanes
  logic [LANES-1:0][ROUNDS-1:0]       lane_read_enable;
  logic [LANES-1:0][6:0]              lane_read_address;
  logic [LANES-1:0][ROUNDS-1:0][63:0] lane_read_data;
  logic [LANES-1:0][ROUNDS-1:0]       lane_write_enable;
  logic [LANES-1:0][6:0]              lane_write_address;
  logic [LANES-1:0][63:0]             lane_write_data;
  logic [LANES-1:0][63:0]             lane_write_mask;
  logic [LANES-1:0][23:0]             t_z;
  logic [LANES-1:0][23:0]             w_z;
  logic [LANES-1:0]                   w_passed;
  logic [LANES-1:0]                   d_passed;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rop_depth #(
      .LANES(LANES),
      .LANE (lane)
    ) u_depth (
      .clk                  (core_clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .tile_clear           (tile_clear),
      .depth_func           (depth_func),
      .depth_write          (depth_write),
      .depth_test           (depth_test),
      .stencil_func         (stencil_func),
      .stencil_test         (stencil_test),
      .stencil_fail_op      (stencil_fail_op),
      .stencil_depth_fail_op(stencil_depth_fail_op),
      .stencil_pass_op      (stencil_pass_op),
      .stencil_ref          (stencil_ref),
      .stencil_read_mask    (stencil_read_mask),
      .stencil_write_mask   (stencil_write_mask),
      .clear_depth          (clear_depth),
      .clear_stencil        (clear_stencil),
      .issue_dzdx           (issue_dzdx),
      .issue_dzdy           (issue_dzdy),
      .issue_round          (issue_round),
      .p_y                  (p_y),
      .p_round              (p_round),
      .r_pixel_depth        (r_pixel_depth),
      .r_valid              (r_valid && !r_fine),
      .r_x                  (r_x),
      .r_y                  (r_y),
      .r_round              (r_round),
      .r_cover              (r_cover),
      .t_round              (t_round),
      .w_valid              (w_valid && !w_fine),
      .w_x                  (w_x),
      .w_y                  (w_y),
      .w_round              (w_round),
      .w_cover              (w_cover),
      .read_enable          (lane_read_enable[lane]),
      .read_address         (lane_read_address[lane]),
      .read_data            (lane_read_data[lane]),
      .write_enable         (lane_write_enable[lane]),
      .write_address        (lane_write_address[lane]),
      .write_data           (lane_write_data[lane]),
      .write_mask           (lane_write_mask[lane]),
      .t_z                  (t_z[lane]),
      .w_z                  (w_z[lane]),
      .w_passed             (w_passed[lane]),
      .d_passed             (d_passed[lane])
    );
  end

  // Edge detector
  logic d_flag;

  rop_edge #(
    .LANES(LANES)
  ) u_edge (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .threshold(edge_threshold),
    .t_z      (t_z),
    .w_valid  (w_valid && !w_fine),
    .w_first  (w_first),
    .w_last   (w_last),
    .w_z      (w_z),
    .w_passed (w_passed),
    .d_flag   (d_flag)
  );

  // Requeue tracker
  logic [3:0] fine_mask;
  logic       write_ok;
  logic       tracker_empty;
  logic       tracker_busy;

  rop_requeue #(
    .LANES(LANES)
  ) u_requeue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .d_valid       (d_valid),
    .d_fine        (d_fine),
    .d_first       (d_first),
    .d_last        (d_last),
    .d_x           (d_x),
    .d_y           (d_y),
    .d_round       (d_round),
    .d_cover       (d_cover),
    .d_entry       (d_entry),
    .d_source      (d_source),
    .d_passed      (d_passed),
    .d_flag        (d_flag),
    .fine_mask     (fine_mask),
    .write_ok      (write_ok),
    .tracker_empty (tracker_empty),
    .tracker_busy  (tracker_busy),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_slot      (req_slot),
    .req_done      (req_done),
    .stat_dropped  (stat_dropped),
    .stat_discarded(stat_discarded)
  );

  // Broadcast
  logic [3:0]  color_write_enable;
  logic [7:0]  color_write_address;
  logic [63:0] color_write_data;
  logic [7:0]  resolve_address;
  logic [3:0]       written_row_address;
  logic [3:0][15:0] row_written;
  logic        broadcast_busy;

  rop_broadcast #(
    .LANES(LANES)
  ) u_broadcast (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tile_clear     (tile_clear),
    .d_valid        (d_valid),
    .d_fine         (d_fine),
    .d_last         (d_last),
    .d_x            (d_x),
    .d_y            (d_y),
    .d_round        (d_round),
    .d_passed       (d_passed),
    .d_color        (d_color),
    .fine_mask      (fine_mask),
    .write_ok       (write_ok),
    .write_enable   (color_write_enable),
    .write_address  (color_write_address),
    .write_data     (color_write_data),
    .written_row_address(written_row_address),
    .row_written    (row_written),
    .busy           (broadcast_busy)
  );

  // Flush and resolve
  logic             flush_start;
  logic             flushing;
  logic             resolve_read;
  logic [3:0][63:0] color_read_data;

  assign flush_start = tile_closed && tracker_empty && !pipe_busy && !broadcast_busy && !flushing;
  assign issue_hold  = flush_start || flushing;

  rop_resolve u_resolve (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .flush_start (flush_start),
    .clear_color (clear_color),
    .read_enable (resolve_read),
    .read_address(resolve_address),
    .read_data   (color_read_data),
    .written_row_address(written_row_address),
    .row_written (row_written),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_row     (res_row),
    .res_half    (res_half),
    .res_last    (res_last),
    .flushing    (flushing),
    .tile_clear  (tile_clear)
  );

  // Sample banks: bank b holds sample b and belongs to lane b mod LANES
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam int LANE  = bank % LANES;
    localparam int ROUND = bank / LANES;

    rop_sram_depth u_depth_bank (
      .clk          (core_clk),
      .read_enable  (lane_read_enable[LANE][ROUND]),
      .read_address (lane_read_address[LANE]),
      .read_data    (lane_read_data[LANE][ROUND]),
      .write_enable (lane_write_enable[LANE][ROUND]),
      .write_address(lane_write_address[LANE]),
      .write_data   (lane_write_data[LANE]),
      .write_mask   (lane_write_mask[LANE])
    );

    // Broadcast and resolve never use a color bank in the same cycle.
    rop_sram_color u_color_bank (
      .clk       (core_clk),
      .enable    (color_write_enable[bank] || resolve_read),
      .write     (color_write_enable[bank]),
      .address   (resolve_read ? resolve_address : color_write_address),
      .write_data(color_write_data),
      .read_data (color_read_data[bank])
    );
  end

  // Lane rounds without a sample read nothing.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_unused_round
    for (genvar round = 0; round < ROUNDS; round++) begin : g_round
      if (lane + round * LANES >= 4) begin : g_empty
        assign lane_read_data[lane][round] = '0;
      end
    end
  end

  // Root gate enable: anything that can change state without a new beat
  assign core_active = in_valid
                    || beats_waiting
                    || pipe_busy
                    || broadcast_busy
                    || tracker_busy
                    || flush_start
                    || flushing
                    || in_credit
                    || req_done != 2'd0
                    || stat_dropped
                    || stat_discarded;

endmodule
