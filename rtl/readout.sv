// Readout: clear pass, and the read-and-clear pass that streams the packet.
// Every request goes to lane 1 first and to lane 2 one cycle later, so lane 1
// reads word i in a phase-0 cycle, lane 2 reads it in the next cycle while lane 1
// writes it to zero, and lane 2 zeroes it in the cycle after. A pair of reads is
// issued only when the result FIFO has room for both words beside those in flight.
// A lane returns a read word four cycles after its request, one cycle for the
// lane's request register and three through the macro and the bank mux.
module readout (
  input  logic        clk_out,
  input  logic        engine_rst_n,
  input  logic        phase,
  input  logic        readout_start,
  input  logic        clear_start,
  input  logic [11:0] cfg_pl,
  input  logic [11:0] cfg_points,

  input  logic        lane1_rdata_valid,
  input  logic [63:0] lane1_rdata,
  input  logic        lane2_rdata_valid,
  input  logic [63:0] lane2_rdata,

  input  logic        res_tready,
  output logic [63:0] res_tdata,
  output logic        res_tlast,
  output logic        res_tvalid,

  output logic        lane1_ro_read_valid,
  output logic [10:0] lane1_ro_index,
  output logic        lane1_zero_valid,
  output logic        lane1_zero_all,
  output logic [10:0] lane1_zero_index,
  output logic        lane2_ro_read_valid,
  output logic [10:0] lane2_ro_index,
  output logic        lane2_zero_valid,
  output logic        lane2_zero_all,
  output logic [10:0] lane2_zero_index,

  output logic        readout_done,
  output logic        clear_done,
  output logic        lane_busy,
  output logic        out_busy
);

  // A word holds its place from the read until it moves to the output register,
  // about seven cycles, so eight entries keep the stream at one word a cycle.
  localparam int FIFO_DEPTH = 8;

  // read-and-clear pass
  logic        read_active;
  logic [10:0] read_index;
  logic [11:0] read_bin;
  logic [11:0] read_point;
  logic        last_bin;
  logic        last_pair;
  logic        issue_pair;
  logic [3:0]  reserved;

  // lane requests
  logic        lane1_read;
  logic        lane2_read;
  logic        lane2_zero;
  logic        lane1_clear;
  logic        lane2_clear;
  logic [10:0] lane1_index;
  logic [10:0] lane2_index;
  logic        lane1_last;
  logic        lane2_last;
  logic [3:0]  last_delay;

  // result FIFO
  logic [64:0] fifo_entry [FIFO_DEPTH];
  logic [2:0]  fifo_write_pointer;
  logic [2:0]  fifo_read_pointer;
  logic [3:0]  fifo_count;
  logic        push;
  logic [64:0] push_entry;
  logic        pop;
  logic [64:0] head_entry;

  // The pair is decided in a phase-1 cycle, so lane 1 reads in the phase-0 cycle after.
  assign last_bin = read_bin == cfg_pl - 12'd1;
  assign last_pair = last_bin && read_point == cfg_points - 12'd1;
  assign issue_pair = read_active && phase && reserved <= 4'(FIFO_DEPTH - 2);

  always_ff @(posedge clk_out or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      read_active <= 1'b0;
      read_index <= '0;
      read_bin <= '0;
      read_point <= '0;
    end else if (readout_start) begin
      read_active <= 1'b1;
      read_index <= '0;
      read_bin <= '0;
      read_point <= '0;
    end else if (issue_pair) begin
      read_active <= !last_pair;
      read_index <= read_index + 11'd1;
      read_bin <= last_bin ? 12'd0 : read_bin + 12'd1;
      read_point <= last_bin ? read_point + 12'd1 : read_point;
    end
  end

  // lane 1 requests
  always_ff @(posedge clk_out or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      lane1_read <= 1'b0;
      lane1_last <= 1'b0;
      lane1_clear <= 1'b0;
    end else begin
      lane1_read <= issue_pair;
      lane1_last <= issue_pair && last_pair;
      if (clear_start) begin
        lane1_clear <= 1'b1;
      end else if (lane1_index[10:2] == 9'd511) begin
        lane1_clear <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_out or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      lane1_index <= '0;
    end else if (clear_start) begin
      lane1_index <= '0;
    end else if (lane1_clear) begin
      lane1_index <= lane1_index + 11'd4;
    end else if (issue_pair) begin
      lane1_index <= read_index;
    end
  end

  // lane 2 follows one cycle behind
  always_ff @(posedge clk_out or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      lane2_read <= 1'b0;
      lane2_zero <= 1'b0;
      lane2_last <= 1'b0;
      lane2_clear <= 1'b0;
      lane2_index <= '0;
      last_delay <= '0;
      clear_done <= 1'b0;
    end else begin
      lane2_read <= lane1_read;
      lane2_zero <= lane2_read;
      lane2_last <= lane1_last;
      lane2_clear <= lane1_clear;
      lane2_index <= lane1_index;
      last_delay <= {last_delay[2:0], lane2_last};
      clear_done <= lane2_clear && !lane1_clear;
    end
  end

  assign lane1_ro_read_valid = lane1_read;
  assign lane1_ro_index = lane1_index;
  assign lane1_zero_valid = lane2_read;
  assign lane1_zero_all = lane1_clear;
  assign lane1_zero_index = lane1_index;
  assign lane2_ro_read_valid = lane2_read;
  assign lane2_ro_index = lane2_index;
  assign lane2_zero_valid = lane2_zero;
  assign lane2_zero_all = lane2_clear;
  assign lane2_zero_index = lane2_index;

  // result FIFO
  assign push = lane1_rdata_valid | lane2_rdata_valid;
  assign push_entry = lane1_rdata_valid ? {1'b0, lane1_rdata} : {last_delay[3], lane2_rdata};
  assign head_entry = fifo_entry[fifo_read_pointer];
  assign pop = fifo_count != 4'd0 && (!res_tvalid || res_tready);

  always_ff @(posedge clk_out or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
        fifo_entry[entry] <= '0;
      end
    end else if (push) begin
      fifo_entry[fifo_write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge clk_out or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      fifo_count <= '0;
      reserved <= '0;
    end else begin
      if (push) begin
        fifo_write_pointer <= fifo_write_pointer + 3'd1;
      end
      if (pop) begin
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
      reserved <= reserved + (issue_pair ? 4'd2 : 4'd0) - 4'(pop);
    end
  end

  // result stream
  always_ff @(posedge clk_out or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      res_tvalid <= 1'b0;
      res_tdata <= '0;
      res_tlast <= 1'b0;
    end else if (pop) begin
      res_tvalid <= 1'b1;
      res_tdata <= head_entry[63:0];
      res_tlast <= head_entry[64];
    end else if (res_tready) begin
      res_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk_out or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      readout_done <= 1'b0;
    end else begin
      readout_done <= res_tvalid && res_tready && res_tlast;
    end
  end

  // clock requests
  assign lane_busy = lane1_read
                   | lane2_read
                   | lane2_zero
                   | lane1_clear
                   | lane2_clear;

  assign out_busy = lane_busy
                  | read_active
                  | lane1_last
                  | lane2_last
                  | (|last_delay)
                  | (reserved != 4'd0)
                  | res_tvalid
                  | readout_done
                  | clear_done;

  // sequencing checks
  always @(posedge clk_out) begin
    // The checks wait for the end of reset, which Verilator reports as a synchronous use of the reset.
    /* verilator lint_off SYNCASYNCNET */
    if (engine_rst_n) begin
    /* verilator lint_on SYNCASYNCNET */
      assert (!(lane1_read && phase)) else $error("readout: lane 1 read outside phase 0");
      assert (!(lane2_read && !phase)) else $error("readout: lane 2 read outside phase 1");
      assert (!(lane1_rdata_valid && lane2_rdata_valid)) else $error("readout: both lanes returned data together");
      assert (!(last_delay[3] && !lane2_rdata_valid)) else $error("readout: last word tag without lane 2 data");
      assert (!(push && fifo_count == 4'(FIFO_DEPTH))) else $error("readout: result FIFO overflow");
      assert (reserved <= 4'(FIFO_DEPTH)) else $error("readout: more words reserved than the FIFO holds");
      assert (fifo_count <= reserved) else $error("readout: FIFO holds a word that was not reserved");
      assert (!((readout_start || clear_start) && (read_active || lane_busy || reserved != 4'd0 || res_tvalid))) else $error("readout: start while a pass is running");
      assert (!(readout_start && clear_start)) else $error("readout: readout and clear started together");
    end
  end

endmodule
