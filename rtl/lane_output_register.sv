// Lane output register at the north edge, zero whenever its valid is 0.
module lane_output_register #(
  parameter int WIDTH = 120
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             valid,
  input  logic             sof,
  input  logic             fail,
  input  logic [WIDTH-1:0] data,
  output logic             out_valid,
  output logic             out_sof,
  output logic             out_fail,
  output logic [WIDTH-1:0] out_data
);

  logic load;

  assign load = valid & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid;
    end
  end

  // The tile may still drive words in the cycles between this reset and its
  // own, so the payload is cleared by the reset as well as by the valid.
  always_ff @(posedge clk) begin
    out_sof  <= load & sof;
    out_fail <= load & fail;
    out_data <= {WIDTH{load}} & data;
  end

endmodule
