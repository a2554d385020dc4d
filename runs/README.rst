Runs
====

Every run below was made on this project's machine with 8 threads unless its
record says otherwise. Timing is at the slow corner in func mode with 28 ps of
setup uncertainty and 5% OCV. Before the clock tree, clocks are ideal and the
parasitics are estimated from placement, so those figures are estimates. Hold
is shown once clocks are built. Area is the standard-cell area without macros.

=====  =========  ======================  ==========  ===========  ==========  ========  =====  ===========
run    level      stage reached           WNS (ps)    TNS (ps)     hold (ps)   overflow  DRC    area (um2)
=====  =========  ======================  ==========  ===========  ==========  ========  =====  ===========
r01    vmu_bank   synthesis, 7 depths     \-          \-           \-          \-        \-     \-
r02    vmu_bank   detailed placement      -5.9        -157.6       \-          \-        \-     3,263
r03    vmu        detailed placement      -513.9      -755,670     \-          \-        \-     9,103
r04    vmu        detailed placement      -435.9      -44,277      \-          \-        \-     7,898
r05    vmu_bank   global route            -33.6       -115.2       0 viol.     0         \-     4,009
r06    vmu        detailed placement,     -4.8        -17.7        \-          \-        \-     8,195
                  setup repair
r07    vmu        detailed placement,     -34.2       -38.8        \-          \-        \-     8,104
                  setup repair
=====  =========  ======================  ==========  ===========  ==========  ========  =====  ===========
