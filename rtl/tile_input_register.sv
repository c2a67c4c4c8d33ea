// Tile edge registers for the lane input and the reset.
module tile_input_register (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic         in_sof,
  input  logic [143:0] in_data,
  output logic         rst_q,
  output logic         valid_q,
  output logic         sof_q,
  output logic [143:0] data_q
);

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    sof_q  <= in_sof;
    data_q <= in_data;
  end

endmodule
