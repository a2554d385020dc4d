r20: the AGU's first group from the command registers
=====================================================

After r18's tree the worst data paths came from the command port: ``cmd_vl[6]``
to ``strided_exists_q[2]`` (-97.9 ps) and ``cmd_stride[1]`` to ``element_low``
(-87.5 ps). The command reaches the AGU in its acceptance cycle, which the 10-cycle
load-hit limit needs, and its port net also feeds the command register's short
path, so it carries two hold buffers (112 ps). Commit ``4f6ee15`` forms the first
group's controls and the elements' low address bits from the command registers in
the cycle after acceptance, while ``cur_first`` is set, and keeps them in the group
registers from then on. ``element_low``'s enable no longer includes ``cur_finish``.
The front's unit bench, its 16 directed mutants, the four-state run and the top
bench pass, with the load hit still at 10 cycles.

r20 is that RTL synthesized afresh and taken through global routing with the flow
of r19 (commit ``391f1b4``) on 4 threads.

Correction (found in r22's sign-off run): r20 was synthesized at 22:38, 92 minutes
before commit ``4f6ee15``, from a working copy of the change that differs from the
committed RTL (the RTL match fails on r22, which reused this netlist).

=============================================  =============  =============
item (func, SS)                                r19            r20
=============================================  =============  =============
placed WNS before / after placement repair     -117.2 / 0     -147.4 / 0
registers' clock before balancing (min /       541 / 607 /    446 / 482 /
median / max)                                  733 ps         544 ps
after balancing (min / median / max)           580 / 644 /    489 / 510 /
                                               733 ps         544 ps
setup after the tree's repair                  -25.4 ps,      -22.9 ps,
                                               179 endp.,     185 endp.,
                                               -1,027 ps      -1,561 ps
hold after the tree's repair                   -47.7 ps       -30.9 ps
global routing overflow                        0 after 4      0 after 7
                                               iterations     iterations
=============================================  =============  =============

No path from the command port fails after the tree. The worst are the AGU's
``req_vtag`` from ``cur_mode`` (-22.9 ps), the MMU port's clock gate from
``mmu_rsp_valid`` (-22.2 ps) and the store data register from ``record_size``
(about -20 ps on 80 bits).

The flow's report after global routing reads -109.7 ps in both r19 and r20, on a
path from bank 0's ``ld_valid`` into the return unit: a NOR2x1 drives 16.6 fF at
269 ps of slew over a wire that global routing made longer than placement's
estimate. The flow skips repair at global routing. A copy of r20 with that repair
on (r20b) stopped in it with RSZ-3006: the repair would buffer the tie net on the
clock gates' SE pins, and the gates are ``dont_touch`` since r18. The guard should
cover the tree buffers only.

Not run
-------

Detailed routing and everything after it. The session's routing went to r19.
