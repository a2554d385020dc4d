r09: the bank's second pass, open only on three gate enables
============================================================

The bank was rebuilt from synthesis with the changes that r08 asked for (commits
``0c2ab6b`` to ``bae77fc``): scan ports that keep their names, the denser macro
grid, a fanout bound of 32 and no setup repair from ``scan_en`` in the flow, a
20% slew margin, and the ECO stage. It ran on 6 threads (detailed routing 57
minutes, 0 violations after the fifth pass), and ``signoff run
signoff/vmu_bank.toml --record`` was run on the ECO variant (6 jobs, 11
minutes).

Two attempts on the way stopped in the tree's hold repair at its buffer limit
(RSZ-0060, 5,098 buffers): one with a hold margin of 20 ps and leaf clusters of
16 sinks within 25 um, and one with the margin alone back at 10 ps. With the
stock clusters and a margin of 10 ps the repair converged with 4,961 hold
buffers (1,534 in r08). The cause of the difference was not found. The final
cell counts of the two runs are within 20 of each other.

The ECO stage found the worst hold at -4.2 ps (2 endpoints, a chain's first SI
fed straight from ``scan_in``), which its repair left alone. In a first ECO
database nothing was changed, and sign-off found those two holds at -4.5 ps. The
ECO stage then buffered each remaining hold endpoint by hand (two BUFx2 cells)
and rerouted (25 minutes on 8 threads), and the final database below is that one.

Sign-off
--------

``SIGNOFF OPEN``: 26 checks pass, and slack fails only on the items listed in
``signoff/pending``. The first column is r08, the second the first ECO database
of r09, the third the final one:

=======================================  ==============  ==============  ==============
item                                     r08             r09, no ECO     r09
=======================================  ==============  ==============  ==============
setup, func and bist, SS                 -34.4 ps        -76.8 ps        -77.9 ps
setup endpoints missing                  74              3               5
hold, worst (FF)                         -8.0 ps         -4.5 ps         +5.4 ps
IR drop (limit 0.7%)                     1.62%           0.69%           0.69%
clock slew (limit 60 ps)                 64.3 ps         53.5 ps         53.5 ps
data slew over 0.32 ns                   59 pins         0               0
clock / port skew, latency (SS, ps)      53, 35, 265     71, 44, 291     71, 44, 292
gate-level runs passing                  0 of 24         24 of 24        24 of 24
structure                                3 of 6          7 of 7          7 of 7
placed cells, SLVT share                 29,358, 19.3%   29,338, 18.9%   29,340, 18.9%
cell area (um2), utilisation             3,828, 62.9%    3,815, 62.8%    3,815, 62.8%
=======================================  ==============  ==============  ==============

Three of the five setup misses are clock-gate enables driven from the
``ld_ready`` input (-77.9, -44.4 and -42.2 ps); the other two miss by less than
1 ps. The gate's clock comes about 195 ps before the mean register arrival to
which the port's 500 ps budget is referred, so the enable has 190 ps of logic
in 105 ps. A gate on an enable that comes straight from a port cannot meet the
bank edge's budget; the enable needs a register or the registers need no gate.

``runs/signoff.csv`` holds the final run's figures (19 of them) for the record
check.

.. image:: pictures/r09_bank_routed.png
   :width: 400

Own checks on the final netlist: the scan shift of ``tests/netlist/scan.sh``
passes for the bank (8 chains of 523 to 524 flops, 4,190 of 4,190 scan flops,
0.19% apart, a lockup latch at each chain's end, 548 shifts, 11 s). The
four-state reset run, flat timing and the target checks need the top's final
netlist and were not run.
