r04: top placement with the smaller front and the memory side's path fixes
=========================================================================

The top was placed on commit ``8dfe572``: the command front of 24,898 cells, the
core reset fanned out from a flop per unit, and the memory side after its two
rounds of path fixes, on the bank views of run r02. It was run from a clean
export of that commit with ``make -f flow/Makefile.inc top-place`` (8 threads)
and read as in r03.

A run between r03 and this one (the new front on the older memory side, 6
threads) failed in detailed placement, because repair had put six repeaters
over a bank and the legalizer may move a cell only 500 sites::

    [INFO DPL-0035]  wire24689
    [ERROR DPL-0036] Detailed placement failed.

The legalizer now may move a cell 1000 sites (54 um), past half a bank. That run
was then finished and read, and it was far worse than r03 (WNS -1,769.5 ps): the
memory side's flops were spread over the whole die, down into the south strip,
with chains of repeaters between them. This run, with the memory side's fixes,
kept the write path in the north strip again (the middle 80% of its flops lie
between y = 175 and 190 um), which suggests that the spread came from the
timing weights that the old paths gave the timing-driven placer. Placement regions per unit (north strip for the
memory side, south strip for the front) were tried on the side and made global
placement diverge (GPL-0305); they are not in the flow.

Results
-------

=======================================  ==================  ===================
item                                     r03                 r04
=======================================  ==================  ===================
cells after synthesis (banks as macros)  56,706              47,756
standard cells after placement           68,378              55,042
Vt mix after placement (LVT/RVT/SLVT)    38.2/54.5/7.4%      37.9/54.0/8.0%
WNS / TNS, func, SS                      -513.9 / -755,670   -435.9 / -44,277
failing endpoints                        3,789               674
scan chains                              1,255 to 1,256      1,229 to 1,230
=======================================  ==================  ===================

The remaining failures, by the units at both ends::

    u_mem.u_miss_queue -> u_mem.u_miss_queue    47   -435.9
    u_core -> mmu_req_valid                      1   -185.5
    u_mem.u_miss_queue -> u_mem.u_alias          4   -160.9
    u_mem.u_miss_queue -> u_mem.u_fill_sched     4   -154.7
    u_front.u_agu -> u_front.u_agu             460   -154.5
    axi_wready -> u_mem.u_write_path             6   -150.9
    axi_rvalid -> u_mem.u_refill                 8   -146.9

The worst path is the miss queue's pick among the banks' misses, which runs
from ``rotate`` through the round-robin pick and an address compare to
``group`` in about 25 levels. The front's worst runs from ``record_group``
through the issue decision to the index register. The path from the reset
synchroniser to the MMU outputs went to the raw ``rst_n`` and a reset flop per
edge in commit ``bf4d88a``. check_floorplan passed all 28 items.

.. image:: pictures/r04_top_placed.png
   :width: 600

Not run: full timing repair at placement (the flow repairs the worst 5% of
endpoints), the clock tree and routing.
