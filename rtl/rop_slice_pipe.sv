// Operation fields carried with each operation from P through R, T and W to D
module rop_slice_pipe #(
  parameter int ROUND_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  p_valid,
  input  logic                  p_fine,
  input  logic                  p_first,
  input  logic                  p_last,
  input  logic [3:0]            p_x,
  input  logic [3:0]            p_y,
  input  logic [ROUND_BITS-1:0] p_round,
  input  logic [3:0]            p_cover,
  input  logic [63:0]           p_color,
  input  logic [15:0]           p_source,
  input  logic [4:0]            p_entry,

  output logic                  r_valid,
  output logic                  r_fine,
  output logic [3:0]            r_x,
  output logic [3:0]            r_y,
  output logic [ROUND_BITS-1:0] r_round,
  output logic [3:0]            r_cover,

  output logic [ROUND_BITS-1:0] t_round,

  output logic                  w_valid,
  output logic                  w_fine,
  output logic                  w_first,
  output logic                  w_last,
  output logic [3:0]            w_x,
  output logic [3:0]            w_y,
  output logic [ROUND_BITS-1:0] w_round,
  output logic [3:0]            w_cover,

  output logic                  d_valid,
  output logic                  d_fine,
  output logic                  d_first,
  output logic                  d_last,
  output logic [3:0]            d_x,
  output logic [3:0]            d_y,
  output logic [ROUND_BITS-1:0] d_round,
  output logic [3:0]            d_cover,
  output logic [63:0]           d_color,
  output logic [15:0]           d_source,
  output logic [4:0]            d_entry,

  output logic                  busy
);

  logic        t_valid;
  logic        t_fine;
  logic        r_first;
  logic        r_last;
  logic [63:0] r_color;
  logic [15:0] r_source;
  logic [4:0]  r_entry;

  logic        t_first;
  logic        t_last;
  logic [3:0]  t_x;
  logic [3:0]  t_y;
  logic [3:0]  t_cover;
  logic [63:0] t_color;
  logic [15:0] t_source;
  logic [4:0]  t_entry;

  logic [63:0] w_color;
  logic [15:0] w_source;
  logic [4:0]  w_entry;

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      t_valid <= 1'b0;
      w_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      r_valid <= p_valid;
      t_valid <= r_valid;
      w_valid <= t_valid;
      d_valid <= w_valid;
    end
  end

  // R
  always_ff @(posedge clk) begin
    r_fine   <= p_fine;
    r_first  <= p_first;
    r_last   <= p_last;
    r_x      <= p_x;
    r_y      <= p_y;
    r_round  <= p_round;
    r_cover  <= p_cover;
    r_color  <= p_color;
    r_source <= p_source;
    r_entry  <= p_entry;
  end

  // T
  always_ff @(posedge clk) begin
    t_fine   <= r_fine;
    t_first  <= r_first;
    t_last   <= r_last;
    t_x      <= r_x;
    t_y      <= r_y;
    t_round  <= r_round;
    t_cover  <= r_cover;
    t_color  <= r_color;
    t_source <= r_source;
    t_entry  <= r_entry;
  end

  // W
  always_ff @(posedge clk) begin
    w_fine   <= t_fine;
    w_first  <= t_first;
    w_last   <= t_last;
    w_x      <= t_x;
    w_y      <= t_y;
    w_round  <= t_round;
    w_cover  <= t_cover;
    w_color  <= t_color;
    w_source <= t_source;
    w_entry  <= t_entry;
  end

  // D
  always_ff @(posedge clk) begin
    d_fine   <= w_fine;
    d_first  <= w_first;
    d_last   <= w_last;
    d_x      <= w_x;
    d_y      <= w_y;
    d_round  <= w_round;
    d_cover  <= w_cover;
    d_color  <= w_color;
    d_source <= w_source;
    d_entry  <= w_entry;
  end

  assign busy = p_valid || r_valid || t_valid || w_valid || d_valid;

endmodule
