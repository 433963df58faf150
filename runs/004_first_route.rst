004: first clock trees, routing and GDS
========================================

.. image:: 004_routed.png

The first pass of the stages after placement (commit ``e8c5bc6``, from the
placement of run 002): clock trees, timing repair, global and detailed routing,
fill, the final database and netlist, and the GDS merged with KLayout. The
picture shows the filled rows around the macros.

Clock trees
-----------

The macros' clock pins hang on an early branch of the ``clk_core`` tree, sized
at the fast corner. From the stage's own clock report:

=======================================  ===========  ===========
figure                                   SS           FF
=======================================  ===========  ===========
``clk_core`` latency at the macros        211 ps       114 ps
``clk_core`` latency at registers, max    392 ps       217 ps
``clk_ring`` latency                      133-163 ps   72-91 ps
hold buffers                              1,551        (0 on macro inputs)
=======================================  ===========  ===========

Routing
-------

A first route left 46 router violations (cut spacing on V5 and V6 and
end-of-line keep-outs on M6) in the logic between the macro bands, where the
horizontal demand is highest. The routing adjustments were then set from that
demand: M4 and M6, which hold no cell pins, keep no reserve, and M2, M3, M5 and
M7 keep a quarter, with more reserve on M6 over the south macros. The second
route had no violations::

    router DRC violations                   0
    antenna violations, global routes       0
    antenna violations, detailed routes     0

==================  ============  ============  ==============
figure              first route   second route  after finishing
==================  ============  ============  ==============
router violations   46            0             --
setup WNS, SS       +28.1 ps      +31.2 ps      +45.7 ps
hold WNS, FF        +10.1 ps      +6.7 ps       +6.6 ps
==================  ============  ============  ==============

ASAP7's technology LEF has no antenna rules and the kit has no diode cell,
so the antenna check runs and reports, and nothing is repaired.

The extracted macro lead over the register tree is 56.1 to 69.4 ps at FF and
108 to 121 ps at SS. The FF side is a thin margin over the 55 ps that the
macros' 50 ps hold asks for. The SS side must stay well below about 180 ps,
since read data goes straight into flops, so a second delay stage on the
macro branch is not an option. A partial sign-off run (``slack``,
``electrical``) on the final DEF passed with setup +44.1 ps at SS and hold
+6.0 ps at FF; its ``clocks`` check was stopped after 30 minutes unfinished.

Slack is the stage's own figure, with 5% derates on cells and wires and 10% on
the macros, in the ``func`` mode. The ``shift`` mode has +389 ps of setup and
+6.7 ps of hold at the same stage. Utilization after finishing is 69%
(cells, taps, ties, spares, buffers and macros over the core).

Not yet run
-----------

These stages are not part of ``make ci`` yet, and no whole sign-off run has
been made on this layout. The port-register skew, the clock slew at TT, static
IR drop, DRC and LVS of the GDS, and the scan shift and reset checks on the
routed netlist are still to be run.
