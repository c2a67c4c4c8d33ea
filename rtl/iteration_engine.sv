// Channel and check-to-variable message registers with one flooding iteration per cycle.
module iteration_engine
  import riesa_code_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic [COLUMNS-1:0]   message_enable,  // one per block column
  input  logic [N-1:0]         frame,
  output logic [N-1:0]         channel,
  output logic [N-1:0]         decision_next  // from the messages now held
);

  localparam int EDGES = ROWS * COLUMNS * Z;

  // Edge Z*(COLUMNS*r + c) + i joins check Z*r + i and variable Z*c + (i + SHIFTS[r][c]) % Z.
  // The shift table is read through functions, because Verilator takes no element of an
  // unpacked parameter array as a constant.
  function automatic int shift_of(int block);
    return SHIFTS[block / COLUMNS][block % COLUMNS];
  endfunction

  function automatic int variable_of(int row, int column, int position);
    return Z * column + (position + shift_of(COLUMNS * row + column)) % Z;
  endfunction

  function automatic int edge_of(int row, int column, int position);
    return Z * (COLUMNS * row + column) + (position - shift_of(COLUMNS * row + column) + Z) % Z;
  endfunction

  logic [EDGES-1:0]  message;
  logic [EDGES-1:0]  variable_message;
  logic [CHECKS-1:0] parity;
  logic [EDGES-1:0]  message_next;

  // VARIABLE TO CHECK
  for (genvar r = 0; r < ROWS; r++) begin : g_variable_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_variable_column
      for (genvar i = 0; i < Z; i++) begin : g_variable_bit
        localparam int VARIABLE = variable_of(r, c, i);
        localparam int EDGE_1 = edge_of((r + 1) % ROWS, c, VARIABLE - Z * c);
        localparam int EDGE_2 = edge_of((r + 2) % ROWS, c, VARIABLE - Z * c);

        assign variable_message[Z * (COLUMNS * r + c) + i] = (channel[VARIABLE] & message[EDGE_1])
                                                           | (channel[VARIABLE] & message[EDGE_2])
                                                           | (message[EDGE_1] & message[EDGE_2]);
      end
    end
  end

  // CHECK PARITY
  for (genvar r = 0; r < ROWS; r++) begin : g_check_row
    for (genvar i = 0; i < Z; i++) begin : g_check_bit
      logic [COLUMNS-1:0] terms;

      for (genvar c = 0; c < COLUMNS; c++) begin : g_term
        assign terms[c] = variable_message[Z * (COLUMNS * r + c) + i];
      end

      assign parity[Z * r + i] = ^terms;
    end
  end

  // CHECK TO VARIABLE
  for (genvar r = 0; r < ROWS; r++) begin : g_message_row
    for (genvar c = 0; c < COLUMNS; c++) begin : g_message_column
      for (genvar i = 0; i < Z; i++) begin : g_message_bit
        localparam int EDGE = Z * (COLUMNS * r + c) + i;
        localparam int VARIABLE = variable_of(r, c, i);

        assign message_next[EDGE] = load ? frame[VARIABLE] : parity[Z * r + i] ^ variable_message[EDGE];
      end
    end
  end

  // DECISIONS
  // The majority of the channel bit and the three messages, a tie going to the channel bit, equals
  // the majority of the channel bit, the row 0 message and the row 0 variable-to-check message.
  for (genvar c = 0; c < COLUMNS; c++) begin : g_decision_column
    for (genvar j = 0; j < Z; j++) begin : g_decision_bit
      localparam int VARIABLE = Z * c + j;
      localparam int EDGE = edge_of(0, c, j);

      assign decision_next[VARIABLE] = (channel[VARIABLE] & message[EDGE])
                                     | (channel[VARIABLE] & variable_message[EDGE])
                                     | (message[EDGE] & variable_message[EDGE]);
    end
  end

  // REGISTERS BY BLOCK COLUMN
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic channel_clk;
    logic message_clk;
    logic [Z-1:0] channel_q;

    clock_gate u_channel_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (channel_clk)
    );

    clock_gate u_message_gate (
      .clk       (clk),
      .enable    (message_enable[c]),
      .scan_en   (scan_en),
      .gated_clk (message_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_q <= frame[Z * c +: Z];
    end

    assign channel[Z * c +: Z] = channel_q;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic [Z-1:0] message_q;

      always_ff @(posedge message_clk) begin
        message_q <= message_next[Z * (COLUMNS * r + c) +: Z];
      end

      assign message[Z * (COLUMNS * r + c) +: Z] = message_q;
    end
  end

endmodule
