// Chunk allocator: dispatch offer, free pool, thread lists and chunk tables.

module rob_alloc #(
  parameter int CHUNKS = 64,
  parameter int CW     = $clog2(CHUNKS)
) (
  input  logic                     clk_core,
  input  logic                     core_clear,
  input  logic                     scan_en,

  // DISPATCH PORT
  input  logic                     disp_valid,
  input  logic [1:0]               disp_thread,
  input  logic [3:0]               disp_count,
  input  logic [8*64-1:0]          disp_payload,
  input  logic [8*32-1:0]          disp_recovery,
  input  logic [127:0]             disp_pc,
  output logic [3:0]               disp_ready,
  output logic [CW-1:0]            disp_tag,

  // CONFIGURATION
  input  logic                     cfg_valid,
  input  logic [3:0]               cfg_enable,
  input  logic [4*7-1:0]           cfg_quota,

  // DISPATCH BUNDLE
  output logic                     bundle_valid,
  output logic [1:0]               bundle_thread,
  output logic [CW-1:0]            bundle_chunk,
  output logic [CHUNKS-1:0]        bundle_hot,
  output logic [3:0]               bundle_count,
  output logic                     bundle_squashed,
  output logic [8*64-1:0]          bundle_payload,
  output logic [8*32-1:0]          bundle_recovery,
  output logic [127:0]             bundle_pc,
  output logic                     append_valid,

  // FLUSH CONTROL
  input  logic [3:0]               flush_busy,
  input  logic [3:0]               squash_valid,
  input  logic [4*CW-1:0]          squash_chunk,
  input  logic [3:0]               squash_incl,
  input  logic [4*(CW+1)-1:0]      squash_seq,
  input  logic [CHUNKS-1:0]        squash_leave,
  input  logic [CHUNKS-1:0]        squash_hold,
  input  logic [3:0]               drain_done,
  input  logic                     walk_step,
  input  logic [CW-1:0]            walk_chunk,

  // RETIRE
  input  logic [3:0]               thread_listed,
  input  logic [1:0]               leave_valid,
  input  logic [2*CW-1:0]          leave_chunk,

  // CHUNK TABLES
  output logic [CHUNKS*CW-1:0]     link,
  output logic [CHUNKS*CW-1:0]     prev,
  output logic [CHUNKS*4-1:0]      owner,
  output logic [CHUNKS*(CW+1)-1:0] seq,
  output logic [CHUNKS-1:0]        listed,
  output logic [4*CW-1:0]          tail,

  // DEBUG
  output logic [6:0]               free_count,
  output logic [4*7-1:0]           held_count
);

  function automatic logic [6:0] count_ones(input logic [63:0] bits);
    logic [1:0] level1 [32];
    logic [2:0] level2 [16];
    logic [3:0] level3 [8];
    logic [4:0] level4 [4];
    logic [5:0] level5 [2];
    for (int i = 0; i < 32; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 16; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level4[i] = {1'b0, level3[2*i]} + {1'b0, level3[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level5[i] = {1'b0, level4[2*i]} + {1'b0, level4[2*i+1]};
    end
    return {1'b0, level5[0]} + {1'b0, level5[1]};
  endfunction

  // OFFER REGISTERS
  logic [3:0]        ready_q;
  logic [CW-1:0]     tag_q;
  logic [CHUNKS-1:0] tag_hot_q;
  logic [6:0]        avail_q;          // chunks in the pool not yet accepted
  logic [6:0]        held_q [4];
  // The allocation guard of the metal respin reads empty_q and idle_q.
  // Nothing in this revision does, so they carry the keep attribute, without
  // which synthesis drops them.
  // verilator lint_off UNUSEDSIGNAL
  (* keep *) logic [3:0] empty_q;      // thread holds no chunk
  (* keep *) logic [3:0] idle_q;       // thread is enabled and holds no chunk
  // verilator lint_on UNUSEDSIGNAL

  assign disp_ready = ready_q;
  assign disp_tag = tag_q;
  assign free_count = avail_q;

  for (genvar t = 0; t < 4; t++) begin : g_held_out
    assign held_count[t*7 +: 7] = held_q[t];
  end

  // CHUNK STATE
  logic [CHUNKS-1:0] free_q;
  logic [CHUNKS-1:0] listed_q;
  logic [CHUNKS-1:0] drain_q;
  logic [CHUNKS-1:0] walk_wait_q;      // squashed, not yet read by the recovery walk
  logic [3:0]        owner_q [CHUNKS];  // one bit a thread
  logic [CW:0]       seq_q [CHUNKS];
  logic [CW-1:0]     link_q [CHUNKS];
  logic [CW-1:0]     prev_q [CHUNKS];
  logic [CW-1:0]     tail_q [4];
  logic [CW:0]       next_seq_q [4];

  for (genvar c = 0; c < CHUNKS; c++) begin : g_table_out
    assign link[c*CW +: CW] = link_q[c];
    assign prev[c*CW +: CW] = prev_q[c];
    assign owner[c*4 +: 4] = owner_q[c];
    assign seq[c*(CW+1) +: CW+1] = seq_q[c];
  end

  for (genvar t = 0; t < 4; t++) begin : g_tail_out
    assign tail[t*CW +: CW] = tail_q[t];
  end

  assign listed = listed_q;

  // ACCEPT AND BUNDLE REGISTERS
  logic accept;
  logic bundle_clk;

  assign accept = disp_valid & ready_q[disp_thread];

  rob_clock_gate u_bundle_gate (
    .clk         (clk_core),
    .enable      (accept | core_clear),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      bundle_valid <= 1'b0;
    end else begin
      bundle_valid <= accept;
    end
  end

  always_ff @(posedge bundle_clk) begin
    bundle_thread <= disp_thread;
    bundle_chunk <= tag_q;
    bundle_hot <= tag_hot_q;
    bundle_count <= disp_count;
    bundle_payload <= disp_payload;
    bundle_recovery <= disp_recovery;
    bundle_pc <= disp_pc;
  end

  // A chunk whose thread squashes at the apply edge goes in squashed and unlisted.
  assign bundle_squashed = squash_valid[bundle_thread];
  assign append_valid = bundle_valid & ~bundle_squashed;

  // RETURN TO THE POOL
  logic [CHUNKS-1:0] returned;
  logic [6:0]        returned_total;
  logic [6:0]        returned_thread [4];

  assign returned = ~free_q & ~listed_q & ~drain_q & ~walk_wait_q;
  assign returned_total = count_ones(64'(returned));

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [CHUNKS-1:0] owned;
      for (int c = 0; c < CHUNKS; c++) begin
        owned[c] = returned[c] & owner_q[c][t];
      end
      returned_thread[t] = count_ones(64'(owned));
    end
  end

  // COUNTS
  logic [6:0] avail_base;
  logic [6:0] avail_d;
  logic [6:0] held_d [4];

  assign avail_base = avail_q + returned_total;
  assign avail_d = accept ? avail_base - 7'd1 : avail_base;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic [6:0] held_base;
      held_base = held_q[t] - returned_thread[t];
      held_d[t] = (accept && disp_thread == 2'(t)) ? held_base + 7'd1 : held_base;
    end
  end

  // OFFER FOR THE NEXT CYCLE
  // The offer of this cycle may be taken, so it is counted as taken.
  logic              any_ready;
  logic              pool_ok;
  logic [3:0]        ready_d;
  logic [CHUNKS-1:0] candidates;
  logic [CHUNKS-1:0] candidates_below;
  logic [CHUNKS-1:0] tag_hot_d;
  logic [CW-1:0]     tag_d;

  assign any_ready = |ready_q;
  assign pool_ok = any_ready ? (avail_q >= 7'd2) : (avail_q != 7'd0);

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      logic quota_ok;
      quota_ok = ({1'b0, held_q[t]} + {7'd0, ready_q[t]}) < {1'b0, cfg_quota[t*7 +: 7]};
      ready_d[t] = cfg_valid & cfg_enable[t] & ~flush_busy[t] & quota_ok & pool_ok;
    end
  end

  assign candidates = free_q & ~(bundle_hot & {CHUNKS{bundle_valid}}) & ~(tag_hot_q & {CHUNKS{any_ready}});

  // Lowest candidate, from a prefix OR in log steps
  always_comb begin
    candidates_below = candidates << 1;
    for (int step = 1; step < CHUNKS; step = step * 2) begin
      candidates_below = candidates_below | (candidates_below << step);
    end
    tag_hot_d = candidates & ~candidates_below;
    tag_d = '0;
    for (int c = 0; c < CHUNKS; c++) begin
      tag_d = tag_d | (CW'(c) & {CW{tag_hot_d[c]}});
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      ready_q <= '0;
      tag_q <= '0;
      tag_hot_q <= '0;
      avail_q <= 7'(CHUNKS);
      empty_q <= '1;
      idle_q <= '0;
      for (int t = 0; t < 4; t++) begin
        held_q[t] <= '0;
      end
    end else begin
      ready_q <= ready_d;
      tag_q <= tag_d;
      tag_hot_q <= tag_hot_d;
      avail_q <= avail_d;
      for (int t = 0; t < 4; t++) begin
        held_q[t] <= held_d[t];
        empty_q[t] <= (held_d[t] == 7'd0);
        idle_q[t] <= cfg_enable[t] & (held_d[t] == 7'd0);
      end
    end
  end

  // CHUNK STATE UPDATE
  logic [CHUNKS-1:0] retire_leave;
  logic [CHUNKS-1:0] walked;
  logic [CHUNKS-1:0] applied;

  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      retire_leave[c] = (leave_valid[0] && leave_chunk[0 +: CW] == CW'(c)) || (leave_valid[1] && leave_chunk[CW +: CW] == CW'(c));
      walked[c] = walk_step && walk_chunk == CW'(c);
      applied[c] = bundle_valid & bundle_hot[c];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      free_q <= '1;
      listed_q <= '0;
      drain_q <= '0;
      walk_wait_q <= '0;
    end else begin
      for (int c = 0; c < CHUNKS; c++) begin
        if (applied[c]) begin
          free_q[c] <= 1'b0;
          listed_q[c] <= ~bundle_squashed;
          drain_q[c] <= bundle_squashed;
          walk_wait_q[c] <= bundle_squashed;
        end else begin
          free_q[c] <= free_q[c] | returned[c];
          listed_q[c] <= listed_q[c] & ~squash_leave[c] & ~retire_leave[c];
          drain_q[c] <= squash_hold[c] | (drain_q[c] & ~(|(drain_done & owner_q[c])));
          walk_wait_q[c] <= squash_hold[c] | (walk_wait_q[c] & ~walked[c]);
        end
      end
    end
  end

  // CHUNK TABLES
  always_ff @(posedge clk_core) begin
    if (bundle_valid) begin
      owner_q[bundle_chunk] <= 4'b0001 << bundle_thread;
      seq_q[bundle_chunk] <= next_seq_q[bundle_thread];
      prev_q[bundle_chunk] <= tail_q[bundle_thread];
      // An empty thread's tail may already belong to another thread.
      if (thread_listed[bundle_thread]) begin
        link_q[tail_q[bundle_thread]] <= bundle_chunk;
      end
    end
  end

  // THREAD TAILS AND SEQUENCE COUNTERS
  always_ff @(posedge clk_core) begin
    if (core_clear) begin
      for (int t = 0; t < 4; t++) begin
        tail_q[t] <= '0;
        next_seq_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (squash_valid[t]) begin
          tail_q[t] <= squash_chunk[t*CW +: CW];
          next_seq_q[t] <= squash_seq[t*(CW+1) +: CW+1] + {{CW{1'b0}}, ~squash_incl[t]};
        end else if (bundle_valid && bundle_thread == 2'(t)) begin
          tail_q[t] <= bundle_chunk;
          next_seq_q[t] <= next_seq_q[t] + 1'b1;
        end
      end
    end
  end

endmodule
