// Receive beamforming cluster with sixteen tiles on a 17-stop ring and the spine.
// Control leaves the sequencer as a stall and a start decision, is registered
// once for each tile row and again beside every stop and inside every tile, so
// the whole cluster freezes and starts on the same edge. Row r holds tiles r
// and 15-r with their stops. Stop 16, the ingest and the beam adder sit at the
// north end and take their control from row 0.
module rxbf_cluster
  import rxbf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Sample ingest, north edge
  input  logic                smp_valid,
  output logic                smp_ready,
  input  logic                smp_first,
  input  logic [LANE_W-1:0]   smp_data,

  // Beam output, south edge
  output logic                beam_valid,
  input  logic                beam_ready,
  output logic [63:0]         beam_data,

  // Register port, east edge
  input  logic                cfg_clk,
  input  logic                cfg_rst_n,
  input  logic                cfg_req,
  input  logic                cfg_write,
  input  logic [15:0]         cfg_addr,
  input  logic [31:0]         cfg_wdata,
  output logic                cfg_ack,
  output logic [31:0]         cfg_rdata,
  output logic                cfg_error,

  // Scan
  input  logic                scan_en,
  input  logic [SCAN_TOP-1:0] scan_in,
  output logic [SCAN_TOP-1:0] scan_out
);

  localparam int ROWS = TILES / 2;

  // Reset pipeline
  logic                             rst_stage1_n;
  logic                             rst_north_n;
  logic                             rst_south_n;
  logic                             smp_port_open;
  logic                             beam_port_open;

  // Control pipeline and rows
  logic                             stall_decision;
  logic                             start_decision;
  logic [ROWS-1:0]                  row_rst_n;
  logic [ROWS-1:0]                  row_stall;
  logic [ROWS-1:0]                  row_start;
  logic [ROWS-1:0][1:0]             row_wr_en;
  logic [ROWS-1:0]                  row_wr_target;
  logic [ROWS-1:0][3:0]             row_wr_addr;
  logic [ROWS-1:0][1:0]             row_wr_lane;
  logic [ROWS-1:0][INSTR_W-1:0]     row_wr_data;

  // Ring
  logic [STOPS-1:0][WORD_W-1:0]     stop_word;
  logic [STOPS-1:0]                 stop_frozen;
  logic [TILES-1:0][WORD_W-1:0]     tile_ring_out;
  logic [TILES-1:0]                 tile_ring_inject;
  logic [WORD_W-1:0]                stop16_next;

  // Sequencer, ingest and beam path
  logic                             run;
  logic                             stopped;
  logic                             waiting;
  logic                             draining;
  logic [31:0]                      frames;
  logic [31:0]                      beams;
  logic [3:0]                       fifo_count;
  logic                             ingest_open;
  logic                             ingest_flush;
  logic                             inject_sample;
  logic                             framing_clear;
  logic                             framing_error;
  logic                             slot_first;
  logic                             beam_last;
  logic                             beam_done;
  logic [63:0]                      beam_word;
  logic [2:0]                       output_backlog;
  logic                             spine_busy;
  logic                             beam_written;

  // Register port
  logic                             port_request;
  logic                             port_write;
  logic [15:0]                      port_addr;
  logic [31:0]                      port_wdata;
  logic                             port_ack;
  logic [31:0]                      port_rdata;
  logic                             port_error;
  logic [TILES-1:0]                 wr_en;
  logic                             wr_target;
  logic [3:0]                       wr_addr;
  logic [1:0]                       wr_lane;
  logic [INSTR_W-1:0]               wr_data;

  // Reset pipeline
  cluster_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage1_n       (rst_stage1_n),
    .north_n        (rst_north_n),
    .south_n        (rst_south_n),
    .north_port_open(smp_port_open),
    .south_port_open(beam_port_open)
  );

  // Sequencer
  cluster_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_north_n),
    .stall_stage1  (row_stall[0]),
    .start_stage1  (row_start[0]),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .run           (run),
    .stopped       (stopped),
    .waiting       (waiting),
    .draining      (draining),
    .frames        (frames),
    .beams         (beams),
    .fifo_count    (fifo_count),
    .ingest_open   (ingest_open),
    .ingest_flush  (ingest_flush),
    .inject_sample (inject_sample),
    .slot_first    (slot_first),
    .beam_last     (beam_last),
    .beam_done     (beam_done),
    .output_backlog(output_backlog),
    .spine_busy    (spine_busy),
    .beam_written  (beam_written)
  );

  // Sample ingest
  cluster_ingest u_ingest (
    .clk          (clk),
    .rst_n        (rst_north_n),
    .port_open    (smp_port_open),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_first    (smp_first),
    .smp_data     (smp_data),
    .stall        (row_stall[0]),
    .open_next    (ingest_open),
    .flush        (ingest_flush),
    .inject_sample(inject_sample),
    .count        (fifo_count),
    .inject_word  (stop16_next),
    .framing_clear(framing_clear),
    .framing_error(framing_error)
  );

  // Control rows, north to south
  cluster_control_row u_row_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_stage1_n  (rst_stage1_n),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .wr_en_in      ({wr_en[15], wr_en[0]}),
    .wr_target_in  (wr_target),
    .wr_addr_in    (wr_addr),
    .wr_lane_in    (wr_lane),
    .wr_data_in    (wr_data),
    .rst_n         (row_rst_n[0]),
    .stall         (row_stall[0]),
    .start         (row_start[0]),
    .wr_en         (row_wr_en[0]),
    .wr_target     (row_wr_target[0]),
    .wr_addr       (row_wr_addr[0]),
    .wr_lane       (row_wr_lane[0]),
    .wr_data       (row_wr_data[0])
  );

  cluster_control_row u_row_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_stage1_n  (rst_stage1_n),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .wr_en_in      ({wr_en[14], wr_en[1]}),
    .wr_target_in  (wr_target),
    .wr_addr_in    (wr_addr),
    .wr_lane_in    (wr_lane),
    .wr_data_in    (wr_data),
    .rst_n         (row_rst_n[1]),
    .stall         (row_stall[1]),
    .start         (row_start[1]),
    .wr_en         (row_wr_en[1]),
    .wr_target     (row_wr_target[1]),
    .wr_addr       (row_wr_addr[1]),
    .wr_lane       (row_wr_lane[1]),
    .wr_data       (row_wr_data[1])
  );

  cluster_control_row u_row_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_stage1_n  (rst_stage1_n),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .wr_en_in      ({wr_en[13], wr_en[2]}),
    .wr_target_in  (wr_target),
    .wr_addr_in    (wr_addr),
    .wr_lane_in    (wr_lane),
    .wr_data_in    (wr_data),
    .rst_n         (row_rst_n[2]),
    .stall         (row_stall[2]),
    .start         (row_start[2]),
    .wr_en         (row_wr_en[2]),
    .wr_target     (row_wr_target[2]),
    .wr_addr       (row_wr_addr[2]),
    .wr_lane       (row_wr_lane[2]),
    .wr_data       (row_wr_data[2])
  );

  cluster_control_row u_row_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_stage1_n  (rst_stage1_n),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .wr_en_in      ({wr_en[12], wr_en[3]}),
    .wr_target_in  (wr_target),
    .wr_addr_in    (wr_addr),
    .wr_lane_in    (wr_lane),
    .wr_data_in    (wr_data),
    .rst_n         (row_rst_n[3]),
    .stall         (row_stall[3]),
    .start         (row_start[3]),
    .wr_en         (row_wr_en[3]),
    .wr_target     (row_wr_target[3]),
    .wr_addr       (row_wr_addr[3]),
    .wr_lane       (row_wr_lane[3]),
    .wr_data       (row_wr_data[3])
  );

  cluster_control_row u_row_4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_stage1_n  (rst_stage1_n),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .wr_en_in      ({wr_en[11], wr_en[4]}),
    .wr_target_in  (wr_target),
    .wr_addr_in    (wr_addr),
    .wr_lane_in    (wr_lane),
    .wr_data_in    (wr_data),
    .rst_n         (row_rst_n[4]),
    .stall         (row_stall[4]),
    .start         (row_start[4]),
    .wr_en         (row_wr_en[4]),
    .wr_target     (row_wr_target[4]),
    .wr_addr       (row_wr_addr[4]),
    .wr_lane       (row_wr_lane[4]),
    .wr_data       (row_wr_data[4])
  );

  cluster_control_row u_row_5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_stage1_n  (rst_stage1_n),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .wr_en_in      ({wr_en[10], wr_en[5]}),
    .wr_target_in  (wr_target),
    .wr_addr_in    (wr_addr),
    .wr_lane_in    (wr_lane),
    .wr_data_in    (wr_data),
    .rst_n         (row_rst_n[5]),
    .stall         (row_stall[5]),
    .start         (row_start[5]),
    .wr_en         (row_wr_en[5]),
    .wr_target     (row_wr_target[5]),
    .wr_addr       (row_wr_addr[5]),
    .wr_lane       (row_wr_lane[5]),
    .wr_data       (row_wr_data[5])
  );

  cluster_control_row u_row_6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_stage1_n  (rst_stage1_n),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .wr_en_in      ({wr_en[9], wr_en[6]}),
    .wr_target_in  (wr_target),
    .wr_addr_in    (wr_addr),
    .wr_lane_in    (wr_lane),
    .wr_data_in    (wr_data),
    .rst_n         (row_rst_n[6]),
    .stall         (row_stall[6]),
    .start         (row_start[6]),
    .wr_en         (row_wr_en[6]),
    .wr_target     (row_wr_target[6]),
    .wr_addr       (row_wr_addr[6]),
    .wr_lane       (row_wr_lane[6]),
    .wr_data       (row_wr_data[6])
  );

  cluster_control_row u_row_7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .rst_stage1_n  (rst_stage1_n),
    .stall_decision(stall_decision),
    .start_decision(start_decision),
    .wr_en_in      ({wr_en[8], wr_en[7]}),
    .wr_target_in  (wr_target),
    .wr_addr_in    (wr_addr),
    .wr_lane_in    (wr_lane),
    .wr_data_in    (wr_data),
    .rst_n         (row_rst_n[7]),
    .stall         (row_stall[7]),
    .start         (row_start[7]),
    .wr_en         (row_wr_en[7]),
    .wr_target     (row_wr_target[7]),
    .wr_addr       (row_wr_addr[7]),
    .wr_lane       (row_wr_lane[7]),
    .wr_data       (row_wr_data[7])
  );

  // Ring stops
  cluster_ring_stop u_stop_0 (
    .clk        (clk),
    .rst_n      (row_rst_n[0]),
    .stall      (row_stall[0]),
    .ring_prev  (stop_word[16]),
    .inject_word(tile_ring_out[0]),
    .inject     (tile_ring_inject[0]),
    .word       (stop_word[0]),
    .frozen     (stop_frozen[0])
  );

  cluster_ring_stop u_stop_1 (
    .clk        (clk),
    .rst_n      (row_rst_n[1]),
    .stall      (row_stall[1]),
    .ring_prev  (stop_word[0]),
    .inject_word(tile_ring_out[1]),
    .inject     (tile_ring_inject[1]),
    .word       (stop_word[1]),
    .frozen     (stop_frozen[1])
  );

  cluster_ring_stop u_stop_2 (
    .clk        (clk),
    .rst_n      (row_rst_n[2]),
    .stall      (row_stall[2]),
    .ring_prev  (stop_word[1]),
    .inject_word(tile_ring_out[2]),
    .inject     (tile_ring_inject[2]),
    .word       (stop_word[2]),
    .frozen     (stop_frozen[2])
  );

  cluster_ring_stop u_stop_3 (
    .clk        (clk),
    .rst_n      (row_rst_n[3]),
    .stall      (row_stall[3]),
    .ring_prev  (stop_word[2]),
    .inject_word(tile_ring_out[3]),
    .inject     (tile_ring_inject[3]),
    .word       (stop_word[3]),
    .frozen     (stop_frozen[3])
  );

  cluster_ring_stop u_stop_4 (
    .clk        (clk),
    .rst_n      (row_rst_n[4]),
    .stall      (row_stall[4]),
    .ring_prev  (stop_word[3]),
    .inject_word(tile_ring_out[4]),
    .inject     (tile_ring_inject[4]),
    .word       (stop_word[4]),
    .frozen     (stop_frozen[4])
  );

  cluster_ring_stop u_stop_5 (
    .clk        (clk),
    .rst_n      (row_rst_n[5]),
    .stall      (row_stall[5]),
    .ring_prev  (stop_word[4]),
    .inject_word(tile_ring_out[5]),
    .inject     (tile_ring_inject[5]),
    .word       (stop_word[5]),
    .frozen     (stop_frozen[5])
  );

  cluster_ring_stop u_stop_6 (
    .clk        (clk),
    .rst_n      (row_rst_n[6]),
    .stall      (row_stall[6]),
    .ring_prev  (stop_word[5]),
    .inject_word(tile_ring_out[6]),
    .inject     (tile_ring_inject[6]),
    .word       (stop_word[6]),
    .frozen     (stop_frozen[6])
  );

  cluster_ring_stop u_stop_7 (
    .clk        (clk),
    .rst_n      (row_rst_n[7]),
    .stall      (row_stall[7]),
    .ring_prev  (stop_word[6]),
    .inject_word(tile_ring_out[7]),
    .inject     (tile_ring_inject[7]),
    .word       (stop_word[7]),
    .frozen     (stop_frozen[7])
  );

  cluster_ring_stop u_stop_8 (
    .clk        (clk),
    .rst_n      (row_rst_n[7]),
    .stall      (row_stall[7]),
    .ring_prev  (stop_word[7]),
    .inject_word(tile_ring_out[8]),
    .inject     (tile_ring_inject[8]),
    .word       (stop_word[8]),
    .frozen     (stop_frozen[8])
  );

  cluster_ring_stop u_stop_9 (
    .clk        (clk),
    .rst_n      (row_rst_n[6]),
    .stall      (row_stall[6]),
    .ring_prev  (stop_word[8]),
    .inject_word(tile_ring_out[9]),
    .inject     (tile_ring_inject[9]),
    .word       (stop_word[9]),
    .frozen     (stop_frozen[9])
  );

  cluster_ring_stop u_stop_10 (
    .clk        (clk),
    .rst_n      (row_rst_n[5]),
    .stall      (row_stall[5]),
    .ring_prev  (stop_word[9]),
    .inject_word(tile_ring_out[10]),
    .inject     (tile_ring_inject[10]),
    .word       (stop_word[10]),
    .frozen     (stop_frozen[10])
  );

  cluster_ring_stop u_stop_11 (
    .clk        (clk),
    .rst_n      (row_rst_n[4]),
    .stall      (row_stall[4]),
    .ring_prev  (stop_word[10]),
    .inject_word(tile_ring_out[11]),
    .inject     (tile_ring_inject[11]),
    .word       (stop_word[11]),
    .frozen     (stop_frozen[11])
  );

  cluster_ring_stop u_stop_12 (
    .clk        (clk),
    .rst_n      (row_rst_n[3]),
    .stall      (row_stall[3]),
    .ring_prev  (stop_word[11]),
    .inject_word(tile_ring_out[12]),
    .inject     (tile_ring_inject[12]),
    .word       (stop_word[12]),
    .frozen     (stop_frozen[12])
  );

  cluster_ring_stop u_stop_13 (
    .clk        (clk),
    .rst_n      (row_rst_n[2]),
    .stall      (row_stall[2]),
    .ring_prev  (stop_word[12]),
    .inject_word(tile_ring_out[13]),
    .inject     (tile_ring_inject[13]),
    .word       (stop_word[13]),
    .frozen     (stop_frozen[13])
  );

  cluster_ring_stop u_stop_14 (
    .clk        (clk),
    .rst_n      (row_rst_n[1]),
    .stall      (row_stall[1]),
    .ring_prev  (stop_word[13]),
    .inject_word(tile_ring_out[14]),
    .inject     (tile_ring_inject[14]),
    .word       (stop_word[14]),
    .frozen     (stop_frozen[14])
  );

  cluster_ring_stop u_stop_15 (
    .clk        (clk),
    .rst_n      (row_rst_n[0]),
    .stall      (row_stall[0]),
    .ring_prev  (stop_word[14]),
    .inject_word(tile_ring_out[15]),
    .inject     (tile_ring_inject[15]),
    .word       (stop_word[15]),
    .frozen     (stop_frozen[15])
  );

  cluster_ring_stop u_stop_16 (
    .clk        (clk),
    .rst_n      (row_rst_n[0]),
    .stall      (row_stall[0]),
    .ring_prev  (stop_word[15]),
    .inject_word(stop16_next),
    .inject     (1'b1),
    .word       (stop_word[16]),
    .frozen     (stop_frozen[16])
  );

  // Tiles
  rxbf_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (row_rst_n[0]),
    .ring_in    (stop_word[16]),
    .ring_out   (tile_ring_out[0]),
    .ring_inject(tile_ring_inject[0]),
    .ctl_stall  (row_stall[0]),
    .ctl_start  (row_start[0]),
    .wr_en      (row_wr_en[0][0]),
    .wr_target  (row_wr_target[0]),
    .wr_addr    (row_wr_addr[0]),
    .wr_lane    (row_wr_lane[0]),
    .wr_data    (row_wr_data[0]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (row_rst_n[1]),
    .ring_in    (stop_word[0]),
    .ring_out   (tile_ring_out[1]),
    .ring_inject(tile_ring_inject[1]),
    .ctl_stall  (row_stall[1]),
    .ctl_start  (row_start[1]),
    .wr_en      (row_wr_en[1][0]),
    .wr_target  (row_wr_target[1]),
    .wr_addr    (row_wr_addr[1]),
    .wr_lane    (row_wr_lane[1]),
    .wr_data    (row_wr_data[1]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (row_rst_n[2]),
    .ring_in    (stop_word[1]),
    .ring_out   (tile_ring_out[2]),
    .ring_inject(tile_ring_inject[2]),
    .ctl_stall  (row_stall[2]),
    .ctl_start  (row_start[2]),
    .wr_en      (row_wr_en[2][0]),
    .wr_target  (row_wr_target[2]),
    .wr_addr    (row_wr_addr[2]),
    .wr_lane    (row_wr_lane[2]),
    .wr_data    (row_wr_data[2]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (row_rst_n[3]),
    .ring_in    (stop_word[2]),
    .ring_out   (tile_ring_out[3]),
    .ring_inject(tile_ring_inject[3]),
    .ctl_stall  (row_stall[3]),
    .ctl_start  (row_start[3]),
    .wr_en      (row_wr_en[3][0]),
    .wr_target  (row_wr_target[3]),
    .wr_addr    (row_wr_addr[3]),
    .wr_lane    (row_wr_lane[3]),
    .wr_data    (row_wr_data[3]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (row_rst_n[4]),
    .ring_in    (stop_word[3]),
    .ring_out   (tile_ring_out[4]),
    .ring_inject(tile_ring_inject[4]),
    .ctl_stall  (row_stall[4]),
    .ctl_start  (row_start[4]),
    .wr_en      (row_wr_en[4][0]),
    .wr_target  (row_wr_target[4]),
    .wr_addr    (row_wr_addr[4]),
    .wr_lane    (row_wr_lane[4]),
    .wr_data    (row_wr_data[4]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (row_rst_n[5]),
    .ring_in    (stop_word[4]),
    .ring_out   (tile_ring_out[5]),
    .ring_inject(tile_ring_inject[5]),
    .ctl_stall  (row_stall[5]),
    .ctl_start  (row_start[5]),
    .wr_en      (row_wr_en[5][0]),
    .wr_target  (row_wr_target[5]),
    .wr_addr    (row_wr_addr[5]),
    .wr_lane    (row_wr_lane[5]),
    .wr_data    (row_wr_data[5]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (row_rst_n[6]),
    .ring_in    (stop_word[5]),
    .ring_out   (tile_ring_out[6]),
    .ring_inject(tile_ring_inject[6]),
    .ctl_stall  (row_stall[6]),
    .ctl_start  (row_start[6]),
    .wr_en      (row_wr_en[6][0]),
    .wr_target  (row_wr_target[6]),
    .wr_addr    (row_wr_addr[6]),
    .wr_lane    (row_wr_lane[6]),
    .wr_data    (row_wr_data[6]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (row_rst_n[7]),
    .ring_in    (stop_word[6]),
    .ring_out   (tile_ring_out[7]),
    .ring_inject(tile_ring_inject[7]),
    .ctl_stall  (row_stall[7]),
    .ctl_start  (row_start[7]),
    .wr_en      (row_wr_en[7][0]),
    .wr_target  (row_wr_target[7]),
    .wr_addr    (row_wr_addr[7]),
    .wr_lane    (row_wr_lane[7]),
    .wr_data    (row_wr_data[7]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_8 (
    .clk        (clk),
    .rst_n      (row_rst_n[7]),
    .ring_in    (stop_word[7]),
    .ring_out   (tile_ring_out[8]),
    .ring_inject(tile_ring_inject[8]),
    .ctl_stall  (row_stall[7]),
    .ctl_start  (row_start[7]),
    .wr_en      (row_wr_en[7][1]),
    .wr_target  (row_wr_target[7]),
    .wr_addr    (row_wr_addr[7]),
    .wr_lane    (row_wr_lane[7]),
    .wr_data    (row_wr_data[7]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_9 (
    .clk        (clk),
    .rst_n      (row_rst_n[6]),
    .ring_in    (stop_word[8]),
    .ring_out   (tile_ring_out[9]),
    .ring_inject(tile_ring_inject[9]),
    .ctl_stall  (row_stall[6]),
    .ctl_start  (row_start[6]),
    .wr_en      (row_wr_en[6][1]),
    .wr_target  (row_wr_target[6]),
    .wr_addr    (row_wr_addr[6]),
    .wr_lane    (row_wr_lane[6]),
    .wr_data    (row_wr_data[6]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_10 (
    .clk        (clk),
    .rst_n      (row_rst_n[5]),
    .ring_in    (stop_word[9]),
    .ring_out   (tile_ring_out[10]),
    .ring_inject(tile_ring_inject[10]),
    .ctl_stall  (row_stall[5]),
    .ctl_start  (row_start[5]),
    .wr_en      (row_wr_en[5][1]),
    .wr_target  (row_wr_target[5]),
    .wr_addr    (row_wr_addr[5]),
    .wr_lane    (row_wr_lane[5]),
    .wr_data    (row_wr_data[5]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_11 (
    .clk        (clk),
    .rst_n      (row_rst_n[4]),
    .ring_in    (stop_word[10]),
    .ring_out   (tile_ring_out[11]),
    .ring_inject(tile_ring_inject[11]),
    .ctl_stall  (row_stall[4]),
    .ctl_start  (row_start[4]),
    .wr_en      (row_wr_en[4][1]),
    .wr_target  (row_wr_target[4]),
    .wr_addr    (row_wr_addr[4]),
    .wr_lane    (row_wr_lane[4]),
    .wr_data    (row_wr_data[4]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_12 (
    .clk        (clk),
    .rst_n      (row_rst_n[3]),
    .ring_in    (stop_word[11]),
    .ring_out   (tile_ring_out[12]),
    .ring_inject(tile_ring_inject[12]),
    .ctl_stall  (row_stall[3]),
    .ctl_start  (row_start[3]),
    .wr_en      (row_wr_en[3][1]),
    .wr_target  (row_wr_target[3]),
    .wr_addr    (row_wr_addr[3]),
    .wr_lane    (row_wr_lane[3]),
    .wr_data    (row_wr_data[3]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_13 (
    .clk        (clk),
    .rst_n      (row_rst_n[2]),
    .ring_in    (stop_word[12]),
    .ring_out   (tile_ring_out[13]),
    .ring_inject(tile_ring_inject[13]),
    .ctl_stall  (row_stall[2]),
    .ctl_start  (row_start[2]),
    .wr_en      (row_wr_en[2][1]),
    .wr_target  (row_wr_target[2]),
    .wr_addr    (row_wr_addr[2]),
    .wr_lane    (row_wr_lane[2]),
    .wr_data    (row_wr_data[2]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_14 (
    .clk        (clk),
    .rst_n      (row_rst_n[1]),
    .ring_in    (stop_word[13]),
    .ring_out   (tile_ring_out[14]),
    .ring_inject(tile_ring_inject[14]),
    .ctl_stall  (row_stall[1]),
    .ctl_start  (row_start[1]),
    .wr_en      (row_wr_en[1][1]),
    .wr_target  (row_wr_target[1]),
    .wr_addr    (row_wr_addr[1]),
    .wr_lane    (row_wr_lane[1]),
    .wr_data    (row_wr_data[1]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  rxbf_tile u_tile_15 (
    .clk        (clk),
    .rst_n      (row_rst_n[0]),
    .ring_in    (stop_word[14]),
    .ring_out   (tile_ring_out[15]),
    .ring_inject(tile_ring_inject[15]),
    .ctl_stall  (row_stall[0]),
    .ctl_start  (row_start[0]),
    .wr_en      (row_wr_en[0][1]),
    .wr_target  (row_wr_target[0]),
    .wr_addr    (row_wr_addr[0]),
    .wr_lane    (row_wr_lane[0]),
    .wr_data    (row_wr_data[0]),
    .scan_en    (scan_en),
    .scan_in    ('0),
    .scan_out   ()
  );

  // Beam adder at stop 16
  cluster_beam_adder u_beam_adder (
    .clk       (clk),
    .rst_n     (rst_north_n),
    .stall     (row_stall[0]),
    .start     (row_start[0]),
    .ring_word (stop_word[15]),
    .slot_first(slot_first),
    .beam_last (beam_last),
    .beam_done (beam_done),
    .beam_word (beam_word)
  );

  // Beam output
  cluster_beam_output u_beam_output (
    .clk       (clk),
    .rst_n     (rst_south_n),
    .port_open (beam_port_open),
    .scan_en   (scan_en),
    .beam_done (beam_done),
    .beam_word (beam_word),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data (beam_data),
    .backlog   (output_backlog),
    .spine_busy(spine_busy),
    .written   (beam_written)
  );

  // Register port
  cluster_reg_port u_reg_port (
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .cfg_error (cfg_error),
    .request   (port_request),
    .write     (port_write),
    .addr      (port_addr),
    .wdata     (port_wdata),
    .core_ack  (port_ack),
    .core_rdata(port_rdata),
    .core_error(port_error)
  );

  cluster_reg_core u_reg_core (
    .clk          (clk),
    .rst_n        (rst_north_n),
    .cfg_rst_n    (cfg_rst_n),
    .request      (port_request),
    .write        (port_write),
    .addr         (port_addr),
    .wdata        (port_wdata),
    .ack          (port_ack),
    .rdata        (port_rdata),
    .error        (port_error),
    .run          (run),
    .framing_clear(framing_clear),
    .stopped      (stopped),
    .waiting      (waiting),
    .draining     (draining),
    .framing_error(framing_error),
    .frames       (frames),
    .beams        (beams),
    .wr_en        (wr_en),
    .wr_target    (wr_target),
    .wr_addr      (wr_addr),
    .wr_lane      (wr_lane),
    .wr_data      (wr_data)
  );

  // Chains are stitched after synthesis, which also drives these outputs
  assign scan_out = '0;

  // Ring and control pipeline checks
  cluster_assertions u_assertions (
    .clk             (clk),
    .rst_n           (rst_north_n),
    .stall_decision  (stall_decision),
    .start_decision  (start_decision),
    .stop_frozen     (stop_frozen),
    .stop_words      (stop_word),
    .tile_ring_out   (tile_ring_out),
    .tile_ring_inject(tile_ring_inject),
    .stop16_next     (stop16_next)
  );

endmodule
