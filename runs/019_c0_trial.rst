019: C0 trial in the smaller outline with A0's settings
=======================================================

C0's first layout is A1's RTL (``build/eco/rtl``, both respin patches as
ordinary logic) synthesized against A0's constraints and laid out by A0's
stages in C0's outline, at commit ``0ba1bbc``. The trial took C0's make
rules with a settings file of three lines in place of
``flow/settings_c0.tcl``, so that everything but the outline is A0's: no SLVT
in any repair, chains by location, a 30 ps limit on global routes and no
repair on the routed wires::

    set utilization 0.702
    set core_width 174.96
    set core_height 117.18

    make c0-route C0_BUILD=build/rob_c0_trial C0_SETTINGS=<that file>

Synthesis gave 51,797 cells and 13,643 um2 (A0's frozen RTL: 51,754). The
pins come from A0's final DEF through ``scripts/spread_pins.py``, each on its
edge and layer and in its order, scaled with the core and moved to the next
free track of its layer by at most 0.44 um.

Floorplan
---------

::

    standard cells after scan swap      7851.8 um2
    macros                              6554.2 um2
    core                               20501.8 um2  (174.96 x 117.18 um)
    die                                23100.6 um2  (183.60 x 125.82 um)
    utilization                           70.3 %
    macro channel                        12.01 um
    pins north 2335, south 472, east 90, west 37

The spare script found 7 x 5 tiles and placed a group in each of the 35.

Worst paths by class
--------------------

``make path-classes`` times the database at SS in ``func``, with the 5%
derates, 30 ps of setup uncertainty, the scan flops and the clock gates. The
first column is the placement (ideal clocks), the second the tree of the same
trial (propagated clocks, port budgets from the mean register arrival).

==============================  ======  ======  =====  =================================================================
class                           placed  tree    cells  worst path (tree)
==============================  ======  ======  =====  =================================================================
head loop                       +50.4   +52.3   22     ``u_retire.head_hot_q[2][11]`` to ``u_retire.next_hot_q[2][31]``
dispatch inputs                 +74.9   +43.2   7      ``disp_thread[1]`` to ``u_alloc.u_bundle_gate.u_icg/ENA``
dispatch ready and guard        +59.0   +43.2   7      as above
dispatch outputs                +204.9  +172.5  3      ``u_alloc.tag_q[0]`` to ``disp_tag[0]``
mispredict capture              +143.5  +52.3   2      ``mp_valid[1]`` to ``u_flush.report_valid_q[1]``
flush broadcast                 +130.7  +94.7   2      ``u_flush.flush_tag[4]`` to ``flush_tag[4]``
completion broadcast            +336.3  +219.7  3      ``cmpl_valid[10]`` to ``u_complete.port_valid_q[10]``
macro write and read address    +188.0  +131.0  7      ``u_alloc.bundle_chunk[2]`` to PC macro 1 ``waddr_in[2]``
macro read data                 +313.1  +422.3  5      payload macro 15 ``rdata_out[61]`` to ``u_retire.ret_payload[61]``
retire and recovery outputs     +234.0  +189.3  3      ``u_flush.rcv_word[78]`` to ``rcv_word[78]``
PC read                         +421.3  +306.4  3      ``pc_chunk[8]`` to ``u_banks.pc_capture_chunk[8]``
==============================  ======  ======  =====  =================================================================

At A0's period every class keeps 43 ps or more after the tree, so the
tighter outline costs no path class its margin at placement.

Stages
------

=================  ======  ======  =====  ============================================
stage              WNS     TNS     hold   note
=================  ======  ======  =====  ============================================
placement          +47.0   0       --     ideal clocks
tree               +33.5   0       +10.0  hold at FF
global, before     -89.6   --      --     before repair on global routes
routed             -17.1   -17.1   +7.9   global-route parasitics; 0 router violations
=================  ======  ======  =====  ============================================

Congestion
----------

The global router ended with every gcell edge inside its track count, but
1,254 edges over the adjusted capacity, by 1,411 tracks, before the repair
on global routes, and 864 edges (984 tracks) after it. No gcell edge was
short of free tracks. The router's own summary put the tightest gcells at
(57.0, 6.8) to (59.3, 9.1) um, in the south strip under the second PC pair,
at 122% of what detailed routing can fill before the repair. After it, 25%
of the die stood above that mark, with a peak of 133% near (59.3, 53.6) um,
over the foot of the lower payload row just above the band.

Tracks over the adjusted capacity by layer, before the repair:

=====  =====  =====  =====  =====  =====  =====
M2     M3     M4     M5     M6     M7     total
=====  =====  =====  =====  =====  =====  =====
341    102    0      139    647    182    1,411
=====  =====  =====  =====  =====  =====  =====

.. image:: 019_c0_trial_congestion.png
   :width: 500

The map (``flow/congestion_map.py``) marks each gcell edge of the router's
report after the repair: red for edges between gcells side by side, blue for
edges between gcells one above the other, over the macros in grey. Two places
carry most of it. M6 over the second pair of PC read macros in the south-west
(x 54 to 62 um) is the worst: M6 is the only horizontal layer open over a
macro, the flow reserves 30% of it there for the grid's via stacks, and the
completion array, which has less room in the smaller core, fills the channel
of that pair and wires across the macro to its cells further east. The
channels of columns 1 and 2 in the north band carry the rest, in M5 and M7.

.. image:: 019_c0_trial_placed.png
   :width: 500

In the placement the completion array (orange) fills the channel of the
second PC pair, as it does on A0, and reaches round the pair to the band
above it, which is 13.0 um high here against 19.5 um on A0.

Result
------

The trial routes: the detailed router ended with no violation in 2 min 19 s.
Setup misses by 17.1 ps on one endpoint and hold at FF is +7.9 ps, short of
the 10 ps aimed at. Run 020 takes the closure from here.
