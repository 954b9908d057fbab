// Engine control: the sweep state machine, the phase bit and the sweep counters.
// A sweep goes from accumulating to draining when the input gate reports its end
// or an ABORT arrives, waits there until no bin is left in the gate, the ratio
// unit or the lanes, and then starts the readout, or the clear pass after an
// ABORT. The engine leaves reset in the clear pass.
module engine_ctrl (
  input  logic        clk_front,
  input  logic        engine_rst_n,

  input  logic        cmd_start,
  input  logic        cmd_abort,
  input  logic        sweep_done,
  input  logic        gate_busy,
  input  logic        ratio_busy,
  input  logic        lane1_busy,
  input  logic        lane2_busy,
  input  logic        readout_done,
  input  logic        clear_done,
  input  logic        align_error,
  input  logic        low_ref_event,
  input  logic        lane1_reject,
  input  logic        lane2_reject,

  output logic        phase,
  output logic [2:0]  engine_state,
  output logic        accumulate,
  output logic        sweep_start,
  output logic        readout_start,
  output logic        clear_start,
  output logic [15:0] cnt_align,
  output logic [15:0] cnt_low_ref,
  output logic [15:0] cnt_rejected,
  output logic        lane_clk_request,
  output logic        out_clk_request
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CLEAR = 3'd1;
  localparam logic [2:0] STATE_ACCUM = 3'd2;
  localparam logic [2:0] STATE_DRAIN = 3'd3;
  localparam logic [2:0] STATE_READOUT = 3'd4;

  // The drain ends in the fourth quiet cycle in a row. The margin covers a cycle
  // or two between one unit's busy flag falling and the next unit's rising.
  localparam logic [1:0] DRAIN_QUIET = 2'd3;

  logic [2:0] state;
  logic       aborted;
  logic [1:0] quiet_count;
  logic       pipeline_quiet;
  logic       drain_complete;
  logic       aborting;
  logic       start_sweep;

  // phase
  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // drain
  assign pipeline_quiet = !(gate_busy || ratio_busy || lane1_busy || lane2_busy);
  assign drain_complete = state == STATE_DRAIN && pipeline_quiet && quiet_count == DRAIN_QUIET;

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      quiet_count <= '0;
    end else if (state != STATE_DRAIN || !pipeline_quiet) begin
      quiet_count <= '0;
    end else if (quiet_count != DRAIN_QUIET) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  // state machine
  assign aborting = aborted || cmd_abort;
  assign start_sweep = state == STATE_IDLE && cmd_start && !cmd_abort;

  // clear_start leaves reset set, so the clear pass starts in the first cycle
  // after reset.
  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      state <= STATE_CLEAR;
      aborted <= 1'b0;
      sweep_start <= 1'b0;
      readout_start <= 1'b0;
      clear_start <= 1'b1;
    end else begin
      sweep_start <= 1'b0;
      readout_start <= 1'b0;
      clear_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (cmd_abort) begin
            state <= STATE_CLEAR;
            clear_start <= 1'b1;
          end else if (cmd_start) begin
            state <= STATE_ACCUM;
            sweep_start <= 1'b1;
          end
        end
        STATE_CLEAR: begin
          if (clear_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_ACCUM: begin
          if (cmd_abort || sweep_done) begin
            state <= STATE_DRAIN;
            aborted <= cmd_abort;
          end
        end
        STATE_DRAIN: begin
          if (drain_complete) begin
            aborted <= 1'b0;
            if (aborting) begin
              state <= STATE_CLEAR;
              clear_start <= 1'b1;
            end else begin
              state <= STATE_READOUT;
              readout_start <= 1'b1;
            end
          end else if (cmd_abort) begin
            aborted <= 1'b1;
          end
        end
        STATE_READOUT: begin
          if (readout_done) begin
            aborted <= 1'b0;
            if (aborting) begin
              state <= STATE_CLEAR;
              clear_start <= 1'b1;
            end else begin
              state <= STATE_IDLE;
            end
          end else if (cmd_abort) begin
            aborted <= 1'b1;
          end
        end
        default: begin
          state <= STATE_CLEAR;
          clear_start <= 1'b1;
        end
      endcase
    end
  end

  assign engine_state = state;

  // The gate's FIFOs are flushed by sweep_start, so the streams open a cycle later.
  assign accumulate = state == STATE_ACCUM && !sweep_start;

  // counters
  logic [16:0] align_sum;
  logic [16:0] low_ref_sum;
  logic [16:0] rejected_sum;

  assign align_sum = {1'b0, cnt_align} + 17'(align_error);
  assign low_ref_sum = {1'b0, cnt_low_ref} + 17'(low_ref_event);
  assign rejected_sum = {1'b0, cnt_rejected} + 17'(lane1_reject) + 17'(lane2_reject);

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      cnt_align <= '0;
      cnt_low_ref <= '0;
      cnt_rejected <= '0;
    end else if (start_sweep) begin
      cnt_align <= '0;
      cnt_low_ref <= '0;
      cnt_rejected <= '0;
    end else begin
      cnt_align <= align_sum[16] ? 16'hFFFF : align_sum[15:0];
      cnt_low_ref <= low_ref_sum[16] ? 16'hFFFF : low_ref_sum[15:0];
      cnt_rejected <= rejected_sum[16] ? 16'hFFFF : rejected_sum[15:0];
    end
  end

  // clock requests
  // Every lane request of the readout and the clear pass holds clk_lane through
  // readout.lane_busy while it is issued, and through the lane's own busy while it
  // waits in the lane's request register, so the engine never needs the lane clock.
  assign lane_clk_request = 1'b0;
  assign out_clk_request = readout_start | clear_start;

  // command checks
  always @(posedge clk_front) begin
    // The checks wait for the end of reset, which Verilator reports as a synchronous use of the reset.
    /* verilator lint_off SYNCASYNCNET */
    if (engine_rst_n) begin
    /* verilator lint_on SYNCASYNCNET */
      assert (!(cmd_start && !cmd_abort && state != STATE_IDLE)) else $error("engine_ctrl: START outside idle");
      assert (!(sweep_done && state != STATE_ACCUM && state != STATE_DRAIN)) else $error("engine_ctrl: sweep end outside a sweep");
    end
  end

endmodule
