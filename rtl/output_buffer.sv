// Decoded information bits and frame statistics, released one word per cycle.
module output_buffer
  import riesa_code_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic [ENGINES-1:0]           slot,
  input  logic [3:0]                   word,
  input  logic [ENGINES-1:0]           stat_select,
  input  logic [ENGINES*INFO_BITS-1:0] information,
  input  logic [ENGINES-1:0]           fail,
  input  logic [ENGINES*4-1:0]         iterations,
  input  logic [ENGINES*10-1:0]        corrected,
  output logic                         out_valid,
  output logic                         out_sof,
  output logic                         out_fail,
  output logic [119:0]                 out_data,
  output logic                         stat_valid,
  output logic                         stat_fail,
  output logic [9:0]                   stat_corrected,
  output logic [3:0]                   stat_iterations
);

  localparam int WORD_BITS = INFO_BITS / 4;

  logic [INFO_BITS-1:0]      selected;
  logic                      selected_fail;
  logic [3:0]                selected_iterations;
  logic [9:0]                selected_corrected;
  logic                      hold_clk;
  logic [3:1][WORD_BITS-1:0] hold;
  logic                      fail_q;
  logic [3:0]                iterations_q;
  logic                      out_next;
  logic                      stat_next;

  // ENGINE SELECT
  always_comb begin
    selected            = '0;
    selected_fail       = 1'b0;
    selected_iterations = '0;
    selected_corrected  = '0;
    for (int e = 0; e < ENGINES; e++) begin
      selected            = selected | ({INFO_BITS{slot[e]}} & information[INFO_BITS*e +: INFO_BITS]);
      selected_fail       = selected_fail | (slot[e] & fail[e]);
      selected_iterations = selected_iterations | ({4{slot[e]}} & iterations[4*e +: 4]);
      selected_corrected  = selected_corrected | ({10{stat_select[e]}} & corrected[10*e +: 10]);
    end
  end

  // HOLD FOR WORDS 1 TO 3
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (word[0]),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int k = 1; k < 4; k++) begin
      hold[k] <= selected[WORD_BITS*k +: WORD_BITS];
    end
    fail_q       <= selected_fail;
    iterations_q <= selected_iterations;
  end

  // LANE OUTPUT
  assign out_next = ~rst & (|word);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |word;
    end
    out_sof  <= out_next & word[0];
    out_fail <= out_next & ((word[0] & selected_fail) | ((|word[3:1]) & fail_q));
    out_data <= {WORD_BITS{out_next}} & (({WORD_BITS{word[0]}} & selected[WORD_BITS-1:0])
                                       | ({WORD_BITS{word[1]}} & hold[1])
                                       | ({WORD_BITS{word[2]}} & hold[2])
                                       | ({WORD_BITS{word[3]}} & hold[3]));
  end

  // STATISTICS
  assign stat_next = ~rst & word[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_valid <= 1'b0;
    end else begin
      stat_valid <= word[3];
    end
    stat_fail       <= stat_next & fail_q;
    stat_iterations <= {4{stat_next}} & iterations_q;
    stat_corrected  <= {10{stat_next}} & selected_corrected;
  end

endmodule
