Ordering, replay and errors
===========================

The unit keeps command order with very little global state. Elements enter the
bank request queues in element order, each bank looks its queue up in order and
answers it in order, and the top takes the answers in element order across the
four banks. A store changes nothing until the top takes its answer, so by then
every older element is known to have completed or faulted. The rules below keep
the line buffer, the miss queue and the fabric consistent with that order when
requests meet on one line, one way or one miss queue entry. They add to the
Bank partition interface chapter and take precedence over it where the two
differ (see `Changes to the bank partition interface`_).

We checked these rules with two Murphi models before the RTL of the miss queue,
the write path and the request queue was written. The message model checks the
protocol between the banks and the top with no notion of time. The pipeline
model follows one bank cycle by cycle and checks the rules that depend on a
cycle count (``FILL_LEAD``, ``PROT_LATENCY``, ``MISS_ACK_LATENCY``) and on the
single port of the data macro.

Order of requests
-----------------

A bank looks up its oldest request that still needs a lookup. That is a new
request, a refused miss marked unsent, or a request whose entry was resolved by a
retag. A load waits, and with it every later lookup in its bank, while an older
store in the same bank to the same slice (VA[11:4] equal) has not merged. If that
store is a store miss, the load waits until it has drained on ``wr_``. Because
the set and bank lie inside the page offset, this also covers a store through a
synonym.

The top takes the answer of element i only after the answer of element i-1. A
load answer with status 0 is delivered. A store answer with status 0 commits the
store (``ld_drop`` low): a store hit then reads, merges and writes its slice in
the bank, and either kind enters the merge buffer. The first answer with a fault
status sets the command's faulting index, and every later answer of that command
is dropped (loads are not delivered, stores are cancelled with ``ld_drop``
high). Stores therefore reach the line buffer and the fabric only below the
faulting index.

Misses and replay
-----------------

Every miss gets an answer, and a refused miss is looked up again from its queue
entry. A load miss merges into a live load entry with the same virtual tag
until that entry closes to merges. The entry closes early enough that every
answer naming it is registered in its bank before the entry's ``fill_hold``, so
no request is left waiting on an entry that has already broadcast.

A miss is answered before its physical address is known, so two misses to one
line can hold two entry numbers. This happens with two synonyms, and also with
one virtual tag when the second miss arrives after the first entry has closed to
merges. The alias check compares the new entry's physical address with the
projected physical tags and with every live load entry that has not been closed
by a store. It then does one of these:

* line resident: the entry becomes a retag of that way.
* live entry found: the entry follows it. When the leader's line is in the
  refill line register, the follower gets its own refill broadcast from the same
  register with ``fill_install`` low. The register is released only after the last
  follower has been broadcast, and ``axi_rready`` is low while the next line also
  waits in the staging registers.
* neither: the entry reads the line from the fabric.

Requests waiting on a retag are looked up again like a replay, with a full tag
compare, and do not read ``fill_way`` directly. If the way has been replaced in
the meantime they simply miss again.

Refills
-------

A refill read waits while a drained store to the same line has no B response.
All reads use ``arid`` 0, so the fabric returns whole bursts in order and the one
refill line register never holds parts of two lines.

The top chooses a refill's way when it sends ``fill_hold``. An invalid way is
taken first. Otherwise it takes a way that no bank reports in ``prot_ways`` and
that is not the target of a scheduled retag or of a store resolved as a hit. If
there is none, the refill is broadcast with ``fill_install`` low and serves only
its waiting requests. The refill is also sent with ``fill_install`` low when any
of these holds:

* the entry was closed by a store (below),
* any bank reports ``prot_miss`` for the set,
* the read returned an error response.

Stores
------

A store hit protects its way from its lookup until it drains, and merges in the
bank in commit order. At the drain the top reads its PPN from the physical tag
of its way.

A store miss goes to the miss queue for translation, the W check and the alias
check. If the line is resident in the set under any virtual tag, the store is
resolved as a hit: the store resolve broadcast carries ``fill_way`` with
``fill_install`` high, and from then on the bank treats the store exactly like a
store hit on that way. The top keeps that way out of the victim choice from its
alias check until the resolve is written, and the bank protects it from the
write on. If the line is not resident, the store is resolved as a miss with its
PPN.

A bank asserts ``prot_miss`` for ``fill_hold_set`` while it holds a store miss to
that set that has not drained. It counts the store from its miss lookup until its
drain, in the queue or in the merge buffer. When a store miss drains, the top
closes every live load entry of its line, including one whose ``fill_hold`` has
been sent, up to the cycle of its ``fill_valid``. Together these two rules mean
that the line of a store miss is never resident when the store drains, so no
update broadcast is needed.

Errors
------

A fault broadcast answers every request waiting on its entry with a page fault,
and a bus error broadcast answers them with a bus error and writes nothing. A
refill whose read returned an error is never installed. The command completes
with the lowest faulting element index, as the Interface chapter, section
Commands, states. A B error response changes no completion and is logged in the
ERROR register.

The message model
-----------------

Every step of a bank, of the miss queue, of the fabric and of the broadcast slot
is one rule, and misses, answers and fabric transfers wait in channels, so every
order of arrival that the channels allow is explored. A broadcast is announced
(the top fixes its way and its own tag copy) and later written in every bank in
the same step. A lookup is a single step, so nothing is in a bank pipeline when a
broadcast is announced.

=========================  ==========================================================
item                       size in the model
=========================  ==========================================================
banks                      2, one set of 2 ways
virtual pages              3, page 1 a synonym of page 0, its own line, or faulting
physical lines             3, each with distinct reset contents
requests                   3, every mix of loads and stores, banks and pages
commands                   a new command wherever the element kind changes
start contents             no line, page 0 in way 0, or also page 2 in way 1
miss queue                 2 entries
request queue              3 entries per bank
merge buffer               1 entry per bank
fabric                     2 reads of 2 beats, 2 writes, any read may return an error
announced broadcasts       at most 3
=========================  ==========================================================

These properties are checked in every state. Any message that its receiver does
not expect stops the run.

=============  ======================================================================
property       check
=============  ======================================================================
ownership      a physical line is in at most one way, every valid virtual tag
               translates to its physical tag, and once all broadcasts are written
               every bank holds the top's tags
entries        a waiting request names a live entry of its own page, and an answer
               never names an entry that has broadcast
data           a delivered load returns the byte of the last committed store before
               it in element order, a store hit merges into its own line, a drain
               reads its own line's tag, and when everything has drained each valid
               way equals memory
order          answers are taken in element order, and memory at the end holds
               exactly the committed stores (none at or above a faulting index)
deadlock       every state reaches the end state in which all requests have answered
               and all writes have their B response
=============  ======================================================================

The model leaves out the bank pipeline and every cycle count, more than one set
and more than two banks, the W bit, TLB misses and the MMU port, misaligned and
illegal commands, B errors, flush, BIST and reset. It runs with three requests,
so no trace needs more than three elements.

``make model`` runs both models (the pipeline model is described in `The
pipeline model`_). Runs on 4 threads:

==========  ==============  ===============  =======  ========
model       states          rules fired      time     memory
==========  ==============  ===============  =======  ========
messages    20,565,070      57,654,800       110 s    1.7 GB
pipeline    13,776,553      31,157,503       160 s    1.2 GB
==========  ==============  ===============  =======  ========

Each rule of either model can be turned off by a constant. The cases under
``tests/cases/murphi`` turn off one rule each and must fail with the error named
in the case, which ``models/murphi/run.sh cases`` checks.

Findings
--------

Every trace below is the shortest that the model found. Element numbers are in
command order, and "way 0 holds X" is the start contents.

**Store miss update after its drain.** Page 1 is a synonym of page 0 and way 0
holds the line under page 0. Element 0 stores through page 1 in bank 0, misses,
is resolved as a miss, commits and drains. The top finds the line resident and
schedules an update broadcast. Element 1 loads the same bytes through page 0. It
has waited only for the drain, hits way 0 before the update is written, and
returns the old byte. With the update announced in the same step as the drain,
the model found a second trace, in which element 1 is a store hit through page 0
that merges into way 0 after the drain, and the update then writes the older
byte over it. The cause is that the update reaches the line after the bank has
stopped ordering anything against the store. The fix is the store resolve as a
hit together with ``prot_miss``, which remove the update broadcast.

**Miss after its entry closed.** Elements 0 and 1 load one line in bank 0. The
entry of element 0 has its line in the register and is closed to merges when
element 1 misses, so element 1 gets a second entry. Without the live-entry
compare that entry reads the line again and installs it in the second way. This
is the design review's case O4 with a single virtual tag. The fix is the follower
broadcast from the same line register.

The cases from the review of the plan came out as follows.

==  ==========================================  =======================================
#   case                                        result
==  ==========================================  =======================================
1   load passes an older unmerged store         Holds with the load-waits rule. Without
                                                it, element 0 store hits way 0, element
                                                1 loads the same bytes, hits at once
                                                and returns the old byte. The longer
                                                case (load miss, store to an uncached
                                                line, load) passes.
2   store hits block every victim way           Holds with the refill that serves
                                                without installing. Element 0 loads a
                                                third line, and elements 1 and 2 are
                                                store hits to ways 0 and 1. A refill
                                                that waited for a way would deadlock.
3   refill replaces a way about to be retagged  Holds with the victim exclusion. Without
                                                it, a late miss to line 1 becomes a
                                                retag of way 0, a refill of line 0 then
                                                takes way 0, and the retag points page
                                                1 at line 0.
4   miss merges just before the broadcast       Holds when the entry closes to merges
                                                before its answers are out. Without it
                                                the fault broadcast for a miss on a
                                                faulting page is written before the
                                                answer reaches the bank, and the
                                                request waits on a dead entry.
5   interleaved read bursts                     Holds with one ARID. With two IDs, beat
                                                0 of line 1 overwrites beat 0 of line 0
                                                in the register, and a load of line 0
                                                returns line 1's byte.
==  ==========================================  =======================================

The review's cases O1 to O4 are covered by the same runs. A refill read that
passes a write waiting for its B response, a drain that does not close a live
load entry (O2: the refill installs the line from before the store, and a later
load hits it), and a refill that takes a protected way all fail as expected.
The rule that a store miss closes a live load entry already at its resolve is
not needed once ``prot_miss`` is in place, since the model passes without it. It
stays because it is harmless.

Directed tests
--------------

The top-level testbench runs each of these and checks data, completions and the
fabric traffic against the Interface chapter.

==================================  ===================================================
test                                sequence
==================================  ===================================================
store then load, one slice          Make a line resident. Store one element, then load
                                    the same bytes in the next command, both in one
                                    bank. Repeat with a load miss to another line ahead
                                    of them and the store's line uncached.
synonym store                       Map two virtual pages to one physical page. Load
                                    through the first to make the line resident, store
                                    through the second, then load and store the same
                                    bytes through the first. No update broadcast is
                                    expected, and the second store drains as a hit.
refill during a store miss          Load a line through one bank while a store miss to
                                    it waits in another bank, then load the store's
                                    bytes. The refill must not be installed.
all ways protected                  Make four lines of one set resident, queue a load
                                    miss to a fifth line of that set ahead of store hits
                                    to all four, and check that everything completes.
retag against refill                Load through a synonym of a resident line while a
                                    refill to the same set is under way.
late merge                          Indexed loads that hit one missing line in every
                                    bank, spread so that misses arrive while its refill
                                    returns. Every element must complete.
read order                          Two misses to different lines outstanding, with
                                    the fabric model delaying the first burst. Check
                                    ``arid`` 0 and the data of both lines.
write before read                   Store miss to a cold line, then load it while the
                                    fabric holds back the B response. No AR for the
                                    line may appear before that B response.
synonym misses                      Indexed load with two elements through two synonyms
                                    of one cold page in different banks. One fabric
                                    read is expected.
==================================  ===================================================

The pipeline model
------------------

The pipeline model (``models/murphi/pipeline.m``) follows one bank cycle by
cycle. Every state variable is a register of the bank or of the top, and one rule
firing is one clock cycle. The parameters of that rule are the top's choices in
the cycle: whether the next element is issued, whether the response and the drain
are taken, whether the miss queue entry closes to merges, whether a
``fill_hold`` is sent (for that entry or for the other bank), and which way a
refill takes when more than one is allowed. Everything else follows from the
registers, so every timing of the top that the contract allows is explored
against the one bank pipeline that it describes.

A lookup selected in cycle s goes through these cycles. The alignment and output
stages after the read data register hold no shared state, so the model folds
them and a load hit is ready in its queue entry in s+3.

============  ==============================================================
cycle         step
============  ==============================================================
s             queue select, tag macro address
s+1           tag compare, way register or miss register loaded
s+2           data macro read of a load hit, ``miss_valid`` at the pins (m)
m+1           the miss queue takes, merges or refuses the miss
m+2           ``miss_ack_valid`` at the pins
m+3           ack in the bank's input register, entry updated
============  ==============================================================

A broadcast announced by ``fill_hold`` at the pins in cycle h goes through these:

============  ==============================================================
cycle         step
============  ==============================================================
h             ``fill_hold`` at the pins
h+1           ``fill_hold`` registered, lookups stop, ``prot_ways`` and
              ``prot_miss`` computed
h+2           ``prot_ways`` at the pins, the top chooses the way
h+3           ``fill_valid`` at the pins
h+4           broadcast in the bank's input register, written at the end
============  ==============================================================

A committed store hit starts its merge in cycle r by reading its slice, merges
its bytes in r+1 and writes the slice back in r+2. The data macro has one port,
and its users take it in this order:

#. the data write of a refill, in h+4,
#. the read of a load hit, two cycles after its select,
#. the write-back of a merge, two cycles after its start,
#. the read that starts a merge.

The first three are fixed when they are scheduled. A merge starts only when its
own cycle is free and no ``fill_hold`` registered in the previous cycle is
outstanding, so its write-back cannot meet a refill write. A merge that starts
takes the cycle from a load select, whose read would meet the write-back.

=========================  ==========================================================
item                       size in the model
=========================  ==========================================================
banks                      1, and a stand-in for the refills of another bank
sets and ways              1 set of 2 ways
virtual pages              3, page 1 its own line, a synonym of page 0 or faulting,
                           page 2 used only by the other bank
physical lines             3, each with distinct reset contents
slice                      2 bytes, a store writes byte 0, byte 1 or both
requests                   3, each a load or a store to page 0 or 1
commands                   a new command wherever the element kind changes
start contents             no line, page 0 in way 0, or also page 2 in way 1
request queue              3 entries, so ``req_ready`` stays high
merge buffer               2 entries
miss queue                 1 entry for this bank's misses
other bank                 at most 1 refill of page 2, with no waiting request here
=========================  ==========================================================

These properties are checked in every state.

=============  ======================================================================
property       check
=============  ======================================================================
ownership      as in the message model, with the bank's tags equal to the top's
               once every broadcast is written
data           a load returns the bytes of the last committed store before it, a
               merge writes back into its own line, a drain reads its own line's
               tag, and at the end each valid way equals memory, which holds
               exactly the committed stores
order          answers leave in queue order and merges start in commit order (both
               by construction), and loads wait as the rule above says
ports          the data macro is used at most once in a cycle
broadcasts     every broadcast is written without a ready, every ack that names its
               entry arrives before it, and it serves no request of another page or
               of a later use of its entry number
deadlock       no state other than the end is one in which every step leaves the
               state unchanged
=============  ======================================================================

The model leaves out more than one set, so a lookup of another set during a
broadcast is never tried (see `Pipeline decisions`_). It also leaves out more than
one bank with its own queue, the W bit, bus errors, clear broadcasts, flush, BIST
and reset. The write path completes a drain at once with its B response, so the
pending-write check is left to the message model. The top reads the physical tag
of a store hit in the cycle it takes the drain. With at most one refill from the
other bank and one miss queue entry, at most two entries of the top are live at a
time. The deadlock check is rumur's stuttering check, because the clock rule is
always enabled. It finds every state from which nothing can move, but not a loop
of replays that never ends. A replay loop needs the miss queue entry to stay
taken for ever, and the entry always has a way out.

Pipeline findings
~~~~~~~~~~~~~~~~~

Cycle numbers count from the first cycle of the trace, and every trace is the
shortest that the model found. Each finding names the case under
``tests/cases/murphi`` that turns its rule off.

**Store lookup beside fill_hold** (``pipeline_unprotected_lookup``). Way 0 holds
page 0 and way 1 page 2. Element 0 loads page 1, misses and takes the miss queue
entry. The top sends ``fill_hold`` for its refill in cycle 10. Element 1, a byte
store to page 0, is selected in that same cycle, because the bank has not yet
registered the hold. In cycle 11 the bank registers the hold and computes
``prot_ways`` from its queue, while element 1 is still in the tag compare stage,
so way 0 is not protected. The top picks way 0, and the refill writes line 1
into it in cycle 14. Element 1 commits in cycle 17 and its merge writes its byte
into line 1 in cycle 20. The fix is that ``prot_ways`` also counts a store hit in
the tag compare stage, and ``prot_miss`` a store miss in that stage. The case
turns off both parts.

**Merge write-back meets a refill write** (``pipeline_unreserved_fill_slot``). Way
0 holds page 0. Element 0, a byte store, hits way 0. The other bank's refill
sends ``fill_hold`` in cycle 4. Element 0 commits in cycle 5 and starts its merge
in cycle 6, so its write-back falls in cycle 8, the cycle in which the refill
writes way 1. The fix is the reservation in the port order above. It is a new
stall, since the contract says nothing about the port.

**Two byte stores one cycle apart** (``pipeline_no_merge_forwarding``). This is
case O3 of the design review. Way 0 holds page 0. Elements 1 and 2 are byte
stores to bytes 0 and 1 of one slice, both hits, and commit in cycles 7 and 8.
Their merges start in cycles 8 and 9. Element 2 reads the slice before element
1 has written it back, and its write-back in cycle 11 puts the old byte 0 back.
The fix is to forward the slice being written back into the merge stage when
their (set, way) match.

**Entry number reused too early** (``pipeline_early_entry_reuse``). Elements 0 and
1 load page 0 and both miss. Element 0 takes the entry, and its ``fill_hold`` is
at the pins in cycle 10, when the miss of element 1 arrives. If the top frees the
entry when the bank registers the hold, it gives the same entry number to element
1 in cycle 11. The ack reaches the bank's input register in cycle 13, so element
1 waits on that number in cycle 14, which is the cycle in which the bank writes
element 0's broadcast and matches waiting requests by entry number. In this trace
the pages agree and the data happens to be right. With element 1 on another page
the load takes the wrong line. The fix is that an ack naming an entry reaches the
pins no earlier than the ``fill_valid`` of that entry's previous broadcast.

The rules of the contract that the model needs came out as follows.

==================================  ==================================================
rule                                result
==================================  ==================================================
no lookup of a held set             Needed (``pipeline_lookup_in_held_set``). A load
                                    of page 0 selected when the refill of page 1 into
                                    way 0 is at ``fill_valid`` compares against the
                                    old tag in the cycle of the write and then reads
                                    line 1.
load waits for an older store       Needed (``pipeline_load_passes_store``). A load
                                    selected right behind a store hit to its slice
                                    reads the slice before the merge.
refused misses replay               Needed (``pipeline_refused_miss_dropped``). With
                                    one miss queue entry, elements 1 and 2 are refused
                                    while element 0 holds it and never complete. With
                                    replay the model passes, every broadcast takes its
                                    cycle without a ready, and nothing from select to
                                    the miss register stalls. This is case L1 of the
                                    design review.
merges close before the hold        Not needed. The model also passes when the entry
                                    takes merges until the top reuses its number
                                    (``CLOSE_BEFORE_HOLD`` off, 13,657,426 states). The
                                    reuse rule above is the binding one. We keep the
                                    contract's margin because it costs little.
drain waits for its merge           Not needed. The model also passes when a drain
                                    leaves once its merge has started (14,129,602
                                    states), because a refill announced after the
                                    drain writes at least four cycles later. The rule
                                    stays because it is harmless.
==================================  ==================================================

Two gaps that we expected did not appear. A store resolve that makes a store hit
is not in ``prot_ways`` in the cycle in which it is written, but the store is
still waiting then and ``prot_miss`` is high, so the refill is not installed.
A load never needs the forwarding from a merge, because it waits until every
older store to its slice has started its merge, and its read then falls after
the write-back. We checked this by
replacing the load's forwarding with an assertion that it is never needed, and
the model passed with the same 13,776,553 states. The RTL therefore needs the
forwarding only between merges.

Pipeline decisions
~~~~~~~~~~~~~~~~~~

The contract left these open, and the model takes the choices below.

* The data port order and the reservation above. In the cycle in which the bank
  writes a broadcast's tag, no lookup of any set starts, because the tag macros
  are busy. A load of any set is not selected two cycles before a refill's data
  write. The model has one set, so the held-set rule already covers both, and
  neither is checked for a second set.
* A store has merged, for the load-wait rule, once its merge has started.
* A full-slice store skips the read but still writes back two cycles after it
  starts, so write-backs stay in commit order.
* A store miss counts in ``prot_miss`` from its miss lookup to its drain, also
  while it is refused and waiting to replay.
* The top answers a miss in the cycle after ``miss_valid``, and chooses the way
  of a refill in the cycle in which ``prot_ways`` is at its pins.

Pipeline directed tests
~~~~~~~~~~~~~~~~~~~~~~~

The bank testbench drives the top's side of the bank directly, so each broadcast
and ack can be placed in an exact cycle. It runs each of these and checks the
data, the responses and the drains. These tests are specified here and have not
been run yet.

==================================  ===================================================
test                                sequence
==================================  ===================================================
store lookup beside fill_hold       Make ways 0 and 1 valid. Offer a store hit to way
                                    0 so that its queue select falls in each cycle from
                                    two before to two after a ``fill_hold`` of a refill
                                    to the same set. ``prot_ways`` must show way 0
                                    whenever the store is selected no later than the
                                    hold's cycle at the pins. Repeat with a store miss
                                    and ``prot_miss``.
merge beside a refill               Commit a byte store hit so that its merge would
                                    start in each cycle around a ``fill_hold``. The
                                    refill and the merge must both land, and the port
                                    assertion in the data access RTL must hold.
byte stores back to back            Two byte stores to different bytes of one slice,
                                    both hits, committed in consecutive cycles, then a
                                    load of the slice.
load in a held set                  Offer a load hit to way 0 in each cycle from
                                    ``fill_hold`` to ``fill_valid`` + 1 of a refill
                                    that replaces way 0. The load must return the line
                                    that its tag compare saw.
entry number reuse                  At the top level, keep all miss queue entries busy
                                    and time a new miss so that it is answered as an
                                    entry's ``fill_hold`` goes out. An assertion in
                                    the miss queue checks that no ack names an entry
                                    before that entry's ``fill_valid``.
one free miss entry                 Send indexed loads to more lines than the miss
                                    queue holds, all in one bank. Every element must
                                    complete (case L1).
==================================  ===================================================

Changes to the bank partition interface
---------------------------------------

These rules change or add to the Bank partition interface chapter.

#. A store resolve with ``fill_install`` high makes the store a store hit on
   ``fill_way``. The top sends it when the alias check finds the store's line
   resident under any virtual tag, and keeps that way out of the victim choice
   until the resolve is written.
#. A new bank output ``prot_miss`` is valid with ``prot_ways``. It is high while
   the bank holds a store miss to ``fill_hold_set`` that has not drained, and any
   bank asserting it makes the refill uninstalled.
#. The update broadcast (``fill_kind`` 5) and ``fill_mask`` are no longer used,
   and the top's drain check no longer looks for a resident line.
#. A store miss drain closes the live load entries of its line up to their
   ``fill_valid``, including one whose ``fill_hold`` has been sent.
#. A miss whose alias check matches a live entry that no longer takes merges is
   served by its own refill broadcast from the same line register with
   ``fill_install`` low. The register is held until then, and ``axi_rready`` goes
   low once the next line also waits in the staging registers.
#. Requests waiting on a retag are looked up again with a full tag compare.
#. ``prot_ways`` and ``prot_miss`` also count a store whose lookup is in the tag
   compare stage in the cycle in which the bank registers ``fill_hold``.
#. The data macro port is given to a refill's data write, a load hit read, a
   merge write-back and a merge read, in that order. A merge starts only when no
   ``fill_hold`` registered in the previous cycle is outstanding, and a load is
   not selected in a cycle in which a merge starts.
#. A merge forwards the slice being written back when the (set, way) match. A
   full-slice store skips the read and writes back at the same point as a merge.
#. For the load-wait rule, a store hit has merged once its merge has started.
#. A ``miss_ack_entry`` reaches the bank's pins no earlier than the
   ``fill_valid`` of the previous broadcast of that entry.
#. In the cycle in which a bank writes a broadcast's tag, it starts no lookup of
   any set.
