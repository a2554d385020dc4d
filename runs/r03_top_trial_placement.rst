r03: first placement of the top on the placed bank
==================================================

The top was taken through detailed placement on the RTL of commit ``c5e4907``
(the memory side and register port after their first timing changes, the
command front as it was before its size cut), on the views of the bank of run
r02. The run was made from a clean export of that commit with
``make -f flow/Makefile.inc top-place`` and 8 threads, and read with
``flow/scripts/report_placed.tcl`` and a script that groups the failing
endpoints by the units at their two ends.

Results
-------

=======================================  ==========================
item                                     value
=======================================  ==========================
cells after synthesis (banks as macros)  56,706
standard cells after placement           68,378, 9,103 um2
Vt mix after placement                   LVT 38.2%, RVT 54.5%, SLVT 7.4%
WNS / TNS, func, SS                      -513.9 / -755,670 ps
failing endpoints                        3,789
die, channels                            374.976 x 194.4 um, 7.78 to 8.21 um
scan chains                              8, 1,255 to 1,256 own flops
=======================================  ==========================

The failing endpoints fall into three groups. The command front holds the worst
paths (``u_front.u_agu`` to itself, 817 endpoints, -513.9 ps, and to
``u_front.u_return``, 210 endpoints, -500.3 ps). That front was already replaced
by the smaller one of commit ``85e7566``, whose worst register path has +195 ps
at synthesis where this one had -27.5 ps.

The second group starts at the core reset synchroniser, which drove every
flop of the die through one buffered net::

    u_core -> u_mem.u_miss_queue      89 endpoints   -313.6
    u_core -> u_bank0                  1 endpoint    -308.5
    u_core -> axi_rready               1 endpoint    -298.0

The reset is now registered once more for each unit (commit ``85e7566``), so
each copy only has to reach its own unit.

The third group is inside the memory side, along the north strip, where a path
crosses up to 375 um::

    u_mem.u_write_path -> u_mem.u_write_path    27   -255.9
    u_mem.u_tlb -> u_mem.u_fill_sched             2   -240.5
    u_mem.u_tlb -> u_mem.u_miss_queue             4   -232.0
    u_mem.u_write_path -> u_bist                 11   -202.3
    axi_awready -> u_mem.u_write_path            19   -183.7
    u_mem.u_write_path -> u_mem.u_tlb           256   -178.1

The worst of them runs from ``pending_head`` through eight buffers of the
placer to ``err_addr``. These paths had 300 to 450 ps at synthesis, so the
memory side needs more margin than that, or shorter paths across the strip.

The floorplan check first failed five of the eight top chains at this stage,
although they were whole. After the placement repair a flop's output feeds
buffers on both its logic and its scan path, and the trace followed the first
buffer it met. It now searches all buffers breadth first (commit ``7b030b9``),
and the chains then passed at 1,255 to 1,256 flops, while a cut scan input still
fails its chain.

.. image:: pictures/r03_top_trial_placed.png
   :width: 600

The picture shows placement density. The banks and the TLB are macros, the
north strip is the densest region, and the west column is nearly empty.

Not run: timing repair beyond the worst 5% of endpoints, the clock tree and
routing.
