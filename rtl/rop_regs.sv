// Register file on the control clock and status counters on the core clock.
// The seven configuration registers hold only their defined fields and honour the write strobes.
// The counters add the events of each core cycle and saturate; a write to one clears it in the
// first core cycle of the control cycle that performs the write.
module rop_regs (
  input  logic             clk,
  input  logic             ctl_clk,
  input  logic             ctl_reset,
  input  logic             ctl_edge,

  input  logic             write_enable,
  input  logic [9:0]       write_word,
  input  logic [31:0]      write_data,
  input  logic [3:0]       write_strobe,
  input  logic [9:0]       read_word,
  output logic [31:0]      read_data,

  input  logic [1:0]       epoch,
  input  logic [5:0]       busy_slices,
  input  logic             ports_enabled,

  input  logic [5:0]       dropped_flags,
  input  logic [5:0]       slice_discarded,
  input  logic [1:0]       router_discarded,
  input  logic [1:0]       stale_fine,
  input  logic [1:0]       port_violation,
  input  logic [1:0]       tile_violation,

  output logic [6:0][31:0] config_value,
  output logic [6:0]       config_write
);

  localparam logic [31:0] ID = 32'h524F_5001;

  // word addresses
  localparam logic [9:0] WORD_ID     = 10'h000;
  localparam logic [9:0] WORD_CONFIG = 10'h001;
  localparam logic [9:0] WORD_STAT   = 10'h010;
  localparam logic [9:0] WORD_STATUS = 10'h015;

  // configuration fields; reserved bits have no register
  logic [4:0]       depth_ctrl;
  logic [12:0]      stencil_ctrl;
  logic [7:0]       stencil_reference;
  logic [15:0]      stencil_mask;
  logic [23:0]      edge_threshold;
  logic [31:0]      clear_depth;
  logic [31:0]      clear_color_rg;
  logic [31:0]      clear_color_ba;

  logic [6:0]       config_select;
  logic [6:0][31:0] written;
  logic [4:0][15:0] counter;
  logic [4:0][3:0]  events;
  logic [4:0]       clear;

  assign config_value[0] = {27'd0, depth_ctrl};
  assign config_value[1] = {8'd0, stencil_reference, 3'd0, stencil_ctrl};
  assign config_value[2] = {16'd0, stencil_mask};
  assign config_value[3] = {8'd0, edge_threshold};
  assign config_value[4] = clear_depth;
  assign config_value[5] = clear_color_rg;
  assign config_value[6] = clear_color_ba;

  // register values after a write with byte strobes
  for (genvar k = 0; k < 7; k++) begin : gen_written
    assign config_select[k] = write_enable & (write_word == WORD_CONFIG + 10'(k));
    for (genvar b = 0; b < 4; b++) begin : gen_byte
      assign written[k][8*b +: 8] = write_strobe[b] ? write_data[8*b +: 8] : config_value[k][8*b +: 8];
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      depth_ctrl        <= 5'h13;
      stencil_ctrl      <= 13'h0007;
      stencil_reference <= 8'h00;
      stencil_mask      <= 16'hFFFF;
      edge_threshold    <= 24'h000100;
      clear_depth       <= 32'h00FF_FFFF;
      clear_color_rg    <= 32'h0000_0000;
      clear_color_ba    <= 32'h0000_0000;
    end else begin
      if (config_select[0]) begin
        depth_ctrl <= written[0][4:0];
      end
      if (config_select[1]) begin
        stencil_ctrl      <= written[1][12:0];
        stencil_reference <= written[1][23:16];
      end
      if (config_select[2]) begin
        stencil_mask <= written[2][15:0];
      end
      if (config_select[3]) begin
        edge_threshold <= written[3][23:0];
      end
      if (config_select[4]) begin
        clear_depth <= written[4];
      end
      if (config_select[5]) begin
        clear_color_rg <= written[5];
      end
      if (config_select[6]) begin
        clear_color_ba <= written[6];
      end
    end
  end

  // pulse in the core cycle that ends with the control-clock edge of the write
  assign config_write = config_select & {7{ctl_edge}};

  // status counters: dropped flags, stale fine, port violations, tile violations, fine discarded
  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = 4'd0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  assign events[0] = ones({2'd0, dropped_flags});
  assign events[1] = ones({6'd0, stale_fine});
  assign events[2] = ones({6'd0, port_violation});
  assign events[3] = ones({6'd0, tile_violation});
  assign events[4] = ones({router_discarded, slice_discarded});

  // the write enable lasts one control cycle, which is two core cycles
  for (genvar c = 0; c < 5; c++) begin : gen_counter
    assign clear[c] = write_enable & !ctl_edge & (write_word == WORD_STAT + 10'(c));

    always_ff @(posedge clk) begin
      if (ctl_reset | clear[c]) begin
        counter[c] <= '0;
      end else if (events[c] != 4'd0) begin
        if ({1'b0, counter[c]} + {13'd0, events[c]} > 17'h0FFFF) begin
          counter[c] <= 16'hFFFF;
        end else begin
          counter[c] <= counter[c] + 16'(events[c]);
        end
      end
    end
  end

  // read data; the counters and status are core-clock registers read on the control clock, a path
  // timed as one core cycle, since no multicycle path is assumed between the two clocks
  always_comb begin
    read_data = 32'd0;
    if (read_word == WORD_ID) begin
      read_data = ID;
    end
    for (int k = 0; k < 7; k++) begin
      if (read_word == WORD_CONFIG + 10'(k)) begin
        read_data = config_value[k];
      end
    end
    for (int c = 0; c < 5; c++) begin
      if (read_word == WORD_STAT + 10'(c)) begin
        read_data = {16'd0, counter[c]};
      end
    end
    if (read_word == WORD_STATUS) begin
      read_data = {15'd0, ports_enabled, 2'd0, busy_slices, 6'd0, epoch};
    end
  end

endmodule
