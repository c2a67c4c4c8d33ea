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
  logic [LANES-1:0]                  statistics_reset;
  logic                              register_reset;
  logic                              reg_reset;

  logic                              snapshot;
  logic [LANES+1:0][31:0]            read_chain;   // entry l is lane l's, the last two end the rows

  logic                              access;
  logic                              access_write;
  logic [7:0]                        access_address;
  logic [31:0]                       access_write_data;
  logic [31:0]                       read_data;

  // RESETS
  reset_control #(
    .LANES (LANES)
  ) u_reset_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .tile_reset       (tile_reset),
    .input_reset      (input_reset),
    .output_reset     (output_reset),
    .statistics_reset (statistics_reset),
    .register_reset   (register_reset),
    .reg_reset        (reg_reset)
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
    logic                    stat_valid;
    logic                    stat_fail;
    logic [9:0]              stat_corrected;
    logic [3:0]              stat_iterations;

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
      .stat_valid      (stat_valid),
      .stat_fail       (stat_fail),
      .stat_corrected  (stat_corrected),
      .stat_iterations (stat_iterations),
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

    // Lane l's read chain continues from lane l + 2, the tile east of it in the same row.
    lane_statistics #(
      .WIDTH (COUNT_WIDTH),
      .ROW   (5'(2 + l))
    ) u_statistics (
      .clk             (clk),
      .reset           (statistics_reset[l]),
      .snapshot        (snapshot),
      .stat_valid      (stat_valid),
      .stat_fail       (stat_fail),
      .stat_corrected  (stat_corrected),
      .stat_iterations (stat_iterations),
      .address         (access_address),
      .chain_in        (read_chain[l + 2]),
      .chain_out       (read_chain[l])
    );
  end

  assign read_chain[LANES]     = '0;
  assign read_chain[LANES + 1] = '0;

  // REGISTER PORT
  // The access waits until the read chain carries the new address's word:
  // one cycle for the lane's address, one for the lane word, one per column
  // and one for the sample.
  register_bridge #(
    .SETTLE (LANES / 2 + 3)
  ) u_register_bridge (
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
    .LANES (LANES)
  ) u_register_file (
    .clk        (clk),
    .reset      (register_reset),
    .access     (access),
    .write      (access_write),
    .address    (access_address),
    .write_data (access_write_data),
    .read_data  (read_data),
    .snapshot   (snapshot),
    .lane_read  (read_chain[1:0])
  );

  // SCAN
  // The top's own chains are stitched after synthesis.
  assign scan_out[71:64] = '0;

endmodule
