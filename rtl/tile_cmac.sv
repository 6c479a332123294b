// Complex multiply-accumulate unit with its operand and result registers.
// Operands are registered on edge n+2, Booth partial products are reduced on
// n+3 and n+4, the complex product is added out on n+5, and on n+6 the
// accumulators update, the rounded weight is taken or the accumulators are
// copied. The result register feeds write port 1 of the register file.
module tile_cmac
  import rxbf_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // Operand selection, from the decode stage
  input  logic                operand_load,
  input  logic                rotate,
  input  logic                use_base,
  input  logic                base_lane,
  input  logic [LANE_W-1:0]   read_a,
  input  logic [2*LANE_W-1:0] read_b,
  input  logic [2*LANE_W-1:0] read_c,

  // Stage load enables
  input  logic                partial_load,
  input  logic                sum_load,
  input  logic                product_load,
  input  logic                accumulate,
  input  logic                clear_accumulator,
  input  logic                weight_load,
  input  logic                store_load,

  output logic [WORD_W-1:0]   result
);

  logic                       operand_clk;
  logic [LANE_W-1:0]          other_operand;
  logic [LANE_W-1:0]          weight_operand;
  logic [LANE_W-1:0]          base_weight;
  logic [SAMPLE_W-1:0]        a;
  logic [SAMPLE_W-1:0]        b;
  logic [SAMPLE_W-1:0]        c;
  logic [SAMPLE_W-1:0]        d;
  logic [3:0][PRODUCT_W-1:0]  real_vectors;
  logic [3:0][PRODUCT_W-1:0]  imag_vectors;
  logic [PRODUCT_W-1:0]       real_partial_sum;
  logic [PRODUCT_W-1:0]       real_partial_carry;
  logic [PRODUCT_W-1:0]       imag_partial_sum;
  logic [PRODUCT_W-1:0]       imag_partial_carry;
  logic [PRODUCT_W-1:0]       real_combined_sum;
  logic [PRODUCT_W-1:0]       real_combined_carry;
  logic [PRODUCT_W-1:0]       imag_combined_sum;
  logic [PRODUCT_W-1:0]       imag_combined_carry;
  logic                       sum_clk;
  logic [PRODUCT_W-1:0]       real_sum;
  logic [PRODUCT_W-1:0]       real_carry;
  logic [PRODUCT_W-1:0]       imag_sum;
  logic [PRODUCT_W-1:0]       imag_carry;
  logic [PRODUCT_W-1:0]       real_added;
  logic [PRODUCT_W-1:0]       imag_added;
  logic                       product_clk;
  logic signed [PRODUCT_W-1:0] product_real;
  logic signed [PRODUCT_W-1:0] product_imag;
  logic                       accumulator_clk;
  logic [ACC_W-1:0]           accumulator_real;
  logic [ACC_W-1:0]           accumulator_imag;
  logic [ACC_W-1:0]           addend_real;
  logic [ACC_W-1:0]           addend_imag;
  logic [ACC_W-1:0]           extended_real;
  logic [ACC_W-1:0]           extended_imag;
  logic [ACC_W-1:0]           next_real;
  logic [ACC_W-1:0]           next_imag;
  logic signed [SAMPLE_W-1:0] weight_real;
  logic signed [SAMPLE_W-1:0] weight_imag;
  logic                       low_lane_clk;
  logic                       high_lanes_clk;
  logic [LANE_W-1:0]          result_low;
  logic [WORD_W-LANE_W-1:0]   result_high;

  // Operand registers, edge n+2
  assign base_weight = base_lane ? read_c[2*LANE_W-1:LANE_W] : read_c[LANE_W-1:0];

  rxbf_clock_gate u_operand_gate (
    .clk        (clk),
    .enable     (operand_load),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    other_operand <= rotate ? read_b[2*LANE_W-1:LANE_W] : read_a;
    weight_operand <= use_base ? base_weight : read_b[LANE_W-1:0];
  end

  // Products of (a + jb)(c + jd) in carry-save form, edge n+3 inside
  assign a = other_operand[SAMPLE_W-1:0];
  assign b = other_operand[LANE_W-1:SAMPLE_W];
  assign c = weight_operand[SAMPLE_W-1:0];
  assign d = weight_operand[LANE_W-1:SAMPLE_W];

  if (MULTIPLIERS == 3) begin : g_three
    logic [SAMPLE_W:0] sum_ab;
    logic [SAMPLE_W:0] difference_dc;
    logic [SAMPLE_W:0] sum_cd;

    // We add the 17-bit pre-sums while the other operands are recoded,
    // since they reach the Booth selection only after the recoding
    rxbf_prefix_adder #(.WIDTH(SAMPLE_W + 1)) u_sum_ab (
      .a       ({a[SAMPLE_W-1], a}),
      .b       ({b[SAMPLE_W-1], b}),
      .carry_in(1'b0),
      .sum     (sum_ab)
    );

    rxbf_prefix_adder #(.WIDTH(SAMPLE_W + 1)) u_difference_dc (
      .a       ({d[SAMPLE_W-1], d}),
      .b       (~{c[SAMPLE_W-1], c}),
      .carry_in(1'b1),
      .sum     (difference_dc)
    );

    rxbf_prefix_adder #(.WIDTH(SAMPLE_W + 1)) u_sum_cd (
      .a       ({c[SAMPLE_W-1], c}),
      .b       ({d[SAMPLE_W-1], d}),
      .carry_in(1'b0),
      .sum     (sum_cd)
    );

    // k1 = c(a + b), k2 = a(d - c), k3 = b(c + d)
    tile_multiplier #(.MULTIPLICAND_W(SAMPLE_W + 1), .NEGATE(1'b0)) u_k1 (
      .clk         (clk),
      .load        (partial_load),
      .scan_en     (scan_en),
      .multiplicand(sum_ab),
      .multiplier  (c),
      .sum         (real_vectors[0]),
      .carry       (real_vectors[1])
    );

    tile_multiplier #(.MULTIPLICAND_W(SAMPLE_W + 1), .NEGATE(1'b0)) u_k2 (
      .clk         (clk),
      .load        (partial_load),
      .scan_en     (scan_en),
      .multiplicand(difference_dc),
      .multiplier  (a),
      .sum         (imag_vectors[2]),
      .carry       (imag_vectors[3])
    );

    // k3 enters the real part negated
    tile_multiplier #(.MULTIPLICAND_W(SAMPLE_W + 1), .NEGATE(1'b1)) u_k3 (
      .clk         (clk),
      .load        (partial_load),
      .scan_en     (scan_en),
      .multiplicand(sum_cd),
      .multiplier  (b),
      .sum         (real_vectors[2]),
      .carry       (real_vectors[3])
    );

    // Real k1 - k3, imaginary k1 + k2
    assign imag_vectors[0] = real_vectors[0];
    assign imag_vectors[1] = real_vectors[1];
  end else begin : g_four
    tile_multiplier #(.MULTIPLICAND_W(SAMPLE_W), .NEGATE(1'b0)) u_ac (
      .clk         (clk),
      .load        (partial_load),
      .scan_en     (scan_en),
      .multiplicand(a),
      .multiplier  (c),
      .sum         (real_vectors[0]),
      .carry       (real_vectors[1])
    );

    // bd enters the real part negated
    tile_multiplier #(.MULTIPLICAND_W(SAMPLE_W), .NEGATE(1'b1)) u_bd (
      .clk         (clk),
      .load        (partial_load),
      .scan_en     (scan_en),
      .multiplicand(b),
      .multiplier  (d),
      .sum         (real_vectors[2]),
      .carry       (real_vectors[3])
    );

    tile_multiplier #(.MULTIPLICAND_W(SAMPLE_W), .NEGATE(1'b0)) u_ad (
      .clk         (clk),
      .load        (partial_load),
      .scan_en     (scan_en),
      .multiplicand(a),
      .multiplier  (d),
      .sum         (imag_vectors[0]),
      .carry       (imag_vectors[1])
    );

    tile_multiplier #(.MULTIPLICAND_W(SAMPLE_W), .NEGATE(1'b0)) u_bc (
      .clk         (clk),
      .load        (partial_load),
      .scan_en     (scan_en),
      .multiplicand(b),
      .multiplier  (c),
      .sum         (imag_vectors[2]),
      .carry       (imag_vectors[3])
    );
  end

  // Real and imaginary parts to one carry-save pair each
  tile_carry_save #(.WIDTH(PRODUCT_W)) u_real_first (
    .a    (real_vectors[0]),
    .b    (real_vectors[1]),
    .c    (real_vectors[2]),
    .sum  (real_partial_sum),
    .carry(real_partial_carry)
  );

  tile_carry_save #(.WIDTH(PRODUCT_W)) u_real_second (
    .a    (real_partial_sum),
    .b    (real_partial_carry),
    .c    (real_vectors[3]),
    .sum  (real_combined_sum),
    .carry(real_combined_carry)
  );

  tile_carry_save #(.WIDTH(PRODUCT_W)) u_imag_first (
    .a    (imag_vectors[0]),
    .b    (imag_vectors[1]),
    .c    (imag_vectors[2]),
    .sum  (imag_partial_sum),
    .carry(imag_partial_carry)
  );

  tile_carry_save #(.WIDTH(PRODUCT_W)) u_imag_second (
    .a    (imag_partial_sum),
    .b    (imag_partial_carry),
    .c    (imag_vectors[3]),
    .sum  (imag_combined_sum),
    .carry(imag_combined_carry)
  );

  // Carry-save register, edge n+4
  rxbf_clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_load),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    real_sum <= real_combined_sum;
    real_carry <= real_combined_carry;
    imag_sum <= imag_combined_sum;
    imag_carry <= imag_combined_carry;
  end

  // Final add and product register, edge n+5
  rxbf_prefix_adder #(.WIDTH(PRODUCT_W)) u_real_add (
    .a       (real_sum),
    .b       (real_carry),
    .carry_in(1'b0),
    .sum     (real_added)
  );

  rxbf_prefix_adder #(.WIDTH(PRODUCT_W)) u_imag_add (
    .a       (imag_sum),
    .b       (imag_carry),
    .carry_in(1'b0),
    .sum     (imag_added)
  );

  rxbf_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_load),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_real <= real_added;
    product_imag <= imag_added;
  end

  // Accumulators, edge n+6
  assign extended_real = {{(ACC_W - PRODUCT_W){product_real[PRODUCT_W-1]}}, product_real};
  assign extended_imag = {{(ACC_W - PRODUCT_W){product_imag[PRODUCT_W-1]}}, product_imag};
  assign addend_real = clear_accumulator ? '0 : accumulator_real;
  assign addend_imag = clear_accumulator ? '0 : accumulator_imag;

  rxbf_prefix_adder #(.WIDTH(ACC_W)) u_real_accumulate (
    .a       (addend_real),
    .b       (extended_real),
    .carry_in(1'b0),
    .sum     (next_real)
  );

  rxbf_prefix_adder #(.WIDTH(ACC_W)) u_imag_accumulate (
    .a       (addend_imag),
    .b       (extended_imag),
    .carry_in(1'b0),
    .sum     (next_imag)
  );

  rxbf_clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (accumulate),
    .test_enable(scan_en),
    .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    accumulator_real <= next_real;
    accumulator_imag <= next_imag;
  end

  // Weight update, Q2.30 to Q1.15
  rxbf_round_sat #(.IN_W(PRODUCT_W), .SHIFT(SAMPLE_W - 1), .OUT_W(SAMPLE_W)) u_round_real (
    .value (product_real),
    .result(weight_real)
  );

  rxbf_round_sat #(.IN_W(PRODUCT_W), .SHIFT(SAMPLE_W - 1), .OUT_W(SAMPLE_W)) u_round_imag (
    .value (product_imag),
    .result(weight_imag)
  );

  // Result register, edge n+6, lane 0 for ROT and all lanes for STORE
  rxbf_clock_gate u_low_lane_gate (
    .clk        (clk),
    .enable     (weight_load | store_load),
    .test_enable(scan_en),
    .gated_clk  (low_lane_clk)
  );

  rxbf_clock_gate u_high_lanes_gate (
    .clk        (clk),
    .enable     (store_load),
    .test_enable(scan_en),
    .gated_clk  (high_lanes_clk)
  );

  always_ff @(posedge low_lane_clk) begin
    result_low <= weight_load ? {weight_imag, weight_real} : accumulator_real[LANE_W-1:0];
  end

  always_ff @(posedge high_lanes_clk) begin
    result_high <= {accumulator_imag, accumulator_real[ACC_W-1:LANE_W]};
  end

  assign result = {result_high, result_low};

endmodule
