`timescale 1ns / 100fs

// A reset reaches the flops of its domain at slightly different times, so the other
// domain can sample a register with some bits reset and some not. We move each bit
// that the other domain samples to its reset value at its own time in a 3 ns window,
// then assert the real reset, and sweep the window across the sampling edges. A twin
// instance reset at the start of the window gives the reset values of the crossing's
// own registers, so a register without a reset is left as it is.
module crossing_tb #(
  parameter bit REQUEST_KIND = 1'b0,
  parameter bit COMMAND_COPY = 1'b0
);

  localparam realtime CLK_HALF = 4.3475;
  localparam realtime APB_HALF = 10.0;
  localparam realtime WINDOW = 3.0;
  localparam int WINDOW_STEPS = 300;
  localparam int PHASES = 4;

  // Command sweep
  localparam realtime COMMAND_STEP = 0.25;
  localparam int COMMAND_SEEDS = 2;

  // Status sweep
  localparam realtime STATUS_SPAN = 5.0;
  localparam realtime STATUS_STEP = 0.2;
  localparam int STATUS_SEEDS = 3;

  // Register file outputs
  localparam int REGISTER_BITS = 83;
  localparam logic [REGISTER_BITS-1:0] REGISTER_RESET = {12'd1, 12'd1, 10'd1, 32'd0, 16'd0, 1'b0};
  localparam logic [REGISTER_BITS-1:0] CONFIG = {12'h400, 12'd2, 10'h200, 32'h8000_0F0F, 16'h5A5A, 1'b1};

  // Engine status records
  localparam int RECORD_BITS = 52;
  localparam logic [RECORD_BITS-1:0] CLEAR_RECORD = {3'd1, 1'b0, 16'h0000, 16'h0000, 16'h0000};
  localparam logic [RECORD_BITS-1:0] SWEEP_RECORD = {3'd2, 1'b1, 16'h7E81, 16'h3C5A, 16'h0FF3};

  // Arrival slots of the command bits
  localparam int KIND_FIRST = REGISTER_BITS;
  localparam int COPY_FIRST = KIND_FIRST + 2;
  localparam int SPREAD_BITS = COPY_FIRST + 85;

  // Restartable clocks
  // Each trial stops both clocks and starts them again with its own phase, so a
  // trial without a reset shows where the edges of every trial of that phase fall.
  logic    clocks_on = 1'b0;
  realtime clk_delay = 0.0;
  logic    clk_front = 1'b0;
  logic    apb_pclk = 1'b0;

  always begin
    @(posedge clocks_on);
    #(clk_delay);
    while (clocks_on) begin
      clk_front = 1'b1;
      #(CLK_HALF);
      clk_front = 1'b0;
      #(CLK_HALF);
    end
  end

  always begin
    @(posedge clocks_on);
    while (clocks_on) begin
      apb_pclk = 1'b1;
      #(APB_HALF);
      apb_pclk = 1'b0;
      #(APB_HALF);
    end
  end

  // Resets and stimulus
  logic apb_rst_n = 1'b1;
  logic engine_rst_n = 1'b1;
  logic twin_apb_rst_n = 1'b1;
  logic twin_engine_rst_n = 1'b1;
  logic cmd_req_start = 1'b0;

  logic [REGISTER_BITS-1:0] registers = REGISTER_RESET;
  logic [11:0] reg_pl;
  logic [11:0] reg_points;
  logic [9:0]  reg_pulses;
  logic [31:0] reg_floor;
  logic [15:0] reg_k;
  logic        reg_outlier_en;

  assign {reg_pl, reg_points, reg_pulses, reg_floor, reg_k, reg_outlier_en} = registers;

  logic [RECORD_BITS-1:0] engine_record = CLEAR_RECORD;
  logic [2:0]  engine_state;
  logic        aligned;
  logic [15:0] cnt_align;
  logic [15:0] cnt_low_ref;
  logic [15:0] cnt_rejected;

  assign {engine_state, aligned, cnt_align, cnt_low_ref, cnt_rejected} = engine_record;

  // Crossings under test and their twins
  logic        cmd_pending;
  logic        engine_reset_seen;
  logic        apb_reset_seen;
  logic        cmd_start;
  logic        cmd_abort;
  logic [11:0] cfg_pl;
  logic [11:0] cfg_points;
  logic [9:0]  cfg_pulses;
  logic [31:0] cfg_floor;
  logic [15:0] cfg_k;
  logic        cfg_outlier_en;

  cfg_sync u_cfg (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .cmd_req_start     (cmd_req_start),
    .cmd_req_abort     (1'b0),
    .reg_pl            (reg_pl),
    .reg_points        (reg_points),
    .reg_pulses        (reg_pulses),
    .reg_floor         (reg_floor),
    .reg_k             (reg_k),
    .reg_outlier_en    (reg_outlier_en),
    .cmd_pending       (cmd_pending),
    .engine_reset_seen (engine_reset_seen),
    .clk_front         (clk_front),
    .engine_rst_n      (engine_rst_n),
    .apb_reset_seen    (apb_reset_seen),
    .cmd_start         (cmd_start),
    .cmd_abort         (cmd_abort),
    .cfg_pl            (cfg_pl),
    .cfg_points        (cfg_points),
    .cfg_pulses        (cfg_pulses),
    .cfg_floor         (cfg_floor),
    .cfg_k             (cfg_k),
    .cfg_outlier_en    (cfg_outlier_en)
  );

  cfg_sync u_cfg_twin (
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (twin_apb_rst_n),
    .cmd_req_start     (cmd_req_start),
    .cmd_req_abort     (1'b0),
    .reg_pl            (reg_pl),
    .reg_points        (reg_points),
    .reg_pulses        (reg_pulses),
    .reg_floor         (reg_floor),
    .reg_k             (reg_k),
    .reg_outlier_en    (reg_outlier_en),
    .cmd_pending       (),
    .engine_reset_seen (),
    .clk_front         (clk_front),
    .engine_rst_n      (engine_rst_n),
    .apb_reset_seen    (),
    .cmd_start         (),
    .cmd_abort         (),
    .cfg_pl            (),
    .cfg_points        (),
    .cfg_pulses        (),
    .cfg_floor         (),
    .cfg_k             (),
    .cfg_outlier_en    ()
  );

  logic        snapshot_update;
  logic [2:0]  snapshot_state;
  logic        snapshot_aligned;
  logic [15:0] snapshot_align_errors;
  logic [15:0] snapshot_low_ref_bins;
  logic [15:0] snapshot_rejected;

  status_sync u_status (
    .clk_front             (clk_front),
    .engine_rst_n          (engine_rst_n),
    .apb_reset_seen        (apb_reset_seen),
    .engine_state          (engine_state),
    .aligned               (aligned),
    .cnt_align             (cnt_align),
    .cnt_low_ref           (cnt_low_ref),
    .cnt_rejected          (cnt_rejected),
    .apb_pclk              (apb_pclk),
    .apb_rst_n             (apb_rst_n),
    .engine_reset_seen     (engine_reset_seen),
    .snapshot_update       (snapshot_update),
    .snapshot_state        (snapshot_state),
    .snapshot_aligned      (snapshot_aligned),
    .snapshot_align_errors (snapshot_align_errors),
    .snapshot_low_ref_bins (snapshot_low_ref_bins),
    .snapshot_rejected     (snapshot_rejected)
  );

  status_sync u_status_twin (
    .clk_front             (clk_front),
    .engine_rst_n          (twin_engine_rst_n),
    .apb_reset_seen        (apb_reset_seen),
    .engine_state          (engine_state),
    .aligned               (aligned),
    .cnt_align             (cnt_align),
    .cnt_low_ref           (cnt_low_ref),
    .cnt_rejected          (cnt_rejected),
    .apb_pclk              (apb_pclk),
    .apb_rst_n             (apb_rst_n),
    .engine_reset_seen     (engine_reset_seen),
    .snapshot_update       (),
    .snapshot_state        (),
    .snapshot_aligned      (),
    .snapshot_align_errors (),
    .snapshot_low_ref_bins (),
    .snapshot_rejected     ()
  );

  // Spread arrival
  // Every sampled bit has its own process, which waits for its arrival time and then
  // takes the bit to the twin's value. Bits that the reset leaves as they are are
  // not forced, so the crossing's own loads go on.
  realtime arrival [SPREAD_BITS];
  event    command_spread;
  event    command_release;
  event    status_spread;
  event    status_release;

`define SPREAD_BIT(dut, twin, name, slot, spread, done) \
  always @(spread) begin \
    #(arrival[slot]); \
    if (dut.name !== twin.name) begin \
      if (twin.name) force dut.name = 1'b1; \
      else force dut.name = 1'b0; \
    end \
  end \
  always @(done) begin \
    release dut.name; \
  end

`define SPREAD_VECTOR(label, dut, twin, name, width, first, spread, done) \
  for (genvar i = 0; i < width; i++) begin : label \
    always @(spread) begin \
      #(arrival[first + i]); \
      if (dut.name[i] !== twin.name[i]) begin \
        if (twin.name[i]) force dut.name[i] = 1'b1; \
        else force dut.name[i] = 1'b0; \
      end \
    end \
    always @(done) begin \
      release dut.name[i]; \
    end \
  end

  // Register file outputs, which the testbench drives itself
  for (genvar i = 0; i < REGISTER_BITS; i++) begin : g_register_spread
    always @(command_spread) begin
      #(arrival[i]);
      registers[i] = REGISTER_RESET[i];
    end
  end

  // Kind registers beside the request toggle
  if (REQUEST_KIND) begin : g_request_kind
    `SPREAD_BIT(u_cfg, u_cfg_twin, request_start, KIND_FIRST, command_spread, command_release)
    `SPREAD_BIT(u_cfg, u_cfg_twin, request_abort, KIND_FIRST + 1, command_spread, command_release)
  end

  // Command copy
  if (COMMAND_COPY) begin : g_command_copy
    `SPREAD_BIT(u_cfg, u_cfg_twin, command_start, COPY_FIRST, command_spread, command_release)
    `SPREAD_BIT(u_cfg, u_cfg_twin, command_abort, COPY_FIRST + 1, command_spread, command_release)
    `SPREAD_VECTOR(g_pl, u_cfg, u_cfg_twin, command_pl, 12, COPY_FIRST + 2, command_spread, command_release)
    `SPREAD_VECTOR(g_points, u_cfg, u_cfg_twin, command_points, 12, COPY_FIRST + 14, command_spread, command_release)
    `SPREAD_VECTOR(g_pulses, u_cfg, u_cfg_twin, command_pulses, 10, COPY_FIRST + 26, command_spread, command_release)
    `SPREAD_VECTOR(g_floor, u_cfg, u_cfg_twin, command_floor, 32, COPY_FIRST + 36, command_spread, command_release)
    `SPREAD_VECTOR(g_k, u_cfg, u_cfg_twin, command_k, 16, COPY_FIRST + 68, command_spread, command_release)
    `SPREAD_BIT(u_cfg, u_cfg_twin, command_outlier_en, COPY_FIRST + 84, command_spread, command_release)
  end

  // Status holding register
  `SPREAD_VECTOR(g_holding_state, u_status, u_status_twin, holding_state, 3, 0, status_spread, status_release)
  `SPREAD_BIT(u_status, u_status_twin, holding_aligned, 3, status_spread, status_release)
  `SPREAD_VECTOR(g_holding_align, u_status, u_status_twin, holding_align_errors, 16, 4, status_spread, status_release)
  `SPREAD_VECTOR(g_holding_low_ref, u_status, u_status_twin, holding_low_ref_bins, 16, 20, status_spread, status_release)
  `SPREAD_VECTOR(g_holding_rejected, u_status, u_status_twin, holding_rejected, 16, 36, status_spread, status_release)

  task automatic draw_arrivals(inout int seed);
    for (int i = 0; i < SPREAD_BITS; i++) begin
      arrival[i] = (($random(seed) & 32'h7FFF_FFFF) % (WINDOW_STEPS + 1)) * (WINDOW / WINDOW_STEPS);
    end
  endtask

  // Monitors
  // Both sample on the falling edge of their clock, half a period after the
  // registers under test have moved.
  int failures = 0;
  int command_starts;
  int command_aborts;
  int command_torn;
  realtime command_issued;
  logic [REGISTER_BITS-1:0] command_seen;
  int status_captures;
  int status_sweeps;
  int status_torn;
  realtime status_last_capture;
  logic [RECORD_BITS-1:0] status_seen;
  realtime trial_start;
  realtime status_captured [$];
  logic [RECORD_BITS-1:0] status_records [$];

  always @(negedge clk_front) begin
    if (cmd_start === 1'b1) begin
      command_starts++;
      command_issued = $realtime - trial_start;
      command_seen = {cfg_pl, cfg_points, cfg_pulses, cfg_floor, cfg_k, cfg_outlier_en};
      if (command_seen !== CONFIG) begin
        command_torn++;
      end
    end
    if (cmd_abort !== 1'b0) begin
      command_aborts++;
    end
  end

  always @(negedge apb_pclk) begin
    if (snapshot_update === 1'b1) begin
      status_captures++;
      status_last_capture = $realtime - APB_HALF - trial_start;
      status_seen = {snapshot_state, snapshot_aligned, snapshot_align_errors, snapshot_low_ref_bins, snapshot_rejected};
      status_captured.push_back(status_last_capture);
      status_records.push_back(status_seen);
      if (status_seen === SWEEP_RECORD) begin
        status_sweeps++;
      end else if (status_seen !== CLEAR_RECORD) begin
        status_torn++;
        $display("CROSSING FAIL status_sync: snapshot at %.2f ns reads state %0d aligned %0d counters 0x%04h 0x%04h 0x%04h, which the engine never presented",
                 status_last_capture, snapshot_state, snapshot_aligned, snapshot_align_errors, snapshot_low_ref_bins,
                 snapshot_rejected);
      end
    end
  end

  function automatic realtime clk_phase(int index);
    return 0.3 + index * (2.0 * CLK_HALF / PHASES);
  endfunction

  task automatic wait_until(realtime offset);
    #(trial_start + offset - $realtime);
  endtask

  // Trial start
  // Both domains are reset together for 240 ns and released on their own falling
  // edges, as their reset synchronizers would release them.
  task automatic begin_trial(realtime phase);
    clocks_on = 1'b0;
    apb_rst_n = 1'b0;
    engine_rst_n = 1'b0;
    twin_apb_rst_n = 1'b0;
    twin_engine_rst_n = 1'b0;
    cmd_req_start = 1'b0;
    registers = REGISTER_RESET;
    engine_record = CLEAR_RECORD;
    ->command_release;
    ->status_release;
    #50;
    command_starts = 0;
    command_aborts = 0;
    command_torn = 0;
    command_issued = -1.0;
    command_seen = 'x;
    status_captures = 0;
    status_sweeps = 0;
    status_torn = 0;
    status_captured.delete();
    status_records.delete();
    clk_delay = phase;
    trial_start = $realtime;
    clocks_on = 1'b1;
    repeat (12) @(posedge apb_pclk);
    @(negedge clk_front);
    engine_rst_n = 1'b1;
    twin_engine_rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_rst_n = 1'b1;
    twin_apb_rst_n = 1'b1;
    repeat (6) @(negedge apb_pclk);
  endtask

  // Command trial
  // The configuration is written, START is accepted, and apb_presetn falls with its
  // window centred reset_at ns after the accepting edge (never if reset_at < 0).
  task automatic command_trial(realtime phase, realtime reset_at, int seed, output realtime accepted);
    begin_trial(phase);
    registers = CONFIG;
    repeat (3) @(negedge apb_pclk);
    cmd_req_start = 1'b1;
    @(posedge apb_pclk);
    accepted = $realtime - trial_start;
    cmd_req_start <= #(APB_HALF) 1'b0;
    if (reset_at >= 0.0) begin
      wait_until(accepted + reset_at - WINDOW / 2.0 - 0.1);
      twin_apb_rst_n = 1'b0;
      #0.1;
      draw_arrivals(seed);
      ->command_spread;
      #(WINDOW);
      apb_rst_n = 1'b0;
      registers = REGISTER_RESET;
      repeat (6) @(posedge apb_pclk);
      ->command_release;
      @(negedge apb_pclk);
      apb_rst_n = 1'b1;
      twin_apb_rst_n = 1'b1;
    end
    repeat (30) @(posedge apb_pclk);
  endtask

  // Status trial
  // The engine presents the clear pass and then a sweep, and rst_n falls with its
  // window centred at reset_at ns into the trial (never if reset_at < 0).
  task automatic status_trial(realtime phase, realtime reset_at, int seed);
    begin_trial(phase);
    repeat (20) @(negedge clk_front);
    engine_record = SWEEP_RECORD;
    if (reset_at >= 0.0) begin
      wait_until(reset_at - WINDOW / 2.0 - 0.1);
      twin_engine_rst_n = 1'b0;
      #0.1;
      draw_arrivals(seed);
      ->status_spread;
      #(WINDOW);
      engine_rst_n = 1'b0;
      engine_record = CLEAR_RECORD;
      repeat (14) @(posedge clk_front);
      ->status_release;
      @(negedge clk_front);
      engine_rst_n = 1'b1;
      twin_engine_rst_n = 1'b1;
      repeat (50) @(posedge apb_pclk);
    end else begin
      repeat (60) @(posedge apb_pclk);
    end
  endtask

  // Command crossing
  task automatic command_sweep(realtime phase);
    realtime accepted;
    realtime issued;
    realtime reset_at;
    int issued_trials = 0;
    int dropped_trials = 0;
    int failed_trials = 0;

    command_trial(phase, -1.0, 0, accepted);
    issued = command_issued;
    if (command_starts != 1 || command_torn != 0 || command_aborts != 0) begin
      $display("CROSSING FAIL cfg_sync phase %.2f: without a reset the START gave %0d cmd_start, %0d with a wrong configuration, %0d cmd_abort",
               phase, command_starts, command_torn, command_aborts);
      failures++;
      return;
    end

    for (reset_at = WINDOW / 2.0 + 0.5; reset_at <= issued - accepted + 2.0; reset_at += COMMAND_STEP) begin
      for (int repeat_index = 0; repeat_index < COMMAND_SEEDS; repeat_index++) begin
        int seed = 1000 * repeat_index + $rtoi(reset_at * 100.0) + $rtoi(phase * 10000.0);
        realtime trial_accepted;

        command_trial(phase, reset_at, seed, trial_accepted);
        if (command_starts == 0) begin
          dropped_trials++;
        end else begin
          issued_trials++;
        end
        if (command_starts > 1 || command_torn != 0 || command_aborts != 0) begin
          failed_trials++;
          failures++;
          $display("CROSSING FAIL cfg_sync phase %.2f, apb_presetn %.2f to %.2f ns after START, seed %0d: %0d cmd_start, %0d cmd_abort; last configuration PL 0x%03h POINT_COUNT 0x%03h PULSE_COUNT 0x%03h FLOOR 0x%08h OUTLIER_K 0x%04h OUTLIER_ENABLE %0d, START wrote PL 0x400 POINT_COUNT 0x002 PULSE_COUNT 0x200 FLOOR 0x80000f0f OUTLIER_K 0x5a5a OUTLIER_ENABLE 1",
                   phase, reset_at - WINDOW / 2.0, reset_at + WINDOW / 2.0, seed, command_starts, command_aborts,
                   command_seen[82:71], command_seen[70:59], command_seen[58:49], command_seen[48:17],
                   command_seen[16:1], command_seen[0]);
        end
      end
    end

    $display("CROSSING cfg_sync phase %.2f: START issued %.2f ns after acceptance without a reset; %0d trials issued it, %0d dropped it, %0d failed",
             phase, issued - accepted, issued_trials, dropped_trials, failed_trials);
    if (issued_trials == 0 || dropped_trials == 0) begin
      $display("CROSSING FAIL cfg_sync phase %.2f: the sweep never crossed the take", phase);
      failures++;
    end
  endtask

  // Status crossing
  // The sweep is centred on the first capture of the sweep record in a trial without
  // a reset, and every capture in a trial must read the clear pass or the sweep
  // record whole.
  task automatic status_sweep(realtime phase);
    realtime capture = -1.0;
    realtime reset_at;
    int failed_trials = 0;

    status_trial(phase, -1.0, 0);
    foreach (status_captured[i]) begin
      if (capture < 0.0 && status_records[i] === SWEEP_RECORD) begin
        capture = status_captured[i];
      end
    end
    if (status_torn != 0 || status_sweeps == 0 || capture < 0.0) begin
      $display("CROSSING FAIL status_sync phase %.2f: without a reset %0d snapshots, %0d of the sweep, %0d torn",
               phase, status_captures, status_sweeps, status_torn);
      failures++;
      return;
    end

    for (reset_at = capture - STATUS_SPAN; reset_at <= capture + STATUS_SPAN; reset_at += STATUS_STEP) begin
      for (int repeat_index = 0; repeat_index < STATUS_SEEDS; repeat_index++) begin
        int seed = 1000 * repeat_index + $rtoi(reset_at * 100.0) + $rtoi(phase * 10000.0);

        status_trial(phase, reset_at, seed);
        if (command_starts != 0 || command_aborts != 0) begin
          failures++;
          $display("CROSSING FAIL cfg_sync phase %.2f, rst_n at %.2f ns with no command written: %0d cmd_start, %0d cmd_abort",
                   phase, reset_at, command_starts, command_aborts);
        end
        if (status_torn != 0) begin
          failed_trials++;
          failures++;
          $display("CROSSING FAIL status_sync phase %.2f, rst_n %.2f to %.2f ns around the capture at %.2f ns, seed %0d: %0d torn snapshots",
                   phase, reset_at - WINDOW / 2.0 - capture, reset_at + WINDOW / 2.0 - capture, capture, seed,
                   status_torn);
        end
      end
    end

    $display("CROSSING status_sync phase %.2f: capture at %.2f ns swept; %0d trials failed", phase, capture,
             failed_trials);
  endtask

  initial begin
    string sources;

    sources = "register file outputs";
    if (REQUEST_KIND) begin
      sources = {sources, ", request kind"};
    end
    if (COMMAND_COPY) begin
      sources = {sources, ", command copy"};
    end
    $display("CROSSING sampled command sources: %s", sources);
    for (int p = 0; p < PHASES; p++) begin
      command_sweep(clk_phase(p));
    end
    for (int p = 0; p < PHASES; p++) begin
      status_sweep(clk_phase(p));
    end
    if (failures == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
