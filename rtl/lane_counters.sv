// Per-lane statistics counters with their snapshot registers.
module lane_counters #(
  parameter int LANES = 8,
  parameter int WIDTH = 48
) (
  input  logic                        clk,
  input  logic [LANES-1:0]            reset,
  input  logic                        snapshot,
  input  logic [LANES-1:0]            stat_valid,
  input  logic [LANES-1:0]            stat_fail,
  input  logic [LANES-1:0][9:0]       stat_corrected,
  input  logic [LANES-1:0][3:0]       stat_iterations,
  output logic [LANES-1:0][WIDTH-1:0] corrected_snapshot,
  output logic [LANES-1:0][WIDTH-1:0] failed_snapshot,
  output logic [LANES-1:0][WIDTH-1:0] iterations_snapshot
);

  localparam int LOW = 16;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic           good;
    logic           bad;
    logic [LOW-1:0] corrected_increment;
    logic [LOW-1:0] failed_increment;
    logic [LOW-1:0] iterations_increment;

    // increments of this cycle
    assign good = stat_valid[l] & ~stat_fail[l];
    assign bad  = stat_valid[l] & stat_fail[l];

    assign corrected_increment  = good ? LOW'(stat_corrected[l]) : '0;
    assign failed_increment     = LOW'(bad);
    assign iterations_increment = stat_valid[l] ? LOW'(stat_iterations[l]) : '0;

    statistic_counter #(
      .WIDTH (WIDTH),
      .LOW   (LOW)
    ) u_corrected (
      .clk       (clk),
      .reset     (reset[l]),
      .snapshot  (snapshot),
      .increment (corrected_increment),
      .held      (corrected_snapshot[l])
    );

    statistic_counter #(
      .WIDTH (WIDTH),
      .LOW   (LOW)
    ) u_failed (
      .clk       (clk),
      .reset     (reset[l]),
      .snapshot  (snapshot),
      .increment (failed_increment),
      .held      (failed_snapshot[l])
    );

    statistic_counter #(
      .WIDTH (WIDTH),
      .LOW   (LOW)
    ) u_iterations (
      .clk       (clk),
      .reset     (reset[l]),
      .snapshot  (snapshot),
      .increment (iterations_increment),
      .held      (iterations_snapshot[l])
    );
  end

endmodule
