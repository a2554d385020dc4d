r23: the top's size cuts
=======================

The top synthesized to 49,907 cells on commit ``b417461`` (buffers and ties
aside, 10,754 registers) against the size bar of 48,000. To see where the cells
go we synthesized the flow's canonical netlist of the top again with the flow's
cells, don't-use list, clock-gate threshold and ABC script, but with
``synth -top vmu`` and no flattening, so that each instance keeps its own count.
That count is higher than the flat one, because nothing is optimised across the
unit boundaries, but it shows the shares. About 21,000 of the flat cells are
flip-flops and the inverters on their QN outputs, so a register that holds a
copy costs two cells or more before its enable.

The cuts keep every port, the interface and the bench figures as they were.
Each removes a copy of state that exists elsewhere, a field that can be formed
where it is used, or a second read port or compare that never works in the same
cycle as the first.

==============  ==========================================  ==========================================
unit            cut                                         reason
==============  ==========================================  ==========================================
AGU, index      unit-stride slices from the element adders  a unit-stride group is a stride of 16
                (no line incrementer or slice mux)
index           element 3 through the carry-save step in    the first group already used it
                every group (no 3s register or adder)
return          records without keep and second-lane bits,  both follow from group, size, offset and
                and a group-end bit instead of the group    mode, and groups issue in order
TLB             fill word from the MMU port's registers;    they hold the answer until the next
                spare bits written as zero                  request; nothing reads the spare bits
write path      mask and PA[4] in the output entries; one   the strobe is formed at the port; slots,
                three-entry ring for the slices; only the   AW and W keep drain order
                picked bank's set kept for the tag read
refill          one AR register                             a read is decided only with it empty
register file   error address from the write path           it is held there from ``err_valid`` on
miss queue      winner's line and same-line bits at the     the table holds the lines; a close
                pins; candidate and MMU lines through one   spoils the stage 2 check anyway
                table port; the close on the stage 2
                compare
alias checker   one valid-row read for the check and the    the two never fall in one cycle
                victim choice
==============  ==========================================  ==========================================

Units in the hierarchical synthesis (cells, buffers and ties aside, and
registers), before and after:

===================  ================  ================
unit                 ``b417461``       r23
===================  ================  ================
miss queue           7,239 / 1,055     6,187 / 825
AGU                  6,883 / 658       6,305 / 658
lane out (4)         8,600 / 1,612     8,600 / 1,612
write path           4,498 / 1,153     4,061 / 965
return               3,591 / 645       3,290 / 522
refill               3,525 / 1,658     3,400 / 1,620
TLB                  2,408 / 379       2,233 / 322
element pick         2,348 / 0         2,348 / 0
receive (4)          2,200 / 1,056     2,200 / 1,056
lane in (4)          2,196 / 1,044     2,196 / 1,044
index                2,151 / 195       1,937 / 156
alias checker        1,959 / 325       1,551 / 325
crossbar             1,536 / 0         1,536 / 0
register file        1,393 / 263       1,241 / 222
command queue        1,214 / 330       1,214 / 330
other units          2,906 / 465       2,907 / 465
all                  54,647 / 10,838   51,206 / 10,122
===================  ================  ================

The flat count does not follow small changes closely. ABC's mapping for delay
moves it by several hundred cells either way for a change of a few dozen
registers, as the counts after each commit show (sign-off's count, buffers and
ties aside).

=========  ====================================  ======  =========
commit     cut                                   cells   registers
=========  ====================================  ======  =========
b417461    before                                49,907  10,754
0b30b5e    front                                 49,761  10,673
e0c86f6    TLB fill word                         50,291  10,616
c862195    write strobe                          49,342  10,586
46f07a0    AR register                           49,790  10,548
927916f    error address                         49,342  10,512
0b9072c    miss queue and alias checker          48,168  10,282
4a1900c    return group count                    47,883  10,235
c0c36fa    write ring                            47,637  10,098
c9a0c5f    miss queue read port                  47,577  10,098
04e0f65    write path tag read set               48,101  10,077
7fcc7c6    TLB spare bits                        47,412  10,077
=========  ====================================  ======  =========

Three tries were taken out again. A one-entry command buffer was half the size
of the wait buffer, but a store or indexed command is then accepted later, and
its lane beats, which may only follow acceptance, came late enough to slow the
front bench's strided and indexed stream. A binary set select for the alias
checker's valid rows was larger than the decoded select with its AND-OR. One
byte-mask register shared by the four banks (a bank reads the mask only with a
store) let a bank mutant survive, the merge slot's full flag following the
commit port, because loads then carried a store's mask, and the bank's draw
caught 17 of 20 control mutants against 18.

Checks on the final RTL: the bench of both levels (15 and 17 runs, the same
figures), coverage (top 99.6% of lines and 99.1% of branches), the mutant draws
(bank 30 of 30 and 18 of 20 with the same two survivors as before, top 30 of 30
and 19 of 20), the unit benches of bank, memory side, front and peripherals,
the front's 16 and the memory side's 41 directed mutants, and the four-state
reset run. The front and memory side benches print the same cycles as before.
Four directed mutants of the memory side follow their renamed lines, and the
front's ``no_carry_save`` became ``short_carry_save``, because the first-group
case it aimed at is gone.

Not run: placement, timing and the gate-level runs of the new netlist. New
paths to watch are the miss queue's compares behind the winner's select at the
bank pins, the close on the stage 2 compare (the TLB's PPN now reaches the
entry state through the search mux), the shared table read in front of the TLB
address, and ``axi_wready`` into the write path's grant.
