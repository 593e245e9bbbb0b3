// Behavioral model of the kit's fakeram_256x64 macro: single port, read data one cycle after the clock

// Pin activity of every instance, which testbenches read to check clock gating and memory enables.
// The macro keeps its instance name through synthesis and layout, so these counts mean the same on
// RTL and on a netlist.
package fakeram_256x64_activity;

  localparam int INSTANCES = 64;

  int     instances = 0;
  string  name [INSTANCES];
  longint clock_edges [INSTANCES];
  longint reads [INSTANCES];
  longint writes [INSTANCES];

  function automatic int enroll(string path);
    int index;
    index = instances;
    if (index >= INSTANCES) return INSTANCES - 1;
    name[index] = path;
    clock_edges[index] = 0;
    reads[index] = 0;
    writes[index] = 0;
    instances = index + 1;
    return index;
  endfunction

endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

  // pin activity
  int activity_index;

  initial activity_index = fakeram_256x64_activity::enroll($sformatf("%m"));

  always @(posedge clk) begin
    fakeram_256x64_activity::clock_edges[activity_index]++;
    if (ce_in === 1'b1 && we_in === 1'b0) fakeram_256x64_activity::reads[activity_index]++;
    if (ce_in === 1'b1 && we_in === 1'b1) fakeram_256x64_activity::writes[activity_index]++;
  end

endmodule
