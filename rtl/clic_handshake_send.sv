// Sending half of a four-phase transfer between the clocks
module clic_handshake_send #(
  parameter int WIDTH = 16,
  parameter int RESTART_CYCLES = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             send,
  input  logic [WIDTH-1:0] data_in,
  output logic             accepted,
  output logic             busy,
  output logic             req,
  output logic [WIDTH-1:0] hold,
  input  logic             ack
);

  localparam int RESTART_BITS = RESTART_CYCLES > 1 ? $clog2(RESTART_CYCLES + 1) : 1;
  localparam logic [RESTART_BITS-1:0] RESTART_START = RESTART_BITS'(RESTART_CYCLES);

  logic                    ack_synced;
  logic                    req_q;
  logic [WIDTH-1:0]        hold_q;
  logic [RESTART_BITS-1:0] restart_q;

  clic_sync u_ack_sync (
    .clk(clk),
    .data_in(ack),
    .data_out(ack_synced)
  );

  // Request
  // After a reset we wait before the next request, because the other side may
  // still be capturing the held data from a request that the reset cut short.
  assign busy = req_q || ack_synced || restart_q != '0;
  assign accepted = send && !busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      req_q <= 1'b0;
      restart_q <= RESTART_START;
    end else begin
      if (restart_q != '0)
        restart_q <= restart_q - 1'b1;
      if (accepted)
        req_q <= 1'b1;
      else if (ack_synced)
        req_q <= 1'b0;
    end
  end

  // Held data
  always_ff @(posedge clk) begin
    if (accepted)
      hold_q <= data_in;
  end

  assign req = req_q;
  assign hold = hold_q;

endmodule
