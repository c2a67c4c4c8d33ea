// Decision and syndrome registers and the run control of one engine.
module syndrome_unit
  import riesa_code_pkg::*;
#(
  parameter int ITERATION_LIMIT = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [N-1:0]         decision_next,
  output logic [COLUMNS-1:0]   message_enable,
  output logic [N-1:0]         decision,
  output logic                 fail,
  output logic [3:0]           iterations
);

  logic [CHECKS-1:0] syndrome_next;
  logic [CHECKS-1:0] syndrome;
  logic              run;
  logic              syndrome_valid;
  logic [3:0]        count;       // index of the decisions now held
  logic              stop_now;
  logic              decision_enable;

  // The shift table is read through functions, because Verilator takes no element of an
  // unpacked parameter array as a constant.
  function automatic int shift_of(int block);
    return SHIFTS[block / COLUMNS][block % COLUMNS];
  endfunction

  function automatic int variable_of(int row, int column, int position);
    return Z * column + (position + shift_of(COLUMNS * row + column)) % Z;
  endfunction

  // SYNDROME
  for (genvar r = 0; r < ROWS; r++) begin : g_check_row
    for (genvar i = 0; i < Z; i++) begin : g_check_bit
      logic [COLUMNS-1:0] terms;

      for (genvar c = 0; c < COLUMNS; c++) begin : g_term
        assign terms[c] = decision_next[variable_of(r, c, i)];
      end

      assign syndrome_next[Z * r + i] = ^terms;
    end
  end

  // STOP
  assign fail = |syndrome;
  assign stop_now = run & syndrome_valid & (~fail | (count == 4'(ITERATION_LIMIT)));
  assign decision_enable = load | (run & ~stop_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      run            <= 1'b0;
      syndrome_valid <= 1'b0;
      count          <= '0;
    end else begin
      run            <= load | (run & ~stop_now);
      syndrome_valid <= run & ~load;
      if (load) begin
        count <= '0;
      end else if (run & syndrome_valid & ~stop_now) begin
        count <= count + 4'd1;
      end
    end
  end

  assign iterations = count;

  // MESSAGE GATE ENABLES
  // The message registers follow the run flag one cycle late, so the stop path sees only the
  // decision and syndrome gates. Each gate has its own copy of the flag, kept apart in synthesis.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_run_message
    logic run_message;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        run_message <= 1'b0;
      end else begin
        run_message <= load | run;
      end
    end

    assign message_enable[c] = load | run_message;
  end

  // DECISION REGISTERS BY BLOCK COLUMN
  for (genvar c = 0; c < COLUMNS; c++) begin : g_decision_register
    logic         decision_clk;
    logic [Z-1:0] decision_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (decision_enable),
      .scan_en   (scan_en),
      .gated_clk (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
      decision_q <= decision_next[Z * c +: Z];
    end

    assign decision[Z * c +: Z] = decision_q;
  end

  // SYNDROME REGISTERS BY BLOCK ROW
  for (genvar r = 0; r < ROWS; r++) begin : g_syndrome_register
    logic         syndrome_clk;
    logic [Z-1:0] syndrome_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (decision_enable),
      .scan_en   (scan_en),
      .gated_clk (syndrome_clk)
    );

    always_ff @(posedge syndrome_clk) begin
      syndrome_q <= syndrome_next[Z * r +: Z];
    end

    assign syndrome[Z * r +: Z] = syndrome_q;
  end

endmodule
