// Accumulator bank: one 512x64 SRAM macro and the register that captures its read data.
module acc_bank (
  input  logic        clk_lane,
  input  logic        engine_rst_n,
  input  logic        read_req,
  input  logic        write_req,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        sram_enable;
  logic [63:0] sram_dout;
  logic [63:0] capture_word;

  assign sram_enable = read_req | write_req;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk_lane),
    .A_MEN       (sram_enable),
    .A_WEN       (write_req),
    .A_REN       (read_req),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // DOUT is captured in every cycle with no enable in front of the D pin, because
  // the macro's clock-to-output leaves about 0.9 ns for wire and skew. The macro
  // holds DOUT between reads, so the capture register holds too.
  always_ff @(posedge clk_lane or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      capture_word <= '0;
    end else begin
      capture_word <= sram_dout;
    end
  end

  assign rdata = capture_word;

  // single port
  always @(posedge clk_lane) begin
    // The checks wait for the end of reset, which Verilator reports as a synchronous use of the reset.
    /* verilator lint_off SYNCASYNCNET */
    if (engine_rst_n) begin
    /* verilator lint_on SYNCASYNCNET */
      assert (!(read_req && write_req)) else $error("acc_bank: read and write requested in one cycle");
    end
  end

endmodule
