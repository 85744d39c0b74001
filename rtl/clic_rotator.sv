// The rotator turns a phase into the weight 16384 * exp(j * 2 * pi * phase / 65536)
// in three register stages. A 65-entry cosine table gives the coarse point
// (the sine of step i is the cosine of step 64 - i), a first-order step turns
// it by the fine angle, and the quadrant swaps and negates the result. The
// fine products stay in carry-save form until the last stage adds them.
module clic_rotator (
  input  logic               clk,
  input  logic [15:0]        phase,
  output logic signed [15:0] rot_cos,
  output logic signed [15:0] rot_sin
);

  localparam int PRODUCT_WIDTH = 34;

  localparam logic [14:0] COSINE [65] = '{
    15'd16384, 15'd16379, 15'd16364, 15'd16340, 15'd16305, 15'd16261, 15'd16207, 15'd16143,
    15'd16069, 15'd15986, 15'd15893, 15'd15791, 15'd15679, 15'd15557, 15'd15426, 15'd15286,
    15'd15137, 15'd14978, 15'd14811, 15'd14635, 15'd14449, 15'd14256, 15'd14053, 15'd13842,
    15'd13623, 15'd13395, 15'd13160, 15'd12916, 15'd12665, 15'd12406, 15'd12140, 15'd11866,
    15'd11585, 15'd11297, 15'd11003, 15'd10702, 15'd10394, 15'd10080, 15'd9760, 15'd9434,
    15'd9102, 15'd8765, 15'd8423, 15'd8076, 15'd7723, 15'd7366, 15'd7005, 15'd6639,
    15'd6270, 15'd5897, 15'd5520, 15'd5139, 15'd4756, 15'd4370, 15'd3981, 15'd3590,
    15'd3196, 15'd2801, 15'd2404, 15'd2006, 15'd1606, 15'd1205, 15'd804, 15'd402,
    15'd0
  };

  // Stage 1: coarse point and fine angle
  logic [5:0] step;
  logic [22:0] fine_product;

  logic [1:0] quadrant_q;
  logic [14:0] cosine_q;
  logic [14:0] sine_q;
  logic [10:0] fine_q;

  assign step = phase[13:8];
  assign fine_product = phase[7:0] * 15'd25736;

  always_ff @(posedge clk) begin
    quadrant_q <= phase[15:14];
    cosine_q <= COSINE[7'(step)];
    sine_q <= COSINE[7'd64 - 7'(step)];
    fine_q <= fine_product[22:12];
  end

  // Stage 2: sine and cosine times the fine angle
  logic [8*PRODUCT_WIDTH-1:0] sine_rows;
  logic [8*PRODUCT_WIDTH-1:0] cosine_rows;
  logic [2*PRODUCT_WIDTH-1:0] sine_pair;
  logic [2*PRODUCT_WIDTH-1:0] cosine_pair;

  clic_estimator_booth #(
    .MULTIPLIER_WIDTH(12),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(PRODUCT_WIDTH)
  ) u_sine_booth (
    .multiplier({1'b0, fine_q}),
    .multiplicand({1'b0, sine_q}),
    .negate(1'b0),
    .rows(sine_rows[0 +: 7*PRODUCT_WIDTH]),
    .offset(sine_rows[7*PRODUCT_WIDTH +: PRODUCT_WIDTH])
  );

  clic_estimator_csa #(
    .ROWS(8),
    .WIDTH(PRODUCT_WIDTH)
  ) u_sine_csa (
    .rows(sine_rows),
    .reduced(sine_pair)
  );

  clic_estimator_booth #(
    .MULTIPLIER_WIDTH(12),
    .MULTIPLICAND_WIDTH(16),
    .WIDTH(PRODUCT_WIDTH)
  ) u_cosine_booth (
    .multiplier({1'b0, fine_q}),
    .multiplicand({1'b0, cosine_q}),
    .negate(1'b0),
    .rows(cosine_rows[0 +: 7*PRODUCT_WIDTH]),
    .offset(cosine_rows[7*PRODUCT_WIDTH +: PRODUCT_WIDTH])
  );

  clic_estimator_csa #(
    .ROWS(8),
    .WIDTH(PRODUCT_WIDTH)
  ) u_cosine_csa (
    .rows(cosine_rows),
    .reduced(cosine_pair)
  );

  // Each output is base + (product >> 16) or base + (~product >> 16), since
  // -floor(x / 2^16) - 1 equals floor(~x / 2^16). The product stays in
  // carry-save form, so ~x is the complement of both rows plus one.
  logic signed [16:0] cosine_plus_one;
  logic signed [16:0] one_minus_sine;
  logic signed [16:0] minus_cosine;
  logic signed [16:0] sine_base;

  assign cosine_plus_one = 17'(cosine_q) + 17'sd1;
  assign one_minus_sine = 17'sd1 - 17'(sine_q);
  assign minus_cosine = -17'(cosine_q);
  assign sine_base = 17'(sine_q);

  logic signed [16:0] cos_base;
  logic signed [16:0] sin_base;
  logic cos_uses_sine;
  logic sin_uses_sine;
  logic cos_invert;
  logic sin_invert;

  always_comb begin
    case (quadrant_q)
      2'd0: begin
        cos_base = cosine_plus_one;
        cos_uses_sine = 1'b1;
        cos_invert = 1'b1;
        sin_base = sine_base;
        sin_uses_sine = 1'b0;
        sin_invert = 1'b0;
      end
      2'd1: begin
        cos_base = one_minus_sine;
        cos_uses_sine = 1'b0;
        cos_invert = 1'b1;
        sin_base = cosine_plus_one;
        sin_uses_sine = 1'b1;
        sin_invert = 1'b1;
      end
      2'd2: begin
        cos_base = minus_cosine;
        cos_uses_sine = 1'b1;
        cos_invert = 1'b0;
        sin_base = one_minus_sine;
        sin_uses_sine = 1'b0;
        sin_invert = 1'b1;
      end
      default: begin
        cos_base = sine_base;
        cos_uses_sine = 1'b0;
        cos_invert = 1'b0;
        sin_base = minus_cosine;
        sin_uses_sine = 1'b1;
        sin_invert = 1'b0;
      end
    endcase
  end

  logic signed [16:0] cos_base_q;
  logic signed [16:0] sin_base_q;
  logic [2*PRODUCT_WIDTH-1:0] cos_pair_q;
  logic [2*PRODUCT_WIDTH-1:0] sin_pair_q;
  logic cos_invert_q;
  logic sin_invert_q;

  always_ff @(posedge clk) begin
    cos_base_q <= cos_base;
    sin_base_q <= sin_base;
    cos_pair_q <= (cos_uses_sine ? sine_pair : cosine_pair) ^ {(2 * PRODUCT_WIDTH){cos_invert}};
    sin_pair_q <= (sin_uses_sine ? sine_pair : cosine_pair) ^ {(2 * PRODUCT_WIDTH){sin_invert}};
    cos_invert_q <= cos_invert;
    sin_invert_q <= sin_invert;
  end

  // Stage 3: base * 2^16 + product rows, top bits
  logic [PRODUCT_WIDTH-1:0] cos_sum;
  logic [PRODUCT_WIDTH-1:0] sin_sum;

  assign cos_sum = PRODUCT_WIDTH'($signed({cos_base_q, 16'd0}))
                 + cos_pair_q[0 +: PRODUCT_WIDTH]
                 + cos_pair_q[PRODUCT_WIDTH +: PRODUCT_WIDTH]
                 + PRODUCT_WIDTH'(cos_invert_q);
  assign sin_sum = PRODUCT_WIDTH'($signed({sin_base_q, 16'd0}))
                 + sin_pair_q[0 +: PRODUCT_WIDTH]
                 + sin_pair_q[PRODUCT_WIDTH +: PRODUCT_WIDTH]
                 + PRODUCT_WIDTH'(sin_invert_q);

  always_ff @(posedge clk) begin
    rot_cos <= cos_sum[31:16];
    rot_sin <= sin_sum[31:16];
  end

endmodule
