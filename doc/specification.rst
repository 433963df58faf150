Cunurana-ROB specification
==========================

Cunurana-ROB is the reorder buffer shared by the four threads of the server
core. Its window is ``CHUNKS`` chunks of eight entries. Dispatch takes a whole
chunk at a time, and each thread keeps its chunks as a linked list, so a busy
thread can hold most of the window while an idle one holds none. Why a shared
window beats a partitioned one is argued in "Simultaneous Multithreading and
the Slots It Fills" (section "Which structures are replicated") and in "A
Realistic Study on Multithreaded Superscalar Processor Design" (section 1).

The block is one flat level, ``rob``, hardened in ASAP7 at 1.05 GHz with 28
register-file macros. The ports, registers and the order of colliding requests
are in the interface document. This document describes how the block does it,
cycle by cycle, and derives the sizes and margins of the layout.

Parameters
----------

=================  ========  ==========================================
name               value     meaning
=================  ========  ==========================================
``CHUNKS``         64        chunks in the window (accepted range 32 to 64)
``LANES``          8         entries in a chunk, fixed
``THREADS``        4         fixed
completion ports   12        fixed
chunk number       6 bits    ``$clog2(CHUNKS)``
tag                9 bits    chunk number and lane (lane in bits 2:0)
sequence number    7 bits    per chunk, counted per thread modulo ``2*CHUNKS``
=================  ========  ==========================================

Cycles are counted from rising edges of ``clk_core``. "Edge n" is the rising
edge that ends cycle n-1 and begins cycle n. A value "in cycle n" is the value
of a port or register between edge n and edge n+1.

Units
-----

======================  ===================================================
module                  contents
======================  ===================================================
``rob_alloc``           free-pool bitmap, next-chunk offer (``disp_ready``,
                        ``disp_tag``), per-thread tail, forward and backward
                        link tables, per-chunk owner, sequence number and
                        state, per-thread chunk count, quota and enable,
                        dispatch bundle registers
``rob_complete``        valid, done, exception and recovery-pending bit of
                        each entry, in flops, written by the 12 completion
                        ports, by allocation and by the squash
``rob_retire``          per-thread head state, the pick of two threads, the
                        head advance loop and the retire output pipeline
``rob_flush``           report capture, age comparison, exception entry,
                        the flush broadcast, the squash, the drain timers and
                        the recovery walk
``rob_banks``           the 28 macros with their write and read pipelines,
                        and the PC read ports
``rob_ring``            the ring node on ``clk_ring``, its registers, and the
                        crossings to and from the core domain
``rob_sram``            wrapper of one ``fakeregfile_64x64``
``rob_clock_gate``      wrapper of the integrated clock gate
``rob_sync``            two-flop synchronizer
``rob_reset_sync``      reset synchronizer and reset pipeline
======================  ===================================================

Per-chunk and per-entry state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each chunk has these fields:

==============  =========================================================
field           meaning
==============  =========================================================
free            in the pool; may be offered
owner           thread that holds it (2 bits)
seq             allocation order within its thread
link            next chunk of the same thread (forward link)
prev            previous chunk of the same thread (backward link)
listed          part of its thread's list (not yet retired, not squashed)
drain           squashed recently; held until its thread's drain timer ends
==============  =========================================================

Each entry has four bits:

==============  =========================================================
bit             meaning
==============  =========================================================
valid           holds an instruction that has not been squashed
done            completed; an entry that holds no instruction is done
exc             completed with an exception (only while valid)
rp              recovery pending: squashed while valid, not yet walked
==============  =========================================================

Allocation writes the entries of a chunk with ``valid`` set and ``done``
clear for lanes below the dispatched count, and ``valid`` clear and ``done``
set for the others. ``exc`` and ``rp`` are cleared.

Dispatch and the tag
~~~~~~~~~~~~~~~~~~~~

``disp_ready`` and ``disp_tag`` leave from flops and are computed one cycle
ahead. The allocator keeps three named registers beside this logic, which the
allocation guard of the respin also reads:

- ``avail_q``: chunks in the pool that have not been accepted. It drops by one
  at each accept edge and rises by the number of chunks returned.
- ``empty_q[t]``: thread t holds no chunk (its count is zero).
- ``idle_q[t]``: thread t is enabled and holds no chunk. It is registered from
  the enables and the next count, so it follows a change of the enables one
  core cycle later.
- the thread enables of the current configuration.

Nothing in this revision reads ``empty_q`` or ``idle_q``, so both carry the
keep attribute.

A chunk counts toward its thread from its accept edge until it returns to the
pool, so squashed chunks still held for the drain or the walk count too.

In cycle n the allocator computes the offer for cycle n+1. Thread t is ready
in cycle n+1 when all of these hold at the end of cycle n:

- the core is out of reset and a complete configuration has arrived;
- thread t is enabled;
- thread t has no report or exception in stages 1 and 2 of the flush
  pipeline, and no recovery walk pending or running;
- its count plus ``disp_ready[t]`` of cycle n is below its quota;
- ``avail_q`` minus one, if any ``disp_ready`` bit is high in cycle n, is at
  least one.

The offer of cycle n may be taken, so it counts as taken when cycle n+1 is
planned. A pool with one chunk left is therefore offered every second cycle,
and a thread one chunk below its quota likewise.

``disp_tag`` in cycle n+1 is the lowest-numbered chunk that is free, is not
the chunk accepted at edge n, and is not ``disp_tag`` of cycle n if any
``disp_ready`` bit was high then.

A transfer in cycle n (``disp_valid`` with ``disp_ready[disp_thread]``) is
captured at edge n+1 into the dispatch bundle registers, with the tag. In
cycle n+1 the allocation is applied, and at edge n+2:

- the chunk leaves the free bitmap, takes the thread as owner and the
  thread's next sequence number;
- ``prev`` of the chunk is the thread's tail, ``link`` of the tail is the
  chunk, and the chunk becomes the tail (and the head, if the thread held
  none). A thread that holds no listed chunk has a stale tail, which may
  belong to another thread by then, so its link is not written;
- its entries are written as above;
- all 28 macros write the chunk's row from the bundle registers.

Completion
~~~~~~~~~~

The 12 ports are captured at the edge that ends their cycle, next to the south
pins. In the next cycle each captured tag is decoded and at the edge after
that ``done`` is set for every entry that a valid port names. ``exc`` is set as
well when that port's exception bit is high and the entry is valid. Two ports
on one tag both take effect. A completion of an entry that is not valid
changes nothing visible: the entry is already done. A completion applied at the
same edge as the entry's allocation loses to the allocation.

The clock of each chunk's 32 entry bits is gated. Its enable is the OR of an
allocation of the chunk, a completion into it, a squash in it and a walk step
on it, and it is forced on while the core is in reset.

Head advance
~~~~~~~~~~~~

Each thread keeps in ``rob_retire`` its head chunk H, the head offset o (the
oldest unretired lane), the chunk N after H, a flag that N is listed, and a
flag that the thread holds any listed chunk. The window of a thread is the
eight entries that start at H.o: lanes o to 7 of H, then lanes 0 to o-1 of N
while N is listed. The flag that N is listed is a register, so a chunk appended
in a cycle adds no entry to that cycle's window.

Two threads are picked a cycle ahead into registers ``pick0`` and ``pick1``.
The pick is round robin among threads that hold a listed chunk and are not held
by the flush pipeline: ``pick0`` is the first such thread from a rotating
pointer, ``pick1`` the next one after it, and the pointer moves past
``pick0``. A respin may clear the valid bit of ``pick1`` on the input of its
register, which keeps the gate out of the loop.

The loop, in one cycle and fed only from flops:

1. For every thread, the ready bits of H and N are selected from the done,
   valid and exc bits (an entry is ready when done and not valid with exc),
   and the number of ready entries in a row from H.o is counted, up to 8.
   This runs for all four threads in parallel.
2. ``pick0`` retires its count. ``pick1`` retires its count, limited to 8
   minus that of ``pick0``. A held thread retires nothing.
3. A thread whose count takes it past lane 7 of H moves its head to N, with
   the new offset, and N becomes ``link[N]``. The link table is read at N from
   the edge, in parallel with steps 1 and 2. When the allocator writes
   ``link[N]`` in the same cycle (N was the tail), the written chunk is taken
   instead (forwarding). N is listed when N was not the tail, or a chunk was
   appended to it in the same cycle.
4. A thread that retires lane 7 of H while N is not listed leaves H. Its new
   head is the chunk appended in this cycle, if any; otherwise it holds no
   listed chunk.
5. A chunk whose last lane retires leaves the list.

An entry that holds no instruction is ready, takes its lane's slot and leaves
with its slot's valid bit low. A thread's retire therefore crosses at most one
chunk boundary a cycle.

The exception check runs beside the loop: when a picked thread that is not held
has a ready-blocking entry at H.o that is valid, done and exc, the entry is
passed to the flush pipeline as an exception (stage 1) at the end of the cycle.
Entries ahead of it in the window have retired in earlier cycles.

Retire output
~~~~~~~~~~~~~

The loop's decision in cycle n is registered at edge n+1 with, for each slot,
the thread, tag, and whether the entry lies in H or N. In cycle n+1 the lane
banks are addressed: copy 0 for ``pick0`` and copy 1 for ``pick1``, lane bank L
at H when L is at least o and at N otherwise. Chunk PC copies 2 and 3 are
addressed at H when o is 0, else at N. The macros sample at edge n+2 and their
words are registered at edge n+3, when ``ret_`` shows the retired entries.

Each thread keeps its head chunk's PC record in flops. It is loaded at the
output stage from the PC copy's word when that word is the record of the
thread's new head: after a cycle at offset 0 (the copy read H) or after a
crossing (the copy read N, the new head). The record of the head is then in
flops whenever o is above 0, which is when a window spans two chunks. The
output gives each group both records (``ret_pc_head`` and ``ret_pc_next``),
and each slot says which one is its own.

Rows that a retire decision reads are never rewritten before the read: a chunk
leaves the list at edge n+1 at the earliest, returns to the pool at edge n+2,
is offered from cycle n+3 and written at edge n+5 at the earliest, after the
read at edge n+2.

Mispredict reports and the flush broadcast
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==================================================================
cycle      action
=========  ==================================================================
r          report on ``mp_`` (arrives at 65% of the period)
r+1        stage 1: the report is in the capture flops (edge r+1). Its entry
           must be valid, its chunk listed and owned by the thread, and its
           lane not below the head offset when the chunk is the head (retired
           lanes keep their valid bits until the chunk is written again). Its sequence
           number is read. Two reports of one thread are compared, and each
           report against an exception of the thread and against the stage 2
           candidate of the thread. The oldest wins. The thread's retire is
           held and its dispatch offer for cycle r+2 is withdrawn.
r+2        stage 2: the winner is the thread's candidate (edge r+2). The squash
           is computed: the entries of the thread younger than the tag (and the
           tag itself when inclusive), in listed chunks. Retire stays held.
r+3        broadcast: ``flush_valid[t]``, ``flush_tag`` and ``flush_incl``
           leave from flops loaded at edge r+3. The squash is applied at
           the same edge.
=========  ==================================================================

A report therefore leaves as a broadcast exactly two cycles after capture and
three cycles after it arrives. Each thread has its own broadcast slot, so
reports for different threads never wait for each other.

Exceptions enter at stage 1, from the exception check of the head loop, with
the inclusive flag set. One exception a cycle enters: that of ``pick0``, else
that of ``pick1``. The other is found again when its thread is next picked.
Only exceptions are inclusive, and they lie at the head, so an inclusive flush
empties its thread. The head is the thread's oldest entry, so an
exception wins against any report of its thread. The retire bus shows the
exception (``ret_exc_``) in the same cycle as its broadcast.

At the squash edge, for the flushing thread t with tag (c, l):

- every listed chunk of t whose sequence number is younger than that of c is
  squashed whole: its valid lanes set ``rp``, all lanes clear ``valid`` and
  ``exc`` and set ``done``, the chunk leaves the list and sets ``drain``;
- in chunk c, the lanes above l (from l when inclusive) are squashed the same
  way and c sets ``drain``. c leaves the list as well when no lane of it
  survives (inclusive at the head offset, or inclusive at lane 0);
- a chunk accepted at edge r+2 for thread t, applied at this edge, is applied
  as squashed: it is linked behind the old tail, its valid lanes set ``rp``
  instead of ``valid``, and it is not listed;
- the tail of t becomes c, or ``prev[c]`` when c left the list, and t holds no
  listed chunk when c was the head and left;
- the thread's sequence counter restarts after the new tail, so that the
  listed chunks of a thread always span fewer than ``2*CHUNKS`` numbers and the
  modulo comparison holds;
- the drain timer of t restarts at 8;
- a recovery walk is queued for t from the youngest squashed chunk (the old
  tail, or the chunk applied at this edge) down to c. If a walk of t is already
  queued or running, only its end moves to c.

Dispatch for t is not offered from cycle r+2, so no transfer of t is accepted
after edge r+2. Every transfer of t accepted before is therefore either in a
listed chunk at the squash or applied at the squash edge.

Return of chunks
~~~~~~~~~~~~~~~~

A chunk returns to the pool when it is not listed, its ``drain`` flag is
clear, none of its lanes has ``rp`` set, and its ``walk_wait`` flag is clear.
``walk_wait`` is set for every chunk that a squash touches and cleared when the
walk reads the chunk. It covers chunks with no lane to recover (an empty chunk,
or a flush chunk that lost no instruction), whose ``prev`` link the walk still
follows. The return of all such chunks is
one bitmap write a cycle. A chunk that retires normally returns the cycle
after it leaves the list. A squashed chunk, and a chunk that lost lanes to a
flush and retired, returns at the later of the end of its thread's drain timer
and the walk's read of its row and links.

The drain flag clears when its thread's timer reads 0, so a squashed chunk
returns at edge b+10 at the earliest after a broadcast in cycle b. The drain
timer gives the execution cluster its drain time: a completion or
report of a squashed entry may still arrive in the 8 cycles that follow the
broadcast, and the entry's chunk is out of the pool until then, so such a
request meets an entry that is not valid and is ignored.

Recovery walk
~~~~~~~~~~~~~

One walk runs at a time. Queued threads are served in round-robin order. A
walk of thread t visits its chunks from the youngest squashed chunk down to
the flush chunk, one chunk a cycle, following ``prev``:

=========  ==================================================================
cycle      action
=========  ==================================================================
w          the walk pointer names chunk x. The recovery macros are addressed
           at x. ``rp`` of x is copied into the beat and cleared at edge w+1.
           The pointer moves to ``prev[x]``.
w+1        the macros sample at edge w+1.
w+2        ``rcv_`` shows the beat: thread, chunk x, lane valids (the copied
           ``rp``), the eight recovery words, and ``rcv_last`` on the beat of
           the flush chunk.
=========  ==================================================================

A walk pauses for a cycle in which a further squash of its thread is applied.
A new walk starts one cycle after it is queued, and one idle cycle separates
two walks. The thread stays busy through the cycle in which its final beat is
shown on ``rcv_``, so dispatch can be offered to it again two cycles after that
beat at the earliest.

Ring and crossings
~~~~~~~~~~~~~~~~~~

The ring node is one register stage on ``clk_ring``. A packet whose node field
is 0 is for this node. A packet with node field all ones is an answer and passes
unchanged. Any other packet passes with its node field decremented. Register
writes land in the ring registers at the edge that takes the packet; reads
answer from them.

The configuration (thread enables, quotas and the reserved control bits) crosses
to the core in a four-phase handshake:

1. The ring loads a holding register from its configuration registers and
   raises ``cfg_req``.
2. The core synchronizes ``cfg_req`` through ``rob_sync``. On the first cycle
   that the synchronized request is high and ``cfg_ack`` is low, it loads its
   configuration from the holding register (held stable) and raises ``cfg_ack``.
3. The ring synchronizes ``cfg_ack``, lowers ``cfg_req``, waits for the
   synchronized ``cfg_ack`` to fall, and starts again from step 1.

One round takes six ring cycles and a few core cycles, so a written value is in
force in the core within 10 ring cycles (50 ns) of the edge that takes the
write. The debug values (free chunks, and per thread its count, head, tail and
whether it holds a chunk) cross the other way in the same kind of handshake,
as snapshots, so a ring read never waits for the core. The core keeps its
snapshot request low for 16 core cycles before each rise, so that a request
cut short by a core reset is never taken by the ring while the holding register
reloads. A ring reset sets the ring's snapshot acknowledge, which retires any
request in flight, so the first snapshot after the reset is a fresh one.

The holding register of the configuration has a clock gate that is not forced
on during the ring's clear. Forcing it would reload the word at the clearing
edge while the core may still be capturing it. The register has no clear, so
nothing is lost.

The crossings are qualified: the holding registers are stable while the
request is high, and the capture is enabled only from the synchronized request.
The first stage of each synchronizer stays off the scan chains.

Resets
~~~~~~

Each reset is asserted asynchronously into ``rob_reset_sync``, whose two
asynchronous-reset flops release it at the second edge of its own clock. Their
output then passes two ordinary flops of the same domain. Every synchronous
clear and every forced clock-gate enable is driven from the second of these, so
that the assertion of a reset, as well as its release, reaches the logic at a
clock edge and is timed. Only the two synchronizer flops of each domain are
asynchronous-reset flops, and they stay off the chains.

The core domain holds its logic cleared from the third ``clk_core`` edge after
``rst_core_n`` falls until the fourth edge after it rises. The ring domain
does the same on ``clk_ring``. The interface document lists what each reset
alone does at the ports.

While the ring is in reset the core keeps its last configuration. After a
core reset, ``disp_ready`` stays low until the first complete configuration has
arrived, within 10 ring cycles of the rise of ``rst_core_n`` when the ring is
running.

Memories
--------

All memories are ``fakeregfile_64x64`` macros (64 words of 64 bits, one read
port and one write port, a mask bit per data bit), behind ``rob_sram``. The
row address is the chunk number.

=================  =======  ================================================
group              macros   word and readers
=================  =======  ================================================
retire payload     16       two copies of eight lane banks. A word is the
                            64-bit payload of one entry. Copy 0 serves
                            ``pick0``, copy 1 ``pick1``; each bank has its own
                            read address.
recovery fields    4        two lanes of 32 bits in each word, so a row holds
                            the recovery words of a whole chunk. Read by the
                            recovery walk.
chunk PC           8        four copies of two macros (bits 63:0 and 127:64 of
                            the 128-bit record). Copies 0 and 1 serve the two
                            PC read ports, copies 2 and 3 serve ``pick0`` and
                            ``pick1``.
=================  =======  ================================================

The write mask is tied to all ones. Every macro is written at edge n+2 for a
transfer in cycle n. A row is read only while its chunk is allocated and
written, and written only while the chunk is free of readers (retire output,
walk, and PC reads of chunks the branch units hold), so no row is read and
written at the same edge. A PC read port that names a chunk not yet written
returns an undefined record.

The macro Liberty is typical only. Sign-off times the macros with a 10% derate,
and every macro figure below is an estimate: clock-to-output 218 ps (240 ps
derated), input setup and hold 50 ps.

Clocking
--------

=============  ============  =========================================
clock          period        use
=============  ============  =========================================
``clk_core``   0.952 ns      all logic but the ring node, and the macros
``clk_ring``   5.0 ns        ring node, asynchronous to ``clk_core``
both (shift)   10 ns         scan shift, ``scan_en`` at 1
=============  ============  =========================================

The macros' clock pins sit on an early branch of the ``clk_core`` tree. The
lead over the register tree is sized at the fast corner, where the tree is
fastest. Hold into a macro needs the lead, the launching register's clock to
output and the wire together to cover the macros' 50 ps hold (55 ps with the
10% derate of their typical-only view) and the 8 ps of hold uncertainty. At
FF the register and wire give about 35 ps, so about 20 ps of lead would do.
We aim at 60 ps at FF (``macro_lead_fast``) and accept a band 15 ps under it,
so the lead is at least 45 ps at FF and about 110 ps at SS, and no hold buffer
is needed on a macro input. Runs 007 and 008 measured 51.0 and 53.1 ps at
least at FF, with the worst hold into a macro at +33.5 and +39.5 ps and no
hold buffer on a macro input. The lead must also stay well below about 180 ps
at SS, since the registered read paths then run short. The write and
read-address paths into the macros then keep about 650 ps at SS (952 - 100
lead - 55 setup - 30 uncertainty - 115 launch and wire), and the registered
read paths gain the same 100 ps: 952 - 30 - 240 + 100 = 782 ps for the
rotation and the output flops.

Scan and clock gating
---------------------

Full scan. Flops become scan flops after the floorplan and are stitched by
location after the first global placement, in 16 chains on ``clk_core`` and one
on ``clk_ring``. No chain crosses a domain or ends on a synchronizer's first
stage. ``scan_in`` and ``scan_out`` stand in the RTL, the outputs tied low until
the chains are stitched. ``scan_en`` drives the test enable of every clock gate.

Clock gates (``rob_clock_gate``) cover each chunk's entry bits, the dispatch
bundle registers, the retire and recovery output registers, and the ring
registers.

Timing budgets
--------------

Budgets are shares of the core period and count from the mean clock arrival
at the registers. The figures below are at SS with 30 ps of setup uncertainty
and a setup of about 25 ps.

===============  =========  ===========================================
port             delay      internal path left
===============  =========  ===========================================
``disp_`` in     45%        952 - 428 - 30 - 25 = 469 ps
``disp_`` out    45%        952 - 428 - 30 = 494 ps from the edge
``cmpl_`` in     50%        952 - 476 - 30 - 25 = 421 ps
``ret_`` out     45%        494 ps
``rcv_`` out     45%        494 ps
``pc_`` in       40%        952 - 381 - 30 - 25 = 516 ps
``pc_`` out      45%        494 ps
``mp_`` in       65%        952 - 619 - 30 - 25 = 278 ps
``flush_`` out   65%        952 - 619 - 30 = 303 ps from the edge
``ring_`` in     40%        5000 - 2000 - 30 - 25 = 2945 ps
``ring_`` out    40%        5000 - 2000 - 30 = 2970 ps
===============  =========  ===========================================

Every input is captured in a flop next to its pins, and every output leaves
from a flop. The mispredict capture and broadcast flops sit beside the south
pins, since they keep under 300 ps. The dispatch inputs feed their bundle
registers and the accept, which also updates ``avail_q`` and the thread counts
within the 469 ps.

Each port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, which
stands for 50 um of M4/M5 wire to the neighbouring block (about 7 fF) and two
gate inputs.

The head advance loop has 952 - 30 - 45 (clock to output) - 25 (setup), less 5%
derate, or about 810 ps. Its depth is a 64-to-1 select of eight bits, a count
of ready entries from the offset (a three-level rotation and an eight-input
priority count), a four-to-one pick, the limit of the second thread, and the
next-head multiplexers: about 20 gate levels.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, sized for 62%
utilization at the start (standard cells after scan insertion, plus macros,
over the core area). The plan's estimate was 8,000 um2 of standard cells and
28 x 234 um2 = 6,552 um2 of macros: 14,552 / 0.62 = 23,471 um2, or a core of
about 188 x 125 um. The first placement measured 7,845 um2 of standard cells
after the scan swap and 6,554 um2 of macros, which gives a core target of
23,224 um2. Rounded to whole rows (2.16 um steps of height) and to a width
that keeps every macro column on the site and M5 grid (0.324 um steps), the
core is 186.62 x 124.47 um (23,229 um2, aspect 1.499), with a 4.32 um margin,
so the die is 195.26 x 133.11 um.

The RTL is frozen at commit ``39c0d4c``. The outline is fixed at that freeze as
``core_width`` and ``core_height`` in ``flow/settings.tcl``:

==========  ==============  ==============  ==========
outline     width           height          area
==========  ==============  ==============  ==========
core        186.624 um      124.470 um      23,229 um2
die         195.264 um      133.110 um      25,992 um2
==========  ==============  ==============  ==========

The frozen RTL gives 7,852 um2 of standard cells after the scan swap, so the
starting utilization stays at 62.0%.

The plan counted about 80,000 placed instances. At ``CHUNKS`` = 64, the top of
the accepted range, the frozen RTL gives 51,754 cells from synthesis and
68,101 placed cells in sign-off's count of the routed layout of run 007, which
adds the clock tree, the repair buffers and the spare groups. We plan with
these counts. The block is neither padded nor cut to reach the old estimate.

- North band: the 16 payload macros, the 4 recovery macros and the 4 retire PC
  macros (copies 2 and 3), in two rows of six columns. In each column a
  mirrored macro and an unmirrored one turn their pin edges toward each other
  across a 13.95 um channel. Columns 0 to 3 hold payload lanes 2k and 2k+1,
  copy 0 above copy 1; columns 4 and 5 hold the retire PC copies above the
  recovery macros.
  The dispatch bundle registers sit under them, and the retire and recovery
  output registers along the north edge.
- Middle: the head advance, the allocator and the flush control, between the
  payload macros and the entry bits.
- South band: the 512 entries' bits as an array that the completion port
  registers feed from the south edge, the mispredict capture and broadcast
  flops next to their pins, and the 4 PC read macros (copies 0 and 1) beside the
  PC read pins.
- East edge: the ring node and its crossings, with ``clk_ring`` and
  ``rst_ring_n``.
- West edge: the scan ports, with ``clk_core``, ``rst_core_n`` and
  ``scan_en`` at mid-height.

Pins per edge, at ``CHUNKS`` = 64:

======  =====  ==========================================================
edge    pins   against the tracks
======  =====  ==========================================================
north   2,335  903 dispatch inputs, 10 dispatch outputs, 1,148 retire and
               274 recovery outputs. On 187 um, every second track of M3
               (0.072 um) and M5 (0.096 um) gives 2,592 + 1,944 = 4,536
               places, so the pins take 51% of them.
south   472    completion, mispredict, flush and PC read
east    90     ring in and out, ``clk_ring``, ``rst_ring_n``
west    37     scan, ``clk_core``, ``rst_core_n``
======  =====  ==========================================================

Power
~~~~~

The grid is M1 and M2 rails under the rows, pairs of M5 straps every 5.4 um
that climb to M8 in one via stack of seven cuts, and M8 and M9 straps 1.6 um
wide, a pair every 5.4 um, over the whole block. Over each macro two M5 pairs
join its M4 rails and rise to M8. The M9 straps are the block's supply pins.
M8 and M9 carry power only, so wide and dense straps there cost no signal
tracks. The stacks keep seven cuts whatever the
M8 width, so their M6 and M7 pads block no more tracks than before. Signals use
M2 to M7.

The static drop must stay within 3% of each rail (21 mV at 0.7 V, the typical
corner at which power is computed), with 2.5 mW for each of the 28 macros
(70 mW, 100 mA at 0.7 V) on top of the cells. The drop is computed from the
chip's bumps, in the staggered array that the integration notes require of
the chip: 50 um a net, VSS offset by 25 um in x and y, 16 um pads. Most of the
drop accrued in M8 and M9, which spread each bump's current over the die, so
that is where the grid is strong (run 008 gives the drop by layer). The
platform's view of the register file states an energy on every clock edge
(about 5.8 mW a macro at 1.05 GHz), so sign-off reads a copy without it and
counts the 2.5 mW of the limits alone.

Spare cells
~~~~~~~~~~~

Every 25 um tile holds a spare group of about twelve mixed gates (NAND, NOR,
AOI, OAI, AO, OA, majority, multiplexer and inverter) and two scan flops. On
the core that is 8 x 5 = 40 groups, 560 cells. ASAP7 has no multiplexer
cell, so an AO22 with the group's inverter serves as one. The flops hang on the
nearest free-running leaf of ``clk_core``, and in tiles with ring logic on
``clk_ring`` as well, and are stitched into the chains. Spare inputs are tied
through wires on M2 or above, so a change never touches M1.

Respin hooks
~~~~~~~~~~~~

The metal-only revision A1 adds the allocation guard and the one-thread
retire limit from spare cells alone. A0 keeps what both read:

- ``avail_q``, ``empty_q`` and ``idle_q`` beside the ready logic (see Dispatch
  and the tag). The guard acts on the D inputs of ``ready_q``: thread t is
  offered a chunk only while ``avail_q`` is at least one, plus one if any
  offer stands, plus the number of other threads with ``idle_q`` set.
- ``pick1_valid_q`` in ``rob_retire``. The limit clears its D input, outside
  the head loop.
- the CONTROL write select, the configuration load (``cfg_load``) and capture
  (``cfg_capture``) enables, and both domains' clears in ``rob_ring``.

The limit bit takes three spare flops with a synchronous clear or a load
enable each: CONTROL bit 4 on ``clk_ring``, a holding copy that loads with
``cfg_hold``, and a core copy that captures with the enables. A core flop fed
straight from CONTROL could sample the bit while a ring write changes it, so
the holding copy keeps the crossing qualified. Both changes were tried on the
routed A0 database (runs 006 and 010).

Scan chains
~~~~~~~~~~~

The plan counted about 7,600 core flops and 250 ring flops. Synthesis gives
8,632 flops in all. The four reset synchronizer flops and the four first
stages of the crossing synchronizers stay plain and off the chains. With the
80 spare flops, the 16 core chains hold 531 or 532 flops each and the ring
chain 207. ASAP7's scan flop has only an inverted output, so every flop
inverts the shifted data once.

Stepping B0
-----------

B0 is A1's function, with both respin changes in its RTL, laid out again for a
core clock of 1.2 GHz. It takes A0's place in the chip, with A0's outline,
pins, ports, modes and scan chains. This document holds for B0 except where
this section says otherwise.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk_core`` has a period of 0.833 ns, with 30 ps of setup and 8 ps of hold
uncertainty. ``clk_ring`` keeps its 5 ns period and scan shift its 10 ns.

Every port keeps A0's share of its period, so the core budgets shrink with the
period. As for A0, the figures are at SS, after the setup uncertainty and a
setup of about 25 ps. Figures are rounded to whole picoseconds, a half upward
(0.45 x 833 = 374.85 ps gives 375 ps).

===============  ============  ===========================================
port             delay         internal path left
===============  ============  ===========================================
``disp_`` in     45%, 375 ps   833 - 375 - 30 - 25 = 403 ps
``disp_`` out    45%, 375 ps   833 - 375 - 30 = 428 ps from the edge
``cmpl_`` in     50%, 417 ps   833 - 417 - 30 - 25 = 361 ps
``ret_`` out     45%, 375 ps   428 ps
``rcv_`` out     45%, 375 ps   428 ps
``pc_`` in       40%, 333 ps   833 - 333 - 30 - 25 = 445 ps
``pc_`` out      45%, 375 ps   428 ps
``mp_`` in       65%, 541 ps   833 - 541 - 30 - 25 = 237 ps
``flush_`` out   65%, 541 ps   833 - 541 - 30 = 262 ps from the edge
``ring_``        40%           unchanged, on the 5 ns ring period
===============  ============  ===========================================

The mispredict and flush paths lose 41 ps each against A0, so their capture
and broadcast flops stay beside the south pins. Register-to-register paths lose
119 ps. The head advance loop has 833 - 30 - 45 - 25 = 733 ps, about 700 ps
after the 5% derate.

The reset nets are bounded to half a core period (417 ps), so a clear still
starts at the third edge of its clock after the reset is asserted. Every path
between ``clk_ring`` and ``clk_core``, in either direction, is bounded to one
core period (833 ps). These paths end on a synchronizer or on a held word that
is captured two edges after its request, so the bound leaves a whole cycle
spare at the faster clock too.

No cycle count changes. The head advance is still one loop in one cycle, and a
mispredict report still leaves as a flush broadcast three cycles after it
arrives, as described above. The interface gives its reset and configuration
bounds in ring cycles. The ring period is unchanged and the core's part of
each handshake only becomes shorter, so those bounds hold at 1.2 GHz.

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR-drop limit counts 2.5 mW for each active macro at 1.05 GHz. A macro's
power follows its clock, so B0 counts 2.5 x 1.2 / 1.05 = 2.857 mW, rounded to
2.86 mW. The 28 macros then draw 80.08 mW (114.4 mA at 0.7 V) on top of the
cells, against 70 mW on A0. The static drop must still stay within 3% of each
rail, computed from the same bump array.

B0 may use SLVT cells on paths that LVT cannot close. SLVT must stay at or
below 28% of the standard cells that the check of the routed layout counts.
That check counts logic, clock-tree, tie and spare cells. It leaves out fill,
decap and tap cells, and the macros, which have no threshold voltage of their
own.

Derivative C0
-------------

C0 is A1's function, with both respin changes in its RTL as in B0, at A0's
clock of 1.05 GHz, laid out again in a smaller outline for a die whose core
tile is tighter. The 62% starting utilization and the outline fixed at RTL
freeze belong to A0 and its steppings A1 and B0, which keep them. C0's
outline is its own: the same cells in about 10% less area. This document
holds for C0 except where this section says otherwise. Its clocks, modes,
port budgets and constraints are A0's (``constraints/rob_func.sdc`` and
``constraints/rob_shift.sdc``).

Outline
~~~~~~~

The outline is sized as A0's was, from A0's 7,845 um2 of standard cells after
the scan swap and 6,554 um2 of macros, at 70% instead of 62%. 14,399 / 0.70 =
20,570 um2 at 1.5:1 gives a core of about 175.7 x 117.1 um. A width past
175 um would leave a spare-tile column 0.7 um wide beside the macros of the
last column, with no room for a group in it. The width is therefore held to
seven whole tiles of 25 um and rounded down to whole groups of six sites
(0.324 um), so that every macro column starts on the site and M5 grid. The
height is the nearest whole number of rows (0.27 um).

==============  ==========================  ==========================
figure          A0                          C0
==============  ==========================  ==========================
core            186.624 x 124.470 um        174.960 x 117.180 um
                (576 x 6 sites, 461 rows)   (540 x 6 sites, 434 rows)
core area       23,229 um2                  20,502 um2
aspect          1.499                       1.493
die             195.264 x 133.110 um        183.600 x 125.820 um
die area        25,992 um2                  23,101 um2 (limit 23,230)
utilization     62.0%                       70.2%
spare tiles     8 x 5, last column 11.6 um  7 x 5, last row 17.2 um
macro channel   13.95 um                    12.01 um
==============  ==========================  ==========================

The margin between core and die stays 4.32 um. C0's RTL gives 7,852 um2 of
standard cells after the scan swap, so the floorplan starts at 70.3%. A0's
9,335 um2 of routed cells would fill about 77% of this core, against A0's
68.4%.

Floorplan
~~~~~~~~~

Every unit keeps its place of A0's floorplan, scaled to the new core. The
macro columns are one sixth of the core wide (29.16 um), and the rows of the
north band keep their distance from the north edge, so the band between the
PC read copies and the lower payload row shrinks from about 19.5 um to
13.0 um. The global placer is kept out of the channels of the two PC read
pairs. Without that, cells of the completion array filled them, and their
wires to the array east of the pairs crossed the macros on M6, the only
horizontal layer open over the macros, which the macro grid's via stacks
already crowd.

Every signal pin takes its edge, its layer, its shape and its order along the
edge from A0's routed layout. Its place along the edge is scaled with the
core (by 0.9375 on the north and south edges, 0.9414 on the east and west
edges) and moved to the next track of its layer that keeps A0's spacing of
two tracks and its order. No pin moves more than 0.44 um past its scaled
place. On the north edge the 2,335 pins take 55% of the 4,252 places that
every second track of M3 and M5 gives over 175 um.

Power and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

C0 runs at A0's clock, so each macro counts the 2.5 mW of the limits. The
cells' power density rises with the tighter outline, by 13% to 20%. The bump
array keeps its 50 um pitch and its stagger and is laid over the new die,
centred as on A0, and the static drop must still stay within 3% of each
rail.

The repairs up to the global routes use LVT and RVT cells only. The last
repair, on the extracted routed wires, may use SLVT where LVT cannot close a
path. SLVT must stay at or below 28% of the standard cells that the check of
the routed layout counts, as for B0.

Spare groups
~~~~~~~~~~~~

The core holds 7 x 5 = 35 tiles of 25 um, the last row 17.2 um high, and
each holds a group, 490 cells with 70 flops. The chains hold the spare flops
as on A0.
