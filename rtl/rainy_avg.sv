// Rainy-AVG top level with the input gate, the ratio unit, two accumulator lanes
// of four banks each, the readout, engine control and the APB register file.
// clk feeds the always-on front logic directly and the ratio, lane and output
// regions through one root clock gate each, whose enables are ORed here from
// register outputs of the units. The register file runs on apb_pclk and talks to
// the engine only through cfg_sync and status_sync.
module rainy_avg #(
  parameter int DIV_BITS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,

  input  logic [31:0] rx_a_tdata,
  input  logic [1:0]  rx_a_tuser,
  input  logic        rx_a_tvalid,
  output logic        rx_a_tready,
  input  logic [31:0] rx_b1_tdata,
  input  logic [1:0]  rx_b1_tuser,
  input  logic        rx_b1_tvalid,
  output logic        rx_b1_tready,
  input  logic [31:0] rx_b2_tdata,
  input  logic [1:0]  rx_b2_tuser,
  input  logic        rx_b2_tvalid,
  output logic        rx_b2_tready,

  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,
  input  logic        res_tready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Resets
  logic engine_rst_n;
  logic apb_rst_n;

  reset_sync u_reset_sync_engine (
    .clock       (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (engine_rst_n)
  );

  reset_sync u_reset_sync_apb (
    .clock       (apb_pclk),
    .reset_in_n  (apb_presetn),
    .test_mode   (test_mode),
    .reset_out_n (apb_rst_n)
  );

  // Unit connections
  logic        clk_front;
  logic        clk_ratio;
  logic        clk_lane_n;
  logic        clk_lane_s;
  logic        clk_out;

  logic        phase;
  logic [2:0]  engine_state;
  logic        accumulate;
  logic        sweep_start;
  logic        readout_start;
  logic        clear_start;
  logic [15:0] cnt_align;
  logic [15:0] cnt_low_ref;
  logic [15:0] cnt_rejected;
  logic        lane_clk_request;
  logic        out_clk_request;

  logic        cmd_start;
  logic        cmd_abort;
  logic [11:0] cfg_pl;
  logic [11:0] cfg_points;
  logic [9:0]  cfg_pulses;
  logic [31:0] cfg_floor;
  logic [15:0] cfg_k;
  logic        cfg_outlier_en;

  logic        bin_valid;
  logic [10:0] bin_index;
  logic [31:0] bin_a;
  logic [31:0] bin_b1;
  logic [31:0] bin_b2;
  logic [31:0] bin_mag;
  logic        bin_low_ref;
  logic        sweep_done;
  logic        gate_busy;
  logic        ratio_clk_enable;
  logic        align_error;
  logic        low_ref_event;
  logic        aligned;

  logic        ratio_valid_b1;
  logic        ratio_valid_b2;
  logic [10:0] ratio_index;
  logic [15:0] ratio_i;
  logic [15:0] ratio_q;
  logic        ratio_low_ref;
  logic        ratio_busy;
  logic        ratio_clk_request;

  logic        lane1_rdata_valid;
  logic [63:0] lane1_rdata;
  logic        lane1_reject;
  logic        lane1_busy;
  logic        lane2_rdata_valid;
  logic [63:0] lane2_rdata;
  logic        lane2_reject;
  logic        lane2_busy;

  logic        lane1_ro_read_valid;
  logic [10:0] lane1_ro_index;
  logic        lane1_zero_valid;
  logic        lane1_zero_all;
  logic [10:0] lane1_zero_index;
  logic        lane2_ro_read_valid;
  logic [10:0] lane2_ro_index;
  logic        lane2_zero_valid;
  logic        lane2_zero_all;
  logic [10:0] lane2_zero_index;
  logic        readout_done;
  logic        clear_done;
  logic        readout_lane_busy;
  logic        out_busy;

  logic [11:0] reg_pl;
  logic [11:0] reg_points;
  logic [9:0]  reg_pulses;
  logic [31:0] reg_floor;
  logic [15:0] reg_k;
  logic        reg_outlier_en;
  logic        cmd_req_start;
  logic        cmd_req_abort;
  logic        cmd_pending;
  logic        engine_reset_seen;
  logic        apb_reset_seen;

  logic        snapshot_update;
  logic [2:0]  snapshot_state;
  logic        snapshot_aligned;
  logic [15:0] snapshot_align_errors;
  logic [15:0] snapshot_low_ref_bins;
  logic [15:0] snapshot_rejected;

  // Root clock gates
  logic test_enable;
  logic lane_clk_enable;
  logic out_clk_enable;

  assign clk_front = clk;
  assign test_enable = test_mode | scan_en;
  assign lane_clk_enable = ratio_valid_b1 | ratio_valid_b2 | lane1_busy | lane2_busy | readout_lane_busy | lane_clk_request;
  assign out_clk_enable = out_clk_request | out_busy;

  clock_gate u_cg_ratio (
    .clock_in    (clk),
    .enable      (ratio_clk_enable),
    .test_enable (test_enable),
    .clock_out   (clk_ratio)
  );

  clock_gate u_cg_lane_n (
    .clock_in    (clk),
    .enable      (lane_clk_enable),
    .test_enable (test_enable),
    .clock_out   (clk_lane_n)
  );

  clock_gate u_cg_lane_s (
    .clock_in    (clk),
    .enable      (lane_clk_enable),
    .test_enable (test_enable),
    .clock_out   (clk_lane_s)
  );

  clock_gate u_cg_out (
    .clock_in    (clk),
    .enable      (out_clk_enable),
    .test_enable (test_enable),
    .clock_out   (clk_out)
  );

  // Input gate
  rx_gate u_rx_gate (
    .clk_front         (clk_front),
    .clk_ratio         (clk_ratio),
    .engine_rst_n      (engine_rst_n),
    .phase             (phase),
    .rx_a_tdata        (rx_a_tdata),
    .rx_a_tuser        (rx_a_tuser),
    .rx_a_tvalid       (rx_a_tvalid),
    .rx_a_tready       (rx_a_tready),
    .rx_b1_tdata       (rx_b1_tdata),
    .rx_b1_tuser       (rx_b1_tuser),
    .rx_b1_tvalid      (rx_b1_tvalid),
    .rx_b1_tready      (rx_b1_tready),
    .rx_b2_tdata       (rx_b2_tdata),
    .rx_b2_tuser       (rx_b2_tuser),
    .rx_b2_tvalid      (rx_b2_tvalid),
    .rx_b2_tready      (rx_b2_tready),
    .accumulate        (accumulate),
    .sweep_start       (sweep_start),
    .cfg_pl            (cfg_pl),
    .cfg_points        (cfg_points),
    .cfg_pulses        (cfg_pulses),
    .cfg_floor         (cfg_floor),
    .ratio_clk_request (ratio_clk_request),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_a             (bin_a),
    .bin_b1            (bin_b1),
    .bin_b2            (bin_b2),
    .bin_mag           (bin_mag),
    .bin_low_ref       (bin_low_ref),
    .sweep_done        (sweep_done),
    .gate_busy         (gate_busy),
    .ratio_clk_enable  (ratio_clk_enable),
    .align_error       (align_error),
    .low_ref_event     (low_ref_event),
    .aligned           (aligned)
  );

  // Ratio unit
  ratio_unit #(
    .DIV_BITS (DIV_BITS)
  ) u_ratio_unit (
    .clk_ratio         (clk_ratio),
    .clk_front         (clk_front),
    .engine_rst_n      (engine_rst_n),
    .phase             (phase),
    .bin_valid         (bin_valid),
    .bin_index         (bin_index),
    .bin_a             (bin_a),
    .bin_b1            (bin_b1),
    .bin_b2            (bin_b2),
    .bin_mag           (bin_mag),
    .bin_low_ref       (bin_low_ref),
    .ratio_valid_b1    (ratio_valid_b1),
    .ratio_valid_b2    (ratio_valid_b2),
    .ratio_index       (ratio_index),
    .ratio_i           (ratio_i),
    .ratio_q           (ratio_q),
    .ratio_low_ref     (ratio_low_ref),
    .ratio_busy        (ratio_busy),
    .ratio_clk_request (ratio_clk_request)
  );

  // Accumulator lanes, b1/a north and b2/a south
  acc_lane #(
    .LANE (1)
  ) u_lane1 (
    .clk_lane       (clk_lane_n),
    .engine_rst_n   (engine_rst_n),
    .phase          (phase),
    .upd_valid      (ratio_valid_b1),
    .upd_index      (ratio_index),
    .upd_ratio_i    (ratio_i),
    .upd_ratio_q    (ratio_q),
    .upd_low_ref    (ratio_low_ref),
    .cfg_k          (cfg_k),
    .cfg_outlier_en (cfg_outlier_en),
    .ro_read_valid  (lane1_ro_read_valid),
    .ro_index       (lane1_ro_index),
    .zero_valid     (lane1_zero_valid),
    .zero_all       (lane1_zero_all),
    .zero_index     (lane1_zero_index),
    .ro_rdata_valid (lane1_rdata_valid),
    .ro_rdata       (lane1_rdata),
    .reject_event   (lane1_reject),
    .busy           (lane1_busy)
  );

  acc_lane #(
    .LANE (2)
  ) u_lane2 (
    .clk_lane       (clk_lane_s),
    .engine_rst_n   (engine_rst_n),
    .phase          (phase),
    .upd_valid      (ratio_valid_b2),
    .upd_index      (ratio_index),
    .upd_ratio_i    (ratio_i),
    .upd_ratio_q    (ratio_q),
    .upd_low_ref    (ratio_low_ref),
    .cfg_k          (cfg_k),
    .cfg_outlier_en (cfg_outlier_en),
    .ro_read_valid  (lane2_ro_read_valid),
    .ro_index       (lane2_ro_index),
    .zero_valid     (lane2_zero_valid),
    .zero_all       (lane2_zero_all),
    .zero_index     (lane2_zero_index),
    .ro_rdata_valid (lane2_rdata_valid),
    .ro_rdata       (lane2_rdata),
    .reject_event   (lane2_reject),
    .busy           (lane2_busy)
  );

  // Readout and clear pass
  readout u_readout (
    .clk_out             (clk_out),
    .engine_rst_n        (engine_rst_n),
    .phase               (phase),
    .readout_start       (readout_start),
    .clear_start         (clear_start),
    .cfg_pl              (cfg_pl),
    .cfg_points          (cfg_points),
    .lane1_rdata_valid   (lane1_rdata_valid),
    .lane1_rdata         (lane1_rdata),
    .lane2_rdata_valid   (lane2_rdata_valid),
    .lane2_rdata         (lane2_rdata),
    .res_tready          (res_tready),
    .res_tdata           (res_tdata),
    .res_tlast           (res_tlast),
    .res_tvalid          (res_tvalid),
    .lane1_ro_read_valid (lane1_ro_read_valid),
    .lane1_ro_index      (lane1_ro_index),
    .lane1_zero_valid    (lane1_zero_valid),
    .lane1_zero_all      (lane1_zero_all),
    .lane1_zero_index    (lane1_zero_index),
    .lane2_ro_read_valid (lane2_ro_read_valid),
    .lane2_ro_index      (lane2_ro_index),
    .lane2_zero_valid    (lane2_zero_valid),
    .lane2_zero_all      (lane2_zero_all),
    .lane2_zero_index    (lane2_zero_index),
    .readout_done        (readout_done),
    .clear_done          (clear_done),
    .lane_busy           (readout_lane_busy),
    .out_busy            (out_busy)
  );

  // Engine control
  engine_ctrl u_engine_ctrl (
    .clk_front        (clk_front),
    .engine_rst_n     (engine_rst_n),
    .cmd_start        (cmd_start),
    .cmd_abort        (cmd_abort),
    .sweep_done       (sweep_done),
    .gate_busy        (gate_busy),
    .ratio_busy       (ratio_busy),
    .lane1_busy       (lane1_busy),
    .lane2_busy       (lane2_busy),
    .readout_done     (readout_done),
    .clear_done       (clear_done),
    .align_error      (align_error),
    .low_ref_event    (low_ref_event),
    .lane1_reject     (lane1_reject),
    .lane2_reject     (lane2_reject),
    .phase            (phase),
    .engine_state     (engine_state),
    .accumulate       (accumulate),
    .sweep_start      (sweep_start),
    .readout_start    (readout_start),
    .clear_start      (clear_start),
    .cnt_align        (cnt_align),
    .cnt_low_ref      (cnt_low_ref),
    .cnt_rejected     (cnt_rejected),
    .lane_clk_request (lane_clk_request),
    .out_clk_request  (out_clk_request)
  );

  // Register file and crossings
  apb_regs u_apb_regs (
    .apb_pclk              (apb_pclk),
    .apb_rst_n             (apb_rst_n),
    .apb_paddr             (apb_paddr),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_pwdata            (apb_pwdata),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .reg_pl                (reg_pl),
    .reg_points            (reg_points),
    .reg_pulses            (reg_pulses),
    .reg_floor             (reg_floor),
    .reg_k                 (reg_k),
    .reg_outlier_en        (reg_outlier_en),
    .cmd_req_start         (cmd_req_start),
    .cmd_req_abort         (cmd_req_abort),
    .cmd_pending           (cmd_pending),
    .engine_reset_seen     (engine_reset_seen),
    .snapshot_update       (snapshot_update),
    .snapshot_state        (snapshot_state),
    .snapshot_aligned      (snapshot_aligned),
    .snapshot_align_errors (snapshot_align_errors),
    .snapshot_low_ref_bins (snapshot_low_ref_bins),
    .snapshot_rejected     (snapshot_rejected)
  );

  cfg_sync u_cfg_sync (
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

  status_sync u_status_sync (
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

  // Scan outputs
  // Scan input and output gates
  // Kit AND cells that synthesis keeps. With test_mode at 0 every scan_in is cut
  // from the chain heads and every scan_out is constant, so no functional path
  // starts or ends at a test port. The flow stitches each chain from
  // scan_chain_head[k] to the B pin of u_scan_out_and_k.
  logic [8:0] scan_chain_head;

  sg13g2_and2_1 u_scan_in_and_0 (.A(test_mode), .B(scan_in[0]), .X(scan_chain_head[0]));
  sg13g2_and2_1 u_scan_in_and_1 (.A(test_mode), .B(scan_in[1]), .X(scan_chain_head[1]));
  sg13g2_and2_1 u_scan_in_and_2 (.A(test_mode), .B(scan_in[2]), .X(scan_chain_head[2]));
  sg13g2_and2_1 u_scan_in_and_3 (.A(test_mode), .B(scan_in[3]), .X(scan_chain_head[3]));
  sg13g2_and2_1 u_scan_in_and_4 (.A(test_mode), .B(scan_in[4]), .X(scan_chain_head[4]));
  sg13g2_and2_1 u_scan_in_and_5 (.A(test_mode), .B(scan_in[5]), .X(scan_chain_head[5]));
  sg13g2_and2_1 u_scan_in_and_6 (.A(test_mode), .B(scan_in[6]), .X(scan_chain_head[6]));
  sg13g2_and2_1 u_scan_in_and_7 (.A(test_mode), .B(scan_in[7]), .X(scan_chain_head[7]));
  sg13g2_and2_1 u_scan_in_and_8 (.A(test_mode), .B(scan_in[8]), .X(scan_chain_head[8]));

  sg13g2_and2_1 u_scan_out_and_0 (.A(test_mode), .B(scan_chain_head[0]), .X(scan_out[0]));
  sg13g2_and2_1 u_scan_out_and_1 (.A(test_mode), .B(scan_chain_head[1]), .X(scan_out[1]));
  sg13g2_and2_1 u_scan_out_and_2 (.A(test_mode), .B(scan_chain_head[2]), .X(scan_out[2]));
  sg13g2_and2_1 u_scan_out_and_3 (.A(test_mode), .B(scan_chain_head[3]), .X(scan_out[3]));
  sg13g2_and2_1 u_scan_out_and_4 (.A(test_mode), .B(scan_chain_head[4]), .X(scan_out[4]));
  sg13g2_and2_1 u_scan_out_and_5 (.A(test_mode), .B(scan_chain_head[5]), .X(scan_out[5]));
  sg13g2_and2_1 u_scan_out_and_6 (.A(test_mode), .B(scan_chain_head[6]), .X(scan_out[6]));
  sg13g2_and2_1 u_scan_out_and_7 (.A(test_mode), .B(scan_chain_head[7]), .X(scan_out[7]));
  sg13g2_and2_1 u_scan_out_and_8 (.A(test_mode), .B(scan_chain_head[8]), .X(scan_out[8]));

endmodule
