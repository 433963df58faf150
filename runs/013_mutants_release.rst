013: the mutant survivors, and release 1.1 from one make signoff
================================================================

Release 1.1 is commit ``e65009a``. It changes no RTL, constraint, flow script
or layout of either revision. It answers the eight mutants that sign-off's
draws leave alive, states the terms of the equivalence proofs, and runs the
two whole sign-off runs of ``make signoff`` one after the other, so that one
make passes both revisions on this machine.

The survivors
-------------

Both revisions' draws leave the same eight mutants alive (runs 003, 011 and
012). For each we looked for a check that kills it, then for a proof that it
cannot be seen, and list it as a weakness of the bench where neither was
found.

No check of what the interface specifies at the ports kills any of them
(90 and 98 change port timing or values that the interface leaves free,
and for the others we found no port that they change). A check inside the
block is not
open to us: sign-off's bench may not reach into the design, and its mutant
runs simulate a flattened netlist of the RTL, in which the RTL's hierarchy
does not exist. So the clock-gate edge count that a bench could make
against the model has no signal to read.

The proofs (``make mutant-proof-N``, ``tools/mutants.mk``) write the RTL
with the mutant applied at the site of the mutant report
(``scripts/mutant_copy.py``, ``tests/cases/mutant_sites.tsv``) and compare
it with the synthesized base netlist after a reset of both domains, with
``scan_en`` at 0. A mutant generated in a loop (one chunk, one macro) is
written with a condition on the loop index, so that it touches only the
instance that the report names. The table gives ``make -k -j8
mutant-proof-N ... MUTANT_THREADS=2`` on commit ``c2483c4`` (the eight side
by side, a budget of 900 s each, 718 s in all). Before the make rule was
written, the same job from a working script, four threads each, gave the
same exits, and the three clock-gate mutants were also given 3,600 s.

======  =======  ==========================  =================================  ==========================================
mutant  draw     site                        change                             answer
======  =======  ==========================  =================================  ==========================================
2       all      ``rob_complete.sv:127``     chunk 4: lane 2 valid after an     open: exit 2 after 714 s, no relation
                                             allocation squashed in its own     between the registers found
                                             cycle
5       all      ``rob_sram.sv:13``          payload macro 9 written on the     open: exit 1 after 99 s, at the macro's
                                             falling edge                       ``wclk`` pin
7       all      ``rob_clock_gate.sv:10``    chunk 50's gate: test enable       open: exit 2 after 717 s, and after
                                             stuck at 1                         2,486 s with a budget of 3,600 s
18      all      ``rob_complete.sv:120``     chunk 32: ready bit 4 clears to 1  open: exit 2 after 713 s
90      control  ``rob_ring.sv:227``         configuration captured one core    open: exit 1 after 110 s, at
                                             cycle late                         ``disp_ready[0]``
93      control  ``rob_complete.sv:114``     chunk 58's gate enable stuck at 1  open: exit 2 after 704 s, and after
                                                                                2,472 s with a budget of 3,600 s
98      control  ``rob_retire.sv:283``       head chunk register without its    open: exit 1 after 106 s, at a payload
                                             clear                              macro's ``raddr_in[4]``
102     control  ``rob_complete.sv:106``     chunk 45's completion term stuck   open: exit 2 after 711 s, and after
                                             at 1 in its gate enable            2,488 s with a budget of 3,600 s
======  =======  ==========================  =================================  ==========================================

The proof's bad input is mutant 3, a bit of ``QUOTA0`` inverted, which the
bench kills in its ring-reset run. Under the same job it gives exit 1 after
99 s, with the difference at ``ring_out_data[0]`` (``make
mutant-proof-selftest``). ``make mutant-proofs`` therefore fails, and stays
in as the record of what is not proved.

Why each stays open:

- 7, 93 and 102 hold a chunk's clock gate open. With no allocation,
  completion, squash, walk or reset in the chunk, the extra edge loads
  every entry bit with its own value, because a lane's ready and exception
  bits are never set together. Only power changes. The proof would need
  that fact about reachable states; it pairs the registers by name, finds
  the gate's enable differing and no register taking the difference, and
  ends without an answer.
- 2 and 18 change entry bits of a chunk that no thread lists: lane 2 of a
  chunk allocated already squashed, and a ready bit before the chunk's
  first allocation. Every reader of these bits is gated by the listed flag
  or the head window, and the next allocation of the chunk writes all of
  them. The proof would need the relation between these bits and the free
  pool, and ends without an answer.
- 5 writes one payload macro half a cycle early. Only a read of the row at
  the next edge could see it, and a row is written only while its chunk is
  free, so no valid retire slot reads it. The proof compares the macros at
  their pins, where the clock differs.
- 90 takes the configuration one core cycle later, which the first
  configuration after a reset shows at ``disp_ready``. It stays within the
  bound of 10 ring cycles. We decided that the interface should not give an
  exact core cycle, since the transfer enters the core through a two-flop
  synchronizer whose delay in silicon varies by a core cycle; the interface
  now says so. A design with this mutant meets the interface.
- 98 leaves the head chunk register uncleared, so after a core reset the old
  head chunk reaches the macros' read addresses, and, by reading the RTL,
  the tags of retire slots whose valid bit is 0, until the first cycle after
  the reset writes the register. The interface leaves both free.

Mutant figures, before and after (``signoff run --only
design,bench,mutants,coverage``):

=====================  ==================  ==================
draw                   release 1.0 (012)   release 1.1
=====================  ==================  ==================
A0, all (of 30)        26                  26
A0, control (of 20)    16                  16
A1, all (of 30)        26                  26
A1, control (of 20)    16                  16
=====================  ==================  ==================

The bench is unchanged, so the A1 bench patch applies as before.

The proofs' terms
-----------------

The pass line of the netlist proofs names every term that lets something
off, and the README now gives them where the proofs are named: mode replace
with registers free, ``scan_en`` held at 0 (scan is covered by the scan
shift simulation), glitches on clocks and resets not looked for, the macros
compared at their pins, and 4,292 instances dropped. These are the tap
cells of the routed netlist (``TAPCELL_ASAP7_75t_R``, 4,292 in ``final.v``),
which have no logic function. The stores counted differ by the unused spare
flops: 8,713 against 8,793 in A0, and 8,716 against 8,793 in A1.

make signoff in one go
----------------------

``make signoff`` ran the two sign-off runs side by side until now. A clean
checkout of ``67b9d5d`` with nothing else on the machine lost A1's run to
the out-of-memory killer 1,156 s in, after ``lvs``, and release 1.0's make
lost A0's run in the same way (run 012). The two runs now go one after the
other (``da2ab46``).

A clean clone of ``e65009a`` beside the locked limits, with an empty HOME
and nothing else running on the machine, ran::

    make signoff SIGNOFF_FLAGS=--release

It passed both revisions in one make, in 2 h 2 min 45 s (7,365 s)::

    SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rob: PASS, 3163.32 s elapsed, 7988836 kB peak
    SIGNOFF PASS rob_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rob_a1: PASS, 3496.09 s elapsed, 11342232 kB peak
    A0 sign-off passed
    A1 sign-off passed

=========================  ===========  =========  ===============================
step                       time         largest    what ran
                                        process
=========================  ===========  =========  ===============================
both revisions' inputs     7 min 15 s   --         synthesis, the flow to GDS, the
                                                   macro's power view, each respin
                                                   change alone and A1, the
                                                   patched RTL and A1 bench
A0 sign-off run            52 min 43 s  8.0 GB     29 checks passed, ``--release``
A1 sign-off run            58 min 16 s  11.3 GB    30 checks passed, ``--release``
own checks of both         4 min 31 s   --         as in run 012
whole make                 2 h 2 min    11.3 GB    exit 0
                           45 s
=========================  ===========  =========  ===============================

The machine's used memory (total less available, sampled every 2 s) peaked
at 29.4 GB (29,437,684 kB), four minutes into A1's run, against 0.8 GB
before the make. With nothing beside them, the runs took 28 and 32 minutes
less than in run 012 (4,870 s and 5,437 s there), where each ran beside
other work.

The figures of both runs equal run 012's to the last digit: setup +15.2 ps
(A0) and +14.9 ps (A1) at SS, hold +2.7 ps at FF, IR drop 1.95% on VSS and
1.83% on VDD, 102.49 mW at TT (74.67 mW in macros), clock slew 31.0 and
31.1 ps, 42,812 and 42,818 timed endpoints, 41,077 and 41,129 stock DRC
markers, mutants 26 of 30 and 16 of 20 in both. ``record`` found all 20
figures of each within their bands of ``runs/signoff.csv``, so the file was
not renewed.

A1's own checks: XOR PASS with 0 faults on the frozen layers and cells
(91 s); the guard, retire-limit and A1 netlists each equal to their patched
RTL (exit 0, 13 to 14 s); the A1 bench passing on the routed A1 netlist with
8.00 dispatched and 8.00 retired a cycle; scan shift PASS (17 chains, 8,712
flops) and the reset X check. A0's own checks all passed, the routed netlist
equal to its RTL (exit 0, 11 s).

Both layouts are release 1.0's. The synthesized netlist, the routed DEF and
netlist of A0, and A1's DEF and netlist have the same MD5 sums as those of
run 012's build (``be3fc8f8`` for A0's ``final.def``, ``a650941c`` for its
synthesized netlist). The GDS files differ only in the dates that the
writer stamps on the library and on each of its 283 cells:
``scripts/gds_digest.py`` (``make gds-digest``), which leaves those dates
out, gives the same digest for both builds of each revision (``3d96bad1``
for A0, ``986edd09`` for A1). The pictures of runs 009 and 011
(``009_final.png``, ``011_a1_changes.png``) therefore stand for this run.
