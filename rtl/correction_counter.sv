// Counts the decisions that differ from the channel bits, over three cycles.
module correction_counter
  import riesa_code_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         take,
  input  logic [N-1:0] decision,
  input  logic [N-1:0] channel,
  output logic [9:0]   total
);

  localparam int GROUPS = N / Z;
  localparam int SUMS = 3;
  localparam int GROUPS_PER_SUM = GROUPS / SUMS;

  function automatic logic [5:0] count_ones(input logic [Z-1:0] bits);
    logic [5:0] count;
    count = '0;
    for (int k = 0; k < Z; k++) begin
      count = count + 6'(bits[k]);
    end
    return count;
  endfunction

  logic                   partial_valid;
  logic                   sum_valid;
  logic                   partial_clk;
  logic                   sum_clk;
  logic                   total_clk;
  logic [GROUPS-1:0][5:0] partial;
  logic [SUMS-1:0][7:0]   sum_next;
  logic [SUMS-1:0][7:0]   sum;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      partial_valid <= take;
      sum_valid     <= partial_valid;
    end
  end

  // BLOCK COLUMN COUNTS
  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] <= count_ones(decision[Z * g +: Z] ^ channel[Z * g +: Z]);
    end
  end

  // SUMS OF SIX
  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_comb begin
    for (int s = 0; s < SUMS; s++) begin
      sum_next[s] = '0;
      for (int g = 0; g < GROUPS_PER_SUM; g++) begin
        sum_next[s] = sum_next[s] + 8'(partial[GROUPS_PER_SUM * s + g]);
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    sum <= sum_next;
  end

  // TOTAL
  clock_gate u_total_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total <= 10'(sum[0]) + 10'(sum[1]) + 10'(sum[2]);
  end

endmodule
