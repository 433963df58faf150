// Cunurana-ROB, the reorder buffer shared by the four threads of the core.

module rob #(
  parameter  int CHUNKS = 64,
  localparam int CW     = $clog2(CHUNKS),
  localparam int TW     = CW + 3
) (
  // CLOCKS, RESETS AND SCAN
  input  logic              clk_core,
  input  logic              clk_ring,
  input  logic              rst_core_n,
  input  logic              rst_ring_n,
  input  logic              scan_en,
  // Scan inputs reach the flops only after the chains are stitched.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]       scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]       scan_out,

  // DISPATCH
  input  logic              disp_valid,
  input  logic [1:0]        disp_thread,
  input  logic [3:0]        disp_count,
  input  logic [8*64-1:0]   disp_payload,
  input  logic [8*32-1:0]   disp_recovery,
  input  logic [127:0]      disp_pc,
  output logic [3:0]        disp_ready,
  output logic [CW-1:0]     disp_tag,

  // COMPLETION
  input  logic [11:0]       cmpl_valid,
  input  logic [12*TW-1:0]  cmpl_tag,
  input  logic [11:0]       cmpl_exc,

  // MISPREDICT
  input  logic [1:0]        mp_valid,
  input  logic [2*2-1:0]    mp_thread,
  input  logic [2*TW-1:0]   mp_tag,

  // FLUSH
  output logic [3:0]        flush_valid,
  output logic [4*TW-1:0]   flush_tag,
  output logic [3:0]        flush_incl,

  // RETIRE
  output logic [7:0]        ret_valid,
  output logic [8*2-1:0]    ret_thread,
  output logic [8*TW-1:0]   ret_tag,
  output logic [8*64-1:0]   ret_payload,
  output logic [7:0]        ret_group,
  output logic [7:0]        ret_next,
  output logic [2*128-1:0]  ret_pc_head,
  output logic [2*128-1:0]  ret_pc_next,
  output logic              ret_exc_valid,
  output logic [1:0]        ret_exc_thread,
  output logic [TW-1:0]     ret_exc_tag,

  // RECOVERY
  output logic              rcv_valid,
  output logic [1:0]        rcv_thread,
  output logic [CW-1:0]     rcv_chunk,
  output logic [7:0]        rcv_lane_valid,
  output logic [8*32-1:0]   rcv_word,
  output logic              rcv_last,

  // PC READ
  input  logic [1:0]        pc_valid,
  input  logic [2*CW-1:0]   pc_chunk,
  output logic [1:0]        pc_rvalid,
  output logic [2*128-1:0]  pc_data,

  // RING
  input  logic              ring_in_valid,
  input  logic              ring_in_write,
  input  logic [5:0]        ring_in_node,
  input  logic [3:0]        ring_in_addr,
  input  logic [31:0]       ring_in_data,
  output logic              ring_out_valid,
  output logic              ring_out_write,
  output logic [5:0]        ring_out_node,
  output logic [3:0]        ring_out_addr,
  output logic [31:0]       ring_out_data
);

  // RESETS
  logic core_clear;
  logic ring_clear;

  rob_reset_sync u_rst_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .clear (core_clear)
  );

  rob_reset_sync u_rst_ring (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .clear (ring_clear)
  );

  // SCAN
  assign scan_out = '0;

  // INTERNAL NETS
  logic                     cfg_valid;
  logic [3:0]               cfg_enable;
  logic [4*7-1:0]           cfg_quota;

  logic                     bundle_valid;
  logic [1:0]               bundle_thread;
  logic [CW-1:0]            bundle_chunk;
  logic [CHUNKS-1:0]        bundle_hot;
  logic [3:0]               bundle_count;
  logic                     bundle_squashed;
  logic [8*64-1:0]          bundle_payload;
  logic [8*32-1:0]          bundle_recovery;
  logic [127:0]             bundle_pc;
  logic                     append_valid;

  logic [CHUNKS*CW-1:0]     link;
  logic [CHUNKS*CW-1:0]     prev;
  logic [CHUNKS*4-1:0]      owner;
  logic [CHUNKS*(CW+1)-1:0] seq;
  logic [CHUNKS-1:0]        listed;
  logic [4*CW-1:0]          tail;
  logic [6:0]               free_count;
  logic [4*7-1:0]           held_count;

  logic [CHUNKS*8-1:0]      entry_valid;
  logic [CHUNKS*8-1:0]      entry_ready;
  logic [CHUNKS*8-1:0]      entry_exc;
  logic [CHUNKS*8-1:0]      entry_rp;

  logic [1:0]               leave_valid;
  logic [2*CW-1:0]          leave_chunk;
  logic                     exception_valid;
  logic [1:0]               exception_thread;
  logic [TW-1:0]            exception_tag;
  logic [3:0]               head_valid;
  logic [4*CW-1:0]          head_chunk;
  logic [4*3-1:0]           head_offset;

  logic [3:0]               retire_hold;
  logic [3:0]               flush_busy;
  logic [3:0]               squash_valid;
  logic [4*CW-1:0]          squash_chunk;
  logic [3:0]               squash_incl;
  logic [4*(CW+1)-1:0]      squash_seq;
  logic [CHUNKS*8-1:0]      squash_lanes;
  logic [CHUNKS-1:0]        squash_leave;
  logic [CHUNKS-1:0]        squash_hold;
  logic [CHUNKS-1:0]        squash_touch;
  logic [3:0]               drain_done;
  logic                     walk_step;
  logic [CW-1:0]            walk_chunk;
  logic [8*32-1:0]          walk_words;

  logic [1:0]               read_group_valid;
  logic [2*CW-1:0]          read_head;
  logic [2*CW-1:0]          read_next;
  logic [2*3-1:0]           read_offset;
  logic [2*8*64-1:0]        read_payload;
  logic [2*128-1:0]         read_pc;

  // ALLOCATOR
  rob_alloc #(
    .CHUNKS (CHUNKS),
    .CW     (CW)
  ) u_alloc (
    .clk_core        (clk_core),
    .core_clear      (core_clear),
    .scan_en         (scan_en),
    .disp_valid      (disp_valid),
    .disp_thread     (disp_thread),
    .disp_count      (disp_count),
    .disp_payload    (disp_payload),
    .disp_recovery   (disp_recovery),
    .disp_pc         (disp_pc),
    .disp_ready      (disp_ready),
    .disp_tag        (disp_tag),
    .cfg_valid       (cfg_valid),
    .cfg_enable      (cfg_enable),
    .cfg_quota       (cfg_quota),
    .bundle_valid    (bundle_valid),
    .bundle_thread   (bundle_thread),
    .bundle_chunk    (bundle_chunk),
    .bundle_hot      (bundle_hot),
    .bundle_count    (bundle_count),
    .bundle_squashed (bundle_squashed),
    .bundle_payload  (bundle_payload),
    .bundle_recovery (bundle_recovery),
    .bundle_pc       (bundle_pc),
    .append_valid    (append_valid),
    .flush_busy      (flush_busy),
    .squash_valid    (squash_valid),
    .squash_chunk    (squash_chunk),
    .squash_incl     (squash_incl),
    .squash_seq      (squash_seq),
    .squash_leave    (squash_leave),
    .squash_hold     (squash_hold),
    .drain_done      (drain_done),
    .walk_step       (walk_step),
    .walk_chunk      (walk_chunk),
    .thread_listed   (head_valid),
    .leave_valid     (leave_valid),
    .leave_chunk     (leave_chunk),
    .link            (link),
    .prev            (prev),
    .owner           (owner),
    .seq             (seq),
    .listed          (listed),
    .tail            (tail),
    .free_count      (free_count),
    .held_count      (held_count)
  );

  // COMPLETION TRACKER
  rob_complete #(
    .CHUNKS (CHUNKS),
    .CW     (CW)
  ) u_complete (
    .clk_core       (clk_core),
    .core_clear     (core_clear),
    .scan_en        (scan_en),
    .cmpl_valid     (cmpl_valid),
    .cmpl_tag       (cmpl_tag),
    .cmpl_exc       (cmpl_exc),
    .alloc_valid    (bundle_valid),
    .alloc_squashed (bundle_squashed),
    .alloc_hot      (bundle_hot),
    .alloc_count    (bundle_count),
    .squash_lanes   (squash_lanes),
    .squash_touch   (squash_touch),
    .walk_step      (walk_step),
    .walk_chunk     (walk_chunk),
    .entry_valid    (entry_valid),
    .entry_ready    (entry_ready),
    .entry_exc      (entry_exc),
    .entry_rp       (entry_rp)
  );

  // RETIRE
  rob_retire #(
    .CHUNKS (CHUNKS),
    .CW     (CW)
  ) u_retire (
    .clk_core         (clk_core),
    .core_clear       (core_clear),
    .scan_en          (scan_en),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_exc        (entry_exc),
    .link             (link),
    .tail             (tail),
    .append_valid     (append_valid),
    .append_thread    (bundle_thread),
    .append_chunk     (bundle_chunk),
    .leave_valid      (leave_valid),
    .leave_chunk      (leave_chunk),
    .retire_hold      (retire_hold),
    .squash_valid     (squash_valid),
    .squash_chunk     (squash_chunk),
    .squash_incl      (squash_incl),
    .exception_valid  (exception_valid),
    .exception_thread (exception_thread),
    .exception_tag    (exception_tag),
    .head_valid       (head_valid),
    .head_chunk       (head_chunk),
    .head_offset      (head_offset),
    .read_group_valid (read_group_valid),
    .read_head        (read_head),
    .read_next        (read_next),
    .read_offset      (read_offset),
    .read_payload     (read_payload),
    .read_pc          (read_pc),
    .ret_valid        (ret_valid),
    .ret_thread       (ret_thread),
    .ret_tag          (ret_tag),
    .ret_payload      (ret_payload),
    .ret_group        (ret_group),
    .ret_next         (ret_next),
    .ret_pc_head      (ret_pc_head),
    .ret_pc_next      (ret_pc_next)
  );

  // FLUSH AND RECOVERY
  rob_flush #(
    .CHUNKS (CHUNKS),
    .CW     (CW)
  ) u_flush (
    .clk_core         (clk_core),
    .core_clear       (core_clear),
    .scan_en          (scan_en),
    .mp_valid         (mp_valid),
    .mp_thread        (mp_thread),
    .mp_tag           (mp_tag),
    .flush_valid      (flush_valid),
    .flush_tag        (flush_tag),
    .flush_incl       (flush_incl),
    .exception_valid  (exception_valid),
    .exception_thread (exception_thread),
    .exception_tag    (exception_tag),
    .ret_exc_valid    (ret_exc_valid),
    .ret_exc_thread   (ret_exc_thread),
    .ret_exc_tag      (ret_exc_tag),
    .rcv_valid        (rcv_valid),
    .rcv_thread       (rcv_thread),
    .rcv_chunk        (rcv_chunk),
    .rcv_lane_valid   (rcv_lane_valid),
    .rcv_word         (rcv_word),
    .rcv_last         (rcv_last),
    .entry_valid      (entry_valid),
    .entry_rp         (entry_rp),
    .prev             (prev),
    .owner            (owner),
    .seq              (seq),
    .listed           (listed),
    .tail             (tail),
    .bundle_valid     (bundle_valid),
    .bundle_thread    (bundle_thread),
    .bundle_chunk     (bundle_chunk),
    .head_chunk       (head_chunk),
    .head_offset      (head_offset),
    .retire_hold      (retire_hold),
    .flush_busy       (flush_busy),
    .squash_valid     (squash_valid),
    .squash_chunk     (squash_chunk),
    .squash_incl      (squash_incl),
    .squash_seq       (squash_seq),
    .squash_lanes     (squash_lanes),
    .squash_leave     (squash_leave),
    .squash_hold      (squash_hold),
    .squash_touch     (squash_touch),
    .drain_done       (drain_done),
    .walk_step        (walk_step),
    .walk_chunk       (walk_chunk),
    .walk_words       (walk_words)
  );

  // MACROS
  rob_banks #(
    .CHUNKS (CHUNKS),
    .CW     (CW)
  ) u_banks (
    .clk_core         (clk_core),
    .core_clear       (core_clear),
    .scan_en          (scan_en),
    .write_en         (bundle_valid),
    .write_chunk      (bundle_chunk),
    .write_payload    (bundle_payload),
    .write_recovery   (bundle_recovery),
    .write_pc         (bundle_pc),
    .read_group_valid (read_group_valid),
    .read_head        (read_head),
    .read_next        (read_next),
    .read_offset      (read_offset),
    .read_payload     (read_payload),
    .read_pc          (read_pc),
    .walk_read        (walk_step),
    .walk_chunk       (walk_chunk),
    .walk_words       (walk_words),
    .pc_valid         (pc_valid),
    .pc_chunk         (pc_chunk),
    .pc_rvalid        (pc_rvalid),
    .pc_data          (pc_data)
  );

  // RING NODE
  rob_ring #(
    .CHUNKS (CHUNKS),
    .CW     (CW)
  ) u_ring (
    .clk_ring       (clk_ring),
    .ring_clear     (ring_clear),
    .clk_core       (clk_core),
    .core_clear     (core_clear),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .cfg_valid      (cfg_valid),
    .cfg_enable     (cfg_enable),
    .cfg_quota      (cfg_quota),
    .dbg_free       (free_count),
    .dbg_held       (held_count),
    .dbg_head       (head_chunk),
    .dbg_tail       (tail),
    .dbg_listed     (head_valid)
  );

endmodule
