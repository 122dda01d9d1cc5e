// APB register block. ID and BUS_STATUS live on apb_pclk, every other register
// on clk. A core access loads a held word and flips a request toggle on the
// same edge, and the core applies the word or takes a snapshot and flips an
// acknowledge toggle back. Each toggle is cleared by its own domain's reset,
// and the far end's synchronizer and edge history by a copy of that reset,
// synchronized on both edges, which arrives two stages ahead of the toggle.

module ceq_regs (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_mode,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic [7:0]  thr_mult,
  output logic [1:0]  avg_shift,
  output logic [13:0] thr_min,
  output logic        sfi_load_pending,
  output logic [7:0]  sfi_load_value,
  input  logic        sfi_load_taken,
  input  logic [7:0]  sfi_current,
  input  logic [2:0]  status_set,
  input  logic        body_done,
  input  logic [15:0] noise_level,
  input  logic [13:0] threshold,
  input  logic [5:0]  list_count,
  input  logic [5:0]  kept_count
);

  // Word addresses
  localparam logic [3:0] REG_ID = 4'd0;
  localparam logic [3:0] REG_BUS_STATUS = 4'd1;
  localparam logic [3:0] REG_CONFIG = 4'd4;
  localparam logic [3:0] REG_THR_MIN = 4'd5;
  localparam logic [3:0] REG_SFI = 4'd6;
  localparam logic [3:0] REG_STATUS = 4'd7;
  localparam logic [3:0] REG_NOISE = 4'd8;
  localparam logic [3:0] REG_FRAMES = 4'd9;
  localparam logic [3:0] REG_KEPT = 4'd10;

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [7:0] SFI_WRAP = 8'(ceq_pkg::SUPERFRAME_LEN);
  localparam int TOGGLE_STAGES = 4;
  localparam int CORE_DRAIN_STAGES = 6;
  localparam int APB_DRAIN_STAGES = 5;

  typedef enum logic {
    BUS_IDLE,
    BUS_WAIT
  } bus_state_t;

  // Resets
  logic apb_rst_n;
  logic apb_release_n;
  logic apb_drain_rst_n;
  logic core_drain_rst_n;
  logic core_drain_release_n;
  logic core_reset_on_apb_n;
  logic core_drain_sync;
  logic core_drain_on_apb_n;
  logic apb_reset_sync;
  logic apb_reset_on_core_n;

  ceq_reset_sync u_apb_reset_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_presetn),
    .scan_mode   (scan_mode),
    .rst_n       (apb_rst_n),
    .release_n   (apb_release_n)
  );

  // A core access waits five more edges after a slave reset, so that an
  // acknowledge still in flight from before the reset lands before the access
  // waits for one.
  ceq_reset_sync #(
    .STAGES (APB_DRAIN_STAGES)
  ) u_apb_drain_sync (
    .clk         (apb_pclk),
    .async_rst_n (apb_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (apb_drain_rst_n),
    .release_n   ()
  );

  // The write strobe stays blocked six more edges after a core reset, so that a
  // request launched before the bus saw the reset arrives while blocked.
  ceq_reset_sync #(
    .STAGES (CORE_DRAIN_STAGES)
  ) u_core_drain_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_drain_rst_n),
    .release_n   (core_drain_release_n)
  );

  ceq_reset_sync u_core_reset_on_apb_sync (
    .clk         (apb_pclk),
    .async_rst_n (core_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (core_reset_on_apb_n),
    .release_n   ()
  );

  // Each reset is copied into the other domain through a plain synchronizer,
  // so the copy asserts and releases only on that domain's edges.
  ceq_sync u_core_drain_on_apb_sync (
    .clk      (apb_pclk),
    .rst_n    (1'b1),
    .async_in (core_drain_release_n),
    .sync_out (core_drain_sync)
  );

  ceq_sync u_apb_reset_on_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (apb_release_n),
    .sync_out (apb_reset_sync)
  );

  assign core_drain_on_apb_n = scan_mode ? core_drain_rst_n : core_drain_sync;
  assign apb_reset_on_core_n = scan_mode ? apb_rst_n : apb_reset_sync;

  // Address decode
  logic        core_in_reset;
  logic        address_aligned;
  logic [3:0]  address_word;
  logic        id_hit;
  logic        bus_status_hit;
  logic        core_hit;
  logic [31:0] bus_read_value;

  assign core_in_reset = ~core_reset_on_apb_n;
  assign address_aligned = (apb_paddr[1:0] == 2'b00) && (apb_paddr[7:6] == 2'b00);
  assign address_word = apb_paddr[5:2];
  assign id_hit = address_aligned && (address_word == REG_ID);
  assign bus_status_hit = address_aligned && (address_word == REG_BUS_STATUS);
  assign core_hit = address_aligned && (address_word >= REG_CONFIG) && (address_word <= REG_KEPT);

  always_comb begin
    bus_read_value = '0;
    if (id_hit) begin
      bus_read_value = ID_VALUE;
    end
    if (bus_status_hit) begin
      bus_read_value[0] = core_in_reset;
    end
  end

  // Bus side
  bus_state_t  bus_state;
  logic        ready;
  logic        error;
  logic [31:0] read_data;
  logic        core_accepted;
  logic        launch;
  logic        request_toggle;
  logic        held_write;
  logic [3:0]  held_address;
  // The whole data word crosses, although only bits 13:0 are used today, so
  // that a new register field needs no new crossing.
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] held_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] snapshot;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        acknowledge_done;
  logic        request_sync;
  logic        request_seen;
  logic        request_fire;
  logic        acknowledge_toggle;

  assign core_accepted = core_hit && !core_in_reset;
  assign launch = (bus_state == BUS_IDLE) && !ready && apb_psel && core_accepted && apb_drain_rst_n;

  // Bus state machine
  // The core reset seen here asserts asynchronously, so that an access in
  // progress ends with pslverr at once. A launch on the edge where it asserts
  // may resolve either way, and the core drops a request launched then. An
  // access phase found in idle (after a slave reset, or while the slave drains)
  // is taken as a new access.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      bus_state <= BUS_IDLE;
      ready <= 1'b0;
      error <= 1'b0;
      read_data <= '0;
    end else if (ready) begin
      if (apb_penable) begin
        ready <= 1'b0;
      end
    end else if (bus_state == BUS_IDLE) begin
      if (apb_psel) begin
        if (launch) begin
          bus_state <= BUS_WAIT;
        end else if (!core_accepted) begin
          ready <= 1'b1;
        end
        error <= !(id_hit || bus_status_hit);
        read_data <= bus_read_value;
      end
    end else if (core_in_reset || acknowledge_done) begin
      bus_state <= BUS_IDLE;
      ready <= 1'b1;
      error <= core_in_reset;
      if (acknowledge_done && !held_write) begin
        read_data <= snapshot;
      end
    end
  end

  assign apb_pready = ready;
  assign apb_pslverr = ready & error;
  assign apb_prdata = read_data;

  // Held word, never reset
  // It loads on a gated clock rather than through a load mux, so the bus pins
  // reach its D inputs directly.
  logic load_clk;

  ceq_clock_gate u_held_gate (
    .clk         (apb_pclk),
    .enable      (launch),
    .test_enable (scan_mode),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    held_write <= apb_pwrite;
    held_address <= address_word;
    held_data <= apb_pwdata;
  end

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= ~request_toggle;
    end
  end

  // Acknowledge, bus end
  ceq_sync #(
    .STAGES (TOGGLE_STAGES)
  ) u_acknowledge_sync (
    .clk      (apb_pclk),
    .rst_n    (core_drain_on_apb_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_sync)
  );

  always_ff @(posedge apb_pclk or negedge core_drain_on_apb_n) begin
    if (!core_drain_on_apb_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  assign acknowledge_done = acknowledge_sync ^ acknowledge_seen;

  // Request, core end
  ceq_sync #(
    .STAGES (TOGGLE_STAGES)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (apb_reset_on_core_n),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  always_ff @(posedge clk or negedge apb_reset_on_core_n) begin
    if (!apb_reset_on_core_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_sync;
    end
  end

  assign request_fire = (request_sync ^ request_seen) & core_drain_rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (request_fire) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

  // Core register writes
  logic       write_strobe;
  logic       config_write;
  logic       thr_min_write;
  logic       sfi_write;
  logic       status_write;
  logic [7:0] sfi_reduced;
  logic [2:0] status;
  logic [15:0] frames;

  assign write_strobe = request_fire && held_write;
  assign config_write = write_strobe && (held_address == REG_CONFIG);
  assign thr_min_write = write_strobe && (held_address == REG_THR_MIN);
  assign sfi_write = write_strobe && (held_address == REG_SFI);

  // The STATUS strobe comes from a kit gate, so that its net keeps its name and loads through
  // synthesis. The respin takes the clear of a new STATUS bit from it.
  sg13g2_and2_1 u_status_write (
    .A (write_strobe),
    .B (held_address == REG_STATUS),
    .X (status_write)
  );

  assign sfi_reduced = (held_data[7:0] >= SFI_WRAP) ? held_data[7:0] - SFI_WRAP : held_data[7:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      thr_mult <= 8'd24;
      avg_shift <= 2'd2;
      thr_min <= 14'd64;
    end else begin
      if (config_write) begin
        thr_mult <= held_data[7:0];
        avg_shift <= held_data[9:8];
      end
      if (thr_min_write) begin
        thr_min <= held_data[13:0];
      end
    end
  end

  // A write in the cycle of a take stays pending, with the new value.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sfi_load_pending <= 1'b0;
      sfi_load_value <= '0;
    end else if (sfi_write) begin
      sfi_load_pending <= 1'b1;
      sfi_load_value <= sfi_reduced;
    end else if (sfi_load_taken) begin
      sfi_load_pending <= 1'b0;
    end
  end

  // Sticky status, a set wins over a clear in the same cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status <= '0;
    end else if (status_write) begin
      status <= (status & ~held_data[2:0]) | status_set;
    end else begin
      status <= status | status_set;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frames <= '0;
    end else if (body_done) begin
      frames <= frames + 16'd1;
    end
  end

  // Core register reads
  // STATUS bit 3 is reserved. It reads an inverter with its input tied high, which keeps a
  // named net and its term in the read logic, where a tie cell would be replaced during
  // floorplanning. The respin moves that net's load to the flop of the new bit.
  logic [31:0] core_read_value;
  logic        status_reserved;

  sg13g2_inv_1 u_status_reserved (
    .A (1'b1),
    .Y (status_reserved)
  );

  always_comb begin
    core_read_value = '0;
    case (held_address)
      REG_CONFIG: begin
        core_read_value[7:0] = thr_mult;
        core_read_value[9:8] = avg_shift;
      end
      REG_THR_MIN: begin
        core_read_value[13:0] = thr_min;
      end
      REG_SFI: begin
        core_read_value[7:0] = sfi_current;
        core_read_value[8] = sfi_load_pending;
      end
      REG_STATUS: begin
        core_read_value[2:0] = status;
        core_read_value[3] = status_reserved;
      end
      REG_NOISE: begin
        core_read_value[15:0] = noise_level;
        core_read_value[29:16] = threshold;
      end
      REG_FRAMES: begin
        core_read_value[15:0] = frames;
      end
      REG_KEPT: begin
        core_read_value[5:0] = list_count;
        core_read_value[21:16] = kept_count;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (request_fire && !held_write) begin
      snapshot <= core_read_value;
    end
  end

  // Crossing checks
  // These flops feed only the assertions, so synthesis removes them. The launch
  // count is cleared by the copy of the slave reset in the core, the point from
  // which the core drops every earlier request.
  logic [36:0] held_word;
  logic [36:0] held_before;
  logic [2:0]  held_age;
  logic [7:0]  launch_count;
  logic [7:0]  launch_count_loaded;
  logic [31:0] snapshot_before;
  logic [2:0]  snapshot_age;
  logic [7:0]  fire_count;
  logic [7:0]  fire_count_launched;
  logic        bus_done;

  assign held_word = {held_write, held_address, held_data};
  assign bus_done = (bus_state == BUS_WAIT) && !ready && acknowledge_done && !core_in_reset;

  always_ff @(posedge clk) begin
    held_before <= held_word;
    if (held_word == held_before) begin
      if (held_age != 3'd7) begin
        held_age <= held_age + 3'd1;
      end
    end else begin
      held_age <= '0;
    end
  end

  always_ff @(posedge apb_pclk or negedge apb_reset_on_core_n) begin
    if (!apb_reset_on_core_n) begin
      launch_count <= '0;
    end else if (launch) begin
      launch_count <= launch_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge apb_reset_on_core_n) begin
    if (!apb_reset_on_core_n) begin
      launch_count_loaded <= '0;
    end else if (request_fire) begin
      launch_count_loaded <= launch_count;
    end
  end

  always_ff @(posedge apb_pclk) begin
    snapshot_before <= snapshot;
    if (snapshot == snapshot_before) begin
      if (snapshot_age != 3'd7) begin
        snapshot_age <= snapshot_age + 3'd1;
      end
    end else begin
      snapshot_age <= '0;
    end
  end

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fire_count <= '0;
    end else if (request_fire) begin
      fire_count <= fire_count + 8'd1;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      fire_count_launched <= fire_count;
    end
  end

  // A load must use a word that has been still for the whole synchronizer,
  // and must answer a request that nothing has answered yet.
  always @(posedge clk) begin
    assert (!request_fire || held_age >= 3'(TOGGLE_STAGES - 1));
    assert (!request_fire || launch_count != launch_count_loaded);
  end

  always @(posedge apb_pclk) begin
    assert (!(bus_done && !held_write) || snapshot_age >= 3'(TOGGLE_STAGES - 1));
    assert (!bus_done || fire_count != fire_count_launched);
  end

endmodule
