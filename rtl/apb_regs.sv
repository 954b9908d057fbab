// APB slave and register file.
// Every transfer takes a setup and one access cycle. The read data and the kind of
// write are registered at the end of the setup phase, so no input port reaches an
// output port through logic, and in the access cycle pslverr and the write itself
// follow from registers alone. BUSY is a flag of our own. It is set by an accepted
// command, by the APB reset and while the engine is seen in reset, and it clears
// only on an idle snapshot that was loaded after an earlier capture at which no
// command was still crossing, so after the engine took the last command and after
// the last reset ended.
module apb_regs (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  // Byte address bits [1:0] are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [11:0] reg_pl,
  output logic [11:0] reg_points,
  output logic [9:0]  reg_pulses,
  output logic [31:0] reg_floor,
  output logic [15:0] reg_k,
  output logic        reg_outlier_en,

  output logic        cmd_req_start,
  output logic        cmd_req_abort,
  input  logic        cmd_pending,
  input  logic        engine_reset_seen,

  input  logic        snapshot_update,
  input  logic [2:0]  snapshot_state,
  input  logic        snapshot_aligned,
  input  logic [15:0] snapshot_align_errors,
  input  logic [15:0] snapshot_low_ref_bins,
  input  logic [15:0] snapshot_rejected
);

  localparam logic [31:0] BLOCK_ID = 32'h52415601;
  localparam logic [2:0]  STATE_IDLE = 3'd0;
  localparam logic [23:0] MAX_WORDS = 24'd2048;

  // Word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_COMMAND = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_PROFILE_LENGTH = 10'h004;
  localparam logic [9:0] ADDR_POINT_COUNT = 10'h005;
  localparam logic [9:0] ADDR_PULSE_COUNT = 10'h006;
  localparam logic [9:0] ADDR_FLOOR = 10'h007;
  localparam logic [9:0] ADDR_OUTLIER_K = 10'h008;
  localparam logic [9:0] ADDR_OUTLIER_ENABLE = 10'h009;
  localparam logic [9:0] ADDR_ALIGN_ERRORS = 10'h00C;
  localparam logic [9:0] ADDR_LOW_REF_BINS = 10'h00D;
  localparam logic [9:0] ADDR_REJECTED = 10'h00E;

  logic [9:0] word_address;
  logic       address_config;
  logic       address_command;

  assign word_address = apb_paddr[11:2];
  assign address_config = (word_address >= ADDR_PROFILE_LENGTH) && (word_address <= ADDR_OUTLIER_ENABLE);
  assign address_command = word_address == ADDR_COMMAND;

  // Transfer phases
  // A transfer waiting in its access phase when the reset ends is loaded like a
  // setup phase, one cycle before pready rises.
  logic ready;
  logic response_load;
  logic transfer_done;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  assign apb_pready = ready;
  assign response_load = apb_psel && !(apb_penable && ready);
  assign transfer_done = apb_psel && apb_penable && ready;

  // Busy and configuration check
  logic        busy_flag;
  logic        busy;
  logic        config_valid;
  logic [23:0] profile_words;

  assign busy = busy_flag || engine_reset_seen;
  assign profile_words = reg_pl * reg_points;

  // Read multiplexer
  logic [31:0] read_value;

  always_comb begin
    case (word_address)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_STATUS: read_value = {26'd0, snapshot_aligned, engine_reset_seen, busy, snapshot_state};
      ADDR_PROFILE_LENGTH: read_value = {20'd0, reg_pl};
      ADDR_POINT_COUNT: read_value = {20'd0, reg_points};
      ADDR_PULSE_COUNT: read_value = {22'd0, reg_pulses};
      ADDR_FLOOR: read_value = reg_floor;
      ADDR_OUTLIER_K: read_value = {16'd0, reg_k};
      ADDR_OUTLIER_ENABLE: read_value = {31'd0, reg_outlier_en};
      ADDR_ALIGN_ERRORS: read_value = {16'd0, snapshot_align_errors};
      ADDR_LOW_REF_BINS: read_value = {16'd0, snapshot_low_ref_bins};
      ADDR_REJECTED: read_value = {16'd0, snapshot_rejected};
      default: read_value = 32'd0;
    endcase
  end

  // Setup phase
  logic write_config;
  logic write_start;
  logic write_abort;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_prdata <= '0;
      write_config <= 1'b0;
      write_start <= 1'b0;
      write_abort <= 1'b0;
    end else if (response_load) begin
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
      write_config <= apb_pwrite && address_config;
      write_start <= apb_pwrite && address_command && apb_pwdata[0] && !apb_pwdata[1];
      write_abort <= apb_pwrite && address_command && apb_pwdata[1];
    end else if (transfer_done) begin
      write_config <= 1'b0;
      write_start <= 1'b0;
      write_abort <= 1'b0;
    end
  end

  // Access phase
  logic refuse_config;
  logic refuse_start;
  logic refuse_abort;
  logic config_write;

  assign refuse_config = write_config && busy;
  assign refuse_start = write_start && (busy || !config_valid);
  assign refuse_abort = write_abort && (engine_reset_seen || cmd_pending);
  assign apb_pslverr = refuse_config || refuse_start || refuse_abort;

  assign config_write = transfer_done && write_config && !busy;
  assign cmd_req_start = transfer_done && write_start && !refuse_start;
  assign cmd_req_abort = transfer_done && write_abort && !refuse_abort;

  // Configuration registers
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reg_pl <= 12'd1;
      reg_points <= 12'd1;
      reg_pulses <= 10'd1;
      reg_floor <= '0;
      reg_k <= '0;
      reg_outlier_en <= 1'b0;
    end else if (config_write) begin
      if (word_address == ADDR_PROFILE_LENGTH) begin
        reg_pl <= apb_pwdata[11:0];
      end
      if (word_address == ADDR_POINT_COUNT) begin
        reg_points <= apb_pwdata[11:0];
      end
      if (word_address == ADDR_PULSE_COUNT) begin
        reg_pulses <= apb_pwdata[9:0];
      end
      if (word_address == ADDR_FLOOR) begin
        reg_floor <= apb_pwdata;
      end
      if (word_address == ADDR_OUTLIER_K) begin
        reg_k <= apb_pwdata[15:0];
      end
      if (word_address == ADDR_OUTLIER_ENABLE) begin
        reg_outlier_en <= apb_pwdata[0];
      end
    end
  end

  // Checked one cycle after each write, which is before the next access phase
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      config_valid <= 1'b1;
    end else begin
      config_valid <= (reg_pl != '0) && (reg_points != '0) && (reg_pulses != '0) && (profile_words <= MAX_WORDS);
    end
  end

  // Busy flag
  logic command_accepted;
  logic armed;

  assign command_accepted = cmd_req_start || cmd_req_abort;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      busy_flag <= 1'b1;
      armed <= 1'b0;
    end else if (command_accepted || engine_reset_seen) begin
      busy_flag <= 1'b1;
      armed <= 1'b0;
    end else if (snapshot_update) begin
      if (armed && (snapshot_state == STATE_IDLE)) begin
        busy_flag <= 1'b0;
      end
      if (!cmd_pending) begin
        armed <= 1'b1;
      end
    end
  end

endmodule
