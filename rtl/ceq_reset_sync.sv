// Reset synchronizer, asynchronous assert and release after STAGES edges

module ceq_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n,
  output logic release_n
);

  logic release_meta;
  logic release_out;

  if (STAGES > 2) begin : g_middle
    logic [STAGES-3:0] release_middle;

    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        release_meta <= 1'b0;
        release_middle <= '0;
        release_out <= 1'b0;
      end else begin
        release_meta <= 1'b1;
        release_middle[0] <= release_meta;
        for (int stage = 1; stage < STAGES - 2; stage++) begin
          release_middle[stage] <= release_middle[stage-1];
        end
        release_out <= release_middle[STAGES-3];
      end
    end
  end else begin : g_short
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        release_meta <= 1'b0;
        release_out <= 1'b0;
      end else begin
        release_meta <= 1'b1;
        release_out <= release_meta;
      end
    end
  end

  // In scan mode the reset pin drives the resets directly, so the tester controls them.
  // A copy into another clock domain takes release_n, which comes straight from a
  // flop, so that its synchronizer's first stage reads a flop of the other clock.
  assign rst_n = scan_mode ? async_rst_n : release_out;
  assign release_n = release_out;

endmodule
