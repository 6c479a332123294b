// Hardened DSP tile of the beamforming ring
module rxbf_tile
  import rxbf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Ring
  input  logic [WORD_W-1:0]    ring_in,
  output logic [WORD_W-1:0]    ring_out,
  output logic                 ring_inject,

  // Control pipeline, stage 1
  input  logic                 ctl_stall,
  input  logic                 ctl_start,

  // Configuration writes
  input  logic                 wr_en,
  input  logic                 wr_target,
  input  logic [3:0]           wr_addr,
  input  logic [1:0]           wr_lane,
  input  logic [INSTR_W-1:0]   wr_data,

  // Scan
  input  logic                 scan_en,
  input  logic [SCAN_TILE-1:0] scan_in,
  output logic [SCAN_TILE-1:0] scan_out
);

  logic                advance;
  logic                restart;
  logic                decode_mac;
  logic                decode_zero;
  logic                decode_rotate;
  logic                decode_store;
  logic                decode_pick;
  logic                decode_inject;
  logic                decode_use_base;
  logic                decode_base_lane;
  logic [3:0]          decode_addr_a;
  logic [3:0]          decode_addr_b;
  logic [3:0]          decode_addr_c;
  logic [3:0]          decode_addr_d;
  logic                operand_load;
  logic                partial_load;
  logic                sum_load;
  logic                product_load;
  logic                accumulate;
  logic                clear_accumulator;
  logic                weight_load;
  logic                store_load;
  logic                capture_load;
  logic                pick_write;
  logic [3:0]          pick_addr;
  logic [2:0]          result_lanes;
  logic [3:0]          result_addr;
  logic [WORD_W-1:0]   captured;
  logic [WORD_W-1:0]   result;
  logic [LANE_W-1:0]   read_data_a;
  logic [2*LANE_W-1:0] read_data_b;
  logic [WORD_W-1:0]   read_data_c;

  tile_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .ctl_stall        (ctl_stall),
    .ctl_start        (ctl_start),
    .decode_mac       (decode_mac),
    .decode_zero      (decode_zero),
    .decode_rotate    (decode_rotate),
    .decode_store     (decode_store),
    .decode_pick      (decode_pick),
    .decode_addr_d    (decode_addr_d),
    .advance          (advance),
    .restart          (restart),
    .operand_load     (operand_load),
    .partial_load     (partial_load),
    .sum_load         (sum_load),
    .product_load     (product_load),
    .accumulate       (accumulate),
    .clear_accumulator(clear_accumulator),
    .weight_load      (weight_load),
    .store_load       (store_load),
    .capture_load     (capture_load),
    .pick_write       (pick_write),
    .pick_addr        (pick_addr),
    .result_lanes     (result_lanes),
    .result_addr      (result_addr)
  );

  tile_loop u_loop (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .advance         (advance),
    .restart         (restart),
    .config_enable   (wr_en),
    .config_target   (wr_target),
    .config_addr     (wr_addr),
    .config_lane     (wr_lane),
    .config_data     (wr_data),
    .decode_mac      (decode_mac),
    .decode_zero     (decode_zero),
    .decode_rotate   (decode_rotate),
    .decode_store    (decode_store),
    .decode_pick     (decode_pick),
    .decode_inject   (decode_inject),
    .decode_use_base (decode_use_base),
    .decode_base_lane(decode_base_lane),
    .decode_addr_a   (decode_addr_a),
    .decode_addr_b   (decode_addr_b),
    .decode_addr_c   (decode_addr_c),
    .decode_addr_d   (decode_addr_d)
  );

  tile_regfile u_regfile (
    .clk          (clk),
    .scan_en      (scan_en),
    .config_enable(wr_en),
    .config_target(wr_target),
    .config_addr  (wr_addr),
    .config_lane  (wr_lane),
    .config_data  (wr_data),
    .pick_write   (pick_write),
    .pick_addr    (pick_addr),
    .pick_data    (captured),
    .result_lanes (result_lanes),
    .result_addr  (result_addr),
    .result_data  (result),
    .read_addr_a  (decode_addr_a),
    .read_addr_b  (decode_addr_b),
    .read_addr_c  (decode_addr_c),
    .read_data_a  (read_data_a),
    .read_data_b  (read_data_b),
    .read_data_c  (read_data_c)
  );

  tile_cmac u_cmac (
    .clk              (clk),
    .scan_en          (scan_en),
    .operand_load     (operand_load),
    .rotate           (decode_rotate),
    .use_base         (decode_use_base),
    .base_lane        (decode_base_lane),
    .read_a           (read_data_a),
    .read_b           (read_data_b),
    .read_c           (read_data_c[2*LANE_W-1:0]),
    .partial_load     (partial_load),
    .sum_load         (sum_load),
    .product_load     (product_load),
    .accumulate       (accumulate),
    .clear_accumulator(clear_accumulator),
    .weight_load      (weight_load),
    .store_load       (store_load),
    .result           (result)
  );

  tile_ring_port u_ring_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .advance      (advance),
    .restart      (restart),
    .decode_inject(decode_inject),
    .inject_word  (read_data_c),
    .ring_out     (ring_out),
    .ring_inject  (ring_inject),
    .capture_load (capture_load),
    .ring_in      (ring_in),
    .captured     (captured)
  );

  // Chains are stitched after synthesis, which also drives these outputs
  assign scan_out = '0;

endmodule
