// One lane of the decoder: input framing, the iteration engines and the output buffer.
module riesa_tile
  import riesa_code_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [143:0] in_data,
  output logic         out_valid,
  output logic         out_sof,
  output logic         out_fail,
  output logic [119:0] out_data,
  output logic         stat_valid,
  output logic         stat_fail,
  output logic [9:0]   stat_corrected,
  output logic [3:0]   stat_iterations,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,  // chains are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out
);

  localparam int ITERATION_LIMIT = (ENGINES == 3) ? 10 : 6;

  logic                         rst_q;
  logic                         valid_q;
  logic                         sof_q;
  logic [143:0]                 data_q;
  logic [431:0]                 assembled;
  logic [N-1:0]                 frame;
  logic [2:0]                   capture;
  logic [ENGINES-1:0]           load;
  logic [ENGINES-1:0]           slot;
  logic [3:0]                   word;
  logic [ENGINES-1:0]           stat_select;
  logic [ENGINES*INFO_BITS-1:0] information;
  logic [ENGINES-1:0]           fail;
  logic [ENGINES*4-1:0]         iterations;
  logic [ENGINES*10-1:0]        corrected;

  assign scan_out = '0;

  // INPUT
  tile_input_register u_input_register (
    .clk      (clk),
    .rst      (rst),
    .in_valid (in_valid),
    .in_sof   (in_sof),
    .in_data  (in_data),
    .rst_q    (rst_q),
    .valid_q  (valid_q),
    .sof_q    (sof_q),
    .data_q   (data_q)
  );

  input_assembly u_input_assembly (
    .clk     (clk),
    .scan_en (scan_en),
    .capture (capture),
    .data    (data_q),
    .words   (assembled)
  );

  assign frame = {data_q, assembled};

  tile_control #(
    .ENGINES         (ENGINES),
    .ITERATION_LIMIT (ITERATION_LIMIT)
  ) u_control (
    .clk         (clk),
    .rst         (rst_q),
    .valid       (valid_q),
    .sof         (sof_q),
    .capture     (capture),
    .load        (load),
    .slot        (slot),
    .word        (word),
    .stat_select (stat_select)
  );

  // ENGINES
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [N-1:0]              channel;
    logic [N-1:0]              decision_next;
    logic [COLUMNS-1:0]        message_enable;
    logic [N-1:0]              decision;

    iteration_engine u_engine (
      .clk            (clk),
      .scan_en        (scan_en),
      .load           (load[e]),
      .message_enable (message_enable),
      .frame          (frame),
      .channel        (channel),
      .decision_next  (decision_next)
    );

    syndrome_unit #(
      .ITERATION_LIMIT (ITERATION_LIMIT)
    ) u_syndrome (
      .clk            (clk),
      .rst            (rst_q),
      .scan_en        (scan_en),
      .load           (load[e]),
      .decision_next  (decision_next),
      .message_enable (message_enable),
      .decision       (decision),
      .fail           (fail[e]),
      .iterations     (iterations[4*e +: 4])
    );

    correction_counter u_correction (
      .clk      (clk),
      .rst      (rst_q),
      .scan_en  (scan_en),
      .take     (slot[e]),
      .decision (decision),
      .channel  (channel),
      .total    (corrected[10*e +: 10])
    );

    assign information[INFO_BITS*e +: INFO_BITS] = decision[INFO_BITS-1:0];
  end

  // OUTPUT
  output_buffer #(
    .ENGINES (ENGINES)
  ) u_output_buffer (
    .clk             (clk),
    .rst             (rst_q),
    .scan_en         (scan_en),
    .slot            (slot),
    .word            (word),
    .stat_select     (stat_select),
    .information     (information),
    .fail            (fail),
    .iterations      (iterations),
    .corrected       (corrected),
    .out_valid       (out_valid),
    .out_sof         (out_sof),
    .out_fail        (out_fail),
    .out_data        (out_data),
    .stat_valid      (stat_valid),
    .stat_fail       (stat_fail),
    .stat_corrected  (stat_corrected),
    .stat_iterations (stat_iterations)
  );

endmodule
