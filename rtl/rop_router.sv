// Tile router: sends each beat at a fragment port head to its slice on that port's spine lane.
// Stage one looks the beat's tile up in a six-entry table indexed by slice, opens a new tile in a
// free slice (the ports take alternate cycles), marks the end of tile, checks epoch, port binding
// and tile count, and loads the beat into a pipeline register. Stage two sends it when its slice
// has a credit for its eight-beat input FIFO; two beats never go to one slice in the same cycle.
// A coarse beat for an open tile waits at its port head while the request port holds more than 32
// of that tile's credits.
module rop_router (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [1:0]           epoch,

  // port heads
  input  logic [1:0]           head_valid,
  input  logic [1:0][201:0]    head_data,
  output logic [1:0]           head_pop,

  // spine lanes, one per port
  output logic [1:0]           lane_valid,
  output logic [1:0][5:0]      lane_target,
  output logic [1:0][182:0]    lane_beat,

  // credit pulses from the slices and retired tiles
  input  logic [5:0]           credit_return,
  input  logic [5:0]           retire,
  input  logic [5:0]           credit_hold,

  // tile table
  output logic [5:0]           tile_valid,
  output logic [5:0]           tile_closed,
  output logic [5:0][13:0]     tile_coord,

  // tile openings sent east for address insertion
  output logic                 open_valid,
  output logic [2:0]           open_slice,
  output logic [13:0]          open_coord,

  // status events
  output logic [1:0]           stale_fine,
  output logic [1:0]           bad_fine,
  output logic [1:0]           port_violation,
  output logic [1:0]           tile_violation,
  output logic                 busy
);

  localparam logic [3:0] FIFO_CREDITS = 4'd8;

  // tile table, entry s belongs to slice s
  logic [5:0]        table_port;

  // per-slice credits
  logic [5:0][3:0]   credit;
  logic [5:0]        credit_available;

  // stage two registers
  logic [1:0]        stage_valid;
  logic [1:0][5:0]   stage_target;
  logic [1:0][182:0] stage_beat;

  // stage one decode
  logic [1:0]        head_fine;
  logic [1:0]        head_end;
  logic [1:0]        head_stale;
  logic [1:0][13:0]  head_coord;
  logic [1:0][5:0]   head_hit;
  logic [1:0]        hit_any;
  logic [1:0]        hit_closed;
  logic [1:0]        hit_other_port;
  logic [1:0]        fine_bad;
  logic [1:0][5:0]   fine_target;
  logic [1:0]        new_tile;
  logic [1:0]        held;
  logic [1:0]        discard;
  logic [1:0][5:0]   target;
  logic [1:0]        want_open;
  logic [1:0]        grant_open;
  logic [1:0]        proceed;
  logic [1:0]        stage_free;
  logic [1:0]        load;
  logic [1:0]        full_counted;
  logic              open_turn;
  logic [5:0]        free_slice;
  logic              free_any;

  // stage two decode
  logic [1:0]        can_send;
  logic              same_slice;
  logic              send_turn;
  logic [1:0]        send;
  logic [5:0]        sent;

  // lowest free slice
  always_comb begin
    free_slice = '0;
    for (int s = 5; s >= 0; s--) begin
      if (!tile_valid[s]) begin
        free_slice = 6'b1 << s;
      end
    end
  end

  assign free_any = ~&tile_valid;

  // stage one: classify each port head
  for (genvar p = 0; p < 2; p++) begin : gen_lookup
    assign head_fine[p]  = head_data[p][0];
    assign head_end[p]   = head_data[p][1];
    assign head_stale[p] = head_data[p][3:2] != epoch;
    assign head_coord[p] = {head_data[p][17:11], head_data[p][10:4]};

    for (genvar s = 0; s < 6; s++) begin : gen_hit
      assign head_hit[p][s] = tile_valid[s] & (tile_coord[s] == head_coord[p]);
    end

    assign hit_any[p]        = |head_hit[p];
    assign hit_closed[p]     = |(head_hit[p] & tile_closed);
    assign hit_other_port[p] = |(head_hit[p] & (p == 0 ? table_port : ~table_port));
    assign fine_bad[p]       = head_data[p][201:199] > 3'd5;
    assign fine_target[p]    = 6'b1 << head_data[p][201:199];

    assign new_tile[p] = !head_fine[p] & !head_stale[p] & !hit_any[p];
    assign discard[p]  = head_stale[p] | (head_fine[p] & fine_bad[p]) | (!head_fine[p] & hit_closed[p]);
    assign want_open[p] = head_valid[p] & new_tile[p] & free_any;
    assign held[p]      = !head_fine[p] & |(head_hit[p] & credit_hold);

    always_comb begin
      if (head_fine[p]) begin
        target[p] = fine_target[p];
      end else if (hit_any[p]) begin
        target[p] = head_hit[p];
      end else begin
        target[p] = free_slice;
      end
    end

    assign proceed[p]  = head_valid[p] & !discard[p] & !held[p] & (!new_tile[p] | grant_open[p]);
    assign stage_free[p] = !stage_valid[p] | send[p];
    assign load[p]     = proceed[p] & stage_free[p];
    assign head_pop[p] = (head_valid[p] & discard[p]) | load[p];
  end

  // a port may open a tile only in its own cycles, every second one, so that one port's lookup
  // never waits for the other's
  assign grant_open[0] = want_open[0] & !open_turn;
  assign grant_open[1] = want_open[1] & open_turn;

  // stage two: credit check and lane arbitration
  for (genvar s = 0; s < 6; s++) begin : gen_available
    assign credit_available[s] = credit[s] != 4'd0;
  end

  assign can_send[0] = stage_valid[0] & |(stage_target[0] & credit_available);
  assign can_send[1] = stage_valid[1] & |(stage_target[1] & credit_available);
  assign same_slice  = |(stage_target[0] & stage_target[1]);
  assign send[0]     = can_send[0] & !(same_slice & can_send[1] & send_turn);
  assign send[1]     = can_send[1] & !(same_slice & can_send[0] & !send_turn);

  assign sent = ({6{send[0]}} & stage_target[0]) | ({6{send[1]}} & stage_target[1]);

  assign lane_valid  = send;
  assign lane_target = stage_target;
  assign lane_beat   = stage_beat;

  // stage registers
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (stage_free[p]) begin
          stage_valid[p] <= load[p];
        end
      end
    end
  end

  // the beat is copied whenever the stage is free, so its enable waits for no lookup
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (load[p]) begin
        stage_target[p] <= target[p];
      end
      if (stage_free[p] & head_valid[p]) begin
        stage_beat[p] <= {head_data[p][198:18], head_data[p][1:0]};
      end
    end
  end

  // turn bits
  always_ff @(posedge clk) begin
    if (reset) begin
      open_turn <= 1'b0;
      send_turn <= 1'b0;
    end else begin
      open_turn <= !open_turn;
      if (can_send[0] & can_send[1] & same_slice) begin
        send_turn <= !send_turn;
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= {6{FIFO_CREDITS}};
    end else begin
      for (int s = 0; s < 6; s++) begin
        credit[s] <= credit[s] - {3'd0, sent[s]} + {3'd0, credit_return[s]};
      end
    end
  end

  // tile table
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_valid  <= '0;
      tile_closed <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        if (retire[s]) begin
          tile_valid[s]  <= 1'b0;
          tile_closed[s] <= 1'b0;
        end
        for (int p = 0; p < 2; p++) begin
          if (load[p] & !head_fine[p] & target[p][s]) begin
            tile_valid[s] <= 1'b1;
            if (head_end[p]) begin
              tile_closed[s] <= 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 6; s++) begin
      for (int p = 0; p < 2; p++) begin
        if (load[p] & new_tile[p] & free_slice[s]) begin
          tile_coord[s] <= head_coord[p];
          table_port[s] <= p[0];
        end
      end
    end
  end

  // tile opening event
  always_ff @(posedge clk) begin
    if (reset) begin
      open_valid <= 1'b0;
    end else begin
      open_valid <= |(load & new_tile);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (load[p] & new_tile[p]) begin
        open_coord <= head_coord[p];
        for (int s = 0; s < 6; s++) begin
          if (free_slice[s]) begin
            open_slice <= 3'(s);
          end
        end
      end
    end
  end

  // rule 1 breach is counted once for each waiting beat
  always_ff @(posedge clk) begin
    if (reset) begin
      full_counted <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (head_pop[p]) begin
          full_counted[p] <= 1'b0;
        end else if (head_valid[p] & new_tile[p] & !free_any) begin
          full_counted[p] <= 1'b1;
        end
      end
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (reset) begin
      stale_fine     <= '0;
      bad_fine       <= '0;
      port_violation <= '0;
      tile_violation <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        stale_fine[p]     <= head_valid[p] & head_fine[p] & head_stale[p];
        bad_fine[p]       <= head_valid[p] & head_fine[p] & !head_stale[p] & fine_bad[p];
        port_violation[p] <= load[p] & !head_fine[p] & hit_any[p] & hit_other_port[p];
        tile_violation[p] <= (head_valid[p] & !head_fine[p] & (head_stale[p] | hit_closed[p]))
                           | (head_valid[p] & new_tile[p] & !free_any & !full_counted[p]);
      end
    end
  end

  assign busy = |head_valid | |stage_valid;

endmodule
