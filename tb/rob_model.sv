// Reference model of the reorder buffer, checked at its ports.
`timescale 1ns/1ps

package rob_model_pkg;

  localparam int CHUNKS = 64;
  localparam int LANES = 8;
  localparam int THREADS = 4;
  localparam int DRAIN = 8;
  localparam int HISTORY = 256;
  localparam int NODE_ANSWER = 63;

  typedef enum int {
    LANE_EMPTY,
    LANE_LIVE,
    LANE_RETIRED,
    LANE_SQUASHED,
    LANE_WALKED
  } lane_state_e;

  typedef class ring_model;

  // ERROR LOG

  class checker_log;
    int errors;
    int limit;
    int cycle;
    real now_ns;

    function new(int limit);
      this.errors = 0;
      this.limit = limit;
      this.cycle = 0;
      this.now_ns = 0.0;
    endfunction

    function void fail(string what);
      errors++;
      if (errors <= limit)
        $display("ERROR %0.3f ns, cycle %0d: %s", now_ns, cycle, what);
    endfunction
  endclass

  // ONE DISPATCHED CHUNK

  class chunk_record;
    int serial;
    int chunk;
    int thread;
    int order;                       // program order within the thread
    int count;
    int transfer_cycle;
    logic [63:0] payload [LANES];
    logic [31:0] recovery [LANES];
    logic [127:0] pc;
    lane_state_e state [LANES];
    int done_edge [LANES];           // edge at which done is set, -1 before
    int exc_edge [LANES];
    int squash_cycle [LANES];
    int retire_cycle [LANES];
    bit listed;                      // not squashed whole
    bit mark_pending;                // the walk still owes this chunk a beat
    int mark_first;
    int mark_last;
    int drain_end;                   // cycle in which its thread's drain timer reads 0, -1 if never squashed
    int release_cycle;

    function new(int serial, int chunk, int thread, int order, int count, int cycle);
      this.serial = serial;
      this.chunk = chunk;
      this.thread = thread;
      this.order = order;
      this.count = count;
      this.transfer_cycle = cycle;
      this.pc = '0;
      for (int l = 0; l < LANES; l++) begin
        payload[l] = '0;
        recovery[l] = '0;
        state[l] = (l < count) ? LANE_LIVE : LANE_EMPTY;
        done_edge[l] = -1;
        exc_edge[l] = -1;
        squash_cycle[l] = -1;
        retire_cycle[l] = -1;
      end
      listed = 1;
      mark_pending = 0;
      mark_first = -1;
      mark_last = -1;
      drain_end = -1;
      release_cycle = -1;
    endfunction

    function bit has_live();
      for (int l = 0; l < LANES; l++)
        if (state[l] == LANE_LIVE)
          return 1;
      return 0;
    endfunction

    function bit has_squashed();
      for (int l = 0; l < LANES; l++)
        if (state[l] == LANE_SQUASHED)
          return 1;
      return 0;
    endfunction

    function string name(int lane);
      return $sformatf("thread %0d chunk %0d lane %0d", thread, chunk, lane);
    endfunction
  endclass

  // EXPECTED FLUSH BROADCAST

  class flush_expect;
    int cycle;
    int thread;
    chunk_record rec;
    int lane;

    function new(int cycle, int thread, chunk_record rec, int lane);
      this.cycle = cycle;
      this.thread = thread;
      this.rec = rec;
      this.lane = lane;
    endfunction
  endclass

  // CONFIGURATION AS WRITTEN OVER THE RING

  class config_point;
    real time_ns;
    bit [3:0] enable;
    int quota [THREADS];
  endclass

  // CORE MODEL

  class rob_model;
    checker_log log;
    ring_model ring;
    int cycle;
    real now_ns;
    real core_period;
    real snapshot_margin;
    bit in_reset;

    chunk_record owner [CHUNKS];
    int free_since [CHUNKS];
    int drain_thread [CHUNKS];        // last owner while its drain may still run, else -1
    chunk_record threads [THREADS][$];
    chunk_record recent [$];
    int next_order [THREADS];
    int serial_count;

    // offers and transfers by cycle
    bit [3:0] ready_at [8];
    int transfer_thread_at [8];
    bit [3:0] ready_now;
    bit [3:0] ready_prev;
    int tag_now;
    int tag_prev;
    int broadcast_cycle [THREADS];
    int early_ready [THREADS];

    // mispredict pipeline
    bit report_valid [2];
    int report_thread [2];
    int report_tag [2];
    chunk_record stage2_rec [THREADS];
    int stage2_lane [THREADS];
    flush_expect expects [$];

    // recovery walk
    int walk_thread;
    int walk_prev_order;
    int walk_queued_cycle [THREADS];     // queued and not yet started, else -1
    int walk_last_started;

    // PC reads by cycle
    bit pc_read_at [8][2];
    bit pc_check_at [8][2];
    logic [127:0] pc_expect_at [8][2];

    // coverage and totals
    bit [7:0] offsets_seen;
    bit crossing_seen;
    bit dual_group_seen;
    int retired_now;
    int retired_total;
    int squashed_total;
    int walked_total;
    int broadcasts;
    int exceptions;
    int beats;
    int pc_checked;

    // debug history
    real history_time [HISTORY];
    bit history_valid [HISTORY];
    int history_low [HISTORY][THREADS];
    int history_high [HISTORY][THREADS];
    bit [63:0] history_head [HISTORY][THREADS];
    bit [63:0] history_tail [HISTORY][THREADS];
    bit [3:0] history_live_all [HISTORY];
    bit [3:0] history_live_any [HISTORY];
    int history_total_low [HISTORY];
    int history_total_high [HISTORY];
    int frozen_low [THREADS];
    int frozen_high [THREADS];
    bit [63:0] frozen_head [THREADS];
    bit [63:0] frozen_tail [THREADS];
    bit [3:0] frozen_live_all;
    bit [3:0] frozen_live_any;
    int frozen_total_low;
    int frozen_total_high;

    function new(checker_log log, real core_period);
      this.log = log;
      this.core_period = core_period;
      this.snapshot_margin = 4.0 * core_period;
      cycle = 0;
      now_ns = 0.0;
      in_reset = 1;
      serial_count = 0;
      for (int c = 0; c < CHUNKS; c++) begin
        owner[c] = null;
        free_since[c] = 0;
        drain_thread[c] = -1;
      end
      for (int t = 0; t < THREADS; t++) begin
        next_order[t] = 0;
        broadcast_cycle[t] = -100;
        early_ready[t] = -1;
        stage2_rec[t] = null;
        stage2_lane[t] = 0;
      end
      for (int i = 0; i < 8; i++) begin
        ready_at[i] = '0;
        transfer_thread_at[i] = -1;
        for (int p = 0; p < 2; p++) begin
          pc_read_at[i][p] = 0;
          pc_check_at[i][p] = 0;
          pc_expect_at[i][p] = '0;
        end
      end
      for (int p = 0; p < 2; p++) begin
        report_valid[p] = 0;
        report_thread[p] = 0;
        report_tag[p] = 0;
      end
      ready_now = '0;
      ready_prev = '0;
      tag_now = 0;
      tag_prev = 0;
      walk_thread = -1;
      walk_prev_order = 0;
      walk_last_started = THREADS - 1;
      for (int t = 0; t < THREADS; t++)
        walk_queued_cycle[t] = -1;
      offsets_seen = '0;
      crossing_seen = 0;
      dual_group_seen = 0;
      retired_now = 0;
      retired_total = 0;
      squashed_total = 0;
      walked_total = 0;
      broadcasts = 0;
      exceptions = 0;
      beats = 0;
      pc_checked = 0;
      for (int h = 0; h < HISTORY; h++)
        history_valid[h] = 0;
      clear_frozen();
    endfunction

    function void clear_frozen();
      for (int t = 0; t < THREADS; t++) begin
        frozen_low[t] = 0;
        frozen_high[t] = 0;
        frozen_head[t] = '0;
        frozen_tail[t] = '0;
      end
      frozen_live_all = '0;
      frozen_live_any = '0;
      frozen_total_low = 0;
      frozen_total_high = 0;
    endfunction

    // CYCLE FRAME

    function void start_cycle(int k, real now);
      cycle = k;
      now_ns = now;
      log.cycle = k;
      log.now_ns = now;
      transfer_thread_at[k % 8] = -1;
      ready_at[k % 8] = '0;
      pc_read_at[k % 8][0] = 0;
      pc_read_at[k % 8][1] = 0;
      pc_check_at[k % 8][0] = 0;
      pc_check_at[k % 8][1] = 0;
      retired_now = 0;
    endfunction

    function void finish_cycle();
      ready_at[cycle % 8] = ready_now;
      ready_prev = ready_now;
      tag_prev = tag_now;
      sample_debug();
    endfunction

    // called at the third edge after the reset falls
    function void core_clear();
      freeze_debug();
      for (int c = 0; c < CHUNKS; c++) begin
        owner[c] = null;
        free_since[c] = cycle;
        drain_thread[c] = -1;
      end
      for (int t = 0; t < THREADS; t++) begin
        threads[t].delete();
        broadcast_cycle[t] = -100;
        early_ready[t] = -1;
        stage2_rec[t] = null;
      end
      recent.delete();
      expects.delete();
      for (int p = 0; p < 2; p++)
        report_valid[p] = 0;
      for (int i = 0; i < 8; i++) begin
        ready_at[i] = '0;
        transfer_thread_at[i] = -1;
        pc_read_at[i][0] = 0;
        pc_read_at[i][1] = 0;
      end
      ready_prev = '0;
      walk_thread = -1;
      walk_last_started = THREADS - 1;
      for (int t = 0; t < THREADS; t++)
        walk_queued_cycle[t] = -1;
      in_reset = 1;
    endfunction

    function void core_resume();
      in_reset = 0;
    endfunction

    // THREAD LISTS

    function bit thread_marked(int t);
      for (int i = 0; i < threads[t].size(); i++)
        if (threads[t][i].mark_pending)
          return 1;
      return 0;
    endfunction

    function void oldest_live(int t, output chunk_record rec, output int lane);
      rec = null;
      lane = 0;
      for (int i = 0; i < threads[t].size(); i++) begin
        for (int l = 0; l < LANES; l++) begin
          if (threads[t][i].state[l] == LANE_LIVE) begin
            rec = threads[t][i];
            lane = l;
            return;
          end
        end
      end
    endfunction

    function int index_of(chunk_record rec);
      for (int i = 0; i < threads[rec.thread].size(); i++)
        if (threads[rec.thread][i] == rec)
          return i;
      return -1;
    endfunction

    // The simulator may evaluate both operands of && and ||, so null handles are tested here on their own.
    function bit holds(chunk_record rec, int t);
      if (rec == null)
        return 0;
      return rec.thread == t;
    endfunction

    function bit live_entry(chunk_record rec, int t, int lane);
      if (!holds(rec, t))
        return 0;
      return rec.state[lane] == LANE_LIVE;
    endfunction

    function bit older(chunk_record a, int la, chunk_record b, int lb);
      if (a.order != b.order)
        return a.order < b.order;
      return la < lb;
    endfunction

    function int held_lower(int t);
      int n = 0;
      for (int i = 0; i < threads[t].size(); i++)
        if (threads[t][i].transfer_cycle <= cycle - 2)
          n++;
      return n;
    endfunction

    function bit idle();
      foreach (threads[t]) begin
        for (int i = 0; i < threads[t].size(); i++) begin
          if (threads[t][i].has_live() || threads[t][i].has_squashed() || threads[t][i].mark_pending)
            return 0;
        end
        if (stage2_rec[t] != null)
          return 0;
      end
      if (expects.size() != 0)
        return 0;
      if (report_valid[0] || report_valid[1])
        return 0;
      for (int i = 0; i < 4; i++)
        if (pc_read_at[(cycle - i + 8) % 8][0] || pc_read_at[(cycle - i + 8) % 8][1])
          return 0;
      return 1;
    endfunction

    function int live_count(int t);
      int n = 0;
      for (int i = 0; i < threads[t].size(); i++)
        for (int l = 0; l < LANES; l++)
          if (threads[t][i].state[l] == LANE_LIVE)
            n++;
      return n;
    endfunction

    function int chunks_held(int t);
      return threads[t].size();
    endfunction

    // RETIRE BUS

    function void retire_outputs(logic [7:0] valid, logic [15:0] thread, logic [71:0] tag,
                                 logic [511:0] payload, logic [7:0] group, logic [7:0] next,
                                 logic [255:0] pc_head, logic [255:0] pc_next);
      int group_thread [2];
      int group_chunk [2][2];
      bit group_crossed [2];
      bit group_started [2];

      if ($isunknown(valid)) begin
        log.fail($sformatf("ret_valid is unknown (%b)", valid));
        return;
      end
      if (in_reset) begin
        if (valid != 0)
          log.fail("ret_valid high while the core is in reset");
        return;
      end

      for (int g = 0; g < 2; g++) begin
        group_thread[g] = -1;
        group_chunk[g][0] = -1;
        group_chunk[g][1] = -1;
        group_crossed[g] = 0;
        group_started[g] = 0;
      end

      for (int i = 0; i < 8; i++) begin
        int t;
        int c;
        int l;
        int g;
        int in_next;
        chunk_record rec;
        chunk_record expected;
        int expected_lane;
        logic [127:0] record_pc;

        if (!valid[i])
          continue;
        if ($isunknown({thread[2*i +: 2], tag[9*i +: 9], group[i], next[i]})) begin
          log.fail($sformatf("retire slot %0d has unknown control fields", i));
          continue;
        end
        t = thread[2*i +: 2];
        c = tag[9*i + 3 +: 6];
        l = tag[9*i +: 3];
        g = group[i];
        in_next = next[i];
        retired_now++;

        // group rules
        if (group_thread[g] < 0) begin
          group_thread[g] = t;
        end else if (group_thread[g] != t) begin
          log.fail($sformatf("retire group %0d carries threads %0d and %0d", g, group_thread[g], t));
        end
        if (group_thread[1 - g] == t)
          log.fail($sformatf("thread %0d retires in both groups", t));
        if (in_next == 0 && group_crossed[g])
          log.fail($sformatf("retire slot %0d is in the head chunk after a slot of the next chunk", i));
        if (group_chunk[g][in_next] < 0) begin
          group_chunk[g][in_next] = c;
        end else if (group_chunk[g][in_next] != c) begin
          log.fail($sformatf("retire group %0d names two chunks (%0d, %0d) with ret_next %0d", g, group_chunk[g][in_next], c, in_next));
        end
        if (in_next == 1)
          group_crossed[g] = 1;
        if (!group_started[g] && in_next == 0)
          offsets_seen[l] = 1;
        group_started[g] = 1;

        rec = owner[c];
        if (rec == null) begin
          log.fail($sformatf("slot %0d retires tag %0d of chunk %0d, which holds no dispatched chunk", i, c * 8 + l, c));
          continue;
        end
        if (rec.thread != t) begin
          log.fail($sformatf("slot %0d retires %s as thread %0d", i, rec.name(l), t));
          continue;
        end

        oldest_live(t, expected, expected_lane);
        if (expected != rec || expected_lane != l) begin
          case (rec.state[l])
            LANE_SQUASHED, LANE_WALKED:
              log.fail($sformatf("slot %0d retires %s, squashed by the broadcast in cycle %0d", i, rec.name(l), rec.squash_cycle[l]));
            LANE_RETIRED:
              log.fail($sformatf("slot %0d retires %s a second time", i, rec.name(l)));
            LANE_EMPTY:
              log.fail($sformatf("slot %0d retires %s, which holds no instruction", i, rec.name(l)));
            default:
              if (expected == null)
                log.fail($sformatf("slot %0d retires %s out of order", i, rec.name(l)));
              else
                log.fail($sformatf("slot %0d retires %s out of order, the next is %s", i, rec.name(l), expected.name(expected_lane)));
          endcase
          if (rec.state[l] != LANE_LIVE)
            continue;
        end

        if (rec.done_edge[l] < 0 || rec.done_edge[l] > cycle - 3)
          log.fail($sformatf("slot %0d retires %s before its completion took effect (done at edge %0d)", i, rec.name(l), rec.done_edge[l]));
        if (rec.exc_edge[l] >= 0 && rec.exc_edge[l] <= cycle - 3)
          log.fail($sformatf("slot %0d retires %s, which completed with an exception", i, rec.name(l)));
        if (payload[64*i +: 64] !== rec.payload[l])
          log.fail($sformatf("slot %0d payload of %s is %h, dispatched %h", i, rec.name(l), payload[64*i +: 64], rec.payload[l]));
        record_pc = in_next ? pc_next[128*g +: 128] : pc_head[128*g +: 128];
        if (record_pc !== rec.pc)
          log.fail($sformatf("slot %0d PC record of %s (ret_next %0d) is %h, dispatched %h", i, rec.name(l), in_next, record_pc, rec.pc));
        rec.state[l] = LANE_RETIRED;
        rec.retire_cycle[l] = cycle;
        retired_total++;
      end

      for (int g = 0; g < 2; g++)
        if (group_chunk[g][0] >= 0 && group_chunk[g][1] >= 0)
          crossing_seen = 1;
      if (group_thread[0] >= 0 && group_thread[1] >= 0)
        dual_group_seen = 1;
    endfunction

    // FLUSH BROADCAST AND EXCEPTIONS

    function void flush_outputs(logic [3:0] fvalid, logic [35:0] ftag, logic [3:0] fincl,
                                logic exc_valid, logic [1:0] exc_thread, logic [8:0] exc_tag);
      int exc_index;
      chunk_record exc_rec;
      int exc_lane;

      if ($isunknown({fvalid, exc_valid})) begin
        log.fail($sformatf("flush_valid %b or ret_exc_valid %b is unknown", fvalid, exc_valid));
        return;
      end
      if (in_reset) begin
        if (fvalid != 0 || exc_valid)
          log.fail("flush or exception output high while the core is in reset");
        return;
      end

      // exception at a head
      exc_index = -1;
      exc_rec = null;
      exc_lane = 0;
      if (exc_valid) begin
        if ($isunknown({exc_thread, exc_tag})) begin
          log.fail("ret_exc_thread or ret_exc_tag is unknown");
        end else begin
          chunk_record head;
          int head_lane;
          exc_index = exc_thread;
          exc_rec = owner[exc_tag[8:3]];
          exc_lane = exc_tag[2:0];
          exceptions++;
          if (!holds(exc_rec, exc_index)) begin
            log.fail($sformatf("exception of thread %0d names tag %0d, not a chunk of that thread", exc_index, exc_tag));
            exc_rec = null;
          end else begin
            oldest_live(exc_index, head, head_lane);
            if (head != exc_rec || head_lane != exc_lane)
              log.fail($sformatf("exception at %s, which is not the oldest entry of its thread", exc_rec.name(exc_lane)));
            if (exc_rec.state[exc_lane] != LANE_LIVE)
              log.fail($sformatf("exception at %s, which is not valid", exc_rec.name(exc_lane)));
            if (exc_rec.exc_edge[exc_lane] < 0 || exc_rec.exc_edge[exc_lane] > cycle - 3)
              log.fail($sformatf("exception at %s, which has not completed with an exception", exc_rec.name(exc_lane)));
          end
          if (fvalid[exc_index] !== 1'b1 || fincl[exc_index] !== 1'b1 || ftag[9*exc_index +: 9] !== exc_tag)
            log.fail($sformatf("exception of thread %0d at tag %0d without the inclusive flush at that tag in the same cycle", exc_index, exc_tag));
          for (int i = expects.size() - 1; i >= 0; i--)
            if (expects[i].thread == exc_index && expects[i].cycle <= cycle + 1)
              expects.delete(i);
        end
      end

      for (int t = 0; t < THREADS; t++) begin
        flush_expect expected;
        expected = null;
        foreach (expects[i])
          if (expects[i].thread == t && expects[i].cycle == cycle)
            expected = expects[i];

        if (fvalid[t]) begin
          int c;
          int l;
          if ($isunknown({ftag[9*t +: 9], fincl[t]})) begin
            log.fail($sformatf("flush slot %0d has unknown fields", t));
            continue;
          end
          c = ftag[9*t + 3 +: 6];
          l = ftag[9*t +: 3];
          broadcasts++;
          if (t == exc_index) begin
            if (holds(exc_rec, t))
              if (fincl[t] && ftag[9*t +: 9] == exc_tag)
                apply_squash(t, exc_rec, exc_lane, 1);
          end else if (expected != null) begin
            if (fincl[t])
              log.fail($sformatf("flush of thread %0d is inclusive without an exception", t));
            if (c != expected.rec.chunk || l != expected.lane) begin
              log.fail($sformatf("flush of thread %0d at tag %0d, the report was for %s", t, c * 8 + l, expected.rec.name(expected.lane)));
            end
            apply_squash(t, expected.rec, expected.lane, fincl[t]);
          end else begin
            chunk_record rec;
            rec = owner[c];
            log.fail($sformatf("unexpected flush of thread %0d at tag %0d (inclusive %0d)", t, c * 8 + l, fincl[t]));
            if (live_entry(rec, t, l))
              apply_squash(t, rec, l, fincl[t]);
          end
        end else if (expected != null) begin
          log.fail($sformatf("report of %s was due as a broadcast in this cycle", expected.rec.name(expected.lane)));
        end
      end

      for (int i = expects.size() - 1; i >= 0; i--)
        if (expects[i].cycle <= cycle)
          expects.delete(i);
    endfunction

    function void apply_squash(int t, chunk_record rec, int lane, bit incl);
      int index;
      int first;

      broadcast_cycle[t] = cycle;
      if (walk_queued_cycle[t] < 0 && walk_thread != t)
        walk_queued_cycle[t] = cycle;

      // The drain timer is the thread's, so a squash also holds the thread's chunks that wait on it.
      for (int c = 0; c < CHUNKS; c++)
        if (owner[c] == null && drain_thread[c] == t && free_since[c] < cycle + DRAIN)
          free_since[c] = cycle + DRAIN;
      foreach (threads[t][i])
        if (threads[t][i].drain_end >= cycle)
          threads[t][i].drain_end = cycle + DRAIN;

      if (ready_at[(cycle + 7) % 8][t])
        log.fail($sformatf("disp_ready of thread %0d was high in the cycle before its broadcast", t));
      if (transfer_thread_at[(cycle + 7) % 8] == t)
        log.fail($sformatf("a chunk of thread %0d was accepted in the cycle before its broadcast", t));

      index = index_of(rec);
      if (index < 0) begin
        log.fail($sformatf("flush at %s, which is not in its thread's list", rec.name(lane)));
        return;
      end

      // younger chunks go whole
      for (int i = index + 1; i < threads[t].size(); i++) begin
        chunk_record younger;
        younger = threads[t][i];
        if (!younger.listed)
          continue;
        for (int l = 0; l < LANES; l++) begin
          if (younger.state[l] == LANE_LIVE) begin
            younger.state[l] = LANE_SQUASHED;
            younger.squash_cycle[l] = cycle;
            squashed_total++;
          end
        end
        younger.listed = 0;
        younger.drain_end = cycle + DRAIN;
        mark(younger);
      end

      // lanes after the flush point
      first = incl ? lane : lane + 1;
      for (int l = first; l < LANES; l++) begin
        if (rec.state[l] == LANE_LIVE) begin
          rec.state[l] = LANE_SQUASHED;
          rec.squash_cycle[l] = cycle;
          squashed_total++;
        end
      end
      rec.drain_end = cycle + DRAIN;
      mark(rec);
    endfunction

    function void mark(chunk_record rec);
      if (!rec.mark_pending)
        rec.mark_first = cycle;
      rec.mark_pending = 1;
      rec.mark_last = cycle;
    endfunction

    // RECOVERY BUS

    function void recovery_outputs(logic valid, logic [1:0] thread, logic [5:0] chunk,
                                   logic [7:0] lane_valid, logic [255:0] word, logic last);
      int t;
      chunk_record rec;
      chunk_record expected;
      bit [7:0] lanes;
      bit older_marked;

      if ($isunknown(valid)) begin
        log.fail("rcv_valid is unknown");
        return;
      end
      if (!valid)
        return;
      if (in_reset) begin
        log.fail("rcv_valid high while the core is in reset");
        return;
      end
      if ($isunknown({thread, chunk, lane_valid, last})) begin
        log.fail("recovery beat with unknown control fields");
        return;
      end
      beats++;
      t = thread;
      if (walk_thread >= 0 && walk_thread != t)
        log.fail($sformatf("recovery beat of thread %0d inside the walk of thread %0d", t, walk_thread));

      // round-robin start of walks
      // A walk is chosen three cycles before its first beat. A thread whose
      // squash falls on that edge may or may not have been seen, so the order
      // is not judged then.
      if (walk_thread < 0) begin
        bit unsure;
        int due;
        unsure = 0;
        due = -1;
        for (int step = 1; step <= THREADS; step++) begin
          int v;
          v = (walk_last_started + step) % THREADS;
          if (v != t && walk_queued_cycle[v] >= 0 && walk_queued_cycle[v] == cycle - 3)
            unsure = 1;
          if (due < 0 && (v == t || (walk_queued_cycle[v] >= 0 && walk_queued_cycle[v] < cycle - 3)))
            due = v;
        end
        if (!unsure && due != t)
          log.fail($sformatf("the walk of thread %0d starts while thread %0d is due in round-robin order", t, due));
        walk_queued_cycle[t] = -1;
        walk_last_started = t;
      end

      rec = owner[chunk];
      if (!holds(rec, t)) begin
        log.fail($sformatf("recovery beat of thread %0d reads chunk %0d, which the thread does not hold", t, chunk));
        return;
      end

      // next chunk down the order
      expected = null;
      for (int i = 0; i < threads[t].size(); i++) begin
        chunk_record candidate;
        candidate = threads[t][i];
        if (!candidate.mark_pending || candidate.mark_first > cycle - 2)
          continue;
        if (walk_thread == t && candidate.order >= walk_prev_order)
          continue;
        expected = candidate;
      end
      if (expected == null)
        log.fail($sformatf("recovery beat of thread %0d chunk %0d, with no squashed chunk left to walk", t, chunk));
      else if (expected != rec)
        log.fail($sformatf("recovery beat of thread %0d reads chunk %0d, the walk is due at chunk %0d", t, chunk, expected.chunk));

      // squashed lanes not yet sent
      lanes = '0;
      for (int l = 0; l < LANES; l++)
        if (rec.state[l] == LANE_SQUASHED && rec.squash_cycle[l] <= cycle - 2)
          lanes[l] = 1;
      if (lane_valid !== lanes)
        log.fail($sformatf("recovery beat of thread %0d chunk %0d has lanes %b, squashed and not yet sent are %b", t, chunk, lane_valid, lanes));
      for (int l = 0; l < LANES; l++)
        if (lanes[l] && lane_valid[l] && word[32*l +: 32] !== rec.recovery[l])
          log.fail($sformatf("recovery word of %s is %h, dispatched %h", rec.name(l), word[32*l +: 32], rec.recovery[l]));

      older_marked = 0;
      for (int i = 0; i < threads[t].size(); i++)
        if (threads[t][i].mark_pending && threads[t][i].mark_first <= cycle - 2 && threads[t][i].order < rec.order)
          older_marked = 1;
      if (last !== !older_marked)
        log.fail($sformatf("rcv_last is %0d on chunk %0d of thread %0d, expected %0d", last, chunk, t, !older_marked));

      // clear what was sent
      for (int l = 0; l < LANES; l++) begin
        if (lanes[l]) begin
          rec.state[l] = LANE_WALKED;
          walked_total++;
        end
      end
      if (rec.mark_pending) begin
        if (rec.mark_last <= cycle - 2)
          rec.mark_pending = 0;
        else
          rec.mark_first = rec.mark_last;
      end
      walk_prev_order = rec.order;
      walk_thread = last ? -1 : t;

      if (last && !thread_marked(t)) begin
        if (early_ready[t] >= 0 && early_ready[t] < cycle - 1)
          log.fail($sformatf("disp_ready of thread %0d rose in cycle %0d, before its walk ended", t, early_ready[t]));
        early_ready[t] = -1;
      end
    endfunction

    // PC READ ANSWERS

    function void pc_outputs(logic [1:0] rvalid, logic [255:0] data);
      int index;
      index = (cycle + 5) % 8;
      if ($isunknown(rvalid)) begin
        log.fail("pc_rvalid is unknown");
        return;
      end
      for (int p = 0; p < 2; p++) begin
        bit expected;
        expected = !in_reset && pc_read_at[index][p];
        if (rvalid[p] != expected) begin
          log.fail($sformatf("pc_rvalid[%0d] is %0d, a read three cycles earlier %s", p, rvalid[p], expected ? "was made" : "was not made"));
        end else if (expected && pc_check_at[index][p]) begin
          pc_checked++;
          if (data[128*p +: 128] !== pc_expect_at[index][p])
            log.fail($sformatf("PC read port %0d returned %h, dispatched %h", p, data[128*p +: 128], pc_expect_at[index][p]));
        end
      end
    endfunction

    // RETURNS, WALK BOUND AND STAGE 1

    function void settle();
      // chunks back in the pool
      // A listed chunk also waits for the head to pass it, which is known only once older entries retire.
      for (int t = 0; t < THREADS; t++) begin
        bit older_live;
        older_live = 0;
        for (int i = 0; i < threads[t].size(); i++) begin
          chunk_record rec;
          bit live;
          rec = threads[t][i];
          live = rec.has_live();
          if ((!older_live || !rec.listed) && !live && !rec.has_squashed() && !rec.mark_pending
              && (rec.drain_end < 0 || cycle >= rec.drain_end + 1)
              && cycle >= rec.transfer_cycle + 5) begin
            rec.release_cycle = cycle;
            owner[rec.chunk] = null;
            free_since[rec.chunk] = cycle;
            drain_thread[rec.chunk] = (rec.drain_end >= 0) ? t : -1;
            recent.push_back(rec);
            threads[t].delete(i);
            i--;
            continue;
          end
          if (live)
            older_live = 1;
        end
      end
      while (recent.size() > 0) begin
        if (recent[0].release_cycle >= cycle - 20)
          break;
        void'(recent.pop_front());
      end

      // offers during a walk
      // An offer may come one cycle before the last beat shows, since the walk ends when that beat is read.
      for (int t = 0; t < THREADS; t++) begin
        if (early_ready[t] < 0)
          continue;
        if (!thread_marked(t)) begin
          early_ready[t] = -1;
        end else if (cycle >= early_ready[t] + 2) begin
          log.fail($sformatf("disp_ready of thread %0d was high in cycle %0d while its recovery walk was pending", t, early_ready[t]));
          early_ready[t] = -1;
        end
      end

      stage1();
    endfunction

    // stage 1 of the reports
    function void stage1();
      chunk_record winner_rec [THREADS];
      int winner_lane [THREADS];

      for (int t = 0; t < THREADS; t++) begin
        winner_rec[t] = null;
        winner_lane[t] = 0;
      end
      for (int p = 0; p < 2; p++) begin
        chunk_record rec;
        int t;
        int l;
        if (!report_valid[p])
          continue;
        report_valid[p] = 0;
        t = report_thread[p];
        l = report_tag[p] % 8;
        rec = owner[report_tag[p] / 8];
        if (!live_entry(rec, t, l))
          continue;
        if (rec.transfer_cycle > cycle - 2)
          continue;
        if (winner_rec[t] == null) begin
          winner_rec[t] = rec;
          winner_lane[t] = l;
        end else if (older(rec, l, winner_rec[t], winner_lane[t])) begin
          winner_rec[t] = rec;
          winner_lane[t] = l;
        end
      end
      for (int t = 0; t < THREADS; t++) begin
        if (winner_rec[t] != null)
          if (stage2_rec[t] != null)
            if (!older(winner_rec[t], winner_lane[t], stage2_rec[t], stage2_lane[t]))
              winner_rec[t] = null;
        stage2_rec[t] = winner_rec[t];
        stage2_lane[t] = winner_lane[t];
        if (winner_rec[t] != null) begin
          flush_expect expectation;
          expectation = new(cycle + 2, t, winner_rec[t], winner_lane[t]);
          expects.push_back(expectation);
        end
      end
    endfunction

    // DISPATCH OFFER

    function void offer(logic [3:0] ready, logic [5:0] tag);
      int total;
      bit any;

      ready_now = '0;
      if ($isunknown(ready)) begin
        log.fail($sformatf("disp_ready is unknown (%b)", ready));
        return;
      end
      ready_now = ready;
      any = |ready;
      if (in_reset) begin
        if (any)
          log.fail("disp_ready high while the core is in reset");
        return;
      end
      if (!any)
        return;
      if ($isunknown(tag)) begin
        log.fail("disp_tag is unknown while disp_ready is high");
        return;
      end
      tag_now = tag;

      total = 0;
      for (int t = 0; t < THREADS; t++) begin
        int held;
        held = held_lower(t);
        total += held;
        if (!ready[t])
          continue;
        if (!ring.enable_possible(t, now_ns))
          log.fail($sformatf("disp_ready of thread %0d is high, the thread has been disabled for more than 10 ring cycles", t));
        if (held + ready_prev[t] >= ring.quota_max(t, now_ns))
          log.fail($sformatf("disp_ready of thread %0d is high, it holds at least %0d chunks (offered last cycle %0d) against a quota of %0d",
                             t, held, ready_prev[t], ring.quota_max(t, now_ns)));
        if (broadcast_cycle[t] == cycle)
          log.fail($sformatf("disp_ready of thread %0d is high in the cycle of its broadcast", t));
        if (thread_marked(t) && early_ready[t] < 0)
          early_ready[t] = cycle;
      end
      if (CHUNKS - total - (|ready_prev) < 1)
        log.fail($sformatf("disp_ready is high with at most %0d chunks free and %0d offered last cycle", CHUNKS - total, |ready_prev));

      if (owner[tag] != null)
        log.fail($sformatf("disp_tag %0d names a chunk in use (%s)", tag, owner[tag].name(0)));
      if (ready_prev != 0 && tag == tag_prev)
        log.fail($sformatf("disp_tag %0d is the chunk offered in the previous cycle", tag));
      for (int c = 0; c < tag; c++) begin
        if (owner[c] == null && free_since[c] <= cycle - 24 && !(ready_prev != 0 && c == tag_prev)) begin
          log.fail($sformatf("disp_tag %0d while chunk %0d has been free since cycle %0d", tag, c, free_since[c]));
          break;
        end
      end
    endfunction

    // REQUESTS

    function chunk_record dispatch(int thread, int count_field, logic [511:0] payload,
                                   logic [255:0] recovery, logic [127:0] pc, int tag);
      chunk_record rec;
      chunk_record old;
      int count;

      count = (count_field > LANES) ? LANES : count_field;
      old = owner[tag];
      if (old != null) begin
        int index;
        index = index_of(old);
        if (index >= 0)
          threads[old.thread].delete(index);
      end
      if (broadcast_cycle[thread] == cycle)
        log.fail($sformatf("a chunk of thread %0d is accepted in the cycle of its broadcast", thread));
      rec = new(serial_count, tag, thread, next_order[thread], count, cycle);
      serial_count++;
      next_order[thread]++;
      for (int l = 0; l < LANES; l++) begin
        rec.payload[l] = payload[64*l +: 64];
        rec.recovery[l] = recovery[32*l +: 32];
      end
      rec.pc = pc;
      threads[thread].push_back(rec);
      owner[tag] = rec;
      drain_thread[tag] = -1;
      transfer_thread_at[cycle % 8] = thread;
      return rec;
    endfunction

    function void complete(int tag, bit exc);
      chunk_record rec;
      int l;
      rec = owner[tag / 8];
      l = tag % 8;
      if (rec == null)
        return;
      if (rec.transfer_cycle > cycle - 1 || rec.state[l] != LANE_LIVE)
        return;
      if (rec.done_edge[l] < 0)
        rec.done_edge[l] = cycle + 2;
      if (exc && rec.exc_edge[l] < 0)
        rec.exc_edge[l] = cycle + 2;
    endfunction

    function void report(int port, int thread, int tag);
      report_valid[port] = 1;
      report_thread[port] = thread;
      report_tag[port] = tag;
    endfunction

    function void pc_read(int port, int chunk);
      chunk_record rec;
      rec = owner[chunk];
      pc_read_at[cycle % 8][port] = 1;
      pc_check_at[cycle % 8][port] = 0;
      pc_expect_at[cycle % 8][port] = '0;
      if (rec != null) begin
        pc_check_at[cycle % 8][port] = rec.transfer_cycle <= cycle - 1 && rec.has_live();
        pc_expect_at[cycle % 8][port] = rec.pc;
      end
    endfunction

    // END OF RUN

    function void final_check();
      for (int t = 0; t < THREADS; t++) begin
        for (int i = 0; i < threads[t].size(); i++) begin
          chunk_record rec;
          rec = threads[t][i];
          for (int l = 0; l < LANES; l++) begin
            if (rec.state[l] == LANE_LIVE)
              log.fail($sformatf("%s never retired (done at edge %0d)", rec.name(l), rec.done_edge[l]));
            if (rec.state[l] == LANE_SQUASHED)
              log.fail($sformatf("%s was squashed in cycle %0d and never sent on the recovery bus", rec.name(l), rec.squash_cycle[l]));
          end
          if (rec.mark_pending && !rec.has_squashed())
            log.fail($sformatf("thread %0d chunk %0d was never visited by its recovery walk", t, rec.chunk));
        end
      end
      foreach (expects[i])
        log.fail($sformatf("the broadcast of %s never came", expects[i].rec.name(expects[i].lane)));
    endfunction

    // DEBUG SNAPSHOTS

    function void sample_debug();
      int h;
      h = cycle % HISTORY;
      history_valid[h] = 1;
      history_time[h] = now_ns;
      if (in_reset) begin
        for (int t = 0; t < THREADS; t++) begin
          history_low[h][t] = frozen_low[t];
          history_high[h][t] = frozen_high[t];
          history_head[h][t] = frozen_head[t];
          history_tail[h][t] = frozen_tail[t];
        end
        history_live_all[h] = frozen_live_all;
        history_live_any[h] = frozen_live_any;
        history_total_low[h] = frozen_total_low;
        history_total_high[h] = frozen_total_high;
        return;
      end
      history_total_low[h] = 0;
      history_total_high[h] = 0;
      history_live_all[h] = '0;
      history_live_any[h] = '0;
      for (int t = 0; t < THREADS; t++) begin
        int low;
        int high;
        int youngest_listed;
        bit [63:0] head;
        bit [63:0] tail;
        low = 0;
        high = threads[t].size();
        head = '0;
        tail = '0;
        youngest_listed = -1;
        for (int i = 0; i < threads[t].size(); i++) begin
          if (threads[t][i].transfer_cycle <= cycle - 2)
            low++;
          if (threads[t][i].listed) begin
            head[threads[t][i].chunk] = 1;
            youngest_listed = i;
          end
        end
        for (int i = youngest_listed - 1; i <= youngest_listed; i++)
          if (i >= 0)
            tail[threads[t][i].chunk] = 1;
        foreach (recent[i]) begin
          if (recent[i].thread == t && owner[recent[i].chunk] == null) begin
            high++;
            head[recent[i].chunk] = 1;
            tail[recent[i].chunk] = 1;
          end
        end
        if (high > 0)
          history_live_any[h][t] = 1;
        history_low[h][t] = low;
        history_high[h][t] = high;
        history_head[h][t] = head;
        history_tail[h][t] = tail;
        history_total_low[h] += low;
        history_total_high[h] += high;
      end

      // Retire decisions show three cycles late, so a thread is known to hold a listed chunk three cycles back.
      if (cycle >= 3) begin
        int back;
        back = (cycle - 3) % HISTORY;
        history_live_all[back] = '0;
        for (int t = 0; t < THREADS; t++)
          for (int i = 0; i < threads[t].size(); i++)
            if (threads[t][i].transfer_cycle <= cycle - 5 && threads[t][i].has_live())
              history_live_all[back][t] = 1;
      end
    endfunction

    // Snapshots taken before the clear stay in the ring while the core is in reset.
    function void freeze_debug();
      real start;
      start = now_ns - ring.snapshot_window - snapshot_margin;
      clear_frozen();
      frozen_live_all = '1;
      frozen_total_low = CHUNKS;
      for (int t = 0; t < THREADS; t++)
        frozen_low[t] = CHUNKS;
      for (int h = 0; h < HISTORY; h++) begin
        if (!history_valid[h] || history_time[h] < start)
          continue;
        for (int t = 0; t < THREADS; t++) begin
          if (history_low[h][t] < frozen_low[t])
            frozen_low[t] = history_low[h][t];
          if (history_high[h][t] > frozen_high[t])
            frozen_high[t] = history_high[h][t];
          frozen_head[t] |= history_head[h][t];
          frozen_tail[t] |= history_tail[h][t];
        end
        frozen_live_all &= history_live_all[h];
        frozen_live_any |= history_live_any[h];
        if (history_total_low[h] < frozen_total_low)
          frozen_total_low = history_total_low[h];
        if (history_total_high[h] > frozen_total_high)
          frozen_total_high = history_total_high[h];
      end
      for (int t = 0; t < THREADS; t++)
        if (frozen_low[t] > frozen_high[t])
          frozen_low[t] = 0;
      if (frozen_total_low > frozen_total_high)
        frozen_total_low = 0;
    endfunction

    // A read answer must match some snapshot the core could have sent.
    function void check_debug(int addr, logic [31:0] value, real edge_ns, real window_ns, bit allow_reset_value);
      int low [THREADS];
      int high [THREADS];
      bit [63:0] head [THREADS];
      bit [63:0] tail [THREADS];
      bit [3:0] live_all;
      bit [3:0] live_any;
      int total_low;
      int total_high;
      int samples;
      int field;

      if ($isunknown(value)) begin
        log.fail($sformatf("ring read of register %0d returned unknown bits", addr));
        return;
      end
      if (allow_reset_value && value == 0)
        return;
      samples = 0;
      live_all = '1;
      live_any = '0;
      total_low = CHUNKS;
      total_high = 0;
      for (int t = 0; t < THREADS; t++) begin
        low[t] = CHUNKS;
        high[t] = 0;
        head[t] = '0;
        tail[t] = '0;
      end
      for (int h = 0; h < HISTORY; h++) begin
        if (!history_valid[h] || history_time[h] < edge_ns - window_ns - snapshot_margin || history_time[h] > edge_ns + snapshot_margin)
          continue;
        samples++;
        for (int t = 0; t < THREADS; t++) begin
          if (history_low[h][t] < low[t])
            low[t] = history_low[h][t];
          if (history_high[h][t] > high[t])
            high[t] = history_high[h][t];
          head[t] |= history_head[h][t];
          tail[t] |= history_tail[h][t];
        end
        live_all &= history_live_all[h];
        live_any |= history_live_any[h];
        if (history_total_low[h] < total_low)
          total_low = history_total_low[h];
        if (history_total_high[h] > total_high)
          total_high = history_total_high[h];
      end
      if (samples == 0)
        return;

      field = value[6:0];
      if (addr == 8) begin
        int least;
        least = (total_high > CHUNKS) ? 0 : CHUNKS - total_high;
        if (value[31:7] != 0)
          log.fail($sformatf("FREE reads %h, bits 31:7 must be 0", value));
        if (field < least || field > CHUNKS - total_low)
          log.fail($sformatf("FREE reads %0d, the core had %0d to %0d free in the snapshot window", field, least, CHUNKS - total_low));
      end else begin
        int t;
        t = addr - 9;
        if (value[7] || value[15:14] != 0 || value[23:22] != 0 || value[31:25] != 0)
          log.fail($sformatf("THREAD%0d reads %h, reserved bits must be 0", t, value));
        if (field < low[t] || field > high[t])
          log.fail($sformatf("THREAD%0d count reads %0d, the thread held %0d to %0d chunks in the snapshot window", t, field, low[t], high[t]));
        if (live_all[t] && !value[24])
          log.fail($sformatf("THREAD%0d reads %h, no listed chunk, the thread held one throughout the snapshot window", t, value));
        if (!live_any[t] && value[24])
          log.fail($sformatf("THREAD%0d reads %h, a listed chunk, the thread held none throughout the snapshot window", t, value));
        if (value[24] && live_all[t]) begin
          if (head[t] != 0 && !head[t][value[13:8]])
            log.fail($sformatf("THREAD%0d head reads chunk %0d, not a chunk of the thread in the snapshot window", t, value[13:8]));
          if (tail[t] != 0 && !tail[t][value[21:16]])
            log.fail($sformatf("THREAD%0d tail reads chunk %0d, not a tail of the thread in the snapshot window", t, value[21:16]));
        end
      end
    endfunction
  endclass

  // RING NODE MODEL

  class ring_model;
    checker_log log;
    rob_model core;
    real ring_period;
    real config_window;
    real snapshot_window;

    bit [3:0] control;
    bit [6:0] quota [THREADS];
    config_point points [$];
    bit in_reset;
    real reset_start;
    real reset_end;
    real last_resume;
    bit core_in_reset;
    real core_reset_start;
    real core_reset_end;

    // packet due next ring cycle
    bit pending_valid;
    bit pending_write;
    bit [5:0] pending_node;
    bit [3:0] pending_addr;
    bit [31:0] pending_data;
    int pending_debug;
    real pending_edge;

    int taken;
    int passed;
    int answers;

    function new(checker_log log, rob_model core, real ring_period, real core_period);
      this.log = log;
      this.core = core;
      this.ring_period = ring_period;
      this.config_window = 10.0 * ring_period + 2.0 * core_period;
      this.snapshot_window = 12.0 * ring_period;
      core.ring = this;
      in_reset = 1;
      reset_start = 0.0;
      reset_end = 0.0;
      last_resume = 0.0;
      core_in_reset = 1;
      core_reset_start = 0.0;
      core_reset_end = 0.0;
      pending_valid = 0;
      pending_write = 0;
      pending_node = '0;
      pending_addr = '0;
      pending_data = '0;
      pending_debug = -1;
      pending_edge = 0.0;
      taken = 0;
      passed = 0;
      answers = 0;
      control = 4'hF;
      for (int i = 0; i < THREADS; i++)
        quota[i] = CHUNKS;
      push_point(0.0);
    endfunction

    function void push_point(real t);
      config_point p;
      p = new();
      p.time_ns = t;
      p.enable = control;
      for (int i = 0; i < THREADS; i++)
        p.quota[i] = (quota[i] > CHUNKS) ? CHUNKS : quota[i];
      points.push_back(p);
      while (points.size() > 256)
        void'(points.pop_front());
    endfunction

    // The reset values can reach the core only once the ring runs again.
    function void ring_clear(real t);
      in_reset = 1;
      reset_start = t;
      pending_valid = 0;
      control = 4'hF;
      for (int i = 0; i < THREADS; i++)
        quota[i] = CHUNKS;
    endfunction

    function void ring_resume(real t);
      in_reset = 0;
      reset_end = t;
      last_resume = t;
      push_point(t);
    endfunction

    function void core_clear(real t);
      core_in_reset = 1;
      core_reset_start = t;
    endfunction

    function void core_resume(real t);
      core_in_reset = 0;
      core_reset_end = t;
    endfunction

    // CONFIGURATION IN FORCE IN THE CORE

    // While the ring is in reset the core holds whatever it had before. A core reset
    // stalls the handshake, so the first word after it may have been loaded before the reset.
    function real window_start(real t);
      real s;
      s = t - config_window;
      if (in_reset || reset_end > s)
        if (reset_start - config_window < s)
          s = reset_start - config_window;
      if (core_in_reset || core_reset_end > t - config_window)
        if (core_reset_start - config_window < s)
          s = core_reset_start - config_window;
      return s;
    endfunction

    function bit overlaps(int i, real s, real t);
      if (points[i].time_ns > t)
        return 0;
      if (i == points.size() - 1)
        return 1;
      return points[i + 1].time_ns > s;
    endfunction

    function bit enable_possible(int th, real t);
      real s;
      s = window_start(t);
      foreach (points[i])
        if (overlaps(i, s, t) && points[i].enable[th])
          return 1;
      return 0;
    endfunction

    function bit enable_certain(int th, real t);
      real s;
      s = window_start(t);
      foreach (points[i])
        if (overlaps(i, s, t) && !points[i].enable[th])
          return 0;
      return 1;
    endfunction

    function int quota_max(int th, real t);
      real s;
      int q;
      s = window_start(t);
      q = 0;
      foreach (points[i])
        if (overlaps(i, s, t) && points[i].quota[th] > q)
          q = points[i].quota[th];
      return q;
    endfunction

    function int quota_min(int th, real t);
      real s;
      int q;
      s = window_start(t);
      q = CHUNKS;
      foreach (points[i])
        if (overlaps(i, s, t) && points[i].quota[th] < q)
          q = points[i].quota[th];
      return q;
    endfunction

    function logic [31:0] register_value(int addr);
      case (addr)
        0: return {28'b0, control};
        1, 2, 3, 4: return {25'b0, quota[addr - 1]};
        default: return 32'b0;
      endcase
    endfunction

    // ONE RING CYCLE

    // The outputs are this ring cycle's, and the inputs are taken at the edge that ends it.
    function void step(real edge_ns,
                       logic in_valid, logic in_write, logic [5:0] in_node, logic [3:0] in_addr, logic [31:0] in_data,
                       logic out_valid, logic out_write, logic [5:0] out_node, logic [3:0] out_addr, logic [31:0] out_data);
      if ($isunknown(out_valid)) begin
        log.fail("ring_out_valid is unknown");
      end else if (in_reset) begin
        if (out_valid)
          log.fail("ring_out_valid high while the ring is in reset");
      end else if (pending_valid) begin
        if (!out_valid) begin
          log.fail($sformatf("ring packet (node %0d, addr %0d) was not passed on", pending_node, pending_addr));
        end else if (out_write !== pending_write || out_node !== pending_node || out_addr !== pending_addr) begin
          log.fail($sformatf("ring packet out is write %0d node %0d addr %0d, expected write %0d node %0d addr %0d",
                             out_write, out_node, out_addr, pending_write, pending_node, pending_addr));
        end else if (pending_debug >= 0) begin
          answers++;
          core.check_debug(pending_debug, out_data, pending_edge, snapshot_window,
                           pending_edge - last_resume < snapshot_window + 2.0 * ring_period);
        end else if (out_data !== pending_data) begin
          log.fail($sformatf("ring packet out (node %0d addr %0d) carries %h, expected %h", pending_node, pending_addr, out_data, pending_data));
        end else if (pending_node == NODE_ANSWER) begin
          answers++;
        end
      end else if (out_valid) begin
        log.fail("ring_out_valid high with no packet taken in the previous ring cycle");
      end

      pending_valid = 0;
      pending_debug = -1;
      if (in_reset || !in_valid)
        return;
      pending_valid = 1;
      pending_write = in_write;
      pending_addr = in_addr;
      pending_data = in_data;
      pending_edge = edge_ns;
      if (in_node == 0) begin
        taken++;
        pending_node = NODE_ANSWER;
        if (in_write) begin
          if (in_addr == 0) begin
            control = in_data[3:0];
            push_point(edge_ns);
          end else if (in_addr >= 1 && in_addr <= 4) begin
            quota[in_addr - 1] = in_data[6:0];
            push_point(edge_ns);
          end
        end else begin
          if (in_addr >= 8 && in_addr <= 12)
            pending_debug = in_addr;
          else
            pending_data = register_value(in_addr);
        end
      end else if (in_node == NODE_ANSWER) begin
        passed++;
        pending_node = in_node;
      end else begin
        passed++;
        pending_node = in_node - 1;
      end
    endfunction
  endclass

endpackage
