// Rotation of both lanes, w and its two pre-added terms registered for C4
module clic_output_rotation (
  input  logic               clk,
  // C0
  input  logic [15:0]        phase,
  // C4
  output logic signed [15:0] rotation_cos,
  output logic signed [16:0] rotation_sum,
  output logic signed [16:0] rotation_difference
);

  logic signed [15:0] rot_cos;
  logic signed [15:0] rot_sin;

  clic_rotator u_rotator (
    .clk(clk),
    .phase(phase),
    .rot_cos(rot_cos),
    .rot_sin(rot_sin)
  );

  always_ff @(posedge clk) begin
    rotation_cos <= rot_cos;
    rotation_sum <= 17'(rot_cos) + 17'(rot_sin);
    rotation_difference <= 17'(rot_sin) - 17'(rot_cos);
  end

endmodule
