// Reference model of the Chickweed-ROP interface, with no dependency on any bench
//
// API (kept stable; x, y are pixel positions inside the tile, 0 to 15, s is the sample 0 to 3)
//   sample_x8(s), sample_y8(s)                 sample position in eighths of a pixel
//   plane_depth(z0, dzdx, dzdy, x, y, s)       clamped 24-bit depth of a sample
//   depth_compare(func, a, b)                  1 when "a FUNC b" holds (codes 0 never .. 7 always)
//   stencil_apply(op, stored, ref, write_mask) stencil after operation op, only write_mask bits change
//   sample_test(cfg, z, stored_z, stored_s, new_z, new_s, pass, changed)
//                                              stencil then depth test of one covered sample
//   edge_flag(pass_mask, z[16], threshold)     flag rule over a quad's 16 samples (index 4*p + s)
//   owed_pixels(coverage)                      pixels with at least one sample in a 16-bit coverage
//   fp16_mean4(a, b, c, d), rgba_mean4(a, b, c, d)
//                                              exact mean rounded to nearest even, NaN and infinity rules
//   frag_encode(f), frag_decode(beat)          256-bit fragment beat <-> rop_frag_t
//   slice_beat_encode(f), slice_beat_decode(b) 183-bit in_beat of rop_slice <-> rop_frag_t
//   slot_encode(s), slot_decode(slot), slot_reserved_clear(slot)
//                                              64-bit req_data slot <-> rop_slot_t
//   slice_req_encode(s), slice_req_decode(v)   43-bit req_slot of rop_slice <-> rop_slot_t (kind SLOT_REQUEST)
//   REG_* addresses, reg_mapped(addr), reg_reset_value(addr), reg_writable(addr), reg_is_counter(addr),
//   reg_write(old, wdata, wstrb, addr)         register map with reset values and strobes
//   config_default(), config_set(cfg, index, value), config_get(cfg, index)
//                                              rop_config_t, index 0 DEPTH_CTRL to 6 CLEAR_COLOR_BA (cfg_addr)
//   class rop_tile_model                       one tile (one slice's sample store and tracker)
//     clear()                                  tile opened: every sample unwritten, tracker empty
//     coarse(cfg, f)                           returns rop_coarse_result_t: pass mask, z, flagged, dropped,
//                                              credit returned now, and the expected request
//     bind_request(slot, why)                  binds the oldest unbound flagged entry with the slot's quad and
//                                              source ID to the slot's entry index; 0 with a reason on mismatch
//     fine(f, credit)                          rop_fine_result_t: FINE_WRITTEN or a discard reason; credit is
//                                              1 when the entry became free
//     live_entries(), unbound_entries(), entry_live(index), entry_remaining(index), entry_owed(index),
//     entry_settled(index), entry_source(index)
//     sample_color(x, y, s, cfg), sample_depth(x, y, s, cfg), sample_stencil(x, y, s, cfg)
//     resolve_pixel(cfg, x, y), resolve_beat(cfg, row, half)
//                                              64-bit pixel, 512-bit beat of eight pixels
//
// Readings where the specification is silent (kept as one choice here):
//   depth is written on a pass whenever depth writes are enabled, also with the depth test disabled, as the
//   per-sample test is worded; a fine fragment for a pixel of the entry's quad that the entry never owed is
//   discarded like a settled one.
package rop_model_pkg;

  // sizes
  localparam int TRACKER_ENTRIES = 32;
  localparam int TILE_CREDITS = 32;
  localparam int MAX_TILES = 6;
  localparam int SLICES = 6;

  // register map
  localparam logic [11:0] REG_ID                   = 12'h000;
  localparam logic [11:0] REG_DEPTH_CTRL           = 12'h004;
  localparam logic [11:0] REG_STENCIL_CTRL         = 12'h008;
  localparam logic [11:0] REG_STENCIL_MASK         = 12'h00C;
  localparam logic [11:0] REG_EDGE_THRESHOLD       = 12'h010;
  localparam logic [11:0] REG_CLEAR_DEPTH          = 12'h014;
  localparam logic [11:0] REG_CLEAR_COLOR_RG       = 12'h018;
  localparam logic [11:0] REG_CLEAR_COLOR_BA       = 12'h01C;
  localparam logic [11:0] REG_STAT_DROPPED_FLAGS   = 12'h040;
  localparam logic [11:0] REG_STAT_STALE_FINE      = 12'h044;
  localparam logic [11:0] REG_STAT_PORT_VIOLATIONS = 12'h048;
  localparam logic [11:0] REG_STAT_TILE_VIOLATIONS = 12'h04C;
  localparam logic [11:0] REG_STAT_FINE_DISCARDED  = 12'h050;
  localparam logic [11:0] REG_STATUS               = 12'h054;

  localparam logic [31:0] ID_VALUE = 32'h524F5001;

  // request slot types and control kinds
  localparam logic [1:0] SLOT_EMPTY   = 2'b00;
  localparam logic [1:0] SLOT_REQUEST = 2'b01;
  localparam logic [1:0] SLOT_CREDIT  = 2'b10;
  localparam logic [1:0] SLOT_CONTROL = 2'b11;
  localparam logic [1:0] CONTROL_TILE_RETIRED = 2'd0;
  localparam logic [1:0] CONTROL_NEW_EPOCH    = 2'd1;

  // fine fragment outcomes
  typedef enum int {
    FINE_WRITTEN        = 0,
    FINE_ENTRY_FREE     = 1,
    FINE_NOT_IN_QUAD    = 2,
    FINE_SETTLED        = 3
  } rop_fine_result_t;

  typedef struct {
    logic [31:0] depth_ctrl;
    logic [31:0] stencil_ctrl;
    logic [31:0] stencil_mask;
    logic [31:0] edge_threshold;
    logic [31:0] clear_depth;
    logic [31:0] clear_color_rg;
    logic [31:0] clear_color_ba;
  } rop_config_t;

  // one fragment beat; qx, qy for coarse, px, py for fine
  typedef struct {
    bit          fine;
    bit          end_of_tile;
    logic [1:0]  epoch;
    logic [6:0]  tile_x;
    logic [6:0]  tile_y;
    logic [2:0]  qx;
    logic [2:0]  qy;
    logic [3:0]  px;
    logic [3:0]  py;
    logic [15:0] coverage;
    logic [23:0] z0;
    logic [23:0] dzdx;
    logic [23:0] dzdy;
    logic [63:0] color;
    logic [15:0] source_id;
    logic [4:0]  entry;
    logic [2:0]  slice;
  } rop_frag_t;

  // one 64-bit slot of req_data
  typedef struct {
    logic [1:0]  kind;
    logic [6:0]  tile_x;
    logic [6:0]  tile_y;
    logic [1:0]  epoch;
    logic [2:0]  slice;
    logic [4:0]  entry;
    logic [15:0] source_id;
    logic [15:0] coverage;
    logic [2:0]  qx;
    logic [2:0]  qy;
    logic [5:0]  count;
    logic [1:0]  control;
  } rop_slot_t;

  typedef struct {
    logic [15:0] pass;
    logic [23:0] z [16];
    bit          flagged;
    bit          dropped;
    bit          credit;
    rop_slot_t   request;
  } rop_coarse_result_t;

  typedef struct {
    int          serial;
    int          index;
    logic [2:0]  qx;
    logic [2:0]  qy;
    logic [15:0] source_id;
    logic [15:0] coverage;
    logic [15:0] remaining;
    logic [3:0]  owed;
    logic [3:0]  settled;
  } rop_entry_t;

  // sample grid
  function automatic int sample_x8(int s);
    case (s & 3)
      0: return 3;
      1: return 7;
      2: return 1;
      default: return 5;
    endcase
  endfunction

  function automatic int sample_y8(int s);
    case (s & 3)
      0: return 1;
      1: return 3;
      2: return 5;
      default: return 7;
    endcase
  endfunction

  // plane depth
  function automatic logic [23:0] plane_depth(logic [23:0] z0, logic [23:0] dzdx, logic [23:0] dzdy,
                                              int x, int y, int s);
    longint sx;
    longint sy;
    longint gx;
    longint gy;
    longint t;
    longint z;
    logic signed [31:0] t32;
    sx = 8 * x + sample_x8(s);
    sy = 8 * y + sample_y8(s);
    gx = longint'($signed(dzdx));
    gy = longint'($signed(dzdy));
    t32 = 32'(gx * sx + gy * sy);
    t32 = t32 >>> 3;
    t = longint'(t32);
    z = longint'(z0) + t;
    if (z < 0) return 24'd0;
    if (z > 64'hFFFFFF) return 24'hFFFFFF;
    return z[23:0];
  endfunction

  // tests and operations
  function automatic bit depth_compare(logic [2:0] func, logic [31:0] a, logic [31:0] b);
    case (func)
      3'd0: return 1'b0;
      3'd1: return a < b;
      3'd2: return a == b;
      3'd3: return a <= b;
      3'd4: return a > b;
      3'd5: return a != b;
      3'd6: return a >= b;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_apply(logic [2:0] op, logic [7:0] stored, logic [7:0] ref_value,
                                               logic [7:0] write_mask);
    logic [7:0] result;
    case (op)
      3'd0: result = stored;
      3'd1: result = 8'd0;
      3'd2: result = ref_value;
      3'd3: result = (stored == 8'hFF) ? 8'hFF : stored + 8'd1;
      3'd4: result = (stored == 8'h00) ? 8'h00 : stored - 8'd1;
      3'd5: result = ~stored;
      3'd6: result = stored + 8'd1;
      default: result = stored - 8'd1;
    endcase
    return (stored & ~write_mask) | (result & write_mask);
  endfunction

  function automatic void sample_test(input rop_config_t cfg, input logic [23:0] z,
                                      input logic [23:0] stored_z, input logic [7:0] stored_s,
                                      output logic [23:0] new_z, output logic [7:0] new_s,
                                      output bit pass, output bit changed);
    logic [2:0] depth_func;
    bit         depth_write;
    bit         depth_enable;
    logic [2:0] stencil_func;
    bit         stencil_enable;
    logic [2:0] fail_op;
    logic [2:0] depth_fail_op;
    logic [2:0] pass_op;
    logic [7:0] ref_value;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
    logic [2:0] op;
    depth_func     = cfg.depth_ctrl[2:0];
    depth_write    = cfg.depth_ctrl[3];
    depth_enable   = cfg.depth_ctrl[4];
    stencil_func   = cfg.stencil_ctrl[2:0];
    stencil_enable = cfg.stencil_ctrl[3];
    fail_op        = cfg.stencil_ctrl[6:4];
    depth_fail_op  = cfg.stencil_ctrl[9:7];
    pass_op        = cfg.stencil_ctrl[12:10];
    ref_value      = cfg.stencil_ctrl[23:16];
    read_mask      = cfg.stencil_mask[7:0];
    write_mask     = cfg.stencil_mask[15:8];
    new_z = stored_z;
    if (stencil_enable && !depth_compare(stencil_func, 32'(ref_value & read_mask), 32'(stored_s & read_mask))) begin
      pass = 1'b0;
      op = fail_op;
    end else if (depth_enable && !depth_compare(depth_func, 32'(z), 32'(stored_z))) begin
      pass = 1'b0;
      op = depth_fail_op;
    end else begin
      pass = 1'b1;
      op = pass_op;
      if (depth_write) new_z = z;
    end
    new_s = stencil_apply(op, stored_s, ref_value, write_mask);
    changed = (pass && depth_write) || (op != 3'd0);
  endfunction

  // edge flag over the passing samples of a quad
  function automatic bit edge_flag(logic [15:0] pass, logic [23:0] z [16], logic [23:0] threshold);
    int count;
    logic [23:0] low;
    logic [23:0] high;
    count = 0;
    low = 24'hFFFFFF;
    high = 24'h000000;
    for (int i = 0; i < 16; i++) begin
      if (pass[i]) begin
        count++;
        if (z[i] < low) low = z[i];
        if (z[i] > high) high = z[i];
      end
    end
    return (count >= 2) && ((high - low) > threshold);
  endfunction

  function automatic logic [3:0] owed_pixels(logic [15:0] coverage);
    logic [3:0] owed;
    for (int p = 0; p < 4; p++) owed[p] = |coverage[4*p +: 4];
    return owed;
  endfunction

  // FP16 mean of four samples
  function automatic bit fp16_is_nan(logic [15:0] h);
    return (h[14:10] == 5'h1F) && (h[9:0] != 0);
  endfunction

  function automatic bit fp16_is_inf(logic [15:0] h);
    return (h[14:10] == 5'h1F) && (h[9:0] == 0);
  endfunction

  // value in units of 2**-24, signed
  function automatic longint fp16_units(logic [15:0] h);
    longint magnitude;
    if (h[14:10] == 0) magnitude = longint'(h[9:0]);
    else magnitude = longint'({1'b1, h[9:0]}) <<< (h[14:10] - 1);
    return h[15] ? -magnitude : magnitude;
  endfunction

  function automatic logic [15:0] fp16_mean4(logic [15:0] a, logic [15:0] b, logic [15:0] c, logic [15:0] d);
    logic [15:0] value [4];
    bit any_nan;
    bit positive_inf;
    bit negative_inf;
    bit all_negative_zero;
    longint sum;
    longint magnitude;
    longint quotient;
    longint remainder;
    longint half;
    int top;
    int shift;
    int exponent;
    bit negative;
    value[0] = a;
    value[1] = b;
    value[2] = c;
    value[3] = d;
    any_nan = 0;
    positive_inf = 0;
    negative_inf = 0;
    all_negative_zero = 1;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      if (fp16_is_nan(value[i])) any_nan = 1;
      if (fp16_is_inf(value[i]) && !value[i][15]) positive_inf = 1;
      if (fp16_is_inf(value[i]) && value[i][15]) negative_inf = 1;
      if (value[i] != 16'h8000) all_negative_zero = 0;
    end
    if (any_nan || (positive_inf && negative_inf)) return 16'h7E00;
    if (positive_inf) return 16'h7C00;
    if (negative_inf) return 16'hFC00;
    for (int i = 0; i < 4; i++) sum += fp16_units(value[i]);

    // sum in units of 2**-24 is the mean in units of 2**-26
    negative = sum < 0;
    magnitude = negative ? -sum : sum;
    if (magnitude == 0) return all_negative_zero ? 16'h8000 : 16'h0000;
    if (magnitude < 4096) begin
      quotient = magnitude >> 2;
      remainder = magnitude & 3;
      if (remainder > 2 || (remainder == 2 && quotient[0])) quotient++;
      return {negative, 15'(quotient)};
    end
    top = 0;
    for (int i = 0; i < 63; i++) if (magnitude[i]) top = i;
    shift = top - 10;
    exponent = top - 11;
    quotient = magnitude >> shift;
    remainder = magnitude & ((longint'(1) << shift) - 1);
    half = longint'(1) << (shift - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient++;
    return {negative, 15'((longint'(exponent) << 10) + quotient - 1024)};
  endfunction

  function automatic logic [63:0] rgba_mean4(logic [63:0] a, logic [63:0] b, logic [63:0] c, logic [63:0] d);
    logic [63:0] result;
    for (int k = 0; k < 4; k++)
      result[16*k +: 16] = fp16_mean4(a[16*k +: 16], b[16*k +: 16], c[16*k +: 16], d[16*k +: 16]);
    return result;
  endfunction

  // fragment beat
  function automatic logic [255:0] frag_encode(rop_frag_t f);
    logic [255:0] beat;
    beat = '0;
    beat[0] = f.fine;
    beat[1] = f.end_of_tile;
    beat[3:2] = f.epoch;
    beat[10:4] = f.tile_x;
    beat[17:11] = f.tile_y;
    if (f.fine) begin
      beat[21:18] = f.px;
      beat[25:22] = f.py;
      beat[29:26] = f.coverage[3:0];
      beat[177:114] = f.color;
      beat[198:194] = f.entry;
      beat[201:199] = f.slice;
    end else begin
      beat[20:18] = f.qx;
      beat[23:21] = f.qy;
      beat[41:26] = f.coverage;
      beat[65:42] = f.z0;
      beat[89:66] = f.dzdx;
      beat[113:90] = f.dzdy;
      beat[177:114] = f.color;
      beat[193:178] = f.source_id;
    end
    return beat;
  endfunction

  function automatic rop_frag_t frag_decode(logic [255:0] beat);
    rop_frag_t f;
    f = '{default: '0};
    f.fine = beat[0];
    f.end_of_tile = beat[1];
    f.epoch = beat[3:2];
    f.tile_x = beat[10:4];
    f.tile_y = beat[17:11];
    if (f.fine) begin
      f.px = beat[21:18];
      f.py = beat[25:22];
      f.qx = beat[21:19];
      f.qy = beat[25:23];
      f.coverage = {12'd0, beat[29:26]};
      f.entry = beat[198:194];
      f.slice = beat[201:199];
    end else begin
      f.qx = beat[20:18];
      f.qy = beat[23:21];
      f.coverage = beat[41:26];
      f.z0 = beat[65:42];
      f.dzdx = beat[89:66];
      f.dzdy = beat[113:90];
      f.source_id = beat[193:178];
    end
    f.color = beat[177:114];
    return f;
  endfunction

  // in_beat of rop_slice
  function automatic logic [182:0] slice_beat_encode(rop_frag_t f);
    logic [255:0] beat;
    logic [182:0] slice_beat;
    beat = frag_encode(f);
    slice_beat = '0;
    slice_beat[0] = beat[0];
    slice_beat[1] = beat[1];
    slice_beat[9:2] = beat[25:18];
    slice_beat[25:10] = beat[41:26];
    slice_beat[49:26] = beat[65:42];
    slice_beat[73:50] = beat[89:66];
    slice_beat[97:74] = beat[113:90];
    slice_beat[161:98] = beat[177:114];
    slice_beat[177:162] = beat[193:178];
    slice_beat[182:178] = beat[198:194];
    return slice_beat;
  endfunction

  function automatic rop_frag_t slice_beat_decode(logic [182:0] slice_beat);
    logic [255:0] beat;
    beat = '0;
    beat[0] = slice_beat[0];
    beat[1] = slice_beat[1];
    beat[25:18] = slice_beat[9:2];
    beat[41:26] = slice_beat[25:10];
    beat[65:42] = slice_beat[49:26];
    beat[89:66] = slice_beat[73:50];
    beat[113:90] = slice_beat[97:74];
    beat[177:114] = slice_beat[161:98];
    beat[193:178] = slice_beat[177:162];
    beat[198:194] = slice_beat[182:178];
    return frag_decode(beat);
  endfunction

  // request slots
  function automatic logic [63:0] slot_encode(rop_slot_t s);
    logic [63:0] slot;
    slot = '0;
    if (s.kind == SLOT_EMPTY) return slot;
    slot[63:62] = s.kind;
    slot[61:55] = s.tile_y;
    slot[54:48] = s.tile_x;
    slot[47:46] = s.epoch;
    slot[45:43] = s.slice;
    case (s.kind)
      SLOT_REQUEST: begin
        slot[42:38] = s.entry;
        slot[37:22] = s.source_id;
        slot[21:6] = s.coverage;
        slot[5:3] = s.qy;
        slot[2:0] = s.qx;
      end
      SLOT_CREDIT: slot[5:0] = s.count;
      default: slot[1:0] = s.control;
    endcase
    return slot;
  endfunction

  function automatic rop_slot_t slot_decode(logic [63:0] slot);
    rop_slot_t s;
    s = '{default: '0};
    s.kind = slot[63:62];
    s.tile_y = slot[61:55];
    s.tile_x = slot[54:48];
    s.epoch = slot[47:46];
    s.slice = slot[45:43];
    case (s.kind)
      SLOT_REQUEST: begin
        s.entry = slot[42:38];
        s.source_id = slot[37:22];
        s.coverage = slot[21:6];
        s.qy = slot[5:3];
        s.qx = slot[2:0];
      end
      SLOT_CREDIT: s.count = slot[5:0];
      SLOT_CONTROL: s.control = slot[1:0];
      default: ;
    endcase
    return s;
  endfunction

  // 1 when reserved bits are zero and the fields are in range
  function automatic bit slot_reserved_clear(logic [63:0] slot);
    case (slot[63:62])
      SLOT_EMPTY: return slot == 64'd0;
      SLOT_REQUEST: return slot[21:6] != 16'd0;
      SLOT_CREDIT: return slot[42:6] == '0 && slot[5:0] >= 6'd1 && slot[5:0] <= 6'd32;
      default: begin
        if (slot[42:2] != '0 || slot[1:0] > 2'd1) return 1'b0;
        if (slot[1:0] == CONTROL_NEW_EPOCH) return slot[61:48] == '0 && slot[45:43] == '0;
        return 1'b1;
      end
    endcase
  endfunction

  function automatic logic [42:0] slice_req_encode(rop_slot_t s);
    return slot_encode(s)[42:0];
  endfunction

  function automatic rop_slot_t slice_req_decode(logic [42:0] value);
    rop_slot_t s;
    s = slot_decode({SLOT_REQUEST, 19'd0, value});
    return s;
  endfunction

  // registers
  function automatic bit reg_mapped(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID, REG_DEPTH_CTRL, REG_STENCIL_CTRL, REG_STENCIL_MASK, REG_EDGE_THRESHOLD, REG_CLEAR_DEPTH,
      REG_CLEAR_COLOR_RG, REG_CLEAR_COLOR_BA, REG_STAT_DROPPED_FLAGS, REG_STAT_STALE_FINE,
      REG_STAT_PORT_VIOLATIONS, REG_STAT_TILE_VIOLATIONS, REG_STAT_FINE_DISCARDED, REG_STATUS:
        return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_ID:             return ID_VALUE;
      REG_DEPTH_CTRL:     return 32'h00000013;
      REG_STENCIL_CTRL:   return 32'h00000007;
      REG_STENCIL_MASK:   return 32'h0000FFFF;
      REG_EDGE_THRESHOLD: return 32'h00000100;
      REG_CLEAR_DEPTH:    return 32'h00FFFFFF;
      default:            return 32'h00000000;
    endcase
  endfunction

  // bits that a write can set in a read-write register
  function automatic logic [31:0] reg_writable(logic [11:0] addr);
    case ({addr[11:2], 2'b00})
      REG_DEPTH_CTRL:     return 32'h0000001F;
      REG_STENCIL_CTRL:   return 32'h00FF1FFF;
      REG_STENCIL_MASK:   return 32'h0000FFFF;
      REG_EDGE_THRESHOLD: return 32'h00FFFFFF;
      REG_CLEAR_DEPTH, REG_CLEAR_COLOR_RG, REG_CLEAR_COLOR_BA:
                          return 32'hFFFFFFFF;
      default:            return 32'h00000000;
    endcase
  endfunction

  function automatic bit reg_is_counter(logic [11:0] addr);
    logic [11:0] word;
    word = {addr[11:2], 2'b00};
    return word >= REG_STAT_DROPPED_FLAGS && word <= REG_STAT_FINE_DISCARDED;
  endfunction

  function automatic logic [31:0] reg_write(logic [31:0] old, logic [31:0] wdata, logic [3:0] wstrb,
                                            logic [11:0] addr);
    logic [31:0] byte_mask;
    for (int i = 0; i < 4; i++) byte_mask[8*i +: 8] = {8{wstrb[i]}};
    return ((old & ~byte_mask) | (wdata & byte_mask)) & reg_writable(addr);
  endfunction

  // configuration as a slice sees it
  function automatic rop_config_t config_default();
    rop_config_t cfg;
    cfg.depth_ctrl     = reg_reset_value(REG_DEPTH_CTRL);
    cfg.stencil_ctrl   = reg_reset_value(REG_STENCIL_CTRL);
    cfg.stencil_mask   = reg_reset_value(REG_STENCIL_MASK);
    cfg.edge_threshold = reg_reset_value(REG_EDGE_THRESHOLD);
    cfg.clear_depth    = reg_reset_value(REG_CLEAR_DEPTH);
    cfg.clear_color_rg = reg_reset_value(REG_CLEAR_COLOR_RG);
    cfg.clear_color_ba = reg_reset_value(REG_CLEAR_COLOR_BA);
    return cfg;
  endfunction

  function automatic rop_config_t config_set(rop_config_t cfg, int index, logic [31:0] value);
    case (index)
      0: cfg.depth_ctrl = value;
      1: cfg.stencil_ctrl = value;
      2: cfg.stencil_mask = value;
      3: cfg.edge_threshold = value;
      4: cfg.clear_depth = value;
      5: cfg.clear_color_rg = value;
      6: cfg.clear_color_ba = value;
      default: ;
    endcase
    return cfg;
  endfunction

  function automatic logic [31:0] config_get(rop_config_t cfg, int index);
    case (index)
      0: return cfg.depth_ctrl;
      1: return cfg.stencil_ctrl;
      2: return cfg.stencil_mask;
      3: return cfg.edge_threshold;
      4: return cfg.clear_depth;
      5: return cfg.clear_color_rg;
      6: return cfg.clear_color_ba;
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [63:0] clear_color(rop_config_t cfg);
    return {cfg.clear_color_ba, cfg.clear_color_rg};
  endfunction

  // one tile: sample store and tracker
  class rop_tile_model;
    logic [23:0] depth [1024];
    logic [7:0]  stencil [1024];
    logic [63:0] color [1024];
    bit          depth_written [1024];
    bit          color_written [1024];
    rop_entry_t  entries [$];
    int          serial;
    int          dropped_flags;
    int          discarded_fine;

    function new();
      clear();
    endfunction

    function void clear();
      foreach (depth_written[i]) begin
        depth_written[i] = 0;
        color_written[i] = 0;
        depth[i] = '0;
        stencil[i] = '0;
        color[i] = '0;
      end
      entries.delete();
      serial = 0;
      dropped_flags = 0;
      discarded_fine = 0;
    endfunction

    static function int sample_index(int x, int y, int s);
      return ((y & 15) * 16 + (x & 15)) * 4 + (s & 3);
    endfunction

    function logic [23:0] sample_depth(int x, int y, int s, rop_config_t cfg);
      int i = sample_index(x, y, s);
      return depth_written[i] ? depth[i] : cfg.clear_depth[23:0];
    endfunction

    function logic [7:0] sample_stencil(int x, int y, int s, rop_config_t cfg);
      int i = sample_index(x, y, s);
      return depth_written[i] ? stencil[i] : cfg.clear_depth[31:24];
    endfunction

    function logic [63:0] sample_color(int x, int y, int s, rop_config_t cfg);
      int i = sample_index(x, y, s);
      return color_written[i] ? color[i] : clear_color(cfg);
    endfunction

    function int live_entries();
      return entries.size();
    endfunction

    function int unbound_entries();
      int count = 0;
      foreach (entries[k]) if (entries[k].index < 0) count++;
      return count;
    endfunction

    function int find_entry(int index);
      foreach (entries[k]) if (entries[k].index == index) return k;
      return -1;
    endfunction

    function bit entry_live(int index);
      return find_entry(index) >= 0;
    endfunction

    function logic [15:0] entry_remaining(int index);
      int k = find_entry(index);
      return (k < 0) ? 16'd0 : entries[k].remaining;
    endfunction

    function logic [3:0] entry_owed(int index);
      int k = find_entry(index);
      return (k < 0) ? 4'd0 : entries[k].owed;
    endfunction

    function logic [3:0] entry_settled(int index);
      int k = find_entry(index);
      return (k < 0) ? 4'd0 : entries[k].settled;
    endfunction

    function logic [15:0] entry_source(int index);
      int k = find_entry(index);
      return (k < 0) ? 16'd0 : entries[k].source_id;
    endfunction

    // coarse fragment, processed in the slice's order
    function rop_coarse_result_t coarse(rop_config_t cfg, rop_frag_t f);
      rop_coarse_result_t result;
      logic [23:0] new_z;
      logic [7:0]  new_s;
      bit          pass;
      bit          changed;
      int          x;
      int          y;
      int          i;
      rop_entry_t  entry;
      result.pass = '0;
      result.flagged = 0;
      result.dropped = 0;
      result.credit = 0;
      result.request = '{default: '0};
      for (int p = 0; p < 4; p++) begin
        x = 2 * f.qx + (p & 1);
        y = 2 * f.qy + (p >> 1);
        for (int s = 0; s < 4; s++) begin
          result.z[4*p + s] = plane_depth(f.z0, f.dzdx, f.dzdy, x, y, s);
          if (f.coverage[4*p + s]) begin
            i = sample_index(x, y, s);
            sample_test(cfg, result.z[4*p + s], sample_depth(x, y, s, cfg), sample_stencil(x, y, s, cfg),
                        new_z, new_s, pass, changed);
            if (changed) begin
              depth[i] = new_z;
              stencil[i] = new_s;
              depth_written[i] = 1;
            end
            result.pass[4*p + s] = pass;
          end
        end
      end

      // a passing sample leaves every older entry of the quad
      foreach (entries[k])
        if (entries[k].qx == f.qx && entries[k].qy == f.qy) entries[k].remaining &= ~result.pass;

      result.flagged = edge_flag(result.pass, result.z, cfg.edge_threshold[23:0]);
      if (result.flagged && entries.size() >= TRACKER_ENTRIES) begin
        result.dropped = 1;
        dropped_flags++;
      end
      if (result.flagged && !result.dropped) begin
        entry.serial = serial++;
        entry.index = -1;
        entry.qx = f.qx;
        entry.qy = f.qy;
        entry.source_id = f.source_id;
        entry.coverage = result.pass;
        entry.remaining = result.pass;
        entry.owed = owed_pixels(result.pass);
        entry.settled = '0;
        entries.push_back(entry);
        result.request.kind = SLOT_REQUEST;
        result.request.source_id = f.source_id;
        result.request.coverage = result.pass;
        result.request.qx = f.qx;
        result.request.qy = f.qy;
      end else begin
        result.credit = 1;
        for (int p = 0; p < 4; p++) begin
          x = 2 * f.qx + (p & 1);
          y = 2 * f.qy + (p >> 1);
          for (int s = 0; s < 4; s++) begin
            if (result.pass[4*p + s]) begin
              i = sample_index(x, y, s);
              color[i] = f.color;
              color_written[i] = 1;
            end
          end
        end
      end
      return result;
    endfunction

    // bind a request seen at a port to the model's entry
    function bit bind_request(rop_slot_t slot, output string why);
      int k;
      k = -1;
      foreach (entries[j]) begin
        if (k < 0 && entries[j].index < 0 && entries[j].qx == slot.qx && entries[j].qy == slot.qy &&
            entries[j].source_id == slot.source_id)
          k = j;
      end
      if (k < 0) begin
        why = $sformatf("no flagged fragment waits for a request of quad (%0d,%0d) source 0x%04h",
                        slot.qx, slot.qy, slot.source_id);
        return 0;
      end
      if (find_entry(slot.entry) >= 0) begin
        why = $sformatf("entry %0d is still busy", slot.entry);
        return 0;
      end
      if (entries[k].coverage != slot.coverage) begin
        why = $sformatf("coverage 0x%04h, expected 0x%04h", slot.coverage, entries[k].coverage);
        return 0;
      end
      entries[k].index = slot.entry;
      why = "";
      return 1;
    endfunction

    // fine fragment
    function rop_fine_result_t fine(rop_frag_t f, output bit credit);
      int k;
      int p;
      int i;
      logic [3:0] write;
      credit = 0;
      k = find_entry(f.entry);
      if (k < 0) begin
        discarded_fine++;
        return FINE_ENTRY_FREE;
      end
      if (f.px[3:1] != entries[k].qx || f.py[3:1] != entries[k].qy) begin
        discarded_fine++;
        return FINE_NOT_IN_QUAD;
      end
      p = {f.py[0], f.px[0]};
      if (entries[k].settled[p] || !entries[k].owed[p]) begin
        discarded_fine++;
        return FINE_SETTLED;
      end
      write = f.coverage[3:0] & entries[k].remaining[4*p +: 4];
      for (int s = 0; s < 4; s++) begin
        if (write[s]) begin
          i = sample_index(f.px, f.py, s);
          color[i] = f.color;
          color_written[i] = 1;
        end
      end
      entries[k].settled[p] = 1;
      if (entries[k].settled == entries[k].owed) begin
        entries.delete(k);
        credit = 1;
      end
      return FINE_WRITTEN;
    endfunction

    // resolve
    function logic [63:0] resolve_pixel(rop_config_t cfg, int x, int y);
      return rgba_mean4(sample_color(x, y, 0, cfg), sample_color(x, y, 1, cfg),
                        sample_color(x, y, 2, cfg), sample_color(x, y, 3, cfg));
    endfunction

    function logic [511:0] resolve_beat(rop_config_t cfg, int row, int half);
      logic [511:0] beat;
      for (int i = 0; i < 8; i++) beat[64*i +: 64] = resolve_pixel(cfg, 8 * half + i, row);
      return beat;
    endfunction
  endclass

endpackage
