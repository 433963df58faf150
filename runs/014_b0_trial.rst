014: B0 trial at 0.833 ns with A0's settings
=============================================

B0's first layout is A1's RTL (``build/eco/rtl``, both respin patches as
ordinary logic) synthesized against ``constraints/rob_b0_func.sdc`` and laid
out by A0's stages with A0's settings, at commit ``4915290`` with no
``FLOW_SETTINGS``: LVT and RVT from synthesis, no SLVT in any repair, A0's
tree and margins. Only the pins differ from a plain A0 run. They are copied
from A0's final DEF (``flow/pins_from_def.tcl``), and the PINS section of the
placed DEF matches A0's shape for shape (only the net names of the later port
buffers differ).

Synthesis gave 52,209 cells and 13,732 um2 (A0: 51,782 and 13,644 um2). The
floorplan reports 7,940 um2 of standard cells after the scan swap and 62.4%
starting utilization in A0's core.

Worst paths by class
--------------------

``flow/path_classes.tcl`` times the placed database at SS in ``func``, with
the 5% derates, 30 ps of setup uncertainty, the scan flops and the clock
gates, and reports the worst path of each class of the plan. The first column
is the placement (ideal clocks), the second the same classes after the clock
tree of the same trial (propagated clocks, port budgets from the mean
register arrival).

==============================  =========  ========  =====  ===============================================================
class                           placed     tree      cells  worst path (tree)
==============================  =========  ========  =====  ===============================================================
head loop                       -6.4       -8.5      21     ``u_retire.head_hot_q[3][50]`` to ``u_retire.next_chunk_q[1][4]``
dispatch inputs                 -9.8       -71.8     13     ``disp_thread[1]`` to ``u_alloc.idle_q[2]``
dispatch ready and guard        -17.3      -71.8     13     as above (the guard's idle count)
dispatch outputs                +88.5      +62.0     4      ``u_alloc.ready_q[3]`` to ``disp_ready[3]``
mispredict capture              +98.4      -7.9      2      ``mp_valid[0]`` to ``u_flush.report_valid_q[0]``
flush broadcast                 +85.2      +52.0     2      ``u_flush.flush_incl[2]`` to ``flush_incl[2]``
completion broadcast            +281.8     +148.3    4      ``cmpl_valid[11]`` to ``u_complete.port_valid_q[11]``
macro write and read address    +138.0     +51.2     7      ``u_retire.stage1_head_q[0][2]`` to payload macro 2 ``raddr_in[2]``
macro read data                 +219.6     +317.0    5      payload macro 8 ``rdata_out[17]`` to ``u_retire.ret_payload[81]``
retire and recovery outputs     +145.0     +122.1    3      ``u_flush.rcv_thread[1]`` to ``rcv_thread[1]``
PC read                         +349.1     +238.3    3      ``pc_valid[1]`` to ``u_banks.pc_capture_valid[1]``
==============================  =========  ========  =====  ===============================================================

What each class needs:

- Dispatch into the guard. The worst tree path is 13 cells from
  ``disp_thread[1]`` through the guard's count of idle threads. After the
  375 ps input delay it has 342 ps at the capture flop, and its logic took
  412 ps. The capture flop is clocked 54 ps ahead of the reference register
  of the port budget (18 ps of skew, the rest the 5% derate on both sides of
  a 370 ps tree, which no common path credits). It needs about 70 ps of cell
  speed: LVT flops and SLVT on the guard's cone.
- The dispatch bundle's clock gate (``u_alloc.u_bundle_gate``) missed by
  70 ps on its enable. It hangs two stages below the root, 174 ps ahead of
  the mean arrival, and its enable is ``disp_valid`` and the ready select of
  the thread. It needs a later clock or a faster enable.
- Head loop. 8.5 ps short after the tree, 21 cells, mostly RVT. LVT and
  sizing close it.
- Mispredict capture. Two cells from ``mp_valid`` to its flop, which stands
  beside the south pins, so only the tree's derate is missing (7.9 ps). The
  capture flops need to stay where they are, on a leaf near the mean.
- Every other class has 50 ps or more.

Stages
------

=========  ======  =========  =====  ======================================
stage      WNS     TNS        hold   note
=========  ======  =========  =====  ======================================
placement  -17.3   -151.1     --     ideal clocks
tree       -70.1   -3,969.8   +10.0  hold at FF; 2,038 hold buffers
global     -51.1   -6,145.3   +11.5  after repair; not routed (limit -30)
=========  ======  =========  =====  ======================================

Worst ends after the tree::

    u_alloc.idle_q[2]$_SDFF_PP0_/D (SDFHx3_ASAP7_75t_R)    1109.12 1179.23  -70.11 (VIOLATED)
    u_alloc.u_bundle_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)     946.27 1016.25  -69.97 (VIOLATED)
    u_alloc.empty_q[2]$_SDFF_PP1_/D (SDFHx3_ASAP7_75t_R)   1108.44 1173.96  -65.53 (VIOLATED)

The trial does not close with A0's settings, and the flow stopped before
detailed routing, as it does for a miss of more than 30 ps on global routes.
Run 015 takes the levers of the plan in turn.
