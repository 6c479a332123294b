// Ring timing and global stall checks of rxbf_cluster
module cluster_assertions (
  input logic clk,
  input logic rst_n,
  input logic stall_decision,
  input logic start_decision,
  input logic [16:0] stop_frozen,
  input logic [17*80-1:0] stop_words,
  input logic [16*80-1:0] tile_ring_out,
  input logic [15:0] tile_ring_inject,
  input logic [79:0] stop16_next
);

  // Reset seen
  // Registers start at random values in gate-level simulation, and the
  // reset pipeline's output may read high before the pin's reset reaches it.
  // Every check waits until that output has been low once.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  // Stall pipeline
  stall_uniform: assert property (@(posedge clk)
    (reset_seen && $past(rst_n)) |-> (stop_frozen == '0 || stop_frozen == '1))
    else $error("stall_uniform: stops disagree on the stall, stop_frozen %b", stop_frozen);

  stall_depth: assert property (@(posedge clk)
    (reset_seen && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)) |-> (stop_frozen == {17{$past(stall_decision, 2)}}))
    else $error("stall_depth: stop_frozen %b is not the stall decided two edges before", stop_frozen);

  // A start edge is an active edge, so no start is decided together with a stall.
  start_active: assert property (@(posedge clk)
    (reset_seen && rst_n) |-> !(start_decision && stall_decision))
    else $error("start_active: start decided while the stall is decided");

  // Stops of the tiles
  for (genvar k = 0; k < 16; k++) begin : g_stop
    localparam int PREVIOUS = (k == 0) ? 16 : k - 1;

    stop_update: assert property (@(posedge clk)
      (reset_seen && $past(rst_n)) |->
        (stop_words[k*80 +: 80] == ($past(stop_frozen[k]) ? $past(stop_words[k*80 +: 80]) :
                                    $past(tile_ring_inject[k]) ? $past(tile_ring_out[k*80 +: 80]) :
                                    $past(stop_words[PREVIOUS*80 +: 80]))))
      else $error("stop_update: stop %0d holds %h, not its frozen, injected or passed word", k, stop_words[k*80 +: 80]);

    tile_frozen: assert property (@(posedge clk)
      (reset_seen && $past(rst_n) && $past(stop_frozen[k])) |->
        (tile_ring_out[k*80 +: 80] == $past(tile_ring_out[k*80 +: 80]) &&
         tile_ring_inject[k] == $past(tile_ring_inject[k])))
      else $error("tile_frozen: tile %0d changed ring_out or ring_inject while frozen", k);
  end

  // Stop 16
  stop16_update: assert property (@(posedge clk)
    (reset_seen && $past(rst_n)) |->
      (stop_words[16*80 +: 80] == ($past(stop_frozen[16]) ? $past(stop_words[16*80 +: 80]) : $past(stop16_next))))
    else $error("stop16_update: stop 16 holds %h, not its frozen or next word", stop_words[16*80 +: 80]);

endmodule
