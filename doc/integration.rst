Cunurana-ROB integration notes
==============================

These notes give what the chip needs from the block, and what the block needs
from the chip, beyond what its views (GDS, LEF, Liberty, netlist, SPEF and
SDC) carry.

Pins
----

Signal pins are on M3 and M5 on the north and south edges and on M4 and M6 on
the east and west edges, placed by the flow in groups along each edge. The
order inside a group is the placer's and is read from the LEF.

=====  ==========================================================  ==========
edge   groups, west to east or south to north                      neighbour
=====  ==========================================================  ==========
north  dispatch and retire data (west 58%), then the dispatch      rename
       recovery and PC records, retire PC and exception ports and
       the recovery bus (east 42%)
south  PC read (west third), mispredict and flush (next sixth),    execution
       completion (east half)
east   ring in and out, ``clk_ring``, ``rst_ring_n``, below the     ring
       macro band
west   scan, ``clk_core``, ``rst_core_n``, ``scan_en``              test, clock
=====  ==========================================================  ==========

Clocks and resets
-----------------

``clk_core`` (1.05 GHz, period 0.952 ns) and ``clk_ring`` (200 MHz) are
asynchronous to each other. Each enters at its own pin and has its own tree in
the block, so the chip delivers each as one net to its pin. The port budgets
below count from the mean clock arrival at the block's registers, which lies
about 358 ps after the ``clk_core`` pin and 131 ps after the ``clk_ring`` pin
at SS (run 009). The chip's tree must give the neighbours' registers the same
mean arrival, or the difference comes out of the budgets.

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and
released through a synchronizer in their own domain, so they need no timing
against either clock beyond a bound of 476 ps on the net. A reset of one
domain alone leaves the other running; the interface document gives what the
ports do meanwhile and when they resume.

Port budgets
------------

Each budget is the share of the period that the neighbour takes, counted from
the mean register arrival. The block assumes that each input is driven by a
``BUFx4_ASAP7_75t_R`` and that each output sees 10 fF (about 50 um of M4/M5
wire and two gate inputs). A neighbour that drives weaker or loads more eats
into its own share.

==========================  ==============  ===============
interface                   input delay     output delay
==========================  ==============  ===============
dispatch (``disp_``)        45%             45%
completion (``cmpl_``)      50%             --
retire (``ret_``)           --              45%
recovery (``rcv_``)         --              45%
PC read (``pc_``)           40%             45%
mispredict (``mp_``)        65%             --
flush (``flush_``)          --              65%
ring (``ring_``)            40% of 5 ns     40% of 5 ns
==========================  ==============  ===============

Every input is captured in a register next to its pins and every output
leaves from a register, so the block's side of each budget does not depend on
the neighbour. The ``scan_`` ports take 40% of the period in each mode: of
their clock's period in the functional mode, and of 10 ns in the shift mode.

Supply
------

The block's M9 straps are its supply pins. They run north to south, 1.6 um
wide, VDD and VSS alternating every 2.7 um, over the whole die. M8 and M9
carry power only.

The block is designed for, and its static drop is computed with, one
staggered array of bumps for both nets. This is a requirement on the chip:

- Each net has its bumps on a square grid with a pitch of 50 um in x and y.
- The VSS grid is offset from the VDD grid by 25 um in x and 25 um in y, so
  every bump of one net has four of the other net 35.4 um away.
- Each bump lands on a square pad of 16 um, which joins every M9 strap of its
  net that passes under it.
- The block is placed with its centre midway between a VDD bump and the VSS
  bump 25 um to the east and 25 um to the north of it. The core's step on the
  die is a whole multiple of 50 um in x and y, so every copy of the block meets
  the array at this same phase.

We ask for one regular array because the drop of a rail grows quickly with
the distance from a point of the block to the nearest bump of that rail. With
the two nets on different grids, or the block at another phase, one rail
meets the block's west edge 42 um from its nearest bump where the other meets
it at 25 um, and that rail's drop doubles (run 007 of the base layout measured
5.17% on VSS against 2.64% on VDD). At the phase above, both nets meet the
block alike: a half turn about the block's centre takes every VDD bump onto a
VSS bump.

``scripts/bump_sources.py`` writes the feed points of sign-off
(``sources`` in ``signoff/rob.toml``) from this rule and the final DEF: every
M9 strap of a net under a pad of that net, fed at points 2 um apart along the
length that the pad covers inside the die.

The block's own drop is 1.95% on VSS and 1.83% on VDD at the power below (run
009), against the 3% a rail of the specification, so 1.05% (7.4 mV) of the
limit is left to the bumps, the package and the chip's grid above the block's
M9. The chip must keep its part of the drop within that share.

Power
-----

At the sustained workload (eight entries dispatched and eight retired a
cycle, at TT) the block draws 102.5 mW, of which 70 mW is the 28 macros at the
2.5 mW each that the specification gives (run 009). The macro figure, and
every timing path through a macro, rest on the register file's typical-only
view and are estimates.

Scan
----

There are 16 chains on ``clk_core`` and one on ``clk_ring``, from
``scan_in[16:0]`` to ``scan_out[16:0]``. The core chains hold 531 or 532 flops
and the ring chain 208, spare flops included. ASAP7's scan flop has only an
inverted output, so each flop inverts the shifted data once. The reset
synchronizers and the first stage of every synchronizer are off the chains.
``scan_en`` also enables every clock gate, and shift is timed at 10 ns on both
clocks.

Scan mode is covered by the scan shift simulation through every chain of the
routed netlist (``make scan-shift``), not by the equivalence proof of that
netlist, which holds ``scan_en`` at 0 and compares the functional mode only.

Spare cells
-----------

Every 25 um tile holds a spare group: about twelve mixed gates and two scan
flops on a free-running leaf of ``clk_core`` (and of ``clk_ring`` where the
tile holds ring logic), stitched into the chains. The 40 groups have 560
cells. Their inputs are tied on M2 or above, so a metal-only change never
touches M1.

Revision A1
-----------

A1 is a metal-only respin of A0 with two changes built from spares: the
allocation guard (a thread may take a chunk only while the pool keeps one for
each other enabled thread that holds none) and CONTROL bit 4 of the ring,
which limits retire to one thread a cycle. The interface document gives both
at the ports. Placement, cells, the front-end layers and M1 are those of A0,
so the two revisions share the same LEF, pins and supply; their netlists,
SPEF, Liberty and GDS differ.

The changes use 38 of the 560 spare cells, 3 of them flops: all but one lie
in tile columns 5 to 7 of the 8 x 5 tiles, next to the ring and the dispatch
ready logic, and one gate sits in tile (2, 3) beside the retire pick. The
other spares stay free for a later change (``make picture-a1`` draws the
used ones and their wires).

Stepping B0
-----------

B0 replaces A0 in the chip's floorplan, not in its timing. It runs the core
at 1.2 GHz (``clk_core`` period 0.833 ns) with A1's function, and it keeps
everything that the floorplan sees:

- the outline, a die of 195.264 x 133.110 um with the same core;
- every signal pin, with A0's shape, layer, edge and position (the flow
  copies them from A0's final DEF, and sign-off's frozen check holds the
  ports, pin shapes, pin order and outline to that DEF);
- the M9 supply straps and the bump array of the section on supply;
- the 28 macros in the same bands, and the modes, scan ports and spares.

The chip must close its timing again with B0's Liberty (``make views-b0``
writes it at SS, TT and FF, with the LEF, netlist, SPEF, GDS and the SDC of
each mode), and balance its tree to B0's insertion delay, which is later than
A0's at every corner:

==========  ===========  ===========  ===========  ===========
clock       corner       A0           B0           B0 - A0
==========  ===========  ===========  ===========  ===========
clk_core    SS           357.8 ps     372.5 ps     +14.7 ps
clk_core    TT           253.8 ps     265.8 ps     +12.0 ps
clk_core    FF           197.5 ps     207.9 ps     +10.4 ps
clk_ring    SS           131.0 ps     144.9 ps     +13.9 ps
clk_ring    TT           92.8 ps      103.6 ps     +10.8 ps
clk_ring    FF           71.9 ps      81.3 ps      +9.4 ps
==========  ===========  ===========  ===========  ===========

These are the mean arrivals at the registers from the clock pin (runs 013 and
015, ``make check-routed``), timed with the constraints' BUFx4 driver on the
clock port and their 5% derates. A chip tree still balanced to A0 would clock
the neighbours' registers 10 to 15 ps early against B0's, which costs the
block's inputs that much setup and its outputs that much hold at the
neighbours.

The Liberty views carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, against the input slew. They
are written without the port driver and without the block-wide derates,
since the chip applies its own, so they read earlier than the table above.
On B0, a timing session under those constraints found that at a 0 ps
input slew they equal the earliest arrival (for ``clk_core`` a macro, which
leads on purpose) and the latest arrival at a register; A0's were not
compared so. The rising arcs at 0 ps of input slew, and for
``clk_core`` at SS also at 20 ps, from ``make views`` and ``make views-b0``
on the release layouts (run 017):

==========  ======  ==================  ==================  ==================
clock       corner  arc                 A0                  B0
==========  ======  ==================  ==================  ==================
clk_core    SS      min, max            144.0, 296.4 ps     146.9, 315.5 ps
clk_core    SS      min, max at 20 ps   146.7, 301.8 ps     150.7, 320.9 ps
clk_core    TT      min, max            111.0, 228.0 ps     110.1, 239.7 ps
clk_core    FF      min, max            89.7, 189.9 ps      88.9, 199.0 ps
clk_ring    SS      min, max            80.2, 94.8 ps       93.3, 103.2 ps
clk_ring    TT      min, max            59.9, 72.4 ps       71.2, 79.0 ps
clk_ring    FF      min, max            48.5, 59.8 ps       58.8, 65.6 ps
==========  ======  ==================  ==================  ==================

Each view is written in a session that holds only its own corner's
libraries, so the fast view carries the fast corner's delays: B0's
clock-to-output arcs start at 203 ps at SS, 144 ps at TT and 110 ps at FF.

The port budgets keep their shares of the period, so in picoseconds they are:

==========================  ==============  ===============
interface                   input delay     output delay
==========================  ==============  ===============
dispatch (``disp_``)        375 ps          375 ps
completion (``cmpl_``)      417 ps          --
retire (``ret_``)           --              375 ps
recovery (``rcv_``)         --              375 ps
PC read (``pc_``)           333 ps          375 ps
mispredict (``mp_``)        541 ps          --
flush (``flush_``)          --              541 ps
ring (``ring_``)            2.0 ns          2.0 ns
==========================  ==============  ===============

The reset nets are bounded to 417 ps, half a core period. Scan keeps its 16
core chains and its ring chain, 8,715 flops with the spares, shifted at
10 ns.

At the sustained workload B0 draws 118.3 mW at TT, of which 84.9 mW is the
28 macros at the 2.86 mW each that the specification counts at 1.2 GHz,
with 3.8 mW of leakage from 17.8% SLVT cells (run 016). Its static drop is
2.32% on VSS and 2.29% on VDD with the same bumps, which leaves 0.68% of the
3% to the chip, against A0's 1.05%.

Derivative C0
-------------

C0 carries A1's function at A0's clock (``clk_core`` period 0.952 ns) in a
smaller outline for the next die. What the chip sees changes as follows:

- The outline is a die of 183.600 x 125.820 um (23,101 um2) with a core of
  174.960 x 117.180 um at the same 4.32 um margin, against A0's 195.264 x
  133.110 um.
- Every signal pin keeps A0's edge, layer, shape and order along the edge,
  so each neighbour meets the same sequence of signals. The pins are spread
  over the shorter edges on their layer's tracks (by 0.9375 on the north and
  south edges and 0.9414 on the east and west edges, each within 0.44 um of
  its scaled place), so their positions differ from A0's and are read from
  C0's LEF. Sign-off's frozen check holds the ports and the pin order to
  A0's final DEF.
- The M9 supply straps keep their pitch over the smaller die, and the bump
  array of the section on supply is laid over it with the block's centre at
  the same phase. ``signoff/rob_c0.toml`` holds the feed points that
  ``scripts/bump_sources.py`` writes from C0's DEF.
- The port budgets, modes, scan ports and chains are A0's, in the same shares
  of the same period, so the budget table of the section on port budgets
  holds unchanged. C0's scan chains hold 8,705 flops with the spares.

``make views-c0`` writes C0's GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the SDC of each mode in ``build/rob_c0/views/``. The tree is later
than A0's at every corner, by 8 to 9 ps on ``clk_core``:

==========  ======  ===========  ===========  ===========
clock       corner  A0           C0           C0 - A0
==========  ======  ===========  ===========  ===========
clk_core    SS      357.8 ps     365.5 ps     +7.7 ps
clk_core    TT      253.8 ps     262.4 ps     +8.6 ps
clk_core    FF      197.5 ps     206.0 ps     +8.5 ps
clk_ring    SS      131.0 ps     135.1 ps     +4.1 ps
clk_ring    TT      92.8 ps      95.2 ps      +2.4 ps
clk_ring    FF      71.9 ps      73.8 ps      +1.9 ps
==========  ======  ===========  ===========  ===========

These are the mean arrivals at the registers from ``make check-routed``
(runs 013 and 020), timed as in the table of B0. C0's Liberty carries the
tree as clock-tree arcs, written as for B0. The rising arcs at 0 ps of input
slew, and for ``clk_core`` at SS also at 20 ps (``make views-c0`` on the
layout of run 021):

==========  ======  ==================  ==================
clock       corner  arc                 C0
==========  ======  ==================  ==================
clk_core    SS      min, max            134.9, 312.0 ps
clk_core    SS      min, max at 20 ps   139.4, 317.2 ps
clk_core    TT      min, max            102.6, 237.1 ps
clk_core    FF      min, max            83.9, 195.1 ps
clk_ring    SS      min, max            79.6, 93.7 ps
clk_ring    TT      min, max            60.1, 71.4 ps
clk_ring    FF      min, max            49.2, 59.4 ps
==========  ======  ==================  ==================

At the sustained workload C0 draws 103.0 mW at TT, of which 74.8 mW is in
the 28 macros and 3.6 mW is leakage, with no SLVT cell (run 021), against
A0's 102.5 mW. Its static drop is 1.73% on VDD and 1.69% on VSS with the
bump array over the new die, which leaves 1.27% of the 3% to the chip,
against A0's 1.05%.

Estimates
---------

These figures rest on the register file's typical-only Liberty view, which
sign-off times with a 10% derate: every path into or out of a macro, the
macro lead, the power of the macros and the IR drop that it causes.
