// One sample lane: plane evaluation at the lane's sample position, then the depth loop.
// The sample offset of the plane is multiplied out at issue, summed in P and added to the shared
// pixel depth in R, while R also drives the read of the depth bank. T compares depth and stencil
// with the stored value (or the clear value for a sample not written since the tile opened), and
// W decides the outcome and registers the masked write, which the bank takes at the end of D. Two
// accesses to one sample are at least four operations apart (a coarse fragment walks its pixels in
// a fixed order and fine fragments do not touch depth), so that write lands before the next read
// and nothing is forwarded.
module rop_depth #(
  parameter  int LANES      = 4,
  parameter  int LANE       = 0,
  localparam int ROUNDS     = (4 + LANES - 1) / LANES,
  localparam int ROUND_BITS = ROUNDS > 1 ? $clog2(ROUNDS) : 1
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           tile_clear,

  input  logic [2:0]                     depth_func,
  input  logic                           depth_write,
  input  logic                           depth_test,
  input  logic [2:0]                     stencil_func,
  input  logic                           stencil_test,
  input  logic [2:0]                     stencil_fail_op,
  input  logic [2:0]                     stencil_depth_fail_op,
  input  logic [2:0]                     stencil_pass_op,
  input  logic [7:0]                     stencil_ref,
  input  logic [7:0]                     stencil_read_mask,
  input  logic [7:0]                     stencil_write_mask,
  input  logic [23:0]                    clear_depth,
  input  logic [7:0]                     clear_stencil,

  input  logic [23:0]                    issue_dzdx,
  input  logic [23:0]                    issue_dzdy,
  input  logic [ROUND_BITS-1:0]          issue_round,

  input  logic [3:0]                     p_y,
  input  logic [ROUND_BITS-1:0]          p_round,
  input  logic signed [29:0]             r_pixel_depth,

  input  logic                           r_valid,
  input  logic [3:0]                     r_x,
  input  logic [3:0]                     r_y,
  input  logic [ROUND_BITS-1:0]          r_round,
  input  logic [3:0]                     r_cover,

  input  logic [ROUND_BITS-1:0]          t_round,

  input  logic                           w_valid,
  input  logic [3:0]                     w_x,
  input  logic [3:0]                     w_y,
  input  logic [ROUND_BITS-1:0]          w_round,
  input  logic [3:0]                     w_cover,

  output logic [ROUNDS-1:0]              read_enable,
  output logic [6:0]                     read_address,
  input  logic [ROUNDS-1:0][63:0]        read_data,
  output logic [ROUNDS-1:0]              write_enable,
  output logic [6:0]                     write_address,
  output logic [63:0]                    write_data,
  output logic [63:0]                    write_mask,

  output logic [23:0]                    t_z,
  output logic [23:0]                    w_z,
  output logic                           w_passed,
  output logic                           d_passed
);

  // Lane geometry
  function automatic int sample_of(input int round);
    return LANE + round * LANES;
  endfunction

  function automatic logic lane_covered(input logic [3:0] coverage, input logic [ROUND_BITS-1:0] round);
    logic covered;
    covered = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (sample_of(int'(round)) == s) begin
        covered = coverage[s];
      end
    end
    return covered;
  endfunction

  // Rotated grid of 4x MSAA, in eighths of a pixel
  function automatic logic [2:0] sample_x8(input int sample);
    case (sample)
      0:       return 3'd3;
      1:       return 3'd7;
      2:       return 3'd1;
      default: return 3'd5;
    endcase
  endfunction

  function automatic logic [2:0] sample_y8(input int sample);
    case (sample)
      0:       return 3'd1;
      1:       return 3'd3;
      2:       return 3'd5;
      default: return 3'd7;
    endcase
  endfunction

  function automatic logic test_passes(input logic [2:0] func, input logic less, input logic equal);
    return (func[0] && less) || (func[1] && equal) || (func[2] && !less && !equal);
  endfunction

  function automatic logic [7:0] stencil_operation(input logic [2:0] operation, input logic [7:0] stored,
                                                   input logic [7:0] reference);
    case (operation)
      3'd0:    return stored;
      3'd1:    return 8'h00;
      3'd2:    return reference;
      3'd3:    return stored == 8'hFF ? 8'hFF : stored + 8'd1;
      3'd4:    return stored == 8'h00 ? 8'h00 : stored - 8'd1;
      3'd5:    return ~stored;
      3'd6:    return stored + 8'd1;
      default: return stored - 8'd1;
    endcase
  endfunction

  // Issue: sample offset of the plane, in eighths of a depth step
  logic [2:0]         offset_x;
  logic [2:0]         offset_y;
  logic signed [26:0] p_offset_x;
  logic signed [26:0] p_offset_y;
  logic signed [27:0] offset_sum;
  logic signed [24:0] r_offset;

  assign offset_x = sample_x8(sample_of(int'(issue_round)) % 4);
  assign offset_y = sample_y8(sample_of(int'(issue_round)) % 4);

  always_ff @(posedge clk) begin
    p_offset_x <= 27'(signed'(issue_dzdx)) * $signed({24'd0, offset_x});
    p_offset_y <= 27'(signed'(issue_dzdy)) * $signed({24'd0, offset_y});
  end

  // P: the pixel part is a whole number of depth steps, so flooring the offset alone is exact.
  assign offset_sum = 28'(p_offset_x) + 28'(p_offset_y);

  always_ff @(posedge clk) begin
    r_offset <= 25'(offset_sum >>> 3);
  end

  // R: depth of the sample, clamped
  logic signed [29:0] plane_sum;
  logic [23:0]        plane_depth;

  assign plane_sum = r_pixel_depth + 30'(r_offset);

  always_comb begin
    if (plane_sum[29]) begin
      plane_depth = 24'h000000;
    end else if (plane_sum[28:24] != 5'd0) begin
      plane_depth = 24'hFFFFFF;
    end else begin
      plane_depth = plane_sum[23:0];
    end
  end

  // P and R: written-bit lookup, the pixel row in P and the pixel in R
  logic [15:0]  sample_written [ROUNDS][16];
  logic [15:0]  r_written_row;
  logic         r_written;
  logic         t_use_low;
  logic         t_use_high;
  logic         t_use_clear;

  always_ff @(posedge clk) begin
    r_written_row <= sample_written[0][p_y];
    for (int k = 1; k < ROUNDS; k++) begin
      if (int'(p_round) == k) begin
        r_written_row <= sample_written[k][p_y];
      end
    end
  end

  assign r_written    = r_written_row[r_x];
  assign read_address = {r_y, r_x[3:1]};

  for (genvar k = 0; k < ROUNDS; k++) begin : g_read
    assign read_enable[k] = r_valid && lane_covered(r_cover, r_round) && int'(r_round) == k;
  end

  always_ff @(posedge clk) begin
    t_z         <= plane_depth;
    t_use_low   <= r_written && !r_x[0];
    t_use_high  <= r_written && r_x[0];
    t_use_clear <= !r_written;
  end

  // T: compare with the stored sample
  logic [63:0] bank_data;
  logic [31:0] stored;
  logic [7:0]  reference_masked;
  logic [7:0]  stored_stencil_masked;
  logic [31:0] w_stored;
  logic        w_depth_less;
  logic        w_depth_equal;
  logic        w_stencil_less;
  logic        w_stencil_equal;

  always_comb begin
    bank_data = read_data[0];
    for (int k = 1; k < ROUNDS; k++) begin
      if (int'(t_round) == k) begin
        bank_data = read_data[k];
      end
    end
  end

  // Selects are registered one-hot, so the SRAM data meets one AND-OR level before the comparators.
  assign stored = ({32{t_use_low}} & bank_data[31:0])
                | ({32{t_use_high}} & bank_data[63:32])
                | ({32{t_use_clear}} & {clear_stencil, clear_depth});

  assign reference_masked      = stencil_ref & stencil_read_mask;
  assign stored_stencil_masked = stored[31:24] & stencil_read_mask;

  always_ff @(posedge clk) begin
    w_z             <= t_z;
    w_stored        <= stored;
    w_depth_less    <= t_z < stored[23:0];
    w_depth_equal   <= t_z == stored[23:0];
    w_stencil_less  <= reference_masked < stored_stencil_masked;
    w_stencil_equal <= reference_masked == stored_stencil_masked;
  end

  // W: outcome, registered into the write port
  logic        w_covered;
  logic        stencil_ok;
  logic        depth_ok;
  logic        depth_written;
  logic [2:0]  operation;
  logic [7:0]  stencil_changed;
  logic [7:0]  stencil_new;
  logic [23:0] depth_new;
  logic        sample_write;
  logic [31:0] write_sample;
  logic        write_high;

  assign w_covered       = w_valid && lane_covered(w_cover, w_round);
  assign stencil_ok      = !stencil_test || test_passes(stencil_func, w_stencil_less, w_stencil_equal);
  assign depth_ok        = !depth_test || test_passes(depth_func, w_depth_less, w_depth_equal);
  assign w_passed        = w_covered && stencil_ok && depth_ok;
  assign depth_written   = stencil_ok && depth_ok && depth_write;
  assign operation       = !stencil_ok ? stencil_fail_op
                         : !depth_ok   ? stencil_depth_fail_op
                         :               stencil_pass_op;
  assign stencil_changed = stencil_operation(operation, w_stored[31:24], stencil_ref);
  assign stencil_new     = (stencil_changed & stencil_write_mask) | (w_stored[31:24] & ~stencil_write_mask);
  assign depth_new       = depth_written ? w_z : w_stored[23:0];
  assign sample_write    = w_covered && (depth_written || operation != 3'd0);

  // The written bit is set from W already, since the next access to the sample looks it up in P.
  for (genvar k = 0; k < ROUNDS; k++) begin : g_write
    logic sample_write_round;

    assign sample_write_round = sample_write && int'(w_round) == k;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_enable[k] <= 1'b0;
      end else begin
        write_enable[k] <= sample_write_round;
      end
    end

    // Written bits, a clock gate per pixel row. A bit is set by its own decode and cleared with
    // the tile, so synthesis finds no enable that bits share. It takes none at all here, because
    // tile_clear is loaded from the reset on the gated clock. Without the gates each bit would take
    // every clock edge.
    for (genvar row = 0; row < 16; row++) begin : g_row
      logic        row_clk;
      logic [15:0] written;

      rop_clock_gate u_gate (
        .clk        (clk),
        .enable     (tile_clear || (sample_write_round && w_y == 4'(row))),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
      );

      always_ff @(posedge row_clk) begin
        written <= {16{!tile_clear}} & (written | (16'd1 << w_x));
      end

      assign sample_written[k][row] = written;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {w_y, w_x[3:1]};
    write_sample  <= {stencil_new, depth_new};
    write_high    <= w_x[0];
  end

  assign write_data = {2{write_sample}};
  assign write_mask = write_high ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_passed <= 1'b0;
    end else begin
      d_passed <= w_passed;
    end
  end

endmodule
