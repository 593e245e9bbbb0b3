// Input FIFO and sequencer of a slice.
// Beats are written into an eight-entry FIFO on the ungated clock, each entry behind a clock gate
// opened by in_valid, so a beat is caught in the cycle before the slice's root gate opens. The
// head register takes the oldest beat and returns its credit, and the sequencer issues one
// operation a cycle from it: 4*ceil(4/LANES) for a coarse fragment (pixel by pixel, a round of
// LANES samples each) and one for a fine fragment. The pixel part of the depth plane, which all
// lanes share, is multiplied out at issue and summed in P.
module rop_slice_in #(
  parameter  int LANES      = 4,
  localparam int ROUNDS     = (4 + LANES - 1) / LANES,
  localparam int ROUND_BITS = ROUNDS > 1 ? $clog2(ROUNDS) : 1,
  localparam int OPS        = 4 * ROUNDS,
  localparam int OP_BITS    = $clog2(OPS)
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [182:0]          in_beat,
  output logic                  in_credit,

  input  logic                  issue_hold,
  input  logic                  tile_clear,
  output logic                  tile_closed,
  output logic                  beats_waiting,

  output logic [23:0]           issue_dzdx,
  output logic [23:0]           issue_dzdy,
  output logic [ROUND_BITS-1:0] issue_round,

  output logic                  p_valid,
  output logic                  p_fine,
  output logic                  p_first,
  output logic                  p_last,
  output logic [3:0]            p_x,
  output logic [3:0]            p_y,
  output logic [ROUND_BITS-1:0] p_round,
  output logic [3:0]            p_cover,
  output logic [63:0]           p_color,
  output logic [15:0]           p_source,
  output logic [4:0]            p_entry,
  output logic signed [29:0]    r_pixel_depth
);

  // FIFO write side, ungated
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [182:0] fifo_beat [8];
  logic [7:0]   entry_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (in_valid) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_valid && write_pointer[2:0] == 3'(i)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk[i])
    );

    logic [182:0] beat;

    always_ff @(posedge entry_clk[i]) begin
      beat <= in_beat;
    end

    assign fifo_beat[i] = beat;
  end

  // Head register
  logic         fifo_filled;
  logic         head_valid;
  logic         head_load;
  logic         head_done;
  logic         head_clk;
  logic [182:0] head;

  assign fifo_filled = write_pointer != read_pointer;
  assign head_load   = fifo_filled && (!head_valid || head_done);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (head_load) begin
      read_pointer <= read_pointer + 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_done) begin
      head_valid <= 1'b0;
    end
  end

  rop_clock_gate u_head_gate (
    .clk        (core_clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= fifo_beat[read_pointer[2:0]];
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_credit <= 1'b0;
    end else begin
      in_credit <= head_load;
    end
  end

  assign beats_waiting = fifo_filled || head_valid;

  // Beat fields
  logic        head_fine;
  logic        head_end;
  logic [7:0]  head_position;
  logic [15:0] head_coverage;
  logic [23:0] head_z0;
  logic [63:0] head_color;
  logic [15:0] head_source;
  logic [4:0]  head_entry;

  assign head_fine     = head[0];
  assign head_end      = head[1];
  assign head_position = head[9:2];
  assign head_coverage = head[25:10];
  assign head_z0       = head[49:26];
  assign issue_dzdx    = head[73:50];
  assign issue_dzdy    = head[97:74];
  assign head_color    = head[161:98];
  assign head_source   = head[177:162];
  assign head_entry    = head[182:178];

  // Sequencer
  logic [OP_BITS-1:0] op_index;
  logic               issue;
  logic               op_final;
  logic [1:0]         pixel;
  logic [3:0]         coarse_x;
  logic [3:0]         coarse_y;
  logic [3:0]         issue_x;
  logic [3:0]         issue_y;
  logic [3:0]         issue_cover;

  // A coarse beat after the end of its tile waits for the flush to finish.
  assign issue     = head_valid && !issue_hold && !(tile_closed && !head_fine);
  assign op_final  = head_fine || op_index == OP_BITS'(OPS - 1);
  assign head_done = issue && op_final;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      op_index <= '0;
    end else if (head_done) begin
      op_index <= '0;
    end else if (issue) begin
      op_index <= op_index + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_closed <= 1'b0;
    end else if (tile_clear) begin
      tile_closed <= 1'b0;
    end else if (head_done && !head_fine && head_end) begin
      tile_closed <= 1'b1;
    end
  end

  assign pixel       = 2'(op_index / OP_BITS'(ROUNDS));
  assign issue_round = ROUND_BITS'(op_index % OP_BITS'(ROUNDS));
  assign coarse_x    = {head_position[2:0], pixel[0]};
  assign coarse_y    = {head_position[5:3], pixel[1]};
  assign issue_x     = head_fine ? head_position[3:0] : coarse_x;
  assign issue_y     = head_fine ? head_position[7:4] : coarse_y;
  assign issue_cover = head_fine ? head_coverage[3:0] : head_coverage[4*pixel +: 4];

  // P register; fine operations take no depth, so the plane terms use the coarse position
  logic signed [27:0] dzdx_wide;
  logic signed [27:0] dzdy_wide;
  logic [23:0]        p_z0;
  logic signed [27:0] p_x_term;
  logic signed [27:0] p_y_term;

  assign dzdx_wide = 28'(signed'(issue_dzdx));
  assign dzdy_wide = 28'(signed'(issue_dzdy));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= issue;
    end
  end

  always_ff @(posedge core_clk) begin
    p_fine   <= head_fine;
    p_first  <= !head_fine && op_index == '0;
    p_last   <= !head_fine && op_final;
    p_x      <= issue_x;
    p_y      <= issue_y;
    p_round  <= issue_round;
    p_cover  <= issue_cover;
    p_color  <= head_color;
    p_source <= head_source;
    p_entry  <= head_entry;
    p_z0     <= head_z0;
    p_x_term <= dzdx_wide * $signed({24'd0, coarse_x});
    p_y_term <= dzdy_wide * $signed({24'd0, coarse_y});
  end

  // P: depth of the plane at the pixel's top-left corner
  always_ff @(posedge core_clk) begin
    r_pixel_depth <= $signed({6'd0, p_z0}) + 30'(p_x_term) + 30'(p_y_term);
  end

endmodule
