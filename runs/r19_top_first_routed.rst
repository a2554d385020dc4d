r19: the top routed, streamed and run through sign-off
=====================================================

The top from r15's synthesis (RTL of commit ``f6bc3d8``) on r18's placement, with
the flow of commit ``391f1b4`` from the clock tree on, on 8 threads. Two changes
from r18's paths:

- Clock gates that the tree builder clones are merged back after the tree
  (``flow/scripts/post_cts.tcl``). It had cloned four gates for scan lockup
  latches and put each clone beside its latch, far from the logic of its enable.
  The latches now hang on the nearest ungated leaf, 0.8 to 2.1 um away.
- Early branches are delayed to the 98th percentile of the registers' arrivals
  (660 ps) rather than to the latest register (733 ps, the register file's flops
  in the east column). The banks' feeds need 8 or 9 delay buffers, not 11.

This is the first run of the top through detailed routing, streaming and the whole
sign-off run.

Clock tree and global routing
-----------------------------

=============================================  =============  =============
item (func, SS)                                r18            r19
=============================================  =============  =============
registers' clock after balancing (min /        611 / 712 /    580 / 644 /
median / max)                                  734 ps         733 ps
setup after the tree's repair                  -284.9 ps,     -25.4 ps,
                                               269 endp.      179 endp.
hold after the tree's repair                   -54.1 ps       -47.7 ps
                                               (13,284 buf.)  (652 buf.)
global routing overflow                        0 after 6      0 after 4
                                               iterations     iterations
=============================================  =============  =============

After the tree the worst paths were the AGU's first-group controls from the
command port (-25.4 ps), which r20 removes in RTL.

Detailed routing and finishing
------------------------------

Detailed routing took 53 min on 8 threads and 29 GB. The violations fell from
29,119 after the first pass to 6,130, 4,654, 281, 23, 5, 5 and 0. Antenna checks
found nothing. The wire length is 885,883 um with 855,628 vias.

The ECO stage found hold at -56.0 ps on 524 endpoints of the routed database and
repaired them with 536 cells, but its incremental global route stopped with
GRT-0116, with the floorplan's routing capacity (first try) and with the level's
own (second try, commit ``ca6d6b1``). A third try outside the committed flow,
which rerouted only the nets of the changed cells and allowed congestion, passed
global routing with a congestion warning (GRT-0115) and was stopped early in
detailed routing to free memory for the sign-off run. The sign-off database is the
routed one without the ECO (``VMU_ECO_REPAIR = 0``).

Sign-off
--------

A first whole run (on commit ``867ec3e``) also failed on the banks being empty
cells in the top's GDS (LVS and DRC), on 140 crossings without an entry, and on
60 constant outputs and 41 unread inputs that the interface fixes or ignores.
Commit ``4278cb9`` lists the crossings by scheme and the ports with their reasons,
merges the banks' GDS into the top's stream and adds pending rows for the rest.
The bank's whole run on that commit passes again (its inputs include the AGU,
which had changed since r13's run).

The whole run on ``4278cb9`` ends ``SIGNOFF FAIL`` on DRC alone: 747 markers of
M4.W.3 in the top cell near the banks' south edge, a rule that stock blocks do
not break. They were not examined. Setup misses by 141.2 ps at SS on 1,428 endpoints, mostly over long
wires between the lanes' receive, return and lane units (the flow does not
repair after global routing). Shift and tap mode fail hold and port skew behind
the test clock mux, whose branch arrives about 0.7 ns late with ``test_mode`` at
1. IR drop reaches 15.8% at the tag macros.

.. include:: r19_signoff.txt
   :literal:

The project's own checks ran on the final netlists of both levels (commit
``867ec3e``):

=============================================  ==================================
check                                          result
=============================================  ==================================
scan shift through every chain                 passes: bank 548 shifts, top 3,455
                                               (27,431 scan flops in 8 chains)
four-state reset run                           passes
flat timing, func SS                           setup -148.7 ps, hold -56.0 ps
flat timing, tap SS                            setup -1,907 ps, hold -750 ps
cells at both levels                           192,024 (bar 100,800 to 123,200)
SLVT share                                     bank 16.6%, top 9.3%, both 13.7%
top chain crossings without a lockup latch     5, on the tree builder's clone of
                                               the test clock mux
banks' port registers against the top's on     46 to 86 ps at SS, 30 to 66 ps
their pins                                     at FF (bar 47 ps)
=============================================  ==================================

.. image:: pictures/r19_top_cts.png
   :width: 600

Cell density after the tree (``scripts/layout_picture.tcl``).

.. image:: pictures/r19_top_routed.png
   :width: 600

The routed top with fill.

Mutant survivors
----------------

Directed cases in run ``order`` (commits ``ce26b9a``, ``5be19ad`` and ``867ec3e``)
now catch five survivors of r15's draws: the bank's ``queue_addr``, ``stay_wait``
and ``next_held`` mutants and the top's ``prot_lookup`` (through ``u_bank3``) and
``replay_held`` (through ``u_bank2``) mutants. Each case was seen to fail on a
copy of the RTL with its mutant applied and to pass on the unmutated RTL. The
draws then catch 30 of 30 and 19 of 20 at the top and 30 of 30 and 18 of 20 in the
bank. The three survivors left were read in the RTL and are taken as equivalent;
this is an argument, not a proof:

- ``rst_n`` of lane input 0 stuck at 1 in the command queue's ``done_valid_q``.
  Any reset that spans a clock edge keeps the front in reset for at least two
  edges, the first of which clears ``count``, so ``done_valid_q`` is 0 when reset
  ends. Only a reset pulse in test mode that covers no clock edge would show the
  difference, far below the specified minimum reset length.
- ``entry_store[1]`` stuck at 0 in the bank queue's ``entry_data``. It changes
  the data only when a refill arrives for a miss entry that a store waits on,
  which the top never sends: misses merge only into an entry of their own kind,
  and a store entry ends in ``FILL_RESOLVE`` or ``FILL_FAULT``.
- ``entry_store[5]`` stuck at 1 in the bank queue's ``entry_way``. It changes only
  ``entry_way[5]`` of a load that receives an installing ``FILL_RESOLVE``, which
  the top never sends, and ``entry_way`` is read only for store hits.

The draws of commit ``e952757`` (RTL as frozen at ``3be73e0``) give the same
figures and the same three survivors. Each has since been proved equivalent
under the rule that its argument rests on, with k-induction in SymbiYosys
(``make formal``, Verification, section Mutants). One part of the last argument
was wrong: ``entry_way`` of a load also reaches ``commit_way``, which the bank
queue drives in every cycle, so that mutant too needs the rule that the top never
sends a store resolve for a load. The rules themselves are checked in every run
of the bench by ``make formal-rules``.

Two first attempts at the ``next_held`` and ``replay_held`` cases missed their
mutants and were not kept. While writing them, read misses behind an outstanding
read were seen to wait about 40 cycles for its data before their own MMU request,
with every completion correct. Whether this is a real serialisation in the miss
queue was not looked at; the specification promises up to eight outstanding
reads.
