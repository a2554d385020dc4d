Interface
=========

This chapter gives everything that can be seen at the ports of ``vmu`` and in its
registers. A testbench written from it alone must be able to check the unit. All
ports in the ``clk`` domain are sampled on the rising edge of ``clk``. A
valid/ready transfer takes place in a cycle in which both are high, and a valid
that has been raised stays high, with its data unchanged, until that transfer.

Ports
-----

=====================  ====  =====  =======  ===========================================
port                   dir   width  clock    meaning
=====================  ====  =====  =======  ===========================================
``clk``                in    1      \-       core and fabric clock, 1.066 GHz
``rst_n``              in    1      \-       reset of the ``clk`` domain, active low
``reg_clk``            in    1      \-       register port clock, 250 MHz
``reg_rst_n``          in    1      \-       reset of the ``reg_clk`` domain, active low
``cmd_valid``          in    1      clk      command offered
``cmd_ready``          out   1      clk      command accepted when both are high
``cmd_op``             in    2      clk      0 load, 1 store, 2 flush, 3 reserved
``cmd_mode``           in    2      clk      0 unit-stride, 1 strided, 2 indexed, 3 reserved
``cmd_size``           in    2      clk      element size, 2^size bytes (1, 2, 4, 8)
``cmd_base``           in    39     clk      base virtual address
``cmd_stride``         in    39     clk      strided: byte stride, two's complement
``cmd_vl``             in    10     clk      number of elements
``cmd_done_valid``     out   1      clk      a command completes (one cycle, no ready)
``cmd_done_status``    out   2      clk      0 done, 1 page fault, 2 bus error, 3 misaligned or illegal
``cmd_done_index``     out   9      clk      lowest faulting element (0 when status is 0)
``laneN_ld_valid``     out   1      clk      load beat for lane N (N = 0 to 3)
``laneN_ld_ready``     in    1      clk      lane N takes the beat
``laneN_ld_data``      out   128    clk      load beat
``laneN_st_valid``     in    1      clk      store data or index beat from lane N
``laneN_st_ready``     out   1      clk      the unit takes the beat
``laneN_st_data``      in    128    clk      store data or index beat
``axi_ar*``            out   \-     clk      AXI4 read address: ``arvalid``, ``arid[3:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``, ``arcache[3:0]``, ``arprot[2:0]``, and ``arready`` in
``axi_r*``             in    \-     clk      AXI4 read data: ``rvalid``, ``rid[3:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``, and ``rready`` out
``axi_aw*``            out   \-     clk      AXI4 write address, as AR with ``aw``
``axi_w*``             out   \-     clk      AXI4 write data: ``wvalid``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``, and ``wready`` in
``axi_b*``             in    \-     clk      AXI4 write response: ``bvalid``, ``bid[3:0]``, ``bresp[1:0]``, and ``bready`` out
``mmu_req_valid``      out   1      clk      translation request
``mmu_req_ready``      in    1      clk      the MMU takes it
``mmu_req_vpn``        out   27     clk      VA[38:12]
``mmu_rsp_valid``      in    1      clk      translation response
``mmu_rsp_ready``      out   1      clk      the unit takes it
``mmu_rsp_fault``      in    1      clk      no translation; the other fields are ignored
``mmu_rsp_ppn``        in    28     clk      PA[39:12]
``mmu_rsp_r``          in    1      clk      the page may be read
``mmu_rsp_w``          in    1      clk      the page may be written
``reg_req``            in    1      reg_clk  register access requested
``reg_write``          in    1      reg_clk  1 write, 0 read
``reg_addr``           in    8      reg_clk  byte address (bits 1:0 ignored)
``reg_wdata``          in    32     reg_clk  write data
``reg_ack``            out   1      reg_clk  access done (one cycle)
``reg_rdata``          out   32     reg_clk  read data, valid with ``reg_ack``
``tck``                in    1      \-       test clock, 50 MHz
``tms``                in    1      tck      test mode select
``tdi``                in    1      tck      test data in
``tdo``                out   1      tck      test data out, changes on the falling edge
``trst_n``             in    1      \-       TAP reset, asynchronous, active low
``test_mode``          in    1      \-       0 in functional use
``scan_en``            in    1      clk      scan shift enable, 0 in functional use
``scan_in``            in    8      clk      scan chain inputs
``scan_out``           out   8      clk      scan chain outputs
=====================  ====  =====  =======  ===========================================

Commands
--------

A command is a load, a store or a flush. Commands complete in the order in which
they are accepted, each with exactly one ``cmd_done_valid`` pulse, and a command
takes effect in memory after every earlier command. A load or store moves
``cmd_vl`` elements of ``2^cmd_size`` bytes. Element i has the address

* base + i * 2^size for unit-stride,
* base + i * stride for strided,
* base + index[i] for indexed, where index[i] is element i of the index vector,
  an unsigned byte offset of the same size as the data elements.

Every element address is taken modulo 2^39. An element whose address is not a
multiple of its size is misaligned, and is reported as a fault with status 3 at
its index.

A command with ``cmd_op`` 3, and a load or store with ``cmd_mode`` 3, with
``cmd_vl`` 0 or with more than 512 bytes to move, is illegal. It completes with
status 3, index 0 and no access, and takes no store data or index beats.

A flush waits until every earlier command has completed and every write has its
B response, then clears the TLB and every line of the line buffer, then
completes with status 0. ``cmd_mode``, ``cmd_size`` and the other fields are
ignored for a flush.

Faults. The lowest element index at which an element faults gives the status and
``cmd_done_index``. A page fault is a TLB miss that the MMU answers with
``mmu_rsp_fault``, a load from a page without R, or a store to a page without W.
A bus error is a read response with ``rresp`` other than OKAY for the line of an
element. A misaligned element reports status 3 even when its page faults. A load
delivers every lane beat that holds an element below the faulting one (bytes of
the faulting and later elements in such a beat are undefined) and no later beat.
No store element at or above the faulting one is written to the line buffer or
the fabric. Every store data and index beat of a legal command is consumed,
faulted or not.

Lane data
---------

The elements of a command form a packed vector of vl * 2^size bytes, element 0 at
byte 0. Beat j of the command is bytes 64j to 64j+63 of that vector, and lane N
carries bytes 64j+16N to 64j+16N+15 of beat j, byte 0 in ``data[7:0]``. A lane
takes part in beat j only if 64j+16N is below the vector's length, and bytes past
the end of the vector in its last beat are undefined. Each lane's beats come in
order, and the beats of a command follow those of the command before it. Lanes
are independent: a lane that is not ready delays only its own beats and, once
the unit's buffers are full, the unit.

Store data comes in on ``laneN_st_*`` in the same layout. An indexed load takes
its index vector on ``laneN_st_*`` in the same layout. An indexed store takes,
on each lane, index beat j followed by data beat j, for j = 0, 1 and so on. Beats
of a command may be offered from the cycle after the command is accepted.

The order of two elements of one command to the same address: a load reads the
memory as it was before the command; for a store the higher element wins.

Memory fabric
-------------

The unit reads whole 64-byte lines and writes 16-byte slices.

=====================  ======================================================
field                  value
=====================  ======================================================
``arid``, ``awid``     0, so that reads and writes each complete in order
``araddr``             PA of the line, 64-byte aligned
``arlen``, ``arsize``  1 and 5: two 32-byte beats, lower half of the line first
``awaddr``             PA of the slice rounded down to 32 bytes
``awlen``, ``awsize``  0 and 5: one beat, ``wstrb`` marks the bytes of the slice that stores wrote
``arburst``            INCR, as is ``awburst``
``arcache``            4'b0011, as is ``awcache``
``arprot``             3'b000, as is ``awprot``
=====================  ======================================================

At most eight reads are outstanding. A read of a line is not issued from the cycle
in which a write to that line raises ``awvalid`` until its B response. A B
response other than OKAY sets WRITE_ERROR in the ERROR register and does not
change the completion of any command.

MMU port
--------

On a TLB miss the unit sends the VPN on ``mmu_req_*``. At most one request is
outstanding, and the response for it comes on ``mmu_rsp_*``. A response without
``mmu_rsp_fault`` is written into the TLB (256 entries, 4-way over 64 sets by
VPN[5:0]). Faults are not kept. The TLB is cleared by reset, by a flush and at
the end of a BIST run.

Register port
-------------

The host raises ``reg_req``, with ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable, and holds it until it samples ``reg_ack`` high. The unit raises
``reg_ack`` for exactly one ``reg_clk`` cycle, with ``reg_rdata`` valid in that
cycle. The host lowers ``reg_req`` in the next cycle, and may raise it again one
cycle later. An access takes a few cycles of each clock, because the registers
live in the ``clk`` domain.

=======  ==================  ======  =============================================
address  name                access  content
=======  ==================  ======  =============================================
0x00     ID                  RO      32'h564D_5501
0x04     CONTROL             RW      [0] COUNT_ENABLE, reset 1; [1] COUNT_CLEAR, writing 1 clears the four counters, reads 0
0x08     STATUS              RO      [0] IDLE, [1] BIST_ACTIVE
0x0C     ERROR               RW1C    [0] WRITE_ERROR, sticky; [1] OVERFLOW, another write error while WRITE_ERROR was set
0x10     ERROR_ADDR_LO       RO      ``awaddr[31:0]`` of the first write error while WRITE_ERROR was 0 (0 after reset)
0x14     ERROR_ADDR_HI       RO      [7:0] ``awaddr[39:32]`` of that write error
0x20     COMMANDS            RO      completed commands
0x24     REQUESTS            RO      bank answers taken by the top: one for each 16-byte slice that a unit-stride command touches and one for each element of a strided or indexed command below its first misaligned element, page faults and bus errors included; none for illegal commands, flushes and misaligned unit-stride commands
0x28     MISSES              RO      miss queue entries allocated, store misses included (a miss that merges into a live entry adds none)
0x2C     TLB_MISSES          RO      requests to the MMU
=======  ==================  ======  =============================================

Other addresses, and bits that the table does not name, read 0 and ignore writes.
The counters wrap, and count only while COUNT_ENABLE is 1. IDLE is 1 when no
command is in flight, no store's write waits to be sent or for its B response,
and no BIST runs.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
4'b0001. Test-Logic-Reset, by ``trst_n`` or by ``tms``, selects IDCODE and clears
the MBIST_START bit.

===============  ========  ======  ===============================================
instruction      code      DR      content
===============  ========  ======  ===============================================
IDCODE           4'b0001   32      32'h1564_D001
MBIST_START      4'b0100   1       stored at the falling ``tck`` edge in Update-DR; a rising edge starts a BIST run
MBIST_STATUS     4'b0101   28      [24:0] pass per macro, [25] done, [26] refused, [27] running
BYPASS           4'b1111   1       every other code as well
===============  ========  ======  ===============================================

A start is taken only when the unit is idle, as the IDLE bit defines it, and is
otherwise refused with the refused bit set. From the cycle after a start is taken,
running is set and ``cmd_ready`` is low until the run ends. A command accepted in
the cycle in which the start is taken is served first, and March C- begins once
that command has completed and every write has its B response. Every macro is
tested with March C- at core speed. At the end of the run every valid bit of the
line buffer and of the TLB is cleared, done is set and each pass bit says whether
its macro passed. Macro numbers: 0 to 3 are the data macros of banks 0 to 3,
4 + 4b + w the tag macro of bank b and way w, 20 + w the physical tag macro of
way w, and 24 the TLB.

Resets
------

Each reset is asserted asynchronously and released synchronously to its clock.
While a reset is low, every valid and ready output of its domain is low, and no
port accepts a transfer.

``rst_n`` clears every part of the ``clk`` domain: commands in flight are lost
without completion, the line buffer, the TLB and the miss queue are emptied, and
the registers return to their reset values. The sequencer, the lanes, the fabric
and the MMU are in the same domain and are reset by the same signal, so the
transfers in flight on those ports are abandoned on both sides. A register
access in flight when ``rst_n`` is asserted either completes with the value it
read before the reset, at most three ``reg_clk`` cycles and one ``clk`` cycle
after the assertion, or is served after ``rst_n`` ends, on the reset values. The
host must therefore only issue writes that are safe to repeat. A BIST run stops
and its status clears. The minimum length is 16 ``clk`` cycles, which is more
than three ``reg_clk`` cycles, so that the register port sees the ``clk`` side
return to idle.

``reg_rst_n`` clears only the register port's own logic. The registers themselves
are in the ``clk`` domain and keep their contents. An access in flight is
abandoned without ``reg_ack``, and an abandoned write may or may not take effect.
The host lowers ``reg_req`` while ``reg_rst_n`` is low and repeats the access
afterwards. The minimum length is 4 ``reg_clk`` cycles.

``trst_n`` puts the TAP in Test-Logic-Reset whether ``tck`` runs or not. A BIST
run in progress continues, and its status can be read afterwards. The minimum
length is 20 ns.

``cmd_ready`` rises at the latest just after the fourth rising ``clk`` edge after
``rst_n`` rises, and a command offered from the first cycle after the rise is
accepted by the fifth edge. ``laneN_st_ready`` follows the same timing.

Test mode
---------

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` at 1 the
``reg_clk`` domain is clocked from ``clk``, the reset synchronisers pass their
reset input straight through, and ``scan_en`` shifts the eight scan chains from
``scan_in`` to ``scan_out`` on ``clk`` at up to 100 MHz. The TAP is not scanned.
