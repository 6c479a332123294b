// Register file of 16 entries of 80 bits, in lanes of 32, 32 and 16 bits.
// Every lane of every entry has its own clock gate, opened by a write to it.
// Write port 0 takes a configuration write, which has priority, or a pick,
// and write port 1 takes ROT and STORE results and wins over port 0 on a lane
// that both write. The three read ports are plain multiplexers on the flops.
module tile_regfile
  import rxbf_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,

  // Configuration writes
  input  logic                config_enable,
  input  logic                config_target,
  input  logic [3:0]          config_addr,
  input  logic [1:0]          config_lane,
  input  logic [LANE_W-1:0]   config_data,

  // Write port 0, pick
  input  logic                pick_write,
  input  logic [3:0]          pick_addr,
  input  logic [WORD_W-1:0]   pick_data,

  // Write port 1, ROT and STORE
  input  logic [2:0]          result_lanes,
  input  logic [3:0]          result_addr,
  input  logic [WORD_W-1:0]   result_data,

  // Read ports
  input  logic [3:0]          read_addr_a,
  input  logic [3:0]          read_addr_b,
  input  logic [3:0]          read_addr_c,
  output logic [LANE_W-1:0]   read_data_a,
  output logic [2*LANE_W-1:0] read_data_b,
  output logic [WORD_W-1:0]   read_data_c
);

  localparam int HIGH_W = WORD_W - 2 * LANE_W;

  logic                config_write;
  logic [2:0]          config_lanes;
  logic [WORD_W-1:0]   config_word;
  logic [2:0]          port0_lanes;
  logic [3:0]          port0_addr;
  logic [WORD_W-1:0]   port0_data;
  logic [LANE_W-1:0]   lane0 [ENTRIES];
  logic [LANE_W-1:0]   lane1 [ENTRIES];
  logic [HIGH_W-1:0]   lane2 [ENTRIES];

  // Port 0 selection
  assign config_write = config_enable & (config_target == WR_TARGET_RF);

  assign config_lanes = {config_lane == 2'd2, config_lane == 2'd1, config_lane == 2'd0};
  assign config_word = {config_data[HIGH_W-1:0], config_data, config_data};
  assign port0_lanes = config_write ? config_lanes : {3{pick_write}};
  assign port0_addr = config_write ? config_addr : pick_addr;
  assign port0_data = config_write ? config_word : pick_data;

  // Storage
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [2:0] port0_hit;
    logic [2:0] port1_hit;
    logic [2:0] lane_clk;
    logic [WORD_W-1:0] write_data;

    assign port0_hit = port0_lanes & {3{port0_addr == 4'(entry)}};
    assign port1_hit = result_lanes & {3{result_addr == 4'(entry)}};

    assign write_data[LANE_W-1:0] = port1_hit[0] ? result_data[LANE_W-1:0] : port0_data[LANE_W-1:0];
    assign write_data[2*LANE_W-1:LANE_W] = port1_hit[1] ? result_data[2*LANE_W-1:LANE_W] : port0_data[2*LANE_W-1:LANE_W];
    assign write_data[WORD_W-1:2*LANE_W] = port1_hit[2] ? result_data[WORD_W-1:2*LANE_W] : port0_data[WORD_W-1:2*LANE_W];

    for (genvar lane = 0; lane < 3; lane++) begin : g_lane
      rxbf_clock_gate u_gate (
        .clk        (clk),
        .enable     (port0_hit[lane] | port1_hit[lane]),
        .test_enable(scan_en),
        .gated_clk  (lane_clk[lane])
      );
    end

    logic [LANE_W-1:0] stored0;
    logic [LANE_W-1:0] stored1;
    logic [HIGH_W-1:0] stored2;

    always_ff @(posedge lane_clk[0]) begin
      stored0 <= write_data[LANE_W-1:0];
    end

    always_ff @(posedge lane_clk[1]) begin
      stored1 <= write_data[2*LANE_W-1:LANE_W];
    end

    always_ff @(posedge lane_clk[2]) begin
      stored2 <= write_data[WORD_W-1:2*LANE_W];
    end

    assign lane0[entry] = stored0;
    assign lane1[entry] = stored1;
    assign lane2[entry] = stored2;
  end

  // Read ports
  assign read_data_a = lane0[read_addr_a];
  assign read_data_b = {lane1[read_addr_b], lane0[read_addr_b]};
  assign read_data_c = {lane2[read_addr_c], lane1[read_addr_c], lane0[read_addr_c]};

endmodule
