// Reset synchronizers for both clocks and the pipelined core reset tree.
module reset_control #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reg_clk,
  input  logic             reg_rst_n,
  output logic [LANES-1:0] tile_reset,
  output logic [LANES-1:0] input_reset,
  output logic [LANES-1:0] output_reset,
  output logic [LANES-1:0] statistics_reset,
  output logic             register_reset,
  output logic             reg_reset
);

  // CORE RESET
  // Every leaf is five clk edges behind rst_n (two synchronizer stages,
  // root, branch, leaf), six if the first stage resolves late. The lane
  // registers clear their valids at edge 6 or 7 after rst_n falls and take
  // words again from edge 6 or 7 after it rises, inside the eight cycles
  // allowed on both sides.
  logic core_run;
  logic root_reset;
  logic [LANES-1:0] lane_reset;
  logic west_reset;

  sync_2ff u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_run)
  );

  always_ff @(posedge clk) begin
    root_reset <= ~core_run;
  end

  // branches, one per lane and one for the west band
  always_ff @(posedge clk) begin
    lane_reset <= {LANES{root_reset}};
    west_reset <= root_reset;
  end

  // leaves
  always_ff @(posedge clk) begin
    tile_reset       <= lane_reset;
    input_reset      <= lane_reset;
    output_reset     <= lane_reset;
    statistics_reset <= lane_reset;
    register_reset   <= west_reset;
  end

  // REGISTER PORT RESET
  // The port takes its reset straight from the synchronizer, so reg_req is
  // taken from the third reg_clk edge after reg_rst_n rises, or the fourth
  // when the first stage resolves late.
  logic register_run;

  sync_2ff u_register_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (register_run)
  );

  assign reg_reset = ~register_run;

endmodule
