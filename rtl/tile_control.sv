// Stage-2 stall and start registers and the valid bits of the pipeline.
// A set stall register freezes the tile, so every pipeline load and write
// enable below is qualified by advance. The start edge clears every valid bit
// in flight and blocks the loads and writes that they would make on that edge,
// so the first instruction of a run meets nothing from the last.
module tile_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_stall,
  input  logic       ctl_start,

  // Decode stage, edge n+1
  input  logic       decode_mac,
  input  logic       decode_zero,
  input  logic       decode_rotate,
  input  logic       decode_store,
  input  logic       decode_pick,
  input  logic [3:0] decode_addr_d,

  output logic       advance,
  output logic       restart,

  // Load enables of the multiply-accumulate unit
  output logic       operand_load,
  output logic       partial_load,
  output logic       sum_load,
  output logic       product_load,
  output logic       accumulate,
  output logic       clear_accumulator,
  output logic       weight_load,
  output logic       store_load,

  // Ring capture and register-file writes
  output logic       capture_load,
  output logic       pick_write,
  output logic [3:0] pick_addr,
  output logic [2:0] result_lanes,
  output logic [3:0] result_addr
);

  logic       stall_stage2;
  logic       start_stage2;
  logic       proceed;
  logic [5:2] mac_valid;
  logic [6:2] rotate_valid;
  logic [6:2] store_valid;
  logic [3:2] pick_valid;
  logic [5:2] zero;
  logic [3:0] addr_d [2:6];

  // Stage-2 control registers, never frozen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_stage2 <= 1'b1;
      start_stage2 <= 1'b0;
    end else begin
      stall_stage2 <= ctl_stall;
      start_stage2 <= ctl_start;
    end
  end

  assign advance = !stall_stage2;
  assign restart = start_stage2;

  // Valid bits, edges n+2 to n+6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_valid <= '0;
      rotate_valid <= '0;
      store_valid <= '0;
      pick_valid <= '0;
    end else if (advance) begin
      if (restart) begin
        mac_valid <= '0;
        rotate_valid <= '0;
        store_valid <= '0;
        pick_valid <= '0;
      end else begin
        mac_valid <= {mac_valid[4:2], decode_mac};
        rotate_valid <= {rotate_valid[5:2], decode_rotate};
        store_valid <= {store_valid[5:2], decode_store};
        pick_valid <= {pick_valid[2], decode_pick};
      end
    end
  end

  // Operation qualifier and destination entry
  always_ff @(posedge clk) begin
    if (advance) begin
      zero <= {zero[4:2], decode_zero};
      addr_d[2] <= decode_addr_d;
      addr_d[3] <= addr_d[2];
      addr_d[4] <= addr_d[3];
      addr_d[5] <= addr_d[4];
      addr_d[6] <= addr_d[5];
    end
  end

  // Load enables, each for the edge after its stage
  assign proceed = advance & !restart;
  assign operand_load = proceed & (decode_mac | decode_rotate);
  assign partial_load = proceed & (mac_valid[2] | rotate_valid[2]);
  assign sum_load = proceed & (mac_valid[3] | rotate_valid[3]);
  assign product_load = proceed & (mac_valid[4] | rotate_valid[4]);
  assign accumulate = proceed & mac_valid[5];
  assign clear_accumulator = zero[5];
  assign weight_load = proceed & rotate_valid[5];
  assign store_load = proceed & store_valid[5];

  // Capture on n+3, pick written on n+4, results written on n+7
  assign capture_load = proceed & pick_valid[2];
  assign pick_write = proceed & pick_valid[3];
  assign pick_addr = addr_d[3];
  assign result_lanes = {{2{proceed & store_valid[6]}}, proceed & (store_valid[6] | rotate_valid[6])};
  assign result_addr = addr_d[6];

endmodule
