021: C0's first whole sign-off run
==================================

``make signoff-run-c0 SIGNOFF_FLAGS=--record`` ran the sign-off command on
C0's layout of commit ``e061fcb`` (run 020), with a clean-clone CI test
beside it for its first half hour. It ended with SIGNOFF PASS in 3,944 s,
with a peak of 9.3 GB, and wrote C0's figures to ``runs/signoff.csv``. It
was not a release run. ``make signoff-checks-c0`` then passed the project's
own checks on the same layout.

::

    PASS  frozen       2 of 2 items passed, 228 s
    PASS  slack        42 of 42 items passed, 335 s
    PASS  ir           2 of 2 items passed, 1001 s
    SIGNOFF PASS rob_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    rob_c0: PASS, 3944.08 s elapsed, 9332132 kB peak

The first whole run, on the layout of attempt 3 before the port fix of
``e061fcb``, had failed structure, equivalence and RTL on the two
``rcv_thread`` outputs and was stopped (run 020).

Figures
-------

========================  ===================================================
figure                    C0
========================  ===================================================
setup, ``func``           +32.4 ps at SS (``disp_thread[0]`` to
                          ``u_alloc.idle_q[1]``), +124.6 ps at TT, +166.3 ps
                          at FF
setup, ``shift``          +391.9 ps at SS
hold, both modes          +34.8 ps at SS, +19.4 ps at TT, +10.6 ps at FF
                          (``disp_recovery[22]`` to
                          ``u_alloc.bundle_recovery[22]``)
output setup, hold        +112.7 ps at SS, +50.7 ps at FF
frozen ports, pin order   0 changes against A0's final DEF
die, core                 23,100.6 um2, 20,501.8 um2 (goal: die at most
                          23,230 um2)
cells                     51,769 synthesized, 69,874 placed, 9,235.8 um2
utilization               77.6% routed (sign-off's count)
power at TT               103.0 mW, 74.8 mW of it in the macros, 3.6 mW
                          leakage, 5.8 mW in the clock
static drop               VDD 1.73% (12.1 mV), VSS 1.69% (11.9 mV)
clock slew at registers   29.5 ps at TT
port register skew        9.4 ps from the mean at SS (limit 47.6 ps)
mutants                   26 of 30, 16 of 20 of the control set
coverage                  100% of lines, 100% of branches
DRC                       0 violations on 50 of the die's 247 windows; 40,269
                          markers in 14 rules that stock blocks also break,
                          not judged
========================  ===================================================

The worst hold is an input port path, whose budget starts at 0 ps after
the reference register's clock. It keeps the 10 ps aimed at by 0.6 ps. The
flow's own report read +14.0 ps at FF, on the internal paths that the
routed repair aims at. The drop on the routed layout is 0.13 to 0.14
points above the project's estimate at placement (1.59% and 1.56%, run 020),
closer than on A0 and B0.

Own checks
----------

``make signoff-checks-c0`` on the same layout::

    scan shift: PASS, 17 chains, 8705 flops
    reset X check passed
    C0 sign-off passed

The equivalence check proved C0's routed netlist equal to its RTL (exit 0
after 15 s), with the layout, stage, slack and routed-layout checks of run
020 passing too: 70.27% at the floorplan, 0.00% SLVT, 35 of 35 spare tiles,
port registers within 9.8 ps of the mean.

What it does not show
---------------------

The run is not under ``--release``, and the release run of all four
revisions from a clean checkout has not been made. The DRC deck saw a
fifth of the die. Power and drop rest on the macros' typical-only view.
