`ifndef REGISTER_PAIR

// A pair is assumed equal while start is high and asserted equal at every
// step, which gives the induction its invariant. A trace from reset leaves
// the pairs unasserted, so that it runs on to the first output that differs.
`ifdef FORMAL_FROM_RESET
`define REGISTER_PAIR(label, name) \
  always_comb begin \
    if (start) begin \
      assume (gate.name == gold.name); \
    end \
  end
`else
`define REGISTER_PAIR(label, name) \
  always_comb begin \
    if (start) begin \
      assume (gate.name == gold.name); \
    end \
    label: assert (gate.name == gold.name); \
  end
`endif

`endif
