// Four-state reset check of rop_slice
module rop_slice_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  // The cluster holds a slice in reset for as long as its own rst_n is low, which the
  // interface asks to be at least four core cycles, so we hold it for exactly that.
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

  // device under test, inputs quiet
  logic         rst_n       = 1'b1;
  logic         test_mode   = 1'b0;
  logic         scan_en     = 1'b0;
  logic [15:0]  scan_in     = '0;
  logic         in_valid    = 1'b0;
  logic [182:0] in_beat     = '0;
  logic         req_ready   = 1'b1;
  logic         res_ready   = 1'b1;
  logic         cfg_valid   = 1'b0;
  logic [2:0]   cfg_addr    = '0;
  logic [31:0]  cfg_data    = '0;

  logic [15:0]  scan_out;
  logic         in_credit;
  logic         req_valid;
  logic [42:0]  req_slot;
  logic [1:0]   req_done;
  logic         res_valid;
  logic [511:0] res_data;
  logic [3:0]   res_row;
  logic         res_half;
  logic         res_last;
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
    check("scan_out", 512'(scan_out), cycle);
    check("in_credit", 512'(in_credit), cycle);
    check("req_valid", 512'(req_valid), cycle);
    check("req_done", 512'(req_done), cycle);
    check("res_valid", 512'(res_valid), cycle);
    check("res_row", 512'(res_row), cycle);
    check("res_half", 512'(res_half), cycle);
    check("res_last", 512'(res_last), cycle);
    check("stat_dropped", 512'(stat_dropped), cycle);
    check("stat_discarded", 512'(stat_discarded), cycle);

    // data buses only while their valid is high
    if (req_valid === 1'b1) check("req_slot", 512'(req_slot), cycle);
    if (res_valid === 1'b1) check("res_data", res_data, cycle);
  endfunction

  initial begin
    failures = 0;

    // Registers must start unknown, or the check proves nothing: the outputs are still
    // unknown before the first clock edge.
    #(period_ns / 4.0);
    if (!$isunknown({in_credit, req_valid, req_done, res_valid, res_last, stat_dropped, stat_discarded})) begin
      $display("XCHECK FAIL start_state 0");
      $fatal(1, "outputs were known before any clock edge, so registers did not start unknown");
    end

    // reset, then release with the inputs quiet
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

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
