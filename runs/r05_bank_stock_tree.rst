r05: the bank's clock tree and global route with stock settings
===============================================================

The placed bank of r02 was taken through the clock tree and global routing with
``make bank-cts`` and ``make bank-grt`` (8 threads), with the flow's stock tree
settings and the project's post-tree hook (constraints read again with the tree
built, then repair and legalization). The purpose was to see how far the stock
tree is from what the bank needs before the tree is designed.

=========================================  ==========================
item                                       value
=========================================  ==========================
clock buffers                              about 180, 2 to 4 levels
setup skew, flow mode (report_clock_skew)  212.9 ps after the tree, 214.7 ps after global route
WNS / TNS after the tree, before repair    -238.4 / -34,045 ps
WNS / TNS after global route and repair    -33.6 / -115.2 ps
hold after global route                    0 violations, 165 hold buffers inserted
global route overflow                      0 on M2 to M6 (M3 54.5% used, the fullest)
wirelength                                 249,111 um
standard cells, area                       30,095 and 4,009 um2 (23,071 and 3,263 um2 placed)
=========================================  ==========================

The tree's skew is the finding. The 74 clock gates are balanced against the free
branches only coarsely, and the macros hang on the same tree, so the latest flop
(``u_queue.entry_store[1]``) sees the clock 339 ps after the source against 141
ps for the earliest. Repair then recovered setup to -33.6 ps, with the worst path
from ``u_data.stage_kind`` to ``u_queue.entry_data``. The design of the bank's
own tree (macro clock pins hung on the register tree, clock wires on M5, gates
balanced) follows from this and is not done yet.

The tree, the repairs and the hold buffers grew the cell area by 23%.

Global routing leaves ample room: no layer above 55% and no overflow, so the
bank's outline is not limited by routing.

Not run: detailed routing, extraction and the sign-off timing of this database.
