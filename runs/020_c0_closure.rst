020: C0 closure in the smaller outline
======================================

From the trial (run 019), C0 needed 17 ps of setup, 2 ps of hold at FF, and
less crowding where the completion array meets the south-west PC read pairs.
Every attempt ran C0's whole flow (``make c0-final``), with B0's repair on
the extracted routed wires and chains ordered by clock leaf, and was judged
first at global route with the congestion map.

Attempts
--------

1. B0's settings on C0's outline: SLVT allowed in every repair and a 30 ps
   limit on global routes. Repair on global routes reached +31 ps, but the
   last reroute around the congestion took a path from
   ``u_retire.head_hot_q[0][44]`` into ``u_flush.exception_chunk_q[0]`` to
   -61.7 ps, through an OR2x6 driving 51 fF of wire, and the flow stopped
   before detailed routing. With B0's 70 ps limit it routed without a
   violation, and the routed repair ended at +15.4 ps setup and +16.3 ps
   hold at FF, with 12.72% SLVT (8,887 of 69,839 cells). The repairs had
   taken SLVT from placement on, where LVT would have served. Sign-off's
   slack check read +24.6 ps and +16.0 ps on this layout.
2. LVT and RVT only up to the global routes, SLVT only in the repair on the
   routed wires (``repair_dont_use`` and ``routed_repair_dont_use`` in
   ``flow/settings_c0.tcl``). The placement changed, and global routing
   crowded M6 over the south-west PC pair again: 767 edges over the adjusted
   capacity before repair (530 tracks of them on M6), 298 after. The layout
   routed without a violation, but the extracted wires left -17.9 ps, and
   the routed repair resized 33 cells to end at +3.6 ps setup and +14.1 ps
   hold. The SLVT share was not counted.
3. The global placer kept out of the channels of the two PC read pairs by a
   soft blockage each (``pc_channel_blockage`` in the settings,
   ``flow/floorplan.tcl``), on top of attempt 2. The completion array then
   stays east of the pairs, and nothing wires across them on M6. Global
   routing fell to 300 edges over the adjusted capacity before repair and
   84 after. The extracted wires already met setup, and the routed repair
   only added hold buffers. This is commit ``0ba1bbc``.

Sign-off's whole run on attempt 3 then failed its structure, equivalence and
RTL checks on ``rcv_thread[0]`` and ``rcv_thread[1]``: two drivers that can
fight and a loop through each. The clock tree stage had buffered these two
outputs, whose nets also feed logic inside the block, by moving the port to
a new net and leaving the old net, with the port's name, inside. The
netlist writer renamed that net, so the project's own equivalence check of
``final.v`` could not see it, but a DEF reader takes a net that bears a
port's name for the port. Commit ``e061fcb`` keeps such a net on the port's
side of the buffer (``flow/cts.tcl``). A0 and B0 have no such port: their
stages after the tree rebuild byte for byte. The layout of attempt 3 with
this fix is the one signed off in run 021.

Figures
-------

Setup is at SS in ``func`` and hold at FF, from each stage's own report.
"Global" is the global route before its repair. Overflow is gcell edges over
the adjusted capacity before and after that repair. No edge was short of
free tracks in any attempt, and no attempt left a router violation.

=================  =======  ======  ==========  =========  =======  ======  ======
attempt            tree     global  overflow    extracted  final    hold    SLVT
=================  =======  ======  ==========  =========  =======  ======  ======
trial (run 019)    +33.5    -89.6   1,254, 864  --         -17.1    +7.9    0%
1                  +29.8    -351.3  441, 467    +2.6       +15.4    +16.3   12.72%
2                  +4.4     -165.0  767, 298    -17.9      +3.6     +14.1   --
3                  +10.1    -83.0   300, 84     +16.0      +16.1    +14.5   0%
3 with the fix     +10.1    -83.0   300, 84     +18.5      +18.5    +14.0   0%
=================  =======  ======  ==========  =========  =======  ======  ======

The trial's last figures are on global-route parasitics after detailed
routing. Tracks over the adjusted capacity by layer, before the repair on
global routes:

=================  =====  =====  =====  =====  =====  =====  =====
attempt            M2     M3     M4     M5     M6     M7     total
=================  =====  =====  =====  =====  =====  =====  =====
trial (run 019)    341    102    0      139    647    182    1,411
2                  191    37     0      43     530    65     866
3 with the fix     88     41     0      38     96     70     333
=================  =====  =====  =====  =====  =====  =====  =====

.. image:: 020_c0_congestion.png
   :width: 500

The remaining marks (red for edges between gcells side by side, blue for
edges between gcells one above the other) sit in the channels of columns 1
and 3 of the payload band, where the retire and completion wiring runs
north and south between the macro rows, and at the south-west PC pair's
left macro.

.. image:: 020_c0_final.png
   :width: 500

The PC read channels hold only their taps, spare cells and a few
legalized cells. The PC read logic (green) lies under the pairs along the
south edge.

Final layout
------------

From ``make c0-final`` and ``make c0-check-routed`` at ``e061fcb``:

- 70.27% utilization at the floorplan (7,851.8 um2 cells, 6,554.2 um2
  macros over 20,501.8 um2 of core), 77.61% routed with taps, against A0's
  62.0% and 68.4%.
- SLVT 0.00%: 50,878 RVT and 18,996 LVT of 69,874 cells.
- 35 of 35 spare tiles hold a group, 70 spare flops on free-running leaves.
- Port registers within -9.6 to +9.8 ps of the mean arrival at SS.
- Mean arrival of ``clk_core`` at the registers 365.5, 262.4 and 206.0 ps at
  SS, TT and FF, of ``clk_ring`` 135.1, 95.2 and 73.8 ps.
- 716 cells added by the routed repair (hold buffers), 0 resized.
- Stage times on 8 threads: placement 17 s, tree 227 s, routing 214 s,
  routed repair 97 s, final 50 s.

The project's drop estimate on the final placement (``make c0-ir-placed``,
2.5 mW a macro, C0's bumps) reads 11.10 mV on VDD and 10.90 mV on VSS, 1.59%
and 1.56% of 0.7 V. On A0 and B0 this estimate read 0.5 to 0.75 points below
sign-off's routed figure. Run 021 gives sign-off's.
