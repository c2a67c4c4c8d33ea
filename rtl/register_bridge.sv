// Four-phase register port on reg_clk and its level handshake into clk.
module register_bridge #(
  parameter int SETTLE = 6               // clk cycles, at least 2, from taking the fields to performing the access
) (
  // reg_clk side
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk side
  input  logic        clk,
  input  logic        reset,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    DONE,
    RELEASE
  } state_t;

  state_t      state;
  logic        accept;
  logic        request;            // level into clk
  logic        request_sync;
  logic        held_write;
  logic [7:0]  held_address;
  logic [31:0] held_write_data;

  logic        acknowledge;        // level into reg_clk
  logic        acknowledge_sync;
  logic [SETTLE-1:0] pending;
  logic        capture;
  logic [31:0] read_hold;

  // REG_CLK SIDE
  // A request is taken only while the returned acknowledge is low, so an
  // acknowledge left over from before a reg_rst_n can never complete it.
  assign accept = (state == IDLE) & reg_req & ~acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      state     <= IDLE;
      request   <= 1'b0;
      reg_ack   <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            state     <= DONE;
            reg_ack   <= 1'b1;
            reg_rdata <= read_hold;
          end
        end
        DONE: begin
          if (!reg_req) begin
            state     <= RELEASE;
            request   <= 1'b0;
            reg_ack   <= 1'b0;
            reg_rdata <= '0;
          end
        end
        RELEASE: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, stable while the request is up
  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_write      <= reg_write;
      held_address    <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  sync_2ff u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // CLK SIDE
  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // The access is performed SETTLE cycles after the fields are taken, once
  // the read data pipelined from the lanes is that of the new address.
  assign capture = request_sync & ~(|pending) & ~acknowledge & ~reset;
  assign access  = pending[SETTLE-1] & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else begin
      pending <= {pending[SETTLE-2:0], capture};
    end
  end

  // held fields cross here, bounded by a maximum delay
  always_ff @(posedge clk) begin
    if (capture) begin
      access_write      <= held_write;
      access_address    <= held_address;
      access_write_data <= held_write_data;
    end
  end

  // Core reset leaves the acknowledge alone: it falls only with the request.
  // Were it cleared, the reg_clk side could see a short pulse and finish the
  // access while this side performs it again after the reset, and that late
  // acknowledge could then complete the next request.
  always_ff @(posedge clk) begin
    if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end
  end

  // writes return 0
  always_ff @(posedge clk) begin
    if (access) begin
      read_hold <= access_write ? '0 : read_data;
    end
  end

endmodule
