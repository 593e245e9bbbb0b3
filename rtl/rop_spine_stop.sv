// Spine stop of one slice column: registers everything that runs along the spine at this column.
// The two fragment lanes hand beats to the column's slices (lower COLUMN, upper COLUMN + 3) and
// pass the rest east. Columns 1 and 2 hold a stage of the two-slot request lane, columns 0 and 1
// a stage of the resolved-beat bus; the stage at the far end of each lives in its port module.
// Both stages are skid buffers with registered readies, and a slice's own request or beat is only
// granted when it has a place to land, so no ready signal crosses the stop combinationally.
module rop_spine_stop #(
  parameter int COLUMN = 0
) (
  input  logic                clk,
  input  logic                lane_clk,
  input  logic                reset,
  input  logic                test_enable,

  // fragment lanes
  input  logic [1:0]          lane_in_valid,
  input  logic [1:0][5:0]     lane_in_target,
  input  logic [1:0][182:0]   lane_in_beat,
  output logic [1:0]          lane_out_valid,
  output logic [1:0][5:0]     lane_out_target,
  output logic [1:0][182:0]   lane_out_beat,
  output logic                lane_busy,

  // pulses travelling west
  input  logic [4:0][5:0]     pulse_in,
  input  logic [5:0]          notice_in,
  output logic [4:0][5:0]     pulse_out,
  output logic [5:0]          notice_out,

  // configuration writes and tile openings travelling east
  input  logic                cfg_in_valid,
  input  logic [2:0]          cfg_in_addr,
  input  logic [31:0]         cfg_in_data,
  output logic                cfg_out_valid,
  output logic [2:0]          cfg_out_addr,
  output logic [31:0]         cfg_out_data,
  input  logic                open_in_valid,
  input  logic [2:0]          open_in_slice,
  input  logic [13:0]         open_in_coord,
  output logic                open_out_valid,
  output logic [2:0]          open_out_slice,
  output logic [13:0]         open_out_coord,

  // the column's slices, index 0 lower and 1 upper
  output logic                slice_rst_n,
  output logic [1:0]          slice_in_valid,
  output logic [1:0][182:0]   slice_in_beat,
  input  logic [1:0]          slice_in_credit,
  input  logic [1:0][1:0]     slice_req_done,
  output logic                slice_cfg_valid,
  output logic [2:0]          slice_cfg_addr,
  output logic [31:0]         slice_cfg_data,
  input  logic [1:0]          slice_stat_dropped,
  input  logic [1:0]          slice_stat_discarded,

  // column 0 has no request stage and column 2 no resolve stage, so those ports go unused there
  /* verilator lint_off UNUSEDSIGNAL */

  // request lane stage, from the east and on to the west
  input  logic                req_clk,
  input  logic [1:0]          req_up_valid,
  input  logic [1:0][45:0]    req_up_slot,
  output logic                req_up_ready,
  output logic [1:0]          req_down_valid,
  output logic [1:0][45:0]    req_down_slot,
  input  logic                req_down_ready,
  input  logic [1:0]          slice_req_valid,
  output logic [1:0]          slice_req_ready,
  input  logic [1:0][42:0]    slice_req_slot,

  // resolved-beat bus stage, from the west and on to the east
  input  logic                res_clk,
  input  logic                res_up_valid,
  input  logic [520:0]        res_up_beat,
  output logic                res_up_ready,
  output logic                res_down_valid,
  output logic [520:0]        res_down_beat,
  input  logic                res_down_ready,
  input  logic [1:0]          slice_res_valid,
  output logic [1:0]          slice_res_ready,
  input  logic [1:0][511:0]   slice_res_data,
  input  logic [1:0][3:0]     slice_res_row,
  input  logic [1:0]          slice_res_half,
  input  logic [1:0]          slice_res_last

  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int LOWER = COLUMN;
  localparam int UPPER = COLUMN + 3;

  // slices east of this column
  localparam logic [5:0] EAST = COLUMN == 0 ? 6'b110110 : COLUMN == 1 ? 6'b100100 : 6'b000000;

  // ---------------------------------------------------------------------------------------------
  // fragment lanes

  logic [1:0] for_lower;
  logic [1:0] for_upper;
  logic [1:0] slice_load;

  for (genvar l = 0; l < 2; l++) begin : gen_lane
    assign for_lower[l] = lane_in_valid[l] & lane_in_target[l][LOWER];
    assign for_upper[l] = lane_in_valid[l] & lane_in_target[l][UPPER];
  end

  assign slice_load[0] = |for_lower;
  assign slice_load[1] = |for_upper;

  // The slices' input budget counts on a register at this end of the wire, so each slice has its
  // own valid and beat register with nothing behind it. The router never sends one slice two
  // beats in a cycle, so at most one lane selects a slice.
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      slice_in_valid <= '0;
    end else begin
      slice_in_valid <= slice_load;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_slice_in
    logic         beat_clk;
    logic [182:0] beat;

    rop_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (slice_load[k]),
      .test_enable (test_enable),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      if (k == 0 ? for_lower[1] : for_upper[1]) begin
        beat <= lane_in_beat[1];
      end else begin
        beat <= lane_in_beat[0];
      end
    end

    assign slice_in_beat[k] = beat;
  end

  // beats for the columns further east, with their targets there
  if (COLUMN < 2) begin : gen_forward
    logic [1:0] forward_valid;
    logic [1:0] forward_load;

    for (genvar l = 0; l < 2; l++) begin : gen_load
      assign forward_load[l] = lane_in_valid[l] & |(lane_in_target[l] & EAST);
    end

    always_ff @(posedge lane_clk) begin
      if (reset) begin
        forward_valid <= '0;
      end else begin
        forward_valid <= forward_load;
      end
    end

    for (genvar l = 0; l < 2; l++) begin : gen_beat
      logic         beat_clk;
      logic [182:0] beat;
      logic [5:0]   target;

      rop_clock_gate u_gate (
        .clk         (lane_clk),
        .enable      (forward_load[l]),
        .test_enable (test_enable),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat <= lane_in_beat[l];
      end

      for (genvar s = 0; s < 6; s++) begin : gen_target
        if (EAST[s]) begin : gen_east
          always_ff @(posedge beat_clk) begin
            target[s] <= lane_in_target[l][s];
          end
        end else begin : gen_here
          assign target[s] = 1'b0;
        end
      end

      assign lane_out_beat[l]   = beat;
      assign lane_out_target[l] = target;
    end

    assign lane_out_valid = forward_valid;
  end else begin : gen_end
    assign lane_out_valid  = '0;
    assign lane_out_target = '0;
    assign lane_out_beat   = '0;
  end

  // Lane activity for the lane group's gate. A beat offered at the input is in a register of this
  // stop after the edge, so the flag is registered from the input valids and matches the stop's
  // own valid registers without a cycle of delay.
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_busy <= 1'b0;
    end else begin
      lane_busy <= |lane_in_valid;
    end
  end

  // slice reset, registered here like every other slice input
  always_ff @(posedge clk) begin
    slice_rst_n <= !reset;
  end

  // ---------------------------------------------------------------------------------------------
  // request lane stage

  if (COLUMN > 0) begin : gen_request
    logic [1:0]        out_valid;
    logic [1:0][45:0]  out_slot;
    logic [1:0]        hold_valid;
    logic [1:0][42:0]  hold_slot;
    logic [1:0]        local_ready;

    logic              drain;
    logic              load;
    logic [1:0]        base_valid;
    logic [1:0][45:0]  base_slot;
    logic [1:0]        local_valid;
    logic [1:0][45:0]  local_slot;
    logic [1:0]        fill_valid;
    logic [1:0][45:0]  fill_slot;
    logic [1:0]        placed;
    logic [1:0]        taken;

    assign drain = out_valid[0] & req_down_ready;
    assign load  = !out_valid[0] | drain;

    // through traffic from the east, held in the skid register while the output is held
    if (COLUMN == 1) begin : gen_through
      logic [1:0]       skid_valid;
      logic [1:0][45:0] skid_slot;
      logic [1:0]       through;

      // ready is the empty skid register
      assign through = req_up_valid & {2{!skid_valid[0]}};

      always_ff @(posedge req_clk) begin
        if (reset) begin
          skid_valid <= '0;
        end else if (load) begin
          skid_valid <= '0;
        end else if (through[0]) begin
          skid_valid <= through;
        end
      end

      always_ff @(posedge req_clk) begin
        if (through[0]) begin
          skid_slot <= req_up_slot;
        end
      end

      assign base_valid   = skid_valid[0] ? skid_valid : through;
      assign base_slot    = skid_valid[0] ? skid_slot : req_up_slot;
      assign req_up_ready = !skid_valid[0];
    end else begin : gen_east_end
      assign base_valid   = '0;
      assign base_slot    = '0;
      assign req_up_ready = 1'b0;
    end

    // the column's own requests
    for (genvar k = 0; k < 2; k++) begin : gen_local
      assign taken[k]       = slice_req_valid[k] & local_ready[k];
      assign local_valid[k] = hold_valid[k] | taken[k];
      assign local_slot[k]  = {3'(k == 0 ? LOWER : UPPER),
                               hold_valid[k] ? hold_slot[k] : slice_req_slot[k]};
    end

    // fill the two slots: through traffic, then lower slice, then upper slice
    always_comb begin
      fill_valid = base_valid;
      fill_slot  = base_slot;
      placed     = '0;
      if (!base_valid[1]) begin
        if (!base_valid[0]) begin
          if (local_valid[0]) begin
            fill_valid[0] = 1'b1;
            fill_slot[0]  = local_slot[0];
            placed[0]     = 1'b1;
            if (local_valid[1]) begin
              fill_valid[1] = 1'b1;
              fill_slot[1]  = local_slot[1];
              placed[1]     = 1'b1;
            end
          end else if (local_valid[1]) begin
            fill_valid[0] = 1'b1;
            fill_slot[0]  = local_slot[1];
            placed[1]     = 1'b1;
          end
        end else begin
          if (local_valid[0]) begin
            fill_valid[1] = 1'b1;
            fill_slot[1]  = local_slot[0];
            placed[0]     = 1'b1;
          end else if (local_valid[1]) begin
            fill_valid[1] = 1'b1;
            fill_slot[1]  = local_slot[1];
            placed[1]     = 1'b1;
          end
        end
      end
    end

    // a slice is ready while its hold register is empty
    always_ff @(posedge req_clk) begin
      if (reset) begin
        out_valid   <= '0;
        hold_valid  <= '0;
        local_ready <= '0;
      end else begin
        if (load) begin
          out_valid <= fill_valid;
        end
        for (int k = 0; k < 2; k++) begin
          hold_valid[k]  <= local_valid[k] & !(load & placed[k]);
          local_ready[k] <= !(local_valid[k] & !(load & placed[k]));
        end
      end
    end

    always_ff @(posedge req_clk) begin
      if (load) begin
        out_slot <= fill_slot;
      end
      for (int k = 0; k < 2; k++) begin
        if (taken[k]) begin
          hold_slot[k] <= slice_req_slot[k];
        end
      end
    end

    assign req_down_valid  = out_valid;
    assign req_down_slot   = out_slot;
    assign slice_req_ready = local_ready;
  end else begin : gen_no_request
    assign req_down_valid  = '0;
    assign req_down_slot   = '0;
    assign req_up_ready    = 1'b0;
    assign slice_req_ready = '0;
  end

  // ---------------------------------------------------------------------------------------------
  // resolved-beat bus stage

  if (COLUMN < 2) begin : gen_resolve
    logic          out_valid;
    logic [520:0]  out_beat;
    logic          skid_valid;
    logic [520:0]  skid_beat;
    logic          up_ready;
    logic [1:0]    grant;
    logic [1:0]    slice_grant;
    logic          turn;

    logic          drain;
    logic          load;
    logic          through;
    logic          local_valid;
    logic [520:0]  local_beat;
    logic [1:0]    want;
    logic          skid_next;
    logic [1:0]    grant_next;

    assign drain   = out_valid & res_down_ready;
    assign load    = !out_valid | drain;
    assign through = res_up_valid & up_ready;

    // a granted slice beat is taken in the cycle of its grant
    assign local_valid = |(grant & slice_res_valid);
    assign local_beat  = grant[1]
                       ? {3'(UPPER), slice_res_row[1], slice_res_half[1], slice_res_last[1],
                          slice_res_data[1]}
                       : {3'(LOWER), slice_res_row[0], slice_res_half[0], slice_res_last[0],
                          slice_res_data[0]};

    // skid register: what arrives while the output is held
    assign skid_next = skid_valid ? !load : (!load & (through | local_valid));

    // grant a waiting slice for the next cycle when the skid will be empty, at most every other
    // cycle so that through traffic keeps moving; lower and upper take turns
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
        out_valid   <= 1'b0;
        skid_valid  <= 1'b0;
        up_ready    <= 1'b0;
        grant       <= '0;
        slice_grant <= '0;
        turn        <= 1'b0;
      end else begin
        if (load) begin
          out_valid <= skid_valid | through | local_valid;
        end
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
      if (load) begin
        if (skid_valid) begin
          out_beat <= skid_beat;
        end else if (through) begin
          out_beat <= res_up_beat;
        end else begin
          out_beat <= local_beat;
        end
      end
      if (through | local_valid) begin
        skid_beat <= through ? res_up_beat : local_beat;
      end
    end

    assign res_down_valid  = out_valid;
    assign res_down_beat   = out_beat;
    assign res_up_ready    = up_ready;
    // a copy of the grant drives the slices' res_ready, because the grant itself selects the
    // 521-bit local beat
    assign slice_res_ready = slice_grant;
  end else begin : gen_no_resolve
    assign res_down_valid  = 1'b0;
    assign res_down_beat   = '0;
    assign res_up_ready    = 1'b0;
    assign slice_res_ready = '0;
  end

  // ---------------------------------------------------------------------------------------------
  // pulses west, one bit per slice: credit, done count (two bits), dropped flag, discarded fine

  logic [4:0][5:0] local_pulse;

  always_comb begin
    local_pulse = '0;
    for (int k = 0; k < 2; k++) begin
      local_pulse[0][k == 0 ? LOWER : UPPER] = slice_in_credit[k];
      local_pulse[1][k == 0 ? LOWER : UPPER] = slice_req_done[k][0];
      local_pulse[2][k == 0 ? LOWER : UPPER] = slice_req_done[k][1];
      local_pulse[3][k == 0 ? LOWER : UPPER] = slice_stat_dropped[k];
      local_pulse[4][k == 0 ? LOWER : UPPER] = slice_stat_discarded[k];
    end
  end

  for (genvar s = 0; s < 6; s++) begin : gen_pulse
    if (s % 3 >= COLUMN) begin : gen_register
      logic [4:0] pulse;

      always_ff @(posedge clk) begin
        if (reset) begin
          pulse <= '0;
        end else begin
          for (int f = 0; f < 5; f++) begin
            pulse[f] <= pulse_in[f][s] | local_pulse[f][s];
          end
        end
      end

      for (genvar f = 0; f < 5; f++) begin : gen_field
        assign pulse_out[f][s] = pulse[f];
      end
    end else begin : gen_west
      for (genvar f = 0; f < 5; f++) begin : gen_field
        assign pulse_out[f][s] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      notice_out <= '0;
    end else begin
      notice_out <= notice_in;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // configuration writes and tile openings east

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_out_valid  <= 1'b0;
      open_out_valid <= 1'b0;
    end else begin
      cfg_out_valid  <= cfg_in_valid;
      open_out_valid <= open_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_in_valid) begin
      cfg_out_addr <= cfg_in_addr;
      cfg_out_data <= cfg_in_data;
    end
    if (open_in_valid) begin
      open_out_slice <= open_in_slice;
      open_out_coord <= open_in_coord;
    end
  end

  assign slice_cfg_valid = cfg_out_valid;
  assign slice_cfg_addr  = cfg_out_addr;
  assign slice_cfg_data  = cfg_out_data;

endmodule
