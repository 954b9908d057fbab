// Input gate: queues the reference and both test streams and turns them into bins.
// The three streams transfer together, so every source has delivered the same number
// of beats and a discard of the FIFOs keeps them level. In each phase-0 cycle in which
// every FIFO holds a beat it takes one beat from all three heads, numbers the gated
// beats of each pulse and gives each bin its accumulator index point*PL + bin.
// Disagreeing pulse-start flags send it into a search for a common pulse start,
// with a catch-up after a window that runs out, so that the streams stay level.
// Each bin then gets |a|^2 and the floor test on clk_ratio before it leaves.
module rx_gate (
  input  logic        clk_front,
  input  logic        clk_ratio,
  input  logic        engine_rst_n,
  input  logic        phase,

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

  input  logic        accumulate,
  input  logic        sweep_start,
  input  logic [11:0] cfg_pl,
  input  logic [11:0] cfg_points,
  input  logic [9:0]  cfg_pulses,
  input  logic [31:0] cfg_floor,
  input  logic        ratio_clk_request,

  output logic        bin_valid,
  output logic [10:0] bin_index,
  output logic [31:0] bin_a,
  output logic [31:0] bin_b1,
  output logic [31:0] bin_b2,
  output logic [31:0] bin_mag,
  output logic        bin_low_ref,
  output logic        sweep_done,
  output logic        gate_busy,
  output logic        ratio_clk_enable,
  output logic        align_error,
  output logic        low_ref_event,
  output logic        aligned
);

  localparam int STREAMS = 3;
  localparam int DEPTH = 8;
  localparam int BEAT_WIDTH = 34;
  localparam int START_BIT = 32;
  localparam int GATE_BIT = 33;

  // The search window is 8 slots, counted 0 to 7
  localparam logic [2:0] LAST_WINDOW_SLOT = 3'd7;

  logic finished;

  // Stream FIFOs
  logic [STREAMS-1:0][BEAT_WIDTH-1:0] incoming;
  logic [STREAMS-1:0]                 incoming_valid;
  logic [STREAMS-1:0]                 room;
  logic                               transfer;
  logic [STREAMS-1:0]                 pop;
  logic [STREAMS-1:0][BEAT_WIDTH-1:0] head;
  logic [STREAMS-1:0]                 head_present;
  logic [STREAMS-1:0]                 head_start;
  logic [STREAMS-1:0]                 full;
  logic [STREAMS-1:0]                 single;

  assign incoming[0] = {rx_a_tuser, rx_a_tdata};
  assign incoming[1] = {rx_b1_tuser, rx_b1_tdata};
  assign incoming[2] = {rx_b2_tuser, rx_b2_tdata};
  assign incoming_valid = {rx_b2_tvalid, rx_b1_tvalid, rx_a_tvalid};

  // One ready for all three streams
  // It waits for every tvalid, so that no stream can deliver a beat without the
  // others. A stream that got ahead would keep its lead through a discard, and the
  // gate would then pair neighbouring pulses.
  assign transfer = accumulate & ~finished & (&room) & (&incoming_valid);

  assign rx_a_tready = transfer;
  assign rx_b1_tready = transfer;
  assign rx_b2_tready = transfer;

  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_fifo
    logic [DEPTH-1:0][BEAT_WIDTH-1:0] entry;
    logic [2:0]                       write_pointer;
    logic [2:0]                       read_pointer;
    logic [3:0]                       fill;

    assign room[stream] = fill != 4'd8;
    assign full[stream] = fill == 4'd8;
    assign single[stream] = fill == 4'd1;
    assign head[stream] = entry[read_pointer];
    assign head_present[stream] = fill != 4'd0;
    assign head_start[stream] = head[stream][START_BIT];

    // START empties the FIFO but keeps a beat that arrives in the same cycle.
    always_ff @(posedge clk_front or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        entry <= '0;
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        if (transfer) begin
          entry[write_pointer] <= incoming[stream];
          write_pointer <= write_pointer + 3'd1;
        end
        if (sweep_start) begin
          read_pointer <= write_pointer;
          fill <= {3'b000, transfer};
        end else begin
          if (pop[stream]) begin
            read_pointer <= read_pointer + 3'd1;
          end
          fill <= fill + {3'b000, transfer} - {3'b000, pop[stream]};
        end
      end
    end
  end

  // Join and search
  logic       searching;
  logic [2:0] search_window;
  logic       slot;
  logic       all_present;
  logic [STREAMS-1:0] held;
  logic [STREAMS-1:0] owing;
  logic       catching_up;
  logic       search_slot;
  logic       catch_up_slot;
  logic       starts_agree;
  logic       joined_start;
  logic       joined_gate;
  logic       search_take;
  logic       join_take;
  logic       mismatch;
  logic       window_expired;
  logic       span_limit;
  logic       window_close;

  // A slot needs a beat at every head. A gap in one stream then stalls the search,
  // its window and the catch-up instead of dropping beats of the others.
  assign all_present = &head_present;
  assign slot = accumulate & ~finished & ~sweep_start & ~phase & all_present;
  assign held = head_present & head_start;
  assign starts_agree = (head_start == 3'b000) | (head_start == 3'b111);
  assign joined_start = head_start[0];

  // The gate flag of a triple is the reference stream's.
  assign joined_gate = head[0][GATE_BIT];

  // A debt counts the slots that its stream has held a start in the open window,
  // and once the window has closed the debts are paid, one beat a slot.
  assign catching_up = (|owing) & (search_window == 3'd0);
  assign search_slot = slot & searching & ~catching_up;
  assign catch_up_slot = slot & searching & catching_up;

  assign search_take = search_slot & (&held);
  assign join_take = slot & ~searching & starts_agree;
  assign mismatch = slot & ~searching & ~starts_agree;
  assign window_expired = search_window == LAST_WINDOW_SLOT;

  // The FIFOs are 8 deep, so two streams may differ by at most seven beats. A hold
  // that would take a full held stream eight beats ahead of one that drops its last
  // beat closes the window now. Without it the join would wait for that stream's
  // next beat, which cannot arrive while the held FIFO is full.
  assign span_limit = (|(held & full)) & (|(~head_start & single));
  assign window_close = window_expired | span_limit;

  always_comb begin
    if (search_take | join_take) begin
      pop = '1;
    end else if (catch_up_slot) begin
      pop = head_present & owing;
    end else if (search_slot) begin
      pop = head_present & ~head_start;
      if (window_close) begin
        pop = pop | held;
      end
    end else begin
      pop = '0;
    end
  end

  // Catch-up debts
  // A stream holds a start for at most seven slots without being dropped, so the
  // count fits three bits.
  for (genvar stream = 0; stream < STREAMS; stream++) begin : g_debt
    logic [2:0] debt;

    assign owing[stream] = debt != 3'd0;

    always_ff @(posedge clk_front or negedge engine_rst_n) begin
      if (!engine_rst_n) begin
        debt <= '0;
      end else if (sweep_start | search_take) begin
        debt <= '0;
      end else if (catch_up_slot & pop[stream]) begin
        debt <= debt - 3'd1;
      end else if (search_slot & held[stream] & ~window_close) begin
        debt <= debt + 3'd1;
      end
    end
  end

  // Pulse, bin and point decisions
  logic        pulse_open;
  logic [11:0] bin_count;
  logic [10:0] next_index;
  logic [9:0]  pulse_count;
  logic [11:0] point_count;
  logic [10:0] point_base;

  logic        has_bin;
  logic        beat_starts;
  logic        old_end;
  logic        bin_in_pulse;
  logic        last_pulse_of_point;
  logic        last_point;
  logic        old_end_advances;
  logic        old_end_finishes;
  logic [10:0] advanced_base;
  logic [10:0] new_pulse_base;
  logic        last_bin;
  logic        single_bin_pulses;
  logic        start_bin;
  logic        issue;
  logic [10:0] issue_index;
  logic        issue_completes;
  logic        counted_end;
  logic        end_advances;
  logic        end_finishes;

  // bin_count is 0 whenever no pulse is open.
  assign has_bin = bin_count != 12'd0;
  assign beat_starts = search_take | (join_take & joined_start);
  assign old_end = has_bin & (mismatch | (join_take & (joined_start | ~joined_gate)));
  assign bin_in_pulse = join_take & ~joined_start & pulse_open & joined_gate;

  assign last_pulse_of_point = pulse_count == cfg_pulses - 10'd1;
  assign last_point = point_count == cfg_points - 12'd1;
  assign old_end_advances = old_end & last_pulse_of_point & ~last_point;
  assign old_end_finishes = old_end & last_pulse_of_point & last_point;
  assign advanced_base = point_base + cfg_pl[10:0];
  assign new_pulse_base = old_end_advances ? advanced_base : point_base;

  // A pulse start that ends the sweep is not a bin of it.
  assign last_bin = bin_count == cfg_pl - 12'd1;
  assign single_bin_pulses = cfg_pl == 12'd1;
  assign start_bin = beat_starts & ~old_end_finishes & joined_gate;
  assign issue = start_bin | bin_in_pulse;
  assign issue_index = start_bin ? new_pulse_base : next_index;
  assign issue_completes = (start_bin & single_bin_pulses) | (bin_in_pulse & last_bin);

  // old_end needs a bin already in the pulse, so PL > 1, and issue_completes
  // at a pulse start needs PL = 1. At most one pulse ends in a cycle.
  assign counted_end = old_end | issue_completes;
  assign end_advances = counted_end & last_pulse_of_point & ~last_point;
  assign end_finishes = counted_end & last_pulse_of_point & last_point;

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      searching <= 1'b1;
      search_window <= '0;
      finished <= 1'b0;
      pulse_open <= 1'b0;
      bin_count <= '0;
      next_index <= '0;
      pulse_count <= '0;
      point_count <= '0;
      point_base <= '0;
    end else if (sweep_start) begin
      searching <= 1'b1;
      search_window <= '0;
      finished <= 1'b0;
      pulse_open <= 1'b0;
      bin_count <= '0;
      next_index <= '0;
      pulse_count <= '0;
      point_count <= '0;
      point_base <= '0;
    end else begin
      // search state
      if (search_take) begin
        searching <= 1'b0;
      end else if (mismatch) begin
        searching <= 1'b1;
      end

      if (search_take | mismatch) begin
        search_window <= '0;
      end else if (search_slot) begin
        if (~|held | window_close) begin
          search_window <= '0;
        end else begin
          search_window <= search_window + 3'd1;
        end
      end

      // pulse state
      if (end_finishes) begin
        pulse_open <= 1'b0;
        bin_count <= '0;
      end else if (beat_starts) begin
        pulse_open <= ~issue_completes;
        bin_count <= (start_bin & ~issue_completes) ? 12'd1 : 12'd0;
      end else if (bin_in_pulse) begin
        pulse_open <= ~issue_completes;
        bin_count <= issue_completes ? 12'd0 : bin_count + 12'd1;
      end else if (old_end | mismatch) begin
        pulse_open <= 1'b0;
        bin_count <= '0;
      end

      if (issue) begin
        next_index <= issue_index + 11'd1;
      end else if (beat_starts) begin
        next_index <= new_pulse_base;
      end

      // pulse and point counters
      if (counted_end) begin
        pulse_count <= last_pulse_of_point ? 10'd0 : pulse_count + 10'd1;
      end
      if (end_advances) begin
        point_count <= point_count + 12'd1;
        point_base <= advanced_base;
      end
      if (end_finishes) begin
        finished <= 1'b1;
      end
    end
  end

  assign aligned = ~searching;

  // Events
  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      sweep_done <= 1'b0;
      align_error <= 1'b0;
    end else begin
      sweep_done <= end_finishes;
      align_error <= mismatch;
    end
  end

  // Joined bin
  // The heads are copied in every slot, bin or not, and join_valid marks a bin. A copy then stands for at least two cycles,
  // which is all that the stages behind it need, and the copy enable stays off
  // the join decision.
  logic        join_valid;
  logic [31:0] join_a;
  logic [31:0] join_b1;
  logic [31:0] join_b2;
  logic [10:0] join_index;

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      join_a <= '0;
      join_b1 <= '0;
      join_b2 <= '0;
      join_index <= '0;
    end else if (slot) begin
      join_a <= head[0][31:0];
      join_b1 <= head[1][31:0];
      join_b2 <= head[2][31:0];
      join_index <= issue_index;
    end
  end

  // Pipeline valids
  // They stay on clk_front, so they read 0 whenever clk_ratio is stopped.
  logic square_valid;

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      join_valid <= 1'b0;
      square_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      join_valid <= issue;
      square_valid <= join_valid;
      bin_valid <= square_valid;
    end
  end

  // Squares of a, by bytes
  // The high byte of each component is signed and the low byte unsigned, so
  // each square is split into two 16x8 products that fit one cycle.
  logic signed [15:0] join_a_i;
  logic signed [15:0] join_a_q;
  logic signed [23:0] square_i_high;
  logic signed [23:0] square_i_low;
  logic signed [23:0] square_q_high;
  logic signed [23:0] square_q_low;
  logic               reference_zero;
  logic [31:0]        square_a;
  logic [31:0]        square_b1;
  logic [31:0]        square_b2;
  logic [10:0]        square_index;

  assign join_a_i = join_a[15:0];
  assign join_a_q = join_a[31:16];

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      square_i_high <= '0;
      square_i_low <= '0;
      square_q_high <= '0;
      square_q_low <= '0;
      reference_zero <= 1'b0;
      square_a <= '0;
      square_b1 <= '0;
      square_b2 <= '0;
      square_index <= '0;
    end else begin
      square_i_high <= 24'(join_a_i) * 24'($signed(join_a_i[15:8]));
      square_i_low <= 24'(join_a_i) * $signed(24'(join_a_i[7:0]));
      square_q_high <= 24'(join_a_q) * 24'($signed(join_a_q[15:8]));
      square_q_low <= 24'(join_a_q) * $signed(24'(join_a_q[7:0]));
      reference_zero <= join_a == 32'd0;
      square_a <= join_a;
      square_b1 <= join_b1;
      square_b2 <= join_b2;
      square_index <= join_index;
    end
  end

  // Magnitude and floor test
  // The floor test folds FLOOR into its own carry-save sum instead of comparing
  // with m, so each of the two results costs one adder, not two in a row.
  logic [31:0]        magnitude;
  logic signed [33:0] floor_margin;
  logic               low_ref;

  assign magnitude = 32'((34'(square_i_high) <<< 8) + 34'(square_i_low) + (34'(square_q_high) <<< 8) + 34'(square_q_low));
  assign floor_margin = (34'(square_i_high) <<< 8) + 34'(square_i_low) + (34'(square_q_high) <<< 8) + 34'(square_q_low)
                        - $signed(34'(cfg_floor));
  assign low_ref = reference_zero | (floor_margin < 0);

  always_ff @(posedge clk_ratio or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      bin_mag <= '0;
      bin_low_ref <= 1'b0;
      bin_a <= '0;
      bin_b1 <= '0;
      bin_b2 <= '0;
      bin_index <= '0;
    end else begin
      bin_mag <= magnitude;
      bin_low_ref <= low_ref;
      bin_a <= square_a;
      bin_b1 <= square_b1;
      bin_b2 <= square_b2;
      bin_index <= square_index;
    end
  end

  always_ff @(posedge clk_front or negedge engine_rst_n) begin
    if (!engine_rst_n) begin
      low_ref_event <= 1'b0;
    end else begin
      low_ref_event <= square_valid & low_ref;
    end
  end

  // Clock request and busy
  assign gate_busy = join_valid | square_valid | bin_valid;
  assign ratio_clk_enable = gate_busy | ratio_clk_request;

  // Slot checks
  always @(posedge clk_front) begin
    if (bin_valid) begin
      assert (phase) else $error("bin_valid in a phase-0 cycle");
    end
    if (old_end) begin
      assert (!issue_completes) else $error("two pulse ends in one cycle");
    end
    if (search_slot & ~|held) begin
      assert (!(|owing)) else $error("catch-up debt without a held start");
    end
    assert (!((|full) && !all_present)) else $error("a full FIFO beside an empty one");
  end

endmodule
