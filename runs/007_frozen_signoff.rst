007: whole sign-off run of the frozen RTL
=========================================

.. image:: 007_final.png

The RTL frozen at ``39c0d4c`` (``empty_q`` and ``idle_q`` kept for the respin's
allocation guard), laid out by the flow of ``56f778c`` and judged by
``signoff run signoff/rob.toml`` with the configuration of ``5020ca3``, every
check, in ``func`` and ``shift`` at SS, TT and FF. The verdict was SIGNOFF
FAIL: 23 checks passed, the IR drop on VSS missed, the four checks that rest
on the timing audit ran past their time-out, and ``record`` had no figures to
compare with. Those items are now in ``signoff/pending``, and the record was
written by a later run with ``--record``.

Layout
------

Two extra flops (``idle_q``) moved the placement enough that the layout missed
setup by 50.3 ps after the clock tree and by 24.7 ps on global routes, on the
path from ``disp_thread[0]`` through the dispatch accept to the enable of the
bundle clock gate. The routing stage stopped at its 10 ps limit. Detailed
routes have come out 20 to 45 ps better than global ones, so the limit is now
30 ps (commit ``56f778c``), and the same layout finished at +18.6 ps by the
flow's own timing::

    scene           setup WNS    setup TNS   hold WNS     hold TNS
    func_slow            18.6          0.0       23.7          0.0
    func_fast           177.0          0.0        5.4          0.0
    router DRC violations                   0

A trial with the bundle gate enabled by ``disp_valid`` alone (the bundle's
readers all wait for ``bundle_valid``) took that path off the port's ready
select: +33.1 ps after the clock tree, but -17.2 ps on global routes (the
retire and flush stage-2 registers) and +1.2 ps routed, so the frozen RTL
keeps its enable.

Sign-off
--------

======================  ==========  =============================================
check                   verdict     figure or first line
======================  ==========  =============================================
design, bench, goals    pass        12 runs; 8.00 dispatched and retired a cycle
coverage                pass        100% of lines and branches
mutants                 pass        26 of 30, 16 of 20 in control logic
gatesim                 pass        24 runs, synthesized and final netlist
size, structure         pass        51,754 synthesized cells, 8,640 registers
equiv, rtl              pass        43 of 31,773 points rest on random cycles
crossings               pass        127 crossings under the five entries
placement, macros       pass        68,101 placed cells, 68.1% at the end
grid, routing           pass        0 router violations, 823,970 um of wire
antenna                 n/a         ASAP7 has no antenna rules
slack                   pass        setup +12.3 ps SS, hold +10.0 ps FF
electrical, parasitics  pass
corners                 pass
lvs, drc                pass        DRC on 56 of 280 windows, stock markers only
power                   pass        102.3 mW, 74.7 mW of it in the macros
ir                      fail        VDD 2.64%, VSS 5.17% (limit 3%)
clocks, sdc,            time-out    the audit ran past 60 minutes
constrained,
exceptions
record                  fail        no ``runs/signoff.csv`` yet
======================  ==========  =============================================

The worst setup path is the one above::

    setup/func/SS   0.012305 ns, disp_thread[0] to u_alloc.u_bundle_gate.u_icg/ENA
    hold/func/FF    0.010004 ns, spare_7_3_flop_1/QN to u_flush.rcv_word[234]$_DFF_P_/SI

The drop on VSS peaks at the payload macro in the north-west corner::

    fail drop/VSS: 5.1717 % (at most 3), 36.2 mV at u_banks.g_payload[0].u_sram.u_ram (8.5, 102.48)

In the bump model the VSS bumps sit 25 um east of the VDD ones, so the west
edge is 42 um from the nearest VSS bump while VDD has a bump column 25 um in.
VDD reads 2.64%. The item stays open until the chip's bump map is known or
the grid at the west edge is widened.

The timing audit was stopped at its time-out of 60 minutes. It had searched
all 2,929 ports once (before the exceptions are applied) and 93 of them a
second time, so it needs about two hours a mode on this machine. A run of the
four audit checks alone with a longer time-out was started beside this one.

Own checks
----------

``make check-routed`` on the same layout (all pass)::

    PASS start utilization: 62.02% (7852.4 um2 cells, 6554.2 um2 macros over 23229.1 um2 core)
    PASS SLVT share: 0.00% (0 of 68101 cells; RVT 49694, LVT 18407), limit 28%
    PASS spare tiles: 40 of 40 tiles of 25 um (8 x 5) hold a group
    PASS port registers: SS clk_core: -15.9 ps ... to +7.4 ps ... from the mean, limit 30 ps
    PASS port registers: FF clk_core: -10.2 ps ... to +7.6 ps ... from the mean, limit 30 ps
    INFO insertion delay SS clk_core: mean 349.8 ps over 8508 registers
    PASS signal layers: 70168 signal and 698 clock nets routed, M2 to M7 allowed

``make check-stage`` passed (no unconstrained endpoint, no unmatched
constraint, no unrouted net, no unconnected supply, 28 macros in place), and
``make ci`` from a clean clone of ``a54b2d3`` passed in 995 s, with the scan
shift and reset X checks and the equivalence of the routed netlist.

The flow's clock report gives a macro lead of 51.0 to 75.8 ps at FF, under
the 55 ps that the plan sized for on the north band; hold into the macros is
still met at FF with no hold buffer on a macro input (1,929 hold buffers in
all). The largest clock slew at a register at TT is 30.1 ps.
