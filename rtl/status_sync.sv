// Engine status from clk to apb_pclk.
// clk loads a holding register from the engine and raises request, apb_pclk copies
// it into the snapshot registers on the synchronized request and raises
// acknowledge, and the four-phase handshake then starts over, so the snapshot is
// refreshed continuously. We use four phases because a reset of the sending side
// only lowers request, which is never taken as a new snapshot, and each end holds
// its handshake signal low while it sees the other domain in reset.
// A snapshot lands on the third apb_pclk edge after its load (60 ns, or 80 ns if
// the first stage resolves late), and loads follow each other within 7 clk +
// 6 apb_pclk periods (181 ns, or 239 ns with late first stages).
module status_sync (
  input  logic        clk_front,
  input  logic        engine_rst_n,
  input  logic        apb_reset_seen,
  input  logic [2:0]  engine_state,
  input  logic        aligned,
  input  logic [15:0] cnt_align,
  input  logic [15:0] cnt_low_ref,
  input  logic [15:0] cnt_rejected,

  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        engine_reset_seen,
  output logic        snapshot_update,
  output logic [2:0]  snapshot_state,
  output logic        snapshot_aligned,
  output logic [15:0] snapshot_align_errors,
  output logic [15:0] snapshot_low_ref_bins,
  output logic [15:0] snapshot_rejected
);

  // Acknowledge in clk
  logic acknowledge;
  logic acknowledge_synced;

  sync_2ff u_sync_acknowledge (
    .clock    (clk_front),
    .reset_n  (engine_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  // Request and load
  // The load enable is a register that an engine reset clears. Decoded from the
  // handshake, it would rise as soon as the reset cleared request, and the holding
  // register would then change while apb_pclk might still capture it.
  logic request;
  logic load;

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      request <= 1'b0;
      load <= 1'b0;
    end else begin
      load <= !request && !load && !acknowledge_synced && !apb_reset_seen;
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_synced || apb_reset_seen) begin
        request <= 1'b0;
      end
    end
  end

  // Holding register
  // It has no reset, so an engine reset cannot change it while apb_pclk captures
  // it. It loads in the edge that raises request, and apb_pclk captures only after
  // it has seen request high, so the register never changes near a capture.
  logic [2:0]  holding_state;
  logic        holding_aligned;
  logic [15:0] holding_align_errors;
  logic [15:0] holding_low_ref_bins;
  logic [15:0] holding_rejected;

  always_ff @(posedge clk_front) begin
    if (load) begin
      holding_state <= engine_state;
      holding_aligned <= aligned;
      holding_align_errors <= cnt_align;
      holding_low_ref_bins <= cnt_low_ref;
      holding_rejected <= cnt_rejected;
    end
  end

  // Request in apb_pclk
  logic request_synced;

  sync_2ff u_sync_request (
    .clock    (apb_pclk),
    .reset_n  (apb_rst_n),
    .data_in  (request),
    .data_out (request_synced)
  );

  // Capture and acknowledge
  logic capture;

  assign capture = request_synced && !acknowledge && !engine_reset_seen;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b0;
      snapshot_update <= 1'b0;
    end else begin
      acknowledge <= request_synced && !engine_reset_seen;
      snapshot_update <= capture;
    end
  end

  // Snapshot registers
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_state <= '0;
      snapshot_aligned <= 1'b0;
      snapshot_align_errors <= '0;
      snapshot_low_ref_bins <= '0;
      snapshot_rejected <= '0;
    end else if (capture) begin
      snapshot_state <= holding_state;
      snapshot_aligned <= holding_aligned;
      snapshot_align_errors <= holding_align_errors;
      snapshot_low_ref_bins <= holding_low_ref_bins;
      snapshot_rejected <= holding_rejected;
    end
  end

endmodule
