r11: the bank's third pass
===========================

The bank was rebuilt from synthesis on commit ``4ed0f93`` and its flow changes up
to ``6adee29``: the merge buffer's free slot at the tail follows the commit port
every cycle, so that ``ld_ready`` no longer reaches the slots' clock-gate enables
(r09's three worst setup misses); clock branches that arrive early are delayed to
the latest register after the tree (``flow/scripts/clock_balance.tcl``); setup
repair keeps 10 ps in hand; and the ECO stage reroutes the neighbours of what it
changes. It ran on 8 threads (10 for the ECO stage).

Synthesis and tree
------------------

=======================================  ==============  ==============
item                                     r09             r11
=======================================  ==============  ==============
cells after synthesis                    23,482          23,321
clock gates                              \-              53
registers' clock at SS after the tree    \-              283 - 372 ps
after balancing (83 buffers)             \-              323 - 372 ps
setup after the tree's repair (flow)     \-              +7.6 ps
hold buffers after the tree              4,961           5,043
detailed routing                         57 min, 0       44 min, 0
                                         violations      violations
flow's final setup / hold (SS / FF)      \-              +6.8 / -6.4 ps
=======================================  ==============  ==============

The first build of this pass named each delay buffer's output net like the
buffer, which the SPEF's name map cannot tell apart: the final report dropped 807
parasitic nodes of those nets. The nets were renamed and the bank rebuilt from
the tree; the figures above are from that build.

ECO stage
---------

The ECO stage found the worst hold at -6.3 ps (6 endpoints); its repair added 5
hold buffers and left one endpoint, which it buffered by hand. Rerouting then
failed in three ways over four attempts: it stopped on a flop beside a new buffer
whose pin had lost its access points (DRT-1231), also after the nets of every
cell within 1 um of a new one had been rerouted; it stood at 333 M1 and M2
spacing violations from its second pass on; and routing every signal net again
after the stop would have taken as long as the first routing. A probe that loaded
the final database, removed the fill cells and rerouted with no cell changed at
all found 332 violations (123 on M1, 209 on M2) in its first pass, while the
final database itself passes sign-off's DRC (``signoff run --only drc`` on a copy
of the configuration that points at it). So the violations come from rerouting
the final database, not from the ECO's cells; the cause was not found.

A last attempt buffered the six endpoints by hand with no hold repair
(``VMU_ECO_REPAIR = patch``): rerouting stopped on the same pin after its second
pass. The bank's ECO stage was therefore switched off (``VMU_ECO_REPAIR = 0`` in its
configuration): its final database is the routed one, and the hold misses that
the ECO stage would have mended stay open.

Sign-off
--------

``signoff run signoff/vmu_bank.toml --record`` on the routed database (ECO stage
off). 26 checks pass; slack fails on hold alone, and on the two pending rows for
r09's setup misses, under which nothing fails any more:

=======================================  ==============  ==============
item                                     r09             r11
=======================================  ==============  ==============
setup, func and bist, SS                 -77.9 ps        +6.8 ps
setup endpoints missing                  5               0
hold, worst (FF)                         +5.4 ps         -6.7 ps
hold endpoints missing (FF)              0               2
IR drop (limit 0.7%)                     0.69%           0.69%
DRC, LVS, routing                        clean           clean
gate-level runs passing                  24 of 24        24 of 24
placed cells, cell area (um2)            29,340, 3,815   29,441, 3,870
utilisation                              62.8%           63.4%
power at SS, peak phase                  \-              31.2 mW (24.0
                                                         mW of macros)
=======================================  ==============  ==============

Both hold misses are the first scan input of chain 1, fed from ``scan_in[1]``
through its input buffer alone (-4.3 ps at SS and TT, -6.7 ps at FF), and a
second endpoint at FF. The ECO stage's hand-placed buffer is the remedy that r09
used.

The mutant draw changed with the RTL: 29 of 30 and 15 of 20 in control logic
(bars 85% and 70%). The survivors without a directed case are in
``u_data.queue_valid_shifted`` (all), and in control logic
``u_queue.entry_store`` (twice), ``u_queue.stay_wait``, ``u_queue.next_held``
and ``u_queue.in_wait``.

.. image:: pictures/r11_bank_routed.png
   :width: 300
