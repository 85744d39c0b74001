// Channel interpolator of one lane and layer. The two anchors of a bundle are
// loaded at the end of cycle A(48b) + 61, and in the cycles after the load we
// form the ramp step and the accumulator start serially, one addition per cycle.
// Each beat in cycle A + 62 picks the hold value or the ramp by its position and
// by which anchors its run makes usable, and registers H for C0.
module clic_interpolator (
  input  logic        clk,
  input  logic        core_reset,
  // anchor load, end of A + 61
  input  logic        load,
  input  logic [38:0] word_first,
  input  logic [38:0] word_second,
  // beat, A + 62
  input  logic        hold_first,
  input  logic        hold_last,
  input  logic        advance,
  input  logic        cover_first,
  input  logic        cover_second,
  input  logic        active,
  // C0
  output logic [17:0] h_i,
  output logic [17:0] h_q,
  output logic [18:0] h_sum,
  output logic        missing
);

  // Anchors of the bundle
  logic signed [17:0] first_i;
  logic signed [17:0] first_q;
  logic signed [17:0] second_i;
  logic signed [17:0] second_q;
  logic               first_present;
  logic               first_gate;
  logic               second_present;
  logic               second_gate;

  always_ff @(posedge clk) begin
    if (load) begin
      first_i <= word_first[17:0];
      first_q <= word_first[35:18];
      first_gate <= word_first[36];
      first_present <= word_first[37];
      second_i <= word_second[17:0];
      second_q <= word_second[35:18];
      second_gate <= word_second[36];
      second_present <= word_second[37];
    end
  end

  // Step sequence after a load
  localparam logic [3:0] STEP_DIFFERENCE = 4'd0;
  localparam logic [3:0] STEP_PRODUCT_FIRST = 4'd1;
  localparam logic [3:0] STEP_PRODUCT_LAST = 4'd7;
  localparam logic [3:0] STEP_START = 4'd8;
  localparam logic [3:0] STEP_IDLE = 4'd9;

  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      step <= STEP_IDLE;
    end else if (load) begin
      step <= STEP_DIFFERENCE;
    end else if (step != STEP_IDLE) begin
      step <= step + 4'd1;
    end
  end

  // Ramp step, delta = ((H1 - H0) * 2731) >> 10
  // We multiply by 2731 = 2 * 1365 + 1 with 1365 = 0x555, which is five steps of
  // 4p + d after p = d and a last step of 2p + d, one adder per axis.
  logic signed [18:0] difference_i;
  logic signed [18:0] difference_q;
  logic signed [30:0] product_i;
  logic signed [30:0] product_q;
  logic signed [30:0] product_base_i;
  logic signed [30:0] product_base_q;

  always_comb begin
    if (step == STEP_PRODUCT_FIRST) begin
      product_base_i = '0;
      product_base_q = '0;
    end else if (step == STEP_PRODUCT_LAST) begin
      product_base_i = product_i <<< 1;
      product_base_q = product_q <<< 1;
    end else begin
      product_base_i = product_i <<< 2;
      product_base_q = product_q <<< 2;
    end
  end

  always_ff @(posedge clk) begin
    if (step == STEP_DIFFERENCE) begin
      difference_i <= 19'(second_i) - 19'(first_i);
      difference_q <= 19'(second_q) - 19'(first_q);
    end
    if (step >= STEP_PRODUCT_FIRST && step <= STEP_PRODUCT_LAST) begin
      product_i <= product_base_i + 31'(difference_i);
      product_q <= product_base_q + 31'(difference_q);
    end
  end

  logic signed [20:0] delta_i;
  logic signed [20:0] delta_q;

  assign delta_i = product_i[30:10];
  assign delta_q = product_q[30:10];

  // Step accumulator, start (H0 << 6) + (delta >> 1) + 32
  // We keep this path to one 25-bit add behind a 2:1 select, because it must
  // close in one cycle between beats. The rounding constant 32 sits in the six
  // zero bits below H0, so the start needs no third operand.
  logic signed [24:0] accumulator_i;
  logic signed [24:0] accumulator_q;
  logic signed [24:0] addend_base_i;
  logic signed [24:0] addend_base_q;
  logic signed [24:0] addend_i;
  logic signed [24:0] addend_q;
  logic               accumulator_start;

  assign accumulator_start = (step == STEP_START);

  always_comb begin
    if (accumulator_start) begin
      addend_base_i = 25'($signed({first_i, 6'b100000}));
      addend_base_q = 25'($signed({first_q, 6'b100000}));
      addend_i = 25'(delta_i >>> 1);
      addend_q = 25'(delta_q >>> 1);
    end else begin
      addend_base_i = accumulator_i;
      addend_base_q = accumulator_q;
      addend_i = 25'(delta_i);
      addend_q = 25'(delta_q);
    end
  end

  always_ff @(posedge clk) begin
    if (accumulator_start || advance) begin
      accumulator_i <= addend_base_i + addend_i;
      accumulator_q <= addend_base_q + addend_q;
    end
  end

  // Hold or ramp for the beat
  logic        first_usable;
  logic        second_usable;
  logic        keep;
  logic [17:0] select_i;
  logic [17:0] select_q;

  assign first_usable = first_present && cover_first;
  assign second_usable = second_present && cover_second;
  assign keep = (first_usable && first_gate) || (second_usable && second_gate);

  always_comb begin
    if (first_usable && second_usable && !hold_first && !hold_last) begin
      select_i = accumulator_i[23:6];
      select_q = accumulator_q[23:6];
    end else if (first_usable && (hold_first || !second_usable)) begin
      select_i = first_i;
      select_q = first_q;
    end else begin
      select_i = second_i;
      select_q = second_q;
    end
  end

  // A dropped layer leaves H at zero, so it adds nothing to the layer sum
  logic signed [18:0] select_sum;

  assign select_sum = 19'($signed(select_i)) + 19'($signed(select_q));

  always_ff @(posedge clk) begin
    h_i <= keep ? select_i : '0;
    h_q <= keep ? select_q : '0;
    h_sum <= keep ? select_sum : '0;
    missing <= active && !first_usable && !second_usable;
  end

endmodule
