018: B0's slack in each mode at each corner
============================================

Run 016 recorded B0's worst setup (SS) and worst hold (FF), and the release
run 017 kept no report. This run reads sign-off's slack check alone on the
release layout, to give every mode at every corner.

Command
-------

A checkout of ``8fe9d66`` (the records after release 2.0, ``fea1ba9``),
with B0 rebuilt from the committed files in the session before, whose
``final.def`` and ``final.v`` keep the MD5 sums of run 017
(``55741713...``, ``690e1e6e...``), and the macros' power view written by
``make macro-power-view``::

    signoff run signoff/rob_b0.toml --only slack -v --out build/so_b0_slack

It took 271 s: PASS, 42 of 42 items. The first try without the macro view
stopped at once (``there is no file build/rob/macro/fakeregfile_64x64.lib``),
which ``make`` writes before every sign-off target.

Report lines
------------

::

    pass setup/func/SS: 0.007072 ns (at least 0), mp_valid[1] to u_flush.report_valid_q[1]$_SDFF_PP0_/D
    pass setup/func/TT: 0.087119 ns (at least 0), mp_valid[1] to u_flush.report_valid_q[1]$_SDFF_PP0_/D
    pass setup/func/FF: 0.13056 ns (at least 0), mp_valid[1] to u_flush.report_valid_q[1]$_SDFF_PP0_/D
    pass hold/func/SS: 0.033421 ns (at least 0), u_alloc.walk_wait_q[49]$_SDFF_PP0_/QN to u_retire.stage1_head_q[0][5]$_DFF_P_/SI
    pass hold/func/FF: 0.015834 ns (at least 0), u_complete.g_chunk[44].exc_q[7]$_SDFF_PP0_/QN to u_complete.g_chunk[44].exc_q[4]$_SDFF_PP0_/SI
    pass recovery/shift/SS: 0.34182 ns (at least 0), rst_core_n to u_rst_core.sync_stage2$_DFF_PN0_/RESETN
    pass setup/shift/SS: 0.62547 ns (at least 0), u_ring.snapshot_hold[3]$_DFFE_PP_/QN to u_ring.free_shadow[3]$_DFF_P_/D
    pass output_setup/shift/SS: 5.6145 ns (at least 0), u_ring.held_shadow[14]$_DFF_P_/QN to scan_out[16]
    pass hold/shift/FF: 0.015834 ns (at least 0), u_complete.g_chunk[44].exc_q[7]$_SDFF_PP0_/QN to u_complete.g_chunk[44].exc_q[4]$_SDFF_PP0_/SI
    note: paths that touch fakeregfile_64x64 are estimates: the timing views are typical only

Figures
-------

Slack in ps, as sign-off reads it; setup is the register setup check,
recovery the reset synchronizer's release.

=====  ======  ======  ======  ========
mode   corner  setup   hold    recovery
=====  ======  ======  ======  ========
func   SS      +7.1    +33.4   +341.8
func   TT      +87.1   +22.5   +368.9
func   FF      +130.6  +15.8   +381.7
shift  SS      +625.5  +33.4   +341.8
shift  TT      +697.3  +22.5   +368.9
shift  FF      +737.3  +15.8   +381.7
=====  ======  ======  ======  ========

Output setup is +98.0 ps at SS in func and +5,614.5 ps in shift, output
hold +45.3 ps at FF in both modes. At each corner the worst hold is the
same path in both modes, a scan hop, which both modes time; the two modes'
constraints were not compared in this run.
Sign-off's figure ``setup_slack_shift_SS_ns`` (0.34182) is the smaller of
setup and recovery. The figures of run 016 (setup +7.1 ps at SS, hold
+15.8 ps at FF) are repeated to the digit.
