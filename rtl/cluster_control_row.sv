// Stage-1 control registers, stage-2 reset and write bus copy of one tile row
module cluster_control_row
  import rxbf_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_stage1_n,

  // From the sequencer and register core
  input  logic               stall_decision,
  input  logic               start_decision,
  input  logic [1:0]         wr_en_in,
  input  logic               wr_target_in,
  input  logic [3:0]         wr_addr_in,
  input  logic [1:0]         wr_lane_in,
  input  logic [INSTR_W-1:0] wr_data_in,

  // To the two tiles and the stops of the row
  output logic               rst_n,
  output logic               stall,
  output logic               start,
  output logic [1:0]         wr_en,
  output logic               wr_target,
  output logic [3:0]         wr_addr,
  output logic [1:0]         wr_lane,
  output logic [INSTR_W-1:0] wr_data
);

  logic bus_clk;

  // Stage-2 reset
  always_ff @(posedge clk) begin
    rst_n <= rst_stage1_n;
  end

  // Stage-1 stall and start, write enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b1;
      start <= 1'b0;
      wr_en <= '0;
    end else begin
      stall <= stall_decision;
      start <= start_decision;
      wr_en <= wr_en_in;
    end
  end

  // Write bus copy
  rxbf_clock_gate u_bus_gate (
    .clk        (clk),
    .enable     (|wr_en_in),
    .test_enable(scan_en),
    .gated_clk  (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    wr_target <= wr_target_in;
    wr_addr <= wr_addr_in;
    wr_lane <= wr_lane_in;
    wr_data <= wr_data_in;
  end

endmodule
