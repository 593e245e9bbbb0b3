// Resolved-beat port: the column-2 stage of the eastbound bus, whose two-entry output buffer drives
// res_*. Through beats from column 1 and granted beats of slices 2 and 5 are written, with the tile
// coordinates from a copy of the tile table, into the entry at the write pointer, and the port shows
// the entry at the read pointer. When the port takes a slice's last beat, a notice goes west so
// that the tile retires.
module rop_res_merge (
  input  logic                clk,
  input  logic                res_clk,
  input  logic                reset,
  input  logic                test_enable,

  // through traffic from column 1
  input  logic                up_valid,
  input  logic [520:0]        up_beat,
  output logic                up_ready,

  // slices 2 and 5
  input  logic [1:0]          slice_res_valid,
  output logic [1:0]          slice_res_ready,
  input  logic [1:0][511:0]   slice_res_data,
  input  logic [1:0][3:0]     slice_res_row,
  input  logic [1:0]          slice_res_half,
  input  logic [1:0]          slice_res_last,

  // tile openings
  input  logic                open_valid,
  input  logic [2:0]          open_slice,
  input  logic [13:0]         open_coord,

  // port
  output logic                res_valid,
  input  logic                res_ready,
  output logic [511:0]        res_data,
  output logic [18:0]         res_addr,

  output logic [5:0]          notice
);

  logic [5:0][13:0]  coord;

  logic [1:0]        entry_valid;
  logic [1:0][534:0] entry;
  logic              read_pointer;
  logic [7:0]        read_select;
  logic              write_pointer;
  logic              taken_last;
  logic [2:0]        taken_slice;
  logic [1:0]        grant;
  logic [1:0]        slice_grant;
  logic              turn;

  logic              drain;
  logic              through;
  logic              local_valid;
  logic              arrive;
  logic [520:0]      local_beat;
  logic [520:0]      next_beat;
  logic [13:0]       next_coord;
  logic [1:0]        valid_next;
  logic              full_next;
  logic              read_next;
  logic [1:0]        want;
  logic [1:0]        grant_next;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clk;
  logic [22:0]       shown;

  // tile coordinates by slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (open_valid & (open_slice == 3'(s))) begin
        coord[s] <= open_coord;
      end
    end
  end

  assign drain   = res_valid & res_ready;
  assign through = up_valid & up_ready;

  assign local_valid = |(grant & slice_res_valid);
  assign local_beat  = grant[1]
                     ? {3'd5, slice_res_row[1], slice_res_half[1], slice_res_last[1], slice_res_data[1]}
                     : {3'd2, slice_res_row[0], slice_res_half[0], slice_res_last[0], slice_res_data[0]};

  assign arrive    = through | local_valid;
  assign next_beat = through ? up_beat : local_beat;

  always_comb begin
    next_coord = 14'd0;
    for (int s = 0; s < 6; s++) begin
      if (next_beat[520:518] == 3'(s)) begin
        next_coord = coord[s];
      end
    end
  end

  // buffer occupancy after this edge
  for (genvar k = 0; k < 2; k++) begin : gen_valid
    assign valid_next[k] = (entry_valid[k] & !(drain & (read_pointer == 1'(k))))
                         | (arrive & (write_pointer == 1'(k)));
  end

  assign full_next = &valid_next;
  assign read_next = read_pointer ^ drain;

  // grants as in the column stages
  assign want = slice_res_valid & ~grant;

  always_comb begin
    grant_next = '0;
    if (!full_next & !(|grant)) begin
      if (want[0] & (!want[1] | !turn)) begin
        grant_next[0] = 1'b1;
      end else if (want[1]) begin
        grant_next[1] = 1'b1;
      end
    end
  end

  // Flags, pointers and the registered readies are the only loads of res_ready. The bus and the
  // slices are offered a beat only when an entry will be free whatever the port does next.
  always_ff @(posedge res_clk) begin
    if (reset) begin
      entry_valid   <= '0;
      read_pointer  <= 1'b0;
      read_select   <= '0;
      write_pointer <= 1'b0;
      res_valid     <= 1'b0;
      up_ready      <= 1'b0;
      grant         <= '0;
      slice_grant   <= '0;
      turn          <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      read_pointer  <= read_next;
      read_select   <= {8{read_next}};
      write_pointer <= write_pointer ^ arrive;
      res_valid     <= valid_next[read_next];
      grant         <= grant_next;
      slice_grant   <= grant_next;
      up_ready      <= !full_next & !(|grant_next);
      if (|grant_next) begin
        turn <= grant_next[0];
      end
    end
  end

  // Entries sit behind their own clock gates. An entry is written only while it is empty, so its
  // enable comes from registers and the incoming beat, never from res_ready.
  for (genvar k = 0; k < 2; k++) begin : gen_entry
    assign entry_load[k] = arrive & (write_pointer == 1'(k));

    rop_clock_gate u_gate (
      .clk         (res_clk),
      .enable      (entry_load[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    // Entry fields: slice 534:532, address 531:513, last 512, data 511:0. The incoming beat has
    // slice 520:518, row 517:514, half 513, last 512 and data 511:0.
    logic [534:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= {next_beat[520:518], next_coord, next_beat[517:512], next_beat[511:0]};
    end

    assign entry[k] = stored;
  end

  // Port select. Each pixel of res_data takes its select from its own copy of the read pointer,
  // because one register behind all 531 selects missed the output budget in the synthesis estimate.
  for (genvar i = 0; i < 8; i++) begin : gen_pixel
    assign res_data[64*i +: 64] = read_select[i] ? entry[1][64*i +: 64] : entry[0][64*i +: 64];
  end

  assign shown    = read_pointer ? entry[1][534:512] : entry[0][534:512];
  assign res_addr = shown[19:1];

  // Last beat taken: the event and its slice are registered apart, so that res_ready reaches one
  // register here, and the slice is decoded behind them.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_last <= 1'b0;
    end else begin
      taken_last <= drain & shown[0];
    end
  end

  always_ff @(posedge clk) begin
    taken_slice <= shown[22:20];
  end

  for (genvar s = 0; s < 6; s++) begin : gen_notice
    assign notice[s] = taken_last & (taken_slice == 3'(s));
  end

  // a copy of the grant drives the slices' res_ready, because the grant itself selects the
  // 521-bit local beat
  assign slice_res_ready = slice_grant;

endmodule
