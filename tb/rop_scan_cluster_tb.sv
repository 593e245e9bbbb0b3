// Scan shift through the top's own chains and the slice chains of the cluster's stitched netlist,
// with the slices' own netlists under it; test_mode selects scan_clk at the clock root
`timescale 1ns/1ps
module rop_scan_cluster_tb;
  import rop_scan_pkg::*;

  localparam int TOP_CHAINS   = 8;
  localparam int SLICE_CHAINS = 16;
  localparam int CHAINS       = TOP_CHAINS + SLICE_CHAINS;

  logic                    scan_clk = 1'b0;
  logic [TOP_CHAINS-1:0]   scan_in = '0;
  logic [TOP_CHAINS-1:0]   scan_out;
  logic [SLICE_CHAINS-1:0] slice_scan_in = '0;
  logic [SLICE_CHAINS-1:0] slice_scan_out;

  rop_cluster dut (
    .clk            (1'b0),
    .rst_n          (1'b1),
    .ctl_rst_n      (1'b1),
    .frag0_valid    (1'b0),
    .frag0_ready    (),
    .frag0_data     ('0),
    .frag1_valid    (1'b0),
    .frag1_ready    (),
    .frag1_data     ('0),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_data       (),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .res_addr       (),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_awaddr     ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_bresp      (),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_araddr     ('0),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
    .axi_rdata      (),
    .axi_rresp      (),
    .ctl_phase      (),
    .scan_clk       (scan_clk),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .slice_scan_in  (slice_scan_in),
    .slice_scan_out (slice_scan_out)
  );

  // chains 0 to 7 are the top's own, 8 to 23 the slice chains
  bit   stimulus [CHAINS][];
  logic observed [CHAINS][];
  int   max_length;
  int   cycles;
  int   seed;

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) $fatal(1, "SCAN FAIL no +max_length");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    cycles = shift_cycles(max_length);
    for (int c = 0; c < CHAINS; c++) begin
      make_stimulus(stimulus[c], cycles);
      observed[c] = new[cycles];
    end

    // Clock low: set the inputs, sample the outputs just before the shift edge. The lockup latches
    // are open while the clock is low, so the inputs change only then.
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < TOP_CHAINS; c++) scan_in[c] = stimulus[c][t];
      for (int c = 0; c < SLICE_CHAINS; c++) slice_scan_in[c] = stimulus[TOP_CHAINS + c][t];
      #(PERIOD_NS / 2 - 1.0);
      for (int c = 0; c < TOP_CHAINS; c++) observed[c][t] = scan_out[c];
      for (int c = 0; c < SLICE_CHAINS; c++) observed[TOP_CHAINS + c][t] = slice_scan_out[c];
      #1.0 scan_clk = 1'b1;
      #(PERIOD_NS / 2) scan_clk = 1'b0;
    end

    for (int c = 0; c < TOP_CHAINS; c++) report($sformatf("scan_out[%0d]", c), stimulus[c], observed[c]);
    for (int c = 0; c < SLICE_CHAINS; c++)
      report($sformatf("slice_scan_out[%0d]", c), stimulus[TOP_CHAINS + c], observed[TOP_CHAINS + c]);
    $display("SCAN DONE chains %0d cycles %0d", CHAINS, cycles);
    $finish;
  end

endmodule
