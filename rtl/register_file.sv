// Register map of the port on the clk side: identity, control, status, scratch and counter snapshots.
module register_file #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             access,
  input  logic             write,
  input  logic [7:0]       address,
  input  logic [31:0]      write_data,
  output logic [31:0]      read_data,
  output logic             snapshot,
  input  logic [1:0][31:0] lane_read    // heads of the south and north row chains
);

  localparam logic [7:0]  ADDRESS_ID      = 8'h00;
  localparam logic [7:0]  ADDRESS_CONFIG  = 8'h01;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h02;
  localparam logic [7:0]  ADDRESS_STATUS  = 8'h03;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h04;

  localparam logic [31:0] ID_VALUE     = 32'h5249_4553;
  localparam logic [3:0]  ENGINES      = 4'd2;
  localparam logic [3:0]  ITERATIONS   = 4'd6;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(LANES), ITERATIONS, ENGINES};

  logic        write_access;
  logic        copy;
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

  // status moves on the edge on which the lanes' counters copy
  always_ff @(posedge clk) begin
    if (reset) begin
      copy <= 1'b0;
    end else begin
      copy <= snapshot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_seen      <= 1'b1;
      snap_reset_seen <= 1'b1;
    end else if (copy) begin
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
  // Lane snapshots arrive through the row chains, which hold 0 for any
  // other address.
  always_comb begin
    case (address)
      ADDRESS_ID:      read_data = ID_VALUE;
      ADDRESS_CONFIG:  read_data = CONFIG_VALUE;
      ADDRESS_STATUS:  read_data = {30'd0, reset_seen, snap_reset_seen};
      ADDRESS_SCRATCH: read_data = scratch;
      default:         read_data = lane_read[0] | lane_read[1];
    endcase
  end

endmodule
