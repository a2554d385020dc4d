r01: first synthesis of the bank and the choice of REQ_DEPTH
===========================================================

The bank partition was synthesised with the project's Yosys script
(``flow/scripts/synth.tcl``, ABC mapping for delay, LVT, RVT and SLVT, clock
gates inferred, DFFHQx4 not used) at seven queue depths, on the RTL of commit
``4070b89`` with only ``REQ_DEPTH`` changed in a copy of the package. The run
was made with ``make -f flow/Makefile.inc bank-synth`` and a separate
``BANK_WORK`` and ``BANK_LIST`` for each depth.

=========  ======  ==============  =====  ===========  =========
REQ_DEPTH  cells   area (um2)      flops  clock gates  SLVT (%)
=========  ======  ==============  =====  ===========  =========
8          22,617  4,567           3,992  50           29.7
9          23,482  4,645           4,190  53           29.4
10         25,388  4,925           4,385  56           27.8
11         26,755  5,088           4,580  61           28.0
12         27,971  5,232           4,775  62           26.4
13         29,239  5,407           4,970  65           30.1
14         31,108  5,550           5,165  68           27.5
=========  ======  ==============  =====  ===========  =========

The area includes the five macros (1,681 um2). Each queue entry costs about
1,300 cells and 150 um2. A depth of 9 comes nearest the 24,000 cells that the
specification plans for a bank, so ``REQ_DEPTH`` is 9. The front's return
FIFO follows it, so a bank can still fill its whole queue.

At 56% starting utilization the netlist of depth 9 needs a core of about
8,290 um2. With the plan's east-side macro stack (the 84 um data macro and four
6 um tag macros) the core is 71.28 x 116.64 um (8,314 um2, 55.9%), and the bank
outline with its 1.08 um margin is 73.44 x 118.80 um. The die then comes to
about 370 x 186 um (ratio 1.99).

SLVT is 26 to 30% of cells already at synthesis, close to the limit of 32%,
so repair after placement must be watched for it.

Not run here: placement of these netlists; the scan swap, which grows flop
area, comes after the floorplan.
