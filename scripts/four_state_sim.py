# Four-state simulation of rxbf_cluster in Icarus: no control output may be unknown after reset
#   python3 scripts/four_state_sim.py [--rtl DIR] [--case DIR] [--work DIR]
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CONTROL_OUTPUTS = ["smp_ready", "beam_valid", "cfg_ack", "cfg_error", "scan_out"]
CELL_MODELS = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")) / \
    "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
REGION_RF = "2"
FRAMES = 2
SIMULATION_TIMEOUT_S = 600

BENCH = """\
`timescale 1ps/1ps
// Written by scripts/four_state_sim.py for each run
module four_state_tb;

  localparam int CONFIG_WORDS = @CONFIG_WORDS@;
  localparam int SAMPLES = @SAMPLES@;
  localparam int HANDSHAKE_LIMIT = 400;
  localparam longint WATCHDOG_PS = 4000 * 1111;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic        smp_first = 1'b0;
  logic [31:0] smp_data = '0;
  logic        beam_valid;
  logic        beam_ready = 1'b1;
  logic [63:0] beam_data;
  logic        cfg_clk = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_error;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic [47:0] config_words [0:CONFIG_WORDS-1];
  logic [32:0] sample_words [0:SAMPLES-1];

  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;
  longint core_edges = 0;
  longint cfg_edges = 0;
  int unknown_count = 0;
  int beams = 0;
  int acks = 0;
  int errors = 0;
  int samples_taken = 0;
  bit stopped_seen = 1'b0;
  bit [4:0] reported = '0;

  rxbf_cluster dut (.*);

  // Clocks, 900 MHz and 100 MHz
  always #555.5 clk = !clk;
  always #5000 cfg_clk = !cfg_clk;

  // Control outputs on the core clock
  always @(posedge clk) begin
    if (core_checked) begin
      core_edges++;
      if ($isunknown(smp_ready) && first_unknown(0)) $display("UNKNOWN smp_ready = %b at %0t ps", smp_ready, $time);
      if ($isunknown(beam_valid) && first_unknown(1)) $display("UNKNOWN beam_valid = %b at %0t ps", beam_valid, $time);
      if ($isunknown(scan_out) && first_unknown(4)) $display("UNKNOWN scan_out = %b at %0t ps", scan_out, $time);
    end
    if (beam_valid === 1'b1 && beam_ready === 1'b1) beams++;
    if (smp_valid === 1'b1 && smp_ready === 1'b1) samples_taken++;
  end

  // Control outputs on the configuration clock
  always @(posedge cfg_clk) begin
    if (cfg_checked) begin
      cfg_edges++;
      if ($isunknown(cfg_ack) && first_unknown(2)) $display("UNKNOWN cfg_ack = %b at %0t ps", cfg_ack, $time);
      if ($isunknown(cfg_error) && first_unknown(3)) $display("UNKNOWN cfg_error = %b at %0t ps", cfg_error, $time);
    end
  end

  function automatic bit first_unknown(int index);
    unknown_count++;
    first_unknown = !reported[index];
    reported[index] = 1'b1;
  endfunction

  // One four-phase access; the host drives on the falling cfg_clk edge
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] data);
    int waited;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1) begin
      $display("HANG no acknowledge for address %h", addr);
      finish_run();
    end
    acks++;
    if (cfg_error === 1'b1) errors++;
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0 && waited < HANDSHAKE_LIMIT) begin
      @(negedge cfg_clk);
      waited++;
    end
  endtask

  task automatic finish_run();
    $display("SUMMARY core_edges=%0d cfg_edges=%0d unknown=%0d beams=%0d samples=%0d acks=%0d errors=%0d stopped=%0d",
             core_edges, cfg_edges, unknown_count, beams, samples_taken, acks, errors, stopped_seen);
    $finish;
  endtask

  // A run that hangs still ends with its summary
  initial begin
    #(WATCHDOG_PS);
    $display("HANG the run took longer than %0d ps", WATCHDOG_PS);
    finish_run();
  end

  initial begin
    int index;
    int waited;
    logic [31:0] status;

    $readmemh("@CONFIG_FILE@", config_words);
    $readmemh("@SAMPLE_FILE@", sample_words);

    // Both resets, checked from their third and second edges on
    repeat (3) @(posedge clk);
    core_checked = 1'b1;
    repeat (2) @(posedge cfg_clk);
    cfg_checked = 1'b1;
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    // Loop program and start offsets; the register file stays unknown
    for (index = 0; index < CONFIG_WORDS; index++) begin
      access(1'b1, config_words[index][47:32], config_words[index][31:0]);
    end

    // Run over the frames, then stop and drain
    access(1'b1, 16'h0000, 32'h1);
    index = 0;
    while (index < SAMPLES) begin
      @(negedge clk);
      smp_valid = 1'b1;
      smp_first = sample_words[index][32];
      smp_data = sample_words[index][31:0];
      @(posedge clk);
      if (smp_ready === 1'b1) index++;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    access(1'b1, 16'h0000, 32'h0);
    waited = 0;
    while (!stopped_seen && waited < 40) begin
      access(1'b0, 16'h0004, 32'h0);
      stopped_seen = (cfg_rdata[0] === 1'b1);
      waited++;
    end
    repeat (50) @(posedge clk);
    finish_run();
  end

endmodule
"""


def rtl_files(rtl_dir, work):
    # The list and order of the sign-off configuration, taken from rtl_dir. The
    # assertion module is replaced by its port list alone, because Icarus 13
    # does not parse concurrent assertions; the main bench runs them.
    design = json.loads(Path("designs/rxbf_cluster.json").read_text())
    files = []
    for name in design["files"]:
        path = rtl_dir / Path(name).name
        if not path.is_file():
            raise SystemExit(f"four-state: FAIL, no RTL file {path}")
        if path.name == "cluster_assertions.sv":
            header = re.search(r"^module\s+cluster_assertions\b.*?\);", path.read_text(), re.S | re.M)
            if header is None:
                raise SystemExit(f"four-state: FAIL, cannot read the port list of {path}")
            path = work / "cluster_assertions_ports.sv"
            path.write_text(header.group(0) + "\nendmodule\n")
        files.append(path)
    if files[0].name != "rxbf_pkg.sv":
        raise SystemExit("four-state: FAIL, the package is not the first RTL file")
    return files


def prepare_case(case_dir, work):
    # Loop-store and offset writes only, and the first frames of samples
    configs = [line.split()[0] for line in (case_dir / "config.hex").read_text().splitlines() if line.strip()]
    configs = [word for word in configs if word[0] != REGION_RF]
    samples = [line.split()[0] for line in (case_dir / "samples.hex").read_text().splitlines() if line.strip()]
    samples = samples[:64 * FRAMES]
    if not configs or len(samples) < 64 * FRAMES or int(samples[0], 16) >> 32 != 1:
        raise SystemExit(f"four-state: FAIL, {case_dir} has no program or no {FRAMES} whole frames")
    (work / "config.hex").write_text("\n".join(configs) + "\n")
    (work / "samples.hex").write_text("\n".join(samples) + "\n")
    return len(configs), len(samples)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--case", type=Path, default=Path("tests/cases/workload"))
    parser.add_argument("--work", type=Path, default=Path("build/four_state"))
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    if not CELL_MODELS.is_file():
        raise SystemExit(f"four-state: FAIL, no cell models at {CELL_MODELS}")

    # Bench
    files = rtl_files(arguments.rtl, work)
    config_count, sample_count = prepare_case(arguments.case, work)
    bench = BENCH.replace("@CONFIG_WORDS@", str(config_count)).replace("@SAMPLES@", str(sample_count))
    bench = bench.replace("@CONFIG_FILE@", str(work / "config.hex")).replace("@SAMPLE_FILE@", str(work / "samples.hex"))
    (work / "four_state_tb.sv").write_text(bench)

    # Compile and run
    # Icarus ignores specify blocks without -gspecify, so the cell models' timing
    # checks, which it only partly supports, print a warning and nothing more.
    image = work / "four_state.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb",
               *map(str, files), str(CELL_MODELS), str(work / "four_state_tb.sv")]
    compiled = subprocess.run(command, capture_output=True, text=True)
    (work / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stdout + compiled.stderr)
        raise SystemExit("four-state: FAIL, Icarus did not compile the bench")
    try:
        run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=SIMULATION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise SystemExit(f"four-state: FAIL, the simulation ran past {SIMULATION_TIMEOUT_S} s")
    (work / "run.log").write_text(run.stdout + run.stderr)

    # Verdict
    unknown = re.findall(r"^UNKNOWN (\S+) = (\S+) at (\d+) ps", run.stdout, re.M)
    summary = re.search(r"^SUMMARY core_edges=(\d+) cfg_edges=(\d+) unknown=(\d+) beams=(\d+) samples=(\d+) "
                        r"acks=(\d+) errors=(\d+) stopped=(\d+)$", run.stdout, re.M)
    hangs = re.findall(r"^HANG (.*)$", run.stdout, re.M)
    for name, value, time in unknown:
        print(f"unknown  {name} = {value} first at {int(time) / 1000:.1f} ns")
    if run.returncode != 0 or summary is None:
        print(run.stdout[-2000:] + run.stderr[-2000:])
        raise SystemExit("four-state: FAIL, the simulation ended without its summary")
    core_edges, cfg_edges, unknown_count, beams, samples, acks, errors, stopped = map(int, summary.groups())
    print(f"checked  {', '.join(CONTROL_OUTPUTS)} on {core_edges} clk and {cfg_edges} cfg_clk edges, "
          f"from the third clk and second cfg_clk edge of reset")
    print(f"run      {acks} register accesses ({errors} refused), {samples} samples in, {beams} beams out, "
          f"{'stopped after the drain' if stopped else 'never reported stopped'}")
    problems = [f"the bench hung ({hang})" for hang in hangs]
    if unknown_count:
        problems.append(f"{unknown_count} unknown samples on {', '.join(sorted({name for name, _, _ in unknown}))}")
    if samples < sample_count or beams < 4 * FRAMES or not stopped:
        problems.append(f"the run did not take {sample_count} samples, give {4 * FRAMES} beams and stop")
    if problems:
        print("four-state: FAIL, " + "; ".join(problems))
        sys.exit(1)
    print("four-state: PASS")


main()
