Runs
====

Every run below was made on this project's machine with 8 threads unless its
record says otherwise. Timing is at the slow corner in func mode with 28 ps of
setup uncertainty and 5% OCV, from the sign-off run where there is one (r08,
r09, r11, r13, r19, r22, r26 to r29, r31, r32; hold there is the worst over corners and modes) and from the flow's own reports
otherwise (r10: after placement; its hold is after the tree, without repair, and
its overflow after 10 of the router's extra iterations; r12 and r14: after the tree and
its repair, with the overflow after 25 iterations; r15 to r17: the same with the overflow after 20; r18 and r20: the same with the overflow at the end of global routing; r21: after the tree and its repair; r24: after global routing and its setup repair, with hold from the tree's repair; r25: after global routing and its repair, hold on its parasitics; r26's to r29's, r31's and r32's area is the sign-off run's cell area; r33: timing from sign-off's slack check alone, with no DRC or area figure; r34's hold is at SS on one input port; r35: after detailed routing, from the flow's report, hold on the extracted wires at the flow's corners (an own probe; at global routing r35 had -27.3 ps and a TNS of -35 ps, its record); r36 (r35's tree, hold repaired at global routing): its whole sign-off run on c231afb, hold at FF on one input port; r37: make signoff from a clean checkout on 14 threads, the bank from its sign-off run and the top after global routing and its repair (hold on its parasitics, area from the stage's report), stopped in detailed routing; r38: r37's bank through the ECO stage again, with its sign-off run; r39: r36's routed top through both ECO passes again, from the flow's final report, hold at the flow's corners; r40: r37's placement with a new tree, its whole sign-off run on 6533a2b, hold at FF; r41: make signoff from a clean checkout on the RTL of 8462822 (14 threads), the bank from its sign-off run and the top after global routing and its repair (hold on its parasitics, TNS over the endpoints), with no area figure; r42: the same from a clean clone, the top's tree on 2cd5613 with its widest clock gates split, then its routing and ECO passes and its whole sign-off runs on aee1972 and 1420554 (the same layout), hold at FF; r43: r42's final database through the ECO stage's third pass, from its first run's final report (hold at FF on the pass's own extraction, with no area figure), and the rebuild of both levels on a new machine, the top from its routed final report (before the ECO stage), then through its three ECO passes with its whole sign-off run on bc7ffa3 (hold at FF; DRC fails on the router's missing patches, record r43); r44: both levels again from an empty build folder, the bank from its sign-off run and the top from its routed final report (before the ECO stage, with no hold or area figure), stopped in the first ECO pass; r30: after placement). Before the clock tree, clocks are ideal and the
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
r08    vmu_bank   GDS, sign-off run       -34.4       -1,279       -8.0        0         0      3,828
r09    vmu_bank   GDS, ECO, sign-off run  -77.9       -166         +5.4        0         0      3,815
r10    vmu        global route, stopped   -444.9      -67,247      -199        24,446    \-     8,917
r11    vmu_bank   GDS, sign-off run       +6.8        0            -6.7        0         0      3,870
r12    vmu        global route, stopped   -107.5      -3,755       -42.4       20,951    \-     9,064
r13    vmu_bank   GDS, sign-off run       +0.09       0            +6.2        0         0      3,861
r14    vmu        global route, stopped   -124.0      -16,318      -52.7       9,809     \-     9,195
r15    vmu        global route, stopped   -107.5      -6,977       -27.8       2,590     \-     9,183
r16    vmu        global route, stopped   -35.2       -631         -23.8       2,757     \-     9,172
r17    vmu        global route, stopped   -133.2      -9,032       +9.2        1,872     \-     9,098
r18    vmu        global route, stopped   -284.9      -4,631       -54.1       0         \-     9,053
r19    vmu        GDS, sign-off run       -141.2      -68,260      -750        0         747    9,859
r20    vmu        global route, stopped   -22.9       -1,561       -30.9       0         \-     8,996
r21    vmu        tree, stopped           -18.6       -1,116       +10.0       \-        \-     8,974
r22    vmu        GDS, sign-off run       -130.8      -50,020      -209.5      0         758    9,964
r23    vmu        synthesis, size cuts    \-          \-           \-          \-        \-     \-
r24    vmu        global route, stopped   -66.9       -13,681      -28.8       0         \-     9,366
r25    vmu        global route, stopped   -78.5       -21,743      -22.0       0         \-     9,444
r26    vmu        GDS, ECO, sign-off run  -129.6      -13,370      -41.1       0         747    9,355
r27    vmu        ECO (sizing), sign-off  -120.8      -2,477       -41.0       0         747    9,362
r28    vmu        GDS, ECO, sign-off run  -338.0      -9,237       -3.0        0         781    9,307
r29    vmu        ECO again, sign-off     -339.2      -8,959       -0.9        0         781    9,307
r30    vmu        detailed placement,     -149.9      -41,159      \-          \-        \-     8,117
                  stopped in the tree
r31    vmu        GDS, ECO, sign-off run  -89.4       -34,380      -35.6       0         868    9,438
r32    vmu        ECO again, sign-off     -47.0       -1,099       +1.5        0         868    9,463
r33    vmu        GDS, two ECO passes,    -83.7       -3,018       +2.8        0         \-     \-
                  slack and electrical
r34    vmu        GDS, two ECO passes,    -111.1      -865         -8.2        0         525    9,497
                  sign-off run
r35    vmu        detailed route; three   -85.3       -17,488      -31.0       0         \-     9,102
                  ECO tries stopped
r36    vmu        GDS, two ECO passes,    -88.0       -5,566       -3.0        0         525    9,033
                  sign-off run
r37    vmu_bank   GDS, sign-off run       -11.8       -15.7        +6.8        0         0      3,867
r37    vmu        global route, stopped   -217.4      -515         +10.0       0         \-     9,195
                  in detailed route
r38    vmu_bank   ECO (threshold swaps),  +8.2        0            +6.8        0         0      3,867
                  sign-off run
r39    vmu        two ECO passes again    -88.4       -7,662       -37.0       0         \-     9,228
                  on r36, stopped
r40    vmu        tree probes; GDS, two   -29.4       -700         +5.0        0         535    8,774
                  ECO passes, sign-off
                  run
r41    vmu_bank   GDS, sign-off run       +6.0        0            +7.3        0         0      3,867
r41    vmu        global route, stopped   -51.8       -85          +10.0       0         \-     \-
                  in detailed route
r42    vmu_bank   GDS, sign-off run       +6.0        0            +7.3        0         0      3,867
r42    vmu        gates split; GDS, two   -185.1      -8,538       -7.3        0         525    8,892
                  ECO passes, sign-off
                  runs
r43    vmu        third ECO pass on r42,  -69.0       -193         +0.9        0         \-     \-
                  final report; second
                  run lost
r43    vmu_bank   rebuild: GDS, sign-off  +6.0        0            +7.3        0         0      3,867
                  run
r43    vmu        rebuild: detailed       -128.1      -22,226      \-          0         \-     \-
                  route, final report,
                  stopped in the ECO
                  stage
r43    vmu        rebuild: three ECO      -5.7        -10          +3.5        0         fails  8,899
                  passes, sign-off run
r44    vmu_bank   rebuild: GDS, sign-off  +6.0        0            +7.3        0         0      3,867
                  run
r44    vmu        rebuild: detailed       -128.1      -22,226      \-          0         \-     \-
                  route; stopped in the
                  first ECO pass
=====  =========  ======================  ==========  ===========  ==========  ========  =====  ===========
