// Input framing, engine rotation and the fixed-length frame pipeline.
module tile_control #(
  parameter int ENGINES = 2,
  parameter int ITERATION_LIMIT = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               valid,
  input  logic               sof,
  output logic [2:0]         capture,      // words 0 to 2 into the assembly
  output logic [ENGINES-1:0] load,
  output logic [ENGINES-1:0] slot,         // output slot of each engine
  output logic [3:0]         word,         // output word k is registered at the next edge
  output logic [ENGINES-1:0] stat_select
);

  localparam int SLOT = ITERATION_LIMIT + 1;
  localparam int DEPTH = SLOT + 4;

  logic                          expect_1;
  logic                          expect_2;
  logic [ENGINES-1:0]            armed;     // word 3 is due, for this engine
  logic [ENGINES-1:0]            rotation;  // one-hot, the engine of the next frame
  logic                          word_1;
  logic                          word_2;
  logic                          accept;
  logic [DEPTH-1:0][ENGINES-1:0] frame;     // one-hot engine of each frame in flight

  // FRAMING
  assign word_1 = valid & ~sof & expect_1;
  assign word_2 = valid & ~sof & expect_2;
  assign accept = valid & ~sof & (|armed);

  assign capture = {word_2, word_1, valid & sof};
  assign load = {ENGINES{valid & ~sof}} & armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      armed    <= '0;
    end else begin
      expect_1 <= valid & sof;
      expect_2 <= word_1;
      armed    <= {ENGINES{word_2}} & rotation;
    end
  end

  // ROTATION
  always_ff @(posedge clk) begin
    if (rst) begin
      rotation <= ENGINES'(1);
    end else if (accept) begin
      rotation <= {rotation[ENGINES-2:0], rotation[ENGINES-1]};
    end
  end

  // FRAME PIPELINE
  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
    end else begin
      frame <= {frame[DEPTH-2:0], load};
    end
  end

  assign slot = frame[SLOT];
  assign stat_select = frame[SLOT+3];

  for (genvar k = 0; k < 4; k++) begin : g_word
    assign word[k] = |frame[SLOT+k];
  end

endmodule
