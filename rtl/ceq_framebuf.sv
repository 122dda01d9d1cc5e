// Frame buffer: seven single-port macros holding the sample ring
//
// Ring word w (0 to 3583) is word w mod 512 of macro w / 512. Each cycle takes
// one write and one read on different macros, in the order capture write,
// canceller write, correlator read, canceller read; a request that loses stays
// pending. The macros sit in two stacks at the die edges, so a read goes from
// the channel output register to a register of its own stack and only then
// across to the read data register, four cycles after the grant.

module ceq_framebuf (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_mode,

  // capture writes, never refused
  input  logic        capture_write_valid,
  input  logic [11:0] capture_write_word,
  input  logic [55:0] capture_write_data,
  input  logic [15:0] written_words,

  // canceller writes, one slot or both
  input  logic        cancel_write_valid,
  input  logic [11:0] cancel_write_word,
  input  logic [55:0] cancel_write_data,
  input  logic [1:0]  cancel_write_slots,
  output logic        cancel_write_grant,

  // correlator reads
  input  logic        corr_read_valid,
  input  logic [11:0] corr_read_word,
  input  logic [15:0] corr_read_number,
  output logic        corr_read_grant,

  // canceller reads
  input  logic        cancel_read_valid,
  input  logic [11:0] cancel_read_word,
  input  logic [15:0] cancel_read_number,
  input  logic        cancel_read_late_allowed,
  output logic        cancel_read_grant,

  // read data, four cycles after the grant
  output logic        corr_data_valid,
  output logic        cancel_data_valid,
  output logic        read_late,
  output logic [55:0] read_data
);

  localparam int MACROS = ceq_pkg::FB_MACROS;
  localparam logic [15:0] RING_WORDS = 16'(ceq_pkg::RING_WORDS);

  // u_fb[4] and u_fb[5] stand in the east stack, the rest in the west. The
  // eighth bit covers the unused macro number, so the lookup never leaves the vector.
  localparam logic [7:0] EAST_MACROS = 8'b0011_0000;
  localparam int WEST = 0;
  localparam int EAST = 1;

  // Write select: capture over canceller
  logic        write_valid;
  logic [2:0]  write_macro;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  assign cancel_write_grant = cancel_write_valid && !capture_write_valid;
  assign write_valid = capture_write_valid || cancel_write_valid;
  assign write_macro = capture_write_valid ? capture_write_word[11:9] : cancel_write_word[11:9];
  assign write_address = capture_write_valid ? capture_write_word[8:0] : cancel_write_word[8:0];
  assign write_data = {8'd0, capture_write_valid ? capture_write_data : cancel_write_data};
  assign write_mask = capture_write_valid
                    ? {64{1'b1}}
                    : {8'd0, {28{cancel_write_slots[1]}}, {28{cancel_write_slots[0]}}};

  // Read select: correlator over canceller, never on the write's macro
  logic        read_valid;
  logic [11:0] read_word;
  logic [15:0] read_number;
  logic        read_blocked;
  logic        read_grant;
  logic [15:0] read_age;
  logic        read_stale;

  assign read_valid = corr_read_valid || cancel_read_valid;
  assign read_word = corr_read_valid ? corr_read_word : cancel_read_word;
  assign read_number = corr_read_valid ? corr_read_number : cancel_read_number;
  assign read_blocked = write_valid && (write_macro == read_word[11:9]);
  assign read_grant = read_valid && !read_blocked;
  assign corr_read_grant = corr_read_valid && !read_blocked;
  assign cancel_read_grant = cancel_read_valid && !corr_read_valid && !read_blocked;

  // A word holds its sample from the write of global word E until that of E + 3584.
  assign read_age = written_words - read_number;
  assign read_stale = (read_age == 16'd0) || (read_age > RING_WORDS);

  // Ring-overwrite check: only a body read of the stream may find its word overwritten
  always @(posedge clk) begin
    assert (!(read_grant && read_stale && !(cancel_read_grant && cancel_read_late_allowed)));
  end

  // Macros
  logic [MACROS-1:0][63:0] macro_data;

  for (genvar index = 0; index < MACROS; index++) begin : u_fb
    logic write_here;
    logic read_here;

    assign write_here = write_valid && (write_macro == 3'(index));
    assign read_here = read_grant && (read_word[11:9] == 3'(index));

    ceq_sram_512x64 u_sram (
      .clk        (clk),
      .enable     (write_here || read_here),
      .write      (write_here),
      .address    (write_here ? write_address : read_word[8:0]),
      .write_data (write_data),
      .write_mask (write_mask),
      .read_data  (macro_data[index])
    );
  end

  // Read tracking, cycle 1: the macro reads
  logic read1_valid;
  logic read1_corr;
  logic read1_late;
  logic read1_east;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read1_valid <= 1'b0;
      read1_corr <= 1'b0;
      read1_late <= 1'b0;
      read1_east <= 1'b0;
    end else begin
      read1_valid <= read_grant;
      read1_corr <= corr_read_valid;
      read1_late <= read_stale;
      read1_east <= EAST_MACROS[read_word[11:9]];
    end
  end

  // Cycle 2: output registers in the pin channel, nothing ahead of them
  //
  // Each channel decodes its own enable in the grant cycle and keeps a copy
  // of it one cycle later as its select into the stack, so the gate enable
  // and the select come from flops beside the channel, not from a central decode.
  logic [MACROS-1:0][55:0] channel_data;
  logic [MACROS-1:0]       channel_selected;

  for (genvar index = 0; index < MACROS; index++) begin : g_channel
    logic        gate_enable;
    logic        selected;
    logic        channel_clk;
    logic [55:0] held_data;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        gate_enable <= 1'b0;
        selected <= 1'b0;
      end else begin
        gate_enable <= read_grant && (read_word[11:9] == 3'(index));
        selected <= gate_enable;
      end
    end

    ceq_clock_gate u_channel_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_mode),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      held_data <= macro_data[index][55:0];
    end

    assign channel_data[index] = held_data;
    assign channel_selected[index] = selected;
  end

  logic read2_valid;
  logic read2_corr;
  logic read2_late;
  logic read2_east;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read2_valid <= 1'b0;
      read2_corr <= 1'b0;
      read2_late <= 1'b0;
      read2_east <= 1'b0;
    end else begin
      read2_valid <= read1_valid;
      read2_corr <= read1_corr;
      read2_late <= read1_late;
      read2_east <= read1_east;
    end
  end

  // Cycle 3: one register per stack, beside its channels
  logic [1:0][55:0] stack_data;

  for (genvar side = 0; side < 2; side++) begin : g_stack
    logic        enable;
    logic        stack_clk;
    logic [55:0] picked;
    logic [55:0] data;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        enable <= 1'b0;
      end else begin
        enable <= read1_valid && (read1_east == 1'(side));
      end
    end

    always_comb begin
      picked = '0;
      for (int index = 0; index < MACROS; index++) begin
        if (EAST_MACROS[index] == 1'(side)) begin
          picked = picked | (channel_data[index] & {56{channel_selected[index]}});
        end
      end
    end

    ceq_clock_gate u_stack_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_mode),
      .gated_clk   (stack_clk)
    );

    always_ff @(posedge stack_clk) begin
      data <= picked;
    end

    assign stack_data[side] = data;
  end

  logic read3_valid;
  logic read3_corr;
  logic read3_late;
  logic read3_east;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read3_valid <= 1'b0;
      read3_corr <= 1'b0;
      read3_late <= 1'b0;
      read3_east <= 1'b0;
    end else begin
      read3_valid <= read2_valid;
      read3_corr <= read2_corr;
      read3_late <= read2_late;
      read3_east <= read2_east;
    end
  end

  // Cycle 4: choice between the stacks, the hop across the die
  logic mux_clk;

  ceq_clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (read3_valid),
    .test_enable (scan_mode),
    .gated_clk   (mux_clk)
  );

  always_ff @(posedge mux_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read3_east ? stack_data[EAST] : stack_data[WEST];
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      corr_data_valid <= 1'b0;
      cancel_data_valid <= 1'b0;
      read_late <= 1'b0;
    end else begin
      corr_data_valid <= read3_valid && read3_corr;
      cancel_data_valid <= read3_valid && !read3_corr;
      read_late <= read3_late;
    end
  end

endmodule
