017: release 2.0, three revisions in one make
==============================================

Release 2.0 is commit ``fea1ba9``: A0 and A1 as in release 1.1, and the
stepping B0 at 0.833 ns. This run is its ``make signoff`` from a clean
checkout, with every revision rebuilt and judged in one make.

Command
-------

A clean clone of ``fea1ba9`` beside the locked limits, ``build/`` a link to
an empty folder, an empty HOME, and nothing else running on the machine::

    make signoff SIGNOFF_FLAGS=--release

It started at 06:36:36 and exited 0 after 3 h 28 min 13 s (12,494 s). The
lines that decide it::

    SIGNOFF PASS rob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rob: PASS, 3894.03 s elapsed, 8031860 kB peak
    SIGNOFF PASS rob_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rob_a1: PASS, 3342.23 s elapsed, 9800772 kB peak
    SIGNOFF PASS rob_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    rob_b0: PASS, 3663.06 s elapsed, 11838856 kB peak
    A0 sign-off passed
    A1 sign-off passed
    B0 sign-off passed

The make's log stayed on the machine that ran it, which was replaced
afterwards; the lines and figures here were copied from it and from the
build before that.

=========================  ===========  =========  ===============================
step                       time         largest    what ran
                                        process
=========================  ===========  =========  ===============================
the three revisions'       about 12     --         synthesis, A0's flow to GDS,
inputs                     min                     the respin changes and A1, the
                                                   patched RTL and A1 bench, B0's
                                                   flow to GDS
A0 sign-off run            1 h 4 min    8.0 GB     29 checks passed, ``--release``
                           54 s
A1 sign-off run            55 min 42 s  9.8 GB     30 checks passed, ``--release``
B0 sign-off run            1 h 1 min    11.8 GB    30 checks passed, ``--release``
                           3 s
own checks of the three    about 14     --         as listed below
                           min
whole make                 3 h 28 min   11.8 GB    exit 0
                           13 s
=========================  ===========  =========  ===============================

The inputs' time is read from the start of A0's run (about 06:49), and the
own checks' time is what is left of the whole make; the make wrote no time
of its own for either.

The machine's used memory (total less available, sampled every 20 s)
peaked at 28.3 GB (28,270 MB) at 09:00:52, during B0's run, against
0.4 GB before the make. The runs went one after the other, so the peak is
that of one run.

A0's run took 3,894 s, against 3,163 s in run 013 with the same layout and
the same checks; A1's took 3,342 s against 3,496 s. Nothing else ran beside
them, and the cause of the difference was not looked for.

Sign-off's figures
------------------

Under ``--release`` each run compares its figures with ``runs/signoff.csv``,
and all three found them within their bands, so the file was not renewed.
The layouts are those of the runs that recorded them (below), so B0's
figures are those of run 016: setup +7.1 ps at SS (``mp_valid[1]`` to
``u_flush.report_valid_q[1]``), hold +15.8 ps at FF in both modes, drop
2.29% on VDD and 2.32% on VSS, 118.3 mW at TT (84.9 mW in the macros),
clock slew 39.4 ps at TT, mutants 26 of 30 and 16 of 20, line and branch
coverage 100%. The B0 run's reports were not read further before the build
was lost. A0 and A1 give the figures of run 013.

Own checks
----------

- A0: layout, stage, routed-slack and routed-layout checks; scan shift PASS
  (17 chains, 8,712 flops); reset X check; the routed netlist equal to its
  RTL.
- A1: the XOR of the frozen layers; the guard, retire-limit and A1 netlists
  each equal to their patched RTL; the A1 bench on the routed A1 netlist;
  scan shift PASS (17 chains, 8,712 flops); reset X check.
- B0: layout and stage checks; the final stage's slack, setup +5.5 ps and
  hold +16.3 ps by the flow's own timer; the routed-layout check (62.40%
  at the floorplan, SLVT 17.81%, 12,730 of 71,478 standard cells, with
  204,217 fill, 0 decap and 4,292 tap cells and the 28 macros left out,
  spares in 40 of 40 tiles, port registers -13.2 to +26.7 ps from the mean
  arrival at SS, -11.2 to +19.0 at TT and -10.5 to +14.1 at FF); scan shift
  PASS (17 chains, 8,715 flops); reset X check; the routed netlist equal to
  B0's RTL; the ring phases of the A1 bench's reset and crossing runs, at
  0.840 ns all runs in 10 of 10 bins with 21 phases and a largest gap of
  40 ps, and at 0.826 ns 10 of 10 bins with 111 to 413 phases and gaps of
  10 ps or less.

Layouts
-------

A0 and A1 are release 1.1's. The MD5 sums of this build:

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
===================================  ====================================

The first five equal release 1.1's (run 013). B0's equal those of runs 015
and 016, so B0's flow repeats its layout from the committed files. The GDS
digests were not taken in this run. The pictures of runs 009, 011 and 015
(``009_final.png``, ``011_a1_changes.png``, ``015_b0_final.png``) stand
for it.

Views after the release
-----------------------

On the machine that replaced the release run's, a checkout of ``fea1ba9``
(and of ``c7e3c9c``, which adds only records) ran ``make views-b0`` and then
``make views`` from an empty build, in about 17 minutes and 2 minutes. The
flows rebuilt the same layouts: A0's synthesized netlist, ``final.def`` and
``final.v`` and B0's synthesized netlist, ``final.def`` and ``final.v`` have
the MD5 sums of the table above. ``make gds-digest`` gives ``3d96bad1`` for
A0's GDS, release 1.1's digest, and ``36b32dd0`` for B0's (356 dated
records); B0's digest had not been taken before. In a later session on
the same machine, ``make eco-a1`` on a checkout of ``c8dc334`` (records
only after ``fea1ba9``) rebuilt A1 from A0's routed database in 55 s: its
``rob.def`` and ``rob.v`` have the MD5 sums of the table above, and
``make gds-digest`` gives ``986edd09`` for its GDS (283 dated records),
release 1.1's digest.

B0's Liberty carries its tree: each clock pin has ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs at SS, TT and FF. With 0 ps of input slew,
``clk_core`` reads 146.9 and 315.5 ps at SS, 110.1 and 239.7 at TT, 88.9 and
199.0 at FF, against A0's 144.0 and 296.4, 111.0 and 228.0, 89.7 and 189.9.
A timing session of the routed B0 under the views' constraints (no port
driver, no block-wide derate), one corner at a time, gives the same figures
as the earliest arrival (a macro) and the latest register arrival:
146.9 and 315.5 ps at SS, 110.1 and 239.7 at TT, 88.9 and 199.0 at FF, and
for ``clk_ring`` 93.3 and 103.2, 71.2 and 79.0, 58.8 and 65.6. With the
sign-off constraints' BUFx4 port driver and 5% derates the mean register
arrival of ``clk_core`` is 372.5, 265.8 and 207.9 ps, as in the
integration notes, against 280.6, 213.2 and 174.9 ps without them. That
session was run from the shell with the flow's clock report and the views'
constraints; it is not a make target.

The fast view holds fast delays: over the 1,795 clock-to-output arcs, the
first table entry runs from 203.2 to 536.9 ps at SS, 143.7 to 390.4 ps at TT
and 110.2 to 305.1 ps at FF.
