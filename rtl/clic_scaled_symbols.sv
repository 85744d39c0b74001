// Scaled symbol of every layer and the run coverage of the RE's bundle anchors.
// The grid entries of the RE arrive in A + 59. We register them, pick each layer's
// scale from the RE's role (its own DMRS, the other group's DMRS, data or
// inactive), multiply the level by it in A + 61 and register x for C0. The
// activity and coverage bits are given one cycle earlier, for the interpolators.
module clic_scaled_symbols
  import clic_pkg::*;
(
  input  logic                      clk,
  // grid response and the RE's bundle, A + 59
  input  logic [31:0]               entries,
  input  logic                      hit,
  input  logic [6:0]                run_first,
  input  logic [6:0]                run_last,
  input  logic [3:0]                ports,
  input  logic [7:0]                modulation,
  input  logic                      nd2,
  input  logic                      dmrs,
  input  logic [4:0]                bundle,
  input  logic                      parity,
  // A + 62
  output logic [NUM_LAYERS-1:0]     active,
  output logic                      cover_first,
  output logic                      cover_second,
  // C0, per layer {x_Q - x_I, x_I + x_Q, x_Q, x_I}
  output logic [NUM_LAYERS*54-1:0]  x
);

  // Response register, A + 60
  logic [31:0] entries_q;
  logic        hit_q;
  logic [6:0]  run_first_q;
  logic [6:0]  run_last_q;
  logic [3:0]  ports_q;
  logic [7:0]  modulation_q;
  logic        nd2_q;
  logic        dmrs_q;
  logic [4:0]  bundle_q;
  logic        parity_q;

  always_ff @(posedge clk) begin
    entries_q <= entries;
    hit_q <= hit;
    run_first_q <= run_first;
    run_last_q <= run_last;
    ports_q <= ports;
    modulation_q <= modulation;
    nd2_q <= nd2;
    dmrs_q <= dmrs;
    bundle_q <= bundle;
    parity_q <= parity;
  end

  // Data scale in units of 1/2048
  function automatic logic [11:0] data_scale(input logic two_groups, input logic [1:0] scheme);
    case ({two_groups, scheme})
      3'b000: return 12'd2048;
      3'b001: return 12'd916;
      3'b010: return 12'd447;
      3'b011: return 12'd222;
      3'b100: return 12'd1448;
      3'b101: return 12'd648;
      3'b110: return 12'd316;
      default: return 12'd157;
    endcase
  endfunction

  // Levels, scales and coverage, A + 60 to A + 61
  logic signed [4:0] level_i_q [NUM_LAYERS];
  logic signed [4:0] level_q_q [NUM_LAYERS];
  logic [11:0]       scale_q   [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] active_q;
  logic              cover_first_q;
  logic              cover_second_q;

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      logic        layer_active;
      logic        own_dmrs;
      logic        silent;
      logic [11:0] scale;

      layer_active = hit_q && ports_q[l];
      if (nd2_q) begin
        own_dmrs = dmrs_q && (parity_q == 1'(l >> 1));
        silent = dmrs_q && (parity_q != 1'(l >> 1));
      end else begin
        own_dmrs = dmrs_q && !parity_q && (l < 2);
        silent = 1'b0;
      end

      if (!layer_active || silent) begin
        scale = '0;
      end else if (own_dmrs) begin
        scale = 12'd2048;
      end else begin
        scale = data_scale(nd2_q, modulation_q[2*l +: 2]);
      end

      // Level 2 * code - 15 in five bits
      level_i_q[l] <= $signed({~entries_q[8*l+3], entries_q[8*l +: 3], 1'b1});
      level_q_q[l] <= $signed({~entries_q[8*l+7], entries_q[8*l+4 +: 3], 1'b1});
      scale_q[l] <= scale;
      active_q[l] <= layer_active && !silent;
    end

    cover_first_q <= hit_q && (run_first_q <= {bundle_q, 2'd0}) && (run_last_q >= {bundle_q, 2'd1});
    cover_second_q <= hit_q && (run_first_q <= {bundle_q, 2'd2}) && (run_last_q >= {bundle_q, 2'd3});
  end

  // Level times scale, A + 61 to A + 62
  logic [NUM_LAYERS*26-1:0] scaled;

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      logic signed [17:0] product_i;
      logic signed [17:0] product_q;

      product_i = level_i_q[l] * $signed({1'b0, scale_q[l]});
      product_q = level_q_q[l] * $signed({1'b0, scale_q[l]});
      scaled[26*l +: 13] <= product_i[12:0];
      scaled[26*l+13 +: 13] <= product_q[12:0];
    end
    active <= active_q;
    cover_first <= cover_first_q;
    cover_second <= cover_second_q;
  end

  // C0, with the pre-added terms of the lanes' three-product multiply
  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LAYERS; l++) begin
      logic signed [12:0] scaled_i;
      logic signed [12:0] scaled_q;

      scaled_i = scaled[26*l +: 13];
      scaled_q = scaled[26*l+13 +: 13];
      x[54*l +: 13] <= scaled_i;
      x[54*l+13 +: 13] <= scaled_q;
      x[54*l+26 +: 14] <= 14'(scaled_i) + 14'(scaled_q);
      x[54*l+40 +: 14] <= 14'(scaled_q) - 14'(scaled_i);
    end
  end

endmodule
