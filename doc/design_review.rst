Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix now in the specification, and the bench run or flow run that covers it.
Bench runs are named by their plusargs (``test=NAME``).

First review
------------

====  =========================================  ========  ======================================  ==========================
id    failing case                               severity  fix                                     covered by
====  =========================================  ========  ======================================  ==========================
R1    a chunk dispatched with 5 entries never    high      a valid bit per entry; lanes above the  ``test=workload`` (partial
      retires, since C.5 to C.7 never                      count and squashed lanes are stored as  chunks of every count),
      complete; a stale completion to a                    done and not valid, retire as empty     ``test=mispredict`` (stale
      squashed lane passes an "allocated"                  slots; requests to entries that are     completions and reports
      filter                                               not valid are ignored                   3 to 7 cycles after a
                                                                                                   broadcast)
R2    a branch completes and reports in one      high      the report's capture flops hold the     ``test=mispredict``
      cycle; its younger entries retire before             thread's retire until the squash; the   (completion in the report's
      the broadcast                                        completion never comes before the       cycle and one later, with
                                                           report                                  younger entries done)
R3    28 squashed chunks return after the        high      squashed chunks return at the later of  ``test=recovery`` (a flush
      8-cycle drain, before the walk reads                 the drain's end and the walk's read of  of 20 chunks while another
      their rows and links                                 their rows and links                    thread dispatches; back to
                                                                                                   back flushes of two threads)
R4    the head crosses into the tail chunk in    high      the allocator's link write is           ``test=crossing`` (threads
      the cycle that a new chunk is linked                 forwarded into the head loop            of two and three chunks)
      behind it; link[B] is still empty
R5    a thread retires across a chunk boundary   medium    head record in flops per thread; PC     ``test=workload`` (PC check
      with one PC record                                   copies 2 and 3 read the next chunk;     of every retired slot, heads
                                                           both records on the retire bus          at every offset)
R6    a core reset alone loses the               medium    the ring resends the whole              ``test=core_reset``
      configuration                                        configuration continuously;
                                                           ``disp_ready`` stays 0 until a
                                                           configuration arrives
R7    the respin's retire-limit bit on a spare   high      spare flops on free-running leaves;     run 006 (12 gates, the gate
      flop without a clear, on a gated leaf,               the bit joins the configuration         outside the loop); the A1
      or behind a new synchronizer; a gate in              transfer through a holding copy of its  bench's ``test=limit`` (28
      the head loop                                        own (three flops); its gate sits on     CONTROL writes swept across
                                                           the D pin of the ``pick1`` valid flop   the capture window, retire
                                                                                                   checked against the pick);
                                                                                                   A1 sign-off, runs 011, 012
R8    the allocation guard within 30 gates       high      ``avail_q``, ``empty_q`` and            run 006; the A1 bench's
      reads a free count two edges stale                   ``idle_q`` are named registers beside   ``test=guard`` (0 to 5 free
                                                           the ready logic, kept in synthesis,     chunks with empty enabled
                                                           and ``avail_q`` counts accepted         threads, a thread enabled
                                                           chunks                                  and disabled under load,
                                                                                                   every offer checked);
                                                                                                   A1 sign-off, runs 011, 012
R9    an early macro clock built at SS shrinks   medium    the lead is sized at FF: 60 ps aimed,   hold at FF in each whole
      to 28 ps at FF, below the 50 ps hold                 45 ps at least; hold needs about 20     sign-off run (run 007: lead
                                                           ps of it                                51.0 ps, +33.5 ps into the
                                                                                                   macros, no hold buffer on a
                                                                                                   macro input)
R10   ASAP7's scan flops have no reset pin       high      synchronous clears from each domain's   the scan swap report and
                                                           reset pipeline; only the synchronizers  the scan shift simulation
                                                           use the asynchronous-reset flop         of the routed netlist
====  =========================================  ========  ======================================  ==========================

Second review
-------------

====  =========================================  ========  ======================================  ==========================
id    failing case                               severity  fix                                     covered by
====  =========================================  ========  ======================================  ==========================
S1    a head chunk that lost lanes 3 to 7 to a   high      a chunk returns only when it has left   ``test=recovery`` (flush at
      flush retires within a few cycles and is             the list, its drain has ended and none  lane 2 of the head chunk with
      reused before the walk (20 chunks behind)            of its lanes is recovery-pending        20 younger chunks, another
      reads its row                                                                                thread dispatching)
S2    a chunk squashed twice, lanes 4-7 then     high      a recovery-pending bit per entry,       ``test=recovery`` (lanes 4-7
      0-3: a mask rebuilt from the count sends             copied from the valid bit at the        of chunk D, then an older
      4-7 twice                                            squash and cleared by the walk          branch)
S3    a wrong-path dispatch accepted around the  high      the thread's offer is withdrawn from    ``test=mispredict``
      broadcast escapes the squash                         the cycle after capture; a dispatch     (dispatches of the flushed
                                                           accepted earlier but applied at the     thread in every cycle up to
                                                           squash edge is applied as squashed      the broadcast)
S4    a ring reset asserted just before the      medium    each reset synchronizer feeds two       ``test=ring_reset`` (ring
      edge that raises the configuration                   ordinary flops, which drive every       reset in mid-transfer; the
      request clears some flops and not others             synchronous clear and forced clock      core keeps its
                                                           gate enable, so assertion is timed too  configuration); the clear
                                                                                                   paths are timed in the
                                                                                                   ``func`` mode
====  =========================================  ========  ======================================  ==========================

Review of stepping B0
---------------------

The stepping B0 (A1's function at 0.833 ns in A0's place) was reviewed in the
same way against the plan's section on it and its limits.

====  =========================================  ========  ======================================  ==========================
id    failing case                               severity  fix                                     covered by
====  =========================================  ========  ======================================  ==========================
R11   the 5 ns ring period is 6.002 core         high      the reset, crossing and ring runs are   ``make bench-b0-phases``
      periods, so a ring edge moves only 2 ps              repeated at 0.840 and 0.826 ns, within  (every tenth of the core
      against the core clock each ring cycle               1% of 0.833 ns, where a ring edge       period reached in each run;
      (4 ps as the simulator rounds the half               moves 40 and 44 ps a ring cycle         its self-test fails the runs
      period); a reset or crossing run meets                                                       at 0.833 ns, where the reset
      the synchronizers at nearly one phase                                                        runs reach 9 and 6 tenths);
                                                                                                   sign-off's extra benches,
                                                                                                   which count for coverage
                                                                                                   and mutants only
R12   a chip tree still balanced to A0 clocks    high      B0's insertion delay at SS, TT and FF   the insertion table of the
      the neighbours off B0's mean arrival,                stands beside A0's in the integration   integration notes, from the
      which B0's own sign-off cannot see                   notes, and B0's Liberty carries it      routed B0 (run 015);
                                                                                                   ``make views-b0``: min and
                                                                                                   max clock-tree arcs at each
                                                                                                   corner (run 017)
R13   with fill counted, 28% of all cells        medium    the share counts logic, clock-tree,     ``make check-routed`` on B0
      would allow far more SLVT in the logic               tie and spare cells, and the check      (17.81%); its self-test
                                                           prints the fill, decap, tap cells and   counts two SLVT decap cells
                                                           macros that it leaves out               as left out
R14   A0's margins scaled to 0.833 ns: 240 ps    medium    the specification states B0's budgets   run 014 (worst paths by
      for a mispredict report, 530 ps into the             in ps, and the plan the figures at      class at the trial); the
      macros, about 2.2% of drop                           0.833 ns                                drop at placement
                                                                                                   (``make b0-ir-placed``, run
                                                                                                   015) and at sign-off
R15   a ceiling of 160,000 cells lets            --        not taken up: the ceiling bounds        the synthesized count of
      synthesis reach 240,000, past what the               synthesis and does not steer it, as     every run (52,209 for B0)
      machine fits in one level                            for A0 and A1
====  =========================================  ========  ======================================  ==========================

Derivative C0 review
--------------------

====  =========================================  ========  ======================================  ==========================
id    failing case                               severity  fix                                     covered by
====  =========================================  ========  ======================================  ==========================
R16   the requirements fix the outline at 62%    medium    the 62% and the outline frozen at RTL   C0's floorplan report and
      utilization and at RTL freeze, so no                 freeze belong to A0, A1 and B0, which   ``make check-routed``
      smaller die could keep them                          keep them; C0's outline is its own, at  (70.27% at the floorplan,
                                                           70.2%                                   run 020), beside A0's
                                                                                                   unchanged 62.0%
R17   a 175.608 um core leaves a spare-tile      high      the width is held to seven whole tiles  ``make check-routed`` on
      column 0.608 um wide, under a macro in               of 25 um: 174.960 x 117.180 um, 7 x 5   C0: a group in each of 35
      two rows and too narrow for a flop in the            tiles                                   tiles (run 020)
      others
R18   a fourth flow appended to CI takes it to   medium    C0's part runs after A0's and beside    the CI time with C0,
      32 to 34 minutes                                     B0's, since it needs only A0's pin      recorded in the README
                                                           order, and never beside a whole
                                                           sign-off run
R19   pins placed afresh on a new floorplan      high      each pin takes its edge, layer and      sign-off's ``frozen``
      take the pin placer's order, not A0's                order from A0's routed layout and is    check on C0 (ports and
                                                           spread over the shorter edge on its     pin order against A0's
                                                           layer's tracks                          final DEF)
====  =========================================  ========  ======================================  ==========================
