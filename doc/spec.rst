Specification
=============

Alpamayo-VMU is the vector memory unit of our in-order vector processor. It takes
decoded vector loads and stores (unit-stride, strided and indexed, with 8- to
64-bit elements) from the sequencer and serves them from a 16 KB virtually tagged
line buffer. It translates only on a miss, through a 256-entry TLB and the
SoC MMU behind it, and it goes to the memory fabric over a 256-bit AXI4 port for
refills and stores. The design is built in ASAP7 at 1.066 GHz as one top
level, ``vmu``, with four identical hardened bank partitions (``vmu_bank``,
instances ``u_bank0`` to ``u_bank3``).

What the ports and registers show is specified in the Interface chapter, the bank
edge in the Bank partition interface chapter, and the ordering, replay and error
rules in the Ordering chapter. Sizes, areas and timing figures in this chapter are
estimates until the first synthesis and placement, and they are redone from them.

Addresses
---------

Virtual addresses are 39 bits (Sv39) and physical addresses are 40 bits. Pages are
4 KB and the set index lies inside the page offset, so two virtual pages that map
to one physical page (synonyms) put a line in the same set.

=============  ==================  ============================================
field          bits                use
=============  ==================  ============================================
virtual tag    VA[38:12], 27 bits  compared in the bank
set            VA[11:6]            one of 64 sets
bank           VA[5:4]             bank that holds the 16-byte slice
byte           VA[3:0]             byte within the slice
physical tag   PA[39:12], 28 bits  alias checker, store drains, pending writes
=============  ==================  ============================================

For example, VA 0x12_3456_7890 has the virtual tag 0x123_4567, set 34, bank 1 and
byte 0.

Line buffer
-----------

The line buffer holds 64-byte lines, 4-way over 64 sets. Each line is cut into
four 16-byte slices, and bank b holds bytes 16b to 16b+15 of every line in one
``fakeram_256x128`` addressed by {set, way}. Each bank keeps a full copy of
the virtual tags in four ``fakeram7_64x28``, one per way, so four elements in
different banks look up in the same cycle. A tag word is {W, VPN[26:0]}, where W
records that the page was writable when the line was filled.

Line valid bits are flip-flops (256 in each bank and a copy at the top for victim
choice), so reset, a flush or the end of a BIST run clears them in one cycle. A
refill writes data, tag and valid in all four banks in the same cycle, and a retag
rewrites one way's tag in all four, so the copies cannot drift apart.

The top holds the TLB and the alias checker. The TLB is 64 sets of 4 ways in one
``fakeram7_64x256``, each way 64 bits wide with VPN[26:6], PPN[27:0], R and W. Its
256 valid bits are flip-flops beside the macro because macro contents are random
after power-up. The alias checker keeps PPN[27:0] for each set and way in four
``fakeram7_64x28`` and uses them to find synonyms at refill.

Stores write through without write allocate. A store hit is merged into its slice
by a read, merge and write, because the macros have no byte mask, and a store that
writes all 16 bytes skips the read. A store miss writes nothing in the line
buffer. It goes to the miss queue for a TLB lookup, a W check and an alias check,
and reads nothing from the fabric. If the alias check finds the line under another
virtual tag, that way is retagged and the store completes as a hit. A merge
buffer entry carries its PPN before it drains.

Macros
------

The unit has 25 macros, all from the kit's fakeram set. Each has its signal pins
along its left edge on M4 and its VDD and VSS as M4 stripes across its width. The
data macro's read data pins are in the lower 37 um of that edge and its address
and control pins at the top.

=============  ===================  ==============  =====  ===============================
use            kit macro            size (um)       count  placed in
=============  ===================  ==============  =====  ===============================
line data      ``fakeram_256x128``  16.72 x 84.00   4      bank, east side, pins west
virtual tags   ``fakeram7_64x28``   14.63 x 6.00    16     bank, stacked by the compare
physical tags  ``fakeram7_64x28``   14.63 x 6.00    4      top, north strip
TLB            ``fakeram7_64x256``  33.25 x 46.80   1      top, east column, unrotated
=============  ===================  ==============  =====  ===============================

A bank's macros cover 1,404 + 4 x 88 = 1,756 um2, and the top's cover
4 x 88 + 1,556 = 1,907 um2.

Units
-----

==========================  ===================  ==============================================================
unit                        level and place      job
==========================  ===================  ==============================================================
command queue and AGU       top, south strip     element addresses for all three modes, four elements or one 64-byte group per cycle, return order, translated-through index
crossbar                    top, south strip     load data bank to lane, store data and indices lane to bank, 4 x 4 at 128 bits, registered on both sides
request queue               bank                 ``REQ_DEPTH`` entries in order, keeps hit data for requests behind a miss
tag lookup                  bank                 tag read, 27-bit compare and way hit in one cycle
data access and alignment   bank                 port schedule for reads, store writes, refills and retags, forwarding of slices in flight, byte alignment
store merge buffer          bank                 4 entries of 16 bytes with byte mask and PPN, drains to the top
miss queue                  top, north strip     8 entries, merges misses to one line, TLB lookup, alias check, refill
TLB and MMU port            top, east column     4-way TLB beside the MMU pins
alias checker               top, north strip     synonym check against the physical tags and the live miss entries
write path                  top, north strip     merge buffer drains to AW and W, B responses, pending-write table keyed on PA
register port               top, east column     request/acknowledge port at 250 MHz, control, status, error log, counters
TAP and BIST                top, west column     IEEE 1149.1 TAP, March C- controller for all 25 macros, status per macro
==========================  ===================  ==============================================================

Pipeline
--------

Cycle 0 is the command handshake. The cycle of each step of a load hit and of a
miss with a TLB hit is given in the Bank partition interface chapter, section
Cycles at the edge. On an empty unit a miss with a TLB hit raises
``axi_arvalid`` in cycle 10, against a limit of 11 cycles from command
acceptance. A load hit has its first lane beat at the lane port in cycle 10,
against a limit of 10, when the elements of that beat are looked up in one
cycle. This holds for every unit-stride load, and for up to four elements in
different banks. Each further cycle of lookups for that beat adds one cycle,
because a bank takes one element per cycle. For example, a strided load from a
16-byte aligned base with the stride equal to the element size has every element
of its first beat in one bank, so that beat arrives in cycle 11, 13, 17 or 25 for
8-, 4-, 2- or 1-byte elements.

A macro samples its address at the clock edge and drives its read data about
240 ps later in the next cycle. The tag macros therefore get their address at the
end of cycle 3 and are compared in cycle 4, and the data macro gets its address at
the end of cycle 5 and its output is registered at the end of cycle 6.

Requests behind a miss keep going. A request that hits reads its data at once and
keeps it in its queue entry, and a request that misses waits for its miss queue
entry. Nothing from queue select to the miss register stalls. A miss that the miss
queue refuses stays in its request queue entry, marked unsent, and is looked up
again. The refill broadcasts its line with its entry number, each waiting request
takes its bytes from the broadcast, and entries leave the queue in order. The top
announces each broadcast with ``fill_hold`` ``FILL_LEAD`` cycles ahead, so that
the banks can free their ports for it and hold back lookups of its set. On a
synonym the alias checker retags the matching way in all four banks and the
waiting requests read the data macro again, so no fabric read is made.

Cycle budgets
-------------

The budgets here are at SS (0.63 V, 100 C) with 28 ps of setup uncertainty and 5%
OCV on cells and nets. The macro figures come from the kit's views, which have one
typical condition only. They give 218 ps of clock-to-output and 50 ps of setup and
hold whatever the slew or load, and we derate them by 10% at both corners. A
scan flip-flop (``SDFHx1``, RVT) has about 90 ps of clock-to-output and 30 ps of
setup at SS with a typical load.

The tag cycle (cycle 4) runs from the tag macro's clock pin to the way register:

=============================================  ======
item                                           ps
=============================================  ======
clock period                                   938
setup uncertainty                              -28
macro clock-to-output, 218 + 10%               -240
way register setup                             -30
left for wire, compare, valid and way select   640
=============================================  ======

With the 5% late derate, 640 ps hold about 610 ps of library delay. The 27-bit
compare is one XOR level and an AND tree of three levels, followed by the valid
bit, the W check and the way encoding, about eight levels in all. We expect that
near 350 ps at SS, which leaves room for the wire from the macro pins.

Cycle 3 runs from a queue entry through the select and the BIST mux to the tag
macros' address pins:

=============================================  ======
item                                           ps
=============================================  ======
queue entry clock-to-output                    90
arbitration, oldest ready entry                140
17-to-1 select of the set                      120
BIST mux                                       35
wire to the tag macros                         30
macro setup, 50 + 10%                          55
setup uncertainty                              28
OCV, 5% of the path                            25
total, of 938                                  523
=============================================  ======

The 17 inputs are the 16 queue entries and the input register, through which a
request on an empty queue goes straight to the lookup. A ``REQ_DEPTH`` of 24 makes
it a 25-to-1 select, which adds one mux level (about 30 ps) and still fits.
Cycles 5 and 6 have the same shape for the data macro with less logic. Cycle 5
picks the owner of the port (read, store write, refill or retag) and passes the
BIST mux, and cycle 6 takes the read data through at most one forwarding mux to
its register.

The BIST mux is the only logic between a BIST register and a macro pin, and a
macro output passes at most the compare or one mux level before a flip-flop. The
TLB is the exception: its compare also selects the hit way's translation before
the register, so that a single translation travels to the miss queue. The
macros' 50 ps hold time applies at FF as well, where a scan flip-flop launches in
about 45 ps, so we expect hold buffers on the macro input paths at FF.

Throughput
----------

Load hits sustain 64 bytes per cycle, one 16-byte slice from each bank, or four
elements per cycle when the four fall in different banks. A strided load with a
16-byte stride and 8-byte elements is such a case, because bank = VA[5:4] steps
through all four banks. Two elements in one bank in one cycle take two cycles.
Hit throughput does not depend on ``REQ_DEPTH``. The number of misses that a bank
hides does.

Store streams are bounded by write-through. The fabric's W channel carries at most
32 bytes per cycle, and because each drain is a single-beat write of one 16-byte
slice, a store stream reaches at most 16 bytes per cycle at the fabric. The AGU
matches this and issues at most one store slice per cycle, through one shared
rotator and one store data register for the four banks.

Once a stream misses, the miss, translate and refill loop sets the rate. At most
eight reads are outstanding, so a stream of misses moves at most 8 x 64 = 512
bytes per round trip. The round trip is the fabric's read latency, from AR to the
first R beat, plus about 15 cycles that the unit adds before the next read takes
the place of the one returned. For example, with 100 cycles from AR to the first
R beat, a stream of 8-byte unit-stride load misses (56 commands of 512 bytes to
cold lines, TLB warm) moves 4.4 bytes per cycle at the lane ports, counted from
the first command's acceptance to the last completion. We measured this with the
top-level testbench on ``e0151b6`` and its fabric model's read latency held
fixed, in a run that is not one of the bench's own. Its round trip, from an AR to
the AR eight reads later, was 115 cycles, and 67 and 214 cycles at read
latencies of 50 and 200.

In the peak-power phase the refills run at the fabric's full rate of one line
every second cycle, and each broadcast takes a slot in all four banks, so that phase
delivers at most about 32 bytes per cycle of hits. The throughput figures are
therefore measured in a phase of hits alone.

Clocks and modes
----------------

=============  ======================================  ========================================
clock          period                                  source
=============  ======================================  ========================================
``clk``        0.938 ns (1.066 GHz), 10 ns in shift    core and fabric clock, north edge centre
``reg_clk``    4 ns (250 MHz)                          register port, east edge, asynchronous
``tck``        20 ns (50 MHz)                          TAP, west edge, asynchronous
=============  ======================================  ========================================

``clk`` is the LPDDR5X-8533 command clock on which the memory fabric runs, so
refills cross no clock boundary and 256 bits per cycle matches a x32 channel. The
clk domain includes the fabric, MMU, lane and sequencer partners. Uncertainty is
28 ps for setup and 8 ps for hold on all three clocks, with 5% OCV at SS (0.63 V,
100 C) and FF (0.77 V, 0 C).

=========  ===========  ================================  ============================================
mode       levels       clocks (ns)                       held
=========  ===========  ================================  ============================================
``func``   top, bank    clk 0.938, reg_clk 4, tck 20      test_mode 0, scan_en 0, BIST select 0
``shift``  top, bank    clk 10, tck 20                    test_mode 1, scan_en 1
``bist``   top, bank    clk 0.938, reg_clk 4, tck 20      test_mode 0, scan_en 0, BIST select 1
``tap``    top          clk 0.938, tck 20                 test_mode 1, scan_en 0, TAP access by the tester
=========  ===========  ================================  ============================================

``tck`` is defined in all modes, so the TAP and its crossings are always timed. In
test mode the reg_clk domain is clocked from ``clk`` through a clock mux wrapper.

Crossings between ``clk``, ``reg_clk`` and ``tck`` are two-flop synchronisers on a
request and an acknowledge, with the data held stable while the request is up.
The data paths are bounded by ``set_max_delay`` of at most 0.938 ns, because the
receiver reads them only after the request has passed its synchroniser, which
takes at least two cycles of the receiving clock. A BIST run starts only on a
rising edge of the synchronised start request.

Port timing
-----------

Port budgets are external delays against the mean clock arrival at the port
registers, with 0 ps on the hold side. Inputs are driven by ``BUFx4_ASAP7_75t_R``
and outputs drive 4 fF.

==============================  ==================================  =====  ===========  =======================
interface                       ports                               edge   clock        budget, in and out
==============================  ==================================  =====  ===========  =======================
memory fabric, AXI4             ``axi_*``                           north  clk          470 ps
lane ports                      ``lane0_*`` to ``lane3_*``          south  clk          375 ps
command port and completion     ``cmd_*``                           south  clk          420 ps
MMU miss port                   ``mmu_*``                           east   clk          470 ps
register port                   ``reg_*``                           east   reg_clk      1.8 ns
scan data                       ``scan_in``, ``scan_out``           west   clk          300 ps
TAP inputs                      ``tms``, ``tdi``                    west   tck          5 ns
TAP output                      ``tdo``                             west   tck          5 ns
==============================  ==================================  =====  ===========  =======================

The scan budget is set for the 938 ps modes, because the scan inputs stay timed
there, and it is loose at the 10 ns of shift mode. ``tdo`` is launched on the
falling edge of ``tck`` and its budget counts to the next rising edge. The three
resets are asynchronous inputs, each bounded by a ``set_max_delay`` of 938 ps
from its port to the synchroniser or to the TAP registers. ``test_mode`` and
``scan_en`` are held constant in each sign-off mode, and the flow times them with
the 300 ps of the scan ports.
The tester changes them only with ``clk`` stopped or at least one 10 ns period
before the next capture edge.

Clock trees
-----------

Each level has its own tree, built by the flow's tree builder from one strong
buffer (``BUFx12_ASAP7_75t_L``) with its wires on M5 and above, where the
resistance per micron is about a third of the lower layers'. Leaf clusters hold at
most 16 sinks within 25 um. The SRAM macros are taken off the tree while it is
built and then hang on the register leaf nearest their clock pin, so they are
clocked with the registers around them instead of on a separate, earlier macro
tree.

At the top the four banks are also taken off the tree. Their registers sit one
bank tree behind the bank's clock pin (about 260 ps at SS in the bank's view), so
each bank pin is fed from the clock port through a driver at the port, a trunk
along the banks' north edge and a buffer above the pin. The flow then adds delay
buffers to each feed until the bank's registers meet the median of the top's
registers at SS. For example, in run r10 the bank pins arrived at 151 to 177 ps,
and 5 or 6 buffers of about 24 ps brought the banks' registers to the top's
median of 550 ps.

Synthesis gives one clock gate to each enable of 16 registers or more at the
top and of 4 or more in the bank. At the top, a gate whose registers span more
than 100 um in x or in y is split before the tree is built: its registers are
cut in two at the median of the longer side until each group spans at most
100 um (or would fall under 32 registers), and each group gets its own copy of
the gate at its centre, with the same clock, enable and test enable. This keeps
the tree below each gate short, so that the gate is clocked less far ahead of
its registers and its enable has more of the cycle. A group left with the original gate can lie
far from it, beside one of its copies, and be clocked later than that copy, so
it launches the copy's enable late. The top's last ECO pass therefore moves
registers of an original gate that lie nearer one of its copies than half their
distance to the original, and are clocked more than 20 ps after that copy's
latest register, onto a new buffer fed from the copy, and gives gates whose
enable misses setup a buffer beside the enable's logic
(``flow/scripts/gate_regroup.tcl``). The bank's gates span up to 95 um and stay
whole. The tree builder balances each gated branch against the
free ones with delay buffers, and the flow then delays early branches to the
98th percentile of the registers' arrivals at the top and to the latest
register in the bank; the run records give the spread.

Resets
------

What each reset does, its minimum length and the outcome for transfers in flight
are given in the Interface chapter, section Resets. The ``clk`` and ``reg_clk``
domains have resets (``rst_n`` and ``reg_rst_n``) that are asserted asynchronously
and released through a reset synchroniser. Their registers use the synchronised
reset synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset. The ready and valid outputs are also forced low by the raw asynchronous
reset, so they fall as soon as the reset is asserted. The synchronised core reset
is registered once more for each unit (front, memory side, each bank, register
port and BIST), so that no single net has to reach every flop of the die in a
cycle. These copies are kept apart in synthesis, and each unit's ready and valid
outputs stay low until its own copy is released. A copy takes the synchronised
reset on its asynchronous reset pin, so it falls together with it and no unit
runs a clock edge on its power-up state, and it rises one edge after it. The
copies are not scanned. A unit therefore leaves reset
three ``clk`` edges after ``rst_n`` rises, and the banks take their copy from the
top.

The TAP is not scanned, and its registers take ``trst_n`` as an asynchronous reset
(``DFFASRHQNx1``), so the TAP resets without ``tck``. In test mode the reset
synchronisers pass their input straight through, so scan controls the resets.

Floorplan
---------

The outline is a 2:1 rectangle. Data flows from the fabric on the north edge down
through the banks to the lanes on the south edge, so the four banks sit in a row
across the middle of the die, lane 0 to lane 3 from west to east, with 8 um
channels between them. Signals between the strips use the channels, and M6 and M7
over the banks. Partitions route signals on M1 to M5 and carry only their supply
straps and pins on M6, so that the top routes on M1 to M7 and crosses the banks
on M6 and M7. The plan gave the partitions M1 to M6; with the banks' M6 blocked,
the top's global routing could cross them on M7 alone, which runs upright, and
overflowed (run r12).

===============  =============  ============================================================
region           size (um)      contents
===============  =============  ============================================================
north strip      375 x 37.8     miss queue, alias checker and its four macros under the AXI pins, two 256-bit staging registers and two 512-bit line registers (back and front), write path
banks            74.7 x 125.3   ``u_bank0`` to ``u_bank3``, west to east
channels         8 wide         between neighbouring banks
south strip      375 x 45.4     command queue, AGU, crossbar, under the lane and command pins
west column      14 x 125.3     TAP and BIST controller, test pins
east column      38 x 125.3     MMU and register ports, under the TLB macro in the north-east corner with its pins facing west
===============  =============  ============================================================

The front line register holds the whole line, so that a refill writes all four
banks in one cycle. The TLB macro stands unrotated, because it is 46.8 um tall and
a rotation would turn its M4 pins and supply stripes.

Inside a bank the data macro stands at the east side with its pin edge facing west
into the logic and its read data pins toward the south output path. The four tag
macros are stacked with their pins facing the compare logic.

The figures below are estimates to be redone after the first synthesis.

Bank outline. At about 0.16 um2 per cell with scan, the 24,000 cells of a bank take
3,840 um2. With 1,756 um2 of macros, 56% starting utilization needs
5,596 / 0.56 = 9,990 um2, or about 10,000 um2.

Crossbar cut. The worst cut of the south strip is between banks 1 and 2. All
four 128-bit load buses from the banks and all four 128-bit store buses from the
lanes cross it, which is 1,024 wires, and with valids, masks and handshakes about
1,100. M2, M4 and M6 hold
about 26, 21 and 16 horizontal tracks per um. We count on a little over 40% of
them, because cells, rails and straps take the rest, which gives about 27 tracks
per um. The cut needs 1,100 / 27 = 41 um, so the south strip is 45 um.

Die. The north strip is 22 um, the west column 14 um and the east column 38 um (the
33.25 um TLB with its halos). A bank of width w and height h gives a die of
(4w + 3 x 8 + 14 + 38) by (22 + h + 45) um. Setting the width to twice the height
and w x h to 10,000 um2 gives h = 128 um and w = 78 um, and a die of about
390 x 195 um. A ``REQ_DEPTH`` of 24 would add about 500 cells per entry, which
makes a bank about 11,200 um2 (82 x 136 um) and the die about 406 x 203 um. The
outline is therefore drawn only after the first synthesis has set ``REQ_DEPTH``.

The top's 16,000 cells and 1,907 um2 of macros fill a small share of its
area, and the spare room holds crossbar wiring and repeaters. This still holds
at the top's planned 48,000 cells (Cell counts): in run r33 its 72,145 placed
cells take 9,450 um2, which with the macros is 28% of the die outside the banks.

Figures from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis of the bank (run r01) gives about 1,300 cells per queue
entry, and a ``REQ_DEPTH`` of 9 comes nearest the planned 24,000 cells. The scan
swap after the floorplan grows every flop, so the outline is sized on the
floorplan of that netlist with its scan flops in: 5,030 um2 of cells and macros
need 8,980 um2 of core at 56%. The height is set by the macro stack on the east
side, the 84 um data macro and four tag macros at a pitch of 8.64 um, which
reaches 120.5 um above the core's lower edge. A core of 72.576 x 123.12 um
(8,936 um2) holds it at 56.3% (run r02), and with the 1.08 um margin the bank
is 74.736 x 125.28 um.

=====================  ======================  ======================
quantity               estimate                first synthesis
=====================  ======================  ======================
``REQ_DEPTH``          16                      9
cells per bank         24,000                  23,482
bank outline (um)      78 x 128                74.736 x 125.28
die (um)               390 x 195               374.976 x 194.4
=====================  ======================  ======================

The die keeps the strips and columns above around the row of banks, rounded up
to whole placement sites and to multiples of 2.16 um in height.

Changes from layout runs. The 22 um north strip overflowed at global routing
(run r10): the fill broadcast runs along the banks' north edges to all four
banks, beside the drains, misses and the memory side's own wiring. It is 36 um,
and the die 374.976 x 207.36 um, so the outline is no longer 2:1. Beside bank 3,
the TLB's 523 pins had a gap of 3.5 um to leave by, so the TLB sits in the die's
north-east corner with most of its pin edge facing the north strip. The channels
keep their rows for the clock tree and repair under soft placement blockages,
which keep logic out of them (run r12).

From run r34 the outline is 2:1 again, 397.44 x 198.72 um (78,977 um2 against
the goal of at most 80,000 um2). The height is 92 steps of the banks' 2.16 um
grid and the width twice that. The added width went to the columns (west 24 um,
east 50.5 um), and the strips gave back 8.64 um of height (south 38.88 um,
north 34.56 um). The south strip gave more, because its lane wiring runs mostly
upright into the banks. Global routing of r34 ended without overflow.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``8462822``. Its last changes came from the layout
runs' reports: five timing changes after run r28 (miss queue, write path, AGU;
merged in ``49ce8f1``), the return unit's ``head_closes`` registers after run
r31, whose sign-off had 1,135 of its 1,549 failing setup endpoints starting at
``head_complete[0]``, and registered selects in the AGU and the return unit
after run r33 (commits ``59863ae`` and ``3be73e0``). The last change, in the
TAP and the BIST controller (``8462822``), came from two failing bench tests
(``bist_start_edge`` and ``bist_status_reset``): the MBIST_START bit is stored
on the falling ``tck`` edge, and MBIST_STATUS is read through a handshake. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit, and the
bench, coverage, mutant and four-state runs before it lands.

Sign-off's timing of r33 at SS failed setup in func and bist on 165 endpoints,
all of them in the command front:

==================================  =========  ==========  ==============================
startpoint                          endpoints  worst (ps)  worst endpoint
==================================  =========  ==========  ==============================
AGU ``index_hit``                   22         -83.7       ``element_low[2][4]``
AGU ``record_size`` (``cur_size``)  30         -72.8       ``req_mask[60]``
AGU ``cur_mode``                    21         -28.8       ``store_merged_q[28]``
return unit ``head_bank``           71         -27.9       lane 0, ``entry[0][53]``
return unit ``head_lane_second``    21         -18.7       lane 0, ``entry[2][24]``
==================================  =========  ==========  ==============================

Each of these paths decoded, in its own cycle, a value that was known a cycle
earlier or a condition that the path did not need, and gate sizing in two ECO
passes moved the worst by less than 4 ps. The changes are these:

- The group whose indices the AGU's pick reads is held as its first lane,
  one-hot, and the low two bits of its number (``index_first`` and
  ``index_position``). They follow ``index_hit`` and the group counters a cycle
  ahead, so that the pick's selects start at flip-flops rather than behind the
  ``index_hit`` mux and the size and lane decode.
- The AGU loads the mode as three flags and the length in bytes (``vl << size``)
  with the command. The first unit-stride group's controls no longer wait for
  the shift.
- The low bits of the element addresses take one adder whose operand follows the
  mode, and ``advance`` selects the sum. Synthesis had shared one adder behind a
  mux of both operands, which put ``advance`` ahead of the adder.
- A lane byte belongs to at most one slot of the return unit's head, so the
  byte's crossbar select and entry choice no longer wait for the slot's pending
  bit, which only the byte enable keeps. The select reads ``head_source``, a copy
  of the head's banks that is zero for a store record, and ``head_bank`` drives
  only the response logic.

The ports see the same cycles. Assertions check each new register, and the
return unit's select and entry choice for every written byte, against the
expressions that they replace.

===============================  ==============================  ==============
quantity                         at the freeze                   from
===============================  ==============================  ==============
``REQ_DEPTH``                    9
cells per bank after synthesis   23,316; 21,062 without          run r13
                                 buffers and ties
top cells after synthesis        51,497; 47,916 without          run r42's
                                 buffers and ties                sign-off
bank outline (um)                74.736 x 125.28
die (um)                         374.976 x 207.36; 397.44 x      run r34
                                 198.72 from run r34
===============================  ==============================  ==============

Cell counts
~~~~~~~~~~~

The requirement estimated about 24,000 cells per bank and 16,000 at the top,
and about 112,000 placed instances in all, which is the four banks and the top
added up with nothing for placement. The bank kept its estimate as its plan.
The top's units need nearly three times theirs, so the top is planned at 48,000
cells after synthesis, the specification's limit for its size. The table keeps
the estimates beside the plan and the counts of the frozen RTL.

Counts after synthesis leave out the macros and the banks, and are given without
buffers and ties, with Yosys's own count in parentheses. The bank's plan was set
in Yosys's count (run r01), and the top's in the count without buffers and ties,
which is what the size check reads. Placed counts are the cells with a signal
pin in the final database, as the targets script counts them, so well taps, fill
and decap are left out. The bank's figures are from run r13 and the top's from
run r33. The top's units come from a synthesis of the frozen RTL with each unit
kept whole (``SYNTH_KEEP_UNITS`` in the synthesis script, commit ``9c76c36``).
Nothing is optimized across a unit's edge there, so the units add up to 47,584
against 47,218 in the flat netlist. The top is placed flat, so its units have no
placed count of their own.

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 9 12 9 40

   * - unit
     - estimate
     - planned
     - planned, placed
     - after synthesis
     - placed
     - reason
   * - bank, each
     - 24,000
     - 24,000
     - 30,100
     - 21,062 (23,316)
     - 29,217
     - A ``REQ_DEPTH`` of 9 came nearest the estimate (run r01), and the final
       database adds 5,110 hold buffers, 1,172 cells from repair at placement
       and 904 clock tree buffers and loads.
   * - front
     -
     - 28,000
     -
     - 27,856
     -
     - The AGU (9,371) and the four lane output buffers (2,150 each) alone are
       more than the estimate for the whole top.
   * - memory side
     -
     - 17,700
     -
     - 17,614
     -
     - The miss queue (6,109), the write path (4,019) and the refill unit with
       its line and staging registers (3,400, of which 1,620 are flip-flops) make
       most of it.
   * - peripherals
     -
     - 2,100
     -
     - 2,011
     -
     - The register port and file with its counters and error log take 1,417,
       the BIST controller 372 and the TAP 222.
   * - the rest
     -
     - 200
     -
     - 103
     -
     - Reset synchronizers and copies, and the test clock mux.
   * - top
     - 16,000
     - 48,000
     - 73,300
     - 47,218 (50,700)
     - 72,145
     - The units above need nearly three times the estimate, and the final
       database adds 13,070 hold buffers, 6,594 cells from repair at placement and 2,123
       clock tree buffers and loads.
   * - both levels
     - 112,000 placed
     -
     - 194,000
     - 131,466 (143,964)
     - 189,013
     - The estimate adds up the synthesis estimates, and the placed plan adds
       each level's growth in placement.

The top's 48,000 are shared out over its units by their counts after synthesis,
each rounded up to the next 100, with the remaining 100 given to the front. The
cells added in the final databases are counted by the names that the tools give
them (``hold``, ``place``, ``clkbuf`` and ``clkload``). Hold buffers make most of
the growth at both levels.

The placed plan scales each level's planned count by the growth from synthesis
to the final database measured on that level, in the count in which the plan
was set. For the bank this is 29,217 / 23,316 = 1.253 (run r13), so
24,000 x 1.253 = 30,074 placed cells per bank. For the top it is
72,145 / 47,218 = 1.528 (run r33), so 48,000 x 1.528 = 73,340. Both levels are
then planned at 4 x 30,074 + 73,340 = 193,636, which we take as 194,000 placed
cells. The targets script holds the placed count of both levels within 10% of
that (174,600 to 213,400) and prints the requirement's estimate beside it. Run
r33 with the bank of run r13 gives 189,013 (4 x 29,217 + 72,145), 2.6% under the
plan.

Power grid
----------

==========  =============  ===============================================================
level       layers         use
==========  =============  ===============================================================
bank        M1, M2         rails along the cell rows
bank        M5, M6         straps, also over the macros to reach their M4 supply stripes
bank        M6             supply pins
top         M1, M2         rails in the strips and columns
top         M7             straps that land on the banks' M6 supply pins
top         M8, M9         straps fed from the bumps
==========  =============  ===============================================================

The bumps sit on a 50 um pitch over the block in a checkerboard of VDD and VSS,
32 sites over 375 x 207 um. The first site is 12.5 um in from the west edge and 45
um up from the south edge, so the last row lies over the physical tags, which are
the densest load at the top. The IR analysis is fed at the bump locations, not
along the top straps.

Peak power is a unit-stride load stream hitting all banks while refills run at the
full fabric rate. The workload run marks that phase with ``FIGURE peak_from_ns``
and ``FIGURE peak_to_ns``, and the cell activity for power is taken from it. Each
macro is counted as active in each cycle at 5 mW for a ``fakeram_256x128``, 1 mW for
a ``fakeram7_64x28`` and 4 mW for the ``fakeram7_64x256``. That is 9 mW in each
bank and 8 mW at the top.

The limit is 3% per rail at 1.25 times peak power. Static drop scales with current,
so this is 2.4% at the measured peak, or 15 mV at 0.63 V. A bank's grid hangs from
the top's M7 straps, so the two drops add. We give 0.7% (4.4 mV) to a bank and
1.7% (10.7 mV) to the top, because the top carries the current of all four banks
from the bumps down to M7. Both are analysed at SS.

Test
----

Each level has eight scan chains, stitched after global placement and balanced
within 2%. At the top each chain's band is walked one clock branch after another
(the flops behind one clock gate, or on the free tree), each branch in placement
order, so that few scan hops cross between branches. Top chain k runs from ``scan_in[k]`` through chain k of bank 0, 1, 2 and 3 and
then through the top's segment k to ``scan_out[k]``. A lockup latch
(``DLLx1``) ends each segment that crosses into another clock tree, which is at
each bank's ``scan_out`` and wherever a top segment changes clock. The lockup
latches give the half cycle of hold margin that these crossings need at FF in
shift mode. Clock gates are ``ICGx1`` wrappers whose SE is driven from
``scan_en``, so gated flip-flops shift. The TAP registers and the reset
synchronisers are not scanned.

The TAP has a 4-bit instruction register with BYPASS, IDCODE, MBIST_START and
MBIST_STATUS, whose codes and data registers are in the Interface chapter, section
Test access port. MBIST_START reaches the BIST controller through a synchroniser.
The controller runs March C- on all 25 macros in parallel at core speed through
the macro wrappers, and the 64-word macros take part only for addresses below 64.
MBIST_STATUS returns a pass bit for each macro and the done, refused and running
bits.

March C- is {up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}, which
is 10 operations per word. At N = 256 words and one operation per cycle that is
2,560 cycles. One ``tck`` period is 20 / 0.938 = 21.3 core cycles. The run, timed
from the first ``tck`` of the start instruction to the end of the status read, is
about:

=========================================================  ======  ===========
step                                                       tck     core cycles
=========================================================  ======  ===========
IR scan of MBIST_START and 1-bit DR scan to Update-DR      15      320
synchroniser, entry with chip enables low                          6
March C-                                                           2,560
exit, clearing of valid bits and TLB                               3
IR scan of MBIST_STATUS and 28-bit DR scan                 43      917
total                                                              3,806
=========================================================  ======  ===========

This is under the limit of 5,000 cycles. A host that polls and misses done once
adds one DR scan of 33 ``tck`` (704 cycles) and is still inside it.

SRAM wrappers and timing views
------------------------------

Each macro type has a wrapper (``vmu_sram_256x128``, ``vmu_sram_64x28`` and
``vmu_sram_64x256``). The wrapper holds the BIST mux, the comparator against the
expected background and a sticky fail flag driven straight from a flip-flop. The
64-word wrappers hold their chip enable low and skip the compare for BIST addresses
at or above 64. Clock gates, synchronisers and the test clock mux are wrapped in
the same way.

The kit's fakeram views are abstract models. The LEF has the outline, the M4 pins
and the supply stripes, and the Liberty has one typical condition (0.7 V, 25 C)
with fixed delays. We use the same Liberty at SS and FF with a 10% derate, so any
timing figure that rests on a macro is an estimate. The kit has no layout for these
macros, and they stay empty cells in the GDS. The kit's simulation model of
``fakeram_256x128`` merges a write into the old word and the 64-word models are
empty, so simulation uses our own behavioural models with the same pins.
