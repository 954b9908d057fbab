// Ratio unit: turns each bin into the Q3.12 ratios b1/a and b2/a.
// Once a bin, we normalize |a|^2, seed its reciprocal from the table and refine
// it with one Newton step into DIV_BITS + 2 bits. The reciprocal then stays put
// for two cycles while b1*conj(a) and, one cycle later, b2*conj(a) pass through
// the shared complex multiply, final multiply, shift, rounding and saturation.
module ratio_unit #(
  parameter int DIV_BITS = 18
) (
  input  logic        clk_ratio,
  input  logic        clk_front,
  input  logic        engine_rst_n,
  input  logic        phase,

  input  logic        bin_valid,
  input  logic [10:0] bin_index,
  input  logic [31:0] bin_a,
  input  logic [31:0] bin_b1,
  input  logic [31:0] bin_b2,
  input  logic [31:0] bin_mag,
  input  logic        bin_low_ref,

  output logic        ratio_valid_b1,
  output logic        ratio_valid_b2,
  output logic [10:0] ratio_index,
  output logic [15:0] ratio_i,
  output logic [15:0] ratio_q,
  output logic        ratio_low_ref,
  output logic        ratio_busy,
  output logic        ratio_clk_request
);

  // Every multiply is split over two stages: narrow partial products in one,
  // their sum in the next. A whole 16x16 multiply does not fit one cycle at the
  // slow corner with derates.

  // Widths
  localparam int TOP_WIDTH = DIV_BITS + 2;
  localparam int NEWTON_WIDTH = DIV_BITS + 15;
  localparam int CORRECTION_WIDTH = DIV_BITS + 3;
  localparam int RECIPROCAL_WIDTH = DIV_BITS + 2;
  localparam int NEWTON_HIGH_WIDTH = TOP_WIDTH + 6;
  localparam int NEWTON_LOW_WIDTH = TOP_WIDTH + 7;
  localparam int SEED_PRODUCT_WIDTH = CORRECTION_WIDTH + 13;
  localparam int SEED_HIGH_WIDTH = CORRECTION_WIDTH + 6;
  localparam int SEED_LOW_WIDTH = CORRECTION_WIDTH + 7;
  localparam int RECIPROCAL_HIGH_WIDTH = DIV_BITS - 9;
  localparam int NUMERATOR_LOW_WIDTH = 17 + RECIPROCAL_WIDTH;
  localparam int NUMERATOR_HIGH_WIDTH = 17 + RECIPROCAL_WIDTH;
  localparam int SHIFTED_WIDTH = 47;

  // The smallest shift h - 1 is DIV_BITS - 12, so the product bits below it
  // never reach a ratio and are dropped as soon as the low half is summed.
  localparam int DROPPED_BITS = DIV_BITS - 12;
  localparam int LOW_KEPT_WIDTH = NUMERATOR_LOW_WIDTH - DROPPED_BITS;
  localparam int HIGH_SHIFT = 17 - DROPPED_BITS;

  // Stage valids
  // Bit k is set in the cycle in which stage k holds a new bin. They are kept
  // on clk_front so that they read 0 whenever clk_ratio is stopped.
  logic [12:1] stage_valid;

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:1], bin_valid};
    end
  end

  assign ratio_valid_b1 = stage_valid[11];
  assign ratio_valid_b2 = stage_valid[12];
  assign ratio_busy = |stage_valid;

  // The b2 output in stage 12 loads no clk_ratio register, so it is left out.
  assign ratio_clk_request = |stage_valid[11:1];

  // Stage 1 loads only with bin_valid and every later stage on every clk_ratio
  // edge. Bins are at least two cycles apart, so each stage then holds a bin for
  // at least two cycles, which the b1 and b2 passes below rely on.

  // Stage 1: normalize m
  logic [31:0] shift16;
  logic [31:0] shift8;
  logic [31:0] shift4;
  logic [31:0] shift2;
  logic [31:0] normalized;
  logic [4:0]  leading_zeros;

  assign leading_zeros[4] = ~|bin_mag[31:16];
  assign shift16 = leading_zeros[4] ? {bin_mag[15:0], 16'd0} : bin_mag;
  assign leading_zeros[3] = ~|shift16[31:24];
  assign shift8 = leading_zeros[3] ? {shift16[23:0], 8'd0} : shift16;
  assign leading_zeros[2] = ~|shift8[31:28];
  assign shift4 = leading_zeros[2] ? {shift8[27:0], 4'd0} : shift8;
  assign leading_zeros[1] = ~|shift4[31:30];
  assign shift2 = leading_zeros[1] ? {shift4[29:0], 2'd0} : shift4;
  assign leading_zeros[0] = ~shift2[31];
  assign normalized = leading_zeros[0] ? {shift2[30:0], 1'b0} : shift2;

  logic [TOP_WIDTH-1:0] stage1_top;
  logic [4:0]           stage1_lead;
  logic [31:0]          stage1_a;
  logic [31:0]          stage1_b1;
  logic [31:0]          stage1_b2;
  logic [10:0]          stage1_index;
  logic                 stage1_low_ref;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage1_top <= '0;
      stage1_lead <= '0;
      stage1_a <= '0;
      stage1_b1 <= '0;
      stage1_b2 <= '0;
      stage1_index <= '0;
      stage1_low_ref <= 1'b0;
    end else if (bin_valid) begin
      stage1_top <= TOP_WIDTH'(normalized >> (30 - DIV_BITS));
      stage1_lead <= ~leading_zeros;
      stage1_a <= bin_a;
      stage1_b1 <= bin_b1;
      stage1_b2 <= bin_b2;
      stage1_index <= bin_index;
      stage1_low_ref <= bin_low_ref;
    end
  end

  // Stage 2: seed
  logic [12:0] seed;

  recip_seed u_seed (
    .index(stage1_top[DIV_BITS:DIV_BITS-7]),
    .seed (seed)
  );

  logic [TOP_WIDTH-1:0] stage2_top;
  logic [12:0]          stage2_seed;
  logic [4:0]           stage2_lead;
  logic [31:0]          stage2_a;
  logic [31:0]          stage2_b1;
  logic [31:0]          stage2_b2;
  logic [10:0]          stage2_index;
  logic                 stage2_low_ref;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage2_top <= '0;
      stage2_seed <= '0;
      stage2_lead <= '0;
      stage2_a <= '0;
      stage2_b1 <= '0;
      stage2_b2 <= '0;
      stage2_index <= '0;
      stage2_low_ref <= 1'b0;
    end else begin
      stage2_top <= stage1_top;
      stage2_seed <= seed;
      stage2_lead <= stage1_lead;
      stage2_a <= stage1_a;
      stage2_b1 <= stage1_b1;
      stage2_b2 <= stage1_b2;
      stage2_index <= stage1_index;
      stage2_low_ref <= stage1_low_ref;
    end
  end

  // Stage 3: Newton partial products X*s
  logic [NEWTON_HIGH_WIDTH-1:0] stage3_newton_high;
  logic [NEWTON_LOW_WIDTH-1:0]  stage3_newton_low;
  logic [12:0]                  stage3_seed;
  logic [4:0]                   stage3_lead;
  logic [31:0]                  stage3_a;
  logic [31:0]                  stage3_b1;
  logic [31:0]                  stage3_b2;
  logic [10:0]                  stage3_index;
  logic                         stage3_low_ref;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage3_newton_high <= '0;
      stage3_newton_low <= '0;
      stage3_seed <= '0;
      stage3_lead <= '0;
      stage3_a <= '0;
      stage3_b1 <= '0;
      stage3_b2 <= '0;
      stage3_index <= '0;
      stage3_low_ref <= 1'b0;
    end else begin
      stage3_newton_high <= NEWTON_HIGH_WIDTH'(stage2_top) * NEWTON_HIGH_WIDTH'(stage2_seed[12:7]);
      stage3_newton_low <= NEWTON_LOW_WIDTH'(stage2_top) * NEWTON_LOW_WIDTH'(stage2_seed[6:0]);
      stage3_seed <= stage2_seed;
      stage3_lead <= stage2_lead;
      stage3_a <= stage2_a;
      stage3_b1 <= stage2_b1;
      stage3_b2 <= stage2_b2;
      stage3_index <= stage2_index;
      stage3_low_ref <= stage2_low_ref;
    end
  end

  // Stage 4: Newton correction F = (2^(D+15) - P) / 2^12
  // E fits D + 15 bits for every m > 0. Only m = 0 gives E = 2^(D+15), and that
  // bin is a low-reference bin whose ratio is never used, so the carry is dropped.
  logic [NEWTON_WIDTH-1:0]     correction_full;
  logic [CORRECTION_WIDTH-1:0] stage4_correction;
  logic [12:0]                 stage4_seed;
  logic [4:0]                  stage4_lead;
  logic [10:0]                 stage4_index;
  logic                        stage4_low_ref;

  assign correction_full = NEWTON_WIDTH'(0) - (NEWTON_WIDTH'(stage3_newton_high) << 7) - NEWTON_WIDTH'(stage3_newton_low);

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage4_correction <= '0;
      stage4_seed <= '0;
      stage4_lead <= '0;
      stage4_index <= '0;
      stage4_low_ref <= 1'b0;
    end else begin
      stage4_correction <= CORRECTION_WIDTH'(correction_full >> 12);
      stage4_seed <= stage3_seed;
      stage4_lead <= stage3_lead;
      stage4_index <= stage3_index;
      stage4_low_ref <= stage3_low_ref;
    end
  end

  // Stage 5: reciprocal partial products s*F
  logic [SEED_HIGH_WIDTH-1:0] stage5_seed_high;
  logic [SEED_LOW_WIDTH-1:0]  stage5_seed_low;
  logic [4:0]                 stage5_lead;
  logic [10:0]                stage5_index;
  logic                       stage5_low_ref;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage5_seed_high <= '0;
      stage5_seed_low <= '0;
      stage5_lead <= '0;
      stage5_index <= '0;
      stage5_low_ref <= 1'b0;
    end else begin
      stage5_seed_high <= SEED_HIGH_WIDTH'(stage4_correction) * SEED_HIGH_WIDTH'(stage4_seed[12:7]);
      stage5_seed_low <= SEED_LOW_WIDTH'(stage4_correction) * SEED_LOW_WIDTH'(stage4_seed[6:0]);
      stage5_lead <= stage4_lead;
      stage5_index <= stage4_index;
      stage5_low_ref <= stage4_low_ref;
    end
  end

  // Stage 6: reciprocal Y = s*F / 2^14
  logic [SEED_PRODUCT_WIDTH-1:0] seed_product;
  logic [RECIPROCAL_WIDTH-1:0]   stage6_reciprocal;
  logic [4:0]                    stage6_lead;
  logic [10:0]                   stage6_index;
  logic                          stage6_low_ref;

  assign seed_product = (SEED_PRODUCT_WIDTH'(stage5_seed_high) << 7) + SEED_PRODUCT_WIDTH'(stage5_seed_low);

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage6_reciprocal <= '0;
      stage6_lead <= '0;
      stage6_index <= '0;
      stage6_low_ref <= 1'b0;
    end else begin
      stage6_reciprocal <= RECIPROCAL_WIDTH'(seed_product >> 14);
      stage6_lead <= stage5_lead;
      stage6_index <= stage5_index;
      stage6_low_ref <= stage5_low_ref;
    end
  end

  // Stage 4, per cycle: a and the test sample
  // Stage 3 holds a bin for two cycles, so b1 is taken first and b2 one cycle later.
  logic signed [15:0] reference_i;
  logic signed [15:0] reference_q;
  logic signed [15:0] test_i;
  logic signed [15:0] test_q;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      reference_i <= '0;
      reference_q <= '0;
      test_i <= '0;
      test_q <= '0;
    end else begin
      reference_i <= stage3_a[15:0];
      reference_q <= stage3_a[31:16];
      test_i <= stage_valid[3] ? stage3_b1[15:0] : stage3_b2[15:0];
      test_q <= stage_valid[3] ? stage3_b1[31:16] : stage3_b2[31:16];
    end
  end

  // Stage 5, per cycle: complex product terms by bytes of a
  // The high byte of each component of a is signed, the low byte unsigned.
  logic signed [23:0] reference_i_high;
  logic signed [23:0] reference_i_low;
  logic signed [23:0] reference_q_high;
  logic signed [23:0] reference_q_low;
  logic signed [23:0] term_ii_high;
  logic signed [23:0] term_ii_low;
  logic signed [23:0] term_qq_high;
  logic signed [23:0] term_qq_low;
  logic signed [23:0] term_qi_high;
  logic signed [23:0] term_qi_low;
  logic signed [23:0] term_iq_high;
  logic signed [23:0] term_iq_low;

  assign reference_i_high = 24'($signed(reference_i[15:8]));
  assign reference_i_low = $signed(24'(reference_i[7:0]));
  assign reference_q_high = 24'($signed(reference_q[15:8]));
  assign reference_q_low = $signed(24'(reference_q[7:0]));

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      term_ii_high <= '0;
      term_ii_low <= '0;
      term_qq_high <= '0;
      term_qq_low <= '0;
      term_qi_high <= '0;
      term_qi_low <= '0;
      term_iq_high <= '0;
      term_iq_low <= '0;
    end else begin
      term_ii_high <= 24'(test_i) * reference_i_high;
      term_ii_low <= 24'(test_i) * reference_i_low;
      term_qq_high <= 24'(test_q) * reference_q_high;
      term_qq_low <= 24'(test_q) * reference_q_low;
      term_qi_high <= 24'(test_q) * reference_i_high;
      term_qi_low <= 24'(test_q) * reference_i_low;
      term_iq_high <= 24'(test_i) * reference_q_high;
      term_iq_low <= 24'(test_i) * reference_q_low;
    end
  end

  // Stage 6, per cycle: NI = bI*aI + bQ*aQ, NQ = bQ*aI - bI*aQ
  logic signed [32:0] numerator_i;
  logic signed [32:0] numerator_q;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      numerator_i <= '0;
      numerator_q <= '0;
    end else begin
      numerator_i <= (33'(term_ii_high) <<< 8) + (33'(term_qq_high) <<< 8) + 33'(term_ii_low) + 33'(term_qq_low);
      numerator_q <= (33'(term_qi_high) <<< 8) - (33'(term_iq_high) <<< 8) + 33'(term_qi_low) - 33'(term_iq_low);
    end
  end

  // Stage 7: partial products N*Y
  // N is split at bit 17 into an unsigned low and a signed high part, Y at bit 11.
  localparam int LOW_LOW_WIDTH = 28;
  localparam int LOW_HIGH_WIDTH = 17 + RECIPROCAL_HIGH_WIDTH;
  localparam int HIGH_LOW_WIDTH = 27;
  localparam int HIGH_HIGH_WIDTH = 16 + RECIPROCAL_HIGH_WIDTH;

  logic [10:0]                      reciprocal_low;
  logic [RECIPROCAL_HIGH_WIDTH-1:0] reciprocal_high;

  assign reciprocal_low = stage6_reciprocal[10:0];
  assign reciprocal_high = stage6_reciprocal[RECIPROCAL_WIDTH-1:11];

  logic        [LOW_LOW_WIDTH-1:0]   low_low_i;
  logic        [LOW_LOW_WIDTH-1:0]   low_low_q;
  logic        [LOW_HIGH_WIDTH-1:0]  low_high_i;
  logic        [LOW_HIGH_WIDTH-1:0]  low_high_q;
  logic signed [HIGH_LOW_WIDTH-1:0]  high_low_i;
  logic signed [HIGH_LOW_WIDTH-1:0]  high_low_q;
  logic signed [HIGH_HIGH_WIDTH-1:0] high_high_i;
  logic signed [HIGH_HIGH_WIDTH-1:0] high_high_q;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      low_low_i <= '0;
      low_low_q <= '0;
      low_high_i <= '0;
      low_high_q <= '0;
      high_low_i <= '0;
      high_low_q <= '0;
      high_high_i <= '0;
      high_high_q <= '0;
    end else begin
      low_low_i <= LOW_LOW_WIDTH'(numerator_i[16:0]) * LOW_LOW_WIDTH'(reciprocal_low);
      low_low_q <= LOW_LOW_WIDTH'(numerator_q[16:0]) * LOW_LOW_WIDTH'(reciprocal_low);
      low_high_i <= LOW_HIGH_WIDTH'(numerator_i[16:0]) * LOW_HIGH_WIDTH'(reciprocal_high);
      low_high_q <= LOW_HIGH_WIDTH'(numerator_q[16:0]) * LOW_HIGH_WIDTH'(reciprocal_high);
      high_low_i <= HIGH_LOW_WIDTH'($signed(numerator_i[32:17])) * $signed(HIGH_LOW_WIDTH'(reciprocal_low));
      high_low_q <= HIGH_LOW_WIDTH'($signed(numerator_q[32:17])) * $signed(HIGH_LOW_WIDTH'(reciprocal_low));
      high_high_i <= HIGH_HIGH_WIDTH'($signed(numerator_i[32:17])) * $signed(HIGH_HIGH_WIDTH'(reciprocal_high));
      high_high_q <= HIGH_HIGH_WIDTH'($signed(numerator_q[32:17])) * $signed(HIGH_HIGH_WIDTH'(reciprocal_high));
    end
  end

  // Stage 8: low and high parts of N*Y
  logic        [NUMERATOR_LOW_WIDTH-1:0]  low_product_i;
  logic        [NUMERATOR_LOW_WIDTH-1:0]  low_product_q;
  logic        [LOW_KEPT_WIDTH-1:0]       low_kept_i;
  logic        [LOW_KEPT_WIDTH-1:0]       low_kept_q;
  logic signed [NUMERATOR_HIGH_WIDTH-1:0] high_product_i;
  logic signed [NUMERATOR_HIGH_WIDTH-1:0] high_product_q;

  assign low_product_i = NUMERATOR_LOW_WIDTH'(low_low_i) + (NUMERATOR_LOW_WIDTH'(low_high_i) << 11);
  assign low_product_q = NUMERATOR_LOW_WIDTH'(low_low_q) + (NUMERATOR_LOW_WIDTH'(low_high_q) << 11);

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      low_kept_i <= '0;
      low_kept_q <= '0;
      high_product_i <= '0;
      high_product_q <= '0;
    end else begin
      low_kept_i <= LOW_KEPT_WIDTH'(low_product_i >> DROPPED_BITS);
      low_kept_q <= LOW_KEPT_WIDTH'(low_product_q >> DROPPED_BITS);
      high_product_i <= NUMERATOR_HIGH_WIDTH'(high_low_i) + (NUMERATOR_HIGH_WIDTH'(high_high_i) <<< 11);
      high_product_q <= NUMERATOR_HIGH_WIDTH'(high_low_q) + (NUMERATOR_HIGH_WIDTH'(high_high_q) <<< 11);
    end
  end

  // Stage 9: N*Y / 2^(D-12)
  logic signed [SHIFTED_WIDTH-1:0] scaled_i;
  logic signed [SHIFTED_WIDTH-1:0] scaled_q;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= (SHIFTED_WIDTH'(high_product_i) <<< HIGH_SHIFT) + $signed(SHIFTED_WIDTH'(low_kept_i));
      scaled_q <= (SHIFTED_WIDTH'(high_product_q) <<< HIGH_SHIFT) + $signed(SHIFTED_WIDTH'(low_kept_q));
    end
  end

  // Sideband, stages 7 to 9
  logic [4:0]  stage7_lead;
  logic [10:0] stage7_index;
  logic        stage7_low_ref;
  logic [4:0]  stage8_lead;
  logic [10:0] stage8_index;
  logic        stage8_low_ref;
  logic [4:0]  stage9_lead;
  logic [10:0] stage9_index;
  logic        stage9_low_ref;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage7_lead <= '0;
      stage7_index <= '0;
      stage7_low_ref <= 1'b0;
    end else begin
      stage7_lead <= stage6_lead;
      stage7_index <= stage6_index;
      stage7_low_ref <= stage6_low_ref;
    end
  end

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage8_lead <= '0;
      stage8_index <= '0;
      stage8_low_ref <= 1'b0;
    end else begin
      stage8_lead <= stage7_lead;
      stage8_index <= stage7_index;
      stage8_low_ref <= stage7_low_ref;
    end
  end

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage9_lead <= '0;
      stage9_index <= '0;
      stage9_low_ref <= 1'b0;
    end else begin
      stage9_lead <= stage8_lead;
      stage9_index <= stage8_index;
      stage9_low_ref <= stage8_low_ref;
    end
  end

  // Stage 10: shift by e, clamp to 18 bits
  // After the fixed shift of D - 12 the rest of h - 1 is e. Clamping to 18
  // bits keeps the sign and still saturates, because rounding halves the value.
  function automatic logic signed [17:0] clamp18(input logic signed [SHIFTED_WIDTH-1:0] value);
    logic fits;
    fits = (&value[SHIFTED_WIDTH-1:17]) | ~(|value[SHIFTED_WIDTH-1:17]);
    if (fits) begin
      return value[17:0];
    end else if (value[SHIFTED_WIDTH-1]) begin
      return -18'sd131072;
    end else begin
      return 18'sd131071;
    end
  endfunction

  logic signed [17:0] halved_i;
  logic signed [17:0] halved_q;
  logic [10:0]        stage10_index;
  logic               stage10_low_ref;

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      halved_i <= '0;
      halved_q <= '0;
    end else begin
      halved_i <= clamp18(scaled_i >>> stage9_lead);
      halved_q <= clamp18(scaled_q >>> stage9_lead);
    end
  end

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      stage10_index <= '0;
      stage10_low_ref <= 1'b0;
    end else begin
      stage10_index <= stage9_index;
      stage10_low_ref <= stage9_low_ref;
    end
  end

  // Stage 11: round half up, saturate
  // floor((v + 2^(h-1)) / 2^h) equals floor((floor(v / 2^(h-1)) + 1) / 2).
  function automatic logic [15:0] round_saturate(input logic signed [17:0] value);
    logic signed [18:0] rounded;
    rounded = (19'(value) + 19'sd1) >>> 1;
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end else if (rounded < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      ratio_i <= '0;
      ratio_q <= '0;
    end else begin
      ratio_i <= round_saturate(halved_i);
      ratio_q <= round_saturate(halved_q);
    end
  end

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      ratio_index <= '0;
      ratio_low_ref <= 1'b0;
    end else begin
      ratio_index <= stage10_index;
      ratio_low_ref <= stage10_low_ref;
    end
  end

  // Slot checks
  always @(posedge clk_front) begin
    if (ratio_valid_b1) begin
      assert (!phase) else $error("ratio_valid_b1 in a phase-1 cycle");
    end
    if (ratio_valid_b2) begin
      assert (phase) else $error("ratio_valid_b2 in a phase-0 cycle");
    end
    if (bin_valid) begin
      assert (!stage_valid[1]) else $error("bins in back-to-back cycles");
    end
  end

endmodule
