// Commands and configuration from apb_pclk to clk.
// An accepted command toggles request and copies its kind and the APB registers in
// the same edge. clk takes it when the synchronized request differs from
// acknowledge, copies that command copy into staging registers at that edge and
// toggles acknowledge back, and one edge later raises cmd_start or cmd_abort and
// loads the configuration copy.
// We use a toggle because it needs one crossing each way, where a four-phase
// handshake needs two, and each end clears its toggle while it sees the other domain
// in reset, so a reset of one side alone leaves request and acknowledge equal.
// Counted from the accepting apb_pclk edge, the take is the fourth clk edge and
// cmd_pending falls on the second apb_pclk edge after it. That is at most 4 clk +
// 2 apb_pclk periods (75 ns), or 5 clk + 3 apb_pclk (104 ns) if both first stages
// resolve late.
module cfg_sync (
  input  logic        apb_pclk,
  // Each reset is also sampled as data by the other domain's synchronizer
  // verilator lint_off SYNCASYNCNET
  input  logic        apb_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        cmd_req_start,
  input  logic        cmd_req_abort,
  input  logic [11:0] reg_pl,
  input  logic [11:0] reg_points,
  input  logic [9:0]  reg_pulses,
  input  logic [31:0] reg_floor,
  input  logic [15:0] reg_k,
  input  logic        reg_outlier_en,
  output logic        cmd_pending,
  output logic        engine_reset_seen,

  input  logic        clk_front,
  // verilator lint_off SYNCASYNCNET
  input  logic        engine_rst_n,
  // verilator lint_on SYNCASYNCNET
  output logic        apb_reset_seen,
  output logic        cmd_start,
  output logic        cmd_abort,
  output logic [11:0] cfg_pl,
  output logic [11:0] cfg_points,
  output logic [9:0]  cfg_pulses,
  output logic [31:0] cfg_floor,
  output logic [15:0] cfg_k,
  output logic        cfg_outlier_en
);

  // Engine reset seen in apb_pclk
  // The synchronizer leaves its own reset showing the engine running, so an APB
  // reset alone never reports ENGINE_RESET.
  logic engine_running;

  sync_2ff #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_sync_engine_reset (
    .clock    (apb_pclk),
    .reset_n  (apb_rst_n),
    .data_in  (engine_rst_n),
    .data_out (engine_running)
  );

  assign engine_reset_seen = !engine_running;

  // Command request
  // An engine reset cancels a command that is still crossing. The clk side
  // leaves reset with acknowledge at 0, so request must be 0 by then.
  logic request;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (engine_reset_seen) begin
      request <= 1'b0;
    end else if (cmd_req_start || cmd_req_abort) begin
      request <= !request;
    end
  end

  // Command copy
  // It has no reset, so neither reset can change it while clk samples it at the
  // take. It loads only at an accepted command, and the next one is refused until
  // this one is acknowledged. command_request is the request level that the
  // command set. An APB reset that clears request can reach the take one edge
  // ahead of clk's view of the reset, and the copy's own level then tells that
  // edge from a command, which would otherwise be taken a second time.
  logic        command_request;
  logic        command_start;
  logic        command_abort;
  logic [11:0] command_pl;
  logic [11:0] command_points;
  logic [9:0]  command_pulses;
  logic [31:0] command_floor;
  logic [15:0] command_k;
  logic        command_outlier_en;

  always_ff @(posedge apb_pclk) begin
    if (cmd_req_start || cmd_req_abort) begin
      command_request <= !request;
      command_start <= cmd_req_start && !cmd_req_abort;
      command_abort <= cmd_req_abort;
      command_pl <= reg_pl;
      command_points <= reg_points;
      command_pulses <= reg_pulses;
      command_floor <= reg_floor;
      command_k <= reg_k;
      command_outlier_en <= reg_outlier_en;
    end
  end

  // Acknowledge in apb_pclk
  logic acknowledge;
  logic acknowledge_synced;

  sync_2ff u_sync_acknowledge (
    .clock    (apb_pclk),
    .reset_n  (apb_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign cmd_pending = request != acknowledge_synced;

  // APB reset seen in clk
  logic apb_running;

  sync_2ff #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_sync_apb_reset (
    .clock    (clk_front),
    .reset_n  (engine_rst_n),
    .data_in  (apb_rst_n),
    .data_out (apb_running)
  );

  assign apb_reset_seen = !apb_running;

  // Request in clk
  // One stage more than the reset synchronizer, so the request edge that an APB
  // reset makes is never seen before the reset itself.
  logic request_synced;

  sync_2ff #(
    .STAGES (3)
  ) u_sync_request (
    .clock    (clk_front),
    .reset_n  (engine_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Take
  logic command_new;
  logic taken;

  assign command_new = apb_running && (request_synced != acknowledge);

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      acknowledge <= 1'b0;
      taken <= 1'b0;
    end else begin
      taken <= command_new;
      if (!apb_running) begin
        acknowledge <= 1'b0;
      end else if (command_new) begin
        acknowledge <= request_synced;
      end
    end
  end

  // Staging
  // The command copy is sampled only at the take. An APB reset that clk has seen
  // before that edge stops the take, so the command is dropped.
  logic        staged_start;
  logic        staged_abort;
  logic [11:0] staged_pl;
  logic [11:0] staged_points;
  logic [9:0]  staged_pulses;
  logic [31:0] staged_floor;
  logic [15:0] staged_k;
  logic        staged_outlier_en;

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      staged_start <= 1'b0;
      staged_abort <= 1'b0;
      staged_pl <= '0;
      staged_points <= '0;
      staged_pulses <= '0;
      staged_floor <= '0;
      staged_k <= '0;
      staged_outlier_en <= 1'b0;
    end else if (command_new) begin
      staged_start <= command_start && (command_request == request_synced);
      staged_abort <= command_abort && (command_request == request_synced);
      staged_pl <= command_pl;
      staged_points <= command_points;
      staged_pulses <= command_pulses;
      staged_floor <= command_floor;
      staged_k <= command_k;
      staged_outlier_en <= command_outlier_en;
    end
  end

  // Issue
  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      cmd_start <= taken && staged_start;
      cmd_abort <= taken && staged_abort;
    end
  end

  // Configuration copy
  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      cfg_pl <= '0;
      cfg_points <= '0;
      cfg_pulses <= '0;
      cfg_floor <= '0;
      cfg_k <= '0;
      cfg_outlier_en <= 1'b0;
    end else if (taken && staged_start) begin
      cfg_pl <= staged_pl;
      cfg_points <= staged_points;
      cfg_pulses <= staged_pulses;
      cfg_floor <= staged_floor;
      cfg_k <= staged_k;
      cfg_outlier_en <= staged_outlier_en;
    end
  end

endmodule
