r07: top placement on the released RTL
======================================

The top was placed on commit ``86d5073`` with the flow of r06 (setup repair at
the end of placement), on the bank views of r02, from a clean export with 8
threads. Its RTL differs from r06 in one line: a read is decided only with both
AR entries empty. That change came from the mutation check, whose baseline run
failed on the RTL as Yosys reads it. There the reset run starts from other random
register contents, and it saw the fabric take a write before a read of the same
line that the unit had decided earlier::

    ERROR 10333.5 ns cycle 11016: AR to line 5829e8c000 while a write to it waits for B

A read decided behind a queued read waited unraised while a store drain to its
line reached AW, so a fabric that orders by arrival would have served the read
after the write, and older loads would have seen a younger store. The refill
rate stays at one line every two cycles, and both levels' mutant draws now pass
in CI.

Results
-------

=======================================  ==================  ===================
item                                     r06                 r07
=======================================  ==================  ===================
cells after synthesis (banks as macros)  49,408              49,540
standard cells after placement           56,557              55,750
Vt mix (LVT/RVT/SLVT)                    36.9/52.4/10.7%     36.1/54.1/9.8%
WNS / TNS, func, SS                      -4.8 / -17.7        -34.2 / -38.8
failing endpoints                        21                  22
scan chains                              1,303 to 1,305      1,303 to 1,305
=======================================  ==================  ===================

The placement repair resized 1,156 cells (869 to a faster Vt) and inserted 45
buffers. The worst endpoint is ``miss_ack_taken[3]`` in the miss queue, from
``win_vtag`` through the merge compare, at -34.2 ps; the next is at -3.6 ps.
Both runs are within the target of about -47 ps. The difference between them
comes from the placement, which changes with the thread count and with any
change of the netlist, so a margin of 30 to 40 ps on this path is not assured.
check_floorplan passed all 28 items.

The top-level mutant draw passes its bars with seven survivors, which still need
a directed case or a reason why the ports cannot show them:

- ``vmu_miss_queue.sv``: a constant bit of ``bc_line_index``, and
  ``entry_closed[e]`` inverted in ``live_closed``;
- ``vmu_alias.sv``: bit 3 of ``check_row`` stuck at 0;
- ``vmu_write_path.sv``: ``slot_set[s] == query_set`` stuck at 0 in
  ``query_match``;
- ``vmu_bank_queue.sv`` (bank 2): ``next_store`` stuck at 0 in ``next_fire``, and
  ``hold_set[k] == replay_set`` stuck at 1;
- ``vmu_cmd_queue.sv``: the reset of ``done_valid_q`` lost, which the output
  gates hide.

.. image:: pictures/r07_top_placed.png
   :width: 600

Not run: the clock tree, routing and sign-off timing of this database.
