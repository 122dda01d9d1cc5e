// Synchronizer of STAGES flops, one chain per bit

module ceq_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_meta;

  if (STAGES > 2) begin : g_middle
    logic [STAGES-3:0][WIDTH-1:0] sync_middle;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_meta <= '0;
        sync_middle <= '0;
        sync_out <= '0;
      end else begin
        sync_meta <= async_in;
        sync_middle[0] <= sync_meta;
        for (int stage = 1; stage < STAGES - 2; stage++) begin
          sync_middle[stage] <= sync_middle[stage-1];
        end
        sync_out <= sync_middle[STAGES-3];
      end
    end
  end else begin : g_short
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sync_meta <= '0;
        sync_out <= '0;
      end else begin
        sync_meta <= async_in;
        sync_out <= sync_meta;
      end
    end
  end

endmodule
