016: B0's first whole sign-off run
===================================

The layout of run 015 (commit ``b80c618``) went through a whole sign-off
run with ``--record``, which wrote B0's 18 main figures to
``runs/signoff.csv``::

    make signoff-run-b0 SIGNOFF_FLAGS=--record

It took 3,505 s with 10.6 GB at its largest process, beside a CI run in a
clean clone. 28 checks passed and one failed::

    FAIL  crossings    6 of 8 items passed, 218 s
        fail unlisted/func: 1 crossings with no [[crossing]] entry:
        u_ring.cfg_hold_retire_one (clk_ring) to u_ring.cfg_retire_one (clk_core).

``signoff/rob_b0.toml`` had taken A1's entry for the retire limit's
crossing, which names the spare flops that carry the two registers inverted
(``cfg_hold_retire_one_n``, ``cfg_retire_one_n``). B0 is synthesized from
the patched RTL, so the registers keep their RTL names. The entry now names
them (commit ``45ea265``), and ``signoff run signoff/rob_b0.toml --only
crossings`` passes 8 of 8. The crossing itself is the one of A1: the
holding copy loads with ``cfg_hold`` and the core captures it only on the
synchronized request.

Report lines
------------

::

    setup/func/SS pass 0.007072 ns (at least 0), mp_valid[1] to u_flush.report_valid_q[1]$_SDFF_PP0_/D
    hold/func/FF  pass 0.015834 ns (at least 0), u_complete.g_chunk[44].exc_q[7]$_SDFF_PP0_/QN to u_complete.g_chunk[44].exc_q[4]$_SDFF_PP0_/SI
    hold/shift/FF pass 0.015834 ns (at least 0), u_complete.g_chunk[44].exc_q[7]$_SDFF_PP0_/QN to u_complete.g_chunk[44].exc_q[4]$_SDFF_PP0_/SI
    port_skew/func/SS/clk_core pass 0.025355 ns (at most 0.04165), u_alloc.bundle_recovery[227]$_DFF_P_/CLK at 0.3965, mean 0.3711
    drop/VDD pass 2.2899 % (at most 3), 16 mV at _061042_ (118.854, 100.71)
    drop/VSS pass 2.3196 % (at most 3), 16.2 mV at _059437_ (118.827, 100.44)
    frozen: ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
    goals: bench_dispatch_rate 8 (at least 8), bench_retire_rate 8 (at least 8), die_area_um2 25992 (at most 25992)

The worst setup path is the mispredict capture that the plan named: two
cells from ``mp_valid[1]`` to its flop beside the south pins, after the
541 ps input delay, the uncertainty and the derate on the tree. The worst
hold is a scan hop inside one chunk.

Figures
-------

========================  =====================  =====================
figure                    B0 (this run)          A0 (run 013)
========================  =====================  =====================
period                    0.833 ns               0.952 ns
setup at SS               +7.1 ps, TNS 0         +15.2 ps
hold at FF, both modes    +15.8 ps               +2.7 ps
power at TT, workload     118.3 mW (84.9 mW in   102.5 mW (74.7 mW in
                          macros, 3.8 mW         macros)
                          leakage)
static drop               VSS 2.32%, VDD 2.29%   VSS 1.95%, VDD 1.83%
clock slew at registers   39.4 ps at TT          31.0 ps
port registers            25.4 ps from the mean  17.6 ps
routed cells              71,478                 69,276
utilization               68.5%                  68.4%
DRC                       0 (56 of 280 windows;  0 (41,077 stock
                          45,317 stock markers)  markers)
mutants                   26 of 30, 16 of 20     26 of 30, 16 of 20
coverage                  100% lines and         100%, 100%
                          branches
========================  =====================  =====================

The drop at placement (run 015, 1.67% and 1.66% from the project's own
estimate) read low, as it does on A0, and the measured drop stays under the
3% a rail, so the grid and bumps stay as they are. The macros draw
84.9 mW: 28 times the specification's 2.86 mW plus their own leakage.

The sign-off run of the release repeats all checks with the corrected
entry.
