022: release 3.0, four revisions in one make
=============================================

Release 3.0 is commit ``f039bb4``: A0 and A1 as in release 1.1, B0 as in
release 2.0, and the derivative C0 at 0.952 ns in its smaller outline. This
run is its ``make signoff`` from a clean checkout, with every revision
rebuilt and judged in one make. The commit's stage checks judge the router
count of the repair on routed wires as well as that of the routing stage,
so this run is also the first to judge B0's and C0's repair stages.

Command
-------

A clean clone of ``f039bb4``, ``build/`` a link to an empty folder, an
empty HOME, only PATH, FLOW_HOME, PYTHON_EXE and PDK_ROOT in the
environment, and nothing else running on the machine::

    make signoff SIGNOFF_FLAGS=--release

It started at 03:25:25 and exited 0 after 4 h 45 min 25 s (17,125 s). The
lines that decide it::

    SIGNOFF PASS rob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    rob: PASS, 3826.60 s elapsed, 8143908 kB peak
    SIGNOFF PASS rob_a1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    rob_a1: PASS, 3583.70 s elapsed, 9969348 kB peak
    SIGNOFF PASS rob_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rob_b0: PASS, 4132.70 s elapsed, 11683204 kB peak
    SIGNOFF PASS rob_c0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rob_c0: PASS, 3361.49 s elapsed, 10540996 kB peak

The lock check compares the project with the locked limits kept beside the
checkout. The clone sat where there were none, so A0's and A1's runs found
nothing to compare (``lock`` not applicable). The locked limits were linked
beside the clone while A1's run went on, and B0's and C0's runs then
passed ``lock``. In the same clone, ``signoff lock`` gave LOCK PASS (0 of 9
locked files missing or changed), and after the make ``signoff run
signoff/rob.toml --only lock`` and the same for ``rob_a1``, each with its
own ``--out``, passed ``lock`` (3 of 3 items).

=========================  ===========  =========  ===============================
step                       time         largest    what ran
                                        process
=========================  ===========  =========  ===============================
the four revisions'        29 min 46 s  --         synthesis, A0's flow to GDS,
inputs                                             the respin changes and A1, the
                                                   patched RTL and A1 bench, B0's
                                                   and C0's flows to GDS
A0 sign-off run            1 h 3 min    8.1 GB     28 checks passed, ``--release``
                           47 s
A1 sign-off run            59 min 44 s  10.0 GB    29 checks passed, ``--release``
B0 sign-off run            1 h 8 min    11.7 GB    30 checks passed, ``--release``
                           53 s
C0 sign-off run            56 min 1 s   10.5 GB    30 checks passed, ``--release``
own checks, four           7 min 14 s   --         as listed below
revisions
whole make                 4 h 45 min   11.7 GB    exit 0
                           25 s
=========================  ===========  =========  ===============================

The inputs' time runs from the start of the make to the start of A0's run
(03:55:11, the date of its time file). The own checks' time is what is left
of the whole make.

The machine's used memory (total less available, sampled every 20 s)
peaked at 30.4 GB (30,387 MB) at 05:03:01, four minutes into A1's run,
against 5.4 GB at the first sample (03:27:38, during synthesis). The runs
went one after the other, so the peak is that of one run.

Sign-off's figures
------------------

Under ``--release`` each run compares its figures with ``runs/signoff.csv``,
and all four found them within their bands (``record`` passed), so the file
was not renewed. The sign-off figures read from each run's report:

=========================  ==========  ==========  ==========  ==========
figure                     A0          A1          B0          C0
=========================  ==========  ==========  ==========  ==========
setup, worst               +15.2 ps    +14.9 ps    +7.1 ps     +32.4 ps
hold, worst (FF)           +2.7 ps     +2.7 ps     +15.8 ps    +10.6 ps
drop, worst rail           1.95%       1.95%       2.32%       1.73%
power at TT                102.5 mW    102.5 mW    118.3 mW    103.0 mW
DRC                        0           0           0           0
mutants, control mutants   26 of 30,   26 of 30,   26 of 30,   26 of 30,
                           16 of 20    16 of 20    16 of 20    16 of 20
=========================  ==========  ==========  ==========  ==========

Router counts
-------------

``check-stage`` now reads the count of every stage that runs the detailed
router. From this build:

=========  ================================  ==================================
revision   routing stage (``route.rpt``)     repair on routed wires
                                             (``repair.rpt``)
=========  ================================  ==================================
A0         0 router DRC violations           no such stage
B0         0 router DRC violations           0 router DRC violations (784 cells
                                             added, 1 resized, 1,543 nets
                                             routed again)
C0         0 router DRC violations           0 router DRC violations (716 cells
                                             added, 0 resized, 1,429 nets
                                             routed again)
=========  ================================  ==================================

A1's respin is judged by its own router count in the ECO stage. The make
log's ``check-stage`` lines for B0 and C0::

    PASS flow_route_drc: 0 router DRC violations in build/rob_b0/route/reports/route.rpt
    PASS flow_repair_drc: 0 router DRC violations in build/rob_b0/repair/reports/repair.rpt
    PASS flow_route_drc: 0 router DRC violations in build/rob_c0/route/reports/route.rpt
    PASS flow_repair_drc: 0 router DRC violations in build/rob_c0/repair/reports/repair.rpt

Own checks
----------

Each revision's own checks passed (the make printed "A0 sign-off passed"
and the same for A1, B0 and C0):

- A0: layout, stage, routed-slack and routed-layout checks (final stage
  +7.2 ps setup, +4.4 ps hold by the flow's own timer); scan shift PASS (17
  chains, 8,712 flops); reset X check; the routed netlist equal to its RTL.
- A1: the XOR of the frozen layers (0 faults); the guard, retire-limit and
  A1 netlists each equal to their patched RTL; the A1 bench on the routed
  A1 netlist; scan shift PASS (17 chains, 8,712 flops); reset X check.
- B0: layout and stage checks (final stage +5.5 ps setup, +16.3 ps hold);
  the routed-layout check (62.40% at the floorplan, SLVT 17.81%); scan
  shift PASS (17 chains, 8,715 flops); reset X check; the routed netlist
  equal to B0's RTL; the ring phases of the A1 bench's reset and crossing
  runs, all runs in 10 of 10 bins at 0.840 and 0.826 ns.
- C0: layout and stage checks (final stage +18.5 ps setup, +14.0 ps hold);
  the routed-layout check (70.27% at the floorplan, SLVT 0.00%, 35 of 35
  spare tiles); scan shift PASS (17 chains, 8,705 flops); reset X check;
  the routed netlist equal to C0's RTL.

Layouts
-------

The MD5 sums of this build:

===================================  ====================================
file                                 MD5
===================================  ====================================
synthesized netlist (A0, A1)         ``a650941c1290ea9631372318e0f46761``
A0 ``final.def``                     ``be3fc8f870a33f5f5cb478ad1347655d``
A0 ``final.v``                       ``5c581b195a0e13465035acd02197d872``
A1 ``rob.def``                       ``4710d71463a0a1ffba315e866839bf1b``
A1 ``rob.v``                         ``540a7ed64300790bbc6ab703e9ba0c3f``
B0 synthesized netlist               ``33d8e4dc1a2d275793717619c4618874``
B0 ``final.def``                     ``557417139712635bed1b78eb1eb82195``
B0 ``final.v``                       ``690e1e6e0b456f27d3e5851c6d8c869c``
C0 synthesized netlist               ``d299617f3ebd30407b3d6c4e6ac7bc58``
C0 ``final.def``                     ``88abe3b9885f0675d02987ce1e33a7f9``
C0 ``final.v``                       ``e5687eb446b136765932cb2aea92f3ac``
===================================  ====================================

The first eight equal release 2.0's (run 017). The GDS digests
(``scripts/gds_digest.py``, which leaves out the writer's dates) are
``3d96bad1`` for A0, ``986edd09`` for A1, ``36b32dd0`` for B0 and
``4827866f`` for C0: release 2.0's for the first three and that of run 021's
layout (commit ``e061fcb``) for C0, whose sign-off figures above equal run
021's. C0's MD5 sums were not taken before this run. The picture of run 020
(``020_c0_final.png``) stands for C0's layout.

C0's route report counts 78 congestion markers. For B0 the overflow column
of ``runs.rst`` gives the same kind of count (its route report counts 308 in
this build, as in run 015's row), while the row of run 020 gives 84, the
global router's own count of edges over the adjusted capacity after its
repair. Both describe the same global routes.
