// Mispredict and exception arbitration, the flush broadcast, the squash and the recovery walk.

module rob_flush #(
  parameter int CHUNKS = 64,
  parameter int CW     = $clog2(CHUNKS)
) (
  input  logic                     clk_core,
  input  logic                     core_clear,
  input  logic                     scan_en,

  // MISPREDICT PORTS
  input  logic [1:0]               mp_valid,
  input  logic [2*2-1:0]           mp_thread,
  input  logic [2*(CW+3)-1:0]      mp_tag,

  // FLUSH BROADCAST
  output logic [3:0]               flush_valid,
  output logic [4*(CW+3)-1:0]      flush_tag,
  output logic [3:0]               flush_incl,

  // EXCEPTIONS
  input  logic                     exception_valid,
  input  logic [1:0]               exception_thread,
  input  logic [CW+2:0]            exception_tag,
  output logic                     ret_exc_valid,
  output logic [1:0]               ret_exc_thread,
  output logic [CW+2:0]            ret_exc_tag,

  // RECOVERY BUS
  output logic                     rcv_valid,
  output logic [1:0]               rcv_thread,
  output logic [CW-1:0]            rcv_chunk,
  output logic [7:0]               rcv_lane_valid,
  output logic [8*32-1:0]          rcv_word,
  output logic                     rcv_last,

  // ENTRY STATE
  input  logic [CHUNKS*8-1:0]      entry_valid,
  input  logic [CHUNKS*8-1:0]      entry_rp,

  // CHUNK TABLES
  input  logic [CHUNKS*CW-1:0]     prev,
  input  logic [CHUNKS*4-1:0]      owner,
  input  logic [CHUNKS*(CW+1)-1:0] seq,
  input  logic [CHUNKS-1:0]        listed,
  input  logic [4*CW-1:0]          tail,
  input  logic                     bundle_valid,
  input  logic [1:0]               bundle_thread,
  input  logic [CW-1:0]            bundle_chunk,

  // THREAD HEADS
  input  logic [4*CW-1:0]          head_chunk,
  input  logic [4*3-1:0]           head_offset,

  // SQUASH
  output logic [3:0]               retire_hold,
  output logic [3:0]               flush_busy,
  output logic [3:0]               squash_valid,
  output logic [4*CW-1:0]          squash_chunk,
  output logic [3:0]               squash_incl,
  output logic [4*(CW+1)-1:0]      squash_seq,
  output logic [CHUNKS*8-1:0]      squash_lanes,
  output logic [CHUNKS-1:0]        squash_leave,
  output logic [CHUNKS-1:0]        squash_hold,
  output logic [CHUNKS-1:0]        squash_touch,
  output logic [3:0]               drain_done,

  // RECOVERY WALK
  output logic                     walk_step,
  output logic [CW-1:0]            walk_chunk,
  input  logic [8*32-1:0]          walk_words
);

  localparam int TW = CW + 3;
  localparam int PW = CW + 4;          // sequence number and lane

  // A is older than B when A - B is negative modulo the sequence range.
  function automatic logic older(input logic [PW-1:0] a, input logic [PW-1:0] b);
    logic [PW-1:0] difference;
    difference = a - b;
    return difference[PW-1];
  endfunction

  // TABLE VIEWS
  logic [7:0]    chunk_valid [CHUNKS];
  logic [7:0]    chunk_rp [CHUNKS];
  logic [CW-1:0] prev_table [CHUNKS];
  logic [3:0]    owner_table [CHUNKS];
  logic [CW:0]   seq_table [CHUNKS];
  logic [CW-1:0] tail_chunk [4];
  logic [CW-1:0] head_table [4];
  logic [2:0]    offset_table [4];

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk_view
    assign chunk_valid[c] = entry_valid[c*8 +: 8];
    assign chunk_rp[c] = entry_rp[c*8 +: 8];
    assign prev_table[c] = prev[c*CW +: CW];
    assign owner_table[c] = owner[c*4 +: 4];
    assign seq_table[c] = seq[c*(CW+1) +: CW+1];
  end

  for (genvar t = 0; t < 4; t++) begin : g_thread_view
    assign tail_chunk[t] = tail[t*CW +: CW];
    assign head_table[t] = head_chunk[t*CW +: CW];
    assign offset_table[t] = head_offset[t*3 +: 3];
  end

  // STAGE 1, CAPTURE
  logic [1:0]    report_valid_q;
  logic [1:0]    report_thread_q [2];
  logic [CW-1:0] report_chunk_q [2];
  logic [2:0]    report_lane_q [2];
  logic          exception_valid_q;
  logic [1:0]    exception_thread_q;
  logic [CW-1:0] exception_chunk_q;
  logic [2:0]    exception_lane_q;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      report_valid_q <= '0;
      exception_valid_q <= 1'b0;
    end else begin
      report_valid_q <= mp_valid;
      exception_valid_q <= exception_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 2; p++) begin
      report_thread_q[p] <= mp_thread[p*2 +: 2];
      report_chunk_q[p] <= mp_tag[p*TW+3 +: CW];
      report_lane_q[p] <= mp_tag[p*TW +: 3];
    end
    exception_thread_q <= exception_thread;
    exception_chunk_q <= exception_tag[TW-1:3];
    exception_lane_q <= exception_tag[2:0];
  end

  // STAGE 2 REGISTERS, ONE CANDIDATE A THREAD
  logic [3:0]    stage2_valid_q;
  logic [CW-1:0] stage2_chunk_q [4];
  logic [2:0]    stage2_lane_q [4];
  logic [3:0]    stage2_incl_q;
  logic [CW:0]   stage2_seq_q [4];

  // STAGE 1, CHECK AND AGE COMPARISON
  logic [1:0]    report_ok;
  logic [PW-1:0] report_position [2];
  logic [1:0]    report_beats_stage2;
  logic          second_older;
  logic          same_thread;
  logic [1:0]    report_keep;
  logic [CW:0]   exception_seq;

  for (genvar p = 0; p < 2; p++) begin : g_report
    logic [1:0]    thread;
    logic [CW-1:0] chunk;
    logic [2:0]    lane;
    logic          retired;

    assign thread = report_thread_q[p];
    assign chunk = report_chunk_q[p];
    assign lane = report_lane_q[p];

    // Lanes below the head offset have retired but keep their valid bits
    assign retired = (chunk == head_table[thread]) & (lane < offset_table[thread]);
    assign report_ok[p] = report_valid_q[p] & chunk_valid[chunk][lane] & listed[chunk] & owner_table[chunk][thread] & ~retired;
    assign report_position[p] = {seq_table[chunk], lane};

    // An inclusive candidate is an exception at the head, which no report can beat.
    assign report_beats_stage2[p] = ~stage2_valid_q[thread] | (~stage2_incl_q[thread] & older(report_position[p], {stage2_seq_q[thread], stage2_lane_q[thread]}));
  end

  assign same_thread = (report_thread_q[0] == report_thread_q[1]);
  assign second_older = older(report_position[1], report_position[0]);
  assign report_keep[0] = report_ok[0] & report_beats_stage2[0] & ~(report_ok[1] & same_thread & second_older);
  assign report_keep[1] = report_ok[1] & report_beats_stage2[1] & ~(report_ok[0] & same_thread & ~second_older);
  assign exception_seq = seq_table[exception_chunk_q];

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      stage2_valid_q <= '0;
      stage2_incl_q <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        logic exception_here;
        logic first_here;
        logic second_here;

        exception_here = exception_valid_q && exception_thread_q == 2'(t);
        first_here = report_keep[0] && report_thread_q[0] == 2'(t);
        second_here = report_keep[1] && report_thread_q[1] == 2'(t);
        stage2_valid_q[t] <= exception_here | first_here | second_here;
        stage2_incl_q[t] <= exception_here;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 4; t++) begin
      if (exception_valid_q && exception_thread_q == 2'(t)) begin
        stage2_chunk_q[t] <= exception_chunk_q;
        stage2_lane_q[t] <= exception_lane_q;
        stage2_seq_q[t] <= exception_seq;
      end else if (report_keep[0] && report_thread_q[0] == 2'(t)) begin
        stage2_chunk_q[t] <= report_chunk_q[0];
        stage2_lane_q[t] <= report_lane_q[0];
        stage2_seq_q[t] <= report_position[0][PW-1:3];
      end else begin
        stage2_chunk_q[t] <= report_chunk_q[1];
        stage2_lane_q[t] <= report_lane_q[1];
        stage2_seq_q[t] <= report_position[1][PW-1:3];
      end
    end
  end

  // RETIRE HOLD AND DISPATCH WITHDRAWAL
  logic [3:0] stage1_thread;
  logic [3:0] walk_pending_q;
  logic       beat_valid_q;
  logic       beat_last_q;
  logic [1:0] beat_thread_q;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      stage1_thread[t] = (report_valid_q[0] && report_thread_q[0] == 2'(t))
                      || (report_valid_q[1] && report_thread_q[1] == 2'(t))
                      || (exception_valid_q && exception_thread_q == 2'(t));
      flush_busy[t] = stage1_thread[t] || stage2_valid_q[t] || walk_pending_q[t]
                   || (beat_valid_q && beat_last_q && beat_thread_q == 2'(t))
                   || (rcv_last && rcv_thread == 2'(t));
    end
  end

  assign retire_hold = stage1_thread | stage2_valid_q;

  // SQUASH
  logic [7:0] lane_mask [4];

  for (genvar t = 0; t < 4; t++) begin : g_squash_thread
    assign lane_mask[t] = (stage2_incl_q[t] ? 8'hff : 8'hfe) << stage2_lane_q[t];
    assign squash_chunk[t*CW +: CW] = stage2_chunk_q[t];
    assign squash_seq[t*(CW+1) +: CW+1] = stage2_seq_q[t];
  end

  assign squash_valid = stage2_valid_q;
  assign squash_incl = stage2_incl_q;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_squash_chunk
    logic [3:0]    squashing;
    logic          active;
    logic [CW:0]   flush_seq;
    logic [CW-1:0] flush_chunk;
    logic [7:0]    flush_mask;
    logic          flush_incl_here;
    logic [CW:0]   difference;
    logic          younger;
    logic          at_point;

    assign squashing = owner_table[c] & stage2_valid_q & {4{listed[c]}};
    assign active = |squashing;

    always_comb begin
      flush_seq = '0;
      flush_chunk = '0;
      flush_mask = '0;
      flush_incl_here = 1'b0;
      for (int t = 0; t < 4; t++) begin
        flush_seq = flush_seq | (stage2_seq_q[t] & {(CW+1){owner_table[c][t]}});
        flush_chunk = flush_chunk | (stage2_chunk_q[t] & {CW{owner_table[c][t]}});
        flush_mask = flush_mask | (lane_mask[t] & {8{owner_table[c][t]}});
        flush_incl_here = flush_incl_here | (stage2_incl_q[t] & owner_table[c][t]);
      end
    end

    assign difference = flush_seq - seq_table[c];
    assign younger = active & difference[CW];
    assign at_point = active & (flush_chunk == CW'(c));

    assign squash_lanes[c*8 +: 8] = younger ? 8'hff : (at_point ? flush_mask : 8'h00);
    assign squash_leave[c] = younger | (at_point & flush_incl_here);
    assign squash_hold[c] = younger | at_point;

    // Clock enable of the chunk's entry bits: every listed chunk of a
    // squashing thread, which is known before the age comparison ends.
    assign squash_touch[c] = active;
  end

  // BROADCAST
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      flush_valid <= '0;
      flush_incl <= '0;
      ret_exc_valid <= 1'b0;
    end else begin
      flush_valid <= stage2_valid_q;
      flush_incl <= stage2_incl_q;
      ret_exc_valid <= |(stage2_valid_q & stage2_incl_q);
    end
  end

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 4; t++) begin
      flush_tag[t*TW +: TW] <= {stage2_chunk_q[t], stage2_lane_q[t]};
    end
    // Exceptions enter one a cycle, so at most one candidate is inclusive.
    ret_exc_thread <= '0;
    ret_exc_tag <= '0;
    for (int t = 0; t < 4; t++) begin
      if (stage2_incl_q[t]) begin
        ret_exc_thread <= 2'(t);
        ret_exc_tag <= {stage2_chunk_q[t], stage2_lane_q[t]};
      end
    end
  end

  // DRAIN TIMERS
  logic [3:0] drain_timer_q [4];

  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 4; t++) begin
      if (core_clear) begin
        drain_timer_q[t] <= '0;
      end else if (stage2_valid_q[t]) begin
        drain_timer_q[t] <= 4'd8;
      end else if (drain_timer_q[t] != 4'd0) begin
        drain_timer_q[t] <= drain_timer_q[t] - 4'd1;
      end
    end
  end

  for (genvar t = 0; t < 4; t++) begin : g_drain
    assign drain_done[t] = (drain_timer_q[t] == 4'd0);
  end

  // WALK QUEUE
  logic [CW-1:0] walk_start_q [4];
  logic [CW-1:0] walk_end_q [4];
  logic          walk_active_q;
  logic [1:0]    walk_thread_q;
  logic [CW-1:0] walk_pointer_q;
  logic [1:0]    walk_turn_q;
  logic          walk_last;
  logic [1:0]    walk_next_thread;
  logic          walk_any_pending;

  // A walk pauses in a cycle that applies a further squash of its thread.
  assign walk_step = walk_active_q & ~stage2_valid_q[walk_thread_q];
  assign walk_chunk = walk_pointer_q;
  assign walk_last = (walk_pointer_q == walk_end_q[walk_thread_q]);
  assign walk_any_pending = |walk_pending_q;

  always_comb begin
    walk_next_thread = walk_turn_q;
    for (int step = 3; step >= 0; step--) begin
      if (walk_pending_q[2'(walk_turn_q + 2'(step))]) begin
        walk_next_thread = 2'(walk_turn_q + 2'(step));
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      walk_pending_q <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (stage2_valid_q[t]) begin
          walk_pending_q[t] <= 1'b1;
        end else if (walk_step && walk_last && walk_thread_q == 2'(t)) begin
          walk_pending_q[t] <= 1'b0;
        end
      end
    end
  end

  // The walk starts from the youngest squashed chunk and ends at the flush chunk.
  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 4; t++) begin
      if (stage2_valid_q[t]) begin
        walk_end_q[t] <= stage2_chunk_q[t];
        if (!walk_pending_q[t]) begin
          walk_start_q[t] <= (bundle_valid && bundle_thread == 2'(t)) ? bundle_chunk : tail_chunk[t];
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      walk_active_q <= 1'b0;
      walk_thread_q <= '0;
      walk_pointer_q <= '0;
      walk_turn_q <= '0;
    end else if (walk_active_q) begin
      if (walk_step) begin
        walk_pointer_q <= prev_table[walk_pointer_q];
        walk_active_q <= ~walk_last;
      end
    end else if (walk_any_pending) begin
      walk_active_q <= 1'b1;
      walk_thread_q <= walk_next_thread;
      walk_pointer_q <= walk_start_q[walk_next_thread];
      walk_turn_q <= walk_next_thread + 2'd1;
    end
  end

  // RECOVERY BEAT
  logic [CW-1:0] beat_chunk_q;
  logic [7:0]    beat_lanes_q;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= walk_step;
    end
  end

  always_ff @(posedge clk_core) begin
    beat_thread_q <= walk_thread_q;
    beat_chunk_q <= walk_pointer_q;
    beat_lanes_q <= chunk_rp[walk_pointer_q];
    beat_last_q <= walk_last;
  end

  // RECOVERY OUTPUT REGISTERS
  logic recovery_clk;

  rob_clock_gate u_recovery_gate (
    .clk         (clk_core),
    .enable      (beat_valid_q | core_clear),
    .test_enable (scan_en),
    .gated_clk   (recovery_clk)
  );

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      rcv_valid <= 1'b0;
      rcv_last <= 1'b0;
    end else begin
      rcv_valid <= beat_valid_q;
      rcv_last <= beat_valid_q & beat_last_q;
    end
  end

  always_ff @(posedge recovery_clk) begin
    rcv_thread <= beat_thread_q;
    rcv_chunk <= beat_chunk_q;
    rcv_lane_valid <= beat_lanes_q;
    rcv_word <= walk_words;
  end

endmodule
