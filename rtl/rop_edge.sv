// Edge detector: flags a coarse fragment whose passing sample depths spread beyond the threshold.
// The flag holds when two passing samples differ by more than the threshold, so the unit keeps the
// lowest and highest passing depth of the fragment's earlier operations and, for the last
// operation, tests its samples against that range and against each other. Everything that needs
// only depths is computed in T; W adds the pass bits, so the flag is registered one cycle after
// the last operation's T stage.
module rop_edge #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [23:0]            threshold,

  input  logic [LANES-1:0][23:0] t_z,

  input  logic                   w_valid,
  input  logic                   w_first,
  input  logic                   w_last,
  input  logic [LANES-1:0][23:0] w_z,
  input  logic [LANES-1:0]       w_passed,

  output logic                   d_flag
);

  function automatic logic exceeds(input logic [23:0] high, input logic [23:0] low, input logic [23:0] limit);
    return $signed({2'b00, high}) - $signed({2'b00, low}) > $signed({2'b00, limit});
  endfunction

  // T: terms between the lanes of one operation
  logic [LANES-1:0][LANES-1:0] w_less;
  logic [LANES-1:0][LANES-1:0] w_apart;
  logic [LANES-1:0][24:0]      w_reach_up;
  logic [LANES-1:0][25:0]      w_reach_down;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LANES; i++) begin
      w_reach_up[i]   <= {1'b0, t_z[i]} + {1'b0, threshold} + 25'd1;
      w_reach_down[i] <= {2'b00, t_z[i]} - {2'b00, threshold} - 26'd1;
      for (int j = 0; j < LANES; j++) begin
        if (i != j) begin
          w_less[i][j]  <= t_z[i] < t_z[j];
          w_apart[i][j] <= exceeds(t_z[i], t_z[j], threshold);
        end
      end
    end
  end

  // W: running range of passing depths
  logic [23:0]      low;
  logic [23:0]      high;
  logic [LANES-1:0] take_low;
  logic [LANES-1:0] take_high;
  logic [23:0]      low_next;
  logic [23:0]      high_next;

  // Ties go to the lower lane, so exactly one passing lane takes each end of the range.
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic beaten_low;
      logic beaten_high;
      beaten_low  = 1'b0;
      beaten_high = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (i < j) begin
          beaten_low  = beaten_low || (w_passed[i] && !w_less[j][i]);
          beaten_high = beaten_high || (w_passed[i] && !w_less[i][j]);
        end else if (i > j) begin
          beaten_low  = beaten_low || (w_passed[i] && w_less[i][j]);
          beaten_high = beaten_high || (w_passed[i] && w_less[j][i]);
        end
      end
      take_low[j]  = w_passed[j] && (w_first || w_z[j] < low) && !beaten_low;
      take_high[j] = w_passed[j] && (w_first || w_z[j] > high) && !beaten_high;
    end
  end

  always_comb begin
    low_next  = '0;
    high_next = '0;
    for (int j = 0; j < LANES; j++) begin
      low_next  = low_next | ({24{take_low[j]}} & w_z[j]);
      high_next = high_next | ({24{take_high[j]}} & w_z[j]);
    end
    if (take_low == '0) begin
      low_next = w_first ? 24'hFFFFFF : low;
    end
    if (take_high == '0) begin
      high_next = w_first ? 24'h000000 : high;
    end
  end

  always_ff @(posedge clk) begin
    if (w_valid) begin
      low  <= low_next;
      high <= high_next;
    end
  end

  // W: flag of the last operation against the range of the earlier ones
  logic             spread;
  logic [LANES-1:0] reach;
  logic             pair;

  assign spread = exceeds(high, low, threshold);

  always_comb begin
    pair = 1'b0;
    for (int j = 0; j < LANES; j++) begin
      reach[j] = w_passed[j]
              && ($signed(w_reach_down[j]) >= $signed({2'b00, low}) || {1'b0, high} >= w_reach_up[j]);
      for (int i = 0; i < LANES; i++) begin
        if (i != j) begin
          pair = pair || (w_passed[i] && w_passed[j] && w_apart[i][j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_flag <= 1'b0;
    end else begin
      d_flag <= w_valid && w_last && (spread || reach != '0 || pair);
    end
  end

endmodule
