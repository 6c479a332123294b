// Round to nearest even on the low SHIFT bits, then saturate to OUT_W bits
module rxbf_round_sat #(
  parameter int IN_W = 40,
  parameter int SHIFT = 16,
  parameter int OUT_W = 24
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result
);

  localparam int KEEP_W = IN_W - SHIFT;
  localparam int SUM_W = KEEP_W + 1;

  logic signed [KEEP_W-1:0] kept;
  logic                     half;
  logic                     sticky;
  logic                     round_up;
  logic signed [SUM_W-1:0]  rounded;

  // Split kept and dropped parts
  assign kept = value[IN_W-1:SHIFT];
  assign half = value[SHIFT-1];

  if (SHIFT > 1) begin : g_sticky
    assign sticky = |value[SHIFT-2:0];
  end else begin : g_no_sticky
    assign sticky = 1'b0;
  end

  // Ties go to the even kept value
  assign round_up = half & (sticky | kept[0]);

  // One extra bit so that rounding up the largest value cannot wrap
  assign rounded = {kept[KEEP_W-1], kept} + SUM_W'(round_up);

  // Clamp to the output range
  if (SUM_W > OUT_W) begin : g_saturate
    logic                    overflow;
    logic signed [OUT_W-1:0] limit;

    assign overflow = (rounded[SUM_W-1:OUT_W-1] != {(SUM_W - OUT_W + 1){rounded[SUM_W-1]}});
    assign limit = {rounded[SUM_W-1], {(OUT_W - 1){!rounded[SUM_W-1]}}};
    assign result = overflow ? limit : rounded[OUT_W-1:0];
  end else begin : g_extend
    assign result = OUT_W'(rounded);
  end

endmodule
