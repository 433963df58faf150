012: release 1.0, make signoff from a clean checkout
=====================================================

Release 1.0 is commit ``90b557c``. Both revisions pass: A0 and A1 each gave
SIGNOFF PASS under ``signoff run --release``, and each passed every own
check, from clean checkouts of that commit.

A clean clone of ``90b557c``, beside the locked limits, ran::

    make signoff SIGNOFF_FLAGS=--release

which builds both revisions' inputs in one make (synthesis, the flow to GDS,
the macro's power view, each respin change alone and A1, the patched RTL and
the A1 bench's sources), runs the two whole sign-off runs side by side under
``--release`` (the release bars: nothing may be open), and then each
revision's own checks. ``record`` compared each run's 18 main figures with
``runs/signoff.csv``, and writes nothing under ``--release``.

A1's half passed. A0's sign-off run was ended six minutes in by the kernel's
out-of-memory killer (``Command terminated by signal 9``, ``Out of memory:
Killed process ... (python3) ... anon-rss:6752240kB``): the two runs' first
phase, with the hand-off views built beside them in another clone (3.7 GB),
took more than the machine's 47 GB. The make therefore ended with::

    A0 sign-off failed: rob(no report)
    A1 sign-off passed
    make: *** [flow/views.mk:168: signoff] Error 1

A0's own checks in that make all passed; only its missing report failed it.
A0 was then run alone from a third clean clone of ``90b557c`` with ``make
signoff-a0 SIGNOFF_FLAGS=--release`` (the same three steps: inputs, run,
own checks), beside A1's timing audit and nothing else, and passed. The two
runs side by side need nearly all of the machine: run nothing else beside
them, or run ``signoff-a0`` and ``signoff-a1`` one after the other.

Result
------

======================  ============================================  ==========================================
part                    A0 (``signoff/rob.toml``)                      A1 (``signoff/rob_a1.toml``)
======================  ============================================  ==========================================
sign-off run            SIGNOFF PASS, 29 passed, 1 h 21 min            SIGNOFF PASS, 30 passed, 1 h 31 min
                        (4,870 s), 8.0 GB at its largest process       (5,437 s), 11.5 GB at its largest
                                                                       process
own checks              all passed: "A0 sign-off passed"               all passed: "A1 sign-off passed"
whole make target       ``make signoff-a0``: 1 h 32 min (5,511 s)      ``make signoff`` (both): 1 h 51 min
                        from the clean clone                           (6,641 s) from the clean clone
======================  ============================================  ==========================================

Both verdicts, in excerpts of the runs' own output::

    signoff 1.6d: rob (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 825 s
    PASS  ir           2 of 2 items passed, 1040 s
    PASS  clocks       16 of 16 items passed, 4854 s
    PASS  exceptions   3 of 3 items passed, 4854 s
    PASS  constrained  19 of 19 items passed, 4854 s
    PASS  sdc          21 of 21 items passed, 4857 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rob: PASS, 4870.34 s elapsed, 8042984 kB peak

    signoff 1.6d: rob_a1 (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       8 of 8 items passed, 505 s
            note: layer/M1: frozen.except allows 151 changes
    PASS  mutants      2 of 2 items passed, 1180 s
    PASS  ir           2 of 2 items passed, 1313 s
    PASS  exceptions   3 of 3 items passed, 5419 s
    PASS  clocks       16 of 16 items passed, 5419 s
    PASS  constrained  19 of 19 items passed, 5420 s
    PASS  sdc          21 of 21 items passed, 5422 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rob_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rob_a1: PASS, 5436.99 s elapsed, 11499324 kB peak

==========================  ===================================================  ===================================================
figure                      A0                                                   A1
==========================  ===================================================  ===================================================
setup, SS                   +15.2 ps, the same path                              +14.9 ps, ``mp_thread[3]`` to
                                                                                 ``u_flush.report_thread_q[1][1]``
hold, FF                    +2.7 ps, the same scan hop                           +2.7 ps, ``u_retire.head_hot_q[0][27]`` to
                                                                                 ``u_alloc.link_q[6][3]``, scan input
IR drop                     VSS 1.95% (13.6 mV), VDD 1.83% (12.8 mV)             VSS 1.95% (13.6 mV), VDD 1.83% (12.8 mV)
power at TT                 102.49 mW, 74.67 mW of it in macros                  102.49 mW, 74.67 mW of it in macros
clock slew at registers     31.0 ps                                              31.1 ps
mutants                     26 of 30 (86.7%), control 16 of 20 (80%)             26 of 30 (86.7%), control 16 of 20 (80%)
coverage                    100% lines, 100% branches                            100% lines, 100% branches
timed, excepted endpoints   42,812 and 508 (14 exceptions)                       42,818 and 512 (14 exceptions)
DRC stock markers           41,077, not judged; 0 router violations              41,129, not judged; 0 router violations
frozen, goals               --                                                   8 of 8; cells added, removed, resized,
                                                                                 moved 0, 0, 0, 0; 327 nets rerouted
record                      20 of 20 figures within their bands of               20 of 20 figures within their bands of
                                                                                 ``runs/signoff.csv``
==========================  ===================================================  ===================================================

A0's own checks (both clones): start utilization 62.02%, end 68.36%; SLVT
0% (0 of 69,276 cells); 40 of 40 spare groups; port registers -17.6 to +17.3
ps from the mean at SS; flow setup +7.2 ps, hold +4.4 ps; 0 router
violations; scan shift PASS, 17 chains, 8,712 flops; reset X check passed;
the routed netlist equal to the RTL (exit 0, 17 s) in mode replace, with
registers free and ``scan_en`` held at 0, on the terms that the README
gives.

A1's own checks, after both runs:

==========================  ============================================
check                       result
==========================  ============================================
change gates                guard 22, limit 16 (limit 29 each), the
                            change scripts' reports
``make eco-xor``            XOR PASS: 0 faults on the frozen layers and
                            cells (141 s)
``equiv-alloc-guard``       EQUIVALENT, exit 0, 21 s
``equiv-retire-limit``      EQUIVALENT, exit 0, 17 s
``equiv-a1``                EQUIVALENT, exit 0, 19 s
``bench-a1-netlist``        every run passes on the routed A1 netlist;
                            8.00 dispatched and 8.00 retired a cycle
``scan-shift``              PASS, 17 chains, 8,712 flops
``xcheck``                  reset X check passed
==========================  ============================================

The layouts are those of runs 009 and 011: the build is deterministic (the
A0 ``final.def`` and ``final.v`` and A1's DEF and netlist of this clone have
the same MD5 sums as those of the stopped start on ``fb9a5bf``, which built
from another clean clone), and sign-off's slack, power and wire
length (826,576 um for A1) equal those runs' to the last digit. Their
pictures stand for this run (``009_final.png``, ``011_a1_changes.png``).

Before the run: the retire-limit proof
--------------------------------------

Run 011 left the proof of the retire-limit netlist alone against its patched
RTL without an answer (exit 2) in every trial. Its cause was the synthesis
that the proof runs on the patched RTL for its stages. At high effort,
synthesis also builds at medium and keeps the better; A0 and the other two
patches kept the high build, and the retire-limit patch kept the medium one
("effort 2 goal balanced stands"), whose stages lead to another netlist than
the routed one, which is A0's high build with spare gates. The hint
synthesis now builds at high alone (``tools/synth.tcl``, ``4177c0a``); A0's
own synthesis is unchanged, and its netlist is byte-identical to the one
before. On the netlists of this build, all three proofs pass at the first
try, before the release run, and again within it:

==================================  ==============================
proof (netlist against its RTL)     result, before the release run
==================================  ==============================
retire limit alone, its patch       EQUIVALENT, exit 0, 26 s
allocation guard alone, its patch   EQUIVALENT, exit 0, 21 s
A1, both patches                    EQUIVALENT, exit 0, 24 s
==================================  ==============================

The pending row ``equiv-retire-limit`` was then closed (``fb9a5bf``), and
``signoff/pending`` is empty.

Two earlier starts
------------------

- ``030b74c``: stopped ten minutes into the sign-off runs, before any
  verdict, to take the proof's change.
- ``fb9a5bf``: ``make signoff`` built both revisions' inputs in one make and
  then ran ``signoff-a0`` and ``signoff-a1`` side by side. Each of those
  first called make on its inputs again, and every make call refreshes the
  stage digests, so the two collided at once::

      mv: cannot stat 'build/rob/synth/inputs.sha256.new': No such file or directory
      make[1]: *** [flow/views.mk:174: signoff-a1] Error 2

  A0's run went on alone and passed every check up to ``ir`` in 1,004 s; it
  was stopped in the timing audit. ``make signoff`` now runs only the two
  sign-off runs side by side, which call no make, and each revision's own
  checks after both (``90b557c``); ``make signoff-a0`` and ``make
  signoff-a1`` run the same three steps for one revision.

Hand-off views and CI from a clean checkout
--------------------------------------------

A second clean clone of ``90b557c`` ran the test command (``.ci/run`` with
an empty HOME): it passed in 12 min 32 s, beside the release run's rebuild.
In the same clone, ``make views views-a1`` then built both revisions' views
in 8 min 52 s (3.7 GB at its largest process), beside the two sign-off runs: GDS, LEF, Liberty at SS, TT
and FF (one session a corner, three different files for each revision),
netlist, SPEF, the SDC of each mode, and A1's XOR report, 0 differences on
every drawn frozen layer.
