r38: the bank's supplies and a setup repair by threshold swaps, on r37's bank
=============================================================================

.. image:: pictures/r38_bank_routed.png
   :width: 50%

r37 rebuilt the bank from ``c231afb`` and its whole sign-off run failed on two
causes (record ``r37_clean_signoff.rst``): 804 tree buffers with their supply
pins on no net, since the tree's cells are ``dont_touch`` and ``global_connect``
passes over them, and setup -11.8 ps at SS on 2 endpoints, which the bank's ECO
stage left, since it changes nothing there. r38 takes r37's routed bank
(``6_final.odb`` of its base variant, copied to a folder of its own) through the
bank's ECO stage again with two changes:

* ``bank-eco`` ends with ``flow/scripts/final_supplies.tcl`` on the ECO
  variant's final database, as ``top-eco`` does. It connected the 804 cells.
  Only the logical supply connections change; the cells' rails touch the grid by
  abutment, so the GDS, the netlist and the SPEF stay as they are.
* The bank's ECO stage repairs setup by threshold swaps alone
  (``VMU_ECO_REPAIR = vt``). The kit's flavours of a cell have one footprint and
  the same pins; their LEFs differ only in the implant layers. So the routed
  wires stay, nothing is routed again, and the flow's GDS step draws the new
  implants. Each round, the cell with the largest delay on each failing path
  that has an SLVT flavour outside the dont-use list takes it.

The stage's log:

::

    eco: worst setup slack -11.8 ps, worst hold slack 3.4 ps before threshold swaps
    eco: _40129_ OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_SL
    eco: place3522 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL
    eco: 2 threshold swaps, worst setup slack 8.5 ps, worst hold slack 3.4 ps after them
    supplies: 804 dont_touch cells had open supply pins, now connected

The final database has the same signal wires as the routed one: the same total
wire length, and the same 17 nets without wires.

Tries that did not serve
------------------------

* The full ECO repair on the bank (``VMU_ECO_REPAIR = 1`` with setup sizing): the
  sizing took setup from -11.8 to +4.9 ps with 3 cells and the hold repair put in
  2 buffers, but with the design repair on it stopped on RSZ-0074 (no global
  route for a net's pin), and without it the detailed route of the 29 nets it
  freed had 528 violations after its first iteration (the bank's reroute problem
  of r11). It was stopped.
* ``repair_timing -setup -sequence vt_swap`` with the incremental global route
  started (without it the tool stopped on a segmentation fault) swapped 2 cells
  and gave +8.5 ps, but it shortened the wires of the swapped cells' nets, and in
  the final database 7 nets had no wire at all: sign-off's routing, LVS and
  parasitics checks failed on them. A plain ``swapMaster`` in a session of its
  own kept every wire, so the stage makes its swaps on the database itself.

Sign-off
--------

``signoff run signoff/vmu_bank.toml -j 3`` on the result, in a scratch clone
whose ``build/flow-bank`` pointed at r38's folder, with the RTL of ``c231afb``:
``SIGNOFF PASS vmu_bank: 28 passed``. Setup +8.2 ps at SS and hold
+6.8 ps at FF (worst over modes), IR drop 0.688% (4.33 mV) against 0.7%, DRC 0
markers, 29,267 placed cells, 3,866.7 um2 of cells, utilization 63.4%.

==============================  ==================  ==================  ==================
item (sign-off)                 r13                 r37's bank          r38
==============================  ==================  ==================  ==================
verdict                         PASS                FAIL (grid, ir,     PASS
                                                    slack)
setup, SS                       +0.09 ps            -11.8 ps            +8.2 ps
hold, worst corner              +6.2 ps             +6.8 ps             +6.8 ps
IR drop                         0.69%               not counted         0.688%
==============================  ==================  ==================  ==================

The top of r36 was built on r13's bank, whose views differ from these, so r38's
bank has not been used at the top. The changes are in ``flow/Makefile.inc``,
``flow/scripts/eco.tcl`` and ``flow/vmu_bank/config.mk``.
