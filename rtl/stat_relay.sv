// Pipeline that carries each tile's statistics to the counters in the west band.
module stat_relay #(
  parameter int LANES  = 8,
  parameter int STAGES = 3
) (
  input  logic                  clk,
  input  logic [LANES-1:0]      reset,
  input  logic [LANES-1:0]      in_valid,
  input  logic [LANES-1:0]      in_fail,
  input  logic [LANES-1:0][9:0] in_corrected,
  input  logic [LANES-1:0][3:0] in_iterations,
  output logic [LANES-1:0]      out_valid,
  output logic [LANES-1:0]      out_fail,
  output logic [LANES-1:0][9:0] out_corrected,
  output logic [LANES-1:0][3:0] out_iterations
);

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // index is the stage, 0 next to the tile
    logic [STAGES-1:0]      valid;
    logic [STAGES-1:0]      fail;
    logic [STAGES-1:0][9:0] corrected;
    logic [STAGES-1:0][3:0] iterations;

    always_ff @(posedge clk) begin
      if (reset[l]) begin
        valid <= '0;
      end else begin
        valid <= {valid[STAGES-2:0], in_valid[l]};
      end
    end

    always_ff @(posedge clk) begin
      fail       <= {fail[STAGES-2:0], in_fail[l]};
      corrected  <= {corrected[STAGES-2:0], in_corrected[l]};
      iterations <= {iterations[STAGES-2:0], in_iterations[l]};
    end

    assign out_valid[l]      = valid[STAGES-1];
    assign out_fail[l]       = fail[STAGES-1];
    assign out_corrected[l]  = corrected[STAGES-1];
    assign out_iterations[l] = iterations[STAGES-1];
  end

endmodule
