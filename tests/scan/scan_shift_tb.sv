// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CLK_CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int EXTRA = 128;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_pclk = 1'b0;
  logic        apb_presetn = 1'b1;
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
  logic        res_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  rainy_avg dut (.*);

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int checked [CHAINS];
  int moved [CHAINS];

  // Bits of a 32-bit Galois LFSR, seeded by chain
  task automatic make_pattern(int chain, int bits);
    logic [31:0] state;
    state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    pattern[chain].delete();
    for (int i = 0; i < bits; i++) begin
      state = state[0] ? (state >> 1) ^ 32'hd000_0001 : state >> 1;
      pattern[chain].push_back(state[0]);
    end
  endtask

  // Shift the chains of one clock while the other clock stands still
  task automatic shift(bit on_apb, int first, int last);
    int cycles;
    logic [8:0] still;
    cycles = 0;
    for (int chain = first; chain <= last; chain++) begin
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += EXTRA;
    for (int chain = first; chain <= last; chain++) begin
      make_pattern(chain, cycles);
    end
    #(HALF_PERIOD);
    still = scan_out;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain >= first && chain <= last) begin
          if (cycle >= length[chain]) begin
            checked[chain]++;
            if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ invert[chain])) begin
              errors[chain]++;
            end
          end
        end else if (scan_out[chain] !== still[chain]) begin
          moved[chain]++;
        end
      end
      #(HALF_PERIOD / 2);
      if (on_apb) begin
        apb_pclk = 1'b1;
      end else begin
        clk = 1'b1;
      end
      #(HALF_PERIOD);
      apb_pclk = 1'b0;
      clk = 1'b0;
    end
  endtask

  initial begin
    int failed;
    failed = 0;
    // Chain lengths go through a plain variable, because an array element as
    // the target of $value$plusargs stays unset in Verilator.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), value));
      invert[chain] = value[0];
    end

    // let the clock gate latches open in test mode
    #(4 * HALF_PERIOD);

    shift(1'b0, 0, CLK_CHAINS - 1);
    shift(1'b1, CLK_CHAINS, CHAINS - 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      string domain;
      bit ok;
      domain = (chain < CLK_CHAINS) ? "clk" : "apb_pclk";
      ok = errors[chain] == 0 && checked[chain] >= EXTRA && moved[chain] == 0;
      $display("%s chain %0d on %s: %0d flops, %0d bits checked after %0d shifts, %0d wrong, %0d changes while its clock stood still",
               ok ? "PASS" : "FAIL", chain, domain, length[chain], checked[chain], length[chain], errors[chain], moved[chain]);
      if (!ok) failed++;
    end
    if (failed) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
