// Lane input register at the south edge, one stage ahead of the tile.
module lane_input_register #(
  parameter int WIDTH = 144
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             valid,
  input  logic             sof,
  input  logic [WIDTH-1:0] data,
  output logic             out_valid,
  output logic             out_sof,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid;
    end
  end

  always_ff @(posedge clk) begin
    out_sof <= sof & valid;
  end

  // data loads only with a valid word
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= data;
  end

endmodule
