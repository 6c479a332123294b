// Kogge-Stone parallel-prefix adder
module rxbf_prefix_adder #(
  parameter int WIDTH = 40
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels(int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = prefix_levels(WIDTH);

  logic [WIDTH-1:0] generate_bits [0:LEVELS];
  logic [WIDTH-1:0] propagate_bits [0:LEVELS];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carries;

  // Bit generate and propagate, carry in folded into bit 0
  assign half_sum = a ^ b;
  assign propagate_bits[0] = half_sum;
  assign generate_bits[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);

  if (WIDTH > 1) begin : g_upper
    assign generate_bits[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  end

  // Prefix tree
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= SPAN) begin : g_merge
        assign generate_bits[level+1][i] = generate_bits[level][i] | (propagate_bits[level][i] & generate_bits[level][i-SPAN]);
        assign propagate_bits[level+1][i] = propagate_bits[level][i] & propagate_bits[level][i-SPAN];
      end else begin : g_pass
        assign generate_bits[level+1][i] = generate_bits[level][i];
        assign propagate_bits[level+1][i] = propagate_bits[level][i];
      end
    end
  end

  // Sum
  assign carries = {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign sum = half_sum ^ carries;

endmodule
