// Scan shift: stimulus and measurement shared by the level benches
package rop_scan_pkg;

  localparam real PERIOD_NS = 10.0;

  // each chain gets zeros, a random burst that opens with a one, then zeros
  localparam int LEAD  = 16;
  localparam int BURST = 128;
  localparam int TAIL  = 32;

  function automatic int shift_cycles(int max_length);
    return max_length + LEAD + BURST + TAIL;
  endfunction

  function automatic void make_stimulus(ref bit stimulus [], input int cycles);
    stimulus = new[cycles];
    foreach (stimulus[t]) stimulus[t] = 1'b0;
    stimulus[LEAD] = 1'b1;
    for (int t = LEAD + 1; t < LEAD + BURST; t++) stimulus[t] = 1'($urandom);
  endfunction

  // Shift cycles between a bit at the scan input and the same bit at the scan output, and whether it
  // arrives inverted. observed[t] is sampled just before shift edge t and stimulus[t] is captured by
  // it, so a chain of n flops gives observed[t] = stimulus[t - n], inverted when n is odd. Every bit
  // from the delay on must match, the whole burst included. A shorter delay meets the unknown state
  // of flops that the shift has not reached yet, and a longer one would need the burst to match a
  // shifted copy of itself.
  function automatic bit measure(const ref bit stimulus [], const ref logic observed [],
                                 output int length, output bit inverting);
    for (int delay = 0; delay + LEAD + BURST <= observed.size(); delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int t = delay; t < observed.size() && match; t++)
          match = observed[t] === (stimulus[t - delay] ^ 1'(polarity));
        if (match) begin
          length = delay;
          inverting = 1'(polarity);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void report(string name, const ref bit stimulus [], const ref logic observed []);
    int length;
    bit inverting;
    int unknown;
    if (measure(stimulus, observed, length, inverting)) begin
      $display("SCAN chain %s length %0d inverting %0d compared %0d", name, length, inverting,
               observed.size() - length);
    end else begin
      unknown = 0;
      foreach (observed[t]) if ($isunknown(observed[t])) unknown++;
      $display("SCAN chain %s no_match cycles %0d unknown %0d", name, observed.size(), unknown);
    end
  endfunction

endpackage
