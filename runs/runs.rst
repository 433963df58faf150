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
=====================================  ===========  =========  =====  ========  ======  ========  =====  ================================

Slack and TNS are in ps. The synthesis figure is synthesis's own estimate of
the layout, against a 5% extra derate. Hold from run 004 on is at FF with
propagated clocks. Overflow counts global-route edges over the adjusted
capacity, which the detailed router resolved.
