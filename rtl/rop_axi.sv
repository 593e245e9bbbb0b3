// AXI4-Lite slave on the control clock, serving one transaction at a time.
// Write address, write data and read address are each held in a register until served. A write is
// served once its address and data are both held; a read waits while any part of a write is held,
// so writes go first. Every ready and valid output is a register, cleared by the control reset,
// during which ctl_clk runs at the core rate.
module rop_axi (
  input  logic        ctl_clk,
  input  logic        ctl_reset,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        write_enable,
  output logic [9:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_word,
  input  logic [31:0] read_data
);

  logic address_held;
  logic data_held;
  logic read_held;
  logic read_enable;
  logic address_taken;
  logic data_taken;
  logic read_taken;

  assign address_taken = axi_awvalid & axi_awready;
  assign data_taken    = axi_wvalid & axi_wready;
  assign read_taken    = axi_arvalid & axi_arready;

  assign write_enable = address_held & data_held & !axi_bvalid;
  assign read_enable  = read_held & !axi_rvalid & !address_held & !data_held;

  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      read_held    <= 1'b0;
    end else begin
      address_held <= address_taken | (address_held & !write_enable);
      data_held    <= data_taken | (data_held & !write_enable);
      read_held    <= read_taken | (read_held & !read_enable);
    end
  end

  // handshake outputs
  always_ff @(posedge ctl_clk) begin
    if (ctl_reset) begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_rvalid  <= 1'b0;
    end else begin
      axi_awready <= !(address_taken | (address_held & !write_enable));
      axi_wready  <= !(data_taken | (data_held & !write_enable));
      axi_arready <= !(read_taken | (read_held & !read_enable));
      axi_bvalid  <= write_enable | (axi_bvalid & !axi_bready);
      axi_rvalid  <= read_enable | (axi_rvalid & !axi_rready);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (address_taken) begin
      write_word <= axi_awaddr[11:2];
    end
    if (data_taken) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (read_taken) begin
      read_word <= axi_araddr[11:2];
    end
    if (read_enable) begin
      axi_rdata <= read_data;
    end
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

endmodule
