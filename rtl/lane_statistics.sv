// One lane's statistics counters beside its tile, with their snapshots and a stage of the snapshot read chain.
module lane_statistics #(
  parameter int         WIDTH = 48,
  parameter logic [4:0] ROW   = 5'h02    // address bits 7:3 of this lane's snapshots
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        snapshot,
  input  logic        stat_valid,
  input  logic        stat_fail,
  input  logic [9:0]  stat_corrected,
  input  logic [3:0]  stat_iterations,
  input  logic [7:0]  address,
  input  logic [31:0] chain_in,          // from the lane one column further east
  output logic [31:0] chain_out
);

  localparam int LOW = 16;

  logic             valid;
  logic             fail;
  logic [9:0]       corrected;
  logic [3:0]       iterations;
  logic             copy;
  logic             good;
  logic             bad;
  logic [LOW-1:0]   corrected_increment;
  logic [LOW-1:0]   failed_increment;
  logic [LOW-1:0]   iterations_increment;
  logic [WIDTH-1:0] corrected_snapshot;
  logic [WIDTH-1:0] failed_snapshot;
  logic [WIDTH-1:0] iterations_snapshot;
  logic [7:0]       address_q;
  logic [31:0]      word;

  // RELAY
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= stat_valid;
    end
  end

  always_ff @(posedge clk) begin
    fail       <= stat_fail;
    corrected  <= stat_corrected;
    iterations <= stat_iterations;
  end

  // SNAPSHOT COPY
  // Every lane registers the snapshot request once, so the eight lanes and
  // the status bits in the register file copy on the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      copy <= 1'b0;
    end else begin
      copy <= snapshot;
    end
  end

  // COUNTERS
  assign good = valid & ~fail;
  assign bad  = valid & fail;

  assign corrected_increment  = good ? LOW'(corrected) : '0;
  assign failed_increment     = LOW'(bad);
  assign iterations_increment = valid ? LOW'(iterations) : '0;

  statistic_counter #(
    .WIDTH (WIDTH),
    .LOW   (LOW)
  ) u_corrected (
    .clk       (clk),
    .reset     (reset),
    .snapshot  (copy),
    .increment (corrected_increment),
    .held      (corrected_snapshot)
  );

  statistic_counter #(
    .WIDTH (WIDTH),
    .LOW   (LOW)
  ) u_failed (
    .clk       (clk),
    .reset     (reset),
    .snapshot  (copy),
    .increment (failed_increment),
    .held      (failed_snapshot)
  );

  statistic_counter #(
    .WIDTH (WIDTH),
    .LOW   (LOW)
  ) u_iterations (
    .clk       (clk),
    .reset     (reset),
    .snapshot  (copy),
    .increment (iterations_increment),
    .held      (iterations_snapshot)
  );

  // READ CHAIN
  // The address from the west band is registered beside the lane before it
  // is decoded, because the wire to the east columns takes most of a cycle.
  // The selected word is registered and ORed into the chain, which carries
  // one register stage per column to the register file.
  always_ff @(posedge clk) begin
    address_q <= address;
  end

  always_ff @(posedge clk) begin
    word <= '0;
    if (address_q[7:3] == ROW) begin
      case (address_q[2:0])
        3'd0:    word <= corrected_snapshot[31:0];
        3'd1:    word <= 32'(corrected_snapshot[WIDTH-1:32]);
        3'd2:    word <= failed_snapshot[31:0];
        3'd3:    word <= 32'(failed_snapshot[WIDTH-1:32]);
        3'd4:    word <= iterations_snapshot[31:0];
        3'd5:    word <= 32'(iterations_snapshot[WIDTH-1:32]);
        default: word <= '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    chain_out <= chain_in | word;
  end

endmodule
