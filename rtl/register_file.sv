// Register map of the port on the clk side: identity, control, status, scratch and counter snapshots.
module register_file #(
  parameter int LANES = 8,
  parameter int WIDTH = 48
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        access,
  input  logic                        write,
  input  logic [7:0]                  address,
  input  logic [31:0]                 write_data,
  output logic [31:0]                 read_data,
  output logic                        snapshot,
  input  logic [LANES-1:0][WIDTH-1:0] corrected_snapshot,
  input  logic [LANES-1:0][WIDTH-1:0] failed_snapshot,
  input  logic [LANES-1:0][WIDTH-1:0] iterations_snapshot
);

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_CONFIG  = 8'h01;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h03;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h04;
  localparam logic [4:0]  FIRST_LANE_ROW  = 5'h02;   // snapshots at 0x10 + 8 * lane

  localparam logic [31:0] ID_VALUE     = 32'h5249_4553;
  localparam logic [3:0]  ENGINES      = 4'd2;
  localparam logic [3:0]  ITERATIONS   = 4'd6;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(LANES), ITERATIONS, ENGINES};

  logic        write_access;
  logic        reset_seen;
  logic        snap_reset_seen;
  logic [31:0] scratch;

  assign write_access = access & write;

  // SNAPSHOT AND STATUS
  always_ff @(posedge clk) begin
    if (reset) begin
      snapshot <= 1'b0;
    end else begin
      snapshot <= write_access & (address == ADDRESS_CONTROL) & write_data[0];
    end
  end

  // status moves in the cycle that the counters copy
  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen      <= 1'b1;
      snap_reset_seen <= 1'b1;
    end else if (snapshot) begin
      reset_seen      <= 1'b0;
      snap_reset_seen <= reset_seen;
    end
  end

  // SCRATCH
  always_ff @(posedge clk) begin
    if (write_access && address == ADDRESS_SCRATCH) begin
      scratch <= write_data;
    end
  end

  // READ
  always_comb begin
    read_data = '0;
    case (address)
      ADDRESS_ID:      read_data = ID_VALUE;
      ADDRESS_CONFIG:  read_data = CONFIG_VALUE;
      ADDRESS_STATUS:  read_data = {30'd0, reset_seen, snap_reset_seen};
      ADDRESS_SCRATCH: read_data = scratch;
      default:         read_data = '0;
    endcase
    for (int l = 0; l < LANES; l++) begin
      if (address[7:3] == FIRST_LANE_ROW + 5'(l)) begin
        case (address[2:0])
          3'd0:    read_data = corrected_snapshot[l][31:0];
          3'd1:    read_data = 32'(corrected_snapshot[l][WIDTH-1:32]);
          3'd2:    read_data = failed_snapshot[l][31:0];
          3'd3:    read_data = 32'(failed_snapshot[l][WIDTH-1:32]);
          3'd4:    read_data = iterations_snapshot[l][31:0];
          3'd5:    read_data = 32'(iterations_snapshot[l][WIDTH-1:32]);
          default: read_data = '0;
        endcase
      end
    end
  end

endmodule
