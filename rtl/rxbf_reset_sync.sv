// Reset synchronizer, both edges of the reset taken on clk
module rxbf_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    rst_out_n <= meta;
  end

endmodule
