// Eight decoder tiles with their lane registers, statistics counters and register port.
module riesa_top (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [7:0]    lane_in_valid,
  input  logic [7:0]    lane_in_sof,
  input  logic [1151:0] lane_in_data,
  output logic [7:0]    lane_out_valid,
  output logic [7:0]    lane_out_sof,
  output logic [7:0]    lane_out_fail,
  output logic [959:0]  lane_out_data,

  input  logic          reg_clk,
  input  logic          reg_rst_n,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,

  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [71:0]   scan_in,  // chains 64 to 71 are stitched after synthesis
  // verilator lint_on UNUSEDSIGNAL
  output logic [71:0]   scan_out
);

  localparam int LANES        = 8;
  localparam int INPUT_WIDTH  = 144;
  localparam int OUTPUT_WIDTH = 120;
  localparam int COUNT_WIDTH  = 48;

  logic [LANES-1:0]                  tile_reset;
  logic [LANES-1:0]                  input_reset;
  logic [LANES-1:0]                  output_reset;
  logic [LANES-1:0]                  relay_reset;
  logic [LANES-1:0]                  counter_reset;
  logic                              register_reset;
  logic                              reg_reset;

  logic [LANES-1:0]                  stat_valid;
  logic [LANES-1:0]                  stat_fail;
  logic [LANES-1:0][9:0]             stat_corrected;
  logic [LANES-1:0][3:0]             stat_iterations;
  logic [LANES-1:0]                  count_valid;
  logic [LANES-1:0]                  count_fail;
  logic [LANES-1:0][9:0]             count_corrected;
  logic [LANES-1:0][3:0]             count_iterations;

  logic                              snapshot;
  logic [LANES-1:0][COUNT_WIDTH-1:0] corrected_snapshot;
  logic [LANES-1:0][COUNT_WIDTH-1:0] failed_snapshot;
  logic [LANES-1:0][COUNT_WIDTH-1:0] iterations_snapshot;

  logic                              access;
  logic                              access_write;
  logic [7:0]                        access_address;
  logic [31:0]                       access_write_data;
  logic [31:0]                       read_data;

  // RESETS
  reset_control #(
    .LANES (LANES)
  ) u_reset_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .tile_reset     (tile_reset),
    .input_reset    (input_reset),
    .output_reset   (output_reset),
    .relay_reset    (relay_reset),
    .counter_reset  (counter_reset),
    .register_reset (register_reset),
    .reg_reset      (reg_reset)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic                    in_valid;
    logic                    in_sof;
    logic [INPUT_WIDTH-1:0]  in_data;
    logic                    out_valid;
    logic                    out_sof;
    logic                    out_fail;
    logic [OUTPUT_WIDTH-1:0] out_data;

    lane_input_register #(
      .WIDTH (INPUT_WIDTH)
    ) u_lane_input (
      .clk       (clk),
      .reset     (input_reset[l]),
      .scan_en   (scan_en),
      .valid     (lane_in_valid[l]),
      .sof       (lane_in_sof[l]),
      .data      (lane_in_data[INPUT_WIDTH*l +: INPUT_WIDTH]),
      .out_valid (in_valid),
      .out_sof   (in_sof),
      .out_data  (in_data)
    );

    riesa_tile u_tile (
      .clk             (clk),
      .rst             (tile_reset[l]),
      .in_valid        (in_valid),
      .in_sof          (in_sof),
      .in_data         (in_data),
      .out_valid       (out_valid),
      .out_sof         (out_sof),
      .out_fail        (out_fail),
      .out_data        (out_data),
      .stat_valid      (stat_valid[l]),
      .stat_fail       (stat_fail[l]),
      .stat_corrected  (stat_corrected[l]),
      .stat_iterations (stat_iterations[l]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[8*l +: 8]),
      .scan_out        (scan_out[8*l +: 8])
    );

    lane_output_register #(
      .WIDTH (OUTPUT_WIDTH)
    ) u_lane_output (
      .clk       (clk),
      .reset     (output_reset[l]),
      .valid     (out_valid),
      .sof       (out_sof),
      .fail      (out_fail),
      .data      (out_data),
      .out_valid (lane_out_valid[l]),
      .out_sof   (lane_out_sof[l]),
      .out_fail  (lane_out_fail[l]),
      .out_data  (lane_out_data[OUTPUT_WIDTH*l +: OUTPUT_WIDTH])
    );
  end

  // STATISTICS
  stat_relay #(
    .LANES  (LANES),
    .STAGES (3)
  ) u_stat_relay (
    .clk            (clk),
    .reset          (relay_reset),
    .in_valid       (stat_valid),
    .in_fail        (stat_fail),
    .in_corrected   (stat_corrected),
    .in_iterations  (stat_iterations),
    .out_valid      (count_valid),
    .out_fail       (count_fail),
    .out_corrected  (count_corrected),
    .out_iterations (count_iterations)
  );

  lane_counters #(
    .LANES (LANES),
    .WIDTH (COUNT_WIDTH)
  ) u_lane_counters (
    .clk                 (clk),
    .reset               (counter_reset),
    .snapshot            (snapshot),
    .stat_valid          (count_valid),
    .stat_fail           (count_fail),
    .stat_corrected      (count_corrected),
    .stat_iterations     (count_iterations),
    .corrected_snapshot  (corrected_snapshot),
    .failed_snapshot     (failed_snapshot),
    .iterations_snapshot (iterations_snapshot)
  );

  // REGISTER PORT
  register_bridge u_register_bridge (
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .reset             (register_reset),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .read_data         (read_data)
  );

  register_file #(
    .LANES (LANES),
    .WIDTH (COUNT_WIDTH)
  ) u_register_file (
    .clk                 (clk),
    .reset               (register_reset),
    .access              (access),
    .write               (access_write),
    .address             (access_address),
    .write_data          (access_write_data),
    .read_data           (read_data),
    .snapshot            (snapshot),
    .corrected_snapshot  (corrected_snapshot),
    .failed_snapshot     (failed_snapshot),
    .iterations_snapshot (iterations_snapshot)
  );

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[71:64] = '0;

endmodule
