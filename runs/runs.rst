Runs
====

One row for each run that decided something. Slack is at SS in the ``func``
mode, from the stage's own timing (placement parasitics, ideal clocks) unless
the row says otherwise. Records are in the files named in the first column.

=====================================  ===========  =========  =====  ========  ======  ========  =====  ================================
run                                    commit       stage      WNS    TNS       hold    overflow  DRC    area
=====================================  ===========  =========  =====  ========  ======  ========  =====  ================================
``001_synthesis_count.rst``            ``89d4bde``  synthesis  +0     0         --      --        --     51,862 cells, 7,216 um2 cells
``002_first_placement.rst`` (interim)  --           placement  +11.9  0         --      --        --     --
``002_first_placement.rst``            ``399d38e``  placement  +28.9  0         +11.4   --        --     core 186.62 x 124.47 um, 62.0%
``003_mutants.rst``                    ``05b9757``  bench      --     --        --      --        --     26 of 30 and 16 of 20 mutants
``004_first_route.rst`` (first)        --           route      +28.1  0         +10.1   21 edges  46     --
``004_first_route.rst``                ``e8c5bc6``  final      +45.7  0         +6.6    --        0      69% utilization
``005_first_signoff.rst``              ``ed636e2``  sign-off   +44.1  0         +6.0    --        0      GDS off by a row; audit time-out
``006_respin_trial.rst`` (first)       --           respin     -437   --        --      --        0      guard 47 gates, limit 12
``006_respin_trial.rst``               ``dd88603``  respin     +137   0         +57.6   --        0      guard 21 gates, limit 14
``007_frozen_signoff.rst`` (global)    ``b267de9``  route      -24.7  --        --      30 edges  --     stopped at the 10 ps limit
``007_frozen_signoff.rst``             ``56f778c``  sign-off   +12.3  0         +10.0   --        0      68.1% utilization, 102.3 mW
``008_supply_grid.rst``                ``01c7d0b``  sign-off   +24.8  0         +3.6    183       0      IR 1.92% VSS, 1.82% VDD
``009_clean_signoff.rst``              ``44785a6``  sign-off   +15.2  0         +2.7    182       0      IR 1.95% VSS, 102.5 mW
``010_respin_a1.rst``                  ``4c642fe``  respin     +90.5  0         +59.4   --        0      guard 22 gates, limit 14, XOR empty
``011_a1_signoff.rst`` (respin)        ``8b9cd89``  respin     +90.5  0         +52.2   --        0      guard 22 gates, limit 16, XOR empty
``011_a1_signoff.rst``                 ``8b9cd89``  sign-off   +14.9  0         +2.7    --        0      A1: mutants 25 of 30, all else pass
``012_release.rst`` (A0)               ``90b557c``  sign-off   +15.2  0         +2.7    --        0      release: SIGNOFF PASS, 102.5 mW
``012_release.rst`` (A1)               ``90b557c``  sign-off   +14.9  0         +2.7    --        0      release: SIGNOFF PASS, XOR empty
``013_mutants_release.rst``            ``e65009a``  bench      --     --        --      --        --     8 survivors: 0 killed, 0 proved
``013_mutants_release.rst`` (A0)       ``e65009a``  sign-off   +15.2  0         +2.7    --        0      release 1.1: one make, both PASS
``013_mutants_release.rst`` (A1)       ``e65009a``  sign-off   +14.9  0         +2.7    --        0      release 1.1: 2 h 3 min, 29.4 GB
``014_b0_trial.rst``                   ``4915290``  tree       -70.1  -3,969.8  +10.0   --        --     B0 at 0.833 ns with A0's settings
``014_b0_trial.rst`` (global)          ``4915290``  route      -51.1  -6,145.3  +11.5   --        --     stopped before detailed routing
``015_b0_closure.rst`` (attempt 1)     ``4915290``  route      -45.3  -116.9    +11.6   --        --     SLVT in repair; bundle gate
``015_b0_closure.rst`` (attempt 2)     ``d9dd6f1``  route      -93.4  -132.7    +15.8   --        --     repair options; xp33 slew
``015_b0_closure.rst`` (attempt 3)     --           route      -45.0  -99.7     +15.1   319       --     gate delay; lost in rerouting
``015_b0_closure.rst`` (attempt 4)     --           route      -58.3  -155.6    +9.5    358       --     fewer hold buffers, no gain
``015_b0_closure.rst`` (attempt 5)     --           repair     +2.4   0         +15.6   --        0      routed repair; fill stopped
``015_b0_closure.rst``                 ``b80c618``  final      +5.5   0         +16.3   308       0      SLVT 17.81%, 68.5% routed
``016_b0_signoff.rst``                 ``b80c618``  sign-off   +7.1   0         +15.8   --        0      28 pass, crossing entry fixed
``017_release_2_0.rst`` (A0)           ``fea1ba9``  sign-off   +15.2  0         +2.7    --        0      release 2.0: SIGNOFF PASS
``017_release_2_0.rst`` (A1)           ``fea1ba9``  sign-off   +14.9  0         +2.7    --        0      release 2.0: SIGNOFF PASS
``017_release_2_0.rst`` (B0)           ``fea1ba9``  sign-off   +7.1   0         +15.8   --        0      release 2.0: 3 h 28 min, 28.3 GB
``018_b0_slack_by_mode.rst``           ``8fe9d66``  slack      +7.1   0         +15.8   --        --     B0 slack, both modes, 3 corners
``019_c0_trial.rst``                   ``0ba1bbc``  route      -17.1  -17.1     +7.9    864       0      C0 in 174.96 x 117.18 um, 70.3%
``020_c0_closure.rst`` (attempt 1)     --           final      +15.4  0         +16.3   467       0      SLVT 12.72% from placement on
``020_c0_closure.rst`` (attempt 2)     --           final      +3.6   0         +14.1   298       0      no SLVT before the routed repair
``020_c0_closure.rst``                 ``e061fcb``  final      +18.5  0         +14.0   84        0      PC channels kept free; SLVT 0%
``021_c0_signoff.rst``                 ``e061fcb``  sign-off   +32.4  0         +10.6   --        0      C0: SIGNOFF PASS, 103.0 mW, 1.73%
``022_release_3_0.rst`` (A0)           ``f039bb4``  sign-off   +15.2  0         +2.7    --        0      release 3.0: SIGNOFF PASS
``022_release_3_0.rst`` (A1)           ``f039bb4``  sign-off   +14.9  0         +2.7    --        0      release 3.0: SIGNOFF PASS
``022_release_3_0.rst`` (B0)           ``f039bb4``  sign-off   +7.1   0         +15.8   --        0      release 3.0: repair stage DRC 0
``022_release_3_0.rst`` (C0)           ``f039bb4``  sign-off   +32.4  0         +10.6   --        0      release 3.0: 4 h 45 min, 30.4 GB
=====================================  ===========  =========  =====  ========  ======  ========  =====  ================================

Slack and TNS are in ps. Sign-off rows give sign-off's slack (setup at SS,
hold at FF), and respin rows the worst slack of the endpoints that the
changes touch. The synthesis figure is synthesis's own estimate of
the layout, against a 5% extra derate. Hold from run 004 on is at FF with
propagated clocks. Overflow counts global-route edges over the adjusted
capacity, which the detailed router resolved.
