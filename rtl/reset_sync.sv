// Reset synchronizer with asynchronous assertion and release on the second clock edge
module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clock or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan takes the reset straight from its port
  assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
