002: first placement of the full block
=======================================

.. image:: 002_placed.png

The first full-size placement (commit ``399d38e``, drawn by
``flow/picture.tcl``). The north band holds the 16 payload macros, the four
retire PC copies and the four recovery macros in two rows of pairs whose pin
edges face shared channels. The four PC read copies stand in the south-west
corner over the ``pc_`` pins.

Floorplan
---------

=============================  ==========================
figure                         value
=============================  ==========================
standard cells after scan      7,845.1 um2
macros                         6,554.2 um2
core                           186.62 x 124.47 um (23,229 um2)
die                            195.26 x 133.11 um (25,992 um2)
starting utilization           62.0%
after placement                66% (cells, taps, ties, spares, repair buffers and macros)
placed cells                   62,283
pins N / S / E / W             2,335 / 472 / 90 / 37
spare groups                   40 (12 gates and 2 scan flops each)
scan chains                    16 on ``clk_core`` of 531 or 532 flops, 1 on ``clk_ring`` of 207
=============================  ==========================

Timing
------

An interim placement earlier in the day, on a first netlist of the control
units, met setup by 11.9 ps. Its worst paths were the thread counts, fed by a
binary owner decode, and the head loop behind a pick multiplexer::

    slack    stages startpoint                        endpoint
    11.9     20     u_alloc.owner_q[57][0]/QN         u_alloc.held_q[1][6]/D
    16.2     29     u_retire.pick1_q[0]/QN            u_retire.next_chunk_q[0][4]/D

The RTL then took a one-hot owner per chunk, balanced return counts and
one-hot head copies, so that the loop's selects start at the clock edge. The
placement of the committed design gives::

    worst slack max 28.9
    tns max 0.0
    worst slack min 11.4
    tns min 0.0

    slack    cells  startpoint              endpoint
    28.9     13     disp_thread[0]          u_alloc.held_q[3][5]/D
    50.6     19     u_alloc.listed_q[2]/QN  u_alloc.held_q[1][4]/D
    52.4     24     u_retire.next_hot_q[0][45]/QN  u_retire.next_hot_q[2][24]/D

==================  =======  =========
figure              interim  committed
==================  =======  =========
setup WNS (ps)      +11.9    +28.9
setup TNS (ps)      0        0
hold WNS (ps)       --       +11.4
==================  =======  =========

The worst path is now the dispatch input into the thread counts, 13 cells
within the 469 ps that the 45% input budget leaves. The head loop has 52 ps to
spare.

The placed netlist was proved equal to the RTL by the equivalence check
(exit 0, 14 s), and the early sign-off run on the placed DEF passes lock,
taps, sdc, constrained and exceptions.

Not yet run
-----------

- Clock trees: the slack above has ideal clocks, and the macros' early branch
  is not built.
- Routing: a trial global route converged with no overflow, but 10.6% of the
  die lies above detailed-route capacity, worst near (51, 63) um. Not judged
  further here.
- Static IR drop: the grid estimate of the layout stage (one feed point every
  50 um a rail, 2.5 mW a macro, TT) read 1.7% on VDD and 2.7% on VSS. It is an
  estimate only, not sign-off's figure.
