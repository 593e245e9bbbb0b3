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

  initial begin
    failures = 0;

    // Registers must start unknown, or the check proves nothing. The ports' handshake
    // registers also clear from the reset pins, so we look before the pins go low.
    #(period_ns / 4.0);
    if (!$isunknown({frag0_ready, frag1_ready, req_valid, res_valid, axi_awready, axi_wready, axi_bvalid,
                     axi_arready, axi_rvalid, ctl_phase})) begin
      $display("XCHECK FAIL start_state 0");
      $fatal(1, "outputs were known before any clock edge, so registers did not start unknown");
    end

    // both resets for the interface's minimum, then released together with the inputs quiet
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    if (failures > 0) begin
      $fatal(1, "%0d outputs unknown after reset", failures);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
