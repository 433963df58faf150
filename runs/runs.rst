Runs
====

One row for each run that decided something. Slack is at SS in the ``func``
mode, from the stage's own timing (placement parasitics, ideal clocks) unless
the row says otherwise. Records are in the files named in the first column.

=====================================  ==========  =========  =====  ========  ======  ========  =====  ================================
run                                    commit      stage      WNS    TNS       hold    overflow  DRC    area
=====================================  ==========  =========  =====  ========  ======  ========  =====  ================================
``001_synthesis_count.rst``            ``89d4bde`` synthesis  +0     0         --      --        --     51,862 cells, 7,216 um2 cells
``002_first_placement.rst`` (interim)  --          placement  +11.9  0         --      --        --     --
``002_first_placement.rst``            ``399d38e`` placement  +28.9  0         +11.4   --        --     core 186.62 x 124.47 um, 62.0%
``003_mutants.rst``                    ``05b9757`` bench      --     --        --      --        --     26 of 30 and 16 of 20 mutants
=====================================  ==========  =========  =====  ========  ======  ========  =====  ================================

Slack and TNS are in ps. The synthesis figure is synthesis's own estimate of
the layout, against a 5% extra derate. No run has reached global routing, so
overflow and router DRC are not measured yet.
