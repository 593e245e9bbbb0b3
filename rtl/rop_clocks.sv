// Clock root: test clock mux, control-clock divider, ctl_phase and the root gates of the spine groups.
// ctl_clk is the core root through a gate whose enable register alternates every cycle and is held
// high by the control reset. ctl_phase is a second register with the same input, so it equals the
// enable that the gate latches in every cycle, reset included. Each spine group has its own gate,
// enabled by the core reset and by a register on the ungated root that holds the group's activity.
module rop_clocks (
  input  logic clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic core_reset,
  input  logic ctl_reset,

  input  logic lane_active,
  input  logic req_active,
  input  logic res_active,

  output logic root_clk,
  output logic ctl_clk,
  output logic ctl_edge,
  output logic ctl_phase,
  output logic lane_clk,
  output logic req_clk,
  output logic res_clk
);

  logic ctl_enable;
  logic lane_enable;
  logic req_enable;
  logic res_enable;

  rop_clock_mux u_test_mux (
    .clk      (clk),
    .test_clk (scan_clk),
    .select   (test_mode),
    .clk_out  (root_clk)
  );

  // control clock divider and its phase output
  always_ff @(posedge root_clk) begin
    ctl_enable <= ctl_reset | !ctl_enable;
    ctl_phase  <= ctl_reset | !ctl_enable;
  end

  assign ctl_edge = ctl_enable;

  rop_clock_gate u_ctl_gate (
    .clk         (root_clk),
    .enable      (ctl_enable),
    .test_enable (scan_en),
    .gated_clk   (ctl_clk)
  );

  // The gate latches its enable while the root is low, so ctl_clk rises on exactly those edges
  // that close a cycle with the enable high. The first sample after power-up is skipped, and the
  // comparison is exact, because both registers start unknown or at random.
  ctl_phase_matches_gate : assert property (
    @(posedge root_clk) disable iff (test_mode) 1'b1 |=> ctl_phase === ctl_enable
  );

  // Spine group gates. The core reset opens each gate directly as well as through its register,
  // so the groups take their first reset edge together with the ungated logic, at edge 3.
  always_ff @(posedge root_clk) begin
    lane_enable <= core_reset | lane_active;
    req_enable  <= core_reset | req_active;
    res_enable  <= core_reset | res_active;
  end

  rop_clock_gate u_lane_gate (
    .clk         (root_clk),
    .enable      (lane_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  rop_clock_gate u_req_gate (
    .clk         (root_clk),
    .enable      (req_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  rop_clock_gate u_res_gate (
    .clk         (root_clk),
    .enable      (res_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

endmodule
