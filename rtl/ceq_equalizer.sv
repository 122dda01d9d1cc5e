// Equalizer: each subcarrier X from the transform engine is multiplied by conj(H) over |H|^2.
// We normalize |H|^2 to a 16-bit mantissa, take its reciprocal from a 64-entry seed and one Newton
// step, and scale H to 12 bits by half the exponent, so every product stays narrow. Products that
// would not fit a stage are split by operand halves, partial products in one stage and their sum in
// the next. A stall gates the stage clocks, and skid buffers at both ends let rsp_ready and the
// stall come from flops.
module ceq_equalizer (
  input  logic               clk,
  input  logic               core_rst_n,
  input  logic               scan_mode,
  input  logic               rsp_valid,
  output logic               rsp_ready,
  input  logic signed [15:0] rsp_x_i,
  input  logic signed [15:0] rsp_x_q,
  input  logic signed [15:0] rsp_h_i,
  input  logic signed [15:0] rsp_h_q,
  input  logic        [11:0] rsp_index,
  input  logic               rsp_last,
  output logic               dmp_valid,
  input  logic               dmp_ready,
  output logic signed [11:0] dmp_sym_i,
  output logic signed [11:0] dmp_sym_q,
  output logic        [7:0]  dmp_csi,
  output logic        [11:0] dmp_index,
  output logic               dmp_last
);

  typedef struct packed {
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [15:0] h_i;
    logic signed [15:0] h_q;
    logic        [11:0] index;
    logic               last;
  } pair_t;

  typedef struct packed {
    logic signed [11:0] sym_i;
    logic signed [11:0] sym_q;
    logic        [7:0]  csi;
    logic        [11:0] index;
    logic               last;
  } symbol_t;

  localparam int STAGES = 10;

  // y0 = round(2^19 / (129 + 2 idx)), never a tie because the divisor is odd. Every entry lies
  // between 2,048 and 4,095, so the seed registers hold bits 10:0 and bit 11 is a constant 1.
  // The table is written out as a case because Icarus Verilog rejects packed array parameters.
  function automatic logic [11:0] seed_value(input logic [5:0] index);
    case (index)
      6'd0:  seed_value = 12'd4064;  6'd1:  seed_value = 12'd4002;  6'd2:  seed_value = 12'd3942;  6'd3:  seed_value = 12'd3884;
      6'd4:  seed_value = 12'd3827;  6'd5:  seed_value = 12'd3772;  6'd6:  seed_value = 12'd3718;  6'd7:  seed_value = 12'd3666;
      6'd8:  seed_value = 12'd3616;  6'd9:  seed_value = 12'd3567;  6'd10: seed_value = 12'd3519;  6'd11: seed_value = 12'd3472;
      6'd12: seed_value = 12'd3427;  6'd13: seed_value = 12'd3383;  6'd14: seed_value = 12'd3339;  6'd15: seed_value = 12'd3297;
      6'd16: seed_value = 12'd3256;  6'd17: seed_value = 12'd3216;  6'd18: seed_value = 12'd3178;  6'd19: seed_value = 12'd3139;
      6'd20: seed_value = 12'd3102;  6'd21: seed_value = 12'd3066;  6'd22: seed_value = 12'd3031;  6'd23: seed_value = 12'd2996;
      6'd24: seed_value = 12'd2962;  6'd25: seed_value = 12'd2929;  6'd26: seed_value = 12'd2897;  6'd27: seed_value = 12'd2865;
      6'd28: seed_value = 12'd2834;  6'd29: seed_value = 12'd2804;  6'd30: seed_value = 12'd2774;  6'd31: seed_value = 12'd2745;
      6'd32: seed_value = 12'd2717;  6'd33: seed_value = 12'd2689;  6'd34: seed_value = 12'd2661;  6'd35: seed_value = 12'd2635;
      6'd36: seed_value = 12'd2608;  6'd37: seed_value = 12'd2583;  6'd38: seed_value = 12'd2558;  6'd39: seed_value = 12'd2533;
      6'd40: seed_value = 12'd2509;  6'd41: seed_value = 12'd2485;  6'd42: seed_value = 12'd2461;  6'd43: seed_value = 12'd2439;
      6'd44: seed_value = 12'd2416;  6'd45: seed_value = 12'd2394;  6'd46: seed_value = 12'd2372;  6'd47: seed_value = 12'd2351;
      6'd48: seed_value = 12'd2330;  6'd49: seed_value = 12'd2310;  6'd50: seed_value = 12'd2289;  6'd51: seed_value = 12'd2270;
      6'd52: seed_value = 12'd2250;  6'd53: seed_value = 12'd2231;  6'd54: seed_value = 12'd2212;  6'd55: seed_value = 12'd2194;
      6'd56: seed_value = 12'd2175;  6'd57: seed_value = 12'd2158;  6'd58: seed_value = 12'd2140;  6'd59: seed_value = 12'd2123;
      6'd60: seed_value = 12'd2106;  6'd61: seed_value = 12'd2089;  6'd62: seed_value = 12'd2072;  6'd63: seed_value = 12'd2056;
    endcase
  endfunction

  // handshake state
  logic                    go;
  logic                    port_offered;
  logic                    port_was_ready;
  logic                    port_valid;
  logic                    port_kept;
  logic                    aligned;
  pair_t                   port_word;
  logic [1:0]              in_count;
  logic [1:0]              in_count_next;
  logic                    in_read_pointer;
  logic                    in_write_pointer;
  logic                    in_push;
  logic                    in_pop;
  pair_t                   feed;
  logic                    feed_valid;
  logic [STAGES:1]         stage_valid;
  logic [STAGES:1]         stage_enable;
  logic [STAGES:1]         stage_clock;
  logic                    port_clock;
  logic [1:0]              in_entry_clock;
  logic [1:0]              out_entry_clock;
  symbol_t                 stage_symbol;
  logic [1:0]              out_count;
  logic [1:0]              out_count_next;
  logic                    out_read_pointer;
  logic                    out_write_pointer;
  logic                    out_push;
  logic                    out_pop;
  logic                    deliver;
  logic                    load_output;
  symbol_t                 output_next;
  logic [STAGES:1]         stage_valid_next;
  logic [3:0]              gaps_ahead;
  logic [1:0]              out_count_ready;
  logic                    out_backlog;

  // pipeline data
  logic [1:0][15:0]        feed_h;
  logic [31:0]             power;
  logic [31:0]             normal;
  logic [4:0]              leading_zeros;
  logic [10:0]             fraction;
  logic [10:0]             seed;
  logic [17:0]             newton_product;
  logic signed [6:0]       correction;
  logic [10:0]             newton_seed;
  logic [3:0]              half_exponent;
  logic signed [11:0]      narrowed_i;
  logic signed [11:0]      narrowed_q;
  logic signed [11:0]      scaled_i;
  logic signed [12:0]      scaled_q;
  logic signed [24:0]      newton;
  logic [11:0]             reciprocal;
  logic signed [11:0]      reciprocal_scaled_i;
  logic signed [12:0]      reciprocal_scaled_q;
  logic signed [17:0]      inverse_upper_i;
  logic signed [17:0]      inverse_upper_q;
  logic signed [11:0]      inverse_lower_i;
  logic signed [11:0]      inverse_lower_q;
  logic signed [17:0]      inverse_sum_i;
  logic signed [17:0]      inverse_sum_q;
  logic signed [13:0]      inverse_i;
  logic signed [13:0]      inverse_q;
  logic signed [6:0]       inverse_upper_half_i;
  logic signed [6:0]       inverse_upper_half_q;
  logic signed [7:0]       inverse_lower_half_i;
  logic signed [7:0]       inverse_lower_half_q;
  logic signed [23:0]      product_upper_i;
  logic signed [23:0]      product_upper_q;
  logic signed [20:0]      product_lower_i;
  logic signed [20:0]      product_lower_q;
  logic [4:0]              exponent;
  logic [4:0]              round_shift;
  logic signed [27:0]      coarse_i;
  logic signed [27:0]      coarse_q;
  logic [1:0][27:0]        shifted;
  logic [1:0][11:0]        symbol;
  logic [1:0][11:0]        symbol_next;

  // clock gates
  ceq_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (rsp_ready),
    .test_enable(scan_mode),
    .gated_clk  (port_clock)
  );

  for (genvar k = 0; k < 2; k++) begin : g_in_gate
    ceq_clock_gate u_gate (
      .clk        (clk),
      .enable     (in_push & (in_write_pointer == 1'(k))),
      .test_enable(scan_mode),
      .gated_clk  (in_entry_clock[k])
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_out_gate
    ceq_clock_gate u_gate (
      .clk        (clk),
      .enable     (out_push & (out_write_pointer == 1'(k))),
      .test_enable(scan_mode),
      .gated_clk  (out_entry_clock[k])
    );
  end

  assign stage_enable = {STAGES{go}} & {stage_valid[STAGES-1:1], feed_valid};

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage_gate
    ceq_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage_enable[k]),
      .test_enable(scan_mode),
      .gated_clk  (stage_clock[k])
    );
  end

  // port register and input skid buffer
  always_ff @(posedge port_clock) begin
    port_word.x_i <= rsp_x_i;
    port_word.x_q <= rsp_x_q;
    port_word.h_i <= rsp_h_i;
    port_word.h_q <= rsp_h_q;
    port_word.index <= rsp_index;
    port_word.last <= rsp_last;
  end

  for (genvar k = 0; k < 2; k++) begin : g_in_entry
    pair_t word;
    always_ff @(posedge in_entry_clock[k]) begin
      word <= port_word;
    end
  end

  assign port_valid = port_offered & port_was_ready;

  // After a reset, pairs are taken and dropped up to the first one of index 0,
  // because the engine may still be returning a body from before the reset.
  assign port_kept = port_valid & (aligned | (port_word.index == 12'd0));
  assign in_pop = go & (in_count != 2'd0);
  assign in_push = port_kept & ~(go & (in_count == 2'd0));
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};
  assign feed = (in_count == 2'd0) ? port_word : in_read_pointer ? g_in_entry[1].word : g_in_entry[0].word;
  assign feed_valid = (in_count != 2'd0) | port_kept;

  // The ready for the next cycle assumes that a pair arrives whenever ready is high, so it
  // never depends on rsp_valid and two skid entries cover the cycle it takes to drop.
  // rsp_valid goes straight into its port register and meets the ready of the same cycle
  // behind it, so no gate sits between the pin and the register.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rsp_ready <= 1'b0;
      port_offered <= 1'b0;
      port_was_ready <= 1'b0;
      aligned <= 1'b0;
      in_count <= 2'd0;
      in_read_pointer <= 1'b0;
      in_write_pointer <= 1'b0;
    end else begin
      rsp_ready <= ((in_count_next == 2'd0) | ((in_count_next == 2'd1) & ~rsp_ready)) & ~out_backlog;
      port_offered <= rsp_valid;
      port_was_ready <= rsp_ready;
      aligned <= aligned | port_kept;
      in_count <= in_count_next;
      in_read_pointer <= in_read_pointer ^ in_pop;
      in_write_pointer <= in_write_pointer ^ in_push;
    end
  end

  // A symbol left in the output skid buffer by a demapper stall would delay every later symbol
  // while pairs arrive each cycle, so ready drops until a gap is on its way down the pipeline for
  // each entry. The gap of a low ready enters stage 1 unless the input skid buffer takes it. The
  // count assumes that the demapper takes a symbol in this cycle, because dmp_ready comes from a
  // port with most of the cycle used outside; a refusal shows in the count a cycle later.
  assign stage_valid_next = go ? {stage_valid[STAGES-1:1], feed_valid} : stage_valid;
  assign out_count_ready = out_count - {1'b0, (out_count != 2'd0) & ~deliver};

  always_comb begin
    gaps_ahead = {3'd0, ~rsp_ready & (in_count_next == 2'd0)};
    for (int k = 1; k <= STAGES; k++) begin
      gaps_ahead = gaps_ahead + {3'd0, ~stage_valid_next[k]};
    end
  end

  assign out_backlog = {2'd0, out_count_ready} > gaps_ahead;

  // pipeline control
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_valid <= '0;
    end else if (go) begin
      stage_valid <= {stage_valid[STAGES-1:1], feed_valid};
    end
  end

  // index and last from stage 1, csi from stage 3, X from stage 1 to 7
  for (genvar k = 1; k <= STAGES; k++) begin : g_tag
    logic [12:0] value;
    if (k == 1) begin : g_first
      always_ff @(posedge stage_clock[k]) begin
        value <= {feed.index, feed.last};
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[k]) begin
        value <= g_tag[k-1].value;
      end
    end
  end

  for (genvar k = 3; k <= STAGES; k++) begin : g_csi
    logic [7:0] value;
    if (k == 3) begin : g_first
      always_ff @(posedge stage_clock[k]) begin
        value <= {~leading_zeros, normal[30:28]};
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[k]) begin
        value <= g_csi[k-1].value;
      end
    end
  end

  for (genvar k = 1; k <= 7; k++) begin : g_x
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    if (k == 1) begin : g_first
      always_ff @(posedge stage_clock[k]) begin
        x_i <= feed.x_i;
        x_q <= feed.x_q;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[k]) begin
        x_i <= g_x[k-1].x_i;
        x_q <= g_x[k-1].x_q;
      end
    end
  end

  for (genvar k = 1; k <= 3; k++) begin : g_h
    logic signed [15:0] h_i;
    logic signed [15:0] h_q;
    if (k == 1) begin : g_first
      always_ff @(posedge stage_clock[k]) begin
        h_i <= feed.h_i;
        h_q <= feed.h_q;
      end
    end else begin : g_next
      always_ff @(posedge stage_clock[k]) begin
        h_i <= g_h[k-1].h_i;
        h_q <= g_h[k-1].h_q;
      end
    end
  end

  // stage 1: h^2 by byte halves, hh^2 2^16 + hh hl 2^9 + hl^2
  assign feed_h[0] = feed.h_i;
  assign feed_h[1] = feed.h_q;

  for (genvar rail = 0; rail < 2; rail++) begin : g_square
    logic signed [7:0]  upper;
    logic        [7:0]  lower;
    logic        [14:0] high;
    logic signed [15:0] middle;
    logic        [15:0] low;

    assign upper = feed_h[rail][15:8];
    assign lower = feed_h[rail][7:0];

    always_ff @(posedge stage_clock[1]) begin
      high <= 15'(16'(upper) * 16'(upper));
      middle <= 16'(upper) * 16'($signed({1'b0, lower}));
      low <= 16'(lower) * 16'(lower);
    end
  end

  // stage 2: p
  always_ff @(posedge stage_clock[2]) begin
    power <= {1'b0, g_square[0].high, g_square[0].low}
           + {1'b0, g_square[1].high, g_square[1].low}
           + (32'(g_square[0].middle) << 9)
           + (32'(g_square[1].middle) << 9);
  end

  // stage 3: normalize, csi and seed; p = 0 leaves e and m at zero, which makes csi 0, and
  // the symbol comes out 0 because the scaled H is 0
  always_comb begin
    normal = power;
    leading_zeros = '0;
    for (int k = 4; k >= 0; k--) begin
      if ((normal >> (32 - (1 << k))) == 32'd0) begin
        normal = normal << (1 << k);
        leading_zeros[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge stage_clock[3]) begin
    fraction <= normal[30:20];
    seed <= 11'(seed_value(normal[30:25]));
  end

  // stage 4: n y0 lies within 2^23 +- 2^16, so t - 2^12 is bits 17:11 of the product, signed
  assign newton_product = 18'({1'b1, fraction} * {1'b1, seed});

  // H scaled by 2^(10 - floor(e / 2)), negated on the q rail for the conjugate
  assign half_exponent = g_csi[3].value[7:4];
  assign narrowed_i = 12'($signed({g_h[3].h_i, 10'd0}) >>> half_exponent);
  assign narrowed_q = 12'($signed({g_h[3].h_q, 10'd0}) >>> half_exponent);

  always_ff @(posedge stage_clock[4]) begin
    correction <= 7'(newton_product >> 11);
    newton_seed <= seed;
    scaled_i <= narrowed_i;
    scaled_q <= -13'(narrowed_q);
  end

  // stage 5: y1 = y0 (2^13 - t) >> 12 = (y0 2^12 - y0 (t - 2^12)) >> 12
  assign newton = $signed({2'b01, newton_seed, 12'd0}) - 25'($signed({2'b01, newton_seed}) * correction);

  always_ff @(posedge stage_clock[5]) begin
    reciprocal <= 12'(newton >>> 12);
    reciprocal_scaled_i <= scaled_i;
    reciprocal_scaled_q <= scaled_q;
  end

  // stage 6: g y1 by halves of y1; the bits of the lower half below 2^6 never reach the inverse
  always_ff @(posedge stage_clock[6]) begin
    inverse_upper_i <= 18'(reciprocal_scaled_i * $signed({1'b0, reciprocal[11:6]}));
    inverse_upper_q <= 18'(reciprocal_scaled_q * $signed({1'b0, reciprocal[11:6]}));
    inverse_lower_i <= 12'((20'(reciprocal_scaled_i) * 20'($signed({1'b0, reciprocal[5:0]}))) >>> 6);
    inverse_lower_q <= 12'((20'(reciprocal_scaled_q) * 20'($signed({1'b0, reciprocal[5:0]}))) >>> 6);
  end

  // stage 7: inverse
  assign inverse_sum_i = inverse_upper_i + 18'(inverse_lower_i);
  assign inverse_sum_q = inverse_upper_q + 18'(inverse_lower_q);

  always_ff @(posedge stage_clock[7]) begin
    inverse_i <= 14'(inverse_sum_i >>> 4);
    inverse_q <= 14'(inverse_sum_q >>> 4);
  end

  // stage 8: X times the inverse by halves of the inverse; w >> 3 is all the rounding needs
  assign inverse_upper_half_i = inverse_i[13:7];
  assign inverse_upper_half_q = inverse_q[13:7];
  assign inverse_lower_half_i = $signed({1'b0, inverse_i[6:0]});
  assign inverse_lower_half_q = $signed({1'b0, inverse_q[6:0]});

  always_ff @(posedge stage_clock[8]) begin
    product_upper_i <= 24'(g_x[7].x_i) * 24'(inverse_upper_half_i) - 24'(g_x[7].x_q) * 24'(inverse_upper_half_q);
    product_upper_q <= 24'(g_x[7].x_i) * 24'(inverse_upper_half_q) + 24'(g_x[7].x_q) * 24'(inverse_upper_half_i);
    product_lower_i <= 21'((24'(g_x[7].x_i) * 24'(inverse_lower_half_i) - 24'(g_x[7].x_q) * 24'(inverse_lower_half_q)) >>> 3);
    product_lower_q <= 21'((24'(g_x[7].x_i) * 24'(inverse_lower_half_q) + 24'(g_x[7].x_q) * 24'(inverse_lower_half_i)) >>> 3);
  end

  // stage 9: w >> 3 and the rest of the shift, ceil(e / 2)
  assign exponent = g_csi[8].value[7:3];

  always_ff @(posedge stage_clock[9]) begin
    coarse_i <= (28'(product_upper_i) <<< 4) + 28'(product_lower_i);
    coarse_q <= (28'(product_upper_q) <<< 4) + 28'(product_lower_q);
    round_shift <= 5'((6'(exponent) + 6'd1) >> 1);
  end

  // stage 10: the shift stops one bit short, clips to 14 bits, which keeps sat12 exact, and the
  // last shift (s + 1) >>> 1 rounds. One call a rail, because Icarus Verilog cannot part-select a
  // packed array element under a loop index.
  function automatic logic [11:0] round_symbol(input logic [27:0] shifted_value);
    logic [13:0] bounded;
    logic [13:0] halved;
    if ((&shifted_value[27:13]) | ~(|shifted_value[27:13])) begin
      bounded = shifted_value[13:0];
    end else begin
      bounded = {shifted_value[27], {13{~shifted_value[27]}}};
    end
    halved = 14'(({bounded[13], bounded} + 15'd1) >> 1);
    if ((&halved[13:11]) | ~(|halved[13:11])) begin
      round_symbol = halved[11:0];
    end else begin
      round_symbol = {halved[13], {11{~halved[13]}}};
    end
  endfunction

  always_comb begin
    shifted[0] = coarse_i >>> round_shift;
    shifted[1] = coarse_q >>> round_shift;
    symbol_next[0] = round_symbol(shifted[0]);
    symbol_next[1] = round_symbol(shifted[1]);
  end

  always_ff @(posedge stage_clock[10]) begin
    symbol <= symbol_next;
  end

  // output skid buffer and demapper port
  assign stage_symbol.sym_i = symbol[0];
  assign stage_symbol.sym_q = symbol[1];
  assign stage_symbol.csi = g_csi[STAGES].value;
  assign stage_symbol.index = g_tag[STAGES].value[12:1];
  assign stage_symbol.last = g_tag[STAGES].value[0];

  for (genvar k = 0; k < 2; k++) begin : g_out_entry
    symbol_t word;
    always_ff @(posedge out_entry_clock[k]) begin
      word <= stage_symbol;
    end
  end

  assign deliver = go & stage_valid[STAGES];
  assign load_output = dmp_ready | ~dmp_valid;
  assign out_pop = load_output & (out_count != 2'd0);
  assign out_push = deliver & ~(load_output & (out_count == 2'd0));
  assign out_count_next = out_count + {1'b0, out_push} - {1'b0, out_pop};
  assign output_next = (out_count == 2'd0) ? stage_symbol : out_read_pointer ? g_out_entry[1].word : g_out_entry[0].word;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      go <= 1'b0;
      out_count <= 2'd0;
      out_read_pointer <= 1'b0;
      out_write_pointer <= 1'b0;
    end else begin
      go <= (out_count_next != 2'd2);
      out_count <= out_count_next;
      out_read_pointer <= out_read_pointer ^ out_pop;
      out_write_pointer <= out_write_pointer ^ out_push;
    end
  end

  // dmp_ready reaches these flops through one enable mux, because a registered ready
  // would lose or repeat a symbol
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dmp_valid <= 1'b0;
      dmp_sym_i <= '0;
      dmp_sym_q <= '0;
      dmp_csi <= '0;
      dmp_index <= '0;
      dmp_last <= 1'b0;
    end else if (load_output) begin
      dmp_valid <= (out_count != 2'd0) | deliver;
      dmp_sym_i <= output_next.sym_i;
      dmp_sym_q <= output_next.sym_q;
      dmp_csi <= output_next.csi;
      dmp_index <= output_next.index;
      dmp_last <= output_next.last & ((out_count != 2'd0) | deliver);
    end
  end

endmodule
