// Interpolator as written against its mutated copy, same inputs
module interpolator_miter (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        load,
  input  logic [38:0] word_first,
  input  logic [38:0] word_second,
  input  logic        hold_first,
  input  logic        hold_last,
  input  logic        advance,
  input  logic        cover_first,
  input  logic        cover_second,
  input  logic        active
);

  logic [17:0] h_i [2];
  logic [17:0] h_q [2];
  logic [18:0] h_sum [2];
  logic        missing [2];

  clic_interpolator u_design (
    .clk(clk),
    .core_reset(core_reset),
    .load(load),
    .word_first(word_first),
    .word_second(word_second),
    .hold_first(hold_first),
    .hold_last(hold_last),
    .advance(advance),
    .cover_first(cover_first),
    .cover_second(cover_second),
    .active(active),
    .h_i(h_i[0]),
    .h_q(h_q[0]),
    .h_sum(h_sum[0]),
    .missing(missing[0])
  );

  clic_interpolator_mutant u_mutant (
    .clk(clk),
    .core_reset(core_reset),
    .load(load),
    .word_first(word_first),
    .word_second(word_second),
    .hold_first(hold_first),
    .hold_last(hold_last),
    .advance(advance),
    .cover_first(cover_first),
    .cover_second(cover_second),
    .active(active),
    .h_i(h_i[1]),
    .h_q(h_q[1]),
    .h_sum(h_sum[1]),
    .missing(missing[1])
  );

  // outputs
  always_comb begin
    assert (h_i[0] == h_i[1]);
    assert (h_q[0] == h_q[1]);
    assert (h_sum[0] == h_sum[1]);
    assert (missing[0] == missing[1]);
  end

`ifndef OUTPUTS_ONLY
  // Induction helpers. The copies hold the same state except difference_i,
  // which matters only in the product steps 1 to 7. There the design's
  // register still holds H1 - H0 of the anchors loaded, which is what the
  // mutant loads in every cycle.
  logic product_step;

  assign product_step = u_design.step >= 4'd1 && u_design.step <= 4'd7;

  always_comb begin
    assert (u_design.step == u_mutant.step);
    assert (u_design.first_i == u_mutant.first_i);
    assert (u_design.first_q == u_mutant.first_q);
    assert (u_design.second_i == u_mutant.second_i);
    assert (u_design.second_q == u_mutant.second_q);
    assert (u_design.first_present == u_mutant.first_present);
    assert (u_design.first_gate == u_mutant.first_gate);
    assert (u_design.second_present == u_mutant.second_present);
    assert (u_design.second_gate == u_mutant.second_gate);
    assert (u_design.difference_q == u_mutant.difference_q);
    assert (u_design.product_i == u_mutant.product_i);
    assert (u_design.product_q == u_mutant.product_q);
    assert (u_design.accumulator_i == u_mutant.accumulator_i);
    assert (u_design.accumulator_q == u_mutant.accumulator_q);
    if (product_step) begin
      assert (u_design.difference_i == u_mutant.difference_i);
      assert (u_design.difference_i == 19'(u_design.second_i) - 19'(u_design.first_i));
    end
  end
`endif

endmodule
