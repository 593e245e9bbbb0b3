// Shadow copies of the configuration registers, written over cfg_*
module rop_slice_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic [2:0]  depth_func,
  output logic        depth_write,
  output logic        depth_test,
  output logic [2:0]  stencil_func,
  output logic        stencil_test,
  output logic [2:0]  stencil_fail_op,
  output logic [2:0]  stencil_depth_fail_op,
  output logic [2:0]  stencil_pass_op,
  output logic [7:0]  stencil_ref,
  output logic [7:0]  stencil_read_mask,
  output logic [7:0]  stencil_write_mask,
  output logic [23:0] edge_threshold,
  output logic [23:0] clear_depth,
  output logic [7:0]  clear_stencil,
  output logic [63:0] clear_color
);

  localparam int DEPTH_CTRL     = 0;
  localparam int STENCIL_CTRL   = 1;
  localparam int STENCIL_MASK   = 2;
  localparam int EDGE_THRESHOLD = 3;
  localparam int CLEAR_DEPTH    = 4;
  localparam int CLEAR_COLOR_RG = 5;
  localparam int CLEAR_COLOR_BA = 6;

  logic [4:0]  depth_ctrl;
  logic [12:0] stencil_ctrl;
  logic [7:0]  stencil_reference;
  logic [15:0] stencil_mask;
  logic [23:0] threshold;
  logic [31:0] clear_depth_stencil;
  logic [31:0] clear_color_rg;
  logic [31:0] clear_color_ba;

  // One gate per register, opened by its write or by reset
  logic [6:0] register_clk;

  for (genvar i = 0; i < 7; i++) begin : g_gate
    rop_clock_gate u_gate (
      .clk        (clk),
      .enable     (!rst_n || (cfg_valid && cfg_addr == 3'(i))),
      .test_enable(scan_en),
      .gated_clk  (register_clk[i])
    );
  end

  always_ff @(posedge register_clk[DEPTH_CTRL]) begin
    if (!rst_n) begin
      depth_ctrl <= 5'h13;
    end else begin
      depth_ctrl <= cfg_data[4:0];
    end
  end

  always_ff @(posedge register_clk[STENCIL_CTRL]) begin
    if (!rst_n) begin
      stencil_ctrl      <= 13'h0007;
      stencil_reference <= 8'h00;
    end else begin
      stencil_ctrl      <= cfg_data[12:0];
      stencil_reference <= cfg_data[23:16];
    end
  end

  always_ff @(posedge register_clk[STENCIL_MASK]) begin
    if (!rst_n) begin
      stencil_mask <= 16'hFFFF;
    end else begin
      stencil_mask <= cfg_data[15:0];
    end
  end

  always_ff @(posedge register_clk[EDGE_THRESHOLD]) begin
    if (!rst_n) begin
      threshold <= 24'h000100;
    end else begin
      threshold <= cfg_data[23:0];
    end
  end

  always_ff @(posedge register_clk[CLEAR_DEPTH]) begin
    if (!rst_n) begin
      clear_depth_stencil <= 32'h00FF_FFFF;
    end else begin
      clear_depth_stencil <= cfg_data;
    end
  end

  always_ff @(posedge register_clk[CLEAR_COLOR_RG]) begin
    if (!rst_n) begin
      clear_color_rg <= 32'h0000_0000;
    end else begin
      clear_color_rg <= cfg_data;
    end
  end

  always_ff @(posedge register_clk[CLEAR_COLOR_BA]) begin
    if (!rst_n) begin
      clear_color_ba <= 32'h0000_0000;
    end else begin
      clear_color_ba <= cfg_data;
    end
  end

  // Fields
  assign depth_func            = depth_ctrl[2:0];
  assign depth_write           = depth_ctrl[3];
  assign depth_test            = depth_ctrl[4];
  assign stencil_func          = stencil_ctrl[2:0];
  assign stencil_test          = stencil_ctrl[3];
  assign stencil_fail_op       = stencil_ctrl[6:4];
  assign stencil_depth_fail_op = stencil_ctrl[9:7];
  assign stencil_pass_op       = stencil_ctrl[12:10];
  assign stencil_ref           = stencil_reference;
  assign stencil_read_mask     = stencil_mask[7:0];
  assign stencil_write_mask    = stencil_mask[15:8];
  assign edge_threshold        = threshold;
  assign clear_depth           = clear_depth_stencil[23:0];
  assign clear_stencil         = clear_depth_stencil[31:24];
  assign clear_color           = {clear_color_ba, clear_color_rg};

endmodule
