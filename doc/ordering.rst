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
the write path and the request queue was written. The message model is
described here. The bank pipeline model has not been written yet, so every rule
that depends on a cycle count (``FILL_LEAD``, ``PROT_LATENCY``,
``MISS_ACK_LATENCY``) is unchecked.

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
  register with ``fill_install`` low. The register is released, and ``axi_rready``
  raised again, only after the last follower has been broadcast.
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

``make model`` runs the models. A run of the message model on 4 threads:

==========  ==============  ===============  =======  ========
model       states          rules fired      time     memory
==========  ==============  ===============  =======  ========
messages    20,565,070      57,654,800       110 s    1.7 GB
==========  ==============  ===============  =======  ========

Each rule of the model can be turned off by a constant. The cases under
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
   ``fill_install`` low. The register is held, with ``axi_rready`` low, until then.
#. Requests waiting on a retag are looked up again with a full tag compare.
