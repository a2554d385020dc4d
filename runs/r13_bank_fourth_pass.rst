r13: the bank's fourth pass
============================

The bank was rebuilt from its floorplan on commit ``6c9571f`` (RTL as in r11,
``4ed0f93``; r11's synthesized netlist was kept, since no bank source had
changed). Two flow changes came from runs r11 and r12:

- Signals route on M2 to M5 and the clock on M4 and M5 (``MAX_ROUTING_LAYER =
  M5``, ``MIN_CLK_ROUTING_LAYER = M4``), and the view written for the top
  (``flow/scripts/bank_abstract.tcl``) leaves M6 out of its obstruction once it has
  found no signal wire on M6. The bank's supply straps on M6 stay in the view as
  its VDD and VSS pins. In r12 the top's global routing crossed the banks on M7
  alone; the bank's own M6 carried 3.8% of its demand in r11. The check on M6
  wires was seen to find wires in r11's database (15 of the first 2,000 signal
  nets have M6 wires), where it keeps the whole layer blocked.
- The flow repairs hold from the input ports with 10 ps more than sign-off asks
  (``constraints/vmu_bank.tcl``, flow mode only): the ports' reference register is
  chosen anew each time the constraints are read, and in r11 sign-off chose
  another one than the flow had, which left -6.7 ps on the first scan input of
  chain 1 and -0.7 ps on two ``fill_data`` inputs at FF.

The platform refuses a clock on M5 alone (ODB-0137 for the layer range M5-M5),
hence M4 and M5. The run used 8 threads: floorplan to views in 52 minutes, 39 of
them in detailed routing.

=======================================  ==============  ==============
item                                     r11             r13
=======================================  ==============  ==============
registers' clock at SS after the tree    283 - 372 ps    280 - 344 ps
after balancing (buffers)                323 - 372 (83)  296 - 345 (124)
hold buffers after the tree              5,043           4,940
global routing usage M2 / M3 / M4        42.1 / 55.6 /   43.5 / 58.7 /
                                         20.7%           24.4%
M5 / M6                                  33.5 / 3.8%     32.0% / none
global routing overflow                  0               0
detailed routing                         44 min, 0       39 min, 0
                                         violations      violations
clock-tree path in the slow view         \-              275 ps (r09:
                                                         264 ps)
=======================================  ==============  ==============

The ECO stage stays off (``VMU_ECO_REPAIR = 0``): its final database is the routed
one.

Sign-off
--------

``signoff run signoff/vmu_bank.toml --record`` on commit ``99a8bdb``: SIGNOFF
PASS, 27 checks passed (runs/signoff.csv). The run before it, on ``9f5b1bf``,
passed every check and failed only because the pending row for r11's hold misses
no longer had anything under it; the row was removed in ``99a8bdb``.

=======================================  ==============  ==============
item                                     r11             r13
=======================================  ==============  ==============
result                                   OPEN            PASS
setup, worst over modes and corners      +6.8 ps         +0.09 ps
hold, worst over modes and corners       -6.7 ps         +6.2 ps
IR drop (limit 0.7%)                     0.69%           0.69%
DRC, LVS, routing                        clean           clean
gate-level runs passing                  24 of 24        24 of 24
synthesized cells (sign-off's count)     \-              21,062
cell area (um2)                          3,870           3,861
power at SS, peak phase                  31.2 mW         31.2 mW
=======================================  ==============  ==============

Setup has 0.09 ps to spare at its worst endpoint: the setup repair's 10 ps margin
held at global routing, and detailed routing took it.

The mutant draw is the one of r11 (same RTL): 29 of 30 and 15 of 20 in control
logic, with the same survivors.

.. image:: pictures/r13_bank_routed.png
   :width: 300

The bank's cell density after routing (``scripts/layout_picture.tcl``).
