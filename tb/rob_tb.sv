// Self-checking top-level testbench of the reorder buffer.
`timescale 1ns/1ps

module rob_tb;
  import rob_model_pkg::*;

  // BENCH TYPES

  class completion_item;
    chunk_record rec;
    int lane;
    int due;                         // -1 while held
    bit exc;
    bit done;

    function new(chunk_record rec, int lane, int due, bit exc);
      this.rec = rec;
      this.lane = lane;
      this.due = due;
      this.exc = exc;
      this.done = 0;
    endfunction
  endclass

  typedef struct packed {
    int cycle;
    int port;
    int thread;
    int tag;
  } report_request;

  typedef struct packed {
    int cycle;
    int tag;
    bit exc;
  } completion_request;

  typedef struct packed {
    int thread;
    int count;
    bit hold;
    int cycle;                       // -1 for the first cycle the thread is ready
  } dispatch_request;

  typedef struct packed {
    bit write;
    bit [5:0] node;
    bit [3:0] addr;
    bit [31:0] data;
  } ring_packet;

  // CLOCKS AND RESETS

  function automatic real period_plusarg();
    real p;
    if (!$value$plusargs("period_ns=%f", p))
      p = 0.952;
    return p;
  endfunction

  real core_period = period_plusarg();
  real ring_period = 5.0;
  logic clk_core;
  logic clk_ring;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  int core_cycle = 0;
  int ring_cycle = 0;
  int core_clear_edge = 3;
  int core_resume_edge = 1 << 30;
  int ring_clear_edge = 3;
  int ring_resume_edge = 1 << 30;
  real core_resume_ns = 0.0;
  real ring_resume_ns = 0.0;

  // Both resets fall before the first clock edge, so that four-state simulation sees the edge.
  initial begin
    #(0.1);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
  end

  initial begin
    clk_core = 1'b0;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The ring clock starts off a fraction of a period so that its edges drift against the core clock.
  initial begin
    clk_ring = 1'b0;
    #(1.3137);
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core)
    core_cycle = core_cycle + 1;

  always @(posedge clk_ring)
    ring_cycle = ring_cycle + 1;

  // DESIGN

  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  logic disp_valid = 1'b0;
  logic [1:0] disp_thread = '0;
  logic [3:0] disp_count = '0;
  logic [511:0] disp_payload = '0;
  logic [255:0] disp_recovery = '0;
  logic [127:0] disp_pc = '0;
  wire [3:0] disp_ready;
  wire [5:0] disp_tag;

  logic [11:0] cmpl_valid = '0;
  logic [107:0] cmpl_tag = '0;
  logic [11:0] cmpl_exc = '0;

  logic [1:0] mp_valid = '0;
  logic [3:0] mp_thread = '0;
  logic [17:0] mp_tag = '0;

  wire [3:0] flush_valid;
  wire [35:0] flush_tag;
  wire [3:0] flush_incl;

  wire [7:0] ret_valid;
  wire [15:0] ret_thread;
  wire [71:0] ret_tag;
  wire [511:0] ret_payload;
  wire [7:0] ret_group;
  wire [7:0] ret_next;
  wire [255:0] ret_pc_head;
  wire [255:0] ret_pc_next;
  wire ret_exc_valid;
  wire [1:0] ret_exc_thread;
  wire [8:0] ret_exc_tag;

  wire rcv_valid;
  wire [1:0] rcv_thread;
  wire [5:0] rcv_chunk;
  wire [7:0] rcv_lane_valid;
  wire [255:0] rcv_word;
  wire rcv_last;

  logic [1:0] pc_valid = '0;
  logic [11:0] pc_chunk = '0;
  wire [1:0] pc_rvalid;
  wire [255:0] pc_data;

  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [5:0] ring_in_node = '0;
  logic [3:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_write;
  wire [5:0] ring_out_node;
  wire [3:0] ring_out_addr;
  wire [31:0] ring_out_data;

  rob dut (.*);

  // MODEL AND RANDOM SOURCE

  checker_log log;
  rob_model model;
  ring_model ring;
  string test_name = "workload";
  int seed = 1;
  int unsigned random_state = 32'h1234_5678;
  bit started = 0;
  bit trace = 0;
  int watchdog_cycles = 20000;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rand_range(int lo, int hi);
    if (hi <= lo)
      return lo;
    return lo + int'(next_random() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic bit chance_permille(int permille);
    return (next_random() % 1000) < permille;
  endfunction

  function automatic logic [127:0] random_wide();
    return {next_random(), next_random(), next_random(), next_random()};
  endfunction

  // TRAFFIC SETTINGS

  bit traffic_on = 0;
  int dispatch_percent = 80;
  bit [3:0] thread_mask = 4'hF;
  int full_percent = 50;
  int latency_min = 3;
  int latency_max = 30;
  bit [3:0] hold_mask = 4'h0;
  int exc_permille = 0;
  int mp_permille = 0;
  int bogus_permille = 0;
  int stale_percent = 50;
  int duplicate_percent = 0;
  int pc_percent = 0;
  bit pc_newest = 0;
  bit attempt_unready = 0;
  int junk_percent = 0;
  int stream_thread = -1;
  bit reset_probe = 0;
  int next_pick = 0;

  int ring_random_percent = 0;
  bit ring_config_writes = 0;
  bit ring_foreign = 0;
  bit ring_probe = 0;

  // STIMULUS STATE

  completion_item items [$];
  completion_item item_of [int];
  completion_request completion_queue [$];
  int completion_load [int];         // directed completions by cycle
  report_request report_queue [$];
  dispatch_request dispatch_queue [$];
  chunk_record directed_records [$];
  chunk_record thread_chunks [THREADS][$];
  ring_packet ring_queue [$];

  bit [8:0] counts_seen = '0;
  int transfers [THREADS];
  int transfer_total = 0;
  int last_transfer_chunk = -1;
  int last_transfer_cycle = -10;
  real last_ring_write_ns = 0.0;
  logic [31:0] answer_data [16];
  int answer_count [16];

  // sweep coverage, lanes by thread and chunk
  bit [7:0] exception_lanes [THREADS][CHUNKS];
  bit [7:0] report_lanes [THREADS][CHUNKS];
  bit [7:0] last_lanes [THREADS][CHUNKS];

  int disp_window_start = -1;
  int disp_window_end = -1;
  int disp_window_entries = 0;
  int ret_window_start = -1;
  int ret_window_end = -1;
  int ret_window_entries = 0;

  // CORE CYCLE

  always @(negedge clk_core)
    if (started)
      core_step();

  function automatic void core_step();
    int k;
    bit taken;

    k = core_cycle;
    model.start_cycle(k, $realtime);

    if (k == core_clear_edge) begin
      model.core_clear();
      ring.core_clear($realtime - core_period / 2.0);
      engine_clear();
    end
    if (k == core_resume_edge) begin
      core_resume_ns = $realtime - core_period / 2.0;
      model.core_resume();
      ring.core_resume(core_resume_ns);
    end

    if (trace)
      trace_cycle(k);

    // outputs of this cycle
    if (k >= 3) begin
      model.retire_outputs(ret_valid, ret_thread, ret_tag, ret_payload, ret_group, ret_next, ret_pc_head, ret_pc_next);
      model.flush_outputs(flush_valid, flush_tag, flush_incl, ret_exc_valid, ret_exc_thread, ret_exc_tag);
      model.recovery_outputs(rcv_valid, rcv_thread, rcv_chunk, rcv_lane_valid, rcv_word, rcv_last);
      model.pc_outputs(pc_rvalid, pc_data);
    end
    model.settle();
    if (k >= 3) begin
      model.offer(disp_ready, disp_tag);
      if ((k == core_resume_edge - 1 || k == core_resume_edge) && disp_ready !== 4'b0)
        log.fail($sformatf("disp_ready is %b in the first cycles after the core reset", disp_ready));
    end
    if (k >= ret_window_start && k < ret_window_end)
      ret_window_entries += model.retired_now;

    // inputs of this cycle
    taken = !((k + 1) >= core_clear_edge && (k + 1) < core_resume_edge);
    drive_idle();
    drive_dispatch(k, taken);
    drive_reports(k, taken);
    drive_completions(k, taken);
    drive_pc_reads(k, taken);
    model.finish_cycle();

    if (k >= watchdog_cycles) begin
      log.fail($sformatf("watchdog: the run passed %0d cycles", watchdog_cycles));
      verdict();
    end
    if (log.errors >= log.limit) begin
      $display("stopping after %0d errors", log.errors);
      verdict();
    end
  endfunction

  function automatic void trace_cycle(int k);
    string line;
    line = $sformatf("cycle %0d ready %b tag %0d", k, disp_ready, disp_tag);
    for (int i = 0; i < 8; i++)
      if (ret_valid[i])
        line = {line, $sformatf(" r%0d:t%0d.%0d.%0d%s", ret_group[i], ret_thread[2*i +: 2],
                                ret_tag[9*i + 3 +: 6], ret_tag[9*i +: 3], ret_next[i] ? "n" : "")};
    for (int t = 0; t < THREADS; t++)
      if (flush_valid[t])
        line = {line, $sformatf(" flush t%0d %0d.%0d%s", t, flush_tag[9*t + 3 +: 6], flush_tag[9*t +: 3], flush_incl[t] ? " incl" : "")};
    if (rcv_valid)
      line = {line, $sformatf(" rcv t%0d chunk %0d lanes %b%s", rcv_thread, rcv_chunk, rcv_lane_valid, rcv_last ? " last" : "")};
    for (int p = 0; p < 2; p++)
      if (mp_valid[p])
        line = {line, $sformatf(" mp%0d t%0d %0d.%0d", p, mp_thread[2*p +: 2], mp_tag[9*p + 3 +: 6], mp_tag[9*p +: 3])};
    if (disp_valid)
      line = {line, $sformatf(" disp t%0d n%0d", disp_thread, disp_count)};
    for (int p = 0; p < 12; p++)
      if (cmpl_valid[p])
        line = {line, $sformatf(" c%0d.%0d%s", cmpl_tag[9*p + 3 +: 6], cmpl_tag[9*p +: 3], cmpl_exc[p] ? "x" : "")};
    $display("%s", line);
  endfunction

  // Fields of idle ports carry random values, which the design must ignore.
  function automatic void drive_idle();
    disp_valid = 1'b0;
    disp_thread = rand_range(0, 3);
    disp_count = rand_range(0, 15);
    cmpl_valid = '0;
    for (int p = 0; p < 12; p++)
      cmpl_tag[9*p +: 9] = rand_range(0, 511);
    cmpl_exc = rand_range(0, 4095);
    mp_valid = '0;
    mp_thread = rand_range(0, 15);
    mp_tag = {rand_range(0, 511), rand_range(0, 511)};
    pc_valid = '0;
    pc_chunk = rand_range(0, 4095);
  endfunction

  function automatic void engine_clear();
    items.delete();
    item_of.delete();
    completion_queue.delete();
    completion_load.delete();
    report_queue.delete();
  endfunction

  // DISPATCH

  function automatic int pick_ready_thread();
    for (int n = 0; n < THREADS; n++) begin
      int t;
      t = (next_pick + n) % THREADS;
      if (thread_mask[t] && disp_ready[t] === 1'b1) begin
        next_pick = (t + 1) % THREADS;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int random_count();
    if (chance(full_percent))
      return 8;
    return rand_range(0, 8);
  endfunction

  function automatic void drive_dispatch(int k, bit taken);
    int t;
    int count;
    bit hold;
    bit directed;
    chunk_record rec;
    completion_item item;
    int due;
    bit exc;

    directed = 0;
    t = -1;
    count = 8;
    hold = 0;
    while (dispatch_queue.size() > 0 && dispatch_queue[0].cycle >= 0 && dispatch_queue[0].cycle < k) begin
      log.fail($sformatf("directed dispatch of thread %0d for cycle %0d was not taken", dispatch_queue[0].thread, dispatch_queue[0].cycle));
      void'(dispatch_queue.pop_front());
    end
    if (reset_probe && k == core_resume_edge - 1) begin
      t = 0;
    end else if (dispatch_queue.size() > 0 && (dispatch_queue[0].cycle < 0 || dispatch_queue[0].cycle == k)) begin
      t = dispatch_queue[0].thread;
      count = dispatch_queue[0].count;
      hold = dispatch_queue[0].hold;
      directed = 1;
    end else if (stream_thread >= 0) begin
      t = stream_thread;
      hold = hold_mask[t];
    end else if (traffic_on && chance(dispatch_percent)) begin
      t = pick_ready_thread();
      if (t < 0 && attempt_unready && thread_mask != 0) begin
        t = rand_range(0, 3);
        while (!thread_mask[t])
          t = (t + 1) % THREADS;
      end
      count = random_count();
      if (t >= 0)
        hold = hold_mask[t];
    end else if (!taken && junk_percent > 0 && chance(junk_percent)) begin
      t = rand_range(0, 3);
    end
    if (t < 0)
      return;

    disp_valid = 1'b1;
    disp_thread = t;
    disp_count = (count >= 8) ? rand_range(8, 15) : count;
    for (int l = 0; l < LANES; l++) begin
      disp_payload[64*l +: 64] = {next_random(), next_random()};
      disp_recovery[32*l +: 32] = next_random();
    end
    disp_pc = random_wide();

    if (!taken || disp_ready[t] !== 1'b1) begin
      if (directed && dispatch_queue[0].cycle == k) begin
        log.fail($sformatf("directed dispatch of thread %0d in cycle %0d: the thread is not ready", t, k));
        void'(dispatch_queue.pop_front());
      end
      return;
    end

    // accepted transfer
    rec = model.dispatch(t, disp_count, disp_payload, disp_recovery, disp_pc, disp_tag);
    counts_seen[rec.count] = 1'b1;
    transfers[t]++;
    transfer_total++;
    last_transfer_chunk = rec.chunk;
    last_transfer_cycle = k;
    if (k >= disp_window_start && k < disp_window_end)
      disp_window_entries += rec.count;
    if (directed) begin
      void'(dispatch_queue.pop_front());
      directed_records.push_back(rec);
    end
    // Draws go into locals before the constructor call, where the simulator repeated one draw for every lane.
    for (int l = 0; l < rec.count; l++) begin
      due = -1;
      if (!hold)
        due = k + rand_range(latency_min, latency_max);
      exc = chance_permille(exc_permille);
      item = new(rec, l, due, exc);
      items.push_back(item);
      item_of[rec.serial * 8 + l] = item;
    end
  endfunction

  // MISPREDICT REPORTS

  function automatic bit item_pending(chunk_record rec, int lane);
    int key;
    key = rec.serial * 8 + lane;
    if (!item_of.exists(key))
      return 0;
    return !item_of[key].done;
  endfunction

  function automatic void cancel_item(chunk_record rec, int lane);
    int key;
    key = rec.serial * 8 + lane;
    if (item_of.exists(key))
      item_of[key].done = 1;
  endfunction

  // A mispredicted branch is an entry whose completion has not been sent yet.
  function automatic bit pick_branch(int k, output chunk_record rec, output int lane);
    chunk_record candidates [$];
    int first;
    rec = null;
    lane = 0;
    first = rand_range(0, THREADS - 1);
    for (int n = 0; n < THREADS; n++) begin
      int thread_index;
      thread_index = (first + n) % THREADS;
      candidates.delete();
      for (int i = 0; i < model.threads[thread_index].size(); i++)
        if (model.threads[thread_index][i].transfer_cycle <= k - 4 && model.threads[thread_index][i].has_live())
          candidates.push_back(model.threads[thread_index][i]);
      if (candidates.size() == 0)
        continue;
      for (int attempt = 0; attempt < 6; attempt++) begin
        chunk_record r;
        int l;
        r = candidates[rand_range(0, candidates.size() - 1)];
        l = rand_range(0, LANES - 1);
        if (r.state[l] == LANE_LIVE && item_pending(r, l)) begin
          rec = r;
          lane = l;
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Reports the design must ignore: squashed lanes inside the drain, empty lanes, foreign and free chunks.
  function automatic bit pick_bogus(int k, output int thread, output int tag);
    int kind;
    int thread_index;
    thread = 0;
    tag = 0;
    kind = rand_range(0, 3);
    thread_index = rand_range(0, THREADS - 1);
    for (int i = 0; i < model.threads[thread_index].size(); i++) begin
      chunk_record r;
      r = model.threads[thread_index][i];
      for (int l = 0; l < LANES; l++) begin
        if (kind == 0 && r.state[l] == LANE_SQUASHED && k <= r.squash_cycle[l] + 7 && k >= r.squash_cycle[l] + 1) begin
          thread = thread_index;
          tag = r.chunk * 8 + l;
          return 1;
        end
        if (kind == 1 && r.state[l] == LANE_EMPTY && l >= r.count) begin
          thread = thread_index;
          tag = r.chunk * 8 + l;
          return 1;
        end
        if (kind == 2 && r.state[l] == LANE_LIVE) begin
          thread = (thread_index + 1) % THREADS;
          tag = r.chunk * 8 + l;
          return 1;
        end
      end
    end
    if (kind == 3) begin
      for (int c = 0; c < CHUNKS; c++) begin
        if (model.owner[c] == null) begin
          thread = thread_index;
          tag = c * 8 + rand_range(0, 7);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  function automatic void drive_reports(int k, bit taken);
    bit [1:0] used;
    used = '0;

    for (int i = report_queue.size() - 1; i >= 0; i--) begin
      if (report_queue[i].cycle == k) begin
        int p;
        p = report_queue[i].port;
        if (used[p])
          log.fail($sformatf("two directed reports on port %0d in cycle %0d", p, k));
        used[p] = 1'b1;
        mp_valid[p] = 1'b1;
        mp_thread[2*p +: 2] = report_queue[i].thread;
        mp_tag[9*p +: 9] = report_queue[i].tag;
        report_queue.delete(i);
      end else if (report_queue[i].cycle < k) begin
        report_queue.delete(i);
      end
    end

    for (int p = 0; p < 2; p++) begin
      chunk_record rec;
      int lane;
      int thread;
      int tag;
      if (used[p])
        continue;
      if (mp_permille > 0 && chance_permille(mp_permille) && pick_branch(k, rec, lane)) begin
        completion_request c;
        used[p] = 1'b1;
        mp_valid[p] = 1'b1;
        mp_thread[2*p +: 2] = rec.thread;
        mp_tag[9*p +: 9] = rec.chunk * 8 + lane;
        cancel_item(rec, lane);
        c.cycle = k + rand_range(0, 2);
        c.tag = rec.chunk * 8 + lane;
        c.exc = 1'b0;
        completion_queue.push_back(c);
      end else if (bogus_permille > 0 && chance_permille(bogus_permille) && pick_bogus(k, thread, tag)) begin
        used[p] = 1'b1;
        mp_valid[p] = 1'b1;
        mp_thread[2*p +: 2] = thread;
        mp_tag[9*p +: 9] = tag;
      end else if (!taken && junk_percent > 0 && chance(junk_percent)) begin
        used[p] = 1'b1;
        mp_valid[p] = 1'b1;
        mp_thread[2*p +: 2] = rand_range(0, 3);
        mp_tag[9*p +: 9] = rand_range(0, 511);
      end
    end

    if (reset_probe && k == core_resume_edge - 1 && !used[1]) begin
      mp_valid[1] = 1'b1;
      mp_thread[3:2] = 2'd1;
      mp_tag[17:9] = 9'd13;
    end

    if (taken)
      for (int p = 0; p < 2; p++)
        if (mp_valid[p])
          model.report(p, mp_thread[2*p +: 2], mp_tag[9*p +: 9]);
  endfunction

  // COMPLETIONS

  // Entries that hold no instruction: lanes above the count, free chunks, and the chunk allocated this cycle.
  function automatic bit pick_invalid_entry(int k, output int tag);
    int kind;
    int thread_index;
    tag = 0;
    kind = rand_range(0, 2);
    if (kind == 0 && last_transfer_cycle == k) begin
      tag = last_transfer_chunk * 8 + rand_range(0, 7);
      return 1;
    end
    if (kind == 1) begin
      thread_index = rand_range(0, THREADS - 1);
      for (int i = 0; i < model.threads[thread_index].size(); i++) begin
        if (model.threads[thread_index][i].count < LANES) begin
          tag = model.threads[thread_index][i].chunk * 8 + LANES - 1;
          return 1;
        end
      end
    end
    for (int c = 0; c < CHUNKS; c++) begin
      if (model.owner[c] == null) begin
        tag = c * 8 + rand_range(0, 7);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void drive_completions(int k, bit taken);
    int port;
    port = 0;

    // directed completions first
    for (int i = completion_queue.size() - 1; i >= 0; i--) begin
      if (completion_queue[i].cycle == k && port < 12) begin
        cmpl_valid[port] = 1'b1;
        cmpl_tag[9*port +: 9] = completion_queue[i].tag;
        cmpl_exc[port] = completion_queue[i].exc;
        port++;
        completion_queue.delete(i);
      end else if (completion_queue[i].cycle < k) begin
        log.fail($sformatf("directed completion of tag %0d for cycle %0d found no port", completion_queue[i].tag, completion_queue[i].cycle));
        completion_queue.delete(i);
      end
    end

    if (reset_probe && k == core_resume_edge - 1 && port < 12) begin
      cmpl_valid[port] = 1'b1;
      cmpl_tag[9*port +: 9] = rand_range(0, 511);
      port++;
    end

    // scheduled completions, oldest first
    foreach (items[i]) begin
      completion_item item;
      lane_state_e state;
      if (port >= 12)
        break;
      item = items[i];
      if (item.done || item.due < 0 || item.due > k)
        continue;
      if (model.owner[item.rec.chunk] != item.rec) begin
        item.done = 1;
        continue;
      end
      state = item.rec.state[item.lane];
      // The execution cluster drops squashed work within the drain time.
      if (state != LANE_LIVE) begin
        if (!((state == LANE_SQUASHED || state == LANE_WALKED) && k <= item.rec.squash_cycle[item.lane] + 7 && chance(stale_percent))) begin
          item.done = 1;
          continue;
        end
      end
      cmpl_valid[port] = 1'b1;
      cmpl_tag[9*port +: 9] = item.rec.chunk * 8 + item.lane;
      cmpl_exc[port] = item.exc;
      item.done = 1;
      port++;
      if (duplicate_percent > 0 && port < 12 && chance(duplicate_percent)) begin
        cmpl_valid[port] = 1'b1;
        cmpl_tag[9*port +: 9] = cmpl_tag[9*(port - 1) +: 9];
        cmpl_exc[port] = chance_permille(exc_permille);
        port++;
      end
    end

    if (taken && bogus_permille > 0 && port < 12 && chance_permille(5 * bogus_permille)) begin
      int tag;
      if (pick_invalid_entry(k, tag)) begin
        cmpl_valid[port] = 1'b1;
        cmpl_tag[9*port +: 9] = tag;
        cmpl_exc[port] = chance(50);
        port++;
      end
    end
    for (int i = items.size() - 1; i >= 0; i--)
      if (items[i].done)
        items.delete(i);

    while (!taken && junk_percent > 0 && port < 12 && chance(junk_percent)) begin
      cmpl_valid[port] = 1'b1;
      cmpl_tag[9*port +: 9] = rand_range(0, 511);
      cmpl_exc[port] = chance(50);
      port++;
    end

    if (taken)
      for (int p = 0; p < 12; p++)
        if (cmpl_valid[p])
          model.complete(cmpl_tag[9*p +: 9], cmpl_exc[p]);
  endfunction

  // PC READS

  function automatic int random_live_chunk(int k);
    chunk_record candidates [$];
    int thread_index;
    thread_index = rand_range(0, THREADS - 1);
    for (int n = 0; n < THREADS; n++) begin
      int t;
      t = (thread_index + n) % THREADS;
      for (int i = 0; i < model.threads[t].size(); i++)
        if (model.threads[t][i].transfer_cycle <= k - 1 && model.threads[t][i].has_live())
          candidates.push_back(model.threads[t][i]);
      if (candidates.size() > 0)
        return candidates[rand_range(0, candidates.size() - 1)].chunk;
    end
    return rand_range(0, CHUNKS - 1);
  endfunction

  function automatic void drive_pc_reads(int k, bit taken);
    for (int p = 0; p < 2; p++) begin
      if (pc_newest && p == 0 && last_transfer_cycle == k - 1) begin
        pc_valid[p] = 1'b1;
        pc_chunk[6*p +: 6] = last_transfer_chunk;
      end else if (pc_percent > 0 && chance(pc_percent)) begin
        pc_valid[p] = 1'b1;
        pc_chunk[6*p +: 6] = chance(85) ? random_live_chunk(k) : rand_range(0, CHUNKS - 1);
      end else if (!taken && junk_percent > 0 && chance(junk_percent)) begin
        pc_valid[p] = 1'b1;
        pc_chunk[6*p +: 6] = rand_range(0, CHUNKS - 1);
      end
    end
    if (pc_percent > 0 && pc_valid == 2'b01 && chance(20)) begin
      pc_valid[1] = 1'b1;
      pc_chunk[11:6] = pc_chunk[5:0];
    end
    if (reset_probe && k == core_resume_edge - 1) begin
      pc_valid[0] = 1'b1;
      pc_chunk[5:0] = 5;
    end
    if (taken)
      for (int p = 0; p < 2; p++)
        if (pc_valid[p])
          model.pc_read(p, pc_chunk[6*p +: 6]);
  endfunction

  // RING CYCLE

  always @(negedge clk_ring)
    if (started)
      ring_step();

  function automatic ring_packet random_packet();
    ring_packet p;
    int kind;
    kind = rand_range(0, 99);
    p.data = next_random();
    p.addr = rand_range(0, 15);
    p.write = 1'b0;
    p.node = 6'd0;
    if (kind < 45) begin
      p.write = 1'b0;
    end else if (kind < 60) begin
      p.write = 1'b1;
      if (!ring_config_writes && p.addr <= 4)
        p.addr = rand_range(5, 15);
      if (p.addr == 0)
        p.data[3:0] = rand_range(1, 15) | (1 << rand_range(0, 3));
      else if (p.addr <= 4)
        p.data[6:0] = rand_range(2, 127);
    end else if (ring_foreign && kind < 85) begin
      p.write = chance(50);
      p.node = rand_range(1, 62);
    end else if (ring_foreign) begin
      p.write = chance(50);
      p.node = 6'd63;
    end
    return p;
  endfunction

  function automatic void ring_step();
    int j;
    real edge_ns;
    ring_packet p;
    bit have;

    j = ring_cycle;
    edge_ns = $realtime + ring_period / 2.0;
    if (j == ring_clear_edge)
      ring.ring_clear($realtime - ring_period / 2.0);
    if (j + 1 == ring_resume_edge) begin
      ring.ring_resume(edge_ns);
      ring_resume_ns = edge_ns;
    end

    // answers from this node
    if (j >= 3 && ring_out_valid === 1'b1 && ring_out_node == 6'd63 && ring_out_write === 1'b0) begin
      answer_data[ring_out_addr] = ring_out_data;
      answer_count[ring_out_addr]++;
    end

    have = 0;
    p = '0;
    if (ring_probe && j + 1 == ring_resume_edge) begin
      p.addr = 4'd1;
      have = 1;
    end else if (ring_queue.size() > 0) begin
      p = ring_queue.pop_front();
      have = 1;
    end else if (ring_random_percent > 0 && chance(ring_random_percent)) begin
      p = random_packet();
      have = 1;
    end
    if (!have)
      p = {chance(50), 6'(rand_range(0, 63)), 4'(rand_range(0, 15)), next_random()};
    ring_in_valid = have;
    ring_in_write = p.write;
    ring_in_node = p.node;
    ring_in_addr = p.addr;
    ring_in_data = p.data;
    if (have && p.write && p.node == 0)
      last_ring_write_ns = edge_ns;

    if (j >= 3)
      ring.step(edge_ns, ring_in_valid, ring_in_write, ring_in_node, ring_in_addr, ring_in_data,
                ring_out_valid, ring_out_write, ring_out_node, ring_out_addr, ring_out_data);
  endfunction

  // TEST TASKS

  // Wakes a quarter period after the rising edge, ahead of the cycle's drive.
  task automatic tick();
    @(posedge clk_core);
    #(core_period * 0.25);
  endtask

  task automatic cycles(int n);
    repeat (n) tick();
  endtask

  task automatic wait_cycle(int c);
    while (core_cycle < c)
      tick();
  endtask

  task automatic check(bit condition, string what);
    if (!condition)
      log.fail(what);
  endtask

  task automatic dispatch_chunks(int thread, int n, int count, bit hold);
    for (int i = 0; i < n; i++) begin
      dispatch_request r;
      r.thread = thread;
      r.count = count;
      r.hold = hold;
      r.cycle = -1;
      dispatch_queue.push_back(r);
    end
  endtask

  task automatic dispatch_at(int cycle, int thread, int count, bit hold);
    dispatch_request r;
    r.thread = thread;
    r.count = count;
    r.hold = hold;
    r.cycle = cycle;
    dispatch_queue.push_back(r);
  endtask

  task automatic wait_dispatched();
    int deadline;
    deadline = core_cycle + 400;
    while (dispatch_queue.size() > 0) begin
      tick();
      if (core_cycle > deadline) begin
        log.fail($sformatf("directed dispatch of thread %0d never accepted", dispatch_queue[0].thread));
        dispatch_queue.delete();
      end
    end
  endtask

  // Handle of a directed chunk, counted from the end of the list.
  function automatic chunk_record recent_record(int back);
    return directed_records[directed_records.size() - 1 - back];
  endfunction

  task automatic complete_at(int cycle, chunk_record rec, int lane, bit exc);
    completion_request c;
    cancel_item(rec, lane);
    c.cycle = cycle;
    c.tag = rec.chunk * 8 + lane;
    c.exc = exc;
    completion_queue.push_back(c);
    if (completion_load.exists(cycle))
      completion_load[cycle]++;
    else
      completion_load[cycle] = 1;
  endtask

  // A random cycle from earliest on that still has a completion port free.
  function automatic int completion_cycle(int earliest, int spread);
    int c;
    c = earliest + rand_range(0, spread);
    while (completion_load.exists(c) && completion_load[c] >= 12)
      c++;
    return c;
  endfunction

  task automatic release_lane(chunk_record rec, int lane, int cycle, bit exc);
    int key;
    key = rec.serial * 8 + lane;
    if (item_pending(rec, lane)) begin
      item_of[key].due = cycle;
      item_of[key].exc = exc;
    end
  endtask

  // Lanes complete in random order over four cycles.
  task automatic release_record(chunk_record rec, int cycle);
    for (int l = 0; l < rec.count; l++)
      release_lane(rec, l, cycle + rand_range(0, 3), 0);
  endtask

  task automatic release_thread(int t);
    hold_mask[t] = 1'b0;
    foreach (items[i])
      if (!items[i].done && items[i].due < 0 && items[i].rec.thread == t)
        items[i].due = core_cycle + rand_range(latency_min, latency_max);
  endtask

  task automatic report_at(int cycle, int port, chunk_record rec, int lane);
    report_request r;
    r.cycle = cycle;
    r.port = port;
    r.thread = rec.thread;
    r.tag = rec.chunk * 8 + lane;
    report_queue.push_back(r);
  endtask

  task automatic report_raw(int cycle, int port, int thread, int tag);
    report_request r;
    r.cycle = cycle;
    r.port = port;
    r.thread = thread;
    r.tag = tag;
    report_queue.push_back(r);
  endtask

  // A mispredicted branch: the report, and its completion in the same or a later cycle.
  task automatic mispredict(int cycle, int port, chunk_record rec, int lane, int completion_delay);
    report_at(cycle, port, rec, lane);
    complete_at(cycle + completion_delay, rec, lane, 0);
  endtask

  task automatic wait_idle(int limit);
    int deadline;
    deadline = core_cycle + limit;
    while (!(model.idle() && completion_queue.size() == 0 && report_queue.size() == 0 && dispatch_queue.size() == 0)) begin
      tick();
      if (core_cycle > deadline) begin
        log.fail($sformatf("the design did not drain within %0d cycles", limit));
        return;
      end
    end
    cycles(4);
  endtask

  task automatic wait_released(chunk_record records [$], int limit);
    int deadline;
    deadline = core_cycle + limit;
    foreach (records[i]) begin
      while (records[i].release_cycle < 0) begin
        tick();
        if (core_cycle > deadline) begin
          log.fail($sformatf("thread %0d chunk %0d did not return to the pool within %0d cycles", records[i].thread, records[i].chunk, limit));
          return;
        end
      end
    end
  endtask

  // Every chunk back in the pool, so that dispatch hands them out in order from chunk 0.
  task automatic wait_pool_free(int limit);
    int deadline;
    bit busy;
    deadline = core_cycle + limit;
    do begin
      busy = 0;
      for (int c = 0; c < CHUNKS; c++)
        if (model.owner[c] != null)
          busy = 1;
      tick();
      if (core_cycle > deadline) begin
        log.fail($sformatf("the pool was not free within %0d cycles", limit));
        return;
      end
    end while (busy);

    // An offer not taken alternates between the two lowest chunks.
    while (disp_tag !== 6'd0 || disp_ready !== 4'hF) begin
      tick();
      if (core_cycle > deadline + 10) begin
        log.fail("chunk 0 was not offered to every thread");
        return;
      end
    end
  endtask

  // The last n directed chunks, split by thread in program order.
  function automatic void split_recent(int n);
    for (int t = 0; t < THREADS; t++)
      thread_chunks[t].delete();
    for (int i = n - 1; i >= 0; i--) begin
      chunk_record rec;
      rec = recent_record(i);
      thread_chunks[rec.thread].push_back(rec);
    end
  endfunction

  function automatic bit lanes_complete(bit [7:0] lanes [THREADS][CHUNKS], bit [3:0] threads, output int thread, output int chunk);
    thread = 0;
    chunk = 0;
    for (int t = 0; t < THREADS; t++)
      for (int c = 0; c < CHUNKS; c++)
        if (threads[t] && lanes[t][c] != 8'hFF) begin
          thread = t;
          chunk = c;
          return 0;
        end
    return 1;
  endfunction

  task automatic quiesce();
    traffic_on = 0;
    stream_thread = -1;
    mp_permille = 0;
    bogus_permille = 0;
    pc_percent = 0;
    for (int t = 0; t < THREADS; t++)
      release_thread(t);
    wait_idle(3000);
  endtask

  // RING TASKS

  task automatic ring_send(ring_packet p);
    ring_queue.push_back(p);
    while (ring_queue.size() > 0)
      @(posedge clk_ring);
  endtask

  task automatic ring_write(int addr, logic [31:0] data);
    ring_packet p;
    p.write = 1'b1;
    p.node = 6'd0;
    p.addr = addr;
    p.data = data;
    ring_send(p);
  endtask

  task automatic ring_read(int addr, output logic [31:0] data);
    ring_packet p;
    int earlier;
    int waited;
    p.write = 1'b0;
    p.node = 6'd0;
    p.addr = addr;
    p.data = next_random();
    earlier = answer_count[addr];
    ring_send(p);
    waited = 0;
    while (answer_count[addr] == earlier && waited < 8) begin
      @(posedge clk_ring);
      waited++;
    end
    data = answer_data[addr];
    if (answer_count[addr] == earlier)
      log.fail($sformatf("ring read of register %0d got no answer", addr));
  endtask

  // The configuration reaches the core within 10 ring cycles of the write.
  task automatic ring_settle();
    repeat (12) @(posedge clk_ring);
    tick();
  endtask

  task automatic expect_ready(bit [3:0] mask, real deadline_ns, string what);
    forever begin
      @(negedge clk_core);
      if ((disp_ready & mask) === mask)
        return;
      if ($realtime > deadline_ns) begin
        log.fail($sformatf("%s: disp_ready is %b at %0.2f ns, thread mask %b was due by %0.2f ns", what, disp_ready, $realtime, mask, deadline_ns));
        return;
      end
    end
  endtask

  task automatic wait_unready(int thread, int quiet, int limit);
    int low;
    int deadline;
    low = 0;
    deadline = core_cycle + limit;
    while (low < quiet && core_cycle < deadline) begin
      tick();
      low = (disp_ready[thread] === 1'b0) ? low + 1 : 0;
    end
    if (low < quiet)
      log.fail($sformatf("disp_ready of thread %0d never settled low", thread));
  endtask

  // RESETS

  task automatic core_reset_pulse(int length);
    @(negedge clk_core);
    #(core_period * 0.13);
    rst_core_n = 1'b0;
    core_clear_edge = core_cycle + 3;
    core_resume_edge = 1 << 30;
    repeat (length) @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b1;
    core_resume_edge = core_cycle + 5;
  endtask

  task automatic ring_reset_pulse(int length);
    @(negedge clk_ring);
    #(ring_period * 0.21);
    rst_ring_n = 1'b0;
    ring_clear_edge = ring_cycle + 3;
    ring_resume_edge = 1 << 30;
    repeat (length) @(posedge clk_ring);
    #(ring_period * 0.43);
    rst_ring_n = 1'b1;
    ring_resume_edge = ring_cycle + 5;
  endtask

  task automatic config_due(output real deadline);
    wait (core_cycle > core_resume_edge);
    wait (ring_cycle > ring_resume_edge);
    deadline = ((core_resume_ns > ring_resume_ns) ? core_resume_ns : ring_resume_ns) + 10.0 * ring_period + 2.0 * core_period;
  endtask

  task automatic power_up();
    real deadline;
    repeat (4) @(posedge clk_ring);
    #(ring_period * 0.31);
    rst_ring_n = 1'b1;
    ring_resume_edge = ring_cycle + 5;
    wait (core_cycle >= 14);
    @(negedge clk_core);
    #(core_period * 0.21);
    rst_core_n = 1'b1;
    core_resume_edge = core_cycle + 5;
    config_due(deadline);
    expect_ready(4'hF, deadline, "configuration after power-up");
  endtask

  // RUN END

  function automatic void verdict();
    $display("retired %0d, squashed %0d, walked %0d, broadcasts %0d, exceptions %0d, beats %0d",
             model.retired_total, model.squashed_total, model.walked_total, model.broadcasts, model.exceptions, model.beats);
    $display("PC reads checked %0d, ring packets taken %0d, passed %0d", model.pc_checked, ring.taken, ring.passed);
    $display("FIGURE cycles %0d", core_cycle);
    if (log.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", log.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  task automatic finish_run();
    ring_random_percent = 0;
    junk_percent = 0;
    quiesce();
    cycles(30);
    model.final_check();
    verdict();
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    int partial_serial;
    int window;
    window = 1000;
    power_up();

    // mixed chunks of every count
    traffic_on = 1;
    thread_mask = 4'hF;
    dispatch_percent = 85;
    full_percent = 20;
    latency_min = 3;
    latency_max = 40;
    pc_percent = 30;
    mp_permille = 4;
    ring_random_percent = 20;
    cycles(320);

    // Long latencies first build a backlog of ready chunks, so that every pick later finds eight ready entries.
    mp_permille = 0;
    partial_serial = model.serial_count;
    full_percent = 100;
    dispatch_percent = 100;
    latency_min = 30;
    latency_max = 36;
    cycles(60);
    latency_min = 3;
    latency_max = 28;
    cycles(40);

    // steady window
    disp_window_start = core_cycle + 1;
    disp_window_end = disp_window_start + window;
    while (1) begin
      bit partial_left;
      partial_left = 0;
      foreach (model.threads[t])
        for (int i = 0; i < model.threads[t].size(); i++)
          if (model.threads[t][i].serial < partial_serial)
            partial_left = 1;
      if (!partial_left && core_cycle >= disp_window_start)
        break;
      tick();
    end
    ret_window_start = core_cycle + 4;
    ret_window_end = ret_window_start + window;
    wait_cycle((disp_window_end > ret_window_end) ? disp_window_end : ret_window_end);

    // mixed chunks again, then drain
    full_percent = 0;
    dispatch_percent = 75;
    latency_min = 3;
    latency_max = 40;
    mp_permille = 4;
    cycles(200);

    check(counts_seen == 9'h1FF, $sformatf("not every dispatch count was used (%b)", counts_seen));
    check(model.offsets_seen == 8'hFF, $sformatf("not every head offset was seen (%b)", model.offsets_seen));
    check(model.crossing_seen, "no retire group crossed a chunk boundary");
    check(model.dual_group_seen, "no cycle retired from two threads");
    $display("FIGURE dispatch_rate %0.2f", real'(disp_window_entries) / real'(window));
    $display("FIGURE retire_rate %0.2f", real'(ret_window_entries) / real'(window));
    $display("FIGURE steady_start_ns %0.1f", (disp_window_start - 0.5) * core_period);
    $display("FIGURE steady_end_ns %0.1f", (((disp_window_end > ret_window_end) ? disp_window_end : ret_window_end) - 0.5) * core_period);
    finish_run();
  endtask

  // TEST: MISPREDICT

  // The 64 chunks go to the four threads in turn. Each thread then reports its chunks from the youngest down,
  // one every other cycle, so every report is older than the flush before it and is broadcast.
  task automatic report_pass(int rotation, int shift);
    int r;
    wait_pool_free(100);
    for (int i = 0; i < CHUNKS; i++)
      dispatch_chunks((i + rotation) % THREADS, 1, 8, 1);
    wait_dispatched();
    split_recent(CHUNKS);
    cycles(4);
    r = core_cycle + 1;
    for (int t = 0; t < THREADS; t++) begin
      for (int i = thread_chunks[t].size() - 1; i >= 0; i--) begin
        chunk_record rec;
        int lane;
        int slot;
        rec = thread_chunks[t][i];
        lane = (rec.chunk / THREADS + shift) % LANES;
        slot = thread_chunks[t].size() - 1 - i;
        mispredict(r + 2 * slot + t / 2, t % 2, rec, lane, rand_range(0, 2));
        report_lanes[t][rec.chunk][lane] = 1'b1;
      end
    end
    wait_cycle(r + 2 * CHUNKS / THREADS + 8);
    for (int t = 0; t < THREADS; t++)
      release_thread(t);
    wait_idle(1500);
  endtask

  task automatic test_mispredict();
    int thread;
    int chunk;
    chunk_record a;
    chunk_record b;
    chunk_record c;
    chunk_record d;
    chunk_record e;
    int r;
    int broadcast;
    power_up();

    // branch completes with its report
    dispatch_chunks(0, 2, 8, 1);
    wait_dispatched();
    a = recent_record(1);
    b = recent_record(0);
    cycles(4);
    for (int l = 0; l < 8; l++) begin
      if (l != 2)
        release_lane(a, l, core_cycle + 1, 0);
      release_lane(b, l, core_cycle + 1, 0);
    end
    cycles(10);
    r = core_cycle + 1;
    mispredict(r, 0, a, 2, 0);
    wait_cycle(r + 4);
    check(model.broadcast_cycle[0] == r + 3, "the report in the completion's cycle gave no broadcast three cycles later");

    // stale requests in the drain
    broadcast = r + 3;
    complete_at(broadcast + 3, a, 5, 0);
    complete_at(broadcast + 4, b, 1, 1);
    complete_at(broadcast + 5, a, 6, 1);
    complete_at(broadcast + 7, b, 0, 0);
    report_at(broadcast + 4, 1, a, 4);
    report_at(broadcast + 6, 0, b, 3);
    report_at(broadcast + 7, 1, b, 7);
    wait_idle(300);

    // branch completes a cycle later
    dispatch_chunks(1, 2, 8, 1);
    wait_dispatched();
    a = recent_record(1);
    b = recent_record(0);
    cycles(4);
    release_record(a, core_cycle + 1);
    for (int l = 1; l < 8; l++)
      release_lane(b, l, core_cycle + 1, 0);
    cycles(10);
    r = core_cycle + 1;
    mispredict(r, 1, b, 0, 1);
    wait_cycle(r + 4);
    check(model.broadcast_cycle[1] == r + 3, "the report ahead of its completion gave no broadcast three cycles later");
    wait_idle(300);

    // two reports of one thread
    dispatch_chunks(2, 2, 8, 1);
    wait_dispatched();
    a = recent_record(1);
    b = recent_record(0);
    cycles(4);
    r = core_cycle + 1;
    report_at(r, 0, b, 6);
    mispredict(r, 1, a, 3, 0);
    complete_at(r + 2, b, 6, 0);
    wait_cycle(r + 4);
    check(model.broadcast_cycle[2] == r + 3, "two reports of one thread gave no broadcast");
    release_thread(2);
    wait_idle(300);

    // reports of two threads
    dispatch_chunks(3, 1, 8, 1);
    dispatch_chunks(0, 1, 8, 1);
    wait_dispatched();
    a = recent_record(1);
    b = recent_record(0);
    cycles(4);
    r = core_cycle + 1;
    mispredict(r, 0, a, 4, 0);
    mispredict(r, 1, b, 1, 1);
    wait_cycle(r + 4);
    check(model.broadcast_cycle[3] == r + 3 && model.broadcast_cycle[0] == r + 3, "reports of two threads in one cycle were not both broadcast");
    release_thread(3);
    release_thread(0);
    wait_idle(300);

    // older and younger report
    dispatch_chunks(1, 3, 8, 1);
    wait_dispatched();
    a = recent_record(2);
    b = recent_record(1);
    c = recent_record(0);
    cycles(4);
    r = core_cycle + 1;
    mispredict(r, 0, b, 4, 0);
    mispredict(r + 1, 0, a, 6, 0);
    report_at(r + 1, 1, b, 7);
    report_at(r + 2, 0, c, 1);
    complete_at(r + 3, b, 7, 0);
    complete_at(r + 4, c, 1, 0);
    wait_cycle(r + 5);
    check(model.broadcast_cycle[1] == r + 4, "a report older than a flush in stage 2 was not broadcast");
    release_thread(1);
    wait_idle(300);

    // older report during the walk
    dispatch_chunks(2, 10, 8, 1);
    wait_dispatched();
    cycles(4);
    a = recent_record(9);
    b = recent_record(8);
    r = core_cycle + 1;
    mispredict(r, 0, b, 3, 0);
    mispredict(r + 5, 1, a, 6, 1);
    wait_cycle(r + 9);
    check(model.broadcast_cycle[2] == r + 8, "a report older than a flush with its walk pending was not broadcast");
    release_thread(2);
    wait_idle(300);

    // reports to invalid entries
    dispatch_chunks(3, 1, 3, 1);
    dispatch_chunks(0, 1, 8, 1);
    wait_dispatched();
    a = recent_record(1);
    b = recent_record(0);
    cycles(4);
    r = core_cycle + 1;
    report_at(r, 0, a, 5);
    report_at(r + 1, 0, a, 7);
    report_raw(r + 1, 1, 1, a.chunk * 8 + 1);
    report_raw(r + 2, 0, 3, b.chunk * 8 + 2);
    for (int x = 0; x < CHUNKS; x++) begin
      if (model.owner[x] == null) begin
        report_raw(r + 3, 1, 2, x * 8 + 4);
        break;
      end
    end
    cycles(12);
    check(model.broadcast_cycle[3] < r && model.broadcast_cycle[0] < r && model.broadcast_cycle[1] < r && model.broadcast_cycle[2] < r,
          "a report to an entry that is not valid was broadcast");
    release_thread(3);
    release_thread(0);
    wait_idle(300);

    // flushed thread dispatching every cycle
    hold_mask[2] = 1'b1;
    stream_thread = 2;
    wait (transfers[2] >= 36);
    tick();
    d = null;
    for (int i = 0; i < model.threads[2].size(); i++)
      if (model.threads[2][i].has_live() && model.threads[2][i].transfer_cycle <= core_cycle - 4)
        d = model.threads[2][i];
    r = core_cycle + 1;
    if (d != null)
      mispredict(r, 0, d, 5, 0);
    check(d != null, "no chunk of the streaming thread to flush");
    cycles(12);
    stream_thread = -1;
    check(model.broadcast_cycle[2] == r + 3, "the report of the streaming thread was not broadcast");
    release_thread(2);
    wait_idle(400);

    // the same among other traffic
    traffic_on = 1;
    thread_mask = 4'b1011;
    dispatch_percent = 60;
    full_percent = 50;
    latency_min = 4;
    latency_max = 20;
    hold_mask[2] = 1'b1;
    stream_thread = 2;
    cycles(40);
    e = null;
    for (int i = 0; i < model.threads[2].size(); i++)
      if (model.threads[2][i].has_live() && model.threads[2][i].transfer_cycle <= core_cycle - 4)
        e = model.threads[2][i];
    r = core_cycle + 1;
    if (e != null)
      mispredict(r, 1, e, 0, 1);
    cycles(14);
    stream_thread = -1;
    traffic_on = 0;
    release_thread(2);
    wait_idle(600);

    // a flush on every lane of every chunk
    for (int rotation = 0; rotation < THREADS; rotation++)
      for (int shift = 0; shift < LANES; shift++)
        report_pass(rotation, shift);
    if (!lanes_complete(report_lanes, 4'hF, thread, chunk))
      log.fail($sformatf("report sweep left thread %0d chunk %0d lanes %b", thread, chunk, report_lanes[thread][chunk]));

    // random reports among live traffic
    traffic_on = 1;
    thread_mask = 4'hF;
    mp_permille = 60;
    bogus_permille = 30;
    stale_percent = 60;
    cycles(500);
    finish_run();
  endtask

  // TEST: RECOVERY

  // Thread 0 holds an empty chunk behind a flush point of one instruction, thread 1 the rest of the window.
  // Thread 1 then reports every other cycle down its list, which keeps the walker busy and restarts its drain,
  // while thread 0 flushes behind it. Nothing may return to the pool before the walks read it, so disp_ready
  // stays low throughout for the idle threads 2 and 3.
  task automatic empty_chunk_case(bit empties_first);
    int r;
    wait_pool_free(100);
    if (!empties_first)
      dispatch_chunks(1, 24, 8, 1);
    dispatch_chunks(0, 1, 1, 1);
    dispatch_chunks(0, 39, 0, 1);
    if (empties_first)
      dispatch_chunks(1, 24, 8, 1);
    wait_dispatched();
    split_recent(CHUNKS);
    cycles(4);
    r = core_cycle + 1;
    for (int j = 0; j < 12; j++)
      mispredict(r + 2 * j, 0, thread_chunks[1][22 - 2 * j], 3, 0);
    mispredict(r + 1, 1, thread_chunks[0][0], 0, 0);
    wait_cycle(r + 24);
    check(model.chunks_held(0) + model.chunks_held(1) == CHUNKS, "the window did not stay full up to the end of the reports");
    release_thread(0);
    release_thread(1);
    wait_idle(600);
  endtask

  task automatic test_recovery();
    chunk_record head;
    chunk_record a;
    chunk_record b;
    chunk_record c;
    chunk_record d;
    chunk_record e;
    int r;
    power_up();

    // flush at head lane 2
    // Thread 1 dispatches at full rate, so a chunk returned before its beat would be reused at once.
    dispatch_chunks(0, 21, 8, 1);
    wait_dispatched();
    head = recent_record(20);
    traffic_on = 1;
    thread_mask = 4'b0010;
    dispatch_percent = 100;
    full_percent = 100;
    latency_min = 3;
    latency_max = 6;
    cycles(10);
    release_lane(head, 0, core_cycle + 1, 0);
    release_lane(head, 1, core_cycle + 1, 0);
    r = core_cycle + 2;
    mispredict(r, 0, head, 2, 0);
    cycles(90);
    check(model.broadcast_cycle[0] == r + 3, "the flush of 20 chunks was not broadcast");
    traffic_on = 0;
    wait_idle(600);

    // back-to-back flushes of two threads
    dispatch_chunks(2, 8, 8, 1);
    dispatch_chunks(3, 8, 8, 1);
    wait_dispatched();
    cycles(4);
    a = recent_record(15);
    b = recent_record(6);
    r = core_cycle + 1;
    mispredict(r, 0, a, 5, 0);
    mispredict(r + 1, 1, b, 0, 0);
    cycles(6);
    check(model.broadcast_cycle[2] == r + 3 && model.broadcast_cycle[3] == r + 4, "back-to-back flushes were not both broadcast");
    release_thread(2);
    release_thread(3);
    wait_idle(400);

    // two flushes of two threads in one cycle
    dispatch_chunks(0, 5, 8, 1);
    dispatch_chunks(1, 5, 6, 1);
    wait_dispatched();
    cycles(4);
    a = recent_record(9);
    b = recent_record(3);
    r = core_cycle + 1;
    mispredict(r, 0, a, 7, 0);
    mispredict(r, 1, b, 2, 0);
    cycles(6);
    release_thread(0);
    release_thread(1);
    wait_idle(400);

    // chunk squashed twice, walk done
    dispatch_chunks(1, 3, 8, 1);
    wait_dispatched();
    c = recent_record(2);
    d = recent_record(1);
    e = recent_record(0);
    cycles(4);
    r = core_cycle + 1;
    mispredict(r, 0, d, 3, 0);
    cycles(30);
    r = core_cycle + 1;
    mispredict(r, 1, c, 5, 0);
    cycles(30);
    release_thread(1);
    wait_idle(400);

    // chunk squashed twice, walk running
    for (int gap = 3; gap <= 7; gap += 2) begin
      chunk_record p;
      chunk_record q;
      dispatch_chunks(2, 6, 8, 1);
      wait_dispatched();
      p = recent_record(5);
      q = recent_record(4);
      cycles(4);
      r = core_cycle + 1;
      mispredict(r, 0, q, 3, 0);
      mispredict(r + gap, 1, p, 5, 0);
      cycles(30);
      release_thread(2);
      wait_idle(400);
    end

    // exception behind a report
    dispatch_chunks(3, 4, 8, 1);
    wait_dispatched();
    a = recent_record(3);
    b = recent_record(2);
    cycles(4);
    r = core_cycle + 1;
    mispredict(r, 0, b, 7, 0);
    for (int l = 0; l < 8; l++)
      release_lane(a, l, r + 6, l == 0);
    cycles(40);
    release_thread(3);
    wait_idle(400);

    // empty chunks in long flushes with the pool full
    empty_chunk_case(1);
    empty_chunk_case(0);

    // walk order
    // Two threads queue walks in one cycle, and both are flushed again a few
    // cycles later. Over the sweep, one of the second flushes lands in the idle
    // cycle after the first walk, when the thread walked first must not win again.
    for (int offset = 1; offset <= 14; offset++) begin
      chunk_record first [2];
      chunk_record second [2];
      dispatch_chunks(0, 4, 8, 1);
      dispatch_chunks(1, 4, 8, 1);
      wait_dispatched();
      cycles(4);
      for (int t = 0; t < 2; t++) begin
        first[t] = recent_record(6 - 4 * t);
        second[t] = recent_record(7 - 4 * t);
      end
      r = core_cycle + 1;
      for (int t = 0; t < 2; t++) begin
        mispredict(r, t, first[t], 4, 0);
        mispredict(r + offset, t, second[t], 2, 0);
      end
      cycles(offset + 30);
      release_thread(0);
      release_thread(1);
      wait_idle(400);
    end

    // random flushes under load
    traffic_on = 1;
    thread_mask = 4'hF;
    dispatch_percent = 90;
    full_percent = 60;
    latency_min = 5;
    latency_max = 40;
    mp_permille = 80;
    cycles(500);
    finish_run();
  endtask

  // TEST: EXCEPTION

  // Lanes below the exception complete first, in random order. Lanes above it may complete too, and go with the squash.
  task automatic raise_exception(chunk_record rec, int lane, int start);
    for (int l = 0; l < LANES; l++) begin
      if (l < lane)
        complete_at(completion_cycle(start, 3), rec, l, 0);
      else if (l == lane)
        complete_at(completion_cycle(start, 3), rec, l, 1);
      else if (chance(40))
        complete_at(completion_cycle(start, 3), rec, l, chance(25));
      else
        cancel_item(rec, l);
    end
    exception_lanes[rec.thread][rec.chunk][lane] = 1'b1;
  endtask

  function automatic int open_lane(bit [7:0] lanes);
    int first;
    first = rand_range(0, LANES - 1);
    for (int n = 0; n < LANES; n++)
      if (!lanes[(first + n) % LANES])
        return (first + n) % LANES;
    return first;
  endfunction

  // The filler thread holds every chunk below the base, so the testers share the lowest free chunks, one each.
  // Each tester raises an exception on a lane of its chunk that it has not covered yet.
  task automatic exception_sweep(int filler, bit [3:0] testers);
    int order [$];
    int base;
    int rotation;
    int thread;
    int chunk;
    for (int t = 0; t < THREADS; t++)
      if (testers[t])
        order.push_back(t);
    base = 0;
    rotation = 0;
    forever begin
      int rounds;
      rounds = 0;
      while (1) begin
        chunk_record batch [$];
        int earlier;
        int start;
        bit uncovered;
        uncovered = 0;
        foreach (order[i])
          for (int c = base; c < base + order.size(); c++)
            if (exception_lanes[order[i]][c] != 8'hFF)
              uncovered = 1;
        if (!uncovered)
          break;
        rounds++;
        if (rounds > 16 * LANES) begin
          log.fail($sformatf("exception sweep stuck at chunk %0d", base));
          break;
        end

        foreach (order[i])
          dispatch_chunks(order[(i + rotation) % order.size()], 1, 8, 1);
        rotation++;
        wait_dispatched();
        for (int i = order.size() - 1; i >= 0; i--)
          batch.push_back(recent_record(i));
        earlier = model.exceptions;
        start = core_cycle + 1;
        foreach (batch[i])
          raise_exception(batch[i], open_lane(exception_lanes[batch[i].thread][batch[i].chunk]), start);
        wait_released(batch, 300);
        check(model.exceptions == earlier + batch.size(), $sformatf("%0d exceptions for %0d chunks at base %0d", model.exceptions - earlier, batch.size(), base));
        cycles(2);
      end
      if (base + order.size() >= CHUNKS)
        break;

      // the filler takes the chunks just covered
      begin
        int next;
        next = (base + 2 * order.size() <= CHUNKS) ? base + order.size() : CHUNKS - order.size();
        dispatch_chunks(filler, next - base, 8, 1);
        wait_dispatched();
        base = next;
      end
    end
    release_thread(filler);
    wait_idle(800);
    if (!lanes_complete(exception_lanes, testers, thread, chunk))
      log.fail($sformatf("exception sweep left thread %0d chunk %0d lanes %b", thread, chunk, exception_lanes[thread][chunk]));
  endtask

  task automatic test_exception();
    chunk_record a;
    chunk_record b;
    int c;
    int earlier;
    power_up();

    // exception at the head
    dispatch_chunks(0, 2, 8, 1);
    wait_dispatched();
    a = recent_record(1);
    b = recent_record(0);
    cycles(4);
    earlier = model.exceptions;
    for (int l = 0; l < 8; l++) begin
      release_lane(a, l, core_cycle + 1, l == 3);
      release_lane(b, l, core_cycle + 1, 0);
    end
    cycles(30);
    check(model.exceptions == earlier + 1, "the exception at the head was not reported");
    wait_idle(300);

    // two ports on one entry
    dispatch_chunks(3, 1, 8, 1);
    wait_dispatched();
    a = recent_record(0);
    cycles(4);
    earlier = model.exceptions;
    c = core_cycle + 1;
    complete_at(c, a, 0, 0);
    complete_at(c, a, 1, 0);
    complete_at(c, a, 1, 1);
    complete_at(c, a, 2, 1);
    complete_at(c, a, 2, 0);
    cycles(30);
    check(model.exceptions == earlier + 1, "two completions of one entry in one cycle lost the exception bit");
    release_thread(3);
    wait_idle(300);

    // exception with a report pending
    dispatch_chunks(1, 2, 8, 1);
    wait_dispatched();
    a = recent_record(1);
    cycles(4);
    earlier = model.exceptions;
    c = core_cycle + 1;
    complete_at(c, a, 0, 1);
    for (int l = 1; l < 5; l++)
      complete_at(c, a, l, 0);
    mispredict(c, 0, a, 5, 0);
    cycles(30);
    check(model.exceptions == earlier + 1, "the exception behind a flush was not taken after the squash");
    release_thread(1);
    wait_idle(300);

    // exception entry squashed first
    dispatch_chunks(1, 1, 8, 1);
    wait_dispatched();
    a = recent_record(0);
    cycles(4);
    release_lane(a, 0, core_cycle + 1, 0);
    release_lane(a, 1, core_cycle + 1, 0);
    cycles(10);
    earlier = model.exceptions;
    c = core_cycle + 1;
    complete_at(c, a, 3, 0);
    complete_at(c, a, 4, 1);
    mispredict(c, 1, a, 2, 0);
    cycles(30);
    check(model.exceptions == earlier, "an exception of a squashed entry was reported");
    release_thread(1);
    wait_idle(300);

    // exception and report together
    // The thread is alone, so its exception enters the flush pipeline as soon as the entry is done.
    for (int offset = 0; offset <= 4; offset++) begin
      dispatch_chunks(2, 2, 8, 1);
      wait_dispatched();
      a = recent_record(1);
      cycles(4);
      release_lane(a, 0, core_cycle + 1, 0);
      release_lane(a, 1, core_cycle + 1, 0);
      cycles(10);
      earlier = model.exceptions;
      c = core_cycle + 1;
      complete_at(c, a, 2, 1);
      mispredict(c + offset, 0, a, 5, 0);
      cycles(30);
      check(model.exceptions == earlier + 1, $sformatf("the exception with a report %0d cycles later was not taken", offset));
      release_thread(2);
      wait_idle(300);
    end

    // every lane of every chunk for every thread
    exception_sweep(3, 4'b0111);
    exception_sweep(0, 4'b1110);

    // random exceptions under load
    traffic_on = 1;
    thread_mask = 4'hF;
    dispatch_percent = 85;
    full_percent = 50;
    latency_min = 3;
    latency_max = 30;
    exc_permille = 15;
    mp_permille = 20;
    duplicate_percent = 10;
    bogus_permille = 10;
    cycles(600);
    exc_permille = 0;
    duplicate_percent = 0;
    finish_run();
  endtask

  // TEST: POOL

  task automatic test_pool();
    int total;
    real deadline;
    power_up();

    // run the pool empty
    traffic_on = 1;
    thread_mask = 4'hF;
    dispatch_percent = 100;
    full_percent = 70;
    hold_mask = 4'hF;
    attempt_unready = 1;
    for (int t = 0; t < THREADS; t++)
      wait_unready(t, 20, 400);
    total = 0;
    for (int t = 0; t < THREADS; t++)
      total += model.chunks_held(t);
    check(total == CHUNKS, $sformatf("the pool ran dry at %0d chunks held", total));
    cycles(20);
    for (int t = 0; t < THREADS; t++) begin
      release_thread(t);
      hold_mask[t] = 1'b1;
      cycles(25);
    end
    traffic_on = 0;
    hold_mask = 4'h0;
    quiesce();

    // a quota of 5
    ring_write(1, 5);
    ring_settle();
    hold_mask[0] = 1'b1;
    stream_thread = 0;
    wait_unready(0, 30, 300);
    stream_thread = -1;
    check(model.chunks_held(0) == 5, $sformatf("thread 0 holds %0d chunks under a quota of 5", model.chunks_held(0)));
    ring_write(1, 64);
    stream_thread = 0;
    expect_ready(4'b0001, last_ring_write_ns + 10.0 * ring_period + 2.0 * core_period, "quota raised");
    stream_thread = -1;
    release_thread(0);
    wait_idle(400);

    // one thread holds the whole window
    // Thread 1 runs under a quota above the window. The debug registers are read once the snapshots have caught up.
    ring_write(2, 100);
    ring_settle();
    for (int t = 0; t < THREADS; t++) begin
      logic [31:0] value;
      hold_mask[t] = 1'b1;
      stream_thread = t;
      wait_unready(t, 30, 400);
      stream_thread = -1;
      check(model.chunks_held(t) == CHUNKS, $sformatf("thread %0d holds %0d chunks under a quota of %0d", t, model.chunks_held(t), (t == 1) ? 100 : 64));
      repeat (16) @(posedge clk_ring);
      ring_read(9 + t, value);
      check(value[6:0] == CHUNKS && value[24], $sformatf("THREAD%0d reads %h while the thread holds every chunk", t, value));
      ring_read(8, value);
      check(value[6:0] == 0, $sformatf("FREE reads %0d while thread %0d holds every chunk", value[6:0], t));
      release_thread(t);
      wait_idle(400);
    end

    // quota below the chunks held
    hold_mask[1] = 1'b1;
    dispatch_chunks(1, 10, 8, 1);
    wait_dispatched();
    ring_write(2, 4);
    ring_settle();
    stream_thread = 1;
    for (int i = 0; i < 6; i++) begin
      release_record(directed_records[directed_records.size() - 10 + i], core_cycle + 1);
      cycles(15);
    end
    stream_thread = -1;
    release_record(directed_records[directed_records.size() - 4], core_cycle + 1);
    cycles(15);
    check(model.chunks_held(1) == 3, $sformatf("thread 1 holds %0d chunks after its releases", model.chunks_held(1)));
    expect_ready(4'b0010, $realtime + 2.0 * core_period, "count below the quota");
    release_thread(1);
    wait_idle(400);
    ring_write(2, 64);

    // disable and enable again
    traffic_on = 1;
    thread_mask = 4'b0100;
    dispatch_percent = 100;
    latency_min = 3;
    latency_max = 10;
    cycles(30);
    ring_write(0, 4'b1011);
    cycles(80);
    check(model.chunks_held(2) == 0, "the disabled thread kept chunks that were done");
    ring_write(0, 4'b1111);
    deadline = last_ring_write_ns + 10.0 * ring_period + 2.0 * core_period;
    expect_ready(4'b0100, deadline, "thread enabled again");
    cycles(30);

    // changing quotas under load
    thread_mask = 4'hF;
    full_percent = 50;
    latency_min = 3;
    latency_max = 40;
    for (int i = 0; i < 6; i++) begin
      int addr;
      int data;
      addr = rand_range(1, 4);
      data = rand_range(2, 20);
      ring_write(addr, data);
      data = rand_range(1, 15);
      ring_write(0, data);
      cycles(60);
    end
    for (int t = 0; t < THREADS; t++)
      ring_write(1 + t, 64);
    ring_write(0, 4'hF);
    ring_settle();
    finish_run();
  endtask

  // TEST: PCREAD

  task automatic test_pcread();
    power_up();
    traffic_on = 1;
    thread_mask = 4'hF;
    dispatch_percent = 80;
    full_percent = 50;
    latency_min = 5;
    latency_max = 40;
    pc_percent = 90;
    pc_newest = 1;
    cycles(800);
    mp_permille = 20;
    cycles(400);
    pc_newest = 0;
    check(model.pc_checked > 1000, $sformatf("only %0d PC reads were checked", model.pc_checked));
    finish_run();
  endtask

  // TEST: RING

  task automatic test_ring();
    logic [31:0] value;
    chunk_record first;
    chunk_record last;
    power_up();

    // reset values and reserved bits
    for (int addr = 0; addr < 16; addr++)
      ring_read(addr, value);
    ring_write(0, 32'hFFFF_FFF7);
    ring_read(0, value);
    check(value == 32'h7, $sformatf("CONTROL reads %h after writing all ones but thread 3", value));
    ring_write(0, 32'h0000_000F);
    ring_write(3, 32'hFFFF_FF85);
    ring_read(3, value);
    check(value == 32'h05, $sformatf("QUOTA2 reads %h", value));
    ring_write(3, 64);
    ring_write(4, 127);
    ring_read(4, value);
    check(value == 127, $sformatf("QUOTA3 reads %h", value));
    ring_write(4, 64);
    for (int addr = 5; addr < 16; addr++)
      ring_write(addr, 32'hDEAD_BEEF);
    for (int addr = 0; addr < 16; addr++)
      ring_read(addr, value);

    // debug registers at rest
    dispatch_chunks(0, 5, 8, 1);
    dispatch_chunks(1, 2, 4, 1);
    wait_dispatched();
    first = recent_record(6);
    last = recent_record(2);
    repeat (16) @(posedge clk_ring);
    ring_read(8, value);
    check(value == CHUNKS - 7, $sformatf("FREE reads %0d with 7 chunks held", value));
    ring_read(9, value);
    check(value == {7'b0, 1'b1, 2'b0, 6'(last.chunk), 2'b0, 6'(first.chunk), 1'b0, 7'd5},
          $sformatf("THREAD0 reads %h, thread 0 holds 5 chunks from %0d to %0d", value, first.chunk, last.chunk));
    ring_read(10, value);
    check(value[6:0] == 2 && value[24], $sformatf("THREAD1 reads %h", value));
    ring_read(11, value);
    check(value[6:0] == 0 && !value[24], $sformatf("THREAD2 reads %h", value));
    release_thread(0);
    release_thread(1);
    wait_idle(300);

    // every packet kind with traffic
    ring_foreign = 1;
    ring_random_percent = 100;
    traffic_on = 1;
    thread_mask = 4'hF;
    dispatch_percent = 70;
    full_percent = 50;
    latency_min = 3;
    latency_max = 40;
    mp_permille = 10;
    cycles(1200);
    ring_random_percent = 0;
    ring_foreign = 0;
    finish_run();
  endtask

  // TEST: CORE RESET

  task automatic test_core_reset();
    real deadline;
    logic [31:0] value;
    power_up();
    ring_write(2, 3);
    ring_write(3, 5);
    ring_settle();

    // core reset in mid-traffic
    traffic_on = 1;
    thread_mask = 4'hF;
    dispatch_percent = 85;
    full_percent = 50;
    latency_min = 3;
    latency_max = 30;
    mp_permille = 20;
    pc_percent = 30;
    ring_random_percent = 30;
    cycles(300);
    reset_probe = 1;
    junk_percent = 30;
    fork
      core_reset_pulse(60);
      begin
        cycles(6);
        ring_random_percent = 0;
        ring_read(2, value);
        check(value == 3, $sformatf("QUOTA1 reads %0d during the core reset", value));
        ring_write(4, 7);
        ring_read(9, value);
        ring_read(8, value);
      end
    join
    junk_percent = 0;
    traffic_on = 0;
    mp_permille = 0;
    pc_percent = 0;
    config_due(deadline);
    expect_ready(4'hF, deadline, "configuration after the core reset");
    reset_probe = 0;

    // quotas in force after reset
    hold_mask = 4'hF;
    for (int t = 1; t < THREADS; t++) begin
      stream_thread = t;
      wait_unready(t, 30, 200);
    end
    stream_thread = -1;
    check(model.chunks_held(1) == 3, $sformatf("thread 1 holds %0d chunks under a quota of 3", model.chunks_held(1)));
    check(model.chunks_held(2) == 5, $sformatf("thread 2 holds %0d chunks under a quota of 5", model.chunks_held(2)));
    check(model.chunks_held(3) == 7, $sformatf("thread 3 holds %0d chunks under a quota of 7", model.chunks_held(3)));
    hold_mask = 4'h0;
    for (int t = 0; t < THREADS; t++)
      release_thread(t);
    traffic_on = 1;
    mp_permille = 20;
    pc_percent = 30;
    cycles(300);
    finish_run();
  endtask

  // TEST: RING RESET

  task automatic test_ring_reset();
    int during [THREADS];
    real deadline;
    logic [31:0] value;
    power_up();
    ring_write(1, 6);
    ring_settle();

    // thread 0 at its quota
    hold_mask[0] = 1'b1;
    dispatch_chunks(0, 6, 8, 1);
    wait_dispatched();
    traffic_on = 1;
    thread_mask = 4'b1110;
    dispatch_percent = 90;
    full_percent = 50;
    latency_min = 3;
    latency_max = 20;
    mp_permille = 15;
    stream_thread = -1;
    cycles(100);

    // ring reset during a write
    for (int t = 0; t < THREADS; t++)
      during[t] = transfers[t];
    ring_random_percent = 100;
    ring_write(1, 5);
    repeat (2) @(posedge clk_ring);
    ring_probe = 1;
    ring_reset_pulse(9);
    for (int t = 1; t < THREADS; t++)
      check(transfers[t] > during[t], $sformatf("thread %0d was not offered chunks during the ring reset", t));
    check(model.chunks_held(0) <= 6, "thread 0 went past its quota during the ring reset");
    wait (ring_cycle > ring_resume_edge + 1);
    ring_random_percent = 0;
    ring_probe = 0;

    // reset values reach the core
    traffic_on = 0;
    stream_thread = 0;
    deadline = ring_resume_ns + 10.0 * ring_period + 2.0 * core_period;
    expect_ready(4'b0001, deadline, "quota reset value after the ring reset");
    cycles(20);
    stream_thread = -1;
    ring_read(1, value);
    check(value == 64, $sformatf("QUOTA0 reads %0d after the ring reset", value));
    traffic_on = 1;
    thread_mask = 4'hF;
    cycles(200);
    finish_run();
  endtask

  // TEST: CROSSING

  // Last decision of a lone thread that retires up to 8 ready entries a cycle, old ones first.
  function automatic int last_decision(int start, int old_entries, int new_ready);
    int d;
    int old_left;
    int new_left;
    d = start;
    old_left = old_entries;
    new_left = 8;
    forever begin
      int slots;
      int take;
      slots = 8;
      take = (old_left < slots) ? old_left : slots;
      old_left -= take;
      slots -= take;
      if (old_left == 0 && d >= new_ready && slots > 0) begin
        take = (new_left < slots) ? new_left : slots;
        new_left -= take;
      end
      if (old_left == 0 && new_left == 0)
        return d;
      d++;
    end
  endfunction

  // The thread is alone, so it is picked every cycle and retires as soon as its entries are done.
  task automatic crossing_case(int t, int chunks, int dispatch_offset);
    chunk_record list [$];
    chunk_record added;
    int c;
    int due;
    dispatch_chunks(t, chunks, 8, 1);
    wait_dispatched();
    for (int i = chunks - 1; i >= 0; i--)
      list.push_back(recent_record(i));
    cycles(4);

    // head stops at lane 5
    for (int l = 0; l < 5; l++)
      release_lane(list[0], l, core_cycle + 1, 0);
    for (int i = 1; i < chunks; i++)
      release_record(list[i], core_cycle + 1);
    cycles(12);

    c = core_cycle + 1;
    for (int l = 5; l < 8; l++)
      complete_at(c, list[0], l, 0);
    dispatch_at(c + dispatch_offset, t, 8, 1);
    wait_cycle(c + dispatch_offset + 1);
    added = recent_record(0);
    for (int l = 0; l < 8; l++)
      complete_at(c + dispatch_offset + 1, added, l, 0);

    // retire without a bubble
    due = last_decision(c + 2, 8 * chunks - 5, c + dispatch_offset + 3) + 3;
    wait_cycle(due + 1);
    for (int i = 0; i < chunks; i++)
      for (int l = 0; l < 8; l++)
        check(list[i].state[l] == LANE_RETIRED, $sformatf("%s not retired by cycle %0d", list[i].name(l), due));
    for (int l = 0; l < 8; l++)
      check(added.state[l] == LANE_RETIRED && added.retire_cycle[l] <= due,
            $sformatf("%s, appended in the crossing cycle, not retired by cycle %0d", added.name(l), due));
    wait_idle(200);
  endtask

  // The 64 chunks go to the four threads in turn. Each chunk completes all lanes but one at random, and the
  // last lane only once the retire bus shows that the head waits on it, so every lane waits once at every head.
  task automatic last_lane_pass(int rotation, int shift);
    int start;
    int next [THREADS];
    int deadline;
    bit more;
    wait_pool_free(100);
    for (int i = 0; i < CHUNKS; i++)
      dispatch_chunks((i + rotation) % THREADS, 1, 8, 1);
    wait_dispatched();
    split_recent(CHUNKS);
    start = core_cycle + 1;
    for (int t = 0; t < THREADS; t++) begin
      next[t] = 0;
      foreach (thread_chunks[t][i]) begin
        chunk_record rec;
        rec = thread_chunks[t][i];
        for (int l = 0; l < LANES; l++)
          if (l != (rec.chunk / THREADS + shift) % LANES)
            complete_at(completion_cycle(start, 44), rec, l, 0);
      end
    end

    deadline = core_cycle + 600;
    do begin
      more = 0;
      for (int t = 0; t < THREADS; t++) begin
        chunk_record head;
        int lane;
        chunk_record rec;
        int last;
        if (next[t] >= thread_chunks[t].size())
          continue;
        more = 1;
        rec = thread_chunks[t][next[t]];
        last = (rec.chunk / THREADS + shift) % LANES;
        model.oldest_live(t, head, lane);
        if (head == rec && lane == last) begin
          complete_at(completion_cycle(core_cycle + 1, 0), rec, last, 0);
          last_lanes[t][rec.chunk][last] = 1'b1;
          next[t]++;
        end
      end
      tick();
      if (core_cycle > deadline) begin
        log.fail($sformatf("last-lane pass %0d.%0d did not finish", rotation, shift));
        more = 0;
      end
    end while (more);
    wait_idle(600);
  endtask

  task automatic test_crossing();
    int thread;
    int chunk;
    power_up();
    for (int t = 0; t < THREADS; t++)
      for (int chunks = 1; chunks <= 3; chunks++)
        for (int offset = 0; offset <= 2; offset++)
          crossing_case(t, chunks, offset);

    // every lane last in its chunk
    for (int rotation = 0; rotation < THREADS; rotation++)
      for (int shift = 0; shift < LANES; shift++)
        last_lane_pass(rotation, shift);
    if (!lanes_complete(last_lanes, 4'hF, thread, chunk))
      log.fail($sformatf("last-lane sweep left thread %0d chunk %0d lanes %b", thread, chunk, last_lanes[thread][chunk]));

    // crossings among other traffic
    traffic_on = 1;
    thread_mask = 4'hF;
    dispatch_percent = 60;
    full_percent = 30;
    latency_min = 2;
    latency_max = 12;
    cycles(600);
    finish_run();
  endtask

  // TEST: RANDOM

  task automatic test_random();
    int run_length;
    int length;
    int ring_reset_at;
    int core_reset_at;
    run_length = 6000;
    ring_reset_at = rand_range(1000, 2500);
    core_reset_at = rand_range(3000, 4500);
    power_up();
    traffic_on = 1;
    thread_mask = 4'hF;
    attempt_unready = 1;
    exc_permille = 6;
    mp_permille = 40;
    bogus_permille = 20;
    stale_percent = 50;
    duplicate_percent = 5;
    pc_percent = 30;
    ring_random_percent = 40;
    ring_config_writes = 1;
    ring_foreign = 1;
    while (core_cycle < run_length) begin
      dispatch_percent = rand_range(40, 100);
      full_percent = rand_range(0, 100);
      latency_min = rand_range(2, 10);
      latency_max = latency_min + rand_range(0, 60);
      for (int t = 0; t < THREADS; t++) begin
        if (hold_mask[t] || chance(15)) begin
          if (hold_mask[t])
            release_thread(t);
          else
            hold_mask[t] = 1'b1;
        end
      end
      if (core_cycle >= ring_reset_at && ring_reset_at > 0) begin
        length = rand_range(2, 12);
        ring_reset_pulse(length);
        ring_reset_at = 0;
      end
      if (core_cycle >= core_reset_at && core_reset_at > 0) begin
        junk_percent = 20;
        reset_probe = 1;
        length = rand_range(4, 40);
        core_reset_pulse(length);
        core_reset_at = 0;
      end
      length = rand_range(40, 160);
      cycles(length);
    end
    ring_config_writes = 0;
    ring_random_percent = 0;
    ring_write(0, 4'hF);
    for (int t = 0; t < THREADS; t++)
      ring_write(1 + t, 64);
    finish_run();
  endtask

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    for (int i = 0; i < test_name.len(); i++)
      random_state = (random_state ^ test_name[i]) * 32'h0100_0193;
    if (random_state == 0)
      random_state = 1;
    for (int t = 0; t < THREADS; t++)
      transfers[t] = 0;
    for (int a = 0; a < 16; a++) begin
      answer_data[a] = '0;
      answer_count[a] = 0;
    end
    for (int t = 0; t < THREADS; t++) begin
      for (int c = 0; c < CHUNKS; c++) begin
        exception_lanes[t][c] = '0;
        report_lanes[t][c] = '0;
        last_lanes[t][c] = '0;
      end
    end
    log = new(20);
    model = new(log, core_period);
    ring = new(log, model, ring_period, core_period);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    started = 1;

    case (test_name)
      "workload": begin
        watchdog_cycles = 8000;
        test_workload();
      end
      "mispredict": begin
        watchdog_cycles = 20000;
        test_mispredict();
      end
      "recovery": begin
        watchdog_cycles = 8000;
        test_recovery();
      end
      "exception": begin
        watchdog_cycles = 60000;
        test_exception();
      end
      "pool": begin
        watchdog_cycles = 10000;
        test_pool();
      end
      "pcread": begin
        watchdog_cycles = 6000;
        test_pcread();
      end
      "ring": begin
        watchdog_cycles = 6000;
        test_ring();
      end
      "core_reset": begin
        watchdog_cycles = 6000;
        test_core_reset();
      end
      "ring_reset": begin
        watchdog_cycles = 6000;
        test_ring_reset();
      end
      "crossing": begin
        watchdog_cycles = 16000;
        test_crossing();
      end
      "random": begin
        watchdog_cycles = 12000;
        test_random();
      end
      default: begin
        log.fail($sformatf("unknown test %s", test_name));
        verdict();
      end
    endcase
  end

endmodule
