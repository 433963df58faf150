// Thread heads, the two-thread pick, the head advance loop and the retire bus.

module rob_retire #(
  parameter int CHUNKS = 64,
  parameter int CW     = $clog2(CHUNKS)
) (
  input  logic                 clk_core,
  input  logic                 core_clear,
  input  logic                 scan_en,

  // ENTRY STATE
  input  logic [CHUNKS*8-1:0]  entry_valid,
  input  logic [CHUNKS*8-1:0]  entry_ready,
  input  logic [CHUNKS*8-1:0]  entry_exc,

  // ALLOCATOR
  input  logic [CHUNKS*CW-1:0] link,
  input  logic [4*CW-1:0]      tail,
  input  logic                 append_valid,
  input  logic [1:0]           append_thread,
  input  logic [CW-1:0]        append_chunk,
  output logic [1:0]           leave_valid,
  output logic [2*CW-1:0]      leave_chunk,

  // FLUSH CONTROL
  input  logic [3:0]           retire_hold,
  input  logic [3:0]           squash_valid,
  input  logic [4*CW-1:0]      squash_chunk,
  input  logic [3:0]           squash_incl,
  output logic                 exception_valid,
  output logic [1:0]           exception_thread,
  output logic [CW+2:0]        exception_tag,

  // THREAD HEADS
  output logic [3:0]           head_valid,
  output logic [4*CW-1:0]      head_chunk,
  output logic [4*3-1:0]       head_offset,

  // MACRO READS
  output logic [1:0]           read_group_valid,
  output logic [2*CW-1:0]      read_head,
  output logic [2*CW-1:0]      read_next,
  output logic [2*3-1:0]       read_offset,
  input  logic [2*8*64-1:0]    read_payload,
  input  logic [2*128-1:0]     read_pc,

  // RETIRE BUS
  output logic [7:0]           ret_valid,
  output logic [15:0]          ret_thread,
  output logic [8*(CW+3)-1:0]  ret_tag,
  output logic [511:0]         ret_payload,
  output logic [7:0]           ret_group,
  output logic [7:0]           ret_next,
  output logic [255:0]         ret_pc_head,
  output logic [255:0]         ret_pc_next
);

  localparam int TW = CW + 3;

  function automatic logic [3:0] thermometer_count(input logic [7:0] run);
    thermometer_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (run[i]) begin
        thermometer_count = 4'(i + 1);
      end
    end
  endfunction

  // ENTRY BITS BY CHUNK
  logic [7:0]    chunk_ready [CHUNKS];
  logic [7:0]    chunk_valid [CHUNKS];
  logic [7:0]    chunk_exc [CHUNKS];
  logic [CW-1:0] link_table [CHUNKS];

  for (genvar c = 0; c < CHUNKS; c++) begin : g_chunk
    assign chunk_ready[c] = entry_ready[c*8 +: 8];
    assign chunk_valid[c] = entry_valid[c*8 +: 8];
    assign chunk_exc[c] = entry_exc[c*8 +: 8];
    assign link_table[c] = link[c*CW +: CW];
  end

  // THREAD STATE
  // The head and next chunks are also kept one-hot so that the selects of
  // the head loop start at the clock edge without a decoder.
  logic [3:0]        head_valid_q;     // holds a listed chunk
  logic [3:0]        next_valid_q;     // the chunk after the head is listed
  logic [CW-1:0]     head_chunk_q [4];
  logic [2:0]        head_offset_q [4];
  logic [CW-1:0]     next_chunk_q [4];
  logic [CHUNKS-1:0] head_hot_q [4];
  logic [CHUNKS-1:0] next_hot_q [4];
  logic [127:0]      pc_head_q [4];    // PC record of the head chunk
  logic [CW-1:0]     tail_chunk [4];

  for (genvar t = 0; t < 4; t++) begin : g_thread_out
    assign head_chunk[t*CW +: CW] = head_chunk_q[t];
    assign head_offset[t*3 +: 3] = head_offset_q[t];
    assign tail_chunk[t] = tail[t*CW +: CW];
  end

  assign head_valid = head_valid_q;

  // PICK REGISTERS
  logic [1:0] pick_pointer_q;
  logic [1:0] pick0_q;
  logic       pick0_valid_q;
  logic [1:0] pick1_q;
  logic       pick1_valid_q;

  // HEAD ADVANCE LOOP, PER THREAD
  logic [7:0]    thread_run [4];       // ready entries in a row from the head offset
  logic [3:0]    thread_count [4];
  logic [2:0]    thread_offset [4];    // offset after retiring the whole run
  logic [3:0]    thread_cross;         // the run reaches lane 7 of the head chunk
  logic [3:0]    thread_exception;
  logic [CW-1:0] thread_link [4];
  logic [3:0]    thread_next_is_tail;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [7:0]  ready_head;
      logic [7:0]  ready_next;
      logic [7:0]  exc_head;
      logic [15:0] ready_pair;
      logic [7:0]  window;
      logic [7:0]  from_offset;
      logic        able;

      ready_head = '0;
      ready_next = '0;
      exc_head = '0;
      thread_link[t] = '0;
      for (int c = 0; c < CHUNKS; c++) begin
        ready_head = ready_head | (chunk_ready[c] & {8{head_hot_q[t][c]}});
        ready_next = ready_next | (chunk_ready[c] & {8{next_hot_q[t][c]}});
        exc_head = exc_head | (chunk_exc[c] & {8{head_hot_q[t][c]}});
        thread_link[t] = thread_link[t] | (link_table[c] & {CW{next_hot_q[t][c]}});
      end

      able = head_valid_q[t] & ~retire_hold[t];
      ready_pair = {ready_next & {8{next_valid_q[t]}}, ready_head};
      window = 8'(ready_pair >> head_offset_q[t]);
      thread_run[t][0] = able & window[0];
      for (int i = 1; i < 8; i++) begin
        thread_run[t][i] = thread_run[t][i-1] & window[i];
      end
      thread_count[t] = thermometer_count(thread_run[t]);
      thread_offset[t] = head_offset_q[t] + thread_count[t][2:0];
      from_offset = 8'hff << head_offset_q[t];
      thread_cross[t] = able & (&(ready_head | ~from_offset));
      thread_exception[t] = able & exc_head[head_offset_q[t]];
      thread_next_is_tail[t] = (next_chunk_q[t] == tail_chunk[t]);
    end
  end

  // PICKED THREADS
  // The second thread takes only the slots that the first leaves.
  logic [7:0] group_take [2];
  logic [1:0] group_cross;
  logic [2:0] group_offset [2];
  logic [7:0] first_run;
  logic [7:0] second_run;
  logic [7:0] second_cut;
  logic [2:0] second_start;
  logic [2:0] first_count;

  assign first_run = pick0_valid_q ? thread_run[pick0_q] : 8'h00;
  assign second_run = pick1_valid_q ? thread_run[pick1_q] : 8'h00;
  assign second_start = head_offset_q[pick1_q];
  assign first_count = thread_count[pick0_q][2:0];

  for (genvar i = 0; i < 8; i++) begin : g_limit
    assign second_cut[i] = second_run[i] & first_run[7-i];
  end

  assign group_take[0] = first_run;
  assign group_take[1] = second_run & ~second_cut;
  assign group_cross[0] = pick0_valid_q & thread_cross[pick0_q];
  assign group_cross[1] = pick1_valid_q & thread_cross[pick1_q] & ~first_run[second_start];
  assign group_offset[0] = thread_offset[pick0_q];
  assign group_offset[1] = (|second_cut) ? second_start - first_count : thread_offset[pick1_q];

  for (genvar g = 0; g < 2; g++) begin : g_leave
    assign leave_valid[g] = group_cross[g];
  end

  assign leave_chunk = {head_chunk_q[pick1_q], head_chunk_q[pick0_q]};

  // EXCEPTION CHECK
  // Only one exception can enter the flush pipeline a cycle. A second one is
  // found again the next time its thread is picked.
  logic first_exception;
  logic second_exception;

  assign first_exception = pick0_valid_q & thread_exception[pick0_q];
  assign second_exception = pick1_valid_q & thread_exception[pick1_q];
  assign exception_valid = first_exception | second_exception;
  assign exception_thread = first_exception ? pick0_q : pick1_q;
  assign exception_tag = {head_chunk_q[exception_thread], head_offset_q[exception_thread]};

  // NEXT HEAD STATE
  logic [CHUNKS-1:0] append_hot;
  logic [3:0]        head_valid_d;
  logic [3:0]        next_valid_d;
  logic [CW-1:0]     head_chunk_d [4];
  logic [2:0]        head_offset_d [4];
  logic [CW-1:0]     next_chunk_d [4];
  logic [CHUNKS-1:0] head_hot_d [4];
  logic [CHUNKS-1:0] next_hot_d [4];

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      append_hot[c] = (append_chunk == CW'(c));
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic              crossing;
      logic              appended;
      logic [CW-1:0]     link_new;
      logic [CHUNKS-1:0] link_hot;

      // Crossing is found per thread, not through the pick select, to keep
      // it short. The second thread crosses only if the first leaves it room.
      crossing = thread_cross[t] & ((pick0_valid_q & (pick0_q == 2'(t))) | (pick1_valid_q & (pick1_q == 2'(t)) & ~first_run[head_offset_q[t]]));
      head_offset_d[t] = head_offset_q[t];
      if (pick0_valid_q && pick0_q == 2'(t)) begin
        head_offset_d[t] = group_offset[0];
      end
      if (pick1_valid_q && pick1_q == 2'(t)) begin
        head_offset_d[t] = group_offset[1];
      end
      appended = append_valid && append_thread == 2'(t);
      link_new = thread_next_is_tail[t] ? append_chunk : thread_link[t];
      for (int c = 0; c < CHUNKS; c++) begin
        link_hot[c] = (link_new == CW'(c));
      end

      head_valid_d[t] = head_valid_q[t];
      next_valid_d[t] = next_valid_q[t];
      head_chunk_d[t] = head_chunk_q[t];
      next_chunk_d[t] = next_chunk_q[t];
      head_hot_d[t] = head_hot_q[t];
      next_hot_d[t] = next_hot_q[t];

      if (squash_valid[t]) begin
        // Only exceptions are inclusive, and they sit at the head offset,
        // so an inclusive flush empties the thread.
        if (squash_incl[t]) begin
          head_valid_d[t] = 1'b0;
          next_valid_d[t] = 1'b0;
        end else if (squash_chunk[t*CW +: CW] == head_chunk_q[t]) begin
          next_valid_d[t] = 1'b0;
        end
      end else if (crossing && next_valid_q[t]) begin
        // A link written in this cycle is forwarded
        head_chunk_d[t] = next_chunk_q[t];
        head_hot_d[t] = next_hot_q[t];
        next_chunk_d[t] = link_new;
        next_hot_d[t] = link_hot;
        next_valid_d[t] = ~thread_next_is_tail[t] | appended;
      end else if (crossing || !head_valid_q[t]) begin
        // Head chunk done and nothing listed behind it
        head_valid_d[t] = appended;
        head_chunk_d[t] = append_chunk;
        head_hot_d[t] = append_hot;
        head_offset_d[t] = 3'd0;
        next_valid_d[t] = 1'b0;
      end else if (appended && !next_valid_q[t]) begin
        next_chunk_d[t] = append_chunk;
        next_hot_d[t] = append_hot;
        next_valid_d[t] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      head_valid_q <= '0;
      next_valid_q <= '0;
      for (int t = 0; t < 4; t++) begin
        head_chunk_q[t] <= '0;
        head_offset_q[t] <= '0;
        next_chunk_q[t] <= '0;
        head_hot_q[t] <= '0;
        next_hot_q[t] <= '0;
      end
    end else begin
      head_valid_q <= head_valid_d;
      next_valid_q <= next_valid_d;
      for (int t = 0; t < 4; t++) begin
        head_chunk_q[t] <= head_chunk_d[t];
        head_offset_q[t] <= head_offset_d[t];
        next_chunk_q[t] <= next_chunk_d[t];
        head_hot_q[t] <= head_hot_d[t];
        next_hot_q[t] <= next_hot_d[t];
      end
    end
  end

  // PICK FOR THE NEXT CYCLE
  logic [3:0] eligible;
  logic [1:0] pick0_d;
  logic       pick0_valid_d;
  logic [1:0] pick1_d;
  logic       pick1_valid_d;

  assign eligible = head_valid_q & ~retire_hold;

  always_comb begin
    pick0_d = pick_pointer_q;
    pick0_valid_d = 1'b0;
    for (int step = 3; step >= 0; step--) begin
      if (eligible[2'(pick_pointer_q + 2'(step))]) begin
        pick0_d = 2'(pick_pointer_q + 2'(step));
        pick0_valid_d = 1'b1;
      end
    end
    pick1_d = pick0_d;
    pick1_valid_d = 1'b0;
    for (int step = 3; step >= 1; step--) begin
      if (eligible[2'(pick0_d + 2'(step))]) begin
        pick1_d = 2'(pick0_d + 2'(step));
        pick1_valid_d = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      pick_pointer_q <= '0;
      pick0_q <= '0;
      pick0_valid_q <= 1'b0;
      pick1_q <= '0;
      pick1_valid_q <= 1'b0;
    end else begin
      if (pick0_valid_d) begin
        pick_pointer_q <= pick0_d + 2'd1;
      end
      pick0_q <= pick0_d;
      pick0_valid_q <= pick0_valid_d;
      pick1_q <= pick1_d;
      pick1_valid_q <= pick1_valid_d;
    end
  end

  // RETIRE STAGE 1, MACRO ADDRESSES
  logic [1:0]    stage1_valid_q;
  logic [1:0]    stage1_thread_q [2];
  logic [CW-1:0] stage1_head_q [2];
  logic [CW-1:0] stage1_next_q [2];
  logic [2:0]    stage1_offset_q [2];
  logic [7:0]    stage1_take_q [2];
  logic [1:0]    stage1_load_pc_q;     // the PC copy reads the new head

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      stage1_valid_q <= '0;
    end else begin
      stage1_valid_q <= {group_take[1][0], group_take[0][0]};
    end
  end

  always_ff @(posedge clk_core) begin
    stage1_thread_q[0] <= pick0_q;
    stage1_thread_q[1] <= pick1_q;
    for (int g = 0; g < 2; g++) begin
      stage1_head_q[g] <= head_chunk_q[g == 0 ? pick0_q : pick1_q];
      stage1_next_q[g] <= next_chunk_q[g == 0 ? pick0_q : pick1_q];
      stage1_offset_q[g] <= head_offset_q[g == 0 ? pick0_q : pick1_q];
      stage1_take_q[g] <= group_take[g];
      stage1_load_pc_q[g] <= (head_offset_q[g == 0 ? pick0_q : pick1_q] == 3'd0) | group_cross[g];
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_read
    assign read_head[g*CW +: CW] = stage1_head_q[g];
    assign read_next[g*CW +: CW] = stage1_next_q[g];
    assign read_offset[g*3 +: 3] = stage1_offset_q[g];
  end

  assign read_group_valid = stage1_valid_q;

  // SLOT PACKING
  // Valid bits of retired entries cannot change before these stages read
  // them, so they are selected here rather than in the head loop.
  logic [2:0]    slot_first_count;
  logic [7:0]    slot_used_d;
  logic [7:0]    slot_group_d;
  logic [2:0]    slot_position_d [8];
  logic [7:0]    slot_next_d;
  logic [TW-1:0] slot_tag_d [8];
  logic [7:0]    stage1_entry_valid [2];

  assign slot_first_count = 3'(thermometer_count(stage1_take_q[0]));

  for (genvar g = 0; g < 2; g++) begin : g_entry_valid
    logic [15:0] valid_pair;

    assign valid_pair = {chunk_valid[stage1_next_q[g]], chunk_valid[stage1_head_q[g]]};
    assign stage1_entry_valid[g] = 8'(valid_pair >> stage1_offset_q[g]);
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      logic       in_first;
      logic [2:0] second_position;
      logic       in_second;
      logic       group;
      logic [3:0] lane_sum;

      in_first = stage1_take_q[0][s];
      second_position = 3'(s) - slot_first_count;
      in_second = ~in_first & stage1_take_q[1][second_position];
      group = ~in_first;
      slot_position_d[s] = in_first ? 3'(s) : second_position;
      lane_sum = {1'b0, stage1_offset_q[group]} + {1'b0, slot_position_d[s]};

      slot_used_d[s] = in_first | in_second;
      slot_group_d[s] = group;
      slot_next_d[s] = lane_sum[3];
      slot_tag_d[s] = {lane_sum[3] ? stage1_next_q[group] : stage1_head_q[group], lane_sum[2:0]};
    end
  end

  // RETIRE STAGE 2, MACRO WORDS
  logic [1:0]    stage2_valid_q;
  logic [1:0]    stage2_thread_q [2];
  logic [2:0]    stage2_rotate_q [2];
  logic [1:0]    stage2_offset_zero_q;
  logic [1:0]    stage2_load_pc_q;
  logic [7:0]    stage2_entry_valid_q [2];
  logic [7:0]    slot_used_q;
  logic [7:0]    slot_group_q;
  logic [2:0]    slot_position_q [8];
  logic [7:0]    slot_next_q;
  logic [TW-1:0] slot_tag_q [8];
  logic [7:0]    slot_valid;

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      stage2_valid_q <= '0;
      slot_used_q <= '0;
    end else begin
      stage2_valid_q <= stage1_valid_q;
      slot_used_q <= slot_used_d;
    end
  end

  always_ff @(posedge clk_core) begin
    stage2_thread_q <= stage1_thread_q;
    stage2_rotate_q[0] <= stage1_offset_q[0];
    stage2_rotate_q[1] <= stage1_offset_q[1] - slot_first_count;
    stage2_offset_zero_q[0] <= (stage1_offset_q[0] == 3'd0);
    stage2_offset_zero_q[1] <= (stage1_offset_q[1] == 3'd0);
    stage2_load_pc_q <= stage1_load_pc_q;
    stage2_entry_valid_q <= stage1_entry_valid;
    slot_group_q <= slot_group_d;
    slot_position_q <= slot_position_d;
    slot_next_q <= slot_next_d;
    slot_tag_q <= slot_tag_d;
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_valid[s] = slot_used_q[s] & stage2_entry_valid_q[slot_group_q[s]][slot_position_q[s]];
    end
  end

  // PAYLOAD ROTATION
  logic [63:0] lane_word [2][8];
  logic [63:0] rotate_one [2][8];
  logic [63:0] rotate_two [2][8];
  logic [63:0] rotate_four [2][8];

  for (genvar g = 0; g < 2; g++) begin : g_rotate
    for (genvar s = 0; s < 8; s++) begin : g_slot
      assign lane_word[g][s] = read_payload[(g*8+s)*64 +: 64];
      assign rotate_one[g][s] = stage2_rotate_q[g][0] ? lane_word[g][(s+1)%8] : lane_word[g][s];
      assign rotate_two[g][s] = stage2_rotate_q[g][1] ? rotate_one[g][(s+2)%8] : rotate_one[g][s];
      assign rotate_four[g][s] = stage2_rotate_q[g][2] ? rotate_two[g][(s+4)%8] : rotate_two[g][s];
    end
  end

  // HEAD PC RECORDS
  always_ff @(posedge clk_core) begin
    for (int g = 0; g < 2; g++) begin
      if (stage2_valid_q[g] && stage2_load_pc_q[g]) begin
        pc_head_q[stage2_thread_q[g]] <= read_pc[g*128 +: 128];
      end
    end
  end

  // RETIRE OUTPUT REGISTERS
  logic output_clk;

  rob_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      ((|stage2_valid_q) | core_clear),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= slot_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    for (int s = 0; s < 8; s++) begin
      ret_thread[s*2 +: 2] <= stage2_thread_q[slot_group_q[s]];
      ret_tag[s*TW +: TW] <= slot_tag_q[s];
      ret_payload[s*64 +: 64] <= slot_group_q[s] ? rotate_four[1][s] : rotate_four[0][s];
    end
    ret_group <= slot_group_q;
    ret_next <= slot_next_q;
    for (int g = 0; g < 2; g++) begin
      ret_pc_next[g*128 +: 128] <= read_pc[g*128 +: 128];
      ret_pc_head[g*128 +: 128] <= stage2_offset_zero_q[g] ? read_pc[g*128 +: 128] : pc_head_q[stage2_thread_q[g]];
    end
  end

endmodule
