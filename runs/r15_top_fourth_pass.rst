r15: the top's fourth pass
==========================

The top was synthesized from commit ``f6bc3d8``, which adds two AGU changes to
r14's RTL (command registers load whenever the AGU is free to take a command; a
bank's request fields load whenever its request register is free), and built
with r13's bank views from synthesis on. Global routing keeps back 0.10 of M4 to
M7 (``VMU_UPPER_LAYER_ADJUSTMENT``) in place of the platform's 0.25. Runs used 6
threads: synthesis 1 minute, placement 8, the tree and its repairs 16. Global
routing was stopped after 20 of its extra iterations, when the top's own M6
straps were found to run over the banks (below); run r16 repeats the pass with
that mended.

=============================================  =============  =============
item (func, SS)                                r14            r15
=============================================  =============  =============
cells in Yosys's count, clock gates            53,951, 83     54,341, 83
placed WNS before / after placement repair     -286.0 / -0.6  -188.6 / 0
                                               (AGU)          (miss queue)
registers' clock at SS before balancing        420 - 645      486 - 689
after balancing                                583 - 645      622 - 698
setup after the tree's repair                  -124.0 ps,     -107.5 ps,
                                               636 endp.      310 endp.
hold after the tree's repair                   -52.7 ps       -27.8 ps
global routing overflow                        9,809 (25 it., 2,590 (20 it.,
                                               0.25)          0.10)
=============================================  =============  =============

After the tree
--------------

``scripts/flow/report_tree_paths.tcl`` on r15's tree (349 failing endpoints in
that read, the constraints read again):

- -108.2 ps at a clone of the TLB's lookup gate (enable from the miss queue's
  ``win_vtag``), which the tree builder made to clock one scan lockup latch
  (``scan_lockup_4``). Three more gate endpoints fail: another clone, for
  ``scan_lockup_7`` (-25.9 ps), ``cur_saved``'s gate behind ``req_ready``
  (-15.6 ps) and the TLB's lookup gate itself (-0.6 ps).
- -76.1 to -44 ps into the AGU's first-group controls (``unit_last_q``,
  ``unit_exists_q``, ``unit_needed_q``, ``strided_exists_q``) and
  ``element_low``, from ``cmd_size``, ``cmd_vl`` and ``cmd_stride``: the first
  group is computed from the command port in its acceptance cycle (the port's
  budget is 420 ps), which the load-hit latency of 10 cycles needs.
- About -45 ps inside the AGU, into the request fields and the store data
  register.

No failing path in this read starts at ``cur_first`` or ends at a gate behind
``cmd_op`` or ``req_ready``, which were r14's worst.

Global routing
--------------

At 0.10 of M4 to M7 kept back, the overflow fell to 8,048 after 10 iterations
and 2,590 after 20 (r14 at 0.25: 17,877 and 11,334), 2,581 of it horizontal.
It sits in a few tiles at the north-west corner of the central channel, between
bank 1's top edge (y 170.6 um) and the alias checker's tag macros (y 185.8 um),
at most 382 in a 2.5 um tile, 139 entries on tiles of no capacity
(``scripts/congestion_map.py`` on the report after 20 iterations).

.. image:: pictures/r15_top_congestion.png
   :width: 600

The overflow after 20 iterations in 2.5 um tiles, white where it is largest.

The top's M6 straps
-------------------

With the banks' M6 obstruction gone from their view, the top's power grid ran its
own M6 straps (0.288 um every 5.4 um, aligned to the core, not to the banks) over
the banks: 46 pieces over bank 1 in r15's floorplan, none in r12's. They would
meet the banks' own M6 supply straps, of the other net in places, and they take
M6 tracks over the banks. ``flow/scripts/top_pdn.tcl`` now makes each bank an M6
obstruction while the grid is built, and ``flow/scripts/top_post_pdn.tcl``
(``POST_PDN_TCL``) removes the obstructions and fails if a top M6 strap lies over
a bank. On r15's floorplan the check fails (184 pieces over the four banks);
run r16's floorplan passes it.

Mutants and bench
-----------------

On commit ``f6bc3d8``: the top's draw catches 29 of 30 and 18 of 20 in control
logic (bars 85% and 70%), coverage is 99.7% of lines and 99.2% of branches, and
the front's unit bench with its 16 directed mutants passes. The top's survivors
without a directed case: ``probe_valid && probe_store && way_hit[w] &&
way_writable[w]`` inverted in the bank tag's ``prot_lookup`` (through
``u_bank3``), ``hold_set[k] == replay_set`` stuck at 1 in the bank queue's
``replay_held`` (through ``u_bank2``), and ``rst_n`` of lane input 0 stuck at 1 in
the command queue's ``done_valid_q``.

Commit ``7312475`` adds a case to run ``order``: a load hit right behind a store
hit to another set of its bank must come as soon as behind a store to another
bank (13 cycles each, nine rounds so that the store sits in every queue entry).
The queue's ``in_wait`` mutant (set compare stuck at 1) makes it 14 and fails the
run; the bank's draw then catches 29 of 30 and 16 of 20 (was 15). The bank's
survivors without a directed case: ``queue_valid_shifted[0]`` stuck at 0 in
``u_data.queue_addr``, ``entry_store[1]`` stuck at 0 in ``u_queue.entry_data``,
the store-wait condition stuck at 1 in ``stay_wait``, ``hold_set[k] ==
next_set`` stuck at 1 in ``next_held``, and ``entry_store[5]`` stuck at 1 in
``u_queue.entry_way``. The ``stay_wait`` mutant, applied by hand, did not change
the new case's latency, nor that of a probe with four elements in the store's
bank (looked up from the queue), which was therefore not kept.

A first form of the case held B so that the store stayed undrained; the load hit
then gave no beat for 30 cycles on the unmutated design. That is what the
ordering rules say (the top takes answers in command order, and a store's answer
waits for its drain), so the case was wrong and was not kept.

Not run
-------

Detailed routing, fill, GDS, the ECO stage and the whole sign-off run of the top,
its flat timing and netlist checks.
