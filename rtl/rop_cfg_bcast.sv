// Configuration broadcast: writes register values that changed to all slices over the spine.
// A register is marked pending in the core cycle that ends with its write, throughout a control
// reset, and for all registers by a core reset. The lowest pending address is sent each cycle,
// with the value that the register holds then. After a core reset the fragment ports stay
// disabled until all seven values have been sent and have passed the three column stops.
module rop_cfg_bcast (
  input  logic             clk,
  input  logic             reset,
  input  logic             ctl_reset,
  input  logic [6:0][31:0] config_value,
  input  logic [6:0]       config_write,

  output logic             cfg_valid,
  output logic [2:0]       cfg_addr,
  output logic [31:0]      cfg_data,
  output logic             ports_enabled
);

  // cycles from the last send until the slices of column 2 have taken it
  localparam logic [2:0] SETTLE = 3'd4;

  logic [6:0]  pending;
  logic [6:0]  owed;
  logic [6:0]  select;
  logic [2:0]  select_index;
  logic [31:0] select_value;
  logic [6:0]  sent;
  logic [2:0]  settle;

  always_comb begin
    select       = '0;
    select_index = 3'd0;
    select_value = 32'd0;
    for (int k = 6; k >= 0; k--) begin
      if (pending[k]) begin
        select       = 7'b1 << k;
        select_index = 3'(k);
        select_value = config_value[k];
      end
    end
  end

  // nothing is sent during a control reset; its defaults go out after it
  assign sent = select & {7{!ctl_reset}};

  // register values change only on control-clock edges, which are core-clock edges
  always_ff @(posedge clk) begin
    if (|pending) begin
      cfg_addr <= select_index;
      cfg_data <= select_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending       <= '1;
      owed          <= '1;
      cfg_valid     <= 1'b0;
      settle        <= 3'd0;
      ports_enabled <= 1'b0;
    end else begin
      pending   <= (pending & ~sent) | config_write | {7{ctl_reset}};
      owed      <= owed & ~sent;
      cfg_valid <= |sent;
      if (|owed) begin
        settle <= 3'd0;
      end else if (settle != SETTLE) begin
        settle <= settle + 3'd1;
      end
      ports_enabled <= !(|owed) & (settle == SETTLE);
    end
  end

endmodule
