011: A1 slew repair and the first whole A1 sign-off run
=======================================================

.. image:: 011_a1_changes.png

The partial A1 run of run 010 failed ``electrical``: 11 pins over the slew
limit of 0.32 ns at SS, on two nets of the retire limit. This run repaired
both in the change script, added a slew and load check to every change, and
then made the first whole A1 sign-off run (``make signoff-a1
SIGNOFF_FLAGS=--record``, commit ``8b9cd89``) on the rebuilt A1. The
picture (``make picture-a1``) shows the spares of each change, boxed, and the
wires of the nets it touched: the guard in blue, the limit in red, with the
one long net to the pick gate.

Cause
-----

The partial run's report, with this flow's own timing of the same database
beside it (``report_check_types -max_slew``, extracted here)::

    pin                                    sign-off   flow
    spare_2_3_oa22x2_9/B1                  0.364      0.377
    spare_5_2_nor2x1_2/A                   0.359      0.372
    spare_6_2_flop_0/QN                    0.358      0.371
    _064359_/Y                             0.325      0.347

- ``u_ring.cfg_retire_one_n``: the core copy of the limit is a spare SDFHx1
  in tile (6, 2), beside the configuration crossing, and its QN drove the
  pick gate in tile (2, 3), about 100 um away, as well as its capture gate
  and the next scan input.
- ``_021052_``: the change took the CONTROL write select from the
  multiplexer's own INVxp33, which already drives four mux pins. Two more
  gates in tile (6, 2) and (6, 3) pushed it over.

The change script's report gave the slack of the touched registers but no
slew, so neither was seen before sign-off.

Fix
---

- An OA22x2 spare beside the core flop, both inputs on the flop's output,
  now drives the wire to the pick gate (``eco_retire_one_pick_n``).
- An INVx2 spare makes the new bit's own write select from the hold select
  (``_021051_``, an AO21x1 with five loads), and the INVxp33 keeps its four.
- Every change now fails when a pin newly breaks the slew or load limit in
  the change's own timing session (any scene). That session reads 4 to 7%
  above sign-off's slews on these nets, so a change that passes it keeps
  that margin at sign-off. On the old script it stopped both builds::

      retire limit alone:  pins newly over the slew or load limit  4
      A1:                  pins newly over the slew or load limit  11

  and the 11 pins of A1 are exactly those of sign-off's report.

The retire limit is now 16 gates (3 of them flops), the guard is unchanged
at 22.

===================  =====  =====  ====================  ==================  ==================
change               gates  nets   worst touched setup   worst touched hold  router violations
                                   SS (base)             FF (base)
===================  =====  =====  ====================  ==================  ==================
allocation guard     22     37     ``ready_q[2]`` +90.5  +59.4 ps            0
                                   ps (+126.7)
retire limit         16,    28     ``pick1_valid_q``     +52.2 ps            0
(on the guard)       3 of          +125.9 ps (+172.8)    (``cfg_hold_
                     them                                retire_one``)
                     flops
===================  =====  =====  ====================  ==================  ==================

Nets leave out the spare tie nets that lose their load (56 and 33). No cell
was added, removed, moved or resized, no V1 pad or M1 wire lies outside its
pin, and the worst slack of the design is unchanged (flow timing: setup +7.2
ps at SS, hold +4.4 ps at FF).

Checks on the rebuilt A1
------------------------

==========================  ============================================
check                       result
==========================  ============================================
``make eco-xor``            0 differences on 18 drawn frozen layers and
                            270,292 cell instances
A1 bench, routed netlist    14 of 14 runs pass; 8.00 dispatched and 8.00
                            retired a cycle with the limit off
A1 netlist = both patches   equal, 35 s
guard netlist = its patch   equal, 32 s
limit netlist = its patch   no answer in 900 s (exit 2), as before
sign-off ``frozen``         8 of 8 after the except list followed the build
==========================  ============================================

The first ``--only frozen`` run failed ``layer/M1`` on three nets that the
changes do not touch (``_010039_``, ``clknet_leaf_43__010435_`` and
``net8329``, one new VIA12 each): the router moved their V1 cuts to make way.
Each new cut lies inside the M1 of its pin (the change report counts such
pads and finds none outside), and the XOR of drawn M1 is empty, so the three
nets joined the except list with that reason.

Retire limit alone
------------------

The proof of the retire-limit netlist alone against its patched RTL still
gets no answer. Its patched synthesis keeps the medium build (0.1% better
than high), unlike A0's and A1's, and the search finds no relation between
the registers. Trials, each on the same inputs:

=====================================================  ======================================
trial (retire-limit netlist against its patched RTL)   outcome
=====================================================  ======================================
as ``make equiv-retire-limit`` runs it, 900 s          exit 2, no relation between the
                                                       registers found
the resets named (``rst_core_n``, ``rst_ring_n`` at    exit 2, 37 compare points undecided
0 for 4 cycles), 900 s
the same, 2,400 s                                      exit 2, no relation found
the resets named, with A1's synthesis stages as        exit 2, the budget ran out
further hints, 2,400 s
A1's synthesis stages as further hints, 900 s          exit 2, no relation found
A0's synthesis stages as further hints, 1,800 s        exit 2, no relation found (ended
                                                       early)
unread spare registers allowed                         refused: the option needs settings
                                                       that the other keys exclude (exit 4)
=====================================================  ======================================

None counts as a proof, so ``equiv-retire-limit`` stays in
``signoff/pending`` with these trials. (Run 012 found the cause, the
medium build that the patched synthesis kept, and closed the row.) The netlist differs from A1's, which
proves in 35 s, only by the guard's 22 gates.

Whole A1 sign-off run
---------------------

``make signoff-a1 SIGNOFF_FLAGS=--record`` on ``8b9cd89`` (before the
bench change below) took 2 h 43 min for the sign-off run, 10.2 GB at its
largest process::

    SIGNOFF FAIL rob_a1 (not signed off): 28 passed; failed: mutants;
      not applicable: antenna, rebuilt, levels, faults, record
    PASS  electrical   13 of 13 items passed
    FAIL  mutants      1 of 2 items passed
      fail all: 83.333 % (at least 85), 25 of 30 caught

=====================  ======================================================
check                  A1 figure (A0 in run 009)
=====================  ======================================================
slack                  setup +14.9 ps at SS (+15.2), the same path
                       ``mp_thread[3]`` to ``u_flush.report_thread_q[1][1]``;
                       hold +2.7 ps at FF (+2.7), the same scan hop
electrical             13 of 13, no pin over the slew limit
ir                     VSS 1.95%, VDD 1.83% (the same)
power                  102.49 mW at TT (102.49)
frozen, goals          8 of 8 (151 M1 changes allowed, all V1 cuts inside
                       pins); cells added, removed, resized, moved 0, 0, 0, 0;
                       327 nets rerouted
drc, lvs, routing      pass; 56 of 280 windows, 41,129 stock markers not
                       judged; 0 router violations
timing audit           exceptions, clocks, constrained and sdc pass at 2 h 43
                       min; 42,818 timed endpoints (42,812) and 512 under
                       exceptions (508): the three new flops and the new
                       crossing
mutants                25 of 30 (85% needed); control 16 of 20 (70% needed)
=====================  ======================================================

The record wrote A1's 18 main figures to ``runs/signoff.csv``, so later runs
compare with them.

Mutants
-------

A1's RTL differs from A0's, so sign-off draws other mutants from it. Five of
the 30 survived:

- ``held_count`` bit 13 (thread 1's count, value 64) stuck at 0: no run held
  all 64 chunks on one thread while the ring read its count. The guard run now
  lets each thread in turn take the whole pool alone, which the guard allows
  with no other thread enabled, and checks THREADn, FREE and ``disp_ready``
  (``269b62a``). A copy of the RTL with bit 6 of thread 0, 1 or 3 stuck at 0
  now fails the run; all 14 A1 runs pass in both simulators, and the workload
  still measures 8.00 and 8.00. ``signoff run signoff/rob_a1.toml --only
  design,bench,mutants,coverage`` then gave ``all: 86.667 % (at least 85), 26
  of 30 caught`` and ``control: 80 %, 16 of 20``.
- Not yet answered, and listed here as weaknesses of the bench: lane 2 of
  chunk 4 set valid on an allocation that a flush squashes in its own cycle;
  a payload macro's write clock inverted (the macro model writes the row
  before the next read either way); a clock gate's test enable stuck at 1
  (only the clock's activity changes); the clear value of chunk 32's ready
  bit 4, which an allocation overwrites before it is read; and in the control
  draw the configuration capture's acknowledge term inverted, a chunk's
  clock-gate enable stuck at 1 (twice) and the head chunk's clear.
