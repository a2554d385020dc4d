Bank partition interface
========================

The four banks are identical hardened partitions (``vmu_bank``, instances
``u_bank0`` to ``u_bank3``). This chapter fixes what crosses a bank's edge and
the rules that the bank and the top must both keep. Every signal here is in the
``clk`` domain. Every bank output is driven straight from a flip-flop, and every
bank input is registered once inside the bank before it reaches logic of any
depth, so that a crossing of the channel costs a full cycle in each direction.

Package parameters
------------------

The numbers below live in ``rtl/vmu_pkg.sv`` and both sides use them by name.

============================  =======  ==================================================
parameter                     value    meaning
============================  =======  ==================================================
``REQ_DEPTH``                 16       request queue entries per bank (8 to 24)
``MERGE_DEPTH``               4        store merge buffer entries per bank
``MISS_ENTRIES``              8        miss queue entries at the top
``FILL_LEAD``                 3        cycles from ``fill_hold`` to ``fill_valid``
``PROT_LATENCY``              2        cycles from ``fill_hold`` to ``prot_ways`` valid
``MISS_ACK_LATENCY``          2        cycles from ``miss_valid`` to ``miss_ack_valid``
============================  =======  ==================================================

``FILL_LEAD`` must exceed ``PROT_LATENCY``. Cycle counts are counted at the
pins: a signal that leaves the top's flip-flop in cycle t is at the bank's pin in
cycle t, and the bank's input register holds it in cycle t+1.

Cycles at the edge
------------------

Cycle 0 is the command handshake, and cycle n holds what a flip-flop loaded at
the end of cycle n-1. The numbers are those of the plan's pipeline.

=====  ==========================================================================
cycle  load hit, or miss with a TLB hit, on an empty unit
=====  ==========================================================================
1      AGU register holds the element addresses (top, south strip)
2      ``req_*`` at the bank's pins, registered at the bank's south edge
3      queue select through the BIST mux to the tag macros' address pins
4      tag read, compare and way hit, loaded into the way register and the miss register
5      data macro read; ``miss_*`` at the bank's pins
6      read data register; miss at the top's miss queue
7      alignment; TLB and physical tags read
8      ``ld_*`` at the bank's pins; alias, live-entry and pending-write checks
9      crossbar register; AR register
10     lane port; ``axi_arvalid``
=====  ==========================================================================

``ld_ready``, ``ld_drop`` and ``wr_ready`` are the only bank inputs that may
drive logic before a register, and only the enables of the output registers,
pointers and counts that they pop.

Ports
-----

South edge, requests in and responses out:

==================  ====  =====  ==================================================
port                dir   width  meaning
==================  ====  =====  ==================================================
``req_valid``       in    1      a request is offered
``req_ready``       out   1      the queue can take a request this cycle
``req_store``       in    1      1 for a store, 0 for a load
``req_vtag``        in    27     VA[38:12]
``req_set``         in    6      VA[11:6]
``req_mask``        in    16     bytes of the 16-byte slice that the request touches
``req_rotate``      in    4      load: response byte p is slice byte (p + rotate) mod 16
``req_wdata``       in    128    store: data in slice byte positions
``ld_valid``        out   1      the oldest unanswered request has its response
``ld_ready``        in    1      the top takes the response this cycle
``ld_drop``         in    1      with ``ld_ready``: a store of this response is cancelled
``ld_data``         out   128    load data, rotated by ``req_rotate``
``ld_status``       out   2      0 done, 1 page fault, 2 bus error
==================  ====  =====  ==================================================

North edge, misses out, broadcasts in, merge buffer drains out:

======================  ====  =====  ==============================================
port                    dir   width  meaning
======================  ====  =====  ==============================================
``miss_valid``          out   1      a lookup missed (one cycle, no ready)
``miss_store``          out   1      store miss: translate and check, read nothing
``miss_vtag``           out   27     VA[38:12]
``miss_set``            out   6      VA[11:6]
``miss_qidx``           out   5      the request's queue entry, echoed in the ack
``miss_ack_valid``      in    1      answer to a miss, ``MISS_ACK_LATENCY`` later
``miss_ack_qidx``       in    5      the queue entry answered
``miss_ack_taken``      in    1      1: attached to ``miss_ack_entry``; 0: refused
``miss_ack_entry``      in    3      miss queue entry number
``fill_hold``           in    1      a broadcast follows in ``FILL_LEAD`` cycles
``fill_hold_set``       in    6      the set that the broadcast writes
``prot_ways``           out   4      ways of ``fill_hold_set`` protected by stores
``prot_miss``           out   1      an undrained store miss to ``fill_hold_set``
``fill_valid``          in    1      broadcast, one cycle, no ready
``fill_kind``           in    3      see below
``fill_entry``          in    3      miss queue entry that the broadcast resolves
``fill_set``            in    6      set written
``fill_way``            in    2      way written (refill, retag, update)
``fill_install``        in    1      refill: 1 writes the line, 0 serves waiting requests only; store resolve: 1 makes a store hit on ``fill_way``
``fill_vtag``           in    27     new virtual tag (refill, retag)
``fill_writable``       in    1      W bit of the new tag
``fill_ppn``            in    28     store resolve: the store's PPN
``fill_mask``           in    16     unused, held at 0
``fill_data``           in    128    this bank's slice of the line
``wr_valid``            out   1      a merge buffer entry drains
``wr_ready``            in    1      the top takes it this cycle
``wr_hit``              out   1      1: PPN from the physical tag of (``wr_set``, ``wr_way``)
``wr_set``              out   6      VA[11:6] = PA[11:6]
``wr_way``              out   2      way of a store hit
``wr_ppn``              out   28     PPN of a store miss
``wr_mask``             out   16     byte enables
``wr_data``             out   128    data in slice byte positions
``wr_busy``             out   1      a committed store has not drained yet
======================  ====  =====  ==============================================

``fill_kind`` codes: 0 refill (with ``fill_install``), 1 retag, 2 store resolve,
3 fault (page fault for every request waiting on ``fill_entry``), 4 bus error
(an AXI read error for every request waiting on ``fill_entry``, nothing
written), 6 clear (every valid bit of every set). Code 5 is not used.

West edge: ``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_addr[7:0]``,
``bist_data``, ``bist_check``, ``bist_expect``, ``bist_clear`` in,
``bist_fail[4:0]`` out (bit 0 the data macro, bit 1+w tag way w), ``scan_in[7:0]``
in. East edge: ``scan_out[7:0]`` out (tied low in RTL; chains are stitched by
the flow). Each bank also has ``clk``, ``rst_n`` (synchronous, from the top's
reset synchroniser), ``test_mode`` and ``scan_en``.

Lookups, responses and order
----------------------------

Requests are looked up in queue order. A load hit reads its slice at once and
keeps the data in its queue entry. A miss leaves on ``miss_`` and waits for its
entry number. Responses leave on ``ld_`` strictly in queue order, one for each
request, loads and stores alike. A store's response says whether it may be
written (status 0) or faulted. The top takes responses in element order across
the banks, so when it takes a store's response every earlier element of the
command is known. With ``ld_drop`` low the store is committed and merges. With
``ld_drop`` high (an earlier element faulted) it is discarded.

A load waits, and with it every later lookup in its bank, while an older store in
the same bank to the same slice (VA[11:4] equal) has not merged. If that store
was a miss, the load also waits until it has drained on ``wr_``. A drain that
leaves the bank before a miss leaves the same bank is seen by that miss's
pending-write check at the top.

Misses and the miss queue
-------------------------

A miss is sent once, from the miss register, with no ready. The top answers
every miss exactly ``MISS_ACK_LATENCY`` cycles later. A refused miss stays in its
queue entry, marked unsent, and is looked up again. Nothing from queue select to
the miss register stalls. A miss queue entry stops taking merges at least
``MISS_ACK_LATENCY + 1`` cycles before its ``fill_hold``, so every request that
attached to it holds its entry number before the broadcast.

Two misses to one physical line, under one or two virtual tags, attach to one
entry. A store miss takes an entry only until it is resolved: the top translates
it (on the TLB, or the MMU on a TLB miss), checks W and checks for a synonym,
then sends a store resolve with the PPN, or a fault. When the alias check finds
the store's line resident under any virtual tag, the resolve has
``fill_install`` high and makes the store a store hit on ``fill_way``, and that
way stays out of the victim choice until the resolve is written. A store miss to
a line that has a live load entry closes that entry to merges, and its refill is
sent with ``fill_install`` low. A store miss is never retagged and never reads
the fabric.

Broadcasts
----------

Every broadcast is announced by ``fill_hold`` with its set exactly ``FILL_LEAD``
cycles before ``fill_valid``. From the cycle a bank registers ``fill_hold`` until
it has written the broadcast, it starts no lookup of that set, and it answers
``prot_ways`` ``PROT_LATENCY`` cycles after ``fill_hold``. Ways in ``prot_ways``
are those holding a store hit that has not drained (in the queue or the merge
buffer). The bank writes a broadcast without a ready signal and without delaying
a lookup already in its pipeline beyond the plan's latency, and a lookup already
in its pipeline finishes before the broadcast changes that way.
``prot_miss`` is valid with ``prot_ways`` and is high while the bank holds a
store miss to ``fill_hold_set`` that has not drained, counted from its miss
lookup to its drain.

The top chooses a refill's way: an invalid way first, else the next way in
round-robin order that no bank protects and that no scheduled retag, alias
match or store resolve holds. If every way is held, or any bank asserts
``prot_miss``, the refill serves the waiting requests with ``fill_install``
low. A refill writes data, tag and valid in all four banks at
once. A miss whose alias check matches a live entry that no longer takes
merges gets its own refill broadcast from the same line register with
``fill_install`` low. The register is held until then, and ``axi_rready`` goes
low once the next line also waits in the staging registers. Every request waiting on ``fill_entry`` takes its bytes from ``fill_data``
(or its status from a fault or bus error), whether or not the line is installed.
A retag rewrites the tag of ``fill_way`` in all four banks, and the requests
waiting on its entry are looked up again with a full tag compare. The alias check at the top compares against
the physical tags as they will be after every broadcast already scheduled.

Pipeline rules
--------------

These rules come from the pipeline model in the ordering chapter.

#. ``prot_ways`` and ``prot_miss`` also count a store whose lookup is in the
   tag compare stage in the cycle that the bank registers ``fill_hold``.
#. The data macro port is given, in this order, to a refill's data write, a
   load-hit read, a merge write-back and a merge read. A merge does not start
   while a ``fill_hold`` registered in the previous cycle is outstanding, and no
   load is selected in a cycle in which a merge starts.
#. A merge forwards the slice being written back when set and way match. A
   full-slice store skips the read but writes back at the same point, so writes
   stay in commit order.
#. For the rule that a load waits for an older store to its slice, a store hit
   counts as merged once its merge has started.
#. A ``miss_ack_entry`` reaches the bank's pins no earlier than the
   ``fill_valid`` of that entry's previous broadcast.
#. In the cycle a bank writes a broadcast's tag, it starts no lookup of any set.

Stores
------

A store that hits with W set is a store hit on its (set, way). Its way stays
protected until it drains. When committed it is merged into the data macro by a
read, merge and write of the slice (a full 16-byte mask skips the read), and it
enters the merge buffer with its set and way. At the drain the top reads the PPN
from the physical tag of that way.

A store miss (no hit, or a hit with W clear) that is resolved without a
resident line enters the merge buffer with its PPN when committed and writes no
line in its bank. Until it drains, its bank asserts ``prot_miss`` for its set,
so no refill of that set is installed in the meantime. When its drain reaches the
top, every live load entry of its line is closed, up to that entry's
``fill_valid`` and including one whose ``fill_hold`` has been sent, so that its
refill is not installed. A refill read waits while a drained store to the same
line has not had its B response.

``wr_busy`` is high from a store's commit until its drain has been taken, so
that the top can tell when every store has left the banks (a flush waits for
it). The merge buffer drains in order, and a drain whose entry is in the read, merge
and write pipeline waits for it. The top adds the bank number and forms
PA = {PPN, set, bank, 4'b0000}.
