// Resolved-beat port: the column-2 stage of the eastbound bus, whose output register drives res_*.
// Through beats from column 1 and granted beats of slices 2 and 5 land in the output register or,
// while it is held, in the skid register. The tile coordinates are inserted into res_addr from a
// copy of the tile table kept by the tile openings. When the port takes a slice's last beat, a
// notice goes west so that the tile retires.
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

  logic [5:0][13:0] coord;

  logic          skid_valid;
  logic [520:0]  skid_beat;
  logic [2:0]    out_slice;
  logic          out_last;
  logic          taken_last;
  logic [2:0]    taken_slice;
  logic [1:0]    grant;
  logic [1:0]    slice_grant;
  logic          turn;

  logic          drain;
  logic          load;
  logic          through;
  logic          local_valid;
  logic [520:0]  local_beat;
  logic [520:0]  next_beat;
  logic [13:0]   next_coord;
  logic [1:0]    want;
  logic          skid_next;
  logic [1:0]    grant_next;
  logic          output_load;
  logic          skid_load;
  logic          output_clk;
  logic          skid_clk;

  // tile coordinates by slice
  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      if (open_valid & (open_slice == 3'(s))) begin
        coord[s] <= open_coord;
      end
    end
  end

  assign drain   = res_valid & res_ready;
  assign load    = !res_valid | drain;
  assign through = up_valid & up_ready;

  assign local_valid = |(grant & slice_res_valid);
  assign local_beat  = grant[1]
                     ? {3'd5, slice_res_row[1], slice_res_half[1], slice_res_last[1], slice_res_data[1]}
                     : {3'd2, slice_res_row[0], slice_res_half[0], slice_res_last[0], slice_res_data[0]};

  always_comb begin
    if (skid_valid) begin
      next_beat = skid_beat;
    end else if (through) begin
      next_beat = up_beat;
    end else begin
      next_beat = local_beat;
    end
  end

  always_comb begin
    next_coord = 14'd0;
    for (int s = 0; s < 6; s++) begin
      if (next_beat[520:518] == 3'(s)) begin
        next_coord = coord[s];
      end
    end
  end

  assign skid_next = skid_valid ? !load : (!load & (through | local_valid));

  // grants as in the column stages
  assign want = slice_res_valid & ~grant;

  always_comb begin
    grant_next = '0;
    if (!skid_next & !(|grant)) begin
      if (want[0] & (!want[1] | !turn)) begin
        grant_next[0] = 1'b1;
      end else if (want[1]) begin
        grant_next[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge res_clk) begin
    if (reset) begin
      skid_valid  <= 1'b0;
      up_ready    <= 1'b0;
      grant       <= '0;
      slice_grant <= '0;
      turn        <= 1'b0;
    end else begin
      skid_valid  <= skid_next;
      grant       <= grant_next;
      slice_grant <= grant_next;
      up_ready    <= !skid_next & !(|grant_next);
      if (|grant_next) begin
        turn <= grant_next[0];
      end
    end
  end

  always_ff @(posedge res_clk) begin
    if (reset) begin
      res_valid <= 1'b0;
    end else if (load) begin
      res_valid <= skid_valid | through | local_valid;
    end
  end

  // The wide registers sit behind clock gates and the data select uses registers alone, so res_ready
  // reaches the output gate's enable and a few control registers.
  assign output_load = load & (skid_valid | through | local_valid);
  assign skid_load   = through | local_valid;

  rop_clock_gate u_output_gate (
    .clk         (res_clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  rop_clock_gate u_skid_gate (
    .clk         (res_clk),
    .enable      (skid_load),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  // beat fields: slice 520:518, row 517:514, half 513, last 512, data 511:0
  always_ff @(posedge output_clk) begin
    res_data  <= next_beat[511:0];
    res_addr  <= {next_coord, next_beat[517:513]};
    out_slice <= next_beat[520:518];
    out_last  <= next_beat[512];
  end

  always_ff @(posedge skid_clk) begin
    if (through) begin
      skid_beat <= up_beat;
    end else begin
      skid_beat <= local_beat;
    end
  end

  // Last beat taken: the event and its slice are registered apart, so that res_ready reaches one
  // register here, and the slice is decoded behind them.
  always_ff @(posedge clk) begin
    if (reset) begin
      taken_last <= 1'b0;
    end else begin
      taken_last <= drain & out_last;
    end
  end

  always_ff @(posedge clk) begin
    taken_slice <= out_slice;
  end

  for (genvar s = 0; s < 6; s++) begin : gen_notice
    assign notice[s] = taken_last & (taken_slice == 3'(s));
  end

  // a copy of the grant drives the slices' res_ready, because the grant itself selects the
  // 521-bit local beat
  assign slice_res_ready = slice_grant;

endmodule
