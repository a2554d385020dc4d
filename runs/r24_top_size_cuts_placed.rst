r24: the size-cut RTL through global routing
============================================

r24 takes r23's synthesized netlist (47,412 cells, RTL of the merge ``762349c``)
through floorplan, placement, the clock tree and global routing with the flow of
commit ``50c5ac7`` on 4 threads, beside r22, to see the new RTL's paths before a
full run. Global routing was started twice: the first one was stopped by mistake
together with r22's.

=========================================  ==============  ==============
item (func, SS)                            r22             r24
=========================================  ==============  ==============
setup after the tree's repair              -69.5 ps        -73.6 ps
hold after the tree's repair               -25.1 ps        -28.8 ps
test clock domain against the top's        567 / 534 ps    579 / 520 ps
median (test_mode at 1)
global routing overflow                    0               0
setup after global routing's repair        -98.0 ps,       -66.9 ps,
                                           1,044 endp.     614 endp.
standard-cell area after global routing    9,964 um2       9,366 um2
=========================================  ==============  ==============

On placement parasitics after global routing, the worst endpoints are the AGU's
128 store data registers (``store_data_q``, -58 to -62 ps) and a clock gate's
enable (``_86672_/ENA``, the worst of the repair). The store data path starts at
``record_size[1]`` (564.5 ps of clock) and runs through about 40 cells of SLVT
logic, the store data's alignment by record size, so it needs an RTL stage rather
than repair. None of the paths that the size
cuts made longer (the miss compares at the bank pins, the TLB's shared compare,
the miss queue's shared table read, ``axi_wready`` into the write path's grant)
is among the twelve worst.

Not run
-------

Detailed routing and everything after it. The tree has the same estimate problem
as r22's (balanced on M5's resistance), which the next run should fix first.
