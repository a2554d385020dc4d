r14: the top's third pass
=========================

The top was synthesized from commit ``9f5b1bf`` (the AGU's element offsets from
flip-flops) and placed with the bank views of r09 whose M6 obstruction had been
taken out; the view that r13 then wrote is the same file byte for byte. The tree
(``4_cts``) was built with r13's views, whose clock-tree path is 275 ps against
r09's 264 ps, so two banks got one delay buffer fewer on their feed. Runs used 6
threads. The run stopped at global routing: the router's overflow did not reach
zero, and setup after the tree is 124 ps short.

=============================================  =============  =============
item (func, SS)                                r12c           r14
=============================================  =============  =============
cells in Yosys's count, clock gates            53,930, 82     53,951, 83
placed WNS before / after placement repair     -172.4 / 0     -286.0 / -0.6
registers' clock at SS before balancing        459 - 677      420 - 645
after balancing (buffers)                      605 - 679      583 - 645
                                               (307)          (272)
setup after the tree's repair                  -107.5 ps,     -124.0 ps,
                                               147 endp.      636 endp.
hold repair after the tree                     14,230 buf.,   14,292 buf.,
                                               -42.4 ps left  -52.7 ps left
global routing overflow, 5 / 10 / 15 / 20 /    190,746 /      153,545 /
25 iterations                                  54,403 /       17,877 /
                                               17,799 /       15,648 /
                                               18,598 /       11,334 /
                                               20,951         9,809
=============================================  =============  =============

Clock gates
-----------

A first form of ``scripts/flow/report_tree_paths.tcl`` (without the gates'
registers) on r12c's database after the tree (the constraints read again, the
worst path of each endpoint at SS): 113 of the 162 failing endpoints started at
``u_front.u_agu.cur_first``, whose path ran through the element address adders
into the bank, alignment and conflict choice and on to the enables of
``cur_address`` and the request registers (-110.1 ps at the gate of
``cur_address``). The launching flip-flop's clock came at 713 ps and the gate's at
477 ps: the gate sits one subtree above its registers. Commit ``9f5b1bf`` keeps
the low six bits of each element's address in flip-flops, and no failing path of
r14 starts at ``cur_first``.

The script on r14's tree (490 failing endpoints in that read) found the
worst paths behind the command port and the banks' ``req_ready``:

- ``cmd_op`` through the command queue's bypass into ``start_take`` and on to the
  gates of ``element_low``, ``cur_address`` and ``cur_stride`` (-130.8 ps), and
  into ``cur_address``'s D inputs (-104.5 ps). The command reaches the AGU in its
  acceptance cycle, which the load-hit latency of 10 cycles (the limit) needs.
- ``u_bank3/req_ready`` through the issue choice into the gates of the request
  fields, ``cur_saved`` and ``index_q`` (-110.5 ps).
- ``u_mem.u_miss_queue.win_vtag`` into the TLB's lookup gate (-76.6 ps).

Commit ``f6bc3d8`` and the one before it take the first two off the gates where
that needs no change of the AGU's behaviour: command registers load whenever the
AGU is free to take a command, and a bank's request fields whenever its request
register is free. ``cur_saved`` and ``index_q`` still load on the issue choice.
Both changes pass the top-level bench (12 runs), the front's unit bench and its
16 directed mutants, and the top-level mutant draw; they are placed in run r15.

Global routing
--------------

With the banks' M6 open, the overflow no longer sits over the banks. After 20
iterations it is horizontal, in the north and south strips on both sides of the
central channel (x 150 to 225 um), mostly in tiles of capacity 3 or less. The
same database routed with 0.15 of M4 to M7 kept back (``VMU_UPPER_LAYER_ADJUSTMENT``,
``flow/scripts/top_grt_layers.tcl``) in place of the platform's 0.25 had 7,095
after 10 iterations and 4,236 after 20, with the same map; see r15 for the final
figures at 0.10. Run r14 itself was stopped after 25 iterations to free its
threads.

Not run
-------

Detailed routing, fill, GDS, the ECO stage and the whole sign-off run of the top,
its flat timing and netlist checks: global routing did not reach zero overflow,
and setup after the tree is 124 ps short.
