// Request port: the column-0 stage of the two-slot request lane and the output buffer to req_*.
// Each cycle it fills the two slots with through requests from column 1 first, then the requests
// of slices 0 and 3, then one message in a slot left free: the new-epoch message after a core
// reset, a tile-retired message, or a credit return from the per-slice accumulators, in turn.
// The beat goes to a two-entry output buffer, and the stage takes traffic only while an entry is
// free, so req_ready drives nothing but the buffer's flags and read pointer.
// A credit message carries at most 32 credits and the accumulator keeps the rest. While a slice's
// accumulator holds more than 32, the router holds that tile's coarse beats, so the accumulator
// stays within its seven bits however long req_ready stays low. A tile-retired message carries the
// tile's outstanding credits, so it clears the accumulator and the router frees the tile's slice in
// the next cycle.
module rop_req_merge (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic [1:0]         epoch,

  // through traffic from column 1
  input  logic [1:0]         up_valid,
  input  logic [1:0][45:0]   up_slot,
  output logic               up_ready,

  // slices 0 and 3
  input  logic [1:0]         slice_req_valid,
  output logic [1:0]         slice_req_ready,
  input  logic [1:0][42:0]   slice_req_slot,

  // credits returned and last beats taken, per slice
  input  logic [5:0][1:0]    done,
  input  logic [5:0]         notice,
  input  logic [5:0][13:0]   tile_coord,
  output logic [5:0]         retire,
  output logic [5:0]         credit_hold,
  output logic               busy,

  // port
  output logic               req_valid,
  input  logic               req_ready,
  output logic [127:0]       req_data
);

  localparam logic [1:0] TYPE_REQUEST = 2'b01;
  localparam logic [1:0] TYPE_CREDIT  = 2'b10;
  localparam logic [1:0] TYPE_CONTROL = 2'b11;

  // a slot before formatting: type, new-epoch flag, slice, payload
  typedef struct packed {
    logic [1:0]  kind;
    logic        new_epoch;
    logic [2:0]  slice;
    logic [42:0] payload;
  } slot_t;

  logic [1:0]        entry_valid;
  logic [1:0][127:0] entry_data;
  logic              read_pointer;
  logic [3:0]        read_select;
  logic              write_pointer;
  logic [1:0]        hold_valid;
  logic [1:0][42:0]  hold_slot;
  logic [1:0]        local_ready;
  logic [5:0][6:0]   credit;
  logic [5:0]        retire_pending;
  logic              epoch_pending;
  logic [2:0]        credit_turn;

  logic              accept;
  logic              drain;
  logic              arrive;
  logic [1:0]        valid_next;
  logic              read_next;
  logic [1:0]        entry_load;
  logic [1:0]        entry_clk;
  logic [1:0]        through;
  logic [127:0]      beat;
  logic [1:0]        taken;
  logic [1:0]        local_valid;
  logic [1:0][45:0]  local_slot;
  logic [5:0][6:0]   credit_kept;
  logic [5:0][6:0]   credit_taken;
  logic [5:0][6:0]   credit_next;
  logic [5:0]        hold_next;
  logic [5:0]        credit_pending;
  logic [5:0]        retire_pick;
  logic [5:0]        credit_pick;
  logic [5:0]        credit_after;
  logic [2:0]        credit_index;
  logic [5:0]        credit_count;
  logic [1:0][13:0]  slot_coord;
  logic              message_valid;
  slot_t             message;
  logic [1:0]        fill_valid;
  slot_t [1:0]       fill;
  logic [1:0]        placed;
  logic              message_placed;
  logic [5:0]        retire_placed;
  logic [5:0]        credit_placed;
  logic [1:0][63:0]  formatted;

  assign accept   = !(&entry_valid);
  assign up_ready = accept;
  assign through  = up_valid & {2{accept}};

  // slices 0 and 3
  for (genvar k = 0; k < 2; k++) begin : gen_local
    assign taken[k]       = slice_req_valid[k] & local_ready[k];
    assign local_valid[k] = hold_valid[k] | taken[k];
    assign local_slot[k]  = {3'(k * 3), hold_valid[k] ? hold_slot[k] : slice_req_slot[k]};
  end

  // message choice: new epoch, then the lowest retiring slice, then credits in turn
  assign credit_pending = {
    credit[5] != 7'd0, credit[4] != 7'd0, credit[3] != 7'd0,
    credit[2] != 7'd0, credit[1] != 7'd0, credit[0] != 7'd0
  } & ~retire_pending;

  function automatic logic [5:0] lowest(input logic [5:0] bits);
    logic [5:0] pick;
    pick = '0;
    for (int s = 5; s >= 0; s--) begin
      if (bits[s]) begin
        pick = 6'b1 << s;
      end
    end
    return pick;
  endfunction

  function automatic logic [2:0] index_of(input logic [5:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int s = 0; s < 6; s++) begin
      if (one_hot[s]) begin
        index = 3'(s);
      end
    end
    return index;
  endfunction

  // credits start the search at the slice after the last one served
  assign credit_after = credit_pending & ~((6'b1 << credit_turn) - 6'd1);
  assign retire_pick  = lowest(retire_pending);
  assign credit_pick  = |credit_after ? lowest(credit_after) : lowest(credit_pending);
  assign credit_index = index_of(credit_pick);

  // a message carries 32 credits at most
  always_comb begin
    credit_count = 6'd0;
    for (int s = 0; s < 6; s++) begin
      if (credit_pick[s]) begin
        credit_count = credit[s][6:5] != 2'd0 ? 6'd32 : credit[s][5:0];
      end
    end
  end

  always_comb begin
    message_valid = 1'b1;
    message       = '0;
    if (epoch_pending) begin
      message.kind      = TYPE_CONTROL;
      message.new_epoch = 1'b1;
      message.payload   = 43'd1;
    end else if (|retire_pending) begin
      message.kind  = TYPE_CONTROL;
      message.slice = index_of(retire_pick);
    end else if (|credit_pending) begin
      message.kind    = TYPE_CREDIT;
      message.slice   = credit_index;
      message.payload = 43'(credit_count);
    end else begin
      message_valid = 1'b0;
    end
  end

  // fill the two slots: through, slice 0, slice 3, message
  function automatic slot_t request_slot(input logic [45:0] slot);
    slot_t result;
    result.kind      = TYPE_REQUEST;
    result.new_epoch = 1'b0;
    result.slice     = slot[45:43];
    result.payload   = slot[42:0];
    return result;
  endfunction

  always_comb begin
    logic [1:0] used;
    fill_valid     = through;
    fill[0]        = request_slot(up_slot[0]);
    fill[1]        = request_slot(up_slot[1]);
    placed         = '0;
    message_placed = 1'b0;
    used           = 2'(through[0]) + 2'(through[1]);
    for (int k = 0; k < 2; k++) begin
      if (local_valid[k] & used < 2'd2) begin
        fill_valid[used[0]] = 1'b1;
        fill[used[0]]       = request_slot(local_slot[k]);
        placed[k]           = 1'b1;
        used                = used + 2'd1;
      end
    end
    if (message_valid & used < 2'd2) begin
      fill_valid[used[0]] = 1'b1;
      fill[used[0]]       = message;
      message_placed      = 1'b1;
    end
  end

  assign retire_placed = {6{accept & message_placed & !epoch_pending}} & retire_pick;
  assign credit_placed = {6{accept & message_placed & !epoch_pending & !(|retire_pending)}}
                       & credit_pick;

  // tile coordinates and epoch go in at the port
  for (genvar j = 0; j < 2; j++) begin : gen_format
    always_comb begin
      slot_coord[j] = 14'd0;
      for (int s = 0; s < 6; s++) begin
        if (!fill[j].new_epoch & (fill[j].slice == 3'(s))) begin
          slot_coord[j] = tile_coord[s];
        end
      end
    end

    assign formatted[j] = {
      fill[j].kind,
      slot_coord[j],
      epoch,
      fill[j].slice,
      fill[j].payload
    };
  end

  assign beat = {
    fill_valid[1] ? formatted[1] : 64'd0,
    fill_valid[0] ? formatted[0] : 64'd0
  };

  // slices wait in their hold registers for a free slot
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid  <= '0;
      local_ready <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        hold_valid[k]  <= local_valid[k] & !(accept & placed[k]);
        local_ready[k] <= !(local_valid[k] & !(accept & placed[k]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (taken[k]) begin
        hold_slot[k] <= slice_req_slot[k];
      end
    end
  end

  // Output buffer. Each entry sits behind its own clock gate and is written only while it is empty,
  // so req_ready reaches the flags, the read pointer and req_valid alone, and no gate enable.
  assign drain  = req_valid & req_ready;
  assign arrive = accept & fill_valid[0];

  for (genvar k = 0; k < 2; k++) begin : gen_valid
    assign valid_next[k] = (entry_valid[k] & !(drain & (read_pointer == 1'(k))))
                         | (arrive & (write_pointer == 1'(k)));
  end

  assign read_next = read_pointer ^ drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= '0;
      read_pointer  <= 1'b0;
      read_select   <= '0;
      write_pointer <= 1'b0;
      req_valid     <= 1'b0;
    end else begin
      entry_valid   <= valid_next;
      read_pointer  <= read_next;
      read_select   <= {4{read_next}};
      write_pointer <= write_pointer ^ arrive;
      req_valid     <= valid_next[read_next];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : gen_entry
    assign entry_load[k] = arrive & (write_pointer == 1'(k));

    rop_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[k]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[k])
    );

    logic [127:0] stored;

    always_ff @(posedge entry_clk[k]) begin
      stored <= beat;
    end

    assign entry_data[k] = stored;
  end

  // Four copies of the read pointer, one for each 32 bits of req_data, since
  // one flop driving the whole port's select missed the output budget.
  for (genvar i = 0; i < 4; i++) begin : gen_select
    assign req_data[32*i +: 32] = read_select[i] ? entry_data[1][32*i +: 32] : entry_data[0][32*i +: 32];
  end

  // Credit accumulators. Both outcomes are prepared from registers, since whether a message is
  // placed is known late, after the requests have taken their slots.
  for (genvar s = 0; s < 6; s++) begin : gen_credit
    assign credit_kept[s]  = credit[s] + 7'(done[s]);
    assign credit_taken[s] = !retire_pending[s] & credit[s][6:5] != 2'd0 ? credit[s] - 7'd32 + 7'(done[s])
                                                                         : 7'(done[s]);
    assign credit_next[s]  = retire_placed[s] | credit_placed[s] ? credit_taken[s] : credit_kept[s];
    assign hold_next[s]    = retire_placed[s] | credit_placed[s] ? credit_taken[s] > 7'd32
                                                                 : credit_kept[s] > 7'd32;
  end

  // accumulators, retire and new-epoch messages
  always_ff @(posedge clk) begin
    if (reset) begin
      credit         <= '0;
      credit_hold    <= '0;
      retire_pending <= '0;
      epoch_pending  <= 1'b1;
      credit_turn    <= 3'd0;
      retire         <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        credit[s]      <= credit_next[s];
        credit_hold[s] <= hold_next[s];
        if (retire_placed[s]) begin
          retire_pending[s] <= 1'b0;
        end else if (notice[s]) begin
          retire_pending[s] <= 1'b1;
        end
      end
      if (accept & message_placed) begin
        epoch_pending <= 1'b0;
      end
      if (|credit_placed) begin
        credit_turn <= credit_index == 3'd5 ? 3'd0 : credit_index + 3'd1;
      end
      retire <= retire_placed;
    end
  end

  assign slice_req_ready = local_ready;
  assign busy            = req_valid | epoch_pending | |retire_pending;

endmodule
