`timescale 1ns / 100fs

// apb_presetn alone after one, two or three commands, each taken before the reset.
// After an odd number the request toggle rests at 1, and the reset's clear of it must
// never reach the take as a new command. We let clk's view of the reset resolve late by
// holding the first stage of its synchronizer at 1 for extra clk edges, and let the
// cleared toggle reach the request synchronizer one edge early by forcing its first
// stage to 0 at the reset. No command may issue from the reset, and a START written
// after it must issue exactly once.
module crossing_repeat_tb;

  localparam realtime CLK_HALF = 4.3475;
  localparam realtime APB_HALF = 10.0;
  localparam int PHASES = 4;
  localparam int MAX_COMMANDS = 3;

  // Reset positions after a clk edge
  localparam int IDLE_EDGES = 3;
  localparam int OFFSETS = 4;
  localparam realtime OFFSET_FIRST = 0.5;
  localparam realtime OFFSET_STEP = 2.2;

  // Variants
  localparam int MAX_RESET_LATE = 2;
  localparam int MAX_REQUEST_EARLY = 1;

  // Register file outputs
  localparam int REGISTER_BITS = 83;
  localparam logic [REGISTER_BITS-1:0] REGISTER_RESET = {12'd1, 12'd1, 10'd1, 32'd0, 16'd0, 1'b0};
  localparam logic [REGISTER_BITS-1:0] CONFIG_AFTER = {12'h0C3, 12'd5, 10'h011, 32'h0123_4567, 16'h00A5, 1'b0};

  function automatic logic [REGISTER_BITS-1:0] command_config(int index);
    return {12'h400 + 12'(index), 12'd2, 10'h200, 32'h8000_0F0F ^ 32'(index), 16'h5A5A, 1'b1};
  endfunction

  // Restartable clocks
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
  logic cmd_req_start = 1'b0;
  logic cmd_req_abort = 1'b0;

  logic [REGISTER_BITS-1:0] registers = REGISTER_RESET;
  logic [11:0] reg_pl;
  logic [11:0] reg_points;
  logic [9:0]  reg_pulses;
  logic [31:0] reg_floor;
  logic [15:0] reg_k;
  logic        reg_outlier_en;

  assign {reg_pl, reg_points, reg_pulses, reg_floor, reg_k, reg_outlier_en} = registers;

  // Crossing under test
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
    .cmd_req_abort     (cmd_req_abort),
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

  // Monitors
  // Issues are counted on the falling clk edge, half a period after the issue
  // registers have moved. The request edge is looked for at the rising edge, before
  // the take's registers update, in the values that the take sees.
  int failures = 0;
  int starts;
  int aborts;
  int wrong_configs;
  logic [REGISTER_BITS-1:0] expected_config;
  logic [REGISTER_BITS-1:0] config_seen;
  logic reset_window = 1'b0;
  int request_edges;
  int trials;
  int hazard_trials;
  realtime apb_edge;

  always @(negedge clk_front) begin
    if (cmd_start !== 1'b0) begin
      starts++;
      config_seen = {cfg_pl, cfg_points, cfg_pulses, cfg_floor, cfg_k, cfg_outlier_en};
      if (config_seen !== expected_config) begin
        wrong_configs++;
      end
    end
    if (cmd_abort !== 1'b0) begin
      aborts++;
    end
  end

  always @(posedge apb_pclk) begin
    apb_edge = $realtime;
  end

  always @(posedge clk_front) begin
    if (reset_window && u_cfg.apb_running === 1'b1 && u_cfg.request_synced !== u_cfg.acknowledge) begin
      request_edges++;
    end
  end

  function automatic string kind_name(bit abort);
    return abort ? "ABORT" : "START";
  endfunction

  function automatic realtime clk_phase(int index);
    return 0.3 + index * (2.0 * CLK_HALF / PHASES);
  endfunction

  // Trial start
  // Both domains are reset together and released on their own falling edges, as their
  // reset synchronizers would release them.
  task automatic begin_trial(realtime phase);
    clocks_on = 1'b0;
    apb_rst_n = 1'b0;
    engine_rst_n = 1'b0;
    cmd_req_start = 1'b0;
    cmd_req_abort = 1'b0;
    registers = REGISTER_RESET;
    #50;
    clk_delay = phase;
    clocks_on = 1'b1;
    repeat (12) @(posedge apb_pclk);
    @(negedge clk_front);
    engine_rst_n = 1'b1;
    @(negedge apb_pclk);
    apb_rst_n = 1'b1;
    repeat (6) @(negedge apb_pclk);
  endtask

  // One command write
  // The register file refuses a command while cmd_pending is 1, so we wait for it to
  // fall and then check that the command issued once with its own configuration.
  task automatic write_command(bit abort, logic [REGISTER_BITS-1:0] configuration, output bit normal);
    int start_before = starts;
    int abort_before = aborts;
    int wrong_before = wrong_configs;
    int waited = 0;

    registers = configuration;
    if (!abort) begin
      expected_config = configuration;
    end
    @(negedge apb_pclk);
    cmd_req_start = !abort;
    cmd_req_abort = abort;
    @(negedge apb_pclk);
    cmd_req_start = 1'b0;
    cmd_req_abort = 1'b0;
    while (cmd_pending !== 1'b0 && waited < 12) begin
      @(negedge apb_pclk);
      waited++;
    end
    repeat (2) @(negedge apb_pclk);
    normal = cmd_pending === 1'b0
             && starts - start_before == (abort ? 0 : 1)
             && aborts - abort_before == (abort ? 1 : 0)
             && wrong_configs == wrong_before;
  endtask

  // Reset trial
  // apb_presetn falls offset ns after the idle_edges-th clk edge from the end of the
  // last command, and stays low for six apb_pclk periods. reset_late holds the first
  // stage of clk's reset synchronizer at 1 for that many extra edges. request_early
  // forces the first request stage to 0 at the fall, so that the cleared level moves
  // on at the first edge, one edge early.
  task automatic reset_trial(realtime phase, int commands, bit first_abort, int reset_late, bit request_early,
                             int idle_edges, realtime offset);
    string history = "";
    bit normal;
    int expected_starts = 0;
    int expected_aborts = 0;
    bit hazard = ((reset_late + request_early) >= 2) && (commands % 2 == 1);
    string where;

    begin_trial(phase);
    starts = 0;
    aborts = 0;
    wrong_configs = 0;
    request_edges = 0;
    expected_config = 'x;

    // Commands before the reset
    for (int index = 0; index < commands; index++) begin
      bit abort = first_abort ^ (index % 2 == 1);

      history = {history, index == 0 ? "" : " ", kind_name(abort)};
      write_command(abort, command_config(index), normal);
      if (!normal) begin
        $display("CROSSING FAIL cfg_sync phase %.2f, %s: command %0d was not taken normally (%0d cmd_start, %0d cmd_abort so far, %0d with a wrong configuration, cmd_pending %b)",
                 phase, history, index + 1, starts, aborts, wrong_configs, cmd_pending);
        failures++;
        return;
      end
    end
    expected_starts = starts;
    expected_aborts = aborts;

    // APB reset
    repeat (idle_edges) @(posedge clk_front);
    #(offset);
    reset_window = 1'b1;
    apb_rst_n = 1'b0;
    registers = REGISTER_RESET;
    where = $sformatf("phase %.2f, apb_presetn %.2f ns after a clk edge and %.2f ns after an apb_pclk edge, after %s, reset seen %0d edges late, request %0d edge early",
                      phase, offset, $realtime - apb_edge, history, reset_late, request_early);
    fork
      begin
        if (reset_late > 0) begin
          force u_cfg.u_sync_apb_reset.stage[0] = 1'b1;
          repeat (reset_late) @(posedge clk_front);
          #1.0;
          release u_cfg.u_sync_apb_reset.stage[0];
        end
      end
      begin
        if (request_early) begin
          force u_cfg.u_sync_request.stage[0] = 1'b0;
          @(posedge clk_front);
          #1.0;
          release u_cfg.u_sync_request.stage[0];
        end
      end
    join
    repeat (6) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_rst_n = 1'b1;
    repeat (6) @(negedge apb_pclk);
    reset_window = 1'b0;

    if (starts != expected_starts || aborts != expected_aborts || wrong_configs != 0) begin
      $display("CROSSING FAIL cfg_sync %s: %0d cmd_start and %0d cmd_abort from the reset, last configuration PL 0x%03h FLOOR 0x%08h",
               where, starts - expected_starts, aborts - expected_aborts, cfg_pl, cfg_floor);
      failures++;
    end

    // The reset's edge must reach the take wherever the model moves it two edges
    // ahead, or the trial tests nothing.
    if (hazard && request_edges == 0) begin
      $display("CROSSING FAIL cfg_sync %s: the cleared request never met apb_running at 1, so the case was not reached",
               where);
      failures++;
    end
    if (request_edges != 0) begin
      hazard_trials++;
    end

    // Command after the reset
    expected_starts = starts + 1;
    expected_aborts = aborts;
    write_command(1'b0, CONFIG_AFTER, normal);
    repeat (10) @(negedge apb_pclk);
    if (!normal || starts != expected_starts || aborts != expected_aborts) begin
      $display("CROSSING FAIL cfg_sync %s: START after the reset gave %0d cmd_start and %0d cmd_abort, %0d with a wrong configuration, cmd_pending %b",
               where, starts - expected_starts + 1, aborts - expected_aborts, wrong_configs, cmd_pending);
      failures++;
    end
  endtask

  initial begin
    int failures_before;

    for (int reset_late = 0; reset_late <= MAX_RESET_LATE; reset_late++) begin
      for (int request_early = 0; request_early <= MAX_REQUEST_EARLY; request_early++) begin
        failures_before = failures;
        trials = 0;
        hazard_trials = 0;
        for (int p = 0; p < PHASES; p++) begin
          for (int commands = 1; commands <= MAX_COMMANDS; commands++) begin
            for (int first_abort = 0; first_abort <= 1; first_abort++) begin
              for (int idle_edges = 1; idle_edges <= IDLE_EDGES; idle_edges++) begin
                for (int o = 0; o < OFFSETS; o++) begin
                  reset_trial(clk_phase(p), commands, first_abort, reset_late, request_early, idle_edges,
                              OFFSET_FIRST + o * OFFSET_STEP);
                  trials++;
                end
              end
            end
          end
        end
        $display("CROSSING cfg_sync apb_presetn after 1 to 3 commands, reset seen %0d edges late, request %0d edge early: %0d trials, %0d met the reset's request edge at the take, %0d failures",
                 reset_late, request_early, trials, hazard_trials, failures - failures_before);
      end
    end
    if (failures == 0) begin
      $display("CROSSING PASS");
    end else begin
      $display("CROSSING FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
