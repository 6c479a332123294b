// Core reset pipeline for the north and south strips, and the port-closing terms
module cluster_reset (
  input  logic clk,
  input  logic rst_n,
  output logic stage1_n,
  output logic north_n,
  output logic south_n,
  output logic north_port_open,
  output logic south_port_open
);

  // Stage 1 at the north edge
  always_ff @(posedge clk) begin
    stage1_n <= rst_n;
  end

  // Stage 2 for the strips
  always_ff @(posedge clk) begin
    north_n <= stage1_n;
    south_n <= stage1_n;
  end

  // A port opens only once both stages are high, so it stays closed until
  // the logic behind it has left reset, however short the reset. The north
  // port, beside the pin, also takes the pin and closes on the first edge of
  // a reset. The south port takes stage 1 in its place, so that no path runs
  // from the pin across the die in one cycle: it closes on the second edge,
  // one edge before the output FIFO enters reset, and a beam handed over on
  // the first edge is complete.
  assign north_port_open = rst_n & stage1_n & north_n;
  assign south_port_open = stage1_n & south_n;

endmodule
