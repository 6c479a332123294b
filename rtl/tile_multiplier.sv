// Booth radix-4 multiplier, pipelined over two stages.
// The multiplier operand is recoded into eight digits, and the eight partial
// products, their negation bits and the sign-extension constant form nine rows
// that are reduced to four and registered. The register output is reduced to a
// carry-save pair, which the caller combines with another product and adds.
module tile_multiplier
  import rxbf_pkg::*;
#(
  parameter int MULTIPLICAND_W = 16,
  parameter bit NEGATE = 1'b0
) (
  input  logic                      clk,
  input  logic                      load,
  input  logic                      scan_en,
  input  logic [MULTIPLICAND_W-1:0] multiplicand,
  input  logic [SAMPLE_W-1:0]       multiplier,
  output logic [PRODUCT_W-1:0]      sum,
  output logic [PRODUCT_W-1:0]      carry
);

  localparam int DIGITS = SAMPLE_W / 2;
  localparam int PARTIAL_W = MULTIPLICAND_W + 1;

  // We keep each row's sign bit inverted instead of extending it, so one
  // constant of minus the sum of the sign weights is added for all rows.
  localparam logic [PRODUCT_W-1:0] SIGN_WEIGHTS = PRODUCT_W'((4 ** DIGITS - 1) / 3) << (PARTIAL_W - 1);
  localparam logic [PRODUCT_W-1:0] SIGN_CORRECTION = ~SIGN_WEIGHTS + PRODUCT_W'(1);

  logic [SAMPLE_W:0]        padded;
  logic [PARTIAL_W-1:0]     single;
  logic [PARTIAL_W-1:0]     double;
  logic [DIGITS-1:0]        digit_one;
  logic [DIGITS-1:0]        digit_two;
  logic [DIGITS-1:0]        digit_negative;
  logic [DIGITS-1:0][PARTIAL_W-1:0] partial;
  logic [DIGITS:0][PRODUCT_W-1:0] rows;
  logic [2:0][PRODUCT_W-1:0] first_sum;
  logic [2:0][PRODUCT_W-1:0] first_carry;
  logic [1:0][PRODUCT_W-1:0] second_sum;
  logic [1:0][PRODUCT_W-1:0] second_carry;
  logic                     stage_clk;
  logic [1:0][PRODUCT_W-1:0] stored_sum;
  logic [1:0][PRODUCT_W-1:0] stored_carry;
  logic [PRODUCT_W-1:0]     third_sum;
  logic [PRODUCT_W-1:0]     third_carry;

  // Booth recoding
  assign padded = {multiplier, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0] triplet;

    assign triplet = padded[2*i+2:2*i];
    assign digit_one[i] = triplet[1] ^ triplet[0];
    assign digit_two[i] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);

    // We negate a product by flipping the sign of every digit
    assign digit_negative[i] = triplet[2] ^ NEGATE;
  end

  // Partial products
  assign single = {multiplicand[MULTIPLICAND_W-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : g_partial
    logic [PARTIAL_W-1:0] selected;

    assign selected = ({PARTIAL_W{digit_one[i]}} & single) | ({PARTIAL_W{digit_two[i]}} & double);
    assign partial[i] = selected ^ {PARTIAL_W{digit_negative[i]}};
  end

  // Rows, with the negation bit of each digit in the gap below the next row
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    logic [PRODUCT_W-1:0] shifted;

    assign shifted = PRODUCT_W'({~partial[i][PARTIAL_W-1], partial[i][PARTIAL_W-2:0]}) << (2 * i);

    if (i == 0) begin : g_first
      assign rows[i] = shifted;
    end else begin : g_next
      assign rows[i] = shifted | (PRODUCT_W'(digit_negative[i-1]) << (2 * i - 2));
    end
  end

  assign rows[DIGITS] = SIGN_CORRECTION | (PRODUCT_W'(digit_negative[DIGITS-1]) << (2 * DIGITS - 2));

  // Nine rows to six
  for (genvar g = 0; g < 3; g++) begin : g_first_level
    tile_carry_save #(.WIDTH(PRODUCT_W)) u_compress (
      .a    (rows[3*g]),
      .b    (rows[3*g+1]),
      .c    (rows[3*g+2]),
      .sum  (first_sum[g]),
      .carry(first_carry[g])
    );
  end

  // Six rows to four
  tile_carry_save #(.WIDTH(PRODUCT_W)) u_second_low (
    .a    (first_sum[0]),
    .b    (first_carry[0]),
    .c    (first_sum[1]),
    .sum  (second_sum[0]),
    .carry(second_carry[0])
  );

  tile_carry_save #(.WIDTH(PRODUCT_W)) u_second_high (
    .a    (first_carry[1]),
    .b    (first_sum[2]),
    .c    (first_carry[2]),
    .sum  (second_sum[1]),
    .carry(second_carry[1])
  );

  // Partial product register
  rxbf_clock_gate u_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stored_sum <= second_sum;
    stored_carry <= second_carry;
  end

  // Four rows to a carry-save pair
  tile_carry_save #(.WIDTH(PRODUCT_W)) u_third (
    .a    (stored_sum[0]),
    .b    (stored_carry[0]),
    .c    (stored_sum[1]),
    .sum  (third_sum),
    .carry(third_carry)
  );

  tile_carry_save #(.WIDTH(PRODUCT_W)) u_fourth (
    .a    (third_sum),
    .b    (third_carry),
    .c    (stored_carry[1]),
    .sum  (sum),
    .carry(carry)
  );

endmodule
