// Exact mean of four FP16 values, rounded once to nearest even, in five pipeline stages.
// The samples are aligned into one fixed-point grid (a unit of 2**-25), summed exactly in carry-save
// form and resolved to a magnitude and sign, normalized with the subnormal range as a floor on the
// shift, and rounded. NaNs and infinities bypass the sum as the interface defines them.
module rop_fp16_mean (
  input  logic             clk,
  input  logic [3:0][15:0] samples,
  output logic [15:0]      mean
);

  localparam logic [1:0] FINITE   = 2'd0;
  localparam logic [1:0] NAN      = 2'd1;
  localparam logic [1:0] PLUS_INF = 2'd2;
  localparam logic [1:0] MINUS_INF = 2'd3;

  function automatic logic [87:0] compress(input logic [43:0] a, input logic [43:0] b, input logic [43:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // U: unpacked samples; value * 2**25 = mantissa << shift, subnormals included
  logic [3:0]       u_sign;
  logic [3:0][10:0] u_mantissa;
  logic [3:0][4:0]  u_shift;
  logic [3:0]       u_nan;
  logic [3:0]       u_infinite;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      u_sign[i]     <= samples[i][15];
      u_mantissa[i] <= {samples[i][14:10] != 5'd0, samples[i][9:0]};
      u_shift[i]    <= samples[i][14:10] == 5'd0 ? 5'd1 : samples[i][14:10];
      u_nan[i]      <= samples[i][14:10] == 5'h1F && samples[i][9:0] != 10'd0;
      u_infinite[i] <= samples[i][14:10] == 5'h1F && samples[i][9:0] == 10'd0;
    end
  end

  // M1: aligned terms, negated as ones' complement plus a count, compressed to two vectors
  logic [3:0][43:0] term;
  logic [43:0]      negatives;
  logic [43:0]      sum_a;
  logic [43:0]      carry_a;
  logic [43:0]      sum_b;
  logic [43:0]      carry_b;
  logic [43:0]      sum_c;
  logic [43:0]      carry_c;
  logic             any_plus_inf;
  logic             any_minus_inf;
  logic [43:0]      m1_sum;
  logic [43:0]      m1_carry;
  logic [1:0]       m1_special;
  logic             m1_minus_zero;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      term[i] = (44'(u_mantissa[i]) << u_shift[i]) ^ {44{u_sign[i]}};
    end
  end

  assign negatives        = 44'(u_sign[0]) + 44'(u_sign[1]) + 44'(u_sign[2]) + 44'(u_sign[3]);
  assign {carry_a, sum_a} = compress(term[0], term[1], term[2]);
  assign {carry_b, sum_b} = compress(sum_a, carry_a, term[3]);
  assign {carry_c, sum_c} = compress(sum_b, carry_b, negatives);
  assign any_plus_inf     = (u_infinite & ~u_sign) != 4'd0;
  assign any_minus_inf    = (u_infinite & u_sign) != 4'd0;

  always_ff @(posedge clk) begin
    m1_sum        <= sum_c;
    m1_carry      <= carry_c;
    m1_minus_zero <= u_sign == 4'hF && u_mantissa == '0;
    if (u_nan != 4'd0 || (any_plus_inf && any_minus_inf)) begin
      m1_special <= NAN;
    end else if (any_plus_inf) begin
      m1_special <= PLUS_INF;
    end else if (any_minus_inf) begin
      m1_special <= MINUS_INF;
    end else begin
      m1_special <= FINITE;
    end
  end

  // M2: sum and its magnitude; the mean is the sum * 2**-27
  logic [43:0] total;
  logic [42:0] total_negated;
  logic [42:0] m2_magnitude;
  logic        m2_sign;
  logic [1:0]  m2_special;

  assign total         = m1_sum + m1_carry;
  assign total_negated = 43'(~m1_sum) + 43'(~m1_carry) + 43'd2;

  // An exact zero is +0 unless all four samples are -0.
  always_ff @(posedge clk) begin
    m2_magnitude <= total[43] ? total_negated : total[42:0];
    m2_sign      <= total[43] || m1_minus_zero;
    m2_special   <= m1_special;
  end

  // M3: normalized magnitude; a shift of 29 puts the smallest normal exponent at the top, and
  // subnormals stop there
  logic [4:0]  normalize_shift;
  logic [42:0] m3_normalized;
  logic [4:0]  m3_exponent;
  logic        m3_sign;
  logic [1:0]  m3_special;

  always_comb begin
    normalize_shift = 5'd29;
    for (int b = 14; b <= 42; b++) begin
      if (m2_magnitude[b]) begin
        normalize_shift = 5'(42 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    m3_normalized <= m2_magnitude << normalize_shift;
    m3_exponent   <= 5'd30 - normalize_shift;
    m3_sign       <= m2_sign;
    m3_special    <= m2_special;
  end

  // M4: rounding on the packed exponent and mantissa, so that a carry moves into the exponent; the
  // leading one at bit 42 stands for exponent 30
  logic [14:0] packed_value;
  logic        round_up;
  logic [14:0] rounded;

  assign packed_value = {m3_normalized[42] ? m3_exponent : 5'd0, m3_normalized[41:32]};
  assign round_up     = m3_normalized[31] && (m3_normalized[30:0] != '0 || m3_normalized[32]);
  assign rounded      = packed_value + 15'(round_up);

  always_ff @(posedge clk) begin
    case (m3_special)
      NAN:       mean <= 16'h7E00;
      PLUS_INF:  mean <= 16'h7C00;
      MINUS_INF: mean <= 16'hFC00;
      default:   mean <= {m3_sign, rounded};
    endcase
  end

endmodule
