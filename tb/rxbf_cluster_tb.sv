// Top-level testbench of rxbf_cluster, checked against the reference model's cases
module rxbf_cluster_tb;

  // Register map
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_FRAMES = 16'h0008;
  localparam logic [15:0] ADDR_BEAMS = 16'h000C;
  localparam logic [15:0] ADDR_ID = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h5258_4246;

  localparam logic [31:0] STATUS_STOPPED = 32'h1;
  localparam logic [31:0] STATUS_FRAMING = 32'h2;
  localparam logic [31:0] STATUS_WAITING = 32'h4;
  localparam logic [31:0] STATUS_DRAINING = 32'h8;

  // Table sizes
  localparam int MAX_CONFIG = 4096;
  localparam int MAX_SAMPLES = 16384;
  localparam int MAX_BEAMS = 4096;
  localparam int FRAME = 64;

  // Bench limits
  localparam int ACK_LIMIT = 60;
  localparam int POLL_LIMIT = 60;
  localparam int PROGRESS_LIMIT = 4000;
  localparam int STOP_LIMIT = 3000;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic smp_first = 1'b0;
  logic [31:0] smp_data = '0;
  logic beam_valid;
  logic beam_ready = 1'b0;
  logic [63:0] beam_data;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_error;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  rxbf_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .beam_valid(beam_valid),
    .beam_ready(beam_ready),
    .beam_data(beam_data),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Case tables
  logic [31:0] meta_words [0:3];
  logic [47:0] config_words [0:MAX_CONFIG-1];
  logic [47:0] config2_words [0:MAX_CONFIG-1];
  logic [32:0] sample_words [0:MAX_SAMPLES-1];
  logic [47:0] beam_words [0:MAX_BEAMS-1];
  logic [47:0] beam2_words [0:MAX_BEAMS-1];
  int config_count = 0;
  int sample_count = 0;
  int beam_count = 0;
  int config2_count = 0;

  // Test selection
  string test_name = "workload";
  string case_name = "";
  int unsigned seed = 1;
  real period_ns = 1.111;
  bit period_known = 1'b0;
  real cfg_half_ns = 5.0;
  real load_period_ns = 10.0;
  string test_list [$];
  int test_index = 0;

  // Result bookkeeping
  int error_count = 0;
  int error_limit = 10;
  bit finished = 1'b0;
  longint cycle = 0;
  longint test_start_cycle = 0;
  longint watchdog_cycles = 200000;
  longint progress_cycle = 0;
  string failed_tests = "";
  int failed_errors = 0;

  // Clock hold between tests
  bit clocks_held = 1'b0;
  bit clk_parked = 1'b0;
  bit cfg_clk_parked = 1'b0;

  // Stream state, shared by the driver and the monitor
  int stream_index = 0;
  int stream_limit = 0;
  bit stream_on = 1'b0;
  bit smp_taken = 1'b0;
  bit random_valid = 1'b0;
  bit random_ready = 1'b0;
  int valid_percent = 100;
  int ready_percent = 100;
  int valid_window = 0;
  int ready_window = 0;
  bit sink_held = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Input gaps at fixed stream positions
  int gap_every = 0;
  int gap_length = 0;
  int gap_first = 0;
  int gap_count = 0;
  int gaps_made = 0;
  int gap_left = 0;
  int gap_index = -1;

  // Run state
  bit sync_pending = 1'b0;
  bit run_active = 1'b0;
  bit second_set = 1'b0;
  bit ingest_closed = 1'b1;
  int run_base_frame = 0;
  int run_samples = 0;
  int run_beams = 0;
  int run_count = 0;
  int total_beams = 0;
  bit beams_closing = 1'b0;
  bit draining_seen = 1'b0;

  // Beam timing
  longint last_beam_cycle = 0;
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;
  real window_first_ns = 0.0;
  real window_last_ns = 0.0;
  int window_first_beam = -1;
  int window_last_beam = -1;
  int window_max_gap = 0;
  int gap_check_limit = 0;

  // Port history
  // The pin history starts as if rst_n had been high, so the power-on reset counts its
  // edges from the first clk edge like any later reset. Until edge 2 of that reset the
  // beam port holds whatever its registers powered up with, and nothing on it is checked.
  logic [2:0] reset_history = 3'b111;
  bit reset_seen = 1'b0;
  bit beam_port_closed = 1'b0;
  real reset_release_ns = 0.0;
  bit beam_waiting = 1'b0;
  logic [63:0] beam_waiting_data = '0;

  // Register port history
  logic cfg_ack_before = 1'b0;
  logic cfg_req_before = 1'b0;
  logic cfg_rst_before = 1'b0;
  bit cfg_reset_seen = 1'b0;
  real last_ack_ns = 0.0;
  real cfg_idle_ns = -1.0;

  // Reporting
  function automatic void end_test();
    if (error_count == 0) begin
      $display("test %s on case %s: %0d runs, %0d beams checked", test_name, case_name, run_count, total_beams);
    end else begin
      failed_tests = failed_tests == "" ? test_name : {failed_tests, "+", test_name};
      failed_errors += error_count;
    end
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    end_test();
    for (int index = test_index + 1; index < test_list.size(); index++)
      $display("test %s not run", test_list[index]);
    if (failed_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", failed_tests, failed_errors);
    $finish;
  endfunction

  function automatic void fail(input string message);
    if (finished)
      return;
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= error_limit)
      finish_bench();
  endfunction

  function automatic void fail_now(input string message);
    if (finished)
      return;
    error_count++;
    $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    finish_bench();
  endfunction

  // Our own xorshift keeps every simulator, and every random start of a gate-level run,
  // on the same sequence.
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Clocks
  initial begin
    real high_ns;
    real low_ns;

    if ($value$plusargs("period_ns=%f", period_ns))
      period_known = 1'b1;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
      if (clocks_held) begin
        clk_parked = 1'b1;
        wait (!clocks_held);
        clk_parked = 1'b0;
      end
    end
  end

  // cfg_clk starts at an odd offset, so its edges sweep slowly across clk. The case
  // configuration may be loaded on a faster cfg_clk (+load_period_ns) to save simulation
  // time, and every other access runs at 10 ns.
  initial begin
    forever begin
      #3.217;
      do begin
        #(cfg_half_ns) cfg_clk = 1'b1;
        #(cfg_half_ns) cfg_clk = 1'b0;
      end while (!clocks_held);
      cfg_clk_parked = 1'b1;
      wait (!clocks_held);
      cfg_clk_parked = 1'b0;
    end
  end

  // Expected beam of the current run
  function automatic logic [63:0] expected_beam(input int index);
    int frame;
    int beam;
    int line;
    logic [47:0] value;

    frame = index / 4;
    beam = index % 4;
    line = 4 * (run_base_frame + frame) + beam;
    if (line >= beam_count) begin
      fail($sformatf("beam %0d of the run lies beyond the %0d expected beams", index, beam_count));
      return '0;
    end
    value = second_set ? beam2_words[line] : beam_words[line];
    return {frame[13:0], beam[1:0], value};
  endfunction

  // Sample transfer
  function automatic void take_sample(input logic first);
    if (sync_pending) begin
      if (first) begin
        if (stream_index % FRAME != 0)
          fail($sformatf("run synchronised on stream sample %0d, which is not a channel 0", stream_index));
        sync_pending = 1'b0;
        run_active = 1'b1;
        run_base_frame = stream_index / FRAME;
        run_samples = 1;
        run_beams = 0;
        run_count++;
        $display("run %0d starts at stream frame %0d, cycle %0d", run_count, run_base_frame, cycle);
      end
    end else if (run_active) begin
      run_samples++;
    end else begin
      fail($sformatf("sample %0d accepted outside a run", stream_index));
    end
    stream_index++;
    smp_taken = 1'b1;
    progress_cycle = cycle;
  endfunction

  // Beam transfer
  function automatic void take_beam(input logic [63:0] data);
    logic [63:0] expected;
    int gap;

    if (!run_active && !beams_closing) begin
      fail($sformatf("beam %h delivered outside a run", data));
      return;
    end
    if (run_beams / 4 >= run_samples / FRAME)
      fail($sformatf("beam %0d delivered before its frame was accepted (%0d samples)", run_beams, run_samples));
    expected = expected_beam(run_beams);
    if (data !== expected)
      fail($sformatf("run %0d beam %0d (frame %0d beam %0d): got %h, expected %h",
                     run_count, run_beams, run_beams / 4, run_beams % 4, data, expected));

    gap = int'(cycle - last_beam_cycle);
    if (run_beams == window_first_beam) begin
      window_first_cycle = cycle;
      window_first_ns = $realtime;
    end
    if (run_beams > window_first_beam && run_beams <= window_last_beam) begin
      window_last_cycle = cycle;
      window_last_ns = $realtime;
      if (gap > window_max_gap)
        window_max_gap = gap;
      if (gap_check_limit > 0 && gap > gap_check_limit)
        fail($sformatf("beam %0d came %0d cycles after the one before, at full rate", run_beams, gap));
    end
    last_beam_cycle = cycle;
    progress_cycle = cycle;
    run_beams++;
    total_beams++;
  endfunction

  // Monitor, on the values seen at each clk edge
  always @(posedge clk) begin
    cycle++;
    if (cycle >= watchdog_cycles)
      fail_now($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle - test_start_cycle));
    if (cycle - progress_cycle > PROGRESS_LIMIT)
      fail_now($sformatf("watchdog: no transfer and no acknowledge for %0d cycles", PROGRESS_LIMIT));

    // The sample port closes on edge 1 of a core reset and the beam port on edge 2. Both
    // stay closed through the edge after the pin is sampled high again. Until its port
    // closes, a beam left waiting stays on offer with its data.
    if (reset_history[2:1] !== 2'b11)
      beam_port_closed = 1'b1;

    if (reset_seen) begin
      if ($isunknown(smp_ready))
        fail($sformatf("smp_ready %b unknown after reset", smp_ready));
      if (reset_history !== 3'b111 && smp_ready !== 1'b0)
        fail($sformatf("smp_ready high with reset pin history %b", reset_history));
      if (ingest_closed && smp_ready !== 1'b0)
        fail("smp_ready high while the cluster is stopped");
    end

    if (beam_port_closed) begin
      if ($isunknown(beam_valid))
        fail($sformatf("beam_valid %b unknown after reset", beam_valid));
      if (beam_valid === 1'b1 && $isunknown(beam_data))
        fail($sformatf("beam_data %h unknown with beam_valid", beam_data));
      if (reset_history[2:1] !== 2'b11 && beam_valid !== 1'b0)
        fail($sformatf("beam_valid high with reset pin history %b", reset_history));
      if (beam_waiting && reset_history[1] === 1'b1 && (beam_valid !== 1'b1 || beam_data !== beam_waiting_data))
        fail($sformatf("beam %h withdrawn or changed before it was taken", beam_waiting_data));
    end

    if (smp_valid === 1'b1 && smp_ready === 1'b1)
      take_sample(smp_first);
    if (beam_port_closed && beam_valid === 1'b1 && beam_ready === 1'b1)
      take_beam(beam_data);
    beam_waiting = beam_valid === 1'b1 && beam_ready === 1'b0;
    beam_waiting_data = beam_data;

    // Beams of an aborted run taken on edges 1 and 2 of the reset are delivered
    beams_closing = 1'b0;
    if (rst_n === 1'b0 && reset_history[0] === 1'b1) begin
      if (run_active || sync_pending)
        $display("core reset aborts run %0d after %0d samples and %0d beams", run_count, run_samples, run_beams);
      beams_closing = run_active;
      run_active = 1'b0;
      sync_pending = 1'b0;
      ingest_closed = 1'b1;
    end
    if (rst_n === 1'b1 && reset_history[0] === 1'b0)
      reset_release_ns = $realtime;
    reset_history = {reset_history[1:0], rst_n};
    if (rst_n === 1'b0)
      reset_seen = 1'b1;
  end

  // Front end and image processor
  always @(negedge clk) begin
    bit offer;

    if (random_valid && valid_window == 0) begin
      valid_window = 16 + random_below(112);
      case (random_below(4))
        0: valid_percent = 100;
        1: valid_percent = 85;
        2: valid_percent = 50;
        default: valid_percent = 20;
      endcase
    end
    if (valid_window > 0)
      valid_window--;
    if (random_ready && ready_window == 0) begin
      ready_window = 16 + random_below(112);
      case (random_below(4))
        0: ready_percent = 100;
        1: ready_percent = 70;
        2: ready_percent = 30;
        default: ready_percent = 0;
      endcase
    end
    if (ready_window > 0)
      ready_window--;

    if (smp_valid !== 1'b1 || smp_taken) begin
      offer = stream_on && stream_index < stream_limit;
      if (offer && gap_every > 0 && gaps_made < gap_count && stream_index >= gap_first
          && (stream_index - gap_first) % gap_every == 0 && stream_index != gap_index) begin
        gap_index = stream_index;
        gap_left = gap_length;
        gaps_made++;
      end
      if (gap_left > 0) begin
        offer = 1'b0;
        gap_left--;
      end
      if (random_valid && random_below(100) >= valid_percent)
        offer = 1'b0;
      smp_valid = offer;
      if (offer) begin
        smp_first = sample_words[stream_index][32];
        smp_data = sample_words[stream_index][31:0];
      end else begin
        smp_first = next_random() >= 32'h8000_0000;
        smp_data = next_random();
      end
    end
    smp_taken = 1'b0;

    // A held sink leaves beam_ready to the test
    if (!sink_held) begin
      if (random_ready)
        beam_ready = random_below(100) < ready_percent;
      else
        beam_ready = 1'b1;
    end
  end

  // Register port checks, on the values seen at each cfg_clk edge
  always @(posedge cfg_clk) begin
    if (cfg_reset_seen) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown after reset");
      if (cfg_rst_before === 1'b0 && cfg_ack !== 1'b0)
        fail("cfg_ack high after an edge with cfg_rst_n low");
      if (cfg_rst_before === 1'b0 && cfg_error !== 1'b0)
        fail("cfg_error high after an edge with cfg_rst_n low");
      if (cfg_rst_before === 1'b1 && cfg_ack === 1'b1 && cfg_ack_before === 1'b0 && cfg_req_before !== 1'b1)
        fail("cfg_ack rose with no request");
      if (cfg_rst_before === 1'b1 && cfg_ack === 1'b0 && cfg_ack_before === 1'b1 && cfg_req_before === 1'b1)
        fail("cfg_ack fell while the request was held");
      if (cfg_ack === 1'b1 && ($isunknown(cfg_rdata) || $isunknown(cfg_error)))
        fail($sformatf("cfg_rdata %h or cfg_error %b unknown with cfg_ack", cfg_rdata, cfg_error));
    end
    if (cfg_rst_n === 1'b0)
      cfg_reset_seen = 1'b1;
    if (cfg_ack === 1'b1 && cfg_ack_before === 1'b0)
      progress_cycle = cycle;
    cfg_ack_before = cfg_ack;
    cfg_req_before = cfg_req;
    cfg_rst_before = cfg_rst_n;
  end

  // Register port access
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error,
                            input bit raise_now = 1'b0, input int hold_cycles = 0);
    int waited;

    if (!raise_now && $realtime != cfg_idle_ns)
      @(negedge cfg_clk);
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail_now($sformatf("no cfg_ack for %s of %h", write ? "write" : "read", address));
    end while (cfg_ack !== 1'b1);
    last_ack_ns = $realtime;
    read_data = cfg_rdata;
    error = cfg_error;
    if (error === 1'b1 && read_data !== '0)
      fail($sformatf("refused access to %h returned cfg_rdata %h", address, read_data));

    repeat (hold_cycles) @(negedge cfg_clk);
    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail_now($sformatf("cfg_ack stays high after the request for %h", address));
    end
    cfg_idle_ns = $realtime;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic expect_error = 1'b0);
    logic [31:0] read_data;
    logic error;

    cfg_access(1'b1, address, data, read_data, error);
    if (error !== expect_error)
      fail($sformatf("write of %h to %h: cfg_error %b, expected %b", data, address, error, expect_error));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] read_data, input bit raise_now = 1'b0);
    logic error;

    cfg_access(1'b0, address, '0, read_data, error, raise_now);
    if (error !== 1'b0)
      fail($sformatf("read of %h refused", address));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected,
                                input logic [31:0] mask = '1, input bit raise_now = 1'b0);
    logic [31:0] read_data;

    read_register(address, read_data, raise_now);
    if ((read_data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, read_data, expected, mask));
  endtask

  task automatic check_refused(input logic write, input logic [15:0] address, input logic [31:0] data = 32'hA5C3_5A3C);
    logic [31:0] read_data;
    logic error;

    cfg_access(write, address, data, read_data, error);
    if (error !== 1'b1)
      fail($sformatf("%s of %h was not refused", write ? "write" : "read", address));
  endtask

  // Case loading
  task automatic load_case();
    string folder;

    folder = {"tests/cases/", case_name, "/"};
    $readmemh({folder, "meta.hex"}, meta_words);
    config_count = int'(meta_words[0]);
    sample_count = int'(meta_words[1]);
    beam_count = int'(meta_words[2]);
    config2_count = int'(meta_words[3]);
    $display("case %s: %0d config writes, %0d samples, %0d beams, %0d second-set writes",
             case_name, config_count, sample_count, beam_count, config2_count);
    if (config_count < 1 || config_count > MAX_CONFIG || config2_count > MAX_CONFIG)
      fail_now("case meta data out of range for the configuration tables");
    if (sample_count < FRAME || sample_count > MAX_SAMPLES || sample_count % FRAME != 0)
      fail_now("case sample count is not a whole number of frames within the table");
    if (beam_count != 4 * (sample_count / FRAME) || beam_count > MAX_BEAMS)
      fail_now("case beam count does not match its frames");

    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "samples.hex"}, sample_words);
    $readmemh({folder, "beams.hex"}, beam_words);
    if (config2_count > 0)
      $readmemh({folder, "config2.hex"}, config2_words);
    if (sample_words[0][32] !== 1'b1)
      fail_now("case stream does not begin with a frame start");
  endtask

  // Reset and configuration
  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  task automatic apply_config(input bit second);
    int count;
    logic [47:0] word;

    count = second ? config2_count : config_count;
    @(negedge cfg_clk);
    cfg_half_ns = load_period_ns / 2.0;
    for (int index = 0; index < count; index++) begin
      word = second ? config2_words[index] : config_words[index];
      write_register(word[47:32], word[31:0]);
    end
    @(negedge cfg_clk);
    cfg_half_ns = 5.0;
  endtask

  task automatic check_stopped_after_reset();
    check_register(ADDR_STATUS, STATUS_STOPPED, ~STATUS_FRAMING);
    check_register(ADDR_CTRL, 32'h0);
    check_register(ADDR_FRAMES, 32'h0);
    check_register(ADDR_BEAMS, 32'h0);
  endtask

  task automatic prepare();
    load_case();
    watchdog_cycles = test_start_cycle + 30000 + 80 * longint'(config_count) + 80 * longint'(config2_count) + 6 * longint'(sample_count);
    reset_both();
    check_register(ADDR_ID, ID_VALUE);
    check_stopped_after_reset();
    apply_config(1'b0);
    check_register(ADDR_STATUS, STATUS_STOPPED);
  endtask

  // Run control
  task automatic feed(input int limit);
    stream_limit = limit;
    stream_on = 1'b1;
  endtask

  function automatic void arm_run(input bit second);
    second_set = second;
    run_active = 1'b0;
    run_samples = 0;
    run_beams = 0;
    sync_pending = 1'b1;
    ingest_closed = 1'b0;
  endfunction

  task automatic start_run(input bit second);
    arm_run(second);
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_run_samples(input int count);
    wait (run_active && run_samples >= count);
  endtask

  task automatic wait_stream_taken();
    wait (stream_index >= stream_limit);
  endtask

  task automatic poll_stopped();
    logic [31:0] status;
    int polls;

    polls = 0;
    do begin
      read_register(ADDR_STATUS, status);
      if (status[3] === 1'b1)
        draining_seen = 1'b1;
      polls++;
      if (polls > POLL_LIMIT)
        fail_now($sformatf("STATUS %h never shows STOPPED", status));
    end while (status[0] !== 1'b1);
    if ((status & (STATUS_WAITING | STATUS_DRAINING)) !== '0)
      fail($sformatf("STATUS %h shows STOPPED with WAITING or DRAINING", status));
    ingest_closed = 1'b1;
  endtask

  task automatic wait_beams_delivered();
    longint deadline;
    int expected;

    expected = run_active ? 4 * (run_samples / FRAME) : 0;
    deadline = cycle + 2000;
    wait (run_beams >= expected || cycle >= deadline);
    repeat (40) @(posedge clk);
    if (run_beams != expected)
      fail($sformatf("run %0d: %0d beams delivered for %0d accepted frames", run_count, run_beams, run_samples / FRAME));
  endtask

  task automatic stop_run();
    int frames;

    write_register(ADDR_CTRL, 32'h0);
    poll_stopped();
    wait_beams_delivered();
    frames = run_active ? run_samples / FRAME : 0;
    if (run_active) begin
      check_register(ADDR_FRAMES, frames);
      check_register(ADDR_BEAMS, 4 * frames);
      $display("run %0d stopped after %0d frames, %0d beams", run_count, frames, run_beams);
    end
    run_active = 1'b0;
    sync_pending = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Sink held off until a beam has waited at the port for the given cycles
  task automatic hold_sink(input int cycles);
    int waited;
    int held;

    @(negedge clk);
    sink_held = 1'b1;
    beam_ready = 1'b0;
    waited = 0;
    held = 0;
    while (held < cycles) begin
      @(negedge clk);
      held = beam_valid === 1'b1 ? held + 1 : 0;
      waited++;
      if (waited > 400)
        fail_now("no beam offered while the sink was held");
    end
  endtask

  // Ports after each edge of a core reset that meets a waiting beam, from edge 1 up to edge
  // R + 1, where R is the first edge with the pin high again. The sink's ready on edges 1
  // and 2 is given.
  task automatic check_reset_edges(input int cycles, input logic ready_first, input logic ready_second,
                                   input logic [63:0] offered, input int beams_before);
    logic offered_next;
    int handed;

    // Edge 1
    @(negedge clk);
    if (smp_ready !== 1'b0)
      fail("smp_ready high after edge 1 of a core reset");
    if (ready_first === 1'b0 && (beam_valid !== 1'b1 || beam_data !== offered))
      fail($sformatf("beam %h left waiting on edge 1 of a core reset was withdrawn or changed", offered));
    offered_next = beam_valid;
    beam_ready = ready_second;

    // Edge 2, and the beams delivered so far
    @(negedge clk);
    if (smp_ready !== 1'b0 || beam_valid !== 1'b0)
      fail($sformatf("smp_ready %b, beam_valid %b after edge 2 of a core reset", smp_ready, beam_valid));
    handed = total_beams - beams_before;
    if (handed != int'(ready_first) + int'(offered_next === 1'b1 && ready_second === 1'b1))
      fail($sformatf("%0d beams delivered on edges 1 and 2 of a core reset (ready %b then %b)",
                     handed, ready_first, ready_second));
    $display("core reset of %0d cycles: beam_valid %b after edge 1, %0d beams delivered on edges 1 and 2",
             cycles, offered_next, handed);
    sink_held = 1'b0;
    beam_ready = 1'b1;

    // Edges 3 to R + 1
    for (int edge_number = 3; edge_number <= cycles + 2; edge_number++) begin
      @(negedge clk);
      if (smp_ready !== 1'b0 || beam_valid !== 1'b0)
        fail($sformatf("smp_ready %b, beam_valid %b after edge %0d of a %0d-cycle core reset",
                       smp_ready, beam_valid, edge_number, cycles));
    end
  endtask

  // Core reset once a beam waits at the port and smp_ready is high. The edge checks go on
  // after the pin rises, so that the test can make a register access in the first cycle after it.
  task automatic core_reset_on_beam(input int cycles, input logic ready_first, input logic ready_second);
    logic [63:0] offered;
    int beams_before;
    int waited;

    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 200)
        fail_now("no beam waiting with smp_ready high ahead of the core reset");
    end while (beam_valid !== 1'b1 || smp_ready !== 1'b1);

    offered = beam_data;
    beams_before = total_beams;
    rst_n = 1'b0;
    beam_ready = ready_first;
    fork
      check_reset_edges(cycles, ready_first, ready_second, offered, beams_before);
    join_none
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Steady-state window of the beam timing
  task automatic set_beam_window(input int frames);
    window_first_beam = 8;
    window_last_beam = 4 * (frames - 2) - 1;
    window_max_gap = 0;
  endtask

  // Tests
  task automatic run_stream(input int frames);
    feed(frames * FRAME);
    start_run(1'b0);
    wait_stream_taken();
    stop_run();
    if (run_base_frame != 0 || run_beams != 4 * frames)
      fail($sformatf("%0d beams delivered for %0d frames", run_beams, frames));
  endtask

  task automatic test_workload();
    real interval;

    prepare();
    set_beam_window(sample_count / FRAME);
    run_stream(sample_count / FRAME);
    interval = real'(window_last_cycle - window_first_cycle) / real'(window_last_beam - window_first_beam);
    $display("FIGURE beam_interval_cycles %0.3f", interval);
    $display("FIGURE beam_interval_max_cycles %0d", window_max_gap);
    $display("FIGURE steady_from_ns %0.3f", window_first_ns);
    $display("FIGURE steady_to_ns %0.3f", window_last_ns);
    if (interval > 16.0)
      fail($sformatf("mean beam interval %0.3f cycles at full rate, above 16", interval));
    check_register(ADDR_STATUS, STATUS_STOPPED);
  endtask

  task automatic test_random();
    prepare();
    random_valid = 1'b1;
    random_ready = 1'b1;
    run_stream(24);
    check_register(ADDR_STATUS, STATUS_STOPPED);
  endtask

  task automatic test_long();
    prepare();
    if (sample_count / FRAME < 200)
      fail($sformatf("case %s holds %0d frames, fewer than 200", case_name, sample_count / FRAME));
    run_stream(sample_count / FRAME);
  endtask

  task automatic test_reset_core();
    logic [31:0] status;

    prepare();
    feed(18 * FRAME);
    start_run(1'b0);

    // Reset in mid-frame, with a read in flight and a beam waiting, taken on edge 2
    wait_run_samples(3 * FRAME + 27);
    hold_sink(20);
    fork
      check_register(ADDR_ID, ID_VALUE);
      begin
        wait (cfg_req === 1'b1);
        core_reset_on_beam(40, 1'b0, 1'b1);
      end
    join
    check_stopped_after_reset();
    if (smp_valid !== 1'b1)
      fail("front end not offering a sample after the reset");

    // One-cycle pulse, then a read in the first cycle after it. The sink is held long enough
    // that beams are still queued when the output FIFO is reset on edge 3, so a port that
    // reopened there would offer one. A beam is taken on edge 1, and the next is withdrawn.
    start_run(1'b0);
    wait_run_samples(3 * FRAME + 40);
    hold_sink(36);
    core_reset_on_beam(1, 1'b1, 1'b0);
    check_register(ADDR_STATUS, STATUS_STOPPED, ~STATUS_FRAMING);
    check_register(ADDR_CTRL, 32'h0);

    // Run request raised during a long reset, performed once after it, with beams taken on
    // edges 1 and 2
    start_run(1'b0);
    wait_run_samples(2 * FRAME + 10);
    hold_sink(20);
    fork
      core_reset_on_beam(80, 1'b1, 1'b1);
      begin
        wait (rst_n === 1'b0);
        repeat (10) @(negedge clk);
        arm_run(1'b0);
        write_register(ADDR_CTRL, 32'h1);
        if (last_ack_ns <= reset_release_ns || rst_n !== 1'b1)
          fail("run request raised during the core reset acknowledged before the reset ended");
      end
    join
    read_register(ADDR_STATUS, status);
    if (status[0] !== 1'b0)
      fail($sformatf("STATUS %h: run request made during the reset was not performed after it", status));

    wait_stream_taken();
    stop_run();
    if (run_count != 4)
      fail($sformatf("%0d runs started, expected 4", run_count));
  endtask

  task automatic cfg_reset_during(input int phase);
    logic [31:0] read_data;
    int waited;

    // A refused tile write, interrupted by the configuration reset
    @(negedge cfg_clk);
    cfg_write = 1'b1;
    cfg_addr = 16'h2CC0 + 16'(phase * 16'h0100);
    cfg_wdata = 32'h7FFF_8001;
    cfg_req = 1'b1;
    if (phase < 2) begin
      repeat (phase + 1) @(negedge cfg_clk);
    end else begin
      waited = 0;
      do begin
        @(negedge cfg_clk);
        waited++;
        if (waited > ACK_LIMIT)
          fail_now("no cfg_ack before the configuration reset");
      end while (cfg_ack !== 1'b1);
      if (phase == 3) begin
        cfg_req = 1'b0;
        @(negedge cfg_clk);
      end
    end

    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    check_register(ADDR_ID, ID_VALUE, '1, 1'b1);
  endtask

  task automatic test_reset_cfg();
    prepare();
    set_beam_window(20);
    gap_check_limit = 16;
    feed(20 * FRAME);
    start_run(1'b0);
    wait_run_samples(4 * FRAME + 11);

    // Idle port
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (2) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    check_register(ADDR_ID, ID_VALUE, '1, 1'b1);

    // Inside a handshake, at each phase
    for (int phase = 0; phase < 4; phase++)
      cfg_reset_during(phase);

    check_register(ADDR_CTRL, 32'h1);
    check_register(ADDR_STATUS, 32'h0);
    wait_stream_taken();
    stop_run();
    if (run_count != 1 || run_beams != 4 * 20)
      fail($sformatf("beam stream disturbed: %0d runs, %0d beams for 20 frames", run_count, run_beams));
    $display("largest beam interval %0d cycles", window_max_gap);
  endtask

  task automatic test_regport();
    logic [31:0] read_data;
    logic error;
    int frames_before;

    prepare();

    // Refused accesses while stopped
    check_refused(1'b0, 16'h0002);
    check_refused(1'b1, 16'h0001, 32'h0000_0001);
    check_refused(1'b1, 16'h2082, 32'h7FFF_8001);
    check_refused(1'b0, 16'h0014);
    check_refused(1'b0, 16'h0100);
    check_refused(1'b1, 16'h0FFC);
    check_refused(1'b0, 16'h4000);
    check_refused(1'b1, 16'h8000);
    check_refused(1'b0, 16'hFFFC);
    check_refused(1'b0, 16'h1000);
    check_refused(1'b0, 16'h1504);
    check_refused(1'b0, 16'h2A84);
    check_refused(1'b0, 16'h3000);
    check_refused(1'b1, ADDR_FRAMES);
    check_refused(1'b1, ADDR_BEAMS);
    check_refused(1'b1, ADDR_ID);
    check_refused(1'b1, 16'h1008, 32'h0000_0000);
    check_refused(1'b1, 16'h130C, 32'h0000_0000);
    check_refused(1'b1, 16'h208C, 32'h7FFF_8001);
    check_refused(1'b1, 16'h3F08, 32'h0000_0000);
    check_register(ADDR_ID, ID_VALUE);
    check_register(ADDR_FRAMES, 32'h0);
    check_register(ADDR_BEAMS, 32'h0);

    // Bits that are not listed
    write_register(ADDR_STATUS, 32'hFFFF_FFFD);
    check_register(ADDR_STATUS, STATUS_STOPPED);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register(ADDR_CTRL, 32'h0);

    // Refused tile writes while running
    feed(24 * FRAME);
    start_run(1'b0);
    wait_run_samples(3 * FRAME + 5);
    check_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_CTRL, 32'h1);
    frames_before = run_samples / FRAME;
    read_register(ADDR_FRAMES, read_data);
    if (int'(read_data) < frames_before - 1 || int'(read_data) > run_samples / FRAME + 1)
      fail($sformatf("FRAMES reads %0d with %0d samples accepted", read_data, run_samples));
    check_refused(1'b1, 16'h25C0, 32'h7FFF_8001);
    check_refused(1'b1, 16'h2294, 32'h4000_C000);
    check_refused(1'b1, 16'h3000, 32'h0000_0000);
    check_refused(1'b1, 16'h3004, 32'h0000_0005);
    check_refused(1'b1, 16'h1730, 32'h0000_0000);

    // Core reset just after an error acknowledge, request still held
    fork
      begin
        cfg_access(1'b1, 16'h25C0, 32'h7FFF_8001, read_data, error, 1'b0, 3);
        if (error !== 1'b1)
          fail("tile write while running was not refused");
      end
      begin
        wait (cfg_ack === 1'b1);
        core_reset(12);
      end
    join
    check_stopped_after_reset();

    // Core reset with a request in flight
    start_run(1'b0);
    wait_run_samples(2 * FRAME + 30);
    fork
      check_register(ADDR_ID, ID_VALUE);
      begin
        wait (cfg_req === 1'b1);
        repeat (2) @(negedge clk);
        core_reset(20);
      end
    join

    // Core reset as the host drops a request
    wait (rst_n === 1'b1);
    repeat (4) @(negedge clk);
    fork
      check_register(ADDR_ID, ID_VALUE);
      begin
        wait (cfg_ack === 1'b1);
        wait (cfg_req === 1'b0);
        core_reset(30);
      end
    join
    check_stopped_after_reset();

    // Run after the resets: the refused writes must not have landed
    start_run(1'b0);
    wait_stream_taken();
    stop_run();
    if (run_samples / FRAME < 8)
      fail($sformatf("last run of the register test had only %0d frames", run_samples / FRAME));
  endtask

  task automatic test_stop_restart();
    logic [31:0] status;

    prepare();
    random_ready = 1'b1;
    feed(20 * FRAME);

    // RUN cleared in mid-frame, front end still offering
    start_run(1'b0);
    wait_run_samples(5 * FRAME + 20);
    stop_run();
    if (run_beams != 24)
      fail($sformatf("stop in frame 5 gave %0d beams, expected 24", run_beams));

    // RUN again in mid-stream, then a stop with the input quiet
    feed(14 * FRAME);
    start_run(1'b0);
    wait_stream_taken();
    repeat (300) @(negedge clk);
    stop_run();
    if (run_base_frame != 7 || run_beams != 4 * (14 - 7))
      fail($sformatf("restart from stream frame %0d gave %0d beams", run_base_frame, run_beams));

    // RUN set and cleared while waiting
    start_run(1'b0);
    repeat (20) @(negedge clk);
    read_register(ADDR_STATUS, status);
    if ((status & ~STATUS_FRAMING) !== STATUS_WAITING)
      fail($sformatf("STATUS %h while waiting for a frame", status));
    stop_run();
    if (run_active)
      fail("a run started with no input");

    // Last run, from the next frame start
    feed(20 * FRAME);
    start_run(1'b0);
    wait_stream_taken();
    stop_run();
    if (run_base_frame != 14 || run_beams != 4 * (20 - 14))
      fail($sformatf("last run from stream frame %0d gave %0d beams", run_base_frame, run_beams));
    if (run_count != 3)
      fail($sformatf("%0d runs started, expected 3", run_count));
    if (!draining_seen)
      fail("STATUS never showed DRAINING while the stops were polled");
  endtask

  task automatic test_framing();
    logic [31:0] status;

    prepare();
    feed(sample_count);
    start_run(1'b0);
    wait_run_samples(2 * FRAME);
    check_register(ADDR_STATUS, 32'h0);

    // The marker of stream frame 5 sits on channel 7
    wait_run_samples(5 * FRAME + 40);
    check_register(ADDR_STATUS, STATUS_FRAMING);
    write_register(ADDR_STATUS, 32'h0);
    check_register(ADDR_STATUS, STATUS_FRAMING);
    write_register(ADDR_STATUS, STATUS_FRAMING);
    check_register(ADDR_STATUS, 32'h0);

    wait_stream_taken();
    stop_run();
    check_register(ADDR_STATUS, STATUS_STOPPED);
    if (run_beams != beam_count)
      fail($sformatf("%0d of the case's %0d beams delivered", run_beams, beam_count));
  endtask

  task automatic test_plain();
    prepare();
    run_stream(sample_count / FRAME);
  endtask

  task automatic switch_case(input string name);
    stream_on = 1'b0;
    stream_limit = 0;
    stream_index = 0;
    case_name = name;
    load_case();
    watchdog_cycles = cycle + 30000 + 80 * longint'(config_count) + 6 * longint'(sample_count);
  endtask

  task automatic test_saturate();
    test_plain();

    // Every beam of the second case sits exactly on a rounding tie
    switch_case("ties");
    apply_config(1'b0);
    check_register(ADDR_STATUS, STATUS_STOPPED);
    run_stream(sample_count / FRAME);
  endtask

  task automatic test_relay();
    prepare();
    if (config2_count == 0)
      fail_now($sformatf("case %s has no second configuration", case_name));

    // One frame of a program that injects in every slot, so every instruction register
    // still holds an inject when the relay run starts, and every tile's inject is pending
    run_stream(1);

    // Relay program. The picks in slots 0 and 1 follow each other, and a capture must not
    // move while the cluster is frozen between them. A gap every 17 samples moves the
    // shortage freeze on by one edge of the loop, so 48 gaps reach every edge three times.
    apply_config(1'b1);
    check_register(ADDR_STATUS, STATUS_STOPPED);
    gap_every = 17;
    gap_length = 12;
    gap_first = FRAME + 20;
    gap_count = 48;
    feed(sample_count);
    start_run(1'b0);
    wait_stream_taken();
    stop_run();
    if (run_base_frame != 1 || run_beams != 4 * (sample_count / FRAME - 1))
      fail($sformatf("relay run from stream frame %0d gave %0d beams", run_base_frame, run_beams));
    if (gaps_made != gap_count)
      fail($sformatf("%0d of %0d input gaps made", gaps_made, gap_count));
  endtask

  task automatic test_reload();
    prepare();
    if (config2_count == 0)
      fail_now($sformatf("case %s has no second configuration", case_name));
    $readmemh({"tests/cases/", case_name, "/beams2.hex"}, beam2_words);
    feed(sample_count);
    start_run(1'b0);
    wait_run_samples(10 * FRAME + 30);
    stop_run();

    // Second weight set, with no reset between the runs
    apply_config(1'b1);
    check_register(ADDR_STATUS, STATUS_STOPPED);
    start_run(1'b1);
    wait_stream_taken();
    stop_run();
    if (run_beams != 4 * (sample_count / FRAME - run_base_frame) || run_beams < 32)
      fail($sformatf("second run from stream frame %0d gave %0d beams", run_base_frame, run_beams));
  endtask

  // Gaps ahead of each of the last samples of the frame that begins at the stream position
  function automatic void space_tail(input int samples, input int spacing);
    gap_every = 1;
    gap_length = spacing - 1;
    gap_first = stream_index + FRAME - samples;
    gap_count = samples;
    gaps_made = 0;
    gap_left = 0;
    gap_index = -1;
  endfunction

  task automatic wait_stream_within(input int limit, output bit taken);
    longint deadline;

    deadline = cycle + limit;
    wait (stream_index >= stream_limit || cycle >= deadline);
    taken = stream_index >= stream_limit;
  endtask

  // STATUS polled until STOPPED, giving up after a number of cycles
  task automatic poll_stopped_within(input int limit, output logic [31:0] status);
    longint deadline;

    deadline = cycle + limit;
    do
      read_register(ADDR_STATUS, status);
    while (status[0] !== 1'b1 && cycle < deadline);
    if (status[0] === 1'b1) begin
      if ((status & (STATUS_WAITING | STATUS_DRAINING)) !== '0)
        fail($sformatf("STATUS %h shows STOPPED with WAITING or DRAINING", status));
      ingest_closed = 1'b1;
    end
  endtask

  // One frame whose last samples come slowly, then RUN cleared with the input quiet. With
  // late set, channel 63 is held back instead and offered that many cycles after RUN is
  // cleared, so the stop is decided in mid-frame.
  task automatic slow_tail_run(input int samples, input int spacing, input int late = 0);
    string label;
    int frame_end;
    bit taken;
    logic [31:0] status;
    logic [31:0] frames;

    if (late > 0)
      label = $sformatf("RUN cleared after channel 62, channel 63 %0d cycles later", late);
    else if (samples == 0)
      label = "frame at full rate, then RUN cleared";
    else if (samples == 1)
      label = $sformatf("channel 63 %0d cycles after channel 62, then RUN cleared", spacing);
    else
      label = $sformatf("last %0d samples %0d cycles apart, then RUN cleared", samples, spacing);

    // Fresh start, program kept
    core_reset(4);
    repeat (4) @(negedge clk);
    check_register(ADDR_STATUS, STATUS_STOPPED, ~STATUS_FRAMING);
    frame_end = stream_index + FRAME;
    space_tail(late > 0 ? 0 : samples, spacing);
    start_run(1'b0);
    check_register(ADDR_STATUS, STATUS_WAITING, ~STATUS_FRAMING);

    // Frame and stop
    if (late > 0) begin
      feed(frame_end - 1);
      wait_stream_within(1000, taken);
      if (taken) begin
        write_register(ADDR_CTRL, 32'h0);
        repeat (late) @(negedge clk);
        feed(frame_end);
        wait_stream_within(1000, taken);
      end
    end else begin
      feed(frame_end);
      wait_stream_within(1000 + samples * spacing, taken);
      if (taken) begin
        repeat (400) @(negedge clk);
        write_register(ADDR_CTRL, 32'h0);
      end
    end
    if (!taken) begin
      fail($sformatf("%s: only %0d samples of the frame taken", label, run_samples));
      return;
    end

    // Drain
    poll_stopped_within(STOP_LIMIT, status);
    if (status[0] !== 1'b1) begin
      read_register(ADDR_FRAMES, frames);
      fail($sformatf("%s: no STOPPED within %0d cycles, STATUS %h, FRAMES %0d, %0d of 4 beams",
                     label, STOP_LIMIT, status, frames, run_beams));
      return;
    end
    wait_beams_delivered();
    check_register(ADDR_FRAMES, 32'd1);
    check_register(ADDR_BEAMS, 32'd4);
    $display("%s: drained, %0d beams", label, run_beams);
    run_active = 1'b0;
    sync_pending = 1'b0;
  endtask

  task automatic test_slow_tail();
    int tail_samples [10] = '{0, 2, 2, 3, 3, 4, 4, 5, 6, 6};
    int tail_spacing [10] = '{1, 4, 20, 3, 12, 3, 5, 8, 5, 20};

    prepare();
    watchdog_cycles = cycle + 12 * 6000;
    slow_tail_run(1, 20);
    slow_tail_run(1, 1, 1500);
    for (int index = 0; index < 10; index++)
      slow_tail_run(tail_samples[index], tail_spacing[index]);
    if (run_count != 12)
      fail($sformatf("%0d runs started, expected 12", run_count));
  endtask

  // Edges from a raised read of ID to its acknowledge, with no reset
  task automatic time_read(output int edges);
    int waited;

    @(negedge cfg_clk);
    cfg_write = 1'b0;
    cfg_addr = ADDR_ID;
    cfg_wdata = '0;
    cfg_req = 1'b1;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
      if (edges > ACK_LIMIT)
        fail_now("no cfg_ack for the timed read of ID");
    end while (cfg_ack !== 1'b1);
    if (cfg_rdata !== ID_VALUE)
      fail($sformatf("timed read of ID returned %h", cfg_rdata));

    cfg_req = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > ACK_LIMIT)
        fail_now("cfg_ack stays high after the timed read of ID");
    end
    cfg_idle_ns = $realtime;
  endtask

  // A read of ID is raised after edge c, and a configuration reset two edges long is first
  // sampled on edge c + delay, with the request dropped. cfg_rdata is checked after every
  // edge from c to seven edges past the reset.
  task automatic rdata_through_reset(input int delay);
    bit kept;

    kept = 1'b1;
    for (int step = 0; step <= delay + 8; step++) begin
      @(negedge cfg_clk);
      if (kept && cfg_rdata !== ID_VALUE) begin
        fail($sformatf("read of ID raised after edge c, cfg_rst_n low on edges c+%0d and c+%0d: cfg_rdata %h after edge c+%0d, expected %h",
                       delay, delay + 1, cfg_rdata, step, ID_VALUE));
        kept = 1'b0;
      end

      if (step == 0) begin
        cfg_write = 1'b0;
        cfg_addr = ADDR_ID;
        cfg_wdata = '0;
        cfg_req = 1'b1;
      end else if (cfg_ack === 1'b1) begin
        cfg_req = 1'b0;
      end
      if (step == delay - 1) begin
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
      end
      if (step == delay + 1)
        cfg_rst_n = 1'b1;
    end
    cfg_idle_ns = $realtime;
    check_register(ADDR_ID, ID_VALUE);
  endtask

  // Reset swept from the edge after the raise to an idle port. An idle edge ahead of the raise
  // shifts cfg_clk against clk by the cfg_clk period modulo the clk period, and we add a few
  // where that shift is large, so that the acknowledge lands on more than one edge.
  task automatic rdata_sweep(input int phases);
    int edges;

    check_register(ADDR_ID, ID_VALUE);
    time_read(edges);
    $display("read of ID raised after cfg_clk edge c is acknowledged on edge c+%0d at a period of %0.3f ns",
             edges, 2.0 * cfg_half_ns);
    for (int delay = 2; delay <= edges + 6; delay++)
      for (int phase = 0; phase < phases; phase++) begin
        repeat (phase) @(negedge cfg_clk);
        rdata_through_reset(delay);
      end
  endtask

  task automatic test_cfg_reset_rdata();
    reset_both();
    rdata_sweep(1);

    // The acknowledge lands on other edges at the faster cfg_clk of the configuration load
    if (load_period_ns != 10.0) begin
      @(negedge cfg_clk);
      cfg_half_ns = load_period_ns / 2.0;
      rdata_sweep(3);
      @(negedge cfg_clk);
      cfg_half_ns = 5.0;
    end
    check_register(ADDR_ID, ID_VALUE);
  endtask

  // Between the tests of one run, the pins and the bench state go back to their values at
  // time 0. Only the cycle count runs on, and the case tables keep their words with their
  // counts cleared. Both clocks are stopped low and restarted with their offsets of time 0,
  // so that cfg_clk meets clk at the same phases as in a run of the next test alone. The
  // cfg_reset_rdata sweep in particular depends on those phases.
  task automatic restart_bench();
    clocks_held = 1'b1;
    wait (clk_parked && cfg_clk_parked);

    // The driver may not yet have run for the last falling edge of clk, so we let that
    // time step pass before clearing anything
    #1.0;

    // Pins
    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
    beam_ready = 1'b0;
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;

    // Case and test
    config_count = 0;
    sample_count = 0;
    beam_count = 0;
    config2_count = 0;
    cfg_half_ns = 5.0;
    error_count = 0;
    test_start_cycle = cycle;
    watchdog_cycles = cycle + 200000;
    progress_cycle = cycle;

    // Stream
    stream_index = 0;
    stream_limit = 0;
    stream_on = 1'b0;
    smp_taken = 1'b0;
    random_valid = 1'b0;
    random_ready = 1'b0;
    valid_percent = 100;
    ready_percent = 100;
    valid_window = 0;
    ready_window = 0;
    sink_held = 1'b0;

    // Gaps
    gap_every = 0;
    gap_length = 0;
    gap_first = 0;
    gap_count = 0;
    gaps_made = 0;
    gap_left = 0;
    gap_index = -1;

    // Runs
    sync_pending = 1'b0;
    run_active = 1'b0;
    second_set = 1'b0;
    ingest_closed = 1'b1;
    run_base_frame = 0;
    run_samples = 0;
    run_beams = 0;
    run_count = 0;
    total_beams = 0;
    beams_closing = 1'b0;
    draining_seen = 1'b0;

    // Beam timing
    last_beam_cycle = cycle;
    window_first_cycle = 0;
    window_last_cycle = 0;
    window_first_ns = 0.0;
    window_last_ns = 0.0;
    window_first_beam = -1;
    window_last_beam = -1;
    window_max_gap = 0;
    gap_check_limit = 0;

    // Port history
    reset_history = 3'b111;
    reset_seen = 1'b0;
    beam_port_closed = 1'b0;
    reset_release_ns = 0.0;
    beam_waiting = 1'b0;
    beam_waiting_data = '0;
    cfg_ack_before = 1'b0;
    cfg_req_before = 1'b0;
    cfg_rst_before = 1'b0;
    cfg_reset_seen = 1'b0;
    last_ack_ns = 0.0;
    cfg_idle_ns = -1.0;

    clocks_held = 1'b0;
  endtask

  // Tests named in +test, joined by "+", run one after another
  function automatic void split_tests(input string names);
    int start;

    start = 0;
    for (int index = 0; index <= names.len(); index++)
      if (index == names.len() || names[index] == "+") begin
        test_list.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  // Test selection
  initial begin
    string names;

    if (!$value$plusargs("test=%s", names))
      names = "workload";
    split_tests(names);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("load_period_ns=%f", load_period_ns));
    void'($value$plusargs("error_limit=%d", error_limit));

    for (test_index = 0; test_index < test_list.size(); test_index++) begin
      if (test_index > 0) begin
        end_test();
        restart_bench();
      end
      test_name = test_list[test_index];
      case (test_name)
        "random", "reset_core", "reset_cfg", "regport", "stop_restart", "slow_tail": case_name = "workload";
        default: case_name = test_name;
      endcase
      void'($value$plusargs("case=%s", case_name));
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
      if (random_state == 0)
        random_state = 32'h1;
      #0.001;
      $display("test %s, case %s, seed %0d, clk period %0.3f ns, configuration loaded at %0.3f ns",
               test_name, case_name, seed, period_ns, load_period_ns);
      if (!period_known)
        $display("no +period_ns given, clk period %0.3f ns", period_ns);

      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "long": test_long();
        "reset_core": test_reset_core();
        "reset_cfg": test_reset_cfg();
        "regport": test_regport();
        "stop_restart": test_stop_restart();
        "framing": test_framing();
        "saturate": test_saturate();
        "saturate_beam": test_plain();
        "reload": test_reload();
        "relay": test_relay();
        "slow_tail": test_slow_tail();
        "cfg_reset_rdata": test_cfg_reset_rdata();
        default: fail_now($sformatf("unknown test %s", test_name));
      endcase
    end
    test_index = test_list.size() - 1;
    finish_bench();
  end

endmodule
