// Scan shift through every chain of the slice's stitched netlist; clk is the scan clock here
`timescale 1ns/1ps
module rop_scan_slice_tb;
  import rop_scan_pkg::*;

  localparam int CHAINS = 16;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  rop_slice dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (1'b0),
    .in_beat        ('0),
    .in_credit      (),
    .req_valid      (),
    .req_ready      (1'b0),
    .req_slot       (),
    .req_done       (),
    .res_valid      (),
    .res_ready      (1'b0),
    .res_data       (),
    .res_row        (),
    .res_half       (),
    .res_last       (),
    .cfg_valid      (1'b0),
    .cfg_addr       ('0),
    .cfg_data       ('0),
    .stat_dropped   (),
    .stat_discarded ()
  );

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

    // clock low: set the inputs, sample the outputs just before the shift edge
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = stimulus[c][t];
      #(PERIOD_NS / 2 - 1.0);
      for (int c = 0; c < CHAINS; c++) observed[c][t] = scan_out[c];
      #1.0 clk = 1'b1;
      #(PERIOD_NS / 2) clk = 1'b0;
    end

    for (int c = 0; c < CHAINS; c++) report($sformatf("scan_out[%0d]", c), stimulus[c], observed[c]);
    $display("SCAN DONE chains %0d cycles %0d", CHAINS, cycles);
    $finish;
  end

endmodule
