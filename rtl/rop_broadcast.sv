// Broadcast unit: writes colors into the four color banks in operation order.
// Every operation writes its pixel a fixed 4*ceil(4/LANES) cycles after D, long enough for the
// flag of its coarse fragment to be known, so coarse and fine writes never meet on a bank and land
// in the order of the operations. A coarse operation writes its passing samples unless its
// fragment is flagged (and not dropped); a fine fragment writes the mask the tracker gave it.
// The unit also keeps a written bit per sample for resolve.
module rop_broadcast #(
  parameter  int LANES      = 4,
  localparam int ROUNDS     = (4 + LANES - 1) / LANES,
  localparam int ROUND_BITS = ROUNDS > 1 ? $clog2(ROUNDS) : 1,
  localparam int HOLD       = 4 * ROUNDS - 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  tile_clear,

  input  logic                  d_valid,
  input  logic                  d_fine,
  input  logic                  d_last,
  input  logic [3:0]            d_x,
  input  logic [3:0]            d_y,
  input  logic [ROUND_BITS-1:0] d_round,
  input  logic [LANES-1:0]      d_passed,
  input  logic [63:0]           d_color,
  input  logic [3:0]            fine_mask,
  input  logic                  write_ok,

  output logic [3:0]            write_enable,
  output logic [7:0]            write_address,
  output logic [63:0]           write_data,

  input  logic [3:0]            written_row_address,
  output logic [3:0][15:0]      row_written,

  output logic                  busy
);

  // Banks of the operation's samples
  logic [3:0] passed_mask;
  logic [3:0] d_mask;

  always_comb begin
    passed_mask = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      int sample;
      sample = lane + int'(d_round) * LANES;
      if (sample < 4) begin
        passed_mask[sample] = d_passed[lane];
      end
    end
  end

  assign d_mask = d_fine ? fine_mask : passed_mask;

  // Hold stages
  logic        hold_valid   [HOLD];
  logic        hold_coarse  [HOLD];
  logic [7:0]  hold_address [HOLD];
  logic [3:0]  hold_mask    [HOLD];
  logic [63:0] hold_color   [HOLD];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < HOLD; s++) begin
        hold_valid[s] <= 1'b0;
      end
    end else begin
      hold_valid[0] <= d_valid;
      for (int s = 1; s < HOLD; s++) begin
        hold_valid[s] <= hold_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    hold_coarse[0]  <= !d_fine;
    hold_address[0] <= {d_y, d_x};
    hold_mask[0]    <= d_mask;
    hold_color[0]   <= d_color;
    for (int s = 1; s < HOLD; s++) begin
      hold_coarse[s]  <= hold_coarse[s-1];
      hold_address[s] <= hold_address[s-1];
      hold_mask[s]    <= hold_mask[s-1];
      hold_color[s]   <= hold_color[s-1];
    end
  end

  // Decision of the fragment: its first operation leaves the hold stages in the cycle its last
  // operation is at D, the others later.
  logic decided;
  logic deciding;
  logic decision;

  assign deciding = d_valid && !d_fine && d_last;
  assign decision = deciding ? write_ok : decided;

  always_ff @(posedge clk) begin
    if (deciding) begin
      decided <= write_ok;
    end
  end

  // Write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else if (hold_valid[HOLD-1]) begin
      write_enable <= hold_mask[HOLD-1] & {4{!hold_coarse[HOLD-1] || decision}};
    end else begin
      write_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= hold_address[HOLD-1];
    write_data    <= hold_color[HOLD-1];
  end

  // Written bits, marked from a copy of the write register so that the banks' pins see a light load
  logic [3:0]   mark_enable;
  logic [7:0]   mark_address;
  logic [15:0]  color_written [4][16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_enable <= '0;
    end else if (hold_valid[HOLD-1]) begin
      mark_enable <= hold_mask[HOLD-1] & {4{!hold_coarse[HOLD-1] || decision}};
    end else begin
      mark_enable <= '0;
    end
  end

  always_ff @(posedge clk) begin
    mark_address <= hold_address[HOLD-1];
  end

  // Written bits, a clock gate per pixel row, as in the depth lanes
  for (genvar b = 0; b < 4; b++) begin : g_written
    for (genvar row = 0; row < 16; row++) begin : g_row
      logic        row_clk;
      logic [15:0] written;

      rop_clock_gate u_gate (
        .clk        (clk),
        .enable     (tile_clear || (mark_enable[b] && mark_address[7:4] == 4'(row))),
        .test_enable(scan_en),
        .gated_clk  (row_clk)
      );

      always_ff @(posedge row_clk) begin
        written <= {16{!tile_clear}} & (written | (16'd1 << mark_address[3:0]));
      end

      assign color_written[b][row] = written;
    end

    assign row_written[b] = color_written[b][written_row_address];
  end

  always_comb begin
    busy = write_enable != '0;
    for (int s = 0; s < HOLD; s++) begin
      busy = busy || hold_valid[s];
    end
  end

endmodule
