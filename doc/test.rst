Test
====

The block is tested in two ways. Scan covers the standard cells: each level has
eight chains, which shift on ``clk`` at 100 MHz with ``test_mode`` and
``scan_en`` at 1. The 25 macros are tested by a March C- memory BIST at core
speed, which the chip starts and reads through the block's own IEEE 1149.1 TAP.
The TAP is not on any chain, and the BIST needs no scan.

Everything an integrator or a test engineer needs for a given netlist is written
by ``make test-description``, which runs ``scripts/test_description.tcl`` on the
final netlists of both levels and on the log of the BIST simulation
(``make netlist-bist``). Nothing it writes is kept in the repository. The scan
figures in this chapter come from the final netlists of runs r36 (top) and r13
(bank). The macro map and the BIST figures come from run r42's final netlists
(the top laid out on ``2cd5613`` and its bank), the first laid out with the TAP
and BIST controller of ``8462822``, and the BIST simulation on them.

===================================================  ============================================================
file in ``build/test-description/``                  content
===================================================  ============================================================
``vmu_test.txt``, ``vmu_bank_test.txt``              chains, segments with their clocks and lockup latches, shift straps and procedure, the BIST side
``vmu_scan_order.txt``, ``vmu_bank_scan_order.txt``  every flop in shift order with its polarity, and the lockup latches in place
===================================================  ============================================================

Scan chains
-----------

The chains are stitched after global placement, at the top one clock branch
after another within each chain's band and each branch in placement order. Top chain k
starts at ``scan_in[k]``, runs through chain k of ``u_bank0`` to ``u_bank3``
from west to east, then through the top's own flops, and leaves at
``scan_out[k]``. The top's own part starts with the few flops of the register
port, whose clock comes through the test clock mux, and ends with the ``clk``
domain, so every chain leaves on the clock of the scan ports.

A lockup latch (``DLLx1``) ends every segment that hands over to another clock
tree. There is one at each bank's ``scan_out``, one between the register port's
flops and the ``clk`` flops of the top, and one before each top ``scan_out``, so
a top chain has six. Every flop is a ``SDFHx1`` with only a ``QN`` output, so
the polarity alternates along a chain. The order files give each flop's
polarity, and the description says which chains invert end to end.

=======  ======  =================  ==============  ======================
level    chains  scan flops         chain length    lockup latches a chain
=======  ======  =================  ==============  ======================
bank     8       4,190              523 to 524      1
top      8       26,833 with banks  3,351 to 3,356  6
=======  ======  =================  ==============  ======================

The top's 71 flops without scan are the TAP's 52 registers, the two reset
synchronisers (two flops each) and 15 reset copies. The bank has none.

Shift procedure
---------------

The straps and clocks below are those of the ``shift`` mode constraints
(``constraints/vmu_shift.sdc`` and ``constraints/vmu_bank_shift.sdc``), in which
the chains are timed.

========================================================  ===========================================================
port                                                      value in shift
========================================================  ===========================================================
``test_mode``                                             1, which also clocks the register port's domain from ``clk``
``scan_en``                                               1
``clk``                                                   10 ns (100 MHz)
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``   0 (top only)
``rst_n``                                                 free, because the reset synchronisers pass it straight through in test mode
========================================================  ===========================================================

``test_mode`` and ``scan_en`` must settle with ``clk`` stopped, or at least one
10 ns period before the next capture edge. We drive ``scan_in`` 1 ns after the
falling edge of ``clk`` and strobe ``scan_out`` 1 ns before the rising edge.
The bit shifted in first comes out at ``scan_out[k]`` after exactly the length
of chain k, so a load and unload of the top takes 3,351 shifts.

``make netlist-scan`` checks this on the final netlists. It traces every chain
in the netlist, checks that each scan flop is on exactly one, and shifts a
marker through all chains of the bank alone and of the top with its banks in
Icarus. The capture cycle and any ATPG patterns are not simulated.

Test access port
----------------

The TAP has a 4-bit instruction register that captures 4'b0001, and both
``trst_n`` and Test-Logic-Reset select IDCODE. ``tdo`` changes on the falling
edge of ``tck``. Every register shifts least significant bit first, so the
first bit out of ``tdo`` is bit 0. The codes and the IDCODE value are those of
``rtl/periph/vmu_tap.sv``, and the lengths were measured through the pins of the
final netlist by ``make netlist-bist``.

=================  ========  =========  ===================================================
instruction        code      DR length  content
=================  ========  =========  ===================================================
IDCODE             4'b0001   32         32'h1564_D001 (version 1, part 16'h564D, no manufacturer code)
MBIST_START        4'b0100   1          stored at the falling ``tck`` edge in Update-DR, and a rising edge of it starts a run
MBIST_STATUS       4'b0101   28         pass bits, done, refused and running (below)
BYPASS             4'b1111   1          every code not listed
=================  ========  =========  ===================================================

MBIST_STATUS captures the following bits. A pass bit is 1 when its macro
passed, and all pass bits read 0 until done is set. The TAP fetches the
controller's whole status word through a request and acknowledge handshake, so
each capture shows one state of the controller (running, the finished run or
cleared), a few ``tck`` cycles old. The macro behind each bit
was traced in r42's netlists from the controller's pass register through the
wrapper's fail flag to the macro, and it follows the macro numbers in the
Interface chapter, section Test access port.

==========  ==============================================  =====================
bit         macro instance or field (b bank, w way)         kit macro
==========  ==============================================  =====================
b           ``u_bank<b>/u_data.u_data.u_macro``             ``fakeram_256x128``
4 + 4b + w  ``u_bank<b>/u_tag.g_way[w].u_tag.u_macro``      ``fakeram7_64x28``
20 + w      ``u_mem.u_alias.g_way[w].u_tag_ram.u_macro``    ``fakeram7_64x28``
24          ``u_mem.u_tlb.u_tlb_ram.u_macro``               ``fakeram7_64x256``
25          done: the last run has ended
26          refused: the last start came while busy
27          running
==========  ==============================================  =====================

For example, bank 2's tag macro of way 1 is bit 4 + 8 + 1 = 13.

Memory BIST
-----------

A run tests all 25 macros in parallel with March C-, one operation per ``clk``
cycle over 256 addresses, and the 64-word macros take part only below address
64. The chip runs the block in functional mode (``test_mode`` and ``scan_en`` at
0, ``clk`` at 1.066 GHz, the ``bist`` mode constraints) and the unit must be
idle, or the start is refused. During the run ``cmd_ready`` is low, and at its
end every line and TLB entry is invalid, so the block can go straight back to
work.

The sequence from the TAP pins is:

1. Reset the TAP with ``trst_n`` low or five ``tck`` cycles with ``tms`` high,
   and go to Run-Test/Idle.
2. Load MBIST_START and shift a 1 through its DR to Update-DR. The bit is stored
   at the falling ``tck`` edge in Update-DR, the start request crosses into the
   ``clk`` domain, and the run begins about three ``clk`` cycles after that edge,
   also with ``tck`` stopped low.
3. Load MBIST_STATUS and wait 118 ``tck`` cycles in Run-Test/Idle.
4. Shift the 28-bit DR out. If done (bit 25) is 0, shift it again. With done at
   1, every pass bit must be 1, and refused and running must be 0.
5. Shift a 0 into MBIST_START before the next run, since only a rising edge
   starts one.

On r42's top and bank netlists, steps 2 to 4 took 3,786 core cycles
(limit 5,000), with done at the first read. The simulation then ran March C-
twice more, once with read bit 200 of the TLB stuck at 0 through
``vmu_ram_fault_pkg`` and once with read bit 0 of ``u_bank2``'s way 1 tag macro
forced to 0. Each fault was reported at bit 24 and bit 13 alone. The whole check
(tracing, compile and three runs) took 521 s. It runs at zero cell
delay, so timing at core speed rests on the ``bist`` mode sign-off, and a
refused start is checked only in the RTL bench.
