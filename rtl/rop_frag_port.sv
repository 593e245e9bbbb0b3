// Fragment port: a three-entry skid buffer with a registered ready.
// Each beat, less its reserved bits, goes from the pins straight into an entry register whose clock
// gate is opened by frag_valid, so no logic sits between the input and a register. Ready is computed
// from the occupancy without the router's pop, so a full-rate stream needs the third entry.
module rop_frag_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         enable,
  input  logic         test_enable,

  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [201:0] frag_data,

  output logic         head_valid,
  output logic [201:0] head_data,
  input  logic         head_pop
);

  logic [2:0]         write_select;
  logic [2:0]         read_select;
  logic [1:0]         count;
  logic               write;
  logic [2:0]         entry_clk;

  assign write = frag_valid & frag_ready;

  // entry registers, one clock gate each
  for (genvar k = 0; k < 3; k++) begin : gen_entry
    rop_clock_gate u_gate (
      .clk         (clk),
      .enable      (write & write_select[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    logic [201:0] entry;

    always_ff @(posedge entry_clk[k]) begin
      entry <= frag_data;
    end
  end

  // head of the queue
  assign head_valid = count != 2'd0;

  assign head_data = (gen_entry[0].entry & {202{read_select[0]}})
                   | (gen_entry[1].entry & {202{read_select[1]}})
                   | (gen_entry[2].entry & {202{read_select[2]}});

  // pointers, occupancy and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= 3'b001;
      read_select  <= 3'b001;
      count        <= 2'd0;
      frag_ready   <= 1'b0;
    end else begin
      if (write) begin
        write_select <= {write_select[1:0], write_select[2]};
      end
      if (head_pop) begin
        read_select <= {read_select[1:0], read_select[2]};
      end
      count      <= count + 2'(write) - 2'(head_pop);
      frag_ready <= enable & ({1'b0, count} + 3'(write) <= 3'd2);
    end
  end

endmodule
