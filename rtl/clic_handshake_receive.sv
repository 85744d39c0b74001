// Receiving half of a four-phase transfer between the clocks
module clic_handshake_receive #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             req,
  input  logic [WIDTH-1:0] data_in,
  output logic             ack,
  output logic [WIDTH-1:0] data_out,
  output logic             received
);

  logic             req_synced;
  logic             capture;
  logic             ack_q;
  logic             received_q;
  logic [WIDTH-1:0] data_q;

  clic_sync u_req_sync (
    .clk(clk),
    .data_in(req),
    .data_out(req_synced)
  );

  // Acknowledge
  // A reset raises the acknowledge and it falls only once the request is low,
  // so a request that is high during a reset, captured or not, ends without a
  // capture: each word is taken at most once, and never after a reset that
  // came while it was on its way. A sender starts no request while it sees
  // the acknowledge high.
  assign capture = req_synced && !ack_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q <= 1'b1;
      received_q <= 1'b0;
    end else begin
      received_q <= capture;
      if (capture)
        ack_q <= 1'b1;
      else if (!req_synced)
        ack_q <= 1'b0;
    end
  end

  // Captured data
  always_ff @(posedge clk) begin
    if (capture)
      data_q <= data_in;
  end

  assign ack = ack_q;
  assign data_out = data_q;
  assign received = received_q;

endmodule
