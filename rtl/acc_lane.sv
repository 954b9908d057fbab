// Accumulator lane: the read-modify-write loop of one ratio over its four banks.
// Every request, phase bit included, is first registered at the lane's input, so
// the bank address, enable and data mux sits beside the macros and the lane runs
// one cycle behind its inputs. An update reads its word at E0, the bank register
// captures it at E1, and the outlier test and the add run from E2 to E5; the
// write register drives the macro in the cycle that ends at E7, which is in the
// other parity from the read.
// A revisit before the write has landed takes the newest copy of the word from
// the pipeline: from the E5 register into E4 at 2 cycles, from the E5 register or
// the write register into E2 at 4 or 6 cycles.
module acc_lane #(
  parameter int LANE = 1
) (
  input  logic        clk_lane,
  input  logic        engine_rst_n,
  input  logic        phase,

  input  logic        upd_valid,
  input  logic [10:0] upd_index,
  input  logic [15:0] upd_ratio_i,
  input  logic [15:0] upd_ratio_q,
  input  logic        upd_low_ref,
  input  logic [15:0] cfg_k,
  input  logic        cfg_outlier_en,

  input  logic        ro_read_valid,
  input  logic [10:0] ro_index,
  input  logic        zero_valid,
  input  logic        zero_all,
  input  logic [10:0] zero_index,

  output logic        ro_rdata_valid,
  output logic [63:0] ro_rdata,
  output logic        reject_event,
  output logic        busy
);

  localparam logic READ_PHASE = (LANE == 1) ? 1'b0 : 1'b1;

  typedef struct packed {
    logic               outlier;
    logic               low_ref;
    logic [9:0]         count;
    logic signed [25:0] sum_q;
    logic signed [25:0] sum_i;
  } acc_word_t;

  // request registers
  logic               request_phase;
  logic               request_update_valid;
  logic [10:0]        request_update_index;
  logic signed [15:0] request_ratio_i;
  logic signed [15:0] request_ratio_q;
  logic               request_low_ref;
  logic               request_readout_valid;
  logic [10:0]        request_readout_index;
  logic               request_zero_valid;
  logic               request_zero_all;
  logic [10:0]        request_zero_index;

  // E0 registers
  logic               e0_valid;
  logic               e0_readout;
  logic [1:0]         e0_bank;
  logic [10:0]        e0_index;
  logic signed [15:0] e0_ratio_i;
  logic signed [15:0] e0_ratio_q;
  logic               e0_low_ref;

  // E1 registers
  logic               e1_valid;
  logic               e1_readout;
  logic [1:0]         e1_bank;
  logic [10:0]        e1_index;
  logic signed [15:0] e1_ratio_i;
  logic signed [15:0] e1_ratio_q;
  logic               e1_low_ref;
  logic               e1_from_e5;
  logic               e1_from_write;

  // E2 registers
  logic               e2_valid;
  logic               e2_readout;
  acc_word_t          e2_word;
  logic [10:0]        e2_index;
  logic signed [15:0] e2_ratio_i;
  logic signed [15:0] e2_ratio_q;
  logic               e2_low_ref;

  // E3 registers
  logic               e3_valid;
  acc_word_t          e3_word;
  logic [10:0]        e3_index;
  logic signed [15:0] e3_ratio_i;
  logic signed [15:0] e3_ratio_q;
  logic               e3_low_ref;
  logic signed [26:0] e3_product_i;
  logic signed [26:0] e3_product_q;
  logic [25:0]        e3_threshold;
  logic               e3_near;

  // E4 registers
  logic               e4_valid;
  logic [10:0]        e4_index;
  logic               e4_low_ref;
  logic               e4_outlier;
  logic               e4_low_ref_flag;
  logic [9:0]         e4_count;
  logic [9:0]         e4_count_next;
  logic               e4_count_zero;
  logic signed [25:0] e4_sum_i;
  logic signed [25:0] e4_sum_q;
  logic signed [25:0] e4_new_sum_i;
  logic signed [25:0] e4_new_sum_q;
  logic [26:0]        e4_difference_i;
  logic [26:0]        e4_difference_q;
  logic [26:0]        e4_negated_i;
  logic [26:0]        e4_negated_q;
  logic [25:0]        e4_threshold;

  // E5 registers
  logic               e5_valid;
  acc_word_t          e5_word;
  logic [10:0]        e5_index;
  logic               e5_accept;
  logic               e5_reject;

  // write register
  logic               e6_valid;
  acc_word_t          e6_word;
  logic [10:0]        e6_index;

  // SRAM requests
  logic               read_any;
  logic [1:0]         read_bank;
  logic [8:0]         read_address;
  logic               zero_any;
  logic [8:0]         write_address;
  logic [1:0]         write_bank;
  logic               write_one;
  logic [8:0]         bank_address;
  logic [63:0]        bank_wdata;
  logic [3:0]         read_req;
  logic [3:0]         write_req;
  logic [63:0]        bank_rdata [4];

  // request stage
  // The wire from the ratio unit in the west region to the channel takes a whole
  // cycle, so every lane input is registered here before it reaches a macro pin.
  // Readout reads and zero writes pass the same stage, which keeps the relative
  // timing of all accesses and the parity of each one.
  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      request_phase <= 1'b0;
      request_update_valid <= 1'b0;
      request_readout_valid <= 1'b0;
      request_zero_valid <= 1'b0;
      request_zero_all <= 1'b0;
    end else begin
      request_phase <= phase;
      request_update_valid <= upd_valid;
      request_readout_valid <= ro_read_valid;
      request_zero_valid <= zero_valid;
      request_zero_all <= zero_all;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      request_update_index <= '0;
      request_ratio_i <= '0;
      request_ratio_q <= '0;
      request_low_ref <= 1'b0;
    end else if (upd_valid) begin
      request_update_index <= upd_index;
      request_ratio_i <= upd_ratio_i;
      request_ratio_q <= upd_ratio_q;
      request_low_ref <= upd_low_ref;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      request_readout_index <= '0;
    end else if (ro_read_valid) begin
      request_readout_index <= ro_index;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      request_zero_index <= '0;
    end else if (zero_valid || zero_all) begin
      request_zero_index <= zero_index;
    end
  end

  // bank requests
  assign read_any = request_update_valid | request_readout_valid;
  assign read_bank = request_update_valid ? request_update_index[1:0] : request_readout_index[1:0];
  assign read_address = request_update_valid ? request_update_index[10:2] : request_readout_index[10:2];
  assign zero_any = request_zero_valid | request_zero_all;
  assign write_address = zero_any ? request_zero_index[10:2] : e6_index[10:2];
  assign bank_address = read_any ? read_address : write_address;
  assign bank_wdata = zero_any ? 64'd0 : e6_word;

  assign read_req[0] = read_any && read_bank == 2'd0;
  assign read_req[1] = read_any && read_bank == 2'd1;
  assign read_req[2] = read_any && read_bank == 2'd2;
  assign read_req[3] = read_any && read_bank == 2'd3;

  assign write_bank = request_zero_valid ? request_zero_index[1:0] : e6_index[1:0];
  assign write_one = request_zero_valid | e6_valid;
  assign write_req[0] = request_zero_all || (write_one && write_bank == 2'd0);
  assign write_req[1] = request_zero_all || (write_one && write_bank == 2'd1);
  assign write_req[2] = request_zero_all || (write_one && write_bank == 2'd2);
  assign write_req[3] = request_zero_all || (write_one && write_bank == 2'd3);

  // banks
  acc_bank u_bank0 (
    .clk_lane     (clk_lane),
    .engine_rst_n (engine_rst_n),
    .read_req     (read_req[0]),
    .write_req    (write_req[0]),
    .addr         (bank_address),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[0])
  );

  acc_bank u_bank1 (
    .clk_lane     (clk_lane),
    .engine_rst_n (engine_rst_n),
    .read_req     (read_req[1]),
    .write_req    (write_req[1]),
    .addr         (bank_address),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[1])
  );

  acc_bank u_bank2 (
    .clk_lane     (clk_lane),
    .engine_rst_n (engine_rst_n),
    .read_req     (read_req[2]),
    .write_req    (write_req[2]),
    .addr         (bank_address),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[2])
  );

  acc_bank u_bank3 (
    .clk_lane     (clk_lane),
    .engine_rst_n (engine_rst_n),
    .read_req     (read_req[3]),
    .write_req    (write_req[3]),
    .addr         (bank_address),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[3])
  );

  // E0: request sampled with the read
  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e0_valid <= 1'b0;
      e0_readout <= 1'b0;
    end else begin
      e0_valid <= request_update_valid;
      e0_readout <= request_readout_valid;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e0_bank <= '0;
    end else if (read_any) begin
      e0_bank <= read_bank;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e0_index <= '0;
      e0_ratio_i <= '0;
      e0_ratio_q <= '0;
      e0_low_ref <= 1'b0;
    end else if (request_update_valid) begin
      e0_index <= request_update_index;
      e0_ratio_i <= request_ratio_i;
      e0_ratio_q <= request_ratio_q;
      e0_low_ref <= request_low_ref;
    end
  end

  // E1: forward sources for 4- and 6-cycle revisits
  // The E4 register now holds the update read 4 cycles earlier, which is in the
  // E5 register during E2. The write register now drives the write of the update
  // read 6 cycles earlier and keeps that word through E2, since it loads only in
  // the read parity.
  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e1_valid <= 1'b0;
      e1_readout <= 1'b0;
      e1_from_e5 <= 1'b0;
      e1_from_write <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
      e1_readout <= e0_readout;
      e1_from_e5 <= e0_valid && e4_valid && e4_index == e0_index;
      e1_from_write <= e0_valid && e6_valid && e6_index == e0_index;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e1_bank <= '0;
    end else if (e0_valid || e0_readout) begin
      e1_bank <= e0_bank;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e1_index <= '0;
      e1_ratio_i <= '0;
      e1_ratio_q <= '0;
      e1_low_ref <= 1'b0;
    end else if (e0_valid) begin
      e1_index <= e0_index;
      e1_ratio_i <= e0_ratio_i;
      e1_ratio_q <= e0_ratio_q;
      e1_low_ref <= e0_low_ref;
    end
  end

  // E2: bank mux and forward select
  acc_word_t bank_word;
  acc_word_t current_word;

  assign bank_word = bank_rdata[e1_bank];

  always_comb begin
    if (e1_from_e5) begin
      current_word = e5_word;
    end else if (e1_from_write) begin
      current_word = e6_word;
    end else begin
      current_word = bank_word;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e2_valid <= 1'b0;
      e2_readout <= 1'b0;
    end else begin
      e2_valid <= e1_valid;
      e2_readout <= e1_readout;
    end
  end

  // The E2 word register also returns the readout's reads.
  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e2_word <= '0;
    end else if (e1_valid || e1_readout) begin
      e2_word <= current_word;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e2_index <= '0;
      e2_ratio_i <= '0;
      e2_ratio_q <= '0;
      e2_low_ref <= 1'b0;
    end else if (e1_valid) begin
      e2_index <= e1_index;
      e2_ratio_i <= e1_ratio_i;
      e2_ratio_q <= e1_ratio_q;
      e2_low_ref <= e1_low_ref;
    end
  end

  assign ro_rdata_valid = e2_readout;
  assign ro_rdata = e2_word;

  // E3: n*rI, n*rQ and K*n
  logic signed [10:0] count_signed;
  logic signed [26:0] product_i;
  logic signed [26:0] product_q;
  logic [25:0]        threshold;

  assign count_signed = {1'b0, e2_word.count};
  assign product_i = count_signed * e2_ratio_i;
  assign product_q = count_signed * e2_ratio_q;
  assign threshold = cfg_k * e2_word.count;

  // The E4 register now holds the update read 2 cycles earlier, which is in the
  // E5 register during E4.
  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e3_valid <= 1'b0;
      e3_near <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e3_near <= e2_valid && e4_valid && e4_index == e2_index;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e3_word <= '0;
      e3_index <= '0;
      e3_ratio_i <= '0;
      e3_ratio_q <= '0;
      e3_low_ref <= 1'b0;
      e3_product_i <= '0;
      e3_product_q <= '0;
      e3_threshold <= '0;
    end else if (e2_valid) begin
      e3_word <= e2_word;
      e3_index <= e2_index;
      e3_ratio_i <= e2_ratio_i;
      e3_ratio_q <= e2_ratio_q;
      e3_low_ref <= e2_low_ref;
      e3_product_i <= product_i;
      e3_product_q <= product_q;
      e3_threshold <= threshold;
    end
  end

  // E4: count choice and differences
  // A 2-cycle revisit takes the whole word from the E5 register. Its products were
  // formed with the count before that update, so one more ratio and one more K
  // are added when that update was accepted.
  acc_word_t          base_word;
  logic               step;
  logic signed [26:0] step_i;
  logic signed [26:0] step_q;
  logic [25:0]        step_k;
  logic signed [26:0] base_sum_i;
  logic signed [26:0] base_sum_q;
  logic signed [26:0] difference_i;
  logic signed [26:0] difference_q;
  logic signed [26:0] negated_i;
  logic signed [26:0] negated_q;

  assign base_word = e3_near ? e5_word : e3_word;
  assign step = e3_near && e5_accept;
  assign step_i = step ? 27'(e3_ratio_i) : 27'sd0;
  assign step_q = step ? 27'(e3_ratio_q) : 27'sd0;
  assign step_k = step ? 26'(cfg_k) : 26'd0;
  assign base_sum_i = 27'($signed(base_word.sum_i));
  assign base_sum_q = 27'($signed(base_word.sum_q));
  assign difference_i = e3_product_i + step_i - base_sum_i;
  assign difference_q = e3_product_q + step_q - base_sum_q;
  assign negated_i = base_sum_i - e3_product_i - step_i;
  assign negated_q = base_sum_q - e3_product_q - step_q;

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e4_valid <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e4_index <= '0;
      e4_low_ref <= 1'b0;
      e4_outlier <= 1'b0;
      e4_low_ref_flag <= 1'b0;
      e4_count <= '0;
      e4_count_next <= '0;
      e4_count_zero <= 1'b0;
      e4_sum_i <= '0;
      e4_sum_q <= '0;
      e4_new_sum_i <= '0;
      e4_new_sum_q <= '0;
      e4_difference_i <= '0;
      e4_difference_q <= '0;
      e4_negated_i <= '0;
      e4_negated_q <= '0;
      e4_threshold <= '0;
    end else if (e3_valid) begin
      e4_index <= e3_index;
      e4_low_ref <= e3_low_ref;
      e4_outlier <= base_word.outlier;
      e4_low_ref_flag <= base_word.low_ref;
      e4_count <= base_word.count;
      e4_count_next <= base_word.count + 10'd1;
      e4_count_zero <= base_word.count == 10'd0;
      e4_sum_i <= base_word.sum_i;
      e4_sum_q <= base_word.sum_q;
      e4_new_sum_i <= base_word.sum_i + 26'(e3_ratio_i);
      e4_new_sum_q <= base_word.sum_q + 26'(e3_ratio_q);
      e4_difference_i <= difference_i;
      e4_difference_q <= difference_q;
      e4_negated_i <= negated_i;
      e4_negated_q <= negated_q;
      e4_threshold <= e3_threshold + step_k;
    end
  end

  // E5: L1 distance, compare, decision and new word
  logic [26:0] magnitude_i;
  logic [26:0] magnitude_q;
  logic signed [28:0] margin;
  logic        in_range;
  logic        accept;
  logic        reject;
  acc_word_t   new_word;

  assign magnitude_i = e4_difference_i[26] ? e4_negated_i : e4_difference_i;
  assign magnitude_q = e4_difference_q[26] ? e4_negated_q : e4_difference_q;
  assign margin = $signed({3'b000, e4_threshold}) - $signed({2'b00, magnitude_i}) - $signed({2'b00, magnitude_q});
  assign in_range = margin >= 29'sd0;
  assign accept = !e4_low_ref && (e4_count_zero || !cfg_outlier_en || in_range);
  assign reject = !e4_low_ref && !accept;

  always_comb begin
    new_word.outlier = e4_outlier | reject;
    new_word.low_ref = e4_low_ref_flag | e4_low_ref;
    if (accept) begin
      new_word.count = e4_count_next;
      new_word.sum_q = e4_new_sum_q;
      new_word.sum_i = e4_new_sum_i;
    end else begin
      new_word.count = e4_count;
      new_word.sum_q = e4_sum_q;
      new_word.sum_i = e4_sum_i;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e5_valid <= 1'b0;
      e5_reject <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
      e5_reject <= e4_valid && reject;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e5_word <= '0;
      e5_index <= '0;
      e5_accept <= 1'b0;
    end else if (e4_valid) begin
      e5_word <= new_word;
      e5_index <= e4_index;
      e5_accept <= accept;
    end
  end

  assign reject_event = e5_reject;

  // E6: write register
  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e6_valid <= 1'b0;
    end else begin
      e6_valid <= e5_valid;
    end
  end

  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      e6_word <= '0;
      e6_index <= '0;
    end else if (e5_valid) begin
      e6_word <= e5_word;
      e6_index <= e5_index;
    end
  end

  assign busy = request_update_valid
              | request_readout_valid
              | request_zero_valid
              | request_zero_all
              | e0_valid
              | e1_valid
              | e2_valid
              | e3_valid
              | e4_valid
              | e5_valid
              | e6_valid
              | e0_readout
              | e1_readout
              | e2_readout;

  // parity and hazard checks
  logic update_in_flight;
  logic readout_in_flight;

  assign update_in_flight = e0_valid | e1_valid | e2_valid | e3_valid | e4_valid | e5_valid | e6_valid;
  assign readout_in_flight = e0_readout | e1_readout | e2_readout;

  always @(posedge clk_lane) begin
    // The checks wait for the end of reset, which Verilator reports as a synchronous use of the reset.
    /* verilator lint_off SYNCASYNCNET */
    if (engine_rst_n) begin
    /* verilator lint_on SYNCASYNCNET */
      assert (!(read_any && request_phase != READ_PHASE)) else $error("acc_lane %0d: read in the write parity", LANE);
      assert (!((e6_valid || request_zero_valid) && request_phase == READ_PHASE)) else $error("acc_lane %0d: write in the read parity", LANE);
      assert (!(request_update_valid && request_readout_valid)) else $error("acc_lane %0d: update and readout read together", LANE);
      assert (!(e6_valid && zero_any)) else $error("acc_lane %0d: update write and zero write together", LANE);
      assert (!((request_readout_valid || zero_any) && update_in_flight)) else $error("acc_lane %0d: readout request while updates are in flight", LANE);
      assert (!(request_update_valid && readout_in_flight)) else $error("acc_lane %0d: update while a readout read is in flight", LANE);

      // the request stage follows the engine's phase one cycle late
      assert (!((request_update_valid || request_readout_valid || zero_any) && request_phase == phase)) else $error("acc_lane %0d: request phase not one cycle behind", LANE);

      // every stage keeps its own parity, so revisits come only at even distances
      assert (!((e0_valid || e0_readout) && request_phase == READ_PHASE)) else $error("acc_lane %0d: E0 out of parity", LANE);
      assert (!((e1_valid || e1_readout) && request_phase != READ_PHASE)) else $error("acc_lane %0d: E1 out of parity", LANE);
      assert (!((e2_valid || e2_readout) && request_phase == READ_PHASE)) else $error("acc_lane %0d: E2 out of parity", LANE);
      assert (!(e3_valid && request_phase != READ_PHASE)) else $error("acc_lane %0d: E3 out of parity", LANE);
      assert (!(e4_valid && request_phase == READ_PHASE)) else $error("acc_lane %0d: E4 out of parity", LANE);
      assert (!(e5_valid && request_phase != READ_PHASE)) else $error("acc_lane %0d: E5 out of parity", LANE);

      // the registered forward selects match the word that they pick
      assert (e1_from_e5 == (e1_valid && e5_valid && e5_index == e1_index)) else $error("acc_lane %0d: stale E5 forward select", LANE);
      assert (!e1_from_write || (e1_valid && !e6_valid && e6_index == e1_index)) else $error("acc_lane %0d: stale write forward select", LANE);
      assert (e3_near == (e3_valid && e5_valid && e5_index == e3_index)) else $error("acc_lane %0d: stale E4 forward select", LANE);

      // the count field never wraps
      assert (!(e4_valid && accept && e4_count == 10'd1023)) else $error("acc_lane %0d: count passed 1023", LANE);
    end
  end

endmodule
