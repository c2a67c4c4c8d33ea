// Holds words 0 to 2 of the frame being received.
module input_assembly (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [2:0]   capture,  // one per word
  input  logic [143:0] data,
  output logic [431:0] words
);

  for (genvar w = 0; w < 3; w++) begin : g_word
    logic         word_clk;
    logic [143:0] word_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (capture[w]),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= data;
    end

    assign words[144*w +: 144] = word_q;
  end

endmodule
