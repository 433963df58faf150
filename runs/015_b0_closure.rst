015: closing B0 at 0.833 ns
============================

Run 014 left B0 70 ps short after the clock tree with A0's settings. We took
the plan's levers one at a time and judged each at the tree and on global
routes, in ``build/rob_b0`` from the same synthesized netlist. No RTL change
was needed: B0's RTL is A1's, the two respin patches applied to A0's frozen
RTL.

Attempts
--------

Slack is at SS in ``func``. Placement and tree figures are the stages' own,
global figures are after the repair on global routes, and routed figures are
from the flow's extraction of the detailed routes.

=======  ==============================================  ======  ======  =======  ==============  ===============================
attempt  change                                          placed  tree    global   routed          outcome
=======  ==============================================  ======  ======  =======  ==============  ===============================
1        repairs may use SLVT                            +16.9   -30.2   -45.3    --              stopped before detailed routing
2        repair trades more area for period and goes     +26.0   +9.7    -93.4    --              stopped
         on with the ends within reach (tools/pnr.mk)
3        a delay stage on the bundle's clock gate, no    +13.6   +20.7   -45.0    --              stopped
         xp33 cells in repair
4        hold margin on global routes 6 ps, not 16       +13.6   +20.7   -58.3    --              stopped, setting dropped
5        route up to -70 ps on global routes, repair     +13.6   +20.7   -45.0    +0.5, then      final stage stopped on fill
         setup and hold on the routed wires                                       +2.4
6        SLVT fillers, chains ordered by clock leaf      +13.6   +21.3   +4.3     +5.5            routed, 0 router violations
=======  ==============================================  ======  ======  =======  ==============  ===============================

1. With SLVT open to repair, every path but one closed at the tree. The
   dispatch bundle's clock gate (``u_alloc.u_bundle_gate``) missed by 30 ps
   on its enable, an ICGx8DC in SLVT::

       u_alloc.u_bundle_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)  939.56  969.73  -30.17 (VIOLATED)

   Its clock leaves the second buffer below the root at 216 ps, where the
   registers' mean is 390 ps, and the gate's setup is 80 ps.
2. The repair stopped because a further step of area for period did not pay
   by its own measure (RSZ-9933). With more area allowed for period, the
   gate met at the tree in an ICGx4 (+9.7 ps). On global routes one rebuilt
   cone drove 13.5 fF from an OAI21xp33 with 480 ps of slew (-93.4 ps).
3. A delay stage on the gate's clock pin (``gate_clock_delays``) moves the
   gate and its registers 25 ps later. The bundle registers are port
   registers, and they stay within the 30 ps of the mean (+26.7 ps at SS on
   the final layout). The xp33 cells left repair. The tree then met by
   20.7 ps, and repair on global routes reached +10.4 ps, but the hold
   repair after it added 2,487 buffers and rerouting around the congestion
   south of the completion logic cost a few completion paths 55 ps.
4. With fewer hold buffers on global routes (1,655) the same paths lost
   68 ps, so the buffers were not the cause. The global router's estimate
   of the rerouted nets was the question, so the next attempt routed.
5. Routed and extracted, the same layout had +0.5 ps of setup and +6.3 ps
   of hold at FF. The new repair stage (``flow/route_repair.tcl``) repaired
   setup and then hold on the extracted wires (1,661 delay cells), routed the
   touched nets again and gave +2.4 and +15.6 ps. Fill then failed: the
   filler placer matches each gap's implant, and had no SLVT filler.
6. With SLVT fillers and the chains ordered by clock leaf after the tree
   (``flow/scan_restitch.tcl``), hops between clock nets fell from 3,811 to
   936, the tree's hold buffers from 2,608 to 2,208 and the routed repair's
   from 1,661 to 784. The global routes no longer lost slack in rerouting
   (587 edges over the adjusted capacity before repair, 308 after, all with
   free tracks).

B0's layout
-----------

.. image:: 015_b0_final.png
   :width: 480

The layout keeps A0's bands and macros. The completion logic fills the middle
of the die between the macro bands, as on A0.

Attempt 6 is the layout of commit ``b80c618``. The stages took 16 s, 154 s,
168 s, 67 s and 33 s (placement to final).

===========================  ==============================  ==============================
figure                       B0                              A0 (run 013)
===========================  ==============================  ==============================
setup, flow, SS              +5.5 ps, TNS 0                  +7.2 ps
hold, flow, FF               +16.3 ps in both modes          +4.4 ps
router violations            0                               0
utilization                  62.4% placed, 68.5% routed      62.0%, 68.4%
standard cells (routed)      71,478                          69,276
SLVT share                   17.81% (12,730 cells)           0%
port registers, SS           -13.2 to +26.7 ps               -17.6 to +17.3 ps
insertion delay clk_core     372.5 / 265.8 / 207.9 ps        357.8 / 253.8 / 197.5 ps
(SS / TT / FF)
insertion delay clk_ring     144.9 / 103.6 / 81.3 ps         131.0 / 92.8 / 71.9 ps
scan                         17 chains, 8,715 flops, shift   17 chains, 8,712 flops
                             passes
===========================  ==============================  ==============================

The routed netlist is proved equal to B0's RTL (``make b0-equiv``, exit 0
in 11 s, with registers free, ``scan_en`` at 0, the macros at their pins).
The reset X check passes, and so do the ring-phase runs
(``make bench-b0-phases``, all ten phase bins at 0.840 and 0.826 ns).

The static drop at placement, from the project's own estimate
(``make b0-ir-placed``, uniform activity of 0.2, 2.86 mW a macro), is
11.6 mV on VDD (1.66%) and 11.7 mV on VSS (1.67%). The same estimate reads
1.37% and 1.20% on A0, where sign-off measured 1.83% and 1.95%, so it reads
low, and scaled by A0's ratio it points to about 2.2% and 2.7% at sign-off.
No straps were added.

What was not tried: a chain order that also weighs wire length, and Vt
recovery on paths with slack (the SLVT share is what setup repair left).
