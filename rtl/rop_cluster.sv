// Chickweed-ROP cluster top level: ports, tile router, spine, control port and six slices.
// Fragment beats enter at the west, are routed to one slice per tile and travel east in two
// lanes through one register stop per slice column. Requests and messages merge westward to
// req_*, resolved beats merge eastward to res_*, and the control registers on ctl_clk are written
// to the slices over the spine. Column c holds u_slice{c} below the spine and u_slice{c+3} above.
module rop_cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,

  // fragment beat bits 255:202 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         frag0_valid,
  output logic         frag0_ready,
  input  logic [255:0] frag0_data,
  input  logic         frag1_valid,
  output logic         frag1_ready,
  input  logic [255:0] frag1_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [511:0] res_data,
  output logic [18:0]  res_addr,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         ctl_phase,

  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic [15:0]  slice_scan_in,
  output logic [15:0]  slice_scan_out
);

  // clocks and resets
  logic              root_clk;
  logic              ctl_clk;
  logic              ctl_edge;
  logic              lane_clk;
  logic              req_clk;
  logic              res_clk;
  logic              core_reset;
  logic              ctl_reset;
  logic [1:0]        epoch;

  // fragment ports and router
  logic [1:0]          head_valid;
  logic [1:0][201:0]   head_data;
  logic [1:0]          head_pop;
  logic                ports_enabled;
  logic                router_busy;
  logic [5:0]          tile_valid;
  logic [5:0]          tile_closed;
  logic [5:0][13:0]    tile_coord;
  logic [5:0]          retire;
  logic [5:0]          credit_hold;
  logic [1:0]          stale_fine;
  logic [1:0]          bad_fine;
  logic [1:0]          port_violation;
  logic [1:0]          tile_violation;

  // spine, indexed by column; index 0 comes from the west end
  logic [2:0][1:0]          lane_valid;
  logic [2:0][1:0][5:0]     lane_target;
  logic [2:0][1:0][182:0]   lane_beat;
  logic [2:0]               lane_busy;
  logic [2:1][1:0]          req_valid_lane;
  logic [2:1][1:0][45:0]    req_slot_lane;
  logic [2:1]               req_ready_lane;
  logic [1:0]               res_valid_bus;
  logic [1:0][520:0]        res_beat_bus;
  logic [1:0]               res_ready_bus;
  logic [2:0][4:0][5:0]     pulse;
  logic [5:0][1:0]          slice_done;
  logic [2:0][5:0]          notice;
  logic [5:0]               res_notice;
  logic [2:0]               cfg_valid;
  logic [2:0][2:0]          cfg_addr;
  logic [2:0][31:0]         cfg_data;
  logic [3:0]               open_valid;
  logic [3:0][2:0]          open_slice;
  logic [3:0][13:0]         open_coord;
  logic                     req_busy;

  // slices
  logic [2:0]               slice_rst_n;
  logic [5:0]               slice_in_valid;
  logic [5:0][182:0]        slice_in_beat;
  logic [5:0]               slice_in_credit;
  logic [5:0]               slice_req_valid;
  logic [5:0]               slice_req_ready;
  logic [5:0][42:0]         slice_req_slot;
  logic [5:0][1:0]          slice_req_done;
  logic [5:0]               slice_res_valid;
  logic [5:0]               slice_res_ready;
  logic [5:0][511:0]        slice_res_data;
  logic [5:0][3:0]          slice_res_row;
  logic [5:0]               slice_res_half;
  logic [5:0]               slice_res_last;
  logic [2:0]               slice_cfg_valid;
  logic [2:0][2:0]          slice_cfg_addr;
  logic [2:0][31:0]         slice_cfg_data;
  logic [5:0]               slice_stat_dropped;
  logic [5:0]               slice_stat_discarded;
  logic [6:0][15:0]         slice_chain;

  // control
  logic                     write_enable;
  logic [9:0]               write_word;
  logic [31:0]              write_data;
  logic [3:0]               write_strobe;
  logic [9:0]               read_word;
  logic [31:0]              read_data;
  logic [6:0][31:0]         config_value;
  logic [6:0]               config_write;

  // ---------------------------------------------------------------------------------------------
  // clocks and resets

  rop_clocks u_clocks (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .core_reset  (core_reset),
    .ctl_reset   (ctl_reset),
    .lane_active (router_busy | |lane_busy),
    .req_active  (|tile_valid | req_busy),
    .res_active  (|tile_closed),
    .root_clk    (root_clk),
    .ctl_clk     (ctl_clk),
    .ctl_edge    (ctl_edge),
    .ctl_phase   (ctl_phase),
    .lane_clk    (lane_clk),
    .req_clk     (req_clk),
    .res_clk     (res_clk)
  );

  rop_reset_sync u_resets (
    .clk         (root_clk),
    .rst_n       (rst_n),
    .ctl_rst_n   (ctl_rst_n),
    .core_reset  (core_reset),
    .ctl_reset   (ctl_reset),
    .epoch       (epoch)
  );

  // ---------------------------------------------------------------------------------------------
  // fragment ports and tile router

  rop_frag_port u_frag_port0 (
    .clk         (root_clk),
    .reset       (core_reset),
    .enable      (ports_enabled),
    .test_enable (scan_en),
    .frag_valid  (frag0_valid),
    .frag_ready  (frag0_ready),
    .frag_data   (frag0_data[201:0]),
    .head_valid  (head_valid[0]),
    .head_data   (head_data[0]),
    .head_pop    (head_pop[0])
  );

  rop_frag_port u_frag_port1 (
    .clk         (root_clk),
    .reset       (core_reset),
    .enable      (ports_enabled),
    .test_enable (scan_en),
    .frag_valid  (frag1_valid),
    .frag_ready  (frag1_ready),
    .frag_data   (frag1_data[201:0]),
    .head_valid  (head_valid[1]),
    .head_data   (head_data[1]),
    .head_pop    (head_pop[1])
  );

  rop_router u_router (
    .clk            (root_clk),
    .reset          (core_reset),
    .epoch          (epoch),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_pop       (head_pop),
    .lane_valid     (lane_valid[0]),
    .lane_target    (lane_target[0]),
    .lane_beat      (lane_beat[0]),
    .credit_return  (pulse[0][0]),
    .retire         (retire),
    .credit_hold    (credit_hold),
    .tile_valid     (tile_valid),
    .tile_closed    (tile_closed),
    .tile_coord     (tile_coord),
    .open_valid     (open_valid[0]),
    .open_slice     (open_slice[0]),
    .open_coord     (open_coord[0]),
    .stale_fine     (stale_fine),
    .bad_fine       (bad_fine),
    .port_violation (port_violation),
    .tile_violation (tile_violation),
    .busy           (router_busy)
  );

  // ---------------------------------------------------------------------------------------------
  // spine stops

  rop_spine_stop #(
    .COLUMN (0)
  ) u_stop0 (
    .clk                  (root_clk),
    .lane_clk             (lane_clk),
    .req_clk              (req_clk),
    .res_clk              (res_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .lane_in_valid        (lane_valid[0]),
    .lane_in_target       (lane_target[0]),
    .lane_in_beat         (lane_beat[0]),
    .lane_out_valid       (lane_valid[1]),
    .lane_out_target      (lane_target[1]),
    .lane_out_beat        (lane_beat[1]),
    .lane_busy            (lane_busy[0]),
    .req_up_valid         (2'b00),
    .req_up_slot          ('0),
    .req_up_ready         (),
    .req_down_valid       (),
    .req_down_slot        (),
    .req_down_ready       (1'b0),
    .res_up_valid         (1'b0),
    .res_up_beat          ('0),
    .res_up_ready         (),
    .res_down_valid       (res_valid_bus[0]),
    .res_down_beat        (res_beat_bus[0]),
    .res_down_ready       (res_ready_bus[0]),
    .pulse_in             (pulse[1]),
    .notice_in            (notice[1]),
    .pulse_out            (pulse[0]),
    .notice_out           (notice[0]),
    .cfg_in_valid         (cfg_valid[0]),
    .cfg_in_addr          (cfg_addr[0]),
    .cfg_in_data          (cfg_data[0]),
    .cfg_out_valid        (cfg_valid[1]),
    .cfg_out_addr         (cfg_addr[1]),
    .cfg_out_data         (cfg_data[1]),
    .open_in_valid        (open_valid[0]),
    .open_in_slice        (open_slice[0]),
    .open_in_coord        (open_coord[0]),
    .open_out_valid       (open_valid[1]),
    .open_out_slice       (open_slice[1]),
    .open_out_coord       (open_coord[1]),
    .slice_rst_n          (slice_rst_n[0]),
    .slice_in_valid       ({slice_in_valid[3], slice_in_valid[0]}),
    .slice_in_beat        ({slice_in_beat[3], slice_in_beat[0]}),
    .slice_in_credit      ({slice_in_credit[3], slice_in_credit[0]}),
    .slice_req_valid      (2'b00),
    .slice_req_ready      (),
    .slice_req_slot       ('0),
    .slice_req_done       ({slice_req_done[3], slice_req_done[0]}),
    .slice_res_valid          ({slice_res_valid[3], slice_res_valid[0]}),
    .slice_res_ready          ({slice_res_ready[3], slice_res_ready[0]}),
    .slice_res_data           ({slice_res_data[3], slice_res_data[0]}),
    .slice_res_row            ({slice_res_row[3], slice_res_row[0]}),
    .slice_res_half           ({slice_res_half[3], slice_res_half[0]}),
    .slice_res_last           ({slice_res_last[3], slice_res_last[0]}),
    .slice_cfg_valid      (slice_cfg_valid[0]),
    .slice_cfg_addr       (slice_cfg_addr[0]),
    .slice_cfg_data       (slice_cfg_data[0]),
    .slice_stat_dropped   ({slice_stat_dropped[3], slice_stat_dropped[0]}),
    .slice_stat_discarded ({slice_stat_discarded[3], slice_stat_discarded[0]})
  );

  rop_spine_stop #(
    .COLUMN (1)
  ) u_stop1 (
    .clk                  (root_clk),
    .lane_clk             (lane_clk),
    .req_clk              (req_clk),
    .res_clk              (res_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .lane_in_valid        (lane_valid[1]),
    .lane_in_target       (lane_target[1]),
    .lane_in_beat         (lane_beat[1]),
    .lane_out_valid       (lane_valid[2]),
    .lane_out_target      (lane_target[2]),
    .lane_out_beat        (lane_beat[2]),
    .lane_busy            (lane_busy[1]),
    .req_up_valid         (req_valid_lane[2]),
    .req_up_slot          (req_slot_lane[2]),
    .req_up_ready         (req_ready_lane[2]),
    .req_down_valid       (req_valid_lane[1]),
    .req_down_slot        (req_slot_lane[1]),
    .req_down_ready       (req_ready_lane[1]),
    .res_up_valid         (res_valid_bus[0]),
    .res_up_beat          (res_beat_bus[0]),
    .res_up_ready         (res_ready_bus[0]),
    .res_down_valid       (res_valid_bus[1]),
    .res_down_beat        (res_beat_bus[1]),
    .res_down_ready       (res_ready_bus[1]),
    .pulse_in             (pulse[2]),
    .notice_in            (notice[2]),
    .pulse_out            (pulse[1]),
    .notice_out           (notice[1]),
    .cfg_in_valid         (cfg_valid[1]),
    .cfg_in_addr          (cfg_addr[1]),
    .cfg_in_data          (cfg_data[1]),
    .cfg_out_valid        (cfg_valid[2]),
    .cfg_out_addr         (cfg_addr[2]),
    .cfg_out_data         (cfg_data[2]),
    .open_in_valid        (open_valid[1]),
    .open_in_slice        (open_slice[1]),
    .open_in_coord        (open_coord[1]),
    .open_out_valid       (open_valid[2]),
    .open_out_slice       (open_slice[2]),
    .open_out_coord       (open_coord[2]),
    .slice_rst_n          (slice_rst_n[1]),
    .slice_in_valid       ({slice_in_valid[4], slice_in_valid[1]}),
    .slice_in_beat        ({slice_in_beat[4], slice_in_beat[1]}),
    .slice_in_credit      ({slice_in_credit[4], slice_in_credit[1]}),
    .slice_req_valid      ({slice_req_valid[4], slice_req_valid[1]}),
    .slice_req_ready      ({slice_req_ready[4], slice_req_ready[1]}),
    .slice_req_slot       ({slice_req_slot[4], slice_req_slot[1]}),
    .slice_req_done       ({slice_req_done[4], slice_req_done[1]}),
    .slice_res_valid          ({slice_res_valid[4], slice_res_valid[1]}),
    .slice_res_ready          ({slice_res_ready[4], slice_res_ready[1]}),
    .slice_res_data           ({slice_res_data[4], slice_res_data[1]}),
    .slice_res_row            ({slice_res_row[4], slice_res_row[1]}),
    .slice_res_half           ({slice_res_half[4], slice_res_half[1]}),
    .slice_res_last           ({slice_res_last[4], slice_res_last[1]}),
    .slice_cfg_valid      (slice_cfg_valid[1]),
    .slice_cfg_addr       (slice_cfg_addr[1]),
    .slice_cfg_data       (slice_cfg_data[1]),
    .slice_stat_dropped   ({slice_stat_dropped[4], slice_stat_dropped[1]}),
    .slice_stat_discarded ({slice_stat_discarded[4], slice_stat_discarded[1]})
  );

  rop_spine_stop #(
    .COLUMN (2)
  ) u_stop2 (
    .clk                  (root_clk),
    .lane_clk             (lane_clk),
    .req_clk              (req_clk),
    .res_clk              (res_clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .lane_in_valid        (lane_valid[2]),
    .lane_in_target       (lane_target[2]),
    .lane_in_beat         (lane_beat[2]),
    .lane_out_valid       (),
    .lane_out_target      (),
    .lane_out_beat        (),
    .lane_busy            (lane_busy[2]),
    .req_up_valid         (2'b00),
    .req_up_slot          ('0),
    .req_up_ready         (),
    .req_down_valid       (req_valid_lane[2]),
    .req_down_slot        (req_slot_lane[2]),
    .req_down_ready       (req_ready_lane[2]),
    .res_up_valid         (1'b0),
    .res_up_beat          ('0),
    .res_up_ready         (),
    .res_down_valid       (),
    .res_down_beat        (),
    .res_down_ready       (1'b0),
    .pulse_in             ('0),
    .notice_in            (res_notice),
    .pulse_out            (pulse[2]),
    .notice_out           (notice[2]),
    .cfg_in_valid         (cfg_valid[2]),
    .cfg_in_addr          (cfg_addr[2]),
    .cfg_in_data          (cfg_data[2]),
    .cfg_out_valid        (),
    .cfg_out_addr         (),
    .cfg_out_data         (),
    .open_in_valid        (open_valid[2]),
    .open_in_slice        (open_slice[2]),
    .open_in_coord        (open_coord[2]),
    .open_out_valid       (open_valid[3]),
    .open_out_slice       (open_slice[3]),
    .open_out_coord       (open_coord[3]),
    .slice_rst_n          (slice_rst_n[2]),
    .slice_in_valid       ({slice_in_valid[5], slice_in_valid[2]}),
    .slice_in_beat        ({slice_in_beat[5], slice_in_beat[2]}),
    .slice_in_credit      ({slice_in_credit[5], slice_in_credit[2]}),
    .slice_req_valid      ({slice_req_valid[5], slice_req_valid[2]}),
    .slice_req_ready      ({slice_req_ready[5], slice_req_ready[2]}),
    .slice_req_slot       ({slice_req_slot[5], slice_req_slot[2]}),
    .slice_req_done       ({slice_req_done[5], slice_req_done[2]}),
    .slice_res_valid      (2'b00),
    .slice_res_ready      (),
    .slice_res_data       ('0),
    .slice_res_row        ('0),
    .slice_res_half       (2'b00),
    .slice_res_last       (2'b00),
    .slice_cfg_valid      (slice_cfg_valid[2]),
    .slice_cfg_addr       (slice_cfg_addr[2]),
    .slice_cfg_data       (slice_cfg_data[2]),
    .slice_stat_dropped   ({slice_stat_dropped[5], slice_stat_dropped[2]}),
    .slice_stat_discarded ({slice_stat_discarded[5], slice_stat_discarded[2]})
  );
  // ---------------------------------------------------------------------------------------------
  // request and resolved-beat ports

  for (genvar s = 0; s < 6; s++) begin : gen_done
    assign slice_done[s] = {pulse[0][2][s], pulse[0][1][s]};
  end

  rop_req_merge u_req_merge (
    .clk             (req_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .epoch           (epoch),
    .up_valid        (req_valid_lane[1]),
    .up_slot         (req_slot_lane[1]),
    .up_ready        (req_ready_lane[1]),
    .slice_req_valid ({slice_req_valid[3], slice_req_valid[0]}),
    .slice_req_ready ({slice_req_ready[3], slice_req_ready[0]}),
    .slice_req_slot  ({slice_req_slot[3], slice_req_slot[0]}),
    .done            (slice_done),
    .notice          (notice[0]),
    .tile_coord      (tile_coord),
    .retire          (retire),
    .credit_hold     (credit_hold),
    .busy            (req_busy),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_data        (req_data)
  );

  rop_res_merge u_res_merge (
    .clk             (root_clk),
    .res_clk         (res_clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .up_valid        (res_valid_bus[1]),
    .up_beat         (res_beat_bus[1]),
    .up_ready        (res_ready_bus[1]),
    .slice_res_valid ({slice_res_valid[5], slice_res_valid[2]}),
    .slice_res_ready ({slice_res_ready[5], slice_res_ready[2]}),
    .slice_res_data  ({slice_res_data[5], slice_res_data[2]}),
    .slice_res_row   ({slice_res_row[5], slice_res_row[2]}),
    .slice_res_half  ({slice_res_half[5], slice_res_half[2]}),
    .slice_res_last  ({slice_res_last[5], slice_res_last[2]}),
    .open_valid      (open_valid[3]),
    .open_slice      (open_slice[3]),
    .open_coord      (open_coord[3]),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_addr        (res_addr),
    .notice          (res_notice)
  );

  // ---------------------------------------------------------------------------------------------
  // control port, registers and configuration broadcast

  rop_axi u_axi (
    .ctl_clk      (ctl_clk),
    .ctl_reset    (ctl_reset),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_data   (write_data),
    .write_strobe (write_strobe),
    .read_word    (read_word),
    .read_data    (read_data)
  );

  rop_regs u_regs (
    .clk              (root_clk),
    .ctl_clk          (ctl_clk),
    .ctl_reset        (ctl_reset),
    .ctl_edge         (ctl_edge),
    .write_enable     (write_enable),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_strobe     (write_strobe),
    .read_word        (read_word),
    .read_data        (read_data),
    .epoch            (epoch),
    .busy_slices      (tile_valid),
    .ports_enabled    (ports_enabled),
    .dropped_flags    (pulse[0][3]),
    .slice_discarded  (pulse[0][4]),
    .router_discarded (bad_fine),
    .stale_fine       (stale_fine),
    .port_violation   (port_violation),
    .tile_violation   (tile_violation),
    .config_value     (config_value),
    .config_write     (config_write)
  );

  rop_cfg_bcast u_cfg_bcast (
    .clk           (root_clk),
    .reset         (core_reset),
    .ctl_reset     (ctl_reset),
    .config_value  (config_value),
    .config_write  (config_write),
    .cfg_valid     (cfg_valid[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_data      (cfg_data[0]),
    .ports_enabled (ports_enabled)
  );

  // ---------------------------------------------------------------------------------------------
  // slices; chain k runs from slice_scan_in[k] through u_slice0 to u_slice5

  assign slice_chain[0]  = slice_scan_in;
  assign slice_scan_out  = slice_chain[6];

  // the top's own chains are stitched in layout
  assign scan_out = 8'd0;

  rop_slice u_slice0 (
    .clk            (root_clk),
    .rst_n          (slice_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_chain[0]),
    .scan_out       (slice_chain[1]),
    .in_valid       (slice_in_valid[0]),
    .in_beat        (slice_in_beat[0]),
    .in_credit      (slice_in_credit[0]),
    .req_valid      (slice_req_valid[0]),
    .req_ready      (slice_req_ready[0]),
    .req_slot       (slice_req_slot[0]),
    .req_done       (slice_req_done[0]),
    .res_valid      (slice_res_valid[0]),
    .res_ready      (slice_res_ready[0]),
    .res_data       (slice_res_data[0]),
    .res_row        (slice_res_row[0]),
    .res_half       (slice_res_half[0]),
    .res_last       (slice_res_last[0]),
    .cfg_valid      (slice_cfg_valid[0]),
    .cfg_addr       (slice_cfg_addr[0]),
    .cfg_data       (slice_cfg_data[0]),
    .stat_dropped   (slice_stat_dropped[0]),
    .stat_discarded (slice_stat_discarded[0])
  );

  rop_slice u_slice1 (
    .clk            (root_clk),
    .rst_n          (slice_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_chain[1]),
    .scan_out       (slice_chain[2]),
    .in_valid       (slice_in_valid[1]),
    .in_beat        (slice_in_beat[1]),
    .in_credit      (slice_in_credit[1]),
    .req_valid      (slice_req_valid[1]),
    .req_ready      (slice_req_ready[1]),
    .req_slot       (slice_req_slot[1]),
    .req_done       (slice_req_done[1]),
    .res_valid      (slice_res_valid[1]),
    .res_ready      (slice_res_ready[1]),
    .res_data       (slice_res_data[1]),
    .res_row        (slice_res_row[1]),
    .res_half       (slice_res_half[1]),
    .res_last       (slice_res_last[1]),
    .cfg_valid      (slice_cfg_valid[1]),
    .cfg_addr       (slice_cfg_addr[1]),
    .cfg_data       (slice_cfg_data[1]),
    .stat_dropped   (slice_stat_dropped[1]),
    .stat_discarded (slice_stat_discarded[1])
  );

  rop_slice u_slice2 (
    .clk            (root_clk),
    .rst_n          (slice_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_chain[2]),
    .scan_out       (slice_chain[3]),
    .in_valid       (slice_in_valid[2]),
    .in_beat        (slice_in_beat[2]),
    .in_credit      (slice_in_credit[2]),
    .req_valid      (slice_req_valid[2]),
    .req_ready      (slice_req_ready[2]),
    .req_slot       (slice_req_slot[2]),
    .req_done       (slice_req_done[2]),
    .res_valid      (slice_res_valid[2]),
    .res_ready      (slice_res_ready[2]),
    .res_data       (slice_res_data[2]),
    .res_row        (slice_res_row[2]),
    .res_half       (slice_res_half[2]),
    .res_last       (slice_res_last[2]),
    .cfg_valid      (slice_cfg_valid[2]),
    .cfg_addr       (slice_cfg_addr[2]),
    .cfg_data       (slice_cfg_data[2]),
    .stat_dropped   (slice_stat_dropped[2]),
    .stat_discarded (slice_stat_discarded[2])
  );

  rop_slice u_slice3 (
    .clk            (root_clk),
    .rst_n          (slice_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_chain[3]),
    .scan_out       (slice_chain[4]),
    .in_valid       (slice_in_valid[3]),
    .in_beat        (slice_in_beat[3]),
    .in_credit      (slice_in_credit[3]),
    .req_valid      (slice_req_valid[3]),
    .req_ready      (slice_req_ready[3]),
    .req_slot       (slice_req_slot[3]),
    .req_done       (slice_req_done[3]),
    .res_valid      (slice_res_valid[3]),
    .res_ready      (slice_res_ready[3]),
    .res_data       (slice_res_data[3]),
    .res_row        (slice_res_row[3]),
    .res_half       (slice_res_half[3]),
    .res_last       (slice_res_last[3]),
    .cfg_valid      (slice_cfg_valid[0]),
    .cfg_addr       (slice_cfg_addr[0]),
    .cfg_data       (slice_cfg_data[0]),
    .stat_dropped   (slice_stat_dropped[3]),
    .stat_discarded (slice_stat_discarded[3])
  );

  rop_slice u_slice4 (
    .clk            (root_clk),
    .rst_n          (slice_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_chain[4]),
    .scan_out       (slice_chain[5]),
    .in_valid       (slice_in_valid[4]),
    .in_beat        (slice_in_beat[4]),
    .in_credit      (slice_in_credit[4]),
    .req_valid      (slice_req_valid[4]),
    .req_ready      (slice_req_ready[4]),
    .req_slot       (slice_req_slot[4]),
    .req_done       (slice_req_done[4]),
    .res_valid      (slice_res_valid[4]),
    .res_ready      (slice_res_ready[4]),
    .res_data       (slice_res_data[4]),
    .res_row        (slice_res_row[4]),
    .res_half       (slice_res_half[4]),
    .res_last       (slice_res_last[4]),
    .cfg_valid      (slice_cfg_valid[1]),
    .cfg_addr       (slice_cfg_addr[1]),
    .cfg_data       (slice_cfg_data[1]),
    .stat_dropped   (slice_stat_dropped[4]),
    .stat_discarded (slice_stat_discarded[4])
  );

  rop_slice u_slice5 (
    .clk            (root_clk),
    .rst_n          (slice_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_chain[5]),
    .scan_out       (slice_chain[6]),
    .in_valid       (slice_in_valid[5]),
    .in_beat        (slice_in_beat[5]),
    .in_credit      (slice_in_credit[5]),
    .req_valid      (slice_req_valid[5]),
    .req_ready      (slice_req_ready[5]),
    .req_slot       (slice_req_slot[5]),
    .req_done       (slice_req_done[5]),
    .res_valid      (slice_res_valid[5]),
    .res_ready      (slice_res_ready[5]),
    .res_data       (slice_res_data[5]),
    .res_row        (slice_res_row[5]),
    .res_half       (slice_res_half[5]),
    .res_last       (slice_res_last[5]),
    .cfg_valid      (slice_cfg_valid[2]),
    .cfg_addr       (slice_cfg_addr[2]),
    .cfg_data       (slice_cfg_data[2]),
    .stat_dropped   (slice_stat_dropped[5]),
    .stat_discarded (slice_stat_discarded[5])
  );

endmodule
