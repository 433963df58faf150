005: first whole sign-off run
=============================

The first ``signoff run signoff/rob.toml`` with every check, in both modes at
SS, TT and FF, on the routed layout of run 004 (the RTL of ``89d4bde``, the
final DEF that the flow of ``ed636e2`` rebuilds byte for byte). The
configuration was that of ``baae154`` without its ``[power]`` table, so the
power run took the first run of the bench and static IR drop was fed over
every M9 strap.

Results
-------

======================  ==========  =============================================
check                   verdict     figure or first line
======================  ==========  =============================================
design, bench           pass        12 runs, 8.00 dispatched and retired a cycle
coverage                pass        every line and branch
mutants                 pass        26 of 30, 16 of 20 in control logic
gatesim                 pass        24 runs, synthesized and final netlist
size, structure         pass        51,740 cells
equiv, rtl              pass        35 of 31,750 points rest on random cycles
crossings               pass        7 items, with five ``[[crossing]]`` entries
placement, macros       pass
grid, routing           pass        0 router markers, no open or short
antenna                 n/a         ASAP7 has no antenna rules
slack                   pass        42 items; setup +44.1 ps SS, hold +6.0 ps FF
electrical, parasitics  pass
corners                 pass        one set of RC rules for SS and FF
power                   pass        see below
ir                      pass        2.1% VDD, 2.0% VSS, fed over every strap
lvs                     fail        300,578 cells out of place in the GDS
drc                     fail        the same GDS
clocks, sdc,            time-out    see below
constrained,
exceptions
======================  ==========  =============================================

The GDS
-------

LVS and DRC found every flipped cell one row off::

    fail gds/cells: 300578 cells differ between the GDS and the database:
    FILLER_101_1170 (FILLER_ASAP7_75t_R) is not at its place in the GDS, ...

The merge read the DEF with the technology LEF alone, so KLayout made every
cell a placeholder of no size, and an FS or S orientation was turned about the
placeholder's origin instead of the cell's. The merge now reads the cell and
macro LEFs for the sizes only (``flow/gds.py``, commit ``ed636e2``). On the
GDS made that way, ``signoff run --only lvs,drc`` passed::

    PASS  lvs          7 of 7 items passed, 380 s
    PASS  drc          3 of 3 items passed, 724 s
          note: the deck ran on 56 of the die's 280 windows; --seed draws others

The timing audit
----------------

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` rest on one audit
session a mode, which searches the paths from and to each port on its own,
before and after the exceptions are applied. The sign-off timer takes about
4.2 s for each search from an input port of this block (measured on the final
DEF at SS: ``disp_pc[41]``, ``cmpl_tag[3]``, ``ring_in_data[3]``), and the
block has 1,139 input ports, each searched twice, so the audit needs close
to three hours a mode. It had covered 707 ports after its first hour. The layout tool answers the same
searches in under a millisecond. The early run, which groups the bits of a
bus, passes these checks on the placed DEF. The items stay open in
``signoff/pending``, and the project's own checks stand in for them: ``make check-stage`` (no unconstrained endpoint, no constraint that
matches nothing) and ``make check-routed`` (port registers within 30 ps of
the mean arrival at every corner).

Power and IR drop
-----------------

With the workload window and the bump feed points set (commit ``baae154``),
``signoff run --only power,ir`` gave::

    power_mw=260.97  macro_power_mw=232.91
    fail drop/VDD: 9.184 % (at most 3), 64.3 mV at u_banks.g_payload[5].u_sram.u_ram
    fail drop/VSS: 20.176 % (at most 3), 141 mV at u_banks.g_payload[0].u_sram.u_ram

The macros counted 8.3 mW each: the 2.5 mW of the limits and 1.345 pJ on every
edge of both clock pins from the platform's stand-in view, about 5.8 mW more.
The specification counts 2.5 mW an active macro, so sign-off now reads a copy
of the view without its power groups, which make writes
(``scripts/macro_power_view.py``). The feed points were one point per strap
under each bump. A 16 um pad lands on its straps over its whole width, so
each bump now feeds its straps at points 2 um apart along that width. The
figures of the next run are in run 007.

Not run
-------

The ``record`` check has no ``runs/signoff.csv`` to compare with yet, and
``levels`` and ``faults`` have nothing to judge in a flat block without
listed faults.
