// Netlist cone of the merge unit's stage-2 estimate against the RTL and the saturated sum

module cone_check (
  input  logic [15:0]  estimate_1_i,
  input  logic [15:0]  estimate_1_q,
  input  logic [11:0]  kept_add_i,
  input  logic [11:0]  kept_add_q,
  input  logic [191:0] estimate_other,
  output logic [15:0]  netlist_i,
  output logic [15:0]  netlist_q,
  output logic [15:0]  rtl_i,
  output logic [15:0]  rtl_q,
  output logic [15:0]  sum_i,
  output logic [15:0]  sum_q,
  output logic         rtl_differs,
  output logic         sum_differs
);

  logic [223:0] estimate;
  logic [223:0] estimate_next;
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;

  assign estimate = {estimate_other[191:32], estimate_1_q, estimate_1_i, estimate_other[31:0]};

  netlist_cone u_netlist (
    .estimate_1 ({estimate_1_q, estimate_1_i}),
    .kept_add   ({kept_add_q, kept_add_i}),
    .estimate_2 ({netlist_q, netlist_i})
  );

  // Every register of ceq_merge has been turned into a Q input and a D output, and the
  // ports left open here are free in the proof.
  ceq_merge u_rtl (
    .estimate_q (estimate),
    .kept_add_q ({kept_add_q, kept_add_i}),
    .estimate_d (estimate_next)
  );

  assign {rtl_q, rtl_i} = estimate_next[95:64];

  // Saturated sum written apart from the RTL and read by another frontend, so that a
  // misreading of the RTL's casts shared by synthesis and the proof still shows.
  assign wide_i = $signed(estimate_1_i) + $signed(kept_add_i);
  assign wide_q = $signed(estimate_1_q) + $signed(kept_add_q);
  assign sum_i = (wide_i > 17'sd32767) ? 16'h7fff : (wide_i < -17'sd32768) ? 16'h8000 : wide_i[15:0];
  assign sum_q = (wide_q > 17'sd32767) ? 16'h7fff : (wide_q < -17'sd32768) ? 16'h8000 : wide_q[15:0];

  assign rtl_differs = {netlist_q, netlist_i} != {rtl_q, rtl_i};
  assign sum_differs = {netlist_q, netlist_i} != {sum_q, sum_i};

endmodule
