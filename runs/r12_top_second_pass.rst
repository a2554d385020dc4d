r12: the top's second pass
===========================

The top was synthesized from commit ``0fc996e`` (the RTL timing changes of the
memory side, the AGU and the lane input, merged into main) and placed three times
with the bank views of r09, whose edge is the same as r11's. Each placement
decided something about the floorplan or the clock tree; the flow changes are in
commits ``4ed0f93`` to ``11f72fb``. Runs used 6 threads.

Synthesis
---------

53,930 cells in Yosys's count and 82 clock gates; sign-off's size check counts
50,396 without buffers and ties (bar 48,000).

Placements
----------

==========================================  ===========  ===========  ===========
item (func, SS)                             r12a         r12b         r12c
==========================================  ===========  ===========  ===========
channels between the banks                  rows         no rows      rows, soft
                                                                      blockage
TLB                                         beside       north-east   north-east
                                            bank 3       corner       corner
placed WNS before / after placement repair  -206.6 / 0   -128.2 / 0   -172.4 / 0
registers' clock at SS before balancing     448 - 609    535 - 767    459 - 677
(ps, min - max)
after balancing (buffers added)             534 - 618    686 - 771    605 - 679
                                            (212)        (252)        (307)
setup after the tree's repair               -29.0 ps,    -133.7 ps,   -107.5 ps,
                                            433 endp.    609 endp.    147 endp.
hold repair after the tree                  5,486 buf.,  stopped at   14,230 buf.,
                                            -35.5 ps     13,282 buf.  -42.4 ps
                                            left         (RSZ-0060)   left
global routing overflow, 10 iterations      146,710      not run      54,403
global routing overflow, 25 iterations      \-           not run      20,951
==========================================  ===========  ===========  ===========

r12a. All placements met setup after the placement repair, with ideal clocks. The
scan stitch walked each band region by region (``SCAN_REGION_GAP`` 20 um), and
no placement collapsed. Global routing overflowed far more than r10's: a few nets
carried most of it, each routed straight across the banks, where the top has no
horizontal layer, at a usage of 200 on some 130 tiles each. They joined logic and
repeaters that the placer had put in the 8 um channels between the banks (the
TAP's clock tree root, the BIST controls, the register port's repeaters), and the
TLB's read data, whose 523 pins faced bank 3 across a gap of 3.5 um.

r12b. Rows were cut 4.5 um from each macro, so the channels held none, and the TLB
went to the die's north-east corner, its pin edge facing the north strip. The
tree's buffers then went round the banks: the registers' clock came 90 to 160 ps
later, setup after the tree's repair was -133.7 ps, and hold repair after the
tree stopped at its buffer limit with 13,282 buffers and -70 ps left.

r12c. The channels keep their rows under soft blockages, which keep the global
placer's logic out and leave the rows to the tree and to repair. The registers'
clock came 80 to 90 ps earlier than r12b's, setup after the tree's repair was
-107.5 ps on 147 endpoints (the clock gates below), and hold repair added 14,230
buffers under its raised limit of 30% and left -42.4 ps, the worst on a scan
input. Global routing fell from 190,746 after 5 iterations to 20,951 after 25,
and then began a second round with the clock nets' non-default rules dropped; it
was stopped there. Most of the early overflow came from some 20 nets, each at a
usage of about 200 on tiles of no capacity: clock nets between buffers that the
tree builder had put in different channels, and ``reg_clk``, which the top
routes on M5 and above, where the only horizontal layer is M6, blocked over the
banks. After 25 iterations the worst tiles are at bank 1's north-east corner and
the channel beside it, under the clock port (809 in a 2.5 um tile), and along
the banks' north edges.

M6 over the banks
-----------------

The banks route on M2 to M6 and their views block those layers whole, so over
the banks the top has M7 alone, which runs upright. In a copy of r12c's database
after the tree, the bank view's M6 obstruction was removed and global routing
run again with the same settings. The router went through 11 rounds of 10
iterations, dropping the clock nets' non-default rules between rounds; its last
report had 19,962 of overflow with at most 85 in a 2.5 um tile, against 809 to
1,643 in the main run, and no net crossed a tile of no capacity at a usage of
200. The bank's own M6 straps were removed with the obstruction, so this
overstates what a bank routed on M2 to M5 would leave, but it shows that a
horizontal layer over the banks, which the limits allow (the top's signal layers
end at M7), would take the nets that now cannot cross. The next pass routes the
bank on M2 to M5 with its supply straps alone on M6, and writes a view that
blocks only the straps there.

Not run
-------

Detailed routing, fill, GDS, the ECO stage and the whole sign-off run of the top,
its flat timing and netlist checks: global routing did not converge, and setup
after the tree is 107.5 ps short.

.. image:: pictures/r12_top_congestion.png
   :width: 600

The overflow after 25 iterations in 2.5 um tiles, white where it is largest
(``scripts/congestion_map.py``).

Clock gates
-----------

The worst setup endpoints after the tree are clock-gate enables of the AGU
(``cur_address``, the request register, ``cur_saved``, ``index_q``) and of the MMU
port's answer register. Each gate's clock comes one subtree before its registers
(about 100 to 150 ps), and each enable is decided late in the cycle, from the
banks' ``req_ready`` through the AGU's issue choice or from the MMU port's input.
Two flow-level remedies were tried on r12a's placement and dropped:

- Each gate split by place before the tree (parts of at most 24 registers within
  20 um, 527 copies of 82 gates): the repair after the tree stood at -179 ps
  after 240 iterations, where r12a's stood at -104 ps at the same point, and was
  stopped there.
- Pushing a late gate to the leaves after the tree (a copy in front of each leaf
  net's registers, on r09's bank, measured before any repair): the enable's
  arrival grew by 140 ps with 16 copies, against 100 ps gained at the gates'
  clock pins.

The enables need RTL changes: the AGU's issue choice should not load registers
the same cycle that ``req_ready`` arrives, or those registers should have no gate.

Mutants
-------

``signoff run signoff/vmu.toml --only mutants`` on commit ``4ed0f93``: 30 of 30
caught and 18 of 20 in control logic (bars 85% and 70%). The two survivors, which
have no directed case yet: ``hold_set[k] == replay_set`` stuck at 1 in the bank
queue's ``replay_held`` (through ``u_bank2``), and ``rst_n`` of lane input 0
stuck at 1 in the command queue's ``done_valid_q``.
