// Four-state reset check of rop_cluster
module rop_cluster_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 300;

  // clock
  real  period_ns;
  logic clk;

  initial begin
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // device under test, inputs quiet and AXI idle
  logic         rst_n         = 1'b1;
  logic         ctl_rst_n     = 1'b1;
  logic         frag0_valid   = 1'b0;
  logic [255:0] frag0_data    = '0;
  logic         frag1_valid   = 1'b0;
  logic [255:0] frag1_data    = '0;
  logic         req_ready     = 1'b1;
  logic         res_ready     = 1'b1;
  logic         axi_awvalid   = 1'b0;
  logic [11:0]  axi_awaddr    = '0;
  logic         axi_wvalid    = 1'b0;
  logic [31:0]  axi_wdata     = '0;
  logic [3:0]   axi_wstrb     = '0;
  logic         axi_bready    = 1'b1;
  logic         axi_arvalid   = 1'b0;
  logic [11:0]  axi_araddr    = '0;
  logic         axi_rready    = 1'b1;
  logic         scan_clk      = 1'b0;
  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [7:0]   scan_in       = '0;
  logic [15:0]  slice_scan_in = '0;

  logic         frag0_ready;
  logic         frag1_ready;
  logic         req_valid;
  logic [127:0] req_data;
  logic         res_valid;
  logic [511:0] res_data;
  logic [18:0]  res_addr;
  logic         axi_awready;
  logic         axi_wready;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arready;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         ctl_phase;
  logic [7:0]   scan_out;
  logic [15:0]  slice_scan_out;

  rop_cluster dut (
    .clk            (clk),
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
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_scan_in  (slice_scan_in),
    .slice_scan_out (slice_scan_out)
  );

  // unknown outputs, reported once each at their first cycle
  int failures;
  bit reported[string];

  function automatic void check(string name, logic [511:0] value, int cycle);
    if ($isunknown(value) && !reported.exists(name)) begin
      reported[name] = 1'b1;
      failures++;
      $display("XCHECK FAIL %s %0d", name, cycle);
    end
  endfunction

  // From edge 3 of a core reset to its end, fragment readies and both output valids are exactly 0.
  // Edges count from the fall of the pins.
  function automatic void check_low(string name, logic value, int edge_number);
    if (value !== 1'b0 && !reported.exists({name, " in reset"})) begin
      reported[{name, " in reset"}] = 1'b1;
      failures++;
      $display("XCHECK FAIL %s is %b in reset after edge %0d", name, value, edge_number);
    end
  endfunction

  function automatic void check_reset_outputs(int edge_number);
    check_low("frag0_ready", frag0_ready, edge_number);
    check_low("frag1_ready", frag1_ready, edge_number);
    check_low("req_valid", req_valid, edge_number);
    check_low("res_valid", res_valid, edge_number);
  endfunction

  function automatic void check_outputs(int cycle);
    check("frag0_ready", 512'(frag0_ready), cycle);
    check("frag1_ready", 512'(frag1_ready), cycle);
    check("req_valid", 512'(req_valid), cycle);
    check("res_valid", 512'(res_valid), cycle);
    check("axi_awready", 512'(axi_awready), cycle);
    check("axi_wready", 512'(axi_wready), cycle);
    check("axi_bvalid", 512'(axi_bvalid), cycle);
    check("axi_arready", 512'(axi_arready), cycle);
    check("axi_rvalid", 512'(axi_rvalid), cycle);
    check("ctl_phase", 512'(ctl_phase), cycle);

    // data buses only while their valid is high
    if (req_valid === 1'b1) check("req_data", 512'(req_data), cycle);
    if (res_valid === 1'b1) check("res_data", res_data, cycle);
    if (res_valid === 1'b1) check("res_addr", 512'(res_addr), cycle);
    if (axi_bvalid === 1'b1) check("axi_bresp", 512'(axi_bresp), cycle);
    if (axi_rvalid === 1'b1) check("axi_rdata", 512'(axi_rdata), cycle);
    if (axi_rvalid === 1'b1) check("axi_rresp", 512'(axi_rresp), cycle);
  endfunction

  // Forced start, under +forced_start: both synchronizers released, every spine group's gate
  // closed with its enable register low, no tile closed, and both output buffers showing a beat.
  // Only a gate that the core reset opens directly passes edge 3, so this start shows a group
  // whose first reset edge comes late. Everything else still starts unknown.
  bit forced_start;

  task automatic force_start();
    force dut.u_resets.u_core_sync.first_stage = 1'b1;
    force dut.u_resets.u_core_sync.data_out    = 1'b1;
    force dut.u_resets.u_ctl_sync.first_stage  = 1'b1;
    force dut.u_resets.u_ctl_sync.data_out     = 1'b1;
    force dut.u_resets.core_hold               = 1'b0;
    force dut.u_resets.ctl_hold                = 1'b0;
    force dut.u_clocks.lane_enable             = 1'b0;
    force dut.u_clocks.req_enable              = 1'b0;
    force dut.u_clocks.res_enable              = 1'b0;
    force dut.u_router.tile_valid              = 6'd0;
    force dut.u_router.tile_closed             = 6'd0;
    force dut.u_router.stage_valid             = 2'd0;
    force dut.u_frag_port0.count               = 2'd0;
    force dut.u_frag_port1.count               = 2'd0;
    force dut.u_frag_port0.frag_ready          = 1'b1;
    force dut.u_frag_port1.frag_ready          = 1'b1;
    force dut.u_stop0.lane_busy                = 1'b0;
    force dut.u_stop1.lane_busy                = 1'b0;
    force dut.u_stop2.lane_busy                = 1'b0;
    force dut.u_req_merge.epoch_pending        = 1'b0;
    force dut.u_req_merge.retire_pending       = 6'd0;
    force dut.u_req_merge.entry_valid          = 2'b11;
    force dut.u_req_merge.req_valid            = 1'b1;
    force dut.u_res_merge.entry_valid          = 2'b11;
    force dut.u_res_merge.res_valid            = 1'b1;
  endtask

  // released before the first edge, so each register keeps its value until it is next clocked
  task automatic release_start();
    release dut.u_resets.u_core_sync.first_stage;
    release dut.u_resets.u_core_sync.data_out;
    release dut.u_resets.u_ctl_sync.first_stage;
    release dut.u_resets.u_ctl_sync.data_out;
    release dut.u_resets.core_hold;
    release dut.u_resets.ctl_hold;
    release dut.u_clocks.lane_enable;
    release dut.u_clocks.req_enable;
    release dut.u_clocks.res_enable;
    release dut.u_router.tile_valid;
    release dut.u_router.tile_closed;
    release dut.u_router.stage_valid;
    release dut.u_frag_port0.count;
    release dut.u_frag_port1.count;
    release dut.u_frag_port0.frag_ready;
    release dut.u_frag_port1.frag_ready;
    release dut.u_stop0.lane_busy;
    release dut.u_stop1.lane_busy;
    release dut.u_stop2.lane_busy;
    release dut.u_req_merge.epoch_pending;
    release dut.u_req_merge.retire_pending;
    release dut.u_req_merge.entry_valid;
    release dut.u_req_merge.req_valid;
    release dut.u_res_merge.entry_valid;
    release dut.u_res_merge.res_valid;
  endtask

  initial begin
    failures = 0;
    forced_start = $test$plusargs("forced_start");
    if (forced_start) force_start();

    // Registers must start unknown, or the check proves nothing. The ports' handshake
    // registers also clear from the reset pins, so we look before the pins go low.
    #(period_ns / 4.0);
    if (!$isunknown({frag0_ready, frag1_ready, req_valid, res_valid, axi_awready, axi_wready, axi_bvalid,
                     axi_arready, axi_rvalid, ctl_phase})) begin
      $display("XCHECK FAIL start_state 0");
      $fatal(1, "outputs were known before any clock edge, so registers did not start unknown");
    end
    if (forced_start) begin
      if (dut.u_res_merge.res_valid !== 1'b1 || dut.u_clocks.res_enable !== 1'b0 ||
          dut.u_resets.core_reset !== 1'b0) begin
        $display("XCHECK FAIL forced_start 0");
        $fatal(1, "the forced start state did not take");
      end
      release_start();
      $display("note: forced start: synchronizers released, spine group gates closed, req_valid and res_valid high");
    end

    // both resets for the interface's minimum, then released together with the inputs quiet
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= RESET_CYCLES; edge_number++) begin
      @(negedge clk);
      if (edge_number >= 3) check_reset_outputs(edge_number);
    end
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    // the reset ends at edge 3 after the pins rise
    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle <= 2) check_reset_outputs(RESET_CYCLES + cycle);
      check_outputs(cycle);
    end

    if (failures > 0) begin
      $fatal(1, "%0d outputs unknown after reset or not low in it", failures);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
