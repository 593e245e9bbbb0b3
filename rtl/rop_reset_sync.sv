// Reset synchronizers, the resets of the core and control logic, and the reset epoch.
// Each reset pin passes a two-stage synchronizer on the ungated core root and one register behind
// it. The logic is reset synchronously while either the synchronizer output or that register says
// so, which puts its first reset edge at the third core edge after the pin falls and its last at
// the third edge after the pin rises. The epoch is cleared while both resets are asserted and
// advances by one in the last cycle of a core reset alone, together with the release of the core
// logic, so the first message after the reset already carries the new epoch.
module rop_reset_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_rst_n,

  output logic       core_reset,
  output logic       ctl_reset,
  output logic [1:0] epoch
);

  logic core_sync_n;
  logic ctl_sync_n;
  logic core_hold;
  logic ctl_hold;
  logic epoch_cleared;

  rop_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  rop_sync u_ctl_sync (
    .clk      (clk),
    .data_in  (ctl_rst_n),
    .data_out (ctl_sync_n)
  );

  // reset registers, one edge behind the synchronizers
  always_ff @(posedge clk) begin
    core_hold <= !core_sync_n;
    ctl_hold  <= !ctl_sync_n;
  end

  // Both terms are registers of the core root. The synchronizer output starts the reset at edge 3
  // after the pin falls, and the register holds it through edge 3 after the pin rises, so that
  // edge 4 after a control reset is a control-clock edge and edge 5 is not.
  assign core_reset = !core_sync_n | core_hold;
  assign ctl_reset  = !ctl_sync_n | ctl_hold;

  // reset epoch
  always_ff @(posedge clk) begin
    epoch_cleared <= core_reset & (ctl_reset | epoch_cleared);
    if (core_reset & ctl_reset) begin
      epoch <= 2'd0;
    end else if (core_hold & core_sync_n & !epoch_cleared) begin
      epoch <= epoch + 2'd1;
    end
  end

endmodule
