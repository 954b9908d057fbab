// Four-state run: no control output may be unknown once reset has acted
`timescale 1ns / 1ps
module xprop_tb;

  localparam real CLK_HALF = 8.695 / 2;
  localparam real APB_HALF = 10.0;
  localparam real RESET_NS = 200.0;
  localparam real IDLE_TIMEOUT_NS = 30000.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b0;
  logic [31:0] rx_a_tdata = '0;
  logic [1:0]  rx_a_tuser = '0;
  logic        rx_a_tvalid = 1'b0;
  logic        rx_a_tready;
  logic [31:0] rx_b1_tdata = '0;
  logic [1:0]  rx_b1_tuser = '0;
  logic        rx_b1_tvalid = 1'b0;
  logic        rx_b1_tready;
  logic [31:0] rx_b2_tdata = '0;
  logic [1:0]  rx_b2_tuser = '0;
  logic        rx_b2_tvalid = 1'b0;
  logic        rx_b2_tready;
  logic [63:0] res_tdata;
  logic        res_tlast;
  logic        res_tvalid;
  logic        res_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  rainy_avg dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .rx_a_tdata   (rx_a_tdata),
    .rx_a_tuser   (rx_a_tuser),
    .rx_a_tvalid  (rx_a_tvalid),
    .rx_a_tready  (rx_a_tready),
    .rx_b1_tdata  (rx_b1_tdata),
    .rx_b1_tuser  (rx_b1_tuser),
    .rx_b1_tvalid (rx_b1_tvalid),
    .rx_b1_tready (rx_b1_tready),
    .rx_b2_tdata  (rx_b2_tdata),
    .rx_b2_tuser  (rx_b2_tuser),
    .rx_b2_tvalid (rx_b2_tvalid),
    .rx_b2_tready (rx_b2_tready),
    .res_tdata    (res_tdata),
    .res_tlast    (res_tlast),
    .res_tvalid   (res_tvalid),
    .res_tready   (res_tready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(APB_HALF) apb_pclk = ~apb_pclk;

  // Control outputs, sampled in the middle of each clock's cycle
  wire [15:0] controls = {rx_a_tready, rx_b1_tready, rx_b2_tready, res_tvalid, res_tlast,
                          apb_pready, apb_pslverr, scan_out};
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic sample(string edge_name);
    if (!checking) return;
    samples++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("XPROP unknown at %0.1f ns (%s): rx_tready %b%b%b res_tvalid %b res_tlast %b apb_pready %b apb_pslverr %b scan_out %b",
                 $realtime, edge_name, rx_a_tready, rx_b1_tready, rx_b2_tready, res_tvalid, res_tlast,
                 apb_pready, apb_pslverr, scan_out);
      end
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge apb_pclk) sample("apb_pclk");

  // APB transfers, set up after a rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge apb_pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic wait_not_busy(output bit idle);
    logic [31:0] status;
    logic error;
    real start;
    start = $realtime;
    idle = 1'b0;
    while (!idle && $realtime - start < IDLE_TIMEOUT_NS) begin
      apb_access(1'b0, 12'h008, 32'h0, status, error);
      idle = status[3] === 1'b0;
    end
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    bit idle;
    int steps;
    steps = 0;

    // both resets together, longer than their minimum
    #(RESET_NS / 2);
    checking = 1'b1;
    #(RESET_NS / 2);
    @(negedge apb_pclk);
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // registers, the clear pass, a sweep started and aborted
    apb_access(1'b0, 12'h000, 32'h0, data, error);
    steps++;
    wait_not_busy(idle);
    if (idle) steps++;
    apb_access(1'b1, 12'h010, 32'd4, data, error);
    apb_access(1'b1, 12'h014, 32'd2, data, error);
    apb_access(1'b1, 12'h018, 32'd1, data, error);
    apb_access(1'b1, 12'h004, 32'h1, data, error);
    if (error === 1'b0) steps++;
    repeat (40) @(posedge clk);
    apb_access(1'b1, 12'h004, 32'h2, data, error);
    if (error === 1'b0) steps++;
    wait_not_busy(idle);
    if (idle) steps++;
    repeat (20) @(posedge clk);

    checking = 1'b0;
    if (steps != 5) begin
      $display("XPROP FAIL the run did not complete (%0d of 5 steps: ID read, idle after reset, START, ABORT, idle after ABORT)", steps);
    end else if (unknown != 0) begin
      $display("XPROP FAIL %0d of %0d samples had an unknown control output", unknown, samples);
    end else begin
      $display("XPROP PASS %0d samples over %0.1f us, no control output unknown", samples, ($realtime - RESET_NS / 2) / 1000.0);
    end
    $finish;
  end

endmodule
