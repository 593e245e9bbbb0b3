// Types, tile records and stimulus generators of the cluster testbench
package rop_cluster_tb_pkg;
  import rop_model_pkg::*;

  // deliberate breaches of the source's rules
  typedef enum int {
    BREACH_NONE      = 0,
    BREACH_PORT      = 1,
    BREACH_AFTER_END = 2,
    BREACH_SEVENTH   = 3,
    BREACH_EPOCH     = 4,
    BREACH_CREDIT    = 5,
    BREACH_FINE      = 6
  } breach_t;

  typedef struct {
    rop_frag_t f;
    int        tile;
    breach_t   breach;
  } send_item_t;

  typedef struct {
    rop_frag_t   f;
    int          ready_cycle;
    int          port;
    logic [15:0] source_id;
  } fine_item_t;

  // plane and coverage styles of generated coarse fragments
  typedef enum int {
    PLANE_FLAT   = 0,
    PLANE_STEEP  = 1,
    PLANE_RANDOM = 2
  } plane_style_t;

  class bench_tile;
    int          id;
    logic [6:0]  x;
    logic [6:0]  y;
    logic [1:0]  epoch;
    int          port;
    int          slice;
    bit          opened;
    bit          end_presented;
    bit          taken_any;
    bit          end_taken;
    int          end_take_cycle;
    int          take_port;
    bit          retired;
    bit          dropped;
    int          credits;
    int          due;
    int          returned;
    int          credit_counts [$];
    int          coarse_taken;
    int          res_beats;
    int          requests;
    rop_frag_t   beats [$];
    int          flag_take [int];
    int          flag_port [int];
    bit          port_breach;
    bit          ever_used [TRACKER_ENTRIES];
    int          freed_cycle [TRACKER_ENTRIES];
    int          freed_port [TRACKER_ENTRIES];
    bit [1:0]    fine_ports [TRACKER_ENTRIES];
    rop_tile_model model;

    function new(int id, logic [6:0] x, logic [6:0] y, int port, logic [1:0] epoch);
      this.id = id;
      this.x = x;
      this.y = y;
      this.port = port;
      this.epoch = epoch;
      slice = -1;
      opened = 0;
      end_presented = 0;
      taken_any = 0;
      end_taken = 0;
      end_take_cycle = 0;
      take_port = -1;
      retired = 0;
      dropped = 0;
      credits = TILE_CREDITS;
      due = 0;
      returned = 0;
      coarse_taken = 0;
      res_beats = 0;
      requests = 0;
      port_breach = 0;
      foreach (ever_used[e]) begin
        ever_used[e] = 0;
        freed_cycle[e] = 0;
        freed_port[e] = -1;
        fine_ports[e] = '0;
      end
      model = new();
    endfunction

    function bit unretired();
      return opened && !retired && !dropped;
    endfunction
  endclass

  // slice of a color bank model, from its instance path (u_slice<k> in the path); -1 if none
  function automatic int memory_slice(string path);
    byte digit;
    for (int i = 0; i + 7 < path.len(); i++) begin
      digit = path.getc(i + 7);
      if (path.substr(i, i + 6) == "u_slice" && digit >= "0" && digit <= "9") return int'(digit - "0");
    end
    return -1;
  endfunction

  // FP16 channel values, with special values now and then
  function automatic logic [15:0] random_half(int special_percent);
    int pick;
    logic [15:0] h;
    h = {$urandom_range(1, 0) == 1 ? 1'b1 : 1'b0, 5'($urandom_range(24, 8)), 10'($urandom)};
    if (int'($urandom_range(99, 0)) < special_percent) begin
      pick = $urandom_range(9, 0);
      case (pick)
        0: h = 16'h7E00;
        1: h = 16'h7C01 | 16'($urandom_range(1022, 0));
        2: h = 16'h7C00;
        3: h = 16'hFC00;
        4: h = {1'($urandom), 5'd0, 10'($urandom)};
        5: h = {1'($urandom), 15'h7BFF};
        6: h = 16'h0000;
        7: h = {1'($urandom), 5'd1, 10'($urandom)};
        8: h = {1'($urandom), 5'd30, 10'($urandom)};
        default: h = {1'b0, 5'($urandom_range(30, 1)), 10'($urandom)};
      endcase
    end
    return h;
  endfunction

  function automatic logic [63:0] random_color(int special_percent);
    return {random_half(special_percent), random_half(special_percent), random_half(special_percent),
            random_half(special_percent)};
  endfunction

  function automatic logic [15:0] random_coverage(int full_percent);
    logic [15:0] coverage;
    if (int'($urandom_range(99, 0)) < full_percent) return 16'hFFFF;
    do coverage = 16'($urandom); while (coverage == 0);
    return coverage;
  endfunction

  // a coarse fragment of a given style
  function automatic rop_frag_t make_coarse(logic [6:0] tile_x, logic [6:0] tile_y, logic [1:0] epoch,
                                            int qx, int qy, logic [15:0] coverage, logic [23:0] z0,
                                            plane_style_t style, logic [15:0] source_id, int special_percent);
    rop_frag_t f;
    f = '{default: '0};
    f.fine = 0;
    f.epoch = epoch;
    f.tile_x = tile_x;
    f.tile_y = tile_y;
    f.qx = 3'(qx);
    f.qy = 3'(qy);
    f.coverage = coverage;
    f.z0 = z0;
    case (style)
      PLANE_FLAT: begin
        f.dzdx = '0;
        f.dzdy = '0;
      end
      PLANE_STEEP: begin
        f.dzdx = 24'($urandom_range(4096, 1024));
        f.dzdy = 24'($signed(int'($urandom_range(512, 0)) - 256));
        if ($urandom_range(1, 0) == 1) f.dzdx = -f.dzdx;
      end
      default: begin
        f.dzdx = 24'($signed(int'($urandom_range(1024, 0)) - 512));
        f.dzdy = 24'($signed(int'($urandom_range(1024, 0)) - 512));
      end
    endcase
    f.color = random_color(special_percent);
    f.source_id = source_id;
    return f;
  endfunction

  // fine fragment answering one pixel of a request
  function automatic rop_frag_t make_fine(rop_slot_t request, int pixel, logic [3:0] coverage,
                                          logic [63:0] color);
    rop_frag_t f;
    f = '{default: '0};
    f.fine = 1;
    f.epoch = request.epoch;
    f.tile_x = request.tile_x;
    f.tile_y = request.tile_y;
    f.px = {request.qx, 1'(pixel & 1)};
    f.py = {request.qy, 1'(pixel >> 1)};
    f.qx = request.qx;
    f.qy = request.qy;
    f.coverage = {12'd0, coverage};
    f.color = color;
    f.entry = request.entry;
    f.slice = request.slice;
    return f;
  endfunction

endpackage
