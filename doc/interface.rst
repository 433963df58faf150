Cunurana-ROB interface
======================

This is what the block's neighbours see: every port, every ring register, the
latency of each transfer and the outcome wherever two requests meet on one
entry, chunk, row or resource. Widths are at ``CHUNKS`` = 64, where a chunk
number has 6 bits and a tag 9 (chunk in bits 8:3, lane in bits 2:0). Buses of
several fields pack field i at bits ``[W*i+W-1 : W*i]``.

Cycles are counted on ``clk_core``: "cycle n" lies between rising edges n and
n+1. All core ports are sampled and driven on the rising edge of ``clk_core``,
the ring ports on that of ``clk_ring``.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

==============  ====  ======  ==================================================
port            dir   width   meaning
==============  ====  ======  ==================================================
``clk_core``    in    1       core clock, 1.05 GHz
``clk_ring``    in    1       ring clock, 200 MHz, asynchronous to ``clk_core``
``rst_core_n``  in    1       core reset, active low, asynchronous assertion
``rst_ring_n``  in    1       ring reset, active low, asynchronous assertion
``scan_en``     in    1       scan shift enable; 0 in operation
``scan_in``     in    17      chain inputs; 15:0 core chains, 16 the ring chain
``scan_out``    out   17      chain outputs
==============  ====  ======  ==================================================

Dispatch (north)
~~~~~~~~~~~~~~~~

=================  ====  =====  ===============================================
port               dir   width  meaning
=================  ====  =====  ===============================================
``disp_valid``     in    1      a chunk is offered this cycle
``disp_thread``    in    2      its thread
``disp_count``     in    4      entries in it: lanes below the count hold
                                instructions (0 gives an empty chunk, 8 to 15
                                a full one)
``disp_payload``   in    512    retire payload of lane L at bits 64L+63:64L
``disp_recovery``  in    256    recovery word of lane L at bits 32L+31:32L
``disp_pc``        in    128    the chunk's PC record (fetch PC and predicted
                                next fetch PC); opaque to the block
``disp_ready``     out   4      one bit a thread: a chunk of that thread is
                                taken this cycle
``disp_tag``       out   6      the chunk that a transfer in this cycle takes
=================  ====  =====  ===============================================

A transfer happens in cycle n when ``disp_valid`` is high and
``disp_ready[disp_thread]`` is high. Its entries' tags are ``{disp_tag, lane}``.
The payload word (destination, new and old physical register, queue index and
PC offset) and the recovery word are carried unchanged.

``disp_ready[t]`` in cycle n+1 is high exactly when, at the end of cycle n, the
core is out of reset, a configuration has arrived since the last core reset,
thread t is enabled, thread t has no flush in progress (see below), its chunk
count plus ``disp_ready[t]`` of cycle n is below its quota, and the chunks free
and not accepted, less one if any ``disp_ready`` bit is high in cycle n, are at
least one. A chunk counts for its thread from its transfer until it returns to
the pool.

In the metal-only revision A1, ``disp_ready[t]`` in cycle n+1 also needs the
allocation guard to hold: the chunks free and not accepted, less one if any
``disp_ready`` bit is high in cycle n, must be at least one plus the number of
other threads that are idle. A thread is idle when it is enabled and holds no
chunk. The idle count of the offer for cycle n+1 takes the chunks held at the
end of cycle n but the enables in force at the end of cycle n-1, so a change
of the enables reaches the guard one core cycle after it reaches the thread's
own offer. With new enables in force from cycle m, a newly enabled thread's
offer can rise in cycle m+1, and the guard keeps a chunk for it (while it
holds none) in the offers of cycle m+2 on; a disabled thread's offer falls in
cycle m+1, and the guard stops keeping a chunk for it from cycle m+2.

``disp_tag`` in cycle n+1 is the lowest-numbered chunk that was in the pool in
cycle n, other than the chunk taken at edge n and, if a ``disp_ready`` bit was
high in cycle n, ``disp_tag`` of cycle n. It carries meaning only while some
``disp_ready`` bit is high.

A thread has a flush in progress from the cycle after its report or exception
is captured (cycle r+1 below) through the cycle that shows the last beat of its
recovery walk, or until stage 1 or 2 drops the report. A report that stage 1
drops still holds its thread's retire in cycle r+1 and withdraws its offer for
cycle r+2.

Completion (south)
~~~~~~~~~~~~~~~~~~

==============  ====  =====  ====================================================
port            dir   width  meaning
==============  ====  =====  ====================================================
``cmpl_valid``  in    12     one bit a port
``cmpl_tag``    in    108    9 bits a port
``cmpl_exc``    in    12     the entry completed with an exception
==============  ====  =====  ====================================================

A completion in cycle n marks its entry done at edge n+2, and its exception
bit too when ``cmpl_exc`` is high.

Mispredict (south)
~~~~~~~~~~~~~~~~~~

=============  ====  =====  ====================================================
port           dir   width  meaning
=============  ====  =====  ====================================================
``mp_valid``   in    2      one bit a report port
``mp_thread``  in    4      2 bits a port
``mp_tag``     in    18     9 bits a port: the mispredicted branch
=============  ====  =====  ====================================================

A report flushes everything of its thread younger than the branch; the branch
itself stays. A report in cycle r whose entry is valid and owned by its thread,
and that no older flush of its thread beats, is broadcast in cycle r+3.

Flush (south)
~~~~~~~~~~~~~

===============  ====  =====  ===================================================
port             dir   width  meaning
===============  ====  =====  ===================================================
``flush_valid``  out   4      one slot a thread; high for one cycle a broadcast
``flush_tag``    out   36     9 bits a slot: the flush point
``flush_incl``   out   4      the flush point itself is squashed (exceptions)
===============  ====  =====  ===================================================

After a broadcast, every entry of the thread younger than the flush point (and
the point itself when inclusive) is squashed: it will not retire, and its
recovery word is sent on ``rcv_``. Up to four slots can be high in one cycle.

Retire (north)
~~~~~~~~~~~~~~

==================  ====  =====  ==============================================
port                dir   width  meaning
==================  ====  =====  ==============================================
``ret_valid``       out   8      slot i retires an entry
``ret_thread``      out   16     2 bits a slot
``ret_tag``         out   72     9 bits a slot
``ret_payload``     out   512    64 bits a slot: the dispatched payload word
``ret_group``       out   8      the slot's group (0 or 1)
``ret_next``        out   8      the slot's entry lies in the chunk after its
                                 group's head: its PC record is
                                 ``ret_pc_next``, else ``ret_pc_head``
``ret_pc_head``     out   256    128 bits a group: PC record of the head chunk
``ret_pc_next``     out   256    128 bits a group: PC record of the next chunk
``ret_exc_valid``   out   1      the head entry of a thread has an exception
``ret_exc_thread``  out   2      its thread
``ret_exc_tag``     out   9      its tag
==================  ====  =====  ==============================================

Up to eight entries retire a cycle, from at most two threads, one thread a
group. Within a thread, entries retire in program order, across cycles and in
ascending slot order within a cycle. Group 0 fills slots from 0 upward and
group 1 the slots after it. A slot of a lane that holds no instruction
(above the dispatched count, or squashed in a chunk that stays) can be used with
its valid bit low. Fields of slots with valid low carry no meaning, nor do the
PC records of a group with no valid slot.

An entry completed with an exception does not retire. When it is the oldest
entry of its thread, ``ret_exc_valid`` shows it, and an inclusive flush of its
thread at its tag is broadcast in the same cycle. At most one exception is shown
a cycle; a second thread's waits for a later cycle. Entries of the thread older
than it retire before.

Recovery (north)
~~~~~~~~~~~~~~~~

===================  ====  =====  =============================================
port                 dir   width  meaning
===================  ====  =====  =============================================
``rcv_valid``        out   1      a beat of a recovery walk
``rcv_thread``       out   2      its thread
``rcv_chunk``        out   6      the chunk it reads
``rcv_lane_valid``   out   8      lanes whose recovery word is to be undone
``rcv_word``         out   256    32 bits a lane: the dispatched recovery words
``rcv_last``         out   1      the final beat of the walk
===================  ====  =====  =============================================

After a broadcast, a walk for the thread sends one beat a chunk, from the
youngest squashed chunk to the chunk of the flush point, following the thread's
order backwards. A beat's lane valids are exactly the entries that the
thread's flushes squashed while they held an instruction, and that no earlier
beat sent. Every squashed instruction is sent exactly once. A beat may have no
lane valid (the flush point was the last entry of its chunk). One walk runs at
a time. Walks of different threads start in round-robin order: after a walk
of thread t, the next walk goes to the first thread with a walk queued among
t+1, t+2, t+3 and t (modulo 4), and after a core reset the order starts at
thread 0. A queued walk therefore waits for at most one walk of each other
thread.

PC read (south)
~~~~~~~~~~~~~~~

=============  ====  =====  ====================================================
port           dir   width  meaning
=============  ====  =====  ====================================================
``pc_valid``   in    2      one bit a read port
``pc_chunk``   in    12     6 bits a port
``pc_rvalid``  out   2      the answer of port i
``pc_data``    out   256    128 bits a port: the chunk's PC record
=============  ====  =====  ====================================================

A read in cycle n is answered in cycle n+3. The record is the one dispatched
with the chunk, for a chunk whose transfer came in cycle n-1 or earlier and
which has not returned to the pool. Any other read returns an undefined record.

Ring (east)
~~~~~~~~~~~

==================  ====  =====  ==============================================
port                dir   width  meaning
==================  ====  =====  ==============================================
``ring_in_valid``   in    1      a packet arrives
``ring_in_write``   in    1      write (1) or read (0)
``ring_in_node``    in    6      hops left; 0 is this node, all ones an answer
``ring_in_addr``    in    4      register address
``ring_in_data``    in    32     write data, or the read answer
``ring_out_*``      out   same   the packet passed on, one ``clk_ring`` cycle
                                 later
==================  ====  =====  ==============================================

A packet with node 0 is for this node. A read leaves with the register's value
in its data and node all ones; a write is applied at the edge that takes it and
leaves unchanged but with node all ones. A packet with node all ones passes
unchanged. Any other packet passes with its node decremented.

Ring registers
--------------

======  ==========  ====  ==========  ============================================
addr    name        acc   reset       fields
======  ==========  ====  ==========  ============================================
0       CONTROL     rw    0xF         3:0 thread enables; 31:4 reserved, read 0
1-4     QUOTA0-3    rw    ``CHUNKS``  6:0 chunks a thread may hold (values above
                                      ``CHUNKS`` act as ``CHUNKS``); 31:7 read 0
8       FREE        ro    0           6:0 chunks in the pool, not accepted
9-12    THREAD0-3   ro    0           6:0 chunks held; 13:8 head chunk; 21:16 tail
                                      chunk; 24 holds a listed chunk; 13:8 and
                                      21:16 carry meaning only while bit 24 is set
others  --          --    0           read 0, writes ignored
======  ==========  ====  ==========  ============================================

Writes to read-only registers are ignored. A written enable or quota is in
force in the core within 10 ring cycles of the edge that takes the write. The
core cycle in which it takes force is not given, and a user must not rely on
one: the transfer enters the core through a two-flop synchronizer, whose delay
in silicon varies by a core cycle with the phase of the two clocks. A
value written while the core is in reset is in force within 20 ring cycles of
the end of that reset, since the first configuration after the reset may still
carry the values from before the write. The
read-only registers are snapshots of the core, at most 12 ring cycles old while
the core runs. They keep their last values while the core is in reset, and show
the cleared core within 10 ring cycles after it. After a ring reset they read 0
until the first snapshot arrives, within 10 ring cycles.

The metal-only revision A1 gives CONTROL bit 4 a meaning: when it is set,
retire takes entries from one thread a cycle, the first of the two that it
would otherwise pick, still up to eight entries. It resets to 0, reads back as
written, and reaches the core at the same edge as the enables and quotas of
the same write, within the same bounds. In A0 the bit reads 0.

A quota written below what a thread holds takes nothing away: the thread is
not offered chunks until its count falls below the quota. An enable of 0 stops
offers to the thread; its chunks retire normally.

Resets
------

Each reset is asserted asynchronously and released at the clock of its own
domain. The core domain is held cleared from the third ``clk_core`` edge after
``rst_core_n`` falls, and resumes at the fifth edge after it rises: a request
in the cycle that ends at that edge is taken. The ring domain does the same on
``clk_ring``. Bounds after a reset count from the rise of ``rst_core_n`` or
``rst_ring_n``.

=================  ========================================================
reset alone        what the ports do
=================  ========================================================
``rst_core_n``     ``disp_ready``, ``ret_valid``, ``ret_exc_valid``,
                   ``rcv_valid``, ``rcv_last``, ``flush_valid`` and
                   ``pc_rvalid`` are 0, and ``disp_tag`` is known whenever a
                   ``disp_ready`` bit is high.
                   Completions, reports, PC reads and dispatches are ignored.
                   Every chunk returns to the pool and every thread is empty.
                   The ring answers from its own registers, and writes to them
                   are kept. After the reset ``disp_ready`` stays 0 until the
                   first configuration arrives, within 10 ring cycles.
``rst_ring_n``     ring packets are neither taken nor passed, and
                   ``ring_out_valid`` is 0. The ring registers return to their
                   reset values. The core keeps its last configuration and
                   runs on; after the reset the ring sends its reset values,
                   which are in force within 10 ring cycles.
=================  ========================================================

In the first cycle after a reset ends the ports behave as in operation: a ring
packet is taken, a completion or report is checked against the (empty) window
and ignored, and ``disp_ready`` is 0 until a configuration has arrived.

Where requests meet
-------------------

================================================  ==============================
case                                              outcome
================================================  ==============================
two completion ports on one tag, one cycle        both apply; the exception bit
                                                  is the OR
completion and flush on one entry, one cycle      the entry is squashed; the
                                                  completion has no effect
completion or report to an entry that is not      ignored (a report still
valid (never dispatched, above the count,         holds retire and withdraws an
squashed, retired)                                offer; see Dispatch)
report whose thread does not own the chunk        ignored (it still holds
                                                  retire and withdraws an
                                                  offer; see Dispatch)
two reports for one thread, one cycle             the older is broadcast; the
                                                  younger is dropped (see
                                                  Dispatch)
two reports for two threads, one cycle            both broadcast in cycle r+3,
                                                  each in its own slot
report older than a flush of its thread that      both broadcast, the later one
is in stage 2, or broadcast with its walk         squashing more; one walk
pending                                           covers both
report younger than a flush of its thread in      dropped (its entry is
stage 1, stage 2 or already broadcast             squashed, or the older wins;
                                                  see Dispatch)
mispredicted branch's completion against its      the completion must not
report                                            arrive before the report; the
                                                  same cycle is allowed. The
                                                  branch and all younger
                                                  entries do not retire before
                                                  the broadcast
dispatch and a boundary crossing of one thread    the head moves into the new
in one cycle                                      chunk without a stall
retire, flush and dispatch of one thread in one   retire of the thread is held
cycle                                             from cycle r+1 to r+2; a
                                                  dispatch accepted up to cycle
                                                  r+1 is squashed with the
                                                  flush; none is offered from
                                                  cycle r+2
exception at a head with a flush of its thread    the flush goes first; if the
pending                                           entry survives, its exception
                                                  is taken after the squash
exception and a report of one thread, one cycle   the exception wins (it is
                                                  older)
completion to a squashed entry up to 8 cycles     ignored; the chunk is held
after the broadcast, or a report                  out of the pool for the drain
                                                  time
macro row read and written in one cycle           cannot happen for retire or
                                                  walk; a PC read of a chunk
                                                  not yet written is undefined
quota written below what a thread holds           no offer until its count falls
                                                  below the quota
ring access during a core reset                   answered from the ring
                                                  registers; writes kept and
                                                  sent after the reset
ring access during a ring reset                   dropped, not passed on
first cycle after either reset                    as in operation (see Resets)
two threads want the retire slots                 at most two threads a cycle,
                                                  round robin; the order
                                                  between threads is free
two threads' walks pending                        one at a time, round robin;
                                                  a queued walk waits for at
                                                  most one walk of each other
                                                  thread
================================================  ==============================

Rules for the neighbours
------------------------

- A mispredicted branch's completion must not arrive before its report.
- An entry completes in one cycle at most, on one or more ports, and never
  after it has retired, since its chunk can hold another instruction by then.
- The execution cluster drops squashed work within 8 cycles of the broadcast:
  no completion or report of a squashed entry arrives in cycle b+8 or later for
  a broadcast in cycle b.
- ``disp_count`` of a thread's chunk counts its instructions in program order
  from lane 0.
- ``scan_en`` is 0 in operation.
